Runs
====

Each row is a run that decided something. Slacks are in ps at the slow corner
for setup and the fast corner for hold, with 5% OCV, the constraints'
uncertainty and ideal clocks. Hold is before hold repair, which belongs to the
clock tree stage. Overflow and DRC count wait for routing. The records beside
this file give the cause, the fix and the report lines.

=========================  ===============  ======  =======  =====  ==========  ========  =====  =========  =====================
run                        tile netlist     stage   outline  WNS    TNS         hold WNS  over-  DRC        placed cell area
                                                                                          flow
=========================  ===============  ======  =======  =====  ==========  ========  =====  =========  =====================
``tile_outline`` (first)   37,427 cells,    place   82 x     +23.0  0           -42.9     none   none       6,153 um2, 69.9%
                           6,776 flops              110
``tile_slvt`` (barred)     37,427 cells,    place   82 x     +0.9   0           -42.9     none   none       6,256 um2, 71.1%
                           6,776 flops              110
``tile_slvt`` (live RTL)   37,327 cells,    place   82 x     -9.3   -98.4       -43.0     none   none       6,133 um2, 68.0%
                           6,780 flops              112.6
``tile_slvt`` (final)      37,327 cells,    place   82 x     +21.5  0           -43.0     none   none       6,128 um2, 67.9%
                           6,780 flops              112.6
=========================  ===============  ======  =======  =====  ==========  ========  =====  =========  =====================

The first row missed the SLVT limit (38.9% of the cells) and the second row the
utilization target (66.0% at the scan stage after the RTL grew). The last row
passes ``make check_floorplan`` in full.
