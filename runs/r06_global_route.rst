R06: global route overflows at the bank channel mouths
======================================================

Database of R05, flow of ``9850c54``, stage ``flow/route.tcl`` (global
route on M1 to M7, repair on the global routes, then global route again).

.. image:: r06_congestion.png
   :width: 600

The repair on the first global routes reached +12.7 ps, but routing the
repaired nets again left 17,564 overflow in 1,368 crowded places and setup at
-122.6 ps (113 endpoints, TNS -2.85 ns). The stage refuses detailed routing
on overflow or a setup miss beyond 36 ps, as intended, so no routed database,
GDS or sign-off run exists yet.

::

  g_rel[10].u_mbist.mismatch[49]   -> g_rel[10].u_mbist.err_bit[0]      -122.6
  u_xbar.rel_data[751]             -> g_rel[11].u_ram/wd_in[47]        -121.8
  u_syndrome_build.place_next_check -> u_syndrome_build.sweep_next[82]  -85.4

The congestion lies in the middle band between the two rows of reliability
banks, where the lanes, the crossbar, the ranker and the flip trial unit sit
around the syndrome banks, and at the mouths of the banks' pin channels, up to
154% of capacity beside ``g_rel[11]`` in the north-east. The failing paths run
into the banks at that corner. A trial with routability-driven placement (not
in the flow) removed the overflow but ended at -205 ps at the same banks.

Causes to work on next: the core logic is packed into a band about 55 um
high, and every bank's 139 pins open into it; the bank-side registers are
fenced in thin strips at the channel mouths. Next run: open the middle band
(a taller core at the same 1.6:1, or the syndrome banks moved off the band's
axis), spread the fences into the channels, and register the memory test's
mismatch encode per half word.
