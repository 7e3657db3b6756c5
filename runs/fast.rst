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
