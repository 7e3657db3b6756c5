Sylhet-BPU 1 GHz grade
======================

The level ``sylhet_bpu_fast`` is a second speed grade of Sylhet-BPU. It carries revision 2's function and is implemented from synthesis on the updated kit for a ``clk`` period of 1.000 ns (1 GHz), in the outline and with the pins of the 850 MHz block. ``interface.rst`` and ``revision.rst`` remain the specification of the function. This note gives only what the grade sets apart from them, which is its timing and its implementation.

Function and outline
--------------------

Everything that can be seen at the ports is revision 2's:

- ``ID`` reads ``0x5342_020D``, and ``CTRL.MODE`` = 3 holds weak slots;
- the ports, their widths and their edges are those of ``interface.rst``;
- a request of cycle *n* is answered in cycle *n* + 5, and the block takes one request and one resolution every cycle;
- the register map and the four-phase register port are unchanged;
- ``clk`` and ``cfg_clk`` are asynchronous, and every crossing between them stays inside the block, behind its synchronizers;
- the modes are ``func`` and ``shift``, and in ``shift`` the eight scan chains (seven on ``clk``, one on ``cfg_clk``) shift at 100 MHz.

The die is 87.804 x 129.6 um (11,379 um2) with the 83.484 x 125.28 um core of release 1.3, and every pin keeps its layer, size and position from release 1.3. Either grade therefore fits the same place in the chip.

Clocks and port delays
----------------------

The sign-off constraints are ``constraints/fast_func.sdc`` and ``constraints/shift.sdc``. Both source ``constraints/common.tcl``, which the 850 MHz block uses as well.

========================= ================= =================
Clock                     ``func``          ``shift``
========================= ================= =================
``clk``                   1.000 ns          10 ns
``cfg_clk``               5.0 ns            10 ns
Setup uncertainty         35 ps             35 ps
Hold uncertainty          8 ps              8 ps
========================= ================= =================

The port delays are absolute and are the 850 MHz block's, so the fabric around the block keeps its budgets. They are counted from the mean clock arrival at the block's registers, and every minimum delay is 0. The last column is the part of a 1.000 ns cycle that is left inside the block after the setup uncertainty. It is 176 ps less than at 1,176 ps on every ``clk`` port.

=========================================================== =========== ============ ========================
Ports                                                       Clock       Max delay    Left inside at 1.000 ns
=========================================================== =========== ============ ========================
``req_*`` (in)                                              ``clk``     530 ps       435 ps
``res_*``, ``rdr_*`` (in)                                   ``clk``     470 ps       495 ps
``rst_n`` (in)                                              ``clk``     470 ps       495 ps
``rsp_*`` (out)                                             ``clk``     590 ps       375 ps
``scan_en``, ``scan_in[6:0]`` (in), ``scan_out[6:0]`` (out) ``clk``     400 ps (40%)
``reg_*`` (in), ``reg_ack``, ``reg_rdata`` (out)            ``cfg_clk`` 2.0 ns
``cfg_rst_n`` (in)                                          ``cfg_clk`` 2.0 ns
``scan_in[7]`` (in), ``scan_out[7]`` (out)                  ``cfg_clk`` 2.0 ns (40%)
=========================================================== =========== ============ ========================

In ``shift`` every port, the functional ones included, takes 40% of the 10 ns period (4.0 ns) each way. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

Paths between ``clk`` and ``cfg_clk`` in either direction are bounded by one ``clk`` period, now 1.000 ns, and have no hold check, because the synchronizers sample data that is held stable. Delays are derated by 5% early and late for on-chip variation, and the macros' cell delays by 10%, because the macros have a typical view only, which is read at every corner.

Corners and limits
------------------

The grade is synthesized, laid out and signed off on the updated kit alone. Its Liberty has no xp33 cell and no SLVT sequential cell (flip-flop, scan flip-flop, latch or clock gate), and its extraction rules carry 15% more capacitance on M1 to M5. Both are made by ``scripts/kit_update.py`` into ``build/kit``. One set of extraction rules serves every corner.

============== ======== ============================== ==================================
Corner         Role     Liberty                        Extraction rules
============== ======== ============================== ==================================
``SS_update``  slow     updated kit, SS, 0.63 V, 100 C ``build/kit/rcx_patterns.rules``
``TT_update``  typical  updated kit, TT, 0.70 V, 25 C  ``build/kit/rcx_patterns.rules``
``FF_update``  fast     updated kit, FF, 0.77 V, 0 C   ``build/kit/rcx_patterns.rules``
============== ======== ============================== ==================================

Setup and hold must be met in both modes at all three corners. The other limits are:

================================ ================================================================
Item                             Limit
================================ ================================================================
SLVT cells                       at most 32% of the cells
Static IR drop                   at most 2.5% on each of VDD and VSS
Macro power for the IR estimate  1.77 mW for each 128x64 table macro (``fakeregfile_128x64``), 1.18 mW for each 64x64 queue macro (``fakeregfile_64x64``)
Signal routing                   M1 to M7
Die area                         at most 11,500 um2
Cell area                        at most 2,800 um2
Throughput                       1,000 predictions and 1,000 trainings per 1,000 cycles
================================ ================================================================

The macro powers are the 850 MHz figures (1.5 and 1.0 mW) scaled with the clock frequency, by 1.176, and rounded up. The die of release 1.3 fits the area limit with 121 um2 to spare.

Testbench clock
---------------

The testbench runs ``cfg_clk`` at 5.0 ns, exactly five periods of a 1.000 ns ``clk``. At that period every rising edge of ``cfg_clk`` falls 0.731 ns after a rising edge of ``clk``, so each synchronizer of the register channel and of the configuration reset would be simulated at one phase, and one latency, only. We therefore run the tests that exercise the crossings with ``+period_ns=0.996``. The ``cfg_clk`` edge then moves 20 ps later in the ``clk`` cycle at each ``cfg_clk`` period and takes 249 offsets, 4 ps apart, within 1.245 us. The 0.731 ns offset of the 1.000 ns runs is one of them, and none coincides with a ``clk`` edge (the smallest is 3 ps). The period is 0.4% short of 1.000 ns, within the 1% that sign-off accepts for the stated period.

The tests at 0.996 ns are ``reset``, ``regs``, ``mode``, ``powerup`` and the three ``random`` seeds, which write ``CTRL``, reset the core or the configuration side, and read the core's registers through the channel. ``workload``, ``meet``, ``flight``, ``saturate`` and ``reuse`` run at 1.000 ns. The ten tests, ``random`` with three seeds, fill the twelve runs that sign-off allows, so no test runs at both periods.

Note that sign-off appends ``+period_ns`` with the stated period after a run's own arguments. The testbench reads the first ``+period_ns`` on the command line, so a run's own value takes precedence.

The last task of ``random`` seed 1 replays one traffic in mode 0 and in mode 3 from a core reset and compares the counters, STATUS and the trained directions. Both passes start from the same block state and drive the same core inputs in every cycle at any clock ratio, and the testbench fails when their core inputs differ in any cycle (``runs/fast.rst``).
