1 GHz grade
===========

The grade (``sylhet_bpu_fast``, ``doc/fast.rst``) is revision 2's RTL synthesized and laid out again on the updated kit at a 1.000 ns ``clk``, in release 1.3's outline with every pin where release 1.3 has it. ``make fast`` builds it in ``build/fast`` from the base's stage scripts, with ``flow/fast_settings.tcl`` read after ``flow/settings.tcl``, and ``make signoff-fast`` signs it off with the grade's own checks. ``doc/plan.rst`` derives the budgets.

Trial
-----

The trial took the base's settings unchanged, apart from the updated kit, the 58-step core and release 1.3's south pins (``build/fast_trial``, 4 threads).

Synthesis at 1.0 ns on the updated Liberty gives 15,116 cells (4,005 registers), SLVT 0.7% of them, and 2,376.4 um2 of cells after the scan swap, so the floorplan reads 45.98% in the fixed core, inside the 45% to 47% window. The dont-use list of the grade adds the xp33 cells and every SLVT flop, latch and clock gate to the base's bars, each with its reason in ``flow/fast_settings.tcl``.

Global route has no overflow (the first routes overflowed 2,684 gcell edges and the repair cleared them), 190,028 um of routes, and these worst slacks at SS on estimates, against the base's global route at 1.176 ns on the installed kit:

=================== ========== ============== ===================
Group               Base       Same netlist   Trial, synthesized
                    1.176 ns   1.0 ns (est.)  at 1.0 ns
=================== ========== ============== ===================
History loop        +88.0      -139           +43.2
Monitor             +109.5     -118           +48.7
Sum                 +129.5     -98            +37.3
Checkpoint          +75.0      -152           +45.0
Index               +372.8     +146           +152.8
Lane                +620.8     +394           +495.6
Response            +374.3     +147           +154.9
Register port in    +2,351.7   +2,351.7       +2,238.0
Register port out   +2,807.9   +2,807.9       +2,769.4
=================== ========== ============== ===================

Synthesis at the clock on the updated Liberty took 140 to 200 ps out of every register group at once, so no group needed SLVT swaps or an RTL change to meet. The worst path of the trial lay outside the groups, on a port: ``res_valid`` reached the read enable of ``u_queue.gen_train[0]`` through three hold buffers (``hold3665``, ``hold3666``, ``hold4059``, 360 ps) and kept +16.1 ps. That is the class of hold cells at the macro inputs, which the runs below work at.

The regions between the columns hold 1,372.7 um2 in the west region (60.1% of its rows), 297.9 and 327.1 um2 in the channels (41% and 45%) and 174.9 um2 in the east gap (41.5%), close to the base's.

.. image:: fast_trial.png
   :width: 300
   :alt: The trial at global route, cells coloured by unit

The picture (``runs/fast_trial.png``) was drawn by ``flow/picture.tcl`` from the trial's DEF at global route.

Runs
----

Each run changed one thing against the one above it and went to detailed routing unless named. Slack in ps at SS (setup) and FF (hold), on the flow's extraction once routed.

===================================================== ================== ================== =================== ========== =====================================================================
Run                                                   Settings           Global route setup Routed setup / hold Hold cells Sign-off timing
===================================================== ================== ================== =================== ========== =====================================================================
1 first layout, south pins by the pin placer          lead 10, margin 0  +26.2              +51.6 / +3.1        816        setup +50.4, hold +3.1; 60 pins off release 1.3
2 table lead 30                                       lead 30            +101.4             +135.1 / +3.4       788        not run; pins as run 1
3 release 1.3's south pins                            lead 30            +3.7               +26.7 / +3.3        788        not run
4 setup margin 25 ps                                  lead 30            +42.9              not routed          -          not run
5 table lead 20                                       lead 20, margin 25 +47.5              +64.8 / +3.2        684        hold FF -6.7 (14 ends); clock report: 5 tables 30.7 to 40.4 ps early
6 hold 15 ps earlier at core data inputs              as 5               +57.2              +76.2 / +3.4        790        hold FF -2.5 on 3 scan inputs
7 the same at scan and register inputs                as 5               +27.9              +41.1 / +3.3        884        setup +36.3, hold +3.0
8 table lead 10                                       lead 10, margin 25 +20.0              +26.0 / +3.1        962        setup +26.1, hold +2.0; clock report: 2 tables 38.2 and 49.8 ps early
9 macro buffers no higher than the grandparent (kept) lead 10, margin 25 +58.6              +69.1 / +3.2        815        setup +75.8, hold +1.6; clock report passes
10 table lead 20 with 9's levels                      lead 20, margin 25 +42.8              +60.3 / +3.1        816        not run; leads 6 to 22 ps on estimates
===================================================== ================== ================== =================== ========== =====================================================================

- Pins. The first runs left the south pins to the pin placer, which put 60 of them elsewhere than release 1.3. ``flow/fast_south_pins.txt`` now holds release 1.3's south pins (written from its DEF by ``make fast-pin-file``), and the floorplan places each there with its status. ``make fast-pins`` compares all 182 pins of the grade's DEF with release 1.3's, and fails on the grade's DEF with ``cfg_clk`` moved by one M5 track (``make fast-pins-bad``).
- Setup margin. The repair stops at 0 ps, so the groups came out of global route anywhere from +4 to +100 ps, whichever way the repair went. With 25 ps of margin every group met +42 ps or more at global route for 1.7 points more SLVT.
- Larger macro lead. A lead of 20 ps (30 ps in a first try) over the fold registers took the table macros' hold cells down and the history loop up, because those hold cells load the fold registers' outputs. Routed and extracted, though, five tables were clocked 31 to 40 ps ahead of their feeders at SS, outside the clock report's 30 ps window. With the buffer hung no higher than the grandparent of the nearest leaf, a 20 ps aim reached only 6 to 22 ps on estimates and saved one hold cell, so the grade keeps the base's 10 ps.
- Macro buffers three levels up. Even at 10 ps, two tables whose buffers hung three levels above their leaf read 49.8 and 38.2 ps early once routed, against 8.3 and 8.2 ps on the placement estimates that chose them. The grade allows the parent and grandparent only (``macro_clock_levels``), and every macro then lies between -8.8 and +14.8 ps at SS.
- Hold at the ports. Sign-off failed hold at FF by 6.7 ps from ``rdr_ftq_idx[0]`` into ``u_queue.gen_checkpoint[2]``'s read address, 14 endpoints in all, where the flow read +5.0 ps. Sign-off counts the port delays from the register nearest each corner's own mean clock arrival (``u_history.gen_segment[11].pairs[24]`` at FF), the flow from one register for both of its corners (``s2_guess_only``), 11.7 ps later at FF. The flow's constraints now repair hold at every input against arrivals 15 ps earlier (``constraints/fast_flow.sdc``). The next run failed by 2.5 ps on three scan inputs, which the first version had left out, and with them in, sign-off met hold.

Sign-off
--------

``signoff run --record`` on the kept layout (run 9) gives every figure below, with release 1.3's base and revision 2 from their recorded runs. In release 1.4 its bench, gate-level, coverage and mutant checks failed on ``random`` seed 1 alone and stood open in ``signoff/pending`` (next section). With the mended testbench of release 1.5, ``signoff run --record`` on the same layout (``build/signoff/fast``) gave SIGNOFF PASS with 29 checks passed, the bench's 16 items, 24 gate-level items, coverage and mutants among them, and left every recorded figure as it was. ``signoff/pending`` is empty. Path groups are the flow's at global route, where the base's ran at 1.176 ns on the installed kit.

======================================= ========================== ===================== ==========================
Figure                                  Release 1.3 base           Revision 2            1 GHz grade
======================================= ========================== ===================== ==========================
setup at SS, TT, FF (ps)                +153.1, +365.6, +443.8     +92.4, +313.8, +408.3 +75.8, +202.5, +270.9
hold at SS, TT, FF (ps)                 +8.9, +7.3, +2.4           +12.9, +7.4, +3.2     +15.5, +7.4, +1.6
shift setup at SS (ns)                  +5.36                      +5.25                 +5.26
history, monitor at global route (ps)   +88.0, +109.5 (1.176 ns)   -                     +63.4, +80.0
sum, checkpoint at global route (ps)    +129.5, +75.0              -                     +83.0, +69.4
index, lane at global route (ps)        +372.8, +620.8             -                     +247.7, +502.6
response, register port in and out (ps) +374.3, +2,351.7, +2,807.9 -                     +165.3, +2,237.1, +2,769.6
cell area routed (um2)                  2,660.75                   2,718.86              2,709.17
synthesized, placed cells               15,311, 19,056             15,335, 19,057        15,116, 18,604
hold cells, at macro inputs             896, 500                   897, 500              815, 455
SLVT share of the routed cells          6.7%                       6.7%                  4.7%
utilization at the floorplan, routed    45.44%, 51.5%              45.44%, 52.6%         45.98%, 52.4%
mean clk arrival at SS, skew (ps)       191.2, 33.0                192.9, 32.7           188.2, 36.9
port skew (ps)                          15.6                       15.0                  14.1
power (mW), of it macros                126.79, 120.71             126.99, 120.73        149.05, 141.62
IR drop, worst rail                     1.06%                      1.07%                 1.30%
wire length (um), vias                  146,027, 193,790           147,095, 195,913      147,010, 196,299
DRC markers judged, router violations   0, 0                       0, 0                  0, 0
======================================= ========================== ===================== ==========================

Setup at SS is the worst path of the whole block, and the grade keeps +75.8 ps on it with 1.000 ns. Hold at FF is the thinnest margin of the three levels, +1.6 ps from ``s5_fields[135]`` into ``u_queue.gen_train[2]``, a macro input whose typical view asks 50 ps of hold. The flow read the block's worst hold at +3.2 ps, so its 3 ps floor started no repair there.

Own checks
----------

``make signoff-fast`` runs these after sign-off, each to the end. Each that judges failed once on its bad input (the base's bad inputs serve the checks that the grade shares with it):

================================ ====================================================================== ===============================================
Check                            Result on the grade                                                    Bad input
================================ ====================================================================== ===============================================
floorplan and scan (``check``,   45.98%, keep-outs, pin sides, west order, macro orientation, 8 chains  the base's test of the check
``final-check``)                 of 4,016 flops, routing layers
pins (``fast-pins``)             182 pins equal to release 1.3's, shape, layer, place and status        ``cfg_clk`` moved one M5 track
banned cells (``fast-banned``)   0 xp33 and 0 SLVT sequential instances of 76,818, spares included       the base's planted cell
Vt mix (``vt-mix``)              4.7% SLVT of 18,604 cells                                              -
clock report (``clock-report``)  20 macros within -8.8 to +14.8 ps of their feeders at SS               -
hold cells (``layout-figures``)  815, at most 1,000, 455 at macro inputs                                 a bound of 10
power and area by class          ``build/fast/reports/layout_figures.rst``                              -
correlation                      flow less sign-off -0.0 ps median setup, worst 300 ends -0.3 ps        -
equivalence (``equiv``)          routed netlist equal to revision 2's RTL                               one XOR made an XNOR
scan shift                       8 chains on the placed and routed netlists                             a broken chain, a stuck enable
four-state                       no unknown output from cycle *A* on, RTL and netlist                   the base's unreset flop
views (``views-check``)          141 items, each input at its own drive and slew (below)                six cases
================================ ====================================================================== ===============================================

Revision 2's request wait
-------------------------

The grade takes revision 2's RTL through synthesis, so the request wait of ``doc/revision.rst`` came with a new run of the whole flow on run 9's settings (run 11, ``build/fast``, 8 threads). Synthesis gave 15,077 cells, and the floorplan check reads 45.98% as before.

Its first sign-off failed one item of ``electrical``::

    FAIL  electrical   12 of 13 items passed, 54 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: req_valid

Global placement's timing repair had left ``rebuffer12`` as ``req_valid``'s only load. ``buffer_ports`` then took the input as buffered and inserted 96 input buffers where every other level has 97, and setup repair in the same stage removed ``rebuffer12``, so ``req_valid`` drove an AND2 directly from 5_place on. The placement stage (``flow/place.tcl``) now removes such a repair buffer before the port buffers go in. The grade's placement then inserted 97 input buffers and every input but the unread ``reg_wdata[31:4]`` meets a buffer. No other level has such a buffer, and the base, the ECO and the derivative rebuilt byte for byte with the change.

``signoff run --record`` on the rebuilt layout (``build/signoff/fast``) gave SIGNOFF PASS with 29 checks passed and rewrote the grade's rows of ``runs/signoff.csv``::

    SIGNOFF PASS sylhet_bpu_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

======================================= ========================== ==========================
Figure                                  Run 9 (release 1.6)        Run 11, request wait
======================================= ========================== ==========================
setup at SS, TT, FF (ps)                +75.8, +202.5, +270.9      +55.1, +180.7, +245.8
hold at SS, TT, FF (ps)                 +15.5, +7.4, +1.6          +17.1, +7.8, +2.6
shift setup at SS (ns)                  +5.26                      +5.18
cell area routed (um2)                  2,709.17                   2,725.88
synthesized, placed cells               15,116, 18,604             15,077, 18,842
hold cells, at macro inputs             815, 455                   938, 491
SLVT share of the routed cells          4.7%                       2.8%
macro clocks against feeders at SS (ps) -8.8 to +14.8              -6.3 to +21.9
clock skew, port skew (ps)              36.9, 14.1                 39.5, 17.0
power (mW), of it macros                149.05, 141.62             149.03, 141.62
IR drop, worst rail                     1.30%                      1.22%
wire length (um), vias                  147,010, 196,299           145,497, 195,581
DRC markers judged, router violations   0, 0                       0, 0
======================================= ========================== ==========================

Setup at SS lost 20.7 ps against run 9, about the spread between runs of one setting that the base shows (30 to 55 ps), and global route had no overflow. Flow and sign-off agree on the worst 300 setup ends within -0.0 ps at the median (``make correlation``). ``make fast-checks`` passed every check of the table above on run 11, each that judges against its bad input, with ``views-check`` on the rebuilt ``views/fast`` (141 items). ``fast-figures`` needs the base's sign-off run and ran with the release.

Testbench replay near 1 GHz
---------------------------

The grade's bench runs the crossing tests (``random``, ``reset``, ``regs``, ``mode`` and ``powerup``) at 0.996 ns, which moves each ``cfg_clk`` edge by 4 ps against ``clk`` and meets 249 offsets in the cycle, where 1.000 ns meets one (``doc/plan.rst``). The register channel's request then took 19 or 20 ``clk`` cycles to its acknowledge, against 19 always at 1.000 ns, and a CTRL write reached the core 6 or 7 cycles after ``reg_req`` rose. Sign-off appends ``+period_ns=1.0`` after a run's own plusargs, and the run's first value wins (its log reads ``SIGNOFF clock clk 0.996000``).

Release 1.4
~~~~~~~~~~~

In release 1.4, ``random`` seed 1 failed there, and also at 1.000 ns, on the RTL and on both netlists::

    ERROR at 9938.686 ns, core cycle 9979: STATUS reads 001b0d00 after the traffic in mode 3, 001a0d00 in mode 0

Its last task replayed the same traffic from a core reset in mode 0 and in mode 3 and expected equal counters, STATUS and trained directions. The testbench restored its random state only after the clear sweep and ``settle``, so the 141 requests of the sweep differed between the passes, and twelve of them (cycles *A* + 129 to *A* + 140) were predicted blocks that stayed in the queue. The replay's unusual resolutions (``knob_odd`` = 12) named such entries, and the block then trained the stale block, as the interface allows. At 1.000 ns three resolutions of the replay (traffic cycles 14, 45 and 55) trained different stale blocks in the two passes, and the monitor counted one alias more in mode 3. The core inputs of the replay were equal cycle for cycle, ``ac`` was final 360 cycles before STATUS was read, and the same failure came with both passes in mode 0, so the hold takes no part. The model followed the block through both passes with no error.

The random stream was also shared with the register transfers, which follow ``cfg_clk``, so the outcome depended on the clock ratio (release 1.4's bench, sign-off's simulator):

=================================================== ========= ==============================================
``clk`` period (ns)                                 Result    Failing check
=================================================== ========= ==============================================
0.990                                               fail      no slot 0 override held back (no override in either pass)
0.991, 0.992                                        fail      program block 10 differs
0.993, 0.994, 0.997, 0.998, 1.004 to 1.009          pass
0.995, 0.996                                        fail      STATUS 001b0d00 against 001a0d00
0.999 to 1.001                                      fail      STATUS 00560d00 against 00550d00
1.002, 1.003                                        fail      MISPREDICTS 310 against 312
1.010                                               fail      program block 9 differs
0.9, 1.1, 1.176                                     pass
=================================================== ========= ==============================================

Release 1.4 listed the bench, gate-level runs, coverage and mutants of ``sylhet_bpu_fast`` in ``signoff/pending`` on this run. A scratch copy of the testbench that wrote every queue entry with one untrained block before each pass passed at every period of the table.

Mended replay
~~~~~~~~~~~~~

The check compared two passes that never drove the same traffic, so its pass at 1.176 ns proved nothing either. Release 1.5 changes the replay of ``eco/tb.patch`` alone:

- Each pass sets its mode, restores the random state and then resets the core, idles through the clear window and writes each of the 64 queue entries once with an untrained block. Both passes therefore start from the same tables, history, ``theta``, monitor, counters and queue contents.
- The register transfers of the replay draw from a stream of their own, seeded again for each pass, and the counters and STATUS are read while the core idles for a fixed 600 cycles. No transfer moves a core cycle at any clock ratio. Outside the replay the transfers draw from the main stream as before, so every other run drives what it drove in release 1.3.
- The bench records ``rst_n`` and every field of the request, resolution and redirect ports at each ``clk`` edge of both passes, from the core reset to the last probe. It fails with ``the replay's core inputs differ N cycles after the core reset`` at the first cycle that differs, or when the passes differ in length.
- The comparisons of registers 3 to 6, STATUS, the 48 program blocks and the slot 0 overrides are those of release 1.3, with their messages. The replay no longer runs the clear sweep, whose checks every run makes at its start.

``runs/metal.rst`` shows the premise check failing on a pass shifted by one cycle and on release 1.3's start state, and the revision's three faults still failing their checks. The patched testbench of release 1.5 against that of release 1.3 (``eco/tb.patch`` applied to ``tb/`` in each)::

    --- a/tb/sylhet_bpu_tb.sv (release 1.3)
    +++ b/tb/sylhet_bpu_tb.sv (release 1.5)
    @@ -185,6 +185,20 @@
         return below(100) < percent;
       endfunction

    +  // The register transfers of the mode replay draw from a stream of their own, because they follow
    +  // cfg_clk and would otherwise shift the core's draws with the clock ratio.
    +  bit          port_stream_own = 1'b0;
    +  logic [31:0] port_rng_state  = 32'h6d2b_79f5;
    +
    +  function automatic logic [31:0] port_rand32();
    +    if (!port_stream_own)
    +      return rand32();
    +    port_rng_state ^= port_rng_state << 13;
    +    port_rng_state ^= port_rng_state >> 17;
    +    port_rng_state ^= port_rng_state << 5;
    +    return port_rng_state;
    +  endfunction
    +
       // CORE CYCLE AND RESET STATE

       bit          core_in_reset    = 1'b0;
    @@ -516,13 +530,13 @@
         end

         // RELEASE
    -    repeat (below(3)) @(posedge cfg_clk);
    +    repeat (int'(port_rand32() % 3)) @(posedge cfg_clk);
         @(posedge cfg_clk);
         #(CFG_DRIVE_NS);
         reg_req   = 1'b0;
         reg_write = 1'b0;
    -    reg_addr  = 3'(rand32());
    -    reg_wdata = rand32();
    +    reg_addr  = 3'(port_rand32());
    +    reg_wdata = port_rand32();
         waited = 0;
         do begin
           @(negedge cfg_clk);
    @@ -1698,10 +1712,72 @@
           hold_against_mode_0();
       endtask

    -  // The same random traffic runs from a core reset, once in mode 0 and once in mode 3. The hold
    -  // never reaches the tables, theta, the monitor or the counters, so the counters, STATUS and the
    -  // directions that the program's blocks read afterwards must come out the same, while mode 3
    -  // overrides less.
    +  // MODE REPLAY
    +
    +  // Core inputs of each replay pass, one word for every clk edge from the pass's core reset on
    +  localparam int REPLAY_PORT_CYCLES = 600;   // core cycles left idle for the register transfers after the traffic
    +
    +  typedef logic [77:0] core_inputs_t;
    +
    +  bit           replay_recording = 1'b0;
    +  int           replay_pass      = 0;
    +  core_inputs_t replay_trace [2][$];
    +
    +  always @(posedge clk)
    +    if (replay_recording)
    +      replay_trace[replay_pass].push_back({rst_n, req_valid, req_pc, req_ftq_idx, req_cond, req_taken, req_target_hash,
    +                                           res_valid, res_ftq_idx, res_cond, res_taken, rdr_valid, rdr_ftq_idx,
    +                                           rdr_end_taken, rdr_target_hash});
    +
    +  // Core reset and clear window, then every queue entry written once by an untrained block, so each
    +  // pass starts from the same tables, history, theta, monitor, counters and queue contents.
    +  task automatic replay_start();
    +    next_cycle();
    +    rst_n = 1'b0;
    +    replay_recording = 1'b1;
    +    idle_cycles(4);
    +    rst_n = 1'b1;
    +    queue_reset();
    +    tracking_reset();
    +    open_reserved();
    +    next_cycle();
    +    while (cycle <= accept_cycle + 128)
    +      next_cycle();
    +    for (int k = 0; k < ENTRIES; k++) begin
    +      next_cycle();
    +      quiet_request(43'({rand32(), rand32()}), 2'(rand32()), 2'(rand32()));
    +      retire_quiet();
    +    end
    +    quiet_drain();
    +  endtask
    +
    +  // The core idles for a fixed number of cycles while the register port reads the counters and
    +  // STATUS and sets mode 0 again, so the transfers never move the core's cycles.
    +  task automatic replay_readout(input int pass, output logic [31:0] predictions, output logic [31:0] trainings,
    +                                output logic [31:0] mispredicts, output logic [31:0] redirects,
    +                                output logic [31:0] status);
    +    bit core_done = 1'b0;
    +    fork
    +      begin
    +        idle_cycles(REPLAY_PORT_CYCLES);
    +        core_done = 1'b1;
    +      end
    +      begin
    +        read_counters(predictions, trainings, mispredicts, redirects);
    +        reg_read(3'd2, status);
    +        reg_write_word(3'd1, 32'h3);
    +        if (core_done)
    +          fail($sformatf("the register transfers of replay pass %0d outlasted their %0d core cycles", pass,
    +                         REPLAY_PORT_CYCLES));
    +      end
    +    join
    +  endtask
    +
    +  // The same random traffic runs from a core reset, once in mode 0 and once in mode 3. Both passes
    +  // start from the same block state and drive the same core inputs in every cycle, which the bench
    +  // checks. The hold never reaches the tables, theta, the monitor or the counters, so the counters,
    +  // STATUS and the directions that the program's blocks read afterwards must come out the same,
    +  // while mode 3 overrides less.
       task automatic hold_against_mode_0();
         logic [31:0] start_state;
         logic [31:0] counts    [2][4];
    @@ -1709,23 +1785,18 @@
         response_t   trained   [2][BLOCKS];
         int unsigned overrides [2];
         int unsigned probe_cycle [BLOCKS];
    +    int          first_difference;

    +    start_state     = rng_state;
    +    port_stream_own = 1'b1;
         for (int pass = 0; pass < 2; pass++) begin
    +      port_rng_state = 32'h6d2b_79f5;
           reg_write_word(3'd1, pass == 0 ? 32'h3 : 32'hf);
    -      next_cycle();
    -      rst_n = 1'b0;
    -      idle_cycles(4);
    -      rst_n = 1'b1;
    -      queue_reset();
    -      tracking_reset();
    -      clear_sweep(-1, 1'b0);
    -      settle();
    -      open_reserved();
    +      rng_state   = start_state;
    +      replay_pass = pass;
    +      replay_start();

           // REPLAYED TRAFFIC
    -      if (pass == 0)
    -        start_state = rng_state;
    -      rng_state       = start_state;
           outcome_history = '0;
           burst_left      = 0;
           last_redirect   = cycle;
    @@ -1734,11 +1805,9 @@
           run_traffic(1500);
           drain();
           overrides[pass] = overrides_seen - overrides[pass];
    -      read_counters(counts[pass][0], counts[pass][1], counts[pass][2], counts[pass][3]);
    -      reg_read(3'd2, status[pass]);
    +      replay_readout(pass, counts[pass][0], counts[pass][1], counts[pass][2], counts[pass][3], status[pass]);

           // TRAINED DIRECTIONS
    -      reg_write_word(3'd1, 32'h3);
           for (int b = 0; b < BLOCKS; b++) begin
             next_cycle();
             quiet_request(prog_pc[b], 2'b11, 2'b00);
    @@ -1749,7 +1818,23 @@
           for (int b = 0; b < BLOCKS; b++)
             trained[pass][b] = response_for(probe_cycle[b]);
           quiet_drain();
    +      replay_recording = 1'b0;
         end
    +    port_stream_own = 1'b0;
    +
    +    // SAME TRAFFIC
    +    first_difference = -1;
    +    for (int k = 0; k < replay_trace[0].size() && k < replay_trace[1].size() && first_difference < 0; k++)
    +      if (replay_trace[1][k] !== replay_trace[0][k])
    +        first_difference = k;
    +    if (first_difference >= 0)
    +      fail($sformatf("the replay's core inputs differ %0d cycles after the core reset: %h in mode 3, %h in mode 0",
    +                     first_difference, replay_trace[1][first_difference], replay_trace[0][first_difference]));
    +    else if (replay_trace[1].size() != replay_trace[0].size())
    +      fail($sformatf("the replay drove %0d core cycles in mode 3 and %0d in mode 0", replay_trace[1].size(),
    +                     replay_trace[0].size()));
    +    else
    +      $display("the replay drove the same core inputs in both passes for %0d cycles", replay_trace[0].size());

         for (int k = 0; k < 4; k++)
           if (counts[1][k] !== counts[0][k])

Runs
~~~~

``random`` seed 1 on revision 2's RTL, through sign-off's own bench check on a scratch configuration that is the grade's with these 22 runs as its design file's runs (``build/scratch/replay``, 4 jobs). The bench toggles ``clk`` every half period at the 1 ps precision of its time scale, so a period that ends in an odd picosecond runs at the next even one, and the table gives both. Every run passed:

=================== ============ ====== =============== ================= ================= ========= ===========
Requested (ns)      Applied (ns) Result Cycles compared Overrides, mode 0 Overrides, mode 3 Trainings Mispredicts
=================== ============ ====== =============== ================= ================= ========= ===========
0.990               0.990        pass   2386            151               20                1312      203
0.991, 0.992        0.992        pass   2388            296               52                1341      385
0.993, 0.994        0.994        pass   2389            181               36                1357      247
0.995, 0.996        0.996        pass   2385            58                5                 1234      123
0.997, 0.998        0.998        pass   2399            129               17                1339      230
0.999, 1.000, 1.001 1.000        pass   2389            181               85                1268      215
1.002, 1.003        1.002        pass   2386            234               31                1350      312
1.004, 1.005        1.004        pass   2381            195               37                1255      284
1.006, 1.007        1.006        pass   2387            152               29                1383      258
1.008, 1.009        1.008        pass   2402            194               24                1338      296
1.010               1.010        pass   2399            205               41                1381      309
1.176               1.176        pass   2381            167               20                1348      274
=================== ============ ====== =============== ================= ================= ========= ===========

Runs at periods that apply the same clock gave the same traffic and the same figures, as they must. The traffic before the replay still follows the clock ratio, so each period replays other traffic, and mode 3 held back from 75% to 95% of the slot 0 overrides. The grade's design file keeps its runs, ``random`` seed 1 among them at 0.996 ns. The bench, gate-level, coverage and mutant checks of ``sylhet_bpu_fast`` left ``signoff/pending`` once they passed on the mended testbench (Sign-off, above).

Views
-----

``make views VIEW_SOURCE=fast`` writes the grade's GDS, LEF, netlists, Liberty and SPEF at ss, tt and ff, and its SDC into ``build/views_fast``, from ``build/fast/9_final`` with the grade's constraints (``constraints/fast_views.sdc`` leaves out the flow's 15 ps hold margin at the inputs). ``make views-check VIEW_SOURCE=fast`` passes all 141 items, and the six bad inputs of ``make views-bad VIEW_SOURCE=fast`` fail as expected. ``make handoff-views VIEW_SOURCE=fast`` copies the LEF and the three models into ``views/fast``, which sign-off's ``[[rebuilt]]`` check compares with the views just built (4 items, passed in the recorded run).

The views' sessions keep sign-off's driving cell (BUFx2_ASAP7_75t_R) on the data inputs and give the clock ports none, in ``constraints/fast_views.sdc`` as in ``constraints/views.sdc`` for revision 2 and the ECO. Each input's setup and hold rows in ``reports/figures_<corner>.txt`` then hold the port's own slew and, in the column ``drive_ps``, the driving cell's delay into the port's own load. The check reads each port's arcs at its own slew and adds its own drive. The clock ports take their drive and slew from sign-off's path reports, as before, and the bound stays 3 ps for every port.

The router's model writer leaves any driving cell out of the Liberty, on the clock ports too, so the arcs still start at the pin and the chip's timer adds its own driver. The Liberty files of all three sources came out byte for byte as before, and only the figures and the check changed. The build now drops the writer's comment from the first line of the LEF and the Liberty.

Before this change the check failed one item, counted twice::

    FAIL ss sign-off setup scan_in[4]: sign-off -42.45 ps, model -45.46 ps, difference +3.01 ps outside -3.00 to +3.00 ps

Both timers agree on the path (arrival 700.24 ps, required 1,101.66 to 1,101.69 ps). The port drives a hold buffer (``input1833``, HB3xp67), so its own drive is 4.4 ps at 14.3 ps of slew. The check read every data port's arcs at the median of the data ports in sign-off's path reports, 2.3 ps of drive at 10.9 ps of slew, and those reports hold 10 to 15 paths each. The session now gives ``scan_in[4]`` 4.23 ps at 14.29 ps (setup, rising), and the check reads::

    PASS ss sign-off setup: 96 ports (85 from sign-off's report, 11 timed on its extraction), sign-off less model from -0.00 to +0.38 ps (median +0.16), 96 within 3 ps both ways

We ran ``make views views-check views-bad THREADS=4`` with ``VIEW_SOURCE`` unset (revision 2), ``fast`` and ``eco``. Every check passed and every bad input failed as expected. The largest setup or hold difference, sign-off less model, came out as follows (ps):

=========== ====== ====================================== ======================================
Views       Corner Before                                 After
=========== ====== ====================================== ======================================
1 GHz grade ss     +3.01 (``scan_in[4]`` setup)           +1.53 (``res_ftq_idx[1]`` hold)
1 GHz grade tt     +2.09 (``res_ftq_idx[1]`` hold)        +1.27 (``res_ftq_idx[1]`` hold)
1 GHz grade ff     +1.58 (``res_ftq_idx[1]`` hold)        +1.21 (``res_ftq_idx[1]`` hold)
revision 2  ss     +2.99 (``scan_in[2]`` setup)           -1.05 (``reg_addr[1]`` setup)
revision 2  tt     +1.95 (``scan_in[2]`` setup)           -0.79 (``rdr_ftq_idx[0]`` hold)
revision 2  ff     +1.45 (``scan_in[7]`` setup)           -0.65 (``res_ftq_idx[0]`` hold)
ECO         ss     +2.95 (``scan_in[2]`` setup)           -1.01 (``reg_addr[1]`` setup)
ECO         tt     +1.93 (``scan_in[2]`` setup)           -0.78 (``rdr_ftq_idx[0]`` hold)
ECO         ff     +1.44 (``scan_in[7]`` setup)           -0.71 (``res_ftq_idx[0]`` hold)
=========== ====== ====================================== ======================================

The clock-to-output arcs did not move. Their largest difference is +2.01 ps (``reg_rdata[20]`` at ss on the grade), which is now the largest of any arc. The grade's largest setup or hold difference, on ``res_ftq_idx[1]``, is the router's light load on ``macro_clock_18`` that the first run found (below). With every drive of the ss figures set to 0 the check fails 9 items, ``scan_in[4]`` setup among them at +4.44 ps, which ``make views-bad`` now runs as ``tests/cases/views_bad_drive``.

The first run failed 10 items, on two causes that lay in the router's timer, not in the layout:

- The router timed the inputs of a gate that carry one signal as switching together, which took 4.5 ps off the hold of ``rdr_ftq_idx[4]`` into ``u_queue.repair_valid`` (arc ``_27263_``, OA331x1, 14.75 ps against sign-off's 19.21 ps). The views' sessions now take a gate's inputs one by one, as sign-off does (``tools/layout.tcl``).
- On net ``macro_clock_18`` (0.39 fF of wire to two 25 fF macro clock pins) the router's delay calculator, the only one it takes, read 43.4 fF of effective load where OpenROAD and sign-off read 50.3 fF, so ``res_ftq_idx[1]`` read 1.6 to 1.95 ps of hold below sign-off at the three corners. The port arcs on sign-off's SPEF are now timed by OpenROAD (``ARC_TIMER``).

Timed on sign-off's extraction, the grade's port arcs now agree with sign-off's report within 0.04 ps at every corner, and revision 2's within 0.04 ps as well, where the router had read up to 0.34 ps.

Not covered
-----------

- The views' check takes each port's drive from the session that writes the model, not from the model's pin capacitance, so a wrong pin capacitance in the Liberty would not show there.
- ``random`` seed 1's traffic before the replay still follows the clock ratio, so each period replays other traffic. The 22 periods of the table are 12 distinct clocks at the bench's 1 ps precision.
- Hold at FF is +1.6 ps in sign-off, so the chip's flat timing, which reads a block's hold a few ps worse than the block alone, needs margin at the grade's inputs.
- The flow picks its port reference for both corners at once, and sign-off for each corner alone, which the 15 ps input margin covers. The margin adds hold cells at the inputs (run 7 against run 6: 94 more).
- The larger macro clock lead did not take the macro-input hold cells away: 455 remain.
- The cell count, 18,604 placed, stays far below the 50,000 of the estimate.
