Runs
====

Each row is a run that decided something. Slacks are in ps at the slow corner
for setup and the fast corner for hold, with 5% OCV and the constraints'
uncertainty. Placement runs use ideal clocks, and their hold is before hold
repair, which belongs to the clock tree stage. Later runs use the built tree,
on placed wires (cts), global routes (grt) or extracted wires (route and
final). Overflow counts the gcell edges over the capacity that global routing
holds back, and DRC the router's violations. The records beside this file give
the cause, the fix and the report lines.

===========================  ===============  ======  =======  ======  ==========  ========  =====  =========  =====================
run                          tile netlist     stage   outline  WNS     TNS         hold WNS  over-  DRC        placed cell area
                                                                                             flow
===========================  ===============  ======  =======  ======  ==========  ========  =====  =========  =====================
``tile_outline`` (first)     37,427 cells,    place   82 x     +23.0   0           -42.9     none   none       6,153 um2, 69.9%
                             6,776 flops              110
``tile_slvt`` (barred)       37,427 cells,    place   82 x     +0.9    0           -42.9     none   none       6,256 um2, 71.1%
                             6,776 flops              110
``tile_slvt`` (live RTL)     37,327 cells,    place   82 x     -9.3    -98.4       -43.0     none   none       6,133 um2, 68.0%
                             6,780 flops              112.6
``tile_slvt`` (final)        37,327 cells,    place   82 x     +21.5   0           -43.0     none   none       6,128 um2, 67.9%
                             6,780 flops              112.6
``tile_clock_tree`` (LVT)    37,327 cells,    cts     82 x     +0.5    0           +5.1      none   none       6,538 um2, 72.9%
                             6,780 flops              112.6
``tile_clock_tree`` (SLVT)   37,327 cells,    cts     82 x     +1.2    0           +5.4      none   none       6,359 um2, 71.0%
                             6,780 flops              112.6
``tile_route`` (global)      37,327 cells,    grt     82 x     -33.6   -333.1      +2.3      19     none       6,359 um2, 71.0%
                             6,780 flops              112.6
``tile_route`` (first)       37,327 cells,    final   82 x     -1.9    -4.4        +1.9      19     0          6,359 um2, 71.0%
                             6,780 flops              112.6
``tile_route`` (repair)      37,327 cells,    final   82 x     +0.9    0           +4.2      19     0          6,397 um2, 71.4%
                             6,780 flops              112.6
===========================  ===============  ======  =======  ======  ==========  ========  =====  =========  =====================

The first row missed the SLVT limit (38.9% of the cells) and the second row the
utilization target (66.0% at the scan stage after the RTL grew). The last
placement row passes ``make check_floorplan`` in full. The LVT clock tree
missed the tile's insertion budget of 200 ps, and the first route missed setup
by 1.9 ps after extraction. The last row is the delivered tile, whose
sign-off of timing and layout kept +5.1 ps of setup and +3.8 ps of hold. Cell
area from the clock tree on counts no fill or taps.

Top runs
--------

The top's rows use the same slacks, at the slow corner for setup and the fast
corner for hold, with the tiles and SRAMs by their timing views. Hold buffers
and the SLVT share are those of ``cell_mix.py`` on the stage's DEF. The
records are ``top_clock_tree.rst`` and ``top_route.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS, TNS
     - hold WNS, TNS
     - overflow
     - DRC
     - hold buffers
     - SLVT
   * - ``top_clock_tree`` (one call)
     - cts
     - -70.2, -1,417.7
     - +5.8, 0
     - none
     - none
     - 4,381 cells, 5.85%
     - 2.84%
   * - ``top_clock_tree`` (gates first)
     - cts
     - -16.4, -19.4
     - +5.1, 0
     - none
     - none
     - 4,196 cells, 5.34%
     - 3.22%
   * - ``top_route`` (abutted frame macros)
     - final
     - -5.3, -40.4
     - -24.6, -1,464.9
     - 91
     - 9
     - not measured
     - not measured
   * - ``top_route`` (one delay cell, gap 0.144 um)
     - final
     - -14.3, -157.6
     - -10.5, -543.4
     - 171
     - some
     - 9,734 cells, 10.83%
     - 4.20%
   * - ``top_route`` (frame gap 0.144 um)
     - final
     - -18.1, -851.3
     - -9.9, -406.6
     - 219
     - 24
     - 8,571 cells, 9.91%
     - 3.97%
   * - ``top_route`` (frame gap 0.096 um)
     - final
     - -1.9, -1.9
     - -28.1, -1,839.6
     - 280
     - 0
     - 8,131 cells, 9.35%
     - 3.62%
   * - ``top_clock_tree`` (clk_cfg with buffers)
     - final
     - +3.0, 0
     - -22.7, -1,151.0
     - 255
     - 0
     - 8,387 cells, 9.52%
     - 3.43%
   * - ``top_signoff`` (M6 double width, chain ends)
     - final
     - -6.4, -35.5
     - -19.1, -897.5
     - 377
     - 0
     - 8,260 cells, 9.59%
     - 3.89%
   * - ``top_signoff`` (chain ends fixed)
     - final
     - -20.2, -433.0
     - -8.5, -253.9
     - 329
     - 0
     - 8,741 cells, 10.0%
     - 4.19%

   * - ``top_closure`` (scan by leaf, rising 8 ps bins, buffered trunk)
     - final
     - +9.5, 0
     - +9.0, 0
     - 309
     - 0
     - 3,186 cells, 3.98%
     - 4.55%
   * - ``top_closure`` (falling bins, commit c2b57a0)
     - final
     - +16.3, 0
     - +9.1, 0
     - 347
     - 0
     - 3,203 cells, 3.97%
     - 4.62%
   * - ``top_closure`` (M6 pairs every 2.16 um)
     - final
     - +27.0, 0
     - +9.7, 0
     - 775
     - 0
     - 2,751 cells, 3.35%
     - 6.18%
   * - ``top_closure`` (and hold padded to 15 ps)
     - final
     - +13.5, 0
     - +15.2, 0
     - 775
     - 0
     - 4,594 cells, 5.36%
     - 5.86%

The row of 8872b51 (chain ends fixed) was the top delivered before the
closure work, whose record is ``top_signoff.rst``. It
missed hold on the ISP and NPU stream ports and the hold-buffer limit, as
``top_route.rst`` explains, and setup by 20.2 ps on the register block's paths
between the two clocks. The rows of ``top_closure`` are described in
``top_closure.rst``; the last of them is the released top's recipe, whose
release run is recorded in ``release.rst``. Overflow is
that of global routing, over the quarter of the tracks that it holds back.

Release 1.1, the engineering change that adds ``JOB_CYCLES`` on the released
top, is recorded in ``release-1.1.rst``, with the generated record of its run
in ``release-1.1-record.rst``.

Release 1.2, the power recovery on the routed layouts of release 1.1, is
recorded in ``release-1.2.rst``, with the generated record of its run in
``release-1.2-record.rst``. Its two inputs are recorded before it: the power
by class of release 1.1 in ``recovery-breakdown.rst``, and the correlation of
the flow's timing with sign-off's in ``recovery-correlation.rst``.

Release 1.2.1, the same layouts judged by corrected project checks, is
recorded in ``release-1.2.1.rst``, with the generated record of its run in
``release-1.2.1-record.rst``. The cause of release 1.2's flat timing failure
is recorded in ``flat-timing.rst``, with the tile paths of five timing
sessions in ``flat-timing-paths.rst`` and ``flat-timing-hold.rst``
(generated by ``scripts/correlation/flat_paths.py``); the correlation on the
recovered layouts is the last section of ``recovery-correlation.rst``.

Release 1.2.2, the change of release 1.1 with its START mend made again on
release 1.0's routed top and the power recovery made again on it, is recorded
in ``release-1.2.2.rst``, with the generated record of its run in
``release-1.2.2-record.rst``.
