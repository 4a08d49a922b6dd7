Cluster: clock tree, detailed route and the first whole sign-off
================================================================

Run: ``make gds-cluster`` and ``signoff run signoff/cluster.toml`` at commit
``a8caa0b`` (RTL of ``b3459a9``), 8 threads for the flow and 6 for sign-off,
about 42 minutes of sign-off. Verdict: SIGNOFF FAIL.

The tree builder balances the lane clock pins against the tree latency in the
lane's Liberty view, and the SRAMs are taken off the clock before the tree and
hung on their own drivers after it, as in the lane.

=================================  ======================  ==================
sinks                              SS                      FF
=================================  ======================  ==================
lane clock pins                    176 to 194 ps (<= 250)  111 to 128 ps
lane flops, from the lane's view   362 to 423 ps           223 to 266 ps
spine registers                    395 to 446 ps           239 to 274 ps
SRAMs against the spine mean       -37 to -3 ps            -11 to +11 ps
flat skew, flops and SRAMs         84.5 ps (<= 100)        51 ps
=================================  ======================  ==================

Three table SRAMs are tapped earlier than the 30 ps that the plan allows
(-37.1, -36.0 and -32.8 ps at SS). Hold passes at every corner with 7,060 hold
cells, 5.4% of cell area. Global route ended 2 tracks over, and detailed
route left 5,223 markers with 1,336 shorts, nearly all in the south band of
the spine under the table's half-0 pairs (x 175 to 260 um, y 122 to 138 um),
where placement packed about 4,000 cells into 85 x 14 um and repair added 600.

=========  ============================================  =======
corner     setup WNS                                     hold
=========  ============================================  =======
SS         -62.6 ps (27 of 27,916 endpoints, -0.51 ns)   +25.0
TT         +78.7 ps                                      +19.8
FF         +152.0 ps                                     +4.4
=========  ============================================  =======

The setup miss ran from ``m_axis_tready`` to the enable of the clock gate of
the report output register, a gate clocked 185 ps ahead of the register mean
that the 450 ps port budget counts from. The RTL now loads that register by
enable instead (commit ``f2a4f9b``); the layout has not been rebuilt on it.
The west lanes' ``scan_out`` paths, which cross the die to the east pins,
miss their 40% output budget by 39.4 ps.

Sign-off's lines for the checks that failed::

    OPEN  electrical   slew/func/SS: 63 pins over; worst _39342_/A 0.2897 ns (at most 0.16)
    OPEN  slack        setup/func/SS: -0.062598 ns, m_axis_tready to u_report.u_output_gate.u_icg/ENA
    OPEN  slack        output_setup/func/SS: -0.039431 ns, u_lane2/scan_out[2] to scan_out[10]
    OPEN  lvs          shorts: 320 shorts
    OPEN  ir           VDD 3.21%, VSS 4.33% (at most 1.5%)

Routing, drc and lvs follow the crowded band, the slew pins are nets there
that the router left detoured, and the IR peaks are a row end in the
metadata SRAM slot far from a strap via (VSS) and the mesh that feeds the
lanes (VDD). Placement, macros, grid, power, equiv, rtl, crossings, corners,
parasitics, clocks, sdc, constrained, exceptions, coverage, mutants and the
throughput goal (7.86 B/cycle) passed. Gate-level runs failed on a lane
assertion evaluated from the random power-up state, before reset; the
testbench now holds assertions off until the reset has acted, and a
``--only gatesim`` run then passed 22 items.
