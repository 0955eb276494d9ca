// Register file and table load
module axil_regs (
  input  logic          aclk,
  input  logic          aresetn,
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic [2:0]    s_axi_awprot,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  input  logic [2:0]    s_axi_arprot,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  output logic [15:0]   lambda_t,
  output logic [15:0]   lambda_j,
  output logic [95:0]   rate_sig,
  output logic [47:0]   rate_gt1,
  input  logic          busy,
  input  logic          lfnst_in_flight,
  input  logic [15:0]   reject_count,
  input  logic [15:0]   trial_count,
  input  logic [5:0]    credits,
  input  logic          credit_error,
  output logic          credit_error_clear,
  output logic          table_ready,
  output logic          tbl_req,
  output logic [7:0]    tbl_addr,
  output logic [255:0]  tbl_wdata,
  input  logic          tbl_gnt
);

  localparam logic [31:0] ID_VALUE    = 32'h4954_5231;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // register words, byte offset / 4
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_LAMBDA_T     = 10'h003;
  localparam logic [9:0] WORD_LAMBDA_J     = 10'h004;
  localparam logic [9:0] WORD_REJECT_COUNT = 10'h005;
  localparam logic [9:0] WORD_TRIAL_COUNT  = 10'h006;
  localparam logic [9:0] WORD_CREDITS      = 10'h007;
  localparam logic [9:0] WORD_TABLE_ADDR   = 10'h020;
  localparam logic [9:0] WORD_TABLE_DATA   = 10'h021;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_TABLE,
    WRITE_RESP
  } write_state_e;

  //--------------------------------------------------------------------------
  // aclk: write channel

  write_state_e write_state;
  write_state_e write_state_next;
  logic         aw_held;
  logic         w_held;
  logic [9:0]   aw_word;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic         aw_take;
  logic         w_take;
  logic         aw_held_next;
  logic         w_held_next;
  logic         write_exec;

  logic [15:0]  rate_sig_reg [6];
  logic [15:0]  rate_gt1_reg [3];
  logic [7:0]   table_addr;
  logic [2:0]   table_part;
  logic [31:0]  table_stage [8];
  logic         request_toggle;
  logic         clear_toggle;
  logic         ack_fire;
  logic         ack_toggle;
  logic         ack_error;

  assign aw_take    = s_axi_awvalid && s_axi_awready;
  assign w_take     = s_axi_wvalid && s_axi_wready;
  assign write_exec = write_state == WRITE_IDLE && aw_held && w_held;

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // decode the held write
  logic hit_status;
  logic hit_lambda_t;
  logic hit_lambda_j;
  logic hit_rate_sig;
  logic hit_rate_gt1;
  logic hit_table_addr;
  logic hit_table_data;
  logic table_refused;
  logic stage;
  logic eighth;

  assign hit_status     = aw_word == WORD_STATUS;
  assign hit_lambda_t   = aw_word == WORD_LAMBDA_T;
  assign hit_lambda_j   = aw_word == WORD_LAMBDA_J;
  assign hit_rate_sig   = aw_word[9:3] == 7'h02 && aw_word[2:0] < 3'd6;
  assign hit_rate_gt1   = aw_word[9:2] == 8'h06 && aw_word[1:0] < 2'd3;
  assign hit_table_addr = aw_word == WORD_TABLE_ADDR;
  assign hit_table_data = aw_word == WORD_TABLE_DATA;

  // The table port answers SLVERR while the core is in reset.
  assign table_refused = (hit_table_addr || hit_table_data) && !rst_n;
  assign stage         = write_exec && hit_table_data && rst_n;
  assign eighth        = stage && table_part == 3'd7;

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      WRITE_IDLE: begin
        if (write_exec) begin
          write_state_next = eighth ? WRITE_TABLE : WRITE_RESP;
        end
      end
      WRITE_TABLE: begin
        if (ack_fire) begin
          write_state_next = WRITE_RESP;
        end
      end
      WRITE_RESP: begin
        if (s_axi_bready) begin
          write_state_next = WRITE_IDLE;
        end
      end
      default: begin
        write_state_next = WRITE_IDLE;
      end
    endcase
    aw_held_next = !write_exec && (aw_held || aw_take);
    w_held_next  = !write_exec && (w_held || w_take);
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_state   <= WRITE_IDLE;
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
    end else begin
      write_state   <= write_state_next;
      aw_held       <= aw_held_next;
      w_held        <= w_held_next;
      s_axi_awready <= write_state_next == WRITE_IDLE && !aw_held_next;
      s_axi_wready  <= write_state_next == WRITE_IDLE && !w_held_next;
      s_axi_bvalid  <= write_state_next == WRITE_RESP;
      if (write_exec) begin
        s_axi_bresp <= table_refused ? RESP_SLVERR : RESP_OKAY;
      end else if (write_state == WRITE_TABLE) begin
        s_axi_bresp <= ack_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  //--------------------------------------------------------------------------
  // aclk: configuration registers

  function automatic logic [15:0] merge16(logic [15:0] old, logic [15:0] data, logic [1:0] strb);
    return {strb[1] ? data[15:8] : old[15:8], strb[0] ? data[7:0] : old[7:0]};
  endfunction

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      lambda_t <= 16'h0100;
      lambda_j <= 16'h0100;
      for (int c = 0; c < 6; c++) begin
        rate_sig_reg[c] <= 16'h2808;
      end
      for (int c = 0; c < 3; c++) begin
        rate_gt1_reg[c] <= 16'h1C0C;
      end
    end else if (write_exec) begin
      if (hit_lambda_t) begin
        lambda_t <= merge16(lambda_t, w_data[15:0], w_strb[1:0]);
      end
      if (hit_lambda_j) begin
        lambda_j <= merge16(lambda_j, w_data[15:0], w_strb[1:0]);
      end
      if (hit_rate_sig) begin
        rate_sig_reg[aw_word[2:0]] <= merge16(rate_sig_reg[aw_word[2:0]], w_data[15:0], w_strb[1:0]);
      end
      if (hit_rate_gt1) begin
        rate_gt1_reg[aw_word[1:0]] <= merge16(rate_gt1_reg[aw_word[1:0]], w_data[15:0], w_strb[1:0]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      rate_sig[16*c +: 16] = rate_sig_reg[c];
    end
    for (int c = 0; c < 3; c++) begin
      rate_gt1[16*c +: 16] = rate_gt1_reg[c];
    end
  end

  //--------------------------------------------------------------------------
  // aclk: table word staging and events to clk

  logic table_clk;

  // The part counter stays at 7 after a refused eighth part, so that part
  // alone can be written again.
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      table_addr     <= 8'd0;
      table_part     <= 3'd0;
      request_toggle <= 1'b0;
      clear_toggle   <= 1'b0;
    end else begin
      if (write_exec && hit_table_addr && rst_n && w_strb[0]) begin
        table_addr <= w_data[7:0];
        table_part <= 3'd0;
      end
      if (stage && !eighth) begin
        table_part <= table_part + 3'd1;
      end
      if (write_state == WRITE_TABLE && ack_fire && !ack_error) begin
        table_addr <= table_addr + 8'd1;
        table_part <= 3'd0;
      end
      if (eighth) begin
        request_toggle <= !request_toggle;
      end
      if (write_exec && hit_status && w_strb[0] && w_data[2]) begin
        clear_toggle <= !clear_toggle;
      end
    end
  end

  clock_gate u_table_gate (
    .clk    (aclk),
    .en     (stage),
    .scan_en(scan_en),
    .gclk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (stage) begin
      table_stage[table_part] <= w_data;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      tbl_wdata[32*p +: 32] = table_stage[p];
    end
  end

  assign tbl_addr = table_addr;

  axil_toggle_sync u_ack_sync (
    .clk   (aclk),
    .toggle(ack_toggle),
    .hold  (!aresetn),
    .fire  (ack_fire)
  );

  //--------------------------------------------------------------------------
  // aclk: read channel

  logic        ar_held;
  logic [9:0]  ar_word;
  logic        ar_take;
  logic        ar_held_next;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic [31:0] core_value;

  assign ar_take      = s_axi_arvalid && s_axi_arready;
  assign ar_held_next = ar_take;
  assign rvalid_next  = ar_held || (s_axi_rvalid && !s_axi_rready);

  // clk registers read as their reset values while rst_n is asserted
  always_comb begin
    core_value = 32'd0;
    case (ar_word)
      WORD_STATUS:       core_value = {29'd0, credit_error, busy, table_ready};
      WORD_REJECT_COUNT: core_value = {16'd0, reject_count};
      WORD_TRIAL_COUNT:  core_value = {16'd0, trial_count};
      WORD_CREDITS:      core_value = {26'd0, credits};
      default:           core_value = 32'd0;
    endcase
    if (!rst_n) begin
      core_value = 32'd0;
    end

    read_value = core_value;
    case (ar_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_STATUS:     read_value[3] = !rst_n;
      WORD_LAMBDA_T:   read_value = {16'd0, lambda_t};
      WORD_LAMBDA_J:   read_value = {16'd0, lambda_j};
      WORD_TABLE_ADDR: read_value = {24'd0, table_addr};
      default: begin
        if (ar_word[9:3] == 7'h02 && ar_word[2:0] < 3'd6) begin
          read_value = {16'd0, rate_sig_reg[ar_word[2:0]]};
        end
        if (ar_word[9:2] == 8'h06 && ar_word[1:0] < 2'd3) begin
          read_value = {16'd0, rate_gt1_reg[ar_word[1:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (ar_take) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      ar_held       <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rdata   <= 32'd0;
      s_axi_rresp   <= RESP_OKAY;
    end else begin
      ar_held       <= ar_held_next;
      s_axi_arready <= !ar_held_next && !rvalid_next;
      s_axi_rvalid  <= rvalid_next;
      if (ar_held) begin
        s_axi_rdata <= read_value;
      end
    end
  end

  //--------------------------------------------------------------------------
  // clk: table write and credit error clear

  logic request_fire;
  logic clear_fire;
  logic table_write;
  logic table_answer;

  axil_toggle_sync u_request_sync (
    .clk   (clk),
    .toggle(request_toggle),
    .hold  (!aresetn),
    .fire  (request_fire)
  );

  axil_toggle_sync u_clear_sync (
    .clk   (clk),
    .toggle(clear_toggle),
    .hold  (!aresetn),
    .fire  (clear_fire)
  );

  assign table_write = tbl_req && tbl_gnt;

  // Answer every request once. Besides the write, a request arriving during
  // rst_n or while an LFNST trial is in flight, and one still waiting for its
  // grant when rst_n is seen, are answered with an error.
  assign table_answer = table_write || (request_fire && (!rst_n || lfnst_in_flight))
                        || (tbl_req && !rst_n);

  // A request still waiting for its grant is dropped when aresetn is seen,
  // one clk edge before TABLE_ADDR resets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req            <= 1'b0;
      table_ready        <= 1'b0;
      credit_error_clear <= 1'b0;
    end else begin
      if (table_write || !aresetn) begin
        tbl_req <= 1'b0;
      end else if (request_fire && !lfnst_in_flight) begin
        tbl_req <= 1'b1;
      end
      // clear at the request, a cycle ahead of the write, so an LFNST command
      // accepted in the same cycle already decodes against a cleared table_ready
      if (table_write) begin
        table_ready <= tbl_addr == 8'hFF;
      end else if (request_fire && !lfnst_in_flight) begin
        table_ready <= 1'b0;
      end
      credit_error_clear <= clear_fire;
    end
  end

  // Keep the acknowledge over rst_n, because the table takes a granted word
  // even at the first edge that samples rst_n low and that word must still
  // answer OKAY. It resets with aresetn, the reset of the side that waits.
  always_ff @(posedge clk) begin
    if (!aresetn) begin
      ack_toggle <= 1'b0;
    end else if (table_answer) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (table_answer) begin
      ack_error <= !table_write;
    end
  end

endmodule
