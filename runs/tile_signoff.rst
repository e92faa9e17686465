Tile sign-off
=============

Whole sign-off run of ``ofe_tile`` (``signoff run signoff/ofe_tile.toml --record``) on the
layout built from commit 8a97111. Summary lines of its output:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 23 s
   PASS  design       14 of 14 items passed, 30 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  bench        9 of 9 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 58 s
   PASS  crossings    2 of 2 items passed, 93 s
   PASS  equiv        5 of 5 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  electrical   13 of 13 items passed, 148 s
   PASS  slack        30 of 30 items passed, 153 s
   PASS  corners      11 of 11 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 202 s
   PASS  routing      6 of 6 items passed, 281 s
   PASS  gatesim      12 of 12 items passed, 282 s
   PASS  mutants      2 of 2 items passed, 339 s
   PASS  power        3 of 3 items passed, 366 s
   PASS  drc          3 of 3 items passed, 373 s
   PASS  ir           2 of 2 items passed, 410 s
   PASS  rtl          6 of 6 items passed, 471 s
   PASS  exceptions   3 of 3 items passed, 641 s
   PASS  constrained  19 of 19 items passed, 642 s
   PASS  clocks       10 of 10 items passed, 642 s
   PASS  sdc          20 of 20 items passed, 643 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_iteration_cycles=512 bench_cycles=2963 synth_cells=37327 die_area_um2=9233.2 core_area_um2=9020.3 cell_area_um2=6397.2 wire_length_um=2.4392e+05 power_mw=28.267 period_ns=0.694 setup_slack_ns=0.005055 hold_slack_ns=0.003843 timed_endpoints=29028 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS ofe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Mutant survivors of ``signoff run signoff/ofe_tile.toml --only mutants`` (into
``build/signoff/h_mut_tile``), which caught 28 of 30 mutants and 19 of 20 in
control logic:

==========================================================  ==========================================
survivor                                                    outcome
==========================================================  ==========================================
12, ``ofe_tile_seq.sv`` flush count enable inverted         proved equal at ``ofe_tile_seq``
                                                            (``make mutant_proofs``, ``flush_count``)
15, ``ofe_lane.sv`` ``g_lane[1]`` ``rho_q[27]`` inverted    open: differs only for an ``ITERATE``
                                                            during a run, which the interface forbids
91, ``ofe_clk_gate.sv`` row buffer gate's reset term         open: the proof at ``ofe_tile`` ended
stuck at 0                                                  without an answer in 900 s
==========================================================  ==========================================

The reasons are given in the testbench's README, section "Mutants that no run
can catch".
