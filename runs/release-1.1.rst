Release 1.1
===========

Release 1.1 was built and judged by one call from a fresh clone of commit
54691f6, with ``build/`` a link to an empty folder:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--record

The call started at 08:54 and exited with 0 after 148 minutes. It rebuilt both
levels of release 1.0 (``make final views LEVEL=ofe_tile``, then the top),
compared them with ``runs/release-1.0.sha256`` (all six files equal), applied
the patches of ``eco/`` and made the change on the released top (``make final
LEVEL=ofe_top_eco``), ran the sign-off command with ``--record`` on
``signoff/ofe_tile.toml`` (beside the tops' layout), ``signoff/ofe_top.toml``
and ``signoff/ofe_top_eco.toml``, the project checks on both tops, the stand-in
power and drop runs of both tops, and the handoff of the tile and of the
changed top, and wrote the record ``build/release-1.1.rst``, copied unchanged
as ``release-1.1-record.rst``. It left two changes in the clone, both
committed after it: ``runs/signoff.csv`` (the recorded figures; the released
top's power row is gone, since its power check no longer runs) and the changed
top's views in ``views/ofe_top_eco/``. The record therefore says "with
uncommitted changes".

An earlier call on commit c3b65f2 ran the two tops' sign-offs side by side;
together they took the machine's 48 GB and the changed top's was stopped. The
layouts that it built, and those of the call on 54691f6, are the same: the
change's ``5_3_eco.def`` is byte for byte equal in both and in a build of the
working tree.

Verdicts
--------

=================  ==============  ==================================================
configuration      verdict         checks
=================  ==============  ==================================================
``ofe_tile``       SIGNOFF PASS    27 passed
``ofe_top``        SIGNOFF OPEN    28 passed; power and ir open on ``tool:`` rows
``ofe_top_eco``    SIGNOFF OPEN    29 passed; power and ir open on ``tool:`` rows
=================  ==============  ==================================================

The power and drop checks of both tops stop with "power.macro_mw:
fakeram7_256x256 must be a macro of the layout, with a power above zero" on
the locked ``macro_mw`` of 0 (``signoff/pending``). The stand-in runs (``make
power_standin``, 0.001 mW added to each of the 36 SRAMs) passed both checks:

=================  ==========  ===========  ===========
top                power       drop, VDD    drop, VSS
=================  ==========  ===========  ===========
released (1.0)     498.5 mW    2.13%        2.04%
changed (1.1)      498.6 mW    2.13%        2.04%
=================  ==========  ===========  ===========

The change
----------

The edit list found 65 new registers and 34 changed ones and 396 cone cells,
with every endpoint proved equal or different. The change stage added 484
cells (233 logic gates, 163 inverters, 65 scan flops, 14 hold delay cells and
9 buffers), swept 101 gates, moved no cell and reported no route or antenna
violation. Sign-off's frozen check passed 10 of 10 items, with
``cells_added`` 484 (bound 945), ``cells_removed`` 101, ``cells_moved`` 0 and
``nets_rerouted`` 822.

==========================  ==============  ==============
figure                      released top    changed top
==========================  ==============  ==============
setup, slow corner          +13.189 ps      +13.113 ps
hold, fast corner           +8.479 ps       +1.961 ps
placed cells                35,107          35,490
cell area                   5,205.9 um2     5,254.4 um2
hold buffers (cell_mix)     5.36%           5.32%
scan flops on chains        88,188          88,253
chain 0, ``clk_cfg`` chain  10,996, 165     11,029, 197
==========================  ==============  ==============

The change stage's own figures, on the flow's extraction, were setup +28.2 ps
before and +6.2 ps after at the slow corner, and hold +15.1 ps and +15.2 ps at
the fast corner; sign-off's own timing of the changed top gives +2.0 ps of
hold, and its path was not read.
