`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 300;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // functional inputs idle, scan enable high
  cdef_search dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .dbk_valid(1'b0),
    .dbk_ready(),
    .dbk_data(128'b0),
    .dbk_last(1'b0),
    .src_valid(1'b0),
    .src_ready(),
    .src_data(128'b0),
    .src_last(1'b0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .res_first(),
    .res_last(),
    .axil_awvalid(1'b0),
    .axil_awready(),
    .axil_awaddr(12'b0),
    .axil_awprot(3'b0),
    .axil_wvalid(1'b0),
    .axil_wready(),
    .axil_wdata(32'b0),
    .axil_wstrb(4'b0),
    .axil_bvalid(),
    .axil_bready(1'b0),
    .axil_bresp(),
    .axil_arvalid(1'b0),
    .axil_arready(),
    .axil_araddr(12'b0),
    .axil_arprot(3'b0),
    .axil_rvalid(),
    .axil_rready(1'b0),
    .axil_rdata(),
    .axil_rresp(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks in phase at the shift period
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  bit pattern [CHAINS][];
  logic observed [CHAINS][];
  logic [15:0] lfsr [CHAINS];

  initial begin
    int errors;

    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $fatal(1, "no expected length or inversion for chain %0d", k);
      end
      cycles = (length[k] > cycles) ? length[k] : cycles;
    end
    cycles += EXTRA_CYCLES;

    // one pseudo-random pattern a chain
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[cycles];
      observed[k] = new[cycles + 1];
      lfsr[k] = 16'hace1 ^ (16'h1111 * (k + 1));
      for (int i = 0; i < cycles; i++) begin
        pattern[k][i] = lfsr[k][0];
        lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
      end
    end

    // scan_in changes and scan_out is read at the falling edge, half a period from either rising edge
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][0];
    end
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][edge_count] = scan_out[k];
        scan_in[k] = (edge_count < cycles) ? pattern[k][edge_count] : 1'b0;
      end
    end

    // Every chain starts unknown, so scan_out stays X until the first bit has passed all of
    // its flops. That edge gives the length, and the first bit the inversion.
    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int measured;
      bit inverted;
      int wrong;

      measured = 0;
      for (int e = 1; e <= cycles && measured == 0; e++) begin
        if (!$isunknown(observed[k][e])) begin
          measured = e;
        end
      end
      if (measured == 0) begin
        $display("chain %0d: scan_out unknown for all %0d cycles, %0d expected", k, cycles, length[k]);
        errors++;
        continue;
      end
      inverted = observed[k][measured] ^ pattern[k][0];
      wrong = 0;
      for (int e = measured; e <= cycles; e++) begin
        wrong += (observed[k][e] !== (pattern[k][e - measured] ^ inverted));
      end
      $display("chain %0d: length %0d (%0d expected), %s (%s expected), %0d of %0d bits wrong", k, measured, length[k],
        inverted ? "inverting" : "non-inverting", invert[k] ? "inverting" : "non-inverting", wrong, cycles - measured + 1);
      if (measured != length[k] || inverted != invert[k] || wrong != 0) begin
        errors++;
      end
    end

    if (errors != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains wrong", errors, CHAINS);
    end
    $display("scan shift: %0d chains PASS", CHAINS);
    $finish;
  end

endmodule
