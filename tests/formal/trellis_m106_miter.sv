// Trellis mutant 106 equivalence miter

module trellis_m106_miter (
  input logic              clk,
  input logic              rst_n,
  input logic              scan_en,
  input logic              restart,
  input logic              advance,
  input logic              last,
  input logic [3:0]        position,
  input logic [3:0]        mask_right,
  input logic [3:0]        mask_lower,
  input logic [5:0][15:0]  bm_even,
  input logic [5:0][15:0]  bm_odd,
  input logic [5:0]        zero_even,
  input logic [12:0]       lo,
  input logic              step,
  input logic              sign,
  input logic [3:0]        read_slot
);

  logic            reference_pick;
  logic [1:0]      reference_pick_state;
  logic            reference_pick_reversed;
  logic            reference_group_done;
  logic [3:0]      reference_take_second;
  logic [3:0]      reference_nonzero;
  logic [3:0][1:0] reference_context;
  logic [12:0]     reference_lo;
  logic            reference_step;
  logic            reference_sign;

  logic            mutant_pick;
  logic [1:0]      mutant_pick_state;
  logic            mutant_pick_reversed;
  logic            mutant_group_done;
  logic [3:0]      mutant_take_second;
  logic [3:0]      mutant_nonzero;
  logic [3:0][1:0] mutant_context;
  logic [12:0]     mutant_lo;
  logic            mutant_step;
  logic            mutant_sign;

  // The proof runs with multiclock on and clk free, so the latch and AND gate
  // of the cell model decide every gated edge. A global clock with the gates
  // rewritten as enables would replace the very logic under test.
  dq_trellis u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (restart),
    .advance         (advance),
    .last            (last),
    .position        (position),
    .mask_right      (mask_right),
    .mask_lower      (mask_lower),
    .bm_even         (bm_even),
    .bm_odd          (bm_odd),
    .zero_even       (zero_even),
    .lo              (lo),
    .step            (step),
    .sign            (sign),
    .pick            (reference_pick),
    .pick_state      (reference_pick_state),
    .pick_reversed   (reference_pick_reversed),
    .group_done      (reference_group_done),
    .read_slot       (read_slot),
    .read_take_second(reference_take_second),
    .read_nonzero    (reference_nonzero),
    .read_context    (reference_context),
    .read_lo         (reference_lo),
    .read_step       (reference_step),
    .read_sign       (reference_sign)
  );

  dq_trellis_m106 u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .restart         (restart),
    .advance         (advance),
    .last            (last),
    .position        (position),
    .mask_right      (mask_right),
    .mask_lower      (mask_lower),
    .bm_even         (bm_even),
    .bm_odd          (bm_odd),
    .zero_even       (zero_even),
    .lo              (lo),
    .step            (step),
    .sign            (sign),
    .pick            (mutant_pick),
    .pick_state      (mutant_pick_state),
    .pick_reversed   (mutant_pick_reversed),
    .group_done      (mutant_group_done),
    .read_slot       (read_slot),
    .read_take_second(mutant_take_second),
    .read_nonzero    (mutant_nonzero),
    .read_context    (mutant_context),
    .read_lo         (mutant_lo),
    .read_step       (mutant_step),
    .read_sign       (mutant_sign)
  );

  // hold scan_en low for functional mode
  always_comb begin
    assume (!scan_en);
  end

  // track slots written after an advance since the last reset
  // The window also writes on reset cycles. There the mutant stores what it
  // loaded on the previous loop clock (a pick, restart or reset) instead of
  // the last advance, so after a reset a slot is compared only once an
  // advance has rewritten it.
  logic [15:0] window_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_fresh <= '0;
    end else if (u_reference.staged_valid) begin
      window_fresh[u_reference.staged_slot] <= 1'b1;
    end
  end

  // Start both copies from one arbitrary common state instead of a reset
  // sequence, because the metrics, the history and the window have no reset.
  // rst_n stays free for the whole run, so a reset at any time is covered.
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (u_reference.metric       == u_mutant.metric);
      assume (u_reference.valid        == u_mutant.valid);
      assume (u_reference.history      == u_mutant.history);
      assume (u_reference.reversed     == u_mutant.reversed);
      assume (u_reference.staged       == u_mutant.staged);
      assume (u_reference.staged_slot  == u_mutant.staged_slot);
      assume (u_reference.staged_valid == u_mutant.staged_valid);
      assume (u_reference.pick         == u_mutant.pick);
      assume (u_reference.group_done   == u_mutant.group_done);
      assume (u_reference.window       == u_mutant.window);
      assume (u_reference.u_loop_gate.u_icg.enable_latched == u_mutant.u_loop_gate.u_icg.enable_latched);
      assume (u_reference.u_window_gate.u_icg.enable_latched == u_mutant.u_window_gate.u_icg.enable_latched);
      assume (window_fresh == '1);
    end
  end

  // EVERY_SLOT compares every slot, which must fail on the reset write
  logic compare_read;

`ifdef EVERY_SLOT
  assign compare_read = 1'b1;
`else
  assign compare_read = window_fresh[read_slot];
`endif

  // compare the outputs
  always_comb begin
    assert (mutant_pick          == reference_pick);
    assert (mutant_pick_state    == reference_pick_state);
    assert (mutant_pick_reversed == reference_pick_reversed);
    assert (mutant_group_done    == reference_group_done);
    if (compare_read) begin
      assert (mutant_take_second == reference_take_second);
      assert (mutant_nonzero     == reference_nonzero);
      assert (mutant_context     == reference_context);
      assert (mutant_lo          == reference_lo);
      assert (mutant_step        == reference_step);
      assert (mutant_sign        == reference_sign);
    end
  end

endmodule
