Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derate and 0.24 ns setup uncertainty, ideal clocks
before the clock tree. Areas are standard-cell area without the SRAMs. The record column
names the run record beside this table by its title.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
     - cell area (um2)
     - commit
     - record
   * - synth-1
     - shaper_port
     - synthesis, SUBSCRIBERS 8, 16, 32
     - -1.18 (16)
     - -616 (16)
     - 
     - 
     - 
     - 486,339 (16)
     - b253411
     - First synthesis and the subscriber count
   * - place-1
     - shaper_port
     - placement, trial global route
     - -3.33
     - -585
     - -0.41
     - 8 edges
     - 
     - 624,313
     - b253411
     - Partition placement timing
   * - place-1
     - shaper_top
     - placement, trial global route
     - -5.6
     - about -3,000
     - -0.32
     - 14% of the die
     - 
     - 214,654
     - b253411
     - Top channels
   * - place-13
     - shaper_port
     - placement
     - -0.18
     - -0.32
     - -0.38
     - 
     - 
     - 689,084
     - 4bdafef
     - Partition placement timing
   * - place-8
     - shaper_top
     - placement, trial global route
     - -2.11
     - -204
     - 
     - 0.5% of the die
     - 
     - 
     - 4bdafef
     - Top channels
   * - place-s32
     - shaper_port, SUBSCRIBERS 32
     - placement
     - -0.95
     - -25.3
     - -0.43
     - 
     - 
     - 
     - 4bdafef
     - Placed timing at 32 subscribers
   * - power-1
     - both, placed
     - power estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - 873bcf9
     - Early power estimate
   * - route-base
     - shaper_port
     - final (routed, extracted)
     - +0.761
     - 0
     - +0.230 (fast +0.076)
     - 10 edges (global route)
     - 0
     - 715,666
     - 179a920
     - First routing of both levels
   * - route-top2
     - shaper_top
     - final (routed, extracted)
     - -0.319
     - -0.867
     - -0.256 (fast -0.143)
     - 1.0% of the die
     - 74 (supply)
     - 308,339
     - 27a7ada
     - First routing of both levels
   * - top3
     - shaper_top
     - final (routed, extracted)
     - +0.005
     - 0
     - +0.307 (fast +0.097)
     - 0.5% of the die
     - 0
     - 321,056
     - 
     - Top closure
   * - route-top-base
     - shaper_top
     - final (routed, extracted)
     - +0.077
     - 0
     - +0.300 (fast +0.097)
     - 
     - 0
     - 313,606
     - 7e55ca1
     - Top closure
   * - place-leadv5
     - shaper_top
     - placement, functional mode
     - -1.38
     - -11.3
     - 
     - 
     - 
     - 
     - 7e55ca1
     - Top closure
   * - signoff-port-1
     - shaper_port
     - whole sign-off (route-base)
     - +0.654 (all modes, corners)
     - 0
     - +0.067
     - 
     - 0 (DRC and LVS pass)
     - 715,666
     - 179a920
     - First sign-off runs
   * - top base
     - shaper_top
     - final (routed, extracted)
     - +0.072
     - 0
     - +0.364 (fast +0.125)
     - 
     - 0
     - 
     - b0c1606
     - First sign-off runs
   * - top_partial8
     - shaper_top
     - partial sign-off (no DRC, LVS, bench)
     - -0.394 (one endpoint)
     - -0.394
     - passes
     - 
     - 
     - 
     - b0c1606
     - First sign-off runs
   * - flat-1
     - both, flat (four partition copies)
     - flat timing on sign-off parasitics, three modes at three corners
     - -0.394 (two endpoints)
     - -0.420
     - +0.255 (fast +0.080)
     - 
     - 
     - 
     - d80e441
     - Flat timing of both levels
   * - route-top-v3
     - shaper_top
     - routed, extracted (flow), scan chains end on reset flops
     - +0.202
     - 0
     - +0.342 (fast +0.128)
     - 8,600 tracks global, vertical channel
     - 0
     - 336,317
     - 86ce624
     - Whole sign-off of both levels
   * - signoff-port-4
     - shaper_port
     - whole sign-off, power in the workload window
     - +0.654 (all modes, corners)
     - 0
     - +0.067
     - 
     - 0 (DRC and LVS pass)
     - 715,666
     - a5fc24f
     - Whole sign-off of both levels
   * - signoff-top-1
     - shaper_top
     - whole sign-off of v3
     - +0.291
     - 0
     - +0.110
     - 
     - 7,767 DRC markers (TM1.a, TM1.b)
     - 336,317
     - eaf715d
     - Whole sign-off of both levels
   * - signoff-top-2
     - shaper_top
     - whole sign-off of v4 (TopMetal1 pads)
     - -0.040 (two endpoints)
     - -0.049
     - +0.019
     - 8,597 tracks global
     - 0 (DRC passes)
     - 339,310
     - 8b3c3bf
     - Whole sign-off of both levels
   * - eco-v4
     - shaper_top
     - setup ECO of v4 on sign-off's parasitics
     - +0.072 (sign-off's wires)
     - 0
     - +0.018
     - 
     - 0
     - 339,336
     - 33027b6
     - Whole sign-off of both levels
   * - signoff-top-4
     - shaper_top
     - whole sign-off of v4eco (make layout's eco), SIGNOFF PASS
     - +0.073 (all modes, corners)
     - 0
     - +0.019
     - 8,597 tracks global, vertical channel
     - 0 (DRC and LVS pass)
     - 339,336
     - 11f20b9
     - Whole sign-off of both levels
   * - flat-2
     - both, flat (four partition copies)
     - flat timing of the final layouts, three modes at three corners
     - +0.070
     - 0
     - +0.018
     - 
     - 
     - 
     - e298501
     - Flat timing of both levels
   * - power-ratios-1
     - both
     - sign-off power in each bench run's window
     - 
     - 
     - 
     - 
     - 
     - 
     - f7a871f
     - Whole sign-off of both levels
   * - make-signoff-1
     - both
     - make signoff from a clean checkout, both levels SIGNOFF PASS
     - +0.654 / +0.073
     - 0
     - +0.067 / +0.019
     - 
     - 0
     - 715,666 / 339,336
     - a5fc24f
     - Whole sign-off of both levels
   * - views-1
     - both
     - hand-off views of make-signoff-1's layouts on sign-off's SPEF, Liberty check within 9.0 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 4d4d70e
     - Hand-off views on sign-off's parasitics
   * - bench-mutants-2
     - both
     - bench, coverage and both mutant draws, with the bench's SRAM model
     - 
     - 
     - 
     - 
     - 
     - 
     - 04954ec
     - Bench against the mutant survivors
   * - sram-power-1
     - both
     - SRAM accesses counted in the bench's three power windows
     - 
     - 
     - 
     - 
     - 
     - 
     - 9736644
     - SRAM access power
   * - power-port-1
     - shaper_port
     - sign-off power and IR at full load, SRAM access power added
     - 
     - 
     - 
     - 
     - 
     - 
     - 3e697c8
     - SRAM access power
   * - power-ratios-2
     - both
     - sign-off power in each bench run's window, SRAM access power added
     - 
     - 
     - 
     - 
     - 
     - 
     - 9736644
     - SRAM access power
   * - power-top-1
     - shaper_top
     - sign-off power and IR at full load, copies at 16.508 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - 9736644
     - SRAM access power
   * - power-record-1
     - both
     - power_mw of both levels renewed in the sign-off record
     - 
     - 
     - 
     - 
     - 
     - 
     - 9736644
     - SRAM access power
   * - rc1 to rc13eco
     - shaper_top (rc1p to rc3p shaper_port)
     - layout trials of the clock tree, channels, slews and the ECO
     - +0.28 (rc13eco, maximum RC)
     - 0
     - +0.28
     - 2,091 tracks (rc13)
     - 0
     - 332,374 (rc13eco)
     - 6f6377a
     - Clock tree, channels, slews and setup margin of the top
   * - flat-rc13eco
     - both
     - flat timing and clock tree of rc13eco and rc2p
     - +0.525
     - 0
     - +0.063
     - 
     - 
     - 
     - 6f6377a
     - Clock tree, channels, slews and setup margin of the top
   * - make-signoff-2
     - both
     - make signoff from a clean checkout of release 1.0; both levels SIGNOFF PASS in signoff-port-5 and signoff-top-5
     - +0.740 / +0.502
     - 0
     - +0.063 / +0.128
     - 15 / 1,722 tracks
     - 0
     - 715,465 / 337,965
     - 24e6281
     - Whole sign-off of both levels
   * - signoff-port-5
     - shaper_port
     - whole sign-off of make-signoff-2's partition, run again in its build after the record was renewed
     - +0.740
     - 0
     - +0.063
     - 15 tracks
     - 0
     - 715,465
     - 24e6281
     - Whole sign-off of both levels
   * - signoff-top-5
     - shaper_top
     - whole sign-off of make-signoff-2's top, run again with the supply taps fixed
     - +0.502
     - 0
     - +0.128
     - 1,722 tracks
     - 0
     - 337,965
     - 24e6281
     - Whole sign-off of both levels
   * - sram-model-compare-1
     - both
     - bench's SRAM models against the kit's on random pin traffic, 4,413 reads compared, no mismatch
     - 
     - 
     - 
     - 
     - 
     - 
     - e97301b
     - Bench against the mutant survivors
   * - power-2
     - both, routed
     - power by group with counted SRAM power, release 1.0 layouts, top base
     - 
     - 
     - 
     - 
     - 
     - 
     - 08e6ac6
     - Early power estimate
   * - power-3
     - both, routed
     - power by group with counted SRAM power, release 1.0 layouts, top eco
     - 
     - 
     - 
     - 
     - 
     - 
     - 08e6ac6
     - Early power estimate
   * - retry-port-tool
     - shaper_port
     - sign-off 1.6d power at full load without the counted SRAM settings
     - 
     - 
     - 
     - 
     - 
     - 
     - 4100381
     - SRAM access power
   * - retry-port-counted
     - shaper_port
     - the same with the counted SRAM settings
     - 
     - 
     - 
     - 
     - 
     - 
     - 4100381
     - SRAM access power
   * - retry-top-tool
     - shaper_top
     - sign-off 1.6d power of the full-load window without the counted SRAM settings
     - 
     - 
     - 
     - 
     - 
     - 
     - 4100381
     - SRAM access power
   * - cd-port
     - shaper_port
     - clock pin at the middle of the south edge; sign-off slack run; insertion 1.786 to 1.950 ns
     - +0.868
     - 0
     - +0.081
     - 9 tracks
     - 0
     - 714,035
     - fa17fdd
     - Clock distribution of release 1.1
   * - cd1
     - shaper_top
     - planned clock distribution, before its ECO (the ECO stopped); flat clock skew 0.337 ns at slow, mclk 0.458 ns
     - +0.421 (flat)
     - 0
     - +0.082 (flat)
     - 162 tracks
     - 0
     - 350,166
     - b270cb2
     - Clock distribution of release 1.1
   * - cd2
     - shaper_top
     - mclk tap, ECO re-trim on sign-off's extraction; every clock tree target met (flat skew 0.205 ns at slow)
     - +0.401
     - 0
     - +0.115
     - 193 tracks
     - 0
     - 348,925
     - fa07862
     - Clock distribution of release 1.1
   * - cd3
     - shaper_top
     - gate trims; every clock tree target met (flat skew 0.202 ns at slow)
     - +0.239
     - 0
     - +0.117
     - 171 tracks
     - 0
     - 349,352
     - 66388fe
     - Clock distribution of release 1.1
   * - r10-power
     - both, routed
     - sign-off power of release 1.0's layouts at full load and idle, for the clock power before release 1.1
     - 
     - 
     - 
     - 
     - 
     - 
     - 4100381
     - Clock distribution of release 1.1
   * - make-signoff-3
     - both
     - make signoff from a clean checkout of release 1.1; record check failed at both levels on figures that moved, the rest passed
     - +0.868 / +0.513
     - 0
     - +0.081 / +0.108
     - 9 / 242 tracks
     - 0
     - 714,035 / 344,399
     - 66388fe
     - Clock distribution of release 1.1
   * - signoff-port-6
     - shaper_port
     - whole sign-off of make-signoff-3's partition, run again in its build after the record was renewed; SIGNOFF PASS
     - +0.868
     - 0
     - +0.081
     - 9 tracks
     - 0
     - 714,035
     - df00853
     - Clock distribution of release 1.1
   * - signoff-top-6
     - shaper_top
     - whole sign-off of make-signoff-3's top, run again in its build after the record was renewed; SIGNOFF PASS
     - +0.513
     - 0
     - +0.108
     - 242 tracks
     - 0
     - 344,399
     - df00853
     - Clock distribution of release 1.1
   * - bench-rel11
     - shaper_top
     - release 1.1's bench on release 1.1's sources, 16 of 16, 337,835 cycles in the twelve runs
     - 
     - 
     - 
     - 
     - 
     - 
     - cc6f7f5
     - Bench of the counter pair change
   * - eco-bench-1
     - shaper_top, release 1.2
     - release 1.2's bench on the patched sources, 16 of 16, 362,405 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - cc6f7f5
     - Bench of the counter pair change
   * - eco-bench-oam11
     - shaper_top, release 1.2
     - release 1.2's bench with release 1.1's OAM strip; saturate, mgmt_reset and registers fail
     - 
     - 
     - 
     - 
     - 
     - 
     - cc6f7f5
     - Bench of the counter pair change
   * - eco-coverage-1
     - shaper_top, release 1.2
     - make eco-coverage: lines 100%, branches 99.83%, no line of the RTL patch uncovered
     - 
     - 
     - 
     - 
     - 
     - 
     - cc6f7f5
     - Bench of the counter pair change
   * - eco-mutants-1
     - shaper_top, release 1.2
     - mutants 30 of 30 and 19 of 20 (control)
     - 
     - 
     - 
     - 
     - 
     - 
     - cc6f7f5
     - Bench of the counter pair change
   * - eco-faults-1
     - shaper_top, release 1.2
     - the five faults of the counter pair change planted by hand, each failing the bench
     - 
     - 
     - 
     - 
     - 
     - 
     - cc6f7f5
     - Bench of the counter pair change
   * - tb13-bench3
     - shaper_top, release 1.2
     - release 1.2's bench with the leaf compare and BIST hold cases, 16 of 16, 367,232 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - 47c8e7f
     - Bench of the counter pair change
   * - fault13-oldbench
     - shaper_top, release 1.2
     - the three faults of the leaf compares and the hold's load against the bench at 1de7e8f, each passing 16 of 16
     - 
     - 
     - 
     - 
     - 
     - 
     - fc95400
     - Bench of the counter pair change
   * - faults13
     - shaper_top, release 1.2
     - sign-off's fault check, all eight faults of the counter pair change failing the bench
     - 
     - 
     - 
     - 
     - 
     - 
     - fc95400
     - Bench of the counter pair change
   * - function13
     - shaper_top, release 1.2
     - lock, design, bench, coverage, mutants: lines 100%, branches 99.83%, no line of the RTL patch uncovered, mutants 30 of 30 and 19 of 20 (control)
     - 
     - 
     - 
     - 
     - 
     - 
     - fc95400
     - Bench of the counter pair change
   * - pair-t1
     - shaper_top, release 1.2
     - functional ECO on make-signoff-3's top, first trial, no repair; 830 um legalizer moves
     - -7.37 (flow)
     - -612 (flow)
     - -0.13
     - 
     - 0
     - 
     - ed2d8aa and scripts in work
     - Counter pair ECO
   * - pair-t19
     - shaper_top, release 1.2
     - functional ECO with gap placement, start-net buffers and gate clock buffers; sign-off subset
     - +0.263
     - 0
     - +0.094
     - 
     - 0
     - 
     - 141d2a8
     - Counter pair ECO
   * - pair-t28
     - shaper_top, release 1.2
     - functional and timing ECO; sign-off: all 27 checks run pass but goals (no bench figures in the subset); faults 5 of 5
     - +0.256
     - 0
     - +0.094
     - 1,068 tracks (incremental route)
     - 0
     - 367,661
     - eae2709
     - Counter pair ECO
   * - pair.record
     - shaper_top, release 1.2
     - record renewed with --record on pair-t28 (bench, size, placement, routing, slack, power)
     - +0.256
     - 0
     - +0.094
     - 
     - 
     - 367,661
     - eae2709
     - Counter pair ECO
   * - drc-extra-port
     - shaper_port
     - the kit's extra DRC rules on the partition's GDS of make-signoff-3, 2 h 24 min: PASS, 3 of 3
     - 
     - 
     - 
     - 
     - 
     - 
     - b3741d8
     - Counter pair ECO
   * - drc-extra-top
     - shaper_top, release 1.2
     - the kit's extra DRC rules on the ECO'd top's GDS of pair-t28, 1 h 30 min: PASS, 3 of 3 (the partition a black box that passed drc-extra-port's GDS)
     - 
     - 
     - 
     - 
     - 
     - 
     - ee3b99b
     - Counter pair ECO
   * - make-signoff-4
     - both, release 1.1
     - `make signoff` from a clean checkout, build empty, 103 min to the end of release 1.1's checks: SIGNOFF PASS partition (29 checks) and top (30), every own check passed
     - +0.868 / +0.513
     - 0
     - +0.081 / +0.108
     - 242 tracks
     - 0
     - 714,035 / 344,399
     - 28c4033
     - Counter pair ECO
   * - make-signoff-4 (release 1.2 part)
     - shaper_top, release 1.2
     - in make-signoff-4's build at 37cb99a: timing stage, the ECO's whole sign-off SIGNOFF PASS (32 checks), every own check (see the run record)
     - +0.241
     - 0
     - +0.083
     - 1,068 tracks (incremental route)
     - 0
     - 367,371
     - 37cb99a
     - Counter pair ECO
   * - overflow-1
     - shaper_top, release 1.1 and 1.2
     - make overflow-compare on make-signoff-4's final tops: every signal net routed from scratch with the top's own settings; FAIL, release 1.2 above release 1.1
     - 
     - 
     - 
     - 236 / 1,029 tracks
     - 
     - 
     - 281208e
     - Global route overflow of both releases
   * - overflow-steps
     - shaper_top, release 1.1
     - the same measure on make-signoff-4's flow input (242 tracks, as the flow's log, with the whole hook and the router's own options), global route stage and final base top
     - 
     - 
     - 
     - 242 / 246 / 228 tracks
     - 
     - 
     - 281208e
     - Global route overflow of both releases
   * - pair-t35
     - shaper_top, release 1.2.1 trial
     - room for logic, isolation and repair buffers, register tap ahead of hold cells, no repair of start nets; sign-off timing
     - -0.120
     - 
     - 
     - 
     - 0
     - 
     - 42240b2
     - Counter pair ECO
   * - pair-t36
     - shaper_top, release 1.2.1 trial
     - as t35, isolation buffers without room removed; sign-off timing
     - -0.441
     - 
     - 
     - 
     - 0
     - 
     - 42240b2
     - Counter pair ECO
   * - pair-t37
     - shaper_top, release 1.2.1 trial
     - release 1.2's placement with the tap ahead of any delay cell; first stage, flow's extraction
     - -3.67
     - 
     - 
     - 
     - 
     - 
     - 42240b2
     - Counter pair ECO
   * - pair-t38
     - shaper_top, release 1.2.1 trial
     - release 1.2's placement with room for repair buffers; first stage, flow's extraction
     - -0.82
     - 
     - 
     - 
     - 
     - 
     - 42240b2
     - Counter pair ECO
   * - pair-t39
     - shaper_top, release 1.2.1 trial
     - room for every kind, register tap, skew re-trim; sign-off timing
     - +0.084
     - 
     - +0.084
     - 
     - 0
     - 
     - 42240b2
     - Counter pair ECO
   * - pair-t40
     - shaper_top, release 1.2.1 trial
     - release 1.2's logic placement, room for isolation and repair buffers; sign-off timing
     - -0.686
     - 
     - 
     - 
     - 0
     - 
     - 42240b2
     - Counter pair ECO
   * - pair-t41
     - shaper_top, release 1.2.1 trial
     - as t40 without room for repair buffers; sign-off timing
     - -0.686
     - 
     - 
     - 
     - 0
     - 
     - 42240b2
     - Counter pair ECO
   * - pair-t42
     - shaper_top, release 1.2.1 trial
     - attempt 2 (registered select), release 1.2's placement; first stage, flow's extraction
     - -2.04
     - 
     - 
     - 
     - 
     - 
     - 42240b2
     - Counter pair ECO
   * - pair-t43
     - shaper_top, release 1.2.1 trial
     - attempt 2 with room; first stage, estimated wires
     - -2.55
     - 
     - 
     - 
     - 
     - 
     - 42240b2
     - Counter pair ECO
   * - pair-t44
     - shaper_top, release 1.2.1 trial
     - attempt 2, register sources from the nearest buffered branch; first stage, estimated wires
     - -2.66
     - 
     - 
     - 
     - 
     - 
     - 42240b2
     - Counter pair ECO
   * - pair-t45
     - shaper_top, release 1.2.1 trial
     - as t44 with room; first stage, estimated wires
     - -1.25
     - 
     - 
     - 
     - 
     - 
     - 42240b2
     - Counter pair ECO
   * - pair-t46
     - shaper_top, release 1.2.1 trial
     - release 1.2's scripts with the skew re-trim (guard 0.03 ns); sign-off timing, make clock-tree 0.283 ns at slow
     - +0.237
     - 
     - +0.083
     - 
     - 0
     - 
     - 2cd78ce
     - Counter pair ECO
   * - pair-t47
     - shaper_top, release 1.2.1 trial
     - as t46 with the register tap ahead of hold cells; first stage, flow's extraction
     - -0.21
     - 
     - 
     - 
     - 
     - 
     - 2cd78ce
     - Counter pair ECO
   * - pair-t48
     - shaper_top, release 1.2.1 trial
     - as t46, new gates' own stages and nets near the slew limit opened; timing stage, flow's extraction
     - -0.38
     - 
     - 
     - 
     - 
     - 
     - 2cd78ce
     - Counter pair ECO
   * - pair-t49
     - shaper_top, release 1.2.1 trial
     - as t46 without guard; sign-off timing, make clock-tree 0.269 ns at slow (latest a new flop)
     - +0.239
     - 
     - +0.083
     - 
     - 0
     - 
     - 4e626b9
     - Counter pair ECO
   * - make-signoff-5
     - shaper_port, shaper_top, release 1.1
     - make signoff from a clean checkout of 9b5ab98 on 12 cores: both levels' whole sign-off SIGNOFF PASS (29 and 30 checks), the top's DEF equal to make-signoff-4's, every own check
     - +0.513
     - 0
     - +0.108
     - 236 tracks (one measure)
     - 0
     - 
     - 9b5ab98
     - Counter pair ECO
   * - make-signoff-5 (release 1.2.1 part)
     - shaper_top, release 1.2.1
     - the same run: the ECO, its whole sign-off SIGNOFF OPEN (31 passed, setup goal open), every own check but overflow-compare (FAIL)
     - +0.239
     - 0
     - +0.083
     - 1,039 tracks (one measure)
     - 0
     - 367,325
     - 9b5ab98
     - Counter pair ECO
   * - record13
     - shaper_top, release 1.2.1
     - the ECO's whole sign-off with --record in the development build of eb332bd's scripts: record renewed, frozen failed on the except list (fixed in 340998a and 9b5ab98)
     - +0.239
     - 0
     - +0.083
     - 
     - 0
     - 367,325
     - eb332bd
     - Counter pair ECO
   * - retry13-port-tool
     - shaper_port, release 1.1
     - --only power at full load without the counted SRAM settings, sign-off 1.6d: SRAM access power 0.153 mW against 3.575 mW counted
     - 
     - 
     - 
     - 
     - 
     - 
     - 8c187fa
     - SRAM power
   * - drc-extra-13
     - shaper_top, release 1.2.1
     - make drc-extra-top in make-signoff-5's build on its ECO'd GDS (sha256 488b6a2e...cc8be8, the signed-off file): PASS, 65 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 9b5ab98
     - Counter pair ECO
   * - ci-13
     - all
     - make ci on a fresh clone of a3685f8 with an empty HOME: pass, 15 min on 12 cores, 226 tests
     - 
     - 
     - 
     - 
     - 
     - 
     - a3685f8
     - 
   * - ms3-port-rebuild
     - shaper_port, release 1.1
     - route-port in a clean clone of 66388fe (make-signoff-3's commit): final DEF sha256 29c370ef...4b79c98, equal to release 1.3's partition
     - 
     - 
     - 
     - 
     - 
     - 
     - 66388fe
     - Release 1.3 layout
   * - r11-place
     - shaper_top, release 1.1
     - placement in the clone of 66388fe; strip density of the floorplan note
     - 
     - 
     - 
     - 
     - 
     - 
     - 66388fe
     - Release 1.3 layout
   * - r11-grt
     - shaper_top, release 1.1
     - global route in the clone of 66388fe; trial report in func mode, overflow measure
     - +0.338
     - 
     - +0.078
     - 246 tracks (one measure)
     - 
     - 
     - 66388fe
     - Release 1.3 layout
   * - p0
     - shaper_top, release 1.3
     - placement of the folded RTL, started ahead of the plan by mistake; not used
     - 
     - 
     - 
     - 
     - 
     - 
     - 13a806d
     - Release 1.3 layout
   * - t1
     - shaper_top, release 1.3
     - keep-outs, no spares: global route, then route and release 1.1's ECO; sign-off --only slack
     - +0.117 (sign-off)
     - 
     - +0.090
     - 154 at global route, 134 final
     - 0
     - 
     - ad5016b
     - Release 1.3 layout
   * - t1-eco2
     - shaper_top, release 1.3
     - ECO of t1 aiming at 0.6 ns by sizing; sign-off --only slack
     - +0.465
     - 
     - +0.094
     - 
     - 
     - 
     - 2025201
     - Release 1.3 layout
   * - t1-eco3
     - shaper_top, release 1.3
     - ECO of t1 aiming at 0.65 ns with sizing, buffers and swaps; sign-off --only slack
     - +0.328
     - 
     - +0.101
     - 
     - 
     - 
     - 2025201
     - Release 1.3 layout
   * - t1-eco4
     - shaper_top, release 1.3
     - ECO of t1 aiming at 0.65 ns with sizing and buffer removal; sign-off --only slack
     - +0.558
     - 
     - +0.096
     - 
     - 
     - 
     - 2025201
     - Release 1.3 layout
   * - t2
     - shaper_top, release 1.3
     - spare clusters on runs of 1,000 um: global route, route; spare check failed (1,113 um)
     - +0.488 (global route)
     - 
     - +0.078
     - 134 at global route
     - 
     - 
     - 1715a10
     - Release 1.3 layout
   * - t3
     - shaper_top, release 1.3
     - spare runs within 500 um of their median: global route
     - +0.505 (global route)
     - 
     - +0.061
     - 129 at global route
     - 
     - 
     - 3ba191b
     - Release 1.3 layout
   * - dev-t3
     - shaper_port, shaper_top, release 1.3
     - make signoff on t3 in the development build, 86 min on 8 cores: partition SIGNOFF PASS; top failed goals (setup +0.420) and record; own checks pass but spare-check and strip-density
     - +0.420
     - 
     - +0.107
     - 135 final
     - 0
     - 
     - 3ba191b
     - Release 1.3 layout
   * - t4
     - shaper_top, release 1.3
     - SRAM read registers beside their pins: global route; reverted
     - +0.708 (global route)
     - 
     - +0.054
     - 261 at global route
     - 
     - 
     - a8baf79
     - Release 1.3 layout
   * - t5
     - shaper_top, release 1.3
     - repairs aim at 0.55 ns, clusters in channels: route and ECO; sign-off --only slack; spare check failed (820 um)
     - +0.511
     - 
     - +0.108
     - 154 at global route, 164 final
     - 
     - 
     - 8340fb6
     - Release 1.3 layout
   * - t6
     - shaper_top, release 1.3
     - cluster anchors from a legalized placement: route and ECO; sign-off --only slack; spare check passed
     - +0.407
     - 
     - +0.067
     - 131 at global route
     - 
     - 
     - f4d3f2d
     - Release 1.3 layout
   * - t7
     - shaper_top, release 1.3
     - SRAM read clocks 0.3 ns ahead, no group found; stopped
     - +0.479 (global route)
     - 
     - +0.079
     - 
     - 
     - 
     - b207072
     - Release 1.3 layout
   * - t8
     - shaper_top, release 1.3
     - SRAM read clocks 0.3 ns ahead: route and ECO; sign-off --only slack; spare check passed
     - +0.671
     - 
     - +0.082
     - 139 at global route
     - 
     - 
     - 666533f
     - Release 1.3 layout
   * - bench14
     - shaper_top, release 1.3
     - make bench: 16 of 16, mbist 20,595 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - e34358f
     - Release 1.3 RTL, bench and faults
   * - bench14-x1-fail
     - shaper_top, release 1.2 RTL
     - --only design,bench with release 1.2's oam_port.sv: mbist fails with 4 errors (the X1 cases), 15 of 16
     - 
     - 
     - 
     - 
     - 
     - 
     - e34358f
     - Release 1.3 RTL, bench and faults
   * - faults14
     - shaper_top, release 1.3
     - --only lock,design,faults: 9 of 9 planted faults fail the bench, 486 s
     - 
     - 
     - 
     - 
     - 
     - 
     - c8d2e04
     - Release 1.3 RTL, bench and faults
   * - coverage14-top
     - shaper_top, release 1.3
     - make coverage: lines 100% (1,554), branches 99.83% (572 of 573)
     - 
     - 
     - 
     - 
     - 
     - 
     - c8d2e04
     - Release 1.3 RTL, bench and faults
   * - mutants14-top
     - shaper_top, release 1.3
     - make mutants: 30 of 30 and 19 of 20, survivor 90 (release 1.1's)
     - 
     - 
     - 
     - 
     - 
     - 
     - c8d2e04
     - Release 1.3 RTL, bench and faults
   * - coverage14-port
     - shaper_port
     - --only lock,design,coverage: lines 100% (996), branches 99.71% (347 of 348)
     - 
     - 
     - 
     - 
     - 
     - 
     - c8d2e04
     - Release 1.3 RTL, bench and faults
   * - mutants14-port
     - shaper_port
     - --only mutants: 29 of 30 and 18 of 20, survivors 16, 100 and 104 (release 1.1's)
     - 
     - 
     - 
     - 
     - 
     - 
     - c8d2e04
     - Release 1.3 RTL, bench and faults
   * - hold-load-probe14
     - shaper_top, release 1.3
     - seven bench runs without ~bist_hold in capture_load: all pass (probe, not kept)
     - 
     - 
     - 
     - 
     - 
     - 
     - 7bdd490
     - Release 1.3 RTL, bench and faults
   * - ci14
     - all
     - make ci on cores 8 to 11 of the development build: pass, 21 min 25 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 7bdd490
     - Release 1.3 RTL, bench and faults
   * - record14
     - shaper_top, release 1.3
     - --record on t8's layout in the development build with the partition's passing run (bench, size, placement, routing, slack, power, constrained, exceptions, levels, goals)
     - +0.671
     - 
     - +0.082
     - 
     - 
     - 379,672
     - 666533f
     - Release 1.3 layout
   * - drc-extra-14
     - shaper_port
     - make drc-extra-port in the development build on one loaded core: the extra rules had not finished after 180 minutes, error (time-out)
     - 
     - 
     - 
     - 
     - 
     - 
     - 2025201
     - Release 1.3 layout
   * - make-signoff-6
     - shaper_port, shaper_top, release 1.3
     - make signoff from a clean clone of 5d98f32 with build/ empty, 91 min on 10 cores: SIGNOFF PASS at both levels (29 and 31 checks, goals, faults and record included), every own check passed; partition DEF 29c370ef...4b79c98, top DEF equal to t8's
     - +0.671
     - 0
     - +0.082
     - 179 tracks (one measure)
     - 0
     - 379,672
     - 5d98f32
     - Release 1.3 layout
   * - ci-14
     - all
     - .ci/run on a fresh clone of 5d98f32 with an empty HOME: pass, 21 min 45 s on 3 cores, 242 tests
     - 
     - 
     - 
     - 
     - 
     - 
     - 5d98f32
     - 
   * - drc-extra-top-14
     - shaper_top, release 1.3
     - make drc-extra-top in make-signoff-6's build on its own top GDS (sha256 cd234cc6...10555f7d57, the file signed off): PASS, 69 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 5d98f32
     - Release 1.3 layout
   * - bench15-base
     - shaper_top, release 1.4
     - make bench with release 1.3's bench on release 1.4's RTL: 16 of 16, the runs 41 s in all
     - 
     - 
     - 
     - 
     - 
     - 
     - 424890a
     - Release 1.4 RTL, bench and faults
   * - bench15
     - shaper_top, release 1.4
     - make bench: 16 of 16, hold 92,155 and mbist 36,963 cycles, port_desc_per_kcycle 1000, latency 10 to 10, runs 40 s in all
     - 
     - 
     - 
     - 
     - 
     - 
     - dd4070f
     - Release 1.4 RTL, bench and faults
   * - bench15-fail
     - shaper_top, release 1.3 RTL
     - --only lock,design,bench on eff311e's RTL with the bench of dd4070f: hold fails with 20 errors (fault 1), mbist with 20 (faults 3 and 2), 14 of 16
     - 
     - 
     - 
     - 
     - 
     - 
     - dd4070f
     - Release 1.4 RTL, bench and faults
   * - faults15
     - shaper_top, release 1.4
     - --only faults: 12 of 12 planted faults fail the bench, 386 s
     - 
     - 
     - 
     - 
     - 
     - 
     - dd4070f
     - Release 1.4 RTL, bench and faults
   * - coverage15-top
     - shaper_top, release 1.4
     - make coverage: lines 100% (1,569), branches 100% (580)
     - 
     - 
     - 
     - 
     - 
     - 
     - dd4070f
     - Release 1.4 RTL, bench and faults
   * - coverage15-port
     - shaper_port, release 1.4
     - --only lock,design,coverage: lines 100% (1,011), branches 100% (355)
     - 
     - 
     - 
     - 
     - 
     - 
     - dd4070f
     - Release 1.4 RTL, bench and faults
   * - mutants15-top
     - shaper_top, release 1.4
     - make mutants: 30 of 30 and 19 of 20, survivor 90 (release 1.1's), 513 s
     - 
     - 
     - 
     - 
     - 
     - 
     - dd4070f
     - Release 1.4 RTL, bench and faults
   * - mutants15-port
     - shaper_port, release 1.4
     - --only mutants: 29 of 30 and 18 of 20, survivors 16, 101 and 105 (release 1.1's), 245 s
     - 
     - 
     - 
     - 
     - 
     - 
     - dd4070f
     - Release 1.4 RTL, bench and faults
   * - pytest15
     - model and scripts
     - python3 -m pytest -q tests: 244 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 9ba2608
     - Release 1.4 RTL, bench and faults
   * - age-probe15
     - shaper_top, release 1.4
     - hold's aging case at AGE_INTERVAL 4, 5 and 8 in a scratch copy: no release in 14,944 cycles at 4 and 5 (every forced slot to aging), released within 4,448 cycles at 8 (probe, not kept)
     - 
     - 
     - 
     - 
     - 
     - 
     - dd4070f
     - Release 1.4 RTL, bench and faults
   * - layout15
     - shaper_port, shaper_top, release 1.4
     - make layout in a clean clone, 17.6 min on 8 cores; flow: partition +1.010/+0.069, top +1.005/+0.112
     - +1.005
     - 
     - +0.112
     - 
     - 
     - 
     - 424890a
     - Release 1.4 layout
   * - record15
     - shaper_port, shaper_top, release 1.4
     - both sign-offs with --record on layout15: SIGNOFF PASS (28 and 30 checks)
     - +0.978
     - 0
     - +0.105
     - 
     - 0
     - 374,135
     - 57d3126
     - Release 1.4 layout
   * - checks15
     - shaper_port, shaper_top, release 1.4
     - own checks on layout15: all PASS but the clock tree (partition insertion 1.748 ns, window 1.76 to 2.03); overflow 137 tracks; spares 32 clusters
     - 
     - 
     - 
     - 137 tracks
     - 
     - 
     - 57d3126
     - Release 1.4 layout
   * - layout15b
     - shaper_port, shaper_top, release 1.4
     - clock root buffer in the partition: partition sign-off PASS (+0.733/+0.054); top electrical FAIL, 0.806 ns slew on a partition output net
     - 
     - 
     - 
     - 
     - 
     - 
     - 94a460e
     - Release 1.4 layout
   * - layout15c
     - shaper_top, release 1.4
     - ECO slew margin 20%: the same net 0.841 ns (sign-off electrical FAIL)
     - 
     - 
     - 
     - 
     - 
     - 
     - d51ade7
     - Release 1.4 layout
   * - layout15d
     - shaper_top, release 1.4
     - buffers beside 50 far partition outputs: electrical FAIL, 1.204 ns behind an inverter the setup ECO sized down
     - 
     - 
     - 
     - 
     - 
     - 
     - 2887e84
     - Release 1.4 layout
   * - layout15e
     - shaper_top, release 1.4
     - second slew repair after the setup ECO: sign-off electrical and slack PASS (--only)
     - +0.821
     - 0
     - +0.109
     - 
     - 
     - 
     - 4a1c6bc
     - Release 1.4 layout
   * - record15e
     - shaper_port, shaper_top, release 1.4
     - partition sign-off with --record on layout15e: SIGNOFF PASS (28); top --record --only size, slack, routing, constrained, exceptions, power and their inputs: 78.54 mW
     - +0.821
     - 0
     - +0.109
     - 
     - 
     - 
     - 4a1c6bc
     - Release 1.4 layout
   * - bench16-base
     - shaper_top, release 1.5
     - make bench with release 1.4's bench on release 1.5's RTL: 16 of 16, hold 92,059 cycles, runs 36 s in all
     - 
     - 
     - 
     - 
     - 
     - 
     - 9e0836f
     - Release 1.5 RTL, bench and faults
   * - coverage16-base
     - shaper_top, shaper_port, release 1.5
     - coverage with release 1.4's bench: top lines 100% (1,580), branches 99.83% (585 of 586); partition lines 100% (1,022), branches 99.72% (360 of 361); slot_arbiter.sv:69 else missed at both
     - 
     - 
     - 
     - 
     - 
     - 
     - 9e0836f
     - Release 1.5 RTL, bench and faults
   * - bench16
     - shaper_top, release 1.5
     - make bench: 16 of 16, hold 124,168 cycles, port_desc_per_kcycle 1000, latency 10 to 10, runs 28 s in all
     - 
     - 
     - 
     - 
     - 
     - 
     - c38c97d
     - Release 1.5 RTL, bench and faults
   * - bench16-fail
     - shaper_top, release 1.4 RTL
     - --only lock,design,bench on 524470f's slot_arbiter.sv with the bench of c38c97d: hold fails with 12 errors (no release at ticks every 3, 1 and 5 cycles on any port), 15 of 16
     - 
     - 
     - 
     - 
     - 
     - 
     - c38c97d
     - Release 1.5 RTL, bench and faults
   * - checks16-probe
     - shaper_top, release 1.5
     - hold in a scratch copy with five bad inputs: each new check of the bench fails once (not kept)
     - 
     - 
     - 
     - 
     - 
     - 
     - c38c97d
     - Release 1.5 RTL, bench and faults
   * - faults16a
     - shaper_top, release 1.5
     - --only lock,design,faults: 12 of 13, check_open_slot_only no longer applied to release 1.5's slot_arbiter.sv
     - 
     - 
     - 
     - 
     - 
     - 
     - 0b36e04
     - Release 1.5 RTL, bench and faults
   * - faults16
     - shaper_top, release 1.5
     - --only lock,design,faults: 13 of 13 planted faults fail the bench, 328 s
     - 
     - 
     - 
     - 
     - 
     - 
     - c38c97d
     - Release 1.5 RTL, bench and faults
   * - coverage16-top
     - shaper_top, release 1.5
     - make coverage: lines 100% (1,580), branches 100% (586)
     - 
     - 
     - 
     - 
     - 
     - 
     - c38c97d
     - Release 1.5 RTL, bench and faults
   * - coverage16-port
     - shaper_port, release 1.5
     - --only lock,design,coverage: lines 100% (1,022), branches 100% (361)
     - 
     - 
     - 
     - 
     - 
     - 
     - c38c97d
     - Release 1.5 RTL, bench and faults
   * - mutants16a
     - shaper_top, release 1.5
     - make mutants with the fast-aging case on port 0 alone: 30 of 30 and 16 of 20, survivors 90, 101, 108 and 109 (three in for_check of ports 1 to 3), 582 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 0eff0be
     - Release 1.5 RTL, bench and faults
   * - mutants16-top
     - shaper_top, release 1.5
     - make mutants: 30 of 30 and 19 of 20, survivor 90 (release 1.1's), 476 s
     - 
     - 
     - 
     - 
     - 
     - 
     - c38c97d
     - Release 1.5 RTL, bench and faults
   * - mutants16-port
     - shaper_port, release 1.5
     - --only mutants: 29 of 30 and 18 of 20, survivors 16, 101 and 105 (release 1.1's), 220 s
     - 
     - 
     - 
     - 
     - 
     - 
     - c38c97d
     - Release 1.5 RTL, bench and faults
   * - pytest16
     - model and scripts
     - python3 -m pytest -q tests: 244 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - c38c97d
     - Release 1.5 RTL, bench and faults
   * - drc-extra-port-15
     - shaper_port, release 1.4
     - make drc-extra-port on layout15b's partition GDS, whose DEF (6ab94fe9...29a206fe7) is layout15e's: PASS, 18,627 s on a loaded machine
     -
     -
     -
     -
     - 0
     -
     - 94a460e
     - Release 1.4 layout
   * - ci15
     - all
     - make ci with an empty HOME in a fresh clone of 74d5a8e: pass, 16 min on 12 cores
     -
     -
     -
     -
     -
     -
     - 74d5a8e
     -
   * - lay16
     - shaper_port, shaper_top, release 1.5
     - make layout in a clean clone, 8.2 min on 4 cores; the flow's final partition setup +1.03 ns
     -
     -
     -
     -
     -
     -
     - 9e0836f
     - Release 1.5 layout
   * - pre16
     - shaper_port, shaper_top, release 1.5
     - make -o layout signoff on lay16: partition FAIL on record only (setup +0.979 ns, 15.75 mW), top 29 passed (levels from the partition, faults from a stale patch), own checks all PASS but clock tree: copies 1.941 to 2.072 ns against 1.76 to 2.03; overflow 198 tracks
     - +0.979 (partition)
     -
     - +0.060 (partition)
     - 198 tracks
     - 0
     -
     - 9e0836f
     - Release 1.5 layout
   * - lay16b
     - shaper_port, shaper_top, release 1.5
     - no partition clock root buffer; make layout, 8.5 min on 4 cores; partition's own clock report 1.780 to 1.914 ns; the flow's top setup +0.957 ns, hold +0.104 ns
     - +0.957
     - 0
     - +0.104
     -
     -
     -
     - 1fefc43
     - Release 1.5 layout
   * - record16b
     - shaper_port, shaper_top, release 1.5
     - both sign-offs with --record on lay16b: partition SIGNOFF PASS (28), top every check but faults (stale patch in that clone); make clock-tree PASS (clock16b, copies 1.854 to 1.975 ns)
     - +0.646
     - 0
     - +0.090
     -
     - 0
     - 378,126
     - 1fefc43
     - Release 1.5 layout
   * - ci16
     - all
     - .ci/run on a fresh clone of e35e5f9 with an empty HOME: pass, 14 min 46 s, 247 tests
     - 
     - 
     - 
     - 
     - 
     - 
     - e35e5f9
     - 
   * - ci16b
     - all
     - .ci/run on a fresh clone of e7b1e77 with an empty HOME: pass, 14 min 46 s, exit 0
     - 
     - 
     - 
     - 
     - 
     - 
     - e7b1e77
     - 
   * - make-signoff-7
     - shaper_port, shaper_top, release 1.5
     - make signoff from a clean clone of 024a7ff with build/ empty, 59.5 min on 11 cores: SIGNOFF PASS at both levels (29 and 31 checks, goals, faults 13 of 13 and record included), every own check passed; DEF files equal to lay16b's
     - +0.646
     - 0
     - +0.090
     - 176 tracks (one measure)
     - 0
     - 378,126
     - 024a7ff
     - Release 1.5 layout
   * - gds-compare-16
     - shaper_port, shaper_top, release 1.5
     - scripts/gds_compare.py on lay16b's and make-signoff-7's GDS files: SAME at both levels (344 and 361 cells); lay16's partition against make-signoff-7's: DIFFERENT
     -
     -
     -
     -
     -
     -
     - 6fe4862
     - Release 1.5 layout
   * - drc-extra-port-16
     - shaper_port, release 1.5
     - make drc-extra-port in lay16b's build on its partition GDS, shape for shape make-signoff-7's (gds-compare-16), two threads: PASS, 9,227 s
     -
     -
     -
     -
     -
     -
     - 1fefc43
     - Release 1.5 layout
   * - drc-extra-top-16b
     - shaper_top, release 1.5
     - make drc-extra-top in lay16b's build on its top GDS, two threads: no result, the kernel's OOM killer stopped the rule deck (24 GB) after 107 min while make-signoff-7's flat timing ran
     - 
     - 
     - 
     - 
     - 
     - 
     - 1fefc43
     - Release 1.5 layout
   * - drc-extra-top-16
     - shaper_top, release 1.5
     - make drc-extra-top in make-signoff-7's build on its own top GDS (sha256 987b2546...8c9bed), four threads: PASS, 2,491 s, the partitions read as black boxes on their own PASS
     -
     -
     -
     -
     -
     -
     - 024a7ff
     - Release 1.5 layout
   * - retry16-port-tool
     - shaper_port, release 1.5
     - sign-off 1.6d --only power on make-signoff-7's partition without the counted SRAM settings: SIGNOFF PARTIAL (power PASS), 12.13 mW with 0.153 mW of SRAM access power against 3.575 mW counted from the SRAMs' clock edges; the tool: row stands
     -
     -
     -
     -
     -
     -
     - 024a7ff
     - Release 1.5 layout
   * - lay17
     - shaper_port, shaper_top, release 1.5
     - make layout on 93cd10f from an empty build folder, 12 min: DEF files byte for byte make-signoff-7's (partition 679b9876...5ee5ed042, top 577dee23...bb1715648)
     -
     -
     -
     -
     -
     -
     - 93cd10f
     - Release 1.5.1 clock slews
   * - elec17
     - shaper_top, release 1.5
     - sign-off --only electrical on lay17's top: PASS; the check holds the SDC's data slew limit (worst rebuffer5710/A 0.6561 of 0.75 ns) and not its clock-path limit
     -
     -
     -
     -
     -
     -
     - 93cd10f
     - Release 1.5.1 clock slews
   * - flat-r15
     - shaper_top, release 1.5
     - make flat-timing clock-slew on elec17's extraction: FAIL, 8 clock pins over 0.15 ns at slow in each mode (4 clock gates and their tree roots), worst clkbuf_0__00725_/A 0.1625 ns flat
     -
     -
     -
     -
     -
     -
     - 93cd10f with uncommitted changes
     - Release 1.5.1 clock slews
   * - t17a
     - shaper_top
     - gate buffer where a clock gate's output is over 0.12 ns on placement estimates (4 gates): sign-off electrical FAIL (tap_len[1] D 0.7744 of 0.75 ns after the ECO), clock-slew FAIL (3 leaf inputs 0.1501 to 0.1504 ns)
     -
     -
     -
     -
     -
     -
     - 93cd10f with uncommitted changes
     - Release 1.5.1 clock slews
   * - t17b
     - shaper_top
     - t17a with the ECO's second slew round on the router's extraction: no change, since that extraction reached the timer without wires
     -
     -
     -
     -
     -
     -
     - 93cd10f with uncommitted changes
     - Release 1.5.1 clock slews
   * - t17c
     - shaper_top
     - every clock net held to 0.12 ns on placement estimates (24 cells upsized, 8 gate buffers), ECO's second slew round through a SPEF (2 cells): slack and electrical PASS, clock-slew PASS worst 0.1462 ns, clock tree PASS
     - +0.794
     -
     - +0.084
     -
     -
     -
     - 93cd10f with uncommitted changes
     - Release 1.5.1 clock slews
   * - t17d
     - shaper_top
     - clock nets held to 30% below the limit, last round after the port register buffers (49 cells upsized, 17 gate buffers): electrical FAIL, a net at 1.11 ns behind dozens of ECO buffers beside the clock root; dropped
     - +0.840
     -
     - +0.112
     -
     -
     -
     - 93cd10f with uncommitted changes
     - Release 1.5.1 clock slews
   * - t17e
     - shaper_top
     - t17c's settings in the committed scripts: the router's reports as t17c's; overflow-check 229 tracks, spare-check PASS
     -
     -
     -
     - 229 tracks (one measure)
     -
     -
     - f6a7c77
     - Release 1.5.1 clock slews
   * - record17
     - shaper_port, shaper_top, release 1.5.1
     - partition sign-off SIGNOFF PASS (30 checks, lock included); top sign-off with --record on t17e: SIGNOFF PASS (31 checks), 79.88 mW, 2.668 m of wire
     - +0.794
     - 0
     - +0.084
     -
     -
     - 378,480
     - f6a7c77
     - Release 1.5.1 clock slews
   * - retry17-port-tool
     - shaper_port, release 1.5.1
     - sign-off 1.6d --only power on the partition without the counted SRAM settings: SIGNOFF PARTIAL (power PASS), 12.13 mW with 0.153 mW of SRAM access power against 3.575 mW counted; the tool: row stands
     -
     -
     -
     -
     -
     -
     - f6a7c77
     - Release 1.5.1 clock slews
   * - make-signoff-8
     - shaper_port, shaper_top, release 1.5.1
     - make signoff from a clean clone of f66f354 with build/ empty, 104.6 min on 14 cores beside CI and the top's extra rules: SIGNOFF PASS at both levels (29 and 31 checks, goals, faults 13 of 13 and record included), every own check passed, clock-slew worst 0.1462 ns; top DEF equal to t17e's, partition DEF release 1.5's
     - +0.794
     - 0
     - +0.084
     - 229 tracks (one measure)
     -
     - 378,480
     - f66f354
     - Release 1.5.1 clock slews
   * - ci17
     - all
     - .ci/run on a fresh clone of f66f354 with an empty HOME, beside make-signoff-8: pass, 256 tests, exit 0 after 1,273 s
     -
     -
     -
     -
     -
     -
     - f66f354
     - Release 1.5.1 clock slews
   * - drc-extra-top-17
     - shaper_top, release 1.5.1
     - make drc-extra-top in make-signoff-8's build on its own top GDS (sha256 e933ca4d...9d73e1), four threads: no result, still running after 65 min when the release landed
     -
     -
     -
     -
     -
     -
     - f66f354
     - Release 1.5.1 clock slews
