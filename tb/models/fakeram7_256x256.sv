// Kit SRAM, 256 words of 256 bits, with a plain write in place of the kit model's OR
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        // An unknown enable or address may hit any word, so the whole array is lost
        for (int word = 0; word < 256; word++)
          mem[word] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      // Read data is only good in the cycle after a read
      rd_out <= 'x;
    end
  end

endmodule
