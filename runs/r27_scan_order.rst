Run r27: scan chains along the clock tree, and the route stage split
====================================================================

Run r27 rebuilt the tile and the unit from an empty build folder with the
changes of commits f47da8e to 8754b42: each chain is stitched again along
the clock tree in both clock tree stages, every unit stage derates the
tiles' check arcs, and the unit's first detailed route is a stage of its
own that writes its markers after every iteration. The stages ran at the
flow's pinned thread counts. This machine ran about 1.7 to 1.9 times slower
than r26's (tile placement 167 s against 114 s, tile global route 414 s
against 220 s, unit placement 1,519 s against 872 s).

Why the chains were restitched
------------------------------

The placement stages stitch the chains by location before the tree exists.
Neighbours on a chain then hang under different clock gates and leaf
buffers, and a shift link, which has almost no logic on it, needs hold
buffers wherever its capture clock can come later than its launch clock.
In r26, 4,148 of the unit's 8,332 hold buffers served scan inputs, and most
of the 792 paths over 25 ps in ``clock-report`` were such links.

The clock tree stages now walk each chain's flops in the tree's order
(``flow/common/scan_order.tcl``). From the chain's scan input buffer, the
walk takes, below each net of the tree, the nearest register or branch
next, so the flops under one leaf buffer follow one another and a link
crosses between branches only where the chain must. Each chain keeps its
flops, head and end driver, so its length and polarity stay as stitched.

Tile
----

The order cut the tile's links across clock nets from 1,665 to 468, and the
clock tree stage's hold buffers from 1,142 to 80, with setup unchanged::

   before: [INFO RSZ-0046] Found 950 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 1142 hold buffers.
   after:  tile: scan links across clock nets, 1665 before the order and 468 after
           [INFO RSZ-0046] Found 70 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 80 hold buffers.
           8_cts: slow setup worst slack 118.1 ps, TNS 0.0 ps, hold worst slack 18.4 ps

The first build routed clean (route 4,483 s on 6 threads) with 44,246
cells, of which 1,884 are hold buffers, against r26's 45,559 routed cells.
The scan flush passed on all four chains of the routed tile and
``check_floorplan.tcl`` passed. Its sign-off run failed one check::

   FAIL  electrical   7 of 13 items passed, 1018 s
           fail slew/func/SS: 3 pins over; worst test_scan_out[0] 0.3333 ns (at most 0.15), test_scan_out[2] 0.2546 ns (at most 0.15)
   SIGNOFF FAIL atn_tile (not signed off): 27 passed; failed: electrical

The walk had put each chain's end driver beside the chain's new last flop,
which can lie far from the port, so the driver drove the whole wire to the
port. Commit 4379a3f puts the driver in the core next to its port. The
other figures of the failed run were setup +117.1 ps, hold +14.5 ps,
5,772.1 um2 of cells and 11.499 mW (r26: +112.7 ps, +15.4 ps, 11.576 mW).

The second build, at commit 4379a3f from the clock tree stage on, routed
clean in 6,320 s on 6 threads, while the unit's route ran beside it on 12
(the machine was oversubscribed by three threads for that time). It has
44,245 cells, 1,881 of them hold buffers. The scan flush passed on its four
chains and ``check_floorplan.tcl`` passed. The flow's final report::

   final: slow setup worst slack 114.2 ps, TNS 0.0 ps, hold worst slack 28.2 ps
   final: fast setup worst slack 376.7 ps, TNS 0.0 ps, hold worst slack 14.1 ps

Its sign-off run (``make signoff-tile TILE_SIGNOFF_JOBS=3``, 2,286 s)
passed, the check that had failed included::

   PASS  electrical   13 of 13 items passed, 464 s
   PASS  slack        30 of 30 items passed, 467 s
   PASS  lvs          7 of 7 items passed, 174 s
   PASS  gatesim      24 of 24 items passed, 2052 s
   PASS  drc          3 of 3 items passed, 2179 s
   PASS  mutants      2 of 2 items passed, 2286 s
   figures: ... cell_area_um2=5772.3 wire_length_um=1.5687e+05 power_mw=11.499
            setup_slack_ns=0.11416 hold_slack_ns=0.014294 ...
   SIGNOFF PASS atn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=======================  ============  ============
Tile                     r26           r27
=======================  ============  ============
cells, routed            45,559        44,245
hold buffers             not counted   1,881
setup at SS              +112.7 ps     +114.2 ps
hold                     +15.4 ps      +14.3 ps
cell area                5,867.7 um2   5,772.3 um2
power, key stream        11.576 mW     11.499 mW
=======================  ============  ============

The figures were not recorded to ``runs/signoff.csv`` (no ``--record``),
because the unit has not been rebuilt on this tile.

Tile tree settings
~~~~~~~~~~~~~~~~~~

The tile's tree was built again from the placed tile with five other
settings of the builder, each chosen from the cause of its depth. The
figures are placement estimates, with the port's driving cell taken off as
the views do ("spread" is the latest less the earliest register arrival):

==========================================================  ===============  =======  ============  ==============
Settings                                                    SS mean, spread  FF mean  Hold buffers  SS setup, hold
==========================================================  ===============  =======  ============  ==============
as built (stock settings)                                   220.2, 46.4      133.4    1,142         118.1, 21.6
gate clusters of 10 within 100 um                           235.5, 66.9      142.5    1,377         122.0, 19.8
delay buffer derate 0.5 and 0                               as built
register clusters of 30 within 30 um                        224.1, 43.3      135.5    1,222         121.1, 13.8
root BUFx24, buffers BUFx8 to BUFx24                        226.0, 37.9      145.3    1,487         119.5, 20.7
no latency balancing                                        210.2, 142.3     125.7    1,995         116.1, 21.6
==========================================================  ===============  =======  ============  ==============

None was shorter at the same spread. The 2,735 gated registers sit six or
seven buffers deep with their gate: three levels feed the 34 gates, and the
builder puts a root and at least one level below every gate. A BUFx12 stage
costs 25 ps lightly loaded and 40 to 46 ps at a fan-out of 11 to 13, so
larger buffers are slower at these loads. The 280 free registers get four
delay buffers (about 101 ps) to meet the deepest gated branch. The stock
settings stay.

Unit
----

The unit was placed once, and its clock tree stage was run on that
placement twice: by the flow, and by the same stage without the new order
(the script of commit 7859c23 with the new corner setup, on 4 threads).
``clock_report.tcl`` read both on placement estimates:

=========================================  ==============  ==============
Clock tree stage                           Order by place  Order by tree
=========================================  ==============  ==============
links across clock nets (12 chains)        5,839           1,217
wire of the shift links                    11.4 mm         30.0 mm
hold buffers                               5,090           1,774
 scan input, free / gated                  636 / 2,666     49 / 197
 data input, free / gated                  557 / 995       574 / 666
 tile input                                236             288
cells                                      37,417          34,129
SS setup, FF hold after the stage          +17.3, -4.6 ps  +17.0, +8.6 ps
paths over 25 ps at SS, worst              1,429, 48.7 ps  1,153, 48.9 ps
=========================================  ==============  ==============

Scan hold buffers fell from 3,302 to 246. The stage without the order also
ended below zero at FF, where hold repair reached its buffer cap. The
launch-to-capture target is not closed by the order: the paths over 25 ps
are now data paths between free and gated registers (worst:
``u_collector/res_data_q[262]`` into ``g_sum[7].value_q[31]``). The shift
links take about 2.6 times their wire, because the registers of different
gates are interleaved in the spine, and the global route ended with no
overflow (451,495 um, 19.8% of the resources).

The global route stage added 928 hold buffers, so 2,702 stood after it.
These counts are the databases' cells named ``hold*``. The stages' own
``RSZ-0032`` lines read 2,043 and 5 here, and 5,329 and 1,270 in r26, so
they are not a measure to compare across runs. Setup there was
+9.9 ps at SS (r26: +21.6), hold +16.0 ps at SS and +7.7 ps at FF. The scan
flush passed on all 44 chains of the clock tree stage's database, and
``check_floorplan_unit.tcl`` passed on it.

In this run the unit's chain end drivers still sat beside the last flops,
because the unit's clock tree stage ran before the fix above.

Route stage
-----------

The first detailed route now runs as the stage ``10_route_first`` and
writes its markers after every iteration. On this placement it went as
follows (elapsed times on 12 threads, with the tile's route on 6 beside it
for the first three iterations)::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 12954.
   [INFO DRT-0267] cpu time = 06:23:31, elapsed time = 00:36:08, ...
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 1693.
   [INFO DRT-0267] cpu time = 09:56:15, elapsed time = 01:05:20, ...
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1178.
   [INFO DRT-0267] cpu time = 05:43:05, elapsed time = 00:34:11, ...
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0267] cpu time = 03:34:16, elapsed time = 00:23:43, ...

r26's first route had 10,861, 1,561, 1,068 and 30 violations after the
same iterations, in 12, 20, 14 and 10 minutes on a faster machine with
nothing beside it.

The markers place the violations. After iteration 2, 562 of the 1,178 lie
in a window of 20 by 60 um (x 100 to 120 um, y 240 to 300 um) west of the
SRAM's south end, where the spine narrows to about 27 um beside the macro
(the SRAM spans x 124.0 to 144.3 um and y 239.8 to 406.4 um). The window
holds 3,917 cells on 652 um2, 1,906 of them in ``u_reg_file`` and 626 hold
buffers, and it is where chains 34 and 35 run, whose shift links grew most
with the new order (from 958 and 947 um to 4,560 and 5,580 um), because the
register file's gated registers are interleaved there.

After iteration 3, 61 of the 70 violations lie in that window, and 49
within 2 um of one point (109.2, 259.5) um. A VSS via stack from the rails
to the M7 straps stands there at x = 109.0 um (its pads on M3 and M5 appear
in the markers), and the markers are shorts and spacing on M3 and M4
between that stack, the register file's gated clock nets
(``g_inv_freq[5].copy_clk`` and its neighbours) and signal nets::

   Short M3 (109.05, 258.93) net:inv_freq\[958\] net:VSS
   Short M4 (108.64, 259.31) net:u_reg_file/_2404_ net:u_reg_file/g_inv_freq\[5\].copy_clk
   Metal Spacing M3 (108.64, 259.93) net:u_reg_file/_0174_ net:clknet_0_u_reg_file\/g_inv_freq\[5\].copy_clk

.. image:: r27_unit_first_route_iter3.png

After iteration 3 the router turns to its late iterations, which ran on one
thread in r26, and these 70 are what they start from. The causes to take on in the route stage are the
density of the register file beside the SRAM, its clock gates' nets beside
the via stacks, and a shorter walk for the chains there. Whether r26's late
single-threaded iterations worked at the same spot could not be seen, and
this run was stopped before its own late iterations.

Not run
-------

The unit's route did not reach its late iterations, its second route, the
change stage or sign-off before this record was written, so no end-to-end
figure of the changed flow exists yet. Row 28 of the design review (tile-input hold) is unchanged.
