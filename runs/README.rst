Runs
====

Every run that decided something has a record in this folder. Figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% derates and the flow SDC's
uncertainty, with ideal clocks before the clock tree. The SRAM views are
typical only, so every timing figure that crosses an SRAM is an estimate.
Hold, global-route overflow and DRC count are not measured before routing.
Wall time is given for the runs whose stage times were recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Wall time
     - Record
   * - S1
     - 1d21f8e
     - dematch_partition
     - unit synthesis
     - 895 ps arrival
     - 
     - 
     - 
     - 
     - 53,257 cells
     - 
     - ``first_synthesis.rst``
   * - S2
     - bca077b
     - dematch_partition
     - unit synthesis
     - 632 ps arrival
     - 
     - 
     - 
     - 
     - 46,756 cells
     - 
     - ``first_synthesis.rst``
   * - P2
     - bca077b
     - dematch_partition
     - placement
     - +59.8
     - 0
     - n/a
     - n/a
     - n/a
     - 51,352 cells, 7,776 um2
     - 
     - ``placement.rst``
   * - P3
     - 194a979
     - dematch_partition
     - placement
     - +41.3
     - 0
     - n/a
     - n/a
     - n/a
     - 51,381 cells, 7,778 um2
     - 
     - ``placement.rst``
   * - T3
     - 194a979
     - firn_ddm
     - placement
     - +128.3
     - 0
     - n/a
     - n/a
     - n/a
     - 10,825 cells, 1,767 um2
     - 
     - ``placement.rst``
   * - A1
     - 194a979
     - firn_ddm
     - sign SRAM pin access
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``sign_sram_access.rst``
   * - T4
     - c6ff53a
     - firn_ddm
     - placement, sign SRAMs unturned in a 45 um spine
     - +211.0
     - 0
     - n/a
     - n/a
     - n/a
     - 10,779 cells, 1,782 um2
     - 
     - ``placement.rst``, ``sign_sram_access.rst``
   * - R1
     - f94929a (earlier script)
     - dematch_partition
     - final, GDS
     - +7.5
     - 0
     - -1.7 ps (FF)
     - 0
     - 0
     - 53,972 cells, 8,021 um2
     - 
     - ``partition_route.rst``
   * - R2
     - f94929a
     - dematch_partition
     - final, GDS
     - +12.0
     - 0
     - +1.1 ps (FF)
     - 0
     - 0
     - 54,157 cells, 8,108 um2
     - 
     - ``partition_route.rst``
   * - R3
     - a836ae0
     - dematch_partition
     - final, GDS, whole sign-off
     - +8.7
     - 0
     - -4.6 ps (FF)
     - 0
     - 0
     - 54,480 cells, 8,128 um2
     - 
     - ``partition_signoff.rst``
   * - R4
     - 960ad22
     - dematch_partition
     - final, GDS, whole sign-off
     - +14.4
     - 0
     - -3.6 ps (FF)
     - 0
     - 0
     - 54,485 cells, 8,128 um2
     - 
     - ``partition_signoff.rst``
   * - T5
     - 960ad22
     - firn_ddm
     - clock tree, stopped in global routing
     - -22.4 (flow)
     - -205.6
     - 
     - 9,821 (scratch, 5 iterations)
     - 
     - 12,996 cells
     - 
     - ``top_route.rst``
   * - T6
     - 22adb50
     - firn_ddm
     - final, GDS, sign-off timing and layout
     - -19.1
     - 
     - -77.6 ps (shift, SS)
     - 0
     - 0
     - 13,866 cells, 2,058 um2
     - 
     - ``top_route.rst``
   * - R5
     - f488a55
     - dematch_partition
     - ECO stage, stopped
     - +1.5 (flow)
     - 0
     - +1.2 ps (FF, flow)
     - 0
     - 
     - 54,287 cells
     - 
     - ``closure.rst``
   * - T7
     - 1997ce7
     - firn_ddm
     - final, GDS, sign-off timing and ir (partition R4)
     - +45.9
     - 0
     - +5.2 ps (shift, FF)
     - 0
     - 5 (after the ECO)
     - 12,847 cells
     - 
     - ``closure.rst``
   * - R6
     - d5faa5b
     - dematch_partition
     - final, GDS, whole sign-off, SIGNOFF PASS
     - +101.9
     - 0
     - +7.3 ps (FF)
     - 0
     - 0
     - 53,945 cells, 8,058 um2
     - 
     - ``closure.rst``
   * - T8
     - cdc9e64
     - firn_ddm
     - final, GDS, sign-off without DRC (partition R6)
     - +34.2
     - 0
     - -4.5 ps (shift, FF)
     - 0
     - 0
     - 12,922 cells, 1,795 um2
     - 
     - ``closure.rst``
   * - T9
     - 567a583
     - firn_ddm
     - final, GDS, whole sign-off (partition R6), FAIL on one hold path
     - +32.4
     - 0
     - -16.9 ps (shift, FF)
     - 0
     - 0
     - 12,920 cells, 1,795 um2
     - 
     - ``closure.rst``

   * - R7
     - 7004288, ECO from fcd46da
     - dematch_partition
     - final, GDS, whole sign-off, SIGNOFF PASS, clean build
     - +130.2
     - 0
     - +6.7 ps (FF)
     - 0
     - 0
     - 54,406 cells, 8,128 um2, 54.4%
     - 
     - ``closure_54.rst``
   * - T10
     - 7d3b5bd
     - firn_ddm
     - final, GDS, whole sign-off (partition R7), FAIL on one slew
     - +42.3
     - 0
     - +7.9 ps
     - 0
     - 
     - 1,773 um2
     - 
     - ``closure_54.rst``
   * - T11
     - 4cdaaf5
     - firn_ddm
     - final, GDS, whole sign-off twice (partition R7), FAIL on ir, then on levels; flat hold missed
     - +43.0
     - 0
     - +8.0 ps (flat -9.8 ps at FF)
     - 0
     - 0
     - 12,667 cells
     - 
     - ``closure_54.rst``
   * - T12
     - faeb6ad
     - firn_ddm
     - final, GDS, whole sign-off (partition R7), SIGNOFF OPEN on one hold path; every project check passes
     - +43.8
     - 0
     - -15.4 ps (shift, FF, pending); +8.1 ps in the other modes
     - 0
     - 0
     - 12,795 cells, 1,793 um2
     - 
     - ``closure_54.rst``
   * - R8
     - 7172c7a
     - dematch_partition
     - final, GDS, whole sign-off, SIGNOFF PASS, clean build, not resumed
     - +130.2
     - 0
     - +8.1 ps (FF)
     - 0
     - 0
     - 54,407 cells, 8,128 um2, 54.4%
     - 
     - ``closure_release.rst``
   * - T13
     - 7172c7a
     - firn_ddm
     - final, GDS, whole sign-off (partition R8), SIGNOFF PASS, clean build, not resumed; every project check passes
     - +49.7
     - 0
     - +8.2 ps (FF)
     - 0
     - 0
     - 13,071 cells, 1,813 um2
     - 
     - ``closure_release.rst``
   * - R9
     - 14535bf
     - dematch_partition
     - final, GDS, whole sign-off, SIGNOFF PASS, clean build, not resumed
     - +130.2
     - 0
     - +8.1 ps (FF)
     - 0
     - 0
     - 54,407 cells, 8,128 um2, 54.4%
     - 
     - ``release_1_1.rst``
   * - T14
     - 35ba171
     - firn_ddm
     - final, GDS, whole sign-off (partition R9), FAIL on clock slew at one leaf
     - +30.5
     - 0
     - +8.1 ps (FF)
     - 0
     - 0
     - 12,956 cells
     - 
     - ``release_1_1.rst``
   * - T15
     - 14535bf
     - firn_ddm
     - final, GDS, whole sign-off (partition R9), SIGNOFF PASS, clean build, not resumed; every project check passes
     - +30.9
     - 0
     - +8.1 ps (FF)
     - 0
     - 0
     - 12,951 cells, 1,809 um2
     - 
     - ``release_1_1.rst``
   * - T16
     - cca26b6, broadcast rule left out (trial, not committed)
     - firn_ddm
     - final, GDS, whole sign-off (partition R9), FAIL on clock slew at the run synchronizer
     - +33.5
     - 0
     - +8.2 ps (FF)
     - 0
     - 0
     - 12,916 cells, 1,798 um2
     - 
     - ``release_1_1.rst``
   * - T17
     - cca26b6 with the clock stage of the next commit
     - firn_ddm
     - final, GDS, whole sign-off (partition R9), SIGNOFF PASS, from T15's placement
     - +32.0
     - 0
     - +8.1 ps (FF)
     - 0
     - 0
     - 12,975 cells, 1,812 um2
     - 
     - ``release_1_1.rst``
   * - R10
     - e586214
     - dematch_partition
     - final, GDS, whole sign-off, SIGNOFF PASS with the lock compared
     - +130.3
     - 0
     - +8.1 ps (FF)
     - 0
     - 0
     - 8,128 um2
     - about 3 h 15 min for the whole build with T18
     - ``release_1_2_build.rst``
   * - T18
     - e586214
     - firn_ddm
     - final, GDS, whole sign-off (partition R10), SIGNOFF PASS with the lock compared
     - +32.0
     - 0
     - +8.1 ps (FF)
     - 0
     - 0
     - 1,812 um2
     - with R10
     - ``release_1_2_build.rst``
   * - T19
     - af781d6 (working folder, on a partition built from R12's inputs)
     - firn_ddm
     - final, GDS, sign-off without the record: FAIL on 96 loops behind the scan port buffers
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - T20
     - a37fdc7 (working folder)
     - firn_ddm
     - final, GDS, sign-off structure and equivalence only, PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - R12
     - a37fdc7
     - dematch_partition
     - final, GDS, whole sign-off, SIGNOFF PASS with the lock compared
     - +113.8
     - 0
     - +8.0 ps (FF)
     - 0
     - 0
     - 54,537 cells, 8,130 um2
     - 76.6 min to the views, 14 min sign-off
     - ``release_1_2.rst``
   * - T21
     - a37fdc7
     - firn_ddm
     - final, GDS, whole sign-off (partition R12), SIGNOFF PASS with the lock compared
     - +60.4
     - 0
     - +8.1 ps (FF)
     - 0
     - 0
     - 12,652 cells, 1,784 um2
     - 23.3 min to the views, 32 min sign-off; 2 h 25 min for the whole build, and 14 min for the checks' rerun at 8872606
     - ``release_1_2.rst``
   * - R13
     - 4bb5270
     - dematch_partition
     - final, GDS, whole sign-off, SIGNOFF PASS with the lock compared
     - +147.0
     - 0
     - +7.8 ps (FF)
     - 0
     - 0
     - 54,399 cells, 8,121 um2
     - 49.8 min to the views
     - ``release_1_3.rst``
   * - T22
     - 4bb5270
     - firn_ddm
     - final, GDS, whole sign-off (partition R13), SIGNOFF FAIL on electrical (``scan_out[0]`` at 317.3 ps)
     - +83.7
     - 0
     - +8.1 ps (FF)
     - 0
     - 0
     - 12,630 cells, 1,778 um2
     - 27.2 min to the views; 2 h 1 min for the whole build
     - ``release_1_3.rst``
   * - R14
     - 873056a
     - dematch_partition
     - final, GDS, whole sign-off, SIGNOFF PASS with the lock compared; identical to R13
     - +147.0
     - 0
     - +7.8 ps (FF)
     - 0
     - 0
     - 54,399 cells, 8,121 um2
     - 40.3 min to the views
     - ``release_1_3.rst``
   * - T23
     - 873056a
     - firn_ddm
     - final, GDS, whole sign-off (partition R14), SIGNOFF PASS with the lock compared
     - +83.6
     - 0
     - +8.1 ps (FF)
     - 0
     - 0
     - 12,628 cells, 1,778 um2
     - 21.6 min to the views; 1 h 54 min for the whole build
     - ``release_1_3.rst``

The layout pictures ``dematch_partition_place.png``, ``firn_ddm_place.png``
and ``firn_ddm_place_small.png`` were written from the placed databases of
runs R6 and T9 by ``make pictures``. ``dematch_partition_final.png``,
``firn_ddm_final.png`` and ``firn_ddm_final_small.png`` are written from the
final databases of
runs R14 and T23 by ``make pictures-final``. Both use
``scripts/layout_picture.py``.
``firn_ddm_sign_sram_access.png`` is written by ``make sign-access``.
