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

Second round: faulty SRAMs and their pin rules
----------------------------------------------

Eight mutants were left after the first round. Five of them show only at the
SRAMs, as a memory that reads wrong or as an access that nothing uses, and the
kit's SRAM model offers neither. The bench now brings its own model of both
macros (``tb/sram_models.sv``), which the ``[[macro]]`` entries of both
sign-off configurations name, so that every simulation of sign-off (bench,
coverage, mutants, gate-level runs and power) takes it in place of the kit's.
At the pins it behaves as the kit's model does: ``BIST_EN`` selects every pin
of a port, a write takes the bit mask, and the read data holds until the next
read. This was at first only argued here; ``make sram-model-compare`` now
tests it against the kit's model on random pin traffic ("Against the kit's
model" below). In addition it:

- returns chosen bits set on every read of one address, in each memory whose
  instance name contains a given text, for as long as a bench run asks,
- counts every access of every SRAM,
- reports an access at the clock edge that changes ``BIST_EN`` or at the edge
  after it, since every enable must be low in the cycle before and the cycle
  after ("Memory BIST" in the Skikda-SHP specification).

The fault and the counts live in a package of the model's file, not of the
bench, because sign-off's design check elaborates the RTL with the macro
models but without the bench. The bench sets the fault and reads the counts
through that package and still reaches nothing inside the design.

Against the kit's model
~~~~~~~~~~~~~~~~~~~~~~~

``make sram-model-compare`` (``tb/sram_model_compare.sv`` with
``scripts/sram_model_compare.py``, in ``make ci``) runs, for each of the two
macros, the kit's model beside the bench's and compares them at the pins. The
kit's side is the kit's wrapper (``RM_IHPSG13_2P_256x32_c2_bm_bist.v``,
``RM_IHPSG13_1P_256x64_c2_bm_bist.v``), copied into the build folder with only
its module's name changed to ``kit_<macro>`` so that both can be elaborated
together, with the kit's core models read where they are. The bench's side is
``tb/sram_models.sv`` as sign-off reads it, with its package; its faults and
its own pin-rule check stay off. The simulator is the project's
(``SIMULATE`` in ``tools/checks.mk``, specify blocks off as in every project
simulation). Both models get the same pins in every cycle, with ``A_DLY`` and
``B_DLY`` at 1, and every data output is compared at every falling clock
edge, so the read data and the data held between reads alike.

The traffic, seed 1, 4,000 cycles of each macro (both in the same run):

- Pins change only at the falling edge. Each port's functional and BIST pins
  have their own clock, gated from one clock while it is low: the selected
  clock runs in about 7 of 8 cycles and the other one in half of them, and the
  pins that ``BIST_EN`` does not select are random, their enable included.
- Both ports of the 2P at once: port B read the word that port A wrote at the
  same edge 320 times, and another word 689 times; port B also writes and
  port A also reads.
- Bit masks of all ones, none, random, byte lanes, one bit and all but one:
  2,394 writes of the 2P (1,112 under a partial mask) and 1,453 of the 1P
  (778), write-through (``WEN`` and ``REN`` together), ``MEN`` alone, and
  enables high with the clock stopped.
- 615 reads of the word written at the edge before; the others read words
  written earlier or any word. The first 256 cycles fill words 0 to 239
  through port A with the whole mask; words 240 to 255 stay unknown until
  written.
- ``BIST_EN`` changed 41 and 38 times on ports A and B of the 2P (alone or
  together) and 70 times on the 1P, and 349, 1,043 and 741 reads went through
  the BIST pins. It changes only at a falling edge with every memory enable of
  the macro (functional and BIST, both ports of the 2P) low at the two rising
  edges before and the two after. That keeps the datasheet's rule, every
  enable low in the cycle before and the cycle after a change (the comment of
  ``tb/sram_models.sv``, "Memory BIST" in the Skikda-SHP specification),
  however "cycle" is read; the kit's model itself checks nothing there. An
  access within two edges of a change counts as a rule break and fails the
  run, so that the traffic is seen to keep the rule. None was counted.

X rule: a bit that the kit's model gives as 0 or 1 must be the same in the
bench's model, and an X or Z there is a mismatch. A bit that the kit's model
gives as X or Z must be X or Z in the bench's model too; a known value there
counts as a hidden X and fails the run like a mismatch, since the bench would
make a read look good that the kit leaves unknown. A read counts as compared
when all its bits are known in the kit's model. A read with X bits from the
kit (words never written, or written only under part of a mask) is counted
apart, and its known bits are still compared. The run fails on any mismatch,
hidden X or rule break, and when no read was compared.

.. list-table::
   :header-rows: 1

   * - macro
     - cycles
     - reads compared
     - reads with X from the kit
     - mismatches
     - hidden X
   * - 2P 256x32
     - 4,000 (both ports)
     - 2,870
     - 103
     - 0
     - 0
   * - 1P 256x64
     - 4,000
     - 1,543
     - 27
     - 0
     - 0

Every output was compared in all 12,000 port cycles. The comparison found no
mismatch, so the bench's model was not changed. The simulation took 0.9 s and
the target 2.2 s on two cores. Seeds 1 to 30 all passed, and seed 7 over
100,000 cycles compared 113,599 reads without a mismatch in 12 s.

.. code-block:: text

   MEMORY 2P 256x32: 4000 cycles, 2870 reads compared, 103 reads with X from the kit, 0 mismatches, 0 hidden X, 0 rule breaks
   MEMORY 1P 256x64: 4000 cycles, 1543 reads compared, 27 reads with X from the kit, 0 mismatches, 0 hidden X, 0 rule breaks
   PASS SRAM models against the kit's: SRAM MODEL COMPARE PASS seed 1: 4000 cycles a memory, 4413 reads compared, 0 mismatches, 0 hidden X, 0 rule breaks, 0.9 s

The comparison was seen to fail on two planted differences, each in a copy of
the bench's model in the build folder (``SRAM_COMPARE_PLANT``;
``tb/sram_models.sv`` stays as it is). With ``mask`` a write takes bit 0
whatever the mask says; with ``flip`` a read of address 165 returns bit 0
inverted. Both ended with exit 1 from the simulator and exit 2 from make:

.. code-block:: text

   SRAM_COMPARE_PLANT=mask
   MISMATCH cycle 24 2P port B read of address 244 at cycle 24: kit 00000000xxxxxxxx bench 00000000xxxxxxxX (0 bits differ, 1 X of the kit known)
   MISMATCH cycle 84 2P port B read of address 88 at cycle 84: kit 0000000083f73bed bench 0000000083f73bec (1 bits differ, 0 X of the kit known)
   MEMORY 2P 256x32: 4000 cycles, 2870 reads compared, 103 reads with X from the kit, 1490 mismatches, 26 hidden X, 0 rule breaks
   MEMORY 1P 256x64: 4000 cycles, 1543 reads compared, 27 reads with X from the kit, 780 mismatches, 10 hidden X, 0 rule breaks
   FAIL SRAM models against the kit's (planted mask): SRAM MODEL COMPARE FAIL seed 1: 4000 cycles a memory, 4413 reads compared, 2270 mismatches, 36 hidden X, 0 rule breaks; the simulation ended with 1, 1.0 s, see build/checks/sram_model_compare.mask/sim.log

   SRAM_COMPARE_PLANT=flip
   MISMATCH cycle 167 2P port B read of address 165 at cycle 167: kit 0000000061d8dfd9 bench 0000000061d8dfd8 (1 bits differ, 0 X of the kit known)
   MISMATCH cycle 168 2P port B data held from the read of address 165 at cycle 167: kit 0000000061d8dfd9 bench 0000000061d8dfd8 (1 bits differ, 0 X of the kit known)
   MEMORY 2P 256x32: 4000 cycles, 2870 reads compared, 103 reads with X from the kit, 38 mismatches, 0 hidden X, 0 rule breaks
   MEMORY 1P 256x64: 4000 cycles, 1543 reads compared, 27 reads with X from the kit, 7 mismatches, 0 hidden X, 0 rule breaks
   FAIL SRAM models against the kit's (planted flip): SRAM MODEL COMPARE FAIL seed 1: 4000 cycles a memory, 4413 reads compared, 45 mismatches, 0 hidden X, 0 rule breaks; the simulation ended with 1, 0.8 s, see build/checks/sram_model_compare.flip/sim.log

``tests/test_sram_model_compare.py`` runs the target on the bench's model
(pass), on both plants (fail) and with no cycle (fail, no read compared), in
3 s. Eight more changes of a copy, tried by hand and not kept, failed with
2,043 to 8,132 mismatches each: the clock, the mask, the address or the enable
not switched by ``BIST_EN``, write-through that returns the old word or
nothing, a read without the enable and a read without ``REN``. A tried run
that kept the enables high around the changes of ``BIST_EN`` counted 423 rule
breaks and no mismatch.

The comparison does not cover:

- timing: setup, hold, clock-to-output delays and pulse widths, since the
  pins change at the falling edge and the specify blocks are off, as in every
  project simulation;
- the kit model's behaviour on timing violations and on X or Z at its input
  pins: its notifier drives nothing in the core model, no timing check runs,
  and the traffic drives only 0 and 1;
- power pins, which neither model has, and ``A_DLY``/``B_DLY`` at 0;
- two writes of one address at one edge, which the kit's model settles only
  by the order of its two port processes, changes of ``BIST_EN`` against the
  rule, and a switch of the clock mux while a clock is high;
- the bench model's additions, its faults and its rule check, which
  ``tests/test_sram_models.py`` tests.

Sign-off's other checks that simulate were run with the new model on the
layouts of the last clean sign-off, and agree with that run:

.. list-table::
   :header-rows: 1

   * - check
     - ``shaper_port``
     - ``shaper_top``
   * - ``macros``
     - PASS, 11 of 11
     - PASS, 11 of 11
   * - ``gatesim`` (both netlists, four starts)
     - PASS, 24 of 24, 689 s
     - PASS, 24 of 24, 312 s
   * - ``power`` in a bench run's window
     - 13.47 mW in ``one_port`` (13.47 before)
     - 14.239 mW in ``workload``, partitions at 1 mW (14.24 before)

New checks
~~~~~~~~~~

- ``mbist``: for 20 cycles after ``bist_done`` every SRAM reads bit 0 of
  address 0 as 1. No SRAM may be accessed in that time, and ``bist_fail``
  must stay low.
- ``mbist``: in the test with a second start, the two counter SRAMs of port 0
  read bit 0 of address 5 as 1 until just before the second rise of
  ``bist_start``. ``bist_done`` must still rise 2,568 cycles after the first
  rise, with ``bist_fail`` high, and both must stay high at the rise of
  ``bist_start`` that follows.
- ``idle``: at the end of the run, port 2 holds leaf 9 (no rate, credit
  -16) with aging stopped and ``CHECK_INTERVAL`` at 65,535. The held leaf
  keeps the partition's clock running ("Clock gating"), but no operation is
  due, so no SRAM may be accessed in the next 300 cycles.
- every run: the model's rule on the enables around ``BIST_EN``.

The ``one_port`` run got no check. Its three idle partitions are gated off
at the top, so none of these mutants can act there, and the access count is
one figure for the whole chip, which port 0's traffic keeps busy.

Note that ``bist_fail`` does not wait for ``bist_done``. The top registers
the OR of the engines' fail flags in every cycle, so the pin rises a few
cycles after the first read that differs, about 2,300 cycles before
``bist_done`` in the new test. The specification says that ``bist_fail``
rises with ``bist_done``. The bench checks ``bist_fail`` from ``bist_done``
on, and the wording of the specification has to be settled, since the RTL is
frozen.

Results
~~~~~~~

Both draws were repeated with ``signoff run ... --only mutants`` at commit
04954ec. The "before" column is the last clean sign-off of both levels.

.. list-table::
   :header-rows: 1

   * - level
     - before (all, control)
     - after (all, control)
     - caught now, by run
   * - ``shaper_port``
     - 28 of 30 (93.3%), 17 of 20 (85%)
     - 29 of 30 (96.7%), 18 of 20 (90%)
     - 17 by ``mbist``, 102 by ``idle``
   * - ``shaper_top``
     - 30 of 30 (100%), 17 of 20 (85%)
     - 30 of 30 (100%), 19 of 20 (95%)
     - 96 by ``idle``, 97 by ``mbist``

The lines from the reports:

.. code-block:: text

   shaper_port  PASS  mutants   2 of 2 items passed, 354 s
                all      96.667 % (at least 85), 29 of 30 caught
                control  90 % (at least 70), 18 of 20 caught
   shaper_top   PASS  mutants   2 of 2 items passed, 865 s
                all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
                control  95 % (at least 70), 19 of 20 caught
   shaper_top   PASS  bench     16 of 16 items passed, 78 s
   shaper_top   PASS  coverage  3 of 3 items passed, 76 s
                lines    100 % (at least 90), 1540 of 1540 covered
                branches 99.824 % (at least 90), 568 of 569 covered; not rtl/port/slot_arbiter.sv:68 (else)

Each new check was seen to fail on a mutant:

.. code-block:: text

   partition 17, mbist:  ERROR cycle 3299: 240 SRAM accesses in the 20 cycles after bist_done
                         ERROR cycle 3299: bist_fail rose after bist_done, when every SRAM turned faulty at address 0
   top 97, mbist:        ERROR cycle 5891: bist_fail low at bist_done after a faulty read and a second start
                         ERROR cycle 5896: bist_done 1 bist_fail 0 at a rise of bist_start after the test was done
   top 96, idle:         ERROR cycle 11621: 600 SRAM accesses in 300 cycles with only a held leaf on port 2
   partition 102, idle:  ERROR cycle 11621: 972 SRAM accesses in 300 cycles with only a held leaf on port 2

The draw names one run for each mutant, and 102 failed ``idle`` there
first. The rule on the enables around ``BIST_EN`` was seen to fail on a copy
of the RTL with the profile SRAM's enable tied high, as in mutant 102. Its
``mbist`` run counted 12 violations, one in each partition at the edge that
raises ``BIST_EN`` in each of the three tests:

.. code-block:: text

   ERROR cycle 707: 4 SRAM pin rule violations so far, first: shaper_tb.dut.u_port0.u_leaf_state.u_profile.u_macro.u_model port 0 accessed in the cycle before BIST_EN changed

The other half of the rule, an access at the edge after a change, does not
act in that copy, because the partitions' clocks stop when ``bist_mode``
falls. ``tests/test_sram_models.py`` drives both models at their pins and
sees both halves fail, a fault read in its scope and not outside it, the
bit mask and the held read data.

Coverage of lines reached 100% (99.87% before), because a read that differs
now reaches the engines' fail branch (``mbist_march`` lines 171 and 172).
The mutant draws took 865 s at the top and 354 s at the partition on three
cores.

The twelve runs simulate 2,533 us in all, against 2,529 us before. ``idle``
grew from 83 to 87 us, and ``mbist`` stays at 129 us because its faults ride
on the tests that it already ran. Sign-off timed the runs at 36.9 s together
(39.3 s in the clean run), under the 40 s above which it warns that gate-level
runs and mutants get slow. The bench check took 78 s with the build.

Survivors left
~~~~~~~~~~~~~~

- Partition 16, 100 and 104 (lost resets of the mode synchronizer's second
  stage, the registered ``bist_fail`` and the link's beat counter) stay. The
  partition's draw mutates all four copies and runs the top's bench, with the
  partition instance at ``dut.u_port0``. There the reset at the partition's
  pins comes from the top's synchronizer, which holds it for at least three
  clock edges with the partition's clock gate open, so each flop takes its
  reset value at the first edge. Only a bench of the partition's own pins
  could end a reset before a clock edge, and sign-off would count one only as
  an ``[[extra_bench]]``, which a release run leaves out.
- Top 90 clocks port 1's P6 write registers in every cycle. They are read only
  while ``write_valid`` is high, and ``write_valid`` loads as before. The word
  SRAMs' write address and data pins follow those registers, but the SRAMs
  sample them only when ``write_valid`` opens the write clock. The extra loads
  are visible only inside the partition, where the bench may not look, and
  the specification sets no rule for the pins of an SRAM that is not
  accessed.
