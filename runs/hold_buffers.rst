Hold buffers by endpoint
========================

The routed database of the last whole sign-off (run ``signoff_second``,
commit 568d1ec) holds 7,309 hold buffers in 74,994 placed instances. The
flow repairs hold to a 15 ps margin at the slow and fast corners, and sign-off
kept +14.8 ps at FF. This run counts the buffers by the endpoint that each one
protects, compares the change stage's own hold slack with sign-off's at FF,
endpoint by endpoint, and removes two faults that the counts showed in the
change stage. The margin itself is unchanged.

Setup
-----

You can repeat the figures with ``make hold-report``, which reads a stage
folder (``HOLD_STAGES``, default ``build/quilotoa_rtx``) and a sign-off output
folder (``HOLD_SIGNOFF``). It runs three steps:

1. A router session opens ``6_final.odb`` as the change stage does, with
   ``constraints/flow.sdc``, both timing corners and the platform's extraction
   rules, and writes the hold slack of every endpoint at the fast corner. It
   then follows every hold buffer to the timing endpoints behind it.
2. Two short sessions list the hold buffers of ``4_1_cts.odb`` and
   ``5_1_grt.odb``, so that each buffer can be given the stage that inserted
   it.
3. ``scripts/reports/hold_buffers.py`` reads sign-off's per-endpoint hold
   slacks from ``timing/MODE/FF/sta.tsv`` and sets them beside the flow's.

The hold repair names its buffers ``hold<N>`` (``RSZ-0032`` in the stage
logs), and no other step uses that name. A buffer is counted in the class of
the endpoint with the worst flow slack among the endpoints that it reaches.
About 1,100 buffers reach more than one class, mostly a scan flop's ``SI``
pin and the logic on the same output.

Sign-off keeps one line for each endpoint, so the design was not timed again
outside it. Before any figure is used, the lowest endpoint slack in each
mode's list must equal the worst hold of ``report.json`` within 0.5 ps. It
did so exactly in every run below (for example 14.79 ps in both modes of
``signoff_second``).

The figures of the old database come from the report at commit b27ceb4,
which still timed the change stage's view with the constraints read before
extraction, and those of the new one from ``make hold-report`` at commit
02d209d. The sign-off runs for the comparison were ``signoff run
signoff/quilotoa_rtx.toml --only slack,electrical,corners -j 3``, once on the
old database (``build/so_before``) and once on the new one
(``build/so_after``).

.. list-table:: Endpoint classes
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Endpoints
   * - SRAM inputs
     - ``wd_in``, ``addr_in``, ``we_in`` and ``ce_in`` of the eight SRAMs
   * - Scan links
     - ``SI`` of every scan flop
   * - Register to register
     - ``D`` pins whose worst hold path starts at a register
   * - Input port to register
     - ``D`` pins whose worst hold path starts at a data port
   * - Output ports
     - every output with an output delay
   * - Clock-gate enables
     - ``ENA`` and ``SE`` of the clock gates
   * - Scan enables
     - ``SE`` of every scan flop
   * - Test controls to D
     - ``D`` pins whose worst hold path starts at ``scan_en`` or ``test_mode``
   * - Reset removal
     - ``RESETN`` of the reset synchronizers

Counts on the signed-off database
---------------------------------

Slacks are in ps at FF. The flow's view is the change stage's as it stood at
commit 568d1ec, with the constraints read before extraction. Sign-off's is the
worse of ``func`` and ``shift``. The gap is sign-off's slack less the flow's
at the same endpoint, so a negative gap means that sign-off saw less.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints (flow / sign-off)
     - Hold buffers
     - Flow worst / median
     - Sign-off worst / median
     - Gap median / worst
   * - SRAM inputs
     - 748 / 748
     - 1,409
     - +19.9 / +32.2
     - +18.4 / +30.6
     - -1.9 / -5.5
   * - Scan links
     - 11,666 / 11,666
     - 5,176
     - +15.2 / +26.4
     - +15.0 / +25.9
     - -0.5 / -10.0
   * - Register to register
     - 11,353 / 11,353
     - 377
     - +16.2 / +49.7
     - +16.1 / +49.4
     - -0.6 / -6.9
   * - Input port to register
     - 226 / 226
     - 346
     - +21.5 / +27.1
     - +14.8 / +20.7
     - -7.2 / -8.8
   * - Output ports
     - 141 / 141
     - 0
     - +41.2 / +59.6
     - +58.9 / +80.7
     - +21.5 / +2.2
   * - Clock-gate enables
     - 623 / 314
     - 0
     - +57.6 / +136.9
     - +48.9 / +128.9
     - -2.6 / -9.9
   * - Scan enables
     - 11,243 / 0
     - 0
     - +26.0 / +97.8
     - not timed
     -
   * - Test controls to D
     - 25 / 25
     - 0
     - +27.5 / +90.1
     - +30.8 / +98.1
     - +6.8 / +2.0
   * - Reset removal
     - 2 / 0
     - 1
     - +38.2 / +38.9
     - not timed
     -

Scan links take 71% of the buffers and SRAM inputs 19%. Sign-off holds
``scan_en`` and ``test_mode`` constant in both modes, so it times neither the
scan flops' ``SE`` pins nor the clock gates' ``SE`` pins (309 of the 623),
while the flow times them from ports with a zero hold delay. None of those
endpoints took a buffer. The one buffer that sign-off never times protects a
removal check from ``test_mode`` at ``u_ring_node.u_core_ring_reset``. Every
other buffer reaches at least one endpoint that sign-off times, so none sits
only on a false path, a clock crossing or a reset input.

The gap splits by the kind of startpoint:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoints
     - Gap median
     - Gap 5th percentile
     - Gap worst
   * - Register
     - 24,174
     - -0.6
     - -2.4
     - -7.5
   * - Port
     - 299
     - -7.1
     - -9.2
     - -10.0

For register-started paths the gap is the difference between the change
stage's extraction and sign-off's, under 2.4 ps for 95% of the endpoints. The
worst of them are clock-gate enables with over 250 ps of slack. For port
paths the gap was a constraint fault, described below.

Faults and fixes
----------------

**Padding in the change stage.** On the routed wires, 55 endpoints were inside
the 15 ps margin (worst +12.4 ps). The change stage still inserted 1,440
buffers on 1,437 endpoints, 1,307 of them scan links, and resized 403 cells.
Those endpoints had a median of +17.9 ps before the change and +31.0 ps after
it, so about 1,380 endpoints that met the margin were padded by some 13 ps.
The router's hold repair pads endpoints that meet the margin narrowly, which
OpenROAD's does not. On final wires that padding has no use, so the change
stage now takes the router's option that stops it, from the tool layer
through ``HOLD_REPAIR_OPTIONS`` (commits 224c018, 4d45189 and 1f8ace3).

With that fix alone sign-off's hold fell to +10.7 ps, at the head of scan
chain 11 (``scan_in[11]`` to ``g_counter[0].count[18]``), which the flow had
timed at +18.7 ps. The padding had hidden a second fault.

**Port reference chosen before extraction.** Port delays count from the
register nearest the mean clock arrival. The change stage read the
constraints before it extracted the wires, and the register picked then
arrived 6.9 ps later than sign-off's pick at FF (125.3 against 118.4 ps), so
every port path looked 7 ps better for hold than at sign-off. This is why the
worst hold of the signed-off database was an input port path
(``nack_data[17]``, +14.8 ps). The change stage now reads the constraints
again once the wires are extracted, and extracts again (commit a331bce). The
port gap is now +0.6 ps at the median and -4.4 ps at worst. With both fixes
the change stage found 69 endpoints inside the margin, most of them port
paths that it had not seen before, and inserted 72 buffers.

Before and after
----------------

Both databases share every stage up to detailed routing. The new one was made
by rerunning the change stage, the final database, the GDS and the views from
``5_2_route.odb`` of ``signoff_second`` at commit a331bce (``make gds views
THREADS=3``, with the earlier stages held by ``make -o``).

.. list-table:: Hold buffers by the stage that inserted them
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - Clock tree
     - 5,316
     - 5,316
   * - Global route
     - 553
     - 553
   * - Change stage
     - 1,440
     - 72
   * - All
     - 7,309
     - 5,941

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - Class
     - Before
     - After
     - Change stage, before
     - Change stage, after
   * - SRAM inputs
     - 1,409
     - 1,373
     - 61
     - 0
   * - Scan links
     - 5,176
     - 3,934
     - 1,307
     - 65
   * - Register to register
     - 377
     - 234
     - 46
     - 0
   * - Input port to register
     - 346
     - 398
     - 26
     - 7
   * - Reset removal
     - 1
     - 2
     - 0
     - 0

Note that a buffer of the earlier stages can change class between the two
counts, because its class follows the worst endpoint in the flow's view and
port paths now look 7 ps worse there.

.. list-table:: Sign-off, ``slack``, ``electrical`` and ``corners``, all passed
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, ``func`` at SS (ps)
     - +41.3
     - +41.4
   * - Setup, ``shift`` at SS (ps)
     - +958.3
     - +958.4
   * - Hold at FF, both modes (ps)
     - +14.8
     - +13.8
   * - Hold at TT, both modes (ps)
     - +23.9
     - +22.4
   * - Hold at SS, both modes (ps)
     - +38.7
     - +34.5
   * - Cell and SRAM area, from the final stage (um2)
     - 19,044
     - 18,933
   * - Cells resized by the change stage
     - 403
     - 7

The worst hold at FF is now a scan link between registers,
``iss_last[7]`` to ``iss_next[7]`` in lane 2 at +13.8 ps, which the flow times
at +15.1 ps. After both fixes the classes compare as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Flow worst / median
     - Sign-off worst / median
     - Gap median / worst
   * - SRAM inputs
     - +18.7 / +31.1
     - +15.6 / +29.2
     - -1.8 / -5.5
   * - Scan links
     - +15.1 / +24.8
     - +13.8 / +24.3
     - -0.5 / -5.5
   * - Register to register
     - +16.2 / +49.7
     - +16.1 / +49.4
     - -0.6 / -6.7
   * - Input port to register
     - +15.1 / +19.5
     - +15.5 / +19.9
     - +0.6 / -4.2

Checks seen to fail
-------------------

``make hold-report`` first runs ``hold-report-bad`` on
``tests/cases/hold_report``, a sign-off output whose endpoint lists lack the
worst hold of its ``report.json``. The report refused it as it must::

   FAIL sign-off's endpoint list for func at FF does not hold its own worst hold

The report also fails on a flow dump that is cut short, on a line it cannot
read, on an endpoint that fits no class and when the classes do not add up
to the buffers found.

Not checked
-----------

- Only the FF corner was compared endpoint by endpoint. The flow also repairs
  hold at SS, where sign-off keeps over 34 ps.
- When this record was written the new database had had no whole sign-off
  run. It had one later: the same database, rebuilt from a clean checkout of
  commit 2a4ab5f, gave SIGNOFF PASS with +13.8 ps of hold at FF and +41.4 ps
  of setup in ``func`` at SS (runs ``signoff_third``, ``signoff_clean`` and
  ``release_1_0``), and the project's own checks passed on it.
- The clock tree and global route stages still pad endpoints on estimated
  wires (525 buffers at global route for 218 endpoints inside the margin).
  That padding covers the drop from global route to detailed route (+15.0 to
  +12.4 ps) and was left as it is.
- The flow still times ``SE`` pins and removal from ``test_mode``, which
  sign-off does not. This cost one buffer, so the constraints were not
  changed.
- The final stage still reads the constraints before extraction, so its own
  timing report shows port paths 7 ps better than sign-off. Only its report is
  affected.
- A buffer is counted once, against its worst endpoint. A class figure does
  not show how much each buffer bought.
