Cluster: first floorplan, placement and global route
====================================================

Run: ``make route-cluster`` at commit ``2e7640c`` with a provisional lane
abstract (163 x 109 um, pins on its south edge), 8 threads. The run decides
whether the spine holds the ten table SRAMs and the lane port registers
(review finding R11).

The floorplan puts the ten table SRAMs in a block of 197.2 um at the spine's
east end (ten 16.72 um columns and five 6 um pin channels), a spine 110.16 um
high (84 um of SRAM and two bands of about 13 um), and a lane channel of
10.82 um. The north lanes stand unrotated and the south lanes are mirrored,
since the lane carries its ports on its own south edge.

Global route needed seven extra rounds and then closed::

    overflow of the first routes: 21,288 tracks on 9,164 gcell edges
    final: total 0, maximum 0, overflowed nets 0 (39,775 nets)
    M2 15%  M3 16%  M4 21%  M5 13%  M6 24%  M7 6%

The tightest gcell was 124% of what detailed routing can fill, at the pin edge
of the first table SRAM, with about 3% of the die above 100%.

========================  =========  ==========  =========
stage                     WNS ps     TNS ps      failing
========================  =========  ==========  =========
placed, repair_design     -293.3     -19,895
placed, repair_timing     -156.7     -1,500      19
global route              -220.6     -13,204     263
========================  =========  ==========  =========

Twelve of the placed failures were the scan feed-through into the stub lane,
which charged the full lane budget. The real failures were the report FIFO's
write side (compare results crossing the 200 um table to a reservation
counter next to the arbiter) and the set hash into the SRAM address pins. The
cluster RTL was changed for both: the set hashes moved into the arbiter stage
as four registered parts, each half got its own copy of the compare context,
and the report FIFO is written from a stage register (commit ``e0c4ed8``).
