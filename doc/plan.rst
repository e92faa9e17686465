Crowfoot-OFE implementation plan
================================

Crowfoot-OFE is built on ASAP7 as two levels. The top level, ``ofe_top``, holds
the register block, the job sequencer, the ISP intake, the twelve frame macros,
the warp unit, the flow output and the 24 state macros. Twelve instances of the
hardened tile, ``ofe_tile``, sit in one row under their state macros. This
document derives the floorplan, the clocking and the budgets. The arithmetic and
the cycle-level rules are in *Crowfoot-OFE specification*, the ports and registers in
*Crowfoot-OFE interface*.

Units
-----

=====  ==================  ===================================================
level  unit                job
=====  ==================  ===================================================
top    ``ofe_axil_regs``   AXI4-Lite slave and register file, on ``clk_cfg``
top    ``ofe_seq``         job sequencer and command chain
top    ``ofe_isp_rx``      ISP stream intake
top    ``ofe_frame_buf``   12 frame macros with bank decode
top    ``ofe_warp``        warp unit, one pixel a cycle
top    ``ofe_npu_tx``      flow output stream
top    ``ofe_job_timer``   job cycle count, on ``clk_core`` (release 1.1)
tile   ``ofe_tile_seq``    command feedthrough, addresses, macro select
tile   ``ofe_tile_chain``  load and unload chain stages
tile   ``ofe_lane``        dual step, thresholding and flow step, two a tile
tile   ``ofe_rsqrt``       reciprocal square root, two a lane
tile   ``ofe_halo``        boundary-column exchange
=====  ==================  ===================================================

SRAMs, clock gates and synchronisers sit behind the wrappers
``ofe_sram_256x256``, ``ofe_sram_256x64``, ``ofe_clk_gate`` and ``ofe_sync``.

``ofe_job_timer`` (release 1.1) is one 32-bit saturating counter with its
increment in one cycle, not split into halves. It starts at 1 on the edge after
the sequencer's START acknowledge rises, counts while the sequencer is busy and
has not raised DONE, and then holds until the next START, so the count is
complete from the cycle after DONE and stays so while the register block copies
it, at least two ``clk_core`` cycles later. The acknowledge register resets
with the core reset; the count resets only while both synchronised resets are
asserted, so that a core reset alone keeps it. The register block's copy,
``job_cycles_q``, is a ``clk_cfg`` register loaded on the edge that takes DONE,
and reset by the configuration reset. The 32 bits cross from ``clk_core`` to
``clk_cfg`` as a path between two clocks of one source, timed in one
``clk_core`` period like the other such paths, with no exception.

Throughput
----------

A tile reads one state word and writes one every two cycles, so its 256 words
take 512 cycles an iteration. Each lane takes a pixel every other cycle and
needs three reciprocal square roots a pixel, so each lane has two ``ofe_rsqrt``
units, each used twice a pixel. Back-to-back iterations overlap without a gap,
so the iteration time approaches 512 cycles plus the tile stagger and the
pipeline tail divided by the number of iterations, against the limit of 600.

A warp pass unloads each tile's words in stripe order, one pixel a cycle:
6,144 cycles plus the round trip of the chains (about 50 cycles) and the gaps
at tile changes (about 4 cycles each), against the limit of 6,400.

With ``LANES`` = 1 one lane takes every pixel, and an iteration takes about
1,060 cycles. That size misses the iteration limit and is not delivered.

Clocks
------

``clk_core`` (694 ps) and ``clk_cfg`` (1,388 ps) come from one source and rise
together. They are timed as synchronous clocks, so no asynchronous crossing
exists inside the block. Only the register block runs on ``clk_cfg``.

The clock enters at the west edge. The top builds a trunk to the row centre and
splits it in halves down to each tile's clock pin at the middle of its north
edge, in the strip of top-level rows between the macro row and the tile row.
The path to the farthest tile pin is at least 1.11 mm. The trunk is therefore
built by script on wide (0.16 um) M6 and M7 with SLVT ``BUFx16f`` repeaters at
most 130 um apart. The kit's width table allows no width between the default
0.032 um and 0.16 um. Buffers are used rather than inverters because their
input capacitance is a third of a matching inverter's, and the capacitance
range of the kit's input pins (about 30%) otherwise adds to the 5% derates: with
inverters, one register's early and late clock arrival lay 112 ps apart at the
slow corner, which closed the window of the stream ports. The west-end logic
and the ``clk_cfg`` registers get branches of matched delay, built from the
same wire and repeaters, so that they track the trunk across corners.

================================  ==========
budget at the slow corner         value
================================  ==========
insertion to a tile clock pin     420 ps
insertion inside a tile           200 ps
total insertion                   620 ps (limit 646 ps)
skew inside a tile                60 ps
skew across the block             120 ps
skew between adjacent tiles       25 ps
``clk_cfg`` against ``clk_core``  30 ps
================================  ==========

Each tile's state macros are clocked from that tile's branch, 60 to 100 ps
before the tile's north-edge registers. The read path from a macro to a tile
register has about 330 ps of setup slack to give, and the early clock covers
the macros' 50 ps input hold without buffers.

Tile links and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every inter-tile signal is registered on both sides of the channel with no logic
between. The channel is a hard placement blockage, so the top cannot pad a link,
and each tile's link inputs carry 70 ps of hold margin at the fast corner:

=========================================================  =====
item                                                       ps
=========================================================  =====
skew between adjacent tiles                                25
5% derate on the unshared branches (worst, tiles 5 and 6)  24
hold uncertainty                                           8
flat timing against the tile alone                         5
east and west edge registers of one tile                   at most 10
total                                                      about 70
=========================================================  =====

One link input deviates from "no logic between". The unload chain's word input
``ul_e_i[255:0]`` passes a 2:1 multiplexer inside the receiving tile, which
puts the tile's own read word on the chain during its ``UNLOAD``, and its valid
bit ``ul_e_i[256]`` passes an OR gate before the valid register and drives the
enable of the word register's clock gate. The logic sits inside the tile, so
the channel still holds none, and it adds delay to these paths, which helps
hold. A register ahead of the multiplexer would make two registers a tile on
the unload chain, against the chain's timing in *Crowfoot-OFE specification*
(one register a tile). The flat timing check reports these inputs
on a line of their own: on the released layout (release run) their worst setup
slack over the eleven boundaries is 143.7 ps at the slow corner and
407.8 ps at the fast one, and their worst hold slack 241.6 ps at
the slow corner and 97.3 ps at the fast one.

Stage budget
~~~~~~~~~~~~

At the slow corner a stage has 694 ps less 20 ps of uncertainty, 78 ps of LVT
scan-flop clock-to-output, 33 ps of setup and the 5% derate on the rest, which
leaves about 500 ps of logic.

The read path from a state macro to a tile register is budgeted as 240 ps of
derated clock-to-output, 60 ps of wire and buffers, 35 ps of setup and 20 ps of
uncertainty, so its register takes the read data with no logic in front.

Resets and test
---------------

Each reset is asserted and released through a two-flop synchroniser of its own
clock and resets the logic synchronously, because no ASAP7 scan flop has an
asynchronous reset. The tile reset enters each tile on its west edge and passes
east one register a tile. Full scan uses mux-D scan flops, swapped in after the
floorplan. The ASAP7 scan flop has only an inverted output, so the chains
invert. Each of the eight ``clk_core`` chains runs from ``scan_in[i]`` into
tile 0, east through one segment of every tile, turns at tile 11, returns west
through a second segment of every tile and ends in the top's own flops before
``scan_out[i]``. One chain serves ``clk_cfg``. Shift runs at 200 MHz on both
clock ports.

The top's flops are stitched by location after placement and reordered once
the clock tree is built. Each segment then takes the flops of one leaf buffer
in a row, and the leaves in bins of 8 ps of clock arrival, in falling order, so
that no shift path runs into a leaf clocked more than 8 ps later than its own. Stitched by
location alone, about 6,100 delay cells padded the shift paths between leaves.

Floorplan
---------

================================  ===========================================
region                            size
================================  ===========================================
tile outline                      82 x 112.6 um, set from the first synthesis
                                  (37,327 cells) with scan flops in, at 64%
                                  utilization (82 x 100 um in the first plan)
tile pitch and channel            86.4 um, with a 4.4 um channel under a hard
                                  placement blockage
state macro pair above a tile     82 um wide: two 33.25 um macros and a
                                  15.5 um pin channel
strip between macros and tiles    8.1 um of top-level rows (30 rows)
west end                          120.1 um wide, full height
die                               1,161.2 x 209.5 um, aspect 5.5
================================  ===========================================

The die width is the west end (120.1 um) plus twelve tile pitches of 86.4 um
(1,036.8 um) and a margin. The pitch is the macro pair's 82 um plus the channel,
rounded up to the 0.432 um grid on which the sites, rows and M3 to M5 tracks all
repeat, so that every tile's edge pins land on the top's tracks. The height is
the tile (112.9 um in rows) plus the strip (8.1 um), the state macro row
(84.2 um) and a 2.2 um margin on each side. The tile came out 12.6 um taller
than planned because its 6,780 flops and two 14,600-cell lanes need
9,020 um2 of core at 64%.

The state macros sit in a row above their tiles. ASAP7 is a FinFET kit, so a
macro may be mirrored but never turned by 90 degrees, and the kit's 256 x 256
macro keeps its pins on a long vertical edge. The two macros of a pair face
their pins into the 15.5 um channel between them (left macro at R180, right at
MX), with clock, address and enables at the south end, next to the strip. Their
nets run down on M5 and M7 over the macros, which block only M1 to M4, and
enter the tile's north edge on M3 and M5. This departs from the specification's
south-facing macro pins, which no orientation of this macro can give.

Tile links use M4 pins on the east and west edges, each east pin at the same
offset as its west twin. The west end holds the second-frame banks in two
columns of four macros facing the warp unit, the first-frame macros in a third
column beside the ISP intake, and the register block beside the west-edge pins.
The ISP pins sit over the west end on the north edge, the NPU pins on the south
edge.

================  ===============  =====================================
tile edge         pins             layer
================  ===============  =====================================
west and east     about 650 each   M4, two tracks a pin
north             about 800        M3 and M5
================  ===============  =====================================

Layers and power
----------------

Tiles route on M1 to M5 and carry their supply straps and pins on M5. The top
routes signals up to M7 and its grid on M8 and M9, with straps down to the
tiles' M5, the macros' M4 and the rows of the strip and the west end.

The static drop limit of 3% a rail is shared between the levels, because their
drops add: 0.5% in the tile, which is fed over its M5 straps, and 2.5% at the
top, which carries about 1.9 W/mm2 across the die. The top's feed points are the
SoC's bumps over the block, not every strap. Sign-off takes each SRAM macro's
power from the kit's views at the workload, about 4.0 mW for either size, which
is at or above the specification's estimates of 4 mW and 1.5 mW. Release 1.0
added those estimates on top of the views' power, which counted the SRAM power
twice; from release 1.1 the limits add nothing.

A tile's current reaches the top's grid only through M6 straps crossing its
0.12 um M5 straps, about 4 ohm a micron, so the run of M5 between a tile cell
and the nearest M6 strap sets much of the drop at the tiles. The top's M6
carries a VDD and VSS pair of 0.288 um straps every 2.16 um, and M7 straps of
0.544 um every 5.4 um, under M8 and M9 straps of 1.6 um every 6 um. With a
pair every 4.32 um, of twice the width, the tiles' supply pins read 2.98% of
drop at sign-off; every 2.16 um they read 2.15% (release run,
``runs/top_closure.rst``).

Budgets
-------

=====================  ============================================  ==========
item                   plan                                          limit
=====================  ============================================  ==========
tile cells             37,327 at first synthesis (26,000 planned)    52,000
top cells              25,000 outside the tiles                      50,000
tile flops             6,780 at first synthesis                      none
tile area              5,231 um2 of cells, 9,020 um2 at 64%          64% util.
hold buffers           under 7% of cell area                         7%
SLVT cells             at most 28% of cells                          28%
=====================  ============================================  ==========

The tile holds about 7,000 flops because all 128 bits of a pixel ride about 30
cycles from read to write (the macro has no write mask), plus about 2,000 link
and macro registers.

Engineering change of release 1.1
---------------------------------

Release 1.1 adds ``JOB_CYCLES`` as an engineering change on the routed layout
of release 1.0, which stays buildable as it is. The RTL and testbench changes
are patches that make applies to a copy of the released sources. The patched
RTL is synthesized on its own; its new registers (the timer's 33 and the
register block's 32) and the registers whose logic differs from the released
netlist's (the read data and the two response bits of the register block) are
taken into the released top's final layout with the cones that feed them. The
gates that drive nothing afterwards are swept. Only the new cells are placed,
every other cell is held where it stands, the new flops become scan flops on
the leaf of their clock nearest to them and are stitched into that clock's
chain by location, the touched nets are routed again, and what misses timing
is repaired in the same stage. The tiles, macros, pins, outline, clock trunk
and the M8 and M9 grid are not touched. The changed top has its own sign-off
configuration, with the locked limits of ``ofe_top`` and a frozen table that
starts from the released top's final layout.

Two margins serve the change, since its cells sit in gaps of the released
layout and its repair can only size and pad them. Synthesis builds the job
counter's increment for 350 ps of the 694 ps clock (eight gates in place of
fourteen), because a first build for the whole period missed setup by 400 ps
once placed. Sign-off reads hold on paths between the ``clk_core`` and
``clk_cfg`` trees 14 to 15 ps below the flow, against the 9.9 ps of the port
inputs that set the stage's 15 ps hold margin, so new registers that capture
from the other clock take 14 ps of hold uncertainty in the stage in place of
the constraints' 8 ps. That keeps the released margin of about 5 ps at
sign-off on the change's crossings.

Power recovery of release 1.2
-----------------------------

Release 1.2 takes back power on the routed layouts of release 1.1 with the
function unchanged, so releases 1.0 and 1.1 stay buildable as they are. The
recovery stage starts from the tile's final layout, and from the changed top's
final layout with the recovered tile's views in place of the released ones. It
makes its changes in this order, each judged on the stage's own timing:

* Hold delay cells. A delay cell is taken out when each of its loads keeps its
  hold slack above the margin without the cell's delay, and the driver that
  takes over the loads has 10 ps of setup slack above the margin for the new
  route of its net. Cells with the most hold slack go first, each judged on
  the timing that the removals before it left. The loads move onto the cell's
  input net, which is routed again, and fillers close the gaps. This is done
  on the tile only. At the top the new routes moved the clock arrival of a
  register near them by 1.9 ps, and the constraints count the port delays
  from the latest register's arrival, so sign-off read the ``isp_valid``
  input 1.9 ps below release 1.1 for 0.03 mW.
* Threshold swap, on the routed layout. Each remaining cell takes the slowest
  threshold (RVT, then LVT) for which the setup and hold slack of its output,
  and of the outputs that drive its inputs, stay above the stage's margins.
  Cells with the most setup slack go first. The kit's three thresholds share
  one footprint and one set of pin shapes, so no wire changes after the swaps
  and the slack that they leave is the routed layout's own.

A change stands only if, in addition, no watched slack that is already under
its margin falls at all, the design's worst setup and hold slack stay above the
lesser of the margin and the start's worst, and no slew, capacitance or fanout
limit breaks. The worst slack is read after every change because a new slew at
one input of a gate also moves the paths through its other inputs.

Some cells stay as they are. The clock network (its buffers, inverters and
clock gates, found from each clock's source ports) and the registers keep the
clock tree. XOR2 and XNOR2 keep their threshold, because the fast Liberty of
the RVT cells has an arc (A or B to Y, non-unate) that the slow one lacks, and
a timer that loads both corners in one session drops it. Cells on paths from
input ports or to output ports, up to the first register, keep theirs as well:
the constraints choose the reference register of the port delays from the
clock arrivals of every corner loaded, so a session with both corners reads
the top's ``isp_valid`` path 14 ps above sign-off's session of the slow corner
alone. A change next to a port-path cell must not lower that cell's slack.

Cells are not downsized, although the stage can do it. A smaller cell has its
pins elsewhere, so its nets are routed again, and the new routes move the
wires to every other load of those nets. On the tile that cost 0.6 ps at the
worst setup endpoint for at most 0.14 mW, the bound that the power breakdown
gives for downsizing every cell.

The sign-off configuration of each recovered level holds the ports, pins,
outline, clock tree, logic and the placement of every remaining cell to the
layout that it starts from, and the M8 and M9 grid at the top. It lists the
delay cells that the stage removed as exceptions to the placement, because
sign-off counts a removed cell as moved.

Both kinds of change are judged in the functional constraints with scan enable
and test mode held at 0, as the level's views and sign-off time that mode.
Paths that only scan shift uses, such as the hops between clock leaves, then
have no slack, so their cells and delay cells stay as they are. A first stage
that timed with scan enable free left a tile path that reads 3.4 ps late in
the views' timing, and the top's sign-off failed on the tile view's minimum
period.

The stage times the layout on sign-off's own extraction (OpenROAD's, with the
kit's via resistances), which it runs on the layout as it stands, and not on
the router's. On the layouts of release 1.1 the router's extraction reads 8 to
26% more capacitance per micron on M2, M3 and the top's M6, so the flow read
the top's hold up to 16 ps above sign-off on input and clock-crossing paths,
and the tile's setup 4 ps below it. With sign-off's extraction the largest
residual over every endpoint of both levels is 1.1 ps, or 7 ps for hold in a
session that loads both corners, because such a session drops the fast arcs of
the RVT XOR2 and XNOR2 (Flow to sign-off correlation for power recovery,
section Before and after the correction). The stage's margins are sign-off's
worst slack of release 1.1 (tile setup +5.1 ps and hold +3.8 ps, top setup
+13.2 ps and hold +7.6 ps) plus 2 ps for setup and 7 ps for hold: tile 7.1 and
10.8 ps, top 15.2 and 14.6 ps. The top's margins stay at these values on the changed
top of release 1.2.2, whose worst slack is +12.2 ps setup and +7.2 ps hold, so
they are 1.0 and 0.4 ps stricter than the same derivation from it. The final stage of the recovered levels uses
the same extraction, so their views, handoff and the flat timing read the
slack that the stage left; the released levels keep the router's. The
project's flat timing and clock-tree checks read sign-off's own netlists and
parasitics of each corner and time in sign-off's delay model: the router's
timer, as it comes, slows gates whose inputs are reached by one signal, which
sign-off's timer does not, and it did so in the flat hierarchy for paths that
it read at sign-off's figure in the tile alone (Flat timing against
sign-off). The stage keeps the router's timer as it comes, which reads tile
paths at or below sign-off, on the safe side. In sign-off's model a tile path
reads the same in place as alone, so the tile's constraints need no change
for the in-place timing of its internal paths. In a next
full build, the same extraction in the route,
change and final stages would let the tile's setup repair stop about 4 ps
earlier and the top's 15 ps hold margin of the change stage drop to about
2 ps.

Power is measured as sign-off measures it, at the typical corner: the tile
with its own bench's activity, and the top with the workload's activity for
its own cells and the SRAMs and with each tile at the tile's sign-off figure.
The breakdown of release 1.1 (Power by class before recovery) puts
the tile's clock tree, clock gates and register clock pins at 33% of its
28.3 mW, and the top's SRAMs at 30% of 498.6 mW. These stay. Leakage is
0.10 mW of the tile's power at that corner, so a swap saves internal power
only, and most of it sits in cells on the tile's tight datapaths.
