Top channels
============

The first placement of ``shaper_top`` (commit b253411) put 274 and 287 nets
through the two arms of the vertical channel, where the plan allows 100. A
trial global route had 12.5% of the die over capacity, with the fullest
gcell at 320%. Besides the south row's configuration, time and test signals
(about 80 nets, as planned), the channel carried the full 32-bit register
access bus to the OAM counters of ports 1 and 3 (about 115 nets), the memory
BIST lines of the south SRAMs, and the OAM taps of ports 0 and 1.

We changed the top's RTL, not its floorplan:

- Ports 1 and 3 share one byte-wide relay across the block for both
  configuration and counter access, since only one access is outstanding at
  a time. Eleven nets go south and eleven return.
- Each port's counter SRAMs have their own March engine beside them, so only
  start, done and fail cross.
- The OAM taps are taken at the output stage and registered where they enter
  their strip, along the east edge.
- Resets are released by one flop per area, all in the same cycle, with
  ``test_mode`` applied after the flop.

.. list-table::
   :header-rows: 1

   * - figure at placement (same outline)
     - before
     - after (place-8, 4bdafef)
   * - vertical arms, south / north
     - 283 / 298
     - 91 / 83
   * - horizontal arms, west / east
     - 42 / 33
     - 34 / 28
   * - trial route, die over 100%
     - 12.5%
     - 0.5%
   * - trial route, gcell edges short
     - 60,565
     - 801
   * - wire length
     - 3.51 m
     - 2.80 m
   * - setup WNS / TNS (flow SDC)
     - -5.86 / -889.6 ns
     - -2.11 / -204.3 ns
   * - setup WNS / TNS, test pins at 0
     - -5.86 / -462.8 ns
     - -1.58 / -45.4 ns
   * - cells placed
     - 11,446
     - 12,578

The channel margin is thin: near-identical runs put 89 to 106 nets in the
south arm. The time bus to the south row (20 nets) is the largest item left.
The remaining setup misses in functional mode are the OAM counter adder
(-1.58 ns) and the reset pin of ``u_port0``. The flow's own SDC leaves the
test pins free so that shift paths get hold repair, so its WNS includes
``test_mode`` paths that sign-off times only in shift mode.

The pins saw these changes: ``desc_ready`` rises one cycle later after a
core reset, ``bist_done`` and ``bist_fail`` are one cycle later and
registered, and configuration and counter accesses take a few cycles more.
All are inside the interface note's rules, and the top-level testbench
passes.
