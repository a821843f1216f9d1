Actinolite-PPU interface
========================

This note gives what is seen at the ports and registers of ``ppu_top``. It is
written to verify from. Where two requests can meet on one address or resource,
the outcome is stated, or it is stated that the order is free.

Clocks and resets
-----------------

=========== ========= ========================================================
Port        Edge      Description
=========== ========= ========================================================
clk         west      core clock, 1.6 GHz (625 ps) or 1.4 GHz (714.29 ps)
rst_n       west      core reset, active low, asynchronous assert
axi_clk     north     AXI4-Lite clock, ``clk`` divided by two in the SoC
axi_aresetn north     AXI4-Lite reset, active low, asynchronous assert
tap_tck     south     TAP clock, 50 MHz, asynchronous to both others
tap_trst_n  south     TAP reset, active low, asynchronous
=========== ========= ========================================================

``axi_clk`` rises on every other rising edge of ``clk`` at the block boundary,
so the two domains are synchronous and exchange data without synchronizers.
``tap_tck`` is asynchronous. Every crossing to or from it goes through a
two-flop synchronizer or is held data qualified by a synchronized flag (the
memory test status), and ``SCAN_CFG`` is set before capture and held.

Each reset is asserted and released synchronously to its own clock inside the
block: the synchronizer's output passes two retiming flops without an
asynchronous clear before any logic, clock gate or other domain sees it. A reset
therefore takes effect on the third rising edge of its clock after the port
falls, and ends on the fourth rising edge that samples the port high. The
minimum assertion lengths are:

============= ======================= =============================================
Reset         Minimum length          What it must cover
============= ======================= =============================================
rst_n         10 ``clk`` cycles       synchronizer (2), retiming (2), clock gate
                                      latch (1), reset fan-out register (1), gate
                                      reset register (1, from release 2.0), margin
axi_aresetn   10 ``axi_clk`` cycles   synchronizer (2), retiming (2), fan-out
                                      register (1), margin
tap_trst_n    2 ``tap_tck`` cycles    asynchronous clear of the TAP, status
                                      synchronizers cleared by the same reset
============= ======================= =============================================

What each reset does alone:

* ``rst_n`` clears the core: sector input, processing, sector output, the
  table access handshake and the memory test controllers. The core enters reset
  on the third rising edge of ``clk`` after ``rst_n`` falls; beats sampled on
  the two edges before it are still taken. ``sout_valid`` is low from that
  edge until a new sector has been loaded and processed. Beats on the west link
  are ignored during the reset. The reset ends on the fourth rising edge of
  ``clk`` that samples ``rst_n`` high, two edges after the synchronizer
  releases. A sector whose ``sin_sos`` is sampled on the next edge (the fifth
  with ``rst_n`` high) is taken in full. The contents of the tables and banks are kept. The AXI4-Lite side keeps
  running: ``STATUS.CORE_READY`` reads 0, and table accesses end with SLVERR.
  The statistics registers keep their values, and a sector whose first output
  beat has left before the core enters reset is counted in them. The TAP keeps
  running and reads the memory test status as cleared once the clear has
  crossed into ``tap_tck`` (two or three rising edges of ``tap_tck``), and as
  the whole earlier result before that.
* ``axi_aresetn`` clears the AXI4-Lite slave, ``CTRL`` and the statistics registers. An
  access that was in progress is dropped without a response. A table write that
  the core had already taken may have been applied. Sector traffic continues
  unchanged. The slave enters reset on the third rising edge of
  ``axi_clk`` after ``axi_aresetn`` falls, and holds its ready outputs low until
  its reset ends on the fourth rising edge of ``axi_clk`` that samples
  ``axi_aresetn`` high. On the two ``axi_clk`` edges before its reset entry
  the slave works as before, and may complete a handshake or raise a response.
  An access presented from the first cycle after ``axi_aresetn`` rises is
  accepted normally once ready rises.
* ``tap_trst_n`` puts the TAP in Test-Logic-Reset and clears ``MBIST_CTRL`` and
  ``SCAN_CFG``. Entering Test-Logic-Reset through ``tap_tms`` resets the
  instruction register only, and keeps both data registers. A memory test that is running continues to its end, and its
  result can be read after the TAP is out of reset. Functional traffic does not
  depend on the TAP at all (see Test ports).

West edge: sector input
-----------------------

=============== ====== ===================================================
Port            Width  Description
=============== ====== ===================================================
sin_valid       1      beat valid
sin_sos         1      start of sector, with the first beat
sin_data        60     12 code bits, 5 bits each
=============== ====== ===================================================

A sector is 3,072 beats of 12 code bits (36,864 bits). Beat ``b`` carries code
bits ``12b`` to ``12b + 11``. Field ``i`` of a beat is ``sin_data[5i+4:5i]``:
bit ``5i+4`` is the hard decision and bits ``5i+3:5i`` are its reliability
(0 is least reliable, 15 most). There is no backpressure.

The first beat carries ``sin_sos``; that cycle is cycle 0 of the sector. The
sender guarantees that all 3,072 beats arrive by cycle 3,583 and that the next
``sin_sos`` comes no earlier than cycle 9,216. Gaps between beats are allowed.
Rules at the edge:

* ``sin_sos`` without ``sin_valid`` is ignored.
* Beats after the 3,072nd and before the next ``sin_sos`` are ignored.
* A ``sin_sos`` that comes before cycle 9,216 of the last accepted sector is
  dropped, with all beats up to the next ``sin_sos``, and ``DROPPED`` counts it.
* If fewer than 3,072 beats arrive by cycle 3,583, the sector is processed
  anyway with undefined contents in the missing words. Its output timing is
  unchanged.
* A ``sin_sos`` while the memory test runs is dropped and counted in
  ``DROPPED``.
* A ``sin_sos`` sampled on the last edge before the core enters reset is
  dropped and counted, and one sampled on the edge before that is accepted or
  dropped as on any other edge. A ``sin_sos`` sampled from the edge on which
  the core enters reset until the reset ends is ignored and not counted.

East edge: sector output
------------------------

=============== ====== ===================================================
Port            Width  Description
=============== ====== ===================================================
sout_valid      1      beat valid
sout_sos        1      first beat of a sector
sout_data       64     64 corrected hard decisions
sout_fixed      1      the sector satisfies every check; valid with every beat
=============== ====== ===================================================

The first output beat of a sector leaves in cycle 9,216 of that sector,
whatever the outcome, and the 576 beats follow on consecutive cycles. Counting
the ``clk`` rising edge that samples ``sin_sos`` as edge 0, ``sout_sos`` and the
first beat change on edge 9,216, so the receiver samples them on edge 9,217. Beat
``i`` carries code bits ``64i`` to ``64i + 63``, with bit ``j`` of
``sout_data`` equal to code bit ``64i + j``. The latency is exact, so the
downstream formatter can schedule by sector slot. Outside the 576 beats,
``sout_valid``, ``sout_sos``, ``sout_fixed`` and ``sout_data`` are 0.

``sout_fixed`` is 1 when the output satisfies all 4,096 checks: either the
sector arrived with no unsatisfied check, or a trial cleared the syndrome. It is
0 when the sector had more than 64 unsatisfied checks, when it was passed
through by ``CTRL.BYPASS`` with any unsatisfied check, or when no trial within
the budget cleared them. An unfixed sector is sent exactly as received.

North edge: AXI4-Lite
---------------------

The slave follows AXI4-Lite with 32-bit data and 12-bit byte addresses. The
protection signals are not used and are not ports. Read and write channels are
independent, and each takes one access at a time.

=============== ====== ===== ============================================
Port            Width  Dir   Description
=============== ====== ===== ============================================
axi_awvalid     1      in
axi_awready     1      out
axi_awaddr      12     in    byte address, bits 1:0 ignored
axi_wvalid      1      in
axi_wready      1      out
axi_wdata       32     in
axi_wstrb       4      in    must be 4'hF; otherwise SLVERR
axi_bvalid      1      out
axi_bready      1      in
axi_bresp       2      out   OKAY (0) or SLVERR (2)
axi_arvalid     1      in
axi_arready     1      out
axi_araddr      12     in    byte address, bits 1:0 ignored
axi_rvalid      1      out
axi_rready      1      in
axi_rdata       32     out
axi_rresp       2      out   OKAY (0) or SLVERR (2)
=============== ====== ===== ============================================

The slave waits for both address and data of a write before it proceeds, and
accepts the two in either order or together.

Register map
^^^^^^^^^^^^

=========== ============= ===== ========================================================
Address     Name          Type  Fields
=========== ============= ===== ========================================================
0x000       ID            RO    [31:16] 0x5050, [15:8] version 0x01, [7:0] ``LANES``
0x004       STATUS        RO    [0] CORE_READY, [1] BUSY, [2] MBIST
0x008       SECTORS       RO    sectors sent since the AXI reset
0x00C       FIXED         RO    sectors sent with ``sout_fixed`` set
0x010       DROPPED       RO    sectors dropped at the west edge
0x014       LAST          RO    last sector: [12:0] initial unsatisfied checks,
                                [16] fixed, [31:20] trials run
0x018       TIMING        RO    last sector, in cycles after its last input beat:
                                [15:0] start of trials, [31:16] end of trials
0x01C       CTRL          RW    [0] BYPASS; other bits read 0 (release 1.2)
0x400-0x7FC COLUMN table  RW    word ``c`` (0 to 127): low half at 0x400 + 8c,
                                high half at 0x404 + 8c
0x800-0xBFC ROW table     RW    word ``a`` (0 to 255) at 0x800 + 4a
=========== ============= ===== ========================================================

Addresses not in the table end with SLVERR. Writes to RO registers end with
SLVERR and change nothing. Bits that the table does not list read 0. A read of
a register at 0x000 to 0x01C returns the value held in the ``axi_clk`` cycle
before the edge on which ``axi_rvalid`` rises. In releases 1.0 and 1.1, 0x01C is
not in the table.

``STATUS.CORE_READY`` is 1 once the core's reset has ended (synchronizer and retiming released).
``BUSY`` is 1 while a sector is in flight, from the cycle after its ``sin_sos``
is captured until its last output beat. ``MBIST`` is 1 while the memory test
owns the macros, from the start of the first group until the last controller
is done.

The statistics registers (``SECTORS`` to ``TIMING``) live in the AXI4-Lite
domain, are cleared only by ``axi_aresetn``, and are always readable.
``SECTORS``, ``FIXED``, ``LAST`` and ``TIMING`` are updated together when a
sector's first output beat leaves, and read back within two ``axi_clk`` cycles
of it. ``LAST`` and ``TIMING`` describe that sector. ``DROPPED`` counts each
drop within two ``axi_clk`` cycles of the edge that samples its ``sin_sos``,
not with a report, also when drops come on successive edges; one ``axi_clk``
edge can then add two.
``LAST[12:0]`` saturates at 8,191. A sector passed through with more than 64
unsatisfied checks reports 0 trials and ``TIMING`` of 0. A sector with no
unsatisfied check reports 0 trials and start and end of trials at the end of its
check scan. A sector passed through by ``BYPASS`` is reported as the Control register
section says.

Control register
^^^^^^^^^^^^^^^^

``CTRL`` was added in release 1.2. Its only field, ``BYPASS``, lets software
pass sectors through unprocessed. A sector that takes ``BYPASS`` as 1 (see
below) is passed through without expansion, ranking or trial, and reported as
follows:

* The syndrome is built and the check scan counts the unsatisfied checks
  ``U``, as for every sector.
* The output bits are the input's hard decisions, and the first output beat
  leaves in cycle 9,216, as for every sector.
* ``sout_fixed`` keeps its meaning: it is 1 exactly when ``U`` is 0.
* ``SECTORS`` counts the sector, and ``FIXED`` counts it when ``sout_fixed`` is
  1. ``LAST[12:0]`` holds ``U``, ``LAST[16]`` equals ``sout_fixed`` and
  ``LAST[31:20]`` is 0. ``TIMING`` is 0 for ``U`` above 0, and holds the end of
  the check scan in both halves for ``U`` = 0.

``U``, and so ``sout_fixed`` and ``LAST``, come from the column table as for
every sector, so the tables must be loaded for a bypassed sector too. With
inconsistent tables they are undefined, and the output bits are still the
input's hard decisions.

Access rules:

* A write with all four strobes sets ``BYPASS`` to ``wdata[0]`` and ends with
  OKAY. The other data bits are ignored. A write with fewer strobes ends with
  SLVERR and changes nothing.
* A read ends with OKAY and returns ``{31'b0, BYPASS}``.
* The table access rules do not apply: ``CTRL`` accesses are accepted in core
  reset, while a sector is in flight and during the memory test.
* ``CTRL`` takes a written value on the ``axi_clk`` edge on which
  ``axi_bvalid`` rises.

Counting the ``clk`` edge that samples ``sin_sos`` as edge 0, an accepted
sector takes ``BYPASS`` on edge 1, as ``CTRL`` holds it after edge 0. A write
whose ``axi_bvalid`` rises on edge 0 or earlier therefore applies to the
sector, and a write whose ``axi_bvalid`` rises on edge 1 or later applies from
the next accepted sector on. The clear by ``axi_aresetn`` follows the same rule,
counting the ``axi_clk`` edge on which the slave enters reset. A write from
edge 1 on changes neither the sector nor the statistics that it reports. This
holds for sectors at the shortest spacing too: each accepted sector takes the
bit afresh on its own edge 1. A ``sin_sos`` that is dropped or ignored takes
nothing.

Resets:

* ``axi_aresetn`` clears ``BYPASS``. A sector in flight keeps the value that it
  took. Its report is counted into the cleared statistics registers when it
  arrives after the slave's reset has ended, and is lost when it arrives during
  the reset, as for every sector. A drop during the reset is not counted
  either.
* ``rst_n`` keeps ``BYPASS``. The sector in flight is abandoned as for every
  reset of the core, and the first sector after the reset takes ``BYPASS`` as
  ``CTRL`` then holds it.
* ``tap_trst_n`` has no effect on either.

The memory test leaves ``CTRL`` as it is. In scan, ``CTRL`` and the copy that a
sector takes are chain flops like every other register (see Test ports for the
resets after a scan test).

Release 1.2 keeps ``ID[15:8]`` at 0x01. Software finds ``CTRL`` by reading
0x01C: releases 1.0 and 1.1 end that read with SLVERR.

Tables
^^^^^^

The column table and the row table describe the code and are loaded by software
before the first sector. Column table word ``c`` (``c`` in 0..71) holds the four
nonzero circulants of column ``c``. Entry ``e`` (0 to 3) sits in bits
``12e+11:12e`` of the 64-bit word, with the circulant row in bits ``12e+11:12e+9``
and the shift in ``12e+8:12e``. The four rows of a column must differ. Bits
63:48 are stored but not used.

Row table word ``18r + t/2`` holds entry ``t`` (0 to 35) of circulant row
``r`` (0 to 7) in its half ``t % 2``: bits ``16h+15:16h+9`` are the column and
``16h+8:16h`` the shift. Check ``j`` of row ``r`` and variable ``(c, k)`` meet
when ``k = (j + s) mod 512`` for the entry ``(c, s)``. Both tables must give the
same shift for each ``(r, c)`` pair. With inconsistent tables the corrected
output is undefined, but the timing is not.

A 64-bit column table word is written in two accesses. A write to the low half
is held in a staging register in the AXI domain, and a write to the high half
writes ``{wdata, staging}`` to the macro. Software writes the low half first.
A read of either half reads the macro. The staging register is cleared by
``axi_aresetn`` and is not readable.

Table access rules
^^^^^^^^^^^^^^^^^^

A table access (read or write) ends with SLVERR, and changes nothing, when:

* the core is in reset, up to the end of its retimed reset
  (``STATUS.CORE_READY`` is 0),
* the memory test owns the macros (``STATUS.MBIST`` is 1), or
* a sector is in flight (``STATUS.BUSY`` is 1).

A table write decided in the same ``clk`` cycle as a captured ``sin_sos`` loses
to the sector and ends with SLVERR, and the sector is processed with the old
table. A high-half column write that ends with SLVERR leaves the staging
register as it was. A low-half column write is a table access too: while
accesses are refused it ends with SLVERR and leaves the staging register
unchanged. A table access that the core has performed before
``rst_n`` asserts ends with OKAY, and one that it has not yet performed ends
with SLVERR. Reads and writes on the two channels may meet on
the same table word. The order between them is then free: the read returns the
old or the new word, never a mix.

The memory test overwrites every table. Software reloads the tables after a
memory test.

South edge: TAP and scan
------------------------

=============== ====== ===== ===================================================
Port            Width  Dir   Description
=============== ====== ===== ===================================================
tap_tck         1      in    TAP clock
tap_trst_n      1      in    TAP reset
tap_tms         1      in
tap_tdi         1      in
tap_tdo         1      out   changes on the falling edge of ``tap_tck``
scan_en         1      in    scan shift enable from the SoC test controller
scan_mode       1      in    scan test mode, 0 in functional operation
scan_mbist_en   1      in    memory test enable, 0 in functional operation
scan_in         24     in    chain inputs
scan_out        24     out   chain outputs
=============== ====== ===== ===================================================

The TAP follows IEEE 1149.1 for the state machine, the instruction register and
the shift order (least significant bit first, ``tap_tdo`` updated on the
falling edge). It has no boundary-scan register. The instruction register is 4
bits and captures ``0001``. Test-Logic-Reset loads IDCODE.

============ ====== ================ ======= ============================================
Instruction  Code   Register         Length  Content
============ ====== ================ ======= ============================================
IDCODE       0001   IDCODE           32      0x10A11001
MBIST_CTRL   1000   MBIST_CTRL       6       [0] start, [5:1] macro select (0 to 22)
MBIST_STATUS 1001   MBIST_STATUS     43      see below
SCAN_CFG     1010   SCAN_CFG         2       [0] clock gates on in capture,
                                             [1] core and AXI resets held released
                                             in capture
BYPASS       1111   BYPASS           1       captures 0
others              BYPASS           1
============ ====== ================ ======= ============================================

``MBIST_CTRL`` and ``SCAN_CFG`` take the shifted value on the falling edge of
``tap_tck`` in Update-DR, and the instruction register on the falling edge in
Update-IR, as IEEE 1149.1 states. The new value acts from that edge, also while
``tap_tck`` stays low. Both data registers capture their own value.
``MBIST_STATUS`` is read only. Its capture value is:

======== =================================================================
Bits     Content
======== =================================================================
[0]      done: every controller has finished
[1]      pass: done, and no controller failed
[24:2]   fail flag of macro 0 to 22
[25]     the selected macro's error latch holds an error
[33:26]  its first failing address
[36:34]  its march element (0 to 5)
[42:37]  its failing bit (0 to 63, the lowest failing bit of that read)
======== =================================================================

Bits 42:26 read 0 while bit 25 is 0, and every bit reads 0 while done is 0.
Done crosses into ``tap_tck`` through a synchronizer, and ``MBIST_STATUS``
shows it once the synchronizer has held it on two rising edges in a row: a
capture on the fourth or fifth rising edge of ``tap_tck`` after done rises
reads it.

Test ports
^^^^^^^^^^

``scan_mode`` and ``scan_mbist_en`` come from the SoC test controller and are
low in functional operation. The core does not depend on the TAP's state while
they are low, even if the TAP was never reset:

* ``SCAN_CFG`` acts only while ``scan_mode`` is 1.
* The synchronized memory test start and the macros' test multiplexer selects
  are gated by ``scan_mbist_en``. A start while ``scan_mbist_en`` is 0 does
  nothing.
* ``scan_mbist_en`` may change at any time. While no test runs it has no effect
  on sectors.

========== ========= ========== =============== =============================
Mode       scan_mode scan_en    scan_mbist_en   Clocks
========== ========= ========== =============== =============================
func       0         0          0               at speed
shift      1         1          0               ``clk`` and ``axi_clk`` at 200 MHz
capture    1         0          0               at speed
mbist      0         0          1               at speed
========== ========= ========== =============== =============================

In the RTL ``scan_out`` is tied low; the chains are stitched in the layout and
described in the chain description file of each build.

A scan test leaves every register, ``CTRL`` and the statistics included, with
chain data. Before functional use both ``rst_n`` and ``axi_aresetn`` are
asserted for at least their minimum lengths, and the tables are reloaded before
the first sector.

Memory test
^^^^^^^^^^^

A rising edge of ``MBIST_CTRL.start`` and ``scan_mbist_en`` together (after the
start's synchronizer) starts the memory test once the core is idle (no sector
in flight). Raising ``scan_mbist_en`` while start is 1 therefore starts a test.
A start held at 1 through ``rst_n`` starts no new test. A sector that starts in
the same cycle wins, and the test waits for it to finish. The macros are tested
in two groups, the second starting when the first is done, with March C- on
every macro, both ports of the syndrome banks included.

A start clears done at once. The results (pass, the fail flags and the error
latches) hold until the test that the start asks for is launched, and a test
is launched only once the TAP no longer reads done: from the third ``clk``
cycle after the start, and once the TAP's done, brought back into ``clk``,
reads 0 from a sample taken after the start. Where ``tap_tck`` has carried done
into that synchronizer's last stage, this takes two or three rising edges of
``tap_tck`` and three ``clk`` cycles after done falls. While ``tap_tck`` is
stopped with done in that stage, the launch waits. ``rst_n`` clears done and leaves the results,
which the TAP then reads as 0. A start while a test runs is kept: done stays 0
when that test ends, and a second test follows, with ``STATUS.MBIST`` at 0 for
one cycle or more between the two.

========= =========================================================
Group     Macros (index)
========= =========================================================
1         reliability banks 0 to 5 (0 to 5), syndrome banks 0 to 7 (12 to 19)
2         reliability banks 6 to 11 (6 to 11), column table (20), row table (21),
          flip log (22)
========= =========================================================
