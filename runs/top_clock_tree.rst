Top clock tree
==============

The top's clock tree is built in ``make cts-top`` from the placed top. The tiles hang on a trunk of
placed buffers, and the top's own registers and SRAMs hang on a tree from the tree builder behind a line
of delay buffers. The line is sized so that the top's registers arrive with the tiles' registers, which
sit a tile pin arrival plus the tile's own insertion (from its Liberty view) behind the port. These runs
decided how the tree is built and measured.

Tile views
----------

The first try used the tile's views from its placement. Their ``clk_core`` pin carries the whole
unbuffered clock net of the tile (1,124 fF), so each root gate took 6 ns to drive it and the line asked
for 185 buffers. Until the tile's routed views came, the stage ran on views written from the tile's
clock-tree database, and every figure below comes from the routed views.

Measuring the trunk
-------------------

On placement estimates the trunk took 368 ps at SS to the tile pins, against about 302 ps once routed
and extracted, while the top's tree moved far less. A line sized on those estimates left the top's
registers far too late. The stage now measures on a global route, where the trunk comes out 33 ps slow
at SS and 24 ps at FF against extraction and the top's registers 7 to 11 ps slow. The line therefore
aims 20 ps early.

Two faults hid in the first routed runs. Nets under ``dont_touch`` are left unrouted by the router, so the
trunk and the line had no wire at all; and sign-off lost the parasitics of 30 clock nets that had the
same name as their driving buffer. The hand-built nets are now free and named ``*_out``.

Corners
-------

With RVT buffers in the register tree and the line, the top scaled by 1.87 from FF to SS and the tile path
(trunk and tile tree) by 1.64, so no line length suited both corners. LVT buffers for the register tree
and the line, and RVT for the trunk, brought the two within a few picoseconds.

============================================ ================== ==================
offset of the top from the tiles' mean       SS                 FF
============================================ ================== ==================
RVT register side, global routes             +7 to +59 ps       -41 to -3 ps
LVT register side, RVT trunk, routed         -16 to +14 ps      -9 to +7 ps
============================================ ================== ==================

Without a bound on its skew, the tree builder left the top's registers 43 ps apart at SS. Sink clusters
of at most 16 registers within 25 um brought that to 30 ps.

Hold at the load port
---------------------

The load port's inputs count from the mean register arrival, through a reference pin, and get no
reconvergence credit for it. With 5% derates on about 540 ps of latency at SS, all 528 load port inputs
missed hold by up to 92 ps before repair::

  [INFO RSZ-0046] Found 666 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% | -92.488 | -39986.800 | u_load.entry0\[30\]$_DFFE_PP_/D
  [INFO RSZ-0032] Inserted 1665 hold buffers.

Those BUFx2 cells took 7.5% of the top's cell area, against the 8% target. Hold repair now may use the
kit's HB delay cells, which give about twice the delay for their area, and took 4.8%. Hold is repaired
in the shift mode as well since the lockup latches came in (see the first routed run), which brings it to
6.8%.
