Release 1.2 run record
======================

Written by scripts/recovery_record.py at the end of make signoff, from the logs and reports of the run in ``build`` on commit dc4b68fa28d85ef5b4512d048566a05ca49910a8, with uncommitted changes in 2 files.

The run FAILS on 5 items, listed under Failed or unchecked.

Sign-off, ofe_tile
------------------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 48 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  bench        9 of 9 items passed, 85 s
   PASS  coverage     3 of 3 items passed, 99 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  crossings    2 of 2 items passed, 193 s
   PASS  equiv        5 of 5 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 290 s
   PASS  slack        30 of 30 items passed, 300 s
   PASS  corners      11 of 11 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 412 s
   PASS  routing      6 of 6 items passed, 728 s
   PASS  gatesim      12 of 12 items passed, 731 s
   PASS  power        3 of 3 items passed, 813 s
   PASS  drc          3 of 3 items passed, 816 s
   PASS  rtl          6 of 6 items passed, 845 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  exceptions   3 of 3 items passed, 1329 s
   PASS  clocks       10 of 10 items passed, 1329 s
   PASS  constrained  19 of 19 items passed, 1330 s
   PASS  sdc          20 of 20 items passed, 1334 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off, ofe_top_eco
---------------------

::

   PASS  lock         2 of 2 items passed, 5 s
   PASS  rebuilt      4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 95 s
   PASS  structure    7 of 7 items passed, 113 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 249 s
   PASS  crossings    3 of 3 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 661 s
   PASS  placement    4 of 4 items passed, 688 s
   PASS  frozen       10 of 10 items passed, 778 s
   PASS  coverage     3 of 3 items passed, 893 s
   PASS  bench        14 of 14 items passed, 908 s
   PASS  grid         7 of 7 items passed, 971 s
   PASS  electrical   13 of 13 items passed, 1130 s
   PASS  parasitics   3 of 3 items passed, 1131 s
   PASS  slack        36 of 36 items passed, 1140 s
   PASS  corners      11 of 11 items passed, 1141 s
   PASS  gatesim      20 of 20 items passed, 1251 s
   PASS  rtl          7 of 7 items passed, 1290 s
   PASS  macros       15 of 15 items passed, 1339 s
   PASS  power        4 of 4 items passed, 1473 s
   PASS  exceptions   3 of 3 items passed, 1629 s
   PASS  clocks       16 of 16 items passed, 1630 s
   PASS  constrained  19 of 19 items passed, 1632 s
   PASS  sdc          21 of 21 items passed, 1632 s
   PASS  routing      6 of 6 items passed, 1930 s
   PASS  lvs          7 of 7 items passed, 2075 s
   PASS  mutants      2 of 2 items passed, 2183 s
   PASS  ir           2 of 2 items passed, 2190 s
   PASS  drc          3 of 3 items passed, 4141 s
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
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  structure    6 of 6 items passed, 94 s
   PASS  bench        9 of 9 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  crossings    2 of 2 items passed, 221 s
   PASS  equiv        5 of 5 items passed, 303 s
   PASS  parasitics   3 of 3 items passed, 350 s
   PASS  electrical   13 of 13 items passed, 352 s
   PASS  slack        30 of 30 items passed, 357 s
   PASS  corners      11 of 11 items passed, 366 s
   PASS  frozen       8 of 8 items passed, 375 s
   PASS  mutants      2 of 2 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  routing      6 of 6 items passed, 653 s
   PASS  gatesim      12 of 12 items passed, 680 s
   PASS  drc          3 of 3 items passed, 934 s
   PASS  power        3 of 3 items passed, 949 s
   PASS  rtl          6 of 6 items passed, 954 s
   PASS  ir           2 of 2 items passed, 1038 s
   PASS  exceptions   3 of 3 items passed, 1540 s
   PASS  clocks       10 of 10 items passed, 1541 s
   PASS  constrained  19 of 19 items passed, 1541 s
   PASS  sdc          20 of 20 items passed, 1545 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_tile_recovery: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Sign-off, ofe_top_recovery
--------------------------

::

   PASS  lock         2 of 2 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  structure    7 of 7 items passed, 109 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 260 s
   PASS  crossings    3 of 3 items passed, 270 s
   PASS  equiv        6 of 6 items passed, 640 s
   PASS  frozen       10 of 10 items passed, 802 s
   PASS  grid         7 of 7 items passed, 896 s
   PASS  bench        14 of 14 items passed, 1241 s
   PASS  parasitics   3 of 3 items passed, 1285 s
   PASS  electrical   13 of 13 items passed, 1285 s
   PASS  placement    4 of 4 items passed, 1294 s
   PASS  slack        36 of 36 items passed, 1301 s
   PASS  corners      11 of 11 items passed, 1301 s
   PASS  coverage     3 of 3 items passed, 1312 s
   PASS  macros       15 of 15 items passed, 1552 s
   PASS  gatesim      20 of 20 items passed, 1579 s
   PASS  power        4 of 4 items passed, 1779 s
   PASS  rtl          7 of 7 items passed, 1789 s
   PASS  exceptions   3 of 3 items passed, 1918 s
   PASS  clocks       16 of 16 items passed, 1918 s
   PASS  constrained  19 of 19 items passed, 1920 s
   PASS  sdc          21 of 21 items passed, 1925 s
   PASS  mutants      2 of 2 items passed, 1988 s
   PASS  routing      6 of 6 items passed, 2339 s
   PASS  lvs          7 of 7 items passed, 2611 s
   PASS  ir           2 of 2 items passed, 2703 s
   PASS  drc          3 of 3 items passed, 4521 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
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
   ports: 4838 cells on port paths stay as they are (39 s)
   sizes: 0 cells made smaller of 0 tries (39 s)
   sized    slew violations 0, capacitance violations 0, fanout violations 0
   sized    slow  setup WNS    4.42 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   sized    fast  setup WNS  160.94 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   delay cells: 3 removed, 2199 stay (39 s)
   removed  slew violations 0, capacitance violations 0, fanout violations 0
   removed  slow  setup WNS    4.42 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   removed  fast  setup WNS  160.94 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   route: 3 nets touched, 3 of them lose their wires (39 s)
   routed   slew violations 0, capacitance violations 0, fanout violations 0
   routed   slow  setup WNS    4.42 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   routed   fast  setup WNS  160.94 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   threshold: 17029 candidates (89 s)
   threshold: 7786 cells swapped of 20981 tries (577 s)
   swapped  slew violations 0, capacitance violations 0, fanout violations 0
   swapped  slow  setup WNS    4.43 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   swapped  fast  setup WNS  160.93 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   added: 0 cells
   removed: 3 cells
   resized: 7786 cells
   nets rerouted: 3 (578 s)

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

=============  ============  =================  ======  ==============================
figure         goal          ofe_tile_recovery  result  from
=============  ============  =================  ======  ==============================
die_area_um2   at most 9234           9233.200  PASS    signoff/ofe_tile.limits.toml
power_mw       at most 28.1             28.060  PASS    signoff/ofe_tile_recovery.toml
cells_moved    at most 0                     0  PASS    signoff/ofe_tile_recovery.toml
cells_added    at most 0                     0  PASS    signoff/ofe_tile_recovery.toml
cells_removed  at most 3                     3  PASS    signoff/ofe_tile_recovery.toml
cells_resized  at least 0                 7786  PASS    signoff/ofe_tile_recovery.toml
nets_rerouted  at least 0                    6  PASS    signoff/ofe_tile_recovery.toml
=============  ============  =================  ======  ==============================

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
   ports: 2493 cells on port paths stay as they are (103 s)
   sizes: 0 cells made smaller of 0 tries (105 s)
   sized    slew violations 0, capacitance violations 0, fanout violations 0
   sized    slow  setup WNS   27.13 TNS      0.00  hold WNS   33.45 TNS      0.00 ps
   sized    fast  setup WNS  178.20 TNS      0.00  hold WNS    5.88 TNS      0.00 ps
   delay cells: 0 removed, 0 stay (105 s)
   removed  slew violations 0, capacitance violations 0, fanout violations 0
   removed  slow  setup WNS   27.13 TNS      0.00  hold WNS   33.45 TNS      0.00 ps
   removed  fast  setup WNS  178.20 TNS      0.00  hold WNS    5.88 TNS      0.00 ps
   route: 0 nets touched, 0 of them lose their wires (105 s)
   routed   slew violations 0, capacitance violations 0, fanout violations 0
   routed   slow  setup WNS   27.13 TNS      0.00  hold WNS   33.45 TNS      0.00 ps
   routed   fast  setup WNS  178.20 TNS      0.00  hold WNS    5.88 TNS      0.00 ps
   threshold: 6399 candidates (332 s)
   threshold: 5010 cells swapped of 6779 tries (496 s)
   swapped  slew violations 0, capacitance violations 0, fanout violations 0
   swapped  slow  setup WNS   15.27 TNS      0.00  hold WNS   33.45 TNS      0.00 ps
   swapped  fast  setup WNS  178.20 TNS      0.00  hold WNS    5.88 TNS      0.00 ps
   added: 0 cells
   removed: 0 cells
   resized: 5010 cells
   nets rerouted: 0 (496 s)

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

======================  ==============  ================  ======  =============================
figure                  goal            ofe_top_recovery  result  from
======================  ==============  ================  ======  =============================
bench_iteration_cycles  at most 600                  525  PASS    signoff/ofe_top.limits.toml
bench_warp_cycles       at most 6400                6227  PASS    signoff/ofe_top.limits.toml
die_area_um2            at most 243300        243297.976  PASS    signoff/ofe_top.limits.toml
power_mw                at most 496.5            496.051  PASS    signoff/ofe_top_recovery.toml
cells_moved             at most 0                      0  PASS    signoff/ofe_top_recovery.toml
cells_added             at most 0                      0  PASS    signoff/ofe_top_recovery.toml
cells_removed           at most 0                      0  PASS    signoff/ofe_top_recovery.toml
cells_resized           at least 0                  5010  PASS    signoff/ofe_top_recovery.toml
nets_rerouted           at least 0                     0  PASS    signoff/ofe_top_recovery.toml
======================  ==============  ================  ======  =============================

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
   flat_timing: FAIL
   flat_timing: PASS
   scan_shift: PASS
   channel: PASS

Project checks, lane mutant proofs
----------------------------------

::

   lane_mutants: FAIL: rho_bit26_control: no failure of a_valid or a_state or a_duals or a_relaxed or a_back_valid or a_flow (TIMEOUT; failed nothing named; see /work/rel12/build/lane_mutants/rho_bit26_control/sby.out)
   lane_mutants: FAIL: pair_gate_off_control: no failure of a_valid or a_state or a_duals or a_relaxed or a_back_valid or a_flow (TIMEOUT; failed nothing named; see /work/rel12/build/lane_mutants/pair_gate_off_control/sby.out)
   lane_mutants: FAIL: rsqrt_step_off_control: no failure of a_valid or a_state or a_duals or a_relaxed or a_back_valid or a_flow (TIMEOUT; failed nothing named; see /work/rel12/build/lane_mutants/rsqrt_step_off_control/sby.out)
   lane_mutants: FAIL

Failed or unchecked
-------------------

- build/checks_recovery.log: flat_timing: FAIL
- build/lane_mutants.log: lane_mutants: FAIL: rho_bit26_control: no failure of a_valid or a_state or a_duals or a_relaxed or a_back_valid or a_flow (TIMEOUT; failed nothing named; see /work/rel12/build/lane_mutants/rho_bit26_control/sby.out)
- build/lane_mutants.log: lane_mutants: FAIL: pair_gate_off_control: no failure of a_valid or a_state or a_duals or a_relaxed or a_back_valid or a_flow (TIMEOUT; failed nothing named; see /work/rel12/build/lane_mutants/pair_gate_off_control/sby.out)
- build/lane_mutants.log: lane_mutants: FAIL: rsqrt_step_off_control: no failure of a_valid or a_state or a_duals or a_relaxed or a_back_valid or a_flow (TIMEOUT; failed nothing named; see /work/rel12/build/lane_mutants/rsqrt_step_off_control/sby.out)
- build/lane_mutants.log: lane_mutants: FAIL
