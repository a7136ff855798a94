Release 1.3 RTL, bench and faults
=================================

Release 1.3 has the counter pair change in ``rtl/``, ``model/`` and ``tb/``
themselves, with no patched copy of the sources, and ``rtl/top/oam_port.sv``
carries the fix of design review row X1 (13a806d). This record gives the
bench cases that show the fix, the planted faults, and coverage and mutants at
both levels. Every run below was made on four cores, on the sources of
c8d2e04 unless a run names another commit.

The X1 fix
----------

A frame counter read of release 1.2 was blocked from its capture only by
``~bist_hold`` at its third stage. Its memory read, at the first stage, is
held off by the same hold. A read whose first stage fell in one of the hold's
last two cycles therefore reached its third stage after the hold and loaded
the byte memory's held output into the capture, and a later byte read of the
leaf returned that stale count.

The first stage now takes the hold into ``held2``, which moves with the read
to ``held3``, and ``capture_load`` needs ``~held3`` as well. A read whose
first stage falls in the hold takes no capture, wherever its later stages
fall. One whose first stage follows the hold takes its capture as before.

Bench cases
-----------

``pair_bist_hold`` in ``+test=mbist`` now makes four frame reads of leaf 30
on port 0 (north strip) and four on port 1 (south strip). ``bist_mode`` is
raised and lowered with no test, so the counter words stay. Each read starts
at a falling ``clk`` edge whose cycle number is a multiple of 8 (cycle A),
where the ``mclk`` phase repeats. Its first stage is then A+8 on the north
strip and A+18 on the south one, the cycle after the split that the record
"Bench of the counter pair change" gives. The hold ends in the fourth cycle
after ``bist_mode`` falls.

.. list-table::
   :header-rows: 1

   * - read
     - ``bist_mode`` falls
     - last hold cycle
     - first stage
     - must
   * - 1
     - A+3 (south A+13)
     - A+7 (A+17)
     - first cycle after the hold
     - take its capture
   * - 2
     - A+4 (A+14)
     - A+8 (A+18)
     - hold's last cycle
     - take none
   * - 3
     - A+5 (A+15)
     - A+9 (A+19)
     - hold's second last cycle
     - take none
   * - 4
     - A+6 (A+16)
     - A+10 (A+20)
     - hold's third last cycle, third stage in its last
     - take none

Reads 2 and 3 are the X1 cases, which the bench of release 1.2.1 left out.
Their frame counts are not determined, so the bench reads them without a
check. After each read two frames of the leaf are counted before its byte
read, so the capture and the live count differ. The bench also checks that
the live count lies above every byte count that the port held before the
hold, so the memory's held output can't equal it. After read 1 the bench also checks that it
holds a capture behind the live count. Reads 1 and 2 pin the first stage to
one cycle, since a shift either way fails one of them.

The bench's port model now decides the capture itself. Its ``set_hold``
follows the strip's hold as the read's first stage sees it, and
``frame_read`` takes no capture while the hold is set. For reads 2 to 4 the
test ends the model's hold only after the read's acknowledge.

``make bench`` passed 16 of 16 at e34358f (bench14). ``mbist`` grew from
19,987 to 20,595 cycles and the twelve runs from 367,232 to 367,840. The
simulator took 29 s for the twelve runs, and the check 43 s with the build.

On release 1.2's RTL
~~~~~~~~~~~~~~~~~~~~

Release 1.2's ``oam_port.sv`` is the file of 13a806d without ``held2`` and
``held3``, which is what ``tests/faults/load_after_hold.patch`` gives (we
compared it with release 1.1's file patched by release 1.2's RTL patch, and
the two are equal). With it in a copy of the sources, sign-off's
``--only design,bench`` failed ``mbist`` and passed the other eleven runs
(bench14-x1-fail):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 56 s
   ERROR cycle 19183: mbist read 0x411e (byte read after a frame read with its first stage in the hold's last cycle): got 0x4000087f, expected 0x40000ced
   ERROR cycle 19319: mbist read 0x411e (byte read after a frame read with its first stage in the hold's second last cycle): got 0x40000e2f, expected 0x40001193
   ERROR cycle 20239: mbist read 0x431e (byte read after a frame read with its first stage in the hold's last cycle): got 0x40000490, expected 0x400008c0
   ERROR cycle 20407: mbist read 0x431e (byte read after a frame read with its first stage in the hold's second last cycle): got 0x40000a00, expected 0x40000e98
   BENCH FAIL mbist: 4 errors, first: mbist read 0x411e (byte read after a frame read with its first stage in the hold's last cycle): got 0x4000087f, expected 0x40000ced

Each byte read returned a count from before the hold in place of the live
one, on both strips and for both cycles. Reads 1 and 4 passed, as they do on
release 1.2.

Model
-----

``model/shaper_model.py`` already gave a counter read in mbist no capture, so
the X1 case needed no new rule there. Its docstring now says that mbist lasts
to the end of the strips' hold, so that a read whose first stage falls in the
hold is a read in mbist even where its reply comes after it. The counter pair
tests moved from ``tests/test_eco_model.py``, which patched a copy of the
model, into ``tests/test_model.py`` and run on ``model/`` itself. New tests
there:

- a frame read in the hold on a north and a south port, then frames of the
  leaf after the hold, and byte reads that must return the live count,
- a frame read after the hold, which must take its capture,
- a capture kept across writes of partition, top and unlisted registers.

In a copy of the model whose counter reads take a capture in mbist, three
tests failed (the two hold cases and the older mbist case). ``python3 -m
pytest -q tests`` passes 217 tests.

Faults
------

The eight faults of release 1.2.1 were patches of the RTL patch. They are now
patches of ``rtl/top/oam_port.sv``, named without their ``eco_`` prefix and
listed as ``[[fault]]`` entries of ``signoff/shaper_top.toml`` with no build
step. Each keeps its meaning. ``load_in_bist`` now drops both hold terms of
the load (``~bist_hold & ~held3``). With ``~held3`` in place, a read whose
third stage falls in the hold's last cycle also had its first stage in the
hold, so dropping ``~bist_hold`` alone changes nothing that the pins show
(see "Left open"). The ninth, ``load_after_hold``, restores release 1.2's load.

``signoff run signoff/shaper_top.toml --only lock,design,faults`` passed
(faults14):

.. code-block:: text

   PASS  faults       9 of 9 items passed, 486 s

.. list-table::
   :header-rows: 1

   * - fault
     - runs that failed
   * - ``capture_unforwarded``
     - ``saturate``, ``registers``
   * - ``capture_kept_on_write``
     - ``registers``
   * - ``capture_no_reset``
     - ``core_reset``
   * - ``release_11_read``
     - ``saturate``, ``mgmt_reset``, ``registers``, ``mbist`` (read 1)
   * - ``capture_kept_in_bist``
     - ``mbist`` (byte read after memory BIST, and reads 2 to 4, which
       return read 1's capture)
   * - ``read_compare_7bits``
     - ``registers`` (leaf 133 against leaf 5)
   * - ``write_release_7bits``
     - ``registers`` (writes of leaf 133)
   * - ``load_in_bist``
     - ``mbist``, reads 2 to 4 on both ports
   * - ``load_after_hold``
     - ``mbist``, reads 2 and 3 on both ports

Coverage and mutants
--------------------

The top's checks ran with ``make coverage`` and ``make mutants``, the
partition's with ``signoff run signoff/shaper_port.toml --only
lock,design,coverage`` and ``--only mutants``, each into a folder of its own.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2.1 (patched copy)
     - release 1.3
   * - top lines
     - 100% (1,550 of 1,550)
     - 100% (1,554 of 1,554), coverage14-top, 57 s
   * - top branches
     - 99.83% (572 of 573)
     - 99.83% (572 of 573)
   * - top mutants, all and control
     - 30 of 30 and 19 of 20
     - 30 of 30 and 19 of 20, mutants14-top, 899 s
   * - partition lines
     - 
     - 100% (996 of 996), coverage14-port, 76 s
   * - partition branches
     - 
     - 99.71% (347 of 348)
   * - partition mutants, all and control
     - 29 of 30 and 18 of 20 (release 1.1)
     - 29 of 30 and 18 of 20, mutants14-port, 300 s

The one branch left at both levels is release 1.1's, ``slot_arbiter.sv``
line 68. The four new lines are the resets and loads of ``held2`` and
``held3``. The top's draw also proved one mutant equivalent and set one
aside (an SRAM write enable of port 2's byte memory stuck at 1).

.. code-block:: text

   shaper_top   PASS  mutants  2 of 2 items passed, 899 s
                note: survivor 90 (control): rtl/port/leaf_state.sv:79: u_port1.u_leaf_state.u_write_gate.enable stuck at 1
   shaper_port  PASS  mutants  2 of 2 items passed, 300 s
                note: survivor 16 (all): rtl/lib/sync_2ff.sv:14: u_bist.u_mode_sync.stage2 is never reset
                note: survivor 100 (control): rtl/port/port_bist.sv:59: u_bist.bist_fail is never reset
                note: survivor 104 (control): rtl/lib/cfg_link_target.sv:49: u_config.u_link.beat_count is never reset

There is no new survivor. The survivors of release 1.1 that the record
"Bench against the mutant survivors" argues still survive, with the same
numbers: partition 16, 100 and 104 (lost resets that the top's reset
synchronizer hides) and top 90 (port 1's P6 write registers clocked in every
cycle). No mutant of either draw fell in the capture's logic, so that logic
is tried by the nine faults above.

Function checks in CI
---------------------

The patched copy is gone: ``eco/`` (the three patches and the copy's design
description), ``make eco-src`` with its variables, ``make eco-function`` and
``make eco-coverage``, and ``scripts/eco_coverage.py`` with its test. ``make
ci`` runs ``bench``, ``coverage`` and ``mutants`` of the top in place of
``eco-function``, which ran the same three checks on the patched copy after
the main bench, so CI loses one bench run and gains nothing.

``make ci`` passed at 7bdd490 on four cores of a shared machine (ci14) in
21 min 25 s, of which the mutants took 894 s, the bench 65 s and the model
and script tests 71 s (217 tests). The bench took 43 s on the same cores
earlier in the day, so the machine was loaded. The last CI run on 12 cores
took 15 min (ci-13). We could not repeat that here, but the targets that
take the time are the ones that ``eco-function`` ran before.

``make sram-power-check`` passed against the folded bench (sram-power-check14,
13 s). The SRAM access counts in the power windows of ``workload``, ``idle``
and ``one_port`` agree with the settings in ``signoff/power``, so we did not
make them again.

Left open
---------

- ``~bist_hold`` in ``capture_load`` is redundant while the hold lasts more
  than two cycles. A read whose third stage falls in the hold with its first
  stage before it loads a capture that the next hold cycle clears, and any
  other read in the hold is blocked by ``~held3``. In a copy of the sources
  without that term (hold-load-probe14, not kept), ``mbist``, ``registers``,
  ``core_reset``, ``mgmt_reset``, ``saturate``, ``random`` and ``wake`` all
  passed. A mutant there would survive, and no bench at the pins can catch
  it, since ``bist_mode`` is static for a whole mode.
- The hold cases depend on the bench's clocks (``clk`` 7.5 ns, ``mclk``
  20 ns starting 3.3 ns late), as before.
- ``signoff/shaper_top_eco.toml`` and ``signoff/shaper_top_eco_drc.toml``
  still name the copy's design description and ``build/eco/src``, and
  ``make signoff`` still calls ``make eco-src`` for release 1.2.1, so that
  part of ``make signoff`` fails until the layout ECO's files go.
  ``signoff/power/eco`` stays for the same configurations.
- Not run: gate-level runs, a whole sign-off of either level, and the
  layout of release 1.3.
