Runs r24 and r25: the change stage's DRT-1231 found and fixed, and r23 carried to the end
=========================================================================================

Both runs went on in r23's clone (``runs/r23_make_signoff.rst``): the tile and
the unit's stages up to its route stage are r23's, built from an empty
``build/`` folder at commit 8e5c6c6 (whose inputs to those stages equal those
of every later commit named here, by the stamps' content hashes). The clone
was then pulled to a later commit and ``make signoff`` was started again in
it, so that only the change stage and what follows it ran anew::

   git pull   # in r23's clone
   env -i PATH="$PATH" HOME=<empty folder> PYTHON_EXE=<python with klayout> \
     make -j2 signoff TILE_SIGNOFF_JOBS=3 UNIT_SIGNOFF_JOBS=10 SIGNOFF_RUN_FLAGS=--record

This is not the end-to-end ``make signoff`` from a clean clone that the
project still owes: r23's stages before the change stage ran at 8e5c6c6,
the change stage and those after it at b80c422 (r24) and d7dc4eb (r25).

Why r23's change stage stopped
------------------------------

The router stops with DRT-1231 when a worker takes in a pin whose net's wire
touches the pin's shape inside the worker's box while none of the pin's
access points lies inside it. The workers' edges lie on the global routing
grid (570 nm, from 0), and the router splits its wires at those edges. Read
from r23's routed database (``build/atn_unit/10_route.odb``):

- The preferred access point of every one of its 131,766 signal pins was the
  same in the change stage's session as in the route stage's (pin access
  run again on the repaired database and compared, pin by pin).
- The SI pin of ``u_reg_file/g_inv_freq[2].copy_n_q[31]`` (SDFHx1, MX)
  has an M2 shape from x = 116.729 to 116.852 um and its access point at
  116.757 um; its net's M2 wire ends on the shape at x = 116.850 um, which is
  a grid line (205 x 0.570). A worker whose left edge is that line holds the
  wire's end and not the access point.
- 15,440 of the 20,218 pins with M2 shapes (the scan flops' SI, SE and D
  pins above all) have a wire end on the shape off the preferred access
  point; 47 of them have it on a grid line. All three pins that stopped r23
  (the two register-file SI pins and ``u_collector/g_record[4].g_word[1].
  word_q[11]``'s SE pin) are among the 47.
- The change stage's first route began with 227 M1 and about 400 M2
  spacing markers between clock nets and the rails, none of which the route
  stage's own route had reported. They are the clock tree's non-default
  rule (265 nets, wider spacing) read on the route stage's pin shapes. They
  keep the workers in the spine busy in every iteration.

What was tried in this session, in order, each on r23's routed database:

==========  =====================================================  ============================================
Commit      Change stage                                            Result
==========  =====================================================  ============================================
7278049     on DRT-1231, start again in a new session from the      DRT-1231 on copy_n_q[31]/SI after 2,450 s;
            repaired database with the named cells' nets taken     the restart, on program_q[31]/SI after
            up (the in-session retry removed)                      2,593 s, as r23's retries; stopped in the
                                                                   second restart
a7aedb5     and the clock nets routed without their rule           iteration 0 in 4.4 minutes (13.1 in r23);
                                                                   1,972 and 111 violations after iterations
                                                                   0 and 1; DRT-1231 on the same pin after
                                                                   625 s; stopped
b80c422     and the nets of the 47 pins taken up ahead of the      routed clean in 748 s, no restart (r24)
            route (``grid_edge_contact_nets`` in
            ``flow/unit/eco_route.tcl``)
==========  =====================================================  ============================================

Run r24 (commit b80c422)
------------------------

The change stage (``build/atn_unit/logs/11_eco.log``)::

   11_eco_input: slow setup worst slack 15.8 ps, TNS 0.0 ps, hold worst slack 10.6 ps
   11_eco_input: fast setup worst slack 267.0 ps, TNS 0.0 ps, hold worst slack -16.6 ps
   unit: misses on the extraction: fast hold
   [INFO RSZ-0032] Inserted 765 hold buffers.
   [INFO RSZ-0032] Inserted 845 hold buffers.
   11_eco_repaired: fast setup worst slack 267.0 ps, TNS 0.0 ps, hold worst slack 10.0 ps
   unit: 47 nets end on a pin's shape at a routing grid line, taken up ahead of the route
   unit: 1799 cells added, resized or moved, 2873 nets to route again
   unit: 265 clock nets routed without their non-default rule
   [INFO DRT-0199]   Number of violations = 2181.   (iteration 0, 4:37)
   [INFO DRT-0199]   Number of violations = 118.    (iteration 1, 4:35)
   [INFO DRT-0199]   Number of violations = 92.     (iteration 2, 0:44)
   [INFO DRT-0199]   Number of violations = 0.      (iteration 3, 0:40)
   unit: change stage's detailed route took 748 s
   unit: non-default rule back on 265 clock nets
   eco 12 threads 853 s, 0 restarts

The change stage's misses were all FF hold on the tiles' inputs, read with
the tiles' check arcs derated by 1.06 (worst ``u_tile2/bc_sin[25]``,
-16.6 ps). The finish stage then read SS setup +14.6 ps and FF hold
+8.0 ps.

The tile's sign-off run (the same outputs as r23's, run again because
``signoff-unit`` depends on it) ended as in r23::

   SIGNOFF PASS atn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The unit's sign-off run, 10 jobs, about 21 minutes::

   PASS  slack        39 of 39 items passed, 95 s
   PASS  gatesim      24 of 24 items passed, 336 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  mutants      2 of 2 items passed, 858 s
   PASS  drc          3 of 3 items passed, 1215 s
   figures: ... synth_cells=30390 die_area_um2=99643 core_area_um2=99511 cell_area_um2=5967
            wire_length_um=3.7303e+05 power_mw=114.33 period_ns=1.111 setup_slack_ns=0.021124
            hold_slack_ns=0.002289 timed_endpoints=33510 exceptions=25 excepted_endpoints=5006
   SIGNOFF PASS atn_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

From its ``report.json``: setup +21.1 ps (func SS), +186.0 (TT), +269.5
(FF); hold +2.3 ps at SS (func and shift; ``test_scan_in[35]`` through
``hold11497`` into ``u_broadcast/g_row[0].u_row/sin_n_q[40]``'s SI), +5.2
at TT, +5.3 at FF; clock skew 68.5 ps, port skew 24.6 ps, clock slew
46.4 ps; the worst data slew 0.285 ns against 0.32 ns
(``u_collector/res_data_q[169]``'s D).

The project's scripts on the same final databases::

   scan flush: PASS, 4 chains (tile) and 44 chains (unit)
   reset-x-test: PASS        latency-test: PASS (11 and 14 cycles)
   flat_timing: func slow setup worst slack -4.8 ps, TNS -13.9 ps      FAIL
   flat_timing: func slow hold worst slack 21.8 ps
   flat_timing: func fast setup 246.2 ps, hold 5.3 ps                 PASS
   flat_timing: shift slow setup 286.0 ps, hold 22.5 ps               PASS
   flat_timing: shift fast setup 598.6 ps, hold 5.3 ps                PASS
   check_vt_share: PASS (both)
   ir_sum: VDD: worst sum 1.382% against 2.4% at peak load, 1.727% against 3.0% at 1.25 times peak load
   ir_sum: VSS: worst sum 1.189% against 2.4% at peak load, 1.487% against 3.0% at 1.25 times peak load
   clock_report: FAIL, launch and capture differ by more than 25.0 ps on some path at SS
   check_floorplan: PASS     check_floorplan_unit: PASS
   signoff-scripts: FAIL: flat-timing clock-report

``clock-report`` is the target that stands in ``signoff/pending``: at SS
1,423 of 16,247 hold paths over 25 ps, worst 59.0 ps (a register-file
program flop into a lane's ``freq_q[10]`` SI); insertion delay at SS
501.5 ps mean for free registers, 485.1 ps for gated ones; 8,509 hold
buffers (643 free and 1,427 gated data inputs, 1,026 free and 2,906 gated
scan inputs, 2,507 tile inputs).

Flat timing missed on the path that r11 named: ``prob_ready`` into
``u_collector/prob_data[11]`` (and 4 more ``prob_data`` bits, down to
-1.1 ps). Its port budget counts from the flat mean register clock, 517.0 ps
at SS, where the change stage counted from the unit's own, 492.9 ps; the
change stage read the same path at +15.8 ps and repaired setup only below
10 ps. The path runs through ``u_collector/_10734_``, a NOR2x1 that drives
11 loads with a 176 ps slew.

Run r25 (commit d7dc4eb)
------------------------

The change stage repairs setup below 30 ps and counts a setup slack under
30 ps as a miss, so that the difference between the two references is
repaired in the unit. The clone was pulled to d7dc4eb, which also holds
commit 73a1634's change to the route stage's second route; to keep r23's
route stage database, ``make`` was told not to remake it::

   env -i PATH="$PATH" HOME=<empty folder> PYTHON_EXE=<python with klayout> \
     make -j2 -o build/atn_unit/10_route.odb signoff TILE_SIGNOFF_JOBS=3 UNIT_SIGNOFF_JOBS=10 SIGNOFF_RUN_FLAGS=--record

So r25's route stage database is r23's, built by the route stage of
8e5c6c6, not by that of d7dc4eb. The change stage::

   unit: misses on the extraction: slow setup under 30 ps, fast hold
   [INFO RSZ-0099] Repairing 3 out of 32 (10.00%) violating endpoints...
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   11_eco_repaired: slow setup worst slack 22.1 ps, TNS 0.0 ps, hold worst slack 10.6 ps
   11_eco_repaired: fast setup worst slack 267.0 ps, TNS 0.0 ps, hold worst slack 10.0 ps
   unit: 47 nets end on a pin's shape at a routing grid line, taken up ahead of the route
   unit: 1802 cells added, resized or moved, 2880 nets to route again
   unit: change stage's detailed route took 893 s
   unit: 0 violations left
   eco 12 threads 1020 s, 0 restarts
   final: slow setup worst slack 22.7 ps, TNS 0.0 ps, hold worst slack 9.2 ps

The setup repair stopped at 22.1 ps with 11 endpoints still under 30 ps: it
repairs 10% of the endpoints under the margin in each pass
(``-repair_tns 10``) and resized three cells. The tile's sign-off run again
ended SIGNOFF PASS with the same figures. The unit's::

   PASS  slack        39 of 39 items passed, 103 s
   PASS  mutants      2 of 2 items passed, 905 s
   PASS  drc          3 of 3 items passed, 1202 s
   figures: ... synth_cells=30390 die_area_um2=99643 core_area_um2=99511 cell_area_um2=5967.1
            wire_length_um=3.7303e+05 power_mw=114.33 period_ns=1.111 setup_slack_ns=0.029239
            hold_slack_ns=0.002288 timed_endpoints=33510 exceptions=25 excepted_endpoints=5006
   SIGNOFF PASS atn_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``--record`` wrote these figures to the clone's ``runs/signoff.csv``,
which is committed with this record (the unit's rows change from r21's).
Setup +29.2 ps at SS, +186.0 at TT, +269.5 at FF; hold +2.3 ps at SS,
+5.2 at TT, +5.3 at FF (the same scan input port path as r24); clock skew
68.5 ps, port skew 24.6 ps, clock slew 46.4 ps.

The project's scripts::

   SCAN FLUSH PASS (tile, 4 chains; unit, 44 chains)
   reset-x-test: PASS       LATENCY PASS
   flat_timing: func slow setup worst slack 3.4 ps, hold 21.8 ps       PASS
   flat_timing: func fast setup 246.3 ps, hold 5.3 ps                  PASS
   flat_timing: shift slow setup 285.9 ps, hold 22.5 ps                PASS
   flat_timing: shift fast setup 598.6 ps, hold 5.3 ps                 PASS
   check_vt_share: PASS (0.00% SLVT on both)
   ir_sum: VDD: worst sum 1.382% against 2.4% at peak load, 1.727% against 3.0% at 1.25 times peak load
   ir_sum: VSS: worst sum 1.189% against 2.4% at peak load, 1.487% against 3.0% at 1.25 times peak load
   clock_report: FAIL, launch and capture differ by more than 25.0 ps on some path at SS
   check_floorplan: PASS     check_floorplan_unit: PASS
   signoff-scripts: FAIL: clock-report

``clock-report`` read the same figures as r24 (1,423 of 16,247 paths over
25 ps at SS, worst 59.0 ps; 8,509 hold buffers), the target that stands in
``signoff/pending``. Flat setup meets by 3.4 ps, hold by 5.3 ps.

![The unit's final layout (r25)](r25_unit_routed.png)

Drawn by ``flow/unit/snapshot.py`` in the unit's GDS stage from
``build/atn_unit/final.def``.

What this leaves
----------------

- ``make signoff`` end to end from a clean clone, at one commit, is still
  owed: r25's databases come from three commits' stages (above).
- Commit 73a1634 takes the clock rule off for the route stage's second
  route too; no route stage has run with it.
- Margins are thin: unit hold +2.3 ps at SS on a scan input port path, flat
  setup +3.4 ps. The change stage's setup repair stops at 10% of the
  endpoints under its margin.
