// Quantizer trellis and survivor window
module dq_trellis (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              restart,
  input  logic              zero_first,
  input  logic              advance,
  input  logic              last,
  input  logic [3:0]        position,
  input  logic [3:0]        mask_right,
  input  logic [3:0]        mask_lower,
  input  logic [5:0][15:0]  bm_even,
  input  logic [5:0][15:0]  bm_odd,
  input  logic [5:0]        zero_even,
  input  logic [12:0]       lo,
  input  logic              step,
  input  logic              sign,

  output logic              pick,
  output logic [1:0]        pick_state,
  output logic              pick_reversed,
  output logic              group_done,

  input  logic [3:0]        read_slot,
  output logic [3:0]        read_take_second,
  output logic [3:0]        read_nonzero,
  output logic [3:0][1:0]   read_context,
  output logic [12:0]       read_lo,
  output logic              read_step,
  output logic              read_sign
);

  // window entry: survivor choice and level flag per next state,
  // context per source state, then the candidate base and sign
  typedef struct packed {
    logic [3:0]      take_second;
    logic [3:0]      nonzero;
    logic [3:0][1:0] context_count;
    logic [12:0]     lo;
    logic            step;
    logic            sign;
  } entry_t;

  // carry-lookahead sum, Kogge-Stone prefix
  function automatic logic [21:0] prefix_add(input logic [21:0] a, input logic [21:0] b, input logic carry_in);
    logic [21:0] generate_bits;
    logic [21:0] propagate_bits;
    logic [21:0] generate_next;
    logic [21:0] propagate_next;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 22; distance = distance * 2) begin
      for (int i = 0; i < 22; i++) begin
        if (i >= distance) begin
          generate_next[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
          propagate_next[i] = propagate_bits[i] & propagate_bits[i - distance];
        end else begin
          generate_next[i]  = generate_bits[i];
          propagate_next[i] = propagate_bits[i];
        end
      end
      generate_bits  = generate_next;
      propagate_bits = propagate_next;
    end
    return (a ^ b) ^ {generate_bits[20:0], carry_in};
  endfunction

  // a <= b: no borrow in b - a
  function automatic logic not_above(input logic [19:0] a, input logic [19:0] b);
    logic [21:0] difference;
    difference = prefix_add({2'b00, b}, {2'b00, ~a}, 1'b1);
    return difference[20];
  endfunction

  // (metric_b + bm_b) < (metric_a + bm_a), from the four operands in carry-save form:
  // bit 21 of metric_b + bm_b + ~metric_a + ~bm_a + 2 is clear exactly when the difference is negative
  function automatic logic sum_less(input logic [19:0] metric_a, input logic [15:0] bm_a,
                                    input logic [19:0] metric_b, input logic [15:0] bm_b);
    logic [21:0] x;
    logic [21:0] y;
    logic [21:0] z;
    logic [21:0] w;
    logic [21:0] sum_one;
    logic [21:0] majority_one;
    logic [21:0] carry_one;
    logic [21:0] sum_two;
    logic [21:0] majority_two;
    logic [21:0] carry_two;
    logic [21:0] total;
    x = {2'b00, metric_b};
    y = {6'd0, bm_b};
    z = {2'b00, ~metric_a};
    w = {6'b001111, ~bm_a};
    sum_one   = x ^ y ^ z;
    majority_one = (x & y) | (x & z) | (y & z);
    carry_one    = {majority_one[20:0], 1'b1};
    sum_two      = sum_one ^ carry_one ^ w;
    majority_two = (sum_one & carry_one) | (sum_one & w) | (carry_one & w);
    carry_two    = {majority_two[20:0], 1'b1};
    total     = prefix_add(sum_two, carry_two, 1'b0);
    return !total[21];
  endfunction

  logic             loop_clk;
  logic             window_clk;
  logic             load;
  logic [3:0][19:0] metric;
  logic [3:0]       valid;
  logic [3:0][3:0]  history;
  logic             reversed;
  entry_t           window [16];
  entry_t           staged;
  logic [3:0]       staged_slot;
  logic             staged_valid;

  // trellis registers run on an advance, a pick and a restart
  assign load = pick || restart;

  clock_gate u_loop_gate (
    .clk    (clk),
    .en     (advance || load || !rst_n),
    .scan_en(scan_en),
    .gclk   (loop_clk)
  );

  // branch metrics of each source state for its context
  logic [3:0][2:0]  context_hot;
  logic [3:0][15:0] source_even;
  logic [3:0][15:0] source_odd;
  logic [3:0]       source_zero;

  always_comb begin
    logic right_hit;
    logic lower_hit;
    int   base;
    for (int s = 0; s < 4; s++) begin
      right_hit = |(history[s] & mask_right);
      lower_hit = |(history[s] & mask_lower);
      context_hot[s] = {right_hit & lower_hit, right_hit ^ lower_hit, ~(right_hit | lower_hit)};
      base = 3 * (s >> 1);
      source_even[s] = ({16{context_hot[s][0]}} & bm_even[base])
                     | ({16{context_hot[s][1]}} & bm_even[base + 1])
                     | ({16{context_hot[s][2]}} & bm_even[base + 2]);
      source_odd[s]  = ({16{context_hot[s][0]}} & bm_odd[base])
                     | ({16{context_hot[s][1]}} & bm_odd[base + 1])
                     | ({16{context_hot[s][2]}} & bm_odd[base + 2]);
      source_zero[s] = (context_hot[s][0] & zero_even[base])
                     | (context_hot[s][1] & zero_even[base + 1])
                     | (context_hot[s][2] & zero_even[base + 2]);
    end
  end

  // A forced position allows level 0 only. It comes before any other position of its group,
  // so state 0 is the only valid one, its even branch takes 0 because the coefficient is
  // zeroed, and only the odd branch into state 2 must be dropped.
  logic forced;

  assign forced = zero_first && !position[3];

  assert property (@(posedge clk) disable iff (!rst_n) (advance && forced) |-> valid == 4'b0001);

  // add, compare, select
  // next state n is reached by branch (first[n], even or odd) or (second[n], odd or even):
  // 0: (0 even) (1 odd), 1: (2 even) (3 odd), 2: (0 odd) (1 even), 3: (2 odd) (3 even)
  logic [3:0][19:0] metric_next;
  logic [3:0]       valid_next;
  logic [3:0][3:0]  history_next;
  logic [3:0]       take_second;
  logic [3:0]       nonzero_next;

  always_comb begin
    int          first_source;
    int          second_source;
    logic        first_even;
    logic [15:0] first_bm;
    logic [15:0] second_bm;
    logic [21:0] first_sum;
    logic [21:0] second_sum;
    logic        first_nonzero;
    logic        second_nonzero;
    for (int n = 0; n < 4; n++) begin
      first_source  = (n & 1) * 2;
      second_source = first_source + 1;
      first_even    = n < 2;
      first_bm   = first_even ? source_even[first_source] : source_odd[first_source];
      second_bm  = first_even ? source_odd[second_source] : source_even[second_source];
      first_sum  = prefix_add({2'b00, metric[first_source]}, {6'd0, first_bm}, 1'b0);
      second_sum = prefix_add({2'b00, metric[second_source]}, {6'd0, second_bm}, 1'b0);
      first_nonzero  = first_even ? !source_zero[first_source] : 1'b1;
      second_nonzero = first_even ? 1'b1 : !source_zero[second_source];
      take_second[n] = !valid[first_source]
                       || (valid[second_source] && sum_less(metric[first_source], first_bm, metric[second_source], second_bm));
      valid_next[n]  = (valid[first_source] || valid[second_source]) && !(n == 2 && forced);
      if (take_second[n]) begin
        metric_next[n]  = second_sum[19:0];
        history_next[n] = {history[second_source][2:0], second_nonzero};
        nonzero_next[n] = second_nonzero;
      end else begin
        metric_next[n]  = first_sum[19:0];
        history_next[n] = {history[first_source][2:0], first_nonzero};
        nonzero_next[n] = first_nonzero;
      end
    end
  end

  // pick the lowest metric, lowest state on a tie; every state is valid
  // after a group's 16 positions
  logic [5:0] lowest_order;
  logic [1:0] lowest;

  always_comb begin
    lowest_order[0] = not_above(metric[0], metric[1]);
    lowest_order[1] = not_above(metric[0], metric[2]);
    lowest_order[2] = not_above(metric[0], metric[3]);
    lowest_order[3] = not_above(metric[1], metric[2]);
    lowest_order[4] = not_above(metric[1], metric[3]);
    lowest_order[5] = not_above(metric[2], metric[3]);
    if (lowest_order[0] && lowest_order[1] && lowest_order[2]) begin
      lowest = 2'd0;
    end else if (!lowest_order[0] && lowest_order[3] && lowest_order[4]) begin
      lowest = 2'd1;
    end else if (!lowest_order[1] && !lowest_order[3] && lowest_order[5]) begin
      lowest = 2'd2;
    end else begin
      lowest = 2'd3;
    end
  end

  // a group starts from its start state alone, with metric 0
  always_ff @(posedge loop_clk) begin
    for (int s = 0; s < 4; s++) begin
      metric[s]  <= load ? 20'd0 : metric_next[s];
      valid[s]   <= load ? (restart ? s == 0 : lowest == 2'(s)) : valid_next[s];
    end
    history <= history_next;
  end

  // groups alternate their slot order so that the next group overwrites
  // each slot after the traceback has read it
  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      reversed <= 1'b0;
    end else if (advance && last) begin
      reversed <= !reversed;
    end
  end

  always_ff @(posedge loop_clk) begin
    if (advance) begin
      staged.take_second <= take_second;
      staged.nonzero     <= nonzero_next;
      for (int s = 0; s < 4; s++) begin
        staged.context_count[s] <= {context_hot[s][2], context_hot[s][1]};
      end
      staged.lo   <= lo;
      staged.step <= step;
      staged.sign <= sign;
      staged_slot <= reversed ? ~position : position;
    end
  end

  // the traceback loads the best state and the group's slot order at the pick
  assign pick_state    = lowest;
  assign pick_reversed = !reversed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick         <= 1'b0;
      group_done   <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      pick         <= advance && last;
      group_done   <= pick;
      staged_valid <= advance;
    end
  end

  // survivor window, written a cycle after its position
  clock_gate u_window_gate (
    .clk    (clk),
    .en     (staged_valid || !rst_n),
    .scan_en(scan_en),
    .gclk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      if (staged_slot == 4'(slot)) begin
        window[slot] <= staged;
      end
    end
  end

  // window read for the traceback
  entry_t read_entry;

  assign read_entry       = window[read_slot];
  assign read_take_second = read_entry.take_second;
  assign read_nonzero     = read_entry.nonzero;
  assign read_context     = read_entry.context_count;
  assign read_lo          = read_entry.lo;
  assign read_step        = read_entry.step;
  assign read_sign        = read_entry.sign;

endmodule
