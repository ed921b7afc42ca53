Run r19: the tile rebuilt from an empty build folder, its sign-off and release runs
==================================================================================

The build folder was empty at the start of this run, so the tile was built
again from synthesis with the committed flow (the tile's flow, constraints and
RTL are those of r15; the later commits change the unit's flow and the
documents)::

   make tile-gds tile-views tile-views-signoff      # commit 9460006, 4 threads, route 6
   signoff run signoff/atn_tile.toml -j 3 --record --out build/signoff/atn_tile
   signoff run signoff/atn_tile.toml --release -j 3 --out build/signoff/atn_tile.release   # commit 51a70cc

The unit's flow ran beside both sign-off runs, so their check times are
longer than r18's.

![Routed tile](r19_tile_routed.png)

Stages
------

``build/atn_tile/logs/stage_times.txt``::

   floorplan 4 s, pins 0 s, taps 1 s, pdn 15 s, scan 1 s, place 109 s,
   cts 112 s, groute 296 s, route 2,456 s (6 threads), finish 56 s

::

   9_groute: slow setup worst slack 75.6 ps, TNS 0.0 ps, hold worst slack 32.1 ps
   9_groute: fast setup worst slack 377.0 ps, TNS 0.0 ps, hold worst slack 17.0 ps
   final: slow setup worst slack 112.7 ps, TNS 0.0 ps, hold worst slack 28.2 ps
   final: fast setup worst slack 385.2 ps, TNS 0.0 ps, hold worst slack 15.4 ps

Sign-off
--------

The recorded run wrote the same 15 figures to ``runs/signoff.csv`` that r12b
had recorded, so the file did not change. The release run, with each
check's end after the run's start::

   PASS  lvs          7 of 7 items passed, 123 s
   PASS  slack        30 of 30 items passed, 720 s
   PASS  routing      6 of 6 items passed, 744 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  gatesim      24 of 24 items passed, 1219 s
   PASS  drc          3 of 3 items passed, 1251 s
   PASS  mutants      2 of 2 items passed, 1337 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_key_interval_cycles=8 bench_power_from_ns=7748.7 bench_power_to_ns=10442 synth_cells=42407
            die_area_um2=9447.8 core_area_um2=9395.4 cell_area_um2=5867.7 wire_length_um=1.5469e+05
            power_mw=11.576 period_ns=1.111 setup_slack_ns=0.11268 hold_slack_ns=0.015448
            timed_endpoints=12134 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS atn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures equal r12b's, r15's and r18's. The mutant survivors are r12's
(the leading-zero count's top leaf and the sum's align-gate enable). The
picture differs from r12's file in its bytes; it was not compared pixel by
pixel.
