// Quantizer branch metrics
module dq_branch (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [15:0]        lambda_t,
  input  logic [95:0]        rate_sig,
  input  logic [47:0]        rate_gt1,
  input  logic [14:0]        step_scale,
  input  logic [3:0]         step_shift,
  input  logic               zero_first,

  input  logic               start,
  input  logic [255:0]       tile,
  input  logic               freeze,
  output logic               scale_ready,
  output logic               start_ready,
  output logic               extract_done,

  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic [3:0]         out_position,
  output logic [3:0]         out_mask_right,
  output logic [3:0]         out_mask_lower,
  output logic [5:0][15:0]   out_bm_even,
  output logic [5:0][15:0]   out_bm_odd,
  output logic [5:0]         out_zero,
  output logic [12:0]        out_lo,
  output logic               out_step,
  output logic               out_sign
);

  // tile slot and neighbour offsets of each position in processing order
  function automatic logic [3:0] position_slot(input logic [3:0] position);
    case (position)
      4'd0:    return 4'd15;
      4'd1:    return 4'd11;
      4'd2:    return 4'd14;
      4'd3:    return 4'd7;
      4'd4:    return 4'd10;
      4'd5:    return 4'd13;
      4'd6:    return 4'd3;
      4'd7:    return 4'd6;
      4'd8:    return 4'd9;
      4'd9:    return 4'd12;
      4'd10:   return 4'd2;
      4'd11:   return 4'd5;
      4'd12:   return 4'd8;
      4'd13:   return 4'd1;
      4'd14:   return 4'd4;
      default: return 4'd0;
    endcase
  endfunction

  // one-hot: bit n means the neighbour was processed n+1 positions earlier
  function automatic logic [3:0] right_mask(input logic [3:0] position);
    case (position)
      4'd2:                       return 4'b0010;
      4'd4, 4'd5, 4'd13, 4'd14:   return 4'b0100;
      4'd7, 4'd8, 4'd9, 4'd10,
      4'd11, 4'd12:               return 4'b1000;
      4'd15:                      return 4'b0010;
      default:                    return 4'b0000;
    endcase
  endfunction

  function automatic logic [3:0] lower_mask(input logic [3:0] position);
    case (position)
      4'd1, 4'd15:                return 4'b0001;
      4'd3, 4'd4, 4'd13, 4'd14:   return 4'b0010;
      4'd6, 4'd7, 4'd8, 4'd10,
      4'd11, 4'd12:               return 4'b0100;
      default:                    return 4'b0000;
    endcase
  endfunction

  function automatic logic [3:0] top_bit(input logic [13:0] value);
    logic [3:0] index;
    index = 4'd0;
    for (int b = 1; b < 14; b++) begin
      if (value[b]) begin
        index = 4'(b);
      end
    end
    return index;
  endfunction

  function automatic logic [6:0] small_square(input logic [5:0] magnitude);
    logic [10:0] square;
    square = 11'(magnitude) * 11'(magnitude);
    return 7'(square >> 4);
  endfunction

  // rate constants scaled by lambda, refreshed round robin, one every cycle
  // entries 0-5: lambda * sig_lo[c] >> 8, for level 0
  // entries 6-11: lambda * (sig_hi + 16 + gt1_lo) >> 5, for level 1
  // entries 12-17: lambda * (sig_hi + 16 + gt1_hi + 16) >> 5, for levels 2 and up before 32 log2(k - 1);
  // the 5 bits dropped never carry, because every other term is a multiple of 32
  logic [4:0]        scale_index;
  logic [9:0]        scale_operand;
  logic [9:0]        scale_operand_next;
  logic [4:0]        operand_slot;
  logic              operand_valid;
  logic [4:0]        tree_slot;
  logic              tree_valid;
  logic [9:0][25:0]  scale_rows;
  logic [25:0]       scale_tree_sum;
  logic [25:0]       scale_tree_carry;
  logic [25:0]       scale_sum;
  logic [25:0]       scale_carry;
  logic [25:0]       scale_product;
  logic              scale_unused;
  logic [5:0][15:0]  scale_zero;
  logic [5:0][20:0]  scale_one;
  logic [5:0][20:0]  scale_more;

  always_comb begin
    logic [2:0] context_index;
    logic [1:0] nz;
    context_index = '0;
    nz = '0;
    scale_operand_next = '0;
    if (scale_index < 5'd6) begin
      scale_operand_next = {2'b00, rate_sig[16*scale_index +: 8]};
    end else if (scale_index < 5'd12) begin
      context_index = 3'(scale_index - 5'd6);
      nz = (context_index >= 3'd3) ? 2'(context_index - 3'd3) : 2'(context_index);
      scale_operand_next = 10'(rate_sig[16*context_index+8 +: 8]) + 10'd16 + 10'(rate_gt1[16*nz +: 8]);
    end else begin
      context_index = 3'(scale_index - 5'd12);
      nz = (context_index >= 3'd3) ? 2'(context_index - 3'd3) : 2'(context_index);
      scale_operand_next = 10'(rate_sig[16*context_index+8 +: 8]) + 10'd32 + 10'(rate_gt1[16*nz+8 +: 8]);
    end
  end

  always_comb begin
    for (int b = 0; b < 10; b++) begin
      scale_rows[b] = scale_operand[b] ? 26'(lambda_t) << b : 26'd0;
    end
  end

  dq_sum_tree #(.WIDTH(26), .ROWS(10)) u_scale_tree (
    .rows (scale_rows),
    .sum  (scale_tree_sum),
    .carry(scale_tree_carry)
  );

  dq_adder #(.WIDTH(26)) u_scale_add (
    .a        (scale_sum),
    .b        (scale_carry),
    .carry_in (1'b0),
    .sum      (scale_product),
    .carry_out(scale_unused)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_index   <= '0;
      operand_valid <= 1'b0;
      tree_valid    <= 1'b0;
      scale_ready   <= 1'b0;
    end else begin
      scale_index   <= (scale_index == 5'd17) ? 5'd0 : scale_index + 5'd1;
      operand_valid <= 1'b1;
      tree_valid    <= operand_valid;
      if (tree_valid && tree_slot == 5'd17) begin
        scale_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scale_operand <= scale_operand_next;
    operand_slot  <= scale_index;
    scale_sum     <= scale_tree_sum;
    scale_carry   <= scale_tree_carry;
    tree_slot     <= operand_slot;
    for (int e = 0; e < 6; e++) begin
      if (tree_slot == 5'(e)) begin
        scale_zero[e] <= scale_product[23:8];
      end
      if (tree_slot == 5'(e + 6)) begin
        scale_one[e] <= scale_product[25:5];
      end
      if (tree_slot == 5'(e + 12)) begin
        scale_more[e] <= scale_product[25:5];
      end
    end
  end

  // pipeline clock, stopped while frozen or empty
  logic pipe_clk;
  logic pipe_enable;
  logic extract_active;
  logic [3:0] extract_position;
  logic e_valid;
  logic m_valid;
  logic p_valid;
  logic u_valid;
  logic c_valid;
  logic l_valid;
  logic b_valid;
  logic busy;

  assign busy = extract_active | e_valid | m_valid | p_valid | u_valid | c_valid | l_valid | b_valid | out_valid;
  assign pipe_enable = (!freeze && (start || busy)) || !rst_n;

  clock_gate u_pipe_gate (
    .clk    (clk),
    .en     (pipe_enable),
    .scan_en(scan_en),
    .gclk   (pipe_clk)
  );

  // extract one coefficient a cycle; a start is taken only after the last one,
  // which leaves the cycle the trellis needs to pick its best state
  assign start_ready  = !extract_active && !freeze;
  assign extract_done = extract_active && extract_position == 4'd15 && !freeze;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      extract_active   <= 1'b0;
      extract_position <= '0;
    end else begin
      if (start && start_ready) begin
        extract_active   <= 1'b1;
        extract_position <= '0;
      end else if (extract_active) begin
        extract_position <= extract_position + 4'd1;
        if (extract_position == 4'd15) begin
          extract_active <= 1'b0;
        end
      end
    end
  end

  // stage E: coefficient magnitude and sign; a 4x4 or 8x8 LFNST block takes zero
  // at its first eight positions, which the forward LFNST does not keep
  logic [3:0]  e_position;
  logic [15:0] e_magnitude;
  logic        e_sign;
  logic [15:0] coefficient;
  logic [15:0] magnitude;
  logic        magnitude_unused;

  assign coefficient = tile[16*position_slot(extract_position) +: 16];

  dq_adder #(.WIDTH(16)) u_absolute (
    .a        (coefficient ^ {16{coefficient[15]}}),
    .b        (16'd0),
    .carry_in (coefficient[15]),
    .sum      (magnitude),
    .carry_out(magnitude_unused)
  );

  // stage M: |c| QS in carry-save form
  logic [3:0]        m_position;
  logic              m_sign;
  logic [30:0]       m_sum;
  logic [30:0]       m_carry;
  logic [14:0][30:0] product_rows;
  logic [30:0]       product_tree_sum;
  logic [30:0]       product_tree_carry;

  always_comb begin
    for (int b = 0; b < 15; b++) begin
      product_rows[b] = step_scale[b] ? 31'(e_magnitude) << b : 31'd0;
    end
  end

  dq_sum_tree #(.WIDTH(31), .ROWS(15)) u_product_tree (
    .rows (product_rows),
    .sum  (product_tree_sum),
    .carry(product_tree_carry)
  );

  // stage P: full product
  logic [3:0]  p_position;
  logic        p_sign;
  logic [30:0] p_product;
  logic [30:0] product;
  logic        product_unused;

  dq_adder #(.WIDTH(31)) u_product_add (
    .a        (m_sum),
    .b        (m_carry),
    .carry_in (1'b0),
    .sum      (product),
    .carry_out(product_unused)
  );

  // stage U: scaled magnitude
  logic [3:0]  u_position;
  logic [17:0] u_value;
  logic        u_sign;
  logic [19:0] u_shifted;

  assign u_shifted = 20'(p_product >> (5'd10 + 5'(step_shift)));

  // stage C: candidates, distortions and log2 terms per quantizer;
  // lo is u >> 5 for quantizer 0 and that plus u[4] for quantizer 1, and
  // E - 1 and O - 1 are lo or lo - 1, so only log2 of lo - 1, lo and lo + 1 are needed
  logic [3:0]       c_position;
  logic [12:0]      c_lo;
  logic             c_step;
  logic             c_sign;
  logic             c_far;
  logic [19:0]      c_square_sum;
  logic [19:0]      c_square_carry;
  logic [1:0][6:0]  c_dist_even;
  logic [1:0][6:0]  c_dist_odd;
  logic [1:0][3:0]  c_log_even;
  logic [1:0][3:0]  c_log_odd;
  logic [1:0]       c_even_zero;
  logic [1:0]       c_odd_one;

  logic [12:0]      lo_base;
  logic [3:0]       log_less;
  logic [3:0]       log_same;
  logic [3:0]       log_more;
  logic [1:0]       lo_odd;
  logic [1:0][3:0]  log_lo;
  logic [1:0][3:0]  log_lo_less;
  logic [1:0][6:0]  dist_near;
  logic [1:0][6:0]  dist_far;
  logic [4:0]       offset_one;
  logic [9:0][19:0] square_rows;
  logic [19:0]      square_tree_sum;
  logic [19:0]      square_tree_carry;

  assign lo_base    = u_value[17:5];
  assign offset_one = {~u_value[4], u_value[3:0]};

  always_comb begin
    log_less = top_bit({1'b0, lo_base - 13'd1});
    log_same = top_bit({1'b0, lo_base});
    log_more = top_bit({1'b0, lo_base} + 14'd1);
    lo_odd[0] = lo_base[0];
    lo_odd[1] = lo_base[0] ^ u_value[4];
    log_lo[0]      = log_same;
    log_lo_less[0] = log_less;
    log_lo[1]      = u_value[4] ? log_more : log_same;
    log_lo_less[1] = u_value[4] ? log_same : log_less;
    dist_near[0] = small_square({1'b0, u_value[4:0]});
    dist_far[0]  = small_square(6'd32 - {1'b0, u_value[4:0]});
    dist_near[1] = small_square({1'b0, offset_one});
    dist_far[1]  = small_square(6'd32 - {1'b0, offset_one});
    for (int b = 0; b < 10; b++) begin
      square_rows[b] = u_value[b] ? 20'(u_value[9:0]) << b : 20'd0;
    end
  end

  dq_sum_tree #(.WIDTH(20), .ROWS(10)) u_square_tree (
    .rows (square_rows),
    .sum  (square_tree_sum),
    .carry(square_tree_carry)
  );

  // stage L: distortion of level 0, and lambda log2(k - 1) + 8 D for E and O, in units of 32
  logic [3:0]        l_position;
  logic [12:0]       l_lo;
  logic              l_step;
  logic              l_sign;
  logic [15:0]       l_dist_zero;
  logic [1:0][19:0]  l_term_even;
  logic [1:0][19:0]  l_term_odd;
  logic [1:0]        l_even_zero;
  logic [1:0]        l_odd_one;

  logic [19:0]       square;
  logic              square_unused;
  logic [1:0][19:0]  term_even;
  logic [1:0][19:0]  term_odd;

  dq_adder #(.WIDTH(20)) u_square_add (
    .a        (c_square_sum),
    .b        (c_square_carry),
    .carry_in (1'b0),
    .sum      (square),
    .carry_out(square_unused)
  );

  for (genvar q = 0; q < 2; q++) begin : quantizer
    logic [4:0][19:0] even_rows;
    logic [4:0][19:0] odd_rows;
    logic [19:0]      even_tree_sum;
    logic [19:0]      even_tree_carry;
    logic [19:0]      odd_tree_sum;
    logic [19:0]      odd_tree_carry;
    logic             even_unused;
    logic             odd_unused;

    // level 1 has no log2 term
    always_comb begin
      for (int b = 0; b < 4; b++) begin
        even_rows[b] = c_log_even[q][b] ? 20'(lambda_t) << b : 20'd0;
        odd_rows[b]  = (c_log_odd[q][b] && !c_odd_one[q]) ? 20'(lambda_t) << b : 20'd0;
      end
      even_rows[4] = {10'd0, c_dist_even[q], 3'd0};
      odd_rows[4]  = {10'd0, c_dist_odd[q], 3'd0};
    end

    dq_sum_tree #(.WIDTH(20), .ROWS(5)) u_even_tree (
      .rows (even_rows),
      .sum  (even_tree_sum),
      .carry(even_tree_carry)
    );

    dq_sum_tree #(.WIDTH(20), .ROWS(5)) u_odd_tree (
      .rows (odd_rows),
      .sum  (odd_tree_sum),
      .carry(odd_tree_carry)
    );

    dq_adder #(.WIDTH(20)) u_even_add (
      .a        (even_tree_sum),
      .b        (even_tree_carry),
      .carry_in (1'b0),
      .sum      (term_even[q]),
      .carry_out(even_unused)
    );

    dq_adder #(.WIDTH(20)) u_odd_add (
      .a        (odd_tree_sum),
      .b        (odd_tree_carry),
      .carry_in (1'b0),
      .sum      (term_odd[q]),
      .carry_out(odd_unused)
    );
  end

  // stage B: branch metrics for levels 0, E and O per quantizer and context
  logic [3:0]       b_position;
  logic [12:0]      b_lo;
  logic             b_step;
  logic             b_sign;
  logic [5:0][15:0] b_metric_zero;
  logic [5:0][15:0] b_metric_even;
  logic [5:0][15:0] b_metric_odd;
  logic [1:0]       b_even_zero;

  logic [5:0][15:0] metric_zero;
  logic [5:0][15:0] metric_even;
  logic [5:0][15:0] metric_odd;
  logic [5:0]       zero_wins;

  for (genvar e = 0; e < 6; e++) begin : metric_set
    localparam int Q = e / 3;
    logic [16:0] zero_sum;
    logic        zero_unused;
    logic [20:0] even_sum;
    logic        even_carry;
    logic [20:0] odd_sum;
    logic        odd_carry;

    dq_adder #(.WIDTH(17)) u_zero_add (
      .a        ({1'b0, l_dist_zero}),
      .b        ({1'b0, scale_zero[e]}),
      .carry_in (1'b0),
      .sum      (zero_sum),
      .carry_out(zero_unused)
    );

    dq_adder #(.WIDTH(21)) u_even_add (
      .a        (scale_more[e]),
      .b        ({1'b0, l_term_even[Q]}),
      .carry_in (1'b0),
      .sum      (even_sum),
      .carry_out(even_carry)
    );

    dq_adder #(.WIDTH(21)) u_odd_add (
      .a        (l_odd_one[Q] ? scale_one[e] : scale_more[e]),
      .b        ({1'b0, l_term_odd[Q]}),
      .carry_in (1'b0),
      .sum      (odd_sum),
      .carry_out(odd_carry)
    );

    assign metric_zero[e] = zero_sum[16] ? 16'hffff : zero_sum[15:0];
    assign metric_even[e] = (even_carry || |even_sum[20:19]) ? 16'hffff : even_sum[18:3];
    assign metric_odd[e]  = (odd_carry || |odd_sum[20:19]) ? 16'hffff : odd_sum[18:3];
  end

  // stage V: the even branch takes 0 or E, 0 on a tie or when E is 0
  for (genvar e = 0; e < 6; e++) begin : even_choice
    logic [15:0] compare_unused;
    logic        even_not_below;

    // no borrow in E - 0 when E's metric is at least 0's
    dq_adder #(.WIDTH(16)) u_compare (
      .a        (b_metric_even[e]),
      .b        (~b_metric_zero[e]),
      .carry_in (1'b1),
      .sum      (compare_unused),
      .carry_out(even_not_below)
    );

    assign zero_wins[e] = b_even_zero[e / 3] || even_not_below;
  end

  // valid bits
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      e_valid   <= 1'b0;
      m_valid   <= 1'b0;
      p_valid   <= 1'b0;
      u_valid   <= 1'b0;
      c_valid   <= 1'b0;
      l_valid   <= 1'b0;
      b_valid   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      e_valid   <= extract_active;
      m_valid   <= e_valid;
      p_valid   <= m_valid;
      u_valid   <= p_valid;
      c_valid   <= u_valid;
      l_valid   <= c_valid;
      b_valid   <= l_valid;
      out_valid <= b_valid;
    end
  end

  // datapath
  always_ff @(posedge pipe_clk) begin
    e_position  <= extract_position;
    e_sign      <= coefficient[15];
    e_magnitude <= (zero_first && !extract_position[3]) ? 16'd0 : magnitude;

    m_position <= e_position;
    m_sign     <= e_sign;
    m_sum      <= product_tree_sum;
    m_carry    <= product_tree_carry;

    p_position <= m_position;
    p_sign     <= m_sign;
    p_product  <= product;

    u_position <= p_position;
    u_sign     <= p_sign;
    u_value    <= (|u_shifted[19:18]) ? 18'h3ffff : u_shifted[17:0];

    c_position     <= u_position;
    c_lo           <= lo_base;
    c_step         <= u_value[4];
    c_sign         <= u_sign;
    c_far          <= |u_value[17:10];
    c_square_sum   <= square_tree_sum;
    c_square_carry <= square_tree_carry;
    for (int q = 0; q < 2; q++) begin
      c_dist_even[q] <= lo_odd[q] ? dist_far[q] : dist_near[q];
      c_dist_odd[q]  <= lo_odd[q] ? dist_near[q] : dist_far[q];
      c_log_even[q]  <= lo_odd[q] ? log_lo[q] : log_lo_less[q];
      c_log_odd[q]   <= lo_odd[q] ? log_lo_less[q] : log_lo[q];
    end
    c_even_zero[0] <= lo_base == 13'd0;
    c_even_zero[1] <= lo_base == 13'd0 && !u_value[4];
    c_odd_one[0]   <= lo_base[12:1] == 12'd0;
    c_odd_one[1]   <= lo_base == 13'd0 || (lo_base == 13'd1 && !u_value[4]);

    l_position  <= c_position;
    l_lo        <= c_lo;
    l_step      <= c_step;
    l_sign      <= c_sign;
    l_dist_zero <= c_far ? 16'hffff : square[19:4];
    l_term_even <= term_even;
    l_term_odd  <= term_odd;
    l_even_zero <= c_even_zero;
    l_odd_one   <= c_odd_one;

    b_position    <= l_position;
    b_lo          <= l_lo;
    b_step        <= l_step;
    b_sign        <= l_sign;
    b_metric_zero <= metric_zero;
    b_metric_even <= metric_even;
    b_metric_odd  <= metric_odd;
    b_even_zero   <= l_even_zero;

    out_position   <= b_position;
    out_first      <= b_position == 4'd0;
    out_last       <= b_position == 4'd15;
    out_mask_right <= right_mask(b_position);
    out_mask_lower <= lower_mask(b_position);
    for (int e = 0; e < 6; e++) begin
      out_bm_even[e] <= zero_wins[e] ? b_metric_zero[e] : b_metric_even[e];
    end
    out_bm_odd     <= b_metric_odd;
    out_zero       <= zero_wins;
    out_lo         <= b_lo;
    out_step       <= b_step;
    out_sign       <= b_sign;
  end

endmodule
