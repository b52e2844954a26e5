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
