Static IR drop: macro grids
===========================

The block is fed on M9 straps that are block pins along their whole length, and sign-off holds
every M9 pin shape at the ideal supply. The macros take 120.7 mW of the 127.9 mW workload, about
6 mW each or 9 mA at 0.7 V, so the drop is set by the path from M8 down to their M4 supply pins.

Cause
-----

Sign-off failed both rails on the layout of the row "mixed, M2 rails, short M5 to M8 stacks" in
``runs.rst``::

    FAIL  ir: drop/VDD 5.0894 % (at most 2.5), 35.6 mV at _19584_ (79.083, 151.47)
              drop/VSS 5.5334 % (at most 2.5), 38.7 mV at macro_clock_buffer_7 (78.948, 151.74)
    note: static, with ideal supplies: VDD over its 5 pin shapes on M9; VSS over its 5 pin shapes on M9

The M9 pins already ran the full height of the die, so more pin shapes alone could not have
helped much. The drop lay below M9:

- Over each 8.36 um macro, the core's M5 straps at a 5.4 um pitch left a single 0.12 um strap of
  each net on the macro's M4 supply pins.
- That strap reached M8 only where it crossed one of the seven M8 straps of its net (21.6 um
  pitch), through stacks of four cuts on each of V5, V6 and V7. At sign-off's cut resistances
  (11.8, 8.2 and 8.2 ohm) such a stack is about 7 ohm.
- The north 16 um of the core had no M8 strap. The last VDD strap lies at y = 136.36 um.

Sign-off's current file (``ir/VDD.current.csv``) shows all 182.7 mA of VDD passing through 133 of
these stacks. The busiest carries 3.56 mA over ``gen_table[4]`` at (72.85, 136.36), which is about
25 mV in the stack alone. The macros themselves dropped up to 34.8 mV (VDD) and 37.1 mV (VSS), and
the worst cells lay at the north edge beside the same macro column.

Fix
---

We gave each macro a grid of its own and halved the pitch of the upper mesh (``flow/grid.tcl``,
POWER GRID in ``flow/settings.tcl``):

- Five pairs of 0.312 um M5 straps at a 1.6 um pitch cross the macro's M4 supply pins with five-cut
  V4 vias. Each strap reaches M8 through stacks of 8 rows by 4 columns, which is 32 cuts on each via
  layer.
- The macro stacks keep to eight rows, so their M6 and M7 pads are 0.6 um tall and stay under the
  0.64 um M6 width limit that ruled out full-width stacks (``routing.rst``). The core stacks keep
  four rows, because the cells draw only about 10 mA in all.
- A grid that stacks from M5 to M8 removes the core's M6 straps over its macro, so each macro grid
  draws M6 straps again. Their offset is taken from the macro's origin so that they fall on the
  core's M6 pitch, in line with the core straps and clear of the stack pads. The offset differs
  from macro to macro, which is why there is one grid for each.
- The M8 and M9 pitches fall from 21.6 um to 10.8 um. Each table macro is now crossed by three M8
  straps of each net and each queue macro by two or three, the top M8 strap ends 5.4 um below the
  north core edge, and VDD and VSS have 9 and 10 pin shapes on M9.

Results
-------

The fix went into one run of the flow, which gave the same floorplan database as before and a new
layout from the grid stage on. Sign-off then gave::

    PASS  ir           2 of 2 items passed, 505 s
          drop/VDD 0.74671 % (at most 2.5), 5.23 mV at macro_clock_buffer_10 (78.948, 51.03)
          drop/VSS 0.851 % (at most 2.5), 5.96 mV at macro_clock_buffer_1 (58.86, 84.78)
    note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9

=============================== =================== ===================
Figure                          Before              After
=============================== =================== ===================
IR drop, VDD                    5.09% (35.6 mV)     0.75% (5.2 mV)
IR drop, VSS                    5.53% (38.7 mV)     0.85% (6.0 mV)
Worst macro, VDD and VSS        34.8 and 37.1 mV    4.2 and 5.2 mV
M5 to M8 stacks, VDD            133                 466
Busiest stack, VDD              3.56 mA             1.42 mA
Workload power                  127.9 mW            127.9 mW
Setup at SS                     +41.0 ps            +71.7 ps
Hold at FF                      +11.7 ps            +6.9 ps
Router violations               0                   0
DRC markers judged              0                   0
DRC markers of stock rules      13,401              19,131
=============================== =================== ===================

The before column comes from sign-off runs on the earlier layout: a run of ``power`` and ``ir``,
and the full run behind its row in ``runs.rst``. The after column comes from three runs on the new
layout, with their output in ``build/signoff/``: ``ir-grid`` (``power``, ``ir``), ``ir-slack``
(``slack``) and ``ir-drc`` (``routing``, ``drc``, ``grid``, ``macros``). Stack counts and currents
are read from the current files of the ``ir`` check. The placement, LVS, electrical and clock
checks also passed on the new layout (``ir-rest``), with a cell area of 3,350.7 um2 against
3,400.4 um2 before.

The worst points are now the macro clock buffers in the channels, and no macro drops more than
5.2 mV. This leaves most of the 17.5 mV limit for the chip grid above the block.

The wide straps cost routing room. At global route, M5 capacity fell by 16% (396,975 to 333,696),
M6 by 1% and M7 by 2%, and global routing still ended without overflow. Setup and hold moved with
the new placement and repair, and hold at FF still passes by 6.9 ps. The extra stock-rule markers
come from the four-column stacks, under V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2, which want each
via exactly as wide as the metal above it. Sign-off counts these as rules that stock blocks break
too and does not judge them.

Not checked
-----------

- Sign-off's DRC reads 36 of the die's 176 windows. A second draw (``--seed 7``) also passed, and
  the windows that neither draw read were not run.
- The function, equivalence, antenna, parasitics and constraint checks of sign-off were not run
  again on the new layout.
- The macro power comes from Liberty's typical view plus the specification's 1.5 mW and 1.0 mW
  for each macro, so the drop is an estimate. The grid above the block is not modelled, because
  sign-off feeds every M9 pin shape at the ideal supply.
- Current density was not judged, since the kit gives no limits.
