SRAM access power
=================

Each partition holds three SRAMs in ``leaf_state``: the two 2P 256x32 word
SRAMs (``u_word_a``, ``u_word_b``), written on port A and read on port B, and
the 1P 256x64 profile SRAM (``u_profile``). The top holds eight 2P 256x32
SRAMs in the OAM counter strips (``g_oam[p].u_oam.u_frames`` and
``u_bytes``). Every SRAM port has its own clock gate, so its clock pulses only
in a cycle that accesses it, and the 2P wrapper drives ``A_MEN`` and ``A_WEN``
from one net and ``B_MEN`` and ``B_REN`` from another.

Sign-off's power check gave the eight OAM SRAMs 0.072 mW at full load and a
partition's three SRAMs 0.152 mW (signoff-top-4, signoff-port-4). The kit's
Liberty of the 2P 256x32 at the check's corner (typical, 1.2 V, 25 C) gives
33.45 pJ for a write and 26.01 pJ for a read, and the 1P 256x64 63.44 pJ and
49.63 pJ. An OAM SRAM that is written and read about 480 times in the 45 us
window should then draw about 0.64 mW, nearly 70 times the check's figure.

Cause
-----

The Liberty puts each access energy on the port's clock pin, as a rise energy
under a ``when`` of the enables, for example 33.4496 pJ on ``A_CLK`` when
``A_MEN & A_WEN & !A_REN``. The power check charges an input pin the mean of
its rise and fall energies at the pin's toggle rate, times the probability of
the ``when``, and it takes that probability as the product of the static
probabilities of the pins in it, as if they were independent of each other
and of the clock. The activity that the check wrote for
``g_oam[0].u_oam.u_bytes.u_macro`` in signoff-top-4 (toggles per second, then
the share of time high):

.. code-block:: text

   A_CLK  2.14667e+07 0.04025
   A_MEN  2.14667e+07 0.0805
   A_WEN  2.14667e+07 0.0805
   A_REN  0           0

The write energy is weighted by 0.0805 x 0.0805 = 0.0065. Both assumptions
fail here. ``A_MEN`` and ``A_WEN`` are one net, so their joint probability is
0.0805, and the clock gate passes an edge only when that net is high, so the
enables are high at every rising edge of ``A_CLK``. Each of the 483 writes in
the window is counted as 0.65% of a write. The other ports fare the same with
their own duties: 0.080 squared for the strips' reads, 0.113 squared for the
word SRAMs' writes, and 0.190 squared for their reads and for the profile
SRAM's reads, whose ``A_MEN`` and ``A_REN`` are the access enable and its
AND with the read select. At the same time the small energy of a clock edge
without an enable (0.50 pJ for ``!A_MEN & A_WEN & !A_REN``) is charged for
edges that never occur. The check's figure for each SRAM, which also holds
the address and data pins' energy and the leakage, came to 1.4% of the counted
access power for the strips and 4.1 to 5.0% for the partition's SRAMs at load
(table below).

Counting
--------

``make sram-power`` runs the testbench's ``workload``, ``idle`` and
``one_port`` runs in the simulator under a harness that dumps the pins of the
20 SRAM macros (``scripts/power/sram_trace.sv``), with the kit's SRAM and cell
models. ``scripts/sram_power.py`` takes the window from the run's
``power_window_start_ns`` and ``power_window_end_ns`` figures, which are the
ones the power check reads, and every clock edge from the start up to, and
not including, the end. At each edge it evaluates each ``when`` of that clock
pin on the values that the pins had just before the edge, and adds the
group's energy from the Liberty of the check's corner. The three runs took 35
s in all (run sram-power-1).

The counts are exact and repeatable: the bench is deterministic, and the
pulses counted agree one for one with the toggle counts in the check's own
activity of every SRAM clock pin, for example 1,138 reads on ``u_word_a``'s
``B_CLK`` (5.05778e+07 toggles per second over 45 us) and 486 writes on
``g_oam[0]``'s ``A_CLK`` in the one-port run (2.16e+07). The partition's
sign-off runs simulate copy ``u_port0``, so its settings come from that copy.

Counted access power per SRAM against the check's figure for the same
instance (its ``power/instances.tsv``, runs signoff-port-4, signoff-top-4 and
power-ratios-1). Accesses are per SRAM in the 45,000 ns window.

.. list-table::
   :header-rows: 1

   * - SRAM
     - run
     - writes
     - reads
     - counted (mW)
     - check (mW)
   * - word SRAM, u_port0 (each of two)
     - workload
     - 677
     - 1,137 to 1,138
     - 1.160 to 1.161
     - 0.047 to 0.050
   * - profile SRAM, u_port0
     - workload
     - 0
     - 1,137
     - 1.254
     - 0.055
   * - OAM SRAM (each of eight)
     - workload
     - 479 to 485
     - 479 to 485
     - 0.633 to 0.641
     - 0.0089 to 0.0092
   * - word SRAM, u_port0
     - idle
     - 3
     - 3
     - 0.0040
     - 0.0002
   * - profile SRAM, u_port0
     - idle
     - 0
     - 3
     - 0.0033
     - 0.0002
   * - OAM SRAM
     - idle
     - 0
     - 0
     - 0
     - 0.0002 (leakage)
   * - word SRAM, u_port0
     - one_port
     - 677
     - 1,236 to 1,237
     - 1.218
     - 0.055 to 0.058
   * - profile SRAM, u_port0
     - one_port
     - 0
     - 1,237
     - 1.364
     - 0.069
   * - OAM SRAM of port 0 (two)
     - one_port
     - 486
     - 487
     - 0.643
     - 0.0092 to 0.0093
   * - OAM SRAM of ports 1 to 3 (six)
     - one_port
     - 0
     - 0
     - 0
     - 0.0002 (leakage)

Fix
---

The counted power stands in through the check's own setting
``power.macro_mw``, which is added to each instance of the macro that it
names, on top of the check's own figure. It is keyed by macro name only. A
trial with an instance name in the top's one-port window stopped the check:

.. code-block:: text

   error run: power.macro_mw: g_oam[0].u_oam.u_bytes.u_macro must be a macro of the layout, with a power above zero

So each level gets the mean over its instances of a macro, which keeps the
level's total exact (in the top's one-port run the two loaded strips' power is
spread over all eight). The check refuses a figure of zero in the same way,
so a macro that a run never accesses is left out of that run's file. The figures differ for each bench run, so ``make sram-power``
writes one file for each level and run, ``signoff/power/LEVEL_srams_RUN.toml``,
and both configurations include the one of their ``$workload``. ``make
power-ratios`` passes ``-D workload=...`` and so picks up each run's own
figures. ``make sram-power-check``, which ``make ci`` and ``make signoff``
run, fails if the committed files differ from a fresh count. The shortfall
stands in ``signoff/pending`` as a ``tool:`` row.

Results
-------

The power checks ran on the clean layouts (partition variant ``base``, top
variant ``eco``) with the settings of commit 9736644:

- power-port-1: ``signoff run signoff/shaper_port.toml --only power,ir``, the
  partition at full load.
- power-ratios-2: ``make power-ratios``, the partition's idle and one-port
  windows and the top's three windows with each copy at 1 mW.
- power-top-1: the top at full load with ``--only power,ir``, each copy at
  the partition's 16.508 mW through ``power.macro_mw.shaper_port`` in a scratch
  configuration. A top run takes its copies' own figure only from a whole
  partition run that passed, and the whole runs of ``make signoff`` do so
  themselves.

Power in each window, in mW. The SRAM column holds the counted power and the
check's own figure. Clock network and leakage are part of the other columns,
as the check reports them. The chip rows count four copies, and in the
one-port run the three unloaded copies at their idle figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - standard cells
     - SRAMs
     - clock network
     - leakage
     - total
   * - workload
     - partition, each copy
     - 12.781
     - 3.727
     - 4.737
     - 0.010
     - 16.508
   * - workload
     - top's own
     - 10.166
     - 5.164
     - 6.069
     - 0.006
     - 15.331
   * - workload
     - chip
     - 61.290
     - 20.073
     - 
     - 
     - 81.363
   * - idle
     - partition, each copy
     - 0.063
     - 0.012
     - 0.021
     - 0.010
     - 0.075
   * - idle
     - top's own
     - 4.261
     - 0.001
     - 3.361
     - 0.006
     - 4.262
   * - idle
     - chip
     - 4.511
     - 0.049
     - 
     - 
     - 4.561
   * - one_port
     - partition, u_port0
     - 13.288
     - 3.982
     - 4.825
     - 0.010
     - 17.270
   * - one_port
     - top's own
     - 5.959
     - 1.305
     - 4.269
     - 0.006
     - 7.264
   * - one_port
     - chip
     - 19.435
     - 5.323
     - 
     - 
     - 24.758

Full-load power rises from 61.97 to 81.36 mW, all of it SRAM access. The
ratios of ``make power-ratios`` (power-ratios-2):

.. code-block:: text

   full load: 61.290 mW standard cells, 81.363 mW with SRAMs
   idle: 4.511 mW standard cells, 7.4% of full load (limit 15%)
   one port: 24.758 mW with SRAMs, 30.4% of full load (limit 40%)
   PASS power ratios

The idle ratio is unchanged, since it counts standard cells only. The
one-port ratio falls from 31.7% (power-ratios-1) to 30.4%, because the
one-port run gains 5.1 mW of SRAM power against 19.4 mW at full load, 26%,
which is below the old ratio.

The ir check solves each rail at the power of the workload's window itself.
The factor of 1.25 is in the limit: the budget of the Skikda-SHP
specification ("Power"), 2% at 1.25 times full-load power, is 1.6% at full
load and 0.8% for each level.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - before (signoff-port-4, signoff-top-4)
     - after (power-port-1, power-top-1)
     - share
   * - partition
     - VDD
     - 0.302 mV, 0.025%
     - 0.302 mV, 0.025%
     - 0.8%
   * - partition
     - VSS
     - 0.357 mV, 0.030%
     - 0.357 mV, 0.030%
     - 0.8%
   * - top
     - VDD
     - 5.25 mV, 0.438%
     - 6.14 mV, 0.511%
     - 0.8%
   * - top
     - VSS
     - 3.80 mV, 0.317%
     - 4.34 mV, 0.362%
     - 0.8%

The partition's worst pins and figures do not move. Its SRAMs' own supply
pins now drop 23 to 30 uV against 1 uV before, which shows that the check
feeds the added power to the macros. The top's worst pins stay where they were (``hold6039``
on VDD, ``_09909_`` on VSS), and its worst SRAM pin is ``g_oam[1]``'s bytes
SRAM at 5.26 mV on ``VDDARRAY``. The two levels' worst pins add up to 6.50 mV
(0.54%), within the 1.6%.

Sign-off's record holds ``power_mw`` of each level within 2%, so it was
renewed with ``--only power --record`` (power-record-1): 16.51 mW for the
partition and 81.36 mW for the top, the latter again with each copy at the
partition's figure in a scratch configuration named ``shaper_top``.

Retry with sign-off 1.6d
------------------------

We ran the power check of sign-off 1.6d again on the layouts of release 1.0
(partition ``base``, top ``eco``). Each level ran from a scratch copy of its
configuration without the counted settings, so that the check's own SRAM
figure stands alone. The check's help names no new setting for macros or
activity. With the settings, the same partition run gave 15.814 mW, the
recorded power of make-signoff-2, so the layout is the released one.

- retry-port-tool: the partition with ``--only power`` at full load, without
  the settings (727 s on three cores).
- retry-port-counted: the same run with the workload run's settings (664 s).
- retry-top-tool: the top's full-load window without the settings, each
  partition copy at 1 mW as in ``make power-ratios`` (186 s).

.. code-block:: text

   retry-port-tool      power_mw=12.239  macro_power_mw=0.155
   retry-port-counted   power_mw=15.814  macro_power_mw=3.730
   retry-top-tool       power_mw=13.570  macro_power_mw=4.072 (4.000 of it the copies)

.. list-table::
   :header-rows: 1

   * - SRAMs
     - check, sign-off 1.6d (mW)
     - counted (mW)
     - share
   * - partition's three, u_port0
     - 0.155 (0.049 to 0.056 each)
     - 3.575
     - 4.2 to 4.5%
   * - OAM, all eight
     - 0.072 (0.0089 to 0.0092 each)
     - 5.092
     - 1.4%

The check still weighs each access by the product of the enables' static
probabilities, with the same shares as before. The ``tool:`` row stays in
``signoff/pending`` with these figures, and so do the settings and ``make
sram-power-check``, which passed on this tree. Only the full-load window was
retried.

Not checked
-----------

- No whole sign-off run was made with the new settings. The top's full-load
  figure and its record rest on the partition's ``--only power`` run, given to
  the top as each copy's ``macro_mw``, which is what a whole top run takes
  from a whole partition run. The next ``make signoff`` will show it.
- The check's own SRAM figure stays beside the counted one, so the SRAMs are
  high by at most that figure (0.15 mW a partition and 0.07 mW for the strips
  at full load).
- The energy of the address, data and mask pins is left to the check, which
  weighs it with the same static probability of ``A_MEN``.
- Per-instance figures are not possible, so in the top's one-port run the two
  loaded strips' power lies on all eight strips. That run has no IR check.
- Only the typical corner, as the power check uses, and activity without cell
  delays.
- The power estimate (``make power``) read the tool's SRAM figure alone until
  commit 6c78cae, which adds the counted settings to it.
- The floorplan note's IR drop section and its maps quote signoff-port-4 and
  signoff-top-4, from before this change.
