// Trial sequencer unit testbench
`timescale 1ns/1ps

module trial_seq_tb;
  import intra_trial_pkg::*;

  // The sequencer registers its candidates and then its pick, so a pass that
  // became eligible three edges before an offer must have been considered.
  localparam int SLACK = 3;

  // expected traffic

  class Command;
    logic [31:0] word;
    int          table_ready;
    int          accepted;
    int          opened;
    int          closes;
    int          open_beats;
    int          jobs;
    int          w [4];
    int          h [4];
    int          dst_h [4];
    int          dst_v [4];
    int          res_beats [4];
    int          prd_beats [4];
  endclass

  class Job;
    int     index;
    int     command;
    int     sp;
    bit     reject;
    bit     isp;
    bit     lfnst;
    bit     first;
    bit     last;
    bit     wide;
    bit     double_slot;
    job_t   wanted;
    int     unit = -1;
    int     trial_first;
    int     previous = -1;
    int     task_upto = -1;
    int     prd_beats;
    int     groups;
    longint t_f1_issue = -1;
    longint t_f1_done = -1;
    longint t_f2_issue = -1;
    longint t_f2_done = -1;
    longint t_f3_issue = -1;
    longint t_f3_done = -1;
    longint t_q_issue = -1;
    longint t_q_done = -1;
    longint t_i0_issue = -1;
    longint t_i0_done = -1;
    longint t_i1_issue = -1;
    longint t_i1_done = -1;
    longint t_i2_issue = -1;
    longint t_i2_done = -1;
    longint t_r_accept = -1;
    longint t_r_done = -1;
    int     coef_base = -1;
    int     lvl_base = -1;
    int     rate = 0;
    int     slot_mask = 0;
  endclass

  class ResTask;
    int     beats;
    int     base;
    int     gate_job = -1;
    int     job = -1;
    int     unit = -1;
    int     taken = 0;
    int     written = 0;
    bit     keep;
    bit     inv;
    bit     isp_first;
    longint t_first = -1;
    longint t_done = -1;
  endclass

  class Unit;
    int half;
    bit whole;
    int close_job = -1;
    int log2w;
    int log2h;
    bit has_best;
    int best_cost;
    int best_mask;
  endclass

  class Holder;
    int trial_first;
    int region;
    bit exclusive;
  endclass

  Command       commands [$];
  Job           jobs [$];
  ResTask       tasks [$];
  Unit          units [$];
  Holder        holders [$];
  logic [87:0]  beats [$];
  int           beat_task [$];
  bit           write_inv [$];
  int           write_addr [$];
  logic [255:0] write_data [$];
  int           write_task [$];

  int expected_reject;
  int expected_trials;

  // device under test

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [31:0]  cmd_data = '0;
  logic         res_valid = 1'b0;
  logic         res_ready;
  logic [87:0]  res_data = '0;
  logic         table_ready = 1'b0;
  logic         fb0_req;
  logic [5:0]   fb0_addr;
  logic [255:0] fb0_wdata;
  logic         fb0_gnt;
  logic         ib0_req;
  logic [5:0]   ib0_addr;
  logic [255:0] ib0_wdata;
  logic         ib0_gnt;
  logic         pass_valid;
  logic         pass_ready;
  pass_e        pass_kind;
  job_t         pass_job;
  logic         pass_done = 1'b0;
  pass_e        pass_done_kind = PASS_F1;
  logic [3:0]   pass_done_seq = '0;
  logic         q_valid;
  logic         q_ready = 1'b0;
  job_t         q_job;
  logic         q_done = 1'b0;
  logic [3:0]   q_done_seq = '0;
  logic [19:0]  q_done_rate = '0;
  logic         r_valid;
  logic         r_ready = 1'b0;
  job_t         r_job;
  logic [19:0]  r_rate;
  logic         r_done = 1'b0;
  logic [3:0]   r_done_seq = '0;
  logic         free_valid = 1'b0;
  logic [3:0]   free_slots = '0;
  logic         busy;
  logic         lfnst_in_flight;
  logic [15:0]  reject_count;
  logic [15:0]  trial_count;

  logic         fb0_allow = 1'b1;
  logic         ib0_allow = 1'b1;

  always #0.5 clk = ~clk;

  assign fb0_gnt = fb0_req && fb0_allow;
  assign ib0_gnt = ib0_req && ib0_allow;

  trial_seq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .table_ready    (table_ready),
    .fb0_req        (fb0_req),
    .fb0_addr       (fb0_addr),
    .fb0_wdata      (fb0_wdata),
    .fb0_gnt        (fb0_gnt),
    .ib0_req        (ib0_req),
    .ib0_addr       (ib0_addr),
    .ib0_wdata      (ib0_wdata),
    .ib0_gnt        (ib0_gnt),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass_kind      (pass_kind),
    .pass_job       (pass_job),
    .pass_done      (pass_done),
    .pass_done_kind (pass_done_kind),
    .pass_done_seq  (pass_done_seq),
    .q_valid        (q_valid),
    .q_ready        (q_ready),
    .q_job          (q_job),
    .q_done         (q_done),
    .q_done_seq     (q_done_seq),
    .q_done_rate    (q_done_rate),
    .r_valid        (r_valid),
    .r_ready        (r_ready),
    .r_job          (r_job),
    .r_rate         (r_rate),
    .r_done         (r_done),
    .r_done_seq     (r_done_seq),
    .free_valid     (free_valid),
    .free_slots     (free_slots),
    .busy           (busy),
    .lfnst_in_flight(lfnst_in_flight),
    .reject_count   (reject_count),
    .trial_count    (trial_count)
  );

  // report errors

  longint cycle = 0;
  int     errors = 0;
  string  phase = "";

  function automatic void error(string message);
    errors++;
    $display("ERROR %s cycle %0d: %s", phase, cycle, message);
    if (errors == 30) begin
      $display("FAIL trial_seq, stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // load a phase

  int  unit_open;
  int  unit_log2w;
  int  unit_log2h;
  int  current_unit;
  int  next_half;
  int  last_accepted_job;

  function automatic int log2_of(int n);
    int r;
    r = 0;
    while ((1 << r) < n) begin
      r++;
    end
    return n == 0 ? 0 : r;
  endfunction

  function automatic logic [127:0] widen(logic [87:0] beat);
    logic [127:0] w;
    for (int i = 0; i < 8; i++) begin
      w[16*i +: 16] = {{5{beat[11*i+10]}}, beat[11*i +: 11]};
    end
    return w;
  endfunction

  function automatic logic [87:0] random_beat();
    logic [87:0] b;
    for (int i = 0; i < 8; i++) begin
      b[11*i +: 11] = 11'($urandom);
    end
    return b;
  endfunction

  // add the beats of a residual task and the words it must write
  function automatic void add_task(ResTask t);
    logic [87:0] first;
    tasks.push_back(t);
    for (int b = 0; b < t.beats; b++) begin
      logic [87:0] beat;
      beat = random_beat();
      beats.push_back(beat);
      beat_task.push_back(tasks.size() - 1);
      if (t.keep && b % 2 == 1) begin
        write_inv.push_back(t.inv);
        write_addr.push_back(t.base + b / 2);
        write_data.push_back({widen(beat), widen(first)});
        write_task.push_back(tasks.size() - 1);
      end
      first = beat;
    end
  endfunction

  function automatic void expand(Command c);
    int kind;
    int lw;
    int lh;
    bit open;
    bit in_unit;
    int half;
    int first_job;
    kind    = int'(c.word[2:0]);
    lw      = int'(c.word[5:3]);
    lh      = int'(c.word[8:6]);
    open    = c.word[9];
    in_unit = !open && unit_open != 0;
    half    = in_unit ? units[current_unit].half : next_half;

    // add the unit residual
    if (c.open_beats > 0) begin
      ResTask t;
      t = new;
      t.beats = c.open_beats;
      t.keep  = c.opened != 0;
      t.inv   = 1'b0;
      if (c.opened != 0) begin
        Unit u;
        u = new;
        u.half  = next_half;
        u.whole = lw == 5 && lh == 5;
        u.log2w = lw;
        u.log2h = lh;
        units.push_back(u);
        current_unit = units.size() - 1;
        next_half    = 1 - next_half;
        unit_open    = 1;
        unit_log2w   = lw;
        unit_log2h   = lh;
        t.unit       = current_unit;
        t.base       = u.whole ? 0 : 32 * u.half;
      end
      add_task(t);
    end

    // add the jobs
    first_job = jobs.size();
    for (int sp = 0; sp < c.jobs; sp++) begin
      Job j;
      job_t e;
      j = new;
      j.index       = jobs.size();
      j.command     = commands.size();
      j.sp          = sp;
      j.reject      = c.accepted == 0;
      j.isp         = c.jobs > 1;
      j.lfnst       = kind == 4;
      j.first       = sp == 0;
      j.last        = sp == c.jobs - 1;
      j.trial_first = first_job;
      j.prd_beats   = c.prd_beats[sp];
      j.groups      = c.w[sp] * c.h[sp] / 16;
      if (c.opened != 0 || in_unit) begin
        j.unit = current_unit;
      end
      e = '0;
      e.seq          = 4'(j.index);
      e.tag          = c.word[23:20];
      e.reject       = j.reject;
      e.close        = c.closes != 0 && j.last;
      e.log2w        = 3'(log2_of(c.w[sp]));
      e.log2h        = 3'(log2_of(c.h[sp]));
      e.unit_log2w   = 3'(in_unit ? unit_log2w : lw);
      e.unit_log2h   = 3'(in_unit ? unit_log2h : lh);
      e.dst_h        = c.dst_h[sp] != 0;
      e.dst_v        = c.dst_v[sp] != 0;
      e.lfnst        = kind == 4;
      e.lfnst_set    = c.word[13:12];
      e.lfnst_cand   = c.word[11];
      e.qp           = c.word[19:14];
      e.isp          = j.isp;
      e.isp_vertical = kind == 3;
      e.sp_index     = 2'(sp);
      e.sp_first     = j.first;
      e.sp_last      = j.last;
      e.res_in_inv   = j.isp;
      if (j.isp) begin
        e.res_base = 6'd48;
      end else if (e.unit_log2w == 3'd5 && e.unit_log2h == 3'd5) begin
        e.res_base = 6'd0;
      end else begin
        e.res_base = 6'(32 * half);
      end
      j.wanted      = e;
      j.wide       = int'(e.unit_log2w) + int'(e.unit_log2h) > 8;
      j.double_slot = e.unit_log2w == 3'd5 && e.unit_log2h == 3'd5;
      if (!j.reject) begin
        j.previous        = last_accepted_job;
        last_accepted_job = j.index;
      end
      jobs.push_back(j);
      if (j.isp) begin
        ResTask t;
        t = new;
        t.beats     = c.res_beats[sp];
        t.keep      = !j.reject;
        t.inv       = 1'b1;
        t.base      = 48;
        t.job       = j.index;
        t.gate_job  = sp > 0 ? j.index - 1 : -1;
        t.isp_first = sp == 0 && !j.reject;
        add_task(t);
      end
      j.task_upto = tasks.size() - 1;
    end
    if (c.closes != 0) begin
      units[current_unit].close_job = jobs.size() - 1;
      unit_open = 0;
    end
  endfunction

  function automatic void load_phase(string path);
    int    fd;
    int    code;
    string mark;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    commands.delete();
    jobs.delete();
    tasks.delete();
    units.delete();
    holders.delete();
    beats.delete();
    beat_task.delete();
    write_inv.delete();
    write_addr.delete();
    write_data.delete();
    write_task.delete();
    unit_open         = 0;
    next_half         = 0;
    current_unit      = -1;
    last_accepted_job = -1;
    expected_reject   = -1;
    expected_trials   = -1;
    forever begin
      code = $fscanf(fd, "%s", mark);
      if (code != 1) begin
        break;
      end
      if (mark == "C") begin
        Command c;
        c = new;
        code = $fscanf(fd, "%h %d %d %d %d %d %d", c.word, c.table_ready, c.accepted, c.opened,
                       c.closes, c.open_beats, c.jobs);
        if (code != 7) begin
          error("bad command line");
        end
        for (int k = 0; k < c.jobs; k++) begin
          code = $fscanf(fd, "%s %d %d %d %d %d %d", mark, c.w[k], c.h[k], c.dst_h[k], c.dst_v[k],
                         c.res_beats[k], c.prd_beats[k]);
          if (code != 7 || mark != "J") begin
            error("bad job line");
          end
        end
        expand(c);
        commands.push_back(c);
      end else if (mark == "E") begin
        code = $fscanf(fd, "%d %d", expected_reject, expected_trials);
      end else begin
        error($sformatf("unknown line %s", mark));
      end
    end
    $fclose(fd);
  endfunction

  // bench state

  bit     stall;
  bit     heavy;
  int     cmd_next;
  int     beat_next;
  int     write_head;
  int     r_next;
  int     oldest;
  int     trials_done;
  int     lfnst_count;
  int     commands_open;
  int     command_limit;
  int     busy_missing;
  int     trial_number;
  int     slot_busy;
  longint holder_changed;
  int     last_pass [6];
  bit     pass_valid_seen;
  int     reset_edges = 0;
  bit     held_pass;
  bit     held_quant;
  bit     held_recon;
  pass_e  last_pass_kind;
  job_t   last_pass_job;
  job_t   last_q_job;
  job_t   last_r_job;
  logic [19:0] last_r_rate;
  int     contested;

  // lane array stand-in
  int     xf_left;
  int     xf_round;
  bit     xf_next_valid;
  pass_e  xf_next_kind;
  job_t   xf_next_job;
  longint xf_last_done;
  longint done_time [$];
  pass_e  done_kind [$];
  int     done_seq [$];
  longint log_start [$];
  pass_e  log_kind [$];
  int     log_job [$];
  int     log_length [$];

  // quantizer stand-in
  bit     q_busy;
  longint q_end;
  int     q_index;

  // reconstruction stand-in
  bit     rc_busy;
  int     rc_index;
  longint rc_end;
  longint free_time [$];
  int     free_mask [$];

  function automatic void reset_bench();
    cmd_next        = 0;
    beat_next       = 0;
    write_head      = 0;
    r_next          = 0;
    oldest          = 0;
    trials_done     = 0;
    lfnst_count     = 0;
    commands_open   = 0;
    command_limit   = commands.size();
    busy_missing    = 0;
    trial_number    = 0;
    slot_busy       = 0;
    holder_changed  = 0;
    pass_valid_seen = 1'b0;
    held_pass       = 1'b0;
    held_quant      = 1'b0;
    held_recon      = 1'b0;
    contested       = 0;
    for (int k = 0; k < 6; k++) begin
      last_pass[k] = -1;
    end
    xf_left       = 0;
    xf_round      = 0;
    xf_next_valid = 1'b0;
    xf_last_done  = 0;
    done_time.delete();
    done_kind.delete();
    done_seq.delete();
    log_start.delete();
    log_kind.delete();
    log_job.delete();
    log_length.delete();
    q_busy   = 1'b0;
    rc_busy  = 1'b0;
    rc_end   = -1;
    free_time.delete();
    free_mask.delete();
    holders.delete();
  endfunction

  function automatic int job_of(logic [3:0] seq);
    return oldest + int'(4'(seq - 4'(oldest)));
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic void pass_time(pass_e kind, job_t j, output int rounds, output int round);
    int w;
    int h;
    int p;
    int n;
    w      = 1 << j.log2w;
    h      = 1 << j.log2h;
    n      = (w == 4 || h == 4) ? 16 : 48;
    rounds = w * h / 32 > 1 ? w * h / 32 : 1;
    case (kind)
      PASS_F1: p = j.dst_h ? w : w / 2;
      PASS_F2: p = j.dst_v ? h : h / 2;
      PASS_I1: p = j.dst_v ? h : h / 2;
      PASS_I2: p = w;
      PASS_F3: begin
        rounds = 1;
        p      = n / 2;
      end
      default: begin
        rounds = n / 2;
        p      = 1;
      end
    endcase
    round = p > 4 ? p : 4;
  endfunction

  // check jobs against the rules

  function automatic void check_fields(string where, job_t got, Job j);
    job_t e;
    e = j.wanted;
    if (got.seq != e.seq || got.tag != e.tag || got.reject != e.reject || got.close != e.close
        || got.log2w != e.log2w || got.log2h != e.log2h || got.unit_log2w != e.unit_log2w
        || got.unit_log2h != e.unit_log2h || got.dst_h != e.dst_h || got.dst_v != e.dst_v
        || got.lfnst != e.lfnst || got.lfnst_set != e.lfnst_set || got.lfnst_cand != e.lfnst_cand
        || got.qp != e.qp || got.isp != e.isp || got.isp_vertical != e.isp_vertical
        || got.sp_index != e.sp_index || got.sp_first != e.sp_first || got.sp_last != e.sp_last) begin
      error($sformatf("%s job %0d fields: got %h expected %h", where, j.index, got, e));
    end
    if (!j.reject && (got.res_in_inv != e.res_in_inv || got.res_base != e.res_base)) begin
      error($sformatf("%s job %0d residual at %0d (inv %0d), expected %0d (inv %0d)", where,
                      j.index, got.res_base, got.res_in_inv, e.res_base, e.res_in_inv));
    end
  endfunction

  // collect the rules with a candidate eligible by limit, bit r for rule r
  function automatic int eligible_rules(longint limit, output string what);
    int found;
    int first_inverse;
    int first_forward;
    found         = 0;
    first_inverse = -1;
    first_forward = -1;
    what = "";
    foreach (jobs[k]) begin
      Job j;
      j = jobs[k];
      if (j.reject) begin
        continue;
      end
      if (j.t_f1_done >= 0 && j.t_f1_done <= limit && j.t_f2_issue < 0) begin
        what  = found == 0 ? $sformatf("F2 of job %0d", k) : what;
        found |= 2;
      end
      if (j.lfnst && j.t_f2_done >= 0 && j.t_f2_done <= limit && j.t_f3_issue < 0) begin
        what  = found == 0 ? $sformatf("F3 of job %0d", k) : what;
        found |= 2;
      end
    end
    foreach (jobs[k]) begin
      Job j;
      j = jobs[k];
      if (j.reject) begin
        continue;
      end
      if (j.t_i1_done >= 0 && j.t_r_accept >= 0 && j.t_i2_issue < 0
          && later(j.t_i1_done, j.t_r_accept) <= limit) begin
        what  = found == 0 ? $sformatf("I2 of job %0d", k) : what;
        found |= 4;
      end
      if (first_inverse < 0 && j.t_i1_issue < 0) begin
        first_inverse = k;
      end
      if (first_forward < 0 && j.t_f1_issue < 0) begin
        first_forward = k;
      end
    end
    if (first_inverse >= 0) begin
      Job j;
      Job p;
      j = jobs[first_inverse];
      p = j.previous >= 0 ? jobs[j.previous] : null;
      if (p == null || (p.t_i2_issue >= 0 && p.t_i2_issue <= limit)) begin
        if (j.lfnst && j.t_i0_issue < 0 && j.t_q_done >= 0 && j.t_q_done <= limit) begin
          what  = found == 0 ? $sformatf("I0 of job %0d", first_inverse) : what;
          found |= 8;
        end
        if ((j.lfnst ? (j.t_i0_done >= 0 && j.t_i0_done <= limit) : (j.t_q_done >= 0 && j.t_q_done <= limit))
            && (p == null || (p.t_i2_done >= 0 && p.t_i2_done <= limit))) begin
          what  = found == 0 ? $sformatf("I1 of job %0d", first_inverse) : what;
          found |= 8;
        end
      end
    end
    if (first_forward >= 0) begin
      Job j;
      Job p;
      bit ready;
      j = jobs[first_forward];
      p = j.previous >= 0 ? jobs[j.previous] : null;
      ready = j.task_upto < 0 || (tasks[j.task_upto].t_done >= 0 && tasks[j.task_upto].t_done <= limit);
      if (p != null) begin
        ready = ready && p.t_f2_done >= 0 && p.t_f2_done <= limit
                && (!p.lfnst || (p.t_f3_issue >= 0 && p.t_f3_issue <= limit));
      end
      if (j.first) begin
        bit exclusive;
        exclusive = 1'b0;
        foreach (holders[h]) begin
          exclusive = exclusive || holders[h].exclusive;
        end
        ready = ready && holder_changed <= limit
                && ((j.isp || j.wide) ? holders.size() == 0 : (holders.size() < 3 && !exclusive));
      end
      if (ready) begin
        what  = found == 0 ? $sformatf("F1 of job %0d", first_forward) : what;
        found |= 16;
      end
    end
    return found;
  endfunction

  function automatic int rule_of(pass_e kind);
    case (kind)
      PASS_F2, PASS_F3: return 1;
      PASS_I2:          return 2;
      PASS_I0, PASS_I1: return 3;
      default:          return 4;
    endcase
  endfunction

  function automatic void check_preference(pass_e kind, job_t j);
    string what;
    int    found;
    found = eligible_rules(cycle - SLACK, what);
    if ((found & (found - 1)) != 0) begin
      contested++;
    end
    if ((found & ((1 << rule_of(kind)) - 1)) != 0) begin
      error($sformatf("pass %s of job %0d chosen while %s was eligible", kind.name(),
                      job_of(j.seq), what));
    end
  endfunction

  function automatic void accept_pass(pass_e kind, job_t pj);
    int idx;
    Job j;
    Job p;
    idx = job_of(pj.seq);
    if (idx >= jobs.size()) begin
      error($sformatf("pass %s for unknown job seq %0d", kind.name(), pj.seq));
      return;
    end
    j = jobs[idx];
    p = j.previous >= 0 ? jobs[j.previous] : null;
    if (j.reject) begin
      error($sformatf("pass %s for rejected job %0d", kind.name(), idx));
    end
    check_fields($sformatf("pass %s", kind.name()), pj, j);
    if (idx <= last_pass[int'(kind)]) begin
      error($sformatf("pass %s of job %0d out of order", kind.name(), idx));
    end
    last_pass[int'(kind)] = idx;
    if (kind != PASS_F1 && int'(pj.coef_base) != j.coef_base) begin
      error($sformatf("pass %s of job %0d coefficients at %0d, F1 gave %0d", kind.name(), idx,
                      pj.coef_base, j.coef_base));
    end
    case (kind)
      PASS_F1: begin
        if (j.task_upto >= 0 && tasks[j.task_upto].t_done < 0) begin
          error($sformatf("F1 of job %0d before its residual is stored", idx));
        end
        if (p != null && (p.t_f2_done < 0 || (p.lfnst && p.t_f3_issue < 0))) begin
          error($sformatf("F1 of job %0d before job %0d has left u_fwd_buf1", idx, p.index));
        end
        if (j.first) begin
          bit exclusive;
          bit clash;
          exclusive = 1'b0;
          clash     = 1'b0;
          foreach (holders[h]) begin
            exclusive = exclusive || holders[h].exclusive;
            clash     = clash || holders[h].region == int'(pj.coef_base) / 16;
          end
          if (j.isp || j.wide) begin
            if (holders.size() != 0 || pj.coef_base != 6'd0) begin
              error($sformatf("F1 of job %0d needs the whole coefficient memory", idx));
            end
          end else begin
            if (holders.size() >= 3 || exclusive || clash || pj.coef_base[3:0] != 4'd0) begin
              error($sformatf("F1 of job %0d region %0d clashes", idx, pj.coef_base));
            end
            if (int'(pj.coef_base) != 16 * (trial_number % 4)) begin
              error($sformatf("F1 of job %0d region %0d, trial number %0d", idx, pj.coef_base,
                              trial_number));
            end
          end
          begin
            Holder hold;
            hold = new;
            hold.trial_first = j.trial_first;
            hold.region      = int'(pj.coef_base) / 16;
            hold.exclusive   = j.isp || j.wide;
            holders.push_back(hold);
            holder_changed = cycle;
          end
          trial_number++;
        end else begin
          if (holders.size() != 1 || holders[0].trial_first != j.trial_first || pj.coef_base != 6'd0) begin
            error($sformatf("F1 of sub-partition job %0d without its own coefficients", idx));
          end
        end
        j.coef_base  = int'(pj.coef_base);
        j.t_f1_issue = cycle;
      end
      PASS_F2: begin
        if (j.t_f1_done < 0 || j.t_f2_issue >= 0) begin
          error($sformatf("F2 of job %0d out of turn", idx));
        end
        j.t_f2_issue = cycle;
      end
      PASS_F3: begin
        if (!j.lfnst || j.t_f2_done < 0 || j.t_f3_issue >= 0) begin
          error($sformatf("F3 of job %0d out of turn", idx));
        end
        j.t_f3_issue = cycle;
      end
      PASS_I0: begin
        if (!j.lfnst || j.t_q_done < 0 || j.t_i0_issue >= 0 || (p != null && p.t_i2_issue < 0)) begin
          error($sformatf("I0 of job %0d out of turn", idx));
        end
        j.t_i0_issue = cycle;
      end
      PASS_I1: begin
        if ((j.lfnst ? j.t_i0_done : j.t_q_done) < 0 || j.t_i1_issue >= 0) begin
          error($sformatf("I1 of job %0d out of turn", idx));
        end
        if (p != null && p.t_i2_done < 0) begin
          error($sformatf("I1 of job %0d before job %0d has left u_inv_buf1", idx, p.index));
        end
        j.t_i1_issue = cycle;
      end
      PASS_I2: begin
        if (j.t_i1_done < 0 || j.t_i2_issue >= 0) begin
          error($sformatf("I2 of job %0d out of turn", idx));
        end
        if (j.t_r_accept < 0) begin
          error($sformatf("I2 of job %0d before recon took the job", idx));
        end
        j.t_i2_issue = cycle;
      end
      default: begin
        error("unknown pass kind");
      end
    endcase
  endfunction

  function automatic void pass_finished(pass_e kind, int idx);
    Job j;
    if (idx >= jobs.size()) begin
      error("completion for unknown job");
      return;
    end
    j = jobs[idx];
    case (kind)
      PASS_F1: j.t_f1_done = cycle;
      PASS_F2: j.t_f2_done = cycle;
      PASS_F3: j.t_f3_done = cycle;
      PASS_I0: j.t_i0_done = cycle;
      PASS_I1: begin
        j.t_i1_done = cycle;
        if (!j.isp) begin
          foreach (holders[h]) begin
            if (holders[h].trial_first == j.trial_first) begin
              holders.delete(h);
              holder_changed = cycle;
              break;
            end
          end
        end
      end
      default: j.t_i2_done = cycle;
    endcase
  endfunction

  function automatic void accept_quant(job_t qj);
    int idx;
    Job j;
    Job p;
    idx = job_of(qj.seq);
    j   = jobs[idx];
    p   = j.previous >= 0 ? jobs[j.previous] : null;
    check_fields("quant", qj, j);
    if (j.reject || j.t_q_issue >= 0 || (p != null && p.t_q_issue < 0)) begin
      error($sformatf("quant job %0d out of turn", idx));
    end
    if ((j.lfnst ? j.t_f3_done : j.t_f2_done) < 0) begin
      error($sformatf("quant job %0d before its forward passes", idx));
    end
    if (int'(qj.coef_base) != j.coef_base) begin
      error($sformatf("quant job %0d coefficients at %0d, F1 gave %0d", idx, qj.coef_base, j.coef_base));
    end
    if (j.first) begin
      int slot;
      int mask;
      slot = int'(qj.lvl_base[8:7]);
      mask = j.double_slot ? (3 << slot) : (1 << slot);
      if (qj.lvl_base[6:0] != 7'd0 || (j.double_slot && slot % 2 != 0) || (slot_busy & mask) != 0) begin
        error($sformatf("quant job %0d level base %0d, busy slots %b", idx, qj.lvl_base, slot_busy));
      end
      if (j.double_slot && idx > 0 && jobs[idx - 1].t_r_done < 0) begin
        error($sformatf("32x32 quant job %0d before job %0d was decided", idx, idx - 1));
      end
      slot_busy  |= mask;
      j.slot_mask = mask;
      j.lvl_base  = int'(qj.lvl_base);
    end else begin
      Job f;
      f = jobs[j.trial_first];
      j.lvl_base = f.lvl_base + j.sp * j.groups * 4;
      if (int'(qj.lvl_base) != j.lvl_base) begin
        error($sformatf("quant job %0d level base %0d, expected %0d", idx, qj.lvl_base, j.lvl_base));
      end
    end
    j.t_q_issue = cycle;
    j.rate      = int'($urandom % (1 << 20));
  endfunction

  function automatic void accept_recon(job_t rj, logic [19:0] rate);
    int idx;
    Job j;
    idx = job_of(rj.seq);
    if (idx != r_next) begin
      error($sformatf("recon got job %0d, expected %0d", idx, r_next));
    end
    if (idx >= jobs.size()) begin
      return;
    end
    j = jobs[idx];
    r_next++;
    check_fields("recon", rj, j);
    if (j.reject) begin
      if (rate != 20'd0) begin
        error($sformatf("recon rate %0d for rejected job %0d", rate, idx));
      end
    end else begin
      if (j.t_q_done < 0 || int'(rate) != j.rate) begin
        error($sformatf("recon job %0d rate %0d, quantizer gave %0d", idx, rate, j.rate));
      end
      if (int'(rj.coef_base) != j.coef_base || int'(rj.lvl_base) != jobs[j.trial_first].lvl_base) begin
        error($sformatf("recon job %0d bases %0d %0d", idx, rj.coef_base, rj.lvl_base));
      end
    end
    j.t_r_accept = cycle;
  endfunction

  // decide a trial, free the loser and, on close, the winner after its output
  function automatic void decide(Job j);
    Unit u;
    if (j.unit < 0) begin
      return;
    end
    u = units[j.unit];
    if (!j.reject) begin
      int cost;
      int mask;
      cost = int'($urandom % 1000);
      mask = jobs[j.trial_first].slot_mask;
      if (!u.has_best || cost < u.best_cost) begin
        if (u.has_best) begin
          free_time.push_back(cycle + 1);
          free_mask.push_back(u.best_mask);
        end
        u.has_best  = 1'b1;
        u.best_cost = cost;
        u.best_mask = mask;
      end else begin
        free_time.push_back(cycle + 1);
        free_mask.push_back(mask);
      end
    end
    if (j.wanted.close && u.has_best) begin
      free_time.push_back(cycle + 2 + (1 << (u.log2w + u.log2h - 2)) + (stall ? $urandom % 64 : 0));
      free_mask.push_back(u.best_mask);
      u.has_best = 1'b0;
    end
  endfunction

  function automatic void recon_finished(int idx);
    Job j;
    j = jobs[idx];
    j.t_r_done = cycle;
    while (oldest < jobs.size() && jobs[oldest].t_r_done >= 0) begin
      oldest++;
    end
    if (j.last && !j.reject) begin
      trials_done++;
    end
    if (j.last) begin
      commands_open--;
    end
    if (j.lfnst) begin
      lfnst_count--;
    end
    if (j.isp && j.last && !j.reject) begin
      foreach (holders[h]) begin
        if (holders[h].trial_first == j.trial_first) begin
          holders.delete(h);
          holder_changed = cycle;
          break;
        end
      end
    end
  endfunction

  function automatic void check_write(bit inv, logic [5:0] addr, logic [255:0] data);
    ResTask t;
    if (write_head >= write_inv.size()) begin
      error($sformatf("unexpected residual write at %0d", addr));
      return;
    end
    if (inv != write_inv[write_head] || int'(addr) != write_addr[write_head]
        || data != write_data[write_head]) begin
      error($sformatf("residual write %0d: memory %0d word %0d, expected memory %0d word %0d%s",
                      write_head, inv, addr, write_inv[write_head], write_addr[write_head],
                      data != write_data[write_head] ? ", data differs" : ""));
    end
    t = tasks[write_task[write_head]];
    write_head++;
    t.written++;
    if (t.written == t.beats / 2) begin
      t.t_done = cycle;
    end

    // check the half is free of every earlier unit
    if (!inv) begin
      Unit u;
      u = units[t.unit];
      for (int v = 0; v < t.unit; v++) begin
        if (units[v].whole || u.whole || units[v].half == u.half) begin
          if (units[v].close_job < 0 || jobs[units[v].close_job].t_r_done < 0) begin
            error($sformatf("unit %0d residual written over unit %0d", t.unit, v));
          end
        end
      end
    end else begin
      foreach (holders[h]) begin
        if (holders[h].trial_first != jobs[t.job].trial_first) begin
          error($sformatf("ISP residual of job %0d written while trial %0d holds coefficients",
                          t.job, holders[h].trial_first));
        end
      end
    end
  endfunction

  function automatic void beat_taken();
    ResTask t;
    t = tasks[beat_task[beat_next]];
    if (t.taken == 0) begin
      t.t_first = cycle;
      if (t.gate_job >= 0 && (jobs[t.gate_job].t_r_done < 0 || jobs[t.gate_job].t_r_done >= cycle)) begin
        error($sformatf("residual of job %0d taken before job %0d was returned", t.job, t.gate_job));
      end
      if (t.isp_first) begin
        for (int k = 0; k < t.job; k++) begin
          if (!jobs[k].reject && jobs[k].t_f1_issue < 0) begin
            error($sformatf("ISP residual of job %0d taken before job %0d started", t.job, k));
          end
        end
        if (holders.size() != 0) begin
          error($sformatf("ISP residual of job %0d taken while coefficients are held", t.job));
        end
      end
    end
    t.taken++;
    if (!t.keep && t.taken == t.beats) begin
      t.t_done = cycle;
    end
    beat_next++;
  endfunction

  // step the bench

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      reset_edges = 0;
    end
    if (!rst_n) begin
      cmd_valid  <= 1'b0;
      res_valid  <= 1'b0;
      pass_done  <= 1'b0;
      q_done     <= 1'b0;
      q_ready    <= 1'b0;
      r_done     <= 1'b0;
      r_ready    <= 1'b0;
      free_valid <= 1'b0;
      pass_ready <= 1'b0;
      if (reset_edges > 0 && (cmd_ready || res_ready || pass_valid || q_valid || r_valid)) begin
        error("ready or valid high during reset");
      end
      reset_edges++;
    end else begin : step
      int     rounds;
      int     round;
      longint when;
      int     mask;

      // check the status outputs
      if (lfnst_in_flight !== (lfnst_count > 0)) begin
        error($sformatf("lfnst_in_flight %0b with %0d LFNST commands in flight", lfnst_in_flight,
                        lfnst_count));
      end
      if (trial_count !== 16'(trials_done)) begin
        error($sformatf("trial_count %0d, expected %0d", trial_count, trials_done));
      end
      busy_missing = (commands_open > 0 && !busy) ? busy_missing + 1 : 0;
      if (busy_missing > 2) begin
        error("busy low with commands in flight");
      end

      // check offers hold until taken
      if (held_pass && (!pass_valid || pass_kind != last_pass_kind || pass_job != last_pass_job)) begin
        error("pass offer changed before it was taken");
      end
      if (held_quant && (!q_valid || q_job != last_q_job)) begin
        error("quantizer job changed before it was taken");
      end
      if (held_recon && (!r_valid || r_job != last_r_job || r_rate != last_r_rate)) begin
        error("recon job changed before it was taken");
      end
      held_pass      = pass_valid && !pass_ready;
      held_quant     = q_valid && !q_ready;
      held_recon     = r_valid && !r_ready;
      last_pass_kind = pass_kind;
      last_pass_job  = pass_job;
      last_q_job     = q_job;
      last_r_job     = r_job;
      last_r_rate    = r_rate;

      // check the preference when a pass is offered
      if (pass_valid && !pass_valid_seen) begin
        check_preference(pass_kind, pass_job);
      end
      pass_valid_seen = pass_valid && !pass_ready;

      // record completions seen by the sequencer at this edge
      if (pass_done) begin
        pass_finished(pass_done_kind, job_of(pass_done_seq));
        if (pass_done_kind == PASS_I2 && rc_busy) begin
          if (job_of(pass_done_seq) != rc_index) begin
            error("I2 completion for a job recon does not hold");
          end
          rc_end = cycle + 3;
        end
      end
      if (q_done) begin
        jobs[job_of(q_done_seq)].t_q_done = cycle;
      end
      if (r_done) begin
        recon_finished(job_of(r_done_seq));
      end
      if (free_valid) begin
        slot_busy &= ~int'(free_slots);
      end

      // check residual writes and grant at random
      if (fb0_req && fb0_gnt) begin
        check_write(1'b0, fb0_addr, fb0_wdata);
      end
      if (ib0_req && ib0_gnt) begin
        check_write(1'b1, ib0_addr, ib0_wdata);
      end
      fb0_allow <= !stall || $urandom % 4 != 0;
      ib0_allow <= !stall || $urandom % 4 != 0;

      // send commands
      if (cmd_valid && cmd_ready) begin
        if (cmd_data[2:0] == 3'd4) begin
          lfnst_count++;
        end
        commands_open++;
        cmd_next++;
      end
      if (!(cmd_valid && !cmd_ready)) begin
        cmd_valid <= 1'b0;
        if (cmd_next < command_limit) begin
          // Change table_ready only once every command sent has finished,
          // because busy stays high while a unit is open.
          if (commands[cmd_next].table_ready != int'(table_ready)) begin
            if (commands_open == 0 && !cmd_valid) begin
              table_ready <= commands[cmd_next].table_ready != 0;
            end
          end else if (!stall || $urandom % 4 == 0) begin
            cmd_valid <= 1'b1;
            cmd_data  <= commands[cmd_next].word;
          end
        end
      end

      // send residual beats
      if (res_valid && res_ready) begin
        if (beat_next >= beats.size()) begin
          error("residual beat taken beyond the stream");
        end else begin
          beat_taken();
        end
      end
      if (!(res_valid && !res_ready)) begin
        res_valid <= 1'b0;
        if (beat_next < beats.size() && (!stall || $urandom % 3 != 0)) begin
          res_valid <= 1'b1;
          res_data  <= beats[beat_next];
        end
      end

      // run the lane array stand-in
      if (pass_valid && pass_ready) begin
        accept_pass(pass_kind, pass_job);
        xf_next_valid = 1'b1;
        xf_next_kind  = pass_kind;
        xf_next_job   = pass_job;
      end
      if (xf_left > 0) begin
        xf_left--;
        if (xf_left == 0) begin
          when = later(cycle + (stall ? 2 + $urandom % 5 : 3) + (heavy ? $urandom % 40 : 0),
                       xf_last_done + 1);
          done_time.push_back(when);
          done_kind.push_back(log_kind[log_kind.size() - 1]);
          done_seq.push_back(log_job[log_job.size() - 1]);
          xf_last_done = when;
        end
      end
      if (xf_left == 0 && xf_next_valid) begin
        pass_time(xf_next_kind, xf_next_job, rounds, round);
        xf_left  = rounds * round + (stall && $urandom % 4 == 0 ? $urandom % 24 : 0)
                   + (heavy && $urandom % 2 == 0 ? $urandom % 300 : 0);
        xf_round = round;
        log_start.push_back(cycle + 1);
        log_kind.push_back(xf_next_kind);
        log_job.push_back(job_of(xf_next_job.seq));
        log_length.push_back(xf_left);
        xf_next_valid = 1'b0;
      end
      pass_ready <= !xf_next_valid && xf_left <= xf_round;
      pass_done  <= 1'b0;
      if (done_time.size() > 0 && done_time[0] == cycle) begin
        pass_done      <= 1'b1;
        pass_done_kind <= done_kind[0];
        pass_done_seq  <= 4'(done_seq[0]);
        void'(done_time.pop_front());
        void'(done_kind.pop_front());
        void'(done_seq.pop_front());
      end

      // run the quantizer stand-in
      if (q_valid && q_ready) begin
        accept_quant(q_job);
        q_busy  = 1'b1;
        q_index = job_of(q_job.seq);
        q_end   = cycle + jobs[q_index].groups * 17 + 40 + (stall ? $urandom % 40 : 0);
      end
      q_done <= 1'b0;
      if (q_busy && cycle >= q_end) begin
        q_done      <= 1'b1;
        q_done_seq  <= 4'(q_index);
        q_done_rate <= 20'(jobs[q_index].rate);
        q_busy = 1'b0;
      end
      q_ready <= !q_busy && (!stall || $urandom % 3 != 0);

      // run the recon stand-in
      if (r_valid && r_ready) begin
        accept_recon(r_job, r_rate);
        rc_busy  = 1'b1;
        rc_index = job_of(r_job.seq);
        rc_end   = -1;
        if (jobs[rc_index].reject) begin
          rc_end = cycle + 2 + jobs[rc_index].prd_beats + (stall ? $urandom % 8 : 0);
        end
      end
      r_done <= 1'b0;
      if (rc_busy && rc_end >= 0 && cycle >= rc_end) begin
        r_done     <= 1'b1;
        r_done_seq <= 4'(rc_index);
        if (jobs[rc_index].last) begin
          decide(jobs[rc_index]);
        end
        rc_busy = 1'b0;
      end
      r_ready <= !rc_busy && (!stall || $urandom % 3 != 0);

      // return level slots
      mask = 0;
      while (free_time.size() > 0) begin
        int pick;
        pick = -1;
        foreach (free_time[k]) begin
          if (free_time[k] <= cycle) begin
            pick = k;
            break;
          end
        end
        if (pick < 0) begin
          break;
        end
        mask |= free_mask[pick];
        free_time.delete(pick);
        free_mask.delete(pick);
      end
      free_valid <= mask != 0;
      free_slots <= 4'(mask);
    end
  end

  // phases

  string dir;

  function automatic bit phase_finished();
    if (cmd_next < commands.size() || beat_next < beats.size() || free_time.size() > 0) begin
      return 1'b0;
    end
    foreach (jobs[k]) begin
      if (jobs[k].t_r_done < 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic reset_core();
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // Hold back the commands from pause_at until the earlier ones have left
  // and pause_cycles more have passed, with busy expected high throughout.
  task automatic run_phase(string name, bit with_stall, bit with_heavy, longint budget, int pause_at = -1,
                           int pause_cycles = 0);
    longint start;
    int     errors_before;
    int     busy_low;
    phase  = name;
    errors_before = errors;
    stall  = with_stall;
    heavy  = with_heavy;
    rst_n  = 1'b0;
    @(posedge clk);
    #0.1;
    load_phase($sformatf("%s/%s.txt", dir, name));
    reset_bench();
    if (pause_at >= 0) begin
      command_limit = pause_at;
    end
    reset_core();
    start = cycle;
    $display("phase %s: %0d commands, %0d jobs, %0d residual beats", name, commands.size(),
             jobs.size(), beats.size());
    while (!phase_finished() && cycle - start < budget) begin
      @(posedge clk);
      if (command_limit < commands.size() && cmd_next == command_limit && commands_open == 0
          && free_time.size() == 0) begin
        busy_low = 0;
        repeat (pause_cycles) begin
          @(posedge clk);
          busy_low += int'(!busy);
        end
        $display("phase %s: %0d commands sent, then busy low in %0d of %0d idle cycles", name, cmd_next,
                 busy_low, pause_cycles);
        if (busy_low != 0) begin
          error($sformatf("busy low in %0d idle cycles while the unit is open", busy_low));
        end
        command_limit = commands.size();
      end
    end
    if (!phase_finished()) begin
      error($sformatf("time-out after %0d cycles: %0d/%0d commands, %0d/%0d beats, job %0d not returned",
                      budget, cmd_next, commands.size(), beat_next, beats.size(), oldest));
    end
    repeat (30) @(posedge clk);
    if (busy != (unit_open != 0)) begin
      error($sformatf("busy %0b at the end of the phase, unit open %0d", busy, unit_open));
    end
    if (lfnst_in_flight || res_ready || pass_valid || q_valid || r_valid) begin
      error("not idle at the end of the phase");
    end
    if (write_head != write_inv.size()) begin
      error($sformatf("%0d of %0d residual words written", write_head, write_inv.size()));
    end
    if (int'(reject_count) != expected_reject || int'(trial_count) != expected_trials) begin
      error($sformatf("counters %0d rejected %0d accepted, model says %0d and %0d",
                      reject_count, trial_count, expected_reject, expected_trials));
    end
    $display("phase %s: %0d cycles, %0d rejected, %0d accepted, %0d words written, %0d contested passes, %0d errors",
             name, cycle - start, reject_count, trial_count, write_head, contested, errors - errors_before);
  endtask

  // measure the 16x16 DST-7 stream, which must settle into F1(t+2) I1(t) F2(t+2) I2(t)
  task automatic measure_pattern();
    int     first;
    int     periods;
    int     idle;
    int     wrong_length;
    longint t0;
    longint t1;
    first = -1;
    for (int p = 0; p + 3 < log_kind.size(); p++) begin
      if (log_kind[p] == PASS_F1 && log_kind[p+1] == PASS_I1 && log_kind[p+2] == PASS_F2
          && log_kind[p+3] == PASS_I2 && log_job[p] == log_job[p+1] + 2
          && log_job[p+2] == log_job[p] && log_job[p+3] == log_job[p+1]) begin
        first = p;
        break;
      end
    end
    periods      = 0;
    idle         = 0;
    wrong_length = 0;
    if (first >= 0) begin
      int a;
      a = log_job[first + 1];
      for (int p = first; p + 3 < log_kind.size(); p += 4) begin
        if (!(log_kind[p] == PASS_F1 && log_kind[p+1] == PASS_I1 && log_kind[p+2] == PASS_F2
              && log_kind[p+3] == PASS_I2 && log_job[p] == a + 2 && log_job[p+1] == a
              && log_job[p+2] == a + 2 && log_job[p+3] == a)) begin
          break;
        end
        periods++;
        a++;
      end
      for (int k = first; k < first + 4 * periods; k++) begin
        if (log_length[k] != 128) begin
          wrong_length++;
        end
        if (k + 1 < first + 4 * periods && log_start[k+1] != log_start[k] + log_length[k]) begin
          idle += int'(log_start[k+1] - log_start[k] - log_length[k]);
          $display("pattern: %0d idle cycles before pass %0d (%s job %0d)",
                   log_start[k+1] - log_start[k] - log_length[k], k + 1, log_kind[k+1].name(),
                   log_job[k+1]);
        end
      end
      t0 = log_start[first];
      t1 = log_start[first + 4 * periods - 1] + log_length[first + 4 * periods - 1];
      $display("pattern: F1(t+2) I1(t) F2(t+2) I2(t) from t = %0d for %0d periods, first at cycle %0d",
               log_job[first + 1], periods, t0 - log_start[0]);
      $display("pattern: %0d idle cycles, %0d passes not 128 cycles, %0.1f cycles a trial",
               idle, wrong_length, real'(t1 - t0) / real'(periods));
    end
    for (int p = 0; p < 12 && p < log_kind.size(); p++) begin
      $display("  pass %2d at %5d: %s job %0d, %0d cycles", p, log_start[p] - log_start[0],
               log_kind[p].name(), log_job[p], log_length[p]);
    end
    if (first < 0 || periods < 24 || idle != 0 || wrong_length != 0) begin
      error($sformatf("pass pattern not settled: %0d periods, %0d idle cycles", periods, idle));
    end
  endtask

  task automatic run_reset_phase(string name);
    int errors_before;
    phase  = name;
    errors_before = errors;
    stall  = 1'b1;
    heavy  = 1'b0;
    rst_n  = 1'b0;
    @(posedge clk);
    #0.1;
    load_phase($sformatf("%s/%s.txt", dir, name));
    reset_bench();
    reset_core();
    while (cmd_next < 20 && cycle < 100000000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    $display("phase %s: reset with %0d commands sent, %0d beats taken, busy %0b", name, cmd_next,
             beat_next, busy);
    #0.1;
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    repeat (4) begin
      @(posedge clk);
      #0.1;
      if (cmd_ready || res_ready || pass_valid || q_valid || r_valid || fb0_req || ib0_req) begin
        error("ready, valid or request high during reset");
      end
    end
    commands.delete();
    jobs.delete();
    tasks.delete();
    beats.delete();
    beat_task.delete();
    write_inv.delete();
    reset_bench();
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    if (busy || lfnst_in_flight || reject_count != 16'd0 || trial_count != 16'd0) begin
      error("state left over after reset");
    end
    $display("phase %s: %0d errors", name, errors - errors_before);
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    run_phase("rules", 1'b1, 1'b0, 200000);
    run_phase("stream", 1'b0, 1'b0, 100000);
    measure_pattern();
    run_phase("random", 1'b1, 1'b0, 2000000);
    run_phase("contest", 1'b1, 1'b1, 2000000);
    run_reset_phase("reset");
    run_phase("after", 1'b1, 1'b0, 400000);
    run_phase("open", 1'b0, 1'b0, 100000, 1, 6000);
    if (errors == 0) begin
      $display("PASS trial_seq");
    end else begin
      $display("FAIL trial_seq, %0d errors", errors);
    end
    $finish;
  end

endmodule
