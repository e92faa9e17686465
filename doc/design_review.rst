Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: pin and area counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below has its failing case, its severity, the
fix now in the plan, and the test or run that covers it. A second reading of the
plan added the cases R2-1 to R2-4, and a reading of the changed clock trunk, scan
order and power grid added R3-1 to R3-4. The findings of release 1.1 follow
in a table of their own, and those of the power recovery of release 1.2 in a
third.

The column "status" gives what the covering test or run showed. "bench" names
a run of the top-level testbench, and "flow" a stage or script of the layout
flow.

.. list-table::
   :header-rows: 1
   :widths: 6 22 6 24 24 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-01
     - The new duals of column 7 reach the east neighbour 3 to 5 cycles after
       its column 0 flow step needs them, on every row, because column 7 is six
       cycles into a row and the tiles start only three cycles apart.
     - high
     - Every tile defers its column 0 flow step and its word 0 write by one row
       (8 cycles), which leaves the link a spare cycle.
     - Bench compares every flow word with the model, which includes columns 8,
       16, ..., 88 on every row. Flat timing of all eleven boundaries.
     - bench. Flat timing of the routed top: all eleven boundaries clean at
       both corners.
   * - DR-02
     - The westbound flow of row r+1 overwrites a single receive register one
       cycle before the dual step of row r reads it.
     - medium
     - The receiver keeps two entries, selected by row parity.
     - Same comparison of the boundary columns.
     - bench
   * - DR-03
     - One reciprocal square root unit a tile against three uses a pixel halves
       the rate (about 1,024 cycles an iteration).
     - medium
     - Two ``ofe_rsqrt`` units a lane, each used twice a pixel.
     - Workload figure ``iteration_cycles`` within 600. Unit test of
       ``ofe_rsqrt`` against the model over its input range.
     - bench figure 525, rsqrt unit test
   * - DR-04
     - ``LANES`` = 1 gives about 1,060 cycles an iteration, over the limit.
     - medium
     - 1 is a size variant only. 2 is delivered.
     - Iteration figure at ``LANES`` = 2.
     - bench figure at 2
   * - DR-05
     - A START carried as a toggle fires by itself, or is lost, when one domain
       resets alone. Two STARTs while busy cancel.
     - high
     - Four-phase level handshake. The core acts on nothing while either side
       is in reset. A START while busy or in reset is refused and flagged. BUSY
       is set by the START write.
     - Bench: each reset alone after a START, on both phases of ``clk_cfg``.
       START while busy. START in the first cycle after each reset.
     - bench
   * - DR-06
     - A reset asserted asynchronously mid-cycle lets ``isp_ready`` or
       ``axi_awready`` complete a handshake on the edge where the logic behind
       it resets, so the beat or write is lost.
     - high
     - Resets are asserted and released through synchronisers, and every ready
       and valid output is gated by the synchronised reset register.
     - Bench: each reset asserted at several points of a cycle under traffic.
     - bench
   * - DR-07
     - A configuration reset alone with a write half done pairs W with the
       wrong AW, or leaves B or R pending.
     - high
     - ``rst_cfg_n`` is the AXI4-Lite interface reset, asserted with the
       master's.
     - Bench: configuration reset with AW taken and W pending, then an access
       in the first cycle after release.
     - bench
   * - DR-08
     - A core reset at ISP beat 300 of 768, or a frame one beat short or long,
       shifts every later frame. A core reset during an NPU stall drops
       ``npu_valid`` without a handshake.
     - high
     - Beat counts per packet checked against ``isp_last``. After a long frame
       or a reset inside a packet the intake discards up to ``isp_last`` and
       flags it. The NPU beat on offer holds until taken.
     - Bench: short, long and missing-``isp_last`` frames, core reset mid-frame
       and during an NPU stall.
     - bench
   * - DR-09
     - The unload chain has no back-pressure, so flow words are lost when
       ``npu_ready`` falls.
     - high
     - ``ofe_npu_tx`` issues unload requests only against free entries of a
       buffer that covers the round trip.
     - Bench: NPU with random and long stalls, every flow word checked.
     - bench
   * - DR-10
     - At the margin clamp the bilinear patch reads column 128 or row 96,
       outside the buffer.
     - medium
     - The sample position is clamped to [0, 126 + 1023/1024] by
       [0, 94 + 1023/1024]. The gradient at a clamped position is the patch's.
     - Model and bench: flows of plus and minus 16, 16.5 and 31.9 px at all
       four edges.
     - bench, model
   * - DR-11
     - A 14-bit ``rho0`` and a 10-bit threshold saturate at ordinary strong
       edges.
     - high
     - Flow clamped to 16 px in 15 bits. ``rho0`` and the threshold have 16
       bits each.
     - Model and bench: full-scale gradient with flow at the margin.
     - bench, model
   * - DR-12
     - ``clk_cfg`` had no insertion budget, so every cfg-to-core hold fails by
       about 480 ps. A branch matched with delay cells tracks badly across
       corners.
     - high
     - The ``clk_cfg`` tree and the west-end branch are matched to the trunk
       with the same wire and repeaters, within 30 ps at both corners.
     - Sign-off timing in ``func`` at both corners. Own script reporting the
       skew between the clocks at the crossing registers.
     - clock-tree check: 7.5 ps (slow) and 21.2 ps (fast) between the
       clocks. Sign-off timing in ``func``: run, setup misses listed.
   * - DR-13
     - The 560 ps stage budget left out the 5% derate.
     - medium
     - About 500 ps of logic a stage with LVT scan flops.
     - Placed timing at the slow corner with scan flops, OCV and uncertainty.
     - flow
   * - DR-14
     - Hold between adjacent tiles needs about 65 ps at the fast corner and the
       blocked channel leaves no room to pad.
     - high
     - 70 ps of hold margin on every tile link input, edge registers matched,
       hold repair with the kit's delay cells.
     - Flat timing of all eleven boundaries. The tile's own hold run with that
       margin.
     - tile sign-off hold +3.8 ps with the margin in. Flat timing clean.
   * - DR-15
     - About 7,000 flops a tile put 82 x 86 um at about 74% utilization.
     - medium
     - The outline is set from the first synthesis with scan flops in.
     - Own utilization check on the placed tile. Cell count at first synthesis.
     - flow
   * - DR-16
     - The first warp pass reads flow and duals that nothing wrote.
     - high
     - A job starts from zero flow and duals, or from an initial flow. The first
       warp pass reads nothing unwritten.
     - Bench: first job from random memory, back-to-back jobs.
     - bench
   * - DR-17
     - Registers behind a closed clock gate miss a synchronous reset.
     - high
     - The clock-gate wrapper ORs the synchronised reset into its enable.
     - Gate simulation from random starts. Four-state reset simulation.
     - wrapper. Tile gate simulation 12 of 12. Four-state reset simulation
       passes on RTL and netlists.
   * - DR-18
     - In back-to-back iterations row 63 would use the next iteration's row 0,
       and row 0 the stale duals of row 63.
     - medium
     - Row 63 uses the bottom border and row 0 zero duals above.
     - Bench: several back-to-back iterations compared with the model.
     - bench
   * - DR-19
     - A one-cycle core event can fall between ``clk_cfg`` edges. A
       write-one-to-clear in the cycle of a new event loses it. STATUS read
       right after START shows idle.
     - medium
     - Core events held two cycles. Set wins over clear. BUSY set by the START
       write.
     - Bench: events on both phases of ``clk_cfg``, clear in the cycle of a set,
       STATUS right after START.
     - bench
   * - DR-20
     - Rounding after saturation wraps at full scale, and negative ties can
       round toward zero.
     - low
     - Round to nearest with ties away from zero, then saturate.
     - Model unit tests. Directed vectors at full scale and negative ties.
     - model, unit tests
   * - DR-21
     - A warp write-back into the macro being unloaded collides on the single
       port.
     - medium
     - The warp pass writes the other macro of the pair.
     - Bench: warp pass with stream stalls. Workload ``warp_cycles`` within
       6,400.
     - bench
   * - DR-22
     - A stock tree takes about 500 ps of insertion over the 1.11 mm to the
       farthest tile, plus 200 ps in the tile, against 646 ps.
     - high
     - The trunk is built by script on double-width M6 and M7 with inverter
       repeaters.
     - Own insertion and skew script on the routed top, at both corners.
     - release run: trunk of ``BUFx16f`` repeaters built by script (R3-1) on
       0.16 um M6 and M7, tapered to the default width on 31.8 um of
       4,661 um next to pins. Insertion 617.0 ps (slow) and 406.6 ps (fast)
       at the latest register.
   * - DR-23
     - The macros' 50 ps input hold needs about four buffers on each of 276
       inputs a tile.
     - high
     - Each macro pair is clocked 60 to 100 ps before its tile's north-edge
       registers.
     - Sign-off hold at the fast corner at the top. Hold-buffer share script.
     - release run: the clock-tree check's macro lead is 73.5 to 74.1 ps at
       the slow corner (61.0 to 61.4 ps fast); sign-off hold met at the fast
       corner, hold buffers 5.36% of the top's cell area.
   * - DR-24
     - The kit's Liberty gives both macro sizes about 4 mW, and a 1.0%/2.0%
       split of the drop leaves the top short.
     - medium
     - 0.5% in the tile and 2.5% at the top. The specification's macro powers
       are added to Liberty's. Feed points at the SoC's bumps.
     - Sign-off ``ir`` at both levels.
     - release run: tile 0.35% (VDD) and 0.41% (VSS), top 2.15% and 2.05%.
   * - DR-25
     - A path from an input port to an output port has 54 ps (streams) or
       168 ps (AXI4-Lite) after both port budgets.
     - low
     - Every top-level output comes straight from a register.
     - Sign-off timing in ``func``. The early check on the placed top.
     - flow
   * - R2-1
     - A short frame followed by a good frame: discarding up to the next
       ``isp_last`` throws away the good frame. A core reset between frames
       discards the next whole frame.
     - high
     - A short frame ends at its own ``isp_last``. The intake discards only
       after a long frame or after a reset that found a packet open. The
       open-packet bit survives a core reset alone.
     - Bench: short frame then a good frame. Core reset between frames and in
       mid-frame.
     - bench
   * - R2-2
     - ``npu_valid`` must both fall and hold during a core reset, and has no
       defined power-up value.
     - high
     - The NPU beat, ``npu_valid`` and the packet state reset only when both
       synchronised resets are asserted.
     - Bench: core reset during an NPU stall. Four-state simulation from
       power-up.
     - bench
   * - R2-3
     - Port delays have no stated clock reference, while port registers sit
       about 620 ps behind the clock pin.
     - high
     - Port budgets count from the mean clock arrival at the port registers.
       The integration notes give that latency for each corner, and the SoC
       balances its own port registers to it.
     - Sign-off port budgets and port skew in ``func``.
     - constraints use the mean arrival. The integration notes give the
       latency at each corner. Release run: every port met, port skew within
       22.2 ps (``clk_core``) and 0.8 ps (``clk_cfg``) of the mean.
   * - R2-4
     - BUSY stays 1 after a core reset alone and blocks every later START. A
       configuration reset alone clears BUSY while the job runs on.
     - high
     - BUSY is a pending START or the core's own busy level. A core reset
       clears the pending START. After a configuration reset no START is taken
       until the core level has been sampled.
     - Bench: each reset alone in mid-job, then a START.
     - bench
   * - R3-1
     - Port flops behind about 600 ps of matched branch leave no window for a
       budget counted from the clock pin, and one register's early and late
       arrival already spans 112 ps at the slow corner.
     - high
     - Budgets count from the mean clock arrival at the registers (R2-3). The
       trunk and branches use buffer repeaters, whose small input capacitance
       narrows one register's spread to 84 ps (slow) and 57 ps (fast).
     - Sign-off setup and hold on the stream ports at both corners.
     - release run: every port met at every corner in both modes; worst
       setup +13.2 ps (``isp_valid``, slow), worst hold +8.5 ps
       (``axi_araddr[7]``, fast), after the change stage padded hold to 15 ps
   * - R3-2
     - The matched branches share only the clock pin with the trunk (and
       ``clk_cfg`` nothing), so the derates open 48 to 62 ps of timed skew
       between the two clocks against the 30 ps budget, and about 56 ps on
       west-end paths into tile 0.
     - medium
     - No change. The 30 ps budget is held on mid arrival by the clock-tree
       check, and the flow pads the crossings and the paths into tile 0 for
       hold. Their delay cells count in the hold-buffer share.
     - Clock-tree check, sign-off hold at the fast corner, hold-buffer share.
     - release run: clock-tree check 7.0 ps (slow) and 12.1 ps (fast)
       between the clocks at the crossings; sign-off hold met; hold buffers
       5.36% of the top's cell area
   * - R3-3
     - A scan order in rising clock arrival makes every hop between leaves
       capture on the later clock, up to 16 ps late across adjacent bins.
     - medium
     - The leaves are taken in falling order of clock arrival, so that a hop
       captures at most one bin (8 ps) later.
     - Sign-off hold in ``shift`` at the fast corner, hold-buffer share, scan
       shift simulation.
     - release run: sign-off hold in ``shift`` met at every corner (worst
       +8.5 ps at the fast corner, on a port); the scan-shift check passes on
       all nine chains; hold buffers 5.36%
   * - R3-4
     - Centring M6 on the tiles' middle row improves the drop analysis, whose
       tile current is drawn at that row, and not the silicon.
     - medium
     - The tile's straps are fed at every M6 crossing (26 along each strap),
       as before, and the tile's own run counts the drop from its straps to
       its cells. The alignment takes out only the 2 um of strap that the
       analysis places between its feed point and the nearest via. A flat
       drop run of both levels was not made.
     - Sign-off drop at the top, tile's own drop.
     - The alignment broke the router's result (520 shorts at extraction)
       and was taken out. The M6 pairs were put every 2.16 um instead, at
       the same share of M6, which shortens every tile strap's run to a top
       strap, not only the analysis' feed point. Release run: top 2.15%
       (VDD) and 2.05% (VSS), tile 0.35% and 0.41%; the worst point is still
       a tile's middle row

Release 1.1
-----------

The specified change of release 1.1 (the register ``JOB_CYCLES``) was read
from three documents alone: the requirements, *Crowfoot-OFE interface* and
*Crowfoot-OFE implementation plan*, without the RTL, the bench or their
patches. That reading gave J-1 to J-12. The review of release 1.0 gave R4-1 and R4-2, and the
builds of the change R5-1 and R5-2.
"job_cycles" and "saturation" name runs of the patched top-level testbench
(``tests/eco_bench.sh``), and "release 1.1 run" the run recorded in
``runs/release-1.1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 22 6 24 24 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - J-1
     - The interface gives the edge that takes DONE twice: on the NPU's last
       beat (section Event timing) and on the first ``clk_cfg`` edge at least
       three ``clk_core`` cycles after it (section Job cycles).
     - fault
     - Event timing now refers to the section Job cycles, which alone gives
       the edge.
     - job_cycles: reads of ``JOB_CYCLES`` on every ``clk_cfg`` edge around
       DONE, with the last beat on each ``clk_cfg`` phase, and EVENTS.DONE on
       the same edge.
     - job_cycles passes: with the last beat on either ``clk_cfg`` phase, the
       read on the DONE edge returns the count before and every later read the
       new count
   * - J-2
     - Two rules for losing an event in a configuration reset count from
       different points (the reset pin and the synchronised reset), and
       disagree for a DONE just after the release.
     - fault
     - The interface keeps the rule at the register block's synchronised
       reset and states it in port terms: with ``F`` the first ``clk_cfg``
       edge that sees ``rst_cfg_n`` high, a DONE taken on ``F`` or the edge
       after it is lost, and one taken later is set with its count.
     - cfg_reset_job: the release of ``rst_cfg_n`` swept one ``clk_core``
       cycle at a time from ``F = D - 6`` to ``F = D``, each point checked
       against the rule; job_cycles: an access in the first cycle after the
       reset.
     - cfg_reset_job passes: DONE and its count set up to ``F = D - 4``, lost
       from ``F = D - 2``, from zero and random registers
   * - J-3
     - A core reset that meets DONE has no stated outcome, and whether ABORTED
       is set beside DONE is open.
     - fault
     - The interface (section Resets) gives the outcome by the first
       ``clk_core`` edge ``R`` that sees ``rst_core_n`` low: up to ``L - 1``
       ABORTED alone and the count kept, from ``L`` to ``D - 2`` DONE and
       ABORTED with the job's count, from ``D - 1`` DONE alone.
     - core_reset_job: the fall of ``rst_core_n`` swept one ``clk_core`` cycle
       at a time from ``L - 2`` to ``D``, with the last beat on each
       ``clk_cfg`` phase, EVENTS, ``irq`` and ``JOB_CYCLES`` checked at each
       point.
     - core_reset_job passes: all 13 points give the stated outcome, from zero
       and random registers
   * - J-4
     - ``ID`` keeps 0x0FE10100 in release 1.1, so a driver finds
       ``JOB_CYCLES`` only by its response.
     - fault
     - ``ID`` has fields: block 0x0FE1, major and minor release. Release 1.0
       reads 0x0FE10100 and release 1.1 0x0FE10101 (``eco/rtl.patch``), which
       the change stage takes as part of the read data's cone.
     - registers, core_reset_job, cfg_reset_job: ``ID`` in the first access
       after power-up and after each reset alone.
     - the three runs pass
   * - J-5
     - The count's endpoints are given first by internal edges, and "cycles
       from S to D" reads two ways.
     - ambiguity
     - ``L - W - 1`` at the ports is now the definition; the internal edges
       explain it, and the interface states that it holds for the first START
       after either reset.
     - workload, job_cycles: every job's count against the bench's own
       ``L - W - 1``, also the first job after each reset.
     - workload, job_cycles, core_reset_job and cfg_reset_job pass
   * - J-6
     - The workload's count depends on the stimulus.
     - ambiguity
     - The specification's section Job sequence states the stimulus beside
       the three values (ISP packets offered early, beats on consecutive
       cycles, ``npu_ready`` high).
     - workload: the three counts against the specification's.
     - workload passes: 21,939, 13,088 and 10,464
   * - J-7
     - Saturation at 2^32 - 1 cannot be reached in simulation.
     - remark
     - The saturation bench forces the core's count near its limit in mid-job
       and checks jobs that end before, at and after the limit. It reaches
       inside the design, so it runs on the RTL only and is not one of the
       sign-off runs.
     - saturation, from zero and from random registers.
     - saturation passes: jobs ending 1 before, at, 1 and 400 past the limit
       read 0xFFFFFFFE, then 0xFFFFFFFF
   * - J-8
     - The reset of the core's count is internal state that no test sees, and
       the two synchronised resets may not overlap.
     - ambiguity
     - No change: the interface keeps the sentence, since it says what a scan
       shift leaves behind. What is seen at the ports is covered.
     - job_cycles: reads in the first access after each reset alone.
     - core_reset_job, cfg_reset_job pass
   * - J-9
     - A write to ``JOB_CYCLES`` on the edge that takes DONE has no stated
       outcome, and writes to 0x028 return OKAY where release 1.0 returned
       SLVERR.
     - remark
     - The interface now states that such a write changes nothing and the
       register takes the new count. The response is the one that the
       register table implies for a listed read-only register.
     - job_cycles: writes of all ones, their complement and zeros to 0x028,
       and writes with each of the 16 strobe patterns, then reads.
     - job_cycles passes
   * - J-10
     - The plan gives ``ofe_job_timer`` a clock but no reset, connections or
       timing of its 32-bit path into ``clk_cfg``.
     - fault
     - The plan's section Units now gives the counter, its resets, the
       register block's copy and the crossing, timed in one ``clk_core``
       period with no exception.
     - Sign-off crossings and timing of the changed top.
     - release 1.1 run: crossings pass on the changed top (3 of 3), and slack
       at every corner in both modes (setup +13.2 ps, hold +7.6 ps); the
       crossing paths themselves above +14 ps
   * - J-11
     - A counter split to meet timing could be copied while a carry settles.
     - ambiguity
     - The plan states one 32-bit counter, complete from the cycle after DONE
       and held until the next START.
     - Sign-off timing of the changed top (the increment meets one cycle);
       saturation: jobs that end at 0x00010000, 0x00010001 and 0x01000000.
     - saturation passes; release 1.1 run: setup met at every corner
   * - J-12
     - The plan does not say how release 1.1 enters the released design.
     - remark
     - The plan's section Engineering change of release 1.1.
     - ``make signoff``: release 1.0 rebuilt and compared, the change stage,
       and the changed top's configuration.
     - release 1.1 run: rebuild equal to release 1.0, the change stage, and
       SIGNOFF PASS on the changed top
   * - R4-1
     - The layout's scripts called two commands of one place-and-route tool
       (the repair after routing and the layer range of a net), which
       OpenROAD lacks.
     - medium
     - The scripts call procs of a hooks file that the make include names; the
       tool's commands are only in that file.
     - Rebuild of release 1.0 with the hooks, compared with the release's
       checksums.
     - release_check passes: 1_synth.v, 6_final.v and 6_final.def of both
       levels equal the release's
   * - R4-2
     - The top's SRAM power was counted twice: sign-off took each macro's
       power from the kit's views (about 4.0 mW) and the limits added the
       specification's 4.0 and 1.5 mW on top.
     - high
     - The locked limits add nothing (no ``[power]`` table), and sign-off's
       own power and drop checks run with each SRAM at its view's power.
     - Power and drop of the released and of the changed top.
     - release 1.1 run: 498.4 mW and 2.13% (VDD), 2.04% (VSS) on the released
       top; 498.6 mW and the same drop on the changed top. Both pass
   * - R5-1
     - With the new ``ID`` the change stage missed setup by 400 ps on the job
       counter: synthesis had built the 32-bit increment 14 gates deep for the
       whole clock, and the change's cells sit where gaps allow.
     - high
     - Synthesis of the changed top budgets the increment at 350 ps
       (``constraints/ofe_top_eco.synth.sdc``), eight gates. Synthesis stops
       when a command of that file fails or a query in it matches nothing, so
       a renamed counter cannot drop the budget unnoticed.
     - Change stage and sign-off slack of the changed top. Synthesis of the
       changed top with a misspelt copy of the file.
     - release 1.1 run: stage setup +28.3 ps, sign-off +13.2 ps. With
       ``u_job_timer.cnt_q*`` in a copy, ``make synth LEVEL=ofe_top_eco
       SYNTH_SDC=COPY`` stops after 7 s at that query and line (915fa91),
       where it used to pass without the budget
   * - R5-2
     - Sign-off read the change's ``clk_core`` to ``clk_cfg`` paths into
       ``JOB_CYCLES`` 14 to 15 ps below the flow (+2.9 ps at worst), more than
       the 9.9 ps that the stage's 15 ps hold margin was set for.
     - medium
     - New registers that capture from the other clock take 14 ps of hold
       uncertainty in the change stage, in place of 8 ps.
     - Sign-off slack of the changed top.
     - release 1.1 run: those paths above +14 ps, worst hold +7.6 ps on
       released AXI4-Lite inputs

Power recovery of release 1.2
-----------------------------

The plan's section Power recovery of release 1.2 was read against the
requirements, the rest of the plan, *Crowfoot-OFE interface*, *Crowfoot-OFE
specification*, the integration notes and the findings of release 1.1. The
reading came after trial runs of the stage on the tile. The recovery stage, the
settings of the two recovered levels and their sign-off configurations were
then read against the plan. That gave R6-1 to R6-15. "Tile trial" names
``make final LEVEL=ofe_tile_recovery`` on 769b7b5 with the stage as it stood
before downsizing was added (``build/ofe_tile_recovery/5_3_eco.rpt`` and
``6_final.log``), and "release 1.1 run" the tile's sign-off of release 1.1.
The fix column gives what was built, and the status column what the
trial builds of the stage and the release 1.2 run (``runs/release-1.2.rst``)
showed.

.. list-table::
   :header-rows: 1
   :widths: 6 22 6 24 24 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R6-1
     - The start layout is already under both tile margins in the stage's
       timing (setup +0.94 ps against 10 ps, hold +7.70 ps against 10 ps), and
       a change stands if a slack under its margin falls by less than 0.05 ps.
       Those steps add up. Tile trial: slow setup WNS 0.94, then 0.79 after
       the swaps and 0.75 ps routed (final stage 0.9 to 0.7 ps), so the tile's
       sign-off setup falls below the +5.1 ps of release 1.1.
     - fault
     - A watched slack under its margin must not fall at all, the design's
       worst setup and hold slack must stay above the lesser of the margin and
       the start's worst after every change, and the stage stops when its
       layout ends more than 0.5 ps under that floor.
     - The stage's own end check, seen to fail on the tile trial's layout.
       Sign-off setup of the recovered tile against +5.1 ps.
     - closed: the end check stopped three trial builds (tile setup 2.53, 3.87
       ps, top 13.47 ps under their floors); release 1.2 run: tile setup +5.06
       ps, top +13.19 ps at sign-off
   * - R6-2
     - The top's 15 ps hold margin covers the 9.9 ps residual of the ports,
       not the 14 to 15 ps by which sign-off reads ``clk_core`` to ``clk_cfg``
       hold below the flow (R5-2). A delay cell on a crossing can come out
       until the stage reads about +16 ps, which sign-off reads as +1 to
       +2 ps, under the top's +7.6 ps. The change stage's 14 ps crossing
       uncertainty applies only to new registers and is not read here.
     - fault
     - The stage times on sign-off's own extraction, which leaves 0.2 ps or
       less between the stage and sign-off on the top's crossings (Flow to
       sign-off correlation for power recovery), so no crossing uncertainty is
       added. The top's stage removes no delay cell.
     - Sign-off hold of the recovered top, with the crossing paths listed
       against +7.6 ps.
     - closed: release 1.2 run, top hold +7.60 ps at sign-off, as release 1.1
   * - R6-3
     - The stage loads both corners in one session. The fast RVT Liberty of
       ``XOR2x1``, ``XOR2x2``, ``XNOR2x1`` and ``XNOR2x2`` has a non-unate
       A (or B) to Y arc that the slow cell lacks, so the timer drops it
       (STA-1122 in the stage's log). Sign-off's fast session keeps it: A
       rising to Y rising then takes 7.4 ps in place of 14.3 ps (first table
       entry). Tile trial: 141 of these cells were swapped from LVT to RVT,
       judged on hold without that arc.
     - fault
     - XOR2 and XNOR2 keep their threshold (``RECOVERY_KEEP``), and the hold
       margin includes the 7 ps that a session with both corners loaded reads
       too high behind them. The proposed stop on STA-1122 was not built.
     - Sign-off hold at FF of the recovered tile and top. The stage's
       warning check, seen to fail with XOR2 allowed.
     - closed for the stage; release 1.2 run: hold at FF +3.84 ps (tile),
       +7.60 ps (top). The STA-1122 stop is not built
   * - R6-4
     - Sign-off's ``frozen`` check counts a removed cell as a moved one, and
       both configurations keep ``placement`` with an empty ``except``. Tile
       trial: 101 delay cells removed, so 101 placement items fail.
     - fault
     - The stage writes ``5_3_eco.removed.txt``, the configuration lists those
       names under ``except``, and ``scripts/recovery_exceptions.py`` fails
       when the two differ (in CI and in the release record).
     - ``signoff run signoff/ofe_tile_recovery.toml --only frozen``. The new
       check, seen to fail with one name left out.
     - closed: the script failed on a list with one name left out and one too
       many; release 1.2 run: frozen passes on both levels
   * - R6-5
     - ``make signoff`` signs off only ``ofe_tile``, ``ofe_top`` and
       ``ofe_top_eco``, and the project checks read ``build/ofe_tile`` and
       ``views/ofe_tile.lef``. Flat timing of the eleven boundaries with the
       recovered tile, the scan shift simulation through the recovered
       netlists, the clock-tree checks and the channel check never run on
       release 1.2.
     - fault
     - ``CHECK_TILE`` and ``CHECK_TILE_LEF`` beside ``CHECK_TOP``, ``make
       checks_recovery``, and ``make signoff`` signs off the tile, the changed
       top and both recovered levels.
     - ``make checks_recovery`` and ``make signoff``.
     - closed: the whole-block failure of the release 1.2 run came from the
       flat check's own delay model (R7-1); with sign-off's model and
       parasitics the flat timing of releases 1.1 and 1.2 passes at both
       corners (Flat timing against sign-off), and make checks_recovery
       passes in the release 1.2.1 run (whole block +5.1 ps setup slow, +7.3 ps hold fast)
   * - R6-6
     - The stage now makes cells smaller (``RECOVERY_DOWNSIZE = 1`` in both
       levels), which the plan rules out for the reroutes that each such cell
       costs. The plan and the stage disagree, and the plan gives neither the
       rule for sizes nor their rerouting.
     - fault
     - The plan describes downsizing and why it is off: the stage can downsize
       (``RECOVERY_DOWNSIZE``), but on the tile the new routes cost 0.6 ps at
       the worst setup endpoint for at most 0.14 mW.
     - Tile trial with downsizing, its rerouted net count and sign-off
       ``frozen`` (``cells_moved`` 0).
     - closed: downsizing off (RECOVERY_DOWNSIZE = 0), trial recorded in the
       plan
   * - R6-7
     - The margins rest on a residual that is not measured. On the tile's
       release layout the stage reads setup +0.94 ps and hold +7.70 ps
       (tile trial, start), sign-off +5.06 and +3.84 ps (release 1.1 run), and
       the final stage, without via resistances, +0.9 and +4.2 ps. So the
       via resistances move the stage's hold away from sign-off's, and the
       tile's 10 ps hold margin leaves 2.3 ps for any endpoint whose residual
       is larger than that of the worst one (``ld_w_i[240]``).
     - risk
     - Each margin is the largest residual over every endpoint of both levels,
       measured endpoint by endpoint on the layouts of release 1.1 (Flow to
       sign-off correlation for power recovery), added to release 1.1's worst
       slack at sign-off.
     - New check comparing the stage's start slack of every endpoint with
       sign-off's on the same layout.
     - closed: Flow to sign-off correlation for power recovery
   * - R6-8
     - The stage times the functional constraints with scan enable and test
       mode free, so the shift hops between leaves are timed on the same edges
       as in shift. The shift mode's port budgets, held resets and the
       tile's shift budgets are not. A delay cell next to a port is kept, but
       one further along a ``scan_in`` or ``scan_out`` path is judged in the
       functional budget only.
     - risk
     - The stage times the functional mode with scan enable and test mode
       held, as the views and sign-off do, so cells and delay cells of paths
       that only scan shift uses have no slack and stay. Cells on port paths,
       up to the first register, are not changed either, and a change next to
       one must not lower its slack.
     - Sign-off hold in ``shift`` at FF at both levels, and the scan shift
       simulation (R6-5).
     - closed: release 1.2 run, shift-mode hold at FF at both levels as in
       release 1.1; scan shift passes on the recovered top
   * - R6-9
     - A removed delay cell's driver takes over its loads and their wire. The
       stage checks the driver's present setup slack with 1 ps to spare, not
       the slack after the added load, and checks no slew, capacitance or
       fanout after swaps and removals. RVT cells drive less.
     - risk
     - Every change is judged after it is made, with the driver's and the
       loads' slack, the design's worst slack and the count of slew,
       capacitance and fanout violations; a removal that fails puts the cell
       back. The driver of a removed cell needs 10 ps of setup slack above the
       margin for its new route.
     - Sign-off slew, capacitance and fanout checks. The final stage's
       violator report (none on the tile trial).
     - closed: release 1.2 run, sign-off electrical passes on both levels
   * - R6-10
     - The stage routes the joined nets again but, unlike the routing stage,
       neither checks antennas nor stops on router violations. A joined net
       is longer than either of its parts.
     - risk
     - The stage stops when the router's DRC report has an entry or when
       ``check_antennas`` finds a violation.
     - Sign-off ``antenna``, ``routing`` and DRC of both levels. Tile trial:
       0 router violations on 101 rerouted nets, antennas unchecked.
     - closed: release 1.2 run, 0 router violations in the stage, sign-off
       routing and DRC pass
   * - R6-11
     - ``make views`` copies the built views over ``views/ofe_tile_recovery``
       whenever they differ, and the top's stage runs it first. The
       ``[[rebuilt]]`` entries of the top then compare a file with its own
       copy, and a tile stage that rebuilds differently changes the
       committed views without a failure. The views are not committed yet.
     - risk
     - The views are committed from the build that the release rebuilds, and
       the release record notes when the run leaves a committed file changed.
     - A second clean build compared with the committed views and with the
       first build's ``6_final.def`` of both recovered levels.
     - closed: the release 1.2 run rebuilt the recovered tile's views equal to
       the committed ones
   * - R6-12
     - The final stage, the recovered tile's Liberty views and the flat timing
       check extract without via resistances, so the top's stage and the
       flat timing judge the tile's boundary on a different extraction from
       the one that the tile's stage judged.
     - risk
     - The recovered levels' final stage extracts as the recovery stage does
       (``FINAL_RC``), so their views, handoff and the flat timing read sign-
       off's extraction. A first build without it failed the flat timing
       (-16.7 ps) and the top's minimum period on the tile view.
     - Flat timing of the recovered top (R6-5). Sign-off of the recovered top.
     - closed with a miss: the flat timing's whole-block line (R6-5)
   * - R6-13
     - Sign-off measures power at TT, the tile with its own bench's activity
       and the top with each tile at that run's power. On release 1.1 the
       tile's leakage is 0.10 mW of 28.26 mW, its SLVT logic takes 6.88 mW
       and its 3,543 delay cells 0.59 mW, so the gain comes mostly from
       the internal power of SLVT cells. The power goals (28.3 and 498.6 mW)
       are the release figures, which a recovery of nothing also meets.
     - note
     - The plan states where the power is measured and where it sits; the
       power goals are set from the recovered levels' figures.
     - Sign-off ``power`` and ``goals`` of both recovered levels.
     - closed: goals 28.1 and 496.5 mW; release 1.2 run: 28.060 and 496.051
       mW, against 28.264 and 498.557 mW
   * - R6-14
     - The stage's changes must pass ``frozen`` ``logic`` (sizes and buffers
       only) and the equivalence proof against the released synthesis. A
       threshold swap is a change of master of the same function, and no run
       has yet shown that sign-off counts it as a size.
     - note
     - None beyond the run.
     - ``make equiv LEVEL=ofe_tile_recovery`` and sign-off ``frozen`` and
       ``equiv`` of both levels.
     - closed: make equiv passes on both recovered netlists (30 s and 25 s);
       release 1.2 run, frozen logic and equiv pass
   * - R6-15
     - ``RECOVERY_REGISTERS`` has no effect: every register has its clock pin
       on a clock net, which keeps it out, and the kit's R and SL flops are
       on the do-not-use list. The clock tree is kept out only through the
       nets' clock type and the missing slack of its pins, so a top-level
       trunk net built by script without that type relies on the latter.
     - note
     - The setting is gone; the clock network is found from each clock's
       source ports through buffers, inverters and clock gates, whatever type
       its nets have.
     - Sign-off ``frozen`` ``clock_tree`` and the clock-tree checks of the
       recovered top.
     - closed: release 1.2 run, frozen clock_tree passes on both levels

Release 1.2.1
-------------

Release 1.2's run exited with 2 on two project checks, and its records were
read again for what they leave open. That gave R7-1 to R7-5. The status
column gives what the records Flat timing against sign-off, Flow to sign-off
correlation for power recovery and the release 1.2.1 run showed.

.. list-table::
   :header-rows: 1
   :widths: 6 22 6 24 24 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R7-1
     - The flat timing check timed the hierarchy in the router's timer as it
       comes, which slows a gate whose inputs are reached by one signal for
       their simultaneous switching. Sign-off's timer has no such model, and
       the router's timer applied it to the same tile paths differently alone
       and in each tile: tile 2's ``relax_g_q[10]`` read +36.7 ps flat against
       +60.5 ps alone and +67.7 ps at sign-off on release 1.1, and -8.8 ps
       against +17.6 ps on release 1.2. The check also read the router's own
       extraction, of one corner, at both corners.
     - fault
     - The flat and clock-tree checks set sign-off's delay model through the
       timer's hooks and read both levels' sign-off netlists and parasitics
       of each corner; the recovered top's checks run after both recovered
       levels are signed off.
     - Flat timing against sign-off: five sessions, the check seen to fail
       on four bad inputs, and run on releases 1.1 and 1.2.
     - closed: every reported path reads as sign-off's tile within 0.7 ps;
       flat timing passes on 1.1 and 1.2 at both corners (setup WNS +5.1 ps,
       hold WNS +7.3 ps); release 1.2.1 run: make checks_recovery passes, flat
       timing of the recovered top as above
   * - R7-2
     - The lane mutant controls took 750 to 928 s of their 1,200 s time-out
       alone and timed out under load. The proof tool's logs put the time in
       the solver, which at every step of one run had to show that all six
       outputs still agreed, the state and flow outputs above all, before it
       found the difference at step 19.
     - fault
     - Each control runs one bounded check for each output, side by side, to
       the same bound (step 23); together they compare the same six outputs,
       and the first that finds the difference ends the others.
     - ``make lane_mutants``; each control run once with its mutant taken
       out (``--without-mutant``).
     - closed: 91 to 146 s under a load of 12 (two runs); release 1.2.1 run
       73 to 135 s, proofs 350 to 639 s; without its mutant each control found
       no difference and failed (three outputs agreed to step 23, three runs
       ended at their time-out)
   * - R7-3
     - The goals ``cells_resized`` and ``nets_rerouted`` of both recovered
       configurations had ``min = 0`` and could never fail.
     - fault
     - ``cells_resized`` is bounded by the stage's candidates (17,029 on the
       tile, 6,399 on the top), and a formula bounds the rerouted nets to two
       for each removed delay cell.
     - Sign-off ``goals``; a copy of the tile's configuration with bounds of
       7,000 and -1 fails both.
     - closed: seen to fail (7,786 resized, 0 beyond removals); release
       1.2.1 run: all 9 goals of each recovered level pass
   * - R7-4
     - The residual between the recovery stage's timing and sign-off's was
       measured on the layouts of release 1.1 only.
     - risk
     - Measured on the recovered layouts with the same scripts.
     - Flow to sign-off correlation for power recovery, section On the
       recovered layouts of release 1.2.
     - closed: largest 1.02 ps setup, 6.84 ps hold with both corners in one
       session (0.78 ps with one), inside the stage's 2 and 7 ps margins
   * - R7-5
     - The recovered tile's ``except`` list names ``rebuffer43846`` among the
       removed hold delay cells, which the others' names (``hold*``) do not
       explain.
     - note
     - It was an ``HB1xp67_ASAP7_75t_L``, a buffer of the kit's hold delay
       family, that the router's setup repair after detailed routing put in
       at release 1.0 (it first appears in ``5_2_route``, named by that
       repair). The stage picks delay cells by master (``HOLD_CELLS``), not
       by name, and judged it as any other: each load kept its hold slack
       above the margin without it, and its driver had the setup slack for
       the joined net. A buffer's removal leaves the function as it is, and
       the frozen rule keeps the logic (sizes and buffers may change) with the
       removed cell listed under ``except`` for the placement.
     - Sign-off ``frozen`` (logic, placement) and ``equiv`` of the recovered
       tile; ``scripts/recovery_exceptions.py``.
     - closed: release 1.2 run, frozen and equiv pass; the except list equals
       the stage's removed cells


Release 1.2.2
-------------

Release 1.2.2 mends the START rule of the change of release 1.1 and two checks
that were weaker than the requirements ask. R8-1 to R8-5 come from the fault's
input and from a reading of the register block, the sequencer, the job timer
and the reset controller for the same cause. The status column gives what the
release 1.2.2 run showed.

.. list-table::
   :header-rows: 1
   :widths: 6 22 6 24 24 8

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R8-1
     - A START performed on a ``clk_cfg`` edge on which the register block
       sees the core reset was taken. The register block judged the START on
       its copy of the synchronised core reset from the edge before. After a
       three-cycle reset, which that edge alone sees, the job ran with
       ``JOB_CYCLES`` one short (the sequencer's request register took the
       request again after its own reset); after a longer reset the next edge
       ended it with ABORTED.
     - fault
     - The START is judged on the reset as the register block sees it on the
       edge of the write as well (``startable`` takes ``!core_reset_i``), so
       it is refused with START_REFUSED on every edge that sees the reset.
     - The patched top-level testbench's run ``core_reset_start``: resets of
       three, four and five cycles placed so that the START's edge is the
       only or the first ``clk_cfg`` edge that sees them, STATUS read on that
       edge and the next, and a whole job after the three-cycle reset. Seen
       to fail before the mend (26 errors, ``JOB_CYCLES`` 0x28E0 where
       0x28E1 was due).
     - closed: release 1.2.2 run, the changed and recovered tops' bench
       groups pass with the run (15 items each); ``make eco_bench`` 24 of 24
   * - R8-2
     - The same cause elsewhere: a decision taken on a copy, one edge old, of
       a reset or of a core level.
     - risk
     - Read every registered copy of the core reset and of the core's levels
       in the register block (``core_reset_q``, ``busy_q``, ``ack_q``), the
       sequencer (``request_q``, ``ack_q``), the job timer (``ack_q``) and the
       reset controller. ``core_reset_q`` now only drives STATUS.CORE_RESET,
       whose read returns the value before its edge as every register read
       does. ``busy_q`` and ``ack_q`` make BUSY, so a START on the edge on
       which BUSY falls is refused, as the interface states. The sequencer
       takes a START only while the request stands on two edges, so a request
       withdrawn by a configuration reset is never acted on. ABORTED is judged
       on the reset as seen on its own edge. None of these takes an action
       that the interface forbids.
     - Reading of the RTL named here; no formal proof.
     - closed: no second case found
   * - R8-3
     - The unread-input allowance of every top configuration named
       ``axi_wdata[2*]`` and ``axi_wdata[3*]``, which also match bits 2 and
       3, which the register block reads. The structure check would have
       passed a netlist that left either bit unread.
     - fault
     - Bits 16 to 31 are named one by one.
     - Sign-off ``structure`` of the three top configurations.
     - closed: release 1.2.2 run, ``structure`` passes on the changed and
       recovered tops
   * - R8-4
     - CI built the changed top and both recovered levels but judged no slack
       on them, so a change that left negative setup or hold slack passed.
     - fault
     - ``scripts/ci_gate.py`` gates the final stage of every layout that CI
       builds, at both corners, and a level built by a change stage names
       the route report that its stage writes.
     - ``make ci``; the gate seen to fail on a changed top's final log with
       -1.5 ps of hold at the fast corner, on a missing route report and on
       an unparsed one.
     - closed: ``.ci/run`` on de4ceb6 gated all five layouts and passed
   * - R8-5
     - ``ID`` reads 0x0FE10101 in release 1.2.2 as in releases 1.1 to 1.2.1,
       so software cannot tell by ``ID`` whether a START on an edge that sees
       the core reset is refused.
     - note
     - None in this release: the change's RTL fixes ``ID``. The interface
       states which releases take such a START.
     - *Crowfoot-OFE interface*, section Registers.
     - open
