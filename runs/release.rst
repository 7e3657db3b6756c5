Release 1.0
===========

Release 1.0 was built by ``make signoff`` from a clean clone of commit ``cffd4f9`` with an empty
build folder, on 8 threads. The run rebuilt synthesis, the base layout to GDS, the updated kit,
the ECO and the hand-off views, and ran both sign-offs as release runs and every own check. It
took 38 minutes 41 seconds and ended with exit 0.

Both databases came out byte for byte equal to those that were signed off and recorded in
``runs/signoff.csv`` (``9_final.def`` and ``10_eco.def`` by SHA-256).

Sign-off
--------

::

    SIGNOFF PASS sylhet_bpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sylhet_bpu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The ``lock`` check compares the project with the locked limits of its surroundings, which a clone
outside the project's workspace does not have, so both release runs report it as not applicable.
The same check passed in the recorded runs.

Own checks
----------

============================================ ==================================================
Check                                        Result
============================================ ==================================================
Floorplan and scan (``make check``)          every item passes but utilization, OPEN on its
                                             pending row (39.76%)
Bad input of the floorplan check             every rule fails on the bad case
Vt mix, base and ECO                         3.2% SLVT (722 of 22,423 cells)
Clock report                                 every macro within 30 ps of its feeders
Equivalence, placed netlist to RTL           proved
Scan shift, base and ECO netlists            8 chains, 4,005 flops, pattern returned intact
Four-state, RTL, synthesized and ECO netlist no output unknown from cycle A on
Banned instances in the ECO's layout         0
Hand-off views (``make views-check``)        every item passes in SS, TT and FF
Bad inputs (equivalence, scan shift,         each fails as its case expects
four-state, banned cells, views)
============================================ ==================================================

Open
----

The floorplan's utilization stays at 39.8% against 46% +- 1% (``runs/floorplan.rst``). The sign-off
command does not judge it, and the project's own check reports it as open, so the block is not
signed off by the project's own standard.
