Sylhet-BPU revision 2
=====================

Revision 2 of Sylhet-BPU makes two changes to the released block. With ``CTRL.MODE`` = 3 the predictor holds back its answer for a weak slot and lets the fetch unit's guess stand, and after a configuration reset the core side of the register channel takes no transfer until it has seen the request low. ``sylhet_bpu_metal`` makes both in metal only, on the released database, from the spare cells that the base carries. Everything that ``interface.rst`` specifies holds for revision 2 as well, except the points below. Nothing else changes at the ports, in the registers or in the timing of any response.

Identification
--------------

``ID`` reads ``0x5342_02NN`` (``0x5342_020D`` with 13 tables). The byte above ``NUM_TABLES`` is the revision, 1 for the base and 2 here, so software can tell whether mode 3 holds weak slots.

========== ===================== ===============
Address    Base                  Revision 2
========== ===================== ===============
0 (ID)     ``0x5342_010D``       ``0x5342_020D``
1 (CTRL)   MODE 3 acts as MODE 0 MODE 3 holds weak slots
========== ===================== ===============

CTRL.MODE
---------

======= ======================== =====================
MODE    History lengths          Weak slots
======= ======================== =====================
0       follow the monitor       answered as predicted
1       forced short             answered as predicted
2       forced long              answered as predicted
3       follow the monitor       held
======= ======================== =====================

The history lengths, the monitor, STATUS.LONG and the reset value (0) are as in the base.

Held slots
----------

Let ``hold_mode`` be 1 when the core's copy of ``CTRL.MODE`` is 3 in cycle *n* + 4 of a request of cycle *n*. This is the cycle in which ``theta`` is taken. Slot *s* of a block that is not guess-only is *held* when ``hold_s = hold_mode & cond_s & weak_s`` is 1, where ``weak_s`` is ``|sum_s| <= theta`` as in the base.

A held slot is answered as if the predictor agreed with the guess. The direction used in the answer is

- ``adir_s = hold_s ? guess_s : dir_s``

and the response follows the base's equations with ``adir_s`` in place of ``dir_s``:

- ``pred_s = cond_s ? adir_s : guess_s``
- ``rsp_taken[0] = pred_0`` and ``rsp_taken[1] = pred_1 & ~pred_0``
- ``rsp_override[0] = cond_0 & (adir_0 != guess_0)``
- ``rsp_override[1] = cond_1 & (adir_1 != guess_1) & ~pred_0``
- ``rsp_weak = (cond_0 & weak_0) | (cond_1 & weak_1 & ~pred_0)``

So a held slot never overrides, ``rsp_taken`` follows the guess for it, and ``rsp_weak`` still reports it. When slot 0 is held and its guess differs from ``dir_0``, ``pred_0`` changes, and with it the ``~pred_0`` terms of slot 1: slot 1 may then be reached (or no longer reached), and its ``rsp_taken[1]``, ``rsp_override[1]`` and its part of ``rsp_weak`` follow the new ``pred_0``. A guess-only block is answered as in the base (``pred_s = guess_s``, no override, ``rsp_weak`` = 0) whatever the mode.

What the block stores for training is unchanged: the entries and counters it read, ``dir_s`` and ``weak_s``. The hold never reaches the tables, ``theta``, ``tc``, the monitor or the event counters. The same traffic therefore trains the tables in mode 3 exactly as in mode 0, and PREDICTIONS, TRAININGS, MISPREDICTS and REDIRECTS count the same. Throughput is that of the base.

Cycles at which CTRL is taken
-----------------------------

A request of cycle *n* takes CTRL.PREDICT and the history lengths in cycle *n* + 1, and the hold in cycle *n* + 4. A CTRL write is in force in the core from the cycle in which the core's copy changes. When that copy changes at edge *k*:

========================== ======================== ===============
Request cycle              PREDICT and lengths      Hold
========================== ======================== ===============
*k* - 5 or earlier         old                      old
*k* - 4 to *k* - 2         old                      new
*k* - 1 or later           new                      new
========================== ======================== ===============

The three requests of cycles *k* - 4 to *k* - 2 are predicted with a mix that neither value of CTRL gives alone. Two examples:

- From PREDICT = 1, MODE = 3 to PREDICT = 0, MODE = 0: these requests are predicted (old PREDICT) and not held (new MODE), so a weak slot among them can override.
- From PREDICT = 1, MODE = 1 to MODE = 3: these requests use forced-short lengths and are held when weak.

The window also applies when a configuration reset returns the core's copy to the default (MODE = 0): *k* is then the edge at which the copy takes the default (see Reset in ``interface.rst``).

Requests that meet
------------------

These rows add to the base's table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - CTRL write against requests in flight, the core's copy changing at edge *k*
     - Requests of cycles *k* - 4 to *k* - 2 take the old PREDICT and lengths with the new hold, as in the table above
   * - MODE = 3 with PREDICT = 0
     - Every block is guess-only and is answered with its guess, no override and ``rsp_weak`` = 0. Nothing is held
   * - MODE = 3 in the clear window after a core reset
     - Requests of cycles *A* to *A* + 128 are guess-only and nothing is held. From cycle *A* + 129 every counter reads 0, so ``|sum_s|`` is ``NUM_TABLES`` and a slot is held whenever ``theta`` is at least that
   * - Core reset alone while MODE = 3
     - CTRL keeps MODE = 3. The reset drops the requests in flight as in the base, and the first predicted request after it (cycle *A* + 129) is held when weak
   * - Configuration reset alone while MODE = 3
     - Prediction goes on. The core's copy returns to MODE = 0 at an edge *k* as in the base, and requests take the hold as the window above gives. The first request whose cycle *n* + 4 falls at or after *k* is not held

Configuration reset during a transfer
-------------------------------------

A configuration reset of one ``cfg_clk`` cycle drops the channel's request at the ``cfg_clk`` edge at which the reset ends, and the request and the reset reach ``clk`` through separate two-flop synchronizers, which can pass the two falls on different ``clk`` edges. Revision 2 sets a flag (``core_wait``) with the synchronized reset and clears it once the synchronized request is low, and the core side takes no transfer while the flag is set. A CTRL write that the reset cut short therefore never lands after the default, and the core's copy of CTRL holds the default as Reset in ``interface.rst`` gives, at every phase of the two clocks. The flag clears before the request of the default CTRL arrives while ``clk`` runs at least one ninth as fast as ``cfg_clk``.

The base has no such flag. When its request synchronizer passes the fall one ``clk`` edge after the reset synchronizer, the cut write lands after the default and stays until the configuration side's own re-send of the default lands. A reset of two or more ``cfg_clk`` cycles is not affected in either, because the request then falls a whole ``cfg_clk`` cycle before the reset ends.
