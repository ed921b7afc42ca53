Nettle-ATN plan
===============

Nettle-ATN scores rotary-position attention for one head of a vision-language
model and runs the online softmax over the scores. Keys and queries arrive as
rows of 64 FP8 E4M3 elements. Each row is rotated by angles taken from its
token's time, height and width positions. Every key is scored against the
query rows held in eight identical tiles (``atn_tile``, instances ``u_tile0``
to ``u_tile7``), and the unit (``atn_unit``) sends BF16 probabilities, each
row's running maximum and each row's final sum to the P·V matrix engine. The
process is ASAP7 and the core clock runs at 900 MHz (1111 ps).

The ports, the register map and the order of output beats are given in the
Nettle-ATN interface. This document gives the arithmetic bit by bit, the
pipelines, the floorplan and the clocking. The reference model
(``model/atn_model_pkg.sv``) follows this document exactly.

Arithmetic
----------

All widths below are exact. ``>>`` on a signed value is an arithmetic shift,
which rounds toward minus infinity.

E4M3 decode
~~~~~~~~~~~

An element has sign ``s`` (bit 7), exponent ``e`` (bits [6:3]) and mantissa
``m`` (bits [2:0]). It decodes to a signed integer ``D`` in units of 2^-9:

=============================  ===================================
Code                           D
=============================  ===================================
e = 15 and m = 7 (0x7F, 0xFF)  0 (NaN codes are read as zero)
e = 0                          m (subnormal)
otherwise                      (8 + m) << (e - 1)
=============================  ===================================

``D`` is negated when ``s`` is 1. Its magnitude is at most 229,376 (448), so it
fits 19 signed bits.

Angle lanes
~~~~~~~~~~~

Pair ``p`` (0 to 31) holds elements ``2p`` and ``2p + 1``. Lane ``k`` of beat
``b`` serves pair ``p = 4b + k``. With ``T = BAND_SPLIT[5:0]`` and
``H = BAND_SPLIT[13:8]``, the pair's position is the token's time position if
``p < T``, else its height position if ``p < T + H``, else its width position.
The comparisons use 7-bit unsigned sums.

The phase is ``phi = (pos x INV_FREQ[p]) mod 2^32``, a fraction of a turn, with
the 13-bit position and the 32-bit inverse frequency unsigned. Its fields are
the quadrant ``q = phi[31:30]``, the table index ``i = phi[29:24]`` and the
interpolation fraction ``r = phi[23:16]``. The lower 16 bits are not used.

The quarter-wave table holds ``Q[j] = floor(1024 x sin(pi x j / 128) + 0.5)``
for ``j`` = 0 to 64 (``Q[0]`` = 0, ``Q[64]`` = 1024). Within the quadrant:

* ``sq = Q[i] + (((Q[i+1] - Q[i]) x r + 128) >> 8)``
* ``cq = Q[64-i] + (((Q[63-i] - Q[64-i]) x r + 128) >> 8)``

The products are signed, and the difference in ``cq`` is never positive. The
quadrant then gives cos and sin:

=====  ======  ======
q      cos     sin
=====  ======  ======
0      cq      sq
1      -sq     cq
2      -cq     -sq
3      sq      -cq
=====  ======  ======

Cos and sin are Q2.10 (12-bit signed, 1024 is 1.0) and lie in [-1024, 1024].

Rotation
~~~~~~~~

With ``X = D(element 2p)``, ``Y = D(element 2p + 1)`` and the pair's ``C`` and
``S``:

* ``x' = X x C - Y x S``
* ``y' = X x S + Y x C``

Both are exact, in units of 2^-19, and fit 30 signed bits. Element ``2p`` of a
rotated row is ``x'`` and element ``2p + 1`` is ``y'``.

A rotated query element is rounded to E4M3, to nearest with ties to even, and
saturates at 448. Let ``a = |x'|``. For ``a < 2^13`` the quantum is ``2^10``
(the subnormal step). Otherwise, with ``E = floor(log2 a)``, the quantum is
``2^(E-3)``. ``a`` is rounded to a multiple of the quantum, ties to even, and
the result is limited to ``448 x 2^19``. The code then carries the sign of
``x'``, and a result of zero is coded 0x00. NaN codes are never produced.

A rotated key element stays exact, as the 30-bit ``x'`` or ``y'``.

Score
~~~~~

For each loaded query row the tile forms

``A = sum over j = 0..63 of D(q_j) x k'_j``

where ``q_j`` is the stored (rotated and rounded) query element and ``k'_j`` the
rotated key element. ``A`` is exact, in units of 2^-28, and fits 54 signed bits.

``A x 2^-28`` is converted to FP32, to nearest with ties to even. It is always
zero or normal. The result is multiplied by SCORE_SCALE, also to nearest with
ties to even, with these rules:

* a SCORE_SCALE with exponent field 0 is read as zero, and one with exponent
  field 255 as an infinity of its sign;
* a zero factor gives zero, and otherwise an infinite factor gives an infinity;
* the exact product is rounded to a 24-bit significand with an unbounded
  exponent, then a result below 2^-126 becomes zero and one of 2^128 or more
  becomes an infinity.

The product ``s_raw`` is clamped to [-32768, 32767] to give the score ``s``. A
clamp (``s_raw`` below -32768 or above 32767) sets STATUS.CLAMP. The softmax
takes ``s`` as a 32-bit signed fixed-point value with 16 fraction bits, rounded
toward minus infinity:

``S16 = floor(s x 2^16)``

Online softmax
~~~~~~~~~~~~~~

The key's integer ceiling is ``c = (S16 + 65535) >> 16``, a 16-bit signed
integer. On the block's first key a row sets ``m = c`` and reports a rise. On
later keys, if ``c > m`` the row sets ``m = c`` and reports a rise, and
otherwise ``m`` is kept. ``m`` is the row's running maximum as sent in MAX
beats.

With the updated ``m``, ``d = S16 - (m << 16)``, a 33-bit signed value that is
never positive. Its integer part is ``n = d >> 16`` and its fraction
``f = d[15:0]``.

``2^f`` comes from a table ``X[j] = floor(32768 x 2^(j / 32) + 0.5)`` for ``j``
= 0 to 32 (``X[0]`` = 32768, ``X[32]`` = 65536) with ``j = f[15:11]`` and
``r = f[10:3]``:

``V = X[j] + (((X[j+1] - X[j]) x r + 128) >> 8)``

``V`` lies in [32768, 65535], because ``X[32]`` is reached only by
interpolation. The probability ``p = 2^n x V / 32768`` is rounded to BF16:

* the significand is ``V[15:8]`` rounded by ``V[7]`` and the sticky bits
  ``V[6:0]``, ties to even, and a carry to 256 gives 128 with exponent
  ``n + 1``; without a carry the exponent is ``n``;
* the biased exponent is the exponent plus 127; a biased exponent of zero or
  less gives ``p = 0`` (0x0000), so every ``n`` below -127 gives zero.

The key that sets ``m`` gets ``p`` in [0.5, 1].

Sum
~~~

The running sum ``l`` is FP32 and never negative. On the block's first key
``l = p``. On later keys

``l = round(l x 2^(m_old - m_new) + p)``

The scaling is exact, except that a scaled value below 2^-126 becomes zero. The
addition of the two non-negative values is rounded to nearest with ties to
even. The engine can repeat every step bit for bit from the beats it receives.

Operation
---------

Blocks and rows
~~~~~~~~~~~~~~~

Query row ``n`` of a block lives in tile ``n mod 8`` at slot ``n div 8``. A
query row is rotated on load, rounded to E4M3 and written to its slot. A key is
rotated in every tile with its own positions and scored against every loaded
slot. The blocks, their ends and the order of the output beats are given in
the Nettle-ATN interface.

Top-level pipeline
~~~~~~~~~~~~~~~~~~

Cycle 0 below is the edge at which beat ``b`` is taken at the key port.

===============================================================  ==========
Stage                                                            Cycle
===============================================================  ==========
input register, beat counter, block sequencer, credit check      0 to 1
SRAM read of the row's positions (beat 0 only, one read a row)   2 to 3
angle lanes: band select, phase, table, interpolation            4 to 8
broadcast register in the spine                                  9
broadcast register at the tile row                               10
tile input register                                              11
===============================================================  ==========

Cos and sin of beat ``b`` reach the tile's input register exactly 11 cycles
after the beat is taken, together with the beat's key data, which passes a
delay line. A later beat of a row uses the positions read for its beat 0.

The working copies of INV_FREQ, BAND_SPLIT, SCORE_SCALE and KEY_COUNT are
taken when a block's first query row reaches the angle lanes (cycle 4 of its
beat 0). Every earlier beat has left the lanes by then, because beat 7 of the
previous row enters them no later than cycle 3 of the next row's beat 0. The
working SCORE_SCALE travels with every broadcast beat (``bc_scale``), and the
tile takes it with each key's beat 7, so a key still in the tile keeps its own
block's scale.

The position SRAM serves the row lookups first. A register access to the table
waits at most one cycle.

Tile pipeline
~~~~~~~~~~~~~

The tile takes every ``bc_`` port into a register. A rotation unit turns four
pairs a cycle. A query beat is rotated, rounded to E4M3 and written into its
slot, whose flops are clock-gated. A key beat is rotated to the exact 30-bit
form, and each slot's dot-product unit takes the eight products of that beat
and adds them into the slot's accumulator. After beat 7 the shared FP32 scale
multiplier serves the slots in turn, and each slot runs its own softmax step.

The word of slot ``s`` leaves the tile's output register ``TILE_LATENCY + s``
cycles after the tile takes the key's beat 7, with ``TILE_LATENCY = 15 -
ROWS_PER_TILE`` (14 at the chosen size of 1), so the last probability leaves within
14 cycles. A slot's ``loaded`` state is sampled with the key, so a query row
that follows the key at once does not change the key's results. A query row may
follow a key's beat 7 in the next cycle, and its writes to the slot must not
reach a query beat that the key still reads.

Collector
~~~~~~~~~

The unit registers each tile's ``res_`` port. All tiles send the words of a key
in the same cycles, because the broadcast reaches every tile with equal depth.
The collector writes the words into the key's record and, once the record is
complete, forms its beats (BEGIN, MAX, PROB) from it. Sum words fill the sum
buffer, and the SUM beats follow the last key's PROB beats.

An output queue holds, in the order in which rows were taken, one entry for
each key that produces output and one for each block end. Records are counted,
not beats. The credit loop runs from the credit check at beat 0 (cycle 0) to
the release of the record after the key's last beat. With back-to-back keys,
beat 7 reaches the tile at cycle 18 and the last slot's word leaves the tile at
cycle 32 (``18 + TILE_LATENCY + ROWS_PER_TILE - 1``). The record is complete at
cycle 34, and at ``ROWS_PER_TILE`` = 2 its beats are offered from cycle 35 and
taken in cycles 36 to 43 at the earliest, the first 29 cycles after the key's
beat 7. The record is released at cycle 44, in time for a beat 0 taken at
cycle 46. Six records therefore sustain one key every eight cycles at either
setting (a seventh key would be checked at cycle 48), and at 1 the four beats
of a key leave them well ahead.

Throughput
~~~~~~~~~~

ROWS_PER_TILE is 1, so a block holds up to eight rows and a key needs at most
two MAX and two PROB beats. One key every eight cycles is then set by the key
port itself, even when every maximum rises. The BEGIN beat adds one beat to a
block's first key, and the SUM beats fall in the cycles in which the next
block's query rows load. At 2 a key needs up to eight beats, which the port
still sustains. At 3 a key needs up to six MAX and six PROB beats, so when
every maximum rises the rate falls to one key every twelve cycles.

Clocks, resets and test
-----------------------

The unit has two clocks. ``clk_core`` clocks everything but the register
bridge, which runs on ``clk_reg``. The two are asynchronous, and every crossing
is one of these:

* the register request (a synchronizer into the core) and the core's
  acknowledge (a synchronizer into the register domain), which qualify the
  held address, data and read data;
* the STATUS bits, one synchronizer each, and the core's reset state;
* ``test_bist_start``, one synchronizer;
* the two reset synchronizers.

Each reset is asserted asynchronously and released through a two-stage
synchronizer (``atn_reset_sync``). The core's synchronized reset then passes
two more ``clk_core`` flops, and that delayed reset is the synchronous reset of
every core flop, so the assertion is seen by the whole reset tree on one edge.
The synchronizer's output forces ``key_ready`` and ``prob_valid`` low at once,
and they stay low until the delayed reset is released too. The tiles take a
registered copy of the delayed reset. The synchronized register reset is the
synchronous reset of the register bridge, except that the bridge's request to
the core is cleared only once the core has acknowledged it or the synchronized
core reset state shows the core in reset, so the core completes an access that
it has been sent. ``test_mode`` replaces both synchronized
resets, and the core's two delay stages with them, by the reset pins, so scan
controls the reset in test.

Clock gates sit behind ``atn_clock_gate``, whose test enable is
``test_scan_enable``. Every flop except a synchronizer's first stage is on a
scan chain. Chains keep to one clock domain and hold at most about 1,000
flops. Each tile has four chains. In func ``test_mode`` and
``test_scan_enable`` are 0, and in shift both are 1, with both clocks at
10 ns.

The memory BIST runs a March C- test over the 2048 words of the position
SRAM with all-zero and all-one data: up (w0); up (r0, w1); up (r1, w0);
down (r0, w1); down (r1, w0); up (r0), and leaves every word zero. A request
waits for a row boundary between blocks, that is, one at which no block is
open or the open block has taken no key yet, so a block that ends by a query
row also lets it start. The BIST keeps ``key_ready`` low while it runs and
sets STATUS.TABLE_STALE when it starts. A core reset aborts it.

Tile floorplan
--------------

The tile (``atn_tile``) is hardened once and placed eight times, four in each
column beside the spine. The west column holds it in R0 and the east column in
MY, so the tile has all of its ports on its east edge and the mirrored copy
faces the spine with the same edge. Every figure below repeats when the copy is
mirrored, because the tile's width and height are whole multiples of the
site, row and track repeats.

Size
~~~~

The tile is sized from its synthesized cell area at 58% utilization. Its side
is a multiple of 2.16 um, the least common multiple of the 0.432 um repeat of
the M1, M3 and M5 tracks and the 0.27 um row, so that a copy stays on the site
and track grids after mirroring. One row height is left empty along the north
and south edges, so that the outer rails and the vias that feed them stay
inside the tile. The floorplan stage takes the smallest side that keeps the
synthesized area at or below 58% of the core.

========================================  =========================
Quantity                                  Value
========================================  =========================
synthesized cells (buffers included)      42,407 (2,932 buffers)
synthesized cell area                     5,406.6 um2
tile side, square                         97.20 um (45 x 2.16 um)
core                                      97.20 um x 96.66 um
starting utilization                      57.5%
tile pitch in the unit                    103.68 um (12 x 8.64 um)
channel between tiles                     6.48 um
========================================  =========================

Tile origins lie on multiples of 8.64 um, where rows, the M2, M4 and M6 tracks
and every third M6 track all repeat. The pitch is therefore the next multiple
of 8.64 um above the side, which leaves a channel of 0 to 6.48 um, always
within the 12 um allowed. A side of 95.04 um would give 60.2%, above the target.

The synthesized tile, at ``ROWS_PER_TILE`` = 1, has 1.6 times the 26,000 cells
of the size plan, so the side is 97.2 um rather than the planned 77 um and the
pitch 103.68 um rather than 86.4 um. The unit's floorplan takes the tile's size
from its abstract.

Pins
~~~~

Every signal port is on the east edge, on M4 or M6, the two horizontal layers
that the tile routes to its edge. The edge is divided into slots of 0.192 um,
which is four M4 tracks or three M6 tracks. In slot ``i`` an M4 pin takes M4
track ``4i`` (y = 0.012 + 0.192i um) and an M6 pin takes M6 track ``3i + 2``
(y = 0.144 + 0.192i um). Consecutive ports alternate between M4 and M6, and the
257 ports are spread evenly over slots 2 to 503, 0.376 um apart, so that pins
on one layer are about 0.75 um apart. Each pin is 0.192 um deep.

The ports are grouped in the order that the spine needs, from north to south:

=====  ========================================================  =====
Order  Ports                                                     Count
=====  ========================================================  =====
1      ``cfg_tile``, the broadcast control (``bc_valid``,         128
       ``bc_beat``, ``bc_query``, ``bc_tile``, ``bc_slot``,
       ``bc_first``, ``bc_last``, ``bc_end``), ``bc_data``,
       ``bc_cos``
2      ``clk_core``, ``rst_core_n``                               2
3      ``bc_sin``, ``bc_scale``                                   80
4      the results (``res_valid``, ``res_sum``, ``res_slot``,     38
       ``res_data``, ``res_clamp``)
5      ``test_scan_enable``, ``test_scan_in``,                    9
       ``test_scan_out``
=====  ========================================================  =====

Bits of a bus run from bit 0 in the north. The clock and reset pins sit at the
middle of the edge, where the spine's tap for the tile row arrives. The results
are south of the broadcast because they travel south to the collector.

Reserved M6 tracks
~~~~~~~~~~~~~~~~~~

The unit routes its buses over the tiles on every third M6 track, the tracks
``3i`` at y = 0.016 + 0.192i um in tile coordinates. Because 8.64 um holds 45
such triplets, the reserved tracks of every tile fall on the same tracks of the
unit, and mirroring in x leaves them in place. Inside the tile each reserved
track carries a routing obstruction of the track's width (0.032 um) across the
full tile, so that the tile's own router never uses it. Supply straps use
tracks ``3i + 1`` and M6 pins tracks ``3i + 2``, which keep the minimum spacing
of 0.032 um to the reserved track beside them.

The abstract LEF blocks M1 to M5 over the whole tile and M6 everywhere but on
the reserved tracks. Each open band is 0.096 um high, the track's wire and
0.032 um of spacing on each side, so that a unit wire of minimum width can run
on it. M7 is left open for the unit.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails on every row boundary, minimum-width M5 straps,
and minimum-width M6 straps that are the tile's supply pins. The unit's M7
straps land on the M6 straps.

=====  ======  =============  ==============================================
Layer  Width   Pitch a rail   Position
=====  ======  =============  ==============================================
M1     0.018   0.54           rails on the row boundaries, with M2 above
M2     0.018   0.54           rails, joined to M1 along their whole length
M5     0.024   5.184          VDD at x = 1.308 um, VSS 2.592 um east of it,
                              both on M5 tracks
M6     0.032   1.728          VDD at y = 0.080 + 1.728j um, VSS 0.768 um
                              above, all on M6 tracks ``3i + 1``
=====  ======  =============  ==============================================

Widths and pitches are in um. A wider M6 strap would need 0.072 um of spacing,
which the reserved track beside it does not leave, so the M6 straps stay at
minimum width and their pitch sets most of the drop. Because the pitch of
1.728 um divides 8.64 um, the straps land on the same unit tracks in every
tile.

The tile's share of the drop is 1.0% of the supply at 1.25 times the peak load.
The grid is sized at the slow corner's 0.63 V, where 1.0% is 6.3 mV. The
architecture's estimate is 10 mW for a 26,000-cell tile. The synthesized tile
has 42,407 cells, so the grid is sized for 16.3 mW, and 1.25 times that is
20.4 mW, or 32.4 mA over 9,448 um2. That is a current density ``J`` of
3.43 uA/um2. The unit's M7 straps land on each rail's M6 straps
``L`` = 8.64 um apart. The sheet resistances are the kit's (M1 1.268, M2 0.832,
M5 0.463 and M6 0.380 ohm a square), and a cut is 17.2 ohm on V1 to V3 and
11.8 ohm on V4 and V5. Each term below is the worst drop of one rail.

===========================================  ======================================  =======
Path                                         Estimate                                Drop
===========================================  ======================================  =======
M6 strap between M7 landings                 J x 1.728 um x 11.9 ohm/um x L^2 / 8    0.66 mV
M5 to M6 via, one cut a crossing             J x 5.184 um x 1.728 um x 11.8 ohm      0.36 mV
M5 strap between M6 straps                   J x 5.184 um x 19.3 ohm/um x 1.728^2/8  0.13 mV
M2 to M5 via stack, one cut a level          J x 0.54 um x 5.184 um x 46.2 ohm       0.44 mV
M1 and M2 rail between M5 straps             J x 0.54 um x 27.9 ohm/um x 5.184^2/8   0.17 mV
total                                                                                1.76 mV
===========================================  ======================================  =======

The total is 0.28% of the supply, which leaves over half of the tile's share
for an uneven spread of power. The end of an M6 strap past its last landing
carries the current of that end alone, so it must stay short: the VSS straps
end 5.4 um and the VDD straps 1.08 um past their outermost landings. With
straps every 17.28 um the VSS straps ended 14.04 um past them, and the tile's
VSS drop over the workload's key stream was 1.205%, above its share (run
r08's layout, measured for run r12). The drop in the unit's own V6 cut at each
landing is the unit's.

Well taps
~~~~~~~~~

A tap cell (``TAPCELL_ASAP7_75t_L``) ends every row, and further taps are
placed 25 um apart in a checkerboard, so that every site is within 25 um of a
tap in its own row (24.95 um at most, measured by the taps stage). The kit
allows 30 um along both wells.

Port budgets
~~~~~~~~~~~~

Inside the unit every tile port is a register-to-register path across the tile
edge. A broadcast bit leaves a register in the spine at the tile row, and a
result bit enters one. The budgets count from the mean clock arrival at the
tile's registers and take the unit's registers as placed in the spine at the
height of their pins. The spine is about 40 um wide, so a broadcast net runs
about 50 um from the spine's middle to each of the two tiles of the row, and a
result net about 52 um from the tile edge to its register. The clock tree
balances the tile clock pins with the spine registers, and the sign-off bar
on this kit lets a register at a port lie up to 30 ps from the mean clock
arrival, which each budget takes in full. Wires are estimated at the
platform's 32.3 ohm/um and 0.173 fF/um, and cells from the kit's LVT Liberty
at SS (setup) and FF (hold). Each budget is the sum, rounded outward to 5 ps.

====================================================  ========
Input path, from the spine register to the tile pin   Delay
====================================================  ========
register clock to Q into a BUFx4 (DFFHQNx2, SS)       55.6 ps
BUFx4 driving two 50 um branches, 18 fF (SS)          55.2 ps
wire of one branch, 1.6 kohm into 8.7 fF              7.8 ps
clock balance                                         30 ps
``-max`` input budget                                 150 ps
register and buffer into 9 fF, FF, less 5%            48.5 ps
less the clock balance                                -30 ps
``-min`` input budget                                 15 ps
====================================================  ========

====================================================  ========
Output path, from the tile pin to the spine register  Delay
====================================================  ========
wire of 52 um, 1.7 kohm into 9.6 fF                   8.5 ps
setup of the spine register (DFFHQNx1, SS)            26.5 ps
clock balance                                         30 ps
``-max`` output budget                                70 ps
hold of the spine register (SS), with the balance     -43.4 ps
``-min`` output budget                                -45 ps
output load, 52 um of wire and one register pin       10 fF
====================================================  ========

The budgets hold for ``bc_``, ``cfg_`` and ``rst_core_n`` on the way in and
for ``res_`` on the way out. The test ports take half the clock period in
functional mode and every port takes half the 10 ns period in scan shift, each
with the same ``-min`` margins. Inputs are driven by ``BUFx2_ASAP7_75t_R``.

Scan
~~~~

Synthesis maps every flop to a DFFHQN, and the scan stage swaps each for the
SDFH of the same drive before the first placement. After global placement the
flops are stitched by location into the four chains ``test_scan_in[k]`` to
``test_scan_out[k]``, one band of equal count for each chain from north to
south, the northmost ports taking the north band. A chain runs west along the
upper half of its band and back east along the lower half, in columns 2 um wide
that alternate up and down, so that it starts and ends near the east edge.

Once the clock tree is built, each chain is stitched again in the tree's
order, from its present head. The walk starts at the chain's scan input
buffer and, below each net of the tree, takes the nearest register or branch
next, so that the flops under one leaf buffer follow one another and a shift
link crosses to another branch only where the chain must. Each chain keeps
its flops, so its length and its end driver stay as they were. In r27 the
order cut the tile's links across clock nets from 1,665 to 468 and the clock
tree stage's hold buffers from 1,142 to 80, at about 1.7 times the wire of
the shift links.

SDFH has only an inverting output, so in shift each flop takes the inverse of
the one before it. A flop at an odd position along its chain, counted from 0 at
``test_scan_in``, therefore holds the inverse of the bit shifted in. A chain of
odd length ends on an inverter and an even one on a buffer, so that every chain
passes data from ``test_scan_in`` to ``test_scan_out`` upright. The 3,015
flops of the tile give chains of 753 or 754 flops, all on ``clk_core``.

Views
~~~~~

The tile's abstract LEF and its Liberty views are written for each corner in a
session of its own, from the functional constraints without their driving
cell. The placed tile's views have an ideal clock and estimated wires and
serve only the unit's early checks. The routed tile gives two sets. The routed
views keep the tile's port loads, and the unit's stages up to global routing
run on them, where the unit's wires are estimates. The sign-off views leave the
loads out as well, because ``write_timing_model`` adds an input's load to its
pin capacitance and an output's load to its arcs, while the unit's extraction
already carries those wires. The unit's route stage (from its first route's
extraction on), change stage, fill, views and sign-off, and the hand-off, take
the sign-off views. The views hold nominal delays, because
``write_timing_model`` leaves the constraints' derates out, so every unit
stage derates the tiles' hold arcs by 1.06 and their setup arcs by 0.93, the
ratios that a tile input reads in flat timing.

Unit floorplan
--------------

The unit (``atn_unit``) places its eight hardened tiles in two columns of four
beside a north-south spine. The spine holds the unit's own logic and the
position SRAM, and every tile faces it with the edge that carries all of the
tile's ports. The floorplan stage derives every size below from the tile's
abstract, the SRAM's LEF and the unit's synthesized cell area, so the figures
follow the tile when its size changes. The figures given here are those of the
97.2 um tile and the unit's synthesis of 30,390 cells.

Die and spine
~~~~~~~~~~~~~

Tile origins lie on multiples of 8.64 um, where rows (0.27 um), sites
(0.054 um), the M2 to M6 tracks and every third M6 track all repeat. The tile
row pitch is the smallest such multiple that holds a tile, which leaves a
channel of less than 8.64 um between tile rows, within the 12 um allowed. Row
0 (``u_tile0`` and ``u_tile4``) is at the north end.

The spine must hold the SRAM, a logic column beside its pin edge, and the
unit's remaining cells at a bounded utilization. Its width is the larger of
the two figures below, rounded up so that the east column's origin lies on the
8.64 um grid.

* The SRAM row: a 2.16 um gap along the west tiles' edge for their pins'
  vias, a logic column of at least 17.28 um for the input stage and the angle
  lanes, a 2.16 um halo on the SRAM's pin edge, the SRAM's 20.33 um, and a
  2.16 um channel on its east side for the east tiles' pins, which is 44.09 um.
* The area: the synthesized cell area at 45% of the spine's rows, with the
  SRAM and its halo taken out, which is 34.4 um for 4,444 um2.

==========================================  ==========================
Quantity                                    Value
==========================================  ==========================
tile side                                   97.2 um
tile row pitch                              103.68 um (12 x 8.64 um)
channel between tile rows                   6.48 um
die height, 3 x pitch + side                408.24 um
spine width                                 49.68 um, x = 97.2 to 146.88 um
east column origin                          146.88 um (17 x 8.64 um)
die width                                   244.08 um
unit's synthesized cells                    30,390 cells, 4,444 um2
spine rows                                  14,593 um2, 30% taken at synthesis
==========================================  ==========================

The core is the die less one row at the north and south edges, so that no rail
lies on the die's edge. Rows exist only in the spine, 2.16 um clear of each
tile edge, and stop 2.16 um short of the SRAM's pin edge beside it. With no
rows over the tiles, in the channels or beside the SRAM's east side, every
standard cell, tap and repair buffer is placed in the spine, so no placement
blockage is needed.

Tiles
~~~~~

The macros stage places the tiles by instance name. The west column holds
``u_tile0`` to ``u_tile3`` from north to south in R0, and the east column
holds ``u_tile4`` to ``u_tile7`` in MY, so that the east edge of every tile,
with its ports, faces the spine. Tile ``t`` of row ``r = t mod 4`` has its
origin at y = (3 - r) x 103.68 um, and the east column's origin is at
x = 146.88 um. Every tile is locked.

SRAM
~~~~

The position SRAM (``fakeram7_2048x39``, 20.33 um by 166.6 um) stands in R0 at
the north end of the spine, against the spine's east side, at
(123.984, 239.760) um, which leaves a logic column of 22.46 um beside it. All of its pins are on its west edge on M4, so they face
the logic column. Its address, write-enable, chip-enable and clock pins are at
the north end of that edge, near the input stage, and its read data leave at
the south end, towards the middle of the spine where the angle lanes hand their
results to the broadcast. Its origin is on the 0.432 um track repeat in x and
the 2.16 um repeat of rows and M4 tracks in y. The 2.57 um channel between the
SRAM and the east tiles holds no rows, so the M4 pins of ``u_tile4`` and
``u_tile5`` can rise to M5 and M6 there and cross the SRAM, which blocks only
M1 to M4.

Pins
~~~~

Every signal pin is on M5 on the north or south edge over the spine. The side
edges belong to the tiles. Each group below takes a stretch of its edge in
proportion to its size, west to east in the order given, and its pins keep
their order inside the stretch.

=====  ===========================================================  ====
Edge   Ports, west to east                                          Pins
=====  ===========================================================  ====
north  ``key_valid``, ``key_ready``, ``key_query``, ``key_token``,  78
       ``key_data``
north  ``clk_core``, ``rst_core_n``                                 2
north  ``test_mode``, ``test_scan_enable``, ``test_bist_*``, the    51
       scan ports of tiles 0, 1, 4 and 5, of chains 32 to 37 and
       of chain 43
north  ``clk_reg``, ``rst_reg_n``, the register port                77
south  the scan ports of tiles 2, 3, 6 and 7 and of chains 38       42
       to 42
south  the probability port                                         88
=====  ===========================================================  ====

A tile's scan ports are on the edge nearer to it, so each tile chain runs
along half of the spine at most. The unit's own chains are stitched by
location, six from the north edge and five from the south, and each is
stitched again along the clock tree once the tree exists.

Power grid
~~~~~~~~~~

The rows have M1 and M2 rails, and each rail joins the M7 straps above it
through a via stack of two cuts on V2 to V4 and V6 and one on V5. A rail of the joined M1 and M2
(27.9 ohm/um) is fed every 8.64 um, and at 2 uW/um2 of cells, twice the density
that the architecture's power estimate gives the spine, its worst drop is
J x 27.9 ohm/um x 8.64^2 / 8 = 0.22 mV, or 0.04% of 0.63 V, with
J = 0.86 uA/um. Such a stack is 39 ohm, and carries the 7.4 uA of 8.64 um of
rail, 0.29 mV. Stacks of seven cuts made 0.5 um pads
on M3 to M6 at every rail, which closed the tracks above the cells under each
strap; two cuts make 0.12 um pads. No straps are therefore
needed between M2 and M7, and M3 to M6 stay free for the wiring between the
spine and the tile edges.

==========  ======  =====================  ====================================
Layer       Width   Pitch of a rail        Position
==========  ======  =====================  ====================================
M1, M2      0.018   0.54                   rails on the row boundaries
M7          0.544   8.64                   VDD at 1.08 um from each tile's own
                                           west edge, VSS 4.32 um further
M8          2.0     6.0                    VDD centred at y = 1.77 um, VSS 3 um
                                           above
M9          2.0     6.0                    VDD centred at x = 1.5 um, VSS 3 um
                                           east
==========  ======  =====================  ====================================

Widths and pitches are in um. The M7 straps over a tile belong to a grid of
that tile, placed from the tile's own edge. Each rail's straps are symmetric
about the tile's centre line (the first strap is at (side / 2) mod 4.32 um from
the edge), so the mirrored column sees its straps at the same places in the
tile's frame as the west column does. Every tile thus gets the same landings:
twelve VDD straps at x = 1.08 + 8.64k um and eleven VSS straps at
x = 5.4 + 8.64k um in its own frame, each crossing all of the tile's M6
straps of its net, which repeat every 1.728 um. The pitch is the largest of
17.28, 12.96, 11.52 and 8.64 um that is no more than 9 um and keeps the
first strap at least 1 um from the edge. It was 17.28 um up to run r11, which
left the tile's VSS straps 14.04 um past their last landing. The spine's M7 straps follow the same
pitch from the die's west edge.

Straps of 1 um and wider need 1 um of spacing on M8 and M9, so a 2 um VDD and
VSS pair repeats every 6 um and each rail covers a third of each layer. The
vias between M6 and M7 are placed at a cut pitch of 0.078 um, because V6 cuts
need 45 nm of spacing, and those between M8 and M9 at 0.114 um. The platform
gives M8 and M9 no resistance, so every stage's session sets the extraction
rules' 8.4e-3 and 8.9e-3 for the flow's own drop analysis. The supply pins of
the unit are its M9 straps.

Bump map
~~~~~~~~

Bumps lie on a 48 um grid centred on the die, VDD and VSS alternating in a
checkerboard with VDD at the south-west corner. The die of 244.08 um by
408.24 um holds five columns and nine rows from (26.04, 12.12) um, 23 VDD and
22 VSS bumps. Each bump is a 16 um pad, modelled as source points every 4 um
along each M9 strap of its own net that lies under the pad, two or three
straps and 8 or 12 points a bump.
``scripts/gen_bump_map.tcl`` reads the grid from the power stage's database
and writes the sources for sign-off to ``signoff/atn_unit_bumps.toml``.

Drop budget
~~~~~~~~~~~

The limit is 3% of the supply on each rail at 1.25 times the peak load, which
is 2.4% at the workload's power. The two levels share it because their drops
add. The tile's share is 1.0%, fed at the landings of the unit's M7 straps on
its M6 straps. The unit's share is 1.4%, from the bumps through M9, M8 and M7
to those landings and to its own rows, including the V6 cut at each landing.
Sign-off's drop check measures the unit with the bump sources above.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the north edge over the spine. A trunk of BUFx12f
runs down the spine from the pin (root, repeater, centre, then north or
south, then the row's tap), so a tile's clock pin is five stages from the
port, and each tap drives the two tiles of its row. The builder's tree over
the unit's registers and clock gates hangs on the port behind delay buffers,
and the registers' tree and each row's tap get further delay buffers until
the tiles' registers and the unit's arrive together, averaged over SS and
FF.

The tiles' registers set the insertion delay, because a unit register can
only be delayed to meet them. The figures below are r27's, at SS, from the
clock tree stage's placement estimates and the first routed tile's views:

=========================================================  ==========
Part of the insertion delay at SS                          Delay
=========================================================  ==========
trunk, from the port's driving cell to a tile's clock pin  283.2 ps
tile tree, clock pin to the tile's registers               202.6 ps
unit registers, balanced to the sum                        486.4 ps (gated), 500.2 ps (free)
=========================================================  ==========

The tile's tree is the middle of its view's shortest and longest clock path
(175.2 and 230.1 ps), and the trunk is the tiles' mean arrival (485.8 ps)
less that tree. The trunk is the larger part. Its five stages run from the
north edge down to the spine's centre and back out to a row, and the figure
counts the port's driving cell too, so a shorter insertion delay starts
there.

The tile's tree is six or seven buffers deep with the clock gate: three
levels feed the tile's 34 gates, and each gate drives two or three levels of
its own, where a BUFx12 stage costs 25 ps lightly loaded and 40 to 46 ps at a
fan-out of 11 to 13 (placement estimates, r27). Five variants of the builder's
settings were tried on the placed tile in r27 (larger gate clusters, smaller
register clusters, larger buffers, no latency balancing, delay buffer derate).
None was shorter at the same spread, because the builder puts a root and at
least one level below every gate. A shorter tile tree needs fewer, stronger
gates or a hand-built level to the gates.

The 5% derate counts on each side of a path below the point where its launch
and capture clocks part, so every 100 ps of tree below that point costs 10 ps
of setup or hold margin. Shift links are stitched along the tree for this
reason, and the registers that trade data across the tile edge (the broadcast
and result registers) part from the tiles' registers at the port.

Port constraints
~~~~~~~~~~~~~~~~

There is one constraint file for each mode, ``constraints/atn_unit_func.sdc``
and ``constraints/atn_unit_shift.sdc``, in picoseconds. Every port delay counts
from the mean clock arrival at the registers of its clock. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs loaded by 5 fF. Setup uncertainty is 33 ps
and hold uncertainty 8 ps. Cells and nets take 5% early and late derates, and
the SRAM, which has only a typical view, takes 10%.

======================================================  =====  ========  =========  ==========
Ports                                                   Mode   Clock     Input max  Output max
======================================================  =====  ========  =========  ==========
``key_*``                                               func   clk_core  400        400
``prob_*``                                              func   clk_core  500        500
``reg_*``, ``test_scan_in[43]``, ``test_scan_out[43]``  func   clk_reg   5000       5000
other ``test_*``                                        func   clk_core  555.5      555.5
every port but ``test_bist_start``                      shift  its own   5000       5000
======================================================  =====  ========  =========  ==========

Every ``-min`` delay is 0. In shift both clocks run at 10 ns, ``test_mode`` and
``test_scan_enable`` are held at 1 by case analysis, and in func at 0. The
flow's own runs leave the two free and give their setup paths nine core cycles,
one shift period, so that shift paths are repaired with the rest.

A port delay counts, more exactly, from the register whose clock arrival is
nearest the mean (``at_mean_arrival``), and that register follows the
wires. The unit's route, change and finish stages read the constraints
again once their extraction is loaded, so that they count from the
register that sign-off counts from; chosen before the extraction, it came
13 ps early in r28. Flat timing of both levels counts from the mean over
every register, the tiles' inside included, about 32 ps later at SS (r28),
so the route and change stages repair setup and hold with the key, query
and ``prob_ready`` max budgets 32 ps later than the constraints give.

The two clocks are asynchronous. Each crossing has a bound of one core period,
1111 ps, without clock latency, and no hold check. The bounds cover the
register request into the core's synchronizer, the held access fields
(``request_*``) into the core, the acknowledge, STATUS and reset-state bits
into their synchronizers in the register domain, and the core's read data into
the register domain. ``test_bist_start`` is asynchronous, so it has the same
bound in place of an input delay. In func the reset pins have it too, for their
synchronizers' clear pins and for the forced-low path to ``key_ready`` and
``prob_valid``. In shift the reset pins drive the resets through the test-mode
bypass and are held at 1 by case analysis, since the scan protocol keeps both
resets inactive for the whole shift (the scan flush bench drives them so).
They keep the half-period input delay that every shift port has. Left free,
each would be timed as a half-period input through the port forcing to a
half-period output, which no path can meet and no shift uses.

Scan
~~~~

The scan stage swaps every flop of the unit for the SDFH of the same drive,
except the first stage of each synchronizer (``meta_q`` in ``atn_sync`` and
``atn_reset_sync``), which stays plain and off the chains. After global
placement the clk_core flops are stitched by location into chains 32 to 42,
one band of equal count for each chain from north to south, and the clk_reg
flops into chain 43. The second stage of each reset synchronizer has an
asynchronous clear and no scan twin, so it keeps its cell and joins the head
of the shortest chain of its clock behind an AO22 mux that takes the chain's
input while ``test_scan_enable`` is high. The chain's end driver changes
between buffer and inverter to keep the chain upright. After the clock tree
is built, the chains are stitched again in the tree's order, as in the tile,
with each chain's flops, head and end driver kept. Each tile's chains run
from ``test_scan_in[4t + c]`` to the tile's own ports and back to
``test_scan_out[4t + c]``.

Checks
~~~~~~

``scripts/check_floorplan_unit.tcl`` holds the placed unit to this plan: tile
orientation, order and grid, channels, the SRAM's place and orientation, cells
and rows only in the spine, pin edges, the routing layers of the limits, the
M7 landings in every tile's frame, the M8 and M9 straps, and every chain with
its clock, length, polarity and the tiles' pass-through.

Size
----

The first synthesis (run r01) counted the tile at 40,699 cells at
ROWS_PER_TILE = 1, 52,900 at 2 and 65,131 at 3. Each slot costs about 12,200
cells, and the parts that serve every slot (rotation, query rounding, scale
multiplier, ports) come to about 28,000, so no setting reaches the estimate of
26,000. ROWS_PER_TILE = 1 comes nearest and is used. The corrected sizes are:

=====================================  =======  ===========================================================
Part                                   Cells    Note
=====================================  =======  ===========================================================
tile at ROWS_PER_TILE = 1              41,000   rotation 10,800, query rounding 4,200, dot product 5,100, scale, softmax, sum, ports
unit's own logic                       30,000   angle lanes, register file and crossing, collector and records, input, delay line, broadcast, BIST
placed, eight tiles and the unit       360,000  estimate from the synthesized counts
=====================================  =======  ===========================================================
