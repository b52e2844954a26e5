Release 1.2
===========

``make release`` on a clean clone of commit ``0a980de``, with the locked limits beside it and an empty
build folder: both grades' layouts and views first (two jobs), then revision 2's layout and views from
the 1.2 GHz grade's final database, then three jobs side by side at 8 threads each: the whole sign-off
of each grade's tile and top under the release bars, revision 2's whole sign-off beside the 1.2 GHz
grade's top, the project's own checks and their self-tests on the final files of both grades and of
the revision, revision 2's DRC drawn again with seeds 1 to 5 (five draws side by side at 3 threads
each), and the three hand-offs. It started at 02:53 and ended at 03:53 UTC on 2026-12-22 with exit
status 0 (60 minutes on the 15 cores; user time 682 minutes).

This is the release's third run. The first, of commit ``297a956`` the day before, and the second, of
commit ``12a6f3c``, also ended with exit status 0 (56 and 73 minutes), with the same five verdicts and
the same figures. Each was run again because the commits after it added to what ``make release``
does. The second run added the DRC draws of revision 2 and their window table, the revision's checks
within the grade's sign-off with the paths and nets of its new logic, the scan check shifting each
clock's chains with the other clock held, the revision's LEF compared with revision 1's and not only
with the 1.0 GHz grade's, and the spare list counting a re-chained spare flop as free. The third moved
the draws into the grade's sign-off, timed every flop input that the spare map connects, checked the
spare map against the changed netlist, refused draws whose DRC check did not pass, and added the
mirror case to the per-clock scan self-test. Between the runs no RTL, constraint, bench source, locked
file or layout script of either grade changed. Revision 2's spare map changed in one comment, and its
layout came out byte for byte as in the first run.

What changed since release 1.1
------------------------------

- Revision 2 of the 1.2 GHz grade (level ``attn_cluster_1200_eco1``): ``ERROR.NAN`` and ID
  0x4154_1002, as a metal-only change of the grade's released top on its spare cells (run record
  "Revision 2 of the 1.2 GHz grade"). Its RTL and bench changes are patches in ``eco/``, applied to a
  copy in its build folder; the released RTL, bench, constraints and flow scripts are unchanged.
- The APB inputs that the cluster does not read moved from the shared sign-off settings into a file that
  both released tops include, so that the revision can keep its own list.
- ``make release`` runs the revision after the 1.2 GHz grade's tile, with its own checks, hand-off,
  DRC draws and release record; CI applies both patches and runs the revision's lock, design and bench
  checks.
- The scan check shifts chain 34 on ``pclk`` alone and the other chains on ``clk_core`` alone, after
  the shift with both clocks, at every top, so that a chain that mixes the two clocks fails.

The 1.0 GHz grade's 15 hand-off files are byte for byte release 1.0's, and the 1.2 GHz grade's 17 are
byte for byte release 1.1's: each ``SHA256SUMS`` of this release equals the list in the run records
"Release 1.0" and "Release 1.1".

Results
-------

The release log gives the five verdicts under the release bars, where nothing may be open and every
recorded figure is compared with ``runs/signoff.csv``::

  SIGNOFF PASS attn_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS attn_cluster_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS attn_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS attn_cluster_1200_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``signoff/pending`` was empty. The four released levels' figures are release 1.1's (run record
"Release 1.1"). Revision 2's, from its report:

================================ ====================================================================
figure                           attn_cluster_1200_eco1
================================ ====================================================================
frozen                           12 of 12 items, 0 changes: ports, placement, base layers, pins, pin
                                 order, outline, V4, M5, V5, M6, V6, M7
worst setup, all modes, corners  0 ps (shift, latch borrowing on scan_in[32] and [33]), as revision 1
setup, func                      +39.8 ps (SS), +126.0 ps (TT), +179.9 ps (FF)
worst hold, all modes, corners   +9.8 ps (FF)
static drop                      1.207% (8.45 mV)
power (TT, workload)             112.5 mW, tiles and SRAMs included
wire length                      246,273 um (revision 1: 245,166 um)
coverage, lines and branches     95.9% (1,295 of 1,350), 96.2% (614 of 638)
mutants, all and control         27 of 30, 16 of 20; survivors 2, 21, 25, 93, 102, 103, 115
bench                            12 of 12 runs on the patched bench
DRC beyond stock rules           0 on 188 of 940 windows (default draw)
record                           every recorded figure equal to ``runs/signoff.csv``
================================ ====================================================================

The project's own checks on the revision's final files (``make eco-checks GRADE=1200`` within the
release), every self-test failing as expected on its bad input (67 expected self-test failures in the
log, for all levels, and no other):

================================ =====================================================================
check                            revision 2
================================ =====================================================================
flat timing, SS setup / FF hold  +19.7 ps / +6.8 ps; tile-to-tile links +298.0 ps / +82.8 ps
clock insertion, SS / TT / FF    534.4 / 394.7 / 315.8 ps
clock skew, SS / TT / FF         48.1 / 37.9 / 34.3 ps
mean arrival, SS / TT / FF       521.8 / 378.2 / 296.8 ps
energy, drop                     28.86 nJ a block; 1.282% for tile and top together
idle against load                3.96 mW idle, 5.61% of load
scan                             35 chains, 58,483 flops on chains, 11,727 bits shifted with no
                                 error; scan_in[34] (pclk) 61 flops, scan_in[32] 1,238; on
                                 ``clk_core`` alone 34 chains and 9,782 bits, on ``pclk`` alone 1
                                 chain and 257 bits, no error
four-state reset                 0 unknown in 1,915 samples, RTL and changed netlist
tile links                       no top cell on 2,135 bits
cell mix                         12,679 top cells, SLVT 12.30%, hold buffers 5.10% (revision 1's)
LEF abstract                     outline, 561 pins, 559 signal and 3,006 supply shapes equal to
                                 revision 1's abstract
new logic                        setup +76.3 ps at SS, hold +23.4 ps at FF, at the 8 flop inputs
                                 that the spare map connects (``make eco-paths``)
changed wiring                   88 nets, 1,221.5 um added, 114.3 um removed, none on V4 or above
DRC windows                      20 of 20 windows that the changed wiring crosses drawn
================================ =====================================================================

Hand-off
--------

``make eco-handoff GRADE=1200`` wrote ``build/handoff_1200_eco1`` with its checksums, and the release
record step found every handed-off file that sign-off read equal to the file it judged
(``build/release_1200_eco1/record.txt``). The tile's seven files are the 1.2 GHz grade's. The
cluster's LEF holds the same lines as revision 1's in another order (the supply pins come first); its
Liberty and SDC differ where ``apb_pwdata[1]`` is now read. The spare list marks the 44 spares in use.
Every file is the first run's, except that list, which counted group 2's re-chained flop as used there,
and the second and third runs gave the same 17 files byte for byte.

.. code-block:: text

   2f06c5c5a4f7e44b66c2b429dd65d912b700691791c03f6ecdb47d2217e537b4  attn_tile.lef
   bb041997332f505b889db13219788527f5089d63e2d6e6bea0a2f8a80938ef66  attn_tile_ss.lib
   89d748decc51b300ee9f65de092efeac843bb974d5f1771216bf1c686a8989c9  attn_tile_tt.lib
   28bdef0ec0c14af7eef0af2d011f2fc0a30269781542177cd6dde1e5984ed65b  attn_tile_ff.lib
   bc1b0a7e51ed8f6f2f9aa92668036a1fd01f772bed4d402945d5914b6935abf1  attn_tile.v
   6460ed80b5c71bd336981ad35a11dedce60c8cfad84d66ceb52966e488325fe4  attn_tile.spef
   6e7ac63f8abc50cefe028752d7707147f4109d0b4b1a60ce78f44aa70ec78f58  attn_tile.gds
   59aad9e8aee60d389f80b52e683760f9ab7bf012c703ed68981fb6241abb5113  attn_cluster.gds
   1da8dc3fe59e6e1718cfea3a2e036f22a0e55182c2ca47e4aaa2772e266b3de4  attn_cluster.v
   018d42e4e5ffc25c48d4a681eee9430011870baf6d4e8fdece58e978dd7d753b  attn_cluster.spef
   a4d9dab9c0739318898142989544d3f4794c849f75e44b67ff9814a3c8f18680  attn_cluster_func.sdc
   a01cfb71d2476e7c9c57d7f4c3a34fecfcb8841fdc9cc53764d77a76dec091a6  attn_cluster_shift.sdc
   a39e07237f5958e29f3ebbfaf56fac3e97e390b4b911063fd5450a079501fd5a  attn_cluster.lef
   f3635efcd657a0ce30789a22ade112c0a50199f8db279ef9d788a5642097fa58  attn_cluster_ss.lib
   c8cbecc1c5c41fc9c0cc4f31976a17578f7b1a7ecaa8eb6ae88ee4328592c3fa  attn_cluster_ff.lib
   f55c0e379c87e196291d1c809d20fe611a91fee30d4f6a036633ed5574829749  attn_tile_spares.txt
   05cd34b6e942e9113cad47115864d024820a38ec630ea373f27a87cabb15205a  attn_cluster_spares.txt

DRC draws
---------

Beyond the release's default draw, ``make eco-drc`` within the 1.2 GHz grade's sign-off drew the
revision's DRC with seeds 1 to 5
(``--only drc --seed N``, each into its own folder), each with 0 violations, on the same GDS as the
sign-off (the hand-off's ``attn_cluster.gds``, sha256 ``59aad9e8...``, which each draw's record names).
Together with the default draw they took every one of the 20 windows that the changed wiring crosses,
so seeds 6 to 10 were not needed, and ``make eco-drc-windows`` gave the table of run record "Revision 2
of the 1.2 GHz grade", section "DRC on the changed wiring", line for line.

What was not run or not met
---------------------------

- Fourteen mutants survive, seven in each level's draw, the same in both grades, and revision 2's draw
  leaves the same seven as revision 1's top; no legal stimulus at the ports shows them
  (``tb/README.rst``, "Weaknesses").
- DRC is judged on sampled windows: 188 of the top's 940 a draw. For revision 2, six draws took
  every window that the change crosses; the released levels keep release 1.1's draws.
- The crossing check lists ``tile_id`` as static with a reason, and does not verify it.
- The figures that rest on the SRAMs' typical-only views are estimates, and the SRAMs' layouts are not
  in the GDS.
- In revision 2 the released read-mux gates that fed the read-data flops of bits 0 and 1 stay in place
  without loads.
- Revision 2's bench takes a NaN beat within eight ``pclk`` cycles of a clear or an APB reset as free,
  as the interface allows, and no bench run measures the 560 ``clk_core`` cycles between groups that
  the interface gives the host (run record "Revision 2 of the 1.2 GHz grade", "What was not checked").
- CI does not run the release. ``.ci/run`` on a clean clone of the same commit, with an empty home
  folder, passed in 480 s on the otherwise idle machine, after the release. On the first and
  second runs' commits it had passed in 492 and 517 s.
