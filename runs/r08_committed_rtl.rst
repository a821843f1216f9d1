R08: the committed RTL through global route
===========================================

``make route`` from a clean synthesis of commit ``c9338d8`` with the flow of
``9850c54``, four threads. This is the run that the README's layout figures
come from. It repeats R04 to R06 on the RTL as committed (the lane's final sum).

.. image:: r08_place.png
   :width: 600

=============== =============== ============== ======== =========== =========
Stage           Setup WNS (ps)  TNS (ps)       Hold     Cells       SLVT
=============== =============== ============== ======== =========== =========
synthesis       -5 (estimate,   --             --       90,065      --
                with trees)
placement       +8.5            0              0.0      99,672      5.7%
clock tree      +2.3            0              +9.5     102,502     5.8%
global route    -211.1          -10,081        +2.2     104,891     8.0%
=============== =============== ============== ======== =========== =========

The core is 245.0 x 153.4 um (cells 12,947.6 um2, macros 10,307.4 um2 at
62%), 68.6% after placement. Scan: 24 chains of 887 to 888 flops, 7 lockup
latches. Mean insertion at SS is 353.1 ps on ``clk`` and 349.0 ps on
``axi_clk`` after the root delay (185.6 and 188.6 ps at FF); the worst
crossing slack is 73.6 ps setup at SS and 12.4 ps hold at FF.

Global route left 26,263 overflow in 1,378 crowded places:

.. image:: r08_congestion.png
   :width: 600

::

  g_rel[0].u_mbist.mismatch[33]  -> g_rel[0].u_mbist.err_bit[1]    -211.1
  g_rel[10].u_mbist.mismatch[40] -> g_rel[10].u_mbist.err_bit[0]   -199.5
  g_rel[10].u_mbist.mismatch[27] -> g_rel[10].u_mbist.err_element[2] -139.2

The picture matches R06: the middle band between the bank rows and the
channel mouths at both ends. The failing paths are now the memory test's
64-bit mismatch encode at the banks of the two ends, whose wires detour
around the crowded mouths. Detailed routing was not started.
