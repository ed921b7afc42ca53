Run r28: the register bridge change, and a rebuild of both levels
=================================================================

Run r28 rebuilt the tile and the unit from an empty build folder at commit
afa369c, at the flow's pinned thread counts. The unit's RTL differs from
r27's by commit 252101f, which changes the register bridge. The unit's
views leave out the port loads from the same commit on.

The register bridge
-------------------

A register reset cleared the bridge's request to the core. An access that
waited in the core was therefore dropped: a POS_HI write or POS_READ read
held off while the memory BIST ran, or a working register write held in a
block's copy window. The core captures an access only when it accepts it,
so once the request fell before that, nothing was left. The bench's run
``test=bist`` ends with such a case, and it failed on the old bridge::

   FAIL  bench        15 of 16 items passed, 40 s
           fail run/test=bist: BENCH FAIL: bist with 2 errors, after: ERROR 91683.700 ns,
           cycle 82524: register 0x2b read 0x00000000, expected 0x5a5a5a5b

The bridge now keeps its request up through a register reset while the core
is out of reset, as the register domain sees it, and clears it when the
core's acknowledge returns. The kept access raises no ``reg_ack`` and
returns no read data. At power-up the request is cleared once the core's
reset state has crossed, which sets the power-up order given in the
interface, section Resets. The same checks on the new RTL::

   PASS  bench        16 of 16 items passed, 37 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  mutants      2 of 2 items passed, 552 s

Mutants: 30 of 30 over all modules and 19 of 20 in control logic. The run
``test=bist`` now also catches the bridge's load condition for the held
access fields stuck at 1, which survived in r21 and r26. The four-state
reset check and its broken variant (``reset-x-test``, ``reset-x-broken``)
and ``latency-test`` pass on the new RTL.

Tile
----

The tile's RTL and flow are those of r27's second build. The rebuild
repeated it: 44,245 cells with 1,881 hold buffers, route 2,412 s on 6
threads with no violation left. Its sign-off run, recorded to
``runs/signoff.csv``::

   figures: ... cell_area_um2=5772.3 wire_length_um=1.5687e+05 power_mw=11.499
            setup_slack_ns=0.11416 hold_slack_ns=0.014294 ...
   SIGNOFF PASS atn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Unit
----

The unit ran from synthesis to GDS at commit afa369c with no restart and no
manual step. Stage times, on a machine about 1.3 times slower than r26's
for placement:

=================  ==========  ==========  ==========
Stage              r26         r28         threads
=================  ==========  ==========  ==========
placement          872 s       1,153 s     8
clock tree         130 s       208 s       8
global route       295 s       468 s       8
first route        6,512 s     4,921 s     12
route stage        4,781 s     716 s       12
change stage       769 s       726 s       12
=================  ==========  ==========  ==========

In r26 the route stage held both detailed routes; from r27 on the first is a
stage of its own. The clock tree stage's order cut the links across clock
nets from 5,766 to 1,229, as in r27. The database held 1,930 hold buffers
after global routing (r27: 2,702) and 4,017 at the end (r26: 8,332), in
36,676 cells (r26: 40,839). Global routing ended with no overflow, SS setup
+8.0 ps and FF hold +9.9 ps.

The first route converged faster than r27's, and the late iterations that
took 74 minutes in r26 took 11 minutes here::

   unit: first route iteration 0 (optimization), 11753 violations, 00:19:25 elapsed
   unit: first route iteration 1 (optimization), 1538 violations, 00:27:01 elapsed
   unit: first route iteration 2 (optimization), 986 violations, 00:15:20 elapsed
   unit: first route iteration 3 (optimization), 28 violations, 00:06:31 elapsed
   unit: first route iteration 4 (guides tiles), 2 violations, 00:03:51 elapsed
   unit: first route iteration 5 (guides tiles), 2 violations, 00:03:07 elapsed
   unit: first route iteration 6 (stubborn tiles), 0 violations, 00:04:16 elapsed

After iteration 2, 482 of the 986 markers lay west of the SRAM, at x 100 to
124 um along its height (y 239.8 to 406.4 um), as in r27. The two left after iteration
4 were one gated clock net's own spacing (M4 and V4 at 106.3, 268.7 um,
clknet_0 of u_reg_file's g_inv_freq[5] program clock). The route stage's
repair touched 979 cells, and its second route took 606 s for 1,829 nets.

First sign-off run
~~~~~~~~~~~~~~~~~~

The unit's sign-off run (``-j 10 --record``) failed one check::

   FAIL  clocks       14 of 16 items passed, 240 s
           fail slew/func/TT: 69.003 ps (at most 60), u_broadcast/g_row[0].u_row/control_q[9]$_DFF_P_/CLK; 3 of 7375 pins over
   PASS  gatesim      24 of 24 items passed, 427 s
   figures: ... cell_area_um2=5660.6 wire_length_um=3.8732e+05 power_mw=113.62
            setup_slack_ns=0.011506 hold_slack_ns=0.009498 ...
   SIGNOFF FAIL atn_unit (not signed off): 28 passed; failed: clocks

The clock tree stage hangs the SRAM on the leaf of the register nearest its
clock pin. That leaf, a BUFx8, drove eight registers and the SRAM, and its
net runs past the SRAM's pin to the registers beyond. Timed again on the
final database and SPEF at TT, the worst pin read 61.4 ps with a BUFx12,
57.1 ps with a BUFx16f and 55.6 ps with a BUFx24.

Flat timing on the same outputs failed twice::

   flat_timing: func slow setup worst slack -20.5 ps, TNS -383.7 ps
   flat_timing: func fast hold worst slack -1.3 ps, TNS -1.3 ps

The setup miss is prob_ready into the collector's prob_data[26]. The unit's
own sign-off timed that path at +11.5 ps. Flat timing counts the port
budget from 503.5 ps, the mean over every register with the tiles', and
the unit from its own 471.5 ps. The change stage had repaired only three of
the 35 endpoints under its 30 ps margin, because it repaired a tenth of
them a pass. A hold buffer on the path adds 22.5 ps. The hold miss is
tile7's bc_sin[21], which the change stage had repaired to +10.0 ps on the
tiles' derated views.

The scan flush traced 43 of the 44 chains. Chain 32's head reaches the
core reset synchronizer's flop through nine cells, since hold repair put
buffers on both sides of its scan mux, and the tracer stopped at a depth of
eight. The chain, traced by hand, is whole. With the bound at 32 the flush
passed on all 44 chains of that database, and ``scan-flush-broken`` still
caught its cut chain.

Commit 092e0ee changes the change stage: a BUFx24 drives the SRAM's clock
leaf, setup is repaired to 40 ps on every endpoint under it, and hold is
repaired with the tiles' check arcs derated by 1.15 instead of 1.06. Its
first run stopped in ``repair_design`` with EST-0104 (inconsistent
parasitics state) after the swap over the read SPEF; commit 56ab1c2 swaps
with ``replace_cell`` and reads the wires again before the repair. The
stage was then run again from the route stage's database.

Second change stage
~~~~~~~~~~~~~~~~~~~

The change stage at commit 56ab1c2 repaired all 50 endpoints under 40 ps
(to +36.9 ps on the route stage's extraction), put 1,964 hold buffers in,
and routed 3,560 nets clean in 637 s. The final report read SS setup
+10.8 ps (read_ptr_q[0] into prob_data[33]) and FF hold +9.0 ps. The unit's
sign-off run (``-j 12 --record``) passed::

   PASS  clocks       16 of 16 items passed, 251 s
   PASS  gatesim      24 of 24 items passed, 283 s
   PASS  drc          3 of 3 items passed, 952 s
   figures: ... cell_area_um2=5733.4 wire_length_um=3.8844e+05 power_mw=113.83
            setup_slack_ns=0.010773 hold_slack_ns=0.00916 ...
   SIGNOFF PASS atn_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's scripts on the same outputs:

* flat timing: hold passed (+8.3 ps at FF, func and shift), setup failed
  at SS by 12.6 ps on prob_ready into prob_data[62];
* ``ir-sum`` passed: VDD 1.387% at peak load and 1.734% at 1.25 times,
  VSS 1.179% and 1.473%;
* the scan flush passed on all 44 chains, ``vt-share`` passed (0% SLVT);
* ``check_floorplan_unit`` failed once: test_scan_in[13] reaches
  u_tile3/test_scan_in[1] through eight hold buffers, one past its bound.
  The path was traced by hand and is whole. With the bound at 32 (commit
  180991f) the check passed;
* ``clock-report`` failed: 1,010 of 16,259 paths over 25 ps at SS, worst
  39.9 ps (r26: 792, worst 44.4 ps). The database held 4,952 hold buffers,
  3,483 of them on tile inputs, from the stronger derate.

Third change stage
~~~~~~~~~~~~~~~~~~

Commit 283eaab times the core inputs' max budgets 32 ps later during the
change stage's setup repair, the difference between flat timing's
reference and the unit's, and puts the SDC's values back before the stage
reports and routes. The repair took 73 endpoints under 40 ps on the
shifted budgets (16 buffers, 58 cells upsized, among them prob_ready's
input buffer and hold buffer) and stopped at +26.9 ps on the SDC's; the
stage routed 3,594 nets clean in 559 s. The final report read SS setup
+9.4 ps and FF hold +6.2 ps. Sign-off, recorded to ``runs/signoff.csv``::

   PASS  clocks       16 of 16 items passed, 211 s
   PASS  gatesim      24 of 24 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1010 s
   figures: ... cell_area_um2=5736.2 wire_length_um=3.8864e+05 power_mw=113.83
            setup_slack_ns=0.009366 hold_slack_ns=0.009161 ...
   SIGNOFF PASS atn_unit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===========  ===========  ===========
Change stage                           afa369c      56ab1c2      283eaab
=====================================  ===========  ===========  ===========
unit sign-off                          FAIL clocks  PASS         PASS
unit setup, SS                         +11.5 ps     +10.8 ps     +9.4 ps
unit hold                              +9.5 ps      +9.2 ps      +9.2 ps
flat setup, SS (prob_ready)            -20.5 ps     -12.6 ps     -2.7 ps
flat hold, FF (tile input)             -1.3 ps      +8.3 ps      +8.6 ps
hold buffers (database)                4,017        4,952        4,940
clock-report, paths over 25 ps         not run      1,010        912
=====================================  ===========  ===========  ===========

On the third run's outputs the scan flush passed on all 44 chains, both
floorplan checks and ``vt-share`` passed (0% SLVT, 37,664 unit cells), and
``ir-sum`` passed (VDD 1.387% at peak load and 1.734% at 1.25 times, VSS
1.179% and 1.473%; the unit's own worst 0.892%). ``clock-report`` failed:
912 of 16,261 paths over 25 ps at SS, worst 39.9 ps, with 4,940 hold
buffers, 3,483 of them on tile inputs. Flat timing failed setup only::

   flat_timing: func slow setup worst slack -2.7 ps, TNS -10.5 ps
   flat_timing: func fast hold worst slack 8.6 ps, TNS 0.0 ps
   flat_timing: shift slow setup worst slack 294.3 ps, TNS 0.0 ps
   flat_timing: shift fast hold worst slack 8.6 ps, TNS 0.0 ps

The five failing paths all start at prob_ready and end in the collector's
prob_data register. The path still carries the route stage's hold buffer,
now a BUFx6f of 20.2 ps, and the change stage's route took about 17 ps off
the setup that its repair had reached.

What was not run
----------------

``make signoff`` did not run as one command: the stages ran as make targets,
and the change stage three times with the commits above in between. The
release runs were not run on r28's outputs, and the unit's TT and FF power
runs were not repeated. The memory BIST's six runs (``bist-fault-gate``)
passed on the third run's final netlist, with the tiles in RTL.
