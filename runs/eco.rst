Late kit update
===============

The kit update bans every xp33 cell and every SLVT sequential cell, and raises the wire capacitance of M1 to M5 by 15% in the router's layer RC and in extraction. We take it on the routed, filled database ``build/flow/9_final.odb`` by a scripted stage, with macros, pins and outline unchanged.

Kit
---

``make kit`` (``scripts/kit_update.py``) writes the updated kit into ``build/kit`` from the installed one:

- Liberty copies of the AO, INVBUF, OA, SIMPLE and SEQ libraries in LVT, RVT and SLVT at SS, TT and FF, with 123 banned cell types taken out (per corner: AO 12 of 42, OA 13 of 34, SIMPLE 4 of 56, INVBUF 1 of 37, SEQ_SLVT 33 of 33). Each copy is read back and its cells counted.
- The extraction rules with the coupling and fringe capacitance of every M1 to M5 pattern row scaled by 1.15. Spacing and resistance are left as they are.
- The router's layer RC with ``set_layer_rc -capacitance`` of M1 to M5 scaled by 1.15 (M2 0.184542 to 0.212223).
- ``replacements.txt``, the allowed cells of the same pins, function and storage for each banned cell.

ECO stage
---------

``make eco`` (``flow/eco.tcl``) reads the updated kit, looks for banned instances, extracts with the updated rules and times SS and FF. A repair round runs only if a banned cell is found, setup is below 0 or hold at FF below 5 ps: it swaps banned cells, repairs, legalizes with the unchanged cells locked, routes again only the nets whose pins changed and refills. The stage stops with an error if a banned cell remains, if the outline, a pin or a macro moved, or if slack is negative.

On the current database no banned instance was found, because the flow's own dont-use list already bars every ``*xp*`` cell and the scan flops and clock gates are LVT. Timing held with no round:

============================= =============== ===============
Figure                        Stock kit       Kit update
============================= =============== ===============
Flow, setup at SS             +98.1 ps        +83.2 ps
Flow, hold at FF              +7.2 ps         +7.5 ps
Sign-off func, setup at SS    +104.1 ps       +97.5 ps
Sign-off func, hold at FF     +7.8 ps         +7.8 ps
Sign-off shift, setup at SS   +5,271.5 ps     +5,259.2 ps
Sign-off wire capacitance     24.27 pF        27.14 pF
Banned instances              0               0
Cells added, removed, resized                 0, 0, 0
============================= =============== ===============

The stock kit's sign-off figures come from a whole run on the same DEF (``build/signoff/full1``), and the kit update's from ``signoff run signoff/sylhet_bpu_eco.toml --record`` (``build/signoff/eco``). So ``build/eco/10_eco.def`` equals ``9_final.def`` byte for byte.

The round itself was tried on scratch starts. With nine banned cells planted (NAND2xp33, INVxp33 and SDFHx1_SL) it swapped all nine and routed 28 nets again with no router violation. With the hold floor raised to 15 ps it added 693 buffers and resized 117 cells, and hold at FF went from 7.5 to 13.0 ps. Neither start was signed off.

Sign-off
--------

``signoff/sylhet_bpu_eco.toml`` has the same limits, modes, ports and crossings as the main configuration, the updated Liberty and rules for each corner, and a ``[frozen]`` table against ``9_final.def``. Its run gave SIGNOFF FAIL with every check passing except ``frozen``, which stops with ``frozen.start is the final layout itself``: the check cannot judge an ECO that changed nothing. That item stands in ``signoff/pending`` as a fault of the command. The ECO's own comparison of outline, pins and macros stands in for it, and was seen to fail on a start with one macro moved by 0.27 um (``the ECO changed the outline, a pin or a macro``).
