Global route overflow of both releases
======================================

Release 1.1's top was signed off with 242 tracks of global route overflow,
the figure of its flow's global route on the placed top. Release 1.2's ECO'd
top was reported with 1,068 tracks "above the least that the routes held",
the figure of the ECO's incremental route. The two count different things.
We measured both final tops of make-signoff-4's build in one way, with
``make overflow-compare``, at commit 281208e::

   make overflow-compare CPUS=13-14 THREADS=2 \
     OVERFLOW_BEFORE_DB=$B/flow/shaper_top/results/ihp-sg13g2/shaper_top/eco/6_final.odb \
     OVERFLOW_AFTER_DB=$B/flow/shaper_top/results/ihp-sg13g2/shaper_top/pair/6_final.odb \
     OVERFLOW_PORT_VIEWS=$B/flow/shaper_port/results/ihp-sg13g2/shaper_port/base

``B`` is make-signoff-4's build folder, whose sign-off reports give the wire
lengths (2.516 and 2.836 m) and release 1.2's setup slack (+0.241 ns) of the
release table. The reports and the comparison are in ``build/overflow``.

Method
------

``scripts/measure_overflow.tcl`` reads a final database and routes every
signal net from scratch with the top's own global route settings. It writes
no database and changes no file outside its output folder.

- The session is timed as the flow's was, because the route orders nets by
  slack: the slow and fast Liberty of the cells, the SRAM and the partition's
  views, the SDC beside the database and the flow's wire values.
- Every signal net's detailed wires are dropped in the session. With them the
  router routed no net at all and counted the wires as blockages (tools
  note, "Overflow measure"). Every net with two or more pins must then be
  routed, or the script stops: 18,911 of 18,911 on release 1.1 and 20,229 of
  20,229 on release 1.2.
- The tracks are made again by the flow's track script and must equal the
  database's. They did on every database below.
- The global route hook of the top runs from its ``detailed_placement`` on,
  since its antenna diodes are already in the final database: Metal2 20%,
  Metal3 35% and Metal4 to TopMetal1 15% kept back, Metal2 65% in the strips'
  rows, clock nets on Metal2 to Metal5 and the clock structure on Metal4 and
  Metal5. The route takes the config's 100 rounds, ``-allow_congestion`` so
  that an overfull route still ends, and the option of the tools note that
  keeps every wire on the tracks.
- Overflow by layer and edge is read from the gcell grid that the route
  leaves. Its total must equal the route's final congestion table, and every
  entry of the congestion report (one gcell and direction, without its layer)
  must equal the sum of that gcell's layers of the direction. The layers of
  the worst gcells come from there.
- Each gcell is named by the part of the floorplan under its centre (strip,
  channel or partition) and the OAM SRAM that it lies over or in front of.

The session runs on 2 threads (``OVERFLOW_THREADS``). On 1 thread both
reports gave the same figures.

The flow's 242 tracks
---------------------

On the flow's own input, release 1.1's ``base/4_cts.odb`` with the whole hook
(``OVERFLOW_WHOLE_HOOK=1``) and the router's own options
(``OVERFLOW_ROUTE_ARGS=``), the script gave exactly the figures of the
flow's log: 242 tracks on 223 gcell edges, 3,026,985 um, and 86, 32, 54, 16
and 54 tracks on Metal2 to TopMetal1. So its session sets the route up as the flow did, on 2
threads as well as the flow's 4.

The final top holds more than that route saw. The same measure on each
database from the flow's input to release 1.1's final top:

=================  ======================================================  ========  =====  =========  ======
database           what it adds                                            overflow  edges  wire (um)  nets
=================  ======================================================  ========  =====  =========  ======
``base/4_cts``     the flow's input, whole hook, the router's own options  242       223    3,026,985  17,938
``base/4_cts``     the same with the measure's options                     241       217    3,027,293  17,938
``base/5_1_grt``   the global route stage's repair buffers                 246       217    3,050,337  18,478
``base/6_final``   detailed route, its repair, fill                        228       203    3,052,994  18,478
``eco/6_final``    the setup ECO (re-trim, slews, hold)                    236       215    3,064,880  18,911
=================  ======================================================  ========  =====  =========  ======

Release 1.1's final top measures 236 tracks, not 242, because it holds 973
more nets than the flow's route (repair, hold and re-trim buffers) and its
route takes another path through the rounds. These five measures lie
within 228 to 246 tracks, which we take as the measure's spread on one
layout. Fill changed nothing, as the route found the same resources on every
database. With the router's own options release 1.1's final top measured 218
tracks, but those options can't serve the comparison (see below).

Result
------

``make overflow-compare`` failed, as it should when release 1.2 has more
overflow::

   FAIL overflow: 1,029 tracks after, above the 236 before

==========================  ===========  ===========  =========
figure                      release 1.1  release 1.2  change
==========================  ===========  ===========  =========
overflow (tracks)           236          1,029        +793
gcell edges over capacity   215          880          +665
Metal2, tracks (edges)      94 (76)      52 (35)      -42
Metal3, tracks (edges)      33 (33)      352 (243)    +319
Metal4, tracks (edges)      42 (39)      33 (29)      -9
Metal5, tracks (edges)      16 (16)      180 (161)    +164
TopMetal1, tracks (edges)   51 (51)      412 (412)    +361
global route wire (um)      3,064,880    3,607,210    +542,330
vias                        137,750      157,349      +19,599
nets routed                 18,911       20,229       +1,318
route time (s)              13.4         42.3
session time (s)            14.7         43.5
==========================  ===========  ===========  =========

The make target took 59 s on two cores. The global route's wire grew by
17.7%, and make-signoff-4's detailed wire by 12.7% (2.516 to 2.836 m).

Where release 1.2 is worse
--------------------------

Almost all of the rise lies in the north strip at port 2's east OAM SRAM
(``g_oam[2].u_oam.u_bytes.u_macro``, x 2,759 to 3,462 um), in the band
between the partitions and the SRAM's halo and over the SRAM itself. Port 0's
east SRAM in the same strip adds most of the rest. The vertical channel,
release 1.1's worst place, got slightly better.

=====================================================  ===========  ===========  ======
region                                                 release 1.1  release 1.2  change
=====================================================  ===========  ===========  ======
north strip, in front of ``g_oam[2]``'s ``u_bytes``    60           465          +405
north strip, over ``g_oam[2]``'s ``u_bytes``           30           253          +223
north strip, over ``g_oam[0]``'s ``u_bytes``           0            66           +66
north strip, in front of ``g_oam[0]``'s ``u_bytes``    7            69           +62
north strip, in front of ``g_oam[0]``'s ``u_frames``   5            27           +22
north strip, over ``g_oam[0]``'s ``u_frames``          0            12           +12
north strip, over ``g_oam[2]``'s ``u_frames``          4            15           +11
north strip, in front of ``g_oam[2]``'s ``u_frames``   19           19           0
north strip, elsewhere                                 14           22           +8
south strip, and over ``u_port1``                      19           21           +2
vertical channel                                       78           60           -18
=====================================================  ===========  ===========  ======

In front of ``g_oam[2]``'s ``u_bytes`` the new overflow is horizontal
(Metal3 284 and Metal5 120 tracks of release 1.2's 465), and over it it is
TopMetal1 (228 of 253), where routes climbed over the SRAM. 794 edges got
worse. The worst of them are Metal3 edges at x 3,326 to 3,348 um, y 2,369 to
2,390 um, which went from 0 or 1 to 4 tracks. The ECO's incremental route
named its tightest area at (3,153.6, 2,390.4) um, in the same band.

Worst gcells of release 1.1 (congestion report, all layers of a direction):

====  =========  =============  ================================  ========  =====  ========  ===================================
rank  direction  layers         place (um)                        capacity  usage  overflow  region
====  =========  =============  ================================  ========  =====  ========  ===================================
1     vertical   Metal2+Metal4  x 1936.8-1944.0, y 244.8-252.0    11        15     4         south strip at the vertical channel
2     vertical   Metal2+Metal4  x 1929.6-1936.8, y 1044.0-1051.2  16        20     4         vertical channel
3     vertical   Metal2+Metal4  x 1936.8-1944.0, y 1044.0-1051.2  17        21     4         vertical channel
4     vertical   Metal2         x 1929.6-1936.8, y 244.8-252.0    10        13     3         south strip at the vertical channel
5     vertical   Metal2         x 1951.2-1958.4, y 244.8-252.0    11        14     3         south strip at the vertical channel
====  =========  =============  ================================  ========  =====  ========  ===================================

Worst gcells of release 1.2:

====  ==========  =============  ================================  ========  =====  ========  ===================================================
rank  direction   layers         place (um)                        capacity  usage  overflow  region
====  ==========  =============  ================================  ========  =====  ========  ===================================================
1     horizontal  Metal3+Metal5  x 3333.6-3340.8, y 2368.8-2376.0  23        28     5         north strip, in front of ``g_oam[2]``'s ``u_bytes``
2     horizontal  Metal3+Metal5  x 3340.8-3348.0, y 2368.8-2376.0  23        28     5         north strip, in front of ``g_oam[2]``'s ``u_bytes``
3     horizontal  Metal3+Metal5  x 3326.4-3333.6, y 2368.8-2376.0  26        31     5         north strip, in front of ``g_oam[2]``'s ``u_bytes``
4     vertical    Metal2+Metal4  x 1936.8-1944.0, y 244.8-252.0    11        15     4         south strip at the vertical channel
5     vertical    Metal2+Metal4  x 1929.6-1936.8, y 1044.0-1051.2  16        20     4         vertical channel
====  ==========  =============  ================================  ========  =====  ========  ===================================================

The full lists of 20 and every edge over capacity are in
``build/overflow/compare.txt`` and the two ``overflow.rpt``.

Checks seen to fail
-------------------

- The comparison itself, on the two real reports (exit 1, above).
- Release 1.2's report with its total edited from 1,029 to 200 tracks
  (exit 2)::

     fault: build/overflow_bad/after_tampered.rpt: total of 200 tracks on 880 edges, layers 1029 on 880
     FAIL overflow: the reports can't be compared

- A missing report (exit 2)::

     fault: build/overflow_bad/absent/overflow.rpt: No such file or directory
     FAIL overflow: the reports can't be compared

- ``make overflow-after`` on a database that does not exist stopped with
  ``FAIL overflow session``.
- With the router's own options, release 1.2's route left the tracks of the
  upper layers, and the gcell grid then held 1,474 tracks against 1,470 in
  the route's table. The script stopped on that difference.
- ``tests/test_overflow_compare.py`` makes the comparison fail on more
  overflow, on an edited total or edge, a dropped edge line, a cut or missing
  report, one without its end line, an unknown line, a route that left nets
  out and routes of other options or gcell capacities (13 tests).

What was not checked
--------------------

- The spread of the measure was judged from the five measures of release
  1.1's databases above, not from repeated routes of one database, which
  gave the same figures each time. A difference of some 20 tracks is within it. Release
  1.2's rise of 793 is far outside it.
- Which nets fill the band at port 2's east SRAM was not traced. The
  congestion report names them for each gcell, but we did not sort them
  into release 1.1's nets and the ECO's.
- The last round of release 1.2's route counted 17 gcell edges with no free
  track left at all, where release 1.1's counted none (from the session log,
  not the report). Detailed routing of make-signoff-4 ended clean on both,
  and the measure says nothing more about it.
- The final tops were not measured on the flow's 4 threads, since these runs
  were held to two cores. The flow's own figure was reproduced on 2 threads.
