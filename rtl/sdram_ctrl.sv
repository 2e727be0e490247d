// SDR SDRAM controller of the capture ring, 256 Mb x16 at 100 MHz. After the
// power-up sequence it works from an idle state with every bank closed and
// picks, in this order, an auto refresh, a step write (row opened, two chained
// bursts of 8 from the code FIFO or of the lost-step mark, row closed) or part
// of a packet read (row opened, bursts of 8 until the packet ends or other
// work waits, row closed). The pins lag the command registers by one cycle
// through the I/O registers, and read data is back READ_LATENCY cycles after
// its READ. A reset that finds a row open closes it with PRECHARGE ALL, and
// CKE falls only once the last PRECHARGE, AUTO REFRESH or LOAD MODE REGISTER
// at the pins has had its tRP, tRFC or tMRD, and then stays low for
// CKE_LOW_MIN cycles however short the reset was.
module sdram_ctrl #(
  parameter int REFRESH_INTERVAL = 750,
  parameter int INIT_CYCLES      = 20_000
) (
  input  logic        clk,
  input  logic        rst,
  output logic        initialized,

  // step writes
  input  logic        write_request,
  input  logic [19:0] write_step,
  input  logic        write_mark,
  input  logic [15:0] code_data,
  output logic        code_take,
  output logic        write_active,
  output logic        mark_last,

  // packet reads
  input  logic        read_start,
  input  logic [14:0] read_packet,
  input  logic        read_room,
  input  logic        read_abort,
  output logic        readout_write,
  output logic [31:0] readout_data,

  // pin registers
  output logic        cke,
  output logic        cs_n,
  output logic        ras_n,
  output logic        cas_n,
  output logic        we_n,
  output logic [1:0]  ba,
  output logic [12:0] a,
  output logic [1:0]  dqm,
  output logic [15:0] dq_out,
  output logic        dq_oe,
  input  logic [15:0] dq_in
);

  // device timing in cycles of 10 ns
  localparam int T_RCD = 2;
  localparam int T_RP  = 2;
  localparam int T_RAS = 5;
  localparam int T_WR  = 2;
  localparam int T_RFC = 7;
  localparam int T_MRD = 2;
  localparam int INIT_REFRESHES = 8;
  localparam logic [12:0] MODE = 13'h033;

  // One cycle to the output register, one for the board round trip of the
  // budget and one in the input register come on top of the CAS latency.
  localparam int CAS_LATENCY  = 3;
  localparam int READ_LATENCY = CAS_LATENCY + 3;

  typedef enum logic [3:0] {
    INIT_WAIT, INIT_REFRESH, INIT_MODE, IDLE, WRITE_OPEN, WRITE_DATA, WRITE_CLOSE, READ_BURST
  } state_t;

  state_t      state;
  localparam int WAIT_BITS = $clog2(INIT_CYCLES + 1) > 4 ? $clog2(INIT_CYCLES + 1) : 4;
  logic [WAIT_BITS-1:0] wait_count;
  logic [2:0]  refresh_index;
  localparam int TIMER_BITS = $clog2(REFRESH_INTERVAL + 1);
  logic [TIMER_BITS-1:0] refresh_timer;
  logic        refresh_due;
  logic [3:0]  word_index;
  logic [4:0]  column;
  logic [1:0]  open_bank;

  // packet read progress, kept across preemption
  logic        read_active;
  logic [14:0] packet;
  logic [6:0]  bursts_issued;
  logic        read_more;

  assign read_more = read_active && bursts_issued != 7'd64;

  // command encoding {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] INHIBIT   = 4'b1111;
  localparam logic [3:0] NOP       = 4'b0111;
  localparam logic [3:0] ACTIVE    = 4'b0011;
  localparam logic [3:0] READ      = 4'b0101;
  localparam logic [3:0] WRITE     = 4'b0100;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH   = 4'b0001;
  localparam logic [3:0] LOAD_MODE = 4'b0000;

  logic [3:0]  command;
  logic [12:0] address;
  logic        clock_enable;

  // row closing and CKE at a reset, below
  localparam int CKE_LOW_MIN = 4;

  logic       row_open   = 1'b0;
  logic       close_now  = 1'b0;
  logic [2:0] busy_count = '0;
  logic [2:0] low_count  = '0;
  logic       holding;

  assign {cs_n, ras_n, cas_n, we_n} = close_now ? PRECHARGE : command;
  assign a       = {address[12:11], address[10] || close_now, address[9:0]};
  assign cke     = clock_enable || row_open || busy_count != 0;
  assign holding = !clock_enable && (row_open || busy_count != 0 || low_count != 3'(CKE_LOW_MIN));

  // A register of its own keeps the FIFO pop off the state decode. A mark
  // of lost steps is written like a step, from MARK instead of the FIFO.
  localparam logic [15:0] MARK = 16'hA5A0;

  logic writing;
  logic marking;

  assign code_take    = writing && !marking;
  assign write_active = state == WRITE_OPEN || writing;
  assign mark_last    = writing && marking && word_index == 4'd15;

  logic read_cycle;
  logic [2:0] read_beats;

  // cycles since the last ACTIVE, for tRAS when a read opening is given up at once
  logic [2:0] since_active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= INIT_WAIT;
      wait_count    <= WAIT_BITS'(INIT_CYCLES);
      refresh_index <= '0;
      refresh_timer <= '0;
      refresh_due   <= 1'b0;
      initialized   <= 1'b0;
      word_index    <= '0;
      column        <= '0;
      open_bank     <= '0;
      read_active   <= 1'b0;
      packet        <= '0;
      bursts_issued <= '0;
      read_cycle    <= 1'b0;
      read_beats    <= '0;
      since_active  <= '0;
      writing       <= 1'b0;
      marking       <= 1'b0;
      command       <= INHIBIT;
      clock_enable  <= 1'b0;
      ba            <= '0;
      address       <= '0;
      dqm           <= 2'b11;
      dq_out        <= '0;
    end else if (!holding) begin
      command      <= initialized ? NOP : INHIBIT;
      clock_enable <= 1'b1;
      if (since_active != 3'(T_RAS - 1)) since_active <= since_active + 1'b1;

      // refresh timer
      if (initialized) begin
        if (refresh_timer == TIMER_BITS'(REFRESH_INTERVAL - 1)) begin
          refresh_timer <= '0;
          refresh_due   <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer + 1'b1;
        end
      end

      // packet requests
      if (read_abort) begin
        read_active <= 1'b0;
      end else if (read_start) begin
        read_active   <= 1'b1;
        packet        <= read_packet;
        bursts_issued <= '0;
      end

      // read data slots, one per data cycle of each READ
      read_cycle <= 1'b0;
      if (read_abort) begin
        read_beats <= '0;
      end else if (read_beats != 0) begin
        read_beats <= read_beats - 1'b1;
        read_cycle <= 1'b1;
      end

      if (wait_count != 0) begin
        wait_count <= wait_count - 1'b1;
      end else begin
        unique case (state)

          // power-up
          INIT_WAIT: begin
            command     <= PRECHARGE;
            address[10] <= 1'b1;
            wait_count  <= WAIT_BITS'(T_RP - 1);
            state       <= INIT_REFRESH;
          end

          INIT_REFRESH: begin
            command       <= REFRESH;
            wait_count    <= WAIT_BITS'(T_RFC - 1);
            refresh_index <= refresh_index + 1'b1;
            if (refresh_index == 3'(INIT_REFRESHES - 1)) state <= INIT_MODE;
          end

          INIT_MODE: begin
            command     <= LOAD_MODE;
            ba          <= '0;
            address     <= MODE;
            dqm         <= 2'b00;
            wait_count  <= WAIT_BITS'(T_MRD - 1);
            initialized <= 1'b1;
            state       <= IDLE;
          end

          // choice of work, every bank closed
          IDLE: begin
            if (refresh_due) begin
              command     <= REFRESH;
              refresh_due <= 1'b0;
              wait_count  <= WAIT_BITS'(T_RFC - 1);
            end else if (write_request) begin
              command    <= ACTIVE;
              ba         <= write_step[6:5];
              address    <= write_step[19:7];
              open_bank  <= write_step[6:5];
              column     <= write_step[4:0];
              marking    <= write_mark;
              word_index <= '0;
              wait_count <= WAIT_BITS'(T_RCD - 2);
              state      <= WRITE_OPEN;
            end else if (read_more && read_room && !read_start && !read_abort) begin
              command    <= ACTIVE;
              ba         <= packet[1:0];
              address    <= packet[14:2];
              open_bank  <= packet[1:0];
              wait_count <= WAIT_BITS'(T_RCD - 1);
              since_active <= '0;
              state      <= READ_BURST;
            end
          end

          // step write, sixteen words in two chained bursts
          WRITE_OPEN: begin
            writing <= 1'b1;
            state   <= WRITE_DATA;
          end

          WRITE_DATA: begin
            if (word_index[2:0] == 3'd0) begin
              command <= WRITE;
              address <= {4'd0, column, word_index};
            end
            dq_out     <= marking ? MARK | 16'(word_index) : code_data;
            word_index <= word_index + 1'b1;
            if (word_index == 4'd15) begin
              writing    <= 1'b0;
              wait_count <= WAIT_BITS'(T_WR - 1);
              state      <= WRITE_CLOSE;
            end
          end

          WRITE_CLOSE: begin
            command     <= PRECHARGE;
            ba          <= open_bank;
            address[10] <= 1'b0;
            wait_count  <= WAIT_BITS'(T_RP - 1);
            state       <= IDLE;
          end

          // packet read, one burst per pass
          READ_BURST: begin
            if (read_more && read_room && !refresh_due && !write_request && !read_start && !read_abort) begin
              command       <= READ;
              address       <= {4'd0, bursts_issued[5:0], 3'd0};
              bursts_issued <= bursts_issued + 1'b1;
              read_beats    <= 3'd7;
              read_cycle    <= 1'b1;
              wait_count    <= WAIT_BITS'(7);
            end else if (since_active == 3'(T_RAS - 1)) begin
              command     <= PRECHARGE;
              ba          <= open_bank;
              address[10] <= 1'b0;
              // tRP and one more cycle, so a write after a read leaves the
              // data bus a whole idle cycle between the two drivers
              wait_count  <= WAIT_BITS'(T_RP);
              state       <= IDLE;
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  // data output enable, with the data register into the pin registers
  always_ff @(posedge clk or posedge rst) begin
    if (rst) dq_oe <= 1'b0;
    else     dq_oe <= writing;
  end

  // Row closing at a reset. The device keeps a row open while CKE is low,
  // and the power-up wait after a reset is longer than tRAS max, so these
  // registers are left out of the reset. They track the row at the pins, and
  // a reset that finds it open holds CKE high, sends PRECHARGE ALL and only
  // then lets CKE fall and the power-up sequence start. CLOSE_WAIT lets the
  // last write burst end and tWR pass before the PRECHARGE ALL.
  localparam int CLOSE_WAIT = 8;

  logic [1:0] reset_seen  = '0;
  logic       closing     = 1'b0;
  logic [3:0] close_count = '0;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[0], rst};
    if (close_now) begin
      close_now <= 1'b0;
      closing   <= 1'b0;
      row_open  <= 1'b0;
    end else if (closing) begin
      close_count <= close_count - 1'b1;
      close_now   <= close_count == 0;
    end else if (reset_seen[1] && row_open) begin
      closing     <= 1'b1;
      close_count <= 4'(CLOSE_WAIT);
    end else if (command == ACTIVE) begin
      row_open <= 1'b1;
    end else if (command == PRECHARGE) begin
      row_open <= 1'b0;
    end
  end

  // CKE at a reset. The hold counts from the command as it enters the pin
  // registers, so a command cut off by the reset's asynchronous assertion
  // holds nothing, and neither does one that the device ignores because CKE
  // was low on the edge before. The low count makes a reset of one or two
  // cycles still take CKE low long enough for the device and the models to
  // see it.
  logic cke_last = 1'b0;

  always_ff @(posedge clk) begin
    cke_last <= cke;
    if (cke_last && {cs_n, ras_n, cas_n, we_n} == PRECHARGE)
      busy_count <= 3'(T_RP - 1);
    else if (cke_last && {cs_n, ras_n, cas_n, we_n} == REFRESH)
      busy_count <= 3'(T_RFC - 1);
    else if (cke_last && {cs_n, ras_n, cas_n, we_n} == LOAD_MODE)
      busy_count <= 3'(T_MRD - 1);
    else if (busy_count != 0)
      busy_count <= busy_count - 1'b1;

    if (cke) low_count <= '0;
    else if (low_count != 3'(CKE_LOW_MIN)) low_count <= low_count + 1'b1;
  end

  // read data return
  logic [READ_LATENCY-1:0] read_pipe;
  logic                    half;
  logic [15:0]             first_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pipe     <= '0;
      half          <= 1'b0;
      first_word    <= '0;
      readout_write <= 1'b0;
      readout_data  <= '0;
    end else begin
      read_pipe     <= {read_pipe[READ_LATENCY-2:0], read_cycle};
      readout_write <= 1'b0;
      if (read_abort) begin
        read_pipe <= '0;
        half      <= 1'b0;
      end else if (read_pipe[READ_LATENCY-1]) begin
        half <= !half;
        if (!half) begin
          first_word <= dq_in;
        end else begin
          readout_write <= 1'b1;
          readout_data  <= {first_word, dq_in};
        end
      end
    end
  end

endmodule
