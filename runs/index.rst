Runs
====

Each row is a run that decided something. Its record gives the tool's lines
and what followed. A dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - tile
     - synthesis at 1, 2 and 3 rows
     - \-
     - \-
     - \-
     - \-
     - \-
     - 5,173 / 6,888 / 8,604
   * - r02
     - tile
     - detailed placement
     - 0 (+137.6 slack)
     - 0
     - \-
     - 0 (placer estimate)
     - \-
     - 5,407 cells, 9,448 die
   * - r03
     - unit
     - detailed placement
     - 0 (+40.4 slack)
     - 0
     - \-
     - \-
     - \-
     - 4,444 cells, 99,644 die
   * - r04
     - tile
     - global route (detailed route running)
     - 0 (+95.0 slack)
     - 0
     - +6.1 (FF)
     - 0
     - \-
     - \-
   * - r05
     - unit
     - global route (detailed route stopped)
     - -309.5 (reset paths)
     - \-
     - -100.0 (FF)
     - 0
     - \-
     - \-
   * - r06
     - tile
     - GDS and whole sign-off (FAIL on hold)
     - 0 (+125.6 slack)
     - 0
     - -0.3 (SS)
     - 0
     - 0
     - 5,748 cells, 9,448 die
   * - r07
     - unit
     - global route
     - -28.1
     - -764.1
     - -65.7 (SS)
     - 0
     - \-
     - \-
   * - r08
     - tile
     - GDS and whole sign-off (PASS)
     - 0 (+124.3 slack)
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 5,900 cell area, 9,448 die
   * - r09
     - unit
     - global route (detailed route running)
     - -6.3
     - -49.7
     - -7.8 (FF)
     - 0
     - \-
     - \-
   * - r10
     - unit
     - GDS, sign-off groups (FAIL)
     - -599.2 (shift, reset to key_ready); +2.6 func
     - \-
     - -62.1 (SS)
     - 0
     - 0
     - 5,811 cell area, 99,643 die
   * - r11
     - unit
     - GDS and whole sign-off (FAIL on hold and slew)
     - 0 (+2.6 slack, func SS); -1.1 flat
     - 0
     - -12.4 (FF)
     - 0
     - 0
     - 5,811 cell area, 99,643 die
   * - r12
     - tile
     - GDS and whole sign-off at peak load, with the unit's net loads (PASS)
     - 0 (+112.7 slack)
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 5,868 cell area, 9,448 die
   * - r13
     - unit
     - both detailed routes, then finished against r12b's tile views and a
       sign-off trial (FAIL on slack, slew and the tile's LEF)
     - -21.8 (signoff, func SS, prob_ready)
     - -286.5
     - -1.7 (FF)
     - 0
     - 0
     - 5,943 cell area, 99,643 die
   * - r14
     - unit
     - GDS and whole sign-off on r12b's tile views (FAIL on output setup,
       hold and VDD drop)
     - -10.3 (signoff, func SS, test_scan_out[20]); -52.4 flat
     - -12.9 (total of the 2 misses)
     - -5.5 (FF); -41.6 flat
     - 0
     - 0
     - 5,967 cell area, 99,643 die
   * - r15
     - tile
     - release run on r12b (PASS), and r12b rebuilt from a clean clone
       (PASS, same database)
     - 0 (+112.7 slack)
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 5,868 cell area, 9,448 die
   * - r16
     - unit
     - change stage on r14's route, stopped in detailed routing (DRT-1231)
     - +20.0 (repair, SS)
     - 0
     - +10.0 (repair, FF)
     - \-
     - \-
     - \-
   * - r17
     - unit
     - change stage on r14's route with the tile's sign-off views, stopped
       with 662 violations after a full route
     - +20.0 (repair, SS)
     - 0
     - +10.0 (repair, FF)
     - \-
     - 662
     - \-
   * - r18
     - tile
     - release run again at commit f3855cc (PASS)
     - 0 (+112.7 slack)
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 5,868 cell area, 9,448 die
   * - r19
     - tile
     - rebuilt from an empty build; sign-off and release runs (PASS)
     - 0 (+112.7 slack)
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 5,867.7 cell area, 9,447.8 die
   * - r20
     - unit
     - rebuilt from an empty build; route stage clean, change stage's route
       stopped on DRT-1231
     - +36.8 (SS, sign-off on the route stage)
     - 0
     - -7.27 (FF)
     - 0
     - 0 (route stage)
     - \-
   * - r21
     - unit
     - change stage on r20's route with the tiles' check arcs derated; whole
       sign-off run (PASS, recorded)
     - 0 (+38.4 slack)
     - 0
     - +8.6 (FF; flat +4.5)
     - 0
     - 0
     - 5,880.6 cell area, 99,643 die
   * - r22
     - both
     - release runs (tile at 9ffc308, unit at e1d97d6), both PASS
     - 0 (+112.7 tile, +38.4 unit)
     - 0
     - +15.4 tile, +8.6 unit (FF)
     - 0
     - 0
     - as r12 and r21
   * - r23
     - both
     - ``make signoff`` from a clean clone at 8e5c6c6: tile SIGNOFF PASS; unit routed (0 violations), change stage stopped on DRT-1231
     - 0 (+112.7 tile; unit +17.3 at its route stage)
     - 0
     - +15.4 tile (FF); unit +10.0 after its route stage's repair
     - 0
     - tile 0; unit 0 after the route stage
     - as r12 (tile); unit not finished
   * - r24
     - unit
     - r23's clone at b80c422: change stage on r23's route (grid-line wire ends taken up, clock rule off), routed clean in 748 s; unit SIGNOFF PASS; flat timing FAIL
     - 0 (+21.1 at SS; flat -4.8 on ``prob_ready``)
     - 0 (flat -13.9)
     - +2.3 (SS), +5.3 (FF)
     - 0
     - 0
     - 5,967 cell area, 99,643 die
   * - r25
     - both
     - r23's clone at d7dc4eb, route stage kept (``make -o``): change stage with setup to 30 ps, clean in 893 s; tile and unit SIGNOFF PASS; scripts below
     - 0 (+29.2 at SS)
     - 0
     - +2.3 (SS), +5.3 (FF)
     - 0
     - 0
     - 5,967.1 cell area, 99,643 die
   * - r26
     - both
     - ``make signoff`` from a clean clone at 208988c, end to end in 5 h 16 min: tile and unit SIGNOFF PASS; scripts pass but ``clock-report`` (792 of 16,247 paths over 25 ps, worst 44.4)
     - 0 (+112.7 tile; unit +32.3 at SS; flat +11.7)
     - 0
     - tile +15.4 (FF); unit +6.7 (SS), +7.8 (FF); flat +3.6 (FF)
     - 0
     - 0
     - 5,950.5 cell area, 99,643 die (unit)
   * - r27
     - both
     - rebuild at f47da8e to 4379a3f: chains restitched along the clock tree (unit clock tree stage hold buffers 5,090 to 1,774 on one placement, tile 1,142 to 80); tile sign-off FAIL on chain output slew, fixed in 4379a3f, then SIGNOFF PASS; unit stopped in its first detailed route (markers by iteration)
     - 0 (tile +114.2; unit +9.9 at SS after global route)
     - 0
     - tile +14.3 (FF); unit +7.7 (FF) after global route
     - 0 (unit global route)
     - tile 0; unit 70 after the first route's iteration 3
     - 5,772.3 cell area (tile)
   * - r28
     - both
     - rebuild on the register bridge change (252101f); tile SIGNOFF PASS; unit's change stage run three times (SRAM clock leaf, setup repair to 40 ps on flat's port reference, tile-input hold derate): unit SIGNOFF PASS; flat setup -2.7 ps at SS on prob_ready (open), flat hold +8.6 ps
     - -2.7 flat (tile +114.2; unit +9.4)
     - -10.5 flat (0 at both levels)
     - tile +14.3; unit +9.2; flat +8.6 (FF)
     - 0 (unit global route)
     - 0
     - 5,772.3 tile, 5,736.2 unit (cell area)
   * - r29
     - unit
     - route stage to sign-off on r28's first route (9ddd330): port budgets from the extraction's reference register, route stage's repair at flat timing's input budgets; unit SIGNOFF PASS, flat timing PASS
     - +8.6 (unit and flat)
     - 0
     - unit +9.1; flat +8.4 (FF)
     - 0 (unit global route, r28)
     - 0
     - 5,723.5 unit (cell area)
   * - r30
     - both
     - make signoff from a clean clone, ending at d48bdbc: tile SIGNOFF PASS (byte for byte r28's), unit SIGNOFF PASS, flat timing PASS; signoff-scripts fail on clock-report alone
     - +35.2 flat (tile +114.2; unit +50.4)
     - 0
     - tile +14.3; unit +9.6; flat +6.3 (FF)
     - 0 (unit global route)
     - 0
     - 5,772.3 tile, 5,675.6 unit (cell area)
   * - r31
     - both
     - release runs (signoff run --release) on r30's outputs at e3e26f9: tile and unit SIGNOFF PASS, figures equal to r30's
     - tile +114.2; unit +50.4
     - 0
     - tile +14.3; unit +9.6
     - -
     - 0
     - 5,772.3 tile, 5,675.6 unit (cell area)
