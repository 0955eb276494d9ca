// Lane result collection and memory writes
module xform_collect
  import intra_trial_pkg::*;
  import xform_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,

  input  logic               result_valid,
  input  logic         [1:0] result_group,
  input  round_t             result_round,
  input  logic   [7:0][15:0] result,

  input  logic               sum_valid,
  input  logic         [2:0] sum_pair,
  input  logic               sum_write,
  input  logic               sum_last,
  input  logic         [5:0] sum_address,
  input  logic         [3:0] sum_seq,
  input  logic   [1:0][15:0] sum_result,

  output logic               write_valid,
  output logic         [1:0] write_memory,
  output logic         [5:0] write_address,
  output logic       [255:0] write_data,

  output logic               done_valid,
  output pass_e              done_kind,
  output logic         [3:0] done_seq
);

  logic [15:0] row [4][8];
  logic        store;
  logic        rows_clock;
  logic        result_store;
  logic        result_direct;
  logic        result_first;
  logic        result_second;
  logic        result_write;
  logic        late_valid;
  round_t      late_round;
  logic  [1:0] late_group;
  logic        sum_pending;
  logic  [5:0] sum_pending_address;
  logic        sum_pending_last;
  logic  [3:0] sum_pending_seq;
  logic        late_write;
  logic        sum_write_now;
  logic [15:0] bypass [4][8];
  logic [15:0] slot_value [16];

  assign result_store  = result_valid && (result_round.pattern == PATTERN_HALF
                      || result_round.pattern == PATTERN_DIRECT4
                      || result_round.pattern == PATTERN_COLUMN || result_round.pattern == PATTERN_PAIR
                      || result_round.pattern == PATTERN_LFNST || result_round.pattern == PATTERN_STORE);
  assign result_direct = result_valid && result_round.pattern == PATTERN_DIRECT32;
  assign result_first  = result_valid && result_group == 2'd2 && (result_round.pattern == PATTERN_HALF
                      || result_round.pattern == PATTERN_PAIR);
  assign result_second = result_valid && result_group == 2'd3 && (result_round.pattern == PATTERN_LFNST
                      || result_round.pattern == PATTERN_COLUMN
                      || ((result_round.pattern == PATTERN_HALF || result_round.pattern == PATTERN_PAIR)
                      && result_round.write_y));
  assign result_write  = result_direct || result_first || result_second;
  assign late_write    = late_valid;
  assign sum_write_now = sum_pending;
  assign store         = advance && (result_store || sum_valid);

  // rows of group results, or inverse LFNST column pairs
  clock_gate u_rows_gate (
    .clk    (clk),
    .en     (store),
    .scan_en(scan_en),
    .gclk   (rows_clock)
  );

  always_ff @(posedge rows_clock) begin
    if (result_store) begin
      row[result_group] <= '{result[0], result[1], result[2], result[3], result[4], result[5],
                             result[6], result[7]};
    end
    if (sum_valid) begin
      row[{1'b0, sum_pair[2]}][{sum_pair[1:0], 1'b0}] <= sum_result[0];
      row[{1'b0, sum_pair[2]}][{sum_pair[1:0], 1'b1}] <= sum_result[1];
    end
  end

  // the second word of a column round needs every group, so it waits a step after the last one;
  // the row-pair words of a 4-wide block also wait a step, to stay clear of that second word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid  <= 1'b0;
      sum_pending <= 1'b0;
    end else if (advance) begin
      late_valid  <= result_valid && ((result_group == 2'd3 && result_round.pattern == PATTERN_COLUMN
                  && result_round.write_y)
                  || (result_round.pattern == PATTERN_DIRECT4 && result_round.groups[result_group]));
      sum_pending <= sum_valid && sum_write;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      late_round          <= result_round;
      late_group          <= result_group;
      sum_pending_address <= sum_address;
      sum_pending_last    <= sum_last;
      sum_pending_seq     <= sum_seq;
    end
  end

  // group 3 reaches the rows one step after the words that need it are written
  always_comb begin
    bypass = row;
    bypass[3] = '{result[0], result[1], result[2], result[3], result[4], result[5], result[6],
                  result[7]};
  end

  // assemble the word
  always_comb begin
    write_valid   = advance && (result_write || late_write || sum_write_now);
    write_memory  = MEM_IB0;
    write_address = '0;
    done_valid    = 1'b0;
    done_kind     = result_round.kind;
    done_seq      = result_round.seq;
    for (int s = 0; s < 16; s++) begin
      slot_value[s] = '0;
    end
    if (sum_write_now) begin
      write_address = sum_pending_address;
      done_valid    = sum_pending_last;
      done_kind     = PASS_I0;
      done_seq      = sum_pending_seq;
      for (int s = 0; s < 16; s++) begin
        slot_value[s] = row[s / 8][s % 8];
      end
    end else if (late_write) begin
      write_memory  = late_round.memory;
      write_address = (late_round.pattern == PATTERN_DIRECT4)
                    ? 6'(late_round.address_x + 6'(late_group)) : late_round.address_y;
      done_valid    = late_round.pass_last && (late_round.pattern != PATTERN_DIRECT4
                   || late_group == (late_round.groups[3] ? 2'd3 : 2'd1));
      done_kind     = late_round.kind;
      done_seq      = late_round.seq;
      for (int s = 0; s < 16; s++) begin
        if (late_round.pattern == PATTERN_DIRECT4) begin
          slot_value[s] = (s % 8 < 4) ? row[late_group][4 * (s / 8) + s % 4] : 16'd0;
        end else begin
          slot_value[s] = row[s % 4][4 + s / 4];
        end
      end
    end else begin
      write_memory  = result_round.memory;
      if (result_direct) begin
        write_address = 6'(result_round.address_x + 6'(result_group));
        done_valid    = result_round.pass_last && result_group == 2'd3;
      end else if (result_second && result_round.pattern != PATTERN_COLUMN) begin
        write_address = result_round.address_y;
        done_valid    = result_round.pass_last;
      end else begin
        write_address = result_round.address_x;
        done_valid    = result_round.pass_last && !result_round.write_y;
      end
      for (int s = 0; s < 16; s++) begin
        case (result_round.pattern)
          PATTERN_DIRECT32: slot_value[s] = (s < 8) ? row[result_group][s] : result[s - 8];
          PATTERN_HALF:     slot_value[s] = bypass[2 * int'(result_second) + s / 8][s % 8];
          PATTERN_COLUMN:   slot_value[s] = bypass[s % 4][s / 4];
          PATTERN_PAIR:
            slot_value[s] = bypass[2 * int'(result_second) + (s % 4) / 2][2 * (s / 4) + s % 2];
          default:          slot_value[s] = bypass[s / 4][s % 4];
        endcase
      end
    end
    done_valid = done_valid && write_valid;
    for (int s = 0; s < 16; s++) begin
      write_data[16 * s +: 16] = slot_value[s];
    end
  end

  // one write a cycle
  always_comb begin
    if (advance) begin
      assert (32'(result_write) + 32'(late_write) + 32'(sum_write_now) <= 32'd1);
    end
  end

endmodule
