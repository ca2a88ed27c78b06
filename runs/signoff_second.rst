Whole sign-off after the protocol model fixes
=============================================

The protocol models found four lane faults after the RTL freeze, and each fix
changed ``rtl/qrtx_lane_state.sv`` or ``rtl/qrtx_lane.sv`` (see the
specification, Model checking). The own scan shift check then showed that the
test enable of the 248 clock gates that synthesis infers was tied low, so the
scan swap stage now drives it from ``scan_en``. The power ratio check read the
virus at 1.121 times the sustained power, because the virus left the SRAM read
data and the stored rows nearly quiet, so the virus run was rewritten and both
workloads are now measured over their steady-state windows. This run checks
all of it on one routed database.

Setup
-----

``make gds views`` and then ``signoff run signoff/quilotoa_rtx.toml -j 8
--record`` on commit 568d1ec, with the outline unchanged at 208.548 x 167.400
um. The run took 32 minutes. The project's own checks ran on the same
database (``make checks``, with ``SIGNOFF_REPORT`` naming this run's
``report.json``).

Verdict
-------

The whole verdict as the command printed it, with the logs folder shortened
to its name under the build folder:

::

   signoff 1.6d: quilotoa_rtx (block, asap7); logs in build/signoff_final
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 61 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 86 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  placement    4 of 4 items passed, 343 s
   PASS  crossings    7 of 7 items passed, 354 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 356 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        16 of 16 items passed, 406 s
   PASS  grid         7 of 7 items passed, 478 s
   PASS  rtl          6 of 6 items passed, 543 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  lvs          7 of 7 items passed, 543 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed, 690 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 698 s
   PASS  slack        42 of 42 items passed, 702 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 703 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  coverage     3 of 3 items passed, 756 s
   PASS  power        4 of 4 items passed, 1188 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 963.732 to 5079.73 ns of the run's 8925
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 1317 s
   PASS  macros       11 of 11 items passed, 1327 s
   PASS  exceptions   3 of 3 items passed, 1570 s
   PASS  constrained  19 of 19 items passed, 1571 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 1571 s
   PASS  sdc          21 of 21 items passed, 1571 s
           note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
   PASS  ir           2 of 2 items passed, 1584 s
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
   PASS  routing      6 of 6 items passed, 1651 s
   PASS  drc          3 of 3 items passed, 1809 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 69692 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1904 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_first_burst_cycles=12 bench_power_window_start_ns=963.73 bench_power_window_end_ns=5079.7 bench_sustained_events_per_kcycle=1000 bench_sustained_bursts_per_kcycle=562 synth_cells=62408 die_area_um2=34911 core_area_um2=34104 cell_area_um2=10468 wire_length_um=4.5553e+05 power_mw=61.118 period_ns=1.176 setup_slack_ns=0.041328 hold_slack_ns=0.014794 timed_endpoints=49090 exceptions=10 excepted_endpoints=1320 max_delays_ns=1.176
   SIGNOFF PASS quilotoa_rtx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_first`` (3610b4a)
     - This run (568d1ec)
   * - Cells after synthesis, placed cells
     - 62,013, 74,274
     - 62,408, 74,994
   * - Setup slack, func, SS
     - +42.4 ps
     - +41.3 ps
   * - Setup slack, shift, SS
     - +955 ps
     - +958 ps
   * - Hold slack, worst (FF)
     - +14.9 ps
     - +14.8 ps
   * - Clock latency and skew, clk at SS
     - 216.9 ps, 26.1 ps
     - 214.4 ps, 24.6 ps
   * - Port registers from the mean arrival
     - 12.6 ps
     - 10.6 ps
   * - Power of the virus run, SRAMs included
     - 52.3 mW, whole run
     - 61.1 mW, window of 4,116 ns
   * - Static IR drop at the virus power
     - 1.04% (7.3 mV)
     - 1.13% (7.9 mV)
   * - Virus against sustained standard-cell power (own check)
     - 1.121, whole runs
     - 1.554 (25.44 against 16.37 mW), windows
   * - Line and branch coverage
     - 100%, 99.7%
     - 100%, 99.7%
   * - DRC and router violations
     - 0, 0
     - 0, 0

The model fixes added 395 cells after synthesis and about 40 um2 of cell
area, which leaves the starting utilization at 52.11% of the frozen core.
The virus power rose by 8.8 mW, nearly all in the standard cells, and the IR
drop stays well under the 2.5% limit.

Own checks
----------

::

   check-scan-shift     16 chains of 423 to 750 flops, 0 failed, 0 gates with a tied test enable   PASS
   check-fourstate      every control output known by cycle 1 (RTL) and 0 (netlist)              PASS
   check-clock          clk insertion 243 ps, skew 32.1 ps, port offset 9.2 ps at SS             PASS
   check-vt-share       SLVT 5,498 of 75,002 instances, 7.33%                                    PASS
   check-utilization    52.11%, aspect 1.249                                                     PASS
   check-power-ratio    virus 25.44 mW, sustained 16.37 mW, ratio 1.554                          PASS
   check-ir-sustained   sustained 31.4 mW, worst drop 0.87% (VDD), virus 1.13%                    PASS

What was not checked: the SRAMs' timing and power rest on their
typical-only views and the stated access power, the kit has no LVS deck (metal
and vias were traced to the cells' pins) and no antenna rules, and one set of
RC rules serves the slow and the fast corner.
