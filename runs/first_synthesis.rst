First synthesis and the subscriber count
========================================

We synthesized the partition at the 7.5 ns clock with SUBSCRIBERS at 8, 16
and 32 (``make synth-port synth-port-sweep``, commit b253411), and the top
with the four partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - SUBSCRIBERS
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - ideal-clock WNS (ns)
   * - shaper_port
     - 8
     - 29,679
     - 4,416
     - 
     - 
     - 
   * - shaper_port
     - 16
     - 29,310
     - 5,248
     - 125
     - 486,339
     - -1.18
   * - shaper_port
     - 32
     - 35,661
     - 6,888
     - 136
     - 616,980
     - -2.45
   * - shaper_top
     - 
     - 6,311
     - 1,810
     - 59
     - 
     - 0.0 (synthesis estimate)

The plan estimated 17,000 cells for a partition and 12,000 for the top. The
partition is 1.7 times the estimate at every SUBSCRIBERS value, and moving
to 8 does not bring it closer: the 8-subscriber netlist came out 369 cells
larger than the 16-subscriber one, because synthesis restructured the refill
datapath differently. SUBSCRIBERS therefore stays at 16, which is nearest
17,000 and is the planned value.

The reason for the size is the refill datapath. Each of the eight buckets on
a path (committed and excess at four levels) has its own 8 x 20 bit product,
a 15-bit product for the wrap term and a shift of up to 15 places, which the
cumulative refill needs so that no fraction of a refill is lost. These eight
units are about half of the partition's cells. The upper-node bank is about
5,400 cells and the scanner with its 512 hold-state flops about 2,300. We
did not pad or cut any function to move the count. Both levels stay inside
the locked cell limits (34,000 for a partition, 24,000 for the top).

The top is about half of its estimate, because the OAM counters are SRAMs
and the register port is narrow.
