# Skikda-SHP

Skikda-SHP is the egress traffic shaper of a 4x10GbE carrier access switch,
built on IHP SG13G2 with a 133 MHz core clock. For every frame that the
queue manager wants to send, it decides from token buckets at four levels
(256 leaf queues, 16 subscribers, 4 classes and the port) whether the frame
may go now, and whether it is green or yellow. One port partition,
`shaper_port`, is hardened once and placed four times under the top,
`shaper_top`, which holds the input and output stages, the time base, the
register port and the per-leaf OAM counters in eight SRAMs.

![The routed top: four partitions, the OAM SRAM strips north and south](doc/images/shaper_top_routed.png)

The picture is drawn by `make layout` (`flow/common/save_image.tcl`) from the
layouts of make-signoff-3; `doc/images/shaper_port_routed.png` is the
partition's, and `doc/images/shaper_top_clock.png` shows the top's clock nets
alone (`make top-clock-image`). The IR-drop maps of both levels are in the
floorplan note.

## Release 1.2.1

Release 1.2.1 is the hand-off. It is release 1.2's counter pair change, with
the same function, pins and partition, closed as far as it would go against
the ECO's own targets. Release 1.1 stays buildable and signed off by the same
`make signoff`, and release 1.2 from its commit (1de7e8f).

Against release 1.2 it changes:

* **Clock skew.** The ECO's new wires couple to the strips' clock nets and
  made some of release 1.1's register groups up to 0.15 ns later on sign-off's
  extraction (run record of the counter pair ECO, "Diagnosis"). The ECO's
  timing stage now takes a fine trim stage out of each release 1.1 group whose
  latest register passed the partitions' earliest register plus the skew
  target, where the group's setup and hold allow it, and takes further stages
  out of a new gate's own chain where its latest register would pass it.
  Three trim stages of release 1.1 come out, excepted in `[frozen]` with
  their groups' roots.
* **Goals.** `signoff/shaper_top_eco.toml` holds the ECO's own targets: setup
  at least +0.463 ns and hold at least +0.058 ns (release 1.1's make-signoff-4
  figures less 0.05 ns), and no shifted cell of release 1.1.
* **Tests.** Byte reads and counter writes of the eight leaves one bit away
  from a captured leaf on ports 0 and 3, frame reads against the last cycle of
  a strip's BIST hold on ports 0 and 1, and three more planted faults (seven
  bit compares in the read and in the write release, the capture's load in the
  hold), eight in all (run record "Bench of the counter pair change").
* **Extra DRC.** The kit's extra DRC rules passed on the release run's own GDS.
* **Measures.** `make overflow-compare` routes release 1.1's and the ECO'd top
  from scratch in one way and runs in `make signoff`. `make eco-diagnosis`
  reads both tops' paths, clock nets and free sites.

![Release 1.2.1's routed top](doc/images/shaper_top_eco_routed.png)

The picture is drawn by `make eco-pair` from make-signoff-5's ECO'd top.

**Status: SIGNOFF OPEN, with the setup goal and the overflow target open.**
make-signoff-5 ran `make signoff` from a clean checkout of commit 9b5ab98
with `build/` empty, on 12 cores, in 130 minutes. It gave SIGNOFF PASS for
the partition (29 checks) and for release 1.1's top (30 checks), whose final
DEF has the same checksum as make-signoff-4's, so release 1.1 stays signed
off. The ECO'd top's sign-off (`signoff/shaper_top_eco.toml`) passed 31
checks, `frozen`, `record` and the eight planted faults among them, and reads
SIGNOFF OPEN: its only miss is the setup goal, listed in `signoff/pending`.
Every own check of both releases passed but `make overflow-compare`: hand-off
views (`build/views_1.2`) and their Liberty check, floorplan, gated flops
(97.2%), scan shift through every chain (26,302 flops), four-state reset,
SRAM power settings, power ratios, flat timing in 9 sessions, the clock tree
at every corner and the IR maps. The commits after 9b5ab98 change documents,
records and the picture only.

| figure | release 1.1 | release 1.2 (make-signoff-4) | release 1.2.1 (make-signoff-5) |
|---|---|---|---|
| setup, top, slow (goal at least +0.463 ns) | +0.513 ns | +0.241 ns | +0.239 ns, **missed** |
| hold, top, fast (goal at least +0.058 ns) | +0.108 ns | +0.083 ns | +0.083 ns |
| setup / hold, flat, worst session | +0.511 / +0.082 ns | +0.240 / +0.082 ns | +0.238 / +0.082 ns |
| clock skew, all registers, slow / typical / fast (0.25 ns) | 0.195 / 0.146 / 0.147 ns | 0.270 / 0.188 / 0.178 ns | 0.243 / 0.173 / 0.178 ns |
| clock skew, top's registers, slow | 0.168 ns | 0.237 ns | 0.209 ns |
| cells added / removed / resized / moved | | 1,415 / 97 / 0 / 0 | 1,413 / 100 / 0 / 0 |
| nets routed again | | 2,870 | 2,874 |
| global route overflow, one measure (not above release 1.1) | 236 tracks, 215 edges | 1,029 tracks, 880 edges | 1,039 tracks, 887 edges, **missed** |
| detailed route violations | 0 | 0 | 0 |
| wire length | 2.516 m | 2.836 m | 2.836 m |
| power at full load, top | 78.71 mW | 79.06 mW | 79.05 mW |
| clock power, top | 6.558 mW | 6.810 mW | 6.797 mW |
| idle / one-port ratio (15% / 40%) | 8.2% / 31.0% | 8.3% / 31.1% | 8.3% / 31.1% |
| static IR drop, worst rail (0.8%) | 0.484% | 0.486% | 0.486% |
| planted faults caught | | 5 of 5 | 8 of 8 |
| kit's extra DRC rules on the released GDS | | not run (trial GDS) | PASS (`make drc-extra-top` in make-signoff-5's build, 65 min), on the signed-off GDS (sha256 488b6a2e...cc8be8) |

Release 1.1's figures are make-signoff-4's, release 1.2's its release 1.2
part at 37cb99a, and the overflow figures of both come from `make
overflow-compare` on make-signoff-4's tops (run record "Global route overflow
of both releases").

Open in release 1.2.1, each in `signoff/pending` with its figure and cause:

* Setup at the top stays at release 1.2's +0.24 ns against the goal of
  +0.463 ns. The path runs from `g_oam[0].u_oam.leaf3[7]` through the leaf
  compare and the reply select to `access_read_data`, on cells that stand up
  to 800 um from both ends, since the band beside the leaf registers of strips
  0 and 3 has 301 and 167 free sites within 20 um. Room by bounded shifts
  (best +0.084 ns), the compare moved into the address cycle (its first stage
  missed by 1.2 to 2.7 ns) and the new loads taken in front of release 1.1's
  hold cells (-0.21 ns on the flow's extraction) were tried and left out
  (integration notes, "Result of release 1.2.1").
* Global route overflow by one measure is 236 tracks on release 1.1's top and
  1,039 on the ECO'd top (make-signoff-5), mostly in front of and over port 2's byte memory
  in the north strip, where the ECO's new wires cross the band.
* A frame read whose first stage falls in the last two cycles of a strip's
  BIST hold takes a capture of stale data (design review, row X1). The
  documented BIST sequence clears it with its core reset.
* The SRAM access power of sign-off's power check stays a `tool:` row
  (retried on release 1.1's partition, retry13-port-tool).
* Three of release 1.1's mutant survivors stand.

## Release 1.2

Release 1.2 lets OAM software read a leaf's frame and byte counters as one
sample: a frame counter read captures its leaf's byte count at the same
split, with the results still in the strip's add pipeline, and byte reads of
that leaf return the capture until the port's next frame read, a write of
either counter of the leaf, a core reset or memory BIST (interface note,
"OAM counters"). Every other access keeps its release 1.1 outcome, and no pin
changes. The change is a patch of release 1.1's sources in `eco/`, which
`make eco-src` applies to a copy under `build/eco/src`; `rtl/`, `tb/` and
`model/` stay release 1.1's.

It is a functional ECO on release 1.1's signed-off top, not a new layout
(integration notes, "Release 1.2: the counter pair ECO"; run record
`runs/counter_pair_eco.rst`). The patched top is synthesized again, and the
changed cones are copied into the routed database by register name: 164
capture flops, their clock gates, the reply select and the byte memory's
read enable, placed around the locked cells of release 1.1, clocked from the
strips' trim chains, stitched into scan and routed incrementally. A second
stage buffers the nets that break a limit on sign-off's parasitics. The ECO
is not metal-only: release 1.1 has no spare cells. The partition and its
views are release 1.1's.

**Status: SIGNOFF PASS, with two own targets open.** make-signoff-4 ran
`make signoff` from a clean checkout of 28c4033 with `build/` empty. Its
release 1.2 part was run again in the same build at commit 37cb99a, whose
timing stage re-trims the new clock gates (the first stage's result is the
same at both commits, byte for byte). The ECO'd top's sign-off gave
SIGNOFF PASS (`signoff/shaper_top_eco.toml`, 32 checks): frozen against
release 1.1's routed top, equivalence with the patched RTL's netlist, the
five planted faults, coverage with every patched line, mutants, gate-level
simulation, DRC and LVS among them. Every own check on the ECO'd top passed
but the clock tree's skew at slow: hand-off views (`build/views_1.2`) and
their Liberty check, floorplan, gated flops (97.2%), scan shift through every
chain (26,302 flops), four-state reset on the patched RTL and the final
netlist, SRAM power settings, power ratios (idle 8.3%, one port 31.1%), flat
timing in 9 sessions (setup +0.240 ns, hold +0.082 ns) and the IR maps
(0.486%).

| figure | release 1.1 (make-signoff-4) | release 1.2 (make-signoff-4) |
|---|---|---|
| setup, top, slow | +0.513 ns | +0.241 ns |
| hold, top, fast | +0.108 ns | +0.083 ns |
| cells added / removed / resized / moved (frozen) | | 1,415 / 97 / 0 / 0 (ceiling 2,600) |
| nets routed again | | 2,870 |
| wire length | 2.516 m | 2.836 m |
| global route overflow, routed from scratch (`make overflow-compare`) | 236 tracks, 215 edges | 1,029 tracks, 880 edges |
| power at full load, top | 78.71 mW | 79.06 mW |
| clock power, top, full load | 6.558 mW | 6.810 mW |
| static IR drop, worst rail | 0.484% | 0.486% |
| coverage of the patched RTL, lines and branches | | 100% and 99.8%, no patched line uncovered |

Open in release 1.2 (release 1.2.1 above closes the skew and holds the
setup target as a goal of the ECO's configuration):

* Setup at the top lost 0.272 ns, more than the 0.05 ns allowed. The path
  runs from `g_oam[0].u_oam.leaf3` through the capture's leaf compare and the
  reply select to `access_read_data`: the band beside the strips is full, so
  the capture flops stand in the free gaps at the vertical channel's mouth,
  about 600 um from both ends of the path.
* `make clock-tree` misses the skew target across all registers at slow:
  0.270 ns against 0.25 ns (0.195 ns in release 1.1); the top's own
  registers spread 0.237 ns, and typical and fast meet. The latest register
  is release 1.1's `g_oam[1].u_oam.bytes_value5[23]`, 0.075 ns later than
  release 1.1's latest. Its clock comes through a leaf net of the builder
  from which the new gates' clock head of port 1 most likely also hangs now.
* Global route overflow rose from 236 to 1,029 tracks (215 to 880 gcell
  edges) with both final tops routed from scratch in one way, the top's own
  settings on every signal net (`make overflow-compare`, which fails on it;
  run record "Global route overflow of both releases"). Nearly all of the
  rise lies in the north strip at port 2's east OAM SRAM, on Metal3 and
  Metal5 in front of it and on TopMetal1 over it. The ECO's incremental route
  had reported 1,068 tracks above the least its routes held, which counts
  something else. Detailed routing ends clean.
* The kit's extra DRC rules ran on the ECO'd top of trial pair-t28 (PASS),
  not on the release's GDS. The two share the first stage and differ in the
  timing stage's cells, which re-trims the new gates in the release.

## Release 1.1

Release 1.1 lays the clock out as a plan instead of leaving it to the tree
builder. The partition's clock pin sits at the middle of its south edge, and
the top's clock runs from its pin through a fixed H of `sg13g2_buf_16`
drivers along the channels to the four partition clock pins and to 18 local
taps; the builder builds only the trees below the taps, and trims at the
roots of the register groups bring every group to the partitions' mean
register arrival (floorplan note, "Clock distribution"; run record
`runs/clock_distribution.rst`). The plan was reviewed before its first
layout run (design review, rows C1 to C23).

Release 1.1 is the design as `make signoff` rebuilt it from a clean
checkout of commit 66388fe, with `build/` empty, in make-signoff-3 (103
minutes on 15 cores). Every own check passed: hand-off views, floorplan, scan
shift, four-state reset, gated flops, SRAM power settings, power ratios, flat
timing in every mode and corner, the clock tree targets at every corner, and
the IR maps. Both whole sign-off runs passed every check but `record`, whose
recorded figures the new clock had moved (the partition's setup slack, the
top's wire length and excepted endpoints), and the top's `levels`, which
failed with the partition's report. After the record was renewed from those
layouts (commits 4d2924f and df00853), the whole sign-off of each level in
the same build gave SIGNOFF PASS for the partition (signoff-port-6, 30 checks)
and for the top with its four partition copies (signoff-top-6, 31 checks).

**Status: signed off, from make-signoff-4.** `make signoff` from a clean
checkout of commit 28c4033, with `build/` empty, rebuilt both levels
byte for byte as make-signoff-3 did (the top's final DEF and netlist have the
same checksums) and gave SIGNOFF PASS for the partition (29 checks) and for
the top with its four partition copies (30 checks), `record` and `levels`
included. Every own check passed: hand-off views and their Liberty check,
floorplan, gated flops (97.1%), scan shift, four-state reset, SRAM power
settings, power ratios, flat timing in 9 sessions, the clock tree targets at
every corner and the IR maps. `lock` is N/A there, since a clean checkout has
no copy of the specification's limits to compare with; it passes in the
project's own working tree. make-signoff-3's status, not signed off on the
record check alone, is replaced by this run.

Against release 1.0 the top's registers spread 0.168 ns at slow instead of
0.558 ns and are reached 3.05 ns after the `clk` pin instead of 4.73 ns, the
partition's insertion lies in its window, and setup at every level and flat
hold are at or above release 1.0's. The top's clock network draws about 1.1 mW
more, and the idle ratio rose from 6.5% to 8.2%.

Open:

* The top's global route leaves 242 tracks of overflow (1,722 in release
  1.0), mostly at the lower edges of port 2's OAM SRAMs and in the vertical
  channel's south arm. Detailed routing finishes clean.
* The SRAM access power of sign-off's power check is a `tool:` row in
  `signoff/pending`: sign-off 1.6d still counts 4.3% and 1.4% of it, and the
  counted figure stands in.
* Three mutants survive with their reasons (`runs/bench_mutants.rst`).
* The density check is left out at both levels. The kit's extra DRC rules
  are left out of both levels' sign-off above 10,000 cells, and ran once on
  the partition and on release 1.2's top (drc-extra-port, drc-extra-top).


## Release 1.0

Release 1.0 is the design as `make signoff` rebuilt it from a clean checkout
in make-signoff-2 (`runs/signoff_whole.rst`, "Release 1.0"). The layouts come
from commit 24e6281, and `make signoff` at commit 4100381 rebuilds them. The run found four faults that change no layout: two
recorded figures, the top's supply tap points for its IR check, and the build
of two own checks. Each was fixed in a commit of its own, and each level's
whole sign-off was run again in the same build. Both levels pass their whole sign-off runs, with lock and record
judged: SIGNOFF PASS for the partition (signoff-port-5, 30 checks) and for the
top with its four partition copies (signoff-top-5, 31 checks). Flat timing
across the hierarchy passes in every mode and corner, and every own check
passes but the clock tree targets.

Its status was **not signed off** on the project's own terms. Two targets of
the floorplan note stayed open in `signoff/pending`, each after three
attempts:

* The top's register skew was 0.558 ns at slow and 0.324 ns at typical
  against 0.25 ns (0.934 ns before). The late registers were the port
  registers of the input and output stages, behind gates whose branches the
  tree builder padded with inverter chains.
* Each partition's earliest register was reached 2.139 ns after its clock
  pin at slow, 61 ps under the 2.2 ns floor of that release.

Its figures were setup +0.740 ns (partition), +0.502 ns (top) and +0.499 ns
(flat), flat hold +0.063 ns, idle and one-port ratios 6.5% and 29.9%, IR drop
0.021% and 0.481%, and 1,722 tracks of global route overflow at the top.

The RTL is frozen at commit c944b8f (`runs/rtl_freeze.rst`). Since then
`make ci` also runs coverage, and an RTL change needs a reason from a
report, a review case or a failing test.

## Targets

These are release 1.1's targets. Its figures came from make-signoff-3 (and
the re-runs signoff-port-6 and signoff-top-6 in its build), and make-signoff-4
reproduced them from a clean checkout with the same layouts. Release 1.2's
figures are in its own section above.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV, 240 ps setup uncertainty | 7.5 ns | setup slack +0.868 ns partition, +0.513 ns top, +0.511 ns flat | signoff-port-6, signoff-top-6, flat timing |
| hold, 50 ps uncertainty, every corner | 0 | +0.081 ns partition, +0.108 ns top, +0.082 ns flat (fast) | as above |
| sign-off, every check | SIGNOFF PASS | PASS at both levels (make-signoff-3 failed only its record check, renewed) | signoff-port-6, signoff-top-6 |
| slews, fanout | Liberty's and the constraints' (0.75 ns data, 0.15 ns clock, fanout 8) | all met; slowest data slews at slow 0.704 ns top, 0.680 ns partition | sign-off electrical check |
| west-to-east latency | at most 11 cycles, identical for every descriptor | 10 cycles for every descriptor | bench, every run |
| throughput per partition | one descriptor per cycle | 1,000 per 1,000 offered cycles | bench `saturate` |
| partition utilization | 54% | 53.4% | signoff-port-6 |
| die area (outline frozen at RTL freeze) | partition 1,896,847 um2, top 10,005,354 um2 | 1,896,846 and 10,005,353 um2 | sign-off goals |
| top aspect ratio | about 1.5:1, wider west to east | 1.50 (3,875.04 x 2,582.00 um) | `make floorplan-check` |
| channels between partitions | at most 40 um | 37.44 um (vertical), 39.9 um (horizontal) | `make floorplan-check` |
| routing layers | partition Metal1 to TopMetal1; TopMetal2 the top's | as required | sign-off routing check |
| flops behind clock gates | at least 90% | 97.4% partition, 94.9% top, 97.1% in all | `make gated-flops` |
| idle standard-cell power | within 15% of full load | 8.2% (4.82 of 58.63 mW) | `make power-ratios` |
| one port loaded, cells and SRAMs | within 40% of full load | 31.0% (24.40 of 78.71 mW) | `make power-ratios` |
| static IR drop per rail at full load | 0.8% for each level | partition 0.021%; top 0.484% (worst rail) | signoff-port-6, signoff-top-6 |
| clock skew at the registers (project's target) | 0.25 ns at every corner | partition 0.163 ns; top 0.168, 0.146, 0.147 ns; all registers 0.195, 0.146, 0.147 ns (slow, typical, fast) | `make clock-tree` |
| partition clock insertion delay (project's target) | 1.76 to 2.03 ns at slow (floorplan note, "Clock distribution") | 1.786 to 1.950 ns | `make clock-tree` |
| cells after synthesis (plan: 17,000 and 12,000) | partition 34,000, top 24,000 | 31,751 and 8,950 | signoff-port-6, signoff-top-6 |
| coverage of the frozen RTL | 90% of lines and branches | 100% and 99.8% | sign-off coverage check |

Figures from the layout flow are at the slow corner with nominal RC; the
sign-off command's are with its maximum RC at slow and minimum at fast. Each
run is recorded in `runs/`.

The idle and one-port targets are judged by `make power-ratios` alone, which
runs the sign-off command's own power check on the steady window of each
bench run (`workload`, `idle`, `one_port`) and compares them with full load.
The power figures rest on the kit's typical SRAM Liberty and a simulation
without cell delays. The SRAMs' access power is counted from their clock
edges in the bench (`make sram-power`) and added through the command's
`power.macro_mw`, because the command's own figure counts a few percent of
the accesses (a `tool:` row in `signoff/pending`, and `runs/sram_power.rst`).

`make power` splits the power of each level in the same windows into clock
network, registers, logic and SRAMs, with the timer and the same counted
SRAM power, and gives the clock network's power of each level at full load
and at idle. It judges no target, and `make signoff` does not run it. Its
ratios differ from the sign-off figures by about a point, because the timer
takes its activity from its own simulation of the RTL.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the reference model's and the scripts' tests, the bench's SRAM model
against the kit's (`make sram-model-compare`), release 1.1's testbench and
release 1.2's testbench, coverage and mutants through `signoff`
(`make eco-function`, which also fails on any uncovered line of the RTL
patch), the committed SRAM power settings against a fresh count, the
partition through placement with its floorplan check and equivalence, and the
early sign-off of both levels. `make coverage` and `make mutants` still run
release 1.1's.

`make signoff CPUS=... THREADS=4 SIGNOFF_JOBS=N` rebuilds both levels from a
clean checkout to GDS, with the top's ECO for the clock re-trim, slews and
setup (`make eco-top`, variant `eco`), runs `signoff` on each level, and then the project's own checks of
what the command does not judge: hand-off views, floorplan, scan shift,
four-state reset, gated flops, SRAM power settings, power ratios, flat timing,
clock tree and IR maps. It then builds release 1.2 (`make eco-src`,
`synth-top-eco` and `eco-pair`, variant `pair`), runs its sign-off
configuration `signoff/shaper_top_eco.toml` and the same own checks on the
ECO'd top, into folders of their own (`build/views_1.2`, `build/checks/pair`,
`build/flat/pair`, `build/ir_map/pair`, `build/power/pair`). THREADS stays at 4, since the layout repeats exactly
only at a fixed thread count. Other targets are `synth-port`, `synth-top`, `place-port`,
`place-top`, `route-port`, `views-port`, `route-top`, `eco-top`, `power`,
`power-ratios`, `sram-power`, `checks`, `flat-timing`, `clock-tree`, `ir-map`,
`top-clock-image`, `coverage`, `bench` and `overflow-compare`. `make views` writes the hand-off views of both routed levels to
`build/views`, with sign-off's parasitics at each corner, and checks the
Liberty views against them (`make liberty-check`), as the integration notes
describe under "Hand-off views".

`make eco-diagnosis` compares release 1.1's routed top with release 1.2's,
each on its own sign-off SPEF and one corner per session. It gives the
launch clock path of named registers stage by stage with the coupling that
each net gained, every clock net whose load changed, the top registers that
moved, the worst setup paths with each cell's place and wire, and the free
placement sites beside each OAM strip with the places of the ECO's own
cells. The databases, SPEF folders and output folder are the variables
`DIAG_BEFORE_DB`, `DIAG_AFTER_DB`, `DIAG_BEFORE_SPEF`, `DIAG_AFTER_SPEF` and
`DIAG_BUILD` (by default `build/eco_diagnosis`).

The kit's extra DRC rules are left out of both levels' sign-off. They run
once before hand-off, each in a run of its own: `make drc-extra-port` on the
partition and `make drc-extra-top` on release 1.2's top (run table,
drc-extra-port and drc-extra-top).

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts, OpenROAD, Yosys, Verilator, KLayout and the IHP
SG13G2 kit in `$PDK_ROOT`. Synthesis, placement and routing, simulation and
equivalence run on the team's own tools; the notes in `tools/` list them with
their versions and the step that each runs. Make `build/` a link to a folder outside the
checkout before a long run.

## Documents

The notes in `doc/` are the Skikda-SHP specification (function, arithmetic,
pipeline, clocks, resets, modes and power plan), the interface note (ports,
register map, result records, and what happens where requests meet), the
floorplan note (outlines, macro and pin placement, grid, taps and channels,
with the sizes derived), the integration notes (what the chip must provide,
and the hand-off views) and the design review table, with the test or run
for each case. `runs/` holds the table of runs and a record of each run that
decided something.
