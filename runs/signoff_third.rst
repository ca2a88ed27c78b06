Whole sign-off of the release database, recorded
================================================

The change stage of the layout now repairs hold only where an endpoint
misses the margin, and reads its constraints again on extracted wires (see
the hold buffer record). The virus run now accesses every SRAM in every
cycle of its window, alternates its rows by schedule and checks every ring
frame's status. Both changed what the whole sign-off measures, so this run
was made with ``--record`` to give ``runs/signoff.csv`` the figures that the
clean-checkout runs of the release are compared with.

Setup
-----

``make gds views`` and then ``signoff run signoff/quilotoa_rtx.toml -j 8
--record`` in the working tree on commit c8298cf, with the outline unchanged.
The run took about 34 minutes. Its figures were committed as ``runs/signoff.csv`` in
2a4ab5f, which changes no input of the flow or of the sign-off.

Verdict
-------

The whole verdict as the command printed it, with the logs folder given
relative to the project:

::

   signoff 1.6d: quilotoa_rtx (block, asap7); logs in build/signoff/quilotoa_rtx
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    6 of 6 items passed, 89 s
   PASS  placement    4 of 4 items passed, 94 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 318 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  grid         7 of 7 items passed, 518 s
   PASS  lvs          7 of 7 items passed, 528 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  rtl          6 of 6 items passed, 536 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  coverage     3 of 3 items passed, 587 s
   PASS  crossings    7 of 7 items passed, 618 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        16 of 16 items passed, 823 s
   PASS  macros       11 of 11 items passed, 854 s
   PASS  parasitics   3 of 3 items passed, 892 s
   PASS  electrical   13 of 13 items passed, 892 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 896 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 896 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  routing      6 of 6 items passed, 1351 s
   PASS  gatesim      24 of 24 items passed, 1660 s
   PASS  power        4 of 4 items passed, 1736 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 963.732 to 5079.73 ns of the run's 8905
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  drc          3 of 3 items passed, 1940 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 69694 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 2031 s
   PASS  constrained  19 of 19 items passed, 2031 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 2031 s
   PASS  sdc          21 of 21 items passed, 2032 s
           note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
   PASS  mutants      2 of 2 items passed, 2040 s
   PASS  ir           2 of 2 items passed, 2051 s
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   figures: bench_first_burst_cycles=12 bench_power_window_start_ns=963.73 bench_power_window_end_ns=5079.7 bench_sustained_events_per_kcycle=1000 bench_sustained_bursts_per_kcycle=562 bench_virus_sram_access_pct_list0=100 bench_virus_sram_access_pct_list1=100 bench_virus_sram_access_pct_list2=100 bench_virus_sram_access_pct_list3=100 bench_virus_sram_access_pct_state0=100 bench_virus_sram_access_pct_state1=100 bench_virus_sram_access_pct_state2=100 bench_virus_sram_access_pct_state3=100 synth_cells=62408 die_area_um2=34911 core_area_um2=34104 cell_area_um2=10357 wire_length_um=4.5471e+05 power_mw=58.9 period_ns=1.176 setup_slack_ns=0.041353 hold_slack_ns=0.013808 timed_endpoints=49090 exceptions=10 excepted_endpoints=1320 max_delays_ns=1.176
   SIGNOFF PASS quilotoa_rtx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_second`` (568d1ec)
     - This run (c8298cf)
   * - Placed cells
     - 74,994
     - 73,626
   * - Setup slack, func, SS
     - +41.3 ps
     - +41.4 ps
   * - Hold slack, worst (FF)
     - +14.8 ps
     - +13.8 ps
   * - Virus power, SRAMs included
     - 61.1 mW
     - 58.9 mW
   * - Static IR drop at the virus power, VDD and VSS
     - 1.13%, 1.02%
     - 1.10%, 0.98%
   * - SRAM accesses in the virus window
     - not measured
     - 100% for each SRAM

The hold slack fell by 1 ps because the padding that the change stage used to
add on every endpoint near the margin is gone. The record check of this run
was not applicable, since it writes the figures.
