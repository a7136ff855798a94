Skikda-SHP release notes
========================

The main branch builds release 1.5.1 alone. Releases 1.1 and 1.2.1 are
rebuilt from their own commits by ``make signoff`` there. Each figure below
names the run that gave it, as the run table lists it, and the newest
release comes first.

Release 1.5.1
-------------

Release 1.5.1 holds the top's clock nets to the SDC's clock slew limit of
0.15 ns. Release 1.5's routed top had eight clock pins over it at slow, in
every mode: the outputs of four clock gates (the time base's interval gate,
the input gates of ports 1 and 2 and the register port's read data gate on
``mclk``) and the inputs of the tree roots they drive, worst 0.1619 ns as
sign-off times the top. Sign-off's ``electrical`` check holds the SDC's data
slew limit and not its clock-path one, so no check of release 1.5 measured
them. The RTL and the partition are release 1.5's, and the top is laid out
again from its placement (run record "Release 1.5.1 clock slews"):

- After the tree every clock net of the top is held to 0.12 ns on placement
  estimates, before the trims and again after them: a tree cell over it
  takes the next size, and a clock gate over it drives its tree through an
  ``sg13g2_buf_4`` beside it.
- The top's ECO repairs the slews of the nets that it routes again on the
  router's extraction of the new routes, and routes again what that changes.
- ``make clock-slew``, in ``make signoff``, holds every clock pin of both
  levels to the limit in the nine flat timing sessions.

Status: signed off, SIGNOFF PASS at both levels (29 and 31 checks) with
every own check, from make-signoff-8 (``make signoff`` from a clean checkout
of f66f354).

============================================  ====================  ==============================  ==================
figure                                        target                measured                        run
============================================  ====================  ==============================  ==================
clock slews, every clock pin, both levels     at most 0.15 ns       0.1462 ns worst, 9 sessions     make-signoff-8
data slews (sign-off ``electrical``)          at most 0.75 ns       met                             make-signoff-8
setup, top, slow                              at least +0.463 ns    +0.794 ns                       make-signoff-8
hold, top, fast                               at least +0.058 ns    +0.084 ns                       make-signoff-8
clock skew, all registers, slow/typ/fast      at most 0.25 ns       0.153 / 0.139 / 0.121 ns        make-signoff-8
partition insertion delay, slow               1.76 to 2.03 ns       1.854 to 1.974 ns               make-signoff-8
global route overflow, one measure            at most 236 tracks    229 tracks                      make-signoff-8
power at full load, top                       none                  79.88 mW                        make-signoff-8
planted faults                                each fails a test     13 of 13                        make-signoff-8
extra DRC rules, top GDS                      PASS                  no result at landing            drc-extra-top-17
============================================  ====================  ==============================  ==================

Against release 1.5 (make-signoff-7) the top's setup went from +0.646 to
+0.794 ns, its hold from +0.090 to +0.084 ns and its overflow from 176 to
229 tracks. The partition, its figures and its extra DRC result
(drc-extra-port-16) are release 1.5's: make-signoff-8 rebuilt its DEF byte
for byte.

Left open: as release 1.5, the clock slew limit's 4 ps of margin at one leaf
input, and the top's extra DRC rules, whose run had no result at landing.

Release 1.5
-----------

Release 1.5 mends design review row Z4 in the partition's slot arbiter
(9e0836f). A slot asked for a starved check goes to that check unless a
register access has waited 32 cycles, and while eight aging ticks are
pending the forced requests alternate between aging and a starved check.
With a full port and an aging tick every 5 cycles or less, aging had taken
every forced slot and no held leaf was released. The hold run gains a case
of three held leaves on every port at aging intervals of 3, 1 and 5, which
fails on release 1.4's RTL (bench16-fail), and the planted fault
``forced_check_to_aging``. Both levels are laid out again from synthesis,
and the partition's clock root buffer of release 1.4 comes out, since the
new tree sits inside the insertion window without it (run record "Release
1.5 layout").

Status: signed off, SIGNOFF PASS at both levels (29 and 31 checks) with
every own check, from make-signoff-7 (``make signoff`` from a clean checkout
of 024a7ff).

========================================  ==================  =========================  =================
figure                                    target              measured                   run
========================================  ==================  =========================  =================
bench, with the fast-aging case           every test passes   16 of 16                   make-signoff-7
planted faults                            each fails a test   13 of 13                   make-signoff-7
coverage, both levels                     90%                 100% and 100%              make-signoff-7
throughput, saturated run                 1,000 a kcycle      1,000                      make-signoff-7
setup, top, slow                          at least +0.463 ns  +0.646 ns                  make-signoff-7
hold, top, fast                           at least +0.058 ns  +0.090 ns                  make-signoff-7
partition insertion delay, slow           1.76 to 2.03 ns     1.854 to 1.975 ns          make-signoff-7
clock skew, all registers, slow/typ/fast  at most 0.25 ns     0.153 / 0.163 / 0.155 ns   make-signoff-7
global route overflow, one measure        at most 236 tracks  176 tracks                 make-signoff-7
power at full load, top                   none                79.85 mW                   make-signoff-7
extra DRC rules, partition GDS            PASS                PASS, 154 min              drc-extra-port-16
extra DRC rules, top GDS                  PASS                PASS, 42 min               drc-extra-top-16
========================================  ==================  =========================  =================

Against release 1.4's final layout (record15e) the top's setup went from
+0.821 to +0.646 ns and its hold from +0.109 to +0.090 ns, and the
partition's setup from +0.733 to +0.875 ns.

Left open:

- Design review row Z5, found by reading the RTL and not simulated.
- Release 1.1's four mutant survivors (partition 16, 101 and 105, top 90),
  and the SRAM access power ``tool:`` row.
- Register accesses to a port whose checks are starved, and aging intervals
  of 2 and 4 under a full port, are not simulated.

Release 1.4
-----------

Release 1.4 mends three faults of release 1.3's RTL (design review rows Z1
to Z3): a check that has waited long enough in a full port now forces a
slot, the leaf word history is emptied while the memories are held for
BIST, and each March engine clears its read compare while its synchronized
mode is low. Both levels are laid out again from synthesis. The partition
gets a buffer at its clock root, and the top gets buffers beside far
partition outputs and a second slew repair after its setup ECO (run record
"Release 1.4 layout").

Status: not signed off. ``make signoff`` of release 1.4 from a clean
checkout has not run.

============================================  ==================  ===================  ==============
figure                                        target              measured             run
============================================  ==================  ===================  ==============
bench, with the cases of the three faults     every test passes   16 of 16             bench15
planted faults                                each fails a test   12 of 12             faults15
coverage, top lines and branches              90%                 100% and 100%        coverage15-top
coverage, partition lines and branches        90%                 100% and 100%        coverage15-port
throughput, saturated run                     1,000 a kcycle      1,000                bench15
partition sign-off, final layout              SIGNOFF PASS        PASS, 28 checks      record15e
setup, top, slow                              at least +0.463 ns  +0.821 ns            record15e
hold, top, fast                               at least +0.058 ns  +0.109 ns            record15e
top electrical and slack, final layout        PASS                PASS                 layout15e
power at full load, top                       none                78.54 mW             record15e
============================================  ==================  ===================  ==============

Left open:

- The whole sign-off of the top, the own checks and the kit's extra DRC
  rules on release 1.4's final layout. The top's whole sign-off last passed
  on layout15, before the clock root buffer and the output buffers.
- Design review rows Z4 and Z5.
- Release 1.1's four mutant survivors (the partition's renumbered 16, 101
  and 105, top 90), and the SRAM access power ``tool:`` row.

Release 1.3
-----------

Commit 5d98f32. Release 1.3 folds the counter pair change of release 1.2
into the RTL (13a806d), with its model and testbench, and fixes design review
row X1: a frame read whose first stage falls in a strip's BIST hold takes no
capture, from the hold carried down the pipeline with the read. The partition
is release 1.1's, with the same final DEF. The top is laid out anew from
synthesis with release 1.1's clock distribution, keep-outs beside the strip
registers, 34 spare clusters for metal-only fixes, SRAM read clocks 0.3 ns
ahead of the other groups, and repairs aimed at the setup goal.

Status: signed off, SIGNOFF PASS at both levels (29 and 31 checks) with every own check, from make-signoff-6 (``make signoff`` from a clean checkout
of 5d98f32).

========================================  ==================  =========================  ================
figure                                    target              measured                   run
========================================  ==================  =========================  ================
setup, top, slow                          at least +0.463 ns  +0.671 ns                  make-signoff-6
hold, top, fast                           at least +0.058 ns  +0.082 ns                  make-signoff-6
setup, read compare and reply select      none                +1.403 ns at global route  t8
clock skew, all registers, slow/typ/fast  at most 0.25 ns     0.191 / 0.119 / 0.138 ns   make-signoff-6
global route overflow, one measure        at most 236 tracks  179 tracks                 make-signoff-6
power at full load, top                   none                79.88 mW                   make-signoff-6
spare cells, farthest register            at most 700 um      426 um, 34 clusters        make-signoff-6
cells of the top after synthesis          24,000              9,738 (8,993 in 1.1)       make-signoff-6
extra DRC rules, top GDS                  PASS                PASS, 69 min               drc-extra-top-14
========================================  ==================  =========================  ================

Against release 1.1 (make-signoff-4) setup went from +0.513 to +0.671 ns,
hold from +0.108 to +0.082 ns, the overflow from 236 to 179 tracks, and
the top's wire from 2.516 to 2.708 m. Against release 1.2.1 (make-signoff-5)
setup went from +0.239 ns and the overflow from 1,039 tracks. The trials
are in the run record "Release 1.3 layout".

Left open:

- The keep-outs do not survive to the final top everywhere: within 20 um of
  the leaf3 registers, 821, 931, 5,091 and 50 in strips 0 to 3, against 301 and 167 for strips 0 and 3 in release 1.2.1 free sites.
- Release 1.1's four mutant survivors stand (partition 16, 100 and 104, top
  90). ``~bist_hold`` in the capture's load can no longer be seen at the
  pins once ``held3`` is there, so a mutant of it would survive
  (hold-load-probe14).
- The SRAM access power ``tool:`` row stands.
- The partition's extra DRC rules ran in this session's development build
  and stopped at the time-out (drc-extra-14). Its PASS stands from
  make-signoff-3's GDS, since the partition's final DEF is byte for byte that
  of a rebuild of make-signoff-3's commit (ms3-port-rebuild), whose own
  checksum was not recorded.

Release 1.2.1
-------------

Commit 7f28868. Release 1.2.1 keeps release 1.2's function, pins, partition
and placement, and closes the ECO's own targets as far as they would go.
Against release 1.2 it changes the following:

- The ECO's timing stage re-trims the clock. The ECO's new wires couple to
  the strips' clock nets and made some of release 1.1's register groups up
  to 0.15 ns later on sign-off's extraction. The stage takes a fine trim
  stage out of each release 1.1 group whose latest register passes the
  partitions' earliest register plus the skew target, where the group's
  setup and hold allow it, and takes further stages out of a new gate's own
  chain where needed. Three release 1.1 stages come out (``clk_trim_142_2``,
  ``clk_trim_182_2`` and ``clk_trim_206_1``), excepted in ``[frozen]``.
- The ECO's sign-off configuration holds its own goals. Setup at the top
  must be at least +0.463 ns and hold at least +0.058 ns (release 1.1's
  make-signoff-4 figures less 0.05 ns), and no cell of release 1.1 may shift.
- The testbench reads and writes the eight leaves one bit away from a
  captured leaf on ports 0 and 3, and places frame reads against the last
  cycle of a strip's BIST hold on ports 0 and 1. Three more planted faults
  cover the bit compares of the byte read and the write release and the
  capture's load in the hold, eight in all (faults13).
- ``make overflow-compare`` routes release 1.1's top and the ECO'd top from
  scratch in one way and runs in ``make signoff``. ``make eco-diagnosis``
  reads both tops' paths, clock nets and free sites.

Status is SIGNOFF OPEN, with the setup goal and the overflow target missed.
make-signoff-5 ran ``make signoff`` from a clean checkout of 9b5ab98 with
``build/`` empty, on 12 cores, in 130 minutes. The commits after 9b5ab98
change documents, records and a picture only. The partition (29 checks) and
release 1.1's top (30 checks) gave SIGNOFF PASS, and the top's final DEF has
make-signoff-4's checksum. The ECO'd top passed 31 checks, ``frozen``,
``record`` and the eight planted faults among them, and its only miss is the
setup goal. Every own check of both releases passed but
``make overflow-compare``. The kit's extra DRC rules passed on the release
build's own ECO'd GDS (drc-extra-13), and ``make ci`` passed on a fresh clone
of a3685f8 (ci-13, 226 tests).

The figures below come from make-signoff-5, except the extra DRC rules
(drc-extra-13).

============================================  ======================  ===========================
figure                                        goal or target          release 1.2.1
============================================  ======================  ===========================
setup, top, slow                              at least +0.463 ns      +0.239 ns, missed
hold, top, fast                               at least +0.058 ns      +0.083 ns
setup / hold, flat, worst session                                     +0.238 / +0.082 ns
clock skew, all registers, slow / typ / fast  0.25 ns                 0.243 / 0.173 / 0.178 ns
clock skew, top's registers, slow             0.25 ns                 0.209 ns
cells added / removed / resized / moved       no shifted cell         1,413 / 100 / 0 / 0
nets routed again                                                     2,874
global route overflow, one measure            at most 236 tracks      1,039 tracks, 887 edges,
                                                                      missed
wire length                                                           2.836 m
power at full load, top                                               79.05 mW
clock power, top                                                      6.797 mW
idle / one-port ratio                         15% / 40%               8.3% / 31.1%
static IR drop, worst rail                    0.8%                    0.486%
planted faults caught                                                 8 of 8
kit's extra DRC rules, released GDS           PASS                    PASS, in 65 min
============================================  ======================  ===========================

Open in release 1.2.1, each in ``signoff/pending``:

- Setup at the top is +0.239 ns against the goal of +0.463 ns
  (make-signoff-5). The path runs from ``g_oam[0].u_oam.leaf3[7]`` through
  the leaf compare and the reply select to ``access_read_data``, on cells
  that stand up to 800 um from both ends, because the band beside the leaf
  registers of strips 0 and 3 has only 301 and 167 free sites within 20 um.
  Three attempts were made and none was shipped (run record "Counter pair
  ECO", section "Attempts and trials"):

  - Room by bounded shifts of release 1.1's cells (pair-t35 to pair-t41).
    The best trial gave +0.084 ns (pair-t39).
  - A registered select, with the byte read's hit computed in the address
    cycle (pair-t42 to pair-t45). The first stage alone missed by 1.25 to
    2.66 ns. Its RTL passed the testbench, but it did not ship.
  - New loads of a register taken in front of its hold cells (pair-t47).
    It gave -0.21 ns on the flow's extraction and was left out.

- Global route overflow by one measure is 1,039 tracks against release
  1.1's 236 (``make overflow-compare`` in make-signoff-5). Most of it lies on
  Metal3, Metal5 and TopMetal1 in front of and over port 2's byte memory in
  the north strip, where the ECO's new wires cross the band. No attempt
  lowered it.
- Design review row X1 stays open. A frame read whose first stage falls in
  the last two cycles of a strip's BIST hold takes a capture of stale data.
  The documented BIST sequence clears it with its core reset.
- The SRAM access power of sign-off's power check stays a ``tool:`` row.
  Sign-off 1.6d gave 0.153 mW for the partition's three SRAMs against
  3.575 mW counted (retry13-port-tool).
- Three of release 1.1's mutant survivors stand.
- Equivalence of the registered select's RTL with release 1.2's was not
  run, since it did not ship. The strict antenna deck was not run on the
  released GDS, because no cell of release 1.1 moved and sign-off's
  ``antenna`` check passed.

Release 1.2
-----------

Commit 1de7e8f. Release 1.2 lets OAM software read a leaf's frame and byte
counters as one sample. A frame counter read captures its leaf's byte count
at the same split, and byte reads of that leaf return the capture until the
port's next frame read, a write of either counter of the leaf, a core reset
or memory BIST (Skikda-SHP interface note, "OAM counters"). No pin changes.

The change is a patch of release 1.1's sources in ``eco/``, applied by
``make eco-src`` to a copy under ``build/``, and a functional ECO on release
1.1's signed-off top (integration notes, "Release 1.2: the counter pair
ECO"). The changed cones are copied into the routed database by register
name. They are 164 capture flops, their four clock gates, the reply select
and the byte memory's read enable. They are placed around the locked cells of
release 1.1, clocked from the strips' trim chains, stitched into scan and
routed incrementally. A timing stage buffers the nets that break a limit on
sign-off's parasitics and re-trims the new clock gates. The ECO needs new
base layers, since release 1.1 has no spare cells.

Status was SIGNOFF PASS for the ECO'd top (32 checks), with two own targets
open. The release part of make-signoff-4 ran in that run's build at
37cb99a. Release 1.2 is replaced by release 1.2.1.

============================================  ==========================  ==============
figure                                        release 1.2                 run
============================================  ==========================  ==============
setup, top, slow                              +0.241 ns                   make-signoff-4
hold, top, fast                               +0.083 ns                   make-signoff-4
setup / hold, flat, worst session             +0.240 / +0.082 ns          make-signoff-4
clock skew, all registers, slow / typ / fast  0.270 / 0.188 / 0.178 ns    make-signoff-4
cells added / removed / resized / moved       1,415 / 97 / 0 / 0          make-signoff-4
nets routed again                             2,870                       make-signoff-4
wire length                                   2.836 m                     make-signoff-4
global route overflow, one measure            1,029 tracks, 880 edges     overflow-1
power at full load, top                       79.06 mW                    make-signoff-4
idle / one-port ratio                         8.3% / 31.1%                make-signoff-4
static IR drop, worst rail                    0.486%                      make-signoff-4
coverage, lines and branches                  100% and 99.8%              eco-coverage-1
planted faults caught                         5 of 5                      make-signoff-4
============================================  ==========================  ==============

Open in release 1.2:

- Setup at the top lost 0.272 ns against release 1.1, more than the
  0.05 ns allowed. The capture flops stand in free gaps at the vertical
  channel's mouth, about 600 um from both ends of the path.
- The skew across all registers missed its target at slow, 0.270 ns against
  0.25 ns. Typical and fast met it.
- The overflow was measured one way only after the release (overflow-1), at
  1,029 tracks against release 1.1's 236. The ECO's incremental route had
  reported 1,068 tracks, which counts something else.
- The kit's extra DRC rules ran on trial pair-t28's ECO'd top (drc-extra-top,
  PASS), not on the release's GDS.
- Review rows P7 (free sites beside the strips) and P19 (byte reads of
  neighbouring leaves) were open. Release 1.2.1 closed both.

Release 1.1
-----------

Commit ed2d8aa. Release 1.1 lays the clock out as a plan instead of leaving
it to the tree builder (Skikda-SHP floorplan note, "Clock distribution"). The
partition's clock pin sits at the middle of its south edge. The top's clock
runs from its pin through a fixed H of ``sg13g2_buf_16`` drivers along the
channels to the four partition clock pins and 18 local taps. The builder
builds only the trees below the taps, and trims at the roots of the register
groups bring every group to the partitions' mean register arrival. The plan
was reviewed before its first layout run (design review, rows C1 to C23).

Status is signed off, from make-signoff-4. make-signoff-3 first rebuilt both
levels from a clean checkout of 66388fe in 103 minutes. It failed only
``record``, on figures that the new clock had moved, and the top's
``levels`` with it. After the record was renewed (4d2924f and df00853), the
whole sign-off of each level in the same build gave SIGNOFF PASS
(signoff-port-6 with 30 checks, signoff-top-6 with 31). make-signoff-4 then
ran ``make signoff`` from a clean checkout of 28c4033, rebuilt the top's
final DEF and netlist with make-signoff-3's checksums and gave SIGNOFF PASS
for the partition (29 checks) and the top (30 checks), ``record`` and
``levels`` included. Every own check passed. ``lock`` is not applicable in
a clean checkout, which holds no copy of the specification's limits.
make-signoff-5 rebuilt the same top DEF again.

==============================================  ===========================  =============================
figure                                          release 1.1                  run
==============================================  ===========================  =============================
setup, partition / top / flat, slow             +0.868 / +0.513 / +0.511 ns  make-signoff-3
hold, partition / top / flat, fast              +0.081 / +0.108 / +0.082 ns  make-signoff-3
clock skew, top's registers, slow / typ / fast  0.168 / 0.146 / 0.147 ns     make-signoff-3
clock skew, all registers, slow / typ / fast    0.195 / 0.146 / 0.147 ns     make-signoff-3
partition insertion at slow                     1.786 to 1.950 ns            make-signoff-3
global route overflow, flow's route             242 tracks                   make-signoff-3
global route overflow, one measure              236 tracks, 215 edges        overflow-1
wire length, top                                2.516 m                      make-signoff-3
power at full load, top                         78.71 mW                     make-signoff-4
clock power, top                                6.558 mW                     make-signoff-3
idle / one-port ratio                           8.2% / 31.0%                 make-signoff-3
static IR drop, partition / top                 0.021% / 0.484%              signoff-port-6, signoff-top-6
flops behind clock gates                        97.1%                        make-signoff-4
==============================================  ===========================  =============================

Against release 1.0 the top's registers spread 0.168 ns at slow instead of
0.558 ns and are reached 3.05 ns after the ``clk`` pin instead of 4.73 ns.
The top's clock network draws about 1.1 mW more, and the idle ratio rose
from 6.5% to 8.2%.

Open in release 1.1:

- The flow's global route leaves 242 tracks of overflow, mostly at the
  lower edges of port 2's OAM SRAMs and in the vertical channel's south arm.
  Detailed routing ends clean.
- The SRAM access power of sign-off's power check is a ``tool:`` row in
  ``signoff/pending``. The figure counted from the testbench's SRAM clock
  edges stands in.
- Three mutants survive, each with its reason (run record "Bench against
  the mutant survivors").
- The density check is left out at both levels. The kit's extra DRC rules
  are left out of sign-off above 10,000 cells and ran once on the partition
  (drc-extra-port, PASS).
- A copy's clock spread grew to 0.163 ns, beyond the 0.125 ns that the
  insertion window was derived from. The trims are set at slow only.

Release 1.0
-----------

Release 1.0 is the first whole design. Its layouts come from commit 24e6281,
and ``make signoff`` at commit 4100381 rebuilds them. The RTL was frozen at
commit c944b8f (run record "RTL freeze"). Since then ``make ci`` also runs
coverage, and an RTL change needs a reason from a report, a review case or a
failing test.

Status was not signed off on the project's own terms. make-signoff-2 rebuilt
both levels from a clean checkout and found four faults that change no
layout (two recorded figures, the top's supply taps for its IR check and
the build of two own checks). Each was fixed in a commit of its own, and
each level's whole sign-off was run again in the same build. Both gave
SIGNOFF PASS, the partition in signoff-port-5 (30 checks) and the top in
signoff-top-5 (31 checks). Flat timing passed in every mode and corner, and
every own check passed but the clock tree targets. The release rests on that
one run with its fixes, not on a second run from a clean checkout.

=====================================  =====================================
figure                                 release 1.0 (make-signoff-2)
=====================================  =====================================
setup, partition / top / flat, slow    +0.740 / +0.502 / +0.499 ns
hold, partition / top / flat, fast     +0.063 / +0.128 / +0.063 ns
clock skew, top's registers, slow      0.558 ns
partition insertion at slow            2.139 to 2.264 ns
idle / one-port ratio                  6.5% / 29.9%
static IR drop, partition / top        0.021% / 0.481%
global route overflow, top             1,722 tracks
=====================================  =====================================

Open in release 1.0, each after three attempts:

- The top's registers spread 0.558 ns at slow and 0.324 ns at typical
  against 0.25 ns. The late registers were the port registers of the input
  and output stages, behind gates whose branches the tree builder padded
  with inverter chains.
- Each partition's earliest register was reached 2.139 ns after its clock
  pin at slow, 61 ps under that release's floor of 2.2 ns.
