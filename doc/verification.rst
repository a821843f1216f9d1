Actinolite-PPU verification
===========================

The block is verified at its ports by one self-checking testbench, ``ppu_tb``,
which instantiates ``ppu_top`` once and touches nothing inside it. The expected
results come from the reference model. Its case generator writes the code
tables and, for each named sector, the input beats, the expected output beats
and the expected status words into ``tests/cases``, and the bench reads them
with ``$readmemh``. The cases depend on ``LANES``, so they are regenerated
whenever the package changes. Every run is selected by a plusarg
(``+test=NAME``), and its last line is ``BENCH PASS`` only when every check of
the run has passed.

Testbench
---------

The bench drives ``clk`` at ``+period_ns`` (0.7143 ns by default, rounded to
the picosecond), and ``axi_clk`` toggles on every rising edge of ``clk``, so
that it rises on every other one. ``tap_tck`` runs at 20 ns from an offset of
3.217 ns, which keeps its edges off the ``clk`` edges. All resets are active
low and asserted asynchronously, in the middle of a ``clk`` cycle.

Stimulus changes only on falling ``clk`` edges, and outputs are sampled on
rising edges. A value driven right after a rising edge can reach the design's
flops on that same edge in the simulator, so we never drive there. TAP inputs
change on the falling edge of ``tap_tck`` and ``tap_tdo`` is sampled on the
rising edge.

The bench is built from these parts:

* A sector driver sends one case's 3,072 beats, either at one beat a cycle or
  with random gaps that keep the last beat at or before cycle 3,583. In noisy
  mode it also puts random data on idle cycles, ``sin_sos`` without
  ``sin_valid``, and twelve extra beats after the last one, all of which the
  core must ignore. Each beat carries bench-side tags that tell the monitor
  whether the core is expected to take, drop or ignore the sector.
* A monitor samples the east edge on every rising ``clk`` edge. It keeps one
  record per sector the core must take, compares each of the 576 beats with the
  expected file, and checks that all four outputs are zero outside them.
* A statistics checker reads ``SECTORS``, ``FIXED``, ``DROPPED``, ``LAST`` and
  ``TIMING`` six ``clk`` cycles after each sector's first output beat and
  compares them with the counts kept by the monitor and with the case's
  expected status words.
* An AXI4-Lite master with one task per channel. Address and data go together,
  address first, or data first. A channel serves its users in turn, so that a
  polling loop cannot starve the statistics checker.
* A TAP driver for IR and DR scans from Run-Test/Idle.
* Concurrent assertions on the outputs and on AXI response stability, and a
  watchdog per run.

The bench has its own random generator, so the stimulus does not change when
``$urandom`` is reseeded. Every bench variable has an initial value, and
nothing is judged before the first reset has acted, so runs from a random
start state and gate-level runs see the same stimulus.

Checks on every sector
----------------------

For every sector the core must take, the monitor checks:

* ``sout_sos`` and the first beat are sampled on edge 9,217, counting the edge
  that samples ``sin_sos`` as edge 0, and the 576 beats follow on consecutive
  cycles,
* every ``sout_data`` beat against the case's expected output,
* ``sout_fixed`` on every beat against the expected outcome,
* ``sout_valid``, ``sout_sos``, ``sout_fixed`` and ``sout_data`` are zero on
  every cycle outside the 576 beats,
* the statistics registers after the first beat, as in the table below.

======== ================================================================
Register Expected value
======== ================================================================
SECTORS  sectors whose first beat has left since the AXI reset
FIXED    those of them sent with ``sout_fixed`` set
DROPPED  sectors dropped at the west edge since the AXI reset
LAST     initial unsatisfied checks (saturated), fixed, trials run
TIMING   0 for more than 64 unsatisfied checks, start equal to end and
         nonzero for none, otherwise start nonzero, end not before start,
         end not after cycle 8,960 of the sector, and end at most 5,500
         cycles after the last beat when ``LANES`` is 8
======== ================================================================

Runs
----

The runs below are the bench's plusarg sets. The sign-off adds
``+period_ns`` to each. Rules are cited from the interface note (Actinolite-PPU
interface) and the specification (Actinolite-PPU specification), and review rows
from the design review (Design review).

.. list-table::
   :header-rows: 1
   :widths: 18 42 24 16

   * - Run
     - What it does and checks
     - Rules
     - Review rows
   * - ``+test=workload``
     - Loads the tables, sends work0 to work8 back to back with each
       ``sin_sos`` exactly 9,216 cycles after the one before, and checks every
       sector. Prints the workload figures. work8 is the peak sector, with 64
       unsatisfied checks over all eight rows (two three-error cycles and 13
       single errors). It commits 13 single flips, spends the whole budget of
       128 trials without a fix, and undoes every commit.
     - Interface, West and East edges, Register map. Specification, Sector
       timeline and Processing.
     - R1
   * - ``+test=directed``
     - Sends clean, single, pair, tie, two_in_word, beat42, over64, exact64
       (last beat exactly in cycle 3,583), row64, unfixable, cluster and chain
       with random gaps or one beat a cycle, with noise on the link, and a
       ``sin_sos`` in cycle 5,000 of the first sector that must be dropped and
       counted. A last sector of 3,000 beats is checked for timing only.
       In cluster, six errors of one column are committed by single flips,
       with their row 0 checks in one syndrome word, and a pair through one of
       their checks fixes the sector. In chain, four pairs commit in turn. The
       second and third each toggle a check that the pair before toggled, and
       the last owns an unsatisfied check in a row 1 word that the first pair
       writes, whose two row 1 checks lie in different words.
     - Interface, West edge rules, East edge. Specification, Trial order,
       Trial evaluation and commit, End of the trial phase.
     - R1, L2, L3, S1
   * - ``+test=after_reset``
     - Loads the tables, pulses ``rst_n`` and sends bank_share one beat a
       cycle as the first sector after the reset. Six 4-cycle pairs make 24
       unsatisfied checks, every single is rejected, and the pairs commit at
       trials 36, 75, 76, 77 and 79 and fix the sector at trial 94. A syndrome
       bit read from the wrong word changes these decisions and the trial
       count. After the reset the lanes reach the trial phase with a fixed
       timing, in which lanes 0 and 2 ask for one word index in two banks
       while a third lane holds the bank of lane 0. The crossbar counts that
       collision (cover ``bank_share``) and prints the count as
       ``COVER bank_share`` when the run ends.
     - Specification, Expansion and ranking, Trial evaluation and commit.
     - L2
   * - ``+test=axi``
     - Every register and table rule. ID with address bits 1:0 set, STATUS,
       statistics after reset, writes to every RO register, seven unmapped
       addresses, bad strobes, the staging register, both channels at once on
       one word, full table read-back, and table accesses while busy, in core
       reset, during the memory test and in the cycle that captures
       ``sin_sos``.
     - Interface, North edge, Register map, Tables, Table access rules.
     - R2
   * - ``+test=reset_traffic``
     - ``rst_n`` at 10 cycles during a load, during processing and during an
       output, each followed by a sector whose ``sin_sos`` comes in the first
       cycle after the reset ends (the fifth rising edge that samples ``rst_n``
       high), with a ``sin_sos`` on the fourth, which must be ignored. Output
       beats must go on for the two edges after the fall and stop from the
       third. ``axi_aresetn`` at 10 cycles with a read and a write under way
       while a sector is in flight, with no response and no ready from the
       third ``axi_clk`` edge of the reset, then a read in the first cycle
       after it, and the staging register cleared by it.
     - Interface, Clocks and resets.
     - R4
   * - ``+test=reset_access``
     - ``rst_n`` falling in every ``clk`` cycle from two before to one after
       an AXI row write, a column high-half write and a row read, so in both
       phases of ``clk`` against ``axi_clk``. Each access must end with OKAY
       (the word is written) or SLVERR (the word is unchanged), and once a
       later fall gives OKAY no later one may give SLVERR, ``tap_trst_n`` at 2 cycles during a memory test followed by an
       IDCODE scan in its first cycle, ``rst_n`` while idle with the clock
       gates closed followed by a sector, and all three resets together at their
       minimum lengths, each followed by an access in its first cycle.
     - Interface, Clocks and resets, Table access rules. Specification, Table
       access handshake.
     - R2, R4
   * - ``+test=random_start +case=pair +verilator+rand+reset+2 +verilator+seed+11``
     - From a random start state, with ``tap_trst_n`` high from time 0,
       ``scan_mbist_en`` low and random TMS and TDI throughout. Loads the
       tables and checks one sector, STATUS before, during and after it, and
       the tables afterwards.
     - Interface, Test ports.
     - R3, S2
   * - ``+test=random_start +case=exact64 +verilator+rand+reset+2 +verilator+seed+29``
     - The same with another seed and a sector of 64 unsatisfied checks.
     - Interface, Test ports.
     - R3, S2
   * - ``+test=tap``
     - IDCODE after ``tap_trst_n`` and after Test-Logic-Reset by TMS, IR
       capture 0001, BYPASS for 1111 and for unused codes, SCAN_CFG and
       MBIST_CTRL written and read back, a start with ``scan_mbist_en`` low,
       both registers cleared by ``tap_trst_n``, and ``SCAN_CFG[1]`` holding
       both resets released only with ``scan_mode`` high.
     - Interface, South edge, Test ports. Specification, Scan.
     - S2
   * - ``+test=mbist``
     - A start with ``scan_mbist_en`` low does nothing. Then a start through
       the TAP, with STATUS.MBIST polled over AXI to measure the test, a sector
       dropped and a table access refused during it, and MBIST_STATUS done and
       pass. The tables are reloaded and a sector is checked, and ``rst_n``
       clears the result.
     - Interface, Memory test. Specification, Memory test.
     - S2
   * - ``+test=mbist_fault +ppu_fault_rel=23 +ppu_fault_bit=5``
     - The reliability bank model returns bit 5 stuck at 1 at address 23. The
       test must fail on macros 0 to 11 and pass on 12 to 22. The error latch
       is read for eleven selected macros, and each reliability bank's must
       hold address 23, element 1 and bit 5, the others none.
     - Interface, MBIST_STATUS. Specification, Memory test.
     -
   * - ``+test=mbist_fault +ppu_fault_rel=255 +ppu_fault_bit=63``
     - The same with the last address and the top bit, so that every bit of
       the latch's address and bit fields is seen at 1.
     - Interface, MBIST_STATUS.
     -

Review rows R5 to R8 and L1 are covered by the flow, the sign-off and
assertions in the RTL, not by this bench.

Figures
-------

============================ ============ ================================================
Figure                       Run          Meaning
============================ ============ ================================================
``lanes``                    workload     ``ID[7:0]``
``trials``                   workload     largest ``LAST[31:20]`` over the nine sectors
``process_cycles``           workload     largest ``TIMING[31:16]`` over the nine sectors
``latency_cycles``           workload     measured latency, and the run fails unless every
                                          sector's is 9,216
``trial_start_ns``           workload     time of the last input beat of the peak sector plus
                                          ``TIMING[15:0]`` periods. The peak sector is the one
                                          with 64 unsatisfied checks that runs the most trials
``trial_end_ns``             workload     the same with ``TIMING[31:16]``
``trial_window_cycles``      workload     ``TIMING[31:16]`` less ``TIMING[15:0]`` of the peak
                                          sector
``trial_window_trials``      workload     ``LAST[31:20]`` of the peak sector
``row64_process_cycles``     directed     ``TIMING[31:16]`` of row64
``mbist_cycles``             mbist        ``clk`` cycles with STATUS.MBIST high, which must
                                          be between 5,000 and 6,000
============================ ============ ================================================

The trial window gives the power analysis its trial phase, with every lane busy.
Its sector runs all 128 trials, so the window holds the longest trial phase
that the specification allows for 64 unsatisfied checks.

Release 1.2
-----------

Release 1.2 ran a patched copy of this bench (``eco/bypass_tb.patch`` at
``565e2c4``), which is now ``tb/ppu_tb.sv`` itself, with the same twelve runs, names
and plusargs; the sign-off allows no more. The bench keeps its own copy of
``CTRL``: a write with all strobes takes effect on the edge on which
``axi_bvalid`` rises, and ``axi_aresetn`` clears it on the edge on which the
slave enters reset. Each sector records the bit that it took on its edge 1, and
the monitor then expects a bypassed sector's output to be the input's hard
decisions at the usual latency, with ``sout_fixed``, ``LAST``, ``TIMING``,
``SECTORS`` and ``FIXED`` as the interface note's Control register section
gives them. The ``workload`` run is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Run
     - What release 1.2 adds
     - Review rows
   * - ``+test=axi``
     - 0x01C leaves the unmapped list (0x024 takes its place). Reset value,
       writes of 1, 0 and all ones, address bits 1:0, address and data in
       either order, strobes 0, 1, 7, 8 and E from either value (SLVERR, no
       change), a late ``rready``, a read while a write response waits, and
       thirteen read and write offsets. ``CTRL`` accepted in core reset, while
       a sector is in flight and during the memory test. Five probe sectors
       with writes of 1 and 0 whose ``axi_bvalid`` rises on edge 0 (taken) and
       on edge 1 (taken by the next sector); the rising edge is measured.
     - S11, S20
   * - ``+test=directed``
     - After the thirteen sectors of 1.1: single, clean and over64 with
       ``BYPASS`` set, ``CTRL`` cleared and set again inside a bypassed sector,
       cleared inside over64, and single processed again at the next slot.
     - S12, S16, S19
   * - ``+test=reset_traffic``
     - ``axi_aresetn`` in a bypassed sector (``CTRL`` reads 0, the sector is
       still passed through and counted in the cleared statistics); ``rst_n``
       with ``BYPASS`` set (``CTRL`` kept, the first sector after it bypassed).
     - S13, S14
   * - ``+test=reset_access``
     - ``CTRL`` kept through ``tap_trst_n`` and a memory test, cleared by all
       three resets.
     -
   * - ``+test=random_start`` (both)
     - ``CTRL`` reads 0 after reset from a random start.
     -
   * - ``+test=mbist``
     - ``CTRL`` written and read during the test and kept after it; a sector
       dropped with ``BYPASS`` set is followed by a normal one.
     - S16

All twelve runs took 10.0 s in Verilator, against 8.9 s for the bench of 1.1 on
the same RTL. ``mbist_cycles`` reads 5,130 instead of 5,118, within the
polling step, because the polling schedule moved.

The patched bench was seen to fail on the 1.1 RTL (seven runs) and on eleven
hand-broken copies of the 1.2 RTL: the bit taken one edge late or early, the
write answered with SLVERR, the bypass ignored, ``CTRL`` not cleared by
``axi_aresetn`` or also cleared by ``rst_n``, the copy not held in flight,
partial strobes accepted, ``CTRL`` cleared by the memory test, upper read bits
set, and the bit taken at the B handshake. Seven of these stood as faults in
``eco/faults`` at ``565e2c4``, which the ECO configuration's ``faults`` check
planted in the patched copy; each failed the bench.

Not covered by the release 1.2 bench:

* The clear by ``axi_aresetn`` exactly on edge 0 of a sector, and a report that
  arrives during the slave's reset, are not probed.
* A ``sin_sos`` that is dropped takes no bit, which the ports show only through
  the sector that follows.
* ``TIMING`` of a bypassed sector with no unsatisfied check is checked as start
  equal to end and nonzero; the specification gives no number for the scan's
  end.
* The probes measure the slave's write latency and start from an idle write
  channel, since the interface note does not fix that latency.

Release 2.0
-----------

The bench of release 1.2 is locked and runs unchanged on the 2.0 RTL. The
sign-off configuration of each grade runs it with its own clock period (0.625
and 0.7143 ns), so power and the trial window are measured at each grade.
Release 2.0 changes no behaviour at the ports beyond the cycle counts of
processing, so it adds no run. What the pipelining relies on is held by
assertions in the RTL, which the bench's runs evaluate:

* the registered gate enables are high in every cycle in which the enables of
  1.2 would have been (``ppu_core``), next to the three gate rules of 1.1;
* no read reaches a syndrome bank in the cycle after a hold, a lane never
  selects a bank without a request, and a lane read never meets a flip on a
  reliability bank (``ppu_bank_xbar``);
* a waiting pick's slot keeps its check, the ranker's threshold never falls
  within a sector, and a done slot's location is stable (``ppu_walk_lane``).

The bench case ``bank_share`` was chosen again for the 2.0 lanes (draw 287), and
a cover in the crossbar counts the collision of review row L2: lane 0 refused
because lane 1 or 3 holds its bank while lane 2 is granted the same word index
in another bank. The simulator of the sign-off counts no cover property, so the
crossbar also counts the hits and prints ``COVER bank_share`` at the end of each
run; the ``after_reset`` run prints 6. The old draw gave 0 on the 2.0 RTL, and
with the crossbar changed by hand to grant across banks on one word index the
run fails.

``process_cycles`` reads 3,365 (3,253 in 1.2) and the trial window 657 cycles
(625), still with 128 trials. ``mbist_cycles`` is 5,130 as in 1.2.

Mutants. On the 2.0 RTL the sign-off draw changed, and the locked bench catches
21 of 30 (70%, the bar is 85%) and 17 of 20 control mutants (run R27, both
grades). Most survivors sit in the new logic, which the locked bench cannot be
changed to reach, so a second bench, ``tb/ppu_scan_tb.sv`` (top
``ppu_scan_tb``, run ``+test=scan_list``), stands beside it in both sign-off
configurations. It was written from the specification and the model, apart
from the work on the RTL. It loads the tables, sends eight sectors one sector
time apart, and checks every output beat, ``sout_fixed`` and ``LAST`` against
the model. The first seven (``scan_row3``, ``scan_row5``, ``scan_row7``,
``scan_row6a`` to ``scan_row6d``) each hold a syndrome word with exactly two
unsatisfied checks at a place of a row's queue, and the higher check is the
only way to a candidate that fixes the sector, so a scan that drops it leaves the
sector unfixed. With them the draw caught 25 of 30 (83.3%), one short of the bar.

The eighth, ``xbar_word``, answers survivor 5, the crossbar's word merge with
the bank compare of lanes 0 and 2 inverted, which grants lane 0 the word that
another lane reads from lane 0's bank whenever lane 2 reads the same word index
in another bank. That collision occurs in many sectors, but the wrong word
rarely differs in the one bit that the lane takes from it, and a changed bit
rarely changes a decision. The sector is a pair with eight isolated errors,
and its draw (1,957 of ``model/gen_cases.py``) was picked by simulating that
mutant in this bench over draws 0 to 2,249: it was the only draw after which the
mutant left the sector unfixed. It was added to the bench after the first
seven, with no change to the bench's checks. It passes on the RTL, and it is to be picked
again after a change to the lanes or the crossbar, like ``bank_share``.

With the eight sectors the draw catches 26 of 30 (86.7%, the bar is 85%) and 17
of 20 control mutants (``signoff run signoff/ppu-1g6.toml --only
lock,design,bench,mutants,coverage`` on ``03357e3`` with the sector added, and
in the release run R28 of ``6195329`` at both grades). The
sign-off counts a second bench for the mutant and coverage checks but not at a
release (``--release``): the locked bench alone catches 21 of 30 (70%), so a
run with ``--release`` would fail ``mutants``. ``make signoff`` runs without it,
as it did for releases 1.0 to 1.2. The survivors:

* 27, a queue mark written with no push: only an empty entry changes, which a
  push always rewrites before it is read. Judged unobservable, not proved.
* 18, the scan clock gate always open: power only. The gate rules in
  ``ppu_core`` would flag it, but mutants are simulated without assertions.
* 13, the reset value of the ranker's last lane: changes the order in which
  candidates are taken, not the ranked list, so only ``TIMING`` moves.
* 10, a clock gate's test enable stuck at 1, as in every release.

Not covered by the release 2.0 bench:

* A lane request during an undo's syndrome write does not occur in any run,
  because the lanes are flushed in the drain and the undo. The crossbar now
  refuses a read of the whole bank that an undo writes rather than of the word.
* A core reset shorter than 2 cycles after the retimed reset, which the gates'
  delayed reset terms need, is not sent; the interface note's minimum is longer.
* A check of the 2.0 scanner against that of 1.2 over 18,000 random scans
  (equal totals and lists, done one cycle later) was run outside the project
  and is not committed.

Release 2.1
-----------

The second bench gets six runs, one for each rule below. ``make bench-second``
runs them with ``scan_list`` on the RTL at the periods of both grades (0.625 and
0.7143 ns), and ``make test`` calls it, because the sign-off runs this bench
only inside its mutant and coverage checks.

================== ============================================================ =========================
Run                What it checks                                               Specification
================== ============================================================ =========================
tap_update         ``MBIST_CTRL.start`` and ``SCAN_CFG[1]`` act from the        Interface, TAP
                   falling ``tap_tck`` edge in Update-DR while ``tap_tck``
                   stays low for 1,500 cycles: ``STATUS.MBIST`` reads 1 and
                   ``CORE_READY`` follows ``SCAN_CFG`` (0 to 2 and back) within
                   40 cycles, and every read before that edge shows the old
                   value
stat_reset         a core reset entering on edge 9,217 of a sector, with edge   Interface, statistics and
                   9,216 on and off an ``axi_clk`` edge: ``SECTORS``,           ``rst_n``
                   ``FIXED``, ``LAST`` and ``TIMING`` report the sector.
                   Entering on edge 9,216, in both phases, no beat leaves and
                   nothing is counted
drop_reset         a ``sin_sos`` during a sector, sampled on edge F+1 or F+2    Interface, west edge
                   before the core enters reset on F+3, in both phases:
                   ``DROPPED`` is one higher. One sampled on F+3 is not counted
mbist_reset        after a passing memory test, ``tap_tck`` held low in Select- Interface, ``rst_n`` and
                   DR-Scan through an ``rst_n`` pulse of 11 cycles, then        ``MBIST_STATUS``
                   Capture-DR 50 ``clk`` edges after ``rst_n`` fell: the
                   capture is 0 or the whole earlier word, and a later capture
                   reads 0
mbist_reset_fault  the same after a failing test (a read fault in every         as above
                   reliability bank, select 0): 0 or the whole earlier word
                   with its fail flags and error latch
mbist_queue        a second start while a test runs: a capture during the       Interface, memory test
                   second test reads 0, ``STATUS.MBIST`` falls 10,000 to 12,000
                   cycles after the first start, and then done and pass read 1
================== ============================================================ =========================

Each of the six runs fails at both periods on the RTL of release 2.0 and
passes on that of 2.1, and ``scan_list`` passes on both (run record R29).

The mutant draw on the 2.1 RTL is that of 2.0, with the same survivors: 26 of
30 and 17 of 20 control mutants with both benches, 21 of 30 by the locked bench
alone (R29, both grades).

Not covered by these runs:

* The instruction register's update on the falling edge in Update-IR cannot be
  seen at the ports while ``tap_tck`` is held, and no run checks it.
* ``mbist_reset`` sees the earlier result at its capture, never the cleared
  one at that point. The later capture checks the cleared one.
* In the sign-off's simulator a failing check of the second bench stops the
  run at its first error, so its log lists one error only.

Release 2.2
-----------

The second bench gets three runs, one for each case below, in both sign-off
configurations and in ``make bench-second`` (ten runs, at two periods each).

==================== ========================================================== =========================
Run                  What it checks                                             Specification
==================== ========================================================== =========================
drop_burst           four ``sin_sos`` on successive edges during a sector, the  Interface, west edge and
                     core entering reset on edge E: on E-3 to E, E-4 to E-1     statistics
                     and E-5 to E-2, each with E on and between ``axi_clk``
                     edges. ``DROPPED`` is 3, 4 and 4 higher 30 cycles after
                     the reset
mbist_done_race      a failing memory test (a read fault in every reliability   Interface, memory test
                     bank, select 0) with ``tap_tck`` stopped in Run-Test/Idle; and ``MBIST_STATUS``
                     ``tap_tck`` then runs to a capture on its third rising
                     edge, and ``scan_mbist_en`` is low on the first two
                     ``clk`` edges after rising edge 1, rising again with
                     ``MBIST_CTRL.start`` at 1. The capture is 0 or the whole
                     earlier word, and the second test ends with the whole
                     failing word
mbist_done_race_late the same with ``scan_mbist_en`` low after rising edge 2    as above
==================== ========================================================== =========================

On the RTL of release 2.1 (``23cebac``, with this bench) ``drop_burst`` fails
at both periods, in four of its six bursts: 2 higher for E-3 to E with E on
an ``axi_clk`` edge, 3 for E-4 to E-1 in both phases, and 3 for E-5 to E-2
with E on an ``axi_clk`` edge. ``mbist_done_race`` captures ``MBIST_STATUS``
0x00000003F01 at both periods: done, not pass, and the fail flags of
reliability banks 6 to 11 alone, the first group's cleared by the launched
test. ``mbist_done_race_late`` passes on 2.1, with the whole earlier word.
``make bench-second`` printed ``second bench: 16 of 20 runs passed`` there. On
2.2 all twenty runs pass (run record R30):
``drop_burst`` counts 3, 4 and 4 in every burst, both race runs capture 0, and
the second test ends with 0x50536003FFD. ``STATUS.MBIST`` rises 12 cycles after
the new start in ``mbist_done_race`` and 60 (0.7143 ns) or 72 (0.625 ns) in
``mbist_done_race_late``, where the launch waits for the TAP.

The bench's read of ``MBIST_STATUS`` after a test now steps ``tap_tck`` twice in
Run-Test/Idle before its capture. ``MBIST_STATUS`` shows done one rising edge
later than in 2.1, and without the two steps ``mbist_queue`` at 0.625 ns and
``mbist_done_race_late`` failed their read of the finished test on 2.2.

The mutant draw on the 2.2 RTL is that of 2.0 and 2.1, with the same
survivors: 26 of 30 and 17 of 20 control mutants with both benches, 21 of 30 by
the locked bench alone (``make test`` on the RTL of ``6c0e172``, CI on ``8923ea4``,
and R30 at both grades). Coverage is 99.92% of lines and 99.51% of branches.

Not covered by these runs:

* The runs place the new start at one point of the ``tap_tck`` cycle after
  rising edges 1 and 2. The simulator does not model a synchronizer flop that
  samples done as it changes; the interface note's ranges of two or three and
  four or five rising edges cover that case, and no run probes it.
* ``drop_burst`` sends bursts of four. Longer bursts, which the queue of 2.1
  limited to seven waiting drops, are not sent; the count of 2.2 has no queue.

Notes
-----

* The memory test length is measured by polling STATUS over AXI, about every
  8 ``clk`` cycles, so ``mbist_cycles`` is accurate to that.
* The write that meets a captured ``sin_sos`` cannot be placed from the ports
  directly. The axi run moves the ``sin_sos`` one cycle later per probe,
  ending each probe with ``rst_n``, until the write wins, and then repeats the
  last losing timing with a full sector. The changed word is column 0 with
  every shift moved by one, so a write applied to the load or the expansion
  would show in the output.
* BUSY is read at a few points of a sector, not at its exact edges.
* Scan shift is not run, because ``scan_en`` high would shift the chains of a
  netlist. ``SCAN_CFG[0]`` has no functional effect to observe.
* ``DROPPED`` is compared after a sector's first beat only, which holds
  whether the register counts at once or with the other statistics.
* The 5,500 cycle budget is checked only with 8 lanes, the size it is given
  for. The deadline at cycle 8,960 is checked for every size.
* All runs together take about 30 s in Verilator on the project machine,
  against the 40 s allowed.
* A ``sin_sos`` on the fourth rising edge that samples ``rst_n`` high, while
  the retimed reset still holds the core, is sent and must be ignored. Earlier
  edges of the reset are not probed one by one.
* ``STATUS.CORE_READY`` is read 6 or more cycles into a reset and in a window
  around its end; the edge on which it first reads 0 is not fixed by the
  specification and not checked.
* The reset model of the bench covers pulses of 3 edges or more, which is
  all that it sends.
* The syndrome register file model returns unknown data when a read and a
  write take one word on one edge, and ``ppu_mem_syn`` asserts that this never
  happens once the core has been reset. With the crossbar's hold and the
  builder's skipped read removed, every run stops on that assertion.
* The lane timing that bank_share needs cannot be seen in the model. The
  generator's search for it starts at a fixed draw, which was picked by
  simulating the sector after a core reset. Any change to the lanes, the
  crossbar or the ranker can move that timing, so the case then has to be
  chosen again, with a draw whose after_reset run prints a ``COVER
  bank_share`` count above zero.
* With the after_reset run, the mutant draw with 4 lanes has one survivor
  fewer than before. Of the survivors that are left:

  * The undo's condition stuck at 1 in the logic of ``syn_write_word`` only
    changes the word address while no syndrome write is made. The crossbar
    uses that address only together with the write enable, so no port can
    show it.
  * A clock gate's test enable stuck at 1 leaves the macro clock running, but
    the macro still acts only on its enable. No port can show it either.
  * The ranker's lane pointer after reset changes the order in which
    candidates are taken, and the ranked list does not depend on that order.
    Only ``TIMING`` moves, which the specification does not fix.
  * The flip queue throttle would need a long burst of pair commits to one
    reliability bank, about one every three cycles, to overflow the queue. No
    case has one.

  The current figures are in the CI's function run.
* A clock gate that stays open changes no output, so no run of this bench can
  see one. Three assertions in ``ppu_core`` hold the rules of the syndrome
  builder's and the check scanner's gates (each stopped during the other's
  phase, both stopped during the memory test). With the builder's enable held
  open, the ``workload`` and ``mbist`` runs stop on them, and with the
  scanner's held open, the ``workload`` run does. A gate that closes too early
  shows at the outputs when the unit had work left. Whether any run ends a load
  with a column fetch still pending, the case that only the fetch terms of the
  builder's quiet condition cover, was not measured.
