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
![Routed unit (r30)](runs/r30_unit_routed.png)

## Status

Run r30 (`runs/r30_make_signoff.rst`) built both levels from a clean clone
with an empty build folder and ended with `make signoff` at commit d48bdbc,
on the RTL of commit 252101f. The stages up to the unit's first detailed
route were built by make at commit 9ddd330; the commits after it change
only the unit's finish report, documents and `runs/`, and the stamps found
those stages' inputs unchanged at d48bdbc.

- Tile: SIGNOFF PASS, 26 passed (setup +114.2 ps, hold +14.3 ps), byte for
  byte r28's tile, recorded to `runs/signoff.csv`.
- Unit: SIGNOFF PASS, 28 passed (setup +50.4 ps at SS, hold +9.6 ps),
  recorded to `runs/signoff.csv`, with no row of the command's checks in
  `signoff/pending`.
- Project scripts on the same outputs: flat timing (setup +35.2 ps at SS,
  hold +6.3 ps at FF), `ir-sum`, the scan flush of all 44 chains,
  `vt-share`, both floorplan checks, `reset-x-test`, `latency-test` and
  `bist-fault-gate` pass. `clock-report` fails on its open target (below),
  so `make signoff` ends with an error there.
- The lock check was not applicable in r30's clone, where the locked
  limits are not present to compare with; in the working checkout of
  commit 4ef2acb it passes (3 of 3).
- The two make calls took 8,420 s and 3,064 s on 15 cores.

So both levels pass the command's sign-off and the project's flat timing in
one `make signoff`; the clock target stays open. The release bars
(`signoff run --release`) pass at both levels on r30's outputs (run r31,
`runs/r31_release.rst`, commit e3e26f9); no release is tagged from them.
Release 1.0 (r22) predates the register bridge change.

Where the figures come from:

- tile and unit: r30, at commit d48bdbc (later commits change only
  documents, `runs/` and `runs/signoff.csv`'s recorded figures).
- run r29 (`runs/r29_flat_budgets.rst`) found that the unit's stages chose
  their port reference register before their extraction, and closed flat
  setup (-2.7 ps in r28) on r28's first route.
- release 1.0 (`doc/release.rst`, tag `v1.0`): runs r20 and r21, release
  runs r22 (`runs/r22_release.rst`), the tile's at commit 9ffc308 and the
  unit's at commit e1d97d6, both SIGNOFF PASS.

The RTL is frozen at commit 252101f, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review or a failing test,
given in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, tile | 1111 ps at SS, 5% OCV, 33 ps uncertainty | +114.2 ps worst slack, routed and extracted, signoff | r28, r30 |
| core clock, unit | as above | +50.4 ps at SS on the tiles' views (the collector's `read_ptr_q[0]` into `prob_data[2]`), signoff; flat +35.2 ps (`flat-timing`, func SS) | r30 |
| hold, tile | 8 ps uncertainty, SS and FF | +14.3 ps (FF), signoff | r28, r30 |
| hold, unit | as above | +9.6 ps on the tiles' views, signoff; flat +6.3 ps (func and shift, FF, on a tile input) | r30 |
| slew, unit | 0.32 ns, the max transition of 320 ps in the kit's standard-cell Liberty (the unit's SDC sets none) | no pin over (electrical; worst 0.294 ns at SS) | r30 |
| launch to capture clock, unit | at most 25 ps on every register path at SS after routing | not met: 1,090 of 16,259 paths over, worst 38.3 ps (`clock-report`; r29: 1,030, worst 40.6 ps) | r30 |
| key interval | at most 8.0 cycles | 8.0 (workload and every-maximum-rising runs) | bench, r21 |
| fixed latencies | cos/sin within 11 cycles, probability within 14 | 11 and 14 cycles at every tile port (RTL) | `latency-test` |
| tile cells | at most 52,000 (estimate 26,000) | 42,407 synthesized, 44,245 routed (taps and fill left out) | r28, r30 |
| unit's own cells | at most 32,000 (estimate 16,000) | 30,392 synthesized, 36,868 placed (`vt-share`, taps and fill left out) | r30 |
| all levels | about 224,000 placed cells (estimate) | 390,828 placed (eight tiles of 44,245 and the unit's 36,868, taps and fill left out; `vt-share`) | r30 |
| tile utilization | 58% at the start | 57.5% (97.2 um square), 62.8% routed | r02, r12 |
| channels | at most 12 um | 6.48 um | r03 |
| SLVT share | at most 35% of cells | 0% (LVT only), both final databases | r30 |
| power | peak-load workload at SS, SRAM at 4 mW | tile 11.50 mW over the key stream; unit 113.65 mW with its eight tiles | r30 |
| IR drop, tile | 1.0% tile share | worst rail 0.598% (3.76 mV) over the key stream (`ir-sum`) | r28, r30 |
| IR drop, unit and sum | 1.4% unit, 2.4% in sum at peak load (3.0% at 1.25 times) | unit 0.867% (`ir-sum`); sum 1.387% at peak load and 1.734% at 1.25 times on VDD, 1.179% and 1.473% on VSS (`ir-sum`) | r30 |
| DRC, LVS | no class beyond a stock block's | drc and lvs checks pass at both levels | r30 |
| die area | tile at most 9,450 um2, unit at most 99,650 um2 | 9,447.8 and 99,643 um2 | r30 |

Closed:

- The tile: routed with no DRC violation, GDS, views, SIGNOFF PASS in its
  whole sign-off runs at peak load (r12, r26, r27, r28, r30) and in its release
  runs (r15, r18, r19, r22), with 40 fF on its result and chain outputs and
  20 fF on its broadcast inputs, gate-level simulation of the bench
  included. r28 repeated r27's tile cell for cell, and r30 r28's byte for
  byte.
- The unit on the current RTL: SIGNOFF PASS in r30's sign-off run: setup,
  hold, slews and loads at SS, TT and FF in both modes, clock-pin slew and
  port skew, placement, grid, macros, routing, DRC, LVS, power, IR,
  parasitics, SDC, constraints, exceptions, crossings, structure, size,
  equivalence to the synthesized netlist and to the RTL, gate-level
  simulation of the bench on both netlists (the register-reset case of run
  `test=bist` included), mutants, levels and goals.
- Flat timing of the unit with both levels' final netlists and sign-off
  SPEFs (`flat-timing`, func and shift at SS and FF): setup +35.2 ps at SS,
  hold +6.3 ps at FF (r30; r29: +8.6 and +8.4 ps). The unit's stages count
  the port budgets from the extraction's reference register, and the route
  and change stages repair with the core inputs' max budgets at flat
  timing's reference (`flow/unit/budgets.tcl`; `doc/design_review.rst`,
  row 31).
- `make signoff` from a clean clone (r30): both levels SIGNOFF PASS and
  every project script but `clock-report` passes, with no manual step.
- The bench's twelve runs pass on the RTL at both levels, and cover 99.8% of
  the RTL's lines and 99.4% of its branches. Coverage and mutants run in CI.
- Mutants pass at both levels: 29 of 30 and 19 of 20 at the tile (r12), all
  30 and 19 of 20 at the unit on the RTL of commit 252101f (r28, r29,
  r30), against bars of 26 of 30 and 14 of 20.
- The scan flush shifts a pattern through all 44 chains of the routed tile
  and unit (r30's final databases).
- Both fixed latencies, measured at every tile's ports in `latency-test`,
  are 11 and 14 cycles.
- The floorplan checks pass on the final databases of both levels (r30),
  and the SLVT share is 0% on both.
- The sum of the tile's and the unit's drop (`ir-sum`) is within 2.4% at peak
  load and 3.0% at 1.25 times on both rails (r30).
- The early sign-off run passes on the placed tile and on the unit.
- The reference model's own check, the memory BIST against four planted SRAM
  faults, and the four-state reset check in Icarus pass. The memory BIST's
  six runs also pass on the unit's final netlist of r30, with the tiles in
  RTL (`make bist-fault-gate`).

Open:

- Launch and capture clocks within 25 ps on every register path at SS after
  routing: not met. On r30's final database (`clock-report`, sign-off
  extraction), 1,090 of 16,259 paths are over, worst 38.3 ps (r29: 1,030,
  worst 40.6 ps; r28: 912, worst 39.9 ps; r21: 1,592, worst 50.7 ps),
  mostly data paths between free and gated registers. Three trees were
  built to it (r11's trial per clock gate, r14, r20) and the chains were
  stitched along the tree (r27); what limits it is the spread within the
  gated groups and the estimate of the changed clock nets.
- Hold buffers: 4,201 on r30's final database (`clock-report`): 2,855 on
  tile inputs, 320 on scan inputs, 1,026 on data inputs (r26: 8,332, 2,295
  on tile inputs). The change stage repairs the tiles' inputs with their
  check arcs derated by 1.15, which r28's flat hold needed; the tile
  inputs' share comes from the tiles' registers being clocked later than
  the spine's (`doc/design_review.rst`, row 28).
- Thin margins: the unit's hold is +9.6 ps and flat hold +6.3 ps on a tile
  input (r30), and the worst clock pin's slew at TT is 59.4 ps against
  sign-off's 60 ps, on the SRAM's leaf (r30; 56.6 ps in r29). The route
  stage's setup repair works on a tenth of the endpoints under its margin
  (`-repair_tns 10`) and left +1.1 ps at flat timing's reference in r30;
  the change stage repairs every endpoint.
- `make signoff` ends with an error in `signoff-scripts` while
  `clock-report` fails.
- The unit's placement does not repeat bit for bit at 8 threads
  (`optimize_mirroring` mirrored 11,810 cells in r26 and 11,808 in r23), so
  each run of the unit's flow gives near, not equal, figures.
- Mutants that survive: at the tile, the top leaf of the FP32 conversion's
  leading-zero count (the accumulator never sets bit 52) and the sum's
  align-gate enable (it reloads a value that is already held); at the unit,
  the tile sum's slot compare stuck at 1, which is always true at
  ROWS_PER_TILE = 1, so no test can catch it.
- The unit's first detailed route took 4,488 s in r30, and the route stage
  818 s (r26: 6,512 s and 4,781 s). Half of the markers after the first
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
calls it with 4 make jobs on 12 cores or more (2 below), and took 567 s on
a clean clone with an empty HOME at commit 4ef2acb on 15 cores. It ends by
naming each failed recipe.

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
