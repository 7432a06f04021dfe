module error_monitor (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        error_valid,
  input  logic [5:0]  error_data,
  input  logic [3:0]  window,
  input  logic        restart,

  output logic [25:0] result,
  output logic        posted
);

  logic [10:0] square;
  logic [14:0] window_last;
  logic [14:0] count;
  logic [24:0] sum;
  logic        window_end;
  logic        post;

  assign square = 11'($signed(error_data) * $signed(error_data));
  assign window_last = 15'((16'd1 << window) - 1'b1);
  assign window_end = count == window_last;
  assign post = error_valid && window_end && !restart;

  // running sum and count
  logic sum_clock;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (error_valid | restart | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (core_reset || restart || window_end) begin
      sum <= '0;
      count <= '0;
    end else begin
      sum <= sum + 25'(square);
      count <= count + 1'b1;
    end
  end

  // posted result and its toggle
  logic result_clock;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (post | core_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (core_reset) begin
      result <= '0;
      posted <= 1'b0;
    end else begin
      result <= 26'(sum) + 26'(square);
      posted <= !posted;
    end
  end

endmodule
