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
     - register bus, system registers, load-frame receiver (bridge), gate sampler, host watchdog, PHY clock monitor count
   * - clk_sys90
     - PLL0 CLKOS, 90 degrees
     - 125
     - 125
     - ``rgmii_txc`` only
   * - clk_sol
     - PLL0 CLKOS2
     - 75
     - 75
     - tiles, input formation, DAC scaling, fault latch
   * - clk_dac
     - PLL0 CLKOS3
     - 50
     - 50
     - DAC links
   * - clk_mem
     - PLL1 CLKOP, VCO 600 MHz
     - 100
     - 100
     - SDRAM controller and capture (not built)
   * - clk_mem_pin
     - PLL1 CLKOS
     - 100, at 180 degrees until the SDRAM budget sets its phase
     - 100
     - ``sdram_clk`` only
   * - clk_rx
     - ``rgmii_rxc``
     - 125
     - not related
     - RGMII receive, RXC divider

Register bus
------------

The register bus is a 32-bit bus in clk_sys with one transfer outstanding.
A master raises ``valid`` with ``write``, ``addr`` and ``wdata`` and holds them
until ``ready`` is high for one cycle, which also returns ``rdata`` and
``error``. Addresses are byte addresses and must be word aligned. The region is
selected by ``addr[23:20]``.

.. list-table::
   :header-rows: 1

   * - ``addr[23:20]``
     - Region
     - Domain
     - ``valid`` to ``ready``
   * - 0
     - system
     - clk_sys
     - one cycle
   * - 1
     - tile 0 (grid side)
     - clk_sol
     - at most 104 ns, 136 ns for a coefficient read
   * - 2
     - tile 1 (machine side)
     - clk_sol
     - as tile 0
   * - 3
     - output (DAC channels, encoder)
     - clk_sol
     - at most 80 ns
   * - 4
     - capture (not built)
     - clk_mem
     - one cycle, always with ``error``

Accesses to regions 1 to 3 cross into clk_sol with a request and acknowledge
toggle pair. The crossing takes one clk_sys cycle to start, two clk_sol
synchronizer flops, the region's own clk_sol cycles (1 for the output region,
3 for a tile register, 5 for a coefficient read), one clk_sol cycle to toggle
the acknowledge, and two clk_sys synchronizer flops and the response
register. At the worst of the five phases between clk_sys and clk_sol edges
``ready`` rises 80, 104 or 136 ns (10, 13 or 17 clk_sys cycles) after
``valid``.

An access ends with ``error`` and no effect when:

* the address is not mapped, or not word aligned;
* the register is in a domain that is held in reset, or whose crossing has not
  yet seen it leave reset (about 70 ns after the release);
* it is a coefficient read or write while the tile's ``RUN`` shadow or
  committed ``RUN`` is 1, or while the tile is running, because a host read
  would take the lane's only read port from the schedule;
* it is a write of ``COLUMNS`` outside 13 to 31;
* it is a ``CONTROL`` write with bit 0 or bit 4 set while the solver domain is
  in reset or its crossing has not yet seen the release;
* it is a write to a read-only register.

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
     - RW, reads 0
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
starts tripped and the host must clear it. ``STATUS`` and ``FAULT`` are
synchronized into clk_sys and lag the clk_sol latch by up to three clk_sys
cycles.

A write of ``CONTROL`` bit 0 clears every ``FAULT`` bit whose cause has gone
and releases the trip when no bit is left. A domain reset bit holds that domain
in reset for 16 clk_sys cycles and is then released through the domain's own
synchronizer. The specification says what each reset does to the others.

Tile registers
~~~~~~~~~~~~~~

Offsets are within the tile region (tile ``t`` at ``0x100000 * (t + 1)``).
``L`` is the lane count of a tile (12), and rows ``0`` to ``L - 1`` are computed
in slot 1 by lanes ``0`` to ``L - 1``, rows ``L`` to ``2L - 1`` in slot 2 by the
same lanes. A solver reset returns every tile register and table to the value
given here or to zero, and keeps the coefficient and map memories.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``RUN``
     - RW
     - [0] run, a shadow taken by the next commit. A committed change to 1 starts the tile with the initial step at the commit's boundary, a change to 0 halts it there. Reads return the shadow
   * - 0x0004
     - ``TILE_STATUS``
     - R
     - 0 running, 1 overrun, 2 parity, 3 arithmetic (bits 1 to 3 sticky, cleared when the tile starts), [12:8] present topology, [17:16] group 0 state, up to [23:22] group 3 state
   * - 0x0008
     - ``COLUMNS``
     - RW
     - [5:0] column count ``C``, 13 to 31. A step has room for 28, and a larger ``C`` sets the overrun fault. Inputs are never read before column 12, so every real row has at least 13 columns
   * - 0x000C
     - ``EXPORT``
     - RW
     - [4:0] row whose result is sent to the other tile
   * - 0x0100 + 4c
     - ``COLUMN[c]``
     - RW
     - source of column ``c`` (0 to 31): [4:0] row, or with bit 5 set, input ``[2:0]``. A row of 24 or more reads as +0.0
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
     - shadow of live value ``v`` (0 to 15), binary32. Reads return the shadow
   * - 0x0440
     - ``PHASE_STEP``
     - RW
     - shadow of the phase increment per step, unsigned fraction of a turn
   * - 0x0500 + 32g
     - ``GROUP[g].CONFIG``
     - RW
     - group ``g`` (0 to 3): [1:0] kind (0 unused, 1 leg, 2 diode), [5:2] leg, [7:6] initial state, [12:8] current row, [20:16] low-side voltage row, [28:24] high-side voltage row. Sense rows must be slot-1 rows, and one of 12 or more reads as +0.0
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

The output region is reset only at power-on. A solver reset keeps every
register below.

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
   * - 0x0100
     - ``ENCODER_STEP``
     - RW
     - shadow of the shaft angle increment per step, unsigned fraction of a turn (not built)
   * - 0x0104
     - ``ENCODER_LINES``
     - RW
     - [15:0] encoder lines per turn (reset value 1024, not built)

The encoder registers exist only in the model. The RTL answers them with
``error`` until the encoder is built.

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
sync. A slot frame has its frame sync low from clk_dac cycle 15 to cycle 41 of
the step (300 to 820 ns). Data, clock and frame sync leave through the same
kind of output register, so they keep this relation at the pins.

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
once. A trip between frames starts a safe frame at once. While the trip stays
asserted, every slot frame carries the safe codes.

Load frames
~~~~~~~~~~~

Until the UDP bridge is built, the register bus is written by a loader on the
RGMII receive path. It takes Ethernet II frames of 64 to 1,518 bytes with
EtherType 0x88B5, a correct frame check sequence and no receive error, and
ignores every other frame. The payload is a list of records, each a 32-bit
big-endian address, a 32-bit big-endian count ``n`` and ``n`` big-endian data
words written to consecutive word addresses. A record with ``n = 0`` or the
end of the payload ends the list. A record address above 24 bits is counted
as a write error and its words are skipped.

The loader writes the words of one frame in order, one bus access each. A
frame that starts while the loader is still writing the previous frame's words
is checked and counted as dropped, and none of its words is written. Every
accepted or dropped load frame feeds the host watchdog. The loader gives no
response, and its counts of loaded, rejected and dropped frames and of write
errors are not yet mapped to registers. A host must therefore leave the loader
time to finish before it sends the next frame. A data word written to a tile
register takes at most 136 ns, three clk_sys cycles to fetch it and the rest
for its bus access, and each record header takes 6 cycles (48 ns).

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
     - one list per tile of up to 24 full-scale values for the accuracy bar. A value of 0 or null skips a row, and null skips a tile
   * - ``reference``
     - one entry per tile, null for an unused tile, else ``columns``, ``row_mode``, ``inputs``, ``map`` and ``export`` as register words, ``groups`` (each ``config``, ``current_threshold``, ``voltage_threshold``), ``initial`` (row values of the initial step) and ``topologies`` (each ``index``, then ``a_minus_i`` or ``a`` by rows and state columns, and ``b`` by rows and inputs)

UDP host protocol
~~~~~~~~~~~~~~~~~

The bridge is not built. Its session, sequence number and readout rules are
those of the host protocol document, and this section gives the bytes. The
bridge takes IPv4 UDP datagrams for the board's address on port 19534
(0x4C4E) and sends each response and readout packet to the source address and
port of the request. The board's MAC and IPv4 addresses are parameters of the
image. A datagram with IP options or fragments, or with a wrong magic or
version, is dropped without a response and does not feed the watchdog. Every
field is big-endian, and every packet starts with the same 16-byte header.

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
     - bus error: the access of word (or pair) ``count`` ended with ``error``. The words before it took effect and the rest were not tried. A commit gets it while the solver domain is in reset
     - yes
   * - 4
     - malformed: unknown kind, a count out of range, a length that does not match the count, an unaligned address, or a readout range outside the ring, reversed or longer than 256 packets
     - no, and the expected number stays

Stale epoch and wrong number are the two rejects of the host protocol. A
repeated request gets the cached response byte for byte and is not executed
again. The response to an open is never cached, and an open that repeats the
session's nonce gets the same epoch and changes nothing. Every request other
than a malformed one feeds the host watchdog, whatever its status. The commit
response waits for its step boundary, so a host can write the next set of
live values as soon as it has the response.

A readout response goes out before the first packet of its stream, and the
packets follow in index order, each with the epoch and number of the readout
request. A register request that arrives during a stream is executed between
two packets, and its response goes out before the next packet, so it waits
for at most one packet. A data packet is 1,044 bytes of UDP payload and 1,110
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

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host write of ``LIVE``, ``PHASE_STEP``, ``RUN`` or ``ENCODER_STEP`` against the step commit
     - the shadow changes at once. The live copy changes only at the step boundary that takes a commit, and it takes every shadow written before cycle 0 of that step, even after the commit was requested. A write that lands in cycle 0 waits for the next commit. Over ``CONTROL`` bit 4 a host must therefore see ``STEP`` advance by two before it writes the next set. The commit packet answers after its boundary
   * - commit against a step boundary
     - a commit that reaches clk_sol in the last cycle of a step takes effect at that boundary, otherwise at the next. The order is free within one cycle. Two commits in one step are one
   * - ``RUN`` against the commit
     - a ``RUN`` write acknowledged before the commit is requested is taken by that commit, and both tiles of one commit start or halt in the same step. ``RUN`` without a commit does nothing, and of several writes before one commit the last counts
   * - coefficient write to a running tile
     - ends with ``error``, memory unchanged. The same holds while the ``RUN`` shadow is 1 and until the tile has halted at the boundary of a commit of ``RUN = 0``
   * - bulk write to a running tile
     - words are written in order. The first coefficient word ends the request with status 3 and its index, and no later word is tried. Table and live-value words before it take effect
   * - table write (``COLUMN``, ``ROW_MODE``, ``INPUT``, ``GROUP``, ``MAP``, ``EXPORT``, ``COLUMNS``) to a running tile
     - accepted and used from the next read of that table. A table spread over several words can be read half-written by one step, so the host halts the tile before it changes one
   * - coefficient read while the tile runs
     - ends with ``error``, and the scheduled reads of the step are not disturbed
   * - clear trip while a cause is still present
     - that ``FAULT`` bit stays set and the trip stays asserted. A fault raised in the cycle of the clear stays latched
   * - any access to a domain in reset
     - ends at once with ``error`` and has no effect, until the crossing has seen the domain leave reset (about 70 ns after the release). ``CONTROL`` bits 0 and 4 are refused in the same way while the solver domain is in reset
   * - access in flight when its domain enters reset
     - ends with ``error``. A write may have taken effect. Tile registers are cleared by the reset anyway, but a coefficient, map or output-region write may remain, so the host reads it back
   * - access in flight when the network domain resets
     - the access completes in clk_sol and its response is dropped. The bridge's next access waits until it has completed
   * - load frame arriving while the previous frame's words are still being written
     - the new frame is dropped whole and counted, and it still feeds the watchdog
   * - readout against capture overwrite (planned)
     - each packet carries the ring bytes as they are when the bridge reads them. While capture runs, the steps being written can overtake a long readout, so the host reads a ring that the trigger has stopped, or compares the count of steps written before and after
   * - register request during a readout
     - executed between two packets, its response before the next packet
   * - readout during a readout
     - the later one replaces the stream once executed. A repeated readout request gets its cached response and does not restart the stream
   * - two hosts
     - an open with a different nonce starts a new session with a new epoch, clears the cached response and stops the stream. The first host's requests are then stale and are rejected without effect. The host rules make that host open again, so two hosts take the session from each other, and each request's outcome is the one in its own response
   * - late copy of an open, or an open repeating the session's nonce
     - answered with the session's epoch, nothing changes
   * - repeated request with the number of the cached response
     - the cached response again, not executed
   * - request from before a bridge reset
     - rejected as stale, because the reset advanced the epoch. Whether the original executed is not known, so only idempotent requests are repeated without a read-back
