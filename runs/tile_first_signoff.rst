Tile first sign-off
===================

Two whole sign-off runs were made on the routed tile (``signoff run signoff/attn_tile.toml``, 8 jobs,
about 19 minutes each). The first failed four checks, the layout and configuration were mended, and the
second passed every check.

First run
---------

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 2 of 32702 loaded nets have no or partial parasitics (unrouted or open?): _00160_, net1089
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 36 ports meet logic with no buffer or pad between: drain_in_data[10], ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 1983 crossings with no [[crossing]] entry: tile_id[2] (asynchronous) to u_query.word_count[4] (clk_core)
   ERROR power        the parasitics do not fit the layout (instance scan_out\[3\]_buffer:A not found)
   ERROR ir           (the same)
   ERROR record       runs/signoff.csv has no row for attn_tile

The two nets without parasitics were the input and output of the buffer that the scan stitching puts
ahead of ``scan_out[3]``. Its name held brackets, which the DEF carries unescaped and the timer reads as
a bus bit, so neither net matched its pins. Power and IR stopped on the same name. The scan script now
names the buffer, its net and the chain nets by chain and stage number.

The 36 ports met logic directly: most drain inputs go straight into the drain register's insertion mux,
and ``drain_in_valid``, ``stream_in_qvalid`` and some stream outputs also feed the tile's own logic.
Placement now puts a buffer on every input and output (313 and 309, ``BUFx3``) before the timing-driven
placement, and one on ``scan_en`` by name, since the functional mode holds it constant.

``tile_id`` became asynchronous for the crossing check with its new false path (see the clock tree
record). It is listed as a static crossing with its reason. The record row was written by the second run
with ``--record``.

Hold at FF was only 1.2 ps, from ``drain_in_data[57]`` into ``u_drain.out_data[57]``. A larger hold
margin in the flow was tried and dropped (hold buffers 9.4% of the cell area). With the input buffers in
place the second run reads 6.7 ps there.

Second run
----------

.. code-block:: text

   SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

========================= =============== ===============
figure                    first run       second run
========================= =============== ===============
setup slack SS            +10.4 ps        +7.4 ps
setup slack TT            +92.0 ps        +84.7 ps
setup slack FF            +132.7 ps       +126.0 ps
hold slack SS             +41.8 ps        +41.3 ps
hold slack TT             +14.9 ps        +24.7 ps
hold slack FF             +1.2 ps         +6.7 ps
mean clock arrival SS     222 ps          225 ps
mean clock arrival TT     164 ps          166 ps
mean clock arrival FF     130 ps          132 ps
clock skew                31.9 ps         20.8 ps
port skew                 13.3 ps         7.7 ps
clock slew at TT          26.3 ps         29.2 ps
router violations         0               0
DRC markers judged        0               0
cell area                 5,066 um2       5,108 um2
utilization               65.0%           65.6%
hold buffers              5.0%            4.8%
power at TT               not run         4.77 mW
static IR drop            not run         0.08% (0.58 mV)
========================= =============== ===============

The scan shift check passes on the routed netlist (1,031 bits over four chains, no error), the placed
netlist was proved equal to the RTL, and the floorplan check passes on the routed DEF.

Unchecked and weak
------------------

DRC ran the flow's deck on 36 of the die's 100 windows, and 17,421 markers in 9 rules that stock blocks
also break were not judged. LVS traced metal and vias to the cells' pins without extracting devices.
Hold at FF has 6.7 ps, while flat timing at the top reads hold inside a tile 4 to 6 ps worse, so the
flat check is where it will show first. The tree's insertion delay at SS (225 ps on average, 238 ps at
the latest register) is over the specification's 180 ps for the tile, as the clock tree record explains.
