Releases
========

Release 1.7
-----------

Release 1.7 is commit ``25e63ad``. Revision 2's RTL gains the request wait after a configuration reset (``doc/revision.rst``), with the crossing testbench that shows the cut CTRL write without it (``runs/metal.rst``), and every level that carries revision 2 takes it: ``sylhet_bpu_metal`` by four more spare cells in metal, and the 1 GHz grade and the north-edge derivative by a new run of synthesis and layout. The base and its ECO are release 1.6's, byte for byte, and keep the released register channel. The placement stage now removes a repair buffer that is an input's only load before the port buffers go in (``runs/fast.rst``).

It was built by ``make signoff`` from a clean clone of that commit beside the project's locked files, with an empty build folder, on 8 threads for the layout, as release 1.6 was. It took 3,676 s (61 minutes 16 seconds) and ended with exit 0::

    SIGNOFF PASS sylhet_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sylhet_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sylhet_bpu_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS sylhet_bpu_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS sylhet_bpu_north: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed, ``make crossing`` (885 trials, 0 failures) and ``make views-check`` of all four sources among them, and all 61 bad inputs failed as expected, the crossing testbench's request fault among them. ``signoff/pending`` is empty. A first run of the same commit less one fix (``c474d02``) took 4,175 s and ended with exit 2: every check passed except the grade's ``record``, because a pipeline had truncated ``runs/signoff.csv`` before it read it, and the grade's commit had dropped its 21 rows. Commit ``25e63ad`` restores them from the recorded run, and nothing else changed between the two runs. Both runs built the same DEF and GDS files.

================= ==================================================================== ==================================================================== ==================
Database          DEF SHA-256                                                          GDS SHA-256                                                          DEF equal to
================= ==================================================================== ==================================================================== ==================
``9_final``       ``393a43f62b4cc3ffb9ece7934527ac1b9f5e7694a9424a154d84c207bbb85b20`` ``200efac46f4a26739e492f49890dbda7bdd72acb6426a289f53105dcfc91bd26`` release 1.6's
``10_eco``        ``7417c3c65f2efeed967dfd078e172c41f6cb4867139cffc2d832462b62716b5e`` ``a125166a2ffd9f69083bc4f994617b2a067aeb111c495ca77a06c85e555b7a55`` release 1.6's
``11_metal``      ``8324c92583f3f3ba5770f11b12b1ea3f53b82a83a11909e123c34cea9c950b47`` ``865ac2508ccc00028e74ac12fccd6cc4bd22b0cf72e7b3f6ed2185a5e0ea75b0`` the recorded run's
``fast/9_final``  ``a6f562890191801cec76dd48c66ead809a5071fdb74f910494cf3533ce044ee6`` ``e0a8fdbca5d88ee91d65078743b848b3b264cb7e9f27519fa8c10f6e442ad603`` the recorded run's
``north/9_final`` ``48e4bfe912ee9b93b950960d3ca1b4ace4e3e854a34ce4d2301349af93dc6ab1`` ``b1ccbf31e006daf57ace02d34f3a2ee281c62a319b83b07c3804e9f85a35053a`` the recorded run's
================= ==================================================================== ==================================================================== ==================

The committed LEF and Liberty of ``views/metal``, ``views/fast`` and ``views/north`` were byte for byte those that the run built. The netlists of the hand-off views:

===================== ====================== ====================================================================
Views                 File                   SHA-256
===================== ====================== ====================================================================
Revision 2            ``sylhet_bpu.v``       ``11e9b02c76c255ebd6d75745afbaeb3bdfe169700cc11f2655a208941a2824c7``
                      ``sylhet_bpu_power.v`` ``e44d94e5ced4a7bc2ce86c39e43a2b3a9851e19b29f0f111be9872e94a276508``
1 GHz grade           ``sylhet_bpu.v``       ``7b782bbd14df9d4898702054c6d559a23f4159fd3872dc6916ff209590e85583``
                      ``sylhet_bpu_power.v`` ``c3e5c8add1171a39906cb16171bd610a099045c3cb8b250c00d89a187a6dd8ca``
North-edge derivative ``sylhet_bpu.v``       ``b56f8b3dfc42302b8d8679cd0025130cab91bff92ad3bc856e795833c440b409``
                      ``sylhet_bpu_power.v`` ``edc80cc541b0efeb20c1f299f089af3a7dafe0c4530d289fbe45067fd27709da``
===================== ====================== ====================================================================

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``b255757`` (the release commit with documents added) ran ``.ci/run`` with an empty ``HOME``, after the release run had ended and with nothing else on the machine: ``12 passed, 0 failed``, ``CI took 343 s``. A clean clone of ``c474d02``, whose code is the release commit's, had passed the same 12 steps in 415 s beside the first release run. The new step is ``ci-crossing`` (``make crossing`` and ``make crossing-bad``).

Open at release 1.7: nothing is pending in ``signoff/pending``. The base and the ECO keep the register channel in which a CTRL write cut short by a one-cycle configuration reset can land after the default. The crossing testbench runs on the RTL with a model of the synchronizers, and the netlists are tied to it by equivalence alone. The grade's setup at SS fell from +75.8 to +55.1 ps with the new run, within the spread between runs. The weaknesses of release 1.6 below stand, with the derivative's overflow now 2 gcell edges and its hold at FF +2.4 ps.

Release 1.6
-----------

Release 1.6 is commit ``f6ea2a8``. It adds the north-edge derivative ``sylhet_bpu_north`` (``doc/north.rst``, ``runs/north.rst``) as a fifth level of ``make signoff``, beside release 1.5's base, ECO, revision 2 and 1 GHz grade, which it rebuilds byte for byte. It also mends two faults of the views' check that the derivative showed, which every level's views now pass with (``runs/north.rst``), and moves the history of the releases from the README to this file.

It was built by ``make signoff`` from a clean clone of that commit beside the project's locked files, with an empty build folder, on 8 threads for the layout. The run rebuilt the base to GDS, the updated kit, the ECO, revision 2's sources, synthesis and metal-only database, the grade's and the derivative's synthesis and layout to GDS, and the hand-off views of revision 2, the grade and the derivative before their sign-off runs. It ran all five sign-offs as release runs and every own check. It took 7,188 s (119 minutes 48 seconds), 31 minutes more than release 1.5, since the derivative's layout and sign-off run after the grade's, and ended with exit 0::

    SIGNOFF PASS sylhet_bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sylhet_bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sylhet_bpu_metal: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS sylhet_bpu_fast: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS sylhet_bpu_north: 30 passed; not applicable: frozen, antenna, levels, faults

The derivative's release run passed one check more than its recorded run, ``record``, which compared its figures with the 21 rows that the recorded run had written to ``runs/signoff.csv``. Every own check passed, ``make views-check`` of all four sources, ``make north-pins`` and the derivative's floorplan check on the fixed outline among them, and all 60 bad inputs failed as expected, the derivative's three pin edits in both checks, its outline a row taller, its netlist outside the outline and its swapped LEF pins among them. ``signoff/pending`` is empty.

The DEFs and GDS files of the base, the ECO, revision 2 and the grade came out byte for byte equal to release 1.5's, and the derivative's equal to its recorded run in the working build:

================= ==================================================================== ==================================================================== ==================
Database          DEF SHA-256                                                          GDS SHA-256                                                          DEF equal to
================= ==================================================================== ==================================================================== ==================
``9_final``       ``393a43f62b4cc3ffb9ece7934527ac1b9f5e7694a9424a154d84c207bbb85b20`` ``200efac46f4a26739e492f49890dbda7bdd72acb6426a289f53105dcfc91bd26`` release 1.5's
``10_eco``        ``7417c3c65f2efeed967dfd078e172c41f6cb4867139cffc2d832462b62716b5e`` ``a125166a2ffd9f69083bc4f994617b2a067aeb111c495ca77a06c85e555b7a55`` release 1.5's
``11_metal``      ``b9851819153a2c7462521a525fc458cb8ec2316ea09a59b1465f4356774eab6a`` ``239bbf6a6f14e22687d60ac5aae44b45d404a2ef3ed5044e145b3102f9abf84f`` release 1.5's
``fast/9_final``  ``123860a7728b17be0555fe2d1d35cdbf5aa172358576501915ff318f7b361290`` ``129eded43ce7349f50425b60414ada2de087105c91982cfbc009ecc4fff11a46`` release 1.5's
``north/9_final`` ``91765c724d531594abf211181f427a143c3e1ada810a53d4527bc76a62269f62`` ``fc0ce53040f8cafbfe83ca9eeaa980b9079bf5c31463593d8e5dc16f163a8583`` the recorded run's
================= ==================================================================== ==================================================================== ==================

The committed LEF and Liberty of ``views/metal``, ``views/fast`` and ``views/north`` were byte for byte those that the run built. The derivative's other hand-off views are given by their SHA-256 (those of revision 2 and of the grade are release 1.5's). Its GDS is the database's, and its SPEF names the date of its extraction, so its hash changes with every build:

===================== ====================== ====================================================================
Views                 File                   SHA-256
===================== ====================== ====================================================================
North-edge derivative ``sylhet_bpu.v``       ``061e71aa346da9210f26582262dbf3591fb6da9664035f704e116962d558e59b``
                      ``sylhet_bpu_power.v`` ``cb7186990aae332b02fb94d6197816c28bd88623233fe6f839dbb3bc20ee8385``
===================== ====================== ====================================================================

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

A clean clone of commit ``9928efe`` (the release commit with documents added) ran ``.ci/run`` with an empty ``HOME``, after the release run had ended and with nothing else on the machine: ``11 passed, 0 failed``, ``CI took 602 s``, inside the 20-minute aim. The new step is sign-off's early run of the derivative on its synthesized netlist (``make signoff-early-north``). A clean clone of the release commit ``f6ea2a8`` had passed the same 11 steps in 831 s beside the release run (load about 10 on the 15 cores).

Open at release 1.6: nothing is pending in ``signoff/pending``. The derivative's weaknesses are listed in ``runs/north.rst`` (its global route's overflow against the adjusted capacity, arrangements within the spread between runs, south pins on strap tracks, hold at FF of +2.5 ps), beside release 1.5's below.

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

Targets and results
~~~~~~~~~~~~~~~~~~~

The targets of the 850 MHz block stood as below at release 1.5, whose run rebuilt the base, the ECO and revision 2 byte for byte. Figures come from the sign-off runs recorded in ``runs/signoff.csv``: ``signoff run --record`` on the base layout and on the ECO's layout, both at commit ``e941830`` (SIGNOFF PASS, 28 and 29 passed), and from the project's own checks on the same builds, unless the row says otherwise. Where the two differ, the ECO's figure follows the base's. Revision 2's recorded run (``signoff run --record`` on the revision's database, whose DEF release 1.3 rebuilt byte for byte, SIGNOFF PASS, 29 passed) gives the figures of the row on the metal-only revision.

.. list-table::
   :header-rows: 1
   :widths: 30 24 32 14

   * - Target
     - Limit
     - Measured (base, ECO)
     - State
   * - Core clock at SS, setup
     - 1,176 ps, 35 ps uncertainty, 5% OCV
     - +153.1 ps, +92.4 ps worst slack, TNS 0
     - met
   * - Hold at SS, TT and FF
     - 8 ps uncertainty
     - +2.4 ps, +3.2 ps worst slack (FF); +7.3 ps, +7.4 ps at TT; +8.9 ps, +12.9 ps at SS
     - met
   * - Configuration clock
     - 5.0 ns, asynchronous
     - timed, crossings listed and bounded (crossings check)
     - met
   * - Scan shift
     - 10 ns, eight chains
     - setup +5.36 ns, +5.26 ns at SS; eight chains of 4,016 flops shifted through on the placed, routed and ECO netlists (``make scan-shift``, ``make final-scan-shift``, ``make eco-scan-shift``)
     - met
   * - Port budgets
     - request 530 ps, resolution 470 ps, response 590 ps, register port 2.0 ns
     - sdc and constrained checks pass, port skew 15.6 ps, 15.0 ps on ``clk`` (limit 58.8 ps)
     - met
   * - Response latency
     - fifth cycle after the request
     - fifth cycle in every bench run, against the model
     - met
   * - Throughput
     - 1,000 predictions and 1,000 trainings per 1,000 cycles
     - 1,000 and 1,000 (bench run ``workload``, from the block's own counters)
     - met
   * - Vt mix
     - SLVT at most 32% of cells
     - 6.7% (1,276 of 19,056 and 1,276 of 19,057 cells, ``make vt-mix``, ``make eco-vt-mix``), the clock buffers being SLVT
     - met
   * - Static IR drop
     - 2.5% per rail
     - 0.77% and 1.06%, 0.73% and 1.07% on VDD and VSS (estimate: typical macro views and the specification's macro powers)
     - met
   * - Die area
     - at most 11,500 um2
     - 11,379 um2 (core 83.484 x 125.28 um)
     - met
   * - Utilization at the floorplan
     - 46% +- 1% of the core less macros
     - 45.44% (``make check``); 48.3% with the spare cells, 51.5% of the free area once routed
     - met
   * - Routing layers
     - signals M1 to M7, M8 and M9 power
     - signals on M2 to M7, block supply pins on M9
     - met
   * - DRC, LVS, routing
     - no class of error beyond a stock block's
     - DRC 0 judged markers, LVS pass, router 0, on both
     - met
   * - Equivalence
     - placed netlist equal to the RTL
     - proved, spare cells left out of the copy (``make equiv``); sign-off's equiv and rtl pass on both
     - met
   * - Testbench, coverage, gate level
     - every run passes, 90% lines and branches
     - 12 runs pass on the RTL and both netlists; 99.5% of lines and 97.1% of branches
     - met
   * - Mutants
     - 85% of all, 70% in control logic
     - 29 of 30 and 19 of 20 caught (``runs/mutants.rst``)
     - met
   * - Late kit update
     - no banned instance, every target at +15% M1 to M5 capacitance, macros, pins and outline kept
     - 7,921 xp33 instances replaced, 0 left (``make banned-check``); frozen check 0 changes to ports, logic, pins, pin order and outline; every spare cell kept (``runs/eco.rst``)
     - met
   * - Spare cells
     - about 1% of the cell area, of types the kit update keeps
     - 11 clusters, 242 cells, 24.5 um2 (1.04% of the synthesized cells), fixed, 11 spare flops in the ``clk`` chains (``runs/spares.rst``)
     - met
   * - Cells
     - about 50,000; at most 150,000 synthesized
     - 15,311 synthesized, 19,056 placed
     - below the estimate
   * - Hold cells
     - at most 2,600 on the base
     - 896, 897 (``make layout-figures`` with its bound, ``make eco-figures``)
     - met
   * - Clock insertion
     - mean ``clk`` arrival at SS at most 220 ps on the base, macros within 30 ps of their feeders
     - 191.2 ps, 192.9 ps (sign-off's goal check on the base); 208.3 ps latest-arrival mean in ``make clock-report``; macros -6.7 to +17.8 ps
     - met
   * - Cell area
     - at most 2,800 um2 on the base
     - 2,661 um2, 2,719 um2 (sign-off's goal check on the base)
     - met
   * - Metal-only revision
     - spare cells alone, no cell added, removed, moved or resized, clock tree and scan chains kept, M6 to M9 and V5 up held, every base limit on the updated kit
     - 18 spare cells; frozen check with held layers passes (0 cells changed, 36 nets rerouted); masks M2 to M5 and V1 to V4 changed (``make metal-masks``); SIGNOFF PASS for ``sylhet_bpu_metal`` (29 passed, ``runs/metal.rst``)
     - met

1 GHz grade
~~~~~~~~~~~

The 1 GHz grade ``sylhet_bpu_fast`` (``doc/fast.rst``) takes revision 2's RTL through synthesis and layout again on the updated kit at a 1.000 ns ``clk``, in release 1.3's outline with every pin where release 1.3 has it, so it drops into the same slot. ``make fast`` builds it in ``build/fast`` with the base's stage scripts and ``flow/fast_settings.tcl``, and ``make signoff-fast`` runs its sign-off and own checks. ``doc/fast.png`` is the grade's layout, drawn by ``make fast`` (``flow/picture.tcl``) from the final DEF of commit ``15f3a1c``. Synthesis at the clock took every register group past 1.0 ns without SLVT swaps or an RTL change, and the runs that decided the settings are in ``runs/fast.rst``. Its figures from the sign-off run ``build/fast/signoff`` beside release 1.3's base and revision 2:

=============================================== ========================= ======================== =========================
Figure                                          Release 1.3 base          Revision 2               1 GHz grade
=============================================== ========================= ======================== =========================
``clk`` period at SS                            1,176 ps                  1,176 ps                 1,000 ps
kit                                             installed                 updated, by ECO          updated, from synthesis
setup at SS, TT, FF                             +153.1, +365.6, +443.8 ps +92.4, +313.8, +408.3 ps +75.8, +202.5, +270.9 ps 
hold at SS, TT, FF                              +8.9, +7.3, +2.4 ps       +12.9, +7.4, +3.2 ps     +15.5, +7.4, +1.6 ps
synthesized cells, placed cells                 15,311, 19,056            15,335, 19,057           15,116, 18,604
cell area after the scan swap, at the floorplan 2,348.6 um2, 45.44%       as the base              2,376.4 um2, 45.98%
cell area routed (sign-off)                     2,660.75 um2              2,718.86 um2             2,709.17 um2
SLVT share of the routed cells                  6.7%                      6.7%                     4.7%
hold cells, at macro inputs                     896, 500                  897, 500                 815, 455
mean ``clk`` arrival at SS, skew                191.2 ps, 33.0 ps         192.9 ps, 32.7 ps        188.2 ps, 36.9 ps
power of the bench's workload                   126.79 mW                 126.99 mW                149.05 mW
static drop, worst rail                         1.06%                     1.07%                    1.30%
wire length, DRC markers judged                 146,027 um, 0             147,095 um, 0            147,010 um, 0
sign-off verdict                                PASS                      PASS                     PASS (release 1.5)
=============================================== ========================= ======================== =========================

The grade's figures come from its recorded sign-off run (``signoff run --record`` on ``build/signoff/fast``, SIGNOFF PASS with 29 checks passed), which release 1.5 repeated from a clean clone (SIGNOFF PASS, 30 passed, ``rebuilt`` included). Release 1.4's run of the same layout ended SIGNOFF OPEN, because the testbench's replay of ``random`` seed 1 compared two passes that started from different queue contents. The mended replay passes at every ``clk`` period from 0.990 to 1.010 ns and at 1.176 ns (``runs/fast.rst``).

State of the project
~~~~~~~~~~~~~~~~~~~~

Closed at release 1.5:

- The specification (``doc/interface.rst``), the plan with its derived sizes and channel budget (``doc/plan.rst``), the review table (``doc/design_review.rst``), the reference model (``model/``) and the integration notes (``doc/integration.rst``).
- The RTL at 13 tables (``runs/table_count.rst``), frozen and changed since only for recorded reasons (``runs/rtl_freeze.rst``). Releases 1.1 and 1.2 changed no RTL.
- The testbench, written from the specification, with twelve runs that pass on the RTL and on both netlists, and the mutant check. The released testbench is locked and sign-off's lock check compares it, so ``signoff/pending`` is the project's one pending list. Revision 2's patch of it (``eco/tb.patch``) replays one traffic in mode 0 and mode 3 from one block state and checks that premise itself (``runs/fast.rst``).
- The base layout on the kit as installed: the core derived from the netlist (58 steps of 2.16 um, 45.44%), six macro columns chosen from three arrangements run to global route (``runs/floorplan.rst``), spare cells, scan chains put in order by clock leaf once the tree stands, an SLVT clock tree that hangs each macro on the register tree, hold repair only under a 3 ps margin, routed timing on sign-off's extraction (``runs/correlation.rst``), the power grid and the routed, filled database. The dont-use list bars only the cells that the kit has in one weak drive and the flops that the scan swap cannot replace.
- The late kit update: ``make kit`` builds the updated kit, ``make eco`` replaces every banned instance on the signed-off base, and its own sign-off passes (``runs/eco.rst``).
- Revision 2 in metal: the specification (``doc/revision.rst``), the patches of ``eco/``, ``make metal`` on release 1.2's kit-update database, its sign-off configuration ``signoff/sylhet_bpu_metal.toml`` and its own checks (``runs/metal.rst``).
- The 1 GHz grade in release 1.3's outline and pins on the updated kit, with its plan (``doc/plan.rst``), specification (``doc/fast.rst``), constraints, flow settings, sign-off configuration ``signoff/sylhet_bpu_fast.toml`` and own checks (``runs/fast.rst``), signed off in release 1.5.
- The hand-off views of revision 2's database and of the grade's (``make views``, release 1.2's with ``VIEW_SOURCE=eco``), checked by ``make views-check`` against the database's DEF and its sign-off run's port timing, each input at its own drive, every arc on sign-off's report or extraction (``doc/integration.rst``). Their LEF and Liberty are committed in ``views/`` and compared by sign-off with the views just built.

Open at release 1.5: nothing is pending in ``signoff/pending``. The weaknesses that remain are listed in the run records:

- hold margins of 2.4 ps at FF on the base, 3.2 ps on the ECO and 1.6 ps on the grade, given up on purpose for 4,318 fewer hold cells on the base (``runs/recovery.rst``);
- 455 to 500 hold cells at the macro inputs, which a larger macro clock lead did not remove on the grade;
- the spread of 30 to 55 ps between runs that keeps the arrangement comparison from separating by timing (``runs/floorplan.rst``);
- a cell count far below the 50,000 estimate;
- a views' check that takes each input's drive from the model's own session rather than from the model's pin capacitance;
- a replay whose traffic before the replay still follows the clock ratio (``runs/fast.rst``).

Release 1.4
-----------

Release 1.4 is commit ``15f3a1c``. It adds the 1 GHz grade ``sylhet_bpu_fast`` (``runs/fast.rst``) as a fourth level of ``make signoff``, beside release 1.3's base, ECO and revision 2.

It was built by ``make signoff`` from a clean clone of that commit beside the project's locked files, with an empty build folder, on 8 threads for the layout. The run rebuilt the base to GDS, the updated kit, the ECO, revision 2's sources, synthesis and metal-only database, and the grade's synthesis and layout to GDS, the last beside the base's sign-off. It ran the base, the ECO and revision 2 as release runs, the grade's sign-off, and every own check, with the hand-off views of all three databases. It took 103 minutes 5 seconds and ended with exit 2, because one own check of the grade failed. The grade was therefore not signed off in release 1.4.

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

Revision 2
~~~~~~~~~~

Revision 2 changes the function in two points and nothing else. With ``CTRL.MODE`` = 3 a weak conditional slot is answered with the fetch unit's guess (held), so it never overrides, and ``ID`` reads ``0x5342_020D``. It was made on release 1.2's kit-update database with 18 of the 242 spare cells, rewired in M2 to M5 and the vias between them, with every other net, every mask from M6 up and every base layer as released. The patches of ``eco/`` apply to copies of the RTL, model and testbench, so release 1.2 still builds byte for byte. Its figures beside release 1.2's, from the sign-off runs ``build/signoff/eco`` and ``build/signoff/metal`` on the updated kit, ``make metal-timing`` and the layer comparison of ``scripts/compare_gds_layers.py`` (release 1.2's ECO against its base: 24 layers differ, base layers and V0 among them):

============================================== ======================= =======================
Figure                                         Release 1.2 (ECO)       Revision 2
============================================== ======================= =======================
``ID``, ``CTRL.MODE`` = 3                      ``0x5342_010D``, mode 0 ``0x5342_020D``, holds
cells added, removed, resized, moved           1, 0, 7,921, 1,033      0, 0, 0, 0
nets rerouted                                  9,502                   36
masks changed against the previous database    24 layers, M1 to M7     M2 to M5, V1 to V4
spare cells used, left                         0, 242                  18, 224
setup at SS, hold at FF                        +92.4, +3.2 ps          +92.4, +3.2 ps
setup at SS, sum registers to ``rsp_*``        +430.9 ps               +194.8 ps
setup at SS, register read to ``reg_rdata``    +1,008.5 ps             +964.4 ps
power, mean ``clk`` arrival at SS              126.98 mW, 192.9 ps     126.99 mW, 192.9 ps
wire length, vias                              146,844 um, 195,628     147,095 um, 195,913
============================================== ======================= =======================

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

Against release 1.1
~~~~~~~~~~~~~~~~~~~

Release 1.2 took back the hold padding and the clock depth of release 1.1 with every target held (``runs/recovery.rst``). Its figures come from the recorded sign-off runs of the layouts of commit ``e941830`` (``build/flow/signoff`` and ``build/signoff/eco``), and those of release 1.1 from the recorded runs of its layouts (``build/signoff/base11`` and ``build/signoff/eco``, ``runs/eco.rst``). A row that names a make target comes from it on the same layouts, and the last row from ``make correlation`` against the same runs (``runs/correlation.rst``).

============================================= ===================== =====================
Figure of the base (sign-off unless named)    Release 1.1           Release 1.2
============================================= ===================== =====================
hold cells (``make layout-figures``)          5,214                 896
mean ``clk`` arrival at SS                    252.2 ps              191.2 ps
``clk`` tree buffers, depth to the flops      514, 6 to 8           262, 5 to 7
cell area (``cell_area_um2``)                 2,940 um2             2,661 um2
placed cells                                  23,631                19,056
power, of it clock tree and hold cells        127.2, 2.29, 0.42 mW  126.8, 2.08, 0.21 mW
setup at SS                                   +124.9 ps             +153.1 ps
hold at FF                                    +10.5 ps              +2.4 ps
ECO: setup, hold at FF                        +74.3, +11.1 ps       +92.4, +3.2 ps
ECO: hold cells, mean ``clk`` arrival at SS   5,214, 254.6 ps       897, 192.9 ps
flow's setup less sign-off's, worst 300 ends  -12.4 ps (median)     0.0 ps (median)
============================================= ===================== =====================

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
with ``lock`` not applicable because the clone lay outside the project's workspace. Its 60-step core
read 39.8% at the floorplan against 46% +- 1%, so it was not signed off by the project's own standard. A clean checkout of ``7ec38e7``
gave ``9_final.def`` ``206d9fd9f583b5fb...`` and ``10_eco.def`` ``d99b75073c3ad2b5...`` (the first
16 hex digits of each SHA-256), the second equal to the recorded ECO's. The tag ``v1.0`` named in the
README of that release never reached other checkouts, so the releases are named by commit.
