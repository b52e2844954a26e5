Release 1.1
===========

``make release`` on a clean clone of commit ``da18416``, with the locked limits beside it and an empty
home folder: both grades' layouts and views first, then, for each grade, the whole sign-off of the tile
and then of the top under the release bars, the project's own checks and their self-tests on the final
files, and the hand-off, the two grades side by side at 8 threads a job. It took 89 minutes on the 15
cores and ended with exit status 0.

A first release run, on a clean clone of ``fe42db7``, passed all four sign-offs under the release bars
and then failed the idle-power self-test of both grades (``cannot read build/flat/logs/power_load.log``):
with two jobs at a time the self-test ran before the check that writes the loaded window's power.
Commit ``da18416`` gives the self-test that check as its prerequisite and changes nothing else, and the
release was run again from a new clean clone.

What changed since release 1.0
------------------------------

- A 1.2 GHz grade (``GRADE=1200``, levels ``attn_tile_1200`` and ``attn_cluster_1200``) from the same
  RTL and flow scripts, with its own design files, sign-off configurations, build folders and targets
  (run records "Where the 1.2 GHz grade starts", "Layout of the 1.2 GHz grade" and "Sign-off of the
  1.2 GHz grade"). The grade needs no RTL stage, so there is no define.
- The SDC reads the period from the build, and the port budgets are shares of it. The shift mode bounds
  its crossings by the grade's period.
- Only the grade's layout uses SLVT cells, and only the grade's layouts carry spare cells, listed in its
  hand-off. The grade strengthens the top's M5 straps below the supply pins, repairs ``scan_en``'s tree
  on the global routes, and places the tile's clock buffers between its supply straps.
- New own checks: both grades' LEF abstracts pin for pin, the grade's energy, mean clock arrival and
  drop of both levels, each with a self-test, and the grade tile's utilization. The utilization check's
  self-test (a budget of 60% on the same DEF) was added after the release, and fails as expected on
  the release's DEF.
- ``make release`` runs both grades, side by side; CI adds the grade's bench, tile flow, equivalence,
  placement and early sign-off.

The 1.0 GHz grade's netlists, SPEF, GDS and all 15 hand-off views are byte for byte release 1.0's: the
release's ``build/handoff/SHA256SUMS`` equals the list in the run record "Release 1.0".

Results
-------

The release log gives the four verdicts under the release bars, where nothing may be open and every
recorded figure is compared with ``runs/signoff.csv``::

  SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS attn_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS attn_cluster_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS attn_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` was empty. Each level's figures in the release reports equal those of the whole
runs with ``--record`` in the working build, whose layouts are byte for byte the release's.

Figures of the 1.2 GHz grade, from the release's sign-off reports:

================================ ===================================== =====================================
figure                           attn_tile_1200                        attn_cluster_1200
================================ ===================================== =====================================
worst setup, all modes, corners  +18.0 ps (func, SS)                   0 ps (shift, every corner, latch
                                                                       borrowing on scan_in[32] and [33])
setup, func                      +18.0 ps (SS)                         +39.8 ps (SS)
worst hold, all modes, corners   +10.4 ps (FF)                         +10.0 ps (FF)
mean clock arrival (SS/TT/FF)    200.6 / 148.4 / 118.9 ps              521.8 / 378.2 / 296.8 ps
port registers from the mean     10.4 ps                               24.7 ps func, 33.6 ps shift (SS)
static drop                      0.076% (0.53 mV)                      1.207% (8.45 mV)
die area, goal                   8,230.1 um2, at most 8,231            88,037.1 um2, at most 88,040
power (TT, workload)             5.82 mW                               112.5 mW, tiles and SRAMs included
coverage, lines and branches     94.1%, 94.2%                          95.9%, 96.2%
mutants, all and control         26 of 30, 17 of 20                    27 of 30, 16 of 20
DRC beyond stock rules           0 on 36 of 100 windows                0 on 188 of 940 windows
================================ ===================================== =====================================

The 1.0 GHz grade's figures are release 1.0's to the digit (run record "Release 1.0"): tile setup
+11.3 ps and hold +2.2 ps, top setup 0 ps (shift) and +89.1 ps (func), hold +10.1 ps, drop 0.07% and
1.24%, power 4.64 and 91.9 mW.

The project's own checks on the final files, every self-test failing as expected on its bad input:

================================ ============================= =============================
check                            1.0 GHz grade                 1.2 GHz grade
================================ ============================= =============================
flat timing, SS setup / FF hold  +30.5 ps / +10.1 ps           +19.7 ps / +7.1 ps
tile-to-tile links               +474.1 ps / +80.8 ps          +298.0 ps / +82.8 ps
clock insertion, SS / TT / FF    527.3 / 390.0 / 310.8 ps      534.4 / 394.7 / 315.8 ps
clock skew, SS / TT / FF         41.0 / 32.4 / 30.1 ps         48.1 / 37.9 / 34.3 ps
idle against load                3.04 / 55.58 mW, 5.46%        3.96 / 70.58 mW, 5.61%
energy, arrival, drop                                          28.86 nJ; 521.8 / 378.2 /
                                                               296.8 ps; 1.282%
SLVT share, tile / top           0% / 0%                       7.24% / 12.30%
hold buffers, tile / top         4.74% / 6.53%                 4.53% / 5.10%
scan                             35 chains, 57,947 flops,      35 chains, 58,483 flops,
                                 11,703 bits, no error         11,727 bits, no error
four-state reset                 0 unknown in 1,915 samples    0 unknown in 1,915 samples
tile links                       no top cell on 2,135 bits     no top cell on 2,135 bits
feed points                      207 a net, as the grid's      207 a net, as the grid's
LEF abstracts                                                  equal to the 1.0 GHz grade's:
                                                               626 and 561 pins
================================ ============================= =============================

Hand-off
--------

``make handoff`` and ``make handoff-1200`` wrote each grade's views and their checksums
(``build/handoff/SHA256SUMS``, ``build/handoff_1200/SHA256SUMS``), and the release record step found
every handed-off file that sign-off read equal to the file it judged (``build/release/record.txt``,
``build/release_1200/record.txt``). The 1.2 GHz grade's hand-off first compared both grades' LEF
abstracts (626 tile pins and 561 cluster pins, every signal and supply shape equal). The 1.0 GHz
grade's 15 files are byte for byte those of the run record "Release 1.0". The 1.2 GHz grade's:

.. code-block:: text

   2f06c5c5a4f7e44b66c2b429dd65d912b700691791c03f6ecdb47d2217e537b4  attn_tile.lef
   bb041997332f505b889db13219788527f5089d63e2d6e6bea0a2f8a80938ef66  attn_tile_ss.lib
   89d748decc51b300ee9f65de092efeac843bb974d5f1771216bf1c686a8989c9  attn_tile_tt.lib
   28bdef0ec0c14af7eef0af2d011f2fc0a30269781542177cd6dde1e5984ed65b  attn_tile_ff.lib
   bc1b0a7e51ed8f6f2f9aa92668036a1fd01f772bed4d402945d5914b6935abf1  attn_tile.v
   6460ed80b5c71bd336981ad35a11dedce60c8cfad84d66ceb52966e488325fe4  attn_tile.spef
   6e7ac63f8abc50cefe028752d7707147f4109d0b4b1a60ce78f44aa70ec78f58  attn_tile.gds
   ab897f6db2404b5b16b23180dd1c5b30ab46a0813b0d0588389f4980322db086  attn_cluster.gds
   59069b7afe0caf746547de31d1d02e3d8859626e05f9f85e6c88d67cc917a6ca  attn_cluster.v
   3c5aac6a0e51f25b783af98cda1980bdd286c66e249e877bcb17d6c51a673b87  attn_cluster.spef
   a8f8d76b3bd33caa9de245e738ae4ffe8763c54451fe1a3ef37f3e03b75b8d75  attn_cluster_func.sdc
   47a50a61fd56494d82f5a6d6b0d8bf4c9d3bb57703e2dcb26e843a4afe28e5f4  attn_cluster_shift.sdc
   ab934ca19c6ff436039812da385f4c8f6b4f9cb195c54766ff01b88d4c0332da  attn_cluster.lef
   b45e2720ec59e63ded26c24a973776c739f1469a1ba3c7234b24f8b9480470a0  attn_cluster_ss.lib
   8c6c72b2a12697dd57388b244f5d713ace7578a4d58433a90dd4141837c83eb8  attn_cluster_ff.lib
   f55c0e379c87e196291d1c809d20fe611a91fee30d4f6a036633ed5574829749  attn_tile_spares.txt
   525297fe8f5df535e7900b822940b09e8f37abb6c733f8f04eff0712a3a48344  attn_cluster_spares.txt

The grade's two LEF abstracts and two spare-cell lists have the checksums of its hand-off on the
earlier layouts, before the tile's clock buffers moved; the other views changed. The committed pictures of
the grade (``doc/images/attn_tile_1200.png``, ``attn_cluster_1200.png``) were drawn from the working
build's DEFs, which are byte for byte the release's.

What was not run or not met
---------------------------

- Fourteen mutants survive, seven in each level's draw, the same in both grades, and no legal stimulus
  at the ports shows them (``tb/README.rst``, "Weaknesses").
- DRC is judged on sampled windows: for the 1.2 GHz grade the default draw alone, 36 of the tile's 100
  windows and 188 of the top's 940; release 1.0 ran four more draws for the 1.0 GHz grade.
- The crossing check lists ``tile_id`` as static with a reason, and does not verify it.
- The figures that rest on the SRAMs' typical-only views are estimates, and the SRAMs' layouts are not
  in the GDS.
- In the 1.2 GHz grade the tile's tree takes 233.6 ps at SS, 3.6 ps over its share of the clock split,
  and the top's earliest register stands 26.6 ps before the tiles' mean, 1.6 ps over its share; the
  split's margin takes both.
- CI does not run the release. It took 89 minutes for both grades side by side; the first attempt
  above took 100 minutes to reach its failure.
