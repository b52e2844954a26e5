Release 1.5
===========

Release 1.5 mends the load port and lays out every top level again. ``make release`` ran on a clean
clone of commit ``0014e8c``, with the locked limits beside it and an empty build folder, in the steps
of release 1.4: both grades' layouts and views, then revision 2's views beside the 256x256 derivative's
and the power-recovery revision's layouts, then the 1.0 GHz grade, the 1.2 GHz grade and revision 2 side
by side at 8 threads each, and last the derivative and the revision. It started at 06:56 and ended at
09:23 UTC on 2026-12-23 with exit status 0 (146 minutes on the 15 cores), while
the own checks of the 1.2 GHz grade and revision 2 and the layout pictures ran beside it in another
checkout for the documents.

The load port
-------------

The locked cluster bench now ends its run ``+test=registers +case=minimal`` with group start beats that
also carry group end (TUSER 0x18), TLAST, or both: once while the port waits after a core reset, once
after a complete group and once 30 beats into a group, each followed by the rest of its group, with the
results checked beat for beat and ``ERROR.LOAD`` read after each. On the RTL of release 1.4 (commit
``6eb813c``) that run failed by its watchdog::

    BENCH FAIL test=registers case=minimal: no beat moved for 6000 cycles: load beat 302 of 449,
    result beat 128 of 192, s_load_tready 0, m_result_tvalid 0

and the bench's other 15 items passed. The cause was in the order check of ``rtl/attn_load_port.sv``: a
group start out of order set the state to the first query beat without popping the beat, which was
then checked again as query beat 0, and with its group-end flag or TLAST set it never matched, so the
order error and the restart fired in every cycle, the two-entry FIFO stayed full and
``s_load_tready`` stayed low. A flop (``restarted``) now marks a beat that restarted the order until it
is popped; such a beat is written as the new group's query beat 0 and not checked again, and in the
state that waits for a group start a group start with group end or TLAST sets ``ERROR.LOAD``. The bench's
16 items then passed at the 1.0 GHz level, and its checks passed on the 1.2 GHz grade, the derivative,
the revision and on revision 2's patched bench (``make bench-eco``).

The tiles are unchanged: both tile flows rebuilt release 1.4's netlists, SPEF, GDS and views byte for
byte (the GDS of the 1.0 GHz tile, sha256 ``7df8bcfa...``, and of the 1.2 GHz tile, ``6e7ac63f...``, as
in the run records "Release 1.0" and "Release 1.1"). The load port sits in every top, so each top was
laid out again by a new run from the RTL rather than by an ECO: the mend adds a flop and changes the
order check's logic, the 1.0 GHz grade's top has no spare cells, and a new run of a top took about ten
minutes here and met timing with margin. Each top's run ended with no router violation, and each LEF
abstract equals the released one (the 1.0 GHz grade's, the derivative's and the revision's byte for
byte release 1.0's).

Figures of the tops
-------------------

Sign-off figures of the whole runs with ``--record`` and of the own checks on the final files, against
release 1.4's (setup in func at SS, hold at FF, in ps; drop of the top alone; power at TT on the
workload):

====================== ==================== ==================== ==================== ====================
figure                 ``attn_cluster``     ``_1200``            ``_kv256``           ``_lp``
====================== ==================== ==================== ==================== ====================
setup, func, SS        +89.1 -> +48.0       +39.8 -> +34.9       +80.7 -> +56.7       +42.6 -> +28.7
hold, FF               +10.1 -> +8.8        +10.0 -> +10.6       +10.8 -> +11.8       +9.8 -> +9.5
IR drop, top           1.24% -> 1.170%      1.207% -> 1.209%     1.094% -> 1.095%     0.820% -> 0.897%
power                  91.86 -> 91.82 mW    112.5 -> 112.5 mW    86.54 -> 86.59 mW    73.96 -> 74.17 mW
flat setup / hold      +30.5 / +10.1 ->     +19.7 / +7.1 ->      +30.5 / +10.8 ->     +30.5 / +9.8 ->
                       +30.5 / +10.8        +19.7 / +10.6        +30.5 / +11.8        +30.5 / +9.5
insertion, SS          527.3 -> 522.8       534.4 -> 534.0       531.5 -> 532.1       526.6 -> 539.1
skew, SS               41.0 -> 37.7         48.1 -> 44.6         41.3 -> 43.3         44.4 -> 58.9
mean arrival, SS       525.7 -> 522.5       521.8 -> 525.2       525.5 -> 530.9       524.5 -> 526.8
hold buffers           6.53% -> 6.22%       5.10% -> 5.17%       6.44% -> 6.23%       7.08% -> 5.93%
====================== ==================== ==================== ==================== ====================

The worst functional setup paths moved: in the 1.0 GHz grade and the derivative they run from
``u_load.read_pointer`` through the load port's word select into the falling-edge write registers of an
SRAM wrapper (half a cycle), in the 1.2 GHz grade from the query staging's write register into its
macro, and in the revision from ``s_load_tvalid`` into the load port's FIFO count. The word select reads
only the read pointer and the word count, so those paths change with the new placement and not with
the mended logic. The revision's gate enables keep +53.4 ps (release 1.4: +42.6 ps). The mutant draws
left the survivors that ``tb/README.rst`` lists at each top (seven, and eight in the derivative), none
of them in the load port.

Revision 2 on the new layout
----------------------------

The spare map names the nets that it taps, and the new synthesis and repair named them otherwise, so
the first attempt stopped in the edit step (``net _00980_ has wiring on V4 and above, keeps 3 pins and
gains 1``: under the new numbering that name belongs to another net). The layout of release 1.4 was
rebuilt at commit ``6eb813c`` in a scratch folder, and each net that the map taps was found again in the
new netlist by its driver cone, four levels deep with registers and ports as leaves and buffers passed
through: the sixteen result-register outputs, the valid register's output, the ERROR select, the
strobed write, the read-data term of the other bits and the APB reset and capture terms, each with one
match. ``m_result_tready`` after its port buffer had two (the new layout adds a buffer before the
port buffer), and the port buffer's output was taken as before; the buffered core reset had fourteen,
and the one beside the gate was taken first. Where the cone no longer matched as a whole, the pin that
the net feeds found it: the two read-mux terms by their place in the cones of ``apb_prdata[0]`` and
``[1]``, the status load by the enables of the two clock gates that it drives. The moved flop's chains were taken from the new stitching: it now sits
between ``spare_2_flop`` and ``u_crossing.u_enable_sync.stage1`` in chain 32, and joins chain 34 after
``u_crossing.request``, the nearest ``pclk`` flop.

The second attempt stopped on the status load (``net _06653_ has wiring on V4 and above, keeps 4 pins
and gains 2``): the edit keeps wiring on V4 and above and can add branches only where the driver is the
one pin left. A probe of every tapped net's highest layer found three on M5 or above: the status load,
the ``pclk`` leaf beside group 19 and the buffered core reset beside it. The map now builds the status
load in group 6's spare XOR2 from the acknowledge's and the synchronized request's outputs (both on M4
at most), the same function as the released XOR in the load's place, takes the core reset from its
flop's output (M3, 36 um from the gate) and clocks the ``ERROR.NAN`` flop from ``clknet_leaf_0_pclk``
(M4), the leaf of its ``pclk`` neighbours. The third attempt ran through: 45 spares in use, 90 nets
with changed wiring on M2 to M4 (1,312.3 um added, 117.7 um removed), and sign-off's ``equiv``, ``rtl``
and ``frozen`` passed before the whole run with ``--record`` (SIGNOFF PASS, 30 passed). The earlier
map stays as ``eco/released/rev2_spares_release_1_4.txt``.

Within the release, ``make eco-drc`` drew revision 2's DRC with seeds 1 to 5 beside sign-off's default
draw: all 20 windows that the changed wiring crosses were drawn, each by one to five draws, with no
violation beyond the rules that stock blocks break (``make eco-drc-windows``: 20 of 20 drawn).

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
and every one agreed. Every own check and its self-test passed on the final files of every level, flat
timing of each top with its eight tiles included. The final GDS of each top is byte for byte the one
that the whole runs with ``--record`` signed off, so the figures above are this run's too.

Hand-offs
---------

Every hand-off's ``SHA256SUMS`` checks against its files. The tile's files in each (LEF, Liberty at SS,
TT and FF, netlist, SPEF and GDS) are release 1.4's byte for byte. The tops' files are new; their LEF
abstracts passed ``check-lef-grades`` and ``check-lef-derivative``, and the 1.0 GHz grade's, the
derivative's and the revision's are byte for byte release 1.0's. An excerpt of the tops' checksums::

    build/handoff           bb05c11b656901de...  attn_cluster.gds   eb213c122ad4042d...  attn_cluster.v
    build/handoff_1200      7ff0265f6ef69cd3...  attn_cluster.gds   1ea59c026013e80b...  attn_cluster.v
    build/handoff_1200_eco1 b214b99dcd2236d1...  attn_cluster.gds   7bf174356ed34872...  attn_cluster.v
    build/handoff_kv256     b706d7088260f182...  attn_cluster.gds   d5315885e79b33c0...  attn_cluster.v
    build/handoff_lp        022fb8bd301a43a0...  attn_cluster.gds   c308b6bb5a826de1...  attn_cluster.v
    LEF of the 1.0 GHz grade, the derivative and the revision: 5455660b48d4a1c2...

What changed since release 1.4
------------------------------

- ``rtl/attn_load_port.sv``: the restart of the beat order, as above, and the locked cluster bench with
  its new case.
- Every top laid out again; ``runs/signoff.csv`` holds the five tops' new figures; revision 2's spare
  map is that of the new layout, with the earlier one kept outside the build.
- The interface's order errors, the result port's rate after a stalled beat, the reset edges with
  ``test_mode`` at 1 and seven further sentences of the interface and the specification.

What stays open
---------------

- The items of release 1.4: surviving mutants (``tb/README.rst``), sampled DRC (each new top in its
  default draw, 188 of 940 windows), the SRAMs' typical-only views, and the read-timing checker beside
  sign-off: tried again with signoff 1.6d, the design check still fails ``bench/inside`` on its binds.
- The revision's worst setup path is now +28.7 ps, an input into the load port's FIFO count, and its
  skew 58.9 ps at SS, within the 100 ps allowed; its port registers stand 44.0 ps from the mean
  arrival, within 50 ps.
- Revision 2's flat setup is +13.1 ps at SS, on ``m_result_tvalid``, whose register now also drives
  the compare.
- The measured figures of "Floorplan and clocking" stay those of the runs that it names.
