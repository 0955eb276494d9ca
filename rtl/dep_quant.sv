// Dependent quantizer
module dep_quant
  import intra_trial_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          q_valid,
  output logic          q_ready,
  input  job_t          q_job,
  output logic          q_done,
  output logic [3:0]    q_done_seq,
  output logic [19:0]   q_done_rate,

  input  logic [15:0]   lambda_t,
  input  logic [95:0]   rate_sig,
  input  logic [47:0]   rate_gt1,

  output logic          ib0_req,
  output logic          ib0_we,
  output logic [5:0]    ib0_addr,
  output logic [255:0]  ib0_wdata,
  input  logic          ib0_gnt,
  input  logic [255:0]  ib0_rdata,

  output logic          lvl0_ce,
  output logic          lvl0_we,
  output logic [7:0]    lvl0_addr,
  output logic [63:0]   lvl0_wdata,
  input  logic [63:0]   lvl0_rdata,
  output logic          lvl1_ce,
  output logic          lvl1_we,
  output logic [7:0]    lvl1_addr,
  output logic [63:0]   lvl1_wdata,
  input  logic [63:0]   lvl1_rdata,

  input  logic          emit_valid,
  output logic          emit_ready,
  input  emit_t         emit,
  output logic          emit_done,

  output logic          lvl_valid,
  output logic [63:0]   lvl_data,
  output logic [9:0]    lvl_pos,
  output logic          lvl_last,
  output logic          lvl_none,
  output logic [3:0]    lvl_tag,
  input  logic          lvl_credit,

  output logic [5:0]    credits,
  output logic          credit_error,
  input  logic          credit_error_clear,
  output logic          busy
);

  // step scale QS and level scale LS by rectangular row and q mod 6
  function automatic logic [14:0] step_scale_of(input logic row, input logic [2:0] remainder);
    case ({row, remainder})
      4'b0_000: return 15'd26214;
      4'b0_001: return 15'd23302;
      4'b0_010: return 15'd20560;
      4'b0_011: return 15'd18396;
      4'b0_100: return 15'd16384;
      4'b0_101: return 15'd14564;
      4'b1_000: return 15'd18396;
      4'b1_001: return 15'd16384;
      4'b1_010: return 15'd14564;
      4'b1_011: return 15'd13107;
      4'b1_100: return 15'd11651;
      default:  return 15'd10280;
    endcase
  endfunction

  function automatic logic [6:0] level_scale_of(input logic row, input logic [2:0] remainder);
    case ({row, remainder})
      4'b0_000: return 7'd40;
      4'b0_001: return 7'd45;
      4'b0_010: return 7'd51;
      4'b0_011: return 7'd57;
      4'b0_100: return 7'd64;
      4'b0_101: return 7'd72;
      4'b1_000: return 7'd57;
      4'b1_001: return 7'd64;
      4'b1_010: return 7'd72;
      4'b1_011: return 7'd80;
      4'b1_100: return 7'd90;
      default:  return 7'd102;
    endcase
  endfunction

  // job
  logic        job_active;
  logic [3:0]  job_seq;
  logic [1:0]  job_log2w;
  logic [1:0]  job_log2h;
  logic [5:0]  coef_base;
  logic [8:0]  lvl_base;
  logic [14:0] step_scale;
  logic [6:0]  level_scale;
  logic [3:0]  step_shift;
  logic        accept;
  logic        scale_ready;
  logic        job_eight;
  logic [6:0]  step_index;
  logic [3:0]  step_div;
  logic [2:0]  step_mod;
  logic [3:0]  size_sum;
  logic        rectangular;
  logic [3:0]  shift_base;
  logic [6:0]  group_count;

  // step index q = qp + 13 of the dependent quantizer, q div 6 as q * 43 >> 8 (exact below 128)
  assign step_index = 7'(q_job.qp) + 7'd13;
  assign step_div   = 4'((13'(step_index) * 13'd43) >> 8);
  assign step_mod   = 3'(step_index - 7'(step_div) * 7'd6);

  // e = q div 6 + 10 - bdShift, with bdShift = 6 + r + (log2 W + log2 H) / 2;
  // shift_base is -1 for 16x32 and up and wraps, but the sum is always 1 to 14
  assign size_sum    = 4'(q_job.log2w) + 4'(q_job.log2h);
  assign rectangular = size_sum[0];
  assign shift_base  = 4'd4 - 4'(rectangular) - 4'(size_sum[3:1]);

  assign q_ready = !job_active && scale_ready;
  assign accept  = q_valid && q_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      job_seq     <= q_job.seq;
      job_log2w   <= 2'(q_job.log2w - 3'd2);
      job_log2h   <= 2'(q_job.log2h - 3'd2);
      coef_base   <= q_job.coef_base;
      lvl_base    <= q_job.lvl_base;
      step_scale  <= step_scale_of(rectangular, step_mod);
      level_scale <= level_scale_of(rectangular, step_mod);
      step_shift  <= step_div + shift_base;
      job_eight   <= q_job.lfnst && q_job.log2w == q_job.log2h && q_job.log2w <= 3'd3;
    end
  end

  assign group_count = 7'd1 << (3'(job_log2w) + 3'(job_log2h));

  // LFNST: every group but the top-left one is written as zeros first
  logic       zero_start;
  logic       zero_active;
  logic [5:0] zero_tile;
  logic       zero_tiles_issued;
  logic [7:0] zero_word;
  logic       zero_words_done;
  logic       zero_word_write;

  assign zero_word_write = zero_active && !zero_words_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_start <= 1'b0;
    end else begin
      zero_start <= accept && q_job.lfnst && (q_job.log2w != 3'd2 || q_job.log2h != 3'd2);
    end
  end

  // ib0 requests: tile write from hold, LFNST zero tile, tile read
  localparam logic [1:0] REQUEST_READ = 2'd0;
  localparam logic [1:0] REQUEST_HOLD = 2'd1;
  localparam logic [1:0] REQUEST_ZERO = 2'd2;

  logic [1:0]   request_kind;
  logic         request_entry;
  logic         request_free;
  logic         hold_full;
  logic [5:0]   hold_group;
  logic         hold_next;
  logic         zero_next;
  logic         read_next;
  logic         fetch_last;
  logic [5:0]   fetch_raster;
  logic         fetch_finished;
  logic [1:0]   entry_full;
  logic [1:0]   entry_wait;
  logic         fill_pointer;
  logic         extract_pointer;
  logic         capture_valid;
  logic         capture_entry;

  assign request_free = !ib0_req || ib0_gnt;
  assign hold_next = hold_full && !(ib0_req && request_kind == REQUEST_HOLD);
  assign zero_next = zero_active && !zero_tiles_issued;
  assign read_next = job_active && !fetch_finished && !entry_full[fill_pointer] && !entry_wait[fill_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ib0_req <= 1'b0;
    end else if (request_free) begin
      ib0_req <= hold_next || zero_next || read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      if (hold_next) begin
        ib0_we        <= 1'b1;
        ib0_addr      <= coef_base + hold_group;
        request_kind  <= REQUEST_HOLD;
      end else if (zero_next) begin
        ib0_we        <= 1'b1;
        ib0_addr      <= coef_base + zero_tile;
        request_kind  <= REQUEST_ZERO;
      end else begin
        ib0_we        <= 1'b0;
        ib0_addr      <= coef_base + fetch_raster;
        request_kind  <= REQUEST_READ;
        request_entry <= fill_pointer;
      end
    end
  end

  logic issue_read;
  logic issue_zero;

  assign issue_read = request_free && !hold_next && !zero_next && read_next;
  assign issue_zero = request_free && !hold_next && zero_next;

  // fetch order
  dq_group_scan u_fetch_scan (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (accept),
    .load_log2w (2'(q_job.log2w - 3'd2)),
    .load_log2h (2'(q_job.log2h - 3'd2)),
    .load_single(q_job.lfnst),
    .advance    (issue_read),
    .last       (fetch_last),
    .raster     (fetch_raster)
  );

  // tile entries, read data captured in the cycle after the grant
  logic [255:0] entry0;
  logic [255:0] entry1;
  logic         entry0_clk;
  logic         entry1_clk;
  logic         extract_start;
  logic         extract_done;
  logic         start_ready;

  clock_gate u_entry0_gate (
    .clk    (clk),
    .en     (capture_valid && !capture_entry),
    .scan_en(scan_en),
    .gclk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk    (clk),
    .en     (capture_valid && capture_entry),
    .scan_en(scan_en),
    .gclk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= ib0_rdata;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= ib0_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid   <= 1'b0;
      capture_entry   <= 1'b0;
      entry_full      <= '0;
      entry_wait      <= '0;
      fill_pointer    <= 1'b0;
      extract_pointer <= 1'b0;
      fetch_finished  <= 1'b0;
    end else begin
      capture_valid <= ib0_req && ib0_gnt && request_kind == REQUEST_READ;
      capture_entry <= request_entry;
      if (accept) begin
        fetch_finished <= 1'b0;
      end else if (issue_read && fetch_last) begin
        fetch_finished <= 1'b1;
      end
      if (issue_read) begin
        fill_pointer <= !fill_pointer;
      end
      if (extract_done) begin
        extract_pointer <= !extract_pointer;
      end
      for (int e = 0; e < 2; e++) begin
        if (issue_read && fill_pointer == 1'(e)) begin
          entry_wait[e] <= 1'b1;
        end else if (capture_valid && capture_entry == 1'(e)) begin
          entry_wait[e] <= 1'b0;
        end
        if (capture_valid && capture_entry == 1'(e)) begin
          entry_full[e] <= 1'b1;
        end else if (extract_done && extract_pointer == 1'(e)) begin
          entry_full[e] <= 1'b0;
        end
      end
    end
  end

  assign extract_start = entry_full[extract_pointer] && start_ready;

  // branch metrics
  logic              freeze;
  logic              branch_valid;
  logic              branch_first;
  logic              branch_last;
  logic [3:0]        branch_mask_right;
  logic [3:0]        branch_mask_lower;
  logic [5:0][15:0]  branch_even;
  logic [5:0][15:0]  branch_odd;
  logic [5:0]        branch_zero;
  logic [12:0]       branch_lo;
  logic              branch_step;
  logic              branch_sign;
  logic [3:0]        branch_position;

  dq_branch u_branch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lambda_t      (lambda_t),
    .rate_sig      (rate_sig),
    .rate_gt1      (rate_gt1),
    .step_scale    (step_scale),
    .step_shift    (step_shift),
    .zero_first    (job_eight),
    .start         (extract_start),
    .tile          (extract_pointer ? entry1 : entry0),
    .freeze        (freeze),
    .scale_ready   (scale_ready),
    .start_ready   (start_ready),
    .extract_done  (extract_done),
    .out_valid     (branch_valid),
    .out_first     (branch_first),
    .out_last      (branch_last),
    .out_position  (branch_position),
    .out_mask_right(branch_mask_right),
    .out_mask_lower(branch_mask_lower),
    .out_bm_even   (branch_even),
    .out_bm_odd    (branch_odd),
    .out_zero      (branch_zero),
    .out_lo        (branch_lo),
    .out_step      (branch_step),
    .out_sign      (branch_sign)
  );

  // trellis
  logic             advance;
  logic             pick;
  logic [1:0]       pick_state;
  logic             pick_reversed;
  logic             group_done;
  logic [3:0]       read_slot;
  logic [3:0]       read_take_second;
  logic [3:0]       read_nonzero;
  logic [3:0][1:0]  read_context;
  logic [12:0]      read_lo;
  logic             read_step;
  logic             read_sign;

  assign advance = branch_valid && !freeze;

  dq_trellis u_trellis (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (accept),
    .zero_first      (job_eight),
    .advance         (advance),
    .last            (branch_last),
    .position        (branch_position),
    .mask_right      (branch_mask_right),
    .mask_lower      (branch_mask_lower),
    .bm_even         (branch_even),
    .bm_odd          (branch_odd),
    .zero_even       (branch_zero),
    .lo              (branch_lo),
    .step            (branch_step),
    .sign            (branch_sign),
    .pick            (pick),
    .pick_state      (pick_state),
    .pick_reversed   (pick_reversed),
    .group_done      (group_done),
    .read_slot       (read_slot),
    .read_take_second(read_take_second),
    .read_nonzero    (read_nonzero),
    .read_context    (read_context),
    .read_lo         (read_lo),
    .read_step       (read_step),
    .read_sign       (read_sign)
  );

  // traceback: it must start no later than the next group's first position,
  // which overwrites the window slot by slot behind it
  logic        trace_pending;
  logic        trace_request;
  logic        trace_start;
  logic        trace_allowed;
  logic        trace_active;
  logic        trace_last;
  logic        trace_finished;
  logic [5:0]  trace_raster;
  logic        asm_full;
  logic [5:0]  asm_group;
  logic        dequant_busy;

  assign trace_request = group_done || trace_pending;
  assign trace_allowed = !zero_active && (!hold_full || !(asm_full || trace_active || dequant_busy));
  assign trace_start   = trace_request && trace_allowed;
  assign freeze        = branch_valid && branch_first && trace_request && !trace_allowed;

  dq_group_scan u_trace_scan (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (accept),
    .load_log2w (2'(q_job.log2w - 3'd2)),
    .load_log2h (2'(q_job.log2h - 3'd2)),
    .load_single(q_job.lfnst),
    .advance    (trace_start),
    .last       (trace_last),
    .raster     (trace_raster)
  );

  // the window is read in step with the next group's writes only if the
  // traceback is idle whenever a group is picked or started
  assert property (@(posedge clk) disable iff (!rst_n) (pick || trace_start) |-> !trace_active);

  logic             trace_valid;
  logic [3:0]       trace_position;
  logic [13:0]      trace_level;
  logic             trace_sign;
  logic             trace_quantizer;
  logic [1:0]       trace_context;
  logic [5:0]       trace_group;

  dq_traceback u_traceback (
    .clk             (clk),
    .rst_n           (rst_n),
    .load            (pick),
    .load_state      (pick_state),
    .load_reversed   (pick_reversed),
    .load_group      (trace_raster),
    .start           (trace_start),
    .active          (trace_active),
    .read_slot       (read_slot),
    .read_take_second(read_take_second),
    .read_nonzero    (read_nonzero),
    .read_context    (read_context),
    .read_lo         (read_lo),
    .read_step       (read_step),
    .read_sign       (read_sign),
    .out_valid       (trace_valid),
    .out_position    (trace_position),
    .out_level       (trace_level),
    .out_sign        (trace_sign),
    .out_quantizer   (trace_quantizer),
    .out_context     (trace_context),
    .out_group       (trace_group)
  );

  // dequantization, level rows and rate
  logic [255:0] asm_tile;
  logic         tile_done;
  logic [5:0]   tile_group;
  logic         row_valid;
  logic [1:0]   row_index;
  logic [63:0]  row_data;
  logic [5:0]   row_group;
  logic [19:0]  rate_sum;

  dq_dequant u_dequant (
    .clk         (clk),
    .rst_n       (rst_n),
    .rate_sig    (rate_sig),
    .rate_gt1    (rate_gt1),
    .level_scale (level_scale),
    .step_shift  (step_shift),
    .rate_clear  (accept),
    .in_valid    (trace_valid),
    .in_position (trace_position),
    .in_level    (trace_level),
    .in_sign     (trace_sign),
    .in_quantizer(trace_quantizer),
    .in_context  (trace_context),
    .in_group    (trace_group),
    .busy        (dequant_busy),
    .tile        (asm_tile),
    .tile_done   (tile_done),
    .tile_group  (tile_group),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .row_data    (row_data),
    .row_group   (row_group),
    .rate_sum    (rate_sum)
  );

  // hold: the tile waiting for its write, or zeros for LFNST
  logic         copy;
  logic         hold_clk;
  logic [255:0] hold;

  assign copy = asm_full && !hold_full;

  clock_gate u_hold_gate (
    .clk    (clk),
    .en     (copy || zero_start),
    .scan_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= zero_start ? 256'd0 : asm_tile;
  end

  assign ib0_wdata = hold;

  always_ff @(posedge clk) begin
    if (copy) begin
      hold_group <= asm_group;
    end
    if (tile_done) begin
      asm_group <= tile_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_pending  <= 1'b0;
      trace_finished <= 1'b0;
      asm_full       <= 1'b0;
      hold_full      <= 1'b0;
    end else begin
      if (trace_start) begin
        trace_pending <= 1'b0;
      end else if (group_done) begin
        trace_pending <= 1'b1;
      end
      if (accept) begin
        trace_finished <= 1'b0;
      end else if (trace_start && trace_last) begin
        trace_finished <= 1'b1;
      end
      if (tile_done) begin
        asm_full <= 1'b1;
      end else if (copy) begin
        asm_full <= 1'b0;
      end
      if (copy) begin
        hold_full <= 1'b1;
      end else if (ib0_req && ib0_gnt && request_kind == REQUEST_HOLD) begin
        hold_full <= 1'b0;
      end
    end
  end

  // LFNST zero phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_active       <= 1'b0;
      zero_tile         <= '0;
      zero_tiles_issued <= 1'b0;
      zero_word         <= '0;
      zero_words_done   <= 1'b0;
    end else if (zero_start) begin
      zero_active       <= 1'b1;
      zero_tile         <= 6'd1;
      zero_tiles_issued <= 1'b0;
      zero_word         <= 8'd4;
      zero_words_done   <= 1'b0;
    end else if (zero_active) begin
      if (issue_zero) begin
        zero_tile <= zero_tile + 6'd1;
        if (7'(zero_tile) == group_count - 7'd1) begin
          zero_tiles_issued <= 1'b1;
        end
      end
      if (zero_word_write) begin
        zero_word <= zero_word + 8'd1;
        if (zero_word == 8'(4 * group_count - 7'd1)) begin
          zero_words_done <= 1'b1;
        end
      end
      if (zero_tiles_issued && zero_words_done && !(ib0_req && request_kind == REQUEST_ZERO)) begin
        zero_active <= 1'b0;
      end
    end
  end

  // level store port: quantizer writes first, the level port reads otherwise
  logic        write_valid;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic        read_valid;
  logic [8:0]  read_address;
  logic        read_grant;

  assign write_valid   = row_valid || zero_word_write;
  assign write_address = lvl_base + (row_valid ? {1'b0, row_group, row_index} : {1'b0, zero_word});
  assign write_data    = row_valid ? row_data : 64'd0;
  assign read_grant    = read_valid && !(write_valid && write_address[8] == read_address[8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl0_ce <= 1'b0;
      lvl1_ce <= 1'b0;
    end else begin
      lvl0_ce <= (write_valid && !write_address[8]) || (read_grant && !read_address[8]);
      lvl1_ce <= (write_valid && write_address[8]) || (read_grant && read_address[8]);
    end
  end

  always_ff @(posedge clk) begin
    lvl0_we    <= write_valid && !write_address[8];
    lvl1_we    <= write_valid && write_address[8];
    lvl0_addr  <= (write_valid && !write_address[8]) ? write_address[7:0] : read_address[7:0];
    lvl1_addr  <= (write_valid && write_address[8]) ? write_address[7:0] : read_address[7:0];
    lvl0_wdata <= write_data;
    lvl1_wdata <= write_data;
  end

  // level port
  logic emit_busy;

  dq_level_out u_level_out (
    .clk               (clk),
    .rst_n             (rst_n),
    .emit_valid        (emit_valid),
    .emit_ready        (emit_ready),
    .emit              (emit),
    .emit_done         (emit_done),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_grant        (read_grant),
    .read_data0        (lvl0_rdata),
    .read_data1        (lvl1_rdata),
    .lvl_valid         (lvl_valid),
    .lvl_data          (lvl_data),
    .lvl_pos           (lvl_pos),
    .lvl_last          (lvl_last),
    .lvl_none          (lvl_none),
    .lvl_tag           (lvl_tag),
    .lvl_credit        (lvl_credit),
    .credits           (credits),
    .credit_error      (credit_error),
    .credit_error_clear(credit_error_clear),
    .busy              (emit_busy)
  );

  // completion after the last tile and level row are written
  logic job_finished;

  assign job_finished = job_active && trace_finished && !trace_active && !dequant_busy
                        && !asm_full && !hold_full && !ib0_req && !zero_active && !write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      q_done     <= 1'b0;
    end else begin
      q_done <= job_finished;
      if (accept) begin
        job_active <= 1'b1;
      end else if (job_finished) begin
        job_active <= 1'b0;
      end
    end
  end

  assign q_done_seq  = job_seq;
  assign q_done_rate = rate_sum;

  assign busy = job_active || emit_busy;

endmodule
