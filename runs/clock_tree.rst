Clock tree: macro clocks
========================

The plan hangs the macros' clock pins on leaves of the register tree, within 30 ps of the flops
that feed them. ``flow/cts.tcl`` takes the pins off ``clk`` before the tree is built and connects
them afterwards. Figures below are from ``scripts/clock_report.tcl`` on extracted wires of the
routed block unless marked otherwise. A positive lead means the macro is clocked before its feeders.

Pins straight on a leaf
-----------------------

The first run connected ``rclk`` and ``wclk`` straight to the nearest leaf net. Each pin is 25 fF
in the macros' Liberty, so the two outweigh the twenty flops of a leaf, and the leaf buffer could
not drive them::

    468.1  468.1   clock network delay (propagated)
    298.9    0.0  468.1 ^ gen_table[0].u_table.u_ram.u_macro/rclk (fakeregfile_128x64)

The macro was clocked 280 ps after its flops (placement estimate), and one pass of hold repair
met 1,596 failing endpoints. Each macro now gets a clock buffer of its own beside its pins.

Level and size of the macro buffer
----------------------------------

The buffer's level and size are chosen at the tree stage on placement estimates, by the lead that
they give over a set of reference flops.

========================================================= ============= ========= ============
Run                                                       Macro leads   Outside   Hold buffers
========================================================= ============= ========= ============
Parent or grandparent, nearest leaf, gate nets as leaves  -13 to +127   13        3,593
Parent only, nearest leaf, gate nets as leaves            -30 to +91    5         4,182
Parent only, nearest leaf, flops only                     -35 to -9     4         5,413
Parent or grandparent, nearest leaf, flops only           -38 to +23    3         4,686
Parent or grandparent, feeding flops                      -25 to +27    0         4,592
========================================================= ============= ========= ============

Leads are at SS in ps, against each macro's feeding flops, and the window is 30 ps. Hold buffers
are all cells named ``hold*``, those of placement included.

In the first two runs, nets that drive only clock gates counted as leaves, so three macros hung
high in the tree and came out 80 to 127 ps early. With flops alone as leaves, the largest buffer
on the leaf's parent still clocked every macro 9 to 35 ps late, because its 50 fF load is slower
to drive than a leaf's. Hold repair then padded the macro inputs, and the hold buffers rose by
1,800. Letting the buffer hang one level higher brought the tables into the window. The queue
macros stayed up to 38 ps late, because their feeders sit behind the staging clock gate and arrive
later than the nearest leaf. Measuring the lead against the flops that actually feed each macro
brought all twenty inside the window.

The estimates stretch on extracted wires. The clock arrives at about 205 to 230 ps on placement
estimates and at 265 to 310 ps extracted, and the leads of level-two buffers grow with it. The
table macros aim at 10 ps and the queue macros at 0, which leaves room inside the window.

Final block
-----------

The routed block (M2 rails, ``make clock-report``) gives::

    clock    registers    ss_min   ss_mean    ss_max    ff_min   ff_mean    ff_max
    clk           3949     266.8     279.4     310.3     130.2     137.6     149.9
    cfg_clk         54      67.0      67.4      68.5      31.5      31.8      32.1

    Registers on functional port paths against the mean arrival of their clock
    clock    registers      ss_spread      ff_spread
    clk             90   -4.9..30.9     -0.2..12.4
    cfg_clk         47   -0.4..1.2      -0.3..0.3

    gen_table[1].u_table.u_ram.u_macro                  39      26.1      12.6 BUFx8_ASAP7_75t_L
    gen_table[5].u_table.u_ram.u_macro                  44      27.3      12.7 BUFx8_ASAP7_75t_L
    u_queue.gen_train[0].u_ram.u_macro                  71     -25.8     -13.0 BUFx16f_ASAP7_75t_L

    Hold buffers: 5218

The three macros shown are those furthest from their feeders. All twenty lie within 30 ps. The
request registers at the west pins (``s1_pc``) are the latest port registers, 31 ps after the mean
at SS. Sign-off read a port skew of 27.8 ps and a clock skew of 39.9 ps, and passed its clock checks.

Floorplan at 86.4 x 129.6 um
----------------------------

The five-column floorplan changes where the feeders of each macro sit, so the report was taken
again on the routed block that was signed off (commit ``ea8ec58``, ``make clock-report``)::

    clock    registers    ss_min   ss_mean    ss_max    ff_min   ff_mean    ff_max
    clk           3951     201.7     219.2     241.9     101.5     108.8     121.3
    cfg_clk         54      64.7      65.2      66.6      30.8      31.2      31.6

    Registers on functional port paths against the mean arrival of their clock
    clock    registers      ss_spread      ff_spread
    clk             90  -11.8..22.5     -4.5..12.4
    cfg_clk         47   -0.5..1.4      -0.4..0.3

    u_queue.gen_checkpoint[2].u_ram.u_macro             17      -8.3      -3.3 BUFx8_ASAP7_75t_L
    gen_table[6].u_table.u_ram.u_macro                  54      16.5       1.7 BUFx24_ASAP7_75t_L
    gen_table[9].u_table.u_ram.u_macro                  44      17.4       3.2 BUFx24_ASAP7_75t_L

    Hold buffers: 4290

Every macro buffer hangs on the parent of its nearest leaf, and all twenty macros lie within 30 ps
of their feeders. The shown rows are the furthest. The smaller core shortens the tree: the mean
arrival at SS fell from 279 to 219 ps. Sign-off read a port skew of 20.2 ps on ``clk`` at SS,
within its 58.8 ps.

Hold repair inserted 4,290 cells, against 5,218 buffers in the 99.8 x 151.2 um layout. Nearly all
are now the kit's delay cells (3,580 HB1xp67, 599 HB2xp67, 71 HB3xp67, 27 HB4xp67 and 7 HB1xp67 in
SLVT, with 5 BUFx2), which the earlier dont-use list barred with every other xp cell. The count
covers every cell that hold repair named, whatever its type; the earlier report counted buffers
only.

Six columns on the 58-step core
-------------------------------

On the six-column floorplan (``six_north``) with the spare cells, the first routed block (commit
``3c78053``) failed the clock report on four macros, the lowest of the columns that face the two
narrow channels. Even from the leaf's grandparent and with the largest buffer the tree stage put
them 27 to 39 ps behind their feeders on placement estimates, and once routed::

    FAIL gen_table[10].u_table.u_ram.u_macro is clocked -30.9 ps (SS), -18.0 ps (FF) off its feeding registers
    FAIL gen_table[7].u_table.u_ram.u_macro is clocked -32.7 ps (SS), -18.9 ps (FF) off its feeding registers
    FAIL gen_table[8].u_table.u_ram.u_macro is clocked -30.9 ps (SS), -16.9 ps (FF) off its feeding registers
    FAIL u_queue.gen_train[1].u_ram.u_macro is clocked -33.0 ps (SS), -17.6 ps (FF) off its feeding registers

Tables 2 and 5, at the feet of the columns beside the first channel, were 24 to 26 ps behind. The
macro buffer may now also hang on the great-grandparent of the leaf (commit ``4408d1e``). Six
macros take that level, each with a BUFx8, and the routed block that was signed off (same commit,
``make clock-report``) reads::

    clock    registers    ss_min   ss_mean    ss_max    ff_min   ff_mean    ff_max
    clk           3962     264.1     272.9     294.5     131.0     135.9     146.2
    cfg_clk         54      64.7      65.2      66.4      30.4      30.9      31.3

    Macro clocks against the registers that feed them (window 30 ps, positive: macro earlier)
    macro                                          feeders   ss_lead   ff_lead    buffer
    gen_table[0].u_table.u_ram.u_macro                  37      15.2       4.7 BUFx12f_ASAP7_75t_L  grandparent
    gen_table[10].u_table.u_ram.u_macro                 44       9.4       2.9 BUFx8_ASAP7_75t_L  great-grandparent
    gen_table[11].u_table.u_ram.u_macro                 44      17.5       7.8 BUFx12f_ASAP7_75t_L  grandparent
    gen_table[12].u_table.u_ram.u_macro                 44      -4.1      -2.9 BUFx16f_ASAP7_75t_L  grandparent
    gen_table[1].u_table.u_ram.u_macro                  39      19.1       9.6 BUFx8_ASAP7_75t_L  grandparent
    gen_table[2].u_table.u_ram.u_macro                  51      10.3       2.6 BUFx8_ASAP7_75t_L  great-grandparent
    gen_table[3].u_table.u_ram.u_macro                  43      17.0       7.4 BUFx12f_ASAP7_75t_L  grandparent
    gen_table[4].u_table.u_ram.u_macro                  54      19.0       9.9 BUFx8_ASAP7_75t_L  grandparent
    gen_table[5].u_table.u_ram.u_macro                  44      11.2       4.2 BUFx8_ASAP7_75t_L  great-grandparent
    gen_table[6].u_table.u_ram.u_macro                  54      -0.9      -0.8 BUFx8_ASAP7_75t_L  grandparent
    gen_table[7].u_table.u_ram.u_macro                  44       7.6       2.0 BUFx8_ASAP7_75t_L  great-grandparent
    gen_table[8].u_table.u_ram.u_macro                  54       8.7       3.0 BUFx8_ASAP7_75t_L  great-grandparent
    gen_table[9].u_table.u_ram.u_macro                  44      18.3       7.6 BUFx12f_ASAP7_75t_L  grandparent
    u_queue.gen_checkpoint[0].u_ram.u_macro             71       2.2       0.9 BUFx12f_ASAP7_75t_L  grandparent
    u_queue.gen_checkpoint[1].u_ram.u_macro             71       3.7       2.3 BUFx12f_ASAP7_75t_L  grandparent
    u_queue.gen_checkpoint[2].u_ram.u_macro             17     -14.9      -6.1 BUFx8_ASAP7_75t_L  grandparent
    u_queue.gen_train[0].u_ram.u_macro                  71       2.6       0.4 BUFx8_ASAP7_75t_L  grandparent
    u_queue.gen_train[1].u_ram.u_macro                  71       4.1       1.4 BUFx8_ASAP7_75t_L  great-grandparent
    u_queue.gen_train[2].u_ram.u_macro                  71     -10.1      -5.5 BUFx16f_ASAP7_75t_L  grandparent
    u_queue.gen_train[3].u_ram.u_macro                  19      -6.5      -3.2 BUFx16f_ASAP7_75t_L  grandparent

Every macro lies within -14.9 to +19.1 ps of its feeders at SS and -6.1 to +9.9 ps at FF. The
registers on functional port paths spread over -8.4 to +14.3 ps at SS around the mean of ``clk``,
the latest being the request registers ``s1_pc``. In the failing run training field 1, which
captures the redirect and resolution ports, had stood +32.5 ps after the mean.
Sign-off read a port skew of 13.2 ps and a clock skew of 25.4 ps. The mean arrival of the flops at
SS rose from 219 to 273 ps against the five-column block, and was 271.8 ps in the failing run, so
the higher macro buffers did not cause it. We did not look further into it.

Hold repair inserted 5,214 cells, against 4,290 on the five-column block (4,564 HB1xp67, 486
HB2xp67, 140 HB3xp67, 19 HB4xp67 and 5 HB1xp67 in SLVT). Following each chain of hold cells to
the pins that it ends on, 3,283 end on scan inputs, 944 on macro inputs, 404 on flop data inputs
and 583 on gates or on several kinds. We did not look further into the rise of 924 cells. The same
count on the 1.0 layout was not taken, so we cannot say which kind grew.

Release 1.2: SLVT buffers and 32-flop leaves
--------------------------------------------

The tree of release 1.2 (``recovery.rst`` gives the runs and the cause of the rise above) is built
from SLVT BUFx8 to BUFx24 with a BUFx24 root, and leaves of up to 32 flops within 50 um. It has 262
buffers on ``clk``, 5 to 7 levels to the flops and 15,258 um of routed wire. The macro buffers are
SLVT too, and none needs more than the leaf's grandparent now: 19 hang there and one on the parent.
The routed base of commit ``e941830`` (``make clock-report``, on the flow's extraction, which is now
sign-off's) reads::

    clock    registers    ss_min   ss_mean    ss_max    ff_min   ff_mean    ff_max
    clk           3962     196.1     208.3     230.4     104.4     114.0     126.6
    cfg_clk         54      60.2      61.1      61.6      30.3      31.9      32.4

    Registers on functional port paths against the mean arrival of their clock
    clock    registers      ss_spread      ff_spread
    clk             90   -6.6..16.7     -3.5..12.0

Every macro lies within -6.7 to +17.8 ps of its feeders at SS and -3.8 to +7.2 ps at FF. Sign-off
read a mean arrival of 191.2 ps at SS, a clock skew of 33.0 ps and a port skew of 15.6 ps.

Not checked
-----------

The lead is chosen on placement estimates only. A macro whose feeders move in later repairs can
drift, which the clock report would show as a miss of the window.
