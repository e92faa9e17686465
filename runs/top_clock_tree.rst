Top clock tree
==============

The top's clock tree is built as the plan's Clocks section describes. A
script lays the ``clk_core`` trunk from the west-edge pin along the middle of
the strip to the row centre and splits it in halves down to each tile's clock
pin, with inverter repeaters at computed points. Each state macro pair hangs
on its tile's leaf net through a buffer chain. The west end and ``clk_cfg``
get matched branches of the same inverters and wire. The tree builder adds
only the leaf trees below the gates and the matched branches.

Trunk and branches
------------------

``flow/ofe_top/clock_trunk.tcl`` finds the tiles, the state macros and the
clock ports by query and takes the strip from the rows between the tile row
and the macro row. The trunk runs on double-width, double-spaced M6 and M7
(rule ``clock_trunk``). Repeaters are ``INVx13_ASAP7_75t_SL``, at most
130 um apart:

=====================================  ==================================
part                                   cells
=====================================  ==================================
pin to row centre (635 um)             root and 4 repeaters
centre to the halves (259.2 um)        node and 1 repeater each
halves to the groups of three          node each
group node to each tile pin            leaf inverter at the tile's pin
each state macro pair                  1 ``BUFx4_ASAP7_75t_L`` on the
                                       tile's leaf net
=====================================  ==================================

Every tile pin is 10 inverters from the port. The macro chain is lengthened
by timing until the macros lead the tile's registers by no more than 100 ps,
midway between the view's early and late clock trees. One buffer gave the
lead in the table below.

The matched branches run east along the strip on rows of their own and fold
back at the middle stage. Both keep the trunk's 10 stages. The script then
adds buffers of the tree builder's kind and moves the spacing until the mean
register arrival equals that of the tile registers (west end) or of the west
end (``clk_cfg``), late at the slow corner on placed wires.

Cause
-----

The first tree built the leaf trees in one call of the tree builder, with the
clock gates' nets listed. The builder then balanced no tree against another:
the ungated registers of the ISP intake came 200 ps before the gated ones, and
setup missed by 70.2 ps on the ISP inputs:

.. code-block:: text

   [INFO CTS-0901]  Latency 104.2 - 134.6 ps, skew 30.5 ps, largest slew at a register 35.8 ps
    563.0  563.0   clock network delay (propagated)
    363.4 1057.4   clock network delay (propagated)
    -70.2   slack (VIOLATED)

The ``clk_cfg`` branch was first fitted with inverters alone. Its leaf tree of
165 registers has three levels against seven or eight in the west end, so it
took 14 stages. It matched at the slow corner and came 42.7 ps late at the
fast corner, against the limit of 30 ps.

Fix
---

The trees behind the gates are built first, and then the trees from the
matched branches, where the gated trees stand as sinks with their own delay.
The west end's registers then fall within 40 ps (``CTS-0901``: latency 199.0
to 226.7 ps, skew 27.8 ps). The ``clk_cfg`` branch keeps the trunk's 10 stages
and makes up its shallower leaf tree with 9 ``BUFx12f_ASAP7_75t_SL``, so that
both branches have the same mix of inverters, wire and buffers.

Figures of the top as built at the time, from ``scripts/checks/clock_tree.tcl`` on the
extracted layout, each register midway between early and late:

===============================================  ==========  ==========  ======
figure                                           slow        fast        limit
===============================================  ==========  ==========  ======
insertion, latest register                       586.5       453.5       646
skew across the block                            36.2        37.0        120
skew inside a tile, worst                        14.9        14.0        60
skew between adjacent tiles, mean arrival        13.9        14.4        25
``clk_cfg`` against ``clk_core``, crossings      13.5        27.7        30
state macros ahead of the read registers         77.7-78.2   64.9-65.3   60-100
===============================================  ==========  ==========  ======

The macro lead was taken from the clock arrival at the macros and at the
registers that the first 16 read outputs of each macro reach, in a flat run
of the check's loader. The tree adds 69 cells by script: 26 in the trunk, 12
macro buffers, and 12 and 19 in the west and ``clk_cfg`` branches.

What departs from the plan
--------------------------

The tile pins see the clock about 410 ps after the port at the slow corner
(424 ps late), at the plan's budget of 420 ps, and the total insertion of
586.5 ps stays 60 ps under the limit.

The router drew the trunk's M6 runs at the default width, marked ``TAPER`` in
the DEF, although the nets carry the rule ``clock_trunk``, so the trunk is
single-width M6. M6's width table in the technology LEF admits 0.032, 0.16,
0.288 um and wider but not the 0.064 um of a double width, which is the likely
reason. A rule at 0.16 um was not tried here; it was later, and the trunk of
the released top is drawn at 0.16 um (``top_closure.rst``).

The branches are matched at the slow corner only, and the fast corner
is checked afterwards. The ``clk_cfg`` branch matches through buffers, not
through wire and inverters alone. The fit also works on placed wires, so the
routed match is 13.5 and 27.7 ps, not the 3 ps that the script aims for.
