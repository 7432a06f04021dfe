`timescale 1ns/1ps

module bank_select_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STEP_ACQUIRE = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4E4C_1204;
  localparam logic [31:0] NOMINAL = 32'h4000_0000;
  localparam logic [31:0] UPPER_BOUND = 32'h7FFF_FFFF;
  localparam logic [31:0] LOWER_BOUND = 32'h8000_0000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int LANES = 4;
  localparam int FIRST_STEPS [6] = '{3, 7, 11, 15, 17, 19};
  localparam longint WATCHDOG_CYCLES = 60000;

  // clocks
  real period_ns = 0.941176;
  realtime half_high = 0.470;
  realtime half_low = 0.471;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint edge_count = 0;

  initial begin
    longint period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    half_high = real'(period_ps / 2) / 1000.0;
    half_low = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(half_low);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      edge_count = edge_count + 1;
      #(half_high);
      clk = 1'b0;
    end
  end

  // ports
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [39:0] raw_s1 = '0;
  logic [55:0] raw_s2 = '0;
  logic [7:0]  raw_valid = '0;
  logic [47:0] err_data = '0;
  logic [7:0]  err_valid = '0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;

  logic [63:0] smp_data;
  logic [7:0]  smp_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [9:0]  scan_out;

  tiznit_nlc dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .raw_s1        (raw_s1),
    .raw_s2        (raw_s2),
    .raw_valid     (raw_valid),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .err_data      (err_data),
    .err_valid     (err_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // results
  string test_name = "idle_after_grant";
  int steps [6] = FIRST_STEPS;
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20)
      $display("mismatch in %s at cycle %0d: %s", test_name, edge_count, message);
  endfunction

  always @(posedge clk)
    if (edge_count > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog after %0d cycles in %s", edge_count, test_name);
      $error("watchdog");
      $finish;
    end

  // fixed codes, every position valid
  // Each position has its own nonzero codes, so every term of every sub-ADC
  // has an increment of its own and a wrong select shows in the sums.
  function automatic int code_s1(input int position);
    return position % 2 == 1 ? -(position + 3) : position + 2;
  endfunction

  function automatic int code_s2(input int position);
    return position % 2 == 1 ? -(16 + 5 * position) : 16 + 5 * position;
  endfunction

  function automatic longint regressor(input int position, input int term);
    int s1;
    int s2;
    s1 = code_s1(position);
    s2 = code_s2(position);
    case (term)
      0: return 1;
      1: return s1;
      2: return s2;
      3: return s1;
      4: return (s2 * s2) >> 5;
      default: return (s2 * s2 * s2) >>> 11;
    endcase
  endfunction

  function automatic longint increment(input int position, input int term, input bit negative);
    longint size;
    size = regressor(position, term) * (longint'(1) << steps[term]);
    return negative ? -size : size;
  endfunction

  function automatic logic [31:0] step_word();
    logic [31:0] word;
    word = '0;
    for (int term = 0; term < 6; term++)
      word[5 * term +: 5] = 5'(steps[term]);
    return word;
  endfunction

  // expected accumulators and flag
  logic [31:0] expected [8][6];
  logic        expected_flag;
  bit          counted [8];

  task automatic expect_reset_state();
    for (int position = 0; position < 8; position++) begin
      for (int term = 0; term < 6; term++)
        expected[position][term] = (term == 1 || term == 2) ? NOMINAL : 32'h0;
      counted[position] = 1'b0;
    end
    expected_flag = 1'b0;
  endtask

  function automatic void apply_update(input int position, input bit negative);
    longint total;
    for (int term = 0; term < 6; term++) begin
      total = longint'($signed(expected[position][term])) + increment(position, term, negative);
      if (total > longint'(32'sh7FFF_FFFF)) begin
        expected[position][term] = UPPER_BOUND;
        expected_flag = 1'b1;
      end else if (total < -longint'(64'h8000_0000)) begin
        expected[position][term] = LOWER_BOUND;
        expected_flag = 1'b1;
      end else begin
        expected[position][term] = total[31:0];
      end
    end
  endfunction

  // the value that an update of the given sign takes one past a bound
  function automatic logic [31:0] one_past(input int position, input int term, input bit negative);
    longint change;
    longint value;
    change = increment(position, term, negative);
    if (change > 0)
      value = longint'(32'sh7FFF_FFFF) - change + 1;
    else
      value = -longint'(64'h8000_0000) - change - 1;
    return value[31:0];
  endfunction

  // drive at the falling edge of clk
  initial begin
    @(negedge clk);
    for (int position = 0; position < 8; position++) begin
      raw_s1[5 * position +: 5] = 5'(code_s1(position));
      raw_s2[7 * position +: 7] = 7'(code_s2(position));
    end
    raw_valid = 8'hFF;
  end

  // errors
  // A position updates at every second candidate in acquire. A schedule that
  // has two sub-ADCs of one lane request at one edge is a fault of the bench.
  task automatic errors(input logic [7:0] mask, input logic [7:0] negative);
    bit requesting [LANES];
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      requesting[lane] = 1'b0;
    err_valid = mask;
    for (int position = 0; position < 8; position++) begin
      err_data[6 * position +: 6] = negative[position] ? 6'h3B : 6'h05;
      if (mask[position]) begin
        if (counted[position]) begin
          if (requesting[position % LANES])
            fail($sformatf("the schedule has lane %0d grant twice at one edge", position % LANES));
          requesting[position % LANES] = 1'b1;
          apply_update(position, negative[position]);
        end
        counted[position] = !counted[position];
      end
    end
  endtask

  task automatic quiet(input int cycles);
    @(negedge clk);
    err_valid = '0;
    err_data = '0;
    repeat (cycles) @(negedge clk);
  endtask

  // AXI master, driven at the falling edge of clk before a rising edge of axi_clk
  task automatic next_axi_edge();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    next_axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!(s_axi_awready && s_axi_wready))
      next_axi_edge();
    next_axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (!s_axi_bvalid)
      next_axi_edge();
    if (s_axi_bresp !== OKAY)
      fail($sformatf("write of %h answered %b", address, s_axi_bresp));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    next_axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready)
      next_axi_edge();
    next_axi_edge();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid)
      next_axi_edge();
    data = s_axi_rdata;
    if (s_axi_rresp !== OKAY)
      fail($sformatf("read of %h answered %b", address, s_axi_rresp));
  endtask

  function automatic logic [11:0] accumulator_address(input int position, input int term);
    return 12'h100 + 12'(32 * position + 4 * term);
  endfunction

  task automatic write_accumulator(input int position, input int term, input logic [31:0] value,
                                   input logic [3:0] strobe = 4'hF);
    for (int index = 0; index < 4; index++)
      if (strobe[index])
        expected[position][term][8 * index +: 8] = value[8 * index +: 8];
    axi_write(accumulator_address(position, term), value, strobe);
  endtask

  task automatic check_accumulator(input int position, input int term, input string phase);
    logic [31:0] value;
    axi_read(accumulator_address(position, term), value);
    if (value !== expected[position][term])
      fail($sformatf("%s: accumulator %0d.%0d reads %h, expected %h", phase, position, term,
                     value, expected[position][term]));
  endtask

  task automatic check_all(input string phase);
    for (int position = 0; position < 8; position++)
      for (int term = 0; term < 6; term++)
        check_accumulator(position, term, phase);
  endtask

  // a read of STATUS returns the flag and clears it
  task automatic check_flag(input string phase);
    logic [31:0] status;
    axi_read(ADDR_STATUS, status);
    if (status[2] !== expected_flag)
      fail($sformatf("%s: STATUS %h, saturation flag expected %b", phase, status, expected_flag));
    expected_flag = 1'b0;
  endtask

  // resets and set-up
  task automatic core_reset(input int cycles);
    @(negedge clk);
    err_valid = '0;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    expect_reset_state();
  endtask

  task automatic wait_usable();
    logic [31:0] status;
    int guard;
    guard = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      guard++;
    end while (status[1] !== 1'b1 && guard < 40);
    if (status[1] !== 1'b1)
      fail("the delay line never became usable");
    quiet(4);
  endtask

  task automatic start();
    logic [31:0] value;
    expect_reset_state();
    repeat (8) @(negedge clk);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    axi_read(ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", value, ID_VALUE));
    axi_write(ADDR_STEP_ACQUIRE, step_word());
    axi_write(ADDR_CONTROL, 32'h1);
    wait_usable();
  endtask

  // one update of each position in the mask, of the given signs
  task automatic update(input logic [7:0] mask, input logic [7:0] negative);
    errors(mask, negative);
    errors(mask, negative);
    quiet(12);
  endtask

  // runs
  task automatic run_idle_after_grant();
    update(8'h0F, 8'h05);
    quiet(200);
    check_all("lanes idle after a grant of sub-ADCs 0 to 3");
    update(8'hF0, 8'h90);
    quiet(200);
    check_all("lanes idle after a grant of sub-ADCs 4 to 7");
    update(8'h21, 8'h20);
    quiet(100);
    check_all("lanes 0 and 1 idle, lanes 2 and 3 held since earlier");
    check_flag("no limit");
  endtask

  task automatic run_write_held();
    update(8'hA5, 8'h0F);
    for (int term = 0; term < 6; term++) begin
      write_accumulator(0, term, 32'h1234_5678 + 32'(term << 20));
      write_accumulator(5, term, 32'hEDCB_A987 - 32'(term << 21));
      write_accumulator(2, term, 32'h0FF0_0FF0, 4'b0101);
      write_accumulator(7, term, 32'h8800_0000 + 32'(term), 4'b1001);
    end
    quiet(50);
    check_all("writes of the held accumulators");
    update(8'hA5, 8'h50);
    check_all("updates from the written values");
    write_accumulator(5, 3, 32'h0000_0001);
    write_accumulator(4, 3, 32'h7000_0000);
    update(8'h20, 8'h00);
    check_all("an update after a write of the held accumulator");
    check_flag("no limit");
  endtask

  task automatic run_limit_idle();
    // every adder of a lane one past its bound, with its last increment held
    update(8'hF0, 8'hC0);
    check_flag("no limit before");
    for (int position = 4; position < 8; position++)
      for (int term = 0; term < 6; term++)
        write_accumulator(position, term, one_past(position, term, position >= 6));
    quiet(60);
    check_flag("adders at their bounds with their lanes idle");
    check_all("accumulators at their bounds with their lanes idle");

    // each adder limits once in an update, and is held at its bound afterwards
    for (int lane = 0; lane < LANES; lane++) begin
      for (int term = 0; term < 6; term++) begin
        int position;
        bit negative;
        position = lane + LANES * (term % 2);
        negative = (term / 2) % 2 == 1;
        write_accumulator(position, term, one_past(position, term, negative));
        update(8'(1 << position), 8'(negative) << position);
        if (!expected_flag)
          fail($sformatf("the update of adder %0d.%0d was meant to limit", lane, term));
        check_flag($sformatf("limit of adder %0d.%0d", lane, term));
        check_accumulator(position, term, "limited update");
        quiet(20);
        check_flag($sformatf("adder %0d.%0d at its bound, lane idle", lane, term));
      end
    end
    check_all("after the limits");
  endtask

  task automatic run_alternate();
    for (int position = 0; position < 8; position++)
      for (int term = 0; term < 6; term++)
        write_accumulator(position, term, 32'h0100_0000 * (position + 1) + 32'h0001_0000 * term);
    for (int round = 0; round < 8; round++) begin
      errors(8'h0F, 8'(round * 37));
      errors(8'hF0, 8'(round * 91));
    end
    quiet(12);
    check_all("grants alternating in each lane");
    for (int round = 0; round < 6; round++) begin
      errors(8'h11, 8'h01);
      errors(8'h01, 8'h00);
      errors(8'h10, 8'h10);
      errors(8'h00, 8'h00);
    end
    quiet(12);
    check_all("back-to-back grants of sub-ADCs 0 and 4");
    check_flag("no limit");
  endtask

  // every step of every term, so that each bit of each increment reaches the adders
  task automatic run_steps();
    for (int step = 0; step < 24; step++) begin
      for (int term = 0; term < 6; term++)
        steps[term] = (step + 5 * term) % 24;
      axi_write(ADDR_STEP_ACQUIRE, step_word());
      update(8'h0F, 8'(step * 29));
      update(8'hF0, 8'(step * 53));
    end
    check_all("after every step");
    check_flag("limits of the largest steps");
  endtask

  task automatic run_reset();
    update(8'hF0, 8'h0F);
    for (int term = 0; term < 6; term++)
      write_accumulator(4, term, one_past(4, term, 1'b0));
    core_reset(6);
    wait_usable();
    check_flag("after a core reset");
    check_all("nominal after a core reset");
    for (int position = 0; position < 8; position++)
      for (int term = 0; term < 6; term++)
        write_accumulator(position, term, one_past(position, term, position % 2 == 1));
    quiet(40);
    check_flag("no grant since the reset");
    update(8'h0F, 8'h0A);
    if (!expected_flag)
      fail("the first updates after the reset were meant to limit");
    check_flag("the first grants after the reset limit");
    quiet(40);
    check_flag("lanes idle at their bounds after the reset");
    update(8'hF0, 8'h00);
    check_all("updates after the reset");
    check_flag("limits of sub-ADCs 4 to 7");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    start();
    case (test_name)
      "idle_after_grant": run_idle_after_grant();
      "write_held": run_write_held();
      "limit_idle": run_limit_idle();
      "alternate": run_alternate();
      "steps": run_steps();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    quiet(4);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches in %s", error_count, test_name);
      $error("bench failed");
    end
    $finish;
  end

endmodule
