Mutant check
============

The mutant check simulates the RTL as Yosys reads it, with the mutants switched in by a plusarg. Its first run with no mutant on must pass every bench run. Up to commit ``2a80c84`` it did not: run ``workload`` failed in Verilator at core cycle 578, while the RTL passed every run in Verilator and the same files passed in the four-state simulator. No mutant was drawn, and the check stood open in ``signoff/pending``.

Cause
-----

We built the check's own files twice in Verilator with tracing, once from the RTL and once from its ``mutated.v``, and compared the two runs of ``workload`` cycle by cycle. Their stimulus was equal to the end. The first registers to differ were the history buffer's segments, at the first insertion of a non-zero pair (core cycle 538). The table rows that hash the longer folds differed from cycle 543 on, and the responses from cycle 578.

The segment write ``pairs[2*write_ptr[4:0] +: 2] <= pair`` comes out of Yosys as a mask and a shifted pair, and the shift is written as a part-select of the 2-bit pair with a negative base::

   assign _0476_ = - { _2176_[4:0], 1'h0 };
   assign _0477_ = _7260_[$signed(_0476_) +: 64];

Verilator 5.046 took that part-select without its offset, so every write put the pair into pair 0 of the segment's mask position instead of its own place (``_0477_`` read 0x1 and 0x2 where the RTL gave the pair at bit 2 *p*). The four-state simulator reads the part-select as the language defines it, which is why it passed.

Fix
---

The segment now selects its pair by a decoded compare, one ``if`` for each of its 32 pairs. The function is the same, and synthesis gave the same netlist (17,847 cells and an unchanged netlist hash, so no later layout stage was redone). No other part-select with a negative base is left in ``mutated.v``.

Result
------

``signoff run --only lock,design,bench,mutants`` on the fixed RTL (``build/signoff/mut2``, 8 threads, 242 s for the check):

========================= ========= ===================== ==========
Draw                      Caught    Survived              Bar
========================= ========= ===================== ==========
all modules               28 of 30  17, 28                26 of 30
control logic             19 of 20  98                    14 of 20
========================= ========= ===================== ==========

One mutant was set aside by the tool's rule (a constant in the clear sweep's lane) and one proved equivalent (the sweep counter's compare). The survivors were:

- 17, ``u_regs.redirects[16]`` stuck at 0. No run redirected 65,536 times.
- 28, ``channel_idle`` stuck at 1 in the launch of the default CTRL transfer after a configuration reset.
- 98, ``!core_cfg_rst`` stuck at 1 in the core side's start of a transfer.

Survivors
---------

Run ``saturate`` now drives a request, a trained and mispredicted resolution and a redirect to an entry never written in every cycle for about 66,500 cycles, and reads the four event counters over the register port before and after they pass 2^16. Run ``regs`` now also cuts core-side reads short with configuration resets of one and two cycles. A second mutant check on that bench (``signoff run --only lock,design,bench,mutants``, 4 threads, the same draw) gave:

========================= ========= ===================== ==========
Draw                      Caught    Survived              Bar
========================= ========= ===================== ==========
all modules               29 of 30  28                    26 of 30
control logic             19 of 20  98                    14 of 20
========================= ========= ===================== ==========

Mutant 17 is caught by ``saturate``. The bench runs take 3.3 s in Verilator, ``saturate`` 2.2 s of it. The two survivors change nothing at the ports while the clocks run as specified, so no test within the specification can catch them:

- 28 lets the default CTRL transfer start while the channel is still busy. In the settle state the request is always low, so the channel is busy only while the synchronized acknowledge is high. The acknowledge falls by the third ``clk`` edge after the configuration reset and reaches the ``cfg_clk`` side two edges later, well inside the 32 ``cfg_clk`` cycles of the settle state. It could differ only with a core clock period above about 50 ns. A probe over all twelve runs found no cycle at the end of the settle state with the channel busy.
- 98 lets the core side start a transfer while the synchronized configuration reset is asserted. The start loads only the core copy of CTRL, whose reset wins, and the read hold register. The acknowledge stays low through that reset, and every acknowledged read loads the hold register again at its own start, so a value loaded during the reset never reaches ``reg_rdata``. The extended ``regs`` run makes the mutant act 23 times with no effect at the ports.

Both terms are kept. The settle state's idle test guards a configuration reset that cuts a transfer short when the core clock is slow, and the start's reset term keeps the hold register from loading during a configuration reset.
