Run r06: routed tile and its first whole sign-off
=================================================

The tile was taken from the clock tree of run r04 through detailed route,
finish and GDS (``make tile-gds tile-views``, detailed route on 8 threads).
The views for the unit were written from the routed database and its
extracted parasitics, one corner a session, from an SDC without
``set_driving_cell``.

The router finished with no violation in 48 minutes, and no signal shape lies
on the 507 reserved M6 tracks::

   [INFO DRT-0267] cpu time = 05:48:15, elapsed time = 00:48:33, memory = 10979.27 (MB), peak = 12995.73 (MB)
   route: 0 violations left
   route: 507 reserved M6 tracks, 0 signal shapes on them
   finish: 43945 cells, 5747.7 um2, 61.2% of the core
   final: slow setup worst slack 125.6 ps, TNS 0.0 ps, hold worst slack -0.5 ps
   final: fast setup worst slack 406.0 ps, TNS 0.0 ps, hold worst slack 0.5 ps

``signoff run signoff/atn_tile.toml --record`` then ran every check. The
verdict was FAIL on ``slack`` alone::

   FAIL  slack        28 of 30 items passed, 185 s
           fail hold/func/SS: -0.000325 ns (at least 0), test_scan_in[0] to u_rotate/g_lane[1].x_sin_q[14]$_DFF_P_/SI
           fail hold/shift/SS: -0.000325 ns (at least 0), test_scan_in[0] to u_rotate/g_lane[1].x_sin_q[14]$_DFF_P_/SI
   PASS  power        3 of 3 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 1393 s
   SIGNOFF FAIL atn_tile (not signed off): 25 passed; failed: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (r04)
     - Routed (r06)
   * - SS setup slack (ps)
     - +95.0
     - +125.6
   * - SS hold slack (ps)
     - +22.2
     - -0.3
   * - FF hold slack (ps)
     - +6.1
     - +0.5
   * - Power at SS (mW)
     - \-
     - 4.68
   * - DRC violations after detailed route
     - \-
     - 0

An earlier whole run failed ``gatesim`` in ``test=regs``, because the bench
expected POS_HI and POS_READ to read zero after reset, while they read the
position table, which no reset clears. The specification now says so and the
bench reads those two registers only after writing an entry. The run above
includes that change.

A hold ECO on the routed tile was tried. ``repair_timing -hold`` inserted 31
buffers and 148 nets were marked for routing again, but the incremental
detailed route showed 399,400 violations at 30% of its first pass and was
stopped. The ECO is not part of the flow, and the 0.3 ps hold miss stays in
``signoff/pending``.

.. image:: r06_tile_routed.png
