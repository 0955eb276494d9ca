// Quantizer traceback
module dq_traceback (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             load,
  input  logic [1:0]       load_state,
  input  logic             load_reversed,
  input  logic [5:0]       load_group,
  input  logic             start,
  output logic             active,

  output logic [3:0]       read_slot,
  input  logic [3:0]       read_take_second,
  input  logic [3:0]       read_nonzero,
  input  logic [3:0][1:0]  read_context,
  input  logic [12:0]      read_lo,
  input  logic             read_step,
  input  logic             read_sign,

  output logic             out_valid,
  output logic [3:0]       out_position,
  output logic [13:0]      out_level,
  output logic             out_sign,
  output logic             out_quantizer,
  output logic [1:0]       out_context,
  output logic [5:0]       out_group
);

  // the group is loaded when the trellis picks its best state, and step 0 runs
  // in the start cycle, level with the next group's first position
  logic [3:0] step_count;
  logic [1:0] state;
  logic       reversed;
  logic [5:0] group;
  logic       stepping;

  assign stepping = start || active;

  // positions go from 15 down to 0
  assign read_slot = reversed ? step_count : ~step_count;

  // previous state is {state[0], choice}, the branch is odd when choice differs from state[1];
  // the level is lo, plus the quantizer 1 step, plus 1 to reach the branch's parity
  logic        choice;
  logic [1:0]  previous;
  logic        odd;
  logic        step_up;
  logic        parity_up;
  logic [13:0] candidate;
  logic        candidate_unused;
  logic [13:0] level;

  always_comb begin
    choice    = read_take_second[state];
    previous  = {state[0], choice};
    odd       = choice ^ state[1];
    step_up   = state[0] & read_step;
    parity_up = odd ^ read_lo[0] ^ step_up;
  end

  dq_adder #(.WIDTH(14)) u_candidate (
    .a        ({1'b0, read_lo}),
    .b        ({12'd0, step_up & parity_up, step_up ^ parity_up}),
    .carry_in (1'b0),
    .sum      (candidate),
    .carry_out(candidate_unused)
  );

  assign level = (odd || read_nonzero[state]) ? candidate : 14'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      out_valid  <= 1'b0;
      step_count <= '0;
    end else begin
      out_valid <= stepping;
      if (load) begin
        step_count <= '0;
      end else if (stepping) begin
        step_count <= step_count + 4'd1;
        active     <= step_count != 4'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      state    <= load_state;
      reversed <= load_reversed;
      group    <= load_group;
    end else if (stepping) begin
      state <= previous;
    end
    out_position  <= ~step_count;
    out_level     <= level;
    out_sign      <= read_sign;
    out_quantizer <= state[0];
    out_context   <= read_context[previous];
    out_group     <= group;
  end

endmodule
