Tile first synthesis and the lane count
=======================================

The plan sets LANES to 8 or 16, whichever brings the tile nearest its estimate of 28,000 cells. We
synthesized the full tile at both widths with the project's synthesis script, at SS with RVT and LVT
cells, scan-ready flops and inferred clock gates (16 bits or more per gate).

======= ======== ========= =========== =========================================
LANES   cells    area um2  registers   slack at synthesis (ideal wires)
======= ======== ========= =========== =========================================
16      24,922   3,977     6,929       -83 ps, a ``tile_id`` port path
8       22,832   3,666     not kept    -86 ps
======= ======== ========= =========== =========================================

Sixteen lanes come nearer 28,000, so ``LANES`` stays 16. The scan swap and placement repair later
added about 1,200 cells (26,140 placed). The 6,929 scan flops are 6% over the plan's 6,500, because the
FP32 adder, multiplier, exp2 pipes and divider have more stages than the plan counted.

The worst endpoints at synthesis start at the static ``tile_id`` inputs, which carry the full 0.70 ns
port budget into the drain lane select. Placement repair met them, so they need no exception. The LANES
8 run used a copy of the package under the build folder and was not placed.
