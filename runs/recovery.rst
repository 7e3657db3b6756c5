Hold cells and clock depth: release 1.2
=======================================

Release 1.1 met every target but spent much of its cell area on hold padding and its clock on a
deep tree. We broke both down on its routed layout, fixed each cause, and judged the fixes at the
tree stage before routing. Figures marked sign-off are from the base's sign-off run (``signoff run
--record``, ``build/flow/signoff``) on the layout of commit ``e941830``; the 1.1 figures are from run
``build/signoff/base11`` on release 1.1's layout. ``scripts/layout_figures.py`` (``make
layout-figures``) gives the hold, clock, power and area tables of both.

Where the hold cells came from
------------------------------

Each hold cell was followed forward through further hold cells to the pins where its chain ends.
Every class was bound by FF, in both modes alike.

=========================== ============ ============
Hold cells ending on        Release 1.1  Release 1.2
=========================== ============ ============
scan inputs                 3,342        196
macro inputs                948          500
flop data inputs            404          118
other logic                 453          80
several kinds               64           2
scan enables                3            0
all, count                  5,214        896
all, area in um2            316.1        69.4
=========================== ============ ============

Four causes were found in the 1.1 logs and layout.

- Ends that met the margin were padded. After detailed routing the repair found 9 ends under the
  10 ps margin and added 860 hold cells. The router's repair keeps slack in hand at ends that meet
  the margin unless told not to (``tools/README.rst``), and every hold repair now pads only the ends
  under its margin. At the tree stage alone this took 2,750 cells to 2,323 on the same tree.
- The margin was 10 ps on top of the specification's 8 ps hold uncertainty, at the tree and at
  global route. ``runs/correlation.rst`` shows that both estimates read hold within 0.1 ps of the
  extraction at the median of the worst ends, so the margin is now 3 ps, and the routed repair runs
  on sign-off's own extraction under a 3 ps floor.
- Scan links joined flops of different clock leaves. The chains were stitched by place before the
  tree existed, and on the new tree 2,952 of their 4,008 links join two leaves. Such a link sees
  the skew of the
  two leaves and the 5% derate on both branches below their common buffer, which the chain's short
  clock-to-QN path cannot cover. ``flow/scan_order.tcl`` now puts each chain in order again once the
  tree stands, nearest flop first, with a change of leaf counted as 20 um of wire. The chains keep
  their flops, first and last links and synchronizer pairs, and the 8 chains stay 565 to 567 flops
  long (54 on ``cfg_clk``). Leaf changes fell to 550, and the scan wire grew from 8.5 to 12.6 mm by
  the placement distance. The first version also reconnected each chain's first flop straight to
  its scan input, which left the scan inputs' port buffers without load; the views' ``scan_in``
  setup arcs then read 12 to 56 ps optimistic against sign-off, so the first link is now kept.
- The macros' Liberty asks 50 ps of hold at every input. With the table macros clocked 10 ps before
  their feeders and the queue macros at their feeders' time, this class now holds most of the hold
  cells (500), and its figure was left.

Ordering the chains in groups of one leaf each, in the order of the groups' mean place, left only
322 hold cells at the tree but took setup from +130.6 to +67.5 ps there, because long links loaded
the QN outputs of flops on functional paths. The nearest-flop order kept setup at +133.6 ps.

Why the clock grew, and the new tree
------------------------------------

The mean ``clk`` arrival at SS rose from 219 ps on release 1.0's five-column floorplan to 273 ps
on the six-column one (``make clock-report``, each on its own flow's extraction). The tree stage's
logs of the runs of both floorplans show where it came from:

==================================== ============ ============ ========== =========== ============
Tree stage, placement estimates      Flop sinks   Buffers      Leaves     Depth       Latency, ps
==================================== ============ ============ ========== =========== ============
five columns (release 1.0 settings)  3,951        375          327        5 to 7      221 to 245
six columns, before spare cells      3,951        495          386        6 to 8      253 to 268
six columns, spare cells (1.1)       3,962        494          400        6 to 8      267 to 277
==================================== ============ ============ ========== =========== ============

The spare flops did not cause it. On the six-column floorplan 1,919 of the 4,016 flops lie in the
west region, 856 in the two 5.76 um channels between column pairs and the rest beside and below the
shorter columns. Clusters of up to 20 flops within 40 um held 10.4 on average, so the tree needed
400 leaves, 118 of its buffers were BUFx4, and it took one more level. Nine flops in ten hang
behind the 69 clock gates, so every level above the gates counts for nearly all of them.

Runs at the tree stage started from release 1.1's placement with one setting changed at a time:

=============================================== =========== ========== ============ ===========
Tree stage                                      Latency, ps Buffers    Hold cells   Setup, ps
=============================================== =========== ========== ============ ===========
release 1.1 (x4 to x12f, 20 flops in 40 um)     267 to 277  494        2,750        +106.8
pad only under the margin                       267 to 277  494        2,323        +106.8
x8 to x24, root x24                             218 to 239  330        2,556        +129.7
same, 32 flops in 50 um                         205 to 228  253        2,122        +130.6
same, scan order by nearest flop                205 to 228  253        510          +133.6
same, 3 ps margin                               205 to 228  253        222          +133.6
=============================================== =========== ========== ============ ===========

Hold cells here are those that the tree stage's repair added. Routed from the netlist with the
extraction of sign-off, the LVT tree of the last row gave a mean arrival of 229.0 ps at SS in the
clock report, above the 220 ps target, and the routed tries below followed (SS mean from the clock
report, hold cells in the final DEF). All but the row of release 1.2 still took the scan inputs'
port buffers off the first links (see above). Keeping them moved the hold cells from 873 to 896
and the mean arrival by 0.1 ps.

============================================= ========= ======== ============= =========================
Routed, LVT unless named                      SS mean   Hold     Setup (flow)  Clock report
============================================= ========= ======== ============= =========================
x8 to x24, 32 flops in 50 um                  229.0     873      +148.6        passed
x12f to x24 only                              234.3     937      +77.2         2 macros 35 and 42 ps off
x12f to x24, macro buffers two levels up      230.8     911      +129.6        passed
x12f to x24, skew bound 40 ps                 231.7     790      +140.4        2 macros 44 ps off
SLVT x8 to x24, 32 flops in 50 um             208.2     873      +155.7        passed
same, first links kept (release 1.2)          208.3     896      +153.2        passed
SLVT x8 to x24, 40 flops in 60 um             199.1     871      +108.4        2 macros 56 and 57 ps off
============================================= ========= ======== ============= =========================

Leaving BUFx8 out made the tree deeper, and larger clusters pushed two table macros outside their
30 ps window. The tree builder placed the root of release 1.2 over the ``clk`` pin on the south edge
(x = 21.6 um against the pin's 21.132 um), where release 1.1's root stood 18.6 um west of the pin in
the south-west corner; in both the first level sits near the middle of the core. The 69 clock gates
were left where placement put them, and the macro buffers now hang on the leaf's grandparent (19)
or parent (one), none higher. SLVT clock buffers took 21 ps off the mean at the same
structure, and were kept. The flops and clock gates stay LVT. SLVT cells are 6.7% of the layout,
within the 32% of the specification.

Results
-------

================================== ===================== =====================
Figure                             Release 1.1           Release 1.2
================================== ===================== =====================
hold cells                         5,214                 896
clk buffers (tree)                 514                   262
clk leaves driving flops           370, 10.4 flops each  202, 18.6 flops each
depth to flops                     6 to 8 (mean 6.99)    5 to 7 (mean 5.99)
clk wire, routed                   16,591 um             15,258 um
clk arrival at SS, sign-off mean   252.2 ps              191.2 ps
clk arrival at SS, clock report    272.9 ps              208.3 ps
clk arrival at FF, sign-off mean   146.4 ps              124.3 ps
sign-off clock skew                25.4 ps               33.0 ps
sign-off port skew                 13.2 ps               15.6 ps
setup, sign-off                    +124.9 ps             +153.1 ps
hold, sign-off (FF, TT, SS)        +10.5, +17.8, +33.4   +2.4, +7.3, +8.9
placed cells                       23,631                19,056
cell_area_um2                      2,940.4               2,660.7
power_mw                           127.17                126.79
clock tree power                   2.286 mW              2.083 mW
hold cell power                    0.422 mW              0.209 mW
flop power                         2.483 mW              2.508 mW
other logic power                  1.253 mW              1.267 mW
IR drop                            0.87%                 1.06%
================================== ===================== =====================

The clock report's arrival is the latest at SS with the constraints' derates, so it reads above
sign-off's mean. The power rows by class are sums over sign-off's instance table (clock tree with
clock gates and macro clock buffers); the macros take 94.2 mW of it in both. Hold at every corner
and in both modes is met, with the specification's 8 ps uncertainty and 5% derates in place.

Not checked or left
-------------------

- Hold at FF is now +2.4 ps at sign-off, against +10.5 ps on release 1.1. The margin was given up
  on purpose, and the flow's routed hold reads within 1.3 ps of sign-off's at the worst 300 FF ends.
- The macro inputs keep 500 hold cells, bound by the macros' 50 ps hold requirement. A larger lead
  of the table macros was not tried.
- The tree-stage runs were made on copies of the flow with one setting changed, each run once.
  Their latency differences of 5 ps or less are within what a repeat might move.
