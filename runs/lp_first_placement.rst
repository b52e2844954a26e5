First placement of the power-recovery revision
==============================================

The revision's top (``attn_cluster_lp``) from synthesis to the routed layout over the released 1.0 GHz
tile, ``make gds-top-lp views-top-lp`` on 15 cores with 4 threads, in two runs that differ only in
the tree step's choice of each gate's tap. Release 1.0's own stages (``build/attn_cluster``, rebuilt in
the same session from the same scripts, with a hand-off byte for byte the run record "Release 1.0"'s)
stand beside them. Figures at SS unless named; the flow's figures are not derated, sign-off's are.
Figures through the SRAMs rest on their typical-only views and are estimates.

Floorplan and placement
-----------------------

Synthesis gave 5,908 cells (2,519 registers), eight of them the SRAM clock gates. The floorplan derived
release 1.0's column (60.480 um, logic strips of 5.616 um) and die (463.158 x 190.080 um) from the cell
area, and fixed each gate beside its macro's clock pin::

    floorplan: gate u_buffer_a.u_high.u_clock_gate.u_icg at (25.920, 187.110) um, beside the clock pin of u_buffer_a.u_high.u_macro at (28.092, 187.260) um
    floorplan: gate u_buffer_a.u_low.u_clock_gate.u_icg at (23.544, 187.110) um, beside the clock pin of u_buffer_a.u_low.u_macro at (22.324, 187.260) um
    floorplan: gate u_buffer_a.u_scale.u_clock_gate.u_icg at (55.782, 142.830) um, beside the clock pin of u_buffer_a.u_scale.u_macro at (54.572, 142.956) um
    scan: 1795 rising and 720 falling flops swapped, 4 left plain, 116 clock gates joined to scan_en
    spares: 24 groups (spread over the rows) of 10 cells, 29.0 um2, 2.35% of 1238.4 um2 of standard cells

``make check-gated-column-lp`` found the die, the 561 ports and the sixteen macros as in release 1.0 and
every gate 1.2 to 2.3 um from its pin. At placement, with ideal clocks, the worst setup slack was
+50.0 ps (release 1.0: +59.5 ps) and the column held 57.2% of its 2,639.6 um2 of rows (57.0%). With ideal
clocks the gates' enables have their whole half period, so their slack is judged after the tree.

The runs
--------

========================================== ================ ================ ================
figure                                     release 1.0      1: gate on the   2: tap and buffer
                                                            best single net  searched (kept)
========================================== ================ ================ ================
SRAM clock pins after the tree (SS)        511.4 to 518.4   513.0 to 537.9   503.8 to 522.5
SRAM clock pins after the tree (FF)        298.0 to 305.3   291.1 to 307.5   284.4 to 303.5
top registers, mean after the tree (SS)    517.4            518.4            515.4
worst enable setup after the tree          none             --               +16.4 ps
worst clk_core setup after the route       +73.0 ps         --               +31.4 ps (enable)
SRAM clock pins, routed (SS)               503.0 to 510.8   --               501.4 to 517.4
SRAM clock pins, routed (FF)               292.1 to 300.9   --               282.6 to 295.4
overflow at the end of global routing      1 gcell edge     --               1 gcell edge
========================================== ================ ================ ================

1. **Gate on the best single net.** Each gate was first hung on its nearest leaf's net, and then moved
   to the one net above (or two) whose lead on the leaf's net best matched how late the macro pin came
   behind gate and buffer (21 to 32 ps at SS); each buffer was then sized alone. The result SRAM stayed
   on its leaf, since the net above led by as much as it was late, and ended 16.4 ps from the registers'
   mean, buffer A's scale SRAM 12.3 ps. The pins spread over 25 ps at SS against release 1.0's 7.
2. **Tap and buffer searched together** (kept). Every tap (the leaf's net and up to two above) is tried
   with every buffer size on global routes. Every gate took the net one above its leaf, with BUFx4 to
   BUFx24 behind it, from 1.1 to 9.6 ps of the registers' mean, and the routed pins' mean is 508.7 ps
   at SS against release 1.0's 507.3 ps.

Enable, read and write paths
----------------------------

The enables are the top's worst setup paths after the tree. The chip-enable flops sit on late leaves
(``clkbuf_leaf_40`` under a second BUFx4 for ``u_buffer_a.u_low``), and repair put three buffers between
each flop's QN and the inverter that drives ENA and ``ce_in``, since that QN also feeds the next flop of
the scan chain::

    Startpoint: u_buffer_a.u_low.chip_enable_q$_DFF_N_ (falling edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_buffer_a.u_low.u_clock_gate.u_icg (rising clock gating-check end-point clocked by clk_core)
       0.0268    0.0008    1.1053 v u_buffer_a.u_low.chip_enable_q$_DFF_N_/CLK (SDFLx1_ASAP7_75t_R)
       0.0580    0.0078    1.3986 ^ u_buffer_a.u_low.u_clock_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                          -0.0678    1.3450   library setup time
                                     0.0426   slack (MET)

(an excerpt of sign-off's ``timing/func/SS/setup.rpt``: the flop's clock at 605 ps after the falling
edge, the gate's at 399 ps after the rising one). The flop's own input path keeps 98 to 183 ps at SS, so
an earlier clock for the flop would only move the shortfall.

``make report-sram-paths-top`` and ``make report-sram-paths-top-lp`` on the routed tops, worst over the
SRAMs of each kind, flow parasitics:

================================ ======================== ========================
path                             release 1.0 (SS / FF)    revision (SS / FF)
================================ ======================== ========================
read setup, K/V                  367.2 / 547.6 ps         360.2 / 554.7 ps
read setup, 256x32               492.0 ps at SS           487.5 / 616.8 ps
read hold, worst                 171.1 ps at SS           160.1 ps at SS
write setup, K/V                 87.4 / 283.2 ps          102.6 / 280.2 ps
write setup, 256x32              89.3 ps at SS            94.7 / 274.4 ps
write hold, worst                572.7 ps at SS           541.3 ps at SS
enable setup                     none                     31.4 / 264.7 ps
================================ ======================== ========================

The SRAM pins keep release 1.0's relation to the registers, so the read and half-cycle write paths
move by under 16 ps. Nothing was left unchecked at this stage except DRC, which sign-off draws.
