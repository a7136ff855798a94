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

The south row sets the least width. The two state SRAMs need 1,405.66 um, a
gap of at least two x halos (20 um) keeps their keep-outs apart, and an 80 um
column on each side holds the descriptor input registers and the result
registers, whose pins sit at the south end of the west and east edges. That
asks for a core of at least 1,585.92 um.

The core area is set by utilization. We size the core so that cells and
macros fill 54% of it once the clock tree and the timing and hold repair are
in:

.. code-block:: text

   A_core = (A_macros + 1.12 * A_placed) / 0.54

``A_macros`` is 285,714 um2 and ``A_placed`` is the cell area of the placed
netlist, which already holds the scan flops and the repair buffers of
placement. The tree and the later repairs add 15 to 20% to the synthesized
area on IHP, and about 3% of it is already in place after placement, so we
allowed 12% more. With the placed partition at 646,650 um2 (35,400 cells) the
core comes to 1,870,300 um2, and we keep that area.

Within that area the width is chosen for the top, which should be about 1.5
times as wide as it is high. The top is two partitions wide and two high, so
for a partition die of W x H um (see "Top" for the strips):

.. code-block:: text

   W_top = 2 W + 157.92
   H_top = 2 H + 540.80

Setting ``W_top = 1.5 H_top`` with the core area above gives a core of about
1,850 x 1,010 um. We then round the width so that the die and the top's
vertical channel span a whole number of TopMetal1 strap pitches (see "Power
grid"), with a pitch of whole sites close to the earlier one:
1,858.56 + 37.44 = 1,896.00 um, or 25 pitches of 75.84 um. The core is
1,848.96 um wide (3,852 sites) and 268 rows (1,013.04 um) high, 0.15% more
area than asked for. With margins of 4.80 um at the sides and 3.78 um at the
top and bottom, the die is 1,858.56 x 1,020.60 um and the top 3,875.04 x
2,582.00 um (1.50:1).

The state SRAMs keep their 80 um from the side edges, so the extra width opens
a gap of 283 um between them, which fills with cells. The partition is about
20% taller and 16% wider than the plan's 1,600 x 850 um, because its netlist
has about twice the 17,000 cells that were estimated.

The routed partition shows that the allowance was too large. From placement to
the final database the cell area grew by 4.3% (683,080 to 712,691 um2), and a
netlist 6% larger than the one above ended at 53.3%. The floorplan check
therefore projects with 5%.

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
``rst_n``, ``desc_*``                                       west   20 to 320 from the south
``clk``                                                     south  929.28, the middle
``res_*``, ``res_len``                                      east   20 to 320 from the south
``cfg_*``, ``time_now``, ``time_age``, ``busy``, test pins  north  east of the profile SRAM
==========================================================  =====  ============================

Pins use Metal3 on the west and east edges and Metal4 on the north edge. The
north pins sit east of the profile SRAM, where no macro blocks their escape,
and close to the configuration decode and the upper-node bank. The placer puts
the upper-node flops in the east half of the band without help (their centre
of mass lies 275 um east of the band's middle).

Every port gets a buffer of its own ahead of global placement, because
sign-off wants one between each switching port and the logic. Repair alone
left two outputs (``bist_fail`` and ``cfg_rvalid``) without one.

Power grid
~~~~~~~~~~

================  ==================  ============  =========  ===========================
layer             use                 width (um)    pitch      joins
================  ==================  ============  =========  ===========================
Metal1            rails               0.44          row pair   TopMetal1 by via stacks
Metal5            straps over SRAMs   2.0           16 um      SRAM Metal4 pins, TopMetal1
TopMetal1         straps, block pins  4.0           75.84 um   Metal1, Metal5
================  ==================  ============  =========  ===========================

The TopMetal1 straps run the full height of the block and are its supply pins.
Their pitch is chosen so that the die width plus the top's vertical channel
(1,858.56 + 37.44 um) is exactly 25 pitches. Both partition columns then fall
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

Wire estimates
~~~~~~~~~~~~~~

Placement, the clock tree and every repair before routing time the wires by
estimate, and the estimates follow the kit's extraction rules, which sign-off
extracts with. The platform's own layer values do not match those rules. A fit
of sign-off's extraction of the final top and partition of make-signoff-1,
layer by layer over 58,000 routed nets, gave the figures below.

=========  ======================  =====================  =================  ================
layer      R, extraction (ohm/um)  R, platform (ohm/um)   C, extraction      C, platform
                                                          (fF/um)            (fF/um)
=========  ======================  =====================  =================  ================
Metal2     0.44                    2.54                   0.197              0.169
Metal3     0.44                    1.54                   0.159              0.183
Metal4     0.44                    0.63                   0.172              0.166
Metal5     0.44                    0.68                   0.158              0.086
TopMetal1  0.01                    not set                0.093              not set
=========  ======================  =====================  =================  ================

Vias add 20 ohm a cut up to Via4 and 4 ohm for TopVia1. With the platform's
values the tree builder priced a Metal5 trunk at half its capacitance, and a
small inverter on 300 um of it switched in 0.26 to 0.34 ns once routed, against
0.08 to 0.17 ns planned. Strong drivers on long wires came out faster than
planned, because the platform's resistance is too high. At the top that took
the routed register skew from the builder's 0.31 ns to 0.93 ns.

Sign-off times the slow corner with the maximum RC, 12% more wire capacitance
than the nominal rules, and the fast corner with 12% less. The flow times
both with the nominal rules, and the repair after routing keeps a setup margin
for the difference (see "Clock tree and routing" at the top).

Slew and fanout limits
~~~~~~~~~~~~~~~~~~~~~~

The Liberty limit of 2.5 ns lets a long net through at a slew that costs the
next stage dearly. At the slow corner a gate loses about a third of its input
slew in delay (``sg13g2_nand2_1`` driving 23 fF takes 0.18 ns at a 0.10 ns
input slew, 0.29 ns at 0.33 ns, 0.40 ns at 0.64 ns and 0.53 ns at 1.26 ns),
and its own output edge slows with it. A minimum inverter on 1 mm of Metal4,
about 0.17 pF, switches in about 1 ns. At the top such nets ran 2 mm with
slews over 1 ns before the last ECO.

The constraints of both levels therefore limit data slews to 0.75 ns, at
which a stage loses at most about 0.25 ns to its input, 3% of the cycle. A
``sg13g2_buf_4`` drives about 1 mm within it, so repair buffers nets of more
than 1 to 2 mm. Clock nets are limited to 0.15 ns. The tree builder aims at
four fifths of that at the registers (115 ps, against the 84 ps that it chose
from the libraries without a limit), and trunk edges stay sharp enough that an
arrival hardly depends on the exact load of its wire. At 0.25 ns the builder
aimed at 185 ps and the partition's insertion rose from 2.2 to 2.9 ns (rc1).
Fanout is held to 8 on every net, which is the Liberty default. Repair works
20% below these limits, for the antenna diodes that are placed after it and
for sign-off's maximum RC.

Clock tree and repair
~~~~~~~~~~~~~~~~~~~~~

The tree is built from ``clk`` through the RTL's clock gates down to the
registers and SRAMs. Its leaves drive at most 8 sinks, which is the Liberty
fanout limit, and the skew it may build up is bounded at 250 ps. Without that
bound the tree builder trades skew for slack, and the port budgets then move
with every run.

Timing repair waits until the tree exists. The SDC is then read again with
``clock_tree_built`` set, so that the port delays count from the registers'
mean clock arrival, and setup and hold are repaired with a hold margin of
0.1 ns. The margin is for the SRAM inputs, whose hold time at the slow corner
is 0.9 to 1.0 ns.

Routing
~~~~~~~

Global routing takes 65% of the tracks off Metal2, 50% off Metal3 and 15% off
the layers above. Metal2 and Metal3 carry the pin access, and crowding them
makes detailed routing slow. Placement keeps a flat 30%, since it inflates
cells by these figures.

After detailed routing the block is extracted and repaired once more, because
the earlier repairs work on estimated wires and leave a few hold ends just
short. The repair adds its buffers and routes them in the same step. Fill uses
``sg13g2_fill_1`` and ``sg13g2_fill_2`` alone, since decap cells break the
kit's rule M1.b.

The abstract and the three timing views (slow, typical and fast) are written
from the routed database with its extracted parasitics, each view in a session
of its own. With several corners loaded, every view would get the slow
clock-to-output. The SDC is read without its driving cell, which the view
writer would count into every arc and so hide hold misses at the top.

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
``u_port0``    60.48, 1,313.76              R0
``u_port1``    60.48, 253.26                MX
``u_port2``    1,956.48, 1,313.76           R0
``u_port3``    1,956.48, 253.26             MX
=============  ===========================  ===========

=========================  ===========  =====================================================
part                       size (um)    contents
=========================  ===========  =====================================================
west strip                 50           input stage (T1), descriptor pins
east strip                 50.32        output stage (T2), result pins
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
so that the two columns share the strap pattern, and the east strip is 0.32 um
wider than the west one to make the core a whole number of sites. Across the
die that adds up to 157.92 um beside the two partition columns and 540.80 um
above and below the two rows. The die comes to 3,875.04 x 2,582.00 um
(1.50:1), against the plan's 3,350 x 2,250 um, because the partitions are
larger. The row placement snaps the north row 0.1 um down, so the horizontal
channel is 39.9 um wide.

Each port's two OAM SRAMs sit in the strip that its partition faces, 80 um in
from the partition's west edge and 20 um apart, flush with the core edge (R0
in the north, MX in the south). The 207 um between the two north pairs hold
the register port, the test control and the north pins.

The SRAMs keep their 10 and 20 um halos as cut rows. Around the partitions
rows are cut 2 um to the sides and 4 um above and below, so that the channels
keep rows for repeaters, and soft blockages keep the global placer out of the
channels. The 4 um keep the TopMetal1 pad of every rail's via stack, which
reaches 0.95 um past the rail, more than the 1.64 um spacing away from the
partitions' TopMetal1. With 2 um, the pads of the row under the north
partitions came 1.15 um from their edge (50 router markers).

Power grid and supply taps
~~~~~~~~~~~~~~~~~~~~~~~~~~

TopMetal2 belongs to the top. Its straps run north to south, against the
layer's preferred direction, 4 um wide in pairs at the partitions' pitch of
75.84 um. Each strap lies exactly over a TopMetal1 supply pin of the
partitions and is joined to it by vias along its whole length. Between the
blocks, the same straps feed the top's Metal1 rails through via stacks, and
Metal5 straps over the OAM SRAMs join their Metal4 supply pins to the straps
above.

The west strip, the vertical channel and the east strip fall between two pairs
of the pattern, and each gets a pair of its own in its middle. Without them
the grid generator left short straps there that ended at the channel rows, so
the strips' cells were fed through Metal1 rails and dropped 3.6% (VDD) at the
west strip. The vertical channel's pair feeds only its repeaters and has the
least TopMetal2 width, 2 um. Its via stacks to the rails close the vertical
tracks beneath them along the whole channel, and at 4 um they closed 17 of the
77 tracks of Metal2 and Metal4 there. At 2 um they close 8, and each stack
meets its bus with one column of vias.

Along the north and south edges the straps meet the supply buses in the
margins.

* The VDD bus is TopMetal2, 20 um wide, along the die edge. The VDD straps run
  on to it.
* The VSS bus is TopMetal1, 20 um wide, 4 um outside the core and 4 um inside
  the VDD bus. The VSS straps end over it and drop onto it with two columns of
  vias. It crosses under the VDD straps, so the two nets never meet on one
  layer. The 4 um keep it clear of the via stacks of the outer rows, whose
  TopMetal1 pads reach 0.95 um past the core edge.

Supply enters at six taps a rail, three on each of the north and south edges,
at a sixth, a half and five sixths of the width. The taps are the block's
supply pins, and their centres are the feed points for the IR drop analysis.
The VSS taps lie on the ends of the VSS straps nearest to those points.

=====  =====  =========  ===========  ===========  ===========
net    edge   layer      x (um)       y (um)       size (um)
=====  =====  =========  ===========  ===========  ===========
VDD    north  TopMetal2  645.84       2,566.82     20 x 20
VDD    north  TopMetal2  1,937.52     2,566.82     20 x 20
VDD    north  TopMetal2  3,229.20     2,566.82     20 x 20
VDD    south  TopMetal2  645.84       14.92        20 x 20
VDD    south  TopMetal2  1,937.52     14.92        20 x 20
VDD    south  TopMetal2  3,229.20     14.92        20 x 20
VSS    north  TopMetal2  683.60       2,542.82     4 x 20
VSS    north  TopMetal2  1,933.76     2,542.82     2 x 20
VSS    north  TopMetal2  3,262.16     2,542.82     4 x 20
VSS    south  TopMetal2  683.60       38.92        4 x 20
VSS    south  TopMetal2  1,933.76     38.92        2 x 20
VSS    south  TopMetal2  3,262.16     38.92        4 x 20
=====  =====  =========  ===========  ===========  ===========

Sizing
^^^^^^

The budget is 0.8% of 1.2 V, or 9.6 mV, on each rail at full load
(specification, "Power"). Full load is about 75 mW at the typical corner: 16.2
to 16.5 mW for each routed partition and 9.3 mW for the top with its clock
tree, by the workload estimate. That is 62.5 mA a rail.

Current leaves the taps along the buses and runs north to south along the
straps, 54 of them a net, so each carries about 1.2 mA, drawn evenly along its
2,480 um and fed from both ends. The drops along the way are:

.. code-block:: text

   strap, 4 um TopMetal2      R = 0.0145 * 2480 / 4 = 9.0 ohm
                              1.2 mA * 9.0 ohm / 8  = 1.4 mV
   bus, one tap's half span   646 um, 0.47 ohm (TopMetal2) or 0.68 ohm (TopMetal1)
                              5.2 mA * R / 2        = 1.2 mV (VDD), 1.8 mV (VSS)
   VSS tap, 18 vias           10.4 mA * 2.2 ohm / 18 = 1.3 mV

That is 2.6 mV for VDD and 4.5 mV for VSS from the taps to the partitions'
pins, well inside the budget, so the straps keep the pins' width and the buses
stay at 20 um. What is left goes to the via stacks and rails of the strips,
where the top's own cells draw their current. A via stack under a 4 um strap
has two TopVia2 and four TopVia1 cuts, and that is where the worst drops lie.
Straps of 8 um would double those cuts, but their stacks closed the vertical
channel in global routing (165% at its north arm), so they are not used.

Checks
^^^^^^

``flow/shaper_top/ir_drop.tcl`` runs after routing at the typical corner and
feeds each rail at its six taps alone. The partitions' timing views carry no
power, so each copy is given its full-load power (``PORT_POWER_MW``, 16.5 mW),
and the top's cells take theirs at the default activity. It writes
``6_ir_drop.txt`` with the worst pin of each rail.

================================  ==========  ==========
figure                            VDD         VSS
================================  ==========  ==========
partitions' pins, worst           2.9 mV      3.8 mV
any pin, worst                    10.6 mV     16.2 mV
any pin, worst (% of 1.2 V)       0.88%       1.35%
================================  ==========  ==========

The top's cells come to 46.6 mW at the default activity, five times the
workload's 9.3 mW, so these figures are well above full load. Scaling the
top's share of each drop to the workload gives about 4.5 mV (0.37%) for VDD
and 6.3 mV (0.52%) for VSS. Both worst pins lie in the south strip, at the
relay beside port 3's OAM SRAMs (x 2,016 to 2,025 um).

IR drop
^^^^^^^

Sign-off's ir check solves the static drop of each rail at the typical corner
(1.2 V) and at the power of the workload's steady window, which is full load.
The partition is fed over its 25 TopMetal1 pin shapes a net, and the top at
the six taps a rail listed above. For VSS the figure is the rise above 0 V.

===========  ====  ==========  ==================  =================  =========
level        rail  worst (mV)  worst (% of 1.2 V)  worst pin (um)     mean (mV)
===========  ====  ==========  ==================  =================  =========
shaper_port  VDD   0.244       0.020               570.0, 869.4       0.029
shaper_port  VSS   0.250       0.021               683.8, 336.4       0.029
shaper_top   VDD   5.812       0.484               1,921.9, 759.8     3.943
shaper_top   VSS   4.394       0.366               3,844.3, 1,277.6   2.682
===========  ====  ==========  ==================  =================  =========

The figures come from the whole sign-off runs of both levels in
make-signoff-3 (partition variant base, top variant eco). The partition draws
15.70 mW at full load with its SRAMs' counted access power, and the top counts
each copy at that figure and draws 78.71 mW in all. Both levels are inside
their 0.8% share. The two worst pins added together, 6.1 mV (0.51%), leave
more than two thirds of the 1.6% that the levels have between them.

The top's worst VDD pins lie in the vertical channel, about 760 um up the die,
where its narrowed strap pair feeds the repeaters and the clock structure's
drivers from the buses alone, and its worst VSS pins in the east strip. The
partition's worst VDD pin lies at 570.0, 869.4 um. In the top's
map the partitions are blank, since the top's check sees each copy as one
load (the dot at its centre), and the drop inside a copy is the partition's
own figure.

.. figure:: images/shaper_port_ir.png
   :width: 800

   Drop of the partition, whole sign-off run of make-signoff-3 (layout
   variant base). Each bin shows its worst pin, grey bins hold no supply pin (the
   three SRAMs), and the cross marks the worst pin.

.. figure:: images/shaper_top_ir.png
   :width: 800

   Drop of the top, whole sign-off run of make-signoff-3 (layout variant
   eco).
   The squares are the supply taps.

``make ir-map`` draws both pictures with ``scripts/ir_map.py`` from the run
folders in ``IR_PORT_RUN`` and ``IR_TOP_RUN``. The script fails when a voltage
file is missing, empty or has a line it cannot read, when a rail's worst drop
is over its level's share, and when the worst drop it finds differs from the
run's ``ir_drop_mv`` by more than the 1 uV resolution of the voltages.

Scan
~~~~

Top chain k (0 to 3) enters ``u_port0.scan_in[k]`` from ``scan_in[k]`` as the
netlist links it, runs through the partitions' chains in turn (0, 2, 3, 1),
and leaves ``u_port1.scan_out[k]`` through a segment of top flops to
``scan_out[k]``. Chain 4 holds the ``mclk`` flops alone. The top flops lie in
strips around the block, so each clock's flops are ordered by their angle
around the die centre and cut into arcs of equal count.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

The partitions enter as their routed abstract and timing views, and their GDS
is merged into the top's. The tree settings, the repair after the tree and
the repair after detailed routing are the partition's. The layer adjustments
differ in the channels and the strips (see "Global routing").

The clock is laid out as described in "Clock distribution". The partition's
views for the top's layout are written on the flow's own extraction of the
routed partition, one corner a session.

The builder's trees below the taps are balanced on estimated wires that follow
the extraction rules (see "Wire estimates"). Three settings keep them close to
what routing gives:

* The clock slew limit of 0.15 ns makes the builder aim at 115 ps at the
  registers.
* The tree's nets stay on Metal2 to Metal5. TopMetal1 keeps few free tracks
  between the pads of the via stacks, and clock nets that climbed to it came
  out two to three times their span.
* Each clock gate is placed at the middle of the sinks on its output before
  the tree is built. Placement had put gates beside the logic of their
  enables, up to a millimetre from their registers.

The port delays count from the register nearest the mean clock arrival, which
the constraints choose when they are read. The top reads its constraints
again on extracted wires after detailed routing, ahead of the last repair, so
that the repair, the final reports and sign-off all count from the same
register. That repair keeps 0.25 ns of setup in hand for sign-off's maximum
RC, which took up to 0.18 ns from a path on the nominal wires, and holds slews
15% below their limits. The nets of ports under case analysis (``test_mode``)
are buffered after timing repair, which would otherwise take their buffers
off, since they carry no timing.

The ECO on the routed top measures every group of registers again on
sign-off's extraction, against the partitions' mean register arrival on
sign-off's extraction of the partition, and adds buffer stages in front of a
group's root or takes them out of its trim chain, to the nearest step. It
then repairs hold, slews and setup on that extraction and routes the nets of
changed cells again. A net routed again goes round the wires in place and can
come out longer than the wire its repair judged, so the ECO extracts the new
routes, repairs slews once more with the flow's margin and routes again the
nets of any cell that this changes.

Before global routing one ``sg13g2_antennanp`` goes beside each partition
input and beside each gate that a partition output drives (448 on the current
netlist). A long top net at a hardened block can break the antenna rule in the
merged GDS where the router's own check, which sees only the abstract, passes.

Channel nets
------------

We count a net in a channel arm when its pins span more than half of the arm's
length inside the arm's width. The counts below are taken from the placed top,
after the repair buffers of placement, and from its global placement before
them. A net that repair cuts into pieces can count once for each piece, so the
placed count is the higher one in the vertical channel.

==================================  ======================================  ======  =============
arm                                 planned signals                         placed  before repair
==================================  ======================================  ======  =============
horizontal channel, west of centre  descriptors of ports 2 and 3            34      75
horizontal channel, east of centre  results of ports 0 and 1                28      39
vertical channel, south of centre   south row configuration, time and test  91      84
vertical channel, north of centre   south row configuration, time and test  83      70
==================================  ======================================  ======  =============

Every arm keeps within the limit of 100 nets. The first placement of the top
had 274 and 287 nets in the two vertical arms, because the register access bus
of the south OAM counters, their memory BIST lines and the OAM result taps of
ports 0 and 1 crossed the block as well. The top now keeps them off the
vertical channel:

* The south strip is reached over one byte-wide relay. It carries the
  configuration beats of ports 1 and 3 and the request beats of the south
  counters (11 nets), and brings back the reply bytes of both with a valid
  each, and the counters' taken flag (11 nets).
* Each port's two OAM SRAMs have their own March engine beside them, so only
  the start level, the mode and the combined done and fail of each row leave a
  strip.
* The result taps are taken in the output stage on the east side and
  registered again where they enter the strips.
* The south strip counts its own initialisation addresses.
* The partition scan chains are linked 0, 2, 3, 1, so that only the link into
  ``u_port1`` and the return to the top segment cross the rows.

What remains is the south row's time bus (20 nets), the relay (22), the
single test, reset and wake lines, and the clock. The time bus is the largest
item left. A copy of the time base in the south strip would remove it, but it
would have to take ``TIME`` presets in the same cycle as the north one.

A trial global route of the placed top, with the layer adjustments we use for
routing (0.65 on Metal2, 0.5 on Metal3, 0.15 above), compares as follows with
the first top at the same outline.

===================================  ===========  ==========
figure                               first top    now
===================================  ===========  ==========
die area above 100% of capacity      12.5%        0.5%
fullest gcell                        320%         143%
gcell edges short of tracks          60,565       801
TopMetal1 usage                      80%          23%
total wire length                    3.51 m       2.80 m
===================================  ===========  ==========

The fullest spots are now next to the crossing of the two channels, on Metal2
in front of the result pins of ports 0 and 1, where their escapes turn from
the vertical channel into the horizontal one.

On the routed layout
~~~~~~~~~~~~~~~~~~~~

``scripts/channel_nets.py`` counts the nets of each arm on the routed layout,
by the wire that runs along the arm, and names each net's class from its
source and loads through any repeaters. It also gives each arm's tracks on
every layer along it, those that the supply grid leaves free, and the tracks
that the router used on average. The table is from rc13eco, the layout that
the final sign-off rebuilt (see the run record "Clock tree, channels, slews
and setup margin of the top").

=========================  =====  ==============================================  ===========================
arm                        nets   largest classes                                 tracks free / used
=========================  =====  ==============================================  ===========================
vertical channel, south    79     relay 28, time bus 21, results 14, scan 5       Metal2 69 / 40, Metal4 69 /
                                                                                  52, TopMetal1 9 / 6
vertical channel, north    77     relay 25, time bus 21, results 11, scan 9       Metal2 69 / 40, Metal4 69 /
                                                                                  49, TopMetal1 9 / 6
horizontal channel, west   49     descriptors 49                                  Metal3 86 / 19, Metal5 70 /
                                                                                  34
horizontal channel, east   28     results 20, relay 4                             Metal3 86 / 14, Metal5 70 /
                                                                                  27
=========================  =====  ==============================================  ===========================

The remaining classes are BIST (4 an arm), OAM taps (3), one reset, one test
line, one descriptor net and the clock. Results here are the OAM result taps
from the output stage. The vertical channel's nets need about 96 tracks on
average and the free tracks number 147, but global routing keeps back 20% of
Metal2 and 15% of the layers above, and its gcells beside the strap pair's
via stacks hold 17 to 20 tracks against 27 elsewhere. It left 237 tracks of
overflow there (rc13) against 7,841 before (make-signoff-1). The rest of the
top's 2,091 tracks lie in the north strip (1,324), in the row band between
the north partitions and the OAM SRAMs, which holds the OAM logic of ports 0
and 2, and in the south strip (132). Detailed routing finished with no
violations.

Global routing
~~~~~~~~~~~~~~

Release 1.0's global route ended with 1,722 tracks over the adjusted
capacity, 1,258 of them in the north strip, and nearly all of those east of
the centre (x = 2,000 to 3,500 um), in the row band in front of port 2's OAM
SRAMs and at the SRAMs' lower edges. The congestion map and the router's log
showed four causes:

* The router stopped at its stock 30 rounds against overflow, while the
  overflow still fell by about 50 tracks a round. It now gets 100 rounds and
  stops by itself after about 25, once a round gains little.
* East of the centre the band holds, besides port 2's OAM logic, the part of
  the register port that spills out of the centre (``u_reg_core`` and
  ``u_south_link``). Its cell area is that of the west half (43,000 against
  46,000 um2), but its nets run the length of the band. With half of Metal3
  kept back, Metal3 and Metal5 could not carry them, and routes climbed over
  the SRAMs to run on Metal5 there. The SRAMs block Metal1 to Metal4, so at
  their edges only TopMetal1 runs upright, and those few tracks overflowed. A
  trial that kept routes off the SRAMs overflowed by 11,934 tracks, so the
  routes over them are needed. The top now keeps 35% of Metal3 back against
  the partition's 50%. Its strips' rows stand at about 55%, and release
  1.0's detailed route finished without violations with all 1,722 tracks of
  overflow on edges that still had free tracks.
* The strips' extra Metal2 cut for pin access covered the SRAM halos too,
  where no cell stands and the SRAMs' Metal2 pins are reached from below. It
  now covers only the rows, the band and the columns beside the SRAMs.
* Release 1.0's clock tree gave its nets a wider rule and padded branches
  along the band. The planned distribution takes the default rule below the
  taps.

With these changes the top's global route of make-signoff-3 ends with 242
tracks over the adjusted capacity, against 1,722 in release 1.0: 135 in the
north strip, 73 in the vertical channel's south arm, 27 in the south strip and
7 elsewhere. The tightest spot is now in the vertical channel beside its strap
pair (x = 1,901 to 1,930 um, y = 1,037 to 1,066 um), at 115% of what
detailed routing can fill, and detailed routing finishes without violations.
The target of no overflow before detailed routing is not reached. The north
strip's rest lies at the lower edges of port 2's SRAMs, where routes still
climb onto the SRAMs.

Clock distribution
------------------

Release 1.0 left the whole clock tree of each level to the tree builder. At
the top the builder balanced the top's registers against the partitions'
2.2 ns of internal insertion, reached them 4.5 to 5.1 ns after the ``clk`` pin
at slow and padded the branches of the input and output stages with chains of
small inverters along the horizontal channel. Routed, those chains came out
later than planned, and the top's registers spread 0.558 ns. We now lay out
the distribution from the ``clk`` pin to local taps as a fixed structure, and
the builder works only below the taps.

Wire and driver figures
~~~~~~~~~~~~~~~~~~~~~~~

The structure runs on Metal4 and Metal5 with the default rule, at the
extraction figures of "Wire estimates" (0.44 ohm/um and about 0.165 fF/um).
Every driver of the structure is ``sg13g2_buf_16``. At slow, with a 0.1 ns
input edge, its delay is about 0.127 ns plus 0.31 ns/pF of load and its
output edge about 0.022 ns plus 0.38 ns/pF. Its input is 16 fF.

A segment of length L between two such drivers therefore takes

.. code-block:: text

   load       C = 0.165 L + 16 fF
   driver     0.127 + 0.31 C                    (ns, C in pF)
   wire       0.44 L (0.165 L / 2 + 16 fF)      (Elmore)
   far edge   sqrt((0.022 + 0.38 C)^2 + (2.2 wire)^2)

=============  =========  ==========  ===========  ===============
segment (um)   C (fF)     stage (ns)  wire (ps)    far edge (ns)
=============  =========  ==========  ===========  ===============
475            94         0.167       11           0.061
600            115        0.180       17           0.076
800            148        0.202       29           0.098
950            173        0.220       39           0.123
=============  =========  ==========  ===========  ===============

The clock edge limit is 0.15 ns and repair works 20% below it, at 0.12 ns.
Routed nets come out up to a fifth longer than their span, and sign-off's
slow corner adds 12% of capacitance, so we keep segments at 650 um or less
(far edge under 0.085 ns as planned). The wire's own resistance then adds a
tenth of the stage delay at most, and a wider rule would gain less than 10 ps
a stage, so the structure keeps the default rule. Its nets are held to Metal4
and Metal5, the layers that run along the channels, so that they stay off the
pin layers and off TopMetal1 between the via pads.

Partition
~~~~~~~~~

The partition's clock pin moves from the west edge to the middle of its south
edge (x = 929.28 um, Metal4), in the 283 um between the two state SRAMs. In the top that edge faces the horizontal channel in
both rows, since the north row is R0 and the south row MX, so all four clock
pins end up on the channel, 948 um either side of its crossing with the
vertical channel, and the two copies in a column face each other across it.

The tree inside the partition stays the builder's, with release 1.0's
settings. Its 5,892 clock pins (155 clock gates) fill the whole block, and the
builder's tree is balanced by construction from the middle of its sinks. In
release 1.0 (make-signoff-2) the registers were reached 2.139 to 2.264 ns
after the first cell behind the pin. Of that, the builder's trunk from the pin
on the west edge to the middle of the sinks (819, 480 um), 1,043 um long, took
0.70 ns, or 0.67 ns a millimetre, and the rest of the tree 1.44 to 1.56 ns.
Measured the same way, the trunk from the middle of the south edge to that
point is 590 um long, or 0.395 ns at the same rate, so we plan the registers
0.305 ns earlier than in release 1.0:

===========================  ====================  ==============
insertion at slow            release 1.0 (make-    planned
                             signoff-2)
===========================  ====================  ==============
earliest register            2.139 ns              1.835 ns
latest register              2.264 ns              1.955 ns
===========================  ====================  ==============

Window of the insertion delay
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top aligns its taps to the partitions' registers as its own views give
them (see "Top" below), so the top's layout is exact for the partition it was
built with. The window bounds how far a partition may drift from the plan,
through a later layout of the partition alone, before the top must be laid
out again. A copy whose registers spread s_p and a top whose registers spread
s_t, centred on each other and then moved apart by d, spread

.. code-block:: text

   skew = (s_p + s_t) / 2 + |d|        (for d larger than |s_p - s_t| / 2)

The top is planned to spread 0.16 ns (see "Arrivals and trims"), a copy
spreads 0.125 ns as in release 1.0, and sign-off's maximum RC can move the two
apart by 0.03 ns more than the flow sees. The skew target of 0.25 ns then
holds for d up to 0.25 - (0.125 + 0.16) / 2 - 0.03 = 0.0775 ns either way. The
window is the planned insertion widened by that much on each side, 1.76 to
2.03 ns at slow, and it bounds every register of a copy, the earliest and the
latest. It replaces the 2.2 to 2.6 ns of release 1.0, which was set for a pin
on the west edge. The fast corner is reported beside it but not held.

Top
~~~

The structure is an H along the channels with strip lines at its ends, built
of ``sg13g2_buf_16`` drivers at the points below. Coordinates are of the top's
die. The vertical channel's centre line is x = 1,937.76 um and the horizontal
channel's y = 1,293.81 um, and they cross at the centre point C.

===========  ========================  ===============================  ===========
node         place (um)                drives                           segment
===========  ========================  ===============================  ===========
R            1,937.76, 2,501.6         three drivers: trunk, north      pin 80
                                       line west, north line east
T            1,937.76, 1,897           trunk, second half               603
C            1,937.76, 1,293.81        three drivers: arms west and     603
                                       east, south arm
A west/east  1,463.76 / 2,411.76,      arm, second half                 474
             1,293.81
P west/east  989.76 / 2,885.76,        two drivers: the two partition   474
             1,293.81                  clock gates, the side feed
F west/east  512 / 3,363, 1,293.81     side feed, second half           477
W / E        35 / 3,840, 1,293.81      west or east strip tap           477
S            1,937.76, 762             south arm, second half           532
B            1,937.76, 230             two drivers: south line west     532
                                       and east
===========  ========================  ===============================  ===========

A node that drives several branches has one ``sg13g2_buf_16`` for each, side
by side, so that every segment is driven as in the table above, and the
segment into the node carries one 16 fF input for each of them.

The two strip lines are binary. Each half runs 964 um to a quarter point of
its strip (x = 973.9 and 2,901.6 um) in two segments, and the quarter point
then drives two taps 482 um to either side of it, at x = 492, 1,456, 2,420 and
3,384 um, one driver each. The quarter points and taps lie in the middle of
the strips' row bands, at y = 2,354.5 um between the north partitions and the
halos of the OAM SRAMs, and at y = 230 um in the south. The north line's first
segment also drops 147 um from R to the band, so it is 629 um long.

Equal drivers and equal wires follow from the floorplan's symmetry:

* The four partition clock pins are reached through R, T, C, A and P and the
  port's own clock gate, over the same lengths, and the two copies of a column
  take mirror-equal stubs of 20 um from P.
* The four taps of a strip are reached over the same lengths, and the west
  and east strip taps mirror each other.

.. figure:: images/shaper_top_clock.png
   :width: 800

   The clock nets of the routed top alone (make-signoff-3, variant eco): the
   trunk down the vertical channel, the arms along the horizontal channel,
   the strip lines in the north and south row bands and the side feeds in the
   west and east strips, with the trees below the taps.

The port clock gates (``g_input[k].u_port_gate``, ``sg13g2_slgcp_1``) stand
beside the partition clock pins, since each drives that pin alone. The pin
takes 56 fF, more than the gate drives within the clock slew limit, so a
``sg13g2_buf_8`` beside it drives the pin. These gates are held open in
initialisation, in memory BIST and in shift (``scan_en``), so the partitions
keep their clock in every test mode.

Taps
^^^^

Every top register, SRAM clock pin and clock gate that the tree builder would
reach hangs from the tap nearest to it. Besides the ten strip taps (four
north, four south, W and E) the nodes T, C, A, S and P serve as taps for the
registers that the placer puts in the channels (18 in release 1.0), and R
serves the register port and time base beside it, which lie 480 um from the
nearest north taps. A tap is a pair of ``sg13g2_buf_8`` beside its node, fed
through a trim chain.

A clock gate whose registers lie in the reach of several taps gets a copy for
each further tap, with the same enable and test enable, so that every copy
stands next to its registers. In release 1.0 gates drove registers up to
3.7 mm apart (the strip gates). The gates are taken from the registers up, so
that the copies of a gate hang from the copies of the gate above it in their
own taps. Sign-off's equivalence check proves clock gates as enables, so the
copies need no setting. The SRAM clock pins hang from their gates like
registers.

Below each tap its clock gates hang from one driver and its ungated registers
from another, and a clock gate whose output drives both registers and other
gates likewise gets a driver of its own for the registers. Every group of
registers then has its own root (a tap driver, a register driver or a clock
gate). The tree builder builds the tree of each such net alone
(``-clk_nets``), with the settings of release 1.0: clusters of eight, 100 um
between buffers, a skew bound of 0.25 ns.

The builder leaves clock nets close to the clock slew limit of 0.15 ns at
slow, and routing and sign-off's maximum RC add up to a fifth to a slew on
the flow's placement estimates. After the tree every clock net of the top is
therefore held on those estimates to 0.12 ns, the limit less the 20% at which
repair works, once before the trims and once after them: a buffer or inverter
of the tree over it takes the next size of its kind, and a clock gate over it
drives its tree through an ``sg13g2_buf_4`` (3.5 fF) beside it. The gate,
``sg13g2_slgcp_1``, comes in one size only, and a tree that the builder roots
in an ``sg13g2_inv_8`` (21 fF) holds the gate's output edge at about 0.16 ns.
The trims below take the new delays in. In release 1.5.1 (make-signoff-8)
that is 24 tree cells one size larger and 8 gates behind a buffer: the four
input stage gates, the time base's interval gate, the register port's read
data gate on ``mclk`` and the ``u_tap_gate`` gates of OAM units 2 and 3. The project's own
check, ``make clock-slew``, holds every clock pin of both levels to the limit
in the flat timing sessions, since sign-off's ``electrical`` check holds the
SDC's data slew limit and not its clock-path one.

Arrivals and trims
^^^^^^^^^^^^^^^^^^

With the stage delays above, each segment loaded by the inputs of the drivers
at its far end, and 0.06 ns from the pin to R, the structure reaches its
points at slow as follows (nominal wires, no trim):

=================================  ======================
point                              arrival (ns)
=================================  ======================
T, C, A and P                      0.24, 0.44, 0.61, 0.78
S                                  0.61
partition clock gate inputs        0.92
partition clock pins               1.28
partition registers (plan)         3.12 to 3.24
north taps                         0.59
south taps                         1.31
W and E taps                       1.12
=================================  ======================

Below a tap the builder's tree takes about 0.6 to 0.8 ns to an ungated
register and 1.0 to 1.3 ns through a clock gate, so every top register comes
before the partitions' registers without trim. The difference is made up at
the roots, never along a channel:

* Each group's mean arrival is set equal to the partitions' mean register
  arrival, which is the arrival at the partition clock pins plus the mean
  register arrival that the partition's views report from their clock pin.
* A tap's trim chain takes the least delay that any of its groups needs, less
  two fine steps. Each group root then gets the rest, as a chain in front of
  it, in three rounds measured anew: delay cells and buffers up to the need,
  then twice buffers to the nearest step.
* A gate that drives other gates takes, in front of its clock pin, the least
  delay that the groups below it need, so that its enable is checked against
  a clock as late as its registers allow.
* Trims only add delay. A top group that comes later than the partitions'
  registers untrimmed delays the partitions instead, by equal chains in front
  of the two column drivers P.
* The chains are ``sg13g2_dlygate4sd3_1`` (about 0.72 ns at slow),
  ``sg13g2_dlygate4sd1_1`` (0.34 ns) and ``sg13g2_buf_2`` (0.14 ns). The
  partition's trees take 2.3 times as long at slow as at fast (2.15 against
  0.93 ns in its views of release 1.0), and the delay cells 2.2 times, against
  2.0 to 2.1 for buffers, so the bulk of each trim is in delay cells.

Each group then lands within about half a buffer step (0.07 ns) of the
target, and the builder's tree inside a group spreads about 0.02 ns. We plan
the top to spread 0.16 ns at slow, which a trial of these scripts on the placed
top of release 1.0 met (2,517 registers within 0.159 ns on estimated wires).
The trims are measured on the placed tree, and routing moves them. The top's
ECO therefore measures every group again on sign-off's extraction of the
routed top and adds or takes out buffer stages at the group roots.

Insertion at the clk pin
^^^^^^^^^^^^^^^^^^^^^^^^

The planned insertion delay from the top's ``clk`` pin to the registers is
the partitions' register arrival, about 3.2 ns at slow, 2.1 ns at typical and
1.4 ns at fast, against 4.5 to 5.1 ns at slow in release 1.0. That is a change
of the block's interface, and the integration notes give the measured figures
for the chip's tree.

Shared and unshared branches
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Paths between the top and a partition share the clock only up to R (north
strip) or C (the rest), so 5% OCV applies to about 3 ns of unshared branch on
each side, or 0.3 ns a path at slow, against 0.45 to 0.51 ns in release 1.0.
Paths between the two partitions of a column share it up to P, and between
the columns up to C. Groups under one tap share it up to the tap.

Hold at fast
^^^^^^^^^^^^

The structure is buffers and the trims mostly delay cells. With the ratios
above, the top's registers come up to about 0.05 ns early against the
partitions' registers at fast. Paths from the top into a partition lose that
much of hold, and paths from a partition into the top gain it. The top's hold
repair after the tree and after routing works at both corners with a margin
of 0.15 ns, and the partition's with 0.1 ns. Shift mode is timed in the same
repair, since the flow leaves ``scan_en`` free.

Mode changes
^^^^^^^^^^^^

The structure carries ``clk`` in every mode. In shift mode the clock gates
pass the clock and the same tree clocks every chain. The test clock runs at
20 MHz there, so the structure's figures matter only for hold. ``mclk`` has a
tap of its own beside its 89 registers, and its gated and ungated groups are
trimmed to its latest one. The builder builds each listed net alone, so
without that ``mclk`` spread 0.458 ns (run record "Clock distribution of
release 1.1", cd1).

Port budgets
^^^^^^^^^^^^

The top's port delays count from the register nearest the top's mean clock
arrival, so they move with the tree and keep their budgets. That reference
register's arrival falls from about 4.9 ns to about 3.0 ns at slow.

Clock tree targets
------------------

We hold the routed trees of both levels to the figures below, timed flat from
the sign-off netlists and parasitics in the functional mode. The window of the
partition's insertion delay is derived in "Clock distribution".

=================  ===========================================  ============  ===============
figure             registers                                    corners       target
=================  ===========================================  ============  ===============
skew, each clock   of each partition copy, of the top, and all  every corner  at most 0.25 ns
                   of them together
insertion delay    of each partition copy, from its clock pin   slow          1.76 to 2.03 ns
=================  ===========================================  ============  ===============

An arrival is that of the clock's rising edge at a register's clock pin,
midway between its early and late time, which is how sign-off counts clock
latency. The skew of a group is its latest arrival less its earliest. A
copy's insertion delay counts from the first cell that its clock pin drives.

The SRAM clock pins and the skew of timed paths are reported beside these
figures but not held. The path figure is set by the enable checks of clock
gates, which sit high in the tree, and says little about the registers.

``make clock-tree`` runs ``scripts/clock_tree_check.py`` on the reports of
``make flat-timing`` (``scripts/flat_timing.tcl`` and
``scripts/clock_tree.tcl``). It fails on a figure outside its target and on a
missing, cut-short or unreadable report.

Checks
------

``scripts/check_floorplan.py`` holds the placed partition to this note. It
reads the placed DEF and the flow settings of both levels and fails when any
of these does not hold.

* The die is the partition's ``DIE_AREA``. The top's core holds two columns
  and two rows of it with the strips and channels above, and the top's die is
  1.5 times as wide as it is high, within 0.03.
* The TopMetal1 straps of each supply net have one pitch, and the die width
  plus the vertical channel is a whole number of pitches.
* The utilization, with the 5% still to come, is 54% within 2 points. Two
  points are about 6% of the cell area, which covers the spread of the repair
  allowance and ordinary netlist changes. A larger change calls for a new
  outline, which moves the top as well.
* No cell lies in an SRAM halo, no two SRAMs overlap, the profile SRAM is R0
  at the north core edge and the state SRAMs are MX at the south core edge.
* Every pin lies on its edge as listed above, west and east pins in the
  southern 40% of the edge, the clock pin within 1 um of the middle of the
  south edge, north pins clear of the profile SRAM, and no pin is on
  TopMetal2.
* The highest routing layer is TopMetal1, and the grid uses no TopMetal2.
* Four chains run from ``scan_in[k]`` to ``scan_out[k]``, hold every scan flop
  once, differ in length by two flops at most and do not end on a
  synchronizer's first stage. The scan enable reaches every scan flop and
  clock gate.

``tests/test_check_floorplan.py`` builds a partition of the planned outline
that meets all of these, with a block of plain cells for the area, then
nineteen copies with one fault each, and expects the check to pass the first
and fail each of the others.

Release 1.3
-----------

Release 1.3 lays the top out again from synthesis, with the counter pair
change and the fix of review row X1 in the RTL (integration notes, "Release
1.3"). The outline, the partitions, the SRAMs, the channels and the clock
distribution of release 1.1 stay as they are. What changes is the room in the
OAM strips and the spare cells.

Density in the strips
~~~~~~~~~~~~~~~~~~~~~

Each port's OAM registers lie along its strip, from the frame memory's pins to
the byte memory's and the partition's pins, so a strip's leaf, reply and
stage 3 registers span up to 2.3 mm. ``make strip-density`` measures, on a
placed top, the cell area over the row area of each group's band (its
registers' bounding box plus 20 um), and the density of a 50 um square
centred on each register. On release 1.1's placed top (run r11-place) it
gives:

=====  ===============  ============  =========================  ==========================
strip  band (um)        band density  50 um squares, mean / max  band density, release 1.3
                                                                 (derived)
=====  ===============  ============  =========================  ==========================
0      2,337 x 194      0.592         0.668 / 0.868              0.619
1      1,756 x 119      0.629         0.631 / 0.800              0.680
2      668 x 221        0.524         0.616 / 0.843              0.581
3      1,696 x 142      0.639         0.643 / 0.807              0.690
=====  ===============  ============  =========================  ==========================

Release 1.3's netlist has 756 more cells (16,647 um2, 172 of them flops) than
release 1.1's, 189 cells and 4,162 um2 a strip, all in the strips' OAM
logic. The last column adds that area to the same bands. The spare groups add
about 700 um2 a strip. The global placer places the new cells with the rest,
so the bands will widen a little instead of filling to these figures, but
they show that the strips reach about 0.69 against the target density of
0.60, which is where release 1.2's ECO found no room.

Room beside the registers
~~~~~~~~~~~~~~~~~~~~~~~~~

- The target density stays at 0.60. A lower global target would spread the
  partitions' neighbours as well and lengthen the channel nets, and the
  placer has no density of its own for a region.
- The leaf, reply, stage 3 and capture registers of every strip get a
  keep-out of two sites on each side in detailed placement
  (``set_placement_padding -instances``, set before the placed stage is
  legalized). That leaves up to four free sites beside each of about 220
  registers a strip, about 880 sites, against the 167 and 301 free sites
  that release 1.2.1 found within 20 um of the leaf registers of strips 3
  and 0. Later stages place their buffers into free sites, so the count
  that is left is measured on the final top.
- No region or fence is used. The strip logic has to follow its SRAM pins,
  and release 1.1's bounded regions of the ECO trials (run record of the
  counter pair ECO) pushed the isolation buffers to far gaps.

Spare cells
~~~~~~~~~~~

Spare groups are placed beside named register groups, after global
placement, on the free sites nearest to a median of their registers:

=============================  ======================================================
register group                 registers
=============================  ======================================================
OAM strip, leaf                ``g_oam[p].u_oam.leaf1`` to ``leaf4``
OAM strip, reply               ``access_read_data``, ``capture_*``
OAM strip, stage 3             ``*_data3``, ``is_access3``, ``write3``, ``kind3``,
                               ``leaf3``, ``len3``, ``held3``, the bypass selects
register port                  ``u_reg_front_end``, ``u_reg_core``
time base                      ``u_time_base``
input stage                    the descriptor registers of the west strip
output stage                   the flops behind ``u_output_gate``
=============================  ======================================================

One strip's registers of one group span up to 1.5 mm along the strip (1,541
um for strip 3's stage 3 registers in trial t1). A group's registers are
therefore cut in two at the middle of their longer side, and each half again,
until every register of a run lies within 500 um (along x plus along y) of
the run's median, and each run gets a spare cluster at its median. The count
of clusters follows from the placed registers. The places are found by query
on the placed database, never typed in. The mix of each cluster and its
tie-offs are in the integration notes.

The spare check in ``make signoff`` reports, for each register group, the
largest distance (along x plus along y) from one of its registers to the
farthest cell of the nearest spare cluster, and fails above 700 um: the
500 um of a run plus the cluster's own spread and its distance from the
median, which free sites decide. A fix through a spare at that distance costs two legs of about
0.14 pF each, near 1 ns a leg for a size-1 spare gate at slow. That suits
the strips' register paths with 2 ns or more of slack. A fix on the reply
path (+1.4 ns at global route in t1) must use the spare cluster of the reply
registers' own run.

Clock nets
~~~~~~~~~~

The clock nets get no wider spacing or shield in release 1.3. Review row V2
and release 1.2's skew diagnosis found up to 26 fF a net from the ECO's new
wires, which were routed after the trims had been set against release 1.1's
wires. Here every net is routed in one pass after the trims, and the setup ECO
then re-trims the groups on sign-off's extraction of the routed top, which
holds the coupling of every neighbour. ``make clock-tree`` reads the same
extraction of the final top. Release 1.1 met the skew target this way (0.195 ns at slow in
make-signoff-3). A double-spacing rule on the trunk and tap nets would take
routing tracks from the north strip, where the overflow target is tight, and
would change release 1.1's distribution. The skew is judged on the final top
at every corner.

Changes from the plan
~~~~~~~~~~~~~~~~~~~~~

The trials (run record "Release 1.3 layout") changed three things:

- The SRAM read clocks come 0.3 ns ahead of the partitions' mean register
  arrival (``SRAM_READ_CLOCK_ADVANCE``), in the trims and in the routed top's
  re-trim. The memories' read data leaves the macro 5.6 ns after its clock
  at slow, and with every group at one target port 2's frame memory read
  into registers up to 1.6 mm away missed the setup goal (t3, t6). The read
  ports' own inputs gain hold from it. Moving the read registers beside the
  pins instead doubled the overflow in the north strip (t4).
- The flow's repairs before detailed routing aim at 0.55 ns of setup, and
  the routed top's ECO at 0.65 ns by sizing, for the goal of +0.463 ns.
- Spare clusters take their anchors from a legalized placement and may use
  the channels under their soft blockages, since output stage registers are
  legalized into the channels.

