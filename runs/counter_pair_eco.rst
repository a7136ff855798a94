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

Release 1.2.1
-------------

Release 1.2.1 keeps release 1.2's function and tries to close its own
targets: setup within 0.05 ns of release 1.1 (at least +0.463 ns), the
all-register skew at slow (0.25 ns), overflow measured as release 1.1's. The
plan is in the integration notes ("Release 1.2.1: closing the ECO").

Diagnosis
~~~~~~~~~

``make eco-diagnosis`` read both releases' routed tops of make-signoff-4 on
sign-off's own parasitics (outputs in ``build/eco_diagnosis``). Its setup
part reproduces the release's flat figures at the top (+0.511 and +0.240 ns
at slow, latest top register 3.143 and 3.219 ns).

**Setup.** Twelve of the 20 worst endpoints at slow are one path from
``g_oam[0].u_oam.leaf3[7]`` to ``access_read_data``. Its stages, with the
worst at +0.240 ns:

=================================  ==================  ==============  ========  ==============
stage                              cell                place (um)      delay     load (fF)
=================================  ==================  ==============  ========  ==============
``leaf3[7]`` clock to Q            ``sdfrbp_1``        935, 2344       0.434     25
release 1.1 hold cell              ``dlygate4sd3_1``   near the flop   0.845     37
isolation of the start net         ``inv_4``           beside it       0.348     277
leaf compare (xnor, nor, inv)      new cells           1,340 to 1,600  0.73      6 to 78
select tree (nand, nor, inv)       new and repair      300 to 1,600    2.00      83 to 360
per-bit select (nor, a21oi)        new cells           near capture    0.90      45
wire to the reply register         ``buf_2``, ``inv``  1,100 to 1,650  0.73      146
=================================  ==================  ==============  ========  ==============

The new cells and their wires take 5.1 ns. The select fanout passes a
``buf_8`` placed at x = 297 um, about 800 um from its loads. Against release
1.1's worst path (the frame memory of port 2 to ``frames_data3[4]``, +0.511
ns, which is +0.565 ns in release 1.2) nothing of release 1.1 lost the
0.27 ns: a new path became the worst. The same endpoint had +3.871 ns in
release 1.1, and its clocks moved 69 ps in its favour.

Other paths lost margin through the ECO's repairs of release 1.1's nets:
``u_bist_mode_sync.stage2`` to a strip gate's enable fell from +0.812 to
+0.448 ns, by a ``sg13g2_buf_2`` that the timing stage put on a release 1.1
net over its slew limit, and ``bytes_select4[0]`` to ``bytes_value4[31]``
fell to +0.467 ns, since the first stage rebuffered that start net.

**Skew.** ``g_oam[1].u_oam.bytes_value5[23]`` keeps its clock path of 21
cells, nets and load pins. Its mean arrival rose from 3.095 to 3.219 ns
(+124 ps). The nets' routed lengths are the same within 6 um, and their
coupling capacitance rose by up to 26 fF: 42 of the 43 neighbours that gained
coupling are nets of the ECO (``load_slew*``, ``rebuffer*``,
``eco_isolation_*``, ``eco_net_*``). The two largest steps are on the
south-west spine (``clk_south_west_half_net`` +14.9 fF,
``clk_south_west_inner_net`` +16.9 fF, 46 ps together), then the strip gate's
tree (30 ps) and the stage 5 gate's tree (46 ps). No release 1.1 clock net on
that path gained a load pin. At slow 1,612 of release 1.1's 2,501 top
registers came more than 20 ps later, by up to 153 ps. The earliest flat
register, ``u_port2/u_result.state_latest``, stayed at 2.949 ns.

**Free sites (review row P7).** ``make eco-free-sites`` counts them in the
database (sites under fill count as free, since the flow fills every gap):

=====  =============================  ===================  =============  =================
strip  reply registers' box           their middle         ``leaf3`` box  new cells' sites
       + 20 / 50 / 100 um             + 20 / 50 / 100 um   + 20 um
=====  =============================  ===================  =============  =================
0      3,400 / 6,035 / 11,615         19 / 698 / 3,906     301            3,910
1      2,762 / 6,104 / 12,943         292 / 2,428 / 8,383  928            3,157
2      5,618 / 7,201 / 9,728          0 / 121 / 929        2,148          2,860
3      4,307 / 8,466 / 16,577         6 / 287 / 1,794      167            3,267
=====  =============================  ===================  =============  =================

The middle of the reply registers, where release 1.2 anchored its cells, is
full; the free sites lie at the ends of the boxes, mostly at the channel
mouths near x = 1,576 um.

**Overflow.** ``make overflow-compare`` routes both final tops from scratch
with the top's own settings. Release 1.1 has 236 tracks over on 215 gcell
edges, release 1.2 1,029 tracks on 880 edges, with 17.7% more global route
wire. The flow's own 242 tracks are reproduced on its own input. Release 1.2
got worse mostly in the north strip in front of and over port 2's byte
memory (+405 and +223 tracks, on Metal3, Metal5 and TopMetal1). The record
of the measure is ``runs/overflow_measure.rst``.

Attempts and trials
~~~~~~~~~~~~~~~~~~~

Trials t35 to t48 ran in the development build at fixed thread counts,
each judged on the flow's extraction after the first stage and, where it
came near, on sign-off's timing (``--only timing``). Their scripts are at
commit 42240b2 (``flow/shaper_top/eco_function.tcl`` with its switches and
``flow/shaper_top/eco_room.tcl``).

Attempt 1, room by bounded shifts (t35 to t41). Release 1.1's cells within
100 um of a strip's reply, leaf and stage 3 registers were allowed to shift
along their rows by at most 20 um. Of 8,532 cells in the regions, 3,638 were
held: 2,693 on nets within 20% of a limit, 622 clock cells, 116 antenna
diodes, 71 gates on partition outputs, 117 on paths under 0.15 ns of hold at
fast, 13 fixed, 4 on port nets and 2 under 0.6 ns of setup. 306 to 546 cells
shifted, by at most 20 um.

- t35: room for the logic, the isolation buffers and the repair buffers,
  new loads of registers taken in front of their hold cells, no repair of
  start nets. Setup -0.120 ns on sign-off's timing: the isolation buffer of
  ``leaf3`` found no room near the flop (301 free sites within 20 um) and
  went to a far gap, and the timing stage buffered the long start net.
- t36: isolation buffers without room removed, their loads back on the start
  net: -0.441 ns, the flop driving 98 fF itself.
- t39: as t35 with the skew re-trim: +0.084 ns setup, +0.084 ns hold. Best of
  attempt 1.
- t40, t41: release 1.2's logic placement with room only for isolation and
  repair buffers: -0.686 ns.
- t37: release 1.2's placement with the hold-cell tap alone reached a reset
  tree through its delay cells and rebuffered it across the strip: -3.7 ns on
  the flow's extraction. The tap is now limited to a register's own output.
- t38: release 1.2's placement with room only for the repair buffers:
  -0.82 ns on the flow's extraction.

Attempt 2, the compare out of the read path (t42 to t45). The RTL patch
computed the byte read's hit in the address cycle into ``capture_select3``,
a flop of the stage 3 group (``stage3_clk``, which loads for every operation
leaving stage 2), from the capture's next state:

.. code-block:: systemverilog

   assign capture_hit_next = capture_enable ? capture_load & (leaf3 == leaf2)
                                            : capture_valid & (capture_leaf == leaf2);
   capture_select3 <= access_kind & capture_hit_next;   // stage 3 flop
   assign reply_captured = capture_select3;

The patched bench passed 16 of 16 on it, with coverage (``eco.bench13``).
Mutants, faults and the interface note's cases were not run on it, since the
layout did not close. On the flow's extraction the first stage gave -2.04 ns
(t42, release 1.2's placement) and -2.55 ns (t43, with room): the per-bit
selects now also took ``u_reg_core.oam_kind`` (``access_kind``) through an
isolation buffer in the middle of the die, which pulled them there, and the
repair's buffers were legalized into the channel mouth in chains of eight.
Taking register sources from the nearest buffered branch (t44, t45) gave
-2.66 and -1.25 ns.

A third attempt from the diagnosis (t46, t47): release 1.2's placement with
new loads of a register taken in front of its hold cells gave -0.21 ns on
the flow's extraction against +0.16 ns without (t46), since the start net
then runs from the flop itself to loads 600 um away. It was left out.

Skew (t46, t48, t49 and the final scripts). The timing stage takes a fine
trim stage out of each release 1.1 group whose latest register came past the
partitions' earliest register plus the target. With a 0.03 ns guard it took
stages out of 15 groups (t46), and the latest register became a new gate's
flop, ``g_oam[3].u_oam.capture_leaf[2]``, at 3.232 ns: 0.283 ns of skew at
slow. The new gates' groups spread by up to 0.2 ns around their re-trimmed
mean, since each copy's flops lie apart. Taking stages out of the new gates'
own chains at the same time and opening nets within a tenth of the slew limit
(t48) took the flow's setup to -0.38 ns and was left out. Without the guard
three groups lost a stage (t49, 0.269 ns, the latest again that new flop).
The final scripts also take further stages out of a new gate's chain where
its latest register would pass the limit, counting 0.1 ns a stage: the
development build then gave 0.243 ns at slow, 0.173 ns at typical and
0.178 ns at fast (``build/flat/pair13``), with setup +0.239 ns and hold
+0.083 ns in the ECO's whole sign-off (record13).

Release run of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

make-signoff-5 is ``make signoff`` of commit 9b5ab98 from a clean checkout
with ``build/`` empty, on 12 cores (130 minutes). Release 1.1's part rebuilt
the top's final DEF with make-signoff-4's checksum and passed both levels'
sign-off (29 and 30 checks) and every own check. The ECO's timing stage took
out the three trim stages of the development build (``clk_trim_142_2``,
``clk_trim_182_2``, ``clk_trim_206_1``), and its result equals the
development build's figure for figure.

.. code-block:: text

   SIGNOFF OPEN shaper_top_eco (not signed off): 31 passed; open: goals; not applicable: lock, rebuilt
   OPEN  goals  9 of 10 items passed: setup_slack_ns 0.23904 (at least 0.463)
   PASS  frozen 7 of 7    PASS  record 21 of 21    PASS  faults 8 of 8
   slow_1p08V_125C  clk  flat  26213  2.949  3.058  3.191  0.243  met
   PASS clock tree: skew and insertion delay within their targets at 3 corners
   FAIL overflow: 1,039 tracks after, above the 236 before

=================================  ==============  ==============
figure                             release 1.2     release 1.2.1
=================================  ==============  ==============
setup, top, slow                   +0.241 ns       +0.239 ns
hold, top, fast                    +0.083 ns       +0.083 ns
all-register skew, slow            0.270 ns        0.243 ns
top registers' skew, slow          0.237 ns        0.209 ns
cells added / removed              1,415 / 97      1,413 / 100
nets routed again                  2,870           2,874
overflow, one measure              1,029 tracks    1,039 tracks
power at full load, top            79.06 mW        79.05 mW
clock power, top                   6.810 mW        6.797 mW
=================================  ==============  ==============

The kit's extra DRC rules ran on the release build's ECO'd GDS (sha256
488b6a2e...cc8be8), started once ``make eco-pair`` had written it, beside the
ECO's sign-off on other cores: PASS, 3 of 3 items, in 65 minutes. The
sign-off's own input list names the same checksum for that GDS, and the file
was unchanged after ``make signoff`` ended.

Not checked or open: the setup goal (+0.239 against +0.463 ns), the overflow
target (1,039 against 236 tracks), review row X1 (a frame read in the last
two cycles of the BIST hold), equivalence of attempt 2's RTL with release
1.2's (not needed, since it did not ship), and the strict antenna deck on the
released GDS (not run; no cell of release 1.1 moved, and ``antenna`` of the
sign-off passed).
