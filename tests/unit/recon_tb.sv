// Reconstruction unit testbench
`timescale 1ns/1ps
module recon_tb;
  import intra_trial_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // unit ports
  logic          r_valid = 1'b0;
  logic          r_ready;
  job_t          r_job = '0;
  logic [19:0]   r_rate = '0;
  logic          r_done;
  logic [3:0]    r_done_seq;
  logic          free_valid;
  logic [3:0]    free_slots;
  logic          xf_valid = 1'b0;
  logic          xf_ready;
  logic [127:0]  xf_data = '0;
  logic          prd_valid = 1'b0;
  logic          prd_ready;
  logic [79:0]   prd_data = '0;
  logic          rec_valid;
  logic          rec_ready = 1'b0;
  logic [79:0]   rec_data;
  logic          rec_last;
  logic [1:0]    rec_kind;
  logic [3:0]    rec_tag;
  logic          fb0_req;
  logic [5:0]    fb0_addr;
  logic          fb0_gnt;
  logic [255:0]  fb0_rdata = '0;
  logic          ib0_req;
  logic [5:0]    ib0_addr;
  logic          ib0_gnt;
  logic [255:0]  ib0_rdata = '0;
  logic          bank0_ce;
  logic          bank0_we;
  logic [6:0]    bank0_addr;
  logic [79:0]   bank0_wdata;
  logic [79:0]   bank0_rdata;
  logic          bank1_ce;
  logic          bank1_we;
  logic [6:0]    bank1_addr;
  logic [79:0]   bank1_wdata;
  logic [79:0]   bank1_rdata;
  logic [15:0]   lambda_j = 16'h0100;
  logic          emit_valid;
  logic          emit_ready = 1'b0;
  emit_t         emit;
  logic          emit_done = 1'b0;
  logic          busy;

  logic          fb0_busy = 1'b0;
  logic          ib0_busy = 1'b0;

  assign fb0_gnt = fb0_req && !fb0_busy;
  assign ib0_gnt = ib0_req && !ib0_busy;

  recon dut (.*, .scan_en(1'b0));

  // reconstruction banks as in the top
  logic [63:0] rec_h1_rdata;
  logic [63:0] rec_v1_rdata;

  sram_128x64 u_rec_h0 (.clk(clk), .ce(bank0_ce), .we(bank0_we), .addr(bank0_addr),
                        .wdata(bank0_wdata[63:0]), .rdata(bank0_rdata[63:0]));
  sram_128x64 u_rec_h1 (.clk(clk), .ce(bank0_ce), .we(bank0_we), .addr(bank0_addr),
                        .wdata({48'd0, bank0_wdata[79:64]}), .rdata(rec_h1_rdata));
  sram_128x64 u_rec_v0 (.clk(clk), .ce(bank1_ce), .we(bank1_we), .addr(bank1_addr),
                        .wdata(bank1_wdata[63:0]), .rdata(bank1_rdata[63:0]));
  sram_128x64 u_rec_v1 (.clk(clk), .ce(bank1_ce), .we(bank1_we), .addr(bank1_addr),
                        .wdata({48'd0, bank1_wdata[79:64]}), .rdata(rec_v1_rdata));

  assign bank0_rdata[79:64] = rec_h1_rdata[15:0];
  assign bank1_rdata[79:64] = rec_v1_rdata[15:0];

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at cycle %0d: %s", cycle, message);
      end
    end
  endtask

  int cycle = 0;

  //--------------------------------------------------------------------------
  // Traffic and its expected results

  typedef struct {
    job_t        job;
    logic [19:0] rate;
    int          trial;
    int          unit;
    int          prd_first;
    int          prd_count;
    int          xf_first;
    int          xf_count;
    int          res_first;
    int          rec_begin;
    int          rec_end;
    bit          normal;
  } tb_job_t;

  typedef enum int { FATE_NONE, FATE_LOSES, FATE_REPLACED, FATE_WINS } fate_e;

  typedef struct {
    int          unit;
    int          first_job;
    int          last_job;
    bit          accepted;
    bit          plain;
    logic [3:0]  tag;
    longint      cost;
    fate_e       fate;
    int          replaced_by;
    int          slot;
    int          freed;
    int          xf_first;
    int          xf_count;
    logic [19:0] rate;
  } tb_trial_t;

  typedef struct {
    int          log2w;
    int          log2h;
    bit          big;
    int          res_first;
    int          first_job;
    int          winner;
    bit          emitted;
  } tb_unit_t;

  typedef struct {
    int          unit;
    int          trial;
    logic [3:0]  tag;
  } tb_emit_t;

  tb_job_t      jobs[$];
  tb_trial_t    trials[$];
  tb_unit_t     units[$];
  logic [79:0]  prd_stream[$];
  int           prd_gate[$];
  logic [127:0] xf_stream[$];
  int           xf_job[$];
  int           xf_presented[$];
  logic [10:0]  res_store[$];
  logic [86:0]  expected_rec[$];
  int           rec_xf[$];
  tb_emit_t     expected_emit[$];

  function automatic logic [9:0] clip(int value);
    return value < 0 ? 10'd0 : value > 1023 ? 10'd1023 : 10'(value);
  endfunction

  function automatic int random_error();
    int r;
    r = $urandom_range(0, 99);
    if (r < 3) return $urandom_range(0, 1) ? 32767 : -32768;
    if (r < 8) return int'($urandom_range(0, 4000)) - 2000;
    return int'($urandom_range(0, 1200)) - 600;
  endfunction

  function automatic logic [79:0] random_prediction();
    logic [79:0] beat;
    for (int i = 0; i < 8; i++) beat[10*i +: 10] = 10'($urandom_range(0, 1023));
    return beat;
  endfunction

  function automatic logic [127:0] random_inverse();
    logic [127:0] beat;
    for (int i = 0; i < 8; i++) beat[16*i +: 16] = 16'(random_error());
    return beat;
  endfunction

  function automatic job_t random_fields();
    logic [$bits(job_t)-1:0] bits;
    bits = $bits(job_t)'({$urandom, $urandom});
    return job_t'(bits);
  endfunction

  // one reconstructed block from its own prediction beats, the last ones
  // in the stream: returns its SSE and appends its rec_ beats
  task automatic reconstruct_job(input int j, inout logic [79:0] beats[$], output longint sse);
    int          p;
    int          e;
    int          x;
    int          total;
    logic [79:0] rec;
    logic [79:0] prediction;
    logic [127:0] inverse;
    sse = 0;
    for (int b = 0; b < jobs[j].xf_count; b++) begin
      prediction = prd_stream[prd_stream.size() - jobs[j].xf_count + b];
      inverse    = xf_stream[jobs[j].xf_first + b];
      for (int i = 0; i < 8; i++) begin
        p     = int'(prediction[10*i +: 10]);
        e     = int'($signed(inverse[16*i +: 16]));
        x     = int'($signed(res_store[jobs[j].res_first + 8 * b + i]));
        total = p + e;
        rec[10*i +: 10] = clip(total);
        sse += longint'(p + x - int'(clip(total))) * longint'(p + x - int'(clip(total)));
      end
      beats.push_back(rec);
    end
  endtask

  // write an accepted trial for the check against the reference model
  int dump_file = 0;

  task automatic dump_trial(input tb_trial_t trial, input logic [79:0] rec_beats[$]);
    int beat;
    if (dump_file == 0) return;
    $fdisplay(dump_file, "trial %0d %0d %0d", trial.cost, lambda_j, trial.last_job - trial.first_job + 1);
    beat = 0;
    for (int j = trial.first_job; j <= trial.last_job; j++) begin
      $fdisplay(dump_file, "job %0d %0d %0d", jobs[j].job.isp, jobs[j].xf_count, jobs[j].rate);
      for (int b = 0; b < jobs[j].xf_count; b++) begin
        string line;
        logic [79:0] prediction;
        prediction = prd_stream[jobs[j].prd_first + b];
        line = "beat";
        for (int i = 0; i < 8; i++) line = {line, $sformatf(" %0d", prediction[10*i +: 10])};
        for (int i = 0; i < 8; i++) line = {line, $sformatf(" %0d", $signed(xf_stream[jobs[j].xf_first + b][16*i +: 16]))};
        for (int i = 0; i < 8; i++) line = {line, $sformatf(" %0d", $signed(res_store[jobs[j].res_first + 8 * b + i]))};
        for (int i = 0; i < 8; i++) line = {line, $sformatf(" %0d", rec_beats[beat][10*i +: 10])};
        $fdisplay(dump_file, "%s", line);
        beat++;
      end
    end
  endtask

  function automatic int job_beats(int log2w, int log2h);
    return log2w + log2h < 3 ? 0 : 1 << (log2w + log2h - 3);
  endfunction

  // Generate the units of one phase. Non-ISP trials of a unit share its
  // prediction, as the intra predictor sends it again for each trial.
  task automatic generate_traffic(input int unit_count, input bit allow_big, input int isp_percent,
                          input int reject_percent);
    jobs.delete();
    trials.delete();
    units.delete();
    prd_stream.delete();
    prd_gate.delete();
    xf_stream.delete();
    xf_job.delete();
    xf_presented.delete();
    res_store.delete();
    expected_rec.delete();
    rec_xf.delete();
    expected_emit.delete();

    for (int u = 0; u < unit_count; u++) begin
      tb_unit_t    unit;
      logic [79:0] unit_prediction[$];
      logic [79:0] best_beats[$];
      int          trial_count;
      int          best;
      bit          all_rejected;
      int          width;
      int          height;

      do begin
        unit.log2w = $urandom_range(2, 5);
        unit.log2h = $urandom_range(2, 5);
      end while (!allow_big && unit.log2w == 5 && unit.log2h == 5);
      if (allow_big && $urandom_range(0, 3) == 0) begin
        unit.log2w = 5;
        unit.log2h = 5;
      end
      unit.big       = unit.log2w == 5 && unit.log2h == 5;
      width          = 1 << unit.log2w;
      height         = 1 << unit.log2h;
      unit.res_first = res_store.size();
      unit.first_job = jobs.size();
      unit.winner    = -1;
      unit.emitted   = 1'b0;
      for (int s = 0; s < width * height; s++) begin
        res_store.push_back(11'($urandom_range(0, 2047)));
      end
      for (int b = 0; b < width * height / 8; b++) begin
        unit_prediction.push_back(random_prediction());
      end

      trial_count  = $urandom_range(1, 4);
      all_rejected = $urandom_range(0, 9) == 0;
      best         = -1;
      for (int t = 0; t < trial_count; t++) begin
        tb_trial_t trial;
        int        kind;
        int        split;
        int        parts;
        int        part_log2w;
        int        part_log2h;
        bit        isp_legal;
        longint    sse;
        longint    rate_sum;
        logic [79:0] trial_beats[$];

        // kind: 0 plain, 1 ISP, 2 rejected plain, 3 rejected without beats, 4 rejected ISP
        split      = $urandom_range(0, 1);
        parts      = width * height <= 32 ? 2 : 4;
        part_log2w = unit.log2w - (split ? $clog2(parts) : 0);
        part_log2h = unit.log2h - (split ? 0 : $clog2(parts));
        isp_legal  = part_log2w >= 2 && part_log2h >= 2;
        kind       = $urandom_range(0, 99) < isp_percent && isp_legal ? 1 : 0;
        if (all_rejected || $urandom_range(0, 99) < reject_percent) begin
          kind = $urandom_range(2, 4);
        end

        trial.unit        = u;
        trial.first_job   = jobs.size();
        trial.accepted    = kind < 2;
        trial.plain       = kind == 0;
        trial.tag         = 4'($urandom);
        trial.fate        = FATE_NONE;
        trial.replaced_by = -1;
        trial.slot        = -1;
        trial.freed       = 0;
        trial.xf_first    = xf_stream.size();
        trial.rate        = $urandom_range(0, 3) == 0 ? 20'($urandom_range(900000, 1048575))
                                                      : 20'($urandom_range(0, 60000));
        sse      = 0;
        rate_sum = 0;

        for (int k = 0; k < (kind == 1 || kind == 4 ? parts : 1); k++) begin
          tb_job_t job;
          job.job              = random_fields();
          job.job.tag          = trial.tag;
          job.job.reject       = kind >= 2;
          job.job.close        = 1'b0;
          job.job.unit_log2w   = 3'(unit.log2w);
          job.job.unit_log2h   = 3'(unit.log2h);
          job.job.isp          = kind == 1 || kind == 4;
          job.job.isp_vertical = 1'(split);
          job.job.res_in_inv   = job.job.isp;
          job.job.sp_index     = 2'(k);
          job.job.sp_first     = k == 0;
          job.job.sp_last      = !job.job.isp || k == parts - 1;
          job.job.lvl_base     = '0;
          if (job.job.isp) begin
            job.job.log2w = 3'(part_log2w);
            job.job.log2h = 3'(part_log2h);
          end else if (kind == 3) begin
            job.job.log2w = 3'd0;
            job.job.log2h = 3'd0;
            if ($urandom_range(0, 1)) begin
              job.job.unit_log2w = 3'($urandom_range(0, 1) ? 6 : 1);
            end
          end else begin
            job.job.log2w = 3'(unit.log2w);
            job.job.log2h = 3'(unit.log2h);
          end
          job.trial     = trials.size();
          job.unit      = u;
          job.normal    = kind < 2;
          job.prd_count = job_beats(job.job.log2w, job.job.log2h);
          job.xf_first  = xf_stream.size();
          job.xf_count  = job.normal ? job.prd_count : 0;
          job.res_first = unit.res_first;
          job.rate      = kind == 1 ? 20'($urandom_range(0, 3) == 0 ? $urandom_range(500000, 1048575)
                                                                   : $urandom_range(0, 30000))
                                    : trial.rate;
          if (kind >= 2) job.rate = 20'd0;

          // prediction: the unit's for non-ISP blocks, fresh for each sub-partition
          job.prd_first = prd_stream.size();
          for (int b = 0; b < job.prd_count; b++) begin
            if (job.job.isp) begin
              prd_stream.push_back(random_prediction());
              prd_gate.push_back(k == 0 ? 0 : expected_rec.size());
            end else begin
              prd_stream.push_back(unit_prediction[b]);
              prd_gate.push_back(0);
            end
          end

          // residual of a sub-partition
          if (kind == 1) begin
            job.res_first = res_store.size();
            for (int s = 0; s < 8 * job.prd_count; s++) begin
              res_store.push_back(11'($urandom_range(0, 2047)));
            end
          end

          // lane outputs, repeated from the unit's best for a tie now and then
          if (job.normal) begin
            bit tie;
            tie = kind == 0 && best >= 0 && trials[best].plain && $urandom_range(0, 4) == 0;
            for (int b = 0; b < job.xf_count; b++) begin
              xf_stream.push_back(tie ? xf_stream[trials[best].xf_first + b] : random_inverse());
              xf_job.push_back(jobs.size());
              xf_presented.push_back(-1);
            end
            if (tie) begin
              job.rate   = trials[best].rate;
              trial.rate = trials[best].rate;
            end
          end

          job.rec_begin = expected_rec.size();
          jobs.push_back(job);

          // expected returns and reconstruction
          if (job.normal) begin
            logic [79:0] beats[$];
            longint      job_sse;
            int          j;
            job_sse = 0;
            j = jobs.size() - 1;
            if (job.job.isp) begin
              reconstruct_job(j, beats, job_sse);
            end else begin
              for (int b = 0; b < job.xf_count; b++) begin
                logic [79:0] rec;
                logic [127:0] inverse;
                inverse = xf_stream[job.xf_first + b];
                for (int i = 0; i < 8; i++) begin
                  int p;
                  int x;
                  int total;
                  p     = int'(unit_prediction[b][10*i +: 10]);
                  x     = int'($signed(res_store[unit.res_first + 8 * b + i]));
                  total = p + int'($signed(inverse[16*i +: 16]));
                  rec[10*i +: 10] = clip(total);
                  job_sse += longint'(p + x - int'(clip(total))) * longint'(p + x - int'(clip(total)));
                end
                beats.push_back(rec);
              end
            end
            sse      += job_sse;
            rate_sum += longint'(job.rate);
            foreach (beats[b]) begin
              trial_beats.push_back(beats[b]);
              if (job.job.isp) begin
                expected_rec.push_back({REC_ISP, trial.tag, b == beats.size() - 1, beats[b]});
                rec_xf.push_back(job.xf_first + b);
              end
            end
          end else if (job.job.isp) begin
            for (int b = 0; b < job.prd_count; b++) begin
              expected_rec.push_back({REC_ERROR, trial.tag, b == job.prd_count - 1,
                                      prd_stream[prd_stream.size() - job.prd_count + b]});
              rec_xf.push_back(-1);
            end
          end else begin
            expected_rec.push_back({REC_ERROR, trial.tag, 1'b1, 80'd0});
            rec_xf.push_back(-1);
          end
          jobs[jobs.size() - 1].rec_end = expected_rec.size();
        end

        trial.last_job = jobs.size() - 1;
        trial.xf_count = xf_stream.size() - trial.xf_first;
        if (rate_sum > 1048575) rate_sum = 1048575;
        trial.cost = sse + ((longint'(lambda_j) * rate_sum) >> 8);
        if (trial.accepted) begin
          dump_trial(trial, trial_beats);
        end

        // decision: lower cost wins, the earlier trial on a tie
        if (trial.accepted) begin
          if (best < 0 || trial.cost < trials[best].cost) begin
            if (best >= 0) begin
              trials[best].fate        = FATE_REPLACED;
              trials[best].replaced_by = trials.size();
            end
            best = trials.size();
            best_beats = trial_beats;
          end else begin
            trial.fate = FATE_LOSES;
          end
        end
        trials.push_back(trial);
      end

      // close the unit
      jobs[jobs.size() - 1].job.close = 1'b1;
      if (best >= 0) begin
        trials[best].fate = FATE_WINS;
        unit.winner = best;
        foreach (best_beats[b]) begin
          expected_rec.push_back({REC_FINAL, trials[best].tag, b == best_beats.size() - 1, best_beats[b]});
          rec_xf.push_back(-1);
        end
        expected_emit.push_back('{unit: u, trial: best, tag: trials[best].tag});
      end else begin
        expected_rec.push_back({REC_NONE, jobs[jobs.size() - 1].job.tag, 1'b1, 80'd0});
        rec_xf.push_back(-1);
        expected_emit.push_back('{unit: u, trial: -1, tag: jobs[jobs.size() - 1].job.tag});
      end
      units.push_back(unit);
    end
  endtask

  //--------------------------------------------------------------------------
  // Stand-ins for the sequencer, the lanes, the memories, the intra
  // predictor and the quantizer's level port, in one process

  int  rec_ready_percent = 100;
  int  prd_percent = 100;
  int  xf_percent = 100;
  int  busy_percent = 0;
  bit  busy_pattern = 1'b0;
  int  emit_delay = 0;
  int  start_delay = 6;
  int  issue_percent = 100;
  bit  stalls_counted = 1'b0;
  bit  traffic_on = 1'b0;

  int  issue_pos;
  int  accepted_count;
  int  done_count;
  int  xf_pos;
  int  xf_count;
  int  prd_pos;
  int  rec_pos;
  int  emit_pos;
  int  emit_done_count;
  int  emit_timer;
  bit  emitting;
  int  slot_owner [4];
  int  accept_cycle [$];
  int  xf_rec_seen [$];
  int  isp_stalls;
  int  plain_stalls;
  int  inner_stalls;
  int  worst_latency;
  int  latency_checked;

  logic [255:0] fb0_memory [64];
  logic [255:0] ib0_memory [64];

  bit           last_rec_valid;
  bit           last_rec_ready;
  logic [86:0]  last_rec_word;
  bit           last_emit_valid;
  bit           last_emit_ready;
  emit_t        last_emit;
  bit           last_xf_valid;
  bit           last_xf_ready;
  bit           reset_seen;
  bit           reset_seen_before;

  task automatic clear_traffic_state();
    issue_pos       = 0;
    accepted_count  = 0;
    done_count      = 0;
    xf_pos          = 0;
    xf_count        = 0;
    prd_pos         = 0;
    rec_pos         = 0;
    emit_pos        = 0;
    emit_done_count = 0;
    emit_timer      = 0;
    emitting        = 1'b0;
    isp_stalls      = 0;
    plain_stalls    = 0;
    inner_stalls    = 0;
    worst_latency   = 0;
    latency_checked = 0;
    accept_cycle.delete();
    xf_rec_seen.delete();
    foreach (xf_stream[i]) xf_rec_seen.push_back(0);
    for (int s = 0; s < 4; s++) slot_owner[s] = -1;
  endtask

  function automatic logic [255:0] residual_word(int first, int word);
    logic [255:0] value;
    for (int s = 0; s < 16; s++) begin
      value[16*s +: 16] = {{5{res_store[first + 16 * word + s][10]}}, res_store[first + 16 * word + s]};
    end
    return value;
  endfunction

  // may job j go to recon now; allocates its level slots
  function automatic bit can_issue(int j);
    int u;
    int t;
    u = jobs[j].unit;
    t = jobs[j].trial;
    if (j >= done_count + 8) return 1'b0;
    if (j == units[u].first_job && u > 0) begin
      if (done_count < units[u - 1].first_job) return 1'b0;
      if ((units[u].big || units[u - 1].big) && done_count < units[u].first_job) return 1'b0;
    end
    if (jobs[j].normal && jobs[j].job.isp && done_count < j) return 1'b0;
    if (jobs[j].normal && jobs[j].job.sp_first) begin
      if (units[u].big) begin
        if (slot_owner[0] < 0 && slot_owner[1] < 0) begin
          slot_owner[0] = t;
          slot_owner[1] = t;
          trials[t].slot = 0;
        end else if (slot_owner[2] < 0 && slot_owner[3] < 0) begin
          slot_owner[2] = t;
          slot_owner[3] = t;
          trials[t].slot = 2;
        end else begin
          return 1'b0;
        end
      end else begin
        int free;
        free = -1;
        for (int s = 3; s >= 0; s--) if (slot_owner[s] < 0) free = s;
        if (free < 0) return 1'b0;
        slot_owner[free] = t;
        trials[t].slot   = free;
      end
    end
    return 1'b1;
  endfunction

  task automatic issue(int j);
    int         u;
    job_t       job;
    logic [5:0] unit_base;
    u   = jobs[j].unit;
    job = jobs[j].job;
    job.seq = 4'(j);
    if (jobs[j].normal) begin
      job.lvl_base = 9'(trials[jobs[j].trial].slot << 7);
    end
    unit_base    = units[u].big ? 6'd0 : 6'((u % 2) * 32);
    job.res_base = job.isp ? 6'd48 : unit_base;
    jobs[j].job  = job;
    if (j == units[u].first_job) begin
      for (int w = 0; w < (1 << (units[u].log2w + units[u].log2h - 4)); w++) begin
        fb0_memory[unit_base + w] = residual_word(units[u].res_first, w);
      end
    end
    if (jobs[j].normal && job.isp) begin
      for (int w = 0; w < jobs[j].prd_count / 2; w++) begin
        ib0_memory[48 + w] = residual_word(jobs[j].res_first, w);
      end
    end
    r_valid <= 1'b1;
    r_job   <= job;
    r_rate  <= jobs[j].rate;
  endtask

  // release rule of a trial's level slots
  function automatic bit release_reached(int t);
    case (trials[t].fate)
      FATE_LOSES:    return xf_count >= trials[t].xf_first + trials[t].xf_count;
      FATE_REPLACED: return xf_count >= trials[trials[t].replaced_by].xf_first
                                        + trials[trials[t].replaced_by].xf_count;
      FATE_WINS:     return units[trials[t].unit].emitted;
      default:       return 1'b0;
    endcase
  endfunction

  always @(posedge clk) begin
    logic [86:0] rec_word;
    bit          in_flight;
    int          stall_job;

    // outputs while rst_n is asserted, and right after it
    reset_seen_before = reset_seen;
    reset_seen        = !rst_n;
    if (reset_seen_before) begin
      check(!rec_valid && !emit_valid && !r_done && !free_valid && !xf_ready && !prd_ready
            && !busy && !fb0_req && !ib0_req && !bank0_ce && !bank1_ce,
            "outputs idle during rst_n");
    end

    if (!rst_n || !traffic_on) begin
      r_valid   <= 1'b0;
      xf_valid  <= 1'b0;
      prd_valid <= 1'b0;
      emit_done <= 1'b0;
      rec_ready <= 1'b0;
      emit_ready <= 1'b0;
      last_rec_valid  = 1'b0;
      last_emit_valid = 1'b0;
      last_xf_valid   = 1'b0;
    end else begin
      in_flight = accepted_count > done_count + int'(r_done) || emitting;
      if (in_flight) begin
        check(busy, "busy while a job or an output is in flight");
      end

      // protocol of the unit's outputs
      rec_word = {rec_kind, rec_tag, rec_last, rec_data};
      if (last_rec_valid && !last_rec_ready) begin
        check(rec_valid && rec_word == last_rec_word, "rec_ beat held until taken");
      end
      if (last_emit_valid && !last_emit_ready) begin
        check(emit_valid && emit == last_emit, "emit request held until taken");
      end
      if (rec_valid && !(last_rec_valid && !last_rec_ready) && rec_pos < rec_xf.size()
          && rec_xf[rec_pos] >= 0 && expected_rec[rec_pos][80] && rec_ready_percent == 100
          && xf_rec_seen[rec_xf[rec_pos]] >= jobs[xf_job[rec_xf[rec_pos]]].rec_begin) begin
        int latency;
        latency = cycle - 1 - xf_presented[rec_xf[rec_pos]];
        latency_checked++;
        if (latency > worst_latency) worst_latency = latency;
        check(latency <= 4, $sformatf("last ISP beat reached rec_data %0d cycles after the lanes", latency));
      end
      last_rec_valid  = rec_valid;
      last_rec_ready  = rec_ready;
      last_rec_word   = rec_word;
      last_emit_valid = emit_valid;
      last_emit_ready = emit_ready;
      last_emit       = emit;

      // completions
      if (r_done) begin
        check(done_count < accepted_count && r_done_seq == 4'(done_count),
              $sformatf("r_done for job %0d, seq %0d", done_count, r_done_seq));
        if (done_count < jobs.size()) begin
          check(rec_pos >= jobs[done_count].rec_end || (jobs[done_count].normal && !jobs[done_count].job.isp),
                $sformatf("r_done of job %0d after its returned beats", done_count));
          check(xf_count >= jobs[done_count].xf_first + jobs[done_count].xf_count,
                $sformatf("r_done of job %0d after its last lane beat", done_count));
        end
        done_count++;
      end
      if (free_valid) begin
        for (int s = 0; s < 4; s++) begin
          if (free_slots[s]) begin
            int t;
            t = slot_owner[s];
            check(t >= 0, $sformatf("slot %0d freed while not held", s));
            if (t >= 0) begin
              check(release_reached(t), $sformatf("slot %0d of trial %0d freed early (fate %0d)",
                                                  s, t, trials[t].fate));
              trials[t].freed++;
              slot_owner[s] = -1;
            end
          end
        end
      end

      // sequencer: one job at a time, a cycle apart
      if (r_valid && r_ready) begin
        accept_cycle.push_back(cycle);
        accepted_count++;
        r_valid <= 1'b0;
      end else if (!r_valid && issue_pos < jobs.size() && $urandom_range(0, 99) < issue_percent
                   && can_issue(issue_pos)) begin
        issue(issue_pos);
        issue_pos++;
      end

      // lanes: I2 beats of accepted jobs, in order
      if (xf_valid && xf_ready) begin
        xf_pos++;
        xf_count++;
      end
      // count lane stalls once earlier rec_ beats have left
      if (xf_valid && !xf_ready && stalls_counted) begin
        stall_job = xf_job[xf_pos];
        if (!jobs[stall_job].job.isp) plain_stalls++;
        else if (rec_pos >= jobs[stall_job].rec_begin) isp_stalls++;
        if (!jobs[stall_job].job.isp && xf_pos != jobs[stall_job].xf_first) inner_stalls++;
      end
      if (!(xf_valid && !xf_ready)) begin
        if (xf_pos < xf_stream.size() && xf_job[xf_pos] < accepted_count
            && cycle >= accept_cycle[xf_job[xf_pos]] + start_delay && $urandom_range(0, 99) < xf_percent) begin
          xf_valid <= 1'b1;
          xf_data  <= xf_stream[xf_pos];
          xf_presented[xf_pos] = cycle;
          xf_rec_seen[xf_pos]  = rec_pos;
        end else begin
          xf_valid <= 1'b0;
        end
      end

      // memories, with the lanes taking them now and then
      fb0_rdata <= fb0_gnt ? fb0_memory[fb0_addr] : {8{$urandom}};
      ib0_rdata <= ib0_gnt ? ib0_memory[ib0_addr] : {8{$urandom}};
      // the pattern takes the memory as F1 of a 4-wide block does, two cycles in four
      fb0_busy  <= busy_pattern ? cycle % 4 < 2 : $urandom_range(0, 99) < busy_percent;
      ib0_busy  <= $urandom_range(0, 99) < busy_percent;

      // intra predictor: prediction beats, gated on returned beats
      if (prd_valid && prd_ready) begin
        prd_pos++;
      end
      if (!(prd_valid && !prd_ready)) begin
        if (prd_pos < prd_stream.size() && rec_pos >= prd_gate[prd_pos] && $urandom_range(0, 99) < prd_percent) begin
          prd_valid <= 1'b1;
          prd_data  <= prd_stream[prd_pos];
        end else begin
          prd_valid <= 1'b0;
        end
      end

      // intra predictor: rec_ beats
      if (rec_valid && rec_ready) begin
        check(rec_pos < expected_rec.size(), "rec_ beat beyond the expected stream");
        if (rec_pos < expected_rec.size()) begin
          check(rec_word == expected_rec[rec_pos],
                $sformatf("rec_ beat %0d: kind %0d tag %0d last %0d data %020x, expected kind %0d tag %0d last %0d data %020x",
                          rec_pos, rec_kind, rec_tag, rec_last, rec_data, expected_rec[rec_pos][86:85],
                          expected_rec[rec_pos][84:81], expected_rec[rec_pos][80], expected_rec[rec_pos][79:0]));
        end
        rec_pos++;
      end
      rec_ready <= $urandom_range(0, 99) < rec_ready_percent;

      // quantizer: level output requests
      emit_done <= 1'b0;
      if (emitting) begin
        if (emit_timer == 0) begin
          emit_done <= 1'b1;
          emitting = 1'b0;
          units[expected_emit[emit_done_count].unit].emitted = 1'b1;
          emit_done_count++;
        end else begin
          emit_timer--;
        end
      end
      if (emit_valid && emit_ready) begin
        check(!emitting && emit_pos == emit_done_count, "one level output at a time");
        if (emit_pos < expected_emit.size()) begin
          tb_emit_t expected;
          expected = expected_emit[emit_pos];
          if (expected.trial < 0) begin
            check(emit.none && emit.tag == expected.tag, $sformatf("no-winner emit of unit %0d", expected.unit));
          end else begin
            check(!emit.none && emit.tag == expected.tag
                  && emit.lvl_base == 9'(trials[expected.trial].slot << 7)
                  && emit.unit_log2w == 3'(units[expected.unit].log2w)
                  && emit.unit_log2h == 3'(units[expected.unit].log2h)
                  && emit.isp == jobs[trials[expected.trial].first_job].job.isp
                  && (!emit.isp || emit.isp_vertical == jobs[trials[expected.trial].first_job].job.isp_vertical),
                  $sformatf("emit of unit %0d: base %0d tag %0d none %0d", expected.unit, emit.lvl_base,
                            emit.tag, emit.none));
          end
        end else begin
          check(1'b0, "emit beyond the expected requests");
        end
        emit_pos++;
        emitting   = 1'b1;
        emit_timer = $urandom_range(0, emit_delay);
      end
      emit_ready <= $urandom_range(0, 3) != 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  //--------------------------------------------------------------------------
  // Phases

  task automatic run_phase(input string name, input int unit_count, input bit allow_big,
                           input int isp_percent, input int reject_percent);
    int start;
    int trial_total;
    int freed_ok;
    generate_traffic(unit_count, allow_big, isp_percent, reject_percent);
    clear_traffic_state();
    start = cycle;
    @(posedge clk);
    #0.1;
    traffic_on = 1'b1;
    while (!(done_count == jobs.size() && rec_pos == expected_rec.size()
             && emit_done_count == expected_emit.size()) && cycle - start < 400000) begin
      @(posedge clk);
      #0.1;
    end
    repeat (4) @(posedge clk);
    #0.1;
    traffic_on = 1'b0;
    check(done_count == jobs.size(), $sformatf("%s: %0d of %0d jobs done", name, done_count, jobs.size()));
    check(rec_pos == expected_rec.size(), $sformatf("%s: %0d of %0d rec_ beats", name, rec_pos, expected_rec.size()));
    check(emit_done_count == expected_emit.size(),
          $sformatf("%s: %0d of %0d level outputs", name, emit_done_count, expected_emit.size()));
    repeat (4) @(posedge clk);
    #0.1;
    check(!busy, $sformatf("%s: busy clear when idle", name));
    trial_total = 0;
    freed_ok    = 1;
    foreach (trials[t]) begin
      if (trials[t].accepted) begin
        trial_total++;
        if (trials[t].freed != (units[trials[t].unit].big ? 2 : 1)) begin
          freed_ok = 0;
        end
      end
    end
    check(freed_ok == 1, $sformatf("%s: every level slot returned once", name));
    $display("recon: %s: %0d units, %0d trials accepted, %0d jobs, %0d rec_ beats, %0d cycles",
             name, units.size(), trial_total, jobs.size(), expected_rec.size(), cycle - start);
  endtask

  initial begin
    string dump_name;
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
    end
    clear_traffic_state();
    $display("recon: reset");
    repeat (6) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    check(prd_ready && r_ready && !busy, "ready after reset");

    rec_ready_percent = 70;
    prd_percent       = 70;
    xf_percent        = 70;
    busy_percent      = 20;
    emit_delay        = 40;
    start_delay       = 1;
    issue_percent     = 60;
    run_phase("mixed traffic", 40, 1'b0, 20, 20);

    lambda_j = 16'($urandom);
    run_phase("random lambda_j", 30, 1'b1, 25, 15);

    lambda_j = 16'hFFFF;
    run_phase("largest lambda_j", 20, 1'b1, 30, 10);

    lambda_j = 16'h0000;
    run_phase("zero lambda_j", 15, 1'b0, 20, 10);

    lambda_j          = 16'h0100;
    rec_ready_percent = 100;
    prd_percent       = 100;
    xf_percent        = 100;
    busy_percent      = 0;
    emit_delay        = 4;
    start_delay       = 6;
    issue_percent     = 100;
    stalls_counted    = 1'b1;
    busy_pattern      = 1'b1;
    run_phase("full rate", 30, 1'b1, 40, 5);
    stalls_counted    = 1'b0;
    busy_pattern      = 1'b0;
    $display("recon: full rate: %0d ISP last beats checked, worst latency %0d cycles",
             latency_checked, worst_latency);
    $display("recon: full rate: lane stalls %0d in ISP jobs, %0d in others, %0d of them inside a job",
             isp_stalls, plain_stalls, inner_stalls);
    check(latency_checked > 0, "ISP latency measured");
    check(isp_stalls == 0, "no lane stall in ISP jobs at full rate");
    check(inner_stalls == 0, "no lane stall inside a non-ISP job at full rate");

    rec_ready_percent = 15;
    prd_percent       = 40;
    xf_percent        = 50;
    busy_percent      = 60;
    emit_delay        = 300;
    start_delay       = 1;
    run_phase("back-pressure", 20, 1'b1, 30, 20);

    $display("recon: reset in mid-traffic");
    rec_ready_percent = 60;
    prd_percent       = 80;
    xf_percent        = 80;
    busy_percent      = 10;
    emit_delay        = 20;
    for (int r = 0; r < 6; r++) begin
      int length;
      generate_traffic(8, 1'b1, 30, 20);
      clear_traffic_state();
      traffic_on = 1'b1;
      repeat ($urandom_range(50, 1500)) @(posedge clk);
      #0.1;
      length = $urandom_range(4, 9);
      rst_n  = 1'b0;
      traffic_on = 1'b0;
      repeat (length) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      check(!busy && r_ready, "idle after reset");
      @(posedge clk);
      #0.1;
      check(prd_ready, "prd_ready high in the first cycle after reset");
      run_phase($sformatf("after reset %0d", r), 6, 1'b1, 30, 20);
    end

    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    $display("recon: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS recon");
    end else begin
      $display("FAIL recon");
    end
    $finish;
  end

endmodule
