Table count from the first synthesis
====================================

The table count sets the block's size. We synthesized the full RTL at the real clock (1,176 ps at SS, flow SDC, registers kept by name, LVT flops) for each legal count, with the same settings and 2 to 4 threads, and read the cell count that synthesis reports.

====== ================= =========== ============= ===================== ==========================
Tables Synthesized cells Registers   Area (um2)    Macros (tables+queue) Slack estimate at synthesis
====== ================= =========== ============= ===================== ==========================
10     16,692            3,688       6,179.5       10 + 5                +1 ps
11     16,918            3,793       6,497.4       11 + 5                +3 ps
12     17,434            3,898       7,071.2       12 + 6                +1 ps
13     17,878            4,003       7,642.0       13 + 7                +2 ps
====== ================= =========== ============= ===================== ==========================

The area column includes the macros. At 12 tables a first placement on the trial floorplan gave 19,986 placed cells without fill and taps.

Every count lies far below the 50,000 cells of the requirements' estimate, and each added table brings only about 450 cells. We set ``NUM_TABLES`` to 13, the count nearest 50,000. The block then carries 13 counter macros and 7 queue macros. The placed count at 13 tables is recorded with the placement run.

Not checked here: whether the estimate of 50,000 assumed other cells (hold buffers, scan, clock tree), which the layout adds later.
