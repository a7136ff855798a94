Top closure
===========

The first routed top (``top2``, see the routing record) left 74 supply
spacing markers, final timing misses in the one-corner reports, and a flow
IR estimate of 2.77%. Three causes were found.

- **Supply markers.** The top row's via-stack pads came within 1.15 um of the
  partitions' TopMetal1 (rule 1.64 um), and the TopMetal1 VSS bus sat 1.05 um
  from the outer rows' pads. Rows are now cut 4 um above and below the
  partitions, and the VSS bus sits 4 um outside the core.
- **Timing that differed between reports.** The port budgets count from a
  reference register that ``at_mean_arrival`` picks when the constraints are
  read. After routing the north strip's registers arrive about 0.4 ns later
  than the port registers, so the final reports (which read the constraints
  again) chose another register than the router's repair had, and output
  hold and input setup flipped sign. The top now re-reads its constraints
  after routing, before the routed repair.
- **IR drop.** The strips beside the partitions and the vertical channel had
  only short TopMetal2 stubs, fed through Metal1 rails (3.6% in the west
  strip). Each now has a full strap pair running from bus to bus. At about
  75 mW full load (four routed partitions at 16.5 mW and the top at 9.3 mW),
  each rail carries 62.5 mA against a budget of 9.6 mV, and the taps to the
  partition pins measure 2.9 mV (VDD) and 3.8 mV (VSS).

The top's own IR script (``flow/shaper_top/ir_drop.tcl``) feeds the grid at
the six taps per rail only, at the typical corner, with each partition drawing
16.5 mW. Its cell power comes from the flow's default activity, about five
times the workload's, so its figure is pessimistic.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS slow / fast (ns)
     - hold WNS slow / fast (ns)
     - router DRC
     - IR VDD / VSS
     - cell area (um2)
   * - top2
     - -0.319 / +2.244
     - -0.256 / -0.143
     - 74
     - 2.77% / 2.22% (wrong sources)
     - 308,339
   * - top3
     - +0.005 / +2.294
     - +0.307 / +0.097
     - 0
     - 0.88% / 1.35%
     - 321,056
   * - base (commit 7e55ca1)
     - +0.077 / +2.327
     - +0.300 / +0.097
     - 0
     - 0.58% / 0.61%
     - 313,606

Wider straps (8 um, ``top4``) stopped at global route, because they choked
the vertical channel (165% at its north arm), and were dropped. The ``base``
run carries the RTL of the OAM adder and reset-release changes, and its IR
figure comes from the script's corrected partition power. Congestion stays
tight at port 2's OAM SRAM pin band (147% at global route), though it routes
clean.

The top's placed timing in functional mode (test pins held at 0, as sign-off
holds them) moved between -1.28 and -1.38 ns from run to run after the OAM
and reset changes, on long register paths across the die (initialisation
flags to the input stage, read data into the register block). The flow's
repair after the clock tree closes them (+0.26 ns there), but at placement
they stay outside the 5% of the period that we allow.
