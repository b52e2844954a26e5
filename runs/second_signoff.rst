Second sign-off
===============

Both levels after the changes that the first sign-off (run record "Top first sign-off") called for,
judged in whole runs of the sign-off command in the working build, then rebuilt and judged again from a
clean checkout by ``make signoff``.

What changed
------------

- The tile units' assertions wait until the reset has been high on four edges in a row, and the bench
  judges result beats only once a core reset has acted (``attn_reset_seen``). Gate-level runs start
  every register at random, and four registers lie on the reset's path into a tile, so a random start
  looked like a one-cycle reset. The synthesized netlists of both levels are unchanged by it.
- The tile's clock tree is built with OpenROAD's options alone, and the builder's root repeat is taken
  out (run record "Tile clock tree"). Setup repair after the tree and on the global routes keeps a
  10 ps margin, and hold repair keeps clear of it.
- At the top, the last two stages of the delay line are sized together, for the loop's length and one
  stage more, since with the shorter tile tree the top's registers stayed 8.6 ps early.
- Each of the result port's 130 outputs gets one HB1 delay cell after the tree. Flat timing counts
  the port budgets from a register in a tile, which the clock reaches about 23 ps later at FF than the
  top's own reference register, and read hold at these outputs up to 1.3 ps short.
- The top's GDS is written without time stamps (merge script), as the tile's already was.
- The project's scan check follows lockup latches, and so traces the top's two latched chains.

Tile
----

``signoff run -j 6 signoff/attn_tile.toml --record`` on the routed tile: **SIGNOFF PASS**, 26 checks
passed, 8 not applicable: the layout holds no macro and no hardened block, the kit has no antenna rules,
the configuration lists no goal with a bound, no fault, no frozen item and no rebuilt view, and record
wrote its 18 figures to ``runs/signoff.csv`` instead of comparing them::

  PASS  slack        30 of 30 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=============================== ===========================================
figure                          value
=============================== ===========================================
setup slack, func               +11.3 ps (SS)
hold slack, func and shift      +2.2 ps (FF)
register clock arrival, mean    198.2 ps (SS), 145.4 ps (TT), 115.5 ps (FF)
clock skew                      30.8 ps
static drop                     0.07% (0.48 mV)
DRC                             0 (17,254 markers of rules that stock blocks break)
cells                           31,517 placed, 5,091 um2, 4.64 mW
coverage                        94.1% of lines, 94.2% of branches
mutants                         86.7% caught (26 of 30), 85% in control logic
=============================== ===========================================

Top
---

``signoff run -j 6 signoff/attn_cluster.toml`` on the routed top, with the tile's run above for the
levels check: **SIGNOFF PASS**, 30 checks passed, 4 not applicable (no frozen item, no rebuilt view,
no antenna rules in the kit, no fault listed)::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 188 of the die's 940 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS attn_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run read the top's GDS as merged before the merge lost its time stamps. The merge script change
moved no shape: the DEF is the same, and only the GDS header differs.

=============================== ===========================================
figure                          value
=============================== ===========================================
setup slack, func               +89.1 ps (SS), +189.8 ps (TT), +251.8 ps (FF)
hold slack, func and shift      +29.6 ps (SS), +19.8 ps (TT), +10.1 ps (FF)
clock arrival, clk_core, mean   525.7 ps (SS), 379.8 ps (TT), 296.7 ps (FF)
clock skew, port register skew  89.7 ps, 43.0 ps
static drop                     1.24% (8.7 mV, at most 1.5%)
DRC                             0 beyond the 111,127 markers of rules that stock blocks break
power (TT, workload)            91.9 mW, 87.9 mW of it the macros: each tile at its own run's
                                4.64 mW, the SRAMs at their stated figures
cells                           10,988 placed, 1,727 um2
coverage                        95.9% of lines, 96.2% of branches
mutants                         90% caught (27 of 30), 80% in control logic (16 of 20)
=============================== ===========================================

The three surviving mutants of the top's draw, from the run's notes, are still to get a test that
catches them: ``!apb_reset`` stuck at 1 in the status crossing's capture condition, the accumulator's
``write_pending`` stuck at 1 in ``u_tile6``, and the result SRAM wrapper's ``write_enable_q`` stuck
at 1.

Own checks on the final files
-----------------------------

Run on the final netlists and DEFs of both levels and on the sign-off command's parasitics
(``make checks check-selftest`` with the ``CHECK_*`` files of ``build/*/final``, and
``make check-flat-timing check-flat-clock check-flat-power FLAT_STAGE=final``):

============================== ====================================================================
check                          result
============================== ====================================================================
flat timing                    setup +30.5 ps at SS, hold +10.1 ps at FF; tile-to-tile links
                               +474.1 ps and +80.8 ps
insertion delay                527.3 ps (SS), 390.0 ps (TT), 310.8 ps (FF), at most 595
skew                           41.0 ps (SS), 32.4 ps (TT), 30.1 ps (FF), at most 100
idle power                     5.46% of the load window (3.04 of 55.58 mW, TT), at most 15%
SLVT share, hold buffers       0% and 4.74% (tile), 0% and 6.53% (top)
tile-to-tile nets              no top cell on 2,135 link bits
scan shift                     tile 4 chains (6,929 flops); top with tiles 35 chains (57,947
                               flops), 11,703 bits checked, no error
four-state reset               no unknown control output in 1,915 samples, RTL and netlists
============================== ====================================================================

The flat checks read the top's parasitics from a sign-off run of the parasitics check alone on the
same routed top (``--only parasitics``), which the whole run above then extracted again.

Clean rebuild
-------------

``make signoff`` from a clean clone of the repository at commit e37b4ad, with an empty
build folder and 8 threads a tool: 72 minutes from synthesis to the last own check, exit status 0.

- Tile: **SIGNOFF PASS**, 27 checks passed, with record comparing its 18 figures to
  ``runs/signoff.csv``.
- Top: **SIGNOFF PASS**, 30 checks passed, levels and record among them.
- Own checks, each with its self-test failing as expected on its damaged input: flat timing +30.5 ps
  setup and +10.1 ps hold, insertion 527.3/390.0/310.8 ps and skew 41.0/32.4/30.1 ps at SS/TT/FF,
  idle power 5.46%, scan shift, cell mix, tile links and four-state reset, all with the figures above.
- The rebuilt tile GDS, DEF, netlist, LEF and Liberty views, and the top's DEF and netlist, are byte
  for byte those of the working build. The top's GDS then still carried time stamps; its merge has
  written none since.
