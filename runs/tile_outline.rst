Tile outline from the first synthesis
=====================================

The plan sized the tile at 82 x 100 um for about 26,000 cells and 5,200 um2 of
cells with scan flops. The first synthesis of the tile RTL with every unit in
place gave more than that, so the outline was set from the netlist as the plan
asks.

Synthesis and scan swap
-----------------------

==========================================  ===========
figure                                      final run
==========================================  ===========
cells at synthesis                          37,327
registers                                   6,780
cell area at synthesis                      5,231 um2
scan netlist and taps at the scan stage     5,767 um2
SLVT cells at synthesis                     18%
==========================================  ===========

Each ``DFFHQNx1`` of 0.29 um2 becomes an ``SDFHx1`` of 0.36 um2, which adds
about 490 um2. The cell count is 72% of the limit of 52,000 and 44% over the
plan's 26,000.

Outline
-------

The RTL still changed while the tile was first placed, so the outline was
tried on three netlists. The width stays at the 86 um tile pitch less the 4 um
channel. The core is 80.892 um wide, so 64% of 5,767 um2 needs 111.4 um of
rows, rounded up to 413 rows of 0.27 um. With 0.54 um of margin below and
0.55 um above, the die is 82 x 112.6 um.

=============  ==============  ===============  ================
registers      outline         scan netlist     utilization
=============  ==============  ===============  ================
6,328          82 x 100 um     5,631 um2        70%
6,776          82 x 110 um     5,806 um2        66%
6,780          82 x 112.6 um   5,767 um2        63.9%
=============  ==============  ===============  ================

The top level's die grows by 12.6 um in height against the plan's 196 um. The
outline must be derived again if the tile netlist moves by more than about
1.5% of its area, which ``make check_floorplan`` shows as a miss.

Worst paths
-----------

All placed paths meet setup, and the 20 worst end within 1 ps of each other at
about +21.5 ps, where repair stopped. They all sit in the lanes:

* ``ofe_lane``: the relaxed flow (``relax_g_q`` to ``relax_q``), the shared
  multiplier behind its operand select (``front_age`` to ``mult_q``), the dual
  step products (``wait6_q*`` to ``product*_q``, ``tau_theta_q`` to
  ``dual_q*_q``, ``dual_q1_q`` to ``square_sum_q``) and the flow step
  (``divergence_q`` to ``back_flow_q``).
* ``ofe_rsqrt``, both units of a lane: the Newton step (``lookup_square`` to
  ``step_delta``, ``step_seed`` to ``y_o``).

Synthesis alone, with wires by fan-out and before repair, read these paths up
to 217 ps short, so they carry little margin for the clock tree and routing.

Hold before repair is -43.0 ps, on the tile link inputs, which carry the 70 ps
margin, and on scan inputs of the chains. Hold repair follows the clock tree.
