// xform_array unit testbench
module xform_array_tb;
  import intra_trial_pkg::*;

  localparam int MAX_TRIALS = 160;
  localparam int WORDS      = 64;
  localparam int BEATS      = 128;
  localparam int TIMEOUT    = 600000;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // device under test
  logic         pass_valid;
  logic         pass_ready;
  pass_e        pass_kind;
  job_t         pass_job;
  logic         pass_done;
  pass_e        pass_done_kind;
  logic [3:0]   pass_done_seq;
  logic         xf_valid;
  logic         xf_ready;
  logic [127:0] xf_data;
  logic         fb0_req;
  logic [5:0]   fb0_addr;
  logic [255:0] fb0_rdata;
  logic         fb1_req;
  logic         fb1_we;
  logic [5:0]   fb1_addr;
  logic [255:0] fb1_wdata;
  logic [255:0] fb1_rdata;
  logic         ib0_req;
  logic         ib0_we;
  logic [5:0]   ib0_addr;
  logic [255:0] ib0_wdata;
  logic [255:0] ib0_rdata;
  logic         ib0_busy;
  logic         ib1_req;
  logic         ib1_we;
  logic [5:0]   ib1_addr;
  logic [255:0] ib1_wdata;
  logic [255:0] ib1_rdata;
  logic         ib1_busy;
  logic         lf_req;
  logic [7:0]   lf_addr;
  logic [255:0] lf_rdata;

  xform_array dut (.*);

  // stimulus and expected results
  logic [15:0]  trial_fields [MAX_TRIALS];
  logic [255:0] residual_words [MAX_TRIALS * WORDS];
  logic [255:0] dequantized_words [MAX_TRIALS * WORDS];
  logic [255:0] table_words [256];
  logic [255:0] expect_f1 [MAX_TRIALS * WORDS];
  logic [255:0] expect_f2 [MAX_TRIALS * WORDS];
  logic [255:0] expect_f3 [MAX_TRIALS * WORDS];
  logic [255:0] expect_i0 [MAX_TRIALS * WORDS];
  logic [255:0] expect_i1 [MAX_TRIALS * WORDS];
  logic [127:0] expect_i2 [MAX_TRIALS * BEATS];
  logic [31:0]  counts [7];
  logic [7:0]   script [64];

  // memories
  logic [255:0] fb0_mem [64];
  logic [255:0] fb1_mem [64];
  logic [255:0] ib0_mem [64];
  logic [255:0] ib1_mem [64];
  logic [255:0] lf_mem [256];

  // trial state
  int  trial_count;
  int  phase_start [6];
  int  phase_end [6];
  int  script_length;
  int  script_next;
  int  phase;
  bit  issued [MAX_TRIALS][6];
  bit  done [MAX_TRIALS][6];
  int  accept_cycle [MAX_TRIALS][6];
  int  done_cycle [MAX_TRIALS][6];
  bit  quant_done [MAX_TRIALS];
  bit  aborted [MAX_TRIALS];
  int  steps [MAX_TRIALS][6];
  bit  holds [MAX_TRIALS];
  int  coef_base [MAX_TRIALS];
  int  res_base [MAX_TRIALS];
  int  written [MAX_TRIALS][6][WORDS];
  int  beat_index [MAX_TRIALS];
  int  next_f1;
  int  quant_trial;
  int  quant_until;
  int  cycle;
  int  errors;
  int  checked_words;
  int  checked_beats;
  int  main_steps;
  int  lead_steps;
  int  gap_steps;
  int  pass_prefetches;
  int  beat_stalls;
  int  memory_stalls;
  int  queue_full;
  int  late_completions;
  int  transitions [6][6];
  int  last_main_cycle;
  int  last_main_kind;
  int  other_reads;
  bit  presented;
  int  reset_cycle;
  int  phase_main_steps_start;
  int  phase_main_steps_end;
  int  presented_trial;
  pass_e presented_kind;
  string data_dir;
  bit  trace;

  function automatic int log2w(int t);
    return int'(trial_fields[t][2:0]);
  endfunction

  function automatic int log2h(int t);
    return int'(trial_fields[t][5:3]);
  endfunction

  function automatic bit is_lfnst(int t);
    return trial_fields[t][8];
  endfunction

  function automatic bit in_inv(int t);
    return trial_fields[t][12];
  endfunction

  function automatic int coefs(int t);
    return 1 << (log2w(t) + log2h(t));
  endfunction

  function automatic bit alone(int t);
    return coefs(t) > 256 || in_inv(t);
  endfunction

  function automatic int pass_index(pass_e kind);
    return int'(kind);
  endfunction

  // words or beats a pass must write
  function automatic int expected_count(int t, pass_e kind);
    int w;
    int h;
    w = 1 << log2w(t);
    h = 1 << log2h(t);
    case (kind)
      PASS_F1: return (h / 2) * ((w >= 8) ? w / 8 : 1);
      PASS_F2, PASS_I1: return w * h / 16;
      PASS_F3: return 1;
      PASS_I0: return (w >= 8 && h >= 8) ? 3 : 1;
      default: return w * h / 8;
    endcase
  endfunction

  function automatic bit i0_word(int t, int offset);
    int quarter;
    quarter = (1 << log2w(t)) / 4;
    if (w_and_h_eight(t)) begin
      return offset == 0 || offset == 1 || offset == quarter;
    end
    return offset == 0;
  endfunction

  function automatic bit w_and_h_eight(int t);
    return log2w(t) >= 3 && log2h(t) >= 3;
  endfunction

  function automatic bit running(int t, pass_e kind);
    return issued[t][pass_index(kind)] && !done[t][pass_index(kind)];
  endfunction

  task automatic error(string message);
    errors++;
    if (errors <= 20) begin
      $display("xform_array_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  // staged writes of the inverse buffers hold the port for a cycle, and other clients' writes
  // to u_inv_buf0 do the same at random
  always @(posedge clk) begin
    if (!rst_n) begin
      ib0_busy <= 1'b0;
      ib1_busy <= 1'b0;
    end else begin
      ib0_busy <= (ib0_req && ib0_we) || (!ib0_req && $urandom_range(7) == 0);
      ib1_busy <= ib1_req && ib1_we;
    end
  end

  always @(posedge clk) begin
    if (rst_n && (ib0_busy && ib0_req && !ib0_we || ib1_busy && ib1_req && !ib1_we)) begin
      error("read of an inverse buffer in the cycle of a staged write");
    end
  end

  // memory models: read before write, garbage after a cycle without a request
  always @(posedge clk) begin
    if (fb0_req) begin
      fb0_rdata <= fb0_mem[fb0_addr];
    end else if ($urandom_range(3) == 0) begin
      fb0_rdata <= fb0_mem[$urandom_range(63)];
      other_reads++;
    end else begin
      fb0_rdata <= {8{$urandom}};
    end
    if (fb1_req) begin
      fb1_rdata <= fb1_mem[fb1_addr];
      if (fb1_we) begin
        fb1_mem[fb1_addr] <= fb1_wdata;
      end
    end else begin
      fb1_rdata <= {8{$urandom}};
    end
    if (ib0_req) begin
      ib0_rdata <= ib0_mem[ib0_addr];
      if (ib0_we) begin
        ib0_mem[ib0_addr] <= ib0_wdata;
      end
    end else if ($urandom_range(3) == 0) begin
      ib0_rdata <= ib0_mem[$urandom_range(63)];
      other_reads++;
    end else begin
      ib0_rdata <= {8{$urandom}};
    end
    if (ib1_req) begin
      ib1_rdata <= ib1_mem[ib1_addr];
      if (ib1_we) begin
        ib1_mem[ib1_addr] <= ib1_wdata;
      end
    end else begin
      ib1_rdata <= {8{$urandom}};
    end
    if (lf_req) begin
      lf_rdata <= lf_mem[lf_addr];
    end else begin
      lf_rdata <= {8{$urandom}};
    end
  end

  // u_fwd_buf0 is read only by an F1 pass on a residual there
  function automatic bit fb0_reader();
    for (int t = 0; t < trial_count; t++) begin
      if (running(t, PASS_F1) && !in_inv(t)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n && fb0_req && !fb0_reader()) begin
      error("u_fwd_buf0 read with no F1 pass on a residual there");
    end
  end

  // owner of an ib0 write: the trial whose region holds the word and that runs an ib0 pass
  function automatic int ib0_owner(int address, output pass_e kind);
    for (int t = 0; t < trial_count; t++) begin
      if (holds[t] && address >= coef_base[t] && address < coef_base[t] + coefs(t) / 16) begin
        if (running(t, PASS_F2)) begin
          kind = PASS_F2;
          return t;
        end
        if (running(t, PASS_F3)) begin
          kind = PASS_F3;
          return t;
        end
        if (running(t, PASS_I0)) begin
          kind = PASS_I0;
          return t;
        end
      end
    end
    kind = PASS_F2;
    return -1;
  endfunction

  function automatic int single_running(pass_e kind);
    int owner;
    owner = -1;
    for (int t = 0; t < trial_count; t++) begin
      if (running(t, kind)) begin
        owner = (owner == -1) ? t : -2;
      end
    end
    return owner;
  endfunction

  // check every write and beat, and every completion
  always @(posedge clk) begin
    int t;
    int offset;
    pass_e kind;
    if (rst_n) begin
      cycle++;
      if (dut.go && dut.word.main) begin
        main_steps++;
        for (int k = 0; k < trial_count; k++) begin
          if (running(k, dut.u_sched.current.kind) && (k % 16) == int'(dut.u_sched.current.seq)) begin
            steps[k][pass_index(dut.u_sched.current.kind)]++;
          end
        end
      end
      // passes that follow each other within four steps
      if (dut.go && dut.word.main && dut.word.first && dut.u_sched.round == 5'd0) begin
        if (last_main_kind >= 0 && cycle - last_main_cycle <= 4) begin
          transitions[last_main_kind][pass_index(dut.u_sched.current.kind)]++;
        end
      end
      if (dut.go && dut.word.main) begin
        last_main_cycle = cycle;
        last_main_kind  = pass_index(dut.u_sched.current.kind);
      end
      lead_steps      += int'(dut.go && dut.u_sched.lead_step);
      gap_steps       += int'(dut.go && dut.u_sched.gap_step);
      pass_prefetches += int'(dut.go && dut.u_sched.prefetch_pass);
      beat_stalls     += int'(dut.word.valid && dut.stall && dut.word.beat);
      memory_stalls   += int'(dut.word.valid && dut.stall && !dut.word.beat);
      queue_full      += int'(dut.beat_count == 3'd4);
      late_completions += int'(dut.done_wait && dut.write_done);

      if (fb1_req && fb1_we) begin
        t = single_running(PASS_F1);
        if (t < 0) begin
          error($sformatf("u_fwd_buf1 write to %0d with %0d F1 passes running", fb1_addr, -t));
        end else begin
          written[t][pass_index(PASS_F1)][fb1_addr]++;
          checked_words++;
          if (int'(fb1_addr) >= expected_count(t, PASS_F1)) begin
            error($sformatf("trial %0d F1 wrote word %0d outside the block", t, fb1_addr));
          end else if (fb1_wdata !== expect_f1[t * WORDS + int'(fb1_addr)]) begin
            error($sformatf("trial %0d F1 word %0d: got %h expected %h", t, fb1_addr, fb1_wdata,
                            expect_f1[t * WORDS + int'(fb1_addr)]));
          end
        end
      end

      if (ib0_req && ib0_we) begin
        t = ib0_owner(int'(ib0_addr), kind);
        if (t < 0) begin
          error($sformatf("u_inv_buf0 write to %0d outside every running pass", ib0_addr));
        end else begin
          offset = int'(ib0_addr) - coef_base[t];
          written[t][pass_index(kind)][offset]++;
          checked_words++;
          case (kind)
            PASS_F2: begin
              if (ib0_wdata !== expect_f2[t * WORDS + offset]) begin
                error($sformatf("trial %0d F2 tile %0d: got %h expected %h", t, offset, ib0_wdata,
                                expect_f2[t * WORDS + offset]));
              end
            end
            PASS_F3: begin
              if (offset != 0) begin
                error($sformatf("trial %0d F3 wrote tile %0d", t, offset));
              end else if (ib0_wdata !== expect_f3[t * WORDS]) begin
                error($sformatf("trial %0d F3 tile: got %h expected %h", t, ib0_wdata,
                                expect_f3[t * WORDS]));
              end
            end
            default: begin
              if (!i0_word(t, offset)) begin
                error($sformatf("trial %0d I0 wrote tile %0d", t, offset));
              end else if (ib0_wdata !== expect_i0[t * WORDS + offset]) begin
                error($sformatf("trial %0d I0 tile %0d: got %h expected %h", t, offset, ib0_wdata,
                                expect_i0[t * WORDS + offset]));
              end
            end
          endcase
        end
      end

      if (ib1_req && ib1_we) begin
        t = single_running(PASS_I1);
        if (t < 0) begin
          error($sformatf("u_inv_buf1 write to %0d with %0d I1 passes running", ib1_addr, -t));
        end else begin
          written[t][pass_index(PASS_I1)][ib1_addr]++;
          checked_words++;
          if (int'(ib1_addr) >= expected_count(t, PASS_I1)) begin
            error($sformatf("trial %0d I1 wrote tile %0d outside the block", t, ib1_addr));
          end else if (ib1_wdata !== expect_i1[t * WORDS + int'(ib1_addr)]) begin
            error($sformatf("trial %0d I1 tile %0d: got %h expected %h", t, ib1_addr, ib1_wdata,
                            expect_i1[t * WORDS + int'(ib1_addr)]));
          end
        end
      end

      if (xf_valid && xf_ready) begin
        t = single_running(PASS_I2);
        if (t < 0) begin
          error($sformatf("beat with %0d I2 passes running", -t));
        end else begin
          checked_beats++;
          if (beat_index[t] >= expected_count(t, PASS_I2)) begin
            error($sformatf("trial %0d I2 sent too many beats", t));
          end else if (xf_data !== expect_i2[t * BEATS + beat_index[t]]) begin
            error($sformatf("trial %0d I2 beat %0d: got %h expected %h", t, beat_index[t], xf_data,
                            expect_i2[t * BEATS + beat_index[t]]));
          end
          beat_index[t]++;
        end
      end

      if (pass_done) begin
        t = -1;
        for (int k = 0; k < trial_count; k++) begin
          if (running(k, pass_done_kind) && (k % 16) == int'(pass_done_seq)) begin
            t = k;
          end
        end
        if (t < 0) begin
          error($sformatf("completion of %s seq %0d that is not running", pass_done_kind.name(),
                          pass_done_seq));
        end else begin
          complete(t, pass_done_kind);
        end
      end

      if (trace && pass_done) begin
        $display("trace %0d: done %s seq %0d", cycle, pass_done_kind.name(), pass_done_seq);
      end
      if (trace && (fb1_we && fb1_req || ib0_we && ib0_req || ib1_we && ib1_req)) begin
        $display("trace %0d: write fb1 %0d/%0d ib0 %0d/%0d ib1 %0d/%0d", cycle, fb1_req && fb1_we,
                 fb1_addr, ib0_req && ib0_we, ib0_addr, ib1_req && ib1_we, ib1_addr);
      end
      if (pass_valid && pass_ready) begin
        if (trace) begin
          $fflush();
          $display("trace %0d: accept %s trial %0d (%0dx%0d lfnst %0d dst %0d%0d inv %0d)", cycle,
                   presented_kind.name(), presented_trial, 1 << log2w(presented_trial),
                   1 << log2h(presented_trial), is_lfnst(presented_trial),
                   trial_fields[presented_trial][6], trial_fields[presented_trial][7],
                   in_inv(presented_trial));
        end
        issued[presented_trial][pass_index(presented_kind)] = 1'b1;
        accept_cycle[presented_trial][pass_index(presented_kind)] = cycle;
        presented = 1'b0;
      end
    end
  end

  task automatic complete(int t, pass_e kind);
    int count;
    int got;
    count = expected_count(t, kind);
    done[t][pass_index(kind)] = 1'b1;
    done_cycle[t][pass_index(kind)] = cycle;
    if (kind == PASS_I2) begin
      if (beat_index[t] != count) begin
        error($sformatf("trial %0d I2 done after %0d of %0d beats", t, beat_index[t], count));
      end
    end else begin
      got = 0;
      for (int w = 0; w < WORDS; w++) begin
        if (written[t][pass_index(kind)][w] > 1) begin
          error($sformatf("trial %0d %s wrote word %0d %0d times", t, kind.name(), w,
                          written[t][pass_index(kind)][w]));
        end
        got += written[t][pass_index(kind)][w];
      end
      if (got != count) begin
        error($sformatf("trial %0d %s done after %0d of %0d words", t, kind.name(), got, count));
      end
    end
    if (kind == PASS_I1) begin
      holds[t] = 1'b0;
    end
  endtask

  // quantizer stand-in: one trial at a time in order, then the dequantized block
  task automatic quantize();
    if (quant_trial < trial_count && quant_trial < phase_end[phase]) begin
      if (quant_until < 0) begin
        if (done[quant_trial][pass_index(is_lfnst(quant_trial) ? PASS_F3 : PASS_F2)]) begin
          quant_until = cycle + ((phase == 0 || phase == 4) ? 16 + $urandom_range(150)
                               : (phase == 1) ? 310 : (phase == 2) ? 1100 : (phase == 3) ? 20 : 2);
        end
      end else if (cycle >= quant_until) begin
        for (int w = 0; w < coefs(quant_trial) / 16; w++) begin
          ib0_mem[coef_base[quant_trial] + w] = dequantized_words[quant_trial * WORDS + w];
        end
        quant_done[quant_trial] = 1'b1;
        quant_trial++;
        quant_until = -1;
      end
    end
  endtask

  // a trial's coefficient region and residual, when it may start
  function automatic bit can_start(int t);
    int holders;
    bit region_busy;
    holders = 0;
    region_busy = 1'b0;
    for (int k = 0; k < trial_count; k++) begin
      if (holds[k]) begin
        holders++;
        if (alone(k) || (k % 4) == (t % 4)) begin
          region_busy = 1'b1;
        end
        // u_fwd_buf1 holds one block: the F2 of every started trial must be issued
        if (!issued[k][pass_index(PASS_F2)]) begin
          region_busy = 1'b1;
        end
      end
    end
    if (phase == 3) begin
      for (int k = phase_start[3]; k < t; k++) begin
        if (!done[k][pass_index(PASS_I2)]) begin
          return 1'b0;
        end
      end
    end
    if (alone(t)) begin
      return holders == 0;
    end
    return holders < 3 && !region_busy;
  endfunction

  function automatic bit inverse_buffer_free();
    for (int k = 0; k < trial_count; k++) begin
      if (!aborted[k] && issued[k][pass_index(PASS_I1)] && !issued[k][pass_index(PASS_I2)]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // a pass whose inputs are ready and whose buffers are free
  function automatic bit eligible(int t, pass_e kind);
    case (kind)
      PASS_F1: begin
        for (int k = 0; k < trial_count; k++) begin
          if (holds[k] && !issued[k][pass_index(PASS_F2)]) begin
            return 1'b0;
          end
        end
        return 1'b1;
      end
      PASS_F2: return done[t][pass_index(PASS_F1)];
      PASS_F3: return done[t][pass_index(PASS_F2)];
      PASS_I0: return quant_done[t];
      PASS_I1: return quant_done[t] && (!is_lfnst(t) || done[t][pass_index(PASS_I0)])
                   && inverse_buffer_free();
      default: return done[t][pass_index(PASS_I1)];
    endcase
  endfunction

  // pick the next pass in the schedule's order of preference, or the script's
  task automatic pick(output int trial, output pass_e kind);
    trial = -1;
    kind = PASS_F1;
    if (phase == 5) begin
      if (script_next < script_length) begin
        trial = phase_start[5] + int'(script[script_next][7:3]);
        kind  = pass_e'(script[script_next][2:0]);
        if (eligible(trial, kind)) begin
          script_next++;
        end else begin
          trial = -1;
        end
      end
      return;
    end
    for (int t = phase_start[phase]; t < next_f1 && trial < 0; t++) begin
      if (aborted[t]) begin
        continue;
      end
      if (done[t][pass_index(PASS_F1)] && !issued[t][pass_index(PASS_F2)]) begin
        trial = t;
        kind = PASS_F2;
      end else if (is_lfnst(t) && done[t][pass_index(PASS_F2)] && !issued[t][pass_index(PASS_F3)]) begin
        trial = t;
        kind = PASS_F3;
      end
    end
    for (int t = phase_start[phase]; t < next_f1 && trial < 0; t++) begin
      if (!aborted[t] && done[t][pass_index(PASS_I1)] && !issued[t][pass_index(PASS_I2)]) begin
        trial = t;
        kind = PASS_I2;
      end
    end
    for (int t = phase_start[phase]; t < next_f1 && trial < 0; t++) begin
      if (!aborted[t] && quant_done[t] && !issued[t][pass_index(PASS_I1)]) begin
        if (is_lfnst(t) && !issued[t][pass_index(PASS_I0)]) begin
          trial = t;
          kind = PASS_I0;
        end else if ((!is_lfnst(t) || done[t][pass_index(PASS_I0)]) && inverse_buffer_free()) begin
          trial = t;
          kind = PASS_I1;
        end else begin
          break;
        end
      end
    end
    if (trial < 0 && next_f1 < phase_end[phase] && can_start(next_f1)) begin
      trial = next_f1;
      kind = PASS_F1;
    end
  endtask

  task automatic present(int t, pass_e kind);
    job_t job;
    job = '0;
    job.seq        = 4'(t % 16);
    job.log2w      = 3'(log2w(t));
    job.log2h      = 3'(log2h(t));
    job.dst_h      = trial_fields[t][6];
    job.dst_v      = trial_fields[t][7];
    job.lfnst      = trial_fields[t][8];
    job.lfnst_set  = trial_fields[t][10:9];
    job.lfnst_cand = trial_fields[t][11];
    job.res_in_inv = in_inv(t);
    job.res_base   = 6'(res_base[t]);
    job.coef_base  = 6'(coef_base[t]);
    pass_valid      = 1'b1;
    pass_kind       = kind;
    pass_job        = job;
    presented       = 1'b1;
    presented_trial = t;
    presented_kind  = kind;
  endtask

  // start a trial: region, residual and its F1
  task automatic start(int t);
    holds[t] = 1'b1;
    if (in_inv(t)) begin
      coef_base[t] = 0;
      res_base[t] = 48;
      for (int w = 0; w < coefs(t) / 16; w++) begin
        ib0_mem[48 + w] = residual_words[t * WORDS + w];
      end
    end else begin
      coef_base[t] = alone(t) ? 0 : 16 * (t % 4);
      res_base[t] = (coefs(t) > 512) ? 0 : 32 * (t % 2);
      for (int w = 0; w < coefs(t) / 16; w++) begin
        fb0_mem[res_base[t] + w] = residual_words[t * WORDS + w];
      end
    end
    next_f1++;
  endtask

  // the schedule side, between clock edges
  always @(negedge clk) begin
    int t;
    pass_e kind;
    if (rst_n) begin
      quantize();
      xf_ready = (phase == 0 || phase == 4) ? ($urandom_range(3) != 0) : 1'b1;
      if (!presented) begin
        pass_valid = 1'b0;
        if (pass_ready) begin
          pick(t, kind);
          if (t >= 0) begin
            if (kind == PASS_F1) begin
              next_f1 = t;
              start(t);
            end
            present(t, kind);
          end
        end
      end
    end
  end

  task automatic report_phase1();
    int first;
    int last;
    int idle;
    int window;
    int total [6];
    int n;
    first = phase_start[1] + 4;
    last  = phase_end[1] - 2;
    for (int k = 0; k < 6; k++) begin
      total[k] = 0;
    end
    n = 0;
    for (int t = first; t < last; t++) begin
      for (int k = 0; k < 6; k++) begin
        total[k] += done_cycle[t][k] - accept_cycle[t][k];
      end
      n++;
    end
    window = accept_cycle[last][pass_index(PASS_F1)] - accept_cycle[first][pass_index(PASS_F1)];
    $display("xform_array: 16x16 DST-7 pass latency, acceptance to completion, average of %0d trials:",
             n);
    $display("xform_array:   F1 %0d, F2 %0d, I1 %0d, I2 %0d cycles (each pass is 128 lane steps)",
             total[0] / n, total[1] / n, total[4] / n, total[5] / n);
    $display("xform_array: 16x16 DST-7 trial period in the steady state: %0d cycles over %0d trials = %0d.%02d cycles a trial",
             window, last - first, window / (last - first),
             (100 * (window % (last - first))) / (last - first));
    idle = window - (phase_main_steps_end - phase_main_steps_start);
    $display("xform_array:   cycles without a lane step in that window: %0d", idle);
  endtask

  // sample the lane steps of the steady-state window
  always @(posedge clk) begin
    if (rst_n && phase == 1) begin
      if (pass_valid && pass_ready && pass_kind == PASS_F1) begin
        if (presented_trial == phase_start[1] + 4) begin
          phase_main_steps_start = main_steps;
        end
        if (presented_trial == phase_end[1] - 2) begin
          phase_main_steps_end = main_steps;
        end
      end
    end
  end

  function automatic string phase_name(int p);
    case (p)
      0: return "every size and kind, interleaved, recon stalls at random";
      1: return "sustained 16x16 DST-7";
      2: return "32x32 DCT-2";
      3: return "one trial at a time";
      4: return "random, cut by a reset";
      default: return "LFNST and other passes in a fixed order";
    endcase
  endfunction

  function automatic int count_aborted();
    int n;
    n = 0;
    for (int t = 0; t < trial_count; t++) begin
      n += int'(aborted[t]);
    end
    return n;
  endfunction

  task automatic report_phase2();
    for (int t = phase_start[2]; t < phase_end[2]; t++) begin
      $display("xform_array: 32x32 DCT-2 trial %0d: F1 %0d, F2 %0d, I1 %0d, I2 %0d cycles, F1 acceptance to I2 completion %0d",
               t, done_cycle[t][0] - accept_cycle[t][0], done_cycle[t][1] - accept_cycle[t][1],
               done_cycle[t][4] - accept_cycle[t][4], done_cycle[t][5] - accept_cycle[t][5],
               done_cycle[t][5] - accept_cycle[t][0]);
    end
  endtask

  function automatic bit phase_finished(int p);
    for (int t = phase_start[p]; t < phase_end[p]; t++) begin
      if (!done[t][pass_index(PASS_I2)] && !aborted[t]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // drop every trial in flight, as the schedule does on a reset
  task automatic abort_in_flight();
    for (int t = phase_start[phase]; t < next_f1; t++) begin
      if (!done[t][pass_index(PASS_I2)]) begin
        aborted[t] = 1'b1;
        holds[t] = 1'b0;
        for (int k = 0; k < 6; k++) begin
          if (issued[t][k]) begin
            done[t][k] = 1'b1;
          end
        end
      end
    end
    presented = 1'b0;
    pass_valid = 1'b0;
    quant_trial = next_f1;
    quant_until = -1;
  endtask

  function automatic string timing(int t, pass_e kind);
    if (!issued[t][pass_index(kind)]) begin
      return "-";
    end
    return $sformatf("%0d/%0d", steps[t][pass_index(kind)],
                     done_cycle[t][pass_index(kind)] - accept_cycle[t][pass_index(kind)]);
  endfunction

  task automatic report_alone();
    string kernels;
    for (int t = phase_start[3]; t < phase_end[3]; t++) begin
      kernels = is_lfnst(t) ? "LFNST" : trial_fields[t][6] ? "DST-7" : "DCT-2";
      if (!is_lfnst(t) && trial_fields[t][6] != trial_fields[t][7]) begin
        kernels = trial_fields[t][6] ? "DST-7/DCT-2" : "DCT-2/DST-7";
      end
      $display("xform_array:   %2dx%-2d %-11s %10s %10s %8s %8s %10s %10s", 1 << log2w(t),
               1 << log2h(t), kernels, timing(t, PASS_F1), timing(t, PASS_F2), timing(t, PASS_F3),
               timing(t, PASS_I0), timing(t, PASS_I1), timing(t, PASS_I2));
    end
  endtask

  initial begin
    if (!$value$plusargs("data=%s", data_dir)) begin
      $display("xform_array_tb: +data=<folder> missing");
      $display("xform_array: FAIL");
      $finish;
    end
    trace = $test$plusargs("trace");
    $readmemh({data_dir, "/counts.hex"}, counts);
    $readmemh({data_dir, "/script.hex"}, script);
    $readmemh({data_dir, "/trials.hex"}, trial_fields);
    $readmemh({data_dir, "/residual.hex"}, residual_words);
    $readmemh({data_dir, "/dequantized.hex"}, dequantized_words);
    $readmemh({data_dir, "/table.hex"}, table_words);
    $readmemh({data_dir, "/expect_f1.hex"}, expect_f1);
    $readmemh({data_dir, "/expect_f2.hex"}, expect_f2);
    $readmemh({data_dir, "/expect_f3.hex"}, expect_f3);
    $readmemh({data_dir, "/expect_i0.hex"}, expect_i0);
    $readmemh({data_dir, "/expect_i1.hex"}, expect_i1);
    $readmemh({data_dir, "/expect_i2.hex"}, expect_i2);
    trial_count = 0;
    script_length = int'(counts[6]);
    script_next = 0;
    for (int p = 0; p < 6; p++) begin
      phase_start[p] = trial_count;
      trial_count += int'(counts[p]);
      phase_end[p] = trial_count;
    end
    for (int w = 0; w < 256; w++) begin
      lf_mem[w] = table_words[w];
    end
    for (int w = 0; w < 64; w++) begin
      fb0_mem[w] = '0;
      fb1_mem[w] = '0;
      ib0_mem[w] = '0;
      ib1_mem[w] = '0;
    end
    phase = 0;
    last_main_kind = -1;
    next_f1 = 0;
    quant_trial = 0;
    quant_until = -1;
    presented = 1'b0;
    pass_valid = 1'b0;
    pass_kind = PASS_F1;
    pass_job = '0;
    xf_ready = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.5 rst_n = 1'b1;

    for (int p = 0; p < 6; p++) begin
      $display("xform_array: phase %0d, trials %0d to %0d: %s", p, phase_start[p], phase_end[p] - 1,
               phase_name(p));
      phase = p;
      next_f1 = phase_start[p];
      quant_trial = phase_start[p];
      while (!phase_finished(p) && cycle < TIMEOUT && errors < 20) begin
        @(posedge clk);
        // reset with passes in flight, for at least 4 cycles
        if (p == 4 && cycle == reset_cycle) begin
          #0.5 rst_n = 1'b0;
          abort_in_flight();
          repeat (4) @(posedge clk);
          #0.5 rst_n = 1'b1;
          $display("xform_array: reset at cycle %0d dropped %0d trials in flight", cycle,
                   count_aborted());
        end
      end
      if (p == 3) begin
        reset_cycle = cycle + 700;
      end
      $display("xform_array: phase %0d finished at cycle %0d, %0d words and %0d beats checked",
               p, cycle, checked_words, checked_beats);
      if (cycle >= TIMEOUT || errors >= 20) begin
        break;
      end
    end

    repeat (20) @(posedge clk);
    if (cycle >= TIMEOUT) begin
      error($sformatf("time-out in phase %0d, quantizer at trial %0d until %0d, next F1 %0d", phase,
                      quant_trial, quant_until, next_f1));
      $display("xform_array_tb: pass_ready %0d presented %0d valid %0d current %0d lead %0d next %0d stall %0d",
               pass_ready, presented, pass_valid, dut.u_sched.current_valid, dut.u_sched.current_lead,
               dut.u_sched.next_valid, dut.stall);
    end
    if (errors == 0) begin
      report_phase1();
      report_phase2();
      $display("xform_array: one trial at a time, lane steps/cycles from acceptance to completion:");
      $display("xform_array:   size  kernels             F1         F2       F3       I0         I1         I2");
      report_alone();
    end
    $display("xform_array: %0d lead steps, %0d LFNST gap steps, %0d line prefetches across passes",
             lead_steps, gap_steps, pass_prefetches);
    $display("xform_array: %0d steps held for recon, %0d for a read meeting a write, %0d cycles with a full beat queue, %0d delayed completions",
             beat_stalls, memory_stalls, queue_full, late_completions);
    $display("xform_array: passes started within four steps of the previous one (rows: previous):");
    $display("xform_array:          F1    F2    F3    I0    I1    I2");
    for (int k = 0; k < 6; k++) begin
      $display("xform_array:   %s %5d %5d %5d %5d %5d %5d", pass_e'(k) == PASS_F1 ? "F1" :
               pass_e'(k) == PASS_F2 ? "F2" : pass_e'(k) == PASS_F3 ? "F3" : pass_e'(k) == PASS_I0 ? "I0" :
               pass_e'(k) == PASS_I1 ? "I1" : "I2", transitions[k][0], transitions[k][1],
               transitions[k][2], transitions[k][3], transitions[k][4], transitions[k][5]);
    end
    $display("xform_array: %0d words and %0d beats checked, %0d reads of other clients, %0d errors",
             checked_words, checked_beats, other_reads, errors);
    $display("xform_array: %s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
