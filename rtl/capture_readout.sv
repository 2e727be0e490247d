// Readout requests from clk_sys to the SDRAM controller, one packet at a time.
// The request crosses as a toggle with the packet number held stable, and the
// clk_sys side takes no other request until all 256 words of the packet have
// left the readout FIFO. Both sides are reset by either domain's reset, and
// readout_available stays low until the clk_mem side is out of reset with the
// SDRAM initialized.
module capture_readout (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        request_valid,
  input  logic [14:0] request_packet,
  output logic        request_ready,
  output logic        word_valid,
  output logic [31:0] word,
  input  logic        word_ready,
  output logic        available,
  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_read,
  input  logic        fifo_peer_up,
  input  logic        clk_mem,
  input  logic        rst_mem,
  input  logic        initialized,
  output logic        read_start,
  output logic [14:0] read_packet,
  output logic        read_abort
);

  // link resets
  logic sys_link_rst;
  logic mem_link_rst;

  reset_sync sys_link (.clk(clk_sys), .rst_async(rst_sys | rst_mem), .rst(sys_link_rst));
  reset_sync mem_link (.clk(clk_mem), .rst_async(rst_sys | rst_mem), .rst(mem_link_rst));

  // clk_sys side
  logic       request_toggle;
  logic       busy;
  logic [8:0] words_left;
  logic       mem_ready;
  logic [1:0] mem_ready_sync;
  logic [14:0] held_packet;

  // Both flags that the bridge sees leave flip-flops, because the bridge
  // and this side can sit on opposite edges of the die. available rises a
  // cycle after the two sides are up, and either side's reset clears it at
  // once through the link reset.
  logic take;
  logic finish;

  assign take       = request_valid && request_ready;
  assign finish     = fifo_read && words_left == 9'd1;
  assign word_valid = busy && fifo_valid;
  assign word       = fifo_data;
  assign fifo_read  = word_valid && word_ready;

  always_ff @(posedge clk_sys or posedge sys_link_rst) begin
    if (sys_link_rst) begin
      mem_ready_sync <= '0;
      request_toggle <= 1'b0;
      held_packet    <= '0;
      busy           <= 1'b0;
      words_left     <= '0;
      available      <= 1'b0;
      request_ready  <= 1'b0;
    end else begin
      mem_ready_sync <= {mem_ready_sync[0], mem_ready};
      available      <= mem_ready_sync[1] && fifo_peer_up;
      request_ready  <= mem_ready_sync[1] && fifo_peer_up && (busy ? finish : !take);
      if (take) begin
        held_packet    <= request_packet;
        request_toggle <= !request_toggle;
        busy           <= 1'b1;
        words_left     <= 9'd256;
      end else if (fifo_read) begin
        words_left <= words_left - 1'b1;
        if (finish) busy <= 1'b0;
      end
    end
  end

  // clk_mem side. The controller sits by the SDRAM pins, at the other edge
  // of the die from this side's clk_sys registers, so the packet number
  // passes two clk_mem transport registers on its way, and the toggle two
  // more flops than its synchronizer needs. The number settles a clk_mem
  // period before the toggle is first sampled, so the second transport
  // register holds it two cycles before the start that the controller
  // takes it with.
  logic [4:0]       request_sync;
  logic [1:0][14:0] packet_near;

  assign read_start  = request_sync[4] != request_sync[3];
  assign read_packet = packet_near[1];

  always_ff @(posedge clk_mem) packet_near <= {packet_near[0], held_packet};

  always_ff @(posedge clk_mem or posedge mem_link_rst) begin
    if (mem_link_rst) begin
      request_sync <= '0;
      mem_ready    <= 1'b0;
      read_abort   <= 1'b1;
    end else begin
      request_sync <= {request_sync[3:0], request_toggle};
      mem_ready    <= initialized;
      read_abort   <= 1'b0;
    end
  end

endmodule
