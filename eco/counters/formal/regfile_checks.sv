module regfile_clear_checks (
  input reg_clk,
  input reg_rst_n_q,
  input perf_clear,
  input ar_fire,
  input [11:0] axil_araddr,
  input [31:0] axil_rdata
);

  logic reset_seen = 1'b0;
  logic counter_read;

  assign counter_read = axil_araddr >= 12'h040 && axil_araddr <= 12'h057;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_q) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen) begin
      assert (!($past(perf_clear) && perf_clear));
      if ($past(reg_rst_n_q) && $past(ar_fire) && $past(counter_read)) begin
        assert (axil_rdata == '0);
      end
      cover ($past(perf_clear) && !perf_clear);
    end
  end

endmodule

bind axil_regfile regfile_clear_checks clear_checks (.*);
