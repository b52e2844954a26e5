Integration notes
=================

The die holds 32 instances of ``attn_cluster``, each a hard block of 463.158 x 190.080 um with every
signal port on its west edge, its supply pins on M7 and two clocks, ``clk_core`` at 1.0 GHz and
``pclk`` at 100 MHz. The top level with its eight ``attn_tile`` partitions and eight SRAMs is placed,
routed and signed off, so the chip sees the cluster as one macro with a fixed clock insertion delay, fixed
port budgets and a known share of the static IR drop. This page gives what chip integration needs to place,
power, clock, constrain and test it.

Figures come from the run records named beside them, mostly "Release 1.5", the release run of every
level, whose tiles are those of releases 1.0 and 1.1 byte for byte, and from the final DEF and LEF of
that run. The SRAM views are typical-only, so every
figure that rests on them (timing through an SRAM, SRAM power, and the IR drop that follows from it) is
an estimate.

The sections below describe the 1.0 GHz grade, except the scan chains, which `Scan and test`_ gives
for every grade. The 1.2 GHz grade, its revision 2 and the 256x256 derivative differ only where the
next three sections say.

The 1.2 GHz grade
-----------------

The faster part of the chip runs ``clk_core`` at 1.2 GHz (0.833 ns) and takes ``attn_cluster`` of the
1.2 GHz grade (``build/handoff_1200``). Its outline, signal pins, supply pins and feed points are those
of the 1.0 GHz grade, and both grades' LEF abstracts are equal pin for pin, so the chip's floorplan,
power grid, clock tree and software take either one unchanged. The figures come from the run record
"Release 1.5".

======================================== ============================ ============================
item                                     1.0 GHz grade                1.2 GHz grade
======================================== ============================ ============================
``clk_core`` period                      1,000 ps                     833 ps
load port budget, max (in and out)       400 ps                       334 ps
result port budget, max (in and out)     450 ps                       375 ps
scan ports of ``clk_core``, func         500 ps                       417 ps
crossings and reset inputs, bound        1,000 ps                     833 ps
mean arrival at the top's registers      522.5 / 378.3 / 296.3 ps     525.2 / 380.0 / 297.6 ps
(SS / TT / FF)
latest register (SS / TT / FF)           522.8 / 386.2 / 307.6 ps     534.0 / 394.2 / 314.8 ps
skew across the cluster, SS              37.7 ps                      44.6 ps
power at TT on the workload              91.8 mW                      112.5 mW
supply current at 0.70 V                 131 mA                       161 mA
static drop, tile and top                0.07% + 1.17% = 1.24%        0.076% + 1.209% = 1.284%
left to the chip grid of the 2%          0.76%                        0.716%
======================================== ============================ ============================

The APB port and the shift mode are the same in both grades. A chip that balances its clusters at the
mean arrival sees the 1.2 GHz grade 2.7 ps later at SS than the 1.0 GHz grade, which the outside share
of each budget has to cover as described under "Balancing 32 clusters". At the 1.2 GHz grade's
activity the 32 clusters draw about 3.6 W.

The grade's layouts carry spare cells for metal-only changes: groups of a scan flop, two NAND2, two
NOR2, an inverter, a buffer, an AOI22 and an XOR2, 64 groups in each tile and 24 in the top's column.
``attn_tile_spares.txt`` and ``attn_cluster_spares.txt`` in the hand-off list every spare by instance,
cell and place (lower-left corner, um). The gates have their inputs tied low, the flops have D tied low
and sit on the scan chains and the clock tree.

Revision 2 of the 1.2 GHz grade
-------------------------------

Revision 2 adds ``ERROR.NAN`` (bit 1 of ERROR), which tells the host that a result row of NaN was sent,
so that it need not scan 4,096 results after each group. It is the 1.2 GHz grade's layout changed in
metal alone: every cell, its place, the fill and the taps are those of revision 1, and only M1 to M4
and the vias up to V3 differ. Outline, pins, pin order, supply pins and feed points are unchanged, and
its LEF abstract equals revision 1's pin for pin, so the chip takes either revision in the same place.
Its own hand-off (``build/handoff_1200_eco1``) carries its GDS, netlist, SPEF, Liberty and SDC, the
tile's views (the tile is unchanged) and the spare list with the spares in use marked.

Software tells the revisions apart by ID bits 7:0: 0x01 is revision 1 (and the 1.0 GHz grade), 0x02
is revision 2. On revision 1, ERROR bit 1 reads 0 and a write to it changes nothing, so a driver
written for revision 2 runs on revision 1 but never sees ``NAN`` set. A host that wants the flag for
each group reads ERROR once GROUPS counts the group and then writes 0x2 to clear it. Both transfers
must begin before the next group's first result beat is accepted, which comes at least 560
``clk_core`` cycles after the group's final one. The section "APB registers" of "Cluster interface"
gives the timing and the outcome when a clear meets a NaN result.

At the ports, ``apb_pwdata[1]`` is read for the first time. Its port net drives a spare BUFx2 in the
column (group 19's) through 14.2 um of new wire, and the net of ``apb_pwrite`` drives a second spare
BUFx2 (group 2's) besides its port buffer, for the new read logic. Both pins therefore load the
chip's driver more than in revision 1. The budgets, and the driver and load that the constraints
assume, are unchanged. These inputs differ by more than 0.01 fF between the two revisions' hand-off
Liberty (capacitance in fF):

======================= ============ ============ ============ ============
input                   SS, rev. 1   SS, rev. 2   FF, rev. 1   FF, rev. 2
======================= ============ ============ ============ ============
``apb_pwdata[1]``       0.0090       3.0612       0.0090       3.1318
``apb_pwrite``          0.7214       1.7822       0.8272       1.9585
``s_load_tdata[252]``   1.5853       1.6855       1.6779       1.7782
``s_load_tdata[33]``    1.4854       1.5341       1.5781       1.6268
``scan_in[11]``         5.2817       5.3140       5.3523       5.3846
======================= ============ ============ ============ ============

For comparison, ``apb_pwdata[0]``, which has a port buffer of its own, reads 0.6696 fF at SS and
0.7925 fF at FF in revision 2. The other three inputs gain 0.03 to 0.10 fF in revision 2's
extraction. Another 24 inputs differ by 0.009 fF or less at SS (the most is ``apb_pstrb[0]``), and the
other 332 inputs are equal.

Scan differs in two chains. The flop that holds ``ERROR.NAN`` is a ``clk_core`` spare (group 19's)
moved to ``pclk`` in metal. It left chain 32, which now closes around its old place, and joined chain
34 between ``u_crossing.request`` and ``u_crossing.apb_groups[7]``. Chain 32 is therefore one flop
shorter and chain 34 one longer, and both change polarity (see `Scan and test`_). The tile chains and
chain 33 are those of revision 1, so a tester program for revision 1 needs only chains 32 and 34
changed.

The 256x256 derivative
----------------------

The derivative ``attn_cluster_kv256`` is the 1.0 GHz cluster with each K/V buffer held in one
fakeram7_256x256 in place of two fakeram_256x128, for a chip that takes every SRAM from the fakeram7
family. Its hand-off is ``build/handoff_kv256`` (``make handoff-kv256``), with the released 1.0 GHz tile's
views, which it uses unchanged. The figures come from the run record "Release 1.5".

What differs for the chip:

- **SRAMs.** Six macros in place of eight: two fakeram7_256x256 (``u_buffer_a.u_row.u_macro`` and
  ``u_buffer_b.u_row.u_macro``) and the four fakeram7_256x32 of release 1.0. The cluster's GDS keeps
  the SRAMs as black boxes, since the kit has no layout for them, so the chip's GDS merge needs the
  fakeram7_256x256 layout where release 1.0 needed the fakeram_256x128. For IR each 256x256 counts
  10 mW, the 28 mW of the column unchanged.
- **Scan.** Chains 32 and 33 of the top hold 1,358 and 1,359 flops (the 1.0 GHz grade: 1,228 each),
  the 256 high-half flops and 23 spare flops among their additions, and chain 33 inverts; chain 34 (60
  flops, ``pclk``) and the tile chains 0 to 31 are the 1.0 GHz grade's, and so are the ports and the
  clocks of each chain. A tester program for the 1.0 GHz grade needs chains 32 and 33 changed.
- **Spare cells.** 23 groups in the column, listed in ``attn_cluster_spares.txt``, as in the 1.2 GHz grade.
- **Input loads.** The port buffers and their wires are its own, so the inputs' capacitances in the
  Liberty differ from the 1.0 GHz grade's: at SS, 165 inputs are more than 0.01 fF higher and 142
  lower. The highest is ``scan_in[0]`` at 5.27 fF (the 1.0 GHz grade's highest, ``scan_in[7]``,
  12.66 fF); ``pclk`` reads 3.88 fF (3.74 fF) and ``clk_core`` 2.93 fF (2.92 fF). The budgets and the
  driver and load that the constraints assume are unchanged.

======================================== ============================ ============================
item                                     1.0 GHz grade                derivative
======================================== ============================ ============================
mean arrival at the top's registers      522.5 / 378.3 / 296.3 ps     530.9 / 384.0 / 300.1 ps
(SS / TT / FF)
latest register (SS / TT / FF)           522.8 / 386.2 / 307.6 ps     532.1 / 391.0 / 310.7 ps
skew across the cluster, SS              37.7 ps                      43.3 ps
power at TT on the workload              91.8 mW                      86.6 mW
supply current at 0.70 V                 131 mA                       124 mA
static drop, tile and top                0.07% + 1.17% = 1.24%        0.068% + 1.095% = 1.164%
left to the chip grid of the 2%          0.76%                        0.836%
======================================== ============================ ============================

What stays release 1.0's: the outline (463.158 x 190.080 um), the 561 pins of the LEF abstract, which
equals release 1.0's pin for pin, the supply pins and the 207 feed points of each net, the ports, the
registers (ID included, 0x4154_1001, so software cannot tell the two apart and needs not), the cycles
(308 a block), the modes, clock names, port budgets and constraints apart from the SRAM derate, and the
balancing at the mean arrival, which moves by +5.2, +4.2 and +3.4 ps at SS, TT and FF against release
1.0's (+8.4, +5.7 and +3.8 ps against the 1.0 GHz grade's present layout).

The power-recovery revision
---------------------------

The revision ``attn_cluster_lp`` is the 1.0 GHz cluster with each SRAM clocked only in the cycles where
it is accessed, for a chip that wants the cluster's power lower with nothing else changed. Its
hand-off is ``build/handoff_lp`` (``make handoff-lp``), with the released 1.0 GHz tile's views, which it
uses unchanged. The figures come from the run record "Release 1.5".

What differs for the chip:

- **Power.** The SRAM clocks stop while a macro is not accessed, so the cluster draws 74.2 mW on the
  workload at TT in place of 91.8 mW, 22.8 nJ a block in place of 28.3 nJ. The saving lies in the SRAM
  clock pins, which the kit's views charge at every edge. Those views are typical only, so the saving
  is an estimate of the views and not of a memory compiler's macro. For IR the SRAMs keep 5 and 2 mW
  each, since an access draws what it did.
- **Scan.** Chains 32 and 33 of the top hold 1,240 flops each (the 1.0 GHz grade: 1,228 each), the
  spare flops among their additions. The other chains, the ports, the clocks of each chain and the
  polarities of the shift are the 1.0 GHz grade's. Every SRAM clock gate's test enable is on ``scan_en``, so
  every macro is clocked in shift as before.
- **Spare cells.** 24 groups in the column, listed in ``attn_cluster_spares.txt``, as in the 1.2 GHz
  grade.
- **Input loads.** The port buffers and their wires are its own, so the inputs' capacitances in the
  Liberty differ from the 1.0 GHz grade's: at SS, 157 inputs are more than 0.01 fF higher and 149
  lower, the highest ``scan_in[13]`` at 6.20 fF (the 1.0 GHz grade's highest, ``scan_in[7]``,
  12.66 fF). The budgets and
  the driver and load that the constraints assume are unchanged.

======================================== ============================ ============================
item                                     1.0 GHz grade                revision
======================================== ============================ ============================
power at TT on the workload              91.8 mW                      74.2 mW
energy of one block, whole workload run  28.3 nJ                      22.8 nJ
energy of one block, load window         32.8 nJ                      27.6 nJ
SRAM clock and input pins (Liberty)      21.7 mW                      3.9 mW
supply current at 0.70 V                 131 mA                       106 mA
mean arrival at the top's registers (SS  522.5 / 378.3 / 296.3 ps     526.8 / 381.3 / 298.8 ps
/ TT / FF)
latest register (SS / TT / FF)           522.8 / 386.2 / 307.6 ps     539.1 / 395.6 / 314.6 ps
skew across the cluster, SS              37.7 ps                      58.9 ps
static drop, tile and top                0.07% + 1.17% = 1.24%        0.068% + 0.897% = 0.965%
======================================== ============================ ============================

What stays release 1.0's: the outline (463.158 x 190.080 um), the LEF abstract, which is release 1.0's
byte for byte (561 pins), the supply pins and the 207 feed points of each net, the ports, the registers
(ID 0x4154_1001), the cycles (308 a block), the modes, clock names, port budgets and constraints, which
are release 1.0's files, and the balancing at the mean arrival, which moves by +1.1, +1.5 and +2.1 ps
at SS, TT and FF against release 1.0's (+4.3, +3.0 and +2.5 ps against the 1.0 GHz grade's present
layout).

Outline and pins
----------------

================================= =====================================================================
item                              value
================================= =====================================================================
outline                           463.158 x 190.080 um (88,037 um2), origin at the south-west corner
placement grid                    8,577 sites of 0.054 um across, 704 rows of 0.27 um high
layers used                       M1 to M7 (signals M2 to M7, supply straps M1, M2, M5, M6, M7)
free for chip routing above       M8 and M9
signal pins                       559, all on M4 at the west edge (x = 0), 0.096 x 0.024 um each
supply pins                       VDD and VSS on M7 straps over the whole height
================================= =====================================================================

The ports are grouped near the logic that serves them, and the bits of a group are in order:

================================================ ======= ========== =====================
group                                            ports   direction  y range (um)
================================================ ======= ========== =====================
APB (``apb_*``, ``pclk``, ``presetn``)           90      in, out    147.756 to 186.204
test, scan and ``core_rst_n``                    73      in, out    116.220 to 147.324
load port (``s_load_*``)                         264     in, out    76.044 to 107.724
``clk_core``                                     1       in         95.004
result port (``m_result_*``)                     131     in, out    2.268 to 70.908
================================================ ======= ========== =====================

``clk_core`` sits inside the load port group, level with the channel between the tile rows, where the
cluster's clock trunk starts. ``pclk`` is at y = 185.772 um and ``presetn`` at 186.204 um, the two
northernmost pins. The full list of ports with their widths is in the section "Ports" of "Cluster
interface".

The cluster was built and analysed in its own frame (R0). An instance that the chip mirrors (MY) has
its ports on the east edge and each M7 strap at 463.158 um minus its x, and the chip's feed points have
to follow the straps.

Power
-----

The cluster's grid has M1 and M2 rails, M5 and M6 straps, and one M7 strap of each net every 20 um.
The section "Power grid" of "Floorplan and clocking" gives widths and pitches. The M7 straps are the
supply pins:

===== ====== ============ ======================= =========================================
net   layer  width (um)   x of the straps (um)    feed points
===== ====== ============ ======================= =========================================
VDD   M7     0.544        15, 35, ... 455 (23)    y = 10, 30, ... 170 on every strap (207)
VSS   M7     0.544        5, 25, ... 445 (23)     y = 10, 30, ... 170 on every strap (207)
===== ====== ============ ======================= =========================================

The DEF also lists the ends of the M1 and M2 rails and of the M6 straps at the east and west edges as
shapes of the supply pins. The grid was analysed with its feed on M7 only.

Sign-off analysed the static drop with ideal supplies at the 207 feed points of each net, which the
sign-off configuration lists from the power grid script's output. The chip grid must therefore connect
to every M7 strap at these points or more densely, for example with M8 straps at y = 10 + 20k um.
Fewer or weaker connections raise the cluster's own drop above the figures below.

IR share
~~~~~~~~

The specification limits the static drop to 2% per rail from the feed point of the chip grid to every
cell. The cluster's two levels were given 0.5% (tile) and 1.5% (top), and their drops add. At the typical
supply of 0.70 V:

=================================== ============= =========== ==================================
part                                drop          mV          source
=================================== ============= =========== ==================================
specification, per rail             2.00%         14.0
tile, from its M5 straps            0.07%         0.48        run record "Release 1.0"
top, from the M7 feed points        1.17%         8.2         run record "Release 1.5" (VSS)
cluster, both levels added          1.24%         8.7
left to the chip grid               0.76%         5.3
=================================== ============= =========== ==================================

The top's figure is the worse of the two rails. Taking the top's 1.17% alone would leave 0.83%
(5.8 mV), but the tile's drop sits behind the top's, so the chip grid should keep within
0.76% at every feed point of every cluster.

The drop rests on the workload's power at TT, 91.8 mW for the cluster (run record "Release 1.5"),
in which the SRAMs count only their stated figures (5 mW for each 256x128 and 2 mW for each 256x32).
The 32 clusters together draw about 2.9 W at that activity.

Clocks
------

============== ========= ========== ========================================================
port           period    side       notes
============== ========= ========== ========================================================
``clk_core``   1,000 ps  west, M4   load port, result port, tiles and the top's core logic
``pclk``       10,000 ps west, M4   APB registers and chain 34, asynchronous to ``clk_core``
============== ========= ========== ========================================================

In the scan shift mode both clocks run at 10 ns. Every path between the two clocks is a handshake or a
synchronizer, so the chip need not relate their phases.

Insertion delay of clk_core
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register inside the cluster sees ``clk_core`` at the pin plus the cluster's insertion delay. The
project's flat check times all 57,900 register and SRAM clock pins of the top and the eight tiles from
the pin (run record "Release 1.5"):

====== ============ ========== ================= ==================================
corner latest       skew       earliest          mean of the top's registers
====== ============ ========== ================= ==================================
SS     522.8 ps     37.7 ps    485.1 ps          522.5 ps
TT     386.2 ps     27.7 ps    358.5 ps          378.3 ps
FF     307.6 ps     23.9 ps    283.7 ps          296.3 ps
====== ============ ========== ================= ==================================

The earliest arrival is the latest minus the skew. The last column is sign-off's mean clock arrival at
the top's own registers, which is the reference of every port budget below. The specification's
limits are 595 ps of insertion, to match the neighbouring clusters, and 100 ps of skew. Release 1.0's
layout had means of 525.7, 379.8 and 296.7 ps, so a chip tree balanced for it sees this layout's
reference 3.2, 1.5 and 0.4 ps earlier, which the outside share of each budget covers.

``pclk`` has a small tree of its own, whose registers see the pin about 92 ps later at SS and 51 ps at
FF on average (sign-off's clock figures of the same run). Its 5 ns budgets make this of little weight.

Balancing 32 clusters
~~~~~~~~~~~~~~~~~~~~~

Every cluster is the same layout, so the 32 insertion delays are equal but for on-chip variation. The
chip tree should balance the 32 ``clk_core`` pins against each other and treat each pin as a sink that
is 522.5 ps deep at SS and 296.3 ps deep at FF. The cluster's budgets assume that the register on the
other side of a port is clocked exactly when the cluster's reference register is. Any difference has to
come out of the outside share of the budget.

Let t_ref be the chip's arrival at the cluster pin plus the mean in the table above, t_n the arrival at
the neighbour's register, and d = t_ref - t_n (positive when the neighbour is clocked earlier). For a
budget B:

- For data into the cluster, the neighbour's clock-to-pin path may take B + d at SS, and its shortest
  path must be at least d at FF.
- For data out of the cluster, the wire and the neighbour's setup may take B - d at SS, and the wire must
  cover the neighbour's hold time minus d at FF.

For example, take the router beside a load port. Suppose the chip tree reaches the cluster pin at
300 ps and the router's registers at 785 ps at SS, and at 170 ps and 450 ps at FF:

====================================== ===================== =====================
step                                   SS                    FF
====================================== ===================== =====================
cluster reference, pin plus mean       300 + 522.5 = 822.5   170 + 296.3 = 466.3
router registers                       785.0                 450.0
d                                      +37.5                 +16.3
router to ``s_load_tdata``, longest    400 + 37.5 = 437.5
router to ``s_load_tdata``, shortest                         at least 16.3
``s_load_tready`` to the router        400 - 37.5 = 362.5
====================================== ===================== =====================

The cluster's mean insertion grows by a factor of 1.76 from FF to SS (296.3 ps to 522.5 ps). A chip
tree built from other cells may scale differently, so d has to be worked out at each corner.

Port budgets
------------

Each port group has a budget that the cluster's constraints give to the outside. Every delay counts from
the clock at the cluster's reference register (``-reference_pin``), chosen as the register nearest the
mean arrival at every corner. In the functional mode:

======================================================= ========= ========= ======== =========
ports                                                   clock     max (ps)  min (ps) direction
======================================================= ========= ========= ======== =========
``s_load_tvalid``, ``_tdata``, ``_tuser``, ``_tlast``   clk_core  400       0        in
``s_load_tready``                                       clk_core  400       0        out
``m_result_tready``                                     clk_core  450       0        in
``m_result_tvalid``, ``_tdata``, ``_tlast``             clk_core  450       0        out
APB inputs (``apb_psel`` to ``apb_pprot``)              pclk      5,000     0        in
``apb_prdata``, ``apb_pready``, ``apb_pslverr``         pclk      5,000     0        out
``scan_in[33:0]``, ``scan_out[33:0]``                   clk_core  500       0        both
``scan_in[34]``, ``scan_out[34]``                       pclk      5,000     0        both
======================================================= ========= ========= ======== =========

An input delay of 400 ps means that the outside (the neighbour's clock-to-output and the wire) uses up to
400 ps after the reference edge and the data does not change before it. An output delay of 400 ps means
that the outside (the wire and the neighbour's setup) needs 400 ps before the next reference edge. The
load port keeps 400 ps each way because the router that feeds it sits next to the cluster. The result
port has 450 ps and APB half its period. In the functional mode the scan ports are false paths, since
``scan_en`` is 0 and nothing that enters at ``scan_in`` is captured, so their delays take no part.

In the shift mode every data and scan port of ``clk_core`` and every APB and chain 34 port of ``pclk``
gets half the 10 ns period, 5,000 ps in and out, with a minimum of 0.

Besides the budgets, the constraints assume the following outside the cluster:

- every input, the clocks included, is driven by a ``BUFx2_ASAP7_75t_R``,
- every output drives 10 fF,
- the clock uncertainty is 30 ps for setup and 8 ps for hold, for both clocks in both modes,
- on-chip variation is 5% early and late on cells and nets, and 10% on the SRAMs,
- ``scan_en`` and ``test_mode`` are constant, 0 in the functional mode and 1 in shift,
- ``core_rst_n`` and ``presetn`` are asynchronous, and only their way to the first synchronizer stage is
  bounded (1,000 ps from the port, no hold),
- the crossings between ``pclk`` and ``clk_core`` are bounded to 1,000 ps with no hold check.

A different driver or a larger load needs the cluster's ports timed again. The constraint files are in
ps and fF.

A neighbour timed on its own can take its constraints straight from these budgets. For the router of the
example above, the cluster keeps 600 ps of the load port's period from its pin, and the wire between the
two ports counts against the router:

.. code-block:: tcl

   # router ports facing one cluster's load port (port names and wire delay are examples)
   set cluster_share [expr {1000 - 400}]
   set early 37.5
   set wire 10.0
   set data [get_ports {to_cluster_tvalid to_cluster_tdata* to_cluster_tuser* to_cluster_tlast}]
   set ready [get_ports to_cluster_tready]
   set_output_delay -clock clk_core -max [expr {$cluster_share - $early + $wire}] $data
   set_output_delay -clock clk_core -min [expr {-$early}] $data
   set_input_delay -clock clk_core -max [expr {$cluster_share + $early + $wire}] $ready
   set_input_delay -clock clk_core -min $early $ready

The minimum delays leave the wire out, which is the safe side for hold.

Chip-level timing of the cluster itself should read the hand-off SDC, which names the reference register
explicitly. The committed constraint files find that register with a procedure of the sign-off installation,
which a chip's tools will not have.

Resets
------

``core_rst_n`` resets the core domain (load port, buffers' state, sequencer, tiles, collector and result
port) and ``presetn`` the APB registers. Both are asynchronous and active low, and either may be applied
alone, at any time and in any order. The cluster needs:

- both clocks running while either reset is low,
- each reset low for at least four cycles of its own clock, and ``core_rst_n`` also for at least four
  ``pclk`` cycles (40 ns), so that STATUS and GROUPS follow it,
- ``test_mode`` and ``scan_en`` at 0 in functional use.

The assertion and the release both pass a two-flop synchronizer. A port's handshake output drops on the
third edge after the reset falls and the logic behind it is reset on the fourth, so no transfer is taken
while that logic is in reset. After release, counting the port's clock edges from the first one after the
reset rises:

================================ =========================================================
reset released                   first access
================================ =========================================================
``core_rst_n``                   the core leaves reset on edge 3 and ``s_load_tready`` rises
                                 on edge 4. The first load beat is taken on edge 5 at the
                                 earliest, and beats are dropped until one that starts a group
``presetn``                      an APB transfer started in the first ``pclk`` cycle sees
                                 ``apb_pready`` on edge 4 and then completes normally
================================ =========================================================

A bring-up sequence therefore starts both clocks, holds both resets low for at least 40 ns, releases
them, writes ``CTRL.ENABLE`` over APB (it reaches the core within three ``clk_core`` cycles) and starts
loading. An APB reset alone clears ``CTRL.ENABLE``, so the next group waits until it is written
again. When ``STATUS.CORE_RESET`` follows the core's reset is in the section "APB registers" of
"Cluster interface", and what each reset does alone, in mid-traffic, in its section "Resets".

With ``test_mode`` at 1 both resets bypass their synchronizers, which moves the edges as the section
"Resets" of "Cluster interface" gives, and the tester changes them only while the clocks are stopped.

Scan and test
-------------

The cluster is full scan with 35 chains. Every flop is a scan flop except the four of the two reset
synchronizers. The rising-edge flops are ``SDFHx1``, the falling-edge flops of the SRAM wrappers
``SDFLx1``, and every clock gate, the eight tile root gates included, has ``scan_en`` as its test enable.

============= ========= ========= ===============================================
signal        func      shift     effect
============= ========= ========= ===============================================
``test_mode`` 0         1         bypasses the two reset synchronizers
``scan_en``   0         1         selects the scan inputs and opens every clock gate
============= ========= ========= ===============================================

Shift runs at 100 MHz on both clocks. The scan ports get half the period, so the tester changes
``scan_in`` no earlier than the cluster's reference edge and at most 5 ns after it, and reads
``scan_out`` 5 ns before the next edge.

The chains differ by grade, because the 1.2 GHz grade's spare flops sit on them, and revision 2
moves one flop from chain 32 to chain 34. Each entry gives the chain's length in flops and whether
``scan_out`` shows the bit that entered ``scan_in`` that many shifts earlier (true) or its complement
(inverted):

==================== ========== ================= ===================== =====================
chain                clock      1.0 GHz grade     1.2 GHz, revision 1   1.2 GHz, revision 2
==================== ========== ================= ===================== =====================
4t, 4t+1, 4t+2       clk_core   1,732, true       1,748, true           1,748, true
(tile t = 0 to 7)
4t+3                 clk_core   1,733, inverted   1,749, inverted       1,749, inverted
32                   clk_core   1,228, true       1,240, true           1,239, inverted
33                   clk_core   1,228, true       1,240, true           1,240, true
34                   pclk       60, true          60, true              61, inverted
all 35 chains                   57,948            58,484                58,484
==================== ========== ================= ===================== =====================

Chain k of tile t runs from ``scan_in[4t+k]`` to the tile and back to ``scan_out[4t+k]`` by wire.
Chains 32 and 33 hold the top's ``clk_core`` flops (north and south half of the west column) and chain
34 its ``pclk`` flops. The longest chain has 1,733 flops in the 1.0 GHz grade and 1,749 in the
1.2 GHz grade, so a full load takes 1,733 or 1,749 shift cycles (17.3 or 17.5 us at 100 MHz).

The table is the report of the project's scan check, ``make check-scan-top``, which joins the final
netlists of a level's top and tile and shifts every chain through the cluster's ports, first with both
clocks and then chain 34 on ``pclk`` alone and the others on ``clk_core`` alone. In release 1.5 it ran
on the final netlists of every level, revision 2's within ``make eco-checks GRADE=1200``, and shifted
all 35 chains of each with no error in both ways (run record "Release 1.5").

The scan flops (``SDFHx1`` and ``SDFLx1``) have only a QN output, so every stage inverts the shifted
bit, and a chain of odd length returns its input inverted. The test program has to take the polarity of
every flop from the netlist, not from a plain shift register.

Chains 32 and 33 start on falling-edge flops. Because ``scan_in`` gets half the period, new data could
reach the first falling edge just as it samples. A lockup latch (``scan_lockup_32`` and
``scan_lockup_33``, ``DLLx1``, open while the clock is low) therefore heads each of them. It takes the
bit when it closes at the rising edge and holds it for the falling edge, and it adds no shift cycle.

No capture mode is constrained on its own. Capture uses the functional paths, which the functional
mode times at 1.0 GHz with ``test_mode`` at 0.

Registers
---------

The APB4 port has five 32-bit registers (CTRL, STATUS, GROUPS, ERROR and ID) at offsets 0x000 to 0x010
of a 12-bit byte address. Their fields, reset values, error responses and the delays across the clock
crossing are in the section "APB registers" of "Cluster interface".

Hand-off views
--------------

``make handoff`` builds the views below from a clean checkout, copies them into ``build/handoff`` and
writes their SHA-256 checksums to ``build/handoff/SHA256SUMS``, so a copy can be checked with
``sha256sum -c SHA256SUMS`` in that folder. The checksums of the release are in its run record.

============================= ========== ============== ================================================
file                          level      corner, mode   notes
============================= ========== ============== ================================================
``attn_cluster.gds``          cluster                   the tile's GDS merged in, SRAMs as black boxes
``attn_cluster.v``            cluster                   tiles and SRAMs as instances, no tap or fill
``attn_cluster.spef``         cluster    every corner   the kit has one set of extraction rules
``attn_cluster_func.sdc``,    cluster    func, shift    as the timer writes them, reference registers
``attn_cluster_shift.sdc``                              named, ps and fF
``attn_cluster.lef``          cluster                   abstract, M1 to M7 obstructed
``attn_cluster_ss.lib``,      cluster    SS, FF         func mode, arcs through the SRAMs are estimates
``attn_cluster_ff.lib``
``attn_tile.lef``             tile                      abstract
``attn_tile_ss.lib`` and      tile       SS, TT, FF     clock tree paths of ``clk_core`` included
TT, FF
``attn_tile.v``,              tile       every corner   for flat timing of the cluster
``attn_tile.spef``
``attn_tile.gds``             tile                      as merged into the cluster's GDS
============================= ========== ============== ================================================

The kit has no layout for the SRAMs, so the cluster's GDS holds them as black boxes, which the SRAMs'
own layouts have to fill at the chip level.

The written SDC files read in a plain timer without the sign-off installation's procedures, and give the
same unconstrained-endpoint counts and worst slacks as the committed constraints (checked by
``make handoff``). Their port delays name particular register clock pins of this netlist, so they must
be written again after any change of the netlist. ``core_rst_n`` and ``presetn`` have no input delay
and are bounded by ``set_max_delay`` alone. In the shift mode a plain OpenSTA session leaves 4,610
endpoints untimed, with the written SDC and with the committed one alike, because it passes no clock
through a clock gate whose test enable is held at 1. Sign-off times those registers.

The cluster's Liberty covers the functional mode. Its arcs come from ``write_timing_model``, which leaves
out exceptions given with ``-through`` or ``-to``, so the ``scan_out`` ports, a false path in the
functional mode, are timed in it, on the pessimistic side.

Estimates and what was not checked
----------------------------------

- The SRAM timing views are typical-only. Their cells carry a derate of 10% instead of 5% at every
  corner, and every path through them, the cluster's Liberty included, is an estimate.
- SRAM power is only the stated figure of each macro, so the cluster's power and IR drop are estimates.
  The activity comes from a simulation without cell delays, so glitch power is left out.
- Only the static IR drop was analysed, with ideal supplies at the feed points. No dynamic drop was
  analysed.
- DRC ran the flow's deck on sampled windows: the default draw covered 188 of the cluster's 940 windows
  on release 1.5's GDS (run record "Release 1.5"), and five draws 87 of the tile's 100 on release 1.0's,
  which the tile still is (run record "Release 1.0"), with no marker beyond the rules that stock blocks
  also break (about 112,000 such markers in the cluster's draw and 17,000 in the tile's, which were not
  judged). The SRAMs were checked as their LEF pins only.
- The kit has no LVS deck. LVS as sign-off ran it traced the GDS's metal and vias to the cells' pins and
  extracted no devices, and at the cluster level it traced the tiles and SRAMs to their pins only.
- The kit has no antenna rules, so antennas were not checked.
- Sign-off used one set of RC rules for the slow and the fast corner, so the SS and FF parasitics carry
  the same wire capacitance.
- The cluster's own sign-off timed the tiles through their Liberty views. Flat timing of the top with all
  eight tiles is the project's own check, and it met setup by 30.5 ps at SS and hold by 10.8 ps at FF
  (run record "Release 1.5").
- The tile's tree takes 198.2 ps from its pin at SS on average, over the first plan's 180 ps. The split
  of the 595 ps was derived again from the measured trunk and tiles (section "Clock plan" of
  "Floorplan and clocking"), and the cluster's 522.8 ps keeps 72.2 ps of it.
- Only the R0 orientation was built and checked.
