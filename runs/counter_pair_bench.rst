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

Left open
---------

- A frame read whose third stage falls in the last cycle of the memories'
  hold takes a capture if ``~bist_hold`` is dropped from its load, since
  every earlier hold cycle clears it again. The hold is not seen at the pins,
  so the bench can't place a read there, and that hand mutant survives.
- The bench takes a frame read's capture from the latest model value equal
  to the count returned. Around a core reset both sides can read 0, and the
  bench then assumes the read after initialisation. Its directed cases send
  no traffic to that leaf before the next frame read, where the two readings
  agree.
- After an abandoned frame read the bench accepts either outcome and takes
  the capture from the byte read that follows.
- The gate-level runs, sign-off's fault check and a whole sign-off of
  release 1.2 were not run.
