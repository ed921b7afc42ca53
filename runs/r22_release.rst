Run r22: release runs of both levels
====================================

Run r22 ran ``signoff run --release`` at both levels on the final outputs of
r19 (tile) and r21 (unit), with ``signoff/pending`` empty::

   signoff run signoff/atn_tile.toml --release -j 3 --out build/signoff/atn_tile.release    # commit 9ffc308
   signoff run signoff/atn_unit.toml --release -j 10 --out build/signoff/atn_unit.release   # commit e1d97d6

The two commits differ in ``runs/signoff.csv`` (the unit's figures recorded
by r21) and run records. The tile ran beside the unit's whole sign-off run,
the unit beside the unit's power and IR runs at FF and TT.

Tile
----

::

   PASS  slack        30 of 30 items passed, 778 s
   PASS  ir           2 of 2 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 1510 s
   PASS  mutants      2 of 2 items passed, 1622 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=42407 die_area_um2=9447.8 core_area_um2=9395.4 cell_area_um2=5867.7
            wire_length_um=1.5469e+05 power_mw=11.576 period_ns=1.111 setup_slack_ns=0.11268
            hold_slack_ns=0.015448 timed_endpoints=12134 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS atn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures equal r12's and r19's. Mutant survivors: the leading-zero
count's top leaf (all draw) and the sum's align-gate enable (control draw),
as before.

Unit
----

::

   PASS  slack        39 of 39 items passed, 148 s
   PASS  power        4 of 4 items passed, 396 s
   PASS  ir           2 of 2 items passed, 593 s
   PASS  mutants      2 of 2 items passed, 967 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_key_interval_cycles=8 bench_power_from_ns=7748.7 bench_power_to_ns=10442 synth_cells=30390
            die_area_um2=99643 core_area_um2=99511 cell_area_um2=5880.6 wire_length_um=3.7154e+05
            power_mw=114.08 period_ns=1.111 setup_slack_ns=0.03838 hold_slack_ns=0.008574
            timed_endpoints=33510 exceptions=25 excepted_endpoints=5006 max_delays_ns=1.111
   SIGNOFF PASS atn_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run took about 22 minutes on 10 jobs, and its figures equal
r21's recorded ones. The record check compared 18 figures with
``runs/signoff.csv``.

Other runs on the same outputs
------------------------------

* ``make handoff`` at commit 7aba68d wrote 25 files and
  ``build/handoff/MANIFEST.json`` from r19's tile and r21's unit.
* ``make power-corners`` (the unit's TT and FF runs) and ``make power-report
  POWER_TILE_RUN=r19 POWER_UNIT_RUN=r21`` gave the maps and tables of
  ``doc/power_grid.rst``.
* ``make bist-fault-gate`` (commit d0fa142): the memory BIST's six runs
  (two with the good SRAM model, four with a planted fault) pass on the
  unit's final netlist with the tiles in RTL, about 4 s a run. The good
  model's binary, run expecting a stuck-at-0 fault, ends ``BIST FAULT FAIL``
  (``test_bist_fail 0, expected 1``), as it must.
