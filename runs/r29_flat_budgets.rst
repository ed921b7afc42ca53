Run r29: the unit's port budgets on the extraction, and flat budgets in the route stage
=======================================================================================

Run r29 ran the unit's route stage, change stage, finish, GDS and views
again at commit 9ddd330, in r28's build folder. The tile and the unit's
stages up to the first detailed route are r28's: their inputs did not
change, and the stamps, which hash the inputs' content, left them alone.
The RTL is that of commit 252101f.

What r28 left open
------------------

Flat timing missed setup by 2.7 ps at SS on ``prob_ready`` into the
collector's ``prob_data[11]``. The probe ``runs/r29_reference_probe.tcl``
reads a final database and its SPEF in the flow's two-corner session, as
the unit's stages do, and times the path with the SDC as read before the
SPEF and then with the SDC read again. On r28's final database and SPEF::

   probe: SDC read before the SPEF: prob_ready worst setup 44.0 ps into u_collector/prob_data[11]$_DFFE_PP_/D; worst setup 9.4 ps, worst hold 6.2 ps
   probe: reference then u_collector/g_record[3].token_q[0]$_DFF_P_/CLK, 456.6 ps at SS
   probe: SDC read again after the SPEF: prob_ready worst setup 31.1 ps into u_collector/prob_data[11]$_DFFE_PP_/D; worst setup 9.4 ps, worst hold 9.2 ps
   probe: reference now g_lane[3].u_lane/quadrant_q[1]$_DFF_P_/CLK, 469.6 ps at SS

The SDC chose its reference register, the one whose clock arrival is
nearest the mean (``at_mean_arrival``), on the tree without wires. Once the
extraction is loaded, that register comes 13.0 ps before the one nearest
the mean. Sign-off, one corner at a time, referred the SS budgets to
``u_reg_file/g_inv_freq[29].program_q[12]`` (r28's ``effective.sdc``),
471.8 ps at SS in the same two-corner session. So every stage of the
unit's flow timed the core inputs against a reference 13 ps early: 13 ps
more setup and 3 ps less hold than sign-off. Read again after the
extraction, the session gave sign-off's +9.4 ps setup and +9.2 ps hold.
Flat timing counted from 503.4 ps, the mean over every register with the
tiles', 31.6 ps after sign-off's reference, and missed that path by
2.7 ps. A hold buffer of the route stage, ``u_collector/hold8759``
(20.2 ps), sat on it.

What changed
------------

Commit 9ddd330 adds ``flow/unit/budgets.tcl``:

- ``unit_extracted_budgets`` reads the SDC again once the extraction is
  loaded. The route stage calls it after each of its two SPEF reads and the
  change stage after each of its two.
- ``unit_flat_budgets 1`` moves the max input delays of the key and query
  inputs and of ``prob_ready`` 32 ps later, and ``unit_flat_budgets 0``
  puts the SDC's back. The route stage now repairs setup and hold inside
  that pair, as the change stage did from 283eaab on. Hold repair's setup
  margin of 30 ps then counts those inputs' setup at flat timing's
  reference.

Commit 6706893 does the same read in the finish stage, whose report had
given FF hold -3.2 ps on ``key_data[27]`` into ``u_input/s0_data_q[27]``
with the old reference. Run again on r29's change stage database, the
finish stage wrote the same ``final.odb`` and ``final.def`` (same MD5) and
a SPEF that differs only in its date line, and reported::

   final: slow setup worst slack 8.6 ps, TNS 0.0 ps, hold worst slack 28.6 ps
   final: fast setup worst slack 222.7 ps, TNS 0.0 ps, hold worst slack 9.1 ps

Route stage
-----------

784 s on 12 threads. The first route's extraction read SS setup -19.2 ps
and FF hold -47.7 ps. The tiles' clock balance took out eight delay buffers
and added none ahead of the registers' tree; the taps then came 5.8 to
8.9 ps before the registers. Repair::

   unit: core input max budgets moved 32 ps later, to flat timing's reference
   unit: core input max budgets back at the SDC's
   10_route_repaired: slow setup worst slack 12.8 ps, TNS 0.0 ps, hold worst slack 23.1 ps
   10_route_repaired: fast setup worst slack 237.7 ps, TNS 0.0 ps, hold worst slack 10.0 ps
   unit: 894 cells added, resized or moved, 1664 nets to route again
   unit: second detailed route took 650 s

The second route ended with no violation after four iterations (2,535, 79,
63, 0). The database then held 2,753 hold buffers in 35,346 cells.

Change stage
------------

870 s on 12 threads, with no restart::

   11_eco_input: slow setup worst slack -13.6 ps, TNS -45.2 ps, hold worst slack 20.2 ps
   11_eco_input: fast setup worst slack 221.9 ps, TNS 0.0 ps, hold worst slack -9.9 ps
   unit: SRAM clock leaf clkbuf_leaf_156_clk_core_regs from BUFx8_ASAP7_75t_L to BUFx24_ASAP7_75t_L
   11_eco_repaired: slow setup worst slack 42.3 ps, TNS 0.0 ps, hold worst slack 28.6 ps
   11_eco_repaired: fast setup worst slack 221.9 ps, TNS 0.0 ps, hold worst slack 10.1 ps
   unit: 2199 cells added, resized or moved, 3486 nets to route again
   unit: change stage's detailed route took 705 s
   unit: 0 violations left

As in r28, the second route took setup from +12.8 ps to -13.6 ps, and the
change stage's repair to +42.3 ps ended at +8.6 ps after its route.

Sign-off
--------

The unit's sign-off run (``-j 9``, not recorded to ``runs/signoff.csv``)
on the final outputs::

   PASS  slack        39 of 39 items passed, 150 s
   PASS  clocks       16 of 16 items passed, 343 s
   PASS  drc          3 of 3 items passed, 1170 s
   figures: ... cell_area_um2=5723.5 wire_length_um=3.8797e+05 power_mw=113.8
            setup_slack_ns=0.008627 hold_slack_ns=0.009124 ...
   SIGNOFF PASS atn_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst setup path is ``u_collector/read_ptr_q[0]`` into
``prob_data[33]`` (+8.6 ps), and the worst hold path
``u_reg_file/g_inv_freq[20].program_q[16]`` into ``copy_n_q[16]`` at FF
(+9.1 ps).

Flat timing and the project's scripts
-------------------------------------

Flat timing on both levels' final netlists and sign-off SPEFs passed::

   flat_timing: func slow setup worst slack 8.6 ps, TNS 0.0 ps
   flat_timing: func fast hold worst slack 8.4 ps, TNS 0.0 ps
   flat_timing: shift slow hold worst slack 30.0 ps, TNS 0.0 ps
   flat_timing: shift fast hold worst slack 8.4 ps, TNS 0.0 ps
   flat-timing: PASS

Its worst setup path is the unit's own (``read_ptr_q[0]`` into
``prob_data[33]``); ``prob_ready`` into ``prob_data[57]`` meets by
11.7 ps (r28: -2.7 ps into ``prob_data[11]``). Flat timing's reference
was 503.1 ps at SS (r28: 503.4 ps).

The scan flush on both final databases (4 and 44 chains), ``reset-x-test``,
``latency-test``, ``vt-share`` (0% SLVT on 44,245 and 37,509 logic cells),
``ir-sum`` (VDD 1.387% and 1.734%, VSS 1.179% and 1.473%; unit 0.891%),
both floorplan checks and ``bist-fault-gate`` passed. ``clock-report``
failed on its open target::

   slow   hold     16259     1030     40.6      5.9   u_reg_file/g_inv_freq[1].copy_n_q[2]$_DFF_P_/QN -> g_lane[1].u_lane/freq_q[2]$_DFF_P_/D
   Hold buffers by the endpoint that they serve (4807 in all)
     tile input                     3427

r28 had 912 paths over, worst 39.9 ps, and 4,940 hold buffers, 3,483 of
them on tile inputs. The final database holds 37,518 cells.

.. image:: r29_unit_routed.png
