Integration notes
=================

These notes are for the SoC that instantiates ``ofe_top``. The ports and
registers are in *Crowfoot-OFE interface*. Every figure names the run that
gave it; the runs are recorded in ``runs/``. ``R`` is the release run of
``runs/release.rst``: the whole sign-off of both levels and the project's
checks on the layouts built from one clean checkout.

Figures that rest on the SRAMs' timing views are estimates, because the kit
gives those macros a typical view only (see SRAM caveats below). Figures of
the top that rest on the tile are taken from the tile's own abstract and
timing views, except where flat timing is named.

Release 1.1
-----------

Release 1.1 adds the read-only register ``JOB_CYCLES`` at 0x028, the
``clk_core`` cycles of the last job that ended with DONE (*Crowfoot-OFE
interface*, section Job cycles). Its ports, pins, outline, views of the tile
and clocks are those of release 1.0, so a SoC built for release 1.0 takes it
as it is, with three differences: a read or write of 0x028 now returns OKAY
where release 1.0 returned SLVERR, ``ID`` reads 0x0FE10101 in place of
0x0FE10100 (its minor release field, so software can tell the releases
apart), and two scan chains are longer (below). ``RR`` is the release 1.1 run of ``runs/release-1.1.rst``, which
rebuilt release 1.0 from the same commit and made the change on it.

Clocks
------

Drive ``clk_core`` at 1.44 GHz (694 ps) and ``clk_cfg`` at 720 MHz (1,388 ps)
from one source, with rising edges together at the block's two clock pins.
The block times the two clocks as synchronous, with 20 ps of setup and 8 ps of
hold uncertainty on each, and has no synchroniser between them. Its sign-off
takes no phase error between the two pins: any that the SoC leaves comes out
of the slack of the register pairs that cross between the clocks.

Inside the block the ``clk_cfg`` tree is a matched branch, built to the
arrival of ``clk_core`` at the west end. The project's clock-tree check (R)
gives these arrivals from the flow's extraction, each register's arrival taken
midway between its early and late arrival:

=============================================  ==================  ==================
figure                                         slow                fast
=============================================  ==================  ==================
``clk_core`` at the top's own registers, mean  560.5 ps            369.4 ps
(earliest to latest)                           (543.6 to 617.0)    (353.6 to 406.6)
``clk_core`` at each tile's registers, mean    576.6 to 597.3 ps   374.2 to 392.9 ps
``clk_cfg`` at its 165 registers, mean         555.8 ps            373.6 ps
skew between the clocks at the 83 register     7.0 ps              12.1 ps
pairs that cross (limit 30 ps)
latest register (insertion, limit 646 ps)      617.0 ps            406.6 ps
=============================================  ==================  ==================

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

Every port budget of the block counts from the clock arrival at the block's
own port registers, not from the clock pin. The constraints name, for each
clock, the register whose arrival is nearest the mean arrival of that clock's
registers, and count the port delays from its clock pin. Balance the SoC's ISP
source, NPU sink and AXI4-Lite master registers to that arrival, or the budgets
do not hold:

=======================  ===============  ==============================
port group               budget           counted from
=======================  ===============  ==============================
``isp_*`` inputs,        310 ps, minimum  ``clk_core`` at the reference
``npu_ready``            0 ps             register
``npu_*`` outputs,       310 ps, minimum  ``clk_core`` at the reference
``isp_ready``            0 ps             register
``axi_*`` both ways,     600 ps, minimum  ``clk_cfg`` at the reference
``irq``                  0 ps             register
=======================  ===============  ==============================

The mean clock arrival at the port registers, which the SoC balances to, is
sign-off's (R), from its own extraction of the routed top:

=========  ==============================  ==============================
corner     ``clk_core``, 274 registers     ``clk_cfg``, 85 registers
=========  ==============================  ==============================
slow       571.8 ps (spread 22.2 ps)       566.9 ps (spread 0.8 ps)
typical    466.8 ps (spread 13.9 ps)       469.9 ps (spread 0.6 ps)
fast       411.2 ps (spread 12.5 ps)       418.9 ps (spread 0.5 ps)
=========  ==============================  ==============================

The spread is the largest distance of one port register from the mean, which
sign-off holds within 5% of the period. Sign-off times each port from the
reference register's early arrival for hold and its late arrival for setup,
with no common-path credit between that register and the capturing one: on the
worst AXI4-Lite input at the fast corner the reference's early arrival was
391.5 ps and the capturing register's late arrival 446.0 ps (R). The SoC's
own registers see the same derates, so leave the same allowance on its side.
With it the block met every port at every corner (R): the worst setup was
+13.2 ps at the slow corner on ``isp_valid`` and the worst hold +8.5 ps at the
fast corner on ``axi_araddr[7]``.

Resets
------

Assert ``rst_core_n`` and ``rst_cfg_n`` together at power-up, and hold each for
at least three cycles of its clock. Each reset is asynchronous at the pin and
passes a two-flop synchroniser of its own clock, so the logic behind it resets
two to three cycles after the pin and releases two to three cycles after the
pin is released. ``rst_cfg_n`` is the AXI4-Lite interface reset: assert it
together with the master's reset. Either reset may be asserted alone later,
with the outcome given in *Crowfoot-OFE interface*, section Resets. In test
mode the synchronisers are bypassed, so assert both resets on leaving test
mode.

At power-up ``isp_ready`` and ``npu_valid`` are undefined up to and including
the third ``clk_core`` edge that sees both resets low, and the AXI4-Lite ready
and valid outputs up to and including the second such ``clk_cfg`` edge. Hold
``isp_valid`` and ``npu_ready`` low, and the AXI4-Lite master in reset, until
those edges have passed.

A core reset alone ends an open flow without ``npu_last`` and sets NPU_CUT.
Drop the NPU's partial packet, for example by resetting the NPU, before the
next job's flow, which would otherwise continue it.

Test
----

Scan shift runs at 200 MHz on both clock ports with ``test_mode`` and
``scan_en`` held high and both resets released. Sign-off's shift mode gives
the tester 1,000 ps after a shift edge to drive every input and strobes every
output 1,000 ps before the next edge, both counted from the port registers'
clock as above.

=================================  ======  ==========================
chain                              flops   ``scan_out`` against
                                           ``scan_in``
=================================  ======  ==========================
``scan_in[0]`` to ``scan_out[0]``  10,996  same (release 1.0)
``scan_in[0]`` to ``scan_out[0]``  11,029  inverted (release 1.1)
``scan_in[n]`` to ``scan_out[n]``  11,009  inverted
for n = 1, 3, 5, 7
``scan_in[n]`` to ``scan_out[n]``  10,997  inverted
for n = 2, 4, 6
``scan_cfg_in`` to                 165     inverted (``clk_cfg``,
``scan_cfg_out``                           release 1.0)
``scan_cfg_in`` to                 197     inverted (``clk_cfg``,
``scan_cfg_out``                           release 1.1)
=================================  ======  ==========================

The lengths and polarities are those of the project's scan-shift check on the
released netlists (R), which shifts 256 pattern bits through every chain of the
flat gate-level netlist. Release 1.1 adds the job timer's 33 flops to the end
of chain 0 in the top and the register block's 32 copies of the count to the
``clk_cfg`` chain; the other chains are as in release 1.0. The scan flops have only an inverted output, so a
chain inverts when its length is odd. The ``clk_core`` chains run through every tile and end in the top's
own flops; each segment is ordered by clock leaf, so no shift path captures on
a leaf clocked more than 8 ps later than its own.

Power
-----

The static drop budget is 3% of the supply on each rail, shared as 0.5% in the
tile and 2.5% at the top. The top's analysis takes its feed points under the
SoC's bumps: each rail has a bump every 50 um in both directions, the two rails
offset by 25 um, each on a 16 um pad, and the block is fed on its own M9 straps
where they pass under one of the rail's pads. The SoC must provide bumps at
least that dense over the block, or its own analysis must show the same
drop at the block's M9. With them the drop of release 1.0's top is:

=========  ================  =================  ===========================================
rail       top (limit 2.5%)  tile (limit 0.5%)  worst point of the top
=========  ================  =================  ===========================================
VDD        2.13%, 14.9 mV    0.35%, 2.5 mV      ``g_tile[3]``'s pin at (421.49, 58.46) um
VSS        2.04%, 14.3 mV    0.41%, 2.8 mV      ``g_tile[9]``'s pin at (939.70, 58.45) um
=========  ================  =================  ===========================================

Together the two levels use 2.48% (VDD) and 2.45% (VSS) of the 3% on each
rail.

The tile's figures are its sign-off's, and the top's are the sign-off
command's power and drop checks on the released top in the release 1.1 run
(``runs/release-1.1.rst``), with each SRAM at its own Liberty view's power. The
changed top of release 1.1 reads the same drop. The analysis draws each tile's
whole current at one node, the tile's centre, which is where the top's figure
is worst; the top's own cells read at most 0.91%.

Power at the workload (the top-level testbench's workload run, simulated on the
final netlists with their parasitics at the typical corner), from the same run:
498.4 mW in all for release 1.0's top and 498.6 mW for release 1.1's, of which
28.26 mW in each tile by the tile's own run and about 4.1 mW in each SRAM by
the kit's typical view. The SRAMs' share rests on that view, so the total is
an estimate. Release 1.0's own record gave 612.4 mW and a drop of 2.15% (VDD)
and 2.05% (VSS), because its limits added the specification's estimates of
4 mW for each 256 x 256 macro and 1.5 mW for each 256 x 64 macro on top of the
views' own power, 114 mW in all, and so counted the SRAMs twice.

Pins
----

The ISP stream's 131 pins sit on M5 on the north edge, from x = 4.2 um to
116.5 um (``isp_valid``, ``isp_last``, ``isp_ready``, then ``isp_data[0]`` to
``isp_data[127]`` from west to east). The NPU stream's 131 pins sit on M5 on
the south edge, from x = 70.0 um to 119.9 um in the same order. The AXI4-Lite,
clock, reset, interrupt and scan ports are on M4 on the west edge. The order
of the ISP and NPU pins, with layer and position, is in
``views/ofe_top.pins.csv``, which the top's sign-off compares with the one that
the floorplan writes. Route the SoC's stream registers to those pins.

SRAM caveats
------------

* The kit's SRAM macros (``fakeram7_256x256`` for the 24 state macros and
  ``fakeram_256x64`` for the 12 frame macros) have a typical Liberty view only.
  The block's slow and fast corners take that view with a 10% derate (late
  1.10, early 0.90), so every timing figure on a path through an SRAM is an
  estimate.
* The kit has no GDS for these macros. The top's GDS holds them as empty cells
  with their LEF pins, so the block's DRC and LVS do not see inside them. The
  SoC must merge the SRAMs' layout from the memory supplier.
* Their power is the kit's typical view's, as above.

Hand-off views
--------------

``make handoff`` builds, for each level, into ``build/LEVEL/handoff/``: the
GDS (the top's with the tiles' layout merged), the LEF abstract, the timing
views at the slow, fast and typical corners (arcs of the functional and the
shift mode in one view, each arc enabled by the value of ``scan_en``), the
netlists with and without the physical-only cells, the SPEF and the
constraints of each mode. The committed copies of the tile's and the top's
abstracts and timing views, and the top's pin order, are in ``views/``; the
same target rebuilds them there, and the top's sign-off fails when the tile's
views or the pin order differ from the rebuilt ones.
