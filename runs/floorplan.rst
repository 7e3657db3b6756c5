Floorplan: macro arrangement
============================

The core follows the netlist (``doc/plan.rst``): 2,349 um2 of cells after the scan swap give the
58-step core, 83.484 x 125.28 um at 45.4%, with a die of 87.804 x 129.6 um (11,379 um2). On this
height a column of three tables and a queue macro no longer fits, so the 20 macros stand in six
columns, each flush with the north edge. We ran three arrangements that differ in kind on this
core, each to global route with the repairs of the tree stage, with the same netlist and flow
settings (``make compare-arrangements``). Each was designed from what the run before it showed.

* ``six_north``: the plan's mix. The checkpoint column (checkpoints 0 to 2 and training field 0)
  stands first, next to the history, then three columns of three tables, a column of two tables
  and training field 1, and a column of two tables and training fields 2 and 3 facing an east gap.
  West region 18.24 um, channels 5.80 um, east gap 3.36 um, each narrow gap with a strap pair in
  its rows (the channel budget of ``doc/plan.rst``). The 0.84 um foot strip under the last column
  is blocked.
* ``six_band``: drawn from ``six_north``'s first run, where the west region was the densest
  region (62.6%) and the first channel the emptiest (42.9%), and the register port's logic sat in
  the west region's south corner next to its pins. The west region takes 1.44 um from the first
  channel (19.68, 4.80, 5.04 and 3.60 um, again set from the straps), and the south pins are
  confined to the span under columns 2 to 5, beneath the band, to draw the register port out of
  the west region.
* ``six_open_band``: drawn from the first two, where the band under the short columns filled with
  the trainer and the foot of the last column cut it off from the east gap. Both end columns take
  one table and three queue macros (table 12 with the checkpoints, table 11 with training fields 1
  to 3), so every column leaves at least 6.4 um of rows beneath it and the band runs from the west
  region to the east gap. Training field 0 moves to the two-table column.

.. list-table::

   * - .. image:: floorplan_six_north.png
          :width: 220
     - .. image:: floorplan_six_band.png
          :width: 220
     - .. image:: floorplan_six_open_band.png
          :width: 220
   * - ``six_north``
     - ``six_band``
     - ``six_open_band``

Results
-------

We ran the comparison three times as the flow changed under it: first before the spare cells
(a working copy of commit ``e7dea63``), then with them (commit ``3c78053``), and last with the
macro clock buffers allowed one level higher (commit ``4408d1e``, whose pictures are above and
whose regions are below). Setup slack at SS in ps, worst path of each group, and overflow in gcell
edges after global routing:

=========================== ========================= ========================= =========================
Figure                      six_north                 six_band                  six_open_band
=========================== ========================= ========================= =========================
WNS (runs 1, 2, 3)          +123.1, +66.9, +78.7      +78.9, +69.4, +95.8       +64.1, +93.6, +51.9
index                       +264.3, +387.7, +387.8    +362.7, +404.7, +420.6    +374.5, +347.9, +391.0
lane                        +622.2, +637.2, +641.0    +617.4, +612.1, +632.7    +628.7, +614.8, +650.7
sum                         +181.9, +117.7, +113.6    +84.2, +214.2, +284.5     +75.9, +105.4, +65.4
checkpoint                  +142.6, +97.4, +102.4     +92.0, +107.2, +134.1     +120.5, +117.5, +101.7
response                    +335.0, +372.6, +373.6    +284.1, +299.3, +306.1    +308.5, +312.8, +316.7
Hold WNS at FF (run 3)      +10.0                     +10.1                     +10.1
Overflow after routing      0, 0, 0                   0, 1, 1                   1, 0, 0
Wire (um, run 3)            189,762                   186,797                   190,944
=========================== ========================= ========================= =========================

The worst paths of all three are neither index, lane nor response paths. In run 3 they are the
history loop's fold registers and the trainer's monitor (``u_history.gen_fold[3].value[5]``,
``u_train.monitor_long``), inside the west region and the band. They moved by 30 to 55 ps between
runs with no change of arrangement, and so did the sum and checkpoint groups, so the WNS does not
separate the arrangements. What held from run to run:

* The index, lane and response groups keep 260 ps or more in every arrangement.
* Moving the south pins under the band did not move the register port (``six_band``). Its logic
  stayed in the west region's south corner (picture), and the west region took more cells (1,536 against 1,433 um2), so its density stayed at 62%.
* ``six_band`` left one overflowing edge in two runs of three and ``six_open_band`` in one. In
  ``six_open_band`` the sum tree splits between the two channels (in run 1 its worst path ran from
  table 6's lane flops at x 61 um to the sum registers at x 39 um), and it had the most wire.

We keep ``six_north``. It routed without overflow in every run, it is the plan's mix, and its
timing groups are met with margin. Its routed layout closed (``runs/runs.rst``).

Cells by region
---------------

``scripts/region_area.py`` sums the standard-cell area between the columns and under them, at
global route in run 3 (densities over the whole strip with its halos, taps and fill left out):

=============================== ======== ========================= ========================= =========================
Region                          Height   six_north                 six_band                  six_open_band
=============================== ======== ========================= ========================= =========================
West region                     125.28   18.24 um, 1,433, 62.7%    19.68 um, 1,536, 62.3%    18.24 um, 1,412, 61.8%
Under the first column          varies   69 um2, 64.0%             67 um2, 62.0%             34 um2, 54.1%
First channel                   125.28   5.80 um, 312, 42.9%       4.84 um, 235, 38.8%       5.80 um, 337, 46.4%
Band under columns 2 to 4       24.48    381 um2, 62.0%            382 um2, 62.3%            388 um2, 63.2%
Second channel                  125.28   5.80 um, 361, 49.7%       5.08 um, 304, 47.7%       5.80 um, 350, 48.2%
Under the fifth column          30.00    140 um2, 55.9%            141 um2, 56.0%            150 um2, 60.0%
Under the sixth column          varies   blocked                   blocked                   35 um2, 56.7%
East gap                        125.28   3.36 um, 193, 45.8%       3.60 um, 201, 44.4%       3.36 um, 204, 48.5%
=============================== ======== ========================= ========================= =========================

Against the budget the west region holds about 130 um2 more than the 1,300 um2 that it was sized
for, and the first channel about 100 um2 less than its six table faces (410 um2). The band takes up
the difference beside the trainer.

Release 1.0
-----------

Release 1.0 kept a 60-step core (86.4 x 129.6 um) sized for the 2,751 um2 netlist of the RTL freeze,
which read 39.8% once the weak cells were allowed. Five columns of four macros stood on it, and of
two arrangements compared there ``checkpoints_west`` (no overflow, +55.5 ps at global route) was
kept over ``checkpoints_east`` (451 overflowing edges). On that layout the west region held 1,484
um2 at 52.4%, the channels 915 and 406 um2, which the budget above starts from.

Earlier floorplans
------------------

The first layout kept 14 um of rows in every channel and edge gap, a rule taken from another
kit's taps. With it the 20 macros needed a 99.8 x 151.2 um core (28.1%), and two arrangements
were compared there (``mixed``, kept, against ``facing`` on a 114.0 x 172.8 um core). Every row
segment of this kit gets its tap endcaps, so the rule was dropped, and the figures above replace
those runs.
