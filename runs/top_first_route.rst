Top first route
===============

The top was taken from synthesis to GDS (``make gds-top picture-top``) with the tile's views from its
routed database, at 4 threads. The SRAM views are typical only, so the timing figures that touch them are
estimates.

Scan
----

The floorplan stage swaps 1,795 rising-edge flops to SDFHx1 and the 720 falling-edge flops of the SRAM
wrappers to SDFLx1, the kit's scan flop on the falling edge. The four flops of the two reset
synchronizers stay plain, and the 108 clock gates from synthesis get ``scan_en`` as their test enable.
After a first global placement the chains are stitched in nearest-neighbour order:

========== ======== ======= ==============================================
chain      clock    flops   order
========== ======== ======= ==============================================
32         clk_core 1,227   lockup latch, falling-edge flops, then rising
33         clk_core 1,228   lockup latch, falling-edge flops, then rising
34         pclk     60      rising only
0 to 31    clk_core         tile chains, port to tile and back by wire
========== ======== ======= ==============================================

The first sign-off timing of shift mode missed setup by 137 ps from ``scan_in[33]`` to the first
falling-edge flop of its chain::

  fail setup/shift/SS: -0.13698 ns (at least 0), scan_in[33] to u_buffer_b.u_low.write_data_q[95]$_DFF_N_/SI

The port's budget is half the period, so new data reaches the first falling edge just as it samples. A
lockup latch (DLLx1, open while the clock is low) now heads each clk_core chain. It takes the bit when it
closes at the rising edge and holds it for the falling edge, so the falling-edge flops still lead their
chains. Its hold from the port is repaired in the shift mode, which the clock tree and global route
stages now time beside the functional one.

Routing
-------

The first detailed route left two M4 spacing markers at the facing ends of the two small SRAMs of each
stack, which stood flush against each other::

  Violations left: 2 Metal Spacing on M4.
    1 at ( 54.56 44.16 ) - ( 54.58 44.21 ): pins or wires hemmed in by obstructions or supply wires

The floorplan now leaves one grid step (2.16 um) between them, and the route closes with no marker. The
trunk's rule asked for twice the width and spacing on M6 and M7, but the kit's width table has no wider
wire that its vias can land on, so the router wrote the wires as taper. The rule now doubles the spacing
only. Clock nets above the registers and gates keep to M6 and M7 through the clock layer range of the
global route.

The global route has no overflow. Its tightest spot, in the logic channel of buffer B, needs 119% of what
detailed routing can fill there, over 0.6% of the die. The congestion map drawn from the route guides
(``build/attn_cluster/pictures/5_1_grt_congestion.png``) shows demand near the track count only in the
logic channels of the two buffer pairs and at the SRAM pins.

Results
-------

Timing on the extracted route, from the stage's own report:

=========================================== ============== ==============
figure                                      SS             FF
=========================================== ============== ==============
setup WNS (functional)                      +31.4 ps
hold WNS (functional and shift)                            +11.3 ps
tile clock pins                             303.2-307.2 ps 177.1-179.7 ps
top registers                               516.3-546.2 ps 301.3-317.3 ps
SRAM clock pins                             530.6-536.3 ps 308.6-313.9 ps
tile registers (pin plus Liberty insertion) 514.1-553.2 ps 298.0-323.4 ps
top against the tiles' mean                 -16.2 to +13.7 -8.8 to +7.2
insertion                                   553.2 ps       323.4 ps
skew                                        39.1 ps        25.5 ps
=========================================== ============== ==============

=========================== =====================================================
figure                      value
=========================== =====================================================
global route overflow       0
router markers              0
cells (no taps or fill)     11,251, 1,726 um2
hold buffers                118.1 um2, 6.8% of the top's cell area
wire                        235,261 um, 144,423 vias
die                         463.158 x 190.080 um
=========================== =====================================================

An earlier layout of the same flow passed all of sign-off's timing checks (``--only slack,electrical,
clocks,sdc,constrained,exceptions,corners,parasitics``), and the first whole sign-off run is recorded
apart.

Wall time of each stage at 4 threads: synthesis 7 s, floorplan to placement 11 s, clock tree 49 s,
global route 22 s, detailed route and fill 66 s, final files 10 s, GDS 63 s, picture 12 s.
