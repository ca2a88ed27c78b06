Power ratio check on revision 2
===============================

Revision 2 is a metal-only change of revision 1: no cell was added, removed,
moved or resized, one spare flop and 12 spare gates were connected and 43
nets were rerouted. In release 1.4 ``check-power-ratio`` nevertheless gave
0.29 mW less standard-cell power on revision 2 than on revision 1 in both
workloads, while sign-off's own power check, which annotates every pin from a
gate-level run, gave the same power within 0.01 mW. This run traces the
difference, corrects the check and repeats it on all three databases of
release 1.4.

Setup
-----

The databases, patched sources and sign-off reports are those of run
``release_1_4``, read in place. The check was started with the command lines
of ``make eco-checks`` and ``make eco2-checks`` (the final netlist, DEF and
typical SPEF of each revision, its patched RTL and bench, and the SRAM
models), and for the base with those of ``make check-power-ratio``, each in a
folder of its own under ``CHECKS_DIR``. At most two ran at a time. On both
revisions the unchanged check gave release 1.4's figures again, and its
activity files equal the release run's byte for byte. Its virus sessions
already read back the activity as the corrected check does, and listed 778
(revision 1) and 779 (revision 2) outputs without activity from the RTL run:
the 768 SRAM outputs, the eight reset synchronizer flops and the spare flops
in use. The power sessions were then repeated
with every instance's power and every pin's activity written out, so that the
two revisions could be compared cell by cell.

Cause
-----

The virus activity files of revision 1 and revision 2 are identical, so the
whole drop comes from the way the power session reads the two netlists. Cell
by cell, 0.297 mW of the 0.295 mW drop lies in the snapshot register of the
ring core, and the rest of the design differs by less than 0.002 mW:

.. list-table:: Virus, unchanged check, mW
   :header-rows: 1

   * - Cells
     - Revision 1
     - Revision 2
   * - Snapshot clock gate and its 8 clock buffers
     - 0.100
     - 0.002
   * - The 256 snapshot flops
     - 0.202
     - 0.003
   * - Every other standard cell
     - 24.490
     - 24.492

The sustained workload shows the same 0.30 mW in the same cells. The gate's
enable is a NAND2 (``_077395_``) of ``snap_take``'s ``QN`` and a reset term
(``net1280``) in revision 1. Revision 2 puts ``snap_take``'s ``QN`` on both
inputs (design review row 30), so the enable is ``snap_take`` alone. The
reset term comes from the reset synchronizers, which are set and reset flops
(``DFFASRHQNx1``). The check's register pattern knew only the scan and plain
flops, so these eight flops were neither annotated nor counted, and the power
analysis gave their outputs its default guess::

   u_core_reset.second_stage$_DFF_PN0_/QN   8.50340e+07  0.500  propagated
   u_ring_node.u_core.u_snap_gate.u_icg/ENA  8.60058e+07  0.751  propagated   (revision 1)
   u_ring_node.u_core.u_snap_gate.u_icg/ENA  9.69042e+06  0.006  propagated   (revision 2)

In the RTL run and at sign-off these outputs never toggle in either window,
and sign-off reads the enable at 4.86e6 toggles/s and a duty of 0.003 in both
revisions. The check therefore held the snapshot gate open three quarters of
the time in revision 1 and in the base, whose enable is the same. Revision 2
removed the reset term through which the guess reached the gate, and with it
the phantom load. The power itself did not change, so the check was at
fault. The spare flops that carry revision 1's and
revision 2's registers (``spare_01_01_flop_0``, ``spare_00_02_flop_0`` and
``spare_00_01_flop_0``) had no namesake either, and their outputs carried
activity propagated from their D pins.

In the virus run on revision 2, every one of the 11,666 register outputs that
the check did annotate agrees with sign-off's gate-level activity (rate within
10% and duty within 0.05), and so do the eleven that the corrected check
adds. The names and the polarity of the matched registers were right.

A second fault showed up when the corrected check read back what it had set.
The 768 SRAM ``rd_out`` pins came back with no activity at all (``unknown``,
0 toggles). The SRAM Liberty times ``rd_out`` from ``clk`` as a register
output but gives the SRAM no state function, and the power analysis then
starts no activity there and drops the value set on the pin. The read data
counted as quiet in both workloads and in every revision.

Fix
---

The check now does the following:

- It treats every flop and latch of the kit as a register, the reset
  synchronizers' ``DFFASRHQN`` included.
- It takes the RTL name of a spare flop in use from the metal change's list of
  used spares (``spares_used.tsv`` beside the netlist, or ``--spares``), and
  leaves out the spare flops whose clock is tied off.
- It fails when a clocked register or an SRAM output has no namesake in the
  RTL run. The former limit let 5% of the registers go unannotated.
- The power session reads back every output that it set and every register
  output that it finds itself, and the check fails when one of them was not
  taken from the RTL run.
- The SRAM read data stays as the SRAM Liberty gives it, and a note names
  the 768 pins that keep no activity. Copies of the Liberty files without
  the arc from ``clk`` to ``rd_out`` were tried (see Results), and read the
  virus further from sign-off, so they were not kept.

The bad case ``tests/cases/power_spare.v`` holds 20 registers with their RTL
names and one on a spare flop without a list of used spares. The former check
passed it (95.2% of the registers, ratio 2.712). The corrected check fails, and
``make check-cases`` expects it to::

   FAIL cannot run: 1 clocked registers or SRAM outputs have no namesake in .../rtl_bench/sustained.saif: spare_00_00_flop_0
   check-cases: power_spare_unlisted failed as it should

With ``--spares tests/cases/power_spare.tsv`` the same case passes at a ratio
of 2.712.

Results
-------

Standard-cell power at TT from the check, against sign-off's standard-cell
power (total less SRAMs) of the same databases:

.. list-table:: Standard-cell power, virus / sustained, mW
   :header-rows: 1

   * - Database
     - Check before
     - Check after
     - SRAM read data annotated (tried)
     - Sign-off
   * - Base
     - 24.78 / 16.36 (1.515)
     - 22.65 / 13.95 (1.624)
     - 28.03 / 14.63 (1.916)
     - 19.58 / 12.74 (1.537)
   * - Revision 1
     - 24.79 / 16.36 (1.515)
     - 22.65 / 13.95 (1.624)
     - 28.04 / 14.63 (1.916)
     - 19.59 / 12.74 (1.537)
   * - Revision 2
     - 24.50 / 16.07 (1.524)
     - 22.66 / 13.95 (1.625)
     - 28.04 / 14.63 (1.916)
     - 19.59 / 12.74 (1.537)
   * - 950 MHz grade (run ``grade_second``)
     - not run
     - 25.92 / 16.04 (1.616)
     - not run
     - 22.67 (virus, ``signoff_950b``)

The base's figures before the fix come from release 1.4's own run of the
unchanged check, which was not repeated here, and after it from run
``release_1_5``, which gave the same corrected figures as here for revision 1,
revision 2 and the grade. Revision 1's corrected figures
come from the power session alone, with the corrected activity files.
Revision 2's and the grade's come from the committed check, run with the
command lines of ``make eco2-checks`` on the database of run ``release_1_4``
and of ``make grade-checks`` on the grade's. Once the registers were
corrected, revision 2 differed from revision 1 by +0.003 mW for the virus and
0.000 mW for the sustained workload, against +0.002 and 0.000 mW at sign-off.
Each revision ran with every clocked register annotated (11,674 in the base,
11,676 in revision 1 and 11,677 in revision 2, with 56, 54 and 53 idle spare
flops left out)::

   check_power_ratio: activity of 11677 of 11677 clocked registers (3 of them on spare flops), 768 SRAM outputs and 177 input ports taken from the RTL run; 53 registers with a tied clock left out
   check_power_ratio: note: sustained: 768 SRAM read data pins keep no activity in the power analysis, so the logic behind the read data is counted low in both workloads
   FIGURE power_virus_to_sustained 1.625

With the SRAM Liberty copies, the check read the virus 43% above sign-off's
standard-cell power (28.04 against 19.59 mW), against 16% with the arc kept.
The read data feeds wide compares and multiplexers, and the propagation,
which treats a gate's inputs as independent, gave some nodes up to 4.0e9
toggles/s where a node of a zero-delay run can toggle at most once per
1.176 ns cycle (0.85e9/s). Its ratio (1.916) was the more optimistic, so the
arc stays and the read data counts as quiet in both workloads.

Not checked
-----------

- The logic behind the SRAM read data is counted low in both workloads, and
  no way of annotating the read data without the independent propagation
  was tried (a limit on the propagated rate, or more nets annotated from the
  RTL run).
- ``make check-cases`` was not run whole here, because its timing model
  cases need a built base. The new case ran alone through the same rule.
