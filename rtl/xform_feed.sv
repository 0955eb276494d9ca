// Lane input feed: line register, input selection and group delays
module xform_feed
  import xform_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_lanes,
  input  logic                    clk_low,
  input  logic                    clk_high,
  input  logic              [3:0] select_next,
  input  logic              [2:0] step_next,
  input  logic                    first_next,
  input  logic                    column_half_next,
  input  logic                    row_high_next,
  input  logic              [1:0] tile_row_next,
  input  logic                    pre_add_next,
  input  logic                    unstaggered_next,
  input  logic              [1:0] high_source_next,
  input  logic              [1:0] line_source,
  input  logic                    low_load,
  input  logic                    high_load,
  input  logic              [2:0] shift_mode,
  input  logic            [255:0] fb0_word,
  input  logic            [255:0] ib0_word,
  input  logic            [255:0] fb1_word,
  input  logic            [255:0] ib1_word,
  output logic        [7:0][16:0] feed
);

  // operand sources: line positions 0 to 31, then memory m slot s at 32 + 16 m + s
  localparam int SOURCES = 96;

  typedef logic [SOURCES-1:0] source_hot_t;

  logic [15:0] line_low [16];
  logic [15:0] line_high [16];
  logic [15:0] line [32];
  logic [255:0] line_word;
  logic [15:0] source [SOURCES];
  source_hot_t x_next [4];
  source_hot_t y_next [4];
  source_hot_t z_next [4];
  source_hot_t x_hot [4];
  source_hot_t y_hot [4];
  source_hot_t z_hot [4];
  logic [15:0] x_value [4];
  logic [15:0] y_value [4];
  logic [15:0] z_value [4];
  logic [16:0] value [8];
  logic        unstaggered [2:7];
  logic [16:0] delay1 [2:7];
  logic [16:0] delay2 [4:7];
  logic [16:0] delay3 [6:7];
  logic [16:0] delay0 [8];

  function automatic logic [255:0] capture(input logic [1:0] memory, input logic [255:0] fb0,
                                            input logic [255:0] ib0, input logic [255:0] fb1,
                                            input logic [255:0] ib1);
    case (memory)
      MEM_FB0: return fb0;
      MEM_IB0: return ib0;
      MEM_FB1: return fb1;
      default: return ib1;
    endcase
  endfunction

  function automatic logic [15:0] slot(input logic [255:0] word, input logic [3:0] index);
    return word[16 * index +: 16];
  endfunction

  // line register loads, the two halves never in the same step
  assign line_word = capture(line_source, fb0_word, ib0_word, fb1_word, ib1_word);

  always_ff @(posedge clk_low) begin
    for (int p = 0; p < 16; p++) begin
      if (low_load) begin
        line_low[p] <= slot(line_word, 4'(p));
      end else if (shift_left(p)) begin
        line_low[p] <= line[p + 1];
      end else if (p > 0) begin
        line_low[p] <= line[p - 1];
      end
    end
  end

  always_ff @(posedge clk_high) begin
    for (int p = 16; p < 32; p++) begin
      if (high_load) begin
        line_high[p - 16] <= slot(line_word, 4'(p - 16));
      end else if (shift_left(p)) begin
        if (p < 31) begin
          line_high[p - 16] <= line[p + 1];
        end
      end else begin
        line_high[p - 16] <= line[p - 1];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      line[p]      = line_low[p];
      line[p + 16] = line_high[p];
    end
  end

  function automatic logic shift_left(input int position);
    case (shift_mode)
      SHIFT_LEFT: return 1'b1;
      SHIFT_8:    return (position % 8) < 4;
      SHIFT_16:   return (position % 16) < 8;
      SHIFT_32:   return position < 16;
      default:    return 1'b1;
    endcase
  endfunction

  // source numbers
  function automatic int at_line(input int position);
    return position;
  endfunction

  function automatic int at_word(input logic [1:0] memory, input logic [3:0] index);
    return 32 + 16 * int'(memory) + int'(index);
  endfunction

  // The high half loads one step late, so its first step reads the capture. Only the forward
  // rows read fb0 or ib0 here, which keeps the unused memory and slot pairs constant.
  function automatic int lagged(input logic [1:0] memory, input int position,
                                input logic [3:0] index);
    return first_next ? at_word(memory, index) : at_line(position);
  endfunction

  // I1 with H = 4 reads tile row n of the two tiles
  function automatic int tile_pair(input int column);
    return (step_next[1:0] == 2'd0) ? at_word(MEM_IB0, 4'(column))
                                    : at_line(16 + 4 * int'(step_next[1:0]) + column);
  endfunction

  // decode the sources of the next step, one-hot per operand
  always_comb begin
    logic [1:0] row_memory;

    row_memory = high_source_next[0] ? MEM_IB0 : MEM_FB0;
    for (int g = 0; g < 4; g++) begin
      x_next[g] = '0;
      y_next[g] = '0;
      z_next[g] = '0;
      case (select_next)
        SELECT_F1_W4: begin
          x_next[g][at_line(4 * g)] = 1'b1;
          z_next[g][lagged(row_memory, 29 - 4 * g, 4'(12 - 4 * g))] = 1'b1;
        end
        SELECT_F1_W8: begin
          case (g)
            0: begin
              x_next[g][at_line(0)] = 1'b1;
              y_next[g][at_line(7)] = 1'b1;
            end
            1: begin
              x_next[g][lagged(row_memory, 25, 4'd8)] = 1'b1;
              y_next[g][lagged(row_memory, 30, 4'd15)] = 1'b1;
            end
            2: begin
              x_next[g][at_line(8)] = 1'b1;
              y_next[g][at_line(15)] = 1'b1;
            end
            default: begin
              x_next[g][lagged(row_memory, 17, 4'd0)] = 1'b1;
              y_next[g][lagged(row_memory, 22, 4'd7)] = 1'b1;
            end
          endcase
          z_next[g] = x_next[g];
        end
        SELECT_F1_W16: begin
          if (g % 2 == 0) begin
            x_next[g][at_line(0)] = 1'b1;
            y_next[g][at_line(15)] = 1'b1;
          end else begin
            x_next[g][lagged(row_memory, 17, 4'd0)] = 1'b1;
            y_next[g][lagged(row_memory, 30, 4'd15)] = 1'b1;
          end
          z_next[g] = x_next[g];
        end
        SELECT_F1_W32: begin
          x_next[g][at_line(0)] = 1'b1;
          y_next[g][lagged(row_memory, 30, 4'd15)] = 1'b1;
          z_next[g] = x_next[g];
        end
        SELECT_I2_W4: begin
          case (g)
            0: begin
              x_next[g][at_line(0)] = 1'b1;
              z_next[g][at_line(4)] = 1'b1;
            end
            1: begin
              x_next[g][at_line(8)] = 1'b1;
              z_next[g][at_line(12)] = 1'b1;
            end
            2: begin
              x_next[g][lagged(MEM_IB1, 17, 4'd0)] = 1'b1;
              z_next[g][lagged(MEM_IB1, 21, 4'd4)] = 1'b1;
            end
            default: begin
              x_next[g][lagged(MEM_IB1, 25, 4'd8)] = 1'b1;
              z_next[g][lagged(MEM_IB1, 29, 4'd12)] = 1'b1;
            end
          endcase
        end
        SELECT_I1_H4: begin
          if (g < 2) begin
            x_next[g][at_line(4 * int'(step_next[1:0]) + 2 * g)] = 1'b1;
            z_next[g][at_line(4 * int'(step_next[1:0]) + 2 * g + 1)] = 1'b1;
          end else begin
            x_next[g][tile_pair(2 * g - 4)] = 1'b1;
            z_next[g][tile_pair(2 * g - 3)] = 1'b1;
          end
        end
        SELECT_F2_H8: begin
          x_next[g][at_word(MEM_FB1, {row_high_next, column_half_next, 2'(g)})] = 1'b1;
          y_next[g][at_word(MEM_FB1, {1'b1, column_half_next, 2'(g)})] = 1'b1;
          z_next[g] = x_next[g];
        end
        SELECT_F2_H4: begin
          x_next[g][at_word(MEM_FB1, {row_high_next, 2'(g), 1'b0})] = 1'b1;
          z_next[g][at_word(MEM_FB1, {row_high_next, 2'(g), 1'b1})] = 1'b1;
        end
        SELECT_I1_EO: begin
          x_next[g][at_word(MEM_IB0, {step_next[0], 1'b0, 2'(g)})] = 1'b1;
          z_next[g][at_word(MEM_IB0, {step_next[0], 1'b1, 2'(g)})] = 1'b1;
        end
        SELECT_I1_DST: begin
          x_next[g][at_word(MEM_IB0, {step_next[1:0], 2'(g)})] = 1'b1;
          z_next[g] = x_next[g];
        end
        SELECT_I2_W8: begin
          x_next[g][at_word(MEM_IB1, {2'(g), step_next[1:0]})] = 1'b1;
          z_next[g] = x_next[g];
        end
        SELECT_I2_W16: begin
          x_next[g][at_word(MEM_IB1, {tile_row_next[1], 1'(g / 2), step_next[1:0]})] = 1'b1;
          z_next[g] = x_next[g];
        end
        SELECT_I2_W32: begin
          x_next[g][at_word(MEM_IB1, {tile_row_next, step_next[1:0]})] = 1'b1;
          z_next[g] = x_next[g];
        end
        SELECT_F3: begin
          x_next[g][at_word(MEM_IB0, {step_next[2:0], 1'b0})] = 1'b1;
          z_next[g][at_word(MEM_IB0, {step_next[2:0], 1'b1})] = 1'b1;
        end
        default: begin
        end
      endcase

      // y only enters the even-odd pre-add, where z is x
      if (!pre_add_next) begin
        y_next[g] = '0;
      end
    end
  end

  // Every operand and every delayed lane pair gets its own select flops, so that each flop
  // drives one 16-bit AND-OR or one 17-bit mux and no buffer tree sits ahead of the feed.
  always_ff @(posedge clk) begin
    x_hot <= x_next;
    y_hot <= y_next;
    z_hot <= z_next;
  end

  for (genvar k = 2; k < 8; k++) begin : gen_unstaggered
    logic copy;

    (* keep *) always_ff @(posedge clk) begin
      copy <= unstaggered_next;
    end

    assign unstaggered[k] = copy;
  end

  // operands as AND-OR over the sources
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      source[c] = line[c];
    end
    for (int c = 32; c < SOURCES; c++) begin
      source[c] = slot(capture(2'((c - 32) / 16), fb0_word, ib0_word, fb1_word, ib1_word),
                       4'((c - 32) % 16));
    end
    for (int g = 0; g < 4; g++) begin
      x_value[g] = '0;
      y_value[g] = '0;
      z_value[g] = '0;
      for (int c = 0; c < SOURCES; c++) begin
        x_value[g] = x_value[g] | ({16{x_hot[g][c]}} & source[c]);
        y_value[g] = y_value[g] | ({16{y_hot[g][c]}} & source[c]);
        z_value[g] = z_value[g] | ({16{z_hot[g][c]}} & source[c]);
      end
    end
  end

  // even-odd pre-add of the forward passes, with y at zero elsewhere
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      value[2 * g]     = 17'($signed(x_value[g])) + 17'($signed(y_value[g]));
      value[2 * g + 1] = 17'($signed(z_value[g])) - 17'($signed(y_value[g]));
    end
  end

  // group g sees the feed g steps late, except in the LFNST passes
  always_ff @(posedge clk_lanes) begin
    delay0 <= value;
    for (int k = 2; k < 8; k++) begin
      delay1[k] <= unstaggered[k] ? value[k] : delay0[k];
    end
    for (int k = 4; k < 8; k++) begin
      delay2[k] <= unstaggered[k] ? value[k] : delay1[k];
    end
    for (int k = 6; k < 8; k++) begin
      delay3[k] <= unstaggered[k] ? value[k] : delay2[k];
    end
  end

  assign feed[0] = delay0[0];
  assign feed[1] = delay0[1];
  assign feed[2] = delay1[2];
  assign feed[3] = delay1[3];
  assign feed[4] = delay2[4];
  assign feed[5] = delay2[5];
  assign feed[6] = delay3[6];
  assign feed[7] = delay3[7];

endmodule
