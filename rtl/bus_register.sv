// Register stage of the bridge's bus request and response, placed at the
// system registers. The request is held until its response, with its address
// decoded, and the response reaches the bridge through this stage's register
// and then the bridge's own. Error and read data are taken every cycle and
// are valid with ready. The bridge's valid therefore stays the old one for the two
// cycles after a response, so no request is taken in them.
module bus_register (
  input  logic                     clk,
  input  logic                     rst,
  input  lunette_pkg::bus_req_t    up_req,
  output lunette_pkg::bus_rsp_t    up_rsp,
  output lunette_pkg::bus_req_t    down_req,
  output lunette_pkg::bus_decode_t down_decode,
  input  lunette_pkg::bus_rsp_t    down_rsp
);

  logic [1:0] quiet;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      down_req    <= '0;
      down_decode <= '0;
      up_rsp      <= '0;
      quiet       <= '0;
    end else begin
      up_rsp.ready <= down_req.valid && down_rsp.ready;
      up_rsp.error <= down_rsp.error;
      up_rsp.rdata <= down_rsp.rdata;
      quiet        <= {1'b0, quiet[1]};
      if (down_req.valid) begin
        if (down_rsp.ready) begin
          down_req.valid <= 1'b0;
          quiet          <= 2'b11;
        end
      end else if (up_req.valid && quiet == 2'b00) begin
        down_req    <= up_req;
        down_decode <= lunette_pkg::decode_bus(up_req.addr, up_req.write);
      end
    end
  end

endmodule
