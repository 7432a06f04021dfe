module tiznit_nlc #(
  parameter int UPDATE_LANES = 4
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic [39:0]  raw_s1,
  input  logic [55:0]  raw_s2,
  input  logic [7:0]   raw_valid,

  output logic [63:0]  smp_data,
  output logic [7:0]   smp_valid,

  input  logic [47:0]  err_data,
  input  logic [7:0]   err_valid,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  localparam int GROUP_SIZE = (8 + UPDATE_LANES - 1) / UPDATE_LANES;
  localparam int COUNT_WIDTH = $clog2(GROUP_SIZE << 7);

  // core reset
  logic core_reset;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst    (core_reset)
  );

  // west port registers
  logic [7:0]  input_valid;
  logic [39:0] input_s1;
  logic [55:0] input_s2;
  logic [39:0] input_p;

  input_stage u_input_stage (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .raw_s1     (raw_s1),
    .raw_s2     (raw_s2),
    .raw_valid  (raw_valid),
    .valid      (input_valid),
    .s1         (input_s1),
    .s2         (input_s2),
    .p          (input_p)
  );

  // correction lanes
  logic [575:0] coefficients;

  for (genvar position = 0; position < 8; position++) begin : g_correction
    correction_lane u_lane (
      .clk          (clk),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .in_valid     (input_valid[position]),
      .in_s1        (input_s1[5 * position +: 5]),
      .in_s2        (input_s2[7 * position +: 7]),
      .in_p         (input_p[5 * position +: 5]),
      .coefficients (coefficients[72 * position +: 72]),
      .sample       (smp_data[8 * position +: 8]),
      .sample_valid (smp_valid[position])
    );
  end

  // delay line
  logic [7:0]  delay;
  logic        delay_clear;
  logic [7:0]  read_valid;
  logic [39:0] read_s1;
  logic [55:0] read_s2;
  logic [39:0] read_p;
  logic        read_usable;
  logic        usable_next;

  delay_line u_delay_line (
    .clk         (clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .write_valid (input_valid),
    .write_s1    (input_s1),
    .write_s2    (input_s2),
    .delay       (delay),
    .clear       (delay_clear),
    .read_valid  (read_valid),
    .read_s1     (read_s1),
    .read_s2     (read_s2),
    .read_p      (read_p),
    .read_usable (read_usable),
    .usable_next (usable_next)
  );

  // east error port registers
  // no reset and no enable, because the east input budget leaves room for a
  // buffer only; an error sampled at an edge in reset is masked behind them
  logic [47:0] error_data;
  logic [7:0]  error_sampled;
  logic        sampled_in_reset;
  logic [7:0]  error_valid;

  always_ff @(posedge clk) begin
    error_data <= err_data;
    error_sampled <= err_valid;
    sampled_in_reset <= core_reset;
  end

  assign error_valid = sampled_in_reset ? 8'd0 : error_sampled;

  // update lanes
  logic [1:0]                   mode;
  logic                         invert_error;
  logic [COUNT_WIDTH-1:0]       threshold;
  logic [29:0]                  step_acquire;
  logic [29:0]                  step_track;
  logic [UPDATE_LANES-1:0][7:0] lane_target;
  logic [UPDATE_LANES-1:0][7:0] lane_select;
  logic [UPDATE_LANES-1:0]      update_negative;
  logic [UPDATE_LANES*192-1:0]  update_increment;
  logic [7:0]                   update_target;
  logic [7:0]                   update_select;

  for (genvar lane = 0; lane < UPDATE_LANES; lane++) begin : g_update
    update_lane #(
      .LANE        (lane),
      .LANES       (UPDATE_LANES),
      .COUNT_WIDTH (COUNT_WIDTH)
    ) u_lane (
      .clk              (clk),
      .core_reset       (core_reset),
      .scan_en          (scan_en),
      .error_valid      (error_valid),
      .error_data       (error_data),
      .read_valid       (read_valid),
      .read_s1          (read_s1),
      .read_s2          (read_s2),
      .read_p           (read_p),
      .read_usable      (read_usable),
      .mode             (mode),
      .invert_error     (invert_error),
      .threshold        (threshold),
      .step_acquire     (step_acquire),
      .step_track       (step_track),
      .update_target    (lane_target[lane]),
      .update_select    (lane_select[lane]),
      .update_negative  (update_negative[lane]),
      .update_increment (update_increment[192 * lane +: 192])
    );
  end

  always_comb begin
    update_target = '0;
    update_select = '0;
    for (int lane = 0; lane < UPDATE_LANES; lane++) begin
      update_target |= lane_target[lane];
      update_select |= lane_select[lane];
    end
  end

  // accumulators
  logic        accumulator_write;
  logic [2:0]  access_sub_adc;
  logic [2:0]  access_term;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic [31:0] accumulator_read_data;
  logic [8:0]  limit_groups;

  coefficient_bank #(
    .UPDATE_LANES (UPDATE_LANES)
  ) u_coefficient_bank (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .update_target     (update_target),
    .update_select     (update_select),
    .update_negative   (update_negative),
    .update_increment  (update_increment),
    .accumulator_write (accumulator_write),
    .access_sub_adc    (access_sub_adc),
    .access_term       (access_term),
    .access_data       (access_data),
    .access_strobe     (access_strobe),
    .limit_groups      (limit_groups),
    .access_read_data  (accumulator_read_data),
    .coefficients      (coefficients)
  );

  // error-power monitors
  logic [3:0]   window;
  logic         window_restart;
  logic [207:0] monitor_result;
  logic [7:0]   monitor_posted;

  for (genvar position = 0; position < 8; position++) begin : g_monitor
    error_monitor u_monitor (
      .clk         (clk),
      .core_reset  (core_reset),
      .scan_en     (scan_en),
      .error_valid (error_valid[position]),
      .error_data  (error_data[6 * position +: 6]),
      .window      (window),
      .restart     (window_restart),
      .result      (monitor_result[26 * position +: 26]),
      .posted      (monitor_posted[position])
    );
  end

  // holding register of core reads
  logic        read_load;
  logic        read_monitor;
  logic [31:0] holding;

  read_holding u_read_holding (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .load             (read_load),
    .select_monitor   (read_monitor),
    .index            (access_term),
    .accumulator_data (accumulator_read_data),
    .monitor_result   (monitor_result),
    .holding          (holding)
  );

  // AXI4-Lite slave and registers
  axi_regs #(
    .UPDATE_LANES (UPDATE_LANES),
    .COUNT_WIDTH  (COUNT_WIDTH)
  ) u_axi_regs (
    .axi_clk               (axi_clk),
    .axi_rst_n             (axi_rst_n),
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .mode                  (mode),
    .invert_error          (invert_error),
    .threshold             (threshold),
    .delay                 (delay),
    .window                (window),
    .step_acquire          (step_acquire),
    .step_track            (step_track),
    .delay_clear           (delay_clear),
    .window_restart        (window_restart),
    .accumulator_write     (accumulator_write),
    .access_sub_adc        (access_sub_adc),
    .access_term           (access_term),
    .access_data           (access_data),
    .access_strobe         (access_strobe),
    .read_load             (read_load),
    .read_monitor          (read_monitor),
    .holding               (holding),
    .limit_groups          (limit_groups),
    .monitor_posted        (monitor_posted),
    .usable_next           (usable_next)
  );

  // tied off until the scan chains are stitched
  assign scan_out = '0;

endmodule
