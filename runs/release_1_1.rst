Release 1.1
===========

Release 1.1 carries the fixed pin plan, the new scan chain bands, the
sustained workload measured by the sign-off command and the bench's reset
start (see the pin plan record and the README). These runs rebuild it from
clean checkouts and sign it off.

Setup
-----

Two fresh clones of commit ae94bf8, each with an empty ``build`` folder:

- ``signoff_clean_1_1``: ``make signoff``, which ran synthesis to the GDS and
  the views (about 5 minutes), the whole sign-off without ``--record`` (39
  minutes), sign-off's power and ir on the sustained workload (``make
  ir-signoff-sustained``, 20 minutes) and ``make checks`` (about 40 minutes),
  106 minutes in all. ``make handoff`` and ``make handoff-cases`` followed in
  the same clone.
- ``release_1_1``: ``make gds views`` and ``signoff run
  signoff/quilotoa_rtx.toml -j 4 --release``, beside the first, 74 minutes in
  all.

Both final DEFs equal the one that the recorded run ``signoff_pins`` judged
(sha256 8f126327dfb1). The record check of ``signoff_clean_1_1`` compared
every recorded figure with ``runs/signoff.csv`` and passed (28 of 28). The
release run's report marks a release run with the verdict PASS and nothing
not run.

Verdict of ``signoff_clean_1_1``
--------------------------------

The whole verdict as the command printed it, with the logs folder given
relative to the clone:

::

   signoff 1.6d: quilotoa_rtx (block, asap7); logs in build/signoff/quilotoa_rtx
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 81 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    6 of 6 items passed, 113 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  grid         7 of 7 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 319 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    7 of 7 items passed, 397 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        16 of 16 items passed, 421 s
   PASS  coverage     3 of 3 items passed, 490 s
   PASS  lvs          7 of 7 items passed, 712 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed, 951 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 954 s
   PASS  macros       11 of 11 items passed, 955 s
   PASS  slack        42 of 42 items passed, 958 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 959 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          6 of 6 items passed, 1108 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  routing      6 of 6 items passed, 1467 s
   PASS  gatesim      24 of 24 items passed, 1805 s
   PASS  exceptions   3 of 3 items passed, 1895 s
   PASS  constrained  19 of 19 items passed, 1896 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 1896 s
   PASS  sdc          21 of 21 items passed, 1897 s
           note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
   PASS  power        4 of 4 items passed, 2017 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 963.732 to 5079.73 ns of the run's 8905
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  drc          3 of 3 items passed, 2120 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 68475 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2245 s
   PASS  ir           2 of 2 items passed, 2344 s
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_first_burst_cycles=12 bench_power_window_start_ns=963.73 bench_power_window_end_ns=5079.7 bench_sustained_events_per_kcycle=1000 bench_sustained_bursts_per_kcycle=562 bench_virus_sram_access_pct_list0=100 bench_virus_sram_access_pct_list1=100 bench_virus_sram_access_pct_list2=100 bench_virus_sram_access_pct_list3=100 bench_virus_sram_access_pct_state0=100 bench_virus_sram_access_pct_state1=100 bench_virus_sram_access_pct_state2=100 bench_virus_sram_access_pct_state3=100 synth_cells=62408 die_area_um2=34911 core_area_um2=34104 cell_area_um2=10348 wire_length_um=4.4621e+05 power_mw=59.054 period_ns=1.176 setup_slack_ns=0.038946 hold_slack_ns=0.013031 timed_endpoints=49090 exceptions=10 excepted_endpoints=1320 max_delays_ns=1.176
   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults

Verdict of ``release_1_1``
--------------------------

::

   signoff 1.6d: quilotoa_rtx (block, asap7); logs in build/signoff/quilotoa_rtx
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 84 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    6 of 6 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 400 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  grid         7 of 7 items passed, 742 s
   PASS  crossings    7 of 7 items passed, 866 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 937 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  bench        16 of 16 items passed, 1326 s
   PASS  rtl          6 of 6 items passed, 1346 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  placement    4 of 4 items passed, 1422 s
   PASS  macros       11 of 11 items passed, 1451 s
   PASS  coverage     3 of 3 items passed, 1774 s
   PASS  parasitics   3 of 3 items passed, 1988 s
   PASS  electrical   13 of 13 items passed, 1988 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 1995 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 1999 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        4 of 4 items passed, 2000 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 963.732 to 5079.73 ns of the run's 8905
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 2382 s
   PASS  exceptions   3 of 3 items passed, 2896 s
   PASS  constrained  19 of 19 items passed, 2896 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 2897 s
   PASS  sdc          21 of 21 items passed, 2897 s
           note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
   PASS  ir           2 of 2 items passed, 2949 s
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
   PASS  gatesim      24 of 24 items passed, 3129 s
   PASS  drc          3 of 3 items passed, 3887 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 68475 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4017 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_first_burst_cycles=12 bench_power_window_start_ns=963.73 bench_power_window_end_ns=5079.7 bench_sustained_events_per_kcycle=1000 bench_sustained_bursts_per_kcycle=562 bench_virus_sram_access_pct_list0=100 bench_virus_sram_access_pct_list1=100 bench_virus_sram_access_pct_list2=100 bench_virus_sram_access_pct_list3=100 bench_virus_sram_access_pct_state0=100 bench_virus_sram_access_pct_state1=100 bench_virus_sram_access_pct_state2=100 bench_virus_sram_access_pct_state3=100 synth_cells=62408 die_area_um2=34911 core_area_um2=34104 cell_area_um2=10348 wire_length_um=4.4621e+05 power_mw=59.054 period_ns=1.176 setup_slack_ns=0.038946 hold_slack_ns=0.013031 timed_endpoints=49090 exceptions=10 excepted_endpoints=1320 max_delays_ns=1.176
   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults

Worst paths
-----------

The three worst setup paths in ``func`` at SS and the three worst hold paths
at FF in each mode of ``signoff_clean_1_1``, taken from its timing reports by
``scripts/reports/worst_paths.py``. The setup margin now sits on the read data
of lane 0's SRAMs into its list update. The worst hold path is an address
input of lane 3's list SRAM, followed by a scan input port and a scan link.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Startpoint
     - Endpoint pin
     - Slack (ps)
     - Units (start, end)
   * - func, SS, setup
     - ``g_lane[0].u_lane.g_pair[0].u_state_ram.u_macro``
     - ``g_lane[0].u_lane.u_list.above_q[3]$_DFFE_PP_/D``
     - +38.9
     - lane 0, state SRAM; lane 0, list update
   * - func, SS, setup
     - ``g_lane[0].u_lane.g_pair[0].u_list_ram.u_macro``
     - ``g_lane[0].u_lane.u_list.above_q[2]$_DFFE_PP_/D``
     - +39.6
     - lane 0, list SRAM; lane 0, list update
   * - func, SS, setup
     - ``g_lane[0].u_lane.g_pair[0].u_state_ram.u_macro``
     - ``g_lane[0].u_lane.u_list.above_q[1]$_DFFE_PP_/D``
     - +44.2
     - lane 0, state SRAM; lane 0, list update
   * - func, FF, hold
     - ``g_lane[3].u_lane.ram_addr[7]$_SDFF_PP0_``
     - ``g_lane[3].u_lane.g_pair[0].u_list_ram.u_macro/addr_in[7]``
     - +13.0
     - lane 3, lane top level; lane 3, list SRAM
   * - func, FF, hold
     - ``scan_in[7]``
     - ``g_lane[0].u_lane.window_pending[199]$_SDFFE_PP0P_/SI``
     - +13.6
     - port; lane 0, lane top level
   * - func, FF, hold
     - ``g_lane[3].u_lane.u_queue.g_entry[2].entry[91]$_DFF_P_``
     - ``g_lane[3].u_lane.u_queue.g_entry[6].entry[91]$_DFF_P_/SI``
     - +14.0
     - lane 3, operation queue
   * - shift, FF, hold
     - ``g_lane[3].u_lane.ram_addr[7]$_SDFF_PP0_``
     - ``g_lane[3].u_lane.g_pair[0].u_list_ram.u_macro/addr_in[7]``
     - +13.0
     - lane 3, lane top level; lane 3, list SRAM
   * - shift, FF, hold
     - ``scan_in[7]``
     - ``g_lane[0].u_lane.window_pending[199]$_SDFFE_PP0P_/SI``
     - +13.6
     - port; lane 0, lane top level
   * - shift, FF, hold
     - ``g_lane[3].u_lane.u_queue.g_entry[2].entry[91]$_DFF_P_``
     - ``g_lane[3].u_lane.u_queue.g_entry[6].entry[91]$_DFF_P_/SI``
     - +14.0
     - lane 3, operation queue

Sustained workload
------------------

``make ir-signoff-sustained`` in the same clone::

   signoff run -j 8 signoff/quilotoa_rtx.toml -D workload=sustained --only power,ir --out build/signoff/quilotoa_rtx-sustained
   PASS  power        4 of 4 items passed, 730 s
           note: activity is counted from 2139.73 to 11547.7 ns of the run's 15255
   PASS  ir           2 of 2 items passed, 1168 s
   figures: power_mw=51.876
   ir_map: VDD: 547120 pin nodes, worst drop 7.36 mV (1.052%) at (84.996, 166.050) um, instance clkbuf_sram_g_lane_1_u_lane_g_pair_0_u_list_ram_u_macro11001
   ir_map: VSS: 547120 pin nodes, worst drop 6.76 mV (0.965%) at (187.056, 69.660) um, instance clkbuf_leaf_284_clk

The run is partial by design (``--only power,ir``), and the make target
fails unless both checks pass on the sustained workload of the same DEF.

Own checks
----------

``make checks`` ran after the sign-off command on the same database, and
every check passed:

::

   check-scan-shift     16 chains, 423 to 750 flops, every chain shifted without a wrong bit    PASS
   check-fourstate      every control output known after reset, RTL and netlist                PASS
   check-clock          clk insertion 238.5 / 178.4 / 145.2 ps, skew 24.8 / 20.5 / 18.8 ps,
                        port registers within 9.9 / 6.6 / 4.9 ps (SS / TT / FF)                PASS
   check-vt-share       SLVT 9.20% of the instances                                            PASS
   check-utilization    52.11%, aspect 1.249                                                   PASS
   check-power-ratio    virus 25.44 mW, sustained 16.76 mW, ratio 1.517                        PASS
   check-timing-model   every port group within 0.90 ps of flat timing at SS, TT and FF        PASS
   check-pin-plan       320 of 320 pins where the plan puts them, table matches                PASS

The lines above are condensed from the checks' own ``FIGURE`` lines and
verdicts, one line a check. The checks at ae94bf8 do not yet hold the scan
chain ends. The check of the final commit, run by hand on this database with
``--chains``, passed with the worst chain end 43.6 um from its scan pin.

Hand-off
--------

``make handoff`` collected 21 files and ``MANIFEST.sha256`` into
``build/quilotoa_rtx/handoff`` from this database, and ``make handoff-cases``
saw it refuse a stale view and a missing view. The package took the drop
maps of the checkout, which at ae94bf8 were drawn from run
``ir_sustained_signoff`` on the same DEF. The maps in ``doc/`` were drawn
again afterwards from this run's voltage files (``make ir-report
IR_RUN=signoff_clean_1_1``).

Not checked
-----------

The clones did not start with an empty home folder. CI ran on later commits
of the same inputs, not on ae94bf8 itself.
