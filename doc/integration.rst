Sylhet-BPU integration notes
============================

Sylhet-BPU is delivered as a hard block, ``sylhet_bpu``, laid out flat in ASAP7 on a die of 90.72 x 133.92 um with 20 register-file macros. The core, which holds the rows and the macros, is 86.4 x 129.6 um and lies 2.16 um inside every edge of the die. ``make views`` writes the views that the chip needs into ``build/views``. They are taken from the database of the late kit update (``make eco``, ``runs/eco.rst``) and timed on the updated kit, whose Liberty has no xp33 or SLVT sequential cell and whose M1 to M5 wires carry 15% more capacitance. ``make views`` reads that database but never rebuilds it, so ``make eco`` must have run first. ``make views-check`` then compares the abstract, the netlists and the models with that database and with the block's own timing.

Views
-----

====================================================================== ==============================================================
File                                                                   Contents
====================================================================== ==============================================================
``sylhet_bpu.gds``                                                     the final layout, copied from ``build/eco/10_eco.gds``
``sylhet_bpu.lef``                                                     abstract with 180 signal pins, VDD, VSS and obstructions
``sylhet_bpu.v``                                                       routed netlist, 22,443 instances with the 20 macros
``sylhet_bpu_power.v``                                                 the same netlist with VDD and VSS ports and connections
``sylhet_bpu_ss.spef``, ``sylhet_bpu_tt.spef``, ``sylhet_bpu_ff.spef`` parasitics extracted from the routed wires
``sylhet_bpu_ss.lib``, ``sylhet_bpu_tt.lib``, ``sylhet_bpu_ff.lib``    timing models of the cell ``sylhet_bpu``
``sdc/func.sdc``, ``sdc/shift.sdc``                                    sign-off constraints, with the ``common.tcl`` that they source
``west_pins.txt``                                                      west-edge pin order, north to south
====================================================================== ==============================================================

The slow corner (ss) is the kit's SS at 0.63 V and 100 C, the typical corner (tt) its TT at 0.70 V and 25 C, and the fast corner (ff) its FF at 0.77 V and 0 C. Each model is written in a session of its own that reads only its own corner's Liberty of the updated kit, so that no delay of one corner reaches another corner's model. Extraction uses the updated rules. The macros have a typical view only, which is read at every corner and derated by the constraints, as in the layout flow. The kit has one set of extraction rules, so the three SPEF files hold the same wires and differ only in rounding.

The netlists leave out the 80,276 taps and fill cells of the DEF, which carry no logic.

Pins and supplies
-----------------

====== ===== ==== ============= ============================================================================
Edge   Layer Pins Size (um)     Order and position
====== ===== ==== ============= ============================================================================
West   M4    89   0.24 x 0.024  request, response, resolution and redirect, north to south as in ``flow/west_pins.txt``, 1.44 or 1.488 um apart, from ``req_valid`` (y = 131.052 um) to ``rdr_target_hash[0]`` (y = 2.892 um)
South  M5    91   0.024 x 0.084 register port, clocks, resets and scan, as the pin placer left them, from x = 0.78 um to 89.868 um, with ``clk`` at x = 29.484 um and ``cfg_clk`` at x = 33.132 um
====== ===== ==== ============= ============================================================================

Sizes are given in x by y, and positions are the centres of the pin shapes, which touch the die's edge. The pins and the die are those of ``sylhet_bpu.lef``, which ``make views-check`` found equal to the ECO's DEF.

VDD and VSS are pins on M9 alone. Each has 8 straps, 1.6 um wide, running north to south from y = 2.151 to 131.769 um at a pitch of 10.8 um for each net. The westmost VSS strap starts at x = 3.36 um and the westmost VDD strap at x = 5.96 um. The chip's grid must land on these straps. The abstract obstructs every layer from M1 to M9 over the whole die, so the chip routes nothing across the block and reaches it only at its pins.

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

Sign-off put the power of the bench's workload at 126.9 mW on the ECO's database, 120.7 mW of it
in the macros as their Liberty and the specification's macro powers give it, and the static drop at 1.44% of VDD (10.1 mV) and 1.41% of VSS, with ideal supplies on the
block's M9 pins. Both rest on the macros' typical views and are estimates. The chip's own grid drop
to those pins adds to this figure: of a 2.5% budget for the whole path, the block uses 1.44% and
leaves 1.06% (7.4 mV at 0.7 V) for the chip's grid.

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

Timing models
-------------

The models are written from ``constraints/views.sdc``. It reads the layout flow's constraints, which leave ``scan_en`` free, so the arcs cover both modes. It leaves out the driving cell that the block's constraints put on every input, so that each arc starts at the pin. Each model holds the block's clock insertion as clock tree paths, so the chip should be timed with propagated clocks.

The register port uses ``reg_wdata[3:0]`` only. ``reg_wdata[31:4]`` reach no cell inside the block, so the models give them a pin capacitance and no arc.

The figures below are values of the models' own tables, as ``make views-check`` printed them for the ECO's database. They are read at 0 ps of slew on every input pin and at 4.2 fF on the outputs, which is the 4 fF load of the constraints and the block's own wire to the pin. A setup or hold figure is the larger of the rise and fall values. A figure marked (est.) rests on a path through a macro, whose typical view stands in at every corner with the constraints' derates of 10%, so it is an estimate.

========================================= ========================= ========================= ========================
Figure (ps)                               ss                        tt                        ff
========================================= ========================= ========================= ========================
``clk`` to ``rsp_valid``, min and max     328.4, 344.0              237.3, 247.7              185.1, 192.2
``cfg_clk`` to ``reg_ack``, min and max   161.0, 174.1              115.5, 122.6              88.9, 93.2
``req_valid`` setup and hold to ``clk``   112.5, -14.4              62.7, 4.5                 32.2, 20.1
``res_valid`` setup and hold to ``clk``   288.2 (est.), 27.9 (est.) 182.2 (est.), 51.1 (est.) 124.0 (est.), 68.5 (est.)
``rdr_valid`` setup and hold to ``clk``   282.1 (est.), 57.3        187.0 (est.), 47.7        137.8 (est.), 45.4
``reg_req`` setup and hold to ``cfg_clk`` 777.2, -28.8              530.3, -16.0              388.5, -9.2
``clk`` minimum period                    1,112.9                   794.4                     656.8
``clk`` insertion, min to max             167.6 to 222.6            125.3 to 165.8            101.5 to 134.8
``cfg_clk`` minimum period                1,024.0                   699.1                     525.5
``cfg_clk`` insertion, min to max         42.0 to 48.5              31.8 to 35.8              26.1 to 29.2
========================================= ========================= ========================= ========================

Check of the views
------------------

``make views-check`` runs ``scripts/check_views.py`` on the views of ``make views`` and prints one PASS or FAIL line for each item. It exits with 1 on any FAIL, and an item that cannot be checked (a missing file or section, or a line that it cannot read) fails. It checks:

- The LEF against the ECO's DEF. The macro is as large as the die. Every signal pin of the DEF is in the LEF with the same direction, layer and shape. The west-edge pins lie on the west edge in exactly the order of ``flow/west_pins.txt``, and every other signal pin lies on the south edge. No signal pin is above M7, and VDD and VSS are on M9 alone with the DEF's straps.
- Both netlists against the DEF. They declare the DEF's port bits with the same directions (VDD and VSS only in the power netlist), and they hold as many instances of each cell type as the DEF, less the taps and fill of ``flow/settings.tcl``.
- Each model (ss, tt and ff). Its voltage and temperature are those of the kit's Liberty of the same corner. Its pins, their directions and the bus widths agree with the DEF. Every input, except the clocks, the scan ports and the 28 inputs that reach no cell, has setup and hold arcs to its clock, and every output has an early and a late clock-to-output arc.
- Each model against the block's own timing. The session that writes a model also writes ``build/views/reports/figures_<corner>.txt`` from the same constraints and parasitics. It holds, for every port and its own clock, the data delay from the port to its first register less the clock latency there plus the setup or hold time, the arrival at each output, and each clock's insertion and minimum period. The check interpolates each arc's table at the slew and load of the figure, as the timer does, and passes it within 5 ps. The setup and hold figures carry the constraints' derates, and the clock-to-output and insertion figures none, because that is how the models hold them.

Every item passed in all three corners. The 610 arcs of each model agreed with the block's timing within 1.5 ps (ss), 1.0 ps (tt) and 0.9 ps (ff) in the run of commit ``410ee36``. The largest differences are on the setup arcs of ``reg_addr``.

``make views-bad`` swaps the two northmost west pins in a copy of the LEF (``tests/cases/views_bad``) and passes only if the check fails with the line of its ``expect.txt``.

The check leaves out the following:

- The GDS, the SPEF files and the copied constraints, which are not compared with anything.
- The obstructions of the LEF and the antenna data that it lacks.
- Table points other than those at the figures' slew and load.
- The arcs of ``scan_en`` to ``cfg_clk``, whose paths cross from the clock of its port delay.
- The timing itself. The model and its figures come from one session, so an error that both share, in the constraints, the parasitics or the libraries, passes. Sign-off judges the block's timing.

What the views leave out
------------------------

- The macros' layout. The GDS holds the 20 macros as empty cells, to be filled at the chip.
- Taps and fill cells, which are in the GDS but in neither netlist.
- Power. The models have no leakage or internal power.
- Antenna data. The LEF gives no gate or diffusion area for any pin.
- Path exceptions. The crossing bounds of the block's constraints are not in the models.
- Clock uncertainty and part of the derates. The setup and hold arcs include the block's derates, but the clock-to-output arcs and the insertion carry none, and no arc includes the block's uncertainty. The chip's own margins must cover them.
