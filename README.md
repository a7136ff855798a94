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

![Release 1.5.1's routed top](doc/images/shaper_top_routed_151_small.png)

Release 1.5.1's routed top from make-signoff-8 (written by the layout flow's
picture stage): the four partitions, the OAM strips with their SRAMs along
the north and south edges, and the channels.

## Status

Main holds release 1.5.1: release 1.5's RTL and partition, with the top's
clock tree held to the clock slew limit of 0.15 ns. Release 1.5's routed top
had eight clock pins over it at slow: four clock gates and the roots of the
trees they drive. Every clock net of the top is now held 20% below the limit
on placement estimates, by larger tree cells and a buffer behind a clock gate,
and the top's ECO repairs the slews of its new routes once more. The project's
own check `make clock-slew` holds every clock pin of both levels to the limit,
since sign-off's `electrical` check holds the SDC's data slew limit and not
its clock-path one (run record "Release 1.5.1 clock slews"). Release 1.5 mends
a fault of release 1.4's slot arbiter (release notes).

**Status: signed off.** `make signoff` from a clean checkout of f66f354
(make-signoff-8) gave SIGNOFF PASS at both levels (29 and 31 checks), and
every own check passed, `make clock-slew` included. The kit's extra DRC rules
passed on the partition's GDS. Their run on release 1.5.1's top GDS had no
result when this release landed (see the table). Later commits
change only documents, run records, the picture and the wording of a pending
row.

Release 1.5 (024a7ff, make-signoff-7), release 1.3 (5d98f32, make-signoff-6)
and release 1.1 (ed2d8aa, make-signoff-4) are also signed off, though
release 1.5's top breaks the clock slew limit at eight pins, which that
release's checks did not measure. Release 1.4 (524470f) was not signed
off, and release 1.2.1 (7f28868) is SIGNOFF OPEN on its setup goal. Their
history is in the release notes.

The RTL is release 1.5's, frozen at commit 9e0836f. A change needs a reason from
a report, a review case or a failing test.

## Targets

Figures are release 1.5.1's, from make-signoff-8 unless the run says
otherwise.

| target | limit | release 1.5.1 | run |
|---|---|---|---|
| sign-off, all checks | SIGNOFF PASS at both levels | SIGNOFF PASS, 29 and 31 checks | make-signoff-8 |
| setup of `clk` and `mclk`, every mode and corner | slack at least 0 | partition +0.875 ns, top +0.794 ns | make-signoff-8 |
| hold, every corner | slack at least 0 | partition +0.051 ns, top +0.084 ns | make-signoff-8 |
| setup goal, top, slow | at least +0.463 ns | +0.794 ns | make-signoff-8 |
| hold goal, top, fast | at least +0.058 ns | +0.084 ns | make-signoff-8 |
| data slews, capacitance and fanout | 0.75 ns, Liberty's capacitance, fanout 8 | met (`electrical`) | make-signoff-8 |
| clock slews, every clock pin of both levels (`make clock-slew`) | 0.15 ns, every mode and corner | met in 9 flat sessions, worst 0.1462 ns at slow (`clkbuf_leaf_1__00726_/A`) | make-signoff-8 |
| west-to-east latency | at most 11 cycles, the same for all | 10 cycles, all | make-signoff-8 |
| throughput per partition | one descriptor per cycle | 1,000 a kcycle | make-signoff-8 |
| cells after synthesis | partition 34,000, top 24,000 | 31,847 and 9,520 | make-signoff-8 |
| die area, frozen at RTL freeze | partition 1,896,847 um2, top 10,005,354 um2 | 1,896,847 and 10,005,354 um2 | make-signoff-8 |
| floorplan check (`make floorplan-check`) | PASS | PASS | make-signoff-8 |
| flops behind clock gates (`make gated-flops`) | at least 90% | 97.1%, 96.9% with the 66 spare flops | make-signoff-8 |
| idle and one-port power (`make power-ratios`) | within 15% and 40% of full load | idle 9.6%, one port 31.8% | make-signoff-8 |
| full-load power, both levels | budget of the specification | partition 15.71 mW, top 79.88 mW with four copies | make-signoff-8 |
| SRAM power settings (`make sram-power-check`) | equal to a fresh count | PASS | make-signoff-8 |
| static IR drop per rail (`make ir-map`) | 0.8% at each level | partition 0.030%, top 0.507% (VDD) and 0.343% (VSS) | make-signoff-8 |
| clock skew at the registers (`make clock-tree`) | at most 0.25 ns at each corner | all registers 0.153 / 0.139 / 0.121 ns, partition copies 0.120 / 0.084 / 0.067 ns (slow / typ / fast) | make-signoff-8 |
| partition clock insertion delay (`make clock-tree`) | 1.76 to 2.03 ns at slow | 1.854 to 1.974 ns | make-signoff-8 |
| flat timing (`make flat-timing`) | setup and hold met in 9 sessions | met in 9 sessions | make-signoff-8 |
| scan shift through all chains (`make scan-shift`) | no problem at either level | PASS, 5 chains at the top, 66 spare flops on none | make-signoff-8 |
| four-state reset, RTL and final netlist (`make reset-x`) | no X or Z on a control output | PASS, RTL and final netlist | make-signoff-8 |
| hand-off views and Liberty check (`make views`) | all views listed, within 15 ps | PASS, 26 files, worst 4.6 ps | make-signoff-8 |
| global route overflow, one measure (`make overflow-check`) | at most 236 tracks (release 1.1, make-signoff-4) | 229 tracks | make-signoff-8 |
| spare cells (`make spare-check`) | mix, ties, no chain, every register within 700 um | PASS, 33 clusters, 462 spares, 165 ties | make-signoff-8 |
| coverage of the RTL | 90% of lines and branches | 100% and 100% at both levels | coverage16-top, coverage16-port |
| planted faults | each fails the bench | 13 of 13 | make-signoff-8 |
| kit's extra DRC rules, partition GDS | PASS | PASS, 154 min, on release 1.5's partition, whose DEF make-signoff-8 rebuilt byte for byte | drc-extra-port-16 |
| kit's extra DRC rules, top GDS | PASS | not known: the run on make-signoff-8's GDS had no result after 65 min, when this release landed (release 1.5's top passed, drc-extra-top-16) | drc-extra-top-17 |

Timing is signed off at slow (1.08 V, 125 C) with 5% OCV, 0.24 ns setup
uncertainty and 0.05 ns hold uncertainty, and hold also at fast. The setup
and hold goals are release 1.1's slacks at the top (+0.513 and +0.108 ns in
make-signoff-4) less 0.05 ns. The overflow limit is release 1.1's final top
measured the same way. The clock tree targets and the insertion window are
the floorplan note's, and the other limits the specification's.

The partition's extra DRC rules ran on the GDS of a layout build of 1fefc43
(lay16b), whose partition DEF is byte for byte make-signoff-7's and
make-signoff-8's. lay16b's and make-signoff-7's GDS files differ only in the
dates of their headers, and `scripts/gds_compare.py` finds every cell, shape
and instance equal (gds-compare-16). make-signoff-8's partition GDS was not
compared. The top's rules run in make-signoff-8's own build.

Sign-off's `electrical` check holds the SDC's data slew limit, not its
clock-path limit (`set_max_transition -clock_path`), so `make clock-slew`
stands in for that part: it holds every clock pin of both levels, partition
copies included, to the limit in the nine flat timing sessions on sign-off's
extraction.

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
7f28868, where they stood. Release 1.4's clock root buffer script, which
release 1.5's partition no longer needs, stays in `archive/release_14` and
runs at commit 524470f.

`scripts/gds_compare.py A.gds B.gds` compares two GDS files cell by cell and
shape by shape, since files streamed from one database at different times
differ in their header dates.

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

- Design review row Z5 is open: a partition that sees the fall of
  `bist_mode` a cycle after the top keeps its memory hold. It was found by
  reading the RTL and has not been simulated.
- The SRAM access power of sign-off's power check is a `tool:` row. Sign-off
  1.6d still counts a few percent of the accesses (0.153 mW for a partition's three SRAMs in make-signoff-6 and again on release 1.5's partition in retry16-port-tool and retry17-port-tool, against 3.575 mW counted from the SRAMs' clock edges). The power
  figures take the access power counted from the SRAMs' clock edges
  (`make sram-power`) through `power.macro_mw`.
- The keep-outs beside the strip registers do not survive to the final top
  everywhere: within 20 um of the leaf3 registers 274, 1,546, 3,548 and 111
  free sites lie in strips 0 to 3 (make-signoff-8). Room for a later
  metal-only fix is in the spare clusters.
- The clock slew limit holds at one leaf input of the top's tree with 4 ps to
  spare (`clkbuf_leaf_1__00726_/A`, 0.1462 ns at slow in make-signoff-8).
  Holding the clock nets 30% below the limit rather than 20% (trial t17d)
  crowded the area beside the clock root, where the top's ECO then strung
  dozens of slew buffers and left a data net at 1.11 ns, so it was not kept.
- Release 1.1's mutant survivors stand (partition 16, 101 and 105 as now
  numbered, top 90), and a mutant of the redundant `~bist_hold` term of the
  capture's load would survive (hold-load-probe14).
- The testbench does not send register accesses to a port whose checks are
  starved, so the 15-cycle term of a starved check's wait is derived, not
  simulated. Aging intervals of 2 and 4 under a full port are not simulated
  either.
