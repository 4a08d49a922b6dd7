Configuration packet contiguity assertion
=========================================

Run: ``make contiguity-bad`` on the RTL at commit ``b3459a9``, first in
Verilator with assertions on and then in the four-state simulator. Its
testbench (``sim/contiguity``) sends a BLOOM_WR header with the mark bit and no
``s_axis_tlast``, then a data beat for lane 0, then the packet's last beat.
This is the stream of review case S5, which the project's bench cannot send
because its source keeps every packet contiguous.

The cluster's input assertion fired on the data beat::

    [27000] %Error: lma_cluster_config.sv:383: Assertion failed in s5_tb.dut.u_config: 'assert' failed.

The four-state simulator reported the same line (``rtl/lma_cluster_config.sv:383``,
concurrent assertion failed). So a source that breaks the interface note's rule
is caught in simulation. The cluster itself does not recover from such a
stream: the data beat waits behind the open packet until a reset. The target
passes only when the simulation fails on that assertion, and it runs in CI;
it is not a bench run, since a bench run that is meant to fail cannot stand
among the sign-off runs.
