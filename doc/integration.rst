Skikda-SHP integration notes
============================

``shaper_top`` is delivered as a hard block. Descriptors from the queue
manager enter on the west edge, results for the scheduler leave on the east
edge, and the register port, clocks, resets and test pins are on the north
edge. Inside, four copies of the port partition ``shaper_port`` sit between a
west input stage and an east output stage, so every descriptor takes exactly
10 cycles from pin to pin. The pins and registers, and what happens where
requests meet, are defined in the Skikda-SHP interface note, and the function
in the Skikda-SHP specification. These notes give what the chip must provide
around the block, and the views that it is handed off with.

Supply
------

Supply enters the block on TopMetal2 at six taps per rail, three on the north
edge and three on the south edge, at a sixth, a half and five sixths of the
die's width. The VDD taps are 20 x 20 um squares on the VDD bus, which runs
along each of those edges on TopMetal2. The VSS taps are 4 x 20 um, on the
ends of the VSS straps nearest to the same points. Their centres are listed
in the Skikda-SHP floorplan note ("Power grid and supply taps"), and the
abstract carries them as the pins ``VDD`` and ``VSS``.

- The chip must connect every tap. The grid inside is sized for current that
  enters at all twelve.
- The block's TopMetal2 straps run north to south across it, and the abstract
  obstructs every routing layer over the whole block. Chip wiring goes around
  it.
- The block's static IR drop budget is 1.6% of the supply at full-load power,
  measured from its taps (0.8% in the top and 0.8% in a partition). The drop
  in the chip's own grid up to the taps comes on top of this.

The full-load current is given with the other figures of the current layout
below.

Clocks
------

========  ===========================  =====================================
pin       func and mbist               shift
========  ===========================  =====================================
``clk``   133.33 MHz (7.5 ns)          tester clock, 20 MHz (50 ns)
``mclk``  50 MHz (20 ns)               tester clock, 20 MHz (50 ns)
========  ===========================  =====================================

``clk`` must be the clock of the queue manager's and the scheduler's port
registers, because the descriptor and result budgets below are timed against
it. Rate codes and the time base count cycles of ``clk``, so a clock other
than 133.33 MHz scales every configured rate with it.

``mclk`` is asynchronous to ``clk``. The block has its own synchronizers for
every signal that crosses, and the crossing does not depend on the phase or
the ratio of the two clocks, so a slower ``mclk`` also works. It is signed
off at 20 ns. ``mclk`` must keep running whenever the register port is used
and while ``mrst_n`` is released.

In shift both pins carry the tester clock. Chain 4 holds the ``mclk`` flops
and is shifted together with the ``clk`` chains, and the scan shift check
drives both pins from one clock. The chip therefore needs a clock multiplexer
on each of the two pins. The paths between the two clocks have a bound on
their delay but no hold check, so a capture cycle must not rely on a path
from one clock's flops to the other's.

Where the chip's clock tree must reach its port registers is given by the
block's insertion delay under "Figures of the current layout".

Resets
------

Both resets are active low and can be asserted at any time, without a clock.
Each is released through a two-flop synchronizer inside the block, so the
chip may release them on any edge, but the matching clock must run for the
release to take effect. While ``test_mode`` is high both internal resets are
held inactive. The reset pins still clear their own synchronizers, which are
on the scan chains, so they must be high in shift ("Test modes").

- ``rst_n`` resets the core. Descriptors in flight are dropped without
  results, and ``desc_ready`` and every result pin go low at once. After the
  release the block clears its memories and OAM counters, and then raises
  ``desc_ready`` (Skikda-SHP interface note, "Outputs in reset").
  Register accesses wait until then.
- ``mrst_n`` resets only the register port front end on ``mclk``. Traffic and
  all core state are untouched, and the access in progress is abandoned.

The two resets are otherwise independent, and either can be used alone or be
released first. At power-up both must be asserted, and ``rst_n`` must not be
released before ``mrst_n`` has been asserted. The front end's request flop
powers up unknown, and a core that leaves reset first would carry out
whatever access that flop and the holding registers seem to hold.

After a core reset every profile, credit and node field is 0, which is a
rate of zero for every node. The profiles must be written through the
register port before traffic is offered. Otherwise the port node is in
deficit after the first two frames of a port, and every later frame is
refused.

Port budgets
------------

These are the specification's limits, and the block is signed off against
them at the slow, typical and fast corners with 5% derates. The input delay
is the share of the cycle that the chip may use before a block input, and
the output delay is the share that the chip needs after a block output. Both count from the
mean arrival of the pin's clock at the block's registers (see "Figures of the
current layout"), so the chip's port registers must be clocked at that time.
Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 44 10 16 15 15

   * - ports
     - clock
     - modes
     - input delay
     - output delay
   * - ``desc_valid``, ``desc_leaf``, ``desc_len``, ``desc_retry``
     - ``clk``
     - func, mbist
     - 3.6 ns
     -
   * - ``desc_ready``
     - ``clk``
     - func, mbist
     -
     - 4.0 ns
   * - ``res_*``
     - ``clk``
     - func, mbist
     -
     - 4.0 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``mclk``
     - func, mbist
     - 10 ns
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``mclk``
     - func, mbist
     -
     - 10 ns
   * - ``scan_in[3:0]``, ``bist_start``
     - ``clk``
     - func, mbist
     - 3.75 ns
     -
   * - ``scan_out[3:0]``, ``bist_done``, ``bist_fail``
     - ``clk``
     - func, mbist
     -
     - 3.75 ns
   * - ``scan_in[4]``
     - ``mclk``
     - func, mbist
     - 10 ns
     -
   * - ``scan_out[4]``
     - ``mclk``
     - func, mbist
     -
     - 10 ns
   * - every data pin
     - its own
     - shift
     - 25 ns
     - 25 ns

The test and BIST pins have no budget in the specification and get half of
their clock's period, as every pin does in shift. ``test_mode``, ``scan_en``
and ``bist_mode`` are held by case analysis in every signed-off mode, so
they have no budget there. They must be set before a mode is entered.
``rst_n`` and ``mrst_n`` are asynchronous and reach only their synchronizers.

Every input is assumed to be driven by ``sg13g2_buf_4``, and every output is
loaded with 20 fF. A stronger load or a weaker driver needs a buffer on the
chip side. The descriptor inputs and the result outputs go straight to and
from registers in the west and east strips.

Figures of the current layout
-----------------------------

The figures in this section depend on the layout, and no other part of these
notes repeats them. They come from make-signoff-8, the ``make signoff`` run
from a clean checkout of release 1.5.1 (top variant ``eco``, partition variant
``base``), whose ``make clock-tree`` wrote ``build/flat/clock_tree.txt``.
When the layouts are rebuilt, the table is taken again from that file.

Clock insertion delay is the arrival of the rising edge at a register's clock
pin after the edge at the block's pin, midway between early and late, as
sign-off counts it. The means of ``clk`` at the top's own registers and of
``mclk`` are the references of the port budgets above.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk``, top's 2,739 registers, mean
     - 3.110 ns
     - 1.982 ns
     - 1.353 ns
   * - ``clk``, top's registers, earliest to latest
     - 3.029 to 3.182 ns
     - 1.900 to 2.039 ns
     - 1.284 to 1.405 ns
   * - ``clk``, all 26,343 registers, earliest to latest
     - 3.029 to 3.182 ns
     - 1.900 to 2.039 ns
     - 1.284 to 1.405 ns
   * - ``mclk``, 89 registers, mean
     - 0.602 ns
     - 0.379 ns
     - 0.257 ns
   * - ``mclk``, earliest to latest
     - 0.585 to 0.609 ns
     - 0.362 to 0.388 ns
     - 0.242 to 0.265 ns

Release 1.1 changed the clock distribution (Skikda-SHP floorplan note, "Clock
distribution"). Against release 1.0 (make-signoff-2) the mean ``clk``
insertion fell from 4.729 to 3.054 ns at slow, from 2.967 to 1.949 ns at
typical and from 1.989 to 1.329 ns at fast. A chip tree balanced to release
1.0's figures must be balanced again, or every descriptor and result budget
moves by the difference.

In the same run the registers on the port paths lay within 0.070 ns of the
``clk`` mean at slow (sign-off's port skew). The scan chains held up to
6,514 flops (chains 0 to 3) and 89 flops (chain 4). The block drew 78.71 mW
at full load at 1.2 V, about 66 mA a rail, with the
SRAMs' access power counted from the bench.

Queue manager
-------------

The queue manager offers at most one descriptor per port in each cycle.
A descriptor is taken in a cycle in which ``desc_valid`` and ``desc_ready``
are both high at the rising edge. There is no spacing rule, so descriptors
for one leaf may follow each other in consecutive cycles. The queue manager
must meet these rules:

- A descriptor offered while ``desc_ready`` is low is not taken. It must be
  offered again, and it may be changed or withdrawn in the meantime.
- ``desc_ready`` is low during a core reset and its initialisation, and
  otherwise only for single cycles in which the partition makes a slot: for
  a register access that has waited 32 cycles, when eight aging ticks are
  pending, and for a scanner check once the checks of its sweep have waited
  4,095 cycles in all. In mbist, once one of them has waited that long,
  they come in one cycle of every five (Skikda-SHP interface note, "Slots
  and desc_ready").
- Under a full port a starved check is sent at most 14 cycles after the
  sweep reaches its leaf (Skikda-SHP specification, "Checks and the
  scanner"). A sweep then lasts at most 8,192 cycles, and a recovered leaf
  is released within 16,480 cycles at the default ``CHECK_INTERVAL`` of
  256, which the testbench checks (run record "Release 1.5 RTL, bench and
  faults").
- Every descriptor taken in cycle ``a`` has its result at the east pins in
  cycle ``a + 10``, and results of one port come in the order in which the
  descriptors were taken. The queue manager therefore needs ``res_valid``,
  ``res_kind``, ``res_index`` and ``res_held`` of its ports. The chip must
  route these back to it, directly or through the scheduler.
- A frame whose result has ``res_held`` = 1 was not sent. It must be offered
  again, and the frames of one leaf must be offered again in their original
  order.
- A held leaf refuses every frame until a release record for it arrives.
  Every frame of that leaf that is still in flight when the release record
  arrives will also be refused, so on the release the queue manager goes
  back to the oldest frame of the leaf that has not been sent.
- That frame must carry ``desc_retry`` = 1, and ``desc_retry`` must stay set
  until the frame is taken. No other frame of the leaf may carry
  ``desc_retry`` before the next release. Until the marked frame arrives the
  leaf refuses frames, which keeps the leaf's frames in order.
- A core reset drops the descriptors in flight without results. The queue
  manager must treat them as not sent, and after ``desc_ready`` rises it
  offers them again. Every leaf is open after the reset, so no release is
  awaited.

Scheduler
---------

The east pins have no back-pressure. Each port can deliver a record in every
cycle, and the scheduler must accept it in that cycle. Every field is 0 while
``res_valid`` is low.

=================  ==========  ==========  ==============================================
record             res_kind    res_held    scheduler action
=================  ==========  ==========  ==============================================
eligible frame     0           0           send the frame, with its color from ``res_color``
refused frame      0           1           none (the queue manager offers the frame again)
release            1           0           none (the queue manager resumes the leaf)
=================  ==========  ==========  ==============================================

``res_level`` of a refused frame gives the highest level in deficit and can
be used for statistics. The block already counts the frames and bytes of
eligible results per leaf in its OAM counters.

Register port master
--------------------

The register port is a four-phase handshake on ``mclk``. The master must
meet these rules:

- It raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
  already stable, and holds them stable until ``reg_ack`` rises.
- It takes ``reg_rdata`` while ``reg_ack`` is high, then lowers ``reg_req``.
- It raises the next ``reg_req`` only after it has seen ``reg_ack`` low.
  There is one access at a time.

The time to ``reg_ack`` is not fixed. It includes the clock crossing both
ways, a wait for a free slot at a partition register, and a longer wait at a
counter whose port has an eligible result in every cycle. An access made
during a core reset or its initialisation waits until the initialisation is
done. A master with a timeout must allow for the longest of these
(Skikda-SHP interface note, "Register port").

An access to a partition register takes one descriptor slot of that port,
and a long wait for a slot lowers ``desc_ready`` for one cycle. The order of
a register access against traffic on the same leaf or node is free
(Skikda-SHP interface note, "Where requests meet"), so the profiles of a
leaf should be changed while it has no traffic when the exact point of the
change matters.

A management reset abandons the access in progress. A write that was
abandoned may or may not have taken effect, so the master must repeat it.
The next access after the reset is always answered with its own data, and a
``reg_req`` still high after the release starts a new access. A core reset
during an access can leave the access done before the reset and undone by it,
so a master must also repeat a write that was in progress across a core
reset.

Test modes
----------

The static pins ``test_mode``, ``scan_en`` and ``bist_mode`` select the mode
as the mode table of the Skikda-SHP interface note gives it ("Modes"). They
are set before a mode is entered and held for the whole of it. For the other
pins the chip must provide the following.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - mode
     - clocks
     - test and BIST pins
     - traffic and register port
   * - func
     - functional
     - ``bist_start`` and ``scan_in`` low
     - in use
   * - mbist
     - functional
     - ``bist_start`` from the test controller, ``scan_in`` low
     - stopped
   * - shift
     - tester clock on both
     - ``scan_in`` and ``scan_out`` to the tester, ``bist_start`` low,
       ``rst_n`` and ``mrst_n`` high
     - ignored, since every flop shifts

Memory BIST
~~~~~~~~~~~

Every partition has a March C- engine for its three SRAMs, and the top has
one beside each port's two counter SRAMs. All eight run in parallel. The test
sequence is:

#. Stop the traffic (``desc_valid`` low on every port) and the register
   port, and keep ``clk`` running at its functional period with
   ``test_mode`` and ``scan_en`` low. Descriptors taken during the test get records whose
   fields are not determined, and counter accesses return undetermined data.
#. Raise ``bist_mode``, and wait at least 10 ``clk`` cycles. The block
   synchronizes ``bist_mode`` and keeps the memories idle around the change,
   so an earlier ``bist_start`` can be missed.
#. Raise ``bist_start`` on ``clk`` and hold it high.
#. Wait for ``bist_done``, which rises a fixed number of ``clk`` cycles
   after the rise of ``bist_start`` (Skikda-SHP specification, "Memory
   BIST"). ``bist_fail`` is valid while ``bist_done`` is high, and 0 means
   that every SRAM passed.
#. Lower ``bist_start`` and ``bist_mode``. ``bist_done`` and ``bist_fail``
   fall with ``bist_mode``.
#. Apply a core reset (``rst_n``) and wait for ``desc_ready``, or for the
   acknowledge of a read of ``STATUS``. The test overwrites every SRAM, so
   this reset is required before traffic, and the profiles must be written
   again.

Scan
~~~~

The block has mux-D scan with five chains. The clock gates take ``scan_en``
on their test enable, so every gated branch is clocked during shift.

=====  ========  ======================================================
chain  clock     path
=====  ========  ======================================================
0-3    ``clk``   ``scan_in[k]``, chain ``k`` of ``u_port0``, ``u_port2``,
                 ``u_port3`` and ``u_port1`` in turn, a top segment,
                 ``scan_out[k]``
4      ``mclk``  ``scan_in[4]``, the register port front end,
                 ``scan_out[4]``
=====  ========  ======================================================

The chains are stitched by location after global placement, so their order
is known only from the hand-off netlist, and pattern generation must read
them from there. Their lengths are given under "Figures of the current
layout". Shift runs with the tester clock on both clock pins and the static
pins set as in the shift row of the mode table.

Hand-off views
--------------

The views are written from the routed databases of both levels, one folder a
level, by::

   make views CPUS=8 THREADS=1

The top is taken from ``VARIANT`` and the partition from ``PORT_VARIANT``,
which is the partition that the top was laid out with. Both default to
``base``. The flow's results folders are only read, and every view is made
with the netlist and constraints that the layout took.

The chip should time the block against the same parasitics as sign-off did.
Each level's views are therefore made after a run of its sign-off
configuration with ``--only parasitics`` on the same variant, into
``build/signoff/shaper_port.views`` and ``build/signoff/shaper_top.views``.
That run extracts the final layout exactly as the level's whole sign-off does,
at maximum RC for the slow corner, minimum RC for the fast corner and typical
RC for the typical corner (the wire capacitance at 1.12, 0.88 and 1.00 times
typical). Each level's folder (``build/views/shaper_port`` and
``build/views/shaper_top``) holds these files, named after the level:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - file
     - contents
     - how it is made
   * - ``<level>.gds``
     - layout, at the top with the four partitions and the 20 SRAM macros
       merged in
     - the flow's final GDS
   * - ``<level>.lef``
     - abstract: outline, pins, obstructions on every used layer, and at the
       top the TopMetal2 supply taps
     - written by the router from the final database, in the slow session
   * - ``<level>_slow_rcmax.spef``, ``_typ_rctyp.spef``, ``_fast_rcmin.spef``
     - parasitics of the routed wires at maximum, typical and minimum RC, one
       file for each timing view of the same corner
     - sign-off's extraction in the parasitics run above
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
       (1.32 V, -40 C), with the clock insertion delay of each clock pin
     - one router session a corner with only that corner's libraries loaded,
       on the final database with the corner's SPEF from this folder and
       propagated clocks, and with the constraints read without their driving
       cells
   * - ``<level>.v``
     - gate netlist with the scan chains stitched and the antenna diodes,
       without fill, tap and supply connections
     - written by sign-off from the final DEF in the parasitics run, so that
       it holds every cell that the SPEF connects
   * - ``<level>.sdc``
     - the constraints as the layout read them
     - copied. They pick their mode from ``SIGNOFF_MODE`` and read the port
       budgets from the sign-off command's SDC helper.
   * - ``<level>_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - plain SDC of each mode, with the test pins held as in the mode table
     - written by the router after it has read the constraints with
       ``SIGNOFF_MODE`` set, on the final database and the flow's own SPEF

The flow's own extraction (``6_final.spef``) is not handed off. It uses the
flow's RC model, which differs from sign-off's even at the typical corner, and
no sign-off run times the block with it. The flow's final netlist is not
handed off either, because it lacks the antenna diodes (460 at the top and 3
in the partition), whose pins the SPEF connects.

``build/views/MANIFEST.txt`` lists every file with its SHA-256, size,
variant and the commit that was checked out when the views were made, and
gives each level's worst clock-to-output at the three corners.

The figures below are from views-1, which made the views of the layouts of
make-signoff-1 (partition ``base``, top ``eco``). Its SPEF files equal those
of the whole sign-off runs of make-signoff-1 but for the date line. On the
layouts of release 1.0 (make-signoff-2) the Liberty check passed with the
worst differences at +12.5 ps (top, slow), +6.5 ps (typical) and +4.6 ps
(fast), and on those of release 1.1 (make-signoff-3) at +9.3 ps, +3.4 ps and
+2.3 ps, within the 15 ps tolerance.

Partition views in the top's model
----------------------------------

The timing model of ``shaper_top`` is built on the partition's handed-off
views. Its sessions time the four partitions through
``build/views/shaper_port/shaper_port_<corner>.lib``, and no manifest is
written unless the top's session logs show that, and unless the partition's
LEF is the one that the top was laid out with.

Note that the top's layout and its whole sign-off read the partition's views
from the partition's results folder, which the layout flow writes from its own
extraction. Since release 1.0 that extraction follows the kit's rules as
sign-off's does, but without the 12% more or less wire capacitance of
sign-off's slow and fast corners. With the flow's older RC the views differed
from the timer on sign-off's parasitics by up to 112 ps at slow (see the
table below). Views written from sign-off's parasitics were tried for the
top's layout, and the top came out with more skew and less slack (the run
record "Clock tree, channels, slews and setup margin of the top", rc10).
Flat timing of both levels on sign-off's parasitics covers the paths across
the partition edges and passes in every mode and corner (make-signoff-2 and
make-signoff-3).

The model leaves out the exceptions of the constraints that name an end
point, which are the bounds on the paths between ``clk`` and ``mclk``. A
path that crosses the two clocks at the block's pins can therefore look
tighter in the model than in sign-off.

Liberty check
-------------

``make views`` times the interface arcs of every Liberty view again
(``make liberty-check``, ``scripts/check_liberty.py``). For each level and
corner, the router's timer reads the handed-off netlist, the corner's SPEF and
the level's constraints as the views were written, with the partition's
handed-off views at the top. It then compares these arcs of every port that
has a budget (the table under "Port budgets", and at the partition the data
pins of its constraints):

- setup and hold of each input against its budget's clock, for a rising and
  for a falling input,
- clock-to-output of each output, early and late, rising and falling.

Each arc is read at the first point of its table, which is no slew at either
pin and no load beyond the pin's own, and the timer is set up the same way.
The view's setup and hold arcs hold the constraints' 5% derates, and so do
the timer's figures. Its clock-to-output arcs are written without derates,
since the chip's derates apply to them as to any other cell, so they are
compared with arrivals timed without derates.

The tolerance is 15 ps. Setup, hold and the early clock-to-output of the
views agree with the timer within 0.5 ps. The late clock-to-output tables
stand 0.3 to 9.0 ps above the timer's arrival, never below it, which is the
router's own way of writing them. Views written from other parasitics differ
by 29 ps or more at every corner, as the views of make-signoff-1 did:

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - arcs
     - views of make-signoff-1 (flow's RC)
     - views-1 (sign-off's SPEF)
   * - shaper_port
     - slow
     - 372
     - -111.6 ps
     - +2.8 ps
   * - shaper_port
     - typical
     - 372
     - -38.4 ps
     - +1.8 ps
   * - shaper_port
     - fast
     - 372
     - -28.9 ps
     - +1.2 ps
   * - shaper_top
     - slow
     - 956
     - -359.0 ps
     - +9.0 ps
   * - shaper_top
     - typical
     - 956
     - -173.2 ps
     - +3.9 ps
   * - shaper_top
     - fast
     - 956
     - +104.3 ps
     - +2.6 ps

Each figure is the largest difference of the view from the timer on
sign-off's parasitics, over all arcs of the level and corner. The check fails
on a missing corner, a missing arc, a file that it can't parse, a session
that ends without its report, a loaded net without parasitics, and a
difference over the tolerance. Its report is ``build/views/logs/liberty``.

The make target fails, and writes no manifest, if the Liberty check fails, if
a file is missing or empty (each corner's SPEF included), or if a Liberty view
does not parse, lacks a clock pin (``clk``, and ``mclk`` at the top), has no
setup or hold arcs, or does not get faster from slow to typical to fast. The
last check catches a view written with several corners loaded, which takes
the slow clock-to-output at every corner.

Timing is signed off at the slow corner, and hold also at the fast corner.
The typical view and SPEF are given for the chip's power estimate. The README
states whether the views come from a signed-off database.

Release 1.2: the counter pair ECO
---------------------------------

Release 1.2 lets OAM software read a leaf's frame and byte counters as one
sample (the interface note, "OAM counters"). It is a functional ECO on release
1.1's routed top, the ``eco`` variant, written into the variant ``pair``. The
partition, its views and every pin stay as in release 1.1. The RTL, model and
testbench changes are patches in ``eco/``, applied to a copy under
``build/eco/src`` by ``make eco-src``.

Plan
~~~~

The RTL change sits in each port's OAM strip (``g_oam[p].u_oam``). It adds a
capture register of 41 flops (``capture_valid``, ``capture_leaf[7:0]`` and
``capture_bytes[31:0]``) behind one clock gate, ``u_capture_gate``. The byte
memory is now also read for a frame counter read, and the reply register
takes the captured count for a byte read of the captured leaf. The live count
stays a net of its own (``reply_live``), selected before the captured count,
so that release 1.1's read path is reused as it was routed.

The patched RTL is synthesized with release 1.1's script, constraints and
partition view. ``scripts/eco_cones.py`` then compares the two netlists pin by
pin at every register, clock gate and macro, by simulating each pin's cone on
4,096 random patterns from the named cells' outputs. It found:

============================================  =========================================
what                                          cells or pins
============================================  =========================================
new flops and clock gates                     164 and 4
changed pins of start cells                   128 reply register inputs
                                              (``access_read_data``), and per port the
                                              byte memory's ``B_MEN``, ``B_REN`` and its
                                              read gate's ``GATE``: 140 in all
comb cells to copy from the new netlist       378, after nets that the layout already
                                              has are reused (buffers left out)
============================================  =========================================

A copied cone ends at a net of the routed top wherever the new netlist's net
has the same values as an old net that the layout still has, or also reaches
an unchanged pin of a named cell. The capture's data inputs, for example, are
the existing bypass outputs of the byte memory, so the capture sees exactly
the forwarded count that the frame read's own bypass sees. Cells that drove a
changed pin alone are removed, back to the named cells.

Placement, clock and scan follow these rules:

- Every start cell stays where it is. The band beside each strip is full, so
  the new flops and clock gates go into the free row gaps nearest to the
  middle of their strip's reply register, and the new logic takes the places
  of least wire length between the cells that it joins. Fill cells give way.
  The base layers change, so the ECO is not metal-only: release 1.1 has no
  spare cells, and the flops and clock gates need new base layers.
- A start net that gains new loads feeds them through a buffer beside its
  driver, so that its own paths (the strips' adders behind the bypass, for
  one) keep their timing.
- Liberty's fanout limit of 8 gives each new clock gate a copy for every
  further eight flops, six a port, and each copy drives its flops through one
  clock buffer at their middle. The taps already drive eight loads, so the
  copies hang from a stage of a strip gate's trim chain that comes early
  enough, through a chain of their own that starts with a strong buffer
  beside that stage. Each copy is then trimmed in fine steps to the
  partitions' mean register arrival at slow, the target of every group in
  release 1.1. No other clock cell is touched.
- The new flops become scan flops and join the top's chain in front of the
  nearest chain flop of the same strip, so chain ends do not move. The chain
  report gains 41 flops per port.
- The reply register's data path gains one 2-to-1 select (captured or live
  byte count) after the bypass, with its select from flops. It is about
  0.2 ns at slow. The new nets are repaired for slew, load, setup and hold by
  new buffers and by sizing new cells, with every start cell and every other
  net held.
- Only the nets of new, changed or removed cells are routed again, by
  incremental global routing and detailed routing, then fill.

We estimate 1,300 cells added: 546 from the netlists, about 350 buffers in
front of start nets, 24 gate copies with their clock buffers, about 50 trim
cells and about 300 repair buffers. About 100 cells are removed. The ECO's
sign-off configuration sets the ceiling at twice the estimate, 2,600 cells.

Result
~~~~~~

The ECO as built (run record of the counter pair ECO) differs from the plan
in three ways:

- The new gates hang from a stage of a strip gate's trim chain through a
  chain whose head is a ``sg13g2_buf_4``, moved in front of the delay cell
  that the stage ends in. A second stage re-trims them on sign-off's
  extraction by taking fine stages out of their own chains.
- New loads of start nets hang behind a buffer beside the driver only where
  the driver is a comb cell; register outputs feed new loads directly.
- A timing stage on sign-off's parasitics buffers the nets over a slew or
  load limit and repairs hold. It does not repair setup, since the buffers it
  adds on this band are placed far from their wires.

For the chip nothing changes at the pins. The top's hand-off views of
release 1.2 are written from the ECO'd top by ``make views`` with
``VARIANT=pair`` into ``build/views_1.2``. Its worst setup slack at the top
is +0.241 ns and its worst hold slack +0.083 ns (make-signoff-4).

Release 1.2.1: closing the ECO
------------------------------

Release 1.2 missed three of its own targets: setup at the top lost 0.272 ns
against the 0.05 ns allowed, the all-register clock skew at slow rose to
0.270 ns against 0.25 ns, and its overflow was measured another way than
release 1.1's. Release 1.2.1 keeps release 1.2's function and closes the ECO
to these targets. Its goals stand in the ECO's sign-off configuration: setup
at least +0.463 ns and hold at least +0.058 ns, release 1.1's figures of
make-signoff-4 less 0.05 ns.

Diagnosis
~~~~~~~~~

Release 1.2's paths and clock were read on sign-off's extraction by
``make eco-diagnosis`` (run record of the counter pair ECO, "Diagnosis").

- **Setup.** The worst path, ``g_oam[0].u_oam.leaf3[7]`` to
  ``access_read_data[21]``, takes the leaf from behind release 1.1's hold
  delay cell on that flop (0.845 ns at slow), and its compare, select and
  repair buffers stand up to 800 um from their loads. The new cells and
  their wires take 5.1 ns of the path.
- **Free sites.** The band beside the reply registers is full only around
  their middle, where the ECO anchored its cells. Within 20 um of each
  strip's reply register box there are 2,762 to 5,618 free sites (counting
  sites under fill), against 2,860 to 3,910 sites that each strip's new cells
  take. The free sites lie mostly at the ends of the boxes, at the channel
  mouths. The leaf registers of strips 0 and 3 have 301 and 167 free sites
  within 20 um.
- **Skew.** The latest register, ``g_oam[1].u_oam.bytes_value5[23]``, keeps
  its clock path cell for cell and pin for pin. Its nets gained up to 26 fF
  of coupling capacitance from the ECO's new signal wires beside them, which
  made it 0.124 ns later. 42 of the 43 neighbours that gained coupling are
  nets of the ECO. No release 1.1 clock net on that path gained a load pin.
- **Overflow.** Measured one way (``make overflow-compare``), release 1.1's
  final top has 236 tracks of overflow and release 1.2's 1,029, mostly on
  Metal3, Metal5 and TopMetal1 in front of and over port 2's byte memory.

Free sites by strip, on release 1.1's top (``make eco-free-sites``):

=====  =====================  ====================  ==========  ==================
strip  reply registers,       middle of the reply   leaf3 box,  sites that the
       box + 20 / 50 um       registers, 20 / 50    20 um       strip's new cells
                              um                                take
=====  =====================  ====================  ==========  ==================
0      3,400 / 6,035          19 / 698              301         3,910
1      2,762 / 6,104          292 / 2,428           928         3,157
2      5,618 / 7,201          0 / 121               2,148       2,860
3      4,307 / 8,466          6 / 287               167         3,267
=====  =====================  ====================  ==========  ==================

Plan
~~~~

Two attempts at setup, in this order, each judged at placement, at the
flow's extraction and only then on sign-off's:

1. **Room by bounded shifts.** Release 1.1's standard cells within 100 um of
   a strip's reply, leaf and stage 3 registers may shift along their own row
   by at most 20 um, to open places for the ECO's logic, its isolation
   buffers and its repair buffers beside the cells that they join. A new
   cell takes the place of least cost within 100 um and six rows of its
   target, the cost being its distance plus half of the shifts that it
   causes. These cells never move (``flow/shaper_top/eco_room.tcl`` lists
   each with its reason): clock tree cells, trims and the H; macros,
   partitions and cells on a port's net; the partitions' antenna diodes and
   every gate that a partition output drives; cells on nets within 20% of a
   slew, capacitance or fanout limit; cells on paths with less than 0.6 ns
   of setup slack at slow or 0.15 ns of hold slack at fast, on sign-off's
   extraction of release 1.1. New loads of a register that sits behind hold
   delay cells are taken in front of them. Nets that release 1.1's cells
   drive are not repaired: their new loads hang from a buffer beside the
   driver. We expect about 500 shifted cells; the configuration's goal
   allows twice that.
2. **The compare out of the read path.** The byte read's leaf compare moves
   into the address cycle, into a select flop loaded on every cycle from the
   next stage's leaf, the capture's next state and the access kind, so that
   only a registered select reaches ``access_read_data``. The select flop
   runs on the reply gate's trim chain ahead of the gate (one more load on a
   net of one), excepted in ``[frozen]``. This changes the RTL patch, and
   the bench, model, coverage of the patched lines, mutants and faults run
   again on it. It is tried only if the first attempt misses.

Skew: the ECO's timing stage takes a fine stage out of the trim chain of a
release 1.1 group whose latest register, on sign-off's extraction of the
first stage, comes later than the partitions' earliest register plus 0.25 ns
less a 0.03 ns guard, where setup into the group keeps 0.483 ns and hold
out of it 0.078 ns with half the stage's slow delay taken off. Each stage
taken out is listed and excepted in ``[frozen]``.

Overflow is measured on both final tops by ``make overflow-compare`` in the
release run.

Result of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~

Neither setup attempt reached the goal, nor did a third one from the
diagnosis (run record of the counter pair ECO, "Attempts and trials"):

- Room by bounded shifts opened places for the logic, but the leaf
  registers of strips 0 and 3 have too few free sites beside them (301 and
  167 within 20 um), so the path's isolation buffer and compare still went
  to far gaps. Its best trial gave +0.084 ns.
- The compare in the address cycle took the compare off the reply path, but
  the per-bit selects then hung on the access kind's net from the register
  block in the middle of the die, and the repair's buffers were legalized
  into the channel mouth. The first stage alone missed by 1.2 to 2.7 ns on
  estimated or extracted wires. Its RTL passed the bench.
- Taking a register's new loads in front of its hold delay cells runs the
  start net from the flop to loads 600 um away, which cost more than the
  0.85 ns of the delay cell.

Release 1.2.1 therefore keeps release 1.2's placement and repair, which give
+0.24 ns of setup. What it adds is the skew re-trim in the timing stage:
three fine trim stages come out of release 1.1 groups (``clk_trim_142_2``,
``clk_trim_182_2`` and ``clk_trim_206_1``, excepted in ``[frozen]``), and two
more out of the new gates' own chains, which brings the all-register skew at
slow to 0.243 ns in the development build. No cell of release 1.1 is shifted.
The overflow stays as release 1.2's, measured one way against release 1.1's
in ``make signoff``.

Release 1.3: the counter pair in the RTL
----------------------------------------

Release 1.3 changes frozen RTL for two reasons:

- Release 1.2's function, the counter pair capture, could not be closed as an
  ECO of release 1.1's routed top. Release 1.2.1 left setup at +0.239 ns
  against its goal of +0.463 ns, because the band in front of the strips had
  no room beside the leaf and reply registers, and its global route overflow
  measured 1,039 tracks against release 1.1's 236.
- Review row X1: a frame read whose first stage falls in one of the last two
  cycles of a strip's BIST hold reaches stage 3 after the hold and takes a
  capture of the byte memory's output from a read that the hold suppressed.
  The interface note says that a counter access in mbist takes no capture.

The counter pair change goes into ``rtl/``, ``model/`` and ``tb/`` as release
1.2 patched them. The partition's RTL does not change.

Fix of X1
~~~~~~~~~

Each strip carries the hold as its first stage saw it down the pipeline, in
``held2`` (stage 2) and ``held3`` (stage 3, beside ``is_access3``), and
``capture_load`` also needs ``held3`` low. A frame read whose first stage
falls in the hold therefore takes no capture, even when the hold has ended
by its third stage. A read whose first stage comes in the cycle after the
hold reads the memories and takes its capture, as before. The fix costs two
flops and one more input on the capture's load term in each strip.

``capture_load`` also needs the current hold low, and the hold's release
(``capture_clear``) opens the capture's clock gate in every cycle of the
hold, so a frame read whose third stage falls in the hold takes no capture
either, and no capture survives the hold. The strip's clock gates are held
open while ``bist_mode`` is high, as the architecture gives.

Plan of the layout
~~~~~~~~~~~~~~~~~~

The top runs the layout flow from synthesis, with release 1.1's clock
distribution: the H of ``sg13g2_buf_16``, the taps and the trims. The capture
flops are ordinary sinks of their strip's clock gate and join the groups
below the taps. No step of release 1.2's functional ECO is used. The room in
the strips and the places of the spare groups are in the floorplan note,
"Release 1.3". Each trial is judged at placement and global route on three
figures, before any detailed routing:

- the strips' local density (``make strip-density``), no strip's band of
  the three register groups together above the derived 0.69 of the
  floorplan note;
- setup of the read compare and reply select path, from ``leaf3`` and
  ``capture_leaf`` to ``access_read_data``, at least +1.0 ns at slow on
  global route estimates (``make trial-report``), with the top's worst
  func-mode setup at slow and hold at fast beside it. Release 1.1's top read
  +0.338 ns and +0.078 ns there (run r11-grt) and was signed off at
  +0.513 ns and +0.108 ns, so a trial must read at least +0.30 ns and
  +0.05 ns;
- global route overflow, by the method of ``make overflow-compare`` on the
  globally routed database, at most 220 tracks. Release 1.1's read 246
  tracks there (r11-grt) and 236 on its final top.

Detailed routing starts only with all three met. The setup ECO of release
1.1 (``make eco-top``) then runs on the routed top as in release 1.1. It
finds its paths by query on the database that it is given and re-trims the
clock groups on sign-off's extraction of that database, so the trims end up
set against release 1.3's own wires. If the final overflow is above 236
tracks, the cause is read from the measure's worst edges and the
placement is changed; the target stays.

Spare cells
~~~~~~~~~~~

X1's fix needs two flops and one gate with one more input in one strip. A
spare group holds that once, with the common small gates of a second fix:

===================  =====  ========================================
cell                 count  use
===================  =====  ========================================
``sg13g2_sdfrbp_1``  2      the design's own flop, for a carried bit
``sg13g2_nand2_1``   2      logic of a fix
``sg13g2_nor2_1``    2
``sg13g2_and3_1``    1      one more input on a term
``sg13g2_a21oi_1``   1
``sg13g2_o21ai_1``   1
``sg13g2_inv_1``     2
``sg13g2_mux2_1``    1      a select
``sg13g2_xor2_1``    1      a compare bit
``sg13g2_buf_2``     1      a longer wire
===================  =====  ========================================

That is 14 cells a cluster, with tie cells of at most eight loads each (four
tie-low and one tie-high a cluster). The number of clusters follows from the
placed registers (floorplan note, "Release 1.3"): 34 in trial t3, so 476
spare cells and 170 tie cells. The rules:

- Every input of a spare gate is tied. A spare flop has its data, scan data
  and scan enable tied low and its reset tied high (inactive).
- A spare flop's clock pin is joined to ``clk`` when it is created, so that
  the clock plan hangs it from a leaf net of the nearest tap's tree like any
  other sink. An unclocked register pin would fail sign-off's
  ``constrained`` check.
- The spares are created after the scan chains are stitched, so no chain
  holds them, and the shift check and the spare check both trace the chains.
- Spare gates and tie cells carry ``dont_touch``. Spare flops do not, since a
  ``dont_touch`` flop stops the tree builder.
- Spare flops are ungated, so the gated-flop figure is given with and
  without them. The target of at least 90% holds with them.
- The spare check counts each group's cells on the final top against the
  mix, so a group that lost a cell fails.
- Sign-off's equivalence check compares the final netlist, spares included,
  with the RTL. The spares drive nothing, so no output depends on them.

Expected figures
~~~~~~~~~~~~~~~~

- Setup of the read compare and reply select path about +2 ns at slow. The
  same endpoint had +3.871 ns in release 1.1, and the compare and select
  add about 1.5 ns when their cells sit beside the reply register.
- The top's worst setup near release 1.1's +0.513 ns, whose worst paths the
  change does not touch, against the goal of +0.463 ns. Hold near +0.108 ns
  against +0.058 ns.
- About 1,000 cells more than release 1.1's top (756 from synthesis, their
  repair and clock buffers) and the spare and tie cells.
- Full-load power near release 1.1's 78 mW, since the 172 new flops sit
  behind their strips' clock gates and the spares' clock pins add little, and the idle
  and one-port ratios and IR drop near release 1.1's figures.
- Global route overflow near release 1.1's 236 tracks, since the strips
  gain about 4% of their band's area and the channels carry the same nets.
  The target is 236 tracks at most.

Result of release 1.3
~~~~~~~~~~~~~~~~~~~~~

The release run is make-signoff-6, ``make signoff`` from a clean checkout
of 5d98f32 (run table). Its top has the same final DEF as trial t8, whose
scripts the release keeps. Against the plan:

- Setup at the top reads +0.671 ns at sign-off's slow corner, on the core
  reset's recovery, and +0.816 ns on the slowest register path, a frame
  memory read of port 2. The read compare and reply select path has more
  than +1.4 ns at global route. Hold reads +0.082 ns at fast.
- The SRAM read clocks come 0.3 ns ahead of the other groups (floorplan
  note, "Changes from the plan"), and the flow's repairs aim at 0.55 ns.
  Without both, the frame memory read of port 2 missed the goal by up to
  0.06 ns.
- The spares form 34 clusters of 14 cells, with 170 tie cells. Every
  register of the sixteen named groups lies within 700 um of a cluster.
- The keep-outs leave fewer free sites than planned near some registers,
  since later stages put their buffers into them. The free sites within
  20 um of the leaf3 registers are given per strip in the release notes.


Release 1.4: three RTL faults
-----------------------------

Release 1.4 changes frozen RTL for three faults of release 1.3, each shown
in simulation at the pins:

- A port offered a descriptor in every cycle never released a held leaf. A
  check took only a free slot, and the scanner waited at the first held leaf
  for as long as descriptors came, also once every credit on its path had
  recovered.
- After a whole memory BIST, reads of ``LEAF_WORD_A`` and ``LEAF_WORD_B`` of
  the last two to four leaves written before the test returned their old
  words, not 0. The leaf word history outlived the test that rewrote the
  memories behind it, and it also kept writes that the hold had dropped.
- A test stopped by a fall of ``bist_mode`` after a read left that read's
  compare pending in the engine, and ``bist_fail`` rose on the next entry to
  mbist once functional reads had reloaded the compared registers.

The changes
~~~~~~~~~~~

- The slot arbiter counts the cycles in which the checks of a sweep wait
  without a slot, in 12 bits that restart with each sweep. Once they have
  waited 4,095 cycles, every later check of the sweep asks for a forced
  slot, as a register access does after 32 cycles. The figure keeps the
  saturated run's full throughput: 1,000 descriptors a kcycle over about
  3,060 cycles of full port (run record "Release 1.4 RTL, bench and
  faults").
- Release 1.5 gives a slot asked for a starved check to that check, and
  alternates the requests between aging and a starved check, so that at
  every aging interval, 5 or less included, a starved check waits for at
  most one slot for aging and one for a register access before its own.
  The full-port bounds that follow are given under "Queue manager".
- The leaf word history of each partition is emptied in every cycle of the
  memory hold, and the early timestamp select at P1 predicts the empty
  history. The OAM strips' bypass covers only the two writes ahead of a
  read, which the hold leaves no time to outlive.
- Each March engine, in the partitions and in the strips, clears its read
  compare pipeline while its synchronized mode is low.

The partition gains 12 flops, a clock gate and a few gates, and the
strips none. The top's planted faults gain one for each mend, and each
fails the testbench.

Plan of the layout
~~~~~~~~~~~~~~~~~~

Both levels run the layout flow again from synthesis, with release 1.3's
scripts and settings unchanged: the partition as in release 1.1, the top with
release 1.1's clock distribution, the spare clusters, the keep-outs beside
the strip registers, the SRAM read clocks 0.3 ns ahead and the setup ECO on
sign-off's extraction. No ECO of an earlier release is used, and release
1.2's scripts stay in ``archive/eco_release_12`` for commit 7f28868 only. The
goals stay release 1.3's (setup at least +0.463 ns, hold at least +0.058 ns
at the top), and the overflow target stays 236 tracks.

Result of release 1.4
~~~~~~~~~~~~~~~~~~~~~

Two of release 1.3's settings did not carry over (run record "Release 1.4
layout"):

- The new partition tree put its earliest register 12 ps before the
  insertion window. One ``sg13g2_buf_8`` at the partition's clock root moves
  every register about 0.12 ns later.
- Partition outputs whose load lay far from the pin broke the slew limit at
  the top, since the partitions' output buffers are sized for 20 fF. Each
  output whose nearest load lies over 200 um away gets a buffer beside its
  pin (50 of 180), and the ECO repairs slews again after its setup repair,
  which had sized a side load down on a long net.

On the final layout the partition's sign-off passed, and the top read setup
+0.821 ns and hold +0.109 ns, against goals of +0.463 ns and +0.058 ns.
Release 1.4 was not signed off as a whole.

Result of release 1.5
~~~~~~~~~~~~~~~~~~~~~

Release 1.5 changes only the slot arbiter's choice of forced slots, and both
levels are laid out again with release 1.4's settings but one. With the new
partition tree the root buffer put the latest register 42 ps past the
insertion window, so it comes out, and the copies' registers then lie at
1.854 to 1.975 ns (run record "Release 1.5 layout"). The release run
make-signoff-7 gave SIGNOFF PASS at both levels with every own check, with
setup +0.646 ns and hold +0.090 ns at the top.
