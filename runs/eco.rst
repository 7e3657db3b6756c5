Late kit update
===============

The kit update bans every xp33 cell and every SLVT sequential cell, and raises the wire capacitance
of M1 to M5 by 15% in the router's layer RC and in extraction. We take it on the signed-off, routed
and filled base database ``build/flow/9_final.odb`` by one scripted stage, with macros, pins and
outline unchanged. No RTL or test change was needed, so ``eco/`` holds no patch.

Kit
---

``make kit`` (``scripts/kit_update.py``) writes the updated kit into ``build/kit`` from the installed
one:

- Liberty copies of the AO, INVBUF, OA, SIMPLE and SEQ libraries in LVT, RVT and SLVT at SS, TT and
  FF, with 123 banned cell types taken out (per corner: AO 12 of 42, OA 13 of 34, SIMPLE 4 of 56,
  INVBUF 1 of 37, SEQ_SLVT 33 of 33). Each copy is read back and its cells counted.
- The removed cells in libraries of their own (``build/kit/banned_lib``), so that the base, which
  holds them, can still be read by the ECO's sign-off.
- The extraction rules with the coupling and fringe capacitance of every M1 to M5 pattern row
  scaled by 1.15, and the router's layer RC with ``set_layer_rc -capacitance`` of M1 to M5 scaled
  by 1.15.
- ``replacements.txt``: for each banned cell the allowed cells of the same pins, function and
  storage, same Vt first, then by area, so that a twin of the same width comes first where one
  exists, then by drive.

Of the 123 banned types, 54 have no allowed cell of the same function. They are the 18 functions
that exist only as xp33, which the base's dont-use list bars for that reason.

Starting figures
----------------

The signed-off base carries 8,226 instances of xp33 cells in 35 types and no SLVT sequential cell,
because flops and clock gates are LVT (``make banned-report``). Every type has an allowed
replacement of the same function in the updated kit. By function, over the three Vt flavours:

=============== ========= ============== =================
Banned cell     Instances Replacement    Width (um)
=============== ========= ============== =================
OAI21xp33       2,553     OAI21xp5       0.270, same
OAI22xp33       2,096     OAI22xp5       0.324, same
AOI22xp33       861       AOI22xp5       0.324, same
INVxp33         762       INVxp67        0.162, same
NOR2xp33        634       NOR2xp67       0.216 to 0.324
AOI21xp33       455       AOI21xp5       0.270, same
NAND2xp33       303       NAND2xp5       0.216, same
NAND3xp33       206       NAND3x1        0.270 to 0.594
O2A1O1Ixp33     203       O2A1O1Ixp5     0.324 to 0.432
OAI31xp33       100       OAI31xp67      0.324 to 0.702
NOR3xp33        48        NOR3x1         0.270 to 0.594
AOI31xp33       5         AOI31xp67      0.324 to 0.702
=============== ========= ============== =================

ECO stage
---------

``make eco`` (``flow/eco.tcl``, 8 threads) reads the updated kit and the base, counts the banned
instances by type (``build/eco/reports/banned.txt``) and runs a round:

1. Each banned instance is swapped for the first allowed cell of its list, in place. Every change
   is a size change.
2. Unchanged cells are locked and ``detailed_placement`` moves only the swapped cells. The
   1,196 cells that grew get one site of room on each side.
3. Nets whose pins changed or moved lose their wires and are routed again, then the block is
   refilled and extracted with the updated rules.
4. Setup and hold are repaired only if setup is below 0 or hold at FF below 5 ps.

The stage stops with an error if a banned instance remains, if the outline, a pin or a macro
moved, if the router leaves a violation or if slack is negative. Two runs from the same base gave
the same DEF and netlist, byte for byte.

The first runs legalized the wider cells against their neighbours with no room. The router then
left 4 violations that no amount of rerouting cleared, all M2 end-of-line rules at the pins of
OAI31xp67 cells packed against flops of the register port::

    violation type: Lef58EolKeepOut
        srcs: net:net2787 inst:u_regs.reg_rdata\[21\]$_DFFE_PP_
        bbox = (43.6190, 7.1640) - (43.6480, 7.1640) on Layer M2

Routing those nets again, and then every net of the cells within 1 um of each violation, left the
same 4. With one site of padding on the grown cells during legalization the router ends with none.

Results
-------

Timing in ps from ``make eco-timing``, which extracts and times a layout with the installed or the
updated cells and wires (SS setup, FF hold), on the layouts of commit ``410ee36``. The base with
banned cells cannot be timed on the updated Liberty, which has no model for them, so its column for
the updated kit takes the installed cells with the updated wires.

=============================== ================ ================ ================
Figure                          Base, installed  Base, +15% wires ECO, updated kit
=============================== ================ ================ ================
Setup at SS                     +96.0            +55.3            +62.5
Hold at FF                      +8.0             +8.2             +8.3
Slew, capacitance violations    0                0                0
Banned instances                8,226            8,226            0
=============================== ================ ================ ================

The raised capacitance alone takes 41 ps from the base, whose xp33 cells drive the heavier wires
worst. The ECO's layout timed with the installed cells and wires reads +69.1 ps, so the stronger
replacements win back part of it. The round resized 8,226 cells, added and removed none, and took
the wires off 14,241 of 23,982 nets to route them again (sign-off counts 9,329 nets whose routing
differs and 945 cells moved). No setup or hold repair was needed.

Sign-off
--------

``signoff/sylhet_bpu_eco.toml`` includes the same locked limits and has the updated kit's Liberty
and rules for each corner, with the banned cells' libraries only as ``extra_lib`` so that the start
layout and the synthesized netlist can be read. Its ``[frozen]`` table keeps ports, logic, pins,
pin order and outline against the base's ``9_final.def``. The first run without those libraries
failed the frozen logic check with 12,170 changes, every start cell of a banned type read as
removed, and the size, equivalence and gate-level checks on the synthesized netlist.

``signoff run --record`` on the ECO's layout of commit ``410ee36`` (``build/signoff/eco4``)::

    PASS  frozen       5 of 5 items passed
    SIGNOFF PASS sylhet_bpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================== =============== ===============
Sign-off figure                Base            ECO
============================== =============== ===============
Setup at SS, func              +101.7 ps       +70.9 ps
Hold at FF, func               +7.5 ps         +8.9 ps
Setup at SS, shift             +5.20 ns        +5.05 ns
Worst slew at SS               254 ps          272 ps
Port skew on ``clk`` at SS     20.2 ps         20.7 ps
IR drop, VDD and VSS           1.43%, 1.40%    1.44%, 1.41%
Power                          126.7 mW        126.9 mW
Cell area                      2,844 um2       2,902 um2
Frozen: resized, added, moved                  8,226, 0, 945
============================== =============== ===============

The ECO's own checks, run by ``make signoff-eco``: ``banned-check`` found no banned instance in
``10_eco.def`` (and ``banned-bad`` failed on the planted cell as it must), the scan shift returned
its pattern through all eight chains of the ECO's netlist, the four-state run on that netlist left
no output unknown, the Vt mix is 3.2% SLVT, and the floorplan check passes but for the utilization
row that the base carries too (``signoff/pending``). Power and IR drop rest on the macros'
typical-only views and the specification's macro powers, so they are estimates.
