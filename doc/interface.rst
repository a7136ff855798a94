Skikda-SHP interface
====================

This note gives what is seen at the pins and registers of ``shaper_top`` and
of its partition ``shaper_port``. It is written so that the block can be
verified from it. The function behind the ports is in the Skikda-SHP specification, and
the numbers that verification needs are
given once, here or there.

Cycles are counted on ``clk``. A transfer on a valid and ready pair happens
in a cycle in which both are high at the rising edge that ends it.

Top ports
---------

Per-port buses are packed vectors: port ``p`` of a field of width ``w`` is in
bits ``[w*p+w-1 : w*p]``.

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

Input delay 3.6 ns, output delay 4.0 ns, both against ``clk``. A descriptor
offered while ``desc_ready`` is low is not taken and must be offered again;
it may be changed or withdrawn.

Result interface (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===============================================================
signal                 dir    meaning
=====================  =====  ===============================================================
``res_valid[3:0]``     out    a record is present on port ``p`` in this cycle
``res_kind[3:0]``      out    0 for a descriptor's result, 1 for a release record
``res_index[31:0]``    out    leaf index, 8 bits a port
``res_level[7:0]``     out    2 bits a port: highest level in deficit (see below)
``res_color[3:0]``     out    0 green, 1 yellow (eligible frames only, else 0)
``res_held[3:0]``      out    1 when the frame was refused and must be presented again
=====================  =====  ===============================================================

Output delay 4.0 ns. There is no back-pressure. Every field comes straight
from a register and is 0 in a cycle in which ``res_valid`` is low.

Result record
^^^^^^^^^^^^^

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

Latency is exactly 10 cycles for every descriptor: a descriptor taken in
cycle ``a`` has its result at the east pins in cycle ``a + 10``. A descriptor
is never dropped, except by a core reset. Results of one port leave in the
order in which the descriptors were taken, and a release record takes the
place of a result in the stream in the same way.

Register port (north edge, ``mclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  ============================================
signal                  dir    meaning
======================  =====  ============================================
``reg_req``             in     access request, four-phase handshake
``reg_write``           in     1 write, 0 read
``reg_addr[15:0]``      in     register address (32-bit registers)
``reg_wdata[31:0]``     in     write data
``reg_ack``             out    access done; ``reg_rdata`` valid while high
``reg_rdata[31:0]``     out    read data (0 for a write)
======================  =====  ============================================

Input and output delays are 10 ns against ``mclk`` (20 ns). The handshake
is: ``reg_req`` rises with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable; ``reg_ack`` rises with ``reg_rdata`` when the access is done;
``reg_req`` falls; then ``reg_ack`` falls. The master holds address and data
stable while ``reg_req`` is high and raises a new request only after it has
seen ``reg_ack`` low. One access is in progress at a time.

Clock, reset and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ============================================================
signal               dir    meaning
===================  =====  ============================================================
``clk``              in     core clock, 133 MHz (7.5 ns)
``rst_n``            in     core reset, asserted low asynchronously
``mclk``             in     management clock, 50 MHz (20 ns), asynchronous to ``clk``
``mrst_n``           in     management reset, asserted low asynchronously
``test_mode``        in     static; 1 in scan test
``scan_en``          in     scan enable
``scan_in[4:0]``     in     scan chain inputs
``scan_out[4:0]``    out    scan chain outputs
``bist_mode``        in     static; 1 in memory BIST mode
``bist_start``       in     starts the March test of every SRAM (level, ``clk``)
``bist_done``        out    every engine has finished
``bist_fail``        out    some engine has found a fault (valid with ``bist_done``)
===================  =====  ============================================================

Ports are driven by ``sg13g2_buf_4`` and loaded with 20 fF in the constraints.

Modes
^^^^^

=========  =============  ===========  =============  ===============================
mode       ``test_mode``  ``scan_en``  ``bist_mode``  clocks
=========  =============  ===========  =============  ===============================
func       0              0            0              ``clk`` 7.5 ns, ``mclk`` 20 ns
mbist      0              0            1              ``clk`` 7.5 ns, ``mclk`` 20 ns
shift      1              1            0              both 50 ns (scan clock)
=========  =============  ===========  =============  ===============================

Partition ports
---------------

``shaper_port`` is placed four times. Every input goes straight to a
flip-flop and every output comes straight from one, except ``clk``,
``rst_n``, the static test pins and the scan chains.

==================  =====  ========  ===============================================
signal              dir    edge      meaning
==================  =====  ========  ===============================================
``clk``             in     west      core clock, gated at the top's root
``rst_n``           in     west      core reset from the top's synchronizer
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
``time_now[19:0]``  in     north     time base, Gray code
``time_age``        in     north     one aging tick (one-cycle pulse)
``busy``            out    north     the partition has work; keeps its clock on
``test_mode``       in     north
``scan_en``         in     north
``scan_in[3:0]``    in     north
``scan_out[3:0]``   out    north
``bist_mode``       in     north
``bist_start``      in     north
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
register (P7) feeds the top's output register (T2). So a descriptor taken at
the top pins in cycle ``a`` is in the partition's P0 register in cycle
``a + 2``, in its P7 register in cycle ``a + 9`` and at the top's east pins
in cycle ``a + 10``.

``res_len`` carries the descriptor's ``desc_len`` beside every eligible
result and is 0 otherwise.

Configuration bus
~~~~~~~~~~~~~~~~~

Register accesses reach a partition over the ``cfg_*`` bus, eight bits each
way. A request is seven consecutive beats with ``cfg_valid`` high:

=====  ====================================
beat   ``cfg_data``
=====  ====================================
0      bit 0: 1 write, 0 read; bits 7:1 zero
1      local address bits 12:8 (bits 7:5 zero)
2      local address bits 7:0
3      write data 31:24
4      write data 23:16
5      write data 15:8
6      write data 7:0
=====  ====================================

A read also sends all seven beats, with zero in beats 3 to 6. The reply is four consecutive beats with
``cfg_rvalid`` high, read data 31:24 first. A write's reply carries zero.
The top has at most one request outstanding in all four partitions, and
sends the next request only after the whole reply of the last one has
arrived.

Slots and desc_ready
~~~~~~~~~~~~~~~~~~~~

A partition runs one operation a cycle through its pipeline. The P0 slot of a
cycle goes, in this order of priority, to a descriptor, a register access, an
aging operation, and a scanner check. ``desc_ready`` at the top pins is high
in every cycle except:

- from the assertion of the core reset until 256 cycles after the
  initialisation of the port's memories has started (see the specification),
- one cycle when a register access to that port has waited 32 cycles for a
  free slot,
- one cycle when eight aging ticks of that port are pending.

A low ``desc_ready`` gives exactly one free slot, so a waiting register
access or aging operation is then carried out. A queue manager that offers
a descriptor in every cycle loses no slot to aging until it has kept the port
full for more than about 14,000 cycles at the default aging interval.

Register map
------------

Addresses select 32-bit registers. Bits not listed read as 0 and are ignored
on write. An address that is not listed reads as 0, and a write to it is
ignored. Reset values are 0 unless given.

Address decode
~~~~~~~~~~~~~~

==================  ===================================================
``reg_addr``        space
==================  ===================================================
``0x0000-0x3FFF``   top registers
``0x4000-0x7FFF``   OAM counters: bits 10:9 port, bit 8 kind, bits 7:0 leaf
``0x8000-0xFFFF``   partition: bits 14:13 port, bits 12:0 local address
==================  ===================================================

Top registers
~~~~~~~~~~~~~

=========  ================  ======  ==========  ===========================================
address    name              access  reset       contents
=========  ================  ======  ==========  ===========================================
0x0000     ``ID``            R       0x53485001  block identifier
0x0001     ``TIME``          RW      0           time base, core cycles; a write presets it
0x0002     ``AGE_INTERVAL``  RW      1800        bits 15:0, cycles between aging ticks; 0 stops aging
0x0003     ``STATUS``        R       0           bit 0: initialisation of every port is done
=========  ================  ======  ==========  ===========================================

OAM counters
~~~~~~~~~~~~

``0x4000 + 0x200*p + 0x000 + i`` is the frame counter and
``0x4000 + 0x200*p + 0x100 + i`` the byte counter of leaf ``i`` of port
``p``. Both are 32 bits, wrap at 2^32, and are written by a register write.
Every eligible result of port ``p`` at the east pins adds 1 to the frame
counter and ``desc_len`` to the byte counter of its leaf. Refused frames and
release records are not counted.

Partition registers (local address)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===================  ======  ========  ================================================
local address      name                 access  reset     contents
=================  ===================  ======  ========  ================================================
0x0000 + i         ``LEAF_PROF_LO``     RW      0         leaf profile bits 31:0
0x0100 + i         ``LEAF_PROF_HI``     RW      0         leaf profile bits 63:32
0x0200 + i         ``LEAF_WORD_A``      RW      0         leaf state word A
0x0300 + i         ``LEAF_WORD_B``      RW      0         leaf state word B
0x0400 + 8*s + f   subscriber ``s``     RW      0         node fields, below (``s`` < ``SUBSCRIBERS``)
0x0500 + 8*k + f   class ``k``          RW      0         node fields, below (``k`` < 4)
0x0540 + f         port node            RW      0         node fields, below
0x0600 + w         ``HELD``             R       0         bit ``j``: leaf ``32*w + j`` is held (``w`` < 8)
0x0608 + w         ``AWAIT``            R       0         bit ``j``: leaf ``32*w + j`` waits for its retry
0x0700             ``CHECK_INTERVAL``   RW      256       bits 15:0, least cycles between scanner sweeps
=================  ===================  ======  ========  ================================================

Node fields ``f`` of an upper node:

====  ========================================================================
f     contents
====  ========================================================================
0     bits 11:0 committed rate code, bits 27:16 excess rate code
1     bits 7:0 committed burst, bits 15:8 excess burst, bits 17:16 class
      (subscribers only)
2     committed credit, 20 bits two's complement, sign-extended to 32 bits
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
63:53    zero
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
B        3:0          zero after every update; a register write stores them
=======  ===========  ===============================================

Where requests meet
-------------------

Every operation of a partition (descriptor, register access, aging, check)
takes effect completely, and in the order of the slots that they occupy, as
if it were alone. The cases below follow from that rule.

=====================================================  =========================================================
case                                                   outcome
=====================================================  =========================================================
descriptors on one leaf at any distance, including     each sees every update of the ones before it
back to back
a register write against a descriptor on the same      the one in the earlier slot acts first; the slot of a
leaf or node                                           register access is not known outside, so the order is free
a register read of leaf or node state against a        the value after every operation in earlier slots
descriptor
a check against a descriptor on the same leaf          in slot order; a check writes no credit
aging against a descriptor                             in slot order; aging changes no later result
a counter read against an update                       the count of every eligible result that reached the east
                                                       pins before the read was carried out; the order within the
                                                       access's time is free
a counter write against an update                      as a read; an update in the same cycle is kept
a register access that waits for a slot                carried out within 40 cycles of reaching the partition
a core reset during a register access                  the access is carried out after initialisation
a management reset during a register access            the access is abandoned; a write may or may not have taken
                                                       effect; the next access is answered with its own data
=====================================================  =========================================================
