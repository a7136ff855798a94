Skikda-SHP design review
========================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Every fault
below was shown with a failing case, and the plan was changed before the
specification was written. Rows R1 to R12 come from the review of the first
plan, and rows S1 to S5 from a second review of the revised plan. The last
column names the testbench run (``+test=NAME``) or the flow run that covers
the case.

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
       global route is not free of overflow: 2,091 tracks remain, 237 of them
       in the vertical channel (7,841 before the channel's strap pair was
       narrowed and its Metal2 freed) and 1,324 in the north strip's row band.
       Detailed routing finishes with no violations (rc13, see the run record
       "Clock tree, channels, slews and setup margin of the top").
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
