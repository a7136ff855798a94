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

The picture is drawn by `make route-top` (`flow/common/save_image.tcl`);
`doc/images/shaper_port_routed.png` is the partition's, from `make route-port`.

**Status: not signed off.** Both levels are routed to GDS with no router
violation and positive setup and hold at both corners in the flow's own
reports. The partition's first whole `signoff` run passed every check of the
design, DRC and LVS included, and failed only because its figures had not
yet been recorded. The top has been judged by partial runs only, and one
setup path is open there; its DRC and LVS have not finished. Every open item
stands in `signoff/pending`, and the run records are in `runs/`.

## Targets

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C, 5% OCV, 240 ps setup uncertainty | 7.5 ns | partition +0.761 ns setup (flow), passes sign-off; top +0.072 ns (flow), -0.39 ns in sign-off on one BIST path | route-base, top base, signoff-port-1, top_partial8 (runs/) |
| hold, 50 ps uncertainty, slow and fast | 0 | partition +0.230 / +0.076 ns; top +0.364 / +0.125 ns | route-base, top base |
| sign-off, every check | SIGNOFF PASS | partition: 28 checks pass, record not yet written; top: partial runs only | runs/, first sign-off runs |
| west-to-east latency | at most 11 cycles, identical for every descriptor | 10 cycles for every descriptor | bench, every run |
| throughput per partition | one descriptor per cycle | 1,000 per 1,000 offered cycles | bench `saturate` |
| partition utilization | 54% | 53.5% routed | route-base |
| top aspect ratio | about 1.5:1, wider west to east | 1.50 (3,875.0 x 2,582.0 um) | floorplan |
| channels between partitions | at most 40 um | 37.44 um (vertical), 39.9 um (horizontal) | floorplan |
| routing layers | partition Metal1 to TopMetal1; TopMetal2 the top's | as required | sign-off routing check |
| flops behind clock gates | at least 90% | 97.4% partition, 95.8% top, 97.2% in all | `make gated-flops` on the routed netlists |
| idle standard-cell power | within 15% of full load | 1.9% (placed), 4.9% (routed partition, top after clock tree); estimates | power-1 |
| one port loaded, cells and SRAMs | within 40% of full load | 27.6% (placed), 29.9% (as above); estimates | power-1 |
| static IR drop per rail at 1.25 x full load | 2% (0.8% for each level at full load) | partition passes sign-off's ir check (flow: 0.21 / 0.25%); top 0.44 / 0.54% in the flow's estimate with 16.5 mW partitions at the six taps | signoff-port-1, top base |
| cells after synthesis (plan: 17,000 and 12,000) | partition 34,000, top 24,000 (locked) | 31,816 and 8,636 (first synthesis 29,310 and 6,311) | runs/, first synthesis |

Figures marked as estimates rest on placement or routing parasitics at the
typical corner and on the kit's typical SRAM models. Each run is recorded in
`runs/`.

## Using it

The test command, which CI runs on every landing:

    make ci

It runs the reference model's and the scripts' tests, the testbench and its
mutants through `signoff`, the partition through placement with its
floorplan check and equivalence, and the early sign-off of both levels.
`make signoff` rebuilds both levels from a clean checkout to GDS and runs
`signoff` on each and the project's own checks; it takes about two hours.
Other targets are `synth-port`, `synth-top`, `place-port`, `place-top`,
`route-port`, `views-port`, `route-top`, `power`, `checks` and `bench`.
`make views` writes the hand-off views of both routed levels to
`build/views`, as the integration notes describe under "Hand-off views".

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
