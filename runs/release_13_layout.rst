Release 1.3 layout
==================

Release 1.3's top is laid out again from synthesis, with the counter pair
capture and the fix of review row X1 in the RTL, release 1.1's clock
distribution, keep-outs beside the strip registers and spare cells. The
partition is release 1.1's. The plan is in the floorplan note and the
integration notes ("Release 1.3"), and its review is rows Y1 to Y15 of the
design review. Every run below used four threads in the development build.

References
----------

Release 1.1 was rebuilt in this session from its commit 66388fe (the commit
of make-signoff-3) in a clone of its own, so that the strips' density and the
trial figures have a reference from the same tools:

- **ms3-port-rebuild**: the partition through GDS. Its final DEF has sha256
  ``29c370ef8c83bd2729d17807ce9ca29315fc340dc1c06dd1085e753334b79c98``, the
  same as main's partition. make-signoff-3's own DEF checksum was not
  recorded when it ran, so this rebuild stands for it.
- **r11-place**: release 1.1's top through placement. ``make
  strip-density`` on it gave the figures of the floorplan note.
- **r11-grt**: the same top through global route. ``make trial-report``
  gave setup +0.338 ns at slow and hold +0.078 ns at fast in func mode, and
  +1.526 ns on the reply path. The overflow measure on its globally routed
  database gave 246 tracks (236 on its final top in make-signoff-4).

One placement of release 1.3's top, **p0**, ran before the plan was written:
the reference build above was first started in main's own build folder
while the RTL fold was being applied, so its top read the folded RTL. Its
figures were not used for the plan, and the plan's figures come from r11-place.

Trials
------

Each trial ran ``make grt-top trial-report``, ``make strip-density`` and the
overflow measure on its globally routed database (``make overflow-final``
with ``OVERFLOW_DB`` set), and was judged against the plan's gates before any
detailed routing.

========================  =====  =======  ======  ======  ======  ========  ======  ======  ======
figure (global route)     gate   r11-grt  t1      t2      t3      t4        t5      t6      t8
========================  =====  =======  ======  ======  ======  ========  ======  ======  ======
setup at slow, func (ns)  +0.30  +0.338   +0.426  +0.488  +0.505  +0.708    +0.520  +0.479  +0.591
hold at fast, func (ns)   +0.05  +0.078   +0.057  +0.078  +0.061  +0.054    +0.072  +0.079  +0.070
reply path at slow (ns)   +1.0   +1.526   +1.409  +0.835  +1.001  +1.381    +1.885  +1.453  +1.403
overflow (tracks)         220    246      154     134     129     261       154     131     139
densest strip band        0.69   0.639    0.616   0.648   0.649   not read  0.645   0.644   0.644
spare and tie cells              none     none    475     646     646       646     646     646
========================  =====  =======  ======  ======  ======  ========  ======  ======  ======

- **t1** (commit ad5016b): the keep-outs, no spares. Every gate met. Routed
  with release 1.1's setup ECO (aim 0.05 ns, sizing), it read +0.117 ns of
  setup at sign-off's slow corner (``--only slack``), on the enable of the
  root gate ``u_init_gate`` from ``init_active``, whose net reaches every
  clock gate of the die through a chain of 20 repair buffers (5.9 ns). The
  next paths were a strip gate's enable from ``bist_enable`` (+0.211 ns)
  and the core reset's recovery at ``g_oam[0].counter_released[1]``
  (+0.472 ns, 48 buffers in series across the north strip). Hold was
  +0.090 ns and the final overflow 134 tracks.
- **t1 ECO trials** on t1's routed top, read by ``--only slack``:

  =========  ======================  =========  =========  ==============================
  trial      aim and moves           setup      hold       worst path
  =========  ======================  =========  =========  ==============================
  eco2       0.6 ns, sizing          +0.465     +0.094     reset recovery
  eco3       0.65 ns, sizing,        +0.328     +0.101     byte memory read of strip 2,
             buffers, swaps                                after 192 new buffers
  eco4       0.65 ns, sizing,        +0.558     +0.096     reset recovery
             buffer removal
  =========  ======================  =========  =========  ==============================

  Sizing alone reaches the goal, and the higher aim gives the reset tree's
  chain the margin. New buffers on the routed top lost more on the rerouted
  nets than they gained. eco4's settings went into ``make layout``.
- **t2** (commit 1715a10): spare clusters on runs of at most 1,000 um. The
  reply path fell to +0.835 ns on the access kind from ``u_reg_core`` to
  strip 2 through 13 repair buffers, below its gate. The spare check on its
  routed top failed: 8 output stage registers lay up to 1,113 um from every
  cluster, since that group spreads in both directions.
- **t3** (commit 3ba191b): runs cut at the middle of their longer side until
  every register lies within 500 um of its median. Every gate met, and t3
  went on to detailed routing and ``make signoff`` in the development build
  (**dev-t3**, 86 min on 8 cores). The partition read SIGNOFF PASS. The top
  failed only its setup goal (+0.420 ns, port 2's frame memory read into a
  register 1.2 mm from its pin) and its record, which the new layout moves.
  Every own check passed but the spare check (8 output stage registers in
  the vertical channel up to 1,187 um from every cluster, since the channels'
  soft blockages kept the clusters out) and the strip density, which read a
  database that the final variant lacks.
- **t4** (commit a8baf79): the SRAM read registers moved beside their
  output pins after global placement. Setup at global route rose to
  +0.708 ns, but the overflow to 261 tracks over and in front of port 2's
  memories, where the moved registers' loads lay 1.2 mm away. It was stopped
  at its setup ECO and reverted.
- **t5** (commit 8340fb6): the flow's repairs aim at 0.55 ns of setup, and
  the clusters may use the channels. Sign-off setup +0.511 ns and hold
  +0.108 ns, but the spare check failed on one output register
  (``res_index[4]``, 820 um), which global placement had left over a
  partition.
- **t6** (commit f4d3f2d): the clusters' anchors from a legalized
  placement. The spare check passed, but setup read +0.407 ns on one bit of
  port 2's frame memory read, whose last inverter drives 179 fF of wire.
  The SRAM's read clock came 0.46 ns after the capturing registers' clock,
  since the trims bring every group, the read clocks' too, to the
  partitions' mean register arrival.
- **t7** (commit b207072): read clock groups 0.3 ns ahead of the target. No
  group was taken for a read clock, since the read port's BIST clock pin
  shares its net, and the trims came out as t6's. Stopped.
- **t8** (commit 666533f): the same with both pins of the read port. Setup
  +0.671 ns (the core reset's recovery; the frame memory read +0.816 ns) and
  hold +0.082 ns at sign-off's corners (``--only slack``), and the spare
  check passed. t8's scripts are release 1.3's.

Release run
-----------

make-signoff-6 ran ``make signoff CPUS=0-9 THREADS=4 SIGNOFF_JOBS=10`` from a
clean clone of 5d98f32 with ``build/`` empty, in 91 minutes. Its top's final
DEF (sha256 ``21e6b461...75893bd``) and netlist equal t8's, from which the
record was renewed (record14). The partition's final DEF has sha256
``29c370ef...4b79c98``, the same as ms3-port-rebuild.

.. code-block:: text

   SIGNOFF PASS shaper_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  goals        8 of 8 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS shaper_top: 31 passed; not applicable: lock, frozen, rebuilt
   PASS gated flops: 97.2% of 26310 in total (shaper_port 97.4%, shaper_top 95.2%), 96.9% with the 68 spare flops
   PASS clock tree: skew and insertion delay within their targets at 3 corners
   PASS spare cells: 16 groups in 34 clusters, 476 spares, 170 tie cells, 5 chains, reach limit 700 um, 0 problems
   PASS overflow: 179 tracks, not above the limit of 236

``lock`` is not applicable in a clone that has no lock folder beside it.

=====================================  ================  ================  ================
figure                                 release 1.1       release 1.2.1     release 1.3
                                       (make-signoff-4)  (make-signoff-5)  (make-signoff-6)
=====================================  ================  ================  ================
setup, top, slow (ns)                  +0.513            +0.239            +0.671
hold, top, fast (ns)                   +0.108            +0.083            +0.082
all-register skew, slow (ns)           0.195             0.243             0.191
global route overflow (tracks)         236               1,039             179
power at full load (mW)                77.92             79.05             79.88
top wire length (m)                    2.516             2.836             2.708
top cells after synthesis              8,993             not recorded      9,738
free sites within 20 um of leaf3,      301 / 167         301 / 167         821 / 50
strips 0 / 3
=====================================  ================  ================  ================

The kit's extra rules passed on the top's own GDS in the release build (drc-extra-top-14, 69 min).

Not checked here: the partition's extra DRC rules in the release build (see
drc-extra-14 and the release notes), and the stricter antenna deck of the
tools note on the released GDS.
