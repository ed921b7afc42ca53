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
![Routed unit (r21)](runs/r21_unit_routed.png)

## Status

The design is not yet signed off as a whole: that needs one `make signoff`
run from a clean checkout that passes at both levels, and the one run so far
(r23) stopped in the unit's change stage. The databases built stage by stage
pass: `signoff run` gives SIGNOFF PASS for the tile
(whole run r12; rebuilt from an empty build folder in r19, same figures) and
for the unit (whole run r21, recorded), with no row of the command's
checks in `signoff/pending`, and
the project's own scripts pass on the same final outputs: flat timing,
`ir-sum`, the scan flush of all 44 chains, `vt-share`, both floorplan
checks, the fixed latencies and the four-state reset check. The release
runs (`signoff run --release`, r22) are listed below with their commits.
One target of the project's own stays open: launch and capture clocks
within 25 ps on every register path (`clock-report`, below), listed in
`signoff/pending` under its own key. `make signoff` from a clean clone
(r23, commit 8e5c6c6) did not reach the end: the tile's part ended SIGNOFF
PASS with r19's figures, and the unit's stopped in its change stage, whose
route met DRT-1231 on two register-file scan flops that the stage does not
name (`runs/r23_make_signoff.rst`).

Where the figures come from:

- tile: flow of commit 0d7fa15 with the landings and power window of commit
  908241b; r19 built it again from synthesis in an empty build folder with
  the flow of commit 9460006 and gave r12's figures.
- unit: r20 built it from synthesis in an empty build folder with the flow of
  commit 9460006, up to its route stage (`runs/r20_unit_route.rst`); r21 ran
  the change stage of commit edb5c4c on that route, then fill, GDS, views,
  the whole sign-off run with `--record` at commit 09c983d, and the
  project's scripts (`runs/r21_unit_change.rst`).
- release runs r22 (`runs/r22_release.rst`): the tile's at commit 9ffc308
  and the unit's at commit e1d97d6, both SIGNOFF PASS, with figures equal to
  the recorded ones. Release 1.0 (`doc/release.rst`) is tagged `v1.0`.

The RTL is frozen at commit 50c9a56, the last commit that changed `rtl/`.
A later RTL change needs a reason from a report, a review or a failing test,
given in its commit message.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, tile | 1111 ps at SS, 5% OCV, 33 ps uncertainty | +112.7 ps worst slack, routed and extracted, signoff | r12, r19 |
| core clock, unit | as above | +38.4 ps at SS on the tiles' views (`prob_ready` into the collector); flat +25.8 ps (`flat-timing`, func SS) | r21 |
| hold, tile | 8 ps uncertainty, SS and FF | +15.4 ps (FF), signoff | r12, r19 |
| hold, unit | as above | +8.6 ps at FF on the tiles' views (a scan stitch in the register file); flat +4.5 ps (func and shift, FF) | r21 |
| slew, unit | 0.32 ns (SDC) | no pin over, worst 0.285 ns at SS | r21 |
| launch to capture clock, unit | at most 25 ps on every register path at SS after routing | not met: 1,592 of 16,245 paths over, worst 50.7 ps (`clock-report`) | r21 |
| key interval | at most 8.0 cycles | 8.0 (workload and every-maximum-rising runs) | bench, r21 |
| fixed latencies | cos/sin within 11 cycles, probability within 14 | 11 and 14 cycles at every tile port (RTL) | `latency-test` |
| tile cells | at most 52,000 (estimate 26,000) | 42,407 synthesized, 45,559 routed (taps and fill left out) | r12 |
| unit's own cells | at most 32,000 (estimate 16,000) | 30,390 synthesized, 39,886 placed (`vt-share`; 28,485 logic cells by signoff, buffers and ties aside) | r21 |
| all levels | about 224,000 placed cells (estimate) | 404,358 placed (eight tiles of 45,559 and the unit's 39,886, taps and fill left out); 342,045 without buffers and ties (signoff) | r19, r21 |
| tile utilization | 58% at the start | 57.5% (97.2 um square), 62.8% routed | r02, r12 |
| channels | at most 12 um | 6.48 um | r03 |
| SLVT share | at most 35% of cells | 0% (LVT only), both final databases | r12, r21 |
| power | peak-load workload at SS, SRAM at 4 mW | tile 11.58 mW over the key stream; unit 114.08 mW with its eight tiles | r12, r21 |
| IR drop, tile | 1.0% tile share | worst rail 0.603% (3.80 mV) over the key stream | r12 |
| IR drop, unit and sum | 1.4% unit, 2.4% in sum at peak load (3.0% at 1.25 times) | unit 0.821% on VDD (5.17 mV, u_tile0), 0.755% on VSS; sum 1.381% at peak load and 1.727% at 1.25 times on VDD (`ir-sum`) | r21 |
| DRC, LVS | no class beyond a stock block's | drc and lvs checks pass at both levels | r12, r21 |
| die area | tile at most 9,450 um2, unit at most 99,650 um2 | 9,447.8 and 99,643.2 um2 | r12, r21 |

Closed:

- The tile: routed with no DRC violation, GDS, views, SIGNOFF PASS in its
  whole sign-off run at peak load (r12) and in its release runs (r15, r18,
  r19, r22), with 40 fF on its result and chain outputs and 20 fF on its
  broadcast inputs, gate-level simulation of the bench included.
  `make signoff-tile` from a clean clone gave the same database, netlist and
  views (r15).
- The unit: SIGNOFF PASS in its whole sign-off run (r21) and its release run
  (r22): setup, hold, slews and loads at SS, TT and FF in both modes, port
  skew, placement, grid, macros, routing, DRC, LVS, power, IR, parasitics,
  SDC, constraints, exceptions, crossings, structure, size, equivalence to
  the synthesized netlist and to the RTL, gate-level simulation of the
  bench on both netlists, mutants, levels and goals.
- Flat timing of the unit with both levels' final netlists and sign-off
  SPEFs (`flat-timing`, func and shift at SS and FF): setup +25.8 ps, hold
  +4.5 ps (r21).
- The bench's twelve runs pass on the RTL at both levels, and cover 99.8% of
  the RTL's lines and 99.4% of its branches. Coverage and mutants run in CI.
- Mutants pass at both levels: 29 of 30 and 19 of 20 at the tile (r12), all
  30 and 18 of 20 at the unit (r21), against bars of 26 of 30 and 14 of 20.
- The scan flush shifts a pattern through all 44 chains of the routed tile
  and unit (r19's tile and r21's unit final databases).
- Both fixed latencies, measured at every tile's ports in `latency-test`,
  are 11 and 14 cycles.
- The floorplan checks pass on the final databases of both levels (r19's
  tile, r21's unit), and the SLVT share is 0% on both.
- The sum of the tile's and the unit's drop (`ir-sum`) is within 2.4% at peak
  load and 3.0% at 1.25 times on both rails (r21).
- The early sign-off run passes on the placed tile and on the unit.
- The reference model's own check, the memory BIST against four planted SRAM
  faults, and the four-state reset check in Icarus pass. The memory BIST's
  six runs also pass on the unit's final netlist of r21, with the tiles in
  RTL (`make bist-fault-gate`, commit d0fa142).

Open:

- Launch and capture clocks within 25 ps on every register path at SS after
  routing: not met. On r21's final database (`clock-report`, sign-off
  extraction), 1,592 of 16,245 paths are over, worst 50.7 ps, mostly scan
  stitches between free and gated registers (r20's route stage: 1,421, worst
  50.6 ps; r14: 2,707, worst 77.5 ps). Three trees were built to it (r11's
  trial per clock gate, r14, r20); what limits it is the spread within the
  gated groups and the estimate of the changed clock nets.
- Hold buffers: 7,369 on r21's final database (`clock-report`): 1,448 on
  tile inputs, 4,053 on scan inputs, 1,868 on data inputs. The change stage
  added 1,412 of them, repairing against the tiles' derated check arcs.
- The tiles' views hold nominal delays (`write_timing_model` leaves the
  SDC's derates out), so the unit's route stage and sign-off read a tile
  input's hold about 5.7% short; the change stage derates the tiles' check
  arcs before its repair, and flat timing checks the boundary
  (`doc/design_review.rst`, row 26). The route stage does not derate them
  yet.
- The change stage takes up the nets of two named scan flops before its
  route, because the router stopped with DRT-1231 on their SE pins in every
  change stage route since r16, and a retry in the same session stalled at
  721 violations (r21).
- `make signoff` has not run to the end. In r23 it ran from a clean clone of
  commit 8e5c6c6 with an empty build folder and HOME, `make -j2` at the
  flow's pinned threads: the tile's part (synthesis to sign-off run, about
  71 minutes) ended SIGNOFF PASS with r19's figures and views; the unit's
  route stage routed clean (6,846 s on 12 threads), and its change stage
  stopped with DRT-1231 on the SI pins of two register-file scan flops,
  then stalled in its retries. The unit's placement differs from r20's
  (the mirroring step flipped one cell fewer), so the two flops that the
  change stage takes up by name were not the ones that the router named
  (three other flops in turn; stopped in the third retry to land). The
  cause of the missing access points was not found.
- Mutants that survive: at the tile, the top leaf of the FP32 conversion's
  leading-zero count (the accumulator never sets bit 52) and the sum's
  align-gate enable (it reloads a value that is already held); at the unit,
  the register bridge's load condition for the held access fields stuck at
  1 (the fields then reload while no request is pending, which only a host
  that changes them while its request is pending could see, and the register
  port's protocol forbids that), and the tile sum's slot compare stuck at 1,
  which is always true at ROWS_PER_TILE = 1, so no test can catch it (r21).
- A post-route change costs a full pass of the router: the change stage's
  route took 3,942 s for 2,225 nets in r21 and the route stage's second
  route 3,745 s for 1,124 in r20 (12 threads), their last iterations on one
  thread.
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
| `unit-synth` ... `unit-place`, `unit-cts`, `unit-groute`, `unit-route`, `unit-eco`, `unit-final`, `unit-gds`, `unit-views` | unit stages: synthesis, floorplan, macros, pins, taps, pdn, scan, place, clock tree, routing, the change stage on the routed database, fill, GDS and views |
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
