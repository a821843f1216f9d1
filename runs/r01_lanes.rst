R01: first synthesis and the choice of LANES
============================================

Commit ``287c1b3`` (the RTL at the time, before its commit), full synthesis at SS
with LVT, RVT and SLVT cells, flow constraints, four threads. Only ``LANES`` in
``ppu_pkg`` was changed between the runs.

===== ======== ========= ============== ==========================
LANES Cells    Registers Area (um2)     Estimated clk slack (ps)
===== ======== ========= ============== ==========================
4     85,810   19,352    22,152.5       -111 (ideal clocks)
5     89,653   20,069    22,649.2
6     93,443   20,786    23,229.4
8     102,584  22,227    24,431.8       -189 (ideal clocks)
===== ======== ========= ============== ==========================

The area column is Liberty area with the 23 macros (10,307 um2) included. Each
lane costs about 4,200 cells, and the rest of the block about 69,000. The
syndrome builder and the check scanner alone take about 22,000 cells, far more
than the plan's estimate, and the ranker about 12,500.

Four lanes come nearest the sheet's 82,000 instances, so ``LANES`` is 4. The
trial budget is then 128 trials a sector, which is the sheet's "four lanes halve
the trials" and meets the 32 trials a lane goal. At 4 lanes the SLVT share is
8.7% of cells (7,443), under the 32% limit.

What was not checked here: these are synthesis figures with ideal clocks and
estimated wires. Placement, the tree and repair add cells.
