Release 1.4 RTL, bench and faults
=================================

Release 1.4 is the RTL of 424890a. It mends three faults of release 1.3, two
in the partition and one in the March engine that the partitions and the OAM
strips share. This record gives the bench cases that show each fault, the
planted faults, and coverage and mutants at both levels. Every run below was
made on six cores, on the sources of dd4070f unless a run names another commit.
The runs on release 1.3's RTL used a scratch copy of eff311e with the bench of
this record in ``tb/``.

Held leaves in a full port
--------------------------

A check took only an open slot (``take_check`` needs ``open_slot``), and a
forced slot was asked for only by a register access that had waited 32 cycles
or by eight pending aging ticks. A queue manager that offers a descriptor in
every cycle, refused frames included, therefore left the scanner waiting at
the first held leaf for as long as the descriptors came, and no leaf was ever
released.

In release 1.4 ``slot_arbiter.sv`` counts the cycles in which a check waits
without a slot (``check_wait``, 12 bits), and clears the count while no sweep
runs. Once it has reached 4,095, every check of that sweep raises
``force_slot``. A queue manager that keeps the port full thus loses no slot to
checks until a sweep's checks have waited 4,096 cycles, and the rest of that
sweep's held leaves are checked one forced slot apart. In a forced slot an
access goes first, then aging, then the check.

``+test=hold`` now keeps three ports full once their own cases are done, while
port 2 runs its 65,536-cycle sweep case, and a fourth case follows the run's
aging case. The run grows from 85,392 to 92,155 cycles:

- port 0, four leaves (120 to 123) with committed rate m = 255, e = 15,
  committed burst 8, committed credit -200,000 units and excess credit -16,
  every node on their path with credit 0, and a 64-byte descriptor on each in
  turn in every cycle, the input with which the fault was found,
- port 1, its port node in deficit for about 800 cycles (committed credit
  -200,000 units, no excess rate) and eight leaves with traffic, each refused
  frame offered again at its leaf's next turn,
- port 3, an open leaf whose eligible frames of 8 to 24 bytes take every other
  cycle, between those of three leaves held as on port 0,
- port 1 again, four leaves held as on port 0, with an aging tick every 16
  cycles.

In each case every held leaf must be released and send its retry frame within
the bound of a full port below plus 1,000 cycles. ``desc_ready`` may fall no
earlier than 4,096 cycles after the port filled in the first three cases, since aging is
stopped there and no register access is made until the leaves are sent again.
Each release must have taken a forced slot, and such a case may force no more
slots than it released leaves and found HELD already. In the fourth case the
aging ticks take forced slots of their own from about 130 cycles on, and go
before the checks. Two reads of the ``HELD`` and ``AWAIT`` bits then share
the forced slots with the checks.

Release liveness
~~~~~~~~~~~~~~~~

``sample_liveness`` in the bench counted a held leaf's wait only in free slots,
and every result of the leaf restarted it, so a port full of refused frames
could never fail it. It now also fails a leaf that stays HELD after its path
recovered for longer than the bound of a full port, counted in cycles, and a
refused frame restarts the wait only when it changes the leaf's hold state.
The bound is derived from the mended mechanism:

- a sweep steps over one leaf per cycle, and its checks wait 4,096 cycles in
  all before they force slots,
- a forced slot comes 5 cycles after the last one, and a register access or an
  aging tick may take one before each check, so a check takes at most
  10 cycles,
- a full sweep thus lasts at most 256 + 4,096 + 10 x 256 = 6,912 cycles,
- the sweep that has just passed the leaf may run its whole length, and the
  next one starts ``CHECK_INTERVAL`` after its start or at its end, whichever is
  later.

The bound is max(``CHECK_INTERVAL``, 6,912) + 6,912 + 96 cycles, which is
13,920 at the reset interval of 256. The 96 cycles are the sampling step and
the pipeline, as in the free-slot bound (``CHECK_INTERVAL`` + 2 x 256 + 96 free
slots), which stays.

On release 1.4 the four cases passed (bench15):

.. code-block:: text

   INFO port node in deficit: port 1 leaves released and sent again within 4320 cycles, first forced slot after 4253, 8 in all
   INFO held leaves beside an open one: port 3 leaves released and sent again within 4224 cycles, first forced slot after 4185, 3 in all
   INFO four held leaves: port 0 leaves released and sent again within 4448 cycles, first forced slot after 4232, 16 in all
   INFO held leaves with aging: port 1 leaves released and sent again within 4384 cycles, first forced slot after 132, 274 in all

Port 0 forced 16 slots, because leaves of its earlier level case were still
HELD when the port filled, and they were checked in the starved sweep too.

On release 1.3's RTL (bench15-fail) ``hold`` failed with 20 errors. Every
leaf of the first three cases, and leaf 8 of port 0's earlier case, stayed
HELD 13,952 cycles after its path recovered, and no slot was forced. In the
aging case the free-slot bound (``CHECK_INTERVAL`` 64 on port 1) caught the
first leaf, since every forced slot went to aging, and the run then reached
the error limit:

.. code-block:: text

   ERROR cycle 24064: hold port 1 leaf 130 still HELD 13952 cycles (0 free slots) after its path recovered (time 10082)
   ERROR cycle 24397: port node in deficit: 8 leaves of port 1 not released and sent again 14944 cycles into a full port, 0 forced slots
   ERROR cycle 25920: hold port 3 leaf 61 still HELD 13952 cycles (0 free slots) after its path recovered (time 11938)
   ERROR cycle 26581: held leaves beside an open one: 3 leaves of port 3 not released and sent again 14944 cycles into a full port, 0 forced slots
   ERROR cycle 27648: hold port 0 leaf 120 still HELD 13952 cycles (0 free slots) after its path recovered (time 13666)
   ERROR cycle 28213: four held leaves: 4 leaves of port 0 not released and sent again 14944 cycles into a full port, 0 forced slots
   ERROR cycle 98784: hold port 1 leaf 150 still HELD 10784 cycles (674 free slots) after its path recovered (time 87970)
   BENCH FAIL hold: 20 errors, first: hold port 1 leaf 130 still HELD 13952 cycles (0 free slots) after its path recovered (time 10082)

Throughput
~~~~~~~~~~

The ``saturate`` run keeps all four ports full for about 3,060 cycles, which
is less than the 4,096 cycles of waiting, so no slot is forced there. Its
figure stays at ``port_desc_per_kcycle`` 1000 and the latency at 10 cycles
(minimum and maximum) in bench15, so the goal of at least 1,000 descriptors
per 1,000 cycles is still met.

Words after a whole memory BIST
-------------------------------

The write history in ``leaf_state.sv`` shifted only on a functional write and
was cleared only by ``rst_n``. BIST rewrote the SRAMs behind it, and a later
read, check or descriptor of one of the last leaves written took the history
entry over the SRAM's zero word, both in the P1 timestamp select and in the P4
operand select. In release 1.4 the history is emptied in every cycle of
``memory_hold``, and the P1 select predicts the empty history.

``+test=mbist`` now writes, 60 idle cycles before its first whole test:

- leaves 1 to 4 of port 2 by descriptors, leaf 2 with no rate and credit
  -500,000 units, so that it is HELD,
- word A of leaf 7 of port 3 by a register write (0x003e007d), and both
  counters of its leaf 8,
- leaf 20 of ports 0 and 1, whose frames and captures the counter pair cases
  make just before.

After the test and before any core reset it reads word A, word B and the low
profile of those leaves, and their frame and byte counters, against the
model's 0. Leaf 2 must then be released, since credit 0 is no deficit, and a
descriptor on each leaf (the retry frame on leaf 2) and a read of its words
follow. The second whole test, with the ignored start, now also reads back
port 2's leaves 1 to 4, which those descriptors wrote last. The test stopped
in its third element reads leaf 255 as well, which the bench of release 1.3
left out because port 0's history kept the calibration's words for it.

On release 1.3's RTL (bench15-fail) every one of those leaf words returned
its old value, the liveness check saw leaf 2 stay HELD, and the run reached
the error limit there:

.. code-block:: text

   ERROR cycle 17337: mbist read 0x8214 (port 0 leaf 20 word A): got 0x2b6130de, expected 0x00000000
   ERROR cycle 17769: mbist read 0xc201 (port 2 leaf 1 word A): got 0x7a257a65, expected 0x00000000
   ERROR cycle 17856: mbist port 2 leaf 2 still HELD 896 cycles (896 free slots) after its path recovered (time 4765)
   ERROR cycle 17913: mbist read 0xe207 (port 3 leaf 7 word A): got 0x003e007d, expected 0x00000000
   ERROR cycle 19764: port 2 leaf 2 still HELD after memory BIST left it credit 0

The counters read 0 on release 1.3's RTL as well, in an earlier run of the
same cases with the stopped tests placed last (not kept), so the strips keep
nothing of their words past a whole test.

A false bist_fail after a stopped test
--------------------------------------

A fall of the synchronized mode stopped the engine's sequencer but left its
read check pipeline (``read_stage``, ``expect_valid``, ``expect_data``) as it
was. When the last operation was a read, ``expect_valid`` stayed 1 behind the
closed engine clock gate. Functional reads then loaded the registers that the
engine compares, and on the next entry to mbist the first engine edge set
``fail``. In release 1.4 ``mbist_march.sv`` clears the pipeline while the
synchronized mode is low.

``+test=mbist`` now starts with six tests stopped by a fall of ``bist_mode``
643 + 269 k cycles after the rise of ``bist_start`` (k = 0 to 5, so 643 to
1,988, odd and even). In each 40-cycle func gap ports 0 and 1 take a
descriptor in every cycle, port 2 checks three leaves that a subscriber with
no rate keeps HELD (``CHECK_INTERVAL`` 16), and port 3 reads an OAM counter.
``bist_mode`` then stays high for 100 cycles without ``bist_start``, in which
``bist_fail`` and ``bist_done`` must stay 0, and the next test starts from
there. A whole test must then pass with ``bist_fail`` 0, and a core reset
follows. The words that a stopped test leaves are not modelled, so the bench
checks no result against the model from the first stop to that core reset.

On release 1.3's RTL (bench15-fail) five of the six stops raised
``bist_fail`` 5 or 6 cycles into mbist, all but the stop at 1,719 cycles, and
the whole test after them passed:

.. code-block:: text

   ERROR cycle 1897: bist_fail 1 bist_done 0 6 cycles into mbist without bist_start, after a test stopped 643 cycles after bist_start
   ERROR cycle 2880: bist_fail 1 bist_done 0 5 cycles into mbist without bist_start, after a test stopped 912 cycles after bist_start
   ERROR cycle 4132: bist_fail 1 bist_done 0 6 cycles into mbist without bist_start, after a test stopped 1181 cycles after bist_start
   ERROR cycle 5651: bist_fail 1 bist_done 0 5 cycles into mbist without bist_start, after a test stopped 1450 cycles after bist_start
   ERROR cycle 9592: bist_fail 1 bist_done 0 5 cycles into mbist without bist_start, after a test stopped 1988 cycles after bist_start
   INFO memory BIST done after 2568 cycles, bist_fail 0

The stopped tests come first in the run, so the 20 errors of ``mbist`` on
release 1.3 are these five and fifteen from the cases after the first whole
test.

Model
-----

Both models gain ``memory_test()``, which sets every profile, leaf word and
counter word to 0 and releases the captures, while the upper nodes, the hold
states and ``CHECK_INTERVAL`` keep their values. The bench calls it at each
whole test's ``bist_done``, which replaces the counter reset that the pair
cases made by hand. ``tests/test_model.py`` reads zero words and counters
after it, and a check and a retry frame on a leaf held before it find credit
0. ``python3 -m pytest -q tests`` passes 244 tests (pytest15, at 9ba2608, whose
model and tests are those of dd4070f).

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3 RTL (bench15-fail)
     - release 1.4 RTL (bench15)
   * - ``hold``
     - fail, 20 errors (fault 1)
     - pass, 92,155 cycles (85,392 before)
   * - ``mbist``
     - fail, 20 errors (faults 3 and 2)
     - pass, 36,963 cycles (20,595 before)
   * - other ten runs
     - pass
     - pass
   * - ``port_desc_per_kcycle``
     - 1000
     - 1000
   * - latency (min and max)
     - 10 and 10
     - 10 and 10

``make bench`` passed 16 of 16 (bench15, 52 s with the build). Its note gives
40 s for the runs in all, which is the figure above which gates and mutants
are slow. Release 1.3's bench gave 41 s on the same cores earlier in the day
(bench15-base), and the figure moves with the machine's load. Run one after
another on one core of the idle machine, bench15's twelve runs took 33.6 s, of
which ``hold`` took 6.9 s and ``mbist`` 2.8 s.

Faults
------

Three ``[[fault]]`` entries in ``signoff/shaper_top.toml`` each take one mend
out of ``rtl/`` again: ``check_open_slot_only`` drops the starved check from
``force_slot``, ``history_kept_in_bist`` restores release 1.3's
``leaf_state.sv`` and ``compare_kept_on_stop`` restores its
``mbist_march.sv``. ``signoff run signoff/shaper_top.toml --only faults``
passed 12 of 12 (faults15, 386 s):

.. list-table::
   :header-rows: 1

   * - fault
     - runs that failed
   * - ``check_open_slot_only``
     - ``hold``, 20 errors, as in bench15-fail
   * - ``history_kept_in_bist``
     - ``mbist``, 20 errors, leaf 20's words first
   * - ``compare_kept_on_stop``
     - ``mbist``, 5 errors, the stops at 643, 912, 1,181, 1,450 and 1,988 cycles
   * - the nine of release 1.3
     - as in faults14

Coverage and mutants
--------------------

The top's checks ran with ``make coverage`` and ``make mutants``, the
partition's with ``signoff run signoff/shaper_port.toml --only
lock,design,coverage`` and ``--only mutants``.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
   * - top lines
     - 100% (1,554 of 1,554)
     - 100% (1,569 of 1,569), coverage15-top
   * - top branches
     - 99.83% (572 of 573)
     - 100% (580 of 580)
   * - top mutants, all and control
     - 30 of 30 and 19 of 20
     - 30 of 30 and 19 of 20, mutants15-top, 513 s
   * - partition lines
     - 100% (996 of 996)
     - 100% (1,011 of 1,011), coverage15-port
   * - partition branches
     - 99.71% (347 of 348)
     - 100% (355 of 355)
   * - partition mutants, all and control
     - 29 of 30 and 18 of 20
     - 29 of 30 and 18 of 20, mutants15-port, 245 s

The 15 new lines and 7 new branches at each level are the check count, the
history's clear and the compare pipeline's clear, and the bench reaches all of
them. The branch that release 1.1 left, the ``else`` of ``slot_arbiter.sv``
line 69 (line 68 before the new port), is now reached too. It is a cycle in
which the pending count's gate is open but the count neither rises nor falls
(a tick together with an aging slot, or a tick at 15 pending), and the aging
case under a full port reaches it.

.. code-block:: text

   shaper_top   PASS  mutants  2 of 2 items passed, 513 s
                note: survivor 90 (control): rtl/port/leaf_state.sv:79: u_port1.u_leaf_state.u_write_gate.enable stuck at 1
   shaper_port  PASS  mutants  2 of 2 items passed, 245 s
                note: survivor 16 (all): rtl/lib/sync_2ff.sv:14: u_bist.u_mode_sync.stage2 is never reset
                note: survivor 101 (control): rtl/port/port_bist.sv:59: u_bist.bist_fail is never reset
                note: survivor 105 (control): rtl/lib/cfg_link_target.sv:49: u_config.u_link.beat_count is never reset

There is no new survivor. The four are release 1.1's, with the partition's
control survivors renumbered from 100 and 104 by the new draw. No mutant fell
in the new check count, so it is tried by ``check_open_slot_only`` and the
forced-slot counts of the hold cases.

Left open
---------

- The bound's 10 cycles per check assume an aging interval of 10 cycles or
  more under a full port. Below that aging takes a growing share of the forced
  slots, because it goes first. In a scratch copy of the bench whose aging case
  ran at ``AGE_INTERVAL`` 4 and 5 (age-probe15, not kept), no leaf was released
  in 14,944 cycles, and all of about 2,980 forced slots went to aging. At 8 the
  leaves were released within 4,448 cycles. The specification gives no lower
  limit for the interval, so at 5 cycles or less a full port still never
  releases a held leaf on release 1.4's RTL.
- The free-slot bound counts the cycles in which ``desc_ready`` is low, and
  those that aging takes are no free slots for the checks. It holds at an
  aging interval of 8 or more in the runs above.
- The bench is built with 16 subscribers only. The first fault was also seen
  with 32, and nothing in its mend depends on the count.
- Not run: gate-level runs, and any layout or sign-off of release 1.4.
