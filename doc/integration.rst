Nettle-ATN integration
======================

Nettle-ATN (``atn_unit``) is a hard block of 244.08 um by 408.24 um in ASAP7.
It holds eight copies of the hardened tile ``atn_tile`` in two columns beside
a spine with the unit's own logic and one position SRAM
(``fakeram7_2048x39``). You connect it through a valid/ready key port, a
valid/ready probability port, a four-phase register port on its own clock and
a test port. Everything but the register port runs on ``clk_core`` at
1111 ps. The behaviour at the ports and the register map are given in the
Nettle-ATN interface, and the arithmetic, floorplan and clocking in the
Nettle-ATN plan.

Both levels pass their whole sign-off runs on the current RTL in run r30,
``make signoff`` from a clean clone, where flat timing of both levels
together passes too, and both pass the release bars on those outputs
(r31). Release 1.0 (runs r21 and r22) predates the current RTL. Sections below that give an earlier run's figures say so; the figures
of r30 are in `Figures`_, and what stays open is under
`Open items and limits`_.

Hand-off files
--------------

``make handoff`` writes one folder a level into ``build/handoff`` from the
final databases (``build/atn_tile/final.odb`` and ``build/atn_unit/final.odb``)
and then ``build/handoff/MANIFEST.json``. The manifest gives every file's path,
size and SHA-256, the commit and whether the worktree was clean, and the flow
stage or sign-off run that made the file. It is written only when every file
below is present, every copy matches its source, and the sign-off run that
extracted the parasitics read the same final database.

=============================  ==================================================================
File (``LEVEL`` is atn_tile    Content
or atn_unit)
=============================  ==================================================================
``LEVEL.gds``                  layout; the unit's holds the tiles and the kit's cells, and the
                               SRAM is an empty cell because the kit has no layout for it
``LEVEL.lef``                  abstract; the tile's blocks M1 to M5 and leaves every third M6
                               track and M7 open for the unit
``LEVEL_slow.lib``,            timing views at SS, TT and FF, written from the routed level
                               without port loads (the tile's sign-off views)
``LEVEL_typical.lib``,
``LEVEL_fast.lib``
``LEVEL.v``                    netlist of the final database, without fill and tap cells
``LEVEL_SS.spef``,             parasitics of the sign-off run
``LEVEL_TT.spef``,
``LEVEL_FF.spef``
``LEVEL_func.sdc``,            constraints of each mode
``LEVEL_shift.sdc``
``LEVEL_chains.txt``           scan chains traced from the final database
``atn_unit_bumps.toml``        bump sources on M9, as sign-off uses them
=============================  ==================================================================

Note that the three SPEF files of a level are one extraction with the kit's
single set of rules, copied under each corner's name, so they are byte for
byte the same, and sign-off timed every corner with it (r30). The flow's
own ``final.spef``, written in the finish stage, holds the same values and
differs only in its hierarchy divider (``/`` against ``|``), so it is not
handed off.

The constraint files source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which refers each port
delay to the register clock pin whose arrival is nearest the clock's mean. If
your timer does not have it, refer the delays to the mean arrivals in
`Clocks`_.

Ports and budgets
-----------------

The figures are the delays outside the unit, in picoseconds, counted from the
clock as it arrives at the unit's registers. Every ``-min`` delay is 0. Inputs
are driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 5 fF.

=================================================================  ===  ========  ==========  ===========
Ports                                                              Dir  Clock     func        shift
=================================================================  ===  ========  ==========  ===========
``key_valid``, ``key_data[63:0]``, ``key_token[10:0]``,            in   clk_core  400         5000
``key_query``
``key_ready``                                                      out  clk_core  400         5000
``prob_ready``                                                     in   clk_core  500         5000
``prob_valid``, ``prob_kind[1:0]``, ``prob_row[4:0]``,             out  clk_core  500         5000
``prob_mask[3:0]``, ``prob_token[10:0]``, ``prob_data[63:0]``
``reg_req``, ``reg_write``, ``reg_addr[7:0]``,                     in   clk_reg   5000        5000
``reg_wdata[31:0]``
``reg_ack``, ``reg_rdata[31:0]``                                   out  clk_reg   5000        5000
``test_mode``, ``test_scan_enable``                                in   clk_core  555.5       held at 1
``test_scan_in[42:0]``                                             in   clk_core  555.5       5000
``test_scan_out[42:0]``, ``test_bist_done``, ``test_bist_fail``    out  clk_core  555.5       5000
``test_scan_in[43]``, ``test_scan_out[43]``                        in,  clk_reg   5000        5000
                                                                   out
``test_bist_start``                                                in   none      1111 bound  1111 bound
``rst_core_n``, ``rst_reg_n``                                      in   none      1111 bound  held at 1
=================================================================  ===  ========  ==========  ===========

A bound is a maximum delay from the pin, without clock latency and without a
hold check, because the pin is asynchronous and enters through a
synchronizer. In func ``test_mode`` and ``test_scan_enable`` are held at 0.
The register port's budget is half of the 10 ns period of ``clk_reg``, and the
test port's in func half of the core period.

Clocks
------

``clk_core`` (1111 ps) and ``clk_reg`` (10 ns) are asynchronous to each other.
In scan shift both run at 10 ns. Their pins are on the north edge over the
spine. The clock tree balances the tiles' clock pins with the unit's own
registers, so each clock has one insertion delay to plan for. The figures below
are the mean arrivals at the registers of each clock, midway between early
and late, from sign-off's timing of the final unit in run r30 (func mode).
The port budgets count from the register nearest that mean.

=========  ======  ===========  ===========  ===========
Clock      Period  SS (ps)      TT (ps)      FF (ps)
=========  ======  ===========  ===========  ===========
clk_core   1111    458.4        345.6        280.5
clk_reg    10000   124.9        89.7         70.0
=========  ======  ===========  ===========  ===========

The port skew, the spread of the port registers' arrivals about that mean,
is 28.8 ps at SS for ``clk_core`` and 4.5 ps for ``clk_reg`` (r30). The
latest arrivals at SS, with the 5% late derate, reach 519.6 ps at a free
register of the spine, 518.5 ps at the SRAM's clock pin and 520.7 ps at a
tile's registers (its clock pin plus the clock tree of its view); the
earliest of them is 465.4 ps, at a gated register (``clock-report``, r30).
Inside a tile the mean arrival from its ``clk_core`` pin is 254.9 ps at SS,
184.8 ps at TT and 145.7 ps at FF (the tile's sign-off run in r30, with the
driving cell of its constraints on the clock port).

Resets
------

Both resets are active low. You may assert each asynchronously, and each
domain may be reset alone. The minimum width of each reset and their order at
power-up are given in the Nettle-ATN interface, section Resets.

A core reset (``rst_core_n`` low) forces ``key_ready`` and ``prob_valid`` low
at once, ends every row and block in flight and drops every beat not yet
taken. The release passes a two-stage synchronizer and two more ``clk_core``
stages, and in the testbench of run r11 ``key_ready`` rose 5 edges after the
release (1 edge with ``test_mode`` at 1, which bypasses the stages). The first
beat taken after a core reset is beat 0 of a row, so the load unit and the
P·V engine must share the core reset, and the engine frames blocks by their
BEGIN beats. The position table keeps its contents, and STATUS reads
CORE_RESET and TABLE_STALE set. Register accesses that go to the core wait for
the release, and the others are answered at once. The interface, section
Resets, lists which go to the core.

A register reset (``rst_reg_n`` low) lowers ``reg_ack`` and clears POS_ADDR and
POS_LO, and the core keeps its registers and traffic. The interface, section
Resets, gives when ``reg_ack`` falls and what becomes of an access that was
sent to the core before the register reset.

Registers
---------

The register map, the STATUS bits and the outcome of requests that meet on
one resource are given in the Nettle-ATN interface, sections Register port and
Where requests meet. A request is complete when ``reg_ack`` rises, including
any write into the core or the position table. The position table is written
through POS_ADDR, POS_LO and POS_HI and must be written whenever
STATUS.TABLE_STALE is set, as it is after a core reset and after a memory BIST.

Scan
----

The unit has 44 chains, every one of them upright, so a bit shifted into
``test_scan_in[k]`` leaves ``test_scan_out[k]`` unchanged after as many
shift clocks as the chain has flops.

=========  ========  ================  ==========================================
Chains     Clock     Flops a chain     Content
=========  ========  ================  ==========================================
0 to 31    clk_core  753 or 754        tile ``t`` holds chains ``4t`` to ``4t+3``,
                                       its own chains 0 to 3
32 to 42   clk_core  655 or 656        the unit's core flops, chain 32 headed
                                       by the core reset synchronizer's second
                                       stage
43         clk_reg   147               the register bridge, headed by the register
                                       reset synchronizer's second stage
=========  ========  ================  ==========================================

``build/handoff/atn_unit/atn_unit_chains.txt`` and
``build/handoff/atn_tile/atn_tile_chains.txt`` give every chain's clock,
length, ports and first and last flop, traced from the final databases by
``scripts/chain_table.tcl``. The trace fails, and no table is written, when a
chain does not reach its scan output, forks, mixes clocks or leaves a scan flop
off every chain.

To shift, hold ``rst_core_n`` and ``rst_reg_n`` at 1, set ``test_mode`` and
``test_scan_enable`` to 1, and clock ``clk_core`` and ``clk_reg`` at 10 ns.
The flush testbench drives both clocks from one source and the scan inputs on
the falling edge, so a bit driven before rising edge ``c`` is seen at the
falling edge ``c + LENGTH``. The longest chain takes 754 shift clocks. The
flush passes on every chain of the final databases of run r30. No
capture cycle (``test_scan_enable`` at 0 with ``test_mode`` at 1) has been
simulated, and no test patterns exist.

Memory BIST
-----------

You start the March C- test of the position SRAM by writing 1 to
CONTROL.BIST_REQUEST or by a rising edge on ``test_bist_start``, which passes a
synchronizer. The test waits for a row boundary at which no block is open, or
at which the open block has taken no key, and holds ``key_ready`` low while it
runs. It sets STATUS.TABLE_STALE when it starts, lowers ``test_bist_done``,
and leaves every word zero. At the end ``test_bist_done`` rises,
``test_bist_fail`` reports a mismatch, and STATUS.BIST_DONE is set, with
STATUS.BIST_FAIL after a mismatch. A request while one waits or runs has no
effect, and a core reset aborts the run. The interface, section Where requests
meet, gives how register accesses meet the BIST. In the testbench of run r11
the test took 20,488 ``clk_core`` cycles after the block it waited for. The
memory BIST fault test detects four faults planted in an SRAM model (stuck-at 0
and 1, an address alias and a transition fault).

Supply and bumps
----------------

The unit has one supply domain with VDD and VSS, so it needs no isolation cells
or level shifters. Its supply pins are its M9 straps, 2 um wide, each VDD and
VSS pair repeating every 6 um, with M8 below them in the same pattern. The
bumps lie on a 48 um grid centred on the die, five columns and nine rows from
(26.04, 12.12) um, VDD and VSS in a checkerboard with VDD at the south-west
corner, which gives 23 VDD and 22 VSS bumps. Each 16 um pad is modelled as
source points every 4 um along the M9 straps of its net under the pad.
``atn_unit_bumps.toml`` holds those points (276 on VDD and 176 on VSS) and is
generated by ``scripts/gen_bump_map.tcl`` from the power stage's database. No
picture of the bump map is made.

The tile's supply pins are its minimum-width M6 straps, 1.728 um apart on each
rail. The unit's M7 straps land on them at the same places in every tile's
frame, twelve VDD straps at x = 1.08 + 8.64k um and eleven VSS straps at
x = 5.4 + 8.64k um.

The drop limit is 3% of the supply on each rail at 1.25 times the peak load.
It is shared as 1.0% for the tile and 1.4% for the unit, and the sum of the two
drops on each rail is checked against 2.4% at the peak load.

Figures
-------

The figures are those of both levels' whole sign-off runs in r30, with the
project's own scripts on the same outputs. Setup is
at SS (0.63 V, 100 C) with 5% derates and 33 ps uncertainty, and hold at SS
and FF with 8 ps. Power and drop are over the workload's key stream.

=====================================  ==========================================  ===================  =====
Quantity                               Limit                                       Measured             Run
=====================================  ==========================================  ===================  =====
tile setup slack, func SS              0                                           +114.2 ps            r30
tile hold slack                        0                                           +14.3 ps (FF)        r30
unit setup slack, func SS              0                                           +50.4 ps             r30
unit output setup slack, func SS       0                                           +106.9 ps            r30
unit hold slack                        0                                           +9.6 ps (FF)         r30
flat setup and hold, both levels       0                                           +35.2 ps (SS),       r30
                                                                                   +6.3 ps (FF)
unit slew at SS                        0.32 ns                                     0.294 ns worst       r30
power of a tile                        none                                        11.50 mW             r30
power of the unit, tiles and SRAM      none                                        113.65 mW            r30
IR drop, tile                          1.0%                                        0.598% (VSS)         r30
IR drop, unit                          1.4%                                        0.867% (VSS)         r30
IR drop, sum at peak load              2.4%                                        1.387% (VDD)         r30
IR drop, sum at 1.25 times peak load   3.0%                                        1.734% (VDD)         r30
DRC, LVS                               no class beyond a stock block's             pass                 r30
key interval                           8.0 cycles                                  8.0                  r30
die area, unit                         99,650 um2                                  99,643.2 um2         r30
=====================================  ==========================================  ===================  =====

Testing
-------

Stuck-at fault coverage has not been measured. The only ATPG tool that the
project can install, fault-dft 0.9.4, was run on the tile's final netlist of
run r08 (46,033 cells) on one CPU with a limit of 60 minutes. Its cut of the
flip-flops took 35 s. Its ATPG simulates each batch of patterns in Icarus, and
the testbenches of the first batch, each of the whole netlist, took 53 to 57
minutes to compile, so the limit ended the run in its first batch without a
coverage figure. An earlier try stopped after 18 minutes because those
testbenches name the netlist's escaped instance names, which Icarus cannot
find (265,192 elaboration errors), so the timed run used a copy of the
netlist with plain names.

What has been run is the scan flush through every chain of both routed levels,
the testbench on the RTL and on the final netlists of both levels (gate-level
simulation in sign-off), the memory BIST fault test, and a four-state
simulation in Icarus in which no control output is unknown after reset.

Open items and limits
---------------------

These stand open at run r30:

- Launch and capture clocks differ by more than the project's 25 ps budget on
  1,090 of 16,259 register paths at SS, worst 38.3 ps (``clock-report``),
  mostly data paths between free and gated registers. Sign-off's timing,
  which counts the skew, passes.
- The unit carries 4,201 hold buffers, 2,855 of them on the tiles' inputs.
- The tile views hold nominal delays, because ``write_timing_model`` leaves
  the constraints' derates out: a tile input's hold arc reads about 5.7%
  short and its setup arc about 7% long. The unit's stages derate the
  tiles' check arcs before their repair, and flat timing, which reads both
  levels' netlists, met hold by 6.3 ps at FF, on a tile input. Allow for it
  if you time the unit on the tile views.
- Flat timing counts the port budgets from the mean clock over every
  register, the tiles' inside included, which came 31.6 ps after the
  unit's own reference at SS in r28. The unit's flow repairs the core
  inputs for that reference; if you time the unit on its views with your
  own budgets, count from the unit's mean in `Clocks`_.
- Mutants survive at both levels (29 of 30 and 19 of 20 at the tile, 30 of 30
  and 19 of 20 at the unit), above the bars of 26 of 30 and 14 of 20.
- ``make signoff`` ends with an error while the launch and capture clock
  target is open (r30, ``runs/r30_make_signoff.rst``).
- The unit's flow does not repeat bit for bit at 8 threads (its detailed
  placement's mirroring differs by a few cells), so a rebuild gives near,
  not equal, figures.
- A change after routing costs the router a pass over the changed nets of
  the unit (610 s on 12 threads for 3,272 nets in r30's change stage).

These are limits of the design as built:

- ``ROWS_PER_TILE`` is 1, so a block holds eight query rows and the unit
  scores one key every eight cycles against them, which is one score a cycle.
  The requirements ask for 16 query rows and two scores a cycle. The setting
  was chosen because the synthesized tile at 1 comes nearest the size
  estimate, and at 2 it synthesized to 52,900 cells (r01), above the
  ceiling of 52,000.
- The cell counts are above the requirements' estimates. The ceilings, twice
  those estimates, bound the synthesized counts, which are within them.

  ============================  ========  =======================  ========================  =====
  Part                          Estimate  Ceiling                  Measured                  Run
  ============================  ========  =======================  ========================  =====
  tile                          26,000    52,000                   42,407 synthesized,       r30
                                                                   44,245 routed
  unit's own logic              16,000    32,000                   30,392 synthesized,       r30
                                                                   36,868 placed
  all levels, placed            224,000   none                     390,828 placed (eight     r30
                                                                   tiles of 44,245 and the
                                                                   unit's 36,868); 342,042
                                                                   without buffers and ties
  ============================  ========  =======================  ========================  =====

- The SRAM has only a typical timing view, which takes a 10% derate at every
  corner, so the unit's timing through the SRAM is an estimate. Its power is
  modelled at 4 mW spread over its area.
- The tile views are written from the routed tile's timing, so the unit's
  timing rests on those abstracts. Flat timing checks the levels together.
  Views written with the tile's port loads in their constraints count those
  loads on top of the unit's wires: use the sign-off views, which carry none.
- Parasitics come from one set of extraction rules for every corner.
- Cell counts leave out fill, taps and decap.
