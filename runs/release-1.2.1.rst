Release 1.2.1
=============

Release 1.2.1 was built and judged by one call from a fresh clone of commit
20be144, with ``build/`` a link to an empty folder:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--record

The call started at 05:43 and exited with 0 after 192 minutes. It rebuilt both levels of release 1.0
and compared them with ``runs/release-1.0.sha256`` (all six files equal),
applied the change of release 1.1 to the released top, ran both recovery
stages, ran the sign-off command with ``--record`` on the tile, the changed
top, the recovered tile and the recovered top, ran the lane mutant proofs
beside the recovered top's sign-off, ran the project checks on the recovered
top once both recovered levels were signed off, broke the power of all four
levels down by class, handed off both recovered levels, and wrote the record
``build/release-1.2.1.rst``, copied unchanged as ``release-1.2.1-record.rst``.
The released top of release 1.0 was not signed off in this call: it was
rebuilt byte for byte, and release 1.1's run signed it off. A CI run
(``.ci/run`` on commit 000fb12) shared the machine for the call's first 47
minutes.

Every final layout of the call equals release 1.2's: ``6_final.def`` of the
tile, the changed top and both recovered levels has the checksum of the
release 1.2 run's. Power, slack and the frozen figures are therefore release
1.2's; what changed is how two project checks judge them.

Verdicts
--------

=======================  ==============  ===========
configuration            verdict         checks
=======================  ==============  ===========
``ofe_tile``             SIGNOFF PASS    27 passed
``ofe_top_eco``          SIGNOFF PASS    31 passed
``ofe_tile_recovery``    SIGNOFF PASS    28 passed
``ofe_top_recovery``     SIGNOFF PASS    31 passed
=======================  ==============  ===========

``signoff/pending`` is empty. The recovered levels' new goals hold: the tile
has 7,786 resized cells against at most 17,029 and 6 rerouted nets for 3
removed delay cells (0 beyond the two each), the top 5,010 resized cells against at most 6,399 and no rerouted net; all
9 goals of each recovered level pass.

Power and slack
---------------

As release 1.2 (``release-1.2.rst``), from this call's sign-off: tile 28.264
to 28.060 mW, top 498.557 to 496.051 mW; sign-off's worst slack, tile setup
+5.058 ps and hold +3.843 ps, top setup +13.190 ps and hold +7.597 ps (shift-mode hold
+7.597 ps). No worst slack is below release
1.1's, and the record's guard rows pass.

Flat timing
-----------

Cause (Flat timing against sign-off, ``flat-timing.rst``): the check timed the
hierarchy in the router's timer as it comes, which slows a gate whose inputs
are reached by one signal for their simultaneous switching, a model that
sign-off's timer lacks; it applied it in place to tile paths that it did not
apply it to alone. On release 1.1 tile 2's ``g_lane[1].u_lane.relax_g_q[10]``
(falling data) read +36.7 ps flat, +60.5 ps alone in the same timer and
+67.7 ps in sign-off's timer, alone and flat; the first stage where the
sessions part is ``_64526_`` (OAI21, 24.4 ps alone, 35.7 ps flat). The
common-path pessimism credit (65.0 ps flat, 10.6 ps alone), the slew at the
tile's clock pin (12.1 to 13.2 ps in place, 16.2 ps alone, on a buffer common
to launch and capture), the derates (1.050 late, 0.950 early on every stage),
the top's constraints and the extraction were ruled out. The flat reading was
wrong; the tile's constraints are not too kind in place.

Flat worst slack of the recovered top, whole block:

==================  ==========================  ==============================
corner              before (release 1.2 run)    after (this run)
==================  ==========================  ==============================
slow, setup         -8.8 ps                     +5.1 ps
slow, hold          +23.2 ps                    +23.2 ps
fast, setup         +163.5 ps                   +164.6 ps
fast, hold          +7.3 ps                     +7.3 ps
==================  ==========================  ==============================

The "before" column is the release 1.2 run's own check (the router's model
and its own extraction); the same check on sign-off's parasitics with the
router's model read the same -8.8 ps at the slow corner. Every boundary passes at both
corners (worst boundary setup +127.0 ps and hold +83.0 ps, both between tile 5
and tile 6). The fixed check was seen to fail on four bad inputs
and passes on release 1.1's layouts too (``flat-timing.rst``).

Lane mutant controls
--------------------

Where the time went, from the proof tool's logs: in the solver, which at every
step of one run had to show that all six outputs still agreed (the state and
flow outputs above all, about a minute a step after step 10) and then spent
about four minutes finding the difference at step 19. The "2 s of solver time"
in release 1.2's record was the tool's process-time summary, which leaves out
the solver process that the time-out stopped. Each control now runs one bounded
check for each output side by side, to step 23; the first to find the
difference ends the others.

==========================  ============  ======================================
entry                       this run      before (release 1.2 run; alone after)
==========================  ============  ======================================
``rho_bit26_control``       79 s          time-out at 1,200 s; 927 s alone
``pair_gate_off_control``   135 s         time-out; 750 to 928 s alone
``rsqrt_step_off_control``  73 s          time-out; 750 to 928 s alone
``pair_gate_enable``        576 s         530 s
``rsqrt_step_valid``        639 s         553 s
``rho_top_bit``             350 s         551 s
``rho_relation_control``    368 s         547 s
==========================  ============  ======================================

Each control differed at ``a_relaxed`` in step 19, as before. The proofs are
unchanged and took 350 to 639 s beside the recovered top's sign-off, inside
their 1,200 s time-out. Run with its mutant taken out (``tests/lane_mutants.py
--only NAME --without-mutant``), each control found no difference and the
target failed: the valid, back-valid and flow runs agreed to step 23, and the
state, duals and relaxed runs ended at their 1,200 s time-out without an
answer.

Not checked
-----------

* Simultaneous switching at sign-off, which reads none (``flat-timing.rst``).
* The flat timing of release 1.0's top under the corrected check (its sign-off
  was not run again).
* A flat drop analysis of both levels.
* Nothing in this call ran CI alone; ``.ci/run`` passed alone afterwards on a
  fresh clone of 17d848c, with an empty home folder, in 2,053 s (34 minutes).

Project checks on the recovered top
-----------------------------------

All passed: the X-propagation check, the tile's and the top's clock trees
(skew inside a tile 15.4 ps slow, across the block 69.9 ps slow and 51.2 ps
fast, between adjacent tiles 19.2 ps, insertion 625.3 ps, between the clocks
10.2 ps, macro clock lead 73.7 to 74.5 ps, now read on sign-off's parasitics),
the flat timing above, the scan shift and the channel check. The lane mutant
proofs passed. The recovered top's handoff views rebuilt equal to the
committed ones; the run left ``runs/signoff.csv`` changed in the clone,
committed after it, so the record says "with uncommitted changes in 1 file".

