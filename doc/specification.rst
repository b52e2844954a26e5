Torus-ATTN attention cluster
============================

The cluster computes FP8 attention for eight query rows at once. Each of eight identical tiles
(``attn_tile``) holds one query row. The top level (``attn_cluster``) loads keys and values from a
256-bit AXI4-Stream port into ping-pong SRAM buffers and streams them, one chunk per cycle, through
the chain of tiles. Every tile scores each key against its query, keeps a running softmax, and
accumulates probabilities times values. At the end of a query group each tile divides by its running
sum and drains 64 BF16 results onto a drain bus that runs back along the chain to the top, where
they are buffered and sent out on a 128-bit AXI4-Stream result port. An APB4 port on its own clock
holds control and status.

The numbers and roundings are in "Numerics", the ports and registers in "Cluster interface", and
the floorplan, power grid and clock tree in "Floorplan and clocking". The Python reference model
(``model/attn_model.py``) is the executable part of this specification.

Levels and names
----------------

===== ================ ============================================== ============================
level module           instances                                      placed as
===== ================ ============================================== ============================
tile  ``attn_tile``    ``u_tile0`` to ``u_tile7``, ``tile_id`` 0 to 7 hardened partition
top   ``attn_cluster`` one                                            the cluster, tiles as macros
===== ================ ============================================== ============================

========== ===============================================================================
kind       names
========== ===============================================================================
clocks     ``clk_core`` (1.0 or 1.2 GHz by grade, also the tile's clock port), ``pclk`` (100 MHz, APB)
modes      ``func``, ``shift`` (scan shift, both clocks at 10 ns)
resets     ``core_rst_n`` and ``presetn`` at the top, ``rst_n`` at the tile
========== ===============================================================================

The width of the dot unit is ``LANES`` in package ``attn_pkg``. The plan is 16 lanes, and 8 is
accepted. The cell counts of the first synthesis decide between them (see the runs table).

Data formats
------------

Q, K and V are MXFP8: E4M3 elements with one E8M0 scale for every 32 elements along the reduction
dimension. The head dimension is 64, so a query row or a key is 64 elements with two scales. V
arrives transposed, so a row *d* of V holds dimension *d* of 32 keys with one scale. Q and K arrive
rotated by a fixed 64-point Hadamard transform, which cancels in the scores, and the softmax scale and
log2 e are already folded into Q. A probability is therefore ``exp2(s - m)``.

Results are 64 BF16 values per query row, rounded to nearest even. A row with a NaN input, or with an
overflow that the table "NaN rows" of "Numerics" lists, gives 0x7FC0 in all 64 places.

Operation
---------

A query group is *N* blocks of 32 keys (*N* at least 1). For each block a tile does the following:

1. It forms the 32 scores ``s_j = q . k_j`` with its dot unit, two MX block products per key added in
   FP32, and updates the running maximum ``m`` with each score in one cycle.
2. After the block's last key it computes ``p_j = exp2(s_j - m)`` to BF16 on two exp2 pipes and
   requantizes the 32 probabilities to E4M3 with one E8M0 scale.
3. It multiplies the requantized probabilities with V in the same dot unit, giving one FP32 word
   ``o_d`` for each of the 64 dimensions.
4. It rescales the accumulator by ``r = exp2(m_old - m_new)`` and adds ``o_d``. The running sum ``l``
   is rescaled the same way and adds the exact sum of the requantized probabilities.

The first block of a group loads the accumulator and the running sum instead of rescaling them, so
that no value left over from an earlier group (or from power-up) can reach the result. At the end of
the group every tile divides each accumulator word by ``l`` and rounds the quotient to BF16.

Stream schedule
---------------

One block takes ``4096/LANES + 52`` cycles on the stream, 308 with 16 lanes:

========= ====== ==============================================================================
phase     beats  content of a beat (16 lanes)
========= ====== ==============================================================================
key       128    key *j* = 0..31, chunk *c* = 0..3 (dimensions 16c to 16c+15), scale of that key block
gap       52     none
value     128    dimension *d* = 0..63, half *h* = 0..1 (keys 16h to 16h+15), scale of V row *d*
========= ====== ==============================================================================

Key beats of a group's first block carry the ``first`` flag and value beats of its last block the
``last`` flag. The sequencer may pause only between blocks. The gap is exactly 52 cycles, because
it is the tile's budget from the last key beat to the requantized probabilities:

====================================================================== ====== =======
step                                                                   cycles done by
====================================================================== ====== =======
feedthrough register                                                   1      1
dot unit (decode, multiply, align, tree, accumulate, normalize, round) 8      9
score add                                                              3      12
running max and block max                                              1      13
exp2 of block max and old max, one on each pipe                        1      14
32 exp2 issues on two pipes                                            16     30
exp2 pipe and requantizer                                              8      38
margin                                                                 14     52
====================================================================== ====== =======

The table is the plan's count. In the RTL the probabilities are complete 40 cycles after the last key
beat: with the gap cut to 39 cycles in a trial simulation, the tile's readiness assertion fired, and at
40 it held. That leaves 12 cycles of margin.

One exp2 pipe would need 34 issue cycles and finish after 52, so the tile has two.

Query side channel
~~~~~~~~~~~~~~~~~~

The query rows travel on a 32-bit side channel of the stream at the Q staging SRAM's rate of one word
per cycle. A set is eight rows of 17 words (16 words of four elements and one word with the two
scales), 136 words in all. The next group's set is sent during the current group's last block,
starting a few cycles into the gap, after the last key beat has passed every tile. The rest of the
gap and the value phase need no Q, so a group boundary costs no cycles. The first group after idle
waits 136 cycles for its set.

Drain
~~~~~

The last value beat of a group starts the drain in every tile at a fixed delay of 24 cycles after
the beat passes, so the tiles act in step. Each tile then produces one BF16 quotient every 4 cycles
and inserts it into its own 16-bit lane of the 128-bit drain bus, passing the other lanes through
its drain register. A drain beat therefore carries word *d* of all eight rows, and 64 beats arrive
at the top 4 cycles apart.

The tile reads accumulator word *d* at 24 + 4d cycles after the last value beat. The next group's
first write to that word comes at least 180 + 2d cycles after it (key phase and gap), so the read
always comes first.

The collector at the top holds beats *d* and *d+1* and writes eight 32-bit words, each with one
row's dimensions *d* and *d+1*, into the results SRAM. A row-major result beat is then four reads.
The results SRAM holds exactly one group and the drain cannot stall, so the sequencer starts a
group's last block only when the results buffer is free. It reserves the buffer when the last block
starts and frees it when the group's final result beat is accepted. Groups of three or more blocks
run at the full block rate while the result port is ready. Shorter groups, or a stalled result port,
make the sequencer wait before a last block.

Throughput
~~~~~~~~~~

With 16 lanes one block of 32 keys for all eight rows takes 308 cycles. The cluster bench's workload
run measures it as ``FIGURE block_cycles`` and prints ``FIGURE lanes``. The goal is
``block_cycles - 4096/lanes`` at most 52.

Tile
----

============ ===========================================================================================
unit         contents
============ ===========================================================================================
feedthrough  stream and drain registers, one cycle port to port
Q store      64 E4M3 and 2 E8M0, written by side-channel words whose row equals ``tile_id``
dot unit     LANES lanes of E4M3 decode and significand product, a 42-bit exact adder tree and two-beat
             accumulate, normalize, scales, one FP32 rounding. Shared by scores and by P times V
score path   FP32 adder for the two block results, 32-entry score buffer, running max and block max
softmax      two exp2 pipes, requantizer, P buffer (32 E4M3 and one E8M0)
accumulator  64 FP32 words with one clock gate per word, update ``acc * r + o`` at one word every 2 cycles
running sum  exact sum of the requantized block, FP32 multiply by ``r`` and add
divider      divisor latched at drain start, one BF16 quotient every 4 cycles, NaN rows forced
control      phase tracking from beat flags, two NaN flags by group parity, clock-gate enables
============ ===========================================================================================

Because the last block's events still leave the pipeline while the next group's first key beats
arrive, the tile keeps two NaN flags indexed by group parity. Every event carries its group's
parity, and a flag is cleared by the first key beat of a group of its parity.

Top
---

============== ===========================================================================================
unit           contents
============== ===========================================================================================
load port      AXI4-Stream 256-bit slave with a skid register and a check of the beat order
K/V buffers    ping and pong, each two 256x128 SRAMs side by side holding two blocks of K and V
scale buffers  two 256x32 SRAMs, ping and pong, 32 words per block
Q staging      one 256x32 SRAM holding two query sets of 128 words, scales in registers
sequencer      builds stream beats from one 128-bit SRAM half per cycle, keeps the 52-cycle gap, sets the
               flags, sends the next query set, holds a last block while the results buffer is reserved,
               enables the tile root clock gates
root gates     one clock gate per tile beside the tile's clock pin
collector      holds drain beats *d* and *d+1* and writes them into the 256x32 results SRAM
result port    AXI4-Stream 128-bit master, row-major, ``tlast`` on each group's last beat
APB registers  control, status, group count, error flags, with PSLVERR on unmapped offsets
crossings      request and acknowledge handshakes with held data, two-flop synchronizers
resets         one synchronizer per domain for assertion and release, bypassed by ``test_mode``
============== ===========================================================================================

Every SRAM sits behind a wrapper. The SRAM views are typical-only, so their timing carries a 10%
derate, and figures that rest on them are estimates. Their inputs need about 50 ps of hold, so the
wrappers launch address, data, write and enable from falling-edge flops, which gives about 500 ps of
hold margin without hold buffers. The read data is captured on the rising edge.

Size
----

The plan estimated 28,000 placed cells for the tile and 11,000 for the top's own logic, about 235,000
for the cluster. At the first synthesis the tile came to 24,922 cells with 16 lanes and 22,832 with 8
(run record "Tile first synthesis"), so ``LANES`` is 16, the nearer of the two to 28,000. The final
layouts hold these standard cells, without fill and tap cells, counted by instance name on the final
DEFs: the tile's as in every release (run record "Second sign-off"), the top's as laid out for release
1.5 (run record "Release 1.5"):

============================ ========== ========== ==========================
                             tile       top        cluster (8 tiles and top)
============================ ========== ========== ==========================
plan                         28,000     11,000     about 235,000
synthesis                    26,153     5,910
kept from synthesis          25,843     5,908
hold buffers and delay cells 3,055      1,516
repair buffers               1,259      2,424
clock tree                   735        329
port buffers                 621        475
tie cells, scan buffers      4          171
final                        31,517     10,823     262,959
============================ ========== ========== ==========================

The tile ends 3,517 cells over its estimate and the cluster about 28,000 over, almost all of it the
tiles' hold buffers (8 x 3,055). Of each tile's 3,055, 2,188 drive only scan inputs, on the paths from
one flop's output to the next flop's scan input that the 6,929 scan flops bring. Scan itself adds no cells, since every
flop is replaced one for one by its scan version, but it raises the tile's cell area from 4,063 um2 at
synthesis to 5,091 um2 with the other additions. The top's clock tree counts the delay line, the trunk
and the SRAM clock buffers, and its repair buffers are mostly on the long nets between the column and
the tiles. The counts are those of the final DEF files, sorted by the instance names that each step
gives its cells.

Speed grades
------------

The cluster is built in two speed grades from the same RTL. HBM3E at 8.0 Gb/s over the memory
controller's 8:1 gearbox gives ``clk_core`` at 1.0 GHz, and the chip's faster part runs HBM3E at
9.6 Gb/s over the same gearbox, which gives 1.2 GHz (0.833 ns).

======== ========= ============================================ =========================================
grade    clk_core  sign-off levels                              design files
======== ========= ============================================ =========================================
1.0 GHz  1.000 ns  ``attn_tile``, ``attn_cluster``              ``designs/attn_tile.json``,
                                                                ``design.json``
1.2 GHz  0.833 ns  ``attn_tile_1200``, ``attn_cluster_1200``    ``designs/attn_tile_1200.json``,
                                                                ``designs/attn_cluster_1200.json``
======== ========= ============================================ =========================================

Both grades have the same modules, ports, ``LANES`` = 16, SRAMs, 308 cycles a block with the 52-cycle
gap, modes and clock names. They also share the outline, the signal and supply pins, the chip's feed
points and the clock insertion at the ``clk_core`` pin, so the chip's floorplan, power grid and clock
balancing take either grade unchanged. Shift and ``pclk`` stay at 100 MHz, and the uncertainty at 30 ps
for setup and 8 ps for hold. What follows the period:

=========================================== ============ ============
item                                        1.0 GHz      1.2 GHz
=========================================== ============ ============
load port, outside share (40%)              400 ps       334 ps
result port, outside share (45%)            450 ps       375 ps
scan ports in the functional mode (50%)     500 ps       417 ps
bound on the crossings (one period)         1000 ps      833 ps
tile links, outside share                   700 ps       533 ps
SRAM power for IR, 256x128 and 256x32       5.0, 2.0 mW  6.0, 2.4 mW
cluster skew                                100 ps       83 ps
spread of the port registers (5%)           50 ps        41.7 ps
=========================================== ============ ============

The shares are rounded up to the picosecond. The tile keeps 270 ps of the period for each side of a
link in both grades, and the outside share is the rest after the uncertainty.

The 1.2 GHz grade needs no RTL change. Placed at 0.833 ns with the released RTL, every unit of the tile
fits the period and only the SRAM wrappers' half-cycle write paths at the top miss, by 6.6 ps (run
record "Where the 1.2 GHz grade starts"). The layout closes them with SLVT cells on late paths, which
only this grade's timing repair may use, and with sizing. Both grades therefore synthesize the same
sources, each at its own period. The key-to-probability path keeps the gap's 12 cycles of margin
(probabilities ready 40 cycles after the last key beat), and the drain its latencies.

The 1.2 GHz grade's layouts also carry spare cells for later metal-only changes, about 1.5% of each
level's standard-cell area in groups spread over each tile's core and the top's column. A group holds a
scan flop, two NAND2, two NOR2, an inverter, a buffer, an AOI22 and an XOR2. The gates have their
inputs tied low and are kept from optimization. The flops have D tied low and sit on the scan chains
and on the clock tree, so they shift like every other flop. The hand-off lists every spare.

Revision 2 of the 1.2 GHz grade
-------------------------------

A NaN row drains as 0x7FC0 in all 64 places, and in revision 1 nothing else tells the host, which has
to scan a group's 4,096 results to find one. Revision 2 of the 1.2 GHz grade adds a sticky flag for
it, ``ERROR.NAN`` (bit 1 of ERROR), and raises the revision in bits 7:0 of ID from 0x01 to 0x02, so
that ID reads 0x4154_1002. The 1.0 GHz grade and revision 1 stay as released and still build. The
section "APB registers" of "Cluster interface" gives what the host sees, and its section "Resets"
what each reset does to the flag.

The event is an accepted result beat whose first value is 0x7FC0 in all 16 bits (``m_result_tvalid``
and ``m_result_tready`` high, ``m_result_tdata[15:0]`` equal to 0x7FC0). Each of a NaN row's eight
beats matches and no finite row can. An infinity (0x7F80 or 0xFF80) shares the NaN's exponent, so the
compare takes every bit. We take the event at the port and not at the drain. The next group drains
into the results buffer before the host has read the last one, so a flag set at the drain would run
one group ahead of the results that the host has received.

The flag travels the way ``ERROR.LOAD`` does, as one more bit beside the status word of the crossing:

============= ========= ================================================================================
bit           clock     operation
============= ========= ================================================================================
pending       clk_core  set by an event, cleared when the status word is loaded and by a core reset
held          clk_core  loaded with the status word, from the pending bit or from an event on the same
                        edge
``ERROR.NAN`` pclk      set when the APB side captures a held word whose held bit is 1, cleared by a
                        write of 1 to ERROR bit 1 and by an APB reset. A capture wins over a clear on the
                        same edge
============= ========= ================================================================================

The APB side starts a status round every three or four ``pclk`` cycles. The core loads the status
word and the held bit on the same edge and returns an acknowledge, and the APB side captures both
once the acknowledge has passed its synchronizer, so an event reaches ``ERROR.NAN`` within eight
``pclk`` cycles. The held bit changes only at a load and is read only at the capture that follows
it, so it is a qualified crossing like the status word. Its path to ``ERROR.NAN`` is bounded by one
``clk_core`` period (833 ps) in both modes, as the other crossings are, and not by the ``pclk``
period. A core reset clears only the pending bit, so the flag survives it. An APB reset clears the
flag and skips the first capture after it, as for the rest of the status word, while the core goes
on collecting events for the next round.

Revision 2 is the level ``attn_cluster_1200_eco1`` (design file
``designs/attn_cluster_1200_eco1.json``), with ``attn_tile_1200`` unchanged as its macro. It is made
from the released top's final database by a change in metal alone. Every cell, its place, the fill
and the taps stay as released, and only M1 to M4 and the vias up to V3 change. The RTL and bench
changes are patches applied to a copy, so the released sources still build both grades.

The new logic is made of the released layout's spare cells. It uses 44 spares in eight of the top's
24 groups and leaves 172. All of them sit in the port strip west of the SRAMs, which block M1 to M4
over their whole area. The compare is a tree of NOR2, NAND2 and AOI22 cells on the QN outputs of the
result word's output register and of the valid register. ``m_result_tready`` enters at its last
gate, in the group nearest its port buffer, because it arrives 375 ps into the cycle. The pending
and held bits are two spare ``clk_core`` flops. There is no spare ``pclk`` flop, so ``ERROR.NAN`` is
a third ``clk_core`` spare whose clock pin is moved to a ``pclk`` leaf in metal. It also moves from
scan chain 32 to the ``pclk`` chain 34, so that each chain still shifts on one clock.
``apb_pwdata[1]``, read for the first time, gets a spare BUFx2 as its port buffer, and
``apb_pwrite`` a second one for the new read logic.

A spare x1 gate that drives more than about 23 fF misses the 320 ps slew limit at SS, so long nets
are driven through spare BUFx2 relays. Two relays carry the status load south to the held bit
(31.9 um) and the held bit north to the capture (33.0 um). The longest new net, the clear of the
pending bit (83.2 um, 14.3 fF), stays below that load and runs from its NAND2 with 247 ps of slew.
The paths from ``m_result_tready`` meet setup at SS by 76.3 ps or more, and the held bit meets the
833 ps bound by 351.5 ps. The run record "Revision 2 of the 1.2 GHz grade" gives the spare map, the
route and the sign-off.

A derivative with 256x256 K/V SRAMs
-----------------------------------

The derivative ``attn_cluster_kv256`` is the 1.0 GHz cluster with each K/V buffer held in one
fakeram7_256x256 in place of two fakeram_256x128 side by side, so that every SRAM of the cluster comes
from one family and the column holds six macros instead of eight. Its macro is the released 1.0 GHz
tile, ``attn_tile``, unchanged: the tile is neither synthesized nor laid out again for it.

=========== ================================== ======= ==================================================
SRAM        macro                              count   use
=========== ================================== ======= ==================================================
256x256     fakeram7_256x256 (33.25 x 84 um)   2       K/V ping (``u_buffer_a.u_row``), K/V pong
                                                       (``u_buffer_b.u_row``)
256x32      fakeram7_256x32 (8.36 x 42 um)     4       scales ping and pong, Q staging, results, as
                                                       released
=========== ================================== ======= ==================================================

For the chip it is a drop-in for release 1.0's cluster. The ports, registers (ID included,
0x4154_1001), cycles (308 a block, throughput 52), ``LANES`` = 16, tile, outline, signal pins, supply
pins, feed points, modes, clock names, port prefixes, scan ports and their clocks, and the mean clock
arrival at the top's registers are release 1.0's. Only the SRAM family and count differ, and with them
the column's layout inside the outline and the length of the top's two ``clk_core`` chains.

The buffer keeps the module name ``attn_kv_buffer`` and its ports, in a second file
(``rtl/kv256/attn_kv_buffer.sv``) beside a wrapper ``attn_sram_256x256``
(``rtl/kv256/attn_sram_256x256.sv``) that launches the macro's inputs from falling-edge flops like the
other wrappers. Only the derivative's design file, ``designs/attn_cluster_kv256.json``, lists them. With
one macro instead of two, the address, write enable and chip enable launch flops are shared, and the
write data takes 256 launch flops as before.

With 16 lanes the sequencer reads a row's low half and, in the next cycle, its high half at the same
row address, within a phase that never stalls. The derivative reads the row once, on the low-half beat
(``read_enable`` high and ``read_half`` low), and the macro gives all 256 bits in the cycle after. The
low half goes to ``read_data_low`` straight from the macro. The high half is loaded into a 128-bit
register per buffer at the edge where the sequencer takes the low half, and that register gives
``read_data_high`` on the next beat. The macro's output is unknown in a cycle after a cycle without a
read, so the high half never comes from the macro on the high beat. Each row is therefore read once, the
same 256 bits as the pair's two half reads, and the stream beats are the released ones cycle for cycle.
The buffer asserts that no write meets a read (as released) and that every high-half read follows the
low-half read of the same row in the cycle before (``high_after_low``).

The SRAMs' Liberty views charge every clock edge whatever the chip enable does, so sign-off's power does
not see how often the macros are enabled. The check ``make check-kv-enables-kv256`` counts the K/V
chip-enable cycles on the workload instead: 128 reads and 128 writes a block in the derivative against
256 and 256 in release 1.0's pair, 32,768 bits read and written a block in both. The SRAM power for IR
is 10 mW for each 256x256, the two 5 mW 256x128 that it replaces, so the column stays at 28 mW.

A power-recovery revision with gated SRAM clocks
------------------------------------------------

The revision ``attn_cluster_lp`` is the 1.0 GHz cluster with each SRAM clocked only in the cycles where
it is accessed. Its macro is the released 1.0 GHz tile, ``attn_tile``, unchanged. The SRAMs' views
charge 1.345 pJ at every rising and every falling clock edge whatever the chip enable does, so in
release 1.0 the eight clock pins draw about 21.5 mW of the cluster's 91.9 mW on the workload, while a
K/V 256x128 is accessed in about 128 cycles of a block's 308, a scale SRAM in 32, and none at idle.

The two wrappers keep their module names and ports in second files (``rtl/lp/attn_sram_256x128.sv``
and ``rtl/lp/attn_sram_256x32.sv``), which only the revision's design file,
``designs/attn_cluster_lp.json``, lists. Each clocks its macro through ``attn_clock_gate``, the
released ICGx1 gate. The gate's enable is the chip enable as launched on the falling edge, the flop
output that also drives the macro's ``ce_in``. The gate's latch is open while the clock is low and holds
the enable over the high phase, so the macro sees a rising edge in exactly the cycles where it samples
``ce_in`` high. The test enable is tied low in the RTL and joins ``scan_en`` at scan insertion, like
every other gate's, so shift clocks every macro. The address, write data, write enable and chip enable
launch flops still run in every cycle, since the kit's only clock gate is for rising-edge flops.

A macro whose clock stops keeps its read data. The design takes SRAM read data only in the cycle after
an enabled read edge of that macro, at these four places:

============================ ============================ ============================================
read data                    taken by                     when
============================ ============================ ============================================
K/V low and high halves      sequencer, ``stream_data``   ``read_valid``, one cycle after
                                                          ``streaming`` issued the read
scale word of buffer A or B  sequencer, ``scale_word``    ``read_scale_fresh``, one cycle after
                                                          ``scale_read``, else ``scale_hold``
query word (Q staging)       sequencer, ``stream_qdata``  ``read_qvalid`` without ``read_qscale``, one
                                                          cycle after ``sending``
result word                  result port, ``staging``     ``captured``, one cycle after
                                                          ``read_enable``
============================ ============================ ============================================

The ports see the same beats cycle for cycle as in release 1.0, and the testbench runs
unchanged. Its SRAM models make read data unknown after an edge without a read, which was the bench's
only check of this timing and no longer occurs with a stopped clock. The revision's bench files
therefore add a checker (``checks/read_timing_checker.sv``), bound beside the testbench, that fails a
run when any of the four captures above takes data in a cycle that does not follow an enabled read
edge at that macro's own clock pin.

For the chip it is a drop-in for release 1.0's cluster. The ports, registers (ID 0x4154_1001), cycles
(308 a block, throughput 52), tile, outline, signal pins, supply pins, feed points, modes, clock names,
port prefixes, scan ports, constraints and the mean clock arrival at the top's registers are release
1.0's. What differs is the power, the lengths of the top's two ``clk_core`` chains (spare flops), and
that the SRAM clocks stop while the cluster is idle. The saving rests on the SRAMs' typical-only
Liberty views and is an estimate of those views.

Resets
------

Both reset inputs are asynchronous. We synchronize their assertion as well as their release, so
that the handshake outputs (``s_load_tready``, ``m_result_tvalid``, ``apb_pready``) change only at a
clock edge. They drop at the edge after the synchronized reset asserts, and the logic behind them is
reset at the next edge. A core reset alone returns the load port, sequencer, tiles and collector to
idle and leaves the APB registers as they were. After it, the load port discards beats until a beat
that starts a group, so a beat that the router held across the reset cannot shift a group. An APB
reset alone returns the registers to their reset values and leaves a group in flight undisturbed,
since the core latches its configuration at each group start. The section "Resets" of "Cluster
interface" states the outcome of every case.

Scan and clock gating
---------------------

Full scan uses ``SDFHx1`` flops, which have no asynchronous reset, so every reset inside the design
is synchronous. Only the reset synchronizer flops are non-scan. Each tile has four chains, and the
top has two chains on ``clk_core`` and one on ``pclk``, so the top has ``scan_in[34:0]`` and
``scan_out[34:0]``. Tile chains are routed to top ports, never tile to tile. A chain never mixes
clocks and never ends on a synchronizer's first stage. Falling-edge flops come first in their chain.

Every clock gate has ``scan_en`` as its test enable. Leaf gates come from synthesis, the accumulator
has one gate per word, and each tile has a root gate at the top. The root gates stop a tile's whole
tree when the cluster is idle, which is how the idle power target is met. A root gate is forced on in
shift, and while the tile is in reset until two cycles after the tile's registered reset has
released, so that the tile always sees the edges that take it out of reset.
