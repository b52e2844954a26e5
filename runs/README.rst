Runs
====

Each run that decided something has a short record beside this table. Slack is at the slow corner (SS,
0.63 V, 100 C) unless the stage says otherwise. Before the clock tree the clocks are ideal, and hold is
shown only as a hint of the repair to come. Figures that rest on the SRAMs' typical-only views, or on the
tile's abstract views taken before routing, are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ``tile_first_synthesis.rst``
     - tile
     - synthesis, LANES 16 and 8
     - -83 (estimate)
     - -17,410
     - not timed
     - n/a
     - n/a
     - 24,922 cells, 3,977 um2 (LANES 16)
   * - ``tile_first_placement.rst``
     - tile
     - placement with scan
     - +10.7
     - 0
     - -35 (ideal clocks)
     - n/a
     - n/a
     - 26,140 cells, 4,685 um2, 58.6%
   * - ``tile_clock_tree.rst``
     - tile
     - clock tree, repair at SS and FF
     - +0.1
     - 0
     - +6.8 (FF)
     - n/a
     - n/a
     - 31,133 cells, 5,063 um2, 64.6%
   * - ``tile_route.rst``
     - tile
     - detailed route and fill
     - +3.1
     - 0
     - +7.3 (FF)
     - 0
     - 0 (router)
     - 31,474 cells, 5,108 um2, 65.1%
   * - ``tile_first_signoff.rst``, first run
     - tile
     - sign-off, 4 checks failed
     - +10.4
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 31,299 cells, 5,066 um2, 65.0%
   * - ``tile_first_signoff.rst``, second run
     - tile
     - SIGNOFF PASS
     - +7.4
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 31,477 cells, 5,108 um2, 65.6%
   * - ``top_first_placement.rst``
     - top
     - placement, tile views from its placement
     - +27.4 (estimate)
     - 0
     - -1.9 (ideal clocks)
     - n/a
     - n/a
     - 8,657 cells, die 457.1 x 185.8 um
   * - ``top_clock_tree.rst``
     - top
     - clock tree, line balanced on global routes
     - +31.4 (routed)
     - 0
     - +11.3 (FF)
     - n/a
     - n/a
     - hold buffers 6.8% of the top's cell area
   * - ``top_first_route.rst``
     - top
     - routed and streamed to GDS
     - +31.4
     - 0
     - +11.3 (FF)
     - 0
     - 0 (router)
     - 11,251 cells, 1,726 um2, die 463.2 x 190.1 um
   * - ``top_first_signoff.rst``
     - top
     - sign-off, 27 checks pass, gatesim and levels listed
     - +41.3
     - 0
     - +11.0 (FF)
     - 0
     - 0 beyond stock
     - 11,251 cells, 1,726 um2, 54.7 mW
   * - ``tile_clock_tree.rst``, second tree
     - tile
     - clock tree with OpenROAD's options, root repeat removed, to GDS
     - +8.4 (routed)
     - 0
     - +1.0 (FF)
     - 0
     - 0 (router)
     - 31,875 cells, hold buffers 5.07% (route stage)
   * - ``second_signoff.rst``, tile
     - tile
     - SIGNOFF PASS
     - +11.3
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 31,517 cells, 5,091 um2, 4.64 mW
   * - ``second_signoff.rst``, top
     - top
     - SIGNOFF PASS
     - +89.1
     - 0
     - +10.1 (FF)
     - 0
     - 0 beyond stock
     - 10,988 cells, 1,727 um2, 91.9 mW with the tiles
   * - ``release_1_0.rst``, tile
     - tile
     - SIGNOFF PASS under the release bars, clean clone
     - +11.3
     - 0
     - +2.2 (FF)
     - 0
     - 0 on 87 of 100 windows
     - 31,517 cells, 5,091 um2, 4.64 mW
   * - ``release_1_0.rst``, top
     - top
     - SIGNOFF PASS under the release bars, clean clone
     - 0 (shift, latch borrowing), +89.1 func
     - 0
     - +10.1 (FF)
     - 0
     - 0 on 529 of 940 windows
     - 10,988 cells, 88,037 um2 die, 91.9 mW
   * - ``grade_1200_start.rst``, tile
     - tile, 1.2 GHz
     - placement of the released RTL at 0.833 ns, RVT and LVT
     - +2.6
     - 0
     - n/a (ideal clocks)
     - n/a
     - n/a
     - 4,730 um2, 58.2% at the floorplan
   * - ``grade_1200_start.rst``, top
     - top, 1.2 GHz
     - placement at 0.833 ns, released tile views, before timing repair
     - -6.6
     - -37.5
     - n/a (ideal clocks)
     - n/a
     - n/a
     - 8,825 cells
   * - ``grade_1200_layout.rst``, tile
     - tile, 1.2 GHz
     - detailed route, SLVT in repair, spare cells
     - +9.5
     - 0
     - +6.6 (FF)
     - 1 track at global route
     - 0 (router)
     - 31,814 cells, 5,141 um2, 65.6%, 9.9% SLVT
   * - ``grade_1200_layout.rst``, top
     - top, 1.2 GHz
     - detailed route, M5 grid strengthened, spare cells
     - +25.8
     - 0
     - met (FF)
     - 4 tracks at global route
     - 0 (router)
     - 12,699 cells, 1,937 um2, 13.7% SLVT
   * - ``grade_1200_layout.rst``, tile, clock buffers under the straps
     - tile, 1.2 GHz
     - detailed route
     - +11.7
     - 0
     - +12.4 (FF)
     - 1 track at global route
     - 0 (router)
     - 31,900 cells, 5,130 um2, 65.4%, drop 0.076%
   * - ``grade_1200_signoff.rst``, tile
     - tile, 1.2 GHz
     - SIGNOFF PASS, with ``--record``
     - +18.0
     - 0
     - +10.4 (FF)
     - 0
     - 0 on 36 of 100 windows
     - 31,967 cells, 5,133 um2, 5.82 mW
   * - ``grade_1200_signoff.rst``, top
     - top, 1.2 GHz
     - SIGNOFF PASS, with ``--record``
     - +39.8 func, 0 in shift
     - 0
     - +10.0 (FF)
     - 0
     - 0 on 188 of 940 windows
     - 12,679 cells, 1,953 um2, 112.5 mW with the tiles
   * - ``release_1_1.rst``, tile and top, 1.0 GHz
     - tile and top
     - SIGNOFF PASS under the release bars, clean clone, both grades
     - as release 1.0
     - 0
     - as release 1.0
     - 0
     - as release 1.0
     - netlists, SPEF, GDS and views byte for byte release 1.0's
   * - ``release_1_1.rst``, tile, 1.2 GHz
     - tile, 1.2 GHz
     - SIGNOFF PASS under the release bars, clean clone
     - +18.0
     - 0
     - +10.4 (FF)
     - 0
     - 0 on 36 of 100 windows
     - 31,967 cells, 5,133 um2, 5.82 mW
   * - ``release_1_1.rst``, top, 1.2 GHz
     - top, 1.2 GHz
     - SIGNOFF PASS under the release bars, clean clone
     - 0 (shift, latch borrowing), +39.8 func
     - 0
     - +10.0 (FF)
     - 0
     - 0 on 188 of 940 windows
     - 12,679 cells, 88,037 um2 die, 112.5 mW
   * - ``grade_1200_rev2.rst``, layout
     - top, 1.2 GHz, revision 2
     - metal-only change on M2 to M4, scratch route
     - +76.3 into the held bit from ``m_result_tready``
     - 0
     - +23.4 (FF, new logic)
     - n/a
     - 0 (router)
     - 44 spares used, 88 nets rerouted, 0 cells added, moved or resized
   * - ``grade_1200_rev2.rst``, sign-off
     - top, 1.2 GHz, revision 2
     - SIGNOFF PASS, with ``--record``, ``frozen`` passing
     - +39.8 func, 0 in shift
     - 0
     - +9.8 (FF)
     - 0
     - 0 on 188 of 940 windows; with draws 1 to 5, every window the change crosses
     - 12,679 cells, 1,953 um2, 112.5 mW with the tiles
   * - ``release_1_2.rst``, both grades
     - tiles and tops, 1.0 and 1.2 GHz
     - SIGNOFF PASS under the release bars, clean clone, with revision 2
     - as release 1.1
     - 0
     - as release 1.1
     - 0
     - as release 1.1
     - netlists, SPEF, GDS and views byte for byte release 1.1's
   * - ``release_1_2.rst``, revision 2
     - top, 1.2 GHz, revision 2
     - SIGNOFF PASS under the release bars, clean clone, ``frozen`` passing
     - 0 (shift, latch borrowing), +39.8 func
     - 0
     - +9.8 (FF)
     - 0
     - 0 on 188 of 940 windows
     - 12,679 cells, 1,953 um2, 112.5 mW with the tiles
   * - ``kv256_first_placement.rst``
     - top, 256x256 derivative
     - global route, six runs; launch flops in regions kept
     - +5.3 at placement (ideal clocks); 0 after the tree's repair
     - 0
     - +11.5 (FF, global routes)
     - 1 gcell edge; 1,557 gcells at 100% or more
     - 0 (router)
     - 9,678 cells at placement, column 56.0% of 2,919.5 um2
   * - ``kv256_signoff.rst``
     - top, 256x256 derivative
     - SIGNOFF PASS, with ``--record``; own checks pass
     - +80.7 func, 0 in shift
     - 0
     - +10.8 (FF)
     - 0
     - 0 on 188 of 940 windows
     - 11,786 cells, 1,935.7 um2, 86.54 mW with the tiles
   * - ``lp_first_placement.rst``
     - top, power-recovery revision
     - routed, two runs of the tree's SRAM branches; tap and buffer searched kept
     - +50.0 at placement (ideal clocks); +16.4 after the tree (a gate's enable)
     - 0
     - +10.1 (FF, flow)
     - 1 gcell edge
     - 0 (router)
     - 9,016 cells at placement, column 57.2% of 2,639.6 um2
   * - ``lp_signoff.rst``
     - top, power-recovery revision
     - SIGNOFF PASS, with ``--record``; own checks pass
     - +42.6 func, 0 in shift
     - 0
     - +9.8 (FF)
     - 0
     - 0 on 188 of 940 windows
     - 11,217 cells, 1,770.6 um2, 73.96 mW with the tiles
   * - ``release_1_3.rst``, all six levels
     - tiles and tops, both grades, revision 2 and the 256x256 derivative
     - SIGNOFF PASS under the release bars, clean clone
     - as the levels' own runs; +80.7 func in the derivative
     - 0
     - as the levels' own runs; +10.8 (FF) in the derivative
     - 0
     - 0 on 188 of 940 windows in the derivative
     - released hand-offs byte for byte release 1.2's; the derivative's layout as in its ``--record`` run
   * - ``release_1_4.rst``, all seven levels
     - tiles and tops, both grades, revision 2, the 256x256 derivative and the power-recovery revision
     - SIGNOFF PASS under the release bars, clean clone
     - as the levels' own runs; +42.6 func in the revision
     - 0
     - as the levels' own runs; +9.8 (FF) in the revision
     - 0
     - 0 on 188 of 940 windows in the revision
     - released hand-offs byte for byte release 1.3's; the revision's as in its ``--record`` run
   * - ``release_1_5.rst``, all seven levels
     - tiles and tops, both grades, revision 2, the 256x256 derivative and the power-recovery revision,
       every top laid out again for the load port's mend
     - SIGNOFF PASS under the release bars, clean clone
     - +48.0, +34.9, +34.9, +56.7 and +28.7 func at the five tops
     - 0
     - +8.8, +10.6, +10.6, +11.8 and +9.5 (FF)
     - 0
     - 0 on 188 of 940 windows at each top; revision 2's drawn again by seed
     - tiles byte for byte release 1.4's; the tops' hand-offs new, their LEF abstracts as released
   * - ``release_1_6.rst``, all seven levels
     - the same levels rebuilt from unchanged RTL, with the reset sweep bench and the fault
       ``position_valid_reset`` in sign-off
     - SIGNOFF PASS under the release bars, clean clone
     - as release 1.5
     - 0
     - as release 1.5
     - 0
     - as release 1.5
     - GDS and netlists byte for byte release 1.5's
