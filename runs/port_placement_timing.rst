Partition placement timing
==========================

The first placement of ``shaper_port`` (``make place-port``, commit b253411)
met the floorplan but missed the clock by far:

.. code-block:: text

   utilization_pct 48.7
   worst slack max -3.334
   tns max -585.228
   worst slack min -0.407

   p1_stamp[0]$_DFF_P_/D (sg13g2_sdfrbp_1)    6.83   10.16   -3.33 (VIOLATED)
   p3_elapsed[53]$_DFF_P_/D (sg13g2_sdfrbp_1)    6.68    8.67   -1.99 (VIOLATED)

The worst path was the Gray decode of ``time_now``, which synthesis had built
as a chain of 19 XOR gates (10.2 ns). Behind it were the elapsed-time
subtraction at P2 (about 30 gates, with the forwarding compares in front),
the register readback mux that gathers data from the whole partition, and
the upper-node update loop, in which one eligibility signal drove every
node's credit flops. Because synthesis relaxes a whole clock when one path
misses by far, the first path also cost slack elsewhere.

We fixed each cause in the RTL, with no constraint or flow change:

- The time decode is split over P0 and P1 (4-bit group parities, then the
  parity of the groups above). The rule that an operation's time is the time
  base two cycles before its P0 cycle still holds exactly.
- Leaf bypass selects are made at P1 and registered. The three timestamp
  differences against operations ahead are formed from registers and shared
  by all levels, and the subscriber subtraction is split at bit 10.
- The node credit decision is registered at the end of P5 and the credits
  are written at the end of P6, with the two writes in flight forwarded into
  the P4 operand registers. Assertions compare every forwarded operand with
  the stored value plus the pending write.
- Readback data is registered beside its sources.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - cells placed
     - utilization
   * - place-1 (b253411)
     - -3.33
     - -585.2
     - -0.41
     - 33,120
     - 48.7%
   * - place-13 (4bdafef)
     - -0.18
     - -0.32
     - -0.38
     - 35,821
     - 52.0%

Five endpoints still fail, all within 0.18 ns: the top bit of the
subscriber elapsed time and the port-level credit select. This is inside the
5% of the period (0.375 ns) that we allow at placement. Hold is repaired
after the clock tree. The same structure placed anywhere from -0.65 to
-2.2 ns on the subscriber elapsed-time path after unrelated edits during the
work, so the margin is thin and a later RTL change can lose it.

The function did not change. The partition's unit runs still match the
reference model at SUBSCRIBERS 8 to 32, the synthesized netlist is proved
equivalent to the RTL, and the top-level testbench passes all twelve runs.
The cells grew by 2,500 (8.5%), and placed cell area rose from 624,313 to
689,084 um2.
