Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, clock and power plans, and the design's
own hazards. Each finding that held is one row below, with its fix in the
specification and the test or run that covers it. A second pass over the plan
added rows S1 to S4, and a read of the first sign-off records added rows S5
to S7. The clock gates of release 1.1 had a review of their own, by the same
method on the requirements and the specification alone, which added rows S8 to
S10. The control register of release 1.2 was reviewed the same way, on the
requirements and the changed specification alone, which added rows S11 to S21.
Release 2.0 had two: one of its job before it was planned (rows G1 to G5), and
one of the changed pipelines, on the requirements and the changed
specification alone (rows S22 to S30).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 512 is not a multiple of 12, so 48 beats a sector cross a column
       boundary. Beat 42 holds bits 504..511 of column 0 and 0..3 of column 1
       and can touch up to four words of one syndrome bank in one beat, with one
       word register per row and no backpressure. The syndrome comes out wrong.
     - high
     - The current and the next column's table words held decoded, the next
       read one column ahead; a crossing beat pushes up to three finished words
       of a row at once into a 4-entry queue per syndrome bank, drained as read,
       XOR and masked write, with separate read and write ports.
     - Case ``beat42``; every case at one beat a cycle; queue overflow
       assertion in ``ppu_syndrome_build``.
   * - R2
     - With ``rst_n`` low and the AXI side running, a table write was accepted
       with OKAY while the logic behind it was in reset. During the memory test
       a write vanished or broke a march. A write in the cycle that captures
       ``sin_sos`` could apply to the load but not to the expansion.
     - high
     - SLVERR, with nothing changed, while the core is in reset, while the
       memory test runs, or while a sector is in flight. A write in the same
       ``clk`` cycle as a captured ``sin_sos`` loses to the sector.
     - Bench run ``axi``: one case per condition, tables read back.
   * - R3
     - ``scan_mode`` sat in the TAP and was cleared only by ``tap_trst_n``. In a
       run of ``rst_n`` alone it is unknown, so reset bypass and clock gate test
       enables are unknown.
     - high
     - ``scan_mode`` is a port. ``SCAN_CFG`` acts only while it is high. Case
       analysis holds it in every mode.
     - Reset runs from a random start with the TAP never reset; four-state
       reset simulation.
   * - R4
     - A synchronous reset does not reach registers behind a closed clock gate,
       so lane state survives ``rst_n`` between sectors.
     - medium
     - ``ppu_clock_gate`` ORs the synchronized reset into its enable. The
       minimum reset lengths cover synchronizer, gate latch and fan-out.
     - Bench run with ``rst_n`` at its minimum length while idle, then a
       checked sector; gate-level runs from random starts.
   * - R5
     - The ``clk`` and ``axi_clk`` trees are built apart (about 300 ps against
       100 ps of insertion at SS), so the 714 ps between domains falls to about
       470 ps and hold at FF needs large delays.
     - medium
     - After the trees, the root of ``axi_clk`` is delayed until its mean
       insertion at SS is within 20 ps of that of ``clk``.
     - Clock tree run record (mean insertion at SS and FF, worst crossing
       slack); sign-off slack in every mode.
   * - R6
     - All fakeram signal pins are on the long left edge (41.6 um on a 256x64),
       so the rule "within one bank width of every pin" cannot be met or
       measured.
     - medium
     - Rule changed to at most 100 um (Manhattan) from any bank pin to the
       crossbar register that serves it, with registers on both sides of the
       crossbar.
     - Floorplan check script in CI, on the placed design.
   * - R7
     - A ``set_max_delay`` of one core period (714.29 ps) exceeds the bound of
       714 ps on crossings.
     - medium
     - 700 ps in every mode.
     - ``--early`` sign-off run in CI (constraint checks).
   * - R8
     - The kit's macro views charge 3.8 mW per clock pin at 1.4 GHz, about
       117 mW for 31 ungated pins, against the sheet's 1.5 and 0.8 mW per macro.
     - medium
     - Every macro clock pin is gated by its port's access. Run-time macro views
       with the sheet's clock energy are used by the flow and sign-off.
     - Macro power from sign-off against the sheet's figure times each macro's
       enable duty in the trial phase; IR runs in ``func`` and ``mbist``.
   * - L1
     - The flip log was sized for a full-log case that cannot happen.
     - low
     - ``U`` is even and each commit lowers it by at least 2, so at most 32
       commits and 64 entries.
     - Flip log depth assertion in ``ppu_flip_trial``.
   * - L2
     - Lockstep lanes read the same syndrome words; without merging, expansion
       takes up to 2,304 cycles.
     - low
     - The crossbar merges reads of one word. The budget states the worst case.
     - Case ``row64`` (64 checks in one row) with its process cycles printed.
   * - L3
     - The order of pairs with equal rank sums was undefined, and the 256th
       trial falls inside rank sum 29.
     - low
     - The lower first rank goes first.
     - Case ``tie``, whose only fixing pair is decided by that rule.
   * - S1
     - Bits 24 and 25 are wrong and lie in one reliability word with distinct
       checks. Their two singles commit one after the other, and each flip is a
       read-modify-write of the whole word, since the bank has no write mask. A
       second read issued before the first write restores the wrong bit, and the
       sector leaves marked fixed with a wrong bit.
     - high
     - A read of a reliability word for a flip waits until every earlier flip's
       write to that word has completed, in commit and in undo.
     - Case ``two_in_word``.
   * - S2
     - The SoC boots with ``tap_tck`` stopped and ``tap_trst_n`` never asserted.
       ``MBIST_CTRL.start`` can power up as 1 and start the memory test after
       ``rst_n``, overwriting the tables in functional operation.
     - high
     - A south-edge port ``scan_mbist_en``, low in functional operation, gates
       the synchronized start and the memory test multiplexer selects.
     - Reset runs from a random start with the TAP never reset, and a start
       with ``scan_mbist_en`` low in the bench run ``mbist``.
   * - S3
     - ``rst_n`` falls just before an ``axi_clk`` edge during a table write.
       The synchronizer's output is set asynchronously and fed synchronous
       logic, clock gate enables and the AXI side's SLVERR decision directly,
       so flops of one state machine could see the core in reset on different
       edges, lose the write response, or let a clock gate pass a short pulse
       to a table macro.
     - high
     - Two retiming flops without an asynchronous set follow each reset
       synchronizer, and only their output reaches logic, clock gates and the
       other domain. Reset now takes effect on the third edge after the port
       falls and ends on the fourth edge that samples it high. The minimum
       lengths grew from 8 to 10 cycles.
     - The reset reach check on the placed design (``make check``): in
       ``func`` and ``mbist`` a reset port may reach only its synchronizer and
       first retiming flop, with the flops' set and clear arcs timed. It found
       3,515 endpoints of ``rst_n`` and 266 of ``axi_aresetn`` on the design
       before the fix. Bench run ``reset_access`` (``rst_n`` in each cycle of a
       table write and read).
   * - S4
     - An undo writes a syndrome word in the cycle in which a lane reads another
       check of the same word. The two-port register file gives no read data
       when both ports take one word on one edge, so the lane can see a wrong
       check and the unsatisfied count drifts from the syndrome.
     - high
     - The crossbar holds a lane's syndrome read for a cycle when an undo
       writes that word; commit writes already stop every read. The syndrome
       builder sends no read to the macro for a word that its merge writes on
       the same edge, and forwards that write's data instead.
     - The register file model returns unknown data and stops the simulation
       on such a collision. Every bench run hit it before the fix (first in
       ``g_syn[1]``, word 15, 6.1 us into each run).
   * - S5
     - The power for the IR limit came from the trial phase of work4, which is
       fixed after 16 trials in 105 cycles, so the trial phase of a 64-check
       sector that runs all 128 trials was never judged.
     - high
     - The workload holds work8, with 64 unsatisfied checks over every row,
       13 commits, all 128 trials and the undo. The trial window is the phase
       of the 64-check sector with the most trials, and the bench prints its
       length in cycles and trials.
     - Bench run ``workload`` (625 cycles, 128 trials); whole sign-off run
       (power and IR drop).
   * - S6
     - Nothing checked that the staggered start keeps the memory test below
       the functional peak. The first group clocks six reliability banks and
       eight syndrome banks while the whole core stays clocked.
     - high
     - No grouping that ends within 6,000 cycles can close the gap, since at
       least six reliability banks must run together and the core's clock
       draws as much as in the trial phase. The syndrome builder, the check
       scanner and the processing unit now run behind one clock gate that is
       closed while the memory test runs (about 14,000 registers).
     - ``make mbist-peak``: both groups 11 mW above the trial phase before
       the gate, below it with the gate. Bench run ``mbist`` (a sector dropped
       during the test), equivalence, netlist simulations.
   * - S7
     - In shift, ``scan_en`` opens the macro clock gates while chain data
       drives the enables, so every macro is accessed at random and a
       syndrome bank can read and write one word on one edge.
     - medium
     - Kept, with the rule in the specification (Test, Scan): nothing is
       captured in shift, macro contents are lost in scan test, and the
       flops that can take macro read data are masked after a capture. Macro
       power in shift is at most 3.8 mW.
     - Scan shift simulation on the routed netlist (every chain shifts with
       the macros accessed)
   * - S8
     - The gates of release 1.1 take the builder and scanner clocks out of the
       trial phase, while the memory test already ran without them. The
       memory test's margin to the trial phase therefore shrinks by the whole
       gain, and at least six reliability banks must still run together.
     - high
     - Measured, not assumed: both groups stay below the gated trial phase,
       with the ranker left on its clock. A gate on the ranker, or a further
       cut, would first need the syndrome banks tested one after another
       within their group (about 2,560 cycles, 11.4 mW of macros at most).
     - ``make mbist-peak`` and ``make ir-mbist`` on the routed layout of
       every release run.
   * - S9
     - Only the work clock has ``mbist_active`` in its enable. Nothing held
       the builder's and the scanner's clocks stopped during the memory test,
       and a test run with ``scan_mode`` at 1 and ``SCAN_CFG[0]`` set would
       hold every gate open.
     - medium
     - An assertion that both clocks are stopped while ``mbist_active`` is 1,
       beside those of the load and the scan. The acceptance of a sector and
       the start of the test exclude each other (the start waits for
       ``core_idle``, which a seen ``sin_sos`` clears, and acceptance needs
       ``mbist_active`` low). The test runs with ``scan_mode`` at 0, as the
       specification (Memory test) now states.
     - Assertions in every bench run; with the builder's enable held open the
       runs ``mbist`` and ``workload`` stop on them.
   * - S10
     - The specification named the synchronizer's output as the reset on a
       gate's enable, which changes while the gate's latch is open; it also
       gave the scanner's open time and the builder's closed phases wrongly.
     - low
     - Text corrected. The gate takes the retimed reset, as the RTL has it,
       the scanner runs 40 to 130 cycles a sector, and the builder runs while
       the next sector loads during the output.
     - Reading of ``ppu_core`` and ``ppu_clock_gate`` against the text.
   * - S11
     - A ``CTRL`` write whose ``axi_bvalid`` rises on the edge that samples
       ``sin_sos`` (edge 0): the edge rule said the sector takes it, "as
       ``CTRL`` holds it in cycle 0" and "in flight" said it does not.
     - high
     - One rule: an accepted sector takes the bit on edge 1, as ``CTRL`` holds
       it after edge 0, so a write or clear on edge 0 applies and one on edge 1
       does not. The copy in ``ppu_sector_ctrl`` loads on the accepting edge.
     - ``axi`` run, probes with writes of 1 and 0 rising on edge 0 and on
       edge 1; fault ``copy_one_edge_early``.
   * - S12
     - Sectors at the shortest spacing: "holds while a sector is active" read
       as BUSY would never let the copy follow ``CTRL``, since BUSY lasts to
       cycle 9,791 and the next sector starts at 9,216.
     - high
     - The copy follows ``CTRL`` while the sequencer is idle, which it is
       between the end of cycle 9,215 and the next accepted sector, so each
       accepted sector loads the bit afresh. Stated in the specification.
     - ``directed`` run: ``CTRL`` cleared inside the bypassed over64 sector,
       and the next sector, 0 to 3 cycles after the shortest spacing, is
       processed; fault ``copy_not_held``.
   * - S13
     - The clear of ``CTRL`` by ``axi_aresetn`` on edge 0 was covered by no
       rule.
     - medium
     - The clear follows the write's rule, counting the ``axi_clk`` edge on
       which the slave enters reset.
     - ``reset_traffic`` run (clear in mid-sector, the sector keeps its bit).
       The clear on edge 0 itself is not probed.
   * - S14
     - A sector's report arriving while the AXI slave is in reset was said to
       be counted into the cleared registers; the registers are held in reset
       and lose it.
     - medium
     - Stated: a report or drop during the slave's reset is lost, one after
       it is counted. This is the behaviour of every release.
     - ``reset_traffic`` run (report after the reset, SECTORS 1). The report
       inside the reset is not probed.
   * - S15
     - A bypassed sector after a memory test, tables all zero: ``U``,
       ``sout_fixed`` and ``LAST`` come from the column table and are
       undefined.
     - medium
     - Stated: the tables must be loaded for a bypassed sector too; the
       output bits stay the input's hard decisions.
     - Text only; every bench sector runs on loaded tables.
   * - S16
     - Which sector a dropped ``sin_sos`` is measured against was open, and
       "a dropped ``sin_sos`` takes nothing" depends on it.
     - medium
     - The West edge rule now counts from the last accepted sector.
     - ``directed`` run (drop in cycle 5,000); ``mbist`` run (a sector dropped
       with BYPASS set, then a normal sector).
   * - S17
     - The interface note gave ``SCAN_CFG[1]`` as holding the core reset only;
       the specification holds both resets in capture.
     - medium
     - Interface note corrected to both resets, as ``ppu_top`` feeds one
       hold to both synchronizers.
     - Reading of ``ppu_top`` against the text.
   * - S18
     - The resets after a scan test were stated only for ``CTRL``.
     - low
     - Moved to Test ports: after a scan test both resets are asserted for
       their minimum lengths and the tables are reloaded.
     - Text only.
   * - S19
     - "Handled as a sector with more than 64 unsatisfied checks" is wrong for
       ``U`` = 0, and "only if" gave no rule for ``sout_fixed``.
     - low
     - ``sout_fixed`` is 1 exactly when ``U`` is 0; the statistics of each
       kind are listed.
     - ``directed`` run: bypassed clean, single and over64 sectors.
   * - S20
     - ``ID`` still reads version 0x01, so software cannot tell 1.1 from 1.2
       by it.
     - low
     - Stated: software reads 0x01C, which 1.0 and 1.1 end with SLVERR.
     - ``axi`` run (OKAY on 1.2); the patched bench run on the 1.1 RTL ends
       that read with SLVERR.
   * - S21
     - The model sees no AXI timing, so it cannot tell whether a sector was
       bypassed.
     - low
     - The model takes each sector's bit as an input, and the bench derives it
       from the edge rule.
     - Model self-test ``test_bypass_passes_through``.

   * - G1
     - The first measure could not run as first written: ``make margin`` needs a
       sign-off run's parasitics, a placed database has no tree, and a gate of 5%
       of the period at placement accepts about -31 ps.
     - medium
     - Placement timing from the flow's own report; the starting point by class
       from the first routed 1.6 GHz layout timed by the sign-off command, with
       ``make margin`` pointed at that run.
     - Run M0 (``runs/m0_1g6_start.rst``).
   * - G2
     - The insertion target was not grounded, and a root delay cannot close the
       crossings between ``clk`` and ``axi_clk`` at 625 ps, only move slack
       between the two directions.
     - medium
     - Insertion not above 1.2's 384.5 ps, lower where a tree trial returns
       slack; crossings closed in logic if they miss.
     - M0 and R27: the crossings pass at 1.6 GHz without a stage or an
       exception; tree trials and the shorter tree in the R27 record.
   * - G3
     - A first commit that folds the patches fails ``make test``, which applied
       the patches again.
     - medium
     - Lock copy, fold and removal of the ECO targets in one commit, equal byte
       for byte to ``make eco-src`` of ``565e2c4``.
     - Commit ``cd578b0``; ``make test`` passed on it.
   * - G4
     - The netlist benches of the memory test and the reset drove ``clk`` at a
       fixed 0.357 ns half period.
     - medium
     - ``+period_ns`` with 0.7143 as default and no other change; 1.2's figures
       at 1.4 GHz.
     - ``make netsim`` at both periods: 5,295 cycles at 0.7143 ns, as in 1.2.
   * - G5
     - Pipelining can drop the bank-sharing hazard of row L2 while the run
       still passes.
     - medium
     - ``bank_share`` chosen again after the lane and crossbar changes; a cover
       in the crossbar counts the collision.
     - ``after_reset`` run prints ``COVER bank_share 6`` (draw 287).
   * - S22
     - The next trial could retire in ``C+1`` or ``C+2`` on a copy that the
       commit of ``C`` had not corrected, and two commits in a row could put two
       writes on one bank's write port in one cycle. The specification stated no
       gap after a commit.
     - high
     - The commit paragraph now gives the cycles: no retirement and no read
       grant in ``C+1`` and ``C+2``, writes on the edges that end ``C+2`` and
       ``C+3``. The RTL already held retirement while the commit stages run;
       2.0 did not change the flip trial unit.
     - Cases ``chain``, ``cluster`` and ``work8`` with commits close together;
       the crossbar assertion that no read follows a hold. No assertion on the
       retirement gap was added.
   * - S23
     - "Already read" was not defined in cycles: a read granted in the commit
       cycle could miss the inversion, and a waiting pick could be inverted
       twice.
     - medium
     - Defined: the broadcast in ``C+1`` inverts the copies of reads granted in
       ``C`` or earlier, and no pick or head without a grant.
     - Bench cases as S22; the lanes' assertion that a waiting pick's slot
       keeps its check. No cover of a grant in the commit cycle to a toggled
       word was added.
   * - S24
     - The tree budget summed to 410 ps against the cap of 384.5 ps.
     - medium
     - The specification builds four levels below the work gate (clusters of
       40), about 355 ps.
     - R27: mean insertion at SS in the sign-off's clock report.
   * - S25
     - The placed target of +30 ps rested on the 1.x loss; M0 lost 47.9 ps
       from placement to route.
     - medium
     - Layouts are judged at the global route; the 2.0 figures are given.
     - R27 flow: -0.8 ps placed, +16.7 ps at global route, +19.8 ps routed.
   * - S26
     - The build gate's new assertion, as worded, would fire in every accept
       cycle.
     - low
     - The wording follows the RTL: the assertion takes ``load_start``, which
       is ``accept`` one register later.
     - Every bench run with the assertion in force.
   * - S27
     - ``TIMING`` grew by 2 cycles in one section and by 112 in another.
     - low
     - Both stated: 2 cycles for a sector with no unsatisfied check, plus the
       expansion's growth for processed sectors; how the bench checks it.
     - Bench, ``TIMING`` checks of every sector.
   * - S28
     - Five failing M0 endpoints had no class in the table.
     - low
     - The last class counts the lane results too (17 endpoints).
     - Run record M0.
   * - S29
     - The clock of the new enable and reset registers was not stated; behind
       their own gate they would never open it again.
     - low
     - Stated: they sit on the ungated ``clk`` in ``ppu_core``.
     - Bench; four-state reset on the netlist at both periods.
   * - S30
     - The interface note gave ``clk`` at 1.4 GHz only and left out the gate
       reset register.
     - low
     - Both grades and the register added to the ``rst_n`` row.
     - Interface note; the 10-cycle minimum is unchanged.

Changes made after the review
-----------------------------

These changes to the plan came from the implementation. They are in the
specification, and each is covered by the test or run named, but they have not
had a review pass of their own yet.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Covered by
   * - A trial in flight is corrected by the toggles of a later-retired
       commit instead of being evaluated again
     - Saves the re-read; syndrome reads are held two cycles after a commit
     - Model cases in the bench; processing unit bench with the correction
       removed fails 26 times
   * - Flip log entries hold the rank and the old check values, and undo
       writes those values back
     - Undo needs no syndrome read
     - Cases ``unfixable``, ``row64``, ``work3``, ``work7`` (undo to the
       received sector)
   * - One XOR word register per row in the syndrome builder, with up to
       three queue pushes in a crossing beat
     - Fewer registers; the queue peaks at 3 of 4 entries
     - Case ``beat42``; queue overflow assertion
   * - The SRAM clock pins stay on the tree while it is built
     - Hanging them on afterwards left hold at -133 ps
     - Run R05
   * - Within each slice the scan chain takes the flops of one clock gate
       after another
     - A link between two gates' branches carries their skew into the hold
       check of the scan input
     - Runs R21 and R22: hold buffers from 9,259 to 4,067; scan shift
       simulation on the routed netlist
   * - Reliability reads by several lanes are not merged, only syndrome reads
     - Reliability banks are about 8% busy; saves about 400 cells a lane
     - Bench process cycles (2,855 against 5,500)
   * - A memory test is launched only once the TAP's synchronized done,
       brought back into ``clk``, reads 0 from a sample taken after the start,
       the TAP reads done only once its synchronizer has held it on two
       ``tap_tck`` edges in a row, and neither a start nor ``rst_n`` clears
       the results
     - The TAP reads the results as held data under that done, which lags
       done by two or three ``tap_tck`` edges; a done held by the
       synchronizer's first stage alone is not yet seen in ``clk``
     - Second bench, runs ``mbist_reset``, ``mbist_queue``,
       ``mbist_done_race`` and ``mbist_done_race_late``
   * - The events from ``clk`` to ``axi_clk`` (sector report, drop) are
       cleared from the fourth cycle of the core's reset, and drops go to the
       register side as a count of 0 to 2 a cycle, each drop held in it for
       two cycles, with no queue
     - An event started on the two edges before the reset must still run its
       two cycles, and a drop that waited behind others could not
     - Second bench, runs ``stat_reset``, ``drop_reset`` and ``drop_burst``
