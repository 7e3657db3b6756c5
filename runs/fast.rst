1 GHz grade
===========

The grade (``sylhet_bpu_fast``, ``doc/fast.rst``) is revision 2's RTL synthesized and laid out again on the updated kit at a 1.000 ns ``clk``, in release 1.3's outline with every pin where release 1.3 has it. ``make fast`` builds it in ``build/fast`` from the base's stage scripts, with ``flow/fast_settings.tcl`` read after ``flow/settings.tcl``, and ``make signoff-fast`` signs it off with the grade's own checks. ``doc/plan.rst`` derives the budgets.

Trial
-----

The trial took the base's settings unchanged, apart from the updated kit, the 58-step core and release 1.3's south pins (``build/fast_trial``, 4 threads).

Synthesis at 1.0 ns on the updated Liberty gives 15,116 cells (4,005 registers), SLVT 0.7% of them, and 2,376.4 um2 of cells after the scan swap, so the floorplan reads 45.98% in the fixed core, inside the 45% to 47% window. The dont-use list of the grade adds the xp33 cells and every SLVT flop, latch and clock gate to the base's bars, each with its reason in ``flow/fast_settings.tcl``.

Global route has no overflow (the first routes overflowed 2,684 gcell edges and the repair cleared them), 190,028 um of routes, and these worst slacks at SS on estimates, against the base's global route at 1.176 ns on the installed kit:

=================== ========== ============== ===================
Group               Base       Same netlist   Trial, synthesized
                    1.176 ns   1.0 ns (est.)  at 1.0 ns
=================== ========== ============== ===================
History loop        +88.0      -139           +43.2
Monitor             +109.5     -118           +48.7
Sum                 +129.5     -98            +37.3
Checkpoint          +75.0      -152           +45.0
Index               +372.8     +146           +152.8
Lane                +620.8     +394           +495.6
Response            +374.3     +147           +154.9
Register port in    +2,351.7   +2,351.7       +2,238.0
Register port out   +2,807.9   +2,807.9       +2,769.4
=================== ========== ============== ===================

Synthesis at the clock on the updated Liberty took 140 to 200 ps out of every register group at once, so no group needed SLVT swaps or an RTL change to meet. The worst path of the trial lay outside the groups, on a port: ``res_valid`` reached the read enable of ``u_queue.gen_train[0]`` through three hold buffers (``hold3665``, ``hold3666``, ``hold4059``, 360 ps) and kept +16.1 ps. That is the class of hold cells at the macro inputs, which the runs below work at.

The regions between the columns hold 1,372.7 um2 in the west region (60.1% of its rows), 297.9 and 327.1 um2 in the channels (41% and 45%) and 174.9 um2 in the east gap (41.5%), close to the base's.

.. image:: fast_trial.png
   :width: 300
   :alt: The trial at global route, cells coloured by unit

The picture (``runs/fast_trial.png``) was drawn by ``flow/picture.tcl`` from the trial's DEF at global route.

Runs
----

Each run changed one thing against the one above it and went to detailed routing unless named. Slack in ps at SS (setup) and FF (hold), on the flow's extraction once routed.

===================================================== ================== ================== =================== ========== =====================================================================
Run                                                   Settings           Global route setup Routed setup / hold Hold cells Sign-off timing
===================================================== ================== ================== =================== ========== =====================================================================
1 first layout, south pins by the pin placer          lead 10, margin 0  +26.2              +51.6 / +3.1        816        setup +50.4, hold +3.1; 60 pins off release 1.3
2 table lead 30                                       lead 30            +101.4             +135.1 / +3.4       788        not run; pins as run 1
3 release 1.3's south pins                            lead 30            +3.7               +26.7 / +3.3        788        not run
4 setup margin 25 ps                                  lead 30            +42.9              not routed          -          not run
5 table lead 20                                       lead 20, margin 25 +47.5              +64.8 / +3.2        684        hold FF -6.7 (14 ends); clock report: 5 tables 30.7 to 40.4 ps early
6 hold 15 ps earlier at core data inputs              as 5               +57.2              +76.2 / +3.4        790        hold FF -2.5 on 3 scan inputs
7 the same at scan and register inputs                as 5               +27.9              +41.1 / +3.3        884        setup +36.3, hold +3.0
8 table lead 10                                       lead 10, margin 25 +20.0              +26.0 / +3.1        962        setup +26.1, hold +2.0; clock report: 2 tables 38.2 and 49.8 ps early
9 macro buffers no higher than the grandparent (kept) lead 10, margin 25 +58.6              +69.1 / +3.2        815        setup +75.8, hold +1.6; clock report passes
10 table lead 20 with 9's levels                      lead 20, margin 25 +42.8              +60.3 / +3.1        816        not run; leads 6 to 22 ps on estimates
===================================================== ================== ================== =================== ========== =====================================================================

- Pins. The first runs left the south pins to the pin placer, which put 60 of them elsewhere than release 1.3. ``flow/fast_south_pins.txt`` now holds release 1.3's south pins (written from its DEF by ``make fast-pin-file``), and the floorplan places each there with its status. ``make fast-pins`` compares all 182 pins of the grade's DEF with release 1.3's, and fails on the grade's DEF with ``cfg_clk`` moved by one M5 track (``make fast-pins-bad``).
- Setup margin. The repair stops at 0 ps, so the groups came out of global route anywhere from +4 to +100 ps, whichever way the repair went. With 25 ps of margin every group met +42 ps or more at global route for 1.7 points more SLVT.
- Larger macro lead. A lead of 20 ps (30 ps in a first try) over the fold registers took the table macros' hold cells down and the history loop up, because those hold cells load the fold registers' outputs. Routed and extracted, though, five tables were clocked 31 to 40 ps ahead of their feeders at SS, outside the clock report's 30 ps window. With the buffer hung no higher than the grandparent of the nearest leaf, a 20 ps aim reached only 6 to 22 ps on estimates and saved one hold cell, so the grade keeps the base's 10 ps.
- Macro buffers three levels up. Even at 10 ps, two tables whose buffers hung three levels above their leaf read 49.8 and 38.2 ps early once routed, against 8.3 and 8.2 ps on the placement estimates that chose them. The grade allows the parent and grandparent only (``macro_clock_levels``), and every macro then lies between -8.8 and +14.8 ps at SS.
- Hold at the ports. Sign-off failed hold at FF by 6.7 ps from ``rdr_ftq_idx[0]`` into ``u_queue.gen_checkpoint[2]``'s read address, 14 endpoints in all, where the flow read +5.0 ps. Sign-off counts the port delays from the register nearest each corner's own mean clock arrival (``u_history.gen_segment[11].pairs[24]`` at FF), the flow from one register for both of its corners (``s2_guess_only``), 11.7 ps later at FF. The flow's constraints now repair hold at every input against arrivals 15 ps earlier (``constraints/fast_flow.sdc``). The next run failed by 2.5 ps on three scan inputs, which the first version had left out, and with them in, sign-off met hold.

Sign-off
--------

``signoff run --record`` on the kept layout (run 9) gives every figure below, with release 1.3's base and revision 2 from their recorded runs. Its timing, layout, power, IR, DRC, LVS, equivalence, crossing and structure checks pass. The bench, gate-level, coverage and mutant checks fail on ``random`` seed 1 alone and are open in ``signoff/pending`` (next section). Path groups are the flow's at global route, where the base's ran at 1.176 ns on the installed kit.

======================================= ========================== ===================== ==========================
Figure                                  Release 1.3 base           Revision 2            1 GHz grade
======================================= ========================== ===================== ==========================
setup at SS, TT, FF (ps)                +153.1, +365.6, +443.8     +92.4, +313.8, +408.3 +75.8, +202.5, +270.9
hold at SS, TT, FF (ps)                 +8.9, +7.3, +2.4           +12.9, +7.4, +3.2     +15.5, +7.4, +1.6
shift setup at SS (ns)                  +5.36                      +5.25                 +5.26
history, monitor at global route (ps)   +88.0, +109.5 (1.176 ns)   -                     +63.4, +80.0
sum, checkpoint at global route (ps)    +129.5, +75.0              -                     +83.0, +69.4
index, lane at global route (ps)        +372.8, +620.8             -                     +247.7, +502.6
response, register port in and out (ps) +374.3, +2,351.7, +2,807.9 -                     +165.3, +2,237.1, +2,769.6
cell area routed (um2)                  2,660.75                   2,718.86              2,709.17
synthesized, placed cells               15,311, 19,056             15,335, 19,057        15,116, 18,604
hold cells, at macro inputs             896, 500                   897, 500              815, 455
SLVT share of the routed cells          6.7%                       6.7%                  4.7%
utilization at the floorplan, routed    45.44%, 51.5%              45.44%, 52.6%         45.98%, 52.4%
mean clk arrival at SS, skew (ps)       191.2, 33.0                192.9, 32.7           188.2, 36.9
port skew (ps)                          15.6                       15.0                  14.1
power (mW), of it macros                126.79, 120.71             126.99, 120.73        149.05, 141.62
IR drop, worst rail                     1.06%                      1.07%                 1.30%
wire length (um), vias                  146,027, 193,790           147,095, 195,913      147,010, 196,299
DRC markers judged, router violations   0, 0                       0, 0                  0, 0
======================================= ========================== ===================== ==========================

Setup at SS is the worst path of the whole block, and the grade keeps +75.8 ps on it with 1.000 ns. Hold at FF is the thinnest margin of the three levels, +1.6 ps from ``s5_fields[135]`` into ``u_queue.gen_train[2]``, a macro input whose typical view asks 50 ps of hold. The flow read the block's worst hold at +3.2 ps, so its 3 ps floor started no repair there.

Own checks
----------

``make signoff-fast`` runs these after sign-off, each to the end. Each that judges failed once on its bad input (the base's bad inputs serve the checks that the grade shares with it):

================================ ====================================================================== ===============================================
Check                            Result on the grade                                                    Bad input
================================ ====================================================================== ===============================================
floorplan and scan (``check``,   45.98%, keep-outs, pin sides, west order, macro orientation, 8 chains  the base's test of the check
``final-check``)                 of 4,016 flops, routing layers
pins (``fast-pins``)             182 pins equal to release 1.3's, shape, layer, place and status        ``cfg_clk`` moved one M5 track
banned cells (``fast-banned``)   0 xp33 and 0 SLVT sequential instances of 76,818, spares included       the base's planted cell
Vt mix (``vt-mix``)              4.7% SLVT of 18,604 cells                                              -
clock report (``clock-report``)  20 macros within -8.8 to +14.8 ps of their feeders at SS               -
hold cells (``layout-figures``)  815, at most 1,000, 455 at macro inputs                                 a bound of 10
power and area by class          ``build/fast/reports/layout_figures.rst``                              -
correlation                      flow less sign-off -0.0 ps median setup, worst 300 ends -0.3 ps        -
equivalence (``equiv``)          routed netlist equal to revision 2's RTL                               one XOR made an XNOR
scan shift                       8 chains on the placed and routed netlists                             a broken chain, a stuck enable
four-state                       no unknown output from cycle *A* on, RTL and netlist                   the base's unreset flop
views (``views-check``)          FAIL, ``scan_in[4]`` setup 3.01 ps against 3 ps (below)                five cases
================================ ====================================================================== ===============================================

Testbench replay near 1 GHz
---------------------------

The grade's bench runs the crossing tests (``random``, ``reset``, ``regs``, ``mode`` and ``powerup``) at 0.996 ns, which moves each ``cfg_clk`` edge by 4 ps against ``clk`` and meets 249 offsets in the cycle, where 1.000 ns meets one (``doc/plan.rst``). The register channel's request then took 19 or 20 ``clk`` cycles to its acknowledge, against 19 always at 1.000 ns, and a CTRL write reached the core 6 or 7 cycles after ``reg_req`` rose. Sign-off appends ``+period_ns=1.0`` after a run's own plusargs, and the run's first value wins (its log reads ``SIGNOFF clock clk 0.996000``).

``random`` seed 1 fails there, and also at 1.000 ns, on the RTL and on both netlists::

    ERROR at 9938.686 ns, core cycle 9979: STATUS reads 001b0d00 after the traffic in mode 3, 001a0d00 in mode 0

Its last task replays the same traffic from a core reset in mode 0 and in mode 3 and expects equal counters, STATUS and trained directions. The testbench restores its random state only after the clear sweep and ``settle``, so the 141 requests of the sweep differ between the passes, and twelve of them (cycles *A* + 129 to *A* + 140) are predicted blocks that stay in the queue. The replay's unusual resolutions (``knob_odd`` = 12) name such entries, and the block then trains the stale block, as the interface allows. At 1.000 ns three resolutions of the replay (traffic cycles 14, 45 and 55) trained different stale blocks in the two passes, and the monitor counted one alias more in mode 3. The core inputs of the replay were equal cycle for cycle, ``ac`` was final 360 cycles before STATUS was read, and the same failure came with both passes in mode 0, so the hold takes no part. The model follows the block through both passes with no error.

The random stream is also shared with the register transfers, which follow ``cfg_clk``, so the outcome depends on the clock ratio:

=================================================== ========= ==============================================
``clk`` period (ns)                                 Result    Failing check
=================================================== ========= ==============================================
0.990                                               fail      no slot 0 override held back (no override in either pass)
0.991, 0.992                                        fail      program block 10 differs
0.993, 0.994, 0.997, 0.998, 1.004 to 1.009          pass
0.995, 0.996                                        fail      STATUS 001b0d00 against 001a0d00
0.999 to 1.001                                      fail      STATUS 00560d00 against 00550d00
1.002, 1.003                                        fail      MISPREDICTS 310 against 312
1.010                                               fail      program block 9 differs
0.9, 1.1, 1.176                                     pass
=================================================== ========= ==============================================

A scratch copy of the testbench that writes every queue entry with one untrained block before each pass passed at every period above. The released testbench is locked (``eco/tb.patch``), so the run stays in the grade's design file at 0.996 ns as a failing run, and the bench, gate-level runs, coverage and mutants of ``sylhet_bpu_fast`` are listed in ``signoff/pending``. Without seed 1, coverage read 99.46% of lines and 97.16% of branches and the mutant check caught 28 of 30 and 19 of 20 (survivors 16, 28 and 98); that run is no sign-off of the grade. The other eleven runs pass on the RTL and on the synthesized and routed netlists.

Views
-----

``make views VIEW_SOURCE=fast`` writes the grade's GDS, LEF, netlists, Liberty and SPEF at ss, tt and ff, and its SDC into ``build/views_fast``, from ``build/fast/9_final`` with the grade's constraints (``constraints/fast_views.sdc`` leaves out the flow's 15 ps hold margin at the inputs). ``make views-check VIEW_SOURCE=fast`` fails one item, counted twice:

- ``scan_in[4]`` setup at ss: the model is 3.01 ps from sign-off's figure, against the 3 ps bound. Both timers agree on the path (arrival 700.24 ps, required 1,101.66 to 1,101.69 ps). The port drives a hold buffer (``input1833``, HB3xp67), so its own drive is 4.4 ps at 14.3 ps of slew, where the check allows every data port the median drive of 2.3 ps.

The first run failed 10 items, on two causes that lay in the router's timer, not in the layout:

- The router timed the inputs of a gate that carry one signal as switching together, which took 4.5 ps off the hold of ``rdr_ftq_idx[4]`` into ``u_queue.repair_valid`` (arc ``_27263_``, OA331x1, 14.75 ps against sign-off's 19.21 ps). The views' sessions now take a gate's inputs one by one, as sign-off does (``tools/layout.tcl``).
- On net ``macro_clock_18`` (0.39 fF of wire to two 25 fF macro clock pins) the router's delay calculator, the only one it takes, read 43.4 fF of effective load where OpenROAD and sign-off read 50.3 fF, so ``res_ftq_idx[1]`` read 1.6 to 1.95 ps of hold below sign-off at the three corners. The port arcs on sign-off's SPEF are now timed by OpenROAD (``ARC_TIMER``).

Timed on sign-off's extraction, the grade's port arcs now agree with sign-off's report within 0.04 ps at every corner, and revision 2's within 0.04 ps as well, where the router had read up to 0.34 ps. Revision 2's views pass every item, and all five bad inputs fail as expected on both.

Not covered
-----------

- The grade is not signed off: the bench, gate-level, coverage and mutant checks stand open on the locked testbench's replay.
- ``make views-check VIEW_SOURCE=fast`` fails on ``scan_in[4]`` setup by 0.01 ps over its 3 ps bound, above. The check's one drive for every data port does not fit a port that drives a hold buffer.
- Hold at FF is +1.6 ps in sign-off, so the chip's flat timing, which reads a block's hold a few ps worse than the block alone, needs margin at the grade's inputs.
- The flow picks its port reference for both corners at once, and sign-off for each corner alone, which the 15 ps input margin covers. The margin adds hold cells at the inputs (run 7 against run 6: 94 more).
- The larger macro clock lead did not take the macro-input hold cells away: 455 remain.
- The cell count, 18,604 placed, stays far below the 50,000 of the estimate, and no ``[[rebuilt]]`` view is listed.
