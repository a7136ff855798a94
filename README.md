# Skikda-SHP

Skikda-SHP is the egress traffic shaper of a 4x10GbE carrier access switch,
built on IHP SG13G2 with a 133 MHz core clock. For every frame that the
queue manager wants to send, it decides from token buckets at four levels
(256 leaf queues, 16 subscribers, 4 classes and the port) whether the frame
may go now, and whether it is green or yellow. One port partition,
`shaper_port`, is hardened once and placed four times under the top,
`shaper_top`, which holds the input and output stages, the time base, the
register port and the per-leaf OAM counters in eight SRAMs. A frame counter
read also captures its leaf's byte count, which later byte reads of that leaf
return.

![Release 1.3's routed top](doc/images/shaper_top_routed_small.png)

The picture shows release 1.3's routed top from run TBD.

## Status

Release 1.3 is the only release that `make signoff` builds here. It folds
the counter pair change into the RTL, fixes design review row X1 and lays the
top out anew from synthesis with spare cells. Its status is TBD, from run
TBD.

Release 1.1 (commit ed2d8aa) is signed off, from make-signoff-4. Release
1.2.1 (commit 7f28868), the counter pair change as an ECO on release 1.1's
routed top, is SIGNOFF OPEN on its setup goal and misses its overflow target
(make-signoff-5). Their history and figures are in the release notes.

Release 1.3's RTL was frozen again at commit c2a9cee. A change needs a
reason from a report, a review case or a failing test.

## Targets

| target | limit | release 1.3 | run |
|---|---|---|---|
| setup of `clk`, partition, top and flat | 7.5 ns in func and mbist, 50 ns in shift | TBD | TBD |
| setup of `mclk`, top | 20 ns in func and mbist, 50 ns in shift | TBD | TBD |
| hold, all corners | slack at least 0 | TBD | TBD |
| setup goal, top, slow | at least +0.463 ns | TBD | TBD |
| hold goal, top, fast | at least +0.058 ns | TBD | TBD |
| sign-off, all checks | SIGNOFF PASS at both levels | TBD | TBD |
| slews and fanout | 0.75 ns data, 0.15 ns clock, fanout 8 | TBD | TBD |
| west-to-east latency | at most 11 cycles, the same for all descriptors | TBD | TBD |
| throughput per partition | one descriptor per cycle | TBD | TBD |
| cells after synthesis | partition 34,000, top 24,000 | TBD | TBD |
| partition utilization | 54% | TBD | TBD |
| die area, frozen at RTL freeze | partition 1,896,847 um2, top 10,005,354 um2 | TBD | TBD |
| top aspect ratio | about 1.5:1, wider west to east | TBD | TBD |
| channels between partitions | at most 40 um | TBD | TBD |
| routing layers | partition Metal1 to TopMetal1, top up to TopMetal2 | TBD | TBD |
| floorplan check (`make floorplan-check`) | PASS | TBD | TBD |
| flops behind clock gates (`make gated-flops`) | at least 90% | TBD | TBD |
| idle standard-cell power (`make power-ratios`) | within 15% of full load | TBD | TBD |
| one port loaded, cells and SRAMs (`make power-ratios`) | within 40% of full load | TBD | TBD |
| SRAM power settings (`make sram-power-check`) | equal to a fresh count | TBD | TBD |
| static IR drop per rail at full load (`make ir-map`) | 0.8% at each level | TBD | TBD |
| clock skew at the registers (`make clock-tree`) | at most 0.25 ns at each corner | TBD | TBD |
| partition clock insertion delay (`make clock-tree`) | 1.76 to 2.03 ns at slow | TBD | TBD |
| flat timing (`make flat-timing`) | setup and hold met in 9 sessions | TBD | TBD |
| scan shift through all chains (`make scan-shift`) | no problem at either level | TBD | TBD |
| four-state reset, RTL and final netlist (`make reset-x`, `make reset-x-netlist`) | no X or Z on a control output | TBD | TBD |
| hand-off views and Liberty check (`make views`) | all views listed, Liberty within 15 ps of the timer | TBD | TBD |
| global route overflow, one measure (`make overflow-compare`) | at most 236 tracks | TBD | TBD |
| spare cells check | TBD | TBD | TBD |
| coverage of the RTL | 90% of lines and branches | TBD | TBD |
| kit's extra DRC rules on the released GDS | PASS | TBD | TBD |

Timing is signed off at slow (1.08 V, 125 C) with 5% OCV, 0.24 ns setup
uncertainty and 0.05 ns hold uncertainty, and hold also at fast. Figures from
the layout flow are at slow with nominal RC, and the sign-off command's are
with its maximum RC at slow and minimum at fast. The setup and hold goals are
release 1.1's slacks at the top (+0.513 and +0.108 ns in make-signoff-4) less
0.05 ns. The overflow ceiling is release 1.1's final top measured the same
way (overflow-1, make-signoff-5). The clock tree targets and the insertion window
are the floorplan note's, and the other limits the specification's.

## Building

The test command, which CI runs on every landing:

    make ci

It runs the reference model's and the scripts' tests, the testbench's SRAM
model against the kit's, the testbench with its coverage and mutants through
`signoff`, the committed SRAM power settings against a fresh count, the
partition through placement with its floorplan check and equivalence, and
the early sign-off of both levels.

    make signoff CPUS=... THREADS=4 SIGNOFF_JOBS=N

This rebuilds both levels from a clean checkout to GDS, runs `signoff` on
each level and then the project's own checks of what the command does not
judge (the rows with a make target above). Any failure fails the target.
THREADS stays at 4, since the layout repeats exactly only at a fixed thread
count. Make `build/` a link to a folder outside the checkout before a long
run.

The kit's extra DRC rules are left out of both levels' sign-off above
10,000 cells, and the density check is left out at both levels. The extra
rules run once before hand-off, on the partition and on the top, each in a
run that takes hours:

    make drc-extra-port
    make drc-extra-top

Older releases are rebuilt from their commits, each with the README and
targets of its time. Check out ed2d8aa for release 1.1 or 7f28868 for
release 1.2.1 in a clean clone and run `make signoff` there. At 7f28868 it
builds release 1.1 first and then the ECO of release 1.2.1 on it.

The project needs:

- the installed `signoff` command, which is the project's sign-off (only
  SIGNOFF PASS counts as signed off)
- OpenROAD-flow-scripts in `$FLOW_HOME`, with OpenROAD, Yosys, Verilator
  and KLayout
- the IHP SG13G2 kit in `$PDK_ROOT`

Synthesis, placement and routing, simulation and equivalence run on the
team's own tools. The tools note in `tools/` lists them with their versions
and the step that each runs.

## Documents

The notes are in `doc/`, and the run table and run records in `runs/`.

- Skikda-SHP specification: function, arithmetic, pipeline, clocks, resets,
  modes and power plan.
- Skikda-SHP interface note: ports, register map, result records, and what
  happens where requests meet.
- Skikda-SHP floorplan note: outlines, macro and pin placement, grid, taps,
  channels and clock distribution, with the sizes derived.
- Skikda-SHP integration notes: what the chip must provide, and the hand-off
  views.
- Skikda-SHP design review: every review case with the test or run that
  covers it.
- Skikda-SHP release notes: every release with its status, figures and open
  items.
- The run table, with one row per run that decided something.
- The run records, one for each of those runs or groups of runs.

## Open items

Open items stand in `signoff/pending` with their figures and causes.

- The SRAM access power of sign-off's power check is a `tool:` row. Sign-off
  1.6d counts a few percent of the accesses (0.153 mW against 3.575 mW
  counted for a partition's three SRAMs, retry13-port-tool). The power
  figures therefore take the access power counted from the SRAMs' clock
  edges in the testbench (`make sram-power`) through `power.macro_mw`.
- Release 1.3's open items are TBD.
