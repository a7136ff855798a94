Skikda-SHP interface
====================

``shaper_top`` takes descriptors from the queue manager on its west edge and
gives one result record for each of them on its east edge, ten cycles later.
A register port on the north edge reaches the top registers, the per-leaf OAM
counters and the registers of the four port partitions. This note gives what
is seen at the pins and in the registers, and what happens where two
requests meet on one address or resource, so that the block can be verified
from it. The function behind the ports is in the Skikda-SHP specification.
Supplies, clocks, resets and port budgets are in the Skikda-SHP integration
notes.

Cycles are counted on ``clk``. A transfer on a valid and ready pair happens
in a cycle in which both are high at the rising edge that ends it. Per-port
buses are packed vectors, and port ``p`` of a field of width ``w`` is in bits
``[w*p+w-1 : w*p]``.

Top ports
---------

Descriptor interface (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  =====  =========================================================
signal                    dir    meaning
========================  =====  =========================================================
``desc_valid[3:0]``       in     a descriptor is offered on port ``p``
``desc_ready[3:0]``       out    port ``p`` takes a descriptor in this cycle (registered)
``desc_leaf[31:0]``       in     leaf queue index, 8 bits a port
``desc_len[55:0]``        in     frame length in bytes, 14 bits a port
``desc_retry[3:0]``       in     first presentation of a leaf's frame after its release
========================  =====  =========================================================

A descriptor offered while ``desc_ready`` is low is not taken. It may be
changed or withdrawn before it is offered again. ``desc_leaf``, ``desc_len``
and ``desc_retry`` are sampled only in the cycle in which the descriptor is
taken. Descriptors of one leaf may follow each other in consecutive cycles.
The cycles in which ``desc_ready`` is low are listed under "Slots and
desc_ready".

Result interface (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===============================================================
signal                 dir    meaning
=====================  =====  ===============================================================
``res_valid[3:0]``     out    a record is present on port ``p`` in this cycle
``res_kind[3:0]``      out    0 for a descriptor's result, 1 for a release record
``res_index[31:0]``    out    leaf index, 8 bits a port
``res_level[7:0]``     out    2 bits a port, the highest level in deficit (see below)
``res_color[3:0]``     out    0 green, 1 yellow (eligible frames only, else 0)
``res_held[3:0]``      out    1 when the frame was refused and must be presented again
=====================  =====  ===============================================================

There is no back-pressure. Every field comes straight from a register and is
0 in a cycle in which ``res_valid`` is low.

===================  ==========  ============  ==============  ============  ===========
case                 res_kind    res_held      res_color       res_level     res_index
===================  ==========  ============  ==============  ============  ===========
eligible, green      0           0             0               0             leaf
eligible, yellow     0           0             1               0             leaf
refused              0           1             0               level code    leaf
release              1           0             0               0             leaf
===================  ==========  ============  ==============  ============  ===========

The level code of a refused frame is the highest level whose node is in
deficit: 3 port, 2 class, 1 subscriber, 0 leaf. A frame that is refused only
because its leaf is held or waits for its retry, with no node in deficit,
also reads 0.

Every descriptor taken in cycle ``a`` has its result at the east pins in
cycle ``a + 10``. No descriptor is dropped, except by a core
reset. Results of one port leave in the order in which the descriptors were
taken. A release record comes from a scanner check, which only takes a slot
in which no descriptor entered the partition, so it never displaces a result.
The time of every operation that has a record is the time base ten cycles
before the record.

Register port (north edge, ``mclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  ============================================
signal                  dir    meaning
======================  =====  ============================================
``reg_req``             in     access request, four-phase handshake
``reg_write``           in     1 write, 0 read
``reg_addr[15:0]``      in     register address (32-bit registers)
``reg_wdata[31:0]``     in     write data
``reg_ack``             out    access done, ``reg_rdata`` valid while high
``reg_rdata[31:0]``     out    read data
======================  =====  ============================================

Every pin is sampled and driven on the rising edge of ``mclk``. One access
is in progress at a time, and the handshake runs as follows:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds all four until ``reg_ack`` rises.
#. ``reg_ack`` rises when the access is done, and ``reg_rdata`` carries the
   read data from the same edge. For a write it carries 0.
#. The master takes ``reg_rdata`` and lowers ``reg_req``.
#. ``reg_ack`` falls, and ``reg_rdata`` returns to 0, at the first rising
   edge of ``mclk`` at which ``reg_req`` is low.
#. The master raises the next ``reg_req`` only after it has seen ``reg_ack``
   low.

``reg_rdata`` is 0 in every cycle in which ``reg_ack`` is low. The front end
takes the address, write flag and data at the edge that launches the access
and ignores later changes. That edge is the first at which ``reg_req`` is
high once the block has finished the previous access, so it can come a few
cycles after the rise of ``reg_req``.

The time to ``reg_ack`` is not fixed. It contains two synchronizers each way
(two cycles of ``clk`` in, two of ``mclk`` back) and the access itself. A top
register is read or written in one cycle of ``clk``. A partition register
takes seven request beats, a wait for a slot (bounded under "Slots and
desc_ready"), the pipeline and four reply beats. A counter takes a few
cycles, unless eligible results of its port reach the counters in every
cycle. It then waits until a read of its own to the same partition makes a
gap in the results (see "OAM counters" under "Where requests meet"), so under
full traffic a counter access takes up to about 100 cycles of ``clk``. After a core reset every access waits for the end
of initialisation.

Clock, reset and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ============================================================
signal               dir    meaning
===================  =====  ============================================================
``clk``              in     core clock
``rst_n``            in     core reset, active low, asserted asynchronously
``mclk``             in     management clock, asynchronous to ``clk``
``mrst_n``           in     management reset, active low, asserted asynchronously
``test_mode``        in     static, 1 in scan test
``scan_en``          in     scan enable
``scan_in[4:0]``     in     scan chain inputs
``scan_out[4:0]``    out    scan chain outputs
``bist_mode``        in     static, 1 in memory BIST mode
``bist_start``       in     a rise starts the March test of every SRAM (``clk``)
``bist_done``        out    every engine has finished
``bist_fail``        out    some engine has found a fault (valid while ``bist_done``)
===================  =====  ============================================================

Modes
^^^^^

=========  =============  ===========  =============
mode       ``test_mode``  ``scan_en``  ``bist_mode``
=========  =============  ===========  =============
func       0              0            0
mbist      0              0            1
shift      1              1            0
=========  =============  ===========  =============

The three static pins keep their values for the whole of a mode, and the
clocks of each mode are given in the Skikda-SHP integration notes
("Clocks"). The other test pins are used as follows.

=========================  ===============================  ===============================  ====================
pin                        func                             mbist                            shift
=========================  ===============================  ===============================  ====================
``scan_in[4:0]``           ignored                          ignored                          chain inputs
``scan_out[4:0]``          last flop of each chain          last flop of each chain          chain outputs
``bist_start``             ignored                          a rise starts the test           ignored
``bist_done``              0                                test result, see below           chain data
``bist_fail``              0                                test result, see below           chain data
``rst_n``                  core reset                       core reset                       high
``mrst_n``                 management reset                 management reset                 high
=========================  ===============================  ===============================  ====================

In shift every registered output, ``desc_ready``, ``res_*`` and ``reg_ack``
included, carries whatever the chains shift through its flop. The two flops
of each reset synchronizer are scan flops, those of ``u_core_reset_sync`` on
one of chains 0 to 3 and those of ``u_management_reset_sync`` on chain 4.
Their clear pins are driven by ``rst_n`` and ``mrst_n`` themselves, which
``test_mode`` does not override, so a reset pin held low in shift makes the
chain that holds its synchronizer shift zeros.

In mbist a rise of ``bist_start`` starts the test only once the engines have
taken up the mode, which they do through synchronizers of ``bist_mode``. A
rise too soon after the rise of ``bist_mode`` is missed, and the test then
waits for the next rise (Skikda-SHP integration notes, "Memory BIST").
``bist_done`` rises a fixed number of cycles after the rise of
``bist_start`` (Skikda-SHP specification, "Memory BIST") and stays high
while ``bist_mode`` is high. ``bist_fail`` is sticky from the first read
that differs, so it can rise before ``bist_done``, and it is valid while
``bist_done`` is high. Both fall within 12 cycles after ``bist_mode``
falls.

Outputs in reset
^^^^^^^^^^^^^^^^

Each reset clears its outputs as soon as it is asserted, without a clock.

===============================  ==============================  ==============================
output                           ``rst_n`` low                   ``mrst_n`` low
===============================  ==============================  ==============================
``desc_ready``                   0                               unchanged
``res_*``                        0                               unchanged
``bist_done``, ``bist_fail``     0                               unchanged
``reg_ack``, ``reg_rdata``       unchanged (the access waits)    0
===============================  ==============================  ==============================

After the release of ``rst_n``, ``desc_ready`` rises on every port 260
cycles later: two synchronizer stages, one release register, 256 cycles of
initialisation and the pin register. ``test_mode`` holds both internal
resets inactive, but the pins must still be high in shift ("Modes").

Partition ports
---------------

``shaper_port`` is placed four times. Every input goes straight to a
flip-flop and every output comes straight from one, except ``clk``,
``rst_n``, the static test pins and the scan chains.

==================  =====  ========  ===============================================
signal              dir    edge      meaning
==================  =====  ========  ===============================================
``clk``             in     west      core clock, gated at the top's root
``rst_n``           in     west      core reset from the top's release register
``desc_valid``      in     west      descriptor from the top's input stage
``desc_leaf[7:0]``  in     west
``desc_len[13:0]``  in     west
``desc_retry``      in     west
``desc_ready``      out    west      see "Slots and desc_ready"
``res_valid``       out    east      as at the top
``res_kind``        out    east
``res_index[7:0]``  out    east
``res_level[1:0]``  out    east
``res_color``       out    east
``res_held``        out    east
``res_len[13:0]``   out    east      the frame's length, for the OAM counters
``cfg_valid``       in     north     configuration bus beat from the top
``cfg_data[7:0]``   in     north
``cfg_rvalid``      out    north     configuration reply beat
``cfg_rdata[7:0]``  out    north
``time_now[19:0]``  in     north     time base, Gray code. An operation in P0 in
                                     cycle ``s`` takes the value of cycle ``s - 1``,
                                     which for a descriptor is the cycle in which it
                                     is at the partition's pins.
``time_age``        in     north     one aging tick (one-cycle pulse)
``busy``            out    north     the partition has work. The clock must run in
                                     the cycle of each ``desc_valid``, ``cfg_valid``
                                     and ``time_age`` and in the cycle after it, and
                                     while ``busy`` is high. After a rise of
                                     ``bist_mode`` it must also run until ``busy``
                                     rises, and after a fall up to the third cycle
                                     after ``bist_mode`` is first sampled low. The top's
                                     root gate runs it from the fourth cycle after
                                     ``bist_mode`` is first sampled high to the third
                                     after it is first sampled low.
``test_mode``       in     north
``scan_en``         in     north
``scan_in[3:0]``    in     north
``scan_out[3:0]``   out    north
``bist_mode``       in     north
``bist_start``      in     north     the top's registered ``bist_start``
``bist_done``       out    north
``bist_fail``       out    north
==================  =====  ========  ===============================================

The partition's descriptor and result pins are at the south end of its west
and east edges. In the top the south row is mirrored (MX), so these pins face
the horizontal channel in every copy.

Partition timing
~~~~~~~~~~~~~~~~

The top's input stage registers a descriptor at the west pins (T1). The
partition's own input register (P0) takes it one cycle later, and its result
register (P7) feeds the top's output register (T2). A descriptor taken at
the top pins in cycle ``a`` is therefore in the partition's P0 register in
cycle ``a + 2``, in its P7 register in cycle ``a + 9`` and at the top's east
pins in cycle ``a + 10``.

``res_len`` carries the descriptor's ``desc_len`` beside every eligible
result and is 0 otherwise.

Configuration bus
~~~~~~~~~~~~~~~~~

Register accesses reach a partition over the ``cfg_*`` bus, eight bits each
way. A request is seven consecutive beats with ``cfg_valid`` high.

=====  ======================================
beat   ``cfg_data``
=====  ======================================
0      bit 0 is 1 for a write, bits 7:1 zero
1      local address bits 12:8 (bits 7:5 zero)
2      local address bits 7:0
3      write data 31:24
4      write data 23:16
5      write data 15:8
6      write data 7:0
=====  ======================================

A read also sends all seven beats, with zero in beats 3 to 6. A gap in
``cfg_valid`` drops a request that is cut short. The reply is four
consecutive beats with ``cfg_rvalid`` high, read data 31:24 first, and a
write's reply carries zero. The top has at most one request outstanding in
all four partitions, and sends the next request only after the whole reply
of the last one has arrived.

Slots and desc_ready
~~~~~~~~~~~~~~~~~~~~

A partition runs one operation a cycle through its pipeline. The P0 slot of a
cycle goes, in this order of priority, to a descriptor, a register access, an
aging operation and a scanner check, except a slot freed for a starved check
(below). Initialisation and memory BIST hold every slot that no descriptor
takes. ``desc_ready`` at the top pins is high in every cycle except these:

- from the assertion of the core reset until the end of initialisation
  (see "Outputs in reset"),
- one cycle when a register access to that port has waited 32 cycles for a
  free slot,
- one cycle when eight aging ticks of that port are pending,
- one cycle when a scanner check waits and the checks of its sweep have
  already waited 4,095 cycles in all for a free slot. A 12-bit counter adds
  up these cycles and restarts with each sweep, so every held leaf that the
  sweep reaches after that asks for a slot of its own. We call such a check
  starved.

A low ``desc_ready`` at the top pins in cycle ``c`` leaves the P0 slot free
in cycle ``c + 2``. The partition's own ``desc_ready`` is low in cycle
``c - 1``, and its ``desc_valid`` must be low in cycle ``c + 1``. Only one
slot is asked for at a time, and no second low cycle comes until that slot
has passed. A register access that has waited 32 cycles is asked for first.
While eight aging ticks are pending and a starved check waits, the slots are
asked for aging and for the check in turn.

A slot asked for a starved check goes to that check, unless a register
access has waited 32 cycles by then. Any other slot goes to the waiting
register access, aging operation or check in that order of priority, so it
can be taken by another than the one that asked for it. A slot asked for
aging still counts as aging's turn when a register access takes it.

Outside initialisation and memory BIST a register access therefore takes a
slot at most 36 cycles after the partition has assembled it. It asks for one
once it has waited 32 cycles, and the slot comes 4 cycles later, or sooner
when one is already on its way, which the access takes even when it was
asked for a check. A queue manager that offers a descriptor in every cycle
loses no slot to aging until it has kept the port full for more than about
14,000 cycles at the default aging interval, and none to checks until the
checks of a sweep have waited 4,095 cycles.

In mbist no register access, aging operation or check can take a slot, so
once one of them has waited as long as given above, ``desc_ready`` is low in
one cycle of every five until the memories are released a few cycles after
``bist_mode`` falls.

Register map
------------

Addresses select 32-bit registers. Bits not listed read as 0 and are ignored
on write. An address that is not listed reads as 0, and a write to it is
ignored. Every access is carried out whole, as one operation.

Address decode
~~~~~~~~~~~~~~

==================  ===================================================
``reg_addr``        space
==================  ===================================================
``0x0000-0x0003``   top registers
``0x0004-0x3FFF``   not listed
``0x4000-0x47FF``   OAM counters, port in bits 10:9, kind in bit 8, leaf in bits 7:0
``0x4800-0x7FFF``   not listed
``0x8000-0xFFFF``   partitions, port in bits 14:13, local address in bits 12:0
==================  ===================================================

Top registers
~~~~~~~~~~~~~

=========  ================  ======  ==========  ===========================================
address    name              access  reset       contents
=========  ================  ======  ==========  ===========================================
0x0000     ``ID``            R       0x53485001  block identifier
0x0001     ``TIME``          RW      0           time base in core cycles, 32 bits, preset by a write
0x0002     ``AGE_INTERVAL``  RW      1800        bits 15:0, cycles between aging ticks, 0 stops aging
0x0003     ``STATUS``        R       0           bit 0 is 1 once every port is initialised
=========  ================  ======  ==========  ===========================================

A read of ``TIME`` returns the time base in the cycle in which the core
starts the access, so any value between the request and the acknowledge is
right. A write sets it in that cycle, and it counts on from the written
value. A write of ``AGE_INTERVAL`` restarts the tick count, and the next tick
comes that many cycles after the write.

Every access waits for the end of initialisation, so a read of ``STATUS``
always returns 1. It is the acknowledge of the read that shows the end of
initialisation.

OAM counters
~~~~~~~~~~~~

``0x4000 + 0x200*p + i`` is the frame counter and ``0x4000 + 0x200*p + 0x100
+ i`` the byte counter of leaf ``i`` of port ``p``. Both are 32 bits, wrap at
2^32, are written by a register write and are 0 after initialisation. Every
eligible result of port ``p`` at the east pins adds 1 to the frame counter
and its ``desc_len`` to the byte counter of its leaf. Refused frames and
release records are not counted.

A frame counter read and a later byte counter read of the same leaf give one
sample. Each port has a capture for this. A frame counter read of leaf ``i``
in func also takes the byte count of leaf ``i`` at its own split (see "OAM
counters" under "Where requests meet") and keeps it in the port's capture,
marked with ``i``. That byte count holds exactly the results that the frame
count holds, including those still in the strip's add pipeline. A byte counter
read of leaf ``i`` returns the captured value while the capture holds leaf
``i``, and the live count otherwise. A byte read does not release the capture,
so every byte read of the leaf returns the same sample until one of these
events, in which a read's first stage is the cycle after its split:

=================================================  ==============================================
event                                              capture of the port
=================================================  ==============================================
frame counter read of any leaf of the port, func   replaced by that leaf and its byte count
write of either counter of the captured leaf       released at the write's split
core reset                                         released
memory BIST mode                                   released while the strip holds its memories:
                                                   while ``bist_mode``, taken in through its
                                                   synchronizer, is high, and until the cycle
                                                   after ``BIST_EN`` falls
counter access in mbist                            takes no capture
frame counter read, first stage in the hold        takes no capture, also in the hold's last two
                                                   cycles, although the read ends after the hold
frame counter read, first stage after the hold     replaced by that leaf and its byte count, from
                                                   the first cycle after the hold on
management reset                                   kept
byte read, or write of another leaf's counters     kept
access of another port, or of no counter           kept
=================================================  ==============================================

Every other access has the outcome that it would have with no capture, and
no pin changes. Note that software which polls a byte counter alone keeps
reading the captured sample of its leaf after a pair. A frame counter read of
the leaf first takes a new sample.

Partition registers (local address)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The local address is added to ``0x8000 + 0x2000*p``. ``SUBSCRIBERS`` is 16
in this build.

=================  ===================  ======  ========  ================================================
local address      name                 access  reset     contents
=================  ===================  ======  ========  ================================================
0x0000 + i         ``LEAF_PROF_LO``     RW      0         leaf profile bits 31:0
0x0100 + i         ``LEAF_PROF_HI``     RW      0         bits 20:0 hold leaf profile bits 52:32
0x0200 + i         ``LEAF_WORD_A``      RW      0         leaf state word A
0x0300 + i         ``LEAF_WORD_B``      RW      0         leaf state word B
0x0400 + 8*s + f   subscriber ``s``     RW      0         node fields, below (``s`` < ``SUBSCRIBERS``, ``f`` < 5)
0x0500 + 8*k + f   class ``k``          RW      0         node fields, below (``k`` < 4, ``f`` < 5)
0x0540 + f         port node            RW      0         node fields, below (``f`` < 5)
0x0600 + w         ``HELD``             R       0         bit ``j`` is set while leaf ``32*w + j`` is held (``w`` < 8)
0x0608 + w         ``AWAIT``            R       0         bit ``j`` is set while leaf ``32*w + j`` waits for its retry
0x0700             ``CHECK_INTERVAL``   RW      256       bits 15:0, least cycles between scanner sweeps
=================  ===================  ======  ========  ================================================

Node fields ``f`` of an upper node:

====  ========================================================================
f     contents
====  ========================================================================
0     bits 11:0 committed rate code, bits 27:16 excess rate code
1     bits 7:0 committed burst, bits 15:8 excess burst, bits 17:16 class
      (subscribers only)
2     committed credit, 20 bits two's complement, read sign-extended to 32
      bits, written from bits 19:0
3     excess credit, as field 2
4     timestamp, bits 19:0
====  ========================================================================

Leaf profile (64 bits):

=======  ============================================
bits     field
=======  ============================================
11:0     committed rate code
23:12    excess rate code
31:24    committed burst
39:32    excess burst
47:40    framing adjustment, signed bytes
52:48    subscriber index (taken modulo ``SUBSCRIBERS``)
63:53    zero, never written
=======  ============================================

Leaf state words:

=======  ===========  ===============================================
word     bits         field
=======  ===========  ===============================================
A        31:16        committed credit, integer bytes (credit bits 19:4)
A        15:0         excess credit, integer bytes (credit bits 19:4)
B        31:12        timestamp
B        11:8         committed credit fraction (credit bits 3:0)
B        7:4          excess credit fraction (credit bits 3:0)
B        3:0          0 after every update, set only by a register write
=======  ===========  ===============================================

A write of word A keeps word B, and a write of word B keeps word A. A write
of a leaf profile half leaves the other half as it was. A write of a rate,
burst or credit field changes no other field of the node.

Aging rewrites word A, word B and node fields 2 to 4 in slots that the pins
do not show, with the same credits refilled to a later time. A read of those
gives a value that a checker can predict only while ``AGE_INTERVAL`` is 0.

Where requests meet
-------------------

Every operation of a partition (descriptor, register access, aging, check)
takes effect completely, and in the order of the slots that they occupy, as
if it were alone. Each kind of state is read and written at one pipeline
stage, or behaves so through forwarding, and so the slots set the order.
Where two requests both come from the ``clk`` domain, the RTL fixes their
order. A register access crosses from ``mclk``, and the cycle in which it
reaches a partition or a counter is not seen at the pins. Its order against
traffic is therefore free, but it always falls between two operations and
never inside one.

Inside a partition
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - descriptors on one leaf or node, at any distance, back to back
       included
     - Each sees every update of the ones before it.
   * - a register write against descriptors on the same leaf or node
     - The order is free. Each descriptor sees the whole old or the whole new
       value, and once one sees the new value every later one does.
   * - a register read of leaf or node state against a descriptor
     - The read returns the state after every operation in an earlier slot
       and none in a later one.
   * - a read of ``HELD`` or ``AWAIT`` against descriptors and checks
     - As a read of leaf state. The bits show the hold state that each
       earlier descriptor and check left.
   * - a profile changed by two writes (``LEAF_PROF_LO`` and
       ``LEAF_PROF_HI``, or fields 0 and 1 of a node)
     - A descriptor between the two writes uses the half-changed profile.
       The leaf's traffic must be stopped when that matters.
   * - a check against a descriptor on the same leaf
     - Slot order. A check changes only the hold state, from HELD to AWAIT
       with a release record.
   * - aging against a descriptor
     - Slot order. While the node's rates and bursts stay the same, aging
       changes no later result. A rate or burst written since then applies
       from the node's last operation, which can be aging.
   * - a register access, aging and a check waiting for the same free slot
     - The access goes first, then aging, then the check, unless the slot
       was freed for a starved check.
   * - a register access that finds no free slot
     - It lowers ``desc_ready`` once, as "Slots and desc_ready" describes,
       and takes the slot that this frees. After 32 cycles it also takes a
       slot freed for a starved check.
   * - a check once the checks of its sweep have waited 4,095 cycles
     - It lowers ``desc_ready`` once in the same way, and takes the slot that
       this frees unless a register access has waited 32 cycles by then.
   * - eight pending aging ticks and a starved check
     - The slots are asked for aging and for the check in turn, after any
       register access that has waited 32 cycles. A waiting register access
       takes a slot asked for aging, and the check has the next turn.
   * - a write of ``CHECK_INTERVAL`` during a sweep
     - The running sweep goes on, and the new interval decides when the next
       one starts.

OAM counters
~~~~~~~~~~~~

Each port has its own frame and byte counter memories with their own read,
add and write pipeline, fed from the port's result register in the output
stage. The strip takes a register access only in a cycle in which no counted
result is waiting, and a result that reaches the strip in that cycle waits
behind the access. We call that cycle the access's split. It lies between the
request and the acknowledge, and the pins do not show it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - eligible results of one leaf in consecutive cycles
     - Each is counted.
   * - results of two ports of one strip in the same cycle
     - Both are counted, since each port has its own memories.
   * - a counter read against results of its leaf
     - The read returns the count of every eligible result at the east pins
       before the split and of none after it.
   * - a counter write against results of its leaf
     - The written value replaces the results before the split. The result
       in the split's cycle and every later one are added to it.
   * - a counter access while a counted result arrives in every cycle
     - After 32 cycles the core reads ``CHECK_INTERVAL`` of the same port,
       which costs that port one slot. The counter access is taken in the gap
       that this leaves in the results, and the read's reply is dropped.
   * - a read of the frame and then the byte counter of one leaf
     - The byte read returns the byte count at the frame read's split, so the
       pair agrees whatever results come between the two reads, and a second
       byte read returns the same value. Release 1.1 had no capture, and
       there results between the two reads made the pair disagree.
   * - results of the leaf in the three cycles before the frame read's split,
       in its cycle and in the three after it
     - The results before the split are in both counts of the pair, also
       those still in the add pipeline. The result in the split's cycle and
       every later one are in neither.
   * - a write of either counter of the leaf between the two reads
     - The capture is released at the write's split, and the byte read
       returns the live count. After a byte counter write that is the
       written value and the results after it.
   * - a byte read or counter write of another leaf of the port, or any
       counter access of another port, between the two reads
     - The capture stays, and the other access has the outcome given for it
       above.
   * - a frame read of another leaf of the port between the two reads
     - It replaces the capture, and the byte read returns the live count.
   * - a core reset between the two reads
     - The capture is released. The byte read, the first access after the
       reset, returns the count since initialisation.
   * - a core reset during the frame read
     - Either outcome can occur. The read is answered from before the reset,
       and the reset released its capture, so the next byte read returns the
       live count since initialisation and the pair does not agree. Or the
       read is carried out after initialisation with a capture of its own,
       and the next byte read returns that capture.
   * - a core reset during the byte read
     - It is answered from before the reset with the captured value, or
       carried out after initialisation with the live count.
   * - a management reset between the two reads
     - The capture stays. The byte read, the first access after the reset,
       returns it.
   * - a management reset during the byte read
     - The capture stays. An abandoned byte read returns nothing, and one
       that ``reg_req`` held high is launched again and returns the
       captured value.
   * - a management reset during the frame read
     - If ``reg_req`` is held high, the read is launched again after the
       release and takes the capture at its new split. An abandoned frame
       read may or may not have taken its capture, so the next byte read
       returns either the byte count at the abandoned read's split, or what
       the capture held before gives (the captured value if it held the same
       leaf, the live count otherwise).
   * - a counter access in mbist
     - It takes no capture, its read data is not determined and a write is
       lost. The hold of memory BIST has already released the capture that
       the port held before.
   * - a frame read whose first stage, the cycle after its split, falls in
       the strip's hold, its last two cycles included
     - As a counter access in mbist. It takes no capture, also where its
       reply comes after the hold, so the next byte read of the leaf returns
       the live count.
   * - a frame read whose first stage falls in the first cycle after the
       hold
     - It takes its capture, as in func.
   * - the first counter access after a reset ends
     - After a core reset no port holds a capture, so byte reads return the
       live count until the port's next frame read. After a management
       reset every port keeps the capture that it held.

Time base and aging
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a ``TIME`` write against descriptors
     - The order is free. A descriptor taken before the write's cycle has the
       old time base, and one taken after it counts from the written value.
       ``TIME`` is written with traffic stopped.
   * - a ``TIME`` read
     - It returns the time base of one cycle between request and
       acknowledge.
   * - an ``AGE_INTERVAL`` write in the cycle of a tick
     - That tick is dropped. The next one comes the written number of cycles
       after the write, or never for 0.
   * - an aging tick while 15 are pending at a partition
     - The tick is dropped.

Register port and resets
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - any access after a core reset
     - It waits until initialisation is done and is then carried out.
   * - a core reset during an access that has no ``reg_ack`` yet
     - The access is carried out again after initialisation and acknowledged
       then. If the front end had already seen it done, it is acknowledged
       with its result from before the reset instead, and a write made then
       is undone by the reset.
   * - a management reset during an access
     - ``reg_ack`` falls and the access is abandoned. A write may or may not
       have taken effect. The block finishes the access inside and gives no
       acknowledge for it.
   * - the first access after a management reset
     - It is answered with its own data and is launched no earlier than three
       ``mclk`` cycles after the release.
   * - ``reg_req`` held high across a management reset
     - The request is launched again after the release, as a new access.
   * - ``reg_req`` lowered before ``reg_ack`` (a protocol error)
     - An access that the front end has launched is still carried out, and
       ``reg_ack`` then rises for one cycle, or answers the next request if
       ``reg_req`` is high again by then. One that it has not launched yet
       (see "Register port") is dropped and gets no ``reg_ack``.
   * - a core reset during traffic
     - Descriptors and operations in flight are dropped without results, and
       ``desc_ready`` falls at once.
   * - a management reset during traffic
     - Traffic and core state are untouched.

Memory BIST
~~~~~~~~~~~

While the engines own the memories, every functional memory enable is held
low. We call ``r`` the cycle at whose end ``bist_mode`` is first sampled
high, and ``f`` the cycle at whose end it is first sampled low. The OAM
strips hold their memories in cycles ``r + 2`` to ``f + 4``, which includes
the cycle before ``BIST_EN`` rises and the cycle after it falls. A partition
does the same, except that its hold starts up to four cycles later when its
clock was stopped at the rise. Descriptors are still taken in mbist.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - descriptors taken in mbist, or in the cycles around a change of
       ``bist_mode``
     - Each gets its record 10 cycles later. A descriptor taken in cycle
       ``a`` uses its partition's memories in cycles ``a + 2`` to ``a + 8``
       and its port's counters in cycles ``a + 12`` (read) and ``a + 14``
       (write). The record fields and the state left by descriptors taken in
       cycles ``r - 6`` to ``f + 2`` are therefore not determined. Whether
       eligible results of descriptors taken in cycles ``r - 12`` to
       ``f + 2`` are counted is not determined either (from ``r - 13`` where
       a counter access delays a result by a cycle).
   * - traffic during the test
     - ``bist_done`` and ``bist_fail`` are the same as without it.
   * - a partition register access in mbist
     - It waits until ``bist_mode`` has fallen and is then carried out.
   * - a counter access in mbist
     - It is acknowledged, but its read data is not determined and a write is
       lost. A frame counter read there takes no capture, nor does one whose
       first stage falls in the hold after ``bist_mode`` has fallen ("OAM
       counters" under "Where requests meet").
   * - a top register access in mbist
     - As in func.
   * - a second rise of ``bist_start``
     - It is ignored while the test runs, and after it is done as long as
       ``bist_mode`` stays high.
   * - a fall of ``bist_mode`` during the test
     - The test stops, and the memories keep what it last wrote.
   * - a core reset during the test
     - The test stops. A ``bist_start`` held high is not taken again, so it
       must fall and rise once more.
   * - a core reset while ``bist_mode`` is high
     - Initialisation does not clear the memories, which the engines hold,
       apart from the words that it writes before the synchronizers have
       seen ``bist_mode`` again. A core reset in func must follow before
       traffic.

Not determined by the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

These follow from the clock crossing or from the memories' BIST mode, and a
checker must accept every outcome that the tables above allow:

- the slot of a register access against the descriptors, aging and checks
  of its port, and the split of a counter access against the results of its
  port,
- whether a write abandoned by a management reset took effect, and whether
  a frame counter read abandoned by it took its capture,
- whether an access caught by a core reset is acknowledged from before the
  reset or carried out again after initialisation,
- the record fields and the state left by descriptors taken in cycles
  ``r - 6`` to ``f + 2`` around memory BIST, and whether eligible results of
  descriptors taken in cycles ``r - 12`` to ``f + 2`` are counted ("Memory
  BIST"),
- the values of aged state (word A, word B, node fields 2 to 4) while aging
  runs.
