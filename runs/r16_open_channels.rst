R16: open pin channels, a routable band and a clean detailed route
==================================================================

RTL of ``e9cf5ed`` (the freeze), flow of ``0c00e28``, ``make ci-flow gds`` from
synthesis: four threads, eight for the detailed route and the ECO stage.

Cause
-----

R13's detailed route left 41,900 violations in the band between the bank
rows, while its global route reported no overflow. Two things hid the crowding:

* The global route counted every track. With the platform's share of 0.25 kept
  back on every layer, R13's database overflowed in 4,280 places (M6 2,333, M4
  1,133, M2 668), nearly all between x 120 and 180 um, on the horizontal layers
  that carry the band's east-west wires.
* The ten pin channels were held to 50% by partial blockages, and the detailed
  placer treats a partial blockage as closed. The channels stayed empty (1 to 3%
  of their area held cells), and the band above and below the syndrome row
  filled whole rows. Cell area over 20 x 10 um bins of R13's placement::

    y \ x (um)  80   100  120  140  160  180  200
    90-100      94   85   94   100  99   100  100
    50-60       97   91   95   98   99   99   101
    10-20       2    1    0    1    1    0    2     (channels between banks)

Trials
------

Each trial ran from the floorplan through the global route with the same RTL,
the new power grid and the track share of 0.25 in placement and global
routing.

=========================== ============================================================
Trial                       Result
=========================== ============================================================
R16a, track share alone     placement -3.1 ps, tree +0.5 ps, first global route
                            -283.7 ps, one repair round -133.7 ps; stopped
R16b, band strips capped    legalization failed: the rows under the two 70% caps
at 70%                      closed as well, which showed how partial blockages act
R16, channels open          placement +30.9 ps, global route +11.4 ps without a
                            crowded place, detailed route clean
=========================== ============================================================

With the channels open the same bins of the band hold 62 to 71%, and the
channels 40 to 47% (with their banks in the bin).

Result
------

================ ============== ============= =========== ==============================
Stage            Setup WNS (ps) Hold WNS (ps) Cells       Note
================ ============== ============= =========== ==============================
placement        +30.9          +1.8          94,622
clock tree       +14.0          +10.0         98,835      insertion below
first route      -19.9          --            --
repair round 1   +11.4          +10.1         100,750     kept
repair round 2   +11.4          --            --          taken back
detailed route   --             --            --          0 violations, 40 s
ECO              +4.1           +13.6         102,196     1,446 hold buffers, extracted
finish           +4.1           +13.6         102,196     0 violations after fill
================ ============== ============= =========== ==============================

Mean insertion at SS: ``clk`` 369.4 ps, ``axi_clk`` 366.2 ps; at FF 199.4 and
196.2 ps. After the tree the worst crossing setup slack at SS is +112.0 ps from
``clk`` to ``axi_clk`` and +77.2 ps the other way, and the worst crossing hold
slack at FF +21.8 ps. The core ends at 70% utilization and 6.6% SLVT.

The first finish stage read hold at -35.3 ps: it extracted without
``-for_timing``, so the timer saw bare wires. Extracted for the timer, the same
layout holds +13.6 ps, as the ECO stage had found.

Power grid
----------

The grid changed in the same run (commit ``883dea6``): an M8 and M9 mesh of
1.8 um straps at 6 um pitch for both nets, and a checkerboard of bumps that
feed the straps under a 16 um pad. Before the whole run, the grid solver was
given R13's per-instance sign-off power (53.7 mW) on both grids:

=================== ======= ======= ===============================
Grid                VDD     VSS     Note
=================== ======= ======= ===============================
R13 (columns, 1.6)  --      5.46%   sign-off read 5.92%
R16 (mesh)          0.95%   1.34%   R16's placed database
=================== ======= ======= ===============================

The memory-test check on the routed R16 database gives 1.71% on VDD and 1.97%
on VSS at 1.25 times its power, against 3% (``doc/power.rst``).

Own checks on the routed netlist
--------------------------------

Scan shift through all 24 chains (816 and 817 flops), the four-state reset
runs, and BIST through the TAP in 5,295 cycles pass; the routed netlist is
equivalent to the RTL; the floorplan, reset reach and bump feed checks pass.

.. image:: r16_route.png
   :width: 600
