Revision 2 in metal
===================

Revision 2 (``doc/revision.rst``) holds weak slots in mode 3 and reads ``ID`` as ``0x5342_020D``. We made it on release 1.2's routed kit-update database ``build/eco/10_eco.odb`` with spare cells alone, and routed only the changed connections, so that every mask above M5 and every base layer stays as released. ``doc/plan.rst`` derives the patch and the spare budget.

Patch
-----

``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch`` apply to copies of the released sources in ``build/metal/src`` (``make metal-src``). The patched RTL is synthesized with the base's synthesis script (``make metal-synth``) as the equivalence reference of sign-off, 15,335 cells against the base's 15,311. The layout patch is the table of pin moves in ``flow/metal_edits.txt``, applied by ``make metal``:

================== ==================== ======================================================================
Spare cell         Cluster              Function
================== ==================== ======================================================================
``nor2_0``         3                    ``mode3`` from the inverted outputs of ``core_ctrl[3:2]``
``nand2_0/1``      3                    ``hold_s`` complement from ``mode3`` and the weak flag
``inv_0/1``        3                    ``hold_s``
``ao22_0``         3                    ``pred_0`` complement: the guess's when slot 0 is held
``muxinv_0``,      3                    slot 0 override blocked when held
``nand2_2``
``nor2_1``,        3                    slot 1 override blocked when held
``inv_2``
``nor2_2``,        3                    ``rsp_taken[1]`` as ``guess_1 & live & ~pred_0`` when slot 1 is held
``ao22_1``
``buf_0/1``        2                    the two weak flags, next to their OAI21xp5 drivers
``nor2_0/1``,      0                    ``ID`` bit 9 set on an ``ID`` read
``inv_0``
``tiehi_0``        0                    ``ID`` bit 8: the ``ID`` select of its gate tied high
================== ==================== ======================================================================

The patch uses 18 of the 242 spare cells and leaves 224 (``make metal-spares``: clusters 0, 2 and 3 keep 18, 20 and 10, the other eight all 22). It changes 36 nets: 17 new ones, 14 existing signal nets that gain or lose a pin (``_02761_``, ``_02762_``, ``_02763_``, ``_02764_``, ``_06647_``, ``_06653_``, ``_06654_``, ``_06655_``, ``_06659_``, ``_06721_``, ``_06749_``, ``_08661_``, ``_08678_``, ``net2818``) and the five tie nets of the used spares. Every one of them was wired on M1 to M5 in the released DEF, which ``flow/metal.tcl`` checks before it removes their wires. The sign bits and the weak flags' buffered nets reach M6 and M7, so the patch taps and cuts one gate later, as the plan gives.

The final stage reads the spliced DEF, which carries no ``dont_touch``, so ``flow/metal_final.tcl`` sets the flags again before it writes the database, on every spare cell of the 11 clusters, used or not, and on the 22 tie nets. The base flow (``flow/spares.tcl``) leaves the 11 spare flops free only because the tree builder stops on a clock sink under ``dont_touch``. This database is past its clock tree, so its flops carry the flag as well, and no other cell or net does.

``make metal-dont-touch`` (``scripts/check_dont_touch.tcl``, run by the router) finds the spares by the prefix and cluster names of ``flow/settings.tcl`` and expects the 11 clusters of 22 cells that ``build/flow/reports/spares.txt`` gives. It fails on a spare cell or tie net without the flag and on a missing or extra spare, and it counts a spare as used by the rule of ``make metal-spares``. ``make metal-dont-touch-bad`` clears the flag on ``spare_3_nand2_0`` (used) and ``spare_10_inv_0`` (left) in a copy of the revision's database (``tests/cases/metal_dont_touch_missing``). The check on the databases that we ran it on:

================================ ============================================================
Database                         Check
================================ ============================================================
``build/metal/11_metal.odb``     ``PASS 242 spare cells in 11 clusters, 18 used and 224
                                 unused, all 242 and 22 tie nets under dont_touch``
release 1.4's stage, no flags    ``FAIL 242 spare cells without dont_touch (18 used, 224
                                 unused)`` with every name, and ``FAIL 22 tie nets missing or
                                 without dont_touch``
bad input                        ``FAIL 2 spare cells without dont_touch (1 used, 1 unused):
                                 spare_3_nand2_0 spare_10_inv_0``
================================ ============================================================

The stage with the flags writes ``11_metal.def`` and ``11_metal.v`` byte for byte as release 1.3 (sha256 beginning ``b9851819`` and ``908d0ecf``), and only the database differs.

Routing
-------

``flow/metal_route.tcl`` reads the edited DEF into a scratch session and turns the other 20,389 nets into special nets with their wires copied shape for shape (394,774 shapes), which the router takes as fixed. As special wires the clock nets lose their non-default spacing rule, so 227 temporary obstructions of the rule's extra spacing around their M2 to M5 shapes keep the new wires at that spacing. The 36 nets are then routed on M2 to M5 (4 to 7 s), the router's check finds no violation, and ``scripts/held_nets.py`` splices their wires into the edited DEF. The final stage reads the spliced DEF back and finds no open, dead end or violation.

.. image:: ../doc/metal.png
   :width: 300
   :alt: Revision 2's changed nets on the die, new nets red, rewired nets yellow, spare cells in use cyan

``doc/metal.png`` is drawn by ``make metal-picture`` (``flow/metal_picture.tcl``) from the revision's DEF: new nets red, rewired nets yellow, spare cells in use cyan. The long pair runs from the weak flags' buffers in the south band to cluster 3 in the west region, and the short nets at the south-west corner are the ``ID`` gates and the request wait of cluster 0.

- The changed nets take 348.6 um of wire: M2 8.8, M3 11.9, M4 195.2 and M5 132.7 um, with vias VIA12 to VIA45.
- ``make metal-check``: the other 20,389 nets and all text outside the nets section are byte-identical to the released DEF, and the changed nets use M1 to M5 only. A DEF with one held M2 wire moved by 36 nm fails it (``tests/cases/metal_held_moved``).
- ``make metal-masks`` compares the two GDS files layer by layer (XOR of the merged shapes and the labels). The masks that changed are M2, V1, V2, M3, V3, M4, V4 and M5. M1, V0, M6 to M9, V5 to V9, the pin and label layers and every base layer are unchanged. The released GDS with one M7 wire moved fails the comparison, and the same move on M3 passes it.
- Sign-off's frozen check (15 items) passed with ports, pins, pin order, outline, base layers and the clock tree kept, M6 to M9 and V5 to V9 unchanged, and 0 cells added, removed, resized or moved, 36 nets rerouted.

The first routed edit took the weak flags straight from their OAI21xp5 drivers to cluster 3, about 50 um west. Their slew then reached 465 and 419 ps at SS against the 320 ps limit, six slew misses that the released layout does not have. The spare buffers of cluster 2, beside those drivers, now drive the branch, and no slew or capacitance miss remains.

Timing of the touched paths
---------------------------

``make metal-timing`` extracts both layouts with the updated rules and times each mode and corner in a session of its own. Slack in ps, release 1.2's ECO against the revision, in mode ``func`` (none: the path does not exist in the released layout):

=============================================== ============== =============== ===============
Paths                                           SS             TT              FF
=============================================== ============== =============== ===============
setup, sum and stage 4 registers to ``rsp_*``   430.9 / 194.8  677.2 / 518.1   807.0 / 695.6
setup, all paths to ``rsp_*``                   312.1 / 194.8  429.2 / 428.2   495.2 / 489.1
hold, all paths to ``rsp_*``                    77.7 / 77.7    52.3 / 52.3     33.4 / 33.4
setup, ``core_ctrl`` to ``rsp_*``               none / 601.2   none / 785.0    none / 886.6
hold, ``core_ctrl`` to ``rsp_*``                none / 153.1   none / 102.2    none / 68.0
setup, register read path to ``reg_rdata[9:8]`` 1008.5 / 964.4 1062.6 / 1035.4 1091.2 / 1073.5
hold, register read path to ``reg_rdata[9:8]``  87.2 / 88.9    56.9 / 58.2     37.9 / 39.1
whole block, setup                              92.1 / 92.1    314.0 / 315.6   408.5 / 407.2
whole block, hold                               14.1 / 14.3    7.4 / 7.4       3.2 / 3.2
=============================================== ============== =============== ===============

The worst touched path runs from ``u_sum.sum_high[0][7]`` through the magnitude compare, ``spare_2_buf_0``, the slot 0 hold gate and select and the ``rsp_taken[1]`` logic into ``rsp_taken[1]``. It lost 236 ps at SS and kept 194.8 ps, so the block's worst path is still elsewhere. Hold into the response registers did not change, as the paths only grew longer. In mode ``shift`` the touched paths keep over 5.2 ns. This timing reads SS hold 1.4 ps above sign-off's (14.3 against 12.9 ps) and agrees on setup. No fix needed a cell.

Sign-off
--------

``signoff run --release`` on ``signoff/sylhet_bpu_metal.toml`` (``build/signoff/metal``, on the DEF that release 1.3 later rebuilt byte for byte) passed 29 checks and failed only ``record``, because the revision had no row in ``runs/signoff.csv`` yet. ``signoff run --record`` on the same database then wrote its 21 figures there and ended with SIGNOFF PASS (29 passed). With release 1.5's testbench, dont_touch stage and committed views, ``signoff run --record`` on the same DEF (``build/signoff/metal``) gave SIGNOFF PASS with 30 checks passed, ``rebuilt`` among them (the LEF and three models of ``views/metal`` equal to the views just built), and left every recorded figure as it was. ``make metal-figures`` prints every figure beside the release 1.2 ECO's. The figures that changed:

================================= ================= ==============
Figure                            Release 1.2 ECO   Revision 2
================================= ================= ==============
setup slack at SS, TT, FF (ns)    0.0924, 0.3157,   0.0924, 0.3138,
                                  0.4078            0.4083
hold slack at SS, TT, FF (ns)     0.0129, 0.0074,   0.0129, 0.0074,
                                  0.0032            0.0032
shift setup at SS (ns)            5.257             5.251
wire length (um), vias            146,844, 195,628  147,095, 195,913
wire capacitance (pF)             25.518            25.571
power (mW)                        126.983           126.987
mean ``clk`` arrival at SS (ps)   192.914           192.936
clock skew, port skew (ps)        32.75, 15.01      32.72, 14.99
synthesized cells                 15,311            15,335
cells added, resized, moved       1, 7,921, 1,033   0, 0, 0
nets rerouted                     9,502             36
coverage, lines and branches (%)  99.46, 97.09      99.46, 97.16
================================= ================= ==============

Cell area (2,718.9 um2), placed cells (19,057), the Vt mix (6.7% SLVT), IR drop, DRC (0) and every other figure are unchanged. Equivalence of the final netlist with the patched RTL's synthesis (``equiv``) and with the patched RTL (``rtl``) passed, and so did the patched testbench on the final netlist (``gatesim``, 24 items).

Own checks
----------

All of these passed on the revision (``make signoff-metal``), and each that judges failed on its bad input:

======================= ================================================================ ========================================
Check                   Result                                                           Bad input
======================= ================================================================ ========================================
``metal-check``         20,389 held nets equal, 36 changed nets on M1 to M5              held M2 wire moved 36 nm
``metal-masks``         8 masks changed, none held                                       M7 wire moved 144 nm
``metal-spares``        18 used, 224 left, every cell as released                        an unreadable spare, a lost cluster
``metal-equiv``         routed netlist equal to the revision's RTL, 18 spares kept in    mode input of a hold gate on the tie
``metal-scan-shift``    8 chains, 4,016 flops
``metal-four-state``    no unknown output from cycle *A* on, RTL and netlist
``metal-banned``        0 banned cells
``metal-vt-mix``        19,057 cells, 6.7% SLVT, as released
``metal-clock-report``  187 figures within 0.10 ps, 4,056 clock pins within 0.36 ps      a macro lead 1 ps larger
``metal-dont-touch``    242 spare cells and 22 tie nets under ``dont_touch``             flag cleared on a used and a left spare
``views-check``         141 items, every arc against sign-off's figures or extraction,   six cases
                        each input at its own drive and slew
``metal-faults``        three faults of revision 2's RTL fail the slot matrix, the       a harmless fault, a wrong expect line
                        mode 3 clear window and the replay; revision 2 passes
``metal-bench-faults``  the replay's check of its own premise fails on the second pass   -
                        shifted by one cycle and on release 1.3's start state
======================= ================================================================ ========================================

The clock comparison allows 0.4 ps. No clock cell or wire changed, but the new wires couple to 71 of the 247 clock nets in extraction, by up to 0.36 fF on one leaf net, and single clock pins moved by up to 0.36 ps at SS (0.02 ps on the mean).

Faults of the new bench checks
------------------------------

The patched bench against the released RTL failed in 7 runs, but each run stops at 20 errors. In the project's simulator, ``mode`` printed 4 lines of its mode 3 clear window and stopped in the trainings of the slot states, before the slot matrix, and ``random`` seed 1 stopped on ``ID`` reads and the model's comparisons of responses, before the mode 0 against mode 3 replay. ``make metal-faults`` (``tools/equiv.mk``, part of ``make signoff-metal``, 5 s) therefore gives each of those checks a fault of its own on revision 2's RTL, with the bench unchanged. The fault patch of ``eco/faults`` goes on a copy of ``build/metal/src`` in ``build/metal/faults/NAME``, touching only ``rtl/``, and the run of ``tests/cases/metal_fault_NAME/run.txt`` must fail with the line of its ``expect.txt``. The copy without a fault must first pass the same runs. Each run is the simulator's command of ``tools/equiv.mk`` on the copy's RTL, the model and the bench, given the copy's RTL, ``tb/models/*.sv``, model and bench, from the project root with the run's plusargs from ``eco/design.json`` and ``+period_ns=1.176`` last:

============================== ================================================================================ ========================
Fault (``eco/faults``)         Change on revision 2's RTL                                                       Run
============================== ================================================================================ ========================
``slot1_not_taken_never_held`` slot 1's hold also takes its direction, so a weak not-taken slot 1 is not held   ``+test=mode``
``mode3_lost_at_core_reset``   the hold comes from a mode 3 flag beside the core copy of CTRL, which the core    ``+test=mode``
                               reset clears as well, so after a core reset in mode 3 nothing is held
``held_miss_not_counted``      a weak slot resolved in mode 3 is not counted in MISPREDICTS                     ``+test=random +seed=1``
============================== ================================================================================ ========================

- ``slot1_not_taken_never_held``: 16 errors, 8 from the model and then 8 from the slot matrix, the first ``CTRL 0000000f, slot states 0 and 2, cond 10 guess 10: answered taken 00 override 10 weak 1, expected taken 10 override 00 weak 1``.
- ``mode3_lost_at_core_reset``: 9 errors, 4 from the model, 4 from the mode 3 clear window and 1 from the CTRL window that follows it (mode 3 to 0 with PREDICT 1 to 0). The first of the clear window is ``request A + 129 with cond 01 guess 00 in mode 3 answered taken 01 override 01 weak 1 on cleared tables, expected taken 00 override 00 weak 1``.
- ``held_miss_not_counted``: 13 errors, 12 reads of MISPREDICTS against the model and then the replay's ``register 5 reads 49 after the traffic in mode 3, 124 after the same traffic in mode 0`` (59 against 146 on release 1.3's bench, whose replay ran other traffic).

Over all 12 runs in the project's simulator, the slot 1 fault leaves the clear window and the replay silent (1 to 3 model errors in each ``random`` run), and the MISPREDICTS fault fails only the three ``random`` runs, by reads against the model, with ``mode`` and ``reset`` passing. The mode 3 flag fault cannot miss the replay's run, which begins with a core reset in mode 3: ``random`` seed 1 fails in that clear window (7 lines) and stops at 20 errors before the replay's comparisons, and ``reset`` fails in its own clear window in mode 3 (2 lines). The unfaulted copy passes both runs, and the target fails when a fault patch is replaced by a comment-only or an empty one, when an expect line is another check's, when a fault edits the bench, and when the unfaulted copy is built without ``eco/rtl.patch``.

Faults that came first to mind did not reach their check within the 20 errors. With slot 1 never held, ``mode`` stopped on model errors after 2 clear window lines and before the matrix. With slot 1 held by slot 0's weak flag, the matrix printed only errors 18 to 20. With the hold applied to the direction stored for training, ``random`` seed 1 stopped at 20 errors of MISPREDICTS and STATUS reads and of weak flags after ``theta`` moved, long before the replay. A fault for the replay must leave ``theta`` and the tables alone. Built with Verilator (``--binary --timing``) as sign-off builds the bench, release 1.3's ``random`` seed 1 ran other traffic than in the project's simulator (127 and 13 slot 0 overrides against 338 and 229), and the three faults still fail their checks: the same 16 errors in ``mode``, 2 clear window lines from *A* + 131 among 5 errors, and register 5 reading 93 against 259 after 8 reads against the model. The expect lines of the clear window and the replay therefore keep only the part that both simulators print, and the slot matrix prints the same in both. Any other change of the traffic can still use up the 20 errors first: in the project's simulator the check's first line is the 9th, 5th and 13th error of its run.

Premise of the replay
---------------------

Release 1.5 mends the replay of ``eco/tb.patch`` (``runs/fast.rst`` gives the cause and the diff). The bench now records the core inputs of both passes at every ``clk`` edge from the core reset on and fails when they differ in any cycle. ``make metal-bench-faults`` (``tools/equiv.mk``) shows that check failing on two faults of the bench alone, each a patch of ``eco/faults`` that may touch only ``tb/`` and must fail ``random`` seed 1 with the line of ``tests/cases/metal_bench_NAME/expect.txt``:

======================= ================================================================= =========================================
Fault (``eco/faults``)  Change on revision 2's bench                                      Error lines
======================= ================================================================= =========================================
``replay_shifted``      the second pass waits one ``clk`` edge before its traffic,        1, ``the replay's core inputs differ 209
                        driving nothing new                                               cycles after the core reset``
``replay_old_start``    the random state is restored after the pass's start, as release   1, ``the replay's core inputs differ 0
                        1.3 restored it after the clear sweep                             cycles after the core reset``
======================= ================================================================= =========================================

In both runs the premise check gives the only error line. An idle cycle changes no state, and in this run the other start's quiet blocks happened to leave the counters, STATUS and the program blocks equal, so without the premise check both faults would pass. On the mended bench ``make metal-faults`` still fails the slot matrix, the mode 3 clear window and the replay with their own lines, with the error counts above, and the copy without a fault passes (the replay drove the same inputs in both passes for 2,382 cycles, with 52 and 2 slot 0 overrides in mode 0 and mode 3).

Request wait after a configuration reset
----------------------------------------

A configuration reset of one ``cfg_clk`` cycle during a CTRL write drops ``cross_request`` at the edge at which ``cfg_rst`` falls, and the two falls reach ``clk`` through ``u_cfg_rst_sync`` and ``u_request_sync``. Where the request's synchronizer passed its fall one ``clk`` edge later, ``core_start`` took the cut write after the default, and the core's copy kept it until the configuration side's own re-send of the default landed. The sign-off bench is zero-delay and samples both falls at one edge, so it cannot show this. ``make crossing`` runs ``tb/crossing`` (added by ``eco/tb.patch``): ``bpu_regs`` with a synchronizer model that delays the request crossing or resolves its first stage one edge late, a one-cycle reset during a CTRL write of 0x2 at every phase of ``clk`` against ``cfg_clk``, and a check that the core's copy holds the default from the fourth ``clk`` edge after *X'* + 1 on. Trials with the cut write after the default:

=========================== ========= ============================= ======================
``clk``, request crossing   Phases    Revision 2 before the wait    With the wait
=========================== ========= ============================= ======================
1.176 ns, 0 ps later        118       0                             0
1.176 ns, 30 ps later       118       3                             0
1.176 ns, 60 ps later       118       6                             0
1.176 ns, 600 ps later      118       60                            0
1.176 ns, first stage late  118       118                           0
1.000 ns, 0 ps later        50        0                             0
1.000 ns, 30/60/600 ps      50 each   1, 3, 30                      0
1.000 ns, first stage late  50        50                            0
45 ns, 20-cycle reset       9 each    0                             0
=========================== ========= ============================= ======================

The RTL before the wait is kept as ``eco/faults/request_taken_after_reset.patch``, and ``make crossing-bad`` must fail on it with the cut write. Revision 2's RTL then gained the ``core_wait`` flop of ``doc/revision.rst``, and we made it in metal on the same released database, from cluster 0 at the south-west corner, about 15 um east of the register port's core side. Fifteen more pin moves in ``flow/metal_edits.txt``:

================== ======== ============================================================================
Spare cell         Cluster  Function
================== ======== ============================================================================
``flop_0``         0        ``core_wait``, whose QN stays the scan input of ``u_train.alias_count[4]``
``oai22_0``        0        its D, ``core_cfg_rst | core_wait & core_request``, from the inverted
                            outputs of the two synchronizers (``_02794_`` on B1 and B2, ``_02796_``)
``inv_1``          0        ``core_request`` from the request synchronizer's QN
``nand2_0``        0        the complement of ``core_take``, which replaces the request's QN on the
                            ``core_start`` NOR4 (``_18161_``) and the ``core_ack`` AOI211 (``_26378_``)
================== ======== ============================================================================

The flop keeps its clock, scan enable and place in the chain. The patch now uses 22 of the 242 spare cells (cluster 0 keeps 14, the others as above) and changes 42 nets: the 36 above, the new ``metal_wait_next``, ``metal_request`` and ``metal_take_n``, and ``_02794_``, ``_02796_`` and ``spare_0_flop_0_qn``. The six nets of the wait take 57.1 um of wire, 50.0 um of it on M4, and the router's check found no violation.

``signoff run --record`` on the new ``build/metal/11_metal.def`` (``build/signoff/metal``) gave SIGNOFF PASS with 30 checks passed, ``mutants`` and ``gatesim`` among them. The figures that moved, against the revision's recorded run of release 1.6:

=========================== =============== ===============
Figure                      Release 1.6     With the wait
=========================== =============== ===============
setup slack at SS (ns)      0.092443        0.092443
hold slack at FF (ns)       0.003196        0.003197
synthesized cells           15,335          15,310
timed endpoints             20,912          20,914
wire length (um)            147,095         147,146
=========================== =============== ===============

The new logic's own paths in mode ``func``, from the run's ``sta.tsv``:

=========================== ================ ================ ================
Endpoint                    SS               TT               FF
=========================== ================ ================ ================
``spare_0_flop_0/D`` setup  +962.0 ps        +1,018.7 ps      +1,049.6 ps
``spare_0_flop_0/D`` hold   +70.8 ps         +45.6 ps         +29.3 ps
``core_ack`` D setup        +794.2 ps        +899.1 ps        +959.8 ps
``core_ack`` D hold         +74.0 ps         +49.5 ps         +32.4 ps
=========================== ================ ================ ================

Every own check of ``METAL_CHECKS`` passed on the new database, each against its bad input, ``metal-figures`` aside, which needs the ECO's sign-off run and was run after it (below). ``make crossing`` gives 885 trials with no failure on revision 2's sources, and ``make crossing-bad`` 271 failures with the request fault. ``make metal-equiv`` proves the routed netlist equal to the mended RTL with 22 spares kept. Against revision 2's RTL without the wait the checker found no relation between the registers and gave no answer (exit 2), so that netlist is not shown equal to the old RTL either.

Not covered
-----------

- Sign-off's deck reads 36 of the die's 117 windows, as on every layout of the block.
- The two mutant survivors (28 and 98) are those of the base (``runs/mutants.rst``).

Every sign-off figure
---------------------

The table below was generated by ``make metal-figures`` (``scripts/signoff_figures.py``) from the
ECO's sign-off run and the revision's recorded run with the request wait (``build/signoff/eco`` and
``build/signoff/metal``), and is copied here unchanged.

===================================== =============== ==========
figure                                release 1.2 ECO revision 2
===================================== =============== ==========
verdict                               PASS            PASS
``bench_predictions_per_kcycle``      1000            1000
``bench_min_predictions_per_kcycle``  1000            1000
``bench_max_predictions_per_kcycle``  1000            1000
``bench_trainings_per_kcycle``        1000            1000
``bench_min_trainings_per_kcycle``    1000            1000
``bench_max_trainings_per_kcycle``    1000            1000
``bench_responses_per_kcycle``        778             778
``bench_min_responses_per_kcycle``    778             778
``bench_max_responses_per_kcycle``    778             778
``bench_redirects_per_kcycle``        44              44
``bench_min_redirects_per_kcycle``    44              44
``bench_max_redirects_per_kcycle``    44              44
``bench_mispredict_pct``              18.97           18.97
``bench_min_mispredict_pct``          18.97           18.97
``bench_max_mispredict_pct``          18.97           18.97
``bench_window_start_ns``             2535.73         2535.73
``bench_min_window_start_ns``         2535.73         2535.73
``bench_max_window_start_ns``         2535.73         2535.73
``bench_window_end_ns``               7240.16         7240.16
``bench_min_window_end_ns``           7240.16         7240.16
``bench_max_window_end_ns``           7240.16         7240.16
``bench_cycles``                      6312            6312
``bench_min_cycles``                  1605            1605
``bench_max_cycles``                  88293           88493
``rtl_simulation_s``                  1.548           1.794
``lines_percent``                     99.458          99.4638
``branches_percent``                  97.093          97.1591
``mutants_percent``                   96.6667         96.6667
``control_mutants_percent``           95              100
``synth_cells``                       15311           15310
``logic_cells``                       15301           15300
``registers``                         4005            4006
``crossings``                         171             171
``cells_added``                       1               0
``cells_removed``                     0               0
``cells_resized``                     7921            0
``cells_moved``                       1033            0
``nets_rerouted``                     9502            42
``die_area_um2``                      11379.4         11379.4
``die_width_um``                      87.804          87.804
``die_height_um``                     129.6           129.6
``core_area_um2``                     10458.9         10458.9
``core_width_um``                     83.484          83.484
``core_height_um``                    125.28          125.28
``placed_cells``                      19057           19057
``cell_area_um2``                     2718.86         2718.86
``macro_area_um2``                    5290.21         5290.21
``utilisation_pct``                   77.5582         77.5582
``wire_length_um``                    146844          147146
``vias``                              195628          195958
``wire_length_M1_um``                 0               0
``wire_length_M2_um``                 19641.8         19612.7
``wire_length_M3_um``                 40187           40163.1
``wire_length_M4_um``                 20577.6         20801.2
``wire_length_M5_um``                 27445.7         27576.3
``wire_length_M6_um``                 22206.1         22206.1
``wire_length_M7_um``                 16786.2         16786.2
``wire_length_M8_um``                 0               0
``wire_length_M9_um``                 0               0
``wire_length_Pad_um``                0               0
``router_violations``                 0               0
``power_mw``                          126.983         126.987
``internal_power_mw``                 94.8899         94.8907
``switching_power_mw``                2.98202         2.98502
``leakage_power_mw``                  2.61154         2.61154
``clock_power_mw``                    2.10494         2.10514
``sequential_power_mw``               2.56052         2.56071
``combinational_power_mw``            1.59329         1.5966
``macro_power_mw``                    120.725         120.725
``pad_power_mw``                      0               0
``workload_ns``                       7422.44         7422.44
``workload_energy_nj``                942.528         942.556
``ir_drop_pct``                       1.07114         1.07114
``ir_drop_mv``                        7.498           7.498
``drc_violations``                    0               0
``drc_stock_markers``                 31642           31644
``wire_capacitance_SS_pf``            25.5175         25.5842
``wire_capacitance_TT_pf``            25.5175         25.5842
``wire_capacitance_FF_pf``            25.5175         25.5842
``setup_slack_func_SS_ns``            0.092443        0.092443
``hold_slack_func_SS_ns``             0.012901        0.012719
``setup_slack_func_TT_ns``            0.315717        0.313808
``hold_slack_func_TT_ns``             0.00738         0.00738
``setup_slack_func_FF_ns``            0.407832        0.408194
``hold_slack_func_FF_ns``             0.003203        0.003197
``setup_slack_shift_SS_ns``           5.25692         5.25042
``hold_slack_shift_SS_ns``            0.012901        0.012719
``setup_slack_shift_TT_ns``           5.49642         5.49261
``hold_slack_shift_TT_ns``            0.00738         0.00738
``setup_slack_shift_FF_ns``           5.62765         5.62557
``hold_slack_shift_FF_ns``            0.003203        0.003197
``period_ns``                         1.176           1.176
``period_clk_ns``                     1.176           1.176
``period_cfg_clk_ns``                 5               5
``setup_slack_ns``                    0.092443        0.092443
``hold_slack_ns``                     0.003203        0.003197
``clock_arrival_cfg_clk_func_SS_ns``  0.0563989       0.0563969
``clock_arrival_clk_func_SS_ns``      0.192914        0.192948
``clock_arrival_cfg_clk_func_TT_ns``  0.0424644       0.0424629
``clock_arrival_clk_func_TT_ns``      0.148579        0.148606
``clock_arrival_cfg_clk_func_FF_ns``  0.0349874       0.0349861
``clock_arrival_clk_func_FF_ns``      0.125362        0.125384
``clock_arrival_cfg_clk_shift_SS_ns`` 0.0563989       0.0563969
``clock_arrival_clk_shift_SS_ns``     0.192914        0.192948
``clock_arrival_cfg_clk_shift_TT_ns`` 0.0424644       0.0424629
``clock_arrival_clk_shift_TT_ns``     0.148579        0.148606
``clock_arrival_cfg_clk_shift_FF_ns`` 0.0349874       0.0349861
``clock_arrival_clk_shift_FF_ns``     0.125362        0.125384
``clock_latency_ns``                  0.192914        0.192948
``clock_skew_ns``                     0.032753        0.032696
``port_skew_ns``                      0.0150148       0.0149812
``clock_slew_ps``                     27.72           27.722
``timed_endpoints``                   20912           20914
``exceptions``                        5               5
``excepted_endpoints``                284             284
``max_delays_ns``                     11.176          11.176
``all_levels_cells``                  15301           15300
===================================== =============== ==========
