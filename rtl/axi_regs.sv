module axi_regs #(
  parameter int UPDATE_LANES = 2,
  parameter int COUNT_WIDTH = 9
) (
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  output logic [1:0]             mode,
  output logic                   invert_error,
  output logic [COUNT_WIDTH-1:0] threshold,
  output logic [7:0]             delay,
  output logic [3:0]             window,
  output logic [29:0]            step_acquire,
  output logic [29:0]            step_track,
  output logic                   delay_clear,
  output logic                   window_restart,

  output logic                   accumulator_write,
  output logic [2:0]             access_sub_adc,
  output logic [2:0]             access_term,
  output logic [31:0]            access_data,
  output logic [3:0]             access_strobe,
  output logic                   read_load,
  output logic                   read_monitor,
  input  logic [31:0]            holding,
  input  logic [8:0]             limit_groups,
  input  logic [7:0]             monitor_posted,
  input  logic                   usable_next
);

  localparam int GROUP_SIZE = (8 + UPDATE_LANES - 1) / UPDATE_LANES;
  localparam logic [15:0] ID_PRODUCT = 16'h4E4C;
  localparam logic [7:0]  REVISION = 8'h12;
  localparam logic [7:0]  DELAY_LIMIT = 8'd252;
  localparam logic [4:0]  STEP_LIMIT = 5'd23;

  localparam logic [1:0] MODE_TRACK = 2'd2;

  localparam logic [2:0] ADDRESS_ID = 3'd0;
  localparam logic [2:0] ADDRESS_CONTROL = 3'd1;
  localparam logic [2:0] ADDRESS_DELAY = 3'd2;
  localparam logic [2:0] ADDRESS_WINDOW = 3'd3;
  localparam logic [2:0] ADDRESS_STEP_ACQUIRE = 3'd4;
  localparam logic [2:0] ADDRESS_STEP_TRACK = 3'd5;
  localparam logic [2:0] ADDRESS_STATUS = 3'd6;

  function automatic logic [29:0] merge_steps(input logic [29:0] written, input logic [3:0] strobe, input logic [29:0] held);
    logic [29:0] merged;
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      merged[bit_index] = strobe[bit_index / 8] ? written[bit_index] : held[bit_index];
    end
    return merged;
  endfunction

  function automatic logic [29:0] clamp_steps(input logic [29:0] steps);
    logic [29:0] clamped;
    for (int term = 0; term < 6; term++) begin
      clamped[5 * term +: 5] = steps[5 * term +: 5] > STEP_LIMIT ? STEP_LIMIT : steps[5 * term +: 5];
    end
    return clamped;
  endfunction

  logic axi_reset;

  assign axi_reset = !axi_rst_n;

  // handshake state
  logic write_ready;
  logic write_pending;
  logic read_ready;
  logic read_pending;
  logic idle;
  logic write_start;
  logic read_start;
  logic write_accept;
  logic read_accept;

  assign idle = !(write_ready || write_pending || s_axi_bvalid || read_ready || read_pending || s_axi_rvalid);
  assign write_start = idle && s_axi_awvalid && s_axi_wvalid;
  assign read_start = idle && !(s_axi_awvalid && s_axi_wvalid) && s_axi_arvalid;
  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = read_ready && s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      s_axi_bvalid <= 1'b0;
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      write_ready <= write_start;
      write_pending <= write_accept;
      s_axi_bvalid <= write_pending || (s_axi_bvalid && !s_axi_bready);
      read_ready <= read_start;
      read_pending <= read_accept;
      s_axi_rvalid <= read_pending || (s_axi_rvalid && !s_axi_rready);
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // address decode at the handshake
  logic [9:0] address;
  logic       address_register;
  logic       address_accumulator;
  logic       address_monitor;
  logic       address_core;

  assign address = write_ready ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
  assign address_register = address[9:3] == 7'd0 && address[2:0] <= ADDRESS_STATUS;
  assign address_accumulator = address[9:6] == 4'b0001 && address[2:0] < 3'd6;
  assign address_monitor = address[9:3] == 7'b0010000;
  assign address_core = address_accumulator || address_monitor;

  // access register, loaded at a0
  logic        access_clock;
  logic [5:0]  access_address;
  logic        access_write;
  logic        access_monitor;
  logic        access_core;
  logic        access_unmapped;

  clock_gate u_access_gate (
    .clk         (axi_clk),
    .enable      (write_accept | read_accept | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (axi_reset) begin
      access_address <= '0;
      access_write <= 1'b0;
      access_monitor <= 1'b0;
      access_core <= 1'b0;
      access_unmapped <= 1'b0;
      access_data <= '0;
      access_strobe <= '0;
    end else begin
      access_address <= address[5:0];
      access_write <= write_accept;
      access_monitor <= address_monitor;
      access_core <= address_core;
      access_unmapped <= !(address_register || address_core);
      access_data <= s_axi_wdata;
      access_strobe <= s_axi_wstrb;
    end
  end

  assign access_sub_adc = access_address[5:3];
  assign access_term = access_address[2:0];

  // register writes at a0
  logic write_control;
  logic write_delay;
  logic write_window;
  logic write_step_acquire;
  logic write_step_track;

  assign write_control = write_accept && address_register && address[2:0] == ADDRESS_CONTROL;
  assign write_delay = write_accept && address_register && address[2:0] == ADDRESS_DELAY;
  assign write_window = write_accept && address_register && address[2:0] == ADDRESS_WINDOW;
  assign write_step_acquire = write_accept && address_register && address[2:0] == ADDRESS_STEP_ACQUIRE;
  assign write_step_track = write_accept && address_register && address[2:0] == ADDRESS_STEP_TRACK;

  logic [2:0]  track_div;
  logic [1:0]  mode_merged;
  logic        invert_error_merged;
  logic [2:0]  track_div_merged;
  logic [7:0]  delay_merged;
  logic [3:0]  window_merged;
  logic [29:0] step_acquire_merged;
  logic [29:0] step_track_merged;

  assign mode_merged = s_axi_wstrb[0] ? s_axi_wdata[1:0] : mode;
  assign track_div_merged = s_axi_wstrb[0] ? s_axi_wdata[6:4] : track_div;
  assign invert_error_merged = s_axi_wstrb[1] ? s_axi_wdata[8] : invert_error;
  assign delay_merged = s_axi_wstrb[0] ? s_axi_wdata[7:0] : delay;
  assign window_merged = s_axi_wstrb[0] ? s_axi_wdata[3:0] : window;
  assign step_acquire_merged = merge_steps(s_axi_wdata[29:0], s_axi_wstrb, step_acquire);
  assign step_track_merged = merge_steps(s_axi_wdata[29:0], s_axi_wstrb, step_track);

  logic control_clock;
  logic delay_clock;
  logic window_clock;
  logic step_acquire_clock;
  logic step_track_clock;

  clock_gate u_control_gate (
    .clk         (axi_clk),
    .enable      (write_control | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // the eligibility threshold T - 1 is kept beside CONTROL to take its
  // arithmetic out of the one-cycle grant decision
  logic [COUNT_WIDTH:0] span_merged;

  assign span_merged = mode_merged == MODE_TRACK ? (COUNT_WIDTH + 1)'(GROUP_SIZE) << track_div_merged : (COUNT_WIDTH + 1)'(GROUP_SIZE);

  always_ff @(posedge control_clock) begin
    if (axi_reset) begin
      mode <= '0;
      track_div <= '0;
      invert_error <= 1'b0;
      threshold <= COUNT_WIDTH'(GROUP_SIZE - 1);
    end else begin
      mode <= mode_merged;
      track_div <= track_div_merged;
      invert_error <= invert_error_merged;
      threshold <= COUNT_WIDTH'(span_merged - 1'b1);
    end
  end

  clock_gate u_delay_gate (
    .clk         (axi_clk),
    .enable      (write_delay | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    if (axi_reset) begin
      delay <= '0;
    end else begin
      delay <= delay_merged > DELAY_LIMIT ? DELAY_LIMIT : delay_merged;
    end
  end

  clock_gate u_window_gate (
    .clk         (axi_clk),
    .enable      (write_window | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    if (axi_reset) begin
      window <= 4'd10;
    end else begin
      window <= window_merged;
    end
  end

  clock_gate u_step_acquire_gate (
    .clk         (axi_clk),
    .enable      (write_step_acquire | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (step_acquire_clock)
  );

  always_ff @(posedge step_acquire_clock) begin
    if (axi_reset) begin
      step_acquire <= {6{5'd14}};
    end else begin
      step_acquire <= clamp_steps(step_acquire_merged);
    end
  end

  clock_gate u_step_track_gate (
    .clk         (axi_clk),
    .enable      (write_step_track | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (step_track_clock)
  );

  always_ff @(posedge step_track_clock) begin
    if (axi_reset) begin
      step_track <= {6{5'd8}};
    end else begin
      step_track <= clamp_steps(step_track_merged);
    end
  end

  // clear and restart events for the core, high for the two core cycles after the edge
  logic axi_reset_seen;

  always_ff @(posedge axi_clk) begin
    axi_reset_seen <= axi_reset;
    delay_clear <= axi_reset || write_delay;
    window_restart <= axi_reset || write_window;
  end

  // request toggle, AXI end
  // either reset clears it, so a reset of one domain never replays an access in the other
  logic request_toggle;

  always_ff @(posedge axi_clk) begin
    if (axi_reset || core_reset) begin
      request_toggle <= 1'b0;
    end else if ((write_accept || read_accept) && address_core) begin
      request_toggle <= !request_toggle;
    end
  end

  // request toggle, core end
  logic request_seen;
  logic core_access;
  logic access_done;

  assign core_access = request_toggle != request_seen && !core_reset && !axi_reset_seen;

  always_ff @(posedge clk) begin
    if (core_reset || axi_reset_seen) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    access_done <= core_access;
  end

  assign accumulator_write = core_access && access_write && !access_monitor;

  // the holding register of core reads lies with the accumulator bank
  assign read_load = core_access && !access_write;
  assign read_monitor = access_monitor;

  // saturation flag, on clk
  // the AXI side's state holds over both clk edges of an axi_clk cycle, so the
  // read phase is taken at each clk edge to clear the flag at a1 alone
  logic read_phase;
  logic status_read;
  logic saturated;

  assign status_read = read_pending && read_phase && !access_core && !access_unmapped && access_address[2:0] == ADDRESS_STATUS;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_phase <= 1'b0;
      saturated <= 1'b0;
    end else begin
      read_phase <= read_pending;
      saturated <= |limit_groups || (saturated && !status_read);
    end
  end

  // identification, with the revision field from tie cells
  logic [7:0]  revision;
  logic [31:0] identification;

  revision_ties #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  assign identification = {ID_PRODUCT, revision, 8'(UPDATE_LANES)};

  // responses at a1
  logic        access_error;
  logic        write_error;
  logic        read_error;
  logic [31:0] status;
  logic [31:0] register_data;

  assign access_error = access_unmapped || (access_core && !access_done);
  assign status = core_reset ? 32'd1 : {16'd0, monitor_posted, 5'd0, saturated, usable_next, 1'b0};

  always_comb begin
    case (access_address[2:0])
      ADDRESS_ID: register_data = identification;
      ADDRESS_CONTROL: register_data = {23'd0, invert_error, 1'b0, track_div, 2'd0, mode};
      ADDRESS_DELAY: register_data = {24'd0, delay};
      ADDRESS_WINDOW: register_data = {28'd0, window};
      ADDRESS_STEP_ACQUIRE: register_data = {2'd0, step_acquire};
      ADDRESS_STEP_TRACK: register_data = {2'd0, step_track};
      default: register_data = status;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_error <= 1'b0;
    end else if (write_pending) begin
      write_error <= access_error;
    end
  end

  logic read_clock;

  clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_pending | axi_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (axi_reset) begin
      read_error <= 1'b0;
      s_axi_rdata <= '0;
    end else if (access_error) begin
      read_error <= 1'b1;
      s_axi_rdata <= '0;
    end else begin
      read_error <= 1'b0;
      s_axi_rdata <= access_core ? holding : register_data;
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

endmodule
