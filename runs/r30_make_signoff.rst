Run r30: make signoff from a clean clone
========================================

Run r30 built both levels from a clean clone with an empty build folder and
an empty HOME, at the flow's pinned thread counts, and ended with
``make signoff`` at commit d48bdbc. The RTL is that of commit 252101f.

It ran as two make calls in the same clone:

1. ``make -j2 tile-gds tile-views tile-views-signoff unit-route-first`` at
   commit 9ddd330, from the empty build folder: 8,420 s.
2. ``git pull`` to d48bdbc, then ``make -j2 signoff
   SIGNOFF_RUN_FLAGS=--record TILE_SIGNOFF_JOBS=4 UNIT_SIGNOFF_JOBS=12``:
   3,064 s. The commits between the two change the unit's finish stage's
   report (6706893), documents and ``runs/``. The stamps found every input
   of the stages up to the unit's first detailed route unchanged, so this
   call went on from the route stage and ran both levels' sign-off and the
   project's scripts.

The tile came out byte for byte as r28's (``final.odb`` and the sign-off
views' Liberty have the same MD5). The unit's synthesized netlist is the
same; its placement is not, as in every rebuild of the unit at 8 threads.

Stage times
-----------

=========================  ==========  ==========
Stage                      r30         threads
=========================  ==========  ==========
tile place                 139 s       4
tile global route          218 s       4
tile route                 2,171 s     6
unit place                 793 s       8
unit clock tree            91 s        8
unit global route          211 s       8
unit first route           4,488 s     12
unit route stage           818 s       12
unit change stage          847 s       12
unit finish                63 s        8
=========================  ==========  ==========

The unit's global route ended with no overflow, SS setup +9.3 ps and FF
hold +8.0 ps. The first route::

   unit: first route iteration 0 (optimization), 11165 violations, 00:14:35 elapsed, 02:34:52 CPU
   unit: first route iteration 1 (optimization), 1518 violations, 00:17:28 elapsed, 03:21:33 CPU
   unit: first route iteration 2 (optimization), 927 violations, 00:11:52 elapsed, 02:14:09 CPU
   unit: first route iteration 3 (optimization), 38 violations, 00:07:09 elapsed, 01:15:02 CPU
   unit: first route iteration 4 (guides tiles), 3 violations, 00:05:45 elapsed, 00:10:11 CPU
   unit: first route iteration 5 (guides tiles), 2 violations, 00:01:57 elapsed, 00:02:04 CPU
   unit: first route iteration 6 (guides tiles), 2 violations, 00:02:35 elapsed, 00:02:35 CPU
   unit: first route iteration 7 (stubborn tiles), 0 violations, 00:11:32 elapsed, 02:07:21 CPU

Route and change stages
-----------------------

The route stage took out the four global-route delay buffers of the tiles'
taps and put one buffer of 19.0 ps ahead of the registers' tree. Its setup
repair, with the core inputs' budgets at flat timing's reference, found 25
endpoints under its 10 ps margin, worked on a tenth of them (its
``-repair_tns 10``) and stopped at +1.1 ps on ``prob_data[62]`` at that
reference (RSZ-0062). Hold repair then ran to 10 ps at FF::

   10_route_clock: slow setup worst slack 6.1 ps, TNS 0.0 ps, hold worst slack 19.1 ps
   10_route_repaired: slow setup worst slack 6.1 ps, TNS 0.0 ps, hold worst slack 28.5 ps
   10_route_repaired: fast setup worst slack 253.3 ps, TNS 0.0 ps, hold worst slack 10.0 ps
   unit: 774 cells added, resized or moved, 1462 nets to route again
   unit: second detailed route took 664 s

The change stage::

   11_eco_input: slow setup worst slack 6.1 ps, TNS 0.0 ps, hold worst slack 28.1 ps
   11_eco_input: fast setup worst slack 240.2 ps, TNS 0.0 ps, hold worst slack -9.2 ps
   11_eco_repaired: slow setup worst slack 48.3 ps, TNS 0.0 ps, hold worst slack 28.1 ps
   11_eco_repaired: fast setup worst slack 240.2 ps, TNS 0.0 ps, hold worst slack 10.0 ps
   unit: 2064 cells added, resized or moved, 3272 nets to route again
   unit: change stage's detailed route took 610 s
   final: slow setup worst slack 50.4 ps, TNS 0.0 ps, hold worst slack 27.9 ps
   final: fast setup worst slack 239.9 ps, TNS 0.0 ps, hold worst slack 9.6 ps

Unlike r28 and r29, the change stage's route cost no setup here (+48.3 ps
repaired, +50.4 ps routed). The database held 2,265 hold buffers after the
route stage and 4,201 at the end, in 36,877 cells.

Sign-off
--------

Both runs recorded their figures to ``runs/signoff.csv``. The lock check
had nothing to compare in the clone, which has no lock beside it; it passes
in the project's own checkout.

Tile::

   figures: ... cell_area_um2=5772.3 wire_length_um=1.5687e+05 power_mw=11.499
            setup_slack_ns=0.11416 hold_slack_ns=0.014294 ...
   SIGNOFF PASS atn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Unit::

   PASS  slack        39 of 39 items passed, 85 s
   PASS  clocks       16 of 16 items passed, 208 s
   PASS  drc          3 of 3 items passed, 852 s
   figures: ... cell_area_um2=5675.6 wire_length_um=3.8754e+05 power_mw=113.65
            setup_slack_ns=0.050438 hold_slack_ns=0.009579 ...
   SIGNOFF PASS atn_unit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The unit's worst setup path is ``u_collector/read_ptr_q[0]`` into
``prob_data[2]`` (+50.4 ps at SS), and its worst hold path
``u_reg_file/g_inv_freq[27].program_q[23]`` into ``copy_n_q[23]`` at FF
(+9.6 ps). The clock pins' worst slew at TT is 59.4 ps against the limit of
60 ps, on a register of the SRAM's leaf (r29: 56.6 ps). Mutants: 30 of 30
and 19 of 20.

Project scripts
---------------

``signoff-scripts`` ran at the end of ``make signoff``::

   flat_timing: func slow setup worst slack 35.2 ps, TNS 0.0 ps
   flat_timing: func fast hold worst slack 6.3 ps, TNS 0.0 ps
   flat_timing: shift fast hold worst slack 6.3 ps, TNS 0.0 ps
   flat-timing: PASS
   signoff-scripts: FAIL: clock-report

So ``make signoff`` ended with an error, on the open clock target alone.
Flat hold's worst path is ``u_broadcast/g_row[2].u_row/cos_n_q[28]`` into
``u_tile6/bc_cos_q[28]``, a tile input. The scan flush (4 and 44 chains),
``reset-x-test``, ``latency-test``, ``vt-share`` (0% SLVT on 44,245 and
36,868 logic cells), ``ir-sum`` (VDD 1.387% and 1.734%, VSS 1.179% and
1.473%; unit 0.867%) and both floorplan checks passed. ``clock-report``::

   slow   hold     16259     1090     38.3      6.5   u_reg_file/g_inv_freq[28].program_q[1]$_DFF_P_/QN -> u_reg_file/read_data[1]$_DFFE_PP_/D
   Hold buffers by the endpoint that they serve (4201 in all)
     tile input                     2855

``bist-fault-gate``, which ``make signoff`` leaves out, ran afterwards in
the same clone on the final netlist of the unit: its six BIST runs passed.

.. image:: r30_unit_routed.png
