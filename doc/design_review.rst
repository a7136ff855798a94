Skikda-SHP design review
========================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Every fault
below was shown with a failing case, and the plan was changed before the
specification was written. Rows R1 to R12 come from the review of the first
plan, and rows S1 to S5 from a second review of the revised plan. Rows C1 to
C23 come from the review of the clock distribution of release 1.1 (floorplan
note, "Clock distribution"), which was given the requirements and the plan
alone and worked its cases through before the plan's first layout run. Rows
E1 to E5 come from the review of the release 1.2 request, and rows P1 to P20
from the review of the counter pair ECO's plan (integration notes, "Release
1.2: the counter pair ECO"), which was given the requirements, the interface
note and that plan alone. Rows F1 to F5 come from the review of the release
1.2.1 request, and rows V1 to V11 from the review of release 1.2.1's plan
(integration notes, "Release 1.2.1: closing the ECO"), given the same three
documents alone. The plan was reviewed after its first trials had run. Row X1 was found
while the bench cases of release 1.2.1 were written. The plan's scripts had already been tried on a copy
of release 1.1's top when the plan was written and reviewed. Rows G1 to G5
come from the review of the release 1.3 request, and rows Y1 to Y15 from the
review of release 1.3's plan (floorplan note and integration notes, "Release
1.3"), given the requirements, the interface note and that plan alone. That
review ran while the plan's first trial (t1) was being laid out. Rows Z1 to Z3
are release 1.3's faults that release 1.4 mends. Rows Z4 and Z5 were found
while release 1.4's cases and documents were written, and release 1.5 mends
Z4. The last column names the testbench run (``+test=NAME``) or the flow run
that covers the case.

A fault is rated high when it gives wrong results, a hang or a missed
sign-off target, and medium when it puts a budget at risk or needs a rare
sequence to show.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The committed bucket was debited only when it covered the whole frame,
       so it never went negative and the deficit test (both buckets negative)
       could not hold. A 10 Mb/s leaf offered 1 Gb/s was never held, and its
       excess credit wrapped from -32,768 to +32,692 bytes after about 24
       large frames.
     - high
     - A node that is not in deficit debits its committed bucket when that is
       not negative, else its excess bucket. A node in deficit is not
       debited, so no credit falls below the debit of one frame
       (Skikda-SHP specification, "Decision").
     - ``+test=hold``
   * - R2
     - The scanner's refill operation wrote the node back with a new
       timestamp and lost the remainder below one credit unit at every visit.
       A held 10 Mb/s leaf that was checked in every free cycle never gained
       credit, was never released, and kept the partition clock running.
     - high
     - A check refills in its own arithmetic and writes nothing back. A held
       leaf is checked at most once per sweep, and sweeps start at least
       ``CHECK_INTERVAL`` cycles apart.
     - ``+test=hold``
   * - R3
     - The leaf bypass covered only descriptors whose write-back had not yet
       reached the SRAM, but at distance 3 the later descriptor had already
       read word A, so with one descriptor every 3 cycles on one leaf every
       second debit was lost. At distance 6 the word B read met the write in
       the same cycle.
     - high
     - The windows are stated per word (word A at distances 1 to 4, word B
       at 1 to 6). The partition keeps the last six words written and takes
       the youngest match over the later operation's own SRAM read. A read of
       the address written in the same cycle is discarded.
     - ``+test=saturate``
   * - R4
     - Results named only the highest level in deficit, while releases were
       made per node. A leaf held by its port node was released when the port
       recovered, although its own bucket was still in deficit, or it waited
       for a release of its own node that never came.
     - medium
     - Hold state and release records are per leaf. A check refills the whole
       path and releases the leaf only when no node on it is in deficit.
     - ``+test=hold``
   * - R5
     - The OAM counters took their read data at the SRAM pins for the
       read-modify-write. Two results of one leaf in consecutive cycles
       counted one frame, and a register read two cycles after an update met
       the write.
     - medium
     - The counters have their own bypass over the updates in flight, and
       register reads and writes of counters take the same path. They count
       eligible results at the east side from ``res_len``.
     - ``+test=saturate``, ``+test=registers``
   * - R6
     - A management reset during a read that waited for a slot left the core
       to acknowledge that read later. The front end took the old acknowledge
       as the answer to the next access, and a write was lost.
     - high
     - The core abandons an access whose request falls and lowers done only
       after it has seen the request low. After the reset the front end keeps
       its request low for at least three ``mclk`` cycles and raises a new one
       only when it sees done low.
     - ``+test=mgmt_reset``
   * - R7
     - With no traffic the root clock gate stayed closed, so ``bist_start``
       never reached the March engine and ``bist_done`` never rose, and
       initialisation after a core reset stalled in the same way. The macro
       also forbids an access in the cycle before and after ``BIST_EN``
       changes, and its Liberty view has no arc to time that.
     - high
     - Initialisation and ``bist_mode`` hold every gate open. ``BIST_EN``
       follows ``bist_mode`` through a synchronizer, and every memory enable
       is held low in the cycle before and the cycle after it changes.
     - ``+test=mbist``
   * - R8
     - With the root gate closed, the first descriptor after an idle period
       reached P0 one cycle before the clock resumed. It was lost, or it was
       held for a cycle and broke the fixed latency.
     - high
     - The gates sit at the top's clock root. A partition's gate opens one
       cycle ahead from the top's registered T1 valid, register access or
       aging tick, and stays open while the partition's registered ``busy``
       is high.
     - ``+test=wake``
   * - R9
     - With every partition placed R0, all configuration, time, scan and BIST
       bundles faced the channels. The north half of the vertical channel
       needed about 200 nets against about 110 usable tracks.
     - high
     - The south row is mirrored (MX), descriptor and result pins face the
       horizontal channel, and configuration and test pins face the strips.
       The configuration bus is 8 bits each way and the time bus is shared.
       No channel carries more than 100 nets.
     - floorplan note's channel net count on the routed layout (77 to 79 nets
       in each vertical arm, 28 and 49 in the horizontal ones). The top's
       global route is not free of overflow: 242 tracks remain in
       make-signoff-3, 135 of them in the north strip at the lower edges of
       port 2's SRAMs and 73 in the vertical channel's south arm, against
       1,722 in release 1.0 (make-signoff-2) and 7,841 before the channel's
       strap pair was narrowed. The fixes are in the floorplan note, "Global
       routing". Detailed routing finishes with no violations.
   * - R10
     - Eight 16 x 24 bit refill multipliers came to about 14,000 cells on
       their own, which left no room in the 17,000-cell estimate of a
       partition. An outline of 1,450 x 900 um at 54% utilization also held
       too little cell area.
     - medium
     - Rate codes have an 8-bit mantissa and a 4-bit exponent, so each
       refill is an 8 x 20 bit product and a shift. The outline is sized from
       the first synthesis with scan flops, plus an allowance for the clock
       tree and repair.
     - first synthesis cell count and the utilization check on the placed
       partition
   * - R11
     - At 32 subscribers the upper-node update loop (clock to output, index
       fan-out, operand mux, add, saturate, debit, fan-out and setup) came to
       8.5 ns with the derate, a slack of -1.0 ns.
     - high
     - Every compare that selects a bypass or a node is made and registered a
       stage early. P4 precomputes the bound minus the refill, so P5 holds
       only the operand mux with a registered one-hot select (copied for each
       group of eight nodes), one add beside one compare, and the sign tests.
     - placed timing at the slow corner
   * - R12
     - Full load fills one slot in 8.9, so the always-on part (the top's
       clock trunk, the time bus and the synchronizers) was estimated at 16
       to 20% of full-load standard-cell power, above the 15% idle budget.
     - medium
     - Branch gates at the top's clock root, a Gray-coded time bus, and an
       idle estimate on the first placed netlist.
     - power script on the placed netlist with the workload, idle and
       one_port activity
   * - S1
     - Frames F1, F2 and F3 of leaf 12 are taken in turn, and F1 is refused.
       A check of leaf 12 takes the slot between F2 and F3 and releases it,
       so F2 is refused but F3 is eligible and leaves before F1 and F2 are
       presented again.
     - high
     - A release moves the leaf to ``AWAIT``, where descriptors are refused
       until the queue manager's first frame after the release arrives with
       ``desc_retry`` set (Skikda-SHP specification, "Hold state").
     - ``+test=hold``
   * - S2
     - A port is offered a descriptor in nearly every cycle with all 256
       leaves held, and every free slot goes to a check, so no aging
       operation runs. A held 64 kb/s leaf, which sees no descriptor while it
       waits for its release, reaches a timestamp more than 2^20 cycles old,
       its elapsed time wraps to a small value, and it stays held.
     - high
     - Aging outranks checks for a free slot. Up to 15 ticks are kept
       pending, and at eight pending ticks the partition lowers
       ``desc_ready`` for one cycle to make a slot.
     - ``+test=hold``
   * - S3
     - A subscriber with a 1 Mb/s committed rate (0.015 credit units a cycle)
       whose leaves send a descriptor every 9 cycles refills 0.135 units per
       update. With four fraction bits this is truncated to zero at every
       update, so the committed bucket never refills.
     - high
     - The refill is the difference of a cumulative floor, P(t) - P(t0), plus
       the credit of one timestamp period when t < t0. Chained refills then
       add up to the refill of the whole interval (Skikda-SHP specification,
       "Refill").
     - ``+test=hold`` and the reference model's unit tests
   * - S4
     - A management reset during a write to ``0xA105`` (``LEAF_PROF_HI`` of
       leaf 5 of port 1) cleared the address and data registers while the
       core's synchronized request was still high. The core could take a mix
       of old and cleared bits and write another register, such as ``0x8105``
       of port 0.
     - medium
     - The address, write flag and data registers that cross to the core have
       no reset. They change only while their request is low and has been
       seen low by the core.
     - ``+test=mgmt_reset``
   * - S5
     - A read of ``LEAF_WORD_A`` of port 2 waited for a slot when a management
       reset abandoned it. The core started the next access, a read of port 3,
       and took the late reply of the first read as its data.
     - medium
     - The core waits for the whole reply of an access that it has sent to a
       partition, drops it, and only then starts the next access.
     - ``+test=mgmt_reset``
   * - C1
     - The plan priced every node of the clock structure as one driver into one
       segment, while R, C, P, B and the quarter points drive two or three
       branches. With one buf_16 at R for all three branches the root carries
       355 fF and its branches arrive 0.07 to 0.2 ns later than planned.
     - medium
     - A node has one driver for each branch, side by side, and every segment is
       priced with the inputs at its far end (floorplan note, "Clock
       distribution").
     - arrivals at the four partition clock pins in the flat timing of
       make-signoff-3
   * - C2
     - On the same reading R and C drive 0.29 to 0.36 pF, and their edges reach 0.16
       to 0.2 ns at sign-off's maximum RC, over the 0.15 ns clock limit.
     - high
     - As C1. A segment is at most 650 um and loads its driver alone.
     - clock slews in the electrical check of signoff-top-6
   * - C3
     - The partition's trunk from the middle of its south edge was counted as 525 um,
       against 590 um measured as release 1.0's was, so the planned insertion
       was 0.045 ns early and the window off centre.
     - medium
     - The trunk is 590 um, and the planned insertion and window are derived again
       from it (1.76 to 2.03 ns).
     - ``make clock-tree`` in make-signoff-3 (partition insertion at slow)
   * - C4
     - Aligned at slow only, top groups and partition registers drift apart at typical
       and fast, since the trims and the partition's trees scale differently.
     - low
     - The bulk of each trim is in delay cells, whose slow-to-fast ratio (2.2) is next
       to that of the partition's trees (2.3).
     - ``make clock-tree`` in make-signoff-3 at typical and fast
   * - C5
     - Trim steps of 0.15 ns leave two groups up to 0.15 ns apart, and the builder may
       spend its 0.25 ns bound within a group, so the top alone can fill the
       skew target at slow.
     - high
     - Three rounds of trims measured anew bring every group mean within half a buffer
       step of the target, and the builder's trees below the taps each spread
       under 0.02 ns.
     - ``make clock-tree`` in make-signoff-3 (skew at slow)
   * - C6
     - The window was derived from a top spread of 0.125 ns that the trims cannot
       reach, and held at slow only.
     - medium
     - The window takes the planned top spread of 0.16 ns and 0.03 ns for sign-off's
       maximum RC, and bounds every register of a copy at slow. The fast corner
       is reported.
     - ``make clock-tree`` in make-signoff-3 (partition insertion at slow)
   * - C7
     - 5% OCV on the unshared branches costs a top-to-partition path about 0.3 ns at
       slow (0.15 ns at fast), quoted per side only.
     - low
     - Quoted per path. Against 0.45 to 0.51 ns in release 1.0.
     - flat timing of make-signoff-3, setup at slow
   * - C8
     - Groups under one tap share their clock only up to the tap, so OCV and opposite
       rounding between them cost hold cells.
     - low
     - Left to the hold repair, which the timer drives.
     - hold of signoff-top-6 and flat hold at fast in make-signoff-3
   * - C9
     - The hold margin was given as 0.1 ns and as 0.15 ns.
     - low
     - The top repairs hold with 0.15 ns and the partition with 0.1 ns.
     - flat timing of make-signoff-3, hold at fast in every mode
   * - C10
     - The plan did not say where the OAM SRAMs' clock pins hang or what they are
       trimmed to, and their hold times are 0.9 to 1.0 ns at slow.
     - medium
     - An SRAM clock pin hangs from its gate like a register and is counted in its
       group's mean.
     - flat timing of make-signoff-3, hold at fast in every mode
   * - C11
     - At fast the top launches into the partitions' inputs a little early, and any
       shortfall is padded at the top, possibly in the north band.
     - medium
     - The top's hold repair sees the partitions' views.
     - flat timing of make-signoff-3, hold at fast in every mode
   * - C12
     - Scan hops between top flops cross groups and taps, so shift paths meet more
       clock difference.
     - medium
     - The flow leaves scan_en free, so the hold repair times shift paths, and sign-
       off times the shift mode.
     - flat timing of make-signoff-3, hold at fast in every mode
   * - C13
     - If a port clock gate closed in mbist or shift, that partition would lose its
       clock and the March test would hang.
     - medium
     - The gates are held open in initialisation, in BIST mode and in shift (RTL); no
       change.
     - ``+test=mbist`` and sign-off's timing in mbist (signoff-top-6)
   * - C14
     - The register port lies 480 um from the nearest north taps, so its group would
       spread.
     - low
     - A tap at the root R serves it. mclk crossings are timed without clock latency.
     - ``make clock-tree`` in make-signoff-3 (skew at slow)
   * - C15
     - The trims are set on the placed tree, and routing moves them.
     - medium
     - The top's ECO measures every group again on sign-off's extraction and adds or
       takes out buffer stages.
     - the ECO's re-trim in cd2, cd3 and make-signoff-3 (run record "Clock
       distribution of release 1.1")
   * - C16
     - The block's clock insertion falls by about 1.9 ns at slow, which changes the
       chip's clock balancing.
     - medium
     - The integration notes give the new insertion delay at each corner.
     - integration notes, "Figures of the current layout" (make-signoff-3)
   * - C17
     - The partition's own port budgets count from its own mean, so the move of its
       insertion leaves them unchanged.
     - low
     - None.
     - port budgets in signoff-port-6
   * - C18
     - The port clock gate would drive the partition's 56 fF clock pin, over the clock
       slew limit.
     - medium
     - A buf_8 beside each port clock gate drives the pin.
     - clock slews in the electrical check of signoff-top-6
   * - C19
     - The structure and the trims cost always-on clock power, about 1 mW at typical
       by estimate.
     - low
     - Reported at full load and idle against release 1.0.
     - sign-off's clock power at full load and idle, release 1.0 against
       make-signoff-3
   * - C20
     - The structure's nets cross the congested crossing of the channels and the north
       band.
     - medium
     - They run on Metal4 and Metal5 with the wires of each mirror pair matched, and
       global routing gets the rounds it needs (R9).
     - global route of make-signoff-3 (R9)
   * - C21
     - The registers that the placer puts in the channels would need trims at each
       channel tap.
     - low
     - The channel taps serve them with their own trims.
     - ``make clock-tree`` in make-signoff-3 (skew at slow)
   * - C22
     - Routed detours can make mirror branches unequal.
     - low
     - Mirror nets are matched in length.
     - arrivals at the four partition clock pins in the flat timing of
       make-signoff-3
   * - C23
     - The segment table's 800 and 950 um rows and the gap between the state SRAMs
       were misstated.
     - low
     - Corrected.
     - none
   * - E1
     - The frozen check kept placement and the clock tree with only the new sinks
       excepted, but the copied cones remove the old read-path gates and the new
       flops need a new clock gate, so it could never pass.
     - high
     - The removed cells, the new sinks and the new gates with their buffers and
       trims are excepted, each with its reason. The timing ECO only adds buffers.
     - ``frozen`` of the ECO's sign-off in make-signoff-4
   * - E2
     - A capture taken from the byte memory's registered output misses results one
       or two cycles ahead of the frame read's split.
     - high
     - The capture takes the bypass output, the same one the frame read's own add
       takes. A directed sweep and a planted fault test it.
     - ``+test=registers`` (sweep of three cycles either side of the split), fault
       ``eco_capture_unforwarded``
   * - E3
     - A byte read abandoned by a management reset and relaunched could return the
       live count.
     - medium
     - The capture is not released by a byte read or a management reset, so a
       relaunched read returns the same sample.
     - ``+test=mgmt_reset``, ``+test=core_reset``
   * - E4
     - A 90% coverage bar and a mostly unchanged mutant draw can leave the change
       itself untested.
     - medium
     - Every added or changed line of the RTL patch must be covered, and five
       planted faults must each fail the bench.
     - ``make eco-function`` (no patch line uncovered), ``faults`` of the ECO's
       sign-off
   * - E5
     - CI ran only lock, design and bench on the patched design.
     - medium
     - CI runs lock, design, bench, coverage and mutants on the ECO's configuration.
     - ``make ci``
   * - P1
     - The new gates could hang from a clock that is not running when the capture
       loads or clears.
     - high
     - The stage chosen lies on the trim chain in front of a gate of the same strip
       clock, and the search never passes a clock gate, so the new gates see the
       strip clock that the RTL gives them.
     - ``equiv`` and ``clocks`` of the ECO's sign-off in make-signoff-4,
       ``+test=registers``
   * - P2
     - The strong buffer at the head of the new chain loads a stage of an existing
       trim chain and moves that group's arrival.
     - medium
     - The stage gains one load. Timing and clock targets are judged again on the
       ECO'd top.
     - ``slack``, ``clocks`` and ``make clock-tree`` of make-signoff-4
   * - P3
     - Hold at fast on the new short paths, with new gates trimmed at slow only.
     - medium
     - Hold is repaired on sign-off's parasitics and judged at every corner and
       mode.
     - ``slack`` (hold) and ``make flat-timing`` of make-signoff-4
   * - P4
     - The bypass outputs gain the capture as a load, which slows the strips'
       adders.
     - medium
     - New loads of start nets hang behind a buffer beside the driver.
     - ``slack`` of make-signoff-4
   * - P5
     - The reply path's new select has no budget from release 1.1's slack.
     - medium
     - Judged on the routed result. The reply path is the worst path of the
       ECO'd top (run record of release 1.2).
     - ``slack`` of make-signoff-4
   * - P6
     - The byte memory's ``B_MEN``, ``B_REN`` and read gate enable are new
       endpoints of the frame read's path.
     - medium
     - They are timed as every macro pin and gate enable is.
     - ``slack`` of make-signoff-4
   * - P7
     - The plan gives no count of free sites near the strips.
     - medium
     - Counted in the database by ``make eco-free-sites`` for each strip's
       reply registers, leaf registers and byte memory, against the sites
       that the ECO's cells take (integration notes, "Release 1.2.1: closing
       the ECO").
     - ``make eco-free-sites`` on make-signoff-4's top
   * - P8
     - Rerouted nets can move neighbours, and antennas are not in the repair
       list.
     - medium
     - The router repairs antennas on the changed nets, and the whole GDS is
       checked again.
     - ``routing``, ``antenna``, ``drc`` and ``lvs`` of make-signoff-4
   * - P9
     - The new gates' test enable, the chain flops in front of the new flops and
       the chain lengths are not stated.
     - medium
     - The gates take the test enable of the strip's gates, the flops join in front
       of a chain flop of the same clock, and the chain report is updated.
     - ``make checks`` (scan shift through every chain) on the ECO'd top
   * - P10
     - 4,096 random patterns can miss a changed pin or reuse a wrong net.
     - medium
     - Sign-off proves the final netlist against the patched RTL's netlist.
     - ``equiv`` of the ECO's sign-off in make-signoff-4
   * - P11
     - The plan has no frozen table.
     - medium
     - The ECO's sign-off configuration has it.
     - ``frozen`` of make-signoff-4
   * - P12
     - The cell estimate double counts the gates and leaves out their clock
       buffers.
     - low
     - Derived again in the run record against the count of the run.
     - run record of release 1.2
   * - P13
     - The capture's release in mbist was tied to ``BIST_EN`` although the hold
       follows the synchronized ``bist_mode``.
     - medium
     - The interface note gives the release over the whole of mbist.
     - ``+test=mbist``
   * - P14
     - Frame reads during the March test now enable the byte memory.
     - none
     - Every functional enable is held low in BIST.
     - ``+test=mbist``
   * - P15
     - A core reset during the frame read had two outcomes written as one.
     - low
     - Written apart in the interface note.
     - ``+test=core_reset``
   * - P16
     - An abandoned frame read's outcome was unclear when the capture held
       another leaf.
     - low
     - Written out in the interface note.
     - ``+test=mgmt_reset``
   * - P17
     - Software that polls a byte counter alone keeps reading the sample.
     - low
     - Noted in the interface note.
     - ``+test=registers``
   * - P18
     - Results of one leaf in consecutive cycles against a pair.
     - none
     - Holds, since the capture takes the bypass output.
     - ``+test=saturate``, ``+test=registers``
   * - P19
     - Mutants of the leaf compare in single bits could survive.
     - low
     - Byte reads and counter writes of the eight leaves one bit away from a
       captured leaf, on ports 0 and 3, with counts that the bench checks to
       differ from the capture. Planted faults compare seven bits in the read
       and in the write release.
     - ``+test=registers``; ``faults`` (``eco_read_compare_7bits``,
       ``eco_write_release_7bits``)
   * - P20
     - Power and IR are not said to be judged again on the ECO'd top.
     - low
     - Both run on the ECO'd top in make signoff.
     - ``power``, ``ir``, ``make power-ratios`` and ``make ir-map`` of
       make-signoff-4
   * - F1
     - Cells kept from shifting only by setup margin: a gate beside a
       partition's antenna diode could move away from it and break the
       antenna rule in the merged GDS, and a moved driver near its slew limit
       could fail ``electrical``.
     - high
     - The room placement held antenna diodes, gates on partition outputs,
       cells on nets within 20% of a limit and cells under 0.15 ns of hold at
       fast. Release 1.2.1 ships without shifted cells, since the room
       placement did not reach the setup goal.
     - ``frozen`` (no cell moved), ``antenna`` and ``electrical`` of
       make-signoff-5; trials t35 to t41
   * - F2
     - A registered select in the address cycle must load on every access,
       and neither the capture's gate nor the reply gate opens then.
     - medium
     - The select flop of attempt 2 joined the stage 3 group, whose gate
       loads for every operation leaving stage 2. Attempt 2 did not ship.
     - trials t42 to t45
   * - F3
     - A write release that ignores one leaf bit passes the bench, since the
       pair cases write leaves two bits away.
     - medium
     - Every one-bit neighbour is written between the two reads, and a
       planted fault with a 7-bit write compare fails the bench.
     - ``+test=registers``; ``faults`` (``eco_write_release_7bits``)
   * - F4
     - The extra DRC rules could pass on one build's GDS while the release
       run signs off another.
     - medium
     - ``make drc-extra-top`` runs in the release run's build on its own
       GDS, and the GDS's checksum is compared with the signed-off one.
     - ``drc-extra-top`` of make-signoff-5
   * - F5
     - A setup change beyond 2% of the period fails ``record`` in the single
       release run.
     - medium
     - The record is renewed with ``--record`` from a build of the final
       scripts before the final commit.
     - ``record`` of make-signoff-5
   * - V1
     - The free sites within the room's window do not cover the new cells'
       demand on strips 0 and 1, and a cell with no place falls back to a
       far site.
     - high
     - Counted (P7). The room placement reported the cells left to free
       gaps (92 of 378 logic cells in t35) and the trials were judged on it.
     - trials t35 to t41
   * - V2
     - New wires can couple to release 1.1's clock nets again, and to data
       nets on paths under 0.6 ns.
     - high
     - Not prevented: no rule keeps new wires off release 1.1's nets. The
       late groups are re-trimmed instead, and ``make clock-tree`` judges
       the result.
     - ``make clock-tree`` of make-signoff-5; open
   * - V3
     - Taking a trim stage out makes its group's setup fall by the whole
       stage, and the decision uses the first stage's extraction.
     - medium
     - The screen takes the stage's whole slow delay off the group's setup
       slack and half of it off hold. The result is judged again on the
       final extraction by ``slack`` and ``make clock-tree``.
     - ``slack`` and ``make clock-tree`` of make-signoff-5
   * - V4
     - A select loaded in the address cycle belongs to another operation if
       stage 3 holds while stage 2 changes.
     - high
     - Stage 3 loads whenever stage 2 holds an operation (``valid3`` follows
       ``valid2`` every cycle), and the select flop loaded with stage 3.
       Attempt 2 did not ship, so no equivalence run was made.
     - trials t42 to t45 (bench only)
   * - V5
     - The select flop of attempt 2 on a release 1.1 clock net moves that
       group's arrival, and its hold into the reply register is short.
     - medium
     - It joined a leaf net of the stage 3 tree with room under the fanout
       limit. Attempt 2 did not ship.
     - trials t42 to t45
   * - V6
     - An isolation buffer adds a pin to a release 1.1 net at its fanout or
       slew limit, and those nets are not repaired.
     - medium
     - In the shipped flow release 1.1's nets are repaired as in release 1.2,
       and ``electrical`` judges the result.
     - ``electrical`` of make-signoff-5
   * - V7
     - Shifted flops and gates change their clock wires and arrivals.
     - medium
     - No cell of release 1.1 is shifted in the shipped flow.
     - ``frozen`` of make-signoff-5
   * - V8
     - The nets of shifted cells need routing again, and the top's own
       diodes may move.
     - medium
     - The room trials rerouted every net of a shifted cell. No cell is
       shifted in the shipped flow.
     - trials t35 to t41; ``frozen`` of make-signoff-5
   * - V9
     - Overflow has no goal.
     - medium
     - ``make overflow-compare`` runs in ``make signoff`` and fails when the
       ECO'd top has more overflow than release 1.1.
     - ``make overflow-compare`` of make-signoff-5; open
   * - V10
     - The goals' source figures and release 1.2's misses are not traceable
       to one run each.
     - low
     - Release 1.1's figures come from make-signoff-4's release 1.1 part, and
       release 1.2's from its release 1.2 part at 37cb99a. The misses stand
       in ``signoff/pending`` and the README.
     - ``record``
   * - V11
     - No rule for a miss of both attempts.
     - low
     - A third attempt from the diagnosis was run (t46, t47), and the target
       stands with its best figure in ``signoff/pending``.
     - trials t46 and t47
   * - X1
     - A frame read whose first stage falls in one of the last two cycles of
       a strip's BIST hold reaches stage 3 after the hold and takes a capture
       of the byte memory's output read during the hold, which is stale. A
       later byte read returned 0x40001314 instead of the live 0x40001872 in
       a probe run. The interface note says that a counter access in mbist
       takes no capture.
     - medium
     - Not fixed in release 1.2.1, whose function is release 1.2's. The
       documented BIST sequence (register port stopped, core reset after
       the test) clears the capture. Release 1.3 fixes it in the RTL:
       ``held2`` and ``held3`` carry the hold that the first stage saw, and
       ``capture_load`` needs ``held3`` low.
     - ``+test=mbist`` (frame reads in each of the hold's last two cycles,
       north and south), which fails on release 1.2's RTL; the planted
       fault that undoes the fix
   * - G1
     - The request's first X1 test expected the live count after a frame
       read in the first cycle after the BIST hold. The interface note
       releases the capture only until the cycle after ``BIST_EN`` falls,
       so that read takes a capture, and a correct fix would fail the
       test.
     - high
     - The live count is expected only for frame reads in the hold's last
       two cycles. A read in the first cycle after the hold takes its
       capture, with frames of the leaf in between so that the capture
       and the live count differ.
     - ``+test=mbist``, whose two hold-cycle cases fail on release 1.2's
       RTL; the planted fault that undoes the fix
   * - G2
     - Spare flops with tied clock pins are unclocked register pins,
       which the timer reports and sign-off's ``constrained`` check
       fails.
     - high
     - Spare flops hang their clock pins from a leaf net of the nearest
       tap's tree. Only their data, reset and scan inputs are tied, and
       they carry no ``dont_touch``.
     - sign-off ``constrained`` of release 1.3's top
   * - G3
     - ``make overflow-compare`` compared release 1.1's top with release
       1.2's. Once main builds only release 1.3, there is no release 1.1
       top to compare with.
     - medium
     - ``make overflow-check`` measures release 1.3's final top by the
       same method in ``make signoff`` and holds it to release 1.1's 236
       tracks of make-signoff-4, with that run's route options.
     - ``make overflow-check`` in the release run
   * - G4
     - CI places only the partition, so a spare check of the top in CI
       would have no placed top to read, and a check that can't run
       fails.
     - medium
     - The spare check runs in ``make signoff`` on the final top, and its
       tests show it failing on bad inputs.
     - ``make spare-check`` in the release run; its tests
   * - G5
     - No checksum of the partition's GDS was recorded for make-
       signoff-5, and the GDS writer stamps times into the file. The
       partition's extra DRC ran on make-signoff-3's GDS.
     - medium
     - The partition's final DEF is compared with make-signoff-3's, and
       both checksums are recorded. The extra DRC result stands only on a
       byte-for-byte match, or ``make drc-extra-port`` runs in the
       release build.
     - the release run's record; ``make drc-extra-port``
   * - Y1
     - Release 1.3 changes frozen RTL and lays the top out again, so main
       no longer rebuilds release 1.1's signed-off top, and release 1.2's
       patches would apply to sources that already hold them.
     - high
     - Release 1.3 is a new revision of the top, asked for as such and
       not as an ECO. Release 1.1 and release 1.2.1 build from their
       commits (ed2d8aa and 7f28868), and the patches leave main.
     - ``make signoff`` of release 1.3; the release notes
   * - Y2
     - If the capture's clock gate stayed closed through a BIST hold with
       no traffic, the hold would not release the capture, and a later
       byte read would return the old sample.
     - high
     - The hold's release is part of the capture gate's enable
       (``capture_clear`` includes ``bist_hold``), and the strip gates
       are held open while ``bist_mode`` is high. The plan now says so.
     - ``+test=mbist``; the planted fault that keeps the capture in BIST
   * - Y3
     - A frame read whose third stage falls inside the hold could load
       the capture while the hold releases it.
     - medium
     - ``capture_load`` needs the current hold low as well as ``held3``,
       so the release wins in every cycle of the hold. The plan now says
       so.
     - ``+test=mbist``; the planted fault that lets the load through in
       BIST
   * - Y4
     - Random traffic rarely places a frame read's first stage in the
       hold's last two cycles, so X1's fix would go untested.
     - medium
     - Directed cases in ``+test=mbist`` on a north and a south port,
       with the model updated.
     - ``+test=mbist``, seen to fail on release 1.2's RTL
   * - Y5
     - A frame read whose request spans the fall of ``bist_mode`` may see
       its first stage in the hold's tail and take no capture, which a
       checker written from the pins alone could flag.
     - low
     - The interface note states that a frame read whose first stage
       falls while the strip holds its memories takes no capture.
     - ``+test=mbist``
   * - Y6
     - Trims set before routing are set against estimated wires, which
       was V2's mechanism, and the setup ECO changes the routed top after
       them.
     - medium
     - The setup ECO re-trims the groups on sign-off's extraction of the
       routed top, and ``make clock-tree`` judges the final top at every
       corner. The plan now says so.
     - ``make clock-tree`` in the release run
   * - Y7
     - Release 1.1's setup ECO might be tied to release 1.1's database
       and paths.
     - medium
     - It finds its paths by query on the routed database that it is
       given and runs on release 1.3's own top, with sign-off's
       parasitics of it.
     - sign-off of release 1.3's final top
   * - Y8
     - The trial gate watched only the reply path, so a trial could pass
       it and miss the top's setup or hold elsewhere.
     - medium
     - Trials are also judged on the top's worst func-mode setup at slow
       and hold at fast at global route, at least +0.30 ns and +0.05 ns,
       from release 1.1's figures at that stage.
     - ``make trial-report`` of each trial; sign-off goals
   * - Y9
     - The gate let a trial near 236 tracks go to detailed routing, and
       density and free sites had no threshold.
     - medium
     - A trial needs at most 220 tracks by the measure at global route,
       and no strip band above 0.69.
     - ``make overflow-check`` and ``make strip-density`` of each trial
   * - Y10
     - One spare group at the median of a group that spans more than 1.2
       mm leaves its end registers more than 600 um away, so the check
       would fail by construction.
     - medium
     - Each group's registers are cut at the middle of their longer side
       until every register of a run lies within 500 um of the run's
       median, each run with a spare cluster there, and the reach limit is
       700 um along x plus y, with the delay of both legs stated.
     - ``make spare-check`` in the release run
   * - Y11
     - The spare table held 14 cells, not 15, and held X1's fix once, not
       twice.
     - low
     - The counts in the plan are corrected.
     - ``make spare-check``
   * - Y12
     - Ungated spare flops lower the gated-flop figure.
     - medium
     - The spares' clock pins hang from a leaf net of the nearest tap's
       tree, as asked. The figure is given with and without them, and the
       target holds with them.
     - ``make checks`` (gated flops) in the release run
   * - Y13
     - Nothing stops a later step from removing a spare, and a distance
       check alone would not see it.
     - low
     - The spare check counts every group's cells against the mix on the
       final top.
     - ``make spare-check``
   * - Y14
     - The plan gave no expected power or IR figures.
     - medium
     - Expected figures are given, and the power, ratio and IR checks run
       on the final top.
     - ``make power-ratios`` and ``make ir-map`` in the release run;
       sign-off ``power`` and ``ir``
   * - Y15
     - The plan did not say how equivalence sees the spares.
     - low
     - Sign-off's equivalence compares the final netlist, spares
       included, with the RTL. The spares drive nothing.
     - sign-off ``equiv``
   * - Z1
     - A port offered a descriptor in every cycle never released a held
       leaf. A check took only a free slot, so the scanner waited at the
       first held leaf for as long as descriptors came, long after every
       credit on its path had recovered. The same held for a whole port
       whose port node had been in deficit, with refused frames offered
       again at once.
     - high
     - Release 1.4: once the checks of a sweep have waited 4,095 cycles,
       every later check of that sweep asks for a forced slot. The bench's
       release liveness check now also bounds a full port in cycles.
     - ``+test=hold`` (four full-port cases), which fails on release 1.3's
       RTL; the planted fault ``check_open_slot_only``
   * - Z2
     - After a whole memory BIST, reads of ``LEAF_WORD_A`` and
       ``LEAF_WORD_B`` of the last leaves written before the test returned
       their old words, not 0, and checks and descriptors before the next
       core reset used them. The leaf word history outlived the test.
     - high
     - Release 1.4 empties the history in every cycle of the memory hold,
       and the early timestamp select agrees. The OAM strips' bypass covers
       only the two writes ahead of a read, and their counters read 0 after
       the test on release 1.3 too.
     - ``+test=mbist`` (leaf words, profiles and counters after a whole
       test), which fails on release 1.3's RTL; the planted fault
       ``history_kept_in_bist``
   * - Z3
     - A test stopped by a fall of ``bist_mode`` after a read left the
       read's compare pending in the March engine, and ``bist_fail`` rose
       on the next entry to mbist, before any ``bist_start``, once
       functional reads had reloaded the compared registers.
     - high
     - Release 1.4 clears each engine's read compare pipeline while its
       synchronized mode is low, in the partitions and in the strips.
     - ``+test=mbist`` (six stops at odd and even offsets with functional
       reads between), which fails on release 1.3's RTL; the planted fault
       ``compare_kept_on_stop``
   * - Z4
     - With a full port and an ``AGE_INTERVAL`` of 5 or less, aging took
       every forced slot, since it outranked checks there, and no held leaf
       was released (age-probe15, a copy of the bench, not kept). At 8 the
       leaves were released within 4,448 cycles.
     - medium
     - Release 1.5: a slot forced for a starved check goes to the check
       unless a register access has waited 32 cycles, and while eight aging
       ticks are pending the forced requests alternate between aging and
       the check. Each starved check then gets at least every other forced
       slot that no register access takes, and aging waits at most 19
       cycles once eight ticks are pending (Skikda-SHP specification,
       "Aging").
     - ``+test=hold`` (held leaves of every port under a full port with an
       aging tick every 3, 1 and 5 cycles), which fails on release 1.4's
       RTL (bench16-fail); the planted fault ``forced_check_to_aging``
   * - Z5
     - A partition's synchronizer of ``bist_mode`` may see the fall one
       cycle after the top's, since the pin is asynchronous. The top's root
       gate then stops that partition's clock one edge before its
       ``BIST_EN`` clears, and the hold stays on until the partition's
       clock runs again, so the first operation after it reads with the
       hold on. The core reset that the integration notes ask for after
       mbist clears it.
     - medium
     - Found by reading the RTL for release 1.4's documents. Not changed
       in release 1.4 and not simulated.
     - open
