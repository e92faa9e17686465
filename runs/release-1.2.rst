Release 1.2
===========

Release 1.2 was built and judged by one call from a fresh clone of commit
dc4b68f, with ``build/`` a link to an empty folder:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--record

The call started at 00:16 and exited with 2 after 184 minutes. It rebuilt both
levels of release 1.0 and compared them with ``runs/release-1.0.sha256`` (all
six files equal), applied the change of release 1.1 to the released top, ran
both recovery stages, ran the sign-off command with ``--record`` on the tile,
the changed top, the recovered tile and the recovered top, ran the project
checks on the recovered top and the lane mutant proofs, broke the power of all
four levels down by class, handed off both recovered levels, and wrote the
record ``build/release-1.2.rst``, copied unchanged as
``release-1.2-record.rst``. The released top of release 1.0 was not signed off
in this call: it was rebuilt byte for byte, and release 1.1's run signed it
off. The run left ``runs/signoff.csv`` and the recovered top's handoff views
in ``views/ofe_top_recovery/`` changed in the clone, both committed after it,
so the record says "with uncommitted changes in 2 files". The recovered tile's
views rebuilt equal to the committed ones.

The call exited with 2 because two project checks failed; every sign-off
passed. Both failures are described under What failed.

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

``signoff/pending`` is empty. The record holds every check line of the four
runs.

Power
-----

Power at the workload, by sign-off, with each level's classes from ``make
power_breakdown`` (which reproduces sign-off's totals exactly):

=====================  ==========  ==========  ==========  ==========
class, mW              tile 1.1    tile 1.2    top 1.1     top 1.2
=====================  ==========  ==========  ==========  ==========
clock tree             3.766       3.766       4.485       4.485
clock gates            0.173       0.173       0.066       0.066
register clock pins    5.380       5.380       2.496       2.496
registers, rest        4.710       4.704       0.967       0.967
combinational          11.216      11.018      3.334       3.285
hold delay cells       0.597       0.596       0.188       0.188
port buffers           2.423       2.423       0.160       0.160
SRAM macros                                    147.693     147.690
tile macros                                    339.168     336.716
total                  28.264      28.060      498.557     496.051
of which leakage       0.100       0.090       4.743       4.732
=====================  ==========  ==========  ==========  ==========

The tile's power is the tile bench's activity at the typical corner; the top's
is the workload's, with each tile counted at the tile's own sign-off figure.
The tile takes 0.72% less power and the top 0.50% less (2.5 mW), nearly all of
it from the twelve tiles' combinational logic. The aim of 473.7 mW at the top
is not reached. The classes that hold the power do not move: the clock network
and register clock pins (33% of the tile), the SRAMs (30% of the top),
leakage (0.1 mW of the tile at that corner) and the port paths, which the
stage leaves as they are. The tile's combinational logic is on datapaths with
10 to 25 ps of setup slack, of which the stage may spend only what lies above
its 7.1 ps margin.

Changes
-------

==================================  ==========  ==========
                                    tile        top
==================================  ==========  ==========
threshold swaps, LVT to RVT         6,759       4,254
threshold swaps, SLVT to RVT        284         660
threshold swaps, SLVT to LVT        743         96
cells resized (downsized)           0           0
delay cells removed                 3           0
cells added or moved                0           0
nets rerouted, by sign-off          6           0
SLVT share of the cells             13.3%       3.8%
==================================  ==========  ==========

The SLVT share was 15.6% (tile) and 5.9% (top) at release 1.1.

Slack
-----

Sign-off's worst slack, in ps, release 1.1 against release 1.2:

======================  ==========  ==========  ==========  ==========
check                   tile 1.1    tile 1.2    top 1.1     top 1.2
======================  ==========  ==========  ==========  ==========
setup, func, slow       +5.055      +5.058      +13.190     +13.190
hold, func, fast        +3.843      +3.843      +7.597      +7.597
hold, shift, fast       +3.843      +3.843      +7.597      +7.597
======================  ==========  ==========  ==========  ==========

No worst slack fell. The record's guard rows pass on both levels.

Correlation
-----------

The recovery stage times each layout on sign-off's own extraction and holds
the functional mode's scan enable and test mode at 0. On release 1.1's
layouts the largest residual between that timing and sign-off's, over every
endpoint of both levels, is 1.02 ps for setup and 1.12 ps for hold, and up to
7 ps of hold behind RVT XOR2 and XNOR2 in a session that loads both corners
(``recovery-correlation.rst``); with the router's own extraction it was 18 ps
for setup and 27 ps for hold. The stage's start figures on the release run's
layouts sit on the safe side of sign-off: tile setup +4.42 ps against +5.06 ps,
hold +7.33 against +3.84 ps is covered by the 7 ps in the hold margin. The
residual on the recovered layouts was not measured endpoint by endpoint.

What failed
-----------

* ``make checks_recovery``: the flat timing passes on every one of the eleven
  boundaries, in both directions and at both corners, but its whole-block line
  fails at the slow corner: setup WNS -8.8 ps at
  ``g_tile[2].u_tile/g_lane[1].u_lane.relax_g_q[10]``, inside a tile. The
  tile's own sign-off reads that endpoint at +17.6 ps and the tile's own
  session in the router at +15.0 ps, with the same parasitics on the path's
  nets. The flat session reads this path low on release 1.1 too (+29.6 ps
  against +52.9 ps in the tile's own session), so its reading of tile-internal
  paths is about 23 ps below the tile's own timing; the cause was not found.
  The recovery spent the tile's slack as sign-off reads it, so the whole-block
  line now fails. The clock-tree, X-propagation, scan shift and channel checks
  pass.
* The lane mutant proofs: the three proofs passed, but the three controls
  (bounded checks that must find a difference) ended at their 1,200 s time-out
  with 2 s of solver time each, while both tops' sign-off and a CI run shared
  the machine. Run again after the release on the same commit (``python3
  tests/lane_mutants.py --only rho_bit26_control pair_gate_off_control
  rsqrt_step_off_control``), each control differed at an output at step 19,
  as expected, after 750 to 928 s, and the target passed. The controls take
  most of their 1,200 s time-out even on a quiet machine, so a loaded one can
  end them unanswered.

Not checked in this run: a flat drop analysis of both levels, and the
correlation residual on the recovered layouts.
