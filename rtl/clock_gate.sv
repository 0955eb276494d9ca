// Clock gate wrapper
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  // ASAP7 integrated clock gate, test enable on scan_en
  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (en),
    .SE  (scan_en),
    .GCLK(gclk)
  );

endmodule
