// Clause 22 MDIO master for reads and writes. MDC is clk divided by 64
// (1.95 MHz at 125 MHz) and runs freely. Our bits change on the falling edge
// of MDC, and the PHY's bits are sampled one clk cycle before the rising
// edge, which leaves the PHY 500 ns for its output delay.
module mdio_master #(
  parameter logic [4:0] PHY_ADDRESS = 5'd1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        write,
  input  logic [4:0]  register,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic        done,
  output logic [15:0] read_data,
  output logic        answered,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 65;

  // MDC phase
  // The bit strobes are registered one count ahead, so they leave flip-flops
  // rather than the compare of the phase counter.
  logic [5:0] phase;
  logic       bit_start;
  logic       bit_sample;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase      <= '0;
      mdc        <= 1'b0;
      bit_start  <= 1'b1;
      bit_sample <= 1'b0;
    end else begin
      phase      <= phase + 1'b1;
      bit_start  <= phase == 6'd63;
      bit_sample <= phase == 6'd30;
      if (phase == 6'd0)  mdc <= 1'b0;
      if (phase == 6'd32) mdc <= 1'b1;
    end
  end

  // input synchronizer
  logic [1:0] mdio_sync;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) mdio_sync <= '1;
    else     mdio_sync <= {mdio_sync[0], mdio_in};
  end

  // frame: 32 preamble ones, start 01, operation, PHY and register address,
  // turnaround, 16 data bits and one idle bit. A read releases the line
  // from the turnaround on, a write drives 10 and the data.
  logic [31:0] frame;
  logic        writing;
  logic [6:0]  bit_index;
  logic        pending;
  logic        active;
  logic        load;
  logic        shift;

  assign busy  = pending || active;
  assign load  = start && !busy;

  // bit index decode
  // The index changes only at a bit start, at least 31 cycles before its
  // next use, so these flags are registered from it.
  logic preamble_next;
  logic drive_next;
  logic frame_end;
  logic answer_bit;
  logic data_bit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      preamble_next <= 1'b0;
      drive_next    <= 1'b0;
      frame_end     <= 1'b0;
      answer_bit    <= 1'b0;
      data_bit      <= 1'b0;
    end else begin
      preamble_next <= bit_index + 1'b1 < 7'd32;
      drive_next    <= bit_index + 1'b1 >= 7'd32
                       && (bit_index + 1'b1 < 7'd46 || (writing && bit_index + 1'b1 < 7'd64));
      frame_end     <= bit_index + 1'b1 == 7'(FRAME_BITS);
      answer_bit    <= bit_index == 7'd47;
      data_bit      <= bit_index >= 7'd48 && bit_index < 7'd64;
    end
  end

  assign shift = bit_start && active && drive_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)        frame <= '0;
    else if (load)  frame <= {2'b01, write ? 2'b01 : 2'b10, PHY_ADDRESS, register, 2'b10, write_data};
    else if (shift) frame <= {frame[30:0], 1'b0};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      writing   <= 1'b0;
      bit_index <= '0;
      pending   <= 1'b0;
      active    <= 1'b0;
      done      <= 1'b0;
      read_data <= '0;
      answered  <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
    end else begin
      done <= 1'b0;
      if (load) begin
        pending <= 1'b1;
        writing <= write;
      end

      if (bit_start) begin
        if (pending) begin
          pending   <= 1'b0;
          active    <= 1'b1;
          bit_index <= '0;
          mdio_out  <= 1'b1;
          mdio_oe   <= 1'b1;
        end else if (active) begin
          bit_index <= bit_index + 1'b1;
          if (preamble_next) begin
            mdio_out <= 1'b1;
          end else if (shift) begin
            mdio_out <= frame[31];
          end else begin
            mdio_out <= 1'b1;
            mdio_oe  <= 1'b0;
          end
          if (frame_end) begin
            active <= 1'b0;
            done   <= 1'b1;
          end
        end
      end

      if (bit_sample && active && !writing) begin
        if (answer_bit) answered <= !mdio_sync[1];
        if (data_bit)   read_data <= {read_data[14:0], mdio_sync[1]};
      end
    end
  end

endmodule
