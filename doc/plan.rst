Sylhet-BPU plan
===============

Sylhet-BPU is the conditional-branch direction predictor beside the fetch unit of each core. Every cycle it takes one 32-byte fetch block with up to two conditional slots, predicts both from thirteen tables of 4-bit signed counters, and answers in the fifth cycle with a direction and an override flag for each slot. It is an untagged geometric-history predictor in the O-GEHL style (A case for (partially) TAgged GEometric history length branch prediction, as cited in Branch Prediction Is Not A Solved Problem, section Modern branch prediction algorithms). The history is a path history of target hashes, updated speculatively and repaired from per-block checkpoints (Branch Prediction Is Not A Solved Problem, sections Update latency and Path History). The block is laid out flat in ASAP7 as ``sylhet_bpu`` and closes at 1,176 ps at SS, 0.63 V, 100 C.

What the ports and registers show is specified in ``interface.rst``. This note covers how the block is built and why its sizes are what they are.

Pipeline
--------

============ ================================================================================================
Cycle        Work
============ ================================================================================================
*n*          request on the west pins, registered beside them
*n* + 1      row hashes drive the table macros' read addresses; history insertion; checkpoint staged
*n* + 2      macros read; each table selects its lane beside the macro and registers it; checkpoint written
*n* + 3      two carry-save adder trees, sums registered
*n* + 4      sign, weak compare against the threshold, override; the result travels west to the response registers
*n* + 5      response on the west pins; the block's training fields written to the queue
============ ================================================================================================

A redirect on the pins clears the valid bit of every stage at the next edge, and the registered redirect clears the block that was taken beside it. The resolution side runs alongside:

============ ================================================================================================
Cycle        Work
============ ================================================================================================
*T*          resolution on the pins drives the training-field macros' read address
*T* + 1      trainer: mispredicted or weak slots, saturated counters, masks, threshold
*T* + 2      write command travels to the registers beside each table; the monitor reads its tag bit
*T* + 3      table write registers drive the macros, which write at edge *T* + 4
============ ================================================================================================

Table count
-----------

The table count is the block's sizing parameter (``NUM_TABLES``, 10 to 13). Its checkpoint, training fields and queue macro count follow from it, and the throughput does not change. Synthesis at the real clock gave these counts (``runs/table_count.rst``):

====== ================= =========== ================
Tables Synthesized cells Registers   Queue macros
====== ================= =========== ================
10     16,692            3,688       5
11     16,918            3,793       5
12     17,434            3,898       6
13     17,878            4,003       7
====== ================= =========== ================

Every count lies far below the 50,000 cells that the requirements estimate. We take 13 tables, the count nearest 50,000. The block then holds 20 macros.

Units
-----

=================== ==================================================================================
Module              Contents
=================== ==================================================================================
``bpu_history``     1,024-bit path history buffer, pointer, sixteen folds, the fold-out selects, repair
``bpu_index``       thirteen row hashes
``bpu_table``       one per table: macro wrapper, lane select, write registers
``bpu_sum``         two adder trees, decision, override
``bpu_queue``       checkpoint and training-field macros, staging, valid bits
``bpu_train``       saturating counters, write masks, threshold, aliasing monitor, clear sweep
``bpu_regs``        register port, the ``cfg_clk`` to ``clk`` crossing, event counters
``sylhet_bpu``      reset and port registers, pipeline valid and kill, response transport
=================== ==================================================================================

Memories, clock gates and synchronizers sit behind wrappers (``bpu_ram_128x64``, ``bpu_ram_64x64``, ``bpu_clock_gate``, ``bpu_sync``). The table macros are ``fakeregfile_128x64`` and the queue macros ``fakeregfile_64x64``, both 1R1W with separate read and write clocks tied to ``clk``. We keep our own simulation models of both in ``tb/models``, with the LEF's pins and a read that returns the old contents when a write to the same row lands at the same edge.

History
-------

The buffer holds 512 pairs written two bits at a time, so the pointer has 9 bits. The newest pair sits at the pointer, and the pair of age *a* at pointer - *a*. Insertion writes the new pair at pointer + 1 and advances the pointer. A fold of length *L* (7 bits) rotates by two, takes the new pair in at bits 1:0, and drops the pair that leaves the window at bits (*L* mod 7) and ((*L* + 1) mod 7). The leaving pair lies at pointer - *L*/2 + 1 before the write. The three lengths of 6 bits or less are shift registers of their own and need no select.

The other thirteen folds each select one pair out of 512 with the one pointer. Their offsets are constants, so each select is built on a copy of the buffer wiring rotated by its offset, and all thirteen share the pointer's decode. The pointer advance, these selects, the fold XOR and the repair multiplexer form the one-cycle loop, which is the block's hardest path.

The buffer depth follows from the longest fold and the blocks in flight. A fold of 400 bits reaches 200 pairs back, and a repair can move the pointer back by up to 64 pairs (one per queue entry), so the oldest pair that a select can need lies 264 pairs behind the newest. 512 pairs leave 248 pairs of margin.

A checkpoint holds the pointer, the three short histories, the thirteen folds and the thirteen pairs that leave them at the block's own insertion. A repair therefore rebuilds the folds without a buffer select. In the cycle after a redirect the checkpoint is read, and if the block ended taken its target hash is inserted with the stored leaving pairs and written at the restored pointer + 1.

Queue width
-----------

The checkpoint takes 9 + 12 + 13 x 7 + 13 x 2 = 138 bits, which three 64-bit macros hold (192 bits). The training fields take 13 x 7 + 3 + 13 x 8 + 2 + 2 + 1 + 1 = 204 bits, which need four (256 bits). Each macro is written at one stage only (checkpoints in cycle *n* + 2, training fields in cycle *n* + 5), because a macro has one write address, and the split gives the redirect and the resolution their own read ports. For *T* tables the checkpoint is 9 *T* + 21 bits and the training fields 15 *T* + 9 bits, so 10 and 11 tables need five macros, 12 need six and 13 need seven.

Stage timing
------------

The period is 1,176 ps, less 35 ps of setup uncertainty. Cell and net delays carry 5% of derate, the macros 10% because they have a typical view only. The budgets below are the estimates that the RTL was written to. Placed figures are in ``runs/``.

=========================== ============================================================================ ===========
Path                        Contents                                                                     Estimate
=========================== ============================================================================ ===========
History loop                pointer decode and fanout, 512-to-1 select, fold XOR, repair multiplexer     600 ps
Row hash to macro           fold register, three XOR levels, wire to the east columns, macro setup 50 ps   400 ps
Macro to lane register      macro clock-to-output 218 ps, 8-to-1 lane select beside the macro            400 ps
Adder tree                  thirteen 4-bit counters, carry-save levels, 9-bit add                        550 ps
Decide and transport        threshold compare, override, 100 um of wire to the west pins                 400 ps
Trainer                     queue macro read, saturation and masks                                       500 ps
=========================== ============================================================================ ===========

The port budgets leave 611 ps from a request pin to its register, 616 ps from a redirect or resolution pin to the queue macros' read address after the macro's own setup, and 551 ps from the response registers to the pins.

Clocks and resets
-----------------

============ =========== ======================== =======================
Clock        Port        ``func``                 ``shift``
============ =========== ======================== =======================
``clk``      ``clk``     1.176 ns                 10 ns
``cfg_clk``  ``cfg_clk`` 5.0 ns                   10 ns
============ =========== ======================== =======================

The two clocks are asynchronous. Control values cross from ``cfg_clk`` to ``clk`` and status and counters cross back over one four-phase request and acknowledge channel, with two-flop synchronizers on the request and on the acknowledge and the data held stable while the request is up. The core reset leaves the core side of the channel alone, because it must not cut a transfer short. The configuration reset reaches the core side through a third two-flop synchronizer (``u_cfg_rst_sync``, fed from the ``cfg_rst_n`` pin register): it clears the core side's acknowledge, holds off new transfers and sets the core's copy of CTRL to its default, so the core starts with the default CTRL whichever reset ends first. Revision 2 also holds off transfers after that reset until the synchronized request has been seen low (``doc/revision.rst``). After a configuration reset the ``cfg_clk`` side waits 32 cycles before it sends the default CTRL, so that a transfer cut short by the reset has finished on the core side first. That wait holds while the core clock runs at least one ninth as fast as ``cfg_clk``, which both modes meet (1.176 ns against 5 ns, and 10 ns against 10 ns).

Both resets come from the core's reset controller already synchronized. Each is registered at its pin and used as a synchronous reset, so every flop can be a scan flop and release is exact to the cycle. Every clock-gate enable includes its domain's reset, so gated flops are reset too.

Scan and clock gating
---------------------

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]`` with ``scan_en``, all on the south edge. Seven chains hold the ``clk`` flops and one the ``cfg_clk`` flops, so no chain crosses a domain. Flops become scan flops after the floorplan and are stitched by location after global placement. Each chain ends on a flop that a reset sets, because its output is ``scan_out`` in functional mode too, and a flop without a reset would leave that port unknown after reset. The ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched.

Clock gates (the kit's ICG cell) gate the history buffer in 16 segments, the pipeline data registers by their stage's valid, the trainer's tag flops, the table write registers and the register file. ``scan_en`` drives their test enable. The flow's SDC leaves ``scan_en`` free, so shift paths get hold repair, and sign-off's mode SDCs fix it.

Floorplan
---------

The outline is 1.5:1 with the long side west, against the fetch unit. The requirements start
utilization at 46%, which the plan takes as standard-cell area over the core area outside the
macros, at the floorplan. The macros take 13 x 8.36 x 33.6 + 7 x 8.36 x 28.0 = 5,290 um2.

The core follows the netlist that is placed. Its height is a whole number of 2.16 um steps, the
smallest height that is both a whole number of rows and a multiple of the 0.048 um M4 pitch, so
that a column flush with the north edge keeps every macro pin on a track. The floorplan script
counts the cell area after the scan swap, takes the step whose utilization lies nearest 46%
inside 45% to 47%, and sets the width at 1.5:1, rounded down to whole sites. It stops if the
macros do not fit and never grows the core.

============================= ============ ================== ============ ===============
Netlist                       Cells        Core               Utilization  Die
============================= ============ ================== ============ ===============
Weak cells allowed (now)      2,349 um2    58 steps, 83.484   45.4%        87.804 x 129.6,
                                           x 125.28 um                     11,379 um2
RTL freeze, every xp barred   2,751 um2    60 steps, 86.4     46.6%        90.72 x 133.92,
                                           x 129.6 um                      12,149 um2
============================= ============ ================== ============ ===============

Release 1.0 kept the 60-step core after the weak cells were allowed and read 39.8%. The
neighbouring steps of the present netlist give 48.8% (57 steps) and 42.4% (59 steps), so 58 is
the only step inside the window. The die stays within the 11,500 um2 limit.

Macros
~~~~~~

Every macro pin is on the macro's west edge in M4, 0.060 um (128x64) or 0.108 um (64x64) above its
origin. A macro is R0 (pins west) or MY (pins east), with its origin on the 0.048 um grid: a flip in
y would put the pins between M4 tracks. Columns are flush with the north edge.

A queue macro takes 28.08 um in a stack, because its height is off the grid and the next macro
keeps the M4 spacing, so a column of three tables and a queue macro (128.88 um) no longer fits
the 125.28 um height and 20 macros need six columns:

====================================== ======== ========== ==================================
Column (north to south)                Height   Foot       Rows beneath
====================================== ======== ========== ==================================
Checkpoints 0 to 2, training field 0   112.32   12.96 um   11.9 um, joins the west region
Three tables (three such columns)      100.80   24.48 um   23.4 um, the south band
Two tables, training field 1           95.28    30.00 um   28.9 um, the south band
Two tables, training fields 2 and 3    123.36   1.92 um    0.84 um, blocked for placement
====================================== ======== ========== ==================================

The six columns take 50.16 um of the 83.484 um width. From the west they stand R0, MY, R0, MY, R0,
MY, so the first faces the west region, the others stand back to back in pairs, each channel is
faced from both sides, and the sixth faces an east gap of rows. No column turns its back to the
west region, in front of the west pins. A foot strip shorter than 2.7 um of rows is reached only
from its sides, so the floorplan blocks it for placement.

We place from the data flow (``runs/floorplan.rst`` compares three arrangements):

- The west region holds the history unit, the row hashes, the port registers and the pins.
- The checkpoint column stands first, next to the history, because the checkpoint flows between
  the two. Training field 0 fills its foot.
- Tables 0 to 12 follow in index order, three to a column. The first channel holds the lane
  selects of tables 0 to 5, the second those of tables 6 to 10, and the east gap those of tables
  11 and 12 with the write side of training fields 2 and 3.
- The south band beneath the short columns holds the trainer and opens into the west region.

Channel budget
~~~~~~~~~~~~~~

Beside the columns 33.32 um are left for the west region, two channels and the east gap. The
fixed 7.9 um between facing macros is replaced by the condition that it stood for: every row
segment between halos is crossed by a VDD and a VSS strap of the M5 pairs (0.312 um, 5.4 um pitch,
first pair at 0.3 um from the core's west edge). A gap narrower than one strap pitch of rows has
its faces set from the strap positions, and the floorplan script stops if a gap's rows miss every
pair.

The budget was set before placement from the cell areas measured on the routed 1.0 layout
(``scripts/region_area.py``). There the west region held 1,484 um2, of which the trainer took
191 um2, and the two channels held 915 and 406 um2 for twelve tables' lanes, the adder trees and
most of the trainer, about 68 um2 for each table face in the east channel. In six columns the
south band gives about 940 um2 of rows under five columns, which takes the trainer.

=============== ========= =============== ======================================= ============
Region          Width     Strap pair      Budget                                  Rows
=============== ========= =============== ======================================= ============
West region     18.24 um  every 5.4 um    1,484 less the trainer, 1,300 um2       17.16 um
First channel   5.80 um   38.10 um        six table faces, about 410 um2          3.56 um
Second channel  5.80 um   59.70 um        five table faces and a queue macro      3.56 um
East gap        3.36 um   81.30 um        two table faces and two queue macros    2.27 um
South band      -         -               trainer and adder trees                 about 940 um2
=============== ========= =============== ======================================= ============

The west region was sized first, for 1,300 um2 at about 60% of its rows. The east gap takes the
least width whose rows hold the strap pair at 81.30 um, and the two channels share the rest
equally, each with a strap pair in its 3.56 um of rows. What the channels cannot hold spills into
the band beneath them. The regions of the kept layout are measured in ``runs/floorplan.rst``.

Every row segment gets its tap endcaps, and taps stand every 25 um along a row, so every cell
has a tap within 30 um.

The request, response, resolution and redirect pins sit on the west edge in the fetch unit's bit order, which the project keeps as ``flow/west_pins.txt`` (north to south: ``req_``, ``rsp_``, ``res_``, ``rdr_``, most significant bit first). The register port, clocks, resets and scan sit on the south edge.

Each macro has a clock buffer of its own beside its pins, hung one to three levels above the leaf nearest them in the register tree, whichever level brings it closest to its aim against the flops that feed it. All 20 macros are clocked within 30 ps of their feeders, which holds hold repair down and keeps the queue macros, which capture the redirect and resolution pins, inside sign-off's port-skew window (``runs/clock_tree.rst``).

Spare cells
-----------

The base carries 11 clusters of spare cells for metal-only fixes, about 1% of the cell area: two-input NAND and NOR, inverters, buffers, AOI22, OAI22, AO22 with an inverter for a two-input select, tie cells and one scan flop each. They lie on a grid over the west region, the band and the channels, are fixed at placement, carry the prefix ``spare_`` and are of types that the late kit update keeps. The spare flops are stitched into the ``clk`` chains like any other flop. The floorplan's utilization counts the netlist without them (``runs/spares.rst``).

Metal-only revision
-------------------

Revision 2 (``revision.rst``) holds weak slots in mode 3 and reads ``ID`` as ``0x5342_020D``. It is made on the released kit-update database with spare cells alone, so the patch is derived from the released netlist rather than from a new synthesis. The patched RTL's synthesis serves only as the equivalence reference.

The response registers take their data from a small cone of the decide stage: the sign bits of the sum registers (``dir_s``), the guess, condition and guess-only registers, the weak flags and the live term. The sign nets and the weak flags' buffered nets are wired up to M6 and M7, because they also feed the training fields and the magnitude compare, so cutting or tapping them would change those masks. The patch therefore acts one gate later, on nets that stay below M6:

============================ =============================================== ========================
Change                       Patch                                           Spares
============================ =============================================== ========================
Mode decode                  ``mode3`` from the inverted outputs of           NOR2
                             ``core_ctrl[3:2]``
Hold terms                   ``hold_s`` and its complement from ``mode3``     NAND2 and INV per slot
                             and the weak flag ahead of its buffer
``pred_0``                   the complement of ``pred_0`` ahead of its        AO22
                             buffer is replaced by that of ``guess_0`` when
                             slot 0 is held
``rsp_override[0]``          the mismatch term into its NOR3 is forced when   INV and NAND2
                             slot 0 is held
``rsp_override[1]``          the same for slot 1                              NOR2 and INV
``rsp_taken[1]``             ``guess_1 & live & ~pred_0`` is selected when    NOR2 and AO22
                             slot 1 is held
``ID`` bit 8                 the ID-read select of the bit's gate is tied     tie-high net
                             high
``ID`` bit 9                 the ID-read term is ORed into the register's     NOR2, NOR2 and INV
                             data
============================ =============================================== ========================

Every other response term follows from the new ``pred_0``: ``rsp_taken[0]``, the ``~pred_0`` terms of slot 1 and ``rsp_weak`` already take the buffered ``pred_0``. The logic needs 15 gates and a tie: five NOR2, three NAND2, five inverters and two AO22. One cluster holds three NOR2, three NAND2, five inverters (two of them the select inverters) and two AO22, so the twelve response gates fit the cluster nearest the response registers and the three register-read gates the cluster nearest ``reg_rdata``. The weak flags come from OAI21xp5 gates about 50 um east of that cluster, and that branch alone took their slew to 465 ps at SS against the 320 ps limit, so two spare buffers of the cluster beside those gates drive it. The patch thus takes 18 of the 242 spare cells (17 gates and a tie cell) from three clusters, and leaves 224 (``runs/metal.rst``).

The added gates lengthen only the paths into ``rsp_taken``, ``rsp_override``, ``rsp_weak`` and ``reg_rdata[9:8]``, so hold there cannot get worse. The paths that lengthen start at the sum registers and end at the response registers, which had the ECO's worst slack of +92.4 ps as a bound. The revision is routed on M2 to M5 with every other net held, so M6 to M9 and the vias above M5 stay as released, and is extracted and timed on the updated kit.

1 GHz grade
-----------

The grade (``sylhet_bpu_fast``, specified in ``fast.rst``) is revision 2's RTL taken through synthesis and layout again on the updated kit at a 1.000 ns ``clk``, so that it drops into the 850 MHz block's slot. It keeps release 1.3's outline (87.804 x 129.6 um die, 58 height steps), every pin where release 1.3 has it, the macro arrangement, the spare-cell mix and the eight chains. The flow runs the base's stage scripts in ``build/fast`` with ``flow/fast_settings.tcl`` read after ``flow/settings.tcl``.

Path budgets
~~~~~~~~~~~~

The port delays stay the requirements' absolute figures, so every group gives up the full 176 ps of the shorter cycle inside the block. The updated kit's M1 to M5 capacitance took 51 ps from the base's worst path in the kit-update ECO (``runs/eco.rst``). Starting from the base's global route at 1.176 ns on the installed kit, the same netlist would therefore read as below at 1.0 ns, before anything is done about it:

============= ======================================================== ================ ======================
Group         Paths                                                    Base at 1.176 ns Same netlist at 1.0 ns
============= ======================================================== ================ ======================
History loop  pointer and fold registers back to the folds             +88.0 ps         -139 ps
Monitor       tag compare into the alias count and the tag clock gates +109.5 ps        -118 ps
Sum           table lanes into the sum registers                       +129.5 ps        -98 ps
Checkpoint    staging registers and checkpoint write data              +75.0 ps         -152 ps
Index         folds to the table macros' address and read enable       +372.8 ps        +146 ps
Lane          table macro outputs to the lane registers                +620.8 ps        +394 ps
Response      response registers to ``rsp_*`` (590 ps outside)         +374.3 ps        +147 ps
Register port ``reg_*`` pins, 2.0 ns outside on ``cfg_clk``            +2,351.7 ps      +2,351.7 ps
============= ======================================================== ================ ======================

The base figures come from the base's global route with the grade's group report (``runs/fast.rst``). The placement is already the data-flow one, so it gives nothing more. Four levers are left, in this order:

- Synthesis at the 1.0 ns clock on the updated Liberty, which maps the four register-to-register groups for delay.
- SLVT on the logic of the worst groups. Flops and clock gates stay LVT, and Vt swaps come before upsizing because they keep the footprint. The budget is 32% of the cells, about 5,900 of the 18,500 placed cells, and the base used 3.2%.
- The clock tree's skew on the history and checkpoint registers, whose launch and capture leaves differ by up to 40 ps in the trial.
- A larger lead of the table macros' clocks. The lead of 10 ps over the fold and staging registers left about 500 hold cells on the macro inputs, on nets that the fold registers also drive into the history loop. A lead of 20 ps is tried, which must still keep every macro inside the 30 ps window of the clock report once routed.

An RTL change for the grade alone comes only after these, as a further patch on revision 2's that keeps every port's cycle behaviour.

Area and Vt
~~~~~~~~~~~

The core less macros is 10,459 - 5,290 = 5,169 um2, so 45% to 47% allows 2,326 to 2,429 um2 of cells after the scan swap. The kit-update ECO grew the routed cell area by only 58 um2 on the base, because most xp33 cells have a twin of the same footprint, so a netlist near the base's 2,349 um2 is expected. Synthesis is held to that budget and speed is taken by Vt swaps first. A netlist over 47% at global route is listed open with its figure, and the outline is not grown. The trial synthesis gives 2,376 um2 (45.98%) after the scan swap.

Power and IR drop
~~~~~~~~~~~~~~~~~

The macros' energy per access does not change, so power scales with the clock: the base's 126.8 mW at 850 MHz becomes about 149 mW at 1 GHz, 142 mW of it in the macros. For IR drop the counter and queue macros take 1.77 and 1.18 mW, 1.18 times the base's figures. The drop is set by the macros' M4 supply paths (``runs/ir_drop.rst``), so it scales with them, from the base's 1.06% to about 1.25%, inside the 2.5% limit.

Crossings in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.000 ns a ``cfg_clk`` edge falls at the same point of every fifth ``clk`` cycle, so the testbench would meet the register channel's synchronizers at one phase only. Some of the grade's runs therefore use 0.996 ns, within sign-off's 1% of the period, which moves the offset by 20 ps every ``cfg_clk`` cycle and meets every phase in 50 cycles.

The replay of ``random`` seed 1 compares mode 0 with mode 3 on one traffic, so its two passes must start from the same block state and drive the same core inputs in every cycle at any clock ratio. Each pass restores the random state before its core reset and writes every queue entry the same way, the replay's register transfers take a random stream of their own and never hold up the core, and the bench compares the core inputs of the two passes cycle by cycle.

North-edge derivative
---------------------

The derivative (``sylhet_bpu_north``, specified in ``north.rst``) is revision 2's RTL at 1.176 ns, taken through synthesis and layout on the updated kit in an outline whose long side and core-side pins face north, for a core that places the block south of its fetch unit. A hard block cannot be turned by 90 degrees, because the rows, the tracks and the macros' M4 pins keep their direction, so the floorplan is derived again. The flow runs the base's stage scripts in ``build/north`` with ``flow/north_settings.tcl`` read after ``flow/settings.tcl``.

Outline
~~~~~~~

The trial synthesis of revision 2 at 1.176 ns on the updated Liberty gives 15,077 cells and 2,376.1 um2 of cells after the scan swap, and the 20 macros take 5,290.2 um2. At 46% the core needs 2,376.1 / 0.46 + 5,290.2 = 10,455.6 um2, 83.49 x 125.23 um at 1.5:1. Columns that stand on the south edge start on the M4 grid at any core height, so the core is sized in whole rows and sites:

====== =================== =========== ===============
Rows   Core                Utilization Die
====== =================== =========== ===============
308    124.740 x 83.160 um 46.74%      11,300.6 um2
309    125.118 x 83.430 um 46.15%      11,358.2 um2
310    125.550 x 83.700 um 45.53%      11,442.4 um2
====== =================== =========== ===============

We take 309 rows and 2,317 sites, the step nearest 46%, and fix that outline in the settings and the specification. The die adds the 2.16 um margin on each side, 129.438 x 87.750 um, inside the 11,500 um2 goal. From then on the floorplan takes the outline as it is and stops when a netlist's cells fall outside 45% to 47% of it, 2,316.8 to 2,419.7 um2 after the scan swap (F20).

Columns
~~~~~~~

A core 83.43 um tall holds two macros in a column, never three. The 13 tables and 7 queue macros therefore stand in ten columns on the south edge: six of two tables (67.20 um), one of table 12 and checkpoint 0 (61.60 um) and three of two queue macros (56.08 um). The columns take 84.0 um of the width with the grid's rounding, which leaves 41.0 um for channels. The two columns on the core edges face inward and the eight others stand back to back in pairs, so every channel is faced by two columns. Every row segment between halos must still be crossed by a VDD and a VSS strap pair (release 1.1's rule), which a channel of 6.3 um with 4.2 um of rows meets only where its faces are set from the strap positions.

The arrangement was chosen at global route (``runs/north.rst``). The checkpoint macros sit on top of their columns, next to the north band where the history lies, and the training fields face the central channel, under the trainer. The kept arrangement, west to east:

=============================== ======== ==================================================
Column or channel               Width    Faces and contents
=============================== ======== ==================================================
Tables 0, 1                     8.36 um  east, into the first channel
First channel                   6.30 um  table lanes
Tables 2, 3 and 4, 5            16.72 um west and east
Second channel                  6.30 um  table lanes
Table 12, checkpoint 0          8.36 um  west, into the second channel
Training fields 2, 3            8.36 um  east, into the central channel
Central channel                 15.60 um queue, register port, crossings, south pins
Training field 0, checkpoint 1  8.36 um  west, into the central channel
Training field 1, checkpoint 2  8.36 um  east, into the fourth channel
Fourth channel                  6.60 um  table lanes
Tables 6, 7 and 8, 9            16.72 um west and east
Fifth channel                   6.30 um  table lanes
Tables 10, 11                   8.36 um  west, into the fifth channel
=============================== ======== ==================================================

Regions
~~~~~~~

The north band above the columns is 16.2 um deep over the table columns, 21.8 um over table 12's and 27.4 um over the queue columns, and runs the whole width. It takes the request, response and update registers under their pins, the history unit with its buffer and the row hashes in its west half, and the trainer in its east half. The synthesized netlist keeps unit names on its registers alone, so the budget is set by region, from the cell areas that the arrangement runs measured at global route (``scripts/region_area.py``, ``runs/north.rst``), and checked on the routed layout:

=============== ======== ============================================= ============ ==================
Region          Width    Units (by their registers)                    Global route Routed
=============== ======== ============================================= ============ ==================
North band      full     history, row hashes, port registers, trainer  975 um2      975 um2, 53-64%
First channel   6.33 um  table lanes, history                          220 um2      220 um2, 42%
Second channel  6.33 um  table lanes, history, queue                   247 um2      248 um2, 47%
Central channel 15.64 um history, register port, pipeline, queue       748 um2      748 um2, 57%
Fourth channel  6.62 um  table lanes, trainer                          261 um2      261 um2, 47%
Fifth channel   6.33 um  table lanes, trainer                          226 um2      226 um2, 43%
=============== ======== ============================================= ============ ==================

The central channel is the densest, because it holds part of the history under the band, the queue logic beside four queue macros, the register port and the crossings, and it was given 15.6 um for that reason. The four others hold about 40 um2 of lanes for each table face and are set from the strap positions.

Pins
~~~~

The 89 core-side pins stand on the north edge in the order of ``flow/west_pins.txt``, from the west end, the same order as the base's from north to south. They lie on M5, the vertical layer that the south pins use, at a 0.72 um pitch (15 tracks) about the middle of the edge, from 33.1 to 96.4 um. A pin whose track lies within 0.072 um of an M5 strap pair moves to the next free track east, which keeps the order. The register port, clocks, resets and scan take the south edge under the central channel, which reaches the register port. 91 pins on every second M5 track need 8.7 um, so the span is the central channel's 15.6 um. The pin check (``make north-pins``) reads edge, order, layer and strap clearance from the DEF.

Clock and power
~~~~~~~~~~~~~~~

The ``clk`` pin stands in the south span, so the tree's trunk climbs the central channel to the north band, where the port registers set the port skew. The macro clock buffers follow the base's rule, each hung up to three levels above the leaf nearest its pins with the buffer whose lead comes nearest the aim, and every macro must be clocked within 30 ps of its feeders. On the derivative's first tree, with x8 as the weakest buffer, the tables stood 18 to 28 ps ahead on the tree's estimates against a 10 ps aim and two of them left the window once routed, so x4 and x6 buffers are offered too (``runs/north.rst``). The grid keeps the base's layers, pitches and macro crossings. Each macro's M4 supply pins are crossed by its own M5 straps as in the base and the M8 and M9 meshes cover the whole die, so the static drop is set by the macros' own supply paths as in the base, and is expected near the base's 1.06%, inside 2.5%. Sign-off read 1.20% on the derivative (``runs/north.rst``).

Power grid
----------

Signals route on M1 to M7. The grid has rails on M1 and M2, M5 and M6 straps that also cross the macros' M4 supply pins, and M8 and M9 straps that carry power alone and hold the block's supply pins on M9. The static IR-drop limit is 2.5% per rail (17.5 mV at the typical 0.7 V), with 1.5 mW for each counter macro and 1.0 mW for each queue macro, 26.5 mW in all for the macros. The drop of the chip's grid above the block adds to this figure, so the block keeps its own share well inside the limit.
