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

Routing
-------

``flow/metal_route.tcl`` reads the edited DEF into a scratch session and turns the other 20,389 nets into special nets with their wires copied shape for shape (394,774 shapes), which the router takes as fixed. As special wires the clock nets lose their non-default spacing rule, so 227 temporary obstructions of the rule's extra spacing around their M2 to M5 shapes keep the new wires at that spacing. The 36 nets are then routed on M2 to M5 (4 to 7 s), the router's check finds no violation, and ``scripts/held_nets.py`` splices their wires into the edited DEF. The final stage reads the spliced DEF back and finds no open, dead end or violation.

.. image:: ../doc/metal.png
   :width: 300
   :alt: Revision 2's changed nets on the die, new nets red, rewired nets yellow, spare cells in use cyan

``doc/metal.png`` is drawn by ``make metal-picture`` (``flow/metal_picture.tcl``) from the revision's DEF: new nets red, rewired nets yellow, spare cells in use cyan. The long pair runs from the weak flags' buffers in the south band to cluster 3 in the west region, and the short nets at the south-west corner are the ``ID`` gates of cluster 0.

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

``signoff run --release`` on ``signoff/sylhet_bpu_metal.toml`` (``build/signoff/metal``, on the database of commit ``1f681ce``) passed 29 checks and failed only ``record``, because the revision had no row in ``runs/signoff.csv`` yet. ``signoff run --record`` on the same database then wrote its 21 figures there and ended with SIGNOFF PASS (29 passed). ``make metal-figures`` prints every figure beside the release 1.2 ECO's. The figures that changed:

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
``views-check``         141 items, every arc against sign-off's figures or extraction    five cases
======================= ================================================================ ========================================

The clock comparison allows 0.4 ps. No clock cell or wire changed, but the new wires couple to 71 of the 247 clock nets in extraction, by up to 0.36 fF on one leaf net, and single clock pins moved by up to 0.36 ps at SS (0.02 ps on the mean).

Not covered
-----------

- The patched bench against the released RTL failed in 7 runs, but each run stops at 20 errors, so the slot matrix, the mode 3 clear window of ``mode`` and the mode 0 against mode 3 replay of ``random`` were not seen to fail there.
- ``11_metal.odb`` is read back from the spliced DEF and no longer carries the ``dont_touch`` flags of the spare cells and tie nets. A later ECO must set them again before any repair.
- Sign-off's deck reads 36 of the die's 117 windows, as on every layout of the block.
- The two mutant survivors (28 and 98) are those of the base (``runs/mutants.rst``).
