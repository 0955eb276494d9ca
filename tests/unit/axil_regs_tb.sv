// Register file unit testbench
`timescale 1ns/1ps
module axil_regs_tb;

  // Edges of clk are numbered from 0. aclk rises with the even ones. The
  // testbench drives inputs 0.1 ns after an edge and samples outputs 0.25 ns
  // before one.

  logic         clk = 1'b0;
  logic         aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         aresetn = 1'b0;
  logic         scan_en = 1'b0;

  logic         awvalid = 1'b0;
  logic         awready;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bvalid;
  logic         bready = 1'b1;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [11:0]  araddr = '0;
  logic         rvalid;
  logic         rready = 1'b1;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  logic [15:0]  lambda_t;
  logic [15:0]  lambda_j;
  logic [95:0]  rate_sig;
  logic [47:0]  rate_gt1;
  logic         busy = 1'b0;
  logic         lfnst_in_flight = 1'b0;
  logic [15:0]  reject_count = '0;
  logic [15:0]  trial_count = '0;
  logic [5:0]   credits = '0;
  logic         credit_error = 1'b0;
  logic         credit_error_clear;
  logic         table_ready;
  logic         tbl_req;
  logic [7:0]   tbl_addr;
  logic [255:0] tbl_wdata;
  logic         tbl_gnt;
  logic         table_busy = 1'b0;

  assign tbl_gnt = tbl_req && !table_busy;

  axil_regs dut (
    .aclk              (aclk),
    .aresetn           (aresetn),
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .s_axi_awvalid     (awvalid),
    .s_axi_awready     (awready),
    .s_axi_awaddr      (awaddr),
    .s_axi_awprot      (3'd0),
    .s_axi_wvalid      (wvalid),
    .s_axi_wready      (wready),
    .s_axi_wdata       (wdata),
    .s_axi_wstrb       (wstrb),
    .s_axi_bvalid      (bvalid),
    .s_axi_bready      (bready),
    .s_axi_bresp       (bresp),
    .s_axi_arvalid     (arvalid),
    .s_axi_arready     (arready),
    .s_axi_araddr      (araddr),
    .s_axi_arprot      (3'd0),
    .s_axi_rvalid      (rvalid),
    .s_axi_rready      (rready),
    .s_axi_rdata       (rdata),
    .s_axi_rresp       (rresp),
    .lambda_t          (lambda_t),
    .lambda_j          (lambda_j),
    .rate_sig          (rate_sig),
    .rate_gt1          (rate_gt1),
    .busy              (busy),
    .lfnst_in_flight   (lfnst_in_flight),
    .reject_count      (reject_count),
    .trial_count       (trial_count),
    .credits           (credits),
    .credit_error      (credit_error),
    .credit_error_clear(credit_error_clear),
    .table_ready       (table_ready),
    .tbl_req           (tbl_req),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_gnt           (tbl_gnt)
  );

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] NONE   = 2'b11;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %0t: %s", $time, message);
      end
    end
  endtask

  function automatic string resp_name(logic [1:0] resp);
    return resp == OKAY ? "OKAY" : resp == SLVERR ? "SLVERR" : "no response";
  endfunction

  //--------------------------------------------------------------------------
  // Clocks and edge count

  initial begin
    forever begin
      #0.5;
      clk  = 1'b1;
      aclk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
      clk  = 1'b1;
      aclk = 1'b0;
      #0.5;
      clk = 1'b0;
    end
  end

  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // continue 0.1 ns after edge n
  task automatic after_edge(input int n);
    while (edge_count < n + 1) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // continue 0.1 ns after the next aclk edge
  task automatic next_aclk();
    after_edge(edge_count + (edge_count % 2));
  endtask

  //--------------------------------------------------------------------------
  // Table memory, pulses and responses

  logic [255:0] table_memory [256];
  int           table_writes = 0;
  int           last_write_edge = -1;
  logic [7:0]   last_write_addr;
  int           clear_pulses = 0;
  bit           model_ready = 1'b0;

  always @(posedge clk) begin
    if (tbl_req && tbl_gnt) begin
      table_memory[tbl_addr] <= tbl_wdata;
      table_writes    <= table_writes + 1;
      last_write_edge <= edge_count;
      last_write_addr <= tbl_addr;
    end
    if (credit_error_clear) begin
      clear_pulses <= clear_pulses + 1;
    end
    if (!rst_n) begin
      model_ready <= 1'b0;
    end else if (tbl_req && tbl_gnt) begin
      model_ready <= tbl_addr == 8'hFF;
    end else if (tbl_req) begin
      model_ready <= 1'b0;
    end
  end

  // rst_n as sampled by the last clk edge
  bit core_in_reset = 1'b1;

  always @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  always @(negedge clk) begin
    if (edge_count > 8) begin
      // a word on its way to the table has already cleared table_ready
      check(table_ready == (model_ready && !tbl_req), "table_ready follows the written words and rst_n");
    end
    if (core_in_reset) begin
      check(!tbl_req && !credit_error_clear, "clk outputs low during rst_n");
    end
  end

  //--------------------------------------------------------------------------
  // AXI master, abandoning every transfer when aresetn is asserted

  bit   abandoned;
  int   write_handshake_edge;
  int   read_handshake_edge;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int aw_delay, input int w_delay, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int cycle;
    resp    = NONE;
    aw_done = 1'b0;
    w_done  = 1'b0;
    cycle   = 0;
    awaddr  = addr;
    wdata   = data;
    wstrb   = strb;
    forever begin
      awvalid = !aw_done && cycle >= aw_delay;
      wvalid  = !w_done && cycle >= w_delay;
      #1.65;
      if (!aresetn) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        #0.35;
        abandoned = 1'b1;
        return;
      end
      if (awvalid && awready) begin
        aw_done = 1'b1;
        write_handshake_edge = edge_count;
      end
      if (wvalid && wready) begin
        w_done = 1'b1;
        write_handshake_edge = edge_count;
      end
      if (bvalid && bready) begin
        resp = bresp;
        #0.35;
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
      #0.35;
      cycle++;
      if (cycle > 200) begin
        check(1'b0, $sformatf("write to %03x timed out", addr));
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done;
    int cycle;
    resp    = NONE;
    data    = '0;
    ar_done = 1'b0;
    cycle   = 0;
    araddr  = addr;
    forever begin
      arvalid = !ar_done;
      #1.65;
      if (!aresetn) begin
        arvalid = 1'b0;
        #0.35;
        return;
      end
      if (arvalid && arready) begin
        ar_done = 1'b1;
        read_handshake_edge = edge_count;
      end
      if (rvalid && rready) begin
        data = rdata;
        resp = rresp;
        #0.35;
        arvalid = 1'b0;
        return;
      end
      #0.35;
      cycle++;
      if (cycle > 200) begin
        check(1'b0, $sformatf("read of %03x timed out", addr));
        arvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [1:0] resp;
    axi_write(addr, data, strb, 0, 0, resp);
    check(resp == OKAY, $sformatf("write %03x answers OKAY, got %0d", addr, resp));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    check(resp == OKAY && data == expected,
          $sformatf("read %03x gives %08x (resp %0d), expected %08x", addr, data, resp, expected));
  endtask

  //--------------------------------------------------------------------------
  // Register model

  logic [15:0] model_lambda_t;
  logic [15:0] model_lambda_j;
  logic [15:0] model_rate_sig [6];
  logic [15:0] model_rate_gt1 [3];
  logic [7:0]  model_table_addr;

  task automatic model_reset();
    model_lambda_t   = 16'h0100;
    model_lambda_j   = 16'h0100;
    for (int c = 0; c < 6; c++) model_rate_sig[c] = 16'h2808;
    for (int c = 0; c < 3; c++) model_rate_gt1[c] = 16'h1C0C;
    model_table_addr = 8'd0;
  endtask

  function automatic logic [15:0] merge(logic [15:0] old, logic [31:0] data, logic [3:0] strb);
    return {strb[1] ? data[15:8] : old[15:8], strb[0] ? data[7:0] : old[7:0]};
  endfunction

  task automatic check_outputs();
    check(lambda_t == model_lambda_t, "lambda_t output");
    check(lambda_j == model_lambda_j, "lambda_j output");
    for (int c = 0; c < 6; c++) begin
      check(rate_sig[16*c +: 16] == model_rate_sig[c], $sformatf("rate_sig[%0d] output", c));
    end
    for (int c = 0; c < 3; c++) begin
      check(rate_gt1[16*c +: 16] == model_rate_gt1[c], $sformatf("rate_gt1[%0d] output", c));
    end
    check(tbl_addr == model_table_addr, "tbl_addr output");
  endtask

  task automatic read_all();
    read_expect(12'h000, 32'h4954_5231);
    read_expect(12'h00C, {16'd0, model_lambda_t});
    read_expect(12'h010, {16'd0, model_lambda_j});
    for (int c = 0; c < 6; c++) read_expect(12'h040 + 12'(4 * c), {16'd0, model_rate_sig[c]});
    for (int c = 0; c < 3; c++) read_expect(12'h060 + 12'(4 * c), {16'd0, model_rate_gt1[c]});
    read_expect(12'h080, {24'd0, model_table_addr});
    read_expect(12'h084, 32'd0);
    check_outputs();
  endtask

  // load one table word, expecting every write to answer OKAY
  task automatic load_word(input logic [7:0] addr, input logic [255:0] word);
    int writes;
    writes = table_writes;
    write_ok(12'h080, {24'd0, addr}, 4'hF);
    for (int p = 0; p < 8; p++) begin
      write_ok(12'h084, word[32*p +: 32], 4'(p));
    end
    check(table_writes == writes + 1, "one table write per word");
    check(last_write_addr == addr && table_memory[addr] == word,
          $sformatf("table word %0d written", addr));
    model_table_addr = addr + 8'd1;
  endtask

  //--------------------------------------------------------------------------
  // Resets of minimum length, by first edge sampled low

  task automatic pulse_rst_n(input int first);
    after_edge(first - 1);
    rst_n = 1'b0;
    after_edge(first + 3);
    rst_n = 1'b1;
  endtask

  // first must be an aclk edge
  task automatic pulse_aresetn(input int first);
    after_edge(first - 2);
    aresetn = 1'b0;
    after_edge(first + 2);
    aresetn = 1'b1;
  endtask

  // both drop and rise together after aclk edges
  task automatic pulse_both(input int first);
    after_edge(first - 2);
    aresetn = 1'b0;
    rst_n   = 1'b0;
    after_edge(first + 2);
    aresetn = 1'b1;
    rst_n   = 1'b1;
  endtask

  // read STATUS in the first aclk cycle after a reset ends, whose last low
  // edge was last
  logic [31:0] after_reset_status;
  int          after_reset_handshake;
  int          after_reset_first;

  task automatic read_after_reset(input int last);
    logic [1:0] resp;
    after_edge(last + 1 + ((last + 1) % 2));
    after_reset_first = edge_count - 1;
    axi_read(12'h004, after_reset_status, resp);
    after_reset_handshake = read_handshake_edge;
    check(resp == OKAY, "first read after reset answers OKAY");
    check(read_handshake_edge == after_reset_first + 2,
          $sformatf("first read after reset taken at edge %0d, expected %0d",
                    read_handshake_edge, after_reset_first + 2));
    check(after_reset_status[3] == 1'b0, "core_reset clear after reset");
  endtask

  //--------------------------------------------------------------------------
  // One table word with a reset starting at any edge of its transfer
  //
  // Each write of the word takes six edges: handshake H, execution E = H + 2
  // and response at E + 2. The eighth part is sent to clk at E and taken by
  // the clk side at E + 1. Seen there, rst_n drops it with SLVERR at E + 2
  // and aresetn without a response. Otherwise the word is written at E + 2
  // and answered OKAY at E + 4, whatever rst_n does from E + 2 on. A write
  // seen by aresetn is dropped without a response.

  typedef enum int { RESET_CORE, RESET_REGS, RESET_BOTH } reset_kind_e;

  function automatic bit in_window(int n, int first, int length);
    return n >= first && n < first + length;
  endfunction

  function automatic bit core_low(reset_kind_e kind, int first, int n);
    return kind == RESET_CORE ? in_window(n, first, 4)
         : kind == RESET_BOTH ? in_window(n, first - 1, 4) : 1'b0;
  endfunction

  function automatic bit regs_low(reset_kind_e kind, int first, int n);
    return kind == RESET_CORE ? 1'b0 : in_window(n, first - 1, 4);
  endfunction

  function automatic bit aclk_reset(reset_kind_e kind, int first, int n);
    return n % 2 == 0 && regs_low(kind, first, n);
  endfunction

  logic [1:0] word_responses [9];

  task automatic word_writes(input logic [7:0] addr, input logic [31:0] parts [8]);
    for (int k = 0; k < 9; k++) begin
      word_responses[k] = NONE;
    end
    for (int k = 0; k < 9; k++) begin
      if (k == 0) begin
        axi_write(12'h080, {24'd0, addr}, 4'hF, 0, 0, word_responses[k]);
      end else begin
        axi_write(12'h084, parts[k - 1], 4'hF, 0, 0, word_responses[k]);
      end
      if (abandoned) begin
        return;
      end
    end
  endtask

  task automatic write_after_reset(input int last);
    logic [1:0] resp;
    int         first_cycle;
    after_edge(last + 1 + ((last + 1) % 2));
    first_cycle = edge_count - 1;
    axi_write(12'h010, 32'h0000_0345, 4'hF, 0, 0, resp);
    check(resp == OKAY && write_handshake_edge == first_cycle + 2,
          "write in the first aclk cycle after aresetn taken and answered");
  endtask

  task automatic table_word_with_reset(input reset_kind_e kind, input int offset);
    logic [7:0]   addr;
    logic [31:0]  parts [8];
    logic [31:0]  staged [8];
    logic [255:0] word;
    logic [1:0]   expected [9];
    logic [7:0]   model_addr;
    logic [7:0]   written_addr;
    int           part;
    int           writes;
    int           pulses;
    int           start;
    int           first;
    int           last;
    bit           stop;
    bit           written;
    bit           regs_hit;
    bit           eighth;

    addr = offset % 5 == 0 ? 8'hFF : 8'($urandom_range(0, 254));
    for (int p = 0; p < 8; p++) begin
      parts[p] = $urandom;
    end
    writes    = table_writes;
    pulses    = clear_pulses;
    abandoned = 1'b0;
    next_aclk();
    start = edge_count - 1;
    first = start + offset;
    if (kind != RESET_CORE) begin
      first = first + (first % 2);
    end
    last = kind == RESET_CORE ? first + 3 : first + 2;

    fork
      begin
        if (kind == RESET_CORE) pulse_rst_n(first);
        else if (kind == RESET_REGS) pulse_aresetn(first);
        else pulse_both(first);
      end
      word_writes(addr, parts);
      read_after_reset(last);
      begin
        if (kind != RESET_CORE) write_after_reset(last);
      end
    join

    // expected responses and table write
    stop       = 1'b0;
    written    = 1'b0;
    part       = 0;
    model_addr = model_table_addr;
    for (int k = 0; k < 9; k++) begin
      int h;
      int e;
      int b;
      h = start + 2 + 6 * k;
      e = h + 2;
      b = e + 2;
      expected[k] = NONE;
      if (stop || aclk_reset(kind, first, h) || aclk_reset(kind, first, e)) begin
        stop = 1'b1;
        continue;
      end
      if (core_low(kind, first, e)) begin
        expected[k] = SLVERR;
      end else if (k == 0) begin
        model_addr  = addr;
        part        = 0;
        expected[k] = OKAY;
      end else if (part < 7) begin
        staged[part] = parts[k - 1];
        part++;
        expected[k] = OKAY;
      end else begin
        staged[7] = parts[k - 1];
        if (!core_low(kind, first, e + 1) && !regs_low(kind, first, e + 1)) begin
          written      = 1'b1;
          written_addr = model_addr;
          for (int p = 0; p < 8; p++) word[32*p +: 32] = staged[p];
        end
        if (aclk_reset(kind, first, e + 2) || (written && aclk_reset(kind, first, e + 4))) begin
          stop = 1'b1;
          continue;
        end else if (!written) begin
          expected[k] = SLVERR;
          b = e + 4;
        end else begin
          expected[k] = OKAY;
          model_addr  = model_addr + 8'd1;
          part        = 0;
          b = e + 6;
        end
      end
      if (aclk_reset(kind, first, b)) begin
        expected[k] = NONE;
        stop = 1'b1;
      end
    end

    for (int k = 0; k < 9; k++) begin
      check(word_responses[k] == expected[k],
            $sformatf("reset %0d at offset %0d: write %0d answered %0d, expected %0d",
                      kind, offset, k, word_responses[k], expected[k]));
    end
    check(table_writes == writes + int'(written),
          $sformatf("reset %0d at offset %0d: %0d table writes, expected %0d",
                    kind, offset, table_writes - writes, int'(written)));

    // check the eighth response against the table port, when the eighth part
    // follows seven accepted writes
    eighth = word_responses[8] != NONE;
    for (int k = 0; k < 8; k++) begin
      eighth = eighth && word_responses[k] == OKAY;
    end
    if (eighth) begin
      check((word_responses[8] == OKAY) == (table_writes == writes + 1),
            $sformatf("reset %0d at offset %0d: eighth part answered %0s with %0d table writes",
                      kind, offset, resp_name(word_responses[8]), table_writes - writes));
    end
    if (written) begin
      check(last_write_addr == written_addr && table_memory[written_addr] == word,
            $sformatf("reset %0d at offset %0d: word written at %0d", kind, offset, written_addr));
    end
    check(clear_pulses == pulses, "no credit_error_clear pulse from a reset");
    if ($test$plusargs("verbose")) begin
      string line;
      line = "";
      for (int k = 0; k < 9; k++) begin
        line = {line, word_responses[k] == OKAY ? " O" : word_responses[k] == SLVERR ? " S" : " -"};
      end
      $display("  reset %0d first low edge %0d (eighth part execution + %0d):%s  written %0d",
               kind, first - start, first - (start + 52), line, int'(written));
    end

    // register state after the reset
    regs_hit = kind != RESET_CORE;
    if (regs_hit) begin
      model_reset();
      model_lambda_j = 16'h0345;
      part = 0;
    end else begin
      model_table_addr = model_addr;
    end
    repeat (6) next_aclk();
    read_all();

    // the next word loads normally, with nothing left over from the reset
    if (part != 0) begin
      write_ok(12'h080, {24'd0, model_table_addr}, 4'hF);
    end
    load_word(8'($urandom_range(0, 254)), {$urandom, $urandom, $urandom, $urandom,
                                           $urandom, $urandom, $urandom, $urandom});
    repeat (8) next_aclk();
    check(clear_pulses == pulses, "no credit_error_clear pulse left over");
  endtask

  //--------------------------------------------------------------------------
  // Eighth part with rst_n first low at H + offset, H its handshake
  //
  // The response must tell whether the table port took the word. The word is
  // refused at offsets 1 and 2 (rst_n seen at execution) and dropped at 3
  // (rst_n seen by the clk side as the request arrives). From offset 4 the
  // word is written, even though the clk side is reset at the write edge
  // itself at offset 4. With the grant held off, every offset drops it.
  // Offsets count edges of this unit's rst_n. The top level registers the
  // rst_n pin once, so at the pin every offset is one edge smaller.

  task automatic test_eighth_part_with_rst_n();
    for (int held = 0; held < 2; held++) begin
      for (int offset = 1; offset <= 7; offset++) begin
        logic [31:0]  parts [8];
        logic [255:0] word;
        logic [1:0]   resp;
        int           writes;
        int           handshake;
        bit           written;
        bit           expect_written;

        for (int p = 0; p < 8; p++) begin
          parts[p]         = $urandom;
          word[32*p +: 32] = parts[p];
        end
        write_ok(12'h080, 32'h0000_0049, 4'hF);
        for (int p = 0; p < 7; p++) begin
          write_ok(12'h084, parts[p], 4'hF);
        end
        writes     = table_writes;
        table_busy = held != 0;

        // send the eighth part at the next aclk edge
        next_aclk();
        handshake = edge_count + 1;
        fork
          axi_write(12'h084, parts[7], 4'hF, 0, 0, resp);
          pulse_rst_n(handshake + offset);
        join
        repeat (6) next_aclk();
        table_busy = 1'b0;
        check(write_handshake_edge == handshake,
              $sformatf("eighth part taken at edge %0d, expected %0d", write_handshake_edge, handshake));

        written = table_writes == writes + 1 && last_write_addr == 8'h49 && table_memory[8'h49] == word;
        expect_written = held == 0 && offset >= 4;
        $display("  %0s, rst_n first low at H+%0d: %0s, %0d table writes", held != 0 ? "grant held" : "grant free",
                 offset, resp_name(resp), table_writes - writes);
        check(resp == OKAY ? written : resp == SLVERR && table_writes == writes,
              $sformatf("rst_n at H+%0d: eighth part answered %0s with %0d table writes",
                        offset, resp_name(resp), table_writes - writes));
        check(written == expect_written && resp == (expect_written ? OKAY : SLVERR),
              $sformatf("rst_n at H+%0d: %0s with the word %0s, expected %0s", offset, resp_name(resp),
                        written ? "written" : "not written", expect_written ? "OKAY" : "SLVERR"));

        // resend a dropped eighth part alone
        if (!written) begin
          read_expect(12'h080, 32'h0000_0049);
          write_ok(12'h084, parts[7], 4'hF);
          check(table_writes == writes + 1 && table_memory[8'h49] == word,
                $sformatf("rst_n at H+%0d: resent eighth part written", offset));
        end
        model_table_addr = 8'h4A;
        read_expect(12'h080, 32'h0000_004A);
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Tests

  task automatic test_order();
    logic [31:0] data;
    logic [1:0]  resp;
    for (int i = 0; i < 20; i++) begin
      logic [31:0] read_data;
      logic [1:0]  read_resp;
      data = $urandom;
      fork
        axi_write(12'h00C, data, 4'hF, $urandom_range(0, 4), $urandom_range(0, 4), resp);
        axi_read(12'h010, read_data, read_resp);
      join
      model_lambda_t = data[15:0];
      check(resp == OKAY && read_resp == OKAY && read_data == {16'd0, model_lambda_j}, "concurrent read and write");
      bready = 1'($urandom);
      rready = 1'($urandom);
      fork
        begin
          repeat (3) next_aclk();
          bready = 1'b1;
          rready = 1'b1;
        end
        read_expect(12'h00C, {16'd0, model_lambda_t});
      join
    end
    check_outputs();
  endtask

  task automatic test_grant();
    fork
      begin
        table_busy = 1'b1;
        repeat (12) next_aclk();
        table_busy = 1'b0;
      end
      load_word(8'h42, {8{32'hCAFE_F00D}});
    join
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    int          writes;
    fork
      begin
        rst_n = 1'b0;
        repeat (80) next_aclk();
        rst_n = 1'b1;
      end
      begin
        next_aclk();
        next_aclk();
        read_expect(12'h004, {28'd0, 1'b1, 3'b000});
        busy         = 1'b1;
        reject_count = 16'h1234;
        read_expect(12'h004, 32'h0000_0008);
        read_expect(12'h014, 32'd0);
        read_expect(12'h000, 32'h4954_5231);
        writes = table_writes;
        axi_write(12'h080, 32'h0000_0011, 4'hF, 0, 0, resp);
        check(resp == SLVERR, "TABLE_ADDR write during rst_n answers SLVERR");
        for (int p = 0; p < 9; p++) begin
          axi_write(12'h084, 32'hDEAD_0000 + 32'(p), 4'hF, 0, 0, resp);
          check(resp == SLVERR, "TABLE_DATA write during rst_n answers SLVERR");
        end
        check(table_writes == writes, "no table write during rst_n");
        read_expect(12'h080, 32'h0000_0091);
        data = 32'h0000_5A5A;
        write_ok(12'h00C, data, 4'hF);
        model_lambda_t = data[15:0];
        write_ok(12'h004, 32'h0000_0004, 4'hF);
      end
    join
    busy         = 1'b0;
    reject_count = 16'd0;
    check_outputs();
    load_word(8'h91, {8{32'h5555_AAAA}});
  endtask

  task automatic test_after_core_reset();
    logic [1:0] resp;
    for (int phase = 0; phase < 2; phase++) begin
      int first;
      first = edge_count + 4 + phase;
      fork
        pulse_rst_n(first);
        begin
          after_edge(first + 4 + ((first + 4) % 2));
          axi_write(12'h080, 32'h0000_0022, 4'hF, 0, 0, resp);
          check(resp == OKAY, "TABLE_ADDR write right after rst_n answers OKAY");
        end
      join
      model_table_addr = 8'h22;
      read_expect(12'h080, 32'h0000_0022);
    end
  endtask

  task automatic test_after_regs_reset();
    logic [1:0] resp;
    int         first;
    first = edge_count + 5;
    first = first + (first % 2);
    fork
      pulse_aresetn(first);
      begin
        after_edge(first + 4);
        axi_write(12'h010, 32'h0000_0777, 4'hF, 0, 0, resp);
        check(write_handshake_edge == first + 6, "write taken in the first aclk cycle after aresetn");
        check(resp == OKAY, "write right after aresetn answers OKAY");
      end
    join
    model_reset();
    model_lambda_j = 16'h0777;
    read_all();
  endtask

  task automatic test_dropped_request();
    logic [1:0] resp;
    int         writes;
    int         first;
    writes = table_writes;
    write_ok(12'h080, 32'h0000_00A0, 4'hF);
    for (int p = 0; p < 7; p++) begin
      write_ok(12'h084, 32'(p), 4'hF);
    end
    table_busy = 1'b1;
    first = edge_count + 9;
    first = first + (first % 2);
    fork
      pulse_aresetn(first);
      axi_write(12'h084, 32'h1111_1111, 4'hF, 0, 0, resp);
    join
    repeat (4) next_aclk();
    table_busy = 1'b0;
    repeat (10) next_aclk();
    check(resp == NONE, "no response after aresetn");
    check(table_writes == writes, "held request dropped by aresetn");
    model_reset();
    read_all();
  endtask

  task automatic test_clear_with_reset();
    logic [1:0] resp;
    int         pulses;
    for (int offset = -2; offset <= 6; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int first;
        int exec;
        bit expected;
        pulses = clear_pulses;
        next_aclk();
        exec  = edge_count - 1 + 4;
        first = exec + offset;
        if (kind != 0) first = first + (first % 2);
        fork
          begin
            if (kind == 0) pulse_rst_n(first);
            else if (kind == 1) pulse_aresetn(first);
            else pulse_both(first);
          end
          axi_write(12'h004, 32'h0000_0004, 4'h1, 0, 0, resp);
        join
        repeat (8) next_aclk();
        // the clk side acts at exec + 1 when neither reset is seen there
        if (kind == 0) begin
          expected = !in_window(exec + 1, first, 4);
        end else begin
          expected = !in_window(exec, first, 3) && !in_window(exec + 1, first - 1, 4);
        end
        check(clear_pulses == pulses + int'(expected),
              $sformatf("W1C with reset %0d at offset %0d: %0d pulses, expected %0d",
                        kind, offset, clear_pulses - pulses, int'(expected)));
        if (kind != 0) begin
          model_reset();
        end
      end
    end
    read_all();
  endtask

  logic [11:0] ignored_writes [14] = '{12'h000, 12'h008, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h03C,
                                        12'h058, 12'h05C, 12'h06C, 12'h088, 12'h100, 12'h7FC, 12'hFFC};
  logic [11:0] unmapped_reads [9]  = '{12'h008, 12'h020, 12'h03C, 12'h058, 12'h05C, 12'h06C, 12'h088,
                                        12'h100, 12'hFFC};

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    logic [3:0]  strb;
    int          writes;
    int          pulses;

    $display("axil_regs: reset");
    model_reset();
    after_edge(7);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    next_aclk();

    $display("axil_regs: reset values and ID");
    read_all();
    read_expect(12'h004, 32'd0);
    read_expect(12'h014, 32'd0);
    read_expect(12'h018, 32'd0);
    read_expect(12'h01C, 32'd0);

    $display("axil_regs: read-write registers with random strobes");
    for (int i = 0; i < 200; i++) begin
      int          index;
      logic [11:0] addr;
      index = $urandom_range(0, 10);
      data  = $urandom;
      strb  = 4'($urandom);
      case (index)
        0: begin addr = 12'h00C; model_lambda_t = merge(model_lambda_t, data, strb); end
        1: begin addr = 12'h010; model_lambda_j = merge(model_lambda_j, data, strb); end
        2, 3, 4, 5, 6, 7: begin
          addr = 12'h040 + 12'(4 * (index - 2));
          model_rate_sig[index - 2] = merge(model_rate_sig[index - 2], data, strb);
        end
        default: begin
          addr = 12'h060 + 12'(4 * (index - 8));
          model_rate_gt1[index - 8] = merge(model_rate_gt1[index - 8], data, strb);
        end
      endcase
      axi_write(addr, data, strb, $urandom_range(0, 2), $urandom_range(0, 2), resp);
      check(resp == OKAY, "register write OKAY");
      if (i % 20 == 0) begin
        read_all();
      end
    end
    read_all();

    $display("axil_regs: read-only, unmapped and reserved addresses");
    foreach (ignored_writes[i]) begin
      write_ok(ignored_writes[i], 32'hFFFF_FFFF, 4'hF);
    end
    read_all();
    foreach (unmapped_reads[i]) begin
      read_expect(unmapped_reads[i], 32'd0);
    end

    $display("axil_regs: status inputs");
    for (int i = 0; i < 20; i++) begin
      busy         = 1'($urandom);
      credit_error = 1'($urandom);
      reject_count = 16'($urandom);
      trial_count  = 16'($urandom);
      credits      = 6'($urandom);
      read_expect(12'h004, {28'd0, 1'b0, credit_error, busy, model_ready});
      read_expect(12'h014, {16'd0, reject_count});
      read_expect(12'h018, {16'd0, trial_count});
      read_expect(12'h01C, {26'd0, credits});
    end

    $display("axil_regs: AW and W in either order, read beside write");
    test_order();

    $display("axil_regs: credit_error clear");
    pulses = clear_pulses;
    write_ok(12'h004, 32'h0000_0004, 4'h1);
    repeat (3) next_aclk();
    check(clear_pulses == pulses + 1, "W1C of credit_error gives one pulse");
    write_ok(12'h004, 32'hFFFF_FFFB, 4'hF);
    write_ok(12'h004, 32'h0000_0004, 4'hE);
    repeat (3) next_aclk();
    check(clear_pulses == pulses + 1, "no pulse without bit 2 or its strobe");
    for (int i = 0; i < 5; i++) begin
      write_ok(12'h004, 32'h0000_0004, 4'hF);
    end
    repeat (3) next_aclk();
    check(clear_pulses == pulses + 6, "one pulse per W1C write");

    $display("axil_regs: table load, ready at word 255");
    for (int w = 250; w < 256; w++) begin
      load_word(8'(w), {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      repeat (2) next_aclk();
      check(table_ready == (w == 255), "table_ready after a word");
    end
    read_expect(12'h004, {28'd0, 1'b0, credit_error, busy, 1'b1});
    read_expect(12'h080, 32'd0);
    load_word(8'd7, {8{32'h1234_5678}});
    repeat (2) next_aclk();
    check(!table_ready, "a written word clears table_ready");

    $display("axil_regs: TABLE_ADDR strobe and restart");
    write_ok(12'h080, 32'h0000_0040, 4'hF);
    write_ok(12'h084, 32'hAAAA_AAAA, 4'hF);
    write_ok(12'h084, 32'hBBBB_BBBB, 4'hF);
    write_ok(12'h080, 32'h0000_0033, 4'hE);
    read_expect(12'h080, 32'h0000_0040);
    write_ok(12'h080, 32'h0000_0041, 4'h1);
    model_table_addr = 8'h41;
    read_expect(12'h080, 32'h0000_0041);
    load_word(8'h41, {8{32'h0F0F_F0F0}});

    $display("axil_regs: grant held off by the lanes");
    test_grant();

    $display("axil_regs: eighth part while an LFNST trial is in flight");
    writes = table_writes;
    write_ok(12'h080, 32'h0000_0090, 4'hF);
    for (int p = 0; p < 7; p++) begin
      write_ok(12'h084, 32'(p), 4'hF);
    end
    lfnst_in_flight = 1'b1;
    axi_write(12'h084, 32'h7777_7777, 4'hF, 0, 0, resp);
    check(resp == SLVERR, "eighth part refused while an LFNST trial is in flight");
    check(table_writes == writes, "refused word not written");
    read_expect(12'h080, 32'h0000_0090);
    axi_write(12'h084, 32'h7777_7777, 4'hF, 0, 0, resp);
    check(resp == SLVERR, "eighth part refused again");
    lfnst_in_flight = 1'b0;
    write_ok(12'h084, 32'h7777_7777, 4'hF);
    check(table_writes == writes + 1 && table_memory[8'h90] == {32'h7777_7777, 32'd6, 32'd5, 32'd4,
                                                               32'd3, 32'd2, 32'd1, 32'd0},
          "eighth part accepted once the trial is done");
    model_table_addr = 8'h91;
    read_expect(12'h080, 32'h0000_0091);

    $display("axil_regs: accesses while rst_n is asserted");
    test_core_reset();

    $display("axil_regs: TABLE_ADDR write in the first aclk cycle after rst_n");
    test_after_core_reset();

    $display("axil_regs: register write in the first aclk cycle after aresetn");
    test_after_regs_reset();

    $display("axil_regs: aresetn drops a request held off by the lanes");
    test_dropped_request();

    $display("axil_regs: eighth part with rst_n first low 1 to 7 edges after its handshake");
    test_eighth_part_with_rst_n();

    $display("axil_regs: rst_n alone from every clk edge of a table word");
    for (int offset = 1; offset <= 66; offset++) begin
      table_word_with_reset(RESET_CORE, offset);
    end

    $display("axil_regs: aresetn alone from every aclk edge of a table word");
    for (int offset = 2; offset <= 66; offset += 2) begin
      table_word_with_reset(RESET_REGS, offset);
    end

    $display("axil_regs: both resets from every aclk edge of a table word");
    for (int offset = 2; offset <= 66; offset += 2) begin
      table_word_with_reset(RESET_BOTH, offset);
    end

    $display("axil_regs: W1C of credit_error with resets around it");
    test_clear_with_reset();

    $display("axil_regs: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS axil_regs");
    end else begin
      $display("FAIL axil_regs");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL axil_regs: time-out");
    $finish;
  end

endmodule
