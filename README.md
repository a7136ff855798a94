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
layouts of make-signoff-2; `doc/images/shaper_port_routed.png` is the
partition's. The IR-drop maps of both levels are in the floorplan note.

## Release 1.0

Release 1.0 is the design as `make signoff` rebuilt it from a clean checkout
in make-signoff-2 (`runs/signoff_whole.rst`, "Release 1.0"). The layouts come
from commit 24e6281. The run found four faults that change no layout: two
recorded figures, the top's supply tap points for its IR check, and the build
of two own checks. Each was fixed in a commit of its own, and each level's
whole sign-off was run again in the same build. Both levels pass their whole sign-off runs, with lock and record
judged: SIGNOFF PASS for the partition (signoff-port-5, 30 checks) and for the
top with its four partition copies (signoff-top-5, 31 checks). Flat timing
across the hierarchy passes in every mode and corner, and every own check
passes but the clock tree targets.

**Status: not signed off** on the project's own terms. Two targets of the
floorplan note stay open in `signoff/pending`, each after three attempts:

* The top's register skew is 0.558 ns at slow and 0.324 ns at typical
  against 0.25 ns (0.934 ns before). The late registers are the port
  registers of the input and output stages, behind gates whose branches the
  tree builder pads with inverter chains.
* Each partition's earliest register is reached 2.139 ns after its clock pin
  at slow, 61 ps under the 2.2 ns floor. The tree builder takes no insertion
  target.

Also open: the top's global route leaves 1,722 tracks of overflow (246 in the
vertical channel, the rest in the strips), though detailed routing finishes
clean, and three mutants survive with their reasons (`runs/bench_mutants.rst`).
The kit's extra DRC rules and the density check are left out at the top, as
a release run leaves them out above 10,000 cells.

The RTL is frozen at commit c944b8f (`runs/rtl_freeze.rst`). Since then
`make ci` also runs coverage, and an RTL change needs a reason from a
report, a review case or a failing test.

## Targets

Figures are from make-signoff-2 unless the run column says otherwise.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV, 240 ps setup uncertainty | 7.5 ns | setup slack +0.740 ns partition, +0.502 ns top, +0.499 ns flat | signoff-port-5, signoff-top-5, flat timing |
| hold, 50 ps uncertainty, every corner | 0 | +0.063 ns partition, +0.128 ns top, +0.063 ns flat (fast) | as above |
| sign-off, every check | SIGNOFF PASS | PASS at both levels | signoff-port-5, signoff-top-5 |
| slews, fanout | Liberty's and the constraints' (0.75 ns data, 0.15 ns clock, fanout 8) | all met; slowest data slews at slow 0.748 ns top, 0.604 ns partition (1.936 and 1.433 ns before) | sign-off electrical check |
| west-to-east latency | at most 11 cycles, identical for every descriptor | 10 cycles for every descriptor | bench, every run |
| throughput per partition | one descriptor per cycle | 1,000 per 1,000 offered cycles | bench `saturate` |
| partition utilization | 54% | 53.5% | signoff-port-5 |
| die area (outline frozen at RTL freeze) | partition 1,896,847 um2, top 10,005,354 um2 | 1,896,846 and 10,005,353 um2 | sign-off goals |
| top aspect ratio | about 1.5:1, wider west to east | 1.50 (3,875.04 x 2,582.00 um) | `make floorplan-check` |
| channels between partitions | at most 40 um | 37.44 um (vertical), 39.9 um (horizontal) | `make floorplan-check` |
| routing layers | partition Metal1 to TopMetal1; TopMetal2 the top's | as required | sign-off routing check |
| flops behind clock gates | at least 90% | 97.4% partition, 94.9% top, 97.1% in all | `make gated-flops` |
| idle standard-cell power | within 15% of full load | 6.5% (3.77 of 57.83 mW) | `make power-ratios` |
| one port loaded, cells and SRAMs | within 40% of full load | 29.9% (23.33 of 77.92 mW) | `make power-ratios` |
| static IR drop per rail at full load | 0.8% for each level | partition 0.021%; top 0.481% (worst rail) | signoff-port-5, signoff-top-5 |
| clock skew at the registers (project's target) | 0.25 ns | partition 0.125 ns; top and flat 0.558 ns slow, 0.324 ns typ, 0.211/0.236 ns fast: **missed** | `make clock-tree` |
| partition clock insertion delay (project's target) | 2.2 to 2.6 ns at slow | 2.139 to 2.264 ns: **missed** by 61 ps | `make clock-tree` |
| cells after synthesis (plan: 17,000 and 12,000) | partition 34,000, top 24,000 | 31,751 and 8,993 | signoff-port-5, signoff-top-5 |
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
against the kit's (`make sram-model-compare`), the testbench, its
coverage and its mutants through `signoff`, the committed SRAM power settings
against a fresh count, the partition through placement with its floorplan
check and equivalence, and the early sign-off of both levels.

`make signoff CPUS=... THREADS=4 SIGNOFF_JOBS=N` rebuilds both levels from a
clean checkout to GDS, with the top's ECO for clock tail, slews and setup
(`make eco-top`, variant `eco`), runs `signoff` on each level, and then the project's own checks of
what the command does not judge: hand-off views, floorplan, scan shift,
four-state reset, gated flops, SRAM power settings, power ratios, flat timing,
clock tree and IR maps. THREADS stays at 4, since the layout repeats exactly
only at a fixed thread count. Other targets are `synth-port`, `synth-top`, `place-port`,
`place-top`, `route-port`, `views-port`, `route-top`, `eco-top`, `power`,
`power-ratios`, `sram-power`, `checks`, `flat-timing`, `clock-tree`, `ir-map`, `coverage`
and `bench`. `make views` writes the hand-off views of both routed levels to
`build/views`, with sign-off's parasitics at each corner, and checks the
Liberty views against them (`make liberty-check`), as the integration notes
describe under "Hand-off views".

The kit's extra DRC rules are left out at both levels; they passed on the
partition in its first whole run (signoff-port-1).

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
