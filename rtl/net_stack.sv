// Gigabit MAC with the IPv4, ARP, ICMP and UDP layers of the board. Received
// bytes cross from RXC into clk_sys through a small FIFO, are checked and
// stored frame by frame in a 4 KB buffer, and are handed to the bridge or
// answered from there. Every transmitted frame is built on the fly in clk_sys.
module net_stack #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_4C_4E_54_00_01,
  parameter int          QUEUE_DEPTH = 32
) (
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  input  logic        clk_sys,
  input  logic        clk_sys90,
  input  logic        rst_net,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic [31:0] ip_address,

  output logic        rx_valid,
  output logic [7:0]  rx_data,
  output logic        rx_last,
  input  logic        rx_ready,
  output logic [47:0] rx_src_mac,
  output logic [31:0] rx_src_ip,
  output logic [15:0] rx_src_port,
  output logic [15:0] rx_length,

  input  logic        tx_valid,
  input  logic [7:0]  tx_data,
  input  logic        tx_last,
  output logic        tx_ready,
  input  logic [47:0] tx_dst_mac,
  input  logic [31:0] tx_dst_ip,
  input  logic [15:0] tx_dst_port,
  input  logic [15:0] tx_length,

  output logic [31:0] frames_received,
  output logic [31:0] frames_dropped,
  output logic [31:0] frames_bad,
  output logic [31:0] frames_sent
);

  // receive pins and crossing
  logic [9:0] rx_word;
  logic       rx_write;
  logic       rx_write_ready;
  logic [9:0] fifo_data;
  logic       fifo_valid;
  logic       fifo_read;

  rgmii_rx u_rgmii_rx (
    .clk_rx, .rst_rx, .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl),
    .fifo_data(rx_word), .fifo_write(rx_write), .fifo_ready(rx_write_ready)
  );

  async_fifo #(.WIDTH(10), .ADDR_BITS(4)) u_rx_fifo (
    .clk_write(clk_rx), .rst_write(rst_rx), .write(rx_write), .write_data(rx_word),
    .write_ready(rx_write_ready),
    .clk_read(clk_sys), .rst_read(rst_net), .read(fifo_read), .read_data(fifo_data),
    .read_valid(fifo_valid)
  );

  // Frame buffer, two EBR of 2,048 bytes, one for each half of the address
  // range, written a byte at a time through the byte enables and read a word
  // of four bytes at a time from both. The reader picks its byte from the EBR
  // output registers. It only reads committed frames, every frame starts on
  // a word, and the writer only writes past them, so a read never meets a
  // write of the same word.
  logic        buffer_write;
  logic [11:0] buffer_address;
  logic [7:0]  buffer_data;
  logic [8:0]  read_address;
  logic [63:0] read_data;
  logic [11:0] release_address;

  for (genvar half = 0; half < 2; half++) begin : g_buffer
    block_ram #(.INPUT_REGISTERS(1'b0)) u_ram (
      .clk(clk_sys), .write(buffer_write && buffer_address[11] == half[0]),
      .write_lanes(4'b0001 << buffer_address[1:0]), .write_address(buffer_address[10:2]),
      .write_data({4{buffer_data}}), .read_address, .read_data(read_data[32 * half +: 32])
    );
  end

  // receive side
  logic        queue_valid;
  logic [1:0]  queue_kind;
  logic [10:0] queue_length;
  logic [47:0] queue_mac;
  logic [31:0] queue_ip;
  logic [15:0] queue_port;
  logic        queue_pop;

  net_rx #(.MAC_ADDRESS(MAC_ADDRESS), .QUEUE_DEPTH(QUEUE_DEPTH)) u_rx (
    .clk(clk_sys), .rst(rst_net), .ip_address,
    .fifo_data, .fifo_valid, .fifo_read,
    .buffer_write, .buffer_address, .buffer_data, .release_address,
    .queue_valid, .queue_kind, .queue_length, .queue_mac, .queue_ip, .queue_port, .queue_pop,
    .frames_received, .frames_dropped, .frames_bad
  );

  // delivery to the bridge and the replies
  logic       reply_request;
  logic       reply_arp;
  logic       reply_accept;
  logic [7:0] reply_data;
  logic       reply_ready;
  logic       reply_done;

  net_deliver u_deliver (
    .clk(clk_sys), .rst(rst_net),
    .queue_valid, .queue_kind, .queue_length, .queue_mac, .queue_ip, .queue_port, .queue_pop,
    .read_address, .read_data, .release_address,
    .rx_valid, .rx_data, .rx_last, .rx_ready, .rx_src_mac, .rx_src_ip, .rx_src_port, .rx_length,
    .reply_request, .reply_arp, .reply_accept, .reply_data, .reply_ready, .reply_done
  );

  // transmit side
  logic       line_enable;
  logic [7:0] line_data;

  net_tx #(.MAC_ADDRESS(MAC_ADDRESS)) u_tx (
    .clk(clk_sys), .rst(rst_net), .ip_address,
    .tx_valid, .tx_data, .tx_last, .tx_ready, .tx_dst_mac, .tx_dst_ip, .tx_dst_port, .tx_length,
    .reply_request, .reply_arp, .reply_accept,
    .reply_mac(rx_src_mac), .reply_ip(rx_src_ip), .reply_checksum(rx_src_port),
    .reply_length(rx_length[10:0]), .reply_data, .reply_ready, .reply_done,
    .line_enable, .line_data, .frames_sent
  );

  rgmii_tx u_rgmii_tx (
    .clk_sys, .clk_sys90, .rst(rst_net), .line_enable, .line_data,
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd)
  );

endmodule
