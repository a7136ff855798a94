Release 1.5 layout
==================

Release 1.5 lays out both levels again from synthesis with the slot
arbiter's mend (run record "Release 1.5 RTL, bench and faults") and
release 1.4's scripts and settings. Each layout ran ``make layout`` with four
threads in a clean clone, from an empty build folder.

Layouts
-------

- **lay16** (9e0836f): 8.2 min on 4 cores. The flow's final reports read
  setup +1.03 ns in the partition. The whole ``make signoff`` after the
  layout (pre16, ``make -o layout signoff``) gave these results:

  - The partition failed only ``record``, since the figures were release
    1.4's: setup +0.979 against +0.733 ns, 15.75 against 15.38 mW, and
    2.182 against 2.234 m of wire.
  - The top passed 29 checks and failed two. ``levels`` failed from the
    partition's verdict. ``faults`` gave an error, since the planted fault
    ``check_open_slot_only`` no longer applied to the new slot arbiter.
    That patch was made again against it (0eff0be).
  - Every own check passed but the clock tree, where each partition copy's
    latest register came 42 ps after the floorplan note's window:

  .. code-block:: text

     miss: slow_1p08V_125C clk u_port0: insertion outside 1.76 to 2.03 (min 1.941, max 2.072, skew 0.131 ns; earliest u_port0/u_nodes.late_class$_DFF_PN0_/CLK, latest u_port0/u_nodes.g_node[17].node_credit_c[8]$_DFF_PN0_/CLK)
     FAIL clock tree: 4 figures miss their targets

  The partition's own clock report read 1.860 to 2.006 ns from its pin.
  That is about 0.17 ns later than layout15's tree alone. Of that, 0.12 ns
  is release 1.4's root buffer and 0.05 ns the new placement. Without the
  buffer the tree alone would sit near the middle of the window.

- **lay16b** (1fefc43): no buffer at the partition's clock root. The
  partition's own clock report read 1.780 to 1.914 ns, and the flow's final
  reports read setup +0.941 ns and hold +0.089 ns (fast) in the partition,
  and +0.957 ns and +0.104 ns in the top after its setup ECO. The flat clock
  tree passed (clock16b):

  .. code-block:: text

     slow_1p08V_125C  clk    flat                26343  3.004  3.094  3.157  0.153  met
     slow_1p08V_125C  clk    u_port0             5901   1.855  1.918  1.975  0.120  met
     PASS clock tree: skew and insertion delay within their targets at 3 corners

- **record16b**: both sign-offs with ``--record`` on lay16b. The partition
  read SIGNOFF PASS (28 checks), with setup +0.875 ns, hold +0.051 ns and
  15.71 mW. The top passed every check but ``faults``, whose stale patch
  was in that clone. It read setup +0.646 ns, hold +0.090 ns, 79.85 mW and
  2.664 m of wire, and ``levels`` passed on the partition's PASS.

============================  ===================  ===================
figure                        release 1.4          release 1.5
                              (record15e)          (record16b)
============================  ===================  ===================
partition setup, slow         +0.733 ns            +0.875 ns
partition hold                +0.054 ns            +0.051 ns
partition power               15.38 mW             15.71 mW
partition wire                2.234 m              2.182 m
top setup, slow               +0.821 ns            +0.646 ns
top hold, fast                +0.109 ns            +0.090 ns
top power, full load          78.54 mW             79.85 mW
top wire                      2.700 m              2.664 m
cells after synthesis         31,759 and 9,567     31,847 and 9,520
============================  ===================  ===================

Release run
-----------

**make-signoff-7**: ``make signoff CPUS=0-7,10,11,14 THREADS=4
SIGNOFF_JOBS=11`` in a clean clone of 024a7ff with ``build/`` empty, 59.5 min
on 11 cores while the extra rules ran on four others. Both levels were laid
out again, and their DEF files are byte for byte lay16b's (partition
679b9876...5ee5ed042, top 577dee23...8645b24b).

.. code-block:: text

   SIGNOFF PASS shaper_port: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS shaper_top: 31 passed; not applicable: lock, frozen, rebuilt
   PASS  faults       13 of 13 items passed, 225 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS clock tree: skew and insertion delay within their targets at 3 corners
   PASS overflow: 176 tracks, not above the limit of 236
   PASS spare cells: 16 groups in 33 clusters, 462 spares, 165 tie cells, 5 chains, reach limit 700 um, 0 problems

Every own check passed: views and Liberty (worst 4.8 ps), floorplan, gated
flops (97.1%), scan shift, four-state reset, SRAM power settings, power
ratios (idle 9.6%, one port 31.8%), flat timing in 9 sessions, clock tree,
IR maps (top 0.488% VDD, 0.345% VSS), spares, overflow, strip density and
strip free sites. ``lock`` reads N/A in the clone, which has no reference copy of the
locked limits beside it. ``signoff lock`` in the working checkout passed.

Kit's extra DRC rules
---------------------

The extra rules ran on their own, outside ``make signoff``:

- **drc-extra-port-16**: ``make drc-extra-port`` in lay16b's build with two
  threads. PASS in 9,227 s, with the two SRAMs as the kit's black boxes.
  That GDS and make-signoff-7's differ in their header dates, and
  ``scripts/gds_compare.py`` finds every cell, shape and instance equal
  (gds-compare-16), while it tells lay16's partition apart.

  .. code-block:: text

     SAME lay16b-build/.../shaper_port/base/6_final.gds rel16-build/.../shaper_port/base/6_final.gds: 344 cells, every shape, instance and property equal
     PASS  drc          3 of 3 items passed, 9227 s

- **drc-extra-top-16b**: the same on lay16b's top GDS gave no result. The
  kernel's OOM killer stopped the rule deck at 24 GB after 107 min, while
  make-signoff-7's flat timing sessions ran beside it.
- **drc-extra-top-16**: ``make drc-extra-top`` in make-signoff-7's own build,
  with four threads and nothing else large running. PASS in 2,491 s on the signed-off GDS
  (sha256 987b2546...8c9bed). The partitions are read as black boxes there,
  on their own PASS.

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 2491 s
             note: black boxes, not checked inside: shaper_port (passed in build/signoff/shaper_port/report.json)
