Layout runs
===========

Each row is one run of the flow at 13 tables on 8 threads, in the order they were made. Setup is
the worst slack at SS and hold the worst at FF, in ps, on extracted wires once routed and on
estimates before. DRC counts sign-off's markers on the 36 windows its deck reads. Cell area is
sign-off's, without fill and taps. The records named in the last column give cause and fix.

=========================================== ============== ======= ===== ====== ========= ========== ===== ========== ======================
Run                                         Stage reached  Setup   TNS   Hold   Overflow  Router DRC DRC   Cell area  Record
=========================================== ============== ======= ===== ====== ========= ========== ===== ========== ======================
facing, own core 114.0 x 172.8 um           global route   +129.1  0     +10.2  13 edges  not run    -     not read   ``floorplan.rst``
mixed, own core 99.8 x 151.2 um             global route   +28.9   0     +10.1  none      not run    -     not read   ``floorplan.rst``
mixed, macros off the M4 tracks             detailed route +106.3  0     +10.2  2 edges   stopped    -     not read   ``routing.rst``
mixed, macro pins reached from M5           detailed route +92.7   0     +10.0  1 edge    3,091      -     not read   ``routing.rst``
mixed, M5 kept off the pin edges            GDS            +117.0  0     +8.6   none      0          93    3,353      ``routing.rst``
mixed, M2 rails, short M5 to M8 stacks      GDS            +41.0   0     +11.7  none      0          0     3,400      ``routing.rst``
mixed, macro grids, M8 and M9 at 10.8       GDS            +71.7   0     +6.9   none      0          0     3,351      ``ir_drop.rst``
same, configuration reset synchronized      GDS            +104.1  0     +7.8   none      0          0     3,323      ``rtl_freeze.rst``
same, kit update by ECO                     ECO            +97.5   0     +7.8   none      0          0     3,323      ``eco.rst``
checkpoints_west, 86.4 x 129.6 um core      global route   +55.5   0     +10.0  none      not run    -     2,914      ``floorplan.rst``
checkpoints_east, 86.4 x 129.6 um core      global route   +132.6  0     +10.1  451 edges not run    -     2,961      ``floorplan.rst``
checkpoints_west, weak cells allowed        GDS            +98.6   0     +7.6   none      0          0     2,829      ``floorplan.rst``
same, ECO without padding                   ECO stopped    -       -     -      -         4          -     -          ``eco.rst``
same, chains end on reset flops             GDS            +100.8  0     +7.4   none      0          0     2,844      ``routing.rst``
same, design rules repaired after hold      GDS            +101.7  0     +7.5   none      0          0     2,844      ``routing.rst``
same, kit update by ECO, padded             ECO            +70.9   0     +8.9   none      0          0     2,902      ``eco.rst``
six_north, 58-step core, before spares      global route   +123.1  0     +10.3  none      not run    -     2,877      ``floorplan.rst``
six_band, 58-step core, before spares       global route   +78.9   0     +10.0  none      not run    -     2,870      ``floorplan.rst``
six_open_band, 58-step core, before spares  global route   +64.1   0     +10.1  1 edge    not run    -     2,906      ``floorplan.rst``
six_north, spare cells                      GDS            +128.6  0     +8.2   none      0          -     not read   ``clock_tree.rst``
same, macro clocks up to three levels up    GDS            +124.9  0     +10.5  none      0          0     2,940      ``clock_tree.rst``
same, ECO at the base's 80% bound           ECO stopped    -       -     -      -         -          -     -          ``eco.rst``
same, kit update by ECO, own 85% bound      ECO            +74.3   0     +11.1  none      0          0     2,998      ``eco.rst``
x8 to x24 tree, 32-flop leaves              clock tree     +130.6  0     +10.0  -         not run    -     not read   ``recovery.rst``
same, scan order by leaf groups             clock tree     +67.5   0     -      -         not run    -     not read   ``recovery.rst``
same, scan order by nearest flop, 3 ps      clock tree     +133.6  0     -      -         not run    -     not read   ``recovery.rst``
same, sign-off's extraction, LVT tree       GDS            +148.6  0     +3.1   none      0          -     not read   ``recovery.rst``
same, SLVT clock buffers                    GDS            +155.6  0     +2.5   none      0          0     2,659      ``recovery.rst``
same, ECO repairing hold on estimates       ECO            +98.3   0     +1.9   none      0          -     not read   ``eco.rst``
same, first scan links kept (release 1.2)   GDS            +153.1  0     +2.4   none      0          0     2,661      ``recovery.rst``
same, kit update by ECO (release 1.2)       ECO            +92.4   0     +3.2   none      0          0     2,719      ``eco.rst``
revision 2 in metal, weak flags unbuffered  metal          -       -     -      -         -          -     2,719      ``metal.rst``
same, weak flags buffered (release 1.3)     metal          +92.4   0     +3.2   -         0          0     2,719      ``metal.rst``
same, request wait from cluster 0           metal          +92.4   0     +3.2   -         0          0     2,719      ``metal.rst``
1 GHz trial, base settings, release pins    global route   +16.1   0     +3.2   none      not run    -     2,724      ``fast.rst``
1 GHz, south pins by the pin placer         GDS            +50.4   0     +3.1   none      0          0     2,693      ``fast.rst``
1 GHz, pins, lead 20, 25 ps margin          GDS            +64.8   0     -6.7   none      0          -     not read   ``fast.rst``
same, hold 15 ps early at the inputs        GDS            +36.3   0     +3.0   none      0          -     not read   ``fast.rst``
same, lead 10, two levels (1 GHz grade)     GDS            +75.8   0     +1.6   none      0          0     2,709      ``fast.rst``
same, request wait, req_valid unbuffered    GDS            +50.1   0     +2.8   none      0          0     2,724      ``fast.rst``
same, repair buffer removed before ports    GDS            +55.1   0     +2.6   none      0          0     2,726      ``fast.rst``
north even, 125.118 x 83.430 um core        global route   +125.1  0     +3.0   26 edges  not run    -     2,696      ``north.rst``
north split                                 global route   +61.8   0     +3.3   12 edges  not run    -     2,698      ``north.rst``
north checkpoints_up                        global route   +123.3  0     -2.5   3 edges   not run    -     2,683      ``north.rst``
north fields_centre                         global route   +117.8  0     +3.3   3 edges   not run    -     2,677      ``north.rst``
north by_unit                               global route   +136.6  0     +3.2   1 edge    not run    -     2,711      ``north.rst``
north fields_centre_up                      global route   +78.0   0     +3.2   6 edges   not run    -     2,657      ``north.rst``
north fields_east_channel                   global route   +70.1   0     +3.2   5 edges   not run    -     2,697      ``north.rst``
north fields_centre, x8 weakest macro clock GDS            +110.8  0     +3.4   9 edges   0          -     not read   ``north.rst``
same, x4 and x6 macro clocks (derivative)   GDS            +148.5  0     +2.5   3 edges   0          0     2,679      ``north.rst``
same, request wait                          GDS            +164.8  0     +2.4   2 edges   0          0     2,696      ``north.rst``
=========================================== ============== ======= ===== ====== ========= ========== ===== ========== ======================

Rows from the fifth on that reached GDS or the ECO give sign-off's figures, and the others the
flow's at global route. Cell area in um2 is sign-off's, without fill and taps, except in the two
global-route rows of the 86.4 x 129.6 um core, where it is the router's design area less the
macros, taps included. The ECO rows are timed on the updated kit, whose M1 to M5 wires carry 15%
more capacitance. The row with the chains ending on reset flops failed sign-off's slew check on
four pins, which the next row cured. The first two rows ran with the grid of the sixth row, and
the third and fourth with an earlier one. The clock tree runs between them are in
``clock_tree.rst``. The 1 GHz rows are timed at 1.000 ns on the updated kit, and the third of them gives
the flow's setup on extracted wires with sign-off's hold. The north rows are the derivative's on the updated kit in its own outline: its seven arrangements at global route with the settings of the kept build (cell area by ``scripts/region_area.py``), the first routed build with the flow's figures on extracted wires, its clock report having failed, and the signed-off build with sign-off's figures. Their overflow counts gcell edges over the adjusted capacity after repair, each with free tracks.

The rows of the 58-step core start with the first run of each six-column arrangement at global
route, before the spare cells (``floorplan.rst`` gives two later runs of each). Their cell area is
``scripts/region_area.py``'s sum at global route, without taps and fill. The first routed block
with spare cells (commit ``3c78053``) gives the flow's own figures on extracted wires, because its
clock report failed and sign-off was not run on it.

The rows of release 1.2 start with three runs at the tree stage from release 1.1's placement. Their
hold is the tree repair's on placement estimates, and was not read in the runs with the leaf-group
order and the 3 ps margin. The routed rows that follow extract as sign-off does, so the flow's
figures of the LVT tree and of the ECO that repaired hold on estimates stand close to sign-off's.
``recovery.rst`` also gives the routed runs that tried other buffers, skew bounds and clusters.

The two metal rows rewire spare cells of release 1.2's ECO database and route only the changed nets
on M2 to M5, so no cell moves and no global route runs. The first was read for slew only
(``make metal-timing``) and missed the limit on six pins of the two weak flags (465 and 419 ps at SS
against 320 ps). The second gives sign-off's figures, and so does the third, which adds the request wait of ``doc/revision.rst``.

