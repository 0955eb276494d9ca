// Residual intake
module res_intake (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [87:0]  res_data,

  input  logic         task_valid,
  input  logic         task_keep,
  input  logic         task_inv,
  input  logic [5:0]   task_base,
  input  logic [2:0]   task_log2_beats,
  output logic         task_done,
  output logic         busy,

  output logic         fb0_req,
  output logic [5:0]   fb0_addr,
  output logic [255:0] fb0_wdata,
  input  logic         fb0_gnt,
  output logic         ib0_req,
  output logic [5:0]   ib0_addr,
  output logic [255:0] ib0_wdata,
  input  logic         ib0_gnt
);

  // port register
  logic        beat_valid;
  logic [87:0] beat_data;

  // current task
  logic        active;
  logic        keep;
  logic        inv;
  logic [7:0]  beats_left;
  logic [5:0]  address;

  // first beat of a word and the word waiting for its grant
  logic         half_valid;
  logic [127:0] half_data;
  logic         word_valid;
  logic         word_inv;
  logic [5:0]   word_addr;
  logic [255:0] word_data;

  logic [127:0] beat_wide;
  logic         word_granted;
  logic         stall;
  logic         take;
  logic         to_half;
  logic         to_word;
  logic         start;
  logic [7:0]   beats_left_next;
  logic         half_next;
  logic         word_next;
  logic         hold_next;
  logic         count_ok;
  logic         room;

  // sign-extend eight samples to 16 bits
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat_wide[16*i +: 16] = {{5{beat_data[11*i+10]}}, beat_data[11*i +: 11]};
    end
  end

  // move the port beat into the half or the word
  assign word_granted = word_valid && (word_inv ? ib0_gnt : fb0_gnt);
  assign stall        = beat_valid && keep && half_valid && word_valid && !word_granted;
  assign take         = beat_valid && !stall;
  assign to_half      = take && keep && !half_valid;
  assign to_word      = take && keep && half_valid;

  assign task_done = active && beats_left == 8'd0 && !half_valid && !word_valid;
  assign start     = task_valid && !active;

  assign beats_left_next = beats_left - {7'd0, take};
  assign half_next       = to_half || (half_valid && !to_word);
  assign word_next       = to_word || (word_valid && !word_granted);

  // Ready is registered, so assume the current cycle transfers a beat. The
  // port register, the half and the two-beat word then hold at most four beats.
  // Ready rises a cycle after a task starts, which keeps the task decode out
  // of this path.
  assign hold_next = stall || res_ready;
  assign count_ok  = beats_left_next > {7'd0, hold_next};
  assign room      = !(keep && half_next && word_next && hold_next);

  always_ff @(posedge clk) begin
    if (res_ready) begin
      beat_data <= res_data;
    end
    if (start) begin
      keep    <= task_keep;
      inv     <= task_inv;
      address <= task_base;
    end else if (to_word) begin
      address <= address + 6'd1;
    end
    if (to_half) begin
      half_data <= beat_wide;
    end
    if (to_word) begin
      word_data <= {beat_wide, half_data};
      word_addr <= address;
      word_inv  <= inv;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      res_ready  <= 1'b0;
      active     <= 1'b0;
      beats_left <= 8'd0;
      half_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      beat_valid <= stall || (res_valid && res_ready);
      res_ready  <= active && !task_done && count_ok && room;
      active     <= start || (active && !task_done);
      beats_left <= start ? 8'd1 << task_log2_beats : beats_left_next;
      half_valid <= half_next;
      word_valid <= word_next;
    end
  end

  assign busy = active || beat_valid;

  // drive the write clients
  assign fb0_req   = word_valid && !word_inv;
  assign fb0_addr  = word_addr;
  assign fb0_wdata = word_data;
  assign ib0_req   = word_valid && word_inv;
  assign ib0_addr  = word_addr;
  assign ib0_wdata = word_data;

endmodule
