Release 1.0: make signoff from an empty build folder, both revisions
====================================================================

Run 24: a fresh clone of commit ``be4d51b`` beside the locked limits, with an
empty ``build/``, then ``make signoff``. It took 112 minutes on 8 threads for
the layouts, beside two other sign-off runs, and exited 0. It rebuilt the lane
and the cluster to GDS, ran both ECO stages on the routed databases, signed off
all four configurations with ``record`` compared against ``runs/signoff.csv``,
ran the own checks on the routed layouts of both revisions with their broken
inputs, drew the pictures and wrote the hand-off::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure in the README's table was compared with this run and is the same
to the digit given: setup, hold, IR drop and power of the four sign-off
reports, the worst data transition at SS (lane 124.7 and 107.7 ps, cluster
124.0 and 117.9 ps), flat timing of both revisions at SS, TT and FF (setup
+14.2 and +14.0 ps, hold +9.0 and +4.0 ps at FF, latest sink 396.5 ps, skew
50.0 ps), the targets of both revisions, and the ECO touch counts (lane 14,
cluster 44, none resized or moved, largest move 0 um).

Own checks in the run, each passing: flat timing (five sessions a revision),
targets, ECO projection, ECO touch and its two broken inputs (a cell moved
12 um, an SRAM moved by a site), ECO equivalence of both levels and its broken
input (a hold buffer drawn as an inverter, refuted), the floorplan and scan
balance check with its grown chain, the scan shift through the 4 lane chains
and the 20 cluster chains with their broken netlists, and the hand-off timing
(52 items passed, 12 non-binding setups listed, ``doc/integration.rst``).

``signoff run --release`` was run on each configuration in the working copy,
whose build holds the same layouts (rebuilt by ``make`` from the same scripts,
with the same sign-off figures), at commits ``b1d4de5`` (lane, lane_eco) and
``be4d51b`` (cluster, cluster_eco), which differ only in a make target's phony
declaration::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults

The mutant survivors are the three listed in the README (bank 2's queue
position in the lane; the window's clock-gate reset term and a stray read after
a Bloom write in the cluster).

CI (``.ci/run``) passed on a clean clone of ``b1d4de5`` with an empty HOME in
11 minutes 52 seconds, beside this run.

The first attempt at this run, at ``b1d4de5``, did nothing and exited 0: moving
the hand-off rules to their own include had taken the ``signoff`` target's
phony declaration with it, so make found the ``signoff/`` folder up to date.
``be4d51b`` declares it again.
