Run r31: release runs of both levels on r30's outputs
=====================================================

Run r31 ran ``signoff run --release`` at both levels at commit e3e26f9, in
the working checkout, on the final outputs of r30 (copied unchanged from
r30's clone into the build folder). ``runs/signoff.csv`` holds r30's
recorded figures, and ``signoff/pending`` holds only the project's own
clock-report row::

   signoff run signoff/atn_tile.toml --release -j 6 --out build/signoff/atn_tile.release
   signoff run signoff/atn_unit.toml --release -j 8 --out build/signoff/atn_unit.release

The two ran side by side on 15 cores.

Tile
----

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 82 s
   PASS  clocks       10 of 10 items passed, 314 s
   PASS  gatesim      24 of 24 items passed, 564 s
   PASS  drc          3 of 3 items passed, 618 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  mutants      2 of 2 items passed, 651 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=5772.3 wire_length_um=1.5687e+05 power_mw=11.499
            setup_slack_ns=0.11416 hold_slack_ns=0.014294 ...
   SIGNOFF PASS atn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Unit
----

::

   PASS  slack        39 of 39 items passed, 93 s
   PASS  clocks       16 of 16 items passed, 248 s
   PASS  gatesim      24 of 24 items passed, 306 s
   PASS  ir           2 of 2 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1244 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=5675.6 wire_length_um=3.8754e+05 power_mw=113.65
            setup_slack_ns=0.050438 hold_slack_ns=0.009579 ...
   SIGNOFF PASS atn_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of both runs equal r30's, and the record check found them equal
to ``runs/signoff.csv``. No release is tagged from these runs;
``doc/release.rst`` describes release 1.0.
