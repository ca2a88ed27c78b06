Sign-off power and IR drop of the sustained workload
====================================================

Until this run the sustained workload was judged only by the project's own IR
solver, which read 16% to 20% more drop per milliwatt than the sign-off
command, so its drop (1.22% on VDD) stood above the virus drop (1.10%)
although its power was lower. Here the sign-off command's own power and ir
checks measure both workloads on one database, so the two sets of figures
can be compared.

Setup
-----

The sign-off configuration now chooses the power workload with the variable
``workload``, which is ``virus`` unless set. The variable names a small file
for each workload that holds only the ``[power]`` run and window. The locked
limits, the feed points and the SRAM power (``macro_mw``) are included
unchanged and are the same for both, so the whole run still signs off the
virus. Both runs were started side by side at commit f486982, in their own
output folders, with the make target that commit 9a11a39 holds. Neither
commit is on main: the make target reached it as commit d666596::

   make ir-signoff-sustained SIGNOFF_THREADS=3
   make ir-signoff-virus SIGNOFF_THREADS=3

Each command runs ``signoff run signoff/quilotoa_rtx.toml -D workload=NAME
--only power,ir --out build/signoff/quilotoa_rtx-NAME`` and then reads every
figure back from the report. Each took about 21 minutes (power 14.5, ir 7).

The database is a routed build of main made after release 1.0 and copied
into the working tree. Its ``6_final.def`` (sha256 8f126327dfb1) holds
547,120 components, against 546,923 in the DEF of release 1.0 (d16a3caf79b8),
and its cells are placed differently.

The power check's conditions hold for the sustained run as they do for the
virus:

.. list-table::
   :header-rows: 1

   * - Condition
     - Virus
     - Sustained
   * - Pins with activity from the run (at least 95%)
     - 100% of 296,708
     - 100% of 296,708
   * - ``clk`` in the run against ``func``
     - 1.176 ns, 1.176 ns
     - 1.176 ns, 1.176 ns
   * - ``ring_clk`` in the run against ``func``
     - 10 ns, 10 ns
     - 10 ns, 10 ns
   * - Window from the run's FIGURE lines
     - 963.7 to 5,079.7 ns (4,116 ns)
     - 2,139.7 to 11,547.7 ns (9,408 ns, the 8,000 cycles of the
       throughput figures)

Both runs print ``power_window_start_ns`` and ``power_window_end_ns``, so the
two workload files name the same figures.

Results
-------

All figures are at TT. The SRAM power is the stated access power at full
rate (19.2 mW for the eight) plus the SRAMs' Liberty power, in both
workloads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Virus
     - Sustained
   * - Power
     - 59.05 mW
     - 51.88 mW
   * - SRAMs
     - 38.72 mW (Liberty 19.52)
     - 38.65 mW (Liberty 19.45)
   * - Standard cells
     - 20.33 mW (clock 4.28, registers 7.72, logic 8.34)
     - 13.23 mW (clock 4.11, registers 5.53, logic 3.59)
   * - Static drop, VDD
     - 7.88 mV, 1.126%
     - 7.36 mV, 1.052%
   * - Static drop, VSS
     - 7.24 mV, 1.035%
     - 6.76 mV, 0.965%
   * - Share of the 3% limit at 1.2 times the power, VDD and VSS
     - 45.0%, 41.4%
     - 42.1%, 38.6%

Both workloads put the worst points in the same places. On VDD it is the
clock buffer of the lane 1 list SRAM (84.996, 166.050 um), 1.3 um below the
north edge and 57.3 um from the nearest VDD bump. On VSS it is the clock
buffer ``clkbuf_leaf_284_clk`` (187.056, 69.660 um), 2.6 um right of the lane 3
state SRAM and 46.3 um from the nearest VSS bump. The sustained drop now
lies below the virus drop, and per milliwatt the two differ by 7% (0.142
against 0.133 mV/mW on VDD).

Sign-off's own lines::

   virus      total     59.05 mW on the run test=virus, mode func, corner TT
   virus      drop/VDD  1.1257 % (at most 2.5), 7.88 mV at clkbuf_sram_g_lane_1_u_lane_g_pair_0_u_list_ram_u_macro11001 (84.996, 166.05)
   virus      drop/VSS  1.0346 % (at most 2.5), 7.24 mV at clkbuf_leaf_284_clk (187.056, 69.66)
   sustained  total     51.88 mW on the run test=sustained_workload, mode func, corner TT
   sustained  drop/VDD  1.0521 % (at most 2.5), 7.36 mV at clkbuf_sram_g_lane_1_u_lane_g_pair_0_u_list_ram_u_macro11001 (84.996, 166.05)
   sustained  drop/VSS  0.96529 % (at most 2.5), 6.76 mV at clkbuf_leaf_284_clk (187.056, 69.66)

The drop maps (``make ir-report SIGNOFF_DIR=build/signoff/quilotoa_rtx-virus
IR_RUN=ir_sustained_signoff``) are drawn from the voltage files of these two
runs.

.. image:: ../doc/ir_virus.png
   :width: 600
   :alt: Static drop of VDD and VSS under the virus workload

.. image:: ../doc/ir_sustained.png
   :width: 600
   :alt: Static drop of VDD and VSS under the sustained workload

Solvers compared
----------------

The project's check ``check-ir-sustained``, as it stood at commit 1ad0fd3,
was run once more on the same DEF, SPEF and feed points before it was
removed (``make check-ir-sustained``, 24 minutes):

.. list-table::
   :header-rows: 1

   * - Sustained workload
     - Power
     - VDD drop
     - VSS drop
     - Worst points
   * - Project check
     - 51.2 mW (cells 16.76, SRAMs 34.44)
     - 8.56 mV, 1.222% (0.167 mV/mW)
     - 7.93 mV, 1.133% (0.155 mV/mW)
     - supply pins of the lane 2 and lane 1 state SRAMs
   * - Sign-off
     - 51.88 mW (cells 13.23, SRAMs 38.65)
     - 7.36 mV, 1.052% (0.142 mV/mW)
     - 6.76 mV, 0.965% (0.130 mV/mW)
     - standard cells, as for the virus

At nearly the same power the project check reads 16% more drop on VDD and
17% more on VSS, 18% and 19% per milliwatt, which is the gap that the
earlier IR record found on the virus. Its worst points lie on the SRAMs'
supply pins, where it draws each SRAM's whole power, and sign-off's do not.
The gap was not traced further, because the sign-off figures now take the
check's place. The check, its grid script and its bad case are removed, and
the hand-off takes the sustained drop from this run's folder.

Virus against release 1.0
-------------------------

The virus figures of this database do not equal the README's, which come from
the DEF of release 1.0 (run ``signoff_clean``):

.. list-table::
   :header-rows: 1

   * - Virus
     - Release 1.0 (``signoff_clean``)
     - This database
   * - Power
     - 58.90 mW
     - 59.05 mW
   * - Standard cells
     - 20.18 mW
     - 20.33 mW
   * - VDD drop
     - 7.71 mV, 1.101%
     - 7.88 mV, 1.126%
   * - VSS drop
     - 6.86 mV, 0.981%
     - 7.24 mV, 1.035%
   * - Worst VSS point
     - the clock buffer of the lane 1 list SRAM
     - ``clkbuf_leaf_284_clk`` beside the lane 3 state SRAM

The SRAM power is the same to 0.01 mW. The difference comes from the
database, with its other placement and 197 more components, and not from the
variable. The configuration of commit 1ad0fd3, run unchanged on this
database (``--only power,ir``, 22 minutes), gave the same figures as ``-D
workload=virus``, and voltage files equal to the byte.

Not checked
-----------

- The release database had no sustained run. The final figures for the
  README must be taken from the release run (``make signoff`` now runs
  ``make ir-signoff-sustained`` after the whole run).
- Sign-off adds the stated access power to every SRAM whatever its
  activity. In the sustained run the SRAMs are enabled on 75% of the cycles
  (87.5% in lane 3), so its SRAM power, and its drop near the SRAMs, is
  counted high by up to about 4.2 mW.
- The drop is static, at TT, with every feed point an ideal source, as for
  the virus. Current density is not judged, and no current per bump is
  given. Sign-off writes the current of every grid segment
  (``ir/NET.current.csv``), from which both could be taken.
- The standard-cell ratio of the two workloads from these runs is 1.537 (20.33
  against 13.23 mW). ``check-power-ratio``, which judges that ratio from RTL
  activity, was not run on this database.
