Clock distribution of release 1.1
=================================

Release 1.0 left both clock trees to the tree builder. At the top it balanced
the top's registers against the partitions' 2.2 ns of internal insertion,
reached them 4.5 to 5.1 ns after the ``clk`` pin at slow and spread them
0.558 ns, and each partition's earliest register came 61 ps under the 2.2 ns
floor of the clock tree targets. Release 1.1 lays the clock out as the
floorplan note plans it ("Clock distribution"): the partition's clock pin at
the middle of its south edge, a fixed H of ``sg13g2_buf_16`` drivers along the
top's channels to the partitions' clock gates and to local taps, the builder
only below the taps, and trims at the group roots that bring every group of
top registers to the partitions' mean register arrival. The plan was reviewed
before its first layout run, and its 23 cases stand in the design review
(rows C1 to C23).

Figures below come from sign-off's extraction, timed flat by ``make
clock-tree`` at each corner in the functional mode, unless a line says
otherwise. The trial layouts are variant ``ct`` of the build (top ECO
``cteco``), and the partition is the same in all of them.

Partition
---------

The partition was laid out once with its clock pin moved (commit fa17fdd).
Nothing else in its flow changed. Its registers came 1.786 to 1.950 ns after
the first cell behind the pin, against 1.835 to 1.955 ns planned and the
window of 1.76 to 2.03 ns. The builder's trunk from the new pin came out a
little quicker than the rate measured in release 1.0, so the earliest
register is 49 ps earlier than planned.

======================================  ===================  ===================
partition, slow                         release 1.0          release 1.1
======================================  ===================  ===================
insertion, earliest to latest           2.139 to 2.264 ns    1.786 to 1.950 ns
skew of a copy                          0.125 ns             0.163 ns
sign-off setup / hold (slack run)       +0.740 / +0.063 ns   +0.868 / +0.081 ns
======================================  ===================  ===================

The copy's spread grew from 0.125 to 0.163 ns, more than the plan assumed.
The window still held, since the mean came out near the plan's, but the
spread is part of the window's derivation and is the first figure to watch
when the partition is laid out again.

Top trials
----------

Four top runs stopped on faults of the new scripts before the first routed
top: the hooks' procedures read variables that the flow's own procedure
scope hides, the trims read pin arrivals from the first corner of the session
(fast) instead of slow, an antenna diode could not join a clock net that was
held against changes, and sign-off's extraction found 658 clock nets partial
because each new net had the name of its driving cell. Each was fixed in the
commit that the next run took.

cd1 (commit b270cb2) routed clean and shows what routing does to the trims.
On the placed tree every group mean lay within 0.066 ns of the target. On
sign-off's extraction of the routed top they lay from -0.066 to +0.312 ns,
with a median of +0.131 ns, and the top's registers spread 0.337 ns at slow.
``mclk`` spread 0.458 ns, because the builder builds each listed net alone
and no longer balanced ``mclk``'s gated registers against its ungated ones.
The ECO stopped on a net that its own re-trim had removed, and it took the
delay cells of a trim chain for registers.

cd2 (commit fa07862) gave ``mclk`` a tap of its own with its groups trimmed
to the latest one, and the ECO re-trims against the partitions' mean register
arrival on sign-off's own extraction of the partition (1.861 ns, against
1.803 ns in the views). The ECO added 5 chains and took out 70 buffer stages.
Every clock tree target was met. Its worst setup path was a strip gate's
enable at +0.401 ns in the top's sign-off: the gate sat at its tap, ahead of
the trims of its registers, so its enable was checked against a clock 1.9 ns
earlier than a register's.

cd3 (commit 66388fe) gives a gate that drives other gates the least delay of
the groups below it, in front of its clock pin. The strip gates' enables are
no longer among the worst paths, and the clock tree targets still hold. The
ECO added 6 chains and took out 82 stages.

==========================================  ========  ========  ========
figure                                      cd1       cd2       cd3
==========================================  ========  ========  ========
global route overflow (tracks)              162       193       171
router DRC after route and ECO              0         0         0
top registers, skew at slow (ns)            0.337     0.188     0.172
all registers, skew at slow / typ / fast    0.337 /   0.205 /   0.202 /
(ns)                                        0.263 /   0.170 /   0.193 /
                                            0.210     0.137     0.175
mclk, skew at slow (ns)                     0.458     0.042     0.041
partition insertion at slow (ns)            1.786 to  1.786 to  1.787 to
                                            1.950     1.950     1.950
flat setup at slow / hold at fast (ns)      +0.421 /  +0.346 /  +0.240 /
                                            +0.082    +0.082    +0.082
==========================================  ========  ========  ========

cd1's figures are before its ECO, which did not finish. cd3's flat setup fell
to +0.240 ns on a path that the trims do not touch: the recovery check of the
core reset from ``u_core_reset_sync.stage2`` to
``g_oam[0].counter_released[1]``, which reaches that register in the
horizontal channel through 45 repair buffers of the reset tree, 6.5 ns, where
cd2 had 5.6 ns on the same path. The timing repair is not repeatable across
such changes of the tree.

Release 1.1: make-signoff-3
---------------------------

``make signoff CPUS=4-14 THREADS=4 SIGNOFF_JOBS=10`` ran from a clean
checkout of commit 66388fe with ``build/`` empty and took 103 minutes. It
rebuilt both levels. At the top's clock tree the trims brought 127 groups on
17 taps within 0.090 ns of the target (2.933 ns) on estimated wires. The ECO
then found the worst group 0.228 ns late on sign-off's extraction, added 6
chains and took out 55 buffer stages, and changed 580 cells in all, with 1,040
nets routed again and no router violation.

Both whole sign-off runs failed only their record check, on figures that the
new clock moved: the partition's setup slack (+0.868 ns against +0.654 ns
recorded), and the top's wire length (2.516 m, 4.5% shorter) and excepted
endpoints (1,716 against 1,710, with the gate copies). The top's levels check
failed with the partition's report. Every other check passed at both levels,
and every own check of ``make signoff`` passed, the clock tree's included.
The record was renewed with ``--record`` on these layouts (commits 4d2924f
and df00853), and the whole sign-off of each level was run again in the same
build: SIGNOFF PASS for the partition (signoff-port-6, 30 checks) and for
the top (signoff-top-6, 31 checks), with record and levels passing.

===========================================  =======================  =======================
figure                                       release 1.0              release 1.1
                                             (make-signoff-2)         (make-signoff-3)
===========================================  =======================  =======================
top registers, skew slow / typ / fast        0.558 / 0.324 / 0.211    0.168 / 0.146 / 0.147
all registers, skew slow / typ / fast        0.558 / 0.324 / 0.236    0.195 / 0.146 / 0.147
partition insertion at slow                  2.139 to 2.264 ns        1.786 to 1.950 ns
partition window                             2.2 to 2.6 ns            1.76 to 2.03 ns
mclk, skew at slow                           0.010 ns                 0.018 ns
top registers' mean insertion, slow / typ    4.729 / 2.967 /          3.054 / 1.949 /
/ fast                                       1.989 ns                 1.329 ns
setup, partition / top / flat                +0.740 / +0.502 /        +0.868 / +0.513 /
                                             +0.499 ns                +0.511 ns
hold, partition / top / flat (fast)          +0.063 / +0.128 /        +0.081 / +0.108 /
                                             +0.063 ns                +0.082 ns
clock power, partition, full load / idle     4.092 / 0.018 mW         3.999 / 0.017 mW
clock power, top, full load / idle           5.409 / 2.627 mW         6.558 / 3.662 mW
idle and one-port ratios                     6.5% / 29.9%             8.2% / 31.0%
top global route overflow                    1,722 tracks             242 tracks
top cell area                                337,965 um2              344,399 um2
top clock cells                              1,591 from the builder,  34 structure, 38 tap
                                             75 gates                 and group drivers, 554
                                                                      trims, 798 from the
                                                                      builder, 120 gates
===========================================  =======================  =======================

Skew and insertion come from ``make clock-tree``, slacks from the whole
sign-off runs and flat timing, clock power from sign-off's ``clock_power_mw``
in the full-load run and the idle window of each level. Release 1.0's clock
power was measured on its layouts rebuilt at commit 4100381, in the runs
r10-power.

Setup held at or above release 1.0 at every level. The top's own hold fell
from +0.128 to +0.108 ns, on ``g_oam[1].u_oam.frames_value4[27]`` to
``frames_value5[25]`` at fast. Launch and capture hang from two gates of one
tap (stages 4 and 5 of the OAM pipeline), which now share their clock only up
to the tap and can land at opposite ends of a trim step (review case C8).
Flat hold, the one hold target, rose from +0.063 to +0.082 ns.

The top's clock network draws 1.15 mW more at full load and 1.04 mW more at
idle. The structure's 30 ``sg13g2_buf_16`` with about 14 mm of wire, the tap
and group drivers, the trims and the 45 gate copies switch in every cycle,
idle or not, as the review estimated (case C19, 1.0 to 1.3 mW). The idle
ratio rose from 6.5% to 8.2% and stays inside its 15%.

What failed or went unchecked
-----------------------------

* The global route still leaves 242 tracks of overflow (floorplan note,
  "Global routing"). Detailed routing and the ECO finish without violations.
* The partition's spread grew to 0.163 ns, beyond the 0.125 ns that the
  window was derived from. Its insertion still lies inside the window.
* The trims are set at slow. Typical and fast follow from the cells' ratios
  and were measured, not aligned.
* A second clean ``make signoff`` after the record was renewed was not run.
  The re-runs of both levels in the same build stand for it.
* The kit's extra DRC rules and density were not run at the top, as sign-off
  leaves them out above 10,000 cells.
