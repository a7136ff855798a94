Flat timing of both levels
==========================

Sign-off times each level alone, the top with the partition's Liberty views,
so neither paths that cross a partition edge nor the clock tree as a whole are
judged there. We timed the whole design flat with ``make flat-timing`` and
measured the tree with ``make clock-tree``, on the sign-off netlists and
parasitics of both levels::

   make flat-timing clock-tree CPUS=8,9 THREADS=1 FLAT_TOP_RUN=build/signoff/flat_top

Inputs
------

- The top: ``layout/final.v`` and the three SPEF files of a sign-off run made
  for this, ``signoff run signoff/shaper_top.toml --only parasitics --out
  build/signoff/flat_top`` (variant ``base``, 6 min 19 s on two cores). Its
  netlist and parasitics are those of ``top_partial8``.
- The partition: ``build/signoff/shaper_port`` (the default
  ``FLAT_PORT_RUN``), the whole sign-off run of the routed partition, which
  passed. Its netlist and SPEF equal those of the earlier run
  ``build/signoff/port_full2``, on which a session gave the same figures.
- The stdcell Liberty of the flow's platform and the kit's SRAM views, as
  sign-off reads them, at slow, typical and fast. The SDC is the top's, read
  once for each mode with ``SIGNOFF_MODE`` set, clocks propagated, 5% early
  and late derates and on-chip variation.

Each copy ``u_port0`` to ``u_port3`` takes the partition's SPEF under its own
instance name. That needs the design linked with its hierarchy (see the tool
notes). Every loaded driver was annotated in all nine sessions (the 26,650
unannotated drivers are unread flop complements and SRAM words). With the
SPEF of ``u_port2`` left out on purpose, the session reported 38,975 loaded
drivers without parasitics and the summary failed, as it should.

The sessions run in the router's timer (see the tool notes). The 174,000
cells took 14 to 21 s a session on one core, and the nine sessions with both
checks 2 min 38 s. sta, run once on func at slow with the same script, took
5 min 19 s and agreed within 1 ps on the worst paths inside and across the
partitions and on every clock arrival.

Slack
-----

Worst slack in ns, flat against each level alone. The partition's figures are
those of its whole sign-off run and the top's those of ``top_partial8``, which
timed the same layout as ``flat_top`` (the ``flat_top`` run timed nothing).

=====  ======  ==============  ===============  =============  =============  =============  =============
mode   corner  setup flat      hold flat        setup port     hold port      setup top      hold top
=====  ======  ==============  ===============  =============  =============  =============  =============
func   slow    -0.394 (2 end)  +0.255           +0.654         +0.255         -0.394         +0.339
func   typ     +1.425          +0.145           +1.942         +0.145         +1.809         +0.210
func   fast    +2.256          +0.080           +2.226         +0.067         +2.448         +0.119
mbist  slow    -0.394 (2 end)  +0.255           +0.654         +0.255         -0.394         +0.339
mbist  typ     +1.425          +0.145           +1.942         +0.145         +1.809         +0.210
mbist  fast    +2.256          +0.080           +2.226         +0.067         +2.448         +0.119
shift  slow    +1.134          +0.255           +18.450        +0.255         +1.135         +0.339
shift  typ     +3.700          +0.145           +18.942        +0.145         +3.700         +0.210
shift  fast    +5.141          +0.080           +19.226        +0.067         +5.141         +0.119
=====  ======  ==============  ===============  =============  =============  =============  =============

Setup TNS is -0.420 ns at slow in func and mbist and zero elsewhere. Hold has
no violation anywhere. ``make flat-timing`` fails on the two setup misses:

.. code-block:: text

   miss: func slow_1p08V_125C setup: WNS -0.3937 ns, TNS -0.4198 ns, 2 endpoints
   miss: mbist slow_1p08V_125C setup: WNS -0.3937 ns, TNS -0.4198 ns, 2 endpoints
   FAIL flat timing: 2 setup or hold misses in 9 sessions

The first endpoint is the open BIST path of the top's sign-off
(``g_oam[3].u_mbist.expect_data`` to ``g_oam[3].u_mbist.fail``, -0.3937 ns),
which stands in the pending list. The second is new and flat only:
``g_oam[2].u_oam.leaf1[0]`` to the port ``scan_out[1]`` misses by 0.026 ns,
where the top alone has +0.643 ns.

That difference lies in the port budgets, not in the wires. The constraints
count them from the register nearest the mean clock arrival, and flat that
mean takes in the partitions' 23,548 registers as well and lies 0.25 ns
earlier (4.80 against 5.05 ns at slow). The reference for ``clk`` becomes
``u_port0/u_nodes.g_node[1].node_credit_c[1]``, whose clock path shares less
of the tree with the launching register, so less pessimism is given back.
The top's port paths move with it, which is why typical and fast setup
(``scan_out[1]``, ``res_index[7]``) read lower flat than at the top alone. sta
picks yet another partition register and gives ``scan_out[1]`` +0.379 ns. The
summary lists port paths apart for that reason. Inside
the partitions the flat figures match the partition's own within 1 ps. The
partition's fast hold of +0.067 ns is its own input port ``desc_len[13]``,
and its worst inner path (``u_nodes.g_node[9].node_credit_c[5]``, +0.080 ns)
is the flat worst at fast.

Paths across the partition edge
-------------------------------

Worst slack in ns of the paths through the copies' input pins (into) and
output pins (out), in func. mbist gives the same figures, and shift the same
hold with far more setup margin.

===========  ======  ======  ======  ===================================================================
check        slow    typ     fast    worst path
===========  ======  ======  ======  ===================================================================
setup, into  +0.948  +2.338  +2.748  slow: the scan hop ``u_port3/u_leaf_state.profile[26]`` to
                                     ``u_port1/u_leaf_state.profile[9]``; typ and fast: the port
                                     ``scan_in[3]`` into ``u_port0``
setup, out   +0.948  +3.541  +4.916  slow: the same hop; typ: ``u_port2/time_pin[7]`` to
                                     ``u_port3/time_pin[12]``; fast: ``u_port3`` BIST fail to the
                                     result clock gate
hold, into   +0.392  +0.239  +0.148  the port ``scan_in[1]`` to ``u_port0/time_pin[12]``; from a
                                     register, +0.176 at fast (``relay_beat_data[4]`` to
                                     ``u_port1/u_config.u_link.beat_data[4]``)
hold, out    +0.936  +0.597  +0.395  slow: ``u_port2/u_result.res_len[2]`` to ``tap_len[30]``; typ and
                                     fast: ``u_port1/u_config.u_link.cfg_rdata[2]`` to
                                     ``relay_reply_data[2]``
===========  ======  ======  ======  ===================================================================

Nothing that crosses a partition edge misses, in any mode or at any corner.
The chain hops between partitions are timed in func and mbist too, where
``scan_en`` is held at 0, and keep 0.95 ns at slow. The least hold margin
across an edge from a register is the configuration beat into ``u_port1`` at
fast, 0.176 ns.

Clock tree
----------

Arrivals are midway between early and late, as sign-off counts latency.
Targets are those of the Skikda-SHP floorplan note, "Clock tree targets".

===================================  =============  =============  =============  ==========================
figure (clk)                         slow           typ            fast           target
===================================  =============  =============  =============  ==========================
top registers (2,501), skew          1.048          0.607          0.365          at most 0.25, missed
all registers flat (26,049), skew    1.048          0.607          0.365          at most 0.25, missed
each copy's registers (5,887), skew  0.189          0.099          0.059          at most 0.25, met
copy insertion delay, min to max     2.165 - 2.361  1.356 - 1.458  0.909 - 0.970  2.2 to 2.6 at slow, missed
copy clock pin from ``clk``          2.399 - 2.583  1.497 - 1.601  1.018 - 1.066
top registers, arrival               4.520 - 5.568  2.773 - 3.381  1.813 - 2.179
SRAM pins flat (36), spread          0.911          0.485          0.238          reported only
===================================  =============  =============  =============  ==========================

``mclk`` reaches 89 registers, all in the top, within 0.012 to 0.018 ns, and
meets its target. ``make clock-tree`` fails with ten misses. A few of its
lines:

.. code-block:: text

   miss: slow_1p08V_125C clk top: skew over 0.250 (min 4.520, max 5.568, skew 1.048 ns;
         earliest ready$_DFF_PP0_/CLK, latest u_south_link.reply_count[0]$_DFFE_PP0P_/CLK)
   miss: slow_1p08V_125C clk u_port3: insertion outside 2.20 to 2.60 (min 2.165, max 2.354, ...)
   FAIL clock tree: 10 figures miss their targets

The top's own registers spread over 1.05 ns at slow, four times the tree's
bound. That is the spread that the floorplan note describes after routing
("Clock tree and routing"), and it sets the flat figure, because every partition register arrives between the top's
earliest and latest (4.57 to 4.94 ns). The partitions themselves are well
balanced (0.19 ns), and the four copies' clock pins lie within 0.18 ns of one
another.

The partitions' insertion delay misses its lower bound by 35 ps. Their
earliest registers (``u_nodes.class_last_c[2]``) are reached 2.165 to 2.172
ns after the first buffer of the copy, against 2.2 ns. Their mean (2.26 ns)
equals the partition's own sign-off figure (2.27 ns). The partition's slow
view gives its clock pin an early clock tree arc of 1.89 to 2.28 ns over
input slew, so the 2.2 ns bound lies inside the view's own range. Either the
bound or the tree's earliest branch wants another look.

The skew of timed paths (``report_clock_skew``) is 3.63 ns for setup and 2.94
ns for hold at slow. It is set by the enable check of the port clock gate
``g_input[3].u_port_gate.u_cell``, which sits 2 ns up the tree, and is
reported only.

Not run or not judged
---------------------

- The sign-off ``shaper_top`` run does not exist yet. When it does, the make
  default (``FLAT_TOP_RUN``) takes it.
- openroad ran the same script with ``link_design -hier`` but took over ten
  minutes and was stopped. Its paths through the partitions' pins differ from
  the router's and sta's (its worst setup into a partition was +1.807 ns, against
  the scan hop's +0.948 ns, which it did not find), and it warns that its
  hierarchical mode is under development. It is not used.
- sta was run on func at slow only, as a cross-check.
- The clock tree is measured in func only. Shift and mbist hold the same tree
  under other case analysis.
- Recovery, removal and gating checks are in the setup and hold figures.
  Pulse width, slew and capacitance are left to each level's sign-off.

Final layouts
-------------

``make flat-timing clock-tree`` was run again on the final sign-off runs of
both levels (signoff-port-4 and signoff-top-4, top layout variant eco, commit
e298501; 3 min 31 s on four cores). Every mode meets setup and hold flat at
every corner, across the partition edges too:

.. code-block:: text

   mode   corner           setup WNS  setup TNS  viol  hold WNS  hold TNS  viol  boundary setup  boundary hold
   func   slow_1p08V_125C  +0.070     +0.000     0     +0.101    +0.000    0     +0.391          +0.666
   func   fast_1p32V_m40C  +1.996     +0.000     0     +0.018    +0.000    0     +2.763          +0.218
   mbist  slow_1p08V_125C  +0.070     +0.000     0     +0.101    +0.000    0     +0.391          +0.666
   mbist  fast_1p32V_m40C  +1.996     +0.000     0     +0.018    +0.000    0     +2.763          +0.218
   shift  slow_1p08V_125C  +0.987     +0.000     0     +0.101    +0.000    0     +22.776         +0.666
   shift  fast_1p32V_m40C  +5.128     +0.000     0     +0.018    +0.000    0     +24.013         +0.218

The worst flat figures equal the top's own sign-off figures within 3 ps
(+0.073 setup at slow, +0.019 hold at fast), and those inside a copy equal the
partition's. The clock tree check still fails on ten figures:

.. code-block:: text

   miss: slow_1p08V_125C clk flat: skew over 0.250 (min 3.868, max 5.024, skew 1.156 ns)
   miss: slow_1p08V_125C clk top: skew over 0.250 (min 4.089, max 5.024, skew 0.934 ns)
   miss: slow_1p08V_125C clk u_port0: insertion outside 2.20 to 2.60 (min 2.167, max 2.356, skew 0.189 ns)
   miss: typ_1p20V_25C clk top: skew over 0.250 (min 2.506, max 3.042, skew 0.537 ns)
   miss: fast_1p32V_m40C clk top: skew over 0.250 (min 1.635, max 1.942, skew 0.307 ns)
   FAIL clock tree: 10 figures miss their targets

The other five misses are the same figures flat at typical and fast and the
insertion of the other three copies. Each copy's own skew (0.189 ns at slow)
and the ``mclk`` tree (18 ps) meet their targets. Both misses stand in the
pending list with their figures. The top's spread runs from the wake
registers, fed straight from the root, to the OAM counter registers behind a
strip gate and a reply gate.

