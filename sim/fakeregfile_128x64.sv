module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // left uninitialized: unknown in four-state runs, random in two-state runs
  logic [63:0] words [128];

  always_ff @(posedge wclk) begin
    if (wen_in)
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= words[raddr_in];
  end

endmodule
