.. ============================================================================
.. library-1.rst
.. Standard-cell Liberty read by each step, and its slack change
.. ============================================================================

=====================================================
Run library-1: one standard-cell Liberty revision
=====================================================

Two revisions of the standard-cell Liberty are installed. The PDK's
(``libs.ref/sg13g2_stdcell/lib``) is revision 0.1.4 of 2025-11-04. The
layout flow's platform copy (``platforms/ihp-sg13g2/lib``) is revision 0.1.3
of 2025-06-13. The two differ in 7,066 lines of the slow corner's file.

1 What each step read in release 1.1
=====================================

Synthesis, the equivalence reference, the top's layout flow, its views,
the flat run, the power and drop scripts and the hand-off comparison read
the PDK's 0.1.4. The partition's layout flow and its three timing views
read the flow's 0.1.3 (``CHANNEL_SLOW_LIBS``, ``CHANNEL_TYP_LIBS`` and
``CHANNEL_FAST_LIBS`` pointed at the platform folder).

Neither sign-off configuration named a corner library, so sign-off took
its kit default. The timing scripts that it leaves in its build folder
(``timing/MODE/CORNER/sta.tcl`` and ``audit.tcl``) of the release 1.1 runs
were read for every mode and corner of both levels. They load the
following files, the same in every mode.

.. table:: Liberty read by sign-off in release 1.1 (build of run release-1.1)

   ================ ========================================================== ==========================================
   Corner           Standard cells                                             SRAMs
   ================ ========================================================== ==========================================
   slow_1p08V_125C  platform copy, ``sg13g2_stdcell_slow_1p08V_125C.lib``,     256x32 from the PDK; 256x48 and 256x64
                    revision 0.1.3                                             from the platform copy
   typ_1p20V_25C    platform copy, ``sg13g2_stdcell_typ_1p20V_25C.lib``,       as above, typical files
                    revision 0.1.3
   fast_1p32V_m40C  platform copy, ``sg13g2_stdcell_fast_1p32V_m40C.lib``,     as above, fast files (m55C)
                    revision 0.1.3
   ================ ========================================================== ==========================================

The sign-off power script (``power/clocks.tcl``) also read the platform's
typical file. The platform's 256x48 and 256x64 SRAM files differ from the
PDK's in one line, a ``max_capacitance`` written as a quoted string, which
sign-off rewrites in its own copy to the PDK's value, so the SRAM timing is
the same from either source. The README's statement that sign-off read
0.1.4 was wrong and has been corrected.

2 Change
========

From release 1.2 every step reads the PDK's 0.1.4. The partition's settings
take their standard-cell files from the PDK's folder, and both sign-off
configurations name the PDK's file for each of the three corners under
``[[corner]]``. The technology and cell LEF stay the flow's, which are the
ones that sign-off's routing check reads. Sign-off's scripts of the new
runs load ``libs.ref/sg13g2_stdcell/lib`` at every corner.

3 Slack change on the same layouts
==================================

To separate the library from the other changes of release 1.2, sign-off
timing (``--only slack``) was run on the final databases of release 1.1
with the new configurations, so that only the standard-cell Liberty
differs. The top was read with the partition's release 1.1 views, which
were written from 0.1.3. The worst slacks by corner, in mode func, are
listed below. Capture setup moved by the same amount.

.. table:: Worst slack of the release 1.1 layouts by standard-cell revision, ns

   ========== ================== ============= ============= ==========
   Level      Check and corner   0.1.3         0.1.4         Change
   ========== ================== ============= ============= ==========
   eq_channel setup, slow        +1.184        +0.860        -0.324
   eq_channel hold, slow         +0.144        +0.108        -0.036
   eq_channel setup, fast        +2.954        +2.842        -0.112
   eq_channel hold, fast         +0.041        +0.019        -0.022
   urial_eq   setup, slow        +0.408        +0.284        -0.124
   urial_eq   hold, slow         +0.332        +0.289        -0.043
   urial_eq   setup, fast        +2.357        +2.310        -0.047
   urial_eq   hold, fast         +0.100        +0.076        -0.024
   ========== ================== ============= ============= ==========

The 0.1.4 cells are slower at the slow corner, so both levels lose setup
slack, and the partition most, since its own cells were repaired against
0.1.3. Nothing failed on the old layouts. The flat run already read 0.1.4
for both levels' cells, so its figures change only with the new layouts.
The slacks of the release 1.2 layouts, laid out and repaired on 0.1.4, are
given in the release records.
