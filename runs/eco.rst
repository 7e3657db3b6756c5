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

The signed-off base of release 1.1 (the 58-step core, commit ``4408d1e``) carries 7,921 instances of
xp33 cells in 34 types and no SLVT sequential cell, because flops and clock gates are LVT (``make
banned-report``). Every type has an allowed replacement of the same function in the updated kit.
By function, over the three Vt flavours:

=============== ========= ============== =================
Banned cell     Instances Replacement    Width (um)
=============== ========= ============== =================
OAI21xp33       2,477     OAI21xp5       0.270, same
OAI22xp33       2,039     OAI22xp5       0.324, same
AOI22xp33       856       AOI22xp5       0.324, same
INVxp33         713       INVxp67        0.162, same
NOR2xp33        639       NOR2xp67       0.216 to 0.324
AOI21xp33       338       AOI21xp5       0.270, same
NAND2xp33       280       NAND2xp5       0.216, same
O2A1O1Ixp33     219       O2A1O1Ixp5     0.324 to 0.432
NAND3xp33       208       NAND3x1        0.270 to 0.594
OAI31xp33       101       OAI31xp67      0.324 to 0.702
NOR3xp33        46        NOR3x1         0.270 to 0.594
AOI31xp33       5         AOI31xp67      0.324 to 0.702
=============== ========= ============== =================

The 242 spare cells are of kept types (RVT gates and ties, LVT flops), so the ECO touches none of
them (``runs/spares.rst``).

ECO stage
---------

``make eco`` (``flow/eco.tcl``, 8 threads) reads the updated kit and the base, counts the banned
instances by type (``build/eco/reports/banned.txt``) and runs a round:

1. Each banned instance is swapped for the first allowed cell of its list, in place. Every change
   is a size change.
2. Unchanged cells are locked and ``detailed_placement`` moves only the swapped cells. The cells
   that grew (1,218 on the 1.1 base) get one site of room on each side.
3. Nets whose pins changed or moved lose their wires and are routed again, then the block is
   refilled and extracted with the updated rules.
4. Design rules are repaired, and setup and hold only if setup is below 0 or hold at FF below
   3 ps, the base's routed floor. The repair may fill the core to 85% in its own measure, which
   counts the macros. A round with swaps repairs on placement estimates, because the swapped cells'
   wires no longer reach their pins. A later round repairs on the last extraction.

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

On the 1.1 base the first ECO run stopped in the design-rule repair after the swaps, with two slew
misses left at ``input2045/Y`` and another port buffer::

    [INFO RSZ-9935] Room is short: the rows, or -max_utilization, leave 0 um^2 for buffers and larger cells.
    [ERROR RSZ-9472] Utilization is 80.23%, at or over -max_utilization 80. The changes stay in the design.

The repair's measure counts the macros, which take half of the 58-step core, so the base's 80%
bound, shared by every repair of the flow, left the ECO no room once 1,218 cells had grown (the
base ends at 79%, 58% of the rows). The ECO now has a bound of its own, 85% (about 70% of the
rows, ``eco_max_utilization`` in ``flow/eco_settings.tcl``). The next run repaired both misses
with one buffer and ended after one round.

Results
-------

Timing in ps from ``make eco-timing``, which extracts and times a layout with the installed or the
updated cells and wires (SS setup, FF hold), on the layouts of release 1.1 (commit ``c884a45``). The
base with banned cells cannot be timed on the updated Liberty, which has no model for them, so its
column for the updated kit takes the installed cells with the updated wires. These figures rest on
the router's own extraction, which reads more wire capacitance than sign-off's (``tools/README.rst``).

=============================== ================ ================ ================
Figure                          Base, installed  Base, +15% wires ECO, updated kit
=============================== ================ ================ ================
Setup at SS                     +106.4           +55.6            +52.8
Hold at FF                      +10.9            +11.1            +11.6
Slew, capacitance violations    0                0                0
Banned instances                7,921            7,921            0
=============================== ================ ================ ================

The raised capacitance alone takes 51 ps from the base. The ECO's layout timed with the installed
cells and wires reads +79.3 ps, so legalization of the grown cells cost about 27 ps and the
stronger replacements win back little of the wires' loss. The round swapped 7,921 cells, resized
two more and added one buffer in the design-rule repair, removed none, and took the wires off
14,024 nets to route them again. Sign-off counts 9,846 nets whose routing differs and 1,239 cells
moved, 57 of them by more than 12 rows (up to 8.3 um, ``DPL-9537`` in the log). No setup or hold
repair was needed.

Sign-off
--------

``signoff/sylhet_bpu_eco.toml`` includes the same locked limits and has the updated kit's Liberty
and rules for each corner, with the banned cells' libraries only as ``extra_lib`` so that the start
layout and the synthesized netlist can be read. Its ``[frozen]`` table keeps ports, logic, pins,
pin order and outline against the base's ``9_final.def``. The first run without those libraries
failed the frozen logic check with 12,170 changes, every start cell of a banned type read as
removed, and the size, equivalence and gate-level checks on the synthesized netlist.

``signoff run --record`` on both layouts of release 1.1 (commit ``c884a45``, ``build/signoff/base11``
and ``build/signoff/eco``)::

    SIGNOFF PASS sylhet_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       5 of 5 items passed
    SIGNOFF PASS sylhet_bpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================== =============== ===============
Sign-off figure                Base            ECO
============================== =============== ===============
Setup at SS, func              +124.9 ps       +74.3 ps
Hold at FF, func               +10.5 ps        +11.1 ps
Setup at SS, shift             +5.36 ns        +5.25 ns
Worst slew at SS               291 ps          280 ps
Port skew on ``clk`` at SS     13.2 ps         13.3 ps
IR drop, VDD and VSS           0.70%, 0.87%    0.71%, 0.88%
Power                          127.2 mW        127.4 mW
Cell area                      2,940 um2       2,998 um2
Frozen: resized, added, moved                  7,923, 1, 1,239
============================== =============== ===============

The ECO's own checks: ``banned-check`` found no banned instance in ``10_eco.def`` (and
``banned-bad`` failed on the planted cell as it must), the scan shift returned its pattern through
all eight chains and 4,016 flops of the ECO's netlist, the four-state run on that netlist left no
output unknown, the Vt mix is 4.0% SLVT (951 of 23,632 cells), the floorplan check passes every
item, and the 242 spare cells are in the ECO's DEF with their names, cells and places. Power and IR
drop rest on the macros' typical-only views and the specification's macro powers, so they are
estimates.

Release 1.2
-----------

The base of release 1.2 (commit ``e941830``) carries the same 7,921 banned instances in 34 types,
and the same 1,218 of them grow. Each state of the ECO is now extracted by OpenROAD with the
updated rules, as sign-off extracts it (``runs/correlation.rst``), so the stage's slack is
sign-off's.

On the first base of release 1.2 the round of swaps, which repairs on estimates, ended at +1.9 ps
of hold at FF, under the 3 ps floor, and the second round found nothing to repair on the same
estimates and left it there. The second round now repairs on the extraction of the first. On the
released base the stage reads::

    ECO: 7921 banned instances in 9_final
    ECO round 1: 13978 nets routed again
    ECO 10_eco_round1: setup 92.1 ps at SS, hold 3.0 ps at FF, 0 slew and capacitance violations
    ECO round 2: 2 nets routed again
    ECO 10_eco_round2: setup 92.1 ps at SS, hold 3.2 ps at FF, 0 slew and capacitance violations
    ECO: 2 rounds, 1 cells added, 0 removed, 7921 resized

The count of nets routed again now includes the nets that the repair unrouted itself, which the
earlier count missed. ``signoff run --record`` on both layouts of commit ``e941830``
(``build/flow/signoff`` and ``build/signoff/eco``)::

    SIGNOFF PASS sylhet_bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       5 of 5 items passed
    SIGNOFF PASS sylhet_bpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================== =============== ===============
Sign-off figure                Base            ECO
============================== =============== ===============
Setup at SS, func              +153.1 ps       +92.4 ps
Hold at FF, TT and SS          +2.4, +7.3,     +3.2, +7.4,
                               +8.9 ps         +12.9 ps
Setup at SS, shift             +5.36 ns        +5.26 ns
Mean ``clk`` arrival, SS       191.2 ps        192.9 ps
Port skew on ``clk`` at SS     15.6 ps         15.0 ps
IR drop, VDD and VSS           0.77%, 1.06%    0.73%, 1.07%
Power                          126.8 mW        127.0 mW
Cell area                      2,661 um2       2,719 um2
Hold cells                     896             897
Frozen: resized, added, moved                  7,921, 1, 1,033
============================== =============== ===============

Hold cells and the mean arrival come from ``make eco-figures``, which holds the ECO's layout
against the base's: the ECO added one hold cell and moved the mean arrival by 1.7 ps at SS. Sign-off
counts 9,502 nets whose routing differs. The ECO's own checks pass: no banned instance, the scan
shift through all eight chains and the four-state run on the ECO's netlist, 6.7% SLVT (1,276 of
19,057 cells), and the floorplan check. Against release 1.1 the ECO's setup rose from +74.3 to
+92.4 ps, and its hold fell from +11.1 to +3.2 ps with the base's margin.

Release 1.0
-----------

On the 60-step core of release 1.0 (commit ``410ee36``) the same stage replaced 8,226 xp33
instances in 35 types (1,196 of them grew), and sign-off read setup +70.9 ps and hold +8.9 ps on
the ECO's layout, with 8,226 cells resized and 945 moved.
