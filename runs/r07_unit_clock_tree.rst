Run r07: unit clock tree on the routed tile's views
==================================================

The unit was synthesized and placed again after two changes: the asynchronous
inputs ``rst_core_n``, ``rst_reg_n`` and ``test_bist_start`` now take a plain
``-clock`` reference in both SDCs, and the scan-enable inverter at a chain
head has a name of its own, apart from its net. The tree was then built on the
routed tile's views (``flow/unit/cts.tcl``, 8 threads).

::

   unit: detailed placement worst slack 34.8 ps, TNS 0.0 ps
   unit: tile tree 234.98235 ps, shortest clock-to-output arc 342.60031 ps at the slow corner
   8_cts_built: slow setup worst slack -458.4 ps, TNS -21165.2 ps, hold worst slack -488.2 ps
   unit: hold repair stopped: RSZ-0060
   8_cts: slow setup worst slack -15.0 ps, TNS -328.8 ps, hold worst slack -50.4 ps
   8_cts: fast setup worst slack 250.2 ps, TNS 0.0 ps, hold worst slack -41.8 ps
   9_groute: slow setup worst slack -28.1 ps, TNS -764.1 ps, hold worst slack -65.7 ps
   9_groute: fast setup worst slack 232.0 ps, TNS 0.0 ps, hold worst slack -54.3 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - r05, 9_groute
     - -309.5
     - -81.6
     - -100.0
   * - r07, 8_cts
     - -15.0
     - -50.4
     - -41.8
   * - r07, 9_groute
     - -28.1
     - -65.7
     - -54.3

The reset paths no longer bind. Hold repair still stops at its buffer cap, so
the cause of the remaining hold misses has to be read from the paths before
the next run. The unit has not been routed in detail, and its finish, GDS and
whole sign-off have not run.
