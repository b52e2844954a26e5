Top first sign-off
==================

The routed top (run record ``top_first_route``) went through whole sign-off runs
(``signoff run signoff/attn_cluster.toml --out build/attn_cluster/signoff``, 4 jobs, 63 minutes, of which
DRC took about an hour on 188 of the die's 940 windows). The tile is read as its LEF, Liberty and GDS,
and the SRAMs as black boxes with typical-only views, so timing, power and drop that touch them are
estimates.

First run
---------

The first run failed six checks::

  FAIL  structure    6 of 7 items passed
        fail unread_input: 37 unread inputs not listed under [[allow]] what = "unread_input": apb_pprot[0], ...
  ERROR power        error run: macro attn_tile: there is no file build/attn_tile/final/attn_tile.gds
  ERROR ir           error run: macro attn_tile: there is no file build/attn_tile/final/attn_tile.gds
  FAIL  gatesim      0 of 24 items passed
  ERROR levels       error run: macro attn_tile: there is no file build/attn_tile/final/attn_tile.gds
  ERROR record       error run: runs/signoff.csv has no row for attn_cluster

The unread inputs are the APB write data and strobe bits above the only writable field (bit 0 of CTRL
and ERROR) and PPROT, which the specification ignores. They are now listed with that reason. Power, drop
and levels could not run, because the tile's GDS was being written again while they read it. A second
run of those checks alone passed structure, power and drop.

Between the runs the layout scripts were brought back to commands that OpenROAD has as well: the
trunk's layers now come from the clock layer range of the global route, the clock tree is built without
a bound on its skew, and the line is measured on global routes without extraction rules, which moved
the line's allowance from 12 to 20 ps (see ``top_clock_tree``). The figures below are from the second
whole run on that layout, which also wrote the top's row of ``runs/signoff.csv``.

Results
-------

====================== =====================================================================
check                  result
====================== =====================================================================
27 checks              pass, among them slack, clocks, electrical, routing, drc, lvs, equiv,
                       rtl, crossings, power and ir
gatesim                fails in all 24 runs: the tile RTL's assertion stream_query_one_cycle
                       fires at the first edge from random starts, before any reset
levels                 fails: the tile's own run judged an earlier stream of its GDS
====================== =====================================================================

=============================== ===========================================
figure                          value
=============================== ===========================================
setup slack, func               +41.3 ps (SS), +178.9 ps (TT), +239.3 ps (FF)
hold slack, func and shift      +35.5 ps (SS), +19.7 ps (TT), +11.0 ps (FF)
clock slew at registers, TT     25.2 ps (at most 60)
port register skew, clk_core    34.7 ps at SS (at most 50)
power (TT, workload)            54.7 mW, 50.7 mW of it the macros' figures
static drop                     VDD 1.05%, VSS 1.15% (at most 1.5%)
DRC                             0 markers beyond those of stock blocks
                                (112,193 of those)
router markers, opens, shorts   0, 0, 0
=============================== ===========================================

The project's flat checks on both levels' netlists and sign-off's parasitics
(``make check-flat-clock check-flat-timing FLAT_STAGE=final`` with the top's and the tile's sign-off
folders) passed:

====== =========== ======== ==================
corner insertion   skew     flat timing
====== =========== ======== ==================
SS     549.8 ps    33.9 ps  setup +26.1 ps
TT     408.4 ps    27.5 ps
FF     326.5 ps    24.9 ps  hold +2.0 ps
====== =========== ======== ==================

Both misses stand in ``signoff/pending``. Neither is in the layout: the first needs the tile's
assertion held off until a reset has been seen, the second a run of the tile's own on the GDS that the
top merges.

Not checked: the project's scan shift check stops at the lockup latches, which it does not know, and
reports the chains from ``scan_in[32]`` and ``scan_in[33]`` as reaching nothing. On a copy of the final
netlist with each latch replaced by a buffer, all 35 chains traced and shifted with no error (11,703
bits checked). The check itself has to learn the latch before it covers these two chains.
