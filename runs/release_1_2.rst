Release 1.2
===========

Release 1.2 carries the scan chains ordered by clock-tree leaf, the hold
margins derived from the measured gap to sign-off, the delay cells in hold
repair, ``scan_en`` timed in the shift mode and the shift timing models (see
the hold recovery record and the README). These runs rebuild it from clean
checkouts and sign it off.

Setup
-----

Two fresh clones of commit f6eb9a0, each with an empty ``build`` folder and
an empty home folder, started side by side:

- ``signoff_clean_1_2``: ``make signoff``, which ran synthesis to the GDS and
  the views (9 minutes), the whole sign-off without ``--record`` (45
  minutes), sign-off's power and ir on the sustained workload (``make
  ir-signoff-sustained``, 20 minutes) and ``make checks`` (41 minutes), 115
  minutes in all. ``make handoff`` and ``make handoff-cases`` followed in
  the same clone.
- ``release_1_2``: ``make gds views`` and ``signoff run
  signoff/quilotoa_rtx.toml -j 4 --release``, 83 minutes in all.

Both final DEFs equal the one that the recorded run ``signoff_hold`` judged
in a third clone of the same commit (sha256 b0f98275e089). The record check
of ``signoff_clean_1_2`` compared every recorded figure with
``runs/signoff.csv`` and passed (28 of 28). The release run's report marks a
release run (``release: true``) with the verdict PASS and nothing not run.

Verdict of ``signoff_clean_1_2``
--------------------------------

The whole verdict as the command printed it, with the logs folder given
relative to the clone:

::

   signoff 1.6d: quilotoa_rtx (block, asap7); logs in build/signoff/quilotoa_rtx
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  size         2 of 2 items passed, 106 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 146 s
   PASS  bench        16 of 16 items passed, 311 s
   PASS  crossings    9 of 9 items passed, 458 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[12] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[13] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[14] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[15] is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 465 s
   PASS  equiv        6 of 6 items passed, 759 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  grid         7 of 7 items passed, 768 s
   PASS  placement    4 of 4 items passed, 811 s
   PASS  lvs          7 of 7 items passed, 900 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed, 1108 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 1118 s
   PASS  slack        42 of 42 items passed, 1124 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1126 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          6 of 6 items passed, 1394 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       11 of 11 items passed, 1406 s
   PASS  power        4 of 4 items passed, 1804 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 963.732 to 5079.73 ns of the run's 8905
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 1877 s
   PASS  gatesim      24 of 24 items passed, 2221 s
   PASS  ir           2 of 2 items passed, 2343 s
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
   PASS  exceptions   3 of 3 items passed, 2456 s
   PASS  constrained  19 of 19 items passed, 2457 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 2458 s
   PASS  sdc          21 of 21 items passed, 2458 s
           note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
   PASS  drc          3 of 3 items passed, 2639 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 68780 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2710 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_first_burst_cycles=12 bench_power_window_start_ns=963.73 bench_power_window_end_ns=5079.7 bench_sustained_events_per_kcycle=1000 bench_sustained_bursts_per_kcycle=562 bench_virus_sram_access_pct_list0=100 bench_virus_sram_access_pct_list1=100 bench_virus_sram_access_pct_list2=100 bench_virus_sram_access_pct_list3=100 bench_virus_sram_access_pct_state0=100 bench_virus_sram_access_pct_state1=100 bench_virus_sram_access_pct_state2=100 bench_virus_sram_access_pct_state3=100 synth_cells=62408 die_area_um2=34911 core_area_um2=34104 cell_area_um2=10092 wire_length_um=4.5358e+05 power_mw=58.79 period_ns=1.176 setup_slack_ns=0.048348 hold_slack_ns=0.010127 timed_endpoints=61070 exceptions=9 excepted_endpoints=1320 max_delays_ns=1.176
   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults

Verdict of ``release_1_2``
--------------------------

::

   signoff 1.6d: quilotoa_rtx (block, asap7); logs in build/signoff/quilotoa_rtx
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  size         2 of 2 items passed, 110 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 147 s
   PASS  placement    4 of 4 items passed, 636 s
   PASS  crossings    9 of 9 items passed, 752 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: scan_in[0] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[1] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[2] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[3] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[4] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[5] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[6] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[7] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[8] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[9] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[10] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[11] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[12] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[13] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[14] is taken as 0, so paths along the scan chains are not searched
           note: scan_in[15] is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 850 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 875 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  grid         7 of 7 items passed, 958 s
   PASS  bench        16 of 16 items passed, 1471 s
   PASS  coverage     3 of 3 items passed, 1772 s
   PASS  rtl          6 of 6 items passed, 2047 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       11 of 11 items passed, 2193 s
   PASS  electrical   13 of 13 items passed, 2302 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2312 s
   PASS  slack        42 of 42 items passed, 2318 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2320 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        4 of 4 items passed, 2719 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 963.732 to 5079.73 ns of the run's 8905
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 3032 s
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
   PASS  routing      6 of 6 items passed, 3087 s
   PASS  exceptions   3 of 3 items passed, 3441 s
   PASS  constrained  19 of 19 items passed, 3442 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 3443 s
   PASS  sdc          21 of 21 items passed, 3443 s
           note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
   PASS  gatesim      24 of 24 items passed, 3534 s
   PASS  drc          3 of 3 items passed, 4299 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 68780 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4440 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_first_burst_cycles=12 bench_power_window_start_ns=963.73 bench_power_window_end_ns=5079.7 bench_sustained_events_per_kcycle=1000 bench_sustained_bursts_per_kcycle=562 bench_virus_sram_access_pct_list0=100 bench_virus_sram_access_pct_list1=100 bench_virus_sram_access_pct_list2=100 bench_virus_sram_access_pct_list3=100 bench_virus_sram_access_pct_state0=100 bench_virus_sram_access_pct_state1=100 bench_virus_sram_access_pct_state2=100 bench_virus_sram_access_pct_state3=100 synth_cells=62408 die_area_um2=34911 core_area_um2=34104 cell_area_um2=10092 wire_length_um=4.5358e+05 power_mw=58.79 period_ns=1.176 setup_slack_ns=0.048348 hold_slack_ns=0.010127 timed_endpoints=61070 exceptions=9 excepted_endpoints=1320 max_delays_ns=1.176
   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults

Worst paths
-----------

The three worst setup paths in ``func`` at SS and the three worst hold paths
at FF in each mode of ``signoff_clean_1_2``, taken from its timing reports by
``scripts/reports/worst_paths.py``. The setup margin sits on the read data of
the state SRAMs into the list update, as in release 1.1. The worst hold paths
are now scan links, at +10.1 ps, the margin to which the flow repairs less
the gap to sign-off.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Startpoint
     - Endpoint pin
     - Slack (ps)
     - Units (start, end)
   * - func, SS, setup
     - ``g_lane[2].u_lane.g_pair[0].u_state_ram.u_macro``
     - ``g_lane[2].u_lane.u_list.above_q[2]$_DFFE_PP_/D``
     - +48.3
     - lane 2, state SRAM; lane 2, list update
   * - func, SS, setup
     - ``g_lane[0].u_lane.g_pair[0].u_state_ram.u_macro``
     - ``g_lane[0].u_lane.u_list.above_q[0]$_DFFE_PP_/D``
     - +50.2
     - lane 0, state SRAM; lane 0, list update
   * - func, SS, setup
     - ``g_lane[2].u_lane.g_pair[0].u_state_ram.u_macro``
     - ``g_lane[2].u_lane.u_list.above_q[1]$_DFFE_PP_/D``
     - +51.0
     - lane 2, state SRAM; lane 2, list update
   * - func, FF, hold
     - ``u_ring_node.count_copy[203]$_DFF_P_``
     - ``u_ring_node.count_copy[133]$_DFF_P_/SI``
     - +10.1
     - ring node
   * - func, FF, hold
     - ``g_lane[0].u_lane.iss_last[2]$_DFFE_PP_``
     - ``g_lane[0].u_lane.iss_last[1]$_DFFE_PP_/SI``
     - +10.9
     - lane 0, lane top level
   * - func, FF, hold
     - ``g_lane[0].u_lane.u_queue.g_entry[3].entry[78]$_DFF_P_``
     - ``g_lane[0].u_lane.u_window_queue.head_data[45]$_DFFE_PP_/SI``
     - +10.9
     - lane 0, operation queue; lane 0, window queue
   * - shift, FF, hold
     - ``u_ring_node.count_copy[203]$_DFF_P_``
     - ``u_ring_node.count_copy[133]$_DFF_P_/SI``
     - +10.1
     - ring node
   * - shift, FF, hold
     - ``g_lane[0].u_lane.iss_last[2]$_DFFE_PP_``
     - ``g_lane[0].u_lane.iss_last[1]$_DFFE_PP_/SI``
     - +10.9
     - lane 0, lane top level
   * - shift, FF, hold
     - ``g_lane[0].u_lane.u_queue.g_entry[3].entry[78]$_DFF_P_``
     - ``g_lane[0].u_lane.u_window_queue.head_data[45]$_DFFE_PP_/SI``
     - +10.9
     - lane 0, operation queue; lane 0, window queue

Sustained workload
------------------

``make ir-signoff-sustained`` in the same clone::

   signoff run -j 8 signoff/quilotoa_rtx.toml -D workload=sustained --only power,ir --out build/signoff/quilotoa_rtx-sustained
   PASS  power        4 of 4 items passed, 750 s
           note: activity is counted from 2139.73 to 11547.7 ns of the run's 15255
   PASS  ir           2 of 2 items passed, 1182 s
   figures: power_mw=51.851
   ir_map: VDD: 551864 pin nodes, worst drop 7.37 mV (1.053%) at (84.996, 166.050) um, instance clkbuf_sram_g_lane_1_u_lane_g_pair_0_u_list_ram_u_macro11001
   ir_map: VSS: 551864 pin nodes, worst drop 6.63 mV (0.947%) at (84.996, 165.780) um, instance clkbuf_sram_g_lane_1_u_lane_g_pair_0_u_list_ram_u_macro11001

The run is partial by design (``--only power,ir``), and the make target
fails unless both checks pass on the sustained workload of the same DEF.

Own checks
----------

``make checks`` ran after the sign-off command on the same database, and
every check passed:

::

   check-scan-shift     16 chains, 423 to 750 flops, every chain shifted without a wrong bit    PASS
   check-fourstate      every control output known after reset, RTL and netlist                PASS
   check-clock          clk insertion 238.3 / 177.9 / 144.8 ps, skew 24.3 / 19.7 / 18.3 ps,
                        port registers within 10.3 / 6.9 / 4.9 ps (SS / TT / FF)               PASS
   check-vt-share       SLVT 8.13% of the instances                                            PASS
   check-utilization    52.11%, aspect 1.249                                                   PASS
   check-power-ratio    virus 25.14 mW, sustained 16.61 mW, ratio 1.513                        PASS
   check-timing-model   every port group of both modes within 0.93 ps of flat timing
                        at SS, TT and FF                                                       PASS
   check-pin-plan       320 of 320 pins where the plan puts them, chain ends within 43.6 um,
                        table matches                                                          PASS

The lines above are condensed from the checks' own ``FIGURE`` lines and
verdicts, one line a check.

Hand-off
--------

``make handoff`` collected 24 files and ``MANIFEST.sha256`` into
``build/quilotoa_rtx/handoff`` from this database, the shift models of the
three corners among them, and ``make handoff-cases`` saw it refuse a stale
view, a missing shift SDC and a missing shift model at FF. The package took
the drop maps of the checkout, which at f6eb9a0 were still those of release
1.1. The maps in ``doc/`` were drawn again afterwards from this run's voltage
files (``make ir-report IR_RUN=signoff_clean_1_2``), so a package made from
the final commit carries the maps of this release.

Not checked
-----------

CI (``.ci/run``) ran on a clean clone of the final commit, whose layout and
sign-off inputs equal those of f6eb9a0, and not on f6eb9a0 itself. ``make
check-cases`` ran at f6eb9a0 on the database of ``signoff_clean_1_2`` and saw
each of its eleven bad cases fail (8 minutes). The hand-off package was not
read back by a top-level flow: ``make handoff`` checks its contents and sums,
not its use.
