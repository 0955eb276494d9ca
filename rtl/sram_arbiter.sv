// Fixed-priority SRAM port arbiter
module sram_arbiter #(
  parameter int CLIENTS = 2,
  parameter int AW      = 6,
  parameter int DW      = 256,
  parameter bit STAGED  = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [CLIENTS-1:0]         req,
  input  logic [CLIENTS-1:0]         we,
  input  logic [CLIENTS-1:0][AW-1:0] addr,
  input  logic [CLIENTS-1:0][DW-1:0] wdata,
  output logic [CLIENTS-1:0]         gnt,
  output logic                       busy,
  output logic                       mem_ce,
  output logic                       mem_we,
  output logic [AW-1:0]              mem_addr,
  output logic [DW-1:0]              mem_wdata
);

  logic          grant_valid;
  logic          grant_we;
  logic [AW-1:0] grant_addr;
  logic [DW-1:0] grant_wdata;

  // client 0 has the highest priority
  always_comb begin
    gnt         = '0;
    grant_valid = 1'b0;
    grant_we    = 1'b0;
    grant_addr  = '0;
    grant_wdata = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (req[c] && (we[c] || !busy)) begin
        gnt         = '0;
        gnt[c]      = 1'b1;
        grant_valid = 1'b1;
        grant_we    = we[c];
        grant_addr  = addr[c];
        grant_wdata = wdata[c];
      end
    end
  end

  if (STAGED) begin : gen_staged
    logic          staged_clock;
    logic          staged_valid;
    logic [AW-1:0] staged_addr;
    logic [DW-1:0] staged_wdata;

    // A granted write reaches the macro one cycle later, from flops, so the macro's setup and
    // hold see no client logic. Reads wait out that cycle, which keeps every read behind the
    // writes granted before it.
    clock_gate u_staged_gate (
      .clk    (clk),
      .en     (grant_valid && grant_we),
      .scan_en(scan_en),
      .gclk   (staged_clock)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged_valid <= 1'b0;
      end else begin
        staged_valid <= grant_valid && grant_we;
      end
    end

    always_ff @(posedge staged_clock) begin
      staged_addr  <= grant_addr;
      staged_wdata <= grant_wdata;
    end

    assign busy      = staged_valid;
    assign mem_ce    = staged_valid || grant_valid && !grant_we;
    assign mem_we    = staged_valid;
    assign mem_addr  = staged_valid ? staged_addr : grant_addr;
    assign mem_wdata = staged_wdata;

    // client 0 never waits, so it must not read into a staged write
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(busy && req[0] && !we[0]));
      end
    end
  end else begin : gen_direct
    assign busy      = 1'b0;
    assign mem_ce    = grant_valid;
    assign mem_we    = grant_we;
    assign mem_addr  = grant_addr;
    assign mem_wdata = grant_wdata;
  end

endmodule
