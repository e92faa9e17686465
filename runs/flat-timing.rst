Flat timing against sign-off
============================

Release 1.2's run failed the project's flat timing of the recovered top on its
whole-block line: setup WNS -8.8 ps at the slow corner on
``g_tile[2].u_tile/g_lane[1].u_lane.relax_g_q[10]``, a path inside a tile that
the tile's sign-off reads at +17.6 ps. The flat session read the same path
about 23 ps below the tile's own session on release 1.1 too. The two possible
causes have opposite fixes: either the flat check was wrong, or the tile's own
timing is too kind to its paths in place. This record finds which, from path
reports, and gives the fix.

Inputs and sessions
-------------------

The layouts are those of release 1.1, where neither reading moves: the tile
(``ofe_tile``) and the changed top (``ofe_top_eco``), as the release 1.2 run
(commit dc4b68f, runs/release-1.2.rst) built and signed them off. Every session
reads sign-off's own netlists (``build/signoff/LEVEL/layout/final.v``) and its
parasitics of the corner (``parasitics/SS.spef`` or ``FF.spef``), the tile's
at each tile instance with ``read_spef -path``, and the constraints of the
level (the top's through the same copy that the flat check reads, whose port
reference is a register of the top). Each session ran
``scripts/correlation/flat_paths.tcl`` in one corner;
``scripts/correlation/flat_paths.py`` tabulated the results into
``flat-timing-paths.rst`` (setup, slow corner) and ``flat-timing-hold.rst``
(hold, fast corner), both generated; the commands are under Commands below.

=================  =====================  ============  ==========================================
session            timer                  level         delay model
=================  =====================  ============  ==========================================
``signoff_alone``  OpenSTA, as sign-off   tile alone    sign-off's; sign-off's own Liberty copies
                   (``sta``)
``signoff_flat``   OpenSTA (``sta``)      flat          sign-off's
``router_alone``   the router's timer     tile alone    the timer as it comes (the flat check's
                                                        session before the fix)
``router_flat``    the router's timer     flat          as it comes: the flat check before the fix
``fixed_flat``     the router's timer     flat          sign-off's: the flat check after the fix
=================  =====================  ============  ==========================================

Sign-off's own tile run (``build/signoff/ofe_tile/timing/func/SS/sta.tsv``)
reads ``relax_g_q[10]`` of lane 1 at +63.3 ps and ``mult_q[23]`` of lane 1, the
tile's worst, at +5.1 ps; ``signoff_alone`` reads the same to 0.1 ps.

Paths: the failing endpoint and the worst setup endpoint of each lane at
sign-off (``relax_g_q[10]`` and ``mult_q[23]`` of lane 1, ``product1_q[26]`` and
``mult_q[29]`` of lane 0), and the worst register-to-register endpoint outside
the lanes (``u_chain.ul_word_q[102]``), each for a rising and a falling data
edge, in tiles 0 (west end), 2 (the failing one), 5 (middle) and 11 (east
end). At the fast corner, hold: the worst register-to-register hold endpoint of
each lane.

What the reports show
---------------------

The failing path, tile 2, falling data edge, ps (``flat-timing-paths.rst``):

=======================================  =============  ============  ===========  ==========  ==========
figure                                   signoff_alone  router_alone  router_flat  fixed_flat  signoff_flat
=======================================  =============  ============  ===========  ==========  ==========
slack                                    +67.7          +60.5         +36.7        +67.6       +67.7
launch clock arrival                     195.0          195.0         639.5        639.5       639.5
capture clock arrival                    159.3          159.2         549.3        549.3       549.2
common-path pessimism credit             10.6           10.6          65.0         65.0        65.0
uncertainty                              -20.0          -20.0         -20.0        -20.0       -20.0
setup time                               -25.3          -25.3         -25.3        -25.3       -25.3
slew at the tile's clock root buffer     16.2           16.3          12.9         12.9        12.9
data path                                555.8          563.0         586.8        556.0       555.8
=======================================  =============  ============  ===========  ==========  ==========

* Clock. Launch and capture both pass the top's tree (about 445 ps late and
  390 ps early, with the 5% derates) and then the tile's own tree, which is
  the same alone and in place to 0.1 ps on every stage after its root buffer.
  The top's tree is common to launch and capture, and the credit for it is
  whole: 65.0 ps flat against 10.6 ps alone, the difference (54.4 ps) being
  the late minus the early arrival at the tile's clock pin. **Pessimism
  removal is ruled out.**
* Slew at the tile's clock pin. Alone the tile's clock port is driven by the
  constraints' BUFx4 and the root buffer sees 16.2 ps; in place the top's
  last trunk buffer gives 12.1 to 13.2 ps, so the root buffer is 0.9 ps faster.
  That buffer is common to launch and capture, so the path's slack does not
  move. **Ruled out.**
* Derates. Every stage of the data path and of the launch clock carries 1.050
  and every stage of the capture clock 0.950, in all sessions and in every
  tile, the top's tree included (each stage's delay over its delay with every
  derate at 1). **Ruled out.**
* Constraints. The top's constraints give the path the same uncertainty
  (20 ps), no exception and no other delay; the setup time is the same.
  **Ruled out.**
* Extraction. With sign-off's parasitics in every session the difference
  stays (the check had read the router's own extraction, ``6_final.spef``, in
  release 1.2's run). Each tile instance carries parasitics on every driven
  net but the same seven unloaded full-adder outputs as the tile alone.
  The router's timer warns that the flat nets of the east end's eight scan
  loops (``scan_e_o[n]`` to ``scan_e_i[n]`` of tile 11) sum the top's entry
  and the two port nets of the tile, which is right for a net that crosses
  the hierarchy. **Ruled out as the cause;** the check now reads sign-off's
  parasitics of each corner all the same.

The first line where the sessions part, on the data path:
``_64526_/Y`` (``OAI21x1_ASAP7_75t_R``, B to Y falling) takes 24.4 ps alone and
35.7 ps in ``router_flat``. Its delay calculation in the flat session
(``report_dcalc``) adds 10.8 ps for inputs that change at once: the router's
timer by default treats the inputs of a gate that are reached by one signal as
switching simultaneously and slows the gate for it, a model of simultaneous
switching that sign-off's timer does not have (the setting is in the timer's
hooks, ``tools/timer_hooks.tcl``). The next three stages add
6.1, 6.3 and 0.2 ps the same way. Alone, the same timer joins other inputs of
the same path (``_64535_/Y``, +6.1 ps) and reads it 7.1 ps below sign-off;
flat it joins more. Which gates it joins differs from one tile instance to the
next: it lists 7,264 drivers of joined inputs in the tile alone, and 7,283,
7,301, 7,298 and 7,284 in tiles 0, 2, 5 and 11 in place. Against sign-off's
+67.6 ps, the failing path (falling edge) reads +60.5 ps alone and in tile 0,
+36.7 ps in tile 2 and +66.8 ps in tiles 5 and 11. Why tile 2's gate is joined
and the others' not was not found; the model is the timer's own.

With that model off (``fixed_flat``), every path of the table in
every tile reads as in ``signoff_alone`` within 0.1 ps, and so does the whole
block: setup WNS +5.1 ps (sign-off's tile: +5.055 ps). Sign-off's timer on the
flat hierarchy (``signoff_flat``) reads every setup path of the table as
``signoff_alone`` does, to 0.0 ps; ``fixed_flat`` reads them within 0.1 ps of
it but one, tile 11's ``u_chain.ul_word_q[102]`` rising, at +0.7 ps. At the
fast corner the worst hold path of each lane (``flat-timing-hold.rst``) reads
the same in all five sessions and every tile; the simultaneous-switching model moves no
hold path there. Sign-off's timer ran the flat check itself only once and
stopped with a segmentation fault after 996 s, in the search of the
boundaries' paths; so the check stays in the router's timer, with sign-off's
model.

Which reading is right
----------------------

Sign-off's. The flat check was wrong: it timed the hierarchy with a delay
model that sign-off does not use, and that its own timer applied to the same
tile differently alone and in each place. The tile's constraints are not too
kind to its paths in place: in sign-off's model, in place and alone agree on
every reported path to 0.1 ps, because the top adds only a common clock path,
fully credited, and a sharper clock slew at a common buffer.

What the simultaneous-switching model says about silicon is a question for sign-off's
model, which reads no simultaneous switching at all; it is listed as a risk
below, not closed here.

The fix
-------

``scripts/checks/flat_load.tcl`` (used by the flat timing and the top's
clock-tree check) now sets the timer's delay model through the timer's hooks
(``TIMER_HOOKS``, ``timer_delay_model signoff``), and ``make flat_timing`` and
``make clock_tree`` read sign-off's netlists and its parasitics of each corner
(``CHECK_SIGNOFF_TOP``, ``CHECK_SIGNOFF_TILE``), so they need both levels'
sign-off runs. In ``make signoff`` the recovered top's project checks now run
after both recovered levels are signed off.

Seen to fail:

* on release 1.2 with the timer's own model (``TIMER_MODEL=own``): setup WNS
  -8.8 ps at ``relax_g_q[10]`` of tile 2, exit 1, as before the fix;
* with the tile's parasitics missing: "SPEF ... of g_tile[0].u_tile not
  found", FAIL, exit 1;
* with a model name that the hooks do not know: an error, exit 1;
* on a copy of the top's constraints with a 680 ps core period (and
  ``clk_cfg`` still at 1,388 ps): setup WNS -575.7 ps, FAIL, exit 1.

The fixed check on sign-off's runs of the release 1.2 run (``make flat_timing``
with ``CHECK_SIGNOFF_TOP`` and ``CHECK_SIGNOFF_TILE`` at those folders):

============  ======  ==============  =============  ==========  ===================
release       corner  whole block     whole block    boundaries  verdict
                      setup WNS       hold WNS
============  ======  ==============  =============  ==========  ===================
1.1           slow    +5.1            +23.2          33 pass     PASS
1.1           fast    +164.6          +7.3           33 pass     PASS
1.2           slow    +5.1            +23.2          33 pass     PASS
1.2           fast    +164.6          +7.3           33 pass     PASS
============  ======  ==============  =============  ==========  ===================

Before the fix, release 1.2's run read -8.8 ps (slow, whole block) with the
router's extraction; release 1.1's run passed its flat timing.

Not checked
-----------

* Simultaneous switching itself: sign-off reads none. On these layouts the
  router's model would take up to 31 ps from a tile path (tile 2's
  ``relax_g_q[10]``, falling, 67.6 to 36.7 ps); it would not make any path
  fail on release 1.1 or 1.2, whose worst tile paths lie elsewhere, but
  neither the tile's margins nor its constraints allow for it.
* The recovery stage times the tile alone in the router's timer with its
  model as it comes, which reads the tile's paths at or below sign-off's (up
  to 7.1 ps on the paths above): on the safe side.
* Why the router's timer joins inputs in tile 2 that it does not join in the
  other tiles or alone.

Commands
--------

Each session, from the top of the repository, with the platform's Liberty of
the corner in ``LIB_SLOW`` or ``LIB_FAST`` (sign-off's own list from its
``timing/func/CORNER/sta.tcl`` for the two sessions in OpenSTA), the
parasitics of the corner (``SS`` or ``FF``), and ``FLAT_PATHS_TILES="0 2 5
11"``:

.. code-block:: text

   LEVEL=ofe_tile CORNER=slow TIMER_MODEL=own TIMER_HOOKS=tools/timer_hooks.tcl \
     TILE_NETLIST=build/signoff/ofe_tile/layout/final.v \
     TILE_SPEF=build/signoff/ofe_tile/parasitics/SS.spef SDC=constraints/ofe_tile.func.sdc \
     FLAT_PATHS_ENDS='g_lane[1].u_lane.relax_g_q[10]$_DFF_P_/D ...' FLAT_PATHS_OUT=router_alone.paths \
     $TIMER scripts/correlation/flat_paths.tcl      # TIMER of tools/tools.mk

The flat sessions add ``LEVEL=ofe_top``, ``TOP_NETLIST`` and ``TOP_SPEF`` of
``build/signoff/ofe_top_eco``, ``SRAM_LIBS`` and
``SDC=constraints/ofe_top.func.sdc``; ``fixed_flat`` sets
``TIMER_MODEL=signoff``; the OpenSTA sessions run ``sta -no_init -exit
-threads 4`` with ``TIMER_HOOKS=scripts/correlation/open_timer_hooks.tcl``.
Then ``python3 scripts/correlation/flat_paths.py --out
runs/flat-timing-paths.rst --detail END ... signoff_alone=... router_alone=...
router_flat=... fixed_flat=... signoff_flat=...``. The fixed check:
``make flat_timing CHECK_NAME=NAME CHECK_SIGNOFF_TOP=build/signoff/ofe_top_eco
CHECK_SIGNOFF_TILE=build/signoff/ofe_tile`` (1.1), and the recovered pair for
1.2.
