Run r23: make signoff from a clean clone
========================================

Run r23 built both levels with ``make signoff`` from a clean clone of commit
8e5c6c6, with an empty ``build/`` folder and an empty home folder, as CI does::

   git clone <repository> clone && cd clone && mkdir build
   env -i PATH="$PATH" HOME=<empty folder> \
     make -j2 signoff TILE_SIGNOFF_JOBS=3 UNIT_SIGNOFF_JOBS=10 SIGNOFF_RUN_FLAGS=--record

Thread counts are the flow's pinned ones: the tile's stages on 4 threads and
its route on 6, the unit's stages on 8 and its route and change stages on 12.
Under ``make -j2`` the tile's sign-off run (3 jobs) shared the machine with
the unit's stages up to its route, and the unit's synthesis ran beside the
tile's. Later commits change only ``signoff/pending`` (a row under the
project's own key ``clock-report``, which no sign-off check reads) and
documents.

Tile
----

Stage times (``build/atn_tile/logs/stage_times.txt`` and the files' times)::

   synthesis       about 96 s
   floorplan       4 s     (4 threads)
   pins, taps      2 s
   pdn             18 s
   scan            1 s
   place           111 s
   cts             114 s
   groute          235 s
   route           2328 s  (6 threads)
   finish          51 s
   gds, views      about 130 s (six views, one corner a session)
   signoff run     about 1213 s (3 jobs)

The tile reached its sign-off run 50 minutes after the start. Its
synthesized netlist and its views are equal, byte for byte, to r19's (the
same MD5 sums for ``synth.v``, ``atn_tile.lef`` and the three Liberty views of
the route), and the sign-off run's figures equal r12's and r19's::

   PASS  slack        30 of 30 items passed, 434 s
   PASS  routing      6 of 6 items passed, 621 s
   PASS  gatesim      24 of 24 items passed, 1127 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 1213 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=42407 die_area_um2=9447.8 core_area_um2=9395.4 cell_area_um2=5867.7
            wire_length_um=1.5469e+05 power_mw=11.576 period_ns=1.111 setup_slack_ns=0.11268
            hold_slack_ns=0.015448 timed_endpoints=12134 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS atn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone that has no locked copy beside it, as
in CI; ``record`` wrote the figures instead of comparing them, and
``runs/signoff.csv`` came out unchanged.

Unit
----

The unit's stages ran from the same synthesized netlist as r20 (equal MD5
sum of ``synth.v``) and the tile's views above. Stage times
(``build/atn_unit/logs/stage_times.txt``)::

   floorplan to scan   17 s   (8 threads)
   place               778 s
   cts                 117 s
   groute              176 s
   route               6846 s (12 threads; first detailed route 2920 s,
                               second after the clock balance and repair 3809 s)
   eco                 stopped, see below

The placement is not the same as r20's. Its log equals r20's up to
``optimize_mirroring``, which mirrored 11,808 cells where r20's mirrored
11,809 (HPWL 305,832.9 um against 305,833.5 um); the tree and every stage
after it differ from there. So the unit's flow does not repeat bit for bit
at 8 threads, although its tile and netlist do. The route stage's own
figures::

   8_cts: slow setup worst slack 13.2 ps, TNS 0.0 ps, hold worst slack 12.0 ps
   8_cts: fast setup worst slack 216.5 ps, TNS 0.0 ps, hold worst slack -1.3 ps
   9_groute: slow setup worst slack 17.4 ps, TNS 0.0 ps, hold worst slack 16.8 ps
   9_groute: fast setup worst slack 243.9 ps, TNS 0.0 ps, hold worst slack 7.8 ps
   [INFO DRT-0199]   Number of violations = 10235.     (first route, iteration 0)
   [INFO DRT-0199]   Number of violations = 0.         (first route, iteration 6)
   unit: first detailed route took 2920 s
   10_route_first: slow setup worst slack 18.2 ps, TNS 0.0 ps, hold worst slack -24.9 ps
   10_route_first: fast setup worst slack 228.3 ps, TNS 0.0 ps, hold worst slack -37.8 ps
   10_route_repaired: slow setup worst slack 17.3 ps, TNS 0.0 ps, hold worst slack 15.3 ps
   10_route_repaired: fast setup worst slack 263.7 ps, TNS 0.0 ps, hold worst slack 10.0 ps
   unit: 848 cells added, resized or moved, 1621 nets to route again
   unit: second detailed route took 3809 s
   unit: 0 violations left

Against r20: 9_groute setup at SS +17.4 ps (r20 +19.5 ps), the route stage's
setup at SS +17.3 ps after its repair (r20 +39.5 ps), the first detailed
route 2,920 s (r20 5,249 s, which stalled at two violations).

![The unit's route stage database (r23)](r23_unit_route.png)

Drawn by ``flow/unit/snapshot.py`` (M2 to M7) from a DEF of
``build/atn_unit/10_route.odb``.

The change stage stopped on DRT-1231
------------------------------------

The change stage read the extraction with the tiles' check arcs derated,
repaired and routed::

   11_eco_input: slow setup worst slack 15.8 ps, TNS 0.0 ps, hold worst slack 10.6 ps
   11_eco_input: fast setup worst slack 267.0 ps, TNS 0.0 ps, hold worst slack -16.6 ps
   [INFO RSZ-0032] Inserted 765 hold buffers.     (to 0 ps)
   [INFO RSZ-0032] Inserted 845 hold buffers.     (to 10 ps)
   11_eco_repaired: slow setup worst slack 15.8 ps, TNS 0.0 ps, hold worst slack 10.6 ps
   11_eco_repaired: fast setup worst slack 267.0 ps, TNS 0.0 ps, hold worst slack 10.0 ps
   unit: 10 nets of the two scan flops taken up ahead of the route
   unit: 1799 cells added, resized or moved, 2837 nets to route again
   [INFO DRT-0199]   Number of violations = 2630.
   [INFO DRT-0199]   Number of violations = 749.
   [ERROR DRT-1231] Pin u_reg_file/g_inv_freq\[2\].copy_n_q\[31\]$_DFF_P_/SI does not have access point
   unit: change stage's detailed route stopped after 1904 s: DRT-1231
   unit: wires taken off 5 nets, routing again
   [INFO DRT-0199]   Number of violations = 3401.
   [INFO DRT-0199]   Number of violations = 1499.
   [ERROR DRT-1231] Pin u_reg_file/g_inv_freq\[31\].program_q\[31\]$_DFF_P_/SI does not have access point
   unit: change stage's detailed route stopped after 1959 s: DRT-1231
   unit: wires taken off 5 nets, routing again
   [INFO DRT-0199]   Number of violations = 4189.
   [INFO DRT-0199]   Number of violations = 2235.
   [ERROR DRT-1231] Pin u_collector/g_record\[4\].g_word\[1\].word_q\[11\]$_DFF_P_/SE does not have access point
   unit: change stage's detailed route stopped after 2328 s: DRT-1231
   [INFO DRT-0199]   Number of violations = 4943.
   [INFO DRT-0199]   Number of violations = 2964.
   [INFO DRT-0199]   Number of violations = 2933.    (last line at 11:43 UTC)

The two flops that commit edb5c4c takes up by name were r20's; in this
placement the router named three others: SI pins of two register-file scan flops
and the SE pin of a collector flop. The stage's retry after the error (commit d7ee950) went on
within the same session, as in r21's first attempt, where it stalled at 721
violations.

Where the named pins lie, read from ``10_route.odb`` (not run as a check):
both flops are SDFHx1 cells, mirrored (MX), at x = 116.262 um, their right
edges at 117.612 um, against a VSS M7 strap at 117.448 to 117.992 um, whose via
stack to the M1 and M2 rails stands at the flops' edge. r20's
``score_scale_q[1]`` flop, which the router named in every change stage since
r16, has the same kind of via stack (VIA23 to via6_7 of a VSS strap) inside
its outline at x = 109.03 to 109.13 um. Neither collector flop (r20's, and
r23's ``g_record[4].g_word[1].word_q[11]``) has a strap via below M8 within
0.2 um. So three of the five pins named so far sit at a strap's via stack
and two do not; the cause was not found.

Verdict
-------

``make signoff`` did not reach the end. The tile's part, from synthesis to
its sign-off run, ended SIGNOFF PASS. The unit's part ran to its route stage
with 0 violations and stopped in the change stage, whose route met DRT-1231
on pins that the stage does not name. The unit's sign-off run and the
project's scripts did not run in r23. The run was stopped at 11:43 UTC, in the third retry (2,933 violations
after three iterations), to land; it had run 5 hours 33 minutes.

What follows: the names in the change stage are bound to one placement. The
stage should end on DRT-1231 and start again in a new session with the
named nets taken up, as r21's second attempt did by hand and routed clean,
and the cause of the missing access points still needs finding. The r21 figures in the README stay those of
the signed-off databases.
