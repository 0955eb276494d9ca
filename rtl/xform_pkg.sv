// Transform lane array types
package xform_pkg;
  import intra_trial_pkg::*;

  // coefficient modes of a lane
  localparam logic [2:0] MODE_FWD_DCT = 3'd0;
  localparam logic [2:0] MODE_FWD_DST = 3'd1;
  localparam logic [2:0] MODE_INV_EO  = 3'd2;
  localparam logic [2:0] MODE_INV_DCT = 3'd3;
  localparam logic [2:0] MODE_INV_DST = 3'd4;
  localparam logic [2:0] MODE_LFNST   = 3'd5;

  // feed selections
  localparam logic [3:0] SELECT_F1_W4  = 4'd0;
  localparam logic [3:0] SELECT_F1_W8  = 4'd1;
  localparam logic [3:0] SELECT_F1_W16 = 4'd2;
  localparam logic [3:0] SELECT_F1_W32 = 4'd3;
  localparam logic [3:0] SELECT_I2_W4  = 4'd4;
  localparam logic [3:0] SELECT_I1_H4  = 4'd5;
  localparam logic [3:0] SELECT_F2_H8  = 4'd6;
  localparam logic [3:0] SELECT_F2_H4  = 4'd7;
  localparam logic [3:0] SELECT_I1_EO  = 4'd8;
  localparam logic [3:0] SELECT_I1_DST = 4'd9;
  localparam logic [3:0] SELECT_I2_W8  = 4'd10;
  localparam logic [3:0] SELECT_I2_W16 = 4'd11;
  localparam logic [3:0] SELECT_I2_W32 = 4'd12;
  localparam logic [3:0] SELECT_F3     = 4'd13;

  // line register shift modes
  localparam logic [2:0] SHIFT_HOLD = 3'd0;
  localparam logic [2:0] SHIFT_LEFT = 3'd1;
  localparam logic [2:0] SHIFT_8    = 3'd2;
  localparam logic [2:0] SHIFT_16   = 3'd3;
  localparam logic [2:0] SHIFT_32   = 3'd4;

  // memories, as capture and source codes
  localparam logic [1:0] MEM_FB0 = 2'd0;
  localparam logic [1:0] MEM_IB0 = 2'd1;
  localparam logic [1:0] MEM_FB1 = 2'd2;
  localparam logic [1:0] MEM_IB1 = 2'd3;

  // how a round's results leave the array
  localparam logic [3:0] PATTERN_NONE     = 4'd0;
  localparam logic [3:0] PATTERN_DIRECT4  = 4'd1;
  localparam logic [3:0] PATTERN_DIRECT32 = 4'd2;
  localparam logic [3:0] PATTERN_HALF     = 4'd3;
  localparam logic [3:0] PATTERN_COLUMN   = 4'd4;
  localparam logic [3:0] PATTERN_PAIR     = 4'd5;
  localparam logic [3:0] PATTERN_LFNST    = 4'd6;
  localparam logic [3:0] PATTERN_STORE    = 4'd7;
  localparam logic [3:0] PATTERN_BEAT     = 4'd8;

  // post combine
  localparam logic [1:0] COMBINE_NONE      = 2'd0;
  localparam logic [1:0] COMBINE_BUTTERFLY = 2'd1;
  localparam logic [1:0] COMBINE_HALVES    = 2'd2;

  // one pass as the array keeps it
  typedef struct packed {
    pass_e      kind;
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic       dst_h;
    logic       dst_v;
    logic [1:0] lfnst_set;
    logic       lfnst_cand;
    logic       res_in_inv;
    logic [5:0] res_base;
    logic [5:0] coef_base;
    logic [3:0] seq;
  } pass_t;

  // what a round does with its results
  typedef struct packed {
    pass_e      kind;
    logic [3:0] seq;
    logic [3:0] pattern;
    logic [1:0] memory;
    logic [5:0] address_x;
    logic [5:0] address_y;
    logic       write_y;
    logic [3:0] groups;
    logic       pass_last;
    logic [1:0] combine;
    logic       interleave;
    logic [3:0] shift;
  } round_t;

  // one step of the schedule, from the read side to the lanes
  typedef struct packed {
    logic       valid;
    logic       main;
    logic       first;
    logic       last;
    logic [4:0] step;
    logic       unstaggered;
    logic       beat;
    logic [2:0] mode;
    logic [1:0] size;
    logic [4:0] base;
    logic       interleave;
    logic [1:0] column_map;
    logic       round_low;
    logic [3:0] shift;
    logic       tile_data;
    logic [3:0] select;
    logic       column_half;
    logic       row_high;
    logic [1:0] tile_row;
    logic       pre_add;
    logic [1:0] low_source;
    logic [1:0] high_source;
    logic       low_load;
    logic       low_shift;
    logic       high_load;
    logic       high_shift;
    logic [2:0] shift_mode;
    logic       sum_write;
    logic       sum_last;
    logic [5:0] sum_address;
    round_t     round;
  } step_t;

endpackage
