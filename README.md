# Nettle-ATN

Nettle-ATN is the rotary-position attention score unit of a vision-language
inference accelerator, in ASAP7 at 900 MHz. Keys and queries arrive as rows of
64 FP8 E4M3 elements and are rotated by angles taken from each token's time,
height and width positions. Eight hardened tiles (`atn_tile`) hold the query
rows and score every key against them, and the top level (`atn_unit`, with
one 2048x39 position SRAM) sends BF16 probabilities, running maxima and final
sums to the P·V matrix engine. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

![Routed tile](runs/r06_tile_routed.png)

## Status

The design is not signed off. The tile is routed with no DRC violation and has
its GDS and its views. Its whole sign-off run (r06) passes every check but
hold at SS, which one scan input path misses by 0.3 ps in both modes. The unit
is placed with +34.8 ps of slack and globally routed on the routed tile's
views (r07), where it misses setup by 28.1 ps and hold by 65.7 ps at SS.
The unit's detailed route, GDS, power, IR drop and whole sign-off run are open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, tile | 1111 ps at SS, 5% OCV, 33 ps uncertainty | +125.6 ps worst slack, routed and extracted, signoff | r06 |
| core clock, unit | as above | +34.8 ps after placement, -28.1 ps after global route | r07 |
| hold, tile | 8 ps uncertainty, SS and FF | -0.3 ps at SS (one path), signoff | r06 |
| hold, unit | as above | -65.7 ps at SS, -54.3 ps at FF after global route | r07 |
| key interval | at most 8.0 cycles | 8.0 (workload and every-maximum-rising runs) | bench |
| tile cells | at most 52,000 (estimate 26,000) | 42,407 synthesized, 43,945 routed | r01, r06 |
| unit's own cells | at most 32,000 (estimate 16,000) | 30,390 | r03 |
| tile utilization | 58% at the start | 57.5% (97.2 um square), 61.2% routed | r02, r06 |
| channels | at most 12 um | 6.48 um | r03 |
| SLVT share | at most 35% of cells | 0% (LVT only) | r06 |
| tile power and IR drop | 1.0% tile share | power 4.68 mW at SS, ir check passes | r06 |
| IR drop, unit and sum | 1.4% unit, 2.4% in sum at peak load | not run | open |
| DRC, LVS, tile | no class beyond a stock block's | drc and lvs checks pass | r06 |

The figures of r06 and r07 come from the flow and RTL of the commit that adds
those two records.
The key interval is from `signoff run --only bench` on the same RTL.

Closed:

- The bench's twelve runs pass on the RTL at both levels, and cover 99.8% of
  the RTL's lines and 99.4% of its branches (`--only coverage` at the unit).
- Mutants pass at both levels: 29 of 30 and 19 of 20 at the tile, 30 of 30
  and 19 of 20 at the unit.
- The tile is routed to GDS, and its whole sign-off run passes every check
  but slack (r06), gate-level simulation of the bench included.
- The scan flush shifts a pattern through every chain of the placed tile and
  of the placed unit.
- The early sign-off run passes on the placed tile and on the unit.
- The reference model's own check, the memory BIST against four planted SRAM
  faults, and the four-state reset check in Icarus pass.

Open, each listed in `signoff/pending` where signoff checks it:

- The tile's 0.3 ps hold miss at SS. A hold ECO on the routed tile did not
  converge in detailed route and is not in the flow.
- The unit's hold repair stops at its buffer cap (RSZ-0060), and its detailed
  route, GDS, power, IR drop and whole sign-off run have not been made.
- Flat timing across the hierarchy, the sum of the two levels' drops, and
  both fixed latencies measured at the tile's ports are not written yet.
- RTL freeze is not declared.
- Two mutants survive that no port can reach: the top leaf of the FP32
  conversion's leading-zero count (the accumulator never sets bit 52) and the
  sum's align-gate enable (it reloads a value that is already held).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenSTA, OpenROAD-flow-scripts with its asap7 platform
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog and
KLayout. CI installs `make`, `python3` and `tcl` from Debian if they are
missing.

## Test

```
make ci
```

This runs both levels' function checks with mutants, the model check and the
project's own checks, the tile's flow through placement with its floorplan
check and scan flush, and the early sign-off run of both levels. `.ci/run`
calls it, and took 17 minutes on a clean clone.

## Make targets

| Target | What it does |
|---|---|
| `tile-synth` ... `tile-place`, `tile-cts`, `tile-groute`, `tile-route`, `tile-final`, `tile-gds`, `tile-views`, `tile-views-placed` | tile stages, synthesis to GDS; views of the routed tile, and of the placed tile for the unit's early run |
| `unit-synth` ... `unit-place` | unit stages: synthesis, floorplan, macros, pins, taps, pdn, scan, place |
| `tile-floorplan-check`, `unit-floorplan-check` | floorplan and scan rules on the placed database |
| `bench`, `early` | signoff function checks, and the early sign-off run |
| `model-check`, `own-tests` | reference model check, BIST fault test, four-state reset check |
| `scan-flush-tile`, `scan-flush-unit` | shift a pattern through every scan chain of the placed level |

Each stage saves a database in `build/` and is redone when the content of its
inputs changes.
