Whole sign-off of the pin-plan database, recorded
=================================================

The fixed pin plan and the new scan chain bands (see the pin plan record)
changed the routed database, so this run judged it with ``--record`` and gave
``runs/signoff.csv`` the figures that the clean-checkout runs of release 1.1
are compared with.

Setup
-----

A clone of commit d207b2c, with the build folder of the working tree copied
into it (its final DEF equals the one that ``make gds views`` rebuilt in the
clone). Then ``signoff run signoff/quilotoa_rtx.toml -j 8 --record``, which
took 38 minutes, and ``make checks`` on the same database. The figures were
committed as ``runs/signoff.csv`` in ae94bf8.

Between d207b2c and ae94bf8 the bench started to lower its resets just after
time 0, and the sign-off configuration took its power workload from a
variable. A run of ``signoff run --only bench,power`` on ae94bf8 with the
same database (``pins_bench_power``) printed the same bench figures and the
same virus power (59.054 mW), so the recorded figures stand for ae94bf8.

Verdict
-------

The whole verdict as the command printed it, with the logs folder given
relative to the project:

::

   signoff 1.6d: quilotoa_rtx (block, asap7); logs in build/signoff/quilotoa_rtx
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  design       14 of 14 items passed, 78 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 90 s
   PASS  bench        16 of 16 items passed, 168 s
   PASS  placement    4 of 4 items passed, 227 s
   PASS  crossings    7 of 7 items passed, 242 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   13 of 13 items passed, 695 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 700 s
   PASS  slack        42 of 42 items passed, 706 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 708 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 733 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 811 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  coverage     3 of 3 items passed, 924 s
   PASS  grid         7 of 7 items passed, 960 s
   PASS  rtl          6 of 6 items passed, 1011 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  power        4 of 4 items passed, 1677 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 963.732 to 5079.73 ns of the run's 8905
           note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 1690 s
   PASS  exceptions   3 of 3 items passed, 1710 s
   PASS  constrained  19 of 19 items passed, 1710 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 1710 s
   PASS  sdc          21 of 21 items passed, 1711 s
           note: the design's flow.sdc names constraints/flow.sdc, which the main [[mode]] does not list
   PASS  macros       11 of 11 items passed, 1796 s
   PASS  gatesim      24 of 24 items passed, 1871 s
   PASS  ir           2 of 2 items passed, 2067 s
           note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 48 points of power.sources
   PASS  drc          3 of 3 items passed, 2225 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 72 of the die's 357 windows; --seed draws others
           note: 68475 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2303 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   figures: bench_first_burst_cycles=12 bench_power_window_start_ns=963.73 bench_power_window_end_ns=5079.7 bench_sustained_events_per_kcycle=1000 bench_sustained_bursts_per_kcycle=562 bench_virus_sram_access_pct_list0=100 bench_virus_sram_access_pct_list1=100 bench_virus_sram_access_pct_list2=100 bench_virus_sram_access_pct_list3=100 bench_virus_sram_access_pct_state0=100 bench_virus_sram_access_pct_state1=100 bench_virus_sram_access_pct_state2=100 bench_virus_sram_access_pct_state3=100 synth_cells=62408 die_area_um2=34911 core_area_um2=34104 cell_area_um2=10348 wire_length_um=4.4621e+05 power_mw=59.054 period_ns=1.176 setup_slack_ns=0.038946 hold_slack_ns=0.013031 timed_endpoints=49090 exceptions=10 excepted_endpoints=1320 max_delays_ns=1.176
   SIGNOFF PASS quilotoa_rtx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Record is not applicable in a ``--record`` run, which writes the figures
instead of comparing them.

Project checks
--------------

``make checks`` on the same database passed every check. The figures are
given in the pin plan record and in the release 1.1 record, which repeats
them on the clean checkout.
