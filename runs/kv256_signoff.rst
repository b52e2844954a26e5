Sign-off of the 256x256 derivative
==================================

The whole sign-off of the derivative's top, ``signoff run -j 8 signoff/attn_cluster_kv256.toml --record``,
on the layout of the kept run of "First placement of the 256x256 derivative", with the released 1.0 GHz
tile (``build/attn_tile``) as its macro and that tile's own release sign-off under ``build/signoff``. It
took 14 minutes on 15 cores and ended in ``SIGNOFF PASS attn_cluster_kv256: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record``, with its figures written to ``runs/signoff.csv``. The
project's own checks then ran on its final files (``make checks check-scan-top check-selftest
check-scan-clock-selftest`` and ``make check-flat check-flat-selftest FLAT_STAGE=final``, each with
``DERIVATIVE=kv256`` and the final netlists and DEFs), and every one of them and its self-test passed.
Release 1.0's top (run record "Release 1.0") stands beside it. Figures through the SRAMs rest on their
typical-only views and are estimates.

Sign-off
--------

=========================================== ======================== ===========================
figure                                      release 1.0              derivative
=========================================== ======================== ===========================
setup, func at SS                           +89.1 ps                 +80.7 ps
setup, shift (the lockup latches borrow)    0 ps                     0 ps
hold, FF                                    +10.1 ps                 +10.8 ps
mean clock arrival at the top's registers   525.7 / 379.8 / 296.7 ps 525.5 / 381.3 / 299.4 ps
(SS / TT / FF)
port registers from the mean arrival        43.0 ps (limit 50)       49.0 ps (limit 50)
static IR drop of the top                   1.238%                   1.094%
power on the workload at TT                 91.86 mW                 86.54 mW
placed cells and cell area of the top       10,988, 1,726.6 um2      11,786, 1,935.7 um2
wire                                        236,552 um               245,055 um
DRC                                         0 on 188 of 940 windows  0 on 188 of 940 windows
bench, coverage                             12 runs, lines 95.9%     12 runs, lines 95.9%,
                                                                     branches 96.2%
mutants                                     27 of 30, 16 of 20       26 of 30, 16 of 20
=========================================== ======================== ===========================

Every run of the locked bench passed on the derivative's RTL (``bench``, 16 items) and on its final
netlist (``gatesim``, 24 items), with the stream beats of release 1.0 cycle for cycle (308 cycles a block,
throughput 52). ``equiv`` proved the final netlist against the derivative's RTL. The SRAM derate of the
derivative's SDCs was read on both modes (``sdc`` 21, ``constrained`` 19 and ``exceptions`` 3 items), and
``macros`` (15 items) and ``grid`` (7) took the two fakeram7_256x256 with their 10 mW for IR. The power
falls by 5.3 mW against release 1.0. The macros' share of it falls by 5.7 mW (87.87 to 82.21 mW), and
with the same tiles on the same workload that is the SRAMs' Liberty, which charges every clock edge of a
macro whatever its chip enable does. The accesses themselves are counted below.

The port registers stand 49.0 ps from the mean arrival, within the 50 ps (5% of the period) that the
port budgets allow, and 6.0 ps further out than release 1.0's. The top's tree now reaches the
high-half registers and the launch flops in the buffer strip, beside its released sinks.

Mutants
-------

Eight of the 50 drawn mutants survive. Seven are release 1.0's top survivors at the same lines and
instances (``tb/README.rst``, "Weaknesses"). The eighth, ``'!read_half' stuck at 1`` in
``u_buffer_a.read_low``, reads the SRAM on the high-half beat as well and changes nothing that reaches a
port. It is the fault of finding 22: ``make check-kv-enables-kv256`` counts the chip-enable cycles with a
probe bound beside the unchanged bench and fails on it (its self-test).

Own checks
----------

============================================== ==============================================================
check                                          result
============================================== ==============================================================
flat timing across the top and the 8 tiles     setup +30.5 ps at SS, hold +10.8 ps at FF; links +474.4 and
                                               +81.0 ps
clock insertion and skew, every register and   531.5 / 393.8 / 314.4 ps, skew 41.3 / 31.5 / 31.7 ps at SS,
SRAM                                           TT, FF
energy, arrival and drop                       26.65 nJ a block (86.54 mW, 308 ns); arrival as above;
(``check-grade-figures``)                      tile 0.068% and top 1.094%, 1.162% together
idle power against full load                   5.48% (3.06 mW idle, 55.97 mW under load, TT)
cell mix                                       SLVT 0%, hold buffers 6.44% of the top's cell area
scan                                           35 chains, 58,208 flops, 11,442 bits shifted with no error;
                                               chains 32 and 33 1,358 flops each (release 1.0: 1,227 and
                                               1,228); ``pclk`` alone shifts chain 34 and ``clk_core``
                                               alone the other 34; the four reset synchronizer flops off
                                               the chains by design
control outputs after reset                    no X in 1,915 samples, on the RTL and the final netlists
tile-to-tile nets                              no top cell on 2,135 link bits
LEF abstract                                   outline and 561 pins equal release 1.0's
column                                         die, 561 ports, tiles and 256x32 SRAMs as release 1.0's;
                                               both 256x256 on the grid, facing east
K/V chip-enable cycles a block (workload)      128 reads and 128 writes, against the pair's 256 and 256:
                                               32,768 bits read and 32,768 written in both
spare cells                                    230 cells in 23 groups, 27.8 um2, 1.44% of the top's
                                               1,935.7 um2
============================================== ==============================================================
