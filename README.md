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

The picture is drawn by `make layout` (`flow/common/save_image.tcl`);
`doc/images/shaper_port_routed.png` is the partition's. The IR-drop maps of
both levels are in the floorplan note.

**Status: not signed off.** Both levels are routed to GDS, and the last whole `signoff` run of each says
SIGNOFF PASS: the partition in signoff-port-4 and the top, with its four
partition copies, in signoff-top-4 (`runs/signoff_whole.rst`). The design is
not signed off because two of the project's own checks miss their targets: the
top's clock skew (0.934 ns against 0.25 ns at slow) and the partitions'
earliest clock insertion (2.167 ns against a 2.2 ns floor). Both stand in
`signoff/pending`, and timing flat across the hierarchy passes in every mode
and corner. `make signoff` from a clean checkout (make-signoff-1, 2 hours)
rebuilt both levels to the same layouts, gave SIGNOFF PASS at both, and failed
only on the clock tree check (`runs/signoff_whole.rst`).

The RTL is frozen at commit c944b8f (`runs/rtl_freeze.rst`). Since then
`make ci` also runs coverage, and an RTL change needs a reason from a
report, a review case or a failing test.

## Targets

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV, 240 ps setup uncertainty | 7.5 ns | setup slack +0.654 ns partition, +0.073 ns top, +0.070 ns flat | signoff-port-4, signoff-top-4, flat-2 |
| hold, 50 ps uncertainty, every corner | 0 | +0.067 ns partition, +0.019 ns top, +0.018 ns flat (fast) | as above |
| sign-off, every check | SIGNOFF PASS | PASS at both levels | signoff-port-4, signoff-top-4 |
| west-to-east latency | at most 11 cycles, identical for every descriptor | 10 cycles for every descriptor | bench, every run |
| throughput per partition | one descriptor per cycle | 1,000 per 1,000 offered cycles | bench `saturate` |
| partition utilization | 54% | 53.5% | signoff-port-4 |
| top aspect ratio | about 1.5:1, wider west to east | 1.50 (3,875.04 x 2,582.00 um) | `make floorplan-check` |
| channels between partitions | at most 40 um | 37.44 um (vertical), 39.9 um (horizontal) | `make floorplan-check` |
| routing layers | partition Metal1 to TopMetal1; TopMetal2 the top's | as required | sign-off routing check |
| flops behind clock gates | at least 90% | 97.4% partition, 94.9% top, 97.1% in all | `make gated-flops`, final netlists |
| idle standard-cell power | within 15% of full load | 7.4% (4.51 of 61.29 mW) | power-ratios-2 |
| one port loaded, cells and SRAMs | within 40% of full load | 30.4% (24.76 of 81.36 mW) | power-ratios-2 |
| static IR drop per rail at full load | 0.8% for each level | partition 0.025% VDD, 0.030% VSS; top 0.511% VDD, 0.362% VSS | power-port-1, power-top-1 |
| clock skew at the registers (project's target) | 0.25 ns | partition 0.189 ns; top 0.934 ns, flat 1.156 ns: **missed** | flat-2 |
| partition clock insertion delay (project's target) | 2.2 to 2.6 ns at slow | 2.167 to 2.366 ns: **missed** by 33 ps | flat-2 |
| cells after synthesis (plan: 17,000 and 12,000) | partition 34,000, top 24,000 | 31,813 and 8,965 | signoff-port-4, signoff-top-4 |
| coverage of the frozen RTL | 90% of lines and branches | 99.9% and 99.6% | `make coverage` |

Figures from the layout flow are at the slow corner with nominal RC; the
sign-off command's are with its maximum RC at slow and minimum at fast. The
power figures rest on the kit's typical SRAM models and a simulation without
cell delays. The SRAMs' access power is counted from their clock edges in the
bench (`make sram-power`), because sign-off's own figure counts a few percent
of the accesses. Each run is recorded in `runs/`.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the reference model's and the scripts' tests, the testbench, its
coverage and its mutants through `signoff`, the committed SRAM power settings
against a fresh count, the partition through placement with its floorplan
check and equivalence, and the early sign-off of both levels.

`make signoff CPUS=... THREADS=4 SIGNOFF_JOBS=N` rebuilds both levels from a
clean checkout to GDS, with the top's setup ECO (`make eco-top`, variant
`eco`), runs `signoff` on each level, and then the project's own checks of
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

The kit's extra DRC rules are left out at both levels, as a release run leaves
them out above 10,000 cells; they passed on the partition in its first whole
run (signoff-port-1).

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
