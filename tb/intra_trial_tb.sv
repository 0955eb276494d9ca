// Intra trial unit testbench
module intra_trial_tb;

  // case format limits
  localparam int MAX_CFG = 4096;
  localparam int MAX_CMD = 1024;
  localparam int MAX_RES = 65536;
  localparam int MAX_PRD = 65536;
  localparam int MAX_REC = 65536;
  localparam int MAX_LVL = 131072;
  localparam int MAX_SUBS = 4096;

  // bench limits
  localparam int IDLE_LIMIT = 20000;
  localparam int AXI_TIMEOUT = 512;
  localparam int MAX_MISMATCHES = 8;
  localparam int MAX_PROBLEMS = 12;
  localparam int NO_HOLD = 32'h7fff_ffff;
  localparam int CREDIT_MAX = 63;

  // registers
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] LAMBDA_T_ADDR = 12'h00C;
  localparam logic [11:0] LAMBDA_J_ADDR = 12'h010;
  localparam logic [11:0] REJECT_ADDR = 12'h014;
  localparam logic [11:0] TRIAL_ADDR = 12'h018;
  localparam logic [11:0] CREDITS_ADDR = 12'h01C;
  localparam logic [11:0] RATE_SIG_ADDR = 12'h040;
  localparam logic [11:0] RATE_GT1_ADDR = 12'h060;
  localparam logic [11:0] TABLE_ADDR_ADDR = 12'h080;
  localparam logic [11:0] TABLE_DATA_ADDR = 12'h084;
  localparam logic [31:0] ID_VALUE = 32'h4954_5231;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STATUS bits
  localparam int TABLE_READY = 0;
  localparam int BUSY = 1;
  localparam int CREDIT_ERROR = 2;
  localparam int CORE_RESET = 3;

  // ports
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;

  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [31:0] cmd_data = '0;
  logic        res_valid = 1'b0;
  logic        res_ready;
  logic [87:0] res_data = '0;
  logic        prd_valid = 1'b0;
  logic        prd_ready;
  logic [79:0] prd_data = '0;

  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic [79:0] rec_data;
  logic        rec_last;
  logic [1:0]  rec_kind;
  logic [3:0]  rec_tag;

  logic        lvl_valid;
  logic [63:0] lvl_data;
  logic [9:0]  lvl_pos;
  logic        lvl_last;
  logic        lvl_none;
  logic [3:0]  lvl_tag;
  logic        lvl_credit = 1'b0;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  intra_trial dut (
    .clk          (clk),
    .aclk         (aclk),
    .rst_n        (rst_n),
    .aresetn      (aresetn),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .prd_valid    (prd_valid),
    .prd_ready    (prd_ready),
    .prd_data     (prd_data),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_last     (rec_last),
    .rec_kind     (rec_kind),
    .rec_tag      (rec_tag),
    .lvl_valid    (lvl_valid),
    .lvl_data     (lvl_data),
    .lvl_pos      (lvl_pos),
    .lvl_last     (lvl_last),
    .lvl_none     (lvl_none),
    .lvl_tag      (lvl_tag),
    .lvl_credit   (lvl_credit),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awprot (s_axi_awprot),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arprot (s_axi_arprot),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  real period_ns = 1.0;

  // Both clocks change in one process, so that every process on either edge sees the same old values.
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // run settings, set by the control process at falling clk edges
  string test_name = "workload";
  string case_root = "tests/cases";
  string case_name = "";
  int    seed = 1;
  bit    checks_on = 1'b0;
  bit    drive_on = 1'b0;
  bit    use_probe = 1'b0;
  int    pass_id = 0;
  int    n_cmd = 0;
  int    n_res = 0;
  int    n_prd = 0;
  int    n_rec = 0;
  int    n_lvl = 0;
  int    prd_hold = NO_HOLD;
  int    cmd_hold = NO_HOLD;
  int    idle_pct = 0;
  int    rec_mode = 0;
  int    rec_high_pct = 100;
  bit    stall_isp_returns = 1'b0;
  bit    eager_res = 1'b0;
  int    late_max = 0;
  int    credit_depth = CREDIT_MAX;
  int    credit_pct = 0;
  bit    credit_in_reset = 1'b0;
  int    credit_force_req = 0;
  bit    relaxed = 1'b0;
  int    pass_deadline = 0;
  int    run_budget = 1_000_000;
  bit    failed = 1'b0;

  // engine state
  int    cycle = 0;
  int    engine_pass = 0;
  int    cmd_sent = 0;
  int    res_sent = 0;
  int    prd_sent = 0;
  int    rec_seen = 0;
  int    lvl_seen = 0;
  int    tb_credits = 0;
  int    coder_free = CREDIT_MAX;
  int    depth_seen = CREDIT_MAX;
  int    credit_force_done = 0;
  int    overflow_count = 0;
  int    overflow_reset_mark = 0;
  int    mismatches = 0;
  int    rec_held_cycles = 0;
  int    isp_holds = 0;
  int    dry_cycles = 0;
  int    res_late_left = 0;
  int    prd_late_left = 0;
  int    unit_res_left = 0;
  int    unit_res_beats = 0;
  int    unit_res_waits = 0;
  int    idle_cycles = 0;
  int    rec_run_left = 0;
  bit    rec_level = 1'b0;
  int    rec_pct_left = 0;
  int    rec_pct_now = 100;
  bit    isp_return_stalled = 1'b0;
  bit    rec_waiting = 1'b0;
  logic [86:0] rec_held = '0;
  logic [220:0] outputs_seen = '0;
  logic        rst_n_at_edge = 1'b0;
  logic        aresetn_at_edge = 1'b0;
  logic [31:0] engine_state = 32'h1;
  logic [31:0] control_state = 32'h2;

  // cycle stamps of transfers in the current pass
  int    res_cycle [MAX_RES];
  int    rec_cycle [MAX_REC];

  // outputs taken in the current pass
  logic [86:0] rec_got [MAX_REC];
  logic [79:0] lvl_got [MAX_LVL];

  // case
  logic [31:0] count_mem [8];
  logic [43:0] cfg_mem [MAX_CFG];
  logic [31:0] cmd_mem [MAX_CMD];
  logic [87:0] res_mem [MAX_RES];
  logic [31:0] res_gate [MAX_RES];
  int    res_after [MAX_RES];
  bit    res_block_end [MAX_RES];
  int    res_unit_beats [MAX_RES];
  logic [79:0] prd_mem [MAX_PRD];
  logic [31:0] prd_gate [MAX_PRD];
  bit    prd_block_end [MAX_PRD];
  logic [86:0] rec_mem [MAX_REC];
  logic [79:0] lvl_mem [MAX_LVL];
  int    cfg_total = 0;
  int    cmd_total = 0;
  int    res_total = 0;
  int    prd_total = 0;
  int    rec_total = 0;
  int    lvl_total = 0;

  // probe units
  logic [31:0] probe_cmd [2];
  logic [87:0] probe_res [6];
  logic [31:0] probe_res_gate [6];
  logic [79:0] probe_prd [4];
  logic [31:0] probe_prd_gate [4];
  logic [86:0] probe_rec [5];
  logic [79:0] probe_lvl [2];

  // what the cfg writes leave behind
  logic [255:0] table_image [256];
  bit    cfg_table_ready = 1'b0;
  bit    cfg_has_table = 1'b0;
  bit    cfg_weights = 1'b0;
  int    cfg_table_addr = 0;

  // case analysis
  int    exp_rejects = 0;
  int    exp_trials = 0;
  bit    counters_known = 1'b0;
  bit    structure_known = 1'b0;
  bit    open_at_end = 1'b0;
  int    case_problems = 0;
  int    unit_count = 0;
  int    unit_final [MAX_CMD];
  int    unit_trials [MAX_CMD];
  int    unit_width [MAX_CMD];
  int    unit_height [MAX_CMD];
  bit    only_dst16 = 1'b0;
  int    isp_count = 0;
  int    isp_res_last [MAX_SUBS];
  int    isp_width [MAX_SUBS];
  int    isp_height [MAX_SUBS];
  int    isp_after [MAX_SUBS];
  int    lfnst_cmd = -1;
  int    lfnst_prd = -1;
  int    lfnst_word = -1;

  // where each command and unit lies in the streams
  int    cmd_prd_first [MAX_CMD];
  bit    cmd_taken [MAX_CMD];
  int    unit_cmd_first [MAX_CMD];
  int    unit_cmd_last [MAX_CMD];
  int    unit_lvl_first [MAX_CMD];
  bit    unit_won [MAX_CMD];

  // AXI monitor state
  int    aw_count = 0;
  int    w_count = 0;
  int    b_count = 0;
  int    ar_count = 0;
  int    r_count = 0;
  bit    b_waiting = 1'b0;
  bit    r_waiting = 1'b0;
  logic [1:0] b_held = '0;
  logic [33:0] r_held = '0;

  // register model
  logic [31:0] reg_model [4096];
  int    overflow_cleared = 0;

  // ---------------------------------------------------------------------------
  // utilities

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s", reason);
    end
    $finish;
  endtask

  function automatic logic [31:0] engine_random();
    engine_state = engine_state ^ (engine_state << 13);
    engine_state = engine_state ^ (engine_state >> 17);
    engine_state = engine_state ^ (engine_state << 5);
    return engine_state;
  endfunction

  function automatic logic [31:0] control_random();
    control_state = control_state ^ (control_state << 13);
    control_state = control_state ^ (control_state >> 17);
    control_state = control_state ^ (control_state << 5);
    return control_state;
  endfunction

  function automatic bit percent(input int pct);
    return (engine_random() % 100) < pct;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(control_random() % (high - low + 1));
  endfunction

  function automatic logic [31:0] cmd_at(input int i);
    return use_probe ? probe_cmd[i % 2] : cmd_mem[i % MAX_CMD];
  endfunction

  function automatic logic [87:0] res_at(input int i);
    return use_probe ? probe_res[i % 6] : res_mem[i % MAX_RES];
  endfunction

  function automatic int res_gate_at(input int i);
    return use_probe ? probe_res_gate[i % 6] : res_gate[i % MAX_RES];
  endfunction

  // rec_ beats that must have been taken before residual beat i, by the interface rules
  function automatic int res_after_at(input int i);
    return use_probe ? probe_res_gate[i % 6] : res_after[i % MAX_RES];
  endfunction

  // last beat of a unit residual, a unit prediction or a sub-partition
  function automatic bit res_block_end_at(input int i);
    return !use_probe && res_block_end[i % MAX_RES];
  endfunction

  // length of the unit residual that starts at beat i, else 0
  function automatic int res_unit_beats_at(input int i);
    return use_probe ? 0 : res_unit_beats[i % MAX_RES];
  endfunction

  function automatic bit prd_block_end_at(input int i);
    return !use_probe && prd_block_end[i % MAX_PRD];
  endfunction

  function automatic logic [79:0] prd_at(input int i);
    return use_probe ? probe_prd[i % 4] : prd_mem[i % MAX_PRD];
  endfunction

  function automatic int prd_gate_at(input int i);
    return use_probe ? probe_prd_gate[i % 4] : prd_gate[i % MAX_PRD];
  endfunction

  function automatic logic [86:0] rec_at(input int i);
    return use_probe ? probe_rec[i % 5] : rec_mem[i % MAX_REC];
  endfunction

  function automatic logic [79:0] lvl_at(input int i);
    return use_probe ? probe_lvl[i % 2] : lvl_mem[i % MAX_LVL];
  endfunction

  function automatic string rec_text(input logic [86:0] beat);
    return $sformatf("kind %0d tag %0d last %0d data %020h", beat[86:85], beat[84:81], beat[80], beat[79:0]);
  endfunction

  function automatic string lvl_text(input logic [79:0] beat);
    return $sformatf("none %0d last %0d tag %0d pos %0d data %016h", beat[79], beat[78], beat[77:74], beat[73:64],
                     beat[63:0]);
  endfunction

  function automatic string response_name(input logic [1:0] resp);
    if (resp == OKAY)
      return "OKAY";
    if (resp == SLVERR)
      return "SLVERR";
    return $sformatf("response %0d", resp);
  endfunction

  function automatic string reset_name(input bit core, input bit regs);
    if (core && regs)
      return "both resets";
    if (core)
      return "rst_n alone";
    return "aresetn alone";
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  // ---------------------------------------------------------------------------
  // stream drivers, checkers and level credits

  always @(posedge clk) begin : engine
    logic cmd_fire;
    logic res_fire;
    logic prd_fire;
    logic rec_fire;
    logic lvl_beat;
    logic credit_in;
    logic [86:0] rec_now;
    logic [79:0] lvl_now;
    logic [220:0] outputs_now;

    cycle = cycle + 1;

    // start a pass
    if (engine_pass != pass_id) begin
      engine_pass = pass_id;
      cmd_sent = 0;
      res_sent = 0;
      prd_sent = 0;
      rec_seen = 0;
      lvl_seen = 0;
      mismatches = 0;
      rec_held_cycles = 0;
      isp_holds = 0;
      dry_cycles = 0;
      res_late_left = 0;
      prd_late_left = 0;
      unit_res_left = 0;
      isp_return_stalled = 1'b0;
    end

    rec_now = {rec_kind, rec_tag, rec_last, rec_data};
    lvl_now = {lvl_none, lvl_last, lvl_tag, lvl_pos, lvl_data};
    cmd_fire = checks_on && rst_n && cmd_valid && cmd_ready;
    res_fire = checks_on && rst_n && res_valid && res_ready;
    prd_fire = checks_on && rst_n && prd_valid && prd_ready;
    rec_fire = checks_on && rst_n && rec_valid && rec_ready;
    lvl_beat = checks_on && rst_n && lvl_valid;
    credit_in = checks_on && rst_n && rst_n_at_edge && lvl_credit;

    // Check port rules. Readies and valids are low after every edge that samples rst_n low, which includes
    // the cycle after rst_n rises, because the logic is still reset at the edge that ends it.
    if (checks_on) begin
      if (!rst_n_at_edge) begin
        if (cmd_ready || res_ready || prd_ready)
          fail($sformatf("cycle %0d: a ready is high while the core is in reset (cmd %b res %b prd %b)",
                         cycle, cmd_ready, res_ready, prd_ready));
        if (rec_valid || lvl_valid)
          fail($sformatf("cycle %0d: an output valid is high while the core is in reset (rec %b lvl %b)",
                         cycle, rec_valid, lvl_valid));
      end else begin
        if ($isunknown({cmd_ready, res_ready, prd_ready, rec_valid, lvl_valid}))
          fail($sformatf("cycle %0d: unknown value on a ready or valid output", cycle));
        if (rec_valid && $isunknown(rec_now))
          fail($sformatf("cycle %0d: unknown value on rec_ while rec_valid is high", cycle));
        if (lvl_valid && $isunknown(lvl_now))
          fail($sformatf("cycle %0d: unknown value on lvl_ while lvl_valid is high", cycle));
        if (rec_waiting && !rec_valid)
          fail($sformatf("cycle %0d: rec_valid fell before rec_ready took the beat", cycle));
        if (rec_waiting && rec_valid && rec_now !== rec_held)
          fail($sformatf("cycle %0d: rec_ changed while waiting for rec_ready: was %s, now %s",
                         cycle, rec_text(rec_held), rec_text(rec_now)));
      end
    end
    rec_waiting = checks_on && rst_n && rec_valid && !rec_ready;
    rec_held = rec_now;
    if (rec_waiting)
      rec_held_cycles = rec_held_cycles + 1;
    if (checks_on && rst_n && tb_credits == 0 && lvl_seen < n_lvl)
      dry_cycles = dry_cycles + 1;

    // Count the waits of each unit residual after its first beat. Only F1 (two words a round) and recon (one
    // word for 16 samples) take u_fwd_buf0 ahead of the intake, so a started residual loses about one cycle a
    // word at most. The 8 extra cycles are slack.
    if (!rst_n)
      unit_res_left = 0;
    if (res_fire && unit_res_left == 0 && res_unit_beats_at(res_sent) > 0) begin
      unit_res_beats = res_unit_beats_at(res_sent);
      unit_res_left = unit_res_beats;
      unit_res_waits = 0;
    end
    if (checks_on && rst_n && res_valid && !res_ready && unit_res_left > 0) begin
      unit_res_waits = unit_res_waits + 1;
      if (unit_res_waits > unit_res_beats / 2 + 8)
        fail($sformatf("cycle %0d: residual beat %0d has waited %0d cycles since the first beat of its %0d-beat unit residual, over %0d",
                       cycle, res_sent, unit_res_waits, unit_res_beats, unit_res_beats / 2 + 8));
    end
    if (res_fire && unit_res_left > 0)
      unit_res_left = unit_res_left - 1;

    // count transfers
    if (cmd_fire)
      cmd_sent = cmd_sent + 1;
    if (res_fire) begin
      if (rec_seen < res_after_at(res_sent))
        fail($sformatf("cycle %0d: residual beat %0d taken after %0d rec_ beats, before the previous sub-partition's last return (beat %0d)",
                       cycle, res_sent, rec_seen, res_after_at(res_sent) - 1));
      res_cycle[res_sent % MAX_RES] = cycle;
      res_sent = res_sent + 1;
      if (late_max > 0 && res_block_end_at(res_sent))
        res_late_left = int'(engine_random() % (late_max + 1));
    end
    if (prd_fire) begin
      prd_sent = prd_sent + 1;
      if (late_max > 0 && prd_block_end_at(prd_sent))
        prd_late_left = int'(engine_random() % (late_max + 1));
    end
    if (rec_fire) begin
      check_rec(rec_now);
      rec_cycle[rec_seen % MAX_REC] = cycle;
      rec_got[rec_seen % MAX_REC] = rec_now;
      rec_seen = rec_seen + 1;
      if (rec_now[86:85] == 2'd1 && rec_now[80])
        isp_return_stalled = 1'b0;
    end
    if (lvl_beat) begin
      if (tb_credits <= 0)
        fail($sformatf("cycle %0d: lvl_ beat %0d sent without a credit", cycle, lvl_seen));
      tb_credits = tb_credits - 1;
      coder_free = coder_free + 1;
      check_lvl(lvl_now);
      lvl_got[lvl_seen % MAX_LVL] = lvl_now;
      lvl_seen = lvl_seen + 1;
    end
    if (credit_in) begin
      if (tb_credits >= CREDIT_MAX)
        overflow_count = overflow_count + 1;
      else
        tb_credits = tb_credits + 1;
    end

    // empty the credit count in reset
    if (credit_depth != depth_seen) begin
      coder_free = coder_free + credit_depth - depth_seen;
      depth_seen = credit_depth;
    end
    if (!rst_n) begin
      tb_credits = 0;
      coder_free = credit_depth;
      overflow_reset_mark = overflow_count;
    end

    // drive commands
    if (!drive_on) begin
      cmd_valid <= 1'b0;
    end else if (!cmd_valid || cmd_fire) begin
      if (cmd_sent < n_cmd && cmd_sent < cmd_hold && !percent(idle_pct)) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_at(cmd_sent);
      end else begin
        cmd_valid <= 1'b0;
      end
    end

    // drive residuals
    if (!drive_on) begin
      res_valid <= 1'b0;
    end else if (!res_valid || res_fire) begin
      if (res_late_left > 0) begin
        res_late_left = res_late_left - 1;
        res_valid <= 1'b0;
      end else if (res_sent < n_res && (eager_res || rec_seen >= res_gate_at(res_sent)) && !percent(idle_pct)) begin
        res_valid <= 1'b1;
        res_data <= res_at(res_sent);
      end else begin
        res_valid <= 1'b0;
      end
    end

    // drive predictions
    if (!drive_on) begin
      prd_valid <= 1'b0;
    end else if (!prd_valid || prd_fire) begin
      if (prd_late_left > 0) begin
        prd_late_left = prd_late_left - 1;
        prd_valid <= 1'b0;
      end else if (prd_sent < n_prd && prd_sent < prd_hold && rec_seen >= prd_gate_at(prd_sent) && !percent(idle_pct)) begin
        prd_valid <= 1'b1;
        prd_data <= prd_at(prd_sent);
      end else begin
        prd_valid <= 1'b0;
      end
    end

    // pace rec_ready
    case (rec_mode)
      0: rec_ready <= 1'b1;
      1: rec_ready <= percent(rec_high_pct);
      2: begin
        if (rec_pct_left <= 0) begin
          case (engine_random() % 4)
            0: rec_pct_now = 10;
            1: rec_pct_now = 50;
            2: rec_pct_now = 90;
            default: rec_pct_now = 100;
          endcase
          rec_pct_left = 200 + int'(engine_random() % 800);
        end
        rec_pct_left = rec_pct_left - 1;
        rec_ready <= percent(rec_pct_now);
      end
      default: begin
        if (rec_run_left <= 0) begin
          rec_level = !rec_level;
          rec_run_left = rec_level ? 20 + int'(engine_random() % 300) : 300 + int'(engine_random() % 2500);
        end
        if (stall_isp_returns && rec_valid && rec_kind == 2'd1 && !isp_return_stalled) begin
          isp_return_stalled = 1'b1;
          isp_holds = isp_holds + 1;
          rec_level = 1'b0;
          rec_run_left = 300 + int'(engine_random() % 1200);
        end
        rec_run_left = rec_run_left - 1;
        rec_ready <= rec_level;
      end
    endcase

    // grant level credits
    if (credit_force_done < credit_force_req) begin
      lvl_credit <= 1'b1;
      credit_force_done = credit_force_done + 1;
      coder_free = coder_free - 1;
    end else if (!rst_n) begin
      lvl_credit <= credit_in_reset;
    end else if (coder_free > 0 && percent(credit_pct)) begin
      lvl_credit <= 1'b1;
      coder_free = coder_free - 1;
    end else begin
      lvl_credit <= 1'b0;
    end

    // watch progress
    outputs_now = {cmd_ready, res_ready, prd_ready, rec_valid, rec_now, lvl_valid, lvl_now, s_axi_awready,
                   s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
    if (outputs_now !== outputs_seen)
      idle_cycles = 0;
    else
      idle_cycles = idle_cycles + 1;
    outputs_seen = outputs_now;
    if (checks_on && idle_cycles >= IDLE_LIMIT)
      fail($sformatf("watchdog: no output moved for %0d cycles (cycle %0d, cmd %0d/%0d res %0d/%0d prd %0d/%0d rec %0d/%0d lvl %0d/%0d)",
                     IDLE_LIMIT, cycle, cmd_sent, n_cmd, res_sent, n_res, prd_sent, n_prd, rec_seen, n_rec,
                     lvl_seen, n_lvl));
    if (cycle >= run_budget)
      fail($sformatf("the run exceeded its budget of %0d cycles", run_budget));
    if (pass_deadline > 0 && cycle >= pass_deadline)
      fail($sformatf("pass not done by cycle %0d (cmd %0d/%0d res %0d/%0d prd %0d/%0d rec %0d/%0d lvl %0d/%0d)",
                     pass_deadline, cmd_sent, n_cmd, res_sent, n_res, prd_sent, n_prd, rec_seen, n_rec,
                     lvl_seen, n_lvl));
    if (cycle % 50000 == 0 && drive_on)
      $display("[%0d] %s: cmd %0d/%0d res %0d/%0d prd %0d/%0d rec %0d/%0d lvl %0d/%0d", cycle, case_name,
               cmd_sent, n_cmd, res_sent, n_res, prd_sent, n_prd, rec_seen, n_rec, lvl_seen, n_lvl);
  end

  task automatic report_mismatch(input string text);
    mismatches = mismatches + 1;
    if (mismatches <= MAX_MISMATCHES)
      $display("MISMATCH %s", text);
    if (mismatches >= MAX_MISMATCHES)
      fail($sformatf("%0d mismatches in %s, the first ones are above", mismatches, case_name));
  endtask

  task automatic check_rec(input logic [86:0] got);
    logic [86:0] want;
    logic [86:0] care;
    if (rec_seen >= n_rec)
      fail($sformatf("cycle %0d: rec_ beat %0d is extra, %0d were expected (%s)", cycle, rec_seen, n_rec,
                     rec_text(got)));
    want = rec_at(rec_seen);
    care = relaxed ? {2'b11, 4'h0, 1'b1, 80'h0} : '1;
    if (((got ^ want) & care) != '0)
      report_mismatch($sformatf("cycle %0d: rec_ beat %0d of %s: expected %s, got %s", cycle, rec_seen, case_name,
                                rec_text(want), rec_text(got)));
  endtask

  task automatic check_lvl(input logic [79:0] got);
    logic [79:0] want;
    logic [79:0] care;
    if (lvl_seen >= n_lvl)
      fail($sformatf("cycle %0d: lvl_ beat %0d is extra, %0d were expected (%s)", cycle, lvl_seen, n_lvl,
                     lvl_text(got)));
    want = lvl_at(lvl_seen);
    care = relaxed ? {2'b11, 78'h0} : '1;
    if (((got ^ want) & care) != '0)
      report_mismatch($sformatf("cycle %0d: lvl_ beat %0d of %s: expected %s, got %s", cycle, lvl_seen, case_name,
                                lvl_text(want), lvl_text(got)));
  endtask

  // each reset as the last edge of its clock sampled it
  always @(posedge clk) begin
    rst_n_at_edge <= rst_n;
  end

  always @(posedge aclk) begin
    aresetn_at_edge <= aresetn;
  end

  // ---------------------------------------------------------------------------
  // AXI monitor

  always @(posedge aclk) begin : axi_monitor
    if (checks_on && !aresetn_at_edge && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} != '0)
      fail($sformatf("cycle %0d: an AXI ready or valid is high while the register file is in reset (aw %b w %b b %b ar %b r %b)",
                     cycle, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    if (!aresetn) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end else begin
      if (checks_on) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
          fail($sformatf("cycle %0d: unknown value on an AXI ready or valid", cycle));
        if (s_axi_bvalid && $isunknown(s_axi_bresp))
          fail($sformatf("cycle %0d: unknown bresp", cycle));
        if (s_axi_rvalid && $isunknown({s_axi_rdata, s_axi_rresp}))
          fail($sformatf("cycle %0d: unknown rdata or rresp", cycle));
        if (b_waiting && (!s_axi_bvalid || s_axi_bresp !== b_held))
          fail($sformatf("cycle %0d: the B response changed or fell before bready", cycle));
        if (r_waiting && (!s_axi_rvalid || {s_axi_rdata, s_axi_rresp} !== r_held))
          fail($sformatf("cycle %0d: the R response changed or fell before rready", cycle));
        if (s_axi_bvalid && b_count >= (aw_count < w_count ? aw_count : w_count))
          fail($sformatf("cycle %0d: bvalid without a complete write", cycle));
        if (s_axi_rvalid && r_count >= ar_count)
          fail($sformatf("cycle %0d: rvalid without a read", cycle));
      end
      if (s_axi_awvalid && s_axi_awready)
        aw_count = aw_count + 1;
      if (s_axi_wvalid && s_axi_wready)
        w_count = w_count + 1;
      if (s_axi_bvalid && s_axi_bready)
        b_count = b_count + 1;
      if (s_axi_arvalid && s_axi_arready)
        ar_count = ar_count + 1;
      if (s_axi_rvalid && s_axi_rready)
        r_count = r_count + 1;
      b_waiting = s_axi_bvalid && !s_axi_bready;
      b_held = s_axi_bresp;
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_held = {s_axi_rdata, s_axi_rresp};
    end
  end

  // ---------------------------------------------------------------------------
  // AXI master
  // A process woken by a clock edge can run ahead of the flops of that edge in some simulators, so every
  // procedural drive and sample happens at a clk falling edge instead. A drive point is the falling edge just
  // before an aclk rising edge, and the *_now tasks start at one.

  task automatic to_drive_point();
    do
      @(negedge clk);
    while (aclk);
  endtask

  // let combinational paths through the design settle after a drive
  task automatic settle();
    #(period_ns / 4.0);
  endtask

  task automatic axi_write_now(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input int w_lag, input int b_lag, output logic [1:0] resp, output bit answered);
    int aw_wait;
    int w_wait;
    int b_wait;
    int spent;
    bit aw_left;
    bit w_left;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit in_reset;
    logic [1:0] b_resp;
    aw_wait = w_lag < 0 ? -w_lag : 0;
    w_wait = w_lag > 0 ? w_lag : 0;
    b_wait = b_lag;
    aw_left = 1'b1;
    w_left = 1'b1;
    spent = 0;
    answered = 1'b0;
    resp = OKAY;
    s_axi_awaddr = addr;
    s_axi_awprot = control_random() % 8;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = aw_wait == 0;
    s_axi_wvalid = w_wait == 0;
    s_axi_bready = 1'b0;

    // send address and data
    while (aw_left || w_left) begin
      settle();
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      in_reset = !aresetn;
      to_drive_point();
      if (in_reset) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (aw_fire)
        aw_left = 1'b0;
      if (w_fire)
        w_left = 1'b0;
      if (aw_wait > 0)
        aw_wait = aw_wait - 1;
      if (w_wait > 0)
        w_wait = w_wait - 1;
      s_axi_awvalid = aw_left && aw_wait == 0;
      s_axi_wvalid = w_left && w_wait == 0;
      spent = spent + 1;
      if (spent > AXI_TIMEOUT)
        fail($sformatf("AXI write to 0x%03h was not taken within %0d aclk cycles", addr, AXI_TIMEOUT));
    end

    // take the response
    s_axi_bready = b_wait == 0;
    spent = 0;
    forever begin
      settle();
      b_fire = s_axi_bvalid && s_axi_bready;
      b_resp = s_axi_bresp;
      in_reset = !aresetn;
      to_drive_point();
      if (in_reset) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (b_fire) begin
        resp = b_resp;
        answered = 1'b1;
        s_axi_bready = 1'b0;
        break;
      end
      if (b_wait > 0)
        b_wait = b_wait - 1;
      s_axi_bready = b_wait == 0;
      spent = spent + 1;
      if (spent > AXI_TIMEOUT)
        fail($sformatf("AXI write to 0x%03h got no response within %0d aclk cycles", addr, AXI_TIMEOUT));
    end
    if (resp != OKAY && resp != SLVERR)
      fail($sformatf("AXI write to 0x%03h answered %0d, which the register port never gives", addr, resp));
  endtask

  task automatic axi_read_now(input logic [11:0] addr, input int r_lag, output logic [31:0] data,
                              output logic [1:0] resp, output bit answered);
    int r_wait;
    int spent;
    bit ar_fire;
    bit r_fire;
    bit in_reset;
    logic [31:0] r_data;
    logic [1:0] r_resp;
    r_wait = r_lag;
    spent = 0;
    answered = 1'b0;
    data = '0;
    resp = OKAY;
    s_axi_araddr = addr;
    s_axi_arprot = control_random() % 8;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;

    // send the address
    forever begin
      settle();
      ar_fire = s_axi_arvalid && s_axi_arready;
      in_reset = !aresetn;
      to_drive_point();
      if (in_reset) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      if (ar_fire)
        break;
      spent = spent + 1;
      if (spent > AXI_TIMEOUT)
        fail($sformatf("AXI read of 0x%03h was not taken within %0d aclk cycles", addr, AXI_TIMEOUT));
    end
    s_axi_arvalid = 1'b0;

    // take the data
    s_axi_rready = r_wait == 0;
    spent = 0;
    forever begin
      settle();
      r_fire = s_axi_rvalid && s_axi_rready;
      r_data = s_axi_rdata;
      r_resp = s_axi_rresp;
      in_reset = !aresetn;
      to_drive_point();
      if (in_reset) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (r_fire) begin
        data = r_data;
        resp = r_resp;
        answered = 1'b1;
        s_axi_rready = 1'b0;
        break;
      end
      if (r_wait > 0)
        r_wait = r_wait - 1;
      s_axi_rready = r_wait == 0;
      spent = spent + 1;
      if (spent > AXI_TIMEOUT)
        fail($sformatf("AXI read of 0x%03h got no data within %0d aclk cycles", addr, AXI_TIMEOUT));
    end
    if (resp != OKAY)
      fail($sformatf("AXI read of 0x%03h answered %0d, not OKAY", addr, resp));
  endtask

  // Present each address as soon as the one before it is taken, without waiting for its data, and hold
  // rready low for r_lag cycles before each beat. A master may do this, so the port must stall arready
  // or queue the reads, and answer each read once and in order.
  task automatic axi_reads_now(input logic [11:0] addrs [$], input int r_lag, output logic [31:0] data [$],
                               output logic [1:0] resps [$]);
    int sent;
    data = {};
    resps = {};
    sent = 0;
    s_axi_araddr = addrs[0];
    s_axi_arprot = control_random() % 8;
    s_axi_arvalid = 1'b1;
    s_axi_rready = r_lag == 0;
    fork
      // send the addresses
      begin
        int spent;
        bit ar_fire;
        spent = 0;
        while (sent < addrs.size()) begin
          settle();
          ar_fire = s_axi_arvalid && s_axi_arready;
          to_drive_point();
          if (ar_fire) begin
            sent = sent + 1;
            spent = 0;
            if (sent < addrs.size())
              s_axi_araddr = addrs[sent];
          end
          s_axi_arvalid = sent < addrs.size();
          spent = spent + 1;
          if (spent > AXI_TIMEOUT)
            fail($sformatf("AXI read of 0x%03h, sent behind %0d others, was not taken within %0d aclk cycles",
                           addrs[sent], sent, AXI_TIMEOUT));
        end
      end

      // take the data
      begin
        int r_wait;
        int spent;
        bit r_fire;
        logic [31:0] r_data;
        logic [1:0] r_resp;
        r_wait = r_lag;
        spent = 0;
        while (data.size() < addrs.size()) begin
          settle();
          r_fire = s_axi_rvalid && s_axi_rready;
          r_data = s_axi_rdata;
          r_resp = s_axi_rresp;
          to_drive_point();
          if (r_fire) begin
            data.push_back(r_data);
            resps.push_back(r_resp);
            r_wait = r_lag;
            spent = 0;
          end else if (r_wait > 0) begin
            r_wait = r_wait - 1;
          end
          s_axi_rready = data.size() < addrs.size() && r_wait == 0;
          spent = spent + 1;
          if (spent > AXI_TIMEOUT)
            fail($sformatf("AXI reads sent back to back: %0d of %0d answered, %0d taken, no data within %0d aclk cycles",
                           data.size(), addrs.size(), sent, AXI_TIMEOUT));
        end
      end
    join
  endtask

  bit axi_shuffle = 1'b0;

  function automatic int write_lag();
    return axi_shuffle ? pick(0, 6) - 3 : 0;
  endfunction

  function automatic int response_lag();
    return axi_shuffle ? pick(0, 3) : 0;
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    bit answered;
    to_drive_point();
    axi_write_now(addr, data, strb, write_lag(), response_lag(), resp, answered);
    if (!answered)
      fail($sformatf("AXI write to 0x%03h was cut off by aresetn", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp != OKAY)
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered SLVERR", case_name, data, addr));
  endtask

  task automatic reg_write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] want,
                                  input string what);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp != want)
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered %s, expected %s", what, data, addr,
                     response_name(resp), response_name(want)));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit answered;
    to_drive_point();
    axi_read_now(addr, response_lag(), data, resp, answered);
    if (!answered)
      fail($sformatf("AXI read of 0x%03h was cut off by aresetn", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data,
                     want, mask));
  endtask

  task automatic expect_status_bit(input int bit_index, input bit want, input string what);
    logic [31:0] data;
    reg_read(STATUS_ADDR, data);
    if (data[bit_index] !== want)
      fail($sformatf("%s: STATUS bit %0d reads %0d, expected %0d (STATUS 0x%08h)", what, bit_index,
                     data[bit_index], want, data));
  endtask

  // ---------------------------------------------------------------------------
  // resets

  // Assert the named resets for length clk cycles. With aresetn, start at a drive point and keep length even.
  task automatic pulse_resets(input bit core, input bit regs, input int length);
    if (regs)
      to_drive_point();
    else
      @(negedge clk);
    if (core)
      rst_n = 1'b0;
    if (regs)
      aresetn = 1'b0;
    repeat (length) @(negedge clk);
    if (core)
      rst_n = 1'b1;
    if (regs)
      aresetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // case files

  // Count the data lines of a hex file, check its title line and the width of every entry.
  task automatic count_entries(input string path, input int digits, output int entries);
    int fd;
    int got;
    int line_number;
    int found;
    byte letter;
    string line;
    string title;
    title = "// generated by model/gen_cases.py, do not edit";
    entries = 0;
    line_number = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    while (!$feof(fd)) begin
      line = "";
      got = $fgets(line, fd);
      if (got == 0)
        break;
      line_number = line_number + 1;
      if (line_number == 1) begin
        if (line.len() < title.len() || line.substr(0, title.len() - 1) != title)
          fail($sformatf("%s does not begin with the generator's title line", path));
        continue;
      end
      found = 0;
      for (int i = 0; i < line.len(); i++) begin
        letter = line.getc(i);
        if (letter == "/")
          break;
        if (letter == " " || letter == "\n" || letter == "\r" || letter == "\t")
          continue;
        if (!((letter >= "0" && letter <= "9") || (letter >= "a" && letter <= "f") || (letter >= "A" && letter <= "F")))
          fail($sformatf("%s line %0d holds '%c', which is no hex digit", path, line_number, letter));
        found = found + 1;
      end
      if (found == 0)
        continue;
      if (digits > 0 && found > digits)
        fail($sformatf("%s line %0d has %0d digits, more than the %0d of its entry", path, line_number, found, digits));
      entries = entries + 1;
    end
    $fclose(fd);
  endtask

  task automatic read_entries(input string name, input int digits, input int want, input int limit);
    int entries;
    string path;
    path = {case_root, "/", case_name, "/", name};
    if (want > limit)
      fail($sformatf("%s: counts.hex gives %0d entries for %s, above the limit of %0d", case_name, want, name, limit));
    count_entries(path, digits, entries);
    if (entries != want)
      fail($sformatf("%s holds %0d entries, counts.hex says %0d", path, entries, want));
  endtask

  task automatic load_case(input string name);
    string folder;
    int entries;
    case_name = name;
    folder = {case_root, "/", name, "/"};
    $display("[%0d] loading case %s", cycle, folder);
    count_entries({folder, "counts.hex"}, 8, entries);
    if (entries != 8)
      fail($sformatf("%scounts.hex holds %0d entries, not 8", folder, entries));
    $readmemh({folder, "counts.hex"}, count_mem);
    cfg_total = count_mem[0];
    cmd_total = count_mem[1];
    res_total = count_mem[2];
    prd_total = count_mem[3];
    rec_total = count_mem[4];
    lvl_total = count_mem[5];
    read_entries("cfg.hex", 11, cfg_total, MAX_CFG);
    read_entries("cmd.hex", 8, cmd_total, MAX_CMD);
    read_entries("res.hex", 22, res_total, MAX_RES);
    read_entries("res_gate.hex", 8, res_total, MAX_RES);
    read_entries("prd.hex", 20, prd_total, MAX_PRD);
    read_entries("prd_gate.hex", 8, prd_total, MAX_PRD);
    read_entries("rec.hex", 22, rec_total, MAX_REC);
    read_entries("lvl.hex", 20, lvl_total, MAX_LVL);
    if (cfg_total > 0)
      $readmemh({folder, "cfg.hex"}, cfg_mem);
    if (cmd_total > 0)
      $readmemh({folder, "cmd.hex"}, cmd_mem);
    if (res_total > 0) begin
      $readmemh({folder, "res.hex"}, res_mem);
      $readmemh({folder, "res_gate.hex"}, res_gate);
    end
    if (prd_total > 0) begin
      $readmemh({folder, "prd.hex"}, prd_mem);
      $readmemh({folder, "prd_gate.hex"}, prd_gate);
    end
    if (rec_total > 0)
      $readmemh({folder, "rec.hex"}, rec_mem);
    if (lvl_total > 0)
      $readmemh({folder, "lvl.hex"}, lvl_mem);
    $display("[%0d] %s: cfg %0d cmd %0d res %0d prd %0d rec %0d lvl %0d", cycle, name, cfg_total, cmd_total,
             res_total, prd_total, rec_total, lvl_total);
    read_cfg();
    analyse_case();
  endtask

  // Replay the cfg writes on paper: the table image, table_ready and whether any weight leaves its reset value.
  task automatic read_cfg();
    int part;
    int addr;
    logic [255:0] word;
    logic [11:0] where;
    logic [31:0] value;
    part = 0;
    addr = 0;
    word = '0;
    cfg_table_ready = 1'b0;
    cfg_has_table = 1'b0;
    cfg_weights = 1'b0;
    for (int i = 0; i < 256; i++)
      table_image[i] = '0;
    for (int i = 0; i < cfg_total; i++) begin
      where = cfg_mem[i][43:32];
      value = cfg_mem[i][31:0];
      if (where == TABLE_ADDR_ADDR) begin
        addr = value[7:0];
        part = 0;
      end else if (where == TABLE_DATA_ADDR) begin
        word[32 * part +: 32] = value;
        part = part + 1;
        if (part == 8) begin
          table_image[addr] = word;
          cfg_has_table = 1'b1;
          cfg_table_ready = addr == 255;
          addr = (addr + 1) % 256;
          part = 0;
        end
      end else if ((where == LAMBDA_T_ADDR || where == LAMBDA_J_ADDR) && value[15:0] != 16'h0100) begin
        cfg_weights = 1'b1;
      end else if (where >= RATE_SIG_ADDR && where <= RATE_SIG_ADDR + 12'h014 && value[15:0] != 16'h2808) begin
        cfg_weights = 1'b1;
      end else if (where >= RATE_GT1_ADDR && where <= RATE_GT1_ADDR + 12'h008 && value[15:0] != 16'h1C0C) begin
        cfg_weights = 1'b1;
      end
    end
    cfg_table_addr = addr;
  endtask

  // ---------------------------------------------------------------------------
  // case analysis against the interface rules

  task automatic case_problem(input string text);
    case_problems = case_problems + 1;
    if (case_problems <= MAX_PROBLEMS)
      $display("CASE %s: %s", case_name, text);
  endtask

  task automatic expect_case_rec(inout int at, input logic [1:0] kind, input logic [3:0] tag, input bit last,
                                 input bit check_data, input logic [79:0] data, input string what);
    logic [86:0] beat;
    if (at >= rec_total) begin
      case_problem($sformatf("rec.hex ends before %s", what));
      structure_known = 1'b0;
      return;
    end
    beat = rec_mem[at];
    if (beat[86:85] != kind || beat[84:81] != tag || beat[80] != last || (check_data && beat[79:0] != data)) begin
      case_problem($sformatf("rec.hex entry %0d (%s) is %s, expected kind %0d tag %0d last %0d%s", at, what,
                             rec_text(beat), kind, tag, last, check_data ? $sformatf(" data %020h", data) : ""));
      structure_known = 1'b0;
    end
    at = at + 1;
  endtask

  function automatic int sub_count(input int width, input int height);
    return width * height <= 32 ? 2 : 4;
  endfunction

  // raster position of level beat number beat of a unit, for a split of 0 (none), 2 (horizontal) or 3 (vertical)
  function automatic int level_position(input int beat, input int width, input int height, input int split);
    int subs;
    int sub_width;
    int sub_height;
    int per_sub;
    int sub;
    int group;
    int row;
    subs = split == 0 ? 1 : sub_count(width, height);
    sub_width = split == 3 ? width / subs : width;
    sub_height = split == 2 ? height / subs : height;
    per_sub = sub_width * sub_height / 4;
    sub = beat / per_sub;
    group = (beat % per_sub) / 4;
    row = beat % 4;
    return ((split == 2 ? sub * sub_height : 0) + 4 * (group / (sub_width / 4)) + row) * width +
           (split == 3 ? sub * sub_width : 0) + 4 * (group % (sub_width / 4));
  endfunction

  // mark the beat before the next residual or prediction index as the end of a block
  task automatic mark_block_end(input int res_next, input int prd_next, input bit res, input bit prd);
    if (res && res_next > 0 && res_next <= MAX_RES)
      res_block_end[res_next - 1] = 1'b1;
    if (prd && prd_next > 0 && prd_next <= MAX_PRD)
      prd_block_end[prd_next - 1] = 1'b1;
  endtask

  task automatic analyse_case();
    int res_next;
    int prd_next;
    int rec_next;
    int lvl_next;
    bit unit_open;
    int unit_log2w;
    int unit_log2h;
    int unit_wins;
    int unit_cmds;
    int shape_of_tag [16];
    int lfnst_of_tag [16];
    bit ready;
    bit trial_opens;
    int last_final;
    int unit_start;

    res_next = 0;
    prd_next = 0;
    rec_next = 0;
    lvl_next = 0;
    unit_open = 1'b0;
    unit_log2w = 0;
    unit_log2h = 0;
    unit_wins = 0;
    unit_cmds = 0;
    ready = cfg_table_ready;
    last_final = -1;
    unit_start = 0;
    exp_rejects = 0;
    exp_trials = 0;
    counters_known = 1'b1;
    structure_known = 1'b1;
    case_problems = 0;
    unit_count = 0;
    isp_count = 0;
    lfnst_cmd = -1;
    lfnst_prd = -1;
    lfnst_word = -1;
    only_dst16 = cmd_total > 0;
    for (int i = 0; i < res_total && i < MAX_RES; i++) begin
      res_after[i] = 0;
      res_block_end[i] = 1'b0;
      res_unit_beats[i] = 0;
    end
    for (int i = 0; i < prd_total && i < MAX_PRD; i++)
      prd_block_end[i] = 1'b0;
    for (int t = 0; t < 16; t++) begin
      shape_of_tag[t] = -1;
      lfnst_of_tag[t] = 0;
    end

    for (int i = 0; i < cmd_total; i++) begin
      logic [31:0] command;
      int kind;
      int log2w;
      int log2h;
      int width;
      int height;
      bit open;
      bit close;
      bit sizes_ok;
      bit isp;
      bit rejected;
      bit member;
      logic [3:0] tag;
      int subs;
      int sub_width;
      int sub_height;
      int beats;

      command = cmd_mem[i];
      cmd_prd_first[i] = prd_next;
      kind = command[2:0];
      log2w = command[5:3];
      log2h = command[8:6];
      open = command[9];
      close = command[10];
      tag = command[23:20];
      sizes_ok = log2w >= 2 && log2w <= 5 && log2h >= 2 && log2h <= 5;
      width = 1 << log2w;
      height = 1 << log2h;
      isp = kind == 2 || kind == 3;
      if (command[31:24] != 0)
        case_problem($sformatf("command %0d sets reserved bits (0x%08h)", i, command));
      if (kind != 1 || log2w != 4 || log2h != 4)
        only_dst16 = 1'b0;

      // decide membership and rejection
      rejected = 1'b0;
      member = 1'b0;
      trial_opens = 1'b0;
      if (open) begin
        if (unit_open || !sizes_ok) begin
          rejected = 1'b1;
        end else begin
          unit_open = 1'b1;
          unit_log2w = log2w;
          unit_log2h = log2h;
          unit_wins = 0;
          unit_cmds = 0;
          member = 1'b1;
          trial_opens = 1'b1;
          unit_start = i;
          for (int t = 0; t < 16; t++) begin
            shape_of_tag[t] = -1;
            lfnst_of_tag[t] = 0;
          end
        end
      end else if (!unit_open) begin
        rejected = 1'b1;
      end else begin
        member = 1'b1;
        if (log2w != unit_log2w || log2h != unit_log2h)
          rejected = 1'b1;
      end
      if (kind >= 5)
        rejected = 1'b1;
      if (sizes_ok && isp) begin
        subs = sub_count(width, height);
        sub_width = kind == 3 ? width / subs : width;
        sub_height = kind == 2 ? height / subs : height;
        if (sub_width < 4 || sub_height < 4)
          rejected = 1'b1;
      end
      if (kind == 4 && !ready)
        rejected = 1'b1;
      if (rejected)
        exp_rejects = exp_rejects + 1;
      else
        exp_trials = exp_trials + 1;
      cmd_taken[i] = member && !rejected;
      if (member)
        unit_cmds = unit_cmds + 1;

      // count the unit residual
      if (sizes_ok && open) begin
        if (res_next < MAX_RES)
          res_unit_beats[res_next] = width * height / 8;
        res_next = res_next + width * height / 8;
        mark_block_end(res_next, prd_next, 1'b1, 1'b0);
      end

      // walk sub-partitions or the unit prediction
      if (sizes_ok && isp) begin
        beats = sub_width * sub_height / 8;
        for (int s = 0; s < subs; s++) begin
          if (s > 0 && res_next < MAX_RES)
            res_after[res_next] = rec_next;
          if (s > 0 && structure_known) begin
            if (res_next < res_total && res_gate[res_next] < rec_next)
              case_problem($sformatf("res_gate.hex entry %0d is %0d: sub-partition %0d of command %0d needs %0d", res_next,
                                     res_gate[res_next], s, i, rec_next));
            if (prd_next < prd_total && prd_gate[prd_next] < rec_next)
              case_problem($sformatf("prd_gate.hex entry %0d is %0d: sub-partition %0d of command %0d needs %0d", prd_next,
                                     prd_gate[prd_next], s, i, rec_next));
          end
          if (!rejected && isp_count < MAX_SUBS) begin
            isp_res_last[isp_count] = res_next + beats - 1;
            isp_width[isp_count] = sub_width;
            isp_height[isp_count] = sub_height;
            isp_after[isp_count] = s > 0 ? -1 : trial_opens ? last_final : -2;
            isp_count = isp_count + 1;
          end
          res_next = res_next + beats;
          mark_block_end(res_next, prd_next + beats, 1'b1, 1'b1);
          for (int b = 0; b < beats && structure_known; b++)
            expect_case_rec(rec_next, rejected ? 2'd2 : 2'd1, tag, b == beats - 1, rejected,
                            prd_next + b < prd_total ? prd_mem[prd_next + b] : '0,
                            $sformatf("return %0d of sub-partition %0d of command %0d", b, s, i));
          prd_next = prd_next + beats;
        end
      end else if (sizes_ok && kind <= 4) begin
        if (kind == 4 && !rejected && lfnst_cmd < 0) begin
          lfnst_cmd = i;
          lfnst_prd = prd_next;
          lfnst_word = 32 * (2 * command[13:12] + command[11]) + ((log2w == 2 || log2h == 2) ? 2 : 10);
        end
        prd_next = prd_next + width * height / 8;
        mark_block_end(res_next, prd_next, 1'b0, 1'b1);
      end
      if (!(sizes_ok && isp) && rejected && structure_known)
        expect_case_rec(rec_next, 2'd2, tag, 1'b1, 1'b1, '0, $sformatf("rejection of command %0d", i));
      if (!rejected) begin
        unit_wins = unit_wins + 1;
        if (shape_of_tag[tag] == -1)
          shape_of_tag[tag] = isp ? kind : 0;
        else if (shape_of_tag[tag] != (isp ? kind : 0))
          shape_of_tag[tag] = -2;
        // 1: every accepted trial with this tag is LFNST, 2: some is not
        if (kind != 4)
          lfnst_of_tag[tag] = 2;
        else if (lfnst_of_tag[tag] == 0)
          lfnst_of_tag[tag] = 1;
      end

      // close the unit
      if (close && member) begin
        width = 1 << unit_log2w;
        height = 1 << unit_log2h;
        unit_cmd_first[unit_count] = unit_start;
        unit_cmd_last[unit_count] = i;
        unit_lvl_first[unit_count] = lvl_next;
        unit_won[unit_count] = unit_wins > 0;
        if (unit_wins > 0) begin
          logic [3:0] winner;
          winner = rec_next < rec_total ? rec_mem[rec_next][84:81] : '0;
          if (shape_of_tag[winner] == -1 && structure_known)
            case_problem($sformatf("rec.hex entry %0d: the winner's tag %0d is no accepted trial of the unit closed by command %0d",
                                   rec_next, winner, i));
          for (int b = 0; b < width * height / 8 && structure_known; b++)
            expect_case_rec(rec_next, 2'd0, winner, b == width * height / 8 - 1, 1'b0, '0,
                            $sformatf("final beat %0d of the unit closed by command %0d", b, i));
          for (int b = 0; b < width * height / 4; b++) begin
            logic [79:0] beat;
            beat = lvl_next < lvl_total ? lvl_mem[lvl_next] : '0;
            if (!structure_known) begin
            end else if (lvl_next >= lvl_total) begin
              case_problem($sformatf("lvl.hex ends inside the unit closed by command %0d", i));
              structure_known = 1'b0;
            end else if (beat[79] || beat[78] != (b == width * height / 4 - 1) || beat[77:74] != winner) begin
              case_problem($sformatf("lvl.hex entry %0d is %s, expected tag %0d last %0d none 0", lvl_next, lvl_text(beat),
                                     winner, b == width * height / 4 - 1));
              structure_known = 1'b0;
            end else if (shape_of_tag[winner] >= 0 &&
                         beat[73:64] != level_position(b, width, height, shape_of_tag[winner])) begin
              case_problem($sformatf("lvl.hex entry %0d has position %0d, expected %0d", lvl_next, beat[73:64],
                                     level_position(b, width, height, shape_of_tag[winner])));
              structure_known = 1'b0;
            end else if (shape_of_tag[winner] == 0 && lfnst_of_tag[winner] == 1 && b >= 4 && beat[63:0] != 0) begin
              case_problem($sformatf("lvl.hex entry %0d: an LFNST winner has a level outside the top-left group", lvl_next));
              structure_known = 1'b0;
            end
            lvl_next = lvl_next + 1;
          end
        end else begin
          if (structure_known)
            expect_case_rec(rec_next, 2'd3, tag, 1'b1, 1'b1, '0, $sformatf("no-winner beat of command %0d", i));
          if (!structure_known) begin
          end else if (lvl_next >= lvl_total) begin
            case_problem($sformatf("lvl.hex ends before the no-winner beat of command %0d", i));
            structure_known = 1'b0;
          end else if (lvl_mem[lvl_next] != {1'b1, 1'b1, tag, 10'd0, 64'd0}) begin
            case_problem($sformatf("lvl.hex entry %0d is %s, expected the no-winner beat with tag %0d", lvl_next,
                                   lvl_text(lvl_mem[lvl_next]), tag));
            structure_known = 1'b0;
          end
          lvl_next = lvl_next + 1;
        end
        last_final = rec_next - 1;
        unit_final[unit_count] = last_final;
        unit_trials[unit_count] = unit_cmds;
        unit_width[unit_count] = width;
        unit_height[unit_count] = height;
        unit_count = unit_count + 1;
        unit_open = 1'b0;
      end
    end
    open_at_end = unit_open;

    // compare totals
    if (counters_known && structure_known) begin
      if (res_next != res_total)
        case_problem($sformatf("the commands define %0d residual beats, res.hex holds %0d", res_next, res_total));
      if (prd_next != prd_total)
        case_problem($sformatf("the commands define %0d prediction beats, prd.hex holds %0d", prd_next, prd_total));
      if (rec_next != rec_total)
        case_problem($sformatf("the commands define %0d rec_ beats, rec.hex holds %0d", rec_next, rec_total));
      if (lvl_next != lvl_total)
        case_problem($sformatf("the commands define %0d lvl_ beats, lvl.hex holds %0d", lvl_next, lvl_total));
    end
    if (case_problems > 0)
      fail($sformatf("case %s disagrees with the interface specification in %0d places, listed above", case_name,
                     case_problems));
    $display("[%0d] %s: %0d units, %0d trials accepted, %0d rejected, %0d ISP sub-partitions", cycle, case_name,
             unit_count, exp_trials, exp_rejects, isp_count);
  endtask

  // ---------------------------------------------------------------------------
  // probe units, whose outputs follow from the interface rules alone

  task automatic build_probe();
    logic [3:0] first_tag;
    logic [3:0] second_tag;
    first_tag = control_random() % 16;
    second_tag = first_tag ^ 4'h5;

    // LFNST 4x4, open and close, rejected while the table is not ready
    probe_cmd[0] = {8'd0, first_tag, 6'd32, 2'd0, 1'b0, 1'b1, 1'b1, 3'd2, 3'd2, 3'd4};

    // horizontal ISP 4x4, open and close, rejected for its 4x2 sub-partitions
    probe_cmd[1] = {8'd0, second_tag, 6'd27, 2'd0, 1'b0, 1'b1, 1'b1, 3'd2, 3'd2, 3'd2};
    for (int i = 0; i < 6; i++) begin
      probe_res[i] = {control_random(), control_random(), control_random()};
      probe_res_gate[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      probe_prd[i] = {control_random(), control_random(), control_random()};
      probe_prd_gate[i] = 0;
    end
    probe_res_gate[5] = 3;
    probe_prd_gate[3] = 3;
    probe_rec[0] = {2'd2, first_tag, 1'b1, 80'd0};
    probe_rec[1] = {2'd3, first_tag, 1'b1, 80'd0};
    probe_rec[2] = {2'd2, second_tag, 1'b1, probe_prd[2]};
    probe_rec[3] = {2'd2, second_tag, 1'b1, probe_prd[3]};
    probe_rec[4] = {2'd3, second_tag, 1'b1, 80'd0};
    probe_lvl[0] = {1'b1, 1'b1, first_tag, 10'd0, 64'd0};
    probe_lvl[1] = {1'b1, 1'b1, second_tag, 10'd0, 64'd0};
  endtask

  // ---------------------------------------------------------------------------
  // passes

  typedef enum int {FULL_RATE, MILD, RANDOM, BACKPRESSURE} policy_e;

  task automatic set_policy(input policy_e policy);
    @(negedge clk);
    stall_isp_returns = 1'b0;

    // Offer residual beats without waiting for their gates, so that only the unit holds back an ISP
    // sub-partition until the previous one's return has been taken.
    eager_res = policy == RANDOM || policy == BACKPRESSURE;

    // hold back the last beat of each block for up to this many cycles
    late_max = policy == RANDOM ? 40 : 0;
    case (policy)
      FULL_RATE: begin
        idle_pct = 0;
        rec_mode = 0;
        credit_depth = CREDIT_MAX;
        credit_pct = 100;
      end
      MILD: begin
        idle_pct = 10;
        rec_mode = 1;
        rec_high_pct = 80;
        credit_depth = 16;
        credit_pct = 50;
      end
      RANDOM: begin
        idle_pct = pick(10, 40);
        rec_mode = 2;
        credit_depth = pick(1, CREDIT_MAX);
        credit_pct = pick(5, 100);
      end
      default: begin
        idle_pct = 20;
        rec_mode = 3;
        stall_isp_returns = 1'b1;
        credit_depth = CREDIT_MAX;
        credit_pct = 0;
      end
    endcase
  endtask

  // set up a pass at the current clk edge; the engine starts it at the next one
  task automatic arm_pass(input bit probe, input int hold);
    int beats;
    use_probe = probe;
    n_cmd = probe ? 2 : cmd_total;
    n_res = probe ? 6 : res_total;
    n_prd = probe ? 4 : prd_total;
    n_rec = probe ? 5 : rec_total;
    n_lvl = probe ? 2 : lvl_total;
    prd_hold = hold;
    cmd_hold = NO_HOLD;
    pass_id = pass_id + 1;
    drive_on = 1'b1;
    beats = probe ? 20 : cmd_total * 64 + res_total + prd_total + rec_total + lvl_total;
    pass_deadline = cycle + 50000 + 64 * beats * (rec_mode == 0 && credit_pct == 100 ? 1 : 8);
    if (probe)
      $display("[%0d] %s: probe pass started", cycle, case_name);
    else
      $display("[%0d] %s: case pass started", cycle, case_name);
  endtask

  task automatic begin_pass(input bit probe, input int hold);
    @(negedge clk);
    drive_on = 1'b0;
    @(negedge clk);
    arm_pass(probe, hold);
  endtask

  function automatic bit pass_finished();
    return engine_pass == pass_id && cmd_sent >= n_cmd && res_sent >= n_res && prd_sent >= n_prd &&
           rec_seen >= n_rec && lvl_seen >= n_lvl;
  endfunction

  task automatic await_pass();
    do
      @(negedge clk);
    while (!pass_finished());
  endtask

  task automatic await_rec(input int beats);
    do
      @(negedge clk);
    while (!(engine_pass == pass_id && rec_seen >= beats));
  endtask

  // drain, then compare the credit count, STATUS and the trial counters with what the bench expects
  task automatic close_pass(input string what, input int rejects_before, input int trials_before, input bit counted);
    logic [31:0] data;
    int keep_pct;
    @(negedge clk);
    drive_on = 1'b0;
    repeat (300) @(negedge clk);
    if (mismatches > 0)
      fail($sformatf("%s: %0d mismatches, the first ones are above", what, mismatches));
    pass_deadline = 0;

    // compare credits with grants paused
    keep_pct = credit_pct;
    credit_pct = 0;
    repeat (24) @(negedge clk);
    @(negedge clk);
    reg_read(CREDITS_ADDR, data);
    if (data[5:0] != tb_credits)
      fail($sformatf("%s: CREDITS reads %0d, the bench has granted %0d unspent credits", what, data[5:0], tb_credits));
    @(negedge clk);
    credit_pct = keep_pct;

    // check STATUS
    reg_read(STATUS_ADDR, data);
    if (data[BUSY] != (use_probe ? 1'b0 : open_at_end))
      fail($sformatf("%s: STATUS.busy reads %0d after the pass", what, data[BUSY]));
    if (data[CREDIT_ERROR] != credit_error_expected())
      fail($sformatf("%s: STATUS.credit_error reads %0d, expected %0d", what, data[CREDIT_ERROR],
                     credit_error_expected()));
    if (data[CORE_RESET])
      fail($sformatf("%s: STATUS.core_reset reads 1 outside reset", what));

    // check trial counters
    if (counted) begin
      reg_read(REJECT_ADDR, data);
      if (data[15:0] != 16'(rejects_before + (use_probe ? 2 : exp_rejects)))
        fail($sformatf("%s: REJECT_COUNT reads %0d, expected %0d", what, data[15:0],
                       16'(rejects_before + (use_probe ? 2 : exp_rejects))));
      reg_read(TRIAL_ADDR, data);
      if (data[15:0] != 16'(trials_before + (use_probe ? 0 : exp_trials)))
        fail($sformatf("%s: TRIAL_COUNT reads %0d, expected %0d", what, data[15:0],
                       16'(trials_before + (use_probe ? 0 : exp_trials))));
    end
    $display("[%0d] %s: pass done, %0d rec_ and %0d lvl_ beats checked; rec_ beats waited %0d cycles, %0d ISP returns held, %0d cycles without a credit",
             cycle, what, rec_seen, lvl_seen, rec_held_cycles, isp_holds, dry_cycles);
  endtask

  function automatic bit credit_error_expected();
    return overflow_count > overflow_cleared && overflow_count > overflow_reset_mark;
  endfunction

  task automatic read_counters(output int rejects, output int trials);
    logic [31:0] data;
    reg_read(REJECT_ADDR, data);
    rejects = data[15:0];
    reg_read(TRIAL_ADDR, data);
    trials = data[15:0];
  endtask

  // run the loaded case from the current state and check everything it produces
  task automatic case_pass(input string what, input int hold);
    int rejects;
    int trials;
    read_counters(rejects, trials);
    begin_pass(1'b0, hold);
    await_pass();
    close_pass(what, rejects, trials, counters_known);
  endtask

  task automatic probe_pass(input string what);
    int rejects;
    int trials;
    read_counters(rejects, trials);
    build_probe();
    begin_pass(1'b1, NO_HOLD);
    await_pass();
    close_pass(what, rejects, trials, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // configuration

  typedef enum int {CFG_ALL, CFG_REGISTERS} cfg_part_e;

  task automatic apply_cfg(input cfg_part_e part);
    int writes;
    writes = 0;
    for (int i = 0; i < cfg_total; i++) begin
      if (part == CFG_REGISTERS && (cfg_mem[i][43:32] == TABLE_ADDR_ADDR || cfg_mem[i][43:32] == TABLE_DATA_ADDR))
        continue;
      reg_write(cfg_mem[i][43:32], cfg_mem[i][31:0]);
      writes = writes + 1;
    end
    $display("[%0d] %s: %0d configuration writes done", cycle, case_name, writes);
  endtask

  // write one table word
  task automatic write_table_word(input int addr, input logic [255:0] word, input bit random_strobes);
    reg_write(TABLE_ADDR_ADDR, addr);
    for (int p = 0; p < 8; p++)
      reg_write(TABLE_DATA_ADDR, word[32 * p +: 32], random_strobes ? 4'(control_random()) : 4'hF);
  endtask

  // rewrite word 255, since rst_n clears table_ready
  task automatic restore_table_ready();
    if (cfg_table_ready) begin
      write_table_word(255, table_image[255], 1'b0);
      expect_status_bit(TABLE_READY, 1'b1, "table_ready after rewriting word 255");
    end
  endtask

  task automatic check_after_cfg();
    expect_status_bit(TABLE_READY, cfg_table_ready, $sformatf("%s: table_ready after the configuration", case_name));
    if (cfg_has_table)
      expect_reg(TABLE_ADDR_ADDR, 32'hFF, cfg_table_addr, $sformatf("%s: TABLE_ADDR after the configuration", case_name));
  endtask

  // ---------------------------------------------------------------------------
  // figures

  function automatic int pass_time(input int lines, input int products);
    return lines * (products > 4 ? products : 4);
  endfunction

  // turnaround limit of a sub-partition: its four pass times, 17 cycles a group, 128 cycles of latency
  function automatic int isp_limit(input int width, input int height);
    int rows;
    int columns;
    int column_rounds;
    int p_rows;
    int p_columns;
    rows = width * height / 32 > 0 ? width * height / 32 : 1;
    columns = height == 4 ? ((width < 8 ? width : 8) * 4) : 32;
    column_rounds = width * height / columns > 0 ? width * height / columns : 1;
    p_rows = width <= 16 ? width : width / 2;
    p_columns = height <= 16 ? height : height / 2;
    return pass_time(rows, p_rows) + pass_time(column_rounds, p_columns) + 17 * (width * height / 16) +
           pass_time(column_rounds, p_columns) + pass_time(rows, width) + 128;
  endfunction

  task automatic check_isp_turnaround(input bit print_figure);
    int returns [$];
    int worst;
    int checked;
    int over;
    int turnaround;
    int shortest [int];
    int longest [int];
    int count [int];
    for (int k = 0; k < rec_total; k++)
      if (rec_mem[k][86:85] == 2'd1 && rec_mem[k][80])
        returns.push_back(k);
    if (returns.size() != isp_count)
      fail($sformatf("%s: rec.hex holds %0d ISP returns, the commands have %0d accepted sub-partitions", case_name,
                     returns.size(), isp_count));
    worst = 0;
    checked = 0;
    over = 0;

    // measure every sub-partition that ran alone, keyed by its size
    for (int j = 0; j < isp_count; j++) begin
      int size;
      if (isp_after[j] == -2)
        continue;
      if (isp_after[j] >= 0 && rec_cycle[isp_after[j]] >= res_cycle[isp_res_last[j]])
        continue;
      turnaround = rec_cycle[returns[j]] - res_cycle[isp_res_last[j]];
      size = 64 * isp_width[j] + isp_height[j];
      if (!count.exists(size)) begin
        count[size] = 0;
        shortest[size] = turnaround;
        longest[size] = turnaround;
      end
      count[size] = count[size] + 1;
      if (turnaround < shortest[size])
        shortest[size] = turnaround;
      if (turnaround > longest[size])
        longest[size] = turnaround;
      if (turnaround > isp_limit(isp_width[j], isp_height[j]))
        over = over + 1;
      if (turnaround > worst)
        worst = turnaround;
      checked = checked + 1;
    end
    foreach (count[size]) begin
      string verdict;
      verdict = longest[size] > isp_limit(size / 64, size % 64) ? "over the limit" : "within the limit";
      $display("[%0d] %s: ISP %0dx%0d: %0d sub-partitions, turnaround %0d to %0d cycles, limit %0d, %s", cycle,
               case_name, size / 64, size % 64, count[size], shortest[size], longest[size],
               isp_limit(size / 64, size % 64), verdict);
    end
    if (checked == 0)
      fail($sformatf("%s: no ISP sub-partition ran alone, so no turnaround was measured", case_name));
    if (print_figure && !failed)
      $display("FIGURE isp_turnaround_max %0d", worst);
    if (over > 0)
      fail($sformatf("%s: %0d of %0d ISP sub-partitions took longer than the turnaround limit, see the sizes above",
                     case_name, over, checked));
  endtask

  task automatic report_figures(input string name);
    if (name == "workload") begin
      int trials;
      real trial_cycles;
      if (!only_dst16 || unit_count < 2 || !structure_known)
        fail("workload: the case must hold two or more closed units of 16x16 implicit-MTS trials only");
      trials = 0;
      for (int u = 1; u < unit_count; u++)
        trials = trials + unit_trials[u];
      if (!failed) begin
        trial_cycles = real'(rec_cycle[unit_final[unit_count - 1]] - rec_cycle[unit_final[0]]) / real'(trials);
        $display("FIGURE trial_cycles %0.2f", trial_cycles);
        $display("FIGURE lanes 32");
        $display("FIGURE steady_from_ns %0.1f", real'(rec_cycle[unit_final[0]]) * period_ns);
        $display("FIGURE steady_to_ns %0.1f", real'(rec_cycle[unit_final[unit_count - 1]]) * period_ns);
        if (trial_cycles > 512.0)
          fail($sformatf("workload: %0.2f cycles a trial, over the specification's 512 cycles (16,384 lane-cycles) for a 16x16 DST-7 trial",
                         trial_cycles));
      end
    end
    if (name == "unit32") begin
      real unit_cycles;
      if (unit_count < 2 || !structure_known)
        fail("unit32: the case must hold two or more closed units");
      for (int u = 0; u < unit_count; u++) begin
        if (unit_width[u] != 32 || unit_height[u] != 32)
          fail($sformatf("unit32: unit %0d is %0dx%0d, not 32x32", u, unit_width[u], unit_height[u]));
        if (unit_trials[u] != 1)
          fail($sformatf("unit32: unit %0d holds %0d trials, not one", u, unit_trials[u]));
      end
      if (!failed) begin
        unit_cycles = real'(rec_cycle[unit_final[unit_count - 1]] - rec_cycle[unit_final[0]]) / real'(unit_count - 1);
        $display("FIGURE unit32_cycles %0.2f", unit_cycles);
        if (unit_cycles > 4096.0)
          fail($sformatf("unit32: %0.2f cycles a unit, over the specification's share of 4,096 cycles for a 32x32 unit",
                         unit_cycles));
      end
    end
    if (name == "isp")
      check_isp_turnaround(1'b1);
    if (name == "isp32")
      check_isp_turnaround(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // decoder

  localparam int DCT_HALF [32] = '{90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67, 64, 61, 57, 54, 50, 46,
                                   43, 38, 36, 31, 25, 22, 18, 13, 9, 4, 0};
  localparam int DST_FIRST_4 [4] = '{29, 55, 74, 84};
  localparam int DST_FIRST_8 [8] = '{17, 32, 46, 60, 71, 78, 85, 86};
  localparam int DST_FIRST_16 [16] = '{8, 17, 25, 33, 40, 48, 55, 62, 68, 73, 77, 81, 85, 87, 88, 88};
  localparam int LEVEL_SCALE [2][6] = '{'{40, 45, 51, 57, 64, 72}, '{57, 64, 72, 80, 90, 102}};
  localparam int NEXT_STATE [4][2] = '{'{0, 2}, '{2, 0}, '{1, 3}, '{3, 1}};

  // working blocks, indexed [y][x]
  int    unit_level [32][32];
  int    block_coef [32][32];
  int    block_column [32][32];
  int    block_residual [32][32];
  int    group_x [64];
  int    group_y [64];
  int    inner_x [16];
  int    inner_y [16];

  // decode results of one pass
  int    decode_blocks [string];
  int    decode_bad [string];
  int    decode_samples_bad = 0;
  int    decode_winners = 0;
  int    decode_unmatched = 0;
  int    decode_lines = 0;
  int    lfnst_small_winners = 0;
  int    lfnst_small_bad = 0;
  int    lfnst_small_most = 0;
  int    lfnst_outside = 0;
  int    final_index [$];

  function automatic int clip16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int dct_entry(input int size, input int k, input int n);
    int phase;
    if (k == 0)
      return 64;
    phase = ((2 * n + 1) * k * (32 / size)) % 128;
    if (phase <= 32)
      return DCT_HALF[phase - 1];
    if (phase <= 64)
      return -DCT_HALF[64 - phase - 1];
    if (phase <= 96)
      return -DCT_HALF[phase - 64 - 1];
    return DCT_HALF[128 - phase - 1];
  endfunction

  function automatic int dst_first(input int size, input int m);
    if (size == 4)
      return DST_FIRST_4[m - 1];
    if (size == 8)
      return DST_FIRST_8[m - 1];
    return DST_FIRST_16[m - 1];
  endfunction

  // sfold of the plan, with the negated upper half unrolled once
  function automatic int dst_entry(input int size, input int k, input int n);
    int phase;
    int sign;
    phase = ((2 * k + 1) * (n + 1)) % (4 * size + 2);
    sign = 1;
    if (phase == 0 || phase == 2 * size + 1)
      return 0;
    if (phase > 2 * size + 1) begin
      phase = phase - 2 * size - 1;
      sign = -1;
    end
    if (phase <= size)
      return sign * dst_first(size, phase);
    return sign * dst_first(size, 2 * size + 1 - phase);
  endfunction

  function automatic int kernel_entry(input bit dst, input int size, input int k, input int n);
    if (dst && size <= 16)
      return dst_entry(size, k, n);
    return dct_entry(size, k, n);
  endfunction

  // row i, column j of the LFNST kernel that starts at table word first_word
  function automatic int lfnst_entry(input int first_word, input int i, input int j);
    logic [255:0] word;
    logic signed [7:0] entry;
    word = table_image[(first_word + j / 2) % 256];
    entry = word[8 * ((j % 2) * 16 + i) +: 8];
    return int'(entry);
  endfunction

  function automatic int log2_of(input int value);
    int result;
    result = 0;
    while ((1 << (result + 1)) <= value)
      result = result + 1;
    return result;
  endfunction

  // fill group_ or inner_ with the diagonal order of a width x height grid
  task automatic diagonal_order(input int width, input int height, input bit inner, output int count);
    count = 0;
    for (int d = 0; d <= width + height - 2; d++)
      for (int y = (d < height - 1 ? d : height - 1); y >= 0; y--) begin
        if (d - y >= width)
          continue;
        if (inner) begin
          inner_x[count] = d - y;
          inner_y[count] = y;
        end else begin
          group_x[count] = d - y;
          group_y[count] = y;
        end
        count = count + 1;
      end
  endtask

  // Decode the levels of one transform block at (x0, y0) of unit_level into block_residual.
  task automatic decode_block(input int kind, input int width, input int height, input int x0, input int y0,
                              input int qp, input int set, input int candidate);
    int groups;
    int inner;
    int sum_log2;
    int rectangular;
    int shift;
    int step;
    longint scale;
    int state;
    bit dst;
    bit lfnst;

    lfnst = kind == 4;
    dst = kind == 1 || kind == 2 || kind == 3;
    for (int y = 0; y < height; y++)
      for (int x = 0; x < width; x++)
        block_coef[y][x] = 0;

    // dequantize with the replayed states
    sum_log2 = log2_of(width) + log2_of(height);
    rectangular = sum_log2 & 1;
    shift = 6 + rectangular + (sum_log2 >> 1);
    step = qp + 13;
    scale = longint'(16 * LEVEL_SCALE[rectangular][step % 6]) << (step / 6);
    diagonal_order(lfnst ? 1 : width / 4, lfnst ? 1 : height / 4, 1'b0, groups);
    diagonal_order(4, 4, 1'b1, inner);
    state = 0;
    for (int g = groups - 1; g >= 0; g--)
      for (int p = inner - 1; p >= 0; p--) begin
        int x;
        int y;
        int level;
        int magnitude;
        longint index;
        x = 4 * group_x[g] + inner_x[p];
        y = 4 * group_y[g] + inner_y[p];
        level = unit_level[y0 + y][x0 + x];
        magnitude = level < 0 ? -level : level;
        index = magnitude == 0 ? 0 : 2 * magnitude - (state > 1 ? 1 : 0);
        if (level < 0)
          index = -index;
        block_coef[y][x] = clip16((index * scale + (longint'(1) << (shift - 1))) >>> shift);
        state = NEXT_STATE[state][magnitude & 1];
      end

    // apply the inverse LFNST
    if (lfnst) begin
      int inputs;
      int first_word;
      int kept [16];
      int z [48];
      inputs = (width == 4 || height == 4) ? 16 : 48;
      first_word = 32 * (2 * set + candidate) + (inputs == 16 ? 0 : 8);
      for (int i = 0; i < 16; i++)
        kept[i] = block_coef[i / 4][i % 4];
      for (int j = 0; j < inputs; j++) begin
        longint sum;
        sum = 0;
        for (int i = 0; i < 16; i++)
          sum = sum + longint'(lfnst_entry(first_word, i, j)) * kept[i];
        z[j] = clip16((sum + 64) >>> 7);
      end
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          block_coef[y][x] = 0;
      for (int j = 0; j < inputs; j++) begin
        if (j < 16)
          block_coef[j / 4][j % 4] = z[j];
        else if (j < 32)
          block_coef[(j - 16) / 4][4 + (j - 16) % 4] = z[j];
        else
          block_coef[4 + (j - 32) / 4][(j - 32) % 4] = z[j];
      end
    end

    // run inverse columns, then inverse rows
    for (int k = 0; k < width; k++)
      for (int r = 0; r < height; r++) begin
        longint sum;
        sum = 0;
        for (int m = 0; m < height; m++)
          sum = sum + longint'(kernel_entry(dst, height, m, r)) * block_coef[m][k];
        block_column[r][k] = clip16((sum + 64) >>> 7);
      end
    for (int r = 0; r < height; r++)
      for (int n = 0; n < width; n++) begin
        longint sum;
        sum = 0;
        for (int k = 0; k < width; k++)
          sum = sum + longint'(kernel_entry(dst, width, k, n)) * block_column[r][k];
        block_residual[r][n] = clip16((sum + 512) >>> 10);
      end
  endtask

  task automatic decode_mismatch(input string text);
    decode_lines = decode_lines + 1;
    if (decode_lines <= MAX_MISMATCHES)
      $display("MISMATCH decode %s: %s", case_name, text);
  endtask

  // Decode the winner of unit u, which is command c, and compare it with the rec_ beats from final_first on.
  task automatic decode_winner(input int u, input int c, input int final_first);
    logic [31:0] command;
    logic [3:0] tag;
    int kind;
    int qp;
    int width;
    int height;
    int split;
    int subs;
    int sub_width;
    int sub_height;
    int beats;
    int bad;
    int nonzero;
    string key;

    command = cmd_mem[c];
    kind = command[2:0];
    qp = command[19:14];
    tag = command[23:20];
    width = unit_width[u];
    height = unit_height[u];
    split = (kind == 2 || kind == 3) ? kind : 0;
    subs = split == 0 ? 1 : sub_count(width, height);
    sub_width = split == 3 ? width / subs : width;
    sub_height = split == 2 ? height / subs : height;
    beats = sub_width * sub_height / 8;
    key = $sformatf("%0dx%0d kind %0d qp %0d", width, height, kind, qp);
    bad = 0;

    // place the levels
    for (int b = 0; b < width * height / 4; b++) begin
      logic [79:0] beat;
      int position;
      beat = lvl_got[(unit_lvl_first[u] + b) % MAX_LVL];
      position = level_position(b, width, height, split);
      if (beat[73:64] != position || beat[77:74] != tag) begin
        decode_mismatch($sformatf("unit %0d (%s): lvl_ beat %0d has tag %0d position %0d, expected tag %0d position %0d",
                                  u, key, b, beat[77:74], beat[73:64], tag, position));
        bad = bad + 1;
      end
      for (int i = 0; i < 4; i++) begin
        logic signed [15:0] level;
        level = beat[16 * i +: 16];
        unit_level[(position + i) / width][(position + i) % width] = level;
      end
    end

    // check where an LFNST winner has levels
    if (kind == 4) begin
      for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
          if ((x >= 4 || y >= 4) && unit_level[y][x] != 0) begin
            if (lfnst_outside < MAX_MISMATCHES)
              $display("MISMATCH lfnst %s: unit %0d (%s) has level %0d at (%0d, %0d), outside the top-left group",
                       case_name, u, key, unit_level[y][x], x, y);
            lfnst_outside = lfnst_outside + 1;
          end
      if ((width == 4 && height == 4) || (width == 8 && height == 8)) begin
        nonzero = 0;
        for (int i = 0; i < 16; i++)
          if (unit_level[i / 4][i % 4] != 0) begin
            nonzero = nonzero + 1;
            if (!(i inside {0, 1, 2, 4, 5, 8, 9, 12})) begin
              if (lfnst_small_bad < MAX_MISMATCHES)
                $display("MISMATCH lfnst %s: unit %0d (%s) has level %0d at raster position %0d of the top-left group",
                         case_name, u, key, unit_level[i / 4][i % 4], i);
              lfnst_small_bad = lfnst_small_bad + 1;
            end
          end
        lfnst_small_winners = lfnst_small_winners + 1;
        if (nonzero > lfnst_small_most)
          lfnst_small_most = nonzero;
      end
    end

    // decode each transform block and compare
    for (int s = 0; s < subs; s++) begin
      int x0;
      int y0;
      x0 = split == 3 ? s * sub_width : 0;
      y0 = split == 2 ? s * sub_height : 0;
      decode_block(kind, sub_width, sub_height, x0, y0, qp, command[13:12], command[11]);
      for (int b = 0; b < beats; b++) begin
        logic [79:0] prediction;
        logic [86:0] got;
        prediction = prd_mem[(cmd_prd_first[c] + s * beats + b) % MAX_PRD];
        got = rec_got[final_index[final_first + s * beats + b]];
        for (int t = 0; t < 8; t++) begin
          int x;
          int y;
          int want;
          x = (8 * b + t) % sub_width;
          y = (8 * b + t) / sub_width;
          want = int'(prediction[10 * t +: 10]) + block_residual[y][x];
          want = want < 0 ? 0 : want > 1023 ? 1023 : want;
          if (got[10 * t +: 10] != want) begin
            if (bad < 2)
              decode_mismatch($sformatf("unit %0d (%s, tag %0d): sample (%0d, %0d) decodes to %0d, rec_ has %0d",
                                        u, key, tag, x0 + x, y0 + y, want, got[10 * t +: 10]));
            bad = bad + 1;
          end
        end
      end
    end

    if (!decode_blocks.exists(key)) begin
      decode_blocks[key] = 0;
      decode_bad[key] = 0;
    end
    decode_blocks[key] = decode_blocks[key] + 1;
    if (bad > 0)
      decode_bad[key] = decode_bad[key] + 1;
    decode_samples_bad = decode_samples_bad + bad;
    decode_winners = decode_winners + 1;
  endtask

  // Decode every winner of the pass just run. A winner whose tag two accepted trials of its unit share is
  // counted as unmatched, since the bench cannot tell which command it was.
  task automatic decode_work(input string what, input bit every_key, output int problems);
    int units_bad;
    int final_first;
    decode_blocks.delete();
    decode_bad.delete();
    decode_samples_bad = 0;
    decode_winners = 0;
    decode_unmatched = 0;
    decode_lines = 0;
    lfnst_small_winners = 0;
    lfnst_small_bad = 0;
    lfnst_small_most = 0;
    lfnst_outside = 0;
    $display("[%0d] %s: decoding the winners of %0d units", cycle, what, unit_count);

    // Find the final beats. They leave in unit order, but ISP returns of a later unit may come between them.
    final_index.delete();
    for (int i = 0; i < rec_seen && i < MAX_REC; i++)
      if (rec_got[i][86:85] == 2'd0 || rec_got[i][86:85] == 2'd3)
        final_index.push_back(i);
    final_first = 0;
    for (int u = 0; u < unit_count; u++) begin
      logic [3:0] tag;
      int found;
      int hits;
      int beats;
      beats = unit_won[u] ? unit_width[u] * unit_height[u] / 8 : 1;
      if (final_first + beats > final_index.size()) begin
        decode_mismatch($sformatf("rec_ holds %0d final beats, fewer than the units need", final_index.size()));
        decode_unmatched = decode_unmatched + unit_count - u;
        break;
      end
      final_first = final_first + beats;
      if (!unit_won[u])
        continue;
      tag = rec_got[final_index[final_first - beats]][84:81];
      found = -1;
      hits = 0;
      for (int c = unit_cmd_first[u]; c <= unit_cmd_last[u]; c++)
        if (cmd_taken[c] && cmd_mem[c][23:20] == tag) begin
          found = c;
          hits = hits + 1;
        end
      if (hits == 1)
        decode_winner(u, found, final_first - beats);
      else
        decode_unmatched = decode_unmatched + 1;
    end

    // report by size, kind and qp
    units_bad = 0;
    foreach (decode_blocks[key]) begin
      if (every_key || decode_bad[key] > 0)
        $display("[%0d] %s: decode %s: %0d of %0d winners mismatch", cycle, what, key, decode_bad[key],
                 decode_blocks[key]);
      units_bad = units_bad + decode_bad[key];
    end
    $display("[%0d] %s: %0d winners decoded, %0d mismatch (%0d samples), %0d not decoded for a shared tag",
             cycle, what, decode_winners, units_bad, decode_samples_bad, decode_unmatched);
    if (lfnst_small_winners > 0)
      $display("[%0d] %s: %0d LFNST winners of 4x4 or 8x8, %0d levels outside the eight kept positions, at most %0d non-zero levels",
               cycle, what, lfnst_small_winners, lfnst_small_bad, lfnst_small_most);
    problems = units_bad + lfnst_outside + lfnst_small_bad;
    if (units_bad > 0)
      $display("[%0d] %s: %0d of %0d winners do not match the decode of their levels", cycle, what, units_bad,
               decode_winners);
    if (lfnst_outside > 0)
      $display("[%0d] %s: %0d LFNST levels lie outside the top-left group", cycle, what, lfnst_outside);
    if (lfnst_small_bad > 0)
      $display("[%0d] %s: %0d levels of 4x4 and 8x8 LFNST winners lie outside raster positions 0, 1, 2, 4, 5, 8, 9 and 12",
               cycle, what, lfnst_small_bad);
  endtask

  // ---------------------------------------------------------------------------
  // runs

  task automatic start_run();
    pulse_resets(1'b1, 1'b1, 8);
    @(negedge clk);
    checks_on = 1'b1;
    repeat (4) @(negedge clk);
    expect_reg(ID_ADDR, '1, ID_VALUE, "ID after reset");
  endtask

  function automatic policy_e policy_of(input string name);
    if (name == "workload" || name == "unit32" || name == "isp" || name == "isp32")
      return FULL_RATE;
    if (name.len() >= 6 && name.substr(0, 5) == "random")
      return RANDOM;
    if (name == "backpressure")
      return BACKPRESSURE;
    return MILD;
  endfunction

  // starve the level port, then trickle credits
  task automatic starve_credits();
    repeat (6000) @(negedge clk);
    credit_pct = 2;
    $display("[%0d] %s: credits trickle", cycle, case_name);
    repeat (6000) @(negedge clk);
    credit_depth = 8;
    credit_pct = 30;
    $display("[%0d] %s: credits flow", cycle, case_name);
  endtask

  // run one case; +case can name another folder than the test
  task automatic run_case(input string name, input string folder);
    int rejects;
    int trials;
    int problems;
    load_case(folder == "" ? name : folder);
    if (name == "backpressure" && isp_count == 0)
      fail($sformatf("backpressure: case %s holds no accepted ISP trial, so no ISP return meets backpressure", case_name));
    start_run();
    set_policy(policy_of(name));
    apply_cfg(CFG_ALL);
    check_after_cfg();
    read_counters(rejects, trials);
    begin_pass(1'b0, NO_HOLD);
    if (name == "backpressure")
      fork
        starve_credits();
      join_none
    await_pass();
    close_pass(name, rejects, trials, counters_known);
    decode_pass(name, 1'b0, problems);
    if (problems > 0)
      fail($sformatf("%s: %0d problems in the decode of the winners, listed above", name, problems));
    report_figures(name);
  endtask

  // check the register port
  task automatic check_register_values(input string what);
    expect_reg(ID_ADDR, '1, ID_VALUE, what);
    expect_reg(LAMBDA_T_ADDR, 32'hFFFF, reg_model[LAMBDA_T_ADDR], what);
    expect_reg(LAMBDA_J_ADDR, 32'hFFFF, reg_model[LAMBDA_J_ADDR], what);
    for (int c = 0; c < 6; c++)
      expect_reg(RATE_SIG_ADDR + 4 * c, 32'hFFFF, reg_model[RATE_SIG_ADDR + 4 * c], what);
    for (int c = 0; c < 3; c++)
      expect_reg(RATE_GT1_ADDR + 4 * c, 32'hFFFF, reg_model[RATE_GT1_ADDR + 4 * c], what);
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, reg_model[TABLE_ADDR_ADDR], what);
    expect_reg(TABLE_DATA_ADDR, '1, 0, what);
  endtask

  task automatic model_reset_values();
    for (int a = 0; a < 4096; a++)
      reg_model[a] = '0;
    reg_model[LAMBDA_T_ADDR] = 32'h0100;
    reg_model[LAMBDA_J_ADDR] = 32'h0100;
    for (int c = 0; c < 6; c++)
      reg_model[RATE_SIG_ADDR + 4 * c] = 32'h2808;
    for (int c = 0; c < 3; c++)
      reg_model[RATE_GT1_ADDR + 4 * c] = 32'h1C0C;
  endtask

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    reg_model[addr] = (reg_model[addr] & ~strobe_mask(strb)) | (data & strobe_mask(strb));
  endtask

  task automatic run_axi();
    logic [11:0] rw_regs [12];
    logic [31:0] rw_masks [12];
    logic [11:0] unmapped [$];
    logic [31:0] data;
    logic [1:0] resp;
    int rejects;
    int trials;
    int word;

    if (case_name == "")
      case_name = "lfnst";
    load_case(case_name);
    if (!cfg_table_ready || lfnst_cmd < 0 || open_at_end)
      fail($sformatf("axi: case %s must load the whole table, hold an accepted LFNST trial and close its units", case_name));
    start_run();
    set_policy(MILD);
    credit_pct = 0;
    axi_shuffle = 1'b1;

    // check reset values
    $display("[%0d] axi: reset values", cycle);
    model_reset_values();
    check_register_values("reset value");
    expect_reg(STATUS_ADDR, 32'hF, 0, "STATUS after reset");
    expect_reg(REJECT_ADDR, 32'hFFFF, 0, "REJECT_COUNT after reset");
    expect_reg(TRIAL_ADDR, 32'hFFFF, 0, "TRIAL_COUNT after reset");
    expect_reg(CREDITS_ADDR, 32'h3F, 0, "CREDITS after reset");

    // check read-write registers and strobes
    $display("[%0d] axi: read-write registers and strobes", cycle);
    rw_regs[0] = LAMBDA_T_ADDR;
    rw_regs[1] = LAMBDA_J_ADDR;
    for (int c = 0; c < 6; c++)
      rw_regs[2 + c] = RATE_SIG_ADDR + 4 * c;
    for (int c = 0; c < 3; c++)
      rw_regs[8 + c] = RATE_GT1_ADDR + 4 * c;
    rw_regs[11] = TABLE_ADDR_ADDR;
    for (int r = 0; r < 12; r++)
      rw_masks[r] = r == 11 ? 32'hFF : 32'hFFFF;
    for (int r = 0; r < 12; r++) begin
      reg_write(rw_regs[r], '1);
      model_write(rw_regs[r], '1, 4'hF);
      expect_reg(rw_regs[r], rw_masks[r], reg_model[rw_regs[r]], "all ones");
      reg_write(rw_regs[r], '0);
      model_write(rw_regs[r], '0, 4'hF);
      expect_reg(rw_regs[r], rw_masks[r], 0, "all zeros");
      for (int b = 0; b < 4; b++) begin
        data = control_random();
        reg_write(rw_regs[r], data, 4'(1 << b));
        model_write(rw_regs[r], data, 4'(1 << b));
        expect_reg(rw_regs[r], rw_masks[r], reg_model[rw_regs[r]], $sformatf("write with wstrb %04b", 4'(1 << b)));
      end
      reg_write(rw_regs[r], control_random(), 4'h0);
      expect_reg(rw_regs[r], rw_masks[r], reg_model[rw_regs[r]], "write with wstrb 0000");
    end
    for (int r = 0; r < 12; r++) begin
      data = control_random();
      reg_write(rw_regs[r], data);
      model_write(rw_regs[r], data, 4'hF);
    end
    check_register_values("distinct values");

    // write read-only registers
    $display("[%0d] axi: read-only registers", cycle);
    reg_write(ID_ADDR, '0);
    reg_write(REJECT_ADDR, '1);
    reg_write(TRIAL_ADDR, '1);
    reg_write(CREDITS_ADDR, '1);
    reg_write(STATUS_ADDR, 32'hB);
    expect_reg(ID_ADDR, '1, ID_VALUE, "ID after a write");
    expect_reg(REJECT_ADDR, 32'hFFFF, 0, "REJECT_COUNT after a write");
    expect_reg(TRIAL_ADDR, 32'hFFFF, 0, "TRIAL_COUNT after a write");
    expect_reg(CREDITS_ADDR, 32'h3F, 0, "CREDITS after a write");
    expect_reg(STATUS_ADDR, 32'hF, 0, "STATUS after a write");

    // write and read unmapped addresses and aliases
    $display("[%0d] axi: unmapped addresses", cycle);
    reg_write(TABLE_ADDR_ADDR, 3);
    model_write(TABLE_ADDR_ADDR, 3, 4'hF);
    unmapped = '{12'h008, 12'h020, 12'h03C, 12'h058, 12'h05C, 12'h06C, 12'h07C, 12'h088, 12'h0FC, 12'h100, 12'h7FC,
                 12'h800, 12'hFFC};
    foreach (rw_regs[r])
      for (int high = 1; high < 16; high = high * 2)
        unmapped.push_back(rw_regs[r] | 12'(high << 8));
    for (int high = 1; high < 16; high = high * 2) begin
      unmapped.push_back(ID_ADDR | 12'(high << 8));
      unmapped.push_back(STATUS_ADDR | 12'(high << 8));
      unmapped.push_back(TABLE_DATA_ADDR | 12'(high << 8));
    end
    foreach (unmapped[u]) begin
      reg_write(unmapped[u], '1);
      expect_reg(unmapped[u], '1, 0, $sformatf("unmapped 0x%03h", unmapped[u]));
    end
    check_register_values("after writes to unmapped addresses");
    for (int p = 0; p < 5; p++)
      reg_write(TABLE_DATA_ADDR, control_random());
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, 3, "TABLE_ADDR: an unmapped write counted as a TABLE_DATA part");
    for (int p = 0; p < 3; p++)
      reg_write(TABLE_DATA_ADDR, control_random());
    model_write(TABLE_ADDR_ADDR, 4, 4'hF);
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, 4, "TABLE_ADDR after eight parts");

    // restart a table word
    $display("[%0d] axi: table word restart", cycle);
    reg_write(TABLE_ADDR_ADDR, 10);
    for (int p = 0; p < 4; p++)
      reg_write(TABLE_DATA_ADDR, control_random());
    reg_write(TABLE_ADDR_ADDR, 10);
    for (int p = 0; p < 7; p++)
      reg_write(TABLE_DATA_ADDR, control_random());
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, 10, "TABLE_ADDR: the word did not restart at part 0");
    reg_write(TABLE_DATA_ADDR, control_random());
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, 11, "TABLE_ADDR after the eighth part");
    expect_status_bit(TABLE_READY, 1'b0, "table_ready after a word below 255");
    reg_write(TABLE_ADDR_ADDR, 255);
    for (int p = 0; p < 8; p++)
      reg_write(TABLE_DATA_ADDR, control_random());
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, 0, "TABLE_ADDR wraps after word 255");
    expect_status_bit(TABLE_READY, 1'b1, "table_ready after word 255");
    reg_write(TABLE_ADDR_ADDR, 7);
    for (int p = 0; p < 8; p++)
      reg_write(TABLE_DATA_ADDR, control_random());
    expect_status_bit(TABLE_READY, 1'b0, "table_ready after a word below 255");

    // reset the register file alone
    $display("[%0d] axi: aresetn alone", cycle);
    pulse_resets(1'b0, 1'b1, 4);
    model_reset_values();
    repeat (2) to_drive_point();
    check_register_values("after aresetn");

    // overflow credits and clear credit_error
    $display("[%0d] axi: credits and credit_error", cycle);
    @(negedge clk);
    credit_pct = 0;
    credit_force_req = credit_force_req + CREDIT_MAX + 2;
    repeat (CREDIT_MAX + 30) @(negedge clk);
    expect_reg(CREDITS_ADDR, 32'h3F, CREDIT_MAX, "CREDITS after 65 credits");
    expect_status_bit(CREDIT_ERROR, 1'b1, "credit_error after 65 credits");
    reg_write(STATUS_ADDR, 32'hB);
    repeat (8) @(negedge clk);
    expect_status_bit(CREDIT_ERROR, 1'b1, "credit_error after writing 0 to it");
    reg_write(STATUS_ADDR, 32'h4, 4'h1);
    overflow_cleared = overflow_count;
    repeat (8) @(negedge clk);
    expect_status_bit(CREDIT_ERROR, 1'b0, "credit_error after writing 1 to it");
    expect_reg(CREDITS_ADDR, 32'h3F, CREDIT_MAX, "CREDITS after clearing credit_error");
    @(negedge clk);
    credit_pct = 50;

    // overlap a read and a write
    $display("[%0d] axi: a read and a write together", cycle);
    for (int lag = 0; lag < 8; lag++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] seen;
      logic [31:0] other;
      bit answered;
      bit read_answered;
      logic [1:0] read_resp;
      old_value = reg_model[LAMBDA_J_ADDR];
      new_value = control_random() & 32'hFFFF;
      to_drive_point();
      fork
        axi_write_now(LAMBDA_J_ADDR, new_value, 4'hF, lag % 3 - 1, lag % 2, resp, answered);
        begin
          repeat (lag / 2) to_drive_point();
          axi_read_now(lag % 2 ? LAMBDA_J_ADDR : RATE_SIG_ADDR + 8, lag % 3, seen, read_resp, read_answered);
        end
      join
      if (!answered || resp != OKAY || !read_answered)
        fail("axi: a write and a read in flight together did not both complete with OKAY");
      model_write(LAMBDA_J_ADDR, new_value, 4'hF);
      other = reg_model[RATE_SIG_ADDR + 8];
      if (lag % 2 && seen[15:0] != old_value[15:0] && seen[15:0] != new_value[15:0])
        fail($sformatf("axi: LAMBDA_J read during its write gave 0x%04h, neither 0x%04h nor 0x%04h", seen[15:0],
                       old_value[15:0], new_value[15:0]));
      if (!(lag % 2) && seen[15:0] != other[15:0])
        fail($sformatf("axi: RATE_SIG[2] read during a write to LAMBDA_J gave 0x%04h, expected 0x%04h", seen[15:0],
                       other[15:0]));
    end
    expect_reg(LAMBDA_J_ADDR, 32'hFFFF, reg_model[LAMBDA_J_ADDR], "LAMBDA_J after the overlapping accesses");

    // Send reads back to back, with ID between the 16-bit registers, so that every read returns
    // other data than the read before it.
    $display("[%0d] axi: reads sent back to back", cycle);
    for (int lag = 0; lag < 4; lag++) begin
      logic [11:0] addrs [$];
      logic [31:0] seen [$];
      logic [1:0] seen_resp [$];
      logic [31:0] want;
      addrs = {};
      foreach (rw_regs[r]) begin
        addrs.push_back(ID_ADDR);
        addrs.push_back(rw_regs[r]);
      end
      to_drive_point();
      axi_reads_now(addrs, lag, seen, seen_resp);
      foreach (addrs[a]) begin
        want = addrs[a] == ID_ADDR ? ID_VALUE : reg_model[addrs[a]] & rw_masks[a / 2];
        if (seen[a] !== want || seen_resp[a] !== OKAY)
          fail($sformatf("axi: read %0d of %0d sent back to back (0x%03h, rready %0d cycles late) gave 0x%08h %s, expected 0x%08h OKAY",
                         a, addrs.size(), addrs[a], lag, seen[a], response_name(seen_resp[a]), want));
      end
    end
    pulse_resets(1'b0, 1'b1, 4);
    model_reset_values();
    repeat (2) to_drive_point();

    // load the table
    $display("[%0d] axi: table load", cycle);
    apply_cfg(CFG_ALL);
    check_after_cfg();

    // clear table_ready and run LFNST while not ready
    $display("[%0d] axi: table not ready", cycle);
    word = lfnst_word;
    write_table_word(word, table_image[word], 1'b1);
    expect_status_bit(TABLE_READY, 1'b0, "table_ready after rewriting one word");
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, word + 1, "TABLE_ADDR after one word");
    probe_pass("axi: LFNST trial while the table is not ready");
    restore_table_ready();
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, 0, "TABLE_ADDR after word 255");

    // write the table during rst_n
    $display("[%0d] axi: table writes during rst_n", cycle);
    reg_write(TABLE_ADDR_ADDR, 255);
    for (int p = 0; p < 7; p++)
      reg_write(TABLE_DATA_ADDR, table_image[255][32 * p +: 32]);
    to_drive_point();
    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    reg_write_expect(TABLE_DATA_ADDR, table_image[255][255:224], SLVERR, "TABLE_DATA during rst_n");
    reg_write_expect(TABLE_ADDR_ADDR, 17, SLVERR, "TABLE_ADDR during rst_n");
    reg_write_expect(LAMBDA_T_ADDR, 32'h0100, OKAY, "LAMBDA_T during rst_n");
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, 255, "TABLE_ADDR after the SLVERR writes");
    expect_reg(STATUS_ADDR, 32'hF, 32'h8, "STATUS during rst_n");
    expect_reg(REJECT_ADDR, 32'hFFFF, 0, "REJECT_COUNT during rst_n");
    expect_reg(TRIAL_ADDR, 32'hFFFF, 0, "TRIAL_COUNT during rst_n");
    expect_reg(CREDITS_ADDR, 32'h3F, 0, "CREDITS during rst_n");
    expect_reg(ID_ADDR, '1, ID_VALUE, "ID during rst_n");
    to_drive_point();
    rst_n = 1'b1;
    repeat (12) @(negedge clk);
    expect_reg(STATUS_ADDR, 32'hD, 32'h0, "STATUS after rst_n");
    reg_write(TABLE_DATA_ADDR, table_image[255][255:224]);
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, 0, "TABLE_ADDR: the eighth part after rst_n did not complete word 255");
    expect_status_bit(TABLE_READY, 1'b1, "table_ready after completing word 255");

    // Send an eighth part while an LFNST trial is in flight. Its prediction is held so that it cannot finish.
    $display("[%0d] axi: table write while LFNST command %0d is in flight", cycle, lfnst_cmd);
    read_counters(rejects, trials);
    begin_pass(1'b0, lfnst_prd);
    do
      @(negedge clk);
    while (cmd_sent <= lfnst_cmd || engine_pass != pass_id);
    repeat (20) @(negedge clk);
    expect_status_bit(BUSY, 1'b1, "busy while an LFNST trial waits for its prediction");
    reg_write(TABLE_ADDR_ADDR, word);
    for (int p = 0; p < 7; p++)
      reg_write(TABLE_DATA_ADDR, control_random());
    reg_write_expect(TABLE_DATA_ADDR, control_random(), SLVERR, "eighth TABLE_DATA part during an LFNST trial");
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, word, "TABLE_ADDR after the refused word");
    expect_status_bit(TABLE_READY, 1'b1, "table_ready after the refused word");
    @(negedge clk);
    prd_hold = NO_HOLD;
    await_pass();
    close_pass("axi: LFNST case around a refused table word", rejects, trials, counters_known);
  endtask

  // ---------------------------------------------------------------------------
  // resets run

  // let traffic run, then stop at a random point between the first and the last rec_ beat
  task automatic run_into_traffic();
    int target;
    target = rec_total > 1 ? pick(1, rec_total - 1) : 0;
    do
      @(negedge clk);
    while (!(engine_pass == pass_id && (rec_seen >= target || pass_finished())));
    repeat (pick(0, 40)) @(negedge clk);
    $display("[%0d] %s: reset after %0d of %0d rec_ beats, %0d unspent credits", cycle, case_name, rec_seen, n_rec,
             tb_credits);
  endtask

  function automatic logic [31:0] cfg_value(input logic [11:0] addr, input logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int i = 0; i < cfg_total; i++)
      if (cfg_mem[i][43:32] == addr)
        value = cfg_mem[i][31:0];
    return value;
  endfunction

  // Assert rst_n (and aresetn) for length clk cycles from an aclk edge, abandoning the traffic. A probe unit
  // waits at cmd_ for the first cycle after the release, credits pulsed during reset must be lost, and the
  // level port gets no credit until well after its first beat is ready.
  task automatic probe_at_release(input int length, input bit regs);
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;

    // assert the resets
    to_drive_point();
    rst_n = 1'b0;
    if (regs)
      aresetn = 1'b0;
    drive_on = 1'b0;
    credit_pct = 0;
    credit_in_reset = 1'b1;
    build_probe();
    @(negedge clk);
    arm_pass(1'b1, NO_HOLD);
    repeat (length - 2) @(negedge clk);
    credit_in_reset = 1'b0;
    @(negedge clk);

    // release with a command and a read waiting
    rst_n = 1'b1;
    if (regs)
      aresetn = 1'b1;
    if (!cmd_valid)
      fail("resets: the bench offered no command in the first cycle after rst_n");
    if (regs) begin
      axi_read_now(LAMBDA_T_ADDR, 0, data, resp, answered);
      if (!answered || data[15:0] != 16'h0100)
        fail($sformatf("resets: read of LAMBDA_T in the first aclk cycle after aresetn gave 0x%08h", data));
    end

    // hold credits while the first lvl_ beat waits
    await_rec(2);
    repeat (200) @(negedge clk);
    credit_depth = CREDIT_MAX;
    credit_pct = 100;
    await_pass();
    close_pass("resets: probe after reset", 0, 0, 1'b1);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] resp;
    bit answered;
    int rejects;
    int trials;

    if (case_name == "")
      case_name = "short";
    load_case(case_name);
    if (open_at_end)
      fail($sformatf("resets: case %s must close every unit it opens", case_name));
    if (cfg_weights)
      $display("[%0d] resets: %s sets weights away from their reset values, so outputs through aresetn are compared by kind and last only",
               cycle, case_name);
    start_run();
    set_policy(FULL_RATE);
    apply_cfg(CFG_ALL);
    check_after_cfg();

    // assert rst_n alone in mid-traffic
    $display("[%0d] resets: rst_n alone in mid-traffic", cycle);
    begin_pass(1'b0, NO_HOLD);
    run_into_traffic();
    to_drive_point();
    rst_n = 1'b0;
    drive_on = 1'b0;
    repeat (8) @(negedge clk);
    expect_reg(STATUS_ADDR, 32'hF, 32'h8, "STATUS during rst_n");
    expect_reg(CREDITS_ADDR, 32'h3F, 0, "CREDITS during rst_n");
    expect_reg(TRIAL_ADDR, 32'hFFFF, 0, "TRIAL_COUNT during rst_n");
    expect_reg(REJECT_ADDR, 32'hFFFF, 0, "REJECT_COUNT during rst_n");
    expect_reg(LAMBDA_T_ADDR, 32'hFFFF, cfg_value(LAMBDA_T_ADDR, 32'h0100), "LAMBDA_T kept through rst_n");
    probe_at_release(6, 1'b0);
    restore_table_ready();
    case_pass("resets: case after rst_n", NO_HOLD);

    // set, clear and set credit_error
    $display("[%0d] resets: aresetn alone in mid-traffic", cycle);
    @(negedge clk);
    credit_pct = 0;
    repeat (8) @(negedge clk);
    credit_force_req = credit_force_req + CREDIT_MAX + 2 - tb_credits;
    repeat (CREDIT_MAX + 20) @(negedge clk);
    expect_status_bit(CREDIT_ERROR, 1'b1, "credit_error after too many credits");
    reg_write(STATUS_ADDR, 32'h4);
    overflow_cleared = overflow_count;
    repeat (8) @(negedge clk);
    expect_status_bit(CREDIT_ERROR, 1'b0, "credit_error after clearing it");
    @(negedge clk);
    credit_force_req = credit_force_req + 2;
    repeat (8) @(negedge clk);
    expect_status_bit(CREDIT_ERROR, 1'b1, "credit_error after two more credits");
    @(negedge clk);
    credit_pct = 100;

    // assert aresetn alone in mid-traffic
    relaxed = cfg_weights;
    read_counters(rejects, trials);
    begin_pass(1'b0, NO_HOLD);
    run_into_traffic();
    to_drive_point();
    fork
      begin
        axi_read_now(STATUS_ADDR, AXI_TIMEOUT - 8, data, resp, answered);
        if (answered)
          fail("resets: a read held by rready was answered although aresetn came first");
      end
      begin
        repeat (6) to_drive_point();
        pulse_resets(1'b0, 1'b1, 2 * pick(2, 5));
        axi_read_now(LAMBDA_T_ADDR, 0, data, resp, answered);
        if (!answered || data[15:0] != 16'h0100)
          fail($sformatf("resets: read of LAMBDA_T in the first aclk cycle after aresetn gave 0x%08h", data));
      end
    join
    expect_status_bit(CREDIT_ERROR, 1'b1, "credit_error after aresetn: a clear was replayed");
    model_reset_values();
    check_register_values("register file after aresetn");
    reg_write(STATUS_ADDR, 32'h4);
    overflow_cleared = overflow_count;
    repeat (8) @(negedge clk);
    expect_status_bit(CREDIT_ERROR, 1'b0, "credit_error cleared after aresetn");
    await_pass();
    close_pass("resets: case through aresetn", rejects, trials, counters_known);
    @(negedge clk);
    relaxed = 1'b0;
    apply_cfg(CFG_REGISTERS);

    // apply 4-cycle resets from random states
    for (int which = 0; which < 3; which++) begin
      bit core;
      bit regs;
      core = which != 1;
      regs = which != 0;
      $display("[%0d] resets: %s for 4 cycles from a random state", cycle,
               reset_name(which != 1, which != 0));
      relaxed = regs && cfg_weights;
      read_counters(rejects, trials);
      begin_pass(1'b0, NO_HOLD);
      run_into_traffic();
      if (core) begin
        probe_at_release(4, regs);
        restore_table_ready();
      end else begin
        to_drive_point();
        aresetn = 1'b0;
        repeat (4) @(negedge clk);
        aresetn = 1'b1;
        axi_read_now(LAMBDA_J_ADDR, 0, data, resp, answered);
        if (!answered || data[15:0] != 16'h0100)
          fail($sformatf("resets: read of LAMBDA_J in the first aclk cycle after aresetn gave 0x%08h", data));
        await_pass();
        close_pass("resets: case through a short aresetn", rejects, trials, counters_known);
      end
      @(negedge clk);
      relaxed = 1'b0;
      if (regs)
        apply_cfg(CFG_REGISTERS);
      if (core)
        case_pass($sformatf("resets: case after reset %0d", which), NO_HOLD);
    end

    // reset in every cycle of a table word transfer
    for (int which = 0; which < 3; which++)
      sweep_table_word(which != 1, which != 0);

    // reset one side after an odd and an even number of crossing events
    for (int events = 1; events <= 2; events++) begin
      events_through_reset(1'b1, events);
      events_through_reset(1'b0, events);
    end
  endtask

  task automatic sweep_table_word(input bit core, input bit regs);
    int word;
    int offsets;
    word = regs && !core ? 254 : 255;
    offsets = regs ? 14 : 28;
    $display("[%0d] resets: %s in each cycle of a transfer of table word %0d", cycle,
             reset_name(core, regs), word);
    for (int offset = 0; offset < offsets; offset++) begin
      logic [1:0] resp;
      bit answered;
      int answered_at;
      int reset_at;
      logic [31:0] status;
      logic [31:0] address;
      bit ready_before;

      // stage seven parts
      reg_read(STATUS_ADDR, status);
      ready_before = status[TABLE_READY];
      reg_write(TABLE_ADDR_ADDR, word);
      for (int p = 0; p < 7; p++)
        reg_write(TABLE_DATA_ADDR, table_image[word][32 * p +: 32]);

      // send the eighth part and reset at the offset
      answered = 1'b0;
      answered_at = -1;
      reset_at = -1;
      to_drive_point();
      fork
        begin
          axi_write_now(TABLE_DATA_ADDR, table_image[word][255:224], 4'hF, 0, 0, resp, answered);
          if (answered)
            answered_at = cycle;
        end
        begin
          if (regs)
            repeat (offset) to_drive_point();
          else
            repeat (offset) @(negedge clk);
          reset_at = cycle;
          if (core)
            rst_n = 1'b0;
          if (regs)
            aresetn = 1'b0;
          repeat (4) @(negedge clk);
          if (core)
            rst_n = 1'b1;
          if (regs)
            aresetn = 1'b1;
        end
      join
      repeat (16) @(negedge clk);
      reg_read(TABLE_ADDR_ADDR, address);
      reg_read(STATUS_ADDR, status);
      $display("[%0d] resets: offset %0d: %s, TABLE_ADDR %0d, table_ready %0d", cycle, offset,
               answered ? response_name(resp) : string'("no response"), address[7:0], status[TABLE_READY]);

      // check the outcome
      if (core && !regs && !answered)
        fail($sformatf("resets: offset %0d: the eighth part got no response through rst_n", offset));
      if (answered && answered_at <= reset_at && resp != OKAY)
        fail($sformatf("resets: offset %0d: the eighth part answered SLVERR before any reset", offset));
      if (regs && address[7:0] != 0)
        fail($sformatf("resets: offset %0d: TABLE_ADDR reads %0d after aresetn", offset, address[7:0]));
      if (!regs && address[7:0] != (resp == OKAY ? (word + 1) % 256 : word))
        fail($sformatf("resets: offset %0d: TABLE_ADDR reads %0d after %s", offset, address[7:0],
                       response_name(resp)));
      if (core && status[TABLE_READY] && !(answered && resp == OKAY))
        fail($sformatf("resets: offset %0d: table_ready is set although word %0d was refused", offset, word));
      if (!core && answered && status[TABLE_READY] != (word == 255))
        fail($sformatf("resets: offset %0d: table_ready reads %0d after word %0d was written", offset,
                       status[TABLE_READY], word));
      if (!core && !answered && word == 255 && status[TABLE_READY] != ready_before)
        fail($sformatf("resets: offset %0d: table_ready changed although word 255 was lost", offset));

      // make the table ready again
      write_table_word(255, table_image[255], 1'b0);
      expect_status_bit(TABLE_READY, 1'b1, $sformatf("table_ready after rewriting word 255 at offset %0d", offset));
      expect_reg(TABLE_ADDR_ADDR, 32'hFF, 0, $sformatf("TABLE_ADDR after rewriting word 255 at offset %0d", offset));
    end
  endtask

  // Reset one side alone after a given number of events each way: table words (a request to clk and an
  // acknowledge to aclk each) and credit_error clears (to clk). Both resets first bring every toggle to its
  // reset state, so the count fixes each toggle's parity. The state before the reset is chosen so that an
  // event the reset creates or repeats shows afterwards.
  task automatic events_through_reset(input bit core, input int events);
    int first_word;
    string what;
    what = $sformatf("%s after %0d table word%s and as many clears", reset_name(core, !core), events,
                     events == 1 ? "" : "s");
    $display("[%0d] resets: %s", cycle, what);
    @(negedge clk);
    credit_pct = 0;
    pulse_resets(1'b1, 1'b1, 4);
    repeat (8) @(negedge clk);

    // send table words, ending at word 254 before rst_n and at word 255 before aresetn
    first_word = (core ? 255 : 256) - events;
    for (int w = first_word; w < first_word + events; w++)
      write_table_word(w, table_image[w], 1'b0);

    // overflow the credits, then clear credit_error and overflow again once for each event
    credit_force_req = credit_force_req + CREDIT_MAX + 1;
    repeat (CREDIT_MAX + 20) @(negedge clk);
    for (int c = 0; c < events; c++) begin
      reg_write(STATUS_ADDR, 32'h4);
      overflow_cleared = overflow_count;
      repeat (8) @(negedge clk);
      expect_status_bit(CREDIT_ERROR, 1'b0, {what, ": credit_error after a clear"});
      credit_force_req = credit_force_req + 1;
      repeat (8) @(negedge clk);
    end
    expect_status_bit(CREDIT_ERROR, 1'b1, {what, ": credit_error before the reset"});
    expect_status_bit(TABLE_READY, !core, {what, ": table_ready before the reset"});
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, core ? 255 : 0, {what, ": TABLE_ADDR before the reset"});

    // A table write after rst_n would go to word 255 and set table_ready, and one after aresetn would go to
    // word 0 and clear it. A clear shows only after aresetn, since rst_n clears credit_error itself.
    pulse_resets(core, !core, 4);
    repeat (16) @(negedge clk);
    expect_status_bit(TABLE_READY, !core, {what, ": table_ready shows a table write made by the reset"});
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, core ? 255 : 0, {what, ": TABLE_ADDR after the reset"});
    if (!core)
      expect_status_bit(CREDIT_ERROR, 1'b1, {what, ": credit_error shows a clear made by the reset"});

    // check that a word and a clear after the reset still act
    write_table_word(255, table_image[255], 1'b0);
    expect_reg(TABLE_ADDR_ADDR, 32'hFF, 0, {what, ": TABLE_ADDR after a word written after the reset"});
    expect_status_bit(TABLE_READY, 1'b1, {what, ": table_ready after a word written after the reset"});
    if (core) begin
      credit_force_req = credit_force_req + CREDIT_MAX + 1;
      repeat (CREDIT_MAX + 20) @(negedge clk);
      expect_status_bit(CREDIT_ERROR, 1'b1, {what, ": credit_error after an overflow after the reset"});
    end
    reg_write(STATUS_ADDR, 32'h4);
    overflow_cleared = overflow_count;
    repeat (8) @(negedge clk);
    expect_status_bit(CREDIT_ERROR, 1'b0, {what, ": credit_error after a clear after the reset"});
  endtask

  // ---------------------------------------------------------------------------
  // generated units

  int    gen_width = 0;
  int    gen_height = 0;
  int    gen_winner_tag = 0;
  int    gen_winner_split = 0;
  bit    gen_has_winner = 1'b0;
  logic [31:0] gen_commands [$];

  task automatic gen_clear();
    gen_commands.delete();
    cmd_total = 0;
    res_total = 0;
    prd_total = 0;
    rec_total = 0;
    lvl_total = 0;
  endtask

  task automatic gen_begin(input string name);
    case_name = name;
    cfg_total = 0;
    cfg_table_ready = 1'b0;
    cfg_has_table = 1'b0;
    cfg_weights = 1'b0;
    gen_clear();
  endtask

  function automatic logic [87:0] random_residual();
    logic [87:0] beat;
    for (int i = 0; i < 8; i++)
      beat[11 * i +: 11] = 11'(control_random());
    return beat;
  endfunction

  function automatic logic [79:0] random_prediction();
    logic [79:0] beat;
    for (int i = 0; i < 8; i++)
      beat[10 * i +: 10] = 10'(control_random());
    return beat;
  endfunction

  // random table, written as the configuration of the case
  task automatic gen_table_cfg();
    cfg_mem[0] = {TABLE_ADDR_ADDR, 32'd0};
    for (int w = 0; w < 256; w++)
      for (int p = 0; p < 8; p++)
        cfg_mem[1 + 8 * w + p] = {TABLE_DATA_ADDR, control_random()};
    cfg_total = 1 + 256 * 8;
  endtask

  task automatic gen_command(input int kind, input int log2w, input int log2h, input bit open, input bit close,
                             input int qp, input int set, input int candidate, input int tag);
    gen_commands.push_back({8'd0, 4'(tag), 6'(qp), 2'(set), 1'(candidate), close, open, 3'(log2h), 3'(log2w),
                            3'(kind)});
  endtask

  // append one command, its beats, and the kind and last flags of the outputs it causes
  task automatic gen_trial(input logic [31:0] command);
    int kind;
    int width;
    int height;
    int tag;
    bit open;
    bit close;
    kind = command[2:0];
    width = 1 << command[5:3];
    height = 1 << command[8:6];
    open = command[9];
    close = command[10];
    tag = command[23:20];
    cmd_mem[cmd_total] = command;
    cmd_total = cmd_total + 1;

    // open the unit
    if (open) begin
      for (int b = 0; b < width * height / 8; b++) begin
        res_mem[res_total] = random_residual();
        res_gate[res_total] = 0;
        res_total = res_total + 1;
      end
      gen_width = width;
      gen_height = height;
      gen_has_winner = 1'b0;
    end

    // send sub-partitions or the unit prediction
    if (kind == 2 || kind == 3) begin
      int subs;
      int beats;
      int gate;
      subs = sub_count(width, height);
      beats = width * height / subs / 8;
      for (int s = 0; s < subs; s++) begin
        gate = s > 0 ? rec_total : 0;
        for (int b = 0; b < beats; b++) begin
          res_mem[res_total] = random_residual();
          res_gate[res_total] = gate;
          res_total = res_total + 1;
          prd_mem[prd_total] = random_prediction();
          prd_gate[prd_total] = gate;
          prd_total = prd_total + 1;
        end
        for (int b = 0; b < beats; b++) begin
          rec_mem[rec_total] = {2'd1, 4'(tag), b == beats - 1, 80'd0};
          rec_total = rec_total + 1;
        end
      end
    end else begin
      for (int b = 0; b < width * height / 8; b++) begin
        prd_mem[prd_total] = random_prediction();
        prd_gate[prd_total] = 0;
        prd_total = prd_total + 1;
      end
    end
    if (!gen_has_winner) begin
      gen_winner_tag = tag;
      gen_winner_split = (kind == 2 || kind == 3) ? kind : 0;
      gen_has_winner = 1'b1;
    end

    // Close the unit. The first trial stands in for the winner, since the beats are compared by kind and last.
    if (close) begin
      for (int b = 0; b < gen_width * gen_height / 8; b++) begin
        rec_mem[rec_total] = {2'd0, 4'(gen_winner_tag), b == gen_width * gen_height / 8 - 1, 80'd0};
        rec_total = rec_total + 1;
      end
      for (int b = 0; b < gen_width * gen_height / 4; b++) begin
        lvl_mem[lvl_total] = {1'b0, b == gen_width * gen_height / 4 - 1, 4'(gen_winner_tag),
                              10'(level_position(b, gen_width, gen_height, gen_winner_split)), 64'd0};
        lvl_total = lvl_total + 1;
      end
    end
  endtask

  task automatic gen_build();
    foreach (gen_commands[i])
      gen_trial(gen_commands[i]);
    analyse_case();
    if (exp_rejects != 0)
      fail($sformatf("%s: the generated commands include %0d rejected trials", case_name, exp_rejects));
  endtask

  // run the generated units and decode their winners
  task automatic gen_pass(input string what, output int problems);
    int rejects;
    int trials;
    relaxed = 1'b1;
    read_counters(rejects, trials);
    begin_pass(1'b0, NO_HOLD);
    await_pass();
    close_pass(what, rejects, trials, counters_known);
    relaxed = 1'b0;
    decode_pass(what, 1'b1, problems);
    if (decode_unmatched > 0 || decode_winners != unit_count)
      fail($sformatf("%s: %0d of %0d winners could not be decoded", what, unit_count - decode_winners, unit_count));
  endtask

  // ---------------------------------------------------------------------------
  // decode run

  task automatic run_decode();
    int tag;
    int problems;
    int total;
    int sizes [6][2];
    int isp_shapes [10][3];
    int mts_sizes [7][2];
    int lfnst_sizes [5][2];
    sizes = '{'{2, 2}, '{3, 3}, '{4, 4}, '{5, 5}, '{2, 3}, '{4, 5}};
    isp_shapes = '{'{4, 4, 2}, '{4, 4, 3}, '{5, 5, 2}, '{5, 5, 3}, '{3, 4, 2}, '{4, 3, 3}, '{2, 3, 2}, '{3, 2, 3},
                   '{5, 4, 2}, '{4, 5, 3}};
    mts_sizes = '{'{2, 2}, '{3, 3}, '{4, 4}, '{5, 5}, '{2, 4}, '{4, 5}, '{5, 3}};
    lfnst_sizes = '{'{2, 2}, '{3, 3}, '{3, 4}, '{4, 4}, '{2, 4}};
    total = 0;
    tag = 0;

    gen_begin("decode");
    gen_table_cfg();
    read_cfg();
    start_run();
    set_policy(FULL_RATE);
    apply_cfg(CFG_ALL);
    check_after_cfg();

    for (int group = 0; group < 5; group++) begin
      string what;
      gen_clear();
      case (group)
        0: begin
          what = "decode: DCT-2";
          for (int q = 0; q < 4; q++)
            foreach (sizes[i]) begin
              gen_command(0, sizes[i][0], sizes[i][1], 1'b1, 1'b1, 22 + 5 * q, 0, 0, tag % 16);
              tag = tag + 1;
            end
        end
        1: begin
          what = "decode: ISP";
          for (int q = 0; q < 2; q++)
            foreach (isp_shapes[i]) begin
              gen_command(isp_shapes[i][2], isp_shapes[i][0], isp_shapes[i][1], 1'b1, 1'b1, 22 + 10 * q, 0, 0,
                          tag % 16);
              tag = tag + 1;
            end
        end
        2: begin
          what = "decode: implicit MTS";
          for (int q = 0; q < 2; q++)
            foreach (mts_sizes[i]) begin
              gen_command(1, mts_sizes[i][0], mts_sizes[i][1], 1'b1, 1'b1, 27 + 10 * q, 0, 0, tag % 16);
              tag = tag + 1;
            end
        end
        3: begin
          what = "decode: LFNST";
          for (int q = 0; q < 2; q++)
            foreach (lfnst_sizes[i]) begin
              gen_command(4, lfnst_sizes[i][0], lfnst_sizes[i][1], 1'b1, 1'b1, 22 + 10 * q, pick(0, 3), pick(0, 1),
                          tag % 16);
              tag = tag + 1;
            end
        end
        default: begin
          // Run LFNST 4x4 and 8x8 at low qp, so that most of the 16 outputs would get a level if they were kept.
          what = "decode: dense LFNST";
          for (int u = 0; u < 24; u++) begin
            gen_command(4, 2 + u % 2, 2 + u % 2, 1'b1, 1'b1, pick(0, 20), pick(0, 3), pick(0, 1), tag % 16);
            tag = tag + 1;
          end
        end
      endcase
      gen_finish();
      gen_pass(what, problems);
      total = total + problems;
    end
    if (lfnst_small_winners < 24)
      fail($sformatf("decode: only %0d LFNST winners of 4x4 or 8x8 were checked, 24 are needed", lfnst_small_winners));

    if (total > 0)
      fail($sformatf("decode: %0d problems, listed above", total));
  endtask

  // ---------------------------------------------------------------------------
  // table word under rst_n

  // Send the eighth TABLE_DATA part with AW and W together, and assert rst_n for 4 cycles so that edge H + delay
  // is the first to sample it low, where H is the edge of the handshake.
  task automatic eighth_part_with_reset(input logic [31:0] data, input int delay, output logic [1:0] resp,
                                        output bit answered, output int handshake_edge, output int response_edge);
    bit aw_left;
    bit w_left;
    int spent;
    to_drive_point();
    s_axi_awaddr = TABLE_DATA_ADDR;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b0;
    aw_left = 1'b1;
    w_left = 1'b1;
    spent = 0;
    answered = 1'b0;
    resp = OKAY;
    response_edge = -1;
    handshake_edge = -1;

    // wait for both handshakes
    forever begin
      settle();
      if (s_axi_awvalid && s_axi_awready)
        aw_left = 1'b0;
      if (s_axi_wvalid && s_axi_wready)
        w_left = 1'b0;
      if (!aw_left && !w_left)
        break;
      to_drive_point();
      s_axi_awvalid = aw_left;
      s_axi_wvalid = w_left;
      spent = spent + 1;
      if (spent > AXI_TIMEOUT)
        fail("table_reset: the eighth part was not taken");
    end
    handshake_edge = cycle + 1;

    fork
      begin
        @(negedge clk);
        repeat (delay - 1) @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        spent = 0;
        while (!answered && spent <= AXI_TIMEOUT) begin
          to_drive_point();
          settle();
          if (s_axi_bvalid && s_axi_bready) begin
            answered = 1'b1;
            resp = s_axi_bresp;
            response_edge = cycle + 1;
          end
          spent = spent + 1;
        end
        to_drive_point();
        s_axi_bready = 1'b0;
      end
    join
  endtask

  localparam int RESET_WORD = 73;

  task automatic run_table_reset();
    logic [255:0] old_word;
    logic [255:0] new_word;
    logic [1:0] resp;
    bit answered;
    int handshake_edge;
    int response_edge;
    int problems;
    int total;
    logic [31:0] address;
    string outcome [7];

    gen_begin("table_reset");
    gen_table_cfg();

    // Make the new word the negation of the old one, with every byte at least 64 from zero.
    for (int b = 0; b < 32; b++) begin
      old_word[8 * b +: 8] = 8'(pick(64, 127));
      new_word[8 * b +: 8] = -old_word[8 * b +: 8];
    end
    for (int p = 0; p < 8; p++)
      cfg_mem[1 + 8 * RESET_WORD + p] = {TABLE_DATA_ADDR, old_word[32 * p +: 32]};
    read_cfg();
    start_run();
    set_policy(FULL_RATE);
    apply_cfg(CFG_ALL);
    check_after_cfg();
    total = 0;

    for (int delay = 1; delay <= 6; delay++) begin
      $display("[%0d] table_reset: rst_n first sampled low %0d cycles after the eighth part", cycle, delay);

      // put the old word back and stage seven parts of the new one
      write_table_word(RESET_WORD, old_word, 1'b0);
      table_image[RESET_WORD] = old_word;
      reg_write(TABLE_ADDR_ADDR, RESET_WORD);
      for (int p = 0; p < 7; p++)
        reg_write(TABLE_DATA_ADDR, new_word[32 * p +: 32]);

      // send the eighth part into the reset
      eighth_part_with_reset(new_word[255:224], delay, resp, answered, handshake_edge, response_edge);
      if (!answered)
        fail($sformatf("table_reset: H+%0d: the eighth part got no response", delay));
      repeat (16) @(negedge clk);
      reg_read(TABLE_ADDR_ADDR, address);
      outcome[delay] = $sformatf("%s at H+%0d, TABLE_ADDR %0d", response_name(resp), response_edge - handshake_edge,
                                 address[7:0]);
      $display("[%0d] table_reset: H+%0d: %s", cycle, delay, outcome[delay]);
      if (resp == OKAY)
        table_image[RESET_WORD] = new_word;

      // set table_ready and run one LFNST trial of set 1, candidate 0
      write_table_word(255, table_image[255], 1'b0);
      expect_status_bit(TABLE_READY, 1'b1, "table_reset: table_ready after rewriting word 255");
      gen_clear();
      gen_command(4, 3, 3, 1'b1, 1'b1, 12, 1, 0, delay);
      gen_finish();
      gen_pass($sformatf("table_reset: H+%0d", delay), problems);
      if (problems > 0)
        outcome[delay] = {outcome[delay], ", trial does not match the table that the response implies"};
      else
        outcome[delay] = {outcome[delay], ", trial matches"};
      total = total + problems;
    end

    for (int delay = 1; delay <= 6; delay++)
      $display("[%0d] table_reset: H+%0d: %s", cycle, delay, outcome[delay]);
    if (total > 0)
      fail($sformatf("table_reset: %0d trials disagree with the write response of word %0d", total, RESET_WORD));
  endtask

  // ---------------------------------------------------------------------------
  // busy with a unit open

  task automatic run_busy();
    logic [31:0] status;
    int rejects;
    int trials;
    int problems;

    gen_begin("busy");
    start_run();
    set_policy(FULL_RATE);
    gen_command(0, 3, 3, 1'b1, 1'b0, 30, 0, 0, 1);
    gen_command(0, 3, 3, 1'b0, 1'b1, 30, 0, 0, 2);
    gen_finish();

    // send the opening trial alone
    relaxed = 1'b1;
    read_counters(rejects, trials);
    begin_pass(1'b0, 8);
    cmd_hold = 1;
    do
      @(negedge clk);
    while (!(engine_pass == pass_id && cmd_sent >= 1 && res_sent >= 8 && prd_sent >= 8));
    $display("[%0d] busy: unit open, its first trial taken, idle for 6000 cycles", cycle);
    repeat (6000) @(negedge clk);
    reg_read(STATUS_ADDR, status);
    $display("[%0d] busy: STATUS reads 0x%08h with the unit open", cycle, status);
    if (!status[BUSY])
      fail("busy: STATUS.busy reads 0 while a unit is open");

    // close the unit and drain
    @(negedge clk);
    cmd_hold = NO_HOLD;
    prd_hold = NO_HOLD;
    await_pass();
    close_pass("busy: unit closed", rejects, trials, counters_known);
    relaxed = 1'b0;
    decode_pass("busy", 1'b1, problems);
    if (problems > 0)
      fail($sformatf("busy: %0d problems in the decode, listed above", problems));
  endtask

  // ---------------------------------------------------------------------------
  // small units at full rate

  task automatic run_small_units();
    int problems;
    int total;
    gen_begin("small_units");
    start_run();
    set_policy(FULL_RATE);
    total = 0;
    for (int variant = 0; variant < 4; variant++) begin
      int side;
      bit two;
      string shape;
      real interval;
      side = variant < 2 ? 2 : 3;
      two = variant % 2;
      shape = $sformatf("%0dx%0d %s", 1 << side, 1 << side, two ? "two" : "one");
      gen_clear();
      for (int u = 0; u < 24; u++)
        if (two) begin
          gen_command(0, side, side, 1'b1, 1'b0, 32, 0, 0, (2 * u) % 16);
          gen_command(1, side, side, 1'b0, 1'b1, 32, 0, 0, (2 * u + 1) % 16);
        end else begin
          gen_command(0, side, side, 1'b1, 1'b1, 32, 0, 0, u % 16);
        end
      gen_finish();
      gen_pass({"small_units: ", shape}, problems);
      total = total + problems;
      interval = real'(rec_cycle[unit_final[20]] - rec_cycle[unit_final[4]]) / 16.0;
      $display("MEASURE unit_cycles %s %0.2f", shape, interval);
    end
    if (total > 0)
      fail($sformatf("small_units: %0d problems in the decode, listed above", total));
  endtask

  // ---------------------------------------------------------------------------
  // zero-time work

  // Run the generator and the decoder in a process of their own. Verilator inlines a task at every call
  // site, and these are large, so each keeps a single call site here.
  int    service_request = 0;
  string service_what = "";
  bit    service_every = 1'b0;
  int    service_problems = 0;

  initial begin : service
    forever begin
      wait (service_request != 0);
      if (service_request == 1)
        gen_build();
      else
        decode_work(service_what, service_every, service_problems);
      service_request = 0;
    end
  end

  task automatic gen_finish();
    service_request = 1;
    wait (service_request == 0);
  endtask

  task automatic decode_pass(input string what, input bit every_key, output int problems);
    service_what = what;
    service_every = every_key;
    service_request = 2;
    wait (service_request == 0);
    problems = service_problems;
  endtask

  // ---------------------------------------------------------------------------
  // control

  task automatic run_named(input string name, input string folder);
    $display("[%0d] run %s", cycle, name);
    if (name == "axi")
      run_axi();
    else if (name == "resets")
      run_resets();
    else if (name == "decode")
      run_decode();
    else if (name == "table_reset")
      run_table_reset();
    else if (name == "busy")
      run_busy();
    else if (name == "small_units")
      run_small_units();
    else
      run_case(name, folder);
  endtask

  initial begin : control
    string list;
    string name;
    string folder;
    if ($value$plusargs("seed=%d", seed) == 0)
      seed = 1;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("cases=%s", case_root) == 0)
      case_root = "tests/cases";
    if ($value$plusargs("case=%s", case_name) == 0)
      case_name = "";
    if ($value$plusargs("max_cycles=%d", run_budget) == 0)
      run_budget = 1_000_000;
    folder = case_name;
    engine_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) | 32'h1;
    control_state = 32'h85EB_CA6B ^ (seed * 32'h0001_0003) | 32'h2;
    $display("intra_trial_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    list = {test_name, ","};
    name = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list.getc(i) == ",") begin
        if (name.len() > 0)
          run_named(name, folder);
        name = "";
      end else begin
        name = {name, string'(list.getc(i))};
      end
    end

    if (!failed) begin
      $display("[%0d] %s: every check passed", cycle, test_name);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
