Counter pair ECO
================

Release 1.2 adds the counter pair capture (Skikda-SHP interface note, "OAM
counters") to release 1.1's signed-off top as a functional ECO. The
partition, its views and every pin are release 1.1's. The plan is in the
integration notes ("Release 1.2: the counter pair ECO"), and its review is
rows P1 to P20 of the design review.

How it is built
---------------

``make eco-pair`` runs two stages on release 1.1's routed top (variant
``eco``):

1. ``eco-pair-cones`` (variant ``pair_cones``). The patched RTL is
   synthesized with release 1.1's script. ``scripts/eco_cones.py`` compares
   both netlists pin by pin at every register, clock gate and macro by
   simulating each pin's cone on 4,096 random patterns. It found 164 new
   flops and 4 new clock gates, 140 changed pins of start cells (128 reply
   register inputs, and per port the byte memory's ``B_MEN`` and ``B_REN``
   and its read gate's enable), and 378 comb cells to copy. The layout
   script ``flow/shaper_top/eco_function.tcl`` copies them by register name,
   removes the 97 cells that drove the changed pins alone, places, clocks,
   stitches and repairs the new cells with every start cell locked, and
   routes the touched nets incrementally.
2. ``eco-pair-timing`` (variant ``pair``). Sign-off's parasitics of the
   first stage (``--only parasitics``) are read, and the nets that break a
   slew or load limit on them are buffered, with every cell of release 1.1
   held (``flow/shaper_top/eco_pair_timing.tcl``).

The ECO uses every layer, not only metal. Release 1.1 has no spare cells,
and the flops and clock gates need new base layers.

Trials
------

The scripts were tried on a copy of make-signoff-3's databases (trials
t1 to t34, commits up to 37cb99a). What each trial showed:

- The band beside the strips is full. The legalizer moved the first trials'
  cells up to 830 um, since only gaps of one to four sites were free near
  them. From t4 the new flops and gates go, one by one, into the free gaps
  nearest to the middle of their strip's reply register, which took the
  slow setup on the flow's extraction from -7.4 ns (t1, no repair) to
  +0.23 ns.
- Copying the reply mux with its bypass cones took 506 comb cells. With the
  live count kept as a net of its own in the RTL (``reply_live``), 378.
- Repair moved start cells by a site or two when they were only held as
  "don't touch" (t11, 864 frozen placement changes). From t12 every start
  cell is also locked.
- Start nets that fed new loads slowed the strips' adders behind the bypass
  (t6, setup -0.085 ns on ``bytes_select4`` to the byte memory). New loads of
  start nets now hang behind a buffer beside the driver.
- The new gates first hung from the taps, whose fanout of eight is full
  (t6, fanout 10 at ``clk_tap_north_west_inner_gates``). They now hang from
  a stage of a strip gate's trim chain, through a chain of their own with a
  ``sg13g2_buf_8`` beside that stage, and each gate drives its seven flops
  through a ``sg13g2_buf_4``. Without that buffer a gate copy drove 378 fF
  and 2.45 ns of clock slew (t6).
- A second leaf compare one stage early (t23 to t25), a placement of the
  reply mux beside its register, and a setup repair on sign-off's
  parasitics each made the slow setup worse on this band (down to -4.2 ns
  on the flow's extraction in t23), because the buffers that they added were
  legalized far from their wires. They were left out.
- At t19 and t27 the sign-off run passed frozen, routing, antenna, slack
  and clocks and failed seven, then one slew limit. The timing stage with a
  20% margin on the nets over a limit (t28) passed electrical.
- ``make clock-tree`` on t28 missed the skew target: 0.388 ns at slow across
  all registers. On sign-off's extraction the new groups came 0.14 to 0.30 ns
  after the partitions' mean register arrival, where estimated wires had put
  them within 0.08 ns. The timing stage now re-trims them there by taking
  out fine stages of their own chains, which left 0.324 ns (t29). The
  latest register was then release 1.1's ``g_oam[2].u_oam.access_read_data``
  behind a delay cell of the trims that the new chain's ``sg13g2_buf_8``
  hung behind, 0.12 ns later than in release 1.1. The head is now a
  ``sg13g2_buf_4`` moved in front of such a delay cell, which left 0.270 ns
  (t32). Keeping heads behind delay cells whose input net drives more than
  three loads (t33) and choosing only stages behind buffers in the first
  stage (t30) were worse, at 0.380 ns and a setup miss of 0.26 ns.

Release run
-----------

make-signoff-4 ran ``make signoff`` from a clean checkout of 28c4033, with
``build/`` empty. It rebuilt release 1.1 with the same top DEF and netlist as
make-signoff-3 and signed it off. Its release 1.2 part was stopped in the
sign-off run and done again in the same build at 37cb99a, whose timing stage
re-trims the new gates: ``make eco-pair-timing``, the ECO's whole sign-off
and every own check, with the variables of ``make signoff``. The first
stage's DEF is the same at both commits, and the final DEF is the same as
trial t34's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (make-signoff-4)
     - release 1.2 (make-signoff-4)
   * - setup, top, slow
     - +0.513 ns
     - +0.241 ns
   * - hold, top, fast
     - +0.108 ns
     - +0.083 ns
   * - cells added / removed / resized / moved
     - 
     - 1,415 / 97 / 0 / 0
   * - nets rerouted
     - 
     - 2,870
   * - wire length
     - 2.516 m
     - 2.836 m
   * - power at full load
     - 78.71 mW
     - 79.06 mW
   * - clock power at full load
     - 6.558 mW
     - 6.810 mW
   * - IR drop, worst rail
     - 5.812 mV (0.484%)
     - 5.836 mV (0.486%)

The 1,415 added cells against the plan's 1,300: 546 from the netlists (164
flops, 4 gates and 378 comb cells), 20 gate copies and 24 clock buffers, 337
buffers in front of start nets, the trim chains, 495 repair buffers of the
first stage, and the timing stage's few, which also took 29 trim stages out.
The plan had counted the gates twice and left out the clock buffers (review
row P12), and had about 300 repair buffers.

Lines from the ECO's sign-off report:

::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  faults       5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS shaper_top_eco: 32 passed; not applicable: lock, rebuilt

What lost margin
----------------

Setup at the top fell from +0.513 to +0.241 ns, more than the 0.05 ns that
the request allows. The path runs from ``g_oam[0].u_oam.leaf3[7]`` through
the capture's leaf compare and the reply select to
``g_oam[0].u_oam.access_read_data[21]``. Port 0's ``leaf3`` flops stand near
x = 1,000 um, its capture flops in the free gaps near x = 1,600 um at the
mouth of the vertical channel, and its reply registers from x = 940 to
1,610 um, so the compare and the select each cross about 600 um of the full
band, with buffers legalized away from their wires. Hold fell from +0.108
to +0.083 ns, within the allowance.

What was not checked or stays open
----------------------------------

- The top's global-route overflow was not measured as release 1.1's was (a
  whole global route). The incremental route of the first stage ended with
  no gcell edge over its tracks, and the router reports 1,068 tracks of
  overflow above the least that its routes held, near (3,154, 2,390) um in
  front of port 2's OAM memories.
- The free sites near each strip were not counted before the run (review
  row P7).
- Byte reads of leaves one bit apart from the captured one are not in the
  bench (review row P19).
