Early power estimate
====================

The always-on part of the design was the risk that the design review
raised (R12): full load fills one slot in 8.9, so the clock root, the time
bus and the synchronizers could have come to 16 to 20% of full-load power.
We estimated it on the first placed netlists (``make power``, commit
873bcf9, placements of commit 4bdafef).

Activity comes from the testbench's ``workload``, ``idle`` and ``one_port``
runs, each over its own 45,000 ns window, dumped by a wrapper around the
bench and mapped to the netlists by register name. Power is at the typical
corner with placement parasitics, and each partition copy gets its own
instance's activity.

.. list-table::
   :header-rows: 1

   * - run
     - top cells / SRAMs (mW)
     - one partition, cells / SRAMs (mW)
     - total (mW)
   * - workload
     - 3.746 / 0.073
     - 10.34 to 10.70 / 0.16 to 0.18
     - 46.58
   * - idle
     - 0.712 / 0.001
     - 0.034 to 0.036 / 0.001
     - 0.856
   * - one_port
     - 1.511 / 0.019
     - 11.07 / 0.19 (port 0), 0.024 / 0.001 (others)
     - 12.87

.. code-block:: text

   idle standard-cell power     1.9% of full load   (limit 15%)
   one port, cells and SRAMs   27.6% of full load   (limit 40%)

Registers and clock gates were annotated from the dump at 97.6% (top) and
99.8% (partition); the other pins take propagated activity. At idle the top
dominates: the time base takes 0.30 mW and the placement buffers on the
Gray time bus 0.12 mW. The partitions are nearly all leakage, because their
clocks tick 60 times in the window.

The placed netlists have no clock tree, which is the largest gap. A cross
check with the routed partition and the top after its clock tree raised the
top's always-on power from 0.71 to 3.35 mW, nearly all clock buffers, and
gave 4.9% idle and 29.9% one-port. Both stay inside their limits, so the
gating is kept as designed. All figures are estimates: typical corner only,
typical SRAM models, placement parasitics, and zero-delay activity with no
glitches.
