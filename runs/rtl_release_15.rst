Release 1.5 RTL, bench and faults
=================================

Release 1.5 is the RTL of 9e0836f. It mends one fault of release 1.4 in the
partition's slot arbiter, the one that age-probe15 found. This record gives
the bench case that shows the fault, the planted fault, and coverage and
mutants at both levels. Every run below was made on four cores (0 to 3, four
threads), on the sources of c38c97d unless a run names another commit. The
runs on release 1.4's RTL used a scratch copy of c38c97d with
``rtl/port/slot_arbiter.sv`` of 524470f.

Aging in a slot forced for a check
----------------------------------

In release 1.4 a free slot went to a register access first, then to aging
whenever a tick was pending (``take_aging``), and to a check only when none
was (``take_check``). The slot that ``force_slot`` asks for a starved check
(``check_waiting & check_starved``, once a sweep's checks have waited 4,095
cycles) was no exception. Forced slots come at most one per 5 cycles. With a
full port and an aging tick every 5 cycles or less, a tick was therefore
always pending when the slot came, aging took every forced slot and no held
leaf was ever released (age-probe15).

In release 1.5 a forced request made for a starved check is marked
(``check_reserved``), and the slot it makes goes to the check
(``check_slot``) unless a register access has waited 32 cycles
(``access_due``). When eight ticks are pending (``aging_due``) and a starved
check waits too, the requests alternate between them (``check_turn``), so
neither can take every forced slot.

The fast-aging case
-------------------

``+test=hold`` gains a fifth full-port case once the interval-16 case of port
1 is done. It runs on all four ports at once, first with an aging tick every
3 cycles, then every cycle and then every 5 cycles:

- every subscriber, class and port node of each port get committed rate
  m = 255, e = 15 and committed burst 255, and the subscriber, class and port
  node of the case's path credit 0,
- leaves 160, 161 and 162 on subscriber 6 get committed rate m = 255,
  e = 15, committed burst 8, committed credit -200,000 units and excess
  credit -16, so that they are in deficit for about 784 cycles and no other
  node is,
- ``AGE_INTERVAL`` is written, and the port gets a 64-byte descriptor on its
  three leaves in turn in every cycle that ``desc_ready`` is high, with
  ``desc_retry`` 1 only on a leaf's first frame after its release record.

The ports write their leaves in turn, each just before it fills. Aging is
stopped while a port writes them, because an aging visit between the two
words of a leaf would refill it from the old timestamp, which the model does
not follow. The credit is written with the timestamp of the write, not 0, so
that the deficit lasts 784 cycles from there. Leaves that earlier cases left
HELD are released first. ``CHECK_INTERVAL`` is held at 65,535 while their
credit is cleared and the new node rates are written, so that no sweep
releases one before the model takes the write at its acknowledge, and the
liveness check is off meanwhile. Each port then runs with ``CHECK_INTERVAL``
256 and no other HELD leaf.

Each port's case must meet these checks:

- every leaf is HELD 96 cycles into the case, after its first frame,
- every leaf is released and its retry frame is eligible within the bound
  below,
- with a tick every 4 cycles or less, adjacent leaves are released exactly
  10 cycles apart,
- a leaf without traffic (leaf 32) reads a timestamp no older than
  277 x 5 + 8 x ``AGE_INTERVAL`` + 500 cycles, with words that the model
  gives for that time,
- at least one forced slot per release, plus one per 8 x ``AGE_INTERVAL``
  cycles, as in the interval-16 case.

The bound is derived from the RTL as follows:

- the sweep that runs when the port fills ends within 256 steps, so the next
  one starts within max(``CHECK_INTERVAL``, 256) cycles,
- it reaches the leaves within 256 steps, one leaf per cycle,
- its checks wait 4,096 cycles before they force slots,
- with no register access on the port, a starved check then gets at least
  every other forced slot, which is 10 cycles a check,
- the release record, the retry frame at the leaf's next turn, its result and
  the 32-cycle polling step take at most 100 cycles.

This gives max(``CHECK_INTERVAL``, 256) + 256 + 4,096 + 10 x 3 + 100 =
4,738 cycles at an interval of 256. At 4 cycles or less the ticks outrun the
forced slots, so eight ticks stay pending and aging takes exactly the slot
between two checks. At 5 cycles the pending count can fall below eight, and
the spacing is printed but not checked. In bench16 every port released its
leaves within 4,320 cycles (polled every 32 cycles), adjacent leaves 10 cycles
apart at all three intervals, and leaf 32 read at most 1,260 cycles old
against 1,893.

.. code-block:: text

   INFO held leaves with an aging tick every 3 cycles: port 0 leaves released and sent again within 4320 cycles, first forced slot after 342, 674 in all
   INFO held leaves with an aging tick every 3 cycles: port 0 leaves 160 and 161 released 10 cycles apart
   INFO held leaves with an aging tick every 3 cycles: port 3 leaves released and sent again within 4320 cycles, first forced slot after 27, 859 in all
   INFO hold: 65394 descriptors (5766 green, 687 yellow, refused by level 56925/78/612/1326), 413 releases, 124168 cycles

The first forced slot of ports 0 to 2 comes after 325 to 675 cycles, since
aging stops while the later ports write their leaves.

On release 1.4's RTL (bench16-fail) ``hold`` failed with 12 errors, one for
each port at each interval, and the other eleven runs passed:

.. code-block:: text

   ERROR cycle 111517: held leaves with an aging tick every 3 cycles: 3 leaves of port 0 not released and sent again 4768 cycles into a full port, 763 forced slots
   ERROR cycle 118949: held leaves with an aging tick every 1 cycles: 3 leaves of port 3 not released and sent again 4768 cycles into a full port, 952 forced slots
   ERROR cycle 125373: held leaves with an aging tick every 5 cycles: 3 leaves of port 3 not released and sent again 4768 cycles into a full port, 945 forced slots
   BENCH FAIL hold: 12 errors, first: held leaves with an aging tick every 3 cycles: 3 leaves of port 0 not released and sent again 4768 cycles into a full port, 763 forced slots

The case first ran on port 0 alone (f1b05bd). mutants16a then drew three
survivors into ``for_check`` of ports 1, 2 and 3, which that case could not
reach, and the case now runs on every port.

Checks that changed with the priority
-------------------------------------

We changed only what release 1.5 makes untrue:

- The full-sweep bound of the liveness check took 10 cycles a starved check,
  since aging or an access could take one forced slot before it. Now aging
  takes at most one through the alternation, and a register access that has
  waited 32 cycles may take one more, since the next access waits 32 cycles
  again. A check thus takes at most 15 cycles, a full sweep 256 + 4,096 +
  15 x 256 = 8,192 cycles, and the full-port bound max(``CHECK_INTERVAL``,
  8,192) + 8,192 + 96 is 16,480 cycles at an interval of 256 (13,920 before).
- The free-slot bound (``CHECK_INTERVAL`` + 2 x 256 + 96) counted every cycle
  without a descriptor, including the forced slots that aging takes. Aging
  goes before a check in a free slot, so the count now leaves out one slot
  for each aging tick since the path recovered, and 15 more for the ticks
  that may be pending then. Before that change port 0's leaf 160 reached 759
  of the 864 free slots allowed before its release, and a case whose leaves
  recover just as the port fills would have failed on correct RTL.
- The comment of ``full_port_release`` no longer says that aging goes before
  the checks.

Every full-port case also checks now that its leaves are HELD after their
first frames. With aging running it reads a leaf without traffic, which the
interval-16 case of port 1 passes with a timestamp 2,046 cycles old against
5,060. ``check_aged_leaf`` takes its time at the read that gave the
timestamp, so that the other ports' reads do not count.

Each new check was seen to fail once in a scratch copy (checks16-probe, not
kept):

.. list-table::
   :header-rows: 1

   * - input
     - check that failed
   * - ``for_check`` without ``check_turn`` (checks take every forced slot)
     - spacing, 5 cycles at 3 and 1 on every port
   * - no aging in a forced slot
     - aged leaf, 6,163 cycles old on port 1 (interval 16), 21,071 on port 0
   * - no credit written for the case's leaves
     - leaves 160 to 162 not HELD after their first frames
   * - a check only in a reserved slot
     - free-slot bound, 903 free slots besides aging's on port 0
   * - release 1.4's ``slot_arbiter.sv``
     - release bound, as in bench16-fail

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4 RTL (bench16-fail)
     - release 1.5 RTL (bench16)
   * - ``hold``
     - fail, 12 errors
     - pass, 124,168 cycles (92,059 in bench16-base)
   * - other eleven runs
     - pass
     - pass
   * - ``port_desc_per_kcycle``
     - 1000
     - 1000
   * - latency (min and max)
     - 10 and 10
     - 10 and 10

``make bench`` passed 16 of 16 (bench16), with 28 s for the runs in all and
29 s with the build. Release 1.4's bench on 9e0836f gave 36 s earlier in the
session (bench16-base), so the figure follows the machine's load more than
the bench. ``hold`` took 6.6 s of its own.

Faults
------

``forced_check_to_aging`` takes the mend out again. It drops ``~check_slot``
from ``take_aging``, lets ``take_check`` have a reserved slot only when aging
does not take it, and drops the assertion that a reserved slot goes to the
check, which would otherwise fail first in the interval-16 case.
``check_open_slot_only`` no longer applied, because 9e0836f rewrote
``force_slot``, and the first faults run gave 12 of 13 with a patch error
(faults16a). It is now made against release 1.5's file and still drops the
starved check from ``force_slot``. ``signoff run signoff/shaper_top.toml
--only lock,design,faults`` then passed 13 of 13 (faults16, 328 s):

.. list-table::
   :header-rows: 1

   * - fault
     - runs that failed
   * - ``forced_check_to_aging``
     - ``hold``, 12 errors, as in bench16-fail
   * - ``check_open_slot_only``
     - ``hold``, 19 errors, port 1's leaves still HELD 16,512 cycles after their path recovered
   * - the other eleven
     - as in faults15

Coverage and mutants
--------------------

The top's checks ran with ``make coverage`` and ``make mutants``, the
partition's with ``signoff run signoff/shaper_port.toml --only
lock,design,coverage`` and ``--only mutants``. The partition's bench is the
same, watched at port 0.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.4
     - release 1.5 RTL, release 1.4's bench
     - release 1.5
   * - top lines
     - 100% (1,569 of 1,569)
     - 100% (1,580 of 1,580)
     - 100% (1,580 of 1,580), coverage16-top
   * - top branches
     - 100% (580 of 580)
     - 99.83% (585 of 586)
     - 100% (586 of 586)
   * - top mutants, all and control
     - 30 of 30 and 19 of 20
     - 
     - 30 of 30 and 19 of 20, mutants16-top, 476 s
   * - partition lines
     - 100% (1,011 of 1,011)
     - 100% (1,022 of 1,022)
     - 100% (1,022 of 1,022), coverage16-port
   * - partition branches
     - 100% (355 of 355)
     - 99.72% (360 of 361)
     - 100% (361 of 361)
   * - partition mutants, all and control
     - 29 of 30 and 18 of 20
     - 
     - 29 of 30 and 18 of 20, mutants16-port, 220 s

The middle column is coverage16-base, on 9e0836f. The branch that it misses
at both levels is the ``else`` of ``slot_arbiter.sv`` line 69, a cycle in
which the pending count's gate is open but the count neither rises nor falls.
The interval-16 case reached it under release 1.4's priority. Under release
1.5 the fast-aging case reaches it, since its ticks come faster than aging's
slots there.

With the case on port 0 alone the top's control draw caught 16 of 20
(mutants16a, at 0eff0be, 582 s). The three new survivors lay in
``slot_arbiter.sv`` line 189, ``for_check``:

.. code-block:: text

   note: survivor 101 (control): rtl/port/slot_arbiter.sv:189: '~aging_due | check_turn' inverted, in the logic of u_port1.u_arbiter.for_check
   note: survivor 108 (control): rtl/port/slot_arbiter.sv:189: 'check_due & ~access_due' stuck at 0, in the logic of u_port2.u_arbiter.for_check
   note: survivor 109 (control): rtl/port/slot_arbiter.sv:189: '~access_due' stuck at 0, in the logic of u_port3.u_arbiter.for_check

With the case on every port, mutants16-top catches all three in ``hold``. The
one survivor left is release 1.1's 90. The partition's survivors 16, 101 and
105 are release 1.1's, as in mutants15-port.

Model
-----

The models are transaction level. They run operations one after another in
slot order and choose no slot, so the new priority changes neither
``tb/shaper_model_pkg.sv``, ``model/shaper_model.py`` nor
``tests/test_model.py``. ``python3 -m pytest -q tests`` passes 244 tests
(pytest16).

Left open
---------

- The specification still says that aging outranks checks for a forced slot,
  so that a full port with an ``AGE_INTERVAL`` of 5 or less releases no leaf.
  That is release 1.4's behaviour.
- The 15 cycles a check of the full-port bound assume at most one register
  access in any 15 cycles. This holds for the bench's register master, which
  is the only one. No case sends register accesses to a port whose checks
  are starved at an interval of 5 or less, so the 15 are derived, not seen.
- The spacing check needs eight pending ticks throughout, so it runs only at
  a tick every 4 cycles or less. The case does not run at an interval of 2
  or 4.
- Aging stops for about 330 cycles (seven register writes) while each later
  port writes its leaves, so ports 0 to 2 run part of each interval's first
  1,200 cycles without ticks. Port 3 runs its whole case with aging.
- Not run: gate-level runs, and any layout or sign-off of release 1.5.
