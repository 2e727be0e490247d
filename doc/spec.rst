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
RTL (``rtl/``) must share, and the timing that the testbench checks. Port,
register and packet layouts are in the interface document. Where a column is
headed "after growth", it gives the plan for 13 lanes, which is not built yet.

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
   * - ``C_max``
     - most columns a step has room for
     - 28
     - 30
   * - ``2L``
     - rows per tile
     - 24
     - 26
   * - ``Lp``
     - lane latency, column at the lane to result written
     - 14
     - 14
   * - ``n1``
     - state columns that read slot-1 rows
     - up to 12
     - up to 13

A step is 125 cycles of clk_sys, 75 of clk_sol and 50 of clk_dac.

Clocks and timebase
-------------------

The clocks are listed in the interface document. PLL0 divides its 750 MHz VCO
by 6 for clk_sys, by 10 for clk_sol and by 15 for clk_dac, all at zero phase.
Their rising edges therefore coincide every 30 VCO periods, which is 40 ns, or
5, 3 and 2 of their cycles. We call these the common edges. A step of 1,000 ns
is 25 common-edge periods, so every step boundary is a common edge and an edge
of all three clocks.

Each of the three domains has a free-running step counter (``tb_sys`` 0 to
124, ``tb_sol`` 0 to 74, ``tb_dac`` 0 to 49). Every fixed offset in this
document is a cycle of one of these counters, and cycle 0 of all three starts
at the same common edge.

The clk_sol counter is the master. After PLL0 locks it must start on a common
edge, but only every third clk_sol edge is one. We find them from
``dac_phase``, a flop that toggles on every clk_dac edge, sampled by three
plain flops in clk_sol. Within each 40 ns period the clk_sol edges fall at 0,
13.3 and 26.7 ns and the clk_dac edges at 0 and 20 ns. At the common edge the
clk_sol flop still takes the level from before that clk_dac edge, so the
sample taken 13.3 ns later is the only one of every three that differs from
the sample before it. The counter loads 74 one edge after that sample, and its
cycle 0 begins at the next common edge. This needs the fixed phase of the
PLL0 outputs, and the routed delay from ``dac_phase`` to its samplers must
stay under 6.6 ns (the clk_sol edge at 26.7 ns comes 6.7 ns after a clk_dac
edge).

The clk_sol counter toggles a marker at the edge that starts its cycle 0. The
clk_sys and clk_dac counters follow it through a two-flop synchronizer and a
third flop that keeps the previous level. Because the marker toggles at a
common edge, each follower samples the old level at that edge. Its second
flop holds the new level two edges later, and at the third edge the follower
loads its counter with 3, so that its cycle 0 coincides with cycle 0 of
clk_sol. The routed marker path must stay shorter than one period of the
follower's clock minus setup. Later marker toggles only check the count, and
a disagreement, like a misplaced lone sample in clk_sol, sets a sticky flag
that clears ``STATUS`` bit 3.

Only power-on and loss of PLL0 lock reset the timebase. A domain reset leaves
the counters running, and a domain that leaves reset resumes its work at the
next step of its counter, so every offset below, and the gate-to-frame latency
with them, is the same after every domain reset.

Gate sampler
------------

Each of the 24 gate pins passes an input register and a two-flop synchronizer
in clk_sys, and the sample used in clk_sys cycle ``c`` is the pin level at the
edge that started cycle ``c - 2``. The window of step ``k`` is the 125 samples
used in cycles 0 to 124 of step ``k``, which are the pin levels from 16 ns
before the step starts to 976 ns into it.

Leg ``j`` has its upper gate on ``gate_in[2j]`` and its lower gate on
``gate_in[2j+1]``. For each leg the sampler counts the samples of a window with
only the upper gate on (``n_up``), only the lower gate on (``n_lo``) and both
gates off (``n_off``), each in 7 bits. Samples with both gates on are not
counted, so ``n_up + n_lo + n_off <= 125``. It also keeps the two gate levels
of the last sample (``up_end``, ``lo_end``).

At the edge that ends cycle 124 the counts and end levels go into a bank that
holds them for the whole next step. clk_sol captures the bank at the edge that
ends its cycle 3, 53.3 ns after the bank changed and 946.7 ns before it
changes again. Both margins are above the two destination cycles (26.7 ns)
that a stable-bank crossing needs. The sampler is reset only with the
timebase, and after a reset the first window banked is the first one that
starts at cycle 0.

Solver tile
-----------

Schedule
~~~~~~~~

The solve of window ``k`` runs in step ``k + 1`` and its codes go out in step
``k + 2``. Solve cycle ``j`` is clk_sol cycle ``j + 7`` of step ``k + 1``.
A column is issued 3 cycles before it reaches the lanes. In the first of
these cycles the column table is read, in the second the row operand is
sampled from the previous solve's rows, and in the third an input operand is
read and the column passes a fanout register, one per group of three lanes,
together with the coefficient address ``{topology, slot, column}``. Every lane
of a tile reads the same column in the same cycle.

.. list-table:: Cycles of one solve (clk_sol cycles, step ``k + 1`` unless marked)
   :header-rows: 1

   * - Work
     - Release
     - After growth
   * - count bank of window ``k`` written in clk_sys
     - edge that starts cycle 0
     - same
   * - commit taken, step mode set from ``RUN``
     - edge that ends cycle 0
     - same
   * - overrun check of the previous solve (``C > C_max``, last results missing)
     - cycle 3
     - cycle 6 for the missing results
   * - counts captured (``COUNT_VALID = 4``)
     - edge that ends cycle 3
     - same
   * - switch groups updated, dead-time corrected counts formed
     - edge that ends cycle 4
     - same
   * - topology map read
     - cycle 5
     - same
   * - column ``c`` issued, row operand sampled, fanout to the lanes
     - ``c + 3``, ``c + 4``, ``c + 5`` and ``c + 6`` (a register per group of three lanes, then one per lane)
     - same
   * - input ``i`` fetched
     - ``4 + i``
     - ``6 + i``
   * - input ``i`` readable by the column path, through a bypass of the input store
     - ``10 + i`` (17 for input 7)
     - ``12 + i`` (19)
   * - slot-1 columns at the lanes, solve cycles 0 to ``C - 1``
     - 7 to 34
     - 7 to 36
   * - slot-2 columns at the lanes, solve cycles ``C`` to ``2C - 1``
     - 35 to 62
     - 37 to 66
   * - slot-1 results written, solve cycle ``C - 1 + Lp``
     - edge that ends 48
     - edge that ends 50
   * - sense rows read, comparison bits ready
     - 49 to 60, edge that ends 62
     - 51 to 62, edge that ends 64
   * - phase accumulator advanced
     - edge that ends 74
     - same
   * - slot-2 results written, solve cycle ``2C - 1 + Lp``
     - edge that ends cycle 1 of step ``k + 2``
     - edge that ends cycle 5 of step ``k + 2``
   * - export registered (``OUT_START``)
     - edge that ends cycle 2 of step ``k + 2``
     - edge that ends cycle 6
   * - DAC rows read, channels ``n`` and ``n + 8`` (``OUT_START + n``)
     - 2 to 9 of step ``k + 2``
     - 6 to 13
   * - code bank written (``OUT_BANK``)
     - edge that ends 16 of step ``k + 2`` (226.7 ns)
     - edge that ends 20 (280 ns)
   * - code bank captured in clk_dac (``DAC_CAPTURE``)
     - clk_dac edge that starts 14 (280 ns)
     - clk_dac 16 (320 ns)
   * - frame sync falls (``DAC_SYNC_FALL``)
     - clk_dac 15 (300 ns)
     - clk_dac 17 (340 ns)
   * - frame sync rises, frame end (``DAC_SYNC_RISE``)
     - clk_dac 41 (820 ns)
     - clk_dac 43 (860 ns)
   * - frame sync rises at the pin, after the output cell
     - clk_dac 42 (840 ns)
     - clk_dac 44 (880 ns)

Fixed offsets
~~~~~~~~~~~~~

The offsets are derived from ``C_max``, not from the configured ``C``, so the
codes of every case leave at the same cycle.

.. list-table::
   :header-rows: 1

   * - Offset
     - Derivation
     - Release
     - After growth
   * - ``COUNT_VALID``
     - first clk_sol cycle with the count bank captured, 4 cycles after the bank changed
     - 4
     - 4
   * - ``SOLVE_START``
     - ``COUNT_VALID + 3``: group update, map read, fanout
     - 7
     - 7
   * - input fetch start
     - ``COUNT_VALID`` in the release. After growth the rows and the export of the previous solve are ready only at the end of cycles 5 and 6, so it moves to 6
     - 4
     - 6
   * - ``OUT_START``
     - ``SOLVE_START + 2 C_max + Lp - 75``, the first cycle after the last result
     - 2
     - 6
   * - ``OUT_BANK``
     - ``OUT_START + 14``: 8 channels per pipeline, one cycle for the row value and 6 for scaling
     - 16
     - 20
   * - ``DAC_CAPTURE``
     - first clk_dac edge at least two clk_dac cycles (40 ns) after the code bank is written
     - 14
     - 16
   * - ``DAC_SYNC_FALL``
     - ``DAC_CAPTURE + 1``, the link decides the slot frame in the capture cycle
     - 15
     - 17
   * - ``DAC_SYNC_RISE``
     - ``DAC_SYNC_FALL + 26``, a frame of 26 bit periods
     - 41
     - 43

In the release the code bank is written at 226.7 ns and captured at 280 ns,
53.3 ns or 2.7 clk_dac cycles later. After growth the bank is written at
280 ns, and the capture at clk_dac cycle 16 (320 ns) leaves exactly two
clk_dac cycles. The frame still ends 140 ns before the step does.

Column order
~~~~~~~~~~~~

Column ``c`` of the vector is selected by ``COLUMN[c]``, a row result of the
previous solve or an input of this one. The model compiler places the state
columns that read slot-1 rows first, then those that read slot-2 rows, then
the inputs, in input order. Input ``i`` is readable from cycle ``10 + i``,
and an input column ``c`` is sampled in cycle ``c + 4``, so input ``i`` may
sit in column ``c`` only when ``c >= 6 + i``. The compiler places no input
below column 12 and input ``i`` no lower than column ``12 + i``, which always
holds (14 and ``14 + i`` after growth). It fills the gap with columns that read
row 0 against zero coefficients.

All ``2L`` rows are scheduled. State rows, sense rows and exported rows share
them, so a tile holds at most ``2L`` minus its sense and output rows of
states. A column table lists only the states, so ``C`` does not grow with the
extra rows.

State double buffer
~~~~~~~~~~~~~~~~~~~

Every column of a solve reads the rows of the previous solve, while the slot-1
results of the same solve are already arriving. The release keeps two copies.
Slot-1 results are staged per lane as they arrive, and when a lane writes its
slot-2 result, both of its rows move into the completed set in one cycle.
Columns, exports, inputs and DAC channels read the completed set, so each of
them sees the rows of one solve. The switch-group sense scan reads the staged
slot-1 rows of the solve that has just written them.

The first read of the completed set by the next solve is the row operand of
column 0, sampled at the edge that ends cycle 4. The last result is written at
the edge that ends cycle ``SOLVE_START + 2C - 1 + Lp - 75``, so the margin is
``73 - 2C - Lp`` cycles, which is 3 with 28 columns and below zero after
growth. After
growth the copy therefore cannot stay. The slot-1 results must go straight
into a bank chosen by step parity, which the next solve reads from column 0,
while slot 2 of the same solve still reads the other bank. The first read of a
slot-2 row is then state column ``n1``, and the margin becomes
``74 + n1 - 2C - Lp``, which is 13 with ``n1 = 13``. The compiler must keep
``n1 >= 1`` after growth.

Hazard margins
~~~~~~~~~~~~~~

A margin counts the clk_sol edges from the edge that writes a value to the
first edge that samples it. One is the least that works.

.. list-table::
   :header-rows: 1

   * - Hazard
     - Written
     - Read
     - Release
     - After growth
   * - next solve reads rows, column 0 (copy buffer)
     - cycle 1 (5)
     - cycle 4
     - 3
     - none, so parity banks
   * - next solve reads slot-2 rows, column ``n1`` (parity banks)
     - cycle 1 (5)
     - cycle ``5 + n1``
     - 16
     - 13
   * - input 7 against its earliest column, 19
     - cycle 17 (19)
     - cycle ``12 + 7 + 4 = 23`` at the earliest column of input 7
     - 6
     - 6
   * - input operand a kind 2 reads a row
     - cycle 1 (5)
     - fetch start + 1
     - 4
     - 2
   * - input operand a kind 1 reads the other tile's export
     - cycle 2 (6)
     - fetch start + 1
     - 3
     - 1
   * - sense comparison bits against the group update
     - cycle 62 (64)
     - cycle 4 of the next step
     - 17
     - 15
   * - last result against the end of the step
     - solve cycle ``2C - 1 + Lp``
     - solve cycle 74
     - 5
     - 1
   * - count bank, clk_sys to clk_sol
     - 0 ns
     - 53.3 ns
     - 4 clk_sol cycles
     - same
   * - code bank, clk_sol to clk_dac
     - 226.7 ns (280 ns)
     - 280 ns (320 ns)
     - 2.7 clk_dac cycles
     - 2 clk_dac cycles

Coefficient memory
~~~~~~~~~~~~~~~~~~

Each lane holds 2,048 words of 36 bits in four EBR configured as 512x36. The
address is ``{topology[4:0], slot, column[4:0]}``. A word is the binary32
coefficient with one even-parity bit per byte (``{p3, p2, p1, p0, data}``,
``p_i`` the XOR of byte ``i``), generated on write and checked on every
scheduled read. A parity error sets the tile's parity fault. 32 topologies of
two rows of 28 columns take 1,792 of the 2,048 words (1,920 with 30 columns),
and column 31 of topology 0 holds the initial values. A host read of a
coefficient must not take the lane's read port from a scheduled read.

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
``W * 2^(16 Q - 301)``. A product with a zero, flushed, Inf or NaN operand
gives ``t = 0`` and ``q = 0``, so it adds nothing and never moves ``Q``.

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
31, which also keeps column 31 free for the initial value. It is at least 13,
because input formation ends at solve cycle 12 and a row always reads at
least one input, so two rows of one lane never end less than 13 cycles apart.

Because ``Q'`` depends only on exponents, the RTL computes it ahead of the
mantissa loop, which then holds a registered select, the five-way shift of
``W`` and a 72-bit add.

Widths
~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - Dropped here
   * - coefficient, operand
     - 32, significand 24 with the hidden one
     - subnormal fractions (flushed), Inf and NaN (taken as zero, fault)
   * - product significand ``M``
     - 48
     - nothing, the product is exact
   * - term ``T`` with sign
     - 64
     - nothing, ``M << r`` is below 2^63
   * - window ``W``
     - 72 = 5 growth + 64 term + 3 guard
     - term bits below the window when ``Q > q``, the whole term when ``Q - q >= 5``, window bits when ``Q`` rises
   * - coarse exponent ``Q``, ``q``
     - 5
     - nothing
   * - result
     - 32
     - bits below the rounding point, which form the residual
   * - preload ``W0``
     - 67
     - the low 16 bits when ``|W0| >= 2^66``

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
16 and ``Q0`` is ``Q + 1``. If ``W0 = 0``, ``Q0`` is 0. A row that overflowed
preloads 0 with ``Q0 = 0``.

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
because ``v * 1.0`` needs no rounding in the window. The column is issued in
the cycle of the slot's last column, so the results arrive at the normal
cycles. The preloads are then set by the row modes as in any step, the group
states are set to their initial states, the topology is 0 and the phase
accumulator is cleared. No input is formed. No host data path other than the
coefficient memory is needed to set initial conditions.

Lane ports
~~~~~~~~~~

Cycles are clk_sol cycles counted from the cycle in which a column is at the
lane's inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Timing
   * - ``col_valid``, ``col_first``, ``col_last``, ``col_slot``, ``col_init``
     - in
     - one column per cycle
   * - ``coef_addr``, ``operand``
     - in
     - with the column. The word is read two cycles later and the operand is delayed to meet it
   * - ``mode_slot1``, ``mode_slot2``
     - in
     - sampled with every column. The value sampled with ``col_last`` sets the row's preload
   * - ``result_valid``, ``result_slot``, ``result``
     - out
     - one cycle, 14 cycles after the column with ``col_last``
   * - ``parity_error``
     - out
     - one-cycle pulse 3 cycles after a column whose word fails parity
   * - ``arith_fault``
     - out
     - pulse 3 cycles after a column with an Inf or NaN operand or coefficient, and with ``result_valid`` when the row overflows
   * - ``coef_we``, ``coef_re``, ``coef_host_addr``, ``coef_wdata``
     - in
     - host port, one cycle per access. A write stores the word with its parity
   * - ``coef_rvalid``, ``coef_rdata``
     - out
     - 2 cycles after ``coef_re``

Topology select, input formation and coupling
---------------------------------------------

On-time counts
~~~~~~~~~~~~~~

Input formation uses a dead-time corrected upper count per leg. It is
``n_up`` when the leg's current sense row is not negative and ``n_up + n_off``
when it is negative. The current sense is positive out of the leg, so a
negative current flows into the leg and the upper diode conducts in the dead
time. The current sense of a leg is the current row of the lowest-numbered leg
group on that leg. A leg without a leg group counts as not negative.

Switch groups
~~~~~~~~~~~~~

Each tile has up to four switch groups. Each group keeps its conduction state
(0 blocked, 1 upper conducting, 2 lower conducting) and updates it once per
step, at the edge that ends cycle 4, from its previous state, the gate states
at the window end, its on-time counts and the sense rows of the previous
solve. Let ``i`` be the current sense, ``v_lo`` the low-side voltage sense
(the leg's terminal voltage), ``v_hi`` the high-side voltage sense (terminal
voltage minus the DC-link voltage), and ``I_th``, ``V_th`` the group's
thresholds.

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
otherwise. A previous state of 2 or 3 counts as conducting. Comparisons are
exact binary32 comparisons, so +0.0 and -0.0 are equal, a zero never passes a
threshold and a NaN passes none. An unused group (kind 0) stays blocked.

The sense rows are read from the slot-1 results of the previous solve, one
row per cycle after they are written, so every sense row must be a slot-1 row
(0 to ``L - 1``). A sense row of ``L`` or above reads as +0.0.

Topology map
~~~~~~~~~~~~

The topology of a normal step is ``MAP[key]``, where ``key[2g+1:2g]`` is the
new state of group ``g``. The map has 256 entries of 5 bits and is read in
cycle 5, and the topology reaches the coefficient address of every lane with
column 0. The initial step uses topology 0. The map is block RAM and keeps its
contents through a solver reset.

Input formation
~~~~~~~~~~~~~~~

Each input is one binary32 product ``u_i = a_i * b_i`` formed by a pipelined
multiplier per tile, one input per cycle, during normal steps only.

.. list-table::
   :header-rows: 1

   * - Operand
     - Kind
     - Value
   * - a
     - 0
     - live value ``LIVE[a index]``, +0.0 for an index of 16 or more
   * - a
     - 1
     - the other tile's export of its previous solve
   * - a
     - 2
     - row ``a index`` of this tile's previous solve, +0.0 for a row of 24 or more
   * - a
     - 3
     - +0.0
   * - b
     - 0
     - 1.0
   * - b
     - 1
     - corrected count of leg ``b index``
   * - b
     - 2
     - corrected count of leg ``b index`` minus that of leg ``b second index``
   * - b
     - 3
     - sine table at the tile phase plus offset ``b index``, +0.0 for an index of 4 or more
   * - b
     - 4
     - live value ``LIVE[b index]``
   * - b
     - 5 to 7
     - +0.0

A count of a leg of 12 or more is zero. Counts and their differences are
integers and convert to binary32 exactly, with +0.0 for zero. The 1/125 scale
of the counts is folded into the B columns by the model compiler.

The product uses the operand rules of the lane. A zero, flushed, Inf or NaN
operand gives a zero with the sign ``s_a xor s_b``, and an Inf or NaN operand
also sets the tile's arithmetic fault. Otherwise the exact product is rounded
once to nearest even with an unbounded exponent. A rounded exponent of 0 or
less gives a zero with the product's sign, and one of 255 or more gives Inf
with the product's sign and sets the arithmetic fault.

The sine table has 1,024 entries. Entries 0 to 256 are
``sin(2 pi k / 1024)`` rounded to binary32, entries 257 to 512 repeat entry
``512 - k``, and entries 513 to 1023 are entry ``k - 512`` negated, so the
table is exactly odd and entry 512 is +0.0. The tile phase is a 32-bit
accumulator. The initial step clears it, the first normal step uses phase 0,
and every normal step adds the live ``PHASE_STEP`` at the edge that ends its
cycle 74. A sine operand with offset ``b index`` reads entry
``(phase + offset)[31:22]``, where the offsets are 0, 0x55555555, 0xAAAAAAAB
and 0x40000000.

A live load (a row result times a live conductance) uses the row of the
previous step, so it enters one step late. The discrete system that the double
reference runs contains the same delay. It stays stable while the product of
conductance, step and inverse capacitance is small against 1.

Coupling
~~~~~~~~

Each tile exports the result of row ``EXPORT`` of its latest solve. The export
register is loaded at the edge that ends ``OUT_START`` and only when a solve
has completed since the last load, so a halted tile keeps exporting its last
value. The other tile reads it as operand a kind 1 in its next solve. Both
tiles run the same schedule, so each sees the other's row of step ``k`` in
step ``k + 1``.

Live values, RUN and the commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Live values are written to shadow registers: ``LIVE[0]`` to ``LIVE[15]``,
``PHASE_STEP`` and ``RUN`` of each tile, and ``ENCODER_STEP`` of the output
unit. A write of ``CONTROL`` bit 4 (a commit) crosses into clk_sol, and at
the first step boundary after it arrives every shadow of both tiles and the
output unit is copied to its live register. A commit that reaches clk_sol in
cycle 74 is taken at that boundary, otherwise at the next. The commit is high
in cycle 0, and the copies are made at the edge that ends it. They take every
shadow written before cycle 0, even one written after the commit request, so
a set always takes effect in one step however its words were spread over
requests. A shadow written in cycle 0 itself waits for the next commit. Two
commits that arrive in one step are one commit.

``RUN`` is committed like a live value, so both tiles start, and halt, in the
same step when one commit carries both ``RUN`` writes. The step mode is set at
the edge that ends cycle 0 from the committed value:

* when the committed ``RUN`` changes from 0 to 1, this step is the initial
  step and the next one is the first normal step;
* when it stays 1, this step is a normal step;
* when it changes from 1 to 0, the tile is halted from this step on. The solve
  that started in the previous step still delivers its results in cycle 1;
* a ``RUN`` write without a commit has no effect on the tile, and of several
  writes before one commit only the last counts.

A halted tile keeps its rows, which the DAC channels and the other tile still
read, and forms no inputs. To restart a running tile the host commits
``RUN = 0``, waits for that boundary, and commits ``RUN = 1``.

Output stage
------------

DAC scaling
~~~~~~~~~~~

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

An Inf or NaN in ``x`` or ``g`` sends the channel's safe code and sets the
output arithmetic fault. A source row of 24 or more reads as +0.0. Two
pipelines serve channels 0 to 7 and 8 to 15, one channel per cycle each, from
``OUT_START`` on, with 6 cycles of scaling after the row value.

Code bank and links
~~~~~~~~~~~~~~~~~~~

At the edge that ends ``OUT_BANK`` the 16 codes and the 16 safe codes go into
a bank in clk_sol. While the trip is asserted, the scaling puts the safe codes
into the code half of the bank too, so that a frame which starts just after
the trip clears still carries safe codes.

Each group of four channels has one link in clk_dac with its own clock and
frame sync, and each channel its own data line. The frame is given in the
interface document. A link captures its part of the bank at the clk_dac edge
that starts ``DAC_CAPTURE`` and sends one slot frame per step, with the frame
sync low from ``DAC_SYNC_FALL`` to ``DAC_SYNC_RISE``. The trip reaches clk_dac
on its own two-flop synchronizer, apart from the bank, with these rules:

* while the synchronized trip is asserted, every frame carries the safe codes;
* a normal frame in flight when the trip arrives is aborted by raising the
  frame sync for one bit period, and a safe frame follows at once;
* a trip that arrives between frames starts a safe frame at once instead of
  waiting for the slot, and no further frame leaves off the slot until the
  trip clears;
* a slot whose capture cycle falls inside an off-slot safe frame skips the
  capture and sends no second frame.

The bank and the links are reset only with the timebase, and while that reset
is held the links send safe frames in their slots.

Encoder emulation
~~~~~~~~~~~~~~~~~

The encoder is not built in the RTL, which holds ``enc_a``, ``enc_b`` and
``enc_z`` low and answers its registers with an error. The model defines it.
The encoder keeps a 32-bit shaft angle in which a full turn is 2^32. The
lines of a step follow from the angle of that step. With
``count = (angle * 4 * ENCODER_LINES) >> 32``, A is high when ``count mod 4``
is 1 or 2, B when it is 2 or 3, and Z while ``count`` is 0, so A leads B for a
rising angle. With ``ENCODER_LINES = 0`` all three lines are low. After every
step the angle advances by the live ``ENCODER_STEP``. The lines change once a
step, so a step of more than one count (``ENCODER_STEP * 4 * lines >= 2^32``)
skips quadrature states. With 1,024 lines one count per step is
14,648 rpm. The angle and both registers survive a solver reset, and only
power-on returns them to their reset values.

Capture
-------

Capture is not built. The planned rules are these. Every step the 16 DAC codes
of the step, 16 bits each, are written to a ring in the 256 Mb SDRAM, which is
32 bytes per step or 32 MB/s. One second is 1,000,000 steps or 32,000,000
bytes of the 33,554,432 in the device, and the ring holds exactly that, as
31,250 readout packets of 1,024 bytes. Step ``n`` after capture is armed is
written at byte ``32 (n mod 1,000,000)``. The host arms the ring, and a
trigger (a host write, or the trip asserting) stops it after a programmed
number of further steps, so that the ring holds the history on both sides of
the trigger. The capture registers give the number of steps written and the
trigger step.

The host reads the ring in requests of at most 256 KB. At 32 MB/s one request
streams for 8.2 ms, less than the 10 ms host watchdog, and the bridge serves
register requests between its packets.

In each microsecond the SDRAM controller has 100 clk_mem cycles. One capture
burst of 16 words, with its row opened and closed, takes at most 23 of them,
and one readout burst of 16 words at most 24, because of the read latency. A
refresh of about 7 cycles every 7.8 µs (8,192 rows in 64 ms) costs under one
cycle per microsecond. Capture and full-rate readout together therefore keep
the SDRAM at most 48 % busy.

Gate-to-frame latency
---------------------

A gate edge must reach the end of its DAC frame within 3 µs, and the same in
every step. The worst edge arrives just after the last sample of window
``k - 1`` was taken, 24 ns before step ``k`` starts, so it is first sampled
8 ns later as the first sample of window ``k``. Every later stage is fixed to
the timebase, and the solve stage is sized by ``C_max``, so the sum is the
same in every step and after every domain reset.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release (ns)
     - After growth (ns)
   * - edge to the first sample of window ``k``
     - 8
     - 8
   * - input register and synchronizer, to the start of step ``k``
     - 16
     - 16
   * - window, 125 samples, to the count bank
     - 1,000
     - 1,000
   * - count bank captured in clk_sol (``COUNT_VALID``)
     - 53.3
     - 53.3
   * - group update, map read and fanout, to ``SOLVE_START``
     - 40
     - 40
   * - solve, ``2 C_max + Lp`` cycles (70, 74)
     - 933.3
     - 986.7
   * - scaling, ``OUT_START`` to the end of ``OUT_BANK`` (15 cycles)
     - 200
     - 200
   * - hand-off to clk_dac, bank to ``DAC_CAPTURE``
     - 53.3
     - 40
   * - lead-in and frame, capture to frame sync rising (27 bit periods)
     - 540
     - 540
   * - output cell (ODDRX1F) register of data, sync and clock
     - 20
     - 20
   * - total
     - 2,864
     - 2,904
   * - margin to 3 µs
     - 136
     - 96

From the window's first sample to the frame end at the pins is 2,856 ns in the
release (2,896 ns after growth). The top-level testbench measures 2,856 ns on
every step of every case (``latency`` check, run recorded in
``runs/tb_short/README.md``). An edge later in the window has a shorter latency, by
8 ns per sample. The measured figure comes from the top-level testbench run,
whose ``latency`` check reports the frame end after the window's first sample
and after the first gate edge of each window, for every step.

Safety
------

A fault latches its bit in ``FAULT`` in clk_sol, and the trip register rises
at the same edge as the latch and drives ``trip_n``. The table counts the trip
from the event. From the trip the safe frame ends at most 620 ns later: up to
60 ns through the clk_dac synchronizer and the link state, 20 ns to raise the
frame sync of an aborted frame, one bit period of abort, and 520 ns of safe
frame. Every fault therefore has its safe frame out within one step.

.. list-table::
   :header-rows: 1

   * - Fault
     - ``FAULT`` bits
     - Detection
     - Trip after the event
     - Safe frame ends by
   * - step overrun
     - 0, 1
     - in cycle 3 of a normal step, the previous step had ``C > C_max`` or its last results are still missing
     - 26.7 ns after the check
     - 647 ns
   * - parity
     - 2, 3
     - a scheduled coefficient read with a byte of wrong parity
     - 66.7 ns after the column reached the lane
     - 687 ns
   * - arithmetic, lane operand
     - 4, 5
     - Inf or NaN coefficient or operand in a scheduled column
     - 66.7 ns after the column
     - 687 ns
   * - arithmetic, row overflow
     - 4, 5
     - rounded row above the binary32 range
     - 26.7 ns after the result
     - 647 ns
   * - arithmetic, input product
     - 4, 5
     - Inf or NaN input operand, or product above the range
     - 26.7 ns after the product
     - 647 ns
   * - output arithmetic
     - 9
     - Inf or NaN row value or gain at a DAC channel
     - 26.7 ns after the channel's code
     - 647 ns
   * - PHY clock lost
     - 6
     - no toggle of RXC divided by 16 for 16 clk_sys cycles (128 ns)
     - at most 192 ns after the last RXC edge
     - 812 ns
   * - host silent
     - 7
     - 1,250,000 clk_sys cycles (10 ms) without a well-formed request, while the watchdog is enabled and the trip is clear
     - at most 40 ns after the 10 ms
     - 10 ms + 660 ns
   * - solver reset
     - 8
     - ``CONTROL`` bit 1, power-on or PLL0 lock loss
     - asynchronous, with the reset
     - 628 ns after the ``CONTROL`` write

After growth the previous solve ends in cycle 5, so the check for its missing
results moves to cycle 6 and the overrun trip comes three cycles later.

Lost PHY clock
~~~~~~~~~~~~~~

RXC is divided by 16 in clk_rx, so each level of the divided clock lasts
64 ns, and the level crosses into clk_sys on a three-flop chain. A counter
restarts at every toggle and declares the clock lost after 16 clk_sys cycles
without one. A toggle is seen every 8 cycles, give or take one for the
synchronizer, so RXC can drift by 100 ppm with 7 cycles to spare. The worst
case has the last RXC edge itself toggle the divided level, because the count
then starts as late as it can.

.. list-table::
   :header-rows: 1

   * - Stage
     - ns
   * - last RXC edge to the toggle seen at the third clk_sys flop
     - 24
   * - missing-toggle count, 16 clk_sys cycles
     - 128
   * - two clk_sol synchronizer flops and the fault latch, trip pin asserted
     - 40
   * - two clk_dac synchronizer flops and the link state
     - 60
   * - frame sync raised to abort the frame in flight
     - 20
   * - abort bit period, frame sync falls for the safe frame
     - 20
   * - safe frame, 26 bit periods
     - 520
   * - total, safe frame ended
     - 812

The trip pin is asserted at most 192 ns after the last RXC edge. A first
synchronizer flop that resolves late adds one clk_sys cycle, which gives
820 ns. The plan held 870 ns for this path, with a whole 64 ns level in hand
for a toggle in progress, which the counter does not need because it counts
from the last toggle it saw. The link runs at gigabit speed only.

Clearing
~~~~~~~~

A write of ``CONTROL`` bit 0 clears every ``FAULT`` bit whose cause has gone
and releases the trip when no bit is left. Tile and output faults are
single-cycle events, and PHY clock lost and host silent are levels that keep
their bits set while present. A fault raised in the cycle of the clear stays
latched. The host watchdog counts only while it is enabled and the trip is
clear, so a host that clears the trip gets a whole 10 ms again. After
power-on bit 8 is set and the PHY is held in reset for 10 ms, so the board
starts tripped and the host clears the trip once the link is up.

Resets
------

Power-on and PLL0 lock loss reset every domain on PLL0 and clk_rx, and PLL1
lock loss resets clk_mem. The host can reset the solver, capture and network
domains alone through ``CONTROL``, which holds the domain in reset for 16
clk_sys cycles and releases it through the domain's own synchronizer. Every
reset asserts asynchronously and releases on its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Held in reset
     - Kept
     - Seen from the other domains
   * - power-on, PLL0 lock loss
     - every clk_sys, clk_sol, clk_dac and clk_rx register, the timebase
     - coefficient and map memories (after lock loss)
     - trip asserted, ``FAULT`` reads 0x100, the timebase aligns again after lock
   * - PLL1 lock loss
     - clk_mem
     - everything else
     - capture accesses end with error
   * - solver (``CONTROL`` bit 1)
     - both tiles (registers, tables, rows, preloads, group states, phase, live values, ``RUN``), the fault latch, the clk_sol ends of the register, commit and clear crossings
     - timebase, count capture, coefficient and map memories, the output region registers, code bank and DAC links
     - trip asserted at once, ``FAULT`` reads 0x100 until the level causes latch again, accesses to regions 1 to 3 end with error, safe frames on every link, tiles halted after the release
   * - capture (``CONTROL`` bit 2)
     - clk_mem
     - everything else
     - none, capture is not built
   * - network (``CONTROL`` bit 3)
     - clk_rx receive path, receive FIFO, load-frame receiver or bridge
     - system registers, host watchdog, tiles and links
     - frames in flight are lost, the bridge epoch advances, an access already in the register crossing completes in clk_sol and its response is dropped, no trip

The PHY clock monitor is not part of the network domain. Its RXC divider is
reset only at power-on and lock loss, so a network reset alone never latches
PHY clock lost.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port
     - While the far side is in reset
   * - register crossing, clk_sys to clk_sol
     - every access ends with error in the next cycle, until the clk_sys side has seen the clk_sol side leave reset, which takes up to about 70 ns after the release
   * - commit and clear-trip crossings
     - a ``CONTROL`` write with bit 0 or bit 4 set ends with error and has no effect
   * - receive FIFO, clk_rx to clk_sys
     - the write side refuses bytes until it has seen the read side leave reset. Both pointers are reset by either side's reset, so no stale word is replayed
   * - capture and readout FIFOs (planned)
     - the same rule as the receive FIFO
   * - count bank and code bank
     - not gated. A tile in reset is halted, and the links send safe codes

Each crossing is reset by either of its two domains' resets, and each side
stays held until it has seen the other side's release, so a toggle left over
from before a reset is never taken as a new request.

Floorplan
---------

Each lane's four multipliers and four coefficient RAMs are locked to
neighbouring sites, the multipliers in one multiplier row (Y = 10, 34 or 58)
and the RAMs in the RAM row below it (Y = 22, 46 or 70), eight lanes to a row
from left to right. Tile 0 takes the upper row and the left half of the
middle one, tile 1 the right half of the middle row and the lower row.
``flow/floorplan.py`` applies this before placement. The lane logic is not
constrained, because the placer keeps it next to its blocks. Without the
floorplan the placer spread one lane's multipliers over the whole die width
and the design did not route (``runs/pnr``).

The I/O floorplan is the pinout of ``doc/pinout.rst``: the network on the
left, the SDRAM on the right, and the gates, DAC links, encoder and trip along
the bottom. PLL0 sits at its lower-left site, next to the oscillator pin.

Figures that disagree
---------------------

The board fixes the gate inputs and DAC links along the bottom, but the
device's bottom edge has only 14 general-purpose pins (bank 4), and bank 8
serves configuration. The bottom group needs 52 pins (24 gate inputs, 16 DAC
data lines, 4 DAC clocks, 4 frame syncs, encoder A, B and Z, and trip). We
keep the device's count, the external figure. The group takes bank 4 and ball
rows P to W of banks 6 and 3, the balls nearest the bottom edge, which hold 31
balls in each bank. That is 14 + 31 + 31 = 76 balls, of which one (W2)
carries the oscillator, so 75 serve the group's 52 signals.

The customer's table gives 1,300 LUTs per lane, 31,200 for 24 lanes and
44,500 for the image. The plan counted 1,570 per lane. The built lane takes
2,048 LUT4 out of context, counting each of its 194 CCU2C carry cells as two,
so 24 lanes take 49,152, more than the customer's figure for the whole image.
We keep the customer's figures as the target. The lanes miss it by 748 LUTs
each (17,952 in all), and the known-issues list carries it. With the other
units at the customer's 13,300 the image needs about 62,452 of the device's
83,640 LUT4 (75 %), so it still fits.
