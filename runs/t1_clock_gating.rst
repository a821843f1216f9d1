T1: inferred clock gating, a trial outside the flow
===================================================

This trial ran in a copy of the repository at ``5a7c215`` with the RTL of
``e9cf5ed``. Its changes (``set_clock_gating`` in the synthesis script, the SE
rewiring in the scan swap step, and a gate probe for the power checks) are not
in the flow; the figures decide whether they should be.

The block has about 19,700 registers, and more than half of them load through
an enable. Without clock gating each of these is a ``DFFHQN`` with a
multiplexer in front, clocked on every cycle. We let synthesis turn shared
enables into integrated clock gates and took the result through placement,
clock trees and the first global route, to see what it does to area, timing,
congestion, power and IR drop, and to scan and equivalence.

Set-up
------

Synthesis infers the gates with ``ICGx2_ASAP7_75t_R``, at least 4 and at most
16 register bits behind one gate:

* Below 4 bits a gate does not pay for itself. The ICG has the area of about
  three enable multiplexers.
* At 16 bits the gate drives about 7 fF of clock pins and 5 to 10 fF of wire.
  ``ICGx2`` does that in about 60 ps at SS, so a gate needs no tree below it
  and the enable loses only the gate's own delay after the clock tree is built.
  ``ICGx1`` is half as strong for almost the same area.

The register policy and the kept registers are unchanged, so the netlist still
pairs with the RTL register by register. Synthesis ties the SE pin of every gate
that it infers to a tie-low cell. A gated flop would then miss the shift clock,
so the scan swap step moves these SE pins to another net (``inferred_gate_test``
of the flow settings):

* ``gate_test``, the net on the SE pins of the RTL's own gates (``scan_en``, or
  ``scan_mode`` and ``SCAN_CFG[0]``). This is the default, and every number
  below is from it.
* ``scan_en``, which opens the inferred gates in shift only.

Results
-------

The baseline is run R13, on the same RTL and layout scripts. Its
power and IR figures were measured again here on its placed database, with the
same scripts as the gated design.

Synthesis and layout
^^^^^^^^^^^^^^^^^^^^

===================================== ============= =====================
Figure                                Baseline      Clock gating
===================================== ============= =====================
Cells after synthesis                 87,618        76,237
Area after synthesis (um2)            22,374        21,340
Registers                             19,675        19,675
ICG cells                             31            825 (794 inferred)
Bits behind inferred gates            0             9,873
Die (um)                              244.4 x 153.6 238.8 x 150.1
Cells after placement                 95,581        83,344
Setup WNS after placement (ps)        +28.3         -26.2 (18 endpoints)
Hold WNS after placement (ps)         +0.6          -4.1
Cells after clock trees               97,870        86,167
Clock buffers                         946           1,245
Mean ``clk`` insertion, SS (ps)       310.8         379.0
Setup WNS after clock trees (ps)      -0.5          -10.6
Hold WNS after clock trees (ps)       +8.8          +4.1
Tracks over 115%, first global route  56,693        8,011
Setup WNS, first global route (ps)    -145.3        -394.5
Setup WNS after repair rounds (ps)    -31.3         -394.5 (round undone)
Hold WNS after global route (ps)      +10.1         -59.2
Routability check                     routable      1,220 crowded places
===================================== ============= =====================

Synthesis reports 794 gates for 9,873 bits. It left 759 enabled bits without a
gate because their sets were under 4 bits, and 863 because their enable is late
or untimed. Of the 11,381 cells saved, 9,123 are the AO32, AO331, AO332,
AO221, AO21, NOR2 and OR2 cells of the enable multiplexers and 2,516 are
inverters. The gates add 220 um2.

The worst setup paths after placement are the same families of data paths as
in the baseline (``u_check_scan`` pending and FIFO words, the lane quotient and
the ranker), not enable paths. The worst gate enable had 21.8 ps of slack after
placement and 6.3 ps after the clock trees. The synthesis of the gated design
simply lands these paths differently, so we read the -26.2 ps as noise of the
order the flow already has.

The clock tree is where the gates cost something. Each gate adds a level, which
raises the mean ``clk`` insertion by 68 ps at SS and adds about 300 clock
buffers. The repair after the clock trees also resized 729 of the 794 inferred
gates, 501 of them to the 0.70 um2 ``ICGx4DC`` to ``ICGx8DC`` cells, and left
only 24 at RVT (348 LVT, 422 SLVT). That takes back about 215 um2.

Congestion does not improve as far as the flow can tell. The first global
route of the gated design has far fewer tracks over 115% (8,011 against 56,693,
with 0.3 missing tracks in a crowded gcell against 2.2). Its timing is much
worse, however (-394.5 ps against -145.3 ps), and the repair round after it
needs buffers for 1,256 hold endpoints, which raises the overflow to 91,839
tracks and the setup miss to -482.3 ps, so the round is taken back. The routability check then finds 1,220
crowded places, all in the middle of the die (x from 118 um to 141 um, y from
41 um to 109 um), where the baseline passes. The worst paths there are memory
test logic of reliability bank 2 and the ``u_check_scan`` pending words, with
100 ps to 190 ps a stage on detoured wires.

The floorplan sizes the core from the cell area of synthesis, so the gated
design has a core 5.6 um narrower and 3.5 um lower around the same macros, and
its cells stand denser beside them. The comparison is therefore not fair to
congestion. A run with the baseline's die (``core_utilization`` 0.592) would
settle it, and we have not made one.

Power and IR drop
^^^^^^^^^^^^^^^^^

Both checks ran on the placed databases, as ``ir-mbist`` does, and with the
same RTL dumps. A register takes its toggle rate from the dump as before, but
the dump of the RTL cannot tell when an inferred gate is open. We give the
gated clocks their rate in two ways:

* The timer derives it from the probability of the enable, which it propagates
  from the register rates and assumes to be 0.5 wherever a register toggles.
* The bench runs again on the placed netlist with a probe that dumps the clocks
  and the output of every gate (``POWER_GATES=1``). Each gate then takes the
  rate of its gated clock in the window. The netlist run must print the same
  figures as the RTL run, or the dump is refused.

In the memory test peaks, 786 of the 794 gates stay closed in the first group
and 789 in the second, and the gates are open on 0.3% of the cycles on average.
Every gate whose registers change value in a window is open in it. In the trial
phase the gates are open on 2.0% of the cycles, and 602 stay closed.

Memory test, drop at the measured power (the limit is 15.1 mV before the 1.25
scaling):

========== ===== ======== ========= ======= =======
Case       Group Power mW Macros mW VDD mV  VSS mV
========== ===== ======== ========= ======= =======
Baseline   1     45.16    18.45     21.88   27.95
Baseline   2     40.18    14.40     18.34   22.02
Timer      1     37.97    18.46     20.87   24.70
Timer      2     33.12    14.41     14.91   18.14
Netlist    1     33.39    18.46     19.78   23.34
Netlist    2     28.54    14.41     14.30   16.79
========== ===== ======== ========= ======= =======

Trial phase of the workload (105 cycles from 36,471.5 ns, macro clocks at
their dumped rates, against 2.4% of 0.63 V, which is 15.1 mV):

========== ======== ========= ======= ======= =======
Case       Power mW Macros mW VDD mV  VSS mV  Verdict
========== ======== ========= ======= ======= =======
Baseline   31.39    3.98      12.70   21.85   fail
Timer      24.24    3.98      10.54   14.99   pass
Netlist    19.88    3.98      9.16    12.07   pass
========== ======== ========= ======= ======= =======

Gating takes 26% to 29% off the memory test power and 37% off the trial phase.
The memory test still fails. The worst pins of the first group sit at syndrome
banks 4 and 7 and draw the macro current through the lower grid, so the drop
there falls by only 10% (VDD) and 16% (VSS). The second group falls by 22% and
24%, and fails only on VSS. The trial phase passes with gating and fails
without it.

Scan
^^^^

``make netsim`` on the placed netlist passes. All 24 chains of 816 and 817
flops shift, with 9,873 of the flops behind inferred gates, and both reset runs
and the memory test run pass. The capture leaves 545 bits unknown, against 386
in the baseline, because ``SCAN_CFG`` is 0 in that run and the gates follow
their enables, which are unknown there.

The same run on a copy of the netlist with the inferred SE pins tied low, as
synthesis leaves them, fails on all 24 chains (``0 of 24 chains passed``).

Equivalence
^^^^^^^^^^^

With the SE pins on ``gate_test``, ``make equiv`` fails with exit 1. The equivalence checker
finds a difference at ``u_mem_row.u_ram.ce_in`` after 174 frames, with
``scan_mode`` at 1. This is a real difference and not a gap of the hints. With
``scan_mode`` and ``SCAN_CFG[0]`` high, every inferred gate is open, and its
registers load on every cycle, while the RTL still holds them by their enables.

=================================================== ====== ============================
Job                                                 Time   Result
=================================================== ====== ============================
SE on ``gate_test``, ``scan_en`` held at 0          184 s  exit 1, differs in frame 174
SE on ``gate_test``, ``scan_en`` and ``scan_mode``  33 s   exit 0, certificate accepted
SE on ``scan_en`` (netlist copy), ``scan_en`` at 0  31 s   exit 0, certificate accepted
=================================================== ====== ============================

The hints that synthesis writes with ``-stages`` serve with clock gating as
they are, and no new key was needed.

Risks and open points
---------------------

* ``gate_test`` on the inferred gates meets the specification of ``SCAN_CFG[0]``
  (clock gates on in capture), but the netlist then differs from the RTL in test
  mode, so the equivalence claim must hold ``scan_mode`` at 0. ``scan_en``
  keeps the full claim and leaves the gates working in capture, so the test
  patterns have to cover the enable logic through the gates. Either way the
  specification and the equivalence note need a decision.
* The clock trees are deeper by one gate, and the hold slack after the clock
  trees drops from 8.8 ps to 4.1 ps. The repair resizes most gates to the large
  DC cells and to lower thresholds. The clock buffer and gate cells should be
  fixed in a later run (``set_dont_use`` on the DC gates, or a size of our own
  choice).
* The global route stage fails its own limits (-394.5 ps, 1,220 crowded
  places). Detailed routing was not run.
* The hold slack after global route is -59.2 ps, the worst at a scan input.
  Skew between gated and ungated flops once the clock wires are routed is a
  likely cause, since the tree was balanced on placement estimates, but we have
  not traced it.
* The power numbers have no clock tree, as in the baseline. The added clock
  buffers and the resized gates are not in them.
* The register rates still come from the RTL dump, and registers keep the mean
  rate where they have no match. The netlist run gives only the gated clocks.
* The 863 enabled bits with a late or untimed enable keep their multiplexers.
* The variant with ``scan_en`` was proved on a netlist copy only. Its layout was
  not built.
