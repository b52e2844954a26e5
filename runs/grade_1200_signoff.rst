Sign-off of the 1.2 GHz grade
=============================

Whole runs of the sign-off command on the layouts of "Layout of the 1.2 GHz grade", each with
``--record``, the tile first (``signoff run signoff/attn_tile_1200.toml --record``, then
``signoff run signoff/attn_cluster_1200.toml --record``, each into its own folder under
``build/signoff``), followed by the project's own checks and the flat checks on the final files
(``GRADE=1200``, ``FLAT_STAGE=final``).

Earlier runs
------------

The tile's first whole run failed only ``electrical``, on the ``scan_en`` net that the layout record
describes. The top's first whole run passed on the first power grid of the layout record (setup +45.0 ps,
static drop 1.22%). The top was then built again with the stronger SRAM grid and the shift mode's
crossings bounded by the grade's period (which the first run had recorded at 1.833 ns for the two
modes), and both levels passed (tile setup +17.0 ps and hold +1.8 ps, top setup +44.4 ps and hold
+8.5 ps). On those runs the drop of the two levels added up to 1.314% (tile 0.106%, top 1.208%), over
release 1.0's 1.31%, and stood in ``signoff/pending``.

The tile was then rebuilt with its clock buffers between the straps (layout record, section "Clock
buffers under the tile's straps"), the top was rebuilt on it, and both were run again. The figures below
are of these last runs::

  SIGNOFF PASS attn_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS attn_cluster_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's run took 22 minutes and the top's 44 at 8 threads. ``record`` is not applicable in a run
that writes the figures; they are the grade's rows of ``runs/signoff.csv``.

Figures
-------

================================ ===================================== =====================================
figure                           tile                                  top
================================ ===================================== =====================================
setup, func                      +18.0 ps (SS)                         +39.8 ps (SS)
worst setup, all modes           +18.0 ps                              0 ps (shift, latch borrowing on
                                                                       ``scan_in[32]`` and ``[33]``, as in
                                                                       the 1.0 GHz grade)
worst hold, all modes, corners   +10.4 ps (FF)                         +10.0 ps (FF)
mean clock arrival, clk_core     200.6 / 148.4 / 118.9 ps              521.8 / 378.2 / 296.8 ps
(SS / TT / FF)
port registers from the mean     10.4 ps                               24.7 ps in func at SS, 33.6 ps in
                                                                       shift (at most 41.65)
static drop                      0.076% (0.53 mV, VSS)                 1.207% (8.45 mV, VSS at the Q
                                                                       staging SRAM); VDD 0.98%
die area, goal                   8,230.1 um2, at most 8,231            88,037.1 um2, at most 88,040
power (TT, workload)             5.82 mW                               112.5 mW, tiles and SRAMs included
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
flat timing                      setup +19.7 ps at SS, hold +7.1 ps at FF, no negative slack;
                                 tile-to-tile links +298.0 ps and +82.8 ps
flat clock                       insertion 534.4 / 394.7 / 315.8 ps, skew 48.1 / 37.9 / 34.3 ps
                                 at SS / TT / FF (at most 595 and 83 ps)
idle power                       3.96 mW idle against 70.58 mW under load, 5.61%
energy of one block              28.86 nJ (112.5 mW for 308 cycles of 0.833 ns), at most 31.13
mean clock arrival               3.9 and 1.6 ps earlier than release 1.0 at SS and TT, 0.1 ps
                                 later at FF
static drop, tile and top        1.282% against release 1.0's 1.31%
cell mix                         SLVT 7.24% (tile) and 12.30% (top), hold buffers 4.53% and
                                 5.10%
tile utilization                 65.5% of the released 88.56 um core, at most 70%
spare cells                      tile 640 cells in 64 groups, 1.51%; top 240 cells in 24 groups,
                                 1.49% of the standard-cell area
LEF abstracts                    see "Hand-off" below
scan                             35 chains, 58,483 flops on chains, 11,727 bits shifted, no error;
                                 the spare flops are on the chains
four-state reset                 0 unknown in 1,915 samples, RTL and final netlists
tile links                       no top cell on 2,135 link bits
================================ ==============================================================

Every check above passed (``make checks check-scan-top check-selftest GRADE=1200`` with the final
netlists and DEFs, the self-tests of these checks among them, and ``make check-flat GRADE=1200
FLAT_STAGE=final``; the flat checks' self-tests were left to the release run). The channels between tiles (9.94 um,
east margin 9.99 um) come from the top's floorplan, which did not change, and CI checks them.

Against the earlier runs, the tile's setup and hold rose to +18.0 and +10.4 ps, flat setup fell from
+33.1 to +19.7 ps and flat hold rose from +4.4 to +7.1 ps, and the cluster's insertion at SS rose from
526.9 to 534.4 ps. The tile's tree reaches its latest register 4.8 ps later on the routed tile (233.6
against 228.8 ps), 3.6 ps over that part's share in the clock split of "Floorplan and clocking",
which the split's margin takes.

The 1.0 GHz grade on the changed sources
----------------------------------------

The SDC, the Makefile and the flow scripts changed for the grade, so the 1.0 GHz grade was rebuilt from
them (``make gds-top final-tile views-tile``) and signed off again with ``--record``, the tile first::

  SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS attn_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures left the 1.0 GHz grade's rows of ``runs/signoff.csv`` as they were. The later
option that places the grade tile's clock buffers under its straps is off in this grade, and its tree
stage, run again on the changed script, wrote the same database (the stage after it found its input's
checksum unchanged). The synthesized and final netlists, the SPEF, the GDS of both levels and all 15
hand-off views (``make handoff``) are byte for byte those of release 1.0, whose checksums the run record
"Release 1.0" gives.

Hand-off
--------

``make handoff GRADE=1200`` compares both LEF abstracts with the 1.0 GHz grade's (outline, 626 tile pins
and 561 cluster pins, every signal and supply shape) and writes the grade's 17 views, the two spare-cell
lists among them, into ``build/handoff_1200``. On the earlier layouts it passed and wrote them; the
checksums of the views built from the layouts above are in the run record "Release 1.1".
