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

![Release 1.4's routed top](doc/images/shaper_top_routed_14_small.png)

Release 1.4's routed top from layout15e (a development build, written by
the layout flow's picture stage): the four partitions, the OAM strips with
their SRAMs along the north and south edges, and the channels.

## Status

Main holds release 1.4, which mends three RTL faults of release 1.3: a
port kept full by refused frames never released a held leaf, leaf words
read after a whole memory BIST returned their old values, and a BIST stopped
by a fall of `bist_mode` set `bist_fail` on the next entry to mbist. Both
levels are laid out again from synthesis (run record "Release 1.4 layout").

**Status: not signed off.** No `make signoff` of release 1.4 from a clean
checkout has run. On its final layout (layout15e) the partition's sign-off
gave SIGNOFF PASS (28 checks) and the top's `electrical`, `slack` and the
checks behind its record passed. The top's whole sign-off and the own checks
last ran on layout15, where the top read SIGNOFF PASS and every own check
passed but the clock tree's insertion window; layouts 15b to 15e changed
the partition's clock root and the top's output buffers and slew repairs.

Release 1.3 (commit 5d98f32) is the last signed-off release, from
make-signoff-6, and its figures stand in the table below. Release 1.1
(ed2d8aa) is signed off from make-signoff-4. Release 1.2.1 (7f28868) is
SIGNOFF OPEN on its setup goal. Their history is in the release notes.

Release 1.4's RTL was frozen again at commit 57d3126. A change needs a
reason from a report, a review case or a failing test.

## Targets

Figures are release 1.3's, from make-signoff-6 unless the run says
otherwise. Release 1.4's figures so far are in its release notes.

| target | limit | release 1.3 | run |
|---|---|---|---|
| sign-off, all checks | SIGNOFF PASS at both levels | SIGNOFF PASS, 29 and 31 checks | make-signoff-6 |
| setup of `clk` and `mclk`, every mode and corner | slack at least 0 | partition +0.868 ns, top +0.671 ns | make-signoff-6 |
| hold, every corner | slack at least 0 | partition +0.081 ns, top +0.082 ns | make-signoff-6 |
| setup goal, top, slow | at least +0.463 ns | +0.671 ns | make-signoff-6 |
| hold goal, top, fast | at least +0.058 ns | +0.082 ns | make-signoff-6 |
| slews, capacitance and fanout | 0.75 ns data, 0.15 ns clock, fanout 8 | met (`electrical`) | make-signoff-6 |
| west-to-east latency | at most 11 cycles, the same for all | 10 cycles, all | make-signoff-6 |
| throughput per partition | one descriptor per cycle | 1,000 a kcycle | make-signoff-6 |
| cells after synthesis | partition 34,000, top 24,000 | 31,751 and 9,738 | make-signoff-6 |
| die area, frozen at RTL freeze | partition 1,896,847 um2, top 10,005,354 um2 | 1,896,847 and 10,005,354 um2 | make-signoff-6 |
| floorplan check (`make floorplan-check`) | PASS | PASS | make-signoff-6 |
| flops behind clock gates (`make gated-flops`) | at least 90% | 97.2%, 96.9% with the 68 spare flops | make-signoff-6 |
| idle and one-port power (`make power-ratios`) | within 15% and 40% of full load | idle 9.8%, one port 31.9% | make-signoff-6 |
| full-load power, both levels | budget of the specification | partition 15.70 mW, top 79.88 mW with four copies | make-signoff-6 |
| SRAM power settings (`make sram-power-check`) | equal to a fresh count | PASS | make-signoff-6 |
| static IR drop per rail (`make ir-map`) | 0.8% at each level | partition 0.021%, top 0.497% (VDD) and 0.365% (VSS) | make-signoff-6 |
| clock skew at the registers (`make clock-tree`) | at most 0.25 ns at each corner | all registers 0.191 / 0.119 / 0.138 ns, top 0.172 / 0.119 / 0.138 ns (slow / typ / fast) | make-signoff-6 |
| partition clock insertion delay (`make clock-tree`) | 1.76 to 2.03 ns at slow | 1.786 to 1.950 ns | make-signoff-6 |
| flat timing (`make flat-timing`) | setup and hold met in 9 sessions | met in 9 sessions | make-signoff-6 |
| scan shift through all chains (`make scan-shift`) | no problem at either level | PASS, 5 chains at the top, 68 spare flops on none | make-signoff-6 |
| four-state reset, RTL and final netlist (`make reset-x`) | no X or Z on a control output | PASS, RTL and final netlist | make-signoff-6 |
| hand-off views and Liberty check (`make views`) | all views listed, within 15 ps | PASS, 26 files | make-signoff-6 |
| global route overflow, one measure (`make overflow-check`) | at most 236 tracks (release 1.1, make-signoff-4) | 179 tracks | make-signoff-6 |
| spare cells (`make spare-check`) | mix, ties, no chain, every register within 700 um | PASS, 34 clusters, 476 spares, 170 ties, farthest register 426 um | make-signoff-6 |
| coverage of the RTL | 90% of lines and branches | top 100% and 99.83%, partition 100% and 99.71% | coverage14-top, coverage14-port |
| planted faults | each fails the bench | 9 of 9 | make-signoff-6 |
| kit's extra DRC rules on the released GDS | PASS | PASS on the top's GDS (sha256 cd234cc6...10555f7d57, the signed-off file), 69 min | drc-extra-top-14 |

Timing is signed off at slow (1.08 V, 125 C) with 5% OCV, 0.24 ns setup
uncertainty and 0.05 ns hold uncertainty, and hold also at fast. The setup
and hold goals are release 1.1's slacks at the top (+0.513 and +0.108 ns in
make-signoff-4) less 0.05 ns. The overflow limit is release 1.1's final top
measured the same way. The clock tree targets and the insertion window are
the floorplan note's, and the other limits the specification's.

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

The scripts, settings and patches of release 1.2's functional ECO stay in
`archive/eco_release_12`, outside the build and CI. They run at commit
7f28868, where they stood.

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

- Release 1.4 has no whole sign-off run: `make signoff` from a clean
  checkout of main, and the kit's extra DRC rules on its partition and top
  GDS, are still to run.
- Design review rows Z4 (an aging interval of 5 or less under a full port
  releases no leaf) and Z5 (a partition that sees the fall of `bist_mode`
  a cycle after the top keeps its memory hold) are open.

- The SRAM access power of sign-off's power check is a `tool:` row. Sign-off
  1.6d still counts a few percent of the accesses (0.153 mW for a
  partition's three SRAMs in dev-t3 and make-signoff-6, against 3.575 mW
  counted from the SRAMs' clock edges). The power figures take the counted
  access power (`make sram-power`) through `power.macro_mw`.
- The keep-outs beside the strip registers do not survive to the final top
  everywhere: 50 free sites lie within 20 um of strip 3's leaf3 registers
  (821, 931 and 5,091 in strips 0 to 2), against 167 in release 1.2.1.
  Room for a later metal-only fix is in the spare clusters.
- Release 1.1's mutant survivors stand (partition 16, 100 and 104, top 90),
  and a mutant of the redundant `~bist_hold` term of the capture's load
  would survive (hold-load-probe14).
- The partition's extra DRC rules did not run in the release build. Its
  final DEF equals that of a rebuild of make-signoff-3's commit, whose GDS
  passed them; this session's run timed out (drc-extra-14).
