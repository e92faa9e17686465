Top closure
===========

This record follows the top from the layout of commit 8872b51 (``top_signoff.rst``),
which missed setup, hold, the hold-buffer share and static drop, to the
released layout (``release.rst``). Each class was read from the timer's or the
drop analysis' reports first, and each fix was judged on a trial layout built
by the flow in a folder of its own. Slacks are the flow's, in ps, setup at the
slow corner and hold at the fast one, unless sign-off is named.

Hold padding and scan order
---------------------------

On the layout of 8872b51 the repair after routing had added 8,741 delay cells
(10.0% of the top's cell area, against under 7%). The timer's hold paths put
6,142 of them on scan-shift paths (into a flop's ``SI`` pin) between flops on
different clock leaves. The chains had been stitched by location before the
clock tree existed, so neighbours in a chain often hung on leaves whose
arrivals differed by tens of picoseconds, and every hop into a later leaf
needed padding at the fast corner.

``flow/ofe_top/scan_order.tcl`` now reorders each segment after the tree is
built: the flops of one leaf in a row, nearest first, and the leaves in bins of
clock arrival.

===================================  ==========  ==================================
trial                                stage       result
===================================  ==========  ==================================
leaves in rising arrival, no bins    grt, route  1,104 gcell edges of overflow near
                                                 the NPU ports (the chain crossed the
                                                 west end at every leaf); -166 ps
                                                 setup after routing: rejected
bins of 8 ps, rising, with the       cts         1,164 delay cells (1.59%)
buffered trunk below
                                     final       setup +9.5, hold +9.0, 3,186 delay
                                                 cells (3.98%), 4.55% SLVT
bins of 8 ps, falling (plan          cts         1,169 delay cells (1.60%)
review R3-3), commit c2b57a0
                                     final       setup +16.3, hold +9.1, 3,203 delay
                                                 cells (3.97%), 4.62% SLVT
===================================  ==========  ==================================

A hop now captures at most one bin (8 ps) later than it launches. The scan
shift check passes on every chain of each layout above that was checked
(c2b57a0 and the release).

A fault of the reorder, seen by the equivalence proof
-----------------------------------------------------

The first version of the reorder walked back from each scan output through
every buffer to find the segment's end. On ``scan_out[4]`` and ``scan_out[5]``
the repair had shared one buffer between the port and functional loads:

::

   scan_out[4]: <- scan_out[4](1 loads) output365(BUFx2_ASAP7_75t_R) <- net7831(3 loads)
     rebuffer7840(BUFx3_ASAP7_75t_R) <- _00786_(1 loads) u_npu_tx.g_entry\[4\].low_q\[15\]$_DFF_P_

so the reorder moved that buffer, and the two functional loads behind it, onto
another flop. The project's equivalence proof of the final top gave no answer
within its 600 s budget, which fails (continuous integration of commit 39950d7):

::

   equiv: finished in 491 s with exit code 2
   equiv:   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
   its share at 488 s; no-proof no relation between the registers was found
   equiv: FAIL

The placed netlist, before the reorder, proved equal in 6 s. The walk now stops
at a buffer that drives anything else (commit c2b57a0), and the netlist after
the clock tree and the final netlist each proved equal in 6 to 7 s.

Stream port timing and the clock trunk
--------------------------------------

On the layout of 8872b51 one port register's early and late clock arrivals,
read from the timer, lay 112 ps apart at the slow corner (514.7 to 627.1 ps)
and 86 ps at the fast one (391.7 to 478.2 ps). About half of that came from the
inverter repeaters of the trunk, whose input capacitance ranges from 5.3 to
7.4 fF, on top of the 5% derates. The trunk and the matched branches now use
``BUFx16f`` repeaters (commit 677f928, plan review R3-1), which narrowed that
spread to 84 ps and 57 ps at the clock-tree stage, and every stream port met
setup and hold in the flow and at sign-off (c2b57a0 and the release).

The trunk's non-default rule asked for twice the default width on M6 and M7,
which the kit's width table does not allow (0.032 um, then 0.16 um), so the
router had drawn the trunk at the default width. The rule is now 0.16 um at
0.072 um spacing. In the released DEF, 40 nets carry the rule, and of their
4,661 um of M6 and M7 only 31.8 um, in 45 pieces of at most 3.7 um next to
pins and vias, is marked ``TAPER`` (the default width); the rest is drawn at
the rule's width.

Hold at the AXI4-Lite inputs
----------------------------

Sign-off of the layout of c2b57a0 met setup (+18.2 ps at the slow corner) but
missed hold at the fast corner on 8 AXI4-Lite inputs by at most 0.8 ps, where
the flow read +9.1 ps on the same path:

===============================================  ===========  ===========
``axi_wdata[2]`` to ``u_regs.w_data[2]``, fast     flow         sign-off
===============================================  ===========  ===========
reference register's early clock arrival         345.4 ps     387.4 ps
capturing register's late clock arrival          390.4 ps     442.1 ps
data path from the reference arrival             66.8 ps      66.6 ps
slack                                            +9.1 ps      -0.8 ps
===============================================  ===========  ===========

Sign-off's extraction gives the clock trees about 12% more delay, and a port
path gets no common-path credit between its reference register and the
capturing one, so the 5% derates open the window by about 10 ps more. The
engineering-change stage now pads every path under 15 ps of hold
(``ECO_HOLD_MARGIN`` in the top's settings). On a trial layout it added 1,852
delay cells, most of them the smallest: hold +15.2 ps, setup +13.5 ps, delay
cells 5.36% of the cell area.

Static drop
-----------

Sign-off's drop analysis of 8872b51 read 2.98% (VDD) and 2.67% (VSS) against
the top's 2.5%, worst at the tiles' supply pins at y = 58.46 um, the middle of
the tile. The top's own cells beside the tiles read about 0.5%. The analysis
takes each tile as one sink: its voltage file holds one terminal a tile, at the
tile's centre (for ``g_tile[3]`` at 421.49, 58.46 um), so the tile's whole
current, about 40 mA at its 28.3 mW, enters the grid at one node of the M5
strap there. That node lay about 2 um of 0.12 um M5 (about 8 ohm) from the
nearest M6 strap of the top, whose pairs stood every 4.32 um. Doubling the M6
width had moved the figure only from 3.05% to 2.98%, since the M5 run, not M6,
was the resistance.

===================================  ==========================================
trial                                result
===================================  ==========================================
M6 grid shifted to centre a pair on  520 shorts after routing, and extraction
the tiles' middle row                stopped at the change stage (RCX-0577):
                                     taken out (commit 39950d7)
M6 pairs every 2.16 um, 0.288 um     global route over capacity on 775 gcell
wide (the same share of M6)          edges (347 before), 0 router violations, setup
                                     +27.0, hold +9.7, 3.35% delay cells,
                                     6.18% SLVT; sign-off drop 2.15% (VDD,
                                     ``g_tile[3]`` at 421.49, 58.46) and 2.05%
                                     (VSS, ``g_tile[9]`` at 939.70, 58.45)
===================================  ==========================================

The denser pairs halve the longest M5 run to a strap and double the vias into
each tile strap, for every cell of the tile and not only at the analysis' feed
point (plan review R3-4). They were adopted (commit efd8111). The worst point
is still the centre of a tile, so the figure still rests on the analysis
drawing a whole tile's current at one node. In the released layout the top's
own cells read at most 0.91% (VDD, at the west end), and the top's cells in
the tiles' row at most 0.47%, against 2.15% at the tiles' centre nodes
(voltage file of the release run's analysis). A flat analysis of both levels,
which would spread the tiles' current over their cells, was not made, and no
breakdown of the drop by layer was drawn from the analysis.
