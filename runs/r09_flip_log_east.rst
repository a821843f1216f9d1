R09: flip log on the east edge; global route without overflow
=============================================================

RTL of ``a904820`` (the same as ``c9338d8``), flow of the commit that holds
this record, ``make route`` from synthesis at four threads.

Cause found in R08's database: the first global route was nearly clean (35
tracks over, no layer more than half used), so the die has enough tracks. The
placer packs the band rows at the channel mouths to 85 to 99% in 10 um bins,
and the flip log, standing east of the syndrome row, left two gaps of about
9 um at the band's east end through which every wire between the band and the
east logic passed. Repair on the first routes then added 2,709 buffers and
9,702 resizes, and routing the repaired nets again overflowed there.

Two changes went into this run, chosen from that diagnosis:

* the flip log stands on the east edge of the core at the middle of the band,
* the timed global placement is also routability-driven.

.. image:: r09_place.png
   :width: 600

=============== =============== ============== ======== =========== =========
Stage           Setup WNS (ps)  TNS (ps)       Hold     Cells       SLVT
=============== =============== ============== ======== =========== =========
placement       -0.0            0              -1.3     98,745      4.4%
clock tree      -1.9            --             +0.7     101,535     5.5%
global route    -140.7          -2,744         +10.0    104,140     10.4%
=============== =============== ============== ======== =========== =========

Mean insertion at SS: ``clk`` 367.8 ps, ``axi_clk`` 361.3 ps. Global route is
routable with 0 crowded places (R08: 26,263 overflow in 1,378 places).

.. image:: r09_congestion.png
   :width: 600

The stage still refuses detailed routing, on setup:

::

  u_check_scan.data_addr[22]    -> u_check_scan.nonzero[131]             -140.7
  g_rel[0].u_mbist.mismatch[32] -> g_rel[0].u_mbist.err_bit[1]            -103.8
  g_rel[4].u_mbist.mismatch[29] -> g_rel[4].u_mbist.err_bit[1]             -82.7
  u_check_scan.data_valid[4]    -> u_check_scan.done                       -65.8

The loss comes from routing the repaired nets a second time: repair on the
first routes reached +10.0 ps with an overflow of 17,566 left before the
reroute. Next: the memory test's mismatch encode and the check scanner's
tally need another register stage in the RTL, and global-route layer
adjustments set before the first route would let repair see realistic wires.
Each setting ran once, with one seed.
