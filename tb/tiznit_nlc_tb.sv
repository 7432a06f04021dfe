`timescale 1ns/1ps

module tiznit_nlc_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_DELAY = 12'h008;
  localparam logic [11:0] ADDR_WINDOW = 12'h00C;
  localparam logic [11:0] ADDR_STEP_ACQUIRE = 12'h010;
  localparam logic [11:0] ADDR_STEP_TRACK = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [31:0] STEP_ACQUIRE_RESET = 32'h1CE7_39CE;
  localparam logic [31:0] STEP_TRACK_RESET = 32'h1084_2108;
  localparam logic [31:0] NOMINAL = 32'h4000_0000;
  localparam logic [31:0] ID_VALUE = 32'h4E4C_1204;
  localparam logic [31:0] UPPER_BOUND = 32'h7FFF_FFFF;
  localparam logic [31:0] LOWER_BOUND = 32'h8000_0000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam longint WATCHDOG_CYCLES = 200000;

  localparam int VALID_NONE = 0;
  localparam int VALID_FULL = 1;
  localparam int VALID_MASK = 2;
  localparam int VALID_PARITY = 3;
  localparam int VALID_ALTERNATE = 4;
  localparam int VALID_RANDOM = 5;
  localparam int VALID_UNEVEN = 6;

  localparam int CODE_RANDOM = 0;
  localparam int CODE_POSITIVE = 1;
  localparam int CODE_FIXED = 2;
  localparam int CODE_ADC = 3;

  localparam int ERROR_NONE = 0;
  localparam int ERROR_MATCHED = 1;
  localparam int ERROR_EVERY_CYCLE = 2;

  localparam int VALUE_RANDOM = 0;
  localparam int VALUE_NONZERO = 1;
  localparam int VALUE_SIGNED = 2;
  localparam int VALUE_CLOSED_LOOP = 3;

  // clocks
  real period_ns = 0.941176;
  realtime half_high = 0.470;
  realtime half_low = 0.471;
  realtime sample_offset = 0.235;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  longint edge_count = 0;

  initial begin
    longint period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    half_high = real'(period_ps / 2) / 1000.0;
    half_low = real'(period_ps - period_ps / 2) / 1000.0;
    sample_offset = half_high / 2.0;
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
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [39:0] raw_s1 = '0;
  logic [55:0] raw_s2 = '0;
  logic [7:0] raw_valid = '0;
  logic [47:0] err_data = '0;
  logic [7:0] err_valid = '0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;

  logic [63:0] dut_smp_data;
  logic [7:0] dut_smp_valid;
  logic dut_awready;
  logic dut_wready;
  logic [1:0] dut_bresp;
  logic dut_bvalid;
  logic dut_arready;
  logic [31:0] dut_rdata;
  logic [1:0] dut_rresp;
  logic dut_rvalid;
  logic [9:0] dut_scan_out;

  logic [63:0] model_smp_data;
  logic [7:0] model_smp_valid;
  logic model_awready;
  logic model_wready;
  logic [1:0] model_bresp;
  logic model_bvalid;
  logic model_arready;
  logic [31:0] model_rdata;
  logic [1:0] model_rresp;
  logic model_rvalid;
  logic [9:0] model_scan_out;

  tiznit_nlc dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .raw_s1        (raw_s1),
    .raw_s2        (raw_s2),
    .raw_valid     (raw_valid),
    .smp_data      (dut_smp_data),
    .smp_valid     (dut_smp_valid),
    .err_data      (err_data),
    .err_valid     (err_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (dut_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (dut_wready),
    .s_axi_bresp   (dut_bresp),
    .s_axi_bvalid  (dut_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (dut_arready),
    .s_axi_rdata   (dut_rdata),
    .s_axi_rresp   (dut_rresp),
    .s_axi_rvalid  (dut_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (dut_scan_out)
  );

  tiznit_nlc_model model (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .raw_s1        (raw_s1),
    .raw_s2        (raw_s2),
    .raw_valid     (raw_valid),
    .smp_data      (model_smp_data),
    .smp_valid     (model_smp_valid),
    .err_data      (err_data),
    .err_valid     (err_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (model_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (model_wready),
    .s_axi_bresp   (model_bresp),
    .s_axi_bvalid  (model_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (model_arready),
    .s_axi_rdata   (model_rdata),
    .s_axi_rresp   (model_rresp),
    .s_axi_rvalid  (model_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (model_scan_out)
  );

  // results
  string test_name = "workload";
  int error_count = 0;
  int mismatch_count = 0;
  string first_failure = "";
  longint compare_from = 6;

  function automatic void fail(input string message);
    if (error_count < 40)
      $display("ERROR cycle %0d: %s", edge_count, message);
    if (error_count == 0)
      first_failure = message;
    error_count = error_count + 1;
  endfunction

  // random numbers independent of the simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_number();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_number() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * (real'(random_number() % 32'd1000000) / 1000000.0);
  endfunction

  // stimulus settings
  int valid_mode = VALID_NONE;
  logic [7:0] valid_mask = '0;
  int valid_percent = 100;
  int uneven_parity = 0;
  int code_mode = CODE_RANDOM;
  logic [7:0] zero_mask = '0;
  logic signed [4:0] fixed_s1 [8];
  logic signed [6:0] fixed_s2 [8];
  int error_mode = ERROR_NONE;
  int value_mode = VALUE_NONZERO;
  logic [7:0] error_mask = 8'hFF;
  logic [7:0] error_negative = '0;
  int bench_delay = 0;
  logic equalizer_inverted = 1'b0;
  longint error_budget = -1;
  logic [7:0] error_minimum = '0;
  longint error_power [8];
  real stage1_gain [8];
  real truth [512][8];

  // per-cycle history, indexed by cycle modulo 512
  logic [7:0] valid_history [512];
  logic [7:0] scheduled_valid [512];
  logic [47:0] scheduled_data [512];
  longint sent_count [8];
  logic [47:0] sent_data [512];

  // resets
  longint core_reset_at = -1;
  int core_reset_length = 0;
  int core_reset_left = 0;
  longint axi_reset_at = -1;
  int axi_reset_length = 0;
  int axi_reset_left = 0;
  longint disturbed_until = 0;
  logic quiet_after_reset = 1'b0;
  logic [7:0] force_valid = '0;
  logic axi_low_history [512];

  // master
  localparam int MASTER_IDLE = 0;
  localparam int MASTER_ADDRESS = 1;
  localparam int MASTER_HOLD = 2;
  localparam int MASTER_RESPONSE = 3;
  int master_state = MASTER_IDLE;
  logic request_pending = 1'b0;
  logic request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strb = '0;
  longint request_start = 0;
  logic read_pending = 1'b0;
  logic [11:0] read_addr = '0;
  logic request_done = 1'b0;
  logic request_lost = 1'b0;
  logic [1:0] request_resp = '0;
  logic [31:0] request_rdata = '0;
  longint request_a0 = 0;
  longint request_a1 = 0;
  logic response_seen = 1'b0;
  int response_wait = 0;
  logic hold_ready_low = 1'b0;
  logic current_write = 1'b0;
  logic [1:0] dual_write_resp = '0;

  // measurements
  int sample_latency = -1;
  longint first_input_cycle = -1;
  longint count_from = -1;
  longint count_to = -1;
  longint sample_count = 0;
  int watch_position = -1;
  logic [7:0] watch_value = '0;
  longint watch_hit = -1;
  // the model's size, which ID confirms in the register run
  int lanes = 4;
  int lane_depth = 2;

  function automatic logic [5:0] error_value(input int position);
    int magnitude;
    case (value_mode)
      VALUE_RANDOM: return 6'(random_range(-32, 31));
      VALUE_SIGNED: begin
        magnitude = random_range(1, 31);
        return error_negative[position] ? 6'(-magnitude) : 6'(magnitude);
      end
      default: begin
        magnitude = random_range(1, 31);
        return random_number() % 2 == 0 ? 6'(magnitude) : 6'(-magnitude);
      end
    endcase
  endfunction

  // adc with a stage-1 weight of 8 * (1 + gain) and an exact stage 2
  task automatic adc_codes(input real level, input int position, output logic signed [4:0] s1, output logic signed [6:0] s2);
    real weight;
    real residue;
    int code1;
    int code2;
    weight = 8.0 * (1.0 + stage1_gain[position]);
    code1 = $rtoi($floor(level / weight + 0.5));
    if (code1 > 15) code1 = 15;
    if (code1 < -16) code1 = -16;
    residue = level - weight * code1;
    code2 = $rtoi($floor(residue * 8.0 + 0.5));
    if (code2 > 63) code2 = 63;
    if (code2 < -64) code2 = -64;
    s1 = 5'(code1);
    s2 = 7'(code2);
  endtask

  // inputs change at the falling edge, away from the gated clocks
  always @(negedge clk) begin
    longint cycle;
    logic next_axi_edge;
    logic [7:0] valids;
    logic signed [4:0] s1;
    logic signed [6:0] s2;
    real level;
    int slot;

    cycle = edge_count + 1;
    slot = int'(cycle % 512);
    next_axi_edge = (axi_clk == 1'b0);

    // resets
    if (core_reset_at == cycle) begin
      core_reset_left = core_reset_length;
      core_reset_at = -1;
    end
    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left = core_reset_left - 1;
      disturbed_until = cycle + 4;
    end else begin
      rst_n = 1'b1;
    end
    if (axi_reset_at == cycle) begin
      axi_reset_left = 2 * axi_reset_length;
      axi_reset_at = -1;
    end
    if (axi_reset_left > 0) begin
      axi_rst_n = 1'b0;
      axi_reset_left = axi_reset_left - 1;
    end else begin
      axi_rst_n = 1'b1;
    end
    axi_low_history[slot] = next_axi_edge && !axi_rst_n;

    // master
    s_axi_bready = !hold_ready_low;
    s_axi_rready = !hold_ready_low;
    if (!axi_rst_n) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      if (master_state != MASTER_IDLE || read_pending) begin
        request_lost = 1'b1;
        request_done = 1'b1;
        read_pending = 1'b0;
      end
      master_state = MASTER_IDLE;
    end else begin
      if (master_state == MASTER_IDLE && request_pending && cycle >= request_start) begin
        request_pending = 1'b0;
        current_write = request_write;
        if (request_write) begin
          s_axi_awaddr = request_addr;
          s_axi_wdata = request_data;
          s_axi_wstrb = request_strb;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end else begin
          s_axi_araddr = request_addr;
          s_axi_arvalid = 1'b1;
        end
        if (read_pending) begin
          s_axi_araddr = read_addr;
          s_axi_arvalid = 1'b1;
        end
        master_state = MASTER_ADDRESS;
      end
      case (master_state)
        MASTER_ADDRESS: begin
          if (current_write && dut_arready && s_axi_awvalid)
            fail("arready raised while a write was waiting");
          if (next_axi_edge && (current_write ? (dut_awready && dut_wready) : dut_arready)) begin
            request_a0 = cycle;
            master_state = MASTER_HOLD;
          end
        end
        MASTER_HOLD: begin
          if (current_write) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
          end else begin
            s_axi_arvalid = 1'b0;
          end
          response_seen = 1'b0;
          response_wait = 0;
          master_state = MASTER_RESPONSE;
        end
        MASTER_RESPONSE: begin
          response_wait = response_wait + 1;
          if (response_wait > 400) begin
            fail($sformatf("no response to the access at edge %0d", request_a0));
            request_lost = 1'b1;
            request_done = 1'b1;
            master_state = MASTER_IDLE;
          end
          if ((current_write ? dut_bvalid : dut_rvalid) && !response_seen) begin
            response_seen = 1'b1;
            request_a1 = edge_count;
            if (request_a1 != request_a0 + 2)
              fail($sformatf("response at edge %0d for handshake at edge %0d, expected edge %0d",
                             request_a1, request_a0, request_a0 + 2));
          end
          if (next_axi_edge && !hold_ready_low && (current_write ? dut_bvalid : dut_rvalid)) begin
            request_resp = current_write ? dut_bresp : dut_rresp;
            request_rdata = dut_rdata;
            master_state = MASTER_IDLE;
            if (current_write && read_pending) begin
              dual_write_resp = dut_bresp;
              read_pending = 1'b0;
              current_write = 1'b0;
              master_state = MASTER_ADDRESS;
            end else begin
              request_done = 1'b1;
            end
          end
        end
        default: ;
      endcase
    end

    // valids
    case (valid_mode)
      VALID_FULL: valids = 8'hFF;
      VALID_MASK: valids = valid_mask;
      VALID_PARITY: for (int i = 0; i < 8; i++) valids[i] = ((cycle + i) % 2 == 0);
      VALID_ALTERNATE: valids = (cycle % 2 == 0) ? 8'h0F : 8'hF0;
      VALID_RANDOM: for (int i = 0; i < 8; i++) valids[i] = random_range(0, 99) < valid_percent;
      VALID_UNEVEN: valids = ((cycle + uneven_parity) % 2 == 0) ? 8'hFF : 8'h3F;
      default: valids = 8'h00;
    endcase
    valids = valids | force_valid;
    if (quiet_after_reset && (!rst_n || cycle <= disturbed_until))
      valids = valids & force_valid;
    raw_valid = valids;
    valid_history[slot] = valids;
    if (valids != 0 && first_input_cycle < 0)
      first_input_cycle = cycle;

    // codes, also on positions that are not valid
    for (int i = 0; i < 8; i++) begin
      case (code_mode)
        CODE_POSITIVE: begin
          s1 = 5'(random_range(1, 15));
          s2 = 7'(random_range(13, 63));
        end
        CODE_FIXED: begin
          s1 = fixed_s1[i];
          s2 = fixed_s2[i];
        end
        CODE_ADC: begin
          level = random_real(-110.0, 110.0);
          truth[slot][i] = level;
          adc_codes(level, i, s1, s2);
        end
        default: begin
          s1 = 5'(random_number());
          s2 = 7'(random_number());
        end
      endcase
      if (zero_mask[i]) begin
        s1 = '0;
        s2 = '0;
      end
      raw_s1[5*i +: 5] = s1;
      raw_s2[7*i +: 7] = s2;
    end

    // errors
    err_valid = scheduled_valid[slot];
    err_data = scheduled_data[slot];
    if (error_mode == ERROR_EVERY_CYCLE) begin
      err_valid = error_mask;
      for (int i = 0; i < 8; i++) err_data[6*i +: 6] = error_minimum[i] ? 6'h20 : error_value(i);
      if (error_budget == 0)
        err_valid = '0;
      else if (error_budget > 0)
        error_budget = error_budget - 1;
    end
    for (int i = 0; i < 8; i++)
      if (!err_valid[i]) err_data[6*i +: 6] = 6'(random_number());
    scheduled_valid[slot] = '0;
    scheduled_data[slot] = '0;
    sent_data[slot] = err_data;
    for (int i = 0; i < 8; i++)
      if (err_valid[i]) begin
        sent_count[i] = sent_count[i] + 1;
        error_power[i] = error_power[i] + longint'($signed(err_data[6*i +: 6])) * longint'($signed(err_data[6*i +: 6]));
      end
  end

  // output checks a quarter period after the rising edge
  task automatic compare(input longint cycle, input string name, input logic [63:0] expected, input logic [63:0] seen);
    if (seen !== expected) begin
      if (mismatch_count < 30)
        $display("MISMATCH cycle %0d %s expected %h seen %h", cycle, name, expected, seen);
      if (mismatch_count == 0)
        first_failure = $sformatf("%s differs from the model in cycle %0d", name, cycle);
      mismatch_count = mismatch_count + 1;
    end
  endtask

  always @(posedge clk) begin
    longint cycle;
    longint target;
    logic [7:0] sample;
    int slot;
    int error;
    logic [7:0] expected_valid;
    longint last_axi_edge;

    #(sample_offset);
    cycle = edge_count + 1;

    if (cycle >= compare_from) begin
      compare(cycle, "smp_data", model_smp_data, dut_smp_data);
      compare(cycle, "smp_valid", model_smp_valid, dut_smp_valid);
      compare(cycle, "s_axi_awready", model_awready, dut_awready);
      compare(cycle, "s_axi_wready", model_wready, dut_wready);
      compare(cycle, "s_axi_bresp", model_bresp, dut_bresp);
      compare(cycle, "s_axi_bvalid", model_bvalid, dut_bvalid);
      compare(cycle, "s_axi_arready", model_arready, dut_arready);
      compare(cycle, "s_axi_rdata", model_rdata, dut_rdata);
      compare(cycle, "s_axi_rresp", model_rresp, dut_rresp);
      compare(cycle, "s_axi_rvalid", model_rvalid, dut_rvalid);
      // scan_out is not compared: once the layout has stitched the chains it
      // shows the last flop of each chain, which function mode leaves undefined
    end

    // the bus is quiet from the first edge that samples the axi reset
    last_axi_edge = ((cycle - 1) % 2 == 1) ? cycle - 1 : cycle - 2;
    if (last_axi_edge > 0 && axi_low_history[int'(last_axi_edge % 512)]
        && (dut_awready !== 1'b0 || dut_wready !== 1'b0 || dut_arready !== 1'b0
            || dut_bvalid !== 1'b0 || dut_rvalid !== 1'b0))
      fail($sformatf("AXI handshake output high after edge %0d sampled axi_rst_n low", last_axi_edge));

    // sample latency at the ports
    if (cycle >= compare_from && sample_latency < 0 && first_input_cycle > 0 && dut_smp_valid != 0) begin
      sample_latency = int'(cycle - first_input_cycle);
      if (dut_smp_valid !== valid_history[int'(first_input_cycle % 512)])
        fail("first samples out do not match the first valid inputs");
    end
    if (sample_latency > 0 && cycle - sample_latency > disturbed_until && cycle - sample_latency > first_input_cycle) begin
      expected_valid = valid_history[int'((cycle - sample_latency) % 512)];
      if (dut_smp_valid !== expected_valid)
        fail($sformatf("smp_valid %b in cycle %0d, raw_valid was %b %0d cycles earlier",
                       dut_smp_valid, cycle, expected_valid, sample_latency));
    end

    if (cycle >= count_from && cycle < count_to)
      sample_count = sample_count + $countones(dut_smp_valid);

    if (watch_position >= 0 && watch_hit < 0 && dut_smp_valid[watch_position]
        && dut_smp_data[8*watch_position +: 8] == watch_value)
      watch_hit = cycle;

    // errors returned D cycles after each sample
    if (error_mode == ERROR_MATCHED && sample_latency > 0) begin
      target = cycle + bench_delay;
      slot = int'(target % 512);
      for (int i = 0; i < 8; i++)
        if (dut_smp_valid[i] && error_mask[i]) begin
          scheduled_valid[slot][i] = 1'b1;
          if (value_mode == VALUE_CLOSED_LOOP) begin
            sample = dut_smp_data[8*i +: 8];
            error = $rtoi($floor(truth[int'((cycle - sample_latency) % 512)][i] + 0.5)) - int'($signed(sample));
            if (equalizer_inverted) error = -error;
            if (error > 31) error = 31;
            if (error < -32) error = -32;
            scheduled_data[slot][6*i +: 6] = 6'(error);
          end else begin
            scheduled_data[slot][6*i +: 6] = error_value(i);
          end
        end
    end
  end

  // watchdog
  always @(posedge clk)
    if (edge_count > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog after %0d cycles in %s", edge_count, test_name);
      $error("watchdog");
      $finish;
    end

  // sequencing helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset(input int length);
    core_reset_length = length;
    core_reset_at = edge_count + 2;
    wait_cycles(length + 6);
  endtask

  task automatic axi_reset(input int length);
    axi_reset_length = length;
    axi_reset_at = edge_count + 2;
    wait_cycles(2 * length + 4);
  endtask

  task automatic axi_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, input longint start,
                            output logic [1:0] resp, output logic [31:0] rdata, output logic lost);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    request_start = start;
    request_done = 1'b0;
    request_lost = 1'b0;
    request_pending = 1'b1;
    while (!request_done) @(posedge clk);
    resp = request_resp;
    rdata = request_rdata;
    lost = request_lost;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] strb = 4'hF, input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    logic [31:0] rdata;
    logic lost;
    axi_access(1'b1, addr, data, strb, 0, resp, rdata, lost);
    if (lost)
      fail($sformatf("write of %h lost", addr));
    else if (resp !== expected)
      fail($sformatf("write of %h answered %b, expected %b", addr, resp, expected));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    logic lost;
    axi_access(1'b0, addr, 32'h0, 4'h0, 0, resp, data, lost);
    if (lost)
      fail($sformatf("read of %h lost", addr));
    else if (resp !== expected)
      fail($sformatf("read of %h answered %b, expected %b", addr, resp, expected));
    if (resp == SLVERR && data !== 32'h0)
      fail($sformatf("read of %h with SLVERR returned %h", addr, data));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== expected)
      fail($sformatf("%s: %h reads %h, expected %h", what, addr, data, expected));
  endtask

  function automatic logic [11:0] acc_addr(input int position, input int term);
    return 12'h100 + 12'(32 * position + 4 * term);
  endfunction

  function automatic logic [11:0] monitor_addr(input int position);
    return 12'h200 + 12'(4 * position);
  endfunction

  task automatic read_all_accumulators(output logic [31:0] values [8][6]);
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 6; j++)
        read_register(acc_addr(i, j), values[i][j]);
  endtask

  function automatic longint model_updates();
    return longint'(model.update_count);
  endfunction

  function automatic longint model_grants(input int position);
    return longint'(model.grant_count[position]);
  endfunction

  task automatic set_delay(input int delay);
    write_register(ADDR_DELAY, 32'(delay));
    bench_delay = delay;
  endtask

  task automatic stop_traffic();
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 16);
    valid_mode = VALID_NONE;
    wait_cycles(12);
  endtask

  // the first samples after the first reset give the latency
  task automatic start_run();
    for (int c = 0; c < 512; c++) begin
      valid_history[c] = '0;
      scheduled_valid[c] = '0;
      scheduled_data[c] = '0;
      sent_data[c] = '0;
      axi_low_history[c] = 1'b0;
      for (int i = 0; i < 8; i++) truth[c][i] = 0.0;
    end
    for (int i = 0; i < 8; i++) begin
      sent_count[i] = 0;
      error_power[i] = 0;
      fixed_s1[i] = '0;
      fixed_s2[i] = '0;
      stage1_gain[i] = 0.0;
    end
    core_reset_length = 8;
    core_reset_left = 8;
    axi_reset_left = 4;
    wait_cycles(14);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after reset");
  endtask

  task automatic wait_for_latency();
    int guard = 0;
    while (sample_latency < 0 && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    if (sample_latency < 0)
      fail("no sample came out");
  endtask

  task automatic print_sample_latency();
    if (sample_latency < 0)
      fail("sample latency was never measured");
    else
      $display("FIGURE sample_latency_cycles %0d", sample_latency);
  endtask

  // a single error moves c0 across a rounding step of a sample with zero codes
  task automatic measure_update_latency(input int position, output int latency);
    longint error_cycle;
    logic [7:0] saved_zero;
    int saved_error_mode;
    latency = -1;
    saved_zero = zero_mask;
    saved_error_mode = error_mode;
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    zero_mask = zero_mask | (8'h1 << position);
    force_valid = force_valid | (8'h1 << position);
    wait_cycles(2);
    core_reset(4);
    write_register(ADDR_STEP_ACQUIRE, STEP_ACQUIRE_RESET & ~32'h1F);
    write_register(ADDR_CONTROL, 32'h1);
    write_register(acc_addr(position, 0), 32'h03FF_FFFF);
    wait_cycles(bench_delay + 12);
    watch_position = position;
    watch_value = 8'h01;
    watch_hit = -1;
    error_cycle = edge_count + 4;
    for (int q = 0; q < lane_depth; q++) begin
      scheduled_valid[int'((error_cycle + q) % 512)][position] = 1'b1;
      scheduled_data[int'((error_cycle + q) % 512)][6*position +: 6] = 6'd1;
    end
    error_cycle = error_cycle + lane_depth - 1;
    wait_cycles(lane_depth + 20);
    if (watch_hit < 0)
      fail($sformatf("no sample of position %0d showed the update from the error of cycle %0d", position, error_cycle));
    else
      latency = int'((watch_hit - sample_latency) + 2 - error_cycle);
    watch_position = -1;
    write_register(ADDR_STEP_ACQUIRE, STEP_ACQUIRE_RESET);
    zero_mask = saved_zero;
    force_valid = '0;
    error_mode = saved_error_mode;
  endtask

  task automatic report_update_latency(input int position);
    int latency;
    measure_update_latency(position, latency);
    if (latency >= 0)
      $display("FIGURE update_latency_cycles %0d", latency);
  endtask

  // grant counts of a phase stay within one of each other
  longint grant_base [8];
  longint grant_spread = 0;
  logic fairness_on = 1'b0;

  task automatic start_fairness();
    for (int i = 0; i < 8; i++) grant_base[i] = model_grants(i);
    grant_spread = 0;
    fairness_on = 1'b1;
  endtask

  always @(negedge clk)
    if (fairness_on) begin
      longint low;
      longint high;
      longint count;
      low = 64'h7FFF_FFFF_FFFF_FFFF;
      high = 0;
      for (int i = 0; i < 8; i++) begin
        count = model_grants(i) - grant_base[i];
        if (count < low) low = count;
        if (count > high) high = count;
      end
      if (high - low > grant_spread) grant_spread = high - low;
    end

  task automatic end_fairness(input string phase);
    longint count;
    fairness_on = 1'b0;
    if (grant_spread > 1)
      fail($sformatf("%s: grant counts spread by %0d", phase, grant_spread));
    for (int i = 0; i < 8; i++) begin
      count = model_grants(i) - grant_base[i];
      if (count == 0)
        fail($sformatf("%s: sub-ADC %0d was never granted", phase, i));
    end
  endtask

  task automatic expect_all_moved(input logic [31:0] saved [8][6], input string phase);
    logic [31:0] after [8][6];
    read_all_accumulators(after);
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 6; j++)
        if (after[i][j] === saved[i][j])
          fail($sformatf("%s: accumulator %0d of sub-ADC %0d did not move", phase, j, i));
  endtask

  task automatic expect_none_moved(input logic [31:0] saved [8][6], input string phase);
    logic [31:0] after [8][6];
    read_all_accumulators(after);
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 6; j++)
        if (after[i][j] !== saved[i][j])
          fail($sformatf("%s: accumulator %0d of sub-ADC %0d moved from %h to %h", phase, j, i, saved[i][j], after[i][j]));
  endtask

  task automatic expect_nominal(input string phase);
    logic [31:0] values [8][6];
    read_all_accumulators(values);
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 6; j++)
        if (values[i][j] !== ((j == 1 || j == 2) ? NOMINAL : 32'h0))
          fail($sformatf("%s: accumulator %0d of sub-ADC %0d reads %h", phase, j, i, values[i][j]));
  endtask

  // register field rules
  function automatic logic [31:0] merge_bytes(input logic [31:0] data, input logic [31:0] old, input logic [3:0] strb);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) result[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
    return result;
  endfunction

  function automatic logic [31:0] clamp_steps(input logic [31:0] value);
    logic [31:0] result;
    result = '0;
    for (int j = 0; j < 6; j++) result[5*j +: 5] = (value[5*j +: 5] > 23) ? 5'd23 : value[5*j +: 5];
    return result;
  endfunction

  function automatic logic [31:0] saturate(input longint value);
    if (value > 64'sd2147483647) return 32'h7FFF_FFFF;
    if (value < -64'sd2147483648) return 32'h8000_0000;
    return 32'(value);
  endfunction

  task automatic expect_moved_from_nominal(input string phase);
    logic [31:0] nominal [8][6];
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 6; j++) nominal[i][j] = (j == 1 || j == 2) ? NOMINAL : 32'h0;
    expect_all_moved(nominal, phase);
  endtask

  // one fairness phase from a fresh core reset
  task automatic fairness_phase(input string phase, input logic [31:0] control, input int cycles);
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    core_reset(4);
    write_register(ADDR_CONTROL, control);
    error_negative = 8'(random_number());
    value_mode = VALUE_SIGNED;
    start_fairness();
    error_mode = ERROR_MATCHED;
    wait_cycles(cycles);
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    end_fairness(phase);
    expect_moved_from_nominal(phase);
  endtask

  task automatic measure_window(input int cycles, output real samples_per_cycle, output real updates_per_cycle);
    longint first_updates;
    @(negedge clk);
    sample_count = 0;
    count_from = edge_count + 2;
    count_to = 64'h7FFF_FFFF_FFFF_FFFF;
    first_updates = model_updates();
    repeat (cycles) @(negedge clk);
    count_to = edge_count + 2;
    updates_per_cycle = real'(model_updates() - first_updates) / real'(cycles);
    @(negedge clk);
    samples_per_cycle = real'(sample_count) / real'(count_to - count_from);
  endtask

  task automatic run_workload();
    real samples_per_cycle;
    real updates_per_cycle;
    realtime window_start;
    logic [31:0] term0;
    longint axi_updates;
    longint total_updates;
    longint grants;
    valid_mode = VALID_FULL;
    code_mode = CODE_RANDOM;
    set_delay(8);
    wait_for_latency();
    report_update_latency(0);

    // full load with errors of a fixed sign per sub-ADC, so term 0 counts the updates
    core_reset(4);
    write_register(ADDR_CONTROL, 32'h1);
    for (int i = 0; i < 8; i++) error_negative[i] = (i % 2 == 1);
    value_mode = VALUE_SIGNED;
    error_mode = ERROR_MATCHED;
    wait_cycles(64);
    measure_window(3000, samples_per_cycle, updates_per_cycle);
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 16);

    total_updates = model_updates();
    axi_updates = 0;
    for (int i = 0; i < 8; i++) begin
      read_register(acc_addr(i, 0), term0);
      if (term0[13:0] != 0)
        fail($sformatf("term 0 of sub-ADC %0d reads %h, not a multiple of its step", i, term0));
      grants = model_grants(i);
      if (longint'($signed(term0)) != (error_negative[i] ? -grants : grants) * 16384)
        fail($sformatf("term 0 of sub-ADC %0d reads %h after %0d grants", i, term0, grants));
      axi_updates += (longint'($signed(term0)) < 0 ? -longint'($signed(term0)) : longint'($signed(term0))) / 16384;
    end
    if (axi_updates != total_updates)
      fail($sformatf("accumulators show %0d updates, the model made %0d", axi_updates, total_updates));

    // steady full load for power: errors of random sign, as in the half-rate
    // run, because errors of one sign drive most accumulators into saturation
    // within a thousand updates and leave the adaptation quiet
    core_reset(4);
    write_register(ADDR_CONTROL, 32'h1);
    value_mode = VALUE_NONZERO;
    error_mode = ERROR_MATCHED;
    wait_cycles(64);
    window_start = $realtime;
    measure_window(12000, samples_per_cycle, updates_per_cycle);
    $display("steady window from %0.1f ns to %0.1f ns", window_start, $realtime);
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 16);

    if (updates_per_cycle < real'(lanes) - 0.01 || updates_per_cycle > real'(lanes) + 0.01)
      fail($sformatf("%0.3f updates per cycle at full load", updates_per_cycle));
    if (samples_per_cycle < 7.999)
      fail($sformatf("%0.3f samples per cycle at full load", samples_per_cycle));
    $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
    $display("FIGURE updates_per_cycle %0.3f", updates_per_cycle);
    stop_traffic();
    print_sample_latency();
  endtask

  task automatic run_acquire();
    logic [31:0] steps;
    logic [31:0] values [8][6];
    valid_mode = VALID_RANDOM;
    valid_percent = 75;
    code_mode = CODE_RANDOM;
    set_delay(3);
    wait_for_latency();
    report_update_latency(3);

    write_register(ADDR_CONTROL, 32'h1);
    value_mode = VALUE_RANDOM;
    error_mode = ERROR_MATCHED;
    wait_cycles(1500);

    // steps while samples flow, some fields clamped
    for (int q = 0; q < 4; q++) begin
      steps = random_number();
      write_register(ADDR_STEP_ACQUIRE, steps);
      expect_register(ADDR_STEP_ACQUIRE, clamp_steps(steps), "step clamp");
      wait_cycles(300);
    end

    // saturation at both ends
    write_register(ADDR_STEP_ACQUIRE, 32'h2F7B_DEF7);
    write_register(acc_addr(0, 0), 32'h7FF0_0000);
    write_register(acc_addr(1, 0), 32'h8010_0000);
    write_register(acc_addr(2, 4), 32'h7FFF_FFF0);
    write_register(acc_addr(3, 1), 32'h8000_0010);
    wait_cycles(600);
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 6; j++)
        write_register(acc_addr(i, j), ((i + j) % 2 == 0) ? 32'h7FF0_0000 : 32'h800F_FFFF);
    wait_cycles(400);

    // mode changes while samples flow
    write_register(ADDR_CONTROL, 32'h12);
    wait_cycles(400);
    write_register(ADDR_CONTROL, 32'h0);
    wait_cycles(100);
    write_register(ADDR_CONTROL, 32'h1);
    write_register(ADDR_STEP_ACQUIRE, STEP_ACQUIRE_RESET);
    wait_cycles(500);

    // error polarity while samples flow, alone and with the mode
    write_register(ADDR_CONTROL, 32'h101);
    wait_cycles(300);
    write_register(ADDR_CONTROL, 32'hFFFF_FE01, 4'h1);
    expect_register(ADDR_CONTROL, 32'h101, "invert_error under a strobe of byte 0");
    wait_cycles(200);
    write_register(ADDR_CONTROL, 32'h112);
    wait_cycles(300);
    write_register(ADDR_CONTROL, 32'h001);
    wait_cycles(200);
    for (int q = 0; q < 8; q++) begin
      write_register(ADDR_CONTROL, (q % 2 == 0) ? 32'h101 : 32'h001);
      wait_cycles(random_range(0, 12));
    end
    read_all_accumulators(values);
    stop_traffic();
    read_all_accumulators(values);
    print_sample_latency();
  endtask

  task automatic run_track();
    valid_mode = VALID_FULL;
    code_mode = CODE_POSITIVE;
    set_delay(2);
    wait_for_latency();
    fairness_phase("track, track_div 0", 32'h02, 4 * lane_depth + 60);
    fairness_phase("track, track_div 2", 32'h22, 3 * (lane_depth << 2) + 60);
    fairness_phase("track, track_div 7", 32'h72, 2 * (lane_depth << 7) + 60);

    // random traffic and track_div changes while samples flow
    code_mode = CODE_RANDOM;
    valid_mode = VALID_RANDOM;
    valid_percent = 85;
    value_mode = VALUE_RANDOM;
    write_register(ADDR_STEP_TRACK, 32'h1CE7_39CE);
    error_mode = ERROR_MATCHED;
    for (int div = 0; div < 4; div++) begin
      write_register(ADDR_CONTROL, 32'h2 | (div << 4));
      wait_cycles(350);
    end
    stop_traffic();
    print_sample_latency();
  endtask

  task automatic run_freeze();
    logic [31:0] values [8][6];
    logic [31:0] readback [8][6];
    longint updates;
    valid_mode = VALID_FULL;
    code_mode = CODE_RANDOM;
    set_delay(4);
    wait_for_latency();
    value_mode = VALUE_NONZERO;
    error_mode = ERROR_MATCHED;

    // freeze is the reset mode
    expect_register(ADDR_CONTROL, 32'h0, "mode after reset");
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 6; j++) begin
        values[i][j] = random_number();
        write_register(acc_addr(i, j), values[i][j]);
      end
    updates = model_updates();
    wait_cycles(1000);
    expect_none_moved(values, "freeze");

    // mode 3 acts as freeze
    write_register(ADDR_CONTROL, 32'h73);
    expect_register(ADDR_CONTROL, 32'h73, "mode 3 stored");
    wait_cycles(800);
    expect_none_moved(values, "mode 3");
    write_register(ADDR_CONTROL, 32'h100);
    wait_cycles(400);
    expect_none_moved(values, "freeze with invert_error");
    if (model_updates() != updates)
      fail("updates in freeze");

    // from acquire to freeze while samples flow
    write_register(ADDR_CONTROL, 32'h1);
    wait_cycles(300);
    write_register(ADDR_CONTROL, 32'h0);
    wait_cycles(8);
    read_all_accumulators(readback);
    updates = model_updates();
    wait_cycles(800);
    expect_none_moved(readback, "freeze after acquire");
    if (model_updates() != updates)
      fail("updates after the switch to freeze");
    stop_traffic();
    print_sample_latency();
  endtask

  // the last two sub-ADCs have a candidate every other cycle, the others every cycle
  task automatic uneven_phase();
    longint bound;
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    valid_mode = VALID_UNEVEN;
    core_reset(4);
    write_register(ADDR_CONTROL, 32'h01);
    for (int i = 0; i < 8; i++) sent_count[i] = 0;
    value_mode = VALUE_NONZERO;
    error_mode = ERROR_MATCHED;
    wait_cycles(600);
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    for (int i = 0; i < 8; i++) begin
      bound = sent_count[i] / (2 * lane_depth - 1) - 1;
      if (model_grants(i) < bound)
        fail($sformatf("uneven load: sub-ADC %0d granted %0d times for %0d candidates", i, model_grants(i), sent_count[i]));
    end
  endtask

  task automatic run_half_rate();
    real samples_per_cycle;
    real full_rate;
    real half_rate;
    real rate;
    realtime window_start;
    valid_mode = VALID_FULL;
    code_mode = CODE_RANDOM;
    set_delay(5);
    wait_for_latency();

    // update rate at full and at half load
    write_register(ADDR_CONTROL, 32'h1);
    value_mode = VALUE_NONZERO;
    error_mode = ERROR_MATCHED;
    wait_cycles(100);
    measure_window(1200, samples_per_cycle, full_rate);
    valid_mode = VALID_MASK;
    valid_mask = 8'h0F;
    wait_cycles(100);
    window_start = $realtime;
    measure_window(1200, samples_per_cycle, half_rate);
    $display("half-load window from %0.1f ns to %0.1f ns", window_start, $realtime);
    if (half_rate < 0.48 * full_rate || half_rate > 0.52 * full_rate)
      fail($sformatf("%0.3f updates per cycle at half load against %0.3f at full load", half_rate, full_rate));

    // errors on idle positions and cycles
    error_mode = ERROR_EVERY_CYCLE;
    value_mode = VALUE_RANDOM;
    measure_window(1200, samples_per_cycle, rate);
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);

    // parity and alternating patterns
    code_mode = CODE_POSITIVE;
    valid_mode = VALID_PARITY;
    fairness_phase("parity, acquire", 32'h01, 700);
    fairness_phase("parity, track_div 1", 32'h12, 900);
    valid_mode = VALID_ALTERNATE;
    fairness_phase("alternating, acquire", 32'h01, 700);
    fairness_phase("alternating, track_div 2", 32'h22, 1200);
    uneven_parity = 0;
    uneven_phase();
    uneven_parity = 1;
    uneven_phase();
    value_mode = VALUE_SIGNED;
    error_mode = ERROR_MATCHED;
    write_register(ADDR_CONTROL, 32'h01);
    valid_mode = VALID_ALTERNATE;
    wait_cycles(100);
    measure_window(800, samples_per_cycle, rate);
    if (rate < 0.48 * full_rate || rate > 0.52 * full_rate)
      fail($sformatf("%0.3f updates per cycle with the alternating pattern", rate));
    stop_traffic();
    print_sample_latency();
  endtask

  task automatic run_idle();
    longint updates;
    realtime window_start;
    valid_mode = VALID_FULL;
    code_mode = CODE_RANDOM;
    set_delay(6);
    wait_for_latency();
    wait_cycles(200);
    valid_mode = VALID_NONE;
    wait_cycles(bench_delay + 16);

    // errors with no samples make no update
    write_register(ADDR_CONTROL, 32'h1);
    updates = model_updates();
    value_mode = VALUE_NONZERO;
    error_mode = ERROR_EVERY_CYCLE;
    window_start = $realtime;
    wait_cycles(5000);
    $display("idle window from %0.1f ns to %0.1f ns", window_start, $realtime);
    set_delay(0);
    wait_cycles(200);
    set_delay(252);
    wait_cycles(600);
    if (model_updates() != updates)
      fail("updates while no sample was valid");
    error_mode = ERROR_NONE;
    expect_nominal("idle");
    print_sample_latency();
  endtask

  // a transfer with a reset of one kind starting a given number of cycles after its valids
  task automatic transfer_with_reset(input int kind, input int operation, input int offset);
    logic [1:0] resp;
    logic [31:0] data;
    logic lost;
    logic [31:0] marker;
    logic [31:0] pattern;
    logic [31:0] acc00;
    logic [31:0] acc30;
    logic [31:0] acc42;
    longint start;

    // an odd number of core writes leaves the toggles at one
    marker = random_number();
    write_register(acc_addr(0, 0), 32'h1111_1111);
    write_register(acc_addr(3, 0), marker);
    write_register(acc_addr(4, 2), 32'h2222_2222);
    pattern = random_number();
    start = edge_count + 4;
    if (kind == 0) begin
      core_reset_length = 4;
      core_reset_at = start + offset;
    end else begin
      axi_reset_length = 1;
      axi_reset_at = start + offset;
    end
    case (operation)
      0: axi_access(1'b1, acc_addr(4, 2), pattern, 4'hF, start, resp, data, lost);
      1: axi_access(1'b0, acc_addr(4, 2), 32'h0, 4'h0, start, resp, data, lost);
      default: axi_access(1'b1, ADDR_CONTROL, 32'h30, 4'hF, start, resp, data, lost);
    endcase
    while (core_reset_at >= 0 || core_reset_left > 0 || axi_reset_at >= 0 || axi_reset_left > 0)
      @(posedge clk);
    wait_cycles(8);

    read_register(acc_addr(0, 0), acc00);
    read_register(acc_addr(3, 0), acc30);
    read_register(acc_addr(4, 2), acc42);
    if (kind == 0) begin
      if (acc00 !== 32'h0 || acc30 !== 32'h0)
        fail($sformatf("core reset at offset %0d of operation %0d: accumulators read %h %h", offset, operation, acc00, acc30));
      if (acc42 !== NOMINAL && !(operation == 0 && acc42 === pattern))
        fail($sformatf("core reset at offset %0d of operation %0d: written accumulator reads %h", offset, operation, acc42));
    end else begin
      if (acc00 !== 32'h1111_1111 || acc30 !== marker)
        fail($sformatf("AXI reset at offset %0d of operation %0d: accumulators read %h %h", offset, operation, acc00, acc30));
      if (acc42 !== 32'h2222_2222 && !(operation == 0 && acc42 === pattern))
        fail($sformatf("AXI reset at offset %0d of operation %0d: written accumulator reads %h", offset, operation, acc42));
    end
  endtask

  task automatic start_transfer_reset(input int kind, input int offset);
    logic [1:0] resp;
    logic [31:0] data;
    logic lost;
    longint start;
    start = edge_count + 4;
    if (kind == 0) begin
      core_reset_length = 4;
      core_reset_at = start + offset;
    end else begin
      axi_reset_length = 1;
      axi_reset_at = start + offset;
    end
    axi_access(1'b1, acc_addr(1, 1), random_number(), 4'hF, start, resp, data, lost);
    while (core_reset_at >= 0 || core_reset_left > 0 || axi_reset_at >= 0 || axi_reset_left > 0)
      @(posedge clk);
    wait_cycles(8);
  endtask

  task automatic post_access(input logic write, input logic [11:0] addr, input logic [31:0] data, input longint start);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_strb = 4'hF;
    request_start = start;
    request_done = 1'b0;
    request_lost = 1'b0;
    request_pending = 1'b1;
  endtask

  // a1 lies offset edges after the first edge in reset
  task automatic status_around_reset(input int offset);
    logic [31:0] data;
    logic [7:0] pattern;
    longint first;
    longint start;
    longint a1;
    logic [31:0] expected;

    read_register(ADDR_STATUS, data);
    pattern = 8'(random_number()) | 8'h81;
    first = edge_count + 3;
    scheduled_valid[int'(first % 512)] = pattern;
    for (int i = 0; i < 8; i++) scheduled_data[int'(first % 512)][6*i +: 6] = 6'(random_range(1, 31));
    wait_cycles(8);

    start = edge_count + 10;
    if (start % 2 == 0) start = start + 1;
    a1 = start + 4;
    core_reset_length = 4;
    core_reset_at = a1 - 2 - offset;
    post_access(1'b0, ADDR_STATUS, 32'h0, start);
    while (!request_done) @(posedge clk);
    if (offset < 0)
      expected = {16'h0, data[15:8] ^ pattern, 8'h02};
    else if (offset < 4)
      expected = 32'h1;
    else
      expected = 32'h0;
    if (request_lost || request_resp !== OKAY)
      fail($sformatf("STATUS read %0d edges from the first edge in reset answered %b", offset, request_resp));
    else if (request_a1 != a1)
      fail($sformatf("STATUS read answered at edge %0d, expected %0d", request_a1, a1));
    else if (request_rdata !== expected)
      fail($sformatf("STATUS reads %h at edge %0d, %0d edges from the first edge in reset, expected %h",
                     request_rdata, a1, offset, expected));
    while (core_reset_at >= 0 || core_reset_left > 0) @(posedge clk);
    wait_cycles(30);
  endtask

  // at full load every lane has the grants of the two edges up to the reset
  // edge in flight, and the later of them takes the reset's steps
  task automatic axi_reset_in_flight(input logic [31:0] control);
    longint reset_edge;
    longint updates_before;
    longint a0;
    longint expected;
    logic [31:0] value;
    int old_step;
    int reset_step;
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    core_reset(4);
    set_delay(5);
    write_register(ADDR_STEP_ACQUIRE, 32'(12 | (11 << 5) | (9 << 10) | (10 << 15) | (8 << 20) | (7 << 25)));
    write_register(ADDR_STEP_TRACK, 32'(6 | (5 << 5) | (4 << 10) | (7 << 15) | (3 << 20) | (2 << 25)));
    error_negative = 8'(random_number());
    value_mode = VALUE_SIGNED;
    error_mode = ERROR_MATCHED;
    wait_cycles(bench_delay + 30);
    write_register(ADDR_CONTROL, control);
    a0 = request_a0;
    wait_cycles(random_range(60, 90));

    axi_reset_length = 1;
    axi_reset_at = edge_count + 2;
    reset_edge = (axi_reset_at % 2 == 1) ? axi_reset_at : axi_reset_at + 1;
    while (edge_count < reset_edge) @(negedge clk);
    updates_before = model_updates();
    wait_cycles(8);
    bench_delay = 0;
    if (model_updates() - updates_before != 2 * lanes)
      fail($sformatf("CONTROL %h: %0d updates after the AXI reset edge, expected %0d",
                     control, model_updates() - updates_before, 2 * lanes));

    // every sub-ADC is a candidate from a0 + 1. The lower half of each lane is
    // granted at a0 + 2, a0 + 4 and so on, the upper half one edge later, up to
    // the reset edge, and a grant at the reset edge takes the reset's steps.
    old_step = control[1:0] == 2'd2 ? 6 : 12;
    reset_step = control[1:0] == 2'd2 ? 8 : 14;
    for (int i = 0; i < 8; i++) begin
      expected = 0;
      for (longint edge_index = a0 + 2 + i / lanes; edge_index <= reset_edge; edge_index += lane_depth)
        expected += longint'(1) << (edge_index == reset_edge ? reset_step : old_step);
      if (error_negative[i] ^ control[8])
        expected = -expected;
      read_register(acc_addr(i, 0), value);
      if (value !== 32'(expected))
        fail($sformatf("CONTROL %h, AXI reset at edge %0d with updates in flight: term 0 of sub-ADC %0d reads %h, expected %h",
                       control, reset_edge, i, value, 32'(expected)));
    end

    expect_register(ADDR_CONTROL, 32'h0, "AXI reset with updates in flight");
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 6; j++) begin
        read_register(acc_addr(i, j), value);
        if (value !== model.acc[i][j])
          fail($sformatf("CONTROL %h, AXI reset with updates in flight: accumulator %0d of sub-ADC %0d reads %h, model %h",
                         control, j, i, value, model.acc[i][j]));
      end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] saved [8];
    longint rise;
    longint first_high;
    valid_mode = VALID_FULL;
    code_mode = CODE_RANDOM;
    set_delay(3);
    wait_for_latency();
    value_mode = VALUE_NONZERO;
    error_mode = ERROR_MATCHED;

    // core reset alone in mid-traffic keeps the AXI registers
    write_register(ADDR_CONTROL, 32'h121);
    write_register(ADDR_WINDOW, 32'h4);
    write_register(ADDR_STEP_TRACK, 32'h0A52_94A5);
    wait_cycles(200);
    core_reset(6);
    expect_register(ADDR_CONTROL, 32'h121, "core reset alone");
    expect_register(ADDR_DELAY, 32'h3, "core reset alone");
    expect_register(ADDR_WINDOW, 32'h4, "core reset alone");
    expect_register(ADDR_STEP_TRACK, 32'h0A52_94A5, "core reset alone");
    expect_register(ADDR_STEP_ACQUIRE, STEP_ACQUIRE_RESET, "core reset alone");
    wait_cycles(200);

    // AXI reset alone in mid-traffic keeps the accumulators
    write_register(ADDR_CONTROL, 32'h100);
    wait_cycles(bench_delay + 12);
    for (int i = 0; i < 8; i++) read_register(acc_addr(i, 1), saved[i]);
    axi_reset(1);
    bench_delay = 0;
    expect_register(ADDR_CONTROL, 32'h0, "AXI reset alone");
    expect_register(ADDR_DELAY, 32'h0, "AXI reset alone");
    expect_register(ADDR_WINDOW, 32'd10, "AXI reset alone");
    expect_register(ADDR_STEP_ACQUIRE, STEP_ACQUIRE_RESET, "AXI reset alone");
    expect_register(ADDR_STEP_TRACK, STEP_TRACK_RESET, "AXI reset alone");
    for (int i = 0; i < 8; i++) expect_register(acc_addr(i, 1), saved[i], "AXI reset alone");

    // AXI reset while inverted updates are in flight, acquire then track
    axi_reset_in_flight(32'h101);
    axi_reset_in_flight(32'h102);

    // an access in the first cycles after a core reset ends
    write_register(ADDR_CONTROL, 32'h1);
    for (int offset = -3; offset < 6; offset++) begin
      core_reset_length = 4;
      core_reset_at = edge_count + 2;
      rise = core_reset_at + 4;
      post_access(1'b0, acc_addr(2, 0), 32'h0, rise + offset);
      while (!request_done) @(posedge clk);
      if (request_lost)
        fail("access after a core reset lost");
      else if (request_resp !== ((request_a0 + 1 < rise - 2 || request_a0 > rise + 1) ? OKAY : SLVERR))
        fail($sformatf("access at edge %0d answered %b, rst_n rose for edge %0d", request_a0, request_resp, rise));
      else if (request_resp == SLVERR && request_rdata !== 32'h0)
        fail("SLVERR with data");
      wait_cycles(4);
    end

    // an access in the first cycle after an AXI reset ends
    for (int offset = 0; offset < 2; offset++) begin
      axi_reset_length = 1;
      axi_reset_at = edge_count + 2 + offset;
      rise = axi_reset_at + 2;
      first_high = (rise % 2 == 1) ? rise : rise + 1;
      post_access(1'b1, ADDR_WINDOW, 32'h5, rise);
      while (!request_done) @(posedge clk);
      if (request_lost || request_resp !== OKAY)
        fail("write after an AXI reset failed");
      else if (request_a0 != first_high + 2)
        fail($sformatf("handshake at edge %0d after axi_rst_n was sampled high at edge %0d", request_a0, first_high));
      expect_register(ADDR_WINDOW, 32'h5, "write after an AXI reset");
    end

    // minimum lengths, alone and together
    for (int kind = 0; kind < 4; kind++) begin
      write_register(ADDR_CONTROL, 32'h110);
      write_register(ADDR_DELAY, 32'h2);
      bench_delay = 2;
      write_register(acc_addr(5, 3), 32'hCAFE_0000);
      if (kind == 0 || kind == 2 || kind == 3) begin
        core_reset_length = 4;
        core_reset_at = edge_count + 2;
      end
      if (kind == 1 || kind == 2) begin
        axi_reset_length = 1;
        axi_reset_at = edge_count + 2;
      end
      if (kind == 3) begin
        axi_reset_length = 1;
        axi_reset_at = edge_count + 5;
      end
      wait_cycles(12);
      if (kind == 0) begin
        expect_register(ADDR_CONTROL, 32'h110, "minimum core reset");
        expect_register(ADDR_DELAY, 32'h2, "minimum core reset");
        expect_register(acc_addr(5, 3), 32'h0, "minimum core reset");
        expect_register(acc_addr(5, 1), NOMINAL, "minimum core reset");
      end else if (kind == 1) begin
        expect_register(ADDR_CONTROL, 32'h0, "minimum AXI reset");
        expect_register(ADDR_DELAY, 32'h0, "minimum AXI reset");
        expect_register(acc_addr(5, 3), 32'hCAFE_0000, "minimum AXI reset");
      end else begin
        expect_register(ADDR_CONTROL, 32'h0, "both resets");
        expect_register(ADDR_DELAY, 32'h0, "both resets");
        expect_register(acc_addr(5, 3), 32'h0, "both resets");
      end
      bench_delay = 0;
    end

    // STATUS read with a1 before, in and after a core reset, toggles set
    error_mode = ERROR_NONE;
    write_register(ADDR_WINDOW, 32'h0);
    wait_cycles(12);
    for (int offset = -2; offset <= 5; offset++)
      status_around_reset(offset);

    // a reset in each cycle of a transfer, in freeze so that only the bus moves the accumulators
    write_register(ADDR_CONTROL, 32'h0);
    for (int kind = 0; kind < 2; kind++)
      for (int operation = 0; operation < 3; operation++)
        for (int offset = 0; offset < 12; offset++)
          transfer_with_reset(kind, operation, offset);

    // the same in acquire, where a replayed or invented write shows in the model comparison
    write_register(ADDR_CONTROL, 32'h1);
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        for (int q = 0; q < 3; q++) write_register(acc_addr(q, 0), random_number());
        start_transfer_reset(kind, offset);
        wait_cycles(30);
        for (int q = 0; q < 3; q++) read_register(acc_addr(q, 0), data);
        write_register(ADDR_CONTROL, 32'h1);
      end
    write_register(ADDR_CONTROL, 32'h0);

    // AXI reset while a response waits
    for (int operation = 0; operation < 2; operation++) begin
      hold_ready_low = 1'b1;
      post_access(operation == 0, operation == 0 ? ADDR_WINDOW : ADDR_ID, 32'h7, edge_count + 2);
      while (!(operation == 0 ? dut_bvalid : dut_rvalid)) @(posedge clk);
      wait_cycles(5);
      axi_reset_length = 1;
      axi_reset_at = edge_count + 2;
      while (!request_done) @(posedge clk);
      if (!request_lost)
        fail("the response outlived the AXI reset");
      hold_ready_low = 1'b0;
      wait_cycles(6);
    end

    // a core reset does not touch a waiting response
    hold_ready_low = 1'b1;
    post_access(1'b0, acc_addr(6, 2), 32'h0, edge_count + 2);
    while (!dut_rvalid) @(posedge clk);
    core_reset_length = 4;
    core_reset_at = edge_count + 2;
    wait_cycles(12);
    hold_ready_low = 1'b0;
    while (!request_done) @(posedge clk);
    if (request_lost || request_resp !== OKAY)
      fail($sformatf("response across a core reset: %b", request_resp));
    stop_traffic();
    print_sample_latency();
  endtask

  // accumulator write or read meeting an update of the same sub-ADC
  task automatic collision(input logic write, input int offset, input logic [3:0] strb);
    int position;
    longint start;
    longint a0;
    longint error_cycle;
    longint update_edge;
    longint access_edge;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] term1;
    logic [1:0] resp;
    logic lost;
    longint increment [6];
    logic [31:0] expected;
    position = 5;

    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    core_reset(4);
    write_register(ADDR_CONTROL, 32'h1);
    wait_cycles(bench_delay + 12);

    // regressors 1, 3, 20, 3, 12, 3 at step 14
    increment[0] = 1 << 14;
    increment[1] = 3 << 14;
    increment[2] = 20 << 14;
    increment[3] = 3 << 14;
    increment[4] = 12 << 14;
    increment[5] = 3 << 14;
    start = edge_count + 20;
    if (start % 2 == 0) start = start + 1;
    a0 = start + 2;
    access_edge = a0 + 1;
    error_cycle = a0 - 2 + offset;
    update_edge = error_cycle + 3;
    for (int q = 0; q < lane_depth; q++) begin
      scheduled_valid[int'((error_cycle - q) % 512)][position] = 1'b1;
      scheduled_data[int'((error_cycle - q) % 512)][6*position +: 6] = 6'd9;
    end
    written = random_number();
    axi_access(write, acc_addr(position, 0), written, strb, start, resp, value, lost);
    if (request_a0 != a0)
      fail($sformatf("handshake at edge %0d, expected %0d", request_a0, a0));
    wait_cycles(8);
    if (write) begin
      if (update_edge < access_edge)
        expected = merge_bytes(written, 32'(increment[0]), strb);
      else if (update_edge == access_edge)
        expected = merge_bytes(written, 32'h0, strb);
      else
        expected = saturate(longint'($signed(merge_bytes(written, 32'h0, strb))) + increment[0]);
      read_register(acc_addr(position, 0), value);
      if (value !== expected)
        fail($sformatf("write %0d edges from the update: term 0 reads %h, expected %h", access_edge - update_edge, value, expected));
    end else begin
      expected = (update_edge < access_edge) ? 32'(increment[0]) : 32'h0;
      if (value !== expected)
        fail($sformatf("read %0d edges from the update returned %h, expected %h", access_edge - update_edge, value, expected));
    end
    for (int j = 1; j < 6; j++) begin
      read_register(acc_addr(position, j), term1);
      if (term1 !== 32'(longint'((j == 1 || j == 2) ? NOMINAL : 32'h0) + increment[j]))
        fail($sformatf("term %0d reads %h after the collision", j, term1));
    end
  endtask

  // the last of lane_depth errors of one sub-ADC is decided offset edges after a0
  task automatic polarity_edge(input logic [31:0] old_control, input logic [31:0] new_control, input int offset);
    int position;
    longint start;
    longint a0;
    longint error_cycle;
    logic [31:0] control;
    logic [31:0] value;
    logic [31:0] steps;
    logic [1:0] resp;
    logic lost;
    longint expected;
    position = 6;

    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    core_reset(4);
    write_register(ADDR_CONTROL, old_control);
    wait_cycles(bench_delay + 12);

    start = edge_count + 20;
    if (start % 2 == 0) start = start + 1;
    a0 = start + 2;
    error_cycle = a0 - 1 + offset;
    for (int q = 0; q < lane_depth; q++) begin
      scheduled_valid[int'((error_cycle - q) % 512)][position] = 1'b1;
      scheduled_data[int'((error_cycle - q) % 512)][6*position +: 6] = 6'd9;
    end
    axi_access(1'b1, ADDR_CONTROL, new_control, 4'hF, start, resp, value, lost);
    if (request_a0 != a0)
      fail($sformatf("handshake at edge %0d, expected %0d", request_a0, a0));
    wait_cycles(8);

    // regressors 1 and 20 of terms 0 and 2
    control = (offset > 0) ? new_control : old_control;
    steps = (control[1:0] == 2'd2) ? STEP_TRACK_RESET : STEP_ACQUIRE_RESET;
    for (int j = 0; j < 3; j += 2) begin
      expected = longint'(j == 0 ? 1 : 20) << steps[5*j +: 5];
      if (control[8]) expected = -expected;
      expected = expected + ((j == 2) ? longint'(NOMINAL) : 0);
      read_register(acc_addr(position, j), value);
      if (value !== 32'(expected))
        fail($sformatf("CONTROL %h to %h with the decision %0d edges after a0: term %0d reads %h, expected %h",
                       old_control, new_control, offset, j, value, 32'(expected)));
    end
  endtask

  // kind 0 drops awvalid, 1 wvalid, 2 both and 3 arvalid, and the next access follows at once
  task automatic abandoned_access(input int kind, input logic [11:0] addr, input logic [31:0] data,
                                  input logic [31:0] held);
    longint ready_edge;
    longint a0;
    logic write;
    write = kind < 3;

    @(negedge clk);
    if (axi_clk != 1'b0) @(negedge clk);
    ready_edge = edge_count + 1;
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end
    @(negedge clk);
    if (write ? (dut_awready !== 1'b1 || dut_wready !== 1'b1) : dut_arready !== 1'b1)
      fail($sformatf("no readies for the access to %h at edge %0d", addr, ready_edge));
    if (kind % 2 == 0) @(negedge clk);
    case (kind)
      0: s_axi_awvalid = 1'b0;
      1: s_axi_wvalid = 1'b0;
      2: begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      default: s_axi_arvalid = 1'b0;
    endcase

    a0 = ready_edge + 2;
    while (edge_count < a0) @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (dut_awready !== 1'b0 || dut_wready !== 1'b0 || dut_arready !== 1'b0)
      fail($sformatf("readies high after edge %0d with a valid dropped", a0));
    post_access(1'b0, addr, 32'h0, a0 + 2);
    while (!request_done) begin
      @(negedge clk);
      if (edge_count <= a0 + 3 && (dut_bvalid !== 1'b0 || dut_rvalid !== 1'b0))
        fail($sformatf("response in cycle %0d to an access with a valid dropped", edge_count));
    end
    if (request_lost || request_resp !== OKAY)
      fail($sformatf("access after dropped valids answered %b", request_resp));
    else if (request_a0 != a0 + 4)
      fail($sformatf("handshake at edge %0d after valids dropped for edge %0d", request_a0, a0));
    else if (request_rdata !== held)
      fail($sformatf("%h reads %h after a dropped write of %h, expected %h", addr, request_rdata, data, held));
  endtask

  // one update of one sub-ADC whose granted error is the given one, earlier errors of random sign
  task automatic single_error(input int error, input logic invert, input int position);
    longint error_cycle;
    int regressor [6];
    logic [31:0] control;
    logic [31:0] value;
    longint expected;
    regressor = '{1, 3, 20, 3, 12, 3};
    control = invert ? 32'h101 : 32'h001;

    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    core_reset(4);
    write_register(ADDR_CONTROL, control);
    wait_cycles(bench_delay + 12);

    error_cycle = edge_count + 4;
    for (int q = 0; q < lane_depth; q++) begin
      scheduled_valid[int'((error_cycle + q) % 512)][position] = 1'b1;
      scheduled_data[int'((error_cycle + q) % 512)][6*position +: 6] =
        6'((q < lane_depth - 1) ? random_range(1, 31) * (random_number() % 2 == 0 ? 1 : -1) : error);
    end
    wait_cycles(lane_depth + 12);
    if (model_grants(position) != 1)
      fail($sformatf("error %0d with CONTROL %h: sub-ADC %0d granted %0d times, expected once",
                     error, control, position, model_grants(position)));

    for (int j = 0; j < 6; j++) begin
      expected = longint'(regressor[j]) << STEP_ACQUIRE_RESET[5*j +: 5];
      if ((error < 0) != invert) expected = -expected;
      expected = expected + ((j == 1 || j == 2) ? longint'(NOMINAL) : 0);
      read_register(acc_addr(position, j), value);
      if (value !== 32'(expected) || value !== model.acc[position][j])
        fail($sformatf("error %0d with CONTROL %h: term %0d of sub-ADC %0d reads %h, expected %h, model %h",
                       error, control, j, position, value, 32'(expected), model.acc[position][j]));
    end
  endtask

  // kind as in abandoned_access, with the valids raised again before a0 with a
  // new address and data, which the handshake at a0 takes
  task automatic revived_access(input int kind, input logic [11:0] addr, input logic [11:0] new_addr,
                                input logic [31:0] new_data, input logic [31:0] expected);
    longint ready_edge;
    longint a0;
    logic write;
    write = kind < 3;

    @(negedge clk);
    if (axi_clk != 1'b0) @(negedge clk);
    ready_edge = edge_count + 1;
    a0 = ready_edge + 2;
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = ~new_data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end
    @(negedge clk);
    if (write ? (dut_awready !== 1'b1 || dut_wready !== 1'b1) : dut_arready !== 1'b1)
      fail($sformatf("no readies for the access to %h at edge %0d", addr, ready_edge));
    case (kind)
      0: s_axi_awvalid = 1'b0;
      1: s_axi_wvalid = 1'b0;
      2: begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      default: s_axi_arvalid = 1'b0;
    endcase
    s_axi_awaddr = new_addr;
    s_axi_araddr = new_addr;
    s_axi_wdata = new_data;
    @(negedge clk);
    s_axi_awvalid = write;
    s_axi_wvalid = write;
    s_axi_arvalid = !write;
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (dut_awready !== 1'b0 || dut_wready !== 1'b0 || dut_arready !== 1'b0)
      fail($sformatf("readies high after the handshake at edge %0d", a0));
    @(negedge clk);
    @(negedge clk);
    if ((write ? dut_bvalid : dut_rvalid) !== 1'b1 || (write ? dut_bresp : dut_rresp) !== OKAY)
      fail($sformatf("no OKAY at edge %0d for valids raised again before a0", a0 + 2));
    else if (!write && dut_rdata !== expected)
      fail($sformatf("read with arvalid raised again before a0 returned %h, expected %h", dut_rdata, expected));
    wait_cycles(4);
    if (write)
      expect_register(new_addr, expected, "write with valids raised again before a0");
  endtask

  // the valids fall after the readies and the AXI reset is sampled at a0
  task automatic abandoned_with_reset(input int kind, input logic [11:0] addr, input logic [31:0] data,
                                      input logic [31:0] held);
    longint ready_edge;
    logic write;
    write = kind < 3;

    @(negedge clk);
    if (axi_clk != 1'b0) @(negedge clk);
    ready_edge = edge_count + 1;
    if (write) begin
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
    end
    axi_reset_length = 1;
    axi_reset_at = ready_edge + 2;
    @(negedge clk);
    if (write ? (dut_awready !== 1'b1 || dut_wready !== 1'b1) : dut_arready !== 1'b1)
      fail($sformatf("no readies for the access to %h at edge %0d", addr, ready_edge));
    case (kind)
      0: s_axi_awvalid = 1'b0;
      1: s_axi_wvalid = 1'b0;
      2: begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      default: s_axi_arvalid = 1'b0;
    endcase
    repeat (4) begin
      @(negedge clk);
      if (dut_bvalid !== 1'b0 || dut_rvalid !== 1'b0)
        fail($sformatf("response in cycle %0d to an access cut by an AXI reset", edge_count));
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    while (axi_reset_left > 0) @(posedge clk);
    wait_cycles(2);
    bench_delay = 0;
    expect_register(addr, held, "access cut by an AXI reset");
    expect_register(ADDR_CONTROL, 32'h0, "access cut by an AXI reset");
  endtask

  // a stream of errors of one sub-ADC across back-to-back writes of CONTROL and STEP_ACQUIRE
  task automatic polarity_and_steps(input logic control_first);
    int position;
    int length;
    longint first;
    longint a0_control;
    longint a0_step;
    longint n;
    logic [29:0] old_steps;
    logic [29:0] new_steps;
    logic [29:0] steps;
    logic invert;
    longint expected [6];
    logic [31:0] value;
    position = 6;
    length = 48;
    old_steps = STEP_ACQUIRE_RESET[29:0];
    new_steps = 30'(9 | (10 << 5) | (11 << 10) | (12 << 15) | (13 << 20) | (8 << 25));

    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    core_reset(4);
    write_register(ADDR_STEP_ACQUIRE, 32'(old_steps));
    write_register(ADDR_CONTROL, 32'h001);
    wait_cycles(bench_delay + 12);

    first = edge_count + 4;
    for (int q = 0; q < length; q++) begin
      scheduled_valid[int'((first + q) % 512)][position] = 1'b1;
      scheduled_data[int'((first + q) % 512)][6*position +: 6] = 6'd9;
    end
    if (control_first) begin
      write_register(ADDR_CONTROL, 32'h101);
      a0_control = request_a0;
      write_register(ADDR_STEP_ACQUIRE, 32'(new_steps));
      a0_step = request_a0;
    end else begin
      write_register(ADDR_STEP_ACQUIRE, 32'(new_steps));
      a0_step = request_a0;
      write_register(ADDR_CONTROL, 32'h101);
      a0_control = request_a0;
    end
    while (edge_count < first + length + 8) @(posedge clk);

    // granted at every lane_depth-th error, decided one edge after it
    for (int j = 0; j < 6; j++) expected[j] = (j == 1 || j == 2) ? longint'(NOMINAL) : 0;
    for (int q = lane_depth - 1; q < length; q += lane_depth) begin
      n = first + q;
      invert = n >= a0_control;
      steps = n >= a0_step - 1 ? new_steps : old_steps;
      for (int j = 0; j < 6; j++)
        expected[j] += (invert ? -1 : 1) * (fixed_regressor(j) << steps[5*j +: 5]);
    end
    for (int j = 0; j < 6; j++) begin
      read_register(acc_addr(position, j), value);
      if (value !== 32'(expected[j]))
        fail($sformatf("CONTROL written at edge %0d, STEP_ACQUIRE at edge %0d: term %0d reads %h, expected %h",
                       a0_control, a0_step, j, value, 32'(expected[j])));
    end
    write_register(ADDR_STEP_ACQUIRE, STEP_ACQUIRE_RESET);
  endtask

  // invert_error set by a write whose a0 lies offset edges after the first edge in reset
  task automatic polarity_across_reset(input int offset);
    int position;
    longint start;
    longint a0;
    logic [31:0] value;
    logic [1:0] resp;
    logic lost;
    longint expected;
    position = 2;

    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    write_register(ADDR_CONTROL, 32'h001);
    start = edge_count + 40;
    if (start % 2 == 0) start = start + 1;
    a0 = start + 2;
    core_reset_length = 4;
    core_reset_at = a0 - offset - 2;
    for (int q = a0 - offset - 24; q < a0 - offset + 8; q++) begin
      scheduled_valid[q % 512][position] = 1'b1;
      scheduled_data[q % 512][6*position +: 6] = 6'd9;
    end
    axi_access(1'b1, ADDR_CONTROL, 32'h101, 4'hF, start, resp, value, lost);
    if (lost || resp !== OKAY || request_a0 != a0)
      fail($sformatf("CONTROL write at edge %0d with a core reset answered %b", request_a0, resp));
    while (core_reset_at >= 0 || core_reset_left > 0) @(posedge clk);
    wait_cycles(bench_delay + 16);
    expect_register(ADDR_CONTROL, 32'h101, "CONTROL written across a core reset");
    expect_nominal($sformatf("updates in flight at a core reset %0d edges before a0", offset));

    schedule_update(position, edge_count + 6, 9);
    wait_cycles(lane_depth + 12);
    for (int j = 0; j < 6; j++) begin
      expected = ((j == 1 || j == 2) ? longint'(NOMINAL) : 0) - (fixed_regressor(j) << STEP_ACQUIRE_RESET[5*j +: 5]);
      read_register(acc_addr(position, j), value);
      if (value !== 32'(expected))
        fail($sformatf("first update after a core reset %0d edges before a0: term %0d reads %h, expected %h",
                       offset, j, value, 32'(expected)));
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] shadow [8][6];
    logic [3:0] strb;
    logic [1:0] resp;
    logic lost;
    logic [11:0] unmapped [14];
    int delay;

    // ID of revision 1.2 at four update lanes
    write_register(ADDR_ID, 32'hFFFF_FFFF);
    read_register(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    if (data[15:8] !== 8'h12)
      fail($sformatf("ID revision field reads %h, expected 12", data[15:8]));
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    read_register(ADDR_STATUS, data);
    if (data[0] !== 1'b0 || data[31:16] !== 16'h0 || data[7:2] !== 6'h0)
      fail($sformatf("STATUS reads %h", data));

    // fields, clamps and strobes
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, 32'h173, "CONTROL fields");
    write_register(ADDR_CONTROL, 32'hFFFF_FF00, 4'h1);
    expect_register(ADDR_CONTROL, 32'h100, "CONTROL strobe");
    write_register(ADDR_CONTROL, 32'h0000_0012, 4'hE);
    expect_register(ADDR_CONTROL, 32'h00, "CONTROL strobe");
    write_register(ADDR_CONTROL, 32'hFFFF_FEFF);
    expect_register(ADDR_CONTROL, 32'h73, "CONTROL fields");
    write_register(ADDR_CONTROL, 32'h0000_0100, 4'h2);
    expect_register(ADDR_CONTROL, 32'h173, "CONTROL strobe");
    write_register(ADDR_CONTROL, 32'h0000_0000, 4'hD);
    expect_register(ADDR_CONTROL, 32'h100, "CONTROL strobe");
    write_register(ADDR_CONTROL, 32'h0000_0122, 4'h3);
    expect_register(ADDR_CONTROL, 32'h122, "CONTROL fields");
    write_register(ADDR_CONTROL + 12'h3, 32'h0000_0021);
    expect_register(ADDR_CONTROL + 12'h2, 32'h21, "address bits 1:0");
    write_register(ADDR_DELAY, 32'hFF);
    expect_register(ADDR_DELAY, 32'd252, "DELAY clamp");
    write_register(ADDR_DELAY, 32'd253);
    expect_register(ADDR_DELAY, 32'd252, "DELAY clamp");
    write_register(ADDR_DELAY, 32'h1234_5605);
    expect_register(ADDR_DELAY, 32'd5, "DELAY field");
    write_register(ADDR_DELAY, 32'h0000_FFFF, 4'h2);
    expect_register(ADDR_DELAY, 32'd5, "DELAY strobe");
    write_register(ADDR_DELAY, 32'h0000_00FE, 4'h0);
    expect_register(ADDR_DELAY, 32'd5, "DELAY strobe");
    write_register(ADDR_WINDOW, 32'hFFFF_FFFF);
    expect_register(ADDR_WINDOW, 32'd15, "WINDOW field");
    write_register(ADDR_WINDOW, 32'h0000_0003);
    expect_register(ADDR_WINDOW, 32'd3, "WINDOW field");
    value = STEP_ACQUIRE_RESET;
    for (int q = 0; q < 12; q++) begin
      data = random_number();
      strb = 4'(random_number());
      write_register(ADDR_STEP_ACQUIRE, data, strb);
      value = clamp_steps(merge_bytes(data, value, strb));
      expect_register(ADDR_STEP_ACQUIRE, value, "STEP_ACQUIRE");
    end
    value = STEP_TRACK_RESET;
    for (int q = 0; q < 12; q++) begin
      data = random_number();
      strb = 4'(random_number());
      write_register(ADDR_STEP_TRACK, data, strb);
      value = clamp_steps(merge_bytes(data, value, strb));
      expect_register(ADDR_STEP_TRACK, value, "STEP_TRACK");
    end
    write_register(ADDR_STEP_TRACK, 32'hFFFF_FFFF);
    expect_register(ADDR_STEP_TRACK, 32'h2F7B_DEF7, "STEP_TRACK clamp");
    write_register(ADDR_STEP_ACQUIRE, STEP_ACQUIRE_RESET);
    write_register(ADDR_STEP_TRACK, STEP_TRACK_RESET);
    write_register(ADDR_CONTROL, 32'h0);

    // accumulators with strobes, in freeze
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 6; j++) shadow[i][j] = (j == 1 || j == 2) ? NOMINAL : 32'h0;
    for (int q = 0; q < 96; q++) begin
      int i;
      int j;
      i = random_range(0, 7);
      j = random_range(0, 5);
      data = random_number();
      strb = (q < 48) ? 4'hF : 4'(random_number());
      write_register(acc_addr(i, j) + 12'(random_range(0, 3)), data, strb);
      shadow[i][j] = merge_bytes(data, shadow[i][j], strb);
    end
    for (int q = 0; q < 2; q++)
      for (int i = 0; i < 8; i++)
        for (int j = 0; j < 6; j++) begin
          data = random_number();
          strb = ((i + j + q) % 2 == 0) ? 4'h5 : 4'hA;
          write_register(acc_addr(i, j), data, strb);
          shadow[i][j] = merge_bytes(data, shadow[i][j], strb);
          expect_register(acc_addr(i, j), shadow[i][j], "ACC strobe");
        end
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 6; j++) expect_register(acc_addr(i, j), shadow[i][j], "ACC");

    // monitors read 0 and ignore writes
    for (int i = 0; i < 8; i++) begin
      write_register(monitor_addr(i), 32'hFFFF_FFFF);
      expect_register(monitor_addr(i), 32'h0, "MONITOR");
    end

    // unmapped addresses
    unmapped = '{12'h01C, 12'h020, 12'h0F8, 12'h0FC, 12'h118, 12'h11C, 12'h13C, 12'h1F8,
                 12'h1FC, 12'h220, 12'h2FC, 12'h300, 12'h7FC, 12'hFFC};
    for (int q = 0; q < 14; q++) begin
      write_register(unmapped[q], 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_register(unmapped[q], data, SLVERR);
    end
    expect_register(ADDR_CONTROL, 32'h0, "after unmapped writes");
    expect_register(ADDR_DELAY, 32'd5, "after unmapped writes");
    expect_register(acc_addr(0, 0), shadow[0][0], "after unmapped writes");

    // write and read waiting together: the write goes first
    read_pending = 1'b1;
    read_addr = ADDR_WINDOW;
    axi_access(1'b1, ADDR_WINDOW, 32'h9, 4'hF, 0, resp, data, lost);
    if (lost || dual_write_resp !== OKAY || resp !== OKAY || data !== 32'h9)
      fail($sformatf("write and read together: %b %b %h", dual_write_resp, resp, data));

    // valids dropped between the readies and a0
    for (int kind = 0; kind < 4; kind++) begin
      abandoned_access(kind, ADDR_CONTROL, 32'h172, 32'h0);
      abandoned_access(kind, acc_addr(kind + 2, kind), ~shadow[kind + 2][kind], shadow[kind + 2][kind]);
    end
    expect_register(ADDR_WINDOW, 32'h9, "after dropped valids");

    // valids raised again before a0, then valids dropped with an AXI reset at a0
    for (int kind = 0; kind < 3; kind++) begin
      revived_access(kind, ADDR_DELAY, ADDR_CONTROL, 32'h21 + kind, 32'h21 + kind);
      data = random_number();
      revived_access(kind, ADDR_ID, acc_addr(kind + 4, kind), data, data);
      shadow[kind + 4][kind] = data;
    end
    revived_access(3, ADDR_DELAY, ADDR_WINDOW, 32'h0, 32'h9);
    revived_access(3, ADDR_ID, acc_addr(4, 3), 32'h0, shadow[4][3]);
    for (int kind = 0; kind < 4; kind++)
      abandoned_with_reset(kind, acc_addr(kind, 1), ~shadow[kind][1], shadow[kind][1]);

    // core resources during a core reset, with invert_error kept
    write_register(ADDR_CONTROL, 32'h100);
    core_reset_length = 120;
    core_reset_at = edge_count + 2;
    wait_cycles(8);
    read_register(ADDR_STATUS, data);
    if (data !== 32'h1)
      fail($sformatf("STATUS reads %h in core reset", data));
    read_register(acc_addr(1, 1), data, SLVERR);
    write_register(acc_addr(1, 1), 32'h5555_5555, 4'hF, SLVERR);
    read_register(monitor_addr(3), data, SLVERR);
    write_register(monitor_addr(3), 32'h5555_5555, 4'hF, SLVERR);
    write_register(ADDR_WINDOW, 32'h2);
    expect_register(ADDR_WINDOW, 32'h2, "AXI register in core reset");
    while (core_reset_left > 0) @(posedge clk);
    wait_cycles(6);
    expect_register(acc_addr(1, 1), NOMINAL, "write in core reset");
    expect_register(acc_addr(0, 0), 32'h0, "core reset");
    expect_register(ADDR_CONTROL, 32'h100, "CONTROL across a core reset");
    write_register(ADDR_CONTROL, 32'h0);

    // status bit 1 after a write to DELAY
    valid_mode = VALID_FULL;
    code_mode = CODE_RANDOM;
    wait_for_latency();
    for (int q = 0; q < 3; q++) begin
      delay = (q == 0) ? 1 : (q == 1) ? 17 : 40;
      write_register(ADDR_DELAY, 32'(delay));
      bench_delay = delay;
      check_status_fill(delay, request_a0, 8);
    end

    // collisions with updates
    code_mode = CODE_FIXED;
    for (int i = 0; i < 8; i++) begin
      fixed_s1[i] = 5'sd3;
      fixed_s2[i] = 7'sd20;
    end
    for (int offset = -3; offset <= 2; offset++) begin
      collision(1'b1, offset, 4'hF);
      collision(1'b1, offset, 4'h5);
      collision(1'b0, offset, 4'h0);
    end

    // CONTROL writes around the decision edge of one update
    for (int offset = -2; offset <= 2; offset++) begin
      polarity_edge(32'h001, 32'h101, offset);
      polarity_edge(32'h101, 32'h002, offset);
      polarity_edge(32'h102, 32'h001, offset);
    end

    // invert_error racing a write of STEP_ACQUIRE, and a core reset
    polarity_and_steps(1'b1);
    polarity_and_steps(1'b0);
    for (int offset = -2; offset <= 5; offset++)
      polarity_across_reset(offset);

    // errors at both ends of the range and next to zero, each polarity on every lane
    for (int q = 0; q < 8; q++)
      single_error(q % 4 == 0 ? -32 : q % 4 == 1 ? -1 : q % 4 == 2 ? 1 : 31, q >= 4, q);

    // control and steps while samples flow
    code_mode = CODE_RANDOM;
    value_mode = VALUE_RANDOM;
    error_mode = ERROR_MATCHED;
    for (int q = 0; q < 6; q++) begin
      write_register(ADDR_CONTROL, random_number() & 32'h173);
      write_register(ADDR_STEP_ACQUIRE, random_number());
      write_register(ADDR_STEP_TRACK, random_number());
      wait_cycles(random_range(1, 40));
    end
    stop_traffic();
    read_all_accumulators(shadow);
    print_sample_latency();
  endtask

  task automatic check_status_fill(input int delay, input longint a0, input int reads);
    logic [31:0] data;
    for (int r = 0; r < reads; r++) begin
      read_register(ADDR_STATUS, data);
      if (data[1] !== (request_a1 >= a0 + 10 + delay))
        fail($sformatf("STATUS bit 1 is %b at edge %0d, DELAY %0d written at edge %0d", data[1], request_a1, delay, a0));
    end
  endtask

  task automatic run_delay_change();
    int delays [4];
    longint a0;
    delays = '{252, 100, 7, 0};

    // valid errors and no samples from a start with every bit set
    write_register(ADDR_CONTROL, 32'h1);
    value_mode = VALUE_NONZERO;
    error_mode = ERROR_EVERY_CYCLE;
    for (int q = 0; q < 4; q++) begin
      set_delay(delays[q]);
      wait_cycles(delays[q] + 40);
    end
    if (model_updates() != 0)
      fail("updates from errors with no samples");
    error_mode = ERROR_NONE;
    wait_cycles(12);
    expect_nominal("errors with no samples");

    // DELAY writes while samples flow
    valid_mode = VALID_FULL;
    code_mode = CODE_RANDOM;
    value_mode = VALUE_NONZERO;
    set_delay(5);
    wait_for_latency();
    error_mode = ERROR_MATCHED;
    wait_cycles(100);
    delays = '{9, 2, 0, 30};
    for (int q = 0; q < 4; q++) begin
      set_delay(delays[q]);
      a0 = request_a0;
      check_status_fill(delays[q], a0, 6);
      wait_cycles(100);
    end

    // past half the delay line, so that words of both SRAM pairs are in use
    set_delay(200);
    a0 = request_a0;
    check_status_fill(200, a0, 6);
    wait_cycles(400);

    // words written before a core reset are never used
    write_register(ADDR_DELAY, 32'd20);
    bench_delay = 20;
    wait_cycles(100);
    valid_mode = VALID_NONE;
    value_mode = VALUE_NONZERO;
    error_mode = ERROR_EVERY_CYCLE;
    core_reset(5);
    wait_cycles(120);
    if (model_updates() != 0)
      fail("updates from words written before the core reset");
    error_mode = ERROR_NONE;
    wait_cycles(12);
    expect_nominal("words written before the core reset");

    // core reset with errors still arriving
    valid_mode = VALID_FULL;
    error_mode = ERROR_MATCHED;
    wait_cycles(100);
    core_reset(5);
    wait_cycles(200);

    // AXI reset: DELAY returns to 0 and the mode to freeze
    write_register(ADDR_DELAY, 32'd4);
    bench_delay = 4;
    wait_cycles(100);
    axi_reset(1);
    bench_delay = 0;
    write_register(ADDR_CONTROL, 32'h1);
    wait_cycles(300);
    stop_traffic();
    print_sample_latency();
  endtask

  // the loop from nominal coefficients must find each sub-ADC's stage-1 gain
  task automatic converge(input string phase, input int cycles);
    logic [31:0] early [8];
    logic [31:0] late [8];
    logic [31:0] term1;
    int target;
    int coefficient;
    value_mode = VALUE_CLOSED_LOOP;
    error_mode = ERROR_MATCHED;
    wait_cycles(150);
    for (int i = 0; i < 8; i++) read_register(monitor_addr(i), early[i]);
    wait_cycles(cycles);
    for (int i = 0; i < 8; i++) read_register(monitor_addr(i), late[i]);
    for (int i = 0; i < 8; i++) begin
      read_register(acc_addr(i, 1), term1);
      coefficient = int'($signed(term1[31:20]));
      target = $rtoi($floor(1024.0 * (1.0 + stage1_gain[i]) + 0.5));
      if ((coefficient > target ? coefficient - target : target - coefficient) > 6)
        fail($sformatf("%s, sub-ADC %0d: c1 is %0d, the gain error needs %0d", phase, i, coefficient, target));
      if (late[i] * 4 > early[i])
        fail($sformatf("%s, sub-ADC %0d: error power went from %0d to %0d", phase, i, early[i], late[i]));
      $display("%s, sub-ADC %0d: c1 %0d for %0d, error power %0d then %0d", phase, i, coefficient, target, early[i], late[i]);
    end
  endtask

  task automatic restart_loop(input logic [31:0] control, input logic inverted);
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    core_reset(4);
    write_register(ADDR_CONTROL, control);
    equalizer_inverted = inverted;
  endtask

  task automatic run_closed_loop();
    logic [31:0] steps;
    stage1_gain = '{0.10, -0.08, 0.06, -0.12, 0.07, -0.06, 0.09, -0.10};
    steps = 32'(14 | (15 << 5) | (12 << 10) | (14 << 15) | (12 << 20) | (12 << 25));
    valid_mode = VALID_FULL;
    code_mode = CODE_ADC;
    set_delay(2);
    wait_for_latency();
    write_register(ADDR_WINDOW, 32'd6);
    write_register(ADDR_STEP_ACQUIRE, steps);
    write_register(ADDR_CONTROL, 32'h1);
    converge("acquire", 4000);

    // an equalizer that returns y - d, served by invert_error
    write_register(ADDR_STEP_TRACK, steps);
    restart_loop(32'h101, 1'b1);
    converge("acquire, inverted", 4000);
    restart_loop(32'h112, 1'b1);
    converge("track, inverted", 8000);

    // the inverted loop at half rate, every position valid every other cycle
    restart_loop(32'h101, 1'b1);
    valid_mode = VALID_PARITY;
    converge("acquire, inverted, half rate", 8000);
    valid_mode = VALID_FULL;

    // invert_error left at 0 with the inverted equalizer runs away to the
    // bounds, at steps of 20 so that it gets there within a few thousand cycles
    write_register(ADDR_STEP_ACQUIRE, 32'h294A_5294);
    restart_loop(32'h001, 1'b1);
    runaway(3000);
    equalizer_inverted = 1'b0;
    stop_traffic();
    print_sample_latency();
  endtask

  // the gain term runs into a bound on every sub-ADC
  task automatic runaway(input int cycles);
    logic [31:0] term1;
    value_mode = VALUE_CLOSED_LOOP;
    error_mode = ERROR_MATCHED;
    wait_cycles(100);
    expect_saturated(1'b0, "runaway loop, first cycles");
    wait_cycles(cycles);
    for (int i = 0; i < 8; i++) begin
      read_register(acc_addr(i, 1), term1);
      if (term1 !== UPPER_BOUND && term1 !== LOWER_BOUND)
        fail($sformatf("runaway loop: term 1 of sub-ADC %0d reads %h, not a bound", i, term1));
      $display("runaway loop, sub-ADC %0d: term 1 reads %h", i, term1);
    end
    expect_saturated(1'b1, "runaway loop");
    expect_saturated(1'b1, "runaway loop, next read");
  endtask

  task automatic run_single();
    longint expected;
    logic [7:0] mask;
    logic [31:0] data;
    int threshold;
    valid_mode = VALID_MASK;
    code_mode = CODE_RANDOM;
    quiet_after_reset = 1'b1;
    set_delay(1);
    valid_mask = 8'h03;
    wait_for_latency();
    report_update_latency(1);

    // one valid sub-ADC on each lane
    for (int phase = 0; phase < lane_depth + 1; phase++) begin
      mask = '0;
      for (int u = 0; u < lanes; u++) mask[u + lanes * (phase % lane_depth)] = 1'b1;
      error_mode = ERROR_NONE;
      wait_cycles(bench_delay + 12);
      valid_mask = mask;
      core_reset(4);
      threshold = (phase == lane_depth) ? lane_depth << 1 : lane_depth;
      write_register(ADDR_CONTROL, (phase == lane_depth) ? 32'h12 : 32'h1);
      for (int i = 0; i < 8; i++) sent_count[i] = 0;
      value_mode = VALUE_NONZERO;
      error_mode = ERROR_MATCHED;
      for (int r = 0; r < 10; r++) begin
        wait_cycles(30);
        for (int u = 0; u < lanes; u++) read_register(acc_addr(u + lanes * (phase % lane_depth), r % 6), data);
      end
      error_mode = ERROR_NONE;
      wait_cycles(bench_delay + 12);
      for (int i = 0; i < 8; i++) begin
        expected = mask[i] ? sent_count[i] / threshold : 0;
        if (model_grants(i) != expected)
          fail($sformatf("sub-ADC %0d granted %0d times for %0d candidates", i, model_grants(i), sent_count[i]));
      end
    end
    quiet_after_reset = 1'b0;
    stop_traffic();
    print_sample_latency();
  endtask

  task automatic run_monitor();
    int windows [4];
    longint a0;
    longint first;
    int posts;
    longint sum;
    longint value;
    logic [31:0] data;
    int length;
    windows = '{0, 1, 3, 6};
    valid_mode = VALID_RANDOM;
    valid_percent = 60;
    code_mode = CODE_RANDOM;
    set_delay(2);
    wait_for_latency();

    // known errors after a window restart
    for (int q = 0; q < 4; q++) begin
      error_mode = ERROR_NONE;
      wait_cycles(12);
      core_reset(4);
      write_register(ADDR_WINDOW, 32'(windows[q]));
      a0 = request_a0;
      first = edge_count + 4;
      length = 3 * (1 << windows[q]) + 5 + q;
      for (int c = 0; c < length; c++) begin
        scheduled_valid[int'((first + c) % 512)] = 8'hFF;
        for (int i = 0; i < 8; i++) scheduled_data[int'((first + c) % 512)][6*i +: 6] = 6'(random_number());
      end
      wait_cycles(length + 8);
      if (first < a0 + 2)
        fail("errors before the window restart");
      posts = length >> windows[q];
      read_register(ADDR_STATUS, data);
      if (data[15:8] !== ((posts % 2 == 1) ? 8'hFF : 8'h00))
        fail($sformatf("STATUS %h after %0d posts", data, posts));
      for (int i = 0; i < 8; i++) begin
        sum = 0;
        for (int c = (posts - 1) << windows[q]; c < posts << windows[q]; c++)
          begin
          value = longint'($signed(sent_data[int'((first + c) % 512)][6*i +: 6]));
          sum += value * value;
        end
        read_register(monitor_addr(i), data);
        if (longint'(data) != sum)
          fail($sformatf("W %0d: MONITOR %0d reads %0d, expected %0d", windows[q], i, data, sum));
      end
    end

    // window changes and reads racing posts while errors flow
    value_mode = VALUE_RANDOM;
    error_mode = ERROR_EVERY_CYCLE;
    error_mask = 8'hA7;
    for (int q = 0; q < 6; q++) begin
      write_register(ADDR_WINDOW, 32'(random_range(0, 4)));
      for (int r = 0; r < 10; r++) read_register(monitor_addr(random_range(0, 7)), data);
      read_register(ADDR_STATUS, data);
    end
    error_mask = 8'hFF;
    error_mode = ERROR_MATCHED;
    write_register(ADDR_WINDOW, 32'd0);
    for (int r = 0; r < 16; r++) read_register(monitor_addr(r % 8), data);

    // an AXI reset restarts the windows, a core reset clears the results
    axi_reset(1);
    bench_delay = 0;
    for (int r = 0; r < 8; r++) read_register(monitor_addr(r), data);
    write_register(ADDR_WINDOW, 32'd1);
    wait_cycles(50);
    error_mode = ERROR_NONE;
    wait_cycles(12);
    core_reset(4);
    for (int i = 0; i < 8; i++) expect_register(monitor_addr(i), 32'h0, "MONITOR after a core reset");
    read_register(ADDR_STATUS, data);
    if (data[15:8] !== 8'h00)
      fail($sformatf("STATUS %h after a core reset", data));

    // no post before 2^14 errors
    write_register(ADDR_WINDOW, 32'd14);
    value_mode = VALUE_RANDOM;
    error_mode = ERROR_EVERY_CYCLE;
    wait_cycles(9000);
    read_register(ADDR_STATUS, data);
    if (data[15:8] !== 8'h00)
      fail($sformatf("STATUS %h after 9000 errors in windows of 2^14", data));

    // one full window of 2^15 errors without samples, the largest sum on position 0
    error_mode = ERROR_NONE;
    valid_mode = VALID_NONE;
    wait_cycles(12);
    core_reset(4);
    write_register(ADDR_WINDOW, 32'd15);
    for (int i = 0; i < 8; i++) error_power[i] = 0;
    error_minimum = 8'h01;
    error_budget = (1 << 15) - 1;
    error_mode = ERROR_EVERY_CYCLE;
    while (error_budget > 0) @(posedge clk);
    wait_cycles(4);
    read_register(ADDR_STATUS, data);
    if (data[15:8] !== 8'h00)
      fail($sformatf("STATUS %h after 2^15 - 1 errors in windows of 2^15", data));
    expect_register(monitor_addr(0), 32'h0, "MONITOR after 2^15 - 1 errors");
    error_budget = 1;
    wait_cycles(8);
    read_register(ADDR_STATUS, data);
    if (data[15:8] !== 8'hFF)
      fail($sformatf("STATUS %h after 2^15 errors in windows of 2^15", data));
    for (int i = 0; i < 8; i++) begin
      read_register(monitor_addr(i), data);
      if (longint'(data) != error_power[i] || (i == 0 && data !== 32'h0200_0000))
        fail($sformatf("W 15: MONITOR %0d reads %0d, expected %0d", i, data, error_power[i]));
    end
    error_mode = ERROR_NONE;
    error_minimum = '0;
    error_budget = -1;
    stop_traffic();
    print_sample_latency();
  endtask

  // saturation flag

  task automatic expect_saturated(input logic expected, input string what);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data[2] !== expected)
      fail($sformatf("%s: STATUS reads %h at edge %0d, saturated expected %b", what, data, request_a1, expected));
  endtask

  // lane_depth errors of one sub-ADC, the last of them sampled at edge last
  task automatic schedule_update(input int position, input longint last, input int error);
    for (int q = 0; q < lane_depth; q++) begin
      scheduled_valid[int'((last - q) % 512)][position] = 1'b1;
      scheduled_data[int'((last - q) % 512)][6*position +: 6] = 6'(error);
    end
  endtask

  function automatic longint fixed_regressor(input int term);
    int regressor [6];
    regressor = '{1, 3, 20, 3, 12, 3};
    return longint'(regressor[term]);
  endfunction

  // a fresh core in acquire with one accumulator at a bound
  task automatic prepare_limit(input int position, input int term, input logic negative);
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 12);
    core_reset(4);
    write_register(ADDR_CONTROL, 32'h1);
    write_register(acc_addr(position, term), negative ? LOWER_BOUND : UPPER_BOUND);
    wait_cycles(bench_delay + 12);
  endtask

  task automatic set_flag(input int position, input int term, input logic negative);
    prepare_limit(position, term, negative);
    schedule_update(position, edge_count + 6, negative ? -9 : 9);
    wait_cycles(lane_depth + 12);
  endtask

  // a limited update written offset edges after a1 of a read of STATUS, which
  // returns the limits written up to a1 - 2
  task automatic flag_at_read(input int offset, input int position, input int term, input logic negative);
    longint start;
    longint a1;
    logic [31:0] value;
    string what;
    what = $sformatf("limit of term %0d of sub-ADC %0d at a1 %0d", term, position, offset);
    prepare_limit(position, term, negative);
    expect_saturated(1'b0, "after a core reset");

    start = edge_count + 20;
    if (start % 2 == 0) start = start + 1;
    a1 = start + 4;
    schedule_update(position, a1 + offset - 3, negative ? -9 : 9);
    post_access(1'b0, ADDR_STATUS, 32'h0, start);
    while (!request_done) @(posedge clk);
    if (request_lost || request_a1 != a1)
      fail($sformatf("%s: read of STATUS answered at edge %0d, expected %0d", what, request_a1, a1));
    else if (request_rdata[2] !== (offset <= -2))
      fail($sformatf("%s: STATUS reads %h", what, request_rdata));
    expect_saturated(offset >= -1, what);
    expect_saturated(1'b0, what);
    read_register(acc_addr(position, term), value);
    if (value !== (negative ? LOWER_BOUND : UPPER_BOUND))
      fail($sformatf("%s: the accumulator reads %h", what, value));
  endtask

  // a1 of a read of STATUS lies offset edges after the first edge in reset
  task automatic flag_around_reset(input int offset);
    longint start;
    longint a1;
    logic [31:0] expected;
    set_flag(offset & 7, 0, offset[0]);
    start = edge_count + 10;
    if (start % 2 == 0) start = start + 1;
    a1 = start + 4;
    core_reset_length = 4;
    core_reset_at = a1 - 2 - offset;
    post_access(1'b0, ADDR_STATUS, 32'h0, start);
    while (!request_done) @(posedge clk);
    if (request_lost || request_resp !== OKAY || request_a1 != a1)
      fail($sformatf("read of STATUS %0d edges from the first edge in reset answered %b at edge %0d",
                     offset, request_resp, request_a1));
    else if (offset >= 0 && offset < 4 && request_rdata !== 32'h1)
      fail($sformatf("STATUS reads %h %0d edges after the first edge in reset", request_rdata, offset));
    else if ((offset < 0 || offset >= 4) && (request_rdata[0] !== 1'b0 || request_rdata[2] !== (offset < 0)))
      fail($sformatf("STATUS reads %h %0d edges from the first edge in reset", request_rdata, offset));
    while (core_reset_at >= 0 || core_reset_left > 0) @(posedge clk);
    wait_cycles(8);
    expect_saturated(1'b0, $sformatf("after a core reset %0d edges from a1", offset));
  endtask

  // an AXI reset offset edges after a1 of a read of STATUS, or while its
  // response waits, which keeps the flag only if it comes before a1
  task automatic flag_with_axi_reset(input int offset, input logic waiting);
    longint start;
    longint a1;
    set_flag(3, 2, offset == 0);
    start = edge_count + 10;
    if (start % 2 == 0) start = start + 1;
    a1 = start + 4;
    hold_ready_low = waiting;
    axi_reset_length = 1;
    axi_reset_at = waiting ? a1 + 4 : a1 + offset;
    post_access(1'b0, ADDR_STATUS, 32'h0, start);
    while (!request_done) @(posedge clk);
    hold_ready_low = 1'b0;
    if (!request_lost)
      fail($sformatf("read of STATUS answered across an AXI reset at edge %0d", axi_reset_at));
    while (axi_reset_at >= 0 || axi_reset_left > 0) @(posedge clk);
    wait_cycles(4);
    bench_delay = 0;
    if (offset < 0 && !waiting) begin
      expect_saturated(1'b1, $sformatf("read of STATUS cut by an AXI reset at a1 %0d", offset));
      expect_saturated(1'b0, "read after the cut read");
    end else begin
      expect_saturated(1'b0, $sformatf("response of STATUS dropped by an AXI reset at a1 %0d", waiting ? 4 : offset));
    end
  endtask

  // a limited update decided offset edges after a0 of a write of freeze, or
  // after an AXI reset edge
  task automatic freeze_in_flight(input int offset, input logic by_reset);
    int position;
    longint start;
    longint a0;
    logic [31:0] value;
    logic [1:0] resp;
    logic lost;
    string what;
    position = 4;
    if (by_reset)
      what = $sformatf("limited update decided %0d edges after an AXI reset", offset);
    else
      what = $sformatf("limited update decided %0d edges after a write of freeze", offset);
    prepare_limit(position, 1, 1'b1);
    start = edge_count + 20;
    if (start % 2 == 0) start = start + 1;
    a0 = start + 2;
    schedule_update(position, a0 + offset - 1, -9);
    if (by_reset) begin
      axi_reset_length = 1;
      axi_reset_at = a0;
      while (axi_reset_at >= 0 || axi_reset_left > 0) @(posedge clk);
      wait_cycles(4);
      bench_delay = 0;
    end else begin
      axi_access(1'b1, ADDR_CONTROL, 32'h0, 4'hF, start, resp, value, lost);
      if (request_a0 != a0)
        fail($sformatf("handshake at edge %0d, expected %0d", request_a0, a0));
    end
    wait_cycles(8);
    expect_saturated(offset <= 0, what);
    read_register(acc_addr(position, 2), value);
    if (value !== ((offset <= 0) ? NOMINAL - (20 << 14) : NOMINAL))
      fail($sformatf("%s: term 2 reads %h", what, value));
  endtask

  // a limited update offset edges after a write of the same accumulator
  task automatic limit_collision(input int offset, input logic [3:0] strb);
    int position;
    longint start;
    longint a0;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0] resp;
    logic lost;
    longint sum;
    position = 5;
    written = 32'h0000_1234;
    prepare_limit(position, 0, 1'b0);
    expect_saturated(1'b0, "after a core reset");

    start = edge_count + 20;
    if (start % 2 == 0) start = start + 1;
    a0 = start + 2;
    schedule_update(position, a0 + 1 + offset - 3, 9);
    axi_access(1'b1, acc_addr(position, 0), written, strb, start, resp, value, lost);
    if (request_a0 != a0)
      fail($sformatf("handshake at edge %0d, expected %0d", request_a0, a0));
    wait_cycles(8);
    expected = merge_bytes(written, UPPER_BOUND, strb);
    sum = longint'($signed(expected)) + (longint'(1) << 14);
    if (offset > 0)
      expected = saturate(sum);
    read_register(acc_addr(position, 0), value);
    if (value !== expected)
      fail($sformatf("limited update %0d edges after the write, strobes %b: term 0 reads %h, expected %h",
                     offset, strb, value, expected));
    expect_saturated(offset <= 0 || sum > 64'sd2147483647,
                     $sformatf("limited update %0d edges after the write, strobes %b", offset, strb));
  endtask

  task automatic flag_kept_by_writes();
    logic [31:0] data;
    set_flag(7, 5, 1'b1);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'h0);
    read_register(ADDR_ID, data);
    read_register(ADDR_CONTROL, data);
    read_register(acc_addr(7, 5), data);
    read_register(monitor_addr(7), data);
    write_register(ADDR_CONTROL, 32'h100);
    write_register(ADDR_CONTROL, 32'h172);
    write_register(ADDR_CONTROL, 32'h1);
    expect_saturated(1'b1, "after writes of STATUS and CONTROL");
    expect_saturated(1'b0, "read after the writes");
  endtask

  task automatic run_saturation();
    logic [31:0] value;
    logic [31:0] bound;
    int k;
    valid_mode = VALID_FULL;
    code_mode = CODE_RANDOM;
    set_delay(4);
    wait_for_latency();
    expect_saturated(1'b0, "after reset");

    // steps of 23 and errors of one sign per sub-ADC run into both bounds
    write_register(ADDR_STEP_ACQUIRE, 32'h2F7B_DEF7);
    write_register(ADDR_CONTROL, 32'h1);
    error_negative = 8'hA5;
    value_mode = VALUE_SIGNED;
    error_mode = ERROR_MATCHED;
    wait_cycles(200);
    expect_saturated(1'b1, "step 23, early");
    wait_cycles(600);
    for (int r = 0; r < 6; r++)
      expect_saturated(1'b1, "back-to-back reads at the bounds");
    for (int i = 0; i < 8; i++) begin
      bound = error_negative[i] ? LOWER_BOUND : UPPER_BOUND;
      for (int j = 0; j < 5; j += 4) begin
        read_register(acc_addr(i, j), value);
        if (value !== bound)
          fail($sformatf("step 23: term %0d of sub-ADC %0d reads %h, expected %h", j, i, value, bound));
      end
    end
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 16);
    expect_saturated(1'b1, "limits up to the last update");
    expect_saturated(1'b0, "read after the last limit");

    // the flag holds until it is read
    error_mode = ERROR_MATCHED;
    wait_cycles(40);
    error_mode = ERROR_NONE;
    wait_cycles(2000);
    expect_saturated(1'b1, "2000 cycles after the last limit");
    expect_saturated(1'b0, "second read after the last limit");

    // freeze makes no update and sets nothing
    write_register(ADDR_CONTROL, 32'h0);
    error_mode = ERROR_MATCHED;
    wait_cycles(20);
    read_register(ADDR_STATUS, value);
    wait_cycles(400);
    expect_saturated(1'b0, "freeze at the bounds");
    error_mode = ERROR_NONE;
    wait_cycles(bench_delay + 16);
    write_register(ADDR_STEP_ACQUIRE, STEP_ACQUIRE_RESET);

    // one limited update at each edge around a1, on every adder (lane and
    // term) and bound, each limit alone
    code_mode = CODE_FIXED;
    for (int i = 0; i < 8; i++) begin
      fixed_s1[i] = 5'sd3;
      fixed_s2[i] = 7'sd20;
    end
    for (k = 0; k < 24; k++)
      flag_at_read((5 * k) % 6 - 4, k / 6 + 4 * ((k / 3) % 2), k % 6, (k / 2) % 2 == 1);

    // reads of STATUS around a core reset and an AXI reset
    for (int offset = -2; offset <= 5; offset++)
      flag_around_reset(offset);
    flag_with_axi_reset(-2, 1'b0);
    flag_with_axi_reset(0, 1'b0);
    flag_with_axi_reset(0, 1'b1);
    set_delay(4);

    // limited updates in flight at a change to freeze and at an AXI reset
    for (int offset = -1; offset <= 1; offset++) begin
      freeze_in_flight(offset, 1'b0);
      freeze_in_flight(offset, 1'b1);
      set_delay(4);
    end

    // writes and other reads leave the flag alone
    flag_kept_by_writes();

    // an accumulator write at the edge of its limited update
    for (int offset = -1; offset <= 1; offset++) begin
      limit_collision(offset, 4'hF);
      limit_collision(offset, 4'h1);
    end
    stop_traffic();
    print_sample_latency();
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    start_run();
    case (test_name)
      "workload": run_workload();
      "acquire": run_acquire();
      "track": run_track();
      "freeze": run_freeze();
      "half_rate": run_half_rate();
      "idle": run_idle();
      "resets": run_resets();
      "registers": run_registers();
      "delay_change": run_delay_change();
      "closed_loop": run_closed_loop();
      // the sign-off takes at most twelve runs, so the saturation cases
      // follow the single-lane run after both resets
      "single": begin
        run_single();
        start_run();
        run_saturation();
      end
      "monitor": run_monitor();
      "saturation": run_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    if (mismatch_count > 0 && error_count == 0)
      error_count = mismatch_count;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors, %0d mismatches)", first_failure, error_count, mismatch_count);
      $error("bench failed");
    end
    $finish;
  end

endmodule
