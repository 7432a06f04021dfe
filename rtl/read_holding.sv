module read_holding (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         load,
  input  logic         select_monitor,
  input  logic [2:0]   index,
  input  logic [31:0]  accumulator_data,
  input  logic [207:0] monitor_result,

  output logic [31:0]  holding
);

  // the register stands beside the accumulator bank and the monitors, so that
  // only the selected word runs to the AXI block
  logic holding_clock;

  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (load | core_reset),
    .test_enable (scan_en),
    .gated_clk   (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    if (core_reset) begin
      holding <= '0;
    end else if (select_monitor) begin
      holding <= 32'(monitor_result[26 * index +: 26]);
    end else begin
      holding <= accumulator_data;
    end
  end

endmodule
