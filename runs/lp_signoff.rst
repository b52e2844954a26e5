Sign-off of the power-recovery revision
=======================================

The whole sign-off of the revision's top, ``signoff run -j 8 signoff/attn_cluster_lp.toml --record``,
on the kept layout of "First placement of the power-recovery revision", with the released 1.0 GHz tile
(``build/attn_tile``) as its macro and that tile's own sign-off under ``build/signoff``. It took 21
minutes on 15 cores beside other runs and ended in ``SIGNOFF PASS attn_cluster_lp: 30 passed; not
applicable: frozen, antenna, rebuilt, record``, with its figures written to ``runs/signoff.csv``. The
project's own checks then ran on its final files (``make checks check-scan-top check-selftest
check-scan-clock-selftest`` and ``make check-flat check-flat-selftest FLAT_STAGE=final``, each with
``DERIVATIVE=lp`` and the final netlists and DEFs), and every one of them and its self-test passed once
the power breakdown's self-test was mended (below). Release 1.0's top, signed off again in the same
session with a hand-off byte for byte the run record "Release 1.0"'s, stands beside it. Figures through
the SRAMs rest on their typical-only views and are estimates.

Sign-off
--------

=========================================== ======================== ===========================
figure                                      release 1.0              revision
=========================================== ======================== ===========================
setup, func at SS                           +89.1 ps                 +42.6 ps (a gate's enable)
setup, shift (the lockup latches borrow)    0 ps                     0 ps
hold, FF                                    +10.1 ps                 +9.8 ps
mean clock arrival at the top's registers   525.7 / 379.8 / 296.7 ps 524.5 / 379.2 / 296.6 ps
(SS / TT / FF)
port registers from the mean arrival, SS    43.0 ps (limit 50)       35.0 ps (limit 50)
worst clock slew at a clock pin, TT         --                       23.9 ps (limit 60)
static IR drop of the top                   1.238%                   0.820%
power on the workload at TT                 91.86 mW                 73.96 mW
energy of one block (goal: at most 24.0)    28.29 nJ                 22.78 nJ
placed cells and cell area of the top       10,988, 1,726.6 um2      11,217, 1,770.6 um2
wire                                        236,552 um               237,144 um
DRC                                         0 on 188 of 940 windows  0 on 188 of 940 windows
bench, coverage                             12 runs, lines 95.9%     12 runs, lines 95.9%,
                                                                     branches 96.2%
mutants                                     27 of 30, 16 of 20       27 of 30, 16 of 20
=========================================== ======================== ===========================

Every run of the locked bench passed on the revision's RTL (``bench``, 16 items) and on its synthesized
and final netlists (``gatesim``, 24 items), with release 1.0's beats cycle for cycle (308 cycles a
block, throughput 52). The seven surviving mutants are release 1.0's, at the same lines. One of them,
``write_enable_q`` stuck at 1 in the result SRAM's wrapper, is a read-timing fault: the project's
read-timing checker fails on it in all twelve runs (``make check-read-timing-selftest-lp``), but
sign-off's mutant runs simulate the flattened RTL without the checker. Sign-off's ``faults`` check
planted ``read_scale_fresh`` stuck at 1 in a copy of the project, on which the bench alone passes, and
``make check-read-timing-lp`` failed there with ``took a fresh scale word from``.

Power by kind
-------------

``make report-power-lp``, from each run's ``power/instances.tsv`` and, for the load window, the flat
idle-power check's load-window log (``build/flat`` and ``build/flat_lp``):

================================== ===================== =====================
part                               release 1.0           revision
================================== ===================== =====================
tiles (8 x 4.644 mW)               37.150 mW             37.150 mW
SRAM stated power (8 macros)       28.000 mW             28.000 mW
SRAM clock and input pins          21.687 mW             3.871 mW
SRAM leakage                       1.031 mW              1.031 mW
top clock tree and gates           1.554 mW              1.441 mW
top registers                      1.582 mW              1.609 mW
top logic and the rest             0.858 mW              0.860 mW
total, whole workload run          91.862 mW, 28.29 nJ   73.962 mW, 22.78 nJ
load window (2,978.5 to            106.388 mW, 32.77 nJ  89.402 mW, 27.54 nJ
4,826.5 ns), a block
================================== ===================== =====================

The SRAM pins fall by 17.8 mW and the top's clock tree by 0.1 mW (the eight SRAM buffers now switch
only behind open gates, and the eight ICGx1 clock pins switch in every cycle). The launch flops of
write data, address and enables still run in every cycle, since the kit's only clock gate serves
rising-edge flops, and the registers' 1.6 mW holds them. The load window holds both buffers' traffic
and the drain, so a block there costs more than the run's mean; the window's figure counts the
standard cells of top and tiles, the SRAMs' Liberty power in the window and their stated power.

Own checks on the final files
-----------------------------

================================================ ===================================================
check                                            result
================================================ ===================================================
flat timing, SS / FF                             +30.5 ps / +9.8 ps (tile links +476.4 / +81.0 ps)
clock tree, macro pins as sinks (SS / TT / FF)   insertion 526.6 / 388.6 / 309.5 ps, skew 44.4 /
                                                 34.3 / 30.9 ps
mean arrival against release 1.0 (SS / TT / FF)  -1.2 / -0.6 / -0.1 ps
static drop, tile and top                        0.068% + 0.820% = 0.889% (at most 1.31%)
idle power                                       5.26% of load (release 1.0: 5.46%)
SLVT, hold buffers                               0% of cells, 7.08% of the top's cell area
scan                                             35 chains, 57,971 flops of the cluster on chains,
                                                 0 errors in the shift; 116 clock gates of the top,
                                                 the eight SRAM gates among them, joined to scan_en
four-state reset                                 0 unknown in 1,915 samples, RTL and final netlist
SRAM clock edges per block                       832.0, equal to the chip-enable cycles of each SRAM
                                                 (release 1.0: 4,759.3 edges for the same 832)
read-timing checker                              12 of 12 runs on the revision and on release 1.0's
                                                 RTL
tile links, channels, LEF                        no top cell on a tile link; LEF byte for byte
                                                 release 1.0's (561 pins)
================================================ ===================================================

What failed on the way
----------------------

- The first whole run listed the read-timing checker among the design file's bench files. Sign-off's
  ``design`` check failed on ``bench/inside``: a ``bind`` in a bench file counts as reaching inside the
  design. The checker left the bench files and became the project's own check, and the fault above
  carries it into sign-off.
- The power breakdown's self-test first removed every SRAM row, so the breakdown stopped on "no SRAM"
  before the sum it was meant to test; it now removes one SRAM's row and fails on the sum.

Not checked here: DRC beyond the default draw of 188 windows, and the SRAMs' insides, which are black
boxes in the GDS.
