Release 1.4
===========

Release 1.4 adds revision 2, the second metal-only change, laid on revision
1's final database (record ``runs/eco2.rst``), and hands it off. The base and
revision 1 are those of release 1.3. This run rebuilds all three revisions
from a clean checkout and signs all three off as release runs.

Setup
-----

A fresh clone of commit 80813bb, with an empty ``build`` folder and an empty
home folder, ran ``make signoff SIGNOFF_OPTIONS=--release`` (run
``release_1_4``). That rebuilt synthesis to the GDS and the views of the
base, revision 1 from the base's final database, and revision 2 from revision
1's (the patched copy with both revisions' patches, its synthesis, the cones,
the mapping, the load moves and the chain splices, the routing of the changed
nets, the GDS and the views). It then ran the whole sign-off with
``--release`` of the base and revision 1 side by side, and revision 2's once
the base's had ended, and after each whole run sign-off's power and ir on the
sustained workload and the project's checks of that revision. ``make
handoff``, ``make handoff-rev1``, ``make handoff-base`` and ``make
handoff-cases`` followed in the same clone. The commits after 80813bb change
only documents, records and pictures.

Results
-------

All three whole runs were release runs (``release: true`` in their reports)
with nothing not run, and each passed its record check against
``runs/signoff.csv`` (28 of 28 figures each)::

   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco2: 31 passed; not applicable: antenna, levels, faults

The three routed databases equal those of the recorded runs: the base's final
DEF has sha256 724254f0efde as in ``signoff_spares``, revision 1's
c5a77b89bb89 as in ``signoff_eco1``, and revision 2's 1f186630deb2 as in
``signoff_eco2``, whose figures the release run's report repeats. Revision
2's frozen check against revision 1's final DEF found no cell added,
removed, moved or resized, 43 nets rerouted, no change from V5 to M9 and one
clock tree change, ``spare_00_01_flop_0`` joining ``ring_clk``, which its
``except`` names.

The sustained runs passed power and ir on all three databases: 51.39 mW on
each (SRAMs 38.65 mW, an estimate), with a worst drop of 1.04% (7.31 mV) on
VDD and 0.93% (6.51 mV) on VSS, at the clock buffer of lane 1's list SRAM.

Every project check passed on all three databases: the scan shift through
all 16 chains (chain 15 holds 426 flops on revision 2 and shifts true), the
four-state simulation of RTL and netlist, the clock tree, the SLVT share,
the starting utilization, the power ratio, the timing models and the pin
plan with the chain ends (43.6 um). On revision 2 they also ran the race case
(revision 1 fails it, revision 2 passes) and the ``scan_en`` report, which
times all 426 SE pins of the ``ring_clk`` flops and refused its held case.
``make signoff`` took 153 minutes (9,198 s). ``make handoff`` packaged
revision 2, ``make handoff-rev1`` revision 1 and ``make handoff-base``
revision 0 (24 files and a manifest each), and ``make handoff-cases``
refused all three bad packages::

   eco2-race-case: PASS, the race fails revision 1 and revision 2 passes it
   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx_eco2/handoff
   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx_eco1/handoff
   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx/handoff
   handoff-cases: stale_view refused as it should
   handoff-cases: missing_view refused as it should
   handoff-cases: missing_model refused as it should

.. list-table:: Against release 1.3's revision 1
   :header-rows: 1

   * - Figure
     - Release 1.3, revision 1
     - Release 1.4, revision 2
   * - Placed instances
     - 70,519
     - 70,519
   * - Standard-cell power, virus / sustained (``check-power-ratio``)
     - 24.79 / 16.36 mW
     - 24.50 / 16.07 mW
   * - Ratio (at least 1.25)
     - 1.515
     - 1.524
   * - Setup ``func``, SS / FF
     - +44.1 / +356.3 ps
     - +44.1 / +357.1 ps
   * - Setup ``shift``, SS / FF
     - +968.3 / +1,079.2 ps
     - +968.3 / +1,079.2 ps
   * - Hold, ``func`` and ``shift`` alike, SS / FF
     - +27.7 / +9.4 ps
     - +27.4 / +9.4 ps
   * - ``clk`` insertion, SS / TT / FF (limit 350 ps)
     - 252.2 / 190.4 / 155.9 ps
     - 252.2 / 190.4 / 155.9 ps
   * - ``clk`` skew, SS / TT / FF (limit 80 ps)
     - 24.2 / 21.1 / 19.6 ps
     - 24.2 / 21.1 / 19.6 ps
   * - IR drop, virus, VDD / VSS (limit 2.5%)
     - 1.12% / 1.02%
     - 1.12% / 1.02%
   * - IR drop, sustained, VDD / VSS
     - 1.04% / 0.93%
     - 1.04% / 0.93%
   * - Hold buffers
     - 1,606
     - 1,606 (no cell added)
   * - Ring paths, worst setup SS / hold FF (``make eco2-ring-report``)
     - +930.7 / +11.0 ps
     - +932.7 / +10.9 ps
   * - Snapshot gate enable, setup SS / hold FF
     - +608.4 / +99.4 ps
     - +820.7 / +93.8 ps
   * - Scan chain 15
     - 423 flops, inverted
     - 426 flops, true

The standard-cell power, insertion and skew come from the release run's own
checks, and the sign-off figures from its reports. ``check-power-ratio``
gives 0.29 mW less standard-cell power on revision 2 in both workloads,
while sign-off's own power check gives 58.31 against 58.30 mW for the virus
and 51.39 mW in both for the sustained workload. The check sets register
activity from the RTL run by name, and the cause of its drop was not
traced. The ring and snapshot
paths come from ``make eco2-ring-report`` in the development build of the
same databases. Revision 2 adds no cell, so its hold buffers are those of
revision 1, which ``make hold-report`` counted after ``signoff_spares``.

Not checked
-----------

- The status race of design review row 29 is modelled outside sign-off
  (``make eco2-race-case``, in CI and in revision 2's checks), in one
  timing.
- The bars of release 1.3 were compared with revision 2's figures by hand
  from the reports above, not by a check.
