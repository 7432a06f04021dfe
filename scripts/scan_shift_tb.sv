`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 10;
  localparam int BITS = 64;
  localparam realtime PERIOD = 5.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  // both clocks share the shift clock, rising edges aligned
  always #(PERIOD / 2) begin
    clk = ~clk;
    axi_clk = clk;
  end

  tiznit_nlc dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .raw_s1        ('0),
    .raw_s2        ('0),
    .raw_valid     ('0),
    .smp_data      (),
    .smp_valid     (),
    .err_data      ('0),
    .err_valid     ('0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int chains = 0;
  int length [MAX_CHAINS];
  logic pattern [MAX_CHAINS][];
  int wrong [MAX_CHAINS];
  int unknown [MAX_CHAINS];
  int longest = 0;

  initial begin
    int unsigned state;
    int failures;
    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $error("no +chains=N between 1 and %0d", MAX_CHAINS);
      $finish;
    end
    for (int c = 0; c < chains; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $error("no +length%0d=N", c);
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
    end

    // a different pseudo-random pattern for every chain
    for (int c = 0; c < chains; c++) begin
      state = 32'h1234_5678 + 32'h9E37_79B9 * (c + 1);
      pattern[c] = new[longest + BITS];
      for (int b = 0; b < longest + BITS; b++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[c][b] = state[0];
      end
      wrong[c] = 0;
      unknown[c] = 0;
    end

    // bit b is driven after rising edge b + 1, and a chain of L inverting flops
    // shows it, inverted L times, after rising edge b + 1 + L
    for (int edge_index = 1; edge_index <= longest + BITS + 1; edge_index++) begin
      @(negedge clk);
      for (int c = 0; c < chains; c++) begin
        int bit_index;
        logic expected;
        bit_index = edge_index - 1 - length[c];
        if (bit_index >= 0 && bit_index < BITS) begin
          expected = pattern[c][bit_index] ^ length[c][0];
          if (scan_out[c] === 1'bx || scan_out[c] === 1'bz)
            unknown[c]++;
          else if (scan_out[c] !== expected)
            wrong[c]++;
        end
        if (edge_index <= longest + BITS)
          scan_in[c] = pattern[c][edge_index - 1];
      end
    end

    failures = 0;
    for (int c = 0; c < chains; c++) begin
      $display("chain %0d: %0d flops, %0d bits out, %0d wrong, %0d unknown", c, length[c], BITS,
               wrong[c] + unknown[c], unknown[c]);
      if (wrong[c] + unknown[c] > 0)
        failures++;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("%0d chains shift wrong", failures);
    $finish;
  end

endmodule
