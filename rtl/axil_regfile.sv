module axil_regfile
  import cdef_pkg::*;
(
  input reg_clk,
  input reg_rst_n,
  input reg_rst_n_q,

  input axil_awvalid,
  output logic axil_awready,
  input [11:0] axil_awaddr,
  input axil_wvalid,
  output logic axil_wready,
  input [31:0] axil_wdata,
  input [3:0] axil_wstrb,
  output logic axil_bvalid,
  input axil_bready,
  output logic [1:0] axil_bresp,
  input axil_arvalid,
  output logic axil_arready,
  input [11:0] axil_araddr,
  output logic axil_rvalid,
  input axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,

  output config_t cfg_pending,
  output logic cfg_commit,
  output logic cfg_enable,
  input commit_done,

  input st_busy,
  input st_wait_commit,
  input [2:0] st_error,
  input [15:0] st_scored,
  input [15:0] st_dropped,
  output logic [2:0] err_clear
);

  localparam logic [31:0] ID_VALUE = 32'h43444546;

  logic aw_full;
  logic w_full;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  logic bresp_error;

  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;
  logic do_write;

  logic [31:0] write_old;
  logic [31:0] write_mask;
  logic [31:0] write_value;
  logic write_pending;
  logic write_refused;
  logic write_apply;

  assign aw_fire = axil_awvalid & axil_awready;
  assign w_fire = axil_wvalid & axil_wready;
  assign b_fire = axil_bvalid & axil_bready;
  assign ar_fire = axil_arvalid & axil_arready;
  assign r_fire = axil_rvalid & axil_rready;
  assign do_write = aw_full & w_full;

  // register map
  function automatic logic [31:0] pair_word(input strength_t [3:0] pairs);
    logic [31:0] word;
    word = '0;
    for (int k = 0; k < 4; k++) begin
      word[8*k +: 6] = pairs[k];
    end
    return word;
  endfunction

  function automatic logic [31:0] register_value(input logic [11:0] addr);
    logic [31:0] value;
    band_t band;
    value = '0;
    band = cfg_pending.band[addr[5:4]];
    if (addr[11:6] == 6'b000100) begin
      case (addr[3:2])
        2'd0: value = pair_word(band.luma[3:0]);
        2'd1: value = pair_word(band.luma[7:4]);
        2'd2: value = pair_word(band.chroma);
        default: value = {21'd0, band.chroma_count, 4'd0, band.luma_count};
      endcase
    end else if (addr[11:6] == 6'd0) begin
      case (addr[5:2])
        4'h0: value = ID_VALUE;
        4'h1: value = {30'd0, cfg_commit, cfg_enable};
        4'h2: value = {29'd0, cfg_commit, st_wait_commit, st_busy};
        4'h3: value = {29'd0, st_error};
        4'h4: value = {st_dropped, st_scored};
        4'h8: value = {29'd0, cfg_pending.damping};
        4'h9: value = {29'd0, cfg_pending.refine_passes};
        4'hA: value = {8'd0, cfg_pending.qthr2, cfg_pending.qthr1, cfg_pending.qthr0};
        4'hB: value = {12'd0, cfg_pending.short_count, 6'd0, cfg_pending.var_threshold};
        default: value = '0;
      endcase
    end
    return value;
  endfunction

  // clamping on write
  function automatic logic [3:0] clamp_count(input logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end
    if (value > 4'd8) begin
      return 4'd8;
    end
    return value;
  endfunction

  function automatic logic [2:0] clamp_chroma(input logic [2:0] value);
    if (value == 3'd0) begin
      return 3'd1;
    end
    if (value > 3'd4) begin
      return 3'd4;
    end
    return value;
  endfunction

  function automatic logic [2:0] clamp_damping(input logic [2:0] value);
    if (value < 3'd3) begin
      return 3'd3;
    end
    if (value > 3'd6) begin
      return 3'd6;
    end
    return value;
  endfunction

  function automatic logic [2:0] clamp_refine(input logic [2:0] value);
    if (value > 3'd4) begin
      return 3'd4;
    end
    return value;
  endfunction

  // write merge
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_mask[8*b +: 8] = {8{write_strb[b]}};
    end
    write_old = register_value(write_addr);
    write_value = (write_old & ~write_mask) | (write_data & write_mask);
    write_pending = (write_addr[11:6] == 6'b000100) || (write_addr[11:4] == 8'h02);
    write_refused = write_pending & cfg_commit;
    write_apply = do_write & ~write_refused;
  end

  // port handshakes
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
    end else if (!reg_rst_n_q) begin
      axil_awready <= 1'b1;
      axil_wready <= 1'b1;
      axil_bvalid <= 1'b0;
      axil_arready <= 1'b1;
      axil_rvalid <= 1'b0;
    end else begin
      if (aw_fire) begin
        axil_awready <= 1'b0;
      end else if (b_fire) begin
        axil_awready <= 1'b1;
      end
      if (w_fire) begin
        axil_wready <= 1'b0;
      end else if (b_fire) begin
        axil_wready <= 1'b1;
      end
      if (do_write) begin
        axil_bvalid <= 1'b1;
      end else if (b_fire) begin
        axil_bvalid <= 1'b0;
      end
      if (ar_fire) begin
        axil_arready <= 1'b0;
      end else if (r_fire) begin
        axil_arready <= 1'b1;
      end
      if (ar_fire) begin
        axil_rvalid <= 1'b1;
      end else if (r_fire) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  // write channel
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_q) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      bresp_error <= 1'b0;
    end else begin
      if (aw_fire) begin
        aw_full <= 1'b1;
      end else if (do_write) begin
        aw_full <= 1'b0;
      end
      if (w_fire) begin
        w_full <= 1'b1;
      end else if (do_write) begin
        w_full <= 1'b0;
      end
      if (do_write) begin
        bresp_error <= write_refused;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (aw_fire) begin
      write_addr <= axil_awaddr;
    end
    if (w_fire) begin
      write_data <= axil_wdata;
      write_strb <= axil_wstrb;
    end
  end

  assign axil_bresp = {bresp_error, 1'b0};
  assign axil_rresp = 2'b00;

  // read channel
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_q) begin
      axil_rdata <= '0;
    end else if (ar_fire) begin
      axil_rdata <= register_value(axil_araddr);
    end
  end

  // control register
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_q) begin
      cfg_enable <= 1'b0;
      cfg_commit <= 1'b0;
      err_clear <= '0;
    end else begin
      err_clear <= '0;
      if (write_apply && write_addr[11:2] == 10'h001) begin
        cfg_enable <= write_value[0];
      end
      if (commit_done) begin
        cfg_commit <= 1'b0;
      end else if (write_apply && write_addr[11:2] == 10'h001 && write_strb[0] && write_data[1]) begin
        cfg_commit <= 1'b1;
      end
      if (write_apply && write_addr[11:2] == 10'h003 && write_strb[0]) begin
        err_clear <= write_data[2:0];
      end
    end
  end

  // pending set
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n_q) begin
      cfg_pending <= '0;
      cfg_pending.damping <= 3'd3;
      cfg_pending.short_count <= 4'd1;
      for (int b = 0; b < 4; b++) begin
        cfg_pending.band[b].luma_count <= 4'd1;
        cfg_pending.band[b].chroma_count <= 3'd1;
      end
    end else if (write_apply) begin
      case (write_addr[11:2])
        10'h008: cfg_pending.damping <= clamp_damping(write_value[2:0]);
        10'h009: cfg_pending.refine_passes <= clamp_refine(write_value[2:0]);
        10'h00A: begin
          cfg_pending.qthr0 <= write_value[7:0];
          cfg_pending.qthr1 <= write_value[15:8];
          cfg_pending.qthr2 <= write_value[23:16];
        end
        10'h00B: begin
          cfg_pending.var_threshold <= write_value[9:0];
          cfg_pending.short_count <= clamp_count(write_value[19:16]);
        end
        default: begin
        end
      endcase
      if (write_addr[11:6] == 6'b000100) begin
        for (int k = 0; k < 4; k++) begin
          case (write_addr[3:2])
            2'd0: cfg_pending.band[write_addr[5:4]].luma[k] <= write_value[8*k +: 6];
            2'd1: cfg_pending.band[write_addr[5:4]].luma[k+4] <= write_value[8*k +: 6];
            2'd2: cfg_pending.band[write_addr[5:4]].chroma[k] <= write_value[8*k +: 6];
            default: begin
            end
          endcase
        end
        if (write_addr[3:2] == 2'd3) begin
          cfg_pending.band[write_addr[5:4]].luma_count <= clamp_count(write_value[3:0]);
          cfg_pending.band[write_addr[5:4]].chroma_count <= clamp_chroma(write_value[10:8]);
        end
      end
    end
  end

endmodule
