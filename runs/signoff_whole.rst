Whole sign-off of both levels
=============================

Every run below is ``signoff run signoff/NAME.toml`` on the whole
configuration, in a clean work tree of the commit named, with the layouts in
``build/flow``. The kit's extra DRC rules are left out above 10,000 cells, as
a release run leaves them out; they passed on the partition's GDS in the first
sign-off run (``signoff-port-1``, 2 hours 29 minutes).

Partition
---------

The routed partition is variant ``base``, the layout of commit 179a920. Clean
rebuilds at 465ed01 and a5fc24f reproduced its netlist, DEF, LEF and Liberty
byte for byte (the GDS differs only in its time stamp).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - verdict
     - what it showed
   * - signoff-port-2
     - 021e8e2
     - 17 min
     - FAIL
     - every check passed; ``--record`` wrote the figures, and the pending
       row of the record, made good by that, failed as a row with nothing
       under it
   * - signoff-port-3
     - a6792f6
     - 26 min
     - PASS
     - power read over the whole workload run, 1.77 mW
   * - signoff-port-4
     - a5fc24f
     - 27 min
     - PASS
     - power read in the workload's steady window, 12.9 mW (``--record``)

The whole workload run is mostly configuration through the register port,
and read a sixth of the power of the traffic that follows it. From
signoff-port-4 on, the power and IR checks read the window that the bench
marks with ``power_window_start_ns`` and ``power_window_end_ns``, which is
full load. The lines of signoff-port-4 (``build/signoff/shaper_port``):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 413 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1399 s
   PASS  lvs          11 of 11 items passed, 1401 s
   PASS  mutants      2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shaper_port: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func, mbist
     - +0.654 / +1.942 / +2.226
     - +0.255 / +0.145 / +0.067
   * - shift
     - +18.450 / +18.942 / +19.226
     - +0.255 / +0.145 / +0.067

No endpoint misses, so TNS is 0 in every mode and corner. Cell area is
715,666 um2 at 53.5% utilization of the 1,858.56 x 1,020.60 um outline, with
no router and no DRC violation. Full-load power is 12.93 mW (4.74 mW of it in
the clock network), and the static drop 0.357 mV (0.030% of 1.2 V). Clock
skew is 0.189 ns and insertion delay 2.27 ns at slow. Lines are covered to
99.8% and branches to 99.4%, and the mutant draw scores 93.3% (85% in control
logic) with the bench of that commit.

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - commit
     - verdict
     - failing checks
   * - signoff-top-1
     - v3
     - eaf715d
     - FAIL
     - drc: TM1.a 7,752, TM1.b 15
   * - signoff-top-2
     - v4
     - 8b3c3bf
     - FAIL
     - slack: -0.040 ns setup, 2 endpoints, func and mbist at slow
   * - signoff-top-4
     - v4eco
     - 11f20b9
     - PASS
     - none

Layout v3 is the flow with the new scan chain ends, ``test_mode`` held at its
functional value in the flow's constraints and the routed top repaired to
0.45 ns of setup on nominal wires. Its first whole run passed 28 checks,
``levels`` and ``goals`` among them, and failed DRC alone:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 2138 s
         fail rule/TM1.a: 7752 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 μm.' at (3419.88, 2451.85) ...
         fail rule/TM1.b: 15 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 μm.' at (2742.09, 64.92) ...

Every TM1.a marker sits on a supply via stack from Metal1 or Metal5 up to
TopMetal2. The grid generator leaves two TopMetal1 pads in each stack (3.86 x
1.90 and 3.78 x 1.26 um), and the streamed GDS draws a third from the via's
parameters, 4.00 x 1.26 um, which overhangs the larger pad by 0.07 um on each
side. The TM1.b markers are TopMetal1 signal wires that the router left
1.62 um from such an overhang, which it does not see. Layout v4 puts one plain
TopMetal1 pad over each stack, 0.1 um larger than all of them
(``flow/shaper_top/supply_buses.tcl``, 7,526 pads), and its DRC passed.

The new routes of v4 left two endpoints short under sign-off's maximum RC:

.. code-block:: text

   FAIL  slack        67 of 69 items passed, 294 s
         fail setup/func/slow_1p08V_125C: -0.040199 ns (at least 0), u_reg_core.oam_kind$_DFFE_PP0P_/Q
              to g_oam[0].u_oam.access_read_data[8]$_DFF_P_/D; 2 of 6279 endpoints miss, by 0.04887 ns in all

The path runs through inverters of the smallest size that drive 186 to
199 fF, with slews over 1 ns. The flow extracts nominal RC and saw the path
met. The setup ECO (``make eco-top``, ``flow/shaper_top/eco.tcl``) reads
sign-off's own slow and fast parasitics of the routed top, resizes cells on
the failing paths, and routes only the nets of cells that changed or moved:

.. code-block:: text

   worst slack max -0.039
   [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0563] ECO: 11 cells resized or moved, 18 nets routed again.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 0.072

The run of v4eco that followed (signoff-top-3) was stopped when the power
window above was adopted, and signoff-top-4 judged the same layout again.

The final run of the top, signoff-top-4 (``build/signoff/shaper_top``, 43
minutes on eight cores), judged layout v4eco with the partition's
signoff-port-4 for ``levels``:

.. code-block:: text

   PASS  slack        69 of 69 items passed, 278 s
   PASS  clocks       24 of 24 items passed, 525 s
   PASS  ir           2 of 2 items passed, 1722 s
   PASS  drc          3 of 3 items passed, 2392 s
   PASS  lvs          11 of 11 items passed, 2101 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shaper_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow / typ / fast (ns)
     - hold slow / typ / fast (ns)
   * - func, mbist
     - +0.073 / +1.826 / +2.258
     - +0.100 / +0.084 / +0.019
   * - shift
     - +0.989 / +3.648 / +5.128
     - +0.100 / +0.084 / +0.019

No endpoint misses, so TNS is 0 in every mode and corner. The top has
339,336 um2 of standard cells (19,204 placed, fill excluded) on the 3,875.04
x 2,582.00 um die, 91.1% of the core in cells and macros, with no router and
no DRC violation. Global routing left 8,597 tracks of overflow on 3,333 gcell
edges, nearly all of it vertical and in the channel between the west and east
partitions; the detailed router closed it. Full-load power is 61.97 mW: the top's
own cells 10.17 mW, its eight OAM SRAMs 0.07 mW and four partitions at
12.93 mW each, and the
static drop is 5.25 mV (0.438%) on VDD and 3.80 mV (0.317%) on VSS. Clock
latency is 4.50 ns at slow, skew at the top's registers 0.934 ns and port skew
0.351 ns. Lines are covered to 99.9% and branches to 99.6%; the top's mutant
draw scores 100% (85% in control logic).

The layout variant v4eco is what ``make layout`` builds as variant ``eco``
from a clean checkout: a clean run at a5fc24f gave the same DEF and netlist
for base (v4) and eco (v4eco) byte for byte.

What was not judged here: the kit's extra DRC rules at the top (left out above
10,000 cells), density (not asked for by the configuration), timing across
the hierarchy (see "Flat timing of both levels") and the clock tree targets,
whose two misses stand in the pending list.

make signoff from a clean checkout
----------------------------------

``make signoff CPUS=8-14 THREADS=4 SIGNOFF_JOBS=7`` ran in a fresh clone of
commit a5fc24f, with ``build/`` empty, and sign-off compared the copies of
the specification's limits in ``signoff/`` with the lock. The recorded figures of both levels were added to that clone
before each level's sign-off started (commits 11f20b9 and e298501, which
change only ``runs/signoff.csv``). It rebuilt both levels, the top's ECO
included, to the same DEF and netlists as the work tree, and the sign-off
command gave the same figures, the simulators' wall time aside:

.. code-block:: text

   SIGNOFF PASS shaper_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS shaper_top: 31 passed; not applicable: frozen, rebuilt, faults

Here ``lock`` and ``record`` were judged too, and passed: the work-tree runs
above had no lock to compare with and were the ones that wrote the record.

The project's own checks followed in the same run:

.. code-block:: text

   PASS views: 22 files of 2 levels in build/views/MANIFEST.txt
   floorplan check passed
   PASS gated flops: 97.1% of 26138 in total (shaper_port 97.4%, shaper_top 94.9%), target 90%
   PASS scan shift shaper_top: 5 chains, 26138 flops, scan_out against scan_in 89 to 6514 cycles late, 0 problems, 15 s
   PASS reset X final netlist: no X or Z on 20 control outputs in 12340 samples, 2 s
   idle: 4.511 mW standard cells, 7.4% of full load (limit 15%)
   one port: 19.638 mW with SRAMs, 31.7% of full load (limit 40%)
   PASS power ratios
   PASS flat timing: 9 sessions, setup and hold met
   FAIL clock tree: 10 figures miss their targets
   worst 5.251 mV agrees with report.json ir_drop_mv 5.251 mV

The run took 2 hours 2 minutes and ended with ``make signoff`` failing on
``clock-tree`` alone, the two misses of the pending list. The early power
estimate on the routed layouts (``make power``) read 6.5% and 31.1%, close to
the sign-off figures.

Release 1.0 (make-signoff-2)
----------------------------

``make signoff CPUS=0-14 THREADS=4 SIGNOFF_JOBS=10`` ran in a fresh clone of
commit 24e6281 with ``build/`` empty and an empty ``HOME``, from 05:20 to
07:13 (1 hour 53 minutes). Synthesis gave the partition the same netlist as
the work tree, and the partition's layout came out byte for byte as the trial
rc2p. The top's netlist differed from the trials' (8,993 cells against
8,988), since synthesis now reads the slew and fanout limits of the
constraints, so its layout is the run's own.

Before each level's sign-off reached its record check, the record was renewed
from the run's own layouts with ``--only ... --record``, as for make-signoff-1
(commits 9a65022 and 412e2cb in the clone, 649d83e and 7bdd0ec on main):
sign-off's slack, size, placement, routing and power figures of the top, and
the power of both levels. The partition's whole run had already read its
record and failed on it:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 15.814, recorded as 16.508 (within 0.33)
   SIGNOFF FAIL shaper_port (not signed off): 29 passed; failed: record
   ERROR ir           1 of 2 items passed, 1545 s
           error drop/VSS: power.sources: ['TopMetal2', 1931.76, 2542.82] lies on no wire of VSS
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL shaper_top (not signed off): 29 passed; failed: ir, levels

Four faults were found, and each was fixed in a commit of its own:

- The partition's recorded power, 16.508 mW, came from the old layout with
  the counted SRAM power. The new layout draws 15.814 mW.
- The top's VSS supply taps in the vertical channel still named the 4 um
  strap's middle (x 1,931.76 um). The narrowed strap's middle is
  1,933.76 um, as the flow's ``supply_taps.txt`` gives it (205b210 in the
  clone).
- The top's ``levels`` check failed only because the partition's report said
  FAIL.
- ``make sram-power-check`` and ``make power`` compiled the bench with the
  kit's SRAM models, while the bench now needs its own model's package
  (52195dd and d4896ef in the clone).

In the same build, the whole sign-off of each level was then run again
(signoff-port-5, 43 min, and signoff-top-5, 37 min), and the failed own checks
after them:

.. code-block:: text

   SIGNOFF PASS shaper_port: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS shaper_top: 31 passed; not applicable: frozen, rebuilt, faults

   PASS views: 26 files of 2 levels in build/views/MANIFEST.txt
   floorplan check passed
   PASS gated flops: 97.1% of 26138 in total (shaper_port 97.4%, shaper_top 94.9%), target 90%
   PASS scan shift shaper_top: 5 chains, 26138 flops, scan_out against scan_in 89 to 6514 cycles late, 0 problems, 56 s
   PASS reset X final netlist: no X or Z on 20 control outputs in 12340 samples, 7 s
   PASS SRAM power
   idle: 3.775 mW standard cells, 6.5% of full load (limit 15%)
   one port: 23.328 mW with SRAMs, 29.9% of full load (limit 40%)
   PASS power ratios
   PASS: idle 5.6%, one port 30.5%
   PASS flat timing: 9 sessions, setup and hold met
   FAIL clock tree: 8 figures miss their targets
   VDD drop: worst 5.769 mV (0.4807 %) at FILLER_210_3982 (1921.92, 850.50), mean 3.956 mV, 181483 pins, ok
   VSS rise: worst 3.937 mV (0.3281 %) at FILLER_391_7932 (3817.92, 1534.68), mean 2.692 mV, 181475 pins, ok

The clock tree check fails on the two misses of the pending list alone: the
top's register skew (0.558 ns at slow, 0.324 ns at typical) and the
partitions' earliest insertion (2.139 ns). The release thus rests on one
``make signoff`` run with these fixes made in its own build, not on a second
run from a clean checkout. The fixes change no layout, so ``make signoff``
from the release commit rebuilds the same layouts.

==============================  ===============  ===============
figure                          shaper_port      shaper_top
==============================  ===============  ===============
setup WNS, every mode (ns)      +0.740           +0.502
hold WNS, every mode (ns)       +0.063           +0.128
standard-cell area (um2)        715,465          337,965
cells after synthesis           31,751           8,993
full-load power (mW)            15.81            77.92 in all
IR drop, worst rail             0.021%           0.481%
global-route overflow (tracks)  15               1,722
router DRC                      0                0
==============================  ===============  ===============
