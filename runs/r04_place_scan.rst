R04: placement met, with scan chains stitched
=============================================

RTL of ``c9338d8`` with an earlier state of ``ppu_walk_lane.sv`` (the last
edit of the lane's sum landed after this synthesis), flow of ``9850c54``:
synthesis, floorplan, scan flop swap, grid, first global placement, scan
stitching by location, then placement with repair. Flow constraints at SS with
ideal clocks.

.. image:: r04_place.png
   :width: 600

================== ================================================
Figure             Value
================== ================================================
Synthesized cells  90,216 (22,907 um2 with macros)
Core               245.1 x 153.4 um, 68% after placement
Placed cells       98,753, SLVT 5.7%
Setup WNS at SS    +29.6 ps, every clock and every mode (R03: -43.7)
Hold WNS           -0.1 ps before the tree (repaired after it)
Scan               21,289 flops in 24 chains of 887 to 888, 6 lockup latches
================== ================================================

The lane's sum of a trial's change in ``U`` is now summed from registers only,
and the ranker's read selects once, which removed R03's failures. The worst
placed paths, all within 35 ps of the limit, are the lanes' ``result_delta``
into the flip trial unit's dispatch, the ranker's compare into its insert
stage, and the check scanner's list FIFO.

The floorplan check passes on this DEF, chains included. Chain balance and
lockups were also seen to fail once, on a damaged chain file.

This meets the placement target of the trial-netlist stage (setup within
36 ps of the period on ``clk`` in every mode).
