// Transform lane array schedule: passes, rounds, steps and reads
module xform_sched
  import intra_trial_pkg::*;
  import xform_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pass_valid,
  output logic       pass_ready,
  input  pass_e      pass_kind,
  input  job_t       pass_job,

  input  logic       stall,
  output step_t      word,

  output logic       read_fb0,
  output logic       read_ib0,
  output logic       read_fb1,
  output logic       read_ib1,
  output logic       read_lf,
  output logic [5:0] fb0_address,
  output logic [5:0] ib0_address,
  output logic [5:0] fb1_address,
  output logic [5:0] ib1_address,
  output logic [7:0] lf_address,
  output logic       lf_eight
);

  // steps the back end needs after the last round to write everything
  localparam logic [3:0] DRAIN_STEPS = 4'd10;

  pass_t      current;
  logic       current_valid;
  logic       current_lead;
  logic [4:0] step;
  logic [4:0] round;
  pass_t      next;
  logic       next_valid;
  logic [1:0] quiet;
  logic [3:0] drain;
  logic [5:0] beat_plan;
  logic       tile_tail;

  step_t      issue;
  logic       issue_read_fb0;
  logic       issue_read_ib0;
  logic       issue_read_fb1;
  logic       issue_read_ib1;
  logic       issue_read_lf;
  logic [5:0] issue_fb0_address;
  logic [5:0] issue_ib0_address;
  logic [5:0] issue_fb1_address;
  logic [5:0] issue_ib1_address;
  logic [7:0] issue_lf_address;
  logic       load;

  pass_t      incoming;
  logic       accept;
  logic       hand_over;
  logic       take_now;
  logic       go;
  logic       main_step;
  logic       lead_step;
  logic       gap_step;
  logic       step_last;
  logic       round_last;
  logic       pass_end;
  logic       prefetch_round;
  logic       prefetch_pass;
  logic [4:0] current_last_step;
  logic [4:0] current_last_round;

  function automatic logic [4:0] last_step(input pass_t p);
    logic even_odd;
    case (p.kind)
      PASS_F1: begin
        even_odd = !p.dst_h && p.log2w >= 3'd3;
        return 5'((6'd1 << (p.log2w - 3'(even_odd))) - 6'd1);
      end
      PASS_F2, PASS_I1: begin
        even_odd = !p.dst_v && p.log2h >= 3'd3;
        return 5'((6'd1 << (p.log2h - 3'(even_odd))) - 6'd1);
      end
      PASS_I2: return 5'((6'd1 << p.log2w) - 6'd1);
      default: return (p.log2w >= 3'd3 && p.log2h >= 3'd3) ? 5'd23 : 5'd7;
    endcase
  endfunction

  function automatic logic [4:0] last_round(input pass_t p);
    logic [3:0] area;
    area = {1'b0, p.log2w} + {1'b0, p.log2h};
    if (p.kind == PASS_F3 || p.kind == PASS_I0 || area <= 4'd5) begin
      return 5'd0;
    end
    return 5'((6'd1 << (area - 4'd5)) - 6'd1);
  endfunction

  // passes that read two words into the line register per round
  function automatic logic uses_line(input pass_t p);
    return (p.kind == PASS_F1) || (p.kind == PASS_I1 && p.log2h == 3'd2)
        || (p.kind == PASS_I2 && p.log2w == 3'd2);
  endfunction

  function automatic logic unstaggered(input pass_t p);
    return (p.kind == PASS_F3) || (p.kind == PASS_I0);
  endfunction

  function automatic logic [1:0] line_memory(input pass_t p);
    case (p.kind)
      PASS_F1: return p.res_in_inv ? MEM_IB0 : MEM_FB0;
      PASS_I1: return MEM_IB0;
      default: return MEM_IB1;
    endcase
  endfunction

  // line register words of round q: low (A) and high (B)
  function automatic logic [5:0] low_address(input pass_t p, input logic [4:0] q);
    logic [5:0] row;
    case (p.kind)
      PASS_F1: begin
        if (p.log2w == 3'd5) begin
          row = q[0] ? 6'((6'd1 << p.log2h) - 6'd1 - 6'(q >> 1)) : 6'(q >> 1);
          return 6'(p.res_base + (row << 1));
        end
        return 6'(p.res_base + 6'(q));
      end
      PASS_I1: return 6'(p.coef_base + (6'(q) << 1));
      default: return 6'(6'(q) << 1);
    endcase
  endfunction

  function automatic logic [5:0] high_address(input pass_t p, input logic [4:0] q);
    if (p.kind == PASS_F1 && p.log2w != 3'd5) begin
      return 6'(p.res_base + (6'd1 << (p.log2w + p.log2h - 3'd4)) - 6'd1 - 6'(q));
    end
    return 6'(low_address(p, q) + 6'd1);
  endfunction

  // a memory whose capture register the pass still reads in its last step
  function automatic logic holds(input pass_t p, input logic [1:0] memory);
    case (p.kind)
      PASS_F3, PASS_I0: return memory == MEM_IB0;
      PASS_I1: return memory == MEM_IB0 && p.log2h != 3'd2;
      PASS_I2: return memory == MEM_IB1 && p.log2w != 3'd2;
      default: return 1'b0;
    endcase
  endfunction

  assign current_last_step  = last_step(current);
  assign current_last_round = last_round(current);

  // what the front issues in this cycle
  // the inverse LFNST multiplies the held u_inv_buf0 tile one step after its last step, so the
  // step after it reads nothing
  assign lead_step  = current_valid && current_lead && !tile_tail;
  assign gap_step   = current_valid && !current_lead && !tile_tail && unstaggered(current)
                   && quiet != 2'd3 && step == 5'd0;
  assign main_step  = current_valid && !current_lead && !tile_tail && !gap_step;
  assign step_last  = step == current_last_step;
  assign round_last = round == current_last_round;
  assign pass_end   = main_step && step_last && round_last;

  // the last step of a round reads the next round's low word
  assign prefetch_round = main_step && step_last && !round_last && uses_line(current);
  assign prefetch_pass  = pass_end && next_valid && uses_line(next)
                       && !holds(current, line_memory(next));

  // the decoded step waits in the issue register, so that memory requests leave from flops
  assign load = !word.valid || !stall;
  assign go   = issue.valid && load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word.valid <= 1'b0;
    end else if (load) begin
      word.valid <= issue.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word[$bits(step_t) - 2:0] <= issue[$bits(step_t) - 2:0];
      read_fb0    <= issue_read_fb0;
      read_ib0    <= issue_read_ib0;
      read_fb1    <= issue_read_fb1;
      read_ib1    <= issue_read_ib1;
      read_lf     <= issue_read_lf;
      fb0_address <= issue_fb0_address;
      ib0_address <= issue_ib0_address;
      fb1_address <= issue_fb1_address;
      ib1_address <= issue_ib1_address;
      lf_address  <= issue_lf_address;
      lf_eight    <= current.kind == PASS_F3 && current.log2w == current.log2h && current.log2w <= 3'd3;
    end
  end

  // decode the step
  always_comb begin
    logic [2:0] lw;
    logic [2:0] lh;
    logic [2:0] wide;
    logic       even_odd;
    logic [4:0] a;
    logic [4:0] b;
    logic [5:0] pair;
    logic [5:0] tile_offset;
    logic [5:0] quarter;
    logic [5:0] read_address;
    logic [1:0] read_memory;
    logic       read_main;

    lw       = current.log2w;
    lh       = current.log2h;
    quarter  = 6'(6'd1 << (lw - 3'd2));
    wide     = (lw >= 3'd3) ? 3'(lw - 3'd3) : 3'd0;
    a        = '0;
    b        = '0;
    even_odd = 1'b0;
    pair     = '0;
    tile_offset = '0;

    issue = '0;
    issue.valid = lead_step || gap_step || main_step || tile_tail
              || (!current_valid && drain != 4'd0);
    issue.main  = main_step;
    issue.first = main_step && step == 5'd0;
    issue.last  = main_step && step_last;
    issue.step  = step;
    issue.beat  = beat_plan[0];
    issue.unstaggered = main_step && unstaggered(current);
    issue.round.kind  = current.kind;
    issue.round.seq   = current.seq;
    issue.round.pass_last = round_last;

    issue_read_fb0 = 1'b0;
    issue_read_ib0 = 1'b0;
    issue_read_fb1 = 1'b0;
    issue_read_ib1 = 1'b0;
    issue_read_lf  = 1'b0;
    issue_fb0_address = '0;
    issue_ib0_address = '0;
    issue_fb1_address = '0;
    issue_ib1_address = '0;
    issue_lf_address  = 8'({current.lfnst_set, current.lfnst_cand, 5'd0}
                   + ((lw >= 3'd3 && lh >= 3'd3) ? 8'd8 : 8'd0) + 8'(step));
    read_main    = 1'b0;
    read_memory  = MEM_FB0;
    read_address = '0;

    if (main_step) begin
      case (current.kind)
        PASS_F1: begin
          even_odd = !current.dst_h && lw >= 3'd3;
          issue.mode        = current.dst_h ? MODE_FWD_DST : MODE_FWD_DCT;
          issue.size        = 2'(lw - 3'd2);
          issue.interleave  = lw >= 3'd3;
          issue.column_map  = (lw == 3'd4) ? 2'd1 : (lw == 3'd5) ? 2'd3 : 2'd0;
          issue.shift       = 4'(lw + 3'd1);
          issue.select      = (lw == 3'd2) ? SELECT_F1_W4 : (lw == 3'd3) ? SELECT_F1_W8
                           : (lw == 3'd4) ? SELECT_F1_W16 : SELECT_F1_W32;
          issue.pre_add     = even_odd;
          issue.shift_mode  = (current.dst_h || lw == 3'd2) ? SHIFT_LEFT
                           : (lw == 3'd3) ? SHIFT_8 : (lw == 3'd4) ? SHIFT_16 : SHIFT_32;
          issue.high_source = line_memory(current);
          issue.low_shift   = 1'b1;
          issue.high_load   = step == 5'd0;
          issue.high_shift  = step != 5'd0;
          read_main        = step == 5'd0;
          read_memory      = line_memory(current);
          read_address     = high_address(current, round);
          issue.round.memory = MEM_FB1;
          issue.round.combine = COMBINE_NONE;
          issue.round.interleave = lw >= 3'd3;
          issue.round.shift = 4'(lw + 3'd1);
          case (lw)
            3'd2: begin
              issue.round.pattern   = PATTERN_DIRECT4;
              issue.round.address_x = 6'(6'(round) << 2);
              issue.round.groups    = (lh == 3'd2) ? 4'b0011 : 4'b1111;
            end
            3'd3, 3'd4: begin
              issue.round.pattern   = PATTERN_HALF;
              issue.round.address_x = 6'(6'(round) << 1);
              issue.round.address_y = 6'((6'(round) << 1) + 6'd1);
              issue.round.write_y   = 1'b1;
            end
            default: begin
              issue.round.pattern   = round[0] ? PATTERN_DIRECT32 : PATTERN_STORE;
              issue.round.address_x = 6'(6'(round >> 1) << 2);
              issue.round.groups    = 4'b1111;
            end
          endcase
        end

        PASS_F2: begin
          even_odd = !current.dst_v && lh >= 3'd3;
          a        = 5'(round & 5'((6'd1 << (lh - 3'd3)) - 6'd1));
          b        = 5'(round >> (lh - 3'd3));
          issue.mode        = current.dst_v ? MODE_FWD_DST : MODE_FWD_DCT;
          issue.size        = 2'(lh - 3'd2);
          issue.shift       = 4'(lh + 3'd6);
          issue.pre_add     = even_odd;
          pair = even_odd ? 6'(step)
               : (6'(step) < (6'd1 << (lh - 3'd1))) ? 6'(step)
               : 6'((6'd1 << lh) - 6'd1 - 6'(step));
          issue.row_high = !even_odd && 6'(step) >= (6'd1 << (lh - 3'd1));
          read_main     = 1'b1;
          read_memory   = MEM_FB1;
          issue.round.memory = MEM_IB0;
          issue.round.combine = COMBINE_NONE;
          issue.round.interleave = 1'b1;
          issue.round.shift = 4'(lh + 3'd6);
          if (lh >= 3'd3) begin
            issue.base        = 5'(a << 3);
            issue.interleave  = 1'b1;
            issue.select      = SELECT_F2_H8;
            issue.column_half = b[0];
            read_address     = 6'((pair << wide) + 6'(b >> 1));
            issue.round.pattern   = PATTERN_COLUMN;
            issue.round.address_x = 6'(current.coef_base + ((6'(a) << 1) << (lw - 3'd2)) + 6'(b));
            issue.round.address_y = 6'(current.coef_base + ((6'(a) << 1) << (lw - 3'd2)) + 6'(b)
                                 + quarter);
            issue.round.write_y   = 1'b1;
          end else begin
            issue.select      = SELECT_F2_H4;
            read_address     = 6'((pair << wide) + 6'(round));
            issue.round.pattern   = PATTERN_PAIR;
            issue.round.address_x = 6'(current.coef_base + (6'(round) << 1));
            issue.round.address_y = 6'(current.coef_base + (6'(round) << 1) + 6'd1);
            issue.round.write_y   = lw >= 3'd3;
          end
        end

        PASS_F3, PASS_I0: begin
          issue.mode      = MODE_LFNST;
          issue.round_low = 1'b1;
          issue.shift     = 4'd7;
          issue.tile_data = current.kind == PASS_I0;
          issue.select    = SELECT_F3;
          issue_read_lf        = 1'b1;
          read_memory    = MEM_IB0;
          tile_offset    = step[4] ? quarter : step[3] ? 6'd1 : 6'd0;
          if (current.kind == PASS_F3) begin
            read_main    = step[2:0] == 3'd0;
            read_address = 6'(current.coef_base + tile_offset);
            issue.round.pattern   = PATTERN_LFNST;
            issue.round.memory    = MEM_IB0;
            issue.round.address_y = current.coef_base;
            issue.round.write_y   = 1'b1;
            issue.round.combine   = COMBINE_HALVES;
            issue.round.shift     = 4'd7;
          end else begin
            read_main    = step == 5'd0;
            read_address = current.coef_base;
            issue.round.pattern = PATTERN_NONE;
            issue.sum_write   = step[2:0] == 3'd7;
            issue.sum_last    = step_last;
            issue.sum_address = 6'(current.coef_base + tile_offset);
          end
        end

        PASS_I1: begin
          even_odd = !current.dst_v && lh >= 3'd3;
          a        = 5'(round & 5'((6'd1 << (lh - 3'd3)) - 6'd1));
          b        = 5'(round >> (lh - 3'd3));
          issue.size        = 2'(lh - 3'd2);
          issue.shift       = 4'd7;
          issue.round.memory = MEM_IB1;
          issue.round.shift = 4'd7;
          if (lh == 3'd2) begin
            issue.mode        = current.dst_v ? MODE_INV_DST : MODE_INV_DCT;
            issue.select      = SELECT_I1_H4;
            issue.high_source = MEM_IB0;
            issue.high_load   = step == 5'd0;
            issue.shift_mode  = SHIFT_HOLD;
            read_main        = step == 5'd0;
            read_memory      = MEM_IB0;
            read_address     = high_address(current, round);
            issue.round.pattern    = PATTERN_PAIR;
            issue.round.interleave = 1'b1;
            issue.round.address_x  = 6'(6'(round) << 1);
            issue.round.address_y  = 6'((6'(round) << 1) + 6'd1);
            issue.round.write_y    = lw >= 3'd3;
          end else if (even_odd) begin
            issue.mode       = MODE_INV_EO;
            issue.base       = 5'(a << 2);
            issue.round_low  = 1'b1;
            issue.select     = SELECT_I1_EO;
            read_main       = !step[0];
            read_memory     = MEM_IB0;
            read_address    = 6'(current.coef_base + (6'(step >> 1) << (lw - 3'd2)) + 6'(b));
            issue.round.pattern   = PATTERN_COLUMN;
            issue.round.combine   = COMBINE_BUTTERFLY;
            issue.round.address_x = 6'((6'(a) << (lw - 3'd2)) + 6'(b));
            issue.round.address_y = 6'(((6'd1 << (lh - 3'd2)) - 6'd1 - 6'(a)) << (lw - 3'd2))
                                 + 6'(b);
            issue.round.write_y   = 1'b1;
          end else begin
            issue.mode       = MODE_INV_DST;
            issue.base       = 5'(a << 3);
            issue.interleave = 1'b1;
            issue.select     = SELECT_I1_DST;
            read_main       = step[1:0] == 2'd0;
            read_memory     = MEM_IB0;
            read_address    = 6'(current.coef_base + (6'(step >> 2) << (lw - 3'd2)) + 6'(b));
            issue.round.pattern    = PATTERN_COLUMN;
            issue.round.interleave = 1'b1;
            issue.round.address_x  = 6'(((6'(a) << 1) << (lw - 3'd2)) + 6'(b));
            issue.round.address_y  = 6'(((6'(a) << 1) << (lw - 3'd2)) + 6'(b) + quarter);
            issue.round.write_y    = 1'b1;
          end
        end

        default: begin
          issue.mode       = current.dst_h ? MODE_INV_DST : MODE_INV_DCT;
          issue.size       = 2'(lw - 3'd2);
          issue.interleave = lw >= 3'd3;
          issue.column_map = (lw == 3'd4) ? 2'd2 : (lw == 3'd5) ? 2'd3 : 2'd0;
          issue.shift      = 4'd10;
          issue.tile_row   = 2'(round << (3'd5 - lw));
          issue.round.pattern    = PATTERN_BEAT;
          issue.round.groups     = (lw == 3'd2 && lh == 3'd2) ? 4'b0011 : 4'b1111;
          issue.round.interleave = lw >= 3'd3;
          issue.round.shift      = 4'd10;
          read_memory     = MEM_IB1;
          if (lw == 3'd2) begin
            issue.select      = SELECT_I2_W4;
            issue.shift_mode  = SHIFT_LEFT;
            issue.high_source = MEM_IB1;
            issue.low_shift   = 1'b1;
            issue.high_load   = step == 5'd0;
            issue.high_shift  = step != 5'd0;
            read_main        = step == 5'd0;
            read_address     = high_address(current, round);
          end else begin
            issue.select  = (lw == 3'd3) ? SELECT_I2_W8 : (lw == 3'd4) ? SELECT_I2_W16
                         : SELECT_I2_W32;
            read_main    = step[1:0] == 2'd0;
            read_address = 6'((6'(round >> (lw - 3'd3)) << (lw - 3'd2)) + 6'(step >> 2));
          end
        end
      endcase
    end

    // the round's main read
    if (read_main) begin
      case (read_memory)
        MEM_FB0: begin
          issue_read_fb0    = 1'b1;
          issue_fb0_address = read_address;
        end
        MEM_IB0: begin
          issue_read_ib0    = 1'b1;
          issue_ib0_address = read_address;
        end
        MEM_FB1: begin
          issue_read_fb1    = 1'b1;
          issue_fb1_address = read_address;
        end
        default: begin
          issue_read_ib1    = 1'b1;
          issue_ib1_address = read_address;
        end
      endcase
    end

    // low word of the line register for the coming round
    if (lead_step || prefetch_round || prefetch_pass) begin
      issue.low_load  = 1'b1;
      issue.low_shift = 1'b0;
      if (prefetch_pass) begin
        issue.low_source = line_memory(next);
        read_address    = low_address(next, 5'd0);
      end else begin
        issue.low_source = line_memory(current);
        read_address    = low_address(current, lead_step ? 5'd0 : 5'(round + 5'd1));
      end
      case (issue.low_source)
        MEM_FB0: begin
          issue_read_fb0    = 1'b1;
          issue_fb0_address = read_address;
        end
        MEM_IB0: begin
          issue_read_ib0    = 1'b1;
          issue_ib0_address = read_address;
        end
        default: begin
          issue_read_ib1    = 1'b1;
          issue_ib1_address = read_address;
        end
      endcase
    end
  end

  // accept the next pass from the last round of the current one
  assign pass_ready = !next_valid && (!current_valid || round_last);

  // a pass accepted while the array is idle starts at once
  always_comb begin
    incoming.kind       = pass_kind;
    incoming.log2w      = pass_job.log2w;
    incoming.log2h      = pass_job.log2h;
    incoming.dst_h      = pass_job.dst_h;
    incoming.dst_v      = pass_job.dst_v;
    incoming.lfnst_set  = pass_job.lfnst_set;
    incoming.lfnst_cand = pass_job.lfnst_cand;
    incoming.res_in_inv = pass_job.res_in_inv;
    incoming.res_base   = pass_job.res_base;
    incoming.coef_base  = pass_job.coef_base;
    incoming.seq        = pass_job.seq;
  end

  assign accept     = pass_valid && pass_ready;
  assign hand_over  = go && pass_end;
  assign take_now   = accept && (!current_valid || (hand_over && !next_valid));

  always_ff @(posedge clk) begin
    if (accept && !take_now) begin
      next <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (take_now) begin
      current <= incoming;
    end else if (hand_over && next_valid) begin
      current <= next;
    end
  end

  // pass, round and step counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_lead  <= 1'b0;
      next_valid    <= 1'b0;
      step          <= '0;
      round         <= '0;
      quiet         <= 2'd3;
      drain         <= '0;
      beat_plan     <= '0;
      tile_tail     <= 1'b0;
    end else begin
      if (accept && !take_now) begin
        next_valid <= 1'b1;
      end
      if (go) begin
        tile_tail <= pass_end && current.kind == PASS_I0;
        beat_plan <= {1'b0, beat_plan[5:1]}
                   | ((main_step && step_last && current.kind == PASS_I2)
                      ? {issue.round.groups, 2'd0} : 6'd0);
        quiet <= main_step ? 2'd0 : (quiet == 2'd3) ? 2'd3 : 2'(quiet + 2'd1);
        if (!current_valid && drain != 4'd0) begin
          drain <= 4'(drain - 4'd1);
        end
        if (lead_step) begin
          current_lead <= 1'b0;
        end
        if (main_step) begin
          if (!step_last) begin
            step <= 5'(step + 5'd1);
          end else begin
            step <= '0;
            if (!round_last) begin
              round <= 5'(round + 5'd1);
            end else begin
              round <= '0;
              drain <= DRAIN_STEPS;
              if (next_valid) begin
                current_lead <= uses_line(next) && !prefetch_pass;
                next_valid   <= 1'b0;
              end else begin
                current_valid <= 1'b0;
              end
            end
          end
        end
      end
      if (take_now) begin
        current_valid <= 1'b1;
        current_lead  <= uses_line(incoming);
        step          <= '0;
        round         <= '0;
      end
    end
  end

endmodule
