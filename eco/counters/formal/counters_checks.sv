module perf_counters_checks (
  input clk,
  input reg_clk,
  input rst_n_q,
  input reg_rst_n_q,
  input dbk_valid,
  input dbk_ready,
  input src_valid,
  input src_ready,
  input res_valid,
  input res_ready,
  input res_last,
  input cfg_enable,
  input perf_clear,
  input ar_fire,
  input [11:0] araddr,
  input [31:0] read_data,

  input [31:0] since_last,
  input interval_armed,
  input above_max,
  input [31:0] interval,
  input [31:0] interval_max,
  input [31:0] stall_count,
  input [31:0] dbk_wait,
  input [31:0] src_wait
);

  localparam logic [31:0] TOP = '1;
  localparam logic [63:0] LONG_TOP = '1;

  function automatic logic counted(input logic [31:0] old_value, input logic [31:0] new_value,
      input logic event_seen);
    if (old_value == TOP) begin
      return new_value == TOP;
    end
    if (event_seen) begin
      return new_value == old_value + 32'd1;
    end
    return new_value == old_value;
  endfunction

  function automatic logic [31:0] larger(input logic [31:0] first, input logic [31:0] second);
    return first > second ? first : second;
  endfunction

  function automatic logic [31:0] addressed(input logic [11:0] address, input logic [31:0] res_interval,
      input logic [31:0] res_int_max, input logic [31:0] res_stall, input logic [31:0] dbk_count,
      input logic [31:0] src_count);
    case ({address[11:2], 2'b00})
      12'h044: return res_interval;
      12'h048: return res_int_max;
      12'h04C: return res_stall;
      12'h050: return dbk_count;
      12'h054: return src_count;
      default: return '0;
    endcase
  endfunction

  // events that this edge samples
  logic core_reset;
  logic clear_edge;
  logic last_transfer;
  logic stall;
  logic dbk_idle;
  logic src_idle;

  logic started = 1'b0;
  logic settled = 1'b0;
  logic known = 1'b0;
  logic pulse_before;
  logic transfer_seen;
  logic [63:0] edges_since;
  logic [63:0] edges_next;
  logic [31:0] interval_read;

  assign core_reset = !rst_n_q;
  assign clear_edge = perf_clear && !pulse_before;
  assign last_transfer = res_valid && res_ready && res_last;
  assign stall = res_valid && !res_ready;
  assign dbk_idle = dbk_ready && !dbk_valid && cfg_enable;
  assign src_idle = src_ready && !src_valid && cfg_enable;

  // edges since the last res_last transfer, on a count that no run can fill
  assign edges_next = edges_since == LONG_TOP ? LONG_TOP : edges_since + 64'd1;
  assign interval_read = edges_next > {32'd0, TOP} ? TOP : edges_next[31:0];

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
    pulse_before <= perf_clear;
    if (core_reset || (started && clear_edge)) begin
      known <= 1'b1;
    end
    if (core_reset || clear_edge) begin
      transfer_seen <= 1'b0;
    end else if (last_transfer) begin
      transfer_seen <= 1'b1;
    end
    edges_since <= last_transfer ? 64'd0 : edges_next;
  end

  // counts after the edge before
  always_ff @(posedge clk) begin
    if (settled) begin
      if ($past(core_reset) || $past(clear_edge)) begin
        assert (stall_count == '0);
        assert (dbk_wait == '0);
        assert (src_wait == '0);
        assert (since_last == '0);
        assert (interval == '0);
        assert (interval_max == '0);
        assert (!interval_armed);
      end else begin
        assert (counted($past(stall_count), stall_count, $past(stall)));
        assert (counted($past(dbk_wait), dbk_wait, $past(dbk_idle)));
        assert (counted($past(src_wait), src_wait, $past(src_idle)));
        if ($past(last_transfer)) begin
          assert (since_last == 32'd1);
        end else begin
          assert (counted($past(since_last), since_last, 1'b1));
        end
        if ($past(known) && $past(last_transfer) && $past(interval_armed)) begin
          assert (interval == $past(since_last));
          assert (interval_max == larger($past(interval_max), interval));
        end
        if ($past(known) && $past(last_transfer) && $past(transfer_seen)) begin
          assert (interval == $past(interval_read));
          assert (interval_max == larger($past(interval_max), $past(interval_read)));
        end else if ($past(known) || !$past(last_transfer)) begin
          assert (interval == $past(interval));
          assert (interval_max == $past(interval_max));
        end
      end
    end
  end

  // state since the last core reset or clear
  always_ff @(posedge clk) begin
    if (known) begin
      assert (interval_max >= interval);
      assert (above_max == (since_last > interval_max));
      assert (!interval_armed || since_last != '0);
      assert (interval_armed || interval_max == '0);
      assert (interval_armed == transfer_seen);
      if (transfer_seen) begin
        assert (since_last == interval_read);
      end
    end
  end

  // read data, from the counts after the clk edge before
  logic reg_started = 1'b0;

  always_ff @(posedge reg_clk) begin
    reg_started <= 1'b1;
    if (reg_started) begin
      if (!$past(reg_rst_n_q)) begin
        assert (read_data == '0);
      end else if ($past(ar_fire)) begin
        assert (read_data == addressed($past(araddr), $past(interval), $past(interval_max), $past(stall_count),
          $past(dbk_wait), $past(src_wait)));
      end else begin
        assert (read_data == $past(read_data));
      end
    end
  end

  // reachable cases
  always_ff @(posedge clk) begin
    if (settled) begin
      cover ($past(stall_count) == TOP && $past(stall) && !$past(core_reset) && !$past(clear_edge));
      cover ($past(since_last) == TOP && !$past(last_transfer) && !$past(core_reset) && !$past(clear_edge));
      cover ($past(clear_edge) && $past(stall_count) != '0 && $past(dbk_wait) != '0);
      cover ($past(perf_clear) && $past(pulse_before) && $past(known) && stall_count == 32'd1);
      cover ($past(known) && $past(last_transfer) && $past(transfer_seen) && interval == 32'd3);
      cover ($past(known) && $past(last_transfer) && $past(transfer_seen) && interval < interval_max);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_started) begin
      cover ($past(reg_rst_n_q) && $past(ar_fire) && $past(araddr) == 12'h048 && read_data != '0);
      cover ($past(reg_rst_n_q) && $past(ar_fire) && $past(perf_clear) && read_data == '0
        && $past(araddr) == 12'h04C);
    end
  end

endmodule

bind perf_counters perf_counters_checks checks (.*);
