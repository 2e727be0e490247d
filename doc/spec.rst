Lunette HIL image: specification
================================

The image turns the simulator board into two coupled converter solvers on an
LFE5U-85F (speed grade 7, CABGA554). Every 1 µs step the gate sampler reduces
the controller's 24 gate signals to per-leg on-time counts. Each tile then
updates its switch groups, selects one of its 32 topologies, forms its 8
inputs and computes its rows as single-precision dot products. The output
stage scales 16 row results to DAC codes and sends one frame per channel.
Tile 0 models the grid-side converter and tile 1 the machine-side converter,
and they exchange one row result per step.

This document fixes every rule that the bit-exact model (``model/``) and the
RTL (``rtl/``) must share. Port, register and packet layouts are in the
interface document.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
     - Release
     - After growth
   * - ``L``
     - lanes per tile
     - 12
     - 13
   * - ``S``
     - states per tile
     - 20
     - 22
   * - ``U``
     - inputs per tile
     - 8
     - 8
   * - ``C``
     - columns per row, ``S + U``
     - 28
     - 30
   * - ``2L``
     - rows per tile
     - 24
     - 26
   * - ``Lp``
     - lane latency, column read to result written
     - 14
     - 14

A step is 125 cycles of clk_sys, 75 of clk_sol and 50 of clk_dac. All three
clocks divide the 750 MHz VCO of PLL0, so their rising edges coincide every
40 ns and a step boundary is an edge of all three.

Lane arithmetic
---------------

Each lane accumulates one product of a binary32 coefficient ``a`` and a
binary32 operand ``x`` per cycle and rounds once at the end of the row. The
format follows the self-alignment format of *Opérateurs et engins de calcul en
virgule flottante et leur application à la simulation en temps réel sur FPGA*,
chapter 3, section 3.3, with ``l = 4`` (coarse steps of 16 bits), a 64-bit
term and a 72-bit window.

Operands
~~~~~~~~

An operand with a biased exponent of 0 is zero, so subnormal operands are
flushed. An operand with a biased exponent of 255 (Inf or NaN) sets the tile's
arithmetic fault and is taken as zero. Otherwise the significand is
``m = 2^23 + fraction`` (24 bits) and the biased exponent is ``e``.

Product and term
~~~~~~~~~~~~~~~~

For two nonzero operands, the product significand ``M = m_a * m_x`` is exact
(48 bits, ``2^46 <= M < 2^48``) and its sign is ``s = s_a xor s_x``. With
``E = e_a + e_x`` (2 to 508), the coarse exponent and the fine shift are::

    q = (E - 2) >> 4        (0 to 31)
    r = (E - 2) & 15        (0 to 15)

The term is ``T = M << r`` (below 2^63), negated when ``s`` is set, giving a
64-bit two's-complement value. In the 72-bit window the term sits above three
guard bits and is sign-extended over five growth bits::

    t = sign_extend_72(T_signed) << 3

A window value ``W`` with coarse exponent ``Q`` stands for
``W * 2^(16 Q - 301)``. A product with a zero operand gives ``t = 0`` and
``q = 0``.

Accumulation
~~~~~~~~~~~~

A row starts from its preload ``(W0, Q0)`` (see residual feedback below). For
each column, in column order::

    Q' = max(Q, q)
    W' = shr(W, Q' - Q) + shr(t, Q' - q)

where ``shr(v, d)`` is the arithmetic right shift ``v >>> 16 d`` for
``d`` from 0 to 4 and is 0 for ``d >= 5``. Bits shifted below the window are
dropped. No overflow check is made in the loop. Every addend is below 2^66 in
magnitude, and a row has at most 32 addends (at most 31 columns and the
preload), so the sum stays below 2^71. ``COLUMNS`` is therefore limited to
31, which also keeps column 31 free for the initial value.

Because ``Q'`` depends only on exponents, the RTL computes it one cycle ahead
of the mantissa loop, which then holds a registered select, the five-way shift
of ``W`` and a 72-bit add.

Row end
~~~~~~~

At the end of the row the window is rounded once to binary32:

1. If ``W = 0`` the result is +0.0 and the residual is 0.
2. Otherwise let ``n = |W|`` (below 2^71) and ``p`` the position of its
   leading one. If ``p <= 23`` the significand is ``n << (23 - p)`` and nothing
   is rounded. Otherwise, with ``k = p - 23``, the significand is ``n >> k``,
   the round bit is bit ``k - 1`` of ``n``, the sticky bit is the OR of bits
   ``k - 2`` to 0, and the significand is incremented when the round bit is
   set and either the sticky bit or the significand's lowest bit is set
   (round to nearest, ties to even). A carry out to 2^24 sets the significand
   to 2^23 and increments ``p``.
3. The biased exponent is ``p + 16 Q - 174``. If it is 255 or more the row
   overflows. The result is Inf with the sign of ``W``, the tile's arithmetic
   fault is set, and the residual and the next preload are 0. If it is 0 or
   less the row underflows. The result is +0.0 and the residual is ``W``.
4. Otherwise the result is the sign of ``W``, the biased exponent and the low
   23 bits of the significand.

The residual is the window minus the rounded result, in the same window and
coarse exponent. For ``p > 23`` it is ``sign(W) * ((n mod 2^k) - c * 2^k)``,
where ``c`` is 1 when the significand was incremented. It is 0 for
``p <= 23``.

Residual feedback and the state preload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every row has two mode bits in ``ROW_MODE``. With *keep state* set, the
coefficients of the row hold ``A - I`` instead of ``A``, and the next step's
preload contains the row's own rounded result. With *feedback* set, it
contains the row's residual. The preload of the next step is therefore:

.. list-table::
   :header-rows: 1

   * - Keep state
     - Feedback
     - Preload ``W0``
   * - 0
     - 0
     - 0
   * - 0
     - 1
     - residual
   * - 1
     - 0
     - ``W`` minus residual (the rounded result in window form)
   * - 1
     - 1
     - ``W``

with ``Q0 = Q``. If ``|W0| >= 2^66`` it is shifted right arithmetically by
16 and ``Q0`` is ``Q + 1``. If ``W0 = 0``, ``Q0`` is 0. A row that overflowed preloads 0 with
``Q0 = 0``.

Storing ``A - I`` matters for slow states. A 1 mF link on a 6.7 kΩ bleeder has
a diagonal coefficient of ``1 - 1.493e-7``, which binary32 stores as
``1 - 1.788e-7``. The error is 20 % of the decay rate, and no feedback can
remove it, because the coefficient itself is wrong. The value ``-1.493e-7`` is
stored to 24 bits instead.

The preload is kept per lane and per slot, because a lane computes the same
two rows every step.

Initial step
~~~~~~~~~~~~

When a tile starts, its first step is the initial step. Each slot reads one
column, column 31 of topology 0, with the operand 1.0 and a zero preload, so
the row result is the initial value stored at that address. It is exact,
because ``v * 1.0`` needs no rounding in the window. The preloads are then set
by the row modes as in any step, the group states are set to their initial
states and the phase accumulator is cleared. No host data path other than the
coefficient memory is needed to set initial conditions.

Solver tile
-----------

Schedule
~~~~~~~~

Solve cycle ``j`` of a step is clk_sol timebase cycle ``(j + 7) mod 75``. The
seven cycles before solve cycle 0 take the counts into clk_sol (timebase
cycle 4), update the switch groups, look up the topology and fan the
coefficient address out to every lane.

.. list-table::
   :header-rows: 1

   * - Solve cycle
     - Work
   * - 0 to ``C - 1``
     - slot 1, rows 0 to ``L - 1`` on lanes 0 to ``L - 1``
   * - ``C`` to ``2C - 1``
     - slot 2, rows ``L`` to ``2L - 1`` on lanes 0 to ``L - 1``
   * - ``C - 1 + Lp``
     - slot 1 results written
   * - ``2C - 1 + Lp``
     - slot 2 results written
   * - -3 to ``S - 1``
     - input formation for this step

Every lane reads the same column in the same cycle, so the sequencer
broadcasts one vector element per cycle to all lanes of its tile through a
registered fanout tree. Column ``c`` of the vector is selected by
``COLUMN[c]``: a row result of the previous step or an input of this step.

All ``2L`` rows are scheduled. State rows, sense rows and exported rows share
them, so a tile can hold at most ``2L`` minus its sense and output rows of
states. A column table lists only the states, so ``C`` and the cycle count do
not change.

State double buffer and hazard margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row results are written into one of two banks chosen by step parity, and the
columns of a step read the other bank. A slot-2 result of step ``k`` is
written at solve cycle ``2C - 1 + Lp`` and first read in step ``k + 1`` at
solve cycle ``75 + n1``, where ``n1`` is the number of slot-1 state columns,
which the model compiler places first. With ``n1 = L`` the margin is
``75 + L - 2C + 1 - Lp`` cycles, 18 with 12 lanes and 15 after growth.

Coefficient memory
~~~~~~~~~~~~~~~~~~

Each lane holds 2,048 words of 36 bits in four EBR configured as 512x36. The
address is ``{topology[4:0], slot, column[4:0]}``. A word is the binary32
coefficient with one even-parity bit per byte (``{p3, p2, p1, p0, data}``,
``p_i`` the XOR of byte ``i``), generated on write and checked on every
scheduled read. A parity error sets the tile's parity fault.

Topology select, input formation and coupling
---------------------------------------------

On-time counts
~~~~~~~~~~~~~~

The gate sampler gives each leg ``j`` the count of window samples with only the
upper gate on (``n_up``), only the lower gate on (``n_lo``) and both gates off
(``n_off``), and the gate states of the last sample of the window. A window
has 125 samples, so ``n_up + n_lo + n_off + n_both = 125``.

The dead-time corrected upper count of a leg is ``n_up`` when the leg's
current sense row is not negative and ``n_up + n_off`` when it is negative.
The current sense is positive out of the leg, so a negative current flows into
the leg and the upper diode conducts in the dead time. This is the count that
operand b kinds 1 and 2 use.

Switch groups
~~~~~~~~~~~~~

Each tile has up to four switch groups. Each group keeps its conduction state
(0 blocked, 1 upper conducting, 2 lower conducting) and updates it once per
step, after the counts arrive, from its previous state, the gate states at the
window end, its on-time counts and the sense rows of the previous step. Let
``i`` be the current sense, ``v_lo`` the low-side voltage sense (the leg's
terminal voltage), ``v_hi`` the high-side voltage sense (terminal voltage
minus the DC-link voltage), and ``I_th``, ``V_th`` the group's thresholds.

A leg (kind 1) takes the first rule that applies:

1. upper gate on at the window end: upper conducting;
2. lower gate on at the window end: lower conducting;
3. previously conducting and ``i > I_th``: lower conducting (lower diode);
4. previously conducting and ``i < -I_th``: upper conducting (upper diode);
5. previously blocked and ``v_lo < -V_th``: lower conducting;
6. previously blocked and ``v_hi > V_th``: upper conducting;
7. previously blocked and ``n_up > 0``: lower conducting for this step, because
   a pulse that started and ended inside the window has driven current that
   now freewheels in the lower diode;
8. previously blocked and ``n_lo > 0``: upper conducting for this step;
9. otherwise blocked.

A lone diode (kind 2) conducts (state 1) when it conducted before and
``i > I_th``, or when it was blocked and ``v_hi > V_th``, and is blocked
otherwise. Comparisons are exact binary32 comparisons, so +0.0 and -0.0 are
equal and a zero never passes a threshold. An unused group (kind 0) stays
blocked.

The topology is ``MAP[key]`` with ``key[2g+1:2g]`` the state of group ``g``.

Input formation
~~~~~~~~~~~~~~~

Each input is one binary32 product ``u_i = a_i * b_i`` formed by a pipelined
multiplier per tile. Operand a is a live value, the other tile's exported row
of the previous step, a row result of the previous step or zero. Operand b is
1.0, a corrected leg count, the difference of two corrected counts, a sine
table value or a live value. Counts are integers and convert to binary32
exactly.

The product uses the operand rules of the lane. The exact product is rounded to
nearest even. A result below the normal range is +0.0 (or -0.0 with the
product's sign), and a result above it is Inf with the arithmetic fault set.

The sine table has 1,024 entries, entry ``k`` being ``sin(2 pi k / 1024)``
rounded to binary32. The tile phase is a 32-bit accumulator that is cleared by
the initial step and advanced by ``PHASE_STEP`` after every step. A sine
operand with offset ``b index`` reads entry ``(phase + offset)[31:22]``, where
the offsets are 0, 0x55555555, 0xAAAAAAAB and 0x40000000.

A live load (a row result times a live conductance) uses the row of the
previous step, so it enters one step late. The discrete system that the double
reference runs contains the same delay. It stays stable while the product of
conductance, step and inverse capacitance is small against 1.

Coupling and live values
~~~~~~~~~~~~~~~~~~~~~~~~

Each tile exports the result of row ``EXPORT`` of step ``k``, and the other
tile reads it as operand a kind 1 in step ``k + 1``. Live values are written to
shadow registers. A commit copies every shadow of both tiles and the output
unit at the first step boundary after it reaches clk_sol.

DAC scaling
-----------

Each channel scales one row result ``x`` with its gain ``g`` (binary32) and
offset ``o`` (16 bits). Both significands are cut to their upper 18 bits,
``mx = m_x >> 6`` and ``mg = m_g >> 6``, so that one MULT18X18D forms the
product ``P = mx * mg``. With ``sh = e_x + e_g - 288``, the value ``x * g`` is
``P * 2^sh`` to this precision, and the code is::

    n  = 0                                 if x or g is zero
    n  = (P + 2^(-sh - 1)) >> -sh          if -63 <= sh < 0
    n  = 0                                 if sh < -63
    n  = 65535                             if sh >= 0
    v  = o + n  (for x * g >= 0)   or   o - n  (for x * g < 0)
    code = min(max(v, 0), 65535)

An Inf or NaN in ``x`` sends the safe code and sets the output arithmetic
fault. Two pipelines serve channels 0 to 7 and 8 to 15, one channel per cycle
each, with a latency of 6 cycles.

Timebase and hand-offs
----------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Domain and cycle of its step
   * - window of step ``k``: synchronized samples
     - clk_sys cycles 0 to 124 of step ``k``
   * - counts banked (stable until the next step)
     - clk_sys edge at the start of step ``k + 1``
   * - counts captured
     - clk_sol edge that ends timebase cycle 3 of step ``k + 1``
   * - solve of window ``k``
     - clk_sol solve cycles 0 to ``2C - 1 + Lp``
   * - DAC scaling reads the results
     - clk_sol timebase cycles 2 to 9 of step ``k + 2`` (solve cycle ``2 C_max + Lp`` onwards, with ``C_max = 28``)
   * - DAC code bank written
     - clk_sol edge that ends timebase cycle 16 of step ``k + 2``
   * - DAC code bank captured
     - clk_dac edge that starts cycle 14 of step ``k + 2`` (280 ns)
   * - frame sync falls
     - clk_dac edge that starts cycle 15 of step ``k + 2``
   * - frame sync rises (frame end)
     - clk_dac edge that starts cycle 41 of step ``k + 2`` (820 ns)

The scaling start is tied to ``C_max``, not to the configured ``C``, so the
latency is the same for every case. The worst gate edge arrives just after the
first sample of window ``k`` is taken at the pin, two clk_sys cycles before
the step starts, and reaches the end of its frame ``2 x 1000 + 820 + 16 = 2836``
ns later, under the 3 µs limit.

Safety
------

A fault latches the trip. The trip pin is asserted within one clk_sol cycle of
the fault's latch, and the trip reaches clk_dac through its own two-flop
synchronizer, where it aborts a frame in flight and starts a safe frame.

.. list-table::
   :header-rows: 1

   * - Fault
     - Detection
   * - step overrun
     - a step starts while the previous step's results are still pending (``2C - 1 + Lp >= 75``)
   * - parity
     - a scheduled coefficient read with a parity error
   * - arithmetic
     - Inf or NaN operand, row overflow or input product overflow
   * - PHY clock lost
     - no toggle of RXC divided by 16 (a level lasts 64 ns) for 128 ns
   * - host silent
     - 1,250,000 clk_sys cycles (10 ms) without a well-formed request while the watchdog is enabled and the trip is clear
