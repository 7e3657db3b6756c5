Sylhet-BPU integration notes
============================

Sylhet-BPU is delivered as a hard block, ``sylhet_bpu``, laid out flat in ASAP7 on a die of 87.804 x 129.6 um (11,379 um2) with 20 register-file macros in six columns. The core, which holds the rows and the macros, is 83.484 x 125.28 um and lies 2.16 um inside every edge of the die. ``make views`` writes the views that the chip needs into ``build/views``. They are taken from ``build/metal/11_metal.odb``, the database of revision 2 (``doc/revision.rst``, ``runs/metal.rst``), which was made in metal on the database of the late kit update of release 1.2 (``build/eco/10_eco.odb``, ``runs/eco.rst``). Both are timed on the updated kit, whose Liberty has no xp33 or SLVT sequential cell and whose M1 to M5 wires carry 15% more capacitance. ``make views VIEW_SOURCE=eco`` writes release 1.2's views of the kit-update database into ``build/views_eco`` instead, so both can be kept. ``make views`` reads its database but never rebuilds it, so ``make metal`` (or ``make eco``) must have run first. ``make views-check`` then compares the abstract, the netlists and the models with that database, with the block's own timing and with the database's sign-off run (``build/signoff/metal``, or ``build/signoff/eco`` with ``VIEW_SOURCE=eco``).

Views
-----

====================================================================== ==============================================================
File                                                                   Contents
====================================================================== ==============================================================
``sylhet_bpu.gds``                                                     the final layout, copied from ``build/metal/11_metal.gds``
``sylhet_bpu.lef``                                                     abstract with 180 signal pins, VDD, VSS and obstructions
``sylhet_bpu.v``                                                       routed netlist, 23,652 instances with the 20 macros and the 242 spare cells
``sylhet_bpu_power.v``                                                 the same netlist with VDD and VSS ports and connections
``sylhet_bpu_ss.spef``, ``sylhet_bpu_tt.spef``, ``sylhet_bpu_ff.spef`` one OpenROAD extraction of the DEF, copied for each corner         
``sylhet_bpu_ss.lib``, ``sylhet_bpu_tt.lib``, ``sylhet_bpu_ff.lib``    timing models of the cell ``sylhet_bpu``
``sdc/func.sdc``, ``sdc/shift.sdc``                                    sign-off constraints, with the ``common.tcl`` that they source
``west_pins.txt``                                                      west-edge pin order, north to south
====================================================================== ==============================================================

The slow corner (ss) is the kit's SS at 0.63 V and 100 C, the typical corner (tt) its TT at 0.70 V and 25 C, and the fast corner (ff) its FF at 0.77 V and 0 C. Each model is written in a session of its own that reads only its own corner's Liberty of the updated kit, so that no delay of one corner reaches another corner's model. The macros have a typical view only, which is read at every corner and derated by the constraints, as in the layout flow.

The kit has one set of extraction rules, so one extraction serves every corner. OpenROAD extracts the DEF once with the updated rules (``flow/extract.tcl``, run through make's ``EXTRACTOR``), each corner's session reads that file, and make copies it as the corner's SPEF. The three SPEF files are therefore identical. Sign-off also extracts with OpenROAD, and the views' SPEF matches sign-off's SS extraction of the same DEF line for line, apart from the date in its header (26.06 pF of wire capacitance over 24,829 nets). The router's own extraction is not used for the views. On the ECO database of the 60-step core it read 27.92 pF against 25.79 pF in sign-off's extraction of the same DEF with the same rules, and the models written on it were 14 ps optimistic on the hold arc of ``req_ftq_idx[5]`` at ss (``tools/README.rst``).

The netlists leave out the 49,153 taps and fill cells of the DEF (3,520 taps and 45,633 fill cells), which carry no logic.

Pins and supplies
-----------------

====== ===== ==== ============= ============================================================================
Edge   Layer Pins Size (um)     Order and position
====== ===== ==== ============= ============================================================================
West   M4    89   0.24 x 0.024  request, response, resolution and redirect, north to south as in ``flow/west_pins.txt``, 1.392 or 1.44 um apart, from ``req_valid`` (y = 126.732 um) to ``rdr_target_hash[0]`` (y = 2.844 um)
South  M5    91   0.024 x 0.084 register port, clocks, resets and scan, as the pin placer left them, from x = 0.78 um to 86.988 um, with ``clk`` at x = 21.132 um and ``cfg_clk`` at x = 9.996 um
====== ===== ==== ============= ============================================================================

Sizes are given in x by y, and positions are the centres of the pin shapes, which touch the die's edge. The pins and the die are those of ``sylhet_bpu.lef``, which ``make views-check`` found equal to the database's DEF.

VDD and VSS are pins on M9 alone. Each has 8 straps, 1.6 um wide, running north to south from y = 2.151 to 127.449 um at a pitch of 10.8 um for each net. The VSS straps are centred at x = 4.16 + 10.8 k um and the VDD straps at x = 6.76 + 10.8 k um (k = 0 to 7), so the westmost VSS strap starts at x = 3.36 um and the westmost VDD strap at x = 5.96 um. The chip's grid must land on these straps. The abstract obstructs every layer from M1 to M9 over the whole die, so the chip routes nothing across the block and reaches it only at its pins.

Clocks and resets
-----------------

============= ========================================================================================
Port          Requirement
============= ========================================================================================
``clk``       1,176 ps (850 MHz)
``cfg_clk``   5.0 ns (200 MHz), asynchronous to ``clk``
``rst_n``     active low, synchronous to ``clk``, already synchronized by the core's reset controller
``cfg_rst_n`` active low, synchronous to ``cfg_clk``, already synchronized in the same way
============= ========================================================================================

The chip must declare the two clocks asynchronous. Every crossing between them is inside the block, behind its own synchronizers. Both resets are registered at their pins and used as synchronous resets, so the models time them as ordinary inputs of their clock. After power-up both resets must be applied with both clocks running.

The block was closed with these external delays, counted from the mean clock arrival at its registers. Every minimum is 0.

=============================================================== =========== ==================
Ports                                                           Clock       Maximum delay
=============================================================== =========== ==================
``req_*``                                                       ``clk``     530 ps
``res_*``, ``rdr_*``, ``rst_n``                                 ``clk``     470 ps
``rsp_*`` (outputs)                                             ``clk``     590 ps
``reg_*`` and ``cfg_rst_n``                                     ``cfg_clk`` 2,000 ps
``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``                ``clk``     40% of the period
``scan_in[7]``, ``scan_out[7]``                                 ``cfg_clk`` 40% of the period
=============================================================== =========== ==================

Register port
-------------

The register port runs on ``cfg_clk`` and is four-phase (``doc/interface.rst``). The requester holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from the rise of ``reg_req`` until ``reg_ack``
rises, and the block holds ``reg_ack`` and ``reg_rdata`` until ``reg_req`` falls. ID, CTRL and the
reserved address are answered on ``cfg_clk`` alone. STATUS, the counters and a CTRL write cross to
the core and back inside the block, so their acknowledge takes a few cycles of both clocks. Only
``reg_wdata[3:0]`` are read.

Power
-----

The block's supplies are VDD and VSS on M9 (see above). Inside, the grid has rails on M1 and M2, M5
and M6 straps over the cells and across the macros' M4 supply pins, and M8 and M9 straps that carry
power alone. Each macro has straps of its own.

Sign-off put the power of the bench's workload at 126.99 mW on revision 2's database (126.98 mW on
release 1.2's ECO), 120.72 mW of it in the macros as their Liberty and the specification's macro
powers give it. It put the static drop at 0.728% of VDD (5.09 mV) and 1.071% of VSS (7.50 mV) on
both databases, with ideal supplies on the block's M9 pins. Both rest on the macros' typical views
and are estimates. The chip's own grid drop to those pins adds to this figure. Of a 2.5% budget for
the whole path, the block uses 0.728% on VDD and 1.071% on VSS, which leaves 1.77% (12.4 mV at
0.7 V) on VDD and 1.43% (10.0 mV) on VSS for the chip's grid.

Scan and constraint modes
-------------------------

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 are on ``clk`` and chain 7 on ``cfg_clk``. ``scan_en`` must be 0 in functional operation.

============= ============ ========== =========== ===========
File          Mode         ``clk``    ``cfg_clk`` ``scan_en``
============= ============ ========== =========== ===========
``func.sdc``  functional   1,176 ps   5.0 ns      0
``shift.sdc`` scan shift   10 ns      10 ns       1
============= ============ ========== =========== ===========

These are the block's own constraints. Their port delays refer to a register of the block's clock tree, and ``common.tcl`` sources ``/opt/signoff/sdc.tcl`` of the sign-off command, which must be installed where they are read.

Spare cells
-----------

The block carries 242 spare cells for metal-only fixes, in 11 clusters of the same 22 cells (24.5 um2 in all, ``runs/spares.rst``). Each cluster is 1.62 x 1.62 um, six rows with a free site after each cell for pin access.

========== ========================== =========== ===============================================
Kind       Cell                       Per cluster Inputs
========== ========================== =========== ===============================================
nand2      NAND2x1_ASAP7_75t_R        3           high tie
nor2       NOR2x1_ASAP7_75t_R         3           high tie
inv        INVx2_ASAP7_75t_R          3           low tie
buf        BUFx2_ASAP7_75t_R          2           low tie
aoi22      AOI22x1_ASAP7_75t_R        2           low tie
oai22      OAI22x1_ASAP7_75t_R        2           high tie
ao22       AO22x1_ASAP7_75t_R         2           low tie
muxinv     INVx1_ASAP7_75t_R          2           low tie, select inverter for an ao22 used as a mux
tiehi      TIEHIx1_ASAP7_75t_R        1           drives ``spare_<cluster>_high``
tielo      TIELOx1_ASAP7_75t_R        1           drives ``spare_<cluster>_low``
flop       SDFHx1_ASAP7_75t_L         1           D on the low tie, clock on ``clk``, in a scan chain
========== ========================== =========== ===============================================

Instances are named ``spare_<cluster>_<kind>_<index>`` (``spare_7_nand2_2``) and the tie nets ``spare_<cluster>_high`` and ``spare_<cluster>_low``. The clusters stand on a grid over the free rows. Their lower-left corners in die coordinates (um) are:

=============== ============== ====================================================================
Region          Clusters       Lower-left corners
=============== ============== ====================================================================
West region     3, 4, 6, 9,    x = 9.882 at y = 24.57, 47.25, 69.93, 92.61 and 115.29,
                10 and 0       and (19.008, 7.29)
South band      1, 2           (54.324, 7.29), (50.49, 18.9)
First channel   7              (39.258, 75.6)
Second channel  8              (61.776, 78.3)
East gap        5              (83.7, 63.99)
=============== ============== ====================================================================

Every spare is FIXED in the DEF. The gates, ties and tie nets are ``dont_touch`` in the layout database, so repair left them as placed. The flops are not, because a ``dont_touch`` flop stops the clock tree builder. Each spare flop hangs on a leaf of the ``clk`` tree with its scan enable driven from ``scan_en``, and stitching by location took it into a ``clk`` chain like any other flop. The eight chains hold 4,016 flops, 565 to 567 in each of chains 0 to 6 and 54 in chain 7. The spares are in the GDS and in both netlists.

The gate outputs are open. A metal-only fix takes a spare gate's inputs off its tie net and connects them, with the open output, to the nets of the fix, on metal and via layers alone. A two-input mux is an ao22 with a muxinv of the same cluster on its select. A fix that uses a spare flop takes its D off the low tie. Its clock and scan enable are already connected, and its QN drives the scan input of the next flop in its chain, directly or through hold buffers, so the fix must keep that connection or restitch the chain.

Revision 2
----------

The views are those of revision 2, which differs from release 1.2 in function at three points only (``doc/revision.rst``):

- ``ID`` reads ``0x5342_020D``. Its byte above ``NUM_TABLES`` is the revision, 1 in release 1.2.
- ``CTRL.MODE`` = 3 still takes the history lengths from the monitor, and in addition a weak conditional slot (``|sum_s| <= theta``) is held: it is answered with the fetch unit's guess, never overrides, and still sets ``rsp_weak``. The mode is taken in cycle *n* + 4 of a request, so a CTRL write that lands at core edge *k* gives the requests of cycles *k* - 4 to *k* - 2 the old PREDICT and lengths with the new hold. Training, the counters and the register map's counts are those of mode 0.
- After a configuration reset the core side of the register channel takes no transfer until it has seen the request low, so a CTRL write cut short by a reset of one ``cfg_clk`` cycle never lands after the default. Release 1.2 can let it land one ``clk`` edge after the default, when its request synchronizer passes the fall an edge later than the reset synchronizer.

The revision was made in metal on release 1.2's kit-update database with 22 spare cells, one spare flop among them, and no cell was added, removed, moved or resized. Its GDS differs from release 1.2's in eight masks: M2, M3, M4 and M5 and the vias V1 to V4. M1, V0, M6 to M9, V5 to V9, the pins and every base layer are unchanged (``make metal-masks``). Ports, pins, the clock tree and the scan chains are as released, so the abstract and the pin tables above hold for both releases.

============== ======================================== ==================
Cluster        Spare cells used                         Left of 22
============== ======================================== ==================
0              ``nor2_0``, ``nor2_1``, ``inv_0``,        14
               ``inv_1``, ``nand2_0``, ``oai22_0``,
               ``flop_0``, ``tiehi_0``
2              ``buf_0``, ``buf_1``                     20
3              ``nor2_0`` to ``nor2_2``, ``nand2_0`` to  10
               ``nand2_2``, ``inv_0`` to ``inv_2``,
               ``muxinv_0``, ``ao22_0``, ``ao22_1``
1, 4 to 10     none                                     22 each
============== ======================================== ==================

220 spare cells are left for later metal-only fixes, ten spare flops among them. The database of revision 2 is read back from its DEF, so its last stage sets ``dont_touch`` again on all 242 spare cells, the flops included, and on the 22 tie nets, and ``make metal-dont-touch`` checks every one (``runs/metal.rst``).

1 GHz grade
-----------

The 1 GHz grade (``sylhet_bpu_fast``, ``doc/fast.rst``) is a second implementation of revision 2's RTL for a 1.000 ns ``clk``, synthesized and laid out on the updated kit in the same outline with every pin where the 850 MHz block has it. It drops into the same place in the chip: the cell name, the ports, the abstract's pins and supplies, ``ID`` and the function are those above. Its timing models, its netlist and its layout are its own, so the chip must take the whole set of views of the grade it uses.

============================== =============================================================================== ======================================================
Item                           850 MHz block (revision 2)                                                      1 GHz grade
============================== =============================================================================== ======================================================
Function, ``ID``               revision 2, ``0x5342_020D``                                                     the same
Outline, pins, west pin order  87.804 x 129.6 um, 180 signal pins                                              the same, every pin equal (``make fast-pins``)
VDD and VSS                    8 M9 straps each at 10.8 um                                                     the same
``clk`` period at SS           1,176 ps                                                                        1,000 ps
Port delays (absolute)         request 530, resolution and redirect 470, response 590 ps, register port 2.0 ns the same
Kit                            installed, then the update by ECO                                               updated kit from synthesis on
Views                          ``views/metal``, built in ``build/views`` (``make views``)                      ``views/fast``, built in ``build/views_fast``
Mean ``clk`` arrival at SS, FF 192.9 ps, 125.4 ps                                                              190.3 ps, 122.2 ps
Power of the bench's workload  126.99 mW                                                                       149.03 mW, 141.62 mW in the macros
Static drop, worst rail        1.071%                                                                          1.223%, macros at 1.77 and 1.18 mW
Spare cells                    220 left                                                                        242, none used
============================== =============================================================================== ======================================================

Figures of the grade come from its sign-off run ``build/signoff/fast`` (``runs/fast.rst``) and those of revision 2 from ``build/signoff/metal``. Both are signed off in release 1.7 (``runs/release.rst``), and ``make views-check`` passes every item of both sets of views.

The grade's internal hold margin at FF is +2.6 ps, and the chip's own flat timing reads hold inside a block a few ps worse than the block alone, so the chip should time the grade flat or with its own margin at the block's inputs.

North-edge derivative
---------------------

The north-edge derivative (``sylhet_bpu_north``, ``doc/north.rst``) is a third implementation of revision 2's RTL, for a slot whose fetch unit lies north of the block. It is synthesized and laid out on the updated kit at 1.176 ns in an outline of its own, with the long side and the core-side pins on the north edge, so it does not fit the slot of the other two. Function, ``ID``, clocks and port timing are those above.

============================== ================================================= =========================================================
Item                           850 MHz block (revision 2)                        North-edge derivative
============================== ================================================= =========================================================
Function, ``ID``               revision 2, ``0x5342_020D``                       the same
``clk``, ``cfg_clk``           1,176 ps, 5.0 ns asynchronous                     the same
Port delays (absolute)         request 530, resolution and redirect 470,         the same
                               response 590 ps, register port 2.0 ns
Modes, scan                    ``func`` and ``shift``, eight chains              the same
Die                            87.804 x 129.6 um, long side west                 129.438 x 87.750 um (11,358.2 um2), long side north
Core-side pins                 west edge, M4, north to south                     north edge, M5, west to east
South-edge pins                register port, clocks, resets and scan, M5        the same, in a span under the central channel
Macros                         six columns flush with the north edge             ten columns standing on the south edge
Kit                            installed, then the update by ECO                 updated kit from synthesis on
Views                          ``views/metal``                                   ``views/north``, its own abstract and timing models
Power and IR drop              126.99 mW, 1.071% on VSS                          126.88 mW, 1.295% on the worst rail (``runs/north.rst``)
============================== ================================================= =========================================================

Both blocks take their core-side pins in the order of ``flow/west_pins.txt``, with ``req_valid`` first. On the derivative the order runs from west to east, so ``req_valid`` is the westmost pin of the north edge. Note that this is not the base turned by a quarter turn clockwise, which would put ``req_valid`` at the east end, so the chip's bus from the fetch unit must be ordered for the derivative.

``ID`` reads the same on all three implementations, so software cannot tell them apart, and the chip must tell them apart by their views. The derivative's abstract, netlists and timing models are its own, written from its own database into ``views/north``, and the chip must take the whole set of the implementation that it places. Its supply straps follow its own outline and are given by its abstract. Its power and static drop come from its own sign-off run, with revision 2's macro powers (1.5 and 1.0 mW) for the drop.

Timing models
-------------

The models are written from ``constraints/views.sdc`` (``constraints/fast_views.sdc`` for the grade). It reads the layout flow's constraints, which leave ``scan_en`` free, so the arcs cover both modes. The data inputs keep the driving cell of the block's constraints and the clock ports get none. The model writer leaves every driver out, so each arc starts at the pin and is a table of that pin's own slew, and the chip's timer adds its own driver from the pin capacitance. Each model holds the block's clock insertion as clock tree paths, so the chip should be timed with propagated clocks.

The register port uses ``reg_wdata[3:0]`` only. ``reg_wdata[31:4]`` reach no cell inside the block, so the models give them a pin capacitance and no arc.

The figures below are values of the models' own tables, as ``make views-check`` printed them for the views of release 1.2's ECO database (the layout of commit ``e941830``). On revision 2's views the block's own figures of the core-side arcs in this table moved by 0.1 ps or less. The register port's moved more, and its read path now also reaches ``reg_rdata[9]`` through the revision's ``ID`` gates: the setup of ``reg_req`` by +6.5 ps (ss), +3.8 ps (tt) and +2.1 ps (ff), and the ``cfg_clk`` minimum period by +3.6 ps at ss. Across all arcs the largest move is +6.6 ps, on the setup of ``reg_addr[2:0]`` at ss. They are read at 0 ps of slew on every input pin and, on the outputs, at the 4 fF load of the constraints plus the block's own wire to the pin (4.229 fF on ``rsp_valid``, 4.240 fF on ``reg_ack``). A setup or hold figure is the larger of the rise and fall values, a minimum clock-to-output delay or insertion the smaller and a maximum the larger. Setup and hold count from the clock edge at the clock pin, so an input whose data delay to its register is shorter than the clock insertion there shows a small or negative setup and a large hold (``req_valid``). A figure marked (est.) rests on a path through a macro (the last column of ``build/views/reports/figures_<corner>.txt``). The macro's typical view stands in at every corner with the constraints' derates of 10%, so such a figure is an estimate.

========================================= ============================== ============================== ==============================
Figure (ps)                               ss                             tt                             ff
========================================= ============================== ============================== ==============================
``clk`` to ``rsp_valid``, min and max     308.86, 331.66                 229.96, 242.41                 186.06, 194.14
``cfg_clk`` to ``reg_ack``, min and max   154.19, 166.94                 112.30, 118.88                 87.87, 91.65
``req_valid`` setup and hold to ``clk``   49.25, 54.38                   15.49, 50.33                   -5.50, 54.29
``res_valid`` setup and hold to ``clk``   143.73 (est.), 118.81 (est.)   89.90 (est.), 101.17 (est.)    58.73 (est.), 97.10 (est.)
``rdr_valid`` setup and hold to ``clk``   178.12 (est.), 111.94          117.92 (est.), 88.98           85.19 (est.), 81.24 (est.)
``reg_req`` setup and hold to ``cfg_clk`` 558.85, -35.23                 374.36, -19.87                 269.12, -10.68
``clk`` minimum period                    1,083.94                       754.12                         622.74
``clk`` insertion, min to max             159.55 to 213.53               123.70 to 166.73               104.73 to 142.94
``cfg_clk`` minimum period                805.21                         551.63                         417.75
``cfg_clk`` insertion, min to max         38.53 to 45.78                 30.05 to 34.50                 25.24 to 29.15
========================================= ============================== ============================== ==============================

On release 1.1 the ``clk`` insertion was 212.03 to 262.42 ps at ss, and the hold that ``req_valid`` asks at the west pins was 113.44 ps at ss. The shallower tree of release 1.2 (``runs/recovery.rst``) takes these to 159.55 to 213.53 ps and 54.38 ps.

Check of the views
------------------

``make views-check`` runs ``scripts/check_views.py`` on the views of ``make views`` and prints one PASS or FAIL line for each item. It exits with 1 on any FAIL, and an item that cannot be checked (a missing file or section, or a line that it cannot read) fails. It checks:

- The LEF against the database's DEF. The macro is as large as the die. Every signal pin of the DEF is in the LEF with the same direction, layer and shape. The west-edge pins lie on the west edge in exactly the order of ``flow/west_pins.txt``, and every other signal pin lies on the south edge. No signal pin is above M7, and VDD and VSS are on M9 alone with the DEF's straps.
- Both netlists against the DEF. They declare the DEF's port bits with the same directions (VDD and VSS only in the power netlist), and they hold as many instances of each cell type as the DEF, less the taps and fill of ``flow/settings.tcl``.
- Each model (ss, tt and ff). Its voltage and temperature are those of the kit's Liberty of the same corner. Its pins, their directions and the bus widths agree with the DEF. Every input, except the clocks, the scan ports and the 28 inputs that reach no cell, has setup and hold arcs to its clock, and every output has an early and a late clock-to-output arc.
- Each model against the block's own timing. The session that writes a model also writes ``build/views/reports/figures_<corner>.txt`` from the same constraints and parasitics. It holds, for every port and its own clock, the data delay from the port to its first register less the clock latency there plus the setup or hold time, the arrival at each output, and each clock's insertion and minimum period. The check interpolates each arc's table at the slew and load of the figure, as the timer does, and passes it within 5 ps. The setup and hold figures carry the constraints' derates, and the clock-to-output and insertion figures none, because that is how the models hold them.
- Each model against the database's sign-off run, ``build/signoff/metal`` (``build/signoff/eco`` for release 1.2's views) unless ``VIEW_SIGNOFF`` names another. The run's ``layout/final.def`` must be the database's DEF from its die area on, or the item fails and no timing is compared. For each corner the check reads ``sta.tsv`` of the functional and the shift mode, which hold the worst slack at every endpoint with its start point and the constraints that sign-off applied. A port's figure follows from the slack of each path that starts at the input or ends at the output, with the period, the uncertainty, the port delay and the early or late latency of the reference pin that the port delays refer to. Paths into a register of the other clock are crossings and are not used. A setup or hold figure is taken at the endpoint of the model's figure (below), and an output's figure is the largest over both modes. ``setup.rpt`` and ``hold.rpt`` give the reference pin's latency and the delay and slew of the driving cell at the clock ports. Each data port's arcs are read at that port's own slew and get its own drive added, both as the session that wrote the model timed them with the driving cell into the port's own load (the ``pin_slew_ps`` and ``drive_ps`` columns of the figures). The clock-to-output arcs take sign-off's derates.

A sign-off figure passes within 3 ps of the model both ways, for every port alike. The 3 ps cover the rounding of the reports and what the two timers still read apart. Both runs extract the same layout with OpenROAD and the same rules, so the wires get no allowance. At least half of each clock's ports must also lie within the bound.

The block's own figures also name the endpoint of the path that sets each setup and hold figure, and sign-off's figure of that arc is taken at that endpoint alone. Sign-off keeps only the worst path to each endpoint, so where another start point is the worst there, its report has no figure for the port. Such arcs are timed by ``scripts/arc_timing.tcl`` from the port to that endpoint on the sign-off run's own ``parasitics/<CORNER>.spef``, with the router's timer, the kit's Liberty of that corner alone and sign-off's ``func.sdc`` and ``shift.sdc``, in one session for each corner and mode (``reports/signoff_arcs_<corner>.tsv``). The file names the DEF and SPEF that it read with their SHA-256, and both must be those of the check. The same sessions time the arcs that the report holds, and each must agree with it within 1 ps, or the timing is not used. Every required arc must have a figure from the report or from this timing, and an arc with neither fails the check. On revision 2's views the timing agreed with the report within -0.03 to -0.00 ps (ss), +0.00 to +0.04 ps (tt) and -0.05 to -0.03 ps (ff) on 175 to 177 arcs per corner, and it supplied 13, 12 and 11 setup arcs and 4 hold arcs per corner. Seven of them are the register port's address and control bits, and the others setup of ``reg_wdata[3:0]`` and of some ``res_ftq_idx`` and ``rdr_ftq_idx`` bits and hold of ``res_ftq_idx[5]``.

``make views-check`` and ``make views-check VIEW_SOURCE=fast`` against the recorded sign-off runs of release 1.7's layouts (``signoff run --record``, ``build/signoff/metal`` and ``build/signoff/fast``) passed all 141 items of each. The table gives sign-off's figure less the model's in ps, as the range, the median in brackets and the count of ports within 3 ps both ways, for revision 2 and then for the grade.

======================== ============================ ============================ ============================
Figure (ports)           ss                           tt                           ff
======================== ============================ ============================ ============================
Revision 2
setup (96)               -1.03 to +0.51 (+0.37), 96   -0.52 to +0.52 (+0.32), 96   -0.01 to +0.52 (+0.39), 96
hold (96)                -0.62 to -0.26 (-0.42), 96   -0.76 to -0.38 (-0.48), 96   -0.63 to -0.36 (-0.45), 96
output, late (53)        -0.89 to -0.57 (-0.75), 53   -0.77 to -0.58 (-0.73), 53   -0.77 to -0.55 (-0.68), 53
output, early (53)       -0.47 to +0.07 (-0.46), 53   -0.44 to +0.05 (-0.41), 53   -0.40 to -0.08 (-0.36), 53
1 GHz grade
setup (96)               +0.10 to +0.38 (+0.28), 96   -0.46 to +0.53 (+0.42), 96   -0.44 to +0.51 (+0.42), 96
hold (96)                -0.56 to +0.50 (-0.42), 96   -0.61 to +0.55 (-0.45), 96   -0.63 to +0.39 (-0.53), 96
output, late (53)        -0.89 to -0.53 (-0.54), 53   -0.76 to -0.43 (-0.44), 53   -0.66 to -0.47 (-0.52), 53
output, early (53)       -0.37 to -0.00 (-0.32), 53   -0.36 to -0.17 (-0.23), 53   -0.47 to -0.20 (-0.21), 53
======================== ============================ ============================ ============================

With the median drive of release 1.4 the worst setup figures were +2.99 ps (revision 2, ``scan_in[2]``) and +3.01 ps (the grade, ``scan_in[4]``, which drives a hold buffer).

``make views-bad`` runs six bad inputs through the check, each of which passes only if the check fails with the line of its ``expect.txt``. They are the LEF with the two northmost west pins swapped (``tests/cases/views_bad``), the ss model with the setup arc of ``req_valid`` 20 ps short (``tests/cases/views_bad_arc``), the sign-off run with its SS timing in place of FF (``tests/cases/views_bad_corner``), and the ss timing on sign-off's extraction with the setup of ``reg_wdata[0]`` 20 ps short (``tests/cases/views_bad_timed``) or left out (``tests/cases/views_bad_untimed``), and the ss figures with no drive at any input (``tests/cases/views_bad_drive``, which fails on the setup of ``scan_in[4]``). All six fail the check as they must. The last three need a sign-off run of the same layout.

The check leaves out the following:

- The GDS, the SPEF files and the copied constraints, which are not compared with anything.
- The obstructions of the LEF and the antenna data that it lacks.
- Table points other than those at the figures' slews and loads.
- The arcs of ``scan_en``. Those to ``cfg_clk`` cross from the clock of its port delay, and sign-off holds ``scan_en`` constant in both modes, so it has no figure.

What the views leave out
------------------------

- The macros' layout. The GDS holds the 20 macros as empty cells, to be filled at the chip.
- Taps and fill cells, which are in the GDS but in neither netlist.
- Power. The models have no leakage or internal power.
- Antenna data. The LEF gives no gate or diffusion area for any pin.
- Path exceptions. The crossing bounds of the block's constraints are not in the models.
- Clock uncertainty and part of the derates. The setup and hold arcs include the block's derates, but the clock-to-output arcs and the insertion carry none, and no arc includes the block's uncertainty. The chip's own margins must cover them.
