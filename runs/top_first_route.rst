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

========== ======= ======= ==============================================
chain      clock   flops   order
========== ======= ======= ==============================================
32         clk_core 1,227  lockup latch, falling-edge flops, then rising
33         clk_core 1,228  lockup latch, falling-edge flops, then rising
34         pclk        60  rising only
0 to 31    clk_core        tile chains, port to tile and back by wire
========== ======= ======= ==============================================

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
only.

The global route has no overflow. Its tightest spot, in the logic channel of buffer B, needs 118% of what
detailed routing can fill there, over 0.7% of the die. The congestion map drawn from the route guides
(``build/attn_cluster/pictures/5_1_grt_congestion.png``) shows demand near the track count only in the
logic channels of the two buffer pairs and at the SRAM pins.

Results
-------

Timing on the extracted route, from the stage's own report:

========================================== ============== ==============
figure                                     SS             FF
========================================== ============== ==============
setup WNS (functional)                     +7.3 ps        +217.3 ps
hold WNS (functional and shift)            +35.5 ps       +10.7 ps
tile clock pins                            300.3-303.0 ps 175.8-177.9 ps
top registers                              512.7-546.5 ps 296.9-318.8 ps
SRAM clock pins                            522.8-538.0 ps 307.5-316.9 ps
tile registers (pin plus Liberty insertion) 511.2-549.0 ps 296.6-321.7 ps
top against the tiles' mean                -17.7 to +16.2 -12.4 to +9.5
insertion                                  549.0 ps       321.7 ps
skew                                       37.8 ps        25.0 ps
========================================== ============== ==============

=========================== =====================================================
figure                      value
=========================== =====================================================
global route overflow       0
router markers              0
cells (no taps or fill)     11,100, 1,716 um2
hold buffers                111.7 um2, 6.5% of the top's cell area
wire                        236,098 um, 142,953 vias
die                         463.158 x 190.080 um
=========================== =====================================================

Sign-off's timing checks (``--only slack,electrical,clocks,sdc,constrained,exceptions,corners,
parasitics``) all passed on this layout.

Wall time of each stage at 4 threads: synthesis 7 s, floorplan to placement 11 s, clock tree 51 s,
global route 22 s, detailed route and fill 58 s, final files 10 s, GDS 54 s, picture 11 s.
