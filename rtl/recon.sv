// Reconstruction, cost and best trial
module recon
  import intra_trial_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          r_valid,
  output logic          r_ready,
  input  job_t          r_job,
  input  logic [19:0]   r_rate,
  output logic          r_done,
  output logic [3:0]    r_done_seq,
  output logic          free_valid,
  output logic [3:0]    free_slots,

  input  logic          xf_valid,
  output logic          xf_ready,
  input  logic [127:0]  xf_data,

  input  logic          prd_valid,
  output logic          prd_ready,
  input  logic [79:0]   prd_data,

  output logic          rec_valid,
  input  logic          rec_ready,
  output logic [79:0]   rec_data,
  output logic          rec_last,
  output logic [1:0]    rec_kind,
  output logic [3:0]    rec_tag,

  output logic          fb0_req,
  output logic [5:0]    fb0_addr,
  input  logic          fb0_gnt,
  input  logic [255:0]  fb0_rdata,
  output logic          ib0_req,
  output logic [5:0]    ib0_addr,
  input  logic          ib0_gnt,
  input  logic [255:0]  ib0_rdata,

  output logic          bank0_ce,
  output logic          bank0_we,
  output logic [6:0]    bank0_addr,
  output logic [79:0]   bank0_wdata,
  input  logic [79:0]   bank0_rdata,
  output logic          bank1_ce,
  output logic          bank1_we,
  output logic [6:0]    bank1_addr,
  output logic [79:0]   bank1_wdata,
  input  logic [79:0]   bank1_rdata,

  input  logic [15:0]   lambda_j,

  output logic          emit_valid,
  input  logic          emit_ready,
  output emit_t         emit,
  input  logic          emit_done,

  output logic          busy
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    TAIL_IDLE,
    TAIL_DRAIN,
    TAIL_COST,
    TAIL_SUM,
    TAIL_DECIDE,
    TAIL_CLOSE
  } tail_state_e;

  // level slots of a trial, two of one macro for a 32x32 unit
  function automatic logic [3:0] slot_mask(logic [1:0] slot, logic [2:0] log2w, logic [2:0] log2h);
    if (log2w == 3'd5 && log2h == 3'd5) begin
      return slot[1] ? 4'b1100 : 4'b0011;
    end
    return 4'b0001 << slot;
  endfunction

  //--------------------------------------------------------------------------
  // State

  // job taking beats
  logic        front_valid;
  logic [3:0]  front_seq;
  logic [3:0]  front_tag;
  logic        front_close;
  logic        front_normal;
  logic        front_return;
  logic        front_plain;
  logic        front_no_pred;
  logic        front_isp;
  logic        front_isp_vertical;
  logic        front_first_job;
  logic        front_last_job;
  logic [2:0]  front_unit_log2w;
  logic [2:0]  front_unit_log2h;
  logic [6:0]  front_step;
  logic [6:0]  front_last_step;

  // trial being reconstructed
  logic [8:0]  trial_lvl_base;
  logic [6:0]  trial_addr;
  logic [19:0] rate_sum;

  // job finishing
  // Keep tail_state out of FSM recoding. xf_ready reads its next state, so a recoded machine
  // keeps an unnamed copy of the old register that the netlist-to-RTL comparison cannot pair.
  (* fsm_encoding = "none" *) tail_state_e tail_state;
  logic [3:0]  tail_seq;
  logic [3:0]  tail_tag;
  logic        tail_close;
  logic        tail_decide;
  logic        tail_returns;
  logic        tail_isp;
  logic        tail_isp_vertical;
  logic [8:0]  tail_lvl_base;
  logic [2:0]  tail_unit_log2w;
  logic [2:0]  tail_unit_log2h;
  logic [32:0] trial_cost;
  logic [16:0] cost_low;
  logic [15:0] cost_high;

  // best trial of the open unit
  logic        best_valid;
  logic        best_bank;
  logic [32:0] best_cost;
  logic [3:0]  best_tag;
  logic [8:0]  best_lvl_base;
  logic        best_isp;
  logic        best_isp_vertical;
  logic [2:0]  best_unit_log2w;
  logic [2:0]  best_unit_log2h;
  logic        current_bank;

  // rate weight
  logic        mul_busy;
  logic [35:0] mul_multiplicand;
  logic [15:0] mul_multiplier;
  logic [35:0] mul_product;

  // prediction buffer
  logic [79:0] prd_entry [2];
  logic        prd_wr;
  logic        prd_rd;
  logic [1:0]  prd_count;

  // residual prefetch
  logic [175:0] res_entry [3];
  logic [1:0]  res_wr;
  logic [1:0]  res_rd;
  logic [1:0]  res_count;
  logic        res_req;
  logic        res_inv;
  logic [5:0]  res_addr;
  logic [6:0]  res_fetched;
  logic [6:0]  res_words;
  logic        res_pending;
  logic        res_pending_inv;

  // beat pipeline
  logic        a_valid;
  logic        a_sse;
  logic        a_write;
  logic        a_rec;
  logic        b_valid;
  logic        b_sse;
  logic        b_write;
  logic        b_rec;
  logic        c_valid;
  logic        d_valid;
  logic        h_valid;
  logic        e_valid;
  logic [15:0] sse_low;
  logic        sse_carry;
  logic [15:0] sse_high;

  logic [15:0] a_error [8];
  logic [9:0]  a_pred [8];
  logic [10:0] a_res [8];
  logic [6:0]  a_addr;
  logic        a_first;
  logic        a_last;
  logic [1:0]  a_kind;
  logic [3:0]  a_tag;
  logic [9:0]  b_sample [8];
  logic [11:0] b_orig [8];
  logic [6:0]  b_addr;
  logic        b_first;
  logic        b_last;
  logic [1:0]  b_kind;
  logic [3:0]  b_tag;
  logic [10:0] c_mag [8];
  logic        c_first;
  logic [21:0] d_square [8];
  logic        d_first;
  logic [23:0] h_sum [2];
  logic        h_first;
  logic [24:0] e_sum;
  logic        e_first;

  // final output
  logic        send_active;
  logic        send_none;
  logic        send_bank;
  logic [3:0]  send_tag;
  logic [6:0]  send_addr;
  logic [6:0]  send_last_addr;
  logic        send_all_issued;
  logic        send_issue;
  logic        send_pending;
  logic        send_pending_last;
  logic        emit_wait;
  logic [3:0]  emit_slots;

  // rec_ queue behind the output register
  logic [86:0] queue_entry [QUEUE_DEPTH-1];
  logic [1:0]  queue_wr;
  logic [1:0]  queue_rd;
  logic [1:0]  fifo_count;

  //--------------------------------------------------------------------------
  // Job intake

  logic       job_accept;
  logic       new_normal;
  logic       new_no_pred;
  logic       new_return;
  logic [3:0] new_log2_beats;
  logic [6:0] new_last_step;
  logic [6:0] new_words;
  logic [19:0] rate_next;
  logic [20:0] rate_total;

  assign r_ready    = !front_valid;
  assign job_accept = r_valid && r_ready;

  // A block of fewer than eight samples (the 1x1 size of bad sizes and
  // reserved kinds) takes no prediction beats.
  assign new_log2_beats = {1'b0, r_job.log2w} + {1'b0, r_job.log2h};
  assign new_no_pred    = r_job.reject && new_log2_beats < 4'd3;
  assign new_normal     = !r_job.reject;
  assign new_return     = r_job.reject && r_job.isp && !new_no_pred;
  assign new_last_step  = new_no_pred ? 7'd0 : 7'((8'd1 << (new_log2_beats - 4'd3)) - 8'd1);
  assign new_words      = 7'((8'd1 << (new_log2_beats - 4'd3)) >> 1);

  // sum the trial's rate, saturated like the rate of a single block
  assign rate_total = {1'b0, r_job.sp_first ? 20'd0 : rate_sum} + {1'b0, r_rate};
  assign rate_next  = rate_total[20] ? 20'hFFFFF : rate_total[19:0];

  //--------------------------------------------------------------------------
  // Beat steps

  logic       prd_avail;
  logic       tail_free;
  logic [2:0] queue_count;
  logic [2:0] queue_claim;
  logic       rec_room;
  logic       front_at_last;
  logic       normal_step;
  logic       return_step;
  logic       plain_step;
  logic       step;
  logic       handoff;
  logic       prd_pop;
  logic       res_pop;

  assign prd_avail     = prd_count != 2'd0;
  assign tail_free     = tail_state == TAIL_IDLE;
  assign queue_count   = {2'b00, rec_valid} + {1'b0, fifo_count};
  assign queue_claim   = queue_count + {2'b00, a_valid && a_rec} + {2'b00, b_valid && b_rec};
  assign rec_room      = !send_active && queue_claim < 3'(QUEUE_DEPTH);
  assign front_at_last = front_step == front_last_step;

  assign normal_step = xf_valid && xf_ready;
  assign return_step = front_valid && front_return && prd_avail && tail_free && rec_room;
  assign plain_step  = front_valid && front_plain && (front_no_pred || prd_avail)
                       && (!front_at_last || (tail_free && rec_room));
  assign step        = normal_step || return_step || plain_step;
  assign handoff     = step && front_at_last;
  assign prd_pop     = normal_step || return_step || (plain_step && !front_no_pred);
  assign res_pop     = normal_step && front_step[0];

  //--------------------------------------------------------------------------
  // Prediction buffer, two beats behind a registered prd_ready

  logic       prd_push;
  logic [1:0] prd_count_next;

  assign prd_push       = prd_valid && prd_ready;
  assign prd_count_next = prd_count + {1'b0, prd_push} - {1'b0, prd_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prd_count <= 2'd0;
      prd_wr    <= 1'b0;
      prd_rd    <= 1'b0;
      prd_ready <= 1'b0;
    end else begin
      prd_count <= prd_count_next;
      prd_wr    <= prd_wr ^ prd_push;
      prd_rd    <= prd_rd ^ prd_pop;
      prd_ready <= prd_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (prd_push) begin
      prd_entry[prd_wr] <= prd_data;
    end
  end

  //--------------------------------------------------------------------------
  // Residual prefetch, three words ahead

  logic       res_granted;
  logic [1:0] res_count_next;
  logic       res_more;
  logic       res_req_next;
  logic [255:0] res_word;

  assign fb0_req  = res_req && !res_inv;
  assign ib0_req  = res_req && res_inv;
  assign fb0_addr = res_addr;
  assign ib0_addr = res_addr;

  assign res_granted    = fb0_req ? fb0_gnt : ib0_req && ib0_gnt;
  assign res_count_next = res_count + {1'b0, res_pending} - {1'b0, res_pop};

  // request while words remain and the buffer has room for them
  always_comb begin
    if (job_accept) begin
      res_more = new_normal;
    end else begin
      res_more = front_valid && front_normal && res_fetched + {6'd0, res_granted} != res_words;
    end
    res_req_next = (res_req && !res_granted)
                   || (res_more && {1'b0, res_count_next} + {2'b00, res_granted} < 3'd3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_req     <= 1'b0;
      res_pending <= 1'b0;
      res_count   <= 2'd0;
      res_wr      <= 2'd0;
      res_rd      <= 2'd0;
    end else begin
      res_req     <= res_req_next;
      res_pending <= res_granted;
      res_count   <= res_count_next;
      if (res_pending) begin
        res_wr <= res_wr == 2'd2 ? 2'd0 : res_wr + 2'd1;
      end
      if (res_pop) begin
        res_rd <= res_rd == 2'd2 ? 2'd0 : res_rd + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      res_inv     <= r_job.res_in_inv;
      res_addr    <= r_job.res_base;
      res_fetched <= 7'd0;
      res_words   <= new_words;
    end else if (res_granted) begin
      res_addr    <= res_addr + 6'd1;
      res_fetched <= res_fetched + 7'd1;
    end
    res_pending_inv <= res_inv;
  end

  // keep the low 11 bits of each sign-extended sample
  assign res_word = res_pending_inv ? ib0_rdata : fb0_rdata;

  always_ff @(posedge clk) begin
    if (res_pending) begin
      for (int s = 0; s < 16; s++) begin
        res_entry[res_wr][11*s +: 11] <= res_word[16*s +: 11];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Front job

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
    end else if (job_accept) begin
      front_valid <= 1'b1;
    end else if (handoff) begin
      front_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      front_seq          <= r_job.seq;
      front_tag          <= r_job.tag;
      front_close        <= r_job.close;
      front_normal       <= new_normal;
      front_return       <= new_return;
      front_plain        <= r_job.reject && !new_return;
      front_no_pred      <= new_no_pred;
      front_isp          <= r_job.isp;
      front_isp_vertical <= r_job.isp_vertical;
      front_first_job    <= r_job.sp_first;
      front_last_job     <= r_job.sp_last;
      front_unit_log2w   <= r_job.unit_log2w;
      front_unit_log2h   <= r_job.unit_log2h;
      front_last_step    <= new_last_step;
      front_step         <= 7'd0;
    end else if (step) begin
      front_step <= front_step + 7'd1;
    end

    if (job_accept && new_normal) begin
      rate_sum <= rate_next;
    end

    if (job_accept && new_normal && r_job.sp_first) begin
      trial_lvl_base <= r_job.lvl_base;
      trial_addr     <= 7'd0;
    end else if (normal_step) begin
      trial_addr <= trial_addr + 7'd1;
    end
  end

  //--------------------------------------------------------------------------
  // Pipeline: A holds the operands, B the sample, C to E the squared error

  logic beat_clk;
  logic a_valid_next;
  logic a_rec_next;

  assign a_valid_next = normal_step || return_step || (plain_step && front_at_last);
  assign a_rec_next   = return_step || (plain_step && front_at_last) || (normal_step && front_isp);

  clock_gate u_beat_gate (
    .clk    (clk),
    .en     (a_valid_next || a_valid || b_valid || c_valid || d_valid || h_valid),
    .scan_en(scan_en),
    .gclk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_sse   <= 1'b0;
      a_write <= 1'b0;
      a_rec   <= 1'b0;
      b_valid <= 1'b0;
      b_sse   <= 1'b0;
      b_write <= 1'b0;
      b_rec   <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      h_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      a_valid <= a_valid_next;
      a_sse   <= normal_step;
      a_write <= normal_step;
      a_rec   <= a_rec_next;
      b_valid <= a_valid;
      b_sse   <= a_valid && a_sse;
      b_write <= a_valid && a_write;
      b_rec   <= a_valid && a_rec;
      c_valid <= b_valid && b_sse;
      d_valid <= c_valid;
      h_valid <= d_valid;
      e_valid <= h_valid;
    end
  end

  // operands: lanes, prediction and residual, or the returned prediction
  logic [79:0]  prd_head;
  logic [175:0] res_head;
  logic [87:0]  res_half;

  assign prd_head = prd_entry[prd_rd];
  assign res_head = res_entry[res_rd];
  assign res_half = front_step[0] ? res_head[175:88] : res_head[87:0];

  always_ff @(posedge beat_clk) begin
    for (int i = 0; i < 8; i++) begin
      a_error[i] <= front_normal ? xf_data[16*i +: 16] : 16'd0;
      a_pred[i]  <= front_plain ? 10'd0 : prd_head[10*i +: 10];
      a_res[i]   <= res_half[11*i +: 11];
    end
    a_addr  <= trial_addr;
    a_first <= front_first_job && front_step == 7'd0;
    a_last  <= front_at_last;
    a_kind  <= front_normal ? REC_ISP : REC_ERROR;
    a_tag   <= front_tag;
  end

  // add and clip; keep the original sample p + x
  always_ff @(posedge beat_clk) begin
    for (int i = 0; i < 8; i++) begin
      logic signed [16:0] total;
      total = $signed({7'd0, a_pred[i]}) + $signed({a_error[i][15], a_error[i]});
      if (total[16]) begin
        b_sample[i] <= 10'd0;
      end else if (total[15:10] != 6'd0) begin
        b_sample[i] <= 10'd1023;
      end else begin
        b_sample[i] <= total[9:0];
      end
      b_orig[i] <= 12'($signed({2'b00, a_pred[i]}) + $signed({a_res[i][10], a_res[i]}));
    end
    b_addr  <= a_addr;
    b_first <= a_first;
    b_last  <= a_last;
    b_kind  <= a_kind;
    b_tag   <= a_tag;
  end

  // squared error, beat sum and trial sum
  always_ff @(posedge beat_clk) begin
    for (int i = 0; i < 8; i++) begin
      logic signed [12:0] difference;
      difference = $signed({b_orig[i][11], b_orig[i]}) - $signed({3'b000, b_sample[i]});
      c_mag[i]   <= 11'(difference[12] ? -difference : difference);
      d_square[i] <= 22'(c_mag[i]) * 22'(c_mag[i]);
    end
    c_first <= b_first;
    d_first <= c_first;
    h_sum[0] <= 24'(d_square[0]) + 24'(d_square[1]) + 24'(d_square[2]) + 24'(d_square[3]);
    h_sum[1] <= 24'(d_square[4]) + 24'(d_square[5]) + 24'(d_square[6]) + 24'(d_square[7]);
    h_first  <= d_first;
    e_sum    <= 25'(h_sum[0]) + 25'(h_sum[1]);
    e_first  <= h_first;
  end

  // The trial sum is kept as two halves, and the carry out of the low half reaches the high
  // half a beat later, to avoid a 32-bit carry in one cycle. The cost adds the last carry.
  always_ff @(posedge clk) begin
    if (e_valid) begin
      {sse_carry, sse_low} <= {1'b0, e_first ? 16'd0 : sse_low} + {1'b0, e_sum[15:0]};
      sse_high <= (e_first ? 16'd0 : 16'(sse_high + 16'(sse_carry))) + 16'(e_sum[24:16]);
    end
  end

  //--------------------------------------------------------------------------
  // Reconstruction banks: the current trial writes, the final output reads

  logic [79:0] b_word;
  logic        bank_write;
  logic        send_read;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      b_word[10*i +: 10] = b_sample[i];
    end
  end

  assign bank_write = b_valid && b_write;
  assign send_read  = send_issue && !send_none;

  assign bank0_ce    = (bank_write && !current_bank) || (send_read && !send_bank);
  assign bank0_we    = bank_write && !current_bank;
  assign bank0_addr  = bank0_we ? b_addr : send_addr;
  assign bank0_wdata = b_word;
  assign bank1_ce    = (bank_write && current_bank) || (send_read && send_bank);
  assign bank1_we    = bank_write && current_bank;
  assign bank1_addr  = bank1_we ? b_addr : send_addr;
  assign bank1_wdata = b_word;

  //--------------------------------------------------------------------------
  // rec_ queue: output register and three entries. Bank words are written
  // into it in the cycle after their read.

  logic        pipe_push;
  logic        push;
  logic [86:0] push_word;
  logic        out_free;
  logic        fifo_pop;
  logic        bypass;
  logic        fifo_push;
  logic        rec_valid_next;
  logic [1:0]  fifo_count_next;
  logic [2:0]  queue_count_next;
  logic [79:0] send_data;

  assign pipe_push = b_valid && b_rec;
  assign push      = pipe_push || send_pending;
  assign send_data = send_none ? 80'd0 : (send_bank ? bank1_rdata : bank0_rdata);
  assign push_word = pipe_push ? {b_kind, b_tag, b_last, b_word}
                               : {send_none ? REC_NONE : REC_FINAL, send_tag, send_pending_last, send_data};

  assign out_free  = !rec_valid || rec_ready;
  assign fifo_pop  = out_free && fifo_count != 2'd0;
  assign bypass    = out_free && fifo_count == 2'd0 && push;
  assign fifo_push = push && !bypass;

  assign rec_valid_next   = out_free ? fifo_count != 2'd0 || push : 1'b1;
  assign fifo_count_next  = fifo_count + {1'b0, fifo_push} - {1'b0, fifo_pop};
  assign queue_count_next = {2'b00, rec_valid_next} + {1'b0, fifo_count_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid  <= 1'b0;
      fifo_count <= 2'd0;
      queue_wr   <= 2'd0;
      queue_rd   <= 2'd0;
    end else begin
      rec_valid  <= rec_valid_next;
      fifo_count <= fifo_count_next;
      if (fifo_push) begin
        queue_wr <= queue_wr == 2'd2 ? 2'd0 : queue_wr + 2'd1;
      end
      if (fifo_pop) begin
        queue_rd <= queue_rd == 2'd2 ? 2'd0 : queue_rd + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[queue_wr] <= push_word;
    end
  end

  // Select the next word from registers alone, so that rec_ready only
  // drives the load enable of the output register.
  logic [86:0] out_word;
  logic        out_load;

  assign out_word = fifo_count != 2'd0 ? queue_entry[queue_rd] : push_word;
  assign out_load = out_free && (fifo_count != 2'd0 || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {rec_kind, rec_tag, rec_last, rec_data} <= '0;
    end else if (out_load) begin
      {rec_kind, rec_tag, rec_last, rec_data} <= out_word;
    end
  end

  //--------------------------------------------------------------------------
  // Rate weight, two multiplier bits a cycle, from the cycle after the
  // handoff of a trial's last job. The start is registered to keep the
  // handoff decode off the multiplier's load selects.

  logic mul_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_start <= 1'b0;
    end else begin
      mul_start <= handoff && front_normal && front_last_job;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_busy <= 1'b0;
    end else if (mul_start) begin
      mul_busy <= lambda_j != 16'd0;
    end else if (mul_busy) begin
      mul_busy <= mul_multiplier[15:2] != 14'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_start) begin
      mul_product      <= 36'd0;
      mul_multiplicand <= {16'd0, rate_sum};
      mul_multiplier   <= lambda_j;
    end else if (mul_busy) begin
      mul_product      <= mul_product + (mul_multiplier[0] ? mul_multiplicand : 36'd0)
                          + (mul_multiplier[1] ? {mul_multiplicand[34:0], 1'b0} : 36'd0);
      mul_multiplicand <= {mul_multiplicand[33:0], 2'b00};
      mul_multiplier   <= {2'b00, mul_multiplier[15:2]};
    end
  end

  //--------------------------------------------------------------------------
  // Tail: drain, cost, decision and close

  logic        drain_done;
  logic        launch_free;
  logic        launch;
  logic        retire;
  logic        win;
  logic [3:0]  decide_free;
  tail_state_e tail_state_next;

  assign drain_done  = !(a_valid || b_valid || c_valid || d_valid || h_valid || e_valid) && !mul_start && !mul_busy
                       && (!tail_returns || queue_count == 3'd0);
  assign launch_free = !send_active && !emit_valid && !emit_wait;
  assign win         = !best_valid || trial_cost < best_cost;

  always_comb begin
    tail_state_next = tail_state;
    launch          = 1'b0;
    retire          = 1'b0;
    case (tail_state)
      TAIL_IDLE: begin
        if (handoff) begin
          tail_state_next = TAIL_DRAIN;
        end
      end
      TAIL_DRAIN: begin
        if (drain_done) begin
          if (tail_decide) begin
            tail_state_next = TAIL_COST;
          end else if (tail_close) begin
            tail_state_next = TAIL_CLOSE;
          end else begin
            tail_state_next = TAIL_IDLE;
            retire          = 1'b1;
          end
        end
      end
      TAIL_COST: begin
        tail_state_next = TAIL_SUM;
      end
      TAIL_SUM: begin
        tail_state_next = TAIL_DECIDE;
      end
      TAIL_DECIDE: begin
        if (tail_close) begin
          tail_state_next = TAIL_CLOSE;
        end else begin
          tail_state_next = TAIL_IDLE;
          retire          = 1'b1;
        end
      end
      TAIL_CLOSE: begin
        if (launch_free) begin
          tail_state_next = TAIL_IDLE;
          launch          = 1'b1;
          retire          = 1'b1;
        end
      end
      default: begin
        tail_state_next = TAIL_IDLE;
      end
    endcase
  end

  assign decide_free = tail_state != TAIL_DECIDE ? 4'd0
                     : !win ? slot_mask(tail_lvl_base[8:7], tail_unit_log2w, tail_unit_log2h)
                     : best_valid ? slot_mask(best_lvl_base[8:7], best_unit_log2w, best_unit_log2h)
                     : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_state <= TAIL_IDLE;
    end else begin
      tail_state <= tail_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      tail_seq          <= front_seq;
      tail_tag          <= front_tag;
      tail_close        <= front_close;
      tail_decide       <= front_normal && front_last_job;
      tail_returns      <= !front_normal || front_isp;
      tail_isp          <= front_isp;
      tail_isp_vertical <= front_isp_vertical;
      tail_lvl_base     <= trial_lvl_base;
      tail_unit_log2w   <= front_unit_log2w;
      tail_unit_log2h   <= front_unit_log2h;
    end
    // add the cost in two halves
    if (tail_state == TAIL_COST) begin
      cost_low  <= {1'b0, sse_low} + {1'b0, mul_product[23:8]};
      cost_high <= 16'(sse_high + 16'(sse_carry));
    end
    if (tail_state == TAIL_SUM) begin
      trial_cost <= {17'(cost_high) + 17'(mul_product[35:24]) + 17'(cost_low[16]), cost_low[15:0]};
    end
  end

  // best trial and bank roles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid   <= 1'b0;
      current_bank <= 1'b0;
    end else if (tail_state == TAIL_DECIDE && win) begin
      best_valid   <= 1'b1;
      current_bank <= !current_bank;
    end else if (launch) begin
      best_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_state == TAIL_DECIDE && win) begin
      best_bank         <= current_bank;
      best_cost         <= trial_cost;
      best_tag          <= tail_tag;
      best_lvl_base     <= tail_lvl_base;
      best_isp          <= tail_isp;
      best_isp_vertical <= tail_isp_vertical;
      best_unit_log2w   <= tail_unit_log2w;
      best_unit_log2h   <= tail_unit_log2h;
    end
  end

  //--------------------------------------------------------------------------
  // Final output: winner's bank or the no-winner beat, and the level request

  logic [3:0]  send_beats_log2;
  logic [6:0]  send_count_last;
  logic        send_active_next;
  logic        send_all_issued_next;

  assign send_beats_log2 = {1'b0, best_unit_log2w} + {1'b0, best_unit_log2h} - 4'd3;
  assign send_count_last = best_valid ? 7'((8'd1 << send_beats_log2) - 8'd1) : 7'd0;

  always_comb begin
    send_active_next     = send_active;
    send_all_issued_next = send_all_issued;
    if (launch) begin
      send_active_next     = 1'b1;
      send_all_issued_next = 1'b0;
    end else begin
      if (send_pending && send_pending_last) begin
        send_active_next = 1'b0;
      end
      if (send_issue && send_addr == send_last_addr) begin
        send_all_issued_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active     <= 1'b0;
      send_all_issued <= 1'b0;
      send_issue      <= 1'b0;
      send_pending    <= 1'b0;
    end else begin
      send_active     <= send_active_next;
      send_all_issued <= send_all_issued_next;
      send_issue      <= send_active_next && !send_all_issued_next
                         && queue_count_next + {2'b00, send_issue} < 3'(QUEUE_DEPTH);
      send_pending    <= send_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      send_none      <= !best_valid;
      send_bank      <= best_bank;
      send_tag       <= best_valid ? best_tag : tail_tag;
      send_addr      <= 7'd0;
      send_last_addr <= send_count_last;
    end else if (send_issue) begin
      send_addr <= send_addr + 7'd1;
    end
    send_pending_last <= send_issue && send_addr == send_last_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_wait  <= 1'b0;
    end else begin
      if (launch) begin
        emit_valid <= 1'b1;
      end else if (emit_ready) begin
        emit_valid <= 1'b0;
      end
      if (emit_valid && emit_ready) begin
        emit_wait <= 1'b1;
      end else if (emit_done) begin
        emit_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      emit.lvl_base     <= best_valid ? best_lvl_base : 9'd0;
      emit.unit_log2w   <= best_valid ? best_unit_log2w : tail_unit_log2w;
      emit.unit_log2h   <= best_valid ? best_unit_log2h : tail_unit_log2h;
      emit.isp          <= best_valid && best_isp;
      emit.isp_vertical <= best_valid && best_isp_vertical;
      emit.tag          <= best_valid ? best_tag : tail_tag;
      emit.none         <= !best_valid;
      emit_slots        <= best_valid ? slot_mask(best_lvl_base[8:7], best_unit_log2w, best_unit_log2h) : 4'd0;
    end
  end

  //--------------------------------------------------------------------------
  // Completions, freed slots and the lane handshake

  logic [3:0] free_next;
  logic       xf_ready_next;

  assign free_next = decide_free | (emit_wait && emit_done ? emit_slots : 4'd0);

  // The lanes may send the next beat when its prediction, residual word and
  // output room are there, the previous trial has been decided, and the
  // current bank is not being sent.
  always_comb begin
    logic       front_valid_next;
    logic       normal_next;
    logic       isp_next;
    logic       tail_free_next;
    logic       bank_free_next;
    logic [2:0] claim_next;
    front_valid_next = job_accept || (front_valid && !handoff);
    normal_next      = job_accept ? new_normal : front_normal;
    isp_next         = job_accept ? r_job.isp : front_isp;
    tail_free_next   = tail_state_next == TAIL_IDLE;
    bank_free_next   = !(send_active_next && (launch ? best_bank : send_bank)
                         == (tail_state == TAIL_DECIDE && win ? !current_bank : current_bank));
    claim_next       = queue_count_next + {2'b00, a_valid_next && a_rec_next} + {2'b00, a_valid && a_rec};
    xf_ready_next    = front_valid_next && normal_next && prd_count_next != 2'd0
                       && res_count_next != 2'd0 && tail_free_next && bank_free_next
                       && (!isp_next || (!send_active_next && claim_next < 3'(QUEUE_DEPTH)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_done     <= 1'b0;
      free_valid <= 1'b0;
      xf_ready   <= 1'b0;
    end else begin
      r_done     <= retire;
      free_valid <= free_next != 4'd0;
      xf_ready   <= xf_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    r_done_seq <= tail_seq;
    free_slots <= free_next;
  end

  assign busy = front_valid || !tail_free || a_valid || b_valid || c_valid || d_valid || h_valid
                || e_valid || mul_start || mul_busy || send_active || rec_valid || fifo_count != 2'd0
                || emit_valid || emit_wait;

endmodule
