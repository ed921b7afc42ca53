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
![Routed unit after its route stage (r20)](runs/r20_unit_routed.png)

## Status

The design is not signed off. The tile passes its whole sign-off run at
peak load (r12, SIGNOFF PASS) and its release run (r15, r18, and r19,
`signoff run --release`, SIGNOFF PASS). In r19 the tile was built again
from synthesis in an empty build folder at commit 9460006 and gave r12's
figures; its release run ran at commit 51a70cc. The unit's latest whole
sign-off run is r14 (SIGNOFF FAIL, unit flow of commit 79faab4): 26 checks
pass, DRC, LVS, slews, power, equivalence, gate-level simulation and the
function checks among them. The build folder of r14 no longer exists.

Since r14 the tile also writes sign-off views without its port loads
(commit 4d6d4aa). The views that r14 was built and signed off on counted the
tile's 20 fF input budget in each `bc_` pin and its 40 fF output load in its
arcs, on top of the unit's extracted wires, so they read the unit's hold on
the tiles' inputs about 32 ps too good and its setup on the tiles' outputs
about 36 ps too bad. On r14's database with the sign-off views
`signoff run --only slack` gave hold -37.6 ps at FF, because the tiles were
clocked 40 to 64 ps after the unit's registers.

Run r20 built the unit again from synthesis with the flow of commit
9460006: the VDD straps beside each tile's centre line are part of the grid
stage, and the route stage balances the tiles' clock against the registers
and repairs slews, setup and hold on its first route's extraction, on the
tiles' sign-off views, before its second route in the same session. The
route stage ended with no violation (9,118 s on 12 threads). On its
database, finished outside the flow (the change stage's renames and the
fill stage, in a scratch folder), signoff reads:

- setup +36.8 ps at SS, and hold -7.27 ps at FF on 223 endpoints, from the
  broadcast registers of row 2 into `u_tile2` and `u_tile6`
  (`signoff run --only slack`); r14 read -37.6 ps on 1,445;
- VDD drop 0.821% and VSS 0.770% against the unit's 1.4% share
  (`--only power,ir`; r14: 1.80% on VDD), 113.74 mW; with the tile's r19
  drop, `ir-sum` gives 1.381% on VDD against 2.4% at peak load and 1.727%
  against 3.0% at 1.25 times.

The change stage repaired that hold on the extraction (+10.0 ps at FF, 840
hold buffers), but its detailed route, in a session started from the saved
database, stopped with DRT-1231 on two scan flops' SE pins. Commit d7ee950
takes up the nets of every pin that the router names before it routes
again; that retry had not ended when this checkout's figures were written,
so the unit has no final database, GDS or sign-off run from r20
(`runs/r20_unit_route.rst`).

The RTL is frozen at commit 50c9a56, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review or a failing test,
given in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, tile | 1111 ps at SS, 5% OCV, 33 ps uncertainty | +112.7 ps worst slack, routed and extracted, signoff | r12, r15, r18 |
| core clock, unit | as above | +36.8 ps at SS (r20's route stage, `--only slack`); r14: +16.2 ps on the sign-off views, -52.4 ps flat (`flat-timing`, `prob_ready`) | r20, r14 |
| hold, tile | 8 ps uncertainty, SS and FF | +15.4 ps (FF), signoff | r12, r15, r18 |
| hold, unit | as above | -7.27 ps at FF on 223 tile inputs (r20's route stage, `--only slack`; the change stage's repair did not route); r14: -37.6 ps on the sign-off views, -41.6 ps flat at FF | r20, r14 |
| slew, unit | 0.32 ns (SDC) | no pin over, signoff | r14 |
| launch to capture clock, unit | at most 25 ps on every register path at SS after routing | 1,421 of 16,245 paths over, worst 50.6 ps (`clock-report`, sign-off extraction of r20's route stage); r14: 2,707, worst 77.5 ps | r20, r14 |
| key interval | at most 8.0 cycles | 8.0 (workload and every-maximum-rising runs) | bench |
| fixed latencies | cos/sin within 11 cycles, probability within 14 | 11 and 14 cycles at every tile port (RTL) | `latency-test` |
| tile cells | at most 52,000 (estimate 26,000) | 42,407 synthesized, 45,559 routed (taps and fill left out) | r12 |
| unit's own cells | at most 32,000 (estimate 16,000) | 30,390 synthesized, 41,005 routed logic cells (`vt-share`) | r14 |
| tile utilization | 58% at the start | 57.5% (97.2 um square), 62.8% routed | r02, r12 |
| channels | at most 12 um | 6.48 um | r03 |
| SLVT share | at most 35% of cells | 0% (LVT only), both final databases | r12, r14 |
| power | peak-load workload at SS, SRAM at 4 mW | tile 11.58 mW over the key stream; unit 116.71 mW with its eight tiles | r12, r14 |
| IR drop, tile | 1.0% tile share | worst rail 0.603% (3.80 mV) over the key stream | r12 |
| IR drop, unit and sum | 1.4% unit, 2.4% in sum at peak load (3.0% at 1.25 times) | unit 0.821% on VDD (5.17 mV, u_tile0), 0.770% on VSS; sum 1.381% at peak load and 1.727% at 1.25 times (`ir-sum`); r14, without the centre straps: 1.80% on VDD | r20 (route stage, `--only power,ir`), r14 |
| DRC, LVS | no class beyond a stock block's | drc and lvs checks pass at both levels | r12, r14 |
| die area | tile at most 9,450 um2, unit at most 99,650 um2 | 9,447.8 and 99,643.2 um2 | r12, r14 |

The tile's figures come from the flow of commit 0d7fa15 with the landings
and power window of commit 908241b; r15 rebuilt it at commit 8eec65c, r18
ran its release run again at commit f3855cc, and r19 rebuilt it at commit
9460006 with the same figures. The unit's figures marked r20 come from the
route stage of commit 9460006 (`build/atn_unit/10_route.odb`, with the
change stage's renames and the fill stage run on it outside the flow) and
`signoff run --only slack` and `--only power,ir` at commit d7ee950. The
unit's other figures come from r14: the unit flow of commit 79faab4, signed
off and checked by the project's scripts in the checkout of commit a323d94.
The key interval is from `signoff run --only bench` on the same RTL.

Closed:

- The tile: routed with no DRC violation, GDS, views, SIGNOFF PASS in its
  whole sign-off run at peak load (r12) and in its release runs (r15, r18,
  r19), with
  40 fF on its result and chain outputs and 20 fF on its broadcast inputs,
  gate-level simulation of the bench included. `make signoff-tile` from a
  clean clone gave the same database, netlist and views (r15).
- The unit's whole sign-off run (r14): placement, grid, macros, routing, DRC,
  LVS, electrical (slews and loads), power, parasitics, corners, clocks, SDC,
  constraints, exceptions, crossings, structure, size, equivalence to the
  synthesized netlist and to the RTL, gate-level simulation, mutants, levels
  and goals pass.
- The bench's twelve runs pass on the RTL at both levels, and cover 99.8% of
  the RTL's lines and 99.4% of its branches. Coverage and mutants run in CI.
- Mutants pass at both levels: 29 of 30 and 19 of 20 at the tile (r12), all
  30 and 18 of 20 at the unit (r14), against bars of 26 of 30 and 14 of 20.
- The scan flush shifts a pattern through all 44 chains of the routed tile
  and unit (r14's final databases).
- Both fixed latencies, measured at every tile's ports in `latency-test`,
  are 11 and 14 cycles.
- The floorplan checks pass on the final databases of both levels (r12's
  tile, r14's unit), and the SLVT share is 0% on both.
- The sum of the tile's and the unit's drop (`ir-sum`) is within 2.4% at peak
  load and 3.0% at 1.25 times on both rails (r14).
- The early sign-off run passes on the placed tile and on the unit.
- The reference model's own check, the memory BIST against four planted SRAM
  faults, and the four-state reset check in Icarus pass.

Open, each listed in `signoff/pending` where signoff checks it:

- Unit hold: -7.27 ps at FF on 223 broadcast inputs of the row-2 tiles (r20's
  route stage, `signoff run --only slack`). The route stage balanced the
  tiles against the registers and repaired hold to +10.0 ps on its first
  route's extraction, with the changed clock nets on placement estimates;
  on the second route's extraction the tiles came 7 to 20 ps later than
  that estimate. The change stage's repair (+10.0 ps on the extraction) has
  not been routed.
- The change stage's route (`make unit-eco`): in a session started from the
  saved database, the detailed route stopped with DRT-1231 on scan flops'
  SE pins that did not change, in r16, r17 and r20
  (`u_collector/g_record[1].g_word[4].word_q[14]$_DFF_P_/SE` each time, and
  `u_reg_file/score_scale_q[1]$_SDFFE_PN0P_/SE` in r20), after about
  33 minutes. Since commit d7ee950 the stage takes up the nets of every
  named cell and routes again, at most three times; no run has yet ended
  that way.
- Launch and capture clocks within 25 ps on every register path at SS after
  routing: not met. On r20's route stage (`clock-report` on the copy that
  signoff read), 1,421 of 16,245 paths are over, worst 50.6 ps, mostly scan
  stitches between free and gated registers (r14: 2,707, worst 77.5 ps,
  from the tiles' late clock).
- Flat timing (`flat-timing`): last run on r14 (setup -52.4 ps at SS on
  `prob_ready`, hold -41.6 ps at FF into the tiles' broadcast registers,
  both from the tiles' late clock); not run on r20.
- Hold buffers: 6,036 on r20's route stage by `clock-report` (213 on tile
  inputs, 3,958 on scan inputs), before the change stage's 840; the tree
  stage's repair reached its buffer cap (5,330). r14: 8,482, 2,692 on tile
  inputs.
- `make signoff` has not been run end to end from a clean checkout: the
  tile's part was (r15), and r19 and r20 built both levels from an empty
  build folder up to the unit's change stage. The unit's part took 2 h 50 min
  to the end of its route stage in r20.
- Release 1.0 (`signoff run --release` at the unit, release notes, tag) waits
  for the unit's sign-off.
- Mutants that survive: at the tile, the top leaf of the FP32 conversion's
  leading-zero count (the accumulator never sets bit 52) and the sum's
  align-gate enable (it reloads a value that is already held); at the unit,
  the register bridge's load condition for the held access fields stuck at
  1 (the fields then reload while no request is pending, which only a host
  that changes them while its request is pending could see, and the register
  port's protocol forbids that). At the unit the tile sum's slot compare
  stuck at 1 also survives, which is always true at ROWS_PER_TILE = 1, so no
  test can catch it (r14, and r11 and CI at e83ba2f before).
- A post-route change costs a full pass of the router: the route stage's
  second detailed route took 3,745 s in r20 for 1,124 changed nets (12
  threads) and 5,490 s in r14 for 2,745 (8 threads), and the first route
  spends its last iterations on one thread with two violations left (about
  12.6 minutes an iteration in r20).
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
calls it with 4 make jobs on 12 cores or more (2 below), and took 743 s
on a clean clone with an empty HOME at commit eb64189 on 15 cores, beside
a 12-thread route of the unit. It ends by naming each failed recipe.

## Make targets

| Target | What it does |
|---|---|
| `tile-synth` ... `tile-place`, `tile-cts`, `tile-groute`, `tile-route`, `tile-final`, `tile-gds`, `tile-views`, `tile-views-signoff`, `tile-views-placed` | tile stages, synthesis to GDS; views of the routed tile with its port loads (the unit's stages up to global routing) and without them (the unit's route and change stages, sign-off and hand-off), and of the placed tile for the unit's early run |
| `unit-synth` ... `unit-place`, `unit-cts`, `unit-groute`, `unit-route`, `unit-eco`, `unit-final`, `unit-gds`, `unit-views` | unit stages: synthesis, floorplan, macros, pins, taps, pdn, scan, place, clock tree, routing, the change stage on the routed database, fill, GDS and views |
| `signoff` | both levels from a clean checkout to GDS, `signoff run` at each level, then the project's scripts on the final databases (hours) |
| `handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `tile-floorplan-check`, `unit-floorplan-check` | floorplan and scan rules on the placed database |
| `bench`, `early` | signoff function checks, and the early sign-off run |
| `model-check`, `own-tests` | reference model check, BIST fault test, four-state reset check, fixed latencies |
| `flat-timing` | sta on both levels' final netlists and parasitics, flat, func and shift at SS and FF |
| `vt-share`, `ir-sum` | SLVT share of each final database, and the sum of the tile's and the unit's drop on each rail |
| `latency-broken`, `ir-sum-broken`, `vt-share-broken`, `scan-flush-broken` | each own check on a bad input, where it must fail |
| `scan-flush-tile`, `scan-flush-unit` | shift a pattern through every scan chain of the placed level |

Each stage saves a database in `build/` and is redone when the content of its
inputs changes.
