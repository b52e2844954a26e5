Sign-off of the 1.2 GHz grade
=============================

Whole runs of the sign-off command on the layouts of "Layout of the 1.2 GHz grade", each with
``--record``, the tile first (``make signoff-tile GRADE=1200 SIGNOFF_FLAGS=--record``, then
``signoff run signoff/attn_cluster_1200.toml --record``), followed by the project's own checks and the
flat checks on the final files (``GRADE=1200``, ``FLAT_STAGE=final``).

The tile's first whole run failed only ``electrical``, on the ``scan_en`` net that the layout record
describes. The top's first whole run passed on the first power grid of the layout record (setup +45.0 ps,
static drop 1.22%). The top was then built again with the stronger SRAM grid and the shift mode's
crossings bounded by the grade's period (which the first run had recorded at 1.833 ns for the two
modes), and run again. The figures below are of these last runs::

  SIGNOFF PASS attn_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS attn_cluster_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the figures; they are the grade's rows of
``runs/signoff.csv``.

Figures
-------

================================ ===================================== =====================================
figure                           tile                                  top
================================ ===================================== =====================================
setup, func                      +17.0 ps (SS)                         +44.4 ps (SS)
worst setup, all modes           +17.0 ps                              0 ps (shift, latch borrowing on
                                                                       ``scan_in[32]`` and ``[33]``, as in
                                                                       the 1.0 GHz grade)
worst hold, all modes, corners   +1.8 ps (FF)                          +8.5 ps (FF)
mean clock arrival, clk_core     197.9 / 146.3 / 117.1 ps              517.6 / 375.1 / 294.6 ps
(SS / TT / FF)
port registers from the mean     9.7 ps                                32.8 ps at SS (at most 41.65)
static drop                      0.106% (0.74 mV)                      1.208% (8.46 mV, VSS at the Q
                                                                       staging SRAM)
die area, goal                   8,230.1 um2, at most 8,231            88,037.1 um2, at most 88,040
power (TT, workload)             5.89 mW                               113.0 mW, tiles and SRAMs included
coverage, lines and branches     94.1%, 94.2%                          95.9%, 96.2%
mutants, all and control         26 of 30, 17 of 20                    27 of 30, 16 of 20
DRC beyond stock rules           0 on 36 of 100 windows                0 on 188 of 940 windows
================================ ===================================== =====================================

The mutant draws are those of the 1.0 GHz grade, since both grades have the same RTL, and the same
fourteen mutants survive (``tb/README.rst``).

Own checks
----------

================================ ==============================================================
check                            result
================================ ==============================================================
flat timing                      setup +33.1 ps at SS, hold +4.4 ps at FF, no negative slack;
                                 tile-to-tile links +307.0 ps and +81.7 ps
flat clock                       insertion 526.9 / 389.2 / 310.8 ps, skew 42.2 / 33.9 / 31.8 ps
                                 at SS / TT / FF (at most 595 and 83 ps)
idle power                       4.10 mW idle against 71.23 mW under load, 5.76%
energy of one block              28.98 nJ (113.0 mW for 308 cycles of 0.833 ns), at most 31.13
mean clock arrival               8.1, 4.7 and 2.1 ps earlier than release 1.0 at SS, TT, FF
static drop, tile and top        1.314% against release 1.0's 1.31%: FAIL
cell mix                         SLVT 9.94% (tile) and 11.54% (top), hold buffers 4.41% and
                                 5.01%
tile utilization                 65.6% of the released 88.56 um core, at most 70%
LEF abstracts                    both grades' tile and cluster LEFs equal pin for pin (626 and
                                 561 pins)
scan                             35 chains, 58,483 flops on chains, 11,727 bits shifted, no error;
                                 the spare flops are on the chains
four-state reset                 0 unknown in 1,915 samples, RTL and final netlists
tile links                       no top cell on 2,135 link bits
channels                         9.94 um, east margin 9.99 um
================================ ==============================================================

The static drop of the two levels misses the released figure by 0.004%, and the release's own figures
(1.237% and 0.068%) by 0.009%. The grid trials of the layout record show why: the top's drop falls
little once its M5 straps are wider than about 0.2 um, wider straps in the column beside the denser SRAM
grid leave the router thousands of violations, and the M6 and M7 straps above, which carry the rest,
are the cluster's supply pins. The tile's own drop rose from 0.068% to 0.106% with its power (4.64 to
5.89 mW), and its M5 straps are its supply pins as well. The miss stands in ``signoff/pending``.

The 1.0 GHz grade on the changed sources
----------------------------------------

The SDC, the Makefile and the flow scripts changed for the grade, so the 1.0 GHz grade was rebuilt from
them (``make gds-top final-tile views-tile``) and signed off again with ``--record``, the tile first::

  SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS attn_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures left the 1.0 GHz grade's rows of ``runs/signoff.csv`` as they were. The synthesized
and final netlists, the SPEF, the GDS of both levels and all 15 hand-off views (``make handoff``) are
byte for byte those of release 1.0, whose checksums the run record "Release 1.0" gives.

Hand-off
--------

``make handoff GRADE=1200`` compared both LEF abstracts with the 1.0 GHz grade's (outline, 626 tile pins and
561 cluster pins, every signal and supply shape equal) and wrote the grade's 17 views, the two spare-cell
lists among them, into ``build/handoff_1200``:

.. code-block:: text

   2f06c5c5a4f7e44b66c2b429dd65d912b700691791c03f6ecdb47d2217e537b4  attn_tile.lef
   16881074b56527ad4f02585bd47eea8e25fb988e4e7ec5d9273b911b2cf33866  attn_tile_ss.lib
   d5ed4e72e23f0ac3343074432288efd6df8d2e407bd012291d898c0e6d885964  attn_tile_tt.lib
   9f484df84fc618aadf38acab9598c312424ff3aa999bea2578b57efe9d2901ee  attn_tile_ff.lib
   869262c69a98429d637be1bbe62a577eeb9963fcd178dd3a4ff67ddeeaef6669  attn_tile.v
   c5b5427526b5489f16438eb836cad2c999dbfef0815c433729e030f1dfb1672d  attn_tile.spef
   d4a376ba5b287bbc3388ce3a8bdf52fe613b6e93a033609ec094ca7b8df661ae  attn_tile.gds
   23f118666884e6b6d58897d6309e45a9a25a9b10eadfb42b0bf5685d5c0b9432  attn_cluster.gds
   cf88b19cae6a2d14ce5a3004ea8777cc9582643557c9eba6c9bef29b956d9aae  attn_cluster.v
   cb2e240de6fc8623e1082e7ba9116837de82c26d1078588ea8f2397b49ab0c9b  attn_cluster.spef
   5e5c1bb977bb5c00d2809354dfa1eaa2e1a0610a29043948b6a7bb240639487c  attn_cluster_func.sdc
   a80dc0ca8e165396548f81cf61d1073eb526e9ba4ae582120ccfa04f735990cb  attn_cluster_shift.sdc
   ab934ca19c6ff436039812da385f4c8f6b4f9cb195c54766ff01b88d4c0332da  attn_cluster.lef
   88b5676e6029d9ab3007870b3adac0975ee95916dd08e8d06e8332a7bdfc6e6c  attn_cluster_ss.lib
   c527d7b0995f5b4bb04b7d08a6643666a94d8c0380c7113a40f25b7d220eb115  attn_cluster_ff.lib
   f55c0e379c87e196291d1c809d20fe611a91fee30d4f6a036633ed5574829749  attn_tile_spares.txt
   525297fe8f5df535e7900b822940b09e8f37abb6c733f8f04eff0712a3a48344  attn_cluster_spares.txt
