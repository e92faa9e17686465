Tile clock tree
===============

The tile's budget for the clock tree is 200 ps of insertion and 60 ps of skew
at the slow corner. The first tree met the skew and missed the insertion, so
its buffers were changed from LVT to SLVT.

Cause
-----

The first tree was built of LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``,
with a ``BUFx12f`` root) under a skew limit of 40 ps. The tree builder
reported:

.. code-block:: text

   [INFO CTS-0017]     Max level of the clock tree: 8.
   [INFO CTS-0102]  Path depth 6 - 8
   [INFO CTS-0901]  Latency 205.5 - 225.2 ps, skew 19.7 ps, largest slew at a register 44.9 ps, wire 13316 um

The expanded clock path to a late register showed seven cells from the clock
pin, each ``BUFx12f`` stage taking 30 to 38 ps at the slow corner, and the
clock gate with its own leaf buffer on the gated branches. The wire is short
(82 x 112.6 um), so the delay is in the cells and not in the wire.

Two LVT trees were tried to shorten the path. Larger buffers up to ``BUFx24``
with a looser slew aim of 45 ps kept the depth at 6 to 7 and gave 203.7 to
237.0 ps. A skew limit of 20 ps added buffers and gave 223.6 to 240.8 ps.

Fix
---

The tree is built of ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` in SLVT with a
``BUFx16f`` SLVT root (``CTS_BUFFERS`` and ``CTS_ROOT_BUFFER`` in
``flow/ofe_tile/config.mk``). Setup repair still keeps SLVT cells off the
paths that meet, so the tree adds 336 cells, under one point of SLVT share.

=================================  ==============  ==============
figure, slow corner unless noted   LVT tree        SLVT tree
=================================  ==============  ==============
insertion by the tree builder      205.5 to 225.2  178.1 to 194.0
tree skew by the tree builder      19.7            15.9
register latency with 5% derate    182.8 to 236.5  156.7 to 205.0
clock buffers                      358             336
setup WNS after repair             +0.5            +1.2
hold WNS after repair (fast)       +5.1            +5.4
hold buffers                       3,517 cells,    2,831 cells,
                                   238.1 um2,      196.8 um2,
                                   3.64%           3.10%
SLVT cells                         13.61%          15.24%
utilization                        72.9%           71.0%
=================================  ==============  ==============

All figures are estimates on placed wires, before routing. The SLVT tree also
spends no skew on purpose (CTS-0911: no tree with skew on purpose stayed
within the limit), which left 1,627 hold endpoints to repair against 2,112.

Hold repair
-----------

Hold repair uses the kit's delay cells ``HB1xp67`` to ``HB4xp67`` in LVT and
RVT (``HOLD_CELLS``), which the platform's bar on ``xp`` sizes otherwise keeps
out. Of the endpoints that took a delay cell, about 2,140 are scan inputs
(``SI``), where each flop follows its neighbour in the chain with no logic
between, 628 are data inputs of direct register-to-register paths, and the
rest are link inputs that carry the 70 ps margin. Scan inputs are timed at
the functional period because scan enable is left free in the flow, and their
hold does not depend on the period.

Not checked
-----------

The setup slack of +1.2 ps is far under the 10 ps that repair aims for. The
clock tree was not rebuilt on the routed layout.
