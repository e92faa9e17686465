Release 1.1
===========

Release 1.1 was built and judged by one call from a fresh clone of commit
b6307ab, with ``build/`` a link to an empty folder:

::

   make signoff THREADS=4 SIGNOFF_FLAGS=--record

The call started at 18:03 and exited with 0 after 80 minutes. It rebuilt both
levels of release 1.0 and compared them with ``runs/release-1.0.sha256`` (all
six files equal), applied the patches of ``eco/`` and made the change on the
released top, ran the sign-off command with ``--record`` on the tile (beside
the tops' layout), the released top (beside the lane mutant proofs) and the
changed top (beside the project checks of both tops), handed off the tile and
the changed top, and wrote the record ``build/release-1.1.rst``, copied
unchanged as ``release-1.1-record.rst``. It left ``runs/signoff.csv`` and the
changed top's views in ``views/ofe_top_eco/`` changed in the clone, both
committed after it, so the record says "with uncommitted changes".

The call before it, on commit 7b62d46, built the same layouts and gave the
same three verdicts, but exited with 2: the X-check of the changed top read
``ID`` as 0x0FE10101 where the released X-check bench expects 0x0FE10100.
``eco/tb.patch`` now patches that bench too, and ``make checks_eco`` runs the
patched copy (commit b6307ab).

Verdicts
--------

=================  ==============  ==================================================
configuration      verdict         checks
=================  ==============  ==================================================
``ofe_tile``       SIGNOFF PASS    27 passed
``ofe_top``        SIGNOFF PASS    30 passed
``ofe_top_eco``    SIGNOFF PASS    31 passed
=================  ==============  ==================================================

The lock no longer adds SRAM power, so sign-off's own power and drop checks
ran on both tops, with each SRAM at its view's power. ``signoff/pending`` is
empty.

=================  ==========  ==================  ==================
top                power       drop, VDD           drop, VSS
=================  ==========  ==================  ==================
released (1.0)     498.4 mW    2.13%, 14.9 mV      2.04%, 14.3 mV
changed (1.1)      498.6 mW    2.13%, 14.9 mV      2.04%, 14.3 mV
=================  ==========  ==================  ==================

The change
----------

The edit list found 65 new registers, 34 changed ones and 390 cone cells,
with every endpoint proved equal or different. The change stage added 545
cells (250 logic gates, 140 inverters, 65 scan flops, 54 hold delay cells and
36 buffers), swept 101 gates, moved no cell and left no route or antenna
violation. Sign-off's frozen check passed 10 of 10 items, with
``cells_added`` 545 (bound 933), ``cells_removed`` 101, ``cells_moved`` 0 and
``nets_rerouted`` 935.

==========================  ==============  ==============
figure                      released top    changed top
==========================  ==============  ==============
setup, slow corner          +13.189 ps      +13.190 ps
hold, fast corner           +8.479 ps       +7.597 ps
static drop, VDD            2.13%           2.13%
power at the workload       498.4 mW        498.6 mW
placed cells                35,107          35,551
cell area                   5,205.9 um2     5,259.3 um2
hold buffers (cell_mix)     5.36%           5.36%
scan flops on chains        88,188          88,253
chain 0, ``clk_cfg`` chain  10,996, 165     11,029, 197
==========================  ==============  ==============

The stage's own timing, on the flow's extraction, was setup +28.2 ps before
and +28.3 ps after at the slow corner, and hold +15.1 ps and +15.0 ps at the
fast corner.

Setup of the job counter
------------------------

With ``ID`` changed, the first change stage missed setup by 400.5 ps on the
job counter (``u_job_timer.count_q[1]`` to ``count_q[29]``, 16 cells and two
slew buffers, 1,058 ps of data path). The same synthesized counter, 14 gates
deep, had met with +6.2 ps in release 1.1's first build only because its cells
then fell on faster cells and shorter wires: synthesis had planned the
increment for about 540 ps of the clock. Synthesis of the changed top now
budgets the increment at 350 ps (``constraints/ofe_top_eco.synth.sdc``), which
gives eight gates, and the stage ends with the released top's own worst
setup path.

Hold at sign-off
----------------

Release 1.1's first build gave +1.96 ps of hold at sign-off, where its change
stage read +15.2 ps. A sign-off slack run on this release's first layout, with
the ID change and before the fix below, read the worst hold paths as the
change's own: ``u_job_timer.count_q[13]`` (``clk_core``) into
``u_regs.job_cycles_q[13]`` (``clk_cfg``) at +2.9 ps, then bits 24, 8, 10 and 29
at +3.4 to +5.3 ps. The flow's timing of the same layout gave these paths
+17.2 to +20.6 ps, a gap of 14.3 to 15.3 ps:

::

   job_cycles_q[13]  flow +17.2 ps  sign-off +2.9 ps
   job_cycles_q[24]  flow +17.9 ps  sign-off +3.4 ps
   job_cycles_q[8]   flow +19.4 ps  sign-off +4.6 ps
   job_cycles_q[10]  flow +19.1 ps  sign-off +4.8 ps
   job_cycles_q[29]  flow +20.6 ps  sign-off +5.3 ps

They launch on the ``clk_core`` west tree (389 ps to the register at the fast
corner) and capture on the ``clk_cfg`` tree (452 ps), which share no clock path,
so no pessimism is credited back, and sign-off's extraction gives both trees
more delay than the flow's. The released top's AXI4-Lite inputs lose 9.9 ps
the same way, for which the release flow pads hold to 15 ps and keeps about
5 ps at sign-off. The change's crossings lost more, so 15 ps in the stage left
them 3 ps. The change stage now gives the capture pins of new registers that
read the other clock 14 ps of hold uncertainty in place of the constraints'
8 ps (32 registers). In this run they are above +14 ps at sign-off, and the
worst hold paths are released ones:

::

   axi_wdata[15] -> u_regs.w_data[15]          +7.6 ps
   axi_wdata[13] -> u_regs.w_data[13]          +8.3 ps
   axi_wdata[1]  -> u_regs.w_data[1]           +8.9 ps
   u_job_timer.count_q[23] -> u_npu_tx.beat_count[2] (scan SI)  +14.6 ps

The first four are AXI4-Lite inputs, the released top's own worst kind
(+8.5 ps there). ``u_regs.w_data[15]`` is clocked by ``clkbuf_leaf_4`` of
``clk_cfg``, which took 19 of the new ``JOB_CYCLES`` registers (44 sinks, 25
before), so it arrives later and the input path loses 0.9 ps. The others are
scan shift hops through the new flops, held at 15 ps by the stage.

What was not done
-----------------

* Sign-off's bench check simulated the ten patched runs in 26.3 s
  (``rtl_simulation_s``), under the 40 s that it recommends, and gave no
  note. The first build's 45 s ran on a loaded machine.
* No flat drop analysis of both levels was made; the top's drop is still read
  as pessimistic at the tiles' centres.
