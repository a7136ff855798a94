First routing of both levels
============================

Aspect
------

With the partition at twice its planned cells, the first top came out
3,349 x 2,915 um, or 1.15:1 against the specification's 1.5:1. We kept the
partition's core area, which 54% utilization sets, and made it wider and
lower: 1,858.56 x 1,020.60 um. The top then measures 3,875.04 x 2,582.00 um
(1.501:1). The partition width plus the 37.44 um vertical channel is 25
TopMetal1 strap pitches of 75.84 um, so one TopMetal2 pattern serves both
columns. The derivation is in the floorplan note.

Partition
---------

Commit 179a920, variant ``base`` (``make route-port views-port``, about
4 minutes on four threads):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow (ns)
     - hold WNS, slow / fast (ns)
     - other
   * - placed, ideal clock
     - -0.280 / -0.714
     - -0.360 / -
     - 691,210 um2, 35,968 cells, 52.2%
   * - clock tree and repair
     - +0.776 / 0
     - +0.224 / +0.093
     - 1,925 clock buffers, latency 1.98 to 2.25 ns
   * - global route
     - +0.77
     - no violation
     - 10 gcell edges over the derated capacity, all with free tracks
   * - final, extracted
     - +0.761 / 0
     - +0.230 / +0.076
     - 715,666 um2, 38,895 cells, 53.5%, 0 router violations

Three faults were found on the way and fixed in the flow. The sign-off
electrical check failed on ``bist_fail`` and ``cfg_rvalid`` until port
buffers were allowed (``DONT_BUFFER_PORTS = 0``). The flow's stage reports
had timed the routed block with no wires, since extraction is invisible to
timing until the SPEF is read back; they now read it. And from 16:45 to
18:12 the flow's own copy of the constraints was a leftover stub file (1 ns
port delays), because inputs were copied by date; they are now copied when
their content differs. The partition placement figures of the RTL timing
work came from a separate build folder with the real constraints and are
not affected.

Top
---

Variant ``top2``, with the top RTL of commit 27a7ada and the partition's
views from ``base``:

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placed
     - 12,651 cells, 258,332 um2, setup WNS -4.54 ns (ideal clock)
   * - clock tree and repair
     - setup +0.261 ns; hold +0.108 ns slow, +0.049 ns fast
   * - global route
     - 1.0% of the die above 100%; tightest 144% at the pin edge of port 2's
       OAM SRAMs; 6 hold violations
   * - detailed route
     - signal violations 3,798 to 0 by iteration 14; 74 supply-only
       TopMetal1 spacing markers left
   * - final, one corner a session
     - setup -0.319 / -0.867 ns slow; hold -0.256 / -6.36 ns slow,
       -0.143 ns fast; 308,339 um2, 16,991 cells

An earlier top run (``top1``) ended with 550 router violations, because the
platform's TopMetal1 track pitch (2.28 um) is below that layer's width plus
spacing; the tracks now use 3.28 um. The 74 markers left are supply vias
under the north-row partitions and at the two supply buses. The final
one-corner reports and the router's own two-corner session disagree
(+0.061 ns setup and +0.062 ns hold there), which is still open. The flow's
own IR estimate at the top reads 2.77%, against the top's budget of 0.8%
per rail, so the top grid needs widening before sign-off.
