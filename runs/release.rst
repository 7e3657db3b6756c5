Releases
========

Release 1.5
-----------

Release 1.5 is commit ``a1661c2``. It signs off the 1 GHz grade ``sylhet_bpu_fast`` on the mended testbench replay (``runs/fast.rst``), beside release 1.3's base, ECO and revision 2, and adds the per-port drive of the views' check, the ``dont_touch`` flags of revision 2's spare cells, GDS files with fixed time stamps and the committed hand-off views (``views/``).

It was built by ``make signoff`` from a clean clone of that commit beside the project's locked files, with an empty build folder, on 8 threads for the layout. The run rebuilt the base to GDS, the updated kit, the ECO, revision 2's sources, synthesis and metal-only database, and the grade's synthesis and layout to GDS, and the hand-off views of revision 2 and of the grade before their sign-off runs. It ran all four sign-offs as release runs and every own check. It took 5,318 s (88 minutes 38 seconds) and ended with exit 0::

    SIGNOFF PASS sylhet_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sylhet_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sylhet_bpu_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS sylhet_bpu_fast: 30 passed; not applicable: frozen, antenna, levels, faults

Revision 2 passes one check more than in release 1.4, and the grade five more, its four open checks of release 1.4 (bench, gatesim, coverage and mutants) among them. The new one is ``rebuilt``, which compared the LEF and the three Liberty models of ``views/metal`` and ``views/fast`` with the views that the run had just built. Every own check passed, ``make views-check`` of both sources and ``make metal-dont-touch`` (``PASS 242 spare cells in 11 clusters, 18 used and 224 unused, all 242 and 22 tie nets under dont_touch``) among them, and all 42 bad inputs failed as expected, the two faults of the replay's premise and the spare flags' case among them. ``signoff/pending`` is empty.

The DEFs of the base, the ECO and revision 2 came out byte for byte equal to release 1.3's, and the grade's equal to its recorded run. Each GDS equals the one that we had streamed from the same DEF in the working build before the release, so a clean rebuild repeats its SHA-256:

==================== ==================================================================== ==================================================================== ==========================
Database             DEF SHA-256                                                          GDS SHA-256                                                          DEF equal to
==================== ==================================================================== ==================================================================== ==========================
``9_final``          ``393a43f62b4cc3ffb9ece7934527ac1b9f5e7694a9424a154d84c207bbb85b20`` ``200efac46f4a26739e492f49890dbda7bdd72acb6426a289f53105dcfc91bd26`` release 1.3's
``10_eco``           ``7417c3c65f2efeed967dfd078e172c41f6cb4867139cffc2d832462b62716b5e`` ``a125166a2ffd9f69083bc4f994617b2a067aeb111c495ca77a06c85e555b7a55`` release 1.3's
``11_metal``         ``b9851819153a2c7462521a525fc458cb8ec2316ea09a59b1465f4356774eab6a`` ``239bbf6a6f14e22687d60ac5aae44b45d404a2ef3ed5044e145b3102f9abf84f`` release 1.3's
``fast/9_final``     ``123860a7728b17be0555fe2d1d35cdbf5aa172358576501915ff318f7b361290`` ``129eded43ce7349f50425b60414ada2de087105c91982cfbc009ecc4fff11a46`` the recorded run's
==================== ==================================================================== ==================================================================== ==========================

The committed LEF and Liberty of ``views/metal`` and ``views/fast`` were byte for byte those that the run built. The other hand-off views are given by their SHA-256. Their GDS is the database's (above). The SPEF of each corner is one extraction, copied, and it names the date of its extraction in its header, so its hash changes with every build:

============= ====================== ==================================================================
Views         File                   SHA-256
============= ====================== ==================================================================
Revision 2    ``sylhet_bpu.v``       ``908d0ecf5e5fee86c3876391172a1d04531464900da85b6a930e6756dffcdfbc``
              ``sylhet_bpu_power.v`` ``9018a081b3c6ae29929d2ad6b6d0768590089ae714ba5b4c6ec9d6a1a878a959``
              SPEF (ss, tt, ff)      ``bd5aa886920906f9a11d86985dc8c2b8b93d007ba0c185c9ac3b4b5a1cc2d670``
1 GHz grade   ``sylhet_bpu.v``       ``53188831a50e6e990d171835542cb51c05476a7c84736cc72389b2e6c32100e1``
              ``sylhet_bpu_power.v`` ``d72cd87e61a97cdeb2e44376bcfa8277361007f3258bd0450c92e55c12eaa169``
              SPEF (ss, tt, ff)      ``723810f9089c2e7b4644afb0d03fd3eee9e3386805107129ae7c3c4756d1c97b``
============= ====================== ==================================================================

The recorded figures of ``runs/signoff.csv`` did not move: ``signoff run --record`` of revision 2 and of the grade on the same layouts, before the release, rewrote the file with the same 85 lines, and every release run's record check passed.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``a1661c2`` ran ``.ci/run`` with an empty ``HOME``, after the release run had ended and with nothing else on the machine: ``10 passed, 0 failed``, ``CI took 413 s``. The early runs do not run ``rebuilt``, and the revision's step runs the mended replay in its bench check.

Release 1.4
-----------

Release 1.4 is commit ``15f3a1c``. It adds the 1 GHz grade ``sylhet_bpu_fast`` (``runs/fast.rst``) as a fourth level of ``make signoff``, beside release 1.3's base, ECO and revision 2.

It was built by ``make signoff`` from a clean clone of that commit beside the project's locked files, with an empty build folder, on 8 threads for the layout. The run rebuilt the base to GDS, the updated kit, the ECO, revision 2's sources, synthesis and metal-only database, and the grade's synthesis and layout to GDS, the last beside the base's sign-off. It ran the base, the ECO and revision 2 as release runs, the grade's sign-off, and every own check, with the hand-off views of all three databases. It took 103 minutes 5 seconds and ended with exit 2, because one own check of the grade failed.

::

    SIGNOFF PASS sylhet_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sylhet_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sylhet_bpu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN sylhet_bpu_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's four open checks are the rows of ``signoff/pending``: the locked testbench's replay of ``random`` seed 1 fails near 1 GHz (``runs/fast.rst``). Its record check compared the run with ``runs/signoff.csv`` and passed. Every own check passed, revision 2's faults (``make metal-faults``) among them, and all 36 bad inputs failed as expected, except ``make views-check VIEW_SOURCE=fast``::

    FAIL ss sign-off setup scan_in[4]: sign-off -42.45 ps, model -45.46 ps, difference +3.01 ps outside -3.00 to +3.00 ps
    FAILED: 2 view checks failed

The base, the ECO and revision 2 came out byte for byte equal to release 1.3's, and the grade equal to its recorded run. A GDS streamed again from the same DEF differs in the time stamps of its library and structure records alone. Against the working builds, revision 2's GDS differed in 229 of 3,360,407 records and the grade's in 265 of 3,390,029, all of them BGNLIB and BGNSTR:

==================== ==================================================================== ==================
File                 SHA-256                                                              Equal to
==================== ==================================================================== ==================
``9_final.def``      ``393a43f62b4cc3ffb9ece7934527ac1b9f5e7694a9424a154d84c207bbb85b20`` release 1.3's
``10_eco.def``       ``7417c3c65f2efeed967dfd078e172c41f6cb4867139cffc2d832462b62716b5e`` release 1.3's
``11_metal.def``     ``b9851819153a2c7462521a525fc458cb8ec2316ea09a59b1465f4356774eab6a`` release 1.3's
``11_metal.gds``     ``fc40fd18725a6717dd008f6899ff5398982385e7ecede064069c04a7e4529988`` time stamps only
``fast/9_final.def`` ``123860a7728b17be0555fe2d1d35cdbf5aa172358576501915ff318f7b361290`` the recorded run's
``fast/9_final.gds`` ``552f59db62a9c66715d45555d1f86e5b5e24752da4805b5d1fcdfa2986096c60`` time stamps only
==================== ==================================================================== ==================

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``2012f8a``, the release record, ran ``.ci/run`` with an empty ``HOME`` and nothing else on the machine: ``10 passed, 0 failed``, ``CI took 578 s``. A clean clone of ``80c22b4``, with the same steps, had taken 515 s beside a sign-off run of the grade at 8 jobs (load about 10 on the 15 cores), so the time varies by about a minute between runs. Both lie within the 20-minute aim. The steps now run side by side at pinned thread counts, 14 in all: the base's function checks at 6 jobs in a make of their own, and the others two at a time at 4 threads once the kit, the patched sources, both syntheses and the base's placement are made. They include sign-off's early run of the ECO, revision 2 and the grade on their synthesized netlists. The same CI with its steps in series took 1,018 s on a clean clone of ``bde8cf5`` (load about 8) and 1,232 s on release 1.3 alone.

Release 1.3
-----------

Release 1.3 is commit ``7cd07e6``. It adds revision 2, made in metal on release 1.2's kit-update
database (``runs/metal.rst``), and keeps release 1.2's base and ECO as they were. It was built by
``make signoff`` from a clean clone of that commit, placed beside the project's locked limits,
testbench, RTL and model, with an empty build folder, on 8 threads. The run rebuilt synthesis, the
base layout to GDS, the updated kit, the ECO, the revision's patched sources, their synthesis and the
metal-only database, the hand-off views of the ECO and of the revision, and ran the three sign-offs
as release runs and every own check. It took 77 minutes 26 seconds and ended with exit 0. Later
commits add the revision's picture (``make metal-picture``) and documents only.

The base and the ECO came out byte for byte equal to release 1.2's, and the revision equal to its
recorded sign-off run:

==================== ==================================================================
File                 SHA-256
==================== ==================================================================
``9_final.def``      ``393a43f62b4cc3ffb9ece7934527ac1b9f5e7694a9424a154d84c207bbb85b20``
``10_eco.def``       ``7417c3c65f2efeed967dfd078e172c41f6cb4867139cffc2d832462b62716b5e``
``11_metal.def``     ``b9851819153a2c7462521a525fc458cb8ec2316ea09a59b1465f4356774eab6a``
``11_metal.gds``     ``ce8e08bc290f6fb83e9abc8b0df151ac0fe85d344a46bc73ac0ea5e165f47e85``
==================== ==================================================================

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sylhet_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS sylhet_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       15 of 15 items passed, 188 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sylhet_bpu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` found none of the 22 locked files (the limits, the testbench, the RTL and the model) missing or changed. Every own
check of release 1.2 passed again, and the revision's own checks passed with each bad input failing
as its case expects (23 bad inputs in all):

============================================ ==================================================
Own check of the revision                    Result
============================================ ==================================================
Held nets (``metal-check``)                  20,389 nets and all text outside the nets equal
                                             to release 1.2's, 36 changed nets on M1 to M5
Masks (``metal-masks``)                      no held layer differs, 8 allowed layers differ
Spare cells (``metal-spares``)               11 clusters whole, 18 used, 224 left
Equivalence to the revision's RTL            proved, 18 spares in use kept in
Scan shift, four-state                       8 chains, 4,016 flops, pattern returned intact;
                                             no output unknown from cycle A on
Banned cells, Vt mix                         0 of 77,476 instances; 6.7% SLVT (1,276 of 19,057)
Clock report and clock pins                  187 figures within 0.10 ps and every clock pin
                                             within 0.36 ps of release 1.2's ECO
Hand-off views of the revision               every view check passed
============================================ ==================================================

A clean clone of commit ``b94dce0`` outside the project's workspace ran the continuous-integration
command (``.ci/run`` with an empty ``HOME``, 8 threads, with nothing else running): ``6 passed, 0
failed`` in 1,232 s, the revision's design and bench checks among them. That is over the 20-minute
aim on this machine. An earlier clean-clone run at 4 threads beside a sign-off run took 1,312 s.

Release 1.2
-----------

Release 1.2 is commit ``63580e0``. It was built by ``make signoff`` from a clean clone of that
commit, placed beside the project's locked limits and testbench, with an empty build folder, on 8
threads. The run rebuilt synthesis, the base layout to GDS, the updated kit, the ECO and the
hand-off views, and ran both sign-offs as release runs and every own check. It took 40 minutes 7
seconds and ended with exit 0. Later commits change documents only.

Both databases came out byte for byte equal to those of the recorded sign-off runs
(``runs/recovery.rst``, ``runs/eco.rst``):

================ ==================================================================
File             SHA-256
================ ==================================================================
``9_final.def``  ``393a43f62b4cc3ffb9ece7934527ac1b9f5e7694a9424a154d84c207bbb85b20``
``10_eco.def``   ``7417c3c65f2efeed967dfd078e172c41f6cb4867139cffc2d832462b62716b5e``
================ ==================================================================

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS sylhet_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS sylhet_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` compared the limits and the testbench, which is now locked too. The base run's ``goals``
check holds the cell area (2,661 um2, at most 2,800) and the mean ``clk`` arrival at SS (191.2 ps,
at most 220) beside the locked goals.

============================================ ==================================================
Own check                                    Result
============================================ ==================================================
Floorplan and scan, placed and routed base   every item passes, utilization 45.44%
and ECO (``check``, ``final-check``,
``eco-check``)
Bad inputs of the floorplan check            9 passed, 0 failed
Vt mix, base and ECO                         6.7% SLVT (1,276 of 19,056 and 1,276 of 19,057)
Clock report                                 every macro within 30 ps of its feeders
Hold cells (``layout-figures``)              896, at most 2,600; the bad input (a bound of 10)
                                             fails as it must
Correlation with sign-off                    every sign-off endpoint matched
Equivalence, placed netlist to RTL           proved
Scan shift, placed, routed and ECO netlists  8 chains, 4,016 flops, pattern returned intact
Four-state, RTL, synthesized and ECO netlist no output unknown from cycle A on
Banned instances in the ECO's layout         0
Hand-off views (``make views-check``)        every item passes in SS, TT and FF, against the
                                             ECO's DEF, the models' own figures and the ECO's
                                             sign-off run
Bad inputs (equivalence, scan shift,         each fails as its case expects
four-state, banned cells, hold cells, three
for views)
============================================ ==================================================

A clean clone of the same commit outside the project's workspace ran the continuous-integration
command (``.ci/run`` with an empty ``HOME``, 4 threads, beside the release run): ``5 passed, 0
failed`` in 862 s. An earlier attempt of it shared its folder with a stopped run that was still
writing and failed, so it was repeated in a folder of its own.

Release 1.1
-----------

Release 1.1 is commit ``bd5d52c``. It was built by ``make signoff`` from a clean clone of that
commit, placed beside the project's locked limits, with an empty build folder, on 8 threads. The
run rebuilt synthesis, the base layout to GDS, the updated kit, the ECO and the hand-off views, and
ran both sign-offs as release runs and every own check. It took 41 minutes 49 seconds and ended with exit 0.
Later commits change documents only.

Both databases came out byte for byte equal to those of the recorded sign-off runs
(``runs/eco.rst``):

================ ==================================================================
File             SHA-256
================ ==================================================================
``9_final.def``  ``23d0298b86a38c1d6975a2af286b42dd03ce6ad02cab3ab20ccfcc04852e7455``
``10_eco.def``   ``0aa2be1c74dc81d51aa17e497565aff07d7bf0ae2608d04625753353a3341a24``
================ ==================================================================

The GDS files differ from the recorded ones in their header's time stamps only: KLayout's layout
comparison found the content of ``9_final.gds`` identical.

::

    SIGNOFF PASS sylhet_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sylhet_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed in both runs, because the clone lay beside the locked limits.

============================================ ==================================================
Own check                                    Result
============================================ ==================================================
Floorplan and scan (``make check``)          every item passes, utilization 45.44% (48.30%
                                             with the spare cells), on the base and the ECO
Bad inputs of the floorplan check            9 passed, 0 failed
Vt mix, base and ECO                         4.0% SLVT (949 of 23,631 and 951 of 23,632 cells)
Clock report                                 every macro within 30 ps of its feeders, 5,214
                                             hold cells
Equivalence, placed netlist to RTL           proved
Scan shift, base and ECO netlists            8 chains, 4,016 flops, pattern returned intact
Four-state, RTL, synthesized and ECO netlist no output unknown from cycle A on
Banned instances in the ECO's layout         0
Hand-off views (``make views-check``)        every item passes in SS, TT and FF, against the
                                             ECO's DEF, the models' own figures and the ECO's
                                             sign-off run
Bad inputs (equivalence, scan shift,         each fails as its case expects
four-state, banned cells, three for views)
============================================ ==================================================

A clean clone of the same commit outside the project's workspace ran the continuous-integration
command (``.ci/run`` with an empty ``HOME``, 4 threads, beside the release run): ``5 passed, 0
failed`` in 980 s.

Release 1.0
-----------

Release 1.0 is commit ``cffd4f9`` (later commits up to ``7ec38e7`` change documents only). Its
``make signoff`` from a clean clone gave SIGNOFF PASS for both databases in 38 minutes 41 seconds,
with ``lock`` not applicable because the clone lay outside the project's workspace. Its floorplan
read 39.8% against 46% +- 1%, so it was not signed off by the project's own standard. A clean checkout of ``7ec38e7``
gave ``9_final.def`` ``206d9fd9f583b5fb...`` and ``10_eco.def`` ``d99b75073c3ad2b5...`` (the first
16 hex digits of each SHA-256), the second equal to the recorded ECO's. The tag ``v1.0`` named in the
README of that release never reached other checkouts, so the releases are named by commit.
