// Sequential cell views
`timescale 1ns/1ps
module cell_models_tb;
  reg clk = 1'b0;
  reg d = 1'b0;
  reg enable = 1'b0;
  reg se = 1'b0;
  reg si = 1'b0;
  wire latch_q;
  wire latch_sl_q;
  wire gclk;
  wire flop_qn;
  integer errors = 0;
  integer gated_edges = 0;

  DLLx1_ASAP7_75t_L u_latch (.Q(latch_q), .D(d), .CLK(clk));
  DLLx1_ASAP7_75t_SL u_latch_sl (.Q(latch_sl_q), .D(d), .CLK(clk));
  ICGx1_ASAP7_75t_L u_gate (.GCLK(gclk), .ENA(enable), .SE(se), .CLK(clk));
  SDFHx1_ASAP7_75t_L u_flop (.QN(flop_qn), .D(d), .SE(se), .SI(si), .CLK(clk));

  always @(posedge gclk) gated_edges = gated_edges + 1;

  task check(input value, input wanted, input [8*40-1:0] what);
    if (value !== wanted) begin
      $display("cell_models_tb: %0s is %b, expected %b", what, value, wanted);
      errors = errors + 1;
    end
  endtask

  initial begin
    // latch follows D while CLK is low
    #1 d = 1'b1;
    #1 check(latch_q, 1'b1, "DLLx1_L with CLK low");
    check(latch_sl_q, 1'b1, "DLLx1_SL with CLK low");

    // latch holds while CLK is high
    clk = 1'b1;
    #1 d = 1'b0;
    #1 check(latch_q, 1'b1, "DLLx1_L with CLK high");
    clk = 1'b0;
    #1 check(latch_q, 1'b0, "DLLx1_L after CLK falls");

    // gate closed: no edges once the first low phase has set the latch
    gated_edges = 0;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    check(gated_edges == 0, 1'b1, "ICGx1 closed");

    // enable raised while CLK is high does not open the gate before CLK falls
    clk = 1'b1;
    #1 enable = 1'b1;
    #1 check(gclk, 1'b0, "ICGx1 enable late in the high phase");
    clk = 1'b0;
    #1 clk = 1'b1;
    #1 check(gated_edges == 1, 1'b1, "ICGx1 open after the low phase");

    // SE opens the gate without ENA
    clk = 1'b0;
    enable = 1'b0;
    se = 1'b1;
    #1 clk = 1'b1;
    #1 check(gated_edges == 2, 1'b1, "ICGx1 open on SE");

    // scan flop takes SI with SE and D without, inverted
    clk = 1'b0;
    si = 1'b1;
    d = 1'b0;
    #1 clk = 1'b1;
    #1 check(flop_qn, 1'b0, "SDFHx1 shift");
    clk = 1'b0;
    se = 1'b0;
    #1 clk = 1'b1;
    #1 check(flop_qn, 1'b1, "SDFHx1 capture");

    if (errors == 0) $display("PASS cell models");
    else $display("FAIL cell models: %0d errors", errors);
    $finish;
  end
endmodule
