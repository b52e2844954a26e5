Tile first placement
====================

The tile was taken from its synthesized netlist through the floorplan, the scan swap, the power grid and
timing-driven placement with repair (``make place-tile``), at 8 threads.

The die is 90.72 um square with an 88.56 um core, sized at 57.1% utilization from the synthesized cell
area plus the growth of the scan swap (505 um2). Placement ends at 58.6% with 26,140 cells, 1,151 taps,
four chains of 1,732 and 1,733 flops, 87% RVT and 13% LVT cells and no SLVT.

Before repair one endpoint missed by 30.3 ps, from ``u_stream.out_qvalid`` to the ``stream_out_qvalid``
port, against the 0.70 ns outside budget. Repair sized its driver. The tightest paths after repair, with
placement parasitics and ideal clocks:

================================ ========
path group                       slack ps
================================ ========
``u_softmax`` exp2 interpolation +10.7
``u_score`` FP32 add             +13.1
``u_update`` FP32 add            +14.7
``u_divider``                    +19.4
================================ ========

Hold misses by up to 35 ps (3.6 ns in total) on the stream and drain input flops, from the -0.03 ns
input minimum of the link budget. That is left to hold repair after the clock tree. The placed netlist
was proved equal to the RTL (14 s).
