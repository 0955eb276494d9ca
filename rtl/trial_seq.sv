// Trial sequencer
module trial_seq
  import intra_trial_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         cmd_valid,
  output logic         cmd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  cmd_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [87:0]  res_data,

  input  logic         table_ready,

  output logic         fb0_req,
  output logic [5:0]   fb0_addr,
  output logic [255:0] fb0_wdata,
  input  logic         fb0_gnt,
  output logic         ib0_req,
  output logic [5:0]   ib0_addr,
  output logic [255:0] ib0_wdata,
  input  logic         ib0_gnt,

  output logic         pass_valid,
  input  logic         pass_ready,
  output pass_e        pass_kind,
  output job_t         pass_job,
  input  logic         pass_done,
  input  pass_e        pass_done_kind,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   pass_done_seq,
  // verilator lint_on UNUSEDSIGNAL

  output logic         q_valid,
  input  logic         q_ready,
  output job_t         q_job,
  input  logic         q_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   q_done_seq,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [19:0]  q_done_rate,

  output logic         r_valid,
  input  logic         r_ready,
  output job_t         r_job,
  output logic [19:0]  r_rate,
  input  logic         r_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   r_done_seq,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         free_valid,
  input  logic [3:0]   free_slots,

  output logic         busy,
  output logic         lfnst_in_flight,
  output logic [15:0]  reject_count,
  output logic [15:0]  trial_count
);

  // Jobs in flight are at most eight, so the table is indexed by seq[2:0]
  // and a job number never repeats while the job is in flight.
  typedef struct packed {
    logic [3:0] tag;
    logic       reject;
    logic       close;
    logic [2:0] log2w;
    logic [2:0] log2h;
    logic [2:0] unit_log2w;
    logic [2:0] unit_log2h;
    logic       dst_h;
    logic       dst_v;
    logic       lfnst;
    logic [1:0] lfnst_set;
    logic       lfnst_cand;
    logic [5:0] qp;
    logic       isp;
    logic       isp_vertical;
    logic [1:0] sp_index;
    logic       sp_first;
    logic       sp_last;
    logic       half;             // unit residual half of u_fwd_buf0
    logic       open_task;        // command carries a unit residual
    logic       open_keep;        // unit residual is stored
    logic [2:0] open_log2_beats;
  } entry_t;

  typedef enum logic [2:0] {
    FWD_WAIT,
    FWD_F1,
    FWD_F1_DONE,
    FWD_F2,
    FWD_F2_DONE
  } fwd_state_e;

  typedef enum logic [2:0] {
    INV_WAIT,
    INV_I0,
    INV_I0_DONE,
    INV_I1,
    INV_I1_DONE
  } inv_state_e;

  // build a job descriptor from a table entry
  // verilator lint_off UNUSEDSIGNAL
  function automatic job_t make_job(entry_t e, logic [3:0] seq, logic [1:0] region,
                                    logic [1:0] slot, logic part_offset);
    job_t j;
    logic [8:0] offset;
    offset             = {7'd0, e.sp_index} << ({1'b0, e.log2w} + {1'b0, e.log2h} - 4'd2);
    j.seq              = seq;
    j.tag              = e.tag;
    j.reject           = e.reject;
    j.close            = e.close;
    j.log2w            = e.log2w;
    j.log2h            = e.log2h;
    j.unit_log2w       = e.unit_log2w;
    j.unit_log2h       = e.unit_log2h;
    j.dst_h            = e.dst_h;
    j.dst_v            = e.dst_v;
    j.lfnst            = e.lfnst;
    j.lfnst_set        = e.lfnst_set;
    j.lfnst_cand       = e.lfnst_cand;
    j.qp               = e.qp;
    j.res_in_inv       = e.isp;
    if (e.isp) begin
      j.res_base = 6'd48;
    end else if (e.unit_log2w == 3'd5 && e.unit_log2h == 3'd5) begin
      j.res_base = 6'd0;
    end else begin
      j.res_base = {e.half, 5'd0};
    end
    j.coef_base        = {region, 4'd0};
    j.lvl_base         = {slot, 7'd0} + (part_offset && e.isp ? offset : 9'd0);
    j.isp              = e.isp;
    j.isp_vertical     = e.isp_vertical;
    j.sp_index         = e.sp_index;
    j.sp_first         = e.sp_first;
    j.sp_last          = e.sp_last;
    return j;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // queue commands behind the port register

  logic        hold_valid;
  logic [23:0] hold_data;
  logic [23:0] queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_pop;

  assign queue_count_next = queue_count + {2'd0, hold_valid} - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      hold_data <= cmd_data[23:0];
    end
    if (hold_valid) begin
      queue[queue_tail] <= hold_data;
    end
  end

  // Ready is registered without looking at cmd_valid, so count a transfer
  // whenever ready is high. The queue then never overflows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      cmd_ready   <= 1'b0;
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      hold_valid  <= cmd_valid && cmd_ready;
      cmd_ready   <= queue_count_next + {2'd0, cmd_ready} < 3'd4;
      queue_count <= queue_count_next;
      if (hold_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  // decode the queue head

  logic [23:0] head;
  logic [2:0]  head_kind;
  logic [2:0]  head_log2w;
  logic [2:0]  head_log2h;
  logic        head_open;
  logic        head_close;

  logic        unit_open;
  logic [2:0]  unit_log2w;
  logic [2:0]  unit_log2h;
  logic        unit_half;
  logic        next_half;

  logic        size_ok;
  logic        kind_ok;
  logic        isp_kind;
  logic        unit_ok;
  logic        four_parts;
  logic [2:0]  split;
  logic [2:0]  part_log2w;
  logic [2:0]  part_log2h;
  logic        part_ok;
  logic        table_ok;
  logic        reject;
  logic        opens;
  logic        closes;
  logic        in_unit;
  entry_t      decoded;
  logic [1:0]  decoded_last;

  assign head       = queue[queue_head];
  assign head_kind  = head[2:0];
  assign head_log2w = head[5:3];
  assign head_log2h = head[8:6];
  assign head_open  = head[9];
  assign head_close = head[10];

  // check the rejection rules
  assign size_ok    = head_log2w >= 3'd2 && head_log2w <= 3'd5 && head_log2h >= 3'd2 && head_log2h <= 3'd5;
  assign kind_ok    = head_kind <= KIND_LFNST;
  assign isp_kind   = head_kind == KIND_ISP_H || head_kind == KIND_ISP_V;
  assign in_unit    = unit_open && !head_open;
  assign unit_ok    = head_open ? !unit_open : (in_unit && head_log2w == unit_log2w && head_log2h == unit_log2h);
  assign four_parts = {1'b0, head_log2w} + {1'b0, head_log2h} > 4'd5;
  assign split      = four_parts ? 3'd2 : 3'd1;
  assign part_log2w = head_kind == KIND_ISP_V ? head_log2w - split : head_log2w;
  assign part_log2h = head_kind == KIND_ISP_H ? head_log2h - split : head_log2h;
  assign part_ok    = part_log2w >= 3'd2 && part_log2h >= 3'd2;
  assign table_ok   = head_kind != KIND_LFNST || table_ready;
  assign reject     = !kind_ok || !size_ok || !unit_ok || (isp_kind && !part_ok) || !table_ok;

  // A rejected command still opens or closes the unit, except an open while
  // a unit is open, which leaves the open unit as it is.
  assign opens  = head_open && size_ok && !unit_open;
  assign closes = head_close && (opens || in_unit);

  always_comb begin
    decoded = '0;
    decoded.tag        = head[23:20];
    decoded.reject     = reject;
    decoded.close      = closes;
    decoded.unit_log2w = in_unit ? unit_log2w : head_log2w;
    decoded.unit_log2h = in_unit ? unit_log2h : head_log2h;
    decoded.lfnst      = head_kind == KIND_LFNST;
    decoded.lfnst_cand = head[11];
    decoded.lfnst_set  = head[13:12];
    decoded.qp         = head[19:14];
    decoded.isp        = isp_kind && size_ok;
    decoded.isp_vertical = head_kind == KIND_ISP_V;
    decoded.half       = in_unit ? unit_half : next_half;
    decoded.open_task  = head_open && size_ok;
    decoded.open_keep  = opens;
    decoded.open_log2_beats = head_log2w + head_log2h - 3'd3;

    // Size 1x1 marks a job without prediction beats (bad sizes, reserved kind).
    if (size_ok && kind_ok) begin
      decoded.log2w = isp_kind ? part_log2w : head_log2w;
      decoded.log2h = isp_kind ? part_log2h : head_log2h;
    end

    // choose DST-7 on sides of 4 to 16
    if (!reject && head_kind == KIND_IMTS) begin
      decoded.dst_h = head_log2w <= 3'd4;
      decoded.dst_v = head_log2h <= 3'd4;
    end
    if (!reject && isp_kind) begin
      decoded.dst_h = part_log2w <= 3'd4;
      decoded.dst_v = part_log2h <= 3'd4;
    end
  end

  assign decoded_last = !decoded.isp ? 2'd0 : (four_parts ? 2'd3 : 2'd1);

  // expand a command into jobs, one a cycle

  logic       desc_valid;
  entry_t     desc;
  logic [1:0] desc_last;
  logic [1:0] desc_index;
  logic       table_full;
  logic       alloc;
  logic       alloc_last;
  entry_t     alloc_entry;
  logic [2:0] lfnst_queued;
  logic       rejected;

  logic [3:0] alloc_ptr;
  logic [3:0] retire_ptr;

  assign queue_pop  = !desc_valid && queue_count != 3'd0;
  assign table_full = alloc_ptr[2:0] == retire_ptr[2:0] && alloc_ptr[3] != retire_ptr[3];
  assign alloc      = desc_valid && !table_full;
  assign alloc_last = desc_index == desc_last;

  always_comb begin
    alloc_entry = desc;
    alloc_entry.sp_index  = desc_index;
    alloc_entry.sp_first  = desc_index == 2'd0;
    alloc_entry.sp_last   = alloc_last;
    alloc_entry.close     = desc.close && alloc_last;
    alloc_entry.open_task = desc.open_task && desc_index == 2'd0;
    alloc_entry.open_keep = desc.open_keep && desc_index == 2'd0;
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      desc      <= decoded;
      desc_last <= decoded_last;
    end
    if (queue_pop && opens) begin
      unit_log2w <= head_log2w;
      unit_log2h <= head_log2h;
      unit_half  <= next_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid   <= 1'b0;
      desc_index   <= 2'd0;
      unit_open    <= 1'b0;
      next_half    <= 1'b0;
      reject_count <= 16'd0;
      rejected     <= 1'b0;
      lfnst_queued <= 3'd0;
    end else begin
      if (queue_pop) begin
        desc_valid <= 1'b1;
        desc_index <= 2'd0;
      end else if (alloc) begin
        desc_valid <= !alloc_last;
        desc_index <= desc_index + 2'd1;
      end
      if (queue_pop && opens) begin
        next_half <= !next_half;
      end
      if (queue_pop && (opens || closes)) begin
        unit_open <= !closes;
      end
      rejected <= queue_pop && reject;
      if (rejected) begin
        reject_count <= reject_count + 16'd1;
      end
      lfnst_queued <= lfnst_queued
                      + {2'd0, hold_valid && hold_data[2:0] == KIND_LFNST}
                      - {2'd0, alloc && desc.lfnst};
    end
  end

  // keep the jobs in flight

  entry_t      entries [8];
  logic [1:0]  regions [8];
  logic [1:0]  slots [8];
  logic [19:0] rates [8];
  logic [7:0]  entry_valid;
  logic [7:0]  fwd_done;
  logic [7:0]  quant_done;
  logic [7:0]  recon_taken;
  logic [7:0]  recon_done;

  logic [3:0]  res_ptr;
  logic [3:0]  fwd_ptr;
  logic [3:0]  quant_ptr;
  logic [3:0]  inv_ptr;
  logic [3:0]  recon_ptr;

  // verilator lint_off UNUSEDSIGNAL
  entry_t      res_entry;
  entry_t      fwd_entry;
  entry_t      quant_entry;
  entry_t      inv_entry;
  entry_t      recon_entry;
  entry_t      retire_entry;
  entry_t      done_entry;
  // verilator lint_on UNUSEDSIGNAL

  assign res_entry    = entries[res_ptr[2:0]];
  assign fwd_entry    = entries[fwd_ptr[2:0]];
  assign quant_entry  = entries[quant_ptr[2:0]];
  assign inv_entry    = entries[inv_ptr[2:0]];
  assign recon_entry  = entries[recon_ptr[2:0]];
  assign retire_entry = entries[retire_ptr[2:0]];
  assign done_entry   = entries[pass_done_seq[2:0]];

  // track the shared memories

  logic [1:0] coef_holders;
  logic       coef_exclusive;
  logic [1:0] region_count;
  logic       fb1_busy;
  logic       ib1_busy;
  logic [3:0] slot_busy;
  logic [1:0] trial_slot;
  logic [1:0] half_busy;

  // hand residual tasks to the intake in command order

  logic       res_here;
  logic       res_open_done;
  logic       res_running;
  logic       res_task_open;
  logic       res_open_pending;
  logic       res_part_pending;
  logic       res_skip;
  logic       res_whole;
  logic       res_open_gate;
  logic       res_part_gate;
  logic       task_valid;
  logic       task_keep;
  logic       task_inv;
  logic [5:0] task_base;
  logic [2:0] task_log2_beats;
  logic       task_done;
  logic       intake_busy;

  assign res_here         = res_ptr != alloc_ptr;
  assign res_open_pending = res_entry.open_task && !res_open_done;
  assign res_part_pending = !res_open_pending && res_entry.isp;
  assign res_skip         = res_here && !res_running && !res_open_pending && !res_part_pending;
  assign res_whole        = res_entry.open_log2_beats == 3'd7;

  // wait for a free half of u_fwd_buf0
  assign res_open_gate = !res_entry.open_keep
                         || (res_whole ? half_busy == 2'b00 : !half_busy[res_entry.half]);

  // An ISP trial writes its residual over coefficient region 3, so it waits
  // until every earlier trial has left the coefficient memory.
  assign res_part_gate = res_entry.sp_first
                         ? (res_entry.reject || (fwd_ptr == res_ptr && coef_holders == 2'd0))
                         : retire_ptr == res_ptr;

  assign task_valid      = res_here && !res_running
                           && (res_open_pending ? res_open_gate : res_part_pending && res_part_gate);
  assign task_keep       = res_open_pending ? res_entry.open_keep : !res_entry.reject;
  assign task_inv        = !res_open_pending;
  assign task_base       = res_open_pending ? (res_whole ? 6'd0 : {res_entry.half, 5'd0}) : 6'd48;
  assign task_log2_beats = res_open_pending ? res_entry.open_log2_beats
                                            : res_entry.log2w + res_entry.log2h - 3'd3;

  res_intake u_intake (
    .clk            (clk),
    .rst_n          (rst_n),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .task_valid     (task_valid),
    .task_keep      (task_keep),
    .task_inv       (task_inv),
    .task_base      (task_base),
    .task_log2_beats(task_log2_beats),
    .task_done      (task_done),
    .busy           (intake_busy),
    .fb0_req        (fb0_req),
    .fb0_addr       (fb0_addr),
    .fb0_wdata      (fb0_wdata),
    .fb0_gnt        (fb0_gnt),
    .ib0_req        (ib0_req),
    .ib0_addr       (ib0_addr),
    .ib0_wdata      (ib0_wdata),
    .ib0_gnt        (ib0_gnt)
  );

  // find the next forward and inverse pass

  fwd_state_e fwd_state;
  inv_state_e inv_state;

  logic       fwd_here;
  logic       fwd_whole;
  logic       fwd_room;
  logic       fwd_skip;
  logic       f1_ok;
  logic       f23_ok;
  logic [1:0] f1_region;

  logic       inv_here;
  logic       inv_ready;
  logic       inv_skip;
  logic       i0_ok;
  logic       i1_ok;
  logic       i2_ok;

  logic       fwd_offer;
  pass_e      fwd_offer_kind;
  job_t       fwd_offer_job;
  logic       fwd_offer_whole;
  logic       inv_offer;
  pass_e      inv_offer_kind;
  job_t       inv_offer_job;
  logic       pass_issue;
  logic       issue_fwd;
  pass_e      issue_kind;

  // start F1 once the residual is stored and u_fwd_buf1 is free
  assign fwd_here  = fwd_ptr != res_ptr;
  assign fwd_whole = fwd_entry.isp || {1'b0, fwd_entry.unit_log2w} + {1'b0, fwd_entry.unit_log2h} > 4'd8;
  assign fwd_skip  = fwd_here && fwd_state == FWD_WAIT && fwd_entry.reject;
  always_comb begin
    if (!fwd_entry.sp_first) begin
      fwd_room = 1'b1;
    end else if (fwd_whole) begin
      fwd_room = coef_holders == 2'd0;
    end else begin
      fwd_room = coef_holders != 2'd3 && !coef_exclusive;
    end
  end
  assign f1_ok     = fwd_here && fwd_state == FWD_WAIT && !fwd_entry.reject && !fb1_busy && fwd_room;
  assign f23_ok    = fwd_state == FWD_F1_DONE || fwd_state == FWD_F2_DONE;
  assign f1_region = fwd_whole ? 2'd0 : region_count;

  // start I1 once the last I2 has read u_inv_buf1
  assign inv_here  = inv_ptr != alloc_ptr;
  assign inv_ready = inv_here && inv_state == INV_WAIT && !inv_entry.reject && quant_done[inv_ptr[2:0]];
  assign inv_skip  = inv_here && inv_state == INV_WAIT && inv_entry.reject;
  assign i0_ok     = inv_ready && inv_entry.lfnst;
  assign i1_ok     = !ib1_busy && ((inv_ready && !inv_entry.lfnst) || inv_state == INV_I0_DONE);
  assign i2_ok     = inv_state == INV_I1_DONE && recon_taken[inv_ptr[2:0]];

  // Offer one forward and one inverse pass a cycle ahead of the pick, which
  // keeps the table read out of the issue path. An offer is stale in the
  // cycle after an issue, and pass_valid blocks the pick in that cycle.
  always_ff @(posedge clk) begin
    fwd_offer_kind  <= f23_ok ? (fwd_state == FWD_F1_DONE ? PASS_F2 : PASS_F3) : PASS_F1;
    fwd_offer_job   <= make_job(fwd_entry, fwd_ptr, f23_ok ? regions[fwd_ptr[2:0]] : f1_region,
                                slots[fwd_ptr[2:0]], 1'b0);
    fwd_offer_whole <= fwd_whole;
    if (i2_ok) begin
      inv_offer_kind <= PASS_I2;
    end else begin
      inv_offer_kind <= i0_ok ? PASS_I0 : PASS_I1;
    end
    inv_offer_job   <= make_job(inv_entry, inv_ptr, regions[inv_ptr[2:0]], slots[inv_ptr[2:0]], 1'b0);
  end

  // pick F2 or F3, then I2, then I0 or I1, then F1
  assign issue_fwd  = fwd_offer && (fwd_offer_kind != PASS_F1 || !inv_offer);
  assign issue_kind = issue_fwd ? fwd_offer_kind : inv_offer_kind;
  assign pass_issue = !pass_valid && pass_ready && (fwd_offer || inv_offer);

  // find the next quantizer and recon job

  logic       quant_here;
  logic       quant_double;
  logic       quant_room;
  logic       quant_skip;
  logic       quant_offer;
  job_t       quant_offer_job;
  logic       quant_offer_first;
  logic [1:0] quant_offer_slot;
  logic [3:0] quant_offer_take;
  logic       quant_issue;
  logic [1:0] quant_slot;
  logic [3:0] slot_free;
  logic [3:0] slot_paired;
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] slot_pick;
  // verilator lint_on UNUSEDSIGNAL

  logic       recon_here;
  logic       recon_issue;

  assign slot_free   = ~slot_busy;
  assign slot_paired = slot_free & {slot_busy[2], slot_busy[3], slot_busy[0], slot_busy[1]};
  assign slot_pick   = slot_paired != 4'd0 ? slot_paired : slot_free;

  assign quant_here   = quant_ptr != alloc_ptr;
  assign quant_double = quant_entry.unit_log2w == 3'd5 && quant_entry.unit_log2h == 3'd5;
  assign quant_skip   = quant_here && quant_entry.reject;

  // pick a whole macro for 32x32, else fill a half-used macro first
  always_comb begin
    quant_slot = trial_slot;
    quant_room = 1'b1;
    if (quant_entry.sp_first) begin
      if (quant_double) begin
        quant_slot = slot_busy[1:0] == 2'b00 ? 2'd0 : 2'd2;
        quant_room = retire_ptr == quant_ptr && (slot_busy[1:0] == 2'b00 || slot_busy[3:2] == 2'b00);
      end else begin
        quant_room = slot_free != 4'd0;
        if (slot_pick[0]) begin
          quant_slot = 2'd0;
        end else if (slot_pick[1]) begin
          quant_slot = 2'd1;
        end else if (slot_pick[2]) begin
          quant_slot = 2'd2;
        end else begin
          quant_slot = 2'd3;
        end
      end
    end
  end

  // offer the next quantizer job a cycle ahead, as for passes
  always_ff @(posedge clk) begin
    quant_offer_job   <= make_job(quant_entry, quant_ptr, regions[quant_ptr[2:0]], quant_slot, 1'b1);
    quant_offer_first <= quant_entry.sp_first;
    quant_offer_slot  <= quant_slot;
    quant_offer_take  <= quant_double ? 4'b0011 << quant_slot : 4'b0001 << quant_slot;
  end

  assign quant_issue = !q_valid && quant_offer;

  assign recon_here  = recon_ptr != alloc_ptr;
  assign recon_issue = !r_valid && recon_here
                       && (recon_entry.reject || quant_done[recon_ptr[2:0]]);

  // retire a job after r_done, once every walker has passed it

  logic retire;
  logic holder_take;
  logic holder_drop;

  assign retire = retire_ptr != alloc_ptr && recon_done[retire_ptr[2:0]]
                  && res_ptr != retire_ptr && fwd_ptr != retire_ptr
                  && quant_ptr != retire_ptr && inv_ptr != retire_ptr;

  assign holder_take = pass_issue && issue_fwd && issue_kind == PASS_F1 && fwd_offer_job.sp_first;
  assign holder_drop = (pass_done && pass_done_kind == PASS_I1 && !done_entry.isp)
                       || (retire && retire_entry.isp && !retire_entry.reject && retire_entry.sp_last);

  // update the table and the job outputs

  always_ff @(posedge clk) begin
    if (alloc) begin
      entries[alloc_ptr[2:0]] <= alloc_entry;
    end
    if (pass_issue && issue_fwd && issue_kind == PASS_F1) begin
      regions[fwd_ptr[2:0]] <= fwd_offer_job.coef_base[5:4];
    end
    if (quant_issue) begin
      slots[quant_ptr[2:0]] <= quant_offer_slot;
    end
    if (q_done) begin
      rates[q_done_seq[2:0]] <= q_done_rate;
    end
    if (pass_issue) begin
      pass_kind <= issue_kind;
      pass_job  <= issue_fwd ? fwd_offer_job : inv_offer_job;
    end
    if (quant_issue) begin
      q_job <= quant_offer_job;
    end
    if (recon_issue) begin
      r_job  <= make_job(recon_entry, recon_ptr, regions[recon_ptr[2:0]], slots[recon_ptr[2:0]], 1'b0);
      r_rate <= recon_entry.reject ? 20'd0 : rates[recon_ptr[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr      <= 4'd0;
      retire_ptr     <= 4'd0;
      res_ptr        <= 4'd0;
      fwd_ptr        <= 4'd0;
      quant_ptr      <= 4'd0;
      inv_ptr        <= 4'd0;
      recon_ptr      <= 4'd0;
      entry_valid    <= 8'd0;
      fwd_done       <= 8'd0;
      quant_done     <= 8'd0;
      recon_taken    <= 8'd0;
      recon_done     <= 8'd0;
      res_open_done  <= 1'b0;
      res_running    <= 1'b0;
      res_task_open  <= 1'b0;
      fwd_state      <= FWD_WAIT;
      inv_state      <= INV_WAIT;
      fwd_offer      <= 1'b0;
      inv_offer      <= 1'b0;
      quant_offer    <= 1'b0;
      coef_holders   <= 2'd0;
      coef_exclusive <= 1'b0;
      region_count   <= 2'd0;
      fb1_busy       <= 1'b0;
      ib1_busy       <= 1'b0;
      slot_busy      <= 4'd0;
      trial_slot     <= 2'd0;
      half_busy      <= 2'b00;
      pass_valid     <= 1'b0;
      q_valid        <= 1'b0;
      r_valid        <= 1'b0;
      trial_count    <= 16'd0;
    end else begin
      // allocate a job
      if (alloc) begin
        alloc_ptr                   <= alloc_ptr + 4'd1;
        entry_valid[alloc_ptr[2:0]] <= 1'b1;
        fwd_done[alloc_ptr[2:0]]    <= 1'b0;
        quant_done[alloc_ptr[2:0]]  <= 1'b0;
        recon_taken[alloc_ptr[2:0]] <= 1'b0;
        recon_done[alloc_ptr[2:0]]  <= 1'b0;
      end

      // run residual tasks
      if (task_valid) begin
        res_running   <= 1'b1;
        res_task_open <= res_open_pending;
        if (res_open_pending && res_entry.open_keep) begin
          if (res_whole) begin
            half_busy <= 2'b11;
          end else begin
            half_busy[res_entry.half] <= 1'b1;
          end
        end
      end
      if (task_done) begin
        res_running <= 1'b0;
        if (res_task_open) begin
          res_open_done <= 1'b1;
        end else begin
          res_open_done <= 1'b0;
          res_ptr       <= res_ptr + 4'd1;
        end
      end
      if (res_skip) begin
        res_open_done <= 1'b0;
        res_ptr       <= res_ptr + 4'd1;
      end

      // offer and issue passes
      fwd_offer <= f1_ok || f23_ok;
      inv_offer <= i2_ok || i0_ok || i1_ok;
      if (pass_valid && pass_ready) begin
        pass_valid <= 1'b0;
      end
      if (pass_issue) begin
        pass_valid <= 1'b1;
      end
      if (fwd_skip) begin
        fwd_ptr <= fwd_ptr + 4'd1;
      end
      if (inv_skip) begin
        inv_ptr <= inv_ptr + 4'd1;
      end
      if (pass_issue) begin
        case (issue_kind)
          PASS_F1: begin
            fwd_state <= FWD_F1;
            fb1_busy  <= 1'b1;
            if (fwd_offer_job.sp_first) begin
              region_count <= region_count + 2'd1;
            end
          end
          PASS_F2: begin
            if (fwd_offer_job.lfnst) begin
              fwd_state <= FWD_F2;
            end else begin
              fwd_state <= FWD_WAIT;
              fwd_ptr   <= fwd_ptr + 4'd1;
            end
          end
          PASS_F3: begin
            fwd_state <= FWD_WAIT;
            fwd_ptr   <= fwd_ptr + 4'd1;
          end
          PASS_I0: begin
            inv_state <= INV_I0;
          end
          PASS_I1: begin
            inv_state <= INV_I1;
            ib1_busy  <= 1'b1;
          end
          default: begin
            inv_state <= INV_WAIT;
            inv_ptr   <= inv_ptr + 4'd1;
          end
        endcase
      end

      // record pass completions
      if (pass_done) begin
        case (pass_done_kind)
          PASS_F1: begin
            fwd_state <= FWD_F1_DONE;
          end
          PASS_F2: begin
            fb1_busy <= 1'b0;
            if (done_entry.lfnst) begin
              fwd_state <= FWD_F2_DONE;
            end else begin
              fwd_done[pass_done_seq[2:0]] <= 1'b1;
            end
          end
          PASS_F3: begin
            fwd_done[pass_done_seq[2:0]] <= 1'b1;
          end
          PASS_I0: begin
            inv_state <= INV_I0_DONE;
          end
          PASS_I1: begin
            inv_state <= INV_I1_DONE;
          end
          default: begin
            ib1_busy <= 1'b0;
          end
        endcase
      end

      // count trials holding coefficients
      coef_holders <= coef_holders + {1'b0, holder_take} - {1'b0, holder_drop};
      if (holder_take) begin
        coef_exclusive <= fwd_offer_whole;
      end else if (holder_drop) begin
        coef_exclusive <= 1'b0;
      end

      // issue quantizer jobs
      quant_offer <= quant_here && !quant_entry.reject && fwd_done[quant_ptr[2:0]] && quant_room;
      if (q_valid && q_ready) begin
        q_valid <= 1'b0;
      end
      if (quant_issue) begin
        q_valid   <= 1'b1;
        quant_ptr <= quant_ptr + 4'd1;
        if (quant_offer_first) begin
          trial_slot <= quant_offer_slot;
        end
      end
      if (quant_skip) begin
        quant_ptr <= quant_ptr + 4'd1;
      end
      if (q_done) begin
        quant_done[q_done_seq[2:0]] <= 1'b1;
      end

      // take and return level slots
      slot_busy <= (slot_busy & ~(free_valid ? free_slots : 4'd0))
                   | (quant_issue && quant_offer_first ? quant_offer_take : 4'd0);

      // issue recon jobs
      if (r_valid && r_ready) begin
        r_valid                     <= 1'b0;
        recon_taken[r_job.seq[2:0]] <= 1'b1;
      end
      if (recon_issue) begin
        r_valid   <= 1'b1;
        recon_ptr <= recon_ptr + 4'd1;
      end
      if (r_done) begin
        recon_done[r_done_seq[2:0]] <= 1'b1;
        if (!entries[r_done_seq[2:0]].reject && entries[r_done_seq[2:0]].sp_last) begin
          trial_count <= trial_count + 16'd1;
        end
      end

      // retire and return the unit's half
      if (retire) begin
        retire_ptr                   <= retire_ptr + 4'd1;
        entry_valid[retire_ptr[2:0]] <= 1'b0;
        if (retire_entry.close) begin
          if (retire_entry.unit_log2w == 3'd5 && retire_entry.unit_log2h == 3'd5) begin
            half_busy <= 2'b00;
          end else begin
            half_busy[retire_entry.half] <= 1'b0;
          end
        end
      end
    end
  end

  // report status

  logic [7:0] lfnst_entries;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lfnst_entries[i] = entry_valid[i] && entries[i].lfnst && !recon_done[i];
    end
  end

  assign lfnst_in_flight = (hold_valid && hold_data[2:0] == KIND_LFNST)
                           || lfnst_queued != 3'd0 || lfnst_entries != 8'd0;

  assign busy = hold_valid || queue_count != 3'd0 || desc_valid || unit_open
                || alloc_ptr != retire_ptr || intake_busy;

endmodule
