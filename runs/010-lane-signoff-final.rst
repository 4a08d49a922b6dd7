Lane: whole sign-off at the final benches
=========================================

Run: ``signoff run signoff/lane.toml --out build/signoff/lane-final -j 6`` at
commit ``f2a4f9b``, whose lane layout is byte-identical to run 7's and whose
lane bench holds the design's assertions off until the power-up reset has
acted. 10 minutes. This run's report is the one the cluster's ``levels``
check names.

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal run 7's (setup +54.8 ps at SS, hold +7.7 ps at FF, 31.3 mW,
IR drop 0.27%), so ``runs/signoff.csv`` stands.
