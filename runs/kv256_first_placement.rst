First placement of the 256x256 derivative
=========================================

The derivative's top (``attn_cluster_kv256``) from synthesis to global route over the released 1.0 GHz
tile, ``make grt-top-kv256`` on 15 cores with 8 threads, then the pictures of the global route, in six
runs that each changed one thing. The column is the one derived in "Floorplan and clocking", section
"The 256x256 derivative". Figures at SS; ideal clocks before the tree. Release 1.0's own stages
(``build/attn_cluster``) stand beside them. Figures through the SRAMs rest on their typical-only views
and are estimates.

Floorplan
---------

Synthesis gave 6,284 cells (2,757 registers), and the floorplan log of the kept run read::

    floorplan: column 60.480 um: port strip 5.616, 256x256 33.250, buffer strip 7.358 (rows 5.198), 256x32 8.360, sequencer strip 5.896 um
    floorplan: tile 90.720 x 90.720 um, channels 9.936 um, row channel 8.640 um, east margin 9.990 um
    floorplan: die 463.158 x 190.080 um
    floorplan: 266 launch flops of buffer a kept in the strip from 141.424 to 187.680 um
    floorplan: 266 launch flops of buffer b kept in the strip from 39.904 to 86.160 um

The runs
--------

================================ ============ ============ ============ ============ ============ ============
figure                           release 1.0  1: first     2: A turned  3: 23 spare  4, 5: flops  6: regions
                                                           180 deg      groups       fixed        (kept)
================================ ============ ============ ============ ============ ============ ============
setup at placement (ideal)       +59.5 ps     +42.6 ps     --           --           -85.7 ps,    +5.3 ps
                                                                                     -95.4 ps
setup misses after the tree      0            0            --           9, -30.9 ps  3, 7         3, -43.3 ps
cells resized by that repair     500          0            --           4,468        1,000, 1,319 1,367
overflow, end of global route    1 edge       1 edge       3 edges      --           3, 8 edges   1 edge
gcells at 100% or more           1,625        1,752        2,222        --           2,053, 2,256 1,557
highest demand                   1.64         1.89         1.97         --           2.08, 2.15   2.02
hold buffers at global route     149          124          --           26           391, 62      246
================================ ============ ============ ============ ============ ============ ============

1. **First run.** Both SRAMs mirrored (``MY``), launch flops free, spare cells at 2.3% at placement (25
   groups). The column held 56.7% of its 2,919.5 um2 of rows (release 1.0: 57.0% of 2,639.6 um2). The
   global route ended with one overflowing gcell edge, as release 1.0's did, and the congestion map of
   the column (``flow/cluster/congestion_map.py`` with ``--x-range 0 70``, and ``--layer`` for M3 and M4,
   and M5 and M6) showed the demand in the buffer strip on M3 from 20 to 180 um, peaks in the read half
   of buffer A (128.8 um) and the write half of buffer B (71.2 um), and a band on M3 and M4 across the
   gap between the SRAMs at the middle, where the load port's bus leaves the port strip. It routed with
   no violation and gave SIGNOFF PASS, but its mean clock arrival was 15.5 ps early (below).
2. **Buffer A turned 180 degrees**, to bring its write pins nearer the load port. It routed worse: the
   placer had put buffer B's high-half register in the north beside the sequencer, so that 128 of B's
   read data nets ran 120 to 150 um north inside the strip. Dropped; both SRAMs stay mirrored.
3. **23 spare groups** (2.1% at placement), since the first run's 25 groups came to 1.63% of the final
   cell area. The placer then put buffer A's ``write_data_q[238]`` at (33.6, 100.7) um in the gap, 77 um
   south of its pin, and the path from it into the SRAM missed setup by 30.9 ps after the tree. Repair met
   it by resizing 4,468 cells and adding 2,944 buffers, and the top's cell area rose from 1,855.6 to
   2,174.7 um2.
4. **Launch flops fixed beside their pins**, at the SRAM's side of the strip (run 4) and at the stack's
   side (run 5). The half-cycle paths into the SRAMs became stubs, but the flops crowded the pin edge:
   3 and 8 gcell edges overflowed.
5. **Launch flops kept in a region** of the strip over their SRAM's driven pins (run 6, kept). All 532
   stay in the strip, the placer spreads them, and the global route has fewer gcells at or over their
   tracks than release 1.0's. The three misses after the tree were at the Q staging SRAM's write data
   (``wd_in[8]``, -43.3 ps), a released part of the column; repair met them by sizing.

``make report-units-top-kv256`` on the kept placement (endpoints under 250 ps of slack, worst first):
every close path ends at a falling-edge launch flop of an SRAM, with half the period, and no path from
a buffer's read data into the sequencer, nor into a tile, comes within 250 ps.

What failed on the way
----------------------

- The first layout's whole sign-off with ``--record`` gave SIGNOFF PASS, and the project's
  ``check-grade-figures`` then failed it: the mean clock arrival at the top's registers was 510.2,
  370.6 and 290.9 ps at SS, TT and FF, 15.5 ps before release 1.0's 525.7 ps at SS, outside the 10 ps
  that the chip's balancing allows. The delay line had aimed at 516.8 ps on the global routes, and the
  routed registers came out 16.0 ps earlier, where release 1.0's came out later. The derivative's
  settings give the line a route allowance of 9 ps in place of 20, and the kept run reads 525.5, 381.3
  and 299.4 ps (-0.2, +1.5 and +2.7 ps) in sign-off's ``clocks``.
- Runs 3 to 5 above.
- The first CI run on a clean clone ran the column check before the derivative's top was placed and
  failed on the missing DEF. The check now runs behind the placement (``ci-kv256-column``).
