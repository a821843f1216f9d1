R29: release 2.1, the RTL mends and a new layout
================================================

Release 2.1 mends five faults of the 2.0 RTL, each against a rule of the
interface note or of IEEE 1149.1, and takes them into the layout by a new run
from the RTL. R29 is the ``make signoff SIGNOFF_FLAGS=--record`` of
``23cebac`` in a working checkout whose ``build/`` started from the trials
below. The layout picture is that of R29.

.. image:: r29_route.png
   :width: 480

Faults and mends
----------------

* TAP update edge. ``MBIST_CTRL``, ``SCAN_CFG`` and the instruction loaded on
  the rising ``tap_tck`` edge that leaves Update-DR (Update-IR). With
  ``tap_tck`` held low in Update-DR no memory test started and ``SCAN_CFG``
  did not act. They now load on the falling edge in the update state.
* Events around a core reset. A sector report and a drop reach the half-rate
  register clock as events held for two ``clk`` cycles, and the core's reset
  cleared their registers, cutting an event started on the edge before reset
  entry to one cycle. Their registers now clear from the fourth cycle of the
  reset, a report starts only outside reset, and a drop is decided without the
  reset mask, so a ``sin_sos`` sampled on the last edge before reset entry is
  counted.
* Memory test status after ``rst_n``. The TAP reads pass, the fail flags and
  the error latches as held data under a synchronized done, and ``rst_n``
  cleared them on the same edge as done, while the synchronized done stayed
  high for two more ``tap_tck`` edges. A reset or a start now clears done
  alone, the results change only when a test is launched, and the launch waits
  until the TAP's done, brought back into ``clk`` by a new synchronizer, reads
  0.
* Queued second test. The end of the running test set done and pass after a
  start had cleared them. A start taken while a test runs now keeps done low
  when that test ends.

Bench
-----

Six runs of the second bench, written from the interface note apart from the
RTL, check the rules (``doc/verification.rst``, Release 2.1). ``make
bench-second`` ran them on the RTL of 2.0 (``4bfa816``) and of 2.1 at both
periods:

================== ============================================================== ===========
Run                On the 2.0 RTL (0.7143 ns; 0.625 ns the same)                   On 2.1
================== ============================================================== ===========
tap_update         MBIST_CTRL 000001: STATUS[2] still 0 1500 cycles after the      pass
                   falling tap_tck edge in Update-DR, tap_tck held low
stat_reset         scan_row3, edge 9216 on a rising axi_clk edge, core reset on    pass
                   edge 9217: SECTORS 2, expected 3
drop_reset         sin_sos on edge F+2 on a rising axi_clk edge: DROPPED went      pass
                   from 0 to 0, expected 1 more
mbist_reset        MBIST_STATUS captured 00000000001 on edge 78 after rst_n fell,  pass
                   neither 0 nor 00000000003
mbist_reset_fault  MBIST_STATUS captured 00000000001 on edge 78 after rst_n fell,  pass
                   neither 0 nor 50536003ffd
mbist_queue        MBIST_STATUS 00000000003 captured 6375 cycles after the first   pass
                   start, during the second test
scan_list          pass                                                            pass
================== ============================================================== ===========

The lines are the bench's first error of each failing run. ``make
bench-second`` printed ``second bench: 2 of 14 runs passed`` on the 2.0 RTL and
``14 of 14`` on 2.1; CI ran it on a clean ``14c3749`` with the same result.

Layouts
-------

Every row is a whole flow from the RTL to fill with the flow's own setup at SS
and 1.6 GHz; the last is R29.

=================================================== =========== ====== ====== ====== ====== ===================================
Layout                                              Design      Placed Tree   Global Routed Outcome
                                                                (ps)   (ps)   (ps)   (ps)
=================================================== =========== ====== ====== ====== ====== ===================================
Event delay registers on the reset, cleared by the  working     +32.0  +2.4   +10.9  +10.8  crossings: the first delay register
AND of all three                                                                            taken for a reset synchronizer
                                                                                            stage, and SCAN_CFG unlisted into it
Delay from the clock gates' reset register          working     +31.3  +6.7   +20.7  +21.7  crossings: that register taken for
                                                                                            a synchronizer's first stage
Three delay registers, each feeding only the next   ``d032c15`` +39.0  +4.6   +21.1  +21.8  crossings pass with a static entry;
                                                                                            CI's ``make check`` fails reset reach
Delay from the retiming flop ``retime_second``      ``d7a7476`` +33.6  +6.6   +23.1  +27.5  sign-off at 1.6 GHz: every check
                                                                                            that ended passed but electrical
Port nets held after the port buffers (R29)         ``23cebac`` +31.9  +4.5   +21.6  +12.8  see Sign-off
=================================================== =========== ====== ====== ====== ====== ===================================

* Synthesis built the data input of the first delay register from the reset's
  scan bypass multiplexer itself (one OA222 cell), so the timed reset reach
  check found ``rst_n`` at it in ``func`` and ``mbist``. The other registers
  of the reset, such as the clock gates' reset registers, take the buffered
  output of the shared multiplexer. Taking the retiming flop's output leaves no
  path from the port at all.
* At 1.6 GHz the sign-off of ``d7a7476`` failed ``electrical`` alone, with
  ``port_buffers``: ``tap_trst_n`` met logic with no buffer between. The setup
  repair at placement had removed the port buffer and left four buffers and a
  TAP update flop on the port net. The placement stage now holds every port net
  outside the three clock trees (292 nets) after ``buffer_ports``, and in R29
  ``tap_trst_n`` drives one buffer. The 1.4 GHz run of that layout was not made.
* The routed setup of R29 (+12.8 ps in the flow) is lower than that of the
  layout before it (+27.5 ps) with the same RTL; rows of one design varied by
  up to about 15 ps in the 2.0 trials too.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` of ``23cebac`` exited 0 after
7,340 s. At 1.6 GHz: ``SIGNOFF PASS ppu-1g6: 28 passed``; at 1.4 GHz:
``SIGNOFF PASS ppu: 28 passed``. The record check wrote the figures to ``runs/signoff.csv`` and
compared none. Every own check passed at both grades (excerpts in
``r29_signoff.txt``).

====================================== ================= ================= =================
Figure                                 2.0 at 1.6 GHz    2.1 at 1.6 GHz    2.1 at 1.4 GHz
                                       (R27, R28)        (R29)             (R29)
====================================== ================= ================= =================
Setup at SS (ps)                       +24.4             +20.8             +94.9
Hold (ps)                              +10.1             +9.8              +9.8
Worst setup path                       ranker key to     table address to  scan input to a
                                       ``insert_better`` row table         memory test flop
Mean ``clk`` insertion SS / FF (ps)    367.7 / 208.5     383.4 / 215.3     383.4 / 215.3
Hold buffers                           5,182             5,506             5,506
Cells routed / at synthesis            104,103 / 89,787  104,717 / 90,087  104,717 / 90,087
Cell area (um2)                        15,622            15,641            15,641
Trial-window power at TT (mW)          45.29             45.21             39.96
Static IR drop, trial phase            1.38%             1.28%             1.12%
Memory-test IR drop, VDD / VSS         1.78 / 2.01%      1.84 / 1.91%      1.62 / 1.68%
Memory test under the trial phase      81.0 / 75.7%      82.7 / 77.4%      83.0 / 77.7%
Memory test on the netlist (cycles)    5,240             5,240             5,295
Memory test on the RTL, polled         5,130             5,124             5,130
Mutants (all benches / locked alone)   26 / 21 of 30     26 / 21 of 30     26 / 21 of 30
====================================== ================= ================= =================

The bench polls ``STATUS`` about every 8 cycles for the memory test on the
RTL, so that figure is accurate to that step. Mean ``clk`` insertion is the
sign-off's mean at the port registers; the flow's mean over all registers
after the tree is 395.5 ps at SS (377.2 ps in R28). The mutant draw and its
survivors (27, 18, 13 and 10; control 98, 105 and 106) are those of 2.0.

DRC: the deck reads 80 of the die's 400 windows a draw. The draws of R29 and
seeds 2 to 7 (``signoff run signoff/ppu-1g6.toml --only drc --seed N -j
2``) each passed and read 252 of 400 windows together; ``r29_signoff.txt``
lists the others, which were not checked.

Not run or not checked
----------------------

* No ``make signoff`` of a clean checkout of ``23cebac`` was made. R29's
  ``build/`` held the stages of the trials, which the Makefile reuses where
  their inputs' content is unchanged; placement and every later stage ran
  afresh for ``23cebac``.
* ``signoff run --release`` was not run on this layout. The locked bench alone
  catches 21 of 30 mutants, as in 2.0, so its ``mutants`` item would fail.
* The 1.4 GHz sign-off of ``d7a7476``'s layout was not run, since its
  1.6 GHz run had failed.
