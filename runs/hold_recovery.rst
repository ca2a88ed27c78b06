Hold buffer recovery
====================

Release 1.1 carried 5,433 hold buffers in 73,501 placed instances. This
record finds what made them, on the release 1.1 database, and follows the
fixes to the release 1.2 database.

Cause
-----

``make hold-report`` was run on the routed database of ``signoff_clean_1_1``
(commit ae94bf8) with that run's sign-off output. It classes each buffer by
the worst endpoint behind it, names the stage that inserted it, and then times
every scan link and every hold-buffered end again at both corners from whole
path reports::

   Flow: .../6_final.odb, 36027 hold endpoints, worst 15.04 ps, 5433 hold buffers
   Sign-off func FF: 24473 hold endpoints, lowest 13.03 ps, worst in report.json 13.03 ps
   class | 4_1_cts | 5_1_grt | 5_3_eco
   SRAM inputs | 962 | 132 | 1
   scan links (SI) | 3326 | 338 | 79
   register to register (D) | 135 | 52 | 0
   input port to register (D) | 388 | 20 | 0
   all | 4811 | 542 | 80

Scan links held 3,743 buffers (69%), SRAM inputs 1,095 (20%) and input port
paths 408. The clock tree stage inserted 89% of all buffers, on placement
estimates, to the flat 15 ps margin on top of the 8 ps uncertainty.

For each link between two scan flops the report sets the skew at FF (capture
clock arrival less launch clock arrival, with the common-path credit) beside
the link's own need (the SI hold time less the launching flop's clock-to-Q).
Figures are 5th percentile / median / 95th percentile in ps::

   group | links | buffered | buffers | skew | own need (SI hold less clock-to-Q) | unbuffered slack
   same leaf | 4910 | 98 | 101 | -0.1 / +0.3 / +0.9 | -48.9 / -34.4 / -24.2 | +16.2 / +26.4 / +41.9
   different leaves | 6740 | 3531 | 3609 | +2.7 / +8.4 / +17.3 | -45.4 / -30.5 / -26.4 | +3.9 / +13.9 / +32.0

The own need is negative on 95% of the links and more: on the buffered ones
the SI hold time (+6.5 to +9.8 ps) lies far below the clock-to-Q (+30 to
+41 ps), so 95% of the links between two flops on one leaf meet hold by
16 ps or more without a buffer. The buffers sit where the
chain order crosses from one clock-tree leaf to another. Chains were stitched
by location before the tree existed, so 6,740 of 11,650 links joined flops on
different leaves, and those links carried 97% of the scan-link buffers, with
a median skew of +11.4 ps on the buffered ones. The report also counts the
links that would still fall short of the margin with one cause taken away:

.. list-table::
   :header-rows: 1

   * - Case
     - Links short of the margin
   * - As built, 15 ps margin
     - 3,550
   * - Skew taken away (launch and capture on one leaf)
     - 130
   * - SI hold time taken away
     - 844
   * - Margin 8 ps, skew kept
     - 1,333
   * - Margin 0 ps (uncertainty only), skew kept
     - 56

Skew between leaves along the chain order makes the scan-link buffers. The
flat margin comes second: at 8 ps, 1,333 links would still need a pad. The SI
hold time and the choice of cell are minor. The repair strings small buffers
(4,415 BUFx2 and 1,018 BUFx4, 15.5 ps each at FF on the links), so an SRAM
input that needs about 50 ps takes two or three of them.

By corner, 4,231 of the 4,645 buffered ends need their pad at FF alone, 198
at both corners and none at SS alone. The other 216 need none at either
corner, and their buffers serve a neighbouring end. By mode, the scan links matter in shift only,
but the flow times them with ``scan_en`` free and sign-off's ``func`` mode
times the SI hold check as well, so they must hold in both.

Fixes
-----

All three fixes went into one run.

1. After the clock tree is built, the CTS stage orders each chain by clock
   leaf (``flow/scan_order.tcl``). A chain keeps its flops, its head and its
   tail, so its band, its pins, its length and the rule on first synchronizer
   stages do not change. Each leaf's flops go to the half of the band that
   holds most of them and are taken nearest first, and the leaves follow
   their mean height up the west half and down the east half.
2. The hold margin is derived from the measured gap to sign-off. Sign-off's
   hold was at most 7.4 ps below the change stage's at one endpoint (port
   paths, and 5.8 to 6.7 ps for the other classes), so the routed design is
   repaired to 8 ps, and the stages before routing to 11 ps, adding the
   2.6 ps that hold fell from global route to detailed route in an earlier
   run. A margin per class was weighed and not taken, because the worst gaps
   of the classes lie within 1.6 ps and the repair takes a single margin.
3. The kit's delay cells (HB1xp67 to HB4xp67, RVT) are allowed in hold repair
   alone. They stay barred elsewhere with the other thin cells.

Two trial layouts decided the order inside a chain. Taking the leaves by
the mean place of their flops along the stitched chain (``hold_trial_1``)
left 1,374 hold buffers, but a leaf with flops in both halves of a band fell
to the chain's turn at the top, and the routed wire grew by 8%. Giving each
leaf to one half and taking its flops nearest first (``hold_trial_2``) left
1,594 buffers with 1.7% more wire, and was kept. The first trial's longer links
carried more wire delay (median unbuffered slack +27.4 ps between leaves,
against +18.8 ps), which is why it needed fewer buffers.

Repairing hold at FF alone was weighed too. The slow corner made no buffer
of its own, so dropping it would change no count, and it stays in.

Run
---

The fixes are in commit 5b21ad6, and commit f6eb9a0 holds them with
``scan_en`` timed in the shift mode (below) and the shift timing models. A
clean checkout of f6eb9a0 built the layout (``make gds views``, final DEF
sha256 b0f98275e089, the same as that of ``hold_trial_2``) and ran the whole
sign-off with ``--record`` (run ``signoff_hold``): ``SIGNOFF PASS quilotoa_rtx: 29 passed; not applicable:
frozen, antenna, levels, faults, record``. It wrote
``runs/signoff.csv``, which came out equal to the commit's copy. ``make hold-report`` then read that database and that
run's output::

   Flow: .../6_final.odb, 36027 hold endpoints, worst 10.38 ps, 1594 hold buffers
   Sign-off func FF: 24473 hold endpoints, lowest 10.13 ps, worst in report.json 10.13 ps
   Sign-off shift FF: 36197 hold endpoints, lowest 10.13 ps, worst in report.json 10.13 ps
   class | 4_1_cts | 5_1_grt | 5_3_eco
   all | 1159 | 435 | 0

   group | links | buffered | buffers | skew | own need (SI hold less clock-to-Q) | unbuffered slack
   same leaf | 10442 | 15 | 15 | -0.1 / +0.4 / +1.0 | -48.0 / -33.4 / -26.3 | +18.0 / +25.1 / +40.2
   different leaves | 1208 | 317 | 346 | +2.2 / +8.3 / +17.4 | -51.2 / -34.3 / -27.1 | +4.9 / +18.8 / +37.1

The order by leaf cut the links between leaves from 6,740 to 1,208, and the
scan-link buffers from 3,743 to 377. Delay cells make 1,523 of the 1,594
hold buffers (1,159 HB1xp67, 197 HB2xp67, 93 HB3xp67, 74 HB4xp67), and the
SRAM inputs now take 1.2 cells each instead of 1.5. The change stage found nothing
inside its 8 ps margin. The flop-to-flop distance along the chains grew from
18.3 to 28.8 mm, and the routed wire by 1.7%.

Scan enable in shift
--------------------

Commit 6f4a4a9 gives ``scan_en`` an input delay in the shift mode (4.0 ns
maximum and 0 minimum from ``clk`` at its mean register arrival) in place of
the case value, and keeps ``test_mode`` at 1. The specification's Test
clocking section states the protocol: both clocks pulse together in shift,
and each capture cycle pulses one of them. The shift mode therefore keeps the
1.176 ns bound and the dropped hold check between the clocks, and bounds the
core side from the ``clk`` registers to the ``ring_clk`` registers, so that
``scan_en`` reaches the 428 ring-domain loads as an ordinary path.

The net is a tree of 290 buffers and 373 inverters in 11 levels, at most 64
loads a net (``make scan-enable-report``; the clock tree stage's own check
reads 11,980 pins behind 663 nets). Sign-off's shift mode in ``signoff_hold``
timed all 11,980 SE pins at each corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Worst setup at an SE pin (sign-off)
     - +5,452.9 ps
     - +5,592.3 ps
     - +5,663.3 ps
   * - Worst hold at an SE pin (sign-off)
     - +37.7 ps
     - +29.5 ps
     - +26.2 ps
   * - Arrival at the SE pins from the clock edge (flow extraction)
     - 263.6 to 4,588.5 ps
     -
     - 161.1 to 4,361.1 ps
   * - Delay from the port to the SE pins (flow extraction)
     - 66.7 to 352.6 ps
     -
     - 41.4 to 220.6 ps

The worst setup is a clock gate's test enable in lane 3
(``g_lane[3].u_lane.u_counters.g_counter[7].u_gate.u_icg/SE``), and the worst
hold at FF a scan flop of lane 2's operation queue. The worst capture paths at
the shift clock (``make scan-enable-report``, flow extraction) are +8,866 ps
of setup at SS and +12.6 ps of hold at FF on ``clk``, and +8,863 ps and
+16.2 ps on ``ring_clk``. Capture paths were already timed in release 1.1,
because the scan flop's D check does not depend on SE, so only the SE pins are
newly signed off.

Before and after
----------------

Release 1.1 is run ``signoff_clean_1_1`` (commit ae94bf8) with its
sustained run and its ``make checks``; release 1.2 is run
``signoff_clean_1_2`` (commit f6eb9a0, the same final DEF as
``signoff_hold``) with its sustained run and its ``make checks``. Hold
buffers come from ``make hold-report`` on each database.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Hold buffers, all
     - 5,433
     - 1,594 (-71%)
   * - Scan links (SI)
     - 3,743
     - 377 (-90%)
   * - SRAM inputs
     - 1,095
     - 839
   * - Input port to register
     - 408
     - 318
   * - Register to register
     - 187
     - 59
   * - Scan enables (SE)
     - 0 (not timed by sign-off)
     - 1
   * - Placed instances
     - 73,501
     - 70,129
   * - Utilization at sign-off (cells and SRAMs over the core)
     - 55.49%
     - 54.74%
   * - Standard-cell area
     - 10,348 um2
     - 10,092 um2
   * - Standard-cell power, virus / sustained (``check-power-ratio``)
     - 25.44 / 16.76 mW
     - 25.14 / 16.61 mW
   * - Ratio (at least 1.25)
     - 1.517
     - 1.513
   * - Sign-off power, virus (SRAMs 38.7 mW in both)
     - 59.05 mW
     - 58.79 mW
   * - Sign-off power, sustained (SRAMs 38.6 mW in both)
     - 51.88 mW
     - 51.85 mW
   * - Leakage, virus
     - 1.134 mW
     - 1.123 mW
   * - Wire length
     - 446,210 um
     - 453,581 um (+1.7%)
   * - Setup, ``func``, SS / TT / FF
     - +38.9 / +292.6 / +358.9 ps
     - +48.3 / +296.3 / +360.7 ps
   * - Setup, ``shift``, SS / TT / FF
     - +980.3 / +1,049.6 / +1,083.9 ps
     - +979.7 / +1,049.2 / +1,083.7 ps
   * - Hold, ``func``, SS / TT / FF
     - +31.3 / +22.9 / +13.0 ps
     - +28.7 / +16.8 / +10.1 ps
   * - Hold, ``shift``, SS / TT / FF
     - +31.3 / +22.9 / +13.0 ps
     - +28.7 / +16.8 / +10.1 ps
   * - ``clk`` insertion, SS / TT / FF (limit 350 ps)
     - 238.5 / 178.4 / 145.2 ps
     - 238.3 / 177.9 / 144.8 ps
   * - ``clk`` skew, SS / TT / FF (limit 80 ps)
     - 24.8 / 20.5 / 18.8 ps
     - 24.3 / 19.7 / 18.3 ps
   * - IR drop, virus, VDD / VSS (limit 2.5%)
     - 1.13% / 1.03%
     - 1.13% / 0.99%
   * - IR drop, sustained, VDD / VSS
     - 1.05% / 0.97%
     - 1.05% / 0.95%
   * - Worst scan chain end from its scan pin (limit 60 um)
     - 43.6 um
     - 43.6 um
   * - Flop-to-flop distance along the chains
     - 18.3 mm
     - 28.8 mm
   * - SLVT share
     - 9.20%
     - 8.13%
   * - Endpoints timed by sign-off
     - 49,090
     - 61,070
   * - ``scan_en`` worst setup (SS) / hold (FF) at an SE pin
     - not timed
     - +5,452.9 / +26.2 ps

The worst hold at FF is now a scan link of the ring chain
(``u_ring_node.count_copy[203]`` to ``count_copy[133]``, +10.1 ps), two
links in lane 0 follow at +10.9 ps, and the setup margin sits on the state
SRAMs' read data into the list update (+48.3 ps in lane 2, +38.9 ps in
lane 0 on release 1.1). The cause of that 9.4 ps gain was not traced.

Checks seen to fail
-------------------

``make hold-report`` first runs its bad cases: a sign-off output whose
endpoint list lacks its own worst hold, and a path report cut off inside its
first path. Both were refused::

   hold-report-bad: refused as it must: FAIL sign-off's endpoint list for func at FF does not hold its own worst hold
   hold-report-bad: refused as it must: FAIL tests/cases/hold_report/links_cut.json is not a whole JSON report: ...

``make scan-enable-report`` first times a copy of the shift constraints that
still holds ``scan_en`` at 1 (``tests/cases/scan_enable_held.sdc``), and
refused it with all 11,980 SE pins untimed. ``make check-cases`` at commit
f6eb9a0, on the database of ``signoff_clean_1_2``, saw each of its eleven
bad cases fail, the late-clock shift model among them.

Not checked
-----------

- The repair mostly chose HB1xp67, the smallest delay cell, so many SRAM
  inputs still carry two cells in a row. Steering the repair to the larger
  delay cells was not tried.
- The leaf order leaves 1,208 links between leaves, and 317 of them still
  take a buffer. Ordering the leaves by their clock arrival as well as by
  place was not tried.
- The chain order grows the flop-to-flop distance by 10.5 mm, which adds
  load to the flops' outputs. Its share of the power was not separated from
  the other changes.
- The margin of 11 ps before routing rests on the 2.6 ps drop seen from
  global route to detailed route in an earlier run. In this run the drop was
  0.6 ps (11.0 to 10.4 ps), so the margin could be lower, which was not
  tried.
- Only FF was compared endpoint by endpoint between the flow and sign-off.
- The worst gap between the flow and sign-off at one endpoint is now 7.5 ps
  (a register path with +51 ps of slack), against the 8 ps margin of the
  change stage. The buffered ends' worst gap is 5.5 ps.
- A future path from a ``clk`` register to a ring output port would be timed
  at 10 ns in ``shift`` instead of 1.176 ns. No such path exists.
- Capture at the core period (at-speed test) is not signed off.
