Lane: whole sign-off, recorded
==============================

Run: ``signoff run signoff/lane.toml --record -j 6`` at commit ``dd05735``
(lane RTL of ``4827619``, the lane flow of ``d0e10d9`` with the V1 cut rule
hook, the denser lane bench). 11 minutes.

The first whole run (record 003) was OPEN on ``record`` alone, because
``runs/signoff.csv`` had no lane row. This run wrote the 13 figures and gave
the lane's verdict::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ==============
figure                 value
=====================  ==============
setup slack, SS        +54.8 ps
hold slack, FF         +7.7 ps
clock latency          214.8 ps
clock skew             18.9 ps
port skew              10.0 ps
clock slew at TT       35.5 ps
power                  31.3 mW (24.7 mW in the 8 banks, 3.1 mW each)
IR drop                0.27% (1.9 mV)
synthesized cells      25,584
=====================  ==============

Left out by the checks themselves: the DRC deck samples windows of the die,
the ``rtl`` comparison rests on random cycles for 2 of 23,748 points
(``u_hash.unit_hash[134]`` and ``[136]``), and every figure that touches the
banks rests on their typical-only view.
