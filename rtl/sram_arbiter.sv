// Fixed-priority SRAM port arbiter
module sram_arbiter #(
  parameter int CLIENTS = 2,
  parameter int AW      = 6,
  parameter int DW      = 256
) (
  input  logic [CLIENTS-1:0]         req,
  input  logic [CLIENTS-1:0]         we,
  input  logic [CLIENTS-1:0][AW-1:0] addr,
  input  logic [CLIENTS-1:0][DW-1:0] wdata,
  output logic [CLIENTS-1:0]         gnt,
  output logic                       mem_ce,
  output logic                       mem_we,
  output logic [AW-1:0]              mem_addr,
  output logic [DW-1:0]              mem_wdata
);

  // client 0 has the highest priority
  always_comb begin
    gnt       = '0;
    mem_ce    = 1'b0;
    mem_we    = 1'b0;
    mem_addr  = '0;
    mem_wdata = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (req[c]) begin
        gnt       = '0;
        gnt[c]    = 1'b1;
        mem_ce    = 1'b1;
        mem_we    = we[c];
        mem_addr  = addr[c];
        mem_wdata = wdata[c];
      end
    end
  end

endmodule
