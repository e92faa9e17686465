Crowfoot-OFE specification
==========================

Crowfoot-OFE solves dense TV-L1 optical flow on a 96 x 64 pixel window of one
pyramid level. It takes two frames from the ISP on a 128-bit stream, runs a set
number of warp passes, each followed by a set number of iterations, and sends
the flow to the NPU on a second 128-bit stream. Registers sit behind a 32-bit
AXI4-Lite slave. The block is built on ASAP7 at 1.44 GHz as two levels: the top
level ``ofe_top`` and twelve instances of the hardened tile ``ofe_tile``.

This document fixes the arithmetic, the data formats, the job sequence and every
cycle-level rule that the reference model, the RTL and the testbench share. The
ports and registers are listed in *Crowfoot-OFE interface*. The floorplan, clocking and
budgets are derived in *Crowfoot-OFE implementation plan*.

Window and stripes
------------------

The window has ``W = 96`` columns and ``H = 64`` rows. Tile ``k`` (0 to 11) owns
the stripe of columns ``8k`` to ``8k + 7``. Column ``x`` and row ``y`` always
refer to the whole window.

The second frame is held with a 16-pixel margin on every side, as a 128 x 96
buffer. Buffer column ``X`` holds window column ``X - 16`` and buffer row ``Y``
holds window row ``Y - 16``.

Number formats
--------------

Every value is a two's-complement or unsigned integer with a stated number of
fraction bits, written ``sN.F`` or ``uN.F`` (N bits in all, F of them fraction).

Rounding
   ``rshift(a, k)`` divides ``a`` by ``2**k`` and rounds to nearest, with ties
   away from zero for both signs: ``sign(a) * floor((abs(a) + 2**(k-1)) / 2**k)``
   for ``k > 0``, and ``a * 2**(-k)`` for ``k <= 0``.

Saturation
   ``sat(a, N)`` clamps ``a`` to ``[-2**(N-1), 2**(N-1) - 1]`` and
   ``usat(a, N)`` to ``[0, 2**N - 1]``.

Every rounded result is rounded first and saturated after.

Pixel state
~~~~~~~~~~~

Each pixel has a 128-bit state. A 256-bit state word holds the pixels of columns
``2j`` (bits 127:0) and ``2j + 1`` (bits 255:128) of one stripe row, at address
``4 * y + j`` of a tile's state macro.

=========  ========  ======  ===============================================
bits       field     format  meaning
=========  ========  ======  ===============================================
14:0       ``u1``    s15.10  flow in x, pixels
29:15      ``u2``    s15.10  flow in y, pixels
40:30      ``pu1``   s11.9   dual of ``u1``, x component
51:41      ``pu2``   s11.9   dual of ``u1``, y component
62:52      ``pv1``   s11.9   dual of ``u2``, x component
73:63      ``pv2``   s11.9   dual of ``u2``, y component
84:74      ``gx``    s11.2   warped gradient in x
95:85      ``gy``    s11.2   warped gradient in y
111:96     ``rho0``  s16.1   data-term offset
127:112    ``thr``   u16.1   threshold, lambda * theta * abs(grad)**2
=========  ========  ======  ===============================================

The flow range is plus or minus 16 pixels, the 16-pixel margin of the second
frame, so ``u1`` and ``u2`` saturate at ``sat(., 15)``.

Job parameters
~~~~~~~~~~~~~~

==================  ======  =========  ==========================================
parameter           format  reset      meaning
==================  ======  =========  ==========================================
``TAU_THETA``       u16.13  6827       tau / theta (0.8333)
``THETA``           u16.16  19661      theta (0.3)
``LAMBDA_THETA``    u16.16  1475       lambda * theta (0.0225)
``WARPS``           u4      2          warp passes a job (0 acts as 1)
``ITERATIONS``      u8      5          iterations after each warp pass (0: none)
``INIT_FLOW``       u1      0          initial flow follows the frames on the ISP stream
==================  ======  =========  ==========================================

The core latches the parameters when it takes the START. Writes during a job
change the next job only.

Reciprocal square root
----------------------

``rsqrt(x, F)`` takes an unsigned integer ``x > 0`` that stands for
``x * 2**-F`` (F even) and returns a mantissa ``y`` (u17.16) and an exponent
``e`` with ``1/sqrt(x * 2**-F)`` close to ``y * 2**-16 * 2**-e``. The same unit,
``ofe_rsqrt``, serves every use in the lane.

1. Normalise. Let ``L`` be the bit length of ``x``. Choose the even shift
   ``s = 2 * floor((24 - L) / 2)`` (negative for a long ``x``), and let
   ``m = x * 2**s`` if ``s >= 0``, else ``floor(x / 2**-s)``. Then ``m`` lies
   in ``[2**22, 2**24)`` and stands for a value in ``[1, 4)`` with 22 fraction
   bits. The exponent is ``e = 11 - (s + F) / 2``, so that
   ``x * 2**-F = m * 2**-22 * 4**e``.
2. Look up. ``i = floor(m / 2**18)`` lies in 16 to 63.
   ``y0 = TABLE[i] = round(2**16 / sqrt((i + 0.5) / 16))``, rounded to nearest
   with ties up. The table has 48 entries of 17 bits.
3. Newton step. ``a = rshift(y0 * y0, 16)`` (u.16),
   ``b = rshift(m * a, 16)`` (u.22), ``c = 3 * 2**22 - b`` (s.22, always
   positive for this table), ``y = rshift(y0 * c, 23)``.

The table and the step give at least 11.4 correct bits (worst relative error
3.53e-4, at the bottom of the first table interval) and 14.9 on average. The
unit test compares the RTL with the model for every value of the top 12 bits of
``m``, with the low 12 bits all clear and all set, and for 2**16 random inputs,
and sweeps every normalised mantissa (2**23 values).

Iteration
---------

One iteration updates every pixel of the window once. In the formulas, ``c`` is
1 for the x flow (``u1`` with duals ``pu1``, ``pu2``) and 2 for the y flow
(``u2`` with ``pv1``, ``pv2``). All inputs are the state at the start of the
iteration, except where a new dual is named.

Dual step
~~~~~~~~~

For each flow component, with ``u`` its value at the pixel, ``uE`` at
``(x + 1, y)`` and ``uS`` at ``(x, y + 1)``, and ``p1``, ``p2`` its duals:

* ``d1 = uE - u`` for ``x < 95``, else 0. ``d2 = uS - u`` for ``y < 63``,
  else 0.
* ``q1 = sat(p1 + rshift(TAU_THETA * d1, 14), 14)``, and ``q2`` alike with
  ``p2`` and ``d2`` (s14.9).
* At ``x = 95``, ``q1 = 0``. At ``y = 63``, ``q2 = 0``. These are the window's
  Neumann borders: the dual normal to the border is held at zero.
* ``n2 = q1 * q1 + q2 * q2`` (u.18). If ``n2 <= 2**18`` the new duals are
  ``q1`` and ``q2``. Otherwise ``(y, e) = rsqrt(n2, 18)`` and each new dual is
  ``rshift(q * y, 16 + e)``.

Thresholding step
~~~~~~~~~~~~~~~~~

With ``u1``, ``u2`` the flow at the start of the iteration:

* ``rho = rho0 * 2**11 + gx * u1 + gy * u2`` (s.12, exact).
* ``g2 = gx * gx + gy * gy`` (u.4) and ``T = thr * 2**11`` (u.12).
* If ``rho < -T``: ``vc = uc + rshift(LAMBDA_THETA * gc, 8)``.
* If ``rho > T``: ``vc = uc - rshift(LAMBDA_THETA * gc, 8)``.
* Otherwise, if ``g2 = 0``: ``vc = uc``.
* Otherwise: ``(y, e) = rsqrt(g2, 4)``, ``s = rshift(y * y, 16)`` (u.16),
  ``r = rshift(rho, 11)`` (s.1),
  ``w = sat(rshift(r * s, 2 * e - 3), 22)`` (s22.20, the value
  ``rho / g2``), and ``vc = uc - rshift(w * gc, 12)``.

Here ``gc`` is ``gx`` for ``c = 1`` and ``gy`` for ``c = 2``. ``vc`` is
saturated to ``sat(., 17)`` (s17.10). The saturation never changes the new flow,
because ``vc`` beyond 16 px saturates the flow step's result either way.

Flow step
~~~~~~~~~

With the new duals ``p1``, ``p2`` of the pixel, ``p1W`` of ``(x - 1, y)`` and
``p2N`` of ``(x, y - 1)``:

* ``div = p1 - p1W + p2 - p2N`` (s.9), where ``p1W = 0`` at ``x = 0`` and
  ``p2N = 0`` at ``y = 0``.
* ``uc_new = sat(vc + rshift(THETA * div, 15), 15)``.

The pixel's new state word keeps ``gx``, ``gy``, ``rho0`` and ``thr``, and
carries the new flow and the new duals.

Warp pass
---------

A warp pass recomputes ``gx``, ``gy``, ``rho0`` and ``thr`` of every pixel from
the frames at the current flow, and keeps the flow and duals. In the first warp
pass of a job without ``INIT_FLOW`` the flow and duals are taken as zero and
nothing is read from the state macros.

For pixel ``(x, y)`` with flow ``u1``, ``u2``, first frame ``I0`` and second
frame buffer ``I1``:

* ``X = clamp((x + 16) * 1024 + u1, 0, 126 * 1024 + 1023)`` and
  ``Y = clamp((y + 16) * 1024 + u2, 0, 94 * 1024 + 1023)`` (u.10).
* ``X0 = X >> 10``, ``fx = X & 1023``, ``Y0 = Y >> 10``, ``fy = Y & 1023``.
* ``a = I1[Y0][X0]``, ``b = I1[Y0][X0 + 1]``, ``c = I1[Y0 + 1][X0]``,
  ``d = I1[Y0 + 1][X0 + 1]``. The clamp keeps the patch inside the buffer.
  Because the flow is held to ``sat(., 15)``, the clamp never changes a
  position that the engine produces, and an initial flow beyond 16 px is
  saturated on intake instead.
* ``top = a * 1024 + (b - a) * fx`` and ``bot = c * 1024 + (d - c) * fx``
  (s.10), and ``iw = top * 1024 + (bot - top) * fy`` (s.20).
* ``gx = rshift((b - a) * (1024 - fy) + (d - c) * fy, 8)`` and
  ``gy = rshift((c - a) * (1024 - fx) + (d - b) * fx, 8)`` (s11.2).
  The gradient is the bilinear patch's own, so at a clamped position it is the
  gradient of the patch at the clamp.
* ``r12 = rshift(iw, 8) - I0[y][x] * 4096 - gx * u1 - gy * u2`` (s.12) and
  ``rho0 = sat(rshift(r12, 11), 16)``.
* ``thr = usat(rshift(LAMBDA_THETA * (gx * gx + gy * gy), 19), 16)``.

``gx`` and ``gy`` need no saturation: their magnitude is at most 1020.

Job sequence
------------

A job runs these phases in order:

1. Load. The ISP intake takes the first frame (384 beats), then the second
   frame (768 beats), then, with ``INIT_FLOW``, the initial flow (1,536 beats).
   The initial flow is written into state macro 0 of every tile, with zero
   duals and zero data terms.
2. Warp pass and iterations, ``WARPS`` times. Each warp pass reads the current
   state macro of every tile and writes the other one. Each iteration then reads
   the current macro and writes the other. The iterations of one warp pass run
   back to back.
3. Output. The flow is unloaded from the current macro of every tile and sent to
   the NPU (1,536 beats).

The job then raises DONE. The throughput targets are at most 600 cycles an
iteration and 6,400 cycles a warp pass, measured by the testbench as described
in *Crowfoot-OFE interface*.

From release 1.1 the register ``JOB_CYCLES`` gives the ``clk_core`` cycles of
the last job that ended with DONE, from the edge on which the core takes START
to the edge on which it raises DONE (*Crowfoot-OFE interface*, section Job
cycles). A job's count is the load, which follows the ISP's rate, the warp
passes and iterations, and the output, which follows the NPU's. In the
testbench's workload run the ISP offers every packet before the job expects
it and sends its beats on consecutive cycles, ``npu_ready`` is held high, and
the three jobs read:

=========================  =========  ==============
job (WARPS, ITERATIONS)    INIT_FLOW  ``JOB_CYCLES``
=========================  =========  ==============
(2, 5)                     0          21,939
(1, 5)                     0          13,088
(1, 0)                     0          10,464
=========================  =========  ==============

These are the counts of a simulation of the patched RTL in that run, before any
test of the register was written; the testbench compares each job's register
with its own count at the ports.

Size
----

The tile has two lanes (``LANES`` = 2). The first synthesis of the tile gave
37,327 cells and 6,780 flops, against the 26,000 cells first estimated. The two
lanes take about 28,600 of them, because each lane holds about 14 multipliers
of around 16 x 16 bits, pipelined for 694 ps. One lane would halve the array
rate and miss the iteration limit, so the planned size is corrected to the
measured figure rather than cut.

Stream formats
--------------

Frames arrive in raster order, 16 pixels a beat, the leftmost pixel in bits 7:0.
The first frame has 6 beats a row and the second 8. A flow beat (initial flow
in, result out) holds four pixels of one stripe row: pixel ``i`` in bits
``32i + 31 : 32i``, ``u1`` in the low half and ``u2`` in the high half, each
sign-extended to 16 bits. Flow beats go in tile-major order: tile 0's stripe row by row, two beats
a row (columns 0 to 3, then 4 to 7), then tile 1, and so on. An initial flow
value is saturated to ``sat(., 15)`` on intake.

Tile links
----------

The top drives three chains through the row of tiles. Each is registered in every
tile, so a signal from the top reaches tile ``k`` after ``k + 1`` registers
(load chain) or ``3k + 3`` registers (command chain).

Command chain (``cmd``, eastbound, 24 bits: valid, op[2:0], arg[19:0])

=====  ===========  =====================================================
op     name         arg
=====  ===========  =====================================================
1      ``PARAM``    [17:16] select (0 TAU_THETA, 1 THETA, 2 LAMBDA_THETA),
                    [15:0] value
2      ``ITERATE``  [7:0] count, [8] macro read first
3      ``UNLOAD``   [19:16] tile, [15:8] address, [0] macro
=====  ===========  =====================================================

Load chain (``ld``, eastbound, 270 bits): valid, macro, tile[3:0],
address[7:0], word[255:0]. The tile whose id matches writes the word into the
named macro one cycle after the word passes its input register.

Unload chain (``ul``, westbound, 257 bits): valid, word[255:0]. The tile named by
an ``UNLOAD`` reads the word and puts it on the chain in place of the idle
input from its east neighbour. The top issues ``UNLOAD`` commands
in stripe order, tile by tile, so words from a nearer tile never meet words from
a farther one.

An ``ITERATE`` runs ``count`` iterations back to back, the first reading the
named macro, each later one reading the macro that the previous one wrote. The
top issues no other command to that tile until the iterations are done.

Tile schedule
-------------

A tile reads its 256 state words in address order, one every two cycles, and
writes each new word into the other macro in the cycles between the reads.
Lane 0 takes the even pixel of a word and lane 1 the odd one. The dual step of
row ``y`` needs the flow of row ``y + 1``, so a row is worked on while the next
row is read. Word 0 of each row (columns 0 and 1) waits one row for the west
neighbour's column 7 duals, so the words of a row are written in the order 1,
2, 3, 0, and word 0 takes the write slot of word 0 of the row below. The
iterations of one ``ITERATE`` follow each other without a gap. The first read of
iteration ``n + 1`` comes two cycles after the last read of iteration ``n``, and
every word is written long before the next iteration reads it. Row 0 always takes
zero duals from above and row 63 the window border below, whatever word the
overlap leaves in the read register. These figures hold for ``LANES`` = 2, the
only size of ``ofe_tile`` that is built.

In the tables, ``t0`` is the cycle in which the ``ITERATE`` is on the tile's
``cmd_w_i``. Word ``i = 256n + 4y + j`` is word ``j`` of row ``y`` in iteration
``n``, and ``Y = 64n + y`` counts rows across the iterations. ``F`` and ``B``
are ``ofe_lane_pkg::FRONT_LATENCY`` and ``BACK_LATENCY``, and
``A = (F + B) mod 2``. With the present lane ``F`` = 10, ``B`` = 2 and ``A`` =
0.

Macro accesses
~~~~~~~~~~~~~~

=============================  =================================================
cycle                          access
=============================  =================================================
``t0 + 4 + 2i``                read of word ``i`` (address ``4y + j``) from
                               macro ``m(n)``
``t0 + 17 + F + B + A + 2i``   write of word ``i`` into the other macro, for
                               ``j`` = 1, 2 and 3
``t0 + 25 + F + B + A + 2i``   write of word ``i`` into the other macro, for
                               ``j`` = 0
=============================  =================================================

``m(0)`` is bit 8 of the ``ITERATE`` argument and ``m(n)`` alternates from one
iteration to the next. A read has ``ce`` = 1 and ``we`` = 0, and a write has
both at 1 with its word on ``mem_wd`` in the same cycle. Reads fall on even
offsets from ``t0`` and writes on odd ones, so they never meet on a macro. The
last write, of word 0 in row 63 of the last iteration, is in cycle
``t0 + 512 * count + ITERATE_TAIL``.

Halo links
~~~~~~~~~~

Each halo output comes straight from a register, and each halo input goes
straight into one. A value stays on an output for eight cycles, one row.

=============  =====  ==========================================  ===============================
port           width  contents                                    cycles
=============  =====  ==========================================  ===============================
``halo_w_o``   30     ``{u2, u1}`` of column 0 in row ``Y`` at    ``t0 + 7 + 8Y`` to
                      the start of its iteration, as state bits   ``t0 + 14 + 8Y``
                      29:0
``halo_e_o``   22     new ``{pv1, pu1}`` of column 7 in row       ``t0 + 22 + F + 8Y`` to
                      ``Y``, ``pv1`` in bits 21:11                ``t0 + 29 + F + 8Y``
``halo_e_i``   30     the east neighbour's ``halo_w_o``           used as it is in
                                                                  ``t0 + 14 + 8Y``
``halo_w_i``   22     the west neighbour's ``halo_e_o``           used as it is in
                                                                  ``t0 + 22 + F + 8Y``
=============  =====  ==========================================  ===============================

To model a neighbour, you drive ``halo_e_i`` and ``halo_w_i`` as another tile
would that took the same ``ITERATE`` three cycles later (east) or earlier
(west). The tile then uses ``halo_e_i`` four cycles after the east neighbour's
value appears and three before it changes, and ``halo_w_i`` three cycles after
the west neighbour's value appears and four before it changes. Tile 0 ignores
``halo_w_i`` and takes zero duals west of column 0. Tile 11 ignores
``halo_e_i`` and applies the border at column 95. Their window-edge outputs are
driven as in any other tile.

Chains
~~~~~~

In this table ``t`` is the cycle in which the item is on the tile's input.

======================================================  =========================
event                                                   cycle
======================================================  =========================
command on ``cmd_e_o``                                  ``t + 3``
``PARAM`` value in use                                  from ``t + 3``
load word on ``ld_e_o``                                 ``t + 1``
load word written into the named macro (named tile)     ``t + 2``
``UNLOAD`` read of the named macro (named tile)         ``t + 3``
unloaded word on ``ul_w_o`` (named tile)                ``t + 6``
word from ``ul_e_i`` on ``ul_w_o`` (other tiles)        ``t + 1``
``rst_w_n`` on ``rst_e_n``                              ``t + 1``
======================================================  =========================

From its ``ITERATE`` to the cycle of its last write a tile must receive no other
command, no load word addressed to it and no ``UNLOAD`` that names it. An
``ITERATE`` with count 0 does nothing.

A tile passes every valid item from ``ul_e_i`` to ``ul_w_o`` unchanged, except
in the cycles in which it puts its own word on the chain. The word of
``ul_w_o`` changes only with a valid item. In an idle cycle ``ul_w_o`` has its
valid bit clear and repeats the word of the last valid item that the tile put
out, its own or its east neighbour's, and the word of an idle input is not
passed on. The tile also takes the word on ``ul_e_i`` in every cycle of its
own reset, which ends in the first cycle in which ``rst_w_n`` is high again.
Until the first valid item after a reset, the idle word is therefore the one
on ``ul_e_i`` in that cycle. This holds when no ``UNLOAD`` of the tile is on
its way as the reset begins.

Constants for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ofe_tile_pkg`` gives the figures that the sequencer of the top level is
written against.

======================  =====================  =======  ====================================
constant                rule                   value    meaning
======================  =====================  =======  ====================================
``UNLOAD_LATENCY``      6                      6        ``UNLOAD`` on ``cmd_w_i`` to its
                                                        word on ``ul_w_o``
``ITERATE_TAIL``        ``17 + F + B + A``     29       ``ITERATE`` on ``cmd_w_i`` to the
                                                        last write, less ``512 * count``
``ITERATION_CYCLES``    512                    512      cycles of one iteration in a tile
``WRITE_ALIGN``         ``A``                  0        extra cycle that keeps writes off
                                                        the read cycles
``HALO_DUAL_WIDTH``     22                     22       width of ``halo_e_o``, ``halo_w_i``
``HALO_FLOW_WIDTH``     30                     30       width of ``halo_w_o``, ``halo_e_i``
======================  =====================  =======  ====================================

Tile ``k`` takes a command ``3k`` cycles after tile 0 and puts an unloaded word
on the chain ``k`` registers east of tile 0. So the word of an ``UNLOAD`` that
enters tile 0 in cycle ``t`` and names tile ``k`` leaves tile 0 in cycle
``t + 4k + UNLOAD_LATENCY``, and ``count`` iterations end
``512 * count + ITERATE_TAIL + 33`` cycles after the ``ITERATE`` enters tile 0.
