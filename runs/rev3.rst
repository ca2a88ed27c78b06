Revision 3
==========

Revision 3 mends three faults of revision 2's RTL, which the 950 MHz grade
carried too (design review, rows 53 to 55). Each was shown at the ports of
revision 2 and is now caught there by a test of revision 3's bench that
fails on revision 2's RTL (``make rev3-cases``). The mends change the laid-out
logic of both parts, so both were synthesized and laid out afresh on the
base's outline, pin plan, bumps and grid. Every layout run below used 4
threads, as the release run does.

Faults and mends
----------------

A go-back update kept the row's owed bit as the old bit or the insert, and
wrote the pending bit from the same terms. Neither compared the resume PSN
that the update left (raised to the base, or lowered to an inserted first
PSN) with the slot's next PSN after the update, and only a drain made that
comparison. A record that raised the resume PSN to the next PSN therefore
left the bit set, and a later record that moved the next PSN before any
drain revived the whole range. The list update now takes the next PSN of the
update stage and compares both resume candidates with it in the update
cycle, and the owed bit is set only when the chosen one is behind it. Only
the update cycle knows the result, so a go-back NACK or trim writes its
pending bit one edge later, at the edge that loads the SRAM write registers,
and clears it at the issue edge before that.

The lane arbiter gave a window resend that had been passed over three times
the next issue slot ahead of the queue head. With ``window_ready`` high in 30%
of the cycles, a saturated lane kept a resend due in a steady share of its
slots. The arbiter now grants a resend only when neither the queue head nor
a drain can use the slot, as the specification says, and drops the resend's
pass counter.

The input skid register's ready was a register that the core reset cleared
at the next edge, while the reset synchronizer asserts at once. At that edge
the sender saw ready high and handed a record over, and the skid register
was cleared with it. The ready register now has an asynchronous clear from
the synchronized core reset. It becomes a DFFASRHQN flop, which has no scan
twin and stays out of the chains, and sign-off times the release at its
clear pin as recovery and removal.

.. list-table:: Revision 3's tests on both RTLs at 1.176 ns (``make rev3-cases``)
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - Revision 2's RTL
     - Revision 3's RTL
   * - ``goback_resume``, bursts of the go-back slot
     - 13 (B+100 to B+299) in each spacing case, then 12, 4, 13 and 10
     - none, and one burst B+150 to B+154 in the trim case
   * - ``resend_slots``, NACKs in 3,000 saturated cycles
     - 825 (0.275 a cycle)
     - 1,000 (0.333 a cycle), bound 990
   * - ``reset_edge``, ready at the edge after ``rst_n`` falls
     - high in 6 of 6 cases, record lost
     - low in 6 of 6, record taken once after the sweep and sent

REV reads 3. The go-back first burst takes 14 cycles against 12 for a
selective slot, within the budget of 16.

Layouts
-------

``rev3_first`` laid out revision 3 (``build/quilotoa_rtx_rev3``) and the
grade on its logic with the flow of release 1.6. Synthesis gave 63,177 cells
at 1.176 ns, against 62,815 from the same synthesis of revision 2's RTL, and
119 um2 more cell area. A trial that shared one pending write port between
the two edges gave 8 um2 more, not less, and was dropped. Both
layouts closed in the flow. Sign-off's non-bench checks passed on the
grade. On revision 3 the electrical check failed one item::

   FAIL  electrical   12 of 13 items passed, 456 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

Setup repair had taken out synthesis's buffer of ``ring_rst_n``, whose paths
to the synchronizer clears are far from critical. The detailed placement
stage now marks the buffer of each reset pin dont_touch and inserts one where
a pin has none.

``rev3_second`` passed every non-bench check of sign-off on both layouts.
The project's checks then failed two things. The pin plan check failed chain
15 of revision 3, whose last flop lay 68.7 um along the south edge from
``scan_out[15]`` (limit 60 um), because the stitch ends a chain at the bottom
corner of its band. The stitch now ends each chain at its flop nearest its
scan output. ``check-utilization`` failed both parts, as the open items say.

``rev3_third`` stopped at global routing, with four M6 gcells of the lane
logic one track over the reduced capacity and free tracks in each. M6 and M7
carry under a fifth of their tracks and no pin access, so their reserve went
from 20% to 10%. ``rev3_fourth`` routed both parts with no overflow and no
violation, and it gives the databases of the release:

.. list-table::
   :header-rows: 1

   * - Stage
     - Revision 3, setup / hold WNS (ps)
     - Grade, setup / hold WNS (ps)
   * - Detailed placement
     - +15.4 / not timed
     - +13.5 / not timed
   * - Clock tree
     - +35.9 / +10.0
     - +26.9 / +10.3
   * - Global route, after repair
     - +20.9 / +11.1
     - +15.9 / +11.1
   * - Final (router extraction)
     - +40.8 / +8.8
     - +28.4 / +11.0

The final DEFs have sha256 d352985b3545 (revision 3) and c35dfebd46a5
(grade).

Sign-off
--------

Runs ``signoff_rev3`` and ``signoff_950c`` ran sign-off's non-bench checks
on both databases with ``--record``, and ``signoff_rev3_bench`` and
``signoff_950c_bench`` its bench, coverage, mutant, gate-level and goal
checks with ``--record``. Together they renewed the grade's rows of
``runs/signoff.csv`` and wrote revision 3's. Setup and hold at each corner,
from sign-off's timing with its own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2 (``release_1_4``)
     - Revision 3
     - Grade, revision 2 (``release_1_5``)
     - Grade, revision 3
   * - Setup, ``func``, SS / FF (ps)
     - +44.1 / +357.1
     - +45.5 / +332.7
     - +21.4 / +299.0
     - +30.7 / +264.9
   * - Hold, ``func``, SS / FF (ps)
     - +27.4 / +9.4
     - +23.1 / +6.7
     - +26.9 / +10.3
     - +28.1 / +10.6
   * - Setup, ``shift``, SS / FF (ps)
     - +968.3 / +1,079.2
     - +944.8 / +1,070.7
     - +860.6 / +961.7
     - +802.5 / +936.6
   * - Cells after synthesis
     - 62,807
     - 63,169
     - 63,718
     - 64,142
   * - Power, virus (mW)
     - 58.3
     - 59.36
     - 65.85
     - 66.73

The release run ``release_1_7`` then rebuilt both databases from a clean
checkout, with the same final DEFs, and signed them off as release runs
(``runs/release_1_7.rst``).

Not checked
-----------

``LANES = 2`` was not built or run. The bench does not bound how long a
resend waits while its lane is saturated, and it does not drop ``rst_n`` at a
clock edge itself or within a flop's recovery window. A hand-made variant
that writes a trim's pending bit from the old terms at the earlier edge gives
the same value one edge sooner and cannot be told apart at the ports.
