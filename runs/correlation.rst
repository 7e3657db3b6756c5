Flow timing against sign-off
============================

The flow's hold and setup margins stood on its own extraction, which had never been held against
sign-off's. ``scripts/timing_ends.tcl`` writes the worst setup slack at SS and the worst hold slack
at FF and SS of every endpoint, as a stage's database and the flow's constraints give them, and
``scripts/correlate_timing.py`` joins such a table with the per-endpoint slacks of a sign-off run
(the smaller of ``func`` and ``shift`` for each pin and corner, since the flow times both modes at
once) or with another stage's table. ``make correlation`` runs both on the current layout.

Release 1.1
-----------

The routed layout of release 1.1 (``9_final.def``, SHA-256 ``23d0298b...7455``) is the layout that
sign-off run ``build/signoff/base11`` read. All 10,456 of sign-off's endpoints found a partner; the
flow times 4,086 more, the scan enable inputs that sign-off holds constant. Differences are the
flow's slack less sign-off's, in ps, over the 300 endpoints that sign-off ranks worst.

======================================== ============== ========== ========= ======= ======= =======
Flow timing                              Check          Sign-off   Flow      Median  P5      P95
======================================== ============== ========== ========= ======= ======= =======
flow's own extraction                    setup, SS      +124.9     +106.5    -12.4   -27.8   -0.3
flow's own extraction                    hold, FF       +10.5      +10.9     +0.3    +0.1    +0.9
flow's own extraction                    hold, SS       +33.4      +33.6     +0.7    +0.2    +1.4
sign-off's SPEF files, flow's timer      setup, SS      +124.9     +125.1    +0.1    -0.5    +3.3
sign-off's SPEF files, flow's timer      hold, FF       +10.5      +10.5     +0.0    -0.0    +0.0
sign-off's SPEF files, flow's timer      hold, SS       +33.4      +33.4     -0.0    -0.0    +0.0
======================================== ============== ========== ========= ======= ======= =======

With sign-off's parasitics the flow's timer and constraints reproduce sign-off to 0.1 ps at the
median, so the whole difference is the extraction. The flow's extraction read about 8% more wire
capacitance, which cost 12 ps of setup at the worst ends (14 ps on flop data inputs, 2 ps on scan
inputs) and left hold 0.3 ps optimistic. The one other difference is at the output ports, where the
flow reads 24 ps less setup and 9 ps less hold on ``clk``. The constraints take the port budgets
from the register that lies at the mean clock arrival when they are read, and the flow's session
picked another register than sign-off's (3.2 ps apart), with a reconvergence credit on top. The
error is on the safe side and was left.

The estimates of the earlier stages were held against the final extraction of the same layout, so
that the change of the layout between stages does not enter:

========================================= ============== ======= ======= ======= =======
Estimate on the 1.1 routed layout         Check          Median  P5      P95     Max
========================================= ============== ======= ======= ======= =======
placement                                 setup, SS      -19.1   -       -       -
placement                                 hold, FF       -0.1    -0.7    +0.5    +2.6
global routes                             setup, SS      -17.0   -       -       -
global routes                             hold, FF       -0.1    -0.5    +0.6    +5.2
========================================= ============== ======= ======= ======= =======

Both estimates read hold within 0.1 ps of the extraction at the median and at most 5.2 ps above
it, and read setup 17 to 19 ps below it. Across the flow's own stages, where repairs change the
layout in between, the global-route stage read hold 10.0 ps and the routed layout 4.3 ps, after
which 860 hold cells were added on extracted wires for nine ends under the 10 ps margin.

Changes
-------

- The routed stages, the clock report and the ECO now extract with OpenROAD's extraction, the
  platform's rules and the kit's per-cut resistances, as sign-off does (``flow/extract.tcl``, run in
  a session of its own on the stage's DEF). The flow's routed slack is then sign-off's.
- Hold is repaired only at ends under the margin (``tools/layout.tcl``); without that, the repair
  also padded ends that met it.
- The hold margin of the tree and global-route repairs is 3 ps, which the estimates' error at the
  worst ends (median 0.1 ps) leaves for most ends, and the ends that they leave short are repaired
  after routing on the extraction itself, under a floor of 3 ps. The setup margin stays 0 because
  the estimates are pessimistic.
- The placement stage no longer repairs hold on ideal clocks.

Release 1.2
-----------

On the base of commit ``e941830`` (``make correlation`` against the sign-off run of that layout),
where the flow extracts as sign-off does:

============================ ========== ========= ======= ======= ======= =======
Check, worst 300 endpoints   Sign-off   Flow      Median  P5      P95     Max
============================ ========== ========= ======= ======= ======= =======
setup, SS                    +153.1     +153.2    +0.0    -5.7    +0.2    +0.3
hold, FF                     +2.4       +3.4      +0.0    -0.2    +1.2    +1.3
hold, SS                     +8.9       +14.5     +0.0    -0.0    +0.2    +5.7
============================ ========== ========= ======= ======= ======= =======

The worst hold end at SS is a scan input that the flow reads 5.7 ps better than sign-off, and the
output ports still read up to 15 ps less setup and 13 ps less hold in the flow, for the reason
given above. Across the stages of this run the tree's estimate read hold 1.1 ps above the routed
extraction at the median of the worst 300 FF ends (P95 +10.4), and the global route's 0.8 ps (P95
+4.8). The routed layout came out at -2.7 ps of hold, and two repairs on extracted wires added 31
cells and left +3.4 ps.
