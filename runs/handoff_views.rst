Hand-off views on sign-off's parasitics
=======================================

The hand-off views used to be written from the flow's own extraction
(``6_final.spef``), and that one SPEF was handed off for all three corners.
Sign-off extracts the same layout with its own rules and times the slow
corner at maximum RC and the fast corner at minimum RC, so the chip would have
timed the block on other parasitics than sign-off did. We measured how far the
views of make-signoff-1 stood from sign-off's parasitics, changed ``make
views`` to hand off and use sign-off's extraction, and checked the new views
with the same measurement.

The run views-1 made the views of make-signoff-1's layouts (partition
``base``, top ``eco``) at commit 4d4d70e, with the layouts' results folders
only read::

   make views CPUS=13-14 THREADS=2 VARIANT=eco PORT_VARIANT=base

Measurement
-----------

``scripts/check_liberty.py`` times the interface arcs of each view again in
the router's timer, as the integration notes describe under "Liberty check".
We first ran it on the flow's own SPEF with the views of make-signoff-1, which
were written from that SPEF. Setup and hold came out within 0.01 ps of the
views, the early clock-to-output within 0.6 ps, and the late clock-to-output
0 to 7.3 ps above the timer, never below it. The timer session therefore
reads the arcs as the timing-model writer does, but for the writer's own
margin on late clock-to-output.

On sign-off's SPEF the same views differed by 29 to 359 ps. At the top the
clock-to-output at slow was 359 ps early, since the clock tree's wires carry
12% more capacitance there than in the flow's extraction. The partition's
views, which the top's layout and sign-off read, were up to 112 ps off.

Fix
---

- ``handoff-port`` and ``handoff-top`` run the level's sign-off with ``--only
  parasitics`` into ``build/signoff/LEVEL.views``, copy its three SPEF files
  as ``LEVEL_slow_rcmax.spef``, ``LEVEL_typ_rctyp.spef`` and
  ``LEVEL_fast_rcmin.spef``, and hand off sign-off's netlist of the same run.
  The flow's netlist lacks the 460 antenna diodes of the top and the 3 of the
  partition, which the SPEF connects.
- Each timing view is written on its corner's SPEF (``ABSTRACT_SPEF``), and
  the top's on the partition's handed-off views.
- ``make views`` runs the Liberty check before the manifest, with a tolerance
  of 15 ps, and the manifest lists the SPEF files and fails on a missing or
  empty one.

Results
-------

Largest difference of a view from the timer on sign-off's parasitics, and the
worst clock-to-output of each view in the manifest:

===========  =======  ==========  ==========  ===============  ===============
level        corner   difference  difference  clock-to-output  clock-to-output
                      before      now         before           now
===========  =======  ==========  ==========  ===============  ===============
shaper_port  slow     -111.6 ps   +2.8 ps     4.892 ns         5.046 ns
shaper_port  typical  -38.4 ps    +1.8 ps     3.133 ns         3.167 ns
shaper_port  fast     -28.9 ps    +1.2 ps     2.076 ns         2.064 ns
shaper_top   slow     -359.0 ps   +9.0 ps     8.635 ns         8.902 ns
shaper_top   typical  -173.2 ps   +3.9 ps     5.532 ns         5.499 ns
shaper_top   fast     +104.3 ps   +2.6 ps     3.678 ns         3.551 ns
===========  =======  ==========  ==========  ===============  ===============

Every worst difference now is a late clock-to-output. Setup, hold and the
early clock-to-output agree within 0.5 ps. The check's and the manifest's
lines:

.. code-block:: text

   ok shaper_port slow: 372 arcs of 93 ports, worst difference +2.8 ps (output_late res_level[1] clk rise)
   ok shaper_top slow: 956 arcs of 239 ports, worst difference +9.0 ps (output_late res_color[2] clk fall)
   PASS liberty: 2 levels, 3 corners, tolerance 15 ps
   PASS views: 26 files of 2 levels in build/views/MANIFEST.txt

The handed-off SPEF files equal those of the whole sign-off runs of
make-signoff-1 but for their date line. ``make views`` took 12 min 38 s on two
cores, of which the parasitics runs took 7 min 10 s (partition) and 4 min 7 s
(top).

On a copy of the views with the top's slow view of make-signoff-1, the
partition's fast view cut short and the top's typical SPEF removed, the check
failed at four of the six corners:

.. code-block:: text

   FAIL shaper_port fast: .../shaper_port/shaper_port_fast.lib:4436: text ends early
   FAIL shaper_top slow: 956 arcs of 239 ports, worst difference -359.0 ps (output_early res_index[9] clk rise), 453 over 15 ps
   FAIL shaper_top typ: .../shaper_top/shaper_top_typ_rctyp.spef: missing or empty
   FAIL shaper_top fast: the timer stopped with exit 1, see .../shaper_top/fast/session.log
   FAIL liberty: 2 levels, 3 corners, tolerance 15 ps

The top's fast session stopped because it reads the cut partition view.

Open
----

- The top's layout and its whole sign-off still read the partition views that
  ``views-port`` writes from the flow's RC, up to 112 ps off at slow. Flat
  timing on sign-off's parasitics (flat-2) passes, but the top's own sign-off
  does not see the partitions as sign-off extracts them. Writing those views
  on sign-off's SPEF changes the top's layout inputs and is left to the
  layout flow.
- The mode SDCs are still written on the flow's SPEF, which fixes the port
  budgets' reference register there (``g_oam[2].u_oam.leaf4[6]`` for
  ``clk``). Sign-off picks another register at each corner.
- The check reads each table at its first point only. The rest of each table
  is the writer's own, and the writer's margin on late clock-to-output is not
  explained.
- Arcs of a budgeted port to the other clock, which only the crossing paths
  give, are not compared.
