// Receive parser of the network stack. Bytes from the RGMII FIFO are checked
// as they pass (preamble, FCS, length, addresses, IPv4 header and checksum,
// ICMP checksum), and the payload of a UDP datagram for our port or of an ICMP
// echo request is written into the frame buffer at a tentative address. At
// the end word the frame is either committed, with a descriptor pushed to the
// queue, or forgotten by winding the write address back. An ARP request for
// our address needs no buffer space and is queued as a descriptor alone.
module net_rx #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_4C_4E_54_00_01,
  parameter int          QUEUE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] ip_address,

  // receive FIFO, read every cycle
  input  logic [9:0]  fifo_data,
  input  logic        fifo_valid,
  output logic        fifo_read,

  // frame buffer write port
  output logic        buffer_write,
  output logic [11:0] buffer_address,
  output logic [7:0]  buffer_data,
  input  logic [11:0] release_address,

  // descriptor queue
  output logic        queue_valid,
  output logic [1:0]  queue_kind,
  output logic [10:0] queue_length,
  output logic [47:0] queue_mac,
  output logic [31:0] queue_ip,
  output logic [15:0] queue_port,
  input  logic        queue_pop,

  output logic [31:0] frames_received,
  output logic [31:0] frames_dropped,
  output logic [31:0] frames_bad
);

  import net_defs::*;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int          MIN_FRAME   = 64;
  localparam int          MAX_FRAME   = 1518;
  localparam int          QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  // byte selects of the addresses
  function automatic logic [7:0] mac_byte(logic [2:0] index);
    return MAC_ADDRESS[47 - 8 * index -: 8];
  endfunction

  function automatic logic [7:0] ip_byte(logic [31:0] address, logic [1:0] index);
    return address[31 - 8 * index -: 8];
  endfunction

  // FIFO word register, with the byte compared against every constant the
  // parser looks for, so that no comparator sits in the parser's own cycle.
  // word_sfd is a whole word: a byte of D5 with no error flag, so that the
  // start of a frame in S_IDLE needs no further term.
  logic       word_valid;
  logic       word_end;
  logic       word_byte;
  logic       word_error;
  logic [7:0] data;
  logic       is_preamble;
  logic       word_sfd;
  logic       is_ones;
  logic       is_00;
  logic       is_01;
  logic       is_04;
  logic       is_06;
  logic       is_08;
  logic       is_17;
  logic       is_45;
  logic       is_4c;
  logic       is_4e;
  logic       unfragmented;
  logic [5:0] mac_hit;
  logic [3:0] ip_hit;

  assign fifo_read = fifo_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_valid  <= 1'b0;
      word_end    <= 1'b0;
      word_byte   <= 1'b0;
      word_error  <= 1'b0;
      data        <= '0;
      is_preamble <= 1'b0;
      word_sfd    <= 1'b0;
      is_ones     <= 1'b0;
      is_00       <= 1'b0;
      is_01       <= 1'b0;
      is_04       <= 1'b0;
      is_06       <= 1'b0;
      is_08       <= 1'b0;
      is_17       <= 1'b0;
      is_45       <= 1'b0;
      is_4c       <= 1'b0;
      is_4e       <= 1'b0;
      unfragmented <= 1'b0;
      mac_hit     <= '0;
      ip_hit      <= '0;
    end else begin
      word_valid  <= fifo_valid;
      word_end    <= fifo_valid && fifo_data[9];
      word_byte   <= fifo_valid && !fifo_data[9];
      word_error  <= fifo_data[8];
      data        <= fifo_data[7:0];
      is_preamble <= fifo_data[7:0] == 8'h55;
      word_sfd    <= fifo_valid && fifo_data[9:0] == 10'h0D5;
      is_ones     <= fifo_data[7:0] == 8'hFF;
      is_00       <= fifo_data[7:0] == 8'h00;
      is_01       <= fifo_data[7:0] == 8'h01;
      is_04       <= fifo_data[7:0] == 8'h04;
      is_06       <= fifo_data[7:0] == 8'h06;
      is_08       <= fifo_data[7:0] == 8'h08;
      is_17       <= fifo_data[7:0] == 8'd17;
      is_45       <= fifo_data[7:0] == 8'h45;
      is_4c       <= fifo_data[7:0] == 8'h4C;
      is_4e       <= fifo_data[7:0] == 8'h4E;
      unfragmented <= fifo_data[5:0] == 6'd0;
      for (int i = 0; i < 6; i++) mac_hit[i] <= fifo_data[7:0] == mac_byte(3'(i));
      for (int i = 0; i < 4; i++) ip_hit[i] <= fifo_data[7:0] == ip_byte(ip_address, 2'(i));
    end
  end

  // framing state
  typedef enum logic [1:0] {S_IDLE, S_FRAME, S_SKIP} state_t;

  state_t      state;
  logic [2:0]  preamble_count;
  logic        preamble_seen;
  logic [10:0] position;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        frame_error;

  crc32 frame_crc (.state(crc), .data(data), .next(crc_next));

  // header fields
  logic        mac_ours;
  logic        mac_broadcast;
  logic        type_ip;
  logic        type_arp;
  logic        header_ok;
  logic        ip_match;
  logic        is_udp;
  logic        is_icmp;
  logic [15:0] ip_total;
  logic [10:0] ip_end;
  logic [10:0] ip_last;
  logic [10:0] ip_check;
  logic        has_data;
  logic        ip_complete;
  logic [15:0] udp_length;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;

  // Header positions as a one-hot shift register, one bit per byte up to
  // the end of the longest header, and the checks that they strobe
  logic [41:0] hot;
  logic        type_high_08;
  logic        mac_fail;
  logic        broadcast_fail;
  logic        header_fail;
  logic        ip_fail;
  logic        mac_shift;
  logic        ip_shift;
  logic        port_shift;

  always_comb begin
    mac_fail = 1'b0;
    for (int i = 0; i < 6; i++) mac_fail |= hot[i] && !mac_hit[i];
    broadcast_fail = |hot[5:0] && !is_ones;

    header_fail = 1'b0;
    if (type_ip)
      header_fail = (hot[14] && !is_45) || (hot[20] && !unfragmented) || (hot[21] && !is_00) ||
                    (is_udp && ((hot[36] && !is_4c) || (hot[37] && !is_4e))) ||
                    (is_icmp && ((hot[34] && !is_08) || (hot[35] && !is_00)));
    if (type_arp)
      header_fail = ((hot[14] || hot[17] || hot[20]) && !is_00) || ((hot[15] || hot[21]) && !is_01) ||
                    (hot[16] && !is_08) || (hot[18] && !is_06) || (hot[19] && !is_04);

    ip_fail = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (type_ip && hot[30 + i] && !ip_hit[i]) ip_fail = 1'b1;
      if (type_arp && hot[38 + i] && !ip_hit[i]) ip_fail = 1'b1;
    end

    mac_shift  = |hot[11:6] || (type_arp && |hot[27:22]);
    ip_shift   = (type_ip && |hot[29:26]) || (type_arp && |hot[31:28]);
    port_shift = (is_udp && (hot[34] || hot[35])) || (is_icmp && (hot[36] || hot[37]));
  end

  // Checksums. Even and odd bytes are summed apart, so no byte lane select
  // sits in front of the adders, and the totals are combined and folded in a
  // pipeline that settles before the end word. The second fold needs no
  // adder, because a carry out of the first leaves at most 0x3FF below it.
  logic        in_header;
  logic        in_message;
  logic        has_message;
  logic [11:0] header_high;
  logic [11:0] header_low;
  logic [17:0] message_high;
  logic [17:0] message_low;
  logic [19:0] header_sum;
  logic [25:0] message_sum;
  logic [16:0] header_fold;
  logic [16:0] message_fold;
  logic        header_sum_ok;
  logic        message_sum_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      header_sum     <= '0;
      message_sum    <= '0;
      header_fold    <= '0;
      message_fold   <= '0;
      header_sum_ok  <= 1'b0;
      message_sum_ok <= 1'b0;
    end else begin
      header_sum     <= {header_high, 8'h00} + 20'(header_low);
      message_sum    <= {message_high, 8'h00} + 26'(message_low);
      header_fold    <= 17'(header_sum[15:0]) + 17'(header_sum[19:16]);
      message_fold   <= 17'(message_sum[15:0]) + 17'(message_sum[25:16]);
      header_sum_ok  <= header_fold[15:0] == (header_fold[16] ? 16'hFFFE : 16'hFFFF);
      message_sum_ok <= message_fold[15:0] == (message_fold[16] ? 16'hFFFE : 16'hFFFF);
    end
  end

  // frame buffer writer
  logic [11:0] frame_base;
  logic [11:0] write_address;
  logic        overflow;
  logic        store_window;
  logic        store_byte;
  logic        room;
  logic [11:0] free_span;

  assign store_byte = word_byte && state == S_FRAME && store_window && !overflow;
  assign free_span  = release_address - write_address;

  // Room is judged from the previous cycle's addresses. At most one byte is
  // written per cycle and the reader only frees space, so a full buffer
  // keeps at least four bytes free. The next frame then starts a word short
  // of the released address, and a free span of 0 always means empty.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      room           <= 1'b0;
      buffer_write   <= 1'b0;
      buffer_address <= '0;
      buffer_data    <= '0;
    end else begin
      room           <= free_span == 12'd0 || free_span >= 12'd6;
      buffer_write   <= store_byte && room;
      buffer_address <= write_address;
      buffer_data    <= data;
    end
  end

  // descriptor queue
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_push;
  logic [1:0]            push_kind;
  logic [10:0]           push_length;
  logic [108:0]          queue_memory [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;

  assign queue_valid = queue_count != 0;
  assign {queue_kind, queue_length, queue_mac, queue_ip, queue_port} = queue_memory[queue_head];

  always_ff @(posedge clk) begin
    if (queue_push) queue_memory[queue_tail] <= {push_kind, push_length, peer_mac, peer_ip, peer_port};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 1'b1;
      if (queue_pop && queue_valid) queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + (QUEUE_BITS + 1)'(queue_push)
                     - (QUEUE_BITS + 1)'(queue_pop && queue_valid);
    end
  end

  // frame verdict, taken from flags that settle before the end word and
  // acted on in the cycle after it
  logic        length_ok;
  logic        udp_length_ok;
  logic        total_ok;
  logic        ip_ok;
  logic        udp_ok;
  logic        icmp_ok;
  logic        arp_ok;
  logic        close;
  logic        close_good;
  logic        close_for_us;
  logic        close_kept;
  logic        close_overflow;
  logic [1:0]  close_kind;
  logic [11:0] close_address;
  logic        queue_room;

  logic        commit;
  logic [11:0] next_base;

  assign ip_ok      = type_ip && header_ok && ip_match && header_sum_ok && ip_complete && total_ok;
  assign udp_ok     = ip_ok && is_udp && udp_length_ok;
  assign icmp_ok    = ip_ok && is_icmp && message_sum_ok;
  assign arp_ok     = type_arp && header_ok && ip_match;
  assign queue_room = queue_count != (QUEUE_BITS + 1)'(QUEUE_DEPTH);

  // An SFD straight after an end word, with no preamble, arrives in the
  // commit cycle, so the new frame takes the base that the commit sets.
  assign commit    = close && close_good && close_for_us && close_kept && !close_overflow && queue_room;
  assign next_base = commit ? word_start(close_address) : frame_base;

  // counters, one cycle behind their events
  logic count_received;
  logic count_dropped;
  logic count_bad;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frames_received <= '0;
      frames_dropped  <= '0;
      frames_bad      <= '0;
    end else begin
      if (count_received) frames_received <= frames_received + 1'b1;
      if (count_dropped)  frames_dropped  <= frames_dropped + 1'b1;
      if (count_bad)      frames_bad      <= frames_bad + 1'b1;
    end
  end

  // parser
  logic frame_start;

  assign frame_start = word_sfd && state == S_IDLE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= S_IDLE;
      preamble_count  <= '0;
      preamble_seen   <= 1'b0;
      position        <= '0;
      crc             <= '1;
      frame_error     <= 1'b0;
      mac_ours        <= 1'b0;
      mac_broadcast   <= 1'b0;
      hot             <= '0;
      type_high_08    <= 1'b0;
      type_ip         <= 1'b0;
      type_arp        <= 1'b0;
      header_ok       <= 1'b0;
      ip_match        <= 1'b0;
      is_udp          <= 1'b0;
      is_icmp         <= 1'b0;
      ip_total        <= '0;
      ip_end          <= '0;
      ip_last         <= '0;
      ip_check        <= '0;
      has_data        <= 1'b0;
      store_window    <= 1'b0;
      ip_complete     <= 1'b0;
      udp_length      <= '0;
      length_ok       <= 1'b0;
      udp_length_ok   <= 1'b0;
      total_ok        <= 1'b0;
      close           <= 1'b0;
      close_good      <= 1'b0;
      close_for_us    <= 1'b0;
      close_kept      <= 1'b0;
      close_overflow  <= 1'b0;
      close_kind      <= KIND_UDP;
      close_address   <= '0;
      peer_mac        <= '0;
      peer_ip         <= '0;
      peer_port       <= '0;
      in_header       <= 1'b0;
      in_message      <= 1'b0;
      has_message     <= 1'b0;
      header_high     <= '0;
      header_low      <= '0;
      message_high    <= '0;
      message_low     <= '0;
      frame_base      <= '0;
      write_address   <= '0;
      overflow        <= 1'b0;
      queue_push      <= 1'b0;
      push_kind       <= '0;
      push_length     <= '0;
      count_received  <= 1'b0;
      count_dropped   <= 1'b0;
      count_bad       <= 1'b0;
    end else begin
      queue_push     <= 1'b0;
      close          <= 1'b0;
      count_received <= 1'b0;
      count_dropped  <= 1'b0;
      count_bad      <= 1'b0;

      // counters and commit in the cycle after the end word
      if (close) begin
        if (!close_good) begin
          count_bad <= 1'b1;
        end else if (close_for_us) begin
          count_received <= 1'b1;
          if (close_kept && !commit) count_dropped <= 1'b1;
          if (commit) begin
            queue_push  <= 1'b1;
            push_kind   <= close_kind;
            push_length <= 11'(close_address - frame_base);
            frame_base  <= next_base;
          end
        end
      end

      if (word_valid) begin
        unique case (state)
          S_IDLE: begin
            if (word_end) begin
              // a bare end word between frames is not counted
              if (preamble_seen) count_bad <= 1'b1;
              preamble_count <= '0;
              preamble_seen  <= 1'b0;
            end else if (word_sfd) begin
              // the frame's registers are set by frame_start below
              state <= S_FRAME;
            end else if (word_error || !is_preamble || preamble_count == 3'd7) begin
              state <= S_SKIP;
            end else begin
              preamble_count <= preamble_count + 1'b1;
              preamble_seen  <= 1'b1;
            end
          end

          S_FRAME: begin
            if (word_end) begin
              state          <= S_IDLE;
              preamble_count <= '0;
              preamble_seen  <= 1'b0;
              close          <= 1'b1;
              close_good     <= !word_error && !frame_error && crc == CRC_RESIDUE && length_ok;
              close_for_us   <= mac_ours || mac_broadcast;
              close_kept     <= udp_ok || icmp_ok || arp_ok;
              close_kind     <= udp_ok ? KIND_UDP : icmp_ok ? KIND_ICMP : KIND_ARP;
              close_overflow <= overflow;
              close_address  <= write_address;
            end else begin
              crc       <= crc_next;
              length_ok <= position >= 11'(MIN_FRAME - 1) && position < 11'(MAX_FRAME);
              if (position != '1) position <= position + 1'b1;
              hot <= {hot[40:0], 1'b0};
              if (word_error) frame_error <= 1'b1;

              // Ethernet header
              if (mac_fail) mac_ours <= 1'b0;
              if (broadcast_fail) mac_broadcast <= 1'b0;
              if (mac_shift) peer_mac <= {peer_mac[39:0], data};
              if (hot[12]) type_high_08 <= is_08;
              if (hot[13]) begin
                in_header <= type_high_08 && is_00;
                type_ip   <= type_high_08 && is_00;
                type_arp  <= type_high_08 && is_06;
              end

              // headers
              if (header_fail) header_ok <= 1'b0;
              if (ip_fail) ip_match <= 1'b0;
              if (ip_shift) peer_ip <= {peer_ip[23:0], data};
              if (port_shift) peer_port <= {peer_port[7:0], data};

              // IPv4 lengths and checksums
              if (type_ip) begin
                if (in_header && !position[0])  header_high  <= header_high + 12'(data);
                if (in_header && position[0])   header_low   <= header_low + 12'(data);
                if (in_message && !position[0]) message_high <= message_high + 18'(data);
                if (in_message && position[0])  message_low  <= message_low + 18'(data);
                if (hot[33]) begin
                  in_header  <= 1'b0;
                  in_message <= has_message;
                end
                if (position == ip_last) in_message <= 1'b0;
                if (position == ip_check && has_message) ip_complete <= 1'b1;

                // stored bytes start after the UDP header or at the echo identifier
                if (((hot[41] && is_udp) || (hot[37] && is_icmp)) && has_data && header_ok)
                  store_window <= 1'b1;
                if (position == ip_last) store_window <= 1'b0;

                if (hot[16]) ip_total[15:8] <= data;
                if (hot[17]) ip_total[7:0] <= data;
                if (hot[18]) ip_end <= ip_total > 16'd1500 ? 11'd0 : ip_total[10:0] + 11'd14;
                if (hot[19]) begin
                  ip_last     <= ip_end - 1'b1;
                  ip_check    <= ip_end + 11'd3;
                  has_message <= ip_end > 11'd34;
                end
                if (hot[23]) begin
                  is_udp  <= is_17;
                  is_icmp <= is_01;
                end
                if (hot[24]) begin
                  total_ok <= ip_total >= (is_udp ? 16'd29 : 16'd28);
                  has_data <= ip_end > (is_udp ? 11'd42 : 11'd38);
                end
                if (hot[38]) udp_length[15:8] <= data;
                if (hot[39]) udp_length[7:0] <= data;
                if (hot[40]) udp_length_ok <= udp_length == ip_total - 16'd20;
              end

              // payload into the buffer
              if (store_byte) begin
                if (!room) overflow <= 1'b1;
                else       write_address <= write_address + 1'b1;
              end
            end
          end

          S_SKIP: begin
            if (word_end) begin
              count_bad      <= 1'b1;
              state          <= S_IDLE;
              preamble_count <= '0;
              preamble_seen  <= 1'b0;
            end
          end

          default: state <= S_IDLE;
        endcase
      end

      // A frame starts on an SFD word in S_IDLE. The start enables most of
      // the parser's registers, so it is decoded from the word and the
      // state alone.
      if (frame_start) begin
        position      <= '0;
        hot           <= 42'd1;
        has_message   <= 1'b0;
        crc           <= '1;
        frame_error   <= 1'b0;
        mac_ours      <= 1'b1;
        mac_broadcast <= 1'b1;
        type_ip       <= 1'b0;
        type_arp      <= 1'b0;
        header_ok     <= 1'b1;
        ip_match      <= 1'b1;
        is_udp        <= 1'b0;
        is_icmp       <= 1'b0;
        ip_end        <= '0;
        store_window  <= 1'b0;
        ip_complete   <= 1'b0;
        length_ok     <= 1'b0;
        udp_length_ok <= 1'b0;
        total_ok      <= 1'b0;
        in_header     <= 1'b0;
        in_message    <= 1'b0;
        header_high   <= '0;
        header_low    <= '0;
        message_high  <= '0;
        message_low   <= '0;
        overflow      <= 1'b0;
        write_address <= next_base;
      end
    end
  end

endmodule
