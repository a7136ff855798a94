RTL freeze
==========

The RTL is frozen at commit c944b8f. Every file under ``rtl/`` and the design
descriptions (``design.json``, ``designs/shaper_port.json``) stay as they are
in that commit, and the later layout, constraint and sign-off work builds on
them unchanged. From here on an RTL change needs a reason from a sign-off
report, a review case or a failing test, and goes in with the run that shows
the reason.

What the results called for
---------------------------

The last RTL changes came from the top's sign-off runs and the bench:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 12cdf76
     - carry-select counter adders, reset released by group in the OAM strips
     - top placement, -5.86 ns on the counter adders and the reset fanout
   * - 0fc12e2
     - initialisation and BIST flags copied halfway and at the output stage
     - top placement, flags crossing the die
   * - 0e2c209
     - counter reply registered at its strip
     - top partial sign-off, -0.44 ns on the reply path
   * - 5365fac
     - partition chains first in each scan chain, registered strip-gate
       activity, port registers balanced after the tree
     - top sign-off ``equiv`` and ``rtl``, -0.13 ns on the gate enables,
       port skew 0.55 ns
   * - 0a295e4, c944b8f
     - reduced BIST compare, tried and backed out
     - it moved the placement and opened nine other paths

The misses left after c944b8f were closed in the layout flow without an RTL
change: -0.394 ns on an expected-data net of an OAM BIST engine in the last
partial sign-off of the old layout, then -0.097 ns setup and -0.023 ns
recovery on the layout with the new scan chain ends. The flow now holds
``test_mode`` at its functional value and repairs the routed top to 0.45 ns
of setup on nominal wires. The top's sign-off record gives the figures.

Coverage at freeze
------------------

The bench reaches the coverage bars on the frozen RTL
(``make coverage``, ``signoff run signoff/shaper_top.toml --only
lock,design,coverage``, 62 s on four cores):

.. code-block:: text

   PASS  coverage     3 of 3 items passed
   lines_percent 99.87, branches_percent 99.65 (limits 90 and 90)

From freeze on, ``make ci`` runs this coverage check on every landing.

Release 1.3
-----------

Release 1.3 changes frozen RTL once, for the reasons that the integration
notes give ("Release 1.3: the counter pair in the RTL"): the counter pair
capture of release 1.2 goes into ``rtl/top/oam_port.sv``, and design review
row X1 is fixed there (``held2`` and ``held3``). Commit 13a806d holds the
whole change, and no RTL file has changed since.

The freeze is declared again at commit c2a9cee, where these passed on that
RTL (run record "Release 1.3 RTL, bench and faults"):

- the bench, 16 of 16, with the X1 cases of ``+test=mbist`` that fail on
  release 1.2's RTL (bench14, bench14-x1-fail);
- the nine planted faults of the top's configuration, 9 of 9 (faults14);
- coverage and mutants of both levels (coverage14-top, mutants14-top,
  coverage14-port, mutants14-port).

The partition's RTL is release 1.1's. From c2a9cee on, the freeze rule of the
requirements holds again for both levels.

Release 1.4
-----------

Release 1.4 changes frozen RTL for three faults of release 1.3, each shown
by a failing bench case (integration notes, "Release 1.4: three RTL
faults"). Commit 424890a holds the change to ``rtl/port/slot_arbiter.sv``,
``rtl/port/leaf_state.sv``, ``rtl/port/shaper_port.sv`` and
``rtl/lib/mbist_march.sv``, and 57d3126 corrects one comment of the slot
arbiter, after which synthesis gives the same partition netlist.

The freeze is declared again at commit 57d3126. These passed on the RTL of
424890a, which differs from it in that comment alone, with the bench of
dd4070f (run record "Release 1.4 RTL, bench and faults"):

- the bench, 16 of 16, with the cases of ``+test=hold`` and ``+test=mbist``
  that fail on release 1.3's RTL (bench15, bench15-fail);
- the twelve planted faults of the top's configuration, 12 of 12 (faults15);
- coverage and mutants of both levels (coverage15-top, coverage15-port,
  mutants15-top, mutants15-port).

From 57d3126 on, the freeze rule of the requirements holds again for both
levels.

Release 1.5 changes frozen RTL for one fault of release 1.4, design review
row Z4, shown by a failing bench case (run record "Release 1.5 RTL, bench
and faults"). Commit 9e0836f holds the change to
``rtl/port/slot_arbiter.sv``.

The freeze is declared again at commit 9e0836f. These passed on its RTL
with the bench of c38c97d:

- the bench, 16 of 16, with the fast-aging case of ``+test=hold`` that fails
  on release 1.4's RTL (bench16, bench16-fail);
- the 13 planted faults of the top's configuration, 13 of 13 (faults16);
- coverage and mutants of both levels (coverage16-top, coverage16-port,
  mutants16-top, mutants16-port);
- the whole sign-off of both levels from a clean checkout (make-signoff-7).

From 9e0836f on, the freeze rule of the requirements holds again for both
levels.
