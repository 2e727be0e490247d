// Load-frame receiver and register writer in clk_sys. The receive side drains
// the RGMII FIFO every cycle, checks the preamble, SFD, FCS, length and
// EtherType, and stores the bytes after the EtherType as big-endian words in
// one EBR. A good frame of EtherType 0x88B5 is then replayed as one bus write
// per data word of its records. A frame that arrives during a replay is
// checked and counted but not stored.
module frame_loader (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [9:0]            fifo_data,
  input  logic                  fifo_valid,
  output logic                  fifo_read,
  output lunette_pkg::bus_req_t bus_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  lunette_pkg::bus_rsp_t bus_rsp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  request_seen,
  output logic [15:0]           frames_loaded,
  output logic [15:0]           frames_rejected,
  output logic [15:0]           frames_dropped,
  output logic [15:0]           write_errors
);

  localparam logic [15:0] ETHER_TYPE  = 16'h88B5;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int          MIN_FRAME   = 64;
  localparam int          MAX_FRAME   = 1518;
  localparam int          HEADER      = 14;

  // payload buffer, one EBR
  logic [31:0] buffer [512];
  logic [31:0] buffer_q;
  logic [8:0]  read_index;
  logic [8:0]  write_index;
  logic [31:0] write_word;
  logic        buffer_write;

  always_ff @(posedge clk) begin
    if (buffer_write) buffer[write_index] <= write_word;
    buffer_q <= buffer[read_index];
  end

  // receive side
  typedef enum logic [1:0] {R_PREAMBLE, R_FRAME, R_SKIP} receive_state_t;

  receive_state_t receive_state;
  logic           is_end;
  logic           word_error;
  logic [7:0]     data;
  logic [2:0]     preamble_count;
  logic [10:0]    frame_bytes;
  logic [10:0]    body_index;
  logic [31:0]    crc;
  logic [31:0]    crc_next;
  logic [7:0]     type_high;
  logic           type_match;
  logic           frame_error;
  logic           frame_kept;
  logic           skip_counts;
  logic [23:0]    word_shift;
  logic           frame_good;
  logic           replay_busy;
  logic           replay_start;
  logic [8:0]     replay_words;

  assign fifo_read  = fifo_valid;
  assign is_end     = fifo_data[9];
  assign word_error = fifo_data[8];
  assign data       = fifo_data[7:0];
  assign body_index = frame_bytes - 11'(HEADER);

  crc32 frame_crc (.state(crc), .data(data), .next(crc_next));

  assign frame_good = !word_error && !frame_error && crc == CRC_RESIDUE &&
                      frame_bytes >= 11'(MIN_FRAME) && frame_bytes <= 11'(MAX_FRAME);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      receive_state   <= R_PREAMBLE;
      preamble_count  <= '0;
      frame_bytes     <= '0;
      crc             <= '1;
      type_high       <= '0;
      type_match      <= 1'b0;
      frame_error     <= 1'b0;
      frame_kept      <= 1'b0;
      skip_counts     <= 1'b0;
      word_shift      <= '0;
      write_index     <= '0;
      write_word      <= '0;
      buffer_write    <= 1'b0;
      replay_start    <= 1'b0;
      replay_words    <= '0;
      request_seen    <= 1'b0;
      frames_loaded   <= '0;
      frames_rejected <= '0;
      frames_dropped  <= '0;
    end else begin
      buffer_write <= 1'b0;
      replay_start <= 1'b0;
      request_seen <= 1'b0;

      if (fifo_valid) begin
        unique case (receive_state)
          R_PREAMBLE: begin
            if (is_end) begin
              // a bare end word closes nothing and is not counted
              if (preamble_count != 0) frames_rejected <= frames_rejected + 1'b1;
              preamble_count <= '0;
            end else if (word_error || !(data == 8'h55 || data == 8'hD5) ||
                         (data == 8'h55 && preamble_count == 3'd7)) begin
              receive_state <= R_SKIP;
              skip_counts   <= 1'b1;
            end else if (data == 8'h55) begin
              preamble_count <= preamble_count + 1'b1;
            end else begin
              receive_state <= R_FRAME;
              frame_bytes   <= '0;
              crc           <= '1;
              type_match    <= 1'b0;
              frame_error   <= 1'b0;
              frame_kept    <= !replay_busy;
            end
          end

          R_FRAME: begin
            if (is_end) begin
              receive_state  <= R_PREAMBLE;
              preamble_count <= '0;
              if (!frame_good) begin
                frames_rejected <= frames_rejected + 1'b1;
              end else if (type_match) begin
                request_seen <= 1'b1;
                if (frame_kept) begin
                  frames_loaded <= frames_loaded + 1'b1;
                  replay_start  <= 1'b1;
                  replay_words  <= 9'((frame_bytes - 11'(HEADER + 4)) >> 2);
                end else begin
                  frames_dropped <= frames_dropped + 1'b1;
                end
              end
            end else begin
              crc <= crc_next;
              if (frame_bytes != '1) frame_bytes <= frame_bytes + 1'b1;
              if (word_error) frame_error <= 1'b1;
              if (frame_bytes == 11'd12) type_high  <= data;
              if (frame_bytes == 11'd13) type_match <= {type_high, data} == ETHER_TYPE;

              // body words, stored up to the longest frame
              word_shift <= {word_shift[15:0], data};
              if (frame_kept && frame_bytes >= 11'(HEADER) && frame_bytes < 11'(MAX_FRAME) &&
                  body_index[1:0] == 2'd3) begin
                write_index  <= body_index[10:2];
                write_word   <= {word_shift, data};
                buffer_write <= 1'b1;
              end
            end
          end

          R_SKIP: begin
            if (is_end) begin
              if (skip_counts) frames_rejected <= frames_rejected + 1'b1;
              receive_state  <= R_PREAMBLE;
              preamble_count <= '0;
              skip_counts    <= 1'b0;
            end
          end

          default: receive_state <= R_PREAMBLE;
        endcase
      end
    end
  end

  // replay side
  typedef enum logic [2:0] {
    P_IDLE, P_ADDR_READ, P_ADDR, P_COUNT_READ, P_COUNT, P_DATA_READ, P_DATA, P_WRITE
  } replay_state_t;

  replay_state_t replay_state;
  logic [8:0]    word_limit;
  logic [31:0]   record_addr;
  logic [31:0]   record_count;
  logic          record_last;
  logic          payload_end;
  logic          fetched;
  logic          word_ready;
  logic [31:0]   word;

  assign replay_busy = replay_state != P_IDLE || replay_start;
  assign record_last = record_count == 32'd1;
  assign payload_end = read_index == word_limit;

  // The EBR output is registered once more in the fabric, because its
  // clock-to-output delay leaves too little of the 8 ns for any logic.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word       <= '0;
      word_ready <= 1'b0;
    end else begin
      word       <= buffer_q;
      word_ready <= fetched;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      replay_state <= P_IDLE;
      read_index   <= '0;
      word_limit   <= '0;
      fetched      <= 1'b0;
      record_addr  <= '0;
      record_count <= '0;
      bus_req      <= '0;
      write_errors <= '0;
    end else begin
      fetched <= 1'b0;

      unique case (replay_state)
        P_IDLE: begin
          read_index <= '0;
          word_limit <= replay_words;
          if (replay_start) replay_state <= P_ADDR_READ;
        end

        P_ADDR_READ: begin
          if (payload_end) begin
            replay_state <= P_IDLE;
          end else begin
            read_index   <= read_index + 1'b1;
            fetched      <= 1'b1;
            replay_state <= P_ADDR;
          end
        end

        P_ADDR: begin
          if (word_ready) begin
            record_addr  <= word;
            replay_state <= P_COUNT_READ;
          end
        end

        P_COUNT_READ: begin
          if (payload_end) begin
            replay_state <= P_IDLE;
          end else begin
            read_index   <= read_index + 1'b1;
            fetched      <= 1'b1;
            replay_state <= P_COUNT;
          end
        end

        P_COUNT: begin
          if (word_ready) begin
            record_count <= word;
            replay_state <= P_DATA_READ;
          end
        end

        P_DATA_READ: begin
          if (record_count == 0 || payload_end) begin
            replay_state <= P_IDLE;
          end else begin
            read_index   <= read_index + 1'b1;
            fetched      <= 1'b1;
            replay_state <= P_DATA;
          end
        end

        P_DATA: begin
          if (word_ready) begin
            if (record_addr[31:24] != 0) begin
              // beyond the 24-bit bus, counted and skipped
              write_errors <= write_errors + 1'b1;
              record_addr  <= record_addr + 32'd4;
              record_count <= record_count - 1'b1;
              if (record_last) replay_state <= P_ADDR_READ;
              else             replay_state <= P_DATA_READ;
            end else begin
              bus_req.valid <= 1'b1;
              bus_req.write <= 1'b1;
              bus_req.addr  <= record_addr[23:0];
              bus_req.wdata <= word;
              replay_state  <= P_WRITE;
            end
          end
        end

        P_WRITE: begin
          if (bus_rsp.ready) begin
            bus_req.valid <= 1'b0;
            if (bus_rsp.error) write_errors <= write_errors + 1'b1;
            record_addr  <= record_addr + 32'd4;
            record_count <= record_count - 1'b1;
            if (record_last) replay_state <= P_ADDR_READ;
            else             replay_state <= P_DATA_READ;
          end
        end

        default: replay_state <= P_IDLE;
      endcase
    end
  end

endmodule
