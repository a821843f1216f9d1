R30: release 2.2, two RTL mends and a new layout
================================================

Release 2.2 mends two faults of the 2.1 RTL, each against a rule of the
interface note, and takes them into the layout by a new run from the RTL. R30
is the ``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout of
``8923ea4`` (the RTL of ``6c0e172``) with an empty ``build/``. The layout
picture is that of R30.

.. image:: r30_route.png
   :width: 480

Faults and mends
----------------

* Drops cut by a core reset. The sector controller queued drops that came
  closer than two ``clk`` cycles and sent each as an event held for two
  cycles, so that the half-rate register clock sampled it once. The event
  registers clear from the fourth cycle of the core's reset. With ``sin_sos``
  sampled on the three edges before reset entry, the third drop got one cycle
  of its event, which fell between two ``axi_clk`` edges when reset entry was
  an ``axi_clk`` edge, and a fourth never started. The queue is gone: each drop
  is held in a two-bit count for two cycles, drops on successive edges overlap
  in it, and the register side adds the count on each ``axi_clk`` edge. No
  drop waits for another, so a reset can no longer cut one.
* Memory test launch after a test ends. The sequencer launched a test once
  the TAP's done, brought back into ``clk``, read 0, and that signal follows
  only the last stage of the TAP's done synchronizer. With ``tap_tck`` stopped
  when a test ended, rising edge 1 loaded done into the first stage; a start
  by ``scan_mbist_en`` just after it cleared done and launched the next test,
  which cleared the first group's fail flags and error latches, and rising
  edge 2 moved done into the last stage over those results. A request now
  holds the launch for three ``clk`` cycles, so the TAP's done is read from a
  sample taken after done fell, and ``MBIST_STATUS`` shows done only when the
  synchronized done is high on two ``tap_tck`` edges in a row (a new ``tap_tck``
  register with no reset). The TAP reads done one ``tap_tck`` edge later than
  in 2.1.

The hand-off memory test description (``ppu_top.bist``) gave the old launch
and status delays as fixed figures. ``scripts/bist_description.py`` now reads
both from the RTL and stops when it cannot; it gives done on ``clk`` edge 5,134
after the start (5,132 in 2.1) and 3 ``tap_tck`` edges more (2).

Bench
-----

Three runs of the second bench check the two rules (``doc/verification.rst``,
Release 2.2). ``make bench-second`` ran all runs of the 2.2 bench on the RTL of
2.1 (``23cebac`` with the 2.2 bench and configurations) and of 2.2, at both
periods:

==================== ============================================================ ===========
Run                  On the 2.1 RTL (0.7143 ns; 0.625 ns the same)                On 2.2
==================== ============================================================ ===========
drop_burst           E-3 to E with E on an ``axi_clk`` edge: ``DROPPED`` 0 to 2,  pass
                     expected 3 more; E-4 to E-1: 3 more in both phases, and
                     E-5 to E-2 with E on an ``axi_clk`` edge: 3 more, expected 4
mbist_done_race      ``MBIST_STATUS`` captured 00000003f01 with the new start     pass
                     after rising edge 1, neither 0 nor 50536003ffd
mbist_done_race_late pass (captured the whole earlier word, 50536003ffd)          pass (0)
==================== ============================================================ ===========

``make bench-second`` printed ``second bench: 16 of 20 runs passed`` on the 2.1
RTL (a worktree of ``23cebac`` with the 2.2 bench and configurations) and
``20 of 20`` on 2.2, in ``make test`` on ``6c0e172`` and in CI on a clean
``8923ea4``. On 2.2 the race runs
capture 0 and the second test ends with 0x50536003ffd; ``STATUS.MBIST`` read 1
12 cycles after the new start in ``mbist_done_race`` (as on 2.1, where the
launch came two cycles earlier; the bench polls about every 8 cycles) and 60
or 72 cycles after it in ``mbist_done_race_late``, where the launch waits for
the TAP's done to fall.

The first full ``make bench-second`` on the 2.2 RTL, with the seven older runs,
passed 13 of 14: ``mbist_queue`` at 0.625 ns failed its read of
``MBIST_STATUS`` after the finished test, which came too soon for the later
done, and a single run of ``mbist_done_race_late`` failed the same read. The
interface note fixed no such figure; the bench now steps ``tap_tck`` twice in Run-Test/Idle
before that read, and the note now gives the fourth or fifth rising edge after
done rises.

Layouts
-------

A ``make signoff`` of a clean checkout of ``6c0e172`` ran first and was
stopped after its layout and about 17 minutes of the 1.6 GHz sign-off, once the
memory test description was seen to state the delays of 2.1. Its stage
figures are those of R30 below, line for line, since ``8923ea4`` changes no
input of the layout.

=================================================== =========== ====== ====== ====== ====== =======================
Layout                                              Design      Placed Tree   Global Routed Outcome
                                                                (ps)   (ps)   (ps)   (ps)
=================================================== =========== ====== ====== ====== ====== =======================
R29, release 2.1                                    ``23cebac`` +31.9  +4.5   +21.6  +12.8  signed off
R30, release 2.2                                    ``8923ea4`` +42.4  +7.8   +22.8  +27.4  see Sign-off
=================================================== =========== ====== ====== ====== ====== =======================

The flow's scripts and constraints are those of 2.1. With a clean checkout
the flow rebuilt every stage from synthesis; rebuilding ``23cebac`` the same
way on this machine gave R29's stage figures again, line for line, so the
stages repeat exactly.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` of a clean ``8923ea4`` exited 0 after
8,300 s. At 1.6 GHz: ``SIGNOFF PASS ppu-1g6: 28 passed``; at 1.4 GHz:
``SIGNOFF PASS ppu: 28 passed``. The record check wrote the figures to
``runs/signoff.csv`` and compared none. Every own check passed at both grades
(excerpts in ``r30_signoff.txt``).

====================================== ================= ================= =================
Figure                                 2.1 at 1.6 GHz    2.2 at 1.6 GHz    2.2 at 1.4 GHz
                                       (R29)             (R30)             (R30)
====================================== ================= ================= =================
Setup at SS (ps)                       +20.8             +31.1             +112.2
Hold (ps)                              +9.8              +9.8              +9.8
Worst setup path                       table address to  a lane's check    ranker's list to
                                       row table         register to its   a scan lockup
                                                         slot checks       latch
Mean ``clk`` insertion SS / FF (ps)    383.4 / 215.3     368.6 / 210.1     368.6 / 210.1
Hold buffers                           5,506             4,663             4,663
Cells routed / at synthesis            104,717 / 90,087  104,276 / 90,040  104,276 / 90,040
Cell area (um2)                        15,641            15,673            15,673
Trial-window power at TT (mW)          45.21             44.78             39.59
Static IR drop, trial phase            1.28%             1.34%             1.18%
Memory-test IR drop, VDD / VSS         1.84 / 1.91%      1.63 / 1.95%      1.45 / 1.72%
Memory test under the trial phase      82.7 / 77.4%      82.1 / 76.9%      82.4 / 77.2%
Memory test on the netlist (cycles)    5,240             5,399             5,295
Memory test on the RTL, polled         5,124             5,130             5,130
Mutants (all benches / locked alone)   26 / 21 of 30     26 / 21 of 30     26 / 21 of 30
SLVT share                             8.1%              9.9%              9.9%
====================================== ================= ================= =================

The netlist simulation polls ``MBIST_STATUS`` in passes of five ``tap_tck``
cycles of 20 ns, 160 ``clk`` cycles at 1.6 GHz and 140 at 1.4 GHz. Done
reaching ``MBIST_STATUS`` one ``tap_tck`` edge later moved its read to the next
pass at 1.6 GHz (+159 cycles) and left it in the same pass at 1.4 GHz. Both
stay under the 6,000 cycles of the specification. Mean ``clk`` insertion is
the sign-off's mean at the port registers; the flow's mean over all registers
after the tree is 382.3 ps at SS (395.5 ps in R29). The hold buffers are
counted by ``scripts/hold_buffers.py`` on the routed netlists, R29's rebuilt
from ``23cebac``.

DRC: the deck reads 80 of the die's 400 windows a draw. The draws of R30 and
seeds 2 to 7 (``signoff run signoff/ppu-1g6.toml --only drc --seed N -j 2``)
each passed and read 257 of 400 windows together; ``r30_signoff.txt``
lists the others, which were not checked.

Not run or not checked
----------------------

* ``signoff run --release`` was not run on this layout. The locked bench alone
  catches 21 of 30 mutants, as in 2.0 and 2.1, so its ``mutants`` item would
  fail.
* No ECO was made: the layout is a new run from the RTL, so no ECO script or
  patch belongs to release 2.2.
* The synchronizers' behaviour when a flop samples done as it changes is not
  simulated; the interface note's ranges of edges cover it by reasoning.
