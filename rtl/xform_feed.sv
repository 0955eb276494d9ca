// Lane input feed: line register, input selection and group delays
module xform_feed
  import xform_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_low,
  input  logic                    clk_high,
  input  logic              [3:0] select,
  input  logic              [2:0] step,
  input  logic                    first,
  input  logic                    column_half,
  input  logic                    row_high,
  input  logic              [1:0] tile_row,
  input  logic                    pre_add,
  input  logic                    unstaggered,
  input  logic              [1:0] stream_source,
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

  logic [15:0] line_low [16];
  logic [15:0] line_high [16];
  logic [15:0] line [32];
  logic [255:0] stream;
  logic [255:0] line_word;
  logic [15:0] x_value [4];
  logic [15:0] y_value [4];
  logic [15:0] z_value [4];
  logic [16:0] value [8];
  logic [16:0] delay1 [2:7];
  logic [16:0] delay2 [4:7];
  logic [16:0] delay3 [6:7];
  logic [16:0] delay0 [8];

  function automatic logic [255:0] capture(input logic [1:0] source, input logic [255:0] fb0,
                                            input logic [255:0] ib0, input logic [255:0] fb1,
                                            input logic [255:0] ib1);
    case (source)
      2'd0:    return fb0;
      2'd1:    return ib0;
      2'd2:    return fb1;
      default: return ib1;
    endcase
  endfunction

  function automatic logic [15:0] slot(input logic [255:0] word, input logic [3:0] index);
    return word[16 * index +: 16];
  endfunction

  assign stream    = capture(stream_source, fb0_word, ib0_word, fb1_word, ib1_word);
  // the two halves never load in the same step
  assign line_word = capture(line_source, fb0_word, ib0_word, fb1_word, ib1_word);

  // line register: loads whole words, shifts one sample a step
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

  // the high half loads one step late, so its first step reads the capture
  function automatic logic [15:0] lagged(input logic [4:0] position, input logic [3:0] index);
    return first ? slot(line_word, index) : line[position];
  endfunction

  // I1 with H = 4 reads tile row n of the two tiles
  function automatic logic [15:0] tile_pair(input logic [1:0] column);
    return (step[1:0] == 2'd0) ? slot(line_word, {2'd0, column})
                               : line[16 + 4 * step[1:0] + {3'd0, column}];
  endfunction

  // operands of each group pair: x + y and x - y, or x and z
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      x_value[g] = '0;
      y_value[g] = '0;
      z_value[g] = '0;
      case (select)
        SELECT_F1_W4: begin
          x_value[g] = line[4 * g];
          z_value[g] = lagged(5'(29 - 4 * g), 4'(12 - 4 * g));
        end
        SELECT_F1_W8: begin
          case (g)
            0: begin
              x_value[g] = line[0];
              y_value[g] = line[7];
            end
            1: begin
              x_value[g] = lagged(5'd25, 4'd8);
              y_value[g] = lagged(5'd30, 4'd15);
            end
            2: begin
              x_value[g] = line[8];
              y_value[g] = line[15];
            end
            default: begin
              x_value[g] = lagged(5'd17, 4'd0);
              y_value[g] = lagged(5'd22, 4'd7);
            end
          endcase
          z_value[g] = x_value[g];
        end
        SELECT_F1_W16: begin
          if (g % 2 == 0) begin
            x_value[g] = line[0];
            y_value[g] = line[15];
          end else begin
            x_value[g] = lagged(5'd17, 4'd0);
            y_value[g] = lagged(5'd30, 4'd15);
          end
          z_value[g] = x_value[g];
        end
        SELECT_F1_W32: begin
          x_value[g] = line[0];
          y_value[g] = lagged(5'd30, 4'd15);
          z_value[g] = x_value[g];
        end
        SELECT_I2_W4: begin
          case (g)
            0: begin
              x_value[g] = line[0];
              z_value[g] = line[4];
            end
            1: begin
              x_value[g] = line[8];
              z_value[g] = line[12];
            end
            2: begin
              x_value[g] = lagged(5'd17, 4'd0);
              z_value[g] = lagged(5'd21, 4'd4);
            end
            default: begin
              x_value[g] = lagged(5'd25, 4'd8);
              z_value[g] = lagged(5'd29, 4'd12);
            end
          endcase
        end
        SELECT_I1_H4: begin
          if (g < 2) begin
            x_value[g] = line[4 * step[1:0] + 2 * g];
            z_value[g] = line[4 * step[1:0] + 2 * g + 1];
          end else begin
            x_value[g] = tile_pair(2'(2 * g - 4));
            z_value[g] = tile_pair(2'(2 * g - 3));
          end
        end
        SELECT_F2_H8: begin
          x_value[g] = slot(stream, {row_high, column_half, 2'(g)});
          y_value[g] = slot(stream, {1'b1, column_half, 2'(g)});
          z_value[g] = x_value[g];
        end
        SELECT_F2_H4: begin
          x_value[g] = slot(stream, {row_high, 2'(g), 1'b0});
          z_value[g] = slot(stream, {row_high, 2'(g), 1'b1});
        end
        SELECT_I1_EO: begin
          x_value[g] = slot(stream, {step[0], 1'b0, 2'(g)});
          z_value[g] = slot(stream, {step[0], 1'b1, 2'(g)});
        end
        SELECT_I1_DST: begin
          x_value[g] = slot(stream, {step[1:0], 2'(g)});
          z_value[g] = x_value[g];
        end
        SELECT_I2_W8: begin
          x_value[g] = slot(stream, {2'(g), step[1:0]});
          z_value[g] = x_value[g];
        end
        SELECT_I2_W16: begin
          x_value[g] = slot(stream, {tile_row[1], 1'(g / 2), step[1:0]});
          z_value[g] = x_value[g];
        end
        SELECT_I2_W32: begin
          x_value[g] = slot(stream, {tile_row, step[1:0]});
          z_value[g] = x_value[g];
        end
        SELECT_F3: begin
          x_value[g] = slot(stream, {step[2:0], 1'b0});
          z_value[g] = slot(stream, {step[2:0], 1'b1});
        end
        default: begin
          x_value[g] = '0;
        end
      endcase
    end
  end

  // even-odd pre-add of the forward passes
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (pre_add) begin
        value[2 * g]     = 17'($signed(x_value[g])) + 17'($signed(y_value[g]));
        value[2 * g + 1] = 17'($signed(x_value[g])) - 17'($signed(y_value[g]));
      end else begin
        value[2 * g]     = 17'($signed(x_value[g]));
        value[2 * g + 1] = 17'($signed(z_value[g]));
      end
    end
  end

  // group g sees the feed g steps late, except in the LFNST passes
  always_ff @(posedge clk) begin
    delay0 <= value;
    for (int k = 2; k < 8; k++) begin
      delay1[k] <= unstaggered ? value[k] : delay0[k];
    end
    for (int k = 4; k < 8; k++) begin
      delay2[k] <= unstaggered ? value[k] : delay1[k];
    end
    for (int k = 6; k < 8; k++) begin
      delay3[k] <= unstaggered ? value[k] : delay2[k];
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
