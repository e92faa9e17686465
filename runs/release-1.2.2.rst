Release 1.2.2
=============

Release 1.2.2 was built and judged by one call from a fresh clone of commit
de4ceb6, with ``build/`` a link to an empty folder:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--record

The call started at 18:51 and exited with 0 after 98 minutes. It rebuilt both
levels of release 1.0 and compared them with ``runs/release-1.0.sha256`` (all
six files equal), made the change of release 1.1 with its mend on the released
top, ran both recovery stages, ran the sign-off command with ``--record`` on
the tile, the changed top, the recovered tile and the recovered top, ran the
lane mutant proofs beside the recovered top's sign-off, ran the project checks
on the recovered top, broke the power of all four levels down by class, handed
off both recovered levels, and wrote the record ``build/release-1.2.2.rst``,
copied unchanged as ``release-1.2.2-record.rst``. A CI run (``.ci/run`` on the
same commit, from a fresh clone with an empty home folder) shared the machine
for the call's first 23 minutes and passed in 1,387 s.

The tile and the recovered tile equal release 1.2's. The changed top and the
recovered top are new, because the change's RTL changed.

Cause and fix
-------------

The register block judged a START on ``core_reset_q``, its copy of the
synchronised core reset from the clk_cfg edge before, while ``core_reset_i``
was already 1 on the edge that performed the write. BUSY was 0, so no ABORTED
was raised either. After a three-cycle core reset, seen by that edge alone,
the request stood; the sequencer's request register was cleared by the reset
on P + 1, took the request again on P + 2, and the job started on P + 3 with
``JOB_CYCLES`` reading L - W - 2. After a longer reset the next clk_cfg edge
ended the job with ABORTED.

The mend judges the START on ``core_reset_i`` as well. In the change stage's
report the patched registers grow from 34 to 36 (``start_req_q`` and
``events_q[1]``), the patched synthesis needs 469 cells where it needed 455,
and the sweep removes nine more released cells, the START and START_REFUSED
logic with one hold delay cell (``hold32798``):

::

   edit list: 65 new registers, 36 changed registers, 404 cells
   sweep: 110 cells removed, 110 nets removed
   placement: 469 new cells legalized, at most 19.48 um from their start points, no existing cell moved
   after  slow  setup WNS    28.3 TNS      0.0  hold WNS    35.0 TNS      0.0 ps
   after  fast  setup WNS   185.2 TNS      0.0  hold WNS    15.1 TNS      0.0 ps
   route violations left: 0, antenna violations: 0

The patched testbench's run ``core_reset_start`` failed with 26 errors on the
change's RTL before the mend, among them:

::

   ERROR: cycle 1082: START on P, rst_core_n low from P - 3 for 3 cycles: EVENTS 0x00, expected 0x02 (START_REFUSED alone)
   ERROR: cycle 11566: job 1 done: JOB_CYCLES reads 10464 (0x000028e0), expected 10465 (0x000028e1)

With the mend ``make eco_bench`` passed 24 of 24 runs; the 11 sign-off runs
took 31.7 s together, against the design description's 40 s.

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

``signoff/pending`` is empty. The changed top's bench group passed 15 items,
the new run among them. All goals of the changed top (6) and of each recovered
level (7 and 9) pass.

Figures, before and after
-------------------------

Release 1.2.1's figures are those of its run on 20be144.

==================================  ==================  ==================
figure                              release 1.2.1       release 1.2.2
==================================  ==================  ==================
changed top: cells added            545                 525
changed top: cells removed          101                 110
changed top: cells moved            0                   0
changed top: nets rerouted          935                 885
changed top: bound on cells added   933                 962
changed top: setup slack            +13.190 ps          +12.168 ps
changed top: hold slack             +7.597 ps           +7.230 ps
changed top: power                  498.557 mW          498.546 mW
recovered top: threshold swaps      5,010 of 6,399      4,985 of 6,381
recovered top: setup slack          +13.190 ps          +12.168 ps
recovered top: hold slack           +7.597 ps           +7.247 ps
recovered top: power                496.051 mW          496.041 mW
recovered top: drop, worst rail     2.12%               2.12%
recovered tile: power               28.060 mW           28.060 mW
==================================  ==================  ==================

The changed top's worst setup path is still ``isp_valid`` to
``u_isp_rx.ready_q``, 1.0 ps lower; the path report that would give the cause
was not read. Its worst
hold path is the change's own crossing ``u_job_timer.count_q[22]`` to
``u_regs.job_cycles_q[22]`` at +7.230 ps. On the recovered top the worst hold
is the released ``axi_wdata[15]`` to ``u_regs.w_data[15]`` at +7.247 ps. No
worst slack of a recovered level is below its start's, and the record's guard
rows pass.

Project checks on the recovered top
-----------------------------------

All passed. Flat timing, whole block: slow setup +5.1 ps and hold +23.2 ps,
fast setup +164.6 ps and hold +7.3 ps; all 66 boundary lines pass, worst
boundary setup +127.0 ps and hold +83.0 ps (tile 5 to tile 6). Clock tree:
skew inside a tile 15.4 ps slow, across the block 69.9 ps slow and 51.2 ps
fast, between adjacent tiles 19.2 ps, insertion 625.2 ps, between the clocks
at their crossings 11.9 ps slow and 17.9 ps fast. The X-propagation check,
scan shift and channel check passed.

Lane mutant proofs: the three controls differed in step 19 after 51, 80 and
39 s, the three proofs took 264 to 447 s, and the wrong relation was refuted.

CI
--

``.ci/run`` on de4ceb6 passed in 1,387 s beside the release call, and alone
from a fresh clone of e86b4b8 (records and documents after de4ceb6), with an
empty home folder, in 1,185 s. Its new gates read:

::

   ci_gate: ofe_top_eco final setup_slow +13.5 ps
   ci_gate: ofe_top_eco final hold_fast +15.2 ps
   ci_gate: ofe_tile_recovery final setup_slow +4.4 ps
   ci_gate: ofe_tile_recovery final hold_fast +4.6 ps
   ci_gate: ofe_top_recovery final setup_slow +12.4 ps
   ci_gate: ofe_top_recovery final hold_fast +7.1 ps

The gate was seen to fail on a copy of the changed top's final log with
-1.5 ps of hold at the fast corner, on a missing route report and on a route
report that names no violation type.

Not checked
-----------

* The released top of release 1.0 was not signed off again: it was rebuilt
  byte for byte, and release 1.1's run signed it off.
* The search for the same cause elsewhere was a reading of the RTL, not a
  formal proof (*Design review*, R8-2).
* The core reset windows are checked at one-cycle steps, not at every phase
  within a cycle.
* A flat drop analysis of both levels.
