Skikda-SHP specification
========================

Skikda-SHP is the egress traffic shaper of a 4x10GbE carrier access switch,
built on IHP SG13G2 with a 133 MHz core clock. For each frame that the queue
manager wants to send, it decides whether the frame may go now, and in which
color, from token buckets at four levels of a shaping tree. One port
partition, ``shaper_port``, is hardened once and placed four times under the
top, ``shaper_top``. The pins and registers are given in the Skikda-SHP
interface note, and the floorplan in the Skikda-SHP floorplan note.

Shaping tree
------------

Each port has 256 leaf queues, ``SUBSCRIBERS`` subscriber nodes, 4 class
nodes and one port node. A leaf's profile names its subscriber, and a
subscriber's profile names its class. ``SUBSCRIBERS`` is a parameter of
``shaper_port`` between 8 and 32. The plan takes 16, and the value kept after
the first synthesis is given under "Size".

Every node has two token buckets, committed (C) and excess (E). Each bucket
has a rate code, a burst and a credit, and the node has one timestamp for
both.

Number formats
~~~~~~~~~~~~~~

- A credit is a 20-bit two's complement number in units of 1/16 byte, so it
  spans -32,768 to +32,767.9375 bytes.
- A burst is 8 bits in units of 128 bytes. As a credit bound it is
  ``burst * 2048`` (at most 522,240, or 32,640 bytes).
- A rate code is 12 bits: mantissa ``m`` in bits 7:0 and exponent ``e`` in
  bits 11:8. The rate is ``m * 2^e / 2^15`` credit units per cycle, which
  spans 0 to 255 units (15.9 bytes) per cycle, or 17 Gb/s at 133.33 MHz. The
  smallest step at exponent 0 is 1/32768 unit per cycle, about 2 kb/s, so
  64 kb/s is coded as ``m = 32, e = 0`` (within 3%).
- A timestamp is 20 bits of core cycles.
- The framing adjustment is a signed byte.

Time
~~~~

The top keeps a 32-bit time base that counts core cycles and can be preset
through the ``TIME`` register. Every operation has a time ``t``, the low 20
bits of the time base:

- for a descriptor, the value of the time base in the cycle in which the
  descriptor was taken at the west pins;
- for any other operation, the value of the time base two cycles before the
  cycle in which the operation is in the partition's P0 register. This is the
  same rule, because a descriptor reaches P0 two cycles after it is taken.

Since the result of an operation leaves the east pins 10 cycles after that
cycle, the time of every operation that has a record is the time base ten
cycles before the record.

Refill
~~~~~~

A bucket's refill from time ``t0`` (the node's timestamp) to ``t`` is the
difference of a cumulative credit:

.. code-block:: text

   P(t)   = floor(m * t * 2^e / 2^15)          t in 0 .. 2^20 - 1
   R      = P(t) - P(t0)                        if t >= t0
   R      = P(t) - P(t0) + m * 2^(e + 5)        if t <  t0

``m * 2^(e+5)`` is exactly the credit of one whole timestamp period, so the
refills of any chain of updates add up to the refill of the whole time, with
no remainder lost. We chose this over ``rate * elapsed`` because a node that
is updated every few cycles at a low rate would otherwise lose its whole
refill to the fraction bits. The product is 8 x 20 bits and the shift is at
most 15 places, so each bucket needs two small products (one for ``t``, one
for ``t0``).

The refilled credit is ``C1 = min(C + R, B)``, where ``B`` is the bucket's
credit bound. A credit above a newly lowered bound therefore drops to it at
the next refill. Because the bound is applied to a sum of non-negative
refills, refilling in steps gives the same credit as refilling once.

Aging (below) keeps ``t - t0`` below 2^20 for every node, so a timestamp is
never more than one period old.

Decision
~~~~~~~~

A descriptor (leaf ``L``, length ``len``, retry flag) is evaluated as
follows, with ``t`` its time.

1. The adjusted length is ``A = max(0, len + adj(L))``, at most 16,510
   bytes, and the debit is ``D = 16 * A`` credit units.
2. The path is leaf ``L``, its subscriber ``s = sub(L) mod SUBSCRIBERS``, the
   subscriber's class ``k``, and the port node. Every node on the path
   refills both buckets to ``t``, giving ``C1`` and ``E1``.
3. A node is in deficit when ``C1 < 0`` and ``E1 < 0``.
4. The leaf's hold state (below) decides whether the leaf may send. The frame
   is eligible when the leaf may send and no node on the path is in deficit.
5. If eligible, every node on the path is debited: ``C2 = C1 - D`` if
   ``C1 >= 0``, else ``E2 = E1 - D``. The frame is green when every node
   debited its committed bucket, else yellow.
6. If refused, nothing is debited and the leaf becomes held. The result gives
   the highest level in deficit (3 port, 2 class, 1 subscriber, 0 leaf or
   none).
7. In both cases every node on the path writes back its credits and takes
   ``t`` as its timestamp.

Because a node is debited only when it is not in deficit, no credit falls
below ``-D`` of one frame, which is -264,160 units. No credit wraps in any
sequence of operations.

Hold state
~~~~~~~~~~

Every leaf has a hold state, ``OPEN``, ``HELD`` or ``AWAIT``, in two bits
(``HELD`` and ``AWAIT`` registers). It starts as ``OPEN``.

=========  ===========================================  ===========================
state      descriptor                                    check that finds no deficit
=========  ===========================================  ===========================
OPEN       evaluated; refused makes it HELD               no effect
HELD       refused (level as computed); stays HELD        becomes AWAIT, release record
AWAIT      without retry: refused, stays AWAIT;           no effect
           with retry: evaluated as in OPEN
=========  ===========================================  ===========================

A refused descriptor in ``HELD`` or ``AWAIT`` still refills and writes back
its path as in step 7. The ``AWAIT`` state keeps a leaf's frames in order:
descriptors that the queue manager sent before it saw the release are
refused, until the frame that it marks with ``desc_retry`` (the first frame
presented after the release) arrives. ``desc_retry`` on a leaf that is
``OPEN`` or ``HELD`` has no effect.

Checks and the scanner
~~~~~~~~~~~~~~~~~~~~~~

A check is an operation on one leaf that refills every node on its path in
its own arithmetic, as a descriptor would, and writes nothing back. If the
leaf is ``HELD`` and no node on the path is in deficit, the leaf becomes
``AWAIT`` and the result port carries a release record for it in the check's
slot. A check of a leaf that is ``OPEN`` or ``AWAIT``, or that still finds a
deficit, has no effect and leaves no record.

The scanner runs sweeps. A sweep starts when none is running, some leaf is
``HELD`` and at least ``CHECK_INTERVAL`` cycles have passed since the last
sweep started. It walks the leaves from 0 to 255, one leaf a cycle. At a leaf
that is ``HELD`` it waits until it gets a slot, sends a check, and moves on.
A leaf is therefore checked at most once per sweep. A sweep visits leaf 0 in
the cycle after its start, and the next one starts at the earliest in the
cycle after leaf 255, so sweeps start at least ``CHECK_INTERVAL`` and at
least 257 cycles apart.

A check takes a free slot, one that no descriptor, register access or aging
operation takes. A 12-bit counter adds up the cycles in which the checks of a
sweep wait without a slot, and it restarts with each sweep. Once it has
reached 4,095, every check of that sweep that waits asks for a forced slot,
and we call such a check starved. The partition then lowers ``desc_ready``
for one cycle, as it does for a register access that has waited 32 cycles
and for eight pending aging ticks. It asks for one such slot at a time, in
this order:

- for a register access that has waited 32 cycles first,
- for aging and for a starved check in turn while both wait, and for either
  alone otherwise.

The slot asked for a starved check goes to that check, unless a register
access has waited 32 cycles by then. Any other slot that no descriptor takes
goes to a waiting register access, then to aging, then to a check. A
register access can therefore take a slot asked for aging, and that slot
still counts as aging's turn. A queue manager that keeps the port full loses
no slot to checks until the checks of a sweep have waited 4,095 cycles, and
each held leaf that the sweep reaches after that is checked at most 14
cycles later.

Aging
~~~~~

The top counts ``AGE_INTERVAL`` cycles (1,800 after reset) and then sends
every partition one aging tick. A partition keeps up to 15 pending ticks in a
counter, and each aging operation uses one. Aging operations visit, in turn,
leaves 0 to 255, subscribers 0 to ``SUBSCRIBERS - 1``, classes 0 to 3 and
the port node, and then start again. An aging operation refills both buckets
of its node to its time and writes them back with its time as timestamp. It
writes no hold state and leaves no record.

Aging outranks checks for a free slot, so a port full of held leaves can't
stop it. When eight ticks are pending the partition lowers ``desc_ready``
for one cycle to make a slot, in turn with a starved check ("Checks and the
scanner"). The aging operation then starts at most 19 cycles later. In the
worst case the slot asked for in the first of those cycles goes to a starved
check, the next one, asked for aging, to a register access that waits, and
the third to the check again, so aging takes the fourth, 4 + 3 x 5 cycles
later. An aging operation therefore trails its tick by at most seven
intervals and 19 cycles. That is less than the eight intervals of delay that
the range below allows for, both at 1,800 cycles and at the in-service limit
of 3,400.

With 277 nodes at 1,800 cycles, a round takes 498,600 cycles. With at most
14,400 more cycles of delay, every timestamp is less than 2^19 + 2^14 cycles
old, which is inside the 2^20 range with room to spare. A larger
``AGE_INTERVAL`` than 1,800 gives less margin. The register allows up to
65,535 for tests, and 0 stops aging (also for tests). In service it must
stay at or below 3,400. With 32 subscribers a round has 293 nodes, and with
eight more ticks pending a larger interval lets a timestamp go out of range,
after which refills are wrong.

A write of ``TIME`` moves the time of every later operation, while stored
timestamps stay. Refills after it count from those timestamps modulo 2^20, so
a preset adds or removes refill by the distance moved. ``TIME`` is written at
start-up or in tests, with traffic stopped.

Ordering
~~~~~~~~

Every operation of a partition takes effect completely, and in slot order, as
if it were alone. The pipeline below meets this with bypasses; the reference
model simply runs operations one after the other.

Register accesses
~~~~~~~~~~~~~~~~~

A register access to a partition occupies one slot. A write of a leaf profile
half uses the SRAM's bit mask, so the other half is kept. Writes of word A,
word B and node fields set the state directly, and later operations refill
from it. A write of a node's rate or burst does not refill the node first;
the next operation refills from the old timestamp at the new rate.

Pipeline
--------

Every operation passes the same registers, so the latency from the west pins
to the east pins is 10 cycles for all descriptors. The requirements allow 11;
the eleventh is held in reserve.

=====  ===========  =================================================================
stage  level        work
=====  ===========  =================================================================
T1     top, west    input register
P0     partition    input register, slot choice, index compares, word B and profile
                    read address, first half of the time decode
P1     partition    profile and word B read, data registered at the SRAM pins, rest
                    of the time decode, leaf bypass selects
P2     partition    adjusted length, subscriber and class index and profiles,
                    elapsed time per level, word A read address
P3     partition    refill products, word A data registered
P4     partition    refill shifts and sums, node credits into operand registers,
                    precomputed bound - refill, node selects
P5     partition    hold state, path decision and bucket arithmetic at every level
P6     partition    node credit write, word A and word B write-back, result fields
P7     partition    result register
T2     top, east    output register, OAM counter tap
=====  ===========  =================================================================

Word B is read at the end of P0 and word A at the end of P2; both are written
at the end of P6. A later operation on the same leaf therefore reads a stale
word A at distances 1 to 3 and a word being written at distance 4, and a
stale or conflicting word B at distances 1 to 6. The partition keeps the last
six words written, with their leaf, and a later operation takes the youngest
match over its SRAM data. A two-port macro has no read-during-write
protection, so a read of the address being written in the same cycle is
discarded and the bypass used.

Every compare that selects a bypass or a node is made and registered at least
one stage before its use. At P5 each level holds only its operand mux with a
registered one-hot select, the refilled credit against the bound, the sign
tests for the path decision and the final selects. The decision is registered
at the end of P5, and the node credits are chosen from that register and
written at the end of P6, so the combined eligibility drives a few flops and
not every node. An operation reads its node credits into operand registers at
P4. The two writes still in flight at that point (one and two slots ahead) are
forwarded from the P6 register and from a last-write register. A descriptor is
taken every cycle, also for one leaf back to back, so the queue manager needs
no spacing rule.

Upper-node profiles are read at P2 and written by register accesses at P2.
Upper-node credits and timestamps are read at P4 with the forwarding above and
written at P6. Leaf profiles are read and written at P0. Hold states are read
and written at P5, where the path decision needs them. With the forwarding,
each kind of state behaves as if it were read and written at one stage, which
gives slot order. Assertions in the RTL compare every forwarded operand with
the value that a stage-by-stage machine would read.

OAM counters
~~~~~~~~~~~~

Each port has a frame and a byte counter per leaf, in two SRAMs of the top
that the port's result tap feeds. Every eligible result adds 1 and its length
through a read, add and write pipeline, which forwards the two writes still in
flight, so results of one leaf in consecutive cycles are all counted. A
register access to a counter enters that pipeline in a cycle in which no
counted result waits, and that cycle is the access's split.

Each port also has a pair capture. A frame counter read takes the byte
count of its leaf at the same split, with the forwarding, and byte counter
reads of that leaf return it, so the frame read and the byte reads after it
give one sample. The next frame counter read of the port replaces the
capture. A write of either counter of the leaf, a core reset and memory BIST
release it, and a management reset leaves it. Each case is listed in the
Skikda-SHP interface note ("OAM counters" under "Where requests meet").

Size
----

The plan estimated 17,000 cells for a partition and 12,000 for the top.
``SUBSCRIBERS`` is the main size control; the first synthesis figures and the
chosen value are recorded in the run records.

Clocks, resets and modes
------------------------

===========  ==========  =============  =================================================
clock        port        period         use
===========  ==========  =============  =================================================
``clk``      ``clk``     7.5 ns         core, both levels
``mclk``     ``mclk``    20 ns          register port front end, top only
===========  ==========  =============  =================================================

In scan shift both clock ports carry the 20 MHz (50 ns) tester clock. Setup
uncertainty is 240 ps and hold uncertainty 50 ps in every mode. Timing is
signed off at slow (1.08 V, 125 C) with 5% OCV, and hold also at fast.

Resets
~~~~~~

``rst_n`` and ``mrst_n`` are asserted asynchronously and released through
two-flop synchronizers at the top. ``test_mode`` holds both internal resets
inactive, but the synchronizers are on the scan chains and cleared by the
pins, so both pins must be high in shift.

A core reset alone:

- drops the descriptors and operations in flight without results,
- holds ``desc_ready`` low from its assertion,
- after its release, writes every leaf profile, word A, word B and OAM counter
  word to 0 over 256 cycles, then raises ``desc_ready``. Upper nodes, hold
  states, the scanner, the aging counter, ``CHECK_INTERVAL``,
  ``AGE_INTERVAL`` and the time base return to their reset values at once,
  and every port's pair capture is released,
- leaves the register port front end alone. An access that was waiting is
  carried out after initialisation, and ``STATUS`` bit 0 reads 1 from then on.

A management reset alone returns the register port front end to idle and
leaves traffic and all core state, the pair captures included, untouched:

- ``reg_ack`` falls, and the access in progress is abandoned,
- the front end keeps its request to the core low for at least three
  ``mclk`` cycles and raises a new one only when it sees the core's done
  signal low, so an acknowledge from before the reset never answers a new
  access,
- the address, write flag and data registers that cross to the core have no
  reset. They change only when the request that they go with is low and the
  core has seen it low, so the core never takes a changing address.

The core abandons an access whose request falls before it is done. An access
that it has already sent to a partition is still completed there, and the
core waits for the partition's whole reply (and then drops it) before it
starts the next access, so a stale reply never answers a new read. It lowers
done only after it has seen the request low.

Clock gating
~~~~~~~~~~~~

Every pipeline stage, node register group, configuration register, hold-state
word and OAM pipeline register sits behind a clock gate that opens only when
it is written. Each SRAM's clock is gated by its accesses. At the top's clock
root, one gate per partition, one per OAM strip and one for the output stage
turn off whole branches. A partition's gate opens one cycle ahead from the
top's own registered view of its work (the T1 valid, a register access for
that port, an aging tick) and stays open while the partition's registered
``busy`` is high. ``busy`` is high while any operation is in flight, an access
or aging tick is pending, a sweep runs or a leaf is ``HELD``, and during
initialisation. Initialisation and ``bist_mode`` hold every gate open.

At idle only the clock root, the time base and its Gray-coded bus, the wake
logic and the synchronizers toggle. ``time_now`` reaches the partitions as
the Gray code of the time base's low 20 bits, so that one wire changes each
cycle.

Modes
~~~~~

``func`` is normal operation. ``mbist`` (``bist_mode`` = 1) runs the March
test of every SRAM when ``bist_start`` rises. ``shift`` (``test_mode`` = 1,
``scan_en`` = 1) shifts the scan chains at 20 MHz.

Memory BIST
~~~~~~~~~~~

Each partition has a March C- engine on the BIST ports of its three SRAMs,
and the top has one beside the two counter SRAMs of each port, so that only
start, done and fail cross the channels. The engines run
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); down(r0), with
all-zero and all-one data. The SRAMs' ``BIST_EN`` follows ``bist_mode``
through a synchronizer, and every memory enable is held low in the cycle
before and the cycle after it changes, as the macro's datasheet requires.
The counters' pair captures are released for as long as the enables are
held. A frame counter read whose first stage falls in that hold reads no
memory and takes no capture, even when its later stages and its reply come
after the hold. One whose first stage follows the hold takes its capture.
``bist_done`` rises when all eight engines are done. ``bist_fail`` rises a few
cycles after the first read that differs and stays high, so it can rise
before ``bist_done``. It is valid while ``bist_done`` is high. Both are
registered at the pins. Each engine makes one
access per cycle, and ``bist_done`` rises on the 2,568th rising edge of ``clk``
after the rise of ``bist_start``. A rise of ``bist_start``
while a test runs, or after it is done while ``bist_mode`` stays high, is
ignored. A fall of ``bist_mode`` stops a test that is still running. The
memories keep what the test last wrote to them, which is 0 in every word after
a whole test, so a core reset must follow it before traffic.

Scan
~~~~

Mux-D scan with ``sg13g2_sdfrbp_1`` flops, swapped in after the floorplan
and stitched by location after global placement. A partition has four chains.
Top chain ``k`` (0 to 3) runs through chain ``k`` of the partitions first, in
the RTL's order 0, 2, 3, 1, and then through a top segment to ``scan_out[k]``,
so that the partitions' scan inputs stay wired as the RTL has them; chain 4
holds the ``mclk`` flops. No chain ends on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` with their test enable on ``scan_en``.

Power
-----

At least 90% of flops are behind clock gates; we aim at 95%. The static IR
drop budget of 2% at 1.25 times full-load power is 1.6% at full-load power,
shared out as 0.8% for the top and 0.8% for the partition, since their drops
add. Supply enters at six taps per rail on TopMetal2, three on the north and
three on the south edge.
