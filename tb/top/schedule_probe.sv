// Schedule events of a tile for the bench, bound into every tile
module tile_schedule_probe
  import lunette_pkg::*;
#(
  parameter int TILE = 0
) (
  input logic             clk,
  input logic             rst,
  input logic [6:0]       tb_cycle,
  input logic             step_normal,
  input logic [5:0]       columns,
  input logic [4:0]       topology,
  input logic             first_valid,
  input logic             first_first,
  input logic             first_slot,
  input logic [LANES-1:0] result_valid,
  input logic [LANES-1:0] result_slot,
  input logic             lookup_valid,
  input logic [4:0]       lookup_column,
  input logic [ROWS-1:0]  row_select,
  input logic             export_write,
  input logic [31:0]      export_next,
  input logic             fetch_valid,
  input logic [1:0]       fetch_kind,
  input logic [2:0]       fetch_index,
  input logic [31:0]      exchange_value,
  input logic             overrun
);

  import "DPI-C" function void tb_tile_event(input int tile, input int kind, input int cycle, input int index,
                                             input int value);

  // kinds, each reported at the clk_sol edge that ends the cycle given
  localparam int FIRST_COLUMN = 0;
  localparam int SLOT2_RESULT = 1;
  localparam int SLOT2_READ   = 2;
  localparam int EXPORT       = 3;
  localparam int EXCHANGE     = 4;
  localparam int OVERRUN      = 5;

  always @(posedge clk) begin
    if (!rst) begin
      if (first_valid && first_first && !first_slot)
        tb_tile_event(TILE, FIRST_COLUMN, int'(tb_cycle), int'({topology, step_normal}), int'(columns));
      for (int l = 0; l < LANES; l++)
        if (result_valid[l] && result_slot[l]) tb_tile_event(TILE, SLOT2_RESULT, int'(tb_cycle), l, 0);
      if (lookup_valid && |row_select[ROWS-1:LANES])
        tb_tile_event(TILE, SLOT2_READ, int'(tb_cycle), int'(lookup_column), 0);
      if (export_write) tb_tile_event(TILE, EXPORT, int'(tb_cycle), 0, int'(export_next));
      if (fetch_valid && fetch_kind == 2'd1)
        tb_tile_event(TILE, EXCHANGE, int'(tb_cycle), int'(fetch_index), int'(exchange_value));
      if (overrun) tb_tile_event(TILE, OVERRUN, int'(tb_cycle), 0, 0);
    end
  end

endmodule

bind tile tile_schedule_probe #(.TILE(TILE)) u_schedule_probe (
  .clk, .rst, .tb_cycle, .step_normal, .columns, .topology,
  .first_valid    (col_valid[0]),
  .first_first    (col_first[0]),
  .first_slot     (col_slot[0]),
  .result_valid, .result_slot,
  .lookup_valid   (sequencer.lookup_valid),
  .lookup_column  (sequencer.lookup_column),
  .row_select,
  .export_write   (tb_cycle == 7'(EXPORT_CYCLE) && export_pending),
  .export_next    (service_value),
  .fetch_valid    (inputs.fetch_valid),
  .fetch_kind     (inputs.fetch_config[1:0]),
  .fetch_index    (inputs.fetch_index),
  .exchange_value,
  .overrun
);
