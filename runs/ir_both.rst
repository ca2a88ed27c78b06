Static IR drop of the virus and sustained workloads
===================================================

Quilotoa-RTX is fed from twelve bumps on a 50 um pitch, six VDD and six VSS
in a checkerboard, each modelled as eight feed points on the M9 straps under
its 16 um pad. The limit is a static drop of 3% of the 0.7 V supply per
rail at 1.2 times the virus workload's power, which is 2.5% (17.5 mV) at the
virus power itself. This record gives the drop of each rail for the virus and
the sustained workload, where the worst point lies, and what share of the
limit the block uses, so that the top level can budget the rest.

Setup
-----

Both workloads were solved on the routed database of release 1.0. The whole
sign-off run that judged it (``signoff_third``, commit c8298cf, SIGNOFF PASS)
was made in the working tree, and the clean-checkout runs ``signoff_clean``
and ``release_1_0`` rebuilt the same database from commit 2a4ab5f. The DEF and
the feed points are the ones that the run judged (``6_final.def`` and
``signoff/quilotoa_rtx.power.toml``).

- The virus figures are sign-off's own, from its power and ir checks. Its ir
  check keeps a voltage file per net with one node for each cell supply pin
  (544,603 per net), and the virus map is drawn from those files.
- The sustained figures come from the project check ``check-ir-sustained``
  with the solver's own voltage files.

Both maps and all the figures below were made by one command, in about 12
minutes, with the sign-off run's output in its default folder::

   make ir-report CHECKS_DIR=build/checks_ir

The share of the limit is 1.2 times the drop over 3%, which equals the drop
over 2.5% at the workload's own power.

Virus workload (sign-off)
-------------------------

The power is 58.9 mW at TT over the virus window (964 to 5,080 ns): 20.2 mW
in the standard cells and 38.7 mW in the SRAMs. The SRAM figure is the
stated access power (19.2 mW, every SRAM accessed in every cycle of the
window) plus the SRAMs' Liberty power (19.5 mW).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place (um)
     - Nearest bump of the rail
     - Share of the limit
   * - VDD
     - 7.71 mV, 1.101%
     - (84.996, 166.050), the clock buffer of the lane 1 list SRAM, in the
       channel between the lane 0 and lane 1 columns, 2.6 um left of the lane 1
       list SRAM and 1.3 um below the die's top edge
     - (125, 125), 57.3 um
     - 44.0%
   * - VSS
     - 6.86 mV, 0.981%
     - (84.996, 165.780), the same clock buffer
     - (75, 125), 42.0 um
     - 39.2%

.. image:: ../doc/ir_virus.png
   :width: 600
   :alt: Static drop of VDD and VSS under the virus workload

Both worst points lie at the top end of the list SRAM columns, where the
standard cells sit farthest from a bump of their net. The top bump row is at
y = 125 um and the die ends at 167.4 um, so the strip above that row is fed
from below only. The lowest drop, under 1 mV, is found next to the bumps of
the bottom row.

Sign-off's own lines (``report.json``, ir check)::

   drop/VDD  1.1011 % (at most 2.5), 7.71 mV at clkbuf_sram_g_lane_1_u_lane_g_pair_0_u_list_ram_u_macro10253 (84.996, 166.05)
   drop/VSS  0.98057 % (at most 2.5), 6.86 mV at clkbuf_sram_g_lane_1_u_lane_g_pair_0_u_list_ram_u_macro10253 (84.996, 165.78)

The earlier virus run of ``signoff_second`` drew 61.1 mW and dropped 7.91 mV
on VDD and 7.17 mV on VSS. The present virus accesses every SRAM in every
cycle and sends trims as well as NACKs, and the change stage of the layout
adds 1,368 fewer hold buffers. The standard cells draw 2.1 mW less than
then.

Sustained workload (project check)
----------------------------------

The power is 50.8 mW over the sustained window (2,140 to 11,548 ns): 16.4 mW
in the standard cells and 34.4 mW in the SRAMs. The SRAM figure is the stated
access power scaled by the share of cycles with the chip enable high (75%,
87.5% for lane 3), 15.0 mW, plus the Liberty power, 19.4 mW.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place (um)
     - Nearest bump of the rail
     - Share of the limit
   * - VDD
     - 8.51 mV, 1.216%
     - (113.282, 60.600), a supply pin of the lane 2 state SRAM
     - (125, 25), 37.5 um
     - 48.7%
   * - VSS
     - 7.94 mV, 1.134%
     - (96.002, 60.984), a supply pin of the lane 1 state SRAM
     - (125, 75), 32.2 um
     - 45.4%

.. image:: ../doc/ir_sustained.png
   :width: 600
   :alt: Static drop of VDD and VSS under the sustained workload

The check passes (limit 2.5% per rail)::

   check_ir_sustained: SRAMs: 15.00 mW stated access power and 19.44 mW from Liberty
   FIGURE ir_sustained_power_mw 50.81
   check_ir_sustained: VDD: worst drop 8.51 mV (1.22%) at g_lane\[2\].u_lane.g_pair\[0\].u_state_ram.u_macro 113.2820 60.6000
   check_ir_sustained: VSS: worst drop 7.94 mV (1.13%) at g_lane\[1\].u_lane.g_pair\[0\].u_state_ram.u_macro 96.0020 60.9840
   PASS

Before this record the check gave 31.4 mW and 0.87% (6.1 mV on VDD, 5.7 mV
on VSS). The solver takes a given instance power in place of the Liberty
figure, so the SRAMs had carried only their stated access power. Each SRAM
now gets both parts, as in the sign-off power check.

Solvers compared
----------------

The sustained drop is higher than the virus drop although its power is
lower, because the two come from different solvers. To measure how far they
agree, the project check was also run once on the earlier virus and database
of ``signoff_second`` (``check_ir_sustained.py --workload virus``, commit
dacd154), which is not part of ``make ir-report``:

.. list-table::
   :header-rows: 1

   * - Virus workload
     - Power
     - VDD drop
     - VSS drop
     - Worst point
   * - Sign-off
     - 61.1 mW
     - 7.91 mV (0.129 mV/mW)
     - 7.17 mV (0.117 mV/mW)
     - standard cells at the top of the list SRAM columns
   * - Project check
     - 64.1 mW
     - 9.62 mV (0.150 mV/mW)
     - 8.98 mV (0.140 mV/mW)
     - supply pins of the lane 2 and lane 1 state SRAMs

The project check's standard-cell power (25.4 mW) comes from the RTL run
mapped onto the netlist, against 22.3 mW from sign-off's netlist run. For the
same power the project check reads 16% more drop on VDD and 20% more on VSS,
and it puts the worst point on the SRAM pins. The two set the layer
resistances differently (the platform's values with ``set_layer_rc`` for M8
and M9, against sign-off's own per layer) and feed the straps differently,
and the cause was not traced further. Until it is, the sustained figures can
be taken as an upper bound. Scaled by the virus ratio, the sustained VDD drop
would be about 7.0 mV on sign-off's solver.

Run ``ir_sustained_signoff`` later measured the sustained workload with the
sign-off command's own power and ir checks, beside the virus on one
database, and the project's solver was then removed. Its record gives the
figures that replace the sustained ones above.

Budget for the top level
------------------------

At 1.2 times the virus power, the block's own drop is 9.25 mV (1.32%) on VDD
and 8.24 mV (1.18%) on VSS, from the bump pads to the cells, which is 44% and
39% of the 3% limit. This leaves 11.75 mV (1.68%) on VDD and 12.76 mV (1.82%)
on VSS for the package and the grid above the bumps. The sustained workload
would use 48.7% and 45.4% of the limit by the project's solver, which reads
high (see above).

Not checked
-----------

- The SRAM power is the stated access figure plus the Liberty power of the
  typical-only views, and the solver draws it at the SRAMs' supply pins, so
  the drop at and near the SRAMs is an estimate.
- The drop is static. Dynamic drop, decoupling and the package's resistance
  and inductance were not analysed, and every feed point is an ideal source.
- Power is taken at TT only. Current density is not judged, although
  sign-off writes the current of each segment.
- The sustained activity comes from the RTL run set on the netlist by name,
  so glitches are not counted.
- The solvers were compared on the earlier virus only.
