module window_reader
  import cdef_pkg::*;
#(
  parameter int LANES = 6
) (
  input clk,
  input rst_n_q,
  input cmd_start,
  input cmd_sweep,
  input [1:0] cmd_kind,
  input [2:0] cmd_cand,
  input [1:0] cmd_plane,
  input strength_t cmd_pair,
  input [2:0] cmd_damping,
  input cmd_set,
  input desc_t sb_desc,
  output logic cmd_idle,
  output logic [2:0] dbk_rd_ce,
  output logic [7:0] dbk_rd_addr [3],
  input [127:0] dbk_rd_data [3],
  output logic [1:0] src_rd_ce,
  output logic [7:0] src_rd_addr [2],
  input [127:0] src_rd_data [2],
  output logic rd_set,
  output logic ds_valid,
  output logic [79:0] ds_pixels,
  output logic [5:0] ds_block,
  output logic [2:0] ds_row,
  input [191:0] blk_dir,
  input [255:0] blk_var,
  output logic win_valid,
  output logic [5*(LANES+4)*10-1:0] win_pix,
  output logic [4:0] win_row_avail,
  output logic [LANES+3:0] win_col_avail,
  output logic [LANES*10-1:0] win_src,
  output logic [LANES*3-1:0] win_dir,
  output logic [LANES*4-1:0] win_var,
  output strength_t win_pair,
  output logic [2:0] win_damping,
  output logic win_chroma,
  output logic [LANES-1:0] win_lane_mask,
  output tag_t win_tag
);

  localparam int COLUMNS = LANES + 4;
  // the coarse shift moves by whole groups of four pixels, so up to three extra pixels ride along
  localparam int COARSE = COLUMNS + 3;
  localparam int SOURCE_COARSE = LANES + 3;

  // fields of the command in progress
  logic active;
  logic sweep;
  logic [1:0] plane;
  logic [1:0] kind;
  logic [2:0] cand;
  strength_t pair;
  logic [2:0] damping;
  logic read_set;

  // read position
  logic [6:0] row;
  logic [5:0] x0;
  logic column_group;
  logic [1:0] column_bank;
  logic [3:0] column_offset;
  logic [9:0] strip_word;
  logic [3:0] strip_offset;
  logic [9:0] source_word;
  logic [3:0] source_offset;

  logic chroma;
  logic [6:0] last_row;
  logic [6:0] strip_end;
  logic last_strip;
  logic second_last;
  logic third_last;
  logic at_last;
  logic take;
  logic early;
  logic pending;
  logic start;
  logic row_end;
  logic [3:0] step;
  logic [4:0] column_sum;
  logic column_carry;
  logic [4:0] strip_sum;
  logic strip_carry;
  logic [9:0] strip_word_next;
  logic [3:0] strip_offset_next;
  logic [3:0] row_word_step;
  logic [4:0] row_sum;
  logic row_carry;
  logic [7:0] plane_base;
  logic [7:0] row_base;
  logic [9:0] start_word;
  logic [3:0] start_offset;

  assign chroma = (plane != PLANE_Y);
  assign last_row = chroma ? 7'd35 : 7'd67;
  assign strip_end = {1'b0, x0} + 7'(LANES);
  assign last_strip = chroma ? (strip_end >= 7'd32) : (strip_end >= 7'd64);
  assign second_last = sweep ? (row == 7'd64) & (x0 == 6'd56) : last_strip & (row == last_row - 7'd1);
  assign third_last = sweep ? (row == 7'd63) & (x0 == 6'd56) : last_strip & (row == last_row - 7'd2);
  assign row_end = sweep ? (row[2:0] == 3'd1) : (row == last_row);

  // column steps of a strip or a block
  assign step = sweep ? 4'd8 : 4'(LANES);
  assign column_sum = {1'b0, column_offset} + {1'b0, step};
  assign column_carry = (column_sum >= 5'd12);
  assign strip_sum = {1'b0, strip_offset} + 5'(LANES);
  assign strip_carry = (strip_sum >= 5'd12);
  assign strip_offset_next = strip_carry ? 4'(strip_sum - 5'd12) : strip_sum[3:0];
  assign strip_word_next = strip_word + {9'd0, strip_carry};

  // source rows are 64 or 32 pixels apart
  assign row_word_step = chroma ? 4'd2 : 4'd5;
  assign row_sum = {1'b0, source_offset} + (chroma ? 5'd8 : 5'd4);
  assign row_carry = (row_sum >= 5'd12);

  // command hand-over
  // cmd_idle rises two cycles before the last read of a command reaches the memories. A start in the first of
  // these cycles is held for one cycle, so that starts taken straight from cmd_idle and starts registered from
  // it both follow the last read without a gap.
  logic pending_sweep;
  logic [1:0] pending_kind;
  logic [2:0] pending_cand;
  logic [1:0] pending_plane;
  strength_t pending_pair;
  logic [2:0] pending_damping;
  logic pending_set;
  logic next_sweep;
  logic [1:0] next_kind;
  logic [2:0] next_cand;
  logic [1:0] next_plane;
  strength_t next_pair;
  logic [2:0] next_damping;
  logic next_set;

  assign take = cmd_start & cmd_idle;
  assign early = take & active & !at_last;
  assign start = (take & !early) | pending;
  assign next_sweep = pending ? pending_sweep : cmd_sweep;
  assign next_kind = pending ? pending_kind : cmd_kind;
  assign next_cand = pending ? pending_cand : cmd_cand;
  assign next_plane = pending ? pending_plane : cmd_plane;
  assign next_pair = pending ? pending_pair : cmd_pair;
  assign next_damping = pending ? pending_damping : cmd_damping;
  assign next_set = pending ? pending_set : cmd_set;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      active <= 1'b0;
      at_last <= 1'b0;
      cmd_idle <= 1'b1;
      pending <= 1'b0;
    end else begin
      active <= start | (active & !at_last);
      at_last <= active & !start & second_last;
      cmd_idle <= !take & (cmd_idle | (active & !start & third_last));
      pending <= early;
    end
    if (early) begin
      pending_sweep <= cmd_sweep;
      pending_kind <= cmd_kind;
      pending_cand <= cmd_cand;
      pending_plane <= cmd_plane;
      pending_pair <= cmd_pair;
      pending_damping <= cmd_damping;
      pending_set <= cmd_set;
    end
  end

  // plane origins in the buffers
  always_comb begin
    case (next_sweep ? PLANE_Y : next_plane)
      PLANE_CB: begin
        start_word = 10'd341;
        start_offset = 4'd4;
      end
      PLANE_CR: begin
        start_word = 10'd426;
        start_offset = 4'd8;
      end
      default: begin
        start_word = 10'd0;
        start_offset = 4'd0;
      end
    endcase
    case (plane)
      PLANE_CB: plane_base = 8'd136;
      PLANE_CR: plane_base = 8'd172;
      default: plane_base = 8'd0;
    endcase
  end

  assign row_base = plane_base + (chroma ? {1'b0, row} : {row, 1'b0});

  // command and position
  // the position runs on while idle, and its reads are not enabled then
  always_ff @(posedge clk) begin
    if (start) begin
      sweep <= next_sweep;
      plane <= next_sweep ? PLANE_Y : next_plane;
      kind <= next_kind;
      cand <= next_cand;
      pair <= next_pair;
      damping <= next_damping;
      read_set <= next_set;
      row <= next_sweep ? 7'd2 : 7'd0;
      x0 <= 6'd0;
      column_group <= 1'b0;
      column_bank <= 2'd0;
      column_offset <= next_sweep ? 4'd2 : 4'd0;
      strip_word <= start_word;
      strip_offset <= start_offset;
      source_word <= start_word;
      source_offset <= start_offset;
    end else begin
      if (!row_end) begin
        row <= row + 7'd1;
      end else if (!sweep) begin
        row <= 7'd0;
      end else if (x0 == 6'd56) begin
        row <= row + 7'd1;
      end else begin
        row <= row - 7'd7;
      end
      if (row_end & sweep & (x0 == 6'd56)) begin
        x0 <= 6'd0;
        column_group <= 1'b0;
        column_bank <= 2'd0;
        column_offset <= 4'd2;
      end else if (row_end) begin
        x0 <= x0 + 6'(step);
        column_offset <= column_carry ? 4'(column_sum - 5'd12) : column_sum[3:0];
        if (column_carry) begin
          column_bank <= (column_bank == 2'd2) ? 2'd0 : column_bank + 2'd1;
          column_group <= column_group ^ (column_bank == 2'd2);
        end
      end
      if (row_end) begin
        strip_word <= strip_word_next;
        strip_offset <= strip_offset_next;
        source_word <= strip_word_next;
        source_offset <= strip_offset_next;
      end else if (row >= 7'd4) begin
        source_word <= source_word + {6'd0, row_word_step} + {9'd0, row_carry};
        source_offset <= row_carry ? 4'(row_sum - 5'd12) : row_sum[3:0];
      end
    end
  end

  // read issue
  logic issue_window;
  logic issue_sweep;
  logic issue_last;
  logic [1:0] issue_bank;
  logic [3:0] issue_offset;
  logic issue_parity;
  logic [3:0] issue_source_offset;
  logic [5:0] issue_y;
  logic [5:0] issue_x0;
  logic [1:0] issue_kind;
  logic [2:0] issue_cand;
  logic [1:0] issue_plane;
  strength_t issue_pair;
  logic [2:0] issue_damping;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      dbk_rd_ce <= 3'b000;
      src_rd_ce <= 2'b00;
      rd_set <= 1'b0;
      issue_window <= 1'b0;
      issue_sweep <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      dbk_rd_ce[0] <= active & (column_bank != 2'd1);
      dbk_rd_ce[1] <= active & (column_bank != 2'd2);
      dbk_rd_ce[2] <= active & (column_bank != 2'd0);
      src_rd_ce <= {2{active & !sweep & (row >= 7'd4)}};
      rd_set <= read_set;
      issue_window <= active & !sweep & (row >= 7'd4);
      issue_sweep <= active & sweep;
      issue_last <= at_last & !sweep;
    end
    dbk_rd_addr[0] <= row_base + {7'd0, column_group} + {7'd0, column_bank == 2'd2};
    dbk_rd_addr[1] <= row_base + {7'd0, column_group};
    dbk_rd_addr[2] <= row_base + {7'd0, column_group};
    src_rd_addr[0] <= source_word[8:1] + {7'd0, source_word[0]};
    src_rd_addr[1] <= source_word[8:1];
    issue_bank <= column_bank;
    issue_offset <= column_offset;
    issue_parity <= source_word[0];
    issue_source_offset <= source_offset;
    issue_y <= 6'(row - (sweep ? 7'd2 : 7'd4));
    issue_x0 <= x0;
    issue_kind <= kind;
    issue_cand <= cand;
    issue_plane <= plane;
    issue_pair <= pair;
    issue_damping <= damping;
  end

  // memory access cycle
  logic data_window;
  logic data_sweep;
  logic data_last;
  logic [1:0] data_bank;
  logic [3:0] data_offset;
  logic data_parity;
  logic [3:0] data_source_offset;
  logic [5:0] data_y;
  logic [5:0] data_x0;
  logic [1:0] data_kind;
  logic [2:0] data_cand;
  logic [1:0] data_plane;
  strength_t data_pair;
  logic [2:0] data_damping;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      data_window <= 1'b0;
      data_sweep <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_window <= issue_window;
      data_sweep <= issue_sweep;
      data_last <= issue_last;
    end
    data_bank <= issue_bank;
    data_offset <= issue_offset;
    data_parity <= issue_parity;
    data_source_offset <= issue_source_offset;
    data_y <= issue_y;
    data_x0 <= issue_x0;
    data_kind <= issue_kind;
    data_cand <= issue_cand;
    data_plane <= issue_plane;
    data_pair <= issue_pair;
    data_damping <= issue_damping;
  end

  // bank select and coarse shift
  logic [239:0] dbk_words;
  logic [239:0] src_words;
  logic [COARSE*10-1:0] dbk_coarse;
  logic [SOURCE_COARSE*10-1:0] src_coarse;

  always_comb begin
    case (data_bank)
      2'd1: dbk_words = {dbk_rd_data[2][119:0], dbk_rd_data[1][119:0]};
      2'd2: dbk_words = {dbk_rd_data[0][119:0], dbk_rd_data[2][119:0]};
      default: dbk_words = {dbk_rd_data[1][119:0], dbk_rd_data[0][119:0]};
    endcase
    if (data_parity) begin
      src_words = {src_rd_data[0][119:0], src_rd_data[1][119:0]};
    end else begin
      src_words = {src_rd_data[1][119:0], src_rd_data[0][119:0]};
    end
    case (data_offset[3:2])
      2'd1: dbk_coarse = dbk_words[40 +: COARSE*10];
      2'd2: dbk_coarse = dbk_words[80 +: COARSE*10];
      default: dbk_coarse = dbk_words[0 +: COARSE*10];
    endcase
    case (data_source_offset[3:2])
      2'd1: src_coarse = src_words[40 +: SOURCE_COARSE*10];
      2'd2: src_coarse = src_words[80 +: SOURCE_COARSE*10];
      default: src_coarse = src_words[0 +: SOURCE_COARSE*10];
    endcase
  end

  // the coarse result is registered, so that the long wires from the memory columns and the fine shift fall in
  // different cycles
  logic coarse_window;
  logic coarse_sweep;
  logic coarse_last;
  logic [COARSE*10-1:0] coarse_pixels;
  logic [SOURCE_COARSE*10-1:0] coarse_source;
  logic [1:0] coarse_shift;
  logic [1:0] coarse_source_shift;
  logic [5:0] coarse_y;
  logic [5:0] coarse_x0;
  logic [1:0] coarse_kind;
  logic [2:0] coarse_cand;
  logic [1:0] coarse_plane;
  logic coarse_chroma;
  strength_t coarse_pair;
  logic [2:0] coarse_damping;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      coarse_window <= 1'b0;
      coarse_sweep <= 1'b0;
      coarse_last <= 1'b0;
    end else begin
      coarse_window <= data_window;
      coarse_sweep <= data_sweep;
      coarse_last <= data_last;
    end
    coarse_pixels <= dbk_coarse;
    coarse_source <= src_coarse;
    coarse_shift <= data_offset[1:0];
    coarse_source_shift <= data_source_offset[1:0];
    coarse_y <= data_y;
    coarse_x0 <= data_x0;
    coarse_kind <= data_kind;
    coarse_cand <= data_cand;
    coarse_plane <= data_plane;
    coarse_chroma <= (data_plane != PLANE_Y);
    coarse_pair <= data_pair;
    coarse_damping <= data_damping;
  end

  // fine shift
  logic [COLUMNS*10-1:0] new_row;
  logic [LANES*10-1:0] new_source;

  always_comb begin
    case (coarse_shift)
      2'd1: new_row = coarse_pixels[10 +: COLUMNS*10];
      2'd2: new_row = coarse_pixels[20 +: COLUMNS*10];
      2'd3: new_row = coarse_pixels[30 +: COLUMNS*10];
      default: new_row = coarse_pixels[0 +: COLUMNS*10];
    endcase
    case (coarse_source_shift)
      2'd1: new_source = coarse_source[10 +: LANES*10];
      2'd2: new_source = coarse_source[20 +: LANES*10];
      2'd3: new_source = coarse_source[30 +: LANES*10];
      default: new_source = coarse_source[0 +: LANES*10];
    endcase
  end

  // plane geometry of the window
  logic [6:0] valid_width;
  logic [6:0] valid_height;
  logic [2:0] block_row;
  logic [7:0] skip_row;
  logic [23:0] dir_row;
  logic [31:0] var_row;
  logic row_scored;
  logic [4:0] row_avail;
  logic [COLUMNS-1:0] column_avail;
  logic [LANES-1:0] lane_mask;
  logic [LANES*3-1:0] lane_dir;
  logic [LANES*4-1:0] lane_var;

  assign valid_width = coarse_chroma ? {1'b0, sb_desc.valid_width[6:1]} : sb_desc.valid_width;
  assign valid_height = coarse_chroma ? {1'b0, sb_desc.valid_height[6:1]} : sb_desc.valid_height;
  assign block_row = coarse_chroma ? coarse_y[4:2] : coarse_y[5:3];
  assign skip_row = sb_desc.skip[8*block_row +: 8];
  assign dir_row = blk_dir[24*block_row +: 24];
  assign var_row = blk_var[32*block_row +: 32];
  assign row_scored = ({1'b0, block_row} < sb_desc.valid_height[6:3]);

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      logic [7:0] plane_row;
      plane_row = {2'd0, coarse_y} + 8'(r) - 8'd2;
      row_avail[r] = !((sb_desc.edge_top & plane_row[7])
                       | (sb_desc.edge_bottom & !plane_row[7] & (plane_row[6:0] >= valid_height)));
    end
    for (int c = 0; c < COLUMNS; c++) begin
      logic [7:0] plane_column;
      plane_column = {2'd0, coarse_x0} + 8'(c) - 8'd2;
      column_avail[c] = !((sb_desc.edge_left & plane_column[7])
                          | (sb_desc.edge_right & !plane_column[7] & (plane_column[6:0] >= valid_width)));
    end
    for (int i = 0; i < LANES; i++) begin
      logic [6:0] lane_column;
      logic [2:0] block_column;
      logic in_plane;
      lane_column = {1'b0, coarse_x0} + 7'(i);
      block_column = coarse_chroma ? lane_column[4:2] : lane_column[5:3];
      in_plane = coarse_chroma ? (lane_column < 7'd32) : (lane_column < 7'd64);
      lane_mask[i] = in_plane & row_scored & ({1'b0, block_column} < sb_desc.valid_width[6:3])
                     & !skip_row[block_column];
      lane_dir[3*i +: 3] = dir_row[3*block_column +: 3];
      lane_var[4*i +: 4] = var_row[4*block_column +: 4];
    end
  end

  // window registers
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      win_valid <= 1'b0;
      ds_valid <= 1'b0;
    end else begin
      win_valid <= coarse_window;
      ds_valid <= coarse_sweep;
    end
    win_pix <= {new_row, win_pix[5*COLUMNS*10-1:COLUMNS*10]};
    win_src <= new_source;
    win_row_avail <= row_avail;
    win_col_avail <= column_avail;
    win_lane_mask <= lane_mask;
    win_dir <= lane_dir;
    win_var <= lane_var;
    win_pair <= coarse_pair;
    win_damping <= coarse_damping;
    win_chroma <= coarse_chroma;
    win_tag.kind <= coarse_kind;
    win_tag.cand <= coarse_cand;
    win_tag.plane <= coarse_plane;
    win_tag.y <= coarse_y;
    win_tag.x0 <= coarse_x0;
    win_tag.last <= coarse_last;
    ds_block <= {coarse_y[5:3], coarse_x0[5:3]};
    ds_row <= coarse_y[2:0];
  end

  assign ds_pixels = win_pix[4*COLUMNS*10 +: 80];

endmodule
