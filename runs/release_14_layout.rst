Release 1.4 layout
==================

Release 1.4 lays out both levels again from synthesis, with the RTL of the
three mends (integration notes, "Release 1.4: three RTL faults") and release
1.3's scripts and settings as the start. Every layout below ran ``make
layout`` with four threads in a clean clone, and each later one restarted
from the stage that its change touched.

Layouts
-------

- **layout15** (424890a): 17.6 min on 8 cores. The flow's final reports
  read setup +1.010 ns and hold +0.069 ns (fast) in the partition, and
  +1.005 ns and +0.112 ns in the top after its setup ECO.
- **record15**: both sign-offs with ``--record`` on layout15, the clone at
  57d3126, whose partition netlist is the same. SIGNOFF PASS at both levels
  (28 and 30 checks; ``record`` is not compared while it records): top setup
  +0.978 ns, hold +0.105 ns, 78.34 mW, 2.659 m of wire, 9,550 cells from
  synthesis; partition setup +0.837 ns, hold +0.050 ns, 15.36 mW.
- **checks15**: the own checks of ``make signoff`` on layout15. All passed
  but the clock tree, where every partition copy's earliest register came
  12 ps before the floorplan note's window:

  .. code-block:: text

     miss: slow_1p08V_125C clk u_port0: insertion outside 1.76 to 2.03 (min 1.748, max 1.866, skew 0.118 ns; earliest u_port0/leaf_pin[4]$_DFF_P_/CLK, latest u_port0/u_nodes.g_node[11].node_credit_c[12]$_DFF_PN0_/CLK)
     FAIL clock tree: 4 figures miss their targets

  The partition's own clock report read 1.686 to 1.814 ns from its pin,
  about 0.04 ns earlier as a whole than release 1.3's partition. A release
  run of 164af06 had been started and was stopped in the partition's
  floorplan; it gave no result.
- **layout15b** (94a460e): one ``sg13g2_buf_8`` between the partition's
  clock pin and the tree's root inverter. The partition's clock report then
  read 1.806 to 1.934 ns, and its sign-off passed (28 checks, setup
  +0.733 ns, hold +0.054 ns). The top's sign-off failed ``electrical``: a
  net from a partition output (``u_port1/res_len[0]``), driven by the
  partition's ``sg13g2_buf_1`` output buffer, ran 458 um to its first load,
  a buffer that the repairs had placed near the tap register.

  .. code-block:: text

     fail slew/func/slow_1p08V_125C: 3 pins over; worst load_slew2346/A 0.8058 ns (at most 0.75), port_antenna_170/A 0.8058 ns (at most 0.75)

  The flow's own extraction read 0.730 ns there (0.116 pF), and sign-off's
  0.809 ns (0.129 pF).
- **layout15c** (d51ade7): the ECO's slew repair at the flow's margin of
  20% in place of 5%, on the guess that the hold repair had left that net on
  its global route. The same pin read 0.841 ns, so the margin was not the
  cause. The margin stays, since the hold repair does leave the nets it
  changes on their global route.
- **layout15d** (2887e84): a ``sg13g2_buf_4`` beside each partition output
  whose nearest load lies over 200 um from the pin, before global route (50
  of 180 outputs). Those nets passed, and another failed: the ECO's setup
  repair sized an inverter on the time base's aging tick down from
  ``inv_4`` to ``inv_1`` to take load off the critical net, on an 865 um net.

  .. code-block:: text

     fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer5569/A 1.204 ns (at most 0.75), rebuffer5571/Y 1.184 ns (at most 0.75)

- **layout15e** (4a1c6bc): the ECO repairs slews once more after its setup
  repair. Sign-off's ``electrical`` and ``slack`` passed (``--only``), with
  setup +0.821 ns and hold +0.109 ns at the top. This is release 1.4's
  layout.
- **record15e**: the partition's sign-off with ``--record`` on layout15e
  (the partition of layout15b), then the top's with ``--record --only`` the
  checks whose figures moved (size, slack, routing, constrained, exceptions,
  power, with design, bench, parasitics and levels).

Not run
-------

No ``make signoff`` of the final commit from a clean checkout has run. A
release run was started on it and stopped in the partition's layout, since
it could not end within the session. On layout15e the top's whole sign-off
(LVS, DRC, gate-level runs, mutants, faults, IR, goals) and the own checks
(views, floorplan, gated flops, scan shift, reset, SRAM power, power
ratios, flat timing, clock tree, IR maps, spares, overflow, strip density)
did not run. The kit's extra DRC rules were started on layout15b's
partition GDS and layout15e's top GDS and had not ended when the session
stopped.
