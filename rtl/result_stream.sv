module result_stream (
  input clk,
  input rst_n,
  input rst_n_q,

  input sum_valid,
  output logic sum_ready,
  input [63:0] sum_header,
  input [63:0] sum_final,
  input [8*32-1:0] sum_luma_total,
  input [8*6-1:0] sum_luma_pair,
  input [4*32-1:0] sum_chroma_total,
  input [4*6-1:0] sum_chroma_pair,
  input [4*32-1:0] sum_refine_total,
  input [4*6-1:0] sum_refine_pair,

  output logic err_rd_ce,
  output logic [7:0] err_rd_addr,
  input [63:0] err_rd_data,

  output logic res_valid,
  input res_ready,
  output logic [63:0] res_data,
  output logic res_first,
  output logic res_last
);

  typedef enum logic [2:0] {
    B_HEADER,
    B_LUMA,
    B_BLOCKS,
    B_CHROMA,
    B_REFINE,
    B_FINAL
  } beat_t;

  // latched summary
  logic [63:0] header;
  logic [63:0] final_beat;
  logic [7:0][31:0] luma_total;
  logic [7:0][5:0] luma_pair;
  logic [3:0][31:0] chroma_total;
  logic [3:0][5:0] chroma_pair;
  logic [3:0][31:0] refine_total;
  logic [3:0][5:0] refine_pair;

  logic [3:0] luma_count;
  logic [2:0] chroma_count;
  logic [2:0] refine_count;

  assign luma_count = header[35:32];
  assign chroma_count = header[38:36];
  assign refine_count = header[41:39];

  always_ff @(posedge clk) begin
    if (sum_valid && sum_ready) begin
      header <= sum_header;
      final_beat <= sum_final;
      luma_total <= sum_luma_total;
      luma_pair <= sum_luma_pair;
      chroma_total <= sum_chroma_total;
      chroma_pair <= sum_chroma_pair;
      refine_total <= sum_refine_total;
      refine_pair <= sum_refine_pair;
    end
  end

  // beat sequence
  beat_t beat;
  logic [2:0] index;
  logic [4:0] block;
  logic issue;
  logic [1:0] stored;
  logic skid_valid;
  logic issue_valid;

  assign stored = {1'b0, res_valid} + {1'b0, skid_valid};
  assign issue = ~sum_ready && stored + {1'b0, issue_valid} <= 2'd1;
  assign err_rd_ce = issue && beat == B_BLOCKS;
  assign err_rd_addr = {index, block};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      sum_ready <= 1'b1;
      beat <= B_HEADER;
      index <= '0;
      block <= '0;
    end else if (sum_valid && sum_ready) begin
      sum_ready <= 1'b0;
      beat <= B_HEADER;
      index <= '0;
      block <= '0;
    end else if (issue) begin
      case (beat)
        B_HEADER: begin
          beat <= B_LUMA;
        end
        B_LUMA: begin
          beat <= B_BLOCKS;
        end
        B_BLOCKS: begin
          block <= block + 5'd1;
          if (block == 5'd31) begin
            if ({1'b0, index} + 4'd1 == luma_count) begin
              index <= '0;
              beat <= B_CHROMA;
            end else begin
              index <= index + 3'd1;
              beat <= B_LUMA;
            end
          end
        end
        B_CHROMA: begin
          if (index + 3'd1 == chroma_count) begin
            index <= '0;
            beat <= refine_count == 3'd0 ? B_FINAL : B_REFINE;
          end else begin
            index <= index + 3'd1;
          end
        end
        B_REFINE: begin
          if (index + 3'd1 == refine_count) begin
            index <= '0;
            beat <= B_FINAL;
          end else begin
            index <= index + 3'd1;
          end
        end
        default: begin
          sum_ready <= 1'b1;
        end
      endcase
    end
  end

  // beat contents
  logic [63:0] issue_data;
  logic [63:0] beat_data;
  logic issue_memory;
  logic issue_first;
  logic issue_last;

  always_comb begin
    case (beat)
      B_HEADER: issue_data = header;
      B_LUMA: issue_data = {4'd1, 17'd0, index, 2'd0, luma_pair[index], luma_total[index]};
      B_CHROMA: issue_data = {4'd2, 17'd0, index, 2'd0, chroma_pair[index[1:0]], chroma_total[index[1:0]]};
      B_REFINE: issue_data = {4'd3, 17'd0, index, 2'd0, refine_pair[index[1:0]], refine_total[index[1:0]]};
      default: issue_data = final_beat;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
    if (issue) begin
      beat_data <= issue_data;
      issue_memory <= beat == B_BLOCKS;
      issue_first <= beat == B_HEADER;
      issue_last <= beat == B_FINAL;
    end
  end

  // output register and skid
  logic [63:0] incoming;
  logic [63:0] skid_data;
  logic skid_first;
  logic skid_last;
  logic pop;

  assign incoming = issue_memory ? err_rd_data : beat_data;
  assign pop = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (!res_valid || pop) begin
      res_valid <= skid_valid | issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      skid_valid <= 1'b0;
      res_data <= '0;
      res_first <= 1'b0;
      res_last <= 1'b0;
    end else if (!res_valid || pop) begin
      if (skid_valid) begin
        res_data <= skid_data;
        res_first <= skid_first;
        res_last <= skid_last;
        skid_valid <= issue_valid;
      end else if (issue_valid) begin
        res_data <= incoming;
        res_first <= issue_first;
        res_last <= issue_last;
      end
    end else if (issue_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && (skid_valid || (res_valid && !pop))) begin
      skid_data <= incoming;
      skid_first <= issue_first;
      skid_last <= issue_last;
    end
  end

endmodule
