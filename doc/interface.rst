Cluster interface
=================

``attn_cluster`` has two clock domains. The load port, the result port and the tiles run on
``clk_core`` (1.0 GHz, or 1.2 GHz in the faster speed grade, whose ports and cycles are the same). The
APB4 registers run on ``pclk`` (100 MHz), which is asynchronous to ``clk_core``. Keys, values and
queries arrive as 256-bit beats on the load port, and every query group leaves as 64 beats of BF16
results on the result port. The host sets ``CTRL.ENABLE`` to let groups start and reads progress and
errors over APB. This page gives what can be seen at the ports and registers. How the results are
computed is in "Numerics".

Ports
-----

=================== === ===== ======================================================
port                dir width description
=================== === ===== ======================================================
``clk_core``        in  1     core clock, 1.0 GHz (1.2 GHz in the faster grade)
``core_rst_n``      in  1     core reset, asynchronous, active low
``pclk``            in  1     APB clock, 100 MHz, asynchronous to ``clk_core``
``presetn``         in  1     APB reset, asynchronous, active low
``s_load_tvalid``   in  1     load beat valid
``s_load_tready``   out 1     load beat accepted, from a flop
``s_load_tdata``    in  256   load beat, byte *i* in bits 8i+7 to 8i
``s_load_tuser``    in  5     bits 2:0 kind, bit 3 group start, bit 4 group end
``s_load_tlast``    in  1     last beat of a block
``m_result_tvalid`` out 1     result beat valid, from a flop
``m_result_tready`` in  1     result beat accepted
``m_result_tdata``  out 128   eight BF16 results, from flops
``m_result_tlast``  out 1     last beat of a group, from a flop
``apb_psel``        in  1     APB select
``apb_penable``     in  1     APB enable
``apb_pwrite``      in  1     APB write
``apb_paddr``       in  12    APB byte address
``apb_pwdata``      in  32    APB write data
``apb_pstrb``       in  4     APB byte strobes
``apb_pprot``       in  3     ignored
``apb_prdata``      out 32    APB read data, from flops
``apb_pready``      out 1     APB ready, from a flop
``apb_pslverr``     out 1     APB slave error, from a flop
``test_mode``       in  1     bypasses both reset synchronizers, 0 in functional use
``scan_en``         in  1     scan shift, also the test enable of every clock gate
``scan_in``         in  35    scan chain inputs
``scan_out``        out 35    scan chain outputs
=================== === ===== ======================================================

Scan chain *k* of tile *t* is on ``scan_in[4t+k]`` and ``scan_out[4t+k]``. Chains 32 and 33 are the
top's ``clk_core`` chains and chain 34 its ``pclk`` chain. The chains are stitched after placement,
so in the RTL ``scan_out`` is 0 and ``scan_in`` reaches only the tiles. In functional use
``scan_en`` and ``test_mode`` are 0. The handshake and port budgets are in the constraints.

Load port
---------

The load port is an AXI4-Stream slave without TKEEP or TSTRB, so every byte of a beat is valid.
``s_load_tready`` may be low in any cycle, and a beat is taken on a rising edge where
``s_load_tvalid`` and ``s_load_tready`` are both 1.

Beat kinds
~~~~~~~~~~

==== ================= =====================================================================
kind name              content
==== ================= =====================================================================
0    query             32 elements of one query row
1    query scales      the 16 scales of the group's query rows
2    key               32 elements of one key
3    key scales        32 key scales
4    value             one row of the transposed V, 32 keys
5    value scales      32 scales of V rows
6, 7                   not used, a beat of either kind is an order error
==== ================= =====================================================================

Beat order
~~~~~~~~~~

A group is its query, then *N* blocks of 32 keys (*N* at least 1). The order of beats within a
group is fixed:

================= ===== ================================================================================
beats             kind  content of beat *n* (byte *i*)
================= ===== ================================================================================
16 query          0     beat 2r+h: element 32h+i of query row *r*
1 query scales    1     byte 2r+b: scale of row *r*, dimensions 32b to 32b+31. Bytes 16 to 31 are 0
64 key            2     beat 2j+h: dimension 32h+i of key *j*
2 key scales      3     byte 32n+i is byte 2j+b of the block's key scales (key *j*, dimension block *b*)
64 value          4     beat *d*: element *i* of V row *d*, which is dimension *d* of key *i*
2 value scales    5     byte 32n+i: scale of V row 32n+i
================= ===== ================================================================================

The key, key-scale, value and value-scale beats repeat for each block. The first query beat carries
``s_load_tuser[3]`` (group start). The second value-scale beat of every block carries
``s_load_tlast``, and that of the group's last block also carries ``s_load_tuser[4]`` (group end).
Every other beat has all three at 0. Groups follow each other with no gap in the order.

For example, a group of two blocks is 17 + 2 x 132 = 281 beats. Beat 0 has TUSER 0x08, beats 148
and 280 have TLAST, and beat 280 has TUSER 0x15.

Rate
~~~~

Key and value beats are taken at one beat per cycle. A query beat or a scale beat is written as
eight 32-bit words, so it holds the port for eight cycles, and the query-scale beat takes one
cycle. A block therefore occupies the port for 160 cycles and a group's query for 129 cycles, both
well inside the 308 cycles of a block on the stream. These are the port's write times. Its two-entry
input FIFO can take beats up to two ahead of them. ``s_load_tready`` is also low while the buffer
that a beat goes to is busy (see `Shared buffers`_), so it can drop at any beat.

Order errors
~~~~~~~~~~~~

Each accepted beat is checked against the order above: its kind, and the places of group start,
group end and TLAST. The first beat that does not match sets ``ERROR.LOAD``. What follows depends
on the beat:

- A beat that starts a group (kind 0 with ``s_load_tuser[3]``) begins a new group. The group that it
  interrupts is dropped.
- Any other beat is dropped, and so is every following beat until one that starts a group.

Dropped beats are still accepted, so the sender never stalls on them. Beats that the port drops
while it waits for a group start, after a core reset or an order error, do not set ``ERROR.LOAD``. A
group start that carries group end or TLAST still sets it and begins its group. Blocks of the
dropped group that were complete before the error stay in the buffers. If the error comes before
the dropped group's first block is complete, nothing of that group reaches the tiles and later
groups are not affected. Otherwise its complete blocks are streamed, no results come out for it,
the results of the next group are undefined, and later groups are not affected. The host should apply a core reset after it sees ``ERROR.LOAD``.

Result port
-----------

The result port is an AXI4-Stream master. ``m_result_tvalid`` stays high with ``m_result_tdata``
and ``m_result_tlast`` unchanged until ``m_result_tready`` is sampled high. Every group gives 64
beats in row-major order:

============== =================================================================
beat           content
============== =================================================================
8r+k           query row *r*, dimensions 8k to 8k+7, dimension 8k+i in bits 16i+15 to 16i
63             also ``m_result_tlast``
============== =================================================================

For example, beat 13 holds row 1, dimensions 40 to 47. Groups come out in load order. With
``m_result_tready`` held high a beat comes every four cycles, because each beat is four reads of the
results SRAM, so a group takes 256 cycles to read out. A beat that waited for ``m_result_tready`` can
be followed by the next one in the next cycle.

The results buffer holds one group. The tiles drain a group into it over 256 cycles, starting
about 35 cycles after the group's last value beat enters the tile chain, and the first result beat
follows about 300 cycles after that beat. The sequencer holds a group's last block until the
previous group's final result beat has been accepted.

APB registers
-------------

All registers are 32 bits wide. Every transfer outside reset completes with ``apb_pready`` high in
its first access cycle. Offsets other than those below answer with ``apb_pslverr`` high and read
data 0, and a write to them changes nothing. Only the exact offsets are mapped, so 0x001 is
unmapped as well. A write to a read-only register is ignored and answers without an error. Read
data of a write transfer is 0. Fields are in byte 0, so a write takes effect only if
``apb_pstrb[0]`` is set. Bits not listed read as 0.

====== ======= ====== ============ ==========================================================================
offset name    access reset        fields
====== ======= ====== ============ ==========================================================================
0x000  CTRL    RW     0x0000_0000  bit 0 ENABLE: groups may start
0x004  STATUS  RO     see below    bit 0 CORE_RESET: the core is in reset. Bit 1 BUSY: a group is in the
                                   cluster
0x008  GROUPS  RO     0x0000_0000  bits 15:0 groups whose last result beat was accepted, modulo 2^16
0x00C  ERROR   RW1C   0x0000_0000  bit 0 LOAD: a load order error was seen. Writing 1 clears it.
                                   Revision 2 only: bit 1 NAN, a result row of NaN was sent. Writing 1
                                   clears it
0x010  ID      RO     see below    bits 7:0 revision, bits 15:8 LANES, bits 31:16 0x4154
====== ======= ====== ============ ==========================================================================

Two revisions of the register map exist. Revision 1 is the 1.0 GHz grade and the first release of
the 1.2 GHz grade. Revision 2 is a metal-only change of the 1.2 GHz grade that adds ``ERROR.NAN``.

======== ============== ====================== ===============
revision ID, 16 lanes   ERROR fields           ID, 8 lanes
======== ============== ====================== ===============
1        0x4154_1001    bit 0 LOAD             0x4154_0801
2        0x4154_1002    bit 0 LOAD, bit 1 NAN  0x4154_0802
======== ============== ====================== ===============

``ERROR.NAN`` is set by an accepted result beat whose first value is the BF16 NaN that a NaN row
drains as: ``m_result_tvalid`` and ``m_result_tready`` high and ``m_result_tdata[15:0]`` equal to
0x7FC0 in all 16 bits. A NaN row gives eight such beats and a finite row none. An infinity (0x7F80
or 0xFF80) is not a NaN row and does not set the bit. The bit is set within eight ``pclk`` cycles of
that beat, as ``ERROR.LOAD`` is after an order error. Because the event is taken at the port, the
bit belongs to results that the host has already received. The next group may already be draining
into the results buffer, but its rows do not count until they are sent.

A write to ERROR with ``apb_pstrb[0]`` set clears ``NAN`` if ``apb_pwdata[1]`` is 1 and ``LOAD``
if ``apb_pwdata[0]`` is 1. The clear takes effect at the ``pclk`` edge that ends the write's access
phase. Outside resets, a NaN beat is never dropped on its way to the register. It reaches ``NAN``
with one of the status rounds described below, at a ``pclk`` edge after the beat. If that edge
comes before the clear's edge, the clear removes the beat. If it is the clear's own edge or a later
one, ``NAN`` is set after the clear, because an event wins over a clear in the same ``pclk`` cycle.
Which round carries a beat depends on the phase of the handshake, which cannot be seen at the ports.
Counted from the ``pclk`` edge at which the clear's access phase begins, a NaN beat therefore has
these outcomes:

============================================= =============================================
NaN beat accepted                             ``NAN`` after the clear
============================================= =============================================
eight or more ``pclk`` cycles before the edge 0, the clear removes it
less than eight ``pclk`` cycles before it     0 or 1, the order is free
after the edge                                1
============================================= =============================================

A beat that the clear removes is lost to a host that read ERROR before the beat reached it.

A host that wants the flag of each group reads ERROR once GROUPS counts the group and then writes
0x2 to ERROR. GROUPS and ``NAN`` are updated by the same status rounds, and no round counts a group
before it has carried every NaN beat of that group, so once GROUPS counts a group, ``NAN`` holds all
of its NaN rows. The read and the clear must both begin their access phases before the next
group's first result beat is accepted. Otherwise NaN beats of the next group can be read as the last
group's, or be cleared before the host sees them. The sequencer starts the next group's last block
only after the previous group's final result beat has been accepted, and that block's 308 cycles on
the stream and its drain of 64 beats, 4 cycles apart, come before the next group's first result
beat. A host thus has at least 560 ``clk_core`` cycles from a group's final result beat (about
467 ns, or 46 ``pclk`` cycles, at 1.2 GHz), of which GROUPS takes up to eight ``pclk`` cycles. If
the host is later than this, ``NAN`` may include beats of the next group and the clear may remove
them, so the host then has to check that group's results itself.

``ENABLE`` is sampled when the sequencer starts a group, which is when it begins to send the
group's query to the tiles. A group that has started runs to its end whatever ``ENABLE`` does
later, and no group starts while ``ENABLE`` is 0. A write to ``CTRL`` reaches the core within three
``clk_core`` cycles.

``BUSY`` is 1 from the first beat of a group at the load port until the group's final result beat
is accepted, and while any block or query of it is held in the buffers. A dropped group counts only
while complete blocks of it are held or streamed. Both STATUS bits read 0
when the cluster is idle out of reset.

STATUS, GROUPS, ``ERROR.LOAD`` and ``ERROR.NAN`` come from the core through a request and acknowledge handshake
that repeats every three or four ``pclk`` cycles. A change in the core shows in the registers within
eight ``pclk`` cycles. Across an APB reset it shows within eleven ``pclk`` cycles after the reset is
released, and which of the rounds around the reset the registers keep is not fixed. ``CORE_RESET`` passes a two-flop
synchronizer instead and shows within three ``pclk`` cycles after the core logic is reset (edge 4 of
the table in `Resets`_).

Resets
------

``core_rst_n`` resets the core domain: the load port, the buffers' state, the sequencer, the tiles,
the drain collector and the result port. ``presetn`` resets the APB registers. Either can be applied
alone and at any time. Both clocks must run while a reset is applied. Either clock may stop outside
reset. A change in the core while ``pclk`` is stopped shows in the registers within eleven ``pclk``
cycles after ``pclk`` runs again. Each reset must stay low for
at least four cycles of its own clock, and ``core_rst_n`` also for at least four ``pclk`` cycles,
so that STATUS and GROUPS follow it.

Both the assertion and the release of a reset pass a two-flop synchronizer, and a port's handshake
output drops one edge before the logic behind it is reset. Counting the rising edges of the port's
clock from the one after the reset input falls:

======= ===================================================================================
edge    what happens
======= ===================================================================================
1, 2    the synchronizer takes the reset. Handshakes complete as usual
3       ``s_load_tready`` and ``m_result_tvalid`` (or ``apb_pready``) drop. A transfer can
        still complete on this edge, and the logic behind the port sees it
4       the logic is reset. No transfer completes from this edge until after release
======= ===================================================================================

After release, the logic leaves reset on the third edge and ``s_load_tready`` rises on the fourth.
The first beat is taken on the fifth edge at the earliest. The APB port behaves alike: a transfer
started in the first ``pclk`` cycle after release sees ``apb_pready`` rise on the fourth edge and
then completes normally. With ``test_mode`` at 1 the synchronizers are bypassed, so every edge of
the table comes two edges earlier, and so does every edge after release.

Core reset alone
~~~~~~~~~~~~~~~~

Every group in the cluster is lost, and so are the beats that the load port took before the
reset. After release the load port drops beats until one that starts a group. A beat that the
sender held across the reset is therefore taken and dropped, unless it starts a group, in which
case the group begins with it. A result beat waiting at the port is withdrawn (``m_result_tvalid``
falls on edge 3) and is not sent again.

The APB registers keep their values, except that GROUPS reads 0 once ``CORE_RESET`` reads 1 and
stays 0 until a group completes after release. ``ERROR.LOAD`` and ``ERROR.NAN`` are kept, but an
order error or a NaN result beat in the last eight ``pclk`` cycles before ``core_rst_n`` falls, or on
edges 1 to 3 after it, may not reach them. APB transfers complete as usual during a core reset.

APB reset alone
~~~~~~~~~~~~~~~

CTRL and ERROR return to 0. GROUPS keeps its value, and STATUS is refreshed after release. The core
keeps running: a group that has started completes and its results come out, and the next group
waits until ``ENABLE`` is set again. A transfer in progress when ``apb_pready`` drops completes once
the reset is over, and a write then takes effect.

The core keeps taking order errors and NaN result beats while the APB side is in reset. Their
outcome in ERROR is:

=============================================== ============================================
order error or NaN result beat                  outcome
=============================================== ============================================
more than eight ``pclk`` cycles before          cleared with ERROR
``presetn`` falls
in the eight ``pclk`` cycles before it falls,   sets its bit or not, the order is free
while it is low, or in the eight cycles after
it rises
later                                           sets its bit within eight ``pclk`` cycles
=============================================== ============================================

Shared buffers
--------------

Several agents meet on the buffers and registers. The outcome of each case is fixed, or the table
says where the order is free:

======================================================= =====================================================
case                                                    outcome
======================================================= =====================================================
load port and sequencer on one key/value buffer         The sequencer wins. The load port does not write a
                                                        buffer during the key and value phases of a block that
                                                        is being streamed from it, and may write it in the gap
load port and a block slot that is not yet streamed     The load port waits until the sequencer has read the
                                                        slot's last value beat
load port and sequencer on the query staging            The sequencer wins. The load port does not write the
                                                        staging while a query is being sent (136 cycles)
load port and a query set that is not yet sent          The load port waits until the set has been sent
a group's last block and a reserved results buffer      The block waits until the previous group's final
                                                        result beat is accepted
drain and result read-out                               Never meet, because of the reservation above
a load order error and a clear of ERROR.LOAD in the     ``ERROR.LOAD`` stays set
same ``pclk`` cycle
a NaN result event and a clear of ERROR.NAN in the      ``ERROR.NAN`` stays set (revision 2). At the ports
same ``pclk`` cycle                                     the order is free for a NaN beat accepted less than
                                                        eight ``pclk`` cycles before the clear's access phase
                                                        (see `APB registers`_)
an APB write to CTRL and a group start                  The group starts if the core saw ``ENABLE`` at 1
======================================================= =====================================================

The load port holds key and value data for four blocks, in the order A0, B0, A1, B1 of the two
buffers A and B, and two query sets. Its two-entry input FIFO takes up to two beats more, which wait
there until their buffer is free. While the sequencer streams a block from buffer A, the load
port fills buffer B freely, so a full-rate sender keeps it fed.

Throughput
----------

With 16 lanes the sequencer sends one block every 308 cycles (4096/16 + 52) as long as blocks are
loaded in time. The next group's query goes to the tiles during the current group's last block, so
group boundaries cost nothing, and the first group after idle waits 136 cycles for its query. With
the result port ready and the load port fed at full rate, groups of three or more blocks run at
308 cycles a block. A group of one or two blocks, or a stalled result port, makes the sequencer wait
before a last block for the previous group's results to be read. With 8 lanes a block takes 564
cycles.
