module pixel_writer
  import cdef_pkg::*;
(
  input clk,
  input rst_n,
  input rst_n_q,
  input dbk_valid,
  output logic dbk_ready,
  input [127:0] dbk_data,
  input dbk_last,
  input src_valid,
  output logic src_ready,
  input [127:0] src_data,
  input src_last,
  output logic wr_set,
  output logic [2:0] dbk_wr_en,
  output logic [7:0] dbk_wr_addr,
  output logic [127:0] dbk_wr_data,
  output logic [1:0] src_wr_en,
  output logic [7:0] src_wr_addr,
  output logic [127:0] src_wr_data,
  output logic [1:0] set_full,
  output desc_t set_desc [2],
  input [1:0] set_release,
  output logic dbk_count_err,
  output logic src_count_err,
  output logic realign_drop
);

  // state of one stream's part in the fill set
  typedef enum logic [1:0] {
    BOUNDARY = 2'd0,
    DROPPING = 2'd1,
    LOADING = 2'd2,
    COMPLETE = 2'd3
  } part_t;

  part_t dbk_state;
  part_t dbk_state_next;
  part_t src_state;
  part_t src_state_next;
  logic fill;
  logic fill_next;
  logic [1:0] full_next;
  logic [2:0] dbk_bank;
  logic [7:0] dbk_address;
  logic src_bank;
  logic [7:0] src_address;
  logic [15:0] src_sequence;
  logic [119:0] dbk_pixels;
  logic [119:0] src_pixels;
  logic dbk_take;
  logic dbk_start;
  logic dbk_write;
  logic dbk_final;
  logic dbk_error;
  logic src_take;
  logic src_start;
  logic src_write;
  logic src_final;
  logic src_error;
  logic pair_check;
  logic [15:0] sequence_difference;
  logic sequence_equal;
  logic dbk_behind;
  logic paired;

  // beat decode
  assign dbk_take = dbk_valid & dbk_ready;
  assign dbk_start = dbk_take & dbk_data[127] & !dbk_last;
  assign dbk_write = dbk_take & !dbk_data[127] & (dbk_state == LOADING);
  assign dbk_final = dbk_bank[2] & (dbk_address == 8'd207);
  assign src_take = src_valid & src_ready;
  assign src_start = src_take & src_data[127] & !src_last;
  assign src_write = src_take & !src_data[127] & (src_state == LOADING);
  assign src_final = src_bank & (src_address == 8'd255);

  // pairing by sequence number
  // the compare is registered, because both numbers stand still for hundreds of cycles before a part completes
  assign sequence_difference = set_desc[fill].seq - src_sequence;

  always_ff @(posedge clk) begin
    sequence_equal <= (sequence_difference == 16'd0);
    dbk_behind <= sequence_difference[15];
  end

  assign pair_check = (dbk_state == COMPLETE) & (src_state == COMPLETE);
  assign paired = pair_check & sequence_equal;

  // deblocked part
  always_comb begin
    dbk_state_next = dbk_state;
    dbk_error = 1'b0;
    if (dbk_take) begin
      if (dbk_data[127]) begin
        dbk_error = dbk_last | (dbk_state == LOADING);
        dbk_state_next = dbk_last ? DROPPING : LOADING;
      end else if (dbk_state == BOUNDARY) begin
        dbk_error = 1'b1;
        dbk_state_next = DROPPING;
      end else if (dbk_state == LOADING) begin
        if (dbk_last != dbk_final) begin
          dbk_error = 1'b1;
          dbk_state_next = DROPPING;
        end else if (dbk_final) begin
          dbk_state_next = COMPLETE;
        end
      end
    end else if (pair_check & (sequence_equal | dbk_behind)) begin
      dbk_state_next = BOUNDARY;
    end
  end

  // source part
  always_comb begin
    src_state_next = src_state;
    src_error = 1'b0;
    if (src_take) begin
      if (src_data[127]) begin
        src_error = src_last | (src_state == LOADING);
        src_state_next = src_last ? DROPPING : LOADING;
      end else if (src_state == BOUNDARY) begin
        src_error = 1'b1;
        src_state_next = DROPPING;
      end else if (src_state == LOADING) begin
        if (src_last != src_final) begin
          src_error = 1'b1;
          src_state_next = DROPPING;
        end else if (src_final) begin
          src_state_next = COMPLETE;
        end
      end
    end else if (pair_check & !dbk_behind) begin
      src_state_next = BOUNDARY;
    end
  end

  // set occupancy
  assign full_next = (set_full & ~set_release) | {paired & fill, paired & !fill};
  assign fill_next = fill ^ paired;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      dbk_state <= DROPPING;
      src_state <= DROPPING;
      fill <= 1'b0;
      set_full <= 2'b00;
    end else begin
      dbk_state <= dbk_state_next;
      src_state <= src_state_next;
      fill <= fill_next;
      set_full <= full_next;
    end
  end

  // port ready registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbk_ready <= 1'b0;
      src_ready <= 1'b0;
    end else begin
      dbk_ready <= (dbk_state_next != COMPLETE) & !full_next[fill_next];
      src_ready <= (src_state_next != COMPLETE) & !full_next[fill_next];
    end
  end

  // beat counters
  always_ff @(posedge clk) begin
    if (dbk_start) begin
      dbk_bank <= 3'b001;
      dbk_address <= 8'd0;
    end else if (dbk_write) begin
      dbk_bank <= {dbk_bank[1:0], dbk_bank[2]};
      dbk_address <= dbk_address + {7'd0, dbk_bank[2]};
    end
    if (src_start) begin
      src_bank <= 1'b0;
      src_address <= 8'd0;
    end else if (src_write) begin
      src_bank <= !src_bank;
      src_address <= src_address + {7'd0, src_bank};
    end
  end

  // descriptors
  always_ff @(posedge clk) begin
    if (dbk_start & !fill) begin
      set_desc[0] <= dbk_data;
    end
    if (dbk_start & fill) begin
      set_desc[1] <= dbk_data;
    end
    if (src_start) begin
      src_sequence <= src_data[111:96];
    end
  end

  // memory writes
  // a beat taken on the edge that first samples rst_n low is discarded here and in the status pulses, and the
  // rest of the state it touched is cleared on the next edge
  always_ff @(posedge clk) begin
    if (!rst_n_q | !rst_n) begin
      dbk_wr_en <= 3'b000;
      src_wr_en <= 2'b00;
    end else begin
      dbk_wr_en <= dbk_write ? dbk_bank : 3'b000;
      src_wr_en <= {src_write & src_bank, src_write & !src_bank};
    end
    wr_set <= fill;
    dbk_wr_addr <= dbk_address;
    src_wr_addr <= src_address;
    dbk_pixels <= dbk_data[119:0];
    src_pixels <= src_data[119:0];
  end

  assign dbk_wr_data = {8'd0, dbk_pixels};
  assign src_wr_data = {8'd0, src_pixels};

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      realign_drop <= 1'b0;
    end else begin
      realign_drop <= pair_check & !sequence_equal;
    end
    if (!rst_n_q | !rst_n) begin
      dbk_count_err <= 1'b0;
      src_count_err <= 1'b0;
    end else begin
      dbk_count_err <= dbk_error;
      src_count_err <= src_error;
    end
  end

endmodule
