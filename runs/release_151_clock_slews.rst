Release 1.5.1 clock slews
=========================

Release 1.5.1 holds every clock pin of the top to the SDC's clock slew limit
of 0.15 ns, which release 1.5's routed top broke at eight pins at slow. The
RTL, the partition's layout and the top's placement are release 1.5's. Each
layout ran ``make layout`` with four threads in the working checkout, with
the build folder under ``/var/cache``.

Release 1.5 measured
--------------------

- **lay17** (93cd10f): ``make layout`` from an empty build folder, 12 min.
  The DEF files are byte for byte make-signoff-7's (partition
  ``679b9876...5ee5ed042``, top ``577dee23...bb1715648``).
- **elec17**: sign-off ``--only electrical`` on lay17's top: PASS, since the
  check holds pins to the SDC's data slew limit of 0.75 ns and not to its
  clock-path limit (``set_max_transition -clock_path 0.15``). Its worst pin
  is a data pin:

  .. code-block:: text

     pass slew/func/slow_1p08V_125C: 0 pins over; worst rebuffer5710/A 0.6561 ns (at most 0.75)

- **flat-r15**: ``make flat-timing clock-slew`` on elec17's extraction of
  lay17's top and the partition's. The new own check fails with eight pins
  over at slow in each mode. Four clock gates drive trees that the builder
  roots in an ``sg13g2_inv_8`` (21 fF), and each gate's output and its root's
  input are over:

  .. code-block:: text

     miss slew/func/slow_1p08V_125C: 8 of 45448 clock pins over; worst clkbuf_0__00725_/A 0.1625 ns (at most 0.1500)
       over clkbuf_0__00725_/A 0.1625 ns (at most 0.1500)
       over u_time_base.u_interval_gate.u_cell/GCLK 0.1624 ns (at most 0.1500)
       over clkbuf_0__00715_/A 0.1536 ns (at most 0.1500)
       over g_input[2].u_input_gate.u_cell/GCLK 0.1536 ns (at most 0.1500)
       over clkbuf_0__00707_/A 0.1531 ns (at most 0.1500)
       over g_input[1].u_input_gate.u_cell/GCLK 0.1531 ns (at most 0.1500)
       over clkbuf_0__00720_/A 0.1528 ns (at most 0.1500)
       over u_reg_front_end.u_rdata_gate.u_cell/GCLK 0.1528 ns (at most 0.1500)
     FAIL clock slew: pins over the clock slew limit in 3 of 9 sessions

  The figures are flat, with the partitions' own wires. Timed with the
  partition's Liberty view, as sign-off times the top, the same pins read
  0.1529 to 0.1619 ns. The gates' inputs were at 0.034 to 0.038 ns, and
  the roots that gates drive through an ``sg13g2_inv_4`` or smaller read
  0.060 to 0.104 ns. The router's own estimates after the tree already read
  the four gates at 0.155 to 0.157 ns (t17a's log), and no step repaired
  clock nets.

Trials
------

Each trial is judged on sign-off's ``slack`` and ``electrical`` checks and on
the nine flat sessions of ``make flat-timing clock-slew``.

- **t17a**: a clock gate whose output slew on placement estimates lies over
  0.12 ns (the limit less the flow's 20% margin) drives its tree through an
  ``sg13g2_buf_4`` (3.5 fF). The four gates above were buffered, and the
  gates' outputs passed. Three leaf inputs of the builder's trees came out
  just over the limit, and a data pin broke its limit after the ECO:

  .. code-block:: text

     over clkbuf_leaf_0_g_strip_0__u_strip_gate_u_cell_north_east_inner_net/A 0.1504 ns (at most 0.1500)
     over clkbuf_leaf_2__00711_/A 0.1501 ns (at most 0.1500)
     over clkbuf_leaf_1__00711_/A 0.1501 ns (at most 0.1500)
     fail slew/func/slow_1p08V_125C: 1 pins over; worst tap_len[1]$_DFF_PP0_/D 0.7744 ns (at most 0.75)

  The ECO's setup repair had sized the buffer in front of ``tap_len[1]``
  from ``sg13g2_buf_4`` to ``sg13g2_buf_2``, and its new route carried
  0.227 pF against the 0.172 pF that the slew repair had judged it on.
- **t17b**: t17a with the ECO's slews repaired once more after its route, on
  the router's extraction. The repair changed nothing, since that
  extraction reaches the timer only through a SPEF file: the net read no
  wire at all. The script now writes and reads the SPEF, and the same net
  then reads 0.674 ns on the flow's nominal extraction, over its 0.6 ns
  target.
- **t17c**: every clock net of the top held to 0.12 ns on placement
  estimates, before the trims and again after them: a buffer or inverter of
  the tree over it takes the next size of its kind, and a gate over it gets
  the buffer of t17a. 24 cells were upsized and 8 gates buffered, the four
  above and the input gates of ports 0 and 3 and the ``u_tap_gate`` gates of
  OAM units 2 and 3, whose roots had grown. The ECO's second slew round
  changed 2 cells. Sign-off's ``slack`` and ``electrical`` passed, with setup
  +0.794 ns and hold +0.084 ns, and all nine flat sessions passed, worst
  0.1462 ns at a leaf input, ``clkbuf_leaf_1__00726_/A``:

  .. code-block:: text

     met slew/func/slow_1p08V_125C: 0 of 45452 clock pins over; worst clkbuf_leaf_1__00726_/A 0.1462 ns (at most 0.1500)
     PASS clock slew: no clock pin over its limit in 9 sessions

  That net read 0.124 ns on the placement estimates after the tree, so
  routing and sign-off's maximum RC added 18%. The flat clock tree passed:
  all registers 0.153 / 0.139 / 0.121 ns of skew at slow / typ / fast, and
  the copies' registers 1.854 to 1.974 ns behind their pin at slow.
- **t17d**: clock nets held to 30% below the limit, to leave room for that
  18%, with the last round after the port register buffers. 49 cells were
  upsized and 17 gates buffered, which crowded the area beside the clock
  root. The ECO's slew repair there strung dozens of buffers along the
  north band, legalized up to 500 um from their nets, and left a net at
  1.11 ns against 0.75 (``electrical`` failed). Its settings were dropped.
- **t17e**: t17c's settings again, in the committed scripts (f6a7c77). The
  router's reports repeat t17c's: the same 24 upsized cells and 8 gate
  buffers, the ECO's rounds at 506 and 2 cells, and setup +0.929 ns and
  hold +0.105 ns on the flow's extraction. ``make overflow-check``: 229
  tracks against the limit of 236 (176 in release 1.5), and ``make
  spare-check`` passed.

Record and release run
----------------------

- **record17**: in t17e's build, the partition's sign-off read SIGNOFF PASS
  (30 checks, ``lock`` included) and the top's with ``--record`` SIGNOFF
  PASS (31 checks): setup +0.794 ns, hold +0.084 ns, 79.88 mW and 2.668 m
  of wire, against release 1.5's +0.646 ns, +0.090 ns, 79.85 mW and 2.664 m.
  The top's rows of the run table's figures were renewed from it (f66f354).
- **retry17-port-tool**: the partition's power check without the counted
  SRAM settings, as in retry16-port-tool: 12.13 mW with 0.153 mW of SRAM
  access power, unchanged, so the ``tool:`` row stands.
- **make-signoff-8**: ``make signoff CPUS=0-13 THREADS=4 SIGNOFF_JOBS=12`` in
  a clean clone of f66f354 with ``build/`` empty, 104.6 min (exit 0 after 6,275 s) on 14 cores, while
  CI ran beside it and later the top's extra DRC rules. Both levels were laid
  out again. The top's DEF is byte for byte t17e's (``3d90942f...dcff6e21``)
  and the partition's release 1.5's (``679b9876...5ee5ed042``).

  .. code-block:: text

     SIGNOFF PASS shaper_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     SIGNOFF PASS shaper_top: 31 passed; not applicable: lock, frozen, rebuilt
     PASS  faults       13 of 13 items passed, 289 s
     PASS  goals        8 of 8 items passed, 0 s
     PASS clock slew: no clock pin over its limit in 9 sessions
     PASS clock tree: skew and insertion delay within their targets at 3 corners
     PASS overflow: 229 tracks, not above the limit of 236
     PASS spare cells: 16 groups in 33 clusters, 462 spares, 165 tie cells, 5 chains, reach limit 700 um, 0 problems

  Every own check passed: views and Liberty (worst 4.6 ps), floorplan, gated
  flops (97.1%), scan shift, four-state reset, SRAM power settings, power
  ratios (idle 9.6%, one port 31.8%), flat timing in 9 sessions, clock slews
  (worst 0.1462 ns at ``clkbuf_leaf_1__00726_/A``, slow), clock tree (all
  registers 0.153 / 0.139 / 0.121 ns, copies 1.854 to 1.974 ns at slow), IR
  maps (top 0.507% VDD, 0.343% VSS), spares, overflow (229 tracks), strip
  density and strip free sites (274, 1,546, 3,548 and 111 within 20 um of
  the leaf3 registers of strips 0 to 3). ``lock`` reads N/A in the clone.

- **ci17**: ``.ci/run`` in a fresh clone of f66f354 with an empty HOME, beside
  make-signoff-8: pass, exit 0 after 1,273 s (21 min 13 s; 14 min 46 s alone
  in ci16b).
- **drc-extra-top-17**: ``make drc-extra-top`` in make-signoff-8's build on
  its own top GDS (sha256 ``e933ca4d...9d73e1``), four threads, started
  beside make-signoff-8's own checks. It was still running after 65 min,
  when this release landed, so it has no result. Release 1.5's top passed
  the same rules in 42 min (drc-extra-top-16).
