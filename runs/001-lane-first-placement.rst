Lane: first synthesis, sizing and placement
===========================================

Run: ``make place-lane`` at commit ``4827619`` (lane RTL complete), 8 threads.

Synthesis gave 25,592 cells for the lane, with 7,637 flops, 113 clock gates
and the 8 Bloom banks (``flow/cell_report.py``):

==========================  ======  =========
kind                        cells   area um2
==========================  ======  =========
logic                       13,707  1,828.4
buffers and inverters        4,126    195.0
flops                        7,637  2,227.0
clock gates                    113     29.7
macros                           8  5,617.9
all                         25,592  9,898.0
==========================  ======  =========

That is within 7% of the 24,000 estimate at D = 8, so the bank queue depth
stays at the planned 8 (the queue simulation in the specification gives 7.86
B/cycle for the cluster at D = 8, and the bench measures the same). A depth
of 6 would save about 8 x 2 entries of 30 bits per bank (about 500 flops) for
7.53 B/cycle; we keep 8 for margin on the 7.2 goal.

Two RTL choices came out of sizing the lane:

* Merging probes on bank and word alone needed an 8-port index read and six
  bit testers per bank, 36,700 cells. Merging identical probes only gives
  25,500 at the same rate.
* 12 scoreboard slots: 8 gave 1.80 B/cycle a lane on random bytes, 10 gave
  1.90, 12 and 16 gave 1.93.

The outline is sized for 53% on the routed database, with the scan flops
counted and 15% allowed for repair and the tree: core 177.93 x 118.80 um,
die 180.09 x 120.96 um (1.49:1). The plan's 163 x 109 um assumed about
3,800 um2 of cells against the 4,266 um2 synthesized.

Placement (SS, scan flops swapped, four chains stitched, 5% OCV, 27 ps
uncertainty, ideal clocks)::

    utilization: 51.5% (10887 um2 of 21138 um2, core 177.93 x 118.80 um)
    worst slack max 42.2
    tns max 0.0

The worst path runs from the scoreboard's retire pointer to its count. The
floorplan check passes (``checks/floorplan_targets.py``): four mirrored bank
pairs with 6 um channels under placement blockages, every pin on the spine
edge, four chains of 1,909 or 1,910 flops. ``signoff --early`` on the placed
DEF is PARTIAL with all five checks passing.

Placement now stops on a constraint gap. With the output delays taken out of
a copy of the SDC, the run ended::

    Error: place.tcl, 37 constraint gaps after placement, see 3_place_check_setup.rpt
    Warning: There are 241 unconstrained endpoints.
