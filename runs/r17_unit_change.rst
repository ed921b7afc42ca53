Run r17: the change stage on the tile's sign-off views, stopped with 662 violations
===================================================================================

Run r17 ran the change stage again on r14's route (``10_route.odb``), at
commit d979c0d: the tile's sign-off views (no port loads, commit 4d6d4aa), a
free site beside each new or changed cell, and a full route from the guides
should the incremental route stop::

   make unit-eco unit-final unit-gds unit-views     # 8 threads for the stage

The stage wrote ``11_eco_failed.odb`` and stopped, so the unit's final
database, GDS and views are still r14's.

The tile's views
----------------

On the same extraction of r14's route, the sign-off views read the unit's
hold 32 ps worse at FF than the routed views did, and setup 36 ps better at
SS, because the routed views count the tile's 20 fF input budget in each
``bc_`` pin and its 40 fF output load in its arcs, on top of the unit's
wires:

========================  ==============  =============  =============
Views on r14's route      SS setup (ps)   SS hold (ps)   FF hold (ps)
========================  ==============  =============  =============
routed (r16)              -14.8           11.0           -5.0
sign-off (r17)            +21.1           -18.7          -37.2
========================  ==============  =============  =============

Flat timing of r14 read -41.6 ps at FF, so the sign-off views account for the
gap between flat and the unit alone.

Clock and repair
----------------

The tile trees in both view sets are the same, so the stage took the same
clock decisions as r16 (the global-route delay buffers out, one buffer ahead
of the registers' tree) and balanced the tiles to 1.6 to 9.8 ps before the
registers::

   11_eco_clock: slow setup worst slack 20.0 ps, TNS 0.0 ps, hold worst slack 9.9 ps
   11_eco_clock: fast setup worst slack 266.2 ps, TNS 0.0 ps, hold worst slack 2.3 ps
   [INFO RSZ-0032] Inserted 267 hold buffers.
   11_eco_repaired: slow setup worst slack 20.0 ps, TNS 0.0 ps, hold worst slack 16.0 ps
   11_eco_repaired: fast setup worst slack 266.2 ps, TNS 0.0 ps, hold worst slack 10.0 ps
   unit: 270 cells added, resized or moved, 532 nets to route again

The tiles' balance alone took FF hold from -37.2 to +2.3 ps on the sign-off
views.

Route
-----

::

   unit: change stage's detailed route stopped after 2804 s: DRT-1231
   unit: wires taken off all 41283 nets, routing again from the guides
   [INFO DRT-0199]   Number of violations = 12077.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 697.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 662.      (iterations 4 to 64)
   unit: change stage's detailed route took 4638 s
   unit: 662 violations left

The incremental route stopped on the same pin as in r16
(``u_collector/g_record[1].g_word[4].word_q[14]$_DFF_P_/SE``, on the scan
enable net ``net5912``), although no new cell stood beside it, so the free
sites did not help. The full route reached 662 violations in four
iterations and then made no progress: 634 of them involve a clock net and 521
a supply rail, as M1 (234) and M2 (405) spacing and 20 M2 shorts, at the
outputs of the register file's and the collector's clock gates, whose nets
carry the tree's non-default rule. The route stage's own full route of the
same nets had ended with 3 violations (r14).

![Violations left](r17_unit_violations.png)

``scripts/drc_map.py build/atn_unit/reports/11_eco_drc.rpt
runs/r17_unit_violations.png`` draws the map (M1 markers lie under the M2
ones).

Trials outside the flow
-----------------------

Two trials ran the same stage from scratch copies of the scripts on a copy of
``10_route.odb`` (8 threads), without writing into ``build/atn_unit``:

* without ``repair_design``: the incremental route stopped with DRT-1231 on
  the same SE pin in its third iteration, so the slew repair is not the
  trigger;
* also without ``repair_design``, and with the wires of the five nets of that
  flop taken up before the route: the route passed its third iteration with
  664 violations and no DRT-1231 (961, 669 and 664 after iterations 0 to 2),
  and ended with no violation after 4,722 s (15, 3 and 0 in its last
  iterations). Its database was neither finished nor signed off, and the
  trial named the flop by hand, so it is no result of the flow.

What follows
------------

The clock balance and the sign-off views do what they were meant to on the
extraction. What fails is routing after the change. The next run should put
the balance and the repair into the route stage itself, ahead of its second
route, which routed 2,745 changed nets clean in r14, and run the unit from
its clock tree on the sign-off views. Not run: sign-off, the project's
scripts and the drop with the new straps, since no final database was
written.
