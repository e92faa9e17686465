Release 1.2.2 run record
========================

Written by scripts/recovery_record.py at the end of make signoff, from the logs and reports of the run in ``build`` on commit de4ceb60f8fbfbb0f4a0d4307907549f80dc9823, with uncommitted changes in 4 files.

The run PASSES: every sign-off passed, no worst slack fell, and every goal and exception list holds.

Sign-off, ofe_tile
------------------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  bench        9 of 9 items passed, 53 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  crossings    2 of 2 items passed, 100 s
   PASS  equiv        5 of 5 items passed, 159 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  electrical   13 of 13 items passed, 192 s
   PASS  corners      11 of 11 items passed, 194 s
   PASS  slack        30 of 30 items passed, 194 s
   PASS  lvs          7 of 7 items passed, 207 s
   PASS  routing      6 of 6 items passed, 323 s
   PASS  gatesim      12 of 12 items passed, 354 s
   PASS  drc          3 of 3 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 433 s
   PASS  power        3 of 3 items passed, 460 s
   PASS  rtl          6 of 6 items passed, 472 s
   PASS  ir           2 of 2 items passed, 516 s
   PASS  exceptions   3 of 3 items passed, 900 s
   PASS  clocks       10 of 10 items passed, 900 s
   PASS  constrained  19 of 19 items passed, 901 s
   PASS  sdc          20 of 20 items passed, 902 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off, ofe_top_eco
---------------------

::

   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      4 of 4 items passed, 12 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 69 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 157 s
   PASS  design       14 of 14 items passed, 170 s
   PASS  crossings    3 of 3 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  frozen       10 of 10 items passed, 474 s
   PASS  bench        15 of 15 items passed, 674 s
   PASS  parasitics   3 of 3 items passed, 699 s
   PASS  electrical   13 of 13 items passed, 700 s
   PASS  slack        36 of 36 items passed, 704 s
   PASS  corners      11 of 11 items passed, 705 s
   PASS  grid         7 of 7 items passed, 743 s
   PASS  gatesim      22 of 22 items passed, 782 s
   PASS  coverage     3 of 3 items passed, 800 s
   PASS  macros       15 of 15 items passed, 826 s
   PASS  power        4 of 4 items passed, 858 s
   PASS  rtl          7 of 7 items passed, 932 s
   PASS  exceptions   3 of 3 items passed, 997 s
   PASS  clocks       16 of 16 items passed, 997 s
   PASS  constrained  19 of 19 items passed, 998 s
   PASS  sdc          21 of 21 items passed, 999 s
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  lvs          7 of 7 items passed, 1236 s
   PASS  mutants      2 of 2 items passed, 1290 s
   PASS  routing      6 of 6 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 2293 s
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
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  bench        9 of 9 items passed, 67 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  crossings    2 of 2 items passed, 137 s
   PASS  equiv        5 of 5 items passed, 189 s
   PASS  parasitics   3 of 3 items passed, 201 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  corners      11 of 11 items passed, 208 s
   PASS  slack        30 of 30 items passed, 210 s
   PASS  frozen       8 of 8 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  routing      6 of 6 items passed, 478 s
   PASS  gatesim      12 of 12 items passed, 515 s
   PASS  mutants      2 of 2 items passed, 515 s
   PASS  power        3 of 3 items passed, 522 s
   PASS  drc          3 of 3 items passed, 601 s
   PASS  ir           2 of 2 items passed, 612 s
   PASS  rtl          6 of 6 items passed, 732 s
   PASS  exceptions   3 of 3 items passed, 952 s
   PASS  clocks       10 of 10 items passed, 952 s
   PASS  constrained  19 of 19 items passed, 952 s
   PASS  sdc          20 of 20 items passed, 954 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_tile_recovery: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Sign-off, ofe_top_recovery
--------------------------

::

   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  structure    7 of 7 items passed, 93 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 179 s
   PASS  design       14 of 14 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  placement    4 of 4 items passed, 265 s
   PASS  frozen       10 of 10 items passed, 322 s
   PASS  bench        15 of 15 items passed, 358 s
   PASS  grid         7 of 7 items passed, 359 s
   PASS  coverage     3 of 3 items passed, 362 s
   PASS  parasitics   3 of 3 items passed, 544 s
   PASS  electrical   13 of 13 items passed, 545 s
   PASS  slack        36 of 36 items passed, 548 s
   PASS  corners      11 of 11 items passed, 548 s
   PASS  gatesim      22 of 22 items passed, 579 s
   PASS  macros       15 of 15 items passed, 617 s
   PASS  power        4 of 4 items passed, 737 s
   PASS  rtl          7 of 7 items passed, 791 s
   PASS  exceptions   3 of 3 items passed, 814 s
   PASS  clocks       16 of 16 items passed, 814 s
   PASS  constrained  19 of 19 items passed, 814 s
   PASS  sdc          21 of 21 items passed, 815 s
   PASS  routing      6 of 6 items passed, 1019 s
   PASS  mutants      2 of 2 items passed, 1041 s
   PASS  ir           2 of 2 items passed, 1085 s
   PASS  lvs          7 of 7 items passed, 1105 s
   PASS  drc          3 of 3 items passed, 2119 s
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
   ports: 4838 cells on port paths stay as they are (16 s)
   sizes: 0 cells made smaller of 0 tries (16 s)
   sized    slew violations 0, capacitance violations 0, fanout violations 0
   sized    slow  setup WNS    4.42 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   sized    fast  setup WNS  160.94 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   delay cells: 3 removed, 2199 stay (16 s)
   removed  slew violations 0, capacitance violations 0, fanout violations 0
   removed  slow  setup WNS    4.42 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   removed  fast  setup WNS  160.94 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   route: 3 nets touched, 3 of them lose their wires (16 s)
   routed   slew violations 0, capacitance violations 0, fanout violations 0
   routed   slow  setup WNS    4.42 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   routed   fast  setup WNS  160.94 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   threshold: 17029 candidates (48 s)
   threshold: 7786 cells swapped of 20981 tries (273 s)
   swapped  slew violations 0, capacitance violations 0, fanout violations 0
   swapped  slow  setup WNS    4.43 TNS      0.00  hold WNS   23.24 TNS      0.00 ps
   swapped  fast  setup WNS  160.93 TNS      0.00  hold WNS    7.33 TNS      0.00 ps
   added: 0 cells
   removed: 3 cells
   resized: 7786 cells
   nets rerouted: 3 (274 s)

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
clock tree              2.053    2.053      2.371  2.371    0.058  0.058    4.483    4.482  -0.001  -0.0%
clock gates             0.053    0.053      0.012  0.012    0.000  0.000    0.066    0.066  +0.000  +0.0%
register clock pins     2.497    2.497      0.000  0.000    0.000  0.000    2.497    2.497  +0.000  +0.0%
registers               0.747    0.748      0.199  0.198    0.020  0.020    0.967    0.966  -0.001  -0.1%
combinational           1.049    1.022      2.253  2.243    0.024  0.012    3.326    3.277  -0.049  -1.5%
hold delay cells        0.106    0.106      0.082  0.082    0.000  0.000    0.188    0.188  +0.000  +0.0%
port buffers            0.050    0.050      0.110  0.110    0.000  0.000    0.160    0.160  +0.000  +0.0%
SRAM macros           139.681  139.681      3.371  3.369    4.640  4.640  147.693  147.690  -0.003  -0.0%
tile macros           339.168  336.716      0.000  0.000    0.000  0.000  339.168  336.716  -2.452  -0.7%
total                 485.405  482.925      8.399  8.385    4.743  4.731  498.546  496.041  -2.505  -0.5%
===================  ========  =======  =========  =====  =======  =====  =======  =======  ======  =====

Sign-off's power at the workload is 498.546 mW for ofe_top_eco and 496.041 mW for ofe_top_recovery, a change of -2.505 mW (-0.50%).

Cells changed
~~~~~~~~~~~~~

::

   Power recovery on build/ofe_top_eco/6_final.odb, written by flow/recovery.tcl
   margins: setup 15.2 ps, hold 14.6 ps
   start    slew violations 0, capacitance violations 0, fanout violations 0
   start    slow  setup WNS   27.05 TNS      0.00  hold WNS   33.50 TNS      0.00 ps
   start    fast  setup WNS  178.13 TNS      0.00  hold WNS    4.71 TNS      0.00 ps
   floors: setup 15.20 ps, hold 4.71 ps, 0 broken limits
   clocks: 900 cells of the clock network stay as they are
   ports: 2504 cells on port paths stay as they are (63 s)
   sizes: 0 cells made smaller of 0 tries (64 s)
   sized    slew violations 0, capacitance violations 0, fanout violations 0
   sized    slow  setup WNS   27.05 TNS      0.00  hold WNS   33.50 TNS      0.00 ps
   sized    fast  setup WNS  178.13 TNS      0.00  hold WNS    4.71 TNS      0.00 ps
   delay cells: 0 removed, 0 stay (64 s)
   removed  slew violations 0, capacitance violations 0, fanout violations 0
   removed  slow  setup WNS   27.05 TNS      0.00  hold WNS   33.50 TNS      0.00 ps
   removed  fast  setup WNS  178.13 TNS      0.00  hold WNS    4.71 TNS      0.00 ps
   route: 0 nets touched, 0 of them lose their wires (64 s)
   routed   slew violations 0, capacitance violations 0, fanout violations 0
   routed   slow  setup WNS   27.05 TNS      0.00  hold WNS   33.50 TNS      0.00 ps
   routed   fast  setup WNS  178.13 TNS      0.00  hold WNS    4.71 TNS      0.00 ps
   threshold: 6381 candidates (190 s)
   threshold: 4985 cells swapped of 6744 tries (325 s)
   swapped  slew violations 0, capacitance violations 0, fanout violations 0
   swapped  slow  setup WNS   15.24 TNS      0.00  hold WNS   33.50 TNS      0.00 ps
   swapped  fast  setup WNS  178.13 TNS      0.00  hold WNS    4.71 TNS      0.00 ps
   added: 0 cells
   removed: 0 cells
   resized: 4985 cells
   nets rerouted: 0 (325 s)

Threshold swaps, at the same function and drive:

===========  =====
threshold    cells
===========  =====
LVT to RVT    4248
SLVT to RVT    655
SLVT to LVT     82
total         4985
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
cells_resized   4985      4985
cells_moved                  0
nets_rerouted      0         0
=============  =====  ========

Slack at sign-off
~~~~~~~~~~~~~~~~~

Slack in ps. The worst setup and the worst hold slack of ofe_top_recovery must be no lower than those of ofe_top_eco, less 0.05 ps of rounding.

=========================  ===========  ================  ======  =====
figure                     ofe_top_eco  ofe_top_recovery  change  guard
=========================  ===========  ================  ======  =====
setup, func, slow corner        +12.17            +12.17   +0.00
hold, func, fast corner          +7.23             +7.25   +0.02
setup, shift, slow corner     +3528.41          +3530.28   +1.87
hold, shift, fast corner         +7.23             +7.25   +0.02
worst setup                     +12.17            +12.17   +0.00  PASS
worst hold                       +7.23             +7.25   +0.02  PASS
=========================  ===========  ================  ======  =====

Goals
~~~~~

========================  ==============  ================  ======  =============================
figure                    goal            ofe_top_recovery  result  from
========================  ==============  ================  ======  =============================
bench_iteration_cycles    at most 600                  525  PASS    signoff/ofe_top.limits.toml
bench_warp_cycles         at most 6400                6227  PASS    signoff/ofe_top.limits.toml
die_area_um2              at most 243300        243297.976  PASS    signoff/ofe_top.limits.toml
power_mw                  at most 496.5            496.041  PASS    signoff/ofe_top_recovery.toml
cells_moved               at most 0                      0  PASS    signoff/ofe_top_recovery.toml
cells_added               at most 0                      0  PASS    signoff/ofe_top_recovery.toml
cells_removed             at most 0                      0  PASS    signoff/ofe_top_recovery.toml
cells_resized             at most 6381                4985  PASS    signoff/ofe_top_recovery.toml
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
