Tile routing and final timing
=============================

The tile routed on M2 to M5 without a router violation at the first try. After
extraction the slow corner missed setup by 1.9 ps, so a repair on the
extracted wires was added to the route stage.

Global route
------------

Global routing held back 25% of every layer's tracks. It ended with one track
too many on 19 gcell edges of the held-back capacity, and every one of them
still had free tracks:

.. code-block:: text

   M2              185209         66525           35.92%             1 /  0 /  8
   M4              238499        143892           60.33%             1 /  0 / 11
   [INFO GRT-9011] Tightest area (69.5, 69.5) (71.8, 71.8) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

The congestion report puts 17 of the 19 edges in a band 8 to 14 um below the
north edge, between x = 23 and 56 um. That is where the write data, the macro
controls and the clock enter from the pin field of about 800 pins, and where
M4 carries them east and west. The other two lie in the middle of the tile.
No setting was changed for it, and the detailed route closed it.

Setup read -33.6 ps (TNS -333.1 ps) on the global routes and +1.2 ps on the
placement before, because the estimate on global routes is pessimistic at
this size. No repair was made on the global routes.

Detailed route and extraction
-----------------------------

The router ended with 0 violations after six iterations, with 243,114 um of
wire (M2 44,966, M3 76,123, M4 77,832 and M5 44,190 um, none on M1 or above
M5). No net broke an antenna rule. Extracted, the slow corner missed setup:

.. code-block:: text

   Corner slow: setup WNS -1.9 TNS -4.4, hold WNS 20.5 TNS 0.0
   Corner fast: setup WNS 160.5 TNS 0.0, hold WNS 1.9 TNS 0.0

Fix
---

The route stage now repairs setup and hold on the extracted wires, routes the
changes and extracts again, with the same margins and the same limits on SLVT
and delay cells as the clock tree stage. One round was kept:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -3.271, total -14.098, hold slack 4.147, pins at or over limits 0.
   [INFO RSZ-0032] Inserted 658 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 0.941, total 0.000, hold slack 7.701, pins at or over limits 0.

The 658 delay cells raise the hold slack to the 5 ps margin. The reroute of
the changes began with 157 violations and ended with 0.

===============================  ============  ============
figure                           first route   with repair
===============================  ============  ============
setup WNS, slow                  -1.9          +0.9
setup TNS, slow                  -4.4          0
hold WNS, fast                   +1.9          +4.2
hold WNS, slow                   +20.5         +24.1
router violations                0             0
hold buffers                     2,831 cells,  3,569 cells,
                                 196.8 um2,    239.8 um2,
                                 3.10%         3.75%
SLVT cells                       15.24%        15.58%
===============================  ============  ============

Clock tree after routing
------------------------

At the slow corner with the 5% derates, the registers' clock arrives from
154.1 to 199.4 ps (45.3 ps apart), and at the fast corner from 98.9 to
130.7 ps. Without the derates the tree builder gave 178.1 to 194.0 ps
and 15.9 ps of skew before routing. The link registers' mean clock
arrivals lie within 5 ps of each other at both corners:

==============================  ========  ========
link registers, mean arrival    slow      fast
==============================  ========  ========
west inputs (load, command,     179.3     116.9
halo), 317 registers
east inputs (unload, halo)      174.5     113.3
west outputs                    174.8     113.5
east outputs                    179.3     116.9
==============================  ========  ========

Sign-off
--------

Sign-off of timing and layout (``--only timing,layout``) on the final DEF and
GDS passed placement, grid, parasitics, routing, electrical, slack and
corners. Its slack in ps:

=============  ==========  ==========  ==========  ==========
mode           setup SS    hold SS     setup FF    hold FF
=============  ==========  ==========  ==========  ==========
func           +5.1        +23.2       +166.0      +3.8
shift          +2168.7     +23.2       +2319.0     +3.8
=============  ==========  ==========  ==========  ==========

Sign-off read a mean clock arrival of 177.9 ps at the slow corner, 15.4 ps of
clock skew, 8.1 ps of port skew and 35.2 ps of clock slew at the typical
corner. The router's checker found no violation and no open or short.

The worst setup path runs in ``ofe_lane`` from ``front_age`` to ``mult_q``
through the shared multiplier, and the worst hold path from the link input
``ld_w_i[240]`` to ``u_chain.ld_data_q[240]``.

Failed or not checked
---------------------

``power`` and ``ir`` could not run, because the tile's testbench
``tb/tile/ofe_tile_tb.sv`` that ``designs/ofe_tile.json`` names does not
exist. A separate run of ``drc`` and ``lvs`` on the GDS passed both, with the
DRC deck on 36 of the die's 108 windows and 11,197 markers in the 10 rules
that stock blocks break too, which sign-off does not judge.

Setup keeps 5.1 ps at sign-off against the 10 ps that repair aims for. Hold
at the fast corner keeps 3.8 ps on a link input, on top of the 70 ps margin
that the constraints give every link input.
