Floorplan: macro arrangement
============================

The core is fixed at 86.4 x 129.6 um (``doc/plan.rst``). Five columns of four macros fill the
height, four of them with three tables and a training-field macro (128.88 um with the grid gap)
and one with the last table and the three checkpoints (117.84 um). The columns stand R0, MY, R0,
MY, R0 from the west, so the first faces the west region, the others stand back to back in pairs
and each channel is faced from both sides. The west region is 21.84 um wide, the middle channel
14.59 um and the east channel 7.97 um between macro faces, from the budget in ``doc/plan.rst``.

We compared two arrangements on this core, with the same netlist, channel budget and flow
settings (``make compare-arrangements``, global route with the repairs of the tree stage):

* ``checkpoints_west``: the checkpoint column is the first from the west, next to the history
  unit, because the checkpoint flows between the two.
* ``checkpoints_east``: the four table columns come first, so the tables stand nearer the row
  hashes, and the checkpoint column is flush with the east edge.

.. list-table::

   * - .. image:: floorplan_checkpoints_west.png
          :width: 300
     - .. image:: floorplan_checkpoints_east.png
          :width: 300
   * - ``checkpoints_west``
     - ``checkpoints_east``

Results
-------

Setup slack at SS in ps, worst path of each group. Overflow is that of the first global route,
before the repairs. The pictures are drawn from each run's global-route DEF by ``flow/picture.tcl``.

=========================== ================== ==================
Figure                      checkpoints_west   checkpoints_east
=========================== ================== ==================
Utilization at floorplan    39.8%              39.8%
Overflow                    none               451 gcell edges
Wire at global route (um)   189,116            219,107
WNS                         +55.5              +132.6
index (row hash to macro)   +253.4             +323.0
lane (macro to lane)        +641.2             +594.7
sum (adder trees)           +55.5              +142.5
checkpoint                  +146.9             +140.6
response                    +295.3             +336.6
Hold WNS at FF              +10.0              +10.1
=========================== ================== ==================

``checkpoints_east`` has the better slack, but it overflows on M6 around the first column, where
the index nets of the west tables and the checkpoint nets that now cross the whole block meet,
and it takes 16% more wire. ``checkpoints_west`` routes globally without overflow and keeps every
group positive. We keep ``checkpoints_west``. Its adder-tree paths are the tightest group, and
detailed routing took them from +55.5 to +91.3 ps (``runs/runs.rst``).

Cells by region
---------------

``scripts/region_area.py`` sums the standard-cell area between the columns of a placed DEF. On
the signed-off layout (``checkpoints_west``, commit ``ea8ec58``, fill and taps left out, densities
over the whole strip with its halos):

=============================== ======== ========== =========
Region                          Width    Cell area  Density
=============================== ======== ========== =========
West region                     21.84    1,484 um2  52.4%
Under the checkpoint column     8.36     40 um2     40.7%
Middle channel                  14.63    915 um2    48.2%
East channel                    8.01     406 um2    39.1%
=============================== ======== ========== =========

The shares (52%, 32% and 14%) are close to those that the budget assumed (55%, 34% and 11%), so
no channel took more than its rows give.

Utilization
-----------

With the kit's weak cells allowed, synthesis gives 2,349 um2 of cells after the scan swap instead
of the 2,751 um2 that the core was sized for, so the floorplan reads 39.8% against 46% +- 1%. A
core that reads 46% for this netlist has 58 height steps (125.28 x 83.52 um, 45.4%). We looked at
three ways to get there:

* Five columns on a smaller core. At 59 steps (127.44 um) the floorplan script stops, because a
  column of three tables and a training-field macro takes 128.88 um
  (``CORE_HEIGHT_STEPS=59``: ``the checkpoints_west arrangement does not fit a 84.94 x 127.44 um
  core``). Any core under 60 steps has the same fault.
* Six shorter columns on the 58-step core. No column may hold three tables and a queue macro, so
  20 macros need six columns (three of three tables, one of two tables and a queue macro, two of a
  table and three queue macros), 50.2 um of the 83.5 um width. With three faced channels of at
  least 7.87 um, the west region keeps at most 9.7 um, 1,085 um2 of rows for the 1,484 um2 that it
  holds on the signed-off layout. Not run, because it cannot place.
* Synthesis with the weak cells barred again, which gives the 2,751 um2 netlist and 46.6%. It
  would bring back the bar that the base's dont-use list must not have, and the kit update would
  find almost nothing to replace. Not taken.

The best figure is therefore 39.8% on the 60-step core, and the macro stack limits it. The row
stays in ``signoff/pending``.

Earlier floorplan
-----------------

The first layout kept 14 um of rows in every channel and edge gap, a rule taken from another
kit's taps. With it the 20 macros needed a 99.8 x 151.2 um core (28.1%), and two arrangements
were compared there (``mixed``, kept, against ``facing`` on a 114.0 x 172.8 um core). Every row
segment of this kit gets its tap endcaps, so the rule was dropped, and the figures above replace
those runs.
