Spare cells
===========

Release 1.2 had no spare cells, so any change of function needed new base
layers. Release 1.3 adds spare clusters to the base layout after global
placement, so that the first functional change can be made in metal alone
(see the metal change record). This record gives what was added and what it
cost the base, against release 1.2.

What was added
--------------

The place stage adds one cluster on every point of a 21 um grid whose
cluster box stays out of the SRAM keep-outs, and detailed placement
legalizes the clusters with the other cells. The grid starts 9 um in from the
core's lower-left corner. Of its 80 points, 24 lie in keep-outs, so 56
clusters are placed. The specification (Spare cells) derives the pitch from
the 20 um rule: in open rows a pitch of 25.4 um would do, but the skipped
points along the SRAM columns leave the cells beside them farther out.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - In all
   * - Inverter
     - INVx1 (LVT)
     - 3
     - 168
   * - NAND2
     - NAND2x1 (LVT)
     - 3
     - 168
   * - NOR2
     - NOR2x1 (LVT)
     - 2
     - 112
   * - AOI21, OAI21
     - AOI21x1, OAI21x1 (LVT)
     - 1 each
     - 56 each
   * - XOR2
     - XOR2x2 (LVT)
     - 1
     - 56
   * - AO22
     - AO22x1 (LVT)
     - 1
     - 56
   * - Buffer
     - BUFx2 (LVT)
     - 2
     - 112
   * - Delay cell
     - HB1xp67 (RVT)
     - 2
     - 112
   * - Scan flop
     - SDFHx1 (RVT)
     - 1
     - 56
   * - Tie low
     - TIELOx1 (RVT)
     - 1
     - 56
   * - All
     -
     - 18, 1.764 um2
     - 1,008, 98.8 um2

The spares take 0.96% of the 10,272 um2 of standard cells in the placed
database, and add 0.69 uW of leakage at TT with every input low (the kit's
state-dependent leakage, as the specification states). The gates and tie
cells are dont_touch. The flops take no clock and sit on no chain, so the
flow's constraint check accepts their 56 tied clock pins by name. Every
standard cell has a whole cluster within 18.0 um at detailed placement, and
the floorplan and scan check holds that to 20 um::

   PASS spare grid: 56 clusters of 18 cells on the 21.0 um grid, 24 points skipped in keep-outs
   PASS spare reach: 0 cells farther than 20 um from a whole cluster, the farthest PHY_EDGE_ROW_226_1_Right_1998 at 18.03 um

Its bad case removes one cluster (and moves an SRAM, which also takes two
more grid points out of the keep-outs), and the check fails it::

   FAIL spare grid: spare_02_00 is missing, spare_08_02 is missing, spare_08_03 is missing
   FAIL spare reach: 23 cells farther than 20 um from a whole cluster, the farthest TAP_TAPCELL_ROW_0_4087 at 22.81 um

Base against release 1.2
------------------------

Run ``signoff_spares``: the whole sign-off with ``--record`` on the base of
commit 16b1249, built by ``make gds views``. Its verdict was SIGNOFF PASS
with 29 passed. Hold buffers come from ``make hold-report`` on the same
database. Release 1.2's figures are from ``signoff_clean_1_2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3 base
     - Bar
   * - Placed instances
     - 70,129
     - 70,519
     -
   * - Standard-cell area
     - 10,092 um2
     - 10,123 um2
     -
   * - Utilization
     - 54.74%
     - 54.83%
     -
   * - Setup func, SS / FF
     - +48.3 / +360.7 ps
     - +44.1 / +357.0 ps
     - SS at least +30 ps
   * - Setup shift, SS / FF
     - +979.7 / +1,083.7 ps
     - +968.4 / +1,079.3 ps
     - at least 0
   * - Hold, both modes, SS / FF
     - +28.7 / +10.1 ps
     - +29.7 / +9.5 ps
     - at least 0
   * - Hold buffers
     - 1,594
     - 1,606
     - at most 1,760
   * - Clock arrival at SS (sign-off's mean), skew
     - 216.6 ps, 23.7 ps
     - 233.5 ps, 24.1 ps
     - 350 ps, 80 ps
   * - Power, virus
     - 58.79 mW
     - 58.30 mW
     -
   * - Leakage
     - 1.123 mW
     - 1.129 mW
     -
   * - IR drop, virus, worst rail
     - 1.126%
     - 1.118%
     - at most 2.5%
   * - Wire length
     - 453,581 um
     - 452,197 um
     -

Placed instances rose by 390 and the standard-cell area by 31 um2, although
the spares are 1,008 cells and 98.8 um2, so repair placed 618 fewer cells of
its own on the new placement. That was not analysed further. Setup at SS
lost 4.2 ps and keeps 14 ps over its bar. Hold buffers rose by 12 and stay
under the bar. The mean clock arrival rose by 17 ps at SS, and the virus
power fell by 0.5 mW, most of it in the clock tree (3.89 against 4.28 mW),
with the tree built again on the new placement. The release run gives the
figures of both workloads, the power ratio and the clock insertion from
``check-clock`` (see the release 1.3 record).

Not checked
-----------

No functional test exercises a spare, since each has its inputs tied. The
leakage figure is the kit's table at TT, not a measurement, and sign-off's
power check takes the spares in with every other cell.
