// Intra trial unit, top level
module intra_trial
  import intra_trial_pkg::*;
(
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         aresetn,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [31:0]  cmd_data,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [87:0]  res_data,

  input  logic         prd_valid,
  output logic         prd_ready,
  input  logic [79:0]  prd_data,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [79:0]  rec_data,
  output logic         rec_last,
  output logic [1:0]   rec_kind,
  output logic [3:0]   rec_tag,

  output logic         lvl_valid,
  output logic [63:0]  lvl_data,
  output logic [9:0]   lvl_pos,
  output logic         lvl_last,
  output logic         lvl_none,
  output logic [3:0]   lvl_tag,
  input  logic         lvl_credit,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // Each domain's logic is reset one cycle after its reset input is first
  // sampled low, and the same register drops that domain's readies and
  // valids at the pins. No transfer is then taken by logic in reset, without
  // a path from the reset pins to the outputs.
  logic core_rst_n;
  logic core_aresetn;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge aclk) begin
    core_aresetn <= aresetn;
  end

  logic cmd_ready_unit;
  logic res_ready_unit;
  logic prd_ready_unit;
  logic rec_valid_unit;
  logic lvl_valid_unit;
  logic s_axi_awready_unit;
  logic s_axi_wready_unit;
  logic s_axi_bvalid_unit;
  logic s_axi_arready_unit;
  logic s_axi_rvalid_unit;

  assign cmd_ready     = cmd_ready_unit & core_rst_n;
  assign res_ready     = res_ready_unit & core_rst_n;
  assign prd_ready     = prd_ready_unit & core_rst_n;
  assign rec_valid     = rec_valid_unit & core_rst_n;
  assign lvl_valid     = lvl_valid_unit & core_rst_n;
  assign s_axi_awready = s_axi_awready_unit & core_aresetn;
  assign s_axi_wready  = s_axi_wready_unit & core_aresetn;
  assign s_axi_bvalid  = s_axi_bvalid_unit & core_aresetn;
  assign s_axi_arready = s_axi_arready_unit & core_aresetn;
  assign s_axi_rvalid  = s_axi_rvalid_unit & core_aresetn;

  // configuration and status
  logic [15:0] lambda_t;
  logic [15:0] lambda_j;
  logic [95:0] rate_sig;
  logic [47:0] rate_gt1;
  logic        table_ready;
  logic        credit_error_clear;
  logic        seq_busy;
  logic        quant_busy;
  logic        recon_busy;
  logic        lfnst_in_flight;
  logic [15:0] reject_count;
  logic [15:0] trial_count;
  logic [5:0]  credits;
  logic        credit_error;

  // pass requests
  logic        pass_valid;
  logic        pass_ready;
  pass_e       pass_kind;
  job_t        pass_job;
  logic        pass_done;
  pass_e       pass_done_kind;
  logic [3:0]  pass_done_seq;

  // quantizer jobs
  logic        q_valid;
  logic        q_ready;
  job_t        q_job;
  logic        q_done;
  logic [3:0]  q_done_seq;
  logic [19:0] q_done_rate;

  // reconstruction jobs
  logic        r_valid;
  logic        r_ready;
  job_t        r_job;
  logic [19:0] r_rate;
  logic        r_done;
  logic [3:0]  r_done_seq;
  logic        free_valid;
  logic [3:0]  free_slots;

  // inverse outputs
  logic         xf_valid;
  logic         xf_ready;
  logic [127:0] xf_data;

  // level output requests
  logic        emit_valid;
  logic        emit_ready;
  emit_t       emit;
  logic        emit_done;

  // memory clients
  logic         xf_fb0_req;
  logic [5:0]   xf_fb0_addr;
  logic         xf_fb1_req;
  logic         xf_fb1_we;
  logic [5:0]   xf_fb1_addr;
  logic [255:0] xf_fb1_wdata;
  logic         xf_ib0_req;
  logic         xf_ib0_we;
  logic [5:0]   xf_ib0_addr;
  logic [255:0] xf_ib0_wdata;
  logic         xf_ib1_req;
  logic         xf_ib1_we;
  logic [5:0]   xf_ib1_addr;
  logic [255:0] xf_ib1_wdata;
  logic         xf_lf_req;
  logic [7:0]   xf_lf_addr;

  logic         rc_fb0_req;
  logic [5:0]   rc_fb0_addr;
  logic         rc_fb0_gnt;
  logic         rc_ib0_req;
  logic [5:0]   rc_ib0_addr;
  logic         rc_ib0_gnt;

  logic         dq_ib0_req;
  logic         dq_ib0_we;
  logic [5:0]   dq_ib0_addr;
  logic [255:0] dq_ib0_wdata;
  logic         dq_ib0_gnt;

  logic         ri_fb0_req;
  logic [5:0]   ri_fb0_addr;
  logic [255:0] ri_fb0_wdata;
  logic         ri_fb0_gnt;
  logic         ri_ib0_req;
  logic [5:0]   ri_ib0_addr;
  logic [255:0] ri_ib0_wdata;
  logic         ri_ib0_gnt;

  logic         tbl_req;
  logic [7:0]   tbl_addr;
  logic [255:0] tbl_wdata;
  logic         tbl_gnt;
  logic         xf_fb0_gnt_unused;
  logic         xf_ib0_gnt_unused;
  logic         xf_lf_gnt_unused;
  logic         xf_ib1_gnt_unused;
  logic         fb0_busy_unused;
  logic         lf_busy_unused;

  // memory ports
  logic         fb0_ce;
  logic         fb0_we;
  logic [5:0]   fb0_addr;
  logic [255:0] fb0_wdata_unused;
  logic [255:0] fb0_rdata;
  logic [255:0] fb1_rdata;
  logic         ib0_ce;
  logic         ib0_we;
  logic [5:0]   ib0_addr;
  logic [255:0] ib0_wdata;
  logic [255:0] ib0_rdata;
  logic         ib0_busy;
  logic         ib1_ce;
  logic         ib1_we;
  logic [5:0]   ib1_addr;
  logic [255:0] ib1_wdata;
  logic         ib1_busy;
  logic [255:0] ib1_rdata;
  logic         lf_ce;
  logic         lf_we;
  logic [7:0]   lf_addr;
  logic [255:0] lf_wdata;
  logic [255:0] lf_rdata;

  logic         lvl0_ce;
  logic         lvl0_we;
  logic [7:0]   lvl0_addr;
  logic [63:0]  lvl0_wdata;
  logic [63:0]  lvl0_rdata;
  logic         lvl1_ce;
  logic         lvl1_we;
  logic [7:0]   lvl1_addr;
  logic [63:0]  lvl1_wdata;
  logic [63:0]  lvl1_rdata;

  logic         bank0_ce;
  logic         bank0_we;
  logic [6:0]   bank0_addr;
  logic [79:0]  bank0_wdata;
  logic [79:0]  bank0_rdata;
  logic         bank1_ce;
  logic         bank1_we;
  logic [6:0]   bank1_addr;
  logic [79:0]  bank1_wdata;
  logic [79:0]  bank1_rdata;
  logic [63:0]  rec_h1_rdata;
  logic [63:0]  rec_v1_rdata;

  // units
  trial_seq u_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready_unit),
    .cmd_data       (cmd_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready_unit),
    .res_data       (res_data),
    .table_ready    (table_ready),
    .fb0_req        (ri_fb0_req),
    .fb0_addr       (ri_fb0_addr),
    .fb0_wdata      (ri_fb0_wdata),
    .fb0_gnt        (ri_fb0_gnt),
    .ib0_req        (ri_ib0_req),
    .ib0_addr       (ri_ib0_addr),
    .ib0_wdata      (ri_ib0_wdata),
    .ib0_gnt        (ri_ib0_gnt),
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
    .busy           (seq_busy),
    .lfnst_in_flight(lfnst_in_flight),
    .reject_count   (reject_count),
    .trial_count    (trial_count)
  );

  xform_array u_xform (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass_kind      (pass_kind),
    .pass_job       (pass_job),
    .pass_done      (pass_done),
    .pass_done_kind (pass_done_kind),
    .pass_done_seq  (pass_done_seq),
    .xf_valid       (xf_valid),
    .xf_ready       (xf_ready),
    .xf_data        (xf_data),
    .fb0_req        (xf_fb0_req),
    .fb0_addr       (xf_fb0_addr),
    .fb0_rdata      (fb0_rdata),
    .fb1_req        (xf_fb1_req),
    .fb1_we         (xf_fb1_we),
    .fb1_addr       (xf_fb1_addr),
    .fb1_wdata      (xf_fb1_wdata),
    .fb1_rdata      (fb1_rdata),
    .ib0_req        (xf_ib0_req),
    .ib0_we         (xf_ib0_we),
    .ib0_addr       (xf_ib0_addr),
    .ib0_wdata      (xf_ib0_wdata),
    .ib0_rdata      (ib0_rdata),
    .ib0_busy       (ib0_busy),
    .ib1_req        (xf_ib1_req),
    .ib1_we         (xf_ib1_we),
    .ib1_addr       (xf_ib1_addr),
    .ib1_wdata      (xf_ib1_wdata),
    .ib1_rdata      (ib1_rdata),
    .ib1_busy       (ib1_busy),
    .lf_req         (xf_lf_req),
    .lf_addr        (xf_lf_addr),
    .lf_rdata       (lf_rdata)
  );

  dep_quant u_quant (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .q_valid           (q_valid),
    .q_ready           (q_ready),
    .q_job             (q_job),
    .q_done            (q_done),
    .q_done_seq        (q_done_seq),
    .q_done_rate       (q_done_rate),
    .lambda_t          (lambda_t),
    .rate_sig          (rate_sig),
    .rate_gt1          (rate_gt1),
    .ib0_req           (dq_ib0_req),
    .ib0_we            (dq_ib0_we),
    .ib0_addr          (dq_ib0_addr),
    .ib0_wdata         (dq_ib0_wdata),
    .ib0_gnt           (dq_ib0_gnt),
    .ib0_rdata         (ib0_rdata),
    .lvl0_ce           (lvl0_ce),
    .lvl0_we           (lvl0_we),
    .lvl0_addr         (lvl0_addr),
    .lvl0_wdata        (lvl0_wdata),
    .lvl0_rdata        (lvl0_rdata),
    .lvl1_ce           (lvl1_ce),
    .lvl1_we           (lvl1_we),
    .lvl1_addr         (lvl1_addr),
    .lvl1_wdata        (lvl1_wdata),
    .lvl1_rdata        (lvl1_rdata),
    .emit_valid        (emit_valid),
    .emit_ready        (emit_ready),
    .emit              (emit),
    .emit_done         (emit_done),
    .lvl_valid         (lvl_valid_unit),
    .lvl_data          (lvl_data),
    .lvl_pos           (lvl_pos),
    .lvl_last          (lvl_last),
    .lvl_none          (lvl_none),
    .lvl_tag           (lvl_tag),
    .lvl_credit        (lvl_credit),
    .credits           (credits),
    .credit_error      (credit_error),
    .credit_error_clear(credit_error_clear),
    .busy              (quant_busy)
  );

  recon u_recon (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .r_valid     (r_valid),
    .r_ready     (r_ready),
    .r_job       (r_job),
    .r_rate      (r_rate),
    .r_done      (r_done),
    .r_done_seq  (r_done_seq),
    .free_valid  (free_valid),
    .free_slots  (free_slots),
    .xf_valid    (xf_valid),
    .xf_ready    (xf_ready),
    .xf_data     (xf_data),
    .prd_valid   (prd_valid),
    .prd_ready   (prd_ready_unit),
    .prd_data    (prd_data),
    .rec_valid   (rec_valid_unit),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .rec_last    (rec_last),
    .rec_kind    (rec_kind),
    .rec_tag     (rec_tag),
    .fb0_req     (rc_fb0_req),
    .fb0_addr    (rc_fb0_addr),
    .fb0_gnt     (rc_fb0_gnt),
    .fb0_rdata   (fb0_rdata),
    .ib0_req     (rc_ib0_req),
    .ib0_addr    (rc_ib0_addr),
    .ib0_gnt     (rc_ib0_gnt),
    .ib0_rdata   (ib0_rdata),
    .bank0_ce    (bank0_ce),
    .bank0_we    (bank0_we),
    .bank0_addr  (bank0_addr),
    .bank0_wdata (bank0_wdata),
    .bank0_rdata (bank0_rdata),
    .bank1_ce    (bank1_ce),
    .bank1_we    (bank1_we),
    .bank1_addr  (bank1_addr),
    .bank1_wdata (bank1_wdata),
    .bank1_rdata (bank1_rdata),
    .lambda_j    (lambda_j),
    .emit_valid  (emit_valid),
    .emit_ready  (emit_ready),
    .emit        (emit),
    .emit_done   (emit_done),
    .busy        (recon_busy)
  );

  axil_regs u_regs (
    .aclk              (aclk),
    .aresetn           (core_aresetn),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready_unit),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready_unit),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid_unit),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready_unit),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_rvalid      (s_axi_rvalid_unit),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .lambda_t          (lambda_t),
    .lambda_j          (lambda_j),
    .rate_sig          (rate_sig),
    .rate_gt1          (rate_gt1),
    .busy              (seq_busy | quant_busy | recon_busy),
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

  // shared memory ports
  sram_arbiter #(.CLIENTS(3), .AW(6), .DW(256)) u_fb0_arb (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .req      ({ri_fb0_req, rc_fb0_req, xf_fb0_req}),
    .we       ({1'b1, 1'b0, 1'b0}),
    .addr     ({ri_fb0_addr, rc_fb0_addr, xf_fb0_addr}),
    .wdata    ({ri_fb0_wdata, 256'd0, 256'd0}),
    .gnt      ({ri_fb0_gnt, rc_fb0_gnt, xf_fb0_gnt_unused}),
    .busy     (fb0_busy_unused),
    .mem_ce   (fb0_ce),
    .mem_we   (fb0_we),
    .mem_addr (fb0_addr),
    .mem_wdata(fb0_wdata_unused)
  );

  sram_arbiter #(.CLIENTS(4), .AW(6), .DW(256), .STAGED(1'b1)) u_ib0_arb (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .req      ({ri_ib0_req, dq_ib0_req, rc_ib0_req, xf_ib0_req}),
    .we       ({1'b1, dq_ib0_we, 1'b0, xf_ib0_we}),
    .addr     ({ri_ib0_addr, dq_ib0_addr, rc_ib0_addr, xf_ib0_addr}),
    .wdata    ({ri_ib0_wdata, dq_ib0_wdata, 256'd0, xf_ib0_wdata}),
    .gnt      ({ri_ib0_gnt, dq_ib0_gnt, rc_ib0_gnt, xf_ib0_gnt_unused}),
    .busy     (ib0_busy),
    .mem_ce   (ib0_ce),
    .mem_we   (ib0_we),
    .mem_addr (ib0_addr),
    .mem_wdata(ib0_wdata)
  );

  sram_arbiter #(.CLIENTS(2), .AW(8), .DW(256)) u_lf_arb (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .req      ({tbl_req, xf_lf_req}),
    .we       ({1'b1, 1'b0}),
    .addr     ({tbl_addr, xf_lf_addr}),
    .wdata    ({tbl_wdata, 256'd0}),
    .gnt      ({tbl_gnt, xf_lf_gnt_unused}),
    .busy     (lf_busy_unused),
    .mem_ce   (lf_ce),
    .mem_we   (lf_we),
    .mem_addr (lf_addr),
    .mem_wdata(lf_wdata)
  );

  sram_arbiter #(.CLIENTS(1), .AW(6), .DW(256), .STAGED(1'b1)) u_ib1_arb (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .req      (xf_ib1_req),
    .we       (xf_ib1_we),
    .addr     (xf_ib1_addr),
    .wdata    (xf_ib1_wdata),
    .gnt      (xf_ib1_gnt_unused),
    .busy     (ib1_busy),
    .mem_ce   (ib1_ce),
    .mem_we   (ib1_we),
    .mem_addr (ib1_addr),
    .mem_wdata(ib1_wdata)
  );

  // memories
  // The intake is the only writer of u_fwd_buf0, so its data register drives the macro
  // directly and the read requests of the other clients stay out of the 256 data bits.
  sram_64x256 u_fwd_buf0 (
    .clk  (clk),
    .ce   (fb0_ce),
    .we   (fb0_we),
    .addr (fb0_addr),
    .wdata(ri_fb0_wdata),
    .rdata(fb0_rdata)
  );

  sram_64x256 u_fwd_buf1 (
    .clk  (clk),
    .ce   (xf_fb1_req),
    .we   (xf_fb1_we),
    .addr (xf_fb1_addr),
    .wdata(xf_fb1_wdata),
    .rdata(fb1_rdata)
  );

  sram_64x256 u_inv_buf0 (
    .clk  (clk),
    .ce   (ib0_ce),
    .we   (ib0_we),
    .addr (ib0_addr),
    .wdata(ib0_wdata),
    .rdata(ib0_rdata)
  );

  sram_64x256 u_inv_buf1 (
    .clk  (clk),
    .ce   (ib1_ce),
    .we   (ib1_we),
    .addr (ib1_addr),
    .wdata(ib1_wdata),
    .rdata(ib1_rdata)
  );

  sram_256x256 u_lfnst (
    .clk  (clk),
    .ce   (lf_ce),
    .we   (lf_we),
    .addr (lf_addr),
    .wdata(lf_wdata),
    .rdata(lf_rdata)
  );

  sram_256x64 u_lvl0 (
    .clk  (clk),
    .ce   (lvl0_ce),
    .we   (lvl0_we),
    .addr (lvl0_addr),
    .wdata(lvl0_wdata),
    .rdata(lvl0_rdata)
  );

  sram_256x64 u_lvl1 (
    .clk  (clk),
    .ce   (lvl1_ce),
    .we   (lvl1_we),
    .addr (lvl1_addr),
    .wdata(lvl1_wdata),
    .rdata(lvl1_rdata)
  );

  // bank 0: bits 63:0 in h0, bits 79:64 in h1
  sram_128x64 u_rec_h0 (
    .clk  (clk),
    .ce   (bank0_ce),
    .we   (bank0_we),
    .addr (bank0_addr),
    .wdata(bank0_wdata[63:0]),
    .rdata(bank0_rdata[63:0])
  );

  sram_128x64 u_rec_h1 (
    .clk  (clk),
    .ce   (bank0_ce),
    .we   (bank0_we),
    .addr (bank0_addr),
    .wdata({48'd0, bank0_wdata[79:64]}),
    .rdata(rec_h1_rdata)
  );

  assign bank0_rdata[79:64] = rec_h1_rdata[15:0];

  // bank 1: bits 63:0 in v0, bits 79:64 in v1
  sram_128x64 u_rec_v0 (
    .clk  (clk),
    .ce   (bank1_ce),
    .we   (bank1_we),
    .addr (bank1_addr),
    .wdata(bank1_wdata[63:0]),
    .rdata(bank1_rdata[63:0])
  );

  sram_128x64 u_rec_v1 (
    .clk  (clk),
    .ce   (bank1_ce),
    .we   (bank1_we),
    .addr (bank1_addr),
    .wdata({48'd0, bank1_wdata[79:64]}),
    .rdata(rec_v1_rdata)
  );

  assign bank1_rdata[79:64] = rec_v1_rdata[15:0];

endmodule
