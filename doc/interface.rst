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
The ball and bank of each port are listed in the pinout document (section
Ports). Directions are seen from the FPGA.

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
     - MDIO management clock, clk_sys divided by 64 (1.95 MHz), fabric register
   * - ``phy_mdio``
     - 1
     - inout
     - left, 7
     - LVCMOS25
     - clk_sys
     - MDIO management data, driven on the falling edge of ``phy_mdc`` and sampled through a two-flop synchronizer, fabric registers
   * - ``phy_reset_n``
     - 1
     - out
     - left, 7
     - LVCMOS25
     - clk_sys
     - PHY reset, low for ``PHY_RESET_CYCLES`` (10 ms) after power-on or lock, fabric register
   * - ``sdram_clk``
     - 1
     - out
     - right, 2
     - LVCMOS33
     - clk_mem_pin
     - SDRAM clock (ODDRX1F), clk_mem delayed by 210 degrees
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - 1 each
     - out
     - right, 2 and 3
     - LVCMOS33
     - clk_mem
     - SDRAM command (ODDRX1F). CKE is low while the capture domain is in reset
   * - ``sdram_ba``, ``sdram_a``
     - 2, 13
     - out
     - right, 2 and 3
     - LVCMOS33
     - clk_mem
     - SDRAM bank and address (ODDRX1F)
   * - ``sdram_dq``
     - 16
     - inout
     - right, 2 and 3
     - LVCMOS33
     - clk_mem
     - SDRAM data, ODDRX1F out and IDDRX1F in (rising-edge sample only). The output enable comes from the tri-state register of each pad's I/O cell and changes with the ODDRX1F output
   * - ``sdram_dqm``
     - 2
     - out
     - right, 2 and 3
     - LVCMOS33
     - clk_mem
     - SDRAM byte masks (ODDRX1F), high until the mode register is loaded and low afterwards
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
     - 1 each
     - out
     - bottom group
     - LVCMOS33
     - clk_sol
     - encoder emulation lines, fabric registers (section Encoder lines)
   * - ``trip_n``
     - 1
     - out
     - bottom group
     - LVCMOS33
     - async assert
     - trip output, low when tripped

The RGMII, SDRAM and DAC pins leave and enter through I/O registers (ODDRX1F
and IDDRX1F), so their timing at the balls does not depend on placement. The
other outputs (``phy_mdc``, ``phy_mdio``, ``phy_reset_n``, the encoder lines and
``trip_n``) come from fabric flip-flops, and the gate inputs enter a fabric
register ahead of their synchronizer. The interface timing of the SDRAM is
budgeted in the specification (section Interface timing budget). The bottom
group is bank 4 and the lowest ball rows of banks 6 and 3, because bank 4 has
only 14 general-purpose pins and the group needs 52. The specification gives
the arithmetic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - MHz
     - Cycles per step
     - Logic
   * - clk_ref
     - ``clk_osc``
     - 25
     - 25
     - PLL reference only
   * - clk_sys
     - PLL0 CLKOP, VCO 750 MHz
     - 125
     - 125
     - register bus, system registers, network stack (``rst_net_sys``), bridge, PHY management, capture readout port, gate sampler, host watchdog, PHY clock monitor count
   * - clk_sys90
     - PLL0 CLKOS, 90 degrees after power-on, moved by ``TX_PHASE``
     - 125
     - 125
     - ``rgmii_txc`` only
   * - clk_sol
     - PLL0 CLKOS2
     - 75
     - 75
     - tiles, input formation, DAC scaling, encoder, fault latch, capture code FIFO write side
   * - clk_dac
     - PLL0 CLKOS3
     - 50
     - 50
     - DAC links
   * - clk_mem
     - PLL1 CLKOP, VCO 600 MHz
     - 100
     - 100
     - SDRAM controller, capture ring, triggers and capture registers (``rst_mem``)
   * - clk_mem_pin
     - PLL1 CLKOS
     - 100, at 210 degrees (5.83 ns after clk_mem), from the SDRAM interface budget
     - 100
     - ``sdram_clk`` only
   * - clk_rx
     - ``rgmii_rxc``
     - 125
     - not related
     - RGMII receive, receive FIFO write side (``rst_rx``), RXC divider (``rst_rx_por``)

Register bus
------------

The register bus is a 32-bit bus in clk_sys with one transfer outstanding.
A master raises ``valid`` with ``write``, ``addr`` and ``wdata`` and holds them
until ``ready`` is high for one cycle, which also returns ``rdata`` and
``error``. Addresses are byte addresses and must be word aligned. The region is
selected by ``addr[23:20]``. The only master is the bridge.

.. list-table::
   :header-rows: 1

   * - ``addr[23:20]``
     - Region
     - Domain
     - Crossing
     - ``valid`` to ``ready``
   * - 0
     - system
     - clk_sys
     - none
     - one cycle once the posted queue is empty
   * - 1
     - tile 0 (grid side)
     - clk_sol
     - posted
     - a write one cycle while the queue has room, a read once every entry ahead of it and the read itself have run
   * - 2
     - tile 1 (machine side)
     - clk_sol
     - posted
     - as tile 0
   * - 3
     - output (DAC channels, encoder)
     - clk_sol
     - posted
     - as tile 0
   * - 4
     - capture
     - clk_mem
     - request and acknowledge toggles
     - once the posted queue is empty, up to 16 clk_sys cycles (128 ns)
   * - 5 to 15
     - not mapped
     - clk_sys
     - none
     - one cycle once the posted queue is empty, with ``error``

Accesses to regions 1 to 3 cross into clk_sol through the posted crossing, a
queue of 16 entries that an executor in clk_sol runs in order, one access at
a time. A tile register takes four clk_sol cycles per access and an output
register two. A coefficient read takes seven, because the lane answers two
cycles after its read and the tile registers its word once more on the way
back. A write
is acknowledged in the cycle after ``valid`` as soon as it is queued, without
``error``, and it takes effect later in clk_sol. A read is
queued like a write, so it sees every write queued before it, and is answered
with the executor's ``rdata`` and ``error``. Every access outside the queue
(region 0, region 4, unmapped regions and unaligned addresses) first waits
until the queue is empty, so it is ordered after every write acknowledged
before it.

Because a posted write is acknowledged before it runs, its own ``error``
cannot reach the master with the acknowledge. The read of ``POSTED_STATUS``
is the fence. It waits until the queue is empty and returns the first write
that ended with ``error`` since the previous fence, with its index. After such
a write, the executor drops every later entry up to the fence, and a dropped
read ends with ``error``. Until the fence has reported the failure, every
access outside the queue other than the fence ends with ``error`` and has no
effect. The index counts every access answered on the bus since the previous
fence, starting from 0.

A solver reset empties the queue, and the writes still queued or running are
lost and never replayed. The next fence then reports the first posted write
since the previous fence that the clk_sys side had not seen complete before
the reset. If a write had ended with ``error`` before the reset, the fence
reports that write instead, as it would without the reset. Say the fence
returns bit 31 with index ``k``. Then:

* every posted write with an index below ``k`` has run and taken effect;
* the writes that took effect are those below ``k`` and at most a few
  directly after them, namely the write that was running when the reset came
  and those whose response the executor took less than 60 ns before it;
* every posted write that ended without ``error`` and whose response the
  executor took at least 60 ns before the solver reset was asserted has an
  index below ``k``.

The executor takes a response at the clk_sol edge that samples ``ready`` of
the tile or the output region. For example, a bulk write of 40 tile words
starts after a fence, and the solver reset comes while word 24 is running. A
tile takes four clk_sol cycles (53.3 ns) a word, so the responses of words 0
to 21 were taken more than 60 ns before the reset, and the fence reports 22,
23 or 24. The host writes the words from ``k`` on again.

A fence that arrives in the first 40 ns of the reset waits until then, while
the record settles, and a later one is answered at once. Once a write has
been recorded as lost, a second solver reset before the fence does not move
the report. If the clk_sys side had seen every posted write complete and
none had failed, the reset loses nothing and is not reported.

Accesses to region 4 cross into clk_mem with a request and acknowledge toggle
pair. The crossing takes one clk_sys cycle to start, two clk_mem synchronizer
flops, two clk_mem transport registers on the way to the capture registers,
two clk_mem cycles in the capture registers (the copied offset is decoded
before the access), two transport registers on the way back, one cycle to
toggle the acknowledge, and two clk_sys synchronizer flops and the response
register. That is 122 ns, or the bound in the table in whole clk_sys cycles.
The transport registers hold no logic; they let the capture registers sit by
the SDRAM pins, at the other edge of the die from the crossing's clk_sys
side. This figure is derived from the RTL, not measured.

An access ends with ``error`` and no effect when:

* the address is not mapped, or not word aligned;
* the register is in a domain that is held in reset, or whose crossing has not
  yet seen it leave reset (about 70 ns after the release);
* it is a coefficient read or write while the tile's ``RUN`` shadow or
  committed ``RUN`` is 1, or while the tile is running, because a host read
  would take the lane's only read port from the schedule;
* it is a write of ``COLUMNS`` outside 13 to 31, or a ``RUN`` write of 1 while
  ``COLUMNS`` is below 13;
* it is a write of ``GROUP[g].CONFIG`` whose current, low-side or high-side
  row is ``L`` (13) or more;
* it is a ``CONTROL`` write with bit 0 or bit 4 set while the solver domain is
  in reset or within 16 clk_sys cycles (128 ns) after clk_sys has seen its
  release, because the commit and clear crossings take up to about 70 ns to
  see clk_sol leave reset and would drop the pulse before then;
* it is a write to a read-only register;
* it is an access outside the posted queue while a failed posted write has not
  yet been reported by a read of ``POSTED_STATUS``.

For a write to regions 1 to 3, an error that the tile or the output region
returns (an unmapped offset, a refused coefficient, ``COLUMNS``, ``RUN`` or
``GROUP`` write, a read-only register) reaches the master only through the
fence. A read returns its own ``error``. An unaligned address, and an access
refused because the clk_sol side is in reset, end with ``error`` at once.

System registers
~~~~~~~~~~~~~~~~

The system registers are region 0 and answer in clk_sys. They are reset at
power-on and by PLL0 lock loss, apart from ``EPOCH``, which shows the bridge's
epoch and is never reset. The network counters, which the network stack
and the bridge keep, are also cleared by a network reset. In the register
tables the reset column gives what a read returns after the reset that clears
the register, and it is left empty for constants and live status.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - R
     -
     - 0x4C4E5431
   * - 0x0004
     - ``VERSION``
     - R
     -
     - [31:16] major, [15:0] minor image version, 0x00020001 (2.1) in this release
   * - 0x0008
     - ``STATUS``
     - R
     -
     - 0 PLL0 locked, 1 PLL1 locked, 2 trip asserted, 3 timebase aligned, 4 solver domain in reset, 5 capture domain in reset, 6 network domain in reset
   * - 0x000C
     - ``FAULT``
     - R
     - 0x100
     - latched causes, see below
   * - 0x0010
     - ``CONTROL``
     - W
     - 0
     - write 1 to act: 0 clear trip, 1 reset solver domain, 2 reset capture domain, 3 reset network domain, 4 commit live values
   * - 0x0014
     - ``WATCHDOG``
     - RW
     - 1
     - 0 host-silence watchdog enabled
   * - 0x0018
     - ``STEP``
     - R
     - 0
     - step count of clk_sys, wraps at 2^32
   * - 0x001C
     - ``TX_PHASE``
     - RW
     - 0x0C0C
     - [4:0] TXC delay after the data change in eighths of the VCO period (166.7 ps), 0 to 23. [12:8] the delay that TXC has reached. A write of [4:0] above 23 is refused, and bits 31 to 5 are ignored
   * - 0x0020
     - ``NET_STATUS``
     - R
     - 0x06
     - 0 link up, [2:1] speed (0 10 Mb/s, 1 100 Mb/s, 2 1000 Mb/s, 3 no link or not resolved), 3 PHY status valid, 4 PHY reset released
   * - 0x0024
     - ``IP_ADDRESS``
     - RW
     - 0xC0A80A14
     - board IPv4 address (192.168.10.20 after reset). A network reset keeps it
   * - 0x0028
     - ``MAC_HIGH``
     - R
     -
     - [15:0] first two bytes of the MAC address (0x024C by default)
   * - 0x002C
     - ``MAC_LOW``
     - R
     -
     - last four bytes of the MAC address (0x4E540001 by default)
   * - 0x0030
     - ``FRAMES_RECEIVED``
     - R
     - 0
     - good frames addressed to the board (unicast or broadcast), whatever became of them
   * - 0x0034
     - ``FRAMES_DROPPED``
     - R
     - 0
     - good frames to be kept that found the frame buffer or the descriptor queue full
   * - 0x0038
     - ``FRAMES_BAD``
     - R
     - 0
     - frames to any address with a wrong FCS, RX_ER, fewer than 64 or more than 1,518 bytes, or a broken preamble
   * - 0x003C
     - ``FRAMES_SENT``
     - R
     - 0
     - frames sent, datagrams and ARP and ICMP replies, counted after the FCS
   * - 0x0040
     - ``REQUESTS_EXECUTED``
     - R
     - 0
     - numbered requests executed (read, write, bulk write, commit, readout), answered with status 0 or 3, repeats not counted
   * - 0x0044
     - ``REJECTED_STALE``
     - R
     - 0
     - status 1 responses
   * - 0x0048
     - ``REJECTED_NUMBER``
     - R
     - 0
     - status 2 responses
   * - 0x004C
     - ``REJECTED_MALFORMED``
     - R
     - 0
     - status 4 responses, and datagrams dropped for a short header, magic or version
   * - 0x0050
     - ``RESPONSES_CACHED``
     - R
     - 0
     - repeats answered from the cache
   * - 0x0054
     - ``EPOCH``
     - R
     - 1
     - the bridge's epoch. It advances by one when a network reset ends and with every open that starts a session. It has no reset: configuration clears it, and a PLL0 lock loss keeps it
   * - 0x0058
     - ``POSTED_STATUS``
     - R
     - 0
     - 31 a posted write failed, [8:0] its index since the previous read. A read waits until the posted queue is empty and clears both

Every other offset of region 0 is unmapped. The nine counters from 0x0030 to
0x0050 wrap at 2^32 and are cleared by a network reset. A frame filtered out
by address, type or port still counts in ``FRAMES_RECEIVED``, so
``FRAMES_RECEIVED`` minus ``FRAMES_DROPPED`` is not the number of datagrams
given to the bridge. ``EPOCH`` reads 1 after power-on, because the network
reset of power-on ends like any other. A PLL0 lock loss asserts the network
reset too, so ``EPOCH`` is one higher when it ends.

An open, whether its nonce is new or repeats the session's, moves none of the
five protocol counters from 0x0040 to 0x0050, because the epoch already
advances with every open that starts a session. A repeated numbered request
counts only in ``RESPONSES_CACHED``. ``REQUESTS_EXECUTED`` moves when the
response is sent, so a read of it returns the count without the read itself,
and the next read includes it. For example, a read of the five counters, a
write, an open with a new nonce, a second write and a second read of the
counters show ``REQUESTS_EXECUTED`` 3 higher in the second read.

``NET_STATUS`` is reset only at power-on and by PLL0 lock loss. Its link and speed come from the PHY
polls, one every 1.2 ms (a 1 ms wait and a 200 µs poll). Bit 3 is set by the
first poll in which the PHY answered all six reads and then stays set. A poll
that is not answered in full reports no link and speed 3. The board
advertises 1000BASE-T full duplex only, so the speed reads 2 with a link and
3 without one. A PHY that brings up a link at another speed all the same (by
parallel detection with a partner that forces 100 Mb/s, or because it ignores
the advertisement) shows that link and its speed (1, 0 or 3) for one poll and
is then powered down for at least 4 s, during which the link reads down. A write of ``POSTED_STATUS`` ends with ``error`` like any
read-only register.

The host watchdog trips after 10 ms (1,250,000 clk_sys cycles) without a
request. It counts only while ``WATCHDOG`` bit 0 is set and the trip is clear,
and every request other than a malformed one restarts it.

``FAULT`` bits are: 0 tile 0 overrun, 1 tile 1 overrun, 2 tile 0 parity,
3 tile 1 parity, 4 tile 0 arithmetic, 5 tile 1 arithmetic, 6 PHY clock lost,
7 host silent, 8 solver domain reset, 9 output arithmetic (DAC code not a
number). Any bit latches the trip. After power-on, bit 8 is set, so the board
starts tripped and the host must clear it. ``STATUS`` and ``FAULT`` are
synchronized into clk_sys and lag the clk_sol latch by up to three clk_sys
cycles.

A write of ``CONTROL`` bit 0 clears every ``FAULT`` bit whose cause has gone
and releases the trip 97 clk_sol cycles (1.29 µs) later when no bit is left.
PHY clock lost is a level and keeps its bit while RXC is missing. Tile and
output faults, and host silence, are events of a few cycles at most, so a
clear always removes their bits, and a cause that is still configured (a
``COLUMNS`` above 30, say) sets the bit again at its next event. That event
comes within a step, so the trip stays asserted throughout and the DAC links
keep sending safe codes. ``FAULT`` can read 0 during the 1.29 µs.

A domain reset bit holds that domain in reset for 16 clk_sys cycles and is
then released through the domain's own synchronizer. The specification says
what each reset does to the others. Bits 1 to 3 assert their resets in the
second clk_sys cycle after the write and can be combined in one write. A
``CONTROL`` write with bit 0 or bit 4 set is refused as a whole while the
solver domain is in reset, and up to 128 ns after it (section Register bus),
so none of its bits act. A write of bit 1 together with bit 0 or bit 4 while
the solver domain runs is accepted, and the solver reset that it starts drops
the clear and the commit before they reach clk_sol. The reset itself sets
``FAULT`` bit 8 and the trip. Reads of ``CONTROL`` return 0.

``TX_PHASE`` places the TXC edges within the 4 ns nibbles of the RGMII
transmit pins. Its setting counts eighths of the 750 MHz VCO period of PLL0
from the data change to the TXC edge, so the reset value 12 puts TXC 2.0 ns
after the data change, in the middle of the nibble. A setting of 0 aligns
TXC with the data for a PHY that adds its own transmit clock delay. After a
write, the system registers step PLL0's TXC output by one eighth at a time
until bits [12:8] equal the setting, one step every 20 clk_sys cycles
(160 ns). A move from 12 to 20 therefore takes 1.28 µs, and the host can
poll the register until both fields agree. Each step lengthens or shortens a
single TXC period by 166.7 ps, so it can be made while frames are sent.

A write while steps are running replaces the setting at once. The step in
progress finishes, and the sequence then heads for the new setting from the
delay it has reached, turning round if needed. The setting is not kept
anywhere else, so it is lost at power-on and at a PLL0 lock loss, which
return both fields to 12. PLL0 is not reset by a lock loss, and we have not
found whether it keeps a stepped phase through one, so after a lock loss the
TXC delay is known only if the setting was 12.

Tile registers
~~~~~~~~~~~~~~

Offsets are within the tile region (tile ``t`` at ``0x100000 * (t + 1)``).
``L`` is the lane count of a tile (13), and rows ``0`` to ``L - 1`` are computed
in slot 1 by lanes ``0`` to ``L - 1``, rows ``L`` to ``2L - 1`` in slot 2 by the
same lanes. A solver reset returns every tile register and table to the value
in the reset column, and keeps the coefficient and map memories, which start
at zero after configuration.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``RUN``
     - RW
     - 0
     - [0] run, a shadow taken by the next commit. A committed change to 1 starts the tile with the initial step at the commit's boundary, a change to 0 halts it there. Reads return the shadow. A write of 1 while ``COLUMNS`` is below 13 (as after every solver reset) is refused, because the rows of a lane pair would end less than two cycles apart
   * - 0x0004
     - ``TILE_STATUS``
     - R
     - 0
     - 0 running, 1 overrun, 2 parity, 3 arithmetic, [12:8] present topology, [17:16] group 0 state, up to [23:22] group 3 state. Bits 1 to 3 are set in the cycle that sets the tile's ``FAULT`` bits and are cleared only when the tile starts with its initial step or by a solver reset, so clearing the trip or halting the tile leaves them
   * - 0x0008
     - ``COLUMNS``
     - RW
     - 0
     - [5:0] column count ``C``, 13 to 31, sampled in cycle 2 of every step for the solve that starts then. A step has room for 30, and a larger ``C`` sets the overrun fault in the step that solves with it. Inputs are never read before column 12, so every real row has at least 13 columns. A write whose [5:0] lies outside 13 to 31 is refused, and bits 31 to 6 are ignored
   * - 0x000C
     - ``EXPORT``
     - RW
     - 0
     - [4:0] row whose result is sent to the other tile
   * - ``0x0100 + 4c`` (c = 0 to 31)
     - ``COLUMN[c]``
     - RW
     - 0
     - source of column ``c``: [4:0] row, or with bit 5 set, input ``[2:0]``. Bits 5 to 0 are kept and read back as written, bits 4 and 3 too when bit 5 is set. A row of 26 or more reads as +0.0
   * - ``0x0200 + 4r`` (r = 0 to 25)
     - ``ROW_MODE[r]``
     - RW
     - 0
     - row ``r``: 0 keep state, 1 residual feedback
   * - ``0x0300 + 4i`` (i = 0 to 7)
     - ``INPUT[i]``
     - RW
     - 0
     - input ``i``: [1:0] operand a kind, [7:2] a index, [10:8] operand b kind, [15:12] b index, [19:16] b second index. Bits 11 and 31 to 20 read as 0
   * - ``0x0400 + 4v`` (v = 0 to 15)
     - ``LIVE[v]``
     - RW
     - 0
     - shadow of live value ``v``, binary32. Reads return the shadow
   * - 0x0440
     - ``PHASE_STEP``
     - RW
     - 0
     - shadow of the phase increment per step, unsigned fraction of a turn. Reads return the shadow
   * - ``0x0500 + 32g`` (g = 0 to 3)
     - ``GROUP[g].CONFIG``
     - RW
     - 0
     - group ``g``: [1:0] kind (0 and 3 unused, 1 leg, 2 diode), [5:2] leg, [7:6] initial state, [12:8] current row, [20:16] low-side voltage row, [28:24] high-side voltage row. Sense rows must be slot-1 rows (0 to 12). A write naming a row of 13 or more in any of the three fields is refused and the register keeps its old value, whatever the kind
   * - ``0x0504 + 32g`` (g = 0 to 3)
     - ``GROUP[g].CURRENT_THRESHOLD``
     - RW
     - 0
     - binary32, not negative
   * - ``0x0508 + 32g`` (g = 0 to 3)
     - ``GROUP[g].VOLTAGE_THRESHOLD``
     - RW
     - 0
     - binary32, not negative
   * - ``0x0800 + 4k`` (k = 0 to 255)
     - ``MAP[k]``
     - RW
     - not reset
     - [4:0] topology for key ``k``, where key bits ``[2g+1:2g]`` are the state of group ``g``
   * - ``0x80000 + 0x2000 l + 4w`` (l = 0 to 12, w = 0 to 2047)
     - ``COEFFICIENT[l][w]``
     - RW, only while halted
     - not reset
     - binary32 coefficient of lane ``l``, word ``w = {topology[4:0], slot, column[4:0]}``

Every other offset of a tile region is unmapped, including the words between
the three registers of a group and the lane numbers from 13 to 15. A write
keeps only the bits listed, and reads return 0 in the others, except that
``GROUP[g]`` thresholds, ``LIVE``, ``PHASE_STEP`` and the coefficients keep all
32 bits.

Operand a kinds are 0 live value ``LIVE[a index]``, 1 the other tile's
exported row, 2 this tile's row ``a index``, 3 zero. Operand b kinds are 0 the
value 1.0, 1 the on-time count of leg ``b index``, 2 the count of leg
``b index`` minus the count of leg ``b second index``, 3 the sine table at the
tile phase plus offset ``b index`` (0, 1/3, 2/3 or 1/4 turn), 4 live value
``LIVE[b index]``. The counts are the dead-time corrected counts of the
specification. Kinds 5 to 7, a live index of 16 or more, a row of 26 or more,
a leg of 12 or more and a sine offset index of 4 or more all give +0.0.

Group states are 0 blocked, 1 upper conducting, 2 lower conducting. Column 31
of topology 0 in each slot is not part of any row. It holds the initial value
of the row that the initial step loads.

Output registers
~~~~~~~~~~~~~~~~

The output region is reset only at power-on and by PLL0 lock loss. A solver
reset keeps every
register below, although accesses to it are refused while the solver domain
is in reset, because they pass the same crossing as the tiles.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x0000 + 16n`` (n = 0 to 15)
     - ``DAC[n].SOURCE``
     - RW
     - 0
     - channel ``n``: [0] tile, [5:1] row. A row of 26 or more reads as +0.0
   * - ``0x0004 + 16n`` (n = 0 to 15)
     - ``DAC[n].GAIN``
     - RW
     - 0
     - binary32 codes per unit. Scaling ignores the low 6 bits of the significand, and reads return the word as written
   * - ``0x0008 + 16n`` (n = 0 to 15)
     - ``DAC[n].OFFSET``
     - RW
     - 0x8000
     - [15:0] code for a value of zero
   * - ``0x000C + 16n`` (n = 0 to 15)
     - ``DAC[n].SAFE``
     - RW
     - 0x8000
     - [15:0] code sent while tripped
   * - 0x0100
     - ``ENCODER_STEP``
     - RW
     - 0
     - shadow of the shaft angle increment per step in units of 2^-32 turn, taken by the commit. A value of 2^31 or more turns the shaft backward. Reads return the shadow
   * - 0x0104
     - ``ENCODER_LINES``
     - RW
     - 1,024
     - [15:0] lines per turn. Every write, of any value, restarts the lines at the angle's count and clears ``ENCODER_STATUS`` and ``ENCODER_DROPPED``. 0 holds A, B and Z low
   * - 0x0108
     - ``ENCODER_STATUS``
     - R
     - 0
     - [0] overspeed, set when a count is dropped and held until a write of ``ENCODER_LINES``
   * - 0x010C
     - ``ENCODER_DROPPED``
     - R
     - 0
     - counts dropped since the last write of ``ENCODER_LINES``, saturating at 2^32 - 1

Every other offset of the output region is unmapped. The encoder counts, its
backlog and what it drops are defined in the specification (section Encoder
emulation).

Capture registers
~~~~~~~~~~~~~~~~~

The capture registers are region 4, bus address ``0x400000`` plus the offset,
served in clk_mem two cycles after the access arrives there. An unmapped
offset, or a write to a read-only register, ends with ``error`` and has no
effect. Every register is reset by the capture reset and by PLL1 lock loss.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``CAPTURE_CONTROL``
     - W
     - 0
     - write 1 to act: 0 arm (clear the trigger state and the counts, write from ring step 0), 1 trigger now, 2 stop. Bits 0 and 1 together arm and trigger on the first step written. Bits 0 and 2 together clear the counts and leave writing stopped
   * - 0x0004
     - ``CAPTURE_STATUS``
     - R
     - 0
     - 0 armed (writing), 1 triggered, 2 done (the steps after the trigger written, writing stopped), 3 wrapped, 4 a lost-step mark written since arm, 5 SDRAM initialized
   * - 0x0008
     - ``TRIGGER_MODE``
     - RW
     - 0
     - 0 trip trigger enable, 1 level trigger enable, [7:4] level channel, 8 level direction (0 rising, 1 falling)
   * - 0x000C
     - ``TRIGGER_LEVEL``
     - RW
     - 0
     - [15:0] level code
   * - 0x0010
     - ``POST_TRIGGER``
     - RW
     - 500,000
     - [19:0] steps written after the trigger step, 0 to 999,999. A larger [19:0] is stored as 999,999, and bits 31 to 20 are ignored
   * - 0x0014
     - ``WRITE_POSITION``
     - R
     - 0
     - ring step of the next step to be written
   * - 0x0018
     - ``TRIGGER_POSITION``
     - R
     - 0
     - ring step of the trigger step
   * - 0x001C
     - ``STEPS_WRITTEN``
     - R
     - 0
     - ring steps written since arm, lost-step marks included, saturating at 2^32 - 1
   * - 0x0020
     - ``SAMPLES_LOST``
     - R
     - 0
     - lost-step marks written since arm, saturating at 2^32 - 1

Reads of ``CAPTURE_CONTROL`` return 0. A rising level trigger fires on a step
whose code on the level channel is at or above ``TRIGGER_LEVEL`` while that of
the step before was below it, and a falling one on a step below the level
after one at or above it, comparing unsigned codes. The trip trigger fires on
the first step that carries the trip after a step without it. The first step
after arm never triggers, because it has no step before it. Arm and stop take
effect between two step writes, at most 25 clk_mem cycles after the register
write. ``POST_TRIGGER`` is taken at the trigger step, so a later write changes
only the next capture.

The host trigger works only while armed, and its trigger step is the first
step whose write completes after the register write. A trigger is judged
against the armed state when its write arrives, and the arm that takes effect
sets the trigger request afresh. A trigger written while an arm is still
waiting for its step boundary is therefore lost, so a host that wants both
writes bits 0 and 1 together.

Step ``s`` of the ring holds channel ``n`` at ring bytes ``32 s + 2 n`` (high
byte) and ``32 s + 2 n + 1``. The ring has 1,000,000 steps. With
``V = min(STEPS_WRITTEN, 1,000,000)`` valid steps, the oldest is ring step
``(WRITE_POSITION - V) mod 1,000,000``. For example, with a trigger 1,100,017
steps after arm and ``POST_TRIGGER = 400,000``, ``TRIGGER_POSITION`` reads
100,017, ``STEPS_WRITTEN`` 1,500,018 and ``WRITE_POSITION`` 500,018, and the
ring holds the 599,999 steps before the trigger step, the trigger step and
the 400,000 after it, oldest first from ring step 500,018.

A step that capture loses keeps its place in the ring. Its ring step holds
the lost-step mark, in which channel ``n`` reads ``0xA5A0 + n`` (bytes
``A5 A0``, ``A5 A1`` and so on up to ``A5 AF``), so the steps after it stay
at their positions. For example, if the step after ring step 41 is lost,
ring step 42 holds the mark and ring step 43 holds the step that followed
the lost one. The mark is written ahead of the next step that capture takes,
together with that step, and is counted in ``SAMPLES_LOST``, ``STEPS_WRITTEN``
and the steps after a trigger, but it never fires a trigger. The level and
trip triggers compare the steps on either side of it, and a host trigger
waits for the next real step. A DAC step can hold the same 16 codes, so the
host takes a step as lost only when ``SAMPLES_LOST`` is not zero.

Losses are counted in clk_sol up to 7 in a row. From the 8th lost step in a
row on, no mark is written and the later ring steps are early by the
excess. At one step a microsecond, with four steps in the code FIFO and up
to 29 words in the ring's buffer, that needs the SDRAM to take no step for
about 14 µs, and the controller never holds a step back for more than 45
clk_mem cycles. Steps lost before the first step written after arm leave no mark,
because the ring starts with that step. A step that was being queued when
the capture domain reset is lost with the code FIFO and leaves no mark, but
the reset returns the ring registers to their reset values anyway.

Frames and packets
------------------

DAC frame
~~~~~~~~~

Each channel sends one frame of 24 bits per step, most significant bit first.
Data changes on the rising edge of ``dac_sclk`` and is sampled by the DAC on
the falling edge. ``dac_sync_n`` falls one bit period before the first bit and
rises one bit period after the last, and the rising edge updates the DAC
output. A frame therefore lasts 26 bit periods of 20 ns, and ``dac_sclk``
gives 24 pulses. The four channels of a group share their clock and frame
sync. A slot frame has its frame sync low from clk_dac cycle 18 to cycle 44 of
the step (360 to 880 ns), and one clk_dac cycle later at the pins (380 to
900 ns). Data, clock and frame sync leave through the same kind of output
register, so they keep this relation at the pins.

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
for two bit periods to abort it and a frame carrying the safe code follows at
once. A trip between frames starts a safe frame at once. While the trip stays
asserted, every slot frame carries the safe codes.

Encoder lines
~~~~~~~~~~~~~

``enc_a``, ``enc_b`` and ``enc_z`` change only at clk_sol edges and show a
position from 0 to ``4 * ENCODER_LINES - 1``. A is high at positions 1 and 2
of every four, B at 2 and 3, and Z at position 0, so A leads B while the
shaft angle rises, and Z is one count wide with A and B low. A step moves the
position by at most 8 counts, one count at a time, in one direction. Move
``i`` of the ``n`` moves of a step appears at the clk_sol edge that starts
cycle ``ceil(75 i / n) - 1``, so the last move of a step is at cycle 74, and
two edges of A or B are never less than 9 clk_sol cycles (120 ns) apart.

.. list-table::
   :header-rows: 1

   * - Moves in a step
     - clk_sol cycles of the moves
   * - 1
     - 74
   * - 2
     - 37, 74
   * - 4
     - 18, 37, 56, 74
   * - 5
     - 14, 29, 44, 59, 74
   * - 8
     - 9, 18, 28, 37, 46, 56, 65, 74

A commit taken at the boundary that starts step ``s`` sets the angle of step
``s``, and the lines move toward that angle's count during step ``s + 1``. A
write of ``ENCODER_LINES`` that lands in any cycle of step ``s`` moves the
lines straight to the angle's count in cycle 0 of step ``s + 2``, which may
skip states. A write in cycle 0 misses the sample taken in that cycle and is
taken by the one at the start of step ``s + 1``, like the others. With ``ENCODER_LINES = 0``
the three lines stay low. The encoder is reset only at power-on and by PLL0
lock loss, so the lines keep moving through a solver reset.

Load images
~~~~~~~~~~~

A load image is a text file of register writes that the model compiler
produces and that both the testbench and the C++ model read. Lines hold
``W <address> <data>`` with hexadecimal fields of up to 8 digits, or ``C`` for
a commit (a write of ``CONTROL`` bit 4). ``#`` starts a comment, and blank
lines are skipped. Any other record, a missing field or an extra field is an
error that stops the reader. The order of the lines is the order of the
writes. An image ends with the ``RUN`` writes of both tiles followed by one
commit, so that both tiles start in the same step.

Case files
~~~~~~~~~~

A case file is JSON and holds one scenario for the model, the accuracy run and
the testbench. Keys not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Key
     - Contents
   * - ``name``
     - case name
   * - ``image``
     - path of the load image, relative to the case file unless it starts with ``/``
   * - ``steps``
     - number of steps to run
   * - ``pwm``
     - list of legs, each with ``leg``, ``period``, ``phase`` (0 if absent) and ``dead_time`` (0) in ns, then ``duty``, or ``sine`` with ``amplitude``, ``frequency`` in Hz, ``angle`` in degrees (0) and ``offset`` (0.5). ``lower_gate: false`` leaves the lower gate off
   * - ``events``
     - optional list of ``{step, writes}``, where ``writes`` are load-image lines applied before the given step
   * - ``full_scale``
     - one list per tile of up to 26 full-scale values for the accuracy bar. A value of 0 or null skips a row, and null skips a tile
   * - ``reference``
     - one entry per tile, null for an unused tile, else ``columns``, ``row_mode``, ``inputs``, ``map`` and ``export`` as register words, ``groups`` (each ``config``, ``current_threshold``, ``voltage_threshold``), ``initial`` (row values of the initial step) and ``topologies`` (each ``index``, then ``a_minus_i`` or ``a`` by rows and state columns, and ``b`` by rows and inputs)

UDP host protocol
~~~~~~~~~~~~~~~~~

The session, sequence number and readout rules are those of the host protocol
document, and this section gives the bytes. The board answers with its own
MAC address, the image parameter ``MAC_ADDRESS`` (02:4C:4E:54:00:01 by
default), and IPv4 address, the register ``IP_ADDRESS`` (192.168.10.20 after
power-on). It answers ARP requests for that address, broadcast or unicast, and
ICMP echo requests to it with up to 1,472 bytes of data. The bridge takes UDP
datagrams to port 19534 (0x4C4E) and sends each response from port 19534 to
the source MAC address, IPv4 address and port of its request, with a UDP
checksum of 0. Readout packets go to the MAC address, IPv4 address and port
of their readout request, even when a request from another sender is answered
during the stream. The receive checks are in the specification (section
Receive path). A frame with IP options or fragments,
another protocol, another port or another address is dropped silently, and
so is a datagram shorter than 16 bytes or with a wrong magic or version,
which does not feed the watchdog. Every field is big-endian, and every packet
starts with the same 16-byte header.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Request
     - Response and readout packet
   * - 0 to 1
     - magic
     - 0x4C4E
     - 0x4C4E
   * - 2
     - version
     - 1
     - 1
   * - 3
     - kind
     - request kind
     - request kind + 0x80, or 0x87 for a readout packet
   * - 4 to 7
     - epoch
     - the session's epoch, 0 in an open
     - the bridge's epoch. A reject repeats the request's
   * - 8 to 11
     - number
     - sequence number, 0 in an open
     - number of the request answered, or of the readout request
   * - 12 to 13
     - status
     - 0
     - status code, 0 in a readout packet
   * - 14 to 15
     - count
     - as the kind gives
     - as the kind gives

.. list-table::
   :header-rows: 1

   * - Kind
     - Request
     - Request count and payload
     - Response count and payload
   * - 0x01
     - open
     - 0, host nonce (8 bytes)
     - 0, host nonce (8 bytes). The epoch field holds the session's epoch
   * - 0x02
     - register read
     - ``n`` words (1 to 256), start address (4 bytes)
     - words read, then those words from consecutive addresses
   * - 0x03
     - register write
     - ``n`` pairs (1 to 128), ``n`` times address and data (8 bytes)
     - pairs executed, no payload
   * - 0x04
     - bulk write
     - ``n`` words (1 to 256), start address (4 bytes), ``n`` data words
     - words executed, no payload
   * - 0x05
     - commit
     - 0, no payload
     - 0, no payload. Sent after the step boundary that takes the commit
   * - 0x06
     - readout
     - 0, first and last packet index (4 bytes each)
     - number of packets that follow, no payload
   * - 0x87
     - readout packet, from the bridge
     -
     - 0, packet index (4 bytes), then 1,024 ring bytes

Readout packet ``p`` holds ring bytes ``1,024 p`` to ``1,024 p + 1,023``, and
the ring has packets 0 to 31,249. A readout names at most 256 packets
(256 KB). The words of a read or write are accessed in order, one bus access
each.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Executed, cached
   * - 0
     - done
     - yes
   * - 1
     - stale epoch: no session is open, or the epoch differs from the bridge's
     - no
   * - 2
     - wrong number: neither the expected number nor that of the cached response
     - no
   * - 3
     - bus error: the access of word (or pair) ``count`` ended with ``error``, or was a posted write that failed after its acknowledge, or had an address above 24 bits. The words before it took effect and the rest had none. A commit gets it with count 0 while the solver domain is in reset, and a readout with count 0 while capture readout is unavailable
     - yes
   * - 4
     - malformed: unknown kind, a count out of range, a length that does not match the count, an unaligned start or pair address, or a readout range outside the ring, reversed or longer than 256 packets. The response is the 16-byte header with the request's kind + 0x80 and number, the bridge's epoch and count 0
     - no, and the expected number stays

Stale epoch and wrong number are the two rejects of the host protocol. A
repeated request gets the cached response byte for byte and is not executed
again. The response to an open is never cached, and an open that repeats the
session's nonce gets the same epoch and changes nothing. Every request other
than a malformed one feeds the host watchdog, whatever its status. The
commit response goes out once ``STEP`` has advanced by 2 after the
``CONTROL`` write was acknowledged, so a host can write the next set of live
values as soon as it has the response. The bridge reads
``POSTED_STATUS`` (section Register bus) before every executed register read,
register write, bulk write and commit, and again after each of the first
three, so the status of a request covers its posted writes too.

A readout response goes out before the first packet of its stream, and the
packets follow in index order, each with the epoch and number of the readout
request. A readout packet is the 16-byte header with kind 0x87, status 0 and
count 0, then the packet index in 4 bytes, then the 1,024 ring bytes, with
ring byte ``1,024 p + j`` at payload byte ``20 + j``. The bridge sends
a packet only when it holds all of it, so a packet has no gaps on the wire.
If capture readout becomes unavailable during a stream (a capture or network
reset), the stream ends without further packets, and a packet already on the
wire is finished. A register request that arrives during a stream is executed
between two packets, and its response goes out before the next packet, so it
waits for at most one packet, and an ARP or ICMP reply that was already
waiting, 21.2 µs at worst. A data packet is 1,044 bytes of UDP payload and 1,110
bytes on the wire with the UDP, IPv4 and Ethernet headers, the frame check
sequence, the preamble and the gap, so readout at 32 MB/s (31,250 packets per
second) takes 277.5 Mb/s.

For example, a bulk write of 1.0 and 2.0 to ``LIVE[0]`` and ``LIVE[1]`` of
tile 0, as request 5 of epoch 7, is the 28-byte payload below, and the
response is the 16-byte header with kind 0x84 and count 2.

.. code-block:: text

   4C 4E 01 04  00 00 00 07  00 00 00 05  00 00 00 02
   00 10 04 00  3F 80 00 00  40 00 00 00

Where requests meet
-------------------

The bridge executes one request at a time, in the order the requests arrive,
and each access of a request in its own order. Accesses to regions 1 to 3 run
in clk_sol in the order of their acknowledges, and every other access waits
for them. Most meetings below therefore come down to that order. The last
column names the testbench scenario and check that covers the outcome, and
says so where nothing does.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
     - Covered by
   * - register write of ``LIVE``, ``PHASE_STEP``, ``RUN`` or ``ENCODER_STEP`` against a commit of the same value
     - the shadow changes when the posted write runs in clk_sol, shortly after its acknowledge, and the live copy changes only at the step boundary that takes a commit. That boundary takes every shadow written before cycle 0 of its step, even one written after the commit was requested. A write that lands in cycle 0 itself goes to the next shadow and waits for the next commit. Over ``CONTROL`` bit 4 a host must therefore see ``STEP`` advance by two before it writes the next set. The commit packet answers after its boundary
     - ``commit`` (``r5_commit``) for writes before the boundary. No test lands a write in the commit's own cycle
   * - commit while posted writes are queued
     - the ``CONTROL`` write waits until every posted write ahead of it has run, so the commit finds every shadow acknowledged before it. The commit request of the bridge reads ``POSTED_STATUS`` first and has the same effect
     - ``commit`` (``r5_commit``), whose eight writes and commit share one register write request
   * - commit against a step boundary
     - a commit that reaches clk_sol in the last cycle of a step takes effect at that boundary, otherwise at the next. The order is free within one cycle. Two commits in one step are one
     - ``commit`` (``r5_commit``) checks that the commit is not taken before the last write. No test aims a commit at the last cycle
   * - ``RUN`` against the commit
     - a ``RUN`` write acknowledged before the commit is requested is taken by that commit, and both tiles of one commit start or halt in the same step. ``RUN`` without a commit does nothing, and of several writes before one commit the last counts. A ``RUN`` write of 1 while ``COLUMNS`` is below 13 is refused and leaves the shadow as it was
     - every scenario, because every load image ends with both ``RUN`` writes and one commit
   * - bulk write and register write to one coefficient
     - the request executed last holds, whether the two come from one request or from two. Two pairs of one register write request to the same address leave the second value
     - ``coefficient_order``
   * - coefficient write to a running tile
     - refused, memory unchanged. The same holds while the ``RUN`` shadow is 1 and until the tile has halted at the boundary of a commit of ``RUN = 0``. The host sees status 3 with the index of the word
     - ``register_rules`` (``coefficient_write_refused``)
   * - bulk write to a running tile
     - words are written in order. The first coefficient word is refused, the crossing drops every later word of the request although each was acknowledged, and the response has status 3 and the index of that word. Table and live-value words before it take effect
     - no top-level test. The drop rule is covered by the posted crossing's unit testbench
   * - ``COLUMNS`` write to a running tile
     - a value from 13 to 31 is accepted and is used from the first solve that starts after it, because ``COLUMNS`` is sampled in cycle 2 of every step. A write that lands in cycle 40 of step ``s`` changes the solve of step ``s + 1``, and a value above 30 sets the overrun fault in that step. Other values are refused and change nothing
     - ``columns_running`` (29, overrun in the next step, the old value written back and the trip cleared), ``register_rules`` (``columns_refused``)
   * - other table writes (``COLUMN``, ``ROW_MODE``, ``INPUT``, ``GROUP``, ``MAP``, ``EXPORT``) to a running tile
     - accepted and used from the next read of that table. A table spread over several words can be read half-written by one step, so the host halts the tile before it changes one
     - no test
   * - coefficient read while the tile runs
     - ends with ``error``, and the scheduled reads of the step are not disturbed
     - ``register_rules`` (``coefficient_read_refused``)
   * - posted write against a later read of the same register
     - the read is queued behind the write and returns the written value
     - ``coefficient_order``, and the ``registers`` check of every scenario for the order in clk_sol
   * - posted write against a later access to region 0 or 4
     - the access waits until every posted write ahead of it has run, so it is ordered after them
     - the ``registers`` check of every scenario
   * - posted write that fails, against the later accesses of the same request
     - later entries up to the next ``POSTED_STATUS`` read are dropped, dropped reads end with ``error``, and accesses to region 0 or 4 are refused until that read. The response has status 3 and the index of the failed write
     - the posted crossing's unit testbench. At the top level only single refused writes are sent (``register_rules``)
   * - clear trip while a cause is still present
     - PHY clock lost keeps its bit and the trip. A tile or output fault is an event, so its bit clears, the trip is released, and the trip asserts again at the next event. A fault raised in the cycle of the clear stays latched
     - ``phy_100`` clears only after the PHY clock is back. No test clears while a cause is present
   * - ``CONTROL`` write during a solver reset
     - a write with bit 0 or bit 4 set ends with ``error`` within one cycle and none of its bits act, until 128 ns after clk_sys has seen the release. Bits 1 to 3 alone are accepted, and bit 1 starts the 16-cycle hold again
     - ``control_in_reset`` (``control_refused_in_reset``) for bits 0 and 4. No test writes bits 1 to 3 during a solver reset
   * - ``TX_PHASE`` write while its steps run
     - the new setting replaces the old one at once, the step in progress finishes, and the steps then head for the new setting from the delay reached. Two writes in one request end at the second value
     - ``txc_phase``, a write of 0 followed by 16 in one request, ending at 16 with TXC measured at the pins
   * - any other access to a domain in reset
     - ends at once with ``error`` and has no effect, until the crossing has seen the domain leave reset (about 70 ns after the release for clk_sol). A ``POSTED_STATUS`` read is answered even then
     - ``solver_reset`` (``r6_reset``), ``capture_reset``, ``reset_boundaries`` (``boundary_solver``, ``boundary_capture``)
   * - posted writes queued when the solver domain resets
     - lost and never replayed. The next ``POSTED_STATUS`` read reports a failure at the first posted write that the clk_sys side had not seen complete, or at a write that had failed before the reset (section Register bus). Tile registers are cleared by the reset anyway, but a coefficient, map or output-region write may remain, so the host writes the words from the reported index on again
     - ``solver_reset`` (``r6_reset``)
   * - region 4 access in flight when the capture domain resets
     - ends with ``error``. A write may have taken effect, but the reset returns every capture register to its reset value
     - ``reset_boundaries`` (``boundary_capture``)
   * - request that arrives while the network domain is in reset
     - the receive FIFO takes no word until it leaves reset, so the frame is lost without a response. The host's retransmission after the reset carries the old epoch and is rejected as stale
     - ``reset_boundaries`` (``boundary_network``) with ARP requests. No test sends a host request into the reset itself
   * - access in flight when the network domain resets
     - the posted and region 4 crossings are not in the network domain. Writes already queued still run in clk_sol, and a region 4 access completes and its response is dropped. The first fence of the bridge's next request waits for the queued writes and discards their result
     - ``network_reset``, ``cx_write_after_reset_with_access_in_flight``
   * - network reset during a bulk load
     - the words of the request that were acknowledged before the reset run, the rest of the datagram is lost, and no response is sent. The epoch advances, so the host's retransmission is rejected as stale, and the host opens a new session and sends the request again, which is safe because register and bulk writes are idempotent
     - ``network_reset_load`` (``network_reset_in_load``)
   * - ``ENCODER_LINES`` write against the step
     - a write that lands in any cycle of step ``s`` is sampled at the start of step ``s + 1`` and restarts the lines at the angle's count in cycle 0 of step ``s + 2``. Several writes sampled at one boundary are one restart with the last value. ``ENCODER_STATUS`` and ``ENCODER_DROPPED`` clear as the write runs, and counts dropped in the same step are not counted if the write lands in cycle 23 or earlier and are cleared with the rest if it lands later
     - ``encoder`` for writes in cycle 40. No test lands one in cycle 0
   * - ``ENCODER_LINES`` write against a commit of ``ENCODER_STEP``
     - independent. ``ENCODER_LINES`` is not a shadow, and the commit changes only the angle increment
     - no test sends both in one step
   * - capture arm or stop against a step write
     - applied between two step writes, at most 25 clk_mem cycles after the register write, so a step is written whole at the position of one arm
     - ``capture_ring``, ``capture_triggers``
   * - capture trigger during a readout
     - independent. The trigger marks the first step whose write completes after it, the stream goes on, and the trigger write's response goes out between two packets. Packets of ring steps that are still being written carry whatever the ring held when they were read
     - ``trigger_in_readout``
   * - capture readout against capture writes, and during the ring's wrap
     - each packet carries the ring bytes as the controller reads them, in bursts of eight channels between step writes. A packet that is written while it is read can hold steps of both ages, and the one step being written can even have channels 0 to 7 from one age and 8 to 15 from the other. Nothing changes at the wrap, where ring step 999,999 is followed by ring step 0 and ``CAPTURE_STATUS`` bit 3 is set, and a readout range never wraps, so a host reads the two ends with two readouts. A long readout can be overtaken by the steps being written, so the host reads a ring that has stopped (done set), or compares ``STEPS_WRITTEN`` before and after
     - ``capture_ring`` reads while capture runs, ``capture_wrap`` reads after the wrap (by name only, about an hour). No test reads during the wrap or sees a torn step
   * - capture reset during a readout
     - the stream ends without further packets, and a packet already on the wire is finished. Readout is unavailable until the SDRAM is initialized again (about 200 µs after the release), and a readout executed meanwhile is answered with status 3 and count 0 and stops any stream. The ring contents are not guaranteed afterwards
     - ``capture_reset``
   * - network reset during a readout
     - the stream stops, the readout FIFO and the packet request crossing are emptied, and the controller abandons its packet read two clk_mem cycles later. Words of the abandoned packet that are still on their way are dropped, so none of them reaches a later packet. Capture writing goes on. The host opens a new session and asks again for the packets it lacks
     - ``network_reset_readout`` (``network_reset_in_readout``), ``capture_across_resets``
   * - register request during a readout
     - executed between two packets, its response before the next packet
     - ``trigger_in_readout``, ``two_hosts``, ``cx_repeated_request_behind_waiting_response``
   * - readout during a readout
     - the later one replaces the stream once executed. The packets of the earlier one that are buffered are dropped, and a packet already on the wire is finished. A repeated readout request gets its cached response and does not restart the stream
     - ``readout_in_readout``
   * - two hosts
     - the bridge holds one session. An open with a new nonce, from any host, starts a new session with a new epoch, clears the cached response and stops the stream. The other host's requests are then stale and are rejected without effect. The host rules make that host open again, so two hosts take the session from each other, and each request's outcome is the one in its own response. A stale, wrong-number or malformed request from a second host during a stream is answered to that host, and the packets of the stream keep going to the host that asked for them
     - ``two_hosts``
   * - late copy of an open, or an open repeating the session's nonce
     - answered with the session's epoch, nothing changes
     - ``session_rules`` (``session``), ``cx_late_open_copy``, ``cx_reopen_with_session_nonce``
   * - repeated request with the number of the cached response
     - the cached response again, not executed
     - ``session_rules`` (``session``), ``cx_repeated_request_into_execute``
   * - request from before a bridge reset
     - rejected as stale, because the reset advanced the epoch. Whether the original executed is not known, so only idempotent requests are repeated without a read-back
     - ``network_reset``, ``network_reset_load``
