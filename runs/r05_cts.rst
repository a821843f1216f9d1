R05: clock trees and the axi_clk root delay
===========================================

Placed database of R04, flow of ``9850c54``, stage ``flow/cts.tcl``.

Before the root delay the mean insertion at SS was 353.8 ps on ``clk`` and
269.4 ps on ``axi_clk``, so every crossing would lose about 84 ps of its
714 ps. Four delay buffers at the ``axi_clk`` root bring the means together:

========= ============= ============= =============
Corner    clk (ps)      axi_clk (ps)  tap_tck (ps)
========= ============= ============= =============
SS        354.3         343.4         209.4
FF        193.5         188.5         109.7
========= ============= ============= =============

The worst crossing slack between ``clk`` and ``axi_clk`` is 78.1 ps for setup
at SS and 19.9 ps for hold at FF in the stage's own reports (36.7 and 15.6 ps
in the stage summary, on the flow constraints). The SRAM clock pins arrive 9
to 20 ps after the registers at SS.

After the tree, setup is -5.6 ps on two ``clk`` endpoints (TNS -8.7 ps),
because making room for hold buffers moved other cells (from +12.9 ps), and
hold is met with 10 ps to spare. 101,925 cells, 69% utilization, SLVT 5.3%.

Decision: the SRAM clock pins stay on the tree while it is built. On an earlier
RTL, hanging them on the finished tree put each macro behind one clock gate on
a long wire, about 225 ps after the registers with 370 to 500 ps of slew, and
hold stayed at -133 ps after 1,838 hold buffers. The plan was changed to match.
