Nettle-ATN power grid
=====================

The supply reaches the cells in two levels. Each hardened tile (``atn_tile``)
has its own grid from the M1 rails up to minimum-width M6 straps, and those M6
straps are its supply pins. The unit (``atn_unit``) lands M7 straps on them,
carries the current in a 2 um mesh on M8 and M9, and takes it from a bump
array at a 48 um pitch, VDD and VSS alternating. The grid scripts are
``flow/tile/pdn.tcl`` and ``flow/unit/pdn.tcl``, and the unit's strap pitch
comes from ``flow/unit/geometry.tcl``. The arithmetic that sized the grid is in
the Nettle-ATN plan (sections Power grid and Drop budget). This note tells you
how the grid is built, what sign-off measured on it and how you repeat the
measurements.

The tile figures below come from run r12 (its second pass, r12b), which was
built and signed off on the present grid; r19 built the tile again with the
same figures, and its sign-off folder gave the maps. The unit's sign-off run
on the present grid, with the VDD straps beside each tile's centre line, is
r21 (SIGNOFF PASS): its drop figures, maps, power by group and corner runs
are given first below, and the rows of older runs (r11, r14) stay for
comparison, each marked with its run. The maps and tables were made by
``make power-report POWER_TILE_RUN=r19 POWER_UNIT_RUN=r21`` at commit
7aba68d, after ``make power-corners``.

Tile grid
---------

=====  ======  ============  ===================================================
Layer  Width   Pitch a rail  Position and reason
=====  ======  ============  ===================================================
M1     0.018   0.54          rails on the row boundaries, the cells' own pins
M2     0.018   0.54          rails over M1, joined along their whole length
M5     0.024   5.184         VDD at x = 1.308, VSS 2.592 east, on M5 tracks
M6     0.032   1.728         VDD at y = 0.080 + 1.728j, VSS 0.768 above, on
                             M6 tracks ``3i + 1``; these straps are the pins
=====  ======  ============  ===================================================

Widths and pitches are in um. Every third M6 track (``3i``, from 0.016 um at
0.192 um) belongs to the unit's east-west wires, so an M6 strap must fit
between two reserved tracks. A strap wider than the minimum would need 0.072 um
of spacing, which the reserved track beside it does not leave, so the M6
straps stay at 0.032 um. Each rail repeats every 27 M6 tracks, and 1.728 um
divides the 8.64 um grid of the tile origins, so the straps fall on the same
tracks in every tile, the mirrored column included. The grid takes 2 of the 18
open tracks in every 27, which leaves the rest of the two thirds of M6 to the
tile's own routing. The M2 rails join the M5 straps through single-cut stacks
(V2 to V4), and every crossing of an M5 and an M6 strap of one net has one V5
cut. The tile has 55 VDD and 56 VSS straps, each a pin across the whole tile.

The unit's M7 straps cross the tile every 8.64 um on each rail. VSS runs on
the tile's centre line and VDD half a pitch away, so in the tile's own frame
the landings are at:

* VDD: x = 1.08 + 8.64k um, twelve columns, 660 landings;
* VSS: x = 5.4 + 8.64k um, eleven columns, 616 landings.

``flow/tile/landings.tcl`` writes these points to
``signoff/atn_tile_landings.toml``, and the tile's own sign-off run feeds its
grid there. An M6 strap runs on past its outermost landing by 1.08 um on VDD
and 5.4 um on VSS. At equal current along the strap, such an end drops
5.4^2 / 2 against 8.64^2 / 8, or 1.6 times the drop midway between two
landings, so the tile's worst point is still at its east edge, where the port
registers and hold buffers stand (figures below). With the earlier 17.28 um
pitch the VSS straps ran on for 14.04 um, which is 2.6 times the midway drop.

Unit grid
---------

=========  ======  ============  ================================================
Layer      Width   Pitch a rail  Position and reason
=========  ======  ============  ================================================
M1, M2     0.018   0.54          spine rails on the row boundaries
M7         0.544   8.64          VDD 1.08 um from each tile's own west edge, VSS
                                 4.32 um further; in the spine the same pattern
                                 from the die's west edge
M8         2.0     6.0           VDD centred at y = 1.77, VSS 3 um above
M9         2.0     6.0           VDD centred at x = 1.5, VSS 3 um east
=========  ======  ============  ================================================

The M7 pitch is the largest of 17.28, 12.96, 11.52 and 8.64 um that is no more
than 9 um between a rail's straps (``unit_strap_max``) and keeps the first
strap at least 1 um from the tile's edge. Each tile has a grid of its own,
placed from its own edge and symmetric about its centre line, so the mirrored
column sees its landings at the same places as the west column. The width of
0.544 um is the widest entry of the M7 width table. On M8 and M9 a strap of
1 um or more needs 1 um of spacing, so a 2 um VDD and VSS pair repeats every
6 um and each rail covers a third of each layer. The spine has no straps
between M2 and M7, so that M3 to M6 stay free for the wiring between the spine
and the tile edges. Its rails reach M7 through a via stack at each crossing.

The grid stage (``flow/unit/pdn.tcl``, from commit 9460006) adds two VDD
straps over each tile, 1.08 um either side of its centre line (x = 47.52 and
49.68 um in the tile's frame), each a copy of the tile grid's VDD strap
nearest the centre line with its V6 and V7 arrays, since pdngen places a
macro grid's straps at one pitch only. Sign-off's solver feeds a tile's whole
current into the middle of each M6 supply pin, on the centre line, where a
VSS strap lands. Without these straps the VDD pin node lay 4.32 um of
minimum-width M6 from its nearest landings, and that length made up most of
r14's 1.80% (section Drop at the tile pins). Until commit 9460006 the change
stage added them on the routed database, and no run took that stage through
its detailed route (r16 and r17 stopped there). The tile's own run is fed at
the regular landings only, so its drop figure is an upper bound.

With these straps the unit's whole sign-off run r21 reads, at 114.08 mW:
VDD 0.821% (5.17 mV, at ``u_tile0``'s pin node, 48.6 and 359.504 um) and
VSS 0.755% (4.76 mV, at a leaf clock buffer of the registers' tree), against
the unit's 1.4% share (r14, without them: 1.80% on VDD). With the tile's
drop, ``scripts/ir_sum.py`` gives a worst sum of 1.381% on VDD against 2.4%
at peak load and 1.727% against 3.0% at 1.25 times, and 1.189% and 1.486%
on VSS.

=======================  ====================================================
Connection               Vias
=======================  ====================================================
M1 to M2 (spine rails)   V1 arrays along the rails
M2 to M7 (spine)         stack at each M7 crossing: V2, V3, V4 and V6 with
                         two cuts at a 0.078 um pitch, V5 a single cut
M6 to M7 (tile pins)     seven V6 cuts at a 0.078 um pitch at each landing
M4 to M7 (SRAM pins)     stack at a 0.078 um cut pitch, seven cuts on V4 and
                         V6
M7 to M8                 26 by 7 cuts at 0.078 um
M8 to M9                 17 by 18 cuts at 0.114 um
=======================  ====================================================

The spine's stacks are limited to two cuts a layer (``-max_columns 2``),
because seven-cut stacks made 0.5 um pads on M3 to M6 at every rail and closed
the tracks above the cells under each strap (run r10). The cut counts above
are those of run r13's power grid stage. The cut pitches are set on
``add_pdn_connect`` because V6 cuts need 45 nm of spacing, which pdngen's own
arrays do not leave, and because the M8 to M9 arrays at the default pitch
break the GDS check. The unit's supply pins are its M9 straps.

The unit's drop on this grid was measured in r14 without the centre-line
straps and in r21 with them (section Static drop). Run r11,
whose figures are marked below, had its M7 straps every 17.28 um (VDD 5.4 um from each tile's
west edge, VSS 8.64 um further) and seven cuts on V2, V3, V4 and V6 in the
spine's stacks.

Bump map
--------

Bumps lie on a 48 um grid centred on the die, VDD and VSS in a checkerboard
with VDD at the south-west corner: five columns and nine rows from
(26.04, 12.12) um, 23 VDD and 22 VSS bumps. Each bump is a 16 um pad, modelled
as source points every 4 um along each M9 strap of its own net under the pad.
The VDD bumps sit over three of their straps (12 points a bump, 276 in all) and
the VSS bumps over two (8 points, 176 in all). ``scripts/gen_bump_map.tcl``
writes the points to ``signoff/atn_unit_bumps.toml``.

.. figure:: figures/atn_unit_bumps.png

   Feed points that the unit's IR runs used (r21's final database), with the tile and SRAM
   outlines. Red points feed VDD and blue points VSS.

Drop budget
-----------

The requirement is a static drop of at most 3% of the supply on each rail at
1.25 times the peak load, which is 2.4% at the workload's power. The levels'
drops add, so the budget is shared:

======  =====  ==================  =====================================
Level   Share  At 0.63 V (SS)      Measured from
======  =====  ==================  =====================================
tile    1.0%   6.30 mV             the landings of the unit's M7 straps
unit    1.4%   8.82 mV             the bumps to the tile pins and the
                                   spine's own cells
======  =====  ==================  =====================================

``scripts/ir_sum.py`` adds the unit's drop at each tile's pins to the tile's
own worst drop on each rail, and ``make ir-sum`` holds the sum to both bars.
Static drop is linear in the cell currents, so the drop at k times the load is
k times the measured drop. The headroom factor in the tables below is the
factor on the load at which a rail reaches 3% of the supply the run analysed
(3 divided by the drop in percent). A rail meets the requirement while the
factor is at least 1.25.

Load model
----------

The peak load is the bench's ``workload`` run (``tb/atn_unit_tb.sv``): the
registers and 24 token positions are written, then eight query rows load (all
rows at ``ROWS_PER_TILE = 1``) and 320 keys of random FP8 data follow back to
back. The run prints ``FIGURE key_interval_cycles`` (8.0) and the two lines
``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, which bound the key stream
from key 16 (counting from 0) to the last key (7,748.7 to 10,441.7 ns).

Both sign-off configurations set ``from_ns = "power_from_ns"`` and
``to_ns = "power_to_ns"`` in ``[power]``, so sign-off takes the activity of
that run on the final netlist, without cell delays, over the key stream alone,
and computes power at the corner that ``[power]`` names (SS, 0.63 V, 100 C, for
both levels). In the unit each tile counts with the power of its own sign-off
run. The SRAM is given ``macro_mw = 4.0``, and sign-off adds that to the power
that the SRAM's Liberty tables give for the activity, so the SRAM counts
6.56 mW in r11 (2.56 mW from Liberty and 4.00 mW added) and 6.58 mW in r21
(2.575 mW and 4.00 mW), not 4 mW. If you want
the SRAM at exactly 4 mW, the added figure must be 4 mW less its Liberty
power. The IR solver spreads the SRAM's current over its M4 pin stripes, which
run across its width every 0.768 um along its 166.6 um height. Each stripe
takes its share at its middle, and the current runs along M4 to the stacks
under the M7 straps that cross the SRAM.

Up to r11 neither configuration set the window, so the signed-off power was
the mean over the whole run of 10,713.7 ns. Over the key stream the tile drew
2.4 times and the unit 2.1 times that mean (runs ``tile_window`` and
``unit_window`` on the r08 and r11 databases), and the tile's VSS drop rose to
1.205% against its 1.0% share at the far ends of its VSS straps. That led to
the window in both configurations and to the 8.64 um M7 pitch.

Power
-----

Power at SS by group, in mW. The groups add up to the total, and leakage is
part of them. The macro group holds the eight tiles at their own runs' power,
the SRAM's Liberty power and the 4 mW added to it.

===============  ===========  =======  =====  ==========  =============  =======  =======
Run              Window       Total    Clock  Sequential  Combinational  Macros   Leakage
===============  ===========  =======  =====  ==========  =============  =======  =======
r12, tile        key stream   11.576   1.274  2.187       8.115          0        0.523
r21, unit        key stream   114.079  2.849  5.173       6.873          99.184   0.693
r11, unit        whole run    54.367   2.827  4.423       2.260          44.858   0.708
unit_window      key stream   116.646  2.839  7.742       5.882          100.183  0.690
===============  ===========  =======  =====  ==========  =============  =======  =======

The r12 and r21 figures are the signed-off ones. In r21 the macros are
8 x 11.58 mW of tiles (their own run, r12 or r19), 2.575 mW of SRAM Liberty
power and 4.0 mW added. In r11 the macros are 8 x 4.788 mW of
tiles (r08, whole run), 2.557 mW of SRAM Liberty power and 4.0 mW added. In
``unit_window`` (r11's database over the key stream) they are 8 x 11.701 mW
(r08's database over the key stream), 2.572 mW and 4.0 mW.

Static drop
-----------

Worst static drop on each rail at SS. The unit's "cells" rows leave out the
tile pins and give the spine's own worst point. The sum rows are
``ir_sum.py``'s, and they add a unit run and a tile run on the same grid, so
no sum is given for r12.

===============  ==========  ====  ======  ======  ============  =====  ========  ====================================
Run              Drop        Rail  mV      %       At 1.25 x, %  Share  Headroom  Worst place
===============  ==========  ====  ======  ======  ============  =====  ========  ====================================
r12              tile        VDD   3.529   0.560   0.700         1.0    5.36      ``hold4976`` (96.96, 66.42)
r12              tile        VSS   3.802   0.603   0.754         1.0    4.97      east edge at ``hold4976`` (96.96, 66.15)
r21              unit        VDD   5.174   0.821   1.027         1.4    3.65      ``u_tile0`` (48.60, 359.50)
r21              unit cells  VDD   4.248   0.674   0.843         1.4    4.45      spine (99.50, 370.44)
r21              unit        VSS   4.756   0.755   0.944         1.4    3.97      ``clkbuf_leaf_169_clk_core_regs`` (119.72, 399.33)
r21 and r12      sum         VDD   8.703   1.381   1.727         2.4    2.17      ``u_tile0``
r21 and r12      sum         VSS   7.490   1.189   1.486         2.4    2.52      ``u_tile3``
r14              unit        VDD   11.336  1.799   2.249         1.4    1.67      ``u_tile4`` (195.48, 359.50)
r14              unit        VSS   5.499   0.873   1.091         1.4    3.44      ``hold14591`` (121.58, 399.33)
r14 and r12      sum         VDD   14.87   2.360   2.949         2.4    1.27      ``u_tile4``
r14 and r12      sum         VSS   7.50    1.191   1.489         2.4    2.52      ``u_tile3``
r11              unit        VDD   8.144   1.293   1.616         1.4    2.32      ``u_tile0`` pins
r11              unit cells  VDD   7.602   1.207   1.508         1.4    2.49      spine (119.34, 359.64)
r11              unit        VSS   5.848   0.928   1.160         1.4    3.23      spine (110.21, 385.29)
r11 and r08      sum         VDD   10.739  1.705   2.131         2.4    1.76      ``u_tile0``
r11 and r08      sum         VSS   7.251   1.151   1.439         2.4    2.61      ``u_tile4``
unit_window      unit        VDD   19.808  3.144   3.930         1.4    0.95      ``u_tile0`` pins
unit_window      unit cells  VDD   12.444  1.975   2.469         1.4    1.52      broadcast row 0 (121.04, 349.92)
unit_window      unit        VSS   6.937   1.101   1.376         1.4    2.72      spine (105.35, 287.55)
===============  ==========  ====  ======  ======  ============  =====  ========  ====================================

The r21 rows are the signed-off ones: the centre-line straps took the
unit's VDD drop from r14's 1.799% to 0.821%, and the worst VDD point is still
``u_tile0``'s pin node, 0.15 points above the spine's worst cell. The r11 rows are on the 17.28 um grid over the whole run, and the
``unit_window`` rows are on the same layout over the key stream. On that grid
the unit's VDD drop over the key stream (3.144%) is over its 1.4% share and
over 3% at 1.25 times the load. On the 8.64 um grid and the two-cut spine
stacks (r14, key stream) the unit's VDD drop falls to 1.799%, still over its
1.4% share but under 3% at 1.25 times (2.249%), and the sum with the tile's
drop is within 2.4% (2.360%) and within 3% at 1.25 times (2.949%) on both
rails. The worst unit point lies inside ``u_tile4``, at the tile pins under
the unit's M7 landings; where in the unit's M7, M8 and M9 the drop builds up
has not been analysed.

Drop at the tile pins
~~~~~~~~~~~~~~~~~~~~~

The unit's solver treats each tile as one instance and feeds its whole current
into one node at the middle of each M6 supply pin (x = 48.6 um in the tile's
frame), as the unit's ``ir/VDD.current.csv`` shows. For VSS that node is a
landing, because a VSS M7 strap runs on the tile's centre line. For VDD it is
half a pitch from the nearest landings. In r11 that was 8.64 um of a 0.032 um
strap (102.6 ohm), which made up 6.9 mV of the unit's 8.1 mV VDD figure at
every tile. On the present grid it is 4.32 um, and in r14 every tile's VDD
pin node reads 1.7 to 1.8% while no point of the spine's cells reads more
than 0.987% (``hold11822``), as the VDD map shows: the unit's 1.80% miss is
at those pin nodes, and at the landings the estimate is 0.481%. The tile's own run already
counts the drop along its M6 straps from the landings, so on VDD the sum
counts that length twice. ``scripts/ir_map.py`` therefore also gives an
estimate of the unit's drop at the landings, the drop at the pins less the
drop along that strap segment. It is an estimate of this project, not a
sign-off figure.

===============  ====  ===================  =================
Runs             Rail  Unit at landings, %  Sum, estimate, %
===============  ====  ===================  =================
r21 and r12      VDD   0.502                1.062
r21 and r12      VSS   0.585                1.189
r14 and r12      VDD   0.481                1.041
r14 and r12      VSS   0.588                1.191
r11 and r08      VDD   0.193                0.605
r11 and r08      VSS   0.258                1.151
both windows     VDD   0.462                1.095
both windows     VSS   0.604                1.809
===============  ====  ===================  =================

"Both windows" are ``unit_window`` with ``tile_window``, on the r11 and r08
databases.

Maps
~~~~

.. figure:: figures/atn_tile_VDD_drop.png

   Tile, VDD, r12 (r19's sign-off folder). Green points are the landings of the unit's M7 straps, and
   the cross marks the worst point.

.. figure:: figures/atn_tile_VSS_drop.png

   Tile, VSS, r12 (r19's sign-off folder). The strap ends east of the last VSS landing (x = 91.8 um)
   carry the worst drop.

.. figure:: figures/atn_unit_VDD_drop.png

   Unit, VDD, r21 (key stream, 8.64 um grid with the centre-line straps). Each tile and the SRAM is drawn
   at the voltage that the solver gives its pins, and green points are the
   bump feed points.

.. figure:: figures/atn_unit_VSS_drop.png

   Unit, VSS, r21 (key stream, 8.64 um grid with the centre-line straps).

.. figure:: figures/atn_unit_VDD_sum.png

   Unit and tile drop added, VDD, r21 with r12, at 1.0 and 1.25 times the load.
   Each tile's own map (r12) is unfolded into its place and orientation on top
   of the unit's drop at its pins.

.. figure:: figures/atn_unit_VSS_sum.png

   Unit and tile drop added, VSS, r21 with r12, at 1.0 and 1.25 times the load.

Fast and typical corners
------------------------

``signoff/atn_tile_ir_ff.toml``, ``atn_tile_ir_tt.toml``,
``atn_unit_ir_ff.toml`` and ``atn_unit_ir_tt.toml`` are copies of the level's
configuration with only ``[power] corner`` changed, because an included file
cannot override a key that the including file sets. ``make power-configs``
writes them from the two main files, so they follow every change there,
the key-stream window included. Percentages are of each corner's supply
(0.70 V at TT, 0.77 V at FF). The signed-off figures stay the SS ones.

==============  ============  ======  ============  ============  ============  ============
Run             Window        Power   VDD %         VSS %         Sum VDD %     Sum VSS %
==============  ============  ======  ============  ============  ============  ============
r12 at TT       key stream    13.651  0.560 (5.36)  0.601 (4.99)
r12 at FF       key stream    18.238  0.614 (4.88)  0.666 (4.50)
r21 at TT       key stream    116.85  0.667 (4.50)  0.722 (4.16)  1.227 (2.45)  1.077 (2.79)
r21 at FF       key stream    122.41  0.695 (4.32)  0.737 (4.07)  1.168 (2.57)  1.062 (2.83)
r14 at TT       key stream    \-      1.459 (2.06)  0.840 (3.57)  2.019 (1.49)  1.080 (2.78)
r14 at FF       key stream    \-      1.209 (2.48)  0.857 (3.50)  1.823 (1.65)  1.064 (2.82)
r11 at TT       whole run     55.917  1.189 (2.52)  0.904 (3.32)  1.455 (2.06)  1.093 (2.75)
r11 at FF       whole run     59.328  1.268 (2.37)  0.960 (3.13)  1.316 (2.28)  1.145 (2.62)
==============  ============  ======  ============  ============  ============  ============

Power is in mW and the headroom factor is in brackets. The tile runs are on
r12b's and r19's databases, with the same figures
(``make power-run-atn_tile_ir_ff power-run-atn_tile_ir_tt``),
and both passed their power and IR checks with the worst point of each rail at
``hold4976`` on the east edge. The r21 unit runs are on r21's final database
and passed their power and IR checks; each tile counts at its own SS run's
11.58 mW there, so their power and drop mix corners and read low by the
tiles' extra power at TT and FF (2.07 and 6.66 mW a tile by the tile runs),
and their sums take the tile run of the same corner. The r14 unit runs (``make
power-run-atn_unit_ir_ff power-run-atn_unit_ir_tt``) are on r14's database,
and their sums take r12's tile run of the same corner; the FF run passed its
IR check, the TT run failed it on VDD (1.459% at ``u_tile0``'s pin node, over
the 1.4% share), and their power is not copied here. The r11 unit runs are on
r11's database, with each tile counted at its own SS run's 4.788 mW, so those
figures mix corners; their sums take the r08 tile run of the same corner.
The unit's worst VDD point at FF in r11 is a spine clock buffer
(``clkbuf_0_clk_core_spine1``), 9.76 mV.

Peak load against the rising-maximum run
-----------------------------------------

Sign-off can take its activity from any run of the bench (``[power]
workload``) over a window given as times or as FIGURE names. The rising-maximum
run (``rising``) prints no window, so its window is taken from the bench's
trace (``+trace``): keys 8 and 99 (counting from 0) are accepted in cycles 331
and 1059, that is at 367.2 and 1,176.0 ns. Each tile counts with its own run
over the same window (``macro_mw.atn_tile``). The comparison was made on the
r08 and r11 databases and again on the signed-off ones (r19's tile, r21's
unit) by ``make power-peak`` at commit d0fa142.

=========================  ===========  =======  ===================  =======  ===============
Run and window             Window (ns)  Tile mW  Unit's own cells mW  Unit mW  Unit pJ a cycle
=========================  ===========  =======  ===================  =======  ===============
workload, whole run (r11)  10,713.7     4.788    9.510                54.367   60.40
workload, key stream       2,693.0      11.701   16.463               116.646  129.59
rising, keys 8 to 99       808.8        3.561    7.742                42.801   47.55
workload, key stream, r21  2,693.0      11.576   14.895               114.079  126.74
rising, keys 8 to 99, r21  808.8        3.554    7.778                42.781   47.53
=========================  ===========  =======  ===================  =======  ===============

The unit's own cells are its clock, sequential and combinational groups. The
first three rows are on r08's and r11's netlists, the last two on the
signed-off ones. On the same netlists the workload's key stream draws 3.3
times the power of the rising run's key stream at the tile and 2.7 times at
the unit (r21: 3.26 and 2.67 times), so the rising run is not a heavier
load. The rising run's keys are mostly zero elements and
its rows hold one value each, which toggles little of the datapath. The other
ten bench runs were not measured.

Current
-------

ASAP7 states no current limit. Its technology LEF
(``asap7_tech_1x_201209.lef``) has no ``DCCURRENTDENSITY`` or
``ACCURRENTDENSITY`` on any layer or cut, nor does any other LEF of the
platform, and sign-off does not judge current density. The worst current of
one segment between two nodes of the solver, in mA, on either rail, is given
here as a figure only. A via segment is the whole array at one node. The
r21 column is the signed-off unit over the key stream with the centre-line
straps; the column before it is r11's layout over the key stream
(``unit_window``).

=====  =========  ==========  ==================  =========
Layer  Tile, r12  Unit, r11   Unit, key stream    Unit, r21
=====  =========  ==========  ==================  =========
M1     0.009      0.018       0.025               0.016
V1     0.013      0.020       0.020               0.015
M2     0.014      0.027       0.038               0.028
M3                0.007       0.008
V2     0.029      0.031       0.033               0.037
V3     0.029      0.028       0.039               0.037
M4                0.071       0.068               0.049
V4     0.029      0.052       0.059               0.037
M5     0.034      0.021       0.032               0.020
V5     0.068      0.071       0.091               0.049
M6     0.049      0.073       0.179               0.200
V6                0.213       0.514               0.501
M7                0.235       0.566               0.553
V7                0.144       0.352               0.343
M8                0.673       1.513               1.451
V8                0.171       0.394               0.380
M9                0.583       1.025               0.980
=====  =========  ==========  ==================  =========

Running the report
------------------

=============================  ================================================
Command                        What it does
=============================  ================================================
``make power-configs``         writes the four corner configurations from
                               ``signoff/atn_tile.toml`` and
                               ``signoff/atn_unit.toml``
``make power-corners``         runs ``signoff run CONFIG --only power,ir`` for
                               each corner configuration, each into its own
                               folder under ``POWER_OUT``
``make power-report``          draws the maps into ``doc/figures`` from
                               ``POWER_TILE`` and ``POWER_UNIT`` (the sign-off
                               folders), prints the drop, current and estimate
                               tables of those and of the corner runs, and the
                               power by group
``make power-peak``            runs the power check of both levels on the
                               rising run's window and prints its power beside
                               that of ``POWER_TILE`` and ``POWER_UNIT``,
                               which count the key stream
``make ir-map-broken``         feeds ``scripts/ir_map.py`` a cut, shortened,
                               emptied and garbled voltage file and a missing
                               current file, each of which must fail
=============================  ================================================

Set ``POWER_TILE_RUN`` and ``POWER_UNIT_RUN`` to the names of the runs, which
go into the map titles, and ``POWER_OUT`` to a folder of your own. The maps need
``python3-matplotlib`` for ``/usr/bin/python3``. A tile folder and a unit
folder must come from runs on the same tile and the same grid, because the sum
takes the tile's own drop from the one and its pins from the other.

For a single folder, run the scripts by hand. The r12 tile maps were drawn
so::

   python3 scripts/ir_map.py build/signoff/atn_tile --figures doc/figures --run r12
   python3 scripts/power_groups.py build/signoff/atn_tile build/power/atn_tile_ir_tt \
     build/power/atn_tile_ir_ff

With a unit folder, add ``--tile`` and the tile's folder to ``ir_map.py``.
It stops with a non-zero exit on a missing file, a line it cannot parse, a
file that ends inside a line, a voltage file with fewer instances than the
layout, or an empty map.

What was run
------------

The r12 figures and tile maps come from the tile's whole sign-off run (r12b,
SIGNOFF PASS) and its TT and FF runs of ``--only power,ir`` on the same
database; r19 built the tile again, and its sign-off folder and TT and FF runs
gave the same figures. ``make ir-map-broken`` was run on r12's folder, and
each broken case failed as it must. The unit's signed-off figures, maps, bump
map, power by group and current per layer are r21's: its whole sign-off run
(SIGNOFF PASS), its TT and FF runs of ``--only power,ir`` on the same final
database, and ``make power-report`` on those folders. The older unit figures
come from r11 (17.28 um grid), the ``unit_window`` and rising runs on r11's
database, and r14 (8.64 um grid without the centre-line straps). The other
ten bench runs were not measured for power.

Open points
-----------

* The unit's VDD figure at a tile includes 2.0 to 2.1 mV along the tile's M6
  strap from the pin node to the nearest landing (r21), so ``ir_sum.py``'s
  VDD sum counts that length twice (see Drop at the tile pins); the estimate
  at the landings is 0.502% for the unit and 1.062% for the sum.
* The unit's TT and FF runs count each tile at its SS power (11.58 mW), so
  their figures read low by the tiles' extra power at those corners.
* The SRAM counts 6.58 mW, 4 mW added to its Liberty power.
* Where in the unit's M7, M8 and M9 the drop builds up has not been
  analysed beyond the worst points and the maps.
