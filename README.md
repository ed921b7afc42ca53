# Nettle-ATN

Nettle-ATN is the rotary-position attention score unit of a vision-language
inference accelerator, in ASAP7 at 900 MHz. Keys and queries arrive as rows of
64 FP8 E4M3 elements and are rotated by angles taken from each token's time,
height and width positions. Eight hardened tiles (`atn_tile`) hold the query
rows and score every key against them, and the top level (`atn_unit`, with
one 2048x39 position SRAM) sends BF16 probabilities, running maxima and final
sums to the P·V matrix engine. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![Routed tile (r19)](runs/r19_tile_routed.png)
![Routed unit (r26)](runs/r26_unit_routed.png)

## Status

`make signoff` ran once from a clean clone of commit 208988c, with an
empty build folder and an empty HOME, end to end at the flow's pinned
thread counts (run r26, `runs/r26_make_signoff.rst`, 5 h 16 min). `signoff
run` gave SIGNOFF PASS for the tile and for the unit (recorded to
`runs/signoff.csv`), with no row of the command's checks in
`signoff/pending`, and the project's own scripts passed on the same final
outputs: flat timing, `ir-sum`, the scan flush of all 44 chains,
`vt-share`, both floorplan checks, the fixed latencies and the four-state
reset check. `clock-report` failed on the one target of the project's own
that stays open: launch and capture clocks within 25 ps on every register
path (below), listed in `signoff/pending` under its own key. So `make
signoff` itself ends with an error, in `signoff-scripts`, on that target.
The release runs (`signoff run --release`, r22) of release 1.0 are listed
below with their commits; release 1.0 predates r26.

The RTL has changed since r26: commit 252101f makes the register bridge
keep a request that has reached the core through a register reset, so that
the core completes the access (the bench's run `test=bist` ends with that
case, and all 16 bench items, coverage and mutants pass on the RTL). The
same commit takes the port loads out of the unit's views. No layout of the
unit has been built from that RTL yet (run r28 is building it), so the
unit is not signed off on the current RTL, and the unit's figures below
come from r26, which predates the change. The tile's RTL is unchanged.

The flow has changed since r26 too, and the changed flow has not yet run
end to end, so the table below still gives r26's figures at commit 208988c.
The changes (commits f47da8e to 4379a3f, run r27,
`runs/r27_scan_order.rst`):

- Both clock tree stages stitch each scan chain again along the tree, with
  its flops, head and end driver kept. On one unit placement the clock tree
  stage's hold buffers fell from 5,090 to 1,774 (scan inputs 3,302 to 246),
  and the tile's from 1,142 to 80.
- Every unit stage derates the tiles' check arcs, not only the change
  stage.
- The unit's first detailed route is a stage of its own
  (`unit-route-first`), and both routes write their markers after every
  iteration.

In r27 the tile was rebuilt with the first of these. Its first build
failed sign-off on the slew of two chain output ports, which commit
4379a3f fixes. The second build gave SIGNOFF PASS (28 passed; setup
+114.2 ps, hold +14.3 ps, 44,245 cells with 1,881 hold buffers, 11.499 mW,
not recorded to `runs/signoff.csv`). The unit ran through global routing
and into its first detailed route, which had not ended when this commit
landed, so the unit and `make signoff` of the changed flow are not yet
signed off.

Where the figures come from:

- tile and unit: r26, `make signoff` from a clean clone of commit 208988c
  (later commits change only documents and `runs/`). The tile's netlist
  and views equal r23's byte for byte, and its sign-off figures equal
  r12's.
- release 1.0 (`doc/release.rst`, tag `v1.0`): runs r20 and r21, release
  runs r22 (`runs/r22_release.rst`), the tile's at commit 9ffc308 and the
  unit's at commit e1d97d6, both SIGNOFF PASS.

The RTL is frozen at commit 252101f, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review or a failing test,
given in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, tile | 1111 ps at SS, 5% OCV, 33 ps uncertainty | +112.7 ps worst slack, routed and extracted, signoff | r12, r19, r26 |
| core clock, unit | as above | +32.3 ps at SS on the tiles' views (`prob_ready` into the collector's `prob_data`); flat +11.7 ps (`flat-timing`, func SS) | r26 |
| hold, tile | 8 ps uncertainty, SS and FF | +15.4 ps (FF), signoff | r12, r19, r26 |
| hold, unit | as above | +6.7 ps at SS and +7.8 ps at FF on the tiles' views (SS: the scan input port `test_scan_in[35]`); flat +3.6 ps (func and shift, FF, on a tile input) | r26 |
| slew, unit | 0.32 ns, the max transition of 320 ps in the kit's standard-cell Liberty (the unit's SDC sets none) | no pin over, worst 0.285 ns at SS | r26 |
| launch to capture clock, unit | at most 25 ps on every register path at SS after routing | not met: 792 of 16,247 paths over, worst 44.4 ps (`clock-report`; r25: 1,423, worst 59.0 ps; r21: 1,592, worst 50.7 ps) | r26 |
| key interval | at most 8.0 cycles | 8.0 (workload and every-maximum-rising runs) | bench, r21 |
| fixed latencies | cos/sin within 11 cycles, probability within 14 | 11 and 14 cycles at every tile port (RTL) | `latency-test` |
| tile cells | at most 52,000 (estimate 26,000) | 42,407 synthesized, 45,559 routed (taps and fill left out) | r12, r26 |
| unit's own cells | at most 32,000 (estimate 16,000) | 30,390 synthesized, 40,839 placed (`vt-share`, taps and fill left out) | r26 |
| all levels | about 224,000 placed cells (estimate) | 405,311 placed (eight tiles of 45,559 and the unit's 40,839, taps and fill left out; `vt-share`) | r26 |
| tile utilization | 58% at the start | 57.5% (97.2 um square), 62.8% routed | r02, r12 |
| channels | at most 12 um | 6.48 um | r03 |
| SLVT share | at most 35% of cells | 0% (LVT only), both final databases | r26 |
| power | peak-load workload at SS, SRAM at 4 mW | tile 11.58 mW over the key stream; unit 114.29 mW with its eight tiles | r12, r26 |
| IR drop, tile | 1.0% tile share | worst rail 0.603% (3.80 mV) over the key stream | r12 |
| IR drop, unit and sum | 1.4% unit, 2.4% in sum at peak load (3.0% at 1.25 times) | unit 0.821% on VDD (u_tile0); sum 1.382% at peak load and 1.727% at 1.25 times on VDD, 1.189% and 1.487% on VSS (`ir-sum`) | r26 |
| DRC, LVS | no class beyond a stock block's | drc and lvs checks pass at both levels | r26 |
| die area | tile at most 9,450 um2, unit at most 99,650 um2 | 9,447.8 and 99,643 um2 | r26 |

Closed:

- The tile: routed with no DRC violation, GDS, views, SIGNOFF PASS in its
  whole sign-off run at peak load (r12) and in its release runs (r15, r18,
  r19, r22), with 40 fF on its result and chain outputs and 20 fF on its
  broadcast inputs, gate-level simulation of the bench included.
  `make signoff-tile` from a clean clone gave the same database, netlist and
  views (r15).
- `make signoff` from a clean clone at one commit (r26, commit 208988c,
  5 h 16 min): SIGNOFF PASS at both levels and every project script but
  `clock-report` passing on the same final outputs.
- The unit: SIGNOFF PASS in its whole sign-off runs (r21, r24, r25, r26) and its
  release run (r22): setup, hold, slews and loads at SS, TT and FF in both modes, port
  skew, placement, grid, macros, routing, DRC, LVS, power, IR, parasitics,
  SDC, constraints, exceptions, crossings, structure, size, equivalence to
  the synthesized netlist and to the RTL, gate-level simulation of the
  bench on both netlists, mutants, levels and goals.
- Flat timing of the unit with both levels' final netlists and sign-off
  SPEFs (`flat-timing`, func and shift at SS and FF): setup +11.7 ps, hold
  +3.6 ps (r26; r24 missed setup by 4.8 ps on `prob_ready`, and the change
  stage now repairs setup to 30 ps).
- The bench's twelve runs pass on the RTL at both levels, and cover 99.8% of
  the RTL's lines and 99.4% of its branches. Coverage and mutants run in CI.
- Mutants pass at both levels: 29 of 30 and 19 of 20 at the tile (r12), all
  30 and 19 of 20 at the unit on the RTL of commit 252101f (`signoff run
  --only design,coverage,mutants`; 30 and 18 of 20 in r21 and r26), against
  bars of 26 of 30 and 14 of 20.
- The scan flush shifts a pattern through all 44 chains of the routed tile
  and unit (r26's final databases).
- Both fixed latencies, measured at every tile's ports in `latency-test`,
  are 11 and 14 cycles.
- The floorplan checks pass on the final databases of both levels (r26),
  and the SLVT share is 0% on both.
- The sum of the tile's and the unit's drop (`ir-sum`) is within 2.4% at peak
  load and 3.0% at 1.25 times on both rails (r26).
- The early sign-off run passes on the placed tile and on the unit.
- The reference model's own check, the memory BIST against four planted SRAM
  faults, and the four-state reset check in Icarus pass. The memory BIST's
  six runs also pass on the unit's final netlist of r21, with the tiles in
  RTL (`make bist-fault-gate`, commit d0fa142).

Open:

- Launch and capture clocks within 25 ps on every register path at SS after
  routing: not met. On r26's final database (`clock-report`, sign-off
  extraction), 792 of 16,247 paths are over, worst 44.4 ps (r25: 1,423,
  worst 59.0 ps; r21: 1,592, worst 50.7 ps), mostly scan
  stitches between free and gated registers (r20's route stage: 1,421, worst
  50.6 ps; r14: 2,707, worst 77.5 ps). Three trees were built to it (r11's
  trial per clock gate, r14, r20); what limits it is the spread within the
  gated groups and the estimate of the changed clock nets.
- Hold buffers: 8,332 on r26's final database (`clock-report`): 2,295 on
  tile inputs, 4,148 on scan inputs, 1,889 on data inputs. The change stage
  added 1,546 of them, repairing against the tiles' derated check arcs.
  The chains stitched along the clock tree (r27) take out most of the scan
  inputs' share; the tile inputs' share, set by the tiles' registers coming
  about 9 ps after the spine's at FF, is not yet addressed
  (`doc/design_review.rst`, row 28).
- Margins are thin: the unit's hold at SS is +6.7 ps (a scan input port
  path) and flat hold +3.6 ps at FF on a tile input, where the change stage
  had repaired to 10 ps on the derated views (r26). In r25 the change
  stage's setup repair stopped at +22.1 ps with 11 endpoints under its
  30 ps margin, since it repairs 10% of them in a pass; in r26 setup was
  above the margin and no setup repair ran.
- The tiles' views hold nominal delays (`write_timing_model` leaves the
  SDC's derates out), so the unit's route stage and sign-off read a tile
  input's hold about 5.7% short; the change stage derates the tiles' check
  arcs before its repair, and flat timing checks the boundary
  (`doc/design_review.rst`, row 26). Since commit 08c85a3 every unit stage
  derates them; that flow has not yet run end to end.
- `make signoff` ends with an error while `clock-report` fails on the
  open target above, although both sign-off runs pass (r26).
- The unit's placement does not repeat bit for bit at 8 threads
  (`optimize_mirroring` mirrored 11,810 cells in r26 and 11,808 in r23), so
  each run of the unit's flow gives near, not equal, figures.
- Mutants that survive: at the tile, the top leaf of the FP32 conversion's
  leading-zero count (the accumulator never sets bit 52) and the sum's
  align-gate enable (it reloads a value that is already held); at the unit,
  the tile sum's slot compare stuck at 1, which is always true at
  ROWS_PER_TILE = 1, so no test can catch it (r21, and again at commit
  252101f, where the run `test=bist` now catches the register bridge's load
  condition for the held access fields stuck at 1, which survived in r21).
- The unit's route stage takes two to three hours: 11,425 s in r26 (6,512 s
  for the first route, 4,781 s for the second), 6,846 s in r23. In r26 four
  late router iterations ("guides tiles") took 74 minutes on one thread
  with 4 or fewer violations left; where those lay was not found. Taking
  the clock rule off for the second route (commit 73a1634, first run in
  r26) did not shorten it: iteration 0 took 15.4 minutes for 926 nets,
  against 11 with the rule on for 1,621 in r23. The change stage's route,
  with the rule off, took 665 s for 2,466 nets (r26), against 3,942 s for
  2,225 in r21. In r27 the first route's markers, now written after every
  iteration, put half of the violations after its second iteration (562
  of 1,178) in a 20 by 60 um window of the register file west of the
  SRAM's south end, where the restitched chains' links also grew most, and
  49 of the 70 left after its third within 2 um of one VSS via stack
  there, among the register file's gated clock nets. That spot is the next
  cause to take on.
- Stuck-at fault coverage is not measured: fault-dft's ATPG did not finish
  its first batch of patterns on the tile's netlist within an hour.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenSTA, OpenROAD-flow-scripts with its asap7 platform
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and
KLayout. CI installs `make`, `python3` and `tcl` from Debian if they are
missing. The drop maps of `make power-report` need Debian's
`python3-matplotlib` for `/usr/bin/python3`; CI does not run them.

## Test

```
make ci
```

This runs both levels' function checks with mutants, the model check and the
project's own checks, the tile's flow through placement with its floorplan
check and scan flush, and the early sign-off run of both levels. `.ci/run`
calls it with 4 make jobs on 12 cores or more (2 below), and took about
655 s on a clean clone with an empty HOME at commit 797ede0 on 15 cores,
beside the unit's release run and its power runs. It ends by naming each failed recipe.

## Make targets

| Target | What it does |
|---|---|
| `tile-synth` ... `tile-place`, `tile-cts`, `tile-groute`, `tile-route`, `tile-final`, `tile-gds`, `tile-views`, `tile-views-signoff`, `tile-views-placed` | tile stages, synthesis to GDS; views of the routed tile with its port loads (the unit's stages up to global routing) and without them (the unit's route and change stages, sign-off and hand-off), and of the placed tile for the unit's early run |
| `unit-synth` ... `unit-place`, `unit-cts`, `unit-groute`, `unit-route-first`, `unit-route`, `unit-eco`, `unit-final`, `unit-gds`, `unit-views` | unit stages: synthesis, floorplan, macros, pins, taps, pdn, scan, place, clock tree, the first detailed route, the repair and second route, the change stage on the routed database, fill, GDS and views |
| `signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's scripts on the final databases (hours) |
| `handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `tile-floorplan-check`, `unit-floorplan-check` | floorplan and scan rules on the placed database |
| `bench`, `early` | signoff function checks, and the early sign-off run |
| `model-check`, `own-tests` | reference model check, BIST fault test, four-state reset check, fixed latencies |
| `bist-fault-gate` | the BIST fault test on the unit's final netlist, after `scan-flush-unit` on the final database |
| `power-corners`, `power-report`, `power-peak` | power and IR at TT and FF, drop maps and tables into `doc/figures`, power of the rising run |
| `flat-timing` | sta on both levels' final netlists and parasitics, flat, func and shift at SS and FF |
| `vt-share`, `ir-sum` | SLVT share of each final database, and the sum of the tile's and the unit's drop on each rail |
| `latency-broken`, `ir-sum-broken`, `vt-share-broken`, `scan-flush-broken` | each own check on a bad input, where it must fail |
| `scan-flush-tile`, `scan-flush-unit` | shift a pattern through every scan chain of the placed level |

Each stage saves a database in `build/` and is redone when the content of its
inputs changes.
