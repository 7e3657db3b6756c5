Floorplan: macro arrangement
============================

The plan's 46% (cell area over the core less the macros) gives a core of 86.7 x 131.8 um for
2,751 um2 of cells. The 20 macros do not fit there under their rules: a column is flush with a
core edge or 14 um from it, facing columns keep a 14 um channel, and only R0 and MY are allowed
because every pin is on the west edge. The floorplan script therefore grows the core at 1.5:1
until the arrangement fits, and the arrangement decides how far it has to grow.

We compared two arrangements, each on its own smallest core, with the same netlist (13 tables,
flow settings of the time, ``make compare-arrangements``):

* ``facing``: the tables in columns of up to four, pairs facing across a 16.2 um channel (14 um of
  rows and both halos), pairs back to back, the east column flush. The seven queue macros stand in
  two columns of their own west of the tables, each with its channel.
* ``mixed``: columns of four tables (134.4 um), the east one R0 and flush, then back-to-back pairs
  (MY | R0), each facing a channel. The table left over shares a column with three training-field
  macros, and the last column holds the fourth training-field macro and the three checkpoints,
  facing west to the history. The west 25 um hold the history, the row hashes and the pins.

Results
-------

Setup slack at SS in ps, worst path of each group that the arrangement moves. Global route with
the repairs of the tree stage.

=========================== ================== ==================
Figure                      facing             mixed
=========================== ================== ==================
Core (um)                   114.0 x 172.8      99.8 x 151.2
Utilization                 19.1%              28.1%
WNS at placement            +106.6             +104.1
index (row hash to macro)   +366.8             +340.3
lane (macro to lane)        +706.4             +667.8
sum (adder trees)           +250.7             +104.1
checkpoint                  +207.9             +179.3
Overflow at global route    13 gcell edges     none
Wire at global route (um)   208,527            197,593
=========================== ================== ==================

The mixed arrangement takes 23% less core area and 5% less wire, and routes globally without
overflow. Its placed slack equals that of ``facing`` within 3 ps. The adder-tree group loses 147 ps and
still keeps over 100 ps. We keep ``mixed``.

The core of 99.8 x 151.2 um is the smallest that the rules allow for this arrangement. A column of
four tables needs 134.4 um plus the 15.12 um edge gap, which sets the height. The width follows at
1.5:1 and leaves the 25 um logic region in the west. Its height is a whole multiple of 2.16 um, so
that a column flush with the north edge keeps every macro pin on an M4 track.

Open
----

Utilization stays at 28.1% against the plan's 46 +- 1%, so the floorplan check reports
``floorplan_utilization`` as failed. The miss follows from the macro rules, not from the cell area.
