Whole sign-off from a clean checkout
====================================

This run rebuilds the block from a fresh clone with an empty build folder,
from synthesis to the GDS and the hand-off views, and runs the whole sign-off
and the project's own checks on that one routed database. It is the run of
record for release 1.0.

Setup
-----

A fresh clone of commit 2a4ab5f with an empty ``build`` folder and an empty
home folder, then ``make signoff SIGNOFF_THREADS=8``. The flow took about 6
minutes from synthesis to the last view, and the sign-off command about 38.
The run was made without ``--record``, so its record check compared every
main figure with ``runs/signoff.csv``, which run ``signoff_third`` had written
from the working tree's database of the same design. ``make checks`` followed
on the same database.

Verdict
-------

The whole verdict as the command printed it, with the logs folder given
relative to the clone:

::

   signoff 1.6d: quilotoa_rtx (block, asap7); logs in build/signoff/quilotoa_rtx
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 76 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  structure    6 of 6 items passed, 107 s
   PASS  placement    4 of 4 items passed, 111 s
   PASS  grid         7 of 7 items passed, 248 s
   PASS  crossings    7 of 7 items passed, 257 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 340 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        16 of 16 items passed, 542 s
   PASS  electrical   13 of 13 items passed, 679 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 682 s
   PASS  slack        42 of 42 items passed, 686 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 687 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  coverage     3 of 3 items passed, 687 s
   PASS  lvs          7 of 7 items passed, 745 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       11 of 11 items passed, 806 s
   PASS  rtl          6 of 6 items passed, 821 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  exceptions   3 of 3 items passed, 1532 s
   PASS  constrained  19 of 19 items passed, 1533 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 1533 s
   PASS  sdc          21 of 21 items passed, 1534 s
           note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
   PASS  power        4 of 4 items passed, 1668 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 963.732 to 5079.73 ns of the run's 8905
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 1706 s
   PASS  routing      6 of 6 items passed, 1864 s
   PASS  ir           2 of 2 items passed, 2035 s
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
   PASS  drc          3 of 3 items passed, 2154 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 69694 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2262 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_first_burst_cycles=12 bench_power_window_start_ns=963.73 bench_power_window_end_ns=5079.7 bench_sustained_events_per_kcycle=1000 bench_sustained_bursts_per_kcycle=562 bench_virus_sram_access_pct_list0=100 bench_virus_sram_access_pct_list1=100 bench_virus_sram_access_pct_list2=100 bench_virus_sram_access_pct_list3=100 bench_virus_sram_access_pct_state0=100 bench_virus_sram_access_pct_state1=100 bench_virus_sram_access_pct_state2=100 bench_virus_sram_access_pct_state3=100 synth_cells=62408 die_area_um2=34911 core_area_um2=34104 cell_area_um2=10357 wire_length_um=4.5471e+05 power_mw=58.9 period_ns=1.176 setup_slack_ns=0.041353 hold_slack_ns=0.013808 timed_endpoints=49090 exceptions=10 excepted_endpoints=1320 max_delays_ns=1.176
   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults

Worst paths
-----------

The three worst setup paths in ``func`` at SS and the three worst hold paths
at FF in each mode, taken from the run's timing reports by
``scripts/reports/worst_paths.py`` (the ``path delay`` group of the clock
crossings and resets is left out). The setup margin sits on the list SRAM's
read data of lane 3, through the base arithmetic into the list update and
burst queue registers of the same lane. Every one of the worst hold paths is
a scan link, ``QN`` of one scan flop to ``SI`` of the next, held at the
15 ps margin of the flow less the gap to sign-off's extraction.

.. Written by scripts/reports/worst_paths.py from the run's timing reports

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Startpoint
     - Endpoint pin
     - Slack (ps)
     - Units (start, end)
   * - func, SS, setup
     - ``g_lane[3].u_lane.g_pair[0].u_list_ram.u_macro``
     - ``g_lane[3].u_lane.u_list.first_lower_q[2]$_DFFE_PP_/D``
     - +41.4
     - lane 3, list SRAM; lane 3, list update
   * - func, SS, setup
     - ``g_lane[3].u_lane.g_pair[0].u_list_ram.u_macro``
     - ``g_lane[3].u_lane.u_list.first_lower_q[3]$_DFFE_PP_/D``
     - +46.9
     - lane 3, list SRAM; lane 3, list update
   * - func, SS, setup
     - ``g_lane[3].u_lane.g_pair[0].u_list_ram.u_macro``
     - ``g_lane[3].u_lane.u_burst_queue.head_data[55]$_DFFE_PP_/D``
     - +47.7
     - lane 3, list SRAM; lane 3, burst queue
   * - func, FF, hold
     - ``g_lane[2].u_lane.iss_last[7]$_DFFE_PP_``
     - ``g_lane[2].u_lane.iss_next[7]$_DFFE_PP_/SI``
     - +13.8
     - lane 2, lane top level
   * - func, FF, hold
     - ``g_lane[2].u_lane.u_counters.g_counter[2].count[10]$_SDFF_PP0_``
     - ``g_lane[0].u_lane.u_counters.g_counter[0].count[25]$_SDFF_PP0_/SI``
     - +14.2
     - lane 2, event counters; lane 0, event counters
   * - func, FF, hold
     - ``g_lane[1].u_lane.u_queue.g_entry[3].entry[58]$_DFF_P_``
     - ``g_lane[1].u_lane.u_queue.g_entry[1].entry[58]$_DFF_P_/SI``
     - +14.2
     - lane 1, operation queue
   * - shift, FF, hold
     - ``g_lane[2].u_lane.iss_last[7]$_DFFE_PP_``
     - ``g_lane[2].u_lane.iss_next[7]$_DFFE_PP_/SI``
     - +13.8
     - lane 2, lane top level
   * - shift, FF, hold
     - ``g_lane[2].u_lane.u_counters.g_counter[2].count[10]$_SDFF_PP0_``
     - ``g_lane[0].u_lane.u_counters.g_counter[0].count[25]$_SDFF_PP0_/SI``
     - +14.2
     - lane 2, event counters; lane 0, event counters
   * - shift, FF, hold
     - ``g_lane[1].u_lane.u_queue.g_entry[3].entry[58]$_DFF_P_``
     - ``g_lane[1].u_lane.u_queue.g_entry[1].entry[58]$_DFF_P_/SI``
     - +14.2
     - lane 1, operation queue


Own checks
----------

``make checks`` ran after the sign-off command on the same database and
passed every check. ``make handoff`` then built the hand-off package from the
database and the run's output (21 files and a manifest), and ``make
handoff-cases`` saw it refuse a stale and a missing view.

::

   check-scan-shift     16 chains of 423 to 750 flops, 0 failed, 0 gates with a tied test enable   PASS
   check-fourstate      every control output known by cycle 1 (RTL) and 0 (netlist)              PASS
   check-clock          clk insertion 243 ps, skew 32.1 ps, port offset 9.2 ps at SS             PASS
   check-vt-share       SLVT 7.47% of the instances                                              PASS
   check-utilization    52.11%, aspect 1.249                                                     PASS
   check-power-ratio    virus 25.17 mW, sustained 16.38 mW, ratio 1.537                          PASS
   check-ir-sustained   sustained 50.8 mW, VDD 1.22% (8.5 mV), VSS 1.13% (7.9 mV)                PASS
   check-timing-model   every port group within 0.97 ps of flat timing at SS, TT and FF          PASS

The lines above are condensed from the checks' own ``FIGURE`` lines and
verdicts, one line a check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_second`` (568d1ec)
     - This run (2a4ab5f)
   * - Placed cells
     - 74,994
     - 73,626
   * - Setup slack, func, SS
     - +41.3 ps
     - +41.4 ps
   * - Setup slack, shift, SS
     - +958 ps
     - +958 ps
   * - Hold slack, worst (FF)
     - +14.8 ps
     - +13.8 ps
   * - Virus power, SRAMs included
     - 61.1 mW
     - 58.9 mW
   * - Static IR drop at the virus power, VDD
     - 1.13% (7.9 mV)
     - 1.10% (7.7 mV)
   * - Line and branch coverage
     - 100%, 99.7%
     - 100%, 99.7%
   * - DRC and router violations
     - 0, 0
     - 0, 0

What was not checked: the SRAMs' timing and power rest on their
typical-only views and the stated access power, the kit has no LVS deck
(metal and vias were traced to the cells' pins) and no antenna rules, one set
of RC rules serves every corner, and ``scan_en`` and ``test_mode`` are held
constant in both modes, so no path from them is signed off.
