rtl/lunette_pkg.sv
rtl/lane_coef.sv
rtl/lane_round.sv
rtl/lane.sv
rtl/lane_pair.sv
rtl/fp_mul.sv
rtl/input_former.sv
rtl/switch_groups.sv
rtl/tile_regs.sv
rtl/tile_results.sv
rtl/tile_sequencer.sv
rtl/tile.sv
rtl/timebase.sv
rtl/gate_sampler.sv
rtl/bank_capture.sv
rtl/dac_scale.sv
rtl/dac_link.sv
rtl/output_unit.sv
rtl/reset_sync.sv
rtl/pulse_crossing.sv
rtl/bus_crossing.sv
rtl/commit_crossing.sv
rtl/sol_decode.sv
rtl/system_regs.sv
rtl/crc32.sv
rtl/async_fifo.sv
rtl/posted_crossing.sv
rtl/rgmii_rx.sv
rtl/phy_clock_monitor.sv
rtl/host_watchdog.sv
rtl/safety.sv
rtl/clocks.sv
rtl/encoder.sv
rtl/net_defs.sv
rtl/mdio_master.sv
rtl/phy_manager.sv
rtl/rgmii_tx.sv
rtl/net_rx.sv
rtl/net_deliver.sv
rtl/net_tx.sv
rtl/net_stack.sv
rtl/stream_register.sv
rtl/stream_buffer.sv
rtl/block_ram.sv
rtl/bus_register.sv
rtl/udp_bridge.sv
rtl/capture_fifo.sv
rtl/capture_prefetch.sv
rtl/capture_codes.sv
rtl/capture_ring.sv
rtl/capture_readout.sv
rtl/sdram_ctrl.sv
rtl/capture_core.sv
rtl/capture_pins.sv
rtl/capture.sv
rtl/lunette_top.sv
