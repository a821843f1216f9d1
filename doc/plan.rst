Actinolite-PPU specification
============================

Actinolite-PPU is the post-processor behind the LDPC decoder of the read
channel. It takes a sector that the decoder failed on, finds the checks that
are still unsatisfied, scores the bits around them, and tries flipping the best
candidates, singly and in pairs. It sends the sector on, corrected or not,
exactly one sector time after it arrived. The block is one flat level in ASAP7
at 1.6 GHz and 1.4 GHz (SS, 0.63 V, 100 C) with 23 SRAM macros. Ports and registers are in
the interface note (Actinolite-PPU interface).

The code
--------

The code is quasi-cyclic with 512-bit circulants, 8 circulant rows (4,096
checks) by 72 circulant columns (36,864 bits). Every column has 4 nonzero
circulants in 4 different rows, and every row has 36.

* A variable is ``(c, k)`` with column ``c`` in 0..71 and offset ``k`` in
  0..511. Its code bit index is ``n = 512c + k``.
* A check is ``(r, j)`` with row ``r`` in 0..7 and ``j`` in 0..511. Its check
  index is ``512r + j``.
* For the circulant at ``(r, c)`` with shift ``s``, check ``(r, j)`` contains
  variable ``(c, (j + s) mod 512)``. So variable ``(c, k)`` lies in check
  ``(r, (k - s) mod 512)`` of each of its 4 rows.

Check ``(r, j)`` is unsatisfied when the XOR of the hard decisions of its 36
variables is 1. ``U`` is the number of unsatisfied checks. Every variable lies
in 4 checks, so flipping one changes ``U`` by -4, -2, 0, +2 or +4.

Memories
--------

=================== ==================== ===== ==============================================
Memory              Macro                Count Content
=================== ==================== ===== ==============================================
reliability banks   fakeram_256x64       12    word ``w = n / 12`` in bank ``w % 12`` at
                                               address ``w / 12``; 12 fields of 5 bits
syndrome banks      fakeregfile_32x46    8     bank ``r`` holds row ``r``; check ``j`` is bit
                                               ``j % 16`` of word ``j / 16``
column table        fakeram7_128x64      1     word ``c``: the 4 ``(row, shift)`` entries
row table           fakeram7_256x32      1     18 words per row, two ``(column, shift)`` each
flip log            fakeram7_256x32      1     one committed flip per entry
=================== ==================== ===== ==============================================

Word ``w`` of the reliability banks is input beat ``w``, so every beat writes
one word to one bank, and the field layout in a word is the link's. The
syndrome banks are two-port (one read, one write with a bit mask). Only bits
15:0 of a syndrome word are used, and the functional port masks bits 45:16.

Every macro sits behind a wrapper (``ppu_mem_*``) that holds the memory test
multiplexer, the March C- controller, the error latch, and one clock gate on
each of the macro's clock pins, enabled by that port's access. Macro power then
follows the access rate.

Sector timeline
---------------

Cycle 0 is the cycle that captures ``sin_sos``. Normal operation of one sector:

================ ================================= ======================================
Cycles           Phase                             Unit
================ ================================= ======================================
0 to 3,583       load: 3,072 beats                 ``ppu_sector_in``, ``ppu_syndrome_build``
after last beat  syndrome drain, check scan        ``ppu_syndrome_build``, ``ppu_check_scan``
                 expansion and ranking             ``ppu_walk_lane`` x ``LANES``, ``ppu_ranker``
                 trials                            ``ppu_flip_trial``, lanes
                 undo, if not fixed                ``ppu_flip_trial``
9,216 to 9,791   output: 576 beats                 ``ppu_sector_out``
================ ================================= ======================================

``ppu_sector_ctrl`` sequences the phases and counts the latency. The next
sector's load may start in cycle 9,216 and so overlaps this sector's output.
Both use the reliability banks. The output reads win a bank, and the load's
one-word write buffer per bank absorbs the conflict, since the output reads at
most 6 of the 12 banks in a cycle and runs ahead of the load (64 bits a cycle
against 12). Processing of a sector never overlaps another sector's load or
output.

With 8 lanes, a sector with up to 64 unsatisfied checks is expanded, ranked and
given 256 trials within 5,500 cycles of its last input beat. The budget:

====================================== ========================== ===============================
Phase                                  Cycles                     Bound
====================================== ========================== ===============================
syndrome drain and check scan          58 to 129                  32 words on 8 banks in parallel,
                                                                  then one queue entry a cycle
expansion and ranking                  1,400 (2,304 if no read    6,912 syndrome reads on 8
                                       merges)                    banks at about 60% use
trials                                 600                        8 syndrome reads each, plus
                                                                  re-evaluation after commits
undo                                   100                        64 log entries at most
total                                  2,160 (3,060 at worst)     5,500
====================================== ========================== ===============================

The first row is the design's, from the bench's directed and workload runs on
the RTL: 58 cycles with no unsatisfied check, 129 with all 64 in one row.

A hard deadline cuts the trial phase short: no trial retires after cycle 8,960
of the sector, and the outcome is decided from the trials retired by then. The
deadline leaves 256 cycles for the undo and the output pipeline.

Processing
----------

This section is the exact algorithm. The reference model (``model/``) follows
it, and the RTL must give the same output bits, ``sout_fixed``, ``LAST`` and
trial count for every sector that keeps to the link rules.

Syndrome and check scan
^^^^^^^^^^^^^^^^^^^^^^^

During the load, ``ppu_syndrome_build`` XORs each beat's hard decisions into
the syndrome banks, so that at the end of the load each bank holds its row's
syndrome. It holds the column table words of the current and the next column,
decoded per row, and fetches each one a column ahead. It keeps one XOR word
register per row. Because 512 is not a multiple of 12, 48 beats a sector cross
a column boundary, and such a beat can finish up to three words of one row in
one cycle: the ending column's words are pushed at once, and the register goes
on with the next column's. A finished word enters a 4-entry queue in front of
its bank, which drains as read, XOR and masked write. Words not yet written in
this sector read as zero, which clears the banks without a separate pass. The
queues drain within 15 cycles of the last beat.

``ppu_check_scan`` then reads all 256 syndrome words and counts ``U``.
Its count pass adds each word's 16 bits as two halves of 8, and the adder tree
that sums the rows keeps every stage within 7 bits, with the carry joined one
stage later. Each word's "at most one unsatisfied check" mark is stored in the
count pass and travels with the word into the list pass. From release 2.0 the
scan takes one cycle more than in 1.2, and the builder one more. A sector with
no unsatisfied check therefore reports a ``TIMING`` 2 cycles longer than in
1.2, and a processed sector 2 cycles plus the growth of its expansion (112 in
all for the sector of 64 checks). ``TIMING`` is a measurement, and the locked
bench checks its start and end for order, against the deadline and against the
budget, not against a fixed number.

* ``U = 0``: the sector is fixed as received. No trials run.
* ``U > 64``: the sector is passed through unfixed. No expansion or trials run.
* Otherwise the unsatisfied checks are queued by row, in ascending check index.

From release 1.2 on, a sector that took ``CTRL.BYPASS`` as 1 is passed through
whatever ``U`` is, with ``sout_fixed`` set exactly when ``U = 0``. The scan
still counts ``U`` for ``LAST``. ``ppu_sector_ctrl`` keeps a copy of the bit: it
follows ``CTRL`` while the sequencer is idle and holds from the edge that
accepts a sector (cycle 1) until the sequencer's last cycle (9,215), so each
accepted sector loads it afresh, also at the shortest spacing. Only the scan's
end reads the copy, to stop the processing start. ``CTRL`` is in the AXI4-Lite
domain, and the copy is a plain timed path into ``clk``, since the two clocks
share one origin. The reference model takes each sector's bit as an input,
which the testbench derives from the rule at the ports in the interface note
(Control register).

Expansion and ranking
^^^^^^^^^^^^^^^^^^^^^

The candidates are all variables that lie in at least one unsatisfied check,
each taken once. The score of a variable is::

    score = 16 * d - reliability

where ``d`` (1 to 4) is the number of its checks that are unsatisfied after the
load, and ``reliability`` is its 4-bit field. The ranker orders candidates by
score, highest first, and equal scores by the lower code bit index. It keeps the
first 32 as ranks 0 to ``K - 1`` (``K`` is at most 32). The ranked list does
not depend on the order of expansion.

The lanes expand in lockstep, up to ``LANES`` unsatisfied checks of one row at
a time. Each step reads one row table entry and one column table word for all
lanes, and each lane reads its variable's reliability word and the 3 other
checks of the variable. Reads of one syndrome word by several lanes merge into
one access. A lane keeps the variable's 4 check addresses with its score, and
the ranker stores them with the candidate.

From release 2.0 the request path is registered at both ends, for 1.6 GHz:

* Each lane picks its next syndrome request (a one-hot select of the slot
  entry that holds the check, with the fixed part of its tag) and queues up to
  two picks ahead of its request head. A new pick is taken only while at most
  one waits, so the todo bits and the slot pointer never depend on this
  cycle's grant. The grant only chooses between the head's next state after a
  grant and without one, both formed from registers. A waiting pick reads its
  check when it enters the head, so its slot stays busy and no trial is loaded
  over waiting picks.
* A lane's bank select is zero while it has no request, so the crossbar needs
  no valid term ahead of its bank compares. The bank addresses follow the
  requests alone. The hold after a commit and an undo's write only gate the
  grants and the read enables, and a bank that an undo writes takes no read in
  that cycle.
* A reliability read is registered once in the crossbar before it reaches the
  bank registers, so a grant in cycle ``g`` has its field in cycle ``g + 4``
  (``g + 3`` in 1.2). The bank side picks its lane from the requests of that
  bank alone. Lane reads come only in expansion and flips only in the trial
  phase, so a lane read shares the address register's first select with the
  flip write, and an assertion holds that they never meet on a bank.
* The score's division by 12 is folded into parts that one carry joins.
* A lane judges its oldest done slot against the ranker's threshold of the
  cycle before. The threshold only rises within a sector, so a late threshold
  can pass a weak candidate to the ranker, which drops it, but never drops a
  strong one. The ranked list is therefore unchanged.

Against release 1.2, processing with 64 checks takes 112 cycles more: 2 in the
builder and the check scan, the rest in expansion. The commit loop is
unchanged: in the cycle after a commit the broadcast and the first syndrome
write take place with reads held, the second write follows with reads held,
and the first read granted after that meets its bank one edge after the second
write, within 5 cycles of the commit. An assertion in the crossbar holds that no
read reaches a syndrome bank in the cycle after a hold.

Trial order
^^^^^^^^^^^

The trial list has ``T = min(32 * LANES, K + K(K-1)/2)`` entries:

1. the singles ``{0}``, ``{1}``, ..., ``{K-1}`` in rank order, then
2. the pairs ``{a, b}`` with ``a < b < K``, in order of rank sum ``a + b``,
   and within one rank sum in order of ``a``.

With 8 lanes and 32 candidates, the list has 32 singles and 224 pairs. Rank
sum 29 begins at pair 211 with ``{0, 29}``, and the last trial is ``{13, 16}``,
so the budget ends inside rank sum 29.

Trial evaluation and commit
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Trials are judged in list order against the current syndrome ``S`` and its
count ``U``. For trial ``t`` with flip set ``F``:

1. Each check of each variable in ``F`` is toggled once per occurrence. A check
   that two variables of a pair share is toggled twice, which leaves it as it
   was.
2. ``U'`` is ``U`` plus one for each toggled check that is satisfied in ``S``
   and minus one for each that is unsatisfied.
3. If ``U' = 0``, the trial is committed and the trial phase ends: the sector
   is fixed.
4. Else if ``U' < U``, the trial is committed tentatively.
5. Else nothing changes.

A commit toggles the checks in the syndrome banks, toggles the hard decisions
of the variables in ``F`` in the reliability banks, and appends the variables
to the flip log. A variable that an earlier commit flipped is flipped back if
a later committed trial holds it; no trial is skipped for that reason.

Each commit lowers ``U`` by at least 2 from at most 64, so a sector makes at
most 32 commits and at most 64 flip log entries.

The lanes evaluate up to ``LANES`` trials at once, but trials retire strictly
in list order, and each is judged against the syndrome left by every earlier
commit. A commit broadcasts the checks that it toggles, and a lane that has
already read one of them inverts its copy, so a trial in flight is corrected
rather than evaluated again. Syndrome reads are held for the two cycles after a
commit, so every later read sees its writes. A commit's toggles reach the next trial's syndrome
read within 5 cycles. In cycles, with the commit decided in cycle ``C``:

* ``C+1``: the broadcast. Every lane inverts its copy of each toggled check whose
  read was granted in ``C`` or earlier, whether its data has arrived or not. A
  read granted in ``C`` meets its bank on the edge that ends ``C+1``, before the
  writes. Picks and heads that have no grant yet are not inverted, because they
  will read after the writes.
* The commit's syndrome writes meet the banks on the edges that end ``C+2`` and
  ``C+3``. No read is granted in ``C+1`` and ``C+2`` (the hold), and no trial
  retires in ``C+1`` and ``C+2``, so the next retirement, and so the next
  commit, comes in ``C+3`` at the earliest and its writes never meet those of
  the one before on a bank's write port.
* ``C+3``: the first read granted after the hold meets its bank on the edge
  that ends ``C+4``, after both writes.

Every read of a reliability word for a flip waits until all earlier flips' writes to that word have completed, in commit and in undo,
because two flips can fall in one 12-bit word and the bank has no write mask.
The outcome thus does not depend on lane timing.

End of the trial phase
^^^^^^^^^^^^^^^^^^^^^^

The trial phase ends when a trial makes ``U`` zero, when the list is exhausted,
or at the deadline. The trials run are those retired, up to and including the
last.

* ``U = 0``: the sector is fixed. The banks hold the corrected hard decisions.
* ``U > 0``: the flip log is replayed backwards. Each entry toggles its
  variable's hard decision again and writes back the 4 check words' bits as
  they were before the flip, which restores the banks to the sector as
  received. The sector is sent unfixed.

A flip log entry holds the candidate's rank (bits 4:0), the value of each of
its checks before the flip (bits 12:5, one bit per row) and which rows it has a
check in (bits 20:13). The rank gives the variable and its check addresses
through the ranker's store.

``ppu_sector_out`` reads the hard decisions from the banks at cycle 9,216 and
sends them, with ``sout_fixed`` as decided.

Units
-----

======================= =============================================================
Unit                    Job
======================= =============================================================
ppu_top                 ports, clock and reset wrappers, macros, test logic
ppu_core                the sector datapath below
ppu_sector_in           west edge; registers the link and writes each beat to its bank
                        through a one-word buffer per bank
ppu_syndrome_build      builds the syndrome during the load
ppu_check_scan          counts ``U`` and queues the unsatisfied checks
ppu_walk_lane           expansion and trial evaluation, ``LANES`` copies
ppu_bank_xbar           arbitrates the banks among lanes and the flip trial unit;
                        registered on the bank side and on the lane side
ppu_ranker              best 32 candidates, sorted, duplicates dropped
ppu_flip_trial          trial order, dispatch, retirement, commit, flip log, undo
ppu_sector_out          east edge; reads the corrected decisions, 64 bits a beat
ppu_sector_ctrl         phase sequencer, latency counter, deadline, table access,
                        the sector's copy of ``CTRL.BYPASS``
ppu_axi_regs            AXI4-Lite slave, statistics and control registers, table
                        access requests
ppu_mem_rel/syn/col/row wrappers of the four macro types
ppu_mbist_ctrl          March C- controller and error latch, one per macro
ppu_mbist_seq           staggered group start and status collection
ppu_tap                 IEEE 1149.1 TAP
ppu_clock_gate          wrapper of the integrated clock gate cell
ppu_sync                two-flop synchronizer
ppu_reset_sync          reset synchronizer and two retiming flops
======================= =============================================================

``LANES`` is the sizing parameter in ``ppu_pkg``. It may be 4 to 10. The trial
budget is ``32 * LANES`` trials a sector. Each lane costs about 4,200 cells and
the rest of the block about 69,000 (run R01), so ``LANES`` is 4, the size that
comes nearest the planned 82,000 instances, with 128 trials a sector. The
budget table above is the plan's for 8 lanes. With 4 lanes the bench measures
3,365 cycles from the last input beat to the end of the trials for the sector
with 64 unsatisfied checks, and 2,981 with all 64 in one row (run R27).

Clocks and resets
-----------------

``clk`` runs the core and the memory test. ``axi_clk`` is ``clk`` divided by two
in the SoC, with its rising edges on every other ``clk`` rising edge at the
block boundary. Both are plain clocks on their ports with one origin, so the
timer checks paths between them as synchronous with one ``clk`` period from a
``clk`` edge to the next ``axi_clk`` edge. A signal from ``clk`` to ``axi_clk`` that must be
seen once is held for 2 ``clk`` cycles. Drops go across as a count of 0 to 2
a cycle, in which each drop is held for 2 cycles, so that drops on successive
edges overlap rather than wait. The core's reset clears these events only from
its fourth cycle, so that an event started on the edges before the reset still
runs its two cycles.

The two clock trees are built apart. After the trees are built, the flow delays
the root of ``axi_clk`` until its mean insertion at SS is within 20 ps of that of
``clk``, so that the crossings keep their ``clk`` period.

``tap_tck`` is asynchronous. Every crossing to or from it goes through
``ppu_sync`` or is held data qualified by a synchronized flag. The memory test
results are such data: the TAP reads them while its synchronized done has been
high on two rising ``tap_tck`` edges in a row, and the sequencer launches a test,
which clears them, only once that done, brought back into ``clk`` by a second
``ppu_sync``, reads 0 from a sample taken after the start, from the third
``clk`` cycle after the start on. In every mode
these paths are bounded by ``set_max_delay`` of 700 ps at 1.4 GHz and 610 ps at
1.6 GHz, with hold not checked. The TAP's update registers and instruction
change on the falling edge of ``tap_tck``, as IEEE 1149.1 states.

Each reset port drives a ``ppu_reset_sync`` in its domain: two flops with an
asynchronous set, then two retiming flops without one. Logic behind it uses the
retimed reset synchronously, because the kit's scan flop has no reset pin, and
because the synchronizer's output changes at any time on assertion: only the
retimed reset may reach logic, a clock gate's enable or the other synchronous
domain, so that assertion as well as release arrives on a clock edge. Only the
synchronizer stages and the TAP use asynchronous resets, and they are not
scanned; the retiming flops are. ``ppu_clock_gate`` ORs the domain's retimed reset into its
enable, so that a synchronous reset reaches registers behind a closed gate. The
minimum reset lengths and what each reset does alone are in the interface note.

Clock gates
^^^^^^^^^^^

Every clock gate is a ``ppu_clock_gate``: the kit's ICG cell, with the
domain's retimed reset ORed into its enable and ``gate_test`` on its test
enable. The enable in a cycle decides whether the edge at the end of that cycle
reaches the registers behind the gate. Three gates stop whole units, and one
gate on each macro clock pin follows that port's access.

=================== =============================== ============================== ================================
Gate                Registers                       Enable                         Closed
=================== =============================== ============================== ================================
u_build_clock_gate  syndrome builder (3,285)        ``build_active``, registered:  from the end of the build after
                                                    the cycle that accepts a       the load to the next accepted
                                                    sector, ``load_open``, or the  sector: check scan, expansion,
                                                    builder not quiet              trials, memory test
u_scan_clock_gate   check scanner (3,395)           ``scan_start``, or             all but the count and list
                                                    ``scan_active``, the scanner   passes, about 40 to 130 cycles
                                                    busy or started in the cycle   a sector
                                                    before
u_work_clock_gate   lanes, crossbar, ranker, flip   ``mbist_active`` low           memory test
                    trial unit, processing control
                    (8,786)
macro clock gates   one clock pin of a macro (31)   that port's access, or the     cycles without an access
                                                    memory test's access
=================== =============================== ============================== ================================

Each unit gate stands near the root of its branch of the tree, about 270 ps
ahead of the registers that compute its enable at 1.6 GHz, so its enable and
its reset come from registers of their own with at most one OR behind them.
``build_active`` and ``scan_active`` follow the old enables one cycle late. The
builder's ``load_start`` is ``accept`` delayed by one register, so the builder
has no work in the accept cycle, and ``scan_start`` stays in the scan gate's
enable. Each gate closes one cycle later than in 1.2. Each gate's reset term is
the retimed reset delayed by one register, which the minimum reset length
covers. These enable and reset registers sit in ``ppu_core`` on the ungated
``clk``, so a closed gate always opens again. Two more assertions in
``ppu_core`` check that each registered enable is high in every cycle with work:
``load_start``, ``load_open`` or the builder not quiet, and ``scan_start`` or the
scanner busy. The check scan starts at least one cycle after the builder is
quiet, which the assertion that the builder's clock is stopped during the scan
holds.

The builder is quiet when no beat is in its pipeline, its row queues, reads and
merges are empty, and no column table fetch is issued or pending. The scanner is
busy while its count pass, the offset and decision stages, the list pass, its
read pipeline or its done pulse are under way. While a unit's gate is closed,
only data registers that the unit reads again only after its next start (the
settling stages of its pipelines) can hold other values than they would on a
free clock, so the ports behave as with every register clocked. Two assertions
in ``ppu_core`` hold the rules of the two gates, which no port shows: the
builder's clock is stopped during the check scan, the scanner's during the
load, and both while the memory test runs.

The trial phase, which sets the power peak, runs the lanes, the crossbar and the
flip trial unit, and reads the ranker. The syndrome builder and the check
scanner are idle in it and hold a third of the registers, and their two gates
are the whole gain over release 1.0, whose trial window drew 53.5 mW at TT. We did not let synthesis infer gates for shared enables. In
release 1.0 the units that work in the trial phase drew about 10 mW in their
registers, of which inferred gates could save part. In a trial of inferred
gating (run T1) the gates deepened the tree by one level, took the repair to
larger gates, and the global route failed its timing and hold. The ranker (2,651
registers, idle in the trials except for its read port) could have a gate of its
own. It drew 6.6 mW of the 37.7 mW of run R23, and the first memory test group
already draws 84% of the gated trial phase, so such a gate could take the trial
phase below that group. It would first need the syndrome banks tested one after
another (Memory test).

Cells. The repair sizes the gates only among ICGx1 to ICGx5 at RVT. The tree's
buffers are BUFx4, BUFx8 and BUFx12 at RVT, and a gate of another threshold
drifts against the ungated branches between SS and FF. The DC gates load the
clock with 5.6 fF instead of 2.1 fF at 2.3 times the area, for drive that a gate
with the tree's buffers below it does not need.

Tree. The placer puts each unit gate among its registers, and the tree builder
builds a tree below each gate and balances the gated trees with the ungated
registers. The route stage reports every gate's cell and place, its sinks, their
insertion at SS and FF, and the offset of each gated group's mean from that of
the ungated registers (``build/flow/reports/clock_gates.rpt``).

Table access handshake
^^^^^^^^^^^^^^^^^^^^^^

``ppu_axi_regs`` passes a table access to the core as a four-phase handshake:
it raises a request with the address and data, ``ppu_sector_ctrl`` performs the
access once and raises an acknowledge with the read data and an error flag, and
both drop in turn. The AXI side checks the core's reset before it raises the
request, and gives up with SLVERR if it sees the core in reset while the
acknowledge is still low. Both sides sample the same synchronized reset on the
same ``clk`` edge, so the access is either performed and acknowledged, or
neither.

Test
----

Scan
^^^^

The core has full scan in 24 chains on ``scan_in`` and ``scan_out``, stitched
by placement after the first global placement and balanced to within 2 flops.
Each chain holds its ``clk`` flops and then its ``axi_clk`` flops, with a
lockup latch where it crosses. The TAP and the reset synchronizers are not
scanned. In shift mode both clocks carry the 200 MHz tester clock.

``SCAN_CFG`` selects, only while ``scan_mode`` is 1, whether the clock gates
are forced on during capture, and whether the core and AXI resets are held
released during capture or follow their ports. In shift, the gates are open
(``scan_en``) and the resets are held released.

Every clock gate takes ``gate_test = scan_en | (scan_mode & SCAN_CFG[0])`` on its
test enable: the three unit gates, the 31 macro gates and no other, since
synthesis infers none. In shift every gate is open. In capture each gate follows
its enable, or is open when ``SCAN_CFG[0]`` is 1. In functional operation
``scan_mode`` and ``scan_en`` are 0 and the test enable is 0. The netlist has no
gate that the RTL lacks, so the routed netlist equals the RTL with ``scan_mode``
free as well.

The macros are not held in shift. ``scan_en`` opens every macro clock gate,
and the access enables, addresses and write data come from chain flops, so each
macro is read and written at random on every shift cycle, and a syndrome bank
can read and write one word on one edge. We keep this for these reasons:

* No flop captures anything in shift, since every flop takes its scan input
  while ``scan_en`` is 1. The contents of the macros are not part of the scan
  test, and a collision on a two-port bank can only leave that word and that
  read unknown.
* After a capture the flops that can take macro read data may be unknown in
  any case, and the patterns mask them. The chain description marks them
  (2,141 flops of the routed netlist of run R18, found from the netlist's
  structure, of which 194 were unknown after one capture in the netlist scan
  run).
* A gate on each access enable would sit in the macro enable paths, which
  already carry the access, the bank select and the memory test multiplexers.

At the 200 MHz shift clock, with one access a cycle on every port, the sheet's
figures give at most 12 x 1.5 / 7 + 11 x 0.8 / 7 = 3.8 mW of macro power in
shift. The rule for the SoC is that macro contents are lost in scan test: the
code tables must be loaded again over AXI after it, as after power-up.

Memory test
^^^^^^^^^^^

Each macro has its own March C- controller::

    {up/down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up/down (r0)}

The elements are numbered 0 to 5. A word of all zeros is ``0`` and all ones is
``1``. A read and its write at one address take two cycles, so a macro of ``N``
words takes ``10N`` cycles and a few more to drain. The two-port syndrome banks
write through the write port, with the mask all ones, and read through the read
port. Each controller's error latch holds its first failing read: the address,
the element and the lowest failing bit.

The controllers start in two groups, the second when the first is done. Each
group holds six reliability banks, and the smaller macros are split so that
both take about 2,600 cycles: 5,200 for the whole test, under the 6,000 cycle
target. A group draws at most 6 x 1.5 + 8 x 0.8 = 15.4 mW of macro power.

The staggered start alone cannot keep the memory test below the functional
peak. The trial phase clocks most registers but reads few macros, so with every
register on one clock a group of six reliability banks drew about 11 mW more
than the trial phase (release 1.0), and at least six banks must run together to
end within 6,000 cycles. The processing unit
therefore runs on a work clock behind one clock gate (``u_work_clock_gate``),
which is closed while ``mbist_active`` is 1, and the syndrome builder and the
check scanner, behind gates of their own, are closed whenever they are idle
(Clock gates). These units hold about 15,500 of the 19,700 registers and are idle
in the test, because the sequencer starts it only with the core idle. The sector
input and output, the sector control and the memory wrappers keep ``clk``, so a
sector that arrives during the test is still dropped and counted.

The start comes from the TAP (``MBIST_CTRL.start``) through a synchronizer, and
acts only while ``scan_mbist_en`` is 1. The memory test multiplexers are also
gated by ``scan_mbist_en``. An unreset TAP can therefore never start a test in
functional operation. The test runs with ``scan_mode`` and ``scan_en`` at 0 (mode
``mbist``), so every gate follows its enable. With ``scan_mode`` at 1 and
``SCAN_CFG[0]`` set, every gate would be held open and the test would draw more
than the trial phase.

Modes
^^^^^

======== ========================================================= ==============
Mode     Use                                                       Clocks
======== ========================================================= ==============
func     sector processing                                         ``clk`` at grade
shift    scan load and unload                                      200 MHz
capture  at-speed scan capture                                     ``clk`` at grade
mbist    memory test                                               ``clk`` at grade
======== ========================================================= ==============

Floorplan
---------

The outline was sized as a rectangle at 1.6:1, long side east-west, at 62%
utilization of synthesized cells and macros. The macros take 10,307 um2 (12 x
702 + 8 x 102 + 361 + 2 x 351). The frozen RTL synthesizes to 12,427 um2 of
cells, so the core is ``sqrt((12,427 + 10,307) / 0.62 x 1.6)`` = 242.2 um wide
and 151.5 um high. Timing repair and the tree take it to about 67% after
placement and 69% at global route.

From release 1.1 on, the die of release 1.0 (243.972 x 153.36 um) and its pins
are fixed. The floorplan reads both from the footprint file
(``flow/footprint.txt``), keeps the core 1.08 um inside the die at 241.812 x
151.2 um whatever the cell area, and prints the utilization that results.

Data flows west to east. The sector input, the syndrome builder and the two
tables sit at the west end, the lanes, crossbar, ranker and flip trial unit in
the middle, and the output formatter at the east end. The AXI4-Lite slave is at
the north edge, the TAP, memory test sequencer and scan ports at the south edge.

* The fakeram signal pins are all on the left edge (M4), 139 pins over 41.6 um
  on a 256x64. The 12 reliability banks sit in two rows of six in mirrored
  pairs (``MY`` beside ``R0``) that share one pin channel. No bank pin is more
  than 100 um (Manhattan) from the crossbar register that serves it. The bank
  field reaches the east edge of the core and the spare width lies west of the
  tables. A strip east of the field was a dead end behind the east pair, whose
  wrapper logic the placer put there, with wires across the banks (run R11).
  The east ports stay within the middle band.
* The 8 syndrome banks sit beside the flip trial unit, because the 5-cycle
  commit loop runs through them. The flip log stands on the east edge of the
  core at the middle of the band. Beside the syndrome row it left two gaps of
  about 9 um at the band's east end, through which every wire between the
  band and the east logic crowded (runs R08 and R09).
* Each pin channel holds the wrapper's test multiplexer and controller, and room
  for about five hold buffers on each input. The channels carry no placement
  blockage. The detailed placer treats a partial blockage as closed, and with
  the channels capped at 50% they stayed empty while rows of the band filled
  completely, which left 41,900 detailed routing violations (runs R13 and R16).
* Placement and global routing keep a quarter of each layer's tracks back for
  pin access and vias, so that the global route fails where the detailed route
  would.
* Signals route on M2 to M7, and M1 carries only the cells' own pins and
  rails. In run R18 the router bridged a pin stub on M1 between two vias, which
  widened the M1 around the cell's V0 and broke the kit's V0.M1.AUX.3. It had
  drawn 31,541 such M1 pieces on 19,860 nets, and the deck reads a fifth of the
  die, so the same fault could stand unseen elsewhere. M8 and M9 form a mesh of both nets (1.8 um straps
  at 6 um pitch) under a bump array of 50 um pitch, with VDD and VSS alternating
  along rows and columns. The kit prices M8 and M9 like M7, so wide, dense straps
  there are what keeps the drop low. Straps on M5 and M6 reach the macros' M4
  supply pins.
* ``clk`` enters at the middle of the west edge, ``axi_clk`` at the north edge,
  and ``tap_tck`` at the south edge. The SRAM clock pins stay on the tree while
  it is built, each behind its own clock gate, so that each gate's branch is
  balanced with the registers. Hanging them on the finished tree instead left
  every macro behind one gate on a long wire, clocked about 225 ps after the
  registers with 370 to 500 ps of slew, and hold at -133 ps after 1,838 hold
  buffers (run R05).

Power
-----

The sheet gives 1.5 mW per 256x64 macro and 0.8 mW per smaller macro when
enabled every cycle. The kit's Liberty views charge far more (1.345 pJ on every
clock edge, 3.8 mW a pin at 1.4 GHz), so the flow derives run-time copies of the
four macro views, outside the repository, whose clock energy gives the sheet's
figures at one access a cycle. With the macro clocks gated, macro power then
follows each macro's enable duty in the workload.

Static IR drop is held to 3% per rail at 1.25 times the trial-phase power, which
is 2.4% at the trial-phase power itself since static drop scales with current.
The bumps sit directly over the block, so the block takes the whole budget. The
drop in ``mbist`` mode is held to the same figure.

Speed grades
------------

Release 2.0 runs the same function at two grades on one layout. The next drive
generation reads the head at 6.4 Gb/s, which at four bits a cycle is a core
clock of 1.6 GHz. The layout is built and repaired for 1.6 GHz, and the same
layout is signed off at 1.4 GHz as well. The TAP clock and the scan shift rate
are the same at both grades.

========================================= ============ ============
Item                                      1.4 GHz      1.6 GHz
========================================= ============ ============
Head rate                                 5.6 Gb/s     6.4 Gb/s
``clk`` period                            714.28 ps    625.0 ps
``axi_clk`` period                        1,428.56 ps  1,250.0 ps
Setup uncertainty ``clk``, ``axi_clk``    21.43, 42.86 18.75, 37.5
Hold uncertainty                          8 ps         8 ps
West input delay (``sin_``)               290 ps       254 ps
East output delay (``sout_``)             360 ps       315 ps
AXI4-Lite input and output delay          640 ps       560 ps
TAP input and output delay                8 ns         8 ns
Bound on ``tap_tck`` crossings and resets 700 ps       610 ps
Sector time (9,216 cycles)                6.58 us      5.76 us
Trial-window power at TT, goal            42.8 mW      48.9 mW
========================================= ============ ============

The 1.6 GHz port budgets are those of 1.4 GHz scaled with the period. The power
goal of 1.6 GHz is release 1.1's 42.8 mW at the same energy a cycle. The
constraints of every mode take the grade from ``PPU_GRADE`` (``1g4`` or
``1g6``). The flow builds with ``1g6``.

What stays fixed in cycles at both grades:

* The first output beat leaves exactly 9,216 cycles after the first input beat.
* Processing takes at most 5,500 cycles after the last beat for 64 unsatisfied
  checks with the trials that the lanes allow.
* A commit's toggles reach the next trial's syndrome read within 5 cycles.
* The memory test passes in under 6,000 core cycles. The TAP clock stays at
  50 MHz, so the status polls take more core cycles at 1.6 GHz.

Starting point at 1.6 GHz
^^^^^^^^^^^^^^^^^^^^^^^^^

The folded 1.2 RTL was synthesized, placed, clocked and routed for 1.6 GHz
with scan, clock gates, OCV and uncertainty in (run M0, recorded in runs/).
Placement reported -13.2 ps, the tree -115.7 ps, the global route -108.9 ps and
the routed layout -61.1 ps at sign-off, with 185 failing endpoints at SS in
``func``, ``capture`` and ``mbist``. Hold passed at +9.7 ps. The crossings
between ``clk`` and ``axi_clk`` passed with +62.6 ps from ``clk`` to ``axi_clk``
and +52.5 ps back, because the 1.6 GHz repair worked on them too. Mean ``clk``
insertion at SS was 417.8 ps against 384.5 ps in release 1.2.

Nearly every failing path is logic depth: 13 to 19 stages and 570 to 610 ps of
cell delay, with 10 to 30 ps of wire. About 26 ps more of each goes to the 5%
derates on the two branches of the tree below their common point. The classes
and their fixes:

============================== ====== ===== ============================================ ==========================================
Class                          Slack  Ends  Cause                                        Fix
============================== ====== ===== ============================================ ==========================================
Build clock gate enable        -61.1  1     the gate is 273 ps earlier in the tree than  enable from one register, the gate may
                                            the builder registers whose idle logic       stay open one cycle longer
                                            drives its enable
Lane syndrome request head     -42.2  43    priority pick over the slots, check mux and  compute the next request a cycle ahead,
                                            a load that waits for this cycle's grant     load from registered state
Crossbar syndrome arbitration  -34.3  22    the commit's write word compared against     arbitration from registered requests
                                            every request, priority and word merge
Commit broadcast to lanes      -24.8  61    toggled checks compared against every check  decode the broadcast once, compare in
                                            in flight in each lane                       the next cycle within the 5-cycle loop
Crossbar reliability requests  -27.8  18    bank select and priority into the bank       arbitration from registered requests
                                            address registers
Check scan count               -26.3  15    adder tree of the unsatisfied count and the  one more register stage in each
                                            row queue head                               
Lane score                     -19.7  7     score and quotient in one stage              split the stage
Scan clock gate enable         -7.4   1     as the build gate                            as the build gate
Processing unit and trial      -12.6  17    load index, slot busy, dispatch, ranker,     local pipelining where cheap, else
control, lane results                       lane results                                 repair
============================== ====== ===== ============================================ ==========================================

Every RTL change keeps what the ports see. The locked bench passes unchanged,
the commit loop stays within 5 cycles, and the outcome stays independent of
lane timing. After a change to the lanes, the crossbar or the ranker, the bench
case ``bank_share`` is chosen again, and a cover property in the crossbar
shows that the collision of review row L2 occurs in the run. Placement is
judged before the tree. The 1.x placements lost about 27 ps to the tree and the
route (R16 went from +30.9 ps placed to +4.1 ps routed), and M0 lost 47.9 ps,
so a placement was first to reach +30 ps. With the shorter tree and the route
repairs aiming 10 ps past zero, the 2.0 layout went from -0.8 ps placed to
+19.8 ps routed, so the placed figure alone no longer foretells the routed one,
and layouts are judged at the global route.

Clock tree
^^^^^^^^^^

The tree of M0, at SS, had about 40 ps for the root buffer, 60 ps for the
buffer that feeds the three unit gates, 35 ps for a gate, and five buffer
levels of about 55 ps below the work gate, whose branch holds 8,786 of the
registers: 410 ps by the budget and 417.8 ps measured, over the cap of 1.2's
384.5 ps. Release 2.0 therefore builds four levels below the work gate
(clusters of 40 sinks on BUFx8 to BUFx16f, root BUFx16f), about 355 ps by the
same figures. A tree shorter by one level returns about 5 ps of setup on the
worst paths at 625 ps, because the 5% derates act on the part of the two
branches below their common point; on M0's placement the routed setup rose by
18 ps with the shorter tree, because the repair also had less to mend. The unit
gates then stand about 220 ps ahead of the registers that compute their
enables.

Spare cells
^^^^^^^^^^^

About 1% of the cells are spares, in groups on a regular grid over the rows,
so that the next late change can be made in metal only. Each group holds
inverters, NAND2, NOR2, AOI21, OAI21, a buffer, a multiplexer and a scan flop,
with inputs tied low and outputs open. The flop is clocked by ``clk`` and kept
out of the chains. The groups are placed by query after the first global
placement and kept by every later stage, and the hand-off lists them.
