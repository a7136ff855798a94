First sign-off runs
===================

Partition
---------

We ran the whole sign-off on the routed partition (variant ``base`` of commit
179a920, ``signoff run signoff/shaper_port.toml``, four cores, 2 hours 29
minutes, most of it DRC with the kit's extra rules on one core). Every check
that judges the design passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for shaper_port: run once with --record, and commit it
   SIGNOFF FAIL shaper_port (not signed off): 28 passed; failed: record

The one failure is bookkeeping: the figures had never been recorded. The
``rtl`` check proved all but 283 of 18,608 compare points and let those rest
on 20,000 random cycles (the refill products, which synthesis restructures).
``structure`` passed with ``test_mode`` listed as an unread input, because the
top already holds the partition's reset in test mode. The mutant draw at this
level left nine survivors (the March engine's done and fail flags, a
synchronizer reset, two clock-gate enables stuck at one, a subscriber
timestamp select and the link's beat counter reset); the bench meets the
bars, but each survivor still needs a better test.

Top
---

The top was judged by partial runs (everything but the bench, mutants,
coverage, DRC and LVS, which take hours), between layout fixes:

.. list-table::
   :header-rows: 1

   * - run
     - failing checks
     - cause and fix
   * - top_partial1
     - equiv, rtl, slack (-0.44 ns), levels
     - the top's scan segment ahead of the partitions; a counter reply across
       the die into the register block, now registered at the strip
   * - top_partial2
     - slack (-0.13 ns), clocks (port skew 0.55 ns)
     - a root strip gate enabled from a deep gated clock, now from a register;
       early input registers, now balanced after the tree
   * - top_partial6
     - slack (-0.39 ns)
     - the March engine's expected bit fans out to 64 comparators in a strip
   * - top_partial7
     - slack (-0.53 ns, 9 ends), clocks (0.77 ns), electrical (3 pins)
     - a reduced compare for the path above moved the placement, and we
       backed it out
   * - top_partial8
     - slack (-0.39 ns, 1 end)
     - the layout of top_partial6 again, rebuilt exactly from the same
       netlist and scripts; the one path stays open

The top's DRC and LVS were started on the layout of ``top_partial7`` and had
not finished when this was recorded. ``levels`` cannot pass until the
partition's own run passes on the same GDS.
