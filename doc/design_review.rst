Nettle-ATN design review
========================

The plan was reviewed by working concrete cases through it, at its limits,
across resets and against its budgets. Each finding below gives the failing
case, its severity, the fix that the plan now carries and the bench run or flow
run that covers it. Bench runs are named by their plusargs in
``designs/atn_unit.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - 16 rows, every maximum rising, prob_ready high. The credit loop from
       the beat-0 check to the return of the last beat is about 45 cycles,
       not 36, so a buffer sized for 40 beats stalls keys to one every 8.4
       to 9 cycles.
     - high
     - The loop is counted to the release after the last beat, and the
       collector keeps six records (one a key in flight).
     - ``test=rising`` (key_interval_cycles must be 8.0) and
       ``test=workload``
   * - 2
     - KEY_COUNT = 5 with prob_ready held low. The credit check admits key 5,
       then the block's 16 sums need 8 beats that the tiles cannot hold back.
       A query row that ends a block does the same.
     - high
     - A block end takes the sum buffer when the row that ends it is taken.
       BEGIN is kept in the first key's record.
     - ``test=blocks``
   * - 3
     - SCORE_SCALE = log2(e)/8 and one product of 448 x 448 gives s = 36,194.
       With a BF16 running maximum the step there is 256, p underflows and
       l = 0, and the rescale is not a power of two.
     - high
     - m is the integer ceiling of the running maximum (16-bit signed), s is
       clamped to its range with a sticky STATUS.CLAMP, and every rescale is
       an exact power of two.
     - ``test=clamp``, model check
   * - 4
     - rst_core_n falls 0.3 ns after the fourth beat. A synchronously reset
       key_ready is still 1 at the next edge, so beat 4 is taken in reset and
       the next row is framed wrongly.
     - high
     - key_ready and prob_valid are forced low by the synchronizer's output
       at once. A core reset ends every row and block, and the first beat
       after it is beat 0 of a row.
     - ``test=core_reset``
   * - 5
     - INV_FREQ[0] changes in the middle of a block, so queries and keys of
       one block use different tables and every later score is wrong.
     - medium
     - Working copies are taken at each block's first query row.
     - ``test=config``
   * - 6
     - CONTROL starts the BIST at key 500, and the march overwrites the
       position table under the running block.
     - medium
     - The BIST waits for the end of the block, and STATUS.TABLE_STALE tells
       software to write the table again.
     - ``test=bist``
   * - 7
     - POS_ADDR and POS_LO are acknowledged, a core reset follows, and the
       POS_HI write lands on entry 0.
     - medium
     - POS_ADDR and POS_LO are held in the register domain, and a POS_HI
       write carries the address and the whole entry in one crossing.
     - ``test=core_reset``
   * - 8
     - The input register, the delay line and the broadcast registers alone
       exceed the 2,000 cells planned for that group, and a 56-beat buffer
       exceeds the collector's share.
     - medium
     - The unit is planned at 18,000 cells and the records are compact. The
       ceiling stays at twice the requirements' 16,000.
     - first synthesis, cell count by module in ``runs/``
   * - 9
     - Straps of 1 um and wider need 1 um of spacing on M8 and M9, so no
       pair pitch gives each rail 40% of the layer.
     - low
     - 2 um straps at a 6 um pair pitch, M7 landings at most about 18 um
       apart on each rail, and the drop shared as 1.0% for the tile and 1.4%
       for the unit.
     - tile and unit IR runs and the drop sum on each rail
   * - 10
     - Software rewrites INV_FREQ and SCORE_SCALE for the next block while
       the last key of the current block is in flight. If the working copies
       change when the new block's first row is taken, the last key's late
       beats are rotated with the new table and scaled with the new scale.
     - high
     - The copies are taken when the new block's first beat reaches the angle
       lanes, writes arriving in between are held, and the scale travels
       with every broadcast beat and is taken by the tile with each key.
     - ``test=config``
   * - 11
     - Credits counted in beats. With 16 rows and no maximum rising a key
       returns half of its eight beats, so up to 13 keys are admitted while
       the buffer holds six records, and results are lost when prob_ready is
       held low.
     - high
     - Records are counted, one a key, and the sum buffer has its own credit.
     - ``test=blocks``
   * - 12
     - A core reset during or after the memory BIST clears the sticky bit
       that records the overwritten table, and software goes on with march
       data as positions.
     - medium
     - STATUS.TABLE_STALE resets to 1, is set when the BIST starts and is
       cleared only by software.
     - ``test=bist``
   * - 13
     - The synchronizer's output falls between edges and drives synchronous
       resets directly, so part of a position write is reset and part is not,
       and entry 0 is overwritten.
     - medium
     - The synchronous resets come from two further clk_core flops after the
       synchronizer, whose output only forces the ports low.
     - ``test=core_reset``, and setup timing of the delayed reset
   * - 14
     - The unit's tree split its registers into four row branches by y and
       hung each clock gate's registers a gate and two buffer levels below
       their branch, balancing only group means. Registers a micron apart
       across a row boundary, and the scan stitches between them, differed by
       up to 83 ps after routing, with about 6,460 hold buffers (r11).
     - high
     - One builder tree over every register and clock gate, with the gated
       branches balanced by the builder, and the tiles on a trunk of their
       own, balanced to the registers over SS and FF at the tree stage and
       again on the global routes. The budget is 25 ps between launch and
       capture clock on every timed register path at SS after routing.
     - ``clock-report`` (``scripts/clock_report.tcl``), runs r13 and r14
       (r14: 2,707 paths over, worst 77.5 ps, open; see row 22)
   * - 15
     - Hold and slew were repaired only up to global route, and detailed
       routing took about 20 ps of hold and left 23 slews over the limit
       (r11).
     - high
     - The route stage extracts its first route in a session of its own,
       repairs slew and load with 20% in hand, setup with 10 ps, and hold to
       zero and then to 8 ps on those parasitics, and routes the changed nets
       again in the same session.
     - runs r13 and r14 (r14: no slew over the limit; hold -5.5 ps at FF on
       13 tile inputs, open)
   * - 16
     - The tile's result outputs were loaded with 10 fF and had no transition
       limit, while each result net at the unit runs up to 300 um to the
       collector (32.9 fF of wire in r11). The scan enable shared one tree
       with the clock gates' test enables.
     - medium
     - The tile loads result and chain outputs with 40 fF and broadcast
       inputs with 20 fF, limits the outputs to 150 ps, and drives them from
       BUFx6f port buffers and chain end drivers next to the ports. The
       unit's clock gate test enables get a net of their own.
     - runs r12 and r14 (electrical passes at both levels)
   * - 17
     - Flat timing missed setup by 1.1 ps on prob_ready into the collector's
       prob_data flops (r11). The path has nine logic levels, and its capture
       flop was clocked 84 ps before the flat mean arrival, which the tiles'
       registers set. The fan-out of prob_ready is not the cause.
     - medium
     - The tiles' registers are balanced to the unit's (row 14), which brings
       the flat mean to the unit's own. The RTL is unchanged.
     - ``flat-timing``, run r13
   * - 18
     - The unit's detailed route took about three hours, 89 minutes of it in
       two late iterations on one pin under a VSS via stack, whose seven-cut
       pads closed the M3 to M6 tracks at every rail under the spine's M7
       straps (r10, peak 38 GB).
     - medium
     - At most two cuts a layer in the spine's stacks. The route stage's thread
       count is pinned at 8 and every stage's time is logged.
     - run r13
   * - 19
     - Power and IR were signed off over the whole workload run, which
       averages in its idle start. Over the key stream the tile drew 11.7 mW
       instead of 4.8 mW, its VSS drop was 1.205% against its 1.0% share,
       and the spine's VDD drop 1.975% against the unit's 1.4%.
     - high
     - Sign-off counts power between the bench's power window figures. The
       unit's M7 straps are 8.64 um apart on each rail, so that the tile's
       VSS straps end 5.4 um past their last landing instead of 14.04 um.
     - runs r12 (tile drop 0.603%) and r14 (unit VDD drop 1.80% against
       1.4%, open; sum 2.360% within 2.4%)
   * - 20
     - The route stage's repair read a net that it added as wire-free, because
       only the first route's extraction was loaded: in r13 two hold buffers
       on ``prob_ready`` read as 56 ps on a 0.5 fF net and left setup at
       -21.8 ps after the second route, and a buffer on ``row_sin[129]`` left
       two slews over the limit.
     - high
     - The route stage estimates every net from the placement before it reads
       the extraction, and puts hold buffers only where setup keeps 30 ps
       beyond the fix.
     - run r14: no slew over the limit, no setup miss on a register path;
       the estimate reads hold 13.5 ps better than the second route gives
       (open)
   * - 21
     - The place stage named the clock gates' enable buffer after the net that
       it drives, ``test_scan_enable_gates``, and the sign-off's Verilog
       reader stopped on it (r13's trial), so equivalence, gate-level
       simulation, power and IR could not run.
     - high
     - The change stage renames every cell that shares its name with a net.
     - run r14 (6 cells renamed; equivalence, gate-level simulation and power
       pass)
   * - 22
     - With r12's final tile trees the global-route stage's rebalance of the
       tiles' taps left the tiles 19 to 33 ps after the registers on the
       global routes, and about 50 ps after them once routed (r14): 2,707
       register paths over the 25 ps budget, hold misses at the tiles'
       broadcast inputs and flat timing's misses.
     - high
     - The route stage takes the global-route delay buffers out and balances
       the tiles against the registers on its first route's extraction, with
       buffers ahead of the registers' tree, before its second route (commit
       9460006; the change stage did it in r16 and r17).
     - run r20: routed, tiles 0.1 to 14.4 ps before the registers on the
       second route's extraction (r14: 40 to 64 ps after them), FF hold
       -7.27 ps on 223 endpoints in sign-off (r14: -37.6 ps on 1,445); the
       change stage repaired the rest and routed it (run r21: FF hold
       +8.6 ps in sign-off, +4.5 ps flat)
   * - 23
     - The tile's views counted its port loads twice at the unit:
       ``write_timing_model`` put the 20 fF input budget into each ``bc_``
       pin's capacitance (20.64 fF for 0.64 fF of its own) and the 40 fF
       output load into the output arcs (about 39 ps), on top of the unit's
       extracted wires. On r14's route the unit read FF hold at -5.0 ps with
       them and -37.2 ps without, against -41.6 ps flat.
     - high
     - The tile writes sign-off views without port loads, which the unit's
       route stage (from its first route's extraction on), change stage,
       fill, views, sign-off and hand-off take. The stages up to global
       routing keep the routed views.
     - run r20: the route stage's repair on the sign-off views; sign-off on
       its database reads the same FF hold as the stage (-7.27 against
       -7.4 ps); run r21: the finish stage and sign-off both read +8.6 ps
   * - 24
     - Sign-off feeds a tile's current into the middle of each M6 supply pin,
       where a VSS strap lands. The VDD node lay 4.32 um of minimum-width M6
       from its nearest landings, and r14's VDD drop was 1.80% there against
       0.48% at the landings.
     - high
     - Two VDD M7 straps 1.08 um either side of each tile's centre line,
       added by the grid stage (commit 9460006; by the change stage in r16
       and r17).
     - run r20: VDD drop 0.821% against the unit's 1.4% share (r14: 1.80%),
       sum with the tile 1.381% at peak load (``--only power,ir`` on the
       route stage's database, finished outside the flow)
   * - 25
     - A routing pass after the change stage's edits failed twice: the
       incremental route stopped with DRT-1231 on a scan flop's SE pin that
       did not change (r16, r17), and a full route from the guides left 662
       M1 and M2 spacing violations at clock gate outputs, whose nets carry
       the tree's non-default rule (r17).
     - high
     - The balance and the repair moved into the route stage ahead of its
       second route (commit 9460006), which routed 1,124 changed nets clean
       in r20. The change stage still routes from the saved database, and in
       r20 it stopped with DRT-1231 on two SE pins (one the flop of r16 and
       r17); since commit d7ee950 it takes up the nets of every named cell
       and routes again. That retry stalled at 721 violations in r21, so the
       change stage now takes up the nets of both named flops before its
       route (commit edb5c4c), as a trial in r17 did for one of them. In
       r23 the placement differed and the router named three other flops.
       The cause, read from r23's route: the router splits its wires at its
       workers' edges, on the global routing grid, and a wire that ends on
       a pin's shape at a grid line, off the pin's access point, stops a
       later route whose worker edge lies there. The change stage now takes
       up the nets of every such pin ahead of its route (47 in r23, the
       three named flops among them; commit b80c422), routes with the clock
       nets' non-default rule off and puts it back (commit a7aedb5), and on
       a DRT-1231 that this misses starts again in a new session from its
       repaired database (commit 7278049). The route stage's second route
       also runs with the rule off (commit 73a1634); in r26 it routed 926
       nets clean in 4,781 s, no faster than r23's with the rule on.
     - runs r16, r17 and r20; run r21: the change stage routed 2,225 nets
       clean in 3,942 s with no DRT-1231; run r24: on r23's route, 2,873
       nets clean in 748 s with no DRT-1231 and no restart; run r26
       (``make signoff`` from a clean clone): 33 such nets taken up, 2,466
       nets clean in 665 s with no DRT-1231 and no restart
   * - 26
     - The tiles' timing views hold nominal delays: ``write_timing_model``
       leaves the SDC's 5% derates out, and at the unit a macro's check arcs
       take no derate. A tile input's hold arc reads about 5.7% short
       (``bc_sin[38]`` at FF: 131.0 ps in the view, 138.5 ps on the tile
       timed alone with its derates). On r20's route stage database flat
       timing read FF hold at -18.8 ps where sign-off on the views read
       -7.27 ps.
     - high
     - The change stage derates the tiles' check arcs (hold by 1.06, setup
       by 0.93) before it repairs (commit f184b3a). Since commit 08c85a3
       the unit's shared corner setup does it, so the clock tree, global
       route and route stages repair against the same arcs. Sign-off at
       the unit reads the views as written; flat timing is the check of
       the tiles' boundary.
     - run r21 (change stage: FF hold -14.8 ps derated against -7.4 ps on
       the views, repaired to +10.0 ps); flat timing on r21's final
       outputs: FF hold +4.5 ps; run r26: change stage FF hold -17.1 ps
       derated, repaired to +10.0 ps, flat FF hold +3.6 ps on
       ``u_tile0/bc_tile_q[2]``
   * - 27
     - The chains are stitched by location before the clock tree exists, so
       neighbours on a chain hang under different gates and leaf buffers.
       In r26, 4,148 of the unit's 8,332 hold buffers served scan inputs,
       and most of the 792 paths over 25 ps in ``clock-report`` were shift
       links.
     - medium
     - Both clock tree stages stitch each chain again along the tree, with
       its flops, head and end driver kept, and put the end driver next to
       its port (commits f47da8e and 4379a3f).
     - run r27: tile clock tree stage 1,142 hold buffers before, 80 after;
       unit clock tree stage on one placement 5,090 before, 1,774 after
       (scan inputs 3,302 and 246); scan flush on all 44 chains of the
       unit's clock tree database and on the routed tile. Run r28, both
       levels routed: 333 scan-input hold buffers of 4,940 in the unit's
       final database, scan flush on all 44 chains.
   * - 28
     - Nearly every tile input needs a hold buffer at FF. The tiles'
       registers arrive about 11 ps before the spine's at SS and about 9 ps
       after them at FF (r26). The tile's path (trunk and tile tree) and
       the spine's tree scale differently between the corners, and the
       balance is set on the mean of the two.
     - medium
     - Open. The branch to the broadcast registers is to be built to scale
       with the tiles' between SS and FF, or the broadcast registers
       launched a stated offset late where their setup allows. An offset
       alone would move the tile paths towards the 25 ps launch-to-capture
       target at SS.
     - run r27: 236 tile-input hold buffers at the clock tree stage before
       the order and 288 after; run r28: 3,483 of the final database's
       4,940, after the change stage repaired the tiles' inputs with their
       check arcs derated 1.15 (flat FF hold +8.6 ps); run r30: 2,855 of
       4,201 (flat FF hold +6.3 ps, on a tile input); not yet changed
   * - 29
     - The insertion delay has no budget. The unit's registers are balanced
       to the tiles' pins plus the tiles' own tree, about 490 ps at SS, and
       the 5% derate applies to all of it below each path's common point.
     - low
     - The plan derives it (Unit floorplan, Clock tree): 283.2 ps of trunk
       and 202.6 ps of tile tree in r27. Five settings of the builder were
       tried on the tile's tree and none was shorter at the same spread;
       the trunk is the larger part.
     - run r27 (tile tree settings table in its record)
   * - 30
     - The unit's route stage dominates every rebuild (11,425 s in r26),
       and its late single-threaded iterations could not be located,
       because the router wrote its markers every tenth iteration.
     - medium
     - The first detailed route is a stage of its own, so a stop in the
       second route resumes from its database, and both routes write their
       markers after every iteration (commit 8754b42).
     - run r27: after the first route's third iteration, 49 of 70
       violations within 2 um of one VSS via stack in the register file
       west of the SRAM; run r28: first route 4,921 s and route stage
       716 s, both under 7,200 s, with the late iterations taking 11
       minutes
   * - 31
     - The unit's sign-off counts its input budgets from the register
       nearest the mean clock of its own registers, and flat timing from
       the mean over every register, the tiles' inside included: 471.8 ps
       against 503.4 ps at SS in r28. An input path that meets at the unit
       can miss flat. The unit's stages also chose their reference register
       before their extraction, 13 ps earlier than sign-off's.
     - medium
     - The route, change and finish stages read the SDC again once the
       extraction is loaded, and the route and change stages repair setup
       and hold with the core inputs' max budgets 32 ps later, at flat
       timing's reference (``flow/unit/budgets.tcl``, commits 9ddd330 and
       6706893).
     - run r28: flat setup at SS on prob_ready -20.5, -12.6 and -2.7 ps;
       run r29: flat timing passes, setup +8.6 ps at SS (prob_ready
       +11.7 ps) and hold +8.4 ps at FF; run r30 (make signoff from a
       clean clone): setup +35.2 ps at SS, hold +6.3 ps at FF
