Crowfoot-OFE interface
======================

This document gives what is seen at the ports and registers of ``ofe_top``, and
at the ports of ``ofe_tile``, fully enough to verify the block from. The
arithmetic and the job sequence are in *Crowfoot-OFE specification*.

Clocks
------

``clk_core`` runs at 1.44 GHz (694 ps). ``clk_cfg`` runs at 720 MHz (1388 ps)
from the same source. Both rise together, and every ``clk_cfg`` edge is a
``clk_core`` edge. The two are timed as synchronous clocks. Only the register
block (``ofe_axil_regs``) runs on ``clk_cfg``.

Top-level ports
---------------

==========================  ====  =====  =========  ============================
port                        dir   width  clock      meaning
==========================  ====  =====  =========  ============================
``clk_core``                in    1                 core clock
``clk_cfg``                 in    1                 register clock
``rst_core_n``              in    1      async      core reset, active low
``rst_cfg_n``               in    1      async      register and AXI4-Lite reset
``isp_valid``               in    1      clk_core   ISP beat valid
``isp_data``                in    128    clk_core   ISP beat
``isp_last``                in    1      clk_core   last beat of a packet
``isp_ready``               out   1      clk_core   intake takes the beat
``npu_valid``               out   1      clk_core   flow beat valid
``npu_data``                out   128    clk_core   flow beat
``npu_last``                out   1      clk_core   last beat of the flow
``npu_ready``               in    1      clk_core   NPU takes the beat
``axi_awvalid``             in    1      clk_cfg    write address valid
``axi_awready``             out   1      clk_cfg
``axi_awaddr``              in    12     clk_cfg
``axi_awprot``              in    3      clk_cfg    ignored
``axi_wvalid``              in    1      clk_cfg
``axi_wready``              out   1      clk_cfg
``axi_wdata``               in    32     clk_cfg
``axi_wstrb``               in    4      clk_cfg    byte enables
``axi_bvalid``              out   1      clk_cfg
``axi_bready``              in    1      clk_cfg
``axi_bresp``               out   2      clk_cfg    OKAY or SLVERR
``axi_arvalid``             in    1      clk_cfg
``axi_arready``             out   1      clk_cfg
``axi_araddr``              in    12     clk_cfg
``axi_arprot``              in    3      clk_cfg    ignored
``axi_rvalid``              out   1      clk_cfg
``axi_rready``              in    1      clk_cfg
``axi_rdata``               out   32     clk_cfg
``axi_rresp``               out   2      clk_cfg    OKAY or SLVERR
``irq``                     out   1      clk_cfg    any enabled event flag set
``test_mode``               in    1      static     1 in scan test
``scan_en``                 in    1      shift      scan shift enable
``scan_in``                 in    8      shift      ``clk_core`` chains
``scan_out``                out   8      shift
``scan_cfg_in``             in    1      shift      ``clk_cfg`` chain
``scan_cfg_out``            out   1      shift
==========================  ====  =====  =========  ============================

Every output is driven straight from a register. The scan outputs are tied
low in the RTL and take the chains' last flops after scan insertion.

Streams
~~~~~~~

Both streams transfer a beat on a rising ``clk_core`` edge with valid and ready
high. A valid beat is held, with its data and last, until it is taken.
``isp_ready`` may depend on nothing but registers.

Registers
---------

Word addresses; the low two bits of an address are ignored. An access to an
address that is not listed returns SLVERR, and a read of one returns 0. Bits
that a register does not list read 0, and writes to them are ignored.

======  ================  ====  ===========  ==========================================
addr    name              type  reset        fields
======  ================  ====  ===========  ==========================================
0x000   ``ID``            RO    0x0FE10101   [31:16] block 0x0FE1, [15:8] major release,
                                             [7:0] minor release (0x0FE10100 in release 1.0)
0x004   ``CONTROL``       RW    0            [0] START (write 1, reads 0), [1] INIT_FLOW
0x008   ``STATUS``        RO    0            [0] BUSY, [1] CORE_RESET
0x00C   ``EVENTS``        W1C   0            [0] DONE, [1] START_REFUSED, [2] ABORTED,
                                             [3] ISP_SHORT, [4] ISP_LONG, [5] ISP_DROP,
                                             [6] NPU_CUT
0x010   ``IRQ_ENABLE``    RW    0            [6:0], one bit for each event
0x014   ``WARPS``         RW    2            [3:0]
0x018   ``ITERATIONS``    RW    5            [7:0]
0x01C   ``TAU_THETA``     RW    6827         [15:0]
0x020   ``THETA``         RW    19661        [15:0]
0x024   ``LAMBDA_THETA``  RW    1475         [15:0]
0x028   ``JOB_CYCLES``    RO    0            [31:0] ``clk_core`` cycles of the last job
                                             that ended with DONE (release 1.1)
======  ================  ====  ===========  ==========================================

``irq`` is a register that takes ``|(EVENTS & IRQ_ENABLE)`` on every ``clk_cfg``
edge, so it follows a change of either one ``clk_cfg`` cycle later.

Release 1.0 has no ``JOB_CYCLES``: there, 0x028 is not listed, and an access
to it returns SLVERR. ``ID`` tells the releases apart: its minor release field
reads 0 in release 1.0 and 1 in release 1.1, so a driver reads ``ID`` before it
uses ``JOB_CYCLES``.

In release 1.0 a START performed on the first ``clk_cfg`` edge that sees the
core reset is taken. The next ``clk_cfg`` edge ends it with ABORTED, or, if the
register block sees the reset on that edge alone, the job runs. Releases 1.1 to
1.2.1 behave the same, and ``ID`` does not tell them from release 1.2.2, which
refuses such a START (section START and BUSY).

Tile ports
----------

The tile's ports carry an edge suffix: ``_w_i``, ``_w_o`` on the west edge and
``_e_i``, ``_e_o`` on the east edge. Every link output is driven from a
register and every link input goes first into a register.

==================  ====  =====  ==============================================
port                dir   width  meaning
==================  ====  =====  ==============================================
``clk_core``        in    1      clock
``tile_id``         in    4      this tile's index, tied at the top
``rst_w_n``         in    1      synchronised core reset from the west
``rst_e_n``         out   1      the same, one register later, to the east
``test_mode``       in    1
``scan_en``         in    1
``cmd_w_i``         in    24     command chain in
``cmd_e_o``         out   24     command chain out, three registers later
``ld_w_i``          in    270    load chain in
``ld_e_o``          out   270    load chain out, one register later
``ul_e_i``          in    257    unload chain in
``ul_w_o``          out   257    unload chain out, one register later
``halo_w_i``        in    22     new {pv1, pu1} of the west neighbour's column 7
``halo_e_o``        out   22     new {pv1, pu1} of column 7
``halo_e_i``        in    30     old {u2, u1} of the east neighbour's column 0
``halo_w_o``        out   30     old {u2, u1} of column 0
``scan_w_i``        in    8      eastbound scan segments in
``scan_e_o``        out   8      eastbound scan segments out
``scan_e_i``        in    8      westbound scan segments in
``scan_w_o``        out   8      westbound scan segments out
``mem0_addr``       out   8      state macro 0
``mem0_ce``         out   1
``mem0_we``         out   1
``mem1_addr``       out   8      state macro 1
``mem1_ce``         out   1
``mem1_we``         out   1
``mem_wd``          out   256    write data, shared by both macros
``mem0_rd``         in    256    read data of macro 0
``mem1_rd``         in    256    read data of macro 1
==================  ====  =====  ==============================================

The cycle-level timing of the halo links is given in the section Tile schedule of
*Crowfoot-OFE specification*.

Bit order of the chains: ``cmd`` is {valid, op[2:0], arg[19:0]} with valid in
bit 23; ``ld`` is {valid, macro, tile[3:0], address[7:0], word[255:0]} with
valid in bit 269; ``ul`` is {valid, word[255:0]} with valid in bit 256.

Resets
------

Both resets are asynchronous inputs, active low, and must be held for at least
three cycles of their clock. Each is asserted and released inside the block
through a two-flop synchroniser of its own clock, and the logic behind it resets
synchronously. In test mode (``test_mode`` = 1) the synchronisers are bypassed.
At power-up both resets must be asserted together, and they must both be
asserted on leaving test mode.

Every ready and valid output is gated by the same synchronised reset register
that resets the logic behind it, so no transfer completes on the edge where that
logic resets. The exceptions are the NPU output register, ``npu_valid``,
``npu_last``, the intake's open-packet bit, the core's event holds and the
core's job cycle count, which reset only while both synchronised resets are
asserted.

Core reset alone (``rst_core_n``)
   The engine is cleared and ``isp_ready`` is held low. A job that was running
   or a START that was pending ends, and ABORTED is set. A beat on offer at
   the NPU port stays offered until it is taken, then no further beat of that
   flow is sent and NPU_CUT is set. If the intake had a packet open, it discards
   beats up to and including the next ``isp_last`` once the reset ends and sets
   ISP_DROP. If no packet was open, the next packet is taken normally. The
   registers keep their values, STATUS.CORE_RESET reads 1, and a START written
   meanwhile is refused with START_REFUSED. ``JOB_CYCLES`` keeps its value: a
   job that the reset ends with ABORTED does not change it. A job whose DONE
   the core raised before its logic reset still sets DONE and ``JOB_CYCLES``,
   since the core's events and its count are held through a core reset alone.

   A core reset that meets the end of a job has one of three outcomes, by the
   first ``clk_core`` edge ``R`` that sees ``rst_core_n`` low. ``L`` is the
   ``clk_core`` edge on which the NPU takes the last flow beat, and ``D`` the
   ``clk_cfg`` edge that takes DONE (``L + 3`` or ``L + 4``, section Job cycles).

   * ``R`` up to ``L - 1``: the core's logic resets before it raises DONE. The
     job ends with ABORTED alone, and ``JOB_CYCLES`` keeps its value.
   * ``R`` from ``L`` to ``D - 2``: the core raises DONE, and the register
     block sees the synchronised core reset while BUSY is still 1. Both DONE
     and ABORTED are set, ABORTED on ``D`` or on an earlier ``clk_cfg`` edge,
     and ``JOB_CYCLES`` takes the job's whole count on ``D``.
   * ``R`` from ``D - 1`` on: BUSY falls on ``D`` before the register block
     sees the reset, so DONE alone is set, with the job's count.

   The register block sees the core reset on the ``clk_cfg`` edges from
   ``R + 2`` to ``R' + 1``, where ``R'`` is the first ``clk_core`` edge that
   sees ``rst_core_n`` high again. STATUS.CORE_RESET becomes 1 on the first of
   them and 0 on the first ``clk_cfg`` edge after them. A read performed on
   either edge returns the value before.

   A fall of ``rst_core_n`` within a flip-flop's setup and hold window of an
   edge is seen on that edge or on the next.

Configuration reset alone (``rst_cfg_n``)
   ``rst_cfg_n`` is the AXI4-Lite interface reset and must be asserted together
   with the master's. Every AXI4-Lite ready and valid output is held low, and the
   registers and event flags return to their reset values. A running job
   finishes with its latched parameters. BUSY follows the core's own busy level,
   which is sampled again after the reset, and a START is refused until that
   level has been sampled. The level is sampled on the second ``clk_cfg`` edge
   after ``F``, the first ``clk_cfg`` edge that sees ``rst_cfg_n`` high, before
   the first write after the reset can be performed, so the first START is
   judged on the core's real busy level. An event that the register block would
   take on an edge on which its synchronised reset is asserted is lost; for a
   DONE, ``JOB_CYCLES`` then stays 0. At the ports, an event that the register
   block would take on ``F``, on the ``clk_cfg`` edge after it, or while
   ``rst_cfg_n`` is low, is lost; one taken on the second ``clk_cfg`` edge
   after ``F`` or later is set. A DONE whose edge ``D`` (section Job cycles) is
   ``F`` or the ``clk_cfg`` edge after it is thus lost, and one whose ``D`` is
   later sets DONE and ``JOB_CYCLES``. A rise of ``rst_cfg_n`` within a
   flip-flop's setup and hold window of an edge is seen on that edge or on the
   next. ``JOB_CYCLES`` returns to 0. A job that runs through the reset and ends
   with DONE after it sets ``JOB_CYCLES`` to its whole count, from the START
   that the core took before the reset. It is never written with part of a
   count.

START and BUSY
--------------

A START write (CONTROL bit 0) is taken when BUSY and STATUS.CORE_RESET, as a
read performed on the same edge returns them, are both 0, the register block
does not see the core reset on that edge (section Resets), and the core level
has been sampled since the last configuration reset. Otherwise it is refused and
START_REFUSED is set. A START performed on the edge on which BUSY falls is
therefore refused. BUSY reads 1 from the cycle after the
START write that is taken, so a STATUS read right after START shows BUSY.
BUSY is a pending START or the core's own busy level. A core reset clears the
pending START. The core sees the START as a four-phase level handshake, never
as a toggle.

Events
------

Each event flag in EVENTS is sticky. The core holds each of its events for two
``clk_core`` cycles, so that a ``clk_cfg`` edge always sees it. A set and a
write-one-to-clear of the same flag in the same cycle leave the flag set.

Requests that meet
------------------

AXI4-Lite
   The slave takes one write and one read at a time. ``axi_awready`` and
   ``axi_wready`` are independent; a write is performed when both its address
   and data have been taken, and the next write is not taken until its response
   has been accepted. A read and a write performed in the same cycle to the
   same register return the value before the write. The order of a write and a
   read taken in different cycles is the order in which they are performed.

ISP intake
   A packet is ended by ``isp_last``. A first frame must have 384 beats, a
   second frame 768 and an initial flow 1,536. A packet whose ``isp_last``
   comes early is a short frame: it is ended there, ISP_SHORT is set, and the
   next packet is taken as the same frame again. A packet whose last expected
   beat has no ``isp_last`` is a long frame: the beats after it are discarded up
   to and including ``isp_last``, ISP_LONG is set, and the next packet is taken
   as the same frame again. ``isp_ready`` is high only while a job expects a
   packet or the intake discards.

NPU output
   The flow packet ends with ``npu_last`` on beat 1,535. Flow words are
   unloaded from the tiles only against free entries of the output buffer, so
   any stall of ``npu_ready`` loses nothing.

Register access
---------------

A write changes each byte of the register whose ``axi_wstrb`` bit is set and
keeps the others. START and the write-one-to-clear of EVENTS act only when byte
0 is written. A write to ``ID``, ``STATUS`` or ``JOB_CYCLES`` returns OKAY and changes
nothing.
A CONTROL write that carries START also writes INIT_FLOW, whether the START is
taken or refused.

A write is performed on the ``clk_cfg`` edge after the one that takes the later
of its address and data, and ``axi_bvalid`` rises on that edge. A read is
performed on the edge after the one that takes its address, and ``axi_rvalid``
rises with it. The ready outputs rise on the second ``clk_cfg`` edge after
``rst_cfg_n`` is released, so an access can be taken on the edge after that.

Job cycles
----------

``JOB_CYCLES`` holds ``L - W - 1`` for the last job that ended with DONE,
where ``W`` and ``L`` are defined below at the ports. Inside the block this is
the count of ``clk_core`` cycles from the edge on which the core takes its
START to the edge on which the core raises DONE. The core takes a START two
``clk_core`` cycles after the ``clk_cfg`` edge that performs the START write
(the edge on which ``axi_bvalid`` rises for it). This holds for every START
that is taken, also one written on the first edge after BUSY falls, because a
START is taken only while the core is idle, also the first START after either
reset. The core raises DONE one cycle after the ``clk_core`` edge on which the
NPU takes the last flow beat. ``W`` is the number of the ``clk_cfg`` edge that
performs the START write and ``L`` that of the ``clk_core`` edge on which the
NPU takes the last flow beat, both counted in ``clk_core`` cycles. The count
includes every cycle that the job waits for ISP beats or for ``npu_ready``. It saturates at 2^32 - 1, about 2.98 s at
1.44 GHz, and then stays there until the job ends, so a count of exactly
2^32 - 1 reads the same as a saturated one.

The register block takes the core's DONE on the first ``clk_cfg`` edge that is
at least three ``clk_core`` cycles after ``L`` (``L + 3`` or ``L + 4``). That edge
sets EVENTS.DONE, whether or not the flag was still set from an earlier job,
and BUSY falls on it. ``JOB_CYCLES`` is written on that edge and on no other,
so it changes exactly when a job's DONE is taken. A read performed on that edge
returns the value before it, as a read performed with a write to the same
register does. A read performed on any later edge returns the new count. A
write to ``JOB_CYCLES`` performed on that edge changes nothing, as on any other
edge, and the register takes the new count. A read
while a job runs therefore returns the count of the last job that ended with
DONE, or 0 if no job has ended with DONE since the last configuration reset. A
refused START changes nothing.

Both resets together, as at power-up and on leaving test mode, return
``JOB_CYCLES`` to 0 and clear the core's count, whatever a scan shift left in
them.

The values for the workload of *Crowfoot-OFE specification* are given there, in
the section Job sequence.

Stream rates
------------

Frame beats are taken on consecutive cycles. Each initial-flow beat that the
intake keeps, the one that ends a short packet included, is written into the
tiles as two state words, so ``isp_ready`` is low in the cycle after it.
Otherwise ``isp_ready`` stays high between the packets of one load phase, and
falls in the cycle after the last beat of the last packet of the load phase is
taken.

The NPU output loads a new beat in the cycle after the previous one is taken,
so with ``npu_ready`` held high the flow leaves at one beat every other cycle,
except that the first beat of each tile's stripe after tile 0's (beats 128,
256, ..., 1,408) leaves six cycles after the beat before it.

Event timing
------------

ISP_SHORT and ISP_LONG are set by the beat that shows the wrong length. ISP_DROP
is set as the core reset ends, if a packet was open when it was asserted. A
flow packet is open from its first beat on offer until its last beat is on
offer, and NPU_CUT is set only for a flow that was open when the core reset was
asserted. Whether an intake packet or a flow at the NPU output is open at a
core reset is judged by the beats taken or put on offer up to ``clk_core`` edge
``R + 1`` (section Resets). DONE is set, and BUSY falls, on the ``clk_cfg`` edge that the
section Job cycles gives, after the NPU takes the last flow beat.

The register block takes ISP_SHORT and ISP_LONG on the first ``clk_cfg`` edge
at least three ``clk_core`` cycles after the edge that takes the beat that
shows the wrong length, and ISP_DROP on the first ``clk_cfg`` edge at least
three cycles after ``R'``. It takes NPU_CUT on the first ``clk_cfg`` edge that
is at least four cycles after ``R`` and at least two cycles after the NPU takes
the last beat of the cut flow. An ISP_SHORT or ISP_LONG whose beat is taken on
``R + 1`` is lost, because the core logic resets before it raises the event.
