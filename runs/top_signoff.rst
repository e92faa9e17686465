Top sign-off
============

The delivered top was built by ``make final LEVEL=ofe_top`` from commit 8872b51, the commit
that ends every scan segment on a flop that is not a synchroniser's first stage,
and judged by ``signoff run signoff/ofe_top.toml --record``. The tile inside it
is the signed-off tile.

Two layouts were judged. The first (M6 supply straps doubled, the last two
flops of a segment swapped when the last was a synchroniser's first stage)
failed the crossing check, because two first stages sat together at the end of
the segment to ``scan_out[0]``:

::

   fail reset/rst_core_n: rst_core_n to u_reset.u_core.u_sync.first: stage 1 of 2
   (u_reset.u_core.u_sync.first) must feed one flip-flop of its own clock and nothing else,
   and feeds scan_out[0], u_reset.u_core.u_sync.q_o

The stitching now ends each segment on the last flop that is not a first stage,
and the crossing check passes. The new chain order moved the placement, and
the flow's slacks moved with it:

==================================  ===================  ===================
figure                              first layout         delivered layout
==================================  ===================  ===================
setup WNS, TNS at the slow corner   -6.4, -35.5 ps       -20.2, -433.0 ps
hold WNS, TNS at the fast corner    -19.1, -897.5 ps     -8.5, -253.9 ps
hold buffers                        9.59% of cell area   10.0% of cell area
global route overflow               377 gcell edges      329 gcell edges
crossings (sign-off)                fail                 pass
==================================  ===================  ===================

The earlier whole run, on the layout before the M6 straps were doubled, read a
static drop of 3.05% (VDD) and 2.79% (VSS). Doubling the M6 straps moved these
only to 2.98% and 2.67%, so M6 is not the main resistance between the bumps and
the tiles' supply pins. The cause is not found yet.

Summary lines of the delivered layout's run:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 40 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 86 s
   PASS  crossings    3 of 3 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  bench        13 of 13 items passed, 171 s
   PASS  placement    4 of 4 items passed, 179 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  grid         7 of 7 items passed, 374 s
   PASS  parasitics   3 of 3 items passed, 478 s
   PASS  electrical   13 of 13 items passed, 481 s
   FAIL  slack        33 of 36 items passed, 489 s
   PASS  corners      11 of 11 items passed, 489 s
   PASS  gatesim      18 of 18 items passed, 528 s
   PASS  macros       15 of 15 items passed, 633 s
   PASS  rtl          7 of 7 items passed, 640 s
   PASS  power        4 of 4 items passed, 681 s
   PASS  exceptions   3 of 3 items passed, 804 s
   PASS  clocks       16 of 16 items passed, 804 s
   PASS  constrained  19 of 19 items passed, 805 s
   PASS  sdc          21 of 21 items passed, 807 s
   PASS  mutants      2 of 2 items passed, 826 s
   FAIL  ir           0 of 2 items passed, 1182 s
   PASS  lvs          7 of 7 items passed, 1198 s
   PASS  routing      6 of 6 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 2200 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_workload_from_ns=58 bench_workload_to_ns=15298 bench_iteration_cycles=525 bench_warp_cycles=6227 bench_cycles=45752 synth_cells=17103 die_area_um2=2.433e+05 core_area_um2=2.374e+05 cell_area_um2=5401.7 wire_length_um=1.1988e+06 power_mw=612.51 period_ns=0.694 setup_slack_ns=-0.019543 hold_slack_ns=-0.008741 timed_endpoints=68919 exceptions=7 excepted_endpoints=10 max_delays_ns=0.694
   SIGNOFF FAIL ofe_top (not signed off): 28 passed; failed: ir, slack; not applicable: frozen, antenna, faults, record
           fail setup/func/SS: -0.019543 ns (at least 0), isp_data[83] to u_isp_rx.beat_q[83]$_DFF_P_/D; 76 of 34282 endpoints miss, by 0.521 ns in all
           fail hold/func/FF: -0.008741 ns (at least 0), isp_valid to u_isp_rx.ready_q$_DFF_P_/D; 85 of 34277 endpoints miss, by 0.3102 ns in all
           fail hold/shift/FF: -0.008741 ns (at least 0), isp_valid to u_isp_rx.ready_q$_DFF_P_/D; 85 of 34273 endpoints miss, by 0.3102 ns in all
           fail drop/VDD: 2.9783 % (at most 2.5), 20.8 mV at g_tile[10].u_tile (1026.29, 58.462)
           fail drop/VSS: 2.6676 % (at most 2.5), 18.7 mV at g_tile[9].u_tile (939.696, 58.448)

The misses stand in ``signoff/pending`` with their figures. The run ended
SIGNOFF FAIL because the rows were written after it. With them, ``--only
slack`` on the same layout reads OPEN. The slack misses
share one cause at the ISP and NPU ports: their registers sit behind about
565 ps of clock tree, and the 5% derates spread one register's early and late
arrival by about 90 ps, which nearly closes the window that the 310 ps input
budget and the 0 ps minimum leave. Hold repair there costs setup at the slow
corner, so the two trade against each other.

Not run: an ECO on the routed database, and a third attempt on any of the
misses.
