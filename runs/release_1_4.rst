Release 1.4
===========

``make release`` on a clean clone of commit ``dc1e18a``, with the locked limits beside it and an empty
build folder: both grades' layouts and views first (two jobs), then revision 2's views beside the 256x256
derivative's and the power-recovery revision's layouts and views over the 1.0 GHz grade's tile (three
jobs), then three jobs side by side at 8 threads each for the 1.0 GHz grade, the 1.2 GHz grade and
revision 2 as in release 1.3, and last the derivative and the revision side by side: each one's whole
sign-off under the release bars, its own checks and their self-tests on its final files, its hand-off
and its record. It started at 18:44 and ended at 20:51 UTC on 2026-12-22 with exit status 0 (126 minutes
on the 15 cores; user time 1,390 minutes), with no other run on the machine. A first attempt, on commit
``a54d0cc``, stopped after 13 minutes when the two derivatives' layout steps rewrote one of the tile's
stamp files at once; commit ``1c67c24`` gives each make its own temporary stamp file.

Verdicts
--------

============================== ==========================================================================
level                          verdict under ``--release``
============================== ==========================================================================
``attn_tile``                  SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt,
                               levels, faults
``attn_cluster``               SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
``attn_tile_1200``             SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt,
                               levels, faults
``attn_cluster_1200``          SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
``attn_cluster_1200_eco1``     SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
``attn_cluster_kv256``         SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
``attn_cluster_lp``            SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, rebuilt
============================== ==========================================================================

Under the release bars the ``record`` check compared each level's figures with ``runs/signoff.csv``,
and every one agreed. Every own check and its self-test passed on the final files of the five released
levels, the derivative and the revision.

The released levels and the derivative
--------------------------------------

The hand-offs of the released levels and of the derivative (``build/handoff``, ``build/handoff_1200``,
``build/handoff_1200_eco1`` and ``build/handoff_kv256``) have every checksum of release 1.3's: the shared
scripts as changed for the revision (the tree step's gated SRAM branches, which only the revision's
settings switch on, the level lists of the checks and the stamp files) rebuild every released netlist,
SPEF, GDS and view byte for byte. Their own checks gave release 1.3's figures.

The revision
------------

The revision's sign-off figures equal those of the whole run with ``--record`` (run record "Sign-off of
the power-recovery revision"), and its hand-off equals the hand-off built from that run's layout, file
for file: setup +42.6 ps in func at SS, hold +9.8 ps at FF, IR drop 0.820%, 73.96 mW and 22.78 nJ a block
against the goal of 24.0 nJ, lines 95.9% and branches 96.2%, mutants 27 of 30 and 16 of 20, the fault
``read_scale_fresh`` caught by ``make check-read-timing-lp``; flat timing +30.5 and +9.8 ps (links
+476.4 and +81.0 ps), insertion 526.6, 388.6 and 309.5 ps, skew 44.4, 34.3 and 30.9 ps, mean arrival
524.5, 379.2 and 296.6 ps, drop of tile and top 0.889%, idle 5.26%, hold buffers 7.08% of the top's cell
area, no X in 1,915 samples, 832 SRAM clock edges a block for 832 chip-enable cycles, and the read-timing
checker quiet in 12 of 12 runs. Its LEF abstract equalled release 1.0's before its hand-off was built. The
release record (``build/release_lp/record.txt``) reads::

    checkout clean
    attn_tile: SIGNOFF PASS (release, signoff 1.6d)
    attn_cluster_lp: SIGNOFF PASS (release, signoff 1.6d)
    hand-off build/handoff_lp, SHA256SUMS:
      1b0663f7eae8b657865c81ac56b381f2614c5495bd618acfaf6167aafa9dd49e  attn_cluster.gds
      c77b058184e7bfdd60d7f0dc160380968b85a453df1f2732a63096b93ce6272b  attn_cluster.v
      d6f22d93e595eca5252b36794aaf422503d0803e4fce8b90e8e760cb086ea9eb  attn_cluster.spef
      542bf4c2e914335a0160bd6db4441f1cc208cf97a581100eeb6dccbd70fec91f  attn_cluster_func.sdc
      01e938f8fe12efd93d3c2e8b13d1c2bbc3b8d5044c1da94bad643592489d8b2f  attn_cluster_shift.sdc
      5455660b48d4a1c294aa2abb9e01d9c3af76650b454ad79949fff0baefdaa860  attn_cluster.lef
      11336cc0ea35af8bb338f12206d18d7597fb76dba08f2e671476c12edf82c8e3  attn_cluster_ss.lib
      126b46c548538ca890d92e1656922be986c025cd10778cea24d8c4831f13df44  attn_cluster_ff.lib
      525297fe8f5df535e7900b822940b09e8f37abb6c733f8f04eff0712a3a48344  attn_cluster_spares.txt

(an excerpt: the hand-off also holds the tile's LEF, Liberty at SS, TT and FF, netlist, SPEF and GDS,
equal to ``build/handoff``'s.)

What changed since release 1.3
------------------------------

- The power-recovery revision ``attn_cluster_lp``: its SRAM wrappers in ``rtl/lp/``, its design file,
  flow settings and sign-off configuration with the read-timing fault, its own checks (read timing, SRAM
  clock edges, column against release 1.0's, power by kind), and its targets with ``-lp``.
- The tree step can hang gated SRAM branches, the SRAM path report covers each level's routed top, and
  the checks' level lists tell the two derivatives apart.
- ``make release`` lays out and signs off the revision as the seventh level, beside the derivative;
  CI runs its bench checks, placement, early sign-off and own checks.
