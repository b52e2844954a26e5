Top first placement
===================

The top was synthesized with the tile as a black box (5,921 cells) and placed with the tile's abstract
views from the tile's placement, so its figures are estimates.

The die is 457.1 x 185.8 um against the plan's estimate of 477 x 191 um, from a tile outline of 88.56 um
and a west column 63.1 um wide. All six channels between tiles are 9.94 um, the channel between the rows
8.64 um and the east margin 9.99 um, under the 10 um target. The channel check fails, as it should, on a
copy of the DEF whose east margin is 14.99 um.

After repair the top has 8,657 cells and 9,512 taps, with the column at 44.7% utilization. Setup slack is
+27.4 ps at SS with ideal clocks and the tile's slow view, and hold misses by 1.9 ps before the clock tree.
The crossing check then failed one item: synthesis had folded the test-mode bypass of the APB reset
synchronizer into an OA222 that took ``presetn`` on two inputs, so the raw reset reached the output
whatever ``test_mode`` was. The bypass is now a kit AND-OR cell inside the synchronizer wrapper.
