// Transform lane array
module xform_array
  import intra_trial_pkg::*;
  import xform_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_valid,
  output logic         pass_ready,
  input  pass_e        pass_kind,
  input  job_t         pass_job,
  output logic         pass_done,
  output pass_e        pass_done_kind,
  output logic [3:0]   pass_done_seq,

  output logic         xf_valid,
  input  logic         xf_ready,
  output logic [127:0] xf_data,

  output logic         fb0_req,
  output logic [5:0]   fb0_addr,
  input  logic [255:0] fb0_rdata,
  output logic         fb1_req,
  output logic         fb1_we,
  output logic [5:0]   fb1_addr,
  output logic [255:0] fb1_wdata,
  input  logic [255:0] fb1_rdata,
  output logic         ib0_req,
  output logic         ib0_we,
  output logic [5:0]   ib0_addr,
  output logic [255:0] ib0_wdata,
  input  logic [255:0] ib0_rdata,
  input  logic         ib0_busy,
  output logic         ib1_req,
  output logic         ib1_we,
  output logic [5:0]   ib1_addr,
  output logic [255:0] ib1_wdata,
  input  logic [255:0] ib1_rdata,
  input  logic         ib1_busy,
  output logic         lf_req,
  output logic [7:0]   lf_addr,
  input  logic [255:0] lf_rdata
);

  // lane control of one group and step
  typedef struct packed {
    logic       step;
    logic       first;
    logic       unstaggered;
    logic [2:0] mode;
    logic [1:0] size;
    logic [4:0] base;
    logic       interleave;
    logic [1:0] column_map;
    logic       round_low;
    logic [3:0] shift;
    logic       tile_data;
  } lane_ctl_t;

  // schedule
  step_t      word;
  logic       stall;
  logic       go;
  logic       read_fb0;
  logic       read_ib0;
  logic       read_fb1;
  logic       read_ib1;
  logic       read_lf;
  logic [5:0] read_fb0_address;
  logic [5:0] read_ib0_address;
  logic [5:0] read_fb1_address;
  logic [5:0] read_ib1_address;
  logic [7:0] read_lf_address;
  logic       read_lf_eight;

  // read data, in flight and captured
  logic         fb0_read_d;
  logic         ib0_read_d;
  logic         fb1_read_d;
  logic         ib1_read_d;
  logic         lf_read_d;
  logic         fb0_clock;
  logic         ib0_clock;
  logic         fb1_clock;
  logic         ib1_clock;
  logic         lf_clock;
  logic [255:0] fb0_word;
  logic [255:0] ib0_word;
  logic [255:0] fb1_word;
  logic [255:0] ib1_word;
  logic [255:0] lf_word;

  // back end
  step_t      stage1;
  step_t      stage2;
  logic       advance;
  logic       lanes_clock;
  logic       low_clock;
  logic       high_clock;
  logic [7:0][16:0] feed;

  lane_ctl_t  lane_ctl0;
  lane_ctl_t  lane_ctl1;
  lane_ctl_t  lane_delay [1:3];
  lane_ctl_t  group_ctl [4];
  lane_ctl_t  ahead_ctl [4];
  logic [2:0] held_mode [4];
  logic [1:0] held_size [4];
  logic       multiply_tile [4];
  logic       multiply_step [4];
  logic       multiply_first [4];
  logic       multiply_low [4];
  logic [3:0] multiply_shift [4];
  logic       acc_step [4];
  logic [15:0] acc_round_low [4];
  logic [15:0] acc_round_high [4];
  logic [31:0][31:0] acc;
  logic [31:0][24:0] product;

  // post and writes
  logic [6:1] token;
  logic [3:0] post_hot [8];
  logic       beat_armed;
  round_t     round_next;
  logic [1:0] group_next;
  round_t     round_a;
  round_t     round_b;
  logic       post_valid;
  logic [1:0] post_group;
  logic       stage_valid;
  logic [1:0] stage_group;
  round_t     stage_round;
  logic       result_valid;
  logic [1:0] result_group;
  round_t     result_round;
  logic [7:0][15:0] result;
  logic [5:1] sum_tag_valid;
  logic [2:0] sum_tag_pair [1:5];
  logic       sum_tag_write [1:5];
  logic       sum_tag_last [1:5];
  logic [5:0] sum_tag_address [1:5];
  logic [3:0] sum_tag_seq [1:5];
  logic [1:0][15:0] sum_result;
  logic         write_valid;
  logic [1:0]   write_memory;
  logic [5:0]   write_address;
  logic [255:0] write_data;
  logic         write_fb1;
  logic         write_ib0;
  logic         write_ib1;
  logic         beat_valid;
  logic         beat_last;
  logic [3:0]   beat_seq;
  logic [127:0] beat_data;
  logic         write_done;
  pass_e        write_done_kind;
  logic [3:0]   write_done_seq;

  // inverse output queue
  logic [127:0] beat_queue [4];
  logic         beat_queue_last [4];
  logic [3:0]   beat_queue_seq [4];
  logic [2:0]   beat_count;
  logic [1:0]   beat_head;
  logic [1:0]   beat_tail;
  logic         pop;
  logic [1:0]   pending_beats;
  logic         beat_done;

  // completions
  logic         done_wait;
  logic [3:0]   done_wait_seq;

  xform_sched u_sched (
    .clk        (clk),
    .rst_n      (rst_n),
    .pass_valid (pass_valid),
    .pass_ready (pass_ready),
    .pass_kind  (pass_kind),
    .pass_job   (pass_job),
    .stall      (stall),
    .word       (word),
    .read_fb0   (read_fb0),
    .read_ib0   (read_ib0),
    .read_fb1   (read_fb1),
    .read_ib1   (read_ib1),
    .read_lf    (read_lf),
    .fb0_address(read_fb0_address),
    .ib0_address(read_ib0_address),
    .fb1_address(read_fb1_address),
    .ib1_address(read_ib1_address),
    .lf_address (read_lf_address),
    .lf_eight   (read_lf_eight)
  );

  // rounds are laid out for 32 lanes
  always_comb begin
    assert (LANES == 32);
  end

  // hold the schedule when a beat could overflow the queue or a read meets a write; the
  // queue has room for the two steps in flight, so recon's ready does not reach the reads.
  // The inverse buffers take writes a cycle after their grant, and no read may meet that cycle.
  assign pop           = xf_valid && xf_ready;
  assign pending_beats = 2'(stage1.valid && stage1.beat) + 2'(stage2.valid && stage2.beat);
  assign write_fb1     = write_valid && write_memory == MEM_FB1;
  assign write_ib0     = write_valid && write_memory == MEM_IB0;
  assign write_ib1     = write_valid && write_memory == MEM_IB1;
  assign stall = (word.beat && beat_count + 3'(pending_beats) >= 3'd4)
              || (read_fb1 && write_fb1) || (read_ib0 && (write_ib0 || ib0_busy))
              || (read_ib1 && (write_ib1 || ib1_busy));
  assign go    = word.valid && !stall;

  // merge back-end writes with schedule reads
  assign fb0_req   = go && read_fb0;
  assign fb0_addr  = read_fb0_address;
  assign fb1_req   = (go && read_fb1) || write_fb1;
  assign fb1_we    = write_fb1;
  assign fb1_addr  = write_fb1 ? write_address : read_fb1_address;
  assign fb1_wdata = write_data;
  assign ib0_req   = (go && read_ib0) || write_ib0;
  assign ib0_we    = write_ib0;
  assign ib0_addr  = write_ib0 ? write_address : read_ib0_address;
  assign ib0_wdata = write_data;
  assign ib1_req   = (go && read_ib1) || write_ib1;
  assign ib1_we    = write_ib1;
  assign ib1_addr  = write_ib1 ? write_address : read_ib1_address;
  assign ib1_wdata = write_data;
  assign lf_req    = go && read_lf;
  assign lf_addr   = read_lf_address;

  // step pipeline, aligned with the memory read and its capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1.valid <= 1'b0;
      stage2.valid <= 1'b0;
      fb0_read_d   <= 1'b0;
      ib0_read_d   <= 1'b0;
      fb1_read_d   <= 1'b0;
      ib1_read_d   <= 1'b0;
      lf_read_d    <= 1'b0;
    end else begin
      stage1.valid <= go;
      stage2.valid <= stage1.valid;
      fb0_read_d   <= go && read_fb0;
      ib0_read_d   <= go && read_ib0;
      fb1_read_d   <= go && read_fb1;
      ib1_read_d   <= go && read_ib1;
      lf_read_d    <= go && read_lf;
    end
  end

  always_ff @(posedge clk) begin
    stage1[$bits(step_t) - 2:0] <= word[$bits(step_t) - 2:0];
    stage2[$bits(step_t) - 2:0] <= stage1[$bits(step_t) - 2:0];
  end

  // capture every read in the cycle after it, whatever the lanes do
  clock_gate u_fb0_gate (.clk(clk), .en(fb0_read_d), .scan_en(scan_en), .gclk(fb0_clock));
  clock_gate u_ib0_gate (.clk(clk), .en(ib0_read_d), .scan_en(scan_en), .gclk(ib0_clock));
  clock_gate u_fb1_gate (.clk(clk), .en(fb1_read_d), .scan_en(scan_en), .gclk(fb1_clock));
  clock_gate u_ib1_gate (.clk(clk), .en(ib1_read_d), .scan_en(scan_en), .gclk(ib1_clock));
  clock_gate u_lf_gate  (.clk(clk), .en(lf_read_d),  .scan_en(scan_en), .gclk(lf_clock));

  always_ff @(posedge fb0_clock) begin
    fb0_word <= fb0_rdata;
  end

  always_ff @(posedge ib0_clock) begin
    ib0_word <= ib0_rdata;
  end

  always_ff @(posedge fb1_clock) begin
    fb1_word <= fb1_rdata;
  end

  always_ff @(posedge ib1_clock) begin
    ib1_word <= ib1_rdata;
  end

  // The forward LFNST of a 4x4 or 8x8 block keeps the outputs at raster positions 0, 1, 2, 4,
  // 5, 8, 9 and 12 of the top-left group. Output row r is byte r and byte 16 + r of a table
  // word, so the other rows are read as zero and their outputs come out zero.
  localparam logic [15:0] KEPT_ROWS = 16'b0001_0011_0011_0111;

  logic         lf_eight_d;
  logic [255:0] lf_keep;

  always_ff @(posedge clk) begin
    lf_eight_d <= read_lf_eight;
  end

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      lf_keep[8 * b +: 8] = {8{KEPT_ROWS[b % 16] || !lf_eight_d}};
    end
  end

  always_ff @(posedge lf_clock) begin
    lf_word <= lf_rdata & lf_keep;
  end

  // gate the back end on valid steps
  assign advance = stage2.valid;

  clock_gate u_lanes_gate (.clk(clk), .en(advance), .scan_en(scan_en), .gclk(lanes_clock));
  clock_gate u_low_gate (
    .clk    (clk),
    .en     (advance && (stage2.low_load || stage2.low_shift)),
    .scan_en(scan_en),
    .gclk   (low_clock)
  );
  clock_gate u_high_gate (
    .clk    (clk),
    .en     (advance && (stage2.high_load || stage2.high_shift)),
    .scan_en(scan_en),
    .gclk   (high_clock)
  );

  // the feed decodes its selects from stage 1, so that they are registered along with stage 2
  xform_feed u_feed (
    .clk             (clk),
    .clk_lanes       (lanes_clock),
    .clk_low         (low_clock),
    .clk_high        (high_clock),
    .select_next     (stage1.select),
    .step_next       (stage1.step[2:0]),
    .first_next      (stage1.first),
    .column_half_next(stage1.column_half),
    .row_high_next   (stage1.row_high),
    .tile_row_next   (stage1.tile_row),
    .pre_add_next    (stage1.pre_add),
    .unstaggered_next(stage1.unstaggered),
    .high_source_next(stage1.high_source),
    .line_source     (stage2.low_load ? stage2.low_source : stage2.high_source),
    .low_load        (stage2.low_load),
    .high_load       (stage2.high_load),
    .shift_mode      (stage2.shift_mode),
    .fb0_word        (fb0_word),
    .ib0_word        (ib0_word),
    .fb1_word        (fb1_word),
    .ib1_word        (ib1_word),
    .feed            (feed)
  );

  // lane control, group g runs g steps behind group 0 except in the LFNST passes
  always_comb begin
    lane_ctl0.step        = stage2.main;
    lane_ctl0.first       = stage2.first;
    lane_ctl0.unstaggered = stage2.unstaggered;
    lane_ctl0.mode        = stage2.mode;
    lane_ctl0.size        = stage2.size;
    lane_ctl0.base        = stage2.base;
    lane_ctl0.interleave  = stage2.interleave;
    lane_ctl0.column_map  = stage2.column_map;
    lane_ctl0.round_low   = stage2.round_low;
    lane_ctl0.shift       = stage2.shift;
    lane_ctl0.tile_data   = stage2.tile_data;
  end

  always_comb begin
    lane_ctl1.step        = stage1.main;
    lane_ctl1.first       = stage1.first;
    lane_ctl1.unstaggered = stage1.unstaggered;
    lane_ctl1.mode        = stage1.mode;
    lane_ctl1.size        = stage1.size;
    lane_ctl1.base        = stage1.base;
    lane_ctl1.interleave  = stage1.interleave;
    lane_ctl1.column_map  = stage1.column_map;
    lane_ctl1.round_low   = stage1.round_low;
    lane_ctl1.shift       = stage1.shift;
    lane_ctl1.tile_data   = stage1.tile_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 1; g < 4; g++) begin
        lane_delay[g].step <= 1'b0;
      end
    end else if (advance) begin
      lane_delay[1] <= lane_ctl0;
      lane_delay[2] <= lane_delay[1];
      lane_delay[3] <= lane_delay[2];
    end
  end

  always_comb begin
    group_ctl[0] = lane_ctl0;
    for (int g = 1; g < 4; g++) begin
      if (lane_ctl0.step && lane_ctl0.unstaggered) begin
        group_ctl[g] = lane_ctl0;
      end else begin
        group_ctl[g] = lane_delay[g];
        group_ctl[g].step = lane_delay[g].step && !lane_delay[g].unstaggered;
      end
    end
  end

  // what each group does at the next advance, for the coefficient phases a step ahead
  always_comb begin
    ahead_ctl[0] = lane_ctl1;
    for (int g = 1; g < 4; g++) begin
      if (lane_ctl1.step && lane_ctl1.unstaggered) begin
        ahead_ctl[g] = lane_ctl1;
      end else begin
        if (!advance) begin
          ahead_ctl[g] = lane_delay[g];
        end else if (g == 1) begin
          ahead_ctl[g] = lane_ctl0;
        end else begin
          ahead_ctl[g] = lane_delay[g - 1];
        end
        ahead_ctl[g].step = ahead_ctl[g].step && !ahead_ctl[g].unstaggered;
      end
    end
  end

  // the multiply and accumulate stages of each group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        multiply_step[g] <= 1'b0;
        acc_step[g]      <= 1'b0;
      end
    end else if (advance) begin
      for (int g = 0; g < 4; g++) begin
        multiply_step[g] <= group_ctl[g].step;
        acc_step[g]      <= multiply_step[g] && !multiply_tile[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int g = 0; g < 4; g++) begin
        if (group_ctl[g].step && group_ctl[g].first) begin
          held_mode[g] <= group_ctl[g].mode;
          held_size[g] <= group_ctl[g].size;
        end
        multiply_tile[g]  <= group_ctl[g].tile_data;
        multiply_first[g] <= group_ctl[g].first;
        multiply_low[g]   <= group_ctl[g].round_low;
        multiply_shift[g] <= group_ctl[g].shift;
        acc_round_low[g]  <= 16'd1 << 4'(multiply_shift[g] - 4'd1);
        acc_round_high[g] <= multiply_low[g] ? 16'd0 : 16'd1 << 4'(multiply_shift[g] - 4'd1);
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : gen_group
    logic [2:0]  mode;
    logic [1:0]  size;
    logic [2:0]  ahead_mode;
    logic [1:0]  ahead_size;
    logic [2:0]  ahead_held_mode;
    logic [1:0]  ahead_held_size;
    logic [4:0]  ahead_base;
    logic [1:0]  column;
    logic        ahead_clock;

    assign mode = group_ctl[g].first ? group_ctl[g].mode : held_mode[g];
    assign size = group_ctl[g].first ? group_ctl[g].size : held_size[g];

    // phases move when the group's next step is in the first pipeline stage
    clock_gate u_ahead_gate (
      .clk    (clk),
      .en     (stage1.valid && ahead_ctl[g].step),
      .scan_en(scan_en),
      .gclk   (ahead_clock)
    );

    always_ff @(posedge ahead_clock) begin
      if (ahead_ctl[g].first) begin
        ahead_held_mode <= ahead_ctl[g].mode;
        ahead_held_size <= ahead_ctl[g].size;
      end
    end

    assign ahead_mode = ahead_ctl[g].first ? ahead_ctl[g].mode : ahead_held_mode;
    assign ahead_size = ahead_ctl[g].first ? ahead_ctl[g].size : ahead_held_size;

    // column block of this group in rows of 16 or 32 samples
    always_comb begin
      case (ahead_ctl[g].column_map)
        2'd1:    column = 2'(g / 2);
        2'd2:    column = 2'(g % 2);
        2'd3:    column = 2'(g);
        default: column = 2'd0;
      endcase
    end

    assign ahead_base  = ahead_ctl[g].base | {column, 3'd0};

    for (genvar i = 0; i < 8; i++) begin : gen_lane
      logic signed [16:0] data;
      logic               tile_copy;
      logic               first_copy;

      // Each lane has its own copy of the data select and the accumulator load, because one
      // flop for the group would drive over two hundred loads. Keep stops their merging.
      (* keep *) always_ff @(posedge clk) begin
        if (advance) begin
          tile_copy <= group_ctl[g].tile_data;
        end
      end

      (* keep *) always_ff @(posedge clk) begin
        if (advance) begin
          first_copy <= multiply_first[g];
        end
      end

      assign data = tile_copy ? 17'($signed(ib0_word[16 * (4 * g + i % 4) +: 16]))
                              : $signed(feed[2 * g + i / 4]);

      xform_lane #(.INDEX(i)) u_lane (
        .clk             (lanes_clock),
        .clk_ahead       (ahead_clock),
        .ahead_first     (ahead_ctl[g].first),
        .ahead_mode      (ahead_mode),
        .ahead_size      (ahead_size),
        .ahead_base      (ahead_base),
        .ahead_interleave(ahead_ctl[g].interleave),
        .step            (group_ctl[g].step),
        .mode            (mode),
        .size            (size),
        .table_coef      (lf_word[8 * (16 * (i / 4) + 4 * g + i % 4) +: 8]),
        .data            (data),
        .acc_step        (acc_step[g]),
        .acc_first       (first_copy),
        .round_value     ((i < 4) ? acc_round_low[g] : acc_round_high[g]),
        .product         (product[8 * g + i]),
        .acc             (acc[8 * g + i])
      );
    end
  end

  // a round's results leave its lanes one group a step, from 3 steps after its last step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token         <= '0;
      beat_armed    <= 1'b0;
      stage_valid   <= 1'b0;
      result_valid  <= 1'b0;
      sum_tag_valid <= '0;
    end else if (advance) begin
      token         <= {token[5:1], stage2.main && stage2.last};
      beat_armed    <= |token[5:2] && round_next.pattern == PATTERN_BEAT
                    && round_next.groups[group_next];
      stage_valid   <= post_valid;
      result_valid  <= stage_valid;
      sum_tag_valid <= {sum_tag_valid[4:1], stage2.main && stage2.tile_data};
    end
  end

  // one-hot copies of token[6:3], one for each lane of the post group select
  for (genvar i = 0; i < 8; i++) begin : gen_post_select
    logic [3:0] hot;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        hot <= '0;
      end else if (advance) begin
        hot <= token[5:2];
      end
    end

    assign post_hot[i] = hot;
  end

  always_comb begin
    post_valid = |token[6:3];
    post_group = token[4] ? 2'd1 : token[5] ? 2'd2 : token[6] ? 2'd3 : 2'd0;
  end

  // the beat decision of the next step, so that the queue enables come from a register
  assign round_next = token[2] ? round_a : round_b;
  assign group_next = token[3] ? 2'd1 : token[4] ? 2'd2 : token[5] ? 2'd3 : 2'd0;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (stage2.main && stage2.last) begin
        round_a <= stage2.round;
      end
      if (token[2]) begin
        round_b <= round_a;
      end
      stage_group  <= post_group;
      stage_round  <= round_b;
      result_group <= stage_group;
      result_round <= stage_round;
      sum_tag_pair[1]    <= stage2.step[2:0];
      sum_tag_write[1]   <= stage2.sum_write;
      sum_tag_last[1]    <= stage2.sum_last;
      sum_tag_address[1] <= stage2.sum_address;
      sum_tag_seq[1]     <= stage2.round.seq;
      for (int k = 2; k <= 5; k++) begin
        sum_tag_pair[k]    <= sum_tag_pair[k - 1];
        sum_tag_write[k]   <= sum_tag_write[k - 1];
        sum_tag_last[k]    <= sum_tag_last[k - 1];
        sum_tag_address[k] <= sum_tag_address[k - 1];
        sum_tag_seq[k]     <= sum_tag_seq[k - 1];
      end
    end
  end

  xform_post u_post (
    .clk       (lanes_clock),
    .group_hot (post_hot),
    .combine   (round_b.combine),
    .interleave(round_b.interleave),
    .shift     (round_b.shift),
    .acc       (acc),
    .beat      (beat_data),
    .result    (result)
  );

  // inverse rows: a beat a step, straight from the lanes
  assign beat_valid = advance && beat_armed;
  assign beat_last  = round_b.pass_last && post_group == (round_b.groups[3] ? 2'd3 : 2'd1);
  assign beat_seq   = round_b.seq;

  xform_lfnst_sum u_sum (
    .clk    (lanes_clock),
    .product(product),
    .result (sum_result)
  );

  xform_collect u_collect (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .result_valid (result_valid),
    .result_group (result_group),
    .result_round (result_round),
    .result       (result),
    .sum_valid    (sum_tag_valid[5]),
    .sum_pair     (sum_tag_pair[5]),
    .sum_write    (sum_tag_write[5]),
    .sum_last     (sum_tag_last[5]),
    .sum_address  (sum_tag_address[5]),
    .sum_seq      (sum_tag_seq[5]),
    .sum_result   (sum_result),
    .write_valid  (write_valid),
    .write_memory (write_memory),
    .write_address(write_address),
    .write_data   (write_data),
    .done_valid   (write_done),
    .done_kind    (write_done_kind),
    .done_seq     (write_done_seq)
  );

  // inverse output queue, so that the lanes can stop two steps after recon does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      beat_head  <= '0;
      beat_tail  <= '0;
    end else begin
      beat_count <= 3'(beat_count - 3'(pop) + 3'(beat_valid));
      beat_head  <= 2'(beat_head + 2'(pop));
      beat_tail  <= 2'(beat_tail + 2'(beat_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      beat_queue[beat_tail]      <= beat_data;
      beat_queue_last[beat_tail] <= beat_last;
      beat_queue_seq[beat_tail]  <= beat_seq;
    end
  end

  assign xf_valid  = beat_count != 3'd0;
  assign xf_data   = beat_queue[beat_head];
  assign beat_done = pop && beat_queue_last[beat_head];

  // completions, one a cycle: a pass that writes is done in the cycle of its last write, an
  // inverse-row pass one cycle after recon takes its last beat, later if a write is done then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_wait <= 1'b0;
    end else begin
      done_wait <= beat_done || (done_wait && write_done);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_done) begin
      done_wait_seq <= beat_queue_seq[beat_head];
    end
  end

  assign pass_done      = write_done || done_wait;
  assign pass_done_kind = write_done ? write_done_kind : PASS_I2;
  assign pass_done_seq  = write_done ? write_done_seq : done_wait_seq;

  // a full queue or a pending completion never meets another one
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(beat_valid && beat_count == 3'd4 && !pop));
      assert (!(beat_done && done_wait && write_done));
      assert (!(stall && word.valid && !word.beat && !(read_fb1 || read_ib0 || read_ib1)));
    end
  end

endmodule
