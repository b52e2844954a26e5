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
   * - ``top_first_placement.rst``
     - top
     - placement, tile views from its placement
     - +27.4 (estimate)
     - 0
     - -1.9 (ideal clocks)
     - n/a
     - n/a
     - 8,657 cells, die 457.1 x 185.8 um
