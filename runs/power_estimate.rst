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

Power by group on the release 1.0 layouts
-----------------------------------------

``make power`` now reports each level's power in the timer's groups and adds
the SRAM access power that ``make sram-power`` counts (``signoff/power``) to
the timer's own SRAM figure, as sign-off's power check adds
``power.macro_mw`` (commit 6c78cae). Before, it took the timer's figure
alone, 0.71 mW for the 20 SRAMs at full load, and gave 5.6% idle and 30.5%
one-port in make-signoff-2. It no longer judges the targets, which stand on
``make power-ratios`` (6.5% and 29.9% in make-signoff-2).

We ran it on the routed layouts of release 1.0, the partition's ``base``
with the top's ``base`` (power-2) and with the top's ``eco``, the released
one (power-3). The clock network is the timer's clock group (clock tree
buffers and inverters, and the clock gates) plus the nets from the clock
ports, which have no driving cell and add only 0.016 mW at the top. The
registers' own clock pin power is in the registers column. In the one-port
run the three unloaded copies take the SRAM count of the idle run, which
``make sram-power`` gives them exactly (0.0112 mW each).

Power of power-3 in mW. The SRAM column is the timer's figure plus the
counted one.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - clock network
     - registers
     - logic
     - SRAMs
     - total
   * - workload
     - top's own
     - 5.479
     - 1.935
     - 0.917
     - 0.072 + 5.092
     - 13.494
   * - workload
     - partition, each copy
     - 4.136 to 4.178
     - 5.620 to 5.815
     - 4.340 to 4.502
     - 0.154 to 0.170 + 3.575
     - 17.828 to 18.240
   * - workload
     - chip
     - 22.089
     - 24.757
     - 18.621
     - 0.711 + 19.393
     - 85.571
   * - idle
     - top's own
     - 2.673
     - 0.506
     - 0.288
     - 0.001 + 0
     - 3.468
   * - idle
     - partition, each copy
     - 0.018
     - 0.021 to 0.022
     - 0.015 to 0.016
     - 0.001 + 0.011
     - 0.066 to 0.068
   * - idle
     - chip
     - 2.745
     - 0.591
     - 0.349
     - 0.004 + 0.045
     - 3.735
   * - one_port
     - chip
     - 7.869
     - 6.869
     - 5.211
     - 0.207 + 5.119
     - 25.275

The clock network takes 34% of full-load cell power and 74% of idle cell
power.
At idle nearly all of it is the top's tree: its ``clkbuf`` buffers draw
1.97 mW and its ``clkbuf_leaf`` buffers 0.60 mW. The eco variant moves the
top's clock network by 0.002 mW against power-2 (5.477 mW at full load and
2.672 mW at idle), and the partitions not at all.

.. code-block:: text

   idle / full load (cells): 5.6%
   one port / full load (cells and SRAMs): 29.5%
   PASS power estimate

Both ratios are the same in power-2. They stay within a point of the
sign-off figures. The one-port ratio falls from 30.5%, because the one-port
run gains 26% of the SRAM power that full load gains, which is below the old
ratio. Sign-off
gives the partition's clock network 4.092 mW on the same layout
(retry-port-counted in the record "SRAM access power"), 1% below the
timer's 4.136 mW for copy ``u_port0``.
