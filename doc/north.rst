Sylhet-BPU north-edge derivative
================================

The level ``sylhet_bpu_north`` is Sylhet-BPU for a slot whose fetch unit lies north of the block. It carries revision 2's function at 850 MHz and is implemented from synthesis on the updated kit, in an outline of its own whose long side is the north edge. The request, response, resolution and redirect pins sit on that edge. ``interface.rst`` and ``revision.rst`` remain the specification of the function, with the edges given here in place of the west edge. This note gives only what the derivative sets apart from them, which is its outline, its pins and its macro placement.

Function and timing
-------------------

Everything that can be seen at the ports, apart from where the pins lie, is revision 2's:

- ``ID`` reads ``0x5342_020D``, and ``CTRL.MODE`` = 3 holds weak slots;
- the ports and their widths are those of ``interface.rst``;
- a request of cycle *n* is answered in cycle *n* + 5, and the block takes one request and one resolution every cycle;
- the register map and the four-phase register port are unchanged;
- ``clk`` runs at 1.176 ns (850 MHz) and ``cfg_clk`` at 5.0 ns, asynchronous to it, and every crossing between them stays inside the block, behind its synchronizers;
- the modes are ``func`` and ``shift``, timed with revision 2's ``constraints/func.sdc`` and ``constraints/shift.sdc``, and in ``shift`` the eight scan chains (seven on ``clk``, one on ``cfg_clk``) shift at 100 MHz.

The port delays are revision 2's. They are counted from the mean clock arrival at the block's registers, and every minimum delay is 0.

=========================================================== =========== ============
Ports                                                       Clock       Max delay
=========================================================== =========== ============
``req_*`` (in)                                              ``clk``     530 ps
``res_*``, ``rdr_*``, ``rst_n`` (in)                        ``clk``     470 ps
``rsp_*`` (out)                                             ``clk``     590 ps
``scan_en``, ``scan_in[6:0]`` (in), ``scan_out[6:0]`` (out) ``clk``     40% of the period
``reg_*`` (in), ``reg_ack``, ``reg_rdata`` (out)            ``cfg_clk`` 2.0 ns
``cfg_rst_n`` (in)                                          ``cfg_clk`` 2.0 ns
``scan_in[7]`` (in), ``scan_out[7]`` (out)                  ``cfg_clk`` 40% of the period
=========================================================== =========== ============

In ``shift`` every port takes 40% of the 10 ns period each way. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

Outline
-------

The outline is 1.5:1 with the long side north. The core is 2,317 sites of 0.054 um wide and 309 rows of 0.270 um high, and it lies 2.16 um inside every edge of the die.

=================================== =========================================
Item                                Figure
=================================== =========================================
Core                                125.118 x 83.430 um (10,438.6 um2)
Die                                 129.438 x 87.750 um (11,358.2 um2)
Macros                              13 table and 7 queue macros, 5,290.2 um2
Core less macros                    5,148.4 um2
Cells after the scan swap (trial)   2,376.1 um2 of 15,077 cells, 46.15%
Cells after the scan swap (built)   2,390.0 um2 of 15,274 cells, 46.42%
Utilization window                  45% to 47%
=================================== =========================================

The outline was sized once, from the trial synthesis of revision 2 at 1.176 ns on the updated Liberty. It is fixed. The floorplan script takes the core as given, and it stops with the figure when a netlist fills less than 45% or more than 47% of the core less macros, that is 2,316.8 to 2,419.7 um2 of cells after the scan swap. It never sizes the core again for a new netlist. The die stays 141.8 um2 under the 11,500 um2 goal.

The columns stand on the south edge, so only that edge must lie on the 0.048 um macro grid. The core height is a whole number of rows and need not be a multiple of the base's 2.16 um step.

Pins
----

========== ===== ===== ==== ================================================================================
Pins       Edge  Layer Bits Order and position
========== ===== ===== ==== ================================================================================
Core side  North M5    89   ``req_``, ``rsp_``, ``res_`` and ``rdr_`` in the order of ``flow/west_pins.txt``
                            from west to east, ``req_valid`` at the west end and ``rdr_target_hash[0]`` at
                            the east end, at a nominal 0.72 um pitch centred on the core
Others     South M5    91   register port, clocks, resets and scan, placed by the pin placer inside a span
                            of at least 10.0 um under the central channel
========== ===== ===== ==== ================================================================================

The core-side pins keep the base's order, read west to east where the base reads north to south, and the pin file keeps its base name. Each is 0.024 x 0.24 um (x by y) and touches the die's edge. At 0.72 um the 89 pins span 63.36 um about the core's centre (x = 64.719 um in die coordinates). Each pin takes the first M5 track at or east of its nominal place whose centre lies at least 0.072 um clear of the M5 strap pairs (0.312 um wide, 5.4 um pitch, the first strap centred 0.3 um from the core's west edge). A pin can therefore land a few tracks east of its nominal place, and the order is kept.

The central channel is the gap between the column of training fields 2 and 3 and the column of training field 0 and checkpoint 1. The span of the south pins is that channel, and a channel narrower than 10.0 um would have its span grown evenly on both sides to 10.0 um.

Macros
------

Ten columns stand on the south edge of the core, each at most two macros high. Each column is listed from the south edge up, and every origin lies on the 0.048 um M4 grid. A queue macro takes 28.08 um in a stack, because its 28.0 um height is off the grid and the next macro keeps the M4 spacing.

========================================= ============ =========== ========
Column, west to east (from the south up)  Orientation  Pins face   Height
========================================= ============ =========== ========
Tables 0, 1                               MY           east        67.20 um
Tables 2, 3                               R0           west        67.20 um
Tables 4, 5                               MY           east        67.20 um
Table 12, checkpoint 0                    R0           west        61.60 um
Training fields 2, 3                      MY           east        56.08 um
Training field 0, checkpoint 1            R0           west        56.08 um
Training field 1, checkpoint 2            MY           east        56.08 um
Tables 6, 7                               R0           west        67.20 um
Tables 8, 9                               MY           east        67.20 um
Tables 10, 11                             R0           west        67.20 um
========================================= ============ =========== ========

The channels between them are, from the west, 6.30, 6.30, 15.60 (the central channel), 6.60 and 6.30 um wide between macro faces, and the columns of each back-to-back pair abut on the grid.

The macros are R0 or MY only, because a flip in y puts their pins between M4 tracks, and each has a halo of 1.08 um. The ten columns take 84.0 um of the 125.118 um width with the grid's rounding, and leave 41.1 um to the channels. At least 16.23 um of core lies above every column, so a band of rows runs the whole length of the north edge under the core-side pins. A column on a core edge faces inward and the others stand back to back in pairs, so that every channel is faced by the pins of the columns beside it. Every row segment between halos must be crossed by a VDD and a VSS M5 strap, as in the base. The order of the columns and the widths of the gaps were chosen from arrangements run to global route (``make north-arrangements``, ``runs/north.rst``).

The spare cells are the base's mix, fixed at placement and stitched into the ``clk`` chains like the base's (``integration.rst``).

Corners and limits
------------------

The derivative is synthesized, laid out and signed off on the updated kit alone, like the 1 GHz grade (``fast.rst``). Its Liberty has no xp33 cell and no SLVT sequential cell, and its extraction rules carry 15% more capacitance on M1 to M5. Both are made by ``scripts/kit_update.py`` into ``build/kit``, and one set of extraction rules serves every corner.

============== ======== ============================== ==================================
Corner         Role     Liberty                        Extraction rules
============== ======== ============================== ==================================
``SS_update``  slow     updated kit, SS, 0.63 V, 100 C ``build/kit/rcx_patterns.rules``
``TT_update``  typical  updated kit, TT, 0.70 V, 25 C  ``build/kit/rcx_patterns.rules``
``FF_update``  fast     updated kit, FF, 0.77 V, 0 C   ``build/kit/rcx_patterns.rules``
============== ======== ============================== ==================================

Setup and hold must be met in both modes at all three corners. The other limits are revision 2's:

================================ ================================================================
Item                             Limit
================================ ================================================================
SLVT cells                       at most 32% of the cells
Static IR drop                   at most 2.5% on each of VDD and VSS
Macro power for the IR estimate  1.5 mW for each 128x64 table macro (``fakeregfile_128x64``), 1.0 mW for each 64x64 queue macro (``fakeregfile_64x64``)
Signal routing                   M1 to M7
Die area                         at most 11,500 um2
Throughput                       1,000 predictions and 1,000 trainings per 1,000 cycles
================================ ================================================================
