Sylhet-BPU interface
====================

Sylhet-BPU predicts the two conditional-branch slots of one 32-byte fetch block every core cycle and answers in the fifth cycle after the request. It trains one block every cycle from the fetch target queue's resolutions and restores its path history on the queue's redirects. This note gives everything that can be seen at the ports and registers. The testbench and the reference model (``model/``) are written from it.

Conventions
-----------

Every flop is clocked on the rising edge. Cycle *n* is the clock period that starts at rising edge *n* and ends at edge *n* + 1. A value that an input holds in cycle *n* is sampled at edge *n* + 1. An output "in cycle *n*" is driven by a register loaded at edge *n*.

All core-side ports (``req_``, ``rsp_``, ``res_``, ``rdr_``, ``rst_n``) are synchronous to ``clk``. The register port (``reg_``, ``cfg_rst_n``) is synchronous to ``cfg_clk``. The two clocks are asynchronous. ``clk`` runs at up to its rated frequency (850 MHz, 1 GHz for the grade) and at least one ninth of the ``cfg_clk`` frequency, and ``cfg_clk`` at up to 200 MHz.

Ports
-----

Clocks, resets and scan (south edge):

============= ====== ===== ======================================================
Port          Dir    Width Meaning
============= ====== ===== ======================================================
``clk``       in     1     core clock, 850 MHz
``rst_n``     in     1     core reset, active low, synchronous to ``clk``
``cfg_clk``   in     1     configuration clock, 200 MHz, asynchronous to ``clk``
``cfg_rst_n`` in     1     configuration reset, active low, synchronous to ``cfg_clk``
``scan_en``   in     1     scan shift enable, 0 in functional operation
``scan_in``   in     8     scan chain inputs (seven chains on ``clk``, one on ``cfg_clk``)
``scan_out``  out    8     scan chain outputs
============= ====== ===== ======================================================

Prediction request (west edge, 56 bits):

=================== ===== ============================================================
Port                Width Meaning
=================== ===== ============================================================
``req_valid``       1     a fetch block is presented this cycle
``req_pc``          43    block address, bits 47:5
``req_ftq_idx``     6     the block's fetch target queue entry
``req_cond``        2     slot *s* holds a conditional branch
``req_taken``       2     the fetch unit's first-level guess for slot *s*
``req_target_hash`` 2     hash of the target of the block's taken transfer
=================== ===== ============================================================

The request has no ready signal and is never refused outside reset.

Response (west edge, 12 bits):

=================== ===== ============================================================
Port                Width Meaning
=================== ===== ============================================================
``rsp_valid``       1     a response is presented this cycle
``rsp_ftq_idx``     6     ``req_ftq_idx`` of the request
``rsp_taken``       2     predicted direction of slot *s*
``rsp_override``    2     the prediction of conditional slot *s* differs from the guess
``rsp_weak``        1     a reached conditional slot was predicted with low confidence
=================== ===== ============================================================

Resolution (west edge, 11 bits):

=================== ===== ============================================================
Port                Width Meaning
=================== ===== ============================================================
``res_valid``       1     a block is resolved this cycle
``res_ftq_idx``     6     the resolved block's entry
``res_cond``        2     slot *s* held an executed conditional branch
``res_taken``       2     outcome of slot *s*
=================== ===== ============================================================

Redirect (west edge, 10 bits):

=================== ===== ============================================================
Port                Width Meaning
=================== ===== ============================================================
``rdr_valid``       1     restore the history to a block this cycle
``rdr_ftq_idx``     6     the block whose history is restored
``rdr_end_taken``   1     the block really ended in a taken transfer
``rdr_target_hash`` 2     hash of that transfer's target
=================== ===== ============================================================

While ``rsp_valid`` is 0 the other response outputs are 0.

The requirements allow 24 bits for resolution and redirect together. The 21 bits above are all that the predictor reads, so no unread pin is added.

Register port (south edge, ``cfg_clk``):

=============== ====== ===== ==========================================================
Port            Dir    Width Meaning
=============== ====== ===== ==========================================================
``reg_req``     in     1     transfer request, four-phase
``reg_write``   in     1     1 for a write
``reg_addr``    in     3     register address
``reg_wdata``   in     32    write data
``reg_ack``     out    1     transfer acknowledge, four-phase
``reg_rdata``   out    32    read data, valid while ``reg_ack`` is high for a read, 0 otherwise
=============== ====== ===== ==========================================================

Prediction
----------

A request in cycle *n* gets its response in cycle *n* + 5 unless a redirect or a core reset drops it. Responses leave in request order, one per cycle at most.

Each block is predicted from ``NUM_TABLES`` tables of 4-bit two's complement counters (13 in this release, T0 to T12). Each table holds 1,024 entries of two counters, one per slot. An entry index has ten bits. The upper seven select a row and are a hash of the block address with the table's folded history. The lower three, the lane, are ``req_pc[7:5]`` for every table. The row of table *t* is::

   row_t = pc[14:8] ^ rotl7(pc[21:15], t mod 7) ^ F_t

where ``rotl7(x, k)`` rotates a 7-bit value left by *k*, ``F_0`` is zero and ``F_t`` is the 7-bit fold of history length ``L(k)`` with *k* = *t* in short mode. With *T* = ``NUM_TABLES`` there are *T* + 3 lengths, ``L(1)`` to ``L(T + 3)``, and in long mode T2, T4, T6 and T8 use *k* = *T*, *T* + 1, *T* + 2 and *T* + 3 instead (13 to 16 with 13 tables). The lengths for each table count are:

=== ====================================================
*T* ``L(1)`` to ``L(T + 3)``
=== ====================================================
10  2 4 6 8 12 18 28 44 68 106 166 258 400
11  2 4 6 8 10 16 24 34 52 78 118 178 266 400
12  2 4 6 8 10 14 20 28 42 60 88 128 188 274 400
13  2 4 6 8 10 14 18 24 34 48 68 98 138 198 282 400
=== ====================================================

For slot *s*, ``sum_s`` is the sum over the tables of (2 *c* + 1), where *c* is the slot's counter at the entry (range -195 to 195). The predictor's own direction is ``dir_s = (sum_s >= 0)`` and the slot is weak when ``|sum_s| <= theta``. With ``guess_s = req_taken[s]`` and ``cond_s = req_cond[s]``:

- ``pred_s = cond_s ? dir_s : guess_s``
- ``rsp_taken[0] = pred_0`` and ``rsp_taken[1] = pred_1 & ~pred_0``, because slot 1 is not reached when slot 0 is taken
- ``rsp_override[0] = cond_0 & (dir_0 != guess_0)``
- ``rsp_override[1] = cond_1 & (dir_1 != guess_1) & ~pred_0``
- ``rsp_weak = (cond_0 & weak_0) | (cond_1 & weak_1 & ~pred_0)``

A block is *guess-only* when it is in the clear window after a core reset, or when CTRL.PREDICT was 0 in the cycle after its request. A guess-only block is answered with ``pred_s = guess_s`` for both slots, no override and ``rsp_weak`` = 0.

The counters read, the threshold and the mode are taken at fixed cycles:

- the counters as they stand after every table write whose edge is at most *n* + 1, so a training write at edge *n* + 2 is not seen (see Training);
- ``theta`` as it stands in cycle *n* + 4;
- the mode as it stands in cycle *n* + 1.

Path history
------------

Each request whose guess has a taken slot (``req_taken != 0``) inserts the two bits ``req_target_hash`` into the path history in cycle *n* + 1, so a request in cycle *n* + 1 already hashes with them. Requests with no taken guess insert nothing. Every request inserts, whether it is later dropped by a redirect or not.

The history is a sequence of bits *h*, newest first. An insertion of ``x[1:0]`` shifts *h* by two and sets ``h[0] = x[0]`` and ``h[1] = x[1]``. The fold of length *L* is the XOR over *i* < *L* of ``h[i] << (i mod 7)``, seven bits wide. After a core reset *h* is all zero. The history holds 1,024 bits, enough for 400 bits behind 64 blocks in flight.

Redirect
--------

A redirect in cycle *R* restores the history to the state just after the named block, as if that block had inserted ``rdr_target_hash`` when ``rdr_end_taken`` is 1, and nothing otherwise. The restored history is the one that the block hashed with (taken as it stood before the block's own insertion), followed by that insertion. A request in cycle *R* + 1 or later hashes with the restored history.

The redirect also drops the requests of cycles *R* - 4 to *R*. They get no response. The response of the request of cycle *R* - 5 is already on the pins in cycle *R* and is not withdrawn. The request of cycle *R* is still counted as a prediction. A dropped request makes no queue write after edge *R* + 1: the requests of cycles *R* - 4 to *R* - 2 have stored their checkpoints (at edges *R* - 1 to *R* + 1), those of cycles *R* - 1 and *R* store none, and none of the five stores its training fields.

A redirect is always accepted outside reset and is counted in REDIRECTS. It restores nothing when its entry has not been written since the core reset (the history is then left as it is) and flushes no other block, but it still drops the five requests, whose entries are freed, and is still counted. An entry counts as written for a redirect once a checkpoint has been stored in it, and for a resolution once training fields have been stored in it.

Training
--------

A resolution in cycle *T* trains the named block from what the block stored at its own prediction: its table entries, the counters it read, its directions and weak flags. For each slot *s* with ``res_cond[s]`` = 1:

- the slot is mispredicted when ``dir_s != res_taken[s]``;
- the slot is updated when it was mispredicted or weak;
- an update moves the slot's counter in every table towards the outcome by one, saturating at 7 and -8, and starting from the value that the block read.

Counters of slots that are not updated are not written, so they keep whatever the tables hold.

The new counters are written to the tables at edge *T* + 4. A request in cycle *T* + 3 or later reads them, one in cycle *T* + 2 or earlier does not.

The threshold ``theta`` starts at ``NUM_TABLES`` (13) and a signed count ``tc`` at 0. Each trained resolution adds the number of updated mispredicted slots to ``tc`` and subtracts the number of updated correct ones. A total of 63 or more raises ``theta`` by one (at most 255) and clears ``tc``. A total of -64 or less lowers ``theta`` by one (at least 0) and clears ``tc``. The new values hold from cycle *T* + 2.

The aliasing monitor keeps one tag bit for each of the 1,024 entries of table T(``NUM_TABLES`` - 2) (T11 at 13 tables) and an alias count ``ac`` from 0 to 255. A block's tag is the XOR of ``req_pc[47:22]``. For each resolution that updates at least one slot, the monitor compares the stored tag of that table's entry that the block read with the block's tag. A mismatch raises ``ac`` by one and a match lowers it by one, both saturating. The block's tag is then stored. The mode turns long when ``ac`` reaches 255 and short when it reaches 0. These changes hold from cycle *T* + 3, so requests from cycle *T* + 2 on use the new mode. CTRL.MODE can force either mode.

A resolution is ignored when its entry has not been written since the core reset, when its block was guess-only because of the clear window, or when CTRL.TRAIN is 0 in cycle *T* + 1. An ignored resolution changes nothing and is not counted. Every other resolution is trained and counted in TRAININGS, also one with ``res_cond`` = 00, which updates no counter.

A block predicted while CTRL.PREDICT was 0 is answered with its guesses, but it still reads the tables and stores its own directions (from its sums) and weak flags, and a resolution trains it from those.

The block stores its entry's fields at edge *n* + 6 and its history checkpoint at edge *n* + 3. The fetch target queue names a block in a resolution or redirect no earlier than cycle *n* + 6, the cycle after its response, and reuses an index only after its resolution or after a redirect has flushed or dropped its block.

A block may be resolved more than once (one slot at a time, for example) until a request names its entry again. Each resolution trains and is counted as above, and the last one frees the entry. When that resolution is in cycle *T*, a request may name the entry again from cycle *T* + 1 on. A redirect in cycle *R* frees the entries of every block that it flushes and of the requests that it drops, and a request may name any of them again from cycle *R* + 1 on, while the replaced blocks' own queue writes are still in the pipeline. Queue writes follow request order: the new block's checkpoint is stored at edge *R* + 4 at the earliest and its fields at edge *R* + 7, after every write of the blocks that it replaces, and a dropped request writes nothing after edge *R* + 1. A resolution or redirect naming a reused entry in cycle *n* + 6 or later therefore finds the new block's fields and checkpoint.

A redirect flushes every block younger than the one it names. A redirect names a block on the current path: one in flight that no earlier redirect has flushed, or an entry never written since the core reset. The history buffer keeps only the current path, so a restore to a flushed block would take its folds from the checkpoint but its later leaving bits from positions that the newer path has overwritten. A resolved block is still on the current path, and a redirect to it restores its history exactly while its checkpoint is at most 312 insertions old (the buffer's 512 pairs less the 200 of the longest fold), counting the insertions of requests that a redirect later dropped or flushed. A redirect to an older block than an earlier redirect's is allowed.

Reset
-----

``rst_n`` is sampled at every rising edge of ``clk``, and the block is in reset in each cycle that follows an edge at which it was sampled low. Let cycle *X* be the first in which ``rst_n`` is low. Inputs of cycle *X* are still taken as usual, so a redirect in cycle *X* drops the response of cycle *X* + 1. Otherwise the request of cycle *X* - 4 is still answered (in cycle *X* + 1), and requests from cycle *X* - 3 on get no response. Every other effect of inputs from cycle *X* - 3 on is cleared by the reset. Let cycle *E* be the first in which ``rst_n`` is high again. The core ports accept requests, resolutions and redirects from cycle *A* = *E* + 1. Inputs in cycle *E* and earlier are ignored.

After power-up both resets must be applied, with both clocks running, and they may end in either order. The configuration reset also reaches the core side through a two-flop synchronizer on ``clk``: it holds the core side of the register channel idle and sets the core's copy of CTRL to its default. The copy holds the default from the fourth rising edge of ``clk`` after the ``cfg_clk`` edge that first samples ``cfg_rst_n`` low (at the latest), and keeps it until a CTRL write lands. Requests are therefore predicted and trained with the default CTRL from cycle *A* on, whichever reset ends first, as long as that ``cfg_clk`` edge came at least four ``clk`` periods before cycle *A*, as it does when both resets are asserted together at power-up.

A core reset alone clears the history, the queue entries, the tables (by the clear sweep), ``theta``, ``tc``, the monitor tags, ``ac`` and the mode, and the event counters. It does not change CTRL, and does not disturb a register transfer already started (see Register port).

After a core reset the block writes zero to every counter, one row per cycle. Requests of cycles *A* to *A* + 128 are guess-only and their resolutions are ignored. The request of cycle *A* + 129 is the first that is predicted from the tables, and it reads every counter as 0. STATUS.CLEARING is 1 during the reset and in cycles *A* to *A* + 129, and 0 from cycle *A* + 130.

``cfg_rst_n`` is sampled at every rising edge of ``cfg_clk`` in the same way, and stays low for at least two ``clk`` periods. A configuration reset alone returns CTRL to its default on both sides and drops any transfer in progress on the register port (with *X'* the first ``cfg_clk`` cycle in which ``cfg_rst_n`` is low, ``reg_ack`` and ``reg_rdata`` are 0 from cycle *X'* + 2 until the reset ends). Prediction goes on throughout: the core's copy of CTRL keeps its old value (or takes a CTRL write already in flight) until at most the fourth rising edge of ``clk`` after edge *X'* + 1, and holds the default from then on, as above. A core-side transfer that the reset cut short is not completed. After the reset the configuration side sends the default CTRL to the core side once more by itself. If *E'* is the first ``cfg_clk`` cycle in which ``cfg_rst_n`` is high again, the register port samples ``reg_req`` from cycle *E'* + 1 on, and acknowledges the first request once that transfer has landed.

Register port
-------------

A transfer is four-phase. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` is high. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds it until ``reg_req`` is low. The requester then lowers ``reg_req``, and the block lowers ``reg_ack``. A new request must wait for ``reg_ack`` low.

==== =========== ====== ============================================================================
Addr Name        Access Contents
==== =========== ====== ============================================================================
0    ID          RO     ``0x5342_01NN``, NN = ``NUM_TABLES`` as a hex byte (``0x5342_010D``)
1    CTRL        RW     [0] PREDICT (reset 1), [1] TRAIN (reset 1), [3:2] MODE (reset 0), others 0
2    STATUS      RO     [0] CLEARING, [1] LONG, [15:8] ``theta``, [23:16] ``ac``, others 0
3    PREDICTIONS RO     requests accepted since the core reset, 32 bits, wrapping
4    TRAININGS   RO     resolutions trained since the core reset
5    MISPREDICTS RO     mispredicted slots among the trained resolutions
6    REDIRECTS   RO     redirects accepted since the core reset
7    reserved    RO     reads 0
==== =========== ====== ============================================================================

CTRL.MODE selects the history lengths: 0 and 3 follow the monitor, 1 forces short and 2 forces long. The monitor keeps counting while a mode is forced. STATUS.LONG gives the mode in use, in the same core cycle. Writes to read-only addresses are acknowledged and change nothing.

The core-side values change at fixed cycles. PREDICTIONS counts the request of cycle *n* from cycle *n* + 2, and REDIRECTS the redirect of cycle *R* from cycle *R* + 2. TRAININGS and MISPREDICTS count the resolution of cycle *T* from cycle *T* + 3. STATUS shows ``theta`` from cycle *T* + 2 and ``ac`` and LONG from cycle *T* + 3, as given under Training.

ID, CTRL and the reserved address are answered in the ``cfg_clk`` domain. STATUS and the counters live in the core domain, and a CTRL write must reach the core's copy of CTRL. Each of these uses one four-phase crossing to the core and back, so its acknowledge takes a few cycles of both clocks. A read of STATUS or a counter returns the value in the core cycle at which the core side takes the request. A CTRL write is acknowledged only after the core's copy has changed, and the new value is in force from that core cycle on.

While the core is in reset the core side takes no new request, so a read of STATUS or a counter and a write of CTRL wait until the reset ends. A transfer that the core side took before the reset completes, and a read then returns the value captured before the reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A table read and a training write to one row at one edge
     - The read returns the old contents (request of cycle *T* + 2)
   * - Two blocks in flight share an entry and both train
     - Each starts from the counters that it read, so the later resolution's write wins
   * - A queue write and a read of one entry at one edge
     - The read returns the entry as it was before the write
   * - Resolution and redirect in one cycle, same block
     - Both are served, the training as for the resolution alone and the repair as for the redirect alone
   * - Resolution and redirect in one cycle, different blocks
     - Both are served
   * - Redirects in back-to-back cycles
     - Each drops its five requests. The history ends as the later one restores it
   * - Request in the redirect's cycle *R*
     - Counted, inserts, then dropped with no response
   * - Request in cycle *R* + 1, *R* + 2 or *R* + 3
     - Hashes with the restored history and is answered normally
   * - Redirect or resolution for a block whose response has not left
     - Order is free for the queue, and is not used by the fetch target queue. The entry is read as it stands: a redirect sees the block's checkpoint from cycle *n* + 3 on and a resolution its fields from cycle *n* + 6 on, and otherwise the entry's earlier contents (for a redirect, the earlier block's checkpoint, with the limits given under Training)
   * - Redirect or resolution for an entry never written since reset
     - Ignored, except that the redirect still drops five requests
   * - Clear sweep against requests
     - Requests of cycles *A* to *A* + 128 are guess-only
   * - Clear sweep against resolutions
     - Resolutions of guess-only blocks are ignored, so none meets the sweep
   * - Mode switch with blocks in flight
     - Blocks keep the entries that they read, and train them. Requests from cycle *T* + 2 use the new mode
   * - Register access during the configuration reset
     - Not acknowledged. ``reg_req`` is sampled again after the reset as above
   * - Register access to the core during the core reset
     - Waits until the reset ends. One already taken completes with the value from before the reset

Throughput
----------

The block accepts one request and one resolution every cycle, whatever the redirect rate. A sustained run with a request and a resolution every cycle and a redirect in about 5% of cycles gives 1,000 predictions and 1,000 trainings per 1,000 cycles, counted by PREDICTIONS and TRAININGS. The trainings then come from blocks resolved one slot at a time, because the redirects drop and flush about a quarter of the blocks or more. Responses then number 1,000 per 1,000 cycles less five for each redirect, when redirects are at least five cycles apart.
