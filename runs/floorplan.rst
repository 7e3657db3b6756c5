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
the routed layout of ``checkpoints_west`` (fill and taps left out, densities over the whole strip
with its halos):

=============================== ======== ========== =========
Region                          Width    Cell area  Density
=============================== ======== ========== =========
West region                     21.84    1,472 um2  52.0%
Under the checkpoint column     8.36     39 um2     39.4%
Middle channel                  14.63    917 um2    48.3%
East channel                    8.01     402 um2    38.7%
=============================== ======== ========== =========

The shares (52%, 32% and 14%) are close to those that the budget assumed (55%, 34% and 11%), so
no channel took more than its rows give.

Earlier floorplan
-----------------

The first layout kept 14 um of rows in every channel and edge gap, a rule taken from another
kit's taps. With it the 20 macros needed a 99.8 x 151.2 um core (28.1%), and two arrangements
were compared there (``mixed``, kept, against ``facing`` on a 114.0 x 172.8 um core). Every row
segment of this kit gets its tap endcaps, so the rule was dropped, and the figures above replace
those runs.
