Run r18: the tile's release run again, after the sign-off views
===============================================================

``signoff run signoff/atn_tile.toml --release -j 6`` in the working checkout
at commit f3855cc, on ``build/atn_tile``'s final outputs of r12b. The tile's
flow and RTL are those of r15. Since r15 the tile also writes sign-off views
without port loads (commit 4d6d4aa); its routed views were written again by
the changed script and came out byte-identical, and the tile's own sign-off
reads neither. Times are each check's end after the run's start::

   PASS  slack        30 of 30 items passed, 219 s
   PASS  power        3 of 3 items passed, 547 s
   PASS  drc          3 of 3 items passed, 660 s
   PASS  ir           2 of 2 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 690 s
   figures: bench_key_interval_cycles=8 bench_power_from_ns=7748.7 bench_power_to_ns=10442 synth_cells=42407
            die_area_um2=9447.8 core_area_um2=9395.4 cell_area_um2=5867.7 wire_length_um=1.5469e+05
            power_mw=11.576 period_ns=1.111 setup_slack_ns=0.11268 hold_slack_ns=0.015448
            timed_endpoints=12134 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS atn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures equal r15's and those recorded for r12b in ``runs/signoff.csv``.
The mutant survivors are r12's (the leading-zero count's top leaf and the
sum's align-gate enable).
