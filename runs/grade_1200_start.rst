Where the 1.2 GHz grade starts
==============================

The released RTL, synthesized and placed at 0.833 ns with the released flow settings, at both levels:
``make place-tile GRADE=1200`` and ``make place-top GRADE=1200`` with ``VT_FLAVORS="R L"`` (the released
threshold voltages) into folders of their own, at SS with scan flops, clock gates, 5% OCV and 30 ps of
setup uncertainty. The tile kept the released core (88.56 um), and the top took the released tile's
views, so its figures at the tile pins are estimates. Clocks are ideal before the tree. The tables come
from ``make report-units-tile`` and ``make report-units-top`` (``flow/unit_paths.tcl``) on each placed
database: for each pair of units, the number of endpoints within a quarter of the period, the worst
slack, the cells on the worst path (logic depth) and the period that path needs. A path into a falling-
edge register has half the period, so it needs twice its delay.

Tile
----

Synthesis at 0.833 ns gave 4,059.3 um2 of cells, 4 um2 less than at 1.0 ns, and the tile placed at
58.2% with the released outline. No endpoint missed before repair, and the worst slack after it is
+2.6 ps.

=========================== ========= ======== ===== ====== ===============================================
units                       endpoints slack    depth needs  worst path
=========================== ========= ======== ===== ====== ===============================================
dot unit                    296       +2.6 ps  11    830 ps ``product_shift[70]`` to the adder tree's row 2
stream register to dot unit 83        +5.3 ps  9     828 ps ``out_data[123]`` to ``product_value[125]``
score path to softmax       51        +5.9 ps  16    827 ps ``running_max[20]`` to the exp2 subtract
score path                  69        +10.2 ps 18    823 ps the FP32 add of the two block results
update                      135       +11.4 ps 14    822 ps the accumulator's FP32 add
softmax                     351       +16.2 ps 16    817 ps issue register to the exp2 subtract
softmax to update           24        +17.3 ps 19    816 ps ``rescale[2]`` to the FP32 multiply
divider                     57        +18.2 ps 16    815 ps divisor fraction to the compare
stream register to ports    177       +21.5 ps 1     812 ps ``out_data[5]`` to ``stream_out_data[5]``
update to divider           13        +31.0 ps 16    802 ps running sum to the divisor multiples
drain register to ports     129       +43.7 ps 1     789 ps ``out_data[115]`` to ``drain_out_data[115]``
=========================== ========= ======== ===== ====== ===============================================

Every unit fits the period with a few picoseconds to spare at placement, and none needs more than
830 ps. The released tile met 1.0 ns with 17.4 ps at placement and lost about 6 ps to the tree and the
routes. At 0.833 ns the same losses would leave the dot unit and the exp2 subtract a few picoseconds
short, which sizing and SLVT on the worst paths can recover. The port paths (one cell behind the
register) keep the 270 ps that the tile's budget gives each side and are not in question.

Top
---

The top placed with 8,825 cells and a worst slack of -6.6 ps (TNS -37.5 ps).

=========================== ========= ======== ===== ====== ==================================================
units                       endpoints slack    depth needs  worst path
=========================== ========= ======== ===== ====== ==================================================
load port to K/V buffer A   297       -6.6 ps  9     846 ps ``read_pointer`` to a falling-edge write-data flop
load port to Q staging      34        -2.0 ps  10    837 ps ``word[1]`` to a falling-edge write-data flop
load port to K/V buffer B   296       -2.0 ps  10    837 ps ``word[1]`` to the scale buffer's write data
collector to results SRAM   38        +0.5 ps  6     832 ps ``row[0]`` to a falling-edge write-data flop
K/V buffer A (flop to SRAM) 318       +26.6 ps 2     806 ps falling-edge write enable to the macro
sequencer to K/V buffer A   19        +36.7 ps 5     760 ps ``phase[0]`` to a falling-edge address flop
load port                   14        +40.0 ps 15    793 ps ``state[2]`` to ``head_control[5]``
sequencer                   95        +41.9 ps 10    791 ps ``read_qrow[2]`` to ``stream_qdata[12]``
=========================== ========= ======== ===== ====== ==================================================

Only the paths into the SRAM wrappers' falling-edge flops miss. They have half the period (416.5 ps),
since the wrappers launch the SRAM inputs on the falling edge for hold. The worst starts at the load
port's skid-buffer pointer, which selects every one of the 256 write-data bits, so most of its delay is
the pointer's fan-out tree (seven buffers and inverters before the multiplexer).

Plan
----

- The implementation can close every path found here: SLVT on the worst paths, within the 25% cell
  budget, sizing, and the pointer's fan-out at the top. The grade's flow therefore allows SLVT in timing
  repair and leaves synthesis on RVT and LVT.
- No path needs an RTL stage at placement. The key-to-probability path (dot unit, score add, exp2
  subtract) is the nearest, and the gap's 12 cycles of margin stay available for it should the tree and
  the routes take more than the released flow lost.
- The SRAM wrappers' half-cycle paths stay as they are, since a full-cycle launch would bring back the
  hold buffers that finding 9 of the design review removed.
