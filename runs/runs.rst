Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS) unless the row says otherwise, and area is cells and SRAMs without fill.
Each run's record stands beside this table. The release record
(``runs/releases.rst``) gives every release with its commit, its runs and
what changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth_first``
     - synthesis
     - +20 (ideal clocks, no wires)
     - 0
     - not timed
     - 
     - 
     - 16,737
   * - ``place_first``
     - detailed placement
     - +28.6 (-70.8 after global placement)
     - 0
     - not repaired
     - 0 (trial route)
     - 
     - about 18,300 (53.6% of the core)
   * - ``route_first``
     - GDS and views
     - +34.1
     - 0
     - +15.2
     - 0
     - 680 M4 markers where SRAMs abut
     - 19,011
   * - ``signoff_first``
     - whole sign-off
     - +42.4
     - 0
     - +14.9 (FF)
     - 0
     - 0
     - 18,834
   * - ``signoff_second``
     - whole sign-off after the model fixes
     - +41.3
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 18,895
   * - ``hold_buffers``
     - change stage fixes, then ``slack``, ``electrical`` and ``corners``
     - +41.4
     - 0
     - +13.8 (FF)
     - 
     - 
     - 18,784
   * - ``timing_model``
     - hand-off timing models against flat timing
     - within 1 ps of flat timing
     - 
     - within 1 ps of flat timing
     - 
     - 
     - 
   * - ``signoff_third``
     - whole sign-off with ``--record`` after the change stage fixes and the
       new virus
     - +41.4
     - 0
     - +13.8 (FF)
     - 0
     - 0
     - 18,784
   * - ``ir_both``
     - static IR drop of the virus and sustained workloads
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff_clean``
     - ``make signoff`` from a clean checkout: synthesis to GDS, whole
       sign-off and the project's checks
     - +41.4
     - 0
     - +13.8 (FF)
     - 0
     - 0
     - 18,784
   * - ``release_1_0``
     - whole sign-off with ``--release`` from a second clean checkout
     - +41.4
     - 0
     - +13.8 (FF)
     - 0
     - 0
     - 18,784
   * - ``ir_sustained_signoff``
     - sign-off power and ir on the virus and the sustained workload, on the
       pin-plan database of ``signoff_pins``
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff_pins``
     - GDS and views with the fixed pin plan, whole sign-off with
       ``--record`` and the project's checks
     - +38.9
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 18,775
   * - ``pins_bench_power``
     - sign-off bench and power only, on the database of ``signoff_pins``
       with the bench of ae94bf8: same bench figures and virus power
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``signoff_clean_1_1``
     - ``make signoff`` from a clean checkout of release 1.1: synthesis to
       GDS, whole sign-off, sustained power and ir, and the project's checks
     - +38.9
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 18,775
   * - ``release_1_1``
     - whole sign-off with ``--release`` from a second clean checkout of
       release 1.1
     - +38.9
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 18,775
   * - ``hold_trial_1``
     - GDS with the chains ordered by leaf (leaves by mean place along the
       stitched chain), the new margins and delay cells; sign-off slack,
       electrical and corners only: 1,374 hold buffers, but 8% more wire
     - +43.1
     - 0
     - +9.1 (FF)
     - 0
     -
     -
   * - ``hold_trial_2``
     - as ``hold_trial_1`` with each leaf placed by side and height and taken
       nearest first: 1,594 hold buffers, 1.7% more wire than release 1.1
     - +48.3
     - 0
     - +10.1 (FF)
     - 0
     -
     -
   * - ``signoff_hold``
     - GDS and views at commit f6eb9a0 (chains by leaf, new hold margins,
       delay cells, ``scan_en`` timed in shift), whole sign-off with
       ``--record``
     - +48.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 18,519
   * - ``signoff_clean_1_2``
     - ``make signoff`` from a clean checkout of release 1.2: synthesis to
       GDS, whole sign-off, sustained power and ir, and the project's checks
     - +48.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 18,519
   * - ``release_1_2``
     - whole sign-off with ``--release`` from a second clean checkout of
       release 1.2
     - +48.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 18,519
   * - ``signoff_spares``
     - GDS and views of the base with 56 spare clusters at commit 16b1249,
       whole sign-off with ``--record`` (SIGNOFF PASS, 29 passed)
     - +44.1
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 18,550
   * - ``eco1_frozen``
     - revision 1's first layout, frozen check alone: V5 and M6 changed on
       two tap nets routed on M6, so taps are now taken only from nets
       routed at or below M5
     -
     -
     -
     -
     - 0
     -
   * - ``eco1_attempts``
     - three whole runs of revision 1's configuration, stopped on their
       first failure: an undriven spare input (a spare flop left
       unconnected), the base's bench on the patched RTL (a stale patched
       copy), and two registers different from the patched netlist (data
       byte 0 at frame position 7)
     -
     -
     -
     -
     -
     -
   * - ``signoff_eco1``
     - revision 1 at commit 7ad37c4 on the base of ``signoff_spares``, whole
       sign-off with ``--record`` (SIGNOFF PASS, 30 passed, no cell added,
       removed, moved or resized, 97 nets rerouted)
     - +44.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 18,550
   * - ``release_1_3``
     - ``make signoff SIGNOFF_OPTIONS=--release`` from a clean checkout of
       commit 67c993a: both revisions rebuilt, each signed off with
       ``--release`` (SIGNOFF PASS, 30 and 31 passed), its sustained
       workload and the project's checks
     - +44.1
     - 0
     - +9.5 (FF), +9.4 (FF) for revision 1
     - 0
     - 0
     - 18,550
   * - ``so_eco2_dev``
     - revision 2's first form (70 cone gates from 20 clusters) on revision
       1, electrical, slack and frozen only: 12 pins over the slew limit at
       SS, up to 0.50 ns
     -
     -
     -
     -
     -
     -
   * - ``signoff_eco2``
     - revision 2 on revision 1 in the development build, with the patches,
       cones and taps of commit 597a46c and an earlier form of its bench
       patch, whole sign-off with ``--record`` (SIGNOFF PASS, 30 passed, no cell added, removed,
       moved or resized, 43 nets rerouted)
     - +44.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 18,550
   * - ``release_1_4``
     - ``make signoff SIGNOFF_OPTIONS=--release`` from a clean checkout of
       commit 80813bb: all three revisions rebuilt, each signed off with
       ``--release`` (SIGNOFF PASS, 30, 31 and 31 passed), its sustained
       workload and the project's checks
     - +44.1
     - 0
     - +9.5 (FF), +9.4 (FF) for revisions 1 and 2
     - 0
     - 0
     - 18,550
   * - ``grade_first``
     - the 950 MHz grade from synthesis to the final database, crossing and
       reset pin bounds still at 1.176 ns (record ``runs/grade_950.rst``)
     - +29.6 (router)
     - 0
     - +10.5 (router)
     - 2 tracks
     - 0
     - 18,796
   * - ``grade_second``
     - the 950 MHz grade with the crossings and reset pins bounded at
       1.052 ns, the grade's database (final DEF 0b77d20538a2)
     - +20.0 (router)
     - 0
     - +9.9 (router)
     - 2 tracks
     - 0
     - 18,813
   * - ``signoff_950``
     - whole sign-off of ``grade_second``: every timing, power, IR and
       layout check passed; the bench, coverage, mutants and gate
       simulations failed on the random run at 1.052 ns, a bench fault
     - +21.4
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 18,664
   * - ``signoff_950b``
     - the same database with revision 2's corrected bench, whole sign-off
       with ``--record`` (SIGNOFF PASS, 29 passed)
     - +21.4
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 18,664
   * - ``release_1_5``
     - ``make signoff SIGNOFF_OPTIONS=--release`` from a clean checkout of
       commit f4d76e9: revisions 0 to 2 and the 950 MHz grade rebuilt, each
       signed off with ``--release`` (SIGNOFF PASS, 30, 31, 31 and 30
       passed), its sustained workload and the project's checks
     - +44.1, +21.4 for the grade
     - 0
     - +9.4 (FF), +10.3 (FF) for the grade
     - 0
     - 0
     - 18,550 and 18,664
   * - ``release_1_6``
     - ``make signoff SIGNOFF_OPTIONS=--release`` from a clean checkout of
       commit 64246d7: the four designs of release 1.5 rebuilt with revision
       2's corrected bench, each signed off with ``--release`` (SIGNOFF PASS,
       30, 31, 31 and 30 passed), its sustained workload, the project's
       checks and ``make check-cases``
     - +44.1, +21.4 for the grade
     - 0
     - +9.4 (FF), +10.3 (FF) for the grade
     - 0
     - 0
     - 18,550 and 18,664
   * - ``rev3_first``
     - Revision 3 and the grade from synthesis to GDS; sign-off's electrical
       check failed revision 3's ``ring_rst_n`` (no port buffer)
       (``runs/rev3.rst``)
     - +36.8, +16.9 for the grade (layout)
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
   * - ``rev3_second``
     - GDS with the reset pins' buffers kept; sign-off's non-bench checks
       passed on both, the pin plan check failed chain 15 of revision 3
     - not recorded
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
   * - ``rev3_third``
     - Global route, stopped with four M6 gcells one track over
     - not timed after the stop
     - 
     - 
     - 4 gcells
     - 
     - 
   * - ``rev3_fourth``
     - GDS of both parts with each chain ended near its pin and the M6/M7
       reserve at 10%; the databases of release 1.7
     - +40.8, +28.4 for the grade (layout)
     - 0
     - +8.8, +11.0 for the grade (layout)
     - 0
     - 0
     - 18,621 and 18,790
   * - ``signoff_rev3``, ``signoff_950c``, ``signoff_rev3_bench``, ``signoff_950c_bench``
     - Sign-off's checks of ``rev3_fourth`` with ``--record``, every check
       passed (goals wait for the layout figures in the bench runs)
     - +45.5, +30.7 for the grade
     - 0
     - +6.7 (FF), +10.6 (FF) for the grade
     - 0
     - 0
     - 18,621 and 18,790
   * - ``release_1_7``
     - ``make signoff SIGNOFF_OPTIONS=--release`` from a clean checkout of
       commit 3dde572: revision 3 and the grade rebuilt (same final DEFs as
       ``rev3_fourth``) and signed off with ``--release`` (SIGNOFF PASS, 30
       and 30 passed), their sustained workloads and the project's checks,
       of which ``check-utilization`` failed both
     - +45.5, +30.7 for the grade
     - 0
     - +6.7 (FF), +10.6 (FF) for the grade
     - 0
     - 0
     - 18,621 and 18,790
   * - ``rev4_first``
     - Revision 4's first form (pending bit from the read cycle at R + 1) and
       the grade to GDS; sign-off stopped before its bench, after the
       bench's ``goback_resume`` failed at 0.409 NACKs a cycle
       (``runs/rev4.rst``)
     - +20.0 (layout)
     - 0
     - +8.3 (layout)
     - 0
     - 0
     - not recorded
   * - ``rev4_second``
     - Revision 4 (late row in the drain search) and the grade to GDS; the
       databases of release 1.8
     - +42.4, +12.3 for the grade (layout)
     - 0
     - +10.9, +10.7 for the grade (layout)
     - 0
     - 0
     - 18,623 and 18,819
   * - ``signoff_rev4``, ``signoff_950d``
     - Whole sign-off of ``rev4_second`` with ``--record`` (SIGNOFF PASS, 29
       and 29 passed), its sustained workloads and the project's checks, of
       which ``check-utilization`` failed both
     - +54.6, +18.4 for the grade
     - 0
     - +10.9 (FF), +9.7 (FF) for the grade
     - 0
     - 0
     - 18,623 and 18,819
   * - ``release_1_8``
     - ``make signoff SIGNOFF_OPTIONS=--release`` from a clean checkout of
       commit dce12d2: revision 4 and the grade rebuilt (same final DEFs as
       ``rev4_second``) and signed off with ``--release`` (SIGNOFF PASS, 30
       and 30 passed), their sustained workloads and the project's checks,
       of which ``check-utilization`` failed both
     - +54.6, +18.4 for the grade
     - 0
     - +10.9 (FF), +9.7 (FF) for the grade
     - 0
     - 0
     - 18,623 and 18,819
