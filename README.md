# Nettle-ATN

Nettle-ATN is the rotary-position attention score unit of a vision-language
inference accelerator, in ASAP7 at 900 MHz. Keys and queries arrive as rows of
64 FP8 E4M3 elements and are rotated by angles taken from each token's time,
height and width positions. Eight hardened tiles (`atn_tile`) hold the query
rows and score every key against them, and the top level (`atn_unit`, with
one 2048x39 position SRAM) sends BF16 probabilities, running maxima and final
sums to the P·V matrix engine. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![Routed tile (r27)](runs/r27_tile_routed.png)
![Routed unit (r29)](runs/r29_unit_routed.png)

## Status

Run r28 (`runs/r28_register_reset.rst`) rebuilt both levels from an empty
build folder on the RTL of commit 252101f, in which the register bridge
keeps a request that has reached the core through a register reset. Run
r29 (`runs/r29_flat_budgets.rst`) ran the unit's route stage, change stage,
finish, GDS and views again at commit 9ddd330, on r28's first route, whose
stages' inputs had not changed. The unit's stages now count the port
budgets from the reference register of the extraction, and the route stage
repairs with the core inputs' budgets at flat timing's reference.

- Tile: SIGNOFF PASS, 27 passed (setup +114.2 ps, hold +14.3 ps), r28,
  recorded to `runs/signoff.csv`.
- Unit: SIGNOFF PASS, 30 passed (setup +8.6 ps at SS, hold +9.1 ps), r29,
  with no row of the command's checks in `signoff/pending`. r28's unit
  sign-off (+9.4 and +9.2 ps) is the one recorded to `runs/signoff.csv`.
- Project scripts on r29's outputs: flat timing (setup +8.6 ps at SS, hold
  +8.4 ps at FF), `ir-sum`, the scan flush of all 44 chains, `vt-share`,
  both floorplan checks, `reset-x-test`, `latency-test` and
  `bist-fault-gate` pass. `clock-report` fails on its open target (below).

So both levels pass the command's sign-off and the project's flat timing;
the clock target stays open. `make signoff` has not been run end to end
at one commit since r26 (commit 208988c): r28 and r29 ran their stages one
target at a time. The release runs (`signoff run --release`, r22) of
release 1.0 predate the bridge change.

Where the figures come from:

- tile: r28, at commit afa369c (r27's second build repeated cell for cell).
- unit: r29, at commit 9ddd330 (later commits change the finish stage's
  report, which wrote the same `final.odb` and `final.def` again, and
  documents and `runs/`).
- release 1.0 (`doc/release.rst`, tag `v1.0`): runs r20 and r21, release
  runs r22 (`runs/r22_release.rst`), the tile's at commit 9ffc308 and the
  unit's at commit e1d97d6, both SIGNOFF PASS.

The RTL is frozen at commit 252101f, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review or a failing test,
given in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, tile | 1111 ps at SS, 5% OCV, 33 ps uncertainty | +114.2 ps worst slack, routed and extracted, signoff | r27, r28 |
| core clock, unit | as above | +8.6 ps at SS on the tiles' views (the collector's `read_ptr_q[0]` into `prob_data[33]`), signoff; flat +8.6 ps (`flat-timing`, func SS; `prob_ready` +11.7 ps) | r29 |
| hold, tile | 8 ps uncertainty, SS and FF | +14.3 ps (FF), signoff | r27, r28 |
| hold, unit | as above | +9.1 ps on the tiles' views, signoff; flat +8.4 ps (func and shift, FF) | r29 |
| slew, unit | 0.32 ns, the max transition of 320 ps in the kit's standard-cell Liberty (the unit's SDC sets none) | no pin over (electrical) | r29 |
| launch to capture clock, unit | at most 25 ps on every register path at SS after routing | not met: 1,030 of 16,259 paths over, worst 40.6 ps (`clock-report`; r28: 912, worst 39.9 ps) | r29 |
| key interval | at most 8.0 cycles | 8.0 (workload and every-maximum-rising runs) | bench, r21 |
| fixed latencies | cos/sin within 11 cycles, probability within 14 | 11 and 14 cycles at every tile port (RTL) | `latency-test` |
| tile cells | at most 52,000 (estimate 26,000) | 42,407 synthesized, 44,245 routed (taps and fill left out) | r27, r28 |
| unit's own cells | at most 32,000 (estimate 16,000) | 30,392 synthesized, 37,509 placed (`vt-share`, taps and fill left out) | r29 |
| all levels | about 224,000 placed cells (estimate) | 391,469 placed (eight tiles of 44,245 and the unit's 37,509, taps and fill left out; `vt-share`) | r28, r29 |
| tile utilization | 58% at the start | 57.5% (97.2 um square), 62.8% routed | r02, r12 |
| channels | at most 12 um | 6.48 um | r03 |
| SLVT share | at most 35% of cells | 0% (LVT only), both final databases | r28, r29 |
| power | peak-load workload at SS, SRAM at 4 mW | tile 11.50 mW over the key stream; unit 113.8 mW with its eight tiles | r28, r29 |
| IR drop, tile | 1.0% tile share | worst rail 0.598% (3.76 mV) over the key stream (`ir-sum`) | r28 |
| IR drop, unit and sum | 1.4% unit, 2.4% in sum at peak load (3.0% at 1.25 times) | unit 0.891% (`ir-sum`); sum 1.387% at peak load and 1.734% at 1.25 times on VDD, 1.179% and 1.473% on VSS (`ir-sum`) | r29 |
| DRC, LVS | no class beyond a stock block's | drc and lvs checks pass at both levels | r28, r29 |
| die area | tile at most 9,450 um2, unit at most 99,650 um2 | 9,447.8 and 99,643 um2 | r28, r29 |

Closed:

- The tile: routed with no DRC violation, GDS, views, SIGNOFF PASS in its
  whole sign-off runs at peak load (r12, r26, r27, r28) and in its release
  runs (r15, r18, r19, r22), with 40 fF on its result and chain outputs and
  20 fF on its broadcast inputs, gate-level simulation of the bench
  included. r28 repeated r27's tile cell for cell.
- The unit on the current RTL: SIGNOFF PASS in r29's sign-off run: setup,
  hold, slews and loads at SS, TT and FF in both modes, clock-pin slew and
  port skew, placement, grid, macros, routing, DRC, LVS, power, IR,
  parasitics, SDC, constraints, exceptions, crossings, structure, size,
  equivalence to the synthesized netlist and to the RTL, gate-level
  simulation of the bench on both netlists (the register-reset case of run
  `test=bist` included), mutants, levels and goals.
- Flat timing of the unit with both levels' final netlists and sign-off
  SPEFs (`flat-timing`, func and shift at SS and FF): setup +8.6 ps at SS,
  hold +8.4 ps at FF (r29). The unit's stages count the port budgets from
  the extraction's reference register, and the route and change stages
  repair with the core inputs' max budgets at flat timing's reference
  (`flow/unit/budgets.tcl`; `doc/design_review.rst`, row 31).
- The bench's twelve runs pass on the RTL at both levels, and cover 99.8% of
  the RTL's lines and 99.4% of its branches. Coverage and mutants run in CI.
- Mutants pass at both levels: 29 of 30 and 19 of 20 at the tile (r12), all
  30 and 19 of 20 at the unit on the RTL of commit 252101f (r28), against
  bars of 26 of 30 and 14 of 20.
- The scan flush shifts a pattern through all 44 chains of the routed tile
  and unit (r28's tile and r29's unit final databases).
- Both fixed latencies, measured at every tile's ports in `latency-test`,
  are 11 and 14 cycles.
- The floorplan checks pass on the final databases of both levels (r28
  tile, r29 unit), and the SLVT share is 0% on both.
- The sum of the tile's and the unit's drop (`ir-sum`) is within 2.4% at peak
  load and 3.0% at 1.25 times on both rails (r29).
- The early sign-off run passes on the placed tile and on the unit.
- The reference model's own check, the memory BIST against four planted SRAM
  faults, and the four-state reset check in Icarus pass. The memory BIST's
  six runs also pass on the unit's final netlist of r29, with the tiles in
  RTL (`make bist-fault-gate`).

Open:

- Launch and capture clocks within 25 ps on every register path at SS after
  routing: not met. On r29's final database (`clock-report`, sign-off
  extraction), 1,030 of 16,259 paths are over, worst 40.6 ps (r28: 912,
  worst 39.9 ps; r26: 792, worst 44.4 ps; r21: 1,592, worst 50.7 ps),
  mostly data paths between free and gated registers. Three trees were
  built to it (r11's trial per clock gate, r14, r20) and the chains were
  stitched along the tree (r27); what limits it is the spread within the
  gated groups and the estimate of the changed clock nets.
- Hold buffers: 4,807 on r29's final database (`clock-report`): 3,427 on
  tile inputs, 327 on scan inputs, 1,053 on data inputs (r26: 8,332, 2,295
  on tile inputs). The change stage repairs the tiles' inputs with their
  check arcs derated by 1.15, which r28's flat hold needed; the tile
  inputs' share comes from the tiles' registers being clocked later than
  the spine's (`doc/design_review.rst`, row 28).
- Margins are thin: the unit's setup is +8.6 ps and hold +9.1 ps, flat
  hold +8.4 ps (r29). The route stage's second route took 26 ps off the
  setup that its repair reached, and the change stage's route 34 ps (r29).
- `make signoff` has not run end to end at one commit since r26, and it
  would end with an error in `signoff-scripts` while `clock-report` fails.
- The unit's placement does not repeat bit for bit at 8 threads
  (`optimize_mirroring` mirrored 11,810 cells in r26 and 11,808 in r23), so
  each run of the unit's flow gives near, not equal, figures.
- Mutants that survive: at the tile, the top leaf of the FP32 conversion's
  leading-zero count (the accumulator never sets bit 52) and the sum's
  align-gate enable (it reloads a value that is already held); at the unit,
  the tile sum's slot compare stuck at 1, which is always true at
  ROWS_PER_TILE = 1, so no test can catch it.
- The unit's first detailed route took 4,921 s in r28, and the route stage
  784 s in r29 (r26: 6,512 s and 4,781 s). Half of the markers after the first
  route's second iteration lay west of the SRAM, in the register file, in
  r27 and r28; the last two in r28 were one gated clock net's own spacing.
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
