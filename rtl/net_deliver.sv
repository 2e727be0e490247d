// Frame buffer reader. It takes one descriptor at a time and streams the
// stored bytes either to the bridge (UDP) or to the transmitter as the body of
// an ICMP echo reply, and asks the transmitter for an ARP reply. Buffer space
// is released when the frame has been fully taken. Reads run three cycles
// ahead of a five-entry output queue, so a consumer that is always ready gets
// one byte every cycle.
module net_deliver (
  input  logic        clk,
  input  logic        rst,

  // descriptor queue
  input  logic        queue_valid,
  input  logic [1:0]  queue_kind,
  input  logic [10:0] queue_length,
  input  logic [47:0] queue_mac,
  input  logic [31:0] queue_ip,
  input  logic [15:0] queue_port,
  output logic        queue_pop,

  // frame buffer read port, a word of each half two cycles after the address
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,
  output logic [11:0] release_address,

  // UDP payload to the bridge
  output logic        rx_valid,
  output logic [7:0]  rx_data,
  output logic        rx_last,
  input  logic        rx_ready,
  output logic [47:0] rx_src_mac,
  output logic [31:0] rx_src_ip,
  output logic [15:0] rx_src_port,
  output logic [15:0] rx_length,

  // replies through the transmitter
  output logic        reply_request,
  output logic        reply_arp,
  input  logic        reply_accept,
  output logic [7:0]  reply_data,
  input  logic        reply_ready,
  input  logic        reply_done
);

  import net_defs::*;

  typedef enum logic [1:0] {D_IDLE, D_STREAM, D_REPLY, D_FINISH} state_t;

  state_t      state;
  logic [1:0]  kind;
  logic [10:0] length;
  logic        requested;

  // fetch engine
  logic [11:0] fetch_address;
  logic [10:0] fetch_count;
  logic        issue;
  logic        issued;
  logic        issued_last;
  logic [2:0]  issued_lane;
  logic        staged_valid;
  logic        staged_last;
  logic [2:0]  staged_lane;
  logic        picked_valid;
  logic        picked_last;
  logic [7:0]  picked_byte;

  // output queue, entry 0 is the head
  logic [4:0][7:0] entry_data;
  logic [4:0]      entry_last;
  logic [2:0]      count;
  logic            pop;
  logic            consumer_ready;
  logic [2:0]      kept;

  // A fetch is issued on the queue's own count, not on this cycle's pop, so
  // the consumer's ready never reaches the fetch address. The byte is picked
  // from the word in a stage of its own, and the fifth entry keeps one byte a
  // cycle with three in flight.
  assign read_address   = fetch_address[10:2];
  assign consumer_ready = kind == KIND_UDP ? state == D_STREAM && rx_ready
                                           : state == D_REPLY && reply_ready;
  assign pop            = count != 0 && consumer_ready;
  assign kept           = count - 3'(pop);
  assign issue          = fetch_count != 0
                          && count + 3'(issued) + 3'(staged_valid) + 3'(picked_valid) < 3'd5;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      issued       <= 1'b0;
      issued_last  <= 1'b0;
      issued_lane  <= '0;
      staged_valid <= 1'b0;
      staged_last  <= 1'b0;
      staged_lane  <= '0;
      picked_valid <= 1'b0;
      picked_last  <= 1'b0;
      picked_byte  <= '0;
      entry_data   <= '0;
      entry_last   <= '0;
      count        <= '0;
    end else begin
      issued       <= issue;
      issued_last  <= issue && fetch_count == 11'd1;
      issued_lane  <= {fetch_address[11], fetch_address[1:0]};
      staged_valid <= issued;
      staged_last  <= issued_last;
      staged_lane  <= issued_lane;
      picked_valid <= staged_valid;
      picked_last  <= staged_last;
      picked_byte  <= read_data[8 * staged_lane +: 8];

      if (pop) begin
        entry_data[3:0] <= entry_data[4:1];
        entry_last[3:0] <= entry_last[4:1];
      end
      if (picked_valid) begin
        entry_data[kept] <= picked_byte;
        entry_last[kept] <= picked_last;
      end
      count <= kept + 3'(picked_valid);
    end
  end

  assign rx_valid    = kind == KIND_UDP && state == D_STREAM && count != 0;
  assign rx_data     = entry_data[0];
  assign rx_last     = entry_last[0];
  assign rx_length   = 16'(length);
  assign reply_data  = entry_data[0];
  assign reply_arp   = kind == KIND_ARP;
  assign reply_request = state == D_REPLY && !requested;

  // descriptor sequencing
  assign queue_pop = state == D_IDLE && queue_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= D_IDLE;
      kind            <= KIND_UDP;
      length          <= '0;
      requested       <= 1'b0;
      rx_src_mac      <= '0;
      rx_src_ip       <= '0;
      rx_src_port     <= '0;
      fetch_address   <= '0;
      fetch_count     <= '0;
      release_address <= '0;
    end else begin
      if (issue) begin
        fetch_address <= fetch_address + 1'b1;
        fetch_count   <= fetch_count - 1'b1;
      end

      unique case (state)
        // Frames start on words, so the fetch address is rounded up here
        // rather than at the last byte, where the rounding sat behind the
        // consumer's ready.
        D_IDLE: begin
          if (queue_valid) begin
            fetch_address <= word_start(fetch_address);
            kind        <= queue_kind;
            length      <= queue_length;
            rx_src_mac  <= queue_mac;
            rx_src_ip   <= queue_ip;
            rx_src_port <= queue_port;
            fetch_count <= queue_length;
            requested   <= 1'b0;
            state       <= state_t'(queue_kind == KIND_UDP ? D_STREAM : D_REPLY);
          end
        end

        D_STREAM: begin
          if (pop && entry_last[0]) begin
            release_address <= word_start(fetch_address);
            state           <= D_IDLE;
          end
        end

        D_REPLY: begin
          if (reply_accept) requested <= 1'b1;
          if (reply_done) state <= D_FINISH;
        end

        D_FINISH: begin
          // an echo reply takes every stored byte before its FCS
          release_address <= word_start(fetch_address);
          state           <= D_IDLE;
        end

        default: state <= D_IDLE;
      endcase
    end
  end

endmodule
