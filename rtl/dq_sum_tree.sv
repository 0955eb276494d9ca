// Carry-save reduction of several addends to two
module dq_sum_tree #(
  parameter int WIDTH = 16,
  parameter int ROWS  = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // each level turns every three rows into two
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_after(l);
    logic [WIDTH-1:0] rows_at [COUNT];

    if (l == 0) begin : load
      for (genvar r = 0; r < ROWS; r++) begin : row
        assign rows_at[r] = rows[r];
      end
    end else begin : reduce
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS   = PREVIOUS / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;
        assign x = level[l - 1].rows_at[3 * g];
        assign y = level[l - 1].rows_at[3 * g + 1];
        assign z = level[l - 1].rows_at[3 * g + 2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign rows_at[2 * g]     = x ^ y ^ z;
        assign rows_at[2 * g + 1] = {majority[WIDTH-2:0], 1'b0};
      end
      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign rows_at[r - GROUPS] = level[l - 1].rows_at[r];
      end
    end
  end

  assign sum   = level[LEVELS].rows_at[0];
  assign carry = level[LEVELS].rows_at[1];

endmodule
