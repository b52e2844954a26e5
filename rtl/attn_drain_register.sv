// Drain feedthrough register with insertion into the tile's own lane
module attn_drain_register (
  input  logic          clk,
  input  logic          rst,
  input  logic [2:0]    tile_id,
  input  logic          in_valid,
  input  logic [127:0]  in_data,
  input  logic          insert_valid,
  input  logic [15:0]   insert_word,
  output logic          out_valid,
  output logic [127:0]  out_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid || insert_valid;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic own;

    assign own = insert_valid && tile_id == lane;

    always_ff @(posedge clk) begin
      if (in_valid || insert_valid) begin
        out_data[16*lane +: 16] <= own ? insert_word : in_data[16*lane +: 16];
      end
    end
  end

endmodule
