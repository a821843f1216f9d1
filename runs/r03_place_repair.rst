R03: placement with timing repair, 4 lanes
==========================================

RTL of commit ``287c1b3`` (``LANES`` = 4), the flow of that commit with setup
repair added to the placement stage (timing-driven global placement,
``repair_design``, ``repair_timing`` at the slow and fast corners, detailed
placement). Flow constraints at SS with ideal clocks, scan flops swapped in,
chains not yet stitched.

.. image:: r03_place.png
   :width: 600

Floorplan: synthesized cells 12,180 um2 (LEF area) and macros 10,307 um2 give a
core of 240.9 x 150.7 um at 62% and 1.6:1. Utilization after placement and
repair is 68.2%. The placed design has 94,170 cells, of which 8,800 (9.3%) are
SLVT.

========= ================== ========= ========== ============
Clock     Failing endpoints  WNS (ps)  TNS (ps)   Before (R02)
========= ================== ========= ========== ============
clk       36                 -43.7     -325.7     -1308.8
axi_clk   0                  0         0          0
tap_tck   0                  0         0          0
========= ================== ========= ========== ============

The four mode constraints give the same ``clk`` figures. The failing paths are
of two kinds, both in the RTL:

::

  g_lane[3].u_lane.tb_valid[3]/QN  -> g_lane[3].u_lane.result_delta[4]/D  -43.7
  g_lane[1].u_lane.t_cancel[5]/QN  -> g_lane[1].u_lane.result_delta[4]/D  -39.0
  u_flip_trial.d1_valid/QN         -> u_ranker.read_data[16]/D            -14.0
  g_rel[4].u_mem_rel.u_mbist.err_bit[2] (in)                              -5.2

The first is a lane's sum of the change in ``U`` over up to 8 checks with the
cancel and correction bits, in one cycle. The second is the ranker's read port
behind the flip trial unit's dispatch. The target of this stage is -36 ps, so
the lane's sum and the ranker's read are shortened in the RTL next.

Not checked in this run: clock trees (ideal clocks), hold after the tree, and
the 100 um bank pin rule, which still fails on the crossbar's shared flip
field registers (R02).
