Layout of the 1.2 GHz grade
===========================

Both levels of the grade taken from the RTL to GDS with ``make gds-top GRADE=1200`` at 8 threads, after
the start recorded in "Where the 1.2 GHz grade starts". What differs from the 1.0 GHz grade's flow is in
``flow/tile/grade_1200.tcl`` and ``flow/cluster/grade_1200.tcl``, each setting with its reason:

- SLVT libraries are loaded for layout, so timing repair may swap cells on late paths to SLVT
  (synthesis keeps to RVT and LVT), with SLVT fillers. No other timing setting changed: the tree, the
  hold margins and the repair steps are the 1.0 GHz grade's, and no useful skew was needed.
- The tile keeps the released 88.56 um core under a 70% budget.
- Spare cells at both levels (``flow/spares.tcl``).
- The tile's global-route stage ends with electrical repair of every net, ``scan_en``'s tree included.
- The top's M5 straps are 0.312 um in the column and 0.408 um, 1.08 um apart, over the SRAMs.

Tile
----

========================= ============ ========== ========= ========== ===================================
stage                     setup, SS    hold, FF   overflow  DRC        cells, area, utilization
========================= ============ ========== ========= ========== ===================================
placement (ideal clocks)  +15.6 ps     n/a                             4,790 um2, 61%
clock tree and repair     +10.0 ps     +9.1 ps                         31,579, 5,105.1 um2, 65.1%
global route and repair   +10.1 ps     +6.6 ps    1 track              31,814, 5,141.3 um2, 65.6%
detailed route, extracted +9.5 ps      +6.6 ps              0 (router) 31,814, 5,141.3 um2, 65.6%
========================= ============ ========== ========= ========== ===================================

SLVT cells are 9.94% of the tile's cells and hold buffers 4.41% of its cell area
(``make check-cellmix-tile GRADE=1200``). The spare cells are 64 groups on an 8 x 8 grid, 77.4 um2,
1.70% of the standard-cell area at placement and 1.51% at the end. Their 64 flops joined the four chains
(1,746 or 1,747 flops each) and the clock tree, and none of the spares moved or was removed.

The first whole sign-off of this tile failed ``electrical`` in both modes::

  fail slew/func/SS: 15 pins over; worst rebuffer1948/A 0.3672 ns (at most 0.32)

``rebuffer825``, an INVx1 that placement repair had put into the ``scan_en`` tree, drove 15 inverters.
The functional mode holds ``scan_en`` at 0, so the flow's repairs after placement never looked at that
net, and electrical repair on the global routes found nothing either until ``scan_en`` was freed for it.
With ``scan_en`` free and 20% of each slew limit in hand, it resized two cells and added a buffer, and
the next sign-off passed ``electrical`` (19 of 19).

Top
---

========================= ============ ========== ========= ========== ===================================
stage                     setup, SS    hold, FF   overflow  DRC        cells
========================= ============ ========== ========= ========== ===================================
placement (ideal clocks)  -11.0 ps     n/a                             before timing repair
global route and repair   met          met        5 tracks
detailed route, extracted +28.7 ps     met                  0 (router) 12,316, 1,918.3 um2
========================= ============ ========== ========= ========== ===================================

The worst path at placement is ``tile_reset_n`` to the far tiles' ``rst_n``, before any timing repair,
which the clock tree stage repairs. SLVT cells are 11.5% of the top's cells and hold buffers 5.01% of
its cell area. The 24 spare groups (240 cells, 29.0 um2) sit in the rows between the column's SRAMs,
1.51% of the top's standard-cell area at the end. The global route left 5 tracks of overflow on 5 edges
in the column, where the M5 straps take tracks, and the detailed route closed them with no marker.
The table is of the top with the final power grid; the first build, with 0.312 um straps over the
SRAMs, read +25.8 ps with 12,699 cells.

The flow's clock figures on the routed top (the register tree, trunk and delay line are the 1.0 GHz
grade's), without derating:

====== ============== ==================== ===================== =========== =======
corner tile pins      top registers, mean  tile registers, mean  insertion   skew
====== ============== ==================== ===================== =========== =======
SS     307.3-311.6 ps 503.7 ps             508.1 ps              528.6 ps    43.3 ps
FF     179.6-182.4 ps 291.4 ps             294.8 ps              306.4 ps    26.2 ps
====== ============== ==================== ===================== =========== =======

The same figures of the 1.0 GHz grade's rebuilt top are 509.9 and 294.5 ps for the top's registers at
SS and FF, so the grade's clock reaches its registers 6.2 and 3.1 ps earlier.

Power grid trials
-----------------

The M6 and M7 straps are the cluster's supply pins and stay. Each trial is the grade's routed top with
one setting of the M5 straps, in its own build folder, judged by ``signoff run`` with ``--only
power,ir`` and each tile at 5.66 mW (its sign-off power before the spare cells). The worse rail is VSS,
at the Q staging SRAM, in every trial:

========================================================== ========= =========
M5 straps of the core and SRAM grids                       VDD       VSS
========================================================== ========= =========
0.120 um, a pair every 2.16 um (the 1.0 GHz grade's)       1.20%     1.40%
0.216 um, every 2.16 um                                    1.06%     1.31%
0.312 um, every 2.16 um                                    1.02%     1.30%
0.504 um, every 2.16 um                                    0.98%     1.25%
0.312 um, every 2.16 um, and every 1.08 um over the SRAMs  1.01%     1.24%
========================================================== ========= =========

Two more trials followed the first whole sign-off of the top, with each tile at 5.894 mW, its own
sign-off power. On that run the setting of the last row read 1.22% (VSS):

============================================================== ===============================
M5 straps of the core and SRAM grids                           VDD and VSS
============================================================== ===============================
0.312 um every 2.16 um, 0.408 um every 1.08 um over the SRAMs  1.00%, 1.21%
0.504 um every 2.16 um, 0.408 um every 1.08 um over the SRAMs  not judged: the router left
                                                               8,896 violations in the column
0.408 um every 2.16 um, 0.408 um every 1.08 um over the SRAMs  not judged: stopped with 2,673
                                                               violations after five iterations
============================================================== ===============================

A first trial at 0.24 um stopped in the power grid stage, since M5's width table allows 0.120, 0.216,
0.312 and so on. Beyond 0.2 um the drop hardly falls, so most of what is left lies in the M6 and M7
straps and their vias, which the supply pins fix. The last row keeps more of the column's M5 tracks free
than 0.504 um straps. The first of the two later trials is the grade's setting. With the tile's own
0.11% (its first sign-off) the cluster stayed just above the released 1.31%, which the next section
takes up.

Clock buffers under the tile's straps
-------------------------------------

The sign-off drop of the tile, 0.106% (0.74 mV on VSS), was the part of the cluster's 1.314% still open
to change, since the tile's grid below its M5 pins is its own. Its voltage file put the worst point at
``clkbuf_leaf_14_clk_core``, a BUFx12 about 1.2 um from the nearest VSS strap on either side, and the
next fourteen points at other leaf and gate-branch clock buffers and the cells beside them, while the
mean drop was 0.04 mV. At 1.2 GHz each leaf buffer draws about 18 uA (13 uW in the run's power list),
which runs along the 0.018 um M1 and M2 rails to the strap vias.

The tree stage (``flow/tile/cts.tcl``) now moves every buffer of the tree so that its centre lies
between the nearest VDD and VSS straps, and legalizes the placement before timing repair; only the
grade sets the option (``flow/tile/grade_1200.tcl``). The 1.0 GHz grade's tree stage gave the same
database as before. On the rebuilt tile (``make final-tile views-tile GRADE=1200``, 2 minutes at 8
threads):

========================= ============ ========== ========= ========== ===================================
stage                     setup, SS    hold, FF   overflow  DRC        cells, area, utilization
========================= ============ ========== ========= ========== ===================================
clock tree and repair     +10.3 ps     +9.3 ps                         31,575, 5,113.9 um2, 65.2%
global route and repair   +10.1 ps     +11.1 ps   1 track              31,900, 5,130.4 um2, 65.4%
detailed route, extracted +11.7 ps     +12.4 ps             0 (router) 31,900, 5,130.4 um2, 65.4%
========================= ============ ========== ========= ========== ===================================

672 buffers moved, 505 um in all, and legalization moved no cell more than 1.6 um. The tree's latest
register at SS came 2.6 ps later (238.0 against 235.4 ps). ``signoff run signoff/attn_tile_1200.toml
--only power,ir`` then read 0.0756% (0.53 mV, VSS, at ``clkbuf_leaf_19_clk_core``, which now sits
under its straps beside another leaf buffer) and 5.82 mW. The top was rebuilt on this tile
(``make gds-top GRADE=1200``, 10 minutes); its flow's clock figures at SS are 309.3 to 313.6 ps at the
tile pins, 509.3 ps at the top's registers and 512.6 ps at the tiles' registers (means), insertion
535.1 ps and skew 49.2 ps, and at FF 294.4, 298.0, 310.5 and 30.1 ps.
