Top route
=========

The top was routed through the make flow after its placement and clock tree.
It reaches a routed, filled layout with no router violations and a GDS, but
misses hold on the stream ports and the hold-buffer limit.

Router violations at the frame macros
-------------------------------------

With the frame macros abutted in their columns, the router left 9 M4 spacing
markers, one at each joint:

.. code-block:: text

   [WARNING DRT-9934] 9 pins can be entered only through a routing blockage or too near one
   (first: u_frame_buf.g_second\[0\].g_half\[1\].u_sram.u_macro/rd_out[0]).
   violation type: Metal Spacing
     srcs: net:_17645_ inst:u_frame_buf.g_second\[0\].g_half\[0\].u_sram.u_macro
     bbox = (33.8560, 44.1600) - (33.8800, 44.2080) on Layer M4

The lowest pin of each upper macro lies at its bottom edge, within spacing of
the lower macro. A gap of 0.144 um cleared these but moved each column's top
edge next to the rail vias of the row above, which gave 24 markers at
y = 170.63 um, one under each M5 strap. The macros now stand two M4 pitches
(0.096 um) apart, which keeps the top edge 0.19 um below the next row, and the
router ends with no violations.

Stream ports
------------

The remaining misses are on the ISP inputs and ``npu_ready``:

.. code-block:: text

   Corner slow: setup WNS 3.0 TNS 0.0, hold WNS 21.9 TNS 0.0
   Corner fast: setup WNS 141.1 TNS 0.0, hold WNS -22.7 TNS -1151.0

   128  min isp_data[*] -> u_isp_rx.REG
     2  min isp_valid -> u_isp_rx.REG
     2  min isp_last -> u_isp_rx.REG
     3  min npu_ready -> u_npu_tx.REG

A port is timed from a register near the mean clock arrival, and its path
shares no clock cells with the capturing register, so the whole latency counts
early on one side and late on the other. At about 565 ps of latency the early
and late arrivals of one register lie 111 ps apart at the slow corner and
90 ps at the fast corner, of which the 5% derates give 56 and 44 ps and the
Liberty's pin capacitance ranges most of the rest:

.. code-block:: text

   SLOW u_isp_rx.beat_q[100]$_DFF_P_/CLK early 509.2 late 621.0
   FAST u_isp_rx.beat_q[100]$_DFF_P_/CLK early 396.2 late 485.8

With 310 ps of input delay and none for hold, an ISP path needs about 104 ps
at the fast corner and may take about 232 ps at the slow one. The kit's delay
cells take three times as long at the slow corner as at the fast one
(``HB3xp67`` 80 and 27 ps, ``HB4xp67`` 108 and 36 ps), so each hold fix costs
setup, and repair stops short on both. A run with ``HB1xp67`` as the only
delay cell did worse in every figure (hold buffers 10.83%) and was dropped.

Hold buffers
------------

The clock tree stage ends at 4.92% of the cell area in hold buffers. The
repair on the extracted wires adds about 4,400 more, mostly for
``clk_cfg`` to ``clk_core`` paths (``u_regs`` to ``u_seq``), the tile 0
unload outputs into ``ul_word_q`` and the flow output's entry registers,
which the clock tree stage met on placed wires and which miss hold by up to
38 ps once the wires are global-routed. The final
layout holds 8,387 hold buffers, 9.52% of the cell area, against the limit of
7%, and ``make final`` stops on that check.

Figures of the top as built at the time
---------------------------------------

================================  ===================================
figure                            value
================================  ===================================
global route                      255 gcell edges over, the tightest
                                  104% at (53.6, 38.8) um in the warp
                                  channel
router violations                 0
antenna violations                0
setup, slow corner                +3.0 ps, TNS 0
hold, fast corner                 -22.7 ps, TNS -1,151.0 ps
SLVT cells                        1,332 of 38,810, 3.43%
hold buffers                      8,387 cells, 517.1 um2, 9.52%
================================  ===================================

Not checked
-----------

Sign-off was not run on the top. The flat check ``flat_timing.tcl`` passes
every tile boundary but fails the whole block (setup -39.4 ps on the NPU
outputs at the slow corner, hold -52.2 ps at the fast corner), because its
mean clock arrival counts the tiles' registers too. The check later kept the
ports' reference to the top's own registers (``top_closure.rst``). The GDS holds no layout
for the kit's SRAMs, which have none (``GDS_ALLOW_EMPTY``).
