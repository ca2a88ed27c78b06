Timing models against flat timing
=================================

The hand-off views hold one Liberty model of Quilotoa-RTX for each corner,
written by the router from the functional constraints without their driving
cells, one corner a session. This run compares each model with flat timing of
the same routed database to see whether an integrator can trust it, and
records why the first models failed and how they were fixed.

Setup
-----

The database is the one of run ``signoff_second`` (``6_final.odb`` sha256
``cb6b63b3...``, ``6_final.def`` ``b02dee21...``, ``6_final_SS.spef``
``5c04576c...``, the same file at every corner), copied unchanged. The method
and the 5 ps limit are given in Project checks, under Timing model.

.. list-table::
   :header-rows: 1

   * - Models
     - Views built with
     - Check run with
   * - Before the fix
     - ``make views THREADS=1`` on commit 42eec15
     - ``make check-timing-model`` on 3239073, and again on f5a4860 with
       ``--model`` naming a saved copy of these models
   * - After the fix
     - ``make views THREADS=1`` on f5a4860, with ``-o`` naming every
       ``6_final`` file and SPEF
     - ``make check-timing-model`` on f5a4860

The check itself is the same in both, and both runs of it on the first
models gave the same figures.

Results
-------

Largest difference of the model from flat timing (model less flat, in ps) for
each port group:

.. list-table::
   :header-rows: 1

   * - Group
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - ``nack``
     - +5.93
     - +0.40
     - +3.71
     - +0.30
     - +2.76
     - +0.31
   * - ``trim``
     - +5.89
     - +0.37
     - +3.65
     - +0.31
     - +1.30
     - +0.29
   * - ``burst``
     - +0.67
     - +0.67
     - +0.40
     - +0.40
     - +0.41
     - +0.41
   * - ``window``
     - +0.85
     - +0.85
     - +0.50
     - +0.50
     - +0.43
     - +0.43
   * - ``ring``
     - +12.42
     - +0.40
     - +8.17
     - +0.32
     - +6.11
     - +0.32
   * - ``reset``
     - +0.19
     - +0.19
     - +0.21
     - +0.21
     - +0.23
     - +0.23
   * - ``ring_reset``
     - +0.01
     - +0.01
     - +0.01
     - +0.01
     - -0.04
     - -0.04
   * - ``scan_core``
     - +0.97
     - +0.97
     - +0.47
     - +0.47
     - +0.49
     - +0.49
   * - ``scan_ring``
     - +0.32
     - +0.32
     - +0.31
     - +0.31
     - +0.38
     - +0.38

The check now passes at every corner, and every group is within 1 ps. The
largest differences left are latest clock-to-output arcs, which the tables'
interpolation and rounding give. The three arcs that failed before read as
follows in the sessions' logs (in ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Flat
     - Model before
     - Model after
   * - ``ring_in_data[4]`` rise, setup
     - SS
     - 365.01
     - 377.43
     - 365.15
   * - ``ring_in_data[4]`` rise, setup
     - TT
     - 234.12
     - 242.28
     - 234.19
   * - ``ring_in_data[4]`` rise, setup
     - FF
     - 165.83
     - 171.94
     - 165.96
   * - ``nack_valid`` fall, hold
     - SS
     - 87.10
     - 93.03
     - 87.10
   * - ``nack_valid`` fall, hold
     - TT
     - 73.44
     - 77.15
     - 73.45
   * - ``nack_valid`` fall, hold
     - FF
     - 66.64
     - 69.41
     - 66.75
   * - ``trim_valid`` fall, hold
     - SS
     - 68.66
     - 74.55
     - 68.63
   * - ``trim_valid`` fall, hold
     - TT
     - 63.01
     - 66.66
     - 62.97
   * - ``trim_valid`` fall, hold
     - FF
     - 59.75
     - 61.04
     - 59.80

Cause
-----

The models agreed with the router's own flat timing and not with OpenSTA's,
which the check and sign-off use. Flat timing of the same database in the
router gives 377.34 ps for the setup arc of ``ring_in_data[4]`` and 93.00 ps
for the hold arc of ``nack_valid``, as the models do, where OpenSTA gives
365.01 and 87.10.

The port wires are not the cause. The port ``ring_in_data[4]`` drives an
input buffer (``input7208``, 50.5 ps) over 0.12 fF of wire, and the buffer's
output net (``net7208``) has 10.6 ps of wire delay, with the slew rising from
83 to 87 ps. Both timers agree on all of that to 0.1 ps, and ``nack_valid``
with its buffer ``input7203`` is alike. They part at the gates behind.
``net7208`` drives both ``A1`` and ``C1`` of ``_087004_`` (AO332x1), and by
default the router times two inputs of a gate that carry one signal as
switching together. Its delay report of that arc has the same table value
as OpenSTA's (72.37 ps) and adds 5.17 ps for the joint switching (the
excerpt is in Tools, under Hand-off views). With the late derate
that term is 5.4 ps at ``_087004_`` and 5.5 ps at ``_087008_`` (AO32x1)
further down, and the slower edges that it leaves give the rest of the
12.4 ps at SS. On the early side the same term makes the ``nack_valid`` and
``trim_valid`` paths faster, so the models asked for up to 5.9 ps more hold.
OpenSTA times each input on its own. With the joint switching turned off in
the router's flat session, the three arcs read 365.00, 87.07 and 68.65 ps at
SS, within 0.03 ps of OpenSTA.

The check compares like things. Both sessions read the same SPEF and the
same constraints, and the slew at ``ring_in_data[4]`` is 11.6 ps flat and
11.9 ps at the model's pin, which moves the setup arc by about 0.1 ps. The
check was left unchanged.

A model written by OpenROAD from the DEF and the same SPEF was tried as the
other way out, and it is worse. Every group failed at SS, by 7 to 48 ps in
both directions (earliest clock to output of ``scan_out[10]`` fall +48.49 ps,
setup of ``ring_in_data[7]`` rise -36.63 ps), and it lists ``VDD`` and
``VSS`` as pins. Why it differs so was not looked into.

Fix
---

The view session of each Liberty model now reads a settings file of the
router that turns the joint switching of inputs off (see Tools, Hand-off
views). The file is part of the views' content stamp, so a change to it
rebuilds them. Nothing in the design, the layout, the constraints or the
check changed.

The router's other stages still count inputs that switch together, so its
own reports of setup and hold are a few picoseconds pessimistic against
sign-off's at such gates. That was left as it is.

Not checked
-----------

- In ``shift`` the scan ports behind clock gates held open are untimed in
  OpenSTA, so the scan ports are compared in ``func`` only.
- The clock ports, ``scan_en`` and ``test_mode`` have no arcs to compare.
- No whole sign-off was run on the rebuilt views, and the hand-off package
  was not rebuilt from them.
- A hand-off built earlier from the first models, with ``make handoff`` on
  this database, gave 19 files and their manifest, and ``make
  handoff-cases`` refused both bad packages. It must be built again from the
  fixed models before it is handed off.

Bad cases
---------

The check's bad case (``timing_model_late_clock``, the slow model with every
arc seeing the clock 25 ps late) was made from the fixed SS model, and its
two commands of ``check-cases`` were run by hand. The check failed in every
group, for example::

   FAIL SS scan_core: scan_out[7] fall clock_to_output_max differs by +27.22 ps (flat 608.91, model 636.13), over 5 ps
   FAIL SS reset: rst_n rise recovery differs by -24.81 ps (flat -160.26, model -185.07), over 5 ps

The models written with the router's default serve as a second bad input,
and the check failed on them at every corner (see Results). The other
checks' cases in ``check-cases`` were not run.

On the release database
-----------------------

The release database (run ``signoff_clean``, commit 2a4ab5f) differs from the
one above only in the change stage's hold buffers, and its views were built
with the fix in place. ``make check-timing-model`` in that run passed at SS,
TT and FF. The largest difference in any port group was +0.97 ps (the scan
ports of ``clk`` at SS), and the port groups of the core interfaces and the
ring were within +0.85 ps at SS, +0.50 ps at TT and +0.42 ps at FF.
