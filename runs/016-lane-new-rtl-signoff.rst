Lane: layout and sign-off on the window RTL
===========================================

Run: ``make signoff-lane`` at commit ``01ff7ca`` (RTL of ``b4c2208``, D = 6,
scan outputs at 40%), then ``signoff run signoff/lane.toml --out
build/signoff/lane-final -j 8 --record`` once the new bench runs were in
(commit ``359d96e``). 8 threads. Synthesis to views took about 8 minutes, each
sign-off run about 8.

The outline follows from the new cell area at 53% on the routed database,
with the same 15% allowance for repair and the tree:

=============================  ======================  ======================
                               run 13 (old RTL, D=8)   this run (D=6)
=============================  ======================  ======================
synthesis cells                25,584                  22,040
standard-cell area, synthesis  4,266 um2               3,551 um2
core                           177.93 x 118.80 um      169.78 x 113.40 um
die                            180.09 x 120.96 um      171.94 x 115.56 um
die area                       21,784 um2              19,869 um2
routed utilization             52.5%                   52.7%
setup at SS                    +79.9 ps                +52.5 ps
hold at FF                     +6.6 ps                 +8.6 ps
worst data slew, SS            115 ps                  124.7 ps
hold cells                     2.08%                   1.35%
IR drop VDD / VSS              0.29% / 0.28%           0.28% / 0.28%
=============================  ======================  ======================

The first run failed only ``record``, since every recorded figure moved with
the new RTL. The run with ``--record`` ended::

    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The setup margin is lower than run 13's because the context read is a new
path (the lag register through the 64-byte shift into ``cand_context``); it
closes at +52.5 ps after placement's buffering of the shift selects.

Mutants: one lane survivor remains (bank 2's queue position bit 0 stuck at 1
where the position wraps); the scoreboard's slot-write mutant that survived
the first run is caught by the new window cases.
