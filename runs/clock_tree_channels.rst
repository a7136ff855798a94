Clock tree, channels, slews and setup margin of the top
=======================================================

The top of make-signoff-1 passed sign-off on thin margin. Its registers
spread 0.934 ns at slow (1.156 ns flat) against the floorplan note's 0.25 ns,
its setup slack of +0.073 ns rested on an ECO that resized 11 small cells
driving 186 to 199 fF, and its global route left 8,597 tracks of overflow in
the vertical channel before detailed routing. This record follows each of
these to its cause.

All figures of the trial runs below are measured the same way unless a line
says otherwise: the flow's own routed database, its nominal extraction with
the wire capacitance raised by 12% (sign-off's maximum RC at slow), the slow
corner, and a register's arrival taken midway between its early and late
time. For the signed-off layout of make-signoff-1 (variant eco) this method
reads 1.016 ns of skew at the top's registers where sign-off's own
parasitics read 0.934 ns.

Cause 1: the wire estimates
---------------------------

Per-register arrivals of the signed-off top, once on the layout tool's
placement estimate and once on sign-off's extraction, differed by -0.16 to
+0.75 ns. The late ones were behind long chains of ``sg13g2_inv_1`` and
``sg13g2_inv_2`` with 200 to 470 um of Metal5 and TopMetal1 each. Their
routed slews were 0.26 to 0.34 ns against 0.08 to 0.17 ns planned. The trunk
to the partitions, built of ``sg13g2_buf_16``, came out 0.1 ns earlier than
planned.

A fit of sign-off's extraction over 58,000 routed nets of both levels gave
0.44 ohm/um on Metal2 to Metal5 and 0.16 to 0.20 fF/um (the floorplan note,
"Wire estimates", has the table). The platform's values that the estimates
used put Metal5 at 0.086 fF/um, half the extracted figure, and the
resistance of Metal2 to Metal5 at 1.5 to 6 times the extracted one. Weak
drivers on long wires were therefore planned too fast, and strong ones too
slow. The layout tool can estimate from the kit's extraction rules instead
(``flow/common/layer_parasitics.tcl``), and both levels now do.

Cause 2: slews and the clock's slew aim
---------------------------------------

The constraints set no slew limit, so repair left 1 to 2 mm nets on small
drivers (the ECO's 186 to 199 fF loads, slews over 1 ns). Both levels now
limit data slews to 0.75 ns and clock slews to 0.15 ns (derived in the
floorplan note, "Slew and fanout limits"). A first trial with 0.25 ns on
clocks (rc1) made the tree builder aim at 185 ps at the registers, and the
partition's insertion rose from 2.2 to 2.9 ns. At 0.15 ns it aims at 115 ps.

Sign-off also holds nets of ports under case analysis to the limit. In rc5
and rc8 the net of ``test_mode`` switched in 1.63 to 1.77 ns, since
placement's repair leaves such nets whole and timing repair took the
buffers that a later repair had added. The top now buffers them after
timing repair, and the ECO repairs any net over the limit on sign-off's own
parasitics before it resizes cells.

Cause 3: clock nets on TopMetal1
--------------------------------

With estimates on the rules (rc1) the routed skew grew to 1.24 ns. Clock nets
that the router took up to TopMetal1 came out two to three times their span
(``clknet_4_2_0__00710_``: 172 um span, 549 um of wire, 96 fF against 17 fF
planned). TopMetal1 has 11 tracks in 37 um and loses 2 to 4 of them to the
pads of every via stack. The tree's nets are now held to Metal2 to Metal5.

Cause 4: the vertical channel
-----------------------------

``scripts/channel_nets.py`` counts the nets of each channel arm on the routed
layout by class, with the tracks that the supply grid leaves free. On the
signed-off top the vertical channel carried about 78 nets over half of
each arm: the configuration relay (25 to 27), the time bus (21), result and
OAM taps (14 to 19), scan (5 to 6), BIST (4 to 5), one reset, one test line
and two clock nets. The router used 39 to 44 tracks of Metal2, 49 to 54 of
Metal4 and 5 of TopMetal1 on average along each arm. Global routing had only
about 66 tracks to give per gcell row, for two reasons:

* The channel's own strap pair fed its repeaters through via stacks 4 um wide
  at every rail, which closed 17 tracks of each vertical layer along the
  whole channel (60 of 77 free).
* Metal2 kept 65% of its tracks back for pin access, as in the strips, though
  the channel holds only repeaters.

The channel's pair now has the least TopMetal2 width (2 um, 69 of 77 tracks
free), and Metal2 keeps 20% back in the channels and 65% in the strips. The
vertical channel's overflow fell from 7,841 to 229 tracks (rc5).

What the changes gave
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top register skew (ns)
     - top registers (ns)
     - setup / hold WNS (ns)
     - global-route overflow (tracks)
     - cell area (um2)
   * - eco of make-signoff-1
     - before
     - 1.016
     - 4.164 to 5.180
     - +0.034 / +0.127
     - 8,597
     - 339,336
   * - rc1
     - estimates on the rules, slews 0.75 / 0.25 ns
     - 1.243
     - 4.575 to 5.819
     - -0.172 / +0.111
     - 10,481
     - 358,749
   * - rc2
     - clock slews 0.15 ns, channel straps 2 um, clock nets on Metal2 to Metal5
     - 0.690
     - 4.245 to 4.935
     - +0.418 / +0.280
     - 8,496
     - 329,544
   * - rc3
     - Metal2 free in the channels, partition views of rc2p
     - 0.871
     - 5.461 to 6.332
     - -0.090 / +0.241
     - 2,896
     - 350,197
   * - rc4
     - rc3 with the builder's skew limit at 0.43 ns
     - 0.627
     - 5.531 to 6.158
     - +0.002 / +0.327
     - 1,842
     - 337,564
   * - rc5
     - rc3 with clock gates placed at the middle of their sinks
     - 0.641
     - 4.505 to 5.145
     - +0.717 / +0.145
     - 2,085
     - 330,241
   * - rc6
     - rc5 with the builder's skew limit at 0.40 ns
     - 0.869
     - 3.994 to 4.863
     - +0.425 / +0.098
     - 2,382
     - 331,113
   * - rc8
     - rc5 with the case-analysis nets buffered after the tree
     - 0.670
     - 4.524 to 5.194
     - +0.480 / +0.096
     - 2,003
     - 336,499
   * - rc10
     - rc8 with the partition's views on sign-off's parasitics, case-analysis
       nets buffered after timing repair
     - 1.224
     - 4.627 to 5.851
     - +0.118 / +0.313
     - 4,834
     - 355,332
   * - rc12
     - rc10 with the partition's views on the flow's extraction again (rc2p)
     - 0.671
     - 4.472 to 5.143
     - +0.284 / +0.077
     - 2,091
     - 329,513
   * - rc13eco
     - rc12 through the ECO: clock tail, slews with the test pins' case
       lifted, resizing
     - 0.540
     - 4.480 to 5.020
     - +0.280 / +0.280
     - 2,091 (rc13)
     - 

rc7 (rc5 with the tree's non-default rule on every level) came out identical
to rc5, since the builder already applies it to every level where partitions
cover over a quarter of the core. rc11 (rc10 without the repair's last clock
changes and cell moves behind the tree) came out identical to rc10.

Sign-off's own slack and electrical checks on rc5 read setup +0.655 ns and
hold +0.101 ns with 28 pins over the slew limit, and on rc8 +0.642 ns and
+0.082 ns with 26 pins over it.

rc13eco has 332,374 um2 of cells. Sign-off's own slack and electrical checks
on it (top_rc13eco, with the partition of rc2p) pass: setup +0.528 ns, hold
+0.124 ns, every slew within its limit.

The tail ECO found one chain that served only late registers
(``clknet_25_5_0_clk``, two cells, 0.241 ns), which pulled in the output
stage's ``res_index`` branch. The other late groups share their nets with
registers in the bulk, so no stage can go without bringing those earlier too.

Flat timing and the clock tree
------------------------------

``make flat-timing clock-tree`` on rc13eco and the partition of rc2p, with
sign-off's parasitics of both (flat-rc13eco):

.. code-block:: text

   slow_1p08V_125C  clk    flat     26049  4.520  4.826  4.975  0.455  miss
   slow_1p08V_125C  clk    top       2501  4.520  4.717  4.975  0.455  miss
   slow_1p08V_125C  clk    u_port0   5887  2.140  2.216  2.265  0.125  miss
   typ_1p20V_25C    clk    flat     26049  2.804  3.015  3.079  0.275  miss
   typ_1p20V_25C    clk    top       2501  2.804  2.920  3.049  0.245  met
   PASS flat timing: 9 sessions, setup and hold met

Setup is +0.525 ns at worst (mbist, slow) and hold +0.063 ns (fast), against
+0.070 and +0.018 ns on make-signoff-1's layouts (flat-2).

The slowest data slews at slow on sign-off's parasitics are 0.709 ns at the
top (``_08619_/B1``) and 0.604 ns in the partition (``_46639_/A``), against
1.936 and 1.433 ns on make-signoff-1's layouts.

The partition's tree
--------------------

The partition's earliest register comes 2.140 ns after its clock pin at slow,
against the floorplan note's floor of 2.2 ns (2.167 ns before). Three settings
were tried, each a full layout of the partition:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - insertion, partition alone (ns)
     - skew (ns)
     - setup at maximum RC (ns)
   * - base of make-signoff-1
     - before
     - 2.153 to 2.358
     - 0.206
     - +0.603
   * - rc1 (partition)
     - estimates on the rules, clock slews 0.25 ns
     - 2.935 to 3.151
     - 0.215
     - +0.433
   * - rc2p
     - clock slews 0.15 ns
     - 2.210 to 2.338
     - 0.127
     - +0.650
   * - rc3p
     - rc2p with the builder's skew limit at 0.15 ns
     - 1.972 to 2.132
     - 0.160
     - +0.888

The partition-alone figures start at the clock port behind the driving cell
of the constraints, and the flat ones that the check reads start at the first
cell behind the pin with the top's own edge at it. The two differ by up to
70 ps (rc2p: 2.210 ns alone, 2.140 ns flat). The builder takes no target
for insertion, and its latency moved by 0.9 ns between settings that changed
nothing else. rc2p is kept, for its skew and slack. The miss stays in the
pending list.

What is left
------------

* The top's register skew is 0.455 ns at slow (flat and top alone), 0.275 ns
  flat at typical, against 0.25 ns. The late tail is the output and input
  stages at the east and west strips, behind gates whose branches the builder
  pads with inverter chains along the horizontal channel.
* The partition's insertion misses its floor by 60 ps.
* Global routing still leaves 2,091 tracks of overflow, 237 of them in the
  vertical channel and 1,324 in the north strip's row band in front of the
  OAM SRAMs. Detailed routing finishes clean.

On the layouts of release 1.0 (make-signoff-2), whose top netlist synthesis
made afresh under the new slew and fanout limits, the same flow gave a top
register skew of 0.558 ns at slow (0.324 ns at typical, 0.211 ns fast), a
partition insertion of 2.139 to 2.264 ns, flat setup +0.499 ns and hold
+0.063 ns, 1,722 tracks of overflow (246 in the vertical channel), and
slowest data slews of 0.748 ns at the top and 0.604 ns in the partition.

Release 1.1 replaced the tree builder's top-level tree by a planned
distribution, which met the clock tree targets (run record "Clock
distribution of release 1.1").
