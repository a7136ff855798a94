Bench of the counter pair change
================================

Release 1.2 changes one thing: a frame counter read captures its leaf's byte
count at the same split, and byte counter reads of that leaf return it (the
Skikda-SHP interface note, "OAM counters" in the register map and under
"Where requests meet"). The change is a patch of the OAM strip, and the bench
and both reference models follow it through patches of their own, so that
``make eco-src`` builds release 1.2 beside release 1.1. Every run below is on
the sign-off configuration ``signoff/shaper_top_eco.toml`` at commit a1e704e,
after ``make eco-src``, on four cores. That commit was written beside the
change's first RTL patch, in which the reply register selected the captured
count inside its own mux; the same bench commits are cc6f7f5 and before on
the main line, whose patch keeps the live count as a net of its own. The
bench passed 16 of 16 again on that patch (pair.record in the run table).

What the bench checks
---------------------

The bench's port model keeps a capture per port. A frame read's returned
count places its split among the model's values, and the byte count beside
that value becomes the capture, so each byte read after it is checked
against one exact value. A counter read takes no model value after its
acknowledge any more. The new cases sit in five of the twelve runs:

- ``saturate``: 32 frame and byte read pairs, eight on each port, with a
  descriptor in every cycle on every port and every frame eligible, so that
  each read waits for the gap that the core makes.
- ``registers``: one result, and then a train of eight back to back, swept
  one cycle at a time across a frame read's split on port 0 and port 3. Each
  request starts at the same phase of ``mclk`` against ``clk``, because the
  register port moves a request in steps of a whole ``mclk`` cycle and the
  split then jumps by two or three cycles. The sweep fails unless its first
  three offsets count every result and its last three none, and unless the
  train has had every number of its results before the split. Then writes of
  either counter of the leaf, accesses of another leaf and of another port,
  and a frame read of another leaf between the two reads, on a north and a
  south port. The existing counter sweep now reads leaf 6's frame counter
  before each byte read, so that its byte reads stay live.
- ``core_reset``: a core reset between the two reads and during either read,
  and a byte read of a leaf with no frame read since the reset.
- ``mgmt_reset``: a management reset between the two reads, and during
  either read with the access abandoned and with ``reg_req`` held high, on
  ports 3 and 2. The abandoned frame read took its capture on port 3 and
  none on port 2.
- ``mbist``: captures on ports 0 and 1 before the test, counter reads and a
  write after ``bist_done``, and byte reads after the test.

Both pair sweeps put the split in one cycle at every offset:

.. code-block:: text

   INFO port 0 results counted by the frame read at offsets 0 to 14, 8 a train: '{'h8, 'h8, 'h8, 'h8, 'h7, 'h6, 'h5, 'h4, 'h3, 'h2, 'h1, 'h0, 'h0, 'h0, 'h0}
   INFO port 3 results counted by the frame read at offsets 10 to 24, 8 a train: '{'h8, 'h8, 'h8, 'h8, 'h7, 'h6, 'h5, 'h4, 'h3, 'h2, 'h1, 'h0, 'h0, 'h0, 'h0}

On release 1.1's strip
----------------------

The same bench with release 1.1's ``rtl/top/oam_port.sv`` copied over the
patched one fails three runs (eco-bench-oam11). Every pair under full traffic
failed, on all four ports, until the run stopped at its twentieth error:

.. code-block:: text

   FAIL  bench        13 of 16 items passed
     fail run/test=saturate: BENCH FAIL saturate: 20 errors, first: saturate read 0x41f2 (second counter read against a stream with a gap at frame 70): got 0x4000015c, expected 0x400000f2
     fail run/test=mgmt_reset: BENCH FAIL mgmt_reset: 8 errors, first: mgmt_reset read 0x47fd (first access after a management reset, between the reads of a pair): got 0x0000058d, expected 0x00000171
     fail run/test=registers: BENCH FAIL registers: 20 errors, first: registers read 0x4105 (byte read after 1 results at offset 11): got 0x0000a9ea, expected 0x0000a97b
   ERROR cycle 23306: saturate read 0x41d8 (byte read of pair 0 under full traffic): got 0x000001ab, expected 0x00000099
   ERROR cycle 23474: saturate read 0x43d1 (byte read of pair 1 under full traffic): got 0x00000411, expected 0x00000242
   ERROR cycle 23618: saturate read 0x45d2 (byte read of pair 2 under full traffic): got 0x00000515, expected 0x000003bb
   ERROR cycle 23786: saturate read 0x47db (byte read of pair 3 under full traffic): got 0x000006f2, expected 0x000005c9

``core_reset`` and ``mbist`` pass there, as they should, because after a
release the patched strip returns the live count just as release 1.1 does.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 bench on release 1.1
     - release 1.2 bench on release 1.2
   * - bench
     - 16 of 16, 47 s (bench-rel11)
     - 16 of 16, 58 s (eco-bench-1)
   * - cycles of the twelve runs
     - 337,835
     - 362,405
   * - coverage, lines and branches
     - 
     - 100% (1,549 of 1,549) and 99.83% (572 of 573) (eco-coverage-1)
   * - mutants, all and control
     - 
     - 30 of 30 and 19 of 20 (eco-mutants-1)

The cycles grew in ``saturate`` (21,224 to 30,466), ``registers`` (24,840 to
34,088), ``core_reset``, ``mgmt_reset`` and ``mbist``. The branch left
uncovered is release 1.1's own, ``slot_arbiter.sv`` line 68. The one control
survivor is release 1.1's top mutant 90, which clocks port 1's P6 write
registers in every cycle (run record "Bench against the mutant survivors").
No mutant of either draw fell in the lines that the patch adds, so the
capture's own logic was tried with the faults and the hand mutants below.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 68 s
   ECO COVERAGE PASS: none of the 44 lines that eco/rtl.patch adds or changes is uncovered
   PASS  mutants      2 of 2 items passed, 658 s
           note: survivor 90 (control): .../eco/src/rtl/port/leaf_state.sv:79: u_port1.u_leaf_state.u_write_gate.enable stuck at 1

``make eco-coverage`` runs the coverage check and then
``scripts/eco_coverage.py``, which fails if any line that ``eco/rtl.patch``
adds or changes is listed as uncovered. The check names files through the
build folder's link, so the script compares resolved paths, and it fails on a
listing that names files outside the patched sources. Compared as written,
the names would never have matched. ``tests/test_eco_coverage.py`` sees the
script fail on doctored listings, on a line named through a link and on a
listing of release 1.1's sources.

Faults
------

Each fault of ``signoff/shaper_top_eco.toml`` was planted by hand in a copy of
the project and its build, and the bench was run there with
``--only design,bench`` (eco-faults-1). Sign-off's own fault check was not
run on the top.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that failed
   * - ``eco_capture_unforwarded``: capture from ``bytes_data3``
     - ``saturate`` (13 of the 32 pairs), ``registers`` (byte read after 1
       result at offset 9)
   * - ``eco_capture_kept_on_write``
     - ``registers``
   * - ``eco_capture_no_reset``
     - ``core_reset`` (first access after a core reset)
   * - ``eco_release_11_read``
     - ``saturate``, ``mgmt_reset``, ``registers``
   * - ``eco_capture_kept_in_bist``
     - ``mbist`` (byte read after memory BIST, port 0)

Seven hand mutants of the capture's logic, each built into the patched strip
and run on ``registers``, ``saturate``, ``core_reset``, ``mgmt_reset``,
``mbist``, ``random`` and ``wake``:

.. list-table::
   :header-rows: 1

   * - change
     - caught by
   * - byte reads take a capture too
     - ``registers``, ``mgmt_reset``
   * - writes take a capture too
     - ``registers``
   * - a frame read in the hold takes a capture
     - none
   * - a write of any leaf releases the capture
     - ``registers``
   * - a byte read of any leaf returns the capture
     - ``registers``, ``random``
   * - the capture is valid after reset
     - ``core_reset``
   * - a frame read does not read the byte memory
     - six of the seven runs

Leaf compares and the BIST hold
-------------------------------

The capture compares a leaf in two places: ``capture_hit`` for a byte read
and the compare inside ``capture_clear`` for a write. Both take all eight
bits of the leaf. The pair cases above use leaves two bits apart (5 and 6,
9 and 10), so a compare that lost one bit still passed them. The load's
``~bist_hold`` matters only in the last cycle of the hold, since every
earlier hold cycle clears the capture again. We added three cases to two of
the twelve runs at 47c8e7f, and a planted fault for each.

Ports 0 and 2 have their counters in the north strip and ports 1 and 3 in
the south strip (``g_strip`` in ``shaper_top.sv``, and the floorplan note,
"Outline" of the top). Each pair of cases below therefore takes one port of
each strip.

- ``registers``, on port 0 leaf 5 and port 3 leaf 9 (``pair_neighbours``).
  Before the frame read, the byte counters of the eight leaves one bit away
  (leaf XOR 2^b) are written to 0x0B00_0000 + 0x1000 b, and the bench fails
  unless each differs from the capture. Each of the eight is then read and
  must return its own count, and the captured leaf must still return the
  capture (read compare). Then each of the eight in turn has its frame and
  its byte counter written, and a byte read of the captured leaf after them
  must return the capture (write release). Both kinds are written, because
  the release takes a write of either counter.
- ``mbist``, on port 0 and port 1, leaf 30, at the end of the run
  (``pair_bist_hold``). ``bist_mode`` is raised and lowered with no test, so
  the counter words stay, and a frame read is placed against the end of the
  strip's hold. Two more frames follow, and a byte read of the leaf checks
  what the read left.

The hold is ``bist_mode_seen | strip_bist_enable | enable_delayed``. When
``bist_mode`` falls in cycle F, both synchronizers are low from F+2, the
engine's ``BIST_EN`` from F+4, and ``enable_delayed`` keeps the hold through
F+4. The bench starts the read at a falling ``clk`` edge whose cycle number
is a multiple of 8 (cycle A), because three ``mclk`` periods are eight
``clk`` periods and the phase then repeats. The read's split is A+7 and its
third stage A+10 on the north strip, and 20 cycles after A on the south
strip. Two reads are made on each port:

.. list-table::
   :header-rows: 1

   * - read
     - ``bist_mode`` falls
     - last hold cycle
     - first and third stage
     - must
   * - first
     - A+3 (south A+13)
     - A+7 (A+17)
     - A+8, A+10 (A+18, A+20)
     - take its capture, returned by the byte read
   * - second
     - A+6 (A+16)
     - A+10 (A+20)
     - A+8, A+10 (A+18, A+20)
     - take none, so the byte read returns the live count

The first read shows that the first stage follows A+7, or it would capture
the held memory output, and the second that the third stage is no later
than A+10. So the second read sits exactly in the hold's last cycle, and a
shift of the read by a cycle either way fails one of the two. The leaf's
byte counter is written to 0x4000_0000 first, and the bench checks that its
count after the two frames lies above every count of the port before the
hold, so the byte memory's held output can't match it.

Planted faults
~~~~~~~~~~~~~~

The read compare and the write release each lose bit 7 in their fault
(``capture_leaf[6:0] == leaf3[6:0]``), a slice one bit short. The leaf is
8 bits wide and all 256 leaves are real, so leaves 128 apart then share the
capture. ``eco_load_in_bist`` drops ``~bist_hold`` from ``capture_load``,
the hand mutant that survived above.

.. list-table::
   :header-rows: 1

   * - fault
     - bench at 1de7e8f
     - bench at fc95400 (faults13)
   * - ``eco_read_compare_7bits``
     - passes 16 of 16 (fault13-oldbench-eco_read_compare_7bits)
     - ``registers`` fails
   * - ``eco_write_release_7bits``
     - passes 16 of 16 (fault13-oldbench-eco_write_release_7bits)
     - ``registers`` fails
   * - ``eco_load_in_bist``
     - passes 16 of 16 (fault13-oldbench-eco_load_in_bist)
     - ``mbist`` fails

Each fault fails one run, and every error in it comes from the new cases,
one on each port:

.. code-block:: text

   ERROR cycle 34618: registers read 0x4185 (byte read of leaf 133, bit 7 off the captured leaf 5): got 0x01000bce, expected 0x0b007000
   ERROR cycle 36212: registers read 0x4789 (byte read of leaf 137, bit 7 off the captured leaf 9): got 0x01000b2c, expected 0x0b007000
   ERROR cycle 35351: registers read 0x4105 (byte read of the captured leaf after writes of leaf 133, bit 7 off): got 0x01000e56, expected 0x01000bce
   ERROR cycle 37412: registers read 0x4709 (byte read of the captured leaf after writes of leaf 137, bit 7 off): got 0x01000d55, expected 0x01000b2c
   ERROR cycle 19183: mbist read 0x411e (byte read after a frame read in the hold's last cycle): got 0x4000087f, expected 0x40000ced
   ERROR cycle 19967: mbist read 0x431e (byte read after a frame read in the hold's last cycle): got 0x40000645, expected 0x400007fb

Sign-off's fault check planted all eight faults of the configuration at
fc95400 (faults13):

.. code-block:: text

   PASS  faults       8 of 8 items passed, 477 s

The other five are caught by the runs that caught them in eco-faults-1.
We also dropped each of the eight bits in turn from each compare, in copies
of the patched sources built as sign-off builds the bench, and ran
``registers`` on each (compare-bits). All 16 failed, each first at the
neighbour across the dropped bit.

Run times
~~~~~~~~~

The cycles are exact. The seconds are the simulator's wall time for each
run, which other jobs on the machine stretch unevenly, so we ran the bench
before and after the change back to back twice: once on a quiet machine
(tb13-base, then tb13-bench1 with the cases of 47c8e7f) and once at a load
of about 11 (tb13-base2, then tb13-bench3 at 47c8e7f).

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - seconds, quiet
     - seconds, loaded
   * - ``registers``
     - 34,088
     - 37,432
     - 2.0 to 2.3
     - 2.4 to 3.0
   * - ``mbist``
     - 18,504
     - 19,987
     - 1.4 to 1.5
     - 1.8 to 2.0
   * - all twelve
     - 362,405
     - 367,232
     - 25.8 to 25.0
     - 32.1 to 32.3

The other ten runs are unchanged, and the longest ones (``hold`` and
``workload``, 5 to 9 s) stay far inside the design's 30 s.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``--only lock,design,bench,coverage,mutants`` at fc95400 (function13) passed
every check, and ``scripts/eco_coverage.py`` passed on its listing:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  mutants      2 of 2 items passed, 820 s
           note: survivor 90 (control): .../eco/src/rtl/port/leaf_state.sv:79: u_port1.u_leaf_state.u_write_gate.enable stuck at 1
   ECO COVERAGE PASS: none of the 51 lines that eco/rtl.patch adds or changes is uncovered

Lines are at 100% (1,550 of 1,550) and branches at 99.83% (572 of 573, the
same ``slot_arbiter.sv`` line 68). The mutants are 30 of 30 and 19 of 20,
with the same control survivor as before. The machine was loaded during
that run, hence the bench's 137 s.

Left open
---------

- A frame read whose first stage falls in one of the hold's last two cycles
  takes a capture, since its third stage comes after the hold, but its
  memory read was held, so the capture takes the byte memory's held output.
  The interface note gives a counter access in mbist no capture ("OAM
  counters" and "Memory BIST"). In a trial with the hold's last cycle at A+8
  on port 0 (hold-probe, a probe test in a copy of the patched bench, not
  kept), the frame read returned 0xd against a count of 0xe, and the byte
  read after two more frames returned 0x40001314, the count before the
  leaf's last frame, in place of 0x40001872. The BIST sequence stops the
  register port and ends with a core reset (integration notes, "Memory
  BIST"), which releases the capture, so only a counter read across a fall
  of ``bist_mode`` with no test and no reset shows it. ``eco/rtl.patch`` is
  unchanged, and the bench leaves those two cycles out.
- The hold cases depend on the bench's clocks (``clk`` 7.5 ns, ``mclk``
  20 ns starting 3.3 ns late). With other periods the offsets move, and one
  of the two reads of each port then fails.
- The bench takes a frame read's capture from the latest model value equal
  to the count returned. Around a core reset both sides can read 0, and the
  bench then assumes the read after initialisation. Its directed cases send
  no traffic to that leaf before the next frame read, where the two readings
  agree.
- After an abandoned frame read the bench accepts either outcome and takes
  the capture from the byte read that follows.
- The gate-level runs and a whole sign-off of release 1.2 were not run.
