Spare cells
===========

The base carries 11 clusters of spare cells for later metal-only fixes. ``flow/spares.tcl`` adds
them after global placement, ahead of scan stitching and legalization, and fixes them in place.

Mix and names
-------------

Every cluster holds the same 22 cells in six rows (1.62 x 1.62 um, one free site after each cell
for pin access):

========== ========================== ===== ==============================================
Kind       Cell                       Count Inputs
========== ========================== ===== ==============================================
nand2      NAND2x1_ASAP7_75t_R        3     high tie
nor2       NOR2x1_ASAP7_75t_R         3     high tie
inv        INVx2_ASAP7_75t_R          3     low tie
buf        BUFx2_ASAP7_75t_R          2     low tie
aoi22      AOI22x1_ASAP7_75t_R        2     low tie
oai22      OAI22x1_ASAP7_75t_R        2     high tie
ao22       AO22x1_ASAP7_75t_R         2     low tie
muxinv     INVx1_ASAP7_75t_R          2     low tie, the select inverter of an AO22 mux
tiehi      TIEHIx1_ASAP7_75t_R        1
tielo      TIELOx1_ASAP7_75t_R        1
flop       SDFHx1_ASAP7_75t_L         1     D low, clock on ``clk``, scan-stitched
========== ========================== ===== ==============================================

The libraries that the flow reads have no two-input multiplexer, so an AO22 with an inverter on its
select stands in. Outputs are left open. Instances are named ``spare_<cluster>_<kind>_<index>`` and
the tie nets ``spare_<cluster>_high`` and ``spare_<cluster>_low``. Every type is kept by the late
kit update, which bars xp33 cells and SLVT sequential cells. The gates and ties are RVT and the flop
is LVT, as every flop is, so the spares add no SLVT cell.

The gates, ties and tie nets are ``dont_touch``, so repair leaves them alone. Repair therefore
reports each tie net with its 20 or 24 pins as over the fanout limit and left so (RSZ-9918). The
flops stay free, because a ``dont_touch`` flop stops the clock tree builder. Each spare flop is a
scan flop of the chains' own type, and stitching by location takes it into a ``clk`` chain like any
other flop.

Placement
---------

The script finds the free regions from the database's row segments, less taps and placement
blockages, and lays a square grid over each. The pitch is the one whose cluster count comes
closest to 1% of the cell area present at that point, and each cluster goes on the free sites
nearest its grid point. On the six-column floorplan of commit ``4408d1e`` the pitch is 20.5 um:

========================== ======== ==================================
Region                     Clusters Lower-left corners (die, um)
========================== ======== ==================================
West region                6        x 9.88 at y 24.6, 47.3, 69.9, 92.6
                                    and 115.3, and (19.01, 7.29)
South band                 2        (54.32, 7.29), (50.49, 18.90)
First channel              1        (39.26, 75.60)
Second channel             1        (61.78, 78.30)
East gap                   1        (83.70, 63.99)
========================== ======== ==================================

The 11 clusters take 24.54 um2, 0.99% of the 2,472 um2 of cells at that point and 1.04% of the
2,349 um2 after the scan swap. The floorplan's utilization (45.44%) counts the netlist without
them, and the floorplan check prints the figure with them beside it.

Scan
----

The 11 spare flops join the ``clk`` chains, which grow from 4,005 to 4,016 flops (chains 0 to 6
of 565 to 567 flops, chain 7 of 54 ``cfg_clk`` flops unchanged).

Checks
------

On a trial layout with the spares (the same flow on the six-column floorplan) we compared the
name, cell, status and place of every spare between global placement, the tree, the final
database and the ECO's database: 242 each, no difference, and the 22 tie nets kept their pins.
That comparison was a one-off script, which failed as it should on a DEF with one spare resized
and one removed. It is not part of the flow, so later layouts rest on the fixed status and
``dont_touch`` and on the runs below.

On the same trial the floorplan and scan check, the three layout checks, scan shift through the
eight chains, the four-state runs, the equivalence run, the kit-update ECO (no spare touched, no
banned instance) and the ECO's own scan shift and four-state runs all passed, and sign-off's
logic, placement, timing, grid, routing and LVS groups passed on the base and its frozen,
structure, placement and slack groups on the ECO, with no entry for the spares in either
configuration. The sign-off runs of the signed-off layouts are in ``runs/runs.rst``.

On the signed-off layout the project's own equivalence run (``make equiv``) gave no answer in five
runs of seven with the spare flops in its netlist copy, because the checker found no partner for
them in the RTL. The copy now leaves the spare cells out and ties the scan input that each spare
flop fed, which ``scan_en = 0`` leaves unread, and the run passed five times of five
(``tools/README.rst``). Sign-off's own equivalence and RTL checks read the full netlist and passed.

