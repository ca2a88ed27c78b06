Release 1.5
===========

Release 1.5 adds the 950 MHz grade, revision 2's logic synthesized and laid
out afresh at a 1.052 ns core period on the same outline, pins, bumps and
grid (record ``runs/grade_950.rst``), and signs it off beside revisions 0, 1
and 2 of release 1.4. Revision 2 stays the 850 MHz part that is handed off,
and the grade gets a hand-off package of its own.

Setup
-----

A fresh clone of commit f4d76e9, with an empty ``build`` folder and an
empty home folder, ran ``make -j 4 signoff SIGNOFF_OPTIONS=--release
THREADS=4`` (run ``release_1_5``). That rebuilt the base from synthesis to the GDS and the
views, revision 1 from the base's final database, revision 2 from revision
1's, and the grade from its own synthesis to its GDS and views. It then ran
the whole sign-off with ``--release`` of the base and revision 1 side by
side, revision 2's once the base's had ended and the grade's once revision
2's had ended, and after each whole run sign-off's power and ir on the
sustained workload and the project's checks of that design. ``make
handoff``, ``make handoff-rev1``, ``make handoff-base``, ``make
handoff-950`` and ``make handoff-cases`` followed in the same clone.
The commits after f4d76e9 change only documents and records.

Results
-------

All four whole runs were release runs (``release: true`` in their
reports) with nothing not run, and each passed its record check against
``runs/signoff.csv`` (28 of 28 figures each)::

   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_950: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEFs have sha256 724254f0efde (base), c5a77b89bb89 (revision 1)
and 1f186630deb2 (revision 2), those of release 1.4, and 0b77d20538a2
(grade), that of ``signoff_950b``. ``make signoff`` took 87 minutes
(14:10 to 15:37 UTC).

The sustained runs passed power and ir on all four databases. Every project
check passed on all four: the scan shift through all 16 chains, the
four-state simulation of RTL and netlist, the clock tree, the SLVT share,
the starting utilization, the power ratio, the timing models and the pin
plan with the chain ends. The ``scan_en`` report timed every SE pin of
revision 2 and of the grade and refused its held case on both. Revision 2's
checks also ran the race case and the withheld SNAP case::

   eco2-race-case: PASS, the race fails revision 1 and revision 2 passes it
   eco2-variant-case: variant test=ring_reset: ERROR SNAP withheld by a 2-cycle core reset first seen at R3 after a ring reset: COUNT3 reads 1 after a command, expected 0
   eco2-variant-case: PASS, the withheld SNAP case fails the variant and revision 2 passes it

The corrected power ratio check annotated every clocked register on each
database and gave, as standard-cell power at TT, virus / sustained: base
22.65 / 13.95 mW (1.624), revision 1 22.65 / 13.95 mW (1.624), revision 2
22.66 / 13.95 mW (1.625), grade 25.92 / 16.04 mW (1.616).

The hand-off packages held 24 files and a manifest each, and
``make handoff-cases`` refused its three bad packages::

   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx_eco2/handoff
   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx_eco1/handoff
   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx/handoff
   handoff: 24 files and MANIFEST.sha256 in build/quilotoa_rtx_950/handoff
   handoff-cases: stale_view refused as it should
   handoff-cases: missing_view refused as it should
   handoff-cases: missing_model refused as it should

.. list-table:: Revision 2 at 850 MHz against the 950 MHz grade, run ``release_1_5``
   :header-rows: 1

   * - Figure
     - Revision 2, 850 MHz (1.176 ns)
     - Grade, 950 MHz (1.052 ns)
   * - Setup ``func``, SS / TT / FF
     - +44.1 / +292.0 / +357.1 ps
     - +21.4 / +231.4 / +299.0 ps
   * - Setup ``shift``, SS / TT / FF
     - +968.3 / +1,039.6 / +1,079.2 ps
     - +860.6 / +927.9 / +961.7 ps
   * - Hold, ``func`` and ``shift`` alike, SS / TT / FF
     - +27.4 / +17.2 / +9.4 ps
     - +26.9 / +16.9 / +10.3 ps
   * - SLVT share of instances (limit 35%)
     - 9.15%
     - 12.34%
   * - LVT instances
     - 10,884
     - 12,598
   * - Instances after synthesis / placed
     - 62,408 / 70,519
     - 63,718 / 71,718
   * - Hold buffers
     - 1,606
     - 1,500
   * - ``clk`` insertion, SS / TT / FF (limit 350 ps)
     - 252.2 / 190.4 / 155.9 ps
     - 237.5 / 177.4 / 144.6 ps
   * - ``clk`` skew, SS / TT / FF (limit 80 ps)
     - 24.2 / 21.1 / 19.6 ps
     - 24.6 / 18.5 / 16.6 ps
   * - Power at TT, virus / sustained (SRAMs estimated)
     - 58.31 / 51.39 mW
     - 65.85 / 57.90 mW
   * - SRAM share of it, virus / sustained
     - 38.72 / 38.65 mW
     - 43.18 / 43.06 mW
   * - IR drop, virus, VDD / VSS (limit 2.5%)
     - 1.12% / 1.02%
     - 1.22% / 1.10%
   * - IR drop, sustained, VDD / VSS
     - 1.04% / 0.93%
     - 1.11% / 1.01%
   * - Events and bursts per 1,000 cycles
     - 1,000 / 562
     - 1,000 / 562
   * - First burst to an idle connection
     - 12 cycles
     - 12 cycles

The timing, power, IR and throughput figures come from the release run's
sign-off reports, and the SLVT share, insertion and skew from its project
checks. The grade's LVT count and hold buffers were counted on the same
database after ``grade_second``, and revision 2's hold buffers after
``signoff_spares`` (revision 2 adds no cell). Throughput is per core cycle,
so the grade carries 950/850 times as many events per second.

Not checked
-----------

- ``make check-cases`` was not part of the release run.
- The SRAM timing, power and IR drop rest on typical-only views and a stated
  access power, scaled by 950/850 for the grade.
- The figures of release 1.4 were compared with these by hand from the
  reports above, not by a check.
