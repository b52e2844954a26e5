Release 1.0
===========

``make release`` on a clean clone of commit ``5edf40f``, with the locked limits beside it: the RTL to GDS
at both levels, the whole sign-off of the tile and then of the top under the release bars with
``--record``, the project's own checks and their self-tests on the final files, and the hand-off. It
took 92 minutes and ended with exit status 0.

What changed since the second sign-off
--------------------------------------

- The locked limits carry the outline at RTL freeze as a goal on ``die_area_um2``: 8,231 um2 for the
  tile and 88,040 um2 for the top. The outlines are 8,230.1 and 88,037.1 um2.
- The top's setup figure of 0 in ``runs/signoff.csv`` is the shift mode's, at every corner, on
  ``scan_in[32]`` and ``scan_in[33]`` into the lockup latches that head the top's two chains. The bits
  arrive as the latches open at the falling edge, so the timer borrows the lateness from the latch
  (249.7 ps at SS in sign-off's report) and reports exactly zero. The latch's path to the first flop of
  its chain captures a period later and has 9.65 ns to spare (own timing of the final netlist and
  parasitics). The zero is right by construction and the shift constraints say so beside the budget.
  The README now gives each level's worst setup and hold over all modes and corners, and the func
  figures beside them.
- The K/V and query buffer wrappers' assertions wait for a whole reset, as the tile units' do. The top's
  synthesized netlist is byte for byte the same, and the equivalence check proves it equal to the new RTL.
- Group 18 of the corners vectors takes quotients across the BF16 overflow boundary, and the bench shows
  the RTL matching the model there.
- Every one of the fourteen surviving mutants was applied by hand and run, and none can be shown at the
  cluster's ports by a legal stimulus. ``tb/README.rst`` lists each with its argument as a weakness of
  the bench.
- The clock split of "Floorplan and clocking" was derived again from the measured trunk and tiles: 330 ps
  for the trunk and 230 ps for the tile's tree, with the 35 ps margin kept.
- One merge script streams both levels' GDS. On the same DEFs it gives the top's file byte for byte and
  the tile's with the same layout but other bytes, so the tile was judged again on the new file.
- The power grid lists the chip's feed points at least 10 um inside the die, as the committed list
  always had them, and the build fails when the two differ.
- ``make handoff`` builds the cluster's LEF abstract, its Liberty at SS and FF and its SDC as the timer
  writes it, beside the views it took before; ``make release`` runs all of this.

The layouts of both levels are those of the second sign-off: the flow is unchanged, and the rebuilt DEF
and netlist of each level are byte for byte those of the working build (see below).

Results
-------

The release log gives both verdicts under the release bars, where nothing may be open and every
recorded figure is compared with ``runs/signoff.csv``::

  SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS attn_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Before it, each level ran once more in the working build with ``--record``, the tile first (27 and 29
checks passed, ``record`` not applicable there). Neither changed a figure in ``runs/signoff.csv``. The
rebuilt DEF, netlist and GDS of both levels are byte for byte those of the working build, on which the
extra DRC draws ran.

================================ ===================================== =====================================
figure                           tile                                  top
================================ ===================================== =====================================
worst setup, all modes, corners  +11.3 ps (func, SS)                   0 ps (shift, every corner, latch
                                                                       borrowing on scan_in[32] and [33])
setup, func                      +11.3 ps (SS)                         +89.1 ps (SS)
worst hold, all modes, corners   +2.2 ps (FF, func and shift)          +10.1 ps (FF, func and shift)
static drop                      0.07% (0.48 mV)                       1.24% (8.66 mV)
die area, goal                   8,230.1 um2, at most 8,231            88,037.1 um2, at most 88,040
power (TT, workload)             4.64 mW                               91.9 mW, tiles and SRAMs included
coverage, lines and branches     94.1%, 94.2%                          95.9%, 96.2%
mutants, all and control         26 of 30, 17 of 20                    27 of 30, 16 of 20
DRC beyond stock rules           0 on 36 of 100 windows                0 on 188 of 940 windows
================================ ===================================== =====================================

The project's own checks on the final files, with every self-test failing as expected on its bad input:

================================ ==============================================================
check                            result
================================ ==============================================================
flat timing                      setup +30.5 ps at SS, hold +10.1 ps at FF, no negative slack;
                                 tile-to-tile links +474.1 ps and +80.8 ps
flat clock                       insertion 527.3 / 390.0 / 310.8 ps, skew 41.0 / 32.4 / 30.1 ps
                                 at SS / TT / FF
idle power                       3.04 mW idle against 55.58 mW under load, 5.46%
cell mix                         SLVT 0% at both levels, hold buffers 4.74% (tile), 6.53% (top)
scan                             35 chains, 57,947 flops, 11,703 bits shifted, no error
four-state reset                 0 unknown in 1,915 samples, RTL and final netlists
tile links                       no top cell on 2,135 link bits
feed points                      207 a net, equal to the grid's list
================================ ==============================================================

The tile pins' arrivals in "Floorplan and clocking" (310.8 to 314.8 ps at SS, 228.7 to 232.0 at TT,
181.5 to 184.2 at FF) come from one OpenSTA session a corner on the top's final netlist, the tile's
Liberty of the corner, the flow's SPEF and the functional SDC, with propagated clocks and the derates
taken off (``unset_timing_derate``), reading the clock arrival at each ``u_tileN/clk_core``.

Before and after
----------------

Both layouts are unchanged, so the figures that come from them are too. What moved is what the
checks read and how the figures are stated:

================================ ============================= =============================
item                             second sign-off               release 1.0
================================ ============================= =============================
top setup in the README          +89.1 ps (func, SS)           0 ps worst (shift), +89.1 ps
                                                               func
die-area goals                   not in the limits             met, 8,230.1 and 88,037.1 um2
tile GDS, SHA-256                badc7dc6...                   7df8bcfa... (same layout)
top GDS, SHA-256                 6bc2898d... (time stamps)     c159a1ed...
DRC windows judged, tile / top   36 / 188                      87 / 529 over five draws
corners vectors                  18 groups, 1,152 beats        19 groups, 1,216 beats
surviving mutants                3 at the top named, tile      14, each argued in
                                 survivors not listed          ``tb/README.rst``
clock split, tile / trunk        180 ps / 380 ps               230 ps / 330 ps
hand-off views                   11 files and 4 SDC sources    15 files, with the cluster's
                                                               LEF, Liberty and written SDC
================================ ============================= =============================

DRC windows
-----------

The sign-off deck checks a sample of windows. On the release's GDS files (the same bytes in the working
build) the drc check ran again with ``--seed 11``, ``12``, ``13`` and ``14``, each with its own
``--out``, and passed every time with no marker beyond the rules that stock blocks break. Distinct
windows were counted by the centre of each window's clipped cell layers:

=========== ============ ============================ ========================
level       windows      checked, default draw        distinct over five draws
=========== ============ ============================ ========================
tile        100          36                           87
top         940          188                          529
=========== ============ ============================ ========================

A top draw took 58 to 76 minutes with three threads beside the other runs, and a tile draw 12 to 14.
The SRAMs are black boxes in the GDS and their insides were not checked.

Hand-off
--------

``make handoff`` wrote 15 files and their checksums (``build/handoff/SHA256SUMS``), the same as a trial
build of the hand-off on the working build:

.. code-block:: text

   841a2487db650b1483ada0c84f4c05c6fcaf5bb5b0e361017ad3436ff97fcf11  attn_tile.lef
   282bdbe6ef0cf3dc0a14b01098c721bca8f9c6be6798274fec861ba6e7c41e6d  attn_tile_ss.lib
   b3ad975c3340145f095c40580db9e25b370437406e28be7553b629586d779225  attn_tile_tt.lib
   7c2566c53905bc2623d2c9df623a1a76d5ef123ece9a96d921fe6ea3c80799e5  attn_tile_ff.lib
   41606177f077704ba8d5950d454ce5775f274fd78ed89f7f6dd585b90e8bd79e  attn_tile.v
   9e2bd2e567a9afa96ca0d316d6c7ba2af6e9c4f1795e99f204dfb1db8c29fd1b  attn_tile.spef
   7df8bcfa1489d0f52d2e54a767dfaa080e1017cf3fae06a6445091ed2706e52f  attn_tile.gds
   c159a1eddd5ad1e2c72912953fe64a5999a561054c42349133c1218eada0878d  attn_cluster.gds
   c198c5245a75b7e43e209114a0509d1f116463dfae293b4383f32964a94df092  attn_cluster.v
   67ba882389bf3f9ffa0048ba852fb5ebe41e64c4106881d8682f8f72b2431a47  attn_cluster.spef
   f9a96b8a7b4eb2732b297086c5b3fb12ac4b08fcbbf469269d814259680cf16d  attn_cluster_func.sdc
   2f4fe98d7d6a509132f6d20944c6e2d0f95bb75525e5fbe669797135442ff010  attn_cluster_shift.sdc
   5455660b48d4a1c294aa2abb9e01d9c3af76650b454ad79949fff0baefdaa860  attn_cluster.lef
   405b15c41abeb9695b2a3bb82f967c5a800653a2a287f380dbb6ab5963035e49  attn_cluster_ss.lib
   8263bce6fbb774a366c9e1b0ab38fc73501d70a4c87f2019938f8aa178710bed  attn_cluster_ff.lib

The release record step found every handed-off file that sign-off read equal to the file it judged.
Each written SDC was read by a plain timer without a message and gave the same check_setup counts and
worst slacks as the committed constraints. The layout picture, drawn again from the release's DEF, is
byte for byte the committed one.

What was not run or not met
---------------------------

- Fourteen mutants survive, seven in each level's draw, and no legal stimulus at the ports shows them
  (``tb/README.rst``, "Weaknesses").
- Sign-off's rtl check notes that 52 of the tile's 21,092 compare points rest on 20,000 random cycles
  rather than a proof. The equivalence check of the netlists is a full proof.
- The crossing check lists ``tile_id`` as static with a reason, and does not verify it.
- DRC covered 87 of the tile's windows and 529 of the top's, not all of them.
- The figures that rest on the SRAMs' typical-only views are estimates, and the SRAMs' layouts are not
  in the GDS.
- CI does not run the release; it took 92 minutes on 15 cores beside the record runs and the DRC
  draws.
