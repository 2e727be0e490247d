// Host protocol engine between the network stack and the register bus, in
// clk_sys. A request passes three stages: parse reads its header and fixed
// fields and classifies it against the protocol tables, seen through a bypass
// from the response stage, execute performs its bus accesses, and respond
// waits for the transmitter and writes the tables in the cycle of its grant.
// Capture readout packets are sent between responses, and a response always
// wins the transmitter at a frame boundary.
module udp_bridge (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  rx_in_valid,
  input  logic [7:0]            rx_in_data,
  input  logic                  rx_in_last,
  output logic                  rx_in_ready,
  input  logic [47:0]           rx_in_src_mac,
  input  logic [31:0]           rx_in_src_ip,
  input  logic [15:0]           rx_in_src_port,
  input  logic [15:0]           rx_in_length,

  output logic                  tx_valid,
  output logic [7:0]            tx_data,
  output logic                  tx_last,
  input  logic                  tx_ready,
  output logic [47:0]           tx_dst_mac,
  output logic [31:0]           tx_dst_ip,
  output logic [15:0]           tx_dst_port,
  output logic [15:0]           tx_length,

  output lunette_pkg::bus_req_t bus_req,
  input  lunette_pkg::bus_rsp_t bus_rsp_in,
  input  logic [31:0]           step_count,

  output logic                  readout_req_valid,
  output logic [14:0]           readout_req_packet,
  input  logic                  readout_req_ready,
  input  logic                  readout_word_valid,
  input  logic [31:0]           readout_word,
  output logic                  readout_word_ready,
  input  logic                  capture_available,

  output logic                  request_seen,
  output logic [31:0]           epoch,
  output logic [31:0]           requests_executed,
  output logic [31:0]           rejected_stale,
  output logic [31:0]           rejected_number,
  output logic [31:0]           rejected_malformed,
  output logic [31:0]           responses_cached
);

  localparam logic [15:0] MAGIC   = 16'h4C4E;
  localparam logic [7:0]  VERSION = 8'd1;

  localparam logic [7:0] KIND_OPEN    = 8'h01;
  localparam logic [7:0] KIND_READ    = 8'h02;
  localparam logic [7:0] KIND_WRITE   = 8'h03;
  localparam logic [7:0] KIND_BULK    = 8'h04;
  localparam logic [7:0] KIND_COMMIT  = 8'h05;
  localparam logic [7:0] KIND_READOUT = 8'h06;
  localparam logic [7:0] KIND_PACKET  = 8'h87;

  localparam logic [15:0] STATUS_DONE      = 16'd0;
  localparam logic [15:0] STATUS_STALE     = 16'd1;
  localparam logic [15:0] STATUS_NUMBER    = 16'd2;
  localparam logic [15:0] STATUS_BUS_ERROR = 16'd3;
  localparam logic [15:0] STATUS_MALFORMED = 16'd4;

  localparam logic [23:0] CONTROL_ADDRESS = 24'h00_0010;
  localparam logic [31:0] CONTROL_COMMIT  = 32'h0000_0010;
  localparam logic [23:0] FENCE_ADDRESS   = 24'h00_0058;
  localparam logic [31:0] RING_PACKETS    = 32'd31_250;
  localparam int          PACKET_WORDS    = 256;

  typedef enum logic [2:0] {
    NEW_SESSION, REPEAT_OPEN, EXECUTE, REPEAT, STALE, WRONG_NUMBER, MALFORMED
  } class_t;

  typedef struct packed {
    logic [31:0] epoch;
    logic        open;
    logic [63:0] nonce;
    logic [31:0] expected;
    logic        cached;
    logic [7:0]  cache_kind;
    logic [31:0] cache_number;
    logic [15:0] cache_status;
    logic [15:0] cache_count;
    logic [8:0]  cache_words;
    logic        cache_buffer;
  } tables_t;

  typedef struct packed {
    class_t      request_class;
    logic [7:0]  kind;
    logic [31:0] epoch;
    logic [31:0] number;
    logic [15:0] count;
    logic [31:0] first;
    logic [31:0] second;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    logic        drain;
    logic        buffer;
    logic [15:0] status;
    logic [15:0] result;
    tables_t     after;
  } job_t;

  // ------------------------------------------------------------------
  // links

  // Every handshake with the network stack, the register bus and the capture
  // unit is registered here, at our end of it, and again at the far end,
  // because the bridge is placed away from all three. Datagram bytes pass a
  // two-entry buffer, readout words and transmitted bytes a register slice,
  // and the bus response, the readout request's ready, readout_available and
  // STEP a plain register.
  localparam int RX_WIDTH = 1 + 8 + 48 + 32 + 16 + 16;

  logic        rx_valid, rx_last, rx_ready;
  logic [7:0]  rx_data;
  logic [47:0] rx_src_mac;
  logic [31:0] rx_src_ip;
  logic [15:0] rx_src_port, rx_length;

  stream_buffer #(.WIDTH(RX_WIDTH)) u_rx_input (
    .clk, .rst,
    .in_valid(rx_in_valid), .in_ready(rx_in_ready),
    .in_data({rx_in_last, rx_in_data, rx_in_src_mac, rx_in_src_ip, rx_in_src_port, rx_in_length}),
    .out_valid(rx_valid), .out_ready(rx_ready),
    .out_data({rx_last, rx_data, rx_src_mac, rx_src_ip, rx_src_port, rx_length})
  );

  lunette_pkg::bus_rsp_t bus_rsp;
  logic                  readout_available;
  logic                  capture_ready;
  logic [31:0]           word_data;
  logic [31:0]           step_now;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_rsp           <= '0;
      readout_available <= 1'b0;
      capture_ready     <= 1'b0;
      step_now          <= '0;
    end else begin
      bus_rsp           <= bus_rsp_in;
      readout_available <= capture_available;
      capture_ready     <= readout_req_ready;
      step_now          <= step_count;
    end
  end

  // Words still in the slice when the capture side goes away are dropped with
  // the rest of what it owed.
  logic word_valid, word_ready;

  stream_register #(.WIDTH(32)) u_word_input (
    .clk, .rst, .clear(!readout_available),
    .in_valid(readout_word_valid), .in_data(readout_word), .in_ready(readout_word_ready),
    .out_valid(word_valid), .out_data(word_data), .out_ready(word_ready)
  );

  // pipeline registers and tables
  tables_t table_state;
  tables_t view, view_held;
  job_t    execute_job;
  // the request count and drain flag are not needed once execute is done
  /* verilator lint_off UNUSEDSIGNAL */
  job_t    respond_job;
  /* verilator lint_on UNUSEDSIGNAL */
  logic    execute_valid, respond_valid;
  logic    execute_done;
  logic    grant_respond, grant_stream;
  logic    execute_leaves;

  always_comb begin
    view       = respond_valid ? respond_job.after : table_state;
    view.epoch = respond_valid ? respond_job.after.epoch : epoch;
  end

  // The view cannot change while parse holds a request (execute is empty,
  // and a grant writes the tables the view already shows), so the compare
  // and the job use a registered copy. Only the buffer choice at the first
  // byte needs the live view.
  always_ff @(posedge clk) view_held <= view;

  assign execute_leaves = execute_valid && execute_done && (!respond_valid || grant_respond);

  // Response and pair RAM: two buffers of 256 words, one holding the cached
  // response and the other free for the request being parsed or executed.
  // No word is read in the cycle it is written, in this RAM or the next.
  // Both RAMs give their data three cycles after the address.
  logic [8:0]  response_read_address, response_write_address;
  logic [31:0] response_write_data, response_hold;
  logic        response_write;

  block_ram u_response_ram (
    .clk, .write(response_write), .write_lanes(4'b1111), .write_address(response_write_address),
    .write_data(response_write_data), .read_address(response_read_address),
    .read_data(response_hold)
  );

  // readout FIFO RAM, one packet deep
  logic [7:0]  packet_read_address, packet_write_address;
  logic [31:0] packet_hold;
  logic        packet_write;

  block_ram u_packet_ram (
    .clk, .write(packet_write), .write_lanes(4'b1111), .write_address({1'b0, packet_write_address}),
    .write_data(word_data), .read_address({1'b0, packet_read_address}),
    .read_data(packet_hold)
  );

  // ------------------------------------------------------------------
  // parse

  typedef enum logic [3:0] {
    P_IDLE, P_HEADER, P_SHAPE, P_KIND, P_ROUTE, P_FIELDS, P_PAIRS, P_CHECK, P_COMPARE, P_CLASS,
    P_BUILD, P_DROP
  } parse_t;
  parse_t parse_state;

  logic [127:0] header;
  logic [63:0]  fields;
  logic [10:0]  parse_bytes;
  logic [10:0]  parse_left;
  logic         parse_final;
  logic         parse_malformed;
  logic         parse_last_seen;
  logic         parse_buffer;
  logic [47:0]  parse_mac;
  logic [31:0]  parse_ip;
  logic [15:0]  parse_port;
  logic [15:0]  parse_length;
  logic [23:0]  pair_word;
  logic [8:0]   pair_index;
  logic         parse_take;
  logic         malformed_drop;

  // header fields as they sit in the shift register once 16 bytes are in
  logic [15:0] header_magic;
  logic [7:0]  header_version, header_kind;
  logic [31:0] header_epoch, header_number;
  logic [15:0] header_count;

  assign header_magic   = header[127:112];
  assign header_version = header[111:104];
  assign header_kind    = header[103:96];
  assign header_epoch   = header[95:64];
  assign header_number  = header[63:32];
  assign header_count   = header[15:0];

  // Shape of the request from its kind, count and datagram length, in two
  // register stages (P_SHAPE, P_KIND) before P_ROUTE acts on it. The length
  // is held from the first byte, so its offsets are ready long before.
  logic [15:0] write_span, bulk_span;
  logic        count_zero, count_pairs, count_words;
  logic        length_16, length_20, length_24, length_write, length_bulk;
  logic        header_good, shape_good;
  logic        kind_open, kind_read, kind_write, kind_bulk, kind_commit, kind_readout, kind_aligned;
  logic [10:0] fields_bytes;

  always_ff @(posedge clk) begin
    write_span   <= parse_length - 16'd16;
    bulk_span    <= parse_length - 16'd20;

    kind_open    <= header_kind == KIND_OPEN;
    kind_read    <= header_kind == KIND_READ;
    kind_write   <= header_kind == KIND_WRITE;
    kind_bulk    <= header_kind == KIND_BULK;
    kind_commit  <= header_kind == KIND_COMMIT;
    kind_readout <= header_kind == KIND_READOUT;
    kind_aligned <= header_kind == KIND_READ || header_kind == KIND_BULK;
    count_zero   <= header_count == 0;
    count_pairs  <= header_count >= 1 && header_count <= 128;
    count_words  <= header_count >= 1 && header_count <= 256;
    length_16    <= parse_length == 16'd16;
    length_20    <= parse_length == 16'd20;
    length_24    <= parse_length == 16'd24;
    length_write <= write_span == {header_count[12:0], 3'b000};
    length_bulk  <= bulk_span == {header_count[13:0], 2'b00};
    header_good  <= header_magic == MAGIC && header_version == VERSION;

    shape_good   <= (kind_open && count_zero && length_24)
                    || (kind_read && count_words && length_20)
                    || (kind_write && count_pairs && length_write)
                    || (kind_bulk && count_words && length_bulk)
                    || (kind_commit && count_zero && length_16)
                    || (kind_readout && count_zero && length_24);
  end

  assign fields_bytes = kind_open || kind_readout ? 11'd8 : kind_aligned ? 11'd4 : 11'd0;

  // field checks once the fixed fields are in
  logic [31:0] field_first, field_second;
  logic        fields_ok;

  assign field_first  = fields[63:32];
  assign field_second = fields[31:0];

  // Packet ranges fit in 15 bits, which keeps the checks short. They are
  // still registered, and a readout request spends one cycle in P_CHECK for
  // them, because the carry chains do not fit in front of the class decision.
  // The span also gives the packet count of an executed readout.
  logic [14:0] range_span;
  logic        range_order, range_inside, range_ok;

  always_ff @(posedge clk) begin
    range_span   <= field_second[14:0] - field_first[14:0];
    range_order  <= field_first[14:0] <= field_second[14:0];
    range_inside <= field_first[31:15] == 0 && field_second[31:15] == 0
                    && field_second[14:0] < RING_PACKETS[14:0];
  end

  assign range_ok = range_order && range_inside && range_span[14:8] == '0;

  assign fields_ok = kind_aligned ? fields[1:0] == 2'b00 : !kind_readout || range_ok;

  logic parse_ready;
  assign parse_take = rx_valid && parse_ready;

  // classification in three cycles: equality flags, the class, then the job
  logic   flag_open, flag_epoch, flag_cached, flag_expected;
  logic [31:0] next_epoch, next_number;
  class_t decided, parse_class;

  // The wide compares run in slices in every cycle. The header is complete
  // from P_SHAPE on, so its slices are combined into the flags in P_COMPARE.
  // The fields are complete only from P_COMPARE on, so the nonce slices are
  // combined in the class decision itself.
  logic [3:0] nonce_slices, epoch_slices, expected_slices, cached_slices;

  for (genvar slice = 0; slice < 4; slice++) begin : compare
    always_ff @(posedge clk) begin
      nonce_slices[slice]    <= view_held.nonce[16 * slice +: 16] == fields[16 * slice +: 16];
      epoch_slices[slice]    <= view_held.epoch[8 * slice +: 8] == header_epoch[8 * slice +: 8];
      expected_slices[slice] <= view_held.expected[8 * slice +: 8] == header_number[8 * slice +: 8];
      cached_slices[slice]   <= view_held.cache_number[8 * slice +: 8] == header_number[8 * slice +: 8];
    end
  end

  always_comb begin
    if (parse_malformed)
      decided = MALFORMED;
    else if (kind_open)
      decided = class_t'(flag_open && &nonce_slices ? REPEAT_OPEN : NEW_SESSION);
    else if (!flag_open || !flag_epoch)
      decided = STALE;
    else if (flag_cached)
      decided = REPEAT;
    else if (flag_expected)
      decided = EXECUTE;
    else
      decided = WRONG_NUMBER;
  end

  // The job written into execute. Its tables are those the request leaves
  // when it completes, the cache of an executed request is filled there.
  job_t parsed;

  always_comb begin
    parsed               = '0;
    parsed.request_class = parse_class;
    parsed.kind          = header_kind;
    parsed.epoch         = header_epoch;
    parsed.number        = header_number;
    parsed.count         = header_count;
    parsed.first         = kind_readout ? field_first : field_second;
    parsed.second        = field_second;
    parsed.mac           = parse_mac;
    parsed.ip            = parse_ip;
    parsed.port          = parse_port;
    parsed.drain         = !parse_last_seen;
    parsed.buffer        = parse_buffer;
    parsed.after         = view_held;
    unique case (parse_class)
      NEW_SESSION: begin
        parsed.after.epoch    = next_epoch;
        parsed.after.open     = 1'b1;
        parsed.after.nonce    = fields;
        parsed.after.expected = 32'd1;
        parsed.after.cached   = 1'b0;
      end
      EXECUTE:      parsed.after.expected = next_number;
      STALE:        parsed.status = STATUS_STALE;
      WRONG_NUMBER: parsed.status = STATUS_NUMBER;
      MALFORMED:    parsed.status = STATUS_MALFORMED;
      default: ;
    endcase
  end

  // The class is registered in P_CLASS, the job in P_BUILD, and the job is
  // handed over from its register. The tables it carries cannot change
  // meanwhile, as noted at view_held.
  job_t parsed_job;
  logic parsed_fences, parsed_bulk;

  always_ff @(posedge clk) begin
    if (parse_state == P_CLASS) parse_class <= decided;
    if (parse_state == P_BUILD) begin
      parsed_job    <= parsed;
      parsed_fences <= parse_class == EXECUTE && !kind_readout && !kind_open;
      parsed_bulk   <= parse_class == EXECUTE && kind_bulk && header_count[8:0] != 0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      parse_state     <= P_IDLE;
      header          <= '0;
      fields          <= '0;
      parse_bytes     <= '0;
      parse_left      <= '0;
      parse_final     <= 1'b0;
      parse_malformed <= 1'b0;
      parse_last_seen <= 1'b0;
      parse_buffer    <= 1'b0;
      parse_mac       <= '0;
      parse_ip        <= '0;
      parse_port      <= '0;
      parse_length    <= '0;
      pair_word       <= '0;
      pair_index      <= '0;
      flag_open       <= 1'b0;
      flag_epoch      <= 1'b0;
      flag_cached     <= 1'b0;
      flag_expected   <= 1'b0;
      next_epoch      <= '0;
      next_number     <= '0;
      malformed_drop  <= 1'b0;
    end else begin
      malformed_drop <= 1'b0;

      unique case (parse_state)
        // The source fields are held with the datagram, so they are loaded in
        // every idle cycle and the take only has to enable the rest. The
        // header shifts with every byte seen while idle, taken or not, because
        // only the last 16 bytes count once it is in.
        P_IDLE: begin
          if (rx_valid) header <= {header[119:0], rx_data};
          parse_mac    <= rx_src_mac;
          parse_ip     <= rx_src_ip;
          parse_port   <= rx_src_port;
          parse_length <= rx_length;
          if (parse_take) begin
            parse_buffer    <= !view.cache_buffer;
            parse_malformed <= 1'b0;
            parse_last_seen <= rx_last;
            parse_bytes     <= 11'd1;
            pair_index      <= '0;
            if (rx_last) begin
              parse_state    <= P_IDLE;
              malformed_drop <= 1'b1;
            end else begin
              parse_state <= P_HEADER;
            end
          end
        end

        P_HEADER: if (rx_valid) begin
          header          <= {header[119:0], rx_data};
          parse_bytes     <= parse_bytes + 11'd1;
          parse_last_seen <= rx_last;
          if (parse_bytes == 11'd15) begin
            parse_state <= P_SHAPE;
          end else if (rx_last) begin
            // shorter than a header, nothing to answer
            parse_state    <= P_IDLE;
            malformed_drop <= 1'b1;
          end
        end

        P_SHAPE: parse_state <= P_KIND;

        P_KIND: parse_state <= P_ROUTE;

        P_ROUTE: begin
          parse_bytes <= '0;
          if (!header_good) begin
            parse_state    <= parse_t'(parse_last_seen ? P_IDLE : P_DROP);
            malformed_drop <= parse_last_seen;
          end else if (!shape_good || (parse_last_seen && !kind_commit)) begin
            parse_malformed <= 1'b1;
            parse_state     <= P_COMPARE;
          end else if (kind_write) begin
            parse_left   <= {header_count[7:0], 3'b000};
            parse_final  <= 1'b0;
            parse_state  <= P_PAIRS;
          end else if (fields_bytes != 0) begin
            parse_left   <= fields_bytes;
            parse_final  <= 1'b0;
            parse_state  <= P_FIELDS;
          end else begin
            parse_state <= P_COMPARE;
          end
        end

        P_FIELDS: if (rx_valid) begin
          fields          <= {fields[55:0], rx_data};
          parse_bytes     <= parse_bytes + 11'd1;
          parse_left      <= parse_left - 11'd1;
          parse_final     <= parse_left == 11'd2;
          parse_last_seen <= rx_last;
          if (parse_final) begin
            parse_state <= parse_t'(kind_readout ? P_CHECK : P_COMPARE);
          end else if (rx_last) begin
            parse_malformed <= 1'b1;
            parse_state     <= P_COMPARE;
          end
        end

        P_CHECK: parse_state <= P_COMPARE;

        P_PAIRS: if (rx_valid) begin
          pair_word       <= {pair_word[15:0], rx_data};
          parse_bytes     <= parse_bytes + 11'd1;
          parse_left      <= parse_left - 11'd1;
          parse_final     <= parse_left == 11'd2;
          parse_last_seen <= rx_last;
          if (parse_bytes[1:0] == 2'd3) begin
            pair_index <= pair_index + 9'd1;
            if (!pair_index[0] && rx_data[1:0] != 2'b00) parse_malformed <= 1'b1;
          end
          if (parse_final) begin
            parse_state <= P_COMPARE;
          end else if (rx_last) begin
            parse_malformed <= 1'b1;
            parse_state     <= P_COMPARE;
          end
        end

        P_COMPARE: begin
          flag_open       <= view_held.open;
          flag_epoch      <= &epoch_slices;
          flag_cached     <= view_held.cached && &cached_slices;
          flag_expected   <= &expected_slices;
          next_epoch      <= view_held.epoch + 32'd1;
          next_number     <= header_number + 32'd1;
          parse_malformed <= parse_malformed || !fields_ok;
          parse_state     <= P_CLASS;
        end

        P_CLASS: parse_state <= P_BUILD;

        P_BUILD: parse_state <= P_IDLE;

        P_DROP: if (rx_valid && rx_last) begin
          parse_state    <= P_IDLE;
          malformed_drop <= 1'b1;
        end

        default: parse_state <= P_IDLE;
      endcase
    end
  end

  // Parse takes bytes only while execute is empty, so the free buffer and the
  // receive stream belong to it alone until it hands the request over.
  logic execute_takes;
  logic parse_hands_over;

  always_comb begin
    unique case (parse_state)
      P_IDLE:   parse_ready = !execute_valid && !parse_hands_over;
      P_HEADER,
      P_FIELDS,
      P_PAIRS,
      P_DROP:   parse_ready = 1'b1;
      default:  parse_ready = 1'b0;
    endcase
  end

  assign rx_ready = parse_ready || execute_takes;

  // The hand-over is made from a register in the cycle after the job is
  // built, because every execute register is loaded by it. Execute is still
  // empty then, since it was empty when parse took the first byte and only
  // parse fills it, so parse needs no look at execute. Parse waits for the
  // hand-over in P_IDLE.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) parse_hands_over <= 1'b0;
    else     parse_hands_over <= parse_state == P_BUILD;
  end

  // ------------------------------------------------------------------
  // execute

  typedef enum logic [3:0] {
    X_BEGIN, X_FENCE_START, X_ACCESS, X_COMMIT, X_COMMIT_WAIT, X_DRAIN, X_DRAIN_END, X_FENCE_END,
    X_DONE
  } execute_t;
  execute_t execute_state;

  logic [8:0]  index;
  logic [8:0]  error_index;
  logic        error_seen;
  logic [31:0] commit_step;
  logic [31:0] commit_elapsed;
  logic        commit_due;
  logic [1:0]  commit_settle;

  // operand of the next access, and whether its address is above the bus
  logic [23:0] operand_address;
  logic [31:0] operand_data;
  logic        operand_ready, operand_outside;
  logic [1:0]  byte_count;
  logic [8:0]  words_taken;
  logic [1:0]  pair_fetch;
  logic [8:0]  pair_next;
  logic        pairs_end;
  logic [1:0]  pair_read_pending;
  logic [1:0]  pair_read_data;
  logic        pair_address_due, pair_data_due;
  logic        tx_reads_response;
  logic        tx_busy, from_packet;
  logic        pair_read;

  // Kind and count flags of the job in execute, kept in registers to keep
  // the decodes off the access paths. index_end follows index == count,
  // words_end follows words_taken == count, and bulk_open is set while a
  // bulk write still gathers words in the operand phase. words_last compares
  // words_taken with the last word in every cycle, which is early enough
  // because a word takes four bytes.
  logic        job_executed, job_readout, job_commit;
  logic        job_read, job_write, job_bulk;
  logic [8:0]  count_last;
  logic        index_end, words_end, words_last, bulk_open;
  logic [15:0] readout_packets;

  // Class flags and frame size of the response, taken from parse with the
  // job. A read sets the size with its result, so that the response header
  // needs no class decode or adder after execute.
  logic       job_open, job_repeat, job_refused;
  logic [8:0] fence_words, frame_words, frame_last;
  assign fence_words = bus_rsp.rdata[31] ? bus_rsp.rdata[8:0]
                     : error_seen        ? error_index : execute_job.count[8:0];

  // Operands are gathered from the first fence on, so the first word of a
  // bulk or register write is ready when the fence returns.
  logic operand_phase;
  assign operand_phase = execute_state == X_FENCE_START || execute_state == X_ACCESS;

  // bulk data straight from the receive stream
  logic bulk_take;
  assign bulk_take     = rx_valid && bulk_open && !operand_ready;
  assign execute_takes = bulk_take || (rx_valid && execute_state == X_DRAIN);

  // The next pair is read while the access before it is on the bus, which
  // hides the two cycles of the bus link. pair_next counts accesses started.
  // Pairs are not read while the transmitter sends from the same RAM.
  assign pair_read = execute_valid && operand_phase && job_write
                     && !operand_ready && pair_fetch != 2'd2 && !(tx_busy && !from_packet)
                     && !pairs_end && !error_seen;

  // An access starts from a ready operand in X_FENCE_START, as the fence
  // returns, or in X_ACCESS while the bus is idle, and that moves the pair
  // position on. Both states imply a job in execute that is not done, and in
  // X_FENCE_START only a bulk or register write has its operand ready, so the
  // launch is decided from the state flip-flops and the operand alone. An
  // operand outside the bus starts no access in X_FENCE_START and is refused
  // in X_ACCESS, where it still moves the pair position.
  logic pair_launch;
  assign pair_launch = operand_ready && ((execute_state == X_FENCE_START && bus_rsp.ready && !operand_outside)
                                         || (execute_state == X_ACCESS && !bus_req.valid && !error_seen && !index_end));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pair_fetch <= '0;
      pair_next  <= '0;
      pairs_end  <= 1'b0;
    end else if (parse_hands_over) begin
      pair_fetch <= '0;
      pair_next  <= '0;
      pairs_end  <= parsed_job.count[8:0] == 0;
    end else if (pair_launch) begin
      pair_fetch <= '0;
      pair_next  <= pair_next + 9'd1;
      pairs_end  <= pair_next == count_last;
    end else if (pair_read) begin
      pair_fetch <= pair_fetch + 2'd1;
    end
  end

`ifndef SYNTHESIS
  // the facts that pair_launch rests on
  always_ff @(posedge clk) begin
    if ((execute_state == X_FENCE_START || execute_state == X_ACCESS) && !(execute_valid && !execute_done))
      $error("udp_bridge: execute state %0d without a job in progress", execute_state);
    if (execute_state == X_FENCE_START && operand_ready && !(job_bulk || job_write))
      $error("udp_bridge: an operand ready in X_FENCE_START for a job that writes nothing");
  end
`endif

  // Word addresses of the next bulk word and the next read, stepped with
  // words_taken and index, so that no adder sits in front of the operand.
  logic [31:0] bulk_address, read_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      execute_valid     <= 1'b0;
      execute_job       <= '0;
      execute_state     <= X_BEGIN;
      execute_done      <= 1'b0;
      index             <= '0;
      error_index       <= '0;
      error_seen        <= 1'b0;
      commit_step       <= '0;
      commit_elapsed    <= '0;
      commit_due        <= 1'b0;
      commit_settle     <= '0;
      operand_ready     <= 1'b0;
      byte_count        <= '0;
      words_taken       <= '0;
      job_executed      <= 1'b0;
      job_readout       <= 1'b0;
      job_commit        <= 1'b0;
      job_read          <= 1'b0;
      job_write         <= 1'b0;
      job_bulk          <= 1'b0;
      count_last        <= '0;
      bulk_address      <= '0;
      read_address      <= '0;
      readout_packets   <= '0;
      job_open          <= 1'b0;
      job_repeat        <= 1'b0;
      job_refused       <= 1'b0;
      frame_words       <= '0;
      frame_last        <= '0;
      index_end         <= 1'b0;
      words_end         <= 1'b0;
      words_last        <= 1'b0;
      bulk_open         <= 1'b0;
      pair_read_pending <= '0;
      pair_read_data    <= '0;
      pair_address_due  <= 1'b0;
      pair_data_due     <= 1'b0;
      bus_req.valid     <= 1'b0;
    end else begin
      pair_read_pending <= {pair_read_pending[0], pair_read};
      pair_read_data    <= {pair_read_data[0], pair_fetch[0]};
      pair_address_due  <= pair_read_pending[1] && !pair_read_data[1];
      pair_data_due     <= pair_read_pending[1] && pair_read_data[1];

      // The step comparison is pipelined over two cycles, and the wait for
      // it starts once both stages hold the new commit step.
      commit_elapsed <= step_now - commit_step;
      commit_due     <= commit_elapsed >= 32'd2;
      words_last     <= words_taken == count_last;

      if (execute_leaves) begin
        execute_valid <= 1'b0;
        execute_done  <= 1'b0;
      end

      // Operands of writes. A taken bulk byte, a pair read and a pair word
      // due already imply a job of that kind in execute, so their enables
      // need nothing else, and the state machine below overrides them.
      if (bulk_take) begin
        byte_count <= byte_count + 2'd1;
        if (byte_count == 2'd3) begin
          operand_ready <= 1'b1;
          words_taken   <= words_taken + 9'd1;
          bulk_address  <= bulk_address + 32'd4;
          words_end     <= words_last;
          if (words_last) bulk_open <= 1'b0;
        end
      end
      if (pair_data_due && operand_phase) operand_ready <= 1'b1;

      // Results. A job in execute is the only one to hold these states, so
      // their enables need nothing else, and a hand-over overrides them.
      if (execute_state == X_BEGIN && job_executed && job_readout) begin
        execute_job.status <= readout_available ? STATUS_DONE : STATUS_BUS_ERROR;
        execute_job.result <= readout_available ? readout_packets : 16'd0;
      end
      if (execute_state == X_COMMIT && bus_req.valid && bus_rsp.ready && bus_rsp.error)
        execute_job.status <= STATUS_BUS_ERROR;

      // the fence gives the first posted write that failed, if any
      if (execute_state == X_FENCE_END && bus_rsp.ready) begin
        if (bus_rsp.rdata[31]) begin
          execute_job.status <= STATUS_BUS_ERROR;
          execute_job.result <= 16'(bus_rsp.rdata[8:0]);
        end else if (error_seen) begin
          execute_job.status <= STATUS_BUS_ERROR;
          execute_job.result <= 16'(error_index);
        end else begin
          execute_job.status <= STATUS_DONE;
          execute_job.result <= execute_job.count;
        end
        if (job_read) begin
          frame_words <= 9'd4 + fence_words;
          frame_last  <= 9'd3 + fence_words;
        end
      end

      if (parse_hands_over) begin
        execute_valid   <= 1'b1;
        execute_done    <= 1'b0;
        execute_job     <= parsed_job;
        execute_state   <= execute_t'(parsed_fences ? X_FENCE_START : X_BEGIN);
        // the opening fence leaves with the hand-over
        if (parsed_fences) bus_req.valid <= 1'b1;
        index           <= '0;
        error_seen      <= 1'b0;
        error_index     <= '0;
        operand_ready   <= 1'b0;
        byte_count      <= '0;
        words_taken     <= '0;
        job_executed    <= parsed_job.request_class == EXECUTE;
        job_readout     <= parsed_job.kind == KIND_READOUT;
        job_commit      <= parsed_job.kind == KIND_COMMIT;
        job_read        <= parsed_job.kind == KIND_READ;
        job_write       <= parsed_job.kind == KIND_WRITE;
        job_bulk        <= parsed_job.kind == KIND_BULK;
        job_open        <= parsed_job.request_class == NEW_SESSION || parsed_job.request_class == REPEAT_OPEN;
        job_repeat      <= parsed_job.request_class == REPEAT;
        job_refused     <= parsed_job.request_class == STALE || parsed_job.request_class == WRONG_NUMBER;
        unique case (parsed_job.request_class)
          NEW_SESSION, REPEAT_OPEN: begin
            frame_words <= 9'd6;
            frame_last  <= 9'd5;
          end
          REPEAT: begin
            frame_words <= 9'd4 + parsed_job.after.cache_words;
            frame_last  <= 9'd3 + parsed_job.after.cache_words;
          end
          default: begin
            frame_words <= 9'd4;
            frame_last  <= 9'd3;
          end
        endcase
        count_last      <= parsed_job.count[8:0] - 9'd1;
        bulk_address    <= parsed_job.first;
        read_address    <= parsed_job.first;
        readout_packets <= 16'(range_span) + 16'd1;
        index_end       <= parsed_job.count[8:0] == 0;
        words_end       <= parsed_job.count[8:0] == 0;
        bulk_open       <= parsed_bulk;
      end else if (execute_valid && !execute_done) begin
        // operand readiness of a read
        if (operand_phase && !job_bulk && !job_write) operand_ready <= !bus_req.valid && !index_end;

        unique case (execute_state)
          // jobs without a bus access: readout, open and the unexecuted
          X_BEGIN: begin
            if (job_executed) begin
              execute_state <= X_DONE;
            end else begin
              execute_state <= execute_t'(execute_job.drain ? X_DRAIN : X_DONE);
            end
          end

          // A fence drains the posted writes of earlier requests, including
          // those of a request cut off by a reset, and clears their result.
          X_FENCE_START: if (bus_rsp.ready) begin
            bus_req.valid <= 1'b0;
            execute_state <= execute_t'(job_commit ? X_COMMIT : X_ACCESS);

            // a write gathered during the fence follows it without a gap
            if ((job_bulk || job_write) && operand_ready && !operand_outside) begin
              bus_req.valid <= 1'b1;
              operand_ready <= 1'b0;
            end
          end

          X_ACCESS: begin
            // accesses, one at a time
            if (bus_req.valid) begin
              if (bus_rsp.ready) begin
                bus_req.valid <= 1'b0;
                if (bus_rsp.error) begin
                  error_seen  <= 1'b1;
                  error_index <= index;
                end else begin
                  index        <= index + 9'd1;
                  index_end    <= index == count_last;
                  read_address <= read_address + 32'd4;
                end
              end
            end else if (error_seen || index_end) begin
              bulk_open <= 1'b0;
              if (job_bulk && !words_end) begin
                execute_state <= X_DRAIN;
              end else begin
                bus_req.valid <= 1'b1;
                execute_state <= X_FENCE_END;
              end
            end else if (operand_ready) begin
              operand_ready <= 1'b0;
              if (operand_outside) begin
                error_seen  <= 1'b1;
                error_index <= index;
              end else begin
                bus_req.valid <= 1'b1;
              end
            end
          end

          X_COMMIT: begin
            if (!bus_req.valid) begin
              bus_req.valid <= 1'b1;
            end else if (bus_rsp.ready) begin
              bus_req.valid <= 1'b0;
              commit_step   <= step_now;
              commit_settle <= 2'd2;
              if (bus_rsp.error) begin
                execute_state <= X_DONE;
              end else begin
                execute_state <= X_COMMIT_WAIT;
              end
            end
          end

          X_COMMIT_WAIT: begin
            if (commit_settle != 0) commit_settle <= commit_settle - 2'd1;
            else if (commit_due)    execute_state <= X_DONE;
          end

          // the closing fence starts a cycle after the last byte, to keep the
          // receive handshake off the bus request
          X_DRAIN: if (execute_takes && rx_last) begin
            execute_state <= execute_t'(job_executed ? X_DRAIN_END : X_DONE);
          end

          X_DRAIN_END: begin
            bus_req.valid <= 1'b1;
            execute_state <= X_FENCE_END;
          end

          X_FENCE_END: if (bus_rsp.ready) begin
            bus_req.valid <= 1'b0;
            execute_state <= X_DONE;
            execute_done  <= 1'b1;
          end

          X_DONE: execute_done <= 1'b1;

          default: execute_state <= X_DONE;
        endcase
      end
    end
  end

  // Operand words. A pending pair read or a taken bulk byte already implies
  // that execute holds a job of that kind, so the enables test only the
  // operand phase, which keeps the wide enables two gates from flip-flops.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      operand_address <= '0;
      operand_outside <= 1'b0;
      operand_data    <= '0;
    end else begin
      if (bulk_take)                           operand_data <= {operand_data[23:0], rx_data};
      else if (pair_data_due && operand_phase) operand_data <= response_hold;

      if (bulk_take && byte_count == 2'd3) begin
        operand_address <= bulk_address[23:0];
        operand_outside <= bulk_address[31:24] != 0;
      end else if (pair_address_due && operand_phase) begin
        operand_address <= response_hold[23:0];
        operand_outside <= response_hold[31:24] != 0;
      end else if (execute_valid && operand_phase && !job_bulk && !job_write) begin
        operand_address <= read_address[23:0];
        operand_outside <= read_address[31:24] != 0;
      end
    end
  end

  // The fields of a request are loaded whenever the bus is idle or answering,
  // chosen by the state that will launch the next access, so that only its
  // valid waits on the launch decision.
  logic payload_operand, payload_commit;

  assign payload_commit  = execute_state == X_COMMIT;
  assign payload_operand = operand_phase && operand_ready && !error_seen && !index_end;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_req.write <= 1'b0;
      bus_req.addr  <= '0;
      bus_req.wdata <= '0;
    end else if (!bus_req.valid || bus_rsp.ready) begin
      if (parse_hands_over || !(payload_operand || payload_commit)) begin
        bus_req.write <= 1'b0;
        bus_req.addr  <= FENCE_ADDRESS;
        bus_req.wdata <= '0;
      end else if (payload_commit) begin
        bus_req.write <= 1'b1;
        bus_req.addr  <= CONTROL_ADDRESS;
        bus_req.wdata <= CONTROL_COMMIT;
      end else begin
        bus_req.write <= !job_read;
        bus_req.addr  <= operand_address;
        bus_req.wdata <= operand_data;
      end
    end
  end

  // the executed request's response becomes the cached one
  job_t finished;

  always_comb begin
    finished = execute_job;
    if (job_executed) begin
      finished.after.cached       = 1'b1;
      finished.after.cache_kind   = execute_job.kind + 8'h80;
      finished.after.cache_number = execute_job.number;
      finished.after.cache_status = execute_job.status;
      finished.after.cache_count  = execute_job.result;
      finished.after.cache_words  = job_read ? execute_job.result[8:0] : 9'd0;
      finished.after.cache_buffer = job_read ? execute_job.buffer : execute_job.after.cache_buffer;
    end
  end

  // RAM port owners: parse writes pairs, execute writes read data, never at once
  logic [8:0]  tx_response_address;

  always_comb begin
    response_write         = 1'b0;
    response_write_address = '0;
    response_write_data    = '0;
    if (parse_state == P_PAIRS && rx_valid && parse_bytes[1:0] == 2'd3) begin
      response_write         = 1'b1;
      response_write_address = {parse_buffer, pair_index[7:0]};
      response_write_data    = {pair_word[23:0], rx_data};
    end else if (execute_valid && execute_state == X_ACCESS && job_read
                 && bus_req.valid && bus_rsp.ready && !bus_rsp.error) begin
      response_write         = 1'b1;
      response_write_address = {execute_job.buffer, index[7:0]};
      response_write_data    = bus_rsp.rdata;
    end

    // The transmitter owns the read port for the whole of a response frame,
    // because pairs are not read meanwhile, which keeps its read decision
    // off the address.
    if (tx_busy && !from_packet)
      response_read_address = tx_response_address;
    else
      response_read_address = {execute_job.buffer, pair_next[6:0], pair_fetch[0]};
  end

  // ------------------------------------------------------------------
  // respond

  // Header fields of the response, prepared from the finished job as it
  // enters respond, so that a grant only picks them or the stream's.
  typedef struct packed {
    logic [7:0]  kind;
    logic [31:0] epoch;
    logic [31:0] number;
    logic [15:0] status;
    logic [15:0] count;
    logic [2:0]  header_words;
    logic [8:0]  words;
    logic [8:0]  last_word;
  } frame_t;

  frame_t finished_frame, respond_frame;

  always_comb begin
    finished_frame.kind         = job_open   ? KIND_OPEN + 8'h80
                                : job_repeat ? execute_job.after.cache_kind : execute_job.kind + 8'h80;
    finished_frame.epoch        = job_refused ? execute_job.epoch : execute_job.after.epoch;
    finished_frame.number       = job_open   ? 32'd0
                                : job_repeat ? execute_job.after.cache_number : execute_job.number;
    finished_frame.status       = job_repeat ? execute_job.after.cache_status : execute_job.status;
    finished_frame.count        = job_repeat   ? execute_job.after.cache_count
                                : job_executed ? execute_job.result : 16'd0;
    finished_frame.header_words = job_open ? 3'd6 : 3'd4;
    finished_frame.words        = frame_words;
    finished_frame.last_word    = frame_last;
  end

  // the response's effect on the stream and the epoch, decoded when it is loaded
  logic respond_restarts, respond_stops, respond_opens;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      respond_valid    <= 1'b0;
      respond_job      <= '0;
      respond_frame    <= '0;
      respond_restarts <= 1'b0;
      respond_stops    <= 1'b0;
      respond_opens    <= 1'b0;
    end else begin
      if (grant_respond) respond_valid <= 1'b0;
      if (execute_leaves) begin
        respond_valid    <= 1'b1;
        respond_job      <= finished;
        respond_frame    <= finished_frame;
        respond_restarts <= finished.request_class == EXECUTE && finished.kind == KIND_READOUT
                            && finished.status == STATUS_DONE;
        respond_stops    <= finished.request_class == NEW_SESSION
                            || (finished.request_class == EXECUTE && finished.kind == KIND_READOUT
                                && finished.status != STATUS_DONE);
        respond_opens    <= finished.request_class == NEW_SESSION;
      end
    end
  end

  // tables, written in the cycle of a grant
  logic in_reset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) in_reset <= 1'b1;
    else     in_reset <= 1'b0;
  end

  // The epoch has no reset. Configuration sets it to 0, and every reset of
  // the bridge keeps it, a PLL0 lock loss included. It advances with every
  // open that starts a session, and once in the cycle after a reset of the
  // bridge ends. While the reset is held, in_reset is high and grant_respond
  // low, so the epoch holds at every clock edge that a relocking PLL0 gives.
  // was_in_reset starts low, so that the first edge cannot take a low in_reset
  // for the end of a reset, whatever value in_reset starts with.
  //
  // A lock loss asserts the reset at any instant and clears the grant and the
  // job that load the epoch, so an edge within that instant's setup window can
  // leave the epoch a mix of old and new bits, possibly an epoch already used.
  // A copy in Gray code moves one bit at each advance, so any mix of it is the
  // old or the new value. The end of every reset loads the epoch with that
  // copy plus one, in binary, formed over three register steps. They need
  // the reset held for two clk_sys edges, and its synchronizer holds it for
  // three.
  /* verilator lint_off PROCASSINIT */
  logic [31:0] epoch_value = '0;
  logic [31:0] epoch_gray = '0;
  logic        was_in_reset = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0] gray_part, gray_binary, epoch_restart, epoch_next, epoch_next_gray;
  logic [3:0]  group_total;

  // The next epoch's Gray code is registered, so it trails the epoch by a
  // cycle. No open is granted then, because grant_respond never stays high
  // for two cycles and no request completes within a cycle of a reset's end.
  assign epoch_next = epoch_value + 32'd1;

  always_ff @(posedge clk) epoch_next_gray <= epoch_next ^ (epoch_next >> 1);

  // Gray to binary: each bit first takes its own 8-bit group from itself
  // up, then the totals of the groups above
  always_comb for (int group = 0; group < 4; group++) group_total[group] = gray_part[8 * group];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) gray_part[i] <= ^(epoch_gray[8 * (i / 8) +: 8] >> (i % 8));
    for (int i = 0; i < 32; i++) gray_binary[i] <= gray_part[i] ^ (^(group_total >> (i / 8 + 1)));
    epoch_restart <= gray_binary + 32'd1;
  end

  always_ff @(posedge clk) begin
    was_in_reset <= in_reset;
    if (was_in_reset && !in_reset) begin
      epoch_value <= epoch_restart;
      epoch_gray  <= epoch_restart ^ (epoch_restart >> 1);
    end else if (grant_respond) begin
      epoch_value <= respond_job.after.epoch;
      if (respond_opens) epoch_gray <= epoch_next_gray;
    end
  end

`ifndef SYNTHESIS
  // the copy follows the epoch at every edge outside a reset
  logic [31:0] gray_check;

  always_comb for (int i = 0; i < 32; i++) gray_check[i] = ^(epoch_gray >> i);

  always_ff @(posedge clk) begin
    if (!in_reset && !was_in_reset && gray_check != epoch_value)
      $error("udp_bridge: epoch %0d, its Gray copy %0d", epoch_value, gray_check);
  end
`endif

  assign epoch = epoch_value;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      table_state <= '0;
    end else if (grant_respond) begin
      table_state <= respond_job.after;
    end
  end

  // ------------------------------------------------------------------
  // readout stream and its packet FIFO

  logic        stream_active;
  logic [31:0] stream_epoch, stream_number;
  logic [47:0] stream_mac;
  logic [31:0] stream_ip;
  logic [15:0] stream_port;
  logic [14:0] stream_next, stream_last;
  logic [14:0] fetch_next;
  logic [8:0]  fetch_owed;
  logic        fetch_discard;
  logic [8:0]  fifo_count;
  logic        fifo_pop;
  logic        stream_restart, stream_stop;

  assign stream_restart = grant_respond && respond_restarts;
  assign stream_stop    = grant_respond && respond_stops;

  // fetch_owing follows fetch_owed != 0 and fifo_full follows a full count,
  // to keep the compares off the path from the word handshake to the count.
  // fetch_inside follows fetch_next <= stream_last and stream_final follows
  // stream_next == stream_last. A restart sets fetch_inside, because parse
  // accepts a readout range only in order, and stream_final is compared in
  // every cycle, since a grant is never followed by another at once.
  logic fetch_owing, fifo_full, fetch_inside, stream_final;

  assign word_ready         = fetch_owing && (fetch_discard || !fifo_full);
  assign packet_write       = word_valid && word_ready && !fetch_discard;
  assign readout_req_packet = fetch_next;

  logic word_arrives;
  assign word_arrives = word_valid && word_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stream_active        <= 1'b0;
      stream_epoch         <= '0;
      stream_number        <= '0;
      stream_mac           <= '0;
      stream_ip            <= '0;
      stream_port          <= '0;
      stream_next          <= '0;
      stream_last          <= '0;
      stream_final         <= 1'b1;
      fetch_inside         <= 1'b1;
      fetch_next           <= '0;
      fetch_owed           <= '0;
      fetch_owing          <= 1'b0;
      fetch_discard        <= 1'b0;
      fifo_count           <= '0;
      fifo_full            <= 1'b0;
      packet_write_address <= '0;
      readout_req_valid    <= 1'b0;
    end else begin
      // position, written at grants only
      if (stream_restart) begin
        stream_active <= 1'b1;
        stream_epoch  <= respond_job.epoch;
        stream_number <= respond_job.number;
        stream_mac    <= respond_job.mac;
        stream_ip     <= respond_job.ip;
        stream_port   <= respond_job.port;
        stream_next   <= respond_job.first[14:0];
        stream_last   <= respond_job.second[14:0];
      end else if (stream_stop) begin
        stream_active <= 1'b0;
      end else if (grant_stream) begin
        stream_next <= stream_next + 15'd1;
        if (stream_final) stream_active <= 1'b0;
      end
      stream_final <= stream_next == stream_last;

      // Packet requests, one outstanding. The capture side's ready falls only
      // when it takes a request or goes away, so its copy from the previous
      // cycle is taken as the handshake, and the valid stays a cycle longer.
      if (readout_req_valid && capture_ready) begin
        readout_req_valid <= 1'b0;
        fetch_owed        <= 9'(PACKET_WORDS);
        fetch_owing       <= 1'b1;
        fetch_next        <= fetch_next + 15'd1;
        fetch_inside      <= fetch_next < stream_last;
      end else if (!readout_req_valid && stream_active && !stream_restart && !stream_stop
                   && !fetch_discard && !fetch_owing && fetch_inside) begin
        readout_req_valid <= 1'b1;
      end
      if (word_arrives) begin
        fetch_owed  <= fetch_owed - 9'd1;
        fetch_owing <= fetch_owed != 9'd1;
      end

      if (packet_write) packet_write_address <= packet_write_address + 8'd1;
      // The count steps from its own incremented and decremented copies, so
      // the late word handshakes only pick one of them.
      if (packet_write && !fifo_pop)      fifo_count <= fifo_count + 9'd1;
      else if (!packet_write && fifo_pop) fifo_count <= fifo_count - 9'd1;
      if (packet_write != fifo_pop) fifo_full <= packet_write && fifo_count == 9'(PACKET_WORDS - 1);

      // A new or stopped stream drops the buffered words and those that the
      // capture unit still owes for a packet already requested.
      if (stream_restart || stream_stop) begin
        fetch_next    <= stream_restart ? respond_job.first[14:0] : fetch_next;
        fetch_inside  <= stream_restart || fetch_inside;
        fifo_count    <= '0;
        fifo_full     <= 1'b0;
        fetch_discard <= readout_req_valid || fetch_owing;
      end else if (fetch_discard && !readout_req_valid && !fetch_owing) begin
        fetch_discard <= 1'b0;
      end

      // The capture side cancels what it owes when it goes away. Words
      // already buffered stay until the next stream flushes them, so a
      // packet in flight is not disturbed.
      if (!readout_available) begin
        stream_active     <= 1'b0;
        fetch_owed        <= '0;
        fetch_owing       <= 1'b0;
        fetch_discard     <= 1'b0;
        readout_req_valid <= 1'b0;
      end
    end
  end

  // The read pointer trails the write pointer by the count, so a flush only
  // has to clear the count.
  logic [7:0] packet_read_address_base;
  assign packet_read_address_base = packet_write_address - fifo_count[7:0];

  // ------------------------------------------------------------------
  // transmitter

  logic [31:0] out_word, next_word;
  logic [8:0]  word_index, last_word;
  logic [1:0]  byte_index;
  logic        byte_three;
  logic [2:0]  header_words;
  logic [3:0][31:0] header_rest;
  logic        payload_buffer;
  logic        next_from_ram;
  logic        ram_read_issued, ram_read_waiting;
  logic        transfer;
  logic        word_end;
  logic [8:0]  fetch_index;

  // Both grants leave flip-flops. A response is granted in the cycle after
  // the transmitter was seen idle without a grant while a response waited or
  // was about to leave execute, and a packet in the cycle after a full FIFO
  // was seen with neither. Every way a packet can stop being ready passes
  // through a grant, after which the transmitter is busy, or through
  // readout_available falling, which also clears stream_active, so that flag
  // stays in the grant itself.
  logic tx_idle, tx_slot, stream_ready, execute_ending;
  assign tx_idle        = !tx_busy && !tx_valid && tx_slot;
  assign execute_ending = execute_valid && execute_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      grant_respond <= 1'b0;
      stream_ready  <= 1'b0;
    end else begin
      grant_respond <= tx_idle && !grant_respond && !grant_stream && (respond_valid || execute_ending);
      stream_ready  <= tx_idle && !grant_respond && !grant_stream && !respond_valid && !execute_ending
                       && stream_active && readout_available && fifo_full && !fetch_discard;
    end
  end

  assign grant_stream = stream_ready && readout_available;

  assign transfer    = tx_busy && tx_slot;
  assign word_end    = transfer && byte_three;

  // The fetch index runs two words ahead of the word index. Word position
  // flags are registered from the two. They trail it by
  // one cycle, which is safe because a word takes four transfers.
  logic       fetch_payload, fetch_header, word_is_last;
  logic [7:0] fetch_payload_index;

  always_ff @(posedge clk) begin
    fetch_payload       <= fetch_index <= last_word && fetch_index >= 9'(header_words);
    fetch_header        <= fetch_index < 9'(header_words);
    fetch_payload_index <= 8'(fetch_index - 9'(header_words));
    word_is_last        <= word_index == last_word;
  end

  assign tx_reads_response   = word_end && !from_packet && fetch_payload;
  assign fifo_pop            = word_end && from_packet && fetch_payload;
  assign tx_response_address = {payload_buffer, fetch_payload_index};
  assign packet_read_address = packet_read_address_base;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_busy        <= 1'b0;
      out_word       <= '0;
      next_word      <= '0;
      word_index     <= '0;
      fetch_index    <= 9'd2;
      byte_index     <= '0;
      byte_three     <= 1'b0;
      last_word      <= '0;
      header_words   <= '0;
      header_rest    <= '0;
      from_packet    <= 1'b0;
      payload_buffer <= 1'b0;
      next_from_ram  <= 1'b0;
      ram_read_issued <= 1'b0;
      ram_read_waiting <= 1'b0;
      tx_dst_mac     <= '0;
      tx_dst_ip      <= '0;
      tx_dst_port    <= '0;
      tx_length      <= '0;
    end else begin
      ram_read_issued  <= tx_reads_response || fifo_pop;
      ram_read_waiting <= ram_read_issued;
      next_from_ram    <= ram_read_waiting;
      if (next_from_ram) next_word <= from_packet ? packet_hold : response_hold;

      if (grant_respond || grant_stream) begin
        tx_busy        <= 1'b1;
        word_index     <= '0;
        fetch_index    <= 9'd2;
        byte_index     <= '0;
        byte_three     <= 1'b0;
        from_packet    <= !respond_valid;
        payload_buffer <= respond_job.after.cache_buffer;
        // a grant goes to the stream only while no response waits
        if (respond_valid) begin
          out_word     <= {MAGIC, VERSION, respond_frame.kind};
          next_word    <= respond_frame.epoch;
          header_rest  <= {respond_job.after.nonce[31:0], respond_job.after.nonce[63:32],
                           respond_frame.status, respond_frame.count, respond_frame.number};
          header_words <= respond_frame.header_words;
          last_word    <= respond_frame.last_word;
          tx_length    <= {5'd0, respond_frame.words, 2'b00};
          tx_dst_mac   <= respond_job.mac;
          tx_dst_ip    <= respond_job.ip;
          tx_dst_port  <= respond_job.port;
        end else begin
          // readout packets go to the host of their readout request, whoever
          // was answered in between
          out_word     <= {MAGIC, VERSION, KIND_PACKET};
          next_word    <= stream_epoch;
          header_rest  <= {32'd0, 17'd0, stream_next, 32'd0, stream_number};
          header_words <= 3'd5;
          last_word    <= 9'd4 + 9'(PACKET_WORDS);
          tx_length    <= {5'd0, 9'd5 + 9'(PACKET_WORDS), 2'b00};
          tx_dst_mac   <= stream_mac;
          tx_dst_ip    <= stream_ip;
          tx_dst_port  <= stream_port;
        end
      end else if (transfer) begin
        byte_index <= byte_index + 2'd1;
        byte_three <= byte_index == 2'd2;
        out_word   <= {out_word[23:0], 8'd0};
        if (word_end) begin
          // The header words are the first ones fetched, so the rest can
          // shift at every word to keep its wide enable short.
          header_rest <= header_rest >> 32;
          if (word_is_last) begin
            tx_busy <= 1'b0;
          end else begin
            out_word    <= next_word;
            word_index  <= word_index + 9'd1;
            fetch_index <= fetch_index + 9'd1;
            if (fetch_header) next_word <= header_rest[0];
          end
        end
      end
    end
  end

  stream_register #(.WIDTH(9)) u_tx_output (
    .clk, .rst, .clear(1'b0),
    .in_valid(tx_busy), .in_data({byte_three && word_is_last, out_word[31:24]}),
    .in_ready(tx_slot),
    .out_valid(tx_valid), .out_data({tx_last, tx_data}), .out_ready(tx_ready)
  );

  // ------------------------------------------------------------------
  // watchdog and counters

  always_ff @(posedge clk or posedge rst) begin
    if (rst) request_seen <= 1'b0;
    else     request_seen <= parse_hands_over && parsed_job.request_class != MALFORMED;
  end

  // the counters follow their events by a cycle
  logic   counted_drop, counted_grant;
  class_t counted_class;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      counted_drop       <= 1'b0;
      counted_grant      <= 1'b0;
      counted_class      <= NEW_SESSION;
      requests_executed  <= '0;
      rejected_stale     <= '0;
      rejected_number    <= '0;
      rejected_malformed <= '0;
      responses_cached   <= '0;
    end else begin
      counted_drop  <= malformed_drop;
      counted_grant <= grant_respond;
      counted_class <= respond_job.request_class;

      rejected_malformed <= rejected_malformed + 32'(counted_drop)
                            + 32'(counted_grant && counted_class == MALFORMED);
      if (counted_grant) begin
        unique case (counted_class)
          EXECUTE:      requests_executed <= requests_executed + 32'd1;
          REPEAT:       responses_cached  <= responses_cached + 32'd1;
          STALE:        rejected_stale    <= rejected_stale + 32'd1;
          WRONG_NUMBER: rejected_number   <= rejected_number + 32'd1;
          default: ;
        endcase
      end
    end
  end

endmodule
