Sylhet-BPU integration notes
============================

Sylhet-BPU is delivered as a hard block, ``sylhet_bpu``, laid out flat in ASAP7 on a die of 104.112 x 155.52 um with 20 register-file macros. ``make views`` writes the views that the chip needs into ``build/views``. They are taken from the database of the late kit update (``make eco``, ``runs/eco.rst``) and timed on the updated kit, whose Liberty has no xp33 or SLVT sequential cell and whose M1 to M5 wires carry 15% more capacitance. ``make views`` reads that database but never rebuilds it, so ``make eco`` must have run first.

Views
-----

================================================ ===================================================================
File                                             Contents
================================================ ===================================================================
``sylhet_bpu.gds``                               the final layout, copied from ``build/eco/10_eco.gds``
``sylhet_bpu.lef``                               abstract with 180 signal pins, VDD, VSS and obstructions
``sylhet_bpu.v``                                 routed netlist, 24,608 instances with the 20 macros
``sylhet_bpu_power.v``                           the same netlist with VDD and VSS ports and connections
``sylhet_bpu_ss.spef``, ``sylhet_bpu_ff.spef``   parasitics extracted from the routed wires
``sylhet_bpu_ss.lib``, ``sylhet_bpu_ff.lib``     timing models of the cell ``sylhet_bpu``
``sdc/func.sdc``, ``sdc/shift.sdc``              sign-off constraints, with the ``common.tcl`` that they source
``west_pins.txt``                                west-edge pin order, north to south
================================================ ===================================================================

The slow corner (ss) is the kit's SS at 0.63 V and 100 C, and the fast corner (ff) its FF at 0.77 V and 0 C. Each model is written in a session that reads only its own corner's Liberty of the updated kit, so that no delay of one corner reaches the other's model. Extraction uses the updated rules. The macros have a typical view only, which is read at both corners and derated by the constraints, as in the layout flow. The kit has one set of extraction rules, so both SPEF files hold the same wires and differ only in rounding.

Pins and supplies
-----------------

====== ===== ===== ============================================================================
Edge   Layer Pins  Order
====== ===== ===== ============================================================================
West   M4    89    request, response, resolution and redirect, north to south as in ``flow/west_pins.txt``, from ``req_valid`` (y = 152.496 um) to ``rdr_target_hash[0]`` (y = 2.976 um)
South  M5    91    register port, clocks, resets and scan, as the pin placer left them, with ``clk`` at x = 38.496 um and ``cfg_clk`` at x = 75.456 um
====== ===== ===== ============================================================================

VDD and VSS are pins on M9 alone. VDD has 9 straps and VSS 10, each 1.6 um wide, running north to south from y = 2.151 to 153.369 um at a pitch of 10.8 um for each net. The chip's grid must land on these straps. The abstract obstructs every layer from M1 to M9 over the whole die, so the chip routes nothing across the block and reaches it only at its pins.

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

The figures below come from the models of ``make views`` on the ECO's database. The first two rows were read back with ``report_checks`` on a wrapper of one instance, at 10 ps input slew, 4 fF load and propagated clocks, and the last two are values of the models' own tables (insertion at the smallest slew of the table, rise and fall).

================================================ ================== ==================
Figure                                           ss                 ff
================================================ ================== ==================
``clk`` to ``rsp_valid``, min and max            292.6, 310.6 ps    167.2, 176.1 ps
``req_valid`` setup and hold to ``clk``          42.8, 38.2 ps      0.4, 44.9 ps
``clk`` minimum period                           1,092.8 ps         638.2 ps
``clk`` insertion, min to max                    164.7 to 219.9 ps  94.9 to 133.2 ps
================================================ ================== ==================

What the views leave out
------------------------

- The macros' layout. The GDS holds the 20 macros as empty cells, to be filled at the chip.
- Taps and fill cells, which are in the GDS but in neither netlist.
- Power. The models have no leakage or internal power.
- Antenna data. The LEF gives no gate or diffusion area for any pin.
- Path exceptions. The crossing bounds of the block's constraints are not in the models.
- Clock uncertainty and part of the derates. The setup and hold arcs include the block's derates, but the clock-to-output arcs and the insertion carry none, and no arc includes the block's uncertainty. The chip's own margins must cover them.
