Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. The table keeps each
fault that was shown, its severity, the fix that the specification now
carries, and the test or run that covers it. A second reading of the plan
added the cases S1 to S6. Later changes of the architecture (the lane pair
with one row end, the encoder's spread edges, the posted register path into
clk_sol, the capture unit and the network path) were read in the same way by
reviewers who did not make them, which added T1 to T10. The capture changes
that followed (lost-step marks, rows closed at a capture reset, register
fields copied from the hold registers, data output enables in the I/O cells)
and the PHY management changes (the gigabit-only advertisement, the
host-silence and PHY-lost levels registered before their crossing) were read
in the same way, which added U1 to U6. The network-side timing changes
(registered links around the bridge, block RAM output registers in the bridge
and the frame buffer, the bridge's registered hand-over and the 32-entry
descriptor queue) were read in the same way, which added U7. The changes for
timing closure that followed (the bus stage's registered response and
decode, the MDIO strobes from flip-flops, the buffer beside the capture
ring) and the fix of U7 were read and simulated in the same way, which added
V1 to V6. Two known issues, a trip clear under a cause that is still present
and the width of the DAC frame abort, were worked through as failing cases,
which added X1 and X2. The clk_sys changes of the last timing round (the
timebase's flag of the step's last cycle, the posted crossing's registered
flags) were read in the same way, which added Y1 and Y2. The registered
domain resets (a decode flop and one copy for each synchronizer, a clk_sys
cycle later than the former decode), the lock losses of both PLLs against
them, and the fence report after a solver reset were read and simulated in
the same way, which added Z1 to Z10. The bridge epoch's passage through a
PLL0 lock loss, and the DAC links' frame ends under a trip, were read and
simulated in the same way, which added E1 to E4. Where the
covering test does not exist yet, or has not passed, the status says so, and
the README's known-issues list carries it.

Status words: *open* means the test or run does not exist yet or has not
been run, and *passing* names the run that passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A 700 V link on a 10 kΩ bleeder with 1 mF decays by 1.37 ulp per step. One rounding per row adds a same-sign error every step, 2.2 V over 100,000 steps, 22 times the accuracy bar. A steady 1 A charging current drifts the same way.
     - serious
     - Residual feedback: each row's rounding residual is preloaded into the same row next step, enabled per row.
     - accuracy runs ``link_bled``, ``link_bled_no_feedback``, ``link_charging``, ``link_charging_no_feedback`` (100,000 steps)
     - passing with feedback (3.1e-8 and 3.2e-8 of full scale). Without feedback the bar is missed (1.8e-3 and 9.8e-4), which is the drift the fix removes, ``runs/accuracy``
   * - R2
     - In discontinuous conduction the diode-off topology sets the inductor current to +0.0, whose sign reads as conducting, so the current chatters between 0 and -0.05 A. Reading zero as blocked instead keeps a precharging link at zero.
     - serious
     - A conduction state per switch group, updated from its previous state, a current sense and voltage senses against thresholds.
     - accuracy runs ``buck_dcm`` and ``precharge``, model group unit tests
     - passing, ``runs/accuracy``
   * - R3
     - A live load step (buck from 10 Ω to 5 Ω) needs a state times a live value, and both were operand-a kinds.
     - serious
     - Operand b may be a live value. The load enters one step late in the model and the double reference alike.
     - accuracy runs ``buck_load_step`` and ``inverter_load_step``
     - passing in the model against the double run, ``runs/accuracy``. The top-level testbench does not replay case events, so the RTL has not run a live load step
   * - R4
     - The latency budget left out the gate part of the topology key, the map lookup and the input synchronizer, giving 2,957 ns after growth.
     - moderate
     - The hand-off budget holds every stage and scaling uses two pipelines. The schedule gives 2,836 ns.
     - top-level testbench ``latency`` and ``r4_worst_edge`` checks on every step, lane latency check on every row
     - passing, 2,856 ns on every step and 14 cycles on every lane, ``runs/tb_short``
   * - R5
     - Live-value words cross one at a time, so a set of four or eight is split by a step boundary in a quarter to a half of cases.
     - moderate
     - Shadow registers and a commit that copies every shadow at one step boundary.
     - top-level testbench ``commit`` scenario (eight values across a boundary)
     - passing, ``runs/tb_short``
   * - R6
     - After an odd number of accesses both toggles of a crossing are 1. Resetting clk_sol alone clears only the acknowledge side, so the held request runs again. A network reset in mid-readout replays stale FIFO words.
     - serious
     - Every crossing is reset by either domain's reset and each side waits for the other's release. A FIFO whose far side is in reset refuses writes.
     - top-level testbench ``solver_reset``, ``network_reset``, ``network_reset_load``, ``network_reset_readout``, ``capture_reset``, ``capture_reset_load``, ``capture_across_resets`` and ``reset_boundaries`` scenarios
     - passing for all three domains, ``runs/tb_short``
   * - R7
     - A solver reset restarted the clk_sol step counter at an arbitrary cycle, so frames carried the previous step's codes or mixed two steps.
     - serious
     - The step counters form a timebase that only power-on and lock loss reset. A domain leaving reset resumes at the next step 0.
     - top-level testbench ``solver_reset`` latency after the reset
     - passing, ``runs/tb_short``
   * - R8
     - After a bridge reset every later sequence number was rejected, so the watchdog tripped and the trip could not be cleared. Accepting any number instead runs delayed duplicates.
     - serious
     - An open request with a host nonce sets the expected number and returns a bridge epoch carried in every response.
     - Murphi message model with resets of both ends (``make model``), the bridge unit bench, and the top-level scenarios ``network_reset_load``, ``network_reset_readout`` and ``cx_late_request_after_host_restart``
     - passing, ``doc/protocol.rst`` and ``runs/tb_short``
   * - R9
     - A 1 s readout keeps a one-at-a-time bridge busy for 1 s, so the host watchdog trips after 10 ms and a live write waits up to 1 s.
     - serious
     - Readout requests of at most 256 KB, register requests served between readout packets, every well-formed request feeds the watchdog.
     - Murphi bridge pipeline model (``make model``), the bridge unit bench (a register request served between two readout packets), top-level scenario ``capture_long`` (20 ms of readout at 32 MB/s fed only by the readout requests, no trip, ``make tb-long``)
     - passing in the model, the bench and ``capture_long`` (``runs/capture``). The 1 s readout with a live write at 5 ms has not been run
   * - R10
     - A fault latched just after the once-per-step code capture reached the links 1,000 ns later, and the safe frame ended 1,873 ns after a lost RXC.
     - serious
     - A dedicated trip synchronizer into clk_dac, budgets counted from the event, a 128 ns missing-toggle limit. About 870 ns.
     - top-level testbench ``rxc_stop`` and ``faults`` scenarios
     - passing, trip and safe frame measured from the event, ``runs/tb_short``
   * - R11
     - A toggle sampled at the receive rate stays inside the synchronizer's uncertainty for tens of cycles at ±100 ppm, so equal samples look like missing edges.
     - moderate
     - RXC is divided by 16 so that each level lasts 64 ns before it crosses.
     - top-level testbench ``rxc_plus_100ppm`` and ``rxc_minus_100ppm``
     - passing, ``runs/tb_short``
   * - R12
     - A count of the lane gives about 1,570 LUTs, not 1,300, so the design is about 51,500 LUTs.
     - moderate
     - The plan carries the new estimate. Sharing the row-end normalizer between two lanes is allowed.
     - utilization per unit (``make ooc-units``) and the first full place and route
     - run. A lane in a pair takes 1,402 LUTs against 1,570 and the tiles' own logic 9,840 against 4,100, so the flat design with every unit is 52,924 LUTs against 51,500 and packs into 67 % of the LUT cells, ``runs/pnr`` and ``runs/ooc_units``
   * - S1
     - With 700 V on the link, a leg that is lower-on for 25 samples, off for 50 and upper-on for 50 averages 280 V when its current flows out and 560 V when it flows in. Both give the same counts and end state, so the plan applied one voltage to both.
     - serious
     - The sampler also counts both-off samples per leg. Input formation adds them to the upper count when the leg's current sense is negative.
     - model unit test ``dead_time_counts_follow_current_sign``, inverter cases in the testbench
     - passing
   * - S2
     - One voltage-sense row cannot decide both diodes of a blocked leg, because the limits ``v = 0`` and ``v = Vdc`` are not parallel. The row ``v - Vdc`` reads -310 V both for ``v = -10``, ``Vdc = 300`` (lower diode on) and for ``v = 90``, ``Vdc = 400`` (blocked).
     - serious
     - Two sense rows per group, the terminal voltage against zero and the terminal voltage minus the link voltage against zero, each with its threshold.
     - accuracy run ``precharge``, model group unit tests
     - passing, ``runs/accuracy``
   * - S3
     - A 480 ns gate pulse inside one window of a blocked buck is lost, because the gate is off at the window end. Light-load output then depends on the PWM phase.
     - serious
     - A blocked group whose gate was on during the window enters the freewheeling state for that step.
     - model group unit test ``group_leg_rules_in_order``, accuracy run ``buck_dcm``
     - passing
   * - S4
     - A 20-state tile needs rows for its exported current and its sense voltages, so only 16 real states fit when just ``S`` rows are scheduled.
     - serious
     - All ``2L`` rows are scheduled and a column table lists only the states.
     - lane cross-check over all rows, ``full_tile`` case (20 states, rows 20 to 23 used) in the accuracy runs and the top-level testbench
     - passing, ``runs/accuracy`` and ``runs/tb_short``
   * - S5
     - A 1 mF link on 6.7 kΩ has a diagonal coefficient of ``1 - 1.493e-7``. Binary32 stores ``1 - 1.788e-7``, so the tile decays 20 % too fast (2.0 V after 100,000 steps), and a double run of the rounded matrices hides it.
     - serious
     - State rows store ``A - I`` and preload the old state with its residual. The double reference runs the unrounded matrices.
     - accuracy run ``link_bled`` against the unrounded reference
     - passing, ``runs/accuracy``
   * - S6
     - A late duplicate of an open resets the expected number to 1 without changing the epoch, so a late duplicate of request 1 executes again. A delayed request from before a host restart can do the same.
     - serious
     - Every open with a new nonce advances the epoch. An open that repeats the current nonce is answered from the cached response.
     - Murphi message model, fixed and unfixed (``make model``, ``make model-flaw``), and every counterexample of ``tests/cases/protocol_counterexamples.json`` as a top-level scenario (``cx_*``)
     - passing, and the unfixed variant fails as expected, ``doc/protocol.rst`` and ``runs/tb_short``
   * - T1
     - The encoder changed its lines once a step from the angle's count. Above one count a step (14,648 rpm at 1,024 lines) A and B change together, and at 60,000 rpm (4.1 counts a step) a decoder counts about 96 of the 4,096 counts of a turn and reports no error.
     - serious
     - The lines show a position that moves one quadrature state at a time, up to eight a step at cycles spread over the step (at least 120 ns apart), and counts beyond that wait in a backlog.
     - model encoder unit tests, the encoder cross-check (``tb/encoder``, every clk_sol cycle against the model), top-level scenario ``encoder``
     - passing, ``runs/tb_short``
   * - T2
     - The backlog held up to 2^20 counts. At 10,000 lines and 15,000 rpm it saturates after 0.52 s, and after a stop the lines run on for 131 ms and end 8,566 counts away from the angle, with nothing in any register to show it.
     - moderate
     - The backlog is limited to 64 counts (8 steps), the counts beyond it are dropped and counted in ``ENCODER_DROPPED``, and ``ENCODER_STATUS`` bit 0 latches overspeed.
     - model encoder unit tests (backlog at 64, stop and reversal shown within 8 steps), the encoder cross-check with its registers compared every step and three planted faults
     - passing in the model and the cross-check. No top-level scenario reads the overspeed registers
   * - T3
     - A tile started before ``COLUMNS`` is written runs one column a row (``COLUMNS`` is 0 after a reset), so a lane's two rows end one cycle apart. The shared row end of a pair then loses the even lane's slot-2 result, gives the odd lane its slot-2 window as slot-1 result, and the overrun fault trips every step.
     - moderate
     - A ``RUN`` write of 1 is refused while ``COLUMNS`` is below 13, in the RTL and in the model.
     - model unit test ``run_refused_before_columns_written``, top-level scenario ``run_before_columns`` (``RUN`` of both tiles written over UDP after power-on and after a solver reset, status 3, ``RUN`` and ``COLUMNS`` read back 0, the model agreeing on each error)
     - passing in the model and in ``make tb-short``
   * - T4
     - A ``CONTROL`` commit or clear sent 2 to 6 clk_sys cycles after a solver reset ends is accepted with status 0, because the refusal ends 8 to 16 ns after the release, but the commit and clear crossings drop every pulse until they see clk_sol leave reset, 61 to 69 ns after it. The commit never reaches clk_sol.
     - moderate
     - Bits 0 and 4 stay refused for 16 clk_sys cycles (128 ns) after the release is seen in clk_sys.
     - top-level scenario ``commit_across_reset``: commit requests with the solver reset release moved one clk_sys cycle at a time towards their ``CONTROL`` write, in five request phases. Every commit answered with status 0 reaches clk_sol and every one answered with status 3 does not
     - passing in ``make tb-short``. In the sweep the latest refused commit was answered 133 ns and the closest accepted one 176 ns after the release, so the end of the 128 ns window itself was not met
   * - T5
     - A register request behind a readout stream was said to wait at most one packet, 8.4 µs. A packet takes 8.9 µs on the wire, and a waiting ARP or ICMP reply of up to 12.3 µs goes first, so the wait is up to 21.2 µs.
     - minor
     - The documents give 21.2 µs.
     - derivation in the specification (section Bridge, Readout)
     - corrected
   * - T6
     - A capture reset while a row is open drops CKE with the bank active, and the PRECHARGE ALL of the power-up sequence follows 200.2 µs later, beyond the assumed tRAS maximum of 120 µs.
     - minor
     - The controller closes an open row as the reset is entered: CKE stays high, PRECHARGE ALL reaches the pins after the write burst and tWR, and only then does CKE fall and power-up start. This holds while clk_mem runs. A PLL1 lock loss that stops the clock can still leave a row open, which the specification states.
     - SDRAM model with tRAS maximum checked through CKE low (model test ``tras_max_reset``, which fails against the earlier model), capture unit bench (a reset straight after a write held 150 µs, a 16 ns reset during a packet read), top-level ``capture_reset`` with a reset forced within 40 ns of an ACTIVE
     - passing in ``make unit-tests`` and ``make tb-short``
   * - T7
     - A read opening given up before its first burst holds the row for tRAS and tRP, so the worst microsecond is 51 % busy, not 43 %, and the device table's tRAS and tRC minimums of 10 and 13 cycles were wrong (5 and 8).
     - minor
     - The specification gives 51 % and the built minimums. The rules of the device hold.
     - SDRAM model on the pins in every top-level scenario, capture unit bench
     - passing, 0 violations, ``runs/tb_short``
   * - T8
     - The output enable of the SDRAM data pads comes from a fabric register, and the first write word must be at the pads 6.3 ns after the clk_mem edge, not the 9 ns the budget allowed. The path has no constraint.
     - minor
     - Each data pad has its own output enable register, placed in its I/O cell (``rtl/capture_pins.sv``), so the enable reaches the pad with the data.
     - the packed netlist (``nextpnr-ecp5 --pack-only``): every ``sdram_dq`` pad has an IOLOGIC with its tristate register in flip-flop mode and no enable register is left in the fabric; the routed clk_mem to pad figure in ``runs/pnr``
     - passing in the packed netlist
   * - T9
     - A link negotiated at 100 or 10 Mb/s gives a PHY clock lost 60 % or 96 % of the time and makes every received frame bad, so the board is tripped and cannot be reached, and ``NET_STATUS`` cannot be read to say why.
     - moderate
     - The PHY manager writes 1000BASE-T full duplex as the only advertised ability and restarts auto-negotiation, so such a partner gives no link, and writes it again after any poll that reads it back changed. The specification states what the host sees.
     - ``tb/net`` PHY manager bench (writes before the first read, written again), the ``mdio`` check of every top-level scenario (fails on a negotiation with any other advertisement), top-level scenario ``partner_100`` (no link and no reply with a 100 Mb/s partner, trip and ``FAULT`` 0x140, then ``NET_STATUS`` 0x1E and a clear with a gigabit partner, and a trip within 1 µs when the link drops to the 100 Mb/s partner again)
     - passing in ``make unit-tests`` and ``make tb-short``
   * - T10
     - During the 13.7 µs that a 256-word bulk write holds delivery, about 20 minimum frames arrive at line rate, and the 8-entry descriptor queue keeps 8 of them, so ARP and echo requests among the rest are dropped.
     - minor
     - The descriptor queue holds 32 entries in distributed RAM, sized from the worst case: 13.8 µs of bulk write at 672 ns a minimum frame needs 21. A full queue counts in ``FRAMES_DROPPED``.
     - network unit bench ``short_frames_during_bulk``: 24 ARP, echo and UDP frames back to back behind a 1,044-byte bulk datagram, every one answered or delivered. ``make -C tb/net old-queue`` rebuilds with 8 entries and must see the check fail (12 frames dropped), in ``make unit-tests``
     - passing in ``make unit-tests``
   * - U1
     - A host resets capture and arms it as soon as region 4 answers, 200 µs before the SDRAM is initialized. The arm takes effect at once, the four steps in the code FIFO wait, and clk_sol loses the next 197 steps but counts only 7. After initialization ring steps 0 to 3 hold the steps from the arm, 4 to 10 hold marks, and ring step 11 holds a step 190 steps later than its place implies. ``SAMPLES_LOST`` reads 7, and the interface document rules out 8 losses in a row because the controller never holds a step back for more than 40 cycles.
     - moderate
     - An arm or a stop takes effect only once the SDRAM is initialized (``CAPTURE_STATUS`` bit 5), so an arm written after a capture reset waits for the end of power-up.
     - capture unit test ``tb_capture_arm_early`` (``make -C tb/capture arm-early``, in ``make unit-tests``): arm in the first cycle after a capture reset, each ring step checked to hold a mark or the step that its place implies. It failed against the earlier RTL (21 of 32 ring steps out of place)
     - passing in ``make unit-tests``
   * - U2
     - The PHY-lost and host-silence levels now pass a clk_sys register before their clk_sol synchronizer, which adds up to 8 ns that the trip budgets leave out. ``rxc_stop`` measured the trip 196.3 ns and the end of the safe frame 823.0 ns after the last RXC edge, against the specification's 192 ns and 812 ns (820 ns with a late synchronizer flop).
     - minor
     - The budgets take the extra cycle: 200 ns to the trip and 820 ns to the end of the safe frame (828 ns with a late flop), and 48 ns after the 10 ms (10 ms + 668 ns) for host silence. Both stay well within one step.
     - top-level scenario ``rxc_stop`` at 8 offsets, and at 50 with ``--scale 2`` (worst 195.3 ns and 822.0 ns). Its bound is one step, so it passes and does not check the documented figure. ``host_silence`` measures from the request frame (392.3 ns) and cannot show the 8 ns
     - specification corrected. The scenario still checks only the one-step bound
   * - U3
     - A partner with auto-negotiation off and its speed forced to 100 Mb/s sends no advertisement, so the board's PHY decides the link by parallel detection. Some PHYs then bring up the detected half-duplex link whatever register 4 holds, and others only when that ability is advertised. With the first kind the link comes up at 100 Mb/s, the poll reads registers 4 and 9 as written and writes nothing, and the board is back in the state that T9 removed: RXC at 25 MHz, a trip within 320 ns of every clear and no reply. The specification says such a link can only come from a PHY that ignores the writes.
     - moderate
     - Fixed. A poll that finds a link at any speed but 1000 Mb/s, or a link with no resolved speed, writes BMCR 0x1940 (power-down) before the next poll and starts a hold-off of 3,400 polls (at least 4.08 s). The three advertisement writes at its end bring the PHY up and restart negotiation, so a forced partner sees a link for at most two polls (about 2.7 ms) in every hold-off and the board never answers over it. The specification says that the result depends on the PHY.
     - ``tb/net`` PHY manager bench, whose PHY model now negotiates and takes a partner with auto-negotiation off by parallel detection whatever register 4 holds: ``forced_100_partner`` (link up 12.2 % of the time, at most 26,209 cycles in a row, with a hold-off of 4 polls), then ``forced_100_then_gigabit``. On the former manager the forced partner kept its link all the time. ``make -C tb/net phy-planted`` removes the power-down and the hold-off and must see the case fail. The top-level PHY model has no partner without auto-negotiation
     - fixed, passing in ``make unit-tests``
   * - U4
     - A PHY that keeps registers 4 and 9 at their defaults but obeys the restart bit in BMCR reads back unrestricted at every poll. The board then writes the three registers again and restarts auto-negotiation every 1.33 ms (1 ms wait, 100 µs of writes, 200 µs of reads). A 1000BASE-T negotiation needs several fast link pulse bursts 8 to 24 ms apart, so it never completes and the board gets no link even with a gigabit partner. The specification says that such a PHY keeps what it negotiated.
     - minor
     - Fixed. When the writes came straight before a poll that still reads the advertisement unrestricted with no link, the next writes wait for the hold-off of 3,400 polls (at least 4.08 s), longer than a negotiation. A link up at 1000 Mb/s is left alone even with the advertisement unrestricted. The specification describes both.
     - ``tb/net`` PHY manager bench ``advertisement_ignored``: a PHY that loses the writes to registers 4 and 9, a gigabit partner and a negotiation of 60,000 cycles, longer than a poll with the writes. The link comes up and stays. On the former manager negotiation restarted 21 times 40,000 cycles apart and no link came up. ``advertisement_ignored_hundred`` keeps the restarts a hold-off apart with a 100 Mb/s partner, and ``advertisement_after_hold_off`` checks the wait in the static model. ``phy-planted`` must see ``advertisement_ignored`` fail
     - fixed, passing in ``make unit-tests``
   * - U5
     - A capture reset lets CKE fall on the edge after the last command at the pins. A reset straight after an AUTO REFRESH brings CKE low 1 cycle into the 7 cycles of tRFC, and one after a PRECHARGE, or after the PRECHARGE ALL that closes a row at a reset, 1 cycle into the 2 cycles of tRP. The device enters power-down only with no access in progress, so its behaviour there is not defined. LOAD MODE REGISTER and tMRD during power-up are the same case. The SDRAM models take CKE low as a reset and do not check the gap.
     - minor
     - Fixed. Two counters outside the reset follow the commands as they enter the pin registers. One holds CKE high for tRP after a PRECHARGE, tRFC after an AUTO REFRESH and tMRD after a LOAD MODE REGISTER. The other keeps the controller waiting until CKE has been low for ``CKE_LOW_MIN + 1`` (5) cycles, however short the reset. A command that the reset cuts off before the pin registers, or that the device ignores because CKE was low, holds nothing.
     - capture unit test ``tb_capture_cke_reset`` (``make -C tb/capture cke-reset``): resets of 200 ns and 16 ns, each 1 ns after an AUTO REFRESH, a PRECHARGE and a WRITE at the pins. CKE falls 7 cycles after the AUTO REFRESH and 2 after the PRECHARGE and stays low 5 to 23 cycles, with no SDRAM model violation. On the former controller it fell 1 cycle after each (6 resets inside tRFC or tRP) and stayed low 1 cycle after the short reset that closed a row. ``cke-reset-planted`` removes the hold and must see the test fail. The capture unit bench's short reset in a packet read passes with 0 violations
     - fixed, passing in ``make unit-tests``
   * - U6
     - The power-on table says that the first poll that sees the link ends at most 1.2 ms after the link came up. A link that comes up just after the second BMSR read of a poll (about 65 µs into it) is first seen by the next poll, which ends 135 µs + 1 ms + 200 µs later, at 1.33 ms, or 1.43 ms when the advertisement writes are due.
     - minor
     - The specification gives 1.34 ms, and 1.44 ms with the writes.
     - derivation in the specification (section Power-on)
     - corrected, not run
   * - U7
     - The frame buffer now keeps four bytes in each EBR word, and frames are stored back to back at byte addresses, so a frame that does not end on a word boundary shares its last word with the first bytes of the next. If the next frame is written while ``net_deliver`` still fetches that word, a read and a write of one word meet at one EBR edge, where the PDPW16KD has no defined read data (the ECP5 memory library of yosys declares no read-during-write behaviour between its two ports), and we found nothing that says the unwritten byte lanes keep theirs. For example, a 60-byte datagram stored from an address 4n + 1 is followed at the shortest gap by a 40-byte one, and byte 59 (lane 0 of word 338 of the upper EBR) is fetched in one of the three cycles in which the first bytes of the second datagram are written to lanes 1 to 3 of that word. The UDP checksum is not checked, so a changed last byte of a register write reaches the bus as a wrong value. One stored length that is not a multiple of 4 (an echo request of odd size, or a stray datagram to port 19534) moves every later frame off the word boundary. The simulation model returns the old word, so no testbench can see this, and the comment at the frame buffer in ``net_stack`` still says that a read never meets a write.
     - moderate
     - Fixed. Every stored frame starts on a word boundary: ``net_rx`` rounds ``frame_base`` up to a multiple of 4 when it commits a frame, and ``net_deliver`` releases the space up to the next boundary and starts its next fetch there. The writer stops while fewer than six bytes are free, so a full buffer keeps four bytes free and a free span of 0 still means only empty. This costs up to 3 bytes a frame, and the two largest datagrams still fit. The PDPW16KD model returns the word inverted when a read meets a write of the same word, so every bench that uses such a word sees it.
     - network unit case ``odd_frames_back_to_back``: 808 pairs of datagrams at the shortest gap, the first of each pair of 20 to 120 bytes behind a datagram of 1 to 3 bytes, with the bridge held so that it fetches the last word of one frame while the next is written, every byte checked, 161 odd-size echo requests among them. ``make -C tb/net old-frame-start`` builds copies of ``net_rx`` and ``net_deliver`` without the rounding and must see the case fail (77 of 2,424 datagrams and 9 echo replies changed at 808ef6d, the first at byte 19 of a 20-byte datagram). At the shortest gap only first datagrams of 20 to 62 bytes can meet the next frame's write, because a longer frame's successor has written its first word before the reader gets there
     - fixed, passing in ``make unit-tests``
   * - V1
     - The bus stage now registers the response, and the bridge registers it again, so the bridge's valid still belongs to the old access for two cycles after the stage sees the response. A chained read (as at the opening fence) has the bridge's valid high in cycles 1 to 5, the stage's in 2 and 3, the answer in 3, the stage's ready in 4 and the bridge sees it in 5. The next read is valid from 6.
     - none
     - The stage takes no request in the two cycles after a response. An access takes six clk_sys cycles instead of five, a register read seven. The full-size image loads in 4,903.6 µs instead of 4,871.0 µs.
     - ``make tb-short`` runs every access of the top level through the stage. No bench in the repository takes random or chained accesses against the stage alone, or a bridge reset 0 to 9 cycles into a read followed by a read in the first cycle after the release, so the case rests on the top-level runs
     - correct, passing in ``make tb-short``
   * - V2
     - The MDIO bit strobes are now registered one count ahead, and the bit index is decoded into registered flags. The waveform must not change.
     - none
     - None needed.
     - no bench in the repository compares the former and the new ``mdio_master``. ``tb/net`` (``phy_manager``) and the ``mdio`` check of every top-level scenario check the MDIO frames against the PHY models, not cycle for cycle against the former RTL
     - correct, not compared in the repository
   * - V3
     - The buffer beside the capture ring computed its fill as ``7'(counted_pointer - read_pointer)``, which is evaluated in 7 bits, so once the counted pointer had wrapped past 63 and the read pointer had not, the fill read 64 too high (counted 2 and read 60 gave 70 instead of 6). The ring compares the fill with 16 only at step boundaries, where the error only raises values already 16 or more, so no run took part of a step.
     - minor
     - The difference is taken in 6 bits and extended.
     - unit bench ``tb_capture_prefetch`` (``make -C tb/capture prefetch``): random bursts, stalls of 150 to 600 cycles, whole-step and random reads, three resets, every word and fill checked; it failed on the 7-bit fill (69,230 of 1,187,202 checks). ``prefetch-planted`` raises the room limit to 31 and must see the overflow
     - fixed, passing in ``make unit-tests``
   * - V4
     - A reset of either side of the code FIFO empties it and the ring's buffer. When it meets a step that the controller is writing, that step takes stale codes in its last words. The former design did the same from a reset two clk_mem cycles earlier, so the change only moves the window. The specification put the stale codes in the step being queued.
     - none
     - The specification now names the step being written.
     - capture unit test ``tb_capture_reset_phases`` (``make -C tb/capture reset-phases``): 38 resets of the clk_sol side two cycles apart over a step and 11 of the clk_mem side nine clk_mem cycles apart, every ring step a mark, a whole step or a torn one, at most one torn step per reset and whole steps in order. 7 of the 38 clk_sol resets leave a step with its first words and a stale tail, and the clk_mem resets leave none. ``reset-phases-planted`` keeps the buffer across a clk_sol reset and must fail (136 torn steps). The former RTL is not run
     - corrected, passing in ``make unit-tests``
   * - V5
     - An end word followed at once by an SFD, with no preamble and a one-byte gap, loaded the next frame's start from the old ``frame_base`` in the cycle where the commit moves it, so the next frame overwrote the one just committed (the first datagram changed from byte 5 when the former start is built into the RTL of 808ef6d). Such input breaks IEEE 802.3 and no PHY forwards it.
     - minor
     - Fixed. A frame that starts in the commit cycle takes ``next_base``, the rounded end of the closing frame when it commits and ``frame_base`` when it does not.
     - network unit case ``sfd_after_end_word``: 16 pairs, a first datagram of 17 to 24 bytes (every second one with a bad FCS), a one-byte gap and a frame with no preamble, the bridge held until the second frame has left the PHY, every byte checked. ``make -C tb/net old-sfd-start`` builds the former start and must see the case fail
     - fixed, passing in ``make unit-tests``
   * - V6
     - The specification derived at most 620 ns from a trip to the end of the safe frame and 828 ns from the last RXC edge with a late flop. With the bus stage's extra cycle the short ``rxc_stop`` run lands at clk_dac offset 12 on 838.0 ns, 640 ns after its trip, and the former RTL showed 640 ns from a trip at one offset too. One clk_dac cycle is missing from the stages, and we have not traced it.
     - minor
     - Traced. Every frame pin leaves through an ODDRX1F cell on clk_dac, one cycle after its fabric register, and the stage list had counted that cycle for the slot frame end but not for the abort. With the abort widened to two bit periods (X2) the specification gives 660 ns from a trip, 860 ns (868 ns with a late flop) for a lost PHY clock and the fault table's figures 20 ns higher again.
     - unit bench ``tb/output`` (``make -C tb/output run``) at each of the 75 clk_sol cycles of a step: the two synchronizer flops at most 20 and 40 ns after the trip, the link state 60 ns, the frame sync register 80 ns, the pin 100 ns, the safe frame end 660 ns (640 ns on the former link). ``make -C tb/output planted`` adds a third synchronizer flop and must fail the 660 ns limit. Top-level scenario ``rxc_stop`` at 8 offsets, whose check is the one-step bound
     - corrected and traced, passing in ``make unit-tests``
   * - X1
     - A trip clear written while a fault's cause was still present released the trip until the next event, up to one step later. A parity error in the last slot-2 column of tile 0 (``full_tile``, column 27) raises its fault about 893 ns into the step, after the slot frame, so a clear landing in the next 200 ns let the next step's codes out in whole frames: 60 of them after 75 clears, one in each cycle of a step. The requirement of safe codes within one step of the cause was not met.
     - serious
     - Fixed. The trip is held for 97 clk_sol cycles (one step and ``OUT_BANK + 1``) after every clear, until the codes of the solve that raised the last event are banked. An event that recurs every step latches its bit again inside the hold, so the trip never falls. A clear of a fault whose cause has gone releases the trip 1.29 µs later than before.
     - top-level scenario ``clear_under_cause``: 75 clears under the parity error with no release and every whole frame safe, then a clear after the repair and a restart of both tiles that releases the trip. On the former latch it found 73 releases and 60 live frames
     - fixed. The scenario's own check passes at the merged 13-lane model, while other checks of the top-level testbench wait for it to be grown
   * - X2
     - The abort of a DAC frame raised the frame sync for one bit period, 20 ns, exactly the DAC's assumed minimum high time, which left nothing for pulse distortion in the output buffer and on the board.
     - minor
     - Fixed. The abort lasts two bit periods (40 ns), and the safe frame ends 20 ns later.
     - ``tb/output`` checks 40 ns of frame sync high at each of its 39 aborts and fails on the former link. The top-level check of the gap after an abort expects two bit periods, and ``rxc_stop`` has 16 aborts that pass it
     - fixed, passing in ``make unit-tests``
   * - Y1
     - The gate sampler's window end and the step count compared the clk_sys step count with 124 themselves, and synthesis shared that compare with the timebase's own. With the timebase placed by the output unit and the sampler by the gate pins, the window end ran across the die and back in one clk_sys cycle (9.76 ns on r212). The timebase now gives a flag of cycle 124 from a flip-flop, loaded from the same next value as the count. A flag that disagreed with the count in any cycle, at the load of the first marker toggle above all, would move the sampler's window by a cycle and change every gate count.
     - none
     - The flag is loaded with ``LOAD == PERIOD - 1`` at the first toggle and with ``cycle_next == PERIOD - 1`` otherwise, and cleared by reset with the count, so it equals ``cycle == PERIOD - 1`` in every cycle.
     - unit bench ``tb/timebase`` (``make -C tb/timebase run``): the flag against the count after every reset, with the first marker toggle at every seventh of the 125 phases and a reset inside a step, 8,577 cycles. ``make -C tb/timebase planted`` loads the flag a cycle early and must fail (120 disagreements). ``step_follower`` also checks the flag against the count in every simulated cycle, and ``make tb-short`` checks every gate count against the pins
     - fixed, passing in ``make unit-tests``
   * - Y2
     - The posted crossing now gives its drained and failed flags from flip-flops, one cycle later than before, and the system registers decode a local access's error and wait flag from the held request. A posted write taken in cycle t clears the internal drained flag from cycle t + 1 and the registered one from t + 2, so an access that looked at the flag in cycle t + 1 would see the crossing drained while the write is still queued, and could overtake it into the capture domain or a local register.
     - none
     - None needed. Through the bus stage the next access reaches the system registers no earlier than three cycles after the response to the write (row V1), the response comes no earlier than cycle t, and the flags are used from the access's first cycle (``mem_req``) or its second (local access), so the earliest use is at t + 3. Both flags change in the same cycle, so no access sees one without the other.
     - top-level check in every scenario of ``make tb-short``: in every cycle in which the system registers let a local or capture-region access go on the registered drained flag, the crossing itself must be drained (5,955 such cycles over 63 scenarios on the RTL of 7671459, none stale). A planted flag that always reads drained failed the check in all 63 scenarios. Unit bench ``tb/posted`` with the case ``reset_sol.waiting_access_refused`` (a region 0 access that waits while clk_sol is reset is refused)
     - correct, passing in ``make tb-short`` and ``make unit-tests``
   * - Z1
     - A ``CONTROL`` write of 0x02 is decided in clk_sys cycle 0 and answered in cycle 1. ``reset_early`` is loaded at the edge that ends cycle 0 and the copy ``reset_sol`` at the edge that ends cycle 1, so the request reaches ``u_rst_sol`` in cycle 2, a cycle later than the former decode, and falls at the edge that ends cycle 17. ``rst_sol`` is asserted at once and released at the third clk_sol edge after the fall, at most 184 ns after cycle 0 starts. Writes of 0x04 and 0x08, and of two or three bits in one write, behave alike on their own synchronizers, and ``reset_rx`` changes in the same picosecond as ``reset_net``.
     - none
     - None needed.
     - top-level scenario ``reset_requests`` (``reset_request_timing``): each request at its synchronizer, taken from a probe, against the answer to its write, and each reset released two to three cycles of its own clock after the request falls, in 14 requests. Two planted copies of ``system_regs`` fail it in 11 of the 14, one whose solver request ends a cycle early (the planted fault of ``make reset-decode-check``) and one whose ``reset_sol`` loads the next value, which is the former timing. ``make reset-decode-check`` proves the copies equal to the former decode one cycle later
     - correct, passing in ``make tb-short``
   * - Z2
     - A second write of the same bit follows the first by 48 to 56 ns in one request and is decided while the request is high. It loads ``reset_early`` again and the hold counter restarts at 15, so the request stays high without a low cycle and falls 16 cycles after the answer to the second write. A write of another domain's bit starts that domain's own 16 cycles and leaves the first alone. Behind a solver reset, a write of 0x15 (capture reset with clear and commit) is refused as a whole and no capture request rises. A live value behind a solver reset, or a ``TRIGGER_LEVEL`` write behind a capture reset, ends with error within 16 ns and ends its request with status 3 at its index.
     - none
     - None needed.
     - ``reset_requests``: a domain written twice, capture then solver, solver then capture, solver then network, and the three refusals
     - correct, passing in ``make tb-short``
   * - Z3
     - The refusal of bits 0 and 4 is decoded a cycle early into ``control_blocked``. For a solver reset decided in cycle 0 it holds in cycle 1 from the accepted bit 1, in cycle 2 from the registered request and in cycles 3 to 16 from the hold count, while the status synchronizer shows the reset from cycle 4. The refusal therefore starts a cycle before the request reaches the synchronizer and has no gap. The earliest next access of the bridge is answered 48 ns after the write, and both terms refuse it.
     - none
     - None needed.
     - ``control_in_reset`` (commit, clear and both behind a ``CONTROL`` solver reset, refused while ``rst_sol`` is asserted) and ``reset_requests`` (0x15 behind a solver reset). Cycles 1 to 3 cannot be reached through the bridge and are covered by reading
     - correct, passing in ``make tb-short``
   * - Z4
     - A write of 0x12 (solver reset and commit) while the solver domain runs is accepted. The commit pulse is high in cycle 1, and the crossing's request toggle flips at the edge that ends it, which is the edge at which the solver request rises. The reset reaches both sides of the crossing within a few nanoseconds and clears the toggle and the clk_sol side before its second flop can take it, so no commit reaches clk_sol. A write of 0x03 loses its clear in the same way, and the reset sets ``FAULT`` bit 8 anyway. The former decode dropped both a cycle earlier, before the toggle moved. The interface document says that bits 1 to 3 can be combined, but not what becomes of bit 0 or bit 4 written with bit 1.
     - minor
     - The interface document states that a write of bit 1 with bit 0 or 4 is accepted and that the solver reset drops the clear and the commit (section System registers).
     - ``reset_requests`` (solver with commit, solver with clear: status 0, no commit pulse in clk_sol, the trip held)
     - passing in ``make tb-short``
   * - Z5
     - ``STATUS`` bits 4 to 6 come from the domain resets through two clk_sys flops. For a solver reset decided in cycle 0 bit 4 is set from cycle 4 until two or three cycles after ``rst_sol`` falls, about cycle 24. A read of ``STATUS`` travels in its own request, which the bridge takes after the reply to the write has left, microseconds later, so it finds the bit clear as before and the added cycle cannot be seen from the host. While a domain is held longer, ``STATUS`` shows it: 0x1F with the solver held, 0x2B with capture, 0x3F with both, 0x29 while PLL1 is out of lock, and 0x0B (0x0F with the trip) afterwards.
     - none
     - None needed.
     - ``reset_release_access`` (``status_in_reset``, each domain held for 60 µs from the bench) and ``pll1_lock_loss``
     - correct, passing in ``make tb-short``
   * - Z6
     - The first cycle in which a crossing takes transfers again depends only on the request at the synchronizer and on the crossing, and the request of a ``CONTROL`` write is the one that the bench holds for 16 cycles (Z1). A read of ``LIVE[15]`` meets the first cycle of the posted crossing after a held solver release, and a read of ``TRIGGER_LEVEL`` that of the region 4 crossing after a held capture release. Both return the reset value 0. The reads just before end with error, 8 ns and 56 ns after they start (the latter waits for the posted queue first), and a read without a reset takes 152 ns and 176 ns. An ARP request moved 8 ns at a time meets the first cycle of the receive FIFO after a ``CONTROL`` network reset, released 1,296 ns after the start of the request's frame. The first cycle after a ``CONTROL`` solver or capture reset cannot be reached by a host access, because the request that carries the write ends at its first refused access, and the host's next request follows its reply.
     - none
     - None needed.
     - ``reset_release_access`` (``release_read_solver``, ``release_read_capture``, ``release_network_control``) and ``reset_boundaries`` for writes
     - correct, passing in ``make tb-short``
   * - Z7
     - PLL1's lock is lost in cycle 7 of a capture hold decided in cycle 0 and returns within the hold. ``u_rst_mem`` sees the OR of two high inputs, so ``rst_mem`` is released as without the loss, two to three clk_mem cycles after the request falls. The system registers are not reset by PLL1, so the request keeps its 16 cycles. Lost 2 µs before the write and back in the hold, lost in the hold or in its last cycle and back after it, or lost with no request, the capture domain is held from the earlier start to the later end and released two to three clk_mem cycles later (two when the lock returns on a clk_mem edge, which is where our PLL model returns it). While out of lock a ``TRIGGER_LEVEL`` write and a ``CAPTURE_STATUS`` read end with status 3, a ``TRIGGER_LEVEL`` write in flight at the loss ends with error sooner than it would have ended without it, and there is no trip.
     - none
     - None needed.
     - ``pll1_lock_loss``: five lock losses and the access in flight, then a capture after the power-up that matches the pins. A planted ``u_rst_mem`` without the PLL1 lock fails it (1 of 6 cases as expected, and the three capture register accesses out of lock answered with status 0). The bench holds the lock output low while PLL1's clocks run on. What the device's clocks do out of lock is not known
     - correct, passing in ``make tb-short``
   * - Z8
     - PLL0's lock is lost in cycle 6 of a solver or network hold. ``!pll0_locked`` sets every PLL0 synchronizer at once, and ``rst_sys`` then clears the system registers with their hold counters and copies. The solver, network and RXC ORs stay high through the lock input itself, which rises before ``rst_sys`` can clear a copy. When the lock returns, within the 16 cycles or later, every domain is released at the third edge of its own clock, and the system registers come out with every request at 0, as at power-on.
     - none
     - None needed.
     - reading only. The top-level bench cannot drop PLL0, because the loss restarts the timebase, the output unit and the session, which the bench and the model follow only from power-on. ``make four-state`` checks the outputs after the first lock
     - correct by reading, not simulated
   * - Z9
     - A capture reset is decided in cycle 0, ``reset_mem`` rises at the edge that starts cycle 2, and PLL0's lock is lost 1 ns later. ``u_rst_sys`` is set at once and ``rst_sys`` clears ``reset_mem`` asynchronously, because PLL0 resets the system registers, so the input of ``u_rst_mem`` (``!pll1_locked || reset_mem``) is high only for the delay through the lock's inverter, the preset of ``u_rst_sys``, the clear of ``reset_mem`` and the OR, a few nanoseconds. A PLL0 lock loss does not reset clk_mem, so nothing else holds the capture domain. A pulse that short can set only some of the three flops or leave one metastable, and the capture domain can then leave reset in part. The former decode was cleared in the same way, so the change neither adds nor removes this. A pulse of any width sets the flops in simulation, so no bench shows it.
     - minor
     - Fixed. The capture copy ``reset_mem`` has no reset, so a PLL0 lock loss clears its source but not the copy, which falls at the next clk_sys edge, a period or more after it rose. The request may then be shorter than 16 cycles, which three clk_mem edges of the synchronizer's own release do not need.
     - reading only, since no simulation shows a pulse width; ``make reset-decode-check`` proves the copy equal to the former decode one cycle later outside the system registers' reset, and ``make reset-check`` holds its cone to the PLL1 lock and the copy
     - fixed by reading, the two checks passing
   * - Z10
     - Twelve posted writes follow a fence in one request. The acknowledge of the fourth is held at the tile, so writes 0 to 2 have run, write 3 is running and eight wait in the queue when a held solver reset comes. The fence reports index 3, the first write that did not run. In a 40-word bulk write with the reset moved one clk_sys cycle at a time across word 24, the 21 fences gave 22 to 25. Every word below the index had run, a word at or above it that ran had its response taken less than 60 ns before the reset, and the index was the first word that did not run in 8 of the 21 and one below it in the others. The former fence gave index 0 in every case.
     - none
     - None needed.
     - ``reset_fence`` (``fence_after_held_write``, ``fence_after_bulk_write``) against the answers that the bench sees at the clk_sol side. Both checks fail on the former posted crossing
     - correct, passing in ``make tb-short``
   * - E1
     - A PLL0 lock loss cleared the bridge epoch through ``rst_sys`` while ``rst_net_sys`` reset the bridge, so the end of the network reset gave epoch 1 again. After power-on, an open (epoch 2), a write of ``LIVE[5]`` and a lock loss, the host's next open returned epoch 2 again, a held copy of the earlier write executed, the host's own write 1 was answered from the cache and ``LIVE[5]`` read the earlier value.
     - serious
     - The epoch has no reset. Configuration sets it to 0, and the end of every reset of the bridge, a lock loss included, advances it by one.
     - bridge bench ``lock_loss`` cases and the planted Gray copy cleared in reset. The bridge of 0e76268 fails 11 of the checks (``runs/bridge``)
     - correct, passing in ``make test``
   * - E2
     - The reset of a lock loss rises at any instant, and the grant and the response register that load the epoch are cleared with it. An edge inside the setup window of that instant can leave the epoch a mix of old and new bits, which can be an epoch already used.
     - serious
     - A Gray-coded copy of the epoch moves one bit per advance, so it is always the old or the new value. The end of every reset loads the epoch from the copy plus one, and an assertion holds the copy to the epoch outside resets.
     - bridge bench ``lock_loss.mixed_epoch_restored``, which writes a used epoch into the register during the reset, and the planted restart from the binary register, which the assertion catches. The race itself cannot be simulated
     - correct, passing in ``make test``
   * - E3
     - With ``was_in_reset`` starting high, a simulator that starts ``in_reset`` low with the reset already high took the first edge for the end of a reset, and the bridge bench read ``EPOCH`` 2 after power-on. In the device ``in_reset`` powers up high, so the image read 1.
     - minor
     - ``was_in_reset`` starts low.
     - bridge bench ``power_on.epoch_one``, which fails on the former start
     - correct, passing in ``make test``
   * - E4
     - A trip that first reaches a DAC link in the bit period of a frame's 24th bit raises the sync 10 ns after the last falling clock edge, and one that first reaches it in the bit period after the sync rose starts the safe frame with the sync high for only 20 ns. The specification described only the first case and the slot case of 20 ns.
     - minor
     - Documented in the specification (sections Code bank and links, and Interface timing). The 20 ns is the assumed minimum high time with no margin.
     - a sweep of the trip over every clk_dac cycle of two steps on ``dac_link`` alone in Icarus, outside the repository
     - documented, no test in the repository


Grown schedule
--------------

Release 2.0 grows each tile to 13 lanes (six lane pairs and one lone lane),
26 rows, 30 columns and 22 states at the same step of 75 clk_sol cycles. A
solve now takes ``2C + Lp = 74`` cycles, and its last slot-2 result is
written at the edge that ends cycle 5 of the next step. ``OUT_START`` and
``INPUT_FETCH`` both move to 6, ``OUT_BANK`` to 21 and ``DAC_CAPTURE`` to 17.
This is a change of the architecture, so it was read in the same way as the
plan, against the requirements and the specification's schedule, by working
concrete cases through ``lunette_pkg``, the tile with its sequencer, results,
register file and switch groups, the lanes and lane pairs, input formation,
the output unit, the commit crossing and the fault latch. The RTL was not
changed.

Where reading was not enough we ran a directed bench, ``tb/review_grown``. It
puts both tiles, the output unit, the commit crossing and the fault latch on
one timebase with idle gates and register accesses aimed at chosen cycles,
and compares every row result, export, code bank and DAC frame with a
reference of the row values. The rows are whole numbers, so binary32 holds
them exactly and the reference needs no rounding. Row 12, the lone lane's
slot-1 row, is the current sense of a leg group and changes sign every step,
so the topology alternates between two topologies in every case. The
bench is not yet part of ``make test``.

.. list-table:: Review bench, ``make -C tb/review_grown run`` at commit bb41f77 (RTL of 9f0ae4f)
   :header-rows: 1

   * - Check
     - Passed
     - Failed
   * - row results in the cycle the schedule gives, all 13 lanes together
     - 1,194
     - 0
   * - row values against the reference, slot 1 and slot 2
     - 15,226
     - 0
   * - exports, topologies, code banks and DAC frames against the reference
     - 8,922
     - 0
   * - safe codes in every frame while tripped
     - 2,752
     - 0
   * - bank written to capture in clk_dac, 46.7 ns
     - 478
     - 0
   * - all checks, 482 steps
     - 68,301
     - 0

``make -C tb/review_grown planted`` builds two copies with one planted fault
each and fails unless the bench fails on both. Leaving the lone lane out of
the DAC row ports gives 904 wrong codes, and loading the export one cycle
late gives 563 wrong exports and 1,497 wrong rows.

The budgets we recomputed from their definitions close. ``OUT_START`` is
``7 + 2 x 30 + 14 - 75 = 6``, ``INPUT_FETCH`` is ``max(4, 6) = 6`` and
``OUT_BANK`` is 21. The bank is written at the edge that ends cycle 21
(293.3 ns). The first clk_dac edge at least 40 ns later starts cycle 17
(340 ns), so the frame sync is low from clk_dac 18 to 44 and rises at the
pin at 900 ns. The gate-to-frame latency adds up to 2,924 ns as the
specification gives (8 + 16 + 1,000 + 53.3 + 40 + 986.7 + 213.3 + 46.7 +
540 + 20), 76 ns under 3 µs. The bench has no gate sampler, so it shows the
offsets and not the latency itself. The hazard margins are one edge from the
last result to the export and the first DAC row read, two to an input row,
one from the other tile's export to input 0, ``n1 - 1`` to the first slot-2
state column, 12 from the last column to the copy at the boundary and 4 from
the copy to column 0, 4 from input 7 to column 19 and 15 from the sense bits
to the group update. Thirty columns take 1,920 of the 2,048 coefficient
words with column 31 of topology 0 left for the initial values, and a row of
31 columns and its preload is 32 addends, so the window stays below 2^71.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - The rule ``n1 >= 2`` is nowhere enforced. With column 1 reading row 25 (``n1 = 1``) and row 10, a slot-1 row, reading column 1 alone, column 1 samples row 25 at the edge that ends cycle 5, which is the edge that writes the slot-2 results. Row 10 of the solve of step 461 is then 30, row 25 of the solve before the last, where the rule that every column reads the previous solve gives 32. The slot-2 pass reads the same column 30 cycles later and gets 32, so one column holds two values in one solve. The tile takes any ``COLUMN`` table, and the model compiler at this commit places the slot-1 states first without a check, so a tile whose slot 1 holds twelve sense and output rows and one state gets ``n1 = 1`` (with no slot-1 state, column 0 reads a slot-2 row one edge before it is written).
     - moderate
     - Fixed. The model compiler refuses a column below 2 that reads a slot-2 row (rule C3 of the specification's hazard table).
     - review bench ``n1_one_reads_older_row`` (shows the hazard on the RTL), compiler rule test ``tests/test_compiler_rules.py`` with its bad description for C3, and the top-level scenario ``slot2_column_two`` (a slot-2 row read at column 2, one edge after its last result, bit for bit)
     - fixed, passing in ``make test``
   * - W2
     - The interface document still describes tiles of 12 lanes and 28 columns. A ``GROUP[g].CONFIG`` naming row 12 is documented as refused and the grown tile takes it (the bench's sense row is row 12). A coefficient of lane 12 is documented as unmapped and is written and read back. Rows 24 and 25 are documented as reading +0.0 and ``ROW_MODE[24]`` and ``[25]`` as unmapped, and the grown tile uses all of them. ``COLUMNS`` of 29 or 30 is documented to set the overrun fault and runs without one. The top-level scenario ``columns_running`` writes 29 and expects a trip in the next step, so it fails against the grown image.
     - moderate
     - Fixed. The interface document gives 13 lanes, rows 0 to 25, sense rows 0 to 12, lanes 0 to 12, room for 30 columns and an overrun above 30, and ``columns_running`` writes ``kColumnLimit + 1``, which is 31.
     - review bench ``lone_lane_read_back``, ``access_lane_13_unmapped``, ``no_overrun`` and ``overrun_twice``, the interface check against the RTL decode in ``make lint``, and ``columns_running`` in ``make tb-short``
     - fixed, passing in ``make test``
   * - W3
     - The specification's section Fixed offsets says that the grown bank is written at 280 ns and captured at clk_dac 16 (320 ns), exactly two clk_dac cycles later, and that the frame ends 140 ns before the step, and the hazard table gives 280 ns and 320 ns. The RTL writes the bank at the edge that ends cycle 21 (293.3 ns) and captures it at the edge that starts clk_dac 17 (340 ns), 46.7 ns later, and the frame sync rises at clk_dac 44 (880 ns), 120 ns before the step ends. A capture at clk_dac 16, as the text has it, would come 26.7 ns after the write and break the two-cycle rule. The release figures of the same paragraph are wrong too: the bank is written at 240 ns, 40 ns or exactly two clk_dac cycles before its capture.
     - minor
     - Fixed. The section Fixed offsets and the hazard table give 240 ns and 280 ns for the release, 293.3 ns and 340 ns (46.7 ns) after growth, and a frame end 120 ns before the step.
     - review bench ``bank_to_capture`` (46.7 ns on 478 steps) and ``frame_sync`` (low from clk_dac 18 to 44 in 996 group frames)
     - corrected
   * - W4
     - Other text still describes the release. The specification says that the grown tile is built by defining ``LUNETTE_GROWN`` and by ``make grown``, but the package fixes 13 lanes and 30 columns and no such target exists. It says that a fanout register serves a group of three lanes, but the sequencer builds four groups of ``ceil(13 / 4) = 4`` lanes, so three group registers drive four lanes each and the fourth drives the lone lane alone. It says that a source row or input row of 24 or more reads as +0.0, where the RTL has 26. In the RTL comments, input 7 leaves the multiplier in cycle 19 (it is 21) and the service port serves input rows from the cycle after ``COUNT_VALID`` (it is from ``INPUT_FETCH``, cycle 6).
     - minor
     - Fixed in the text and the comments. The grown image is placed and routed (``runs/pnr``), and the column path from a group register to its four lanes meets clk_sol on every seed there.
     - reading only
     - corrected
   * - W5
     - The last result of a 30-column solve is written at the edge that ends cycle 5. The export reads it at the edge that ends cycle 6, the first DAC row read (channels 0 and 8) at the same edge, input rows at the edge that ends cycle 7, and the overrun check looks in cycle 7. Every one of them sees the new rows. The copy at the boundary takes only the slot-1 rows, which are final from the edge that ends cycle 50.
     - none
     - None needed.
     - review bench ``result_cycle``, ``export``, ``codes_value``, ``frame_code``
     - passing, review bench at bb41f77
   * - W6
     - Both tiles take the same ``tb_sol``, so both exports load at the edge that ends cycle 6 and input 0 of either tile samples the other's at the edge that ends cycle 7, one edge later. The export select is registered in cycle 5 and input rows are requested from cycle 6, so the service port never serves two readers in one cycle.
     - none
     - None needed.
     - review bench, where row 0 of each tile copies the other's export every step, and the planted late export, which the bench catches
     - passing, review bench at bb41f77
   * - W7
     - The lone lane rounds in its own row end and registers its result once more, so it delivers 14 cycles after its last column, in the same cycle as the pairs. Its rows reach every reader: row 25 at state column 2 (``n1 = 2``), rows 12, 24 and 25 as input rows, row 12 as the sense row, row 25 as the export, and rows 12 and 25 of both tiles on four DAC channels through the port of pair 6, which holds lane 12 alone. Its row modes, preloads and coefficient words (lane 12 at bits 16 to 13 of the address, lane 13 refused) behave as in a pair. A bad parity bit planted in its word for column 12 gives the tile parity fault in cycle 23 and the trip with ``FAULT`` 0x004.
     - none
     - None needed.
     - review bench ``results_together``, ``topology``, ``lone_lane_read_back``, ``lone_lane_parity``, and the planted lone-lane fault, which the bench catches
     - passing, review bench at bb41f77
   * - W8
     - Control in the last cycles of a step. Commits that reached clk_sol in each of cycles 63 to 74 and 0 to 7 were taken at the next boundary, as the specification gives. Live writes landing in cycles 73 and 74 were taken by the commit at the next boundary, and one landing in cycle 0 waited for the next commit. A ``RUN`` of 0 landing in the commit cycle waited, and a ``RUN`` of 1 landing in cycle 74 started the tile. ``COLUMNS`` of 20 landing in cycle 1 applied to that step and 30 landing in cycle 2 to the next, and 13 columns ran on tile 1. A solver reset asserted in each of cycles 70 to 74 and 0 to 7 halted both tiles, cleared the exports, tripped with ``FAULT`` 0x100, refused ``RUN`` before ``COLUMNS`` and kept the coefficients, and the restart matched the reference.
     - none
     - None needed.
     - review bench ``commit_at_boundary``, ``commit_arrivals_63_to_7``, ``landing``, ``run_in_commit_cycle_waits``, ``run_in_cycle_74_taken``, ``reset_halts``, and the row values of every case
     - passing, review bench at bb41f77
   * - W9
     - A tile with 31 columns overruns. ``COLUMNS`` of 31 landing in cycle 1 raises the overrun from the check in cycle 2, seen as the tile fault in cycle 4 and the trip in cycle 5. The slot-2 results of that solve land in cycle 7 of the next step, where the check still sees them missing, because the pending flag clears only at the edge that ends cycle 7. This gives the fault in cycle 9 and the trip in cycle 10 (133 ns), before that step's frame starts at 340 ns. Thirty columns raised no overrun in 588 running tile steps.
     - none
     - None needed.
     - review bench ``overrun_twice``, ``overrun_trip`` and ``frame_safe``
     - passing, review bench at bb41f77
