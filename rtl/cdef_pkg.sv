package cdef_pkg;

  localparam int PIX_W = 10;
  localparam int ERR_W = 20;
  localparam int TOTAL_W = 32;
  localparam int LANE_STAGES = 8;

  // pass kinds, as carried by the window tag and the pass results
  localparam logic [1:0] PASS_LUMA = 2'd0;
  localparam logic [1:0] PASS_CHROMA = 2'd1;
  localparam logic [1:0] PASS_REFINE = 2'd2;

  // planes
  localparam logic [1:0] PLANE_Y = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  // one strength pair; sec is an index into {0, 1, 2, 4}
  typedef struct packed {
    logic [1:0] sec;
    logic [3:0] pri;
  } strength_t;

  typedef struct packed {
    logic [2:0] chroma_count;
    logic [3:0] luma_count;
    strength_t [3:0] chroma;
    strength_t [7:0] luma;
  } band_t;

  typedef struct packed {
    band_t [3:0] band;
    logic [7:0] qthr2;
    logic [7:0] qthr1;
    logic [7:0] qthr0;
    logic [9:0] var_threshold;
    logic [3:0] short_count;
    logic [2:0] refine_passes;
    logic [2:0] damping;
  } config_t;

  // deblocked descriptor beat, bit 127 first
  typedef struct packed {
    logic marker;
    logic [6:0] sb_row;
    logic [7:0] sb_col;
    logic [15:0] seq;
    logic [7:0] qindex;
    logic [2:0] reserved2;
    logic frame_start;
    logic edge_bottom;
    logic edge_top;
    logic edge_right;
    logic edge_left;
    logic reserved1;
    logic [6:0] valid_height;
    logic reserved0;
    logic [6:0] valid_width;
    logic [63:0] skip;
  } desc_t;

  // window tag, from the window reader to the accumulator
  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] cand;
    logic [1:0] plane;
    logic [5:0] y;
    logic [5:0] x0;
    logic last;
  } tag_t;

endpackage
