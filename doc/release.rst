Nettle-ATN release 1.0
======================

Release 1.0 of Nettle-ATN is the commit tagged ``v1.0``. It differs from the
commits at which its release runs ran only in run records, documents and one
make target of the project's own (``bist-fault-gate``, commit d0fa142); the
flow, constraints, RTL and sign-off configurations are the same.

What is signed off
------------------

=========  ==================================================  ===========  =================
Level      Run                                                 Commit       Verdict
=========  ==================================================  ===========  =================
atn_tile   whole sign-off run r12; rebuilt from an empty       0d7fa15,     SIGNOFF PASS
           build folder in r19 with the same figures           9460006
atn_unit   whole sign-off run r21 (``--record``)               09c983d      SIGNOFF PASS
atn_tile   release run r22 (``--release``)                     9ffc308      SIGNOFF PASS
atn_unit   release run r22 (``--release``)                     e1d97d6      SIGNOFF PASS
=========  ==================================================  ===========  =================

``signoff/pending`` holds no row of the command's checks; its one row, under
the project's own key ``clock-report``, is the open clock target below. The
release runs compare their figures with
``runs/signoff.csv``, which the recorded runs wrote (the tile's in r12, the
unit's in r21). The runs and their tool lines are in
``runs/r21_unit_change.rst`` and ``runs/r22_release.rst``.

Figures
-------

================================  =========================  ========================  =====
Quantity                          Limit                      Measured                  Run
================================  =========================  ========================  =====
clock                             1111 ps (900 MHz)          met at both levels        r22
tile setup / hold slack           0                          +112.7 ps / +15.4 ps      r22
unit setup / hold slack           0                          +38.4 ps / +8.6 ps        r22
flat setup / hold, both levels    0                          +25.8 ps / +4.5 ps        r21
unit slew at SS                   0.32 ns                    0.285 ns worst            r21
power, unit with eight tiles      none                       114.08 mW (SS, workload)  r22
IR drop, tile / unit              1.0% / 1.4%                0.603% / 0.821%           r22
IR drop, sum at peak load         2.4%                       1.381% (VDD)              r21
IR drop, sum at 1.25 times        3.0%                       1.727% (VDD)              r21
key interval                      8.0 cycles                 8.0                       r22
die area, tile / unit             9,450 / 99,650 um2         9,447.8 / 99,643.2 um2    r22
SLVT share                        35% of cells               0% at both levels         r21
================================  =========================  ========================  =====

The project's own checks on the final outputs (r21): flat timing, ``ir-sum``,
the scan flush of all 44 chains of both final databases, ``vt-share``, both
floorplan checks, ``latency-test`` (11 and 14 cycles), ``reset-x-test`` and
the memory BIST with its planted faults on the unit's final netlist
(``bist-fault-gate``) pass. ``clock-report`` fails its 25 ps budget (below).

Hand-off
--------

``make handoff`` writes ``build/handoff``: per level the GDS, LEF, Liberty at
SS, TT and FF, netlist, the sign-off run's SPEF at each corner, the SDC of
each mode and the scan chain table, and the unit's bump map, with
``MANIFEST.json`` naming the commit and the run of each file (25 files, at
commit 7aba68d). ``doc/integration.rst`` is the integration note and
``doc/power_grid.rst`` the grid report.

What is open
------------

- Launch and capture clocks within 25 ps on every register path at SS:
  1,592 of 16,245 paths are over, worst 50.7 ps (r21).
- The release's databases were built stage by stage from empty build
  folders (the tile in r19, the unit in r20 and r21), so this release is
  not signed off by one whole run. ``make signoff`` later ran end to end
  from a clean clone of commit 208988c (r26, ``runs/r26_make_signoff.rst``)
  with SIGNOFF PASS at both levels; r26's outputs are not part of this
  release.
- The unit's route stage reads the tiles' views at nominal delay; only the
  change stage derates their check arcs (``doc/design_review.rst``, row 26).
- Stuck-at fault coverage is not measured.
- ``ROWS_PER_TILE`` is 1: eight query rows and one score a cycle, against the
  requirements' sixteen rows and two scores a cycle (``doc/integration.rst``,
  Open items and limits).
- Surviving mutants, each with its reason, are listed in the README.

How to rebuild
--------------

::

   make signoff      # both levels to GDS, signoff run at each level, the project's scripts
   make handoff      # build/handoff with MANIFEST.json
   signoff run signoff/atn_tile.toml --release --out build/signoff/atn_tile.release
   signoff run signoff/atn_unit.toml --release --out build/signoff/atn_unit.release

The flow pins its thread counts (tile 4, its route 6; unit 8, its route and
change stages 12). On 15 cores the stage times were: tile floorplan to
finish about 51 minutes, route 2,456 s of it (r19, synthesis aside); unit place 809 s, clock tree 124 s, global route 184 s, route
9,118 s (r20), change stage 4,041 s and finish 61 s (r21); the unit's
sign-off run about 22 minutes on 10 jobs (r21). The tools that the project
needs are listed in the README.
