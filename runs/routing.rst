Routing: macro pin access and the power grid
============================================

The block routes on M2 to M7. Global routing of the mixed floorplan ends without overflow, and the
first detailed routes failed at the macros and, once those routed, at sign-off's DRC on the power
grid. Each cause and fix is below.

Macro pins off the track grid
-----------------------------

The floorplan placed the macros at the exact positions of the plan, with origins on the row grid.
Their M4 pins then lay between M4 tracks, and the router stopped before its first round::

    [ERROR DRT-0073] No access point for u_queue.gen_train\[3\].u_ram.u_macro/rdata_out[0] (fakeregfile_64x64). 3130 pins have none

Every pin of both macros lies on the 48 nm M4 pitch from the macro's origin, so an origin on that
grid puts every pin on a track. ``flow/macros.tcl`` now rounds each origin down to the grid and
stacks a macro whose height is off the grid (the 28.0 um queue macros) 0.08 um apart, which keeps
the 0.072 um wide-metal spacing of M4 between their obstructions. The core height is a multiple of
2.16 um, so the north edge lies on the grid too.

Vias onto the macro pins
------------------------

With the pins on tracks the router reached most of them by a via from M5. Each such via needs an
M4 patch for minimum area, and the router put it inside the macro, where the macro's own M4 supply
pins stand 24 nm from the signal pins. The violations stayed on M4 at the pin edges of the R0 and
MY columns::

    Viol/Layer          M4     V4     M5     V5     M6     V6
    Metal Spacing     1438      0     31      0      2      0
    [WARNING DRT-9910] 3091 violations are left after 22 rounds; this layout does not close.

The floorplan now places an M5 routing obstruction over each macro's pin edge, from 10 nm outside
the edge to 110 nm inside. The router then reaches every pin along M4 from outside, and detailed
routing ends with no violation in 14 s.

Power-grid vias at sign-off
---------------------------

The first routed block passed the router's own checks and sign-off's routing and LVS checks, and
failed three DRC rules of the kit's deck on the 36 windows it read:

=============== ======= ============================================================
Rule            Markers Cause
=============== ======= ============================================================
M6.W.2          65      M5 to M8 via stacks left M6 pads as tall as the 1.6 um M8 strap
V1.S.3          26      a lone V1 under each M5 strap, from M1 rails joined straight to M5
V7.M7.EN.1      2       M7 pads of the same stacks
=============== ======= ============================================================

The grid now has M2 rails over the M1 rails, joined along their length as in the platform's own
grid, with the M5 straps reached from M2. The M5 to M8 stacks keep to four rows of cuts
(``pdn_m8_stack_rows``), which keeps their M6 and M7 pads under the 0.64 um limit. The DRC check
then passed on the same 36 windows. With this grid the worst setup slack at the final stage went
from +112 ps to +36 ps, on an event counter in the register port.

Timing on extracted wires
-------------------------

The router's extraction reaches the timer only through a SPEF file. Before the flow wrote and read
one, the final stage reported its timing on the global-route estimate and showed a hold miss of
35 ps that was not there. With the SPEF read back, the routed block showed +94 ps of setup and
+1.5 ps of hold at FF. The route stage now repairs again on extracted wires when hold ends under
5 ps, and routes the changed nets again.

Slew after hold repair
----------------------

The first sign-off of the 86.4 x 129.6 um floorplan with the chains ending on reset flops failed
its electrical check on four pins::

    fail slew/func/SS: 4 pins over; worst hold7743/Y 0.4678 ns (at most 0.32), hold7726/Y 0.4656 ns (at most 0.32)

Each is a delay cell (HB1xp67) that hold repair at global route put in front of four write-data
pins of a table macro, across the channel. The flow's own report at global route already listed
them (``groute_drv.txt``, 8 pins over 320 ps), because the design rules were repaired before hold
and not after. The global-route stage now repairs the design rules once more after hold repair.
The routed block then has no slew or capacitance violation, setup +96.0 ps at SS and hold +8.0 ps
at FF on the flow's extraction (against +93.8 and +8.3 ps before).

The earlier layouts passed with the same order, because their dont-use list barred every xp cell,
the delay cells included, and hold repair took buffers.

Not checked
-----------

Sign-off's DRC reads 36 of the die's 176 windows of 10 um. The other windows were not run.
