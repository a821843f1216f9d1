R10 to R12: RTL path fixes, then the bank field flush east
==========================================================

All three runs are ``make route`` from synthesis at four threads, each on the
RTL and flow of the commit that precedes its row in the table.

R10: RTL of ``e9cf5ed`` without the memory test change
-------------------------------------------------------

The check scanner's tally and the memory test's mismatch encode got another
register stage (the worst paths of R09). Placement reached +40.0 ps and the
tree +15.7 ps, but the first global route read -390.3 ps, and after repair and
reroute the stage ended at -280.0 ps::

  g_rel[11].u_mbist.captured[54] -> g_rel[11].u_mbist.mismatch_lowest[18]   -280.0
  g_rel[10].u_mbist.captured[7]  -> g_rel[10].u_mbist.captured[7]           -109.6

The capture registers of the east banks were spread over 100 um (bank 4:
x 146 to 245 um). The first route left 21,903 overflow, and clearing it
detoured the repaired nets. A second round of repair on the same database,
tried by hand, gained back to -157.9 ps.

R11: compare at the macro pins, three rounds of repair
------------------------------------------------------

The memory test now compares at the macro pins, without the 64-bit capture
register (1,538 fewer flops, 87,618 cells). The rounds read -185.6, -127.6
and -159.8 ps. The worst endpoints were still the east pair's::

  g_rel[10].u_ram/rd_out[45]   -> g_rel[10].u_mbist.mismatch_group[5]       -159.8
  u_xbar.rel_data[660]         -> u_xbar.rel_data[660]                      -149.7

Bank 11's pin loads had a mean x of 225.3 um against its pins at 207.6 um, and
221 of its 245 loads lay east of the macro. The strip east of the bank field
(19 um) was a dead end, filled with that pair's wrapper logic, whose wires then
crossed the banks. The congestion map shows the crowding there:

.. image:: r11_congestion.png
   :width: 600

R12: bank field flush with the east edge
----------------------------------------

The spare width all goes west, and the east ports stay within the middle band.
Placement +28.3 ps, tree +2.0 ps, then repair rounds of -20.5, -28.4 and
-56.3 ps. The first round was within the 36 ps limit for detailed routing,
and the later rounds lost it::

  u_flip_trial.cm_b_check[39]      -> u_xbar.syn_wr_data[77]                -56.3
  u_syndrome_build.place_tail[1]   -> u_syndrome_build.sweep_here[134]      -54.4
  u_xbar.field_held[40]            -> g_lane[3].rel_resp_value[1]           -43.7

The crowding has moved into the band, which now holds the logic that the east
strip held:

.. image:: r12_congestion.png
   :width: 600

The tree's mean insertion at SS was 311.5 ps on ``clk`` and 291.2 ps on
``axi_clk``, 20.3 ps apart against the 20 ps allowed, because repair after the
root delay moved the means.

================ ========= ========= =========
Stage            R10       R11       R12
================ ========= ========= =========
Synthesis cells  91,502    87,618    87,618
Placement WNS    +40.0     +31.3     +28.3
Tree WNS         +15.7     +0.6      +2.0
First route WNS  -390.3    --        --
Global route WNS -280.0    -159.8    -56.3
Hold at FF       +10.1     +10.2     --
Cells at route   105,704   102,334   100,945
================ ========= ========= =========

Fixes that followed: a round of repair is kept only if it gains (a trial of
the tool hooks), and the ``axi_clk`` root delay aims at a 10 ps gap. Not
checked in these runs: detailed routing, which none reached. Each setting ran
once, with one seed.
