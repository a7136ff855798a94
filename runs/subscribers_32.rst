Placed timing at 32 subscribers
===============================

The design review asks for placed timing at the slow corner with
SUBSCRIBERS at 32 as well as at the chosen 16. We synthesized both from the
RTL of commit 4bdafef (32 by a parameter on the synthesis command line, so
the RTL keeps 16) and placed both in the same outline of 1,858.6 x 1,020.6 um
with the same flow.

.. list-table::
   :header-rows: 1

   * - slow corner, after placement
     - SUBSCRIBERS 32
     - SUBSCRIBERS 16
   * - cells after synthesis
     - 35,327
     - 31,816
   * - cells after placement
     - 40,603
     - 35,821
   * - utilization, cells and SRAMs
     - 60.0%
     - 52.0%
   * - setup WNS / TNS (ns)
     - -0.948 / -25.3
     - -0.177 / -0.32
   * - hold WNS before the clock tree (ns)
     - -0.427
     - -0.378
   * - floorplan check
     - fails, projected 62.2%
     - passes, 53.9%

.. code-block:: text

   -0.948  u_leaf_state.profile_sub_copy[6]$_DFF_P_/Q  ->  p3_elapsed[48]$_DFF_P_/D
   -0.820  same start                                   ->  p3_elapsed[43]/D
   -0.775  same start                                   ->  p3_stamp[8]$_DFFE_PP_/D

At 32 the subscriber index fans out to twice the timestamps, and the
one-hot timestamp mux in front of the elapsed-time subtraction gets one
level deeper. This is the loop that the design review found too slow at 32
(R11); with the registered selects it now misses by 0.95 ns instead of the
1.0 ns estimated for the first plan, and the outline would need about 15%
more core area to hold 54%. We keep 16. The run used commit 4bdafef's RTL
with the outline of the reshaped floorplan, which was not yet committed at
the time.
