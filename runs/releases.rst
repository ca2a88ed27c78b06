Releases
========

Each release of Quilotoa-RTX up to 1.8 was rebuilt from a clean checkout of
its commit and signed off there. Releases 1.0, 1.1 and 1.2 still rebuild from
their own checkouts. The runs are named as in the table of runs, and each
release has its own record beside this one with its setup and verdicts. The
newest release comes first.

Release 1.8
-----------

Release 1.8 is commit dce12d2, and its release run is ``release_1_8``
(record Release 1.8, ``runs/release_1_8.rst``). The layout runs
``rev4_first`` and ``rev4_second`` and the sign-off runs ``signoff_rev4``
and ``signoff_950d`` came before it (``runs/rev4.rst``).

The release makes revision 4, revision 3's logic with the drain search
taking a go-back NACK's or trim's pending bit at the edge that writes it,
so that an idle go-back slot's first burst comes after 11 to 12 cycles as
the specification's table gives (design review, row 56). Both parts were
laid out afresh and signed off with ``--release`` (SIGNOFF PASS, 30 and 30
passed), and the record check passed 28 of 28 on each. The metal change
rules of revisions 1 and 2 are now outside the build and run at commit
64246d7, and revision 3 rebuilds at commit 3dde572. ``check-utilization``
fails both parts, a listed miss. ``make signoff`` took 61 minutes, and the
final DEFs (sha256 6ef940b428a0 and cf4c6aca0be8) are those of
``signoff_rev4`` and ``signoff_950d``. When the release was recorded, the
commits after dce12d2 changed only documents, records, comments and help
text. Later commits corrected the reset and revision sentences of the
documents and put the utilization miss in ``signoff/pending`` under a key
without a colon, which the sign-off command leaves to the project's checks.
No run was made for them beyond CI.

Release 1.7
-----------

Release 1.7 is commit 3dde572, and its release run is ``release_1_7``
(record Release 1.7, ``runs/release_1_7.rst``). The layout runs
``rev3_first`` to ``rev3_fourth`` and the sign-off runs ``signoff_rev3`` and
``signoff_950c`` came before it (``runs/rev3.rst``).

The release makes revision 3, revision 2's logic with three mends (design
review, rows 53 to 55), synthesized and laid out afresh at 850 MHz, and lays
the grade out afresh on the same logic. Both were signed off with
``--release`` (SIGNOFF PASS, 30 and 30 passed), and the record check passed
28 of 28 on each. The base and revisions 1 and 2 are outside ``make signoff``
and rebuild at commit 64246d7. ``check-utilization`` fails both parts, a
listed miss.

Release 1.6
-----------

Release 1.6 is commit 64246d7, and its release run is ``release_1_6``
(record Release 1.6, ``runs/release_1_6.rst``). The sweeps
``sweep_fixed_phase``, ``sweep_command_fix`` and ``sweep_rev2`` and the
traces of every failing draw came before it (``runs/random_phase.rst``).

The release has the four designs of release 1.5 and changes no RTL and no
layout. Revision 2's bench, which the grade also runs, draws the ring clock's
phase from the seed, corrects two scoreboard faults that every failing draw
was traced to, and runs order cases 101 to 108 in its directed run. Verdict
of the traces: the bench in all fourteen draws; the lanes agreed with the
reference model in issue order on every traced update. The NIC top level
takes revision 2 at 850 MHz, or the grade at 950 MHz; there is no revision 3.
``make sweep`` passed 480 of 480 draws (``sweep_rev2``).

A clean checkout of commit 64246d7, with an empty build folder and an empty
home folder, ran ``make signoff SIGNOFF_OPTIONS=--release``, then the
hand-off targets, the revision 2 cases, ``make order-cases``, ``make
bench-script-cases`` and ``make check-cases`` in the same clone. Each design
passed its record check (28 of 28 figures)::

   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_950: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEFs kept their sha256 (724254f0efde, c5a77b89bb89, 1f186630deb2
and 0b77d20538a2). When the release was recorded, the commits after 64246d7
changed only documents and records.

Release 1.5
-----------

Release 1.5 is commit f4d76e9, and its release run is ``release_1_5``
(record Release 1.5, ``runs/release_1_5.rst``). The runs ``grade_first``,
``grade_second``, ``signoff_950`` and ``signoff_950b`` came before it, and
``signoff_950b`` judged the grade's database.

The release has four designs. Revisions 0, 1 and 2 are those of release 1.4
at 850 MHz, and revision 2 is still the one handed off. The 950 MHz grade is
revision 2's logic synthesized and laid out afresh at a 1.052 ns core period
on the same outline, pins, bumps and grid, with the port budgets and the
crossing bounds scaled to the period (record ``runs/grade_950.rst``, design
review rows 38 to 49). Revision 2's bench gained a case that catches a
withheld SNAP arming the snapshot copy, and a correction of its burst
contents check for a drain that overtakes a record, which the grade's
random run had failed on. ``check-power-ratio`` now matches every register
and used spare flop (record ``runs/power_ratio_rev2.rst``).

A clean checkout of commit f4d76e9, with an empty build folder and an empty
home folder, ran ``make signoff SIGNOFF_OPTIONS=--release``. It rebuilt the
three revisions of release 1.4 and the grade, and signed off all four as
release runs, each with its sustained workload and its project checks. Each
passed its record check (28 of 28 figures)::

   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco2: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_950: 30 passed; not applicable: frozen, antenna, levels, faults

The routed databases of revisions 0, 1 and 2 kept their sha256
(724254f0efde, c5a77b89bb89 and 1f186630deb2), and the grade's
(0b77d20538a2) is that of ``signoff_950b``. ``make signoff`` took 87
minutes. ``make handoff``, ``make handoff-rev1``, ``make handoff-base`` and
``make handoff-950`` packaged revisions 2, 1 and 0 and the grade, and
``make handoff-cases`` refused all three bad packages. ``signoff/pending``
did not exist. When the release was recorded, the commits after f4d76e9
changed only documents and records.

Release 1.4
-----------

Release 1.4 is commit 80813bb, and its release run is ``release_1_4``
(record Release 1.4, ``runs/release_1_4.rst``). The runs ``so_eco2_dev`` and
``signoff_eco2`` came before it, and ``signoff_eco2`` judged revision 2's
database.

The release has three revisions. Revisions 0 and 1 are those of release
1.3. Revision 2 is a second metal-only change, laid on revision 1's final
database, and is the one handed off. It takes every status decision and
STATUS bit 0 from one register of the core's ready, withholds a launch from
a core that is not ready and flags it, expects an access only from its
launch on, keeps the core's snapshot gate shut in reset, makes REV read 2,
and splices the three spare flops of revisions 1 and 2 into scan chain 15
(record ``runs/eco2.rst``, design review rows 29, 30 and 34 to 37).

A clean checkout of commit 80813bb, with an empty build folder and an empty
home folder, ran ``make signoff SIGNOFF_OPTIONS=--release``. It rebuilt the
base, revision 1 on it and revision 2 on revision 1, and signed off all
three as release runs, each with its sustained workload and its project
checks. Each passed its record check (28 of 28 figures)::

   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco2: 31 passed; not applicable: antenna, levels, faults

The routed databases (sha256 724254f0efde, c5a77b89bb89 and 1f186630deb2)
are those of ``signoff_spares``, ``signoff_eco1`` and ``signoff_eco2``.
``make signoff`` took 153 minutes. ``make handoff`` packaged revision 2, and
``make handoff-rev1``, ``make handoff-base`` and ``make handoff-cases`` did
their parts. ``signoff/pending`` did not exist. When the release was
recorded, the commits after 80813bb changed only documents, records and
pictures.

Release 1.3
-----------

Release 1.3 is commit 67c993a, and its release run is ``release_1_3``
(record Release 1.3, ``runs/release_1_3.rst``). The runs
``signoff_spares``, ``eco1_frozen``, ``eco1_attempts`` and ``signoff_eco1``
came before it, and ``signoff_spares`` and ``signoff_eco1`` judged the same
two databases.

The release has two revisions. Revision 0 is the base layout, which now
carries 56 clusters of spare cells. Revision 1 is a metal-only change of that
layout, which adds REV (ring address 0x02, reading the metal revision) and
STATUS bit 2, set when a reset of the core drops a core access. Revision 1 is
the one handed off.

A clean checkout of commit 67c993a, with an empty build folder and an empty
home folder, ran ``make signoff SIGNOFF_OPTIONS=--release``. It rebuilt the
base from synthesis to GDS and the views, built revision 1 on the base's
final database, and signed off both. The whole run of each configuration was
a release run and gave SIGNOFF PASS, with nothing open and the record check
passing 28 of 28 figures:

::

   SIGNOFF PASS quilotoa_rtx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS quilotoa_rtx_eco1: 31 passed; not applicable: antenna, levels, faults

Sign-off's power and ir on the sustained workload passed on each revision,
and every project check passed on each database (``make checks`` on the
base, ``make eco-checks`` on revision 1). ``make signoff`` took 119 minutes.
Timing, the IR drop of both workloads and the clock insertion cap hold on
each revision's one routed database (base sha256 724254f0efde, revision 1
c5a77b89bb89), which are the databases of ``signoff_spares`` and
``signoff_eco1``. ``make handoff`` then packaged revision 1 (24 files with a
manifest of their sums), ``make handoff-base`` packaged revision 0 in the
same way, and ``make handoff-cases`` refused a stale view and two missing
views. Neither ``signoff/pending`` nor ``tb/pending`` existed, so nothing was
listed as open to the sign-off command. When the release was recorded, the
commits after 67c993a changed only documents, records and pictures.

Release 1.3 keeps the RTL, the testbench, the outline, the pin plan, the port
budgets and the workloads of release 1.2. It changes the following:

- Spare cells. 56 clusters of 18 cells (inverters, NAND2, NOR2, AOI21,
  OAI21, XOR2, AO22, buffers, two delay cells, one scan flop and a tie cell)
  are placed on a 21 um grid outside the SRAM keep-outs after global
  placement. They come to 1,008 cells and 98.8 um2 (0.96% of the standard
  cells), and every standard cell has a whole cluster within 18.0 um. A fix
  after tapeout can therefore be made in metal alone, where release 1.2
  would have needed new base layers. The base keeps every target of release
  1.2, with setup at SS of +44.1 ps and 1,606 hold buffers (record
  ``runs/spares.rst``).
- Revision 1. REV and STATUS bit 2 are specified in the interface
  description (Revisions) and were reviewed from the specification and the
  change before the patch was final (design review, rows 28 to 33). The
  review found that a write whose last byte met a core reset was never
  flagged, and that a flag set from the reset itself could miss a drop, so
  the flag is decided from registers. The RTL and testbench changes are
  patches in ``eco/``, applied to a copy, and the base's RTL, testbench and
  scripts are unchanged.
- The metal change. ``make eco`` synthesizes the patched RTL as the
  reference and synthesizes the changed cones on the spare masters (57
  gates). It maps them and the two new registers onto the nearest spares in
  9 clusters, and routes only the 97 nets whose pins change on M2 to M5,
  with every other net held in place. It adds, removes, moves and resizes no
  cell, and changes the masks of M1 to M5 and V1 to V4 alone. Its own
  sign-off configuration, ``signoff/quilotoa_rtx_eco1.toml``, adds a frozen
  table against the base's final DEF (record ``runs/eco1.rst``).
- The build. ``make signoff`` builds and signs off both revisions side by
  side, each with its sustained workload and the project's checks. ``make
  handoff`` packages revision 1, and ``make handoff-base`` still packages
  revision 0. CI runs revision 1's patched testbench beside the base's.

Release 1.2
-----------

Release 1.2 is commit f6eb9a0, and its runs are ``signoff_clean_1_2`` and
``release_1_2`` (record Release 1.2, ``runs/release_1_2.rst``). The runs
``hold_trial_1``, ``hold_trial_2`` and ``signoff_hold`` came before them.

The release carries the scan chains ordered by clock-tree leaf, the hold
margins derived from the measured gap to sign-off, the delay cells in hold
repair, ``scan_en`` timed in the shift mode and the shift timing models.

Two fresh clones of f6eb9a0, each with an empty build folder and an empty
home folder, were started side by side. In ``signoff_clean_1_2``, ``make
signoff`` ran synthesis to the GDS and the views, the whole sign-off without
``--record``, sign-off's power and ir on the sustained workload and ``make
checks``, 115 minutes in all. In ``release_1_2``, ``make gds views`` and
``signoff run signoff/quilotoa_rtx.toml -j 4 --release`` took 83 minutes.
Both final DEFs equal the one that ``signoff_hold`` judged in a third clone
(sha256 b0f98275e089). The record check of ``signoff_clean_1_2`` passed (28
of 28), and the release run's report marks a release run (``release:
true``) with the verdict PASS and nothing not run.

``make handoff`` collected 24 files and ``MANIFEST.sha256``, the shift models
of the three corners among them, and ``make handoff-cases`` saw it refuse a
stale view, a missing shift SDC and a missing shift model at FF. CI ran on a
clean clone of the final commit, whose layout and sign-off inputs equal
those of f6eb9a0, and not on f6eb9a0 itself. The hand-off package was not
read back by a top-level flow.

Release 1.1
-----------

Release 1.1 is commit ae94bf8, and its runs are ``signoff_clean_1_1`` and
``release_1_1`` (record Release 1.1, ``runs/release_1_1.rst``). The runs
``ir_sustained_signoff``, ``signoff_pins`` and ``pins_bench_power`` came
before them.

The release carries the fixed pin plan, the new scan chain bands, the
sustained workload measured by the sign-off command and the bench's reset
start.

Two fresh clones of ae94bf8, each with an empty build folder, were used. In
``signoff_clean_1_1``, ``make signoff`` ran synthesis to the GDS and the
views, the whole sign-off without ``--record``, sign-off's power and ir on
the sustained workload and ``make checks``, 106 minutes in all. In
``release_1_1``, ``make gds views`` and ``signoff run
signoff/quilotoa_rtx.toml -j 4 --release`` ran beside the first and took 74
minutes. Both final DEFs equal the one that ``signoff_pins`` judged (sha256
8f126327dfb1). The record check of ``signoff_clean_1_1`` passed (28 of 28),
and the release run's report marks a release run with the verdict PASS and
nothing not run.

``make handoff`` collected 21 files and ``MANIFEST.sha256``, and ``make
handoff-cases`` saw it refuse a stale view and a missing view. The clones did
not start with an empty home folder, and CI ran on later commits of the same
inputs, not on ae94bf8 itself.

Release 1.0
-----------

Release 1.0 is commit 2a4ab5f, and its runs are ``signoff_clean`` and
``release_1_0`` (record Release 1.0, ``runs/release_1_0.rst``). It follows
the development runs from ``synth_first`` to ``ir_both`` in the table of
runs, and its record gives no list of changes.

``signoff_clean`` ran ``make signoff`` from a clean checkout (synthesis to
GDS, the whole sign-off and the project's checks). ``release_1_0`` ran ``make
gds views`` and ``signoff run signoff/quilotoa_rtx.toml -j 6 --release`` in a
second fresh clone with an empty build folder and an empty home folder. It
ran beside ``signoff_clean`` and took 49 minutes in all. With ``--release``
nothing may stand on the pending lists, and no list had a row. The report
marks a release run with the verdict PASS, and every figure equals the one
of ``signoff_clean``.

The final DEF of the two clones and of the working tree that
``signoff_third`` judged is one file (equal sha256 sums). The two GDS files
have the same length and differ only in the BGNLIB and BGNSTR records, which
carry the time at which each was streamed.
