// Toggle receiver
module axil_toggle_sync (
  input  logic clk,
  input  logic toggle,
  input  logic hold,
  output logic fire
);

  logic copy;

  // Copy the sender every edge, so a reset of either side only moves the
  // copy along and an event is seen at exactly one edge. hold is the
  // sender's reset; the receiver's own reset clears whatever acts on fire.
  always_ff @(posedge clk) begin
    copy <= toggle;
  end

  assign fire = (toggle ^ copy) && !hold;

endmodule
