// Intra trial unit package
package intra_trial_pkg;

  // lane count, see the plan's lane array section
  localparam int LANES = 32;

  // command kinds
  localparam logic [2:0] KIND_DCT2  = 3'd0;
  localparam logic [2:0] KIND_IMTS  = 3'd1;
  localparam logic [2:0] KIND_ISP_H = 3'd2;
  localparam logic [2:0] KIND_ISP_V = 3'd3;
  localparam logic [2:0] KIND_LFNST = 3'd4;

  // rec_kind codes
  localparam logic [1:0] REC_FINAL = 2'd0;
  localparam logic [1:0] REC_ISP   = 2'd1;
  localparam logic [1:0] REC_ERROR = 2'd2;
  localparam logic [1:0] REC_NONE  = 2'd3;

  // lane array passes
  typedef enum logic [2:0] {
    PASS_F1 = 3'd0,
    PASS_F2 = 3'd1,
    PASS_F3 = 3'd2,
    PASS_I0 = 3'd3,
    PASS_I1 = 3'd4,
    PASS_I2 = 3'd5
  } pass_e;

  // one transform block: a trial, or one sub-partition of an ISP trial
  typedef struct packed {
    logic [3:0] seq;           // job number, wraps
    logic [3:0] tag;           // command tag
    logic       reject;
    logic       close;         // last job of the unit's closing trial
    logic [2:0] log2w;         // transform block width
    logic [2:0] log2h;
    logic [2:0] unit_log2w;
    logic [2:0] unit_log2h;
    logic       dst_h;         // horizontal kernel is DST-7
    logic       dst_v;         // vertical kernel is DST-7
    logic       lfnst;
    logic [1:0] lfnst_set;
    logic       lfnst_cand;
    logic [5:0] qp;
    logic       res_in_inv;    // residual words in u_inv_buf0 (ISP) instead of u_fwd_buf0
    logic [5:0] res_base;      // first residual word
    logic [5:0] coef_base;     // first coefficient word in u_inv_buf0
    logic [8:0] lvl_base;      // first level word, bit 8 selects u_lvl1
    logic       isp;
    logic       isp_vertical;
    logic [1:0] sp_index;      // sub-partition number
    logic       sp_first;      // first job of the trial
    logic       sp_last;       // last job of the trial
  } job_t;

  // unit level output request, recon to dep_quant
  typedef struct packed {
    logic [8:0] lvl_base;
    logic [2:0] unit_log2w;
    logic [2:0] unit_log2h;
    logic       isp;
    logic       isp_vertical;
    logic [3:0] tag;
    logic       none;          // no winner: one empty beat
  } emit_t;

endpackage
