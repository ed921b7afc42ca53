Run r20: the unit rebuilt with the balance and repair in the route stage
========================================================================

Run r20 built the unit from synthesis in an empty build folder, on r19's
tile, with the flow of commit 9460006:

* the grid stage adds the two VDD straps beside each tile's centre line
  (16 straps, 1,144 via arrays, as in r17), so that every route runs around
  them;
* the route stage, after its first detailed route and that route's
  extraction, takes the global-route stage's tile delay buffers out, puts
  buffers ahead of the registers' tree while the latest tile row would come
  more than 6 ps after the registers, repairs slews, setup and hold (to 0 and
  then 10 ps at FF), and routes the changed nets in its own session, all on
  the tiles' sign-off views;
* the change stage extracts the routed database and repairs and routes only
  where something misses; a detailed route that stops on DRT-1231 takes up
  the named cell's nets and starts again (at most three times);
* the route and change stages run on 12 threads.

::

   make unit-gds unit-views                      # commit 9460006

The tile's views are r19's. The change stage stopped in its detailed route
(below), so the unit has no final database, GDS, views or sign-off run from
this run.

![Routed unit after the route stage (10_route.odb)](r20_unit_routed.png)

The picture is drawn from ``10_route.odb`` by ``flow/unit/snapshot.py``,
through a DEF written outside the flow, with the same layers and LEFs as the
flow's own picture of the final database.

Stages
------

``build/atn_unit/logs/stage_times.txt``::

   floorplan 4 s, macros 3 s, pins 3 s, taps 2 s, pdn 4 s, scan 0 s,
   place 809 s, cts 124 s, groute 184 s (8 threads), route 9,118 s (12 threads)

The route stage's first detailed route took 5,249 s (r14: 7,341 s on 8
threads) and its second 3,745 s (r14: 5,490 s). The first route's last
iterations ran on one thread with 2 violations left, about 12.6 minutes each
(``cpu time = 00:13:23, elapsed time = 00:12:37``), and it ended with them;
the second route cleared them with the rest::

   [INFO DRT-0199]   Number of violations = 10694.     (first route, iteration 0)
   [INFO DRT-0199]   Number of violations = 11.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 2.         (iterations 4 and on)
   unit: first detailed route took 5249 s
   unit: 567 cells added, resized or moved, 1124 nets to route again
   [INFO DRT-0199]   Number of violations = 1504.      (second route, iteration 0)
   [INFO DRT-0199]   Number of violations = 6.         (iterations 3 and 4, M2 and M3 shorts)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 5)
   unit: second detailed route took 3745 s
   unit: 0 violations left

Timing, clock balance and repair
--------------------------------

::

   8_cts: slow setup worst slack 16.7 ps, TNS 0.0 ps, hold worst slack 10.1 ps
   8_cts: fast setup worst slack 220.0 ps, TNS 0.0 ps, hold worst slack -2.0 ps
   9_groute: slow setup worst slack 19.5 ps, TNS 0.0 ps, hold worst slack 15.9 ps
   9_groute: fast setup worst slack 255.9 ps, TNS 0.0 ps, hold worst slack 8.3 ps
   10_route_first: slow setup worst slack 40.5 ps, TNS 0.0 ps, hold worst slack -25.4 ps
   10_route_first: fast setup worst slack 229.6 ps, TNS 0.0 ps, hold worst slack -34.6 ps
   10_route_clock: slow setup worst slack 39.5 ps, TNS 0.0 ps, hold worst slack 3.3 ps
   10_route_clock: fast setup worst slack 258.0 ps, TNS 0.0 ps, hold worst slack -2.2 ps
   10_route_repaired: slow setup worst slack 39.5 ps, TNS 0.0 ps, hold worst slack 17.6 ps
   10_route_repaired: fast setup worst slack 258.0 ps, TNS 0.0 ps, hold worst slack 10.0 ps
   11_eco_input: slow setup worst slack 37.8 ps, TNS 0.0 ps, hold worst slack 16.3 ps
   11_eco_input: fast setup worst slack 257.6 ps, TNS 0.0 ps, hold worst slack -7.4 ps

The stages up to global routing time the tiles on their routed views, the
route stage from its first route's extraction on the sign-off views.

The tiles against the registers (positive: tiles earlier), averaged over SS
and FF, by tap (row of tiles):

=====================================  ======  ======  ======  ======
Where measured                         Tap 0   Tap 1   Tap 2   Tap 3
=====================================  ======  ======  ======  ======
tree stage, placement estimate         +2.9    +2.9    +2.9    +2.9
global route, after its delay buffer   +6.3    +6.5    +2.1    +2.0
first route's extraction               -28.4   -31.2   -16.2   -13.7
same, without the delay buffers        -4.1    -6.5    +6.2    +8.0
after the change, clock nets estimated +20.8   +19.7   +27.4   +27.5
second route's extraction (change      +4.9    +0.1    +7.7    +14.4
stage's input)
=====================================  ======  ======  ======  ======

The route stage took the global-route stage's one delay buffer a tap out
(21.8 to 24.6 ps) and put one BUFx2 of 19.1 ps ahead of the registers' tree,
because tap 1 would still have come 6.5 ps after the registers, 0.5 ps past
the stage's 6 ps bound. With the changed clock nets on placement estimates,
the stage then read the tiles 20 to 27 ps early and repaired hold to 10 ps
at FF (26 slew buffers, 8 and 532 hold buffers); on the second route's
extraction they came 0.1 to 14.4 ps early, so the estimate of the changed
clock nets was 7 to 20 ps off, and FF hold read -7.4 ps again, from the
broadcast registers of row 2 into ``u_tile2`` and ``u_tile6`` (228
endpoints below zero in the change stage's repair).

Two weaknesses of the route stage, seen in this run and left in its code,
so that the run stays reproducible from the committed flow:

* The register buffer count stops at the first count that brings the latest
  tap within 6 ps. Here no buffer would have left the taps between -6.5 and
  +8.0 ps, and the one buffer moved them to between +0.1 and +14.4 ps; the
  count that leaves the smallest largest gap would have been none.
* The changed clock nets are timed on placement estimates for the repair,
  which read them 7 to 20 ps wrong here, so the repair's hold margin did not
  hold through the second route.

The global route's estimate of the tiles' taps against the registers was
again wrong by 20 to 40 ps against the first route's extraction (r14: about
50 ps), in the direction that the tiles came later.

Change stage
------------

The change stage read FF hold -7.4 ps on the second route's extraction and
repaired it (4 slew buffers, 225 hold buffers to zero and 615 to 10 ps)::

   11_eco_repaired: slow setup worst slack 37.8 ps, TNS 0.0 ps, hold worst slack 16.6 ps
   11_eco_repaired: fast setup worst slack 257.6 ps, TNS 0.0 ps, hold worst slack 10.0 ps
   unit: 844 cells added, resized or moved, 1442 nets to route again
   [INFO DRT-0199]   Number of violations = 689.     (iteration 1)
   [ERROR DRT-1231] Pin u_reg_file/score_scale_q\[1\]$_SDFFE_PN0P_/SE does not have access point
   [ERROR DRT-1231] Pin u_collector/g_record\[1\].g_word\[4\].word_q\[14\]$_DFF_P_/SE does not have access point
   unit: change stage's detailed route stopped after 1960 s: DRT-1231

Its detailed route, in a session started from the saved database, stopped in
its third iteration on two scan flops' SE pins, the second the same flop as
in r16 and r17, although no cell beside either changed. The route stage's
second route, in the session of the first, has never met DRT-1231 (r13, r14,
r20). The retry of commit 9460006 took up only the last pin named, so the
run was stopped; commit d7ee950 takes up every pin named. Since that change
touches ``flow/unit/reroute.tcl``, an input of the route stage, the route
stage's stamp was renewed by hand and ``10_route.odb`` kept: the changed code
runs only after a DRT-1231, which the route stage's log does not contain, so
the route stage's result at commit d7ee950 is the same.

The change stage was started again at commit d7ee950. It repeated the same
repair (the same 225 and 615 hold buffers, 1,995 and 689 violations after
the route's first two iterations) and stopped at the same point, then took
up both cells' nets and routed again::

   unit: change stage's detailed route stopped after 2149 s: DRT-1231
   unit: DRT-1231 on u_reg_file/score_scale_q\[1\]$_SDFFE_PN0P_/SE, wires taken off the nets of u_reg_file/score_scale_q\[1\]$_SDFFE_PN0P_
   unit: DRT-1231 on u_collector/g_record\[1\].g_word\[4\].word_q\[14\]$_DFF_P_/SE, wires taken off the nets of u_collector/g_record\[1\].g_word\[4\].word_q\[14\]$_DFF_P_
   unit: wires taken off 10 nets, routing again

A full pass of the router takes about as long as the route stage's second
route, so that second attempt, the unit's fill, GDS, views and sign-off did
not fit into this run. The second attempt's first iteration left 2,713
violations (the first attempt's: 1,995); it was stopped in its second
iteration, before the point where the first attempt had stopped, so whether
taking up the two cells' nets lets the route end is not yet known.

Sign-off on the route stage's database
--------------------------------------

To measure the straps and the balance without a final database, the route
stage's ``10_route.odb`` was copied to a scratch folder, given the change
stage's renames (``unit: 1 cells renamed apart from the net of their name``:
the route stage names its register buffer and that buffer's net alike) and
the fill stage (``flow/unit/finish.tcl`` with ``UNIT_BUILD`` set to that
folder), and signed off in part with a copy of ``signoff/atn_unit.toml``
whose ``odb`` names it. This database is no result of the flow. A first
slack run on the copy without the renames read hold -7.351 ps at FF on 228
endpoints, and its power check stopped in Yosys on the name clash; with the
renames (``<copy>`` below), at commit eb64189 with this commit's
``signoff/pending``::

   signoff run <copy>.toml --only slack,ir,power -j 3
   OPEN  slack        37 of 39 items passed
         fail hold/func/FF: -0.007268 ns (at least 0), u_broadcast/g_row[2].u_row/sin_n_q[8]$_DFF_P_/QN
              to u_tile2/bc_sin[8]; 223 of 16578 endpoints miss, by 0.6808 ns in all [open: ...]
         fail hold/shift/FF: the same; 223 of 15549 endpoints miss
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=113.74 period_ns=1.111 setup_slack_ns=0.036827 hold_slack_ns=-0.007268
   SIGNOFF PARTIAL atn_unit (not signed off): 2 passed; open: slack

   ir    drop/VDD: 0.82111 % (at most 1.4), 5.17 mV at u_tile0 (48.6, 359.504)
         drop/VSS: 0.76968 % (at most 1.4), 4.85 mV at clkbuf_leaf_169_clk_core_regs (119.718, 399.33)

   python3 scripts/ir_sum.py --tile build/signoff/atn_tile --unit <that run>
   ir_sum: VDD: worst sum 1.381% against 2.4% at peak load, 1.727% against 3.0% at 1.25 times peak load
   ir_sum: VSS: worst sum 1.189% against 2.4% at peak load, 1.486% against 3.0% at 1.25 times peak load
   IR PASS

The drop figures are the same in an earlier ``--only power,ir`` run on the
same copy at commit d7ee950, whose ir check failed only on the pending row
of r14's drop, which nothing failed under any more; that row left
``signoff/pending``, and the hold row
now states r20's figures. The straps took the VDD drop from r14's 1.80% to
0.821%. Sign-off's FF hold equals the flow's own figure on the same
extraction (-7.27 against -7.3 ps, ``final: fast ... hold worst slack
-7.3 ps`` in the fill stage's log).

``scripts/clock_report.tcl`` on the same copy, with that run's SS and FF
extractions (``CLOCK_DB``, ``CLOCK_SPEF_SS`` and ``CLOCK_SPEF_FF`` set to
them)::

   class             sinks   SS min  SS mean   SS max   FF min  FF mean   FF max
   clk_core free      3228    475.8    491.1    516.5    287.9    298.8    315.4
   clk_core gated     3990    452.2    479.2    500.2    272.5    290.6    310.2
   clk_core sram         1    523.0    523.0    523.0    321.6    321.6    321.6
   clk_core tile         8    432.0    470.1    506.1    271.4    299.2    325.2
   slow   hold     16245     1421     50.6      7.9   u_broadcast/g_row[1].u_row/data_n_q[29]$_DFF_P_/QN
                                                       -> u_reg_file/g_inv_freq[5].copy_n_q[29]$_DFF_P_/SI
   Hold buffers by the endpoint that they serve (6036 in all)
     data input, free 638; data input, gated 1227; scan input, free 943;
     scan input, gated 3015; tile input 213
   clock_report: FAIL, launch and capture differ by more than 25.0 ps on some path at SS

The tiles' registers now arrive at 470.1 ps on average at SS against 491.1
ps for the unit's free registers and 479.2 ps for its gated ones (r14:
521.4, 469.7 and 460.8 ps). Paths over the 25 ps budget fell from 2,707 to
1,421 and the worst from 77.5 to 50.6 ps; the worst are now scan stitches
between the broadcast registers and the register file's gated copies, and
hold buffers on tile inputs from 2,692 to 213. The change stage's hold
buffers are not in these counts.

Not run in r20: the unit's whole sign-off, the project's other scripts on a
final database, its GDS and views.
