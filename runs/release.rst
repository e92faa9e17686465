Release 1.0
===========

Release 1.0 was built and judged by one call from a fresh clone of commit 3bb0c7f,
with ``build/`` a link to an empty folder:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--record

The call took both levels from RTL to GDS (``make layout``), ran the sign-off
command on ``signoff/ofe_tile.toml`` and ``signoff/ofe_top.toml`` with
``--record``, ran every project check (``make checks``) and handed off both
levels (``make handoff`` for the tile and for the top). It exited with 0 after
78 minutes. The clone was left with no change to any committed file: the
recorded figures in ``runs/signoff.csv`` and the rebuilt views in ``views/``
equal the committed ones. Commits after 3bb0c7f change documents and the tile
row unit test, which the release call does not run.

Commit 3bb0c7f differs from the earlier release build, commit 0575f69, by the
two rate assertions in ``ofe_lane`` and ``ofe_warp``, the benches that hold
assertions off until their first reset has acted, and scripts and documents
outside the build. Synthesis reads the RTL without the assertions, so both
levels' synthesized netlists and final DEF files are byte for byte those of
the call on 0575f69, and every figure below is the same. The sign-off command
now simulated the RTL with the assertions in its bench, coverage and mutant
runs at both levels, and none fired.

The call on 0575f69 and one before it, on a fresh clone of commit 845ee99 with
the same flow, gave the same layouts and the same sign-off figures. The one on
845ee99 showed two faults of the project's own scripts, which commit 3be0914
mended:

* The flat timing check failed the whole block at the slow corner (setup
  -13.6 ps on ``isp_valid``), because flat, the constraints' helper took a
  register inside tile 6 as the reference of the port budgets. The check now
  keeps the reference to the top's own registers, as the top's sign-off does
  (``scripts/checks/README.rst``). Each of the eleven boundaries passed in every
  call.
* ``make signoff`` handed off the tile alone, because the Makefile exports
  ``LEVEL``. It now names both levels.

Sign-off, tile
--------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  bench        9 of 9 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  crossings    2 of 2 items passed, 126 s
   PASS  equiv        5 of 5 items passed, 156 s
   PASS  electrical   13 of 13 items passed, 242 s
   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  corners      11 of 11 items passed, 248 s
   PASS  slack        30 of 30 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 264 s
   PASS  routing      6 of 6 items passed, 413 s
   PASS  gatesim      12 of 12 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 564 s
   PASS  rtl          6 of 6 items passed, 587 s
   PASS  drc          3 of 3 items passed, 590 s
   PASS  power        3 of 3 items passed, 607 s
   PASS  ir           2 of 2 items passed, 652 s
   PASS  exceptions   3 of 3 items passed, 944 s
   PASS  clocks       10 of 10 items passed, 944 s
   PASS  constrained  19 of 19 items passed, 944 s
   PASS  sdc          20 of 20 items passed, 946 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off, top
-------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 12 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 99 s
   PASS  crossings    3 of 3 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  bench        13 of 13 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 293 s
   PASS  grid         7 of 7 items passed, 431 s
   PASS  placement    4 of 4 items passed, 586 s
   PASS  gatesim      18 of 18 items passed, 614 s
   PASS  electrical   13 of 13 items passed, 649 s
   PASS  parasitics   3 of 3 items passed, 666 s
   PASS  macros       15 of 15 items passed, 668 s
   PASS  corners      11 of 11 items passed, 668 s
   PASS  slack        36 of 36 items passed, 674 s
   PASS  rtl          7 of 7 items passed, 782 s
   PASS  power        4 of 4 items passed, 851 s
   PASS  mutants      2 of 2 items passed, 1047 s
   PASS  exceptions   3 of 3 items passed, 1054 s
   PASS  clocks       16 of 16 items passed, 1055 s
   PASS  constrained  19 of 19 items passed, 1057 s
   PASS  sdc          21 of 21 items passed, 1057 s
   PASS  lvs          7 of 7 items passed, 1366 s
   PASS  ir           2 of 2 items passed, 1386 s
   PASS  routing      6 of 6 items passed, 1458 s
   PASS  drc          3 of 3 items passed, 2554 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ofe_top: 30 passed; not applicable: frozen, antenna, faults, record

The top's worst setup is +13.2 ps at the slow corner (``isp_valid`` into the
intake's ready register) and its worst hold +8.5 ps at the fast corner
(``axi_araddr[7]``), in both modes. The static drop is 2.15% (VDD) and 2.05%
(VSS) against 2.5%, and the tile's own 0.35% and 0.41% against 0.5%.

Correction of the power and drop figures: the limits of this run added the
specification's SRAM estimates (4 mW for each 256 x 256 macro, 1.5 mW for each
256 x 64 macro, 114 mW in all) to the power that the kit's views already give
each SRAM (about 4.1 mW at the workload), so the SRAMs were counted twice. The
corrected locked limits add nothing, which sign-off 1.6d refuses to run
(``signoff/pending``). The same power and drop checks on the rebuilt release
1.0 top with 0.001 mW added to each SRAM instance (``make power_standin
STANDIN_NAME=ofe_top``, layout of commit 9492aef, equal to this release's) give
498.5 mW at the workload and a drop of 2.13% (VDD, 14.9 mV) and 2.04% (VSS,
14.3 mV). The drop barely moves because its worst points are the tiles'
centre nodes, which carry the tiles' own current. DRC ran
on 492 of the die's 2,457 windows; the SRAMs are black boxes with no layout.

Project checks
--------------

=====================  =======  ==============================================================
check                  verdict  figures
=====================  =======  ==============================================================
``xcheck``             PASS     four-state reset check of the RTL: 1,309 samples, 0 unknown
``clock_tree_tile``    PASS     skew inside the tile 14.9 ps (slow) and 14.0 ps (fast),
                                latest register 183.9 ps and 121.3 ps
``clock_tree``         PASS     slow: skew across the block 73.4 ps, between adjacent tiles
                                16.3 ps, between the clocks 7.0 ps, insertion 617.0 ps, macro
                                lead 73.5 to 74.1 ps; fast: 53.0, 14.6, 12.1 and 406.6 ps,
                                macro lead 61.0 to 61.4 ps
``flat_timing``        PASS     eleven boundaries clean at both corners (below); whole block
                                setup 0.9 ps and hold 24.1 ps (slow), setup 170.4 ps and hold
                                7.7 ps (fast), the worst of each inside a tile
``scan_shift``         PASS     all 88,188 scan flops shift on nine chains, 0 of 256 pattern
                                bits wrong on each
``channel``            PASS     620 links at each of the 11 boundaries, worst excursion
                                0.000 um
=====================  =======  ==============================================================

Flat timing per boundary
------------------------

Worst slack in ps of the paths into each tile's link inputs from its
neighbour, with the tiles' routed netlists and SPEF inside the top's
(``scripts/checks/flat_timing.tcl``). The ``unload`` lines are the unload
chain's inputs alone, a part of ``westbound``. No path missed.

====================  =========  ===========  ===========  ===========  ===========
boundary              direction  setup slow   hold slow    setup fast   hold fast
====================  =========  ===========  ===========  ===========  ===========
tile 0 to tile 1      eastbound        147.4        267.6        416.0        122.2
tile 0 to tile 1      westbound        154.2        250.9        416.0        114.6
tile 0 to tile 1      unload           154.2        271.4        416.0        119.8
tile 1 to tile 2      eastbound        152.8        262.2        421.4        116.9
tile 1 to tile 2      westbound        148.8        256.4        410.6        120.0
tile 1 to tile 2      unload           148.8        276.9        410.6        125.2
tile 2 to tile 3      eastbound        146.2        257.1        416.5        114.1
tile 2 to tile 3      westbound        143.7        249.7        407.8        115.0
tile 2 to tile 3      unload           143.7        270.2        407.8        120.2
tile 3 to tile 4      eastbound        148.0        268.1        416.6        122.7
tile 3 to tile 4      westbound        154.8        251.5        416.5        115.2
tile 3 to tile 4      unload           154.8        272.0        416.5        120.3
tile 4 to tile 5      eastbound        153.2        262.9        421.8        117.6
tile 4 to tile 5      westbound        149.5        256.8        411.3        120.4
tile 4 to tile 5      unload           149.5        277.3        411.3        125.5
tile 5 to tile 6      eastbound        117.6        264.9        393.5        123.5
tile 5 to tile 6      westbound        151.6        221.2        417.3         92.1
tile 5 to tile 6      unload           151.6        241.6        417.3         97.3
tile 6 to tile 7      eastbound        147.8        268.2        416.5        122.7
tile 6 to tile 7      westbound        154.8        251.4        416.5        115.0
tile 6 to tile 7      unload           154.8        271.8        416.5        120.2
tile 7 to tile 8      eastbound        153.4        262.6        421.9        117.3
tile 7 to tile 8      westbound        149.2        257.0        411.1        120.5
tile 7 to tile 8      unload           149.2        277.5        411.1        125.6
tile 8 to tile 9      eastbound        143.5        260.8        414.2        117.4
tile 8 to tile 9      westbound        147.4        247.1        411.2        112.8
tile 8 to tile 9      unload           147.4        267.6        411.2        118.0
tile 9 to tile 10     eastbound        147.9        268.1        416.6        122.6
tile 9 to tile 10     westbound        154.7        251.4        416.4        115.1
tile 9 to tile 10     unload           154.7        271.9        416.4        120.3
tile 10 to tile 11    eastbound        152.8        263.2        421.3        117.9
tile 10 to tile 11    westbound        149.9        256.3        411.7        119.9
tile 10 to tile 11    unload           149.9        276.8        411.7        125.0
====================  =========  ===========  ===========  ===========  ===========

The port budgets counted from ``u_npu_tx.g_entry[21].low_q[45]`` (``clk_core``)
and ``u_regs.iterations_o[3]`` (``clk_cfg``) at the slow corner, and from
``u_npu_tx.g_entry[8].high_q[39]`` and ``u_regs.w_data[13]`` at the fast one.

Handoff
-------

``build/ofe_tile/handoff`` and ``build/ofe_top/handoff`` each hold ten pieces:
the GDS (the top's with the tiles' layout), the LEF abstract, the merged timing
views at the slow, fast and typical corners, the netlist with and without the
physical-only cells, the SPEF, and the functional and shift constraints.

Flow figures of the released top
--------------------------------

=================================  ==============================================
figure                             value
=================================  ==============================================
setup, hold in the flow            +13.5 ps (slow), +15.2 ps (fast)
global route                       775 gcell edges over the held-back share
router violations                  0
change stage                       1,852 cells added (1,826 ``HB1xp67``)
hold buffers                       4,594 cells, 278.8 of 5,205.9 um2, 5.36%
SLVT cells                         2,057 of 35,107, 5.86%
whole block's hold buffers         3.85% (12 tiles at 239.8 of 6,397.2 um2 each)
=================================  ==============================================

What was not checked or stays open
----------------------------------

* DRC ran on a sample of windows (492 of 2,457 at the top, 36 of 108 in the
  tile), and not inside the SRAMs, which have no layout in the kit. Markers of
  15 rules at the top (909,724) and 10 in the tile (11,197), which stock blocks break
  too, are not judged by the sign-off command.
* The kit has no LVS deck: LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device; at the top the tiles were traced to their pins
  and not checked inside, which their own run does.
* The SRAMs' timing views are typical only, with a 10% derate: every path
  through them is an estimate, as is their share of power and drop.
* The drop analysis takes each tile as one sink at its centre
  (``top_closure.rst``).
* Three mutants inside the lane survived the release's mutant checks without
  proof. Commit f19bed9, after the release and with no change to the RTL,
  proves them equal at the lane's ports under the front's rate (``make
  lane_mutants``, ``tb/README.rst``). The gate-level runs hold no assertions,
  so they do not judge the rates.
* The sign-off command's ``faults`` check had no project fault listed.
