// dep_quant unit testbench
module dep_quant_tb;
  import intra_trial_pkg::*;

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // device under test
  logic          q_valid;
  logic          q_ready;
  job_t          q_job;
  logic          q_done;
  logic [3:0]    q_done_seq;
  logic [19:0]   q_done_rate;
  logic [15:0]   lambda_t;
  logic [95:0]   rate_sig;
  logic [47:0]   rate_gt1;
  logic          ib0_req;
  logic          ib0_we;
  logic [5:0]    ib0_addr;
  logic [255:0]  ib0_wdata;
  logic          ib0_gnt;
  logic [255:0]  ib0_rdata;
  logic          lvl0_ce;
  logic          lvl0_we;
  logic [7:0]    lvl0_addr;
  logic [63:0]   lvl0_wdata;
  logic [63:0]   lvl0_rdata;
  logic          lvl1_ce;
  logic          lvl1_we;
  logic [7:0]    lvl1_addr;
  logic [63:0]   lvl1_wdata;
  logic [63:0]   lvl1_rdata;
  logic          emit_valid;
  logic          emit_ready;
  emit_t         emit;
  logic          emit_done;
  logic          lvl_valid;
  logic [63:0]   lvl_data;
  logic [9:0]    lvl_pos;
  logic          lvl_last;
  logic          lvl_none;
  logic [3:0]    lvl_tag;
  logic          lvl_credit;
  logic [5:0]    credits;
  logic          credit_error;
  logic          credit_error_clear;
  logic          busy;

  dep_quant u_dut (.*);

  // stimulus and expected results
  string        data_dir;
  logic [31:0]  counts [8];
  logic [255:0] job_table [256];
  logic [255:0] coef_table [4096];
  logic [255:0] tile_table [4096];
  logic [63:0]  level_table [16384];
  logic [63:0]  emit_table [256];
  logic [79:0]  beat_table [16384];

  int errors = 0;
  int checks = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("dep_quant_tb: ERROR at %0t: %s", $time, text);
    end
  endtask

  // u_inv_buf0 with the higher-priority clients as random blocking
  logic [255:0] ib0_mem [64];
  int           block_percent = 0;
  logic         ib0_block;
  logic         ib0_active;
  int           ib0_low;
  int           ib0_high;

  // a percentage above 100 blocks in bursts: that many cycles out of every 100 + 10
  int block_phase = 0;

  always @(negedge clk) begin
    block_phase <= (block_phase >= block_percent) ? 0 : block_phase + 1;
    if (block_percent > 100) begin
      ib0_block <= block_phase >= 10;
    end else begin
      ib0_block <= ($urandom_range(99) < block_percent);
    end
  end

  assign ib0_gnt = ib0_req && !ib0_block;

  always @(posedge clk) begin
    if (ib0_req && ib0_gnt) begin
      if (!ib0_active || int'(ib0_addr) < ib0_low || int'(ib0_addr) >= ib0_high) begin
        error($sformatf("ib0 access at word %0d outside the job", ib0_addr));
      end
      if (ib0_we) begin
        ib0_mem[ib0_addr] <= ib0_wdata;
      end else begin
        ib0_rdata <= ib0_mem[ib0_addr];
      end
    end else begin
      // another client's data or an idle cycle
      ib0_rdata <= {8{$urandom()}};
    end
  end

  // a request is held unchanged until granted
  logic         held_req;
  logic         held_we;
  logic [5:0]   held_addr;
  logic [255:0] held_wdata;

  always @(posedge clk) begin
    if (rst_n && held_req && (!ib0_req || ib0_we != held_we || ib0_addr != held_addr
                              || (held_we && ib0_wdata != held_wdata))) begin
      error("ib0 request changed before its grant");
    end
    held_req   <= rst_n && ib0_req && !ib0_gnt;
    held_we    <= ib0_we;
    held_addr  <= ib0_addr;
    held_wdata <= ib0_wdata;
  end

  // level store, read before write, garbage after an idle cycle
  logic [63:0] level_mem [512];
  int          level_low;
  int          level_high;
  logic        level_active;

  always @(posedge clk) begin
    if (lvl0_ce) begin
      if (lvl0_we) begin
        level_mem[{1'b0, lvl0_addr}] <= lvl0_wdata;
        if (!level_active || int'({1'b0, lvl0_addr}) < level_low || int'({1'b0, lvl0_addr}) >= level_high) begin
          error($sformatf("level write at word %0d outside the job", {1'b0, lvl0_addr}));
        end
      end
      lvl0_rdata <= level_mem[{1'b0, lvl0_addr}];
    end else begin
      lvl0_rdata <= {$urandom(), $urandom()};
    end
    if (lvl1_ce) begin
      if (lvl1_we) begin
        level_mem[{1'b1, lvl1_addr}] <= lvl1_wdata;
        if (!level_active || int'({1'b1, lvl1_addr}) < level_low || int'({1'b1, lvl1_addr}) >= level_high) begin
          error($sformatf("level write at word %0d outside the job", {1'b1, lvl1_addr}));
        end
      end
      lvl1_rdata <= level_mem[{1'b1, lvl1_addr}];
    end else begin
      lvl1_rdata <= {$urandom(), $urandom()};
    end
  end

  // entropy coder: a buffer of 40 beats drained at a mode's rate, one credit per free place
  int   credit_mode = 0;
  int   coder_buffer = 40;
  int   coder_held = 0;
  int   coder_granted = 0;
  int   coder_received = 0;
  logic coder_enable = 1'b0;
  int   idle_cycles = 0;

  always @(negedge clk) begin
    logic grant;
    grant = 1'b0;
    if (coder_enable && coder_granted - coder_received < coder_buffer) begin
      case (credit_mode)
        0:       grant = $urandom_range(99) < 60;
        1:       grant = $urandom_range(99) < 4;
        default: grant = idle_cycles > 300 && $urandom_range(99) < 10;
      endcase
    end
    lvl_credit <= grant;
    if (grant) begin
      coder_granted++;
    end
    idle_cycles++;
  end

  // exact credit counter: a beat leaves three cycles after its credit is spent
  int history_ready = 0;

  always @(posedge clk) begin
    history_ready <= rst_n ? history_ready + 1 : 0;
  end

  logic [5:0] credit_history [4];
  logic       credit_in_history [5];
  logic       error_history [4];
  logic       clear_history [4];

  always @(posedge clk) begin
    logic [6:0] expected;
    logic       lost;
    credit_history[0]    <= credits;
    error_history[0]     <= credit_error;
    clear_history[0]     <= credit_error_clear;
    credit_in_history[0] <= lvl_credit;
    for (int k = 1; k < 4; k++) begin
      credit_history[k] <= credit_history[k - 1];
      error_history[k]  <= error_history[k - 1];
      clear_history[k]  <= clear_history[k - 1];
    end
    for (int k = 1; k < 5; k++) begin
      credit_in_history[k] <= credit_in_history[k - 1];
    end
    if (rst_n && history_ready >= 6) begin
      // credits(t-2) from credits(t-3), the registered credit input and the beat at t
      expected = 7'(credit_history[2]) + 7'(credit_in_history[3]) - 7'(lvl_valid);
      lost = expected == 7'd64;
      if (lost) begin
        expected = 7'd63;
      end
      if (lvl_valid && credit_history[2] == 6'd0) begin
        error("level beat without a credit");
      end
      if (7'(credit_history[1]) != expected) begin
        error($sformatf("credits %0d, expected %0d", credit_history[1], expected));
      end
      if (error_history[1] != (lost || (error_history[2] && !clear_history[2]))) begin
        error("credit_error does not follow the lost credits");
      end
      checks++;
    end
  end

  // level beats against the expected list
  int beat_index = 0;

  always @(posedge clk) begin
    if (rst_n && lvl_valid) begin
      logic [79:0] expected;
      logic [79:0] actual;
      expected = beat_table[beat_index];
      actual = {lvl_none, lvl_last, lvl_tag, lvl_pos, lvl_data};
      if (actual !== expected) begin
        error($sformatf("level beat %0d: none %0d last %0d tag %0d pos %0d data %h, expected none %0d last %0d tag %0d pos %0d data %h",
                        beat_index, actual[79], actual[78], actual[77:74], actual[73:64], actual[63:0],
                        expected[79], expected[78], expected[77:74], expected[73:64], expected[63:0]));
      end
      if (emit_done != lvl_last) begin
        error("emit_done is not with the last beat");
      end
      beat_index++;
      coder_received++;
      checks++;
    end else if (rst_n && emit_done) begin
      error("emit_done without a beat");
    end
  end

  // busy while a job or a unit's output is in flight
  int jobs_open = 0;
  int emits_open = 0;

  always @(negedge clk) begin
    if (rst_n && (jobs_open > 0 || emits_open > 0) && !busy) begin
      error("busy low while work is in flight");
    end
  end

  // coverage of the stall cases
  int freeze_cycles = 0;
  int blocked_cycles = 0;
  int read_conflicts = 0;
  int starved_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      freeze_cycles  += int'(u_dut.freeze);
      blocked_cycles += int'(ib0_req && !ib0_gnt);
      read_conflicts += int'(u_dut.read_valid && !u_dut.read_grant);
      starved_cycles += int'(u_dut.u_level_out.active && credits == 6'd0);
    end
  end

  function automatic logic [63:0] pattern(input int address, input int case_index);
    logic [63:0] value;
    value = 64'(address + 1) * 64'h9E3779B97F4A7C15;
    return value ^ (64'(case_index) << 48) ^ (64'(address) << 20);
  endfunction

  // one quantizer job: load its tiles, run it and compare every word it owns
  int job_cycles [16];
  int job_count_free [16];
  int lfnst_cycles [16];
  int lfnst_count_free [16];

  task automatic run_job(input int index, input int coef_start, input int level_start, input int level_words);
    logic [255:0] fields;
    logic [255:0] ib0_before [64];
    logic [63:0]  level_before [512];
    int log2w;
    int log2h;
    int groups;
    int coef_base;
    int lvl_base;
    int start_time;
    int shape;
    logic lfnst;

    fields    = job_table[index];
    log2w     = int'(fields[6:4]);
    log2h     = int'(fields[9:7]);
    lfnst     = fields[10];
    coef_base = int'(fields[22:17]);
    lvl_base  = int'(fields[31:23]);
    groups    = (1 << (log2w - 2)) * (1 << (log2h - 2));

    // the tables change only between jobs and settle before the next one
    lambda_t = fields[67:52];
    rate_sig = fields[163:68];
    rate_gt1 = fields[211:164];
    repeat (24) @(posedge clk);

    for (int g = 0; g < groups; g++) begin
      ib0_mem[coef_base + g] = coef_table[coef_start + g];
    end
    for (int w = 0; w < 4 * groups; w++) begin
      level_mem[lvl_base + w] = {$urandom(), $urandom()};
    end
    ib0_before = ib0_mem;
    level_before = level_mem;
    ib0_low = coef_base;
    ib0_high = coef_base + groups;
    level_low = lvl_base;
    level_high = lvl_base + 4 * groups;

    q_job = '0;
    q_job.seq       = fields[3:0];
    q_job.tag       = 4'(index);
    q_job.log2w     = 3'(log2w);
    q_job.log2h     = 3'(log2h);
    q_job.unit_log2w = 3'(log2w);
    q_job.unit_log2h = 3'(log2h);
    q_job.lfnst     = lfnst;
    q_job.qp        = fields[16:11];
    q_job.coef_base = 6'(coef_base);
    q_job.lvl_base  = 9'(lvl_base);
    q_job.sp_first  = 1'b1;
    q_job.sp_last   = 1'b1;

    // inputs change and outputs are sampled at the falling edge
    @(negedge clk);
    q_valid = 1'b1;
    ib0_active = 1'b1;
    level_active = 1'b1;
    while (!q_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    start_time = $time;
    jobs_open++;
    q_valid = 1'b0;
    q_job = '0;

    while (!q_done) begin
      @(negedge clk);
      if ($time - start_time > 40000) begin
        error($sformatf("job %0d never finished", index));
        return;
      end
    end
    jobs_open--;
    ib0_active = 1'b0;
    level_active = 1'b0;

    // completion
    if (q_done_seq !== fields[3:0]) begin
      error($sformatf("job %0d: q_done_seq %0d, expected %0d", index, q_done_seq, fields[3:0]));
    end
    if (q_done_rate !== fields[51:32]) begin
      error($sformatf("job %0d (%0dx%0d qp %0d lfnst %0d): rate %0d, expected %0d", index, 1 << log2w,
                      1 << log2h, fields[16:11], lfnst, q_done_rate, fields[51:32]));
    end
    @(negedge clk);

    // dequantized tiles in place, every other word untouched
    for (int w = 0; w < 64; w++) begin
      logic [255:0] expected;
      expected = (w >= coef_base && w < coef_base + groups) ? tile_table[coef_start + w - coef_base] : ib0_before[w];
      if (ib0_mem[w] !== expected) begin
        error($sformatf("job %0d (%0dx%0d qp %0d lfnst %0d): tile word %0d is %h, expected %h", index, 1 << log2w,
                        1 << log2h, fields[16:11], lfnst, w, ib0_mem[w], expected));
      end
      checks++;
    end
    // the level units running beside the job refill words from level_words up
    for (int w = 0; w < level_words; w++) begin
      logic [63:0] expected;
      expected = (w >= lvl_base && w < lvl_base + 4 * groups) ? level_table[level_start + w - lvl_base] : level_before[w];
      if (level_mem[w] !== expected) begin
        error($sformatf("job %0d (%0dx%0d qp %0d lfnst %0d): level word %0d is %h, expected %h", index, 1 << log2w,
                        1 << log2h, fields[16:11], lfnst, w, level_mem[w], expected));
      end
      checks++;
    end

    // cycle counts of unblocked jobs
    shape = 4 * (log2w - 2) + log2h - 2;
    if (block_percent == 0 && !lfnst) begin
      job_cycles[shape] = ($time - start_time) / 2;
      job_count_free[shape]++;
    end
    if (block_percent == 0 && lfnst) begin
      lfnst_cycles[shape] = ($time - start_time) / 2;
      lfnst_count_free[shape]++;
    end
  endtask

  // one unit's level output
  task automatic run_emit(input int index, input int beat_start);
    logic [63:0] fields;
    int base;
    int count;
    int start_time;

    fields = emit_table[index];
    base   = int'(fields[8:0]);
    count  = int'(fields[47:32]);
    if (beat_index != beat_start) begin
      error($sformatf("unit %0d starts at beat %0d, expected %0d", index, beat_index, beat_start));
    end
    if (!fields[21]) begin
      for (int w = 0; w < count; w++) begin
        level_mem[base + w] = pattern(base + w, int'(fields[31:24]));
      end
    end
    credit_mode = int'(fields[51:48]);
    idle_cycles = 0;

    emit = '0;
    emit.lvl_base     = fields[8:0];
    emit.unit_log2w   = fields[11:9];
    emit.unit_log2h   = fields[14:12];
    emit.isp          = fields[15];
    emit.isp_vertical = fields[16];
    emit.tag          = fields[20:17];
    emit.none         = fields[21];

    @(negedge clk);
    emit_valid = 1'b1;
    while (!emit_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    start_time = $time;
    emits_open++;
    emit_valid = 1'b0;
    emit = '0;
    while (!emit_done) begin
      @(negedge clk);
      if ($time - start_time > 200000) begin
        error($sformatf("unit %0d never finished its level output", index));
        return;
      end
    end
    emits_open--;
    @(negedge clk);
    if (beat_index != beat_start + count) begin
      error($sformatf("unit %0d sent %0d beats, expected %0d", index, beat_index - beat_start, count));
    end
  endtask

  initial begin
    int coef_start;
    int level_start;
    int beat_start;
    int phase_jobs;

    if (!$value$plusargs("data=%s", data_dir)) begin
      $display("dep_quant_tb: no +data= folder");
      $display("dep_quant: FAIL");
      $finish;
    end
    $readmemh({data_dir, "/counts.hex"}, counts);
    $readmemh({data_dir, "/quant_job.hex"}, job_table);
    $readmemh({data_dir, "/quant_coef.hex"}, coef_table);
    $readmemh({data_dir, "/quant_tile.hex"}, tile_table);
    $readmemh({data_dir, "/quant_level.hex"}, level_table);
    $readmemh({data_dir, "/emit_case.hex"}, emit_table);
    $readmemh({data_dir, "/emit_beat.hex"}, beat_table);
    if (counts[1] == 0 || counts[5] == 0 || counts[6] == 0) begin
      $display("dep_quant_tb: empty stimulus");
      $display("dep_quant: FAIL");
      $finish;
    end

    for (int w = 0; w < 64; w++) begin
      ib0_mem[w] = {8{$urandom()}};
    end
    for (int w = 0; w < 512; w++) begin
      level_mem[w] = {$urandom(), $urandom()};
    end
    ib0_active = 1'b0;
    level_active = 1'b0;
    q_valid = 1'b0;
    q_job = '0;
    emit_valid = 1'b0;
    emit = '0;
    credit_error_clear = 1'b0;
    lambda_t = 16'h0100;
    rate_sig = {6{16'h2808}};
    rate_gt1 = {3{16'h1c0c}};

    // reset with credits offered, which are lost
    rst_n = 1'b0;
    coder_enable = 1'b1;
    repeat (6) @(posedge clk);
    coder_enable = 1'b0;
    repeat (2) @(posedge clk);
    coder_granted = 0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (credits != 0 || credit_error) begin
      error("credits not cleared by reset");
    end

    // credit overflow: 70 credits with nothing to send
    $display("dep_quant_tb: credit overflow");
    repeat (70) begin
      @(negedge clk);
      force lvl_credit = 1'b1;
    end
    @(negedge clk);
    release lvl_credit;
    repeat (4) @(posedge clk);
    if (credits != 6'd63 || !credit_error) begin
      error($sformatf("after 70 credits: credits %0d error %0d, expected 63 and 1", credits, credit_error));
    end
    coder_granted = 63;
    @(negedge clk);
    credit_error_clear = 1'b1;
    @(negedge clk);
    credit_error_clear = 1'b0;
    @(posedge clk);
    if (credit_error) begin
      error("credit_error not cleared");
    end
    coder_enable = 1'b1;

    // quantizer jobs alone, with more and more ib0 blocking
    $display("dep_quant_tb: %0d quantizer jobs", counts[0]);
    coef_start = 0;
    level_start = 0;
    for (int j = 0; j < int'(counts[0]); j++) begin
      logic [255:0] fields;
      int groups;
      fields = job_table[j];
      groups = (1 << (int'(fields[6:4]) - 2)) * (1 << (int'(fields[9:7]) - 2));
      block_percent = (j < 16) ? 0 : (j < 24) ? 30 : (j < 32) ? 70 : (j < 40) ? 95 : (j < 48) ? 140 : (j % 2 == 0) ? 0 : 140;
      run_job(j, coef_start, level_start, 512);
      coef_start += groups;
      level_start += 4 * groups;
    end
    block_percent = 0;
    phase_jobs = int'(counts[0]);

    // level output alone, with plenty, few and late credits
    $display("dep_quant_tb: %0d level units", counts[4]);
    beat_start = 0;
    for (int e = 0; e < int'(counts[4]); e++) begin
      run_emit(e, beat_start);
      beat_start += int'(emit_table[e][47:32]);
    end

    // both at once, levels of the jobs in words 0 to 127 and of the units above
    $display("dep_quant_tb: quantizer jobs beside the level port");
    fork
      begin
        int coef_next;
        int level_next;
        coef_next = coef_start;
        level_next = level_start;
        for (int j = phase_jobs; j < int'(counts[1]); j++) begin
          logic [255:0] fields;
          int groups;
          fields = job_table[j];
          groups = (1 << (int'(fields[6:4]) - 2)) * (1 << (int'(fields[9:7]) - 2));
          block_percent = (j % 2 == 0) ? 0 : 40;
          run_job(j, coef_next, level_next, 128);
          coef_next += groups;
          level_next += 4 * groups;
        end
      end
      begin
        int beat_next;
        beat_next = beat_start;
        for (int e = int'(counts[4]); e < int'(counts[5]); e++) begin
          run_emit(e, beat_next);
          beat_next += int'(emit_table[e][47:32]);
        end
      end
    join
    repeat (10) @(posedge clk);
    if (busy) begin
      error("busy high after all work");
    end
    if (beat_index != int'(counts[6])) begin
      error($sformatf("%0d level beats, expected %0d", beat_index, counts[6]));
    end

    // reset in the middle of the largest job, with credits held, then run it again
    $display("dep_quant_tb: reset in the middle of a job");
    begin
      logic [255:0] fields;
      int coef_last;
      int level_last;
      int last_job;
      coef_last = 0;
      level_last = 0;
      last_job = 0;
      for (int j = 0; j < int'(counts[0]); j++) begin
        fields = job_table[j];
        if (fields[6:4] == 3'd5 && fields[9:7] == 3'd5 && !fields[10]) begin
          last_job = j;
          break;
        end
        coef_last += (1 << (int'(fields[6:4]) - 2)) * (1 << (int'(fields[9:7]) - 2));
        level_last += 4 * (1 << (int'(fields[6:4]) - 2)) * (1 << (int'(fields[9:7]) - 2));
      end
      fields = job_table[last_job];
      @(negedge clk);
      q_job = '0;
      q_job.seq       = 4'd9;
      q_job.log2w     = 3'd5;
      q_job.log2h     = 3'd5;
      q_job.qp        = fields[16:11];
      q_job.coef_base = fields[22:17];
      q_job.lvl_base  = fields[31:23];
      ib0_active = 1'b1;
      level_active = 1'b1;
      ib0_low = 0;
      ib0_high = 64;
      level_low = 0;
      level_high = 512;
      q_valid = 1'b1;
      while (!q_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
      q_valid = 1'b0;
      repeat (400) @(negedge clk);
      if (credits == 6'd0) begin
        error("no credits held before the reset");
      end
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      ib0_active = 1'b0;
      level_active = 1'b0;
      coder_enable = 1'b0;
      coder_granted = coder_received;
      repeat (200) begin
        @(negedge clk);
        if (q_done || lvl_valid || ib0_req || lvl0_ce || lvl1_ce || busy || credits != 6'd0) begin
          error("activity after a reset without a job");
          break;
        end
      end
      coder_enable = 1'b1;
      run_job(last_job, coef_last, level_last, 512);
    end

    $display("dep_quant_tb: cycles from job accept to q_done, no blocking (width x height: cycles, LFNST cycles)");
    for (int s = 0; s < 16; s++) begin
      if (job_count_free[s] > 0) begin
        $display("dep_quant_tb:   %0dx%0d: %0d, %0s", 4 << (s / 4), 4 << (s % 4), job_cycles[s],
                 lfnst_count_free[s] > 0 ? $sformatf("%0d", lfnst_cycles[s]) : "-");
      end
    end
    $display("dep_quant_tb: stalls: %0d trellis freeze, %0d ib0 blocked, %0d level reads behind writes, %0d without credit",
             freeze_cycles, blocked_cycles, read_conflicts, starved_cycles);
    if (freeze_cycles == 0 || blocked_cycles == 0 || read_conflicts == 0 || starved_cycles == 0) begin
      error("a stall case was never reached");
    end
    $display("dep_quant_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("dep_quant: PASS");
    end else begin
      $display("dep_quant: FAIL");
    end
    $finish;
  end

endmodule
