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
