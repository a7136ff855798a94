Bench against the mutant survivors
==================================

The partition's first whole sign-off run left nine mutants alive, and the
top's own draw four. We added checks to four existing bench runs and gave
the specification two sentences on memory BIST ("Memory BIST" in the
Skikda-SHP specification). The bench still has its twelve runs. Both mutant
draws were then repeated with ``signoff run ... --only mutants`` at commit
a32718e, and the bench itself with ``--only lock,design,bench``.

New checks
----------

- ``mbist``: ``bist_done`` rises exactly 2,568 cycles after ``bist_start``,
  for the first test and for the one with a second start. After a whole test
  and an ignored start, leaf 0 of every port reads 0 in its profile, word A
  and word B. A test stopped halfway through its third element,
  up(r1, w0), leaves zeros in leaf 0 and ones in leaf 200 of every port.
- ``hold``: port 0 sends 24 pairs of one-byte frames back to back on two
  leaves of subscriber 12, whose committed rate is 127.5 units a cycle, and
  the subscriber's credit is read back against the model.
- ``wake``: one eligible frame alone on port 0, with nothing else running on
  the north strip, and then its counters.

Leaf 255 is left out of the BIST read-back on purpose. Port 0 still keeps
the calibration descriptor's words for that leaf, and a register read takes
them over what the test left in the SRAM.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - before (all, control)
     - after (all, control)
     - caught now, by run
   * - ``shaper_port``
     - 26 of 30, 15 of 20
     - 28 of 30 (93.3%), 17 of 20 (85%)
     - 10, 13 and 96 by ``mbist``, 92 by ``hold``
   * - ``shaper_top``
     - 29 of 30, 17 of 20
     - 30 of 30 (100%), 17 of 20 (85%)
     - 26 by ``wake``

The "before" of the top is the draw at commit b9e1991, which already had the
new ``mbist`` and ``hold`` checks. The lines from the reports:

.. code-block:: text

   tb_port_mutants  PASS  mutants  2 of 2 items passed, 562 s
   tb_top_mutants   PASS  mutants  2 of 2 items passed, 1389 s
   tb_bench         PASS  bench    16 of 16 items passed, 82 s
                    note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow

The twelve runs simulate 2,529 us in all, against 2,505 us before: ``mbist``
grew from 106 to 129 us and ``wake`` from 27 to 28 us, and ``hold`` stays at
640 us because its new check runs beside port 2's longer sweep test. The
wall time rose from 36 to 44 s mostly because the machine was loaded, so
Verilator ran at 50 to 66 us per second against 57 to 74 before.

Survivors left
--------------

No row was added to the pending list, because both mutant checks pass and a
row under which nothing fails is not allowed there.

- Partition 16, 100 and 104 each lose the reset of a flop whose next value
  is itself held at reset (the mode synchronizer's second stage, the
  registered ``bist_fail`` and the link's beat counter). The top holds a
  partition's reset for at least three clock edges after any assertion, and
  its input stage keeps the partition clock gate open from reset on, so the
  flop reaches its reset value at the first edge. A probe of the
  ``core_reset`` run counted 10, 25 and 40 partition clock edges inside its
  three resets. Only at the partition's own pins, where a reset can come and
  go without a clock edge, do these mutants differ, and that is where the
  draw looks for a proof.
- Partition 17 keeps the engine reading address 0 after its last
  operation, and top 97 lets a second start clear an engine's ``fail`` while
  it runs. Neither writes a memory, so only a fault in an SRAM could show
  them. The bench may not reach inside the design, so it can't plant one.
- Partition 102 holds the profile SRAM's functional enable high. The
  macro's clock then runs every cycle, but the profile register samples the
  read data only in the cycle after a real read. The one other effect is in
  the cycles around a change of ``BIST_EN``, and a write reaches the macro
  there only if a core reset comes while ``bist_mode`` is high, which the
  specification does not cover.
- Top 90 clocks port 1's P6 write registers in every cycle. They are used
  only in cycles in which ``write_valid`` is high, and those loads are the
  same as before.
- Top 96 reads word B of port 2 in every cycle. An operation that does not
  read leaf state uses none of that data.

The last three change power only. The bench can't see a clock gate or an
SRAM enable without reaching inside the design, so they are argued here and
not tested.
