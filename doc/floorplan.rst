Skikda-SHP floorplan
====================

Skikda-SHP is laid out in two levels. The port partition ``shaper_port`` is
placed and routed once, and the top ``shaper_top`` places four copies of its
abstract in a 2 x 2 block with the OAM SRAMs and its own logic in strips
around them. This note gives the outlines and how we sized them, the macro and
pin placement, the supply grid and the scan chains.

Partition
---------

Outline
~~~~~~~

The partition holds three SRAMs and a datapath band between them. The profile
SRAM sits at the north edge and the two state SRAMs side by side at the south
edge, so that all three pin edges face the band.

===================================  ==================  ===============  ===========
macro                                size (um)           place            orientation
===================================  ==================  ===============  ===========
``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78     north, west end  R0
``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97     south, west      MX
``RM_IHPSG13_2P_256x32_c2_bm_bist``  702.83 x 136.97     south, east      MX
===================================  ==================  ===============  ===========

Word B is read in P0, next to the descriptor inputs, so its SRAM takes the
west place and word A the east one.

The width is set by the south row. The two state SRAMs need 1,405.66 um, and
a gap of at least two x halos (20 um) keeps their keep-outs apart. Beside them
we leave an 80 um column on each side for the descriptor input registers and
the result registers, whose pins sit at the south end of the west and east
edges. That gives a core of 1,585.92 um (3,304 sites) and, with a 4.80 um
margin on each side, a die 1,595.52 um wide.

The height is set by area. We size the core so that cells and macros fill 54%
of it once the clock tree and the timing and hold repair are in:

.. code-block:: text

   H_core = (A_macros + 1.12 * A_placed) / (0.54 * W_core)

``A_macros`` is 285,714 um2 and ``A_placed`` is the cell area of the placed
netlist, which already holds the scan flops and the repair buffers of
placement. The tree and the later repairs add 15 to 20% to the synthesized
area on IHP, and about 3% of it is already in place after placement, so we
allow 12% more. With the placed partition at 646,650 um2 (35,400 cells) this
gives 1,179.36 um, or 312 rows, and a die of 1,595.52 x 1,186.92 um.

The partition is therefore about 40% taller than the plan's 850 um, because
its netlist has about twice the 17,000 cells that were estimated. The top
grows with it (see "Top").

Keep-outs and rows
~~~~~~~~~~~~~~~~~~

Each SRAM has a halo of 10 um at its sides and 20 um above and below. Rows
are cut inside the halo, so no cell can be placed there. The 20 um in front
of the pin edge leaves room for the pin escapes and the tie cells of the
unused SRAM inputs. All three SRAMs are flush with the core edge, so their
outer halos fall outside the core.

Pins
~~~~

==========================================================  =====  ============================
pins                                                        edge   span (um from the die corner)
==========================================================  =====  ============================
``clk``, ``rst_n``, ``desc_*``                              west   20 to 320 from the south
``res_*``, ``res_len``                                      east   20 to 320 from the south
``cfg_*``, ``time_now``, ``time_age``, ``busy``, test pins  north  east of the profile SRAM
==========================================================  =====  ============================

Pins use Metal3 on the west and east edges and Metal4 on the north edge. The
north pins sit east of the profile SRAM, where no macro blocks their escape,
and close to the configuration decode and the upper-node bank. The placer puts
the upper-node flops in the east half of the band without help (their centre
of mass lies 275 um east of the band's middle).

Power grid
~~~~~~~~~~

================  ==================  ============  =========  ===========================
layer             use                 width (um)    pitch      joins
================  ==================  ============  =========  ===========================
Metal1            rails               0.44          row pair   TopMetal1 by via stacks
Metal5            straps over SRAMs   2.0           16 um      SRAM Metal4 pins, TopMetal1
TopMetal1         straps, block pins  4.0           77.76 um   Metal1, Metal5
================  ==================  ============  =========  ===========================

The TopMetal1 straps run the full height of the block and are its supply pins.
Their pitch is chosen so that the die width plus the top's vertical channel
(1,595.52 + 37.44 um) is exactly 21 pitches. Both partition columns then fall
on one strap pattern, and the top can cover every block pin with its own
TopMetal2 strap.

The plan also puts Metal5 straps across the band. We left them out. With
Metal5 straps in the band, the grid generator could not drop via stacks from
the rails to TopMetal1 within about 8 um of each strap and stopped with
unconnected rail channels, whether the straps lay over rails of their own net
or not. The band's rails are fed from TopMetal1 directly.

Scan
~~~~

Every flop is swapped for ``sg13g2_sdfrbp_1`` after the floorplan, before the
grid exists. The four chains are stitched from the first global placement.
The flops are cut into four columns of equal count from west to east, and each
chain runs south through the west half of its column and back north through
the east half, so both its ends lie near the north pins. A synchronizer's
first stage always shifts straight into its second stage, so no chain ends on
it. The scan enable reaches every scan flop and clock gate through the buffer
tree that placement repair builds (fanout 8 at most).

Top
---

Outline
~~~~~~~

The four partitions form a 2 x 2 block. Ports 0 and 1 take the west column and
ports 2 and 3 the east column. The north row is placed R0 and the south row
MX, so that every copy has its descriptor and result pins at the horizontal
channel and its configuration, time and test pins facing a strip.

=============  ===========================  ===========
instance       lower left corner (um)       orientation
=============  ===========================  ===========
``u_port0``    60.48, 1,480.08              R0
``u_port1``    60.48, 253.26                MX
``u_port2``    1,693.44, 1,480.08           R0
``u_port3``    1,693.44, 253.26             MX
=============  ===========================  ===========

=========================  ===========  =====================================================
part                       size (um)    contents
=========================  ===========  =====================================================
west strip                 50           input stage (T1), descriptor pins
east strip                 50           output stage (T2), result pins
north strip                about 200    OAM SRAMs of ports 0 and 2, register port, time base,
                                        test control, north pins
south strip                200          OAM SRAMs of ports 1 and 3
horizontal channel         40           descriptors of ports 2 and 3, results of ports 0 and 1
vertical channel           37.44        clock, configuration, time and test of the south row
north and south margins    50.40        supply buses
west and east margins      10.08
=========================  ===========  =====================================================

A strip of 200 um takes an OAM SRAM (136.97 um), its 20 um halo and a band of
rows in front of its pins. The vertical channel is 37.44 um rather than 40 um
so that the two columns share the strap pattern. The die comes to
3,348.96 x 2,914.64 um, against the plan's 3,350 x 2,250 um, because the
partitions are taller.

Each port's two OAM SRAMs sit in the strip that its partition faces, 80 um in
from the partition's west edge and 20 um apart, flush with the core edge (R0
in the north, MX in the south). The 207 um between the two north pairs hold
the register port, the test control and the north pins.

The SRAMs keep their 10 and 20 um halos as cut rows. Around the partitions only
2 um of rows are cut, so that the channels keep rows for repeaters, and soft
blockages keep the global placer out of the channels.

Power grid and supply taps
~~~~~~~~~~~~~~~~~~~~~~~~~~

TopMetal2 belongs to the top. Its straps run north to south, against the
layer's preferred direction, 4 um wide at the partitions' pitch of 77.76 um.
Each one lies exactly over a TopMetal1 supply pin of the partitions and is
joined to it by vias along its whole length. Between the blocks, the same
straps feed the top's Metal1 rails through via stacks, and Metal5 straps over
the OAM SRAMs join their Metal4 supply pins to the straps above.

Along the north and south edges the straps meet the supply buses in the 50.4 um
margins.

* The VDD bus is TopMetal2, 20 um wide, along the die edge. The VDD straps run
  on to it.
* The VSS bus is TopMetal1, 20 um wide, between the core and the VDD bus. The
  VSS straps end over it and drop onto it with two columns of vias. It crosses
  under the VDD straps, so the two nets never meet on one layer.

Supply enters at six taps a rail, three on each of the north and south edges,
at a sixth, a half and five sixths of the width. The taps are the block's
supply pins, and their centres are the feed points for the IR drop analysis.

=====  =====  =========  ===========  ===========
net    edge   layer      x (um)       y (um)
=====  =====  =========  ===========  ===========
VDD    north  TopMetal2  558.16       2,897.46
VDD    north  TopMetal2  1,674.48     2,897.46
VDD    north  TopMetal2  2,790.80     2,897.46
VDD    south  TopMetal2  558.16       16.92
VDD    south  TopMetal2  1,674.48     16.92
VDD    south  TopMetal2  2,790.80     16.92
VSS    north  TopMetal2  543.44       2,873.46
VSS    north  TopMetal2  1,709.84     2,873.46
VSS    north  TopMetal2  2,798.48     2,873.46
VSS    south  TopMetal2  543.44       40.92
VSS    south  TopMetal2  1,709.84     40.92
VSS    south  TopMetal2  2,798.48     40.92
=====  =====  =========  ===========  ===========

The VSS taps lie on the ends of the VSS straps nearest to those points.

Scan
~~~~

Top chain k (0 to 3) starts at ``scan_in[k]``, runs through a segment of top
flops and enters ``u_port0.scan_in[k]``, from where the netlist already links
the partitions' chains in turn to ``scan_out[k]``. Chain 4 holds the ``mclk``
flops alone. The top flops lie in strips around the block, so each clock's
flops are ordered by their angle around the die centre and cut into arcs of
equal count.

Channel nets
------------

We count a net in a channel arm when its pins span more than half of the arm's
length inside the arm's width. The counts below are taken from the placed top.

==================================  ======================================  =======
arm                                 planned signals                          nets
==================================  ======================================  =======
horizontal channel, west of centre  descriptors of ports 2 and 3             77
horizontal channel, east of centre  results of ports 0 and 1                 43
vertical channel, south of centre   south row configuration, time and test  274
vertical channel, north of centre   south row configuration, time and test  287
==================================  ======================================  =======

The horizontal channel keeps within the limit of 100 nets. The vertical
channel does not. The south row's configuration, time and test signals come to
about 80 nets, as planned, but the vertical channel also carries the register
access bus of the south OAM counters (about 115 nets between the register
port in the north strip and ``g_oam[1]`` and ``g_oam[3]``), their memory BIST
lines, and the result taps of ports 0 and 1 for the OAM counters. These were
not in the plan's count.

A trial global route of the placed top confirms it. With the layer
adjustments we use for routing (0.65 on Metal2, 0.5 on Metal3, 0.15 above),
14% of the die asks for more tracks than detailed routing can fill, and
TopMetal1 is at 111% of its capacity. Most of the overflow lies in the
vertical channel and in the partitions' outlines next to it, where the router
has nowhere else to go. Letting the top route north to south on TopMetal2
between its supply straps cut the short gcell edges from about 68,000 to
12,000, which is still far from routable. The same trial on the partition
alone leaves 8 overflowing gcell edges, and its fullest spot uses 98% of its
tracks.

The top therefore needs fewer nets across the block before it is routed. The
largest items are the register access bus to the south OAM counters, which
could use the narrow beat format of the configuration bus, and the OAM result
taps of ports 0 and 1.

Checks
------

``scripts/check_floorplan.py`` holds the placed partition to this note. It
reads the placed DEF and the partition's flow settings and fails when any of
these does not hold.

* The utilization, with the 12% still to come, is 54% within 2 points. Two
  points are about 6% of the cell area, which covers the spread of the repair
  allowance and ordinary netlist changes. A larger change calls for a new
  outline, which moves the top as well.
* No cell lies in an SRAM halo, no two SRAMs overlap, the profile SRAM is R0
  at the north core edge and the state SRAMs are MX at the south core edge.
* Every pin lies on its edge as listed above, west and east pins in the
  southern 40% of the edge, north pins clear of the profile SRAM, and no pin
  is on TopMetal2.
* The highest routing layer is TopMetal1, and the grid uses no TopMetal2.
* Four chains run from ``scan_in[k]`` to ``scan_out[k]``, hold every scan flop
  once, differ in length by two flops at most and do not end on a
  synchronizer's first stage. The scan enable reaches every scan flop and
  clock gate.

``tests/test_check_floorplan.py`` builds a small partition that meets all of
these, then twelve copies with one fault each, and expects the check to pass
the first and fail each of the others.
