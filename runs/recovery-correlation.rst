Flow to sign-off correlation for power recovery
===============================================

A power-recovery stage on the routed databases may spend only the slack that
sign-off also sees. This record compares, endpoint by endpoint, the router's
timing of the final layouts of release 1.1 with sign-off's, finds where the
difference comes from and gives the correction and the margins for that stage.

Inputs and commands
-------------------

The layouts are the tile and the changed top of release 1.1 as built from
commit 337f702: ``build/ofe_tile/6_final.{odb,spef}`` and
``build/ofe_top_eco/6_final.{odb,spef}``, with the sign-off runs
``build/signoff/ofe_tile`` and ``build/signoff/base_top_eco`` of the same
layouts. Every figure below comes from the scripts of commit 0f5759a, run as:

.. code-block:: text

   python3 scripts/correlation/run.py --level ofe_tile --signoff build/signoff/ofe_tile \
       --correction flow/signoff_rc.tcl
   python3 scripts/correlation/report.py --level ofe_tile --signoff build/signoff/ofe_tile
   python3 scripts/correlation/layers.py build/ofe_tile/6_final.def build/ofe_tile/6_final.spef \
       build/signoff/ofe_tile/parasitics/SS.spef

and the same for ``ofe_top_eco`` with ``build/signoff/base_top_eco``.
``run.py`` times every endpoint in the sessions below, those of one corner at
each corner, and writes one table a session to ``build/correlation/LEVEL``.
``report.py`` prints the difference of two sessions by kind of path. Each session of OpenROAD
reads sign-off's own libraries, layout, SPEF and constraints as named in
sign-off's timer script, and sets the same analysis. On sign-off's own inputs
(``openroad_signoff``) its slacks equal those of sign-off's ``sta.tsv`` on
every endpoint of both levels at both corners (difference 0.00 ps).

==========================  ===========  ==================  ================  =========
session                     timer        extraction          libraries         corners
==========================  ===========  ==================  ================  =========
``flow``                    router       router's            flow's            both
``flow_single``             router       router's            flow's            one
``router_signoff``          router       sign-off's          sign-off's        one
``openroad_signoff``        OpenROAD     sign-off's          sign-off's        one
``openroad_flow_spef``      OpenROAD     router's            sign-off's        one
``openroad_flow_libs``      OpenROAD     sign-off's          flow's            one
``corrected``               router       sign-off's, by the  flow's            both
                                         correction
``corrected_single``        router       the same            flow's            one
==========================  ===========  ==================  ================  =========

A difference is the flow's slack minus sign-off's, so a positive figure is
slack that the flow sees and sign-off does not. Kinds: register to register in
one clock, crossings between ``clk_core`` and ``clk_cfg``, paths from input
ports, paths to output ports and paths into the SRAMs or the tiles of the top.
"Near" is the set of endpoints with under 30 ps of slack at sign-off.

Before and after the correction
-------------------------------

Flow as released (both corners in one session, the router's extraction) and
corrected (sign-off's extraction, one corner a session), in ps:

=========  =====================  =====  ======  =====  =====  ========  =====
level      check                  set    count   p50    p99    max       max
                                                                         after
=========  =====================  =====  ======  =====  =====  ========  =====
tile       setup, slow            all    14514   -1.79  -0.07  1.14      1.02
tile       setup, slow            near   604     -4.66  -2.40  -1.10     0.98
tile       hold, fast             all    14514   0.43   2.64   6.74      0.46
tile       hold, fast             near   10133   0.45   1.68   3.83      0.46
tile       hold, slow             all    14514   0.92   5.09   13.53     1.12
top        setup, slow            all    34597   -1.35  8.79   17.61     0.69
top        setup, slow            near   28      1.14   12.03  13.61     -0.21
top        hold, fast             all    34589   0.52   10.13  16.05     0.79
top        hold, fast             near   6771    0.52   11.21  16.00     0.62
top        hold, slow             all    34589   0.97   11.16  26.16     0.79
=========  =====================  =====  ======  =====  =====  ========  =====

Near-critical endpoints of the top at the fast corner, by kind:

===========  =====  ==============  ==============  ==============
kind         count  before p50/max  after p50/max   after min
===========  =====  ==============  ==============  ==============
reg2reg      6536   0.51 / 12.25    0.00 / 0.11     -3.69
crossing     18     14.54 / 16.00   -0.22 / -0.18   -2.97
input        130    10.26 / 11.82   -0.45 / -0.17   -7.72
macro        87     3.09 / 8.92     0.05 / 0.62     -2.57
===========  =====  ==============  ==============  ==============

The corrected SPEF of each level equals sign-off's apart from its date line.

Causes
------

**Extraction.** The router's own extraction is the cause of nearly all the gap.
With the router's SPEF in sign-off's own timer (``openroad_flow_spef`` minus
sign-off) the top's near-critical hold reads 14.86 ps high at the median on the
crossings and 10.14 ps on inputs, and the tile's near-critical setup 4.12 ps
low, the same as the whole gap. A fit of every net's capacitance and resistance
over its routed length on each layer, its vias and its pins
(``layers.py``) gives:

=====  ==================  ==================  ==================
layer  tile, capacitance   top, capacitance    top, resistance
       flow / sign-off     flow / sign-off     flow / sign-off
=====  ==================  ==================  ==================
M2     1.213               1.136               1.004
M3     1.077               1.095               0.996
M4     1.036               1.033               1.009
M5     1.040               1.033               1.010
M6                         1.264               0.797
M7                         0.934               1.014
=====  ==================  ==================  ==================

Wire resistance agrees within 1% on M2 to M5. The router prices vias on V1
to V4 within 6% of sign-off's 17.2 and 11.8 ohm, and on the top's V5 and V6
10 to 15% above sign-off's. The capacitance of M2 and of the top's M6, where
the clock trunk runs, differs most. Setting sign-off's
via cut resistances on the database before the router's extraction changes
nothing: its SPEF is the same to the last digit, and so are its slacks. The
router's extraction options (coupling threshold, context, exact pricing, LEF
resistance) and its older engine versions were tried and leave the capacitance
6 to 10% above sign-off's on the tile.

**Corners in one session.** With both corners loaded, the router drops the
fast views' A to Y arcs of ``XOR2`` and ``XNOR2`` RVT, whose group the slow
views lack, so hold through those inputs is not timed at the fast corner. 573
endpoints of the tile and 15 of the top read 1 to 6.7 ps more hold slack with
both corners than with the fast corner alone (``corrected`` minus
``corrected_single``). The least hold among them is 20 ps today. Ports also
move by 0.5 to 1.2 ps with the session. The constraints choose the reference
register of the port delays from the arrivals of every corner loaded, which
would explain it, but this was not checked.

**Libraries.** Sign-off reads its own copies of the kit's flop libraries, with
the clock gate's ``when`` dropped. They change no slack (0.00 ps at every
endpoint).

**Timer.** With the same SPEF and libraries (``router_signoff`` minus
sign-off), the router agrees within 0.2 ps at the 99th percentile on
register and macro paths. It reads inputs up to 1.0 ps high at the tile's slow
corner and 0.5 ps high at the fast one. It reads the output ports 3.6 to 26 ps
low. The router times the clock of an output delay's reference register early
for setup and late for hold and credits the common clock path, while sign-off
times it late for setup and early for hold without credit, and the two choose
different reference registers. Some register paths read up to 20 ps low where
the router takes another hold path, for example one through a full adder's
``SN`` arc with a delay of -10.9 ps at ``step_delta[1]`` of the tile. Both
errors are on the safe side.

Derates come from the same constraints in both timers. The common-path
credit was compared on the paths above only, and slews were not compared
apart from their effect on the slacks.

Correction
----------

``flow/signoff_rc.tcl`` defines ``read_signoff_parasitics CORNERS STEM``. It
writes the layout as ``STEM.def``, extracts it in OpenROAD with
``flow/signoff_extract.tcl`` (the kit's rules and sign-off's via cut
resistances) and reads ``STEM.spef`` at each corner. The recovery stage should
call it after each change in place of its own extraction, and time the fast
corner in a session of its own. The top's extraction takes about one minute.

The recovery stage should keep these margins of slack at every endpoint, as its
corrected timing reads them:

=====  ======  ====================================================
check  margin  from
=====  ======  ====================================================
setup  2 ps    largest residual, 1.02 ps (tile inputs, slow corner)
hold   2 ps    largest residual, 1.12 ps (tile inputs, slow corner);
               0.79 ps at the fast corner (top)
=====  ======  ====================================================

Each margin is the largest residual over every endpoint of both levels at the
slow and fast corners, rounded up to the next whole ps. The maximum is used
rather than a percentile, because the recovery brings endpoints down to the margin, so
afterwards every endpoint is near-critical, and 1% of 34,600 endpoints would
be 346 paths uncovered. Without the correction (the router's extraction, both
corners) the same statistic gives 18 ps for setup and 27 ps for hold, more
than the top's slack at sign-off (+13.2 ps setup, +7.6 ps hold), so the
recovery could spend nothing there. With the correction but both corners in one
session, hold needs 7 ps for the endpoints behind ``XOR2`` and ``XNOR2`` RVT.

In a next full build
--------------------

Sourcing the same file in the final stage, and in the route and change stages
before their repairs, would time every routed layout on sign-off's extraction.
The tile's setup repair would then stop about 4 ps earlier, the top's 15 ps
``ECO_HOLD_MARGIN`` could drop to the 2 ps above, and the change stage
would need no 14 ps of hold uncertainty on new crossings. The repair inside
the router's own routed-timing command extracts with the router's engine, so
those repairs would need a round of sign-off extraction after them. Every
final SPEF and figure would change, so releases 1.0 and 1.1 are left as they
are.

Checks of the scripts
---------------------

Each script stops with a message on a missing file or a line that it cannot
read. A sign-off table cut short and a table with a word in place of a slack
both fail:

.. code-block:: text

   compare: cut_sta.tsv:23142: cannot read the slack line 'slack	min	hold	0	0.037712	u_chain.ld_data_q[60]$_DFF_P_/SI'
   compare: bad.tsv:5: cannot read 'five' as a number
   correlation: FAIL: build/signoff/ofe_tile has no report.json, so its run has not finished

Unchecked here: the shift mode, the typical corner, and the cause of the
router's different hold paths. The residual on the recovered layouts follows.

On the recovered layouts of release 1.2
---------------------------------------

The same scripts (commit 20be144) on the recovered tile and top as the release
1.2 run built and signed them off (``build/ofe_tile_recovery``,
``build/ofe_top_recovery`` and their sign-off runs), with the correction
``flow/signoff_rc.tcl``:

.. code-block:: text

   python3 scripts/correlation/run.py --level ofe_tile_recovery --signoff build/signoff/ofe_tile_recovery \
       --correction flow/signoff_rc.tcl --only flow corrected corrected_single_slow corrected_single_fast \
       openroad_signoff_slow openroad_signoff_fast
   python3 scripts/correlation/report.py --level ofe_tile_recovery --signoff build/signoff/ofe_tile_recovery

and the same for ``ofe_top_recovery``. Sign-off's timer on its own inputs
again equals sign-off's ``sta.tsv`` at every endpoint (0.00 ps). The stage's
timing (``corrected``: the router's timer on sign-off's extraction, both
corners in one session, as the recovery stage times; ``corrected_single``: one
corner a session) minus sign-off, largest over every endpoint, in ps:

=========  ==============  ======  =====================  =====================
level      check           count   both corners, max      one corner, max
=========  ==============  ======  =====================  =====================
tile       setup, slow     14514   0.96                   1.02
tile       hold, fast      14514   5.30                   0.46
tile       hold, slow      14514   1.13                   1.12
top        setup, slow     34597   0.69                   0.69
top        hold, fast      34589   6.84                   0.78
top        hold, slow      34589   0.80                   0.80
=========  ==============  ======  =====================  =====================

Under 30 ps of sign-off slack the largest are 0.92 ps (tile setup), 0.92 ps
(tile hold, both corners) and 0.62 ps (top hold). So on the recovered layouts,
as on those of release 1.1, the stage reads no endpoint more than 1.02 ps
above sign-off in setup, or 7 ps in hold in a session with both corners
(0.78 ps with one): inside the stage's margins of 2 ps and 7 ps above release
1.1's worst slack. The final stage of the recovered levels (``flow``) extracts
the same way and gives the same figures.
