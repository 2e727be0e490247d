// Region decode of the clk_sol side of the register crossing
module sol_decode (
  input  lunette_pkg::reg_req_t req,
  input  logic [1:0]            region,
  output lunette_pkg::reg_rsp_t rsp,
  output lunette_pkg::reg_req_t tile0_req,
  input  lunette_pkg::reg_rsp_t tile0_rsp,
  output lunette_pkg::reg_req_t tile1_req,
  input  lunette_pkg::reg_rsp_t tile1_rsp,
  output lunette_pkg::reg_req_t output_req,
  input  lunette_pkg::reg_rsp_t output_rsp
);

  always_comb begin
    tile0_req        = req;
    tile1_req        = req;
    output_req       = req;
    tile0_req.valid  = req.valid && region == 2'd1;
    tile1_req.valid  = req.valid && region == 2'd2;
    output_req.valid = req.valid && region == 2'd3;

    rsp       = '0;
    rsp.ready = req.valid;
    rsp.error = 1'b1;
    unique case (region)
      2'd1:    rsp = tile0_rsp;
      2'd2:    rsp = tile1_rsp;
      2'd3:    rsp = output_rsp;
      default: ;
    endcase
  end

endmodule
