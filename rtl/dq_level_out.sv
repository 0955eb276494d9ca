// Level port and credits
module dq_level_out
  import intra_trial_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        emit_valid,
  output logic        emit_ready,
  input  emit_t       emit,
  output logic        emit_done,

  output logic        read_valid,
  output logic [8:0]  read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data0,
  input  logic [63:0] read_data1,

  output logic        lvl_valid,
  output logic [63:0] lvl_data,
  output logic [9:0]  lvl_pos,
  output logic        lvl_last,
  output logic        lvl_none,
  output logic [3:0]  lvl_tag,
  input  logic        lvl_credit,

  output logic [5:0]  credits,
  output logic        credit_error,
  input  logic        credit_error_clear,
  output logic        busy
);

  // unit being sent
  logic       active;
  logic       none;
  logic [8:0] base;
  logic [2:0] unit_log2w;
  logic [2:0] part_log2w;
  logic [2:0] part_log2h;
  logic [1:0] part_less;
  logic       vertical;
  logic [3:0] tag;

  // beat counters: row, group column, group row, sub-partition
  logic [7:0] word;
  logic [1:0] row;
  logic [2:0] group_x;
  logic [2:0] group_y;
  logic [1:0] part;

  logic [2:0] groups_x_less;
  logic [2:0] groups_y_less;
  logic       last_beat;
  logic       issue;
  logic       spend;

  assign groups_x_less = 3'((4'd1 << (part_log2w - 3'd2)) - 4'd1);
  assign groups_y_less = 3'((4'd1 << (part_log2h - 3'd2)) - 4'd1);
  assign last_beat = none || (row == 2'd3 && group_x == groups_x_less && group_y == groups_y_less && part == part_less);

  assign emit_ready   = !active;
  assign read_valid   = active && !none && credits != 6'd0;
  assign read_address = base + 9'(word);
  assign issue        = active && credits != 6'd0 && (none || read_grant);
  assign spend        = issue;

  // sub-partitions: two for units of 32 samples or fewer, four otherwise
  logic [1:0] split_log2;

  assign split_log2 = !emit.isp ? 2'd0 : (4'(emit.unit_log2w) + 4'(emit.unit_log2h) <= 4'd5) ? 2'd1 : 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (emit_valid && emit_ready) begin
      active <= 1'b1;
    end else if (issue && last_beat) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid && emit_ready) begin
      none       <= emit.none;
      base       <= emit.lvl_base;
      unit_log2w <= emit.unit_log2w;
      part_log2w <= (emit.isp && emit.isp_vertical) ? emit.unit_log2w - 3'(split_log2) : emit.unit_log2w;
      part_log2h <= (emit.isp && !emit.isp_vertical) ? emit.unit_log2h - 3'(split_log2) : emit.unit_log2h;
      part_less  <= (2'd1 << split_log2) - 2'd1;
      vertical   <= emit.isp_vertical;
      tag        <= emit.tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word    <= '0;
      row     <= '0;
      group_x <= '0;
      group_y <= '0;
      part    <= '0;
    end else if (emit_valid && emit_ready) begin
      word    <= '0;
      row     <= '0;
      group_x <= '0;
      group_y <= '0;
      part    <= '0;
    end else if (issue) begin
      word <= word + 8'd1;
      row  <= row + 2'd1;
      if (row == 2'd3) begin
        group_x <= (group_x == groups_x_less) ? 3'd0 : group_x + 3'd1;
        if (group_x == groups_x_less) begin
          group_y <= (group_y == groups_y_less) ? 3'd0 : group_y + 3'd1;
          if (group_y == groups_y_less) begin
            part <= part + 2'd1;
          end
        end
      end
    end
  end

  // raster position of the beat's first level
  logic [4:0] beat_x;
  logic [4:0] beat_y;
  logic [9:0] beat_pos;

  assign beat_x   = (vertical ? 5'(part) << part_log2w : 5'd0) + {group_x, 2'b00};
  assign beat_y   = (vertical ? 5'd0 : 5'(part) << part_log2h) + {group_y, 2'b00} + 5'(row);
  assign beat_pos = none ? 10'd0 : (10'(beat_y) << unit_log2w) | 10'(beat_x);

  // beats follow the read by two cycles: port register, then read data
  logic       port_valid;
  logic       port_last;
  logic       port_none;
  logic       port_macro;
  logic [9:0] port_pos;
  logic       data_valid;
  logic       data_last;
  logic       data_none;
  logic       data_macro;
  logic [9:0] data_pos;
  logic [3:0] port_tag;
  logic [3:0] data_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      data_valid <= 1'b0;
      lvl_valid  <= 1'b0;
      emit_done  <= 1'b0;
    end else begin
      port_valid <= issue;
      data_valid <= port_valid;
      lvl_valid  <= data_valid;
      emit_done  <= data_valid && data_last;
    end
  end

  always_ff @(posedge clk) begin
    port_last  <= last_beat;
    port_none  <= none;
    port_macro <= read_address[8];
    port_pos   <= beat_pos;
    port_tag   <= tag;
    data_last  <= port_last;
    data_none  <= port_none;
    data_macro <= port_macro;
    data_pos   <= port_pos;
    data_tag   <= port_tag;
  end

  // port registers, reset so that the pins are never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lvl_data <= '0;
      lvl_pos  <= '0;
      lvl_last <= 1'b0;
      lvl_none <= 1'b0;
      lvl_tag  <= '0;
    end else if (data_valid) begin
      lvl_data <= data_none ? 64'd0 : data_macro ? read_data1 : read_data0;
      lvl_pos  <= data_pos;
      lvl_last <= data_last;
      lvl_none <= data_none;
      lvl_tag  <= data_tag;
    end
  end

  // credits, a credit past 63 is lost
  logic credit_in;
  logic credit_lost;

  assign credit_lost = credit_in && !spend && credits == 6'd63;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in    <= 1'b0;
      credits      <= '0;
      credit_error <= 1'b0;
    end else begin
      credit_in <= lvl_credit;
      if (credit_in && !spend && !credit_lost) begin
        credits <= credits + 6'd1;
      end else if (spend && !credit_in) begin
        credits <= credits - 6'd1;
      end
      if (credit_lost) begin
        credit_error <= 1'b1;
      end else if (credit_error_clear) begin
        credit_error <= 1'b0;
      end
    end
  end

  assign busy = active || port_valid || data_valid || lvl_valid;

endmodule
