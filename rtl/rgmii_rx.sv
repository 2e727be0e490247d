// RGMII receive at 1 Gb/s. An IDDRX1F on RXC captures each pin, a byte is the
// rising-edge nibble (low) with the falling-edge nibble (high), and the
// control pin gives DV and then DV xor ER. Every byte with DV set is written
// to the FIFO as {0, error, data}, and the cycle after DV falls writes an end
// word {1, damaged, 0}. A word that the FIFO refuses marks the frame damaged,
// and until an end word has been taken we keep offering damaged end words
// between frames, so the loader closes any partial frame as bad and never
// joins two frames.
module rgmii_rx (
  input  logic       clk_rx,
  input  logic       rst_rx,
  input  logic [3:0] rxd,
  input  logic       rx_ctl,
  output logic [9:0] fifo_data,
  output logic       fifo_write,
  input  logic       fifo_ready
);

  // pin capture
  logic [3:0] data_rise;
  logic [3:0] data_fall;
  logic       ctl_rise;
  logic       ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : g_data
    IDDRX1F data_ddr (.D(rxd[i]), .SCLK(clk_rx), .RST(rst_rx), .Q0(data_rise[i]), .Q1(data_fall[i]));
  end

  IDDRX1F ctl_ddr (.D(rx_ctl), .SCLK(clk_rx), .RST(rst_rx), .Q0(ctl_rise), .Q1(ctl_fall));

  // byte assembly
  logic [7:0] byte_data;
  logic       byte_valid;
  logic       byte_error;

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      byte_data  <= '0;
      byte_valid <= 1'b0;
      byte_error <= 1'b0;
    end else begin
      byte_data  <= {data_fall, data_rise};
      byte_valid <= ctl_rise;
      byte_error <= ctl_rise ^ ctl_fall;
    end
  end

  // framing into FIFO words
  logic in_frame;
  logic open_frame;
  logic damaged;
  logic open_next;
  logic damaged_next;

  always_comb begin
    open_next    = open_frame;
    damaged_next = damaged;
    if (fifo_write && fifo_ready) begin
      open_next = !fifo_data[9];
      if (fifo_data[9]) damaged_next = 1'b0;
    end
    if (fifo_write && !fifo_ready) damaged_next = 1'b1;
  end

  always_ff @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      // the loader may still hold part of a frame from before the reset
      in_frame   <= 1'b0;
      open_frame <= 1'b1;
      damaged    <= 1'b1;
      fifo_data  <= '0;
      fifo_write <= 1'b0;
    end else begin
      in_frame   <= byte_valid;
      open_frame <= open_next;
      damaged    <= damaged_next;
      fifo_write <= 1'b0;
      if (byte_valid) begin
        fifo_data  <= {1'b0, byte_error, byte_data};
        fifo_write <= 1'b1;
      end else if (in_frame || open_next || damaged_next) begin
        fifo_data  <= {1'b1, damaged_next, 8'h00};
        fifo_write <= 1'b1;
      end
    end
  end

endmodule
