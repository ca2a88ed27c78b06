Release 1.0
===========

This run applies the sign-off command's release bars to the database of
release 1.0. With ``--release`` nothing may stand on the pending lists, and
no list has a row.

Setup
-----

A second fresh clone of commit 2a4ab5f with an empty ``build`` folder and an
empty home folder, then ``make gds views`` and ``signoff run
signoff/quilotoa_rtx.toml -j 6 --release``. It ran beside the clean-checkout
run ``signoff_clean``, which it shares the commit with, so it took 49 minutes
in all. The final DEF of the two clones and of the working tree that
``signoff_third`` judged is one file (equal sha256 sums). The two GDS files
have the same length and differ only in the library and cell header records
(BGNLIB and BGNSTR), which carry the time at which each was streamed.

Verdict
-------

The whole verdict as the command printed it. Its report marks the run as a
release run with the verdict PASS.

::

   signoff 1.6d: quilotoa_rtx (block, asap7); logs in build/signoff/quilotoa_rtx
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 77 s
   PASS  structure    6 of 6 items passed, 106 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  crossings    7 of 7 items passed, 320 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 534 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  lvs          7 of 7 items passed, 745 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  grid         7 of 7 items passed, 794 s
   PASS  electrical   13 of 13 items passed, 921 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 927 s
   PASS  slack        42 of 42 items passed, 934 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 935 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          6 of 6 items passed, 1177 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        16 of 16 items passed, 1227 s
   PASS  coverage     3 of 3 items passed, 1352 s
   PASS  power        4 of 4 items passed, 1527 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 963.732 to 5079.73 ns of the run's 8905
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       11 of 11 items passed, 1763 s
   PASS  exceptions   3 of 3 items passed, 1829 s
   PASS  constrained  19 of 19 items passed, 1829 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 1830 s
   PASS  sdc          21 of 21 items passed, 1830 s
           note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
   PASS  routing      6 of 6 items passed, 2052 s
   PASS  ir           2 of 2 items passed, 2113 s
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
   PASS  gatesim      24 of 24 items passed, 2268 s
   PASS  drc          3 of 3 items passed, 2837 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 69694 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2897 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       28 of 28 items passed, 0 s
   figures: bench_first_burst_cycles=12 bench_power_window_start_ns=963.73 bench_power_window_end_ns=5079.7 bench_sustained_events_per_kcycle=1000 bench_sustained_bursts_per_kcycle=562 bench_virus_sram_access_pct_list0=100 bench_virus_sram_access_pct_list1=100 bench_virus_sram_access_pct_list2=100 bench_virus_sram_access_pct_list3=100 bench_virus_sram_access_pct_state0=100 bench_virus_sram_access_pct_state1=100 bench_virus_sram_access_pct_state2=100 bench_virus_sram_access_pct_state3=100 synth_cells=62408 die_area_um2=34911 core_area_um2=34104 cell_area_um2=10357 wire_length_um=4.5471e+05 power_mw=58.9 period_ns=1.176 setup_slack_ns=0.041353 hold_slack_ns=0.013808 timed_endpoints=49090 exceptions=10 excepted_endpoints=1320 max_delays_ns=1.176
   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals the one of ``signoff_clean``, which gives the worst paths
and the project's own checks of the same database.
