Release 1.6
===========

Release 1.6 adds a second bench of the cluster, the reset sweep bench (``tb/README.rst``, "Reset sweep
bench"), and changes no RTL, constraint or layout script. ``make release`` ran on a clean clone of
commit ``2859d7e``, with the locked limits beside it and an empty build folder, in the steps of release
1.5. It started at 03:04 and ended at 05:35 UTC on 2026-12-24 with exit status 0 (151 minutes on the 15
cores), while CI ran beside it on another clean clone of the same commit and passed in 1,476 s.

The missing test
----------------

The twelve runs of the locked cluster bench pass in Verilator, each with ``BENCH PASS``, on a dot unit
whose position stage keeps its valid through a core reset (``rtl/attn_dot_unit.sv``, the reset arm of
``position_valid`` left empty). That bench resets the core while the
router holds key beat 40 of a group, 300 cycles after a group's last load beat and while a result beat
waits. A monitor on tile 0's dot unit, run once in a scratch copy of the bench outside the repository,
showed that unit idle when each of those resets reached the tile. In the two that came nearest, the
gap reset of ``core_reset`` and the reset of ``core_reset_readout``, the accumulator's valid had last
been high 17 and 23 cycles before. The four-state reset check also passes on the fault (run here on a
copy, 1,915 samples, none unknown). Its bench sends no traffic, and the unknown valid that the reset
leaves behind reaches no control output in RTL simulation, where an unknown condition of an ``if``
takes the else branch.

The fault shows only when a reset reaches a tile in the one cycle after a block leaves the dot unit's
accumulator. The valid then stays high through the reset, and in the first cycle after release the
alignment stage takes it, so one stale block leaves the dot unit after release. In a scratch copy of
the cluster bench with the gap reset moved 10 to 40 cycles earlier, inside the tiles' work, each of
nine runs failed at the first rows of the group loaded after release, for example::

    BENCH FAIL test=core_reset case=short: result beat 8 (group 0, row 1, dims 0 to 7, wrong dims mask
    11111111): expected tlast 0 tdata beec404bbfc0bcddbe633e4a3df4bea5, got tlast 0 tdata
    3e833e9a3f9b3c1abf83be1fbf27be33 (16 errors)

and the unchanged RTL passed at five of those moments, the only ones tried on it.

The reset sweep bench
---------------------

The new bench asserts a core reset at every 29th cycle of the minimal case from its first load beat to
48 cycles past its last result beat (47 resets) and at every 649th of the short case (8 resets), and
runs the whole case again after each one, checking every result beat. Both runs pass on the released
RTL at 1 ns and at 0.833 ns, in about seven seconds together. A sweep of every cycle of the minimal case
(``+step=1``, 1,336 resets) passed in 100 seconds. On the fault both runs fail, as sign-off's faults
check of the 1.0 GHz top showed within this release::

    FAIL  +case=minimal: exit 1, ERROR 29161.500 ns: result beat 0 (group 0, row 0, dims 0 to 7):
          expected tlast 0 tdata be48407b407b3f114091bf723ea13dbc, got tlast 0 tdata bdb54031...
    FAIL  +case=short +step=649: exit 1, ERROR 11809.500 ns: result beat 8 (group 0, row 1, dims 0
          to 7): expected tlast 0 tdata beec404bbfc0bcddbe633e4a3df4bea5, got tlast 0 tdata 404bbfc0...
    0 passed, 2 failed

Sign-off runs the bench beside the cluster bench in its coverage and mutant checks, at every level
outside the release bars. Run alone with ``--only`` before the release, coverage passed at all seven
levels with it and the mutant checks of the 1.0 GHz tile and top caught 26 of 30 and 17 of 20, and 27
of 30 and 16 of 20, with the seven survivors of each level that ``tb/README.rst`` lists. CI runs both
checks at the 1.0 GHz tile and top, the derivative and the revision.

Verdicts
--------

============================== ==========================================================================
level                          verdict under ``--release``
============================== ==========================================================================
``attn_tile``                  SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt,
                               levels, faults
``attn_cluster``               SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, rebuilt
``attn_tile_1200``             SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt,
                               levels, faults
``attn_cluster_1200``          SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
``attn_cluster_1200_eco1``     SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults
``attn_cluster_kv256``         SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults
``attn_cluster_lp``            SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, rebuilt
============================== ==========================================================================

The 1.0 GHz top now has a fault to plant, so its ``faults`` check runs (160 s) where release 1.5 had
nothing to judge. Under the release bars coverage and mutants count the cluster bench alone, so their
figures are release 1.5's, and the ``record`` check compared each level's figures with
``runs/signoff.csv`` and every one agreed.

Hand-offs
---------

Every hand-off's ``SHA256SUMS`` checks against its files. The files below, whose checksums the record
of release 1.5 gives, are byte for byte release 1.5's: each top's GDS and netlist, both tiles' GDS and
the LEF abstract of the 1.0 GHz grade, the derivative and the revision::

    build/handoff           bb05c11b656901de...  attn_cluster.gds   eb213c122ad4042d...  attn_cluster.v
    build/handoff_1200      7ff0265f6ef69cd3...  attn_cluster.gds   1ea59c026013e80b...  attn_cluster.v
    build/handoff_1200_eco1 b214b99dcd2236d1...  attn_cluster.gds   7bf174356ed34872...  attn_cluster.v
    build/handoff_kv256     b706d7088260f182...  attn_cluster.gds   d5315885e79b33c0...  attn_cluster.v
    build/handoff_lp        022fb8bd301a43a0...  attn_cluster.gds   c308b6bb5a826de1...  attn_cluster.v
    attn_tile.gds of the 1.0 GHz and 1.2 GHz grades: 7df8bcfa1489d0f5... and 6e7ac63f8abc50ce...
    LEF of the 1.0 GHz grade, the derivative and the revision: 5455660b48d4a1c2...

Every own check and its self-test passed on the final files of every level. Flat timing of each top
with its eight tiles gave release 1.5's figures: setup at SS and hold at FF of +30.5 and +10.8 ps in the
1.0 GHz grade, +19.7 and +10.6 in the 1.2 GHz grade, +13.1 and +10.6 in revision 2, +30.5 and +11.8 in
the derivative and +30.5 and +9.5 in the revision. Revision 2's DRC draws took all 20 windows that its
wiring crosses.

What stays open
---------------

- The items of release 1.5: surviving mutants (``tb/README.rst``), sampled DRC, the SRAMs'
  typical-only views, and the read-timing checker beside sign-off. Tried again with signoff 1.6d, the
  design check still fails ``bench/inside`` on its four binds.
- The reset sweep bench resets on every 29th and every 649th cycle in its listed runs, with the result
  port always ready, and does not read STATUS.CORE_RESET (``tb/README.rst``, "Not checked here").
