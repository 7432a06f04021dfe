module input_stage (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [39:0] raw_s1,
  input  logic [55:0] raw_s2,
  input  logic [7:0]  raw_valid,
  output logic [7:0]  valid,
  output logic [39:0] s1,
  output logic [55:0] s2,
  output logic [39:0] p
);

  always_ff @(posedge clk) begin
    if (core_reset)
      valid <= '0;
    else
      valid <= raw_valid;
  end

  for (genvar position = 0; position < 8; position++) begin : g_position
    logic       code_clk;
    logic [4:0] s1_code;
    logic [6:0] s2_code;
    logic [4:0] p_code;

    clock_gate u_code_gate (
      .clk         (clk),
      .enable      (raw_valid[position] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (code_clk)
    );

    always_ff @(posedge code_clk) begin
      if (core_reset) begin
        s1_code <= '0;
        s2_code <= '0;
        p_code <= '0;
      end else begin
        s1_code <= raw_s1[5*position +: 5];
        s2_code <= raw_s2[7*position +: 7];
        p_code <= s1_code;
      end
    end

    assign s1[5*position +: 5] = s1_code;
    assign s2[7*position +: 7] = s2_code;
    assign p[5*position +: 5] = p_code;
  end

endmodule
