North-edge derivative
=====================

The derivative (``sylhet_bpu_north``, ``doc/north.rst``) is revision 2's RTL synthesized and laid out again on the updated kit at 1.176 ns, in an outline whose long side and core-side pins face north. ``make north`` builds it in ``build/north`` from the base's stage scripts with ``flow/north_settings.tcl`` read after ``flow/settings.tcl``, ``make north-arrangements`` runs the arrangements below to global route, and ``make signoff-north`` signs it off with its own checks. ``doc/plan.rst`` derives the outline, the columns and the pins.

Trial and outline
-----------------

Synthesis of revision 2 at 1.176 ns on the updated Liberty gives 15,077 cells (4,005 registers) and 2,376.1 um2 of cells after the scan swap. Sized at 46% in whole rows and sites at 1.5:1, that gives a core of 125.118 x 83.430 um (309 rows, 46.15%) and a die of 129.438 x 87.750 um, 11,358.2 um2. The outline is fixed in ``flow/north_settings.tcl`` from here on, and the floorplan stops on a netlist outside 45% to 47% of it (``make north-outline-bad``: the same netlist with 200 unconnected x24 buffers reads 47.85% and stops).

Arrangements
------------

Every arrangement stands ten columns of at most two macros on the south edge, the edge columns facing inward and the others back to back in pairs, on the fixed outline and the trial netlist, with the core-side pins north and the south pins under the channel that the arrangement marks. Each runs to global route (``make north-arrangements``, ``build/north/arrangement_NAME``) and is judged on overflow, the worst SS slack of each path group on the global route's estimate, wire length, the cell area and density of each region (``scripts/region_area.py``) and the picture (``runs/north_NAME.png``, drawn by ``flow/picture.tcl`` from the run's global-route DEF). Overflow counts the gcell edges over the adjusted capacity after the repair at global route, which holds back 25% of every layer's tracks.

We designed them in this order, each from what the one before showed. The first round ran at 4 threads, on the base's macro clock buffers:

- ``even``: five channels of 8.22 um, the queue columns in the middle pairs, checkpoints 0 and 1 in one column facing the central channel, the training fields on top. Setup met everywhere, but the overflow gathered on M6 over and beside the checkpoint column (x 45 to 60 um, y 25 to 45 um). M6 is the only horizontal layer over the macros, and its capacity there falls to one or two tracks a gcell where the macro grids' M6 straps and their M5 to M8 stacks stand.
- ``split``: an east and a west group around a central channel of 15.6 um under the history, the four others 6.3 to 6.6 um wide, set from the strap positions. Wire fell by 4% and the overflow halved, still over the checkpoint column, whose two checkpoints at the column's foot sent their buses up and across it.
- ``checkpoints_up``: the three checkpoints on top of their columns, next to the north band where the history lies. The cluster over the checkpoints went, and what was left stood at the feet of the training-field columns that faced away from the central channel (x 40 and 85 um, y 15 to 25 um).
- ``fields_centre``: the training-field pair of the west group turned to face the central channel. One edge was left after repair, beside training field 1, which still faced the fourth channel.
- ``by_unit``, ``fields_centre_up`` and ``fields_east_channel``: all checkpoints west of the centre and all training fields east of it, checkpoint 2 at the foot of its column, and the fourth channel widened to 7.8 um from the central one. None did better than ``fields_centre`` in that round.

We kept ``fields_centre`` from that round. The table gives every arrangement again, run at 8 threads, the thread count of the build, with the settings of the kept build (its macro clock buffers, below). The spread between the two rounds is as large as the differences between the last four arrangements: ``fields_centre`` read +115.4 ps at 4 threads and +9.4 ps at 8 on the base's clock buffers, and ``by_unit`` went from 11 edges to 1. The two clusters that the first three pictures showed do not come back in any run of the later four. ``by_unit`` reads best in this repeat, with 1 edge, +136.6 ps and 3% less wire than ``fields_centre``, and was not taken to detailed routing, because ``fields_centre``, by then routed with no violation and signing off, stands inside the same spread. Every register-port group reads +2,206 to +2,305 ps in and +2,739 to +2,801 ps out. The channels are given from the west, the central one third.

======================= ====== ======= ======= ====== ========== ====== ====== ======== ======== ========= ===================
Arrangement             Setup  History Monitor Sum    Checkpoint Index  Lane   Response Overflow Wire (um) Channels (um2)
======================= ====== ======= ======= ====== ========== ====== ====== ======== ======== ========= ===================
``even``                +125.1 +135.2  +307.2  +125.1 +144.3     +355.7 +697.9 +367.3   26       188,397   323 343 370 348 330
``split``               +61.8  +83.4   +144.1  +61.8  +98.2      +306.4 +702.9 +342.5   12       184,839   225 242 757 271 232
``checkpoints_up``      +123.3 +131.6  +220.2  +147.5 +165.7     +346.0 +675.4 +368.1   3        184,897   223 256 736 263 234
``fields_centre``       +117.8 +117.8  +176.8  +151.8 +131.8     +310.8 +725.3 +364.2   3        186,784   220 247 748 261 226
``by_unit``             +136.6 +170.9  +144.8  +180.0 +195.4     +387.4 +686.5 +323.0   1        181,172   224 257 760 271 228
``fields_centre_up``    +78.0  +149.5  +138.9  +129.9 +163.2     +380.3 +689.3 +398.7   6        185,149   219 251 740 259 225
``fields_east_channel`` +70.1  +70.1   +79.6   +111.7 +94.8      +236.4 +722.7 +341.6   5        189,465   224 252 691 322 228
======================= ====== ======= ======= ====== ========== ====== ====== ======== ======== ========= ===================

The worst path of each group on the kept arrangement (``reports/groute_group_paths.txt``)::

    history         117.8  u_history.ptr[4]$_SDFF_PP0_/QN -> u_history.gen_fold[12].value[1]$_SDFFE_PP0P_/D
    monitor         176.8  u_train.write_rows[82]$_SDFF_PP0_/QN -> u_train.monitor_long$_SDFFE_PP0P_/D
    index           310.8  u_regs.core_ctrl[2]$_DFFE_PP_/QN -> gen_table[2].u_table.u_ram.u_macro/raddr_in[2]
    lane            725.3  gen_table[1].u_table.u_ram.u_macro/rdata_out[48] -> gen_table[1].u_table.counters[0]$_SDFF_PP0_/D
    sum             151.8  gen_table[6].u_table.counters[3]$_SDFF_PP0_/QN -> u_sum.sum_high[0][7]$_SDFF_PP0_/D
    checkpoint      131.8  u_history.ptr[4]$_SDFF_PP0_/QN -> u_queue.staging[136]$_SDFF_PP0_/D
    response        364.2  rsp_override[0]$_SDFF_PP0_/QN -> rsp_override[0]
    register_in    2228.8  reg_write -> u_regs.cfg_state[0]$_DFFE_PP_/D
    register_out   2770.0  u_regs.reg_rdata[18]$_DFFE_PP_/QN -> reg_rdata[18]

In every arrangement the tightest groups are the history loop, the checkpoint staging, the sum and the monitor, whose registers lie in the north band and in the channels beside it, and the index, lane, response and register-port groups keep +236 ps or more. In the kept picture the history fills the west half of the band and the trainer the east half, the register port and the queue logic stand in the central channel above the south pins, and the table lanes fill the four narrow channels.

.. image:: north_fields_centre.png
   :width: 420
   :alt: The kept arrangement at global route: ten columns on the south edge, history west and trainer east in the north band

Flow runs
---------

The kept arrangement then ran through the whole flow at 8 threads in ``build/north``. Run 2 is the clean rebuild that sign-off judged, after a first build of the same settings had shared its folder with another make and left a GDS of run 1 behind, which sign-off's LVS caught (181,415 shapes of the database missing from the GDS). Slack in ps at SS (setup) and FF (hold), on the flow's extraction once routed.

====================================== =================== =================== ========== ========== =============================
Run                                    Global route setup, Routed setup / hold Hold cells DRC after  Clock report
                                       overflow                                           routing
====================================== =================== =================== ========== ========== =============================
1 base's macro clock buffers           +9.4, 9 edges       +110.8 / +3.4       900        0          FAIL, tables 6 and 7 at 31.8
                                                                                                     and 32.3 ps ahead
2 x4 and x6 macro clock buffers        +117.8, 3 edges     +153.0 / +3.2       698        0          PASS, every macro within
                                                                                                     -7.0 to +20.2 ps
====================================== =================== =================== ========== ========== =============================

- Macro clocks. Run 1's clock report failed on tables 6 and 7, whose clocks came 31.8 and 32.3 ps ahead of the registers that feed them, outside the 30 ps window. On the tree's estimates (``reports/macro_clocks.txt``) every table but two had its buffer hung at the grandparent of the nearest leaf, 18 to 28 ps ahead against the 10 ps aim, and the parent was the farther miss on the other side, while routing added 5 to 9 ps. Limiting the hang to two levels, as the 1 GHz grade does, changed nothing, because no table was hung higher than the grandparent: the tree and the global route came out byte for byte the same. The settings now offer x4 and x6 buffers before x8, which let the tree choose a later edge at the same level: 16 of the 20 macros took x4, the leads on the estimates fell to -4.6 to +18.2 ps, and once routed to -7.0 to +20.2 ps at SS. The later macro clocks also cost less hold repair (900 to 698 cells), and setup went up with the same placement, because the tree's changes moved the repair that followed.
- Overflow. Every run of the derivative ended global route with a few gcell edges over the adjusted capacity (75% of each layer's tracks), all on M6 over or beside the queue columns and each with free tracks, and the router reported no area above what detailed routing can fill. Detailed routing ended with 0 violations in both runs. We went on to detailed routing with that overflow, which the base's flow did not have, and list it as such.
- Run 1's sign-off (``signoff run`` without ``--record``, stopped once run 2 was built) passed every check that ended before it was stopped: placement, grid, size, structure, design, equivalence, crossings, LVS, parasitics, electrical, slack (36 items), corners, macros, exceptions, clocks, constraints, SDC, routing, the bench (16 items), RTL, power and coverage. DRC, the gate-level runs and the mutants had not ended. Its ``rebuilt`` check failed, because the views of ``views/north`` were not yet written.

Sign-off
--------

``signoff run --record`` on run 2's layout (``build/north/signoff``) gave SIGNOFF PASS with 29 checks passed, among them ``rebuilt`` on the committed views of ``views/north``, the bench (16 items), the 24 gate-level items on the routed netlist, coverage (99.5% of lines, 97.2% of branches), mutants (96.7%), equivalence with the synthesized netlist and with revision 2's RTL, LVS, DRC, IR drop and both throughput goals (1,000 predictions and 1,000 trainings per 1,000 cycles). ``runs/signoff.csv`` gained the derivative's 21 figures, and no other row moved. Figures of revision 2 and of the grade are from their recorded runs (``runs/release.rst``), and the path groups are the flow's at global route, where the grade's column gives its trial::

    SIGNOFF PASS sylhet_bpu_north: 29 passed; not applicable: frozen, antenna, levels, faults, record

==================================================== ============================= ============================= =================================
Figure                                               Revision 2                    1 GHz grade                   North-edge derivative
==================================================== ============================= ============================= =================================
``clk`` period at SS                                 1,176 ps                      1,000 ps                      1,176 ps
outline, die                                         87.804 x 129.6 um, 11,379 um2 as revision 2                 129.438 x 87.750 um, 11,358.2 um2
setup at SS, TT, FF                                  +92.4, +313.8, +408.3 ps      +75.8, +202.5, +270.9 ps      +148.5, +316.5, +405.3 ps
hold at SS, TT, FF                                   +12.9, +7.4, +3.2 ps          +15.5, +7.4, +1.6 ps          +15.4, +8.2, +2.5 ps
history, checkpoint at global route                  -                             +43.2, +45.0 ps               +117.8, +131.8 ps
monitor, sum at global route                         -                             +48.7, +37.3 ps               +176.8, +151.8 ps
index, lane at global route                          -                             +152.8, +495.6 ps             +310.8, +725.3 ps
response, register port in and out                   -                             +154.9, +2,238.0, +2,769.4 ps +364.2, +2,228.8, +2,770.0 ps
synthesized cells, placed cells                      15,335, 19,057                15,116, 18,604                15,057, 18,514
cell area after the scan swap, at the floorplan      2,348.6 um2, 45.44%           2,376.4 um2, 45.98%           2,376.1 um2, 46.15%
cell area routed (sign-off), of the core less macros 2,718.86 um2                  2,709.17 um2                  2,679.12 um2, 52.0%
SLVT share of the routed cells                       6.7%                          4.7%                          5.9%
hold cells, at macro inputs                          897, 500                      815, 455                      698, 340
mean ``clk`` arrival at SS, skew                     192.9 ps, 32.7 ps             188.2 ps, 36.9 ps             185.6 ps, 32.1 ps
power of the bench's workload                        126.99 mW                     149.05 mW                     126.68 mW
static drop, worst rail                              1.07%                         1.30%                         1.20%
wire length, DRC markers judged                      147,095 um, 0                 147,010 um, 0                 145,094 um, 0
sign-off verdict                                     PASS                          PASS                          PASS, 29 passed
==================================================== ============================= ============================= =================================

Utilization is the floorplan check's on the fixed outline, and the routed share counts sign-off's cell area against the core less macros (2,679.12 of 5,148.4 um2). The drop is sign-off's static estimate with 1.5 and 1.0 mW for each table and queue macro, against the base's 1.06% with the same macro powers, and the macros' own supply paths set it as in the base. Every macro is clocked within 30 ps of the registers that feed it (``make clock-report``: -7.0 to +20.2 ps at SS), and the port registers lie within -9.4 to +6.9 ps of the mean ``clk`` arrival. Of the 698 hold cells, 340 end on macro inputs, 122 on scan inputs, 122 on flop data and 111 on logic (``make layout-figures``), and they take 0.15 mW and 51.4 um2.

Against sign-off, the flow's routed timing reads the worst 300 setup ends within -0.0 ps at the median and -17.9 to +4.9 ps at the extremes, and the output ports 1.1 to 26.4 ps pessimistic (``make correlation``), as on the other levels.

Own checks
----------

``make north-checks`` runs these after sign-off, each to the end. Each that judges failed once on its bad input, the base's bad inputs serving the checks that the derivative shares with it:

=================================================== ===================================================================================================================== =================================================================================
Check                                               Result on the derivative                                                                                              Bad input
=================================================== ===================================================================================================================== =================================================================================
floorplan and scan (``check``, ``final-check``)     46.15% on the fixed outline, keep-outs, R0 and MY, row straps, north pins, south pins, 8 chains, M1 to M7             the outline a row taller, the three pin edits below, the base's test of the check
pin order (``north-pins``)                          89 pins on the north edge on M5, west to east from ``req_valid`` at 33.084 um, the nearest 0.108 um from a strap pair two pins swapped, one on M3, one on a strap
netlist outside the outline (``north-outline-bad``) the derivative's netlist with 200 x24 buffers stops the floorplan at 47.85%                                           is itself the bad input
banned cells (``north-banned``)                     0 xp33 and 0 SLVT sequential instances of 77,535, spares included                                                     the base's planted cell
Vt mix (``vt-mix``)                                 5.9% SLVT of 18,514 cells                                                                                             -
clock report (``clock-report``)                     20 macros within -7.0 to +20.2 ps of their feeders at SS                                                              -
hold cells (``layout-figures``)                     698, at most 1,000, 340 at macro inputs                                                                               a bound of 10
power and area by class                             ``build/north/reports/layout_figures.rst``                                                                            -
correlation                                         flow less sign-off -0.0 ps median setup, worst 300 ends                                                               -
equivalence (``equiv``)                             routed netlist equal to revision 2's RTL                                                                              one XOR made an XNOR
scan shift                                          8 chains of 4,017 flops on the placed and routed netlists                                                             a broken chain, a stuck enable
four-state                                          no unknown output from cycle *A* on, RTL and netlist                                                                  the base's unreset flop
views (``views-check``)                             141 items, every port within 1 ps of sign-off at every corner (below)                                                 two north pins swapped, and the five timing cases
figures (``north-figures``)                         beside revision 2 and the grade, from their sign-off runs                                                             -
=================================================== ===================================================================================================================== =================================================================================

Views
-----

``make views VIEW_SOURCE=north`` writes the derivative's GDS, LEF, netlists, Liberty and SPEF at SS, TT and FF and the sign-off SDC into ``build/views_north``, and ``make handoff-views VIEW_SOURCE=north`` copies the LEF and Liberty into ``views/north``, which sign-off's ``rebuilt`` check compares with those just built. ``make views-check VIEW_SOURCE=north`` passed its 141 items, the LEF's north edge among them (``PASS lef north edge: 89 pins west to east as the 89 of flow/west_pins.txt``), and every port's arcs at every corner came within 1 ps of sign-off's (setup -0.20 to +0.67 ps, hold -0.97 to -0.31 ps, outputs -0.98 to -0.01 ps). The LEF with the two westmost north pins swapped fails it, as do the base's five timing cases.

Two faults of the check came out on the derivative, and both are mended for every level:

- Its TT run was not compared at all: sign-off's setup report gives the ``clk`` port's drive as 0.0068 ns and its hold report as 0.0067 ns, one step of the reports' 0.1 ps apart, and the check asked for one value. It now takes values within one step and their mean.
- ``reg_rdata[14]`` read 3.08 ps slower at sign-off than in the model, outside the 3 ps bound. The check indexed the model's output arcs at sign-off's 4 fF load alone, while the model's output pin also carries 0.53 fF, the block's own wire to the port, which a chip's timer adds to the load. With that capacitance added every output arc comes within 1 ps at every corner. On the grade's release 1.5 database and sign-off run, the mended check passed all of its items too, with its outputs from -0.80 to -0.45 ps, where release 1.5 read up to +2.01 ps.

Revision 2's request wait
-------------------------

The derivative takes revision 2's RTL through synthesis, so the request wait of ``doc/revision.rst`` came with run 3, the whole flow again on run 2's settings and outline (``build/north``, 8 threads). Synthesis gave 15,274 cells, and the floorplan check reads 46.42% on the fixed outline (2,390.0 um2 after the scan swap), inside the 45% to 47% window. Global route ended with 2 gcell edges over the adjusted capacity, each with free tracks (``GRT-9010``), and detailed routing with 0 violations. Placement's removal of a repair buffer that is an input's only load (``runs/fast.rst``) found none here, and a rebuild from placement with it gave the same DEF.

``signoff run --record`` on run 3 (``build/north/signoff``) gave SIGNOFF PASS with 29 checks passed and rewrote the derivative's rows of ``runs/signoff.csv``::

    SIGNOFF PASS sylhet_bpu_north: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================================== ============================= =============================
Figure                                          Run 2 (release 1.6)           Run 3, request wait
=============================================== ============================= =============================
setup at SS, TT, FF                             +148.5, +316.5, +405.3 ps     +164.8, +338.4, +429.3 ps
hold at SS, TT, FF                              +15.4, +8.2, +2.5 ps          +14.7, +8.7, +2.4 ps
synthesized cells, placed cells                 15,057, 18,514                15,274, 18,678
utilization at the floorplan                    46.15%                        46.42%
cell area routed (sign-off)                     2,679.12 um2                  2,695.94 um2
SLVT share of the routed cells                  5.9%                          3.3%
hold cells, at macro inputs                     698, 340                      753, 362
macro clocks against their feeders at SS        -7.0 to +20.2 ps              -2.5 to +17.1 ps
clock skew                                      32.1 ps                       34.5 ps
power of the bench's workload                   126.68 mW                     126.88 mW
static drop, worst rail                         1.20%                         1.29%
wire length                                     145,094 um                    143,963 um
global route overflow, DRC markers judged       3 edges, 0                    2 edges, 0
=============================================== ============================= =============================

The setup gain lies within the spread between runs that this record gives above. ``make north-checks`` passed every check of the table above on run 3, each that judges against its bad input, with ``views-check`` on the rebuilt ``views/north`` (141 items, sign-off less model from -1.13 to +0.55 ps at every corner). ``north-figures`` ran once the grade's new run was signed off.

Continuous integration
----------------------

CI runs sign-off's early run on the derivative's synthesized netlist with the other levels' (``make signoff-early-north``, 58 s on its own). The whole of CI took 602 s on a clean clone with an empty ``HOME`` and nothing else on the machine, 11 steps passed (``runs/release.rst``).

Left open
---------

- The derivative ends global route with 3 gcell edges over the adjusted capacity, each with free tracks, which the base did not have. Detailed routing left no violation.
- The spread between runs at 4 and at 8 threads is as large as the differences between the later arrangements, so the choice among them does not rest on timing. ``by_unit`` read best in the repeat and was not routed.
- The pin placer puts some south pins on the tracks of the core's M5 strap pairs in the south span. The straps stop at the core edge and sign-off's DRC and LVS pass, but those pins' tracks run into a strap above the core edge.
- The hold margin at FF is +2.5 ps, given up for fewer hold cells as on the other levels.
