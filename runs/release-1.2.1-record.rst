Release 1.2.1 run record
========================

Written by scripts/recovery_record.py at the end of make signoff, from the logs and reports of the run in ``build`` on commit 20be1448b2c13ec5f163dae5c53e555d7ec5974b, with uncommitted changes in 1 file.

The run PASSES: every sign-off passed, no worst slack fell, and every goal and exception list holds.

Sign-off, ofe_tile
------------------

::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 54 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  bench        9 of 9 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  grid         7 of 7 items passed, 196 s
   PASS  equiv        5 of 5 items passed, 208 s
   PASS  crossings    2 of 2 items passed, 234 s
   PASS  electrical   13 of 13 items passed, 396 s
   PASS  parasitics   3 of 3 items passed, 397 s
   PASS  slack        30 of 30 items passed, 400 s
   PASS  corners      11 of 11 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 410 s
   PASS  routing      6 of 6 items passed, 773 s
   PASS  gatesim      12 of 12 items passed, 926 s
   PASS  mutants      2 of 2 items passed, 967 s
   PASS  drc          3 of 3 items passed, 1001 s
   PASS  power        3 of 3 items passed, 1064 s
   PASS  rtl          6 of 6 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1184 s
   PASS  exceptions   3 of 3 items passed, 1841 s
   PASS  clocks       10 of 10 items passed, 1842 s
   PASS  constrained  19 of 19 items passed, 1842 s
   PASS  sdc          20 of 20 items passed, 1845 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off, ofe_top_eco
---------------------

::

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 153 s
   PASS  design       14 of 14 items passed, 155 s
   PASS  structure    7 of 7 items passed, 180 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 600 s
   PASS  equiv        6 of 6 items passed, 649 s
   PASS  placement    4 of 4 items passed, 1082 s
   PASS  frozen       10 of 10 items passed, 1142 s
   PASS  grid         7 of 7 items passed, 1665 s
   PASS  bench        14 of 14 items passed, 1683 s
   PASS  coverage     3 of 3 items passed, 1733 s
   PASS  gatesim      20 of 20 items passed, 1901 s
   PASS  parasitics   3 of 3 items passed, 1976 s
   PASS  electrical   13 of 13 items passed, 1977 s
   PASS  slack        36 of 36 items passed, 1999 s
   PASS  corners      11 of 11 items passed, 1999 s
   PASS  macros       15 of 15 items passed, 2002 s
   PASS  power        4 of 4 items passed, 2304 s
   PASS  rtl          7 of 7 items passed, 2321 s
   PASS  mutants      2 of 2 items passed, 2431 s
   PASS  exceptions   3 of 3 items passed, 2549 s
   PASS  clocks       16 of 16 items passed, 2551 s
   PASS  constrained  19 of 19 items passed, 2551 s
   PASS  sdc          21 of 21 items passed, 2551 s
   PASS  lvs          7 of 7 items passed, 2919 s
   PASS  ir           2 of 2 items passed, 3073 s
   PASS  routing      6 of 6 items passed, 3336 s
   PASS  drc          3 of 3 items passed, 5083 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_top_eco: 31 passed; not applicable: antenna, faults, record

Sign-off, ofe_tile_recovery
---------------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 79 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  size         2 of 2 items passed, 134 s
   PASS  structure    6 of 6 items passed, 165 s
   PASS  bench        9 of 9 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  grid         7 of 7 items passed, 269 s
   PASS  crossings    2 of 2 items passed, 468 s
   PASS  equiv        5 of 5 items passed, 563 s
   PASS  frozen       8 of 8 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 776 s
   PASS  electrical   13 of 13 items passed, 785 s
   PASS  parasitics   3 of 3 items passed, 786 s
   PASS  slack        30 of 30 items passed, 792 s
   PASS  corners      11 of 11 items passed, 793 s
   PASS  rtl          6 of 6 items passed, 1427 s
   PASS  routing      6 of 6 items passed, 1483 s
   PASS  gatesim      12 of 12 items passed, 1485 s
   PASS  power        3 of 3 items passed, 1509 s
   PASS  mutants      2 of 2 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 1591 s
   PASS  ir           2 of 2 items passed, 1632 s
   PASS  exceptions   3 of 3 items passed, 2452 s
   PASS  clocks       10 of 10 items passed, 2453 s
   PASS  constrained  19 of 19 items passed, 2454 s
   PASS  sdc          20 of 20 items passed, 2461 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_tile_recovery: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Sign-off, ofe_top_recovery
--------------------------

::

   PASS  lock         2 of 2 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  structure    7 of 7 items passed, 102 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  bench        14 of 14 items passed, 413 s
   PASS  frozen       10 of 10 items passed, 482 s
   PASS  parasitics   3 of 3 items passed, 568 s
   PASS  electrical   13 of 13 items passed, 568 s
   PASS  placement    4 of 4 items passed, 573 s
   PASS  slack        36 of 36 items passed, 574 s
   PASS  corners      11 of 11 items passed, 576 s
   PASS  coverage     3 of 3 items passed, 580 s
   PASS  grid         7 of 7 items passed, 823 s
   PASS  macros       15 of 15 items passed, 870 s
   PASS  gatesim      20 of 20 items passed, 873 s
   PASS  rtl          7 of 7 items passed, 1016 s
   PASS  power        4 of 4 items passed, 1085 s
   PASS  exceptions   3 of 3 items passed, 1129 s
   PASS  clocks       16 of 16 items passed, 1130 s
   PASS  constrained  19 of 19 items passed, 1130 s
   PASS  sdc          21 of 21 items passed, 1132 s
   PASS  mutants      2 of 2 items passed, 1306 s
   PASS  routing      6 of 6 items passed, 1557 s
   PASS  ir           2 of 2 items passed, 1560 s
   PASS  lvs          7 of 7 items passed, 1619 s
   PASS  drc          3 of 3 items passed, 3221 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_top_recovery: 31 passed; not applicable: antenna, faults, record

Recovery, ofe_tile to ofe_tile_recovery
---------------------------------------

Power by class
~~~~~~~~~~~~~~

Power in mW at the workload, from ``build/power_breakdown/ofe_tile.txt`` and ``build/power_breakdown/ofe_tile_recovery.txt``:

===================  ========  ======  =========  ======  =======  =====  ======  ======  ======  =====
class                internal          switching          leakage          total          change
(mW)                   before   after     before   after   before  after  before   after      mW      %
===================  ========  ======  =========  ======  =======  =====  ======  ======  ======  =====
clock tree              1.733   1.733      2.018   2.018    0.016  0.016   3.766   3.766  +0.000  +0.0%
clock gates             0.112   0.112      0.061   0.061    0.000  0.000   0.173   0.173  +0.000  +0.0%
register clock pins     5.380   5.380      0.000   0.000    0.000  0.000   5.380   5.380  +0.000  +0.0%
registers               3.473   3.473      1.216   1.210    0.021  0.021   4.710   4.704  -0.006  -0.1%
combinational           4.493   4.343      6.660   6.621    0.063  0.053  11.216  11.018  -0.198  -1.8%
hold delay cells        0.321   0.321      0.276   0.275    0.000  0.000   0.597   0.596  -0.001  -0.2%
port buffers            0.488   0.488      1.934   1.934    0.000  0.000   2.423   2.423  +0.000  +0.0%
total                  16.000  15.850     12.164  12.119    0.100  0.090  28.264  28.060  -0.204  -0.7%
===================  ========  ======  =========  ======  =======  =====  ======  ======  ======  =====

Sign-off's power at the workload is 28.264 mW for ofe_tile and 28.060 mW for ofe_tile_recovery, a change of -0.204 mW (-0.72%).

Cells changed
~~~~~~~~~~~~~

::

   Power recovery on build/ofe_tile/6_final.odb, written by flow/recovery.tcl
   margins: setup 7.1 ps, hold 10.8 ps
   start    slew violations 0, capacitance violations 0, fanout violations 0
   start    slow  setup WNS    4.42 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   start    fast  setup WNS  160.94 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   floors: setup 4.42 ps, hold 7.33 ps, 0 broken limits
   clocks: 401 cells of the clock network stay as they are
   ports: 4838 cells on port paths stay as they are (63 s)
   sizes: 0 cells made smaller of 0 tries (64 s)
   sized    slew violations 0, capacitance violations 0, fanout violations 0
   sized    slow  setup WNS    4.42 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   sized    fast  setup WNS  160.94 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   delay cells: 3 removed, 2199 stay (65 s)
   removed  slew violations 0, capacitance violations 0, fanout violations 0
   removed  slow  setup WNS    4.42 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   removed  fast  setup WNS  160.94 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   route: 3 nets touched, 3 of them lose their wires (65 s)
   routed   slew violations 0, capacitance violations 0, fanout violations 0
   routed   slow  setup WNS    4.42 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   routed   fast  setup WNS  160.94 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   threshold: 17029 candidates (180 s)
   threshold: 7786 cells swapped of 20981 tries (687 s)
   swapped  slew violations 0, capacitance violations 0, fanout violations 0
   swapped  slow  setup WNS    4.43 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   swapped  fast  setup WNS  160.93 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   added: 0 cells
   removed: 3 cells
   resized: 7786 cells
   nets rerouted: 3 (687 s)

Threshold swaps, at the same function and drive:

===========  =====
threshold    cells
===========  =====
LVT to RVT    6759
SLVT to LVT    743
SLVT to RVT    284
total         7786
===========  =====

Size changes, by kind of the cell before:

=====  =====  =============
kind   cells  threshold too
=====  =====  =============
total      0              0
=====  =====  =============

Removed cells, by master:

===================  =====
master               cells
===================  =====
HB1xp67_ASAP7_75t_R      2
HB1xp67_ASAP7_75t_L      1
total                    3
===================  =====

Added cells, by master:

======  =====
master  cells
======  =====
total       0
======  =====

The stage's counts beside sign-off's figures of the frozen layout:

=============  =====  ========
figure         stage  sign-off
=============  =====  ========
cells_added        0         0
cells_removed      3         3
cells_resized   7786      7786
cells_moved                  0
nets_rerouted      3         6
=============  =====  ========

Slack at sign-off
~~~~~~~~~~~~~~~~~

Slack in ps. The worst setup and the worst hold slack of ofe_tile_recovery must be no lower than those of ofe_tile, less 0.05 ps of rounding.

=========================  ========  =================  ======  =====
figure                     ofe_tile  ofe_tile_recovery  change  guard
=========================  ========  =================  ======  =====
setup, func, slow corner      +5.05              +5.06   +0.00
hold, func, fast corner       +3.84              +3.84   +0.00
setup, shift, slow corner  +2168.69           +2168.69   +0.00
hold, shift, fast corner      +3.84              +3.84   +0.00
worst setup                   +5.05              +5.06   +0.00  PASS
worst hold                    +3.84              +3.84   +0.00  PASS
=========================  ========  =================  ======  =====

Goals
~~~~~

========================  =============  =================  ======  ==============================
figure                    goal           ofe_tile_recovery  result  from
========================  =============  =================  ======  ==============================
die_area_um2              at most 9234            9233.200  PASS    signoff/ofe_tile.limits.toml
power_mw                  at most 28.1              28.060  PASS    signoff/ofe_tile_recovery.toml
cells_moved               at most 0                      0  PASS    signoff/ofe_tile_recovery.toml
cells_added               at most 0                      0  PASS    signoff/ofe_tile_recovery.toml
cells_removed             at most 3                      3  PASS    signoff/ofe_tile_recovery.toml
cells_resized             at most 17029               7786  PASS    signoff/ofe_tile_recovery.toml
rerouted_beyond_removals  at most 0                      0  PASS    signoff/ofe_tile_recovery.toml
========================  =============  =================  ======  ==============================

Frozen exceptions
~~~~~~~~~~~~~~~~~

PASS: the except list of ``signoff/ofe_tile_recovery.toml`` holds exactly the 3 cells of ``build/ofe_tile_recovery/5_3_eco.removed.txt``.

Recovery, ofe_top_eco to ofe_top_recovery
-----------------------------------------

Power by class
~~~~~~~~~~~~~~

Power in mW at the workload, from ``build/power_breakdown/ofe_top_eco.txt`` and ``build/power_breakdown/ofe_top_recovery.txt``:

===================  ========  =======  =========  =====  =======  =====  =======  =======  ======  =====
class                internal           switching         leakage           total           change
(mW)                   before    after     before  after   before  after   before    after      mW      %
===================  ========  =======  =========  =====  =======  =====  =======  =======  ======  =====
clock tree              2.053    2.053      2.374  2.374    0.058  0.058    4.485    4.485  +0.000  +0.0%
clock gates             0.053    0.053      0.012  0.012    0.000  0.000    0.066    0.066  +0.000  +0.0%
register clock pins     2.496    2.496      0.000  0.000    0.000  0.000    2.496    2.496  +0.000  +0.0%
registers               0.747    0.747      0.200  0.199    0.020  0.020    0.967    0.967  +0.000  +0.0%
combinational           1.050    1.023      2.260  2.250    0.024  0.012    3.334    3.285  -0.049  -1.5%
hold delay cells        0.106    0.106      0.082  0.082    0.000  0.000    0.188    0.188  +0.000  +0.0%
port buffers            0.050    0.050      0.110  0.110    0.000  0.000    0.160    0.160  +0.000  +0.0%
SRAM macros           139.681  139.681      3.371  3.369    4.640  4.640  147.693  147.690  -0.003  -0.0%
tile macros           339.168  336.716      0.000  0.000    0.000  0.000  339.168  336.716  -2.452  -0.7%
total                 485.404  482.925      8.409  8.395    4.743  4.732  498.557  496.051  -2.506  -0.5%
===================  ========  =======  =========  =====  =======  =====  =======  =======  ======  =====

Sign-off's power at the workload is 498.557 mW for ofe_top_eco and 496.051 mW for ofe_top_recovery, a change of -2.505 mW (-0.50%).

Cells changed
~~~~~~~~~~~~~

::

   Power recovery on build/ofe_top_eco/6_final.odb, written by flow/recovery.tcl
   margins: setup 15.2 ps, hold 14.6 ps
   start    slew violations 0, capacitance violations 0, fanout violations 0
   start    slow  setup WNS   27.13 TNS      0.00  hold WNS   33.45 TNS      0.00 ps
   start    fast  setup WNS  178.20 TNS      0.00  hold WNS    5.88 TNS      0.00 ps
   floors: setup 15.20 ps, hold 5.88 ps, 0 broken limits
   clocks: 900 cells of the clock network stay as they are
   ports: 2493 cells on port paths stay as they are (362 s)
   sizes: 0 cells made smaller of 0 tries (365 s)
   sized    slew violations 0, capacitance violations 0, fanout violations 0
   sized    slow  setup WNS   27.13 TNS      0.00  hold WNS   33.45 TNS      0.00 ps
   sized    fast  setup WNS  178.20 TNS      0.00  hold WNS    5.88 TNS      0.00 ps
   delay cells: 0 removed, 0 stay (365 s)
   removed  slew violations 0, capacitance violations 0, fanout violations 0
   removed  slow  setup WNS   27.13 TNS      0.00  hold WNS   33.45 TNS      0.00 ps
   removed  fast  setup WNS  178.20 TNS      0.00  hold WNS    5.88 TNS      0.00 ps
   route: 0 nets touched, 0 of them lose their wires (365 s)
   routed   slew violations 0, capacitance violations 0, fanout violations 0
   routed   slow  setup WNS   27.13 TNS      0.00  hold WNS   33.45 TNS      0.00 ps
   routed   fast  setup WNS  178.20 TNS      0.00  hold WNS    5.88 TNS      0.00 ps
   threshold: 6399 candidates (745 s)
   threshold: 5010 cells swapped of 6779 tries (1072 s)
   swapped  slew violations 0, capacitance violations 0, fanout violations 0
   swapped  slow  setup WNS   15.27 TNS      0.00  hold WNS   33.45 TNS      0.00 ps
   swapped  fast  setup WNS  178.20 TNS      0.00  hold WNS    5.88 TNS      0.00 ps
   added: 0 cells
   removed: 0 cells
   resized: 5010 cells
   nets rerouted: 0 (1073 s)

Threshold swaps, at the same function and drive:

===========  =====
threshold    cells
===========  =====
LVT to RVT    4254
SLVT to RVT    660
SLVT to LVT     96
total         5010
===========  =====

Size changes, by kind of the cell before:

=====  =====  =============
kind   cells  threshold too
=====  =====  =============
total      0              0
=====  =====  =============

Removed cells, by master:

======  =====
master  cells
======  =====
total       0
======  =====

Added cells, by master:

======  =====
master  cells
======  =====
total       0
======  =====

The stage's counts beside sign-off's figures of the frozen layout:

=============  =====  ========
figure         stage  sign-off
=============  =====  ========
cells_added        0         0
cells_removed      0         0
cells_resized   5010      5010
cells_moved                  0
nets_rerouted      0         0
=============  =====  ========

Slack at sign-off
~~~~~~~~~~~~~~~~~

Slack in ps. The worst setup and the worst hold slack of ofe_top_recovery must be no lower than those of ofe_top_eco, less 0.05 ps of rounding.

=========================  ===========  ================  ======  =====
figure                     ofe_top_eco  ofe_top_recovery  change  guard
=========================  ===========  ================  ======  =====
setup, func, slow corner        +13.19            +13.19   +0.00
hold, func, fast corner          +7.60             +7.60   +0.00
setup, shift, slow corner     +3529.28          +3531.15   +1.87
hold, shift, fast corner         +7.60             +7.60   +0.00
worst setup                     +13.19            +13.19   +0.00  PASS
worst hold                       +7.60             +7.60   +0.00  PASS
=========================  ===========  ================  ======  =====

Goals
~~~~~

========================  ==============  ================  ======  =============================
figure                    goal            ofe_top_recovery  result  from
========================  ==============  ================  ======  =============================
bench_iteration_cycles    at most 600                  525  PASS    signoff/ofe_top.limits.toml
bench_warp_cycles         at most 6400                6227  PASS    signoff/ofe_top.limits.toml
die_area_um2              at most 243300        243297.976  PASS    signoff/ofe_top.limits.toml
power_mw                  at most 496.5            496.051  PASS    signoff/ofe_top_recovery.toml
cells_moved               at most 0                      0  PASS    signoff/ofe_top_recovery.toml
cells_added               at most 0                      0  PASS    signoff/ofe_top_recovery.toml
cells_removed             at most 0                      0  PASS    signoff/ofe_top_recovery.toml
cells_resized             at most 6399                5010  PASS    signoff/ofe_top_recovery.toml
rerouted_beyond_removals  at most 0                      0  PASS    signoff/ofe_top_recovery.toml
========================  ==============  ================  ======  =============================

Frozen exceptions
~~~~~~~~~~~~~~~~~

PASS: the except list of ``signoff/ofe_top_recovery.toml`` holds exactly the 0 cells of ``build/ofe_top_recovery/5_3_eco.removed.txt``.

Release 1.0 rebuilt
-------------------

::

   release_check: build/ofe_tile/1_synth.v equals release 1.0
   release_check: build/ofe_tile/6_final.v equals release 1.0
   release_check: build/ofe_tile/6_final.def equals release 1.0
   release_check: build/ofe_top/1_synth.v equals release 1.0
   release_check: build/ofe_top/6_final.v equals release 1.0
   release_check: build/ofe_top/6_final.def equals release 1.0
   release_check: PASS, 6 files

Project checks, recovered top
-----------------------------

::

   xcheck: PASS
   clock_tree: PASS
   clock_tree: PASS
   clock_tree: PASS
   clock_tree: PASS
   flat_timing: PASS
   flat_timing: PASS
   scan_shift: PASS
   channel: PASS

Project checks, lane mutant proofs
----------------------------------

::

   lane_mutants: PASS

Failed or unchecked
-------------------

Nothing failed, and every figure above was found and checked.
