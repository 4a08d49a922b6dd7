Both levels: make signoff from an empty build folder
====================================================

Run 21: a fresh clone of commit ``dd37259`` with no ``build/``, then ``make
signoff`` (8 threads for the layouts, sign-off with the targets' own job
counts). It rebuilt both levels to GDS, ran the sign-off command on each,
the own checks and the hand-off, and exited 0. The verdicts, with ``record``
compared against ``runs/signoff.csv``::

    SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in the clone because the locked copy of the limits
is not beside it; the limits in ``signoff/`` are the locked ones. Flat timing
passed in all four sessions, ``targets`` and the floorplan and scan targets
passed, and every bad-input step (grown chain, tied scan input, broken
chain links) failed its broken input as it must.
