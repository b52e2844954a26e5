Release 1.3
===========

``make release`` on a clean clone of commit ``74a474e``, with the locked limits beside it and an empty
build folder: both grades' layouts and views first (two jobs), then revision 2's views beside the 256x256
derivative's layout and views over the 1.0 GHz grade's tile (two jobs), then three jobs side by side at
8 threads each for the 1.0 GHz grade, the 1.2 GHz grade and revision 2 as in release 1.2, and last the
derivative: its whole sign-off under the release bars, its own checks and their self-tests on its final
files, its hand-off and its record. It started at 07:00 and ended at 08:18 UTC on 2026-12-22 with exit
status 0 (78 minutes on the 15 cores; user time 761 minutes). A CI run on another clean clone shared the
machine for its first 38 minutes.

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
============================== ==========================================================================

Under the release bars the ``record`` check compared each level's figures with ``runs/signoff.csv``,
and every one agreed. Every own check and its self-test passed on the final files of the five released
levels and of the derivative.

The released levels
-------------------

The three hand-offs of the released levels (``build/handoff``, ``build/handoff_1200`` and
``build/handoff_1200_eco1``, 15, 17 and 17 files) have ``SHA256SUMS`` equal to release 1.2's, line for
line: the shared scripts as changed for the derivative (the floorplan's column hooks, the SRAM grid's
masters, the tree's SRAM count and route allowance, the view comment's SRAM names, the per-level view,
model and SDC lists) rebuild every released netlist, SPEF, GDS and view byte for byte. Their own checks
gave release 1.2's figures.

The derivative
--------------

The derivative's final GDS, netlist and SPEF came out byte for byte those of the whole run with
``--record`` (run record "Sign-off of the 256x256 derivative"), and so did its figures: setup +80.7 ps
in func at SS, hold +10.8 ps at FF, IR drop 1.094%, 86.54 mW, port registers 49.0 ps from the mean
arrival, lines 95.9% and branches 96.2%, mutants 26 of 30 and 16 of 20; flat timing +30.5 and +10.8 ps
(links +474.4 and +81.0 ps), insertion 531.5, 393.8 and 314.4 ps, skew 41.3, 31.5 and 31.7 ps, mean
arrival 525.5, 381.3 and 299.4 ps, drop of tile and top 1.162%, 26.65 nJ a block, idle 5.48%, hold
buffers 6.44% of the top's cell area, 58,208 flops on 35 chains with 11,442 bits shifted and no error,
no X in 1,915 samples on the RTL and the final netlists, and 128 K/V reads and 128 writes a block
against the pair's 256 and 256. Its LEF abstract equalled release 1.0's pin for pin before its hand-off
was built. The release record (``build/release_kv256/record.txt``) reads::

    checkout clean
    attn_tile: SIGNOFF PASS (release, signoff 1.6d)
    attn_cluster_kv256: SIGNOFF PASS (release, signoff 1.6d)
    hand-off build/handoff_kv256, SHA256SUMS:
      7df8bcfa1489d0f52d2e54a767dfaa080e1017cf3fae06a6445091ed2706e52f  attn_tile.gds
      23a63f8ea39ce056942f4e284ce1a3804251468ad90f3791c4968d925fe6dcda  attn_cluster.gds
      3cf09020ae7c6009441df89e0e73b405a291c5a9cc800d42b7aaae6d6c42b980  attn_cluster.v
      93179db83ea1164578deb15472b6ade2fae96ee8566d3660cf5b7448bca8f182  attn_cluster.spef
      3d42cdc7c75598e8a7afe5ca81727799902ec71b74f82e052e79a81d7cade6d1  attn_cluster_func.sdc
      b4909628fcfd434981c8e464d8358233da44b2cedf6061cdbbb520e76d475572  attn_cluster_shift.sdc
      5455660b48d4a1c294aa2abb9e01d9c3af76650b454ad79949fff0baefdaa860  attn_cluster.lef
      6fc72413ac3c69a20ebd87b2aaa851fb1f1ca549c0934a37368ee4ee0d53dac8  attn_cluster_ss.lib
      a4490735a990b2fc913cc4e96722322f9be3ab27a0c7d341ee3340b7805dee89  attn_cluster_ff.lib
      232097ce79ffe134d4eb4524d0087c69d08d9b621917321d9634559fb317c1ad  attn_cluster_spares.txt

(an excerpt: the hand-off also holds the tile's LEF, Liberty at SS, TT and FF, netlist and SPEF, equal
to ``build/handoff``'s.)

What changed since release 1.2
------------------------------

- The 256x256 derivative ``attn_cluster_kv256``: its buffer and SRAM wrapper in ``rtl/kv256/``, the
  bench model of fakeram7_256x256, its design file, generated SDCs, flow settings and sign-off
  configuration, its own checks (column, generated SDCs, K/V chip-enable cycles), and its targets with
  ``-kv256``.
- ``make release`` lays out and signs off the derivative as the sixth level, after the tile's release
  run; CI runs its bench checks, placement, early sign-off and own checks.
- The congestion map draws a part of the die and chosen layers, and the layout picture a part of the
  die, on request; their default drawings are unchanged.
