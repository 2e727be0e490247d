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
headed "after growth", it gives the configuration of 13 lanes per tile, which
is the image of releases 2.0 and 2.1 and the only one the RTL builds (section Grown
configuration). The release column gives the 12-lane image of release 1.0.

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
   * - 
     - lane pairs and lone lanes per tile
     - 6 and 0
     - 6 and 1

A step is 125 cycles of clk_sys, 75 of clk_sol and 50 of clk_dac. The
capture ring holds 1,000,000 steps of 32 bytes in the 256 Mb SDRAM, and the
bridge's readout packets carry 1,024 of its bytes each. The area of a lane
and of a tile is given in section Area.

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
read and the column passes a fanout register, one per group of up to four lanes,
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
   * - commit taken, step mode set from ``RUN``, staged slot-1 rows copied to the completed set
     - edge that ends cycle 0
     - same
   * - ``COLUMNS`` latched for this solve, overrun check ``C > C_max``
     - cycle 2
     - same
   * - overrun check of the previous solve, last results missing (``OUT_START + 1``)
     - cycle 3
     - cycle 7
   * - counts captured (``COUNT_VALID = 4``)
     - edge that ends cycle 3
     - same
   * - switch groups updated, dead-time corrected counts formed
     - edge that ends cycle 4
     - same
   * - topology map read
     - cycle 5
     - same
   * - column ``c`` issued, row operand sampled, input operand read, fanout to the lanes
     - ``c + 3``, ``c + 4``, ``c + 5`` and ``c + 6`` (a register per group of up to four lanes, then one per lane)
     - same
   * - input ``i`` fetched
     - ``4 + i``
     - ``6 + i``
   * - input ``i`` readable by the column path, through a bypass of the input store
     - ``12 + i`` (19 for input 7)
     - ``14 + i`` (21)
   * - slot-1 columns at the lanes, solve cycles 0 to ``C - 1``
     - 7 to 34
     - 7 to 36
   * - slot-2 columns at the lanes, solve cycles ``C`` to ``2C - 1``
     - 35 to 62
     - 37 to 66
   * - slot-1 results staged, solve cycle ``C - 1 + Lp``
     - edge that ends 48
     - edge that ends 50
   * - sense rows read, comparison bits ready
     - 49 to 60, edge that ends 63
     - 51 to 62, edge that ends 65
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
     - edge that ends 17 of step ``k + 2`` (240 ns)
     - edge that ends 21 (293.3 ns)
   * - code bank captured in clk_dac (``DAC_CAPTURE``)
     - clk_dac edge that starts 14 (280 ns)
     - clk_dac 17 (340 ns)
   * - frame sync falls (``DAC_SYNC_FALL``)
     - clk_dac 15 (300 ns)
     - clk_dac 18 (360 ns)
   * - frame sync rises, frame end (``DAC_SYNC_RISE``)
     - clk_dac 41 (820 ns)
     - clk_dac 44 (880 ns)
   * - frame sync rises at the pin, after the output cell
     - clk_dac 42 (840 ns)
     - clk_dac 45 (900 ns)

Fixed offsets
~~~~~~~~~~~~~

The offsets are derived from ``C_max``, not from the configured ``C``, so the
codes of every case leave at the same cycle. ``lunette_pkg`` derives all of
them from ``LANES`` and ``C_MAX``.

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
   * - ``OUT_START``
     - ``SOLVE_START + 2 C_max + Lp - 75``, the first cycle after the last result
     - 2
     - 6
   * - ``INPUT_FETCH``
     - ``max(COUNT_VALID, OUT_START)``, because the input rows and the other tile's export of the previous solve are ready only after ``OUT_START``
     - 4
     - 6
   * - ``OUT_BANK``
     - ``OUT_START + 15``: 8 channels per pipeline, two cycles for the row value (read per lane pair, then across pairs) and 6 for scaling
     - 17
     - 21
   * - ``DAC_CAPTURE``
     - first clk_dac edge at least two clk_dac cycles (40 ns) after the code bank is written
     - 14
     - 17
   * - ``DAC_SYNC_FALL``
     - ``DAC_CAPTURE + 1``, the link decides the slot frame in the capture cycle
     - 15
     - 18
   * - ``DAC_SYNC_RISE``
     - ``DAC_SYNC_FALL + 26``, a frame of 26 bit periods
     - 41
     - 44

In the release the code bank is written at 240 ns and captured at 280 ns,
exactly two clk_dac cycles later. After growth the bank is written at
293.3 ns and captured at clk_dac cycle 17 (340 ns), 46.7 ns later. The frame
then ends 120 ns before the step does.

Column order
~~~~~~~~~~~~

Column ``c`` of the vector is selected by ``COLUMN[c]``, a row result of the
previous solve or an input of this one. The model compiler places the state
columns that read slot-1 rows first, then those that read slot-2 rows, then
the inputs, in input order. Input ``i`` is fetched in cycle
``INPUT_FETCH + i`` and is in the multiplier's result register in cycle
``INPUT_FETCH + 8 + i``. The column path selects the input of column ``c`` in
cycle ``c + 5`` and samples it at the edge that ends that cycle, so input
``i`` may sit in column ``c`` only when ``c >= INPUT_FETCH + 3 + i``
(``7 + i`` in the release, ``9 + i`` after growth). The compiler places no
input below column 12 and input ``i`` no lower than column ``12 + i``, which
leaves a margin of ``10 - INPUT_FETCH`` edges, 6 in the release and 4 after
growth. It fills the gap with columns that read row 0 against zero
coefficients. A circuit description can ask for more of these padding columns
(``columns``, one count or null per tile), so that a small circuit runs the
full 30-column step, as the 32-topology case does. A count below what the
layout needs stops the compiler with ``N columns asked, the layout needs M``.

All ``2L`` rows are scheduled. State rows, sense rows and exported rows share
them, so a tile holds at most ``2L`` minus its sense and output rows of
states. A column table lists only the states, so ``C`` does not grow with the
extra rows.

State double buffer
~~~~~~~~~~~~~~~~~~~

Every column of a solve reads the rows of the previous solve, while the slot-1
results of the same solve are already arriving. Slot-1 results are therefore
staged per lane as they arrive, and at every step boundary (the edge that
ends cycle 0) the staged rows are copied into the completed set. Only the
column broadcast reads the completed set. Every other reader (export, input
rows, sense rows, DAC channels) reads the staged slot-1 rows and the slot-2
rows directly.

The copy sits between the last column of one solve, sampled at the edge that
ends cycle ``2C + 3`` (59, or 63 after growth), and column 0 of the next,
sampled at the edge that ends cycle 4. An earlier version took the copy when
a lane wrote its slot-2 result. After growth that result comes at the edge
that ends cycle 5, one edge after column 0 has sampled, so the copy had to
move to the boundary.

Slot-2 rows have no copy. Column ``c`` samples its row at the edge that ends
cycle ``c + 4``, the first column that reads a slot-2 row is state column
``n1``, and the last slot-2 result is written at the edge that ends cycle
``2C + Lp - 69`` (1, and 5 after growth). The margin is
``73 + n1 - 2C - Lp`` edges, which is ``n1 + 3`` in the release and
``n1 - 1`` after growth. With every slot-1 row a state (``n1 = L``) it is 15
in the release and 12 after growth. The compiler must keep ``n1 >= 2`` after
growth. The plan wrote this margin as ``75 + L - 2C - Lp`` (17 and 14),
counting from the cycle of the read rather than from the sampling edge.

Hazard margins
~~~~~~~~~~~~~~

A margin counts the clk_sol edges from the edge that writes a value to the
first edge that samples it. One is the least that works.

.. list-table::
   :header-rows: 1

   * - Hazard
     - Written
     - Sampled
     - Release
     - After growth
   * - next solve reads slot-2 rows, first at state column ``n1``
     - edge that ends 1 (5)
     - edge that ends ``4 + n1``
     - ``n1 + 3``, 15 with ``n1 = 12``
     - ``n1 - 1``, 12 with ``n1 = 13``
   * - last column of the solve before, sampled ahead of the copy at the boundary
     - copy at the edge that ends 0
     - last sample at the edge that ends 59 (63)
     - 16
     - 12
   * - completed slot-1 rows against column 0 of the next solve
     - edge that ends 0
     - edge that ends 4
     - 4
     - 4
   * - input 7 against its earliest column, 19
     - edge that ends 18 (20)
     - edge that ends 24
     - 6
     - 4
   * - input operand a kind 2 reads a slot-2 row
     - edge that ends 1 (5)
     - edge that ends ``INPUT_FETCH + 1``
     - 4
     - 2
   * - input operand a kind 1 reads the other tile's export
     - edge that ends 2 (6)
     - edge that ends ``INPUT_FETCH + 1``
     - 3
     - 1
   * - sense comparison bits against the group update
     - edge that ends 63 (65)
     - edge that ends 4 of the next step
     - 16
     - 14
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
     - 240 ns (293.3 ns)
     - 280 ns (340 ns)
     - 2 clk_dac cycles
     - 2.3 clk_dac cycles

Two margins of one edge are fixed by the hardware, and no image can break
them while ``C <= 30``. The last slot-2 result of a 30-column solve is
written at the edge that ends cycle 5 of the next step, and every reader of
that step samples it at the edge that ends cycle 6 or later: the export and
the first two DAC channels at the edge that ends cycle 6, an input whose
operand a is a row (kind 2) at the edge that ends cycle 7. The other tile's
export is registered at the edge that ends cycle 6, and input 0 samples it
(operand a kind 1) at the edge that ends cycle 7. Every lane writes its
results at ``Lp = 14``, the lone lane as well as a pair, and every reader's
cycle is derived from ``C_max``, so the choice of export row, DAC rows and
input rows moves none of these edges. A smaller ``C`` writes the results
earlier. Only a solve of more than 30 columns writes them late, which the
compiler refuses (rule C2 below) and the tile flags as an overrun.

Compiler rules
~~~~~~~~~~~~~~

The model compiler checks every tile of a description against the rules
below before it writes any file. A tile that breaks one stops the compile
with a ``LayoutError`` whose message starts with ``tile T:`` (``T`` the tile
index) and ends with the text in the last column and the rule in
parentheses, with the numbers and the row name of the case (for example
``tile 1: 31 columns, at most 30 (rule C2)``). The compiler then exits with
status 1 and writes no image and no case file for that description.

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Error text
   * - R1
     - every state, sense and output row has a row of its own, 26 in all
     - ``N rows, at most 26``
   * - R2
     - sense rows and the states that a switch group reads are slot-1 rows
       (0 to 12)
     - ``N rows must be in slot 1``
   * - R3
     - a switch group word names no row of 13 or above
     - ``sense row NAME is row R, not in slot 1``
   * - C1
     - at most 8 inputs, 16 live values, 4 switch groups and 32 topologies
     - ``more than 8 inputs``, ``more than 16 live values``,
       ``N switch groups, at most 4``, ``N topologies, at most 32``
   * - C2
     - ``C``, the states, the padding and the inputs, is at most 30
     - ``N columns, at most 30``
   * - C3
     - a column that reads a slot-2 row (13 to 25) is column 2 or above,
       which keeps the margin ``n1 - 1`` at one edge or more
     - ``column K reads slot-2 row R before it is written``
   * - C4
     - input ``i`` is in column ``12 + i`` or above
     - ``input I in column K, below column M`` (``M = 12 + I``)
   * - C5
     - the exported row is a row of the tile
     - ``export NAME is not a row``

The compiler places the states in row order, slot-1 rows first, and pads the
columns up to 12 before the inputs, so C4 holds by construction and ``C`` is
never below 13. C3 can only fail when slot 1 holds fewer than two states,
for example a tile with 12 sense rows and one current read by a group,
whose other states then go to slot 2. The tile itself refuses a group word
of R3, a ``COLUMNS`` above 31 and ``RUN`` with fewer than 13 columns, and
flags ``COLUMNS`` of 31 as an overrun. The other rules are the compiler's
own.

Coefficient rounding
~~~~~~~~~~~~~~~~~~~~

The model compiler discretizes every topology in double precision and then
rounds the coefficients to binary32. By default the state part of each row
(the ``A - I`` coefficients in the state columns) is rounded so that the row
keeps its sum. We start from every coefficient rounded to nearest and move
one coefficient by one binary32 step at a time, each time taking the move
that brings the row sum closest to the exact sum, until no move brings it
closer. Sums are formed in double precision. A coefficient moves at most two
steps from its nearest value and never changes sign or becomes zero, and a
zero coefficient stays zero. Input coefficients, thresholds, live values and
initial values are rounded to nearest.

Keeping the sums matters for stiff networks. In the ladder case (eight 1 mF
capacitors on 2 mΩ links) the state rows hold coefficients of up to 0.53,
while the slowest mode decays by only 1.4e-7 per step. Rounding each
coefficient to nearest moves a row sum by up to 4.6e-8, and the slowest
eigenvalue of the stored matrix comes out 7 % off. With the sums kept it is
0.2 % off. The sum matters there because the states of a ladder row share
one large value (node voltages near 700 V), which multiplies the error of the
sum.

Where the states of a row swing about zero, as the cable currents of a
three-phase drive do, keeping the sum gains nothing and the moved
coefficients can add error. The worst error of the 22-state drive case
(``lcl_drive``) grows 7 times with the sums kept, though it stays within the
bar. A circuit can therefore ask for each coefficient rounded to nearest with
``"keep_row_sums": false`` among its parameters. The parameter takes only
``true`` or ``false``, and any other value stops the compiler with
``NAME: keep_row_sums must be true or false``. A circuit with
``reference_rounded`` set gets a reference that runs on the coefficients
exactly as stored, whichever rounding it uses.

Lane pairs
~~~~~~~~~~

The lanes of a tile are built in pairs (``lane_pair``) that share one row end,
the normalize, round, residual and preload logic that turns a window into a
result. A lane uses its row end only twice a step, and it was about half of
the lane. Both lanes of a pair run the same columns, so their rows end in the
same cycle. The first lane's window enters the row end at once and the
second lane's window one cycle later, from a register that holds it until
that lane's next row ends. The row end keeps a result register and a preload
store for each lane, and holds the first lane's result one extra cycle. To
pay for the stagger, the two partial-product adds of the multiplier share one
stage, so both lanes still deliver at ``Lp = 14`` and no offset above moves.
A tile of 12 lanes holds six pairs. After growth it holds six pairs and one
lone lane, which keeps a row end of its own and holds its result one extra
cycle to stay at 14.

The rows of a lane must end at least two cycles apart. Normal rows are ``C``
columns long, and the initial step ends one row per slot, ``C`` cycles
apart, so any ``C`` of 2 or more is safe. ``COLUMNS`` is 0 after every solver
reset, and a tile started in that state would run rows of one column. The
second lane's slot-1 result and the first lane's slot-2 result would then
meet in the row end, and a result would be lost in every step. A ``RUN``
write of 1 is therefore refused while ``COLUMNS`` is below 13, and since a
``COLUMNS`` write outside 13 to 31 is refused too, a running tile always has
rows at least 13 cycles long.

Coefficient memory
~~~~~~~~~~~~~~~~~~

Each lane holds 2,048 words of 36 bits in four EBR configured as 2048x9, each
holding one byte of every word with its parity bit, so a word needs no block
select. The address is ``{topology[4:0], slot, column[4:0]}``. A word is the
binary32 coefficient with one even-parity bit per byte
(``{p3, p2, p1, p0, data}``, ``p_i`` the XOR of byte ``i``), generated on
write and checked on every scheduled read. The tile registers generate the
four parity bits and register them with the write data. Generated in the
lanes, the parity trees of a tile's 12 lanes were merged into one by
synthesis, and one seed placed that tree by a lane at one end of the band
and missed clk_sol on its path to the far end (``runs/pnr``). The all-zero contents after
configuration have good parity. A parity error sets the tile's parity fault.
32 topologies of two rows of 28 columns take 1,792 of the 2,048 words (1,920
with 30 columns), and column 31 of topology 0 holds the initial values. A
host read of a coefficient is refused while the tile could run, so it never
takes the lane's read port from a scheduled read. The lane answers two
cycles after the read, and the tile registers take its word into a register
before the response, because the lanes lie along the whole band.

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
   * - ``coef_we``, ``coef_re``, ``coef_host_addr``, ``coef_wdata``, ``coef_wparity``
     - in
     - host port, one cycle per access. A write stores the word with the parity bits given with it
   * - ``coef_rvalid``, ``coef_rdata``
     - out
     - 2 cycles after ``coef_re``

Topology select, input formation and coupling
---------------------------------------------

On-time counts
~~~~~~~~~~~~~~

Input formation uses a dead-time corrected upper count per leg. It is
``n_up`` when the leg's current sense row is not negative and ``n_up + n_off``
when it is negative. Negative means below zero in a binary32 comparison, so
-0.0 and NaN count as not negative. The current sense is positive out of the leg, so a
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
otherwise. For a leg and a diode alike, every previous state other than 0
counts as conducting. Comparisons are
exact binary32 comparisons, so +0.0 and -0.0 are equal, a zero never passes a
threshold and a NaN passes none. An unused group (kind 0 or 3) stays blocked.

The sense rows are read from the slot-1 results of the previous solve, one
row per cycle after they are staged, so every sense row must be a slot-1 row
(0 to ``L - 1``). The tile refuses a ``GROUP[g].CONFIG`` write that names a
current, low-side or high-side row of ``L`` or above, and the register keeps
its old value. The model refuses the same write, and the model compiler stops
with an error on a circuit whose sense rows do not all fit in slot 1.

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
     - row ``a index`` of this tile's previous solve, +0.0 for a row of 26 or more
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

The multiplier has five register stages, and the operands pass one more
register between their selection and the multiplier, because the sine
table's block RAM output and the count conversion had the slowest path of the
tile. The rounding decision, the carry of the rounding increment and the
exponent range checks are registered first, and the last stage only adds the
increment to the fraction and packs the result. The carry is known before the
add, because it occurs only for an all-ones fraction. An input is therefore
ready 8 cycles after its fetch (section Column order).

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
output unit is copied to its live register. Shadow writes are posted into
clk_sol (section Posted writes), and the ``CONTROL`` write waits until every
posted write ahead of it has run, so a commit always finds the shadows that
the host wrote before it. A commit that reaches clk_sol in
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
output arithmetic fault. A source row of 26 or more reads as +0.0. Two
pipelines serve channels 0 to 7 and 8 to 15, one channel per cycle each, from
``OUT_START`` on, with 6 cycles of scaling after the row value.

Code bank and links
~~~~~~~~~~~~~~~~~~~

At the edge that ends ``OUT_BANK`` the 16 codes and the 16 safe codes go into
a bank in clk_sol. While the trip is asserted, the scaling puts the safe codes
into the code half of the bank too, so that a frame which starts just after
the trip clears still carries safe codes. The same 16 codes go to the capture
unit, with a one-cycle pulse in cycle ``OUT_BANK + 1``.

Each group of four channels has one link in clk_dac with its own clock and
frame sync, and each channel its own data line. The frame is given in the
interface document. A link captures its part of the bank at the clk_dac edge
that starts ``DAC_CAPTURE`` and sends one slot frame per step, with the frame
sync low from ``DAC_SYNC_FALL`` to ``DAC_SYNC_RISE``. The trip reaches clk_dac
on its own two-flop synchronizer, apart from the bank, with these rules:

* while the synchronized trip is asserted, every frame carries the safe codes;
* a normal frame in flight when the trip arrives is aborted by raising the
  frame sync for two bit periods, and a safe frame follows at once. A trip
  that reaches a frame after its last bit ends it at once. Its frame sync
  rises in the trailing bit period, 10 ns after the last falling clock edge,
  so the DAC takes the frame's code, and the two bit periods of the abort and
  the safe frame follow. A trip that first reaches the link in the trailing
  bit period lets the frame sync rise at its normal time, and the abort and
  the safe frame follow. One that first reaches it in the bit period after
  the frame sync rose starts the safe frame one bit period later, so the sync
  is high for 20 ns;
* a trip that arrives between frames starts a safe frame at once instead of
  waiting for the slot, and no further frame leaves off the slot until the
  trip clears;
* a slot whose capture cycle falls inside an off-slot safe frame skips the
  capture and sends no second frame. A safe frame whose frame sync rises in
  the capture cycle does not make the slot skip, and the slot frame's sync
  falls one bit period later, so the sync is high for 20 ns.

The bank and the links are reset only with the timebase, and while that reset
is held the links send safe frames in their slots.

Encoder emulation
~~~~~~~~~~~~~~~~~

The encoder keeps a 32-bit shaft angle in which a full turn is 2^32 and shows
it on ``enc_a``, ``enc_b`` and ``enc_z`` as a quadrature encoder of
``ENCODER_LINES`` lines, which is ``4 * ENCODER_LINES`` counts per turn. Every
step the angle advances by the committed ``ENCODER_STEP``. The count of an
angle is ``target = (angle * ENCODER_LINES) >> 30``, which is
``floor(angle * 4 * lines / 2^32)`` and exact in 48 bits. We form the product
by shift and add, one bit of ``ENCODER_LINES`` per cycle, because the step has
cycles to spare and the two multipliers of the output unit serve the scaling.

The lines do not jump to the target. They show a position, a count from 0 to
``4 * lines - 1``, that walks toward the target one quadrature state at a
time. A is high when ``position mod 4`` is 1 or 2 and B when it is 2 or 3, so
A leads B for a rising angle. Z is high while the position is 0, so the index
pulse is one count wide, comes once per turn with A and B both low, and its
edges coincide with an edge of A (position 1) or of B (position
``4 * lines - 1``). With ``ENCODER_LINES = 0`` all three lines are low.

Each step takes the difference between the new target and the previous one,
reduced to the nearest way round the turn, into ``(-2 lines, 2 lines]``, and
adds it to a signed backlog. The step then shows ``n = min(|backlog|, 8)``
moves in the direction of the backlog's sign and takes them off the backlog.
Move ``i`` of ``n`` is shown from clk_sol cycle ``ceil(75 i / n) - 1``, so the
moves are spread evenly and the last one is always in cycle 74. Eight moves
fall in cycles 9, 18, 28, 37, 46, 56, 65 and 74, so two edges of A and B are
at least 9 cycles (120 ns) apart within a step and at least 10 across a step
boundary. Every move of a step goes the same way, so a reversal shows first
in the next step.

Eight counts per step is 2 lines per microsecond, so the lines follow the
angle without lag up to ``120,000,000 / ENCODER_LINES`` rpm, which is
117,187 rpm at 1,024 lines. Above that speed the backlog grows, and when the
speed falls again the encoder shows eight moves per step until the backlog is
empty. No quadrature state is skipped at any speed.

The backlog is limited to 64 counts either way, which eight moves per step
clear in 8 steps. The lines therefore lag the angle by at most 8 µs, and a
stop or a reversal of the shaft shows within 8 steps. A larger backlog would
only hide an overspeed for longer and then replay it to the customer's drive
after the shaft has stopped. Counts beyond the limit are dropped, added to
``ENCODER_DROPPED`` (saturating at 2^32 - 1), and set the sticky overspeed bit
of ``ENCODER_STATUS``. After a drop the lines keep an offset from the angle's
count and the index no longer marks angle 0. The offset equals
``ENCODER_DROPPED`` when every drop went the same way.

A write of ``ENCODER_LINES``, of any value, restarts the encoder at its next
sample. The position jumps to the target in cycle 0 of the step that shows
it, the backlog is cleared, and ``ENCODER_STATUS`` and ``ENCODER_DROPPED`` are
cleared at once. The moves split off in the step before the sample are still
shown in the step of the sample, and the jump follows in cycle 0 of the next
step. The jump may skip states, so the host should change the line
count only while the customer's decoder is not counting. Counts dropped in
the step in which the write lands belong to the old line count. They are not
counted if the write lands in cycle 23 or earlier, and they are cleared with
the rest if it lands later, so both registers read 0 after the write until
the restarted encoder drops a count.

The encoder works one step ahead of the lines it shows.

.. list-table::
   :header-rows: 1

   * - Edge that ends clk_sol cycle
     - Action
   * - 0
     - ``ENCODER_STEP`` copied at a commit, ``ENCODER_LINES`` and a pending restart sampled
   * - 1
     - angle advanced by the live step
   * - 2 to 17
     - product of angle and lines
   * - 18 to 20
     - difference to the previous target, reduced to the nearest way round
   * - 21
     - backlog added to the difference
   * - 22
     - sum limited to -64 and 64, the excess beyond the limit kept
   * - 23
     - backlog split into the moves of the next step, excess added to ``ENCODER_DROPPED`` and overspeed set
   * - 73 of this step to 72 of the next
     - positions of the next step's cycles 0 to 74
   * - 74 of this step to 73 of the next
     - ``enc_a``, ``enc_b``, ``enc_z`` registered for the next step's cycles 0 to 74

A commit taken at the boundary that starts step ``s`` thus changes the angle
of step ``s``, and the lines move toward that angle's count during step
``s + 1``. A write of ``ENCODER_LINES`` that lands in step ``s`` is sampled at
the start of step ``s + 1`` and shown from step ``s + 2``, whatever its cycle.
A write in cycle 0 of step ``s`` misses the sample taken in that same cycle,
like a shadow write in the commit cycle, and is taken by the sample at the
start of step ``s + 1`` as well. The angle, the position, the backlog and the
four registers are reset only by power-on and PLL0 lock loss (angle 0,
position 0, 1,024 lines, step 0, no overspeed, 0 dropped), so they survive a
solver reset.

For example, 3,000 rpm is 5e-5 of a turn per step, so
``ENCODER_STEP = 214,748`` (0x000346DC). At 1,024 lines that is 0.2048 counts
per step, and every fourth or fifth step shows one move, in cycle 74. At
60,000 rpm, ``ENCODER_STEP = 4,294,967`` (0x00418937) gives 4.096 counts per
step, and steps show four moves (cycles 18, 37, 56 and 74) or five (cycles
14, 29, 44, 59 and 74), at least 200 ns apart. At 10,000 lines and
15,000 rpm (``ENCODER_STEP = 1,073,742``, 10 counts per step) the backlog
grows by 2 counts a step and reaches 64 in step 28 after the start. From step
29 on, 2 counts are dropped every step. If the shaft then stops, the lines
show the 56 counts still waiting in 7 steps and stand still. If it reverses
at the same speed instead, the lines move forward for 3 more steps and
backward from the fourth.

The model gives the lines of every clk_sol cycle of a step in
``StepOutputs::encoder_cycle``, and the testbench compares the pins with it at
every clk_sol edge (see the README of the bit-exact model). Model window
``w`` is shown in step ``w + 1``, so a line write that lands in step ``s``
goes to the model just before window ``s + 1``. Note that this is later than
for the scaling registers of the output unit, which the window before reads.
For example, take the shaft standing at angle 0x3777E834 after a run at
1,024 lines that dropped counts, with the lines at position 131 (A low,
B high). A write of 16 lines that lands in step ``s`` leaves position 131 on
the pins in steps ``s`` and ``s + 1``, and position 13 (A high, B low) is
shown from step ``s + 2``.

Capture
-------

Every step the 16 DAC codes of that step are written to a ring in the 256 Mb
SDRAM, and the host reads the ring back in packets of 1,024 bytes while
capture goes on. The unit spans three clocks. In clk_sol the code bank of
the output unit is queued one channel per cycle into the code FIFO. In
clk_mem the ring logic hands each whole step to the SDRAM controller at the
ring position and evaluates the triggers on it, and the controller also
serves packet reads into the readout FIFO. In clk_sys the readout port takes
one packet request at a time and delivers its 256 words to the bridge.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``capture_codes``
     - clk_sol
     - code bank into the code FIFO, 16 words a step, with the trip state and the count of steps lost before it
   * - ``capture_fifo``
     - two
     - asynchronous FIFO with Gray pointers, a free count, and a four-entry read queue fetched from distributed RAM or from an EBR through its output register
   * - ``capture_ring``
     - clk_mem
     - registers, arm and stop, ring position, lost-step marks, triggers
   * - ``sdram_ctrl``
     - clk_mem
     - power-up, refresh, step writes, packet reads
   * - ``capture_readout``
     - clk_sys, clk_mem
     - packet request crossing, word count, ``readout_available``
   * - ``capture_pins``
     - clk_mem
     - ODDRX1F on every SDRAM output, IDDRX1F on every data input, the tri-state register and pad buffer of every data pad
   * - ``capture_core``, ``capture``
     - all
     - the unit without and with its pin registers

Ring layout
~~~~~~~~~~~

Capture stores 32 bytes per step, which is 32 MB/s. One second is 1,000,000
steps or 32,000,000 bytes of the 33,554,432 in the device, and the ring holds
exactly that, as 31,250 readout packets of 1,024 bytes. Step ``s`` of the ring
holds channel ``n`` at bytes ``32 s + 2 n`` (high byte) and ``32 s + 2 n + 1``.
One SDRAM word holds one code, high byte on DQ[15:8], so ring word
``w = 16 s + n``. A row of 512 words is exactly one readout packet, and the
packet number gives the bank and row:

.. list-table::
   :header-rows: 1

   * - Ring word bits
     - SDRAM address
   * - [8:0]
     - column
   * - [10:9] (packet bits [1:0])
     - bank
   * - [23:11] (packet bits [14:2])
     - row

Packet ``p`` is therefore bank ``p mod 4``, row ``p / 4``, and the ring takes
rows 0 to 7,812. A step never crosses a row, because it starts on a multiple
of 16 columns. For example step 1,000 is packet 31, bank 3, row 7, columns
128 to 143.

Operation
~~~~~~~~~

Arm clears the trigger state and the counts and starts writing at ring step
0. Every step then taken from the code FIFO is written at ``WRITE_POSITION``,
which advances by one and wraps from 999,999 to 0, setting the wrapped bit.
Steps that arrive while capture is not armed are dropped from the FIFO
unwritten.

A step that is lost before it reaches the code FIFO still takes its ring
position. ``capture_codes`` counts the steps lost since the last one it
queued, up to 7, and sends the count in bits 19:17 of the next step's
channel 0 word. When that step reaches the head of the FIFO, the ring logic
first writes that many lost-step marks (channel ``n`` holds ``0xA5A0 + n``)
at the following ring positions and then the step itself. A mark counts in
``SAMPLES_LOST`` and ``STEPS_WRITTEN`` and in the steps after a trigger, but
it never triggers, and the trip and level triggers compare the real steps on
either side of it. The count that comes with the first step written after
an arm is ignored, because the ring starts with that step.

Three triggers can end a capture. The host trigger always works while armed,
and its trigger step is the first step whose write completes after the
register write. The trip trigger fires on a step whose trip state is set
while that of the step before was clear. The trip state is taken in clk_sol
with the code bank and travels with it in bit 16 of channel 0, so the trigger
step is exactly the step in which the trip was first seen. The level trigger
compares the selected channel of each step with the step before, as unsigned
codes. The first step after arm only provides the step before, so it never
triggers. ``POST_TRIGGER`` more steps are written after the trigger step,
and then writing stops with the done bit set. Stop ends writing without a
trigger.

Arm and stop take effect between two step writes, at most 25 clk_mem cycles
after the register write, so a step is always written whole. With a trigger
at ring step ``t`` and ``POST_TRIGGER = n``, ``WRITE_POSITION`` ends at
``t + n + 1`` (modulo 1,000,000). The oldest step in the ring is at
``WRITE_POSITION`` once the ring has wrapped, and at 0 otherwise.

Packets are served whether capture is armed or not. A packet that is being
written while it is read may hold steps of either age, so the host stops or
triggers the capture and waits for done before a readout that must be
consistent. Once a packet is running its words come at up to 200 MB/s, but a
step write and a refresh can hold the stream for up to 40 clk_mem cycles
(400 ns), so the average is about 136 MB/s with full-rate capture. The bridge
buffers a whole packet before it sends it (section Bridge).

SDRAM controller
~~~~~~~~~~~~~~~~

The controller starts all of its work from an idle state with every bank
closed, in this order of priority: an auto refresh when the refresh timer has
expired, a step write when a whole step is in the code FIFO, and a packet read
while the readout FIFO has room (FIFO depths, below). A step write opens the
step's row, writes its 16 words as two chained bursts of 8 and closes the row. A
lost-step mark is written the same way, with the words made in the
controller instead of taken from the FIFO. A
packet read opens the packet's row and issues one burst of 8 every 8 cycles
until the packet has had all 64 bursts, a refresh or a step write is waiting,
or the readout FIFO has no room, and then closes the row. A preempted packet
read opens the row again later and carries on with the next burst.

.. list-table::
   :header-rows: 1

   * - Work
     - Commands (clk_mem cycle)
     - Cycles until the next command
   * - step write
     - ACTIVE 0, WRITE 2 and 10, data 2 to 17, PRECHARGE 19
     - 21
   * - packet read, ``k`` bursts
     - ACTIVE 0, READ 2, 10, ..., PRECHARGE ``2 + 8 k``
     - ``5 + 8 k``
   * - packet read opening given up before its first burst
     - ACTIVE 0, PRECHARGE 5 (tRAS)
     - 8
   * - refresh
     - AUTO REFRESH 0
     - 7

The cycles count from the controller's command register. The pins follow one
cycle later through the I/O registers, and read data reaches the controller
on the IDDRX1F output 6 cycles after its READ: CAS latency 3, one cycle in
each I/O register and one for the board round trip of the interface budget
below. The extra cycle after a packet read's PRECHARGE keeps an idle cycle on
DQ between the SDRAM's last read word and the next write's first word.

Every access opens exactly one row and closes it with an explicit PRECHARGE
before any other row is opened, so at most one bank is open and auto
precharge is never used. Bursts of 8 are chained by issuing the next READ or
WRITE exactly 8 cycles after the previous one, so no burst is truncated and
BURST TERMINATE is never issued. DQM is held low after power-up. Only these
commands appear on the pins: COMMAND INHIBIT, NOP, ACTIVE, READ, WRITE,
PRECHARGE (one bank, or all during power-up), AUTO REFRESH and LOAD MODE
REGISTER.

Power-up runs in this order. CKE is held low while the capture reset is
asserted, and for at least ``CKE_LOW_MIN + 1`` (5) cycles, however short the
reset. After that the controller raises CKE and issues COMMAND
INHIBIT for ``INIT_CYCLES`` (20,000 cycles, 200 µs), then one PRECHARGE ALL,
waits tRP, issues eight AUTO REFRESH commands tRFC apart, issues LOAD MODE
REGISTER with A = 0x033 and BA = 0 (burst length 8, sequential, CAS latency 3,
burst write), and waits tMRD before any ACTIVE. ``CAPTURE_STATUS`` bit 5 and
the refresh timer start with the LOAD MODE REGISTER command.

A capture reset can come while a row is open. The device keeps the row open
while CKE is low, and the power-up wait alone is longer than the tRAS maximum
of 120 µs, so the controller closes the row first. A few of its registers are
left out of the reset for this: a two-flop synchronizer of the reset and a
flag that follows ACTIVE and PRECHARGE as they go to the pin registers. When
the synchronized reset finds the flag set, CKE stays high, COMMAND INHIBIT
goes out for ``CLOSE_WAIT`` (8) more cycles, then PRECHARGE ALL, and CKE falls
once its tRP is over. A reset that ends sooner leaves the controller
waiting until the PRECHARGE ALL has gone out and CKE has been low for its
minimum, and the power-up sequence starts after that. The PRECHARGE ALL reaches the pins on the 13th or
14th clk_mem edge after the reset asserts. The last WRITE was on the pins at
the latest on the edge before, so its burst (7 more words) and tWR (2 cycles)
are over, and tRAS min holds too. DQM goes high with the reset, so the rest of
an interrupted write burst is masked. The row is only closed if clk_mem keeps
running, so a PLL1 lock loss that stops the clock can still leave a row open
past tRAS max.

The device may enter power-down only with no access in progress, so CKE must
not fall inside the tRP, tRFC or tMRD of the last command. Two more counters
are left out of the reset for this. The first is loaded as a PRECHARGE, AUTO
REFRESH or LOAD MODE REGISTER enters the pin registers and holds CKE high
until its wait is over. A command that the reset's asynchronous assertion
cuts off before the pin registers holds nothing, and neither does one sent
with CKE low on the edge before, which the device ignores. The second counts
the cycles with CKE low and keeps the controller waiting until there are
``CKE_LOW_MIN + 1``. For example, a reset 1 ns after an AUTO REFRESH at the
pins lets CKE fall 7 cycles after the command, and a 16 ns reset after a
PRECHARGE holds it low for 5 cycles before the power-up sequence raises it.
A reset with every bank closed and no wait running drops CKE at once.

Schedule and busy fraction
~~~~~~~~~~~~~~~~~~~~~~~~~~

In each microsecond (100 clk_mem cycles) full-rate capture needs one step
write (21 cycles), and full-rate readout needs 16 words, two bursts in one
opening (21 cycles in the worst case, where the row is opened for them
alone). A refresh costs 7 cycles every 7.5 µs, under one cycle per
microsecond. A read opening can also be given up before its first burst,
when a refresh or a step write comes due, and it still holds the row for
tRAS and then tRP (8 cycles). In the worst microsecond that adds one such
opening, so capture and readout at 32 MB/s each keep the SDRAM at most
51 % busy (21 + 8 + 21 + 1 cycles), and the idle remainder lets a packet read
run ahead.

FIFO depths
~~~~~~~~~~~

A step write is held up longest when a read burst has just been issued and
the refresh timer expires during it. The burst runs for 8 cycles, the row is
closed (3 cycles), the refresh takes 7, and the step write starts 18 cycles
late. The last word of a step is counted in clk_mem 4 cycles after it was
queued (two synchronizer stages, the Gray decode register and one cycle of
slack) and fetched into the FIFO's read queue two cycles later, through the block
RAM's output register, the step
request is a register (1 cycle), and the write takes its last word 18 cycles
after its ACTIVE. The words then pass the ring's buffer (below), which adds
4 cycles, so a step has left the code FIFO at most 47 clk_mem cycles
(0.47 µs) after its last word was queued. Steps arrive 1 µs apart, so two steps of FIFO would
do. The code FIFO holds four steps (64 words of 20 bits) in a block RAM of
its own, in the 512x36 shape with 64 words used, which the floorplan places
by the SDRAM pins. The lost count has only three bits because the FIFO was
first a 64-deep distributed RAM, where a wider word cost more LUTs.

The code FIFO's block RAM, the ring, the controller and the ring's buffer
are placed by the SDRAM pins on the right edge, and the readout FIFO's block
RAM by the RGMII pins on the left, by the bridge that reads it (section
Floorplan). The links between the two sides pass clk_mem transport
registers with no logic: two each way for the region 4 request and
response, two for the readout words, the packet number, the room flag and the
readout abort. The readout words' registers are the exception, because the
abort clears them (Readout abort, below).
The ring compares the fill and takes words in the cycle it decides, so it reads
a 32-word buffer of its own (``capture_prefetch``) rather than the code
FIFO. Words reach the buffer through a register at each end,
and its room flag goes back through two registers, so no path between the
two places holds logic. The buffer gives room while it holds at most 24
words. Five more can then be on their way (two room registers, two data
registers and the write), so it never holds more than 29. A word is counted
one cycle after its write, so the ring never uses a head word that was read
in the cycle of its write. The code FIFO's read-side link reset empties the
buffer too, so a reset of either side never leaves part of a step ahead of
whole ones.

The readout FIFO never overflows, because the clk_sys side requests one
packet of 256 words at a time and the FIFO holds 512. A read burst is also
issued only while the FIFO has room for ``READOUT_ROOM`` words (a parameter
of ``capture_core`` and ``capture``, 24 by default), so the room flag never
holds a burst back and stays as a guard. The flag counts a burst late. Its
last word is written into the FIFO 17 cycles after the READ (read latency 6,
7 more for the eighth beat, the word register, the two transport registers
and the write), and the flag that the controller sees counts it 3 cycles
after that (the two room registers and the decision). READs are at least 8 cycles
apart, so when the flag lets a burst go, the bursts issued 8 and 16 cycles
before it can still be uncounted. With the burst it lets go that makes 12
words, so ``READOUT_ROOM`` must be at least 12, and the default leaves a
margin of three bursts. A 32 MB/s consumer needs under 2 words more to keep
going through the 40-cycle hold described above. The FIFO is 512 words,
because that is one block RAM in its 512x36 shape, and it then holds two
whole packets.

A step that arrives while the code FIFO has no room for all 16 words, or
while its far side is in reset, is lost whole, and a step that arrives while
the one before is still being queued is lost too. With the depths above this
happens only around a reset. Each lost step is marked in the ring (section
Operation). A mark takes a step write of 21 cycles, so ``k`` marks hold the
next step back by ``21 k`` cycles. After more than three losses in a row the
code FIFO can fill again and lose further steps, which are marked in turn.
Even with full-rate readout taking 30 cycles of each microsecond, the
controller writes three steps or marks a microsecond while one step arrives,
so the backlog shrinks by about two marks a microsecond.

Readout abort
~~~~~~~~~~~~~

A reset of either side ends the packet read that is running. The readout's
clk_mem link reset sets its abort flag (``read_abort``) at once and holds it
until the cycle after the link reset ends, and the readout FIFO is emptied
by the same reset. The flag sits on the readout side by the bridge and passes
two transport registers (``abort_near``) on its way to the controller, so the
controller stops its read, empties its read data pipeline and drops its
output word two cycles after the readout side has seen the abort. Words it
puts out in those two cycles must not reach the FIFO once the FIFO's write
side is out of reset, because they would come ahead of the next packet. So
the first word register is cleared while the first abort register is set,
and the second word register while the abort flag is set.

Take edge 0 as the first clk_mem edge at which the abort flag is set. The
table shows the registers that each edge loads.

.. list-table::
   :header-rows: 1

   * - Edge
     - Abort registers
     - Controller
     - Word registers
   * - 0
     - first set
     - works on, can put out a word
     - second cleared, first can take a word
   * - 1
     - second set
     - works on, can put out a word
     - both cleared
   * - 2
     -
     - stops the read, output word cleared
     - first cleared
   * - 3
     -
     -
     - empty from here on

The last word that can reach the FIFO's write port does so at edge 0, when
its write side is already in reset. The clearing needs the abort flag set at
edges 0 and 1, and the shortest abort sets it for three edges. A register
that sees the abort an edge early only drops words of the abandoned packet
sooner. The FIFO also refuses writes for at least two cycles after its own
link reset ends, but the clearing does not rely on that.

The next packet's words are never dropped. Its request is taken only after
the SDRAM ready flag, set again as the abort ends, has crossed to clk_sys
(``readout_req_ready``), and the request toggle then takes four clk_mem
edges to reach the controller. So its READ comes well after the
controller has last seen the abort, and its first word reaches the word
registers at least 8 cycles later still.

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From, to
     - Data
     - Method
   * - clk_sol, clk_mem
     - codes, trip state and lost count
     - ``capture_fifo``, Gray pointers, counted in whole steps
   * - clk_mem, clk_sys
     - packet words
     - ``capture_fifo``
   * - clk_sys, clk_mem
     - packet request
     - toggle with the packet number held stable, two-flop synchronizer
   * - clk_mem, clk_sys
     - SDRAM initialized
     - two-flop synchronizer
   * - clk_sys, clk_mem
     - capture registers
     - ``bus_crossing``, request and acknowledge toggles, fields copied in ``capture_ring``

The packet number settles two clk_mem cycles before the request toggle is
seen, so its routed delay must stay below one clk_mem period.

The capture registers take their request (write, offset and data) from the
clk_sys registers in which ``bus_crossing`` holds it, with no logic on the
way. ``capture_ring`` copies the fields into clk_mem registers every cycle,
decodes the copied offset into one flag per register in the next cycle, and
starts an access only two cycles after it first sees ``valid``. The
fields and the request toggle change on the same clk_sys edge at time 0, and
they are held until the acknowledge comes back. The first clk_mem edge that
can take the toggle comes at some time ``e > 0``, ``valid`` rises after the
second synchronizer stage at ``e + T``, and the copy that the access uses is
taken at ``e + 2 T``. The fields have therefore been stable for two
clk_mem periods when they are copied, and their routed delay must stay below
``2 T`` = 20 ns less the setup of the copy. The copies taken before that edge
can be metastable but are never used. Note that the flow checks one bound
per pair of clocks, and the pair clk_sys to clk_mem stays at 8 ns because of
the readout FIFO's Gray pointers and the packet number.

In the capture crossings the data leaves a register of the source clock and
reaches a register of the destination clock directly, or crosses inside a
block RAM with a port on each clock (the code FIFO's and the readout FIFO's
words). The region 4 request reaches the ring's first transport registers
from the ``bus_crossing`` registers, and the readout packet number the
readout's clk_mem transport registers from its clk_sys register, with no
LUT between (``make cdc-check``).

SDRAM device timing
~~~~~~~~~~~~~~~~~~~

We design against a generic 256 Mb SDR SDRAM, 4 banks of 8,192 rows of 512
columns of 16 bits, 3.3 V LVCMOS, in its 133 MHz speed bin and run at
100 MHz. No particular part is named, so every figure below is assumed, taken
as a typical data-sheet value for a part of this size and speed. The
controller counts whole clk_mem cycles, rounded up.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Assumed figure
     - Controller uses
   * - CAS latency, burst (mode register 0x033)
     - 3 cycles, 8, sequential, burst write
     - 3, 8
   * - tRCD, ACTIVE to READ or WRITE
     - 20 ns min
     - 2 cycles
   * - tRP, PRECHARGE to the next command of the bank
     - 20 ns min
     - 2 cycles
   * - tRAS, ACTIVE to PRECHARGE
     - 44 ns min, 120 µs max
     - at least 5 cycles, at most 514 cycles, and a row open at a capture reset is closed within 14
   * - tRC, ACTIVE to ACTIVE, same bank
     - 66 ns min
     - at least 8 cycles
   * - tRRD, ACTIVE to ACTIVE, other bank
     - 15 ns min
     - only one bank is ever open
   * - tWR, last write data to PRECHARGE
     - 15 ns min
     - 2 cycles
   * - tRFC, AUTO REFRESH to the next command
     - 66 ns min
     - 7 cycles
   * - tMRD, LOAD MODE REGISTER to the next command
     - 2 cycles
     - 2 cycles
   * - power-down entry (CKE low), no access in progress, CKE low for at least one cycle
     - tRP, tRFC and tMRD over, 1 cycle
     - CKE held high until the wait of the last command is over, then low for at least 5 cycles
   * - refresh
     - 8,192 AUTO REFRESH commands in 64 ms (7.8125 µs average)
     - one every ``REFRESH_INTERVAL`` = 750 cycles (7.5 µs), each delayed by at most 21 cycles
   * - power-up wait
     - 200 µs of stable clock with COMMAND INHIBIT or NOP
     - 20,000 cycles
   * - tAC (CL 3) and tOH
     - 6.0 ns max, 3.0 ns min
     - interface budget
   * - tHZ, clock to data high impedance
     - 5.4 ns max
     - interface budget
   * - tIS and tIH, command, address and write data
     - 1.5 ns and 0.8 ns
     - interface budget

For a READ registered at SDRAM clock edge ``n`` with CAS latency 3, word 0 is
driven from tAC after edge ``n + 2`` and is the value available at edge
``n + 3``, and word ``k`` follows ``k`` cycles later. A simulation model
must drive each word with a delay after edge ``n + 2 + k`` (any delay from 4.2
to 14 ns works) and hold it until the next word starts. A model that drives
word 0 only after edge ``n + 3`` is read one cycle late.

Interface timing budget
~~~~~~~~~~~~~~~~~~~~~~~

Every SDRAM output leaves through an ODDRX1F with both data inputs equal,
clocked by clk_mem, and ``sdram_clk`` leaves through an ODDRX1F clocked by
clk_mem_pin. Every data input enters through an IDDRX1F clocked by clk_mem,
and only its rising-edge sample is used. Command, address and data therefore
leave one clock-to-out after a clk_mem edge, and the SDRAM clock one
clock-to-out after the same edge delayed by the phase ``φ`` of clk_mem_pin.
The output enable of each data pad comes from the tri-state register of its
own I/O cell, clocked by clk_mem, so it changes with the ODDRX1F output. The
figures are assumed (A) or come from the device timing above (D).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - clock period ``T``
     - 10.0 ns
   * - ODDRX1F clock to pad, any output (A)
     - 2.5 to 4.5 ns
   * - skew between two ODDRX1F outputs of the bank at one moment (A)
     - 0.5 ns
   * - skew between clk_mem and clk_mem_pin at their I/O registers (A)
     - 0.3 ns
   * - board flight time, every net (A)
     - 0.4 to 0.6 ns
   * - SDRAM tIS, tIH (D)
     - 1.5 ns, 0.8 ns
   * - SDRAM tAC (CL 3) and tOH (D)
     - 6.0 ns, 3.0 ns
   * - IDDRX1F setup and hold at the pad (A)
     - 0.5 ns, 1.0 ns

The SDRAM samples a command on the pin clock edge ``φ`` after the clk_mem
edge that launched it, and both paths have the same kind of output register,
so only the skews count. The setup margin is
``φ - 0.5 - 0.2 - 0.3 - 1.5 = φ - 2.5`` ns and the hold margin is
``T - φ - 0.5 - 0.2 - 0.3 - 0.8 = 8.2 - φ`` ns.

Read word ``j`` is driven by the SDRAM on its clock edge ``E`` with tAC and
held until tOH after the next edge. Its latest arrival at the FPGA pad is
``φ + 4.5 + 0.6 + 6.0 + 0.6 = φ + 11.7`` ns after the clk_mem edge that
launched ``E``, and its earliest change is
``φ + 10 + 2.5 + 0.4 + 3.0 + 0.4 = φ + 16.3`` ns after it. The clk_mem edge
20 ns after the launching edge samples it. The setup margin is
``20 - 0.5 - 0.3 - (φ + 11.7) = 7.5 - φ`` ns and the hold margin is
``φ + 16.3 - 20 - 1.0 - 0.3 = φ - 5.0`` ns.

All four margins are positive for ``φ`` between 5.0 and 7.5 ns. The centre,
6.25 ns (225°), is a fine phase step that the simulation model of the PLL
does not take, so we set 5.83 ns (210°), three and a half VCO periods at
600 MHz: ``CLKOS_DIV`` 6, ``CLKOS_CPHASE`` 8 (5 is zero phase),
``CLKOS_FPHASE`` 4.

.. list-table::
   :header-rows: 1

   * - Path, at 210°
     - Setup margin
     - Hold margin
   * - command, address, write data at the SDRAM
     - 3.33 ns
     - 2.37 ns
   * - read data at the FPGA
     - 1.67 ns
     - 0.83 ns

The data bus turns round with at least a whole idle cycle each way. After a
read the SDRAM releases DQ at the latest tHZ (5.4 ns) after the edge
following the last word, 1.3 cycles before the FPGA's output enable rises for
the next write at the earliest. The enable turns on and off with the same
clock-to-pad figure as the data, 2.5 to 4.5 ns after the clk_mem edge, and
the packed netlist places every one of the 16 tri-state registers in its
pad's I/O cell (section What was run). The output buffer's enable time is
assumed to be within that figure. None of these figures has been checked
against a board.

What was run
~~~~~~~~~~~~

The unit testbench (``tb/capture``) runs the unit against its own SDRAM model,
which checks the command rules of the device timing above, the power-up
sequence, the refresh rate and bus contention, with the ring shrunk to 640
steps (``RING_STEPS``, a parameter for this purpose only). Every packet read
is compared word for word with a pattern from which each byte can be
predicted.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - power-up, status before and after initialization, readout unavailable before it
     - pass
   * - write to a read-only register and an unmapped offset end with error
     - pass
   * - free capture, packets 0 to 4 read while capture goes on
     - pass
   * - host trigger with 40 steps after it, ring content, writing stopped
     - pass
   * - trip trigger and level trigger (rising and falling) on the exact step
     - pass
   * - wrap and stop, every packet of the wrapped ring
     - pass
   * - capture reset during capture and a packet stream, status in the first cycles after it, readout in the first cycle it is available, capture after it
     - pass
   * - readout side reset during a packet stream, readout after it
     - pass
   * - capture reset straight after a WRITE, held 150 µs (past tRAS max), PRECHARGE ALL before CKE falls
     - pass, 7 write words masked
   * - capture reset of two clk_sys cycles in a packet read, over before the row is closed
     - pass
   * - steps lost at a step every 4 clk_sol cycles, every one marked in its place
     - pass, 27 marks in 36 ring steps
   * - SDRAM model rules, no bus contention (2.8 ms, 274 refreshes)
     - pass, 0 violations
   * - planted refresh interval of 9 µs (``make planted``)
     - caught, 187 violations
   * - the same bench against the top-level testbench's SDRAM model (``make shared``)
     - pass, 36 checks, 0 violations
   * - planted refresh interval of 9 µs against that model (``make shared-planted``)
     - caught by its average refresh rule
   * - both capture resets with the row closing removed from the controller (run once, by hand)
     - caught by both models, CKE low with the row open and tRAS max 120 µs later
   * - capture resets of 200 ns and 16 ns, each 1 ns after an AUTO REFRESH, a PRECHARGE and a WRITE at the pins (``make cke-reset``)
     - pass, CKE falls 7 cycles after the AUTO REFRESH and 2 after the PRECHARGE and stays low 5 to 23 cycles, 0 violations
   * - the same resets without the CKE hold (``make cke-reset-planted``)
     - caught, 6 resets with CKE low inside tRFC or tRP
   * - 38 resets of the clk_sol side two cycles apart over a step, and 11 of the clk_mem side nine cycles apart, each followed by a new arm (``make reset-phases``)
     - pass, 7 steps with a stale tail, one at most per reset, every other ring step whole or a mark and in order
   * - the same with the code buffer kept across a clk_sol reset (``make reset-phases-planted``)
     - caught, 136 torn steps

The SDRAM model's own test (``tb/sdram_model_test``) has a sequence that
drops CKE with a row open and initializes the device again, and the model
must report tRAS max for it. In the top-level testbench, ``capture_reset``
also forces a capture reset within 40 ns of an ACTIVE, so that it always
finds a row open, and checks that a PRECHARGE ALL closes the row before CKE
falls. ``capture_lost`` makes the code FIFO refuse three chosen steps (one
alone, then two in a row) and checks that the marks sit at exactly their
ring steps and that every other ring step matches the DAC pins. With the
row closing and the marks removed from the RTL (run once, by hand), both
scenarios fail.

The tri-state registers were checked in the packed netlist of the whole
design (``nextpnr-ecp5 --pack-only`` with ``--write``). Every one of the 16
``sdram_dq`` pads has its tri-state register in its IOLOGIC
(``TSREG.OUTREGMODE`` is ``FF``), and no fabric flip-flop of the data pads
is left.

Out of context at 133 MHz on clk_mem, with clk_sol at 100 and clk_sys at
167 MHz constrained too (``make ooc-units``, ``runs/ooc_units``), the core
of the release run reaches 126.28 MHz on clk_mem, 144.07 on clk_sol and
151.01 on clk_sys, below the targets of 133 and 167 MHz on clk_mem and
clk_sys. Its worst clk_mem path ends at the code FIFO's read data register
(7.92 ns). On clk_sys the register slice after the readout FIFO takes the
block RAM's bare output, whose 5.05 ns clock-to-output is most of a 6.62 ns
path. That path has the whole 8 ns period in the image. The placed unit
takes about 1,700 logic cells (carry and distributed RAM halves included),
1,128 flip-flops and one block RAM. Not checked in the unit
testbench: the board delays of the timing budget and the full ring of
1,000,000 steps, which the top-level scenario ``capture_wrap`` writes past
its wrap (``make tb-wrap``, part of ``make full``).

Network stack and PHY management
--------------------------------

The network stack (``net_stack``) is the board's gigabit MAC with just enough
IPv4 to serve the bridge. It receives frames from the PHY over RGMII, answers
ARP and ICMP echo requests itself, and hands the payload of every UDP
datagram for port 19534 to the bridge. In the other direction it wraps each
bridge payload in UDP, IPv4 and Ethernet headers and sends it. The receive
pins run on RXC (clk_rx), and everything else runs on clk_sys. The link runs
at 1 Gb/s only.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Work
   * - ``rgmii_rx``
     - clk_rx
     - IDDRX1F capture of RXD and RX_CTL, one byte per RXC cycle into the FIFO
   * - ``async_fifo``
     - clk_rx, clk_sys
     - 16 words of {end, error, byte}, Gray pointers
   * - ``net_rx``
     - clk_sys
     - checks, payload writes into the frame buffer, descriptor queue, receive counters
   * - ``net_deliver``
     - clk_sys
     - reads the frame buffer out to the bridge or into an echo reply
   * - ``net_tx``
     - clk_sys
     - builds every transmitted frame, FCS, inter-frame gap
   * - ``rgmii_tx``
     - clk_sys, clk_sys90
     - ODDRX1F output of TXD, TX_CTL and TXC

Receive path
~~~~~~~~~~~~

Every byte that arrives with DV set crosses into clk_sys through the FIFO, and
the end of each frame crosses as an end word. The parser drains the FIFO every
cycle and checks the frame as it passes, so it never stalls. It accepts up to
seven preamble bytes of 0x55 before the SFD. A frame is good when its FCS is
right, no byte carried RX_ER, and it holds 64 to 1,518 bytes from the
destination address to the FCS. A good frame is ours when its destination is
``MAC_ADDRESS`` or the broadcast address, and it is kept only if it is one of
the three kinds below. Every other frame is dropped silently.

.. list-table::
   :header-rows: 1

   * - Kind
     - Conditions
     - Stored
   * - UDP datagram
     - EtherType 0x0800, version 4 with IHL 5, MF clear and fragment offset 0, IPv4 header checksum right, destination ``IP_ADDRESS``, protocol 17, destination port 19534, UDP length equal to the IP total length less 20 and above 8, the whole IP datagram inside the frame
     - the UDP payload
   * - ICMP echo request
     - the same IPv4 checks with protocol 1, type 8, code 0, ICMP checksum right, IP total length at least 28
     - the message from the identifier to the end
   * - ARP request
     - EtherType 0x0806, hardware type 1, protocol type 0x0800, lengths 6 and 4, operation 1, target protocol address ``IP_ADDRESS``
     - nothing

The UDP checksum is not checked, because the FCS already covers the frame on
its single hop. Padding after the IP datagram is ignored. ``IP_ADDRESS`` is
compared while the frame passes, so a new address applies from the next
frame.

The payload bytes are written into a 4 KB frame buffer as they arrive, at
addresses that are only tentative. At the end of the frame the parser either
commits it, by pushing a descriptor into a 32-entry queue and moving its base
past the frame, or forgets it, and the next frame writes over it. A
descriptor holds the kind, the stored length and the sender's MAC address,
IPv4 address and UDP port. An ARP request takes a descriptor and no buffer
space. The buffer is two EBR, one for each half of the 4 KB, in the same
``block_ram`` as the bridge's RAMs but without the port registers. A byte is
written through the byte enable of its lane, and a read returns the word of
four bytes at the same word address from both EBR through their output
registers, two cycles after the address. The reader picks its byte from
these eight, so no path starts at the bare EBR output.

Every frame is stored from a word boundary, and the reader releases its
space up to the next boundary. Frames stored back to back at byte addresses
would share a word whenever a length is not a multiple of 4, and the writer
could then change a word on the edge where the reader fetches the last bytes
of the frame before, for which the EBR gives no defined read data. The writer
stops while fewer than six bytes are free, judged from the previous cycle's
addresses to keep the comparison out of the write path, so a full buffer
keeps at least four bytes free. The next frame then starts at least a word
short of the released space, and a free span of 0 means empty and nothing
else. The buffer holds at most 4,092 bytes of payload, less up to three bytes
of padding a frame. Two of the largest datagrams (2 x 1,472 bytes) therefore
wait while the bridge is busy, and a third of that size is dropped. A frame that does not fit, or that
finds the queue full, is counted in ``FRAMES_DROPPED``.

For short frames the queue is the limit, and it is sized for the worst case
of the host protocol: minimum frames back to back at line rate for as long as
one 256-word bulk write holds delivery. The bridge then follows the posted
path into clk_sol, which needs 13.8 µs for the 256 words (section
Throughput). A minimum frame with its preamble and gap takes 84 byte times
(672 ns), so 20.5 of them arrive in that time, and 21 descriptors must wait.
We keep 32, which covers 21.5 µs and leaves 7.7 µs for the bulk write's
response and closing fence. The descriptors are held in distributed RAM, so
the queue costs no EBR. With 8 entries, as before, the network unit
testbench loses 12 of 24 such frames.

``net_deliver`` takes one descriptor at a time. For a datagram it streams the
payload to the bridge with the sender's addresses and the payload length held
from the first byte to the last. The buffer is read two cycles ahead of a
three-byte output queue, so a bridge that keeps taking gets one byte every
cycle. The bridge answers each request to the sender's addresses without ARP,
so the stack keeps no ARP cache. Minimum frames at the shortest gap arrive
every 84 byte times (672 ns), so the bridge must take a datagram in about
that time on average to avoid drops, and the buffer and the queue absorb
bursts.

In the top level the datagram bytes and their addresses pass a register
slice on their way to the bridge (``stream_register``), and inside the
bridge a buffer of two items (section Links). The slice's output register and a
second register that parks the one byte arriving while the bridge holds its
ready let both directions of the handshake leave from flip-flops, because the
bridge's ready and the stack's read-ahead otherwise met in one path across
the die (``runs/pnr``). Each stage adds one cycle and keeps one byte a cycle
when both sides flow.

Transmit path
~~~~~~~~~~~~~

``net_tx`` sends one frame at a time. A frame starts with seven bytes of 0x55
and the SFD, during which the IPv4 header checksum is summed from the fields.
The header bytes are then generated by position, looked up three positions
ahead in three register steps (the byte of a pair of positions, the pair
within a group of eight and the group), and the payload streams from the
bridge through two register slices, one inside the bridge and one at the
stack. The body is padded with zeros to 60
bytes, the FCS follows, and 12 idle byte times separate it from the next
preamble.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Ethernet source, destination
     - ``MAC_ADDRESS``, the request's sender
   * - IPv4 header
     - version 4, IHL 5, DSCP 0, identification from a counter that advances with every IPv4 frame, don't-fragment set, TTL 64
   * - IPv4 source, destination
     - ``IP_ADDRESS``, the request's sender
   * - UDP ports, length, checksum
     - source 19534, destination the request's source port, payload length + 8, checksum 0

A datagram starts when the bridge offers it and the transmitter is idle. The
stack takes the first payload byte 51 cycles later and from then on one byte
every cycle until the last, because the wire cannot wait. The payload is 1 to
1,472 bytes. ARP and ICMP replies wait until the transmitter is idle and then
go ahead of the next datagram, so a datagram is never cut, and a reply delays
a waiting datagram by at most one reply frame (12.3 µs for the largest echo).

A readout packet of 1,044 bytes of payload takes 1,110 byte times on the wire
(8 + 42 + 1,044 + 4 + 12), which is 8.88 µs, so back-to-back datagrams can go
out at 112,613 per second. Readout at 32 MB/s needs 31,250 per second, 28 %
of that.

TXD and TX_CTL leave through ODDRX1F cells on clk_sys, the low nibble while
clk_sys is high and the high nibble while it is low. TXC leaves through an
ODDRX1F on clk_sys90, so it rises and falls 2 ns after each data change, in
the middle of the 4 ns that every nibble is held, unless ``TX_PHASE`` moves
it. The PHY must have its own
transmit clock delay turned off and its receive clock delay turned on,
because the receiver takes RXC as it comes. TXC keeps running through a
network reset.

ARP and ICMP echo
~~~~~~~~~~~~~~~~~

An ARP request for ``IP_ADDRESS`` is answered whether it came as a broadcast
or to our MAC address. The reply goes to the sender's hardware address, with
our addresses as sender and the requester's as target, padded to 60 bytes.

An echo request to ``IP_ADDRESS`` is answered with an echo reply to the
sender. The identifier, sequence number and up to 1,472 bytes of data are
read back from the frame buffer. The reply's ICMP checksum is the request's
with 0x0800 added in ones' complement, because only the type changes from 8
to 0. An echo request with a wrong ICMP checksum gets no reply.

PHY management
~~~~~~~~~~~~~~

``phy_manager`` runs on clk_sys and is reset only at power-on and PLL0 lock
loss. It holds ``phy_reset_n`` low for ``RESET_CYCLES`` (10 ms, the top-level
parameter ``PHY_RESET_CYCLES``) and then waits ``POLL_CYCLES`` (1 ms). It
then writes the PHY's advertisement, restarts auto-negotiation and polls six
PHY registers over clause 22 MDIO, waiting ``POLL_CYCLES`` again after every
poll. MDC is clk_sys divided by 64 (1.95 MHz), one read or write frame takes
65 bit times (33.3 µs), and a whole poll takes 200 µs. MDIO changes on the
falling edge of MDC, and the PHY's bits are sampled one clk_sys cycle before
the rising edge, which leaves the PHY 500 ns for its output delay.

The board works only at 1 Gb/s, so the PHY advertises 1000BASE-T full duplex
and nothing else. The three writes go in this order, because a PHY takes the
advertisement registers as they stand when negotiation restarts.

.. list-table::
   :header-rows: 1

   * - Write
     - Register
     - Value
     - Meaning
   * - 1
     - 9 (1000BASE-T control)
     - 0x0200
     - 1000BASE-T full duplex advertised, half duplex not, master or slave resolved automatically
   * - 2
     - 4 (auto-negotiation advertisement)
     - 0x0001
     - no 10 or 100 Mb/s ability and no pause, selector IEEE 802.3
   * - 3
     - 0 (BMCR)
     - 0x1340
     - auto-negotiation enabled and restarted, full duplex and 1000 Mb/s in the manual bits

The writes come 1 ms after the PHY leaves reset, long before a 1000BASE-T
negotiation can finish, so the restart costs no link time. The poll follows
the writes at once.

.. list-table::
   :header-rows: 1

   * - Read
     - Register
     - Used
   * - 1, 2
     - 1 (BMSR)
     - link status (bit 2) and auto-negotiation complete (bit 5) from the second read
   * - 3
     - 9 (1000BASE-T control)
     - 1000BASE-T full and half duplex advertised (bits 9, 8)
   * - 4
     - 10 (1000BASE-T status)
     - partner's 1000BASE-T full and half duplex (bits 11, 10)
   * - 5
     - 4 (auto-negotiation advertisement)
     - 100BASE-T4, 100BASE-TX full and half, 10BASE-T full and half (bits 9 to 5)
   * - 6
     - 5 (link partner ability)
     - the same bits of the partner

BMSR is read twice because its link bit latches low. The first read clears a
drop that has already passed, so the link is reported as it is at the second
read. The speed is the highest ability that both ends advertise: 1000 if
registers 9 and 10 share a bit, else 100 if registers 4 and 5 share one of
bits 9 to 7, else 10 if they share bit 6 or 5. It reads 3 while the link is
down or auto-negotiation is not complete. A read whose turnaround bit is not
driven low, or that returns 0xFFFF, means that no PHY answered. Such a poll
reports no link and speed 3, and the status valid bit keeps its value, which
the first poll with all six reads answered has set.

Each poll that is answered in full ends with one of these decisions.

.. list-table::
   :header-rows: 1

   * - Poll finds
     - Action
   * - link up at 1000 Mb/s
     - nothing, even if the advertisement reads back changed, and any writes still due are dropped
   * - link up at any other speed, or up with no resolved speed
     - BMCR written 0x1940 (power-down) before the next poll, then the hold-off, then the three writes
   * - no link, bits 9 and 8 of register 9 anything but 10 or any of bits 9 to 5 of register 4 set
     - the three writes before the next poll, or after the hold-off if the writes came straight before this poll
   * - no link, advertisement in place
     - nothing

The hold-off is ``HOLD_OFF_POLLS`` (3,400) polls, counted in polls to keep a
wide counter off clk_sys. A poll takes at least 1.2 ms, so the hold-off lasts
at least 4.08 s, longer than a 1000BASE-T negotiation. Writes wait for it,
and a power-down starts it again.

The rewrite covers a PHY that was not ready for the first writes or lost its
registers later. A PHY that ignores the writes to registers 4 and 9 still
obeys the restart bit, so writes that did not take are not repeated for a
whole hold-off, and the negotiation that they started can finish. Without the
hold-off such a PHY was restarted every 1.33 ms and never got a link. Such a
PHY can negotiate 100 or 10 Mb/s with a partner that offers them, and that
link is then powered down like the one below.

The power-down covers a partner with auto-negotiation off. It sends no
advertisement, so the board's PHY decides the link by parallel detection, and
some PHYs then bring up a 100 Mb/s half-duplex link whatever register 4
holds. The poll that finds it reports the link as read, and the next poll
writes the power-down, so the partner sees a link for at most two polls
(about 2.7 ms) every hold-off. The three writes at the end of the hold-off
clear the power-down bit and restart negotiation. Whether such a partner
gets a link at all therefore depends on the PHY. With the advertisement in
place and the PHY obeying it, the speed can only resolve to 1000 Mb/s, and
``NET_STATUS`` shows speed 2 with a link and 3 without one.

Power-on
~~~~~~~~

A PHY gives no RXC while it is held in reset, and many give none, or a
2.5 MHz clock, until a link is up. The PHY clock monitor therefore latches
PHY clock lost soon after power-on, in addition to the solver reset bit, and
no frame can reach the board until the gigabit link is up. The board reports
the following, in order.

.. list-table::
   :header-rows: 1

   * - From
     - Trip
     - ``FAULT``
     - ``NET_STATUS``
     - Reachable
   * - power-on, PHY in reset for 10 ms
     - asserted
     - 0x140
     - 0x06
     - no
   * - PHY reset released, advertisement written 1 ms later, negotiation running
     - asserted
     - 0x140
     - 0x16 until the first poll ends, then 0x1E
     - no
   * - link up at 1000 Mb/s, RXC runs at 125 MHz
     - asserted
     - 0x140
     - 0x1E, or 0x16 if no poll has ended yet, until the next poll ends
     - yes
   * - first poll that sees the link, at most 1.34 ms after the link came up (1.44 ms when the advertisement writes are due)
     - asserted
     - 0x140
     - 0x1D
     - yes
   * - ``CONTROL`` bit 0 written, 1.29 µs later
     - clear
     - 0x000
     - 0x1D
     - yes

``STATUS`` reads 0x0F until the clear and 0x0B after it. A host therefore
waits for the board to answer an open, which it does as soon as the link is
up, and then clears the trip. The clear takes after the 1.29 µs hold of
section Clearing, because RXC has been running since the link came up and
bit 8 only records the power-on reset.
A clear sent while RXC is still missing cannot arrive, since the board
receives nothing without a link.

Partners without 1000BASE-T
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A link partner that offers only 100 or 10 Mb/s shares no ability with the
board's advertisement, so the negotiation ends without a link. To the
customer the board then looks as it does before any link: the trip stays
asserted, every DAC channel sends its safe code, ``FAULT`` holds 0x140 from
power-on (0x040 if the link was lost after a clear), and the board answers
nothing, not even ARP or ICMP echo. Once a gigabit partner is connected, the
PHY negotiates 1000BASE-T and the host can open a session. It reads ``FAULT``
0x140 and ``NET_STATUS`` 0x1E (link down, speed 3, status valid, PHY out of
reset) until the next poll shows the link, and a clear of the trip takes.

The advertisement and the power-down of section PHY management keep the
board out of the state that a 100 or 10 Mb/s link would give. There RXC runs at 25 or 2.5 MHz and each RXC cycle carries
a single nibble, which our receiver takes on both edges, so every frame
counts in ``FRAMES_BAD``. The PHY clock monitor divides RXC by 16 and
declares it lost after 128 ns without a toggle of the divided level (section
Lost PHY clock), so it would trip the board again within 320 ns (or 3.2 µs)
of every clear. A partner that forces 100 Mb/s can still bring up such a link
by parallel detection on some PHYs, and a PHY that ignores the writes can
negotiate one, but each is powered down at the next poll and lasts at most
about 2.7 ms in every hold-off.

What was run
~~~~~~~~~~~~

The unit testbenches in ``tb/net`` drive ``net_stack`` at its RGMII pins from
a PHY model whose RXC runs 100 ppm fast at an arbitrary phase, decode every
transmitted frame from the pins, and play the bridge at both stream ports.
``phy_manager`` runs against a clause 22 PHY model with ``RESET_CYCLES`` of
100 and ``POLL_CYCLES`` of 2,000. The checks cover good and broadcast
datagrams with the bridge stalling 40 % of cycles, bad FCS, receive error,
runt, oversize, wrong MAC, IP options, fragments, wrong port and address, bad
IP checksum, UDP length mismatch and other EtherTypes, ARP and ICMP replies
field by field, 40 shortest frames at the shortest gap, the two largest
datagrams kept and a third dropped, a 1-byte datagram padded to 60 bytes, 24
back-to-back 1,044-byte datagrams with an echo between two of them at exactly
the line rate, 24 minimum ARP, echo and UDP frames back to back behind a
1,044-byte datagram that the bridge takes three bytes in five cycles (1,740
cycles, 13.9 µs) with every frame answered or delivered and none dropped, the
same case failing with an 8-entry queue (``make -C tb/net old-queue``), 808
pairs of datagrams at the shortest gap whose first datagram (every length
from 20 to 120 bytes) starts off a word boundary, with the bridge held so
that it fetches the last word of one frame while the next is written, every
byte checked, and the same case failing with frames stored at byte addresses
(``make -C tb/net old-frame-start``, 77 of 2,424 datagrams and 9 echo
replies changed at 6c601aa, the first at byte 19 of a 20-byte datagram), a
network reset in the middle of a received and a sent frame, 16 frames whose
SFD follows the end word of the frame before with a one-byte gap and no
preamble (``sfd_after_end_word``, the first of each pair held by the bridge
until the second has arrived, every byte checked), and the same case failing
when the new frame starts from the former base (``make -C tb/net
old-sfd-start``, the first datagram changed from byte 5 at 6c601aa).

The PHY manager bench checks the PHY reset, the three advertisement writes
ahead of the first read, speed resolution, the double BMSR read, a silent PHY
and MDC at most 2.5 MHz, the power-down after a poll that finds 100 or 10 Mb/s,
and writes that did not take repeated only after the hold-off. It runs with
``HOLD_OFF_POLLS`` of 4. A second pair of managers runs against a PHY model
that negotiates for 60,000 cycles, longer than a poll with the writes, and
resolves the link when the negotiation ends. A partner that forces 100 Mb/s
(``forced_100_partner``) is taken by parallel detection and must see its link
for at most two polls and less than a quarter of the time (12.2 % at commit
c55d89c), and a gigabit partner plugged in after it must get a link that
stays. A PHY that loses the writes to registers 4 and 9
(``advertisement_ignored``) must get a gigabit link, and with a 100 Mb/s
partner its restarts must stay a hold-off apart. With the former manager the
forced partner kept its link all the time and the PHY that lost the writes
was restarted 21 times, 40,000 cycles apart, without a link. ``make -C tb/net
phy-planted`` removes the power-down and the hold-off and must see both cases
fail.

In the top-level testbench the PHY model stops RXC while ``phy_reset_n`` is
low, runs it at 2.5 MHz without a link, and resolves the link from the
advertisement that it holds when a negotiation starts. Its ``mdio`` check
fails every scenario in which a negotiation ran with any other advertisement
than 1000BASE-T full duplex alone. The scenario ``power_on`` checks the
power-on table above, and ``partner_100`` a 100 Mb/s partner followed by a
gigabit one. The model finishes a negotiation 20 µs after the restart, where
a real PHY takes seconds, so in the testbench the first poll after the
restart already sees the link and ``NET_STATUS`` goes from 0x16 to 0x1D
directly.

Bridge
------

The bridge (``udp_bridge``) turns host datagrams into register bus accesses
and sends the responses and the capture readout packets back. It runs in
clk_sys between the network stack and the system registers, takes one request
at a time, and follows the session, sequence number and cache rules of the
host protocol document. Two block RAMs hold its data, one for the response
buffers and one for the readout packet FIFO.

Request pipeline
~~~~~~~~~~~~~~~~

A request passes the three stages that the pipeline model of the host
protocol document checks. Parse reads the 16-byte header, the fixed fields
(nonce, start address or packet range) and, for a register write, every pair
into the free response buffer, checks the shape, compares the request with the
protocol tables and decides its class. Execute performs the bus accesses of
an executed request, or drains the bytes of one that is not executed. Respond
waits for the transmitter, sends the response and writes the tables in the
cycle of its grant.

Parse starts on a datagram only while execute is empty, and execute is filled
only by parse, so parse never decides a request while another one is in
execute. Parse reads the tables through a bypass. When the respond stage holds
a request, parse sees the tables that this request will write, and while
parse holds its request this view cannot change, because the only change
possible is the grant of the respond stage, which writes the values that the
bypass already showed. Parse therefore works from a registered copy of the
view and spreads its decision over registered states (shape, kind, route,
the range check of a readout, compare, class and build), so that no state
decision waits for an adder or a wide compare. The compares with the tables
run in registered slices of 8 or 16 bits in every cycle, and the slices are
combined in the compare state (the nonce's in the class decision, because
the nonce is complete only then). This adds four cycles to every request and
five to a readout, well under a microsecond against the several microseconds
a request spends on the wire. The hand-over is made from a register in the
cycle after the job is built, because it loads every register of execute.
Execute is always empty then, because it was empty when parse took the first
byte, so parse needs no look at it. Parse takes no byte in that cycle.

A bulk write is not read ahead. Parse stops after the start address, and
execute takes the data words straight from the receive stream, so the bus
accesses overlap the reception. Every other request is complete when parse
hands it over. The shape of a request is checked from the datagram length as
soon as the header is in, so a long malformed request is refused before its
payload is read.

Cache
~~~~~

The cached response is kept as its header fields (kind, number, status,
count) in registers, and its payload words, if any, in one of two 256-word
buffers of the response RAM. The tables name the buffer that holds the cache,
and parse gives each new request the other one, for the pairs of a register
write or the words of a register read. That buffer is free, because the only
stage that can still send from a buffer is the respond stage, and it sends
either the cache (a repeat) or its own read data, both in the buffer that its
tables name. A repeat is rebuilt from the same fields and words, so it is the
same byte for byte.

Bus accesses and the fence
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each executed register read, register write, bulk write and commit starts
with a read of ``POSTED_STATUS`` (the fence), and each except the commit ends
with one. The first fence leaves in the cycle of the hand-over. While it is on
the bus, execute already gathers the first word of a bulk write or the first
pair of a register write, and that write follows the fence without a gap. The first fence waits for any posted write still on its way into
clk_sol, including one left over from a request that a network reset cut off,
and its result is discarded. The last fence returns the first write of this
request that failed after it had been acknowledged. The response then carries
status 3 and the fence's index when the fence reports a failure, status 3 and
the index of the access that returned ``error`` when one did, and status 0
and the request's count otherwise. After an error no later word is tried, and
the rest of a bulk payload is drained. An address above the 24-bit bus ends
the request with status 3 at that index without an access.

A commit writes ``CONTROL`` bit 4, notes ``STEP`` when the write is
acknowledged, and responds once ``STEP`` has advanced by 2. The comparison is
pipelined over two cycles, so the response can leave up to two cycles after
the step changes. Because ``CONTROL`` is in region 0, the commit write waits
until every posted write ahead of it has run.

Posted writes
~~~~~~~~~~~~~

With a request and acknowledge toggle per access, a tile write took up to
104 ns, and a 256-word bulk write spent 26.6 µs on the bus. Every access to
regions 1 to 3 therefore crosses into clk_sol through the posted crossing
(``posted_crossing``), which queues it in an asynchronous FIFO of 16 entries,
each holding the region, address, data and index of the access. An executor
in clk_sol runs the entries one at a time on the region port, taking the next
entry in the cycle the current one is answered, so a tile sees back-to-back
accesses and takes four clk_sol cycles per access.

A write is acknowledged in the cycle after valid, as soon as it is queued,
and waits only when the queue is full. The queue's ready flag is registered,
so a write that found the queue full goes in one cycle after the queue has
room again. A read is queued like a write and
answered once the executor has run it, so it sees every write queued before
it. Every other access, to region 0, to region 4 or unmapped, waits until
the queue is empty. A read of ``POSTED_STATUS`` waits until the queue is
empty, returns the first failed write since the previous such read, and
queues a marker that clears the record in clk_sol. After a write ends with
``error``, the executor records its index and drops every later entry until
the marker, and dropped reads are answered with ``error``. While a failure
waits to be reported, every access outside the crossing other than the
``POSTED_STATUS`` read is refused with ``error``. The index counts the
accesses answered on the register bus since the last ``POSTED_STATUS`` read,
which is the bridge's access index within a request, because every executed
request starts with a fence.

The completion count that the clk_sys side waits on is a Gray counter
published one step at a time, at least one clk_sol cycle after the results it
covers, so the clk_sys side reads the failure record and the read data as
settled values once it sees the queue drain.

A solver reset clears the clk_sol side at once, with every queued entry, so
the clk_sys side reports what it had seen before the reset. The posted writes
between two drains of the queue form a run with consecutive entry numbers and
consecutive indices, because nothing else is answered on the bus while a
posted write is outstanding. The only entry that can come before a run and
still be outstanding is the fence's marker, and the only one after it is a
read. The clk_sys side keeps the first and last index of the run and the
entry number of its last write. It also keeps a copy of the completion count
(``seen_done``) that stops one cycle after it sees the link go down, and a
failure flag with its index, taken when the synchronized failure flag rises.
From these it reports the failed write if there was one, otherwise the first
write of the run beyond the copied count. The completion count and its
synchronizer are left out of the link reset for this. The reset of the
clk_sol side can tear the count in the synchronizer, but the torn value
reaches the copy only after its enable has fallen.

The distance from the run's last post to the copied count and the run's
length are registered before the record takes them, to keep the subtracters
and the compare in separate cycles. Until the record has settled, every
pending write counts as lost, so no access outside the queue goes on while
the record still lags. With the link down, a fence waits until the record has
settled, which is at most four clk_sys cycles after the clk_sys side sees the
reset, and then answers from a fence word loaded a cycle earlier.

The copied count lags a completion by at most 53.3 ns. The executor takes
the response at a clk_sol edge, and the Gray count changes one clk_sol cycle
later (13.3 ns). It reaches the first synchronizer flop within its 8 ns
bound, waits up to one clk_sys cycle for the next edge, and one more if that
edge resolves the old value (16 ns). Two more flops follow before the copy
(16 ns). The interface document therefore guarantees every write whose
response was taken 60 ns before the reset. A write that ran may still be
reported, because the report is never later than the first write that did
not run.

Throughput
~~~~~~~~~~

A 256-word bulk write is 1,044 bytes of UDP payload and 1,110 bytes on the
wire (8.88 µs). The stack stores and forwards the frame, and the bridge then
reads it at one byte per clk_sys cycle (8.35 µs), one word every 4 cycles. In
clk_sol a tile takes 4 cycles per write, 53.3 ns a word or 13.65 µs for 256
words. This is the slowest stage, so the queue fills after about 40 words and
the bridge then follows the executor. The posted crossing's unit testbench
(``tb/posted``) measures 13.76 µs from the first write to the answer of the
closing fence (53.8 ns a word).

.. list-table::
   :header-rows: 1

   * - Per 256-word request
     - Toggle crossing (derived)
     - Posted crossing
   * - wire, stored by the stack
     - 8.9 µs
     - 8.9 µs
   * - bus accesses, overlapping the bridge's 8.35 µs read
     - 26.6 µs
     - 13.8 µs (measured)
   * - response on the wire (16 bytes, 82 on the wire)
     - 0.7 µs
     - 0.7 µs
   * - total, host turnaround excluded
     - 36.2 µs
     - 23.4 µs
   * - 33,000 words (129 requests)
     - 4.7 ms
     - 3.0 ms

The wire time of the same 33,000 words is 1.15 ms. With one request
outstanding and a store-and-forward stack, the floor is about 18 µs a request
(2.3 ms), because the bridge cannot start before the stack has the whole
frame. The rest is the tile's fourth cycle per access.

Readout
~~~~~~~

An executed readout answers status 0 and the packet count when the capture
unit's ``readout_available`` is high, and status 3 with count 0 otherwise. The
stream is replaced, or stopped for status 3, in the cycle the reply is
granted, so the reply always precedes the first packet. The fetcher asks the
capture port for the next packet whenever no packet is owed and takes words
into the 256-word packet FIFO while it has room. A packet is granted the
transmitter only when all 256 of its words are in the FIFO, so a packet never
waits for data once started, and the next packet fills in behind as words
leave. When a stream is replaced or stopped, the FIFO is cleared and the words
still owed for a requested packet are taken and dropped. When
``readout_available`` falls, the stream stops, the owed words are forgotten,
and a packet already on the wire is finished from the FIFO. At a frame
boundary the respond stage always wins the transmitter, so a register request
waits for at most one packet. On the wire a packet is 1,110 bytes (8.9 µs),
and the network stack may send an ARP or ICMP reply that was waiting first
(up to 1,538 bytes, 12.3 µs), so the worst wait is 21.2 µs.

Links
~~~~~

The bridge is placed at the left edge below the network stack (r359), but
earlier placements put it in the middle of the die, away from the network
stack by the RGMII pins, the system registers and the capture unit. So that no
path crosses the die through logic at both ends, every link that leaves the
bridge starts at a register at one end and ends at a register at the other.
The only logic left on such a path is the handshake LUT of a slice, the
read multiplexer of the system registers and the valid gating of the capture
readout. The bus stage sits beside the system registers. It decodes the
target of a request (local, posted crossing, fence or region 4) as it takes
it, so the decode, the posted crossing's start and the response multiplexer
begin at its flip-flops, and the response ends at its own register. No ready is passed on through logic. Where a ready would otherwise be combinational, a register slice
(``stream_register``) or a buffer of two items (``stream_buffer``) takes one
item more, so a stream still moves one item a cycle.

Neither forms the enable of its data registers from the input's valid. The
buffer holds its two items in three slots, so the slot after the last item
is always free. That slot takes the input in every cycle, taken or not, and
an item not taken is overwritten before it is counted. So the slot enables
are the write slot itself, kept one-hot in flip-flops, and the consumer's
ready only moves the read slot. The slice's parking register takes the
input in every cycle in which nothing is parked, so its enable is a
flip-flop too. Each such enable flip-flop is kept in copies that drive at
most 32 bits each. The slice's output register still loads on the
consumer's ready: for the transmitted bytes (``u_tx_output``) that is 9
bits, and for the readout words (``u_word_input``) the ready is formed from
the bridge's own flip-flops. In the bridge synthesized alone, no enable of
16 or more flip-flops is formed from an input port of the bridge
(``make enable-check``, ``tools/check_enables.py``).

.. list-table::
   :header-rows: 1

   * - Link
     - Source register
     - Destination register
     - Handshake
   * - datagram bytes and addresses, stack to bridge
     - ``u_rx_slice`` output (top level)
     - ``u_bridge.u_rx_input`` entries
     - valid and ready, the bridge's ready is a bit of its buffer's count
   * - transmitted bytes, bridge to stack
     - ``u_bridge.u_tx_output`` output
     - ``u_tx_slice`` (top level)
     - valid and ready, both readies from a parking register
   * - destination and length of a datagram
     - ``u_bridge.tx_dst_*``, ``tx_length``
     - ``u_net.u_tx`` destination registers
     - held from the grant; a new grant waits until the last frame has left ``u_tx_output``
   * - bus request
     - ``u_bridge.bus_req``
     - ``u_bus_stage.down_req``
     - valid held until the response; the stage takes nothing in the two cycles after a response
   * - bus response
     - ``u_sysregs`` local response or ``u_sol_crossing`` response, through the system registers' multiplexer
     - ``u_bus_stage.up_rsp``
     - ready for one cycle
   * - bus response, stage to bridge
     - ``u_bus_stage.up_rsp``
     - ``u_bridge.bus_rsp``
     - ready for one cycle
   * - readout words
     - ``u_capture.u_core.u_word_output``, a register slice beside the readout FIFO
     - ``u_bridge.u_word_input``
     - valid and ready, ready from the parking register; the slice is cleared while ``readout_available`` is low
   * - readout request
     - ``u_bridge.readout_req_valid``, ``readout_req_packet``
     - capture readout request
     - the bridge takes the capture side's ready of the previous cycle, which falls only at a request or a capture reset
   * - ``readout_available``, ``STEP``
     - capture readout, top-level step counter
     - ``u_bridge.readout_available``, ``u_bridge.step_now``
     - levels
   * - counters and epoch
     - ``u_bridge`` counter registers
     - ``u_sysregs`` read data register
     - levels, read through the system registers' read multiplexer

The bus links add three cycles to every access, two in ``u_bus_stage`` (the
request and the response) and one in the bridge's response register. For a
posted write the bridge sees the acknowledge four cycles after it raises
valid, and its next valid can follow two cycles later, so an access takes six
clk_sys cycles (48 ns). A long bulk write is still paced by the tile's
53.3 ns a word in clk_sol. The full-size image of 33,064 words loads in
4.90 ms in the top-level testbench, 33 µs more than with the response
unregistered, because most of its 1,171 requests are short. The pairs of a register
write are read from the response RAM while the access before them is on the
bus, so a scattered word takes seven cycles (counted from the RTL), and a
register read waits for each answer, seven cycles a word. The system
registers' own registers answer one cycle later, because their register is
selected by flip-flops decoded in the first cycle of the request, which
keeps the 20-bit offset compares out of the read multiplexer's path. The opening fence
and the first write of a request overlap as described in section Bus
accesses and the fence.

The received bytes carry their addresses and length through the slice and
the buffer, because a datagram of one byte can be in the buffer while the
stack already shows the addresses of the next. The addresses of a
transmitted datagram need no such care, because the stack takes them when the
first byte reaches it, and the bridge does not change them before the
previous frame has left its own slice.

Timing
~~~~~~

Out of context the bridge is placed and routed alone against a 167 MHz clock,
a third above clk_sys, with the default placer. Its two RAMs are
``block_ram`` instances, each a PDPW16KD in the 512 x 36 mode with the EBR's
own output register (``REGMODE`` ``OUTREG`` in the synthesized netlist) and a
register on every port, so no path starts at the bare EBR output, whose
clock-to-output alone is 5.05 ns, and none ends at an EBR input across the
unit. A read now takes three cycles, which the pair reads and the
transmitter's word fetch wait for. Synthesis never maps a register into the
EBR output, so the primitive is instantiated, and the testbenches use our own
model of it.

The paths that then limited the unit were control decisions that feed wide
register enables, four to six LUTs deep with 1 to 2 ns of routing between
them. We made registers of the hand-over, the transmitter's idle state, the
last byte of a word, the kind decodes of the header and the counter events,
load the bus request's fields apart from its valid, and shift the response
header out instead of indexing it.

.. list-table::
   :header-rows: 1

   * - Seed
     - Before
     - After
     - Worst path after
   * - 1
     - 148.5 MHz
     - 154.0 MHz
     - transmitter grant into the transmitter's registers, 6.49 ns, 4 LUTs
   * - 2
     - 154.1 MHz
     - 163.8 MHz
     - transmitter grant into the transmitter's registers, 6.10 ns, 4 LUTs
   * - 3
     - 138.2 MHz
     - 163.5 MHz
     - execute state into the pair reads, 6.12 ns, 4 LUTs

In these trial runs the bridge did not reach 167 MHz out of context. Its
worst paths started at the transmitter's grant or the execute state, with
about 5 ns of routing each, because the unit's logic was spread over about 40
columns.

The entries of the receive buffer, 121 bits each, and the parking registers
of the bridge's slices load on enable flip-flops beside them, never on a
decision formed from a stream's valid or ready (section Links), and a
register write's pair position moves on a launch decided from the execute
state's flip-flops and the operand alone. The bridge takes 3,287 LUT4
(CCU2C as two) and 4,300 flip-flops out of context. On seeds 1 to 8
(``make ooc-bridge-seeds``, release run of cc024f1, ``runs/ooc_units``) it
reaches 184.40, 194.29, 177.84, 177.30, 179.73, 182.25, 181.06 and
170.33 MHz, so at least 2.0 % above its 167 MHz and 10.4 % on seed 1, the
flow's seed. Their worst paths run through one to four LUTs with 3.4 to
5.0 ns of routing, from the hand-over, the link registers, the pair
position, the receive buffer and the grants into the parser's registers,
the pair position, the bus request, the grants, the receive buffer's read
slot and the transmitter's registers. The last, on seeds 6 and 8 (5.49 and
5.87 ns), is the one wide enable among them: a grant loads the
transmitter's header and destination registers, and the stream's grant is
one LUT from two flip-flops. Such enables, formed in one LUT from the
bridge's own flip-flops, remain, the widest the respond stage's load from
execute (532 flip-flops) and the readout stream's restart (175).

After the release 2.0 run, the two short clk_sol seeds (r313 at 13.16 ns, r314
at 12.45 ns) ran inside tile 0 from the request's address through the tile
registers' decode and error check into the write enable of the column
table, and the worst clk_sys path of every seed (7.16 to 7.81 ns) ran from
the posted queue's pointers through its full compare into the crossing's
response register (``runs/pnr``). We now register one write strobe per table
with the request, each with its own table's data check, so every write
enable comes from a flip-flop, and the words that a host read returns are
looked up in the same cycle. A coefficient read takes the lane's word into a
register before the response, at the cost of one clk_sol cycle. The posted
crossing registers its queue's ready flag and the word that a fence returns,
so its response register is fed by flip-flops and the request alone. The
LUT levels below are counted in the synthesized netlist of the whole image
(``make synth``).

In the release round r359 to r362 (commit cc024f1), which contains this
change, clk_sol met 75 MHz on every seed (79.99 to 86.66 MHz) with worst
paths of 11.54 to 12.50 ns. On every seed the worst path still starts at a
tile's request address, tile 1's on all four, and passes the tile registers'
decode and error check (``access_error``), but it now ends at the
synchronous reset of a lane's coefficient strobe (``coef_we`` or ``coef_re``
of the tile registers, which nextpnr names after the lane's ``host_write``
or ``host_read``). That is a write strobe on every seed (11.64, 12.36, 12.50
and 11.54 ns, 9.16, 9.88, 10.02 and 9.06 ns of them in routing). In r351 to
r354 of 703844c two of the four were read strobes. The input former's
configuration index (``config_index``) is no longer on the worst path of any
seed. Synthesis still shares the index registers between the tiles, and
the sharing moves from one netlist to the next. In the netlist of cc024f1
the input tables of both tiles take bits 0 and 1 of their read address from
tile 0's index register and bit 2 from tile 1's, and in that of 703844c
bits 0 and 2 came from tile 1's and bit 1 from tile 0's. No worst path
passes one of these hops.

.. list-table::
   :header-rows: 1

   * - Path
     - LUT levels, release RTL
     - LUT levels now
   * - tile 0 request address into the column table's write enable
     - 8
     - 1
   * - into the tile registers' read data
     - 8
     - 7
   * - into the tile registers' response (lane select before)
     - 9
     - 4
   * - into the posted crossing's response register
     - 8
     - 5

Out of context (``flow/ooc.sh`` on seed 1 with the default placer, as
``flow/ooc_units.mk`` runs it, and the tile registers and the posted crossing
run alone in the same way) the figures are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock, target
     - Release RTL (MHz)
     - Now (MHz)
   * - tile, stand-in lanes
     - clk_sol, 100 MHz
     - 106.12
     - 110.34
   * - tile registers alone
     - clk_sol, 100 MHz
     - 108.20
     - 120.42
   * - posted crossing
     - clk_sys, 167 MHz
     - 188.25
     - 200.68
   * - posted crossing
     - clk_sol, 100 MHz
     - 193.91
     - 171.61
   * - system registers
     - clk_sys, 167 MHz
     - 242.42
     - 242.42

The worst path of the tile alone lies in the switch groups, and that of the
tile registers alone runs from the host copy of the live values, a block RAM
read without its output register, into the read data (8.30 ns). The posted
crossing's loss record (section Posted writes) first put two subtracters and
a compare into one clk_sys cycle, which reached only 164.55 MHz alone, so its
inputs are now registered.

Release 2.0 aims at 5 % over every clock on every seed, which leaves 7.3 ns
of arrival for a clk_sys path. In the four place-and-route seeds of the
release 2.0 run, five paths of the bridge and the transmitter arrived at 6.8
to 7.5 ns. Each was a decision that fed a wide enable or multiplexer through
three to five LUTs, with 1 to 2 ns of routing between them, so we took LUT
levels or a register stage out of each. No port moves by a cycle. In a
side-by-side run of the previous and the new RTL under the bridge's unit
testbench every output of the bridge agreed in every cycle of every case,
and so did the transmitter's under the network stack's testbench. That
harness is not kept in the repository.

.. list-table:: LUT levels into the registers, out-of-context synthesis of the unit
   :header-rows: 1

   * - Path
     - Change
     - Before
     - After
   * - enables of ``operand_data`` and ``operand_address``
     - Pair words due are flagged a cycle ahead from the read pipeline, and
       ``bulk_open`` stands for the bulk part of the operand phase. The
       enables test only the operand phase, because a pending pair or a taken
       byte already implies the rest. The bulk and read addresses are stepped
       registers.
     - 3 and 4
     - 2 and 3
   * - read address of the response RAM
     - Chosen by the transmitter's busy flag instead of its read decision,
       because no pair is read while a response is sent.
     - 4
     - 1
   * - ``next_word``, ``out_word`` and ``header_rest`` at a grant
     - Both grants are flip-flops, derived a cycle ahead from the idle
       transmitter and the respond stage. The response header is prepared as
       the job enters respond, from class flags and a frame size that execute
       takes from parse. ``header_rest`` shifts at every word.
     - 4
     - 2 to 3
   * - header byte of ``net_tx`` (``group_ahead``)
     - A third register step picks the byte of each pair of positions first.
     - 5
     - 2, and 3 in the new step

Smaller changes of the same kind write a job's status and result outside
the state machine, keep the readout range and the end of the stream as
flags, and in ``net_tx`` mark the ends of the header, payload and body and
the first three body bytes with flags set a byte ahead, so that no position
compare feeds an enable. The bridge grows by 224 flip-flops (the prepared
response header, the stepped addresses and the slices) and 46 LUT4, and the
network stack by 129 flip-flops, most of them in the new lookup step, and 89
LUT4 (CCU2C counted as two).

.. list-table:: Out of context at 167 MHz, ``flow/ooc.sh`` with the default placer
   :header-rows: 1

   * - Unit, clock
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``udp_bridge`` before
     - 169.18 MHz
     - 159.97 MHz
     - 171.88 MHz
     - 157.95 MHz
   * - ``udp_bridge`` after
     - 185.94 MHz
     - 194.86 MHz
     - 184.54 MHz
     - 184.33 MHz
   * - ``net_stack``, clk_sys, before
     - 182.45 MHz
     - 180.18 MHz
     - 163.27 MHz
     - 176.87 MHz
   * - ``net_stack``, clk_sys, after
     - 173.94 MHz
     - 181.65 MHz
     - 175.41 MHz
     - 176.74 MHz

The worst paths of the network stack after the change are in the receive
parser and the delivery queue, which did not change, and they move with the
placement of the larger transmitter. The release round r359 to r362
contains these changes, and every clock kept 5 % on every seed there, the
least being 6.6 % (clk_sol on r361). None of the four worst clk_sys paths
lies in the bridge or the transmitter. That of r359 runs from the capture
readout into its FIFO, and those of r360 to r362 stay in the receive parser
(section RGMII transmit). The in-context arrivals of the five paths
themselves were not taken from those reports.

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
   * - scaling, ``OUT_START`` to the end of ``OUT_BANK`` (16 cycles)
     - 213.3
     - 213.3
   * - hand-off to clk_dac, bank to ``DAC_CAPTURE``
     - 40
     - 46.7
   * - lead-in and frame, capture to frame sync rising (27 bit periods)
     - 540
     - 540
   * - output cell (ODDRX1F) register of data, sync and clock
     - 20
     - 20
   * - total
     - 2,864
     - 2,924
   * - margin to 3 µs
     - 136
     - 76

From the window's first sample to the frame end at the pins is 2,856 ns in the
release and 2,916 ns after growth. On the grown image the top-level testbench
measures 2,916 ns on every step of every scenario, and 2,924 ns from the
latest gate edge that a window can take, as the table gives (``make tb-short``
at commit 3448add, recorded in ``runs/tb_short/README.md``). The release
measured 2,856 ns. An edge later in the window has a shorter latency, by
8 ns per sample. The measured figure comes from the top-level testbench run,
whose ``latency`` check reports the frame end after the window's first sample
and after the first gate edge of each window, for every step.

Interface timing
----------------

Each external interface has a budget below. Paths that end at a pad or start
from one are not timed by nextpnr, and the pins of the RGMII, SDRAM and
DAC links pass I/O registers (ODDRX1F, IDDRX1F) whose timing does not depend
on placement. The budgets therefore rest on device and board figures, and the
routed figures enter only where a fabric register drives a pad or a pad feeds
a fabric register. Figures are marked as follows:

* (A) assumed, because the board and the PHY, SDRAM and DAC parts are not
  named, or because no tool here reports the figure
* (D) from a standard named in the row, or from section SDRAM device timing
* (R) routed, from the release round r359 to r362 (seeds 1 to 4 at
  commit cc024f1), in that order

Every (A) figure is to be replaced by the data sheet of the part once it is
named. ``tools/routed_figures.py`` gathers the (R) figures from the seeds' reports
(section Routed bounds). The timing report gives the worst path of each
entry of the crossing list, so a pin that is not the worst of its entry has
that figure as its bound.

.. list-table:: Summary
   :header-rows: 1

   * - Interface
     - Smallest margin
     - Status
   * - RGMII receive
     - 0.30 ns (hold at the IDDRX1F, PHY receive delay on)
     - met on the routed model, which has no real clock network delay
   * - RGMII transmit
     - 0.1 ns (setup and hold at the PHY, ``TX_PHASE`` at its default)
     - met on assumed figures, TXC movable from 0 to 3.83 ns by ``TX_PHASE``, clk_sys met on every seed, r359 to r362
   * - SDRAM, I/O register paths
     - 0.83 ns (read data hold)
     - met on assumed figures, clk_mem met on every seed, r359 to r362
   * - SDRAM, data output enable
     - 3.33 ns (first write word setup, enable register in the I/O cell)
     - met on assumed figures
   * - DAC links
     - 3.5 ns (data setup and hold at the DAC)
     - met on assumed figures
   * - MDIO
     - 24 ns (read data hold)
     - met
   * - gate inputs to DAC frame end
     - 127 ns to the 3 µs limit (67 ns after growth)
     - met

RGMII receive
~~~~~~~~~~~~~

RXD and RX_CTL enter IDDRX1F cells clocked by RXC itself. The rising-edge
sample is the low nibble and the falling-edge sample the high nibble, so each
sample has half of the 8 ns period. RXC enters on ``PCLKT7_0`` (ball N6) and
reaches the cells through a DCCA and the primary clock network, while each
data pin feeds its cell directly and no input delay (DELAYG) is used. The
clock therefore reaches a cell later than its data by an insertion
difference ``d``. nextpnr does not time paths from a pad, so it never
reports ``d``.

We take ``d`` from a routed probe (``make rgmii-probe``). It places and
routes ``rgmii_rx`` alone on the board's receive pins with the project's LPF,
for the LFE5U-85F, speed grade 7, CABGA554. A post-route script walks the
routed wires of RXC from its pad to the clock pin of every IDDRX1F and of
each data pin from its pad to its cell, and adds up the delay that nextpnr
gives each pip. It also reads the timer's own delay of every net. All five
cells get the same route. The same script, run once after routing the whole
design on seed 1, found the same DCCA and the same pips on every path, with
the clock on global 2 instead of global 0.

.. list-table::
   :header-rows: 1

   * - Routed path (R, probe)
     - Pips
     - Pip sum
     - nextpnr timer
   * - RXC input buffer to the DCCA (``LDCC2``, left edge)
     - 5
     - 0.25 ns
     - 0.25 ns
   * - DCCA to the IDDRX1F clock pin (quadrant, spine, tap, branch)
     - 6
     - 0.30 ns
     - 0
   * - data input buffer to its IDDRX1F
     - 1
     - 0.05 ns
     - 0.05 ns

The timer thus puts ``d`` at 0.20 ns, and the sum of every routed pip puts
it at 0.50 ns. Neither is a device figure. The Trellis interconnect database
holds delays only for the general fabric routing, so nextpnr gives each of
these pips the flat 50 ps of a pip without a timing class. The DCCA has no
delay in the model, the timer treats a global net as free, and three joins
of the clock tree (quadrant to spine, spine to tap, tap to branch) have no
pip in the chip database at all. The figures that do come from the Trellis
timing database for speed grade 7 are the input buffer and the IDDRX1F
setup and hold below. The database gives setup and hold for the rising
clock edge only, and we take the same figures for the falling edge. It has
no figure for the DELAYG step.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - RXC half period
     - 4.0 ns
   * - PHY with its receive clock delay on, data valid around each RXC edge at its pins (A, RGMII 2.0 TsetupT, TholdT)
     - 1.2 ns before, 1.2 ns after
   * - PHY with the delay off, data change around each RXC edge at its pins (A, RGMII 2.0 TskewT)
     - -0.5 to +0.5 ns
   * - board skew between RXC and a data line (A)
     - 0.1 ns
   * - LVCMOS25 input buffer, pad to ``PADDI`` (D, Trellis timing database)
     - 0.857 to 0.940 ns
   * - IDDRX1F setup and hold of ``DI`` to ``CLK`` (D, Trellis timing database)
     - 0.353 ns, 0.215 ns
   * - clock insertion difference ``d``, timer and pip sum (R, probe)
     - 0.20 ns, 0.50 ns
   * - smallest margin accepted (A)
     - 0.2 ns

The clock and data input buffers are of one type, but we let them differ by
the database's whole spread from 0.857 to 0.940 ns, so the cell sees ``d``
up to 0.083 ns either side of the routed figure. The 0.2 ns asked on top
covers duty-cycle distortion of RXC in its buffer and clock tree, which the
budget does not otherwise hold.

With the PHY's receive delay on, data is stable at the balls from 1.1 ns
before to 1.1 ns after each RXC edge, and the cell samples ``d`` after the
edge. The setup margin is ``1.1 + d - 0.353 = 0.747 + d`` ns and the hold
margin ``1.1 - d - 0.215 = 0.885 - d`` ns, so this setting works for ``d``
between -0.747 and 0.885 ns. With the delay off, data settles 0.6 ns after
each edge at the balls and changes again 3.4 ns after it. The setup margin
is ``d - 0.6 - 0.353 = d - 0.953`` ns and the hold margin
``3.4 - d - 0.215 = 3.185 - d`` ns, so that setting needs ``d`` between
0.953 and 3.185 ns. The nibble order is the same in both.

.. list-table::
   :header-rows: 1

   * - PHY receive delay, ``d`` from
     - ``d`` at the cell
     - Setup margin
     - Hold margin
   * - on, timer
     - 0.117 to 0.283 ns
     - 0.864 ns
     - 0.602 ns
   * - on, pip sum
     - 0.417 to 0.583 ns
     - 1.164 ns
     - 0.302 ns
   * - off, timer
     - 0.117 to 0.283 ns
     - -0.836 ns
     - 2.902 ns
   * - off, pip sum
     - 0.417 to 0.583 ns
     - -0.536 ns
     - 2.602 ns

The PHY must therefore have its receive clock delay on, which is what
section Transmit path asks for, and no input delay is added. The smallest
margin is the hold margin of 0.30 ns on the pip sum. ``make rgmii-probe``
reruns the probe and fails when any margin of this setting drops below
0.2 ns. ``make rgmii-probe-test`` shows that the check rejects the other
PHY setting on the same routing, a clock path made 1 ns longer and a missing
pin.

The budget holds only as far as the model holds, and the model has no real
delay for the primary clock network. A global clock usually reaches an I/O
register well after a direct data input, so the true ``d`` is more likely
above the routed figure than below it. Before the release ``d`` must be
taken from the data sheet's input timing of a PIO register clocked from a
primary clock pin at speed grade 7. Above 0.60 ns the hold margin falls
below 0.2 ns, and each data pin then gets a DELAYG with a fixed
``DEL_VALUE`` of ``n`` steps, chosen so that ``d`` less ``n`` steps lies
near the centre of the window, 0.069 ns. The step must come from the same
data sheet. A ``d`` between 1.24 and 2.90 ns can instead be met with the
PHY's receive delay off and no DELAYG. The routed receive logic behind the
cells met 125 MHz on every seed (R: 176.80, 200.96, 174.25 and 167.36 MHz).

RGMII transmit
~~~~~~~~~~~~~~

TXD and TX_CTL leave through ODDRX1F cells on clk_sys, the low nibble from
the rising edge and the high nibble from the falling edge. TXC leaves through
an ODDRX1F on clk_sys90 with ``D0`` high and ``D1`` low, so each TXC edge
follows a data change by the phase of clk_sys90 against clk_sys. That delay
is ``d = n × 166.7 ps``, where ``n`` is the ``TX_PHASE`` setting (0 to 23),
so ``d`` can be set from 0 to 3.83 ns in steps of an eighth of the VCO
period without a new image. After power-on ``n`` is 12 and TXC changes
2.0 ns after the data, in the middle of each 4 ns nibble, which needs the
PHY's own transmit delay off. A setting of 0 puts TXC on the data change for
a PHY with its transmit delay on.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - nibble period
     - 4.0 ns
   * - TXC delay after the data change, ``TX_PHASE`` step and range (A, PLL step not measured)
     - 2.0 ns after power-on, 0.1667 ns, 0 to 3.83 ns
   * - skew between two ODDRX1F outputs of the bank (A)
     - 0.5 ns
   * - skew between clk_sys and clk_sys90 at their I/O registers, with the PLL's phase and duty error (A)
     - 0.3 ns
   * - board skew between TXC and a data line (A)
     - 0.1 ns
   * - PHY setup and hold at its pins, transmit delay off (A, RGMII 2.0 TsetupR, TholdR)
     - 1.0 ns, 1.0 ns

With the figures assumed today, the setup margin is
``d - 0.5 - 0.3 - 0.1 - 1.0 = d - 1.9`` ns and the hold margin is
``(4.0 - d) - 1.9 = 2.1 - d`` ns. At the default ``d = 2.0`` ns both are
0.1 ns, which is too thin to rest on assumed skews. The two margins always
add up to 0.2 ns, so the setting cannot widen the window, but it lets the
board put TXC where its real skews leave the window centred, to within
83 ps. For example, a PHY with 0.8 ns of setup and 1.2 ns of hold misses
hold by 0.1 ns at the default, while setting 11 (1.83 ns) leaves 0.13 ns of
setup and 0.07 ns of hold. Each step lengthens or shortens one TXC period by
166.7 ps. The top-level scenario ``txc_phase`` writes the setting over UDP
and measures TXC against the data change at the pins, with our model of the
PLL. At 92d355d (``Vtb_top --scenario txc_phase``) it measured 2000, 2666,
1500 and 2000 ps for settings 12, 16, 9 and 12, and with ``PHASEDIR``
inverted in a copy of the design it measured 1333 and 2500 ps for 16 and 9
and failed.

The data reaching the cells are clk_sys paths, and clk_sys met 125 MHz on
every seed (R: 136.78, 147.30, 135.56 and 135.35 MHz). The worst clk_sys
paths take 6.79 to 7.39 ns, 4.4 to 6.0 ns of each in routing, and none of
them ends at a transmit cell. They end in the capture readout's FIFO on r359
and in the receive parser on the other three seeds, and none passes the
posted queue's compare any more. In release 2.0 all four
(7.16 to 7.81 ns on r311 to r314) started at a pointer of the posted queue
and passed the queue's full compare and the choice of response on their way
to the response register, which the crossing now feeds from registers
(section Bridge). The table gives each end as nextpnr names it, without
the suffixes of synthesis. Those names come from a nearby net, so the
register block of each end is taken from the source line that the
synthesized netlist gives the cell.

.. list-table:: Worst clk_sys path of each seed (R)
   :header-rows: 1

   * - Run
     - ns, in routing
     - Start
     - End
     - Path
   * - r359
     - 7.31, 6.02
     - ``u_capture.u_core.u_readout.request_ready``
     - ``u_capture.u_core.u_readout_fifo.issue``
     - from a register of the readout's clk_sys block (the block of ``busy``, ``words_left`` and ``request_ready`` in ``capture_readout``) at column 27, row 79, through the parking logic of the word slice (``u_word_output``) at column 19, row 69 and the read of the readout FIFO at column 15, row 60, then 17 columns right and 24 rows down in one hop of 2.56 ns to a register of the FIFO's read block (the block of ``waiting``, ``count`` and ``reserved`` in ``capture_fifo``) at column 32, row 84
   * - r360
     - 6.79, 4.38
     - ``u_net.u_rx.is_08``
     - ``u_net.u_rx.is_08``
     - between two registers of the receive parser's main block (the block of ``state``, ``ip_total`` and ``udp_length_ok`` in ``net_rx``), through the carry chain of the UDP length check (``udp_length == ip_total - 16'd20``) and five LUTs, columns 13 to 15 and rows 56 to 59
   * - r361
     - 7.38, 4.79
     - ``u_net.u_rx.is_08``
     - ``u_net.u_rx.is_08``
     - as on r360, columns 13 to 17 and rows 56 and 57
   * - r362
     - 7.39, 4.80
     - ``u_net.u_rx.is_08``
     - ``u_net.u_rx.is_08``
     - as on r360, columns 14 to 17 and rows 55 to 59

In release 1.0 clk_sys missed on seed 2 (121.57 MHz, r92) at a register
input in the network transmitter, whose header byte multiplexer went out to
a LUT placed 20 rows away and back. On the other seeds the worst clk_sys
path (7.39 to 7.93 ns) ran through the decode of a local access into the
reset hold counters of ``CONTROL``. The hold counters now load from a flop
that holds the accepted write, and the refusal of bits 0 and 4 from one flop
and the synchronized reset status, with the same behaviour at the ports.
Out of context (``flow/ooc.sh`` as ``make ooc-unit-system_regs`` runs it,
on seeds 1 to 4) the system registers reached 236.85, 228.21, 227.01 and
224.32 MHz at 9f0ae4f and 220.36, 224.16, 226.09 and 214.18 MHz at 364eb31,
whose system registers are those of 73a7e0e. The unit did not get faster alone,
because it gained the ``TX_PHASE`` logic, but no worst path ends at a hold
counter any more. Its worst paths are now the read multiplexer and the commit
pulse. Before the release 2.0 run, the whole grown design, placed and routed
on seed 1 at 364eb31 (the ``pnr`` recipe of the flow), met clk_sys at
131.58 MHz, clk_sol at 81.93 MHz and clk_mem at 117.62 MHz, with every
crossing bound and hold met, and its worst clk_sys path ran in the network
stack's delivery. A variant that also registered the three reset outputs
reached only 119.09 MHz on seed 1, because the ``CONTROL`` decision then fed
a flop placed at the solver reset synchronizer, so it was dropped. The reset
outputs are now registered twice, with the decode flop kept in the system
registers and a copy moved beside each synchronizer (section Floorplan).
That form was placed and routed on the whole image in r359 to r362, where
clk_sys reached 135.35 to 147.30 MHz.

SDRAM
~~~~~

The budget of section Interface timing budget (in Capture) stands. Its
command, address, write data and read data paths all pass I/O registers, and
so does the data output enable, whose register is placed in the I/O cell of
each data pad. No fabric register drives an SDRAM pad, so the routed figures
enter only through the clk_mem paths into and out of the pin registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Routed (R)
   * - command, address and write data at the SDRAM, setup and hold at 210°
     - 3.33 ns, 2.37 ns
     - I/O registers, no routed part
   * - read data at the FPGA, setup and hold
     - 1.67 ns, 0.83 ns
     - I/O registers, no routed part
   * - first write word at the SDRAM, setup at 210°
     - 3.33 ns
     - enable register in the I/O cell, no routed part
   * - clk_mem paths
     - 100 MHz
     - 125.03, 119.77, 124.24, 135.57 MHz
   * - clk_mem paths into the enable registers (``TSDATA0``), worst bit
     - within the 10 ns period
     - 5.39, 4.92, 5.35, 5.07 ns

The controller registers the WRITE command, the first write word and
``write_cycle`` at one clk_mem edge. At the next edge the command and the
word leave their ODDRX1F cells, and the enable register of every data pad
(``release_q`` in ``capture_pins``) switches on the same edge. The pad
therefore starts to drive the word one clock-to-pad delay after that edge,
like the word itself. We assume, as the Capture budget does, that the enable
reaches the pad within the ODDRX1F figure of 2.5 to 4.5 ns (A) and within the
0.5 ns skew of two outputs of the bank. The first word then reaches the SDRAM
like every other write word, with 3.33 ns of setup at 210°. If the enable
took the slow end of that window while the SDRAM clock took the fast end, the
margin would be ``φ + 2.5 - 4.5 - 0.2 - 0.3 - 1.5 = φ - 4.0 = 1.83`` ns
(phase, fastest SDRAM clock to pad, slowest enable, flight time difference,
clock skew and tIS), which is still positive. The packed netlist of every
seed has all 16 enable registers in their I/O cells (62 IOLOGIC in all).

The turnaround is unchanged. After a read the SDRAM releases DQ 1.3 cycles
before the enable rises, and the enable falls a cycle after the last write
word has left. The simulation models of the ODDRX1F and of the enable
register both take one clock, which is what the controller's timing is built
on, and the testbench does not model pad delays.

clk_mem met 100 MHz on every seed. Its worst paths take 7.38 to 8.35 ns,
more than three quarters of each in routing. On three seeds the path stays
by the SDRAM pins, inside the controller's main block (``sdram_ctrl``). On
r359 and r361 it runs from a register of that block through the
controller's decisions (nextpnr names the LUTs after ``dqm`` and
``dq_out``) 17 and 23 rows up and back into the clock enable of another
register of the block, and on r362 into the enable of the address register.
On r360 the path starts at the capture core's clk_mem transport block
(``abort_near``, ``room_far`` and ``read_room`` in ``capture_core``), whose
register nextpnr names after the abort and which was placed at column 54,
row 65. It reaches column 75 in a hop of 1.45 ns and a LUT at column 97
that nextpnr names after the ring's write request in one of 1.93 ns, and
ends at a register of the controller at column 87, row 56. In release 2.0 the worst path of r312
(8.90 ns) started at the readout's abort flag at column 27 and reached the
controller's read logic at column 96 in one hop of 3.71 ns. The abort now
passes two clk_mem transport registers (``abort_near`` in ``capture_core``)
on its way. They are not constrained, so the placer spreads them between
the two sides, and the longest hop of r360 takes 1.93 ns. The names are
those of nextpnr, and the register blocks come from the netlist as in
section RGMII transmit.

.. list-table:: Worst clk_mem path of each seed (R)
   :header-rows: 1

   * - Run
     - ns, in routing
     - Start
     - End
     - Path
   * - r359
     - 8.00, 6.29
     - ``u_capture.a``
     - ``u_capture.u_core.u_ring.step_end``, clock enable
     - from a register of the controller's main block (``sdram_ctrl``) at column 97, row 57 through the controller's decisions, 17 rows up to row 35 in a hop of 1.51 ns and back in one of 1.31 ns, to another register of the same block at column 96, row 54, columns 96 and 97 and rows 35 to 60
   * - r360
     - 8.35, 6.64
     - ``u_capture.u_core.abort_near``
     - ``u_capture.u_core.room_far``
     - from the capture core's clk_mem transport block (``capture_core``) at column 54, row 65, through the ring's write request (``write_request_next``) at column 97, row 56, to a register of the controller's main block at column 87, row 56, columns 54 to 97 and rows 56 to 65
   * - r361
     - 8.05, 6.34
     - ``u_capture.a``
     - ``u_capture.u_core.u_ring.step_end``, clock enable
     - as on r359, 23 rows up to row 32 in a hop of 1.78 ns, columns 96 to 100 and rows 32 to 57
   * - r362
     - 7.38, 5.67
     - ``u_capture.a``
     - ``u_capture.u_core.u_ctrl.address``, clock enable
     - from a register of the controller's main block at column 90, row 59 through the controller's decisions into the enable of its address register, columns 88 to 97 and rows 54 to 60

None of them goes into or out of the pin registers, and the slowest path into
an enable register (5.39 ns on r359) is within the period on every seed.

DAC links
~~~~~~~~~

Each group of four channels has its clock, frame sync and data lines in one
bank, and all of them leave through ODDRX1F cells on clk_dac. Data and frame
sync change at the rising edge of clk_dac, and ``dac_sclk`` (``D0`` the bit
enable, ``D1`` low) rises at the same edge and falls 10 ns later. The DAC
takes each bit on the falling edge of ``dac_sclk``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - bit period, ``dac_sclk`` high and low
     - 20 ns, 10 ns each
   * - duty error of clk_dac at the I/O registers (A)
     - 0.5 ns
   * - skew between two ODDRX1F outputs of the bank (A)
     - 0.5 ns
   * - board skew between ``dac_sclk`` and a data or sync line, flight time 0.4 to 1.0 ns (A)
     - 0.5 ns
   * - DAC data setup and hold to the falling clock edge (A)
     - 5 ns, 5 ns
   * - DAC clock high and low time (A)
     - 8 ns each
   * - DAC frame sync falling to the first falling clock edge (A)
     - 13 ns
   * - DAC frame sync high time (A)
     - 20 ns

The data setup margin is ``10 - 0.5 - 0.5 - 0.5 - 5 = 3.5`` ns, and the hold
margin is the same, because the next bit follows 10 ns after the falling
edge. The clock is high and low for at least 9.5 ns, 1.5 ns above the DAC's
minimum. The frame sync falls one bit period before the first clock pulse, so
the first falling edge comes 30 ns after it, and the sync rises 30 ns after
the last falling edge. A trip that reaches a frame after its last bit raises
the sync 10 ns after the last falling edge instead (section Code bank and
links). The abort of a frame raises the sync for two bit
periods, 40 ns, which leaves 20 ns over the assumed minimum for pulse
distortion in the output buffer and on the board, and costs 20 ns in the
worst safe-frame time (section Safety). A safe frame whose sync rises in a
slot's capture cycle is followed by the slot frame one bit period later, and
a trip that first reaches a link in the bit period after a frame's sync rose
starts its safe frame one bit period later too. In both cases the sync is high
for 20 ns, which meets the assumed minimum high time with no margin. The clk_dac logic met 50 MHz on
every seed (R: 134.16, 136.59, 130.17 and 127.70 MHz).

MDIO
~~~~

MDC is a fabric register in clk_sys, low from phase 0 and high from phase 32
of a divider that counts 64 cycles, so the period is 512 ns. The image
drives MDIO from the same clk_sys edge that lowers MDC. On a read, the PHY
drives its bit after a rising MDC edge, and the pin level enters the first
flop of a two-flop synchronizer at phase 29 of the next period, 488 ns after
that rising edge at the registers.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - MDC period, high and low time, minimum 400 and 160 ns (D, IEEE 802.3 clause 22)
     - 512 ns, 256 ns each
   * - PHY output delay after the rising MDC edge (D, clause 22)
     - 0 to 300 ns
   * - PHY setup and hold to the rising MDC edge (D, clause 22)
     - 10 ns, 10 ns
   * - register to pad, MDC, MDIO with its enable, and PHY reset (R, worst of the four)
     - 2.13, 2.13, 2.28, 2.17 ns
   * - pad to the first synchronizer flop, MDIO (R)
     - 1.04, 0.95, 1.26, 1.18 ns
   * - input buffer (A), board flight and skew (A)
     - 1.0 ns, 1.0 ns

On a read, the setup margin is
``488 - 2.28 - 300 - 1.0 - 1.0 - 1.26 = 182`` ns. The PHY changes its bit no
earlier than the next rising edge, which comes 24 ns after the sample, so the
hold margin is at least 24 ns. On a write the data has 256 ns on each side of
the rising edge, less the 2.28 ns routed skew and 1.0 ns of board skew, which
leaves 243 ns over the PHY's 10 ns. The sample falls three clk_sys cycles
before the rising edge, not one, because of the synchronizer.

Gate inputs
~~~~~~~~~~~

Every gate pin feeds a fabric flip-flop in clk_sys (``gate_pin``), which is
the first stage of a three-flop synchronizer. Its output is sampled by two
more flops before the on-time counters use it, which gives a metastable first
stage two periods (16 ns) to settle. A gate edge is taken at the first clk_sys
edge after it has reached the flop, and sometimes at the one after that, so
its arrival is known only to within one period. The section Gate-to-frame
latency counts this as 8 ns between the edge and the first sample of the
window. Over the 24 pins the routed pad-to-flop delay is 0.80 to 2.67, 0.76
to 2.61, 0.89 to 3.15 and 1.04 to 2.79 ns (R). Pins thus differ by up to
2.26 ns (r361), and two edges that arrive together may fall into adjacent
samples.

The latency table of that section stops at the registers. At the balls it
grows by the input buffer, the routed input path and the clock to pad of the
frame sync's ODDRX1F:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release (ns)
     - After growth (ns)
   * - registers, section Gate-to-frame latency
     - 2,864
     - 2,924
   * - input buffer (A)
     - 1.0
     - 1.0
   * - pad to ``gate_pin``, worst seed (R, r91 of release 1.0, r361 after growth)
     - 3.4
     - 3.2
   * - ODDRX1F clock to pad of ``dac_sync_n`` (A)
     - 4.5
     - 4.5
   * - total at the balls
     - 2,873
     - 2,933
   * - margin to 3 µs
     - 127
     - 67

Other outputs
~~~~~~~~~~~~~

``trip_n``, ``phy_reset_n`` and the encoder lines come from fabric
registers and are asynchronous to whatever reads them. Their routed delays
only add to the times given elsewhere. The trip register reaches ``trip_n``
in 7.13, 7.24, 7.14 and 7.71 ns (R), which is small against the one step
allowed for a trip. The encoder lines are clk_sol registers too and reach
their pins in at most 4.75, 2.73, 4.61 and 4.05 ns (R), so A and B can differ
by at most 4.75 ns, against at least 120 ns between their edges.

Safety
------

A fault latches its bit in ``FAULT`` in clk_sol, and the trip register rises
at the same edge as the latch and drives ``trip_n``. The table counts the trip
from the event. From the trip the safe frame ends at most 660 ns later, as
the stages below add up. Every fault still has its safe frame out within one
step.

.. list-table:: Trip register to the end of the safe frame at the pins
   :header-rows: 1

   * - Stage
     - ns, at most
   * - first clk_dac synchronizer flop
     - 20
   * - second flop
     - 40
   * - link state, frame marked safe
     - 60
   * - frame sync register in the fabric
     - 80
   * - frame sync at the pin, through its ODDRX1F output cell
     - 100
   * - abort, frame sync high for two bit periods, safe frame starts
     - 140
   * - safe frame, 26 bit periods
     - 660

The output cell adds a clk_dac cycle after the fabric register on every
frame pin. An earlier version of this list counted it for the slot frame end
but not for the abort, and gave 620 ns where the runs showed 640 ns with the
former one-period abort. The unit bench ``tb/output`` (``make -C tb/output
run`` at commit 720ce7c) traces each stage for a trip in every clk_sol cycle
of a step and finds the figures above, with the worst case for a trip in
cycle 23. A trip between frames starts the safe frame at once and ends it
sooner.

.. list-table::
   :header-rows: 1

   * - Fault
     - ``FAULT`` bits
     - Detection
     - Trip after the event
     - Safe frame ends by
   * - step overrun
     - 0, 1
     - in cycle 2 of a step whose solve has ``C > C_max`` (the initial step too), and in cycle ``OUT_START + 1`` of the next normal step while that solve's last results are missing
     - 26.7 ns after the check
     - 687 ns
   * - parity
     - 2, 3
     - a scheduled coefficient read with a byte of wrong parity
     - 66.7 ns after the column reached the lane
     - 727 ns
   * - arithmetic, lane operand
     - 4, 5
     - Inf or NaN coefficient or operand in a scheduled column
     - 66.7 ns after the column
     - 727 ns
   * - arithmetic, row overflow
     - 4, 5
     - rounded row above the binary32 range
     - 26.7 ns after the result
     - 687 ns
   * - arithmetic, input product
     - 4, 5
     - Inf or NaN input operand, or product above the range
     - 26.7 ns after the product
     - 687 ns
   * - output arithmetic
     - 9
     - Inf or NaN row value or gain at a DAC channel
     - 26.7 ns after the channel's code
     - 687 ns
   * - PHY clock lost
     - 6
     - no toggle of RXC divided by 16 for 16 clk_sys cycles (128 ns)
     - at most 200 ns after the last RXC edge
     - 860 ns
   * - host silent
     - 7
     - 1,250,000 clk_sys cycles (10 ms) without a well-formed request, while the watchdog is enabled and the trip is clear
     - at most 48 ns after the 10 ms
     - 10 ms + 708 ns
   * - solver reset
     - 8
     - ``CONTROL`` bit 1, power-on or PLL0 lock loss
     - asynchronous, with the reset
     - 648 ns after the ``CONTROL`` write

A solve with ``C > C_max`` raises the overrun in the step that runs it, and
its last results then arrive after ``OUT_START``, so the next normal step
raises it again. The model raises it in the same two steps. After growth the
previous solve ends in cycle 5, so the check for missing results is in
cycle 7.

Late results
~~~~~~~~~~~~

A solve of 31 columns is not cut short. The tile keeps every result and its
preload, and the rows of the next solve start from them, whether the trip is
still asserted or has been cleared. Only the time at which the slot-2 rows
arrive differs. They are written at the edge that ends cycle 7 of the next
step, two edges later than after a 30-column solve, so the readers of the
next solve that sample before that edge still see the slot-2 rows of the
solve before the late one.

.. list-table:: Rows seen by the solve after a late one
   :header-rows: 1

   * - Reader
     - Sampled at the edge that ends
     - Slot-2 rows seen
   * - slot-1 columns 0 to 3
     - cycles 4 to 7
     - of the solve before the late one
   * - input 0, when it reads a row
     - cycle 7
     - of the solve before the late one
   * - slot-1 columns 4 and up, slot-2 columns, inputs 1 to 7
     - cycle 8 or later
     - of the late solve
   * - export register (``OUT_START``)
     - cycle 6
     - see below

Slot-1 rows are staged within the late solve's own step, so every reader sees
the new ones. The export register takes the export row only when a solve has
completed since the previous export, and a late solve completes after
``OUT_START``. In the step after the first late solve the export therefore
holds the value of the solve before it. While solves stay late, each export
is taken one step later than normal, with a slot-2 export row from the solve
before the last and a slot-1 export row from the last. A tile halted after a
late solve still exports it in the following step. For example, with tile 1
of ``back_to_back`` at ``C = 31`` for several steps, tile 0 receives each of
tile 1's exports one step late, and this alone shifts the plant states by a
few units in the last place.

The model follows these rules, so after the trip is cleared and ``COLUMNS``
is restored the states continue bit for bit from the rows the tile holds. The
DAC channels read slot-2 rows at ``OUT_START + n`` and may see old ones too,
but the codes of a late solve are never sent, because the steps that solve
and read them both raise the overrun. The ``overrun_in_step`` scenario of the
top-level testbench matched every frame of the 300 steps after the restore
(``Vtb_top --scenario overrun_in_step``, commit 0c9ef2a). It exercises the
export rule with a slot-2 export row only. The column and input rules were
compared against the tile's row results once, with a temporary change of
that scenario that made column 2 and input 0 of tile 1 read row 13 during
the late solves. A slot-1 export row during late solves and a halt after a
late solve follow from the RTL and have not been simulated. The model's unit
test ``rows_and_export_after_a_late_solve`` holds the model to the rules.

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
   * - the lost level registered in clk_sys
     - 8
   * - two clk_sol synchronizer flops and the fault latch, trip pin asserted
     - 40
   * - two clk_dac synchronizer flops and the link state
     - 60
   * - frame sync register raised to abort the frame in flight
     - 20
   * - frame sync at the pin, through its output cell
     - 20
   * - abort, two bit periods, frame sync falls for the safe frame
     - 40
   * - safe frame, 26 bit periods
     - 520
   * - total, safe frame ended
     - 860

The trip pin is asserted at most 200 ns after the last RXC edge. A first
synchronizer flop that resolves late adds one clk_sys cycle, which gives
868 ns. The short ``rxc_stop`` scenario at commit 720ce7c (eight clk_dac
offsets, with the testbench not yet grown to 13 lanes, so that other checks
of the run fail) measured at most 192.3 ns to the trip and 844.0 ns to the
end of the safe frame (clk_dac offset 16). The plan held 870 ns for this
path, with a whole 64 ns level in hand
for a toggle in progress, which the counter does not need because it counts
from the last toggle it saw. The link runs at gigabit speed only (section
Partners without 1000BASE-T).

Clearing
~~~~~~~~

A write of ``CONTROL`` bit 0 clears every ``FAULT`` bit whose cause has gone
and releases the trip when no bit is left. Tile and output faults are
single-cycle events, and PHY clock lost and host silent are levels that keep
their bits set while present. A fault raised in the cycle of the clear stays
latched.

The trip is held after the clear for ``CLEAR_HOLD`` clk_sol cycles, even
when no bit is left. The hold is one step and ``OUT_BANK + 1`` cycles (97
cycles, 1.29 µs), because the solve that raised the last event before the
clear has its codes banked at ``OUT_BANK`` of the next step at the latest, and
they must be scaled as safe codes. A tile or output fault whose cause is
still there, such as a coefficient of bad parity or a ``COLUMNS`` above 30,
comes back at the same cycle of every step, so it latches its bit again
inside the hold and the trip never falls. Without the hold the trip fell
until that next event, and a step whose codes were scaled in the gap sent
them live. For
example, a parity error in the last slot-2 column of ``full_tile``
(column 27) raises its fault at about 893 ns into the step, after the slot
frame has ended, so a clear that lands in the next 200 ns let the next
step's codes out in whole frames. The top-level scenario
``clear_under_cause`` clears in each of the 75 cycles of a step under that
error and finds the trip held and every whole frame safe. At commit 7c3e31e,
before the hold, it found 73 releases and 60 whole frames with live codes.
A clear of a fault whose cause has gone releases the trip 1.29 µs later than
without the hold, so ``FAULT`` can read 0 for that long while ``trip_n`` is
still low. A tile's ``TILE_STATUS`` bits 1 to 3 (overrun, parity, arithmetic)
are set in the same cycle as its ``FAULT`` bits and stay set until the tile
starts again with its initial step or the solver domain is reset. Clearing the
trip and halting the tile leave them, so that after a clear the host can
still see which tile faulted and why. The host watchdog counts only while it is enabled and the trip is
clear, so a host that clears the trip gets a whole 10 ms again. After
power-on bit 8 is set and the PHY is held in reset for 10 ms, so the board
starts tripped and the host clears the trip once the link is up. Bit 6 is
latched too, because RXC does not run before the link, and the clear takes
once it does (section Power-on).

Resets
------

Power-on and PLL0 lock loss reset every domain on PLL0 and clk_rx, and PLL1
lock loss resets clk_mem. The host can reset the solver, capture and network
domains alone through ``CONTROL``. Every reset asserts asynchronously and
releases on its own clock through the domain's own synchronizer.

A domain reset requested by a ``CONTROL`` write runs through the clk_sys
cycles below, counted from the cycle in which the write is accepted
(cycle 0). The request reaches the synchronizer from a flip-flop, so it
cannot glitch.

.. list-table::
   :header-rows: 1

   * - clk_sys cycle
     - Request at the synchronizer
     - Domain
   * - 0, 1
     - low
     - running
   * - 2
     - rises
     - reset asserted at once
   * - 2 to 17
     - held high for 16 cycles
     - in reset
   * - 18
     - falls
     - released at the third rising edge of its own clock after the fall

For example, a solver reset written in cycle 0 is released at most
18 x 8 ns + 3 x 13.3 ns = 184 ns after the edge that starts cycle 0. A
further write of the same bit while the request is held starts the 16 cycles
again from the new write. The refusal of ``CONTROL`` bits 0 and 4 (section
Register bus) starts in cycle 1 and follows the hold counter until clk_sys
sees the solver reset through its status synchronizer in cycle 4 or 5, so it
has no gap. ``make reset-decode-check`` proves with yosys, by induction, that
every request at a synchronizer equals one cycle later the OR of the
registered write and its hold counter that drove the synchronizers before,
and it finds a counterexample at cycle 19 in a planted copy whose solver
request ends a cycle early. The table says what each reset does alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Held in reset
     - Kept
     - Seen from the other domains
   * - power-on, PLL0 lock loss
     - every clk_sys, clk_sol, clk_dac and clk_rx register apart from the bridge epoch, among them the timebase, the PHY reset sequencer, ``IP_ADDRESS``, the output region and the encoder, and the clk_sol side of the capture code FIFO
     - the bridge epoch, which only configuration clears, coefficient and map memories (after lock loss), the clk_mem domain apart from its crossings
     - the epoch advances by one when the network reset ends, so every request from before a lock loss is stale, trip asserted, ``FAULT`` reads 0x100, the PHY held in reset for 10 ms, the timebase aligns again after lock, capture readout unavailable until both sides of its crossings are out of reset
   * - PLL1 lock loss
     - clk_mem, as for a capture reset
     - everything else
     - as for a capture reset
   * - solver (``CONTROL`` bit 1)
     - both tiles (registers, tables, rows, preloads, group states, phase, live values, ``RUN``, ``COLUMNS``), the fault latch, the clk_sol ends of the posted, commit and clear crossings
     - timebase, count capture, coefficient and map memories, the output region registers, the encoder, code bank and DAC links, capture
     - trip asserted at once, ``FAULT`` reads 0x100 until the level causes latch again, accesses to regions 1 to 3 end with error, queued posted writes are lost and reported by the next ``POSTED_STATUS`` read, safe frames on every link, tiles halted after the release, capture goes on and records the safe codes
   * - capture (``CONTROL`` bit 2)
     - SDRAM controller, ring logic and capture registers, and through their links the code FIFO, the readout request crossing, the readout FIFO and the clk_mem side of the region 4 crossing
     - everything else. The ring contents are not guaranteed afterwards
     - CKE driven low during the reset and the whole power-up sequence (200 µs) again after it, capture not armed and its registers at their reset values, region 4 accesses end with error until the crossing has seen the release, ``readout_available`` low from the assertion until the SDRAM is initialized again, a packet stream in progress ends without its remaining words and a readout request is answered with status 3, steps from clk_sol refused and lost
   * - network (``CONTROL`` bit 3)
     - ``rst_rx`` and ``rst_net_sys``: RGMII receive, both sides of the receive FIFO, the parser, frame buffer pointers and descriptor queue, delivery, transmitter, frame counters, the bridge (pipeline, tables, stream, its counters), and the clk_sys side of the capture readout
     - system registers with ``IP_ADDRESS``, the bridge epoch, PHY management, the PHY clock monitor, the host watchdog, the posted and region 4 crossings, tiles, links, capture writing
     - frames in flight are lost, the four frame counters and the bridge counters read 0, the epoch advances by one in the second cycle after the release, posted writes already queued still run and the first fence of the next request waits for them, a region 4 access in flight completes and its response is dropped, the readout stream stops and the controller abandons its packet read, no trip

A network reset drops a frame being received, and the rest of it that arrives
after the release is skipped and may count once in ``FRAMES_BAD``, but it is
never joined to the next frame. A frame being sent is cut short, so the link
partner sees a frame with a wrong FCS. TXC keeps running. The PHY clock
monitor is not part of the network domain. Its RXC divider is reset only at
power-on and lock loss, so a network reset alone never latches PHY clock lost.

A solver reset leaves the capture code FIFO alone, because the output unit
that feeds it is reset only at power-on and by PLL0 lock loss. A reset of either side empties the
FIFO and the ring's buffer, so the step being written to the SDRAM at that
moment can take stale codes in its last words, and capture goes on with the
next whole step.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port
     - While the far side is in reset
   * - posted crossing, clk_sys to clk_sol
     - every access ends with error in the next cycle, until the clk_sys side has seen the clk_sol side leave reset, which takes up to about 70 ns after the release. A ``POSTED_STATUS`` read is still answered, at most four clk_sys cycles after the clk_sys side sees the reset, and reports writes that the reset took as a failure at the first posted write that the clk_sys side had not seen complete (section Posted writes). Queued entries are lost and never replayed
   * - region 4 crossing, clk_sys to clk_mem
     - every access ends with error in the next cycle, until the clk_sys side has seen the clk_mem side leave reset
   * - commit and clear-trip crossings
     - a ``CONTROL`` write with bit 0 or bit 4 set ends with error and has no effect
   * - receive FIFO, clk_rx to clk_sys
     - the write side refuses bytes until it has seen the read side leave reset. Both pointers are reset by either side's reset, so no stale word is replayed
   * - capture code FIFO, clk_sol to clk_mem
     - the same rule. A step that finds the FIFO refusing, or without room for all 16 words, is lost whole and counted in ``SAMPLES_LOST`` while capture is armed. The ring's buffer is emptied with the FIFO's read side
   * - capture readout port and readout FIFO
     - the same rule for the FIFO. ``readout_available`` is low and no packet request is taken while either side is in reset or the SDRAM is not initialized
   * - count bank and code bank
     - not gated. A tile in reset is halted, and the links send safe codes

Each crossing is reset by either of its two domains' resets, and each side
stays held until it has seen the other side's release, so a toggle left over
from before a reset is never taken as a new request.

Clock-domain crossings
----------------------

Five clocks exchange signals: clk_sys, clk_sol and clk_dac from PLL0,
clk_mem from PLL1 and the PHY's receive clock (``rgmii_rxc``, clk_rx in the
RTL). We treat the asynchronous pins and the PLL lock outputs as a sixth
clock, ``async``. clk_sys90 and clk_mem_pin only drive output registers with
constant data, so they take part in no crossing. Every crossing is an entry of
``flow/crossings.toml`` with its two clocks, its kind, the registers it ends
in, what holds its data stable and its routed bound. The pins of the RGMII,
SDRAM and DAC interfaces belong to the clock of their I/O registers, and every
other pin is ``async``.

Structural check
~~~~~~~~~~~~~~~~

``make cdc-check`` (``tools/cdc_check.py``, part of ``make test``) reads the
synthesized netlist. Each flip-flop, I/O register and block RAM port gets the
clock that its clock pin traces back to, through a DCCA if there is one, to a
PLL output or the RXC pin. A clock from anywhere else fails the check. Each
data, enable and reset pin is then traced back through LUTs, carry chains,
multipliers and distributed RAM read ports to the registers, RAM ports and pins
that launch it, and a pin reached from another clock is a crossing path. A
distributed RAM word belongs to its write clock. A block RAM that is written
on one clock and read on another is a crossing of its own.

Entries name their registers by RTL net name. Synthesis renames many
registers, so an entry can also name them by the RTL file of their
``always_ff`` block (``rtl/bus_crossing.sv:*``), which is how the held data of
the register crossings is listed. The check fails when:

* a crossing path matches no entry,
* an entry matches no crossing path,
* the first flop of a synchronizer or Gray pointer takes the crossing on
  another pin than its data input, or drives anything but flops of its own
  clock, so that a second stage is missing,
* a path passes logic on its way to the destination and its entry does not
  allow it,
* a cell type, a clock source or a multiplier register is one that the check
  does not model.

.. list-table:: Kinds of crossing
   :header-rows: 1

   * - Kind
     - Destination
     - Pins
   * - synchronizer
     - first flop of a chain of at least two, for a level or a toggle
     - data input
   * - gray
     - first flop of a Gray-coded pointer synchronizer
     - data input
   * - held
     - register that takes multi-bit data while a toggle, a pointer or the timebase holds its source stable
     - data, enable, synchronous reset
   * - phase
     - plain flop that samples another PLL0 clock at a known phase
     - data, enable, synchronous reset
   * - reset
     - stage of a reset synchronizer
     - asynchronous reset
   * - memory
     - block RAM read port of a dual-clock FIFO
     - the RAM array
   * - output
     - pin read by the controller or the PHY without a clock
     - the pin

On commit cc024f1 of release 2.1 the check passes. It finds 1,380 crossing
paths, each matched by one of the 70 entries, and 321 of them pass logic:
the posted queue entries (140), the posted read results (42), the receive
FIFO words (41) and the region 4 response (33), each through the read
multiplexer of its memory or register set, the resets (63), through the OR
of a request copy with the PLL lock or the reset OR of a link, and the
clk_dac aligned status and the trip pin (one each). On e889c86 of release
2.0 it found 1,407 paths, 357 through logic, because each domain reset
request then reached its synchronizers through the hold-counter decode (99
reset paths through logic). The code FIFO words now cross
inside the FIFO's block RAM, which the check counts as one path of kind
memory. On 7671459 they still passed the read multiplexer of a distributed
RAM in 320 paths, and the check found 1,726 paths, 677 of them through
logic. The readout packet number now runs from its clk_sys register
(``held_packet``) to the readout's first clk_mem transport register
(``packet_near``) in 15 paths with no logic, as before. On fbc84b4 the check
found 3,401 paths, 2,365 through logic,
because the held region 4 access fields fed the capture register decode
(1,915 paths) and the PHY-lost and host-silent levels came from counter
decodes (26 paths). Both now leave a flip-flop directly.

The tests (``tests/test_cdc_check.py``) synthesize a two-clock case
(``tests/cases/cdc/two_clocks.sv``) and require the check to pass on it and to
fail with a direct unsynchronized path, with a single-flop synchronizer, with
held data passing unlisted logic, with an entry that matches nothing and with
a malformed list.

Routed bounds
~~~~~~~~~~~~~

nextpnr times no crossing, but with ``--detailed-timing-report`` its report
gives the arrival at every register input, as a minimum and a maximum from the
launching clock edge to the pin (clock-to-out, logic and routing). ``make
timing`` takes every arrival whose launch and capture clocks differ and
matches its register to the crossing list through the synthesized netlist,
with the same matching as the structural check. The max arrival plus the setup
time of the pin, which is the delay nextpnr gives the same path in its own
path report, must stay within the bound of every entry that lists it. The
check fails on an arrival that no entry lists, and on a bounded entry with no
arrival in the report. nextpnr
launches every input pin and captures every output pin on ``async``, so a pin
of a clocked interface is held to the ``pad`` entry of its pair of clocks.
Every entry is printed with its number of paths, its worst arrival and its
margin.

A register reached from two clocks has one arrival for each, but nextpnr names
the launch clock of the first one only. We take the others at their largest
delay for every other clock that the list has at that register, and at their
smallest delay for hold, so the unknown launch clock can only make a result
worse.

The runs up to r44 have no detailed section. For them the tightest bound of a
pair's entries is applied to the worst path of the pair, which is all that
report gives. A pair with no entry fails, and so does a bounded pair missing
from the report. The bounds follow these rules:

* A synchronizer of a level or a toggle gets one destination period. Its
  latency then stays at the two or three destination cycles counted elsewhere
  in this specification.
* Held data gets one destination period. Its source settles at least one
  destination cycle before the toggle, pointer or timebase offset that
  releases it can be seen, so the data arrives first.
* A Gray pointer gets the shorter period of its two clocks, so that at most one
  pointer bit is in flight.
* The clk_dac phase samples get 6.0 ns of the 6.6 ns worked out in section
  Clocks and timebase, and the step marker gets one period of the follower
  less 1 ns for setup.
* The gate pins get one clk_sys period, so that the sample used in cycle ``c``
  is the pin level at the edge that started cycle ``c - 2`` (section Gate
  sampler).
* The output enable of every SDRAM data pad comes from a register in the
  pad's I/O cell, so no fabric path reaches the pads from clk_mem, and one
  that appears fails as unlisted.
* Reset links, the MDIO input, the block RAM array and the asynchronous
  outputs get no bound, each with the reason in the table.


.. list-table:: Crossings (periods: clk_sys 8 ns, clk_sol 13.3 ns, clk_dac 20 ns, clk_mem 10 ns, RXC 8 ns)
   :header-rows: 1

   * - Crossing
     - From, to
     - Destination
     - Kind
     - Held stable by, for
     - Bound ns
     - Routed ns, run
   * - gate pins
     - async, clk_sys
     - ``u_sampler.gate_pin``
     - synchronizer, three flops
     - nothing, every sample counts
     - 8.0
     - 3.15, r361
   * - MDIO input
     - async, clk_sys
     - ``u_phy.u_mdio.mdio_sync``
     - synchronizer
     - the PHY, about 500 ns before the sample
     - none, MDC runs at 1.95 MHz
     - 1.26, r361
   * - PLL lock status
     - async, clk_sys
     - ``u_sysregs.status_sync``
     - synchronizer
     - level
     - none, nextpnr does not time the PLL's LOCK output
     - no routed path
   * - PLL0 and PLL1 lock
     - async, every clock
     - ``u_rst_*.stages``
     - reset
     - reset synchronizer
     - none, asynchronous assertion
     - no routed path
   * - solver, capture and network reset requests
     - clk_sys, clk_sol, clk_mem and RXC
     - ``u_rst_sol``, ``u_rst_mem``, ``u_rst_rx``
     - reset
     - ``CONTROL`` holds the request for 16 clk_sys cycles
     - none, asynchronous assertion
     - 2.50, r361
   * - link resets
     - both ways between clk_sys and clk_sol, clk_mem and RXC, and between clk_sol and clk_mem
     - ``*_link.stages`` of every crossing
     - reset
     - reset synchronizer
     - none, asynchronous assertion
     - 6.69, r362 (clk_mem into clk_sol)
   * - clk_dac phase samples
     - clk_dac, clk_sol
     - ``u_tb_sol.phase_sample``
     - phase
     - fixed phase of the PLL0 outputs
     - 6.0
     - 1.13, r361
   * - step marker
     - clk_sol, clk_sys
     - ``u_tb_sys.marker_sync``
     - synchronizer
     - toggles once a step
     - 7.0
     - 1.92, r362
   * - step marker
     - clk_sol, clk_dac
     - ``u_tb_dac.marker_sync``
     - synchronizer
     - toggles once a step
     - 19.0
     - 2.48, r362
   * - slip flags
     - clk_sol and clk_dac, clk_sys
     - ``sol_slip_sync``, ``dac_slip_sync``
     - synchronizer
     - sticky level
     - 8.0
     - 2.67, r360
   * - clk_dac aligned status
     - clk_dac, clk_sys
     - ``u_sysregs.status_sync``
     - synchronizer, through logic
     - level
     - 8.0
     - 2.70, r362
   * - gate count bank
     - clk_sys, clk_sol
     - ``counts_sol``
     - held
     - timebase, written at clk_sys cycle 0 and captured 53.3 ns later, held for the step
     - 13.3
     - 1.98, r361
   * - solver and capture reset status
     - clk_sol and clk_mem, clk_sys
     - ``u_sysregs.status_sync``
     - synchronizer
     - level
     - 8.0
     - 2.42, r361
   * - posted queue write pointer
     - clk_sys, clk_sol
     - ``u_sol_crossing.u_queue.write_gray_sync``
     - gray
     - Gray code
     - 8.0
     - 1.53, r361
   * - posted queue entries
     - clk_sys, clk_sol
     - executor registers of ``posted_crossing``
     - held, through logic
     - write pointer, seen two clk_sol cycles after the write, until the read pointer passes
     - none, no timing arc through distributed RAM; the write pointer is bounded
     - no routed path
   * - posted queue read pointer, completion count
     - clk_sol, clk_sys
     - ``read_gray_sync``, ``done_sync``
     - gray
     - Gray code
     - 8.0
     - 1.55, r361
   * - posted failure flag, clk_sol side up
     - clk_sol, clk_sys
     - ``failed_sync``, ``dst_up_sync``
     - synchronizer
     - level
     - 8.0
     - 1.58, r361
   * - posted read results
     - clk_sol, clk_sys
     - ``src_rsp`` and ``failed_copy`` of ``posted_crossing``
     - held, through logic
     - completion count or synchronized failure flag, a clk_sol cycle before it moves until the next read
     - 8.0
     - 2.17, r361
   * - commit and clear-trip requests
     - clk_sys, clk_sol
     - ``req_sync`` of ``u_commit.crossing`` and ``u_safety.clear_crossing``
     - synchronizer
     - toggle, held until acknowledged
     - 13.3
     - 1.33, r362
   * - commit and clear-trip acknowledges, clk_sol side up
     - clk_sol, clk_sys
     - ``ack_sync``, ``dst_up_sync``
     - synchronizer
     - toggle, held until the next request
     - 8.0
     - 1.58, r361
   * - PHY lost and host silent
     - clk_sys, clk_sol
     - ``u_safety.cause_sync``
     - synchronizer
     - level, registered in clk_sys after its decode
     - 13.3
     - 1.92, r359
   * - trip and ``FAULT`` view
     - clk_sol, clk_sys
     - ``u_safety.view_sync``
     - synchronizer, one per bit
     - levels
     - 8.0
     - 1.75, r361
   * - trip into the links
     - clk_sol, clk_dac
     - ``u_output.trip_sync``
     - synchronizer
     - level
     - 20.0
     - 5.18, r361
   * - code bank
     - clk_sol, clk_dac
     - ``u_output.group[*].link.bank.q``
     - held
     - timebase, written at 240 ns and captured at 280 ns, held for the step
     - 20.0
     - 3.77, r359
   * - PHY receive clock level
     - RXC, clk_sys
     - ``u_phy_monitor.level_sync``
     - synchronizer, three flops
     - each level lasts 64 ns
     - 8.0
     - 1.31, r361
   * - receive FIFO write pointer
     - RXC, clk_sys
     - ``u_net.u_rx_fifo.write_gray_sync``
     - gray
     - Gray code
     - 8.0
     - 1.53, r359
   * - receive FIFO words
     - RXC, clk_sys
     - parser registers of ``u_net.u_rx``
     - held, through logic
     - write pointer, seen two clk_sys cycles after the write, until the read pointer passes
     - none, no timing arc through distributed RAM; the write pointer is bounded
     - no routed path
   * - receive FIFO read pointer, read side up
     - clk_sys, RXC
     - ``read_gray_sync``, ``read_up_sync``
     - gray, synchronizer
     - Gray code, level
     - 8.0
     - 1.36, r362
   * - region 4 request
     - clk_sys, clk_mem
     - ``u_mem_crossing.req_sync``
     - synchronizer
     - toggle, held until acknowledged
     - 10.0
     - 1.55, r360
   * - region 4 access
     - clk_sys, clk_mem
     - first transport registers of ``capture_ring``
     - held
     - request toggle, set with it and held until the acknowledge is seen
     - 10.0
     - 2.91, r360
   * - region 4 acknowledge, clk_mem side up
     - clk_mem, clk_sys
     - ``ack_sync``, ``dst_up_sync``
     - synchronizer
     - toggle, held until the next request
     - 8.0
     - 1.37, r362
   * - region 4 response
     - clk_mem, clk_sys
     - ``src_rsp`` of ``bus_crossing``
     - held, through logic
     - acknowledge toggle, until the next request
     - 8.0
     - 2.87, r361
   * - code FIFO write pointer
     - clk_sol, clk_mem
     - ``u_code_fifo.write_gray_sync``
     - gray
     - Gray code
     - 10.0
     - 1.57, r362
   * - code FIFO words
     - clk_sol, clk_mem
     - ``u_code_fifo.g_block.u_ebr`` (block RAM)
     - memory
     - write pointer, counted three clk_mem cycles after the write, until it is fetched into the read queue
     - none, inside the RAM
     - inside the block RAM
   * - code FIFO read pointer
     - clk_mem, clk_sol
     - ``u_code_fifo.read_gray_sync``
     - gray
     - Gray code
     - 10.0
     - 1.60, r361
   * - code FIFO read side up
     - clk_mem, clk_sol
     - ``read_up_sync``
     - synchronizer
     - level
     - 13.3
     - 1.33, r362
   * - readout request
     - clk_sys, clk_mem
     - ``u_readout.request_sync``
     - synchronizer
     - toggle, one packet at a time
     - 10.0
     - 3.39, r361
   * - readout packet number
     - clk_sys, clk_mem
     - ``u_readout.packet_near``, the first clk_mem transport register
     - held
     - request toggle, until the packet has left the readout FIFO
     - 10.0
     - 2.63, r359
   * - SDRAM ready, readout FIFO write side up
     - clk_mem, clk_sys
     - ``mem_ready_sync``, ``write_up_sync``
     - synchronizer
     - level
     - 8.0
     - 1.62, r359
   * - readout FIFO write pointer
     - clk_mem, clk_sys
     - ``u_readout_fifo.write_gray_sync``
     - gray
     - Gray code
     - 8.0
     - 1.88, r360
   * - readout FIFO words
     - clk_mem, clk_sys
     - ``u_readout_fifo.g_block.u_ebr`` (block RAM)
     - memory
     - write pointer, counted three clk_sys cycles after the write, until it is fetched into the read queue
     - none, inside the RAM
     - inside the block RAM
   * - readout FIFO read pointer, read side up
     - clk_sys, clk_mem
     - ``read_gray_sync``, ``read_up_sync``
     - gray, synchronizer
     - Gray code, level
     - 8.0 and 10.0
     - 1.82, r359
   * - trip and encoder pins
     - clk_sol, async
     - ``trip_n``, ``enc_a``, ``enc_b``, ``enc_z``
     - output
     - levels
     - none, read by the controller at its own pace
     - 7.71, r362
   * - PHY management pins
     - clk_sys, async
     - ``phy_mdc``, ``phy_mdio``, ``phy_reset_n``
     - output
     - MDIO changes half an MDC period from the sampling edge
     - none, 256 ns half period of MDC
     - 2.28, r361

Each routed figure is the worst arrival plus setup of that crossing over the
four seeds of the release round r359 to r362 (seeds 1 to 4 at commit
cc024f1), with the seed that gave it, from nextpnr's detailed timing.
A row that joins several entries of ``flow/crossings.toml`` gives the worst
of them. No crossing path of that round exceeded its bound on any seed, and
all 105,525 endpoints of each report were matched. The smallest margin is
4.85 ns, on the gate pins (r361), and the clk_dac phase samples follow with
4.87 ns (r361). In release 2.0 (r311 to r314, commit
e889c86) the solver reset request took up to 7.14 ns from the system
registers' decode across the die to its synchronizer. The requests now leave flip-flops whose copies
are moved beside their synchronizers after placement (section Floorplan),
and the worst of them takes 2.50 ns.

``tools/routed_figures.py`` reads these figures from the timing report of
each seed folder and prints the worst of every entry with its seed, bound
and margin, and the clocks of each seed. With ``--pins`` it also gives the
gate pin and SDRAM data enable arrivals of section Interface timing from
each detailed report::

    python3 tools/routed_figures.py --names r359,r360,r361,r362 --pins \
      build/flow/seed1 build/flow/seed2 build/flow/seed3 build/flow/seed4

It fails when a folder, a report or its crossing table is missing, when a
line does not parse or the table is cut short, when an entry of the crossing
list is missing from a report, and when a crossing is above its bound.

On r44, a run of the third round, the region 4 access took 8.25 ns through
the capture register decode, against the pair's tightest bound of 8.0 ns.
The ring now takes the held fields straight into the first of its two clk_mem
transport registers, and in the release round r359 to r362 the region 4
access took at most 2.91 ns (r360) against its own bound of 10.0 ns.

We ran the per-entry check on seed 1 of commit e50e447 (clk_sys reached 105.76
MHz there). All 94,361 endpoints of the report were matched, 177 of them are
reached from more than one clock, and every bounded entry with a path stayed
inside its bound. The smallest margins were 3.04 ns for the region 4 access
(6.96 ns) and 3.67 ns for the SDRAM data output enable (5.33 ns). Four
entries that were bounded then had no path in the report, so the check
failed on them, and they now carry no bound of their own (their pointers and
synchronizers are bounded instead):

* PLL lock status, because nextpnr does not time the LOCK output of the PLL.
* Posted queue entries, receive FIFO words and code FIFO words, because
  nextpnr has no arc from the write clock of a distributed RAM to its read
  data, so the held words are timed only from the read address.

Hold
~~~~

nextpnr 0.11 computes min arrivals but prints no hold result, so ``make
timing`` checks hold from the detailed report as well. For each clock it takes
the smallest same-clock min arrival at every register input and subtracts the
hold time that nextpnr's model gives that input, read from the Trellis speed 7
timing data at its install path. A slice flop needs 0.268 ns at DI, 0.269 ns at
M and 0.133 ns at CE. Block RAM and distributed RAM inputs have their own
figures, and nextpnr gives I/O registers none. nextpnr adds no clock routing
delay on the global nets, and neither do we, so clock skew is not covered. The
worst slack of each clock is printed and a negative one fails.

The check fails with hold not analysed when nextpnr has not computed a min
arrival (it leaves the largest delay value in its place when it times setup
only), when a register input has no hold figure, and when the timing data, the
netlist or the detailed section is missing. The runs up to r44 therefore count
as not analysed for hold. Out-of-context unit runs check their clocks only and
leave hold out.

The tests (``tests/test_timing_report.py``) place and route the two-clock case
on the LFE5U-85F and require the check to pass on it, and to fail with a
crossing over its own bound, an unlisted crossing endpoint, an unlisted pin
path, a bounded entry without a path, a missing detailed section, a negative
hold slack, a missing min arrival and missing timing data.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Every reset passes a ``reset_sync`` of its destination clock, which asserts
asynchronously and releases through three flops. The release is a path of the
destination clock from the third flop to the reset pins, so nextpnr times its
removal against the destination period like any other path. The solver reset
is timed the same way through its global buffer. The release into the chain
itself is untimed and needs no bound. Only the first flop takes a value (0)
that differs from its reset value, so it is the only one that a late release
can leave metastable, and two flops follow it.

Crossings through logic
~~~~~~~~~~~~~~~~~~~~~~~

Two levels reach their synchronizer through logic. The clk_dac aligned status is ANDed with clk_sys levels ahead of
``status_sync``, which is safe, because only one input of the AND is
asynchronous. The reset requests of ``CONTROL`` leave the system registers
on flip-flops and pass only the OR with the PLL lock loss ahead of their
reset synchronizers (section Floorplan), so no decode of the hold counters
can glitch there. The PHY lost level (``quiet == 16``) and the host silent
level (``count == TIMEOUT``) used to be decoded from clk_sys counters ahead
of ``u_safety.cause_sync``, where a glitch of the 21-bit watchdog count
while it carries could latch ``FAULT`` bit host silent. Each now passes a
clk_sys register after its decode, and the structural check finds no path
through logic into ``cause_sync``.

Grown configuration
-------------------

The grown tile has 13 lanes and takes 22 states at the same 1 µs step. It is
the image of releases 2.0 and 2.1. ``rtl/lunette_pkg.sv`` sets ``LANES = 13`` and
``C_MAX = 30``, and every offset is derived from these two sizes (section
Fixed offsets). Each tile holds six lane pairs and one lone lane. The
12-lane image of release 1.0 is not kept as a build option. It rebuilds from
the release 1.0 commit, 77f600d.

A solve needs ``2C + Lp`` cycles from its first column at the lanes to its
last result, which is 74 of the 75 cycles of a step after growth (70 in the
release). Three margins of the hazard table fall to one or near it: the last
result against the end of the step (1), the other tile's export against the
input fetch (1), and the slot-2 rows against state column ``n1``
(``n1 - 1``, so the compiler must place at least two slot-1 state columns
first). The gate-to-frame latency is 2,924 ns, 76 ns under the limit.

.. list-table:: Whole image after packing, LFE5U-85F, release 1.0 (commit 77f600d, release run), release 2.0 (commit e889c86, r311) and release 2.1 (commit cc024f1, r359)
   :header-rows: 1

   * - Resource
     - Release 1.0
     - Release 2.0
     - Release 2.1
     - Available
   * - LUT cells (``TRELLIS_COMB``)
     - 57,629 (69 %)
     - 62,301 (74.5 %)
     - 62,912 (75.2 %)
     - 83,640
   * - LUT4 plus two per CCU2C, from synthesis
     - 54,026
     - 58,650
     - 59,235
     -
   * - flip-flops
     - 46,881 (56 %)
     - 51,041 (61 %)
     - 52,033 (62 %)
     - 83,640
   * - block RAMs (DP16KD, 6 of them PDPW16KD in the netlists of release 2.0 and 2.1)
     - 115 (55 %)
     - 124 (60 %)
     - 124 (60 %)
     - 208
   * - multipliers (MULT18X18D)
     - 106 (68 %)
     - 114 (73 %)
     - 114 (73 %)
     - 156

Release 2.0 takes about 4,700 LUT cells, 9 block RAMs and 8 multipliers more
than release 1.0. The two added lanes bring 8 of the block RAMs and all 8
multipliers, and with the wider row ports of both tiles they take most of
the LUT cells. The ninth block RAM holds the capture code FIFO, and the
timing, design-review and capture changes of release 2.0 take the rest of
the LUT cells. Release 2.1 adds 611 LUT cells and 992 flip-flops to
release 2.0 (r359 against r311) and the same block RAMs and multipliers.
Of these, 114 LUT cells and 203 flip-flops came after r351 (commit 703844c)
with the last bridge change, and by the source lines of the synthesized
netlist all 203 flip-flops lie in the bridge and its stream buffers and
slices. The rest came with the earlier changes of release 2.1. The packed
counts are the same on all four seeds. The grown image is placed and
routed with all 26 lanes locked (section Floorplan, ``runs/pnr``). The top-level testbench runs it against
the model, with every DAC frame compared at the pins (``runs/tb_short/README.md``). The bit-exact model, the double
reference and the model compiler are built at 13 lanes, 26 rows and 30
columns, with rows 12 and 25 on the lone lane. The lone lane (``lane`` with
its own row end) and a lane pair run bit for bit against the model in
``make lane-test`` (43,032 and 86,062 checks at commit 35d8db7), both slots
at 30 columns included.

Area
----

Lane
~~~~

Before the row end was shared, a lone lane took 1,840 LUT4 and 1,607
flip-flops, counting a CCU2C as two LUT4. Each sub-block below was
synthesized with ``synth_ecp5 -nowidelut`` as its own top, with the pipeline
registers around it as its ports.

.. list-table::
   :header-rows: 1

   * - Sub-block of a lone lane
     - LUT4
     - FF
   * - coefficient port, parity write and check, host read delay
     - 80
     - 39
   * - operand delay to the memory word
     - 0
     - 64
   * - partial-product adds (two carry chains)
     - 56
     - 217
   * - exponent sum, coarse exponent loop, shift counts, loop select
     - 82
     - 65
   * - fine shift by ``r`` (0 to 15)
     - 211
     - 63
   * - coarse term shift, sticky, ones' complement
     - 158
     - 69
   * - accumulator loop (five-way window select, 72-bit add, preload load, final window)
     - 369
     - 144
   * - column control pipelines
     - 2
     - 52
   * - row end, normalize and round only
     - 92
     - 95
   * - row end, front shared by result and preload
     - 395
     - 212
   * - residual and preload (mask, incrementer, window pipeline, store)
     - 404
     - 587
   * - sum of the rows (flattened lane: 1,840 and 1,607)
     - 1,849
     - 1,607

The row end is 891 LUT4 and 894 flip-flops of it, and a lane uses it twice a
step, which is why two lanes now share one (section Lane pairs). The figures
below come from flattened synthesis of the pair alone, halved per lane, as in
the lane out-of-context record (``runs/lane_ooc``).

.. list-table::
   :header-rows: 1

   * - Design, per lane
     - LUT4
     - FF
     - 24 lanes, LUT4
   * - lone lane with its own row end
     - 1,840
     - 1,607
     - 44,160
   * - pair, shared row end
     - 1,448
     - 1,257
     - 34,740
   * - plus 2048x9 coefficient blocks
     - 1,401
     - 1,257
     - 33,624
   * - plus product adds in one stage
     - 1,406
     - 1,166
     - 33,744
   * - plus the window select from a flip-flop (built)
     - 1,402
     - 1,166
     - 33,648
   * - lone lane with all changes (after growth)
     - 1,803
     - 1,552
     -

The pair glue is 83 LUT4 (the 72-bit window and 5-bit exponent select) and 6
flip-flops. The shared row end is 918 LUT4 and 1,081 flip-flops, 187
flip-flops above a lone one for the second preload store and result
register. Out of context the pair meets 100 MHz on three seeds (118.02,
117.08 and 115.69 MHz).

Tile
~~~~

A tile's own logic, without its lanes, takes about 5,000 LUT4 in the
sub-block synthesis below and 5,212 in the release run (section Units). Each
sub-block was synthesized on its own with ``synth_ecp5 -nowidelut``, and the
tile as a whole with stand-ins for its six lane pairs (59 LUT4 a pair, which
keep every lane port alive), from which the stand-ins were subtracted.
Coupling is what remains of the whole tile after the sub-blocks. It is
negative because the whole-tile run optimizes across the block boundaries. No
placement was run for these figures.

.. list-table:: One tile, release configuration
   :header-rows: 1

   * - Sub-block
     - Module
     - LUT4
     - FF
     - DPR16X4
     - EBR
     - MULT18
   * - sequencer and column fanout
     - ``tile_sequencer``
     - 131
     - 802
     - 0
     - 0
     - 0
   * - switch groups
     - ``switch_groups``
     - 561
     - 119
     - 0
     - 0
     - 0
   * - input formation
     - ``input_former``, ``fp_mul``
     - 875
     - 552
     - 8
     - 2
     - 4
   * - registers and tables
     - ``tile_regs``
     - 1,278
     - 647
     - 34
     - 5
     - 0
   * - row results
     - ``tile_results``
     - 2,178
     - 1,264
     - 0
     - 0
     - 0
   * - coupling, by difference
     - ``tile``
     - -28
     -
     -
     -
     -
   * - tile without lanes
     - ``tile`` minus the stand-ins
     - 4,995
     - 4,452
     - 42
     - 7
     - 4

After growth the tile without its 13 lanes takes 5,347 LUT4, because every
row port and row table grows with ``2L``.

The row results take 44 % of the tile. They hold four read ports over the 24
rows, each a one-hot AND-OR tree of 32 bits: the column broadcast, the service
port (export, input rows and sense rows) and the two ports of the DAC
channels. A 24-way AND-OR costs about 17 LUT4 per bit, so each port is about
544 LUT4. No port can be shared with another, because each is busy in the
cycles where the others are (the column port in cycles 4 to 59, the service
port in 2, 5 to 12 and 49 to 60, the DAC ports in 1 to 9). In the register
file the host read-back multiplexer is about 370 LUT4, the selection of the
answering lane's coefficient word about 230, and the valid bits of the tables
about 65. The read-back stays, because every register is readable through the
bridge. Input formation is mostly carry logic (158 CCU2C).

Two savings would need a change outside the tile. If each lane returned zero
coefficient data when it was not read, the lane selection would become a
plain OR, saving about 115 LUT4 per tile. Feeding the DAC channels through
one port per tile would save 544 LUT4 per tile, but a channel may name any row
of either tile, so both channels of a cycle can need the same tile, and
serializing them adds 8 cycles (107 ns) to the latency, which the grown
configuration cannot afford (2,924 ns plus 107 is above 3 µs).

Units
~~~~~

In the release run every unit was synthesized alone with plain
``synth_ecp5`` and placed and routed out of context (``runs/ooc_units``).
That flow allows wide-LUT muxes and ran at the release commit, so its figures
differ a little from the ``-nowidelut`` figures above (a lane pair takes 2,853
LUT4 there and 2,804 above). The tile ran with stand-in lanes, and its 354
stand-in LUT4 are taken off.

.. list-table:: Units against the customer's table, release run at commit 77f600d
   :header-rows: 1

   * - Customer's unit
     - Planned LUTs
     - LUT4, CCU2C as two
     - Units out of context
   * - dot-product lanes (24)
     - 31,200
     - 34,236
     - ``lane_pair``, 12 x 2,853
   * - tile sequencer, topology select, coupling (2)
     - 3,600
     - 10,424
     - ``tile`` less stand-ins, 2 x 5,212
   * - gate sampler and duty averaging
     - 1,500
     - 579
     - ``gate_sampler``
   * - DAC links, scaling, encoder emulation
     - 1,500
     - 2,382
     - ``output_unit``
   * - gigabit MAC and UDP bridge
     - 3,000
     - 5,174
     - ``net_stack`` 2,206, ``udp_bridge`` 2,968
   * - SDRAM controller, trigger, capture ring
     - 2,500
     - 1,430
     - ``capture_core``
   * - register bus, clocks, resets, health
     - 1,200
     - 1,000, in part
     - ``system_regs`` 553, ``phy_manager`` 221, ``safety``, ``bus_crossing``, ``commit_crossing``, ``phy_clock_monitor``, ``step_counter``, two ``step_follower``

The last row leaves out the posted crossing, the bus register stage, the
clk_sol region decode, the gate count capture register, the host watchdog,
the clocks and the reset synchronizers, which have no run of their own. The
lanes, the tiles, the output unit and the network side are above the plan,
and the capture side and the gate sampler below it. The register units that
have a run take 1,000 LUT4 against the 1,200 planned, but their row is
incomplete.

Grown image
~~~~~~~~~~~

The grown image was measured the same way in the release 2.0 run (commit
6c601aa). The lanes are
counted from the lane runs of ``runs/lane_ooc`` (``-nowidelut``), twelve
pairs of 2,796 LUT4 and two lone lanes of 1,792, and each tile from
``tile`` less its stand-ins (six pairs of 57 LUT4 and a lone lane of 34,
each synthesized alone). The customer's lane figure is taken for 26 lanes.

.. list-table:: Units of the grown image against the customer's table, ``make ooc-units`` in the release 2.0 run and the lane runs of ``runs/lane_ooc``
   :header-rows: 1

   * - Customer's unit
     - Planned LUTs
     - LUT4, CCU2C as two
     - Units out of context
   * - dot-product lanes (26)
     - 33,800
     - 37,136
     - ``lane_pair`` 12 x 2,796, ``lane`` 2 x 1,792
   * - tile sequencer, topology select, coupling (2)
     - 3,600
     - 10,900
     - ``tile`` less stand-ins, 2 x 5,450
   * - gate sampler and duty averaging
     - 1,500
     - 579
     - ``gate_sampler``
   * - DAC links, scaling, encoder emulation
     - 1,500
     - 2,443
     - ``output_unit``
   * - gigabit MAC and UDP bridge
     - 3,000
     - 5,198
     - ``net_stack`` 2,245, ``udp_bridge`` 2,953
   * - SDRAM controller, trigger, capture ring
     - 2,500
     - 1,879
     - ``capture_core``
   * - register bus, clocks, resets, health
     - 1,200
     - 1,000, in part
     - as in the release table

The rows add up to 59,135 LUT4. After packing, the grown image of release
2.1 takes 62,912 of 83,640 LUT cells (75.2 %), 52,033 flip-flops (62 %), 124
of 208 block RAMs and 114 of 156 multipliers (r359, commit cc024f1), and
synthesis of the same commit gives 59,235 LUT4 with a CCU2C as two (49,435
LUT4 and 4,900 CCU2C). The plan carried about 54,600 LUTs, 128 block RAMs
and 114 multipliers after growth, so the image is about 4,600 LUT4 (8 %)
above it and 4 block RAMs below. The excess is in the tiles' own
logic (10,900 against 3,600 in the customer's table) and the network side
(5,198 against 3,000). The lanes take 37,136, which is 3,336 above the
customer's 1,300 a lane and under the plan's 1,570 a lane (40,820).

Floorplan
---------

Each lane's four multipliers and four coefficient RAMs are locked to
neighbouring sites, the multipliers in one multiplier row and the RAMs in
the RAM row below it, so the lane's logic lies in the twelve rows between
them. The die has three multiplier rows (Y = 10, 34 and 58) and four RAM rows
(Y = 22, 46, 70 and 82) of 52 sites each, and a lane takes four sites of
each kind. The 26 lanes fill three bands with 9, 9 and 8 lanes, which uses
104 of the 156 multipliers. Within a band the lanes are spread evenly over
the width of the die, and the free sites between them are left to the
other units. The two lanes of a pair
take neighbouring places, and the lone lane of each tile is locked like any
other lane.

.. list-table:: Lane bands
   :header-rows: 1

   * - Band
     - Multiplier row
     - RAM row
     - Lanes from left to right
   * - upper
     - 10
     - 22
     - tile 0 pairs 0 to 3, tile 0 lone lane
   * - middle
     - 34
     - 46
     - tile 0 pairs 4 and 5, tile 1 lone lane, tile 1 pairs 0 and 1
   * - lower
     - 58
     - 70
     - tile 1 pairs 2 to 5

``flow/floorplan.py`` applies this before placement and finds the lanes
under their pair and lone-lane names. No pair is split across two bands.
The middle band's RAM row leaves its first eight sites free for the units by
the RGMII pins, so its nine lanes share the other 44. The lane logic is not
constrained, because the placer keeps it next to its blocks. Without the
floorplan the placer spread one lane's multipliers over the whole die width
and the design did not route (``runs/pnr``).

The I/O floorplan is given by the pinout document: the network on the
left, the SDRAM on the right, and the gates, DAC links, encoder and trip along
the bottom. PLL0 sits at its lower-left site, next to the oscillator pin.

The block RAMs and multipliers outside the lanes are placed by the same
script, and the logic of their units follows them. The four RAMs of the
network stack and the bridge and the EBR of the capture readout FIFO take the
reserved sites of the middle band by the RGMII pins. The EBR of the capture
code FIFO takes the free site nearest the middle of the SDRAM pins, which is
at x = 111 of row 22. Tile 0's own RAMs (register, map, live-value and sine
memories, seven a tile) take the free RAM sites nearest the centre of its
lane blocks, near x = 56, y = 29. Tile 1's
seven take the bottom RAM row (y = 82) under the centre of its lanes, near
x = 73. Tile 1's logic settles between the lowest band and the bottom edge,
and on seeds that anchored its RAMs at the centre of its lane blocks (y = 61)
the worst clk_sol paths ran 40 rows up into a RAM of the middle band.

Each tile's input multiplier (four blocks) takes the free multiplier sites
nearest that tile's RAMs, which are in row 34 for tile 0 and row 58 for
tile 1. Left free, one seed placed tile 1's in the top row, and its operand
path crossed the die twice. The output unit's two scaling multipliers take
the free sites nearest the DAC pins in the bottom right corner, which are at
x = 109 and 110 of row 58. They pull the unit, which has no block RAM,
towards its pins. With the 104 lane multipliers this makes 114 of the 156.

The table gives the placement of r359, the committed seed, from its
placement dump. The centre is the mean position of a unit's cells, with x
from 0 to 126 left to right and y from 0 to 95 top to bottom.

.. list-table:: Units in the placement of r359
   :header-rows: 1

   * - Unit
     - Where
     - Centre (x, y)
     - Constrained by
   * - lanes
     - the three bands, tile 0 above, tile 1 below
     - 69, 39
     - their multipliers and RAMs, locked
   * - tile logic (sequencer, registers, inputs, results)
     - next to the lanes of each tile, with more than a third of the cells of both tiles in rows 70 and below
     - 67, 54
     - each tile's seven RAMs and four input multipliers
   * - network stack, bridge
     - by the left bank, mostly below the RGMII pins (rows 35 to 44)
     - 16, 69
     - their four RAMs, by the RGMII pins
   * - capture unit
     - in two parts, the clk_mem side by the SDRAM pins (94, 43) and the readout side between the readout FIFO's EBR and the bridge (21, 66)
     - 77, 50
     - a region by the SDRAM pins for the ring, the controller and the code buffer, the code FIFO's EBR by the SDRAM pins and the readout FIFO's EBR by the RGMII pins
   * - posted crossing
     - between the bridge and the centre
     - 43, 52
     - nothing
   * - output unit
     - the lower right, on the lowest multiplier row above the DAC pins (rows 83 to 95)
     - 94, 57
     - its two multipliers, nearest the DAC pins
   * - gate sampler
     - the bottom left, level with the gate pins (rows 74 to 92 of the left edge)
     - 47, 89
     - nothing

The output unit cannot sit lower, because its multipliers must be in a
multiplier row (y = 10, 34 or 58), and 58 is the lowest. Nine in ten of its
cells lie between rows 46 and 69.

The capture unit is placed in two parts. Its clk_mem side, the ring
(``u_capture.u_core.u_ring``), the controller (``u_ctrl``), the code buffer
(``u_code_buffer``) and the code FIFO (``u_code_fifo``), holds 1,993 cells
and lies by the SDRAM pins, with the ring at column 88, the controller at 98,
the code buffer at 96 and the code FIFO at 105, below its EBR. The readout
side (``u_readout``, ``u_readout_fifo`` and ``u_word_output``, 790 cells,
most of them clk_sys logic that feeds the bridge) lies at column 21, row 66,
between the readout FIFO's EBR and the bridge. The whole unit's centre
therefore falls between the two, at column 77, row 50. In r311 of release
2.0 the readout side held 1,370 cells at column 18, row 77, and in r351 of
commit 703844c 1,395 cells at column 18, row 74. The cells are counted by
their names, which synthesis takes from a nearby net, so a side's count can
move between netlists while its RTL stays the same, as the readout's did. The transport
registers between the two sides are left free, so that they spread over the
distance.

The region of columns 88 to 125 and rows 4 to 56 holds the ring, the
controller and the code buffer, because without it they settled left of the
centre. The five trial rounds r251 to r294 in ``runs/pnr`` had no region,
and wherever their record gives the place, the ring lay at columns 31 to 54
and the controller at 46 to 59, even with the code FIFO's EBR by the SDRAM
pins and transport registers on every link to the left side. The readout
FIFO stays by the bridge that reads it. With the readout FIFO by the SDRAM
pins, clk_sys missed 125 MHz on every seed of r111 to r114 (100.8 to
117.1 MHz), where the readout handshake crossed the die twice in one clk_sys
cycle, and on three seeds of r261 to r264, where the readout's clk_sys logic
followed its FIFO to the right edge.

The picture in ``runs/pnr`` shows the placement of r359 coloured by unit.
The capture region is the only region constraint. It holds 1,364 cells at
commit cc024f1 (1,428 at 703844c and 1,394 in release 2.0), without the
transport registers, and they place in about the same time as without it.
The analytic placer took 279 to 344 s on r311 to r314, against 325 to 474 s
on r241 to r244 without the region. It took 1,303 to 1,599 s on r351 to
r354, where every stage of that release run took two to four times as long
as in the release run before it, and 811 to 1,022 s on r359 to r362, which
ran beside a CI run for their first 35 minutes. Neither round's times are
compared with the others. Regions for whole units
were tried once and kept the placer from finishing its first iteration. The
strict legaliser of nextpnr 0.11 looks for a site in a window around the
cell's solved position and only clamps that window to the region, so a cell
solved far outside its region is tried many thousands of times before the
window reaches it.

The solver reset, which reaches about 8,700 flip-flops, is driven through a
global buffer (DCCA), like the seven clocks, because in general routing it
was the most congested net.

Each domain reset request leaves the system registers through a copy flop
(``u_sysregs.reset_sol``, ``reset_mem``, ``reset_net`` and ``reset_rx``) that
feeds one synchronizer through the OR with the PLL lock loss, and nextpnr
times the path from the copy through the OR into the asynchronous reset pins
in clk_sys. ``flow/reset_copies.py`` runs after placement and moves each OR
and then its copy to the free sites nearest the flops of their synchronizer.
The synchronizers stay where the placer put them, by the logic that they
reset, and only the path from the decode flop to the copy, which has no
logic, covers the distance. The script stops the run when a copy does not
drive exactly one OR of its synchronizer. When no free site lies within 12
tiles it leaves the copy where the placer put it and says so. We ran it on a small design holding the system registers and
the four synchronizers, with every copy first locked in a corner of the die,
and each copy ended one tile from its OR. On the whole image (r359 to r362)
the script found a site within 12 tiles for every OR and every copy, but
the copy ended within two tiles of its OR for only 9 of the 16
synchronizers of the four seeds. Four more ended 3 tiles away (the solver
and capture resets on r360 and the capture reset on r361 and r362), two
4 tiles away (the network reset on r360 and the solver reset on r361), and
the solver reset copy of r359 7 tiles away. For that copy no free legal
site lay nearer the synchronizer than its own placed site at column 59,
row 7, so the script reports a move from that site to itself, while the OR
went to column 66, row 5. That request took 2.16 ns. The longest domain
reset request of the round took 2.50 ns, the solver reset on r361 (section
Routed bounds). On r352 of 703844c no legal site was free within 12 tiles of
the solver reset synchronizer, and its copy stayed 12 rows from its OR.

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

The customer's table gives 1,300 LUTs per lane, 31,200 for 24 lanes, 3,600
for the two tiles' sequencer, topology select and coupling, and 44,500 for
the image. We keep the customer's figures as the target. A lane in a pair
takes 1,402 LUT4, so 24 lanes take 33,648 and miss the customer's figure by
102 LUTs each (2,448 in all). The two tiles around their lanes take about
10,424 LUT4 (2 x 5,212, release run) against 3,600, because their four row
ports alone exceed the customer's figure (section Area). Both misses are in the
known-issues list.
