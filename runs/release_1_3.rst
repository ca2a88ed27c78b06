Release 1.3
===========

Release 1.3 carries the spare cells in the base layout and revision 1, the
metal-only change that adds REV and STATUS bit 2 (see the spare cell and
metal change records and the README). This run rebuilds both revisions from
a clean checkout and signs both off as release runs.

Setup
-----

A fresh clone of commit 67c993a, with an empty ``build`` folder and an empty
home folder, ran ``make signoff SIGNOFF_OPTIONS=--release`` (run
``release_1_3``). That rebuilt synthesis to the GDS and the views of the
base, then revision 1 from the base's final database (the patched copy, its
synthesis, the cones, the mapping, the routing of the changed nets, the GDS
and the views), and then ran, for each revision side by side, the whole
sign-off with ``--release``, sign-off's power and ir on the sustained
workload, and the project's checks. ``make handoff``, ``make handoff-base``
and ``make handoff-cases`` followed in the same clone. The commits after
67c993a change only documents, records and pictures.

Two earlier starts of this run were stopped. In the first, a local run of
revision 1's checks had just found that the power ratio check, given the
patched RTL as its own file list, left out the SRAM models and could not
build its bench, so the run was stopped before it reached that check and the
models were added. In the second, revision 1's whole run failed at once::

   ERROR design       0 of 1 items passed, 0 s
           error run: design: there is no file build/quilotoa_rtx_eco1/src/design.json

because ``make signoff`` built the change's layout, which needs neither the
patched copy nor its synthesis, without them. The sign-off targets now
depend on ``make eco``.

Results
-------

Both whole runs were release runs (``release: true`` in their reports) with
nothing not run, and both passed their record check against
``runs/signoff.csv`` (28 of 28 figures each)::

   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco1: 31 passed; not applicable: antenna, levels, faults

Both routed databases equal those of the recorded runs: the base's final DEF
has sha256 724254f0efde as in ``signoff_spares``, and revision 1's has
c5a77b89bb89 as in ``signoff_eco1``, and the reports agree with those runs
figure for figure. Revision 1's frozen check again found no cell added,
removed, moved or resized, 97 nets rerouted and no change from V5 to M9.

The sustained runs passed power and ir on both databases: 51.39 mW on each
(SRAMs 38.65 mW, an estimate), with a worst drop of 1.04% (7.31 mV) on VDD and
0.93% (6.51 mV) on VSS, at the clock buffer of lane 1's list SRAM.

Every project check passed on both databases: the scan shift through all 16
chains, the four-state simulation of RTL and netlist, the clock tree, the
SLVT share, the starting utilization, the power ratio (1.515 on each), the
timing models (within 1.13 ps) and the pin plan with the chain ends (43.6
um). ``make signoff`` took 119 minutes. ``make handoff`` packaged revision 1
(24 files and a manifest), ``make handoff-base`` packaged revision 0 (24
files), and ``make handoff-cases`` refused all three bad packages::

   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx_eco1/handoff
   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx/handoff
   handoff-cases: stale_view refused as it should
   handoff-cases: missing_view refused as it should
   handoff-cases: missing_model refused as it should

.. list-table:: Against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3, revision 0
     - Release 1.3, revision 1
   * - Placed instances
     - 70,129
     - 70,519
     - 70,519
   * - Utilization at sign-off
     - 54.74%
     - 54.83%
     - 54.83%
   * - Standard-cell power, virus / sustained (``check-power-ratio``)
     - 25.14 / 16.61 mW
     - 24.78 / 16.36 mW
     - 24.79 / 16.36 mW
   * - Ratio (at least 1.25)
     - 1.513
     - 1.515
     - 1.515
   * - Leakage (sign-off, virus run)
     - 1.123 mW
     - 1.129 mW
     - 1.129 mW
   * - Setup ``func``, SS / FF
     - +48.3 / +360.7 ps
     - +44.1 / +357.0 ps
     - +44.1 / +356.3 ps
   * - Setup ``shift``, SS / FF
     - +979.7 / +1,083.7 ps
     - +968.4 / +1,079.3 ps
     - +968.3 / +1,079.2 ps
   * - Hold, ``func`` and ``shift`` alike, SS / FF
     - +28.7 / +10.1 ps
     - +29.7 / +9.5 ps
     - +27.7 / +9.4 ps
   * - ``clk`` insertion, SS / TT / FF (limit 350 ps)
     - 238.3 / 177.9 / 144.8 ps
     - 252.2 / 190.4 / 155.9 ps
     - 252.2 / 190.4 / 155.9 ps
   * - ``clk`` skew, SS / TT / FF (limit 80 ps)
     - 24.3 / 19.7 / 18.3 ps
     - 24.2 / 21.1 / 19.6 ps
     - 24.2 / 21.1 / 19.6 ps
   * - IR drop, virus, VDD / VSS (limit 2.5%)
     - 1.13% / 0.99%
     - 1.12% / 1.02%
     - 1.12% / 1.02%
   * - IR drop, sustained, VDD / VSS
     - 1.05% / 0.95%
     - 1.04% / 0.93%
     - 1.04% / 0.93%
   * - Hold buffers (``make hold-report``)
     - 1,594
     - 1,606
     - 1,606

The standard-cell power comes from the release run's own checks. The hold
buffers come from ``make hold-report`` in the development build of the same
database, after ``signoff_spares``, and revision 1 adds none.
