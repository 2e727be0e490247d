Lunette HIL image: interface
============================

This document gives everything that can be seen at the pins, on the register
bus, in host packets and in load images. The arithmetic and the schedule
behind these values are in the specification, which this document cites as
"the specification".

Top-level ports
---------------

Every port of ``lunette_top`` is locked to a ball of the CABGA554 package in
``constraints/lunette.lpf``. The pinout is written by side and is not moved.
The ball and bank of each port are listed in the generated table
``doc/pinout.rst``. Directions are seen from the FPGA.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Side, bank
     - I/O standard
     - Clock
     - Function
   * - ``clk_osc``
     - 1
     - in
     - left, 6 (PLL0 input pin)
     - LVCMOS33
     - own
     - 25 MHz oscillator
   * - ``rgmii_txc``
     - 1
     - out
     - left, 7
     - LVCMOS25
     - clk_sys90
     - RGMII transmit clock (ODDRX1F)
   * - ``rgmii_tx_ctl``, ``rgmii_txd``
     - 1, 4
     - out
     - left, 7
     - LVCMOS25
     - clk_sys
     - RGMII transmit (ODDRX1F)
   * - ``rgmii_rxc``
     - 1
     - in
     - left, 7 (PCLK pin)
     - LVCMOS25
     - own (clk_rx)
     - RGMII receive clock
   * - ``rgmii_rx_ctl``, ``rgmii_rxd``
     - 1, 4
     - in
     - left, 7
     - LVCMOS25
     - clk_rx
     - RGMII receive (IDDRX1F)
   * - ``phy_mdc``
     - 1
     - out
     - left, 7
     - LVCMOS25
     - clk_sys
     - management clock, held low (not built)
   * - ``phy_mdio``
     - 1
     - inout
     - left, 7
     - LVCMOS25
     - clk_sys
     - management data, released (not built)
   * - ``phy_reset_n``
     - 1
     - out
     - left, 7
     - LVCMOS25
     - clk_sys
     - PHY reset, released 10 ms after lock
   * - ``sdram_clk``
     - 1
     - out
     - right, 2
     - LVCMOS33
     - clk_mem_pin
     - SDRAM clock (ODDRX1F)
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - 5
     - out
     - right, 2 and 3
     - LVCMOS33
     - clk_mem
     - SDRAM command, held at deselect with CKE low (not built)
   * - ``sdram_ba``, ``sdram_a``
     - 2, 13
     - out
     - right, 2 and 3
     - LVCMOS33
     - clk_mem
     - SDRAM bank and address, held at zero (not built)
   * - ``sdram_dq``
     - 16
     - inout
     - right, 2 and 3
     - LVCMOS33
     - clk_mem
     - SDRAM data, released (not built)
   * - ``sdram_dqm``
     - 2
     - out
     - right, 2 and 3
     - LVCMOS33
     - clk_mem
     - SDRAM byte masks, held high (not built)
   * - ``gate_in``
     - 24
     - in
     - bottom group
     - LVCMOS33
     - async
     - controller gate signals, leg ``j`` is ``gate_in[2j]`` (upper) and ``gate_in[2j+1]`` (lower)
   * - ``dac_data``
     - 16
     - out
     - bottom group
     - LVCMOS33
     - clk_dac
     - serial data of DAC channel ``n``
   * - ``dac_sclk``
     - 4
     - out
     - bottom group
     - LVCMOS33
     - clk_dac
     - serial clock of channels ``4g`` to ``4g+3`` (ODDRX1F)
   * - ``dac_sync_n``
     - 4
     - out
     - bottom group
     - LVCMOS33
     - clk_dac
     - frame sync of channels ``4g`` to ``4g+3``, low during a frame
   * - ``enc_a``, ``enc_b``, ``enc_z``
     - 3
     - out
     - bottom group
     - LVCMOS33
     - clk_sol
     - encoder emulation, held low (not built)
   * - ``trip_n``
     - 1
     - out
     - bottom group
     - LVCMOS33
     - async assert
     - trip output, low when tripped

The bottom group is bank 4 and the lowest ball rows of banks 6 and 3, because
bank 4 has only 14 general-purpose pins and the group needs 52. The
specification gives the arithmetic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - MHz
     - Cycles per step
   * - clk_ref
     - ``clk_osc``
     - 25
     - 25
   * - clk_sys
     - PLL0 CLKOP, VCO 750 MHz
     - 125
     - 125
   * - clk_sys90
     - PLL0 CLKOS, 90 degrees
     - 125
     - 125
   * - clk_sol
     - PLL0 CLKOS2
     - 75
     - 75
   * - clk_dac
     - PLL0 CLKOS3
     - 50
     - 50
   * - clk_mem
     - PLL1 CLKOP, VCO 600 MHz
     - 100
     - 100
   * - clk_mem_pin
     - PLL1 CLKOS
     - 100, phase set by the SDRAM budget
     - 100
   * - clk_rx
     - ``rgmii_rxc``
     - 125
     - not related

Register bus
------------

The register bus is a 32-bit bus in clk_sys with one transfer outstanding.
A master raises ``valid`` with ``write``, ``addr`` and ``wdata`` and holds them
until ``ready`` is high for one cycle, which also returns ``rdata`` and
``error``. Addresses are byte addresses and must be word aligned. Accesses to
solver and output registers cross into clk_sol with a request and acknowledge
toggle pair and take 50 to 85 ns.

An access ends with ``error`` set and no effect when:

* the address is not mapped, or not word aligned;
* the register is in a domain that is held in reset;
* it is a coefficient write to a tile that is running;
* it is a write to a read-only register.

The region is selected by ``addr[23:20]``.

.. list-table::
   :header-rows: 1

   * - ``addr[23:20]``
     - Region
     - Domain
   * - 0
     - system
     - clk_sys
   * - 1
     - tile 0 (grid side)
     - clk_sol
   * - 2
     - tile 1 (machine side)
     - clk_sol
   * - 3
     - output (DAC channels, encoder)
     - clk_sol
   * - 4
     - capture (not built)
     - clk_mem

System registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``ID``
     - R
     - 0x4C4E5431
   * - 0x0004
     - ``VERSION``
     - R
     - image version, 0x00010000
   * - 0x0008
     - ``STATUS``
     - R
     - 0 PLL0 locked, 1 PLL1 locked, 2 trip asserted, 3 timebase aligned, 4 solver domain in reset, 5 capture domain in reset, 6 network domain in reset
   * - 0x000C
     - ``FAULT``
     - R
     - latched causes, see below
   * - 0x0010
     - ``CONTROL``
     - W
     - write 1 to act: 0 clear trip, 1 reset solver domain, 2 reset capture domain, 3 reset network domain, 4 commit live values
   * - 0x0014
     - ``WATCHDOG``
     - RW
     - 0 host-silence watchdog enabled (reset value 1)
   * - 0x0018
     - ``STEP``
     - R
     - step count of clk_sys, wraps at 2^32

``FAULT`` bits are: 0 tile 0 overrun, 1 tile 1 overrun, 2 tile 0 parity,
3 tile 1 parity, 4 tile 0 arithmetic, 5 tile 1 arithmetic, 6 PHY clock lost,
7 host silent, 8 solver domain reset, 9 output arithmetic (DAC code not a
number). Any bit latches the trip. After power-on, bit 8 is set, so the board
starts tripped and the host must clear it.

A write of ``CONTROL`` bit 0 clears every ``FAULT`` bit whose cause has gone
and releases the trip when no bit is left. A domain reset bit holds that domain
in reset for 16 clk_sys cycles and is then released through the domain's own
synchronizer.

Tile registers
~~~~~~~~~~~~~~

Offsets are within the tile region (tile ``t`` at ``0x100000 * (t + 1)``).
``L`` is the lane count of a tile (12), and rows ``0`` to ``L - 1`` are computed
in slot 1 by lanes ``0`` to ``L - 1``, rows ``L`` to ``2L - 1`` in slot 2 by the
same lanes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``RUN``
     - RW
     - 0 run. A rising edge starts with the initial step, a falling edge halts at the next step boundary
   * - 0x0004
     - ``TILE_STATUS``
     - R
     - 0 running, 1 overrun, 2 parity, 3 arithmetic, [12:8] present topology, [17:16] group 0 state, up to [23:22] group 3 state
   * - 0x0008
     - ``COLUMNS``
     - RW
     - [5:0] column count ``C`` (1 to 31). With 12 lanes a step has room for 28
   * - 0x000C
     - ``EXPORT``
     - RW
     - [4:0] row whose result is sent to the other tile
   * - 0x0100 + 4c
     - ``COLUMN[c]``
     - RW
     - source of column ``c`` (0 to 31): [4:0] row, or with bit 5 set, input ``[2:0]``
   * - 0x0200 + 4r
     - ``ROW_MODE[r]``
     - RW
     - row ``r`` (0 to 23): 0 keep state, 1 residual feedback
   * - 0x0300 + 4i
     - ``INPUT[i]``
     - RW
     - input ``i`` (0 to 7): [1:0] operand a kind, [7:2] a index, [10:8] operand b kind, [15:12] b index, [19:16] b second index
   * - 0x0400 + 4v
     - ``LIVE[v]``
     - RW
     - shadow of live value ``v`` (0 to 15), binary32
   * - 0x0440
     - ``PHASE_STEP``
     - RW
     - shadow of the phase increment per step, unsigned fraction of a turn
   * - 0x0500 + 32g
     - ``GROUP[g].CONFIG``
     - RW
     - group ``g`` (0 to 3): [1:0] kind (0 unused, 1 leg, 2 diode), [5:2] leg, [7:6] initial state, [12:8] current row, [20:16] low-side voltage row, [28:24] high-side voltage row
   * - 0x0504 + 32g
     - ``GROUP[g].CURRENT_THRESHOLD``
     - RW
     - binary32, not negative
   * - 0x0508 + 32g
     - ``GROUP[g].VOLTAGE_THRESHOLD``
     - RW
     - binary32, not negative
   * - 0x0800 + 4k
     - ``MAP[k]``
     - RW
     - [4:0] topology for key ``k`` (0 to 255), where key bits ``[2g+1:2g]`` are the state of group ``g``
   * - 0x80000 + 0x2000 l + 4w
     - ``COEFFICIENT[l][w]``
     - RW, write only while halted
     - binary32 coefficient of lane ``l``, word ``w = {topology[4:0], slot, column[4:0]}``

Operand a kinds are 0 live value ``LIVE[a index]``, 1 the other tile's
exported row, 2 this tile's row ``a index``, 3 zero. Operand b kinds are 0 the
value 1.0, 1 the on-time count of leg ``b index``, 2 the count of leg
``b index`` minus the count of leg ``b second index``, 3 the sine table at the
tile phase plus offset ``b index`` (0, 1/3, 2/3 or 1/4 turn), 4 live value
``LIVE[b index]``. The counts are the dead-time corrected counts of the
specification.

Group states are 0 blocked, 1 upper conducting, 2 lower conducting. Column 31
of topology 0 in each slot is not part of any row. It holds the initial value
of the row that the initial step loads.

Output registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x0000 + 16n
     - ``DAC[n].SOURCE``
     - RW
     - channel ``n`` (0 to 15): [0] tile, [5:1] row
   * - 0x0004 + 16n
     - ``DAC[n].GAIN``
     - RW
     - binary32 codes per unit, the low 6 bits of the significand are ignored
   * - 0x0008 + 16n
     - ``DAC[n].OFFSET``
     - RW
     - [15:0] code for a value of zero (reset value 0x8000)
   * - 0x000C + 16n
     - ``DAC[n].SAFE``
     - RW
     - [15:0] code sent while tripped (reset value 0x8000)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host write of ``LIVE`` or ``PHASE_STEP`` against a step boundary
     - the shadow changes at once. The live copy changes only at the first step boundary after a commit, so every value of one commit takes effect in the same step
   * - commit against a step boundary
     - a commit that reaches clk_sol in the last cycle of a step takes effect at that boundary, otherwise at the next. The order is free within one cycle
   * - coefficient write to a running tile
     - rejected with ``error``, memory unchanged
   * - table write (``COLUMN``, ``ROW_MODE``, ``INPUT``, ``GROUP``, ``MAP``, ``EXPORT``) to a running tile
     - accepted and used from the next step that reads it. The host must halt a tile before it changes a table that a step reads in several cycles
   * - ``RUN`` cleared and set again within one step
     - the tile halts at the boundary and starts again with the initial step
   * - clear trip while a cause is still present
     - that ``FAULT`` bit stays set and the trip stays asserted
   * - any access to a domain in reset
     - ends at once with ``error``
   * - capture readout against capture overwrite
     - not built. The planned rule is that readout returns the words present when each packet is read, and the host checks the ring's write count before and after

Frames and packets
------------------

DAC frame
~~~~~~~~~

Each channel sends one frame of 24 bits per step, most significant bit first.
Data changes on the rising edge of ``dac_sclk`` and is sampled by the DAC on
the falling edge. ``dac_sync_n`` falls one bit period before the first bit and
rises one bit period after the last, and the rising edge updates the DAC
output. A frame therefore lasts 26 bit periods of 20 ns.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:20]
     - command, 0b0011 (write and update)
   * - [19:16]
     - channel within the group (0 to 3)
   * - [15:0]
     - code, offset binary

When the trip is asserted in the middle of a frame, ``dac_sync_n`` is raised
for one bit period to abort it and a frame carrying the safe code follows at
once.

Load frames
~~~~~~~~~~~

Until the UDP bridge is built, the register bus is written by a loader on the
RGMII receive path. It takes Ethernet II frames with EtherType 0x88B5 and a
correct frame check sequence, and ignores every other frame. The payload is a
list of records, each a 32-bit big-endian address, a 32-bit big-endian count
``n`` and ``n`` big-endian data words written to consecutive word addresses.
A record with ``n = 0`` ends the list. The loader gives no response, and a
write that ends with ``error`` is counted in a loader status register that is
not yet mapped.

Load images
~~~~~~~~~~~

A load image is a text file of register writes that the model compiler
produces and that both the testbench and the C++ model read. Lines hold
``W <address> <data>`` with hexadecimal fields, or ``C`` for a commit (a write
of ``CONTROL`` bit 4). ``#`` starts a comment. The order of the lines is the
order of the writes.

Case files
~~~~~~~~~~

A case file is JSON and holds one scenario for the model, the accuracy run and
the testbench:

.. list-table::
   :header-rows: 1

   * - Key
     - Contents
   * - ``name``
     - case name
   * - ``image``
     - path of the load image, relative to the case file
   * - ``steps``
     - number of steps to run
   * - ``pwm``
     - controller model settings: per leg carrier period in ns, phase in ns, dead time in ns and the modulation (constant duty or sine with amplitude and frequency)
   * - ``events``
     - list of ``{step, writes}`` applied before the given step (live load steps, commits)
   * - ``full_scale``
     - per tile, per row: full scale of each state used for the accuracy bar
   * - ``reference``
     - per tile: the unrounded discretized matrices per topology in double (``a_minus_i`` or ``a``, ``b``), the row and column layout, input formation and group tables as numbers

UDP host protocol
~~~~~~~~~~~~~~~~~

The UDP bridge is not built in this image. Its message rules are defined in
the specification and checked by the Murphi models under ``verif/murphi``.
