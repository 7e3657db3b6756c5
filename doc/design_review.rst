Sylhet-BPU design review
========================

The plan was reviewed against the requirements and the specification's limits before design work started, by readers who had no part in it. Each row gives the failing case that was shown, its severity, the fix now in the plan or the reason for none, and the test or run that covers it. Rows S1 to S6 come from changes made while the specification was written, rows P1 and P2 from a second reading of the plan against the requirements, rows F1 to F5 from the review of the revised floorplan and of the late kit update, rows F6 to F8 from the review of the six-column floorplan sized from the placed netlist and of the spare cells, rows F9 to F13 from the review of the metal-only revision, rows F14 to F18 from the review of the 1 GHz grade, row F19 from the review of its sign-off, and rows F20 and F21 from the review of the north-edge derivative.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With a request every cycle, one 64x64 macro had to write a later block's checkpoint and an earlier block's counters at one edge. A macro has one write address, so one write was lost each cycle.
     - Serious
     - Each queue macro is written at one stage only: checkpoints in cycle *n* + 2, training fields in cycle *n* + 5.
     - Bench run ``flight``: a request every cycle, then a redirect and a resolution naming every entry in flight, against the model.
   * - R2
     - On one shared update channel a mispredicted block needed a redirect and a resolution, so 100 blocks with 5 redirects took 105 cycles (952 trainings per 1,000 cycles).
     - Serious
     - Resolution and redirect are separate channels that may be valid in one cycle, and the queue is split by reader. The lane is block-address bits 7:5 for every table so that the training fields fit three macros.
     - Bench run ``workload``: a resolution every cycle and redirects in about 5% of cycles, printing ``trainings_per_kcycle`` from the TRAININGS counter.
   * - R3
     - After CTRL was written to 5, a configuration reset with no register traffic left the gated register file at 5. A core reset with idle traffic likewise left the threshold, monitor and history segments unchanged.
     - Serious
     - Every clock-gate enable includes its domain's reset.
     - Bench run ``reset``: each reset alone after every state has been changed, then register reads and predictions against the model. Gate-level runs from random starts.
   * - R4
     - An asynchronous ``rst_n`` behind a synchronizer released the block two or three cycles after the pin, so a request in the first cycle after release was lost and a later redirect restored an entry that was never written.
     - Serious
     - Both resets are synchronous inputs registered at their pins. ``interface.rst`` names the first accepting cycle *A*. The queue's valid bits gate repairs as well as trainings.
     - Bench run ``reset``: a request, a resolution and a redirect in cycle *A* and in cycle *A* - 1, and a redirect naming an unwritten entry.
   * - R5
     - A counter read was in flight when ``rst_n`` fell. Whether it completed with old data, cleared data or after the reset depended on clock phase.
     - Medium
     - The core side of the register crossing is outside the core reset. A transfer already taken completes with the value captured before the reset, and no new one is taken during the reset.
     - Bench run ``regs``: a core reset asserted at each phase of a counter read.
   * - R6
     - The macros' Liberty holds 50 ps on every input. A separate macro tree 165 ps late needed about 13 hold buffers on each of 2,580 inputs, and an early one broke sign-off's port-skew window at the queue macros.
     - Serious
     - The macros' clock pins hang on leaves of the register tree, within 30 ps of their feeding flops.
     - Clock-tree run in ``runs/``: macro against flop arrival and the hold-buffer count.
   * - R7
     - 46% of the free area reads about 64% in sign-off's measure, which counts the macros, and the plan did not say which was meant.
     - Moderate
     - Utilization is standard-cell area over the core area outside the macros, 46% at the floorplan, measured by ``scripts/check_floorplan.py``, with sign-off's figure recorded beside it.
     - The floorplan check in CI.
   * - R8
     - Clock-to-output, 60 um of wire, five full-adder levels, a 9-bit add and the threshold compare came to about 960 ps in LVT in cycle *n* + 3 and missed in RVT, while cycles *n* + 2 and *n* + 4 used under 450 ps.
     - Moderate
     - The weak compare and the override move to cycle *n* + 4, beside the transport west.
     - Placed timing at SS, recorded in ``runs/``.
   * - M1
     - The queue fields added to 380 bits, not 381, and the macro inputs to 2,580, not 2,592.
     - Minor
     - Corrected. ``plan.rst`` derives both widths from the table count.
     - Review of ``plan.rst``.
   * - M2
     - With slot 0 predicted taken, slot 1 could still raise an override although it is never reached.
     - Minor
     - Slot 1's taken, override and weak are cleared when slot 0 is predicted taken.
     - Bench run ``meet``, against the model.
   * - M3
     - The response already on the pins in a redirect's own cycle cannot be withdrawn.
     - Minor
     - ``interface.rst`` says so: the request of cycle *R* - 5 is answered, those of *R* - 4 to *R* are dropped.
     - Bench run ``meet``.
   * - M4
     - With ``scan_en`` fixed in the flow, shift paths through gated flops got no hold repair.
     - Minor
     - The flow's SDC leaves ``scan_en`` free. Sign-off's mode SDCs fix it.
     - Shift-mode hold at sign-off.
   * - M5
     - The guess-only window after reset had no stated end.
     - Minor
     - Requests of cycles *A* to *A* + 128 are guess-only. The request of cycle *A* + 129 is the first that the tables answer.
     - Bench run ``reset``: requests in cycles *A* + 128 and *A* + 129 after each core reset.
   * - M6
     - ``cells = 100000`` lets synthesis reach 150,000 cells before the size check fails.
     - Minor
     - None. It is a ceiling at twice the estimate, and synthesis settings alone move the count by half.
     - The size check at sign-off.
   * - S1
     - A redirect in 5% of cycles dropped the request in its own cycle before it was counted, so a workload measured 950 predictions per 1,000 cycles against the required 1,000.
     - Serious
     - Every request outside reset is accepted, counted and inserted into the history. The redirect drops it later, with the four before it.
     - Bench run ``workload``: ``predictions_per_kcycle`` from the PREDICTIONS counter, checked against responses plus five per redirect.
   * - S2
     - Response fields were undefined while ``rsp_valid`` was low, so a fault that changed them there could not be seen by any test.
     - Minor
     - The response fields are 0 while ``rsp_valid`` is low.
     - Every bench run compares all response outputs in every cycle.
   * - S3
     - The core's copy of CTRL had no defined value after a core reset alone. Resetting it with the core would have lost a value written by software.
     - Medium
     - The core reset leaves the copy alone. The configuration reset sets it to the default (row P2), and a configuration reset also sends the default by itself afterwards.
     - Bench run ``reset``: CTRL kept across a core reset, default re-sent after a configuration reset.
   * - S4
     - From power-up, requests sent after the clear window but before the default CTRL reached the core gave unknown response fields, because the core's copy of CTRL had no reset.
     - Medium
     - Superseded by row P2: the configuration reset now sets the copy through a synchronizer, and the rule that requests wait for the first register acknowledge is gone.
     - Four-state simulation (``make four-state``), now with requests from cycle *A* while the configuration reset is still asserted.
   * - S5
     - The 46% utilization of the plan needs an 86.7 x 130.1 um core at 13 tables (2,751 um2 of cells), in which 20 macros with their 14 um channels and edge gaps do not fit.
     - Moderate
     - Superseded by rows F3 and F4: the 14 um rule is withdrawn and the core is fixed at 86.4 x 129.6 um.
     - Floorplan check in CI (``scripts/check_floorplan.py``).
   * - S6
     - In random traffic a redirect named a block that an earlier redirect had already flushed. The folds came back from its checkpoint, but the next leaving bits came from buffer positions that the newer path had overwritten, so the history differed from the block's own.
     - Medium
     - None in the logic, because the fetch target queue never names a flushed block. ``interface.rst`` states it as a rule of the redirect port, and the bench keeps to it.
     - Bench runs ``random`` and ``workload``, whose redirects name only blocks on the current path.
   * - P1
     - With a request every cycle, each redirect drops five requests that can never be resolved. Had their entries stayed in use until a resolution, a fetch target queue that keeps the rule would lose five entries at every redirect and stop after 13 redirects.
     - Serious
     - None in the logic. A redirect frees the entries of the blocks that it flushes and drops, and ``interface.rst`` now states that they may be named again from cycle *R* + 1, while the replaced blocks' queue writes are still in the pipeline (an entry freed by a resolution from *T* + 1). Queue writes follow request order, so the new block's writes come last.
     - Bench run ``reuse``, and a random run that reuses each freed entry at once.
   * - P2
     - Nothing reset the core side of the register channel, so with the core reset ending 1 us before the configuration reset, the core predicted and trained for about 850 cycles with a random CTRL. A test that releases both resets together does not show it.
     - Serious
     - The configuration reset is brought into ``clk`` through a two-flop synchronizer. It clears the core side's acknowledge, holds off new transfers and sets the core's copy of CTRL to its default, so the core starts with the default whichever reset ends first.
     - Bench run ``powerup`` (core reset first, configuration reset about 1 us later, traffic from cycle *A*) and the four-state simulation, both seen to fail on the earlier logic.
   * - F1
     - 18 functions exist only as xp33 (54 cells over three Vt flavours), and 8 more only at xp2 to xp5. A base that may use them can hold AOI222xp33, for which the updated kit has no cell of the same function, so the ECO has no size change to make and a rebuilt gate fails the frozen logic check.
     - Serious
     - ``flow/settings.tcl`` bars the 26 functions that exist in one weak drive only and allows every other xp cell, xp33 cells with stronger twins included.
     - ``scripts/banned_cells.py`` on the base (every banned type found has an allowed replacement), the ECO's count of banned instances by type before and after, and the frozen check of the ECO's sign-off.
   * - F2
     - A macro's first M4 pin lies 0.060 um (128x64) or 0.108 um (64x64) above its origin. A 128x64 flipped in y and flush with the north edge has ``rdata_out[0]`` halfway between M4 tracks, which left 3,130 pins without access.
     - Serious
     - R0 and MY only, with every origin on the 0.048 um grid.
     - Floorplan check items ``macro orientation`` and ``macro grid`` (the bad-input case fails both), and detailed routing with no violation.
   * - F3
     - At 1.5:1 the 2.16 um height steps give 49.7%, 46.6% and 43.8%. Rounding the height up gives 44.8%, and one more growth step takes the die to 12,419 um2, over the limit.
     - Serious
     - The floorplan script stops if the macros do not fit instead of growing the core. The core was first fixed at 60 steps, 86.4 x 129.6 um, for the netlist of the RTL freeze. It now takes the step nearest 46% inside 45% to 47% for the netlist that it is given, which is 58 steps (83.484 x 125.28 um, 45.4%) for the present one.
     - Floorplan check in CI (utilization 46% +- 1%) and the die-area goal in sign-off (11,379 um2 within 11,500 um2).
   * - F4
     - With M5 straps at a 5.4 um pitch, two equal channels of 5.65 to 6.75 um leave rows that no VDD or VSS strap crosses, so their rails float.
     - Serious
     - Every row segment between halos is crossed by a VDD and a VSS M5 strap. Gaps narrower than one strap pitch of rows have their faces set from the strap positions (row F7).
     - Floorplan check item ``row straps``, and sign-off's grid and IR-drop checks.
   * - F5
     - A macro's ``rclk`` and ``wclk`` (25 fF each) hung on a leaf clocked it 280 ps late and left 1,596 hold misses. Four hold buffers on each macro input would be 11,464 buffers at 13 tables.
     - Moderate
     - Each macro has a clock buffer of its own beside its pins, hung on the parent or grandparent of the nearest leaf, whichever brings it closest to its aim against the flops that feed it. The area plan counts the hold buffers of the built layout.
     - Clock report after the tree (``make clock-report``: macro leads against their feeders within 30 ps, hold-buffer count) and the final utilization in ``runs/runs.rst``.
   * - F6
     - A queue macro takes 28.08 um in a stack, so every six-column mix that holds 13 tables and 7 queue macros on the 125.28 um core has a column whose foot stands 1.92 um or 7.44 um above the core edge, which the floorplan check's 7.872 um gap rule failed.
     - Serious
     - The plan gives the stack heights with the grid gaps and a mix that fits: the checkpoints with training field 0, three columns of three tables, two tables with training field 1, and two tables with training fields 2 and 3. A foot strip under 2.7 um of rows is blocked for placement (the 0.84 um under the last column), and the check holds the strap condition instead of a gap width.
     - Floorplan check on the six-column floorplans (every item passes on the three arrangements of ``runs/floorplan.rst``) and its bad-input cases ``floorplan_bad`` and ``floorplan_straps``.
   * - F7
     - Channels set from the straps failed the 7.872 um width rule, and keeping the rule left the west region 9.74 um of rows. The macro placement script also returned an empty plan when the east column's back was off the core edge, so a sixth column facing an east gap stopped the floorplan.
     - Serious
     - The width rule gives way to the condition that F4 protects. The check reads every row segment and the VDD and VSS M5 stripes of the DEF and fails a segment that misses either. The macro placement script models the east gap and stops if a gap's rows miss every strap pair. The plan's channel budget gives each region's width and its strap pair.
     - Floorplan check item ``row straps`` with the bad input ``tests/cases/floorplan_straps`` (one segment between two pairs fails, the same segment widened over a pair passes), and sign-off's grid check.
   * - F8
     - Scan stitching takes every scan flop and stops when a flop's clock leads to no clock port, as a tied clock does, and a spare left as a plain flop fails the scan check's item that allows no non-scan flop. The spare mix named a two-input multiplexer, which the libraries that the flow reads do not have.
     - Serious
     - A spare flop is an SDFHx1, the chains' own type, with D tied low and its clock on ``clk``, stitched into the ``clk`` chains by location. An AO22 with an inverter stands in for the multiplexer.
     - Scan stitch and the scan check (``scan flops stitched``: 4,016 flops in 8 chains, the 11 spare flops among them), the scan shift and four-state runs on the ECO's netlist, and sign-off on the layout with spares (``runs/spares.rst``).
   * - F9
     - The design file already lists twelve bench runs, the most that sign-off allows. Runs of their own for mode 3 and ``ID`` would make thirteen or more, and an extra bench counts only for coverage and mutants, so the bench and gate-level checks would never run the new cases on the final netlist.
     - Serious
     - The revision's cases go into the existing runs ``mode``, ``regs`` and ``random``, and the patched testbench keeps twelve runs. ``reset`` also checks held answers where its traffic runs in mode 3, and ``saturate`` gained one case for a mutant that the changed traffic of ``reset`` no longer caught.
     - Sign-off's design, bench and gatesim checks on ``sylhet_bpu_metal`` (``runs/metal.rst``).
   * - F10
     - The kit-update ECO removes the wiring of every changed net and routes it again on M2 to M7, and the router also moves neighbours and clock trunks. Any changed net with M6 or M7 wiring would change those masks, and a moved trunk would shift clock arrivals at +3.2 ps of FF hold with no cell to add.
     - Serious
     - The revision routes only its changed connections, on M2 to M5, with every other net held as special wiring in a scratch session read from the DEF, and splices their wiring back. Taps and cuts are chosen on nets whose wiring stays below M6. The sign-off configuration holds M6 to M9 and the vias above M5.
     - Sign-off's frozen check (held layers, clock tree, base layers), the layer-by-layer GDS comparison ``make metal-masks`` with its bad input, and the held-net comparison of the DEFs.
   * - F11
     - CTRL changes from PREDICT = 1, MODE = 3 to PREDICT = 0, MODE = 0 at edge *k*. The request of cycle *k* - 2 takes PREDICT in cycle *k* - 1 (still 1) and the hold in cycle *k* + 2 (already 0), so a weak slot overrides, which neither value allows.
     - Minor
     - ``revision.rst`` states the window: requests of cycles *k* - 4 to *k* - 2 take the old PREDICT and lengths with the new hold. The testbench drives a write into it in both directions.
     - Patched bench run ``mode`` against the patched model.
   * - F12
     - The design file named ``interface.rst`` as the specification, which still gave ``ID`` as ``0x5342_01NN`` and mode 3 as mode 0.
     - Minor
     - ``revision.rst`` specifies the revision, and the revision's design file (``eco/design.json``) names it. The base's specification stays true of the base.
     - Sign-off's design check on ``sylhet_bpu_metal``, and the patched testbench written from ``revision.rst``.
   * - F13
     - The project's own equivalence job leaves every ``spare_*`` instance out of its netlist copy and ties the spare flops low, so on the revision it would strip the hold logic and the ``ID`` gates.
     - Minor
     - The revision's run leaves out only spare cells that are still unconnected. Sign-off's ``equiv`` (against the patched RTL's synthesis) and ``rtl`` are the proof of the patch.
     - ``make metal-equiv`` with its bad input, and sign-off's equiv and rtl on ``sylhet_bpu_metal``.
   * - F14
     - The grade's plan read 50 to 53% in the fixed outline, sized from a netlist with every xp cell barred, which drops the 46% utilization at the floorplan. Sizing the core from such a netlist instead gives 60 steps and a 12,149 um2 die, over the 11,500 um2 goal.
     - Serious
     - The grade keeps release 1.3's outline (58 steps) and holds 45% to 47% there, 2,326 to 2,429 um2 of cells after the scan swap. The kit-update ECO grew the routed cells by only 58 um2, so synthesis on the updated kit stays near the base. Speed is taken by Vt swaps before upsizing. A netlist over 47% is listed open, and the outline is not grown.
     - Trial synthesis at 1.0 ns on the updated kit (2,376.4 um2, 45.98%), the floorplan check's utilization on the grade (``make fast-layout-checks``), and sign-off's die area goal (``runs/fast.rst``).
   * - F15
     - Port budgets scaled to the shorter cycle (450, 400 and 500 ps) were looser than the requirements' absolute figures, so a path signed off against them could arrive 50 to 90 ps late at the fetch unit.
     - Medium
     - The grade keeps the requirements' absolute port delays (request 530 ps, resolution and redirect 470 ps, response 590 ps, register port 2.0 ns). The block gives up all 176 ps of the shorter cycle inside.
     - Sign-off's sdc, constrained and slack checks on ``sylhet_bpu_fast`` with ``constraints/fast_func.sdc``.
   * - F16
     - With no corner in the limits, a configuration without its own corners is timed on the installed Liberty and extraction rules, where xp33 cells and SLVT flops link, and would pass 50 ps too optimistic.
     - Medium
     - The grade's configuration gives each locked corner (``SS_update``, ``TT_update``, ``FF_update``) the updated kit's Liberty and extraction rules, and the flow synthesizes, places and routes on them from the start.
     - Sign-off's corners and parasitics checks on ``sylhet_bpu_fast``, and the banned-cell check on the grade's routed layout, spare cells included (``make fast-banned``).
   * - F17
     - The budget counted a placement gain that release 1.2 had already taken, and put the index group (request register to the tables' address) with the port groups, though it is a register path that loses all 176 ps.
     - Minor
     - Placement is dropped from the levers. The plan budgets every group from the base's global route, and the index group with the register groups.
     - The trial's global route with every group's worst slack, ten groups, against the base's (``runs/fast.rst``).
   * - F18
     - At 1.000 ns every ``cfg_clk`` edge of the testbench falls 0.731 ns after a ``clk`` edge, so every handshake, reset release and first access after a reset is simulated at one synchronizer latency where silicon sees two.
     - Minor
     - Some of the grade's bench runs use a 0.996 ns ``clk``, within sign-off's 1% of the period, which moves the offset by 20 ps each ``cfg_clk`` cycle. The locked testbench is unchanged.
     - Sign-off's bench, coverage and gatesim checks on ``sylhet_bpu_fast`` (``fast/design.json``).
   * - F19
     - The mode 0 against mode 3 replay of ``random`` seed 1 restores its random state only after the core reset, the clear sweep and ``settle``. The sweep's requests differ between the passes, twelve stay in the queue as predicted blocks, and the replay's unusual resolutions train different stale blocks in each pass. The register transfers share the random stream and follow ``cfg_clk``, so the result follows the clock ratio: it failed at 11 of 21 periods from 0.990 to 1.010 ns and passed at 1.176 ns, where it compared two runs of different traffic as well.
     - Serious
     - Each pass restores the random state before its core reset, idles through the clear window and writes every queue entry with one untrained block, and the replay's register transfers draw from a stream of their own and run while the core idles for a fixed number of cycles. The bench records the core inputs of both passes and fails when they differ in any cycle. Every comparison of the replay stays.
     - ``random`` seed 1 at every period from 0.990 to 1.010 ns in 1 ps steps and at 1.176 ns, the revision's three faults, and two faults of the bench that the premise check must catch (``runs/fast.rst``, ``runs/metal.rst``).
   * - F20
     - The outline moved with the netlist. The floorplan script sized the core from the cell area of the netlist that it was given, in rows of 0.27 um at 1.5:1, and inside the expected 2,350 to 2,380 um2 its choice flips from 308 to 309 rows at about 2,353 um2 (a 129.06 x 87.48 um die against 129.438 x 87.75 um). A new synthesis a few um2 larger or smaller would have moved the outline that the chip's floorplan was given.
     - Medium
     - The outline is sized once from the trial netlist and fixed in the derivative's settings and its specification: a 125.118 x 83.430 um core in a 129.438 x 87.750 um die (309 rows, 46.15% for the trial's 2,376.1 um2). The floorplan script takes it as given and stops when a netlist fills less than 45% or more than 47% of it.
     - The floorplan check of the derivative (``make north-layout-checks``: core outline and utilization on it), the settings with the outline a row taller (``north_outline``, ``make north-floorplan-bad``) and the derivative's netlist with 200 buffers added, which stops the floorplan at 47.85% (``north_netlist_outside``, ``make north-outline-bad``).
   * - F21
     - The fallback left no floorplan that could route. If ten columns did not route at 46%, the largest 1.5:1 core under the 11,500 um2 die goal (about 125.9 x 84.0 um) still read about 44.5% to 45% with the same ten columns, since three queue macros side by side need 84.16 um. The plan then had no routed database to sign off or hand over.
     - Medium
     - If no arrangement routes at 46% with setup nearly met, the 1.5:1 outline with the lowest utilization that routes is taken, and utilization and the die-area goal are listed open with their figures. No limit changes.
     - The arrangement runs to global route in ``runs/north.rst`` (``make north-arrangements``). The kept arrangement routed at 46.15% with no detailed-routing violation, so the fallback was not needed and ``signoff/pending`` is empty.
