Run r21: the change stage on r20's route, with the tiles' check arcs derated
===========================================================================

Run r21 ran the unit's change stage and everything after it on r20's route
stage database (``build/atn_unit/10_route.odb``, flow of commit 9460006, tile
of r19). Nothing before the change stage ran again.

The tiles' views hold nominal delays
------------------------------------

Flat timing on r20's route stage database (``scripts/flat_timing.tcl`` on the
netlist and extraction of the scratch sign-off runs of r20, func mode, one
thread a corner) read FF hold at -18.8 ps, where sign-off on the tiles'
views read -7.27 ps, on the same kind of path: a row-2 broadcast register
into a tile's ``bc_sin`` register. The tile timed alone at FF with its own
constraints (final database and SPEF of r19) shows the cause:

=================================  ===========  ===========
``bc_sin[38]`` into the tile       rise (ps)    fall (ps)
=================================  ===========  ===========
hold arc in the FF view            121.9        131.0
same check, timed with derates     129.2        138.5
=================================  ===========  ===========

``write_timing_model`` leaves ``set_timing_derate`` out: the view's arc is the
nominal clock latency (144.5 / 1.05) plus the flop's hold less the nominal
data delay (10.3 / 0.95), 131.06 ps. At the unit, the tile's delay arcs take
the unit's derates, but its check arcs take none, so every tile input's hold
reads about 5.7% short and its setup about 7% long. Commit f184b3a makes the
change stage derate the tiles' check arcs by 1.06 (hold, early) and 0.93
(setup, late), which OpenSTA applies to the check value itself
(``set_timing_derate -cell_check``; on a flop alone, -early scaled the hold
time and -late the setup time). On r20's extraction the stage then read FF
hold at -14.8 ps instead of -7.4 ps.

The route stage and sign-off at the unit still read the views as written. The
flat timing run is the check that sees the tiles' derated paths.

First attempt: the retry after DRT-1231 stalled
-----------------------------------------------

With commit f184b3a the stage inserted 613 hold buffers to 0 ps and 799 more
to 10 ps (1,416 cells changed, 2,215 nets) and routed::

   11_eco_repaired: fast setup worst slack 257.6 ps, TNS 0.0 ps, hold worst slack 10.0 ps
   unit: change stage's detailed route stopped after 2063 s: DRT-1231
   unit: DRT-1231 on u_reg_file/score_scale_q\[1\]$_SDFFE_PN0P_/SE, ...
   unit: DRT-1231 on u_collector/g_record\[1\].g_word\[4\].word_q\[14\]$_DFF_P_/SE, ...
   unit: wires taken off 10 nets, routing again
   [INFO DRT-0199]   Number of violations = 3259.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 735.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 721.      (iterations 4 to 64, no CPU time from 5 on)
   unit: change stage's detailed route took 3065 s
   unit: 721 violations left

The same two SE pins stopped r20's change stage. Of the 721 violations, 626
are metal spacing, 68 shorts, 15 end-of-line keep-outs, 11 cut spacing and
one cut short; 228 on M1 and 471 on M2; 636 involve a clock net and 493 a
supply rail, at the outputs of the collector's and the register file's clock
gates, as in r17's full route. From iteration 5 on the router did no work on
them.

![Violations left by the first attempt](r21_unit_violations.png)

Drawn by ``scripts/drc_map.py`` from the stage's DRC report.

Commit edb5c4c takes the nets of both flops up before the route, as r17's trial
did for one of them, and ran the stage again.

Second attempt: the change stage routed clean
---------------------------------------------

::

   make unit-gds unit-views                      # commit edb5c4c

The stage read and repaired as in the first attempt (the repair is the same
on the same inputs: 646 hold endpoints at 0 ps, 613 buffers; 1,166 at 10 ps,
799 buffers; 11 slew misses, 4 buffers), took up the 10 nets of the two scan
flops with the 2,215 changed nets, and routed::

   [INFO DRT-0199]   Number of violations = 2538.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 756.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 712.      (iteration 2, no DRT-1231)
   [INFO DRT-0199]   Number of violations = 13.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.
   unit: change stage's detailed route took 3942 s
   unit: 0 violations left

The 712 violations of iteration 2 were of the same kind as the 721 that the
first attempt kept; here the router went on to clear them. The last
iterations ran on one thread.

![Routed unit after the change stage (final.odb)](r21_unit_routed.png)

The picture is the flow's own (``build/atn_unit/atn_unit_routed.png``).

Stages
------

``build/atn_unit/logs/stage_times.txt`` (stages before the change stage are
r20's)::

   place 809 s, cts 124 s, groute 184 s (8 threads), route 9118 s (12 threads),
   eco 4041 s (12 threads), finish 61 s (8 threads)

Timing in the flow
------------------

====================================  ==========  ==========  ============
stage (flow's extraction)             SS setup    FF hold     views
====================================  ==========  ==========  ============
change stage input                    +37.8       -7.4        as written
change stage input                    +37.8       -14.8       derated
change stage after repair (derated)   +37.8       +10.0       derated
finish (final.odb, final.spef)        +39.0       +8.6        as written
====================================  ==========  ==========  ============

Figures in picoseconds. The finish stage times the views as written.

Sign-off
--------

::

   signoff run signoff/atn_unit.toml -j 10 --record --out build/signoff/atn_unit   # commit 09c983d

``signoff/pending`` was empty. The run took about 22 minutes on 10 jobs,
DRC the longest at 1,329 s, and
ended::

   SIGNOFF PASS atn_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==========================================================
item                   figure
=====================  ==========================================================
setup, func SS         +38.4 ps, ``prob_ready`` to ``u_collector/prob_data[30]``
hold, func FF          +8.6 ps, ``u_reg_file/g_inv_freq[30].copy_n_q[2]`` to
                       ``g_inv_freq[28].program_q[10]/SI`` (a scan stitch)
output setup / hold    +57.2 ps (``prob_valid``) / +48.3 ps (``test_scan_out[43]``)
slew, capacitance      no pin over; worst 0.285 ns at SS, 15.97 fF at FF
clock slew, port skew  42.9 ps at TT (limit 60); 19.9 ps at SS (limit 55.6)
power (workload, SS)   114.08 mW: SRAM and tiles 99.18, clock 2.85, sequential
                       5.17, combinational 6.87, leakage 0.69
IR drop                VDD 0.821% (5.17 mV at ``u_tile0``), VSS 0.755%
DRC, LVS               0 violations of 258 rules; 0 shorts, 0 of 40,434 nets open
mutants                30 of 30 and 18 of 20 (bars 85% and 70%)
gate-level simulation  24 of 24 (twelve bench runs on each netlist)
cells                  28,485 logic cells (limit 48,000), 39,886 placed
=====================  ==========================================================

The committed ``runs/signoff.csv`` holds the run's recorded figures.

The project's scripts on the same outputs
-----------------------------------------

============================  =========  ==================================================
script                        verdict    figures
============================  =========  ==================================================
``make flat-timing``          PASS       func SS setup +25.8, hold +22.8; func FF hold +4.5;
                                         shift SS setup +273.9, hold +26.4; shift FF hold +4.5
``make ir-sum``               PASS       VDD 1.381% at peak load, 1.727% at 1.25 times;
                                         VSS 1.189% and 1.486%
``make scan-flush`` (final)   PASS       44 chains of 146 to 754 flops
``make vt-share``             PASS       0% SLVT of 39,886 unit cells (tile 0%)
floorplan checks (final)      PASS       tile and unit
``make latency-test``         PASS       11 and 14 cycles
``make reset-x-test``         PASS
``make clock-report``         FAIL       1,592 of 16,245 register paths over 25 ps at SS,
                                         worst 50.7 ps; 7,369 hold buffers
============================  =========  ==================================================

Flat timing read the unit's worst hold at +4.5 ps, 4.1 ps under the
views' +8.6 ps, after the change stage repaired to +10.0 ps against the
derated arcs; before the derate (r20's route stage) flat timing read
-18.8 ps where the views read -7.27 ps.

``clock-report`` on the final database::

   class             sinks   SS min  SS mean   SS max   FF min  FF mean   FF max
   clk_core free      3228    477.6    492.6    517.7    289.4    300.0    316.5
   clk_core gated     3990    453.5    480.4    501.2    273.6    291.6    311.1
   clk_core sram         1    524.5    524.5    524.5    322.7    322.7    322.7
   clk_core tile         8    432.0    470.2    506.2    271.4    299.2    325.2
   clk_reg free        156    129.9    133.6    137.0     72.0     74.6     77.3

   slow   hold     16245     1592     50.7      8.1   u_broadcast/g_row[1].u_row/data_n_q[29]$_DFF_P_/QN -> u_reg_file/g_inv_freq[5].copy_n_q[29]$_DFF_P_/SI

   Hold buffers by the endpoint that they serve (7369 in all)
     data input, free                639
     data input, gated              1229
     scan input, free                995
     scan input, gated              3058
     tile input                     1448

Noticed and left alone
----------------------

* The route stage names one register buffer cell and its net alike
  (``clk_core_register_delay_route0``), so the change stage's extraction
  reads 7 of that clock net's nodes as pins of the cell
  (STA-1652); the change stage's renames mend it for the finish stage and
  sign-off.
* The route stage times the tiles' views without the derate; a new route
  stage run should carry it, and that changes the route stage's inputs.
