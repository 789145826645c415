Ladysmith-LIN specification
===========================

Ladysmith-LIN is the linearizer of one band slice of a frequency-interleaved
oscilloscope. The band digitizer delivers two 16-bit samples per 1.2 GHz cycle
(2.4 GS/s). The block subtracts square, cube and cross-band product terms, each
filtered by two taps, from every sample, and it measures those taps itself from
a captured multi-tone burst. The raw stream of the band below enters on the west
edge and the block forwards its own raw stream on the east edge, so sixteen
instances in four abutted rows form the cross-band chain.

The block is hardened once, flat, as the macro ``ladysmith_lin``. Every instance
uses the same GDS, LEF, netlist and Liberty views, and every latency below is
fixed in the RTL, so it is the same in every instance.

Ports and registers are specified in the interface description
(``interface.rst``). This document specifies the function, the arithmetic, the
clocks and resets, and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Content
   * - ``stream_io``
     - ``u_stream``
     - south, west and east edge registers, chain middle register, travel
       register, own-sample delay line, output-valid pipeline
   * - ``capture``
     - ``u_capture``
     - word assembly, write sequencing, four ``sram_capture`` wrappers
   * - ``quadrature_accumulator``
     - ``gen_accumulator[i].u_accumulator``
     - phase accumulator, quarter-wave table, two 16x12 multipliers behind the
       shared operand select, two 40-bit accumulators
   * - ``solver``
     - ``u_solver``
     - phasor normalization, complex division, reciprocal, two-tap fit,
       sequencer for the solve
   * - ``kernel_bank``
     - ``u_kernel_bank``
     - two ``sram_kernel`` wrappers, arbiter, shadow and active tap registers
   * - ``corrector``
     - ``u_corrector``
     - two sample lanes, each with square, cube and cross multipliers and six
       tap multipliers
   * - ``apb_control``
     - ``u_apb_control``
     - APB registers, handshakes to the core, calibration sequencer
   * - ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``sram_capture``,
       ``sram_kernel``, ``multiplier``
     -
     - kit cells, macros and the pipelined multiplier behind project modules

``NUM_ACCUMULATORS`` sets the number of quadrature accumulators. It is 4, and
the calibration time allows no fewer (see `Calibration time`_). The range 2 to 6
is accepted by the RTL.

The first synthesis gave 56,323 cells (run r01), 8% above the plan's 52,000,
with the fewest accumulators that the calibration time allows. The planned size
is therefore 56,000 cells before scan. The corrector holds about 21,000 of them
and the solver about 12,000.

Number formats and rounding
---------------------------

Samples are 16-bit two's complement fractions (Q1.15, value ``s / 2^15``).
Distortion terms are 12-bit fractions (Q1.11) and taps are 16-bit fractions
(Q1.15). Sine and cosine values are 12-bit integers scaled by 2048.

Every product that is shortened uses one rounding rule, to nearest with ties
away from zero, followed by saturation. For an integer ``p`` and a shift
``s >= 1``::

   RND(p, s) = floor((p + 2^(s-1)) / 2^s)        for p >= 0
   RND(p, s) = -floor((-p + 2^(s-1)) / 2^s)      for p < 0
   RND(p, 0) = p

which the hardware forms as ``(p + 2^(s-1) - (p < 0)) >>> s``.
``SATn(v)`` clamps ``v`` to the ``n``-bit two's complement range
``[-2^(n-1), 2^(n-1) - 1]``. ``CLAMP(v, lo, hi)`` clamps to a given range.

Stream and chain
----------------

The south register captures ``south_data`` and ``south_burst`` every cycle. It
is stage 1 of every count below. Bits 15:0 of every 32-bit stream port carry the
earlier sample (index ``2k``) and bits 31:16 the later one (``2k+1``).

The own raw stream is forwarded through the chain middle register (stage 2) and
the east register (stage 3) to ``east_data``. The chain latency is therefore
exactly 3 stages: a word captured at clock edge ``t`` is driven on ``east_data``
after edge ``t + 2``.

The neighbor's word ``k`` left its own east register at its stage 3 and is
captured by this instance's west register at stage 4 of this instance's word
``k``, because all instances capture word ``k`` on ``south_data`` at the same
edge. The travel register (stage 5) carries the neighbor word across the die to
the corrector.

Own samples pass through one delay line with taps at stage 3 (cube), stage 4
(capture, beside the west register), stage 5 (cross product, beside the travel
register) and stage 10 (subtraction). ``south_burst`` travels with the own
samples down to stage 4.

A latency of ``L`` stages means that a word captured at edge ``t`` is driven on
the output after edge ``t + L - 1``.

Output valid pipeline
~~~~~~~~~~~~~~~~~~~~~

A valid bit travels with every word. It is cleared by the core reset and set by
every word captured after the reset ends. ``east_data`` and ``north_data`` are
zero while the valid bit of their stage is clear, so both ports read zero during
a core reset and until the first word captured after it arrives (2 and 11 cycles
after the reset ends).

Corrector
---------

Both lanes run every cycle with no gaps, so correction takes two samples per
cycle. Lane 0 corrects the earlier sample of a word and lane 1 the later one.
For sample ``n`` with own value ``u[n]`` and neighbor value ``v[n]`` (the
neighbor's sample of the same index) the terms are::

   sq[n] = SAT12(RND(u[n] * u[n], 19))
   cu[n] = SAT12(RND(sq[n] * u[n], 15))
   cx[n] = SAT12(RND(u[n] * v[n], 19))

Each term is filtered by two taps. With the active taps ``h0`` to ``h5`` (square
``h0, h1``, cube ``h2, h3``, cross ``h4, h5``) the six products and the output
are::

   p0 = SAT16(RND(h0 * sq[n],   11))    p1 = SAT16(RND(h1 * sq[n-1], 11))
   p2 = SAT16(RND(h2 * cu[n],   11))    p3 = SAT16(RND(h3 * cu[n-1], 11))
   p4 = SAT16(RND(h4 * cx[n],   11))    p5 = SAT16(RND(h5 * cx[n-1], 11))
   y[n] = SAT16(u[n] - (p0 + p1 + p2 + p3 + p4 + p5))

The sum of the six products is exact (19 bits). The earlier sample of a word
takes its ``n-1`` terms from the later sample of the previous word. For the
first valid word after a core reset those previous terms are zero.

All twelve products of one word use the same active taps. A new kernel replaces
all six taps between two cycles, so every sample is corrected by exactly one of
the two kernels and no output is skipped or repeated.

Pipeline
~~~~~~~~

Every stage holds at most one partial-product reduction of a multiplier or one
carry-propagate addition with its rounding. A multiplier therefore takes two
stages: the partial products are reduced to a sum and a carry vector, which are
registered, and the next stage adds them, rounds and saturates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Own path
     - Neighbor path
   * - 1
     - south register
     -
   * - 2, 3
     - square: reduction, rounding
     -
   * - 4, 5
     - cube (rounded square times the stage 3 sample): reduction, rounding
     - west register (4), travel register (5)
   * - 6, 7
     - cross product of the stage 5 sample and the travel register: reduction,
       rounding
     -
   * - 8, 9
     - six tap products per lane: reduction, rounding and saturation
     -
   * - 10
     - sum of the six products
     -
   * - 11
     - subtraction from the stage 10 sample, saturation
     -
   * - 12
     - north register
     -

The square is delayed from stage 3 and the cube from stage 5 to meet the cross
product at stage 7. The correction latency is exactly 12 stages, the limit, so
no stage can be added later.

Capture
-------

A capture word holds, from bit 0 up, own sample ``2k``, own sample ``2k+1``,
neighbor sample ``2k`` and neighbor sample ``2k+1``. Own samples are taken from
the stage 4 tap and neighbor samples from the west register, so both halves of a
word belong to the same sample indices.

Capture starts at the first word whose burst flag (stage 4) is set while the
calibration is armed, and writes 1,024 consecutive words, one per cycle, 2,048
samples of each stream. Word ``w`` (0 to 1023) is written to capture memory
``w[9:8]`` at address ``w[7:0]``. If the burst flag of any of these words is
clear, the burst was short. The word whose flag is clear is not written, and the
calibration ends there with the SHORT_BURST error and writes no kernel entry.
Burst words after the 1,024th are ignored. When the burst is already running at
ARM, the first captured word is free among the words whose stage 4 falls between
the start of the ARM transfer and six ``clk`` cycles after its end.

The capture memories are written only during capture and read only by the
passes, or over APB while the engine is idle.

Quadrature accumulators
-----------------------

The phasor table holds 12 entries (``PHASOR_0`` to ``PHASOR_11``). Each names a
frequency word ``f`` (8 bits), a stream (own or neighbor), a role (fundamental
or distortion), a term (square, cube, cross) and up to three fundamental
indices ``a``, ``b`` and ``c``. The field layout is in the interface
description.

A pass demodulates ``NUM_ACCUMULATORS`` entries at once. Pass ``p`` gives entry
``p * NUM_ACCUMULATORS + i`` to accumulator ``i``, and entries beyond 11 are not
used. With four accumulators a calibration takes three passes.

During a pass the capture memories are read in word order, one word every two
cycles, and each word is broadcast to every accumulator. Each accumulator takes
one sample of its entry's stream per cycle, in sample order. For sample index
``n`` (0 to 2047) and stream value ``s[n]`` the accumulator forms::

   phase[n] = (f * n) mod 256
   I = sum over n of s[n] * COS(phase[n])
   Q = - sum over n of s[n] * SIN(phase[n])

Both sums start from zero at the start of each pass and are exact. The largest
magnitude is ``2048 * 2^15 * 2048 = 2^37``, so 40-bit accumulators never
overflow. The products are exact 28-bit values from the two 16x12 multipliers.

Quarter-wave table
~~~~~~~~~~~~~~~~~~

The table holds 64 entries at integer phases,
``T[i] = round(2048 * sin(2 * pi * i / 256))`` for ``i`` = 0 to 63, so
``T[0]`` is exactly 0 and the table has no half-step offset. The peak is formed
outside the table as 2047 (``2048`` does not fit 12 bits). With the quadrant
``q = phase[7:6]`` and the index ``i = phase[5:0]``::

   SIN(phase) = T[i]           q = 0
              = 2047           q = 1, i = 0
              = T[64 - i]      q = 1, i > 0
              = -T[i]          q = 2
              = -2047          q = 3, i = 0
              = -T[64 - i]     q = 3, i > 0
   COS(phase) = SIN((phase + 64) mod 256)

``COS(0)`` is therefore exactly 2047 and ``SIN(0)`` exactly 0, so a measured
phasor is not rotated. The table values are listed in ``model/linearizer.py``,
which generates them from the formula.

Scaling
~~~~~~~

A tone ``A cos(omega n + theta)`` (``A`` as a fraction of full scale) at an
integer number of cycles in 2,048 samples gives the phasor
``I + jQ = A * 2^36 * e^(j theta)``, since ``2048 / 2 * 2^15 * 2048 = 2^36``. A
term of order ``k`` (2 for square and cross, 3 for cube) filtered by
``H(omega) = h0 + h1 e^(-j omega)`` then gives the distortion phasor
``D = H * P1 * P2 (* P3) / 2^(37 (k - 1))``, where ``P1`` to ``P3`` are the
phasors of the fundamentals whose product forms the distortion frequency. The
solver inverts this relation. Intermodulation entries whose frequency is formed
by two different tones of the same term carry a factor 2 (square) or 3 (cube)
and are not supported; harmonic and cross-band sum entries are.

The 12-bit table leaks each fundamental into other frequency bins at about
-100 dBc. A tone leaks only into bins whose frequency word has the same power
of two as its own, so the cube bin ``3f`` always receives some leakage from its
own fundamental. Square and cross bins stay clean when the own tones use even
frequency words and the neighbor tones odd ones.

Solver
------

The solver works on block floating-point values. It borrows the accumulators'
multipliers through the shared operand select: a complex product uses the four
multipliers of accumulators 0 and 1, a real product two of them. Every
multiplier takes a 16-bit operand ``A`` and a 12-bit operand ``B``.

Floating-point values
~~~~~~~~~~~~~~~~~~~~~

A value is ``z = (x, y, e)`` with 16-bit mantissas ``x`` and ``y`` and an
exponent ``e``, and stands for ``(x + j y) * 2^e``. A real value has ``y = 0``.
Exponents are carried as 12-bit two's complement. Zero is
``(0, 0, -2048)``. Every other value the solver forms is normalized, with
``max(|x|, |y|)`` between ``2^14`` and ``2^15``, and its exponent stays within
-600 and 600, so the exponent arithmetic never wraps.

``NORM(a, b, e0)`` normalizes two integers ``a`` and ``b`` of any width. With
``L = max(bitlen(|a|), bitlen(|b|))``, where ``bitlen(v)`` is the number of
binary digits of ``v >= 0`` (``bitlen(0) = 0``), and ``s = L - 15``:

* ``a = b = 0``: the result is zero, ``(0, 0, -2048)``.
* ``s <= 0``: ``(a * 2^(-s), b * 2^(-s), e0 + s)``, exactly.
* ``s > 0``: ``(SAT16(RND(a, s)), SAT16(RND(b, s)), e0 + s)``.

The 12-bit operand of a multiplier is ``B12(x) = SAT12(RND(x, 4))``.

.. list-table::
   :header-rows: 1

   * - Operation
     - Result
   * - ``CMUL(a, b)``
     - ``NORM(a.x*B12(b.x) - a.y*B12(b.y), a.x*B12(b.y) + a.y*B12(b.x), a.e + b.e + 4)``
   * - ``CMULC(a, b)``, ``a`` times the conjugate of ``b``
     - ``NORM(a.x*B12(b.x) + a.y*B12(b.y), a.y*B12(b.x) - a.x*B12(b.y), a.e + b.e + 4)``
   * - ``MAG2(a)``
     - ``NORM(a.x*B12(a.x) + a.y*B12(a.y), 0, 2*a.e + 4)``
   * - ``SCALE(a, r, n)``, ``r`` real
     - ``NORM(a.x*B12(r.x), a.y*B12(r.x), a.e + r.e + 4 + n)``
   * - ``REAL(a)``
     - ``NORM(a.x, 0, a.e)``
   * - ``ROT(a, f)``, real part of ``a * e^(j 2 pi f / 256)``
     - ``NORM(a.x*COS(f) - a.y*SIN(f), 0, a.e - 11)``
   * - ``FADD(a, b)``, ``FSUB(a, b)``, real
     - see below
   * - ``RECIP(d)``, real ``d > 0``
     - see below

``FADD(a, b)`` aligns both operands to ``e = max(a.e, b.e)``. With
``X = RND(a.x * 2^15, e - a.e)`` and ``Y = RND(b.x * 2^15, e - b.e)`` the
result is ``NORM(X + Y, 0, e - 15)``. ``FSUB`` is the same with ``X - Y``. A
zero operand has the lowest exponent, so it rounds to 0 and the other operand
passes unchanged. A shift of 32 or more gives 0 and may be clamped there.

``RECIP(d)`` returns an approximation of ``1 / d`` for a normalized positive
``d``. The seed is taken from 16 entries indexed by ``i = d.x[13:10]``::

   SEED[i] = round(2^20 / (33 + 2 i))      (31775, 29959, ... 16644)

and two Newton steps follow, each::

   t = d.x * B12(r)                         (28 bits, positive)
   u = SAT12(RND(2^26 - t, 15))
   r = CLAMP(RND(r * u, 10), 0, 32767)

``r`` carries 14 fraction bits and approximates ``2^15 / d.x``. The result is
``NORM(r, 0, -(29 + d.e))``. The fixed iteration count gives about 11 bits,
which the 12-bit operand limits anyway.

Conversions to fixed point::

   TAPFIX(h)  = SAT16(h.x * 2^(h.e + 15))     rounded by RND where h.e + 15 < 0
   RESFIX(r)  = CLAMP(r.x * 2^(r.e + 30), 0, 32767), rounded the same way

For a zero value both give 0.

Solve program
~~~~~~~~~~~~~

After each pass the solver stores ``P[entry] = NORM(I, Q, 0)`` for every entry
of that pass. A fundamental is *missing* when its exponent is below 14, which
means ``max(|I|, |Q|) < 2^28``, a tone below about -45 dBFS. After the last pass
the solver runs this program, in this order, with sums in ascending entry order
(floating-point addition is not associative, so the order is part of the
result)::

   for each term t in square, cube, cross:
       S0[t] = S1[t] = Q2[t] = zero;  m[t] = 0;  C[t] = 0;  flag[t] = 0

   for d = 0 .. 11 where role[d] is distortion and term[d] is not 3:
       t = term[d];  k = 3 if t is cube else 2
       refs = (a, b, c) if k = 3 else (a, b)        of entry d
       if any ref > 11, or any ref is not a fundamental, or any ref is missing:
           flag[t] = 1;  skip to the next d
       Q = CMUL(P[ref0], P[ref1]);  if k = 3: Q = CMUL(Q, P[ref2])
       Rc = RECIP(MAG2(Q))
       R = SCALE(CMULC(P[d], Q), Rc, 37 * (k - 1))
       S0[t] = FADD(S0[t], REAL(R))
       S1[t] = FADD(S1[t], ROT(R, f[d]))
       Q2[t] = FADD(Q2[t], MAG2(R))
       m[t] = m[t] + 1;  C[t] = C[t] + COS(f[d])

   total = zero
   for each term t in square, cube, cross:
       taps 2t and 2t+1 are 0 unless all of the following succeeds
       if flag[t] = 1 or m[t] = 0: next t
       mf = NORM(m[t], 0, 0);  cf = NORM(C[t], 0, -11)
       det = FSUB(NORM(m[t] * m[t], 0, 0), MAG2(cf))
       if det.x <= 0 or det.e <= -21:  flag[t] = 1;  next t
       rd = RECIP(det)
       h0 = SCALE(FSUB(SCALE(S0[t], mf, 0), SCALE(S1[t], cf, 0)), rd, 0)
       h1 = SCALE(FSUB(SCALE(S1[t], mf, 0), SCALE(S0[t], cf, 0)), rd, 0)
       tap[2t] = TAPFIX(h0);  tap[2t+1] = TAPFIX(h1)
       res = FSUB(FSUB(Q2[t], SCALE(S0[t], h0, 0)), SCALE(S1[t], h1, 0))
       total = FADD(total, res)

   residual = RESFIX(total)

The fit is the closed-form least-squares solution of
``Re R = h0 + h1 cos(omega)`` and ``Im R = -h1 sin(omega)`` over the entries of
one term, with ``omega = 2 pi f / 256``. Its normal matrix is
``[[m, C'], [C', m]]`` with ``C' = C / 2048``, so ``det`` is ``m^2 - C'^2`` and
the floor (``det < 2^-6``) rejects a set of frequencies that cannot separate the
two taps. ``res`` is the remaining squared error of the term. ``C[t]`` is the
exact integer sum.

A term that no entry names gets zero taps without an error flag.

The divisor floor covers a missing fundamental, for example a neighbor band in
reset or the first band of a row, whose ``west_data`` is tied to zero. The term
then gets zero taps and its error flag, in the RTL and the model alike.

Kernel entry
~~~~~~~~~~~~

The entry is written in one cycle to ``CAL_TARGET``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 15:0 to 95:80
     - taps 0 to 5 (tap ``i`` in bits ``16i+15:16i``): square ``h0, h1``, cube
       ``h0, h1``, cross ``h0, h1``
   * - 111:96
     - residual
   * - 127:112
     - range and temperature tag (``CAL_TAG``)

Bits 63:0 are held by the low kernel memory and bits 127:64 by the high one, at
the entry's address in both.

Calibration
-----------

The sequencer runs idle, armed, capture, the passes, solve and write. Software
arms it with ``CONTROL.ARM``. Capture starts at the first burst word after that,
and the passes, the solve and the kernel write follow without software action.
The calibration then ends, and ``STATUS`` reports DONE and the term error flags.

A calibration ends without a kernel write when the burst is short, when software
writes ``CONTROL.ABORT``, and on either reset. ``STATUS`` then reports ABORTED
(and SHORT_BURST for a short burst).

Calibration time
~~~~~~~~~~~~~~~~

Calibration time is counted at the ports, from the first cycle after the last
captured word was on ``south_data`` to the cycle whose closing edge writes the
kernel entry. The core counts it in ``CAL_CYCLES``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - capture pipeline, from the port to the last memory write
     - 5
   * - three passes of 1,024 words at one word every two cycles, with flush and
       phasor normalization
     - at most 3 x 2,080
   * - solve and kernel write
     - at most 1,900
   * - total
     - at most 8,145, against the limit of 8,192

With three accumulators four passes would take over 8,192 cycles before the
solve, so ``NUM_ACCUMULATORS`` cannot go below 4.

Kernel bank
-----------

The kernel bank has three requesters: the solver's kernel write, a tap load, and
an APB window access. Tap loads and window accesses come over the one command
handshake from the APB side, so they never meet each other. When the solver's
write meets one of them in the same cycle, the solver is served first, and the
other follows in the next cycle. A tap load of the entry being written therefore
reads the new entry, and a window write of that entry leaves the window data.

A tap load reads both memories at the entry's address into the shadow
registers, then copies the six taps into the active registers in one cycle.
After a core reset the active taps are zero, so ``north_data`` carries the
uncorrected samples until software writes ``KERNEL_SELECT`` again. The APB
registers keep their values through a core reset, but the core does not reload
the taps by itself.

Clocks and resets
-----------------

``clk`` (833 ps) and ``pclk`` (10 ns) are asynchronous. The configuration
(phasor table, ``CAL_TARGET``, ``CAL_TAG``) lives in the APB domain. The core
reads it only while the calibration handshake is open, and the APB side refuses
every configuration write in that time with PSLVERR, so the core reads stable
values, with one exception: an APB reset clears the configuration at once, while
its abort reaches the core a few ``clk`` cycles later (see `Resets during a
calibration`_). From release 1.3 the calibration engine therefore takes
``CAL_TARGET`` and ``CAL_TAG`` into registers of its own (``kernel_write_entry``,
``kernel_write_tag``) when the calibration starts, and the kernel write uses those.

Handshakes
~~~~~~~~~~

Two four-phase request and acknowledge pairs cross between the domains, each
through two-flop synchronizers. The request's operands are held stable while the
request is high, and the response's data from the rise of the acknowledge until
the request falls, through a reset of either domain too:

* the command handshake carries tap loads, window reads and writes, capture
  reads and aborts, and each APB transfer that starts one waits (PREADY low)
  until its acknowledge;
* the calibration handshake opens with ``CONTROL.ARM`` and is acknowledged when
  the calibration ends, with its result.

The APB side raises a new request only when its own previous request and the
acknowledge it sees are both low, so a handshake always closes before the next
opens, whatever the ratio of the two clocks. After
any reset the core side does not execute a request until it has seen that
request low once. A request that is still high from before the reset and has no
answer yet is acknowledged with an error and is not executed. This drops every
request that a reset interrupts, however short the reset, and it never leaves a
request without an answer. An answer already given stands through the reset
until its request falls: the responder keeps its state, acknowledge and
response, since the APB side sees the reset two ``pclk`` edges late and can still
take that answer. Release 1.4 makes this change as a functional ECO (see
`Functional ECO`_), and earlier releases reset the responder at once.

Resets
~~~~~~

Every flop resets synchronously, because the ASAP7 scan flop has no asynchronous
reset. ``rst_n`` is synchronized into ``clk`` and ``presetn`` into ``pclk`` by two
flops on assertion and release, and each synchronized reset is distributed as a
timed signal, registered once more in each unit. Both clocks must run during
reset, and at power-up both resets are asserted, each for at least its minimum
below. ``presetn`` must be held low for at least four ``pclk`` cycles and at least
four ``clk`` cycles plus three ``pclk`` cycles, whichever is longer, at power-up as
well, so that the core side's answer to the pulse has crossed back before the APB
side's hold of the reset can fall. At ``pclk`` 10 ns this is 40 ns at the nominal
``clk``, 150 ns at ``clk`` 30 ns and 430 ns at ``clk`` 100 ns. ``rst_n``
must be held low for at least four ``pclk`` cycles and at least two ``clk``
cycles, whichever is longer, so that the core samples it and the APB side sees
every core reset in ``STATUS.CORE_RESET``.

The synchronized APB reset sets a hold register in the APB domain
(``apb_reset_hold``), which is synchronized into ``clk``, where it resets the core
side of both handshakes and aborts a calibration. The core side's registered copy
of it is synchronized back into ``pclk`` (``apb_reset_taken``), and the hold falls
only once that answer is high and the APB reset has ended. While the hold or its
answer is high, the APB side takes up no transfer (PREADY stays low), so it raises
no request and writes no window data while the core side may still be working on
a command that the reset cut. The APB reset therefore reaches the core side of
both handshakes however short it is and whatever the ratio of the two clocks. The
synchronized core reset is synchronized into ``pclk``, where the APB side sees it
as ``STATUS.CORE_RESET``. In ``scan_mode`` each synchronizer is bypassed by its
reset pin, so the tester controls both resets.

Release 1.1 passed the synchronized APB reset to the core side as a level only as
long as the reset itself, and required ``rst_n`` for four ``pclk`` cycles alone.
With ``clk`` slower than ``pclk`` a short reset could then fall between two
``clk`` edges: the core side kept working on the cut command while the APB side
raised the next request, and a capture read could hang (run r07). Release 1.2
makes the change above as a functional ECO (see `Functional ECO`_).

.. list-table::
   :header-rows: 1

   * - Event
     - Core domain
     - APB domain
   * - core reset alone
     - ``north_data`` and ``east_data`` read zero; a calibration ends without a
       kernel write; active taps become zero
     - registers keep their values; a core access in flight or started during
       the reset ends with PSLVERR; an open calibration ends ABORTED
   * - APB reset alone
     - correction continues on the active taps; a calibration ends without a
       kernel write; a request not yet executed is dropped
     - registers reset; no transfer is accepted (PREADY stays low)

Resets during a calibration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset ends a running calibration in every phase: capture, each pass, the
solve and the kernel write. Whether the kernel entry is written depends only on
whether the reset reaches the sequencer before the edge that would write it. A
core reset reaches it three ``clk`` edges after ``rst_n`` falls (two synchronizer
stages and the sequencer's reset register). An APB reset sets the hold at the
fourth ``pclk`` edge after ``presetn`` falls (two synchronizer stages, the
registered reset and the hold), at the same edge at which ``CAL_TARGET``,
``CAL_TAG`` and the phasor table reset; the hold then passes two synchronizer
stages and the core side's register, and the sequencer takes the abort at the
fourth ``clk`` edge after the hold rises (the fifth when the first stage misses
it). A kernel write whose edge comes no later than that is made; a later one is
not.

.. list-table::
   :header-rows: 1

   * - Reset
     - Kernel entry at ``CAL_TARGET``
     - Other entries
     - APB side afterwards
   * - ``rst_n``, reaching the sequencer before the write
     - keeps its old content
     - unchanged
     - BUSY clears and ABORTED is set; registers keep their values
   * - ``rst_n``, reaching the sequencer after the write
     - holds the calibration's result
     - unchanged
     - BUSY clears; DONE or ABORTED is set (the result crosses only if the
       acknowledge does before the reset)
   * - ``presetn``, reaching the sequencer before the write
     - keeps its old content
     - unchanged
     - registers reset: STATUS reads zero, CAL_TARGET, CAL_TAG and the phasor
       table read zero
   * - ``presetn``, reaching the sequencer after the write
     - holds the calibration's own result with its own target and tag, as set
       when the calibration was armed (release 1.3)
     - unchanged (release 1.3)
     - registers reset, as above; DONE is not reported
   * - both
     - as for the one that reaches the sequencer first
     - unchanged (release 1.3)
     - as for each reset

Release 1.2 and earlier read ``CAL_TARGET`` and ``CAL_TAG`` in the write itself,
so a write that fell after the APB reset had cleared them and before its abort
arrived (up to four ``clk`` edges) went to entry 0 with tag 0 and left the
calibration's own entry unchanged. The solver reads the phasor table while it
scans the entries of each term, far more than four ``clk`` cycles ahead of the
write, so a table cleared in that time does not change the written result; the
bench's ``kernel_write_reset`` run checks the result bit for bit at each offset.
A calibration that starts while an APB reset is on its way (the request crossed
before the reset) may take zero as its target and tag, and the abort ends it in
its capture, thousands of cycles before any write.

Gated units reset too, because each clock gate is open while its domain's reset
is asserted and for one cycle after it, while the unit's registered copy of the
reset is still asserted. Memory enables are qualified by the synchronized reset, so no
write can be issued by a unit that is half in reset. The window and capture
data held for a handshake have no reset.

Clock gating
~~~~~~~~~~~~

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, test enable on
``scan_en``) stop the accumulators, the solver and the capture path while the
sequencer is idle. The capture gate is also open while an APB capture read is
pending, so the read finds a running clock. The corrector, the stream registers
and the kernel bank run ungated.

Scan
----

Every flop except the reset synchronizers is swapped to a scan flop (SDFH) after
synthesis and stitched by placement into eight balanced chains from
``scan_in[i]`` to ``scan_out[i]``. A lockup latch is inserted wherever a chain
passes from one clock to the other.

Timing modes
~~~~~~~~~~~~

The block is timed in two modes, each at SS, TT and FF. Both read the same
constraints, which differ by mode as below.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_mode``
     - ``scan_en``
   * - ``func``
     - 833 ps
     - 10 ns, asynchronous to ``clk``
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns, timed together with ``clk``
     - 1
     - timed from the port

In ``shift`` the tester drives ``scan_en`` as an input with a budget of 4 ns
after the clock, like the other scan ports. Its path through the buffer tree to
every scan flop's enable and every clock gate's test enable is therefore timed,
and the mode covers both the shift and the capture cycles at the tester's rate.

The flow reads the constraints without a mode up to placement. They then give
the ``func`` clocks with ``scan_en`` left free, because port buffering and design
repair skip an input under case analysis and ``scan_en`` needs its buffer tree.
The repair after the clock tree, the repair at global routing and the final
report read ``func`` and ``shift`` in turn. In ``shift`` the two repairs hold the
paths from ``clk`` to ``pclk`` to 20 ps more hold than the constraints ask
(``flow/modes.tcl``), because the two trees are estimated with errors of their
own: on r05 the routed ``clk`` tree came 46 ps ahead of the estimate that the
``pclk`` delay chain was sized on, and ``pclk`` 13 ps, so these paths lost
17.7 ps of hold at FF with detailed routing. The final report and sign-off read
the constraints as they stand.

Every timing exception and its reason:

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - ``func``
     - ``scan_en`` and ``scan_mode`` held at 0
     - Both test pins are low in functional operation.
   * - flow, up to placement
     - ``scan_mode`` held at 0, no setup check from ``scan_en``
     - ``scan_en`` settles tester cycles before a capture, and is timed in
       ``shift``.
   * - ``shift``
     - ``scan_mode`` held at 1
     - The tester holds it through every pattern, and it selects the reset
       pins in place of the synchronizers.
   * - ``shift``
     - ``rst_n`` and ``presetn`` held at 1
     - The tester holds both resets inactive, because ``scan_mode`` passes
       the reset pins straight to the flops.
   * - ``func``
     - maximum delay of 833 ps from ``rst_n`` and ``presetn``, with
       ``-ignore_clock_latency``, and no hold check
     - Both are asynchronous and go only to reset synchronizers.
   * - ``func``
     - maximum delay of 833 ps between ``clk`` and ``pclk`` in both
       directions, with ``-ignore_clock_latency``, and no hold check
     - The clocks are asynchronous, and every crossing passes a synchronizer
       or carries data held stable behind one.

Floorplan and clocking
----------------------

The outline is an L, twice as wide as tall, with a notch at the north-west corner
a quarter of the width by a third of the height. The notch holds the band's clock
divider and deskew, so it has no row, cell, wire or strap. The clock pin sits on
the notch's south face. The first synthesis fixed the die at 54% utilization
of the L-shaped core (run r01): a bounding box of 224.64 by 108.00 um (24,261
um2 of die) with a notch of 51.84 by 36.72 um, and a core 2.16 um inside the
die edge. The width is a whole number of 17.28 um strap pitches, and the height
a whole number of rows.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
   * - south-west, along the south edge
     - four capture memories in mirrored pairs, pins facing a shared channel
   * - above the memory row, and east of the notch to the north edge
     - accumulators and solver
   * - east of them, upper half
     - kernel memories, pins toward the corrector
   * - east part, full height
     - corrector lanes, south input registers near their pins, north registers
       along the north edge
   * - south, middle
     - APB pins and control, scan pins
   * - east edge
     - chain output registers; west edge: west registers at the same heights

Macros sit flush with the core edge or at least 10 um apart, with keep-outs for
the hold buffers that every memory input needs. The clock enters on the notch's
south face and feeds a balanced tree. Signals use M1 to M7; M8 and M9 carry
power at a pitch that divides the die width, so the grid repeats across the
abutment.

Functional ECO
--------------

Release 1.2 changes the reset hand-over of ``apb_control`` after the RTL freeze
(see `Resets`_). The frozen RTL, flow scripts and constraints rebuild the
release 1.1 database, and the change is made on that database as an ECO. The RTL
and testbench change is ``eco/reset_handshake.patch``, which ``make`` applies to
a copy of ``rtl/`` and ``tb/``. The copy is synthesized with the flow's own
settings, and ``flow/func_eco.tcl`` copies the fan-in cones of the changed
registers from that netlist into the hand-off database. New registers keep the
names that synthesis gives them, so equivalence pairs them with the patched
RTL's. New gates and nets take the synthesized names with an ``eco_`` prefix.
The new cells go into the free and filler sites nearest the cells they connect
to, and no other cell moves. ``flow/func_eco_route.py`` routes only the nets
whose pins changed, while every other net keeps its wires as they were.

The change derives the ECO's targets, which ``signoff/ladysmith_lin_eco.toml``
holds as goals.

.. list-table::
   :header-rows: 1

   * - Cells added
     - Count
   * - registers: ``apb_reset_hold`` and the two stages of ``u_apb_reset_taken_sync``
     - 3
   * - next state of ``apb_reset_hold`` (one AO21)
     - 1
   * - inverters for the true sense of ``apb_reset_q``, ``apb_reset_hold``,
       ``apb_reset_core`` and the first stage of ``u_apb_reset_taken_sync``,
       whose registers give QN only
     - 4
   * - gate of the transfer select by the hold and its answer (one AND3)
     - 1
   * - hold buffers on the new ``clk`` to ``pclk`` synchronizer input, which
       misses hold in ``shift`` like the other crossings of that direction
       (-15.3 ps at FF on the placement estimate). Two BUFx2 bring it to the
       5 ps margin and two more to the 20 ps that the flow's shift repair adds
       on every path from ``clk`` to ``pclk``
     - 4
   * - tie-low cell for the read multiplexer inputs of the removed registers
       of the unused phasor entries (see below)
     - 1
   * - total (goal ``cells_added``)
     - 14

The nets whose wires change are the output net of each cell added by the change (13) and seven
nets of the base database whose pins change: the QN nets of ``apb_reset_q`` and
``apb_reset_core`` (each gains an inverter), the old input of the first stage of
``u_apb_reset_sync`` (which loses it), the buffered ``apb_psel`` (whose loads move
behind the gate), the scan net ahead of the three new registers in their chain,
and the clock leaf and the scan enable net that the new registers join. No base
cell moves (goal ``cells_moved`` of 0). Filler cells under the new cells are
removed and the gaps filled again.

Two further sets of nets follow from the database rather than from the change,
and the ECO stage counts them. A routed net whose M1 or M2 shapes lie on the
sites that a new cell takes would short it, so it is routed again. And synthesis
keeps some bits of the unused phasor entries 12 to 15 (past the last index, 11,
never written or read) and drops others, differently in each run. Equivalence
pairs registers by name, so a register of the base database that the patched
netlist lacks is taken out. The scan loads of its output move to the net of its
scan input, so that its chain runs on past it, and its other loads, the read
multiplexer of the unused entry, move to the output of one new tie-low cell
(``eco_unused_entry_tie``, net ``eco_unused_entry_low``). A constant brings no
path from the chain or from ``clk`` to the read multiplexer. Two other sources
were tried on the routed database, and each failed a sign-off check
(``runs/eco_trials.rst``): moving every load to the scan input made a path from
the lockup latch of chain 1, in the ``clk`` domain, to ``response_data``
(``crossings``), and moving the multiplexer loads to the output of a register of
the same entry that the patched netlist keeps left the random runs of the
``rtl`` check with differences from the first cycle. The removed register's
input, clock, scan enable and scan nets are then routed again, with the tie
cell's output net, and its own output net is removed.

``signoff/ladysmith_lin_eco.toml`` names the registers taken out under the
``[frozen]`` table's exceptions. Its goal ``nets_rerouted`` is a ceiling built
on the ECO stage's own count (``edit.txt``) on release 1.1's database with the
kept-register version of the sweep: 88 nets routed again (the 20 that follow
from the change itself, the 23 under new cells, and the nets whose pins change
with the 16 registers taken out: their data, clock leaf, scan enable and scan
nets and the outputs of the four kept registers; some nets fall in more than one
set) and 16 nets removed, 104 in all. The tie cell adds its output net and the
nets whose M1 or M2 shapes, or vias down to them, come within 10 nm of its
0.162 x 0.27 um: at most the 6 M1 tracks (36 nm pitch) across its width and the
9 M2 tracks (36 nm pitch) across its height, 15 nets. The outputs of the four
kept registers no longer change pins, but are not taken off the ceiling, since
one of them may lie under a new cell. The goal is 104 + 1 + 15 = 120; the
stage's count on each run is in its ``edit.txt``. On r07 it was 85 nets routed
again (26 of them under new cells, against 23 before the tie cell) and 16 removed, 101
in all, which sign-off counted as 99 rerouted nets. Sign-off counts a removed net
as rerouted too.

Release 1.3 is a second functional ECO, made on release 1.2's hand-off database
with the same script (see `Resets during a calibration`_). The RTL and testbench
change is ``eco/calibration_reset.patch``, which ``make`` applies after the first
patch. The copy is synthesized with the flow's settings, gates and nets of that
synthesis take an ``eco2_`` prefix, and ``flow/func_eco2.mk`` runs the steps of
release 1.2 with three more that the change needs: the loads of ``CAL_TARGET``
and ``CAL_TAG`` whose every path ends at a ``clk`` register or a memory move to
the new core-side registers (through buffers and inverters, so that only the
kernel memories' multiplexer pins move and the APB read multiplexer and the scan
path stay), cells of the database that then drive nothing are taken out, and the
hold of the new paths is checked again on the extracted values after
``repair_timing``, whose last figures can read a miss as met. A new net with more
than 16 loads is cut into groups of at most 16 with a buffer each, because the
cones pass synthesis's buffers and would leave one gate driving a whole tree, and
a net of the base that takes more than four new loads gives them to buffers of
their own, so that its driver keeps its slew. A second session of the script then
checks the new paths in func mode.

A new register takes the clock leaf of the scan flop that it joins in the chain,
and that flop is sought among the registers whose clock traces back through the
tree's buffers to the register's own clock in the synthesized netlist (``clk``
here). The first development run of release 1.3 chose among every register whose
leaf was not a ``pclk`` leaf, put the 23 new registers on a leaf of the gated
``u_calibration.solver_clk``, and failed ``equiv``, ``rtl`` and the gate
simulation (the kernel write took a stale target). The same run left the 46
loads of ``cal_start`` on one OR3 and the 23 new scan enables on the net of one
base buffer, and ``electrical`` counted 46 and then 33 pins over the slew limit
(0.498 and 0.338 ns at SS, against 0.32 ns). Release 1.2's stage runs the
same script with none of the release 1.3 steps, and its edited database,
rebuilt with the final script, is the one of r07 in every instance, pin and
wire.

The router check of release 1.2 found markers on one new net after the first
routing round in every run (``net3893``, spacing and end of line on M3 within that
net alone), and a second round of the same length cleared them. The check splits
each of its windows into tiles, and a net that crosses a tile's edge beside a via
stack is read there with part of its shapes: on release 1.2's hand-off database
the window from 95 to 130 um finds five such markers on the held net ``_046767_``
at 123.660, 47.885 um and one corner spacing marker between two held nets at
123.678, 46.301 um, and a window from 121 to 126 um around them finds none. The
first round of release 1.3 showed the same, 21 markers on seven new nets, all at
or beside x of 103.752, 123.660 and 127.692 um. Release 1.3's routing therefore
checks each marker on the new wiring again in a window centred on it
(``flow/route_check.py``), and only a marker found again counts. ``make
check-route-confirm`` shows both sides on release 1.2's database: the markers of
``_046767_`` are not found again, and a short laid into a copy is found by both
windows. Release 1.2's stage routes without the confirmation, as before.

The phasor table is read entry by entry in release 1.3, so its synthesis builds
exactly twelve entries. Release 1.2's database still holds 72 registers of the
entries 12 to 15, which the ECO takes out as release 1.2 did with 16, their read
multiplexer inputs joining the tie-low net of release 1.2.

.. list-table::
   :header-rows: 1

   * - Cells added in release 1.3
     - Count
   * - registers: ``kernel_write_entry`` (7) and ``kernel_write_tag`` (16)
     - 23
   * - next state of each, loaded on ``cal_start`` (two gates a bit)
     - 46
   * - ``cal_start`` for those registers, from ``start_pulse`` and the
       responder's reset (one OR3)
     - 1
   * - inverters for the true sense of registers that give QN only (15 of
       ``CAL_TAG``, one of ``CAL_TARGET``, ``core_reset_q``, six of
       ``kernel_write_entry`` and one of ``kernel_write_tag``)
     - 24
   * - buffers on the ``cal_start`` net, which the cones give without
       synthesis's buffer tree (46 loads, cut into four groups of at most 16)
     - 4
   * - buffers in front of the new registers' scan enables, which would
       otherwise add 23 loads to one scan enable net of the base (two groups)
     - 2
   * - hold buffers in shift mode on the scan path through the new registers,
       from the check on the extracted values (two passes at FF)
     - 3
   * - total (goal ``cells_added``)
     - 103

Removed are the 72 registers and the eleven hold buffers that stood between
``CAL_TARGET`` or ``CAL_TAG`` and the multiplexer pins that moved (83 cells).
``signoff/ladysmith_lin_eco2.toml`` names them among the ``[frozen]`` exceptions
against release 1.2's database. The nets whose wires change are the 461 that the
stage counts as changed (the new cells' nets, the nets whose pins change with the
moves, the removals and the scan joins, and 174 routed nets whose M1 or M2
shapes lie on new cells' sites), and 83 nets are removed with the cells. The
routing stage routes one held net again as well, the scan net into
``capture_index[1]`` (``net6097``), because with it held ``detailed_route`` stops
on DRT-1231 (no access point for that flop's SI) in its second optimization pass,
at 8 and at 12 threads. The goal ``nets_rerouted`` is 545, the sum.

Release 1.4 is a third functional ECO, made on release 1.3's hand-off database
with the same script (see `Handshakes`_). The RTL change is
``eco/response_hold.patch``, which ``make`` applies after the first two, and
``flow/func_eco3.mk`` runs the steps of release 1.3 with a netlist prefix of
``eco3_``. A responder in reset keeps its state and acknowledge while it holds a
given answer and its request is high, so only the next state of the two
responders' ``state`` and ``acknowledge`` registers changes (six registers). No
register is added or taken out. The reset term is written as a reset of its own
(``restart``) ahead of the state machine, so that synthesis keeps each register's
flop type and name and the stage finds it in the database. The new cones read
eight gate outputs through an inverter, which the stage copies as a gate of its
own, since no gate can be read inverted.

.. list-table::
   :header-rows: 1

   * - Cells added in release 1.4
     - Count
   * - next state of the six registers (12 AO21, 11 NOR2, 9 AND3, 8 INV, 6 AOI21,
       6 AND2, 3 OR3, 2 OA21, one OAI21 and one OA211)
     - 61
   * - inverters for the true sense of registers that give QN only
       (``command_kind[1:0]``, both request synchronizers' outputs, and each
       responder's ``state``)
     - 8
   * - buffers in front of the new loads of two old nets that take seven and
       five new pins
     - 2
   * - total (goal ``cells_added``)
     - 71

Removed are the 33 gates of the old cones that drive nothing once the new cones
take over. ``signoff/ladysmith_lin_eco3.toml`` names them among the
``[frozen]`` exceptions against release 1.3's database. No hold buffer was needed
on the extracted values. The nets whose wires change are the 195 that the stage
counts as changed (142 of them routed nets whose M1 or M2 shapes lie on new
cells' sites), and 33 nets are removed with the cells. The goal
``nets_rerouted`` is 228, the sum.
