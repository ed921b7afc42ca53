Run r26: make signoff from a clean clone, end to end
=====================================================

Run r26 built both levels with ``make signoff`` from a clean clone of commit
208988c, with an empty ``build/`` folder and an empty home folder, as CI
does, and ran it to the end without a restart or a hand-made step::

   git clone <repository> clone && cd clone && mkdir build
   env -i PATH="$PATH" HOME=<empty folder> PYTHON_EXE=<python with klayout> \
     make -j2 signoff TILE_SIGNOFF_JOBS=3 UNIT_SIGNOFF_JOBS=10 SIGNOFF_RUN_FLAGS=--record

It started at 19:35 UTC and ended at 00:51 UTC. Thread counts are the flow's
pinned ones: the tile's stages on 4 threads and its route on 6, the unit's
stages on 8 and its route and change stages on 12. Under ``make -j2`` the
tile's sign-off run (3 jobs) shared the machine with the unit's stages from
placement to the first iterations of its route, and the unit's synthesis
ran beside the tile's. Commits after 208988c change only documents and
``runs/``.

Tile
----

Stage times (``build/atn_tile/logs/stage_times.txt`` and the files' times)::

   synthesis       about 90 s
   floorplan       3 s     (4 threads)
   pins, taps      1 s
   pdn             17 s
   scan            1 s
   place           114 s
   cts             118 s
   groute          220 s
   route           2466 s  (6 threads)
   finish          52 s
   gds, views      about 130 s (six views, one corner a session)
   signoff run     about 1433 s (3 jobs, 20:27 to 20:52 UTC)

The tile's synthesized netlist and its routed views equal r23's byte for
byte (the same MD5 sums for ``synth.v``, ``atn_tile.lef`` and the three
Liberty views), and its sign-off run gave r12's figures again::

   PASS  slack        30 of 30 items passed, 478 s
   PASS  routing      6 of 6 items passed, 794 s
   PASS  gatesim      24 of 24 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  mutants      2 of 2 items passed, 1433 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=42407 die_area_um2=9447.8 core_area_um2=9395.4 cell_area_um2=5867.7
            wire_length_um=1.5469e+05 power_mw=11.576 period_ns=1.111 setup_slack_ns=0.11268
            hold_slack_ns=0.015448 timed_endpoints=12134 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS atn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone that has no locked copy beside it, as
in CI; ``record`` wrote the figures instead of comparing them.

Unit
----

The unit's synthesized netlist equals r23's (MD5 sum of ``synth.v``). Stage
times (``build/atn_unit/logs/stage_times.txt``)::

   floorplan to scan   24 s    (8 threads)
   place               872 s
   cts                 130 s
   groute              295 s
   route               11425 s (12 threads; first detailed route 6512 s,
                                second after the clock balance and repair 4781 s)
   eco                 769 s   (12 threads, 0 restarts)
   finish              53 s
   gds, views          about 130 s
   signoff run         about 1263 s (10 jobs, 00:15 to 00:37 UTC)

The placement is again not the same as r23's: the placement log equals
r23's up to ``optimize_mirroring``, which mirrored 11,810 cells where r23's
mirrored 11,808 (HPWL 305,834.4 um against 305,832.9 um), and every stage
after it differs.

The stages' own timing (SS is the slow corner, FF the fast)::

   7_place:            detailed placement worst slack 31.1 ps
   8_cts:              slow setup 15.4 ps, hold 13.9 ps; fast setup 218.7 ps, hold -2.0 ps
                       5,329 hold buffers
   9_groute:           slow setup 21.6 ps, hold 7.5 ps; fast setup 232.9 ps, hold 3.3 ps
                       1,270 hold buffers
   10_route_first:     slow setup 33.4 ps, hold -12.7 ps; fast setup 232.2 ps, hold -34.8 ps
   10_route_repaired:  slow setup 32.3 ps, hold 12.7 ps; fast setup 270.3 ps, hold 10.0 ps
                       451 hold buffers; 475 cells added, resized or moved, 926 nets to route again
   11_eco_input:       slow setup 31.6 ps, hold 11.5 ps; fast setup 252.4 ps, hold -17.1 ps
   11_eco_repaired:    slow setup 31.6 ps, hold 11.5 ps; fast setup 252.4 ps, hold 10.0 ps
                       1,546 hold buffers (748 to 0 ps, 798 to 10 ps), 9 slew misses mended
   final:              slow setup 32.5 ps, hold 12.1 ps; fast setup 253.4 ps, hold 7.8 ps

The change stage found only FF hold misses, on the tiles' inputs read with
their check arcs derated by 1.06; setup at SS was above its 30 ps margin,
so it ran no setup repair. It took up 33 nets whose wire ends on a pin's
shape at a routing grid line (``reports/11_eco_grid_contacts.rpt``), routed
2,466 nets again with the clock tree's non-default rule off, and put the
rule back::

   [INFO DRT-0199]   Number of violations = 1866.   (iteration 0, 3:50)
   [INFO DRT-0199]   Number of violations = 127.    (iteration 1, 4:26)
   [INFO DRT-0199]   Number of violations = 75.     (iteration 2, 0:33)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 3, 0:53)
   unit: change stage's detailed route took 665 s
   eco 12 threads 769 s, 0 restarts

Where the route stage's time went
---------------------------------

Both detailed routes of the route stage spent much of their time in the
router's late iterations, with fewer than 40 violations left, running on
one thread (the iteration's CPU time equals its elapsed time). From
``build/atn_unit/logs/10_route.log``:

=========  ======================  ==========  =========  =========
Route      Iteration               Violations  Elapsed    CPU
=========  ======================  ==========  =========  =========
first      0                       10,861      12:09      2:19:45
first      1                       1,561       19:47      3:49:46
first      2                       1,068       14:11      2:33:47
first      3                       30          9:30       1:30:14
first      4 (guides tiles)        4           30:26      35:14
first      5 (guides tiles)        4           12:12      12:12
first      6 (stubborn tiles)      0           8:37       1:34:32
second     0                       1,220       15:25      2:58:13
second     1                       57          13:50      2:40:12
second     2                       38          6:10       21:22
second     3 (guides tiles)        3           18:42      21:50
second     4 (guides tiles)        3           12:43      12:43
second     5 (stubborn tiles)      0           10:53      2:03:32
=========  ======================  ==========  =========  =========

The four "guides tiles" iterations took 74 minutes, nearly all on one
thread, to bring 34 violations to 3 or to leave 4 or 3 unchanged; the
"stubborn tiles" iterations then cleared the last in 9 and 11 minutes on
all threads. Where those few violations lay was not found: the router
writes its marker report only every tenth iteration here
(``-drc_report_iter_step 10``), and both routes ended before the tenth. In
r23, whose placement differed, the first route took 2,920 s and the
second 3,809 s, with one late iteration of 27 minutes, mostly on one
thread.

The second route is the first to run with the clock nets' non-default rule
off (commit 73a1634). Its iteration 0 took 15.4 minutes for 926 changed
nets, against 11 minutes with the rule on in r23 for 1,621, so taking the
rule off did not shorten the route stage; it did not harm the route
either (0 violations left, and the change stage routed clean on it).

Unit sign-off
-------------

The unit's sign-off run, 10 jobs::

   PASS  slack        39 of 39 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 444 s
   PASS  routing      6 of 6 items passed, 523 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1263 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=30390 die_area_um2=99643 core_area_um2=99511 cell_area_um2=5950.5
            wire_length_um=3.7238e+05 power_mw=114.29 period_ns=1.111 setup_slack_ns=0.032268
            hold_slack_ns=0.006665 timed_endpoints=33510 exceptions=25 excepted_endpoints=5006
   SIGNOFF PASS atn_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

From its ``report.json``:

- setup +32.3 ps at SS (func, ``prob_ready`` into
  ``u_collector/prob_data[18]``), +195.8 ps at TT, +281.2 ps at FF; shift
  +255.9 ps at SS;
- hold +6.7 ps at SS (func and shift, ``test_scan_in[35]`` into
  ``u_broadcast/g_row[0].u_row/sin_n_q[40]``'s SI), +9.5 ps at TT, +7.8 ps
  at FF (``u_broadcast/g_row[0].u_row/sin_n_q[32]`` into
  ``u_reg_file/pos_wdata[1]``'s SI);
- output setup +83.7 ps and output hold +49.3 ps, at their worst corners;
- clock skew 59.4 ps, port skew 17.6 ps, clock slew 41.8 ps;
- worst data slew 0.285 ns at SS against 0.32 ns
  (``u_collector/res_data_q[169]``'s D), no pin over at any corner;
- 40,839 placed cells, 5,950.5 um2 of cell area, 114.29 mW.

``--record`` wrote these figures to the clone's ``runs/signoff.csv``, which
is committed with this record (the unit's rows change from r25's; the
tile's are unchanged).

The project's scripts
---------------------

On the same final databases, from ``make signoff``'s ``signoff-scripts``::

   SCAN FLUSH PASS (tile, 4 chains; unit, 44 chains)
   reset-x-test: PASS       LATENCY PASS (11 and 14 cycles)
   flat_timing: func slow setup worst slack 11.7 ps, hold 23.5 ps      FLAT PASS
   flat_timing: func fast setup 257.5 ps, hold 3.6 ps                  FLAT PASS
   flat_timing: shift slow setup 255.9 ps, hold 27.0 ps                FLAT PASS
   flat_timing: shift fast setup 597.7 ps, hold 3.6 ps                 FLAT PASS
   check_vt_share: PASS (0.00% SLVT: 45,559 logic cells in the tile, 40,839 in the unit)
   ir_sum: VDD: worst sum 1.382% against 2.4% at peak load, 1.727% against 3.0% at 1.25 times peak load
   ir_sum: VSS: worst sum 1.189% against 2.4% at peak load, 1.487% against 3.0% at 1.25 times peak load
   clock_report: FAIL, launch and capture differ by more than 25.0 ps on some path at SS
   check_floorplan: PASS     check_floorplan_unit: PASS
   signoff-scripts: FAIL: clock-report

Flat setup's worst path is the one that the unit's sign-off names,
``prob_ready`` into ``u_collector/prob_data[18]`` (+11.7 ps against
+32.3 ps on the unit's own clock reference). Flat hold's worst is at FF on
a tile input, ``u_broadcast/g_row[0].u_row/control_q[7]`` into
``u_tile0/bc_tile_q[2]`` (+3.6 ps), where the change stage had repaired to
10 ps with the tiles' check arcs derated.

``clock-report`` (``build/final_checks/clock_report.log``)::

   Insertion delay, ps
   class             sinks   SS min  SS mean   SS max   FF min  FF mean   FF max
   clk_core free      3228    477.9    493.8    517.4    290.2    301.5    314.9
   clk_core gated     3990    457.0    484.3    506.1    277.7    295.1    315.9
   clk_core sram         1    520.4    520.4    520.4    318.5    318.5    318.5
   clk_core tile         8    444.3    482.3    521.1    283.8    310.7    338.4
   clk_reg free        156    130.4    134.2    137.8     71.9     74.8     77.5
   corner check    paths     over    worst     mean
   slow   hold     16247      792     44.4      6.2
   slow   setup    16104      757     44.4      6.5
   fast   hold     16241       67     31.7      4.7
   Hold buffers by the endpoint that they serve (8332 in all)
     data input, free                657
     data input, gated              1232
     scan input, free               1029
     scan input, gated              3119
     tile input                     2295

The target of 25 ps between launch and capture clocks stays unmet, with
the fewest paths over of any run so far (792 of 16,247 at SS, worst
44.4 ps, a broadcast row's ``data_n_q[29]`` into a register-file flop's
SI; r25: 1,423, worst 59.0 ps; r21: 1,592, worst 50.7 ps). It stands in
``signoff/pending`` under the project's own key.

![The unit's final layout (r26)](r26_unit_routed.png)

Drawn by ``flow/unit/snapshot.py`` in the unit's GDS stage from
``build/atn_unit/final.def``.

Verdict
-------

``make signoff`` ran from a clean clone of commit 208988c to the end in 5
hours 16 minutes (19:35 to 00:51 UTC), with no restart and no hand-made
step. Both levels ended SIGNOFF PASS with ``--record``, and every script of
the project's passed on the same final outputs but ``clock-report``, whose
target is open; so ``make`` itself ended with an error, in
``signoff-scripts``. The unit's margins are wider than r25's: setup
+32.3 ps and hold +6.7 ps at SS on the tiles' views (r25: +29.2 and
+2.3 ps), flat setup +11.7 ps (r25: +3.4 ps); flat hold is +3.6 ps at FF
(r25: +5.3 ps).

What this leaves
----------------

- The unit's route stage took 11,425 s, of which about 74 minutes went to
  four late router iterations on one thread; where their few violations lay
  was not found (above).
- Flat hold at FF is +3.6 ps on a tile input, against the change stage's
  10 ps there; the 6 ps between them is the difference between the derated
  views and the tiles' own netlists and extraction.
- The unit's placement is not repeated bit for bit at 8 threads, so a later
  run of the same commit gives figures near, not equal to, these.
