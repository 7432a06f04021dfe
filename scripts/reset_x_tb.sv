`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime HALF_LOW = 0.471;
  localparam realtime HALF_HIGH = 0.470;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 64;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint edge_count = 0;

  // axi_clk is clk divided by two, rising edges aligned
  initial begin
    forever begin
      #(HALF_LOW);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      edge_count++;
      #(HALF_HIGH);
      clk = 1'b0;
    end
  end

  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  wire [63:0] smp_data;
  wire [7:0] smp_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;

  tiznit_nlc dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .raw_s1        ('0),
    .raw_s2        ('0),
    .raw_valid     ('0),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .err_data      ('0),
    .err_valid     ('0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  wire [111:0] controls = {smp_valid, smp_data, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                           s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(smp_valid)) names = {names, " smp_valid"};
    if ($isunknown(smp_data)) names = {names, " smp_data"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    if ($isunknown(s_axi_rdata)) names = {names, " s_axi_rdata"};
    return names;
  endfunction

  // both resets at their minimum length, from the first edge of an unknown start:
  // rst_n low at four clk edges and axi_rst_n low at one axi_clk edge
  initial begin
    int failures;
    longint first_checked;
    failures = 0;
    @(negedge clk);
    axi_rst_n = 1'b1;
    while (edge_count < CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // the core leaves reset at the second or third edge after rst_n rises
    first_checked = edge_count + 3;
    while (edge_count < first_checked) @(negedge clk);
    repeat (CHECKED_CYCLES) begin
      if ($isunknown(controls)) begin
        if (failures < 10)
          $display("cycle %0d: unknown%s", edge_count, unknown_outputs());
        failures++;
      end
      @(negedge clk);
    end

    $display("checked cycles %0d to %0d after reset, %0d with an unknown control output",
             first_checked, first_checked + CHECKED_CYCLES - 1, failures);
    if (failures == 0)
      $display("RESET X PASS");
    else
      $error("control outputs are unknown after reset");
    $finish;
  end

endmodule
