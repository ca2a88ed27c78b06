Timing models against flat timing
=================================

The hand-off views hold one Liberty model of Quilotoa-RTX for each corner,
written by the router from the functional constraints without their driving
cells, one corner a session. This run compares each model with flat timing of
the same routed database to see whether an integrator can trust it.

Setup
-----

The database is the one of run ``signoff_second`` (``6_final.odb`` sha256
``cb6b63b3...``, ``6_final.def`` ``b02dee21...``), copied unchanged. The views
were rebuilt from it with ``make views THREADS=1`` on commit 42eec15, and
``make check-timing-model`` was run on commit 38cc41f and again on 3239073,
which moved the scan ports from ``shift`` to ``func``. The method and the
5 ps limit are given under Timing model in the project checks' guide.

Results
-------

Largest difference of the model from flat timing (model less flat, in ps) for
each port group, with the arc where it occurs:

.. list-table::
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
     - Worst arc
   * - ``nack``
     - +5.93
     - +3.71
     - +2.76
     - ``nack_valid`` fall, hold
   * - ``trim``
     - +5.89
     - +3.65
     - +1.30
     - ``trim_valid`` fall, hold
   * - ``burst``
     - +0.67
     - +0.40
     - +0.41
     - ``burst_data``, latest clock to output
   * - ``window``
     - +0.85
     - +0.50
     - +0.43
     - ``window_data``, latest clock to output
   * - ``ring``
     - +12.42
     - +8.17
     - +6.11
     - ``ring_in_data[4]`` rise, setup
   * - ``reset``
     - +0.19
     - +0.21
     - +0.23
     - ``rst_n``, recovery
   * - ``ring_reset``
     - +0.01
     - +0.01
     - -0.04
     - ``ring_rst_n``, recovery
   * - ``scan_core``
     - +0.97
     - +0.47
     - +0.49
     - ``scan_out``, latest clock to output
   * - ``scan_ring``
     - +0.32
     - +0.31
     - +0.38
     - ``scan_out[15]``, latest clock to output

The check fails. The outputs, the ready inputs, the data buses, the resets
and the scan ports agree within 1 ps, which is what the tables' interpolation
and rounding give. Three inputs do not::

   FAIL SS nack: nack_valid fall hold differs by +5.93 ps (flat 87.10, model 93.03), over 5 ps
   FAIL SS trim: trim_valid fall hold differs by +5.89 ps (flat 68.66, model 74.55), over 5 ps
   FAIL SS ring: ring_in_data[4] rise setup differs by +12.42 ps (flat 365.01, model 377.43), over 5 ps
   FAIL TT ring: ring_in_data[4] rise setup differs by +8.17 ps (flat 234.12, model 242.28), over 5 ps
   FAIL FF ring: ring_in_data[4] rise setup differs by +6.11 ps (flat 165.83, model 171.94), over 5 ps

Each of these ports reaches its first gate over a long unbuffered wire. The
slew grows from about 11 ps at ``ring_in_data[4]`` to 87 ps at its first gate,
61 ps of wire delay later, and ``nack_valid`` has 23 ps of wire to its first
gate. The difference grows with that wire and is pessimistic in every case
(the model asks for more setup or hold than flat timing does), so the top
level will not pass a path that fails flat. It is the same with and without
the driving cells in both sessions, so the drivers are not its cause.
The likeliest cause is that the router and OpenSTA, which sign-off uses,
compute the delay of such a wire from an ideal port differently. A model
written by OpenROAD from the DEF would show it, but that session was stopped
unfinished, so the cause is not confirmed and ``flow/views.tcl`` is unchanged
for it.

Two faults of the first comparison were in the comparison, not in the model.
The model's arcs carry no derates, and the top level's derates must apply to
them, so the check keeps the constraints' derates on the model (with them
removed, every clock-to-output differed by 5%, up to 27 ps). The reset ports'
maximum delay ignores the clock latency, which the model's recovery arc
cannot hold, so both sessions time the recovery check instead (190 ps apart
otherwise).

Not checked
-----------

- In ``shift`` the scan ports behind clock gates held open are untimed in
  OpenSTA, so the scan ports are compared in ``func`` only.
- The clock ports, ``scan_en`` and ``test_mode`` have no arcs to compare.
- No model of another database was tried as a bad case.

Bad cases
---------

The check's bad case (``timing_model_late_clock``, the slow model with every
arc seeing the clock 25 ps late) is part of ``check-cases``. Its two commands
were run by hand, and the check failed in every group, for example::

   FAIL SS scan_core: scan_out[7] fall clock_to_output_max differs by +27.22 ps (flat 608.91, model 636.13), over 5 ps
   FAIL SS reset: rst_n rise recovery differs by -24.81 ps (flat -160.26, model -185.07), over 5 ps

The whole ``check-cases`` target, with the other checks' cases, was not run. The hand-off was
built with ``make handoff HANDOFF_SIGNOFF=`` naming the output folder of the
whole sign-off run and ``HANDOFF_CHECKS`` the work folder of
``check-ir-sustained`` on the same database, and gave 19 files and their
manifest. ``make handoff-cases`` then refused both bad packages::

   FAIL quilotoa_rtx_TT.lib was built from another 6_final.odb (sum 000000000000, current cb6b63b39717)
   FAIL build/handoff_cases/missing_view/views/quilotoa_rtx_shift.sdc is missing

The drop maps (``doc/ir_virus.png``, ``doc/ir_sustained.png``) did not exist
yet and were left out as optional.
