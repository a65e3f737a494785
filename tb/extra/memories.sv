// the kit's memory models merge a write into the old word, so these write it whole
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [127:0] wd_in,
  input clk,
  input ce_in
);

  logic [127:0] words [256];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  logic [63:0] words [256];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
