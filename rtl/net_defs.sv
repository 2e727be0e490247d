// Frame kinds and frame buffer addressing shared by the network stack
package net_defs;

  localparam logic [1:0] KIND_UDP  = 2'd0;
  localparam logic [1:0] KIND_ICMP = 2'd1;
  localparam logic [1:0] KIND_ARP  = 2'd2;

  // Every stored frame starts on a word of the frame buffer. Frames that
  // shared a word would let the writer change a word that the reader fetches
  // on the same edge, where the EBR gives no defined read data.
  function automatic logic [11:0] word_start(logic [11:0] address);
    return {address[11:2] + 10'(address[1:0] != 2'b00), 2'b00};
  endfunction

endpackage
