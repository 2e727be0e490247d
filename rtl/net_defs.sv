// Frame kinds shared by the network stack
package net_defs;

  localparam logic [1:0] KIND_UDP  = 2'd0;
  localparam logic [1:0] KIND_ICMP = 2'd1;
  localparam logic [1:0] KIND_ARP  = 2'd2;

endpackage
