Lunette HIL image: clocks and resets
====================================

Every clock of the image except the PHY's receive clock comes from the 25 MHz
oscillator on ``clk_osc``. PLL0 makes the four clocks of the step (clk_sys,
clk_sys90, clk_sol and clk_dac) from one 750 MHz VCO, so their edges keep a
fixed relation, and PLL1 makes the two SDRAM clocks from a 600 MHz VCO. RXC
from the PHY clocks only the receive pins and the divider of the PHY clock
monitor. Every clock reaches its
loads on a primary (global) net through a DCCA, and so does the solver reset.

Resets follow one pattern. A reset is asserted asynchronously by PLL lock
loss or by a request from the host, and it is released through a three-flop
synchronizer on the clock of the logic that it clears. A clock crossing is
reset by either of its two domains and releases each side on its own clock.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - MHz
     - Period (ns)
     - Phase
     - Buffer
     - Units on it
   * - ``clk_osc``
     - oscillator, ball W2 (``LLC_GPLL0T_IN``)
     - 25
     - 40
     - reference
     - none, dedicated input of PLL0 and general routing to PLL1
     - PLL0 and PLL1 only
   * - clk_sys
     - PLL0 CLKOP
     - 125
     - 8
     - 0°
     - DCCA, global net
     - system registers, bridge and its register slice, network stack apart
       from the receive pins, RGMII transmit data (ODDRX1F), PHY management,
       host watchdog, PHY clock monitor count, gate sampler, clk_sys
       timebase, clk_sys side of the posted, region 4, commit, clear and
       readout crossings
   * - clk_sys90
     - PLL0 CLKOS
     - 125
     - 8
     - 90°, 2.0 ns after clk_sys after power-on, 0 to 3.83 ns by ``TX_PHASE``
     - DCCA, global net
     - ``rgmii_txc`` ODDRX1F only
   * - clk_sol
     - PLL0 CLKOS2
     - 75
     - 13.33
     - 0°
     - DCCA, global net
     - master timebase, count bank capture, both tiles, fault latch and trip,
       output unit (scaling, code bank, encoder), capture code FIFO write
       side, clk_sol side of the posted, commit and clear crossings
   * - clk_dac
     - PLL0 CLKOS3
     - 50
     - 20
     - 0°
     - DCCA, global net
     - clk_dac timebase, ``dac_phase`` toggle, the four DAC links and their
       ODDRX1F cells
   * - clk_mem
     - PLL1 CLKOP
     - 100
     - 10
     - reference of PLL1
     - DCCA, global net
     - SDRAM controller, capture ring and registers, SDRAM pin registers
       (ODDRX1F, IDDRX1F), clk_mem side of the capture FIFOs and of the
       region 4 and readout crossings
   * - clk_mem_pin
     - PLL1 CLKOS
     - 100
     - 10
     - 210°, 5.83 ns after clk_mem
     - DCCA, global net
     - ``sdram_clk`` ODDRX1F only
   * - clk_rx
     - ``rgmii_rxc``, ball N6 (``PCLKT7_0``)
     - 125 ± 100 ppm
     - 8
     - unrelated
     - DCCA, global net
     - RGMII receive IDDRX1F cells and byte assembly, receive FIFO write
       side, RXC divider of the PHY clock monitor

The LPF gives nextpnr the frequency of the two clock pins (``clk_osc`` at
25 MHz and ``rgmii_rxc`` at 125 MHz). The constraints of the PLL outputs
are derived by nextpnr from the EHXPLLL parameters, and all seven clock nets
and the solver reset are promoted to global nets, which uses 8 of the 56
DCCAs. clk_sys90 and clk_mem_pin drive only I/O registers, so they are
reported as clocks with no interior paths.

clk_sys, clk_sol and clk_dac rise together every 40 ns (the common edges),
which is what the timebase and the count and code banks rely on. The
specification explains this in section Clocks and timebase. clk_mem has no
fixed phase to the PLL0 clocks, although both PLLs share the reference, so
every path between clk_mem and a PLL0 clock is a synchronized crossing.
clk_rx is plesiochronous to all of them.

PLL settings
------------

Both PLLs take the 25 MHz reference undivided (``CLKI_DIV`` 1) and feed back
from CLKOP. CLKOP therefore runs at 25 MHz times ``CLKFB_DIV``, the VCO at
CLKOP times ``CLKOP_DIV``, and every other output at the VCO divided by its
own divider. Both VCOs lie inside the data sheet's range of 400 to 800 MHz.

.. list-table::
   :header-rows: 1

   * - Parameter
     - PLL0
     - PLL1
   * - site
     - ``X2/Y94/EHXPLL_LL``, lower left, fixed by a ``BEL`` attribute
     - ``X1/Y4/EHXPLL_UL``, upper left, chosen by nextpnr (runs r41 to r44)
   * - ``CLKI_DIV``, ``CLKFB_DIV``, ``FEEDBK_PATH``
     - 1, 5, CLKOP
     - 1, 4, CLKOP
   * - phase detector, VCO
     - 25 MHz, 750 MHz (1.333 ns)
     - 25 MHz, 600 MHz (1.667 ns)
   * - CLKOP: ``DIV``, ``CPHASE``, ``FPHASE``
     - 6, 5, 0: clk_sys
     - 6, 5, 0: clk_mem
   * - CLKOS
     - 6, 6, 4: clk_sys90
     - 6, 8, 4: clk_mem_pin
   * - CLKOS2
     - 10, 9, 0: clk_sol
     - disabled
   * - CLKOS3
     - 15, 14, 0: clk_dac
     - disabled
   * - loop filter
     - ``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1, ``MFG_GMCREF_SEL`` 2
     - the same
   * - dynamic phase
     - CLKOS only (``DPHASE_SOURCE`` enabled, ``PHASESEL`` 00), stepped from clk_sys
     - not used
   * - standby, PLL reset input
     - not used (``STDBY_ENABLE``, ``PLLRST_ENA`` disabled)
     - the same

A ``CPHASE`` of ``DIV - 1`` is zero phase. Each further ``CPHASE`` step
delays the output by one VCO period and each ``FPHASE`` step by an eighth of
one. For clk_sys90 that is ``(6 - 5) + 4/8 = 1.5`` VCO periods, or 2.0 ns,
which is 90° at 125 MHz. For clk_mem_pin it is ``(8 - 5) + 4/8 = 3.5``
periods of 1.667 ns, or 5.83 ns, which is 210° at 100 MHz. The SDRAM
interface budget in the specification (section Interface timing budget)
derives that phase.

CLKOS of PLL0 starts at its static phase and is then moved by the dynamic
phase ports. Each falling edge of ``PHASESTEP`` moves it by one eighth of a
VCO period (166.7 ps), later with ``PHASEDIR`` low and earlier with it high.
A state machine in the system registers issues these steps until the TXC
delay equals ``TX_PHASE`` (interface document, section System registers).
``PHASELOADREG`` is held low and ``PHASESEL`` stays at CLKOS, so the
feedback output and the other three clocks keep their static phase. Our
simulation model of the PLL counts eighths of a VCO period and moves CLKOS
on every step.

PLL0 sits at the lower-left site because the oscillator ball feeds only that
PLL directly, and nextpnr would otherwise give the dedicated input to PLL1.
PLL1 then takes ``clk_osc`` through general routing. The jitter that this
routing adds to the SDRAM clocks has not been estimated.

Resets
------

Reset synchronizer
~~~~~~~~~~~~~~~~~~

Every reset of the image leaves a ``reset_sync``. Its three flops are set
asynchronously while its input is high, so the reset reaches the logic at
once and needs no clock. When the input falls, the flops shift in zeros and
the reset falls at the third rising edge of the clock. The first flop may go
metastable and the other two give it two periods to settle. The release then
travels from the third flop to the asynchronous reset pins of the domain in
one period, and nextpnr times that path as an ordinary path of the clock.

A request from the host comes from ``CONTROL`` bits 1 to 3. The system
registers hold the request high for 16 clk_sys cycles (128 ns), from the
second cycle after the accepted write to the 17th, which is longer than
three cycles of the slowest clock that it resets. It is
ORed with the lock loss of the PLL in front of the synchronizer. The request
comes straight from a flip-flop, because a decode of the hold counter could
glitch low when the counter steps several bits or when the request falls as
the counter loads. A decode flop in the system registers (``reset_early``)
takes the next value of request or hold, and each synchronizer gets its own
copy of it, one cycle later. The network request has two copies,
``reset_net`` for ``u_rst_net`` and ``reset_rx`` for ``u_rst_rx``. The
capture copy ``reset_mem`` has no reset of its own. A PLL0 lock loss clears
the system registers at once but leaves PLL1 and clk_mem running, and a
cleared copy would cut a capture request that had just risen to a pulse of a
few nanoseconds. The copy instead falls at the next clk_sys edge, so the
capture synchronizer always sees at least one clk_sys period. The other
copies need no such care, because their OR holds the PLL0 lock loss itself. After
placement each copy and its OR are moved beside the synchronizer's flops
(section Floorplan of the specification), so the timed path into the
asynchronous reset pins stays short.

Resets and what they clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released on
     - Clears
   * - ``rst_tb_sys``
     - PLL0 lock loss
     - clk_sys
     - clk_sys timebase follower and its slip flag, gate sampler, step counter
   * - ``rst_tb_sol``
     - PLL0 lock loss
     - clk_sol
     - master timebase counter and its slip flag, output unit (scaling, code
       bank, encoder and output region registers), capture code FIFO write
       side and the step-lost crossing
   * - ``rst_tb_dac``
     - PLL0 lock loss
     - clk_dac
     - clk_dac timebase follower and its slip flag. The DAC links see it as a
       level through a further two-flop synchronizer and send no frame while
       it is held
   * - ``rst_sys``
     - PLL0 lock loss
     - clk_sys
     - system registers (``IP_ADDRESS``, watchdog enable, reset requests),
       PHY management and ``phy_reset_n``, PHY clock monitor
       count, host watchdog, clk_sys view of the fault latch, clk_sys side of
       the posted, region 4, commit and clear crossings
   * - ``rst_sol``
     - PLL0 lock loss, ``CONTROL`` bit 1
     - clk_sol, then a DCCA
     - both tiles, fault latch (set to 0x100) and trip (set), clk_sol side of
       the posted, commit and clear crossings
   * - ``rst_net_sys``
     - PLL0 lock loss, ``CONTROL`` bit 3
     - clk_sys
     - network stack in clk_sys including the RGMII transmit ODDRX1F cells,
       receive register slice, bridge apart from its epoch, clk_sys side of
       the capture readout port and readout FIFO. The epoch has no reset:
       configuration clears it, and it advances by one when this reset ends
   * - ``rst_rx``
     - PLL0 lock loss, ``CONTROL`` bit 3
     - clk_rx
     - RGMII receive IDDRX1F cells and byte assembly, receive FIFO write side
   * - ``rst_rx_por``
     - PLL0 lock loss
     - clk_rx
     - RXC divider of the PHY clock monitor
   * - ``rst_mem``
     - PLL1 lock loss, ``CONTROL`` bit 2
     - clk_mem
     - SDRAM controller, capture ring and registers, clk_mem side of the
       capture FIFOs and of the region 4, step-lost and readout crossings

The bridge epoch has no reset. A PLL0 lock loss can raise ``rst_net_sys``
inside the setup window of the clk_sys edge that grants an open's response,
while the grant and the response register are being cleared, and the epoch
register can then take a mix of its old and new bits. A copy of the epoch in
Gray code moves one bit at each advance, so it holds either the old or the new
value, and the end of every reset of the bridge loads the epoch from that copy
plus one. The bridge forms that value from the copy in three register steps
while the reset is held, which needs the reset high for two clk_sys edges.
``rst_net_sys`` leaves a three-stage synchronizer, so it stays high for at
least three.

Power-on is the first lock of both PLLs, so it asserts every reset in the
table. The lock outputs also reach ``STATUS`` bits 0 and 1 through a
two-flop synchronizer in clk_sys. What each domain reset does alone, as seen
from the other domains and at the register ports, is given in the
specification (section Resets).

The solver reset reaches about 8,700 flip-flops. It leaves its synchronizer
on a DCCA and a global net, like a clock, because in general routing it was
the most congested net of the design. Its release is still timed as a clk_sol
path through the buffer.

Two rules need care when a reset is added or moved. ``rst_rx`` and
``rst_rx_por`` are released only by RXC edges, so while the PHY sends no
clock the receive side stays in reset, which is intended. The trip is set by
``rst_sol`` directly, and ``trip_n`` is its inverse through one LUT, so the
trip pin is asserted even when the PLL0 clocks have stopped.

Crossings
~~~~~~~~~

Each crossing with state on both sides ORs the resets of its two domains and
releases each side through its own ``reset_sync``. A side therefore waits
for the other side's release, and a toggle left from before a reset is never
taken as a new request.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Clocks
     - Reset by
   * - posted crossing (regions 1 to 3)
     - clk_sys, clk_sol
     - ``rst_sys``, ``rst_sol``
   * - commit crossing, clear-trip crossing
     - clk_sys, clk_sol
     - ``rst_sys``, ``rst_sol``
   * - region 4 crossing
     - clk_sys, clk_mem
     - ``rst_sys``, ``rst_mem``
   * - receive FIFO
     - clk_rx, clk_sys
     - ``rst_rx``, ``rst_net_sys``
   * - capture code FIFO, step-lost crossing
     - clk_sol, clk_mem
     - ``rst_tb_sol``, ``rst_mem``
   * - readout request crossing, readout FIFO
     - clk_sys, clk_mem
     - ``rst_net_sys``, ``rst_mem``

The plain synchronizers (gate pins, timebase marker, trip and reset level
into clk_dac, PHY causes into clk_sol, fault view into clk_sys, RXC level,
MDIO input, status bits) carry levels and have no reset of their own, or
clear with the domain that reads them.

Netlist check
~~~~~~~~~~~~~

``make reset-check`` follows every asynchronous set or reset input of the
synthesized netlist back to its driver. These inputs are the LSR of each
TRELLIS_FF in SRMODE ASYNC and the RST of the IDDRX1F and ODDRX1F cells, and
the block RAM, multiplier and PLL resets where their mode makes them
asynchronous. An input passes when a flip-flop, a top-level input or a
constant drives it, directly or through a DCCA whose enable is tied high. Any
other input is driven through logic, and it fails unless an entry of
``flow/async_resets.toml`` names the registers it drives and exactly the
leaves of its cone, with a written argument why the cone cannot release a
synchronizer while the reset must hold. The arguments rest on the release
rule of ``reset_sync`` above, under which a low pulse shorter than two clock
periods leaves the output high. An entry that covers nothing fails, and so
does a cell type that the check does not know.

Output ports during a reset
---------------------------

The table gives the level that the logic drives while each reset is held.
Power-on is both lock losses at once. The RGMII, SDRAM and DAC pins leave
through I/O registers, so they follow the logic one cycle of their clock
later, and while a PLL is out of lock its output clocks are not specified.
Only ``trip_n`` is asserted without a clock. Before the device has
configured, no port is driven by the image, so a board that must hold the
trip during configuration needs a pull-down on ``trip_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - PLL0 lock loss
     - PLL1 lock loss or capture reset
     - Solver reset
     - Network reset
   * - ``rgmii_txc``
     - runs with clk_sys90
     - runs
     - runs
     - runs
   * - ``rgmii_tx_ctl``, ``rgmii_txd``
     - low
     - normal
     - normal
     - low, a frame in flight is cut short
   * - ``phy_mdc``, ``phy_mdio``
     - MDC low, MDIO released (pulled up)
     - normal
     - normal
     - normal
   * - ``phy_reset_n``
     - low, and for 10 ms after the release
     - normal
     - normal
     - normal
   * - ``sdram_clk``
     - runs
     - runs with clk_mem_pin
     - runs
     - runs
   * - ``sdram_cke``
     - normal
     - low
     - normal
     - normal
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - normal
     - high (COMMAND INHIBIT), until the power-up wait ends after the release
     - normal
     - normal
   * - ``sdram_ba``, ``sdram_a``
     - normal
     - low
     - normal
     - normal
   * - ``sdram_dqm``
     - normal
     - high
     - normal
     - normal
   * - ``sdram_dq``
     - normal
     - released (pulled down)
     - normal
     - normal
   * - ``dac_data``, ``dac_sclk``, ``dac_sync_n``
     - data and clock low, frame sync high, no frame
     - normal
     - safe frames in their slots, a frame in flight aborted
     - normal
   * - ``enc_a``, ``enc_b``, ``enc_z``
     - low
     - normal
     - normal, the encoder survives a solver reset
     - normal
   * - ``trip_n``
     - low at once
     - normal
     - low at once
     - normal

After a PLL0 lock loss the trip stays asserted until the host clears it, so
every frame is a safe frame. Until the clk_dac counter has aligned to the
master again after the release, a link may send its safe frame outside the
normal slot. After a capture reset the controller runs the whole SDRAM
power-up sequence (200 µs) before it issues a command other than COMMAND
INHIBIT.

What was run
------------

The figures of this document were read from ``rtl/clocks.sv``,
``rtl/reset_sync.sv``, ``rtl/lunette_top.sv`` and the units, and the PLL
sites, global nets and DCCA count from the routed runs r41 to r44
(``runs/pnr``). The phase arithmetic has not been measured on a board. The
output levels in the last table come from reading the RTL. The top-level
testbench checks the trip and the safe frames during a solver reset, the
transmit side during a network reset and the capture registers after a
capture reset. The top-level testbench can drop PLL1's lock
(``pll1_lock_loss``) but not PLL0's, so a PLL0 lock loss is checked at
power-on, where the four-state run (``make four-state``) shows that no control
output is unknown after reset, and, for the bridge's epoch, in the bridge's
unit testbench.
