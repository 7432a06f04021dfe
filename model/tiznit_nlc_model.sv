module tiznit_nlc_model #(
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

  // grants of each sub-ADC since the last core reset
  int unsigned grant_count [8];
  // accumulator writes by the update lanes since the last core reset
  int unsigned update_count;
  // clk edges since time 0
  longint unsigned cycle;
  // accumulators by sub-ADC and term
  logic signed [31:0] acc [8][6];

  localparam int SHARE = (8 + UPDATE_LANES - 1) / UPDATE_LANES;
  localparam longint HISTORY = 512;
  localparam logic [31:0] ID_VALUE = 32'h4E4C_1200 + UPDATE_LANES;
  localparam logic [31:0] NOMINAL = 32'h4000_0000;
  localparam logic [29:0] STEP_ACQUIRE_RESET = 30'h1CE7_39CE;
  localparam logic [29:0] STEP_TRACK_RESET = 30'h1084_2108;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct packed {
    logic signed [4:0] s1;
    logic signed [6:0] s2;
    logic signed [4:0] p;
  } codes_t;

  typedef struct packed {
    logic [7:0] valid;
    codes_t [7:0] codes;
    logic [7:0][7:0] sample;
  } lane_stage_t;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ADDRESS,
    WRITE_WAIT,
    WRITE_RESPONSE,
    READ_ADDRESS,
    READ_WAIT,
    READ_RESPONSE
  } slave_state_t;

  typedef enum logic [1:0] {
    LOCAL_OKAY,
    LOCAL_ERROR,
    CORE_ACCESS
  } transfer_kind_t;

  assign scan_out = '0;

  // arithmetic

  function automatic int square_term(int s2);
    return (s2 * s2) >>> 5;
  endfunction

  function automatic int cube_term(int s2);
    return (s2 * s2 * s2) >>> 11;
  endfunction

  function automatic int regressor(int term, codes_t codes);
    case (term)
      0: return 1;
      1: return int'(codes.s1);
      2: return int'(codes.s2);
      3: return int'(codes.p);
      4: return square_term(int'(codes.s2));
      default: return cube_term(int'(codes.s2));
    endcase
  endfunction

  function automatic int coefficient(int position, int term);
    return int'(acc[position][term]) >>> 20;
  endfunction

  function automatic int polynomial(int position, codes_t codes);
    int s2;
    s2 = int'(codes.s2);
    return coefficient(position, 0) * 64
         + coefficient(position, 1) * int'(codes.s1) * 64
         + coefficient(position, 2) * s2
         + coefficient(position, 3) * int'(codes.p) * 4
         + coefficient(position, 4) * square_term(s2)
         + coefficient(position, 5) * cube_term(s2);
  endfunction

  function automatic logic [7:0] corrected(int y);
    int magnitude;
    int rounded;
    magnitude = y < 0 ? -y : y;
    rounded = (magnitude + 4096) / 8192;
    if (y < 0)
      rounded = -rounded;
    if (rounded > 127)
      rounded = 127;
    if (rounded < -128)
      rounded = -128;
    return rounded[7:0];
  endfunction

  function automatic logic signed [31:0] saturate(longint value);
    if (value > 64'sd2147483647)
      return 32'sh7FFF_FFFF;
    if (value < -64'sd2147483648)
      return 32'sh8000_0000;
    return value[31:0];
  endfunction

  function automatic logic [31:0] merge(logic [31:0] previous, logic [31:0] data, logic [3:0] strobe);
    for (int byte_index = 0; byte_index < 4; byte_index++)
      if (strobe[byte_index])
        previous[8*byte_index +: 8] = data[8*byte_index +: 8];
    return previous;
  endfunction

  function automatic logic [29:0] limit_steps(logic [31:0] value);
    logic [29:0] steps;
    for (int term = 0; term < 6; term++)
      steps[5*term +: 5] = value[5*term +: 5] > 5'd23 ? 5'd23 : value[5*term +: 5];
    return steps;
  endfunction

  // address map

  function automatic logic is_accumulator(logic [11:0] address);
    return address[11:8] == 4'h1 && address[4:2] < 3'd6;
  endfunction

  function automatic logic is_monitor(logic [11:0] address);
    return address[11:5] == 7'h10;
  endfunction

  function automatic logic is_register(logic [11:0] address);
    return address[11:2] <= 10'd6;
  endfunction

  // axi registers, read by the core as they stand
  logic [1:0]  mode;
  logic [2:0]  track_div;
  logic        invert_error;
  logic [7:0]  delay;
  logic [3:0]  window;
  logic [29:0] step_acquire;
  logic [29:0] step_track;

  // axi to core
  logic        delay_clear;
  logic        window_restart;
  int unsigned access_count;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;

  // core to axi
  logic        sync_first;
  logic        sync_second;
  logic        status_filled;
  logic [7:0]  status_toggle;
  logic        saturated;
  logic        limit_held;
  logic        status_read_seen;
  logic        access_served;
  logic [31:0] access_hold;

  // core state
  longint      now;
  longint      last_clear;
  int          delay_before;
  int unsigned access_taken;
  logic [7:0]  history_valid [HISTORY];
  codes_t      history_codes [HISTORY][8];
  logic signed [4:0] held_s1 [8];
  lane_stage_t lane [5];
  logic [7:0]  error_valid;
  logic signed [5:0] error_value [8];
  logic        error_usable;
  longint      error_sample;
  int          eligibility [8];
  longint      last_grant [8];
  logic        grant_valid [UPDATE_LANES];
  int          grant_position [UPDATE_LANES];
  logic        grant_negative [UPDATE_LANES];
  logic [1:0]  grant_mode [UPDATE_LANES];
  int          grant_regressor [UPDATE_LANES][6];
  logic        increment_valid [UPDATE_LANES];
  int          increment_position [UPDATE_LANES];
  longint      increment [UPDATE_LANES][6];
  longint      monitor_sum [8];
  int          monitor_count [8];
  logic [25:0] monitor_result [8];
  logic [7:0]  monitor_toggle;

  // axi slave state
  slave_state_t   slave_state;
  transfer_kind_t transfer_kind;
  logic [11:0]    transfer_address;

  initial begin
    cycle = 0;
    now = 0;
    last_clear = 0;
    delay_before = 0;
    access_taken = 0;
    access_count = 0;
    sync_first = 1'b0;
    sync_second = 1'b0;
    slave_state = IDLE;
  end

  // core domain
  // Stages run from last to first with blocking assignments. Anything the other
  // domain reads is assigned nonblocking, so at a shared edge each side sees
  // the other's values from before that edge.
  always @(posedge clk) begin : core
    logic in_reset;
    logic clear_now;
    logic write_term;
    int write_position;
    int write_index;
    logic [31:0] written;
    logic [7:0] requests;
    logic [7:0] next_smp_valid;
    logic [63:0] next_smp_data;
    int slot;
    int threshold;
    int winner;
    int error;
    logic [29:0] steps;
    codes_t codes;
    longint sum;
    logic limited;
    logic status_read_ends;

    cycle = cycle + 1;
    now = longint'(cycle);
    in_reset = !sync_second;
    clear_now = in_reset || delay_clear;
    sync_first <= rst_n;
    sync_second <= sync_first;

    // a read of STATUS holds the slave in READ_WAIT over both clk edges up to
    // a1, and the clear at a1 stands even if an AXI reset then drops the response
    status_read_ends = status_read_seen && slave_state == READ_WAIT
                    && transfer_kind == LOCAL_OKAY && transfer_address[4:2] == 3'd6;

    if (in_reset) begin
      saturated <= 1'b0;
      limit_held <= 1'b0;
      status_read_seen <= 1'b0;
      if (access_count != access_taken)
        access_served <= 1'b0;
      access_taken = access_count;
      for (int position = 0; position < 8; position++) begin
        for (int term = 0; term < 6; term++)
          acc[position][term] = (term == 1 || term == 2) ? NOMINAL : '0;
        grant_count[position] = 0;
        eligibility[position] = 0;
        last_grant[position] = longint'(position) - 8;
        held_s1[position] = '0;
        monitor_sum[position] = 0;
        monitor_count[position] = 0;
        monitor_result[position] = '0;
      end
      update_count = 0;
      monitor_toggle = '0;
      for (int stage = 0; stage < 5; stage++)
        lane[stage] = '0;
      error_valid = '0;
      error_usable = 1'b0;
      for (int lane_index = 0; lane_index < UPDATE_LANES; lane_index++) begin
        grant_valid[lane_index] = 1'b0;
        increment_valid[lane_index] = 1'b0;
      end
      history_valid[int'(now % HISTORY)] = '0;
      smp_valid <= '0;
      smp_data <= '0;
    end else begin

      // access from the axi side
      write_term = 1'b0;
      write_position = 0;
      write_index = 0;
      written = '0;
      if (access_count != access_taken) begin
        access_taken = access_count;
        access_served <= 1'b1;
        if (is_accumulator(access_address)) begin
          write_position = int'(access_address[7:5]);
          write_index = int'(access_address[4:2]);
          access_hold <= acc[write_position][write_index];
          if (access_write) begin
            write_term = 1'b1;
            written = merge(acc[write_position][write_index], access_data, access_strobe);
          end
        end else begin
          access_hold <= {6'b0, monitor_result[access_address[4:2]]};
        end
      end

      // sample output
      next_smp_valid = lane[4].valid;
      next_smp_data = smp_data;
      for (int position = 0; position < 8; position++)
        if (lane[4].valid[position])
          next_smp_data[8*position +: 8] = lane[4].sample[position];
      smp_valid <= next_smp_valid;
      smp_data <= next_smp_data;

      // correction, coefficients of this cycle
      lane[4] = lane[3];
      lane[3] = lane[2];
      lane[2] = lane[1];
      for (int position = 0; position < 8; position++)
        if (lane[2].valid[position])
          lane[2].sample[position] = corrected(polynomial(position, lane[2].codes[position]));
      lane[1] = lane[0];

      // accumulator write, edge n + 3
      limited = 1'b0;
      for (int lane_index = 0; lane_index < UPDATE_LANES; lane_index++) begin
        if (increment_valid[lane_index]) begin
          for (int term = 0; term < 6; term++) begin
            sum = longint'(acc[increment_position[lane_index]][term]) + increment[lane_index][term];
            if (sum != longint'(saturate(sum)))
              limited = 1'b1;
            acc[increment_position[lane_index]][term] = saturate(sum);
          end
          update_count = update_count + 1;
        end
      end

      // saturation flag one edge after the limited write, set wins over the clear
      status_read_seen <= slave_state == READ_WAIT && transfer_kind == LOCAL_OKAY && transfer_address[4:2] == 3'd6;
      limit_held <= limited;
      if (limit_held)
        saturated <= 1'b1;
      else if (status_read_ends)
        saturated <= 1'b0;

      // the axi write wins over the update of its own term
      if (write_term)
        acc[write_position][write_index] = written;

      // increment, edge n + 2
      for (int lane_index = 0; lane_index < UPDATE_LANES; lane_index++) begin
        increment_valid[lane_index] = grant_valid[lane_index];
        increment_position[lane_index] = grant_position[lane_index];
        steps = grant_mode[lane_index] == 2'd2 ? step_track : step_acquire;
        for (int term = 0; term < 6; term++) begin
          increment[lane_index][term] = longint'(grant_regressor[lane_index][term]) <<< steps[5*term +: 5];
          if (grant_negative[lane_index])
            increment[lane_index][term] = -increment[lane_index][term];
        end
      end

      // candidates and grants, edge n + 1
      requests = '0;
      for (int lane_index = 0; lane_index < UPDATE_LANES; lane_index++)
        grant_valid[lane_index] = 1'b0;
      if (error_usable && (mode == 2'd1 || mode == 2'd2)) begin
        slot = int'(error_sample % HISTORY);
        threshold = mode == 2'd2 ? SHARE << track_div : SHARE;
        for (int position = 0; position < 8; position++) begin
          if (error_valid[position] && error_value[position] != 0 && history_valid[slot][position]) begin
            if (eligibility[position] >= threshold - 1)
              requests[position] = 1'b1;
            else
              eligibility[position] = eligibility[position] + 1;
          end
        end
        for (int lane_index = 0; lane_index < UPDATE_LANES; lane_index++) begin
          winner = -1;
          for (int position = lane_index; position < 8; position += UPDATE_LANES)
            if (requests[position] && (winner < 0 || last_grant[position] < last_grant[winner]))
              winner = position;
          if (winner >= 0) begin
            eligibility[winner] = 0;
            last_grant[winner] = now;
            grant_count[winner] = grant_count[winner] + 1;
            grant_valid[lane_index] = 1'b1;
            grant_position[lane_index] = winner;
            grant_negative[lane_index] = (error_value[winner] < 0) ^ invert_error;
            grant_mode[lane_index] = mode;
            for (int term = 0; term < 6; term++)
              grant_regressor[lane_index][term] = regressor(term, history_codes[slot][winner]);
          end
        end
      end

      // monitors, errors sampled at the previous edge
      for (int position = 0; position < 8; position++) begin
        if (window_restart) begin
          monitor_sum[position] = 0;
          monitor_count[position] = 0;
        end else if (error_valid[position]) begin
          error = int'(error_value[position]);
          monitor_sum[position] = monitor_sum[position] + error * error;
          monitor_count[position] = monitor_count[position] + 1;
          if (monitor_count[position] == (1 << window)) begin
            monitor_result[position] = monitor_sum[position][25:0];
            monitor_toggle[position] = !monitor_toggle[position];
            monitor_sum[position] = 0;
            monitor_count[position] = 0;
          end
        end
      end

      // error port, edge n
      error_valid = err_valid;
      for (int position = 0; position < 8; position++)
        error_value[position] = err_data[6*position +: 6];
      error_sample = now - 6 - longint'(delay_before);
      error_usable = error_sample >= last_clear + 2;

      // raw port and delay line, edge k
      slot = int'(now % HISTORY);
      history_valid[slot] = raw_valid;
      lane[0].valid = raw_valid;
      for (int position = 0; position < 8; position++) begin
        if (raw_valid[position]) begin
          codes.s1 = raw_s1[5*position +: 5];
          codes.s2 = raw_s2[7*position +: 7];
          codes.p = held_s1[position];
          held_s1[position] = codes.s1;
          history_codes[slot][position] = codes;
          lane[0].codes[position] = codes;
        end
      end
    end

    // clear events and flags for the axi side
    if (clear_now)
      last_clear = now;
    status_filled <= now + 1 - 6 - longint'(delay) >= last_clear + 2;
    status_toggle <= monitor_toggle;
    delay_before = int'(delay);
  end

  // axi domain
  always @(posedge axi_clk) begin : slave
    logic [11:0] address;
    logic [31:0] previous;

    if (!axi_rst_n) begin
      slave_state <= IDLE;
      transfer_kind <= LOCAL_OKAY;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      mode <= 2'd0;
      track_div <= 3'd0;
      invert_error <= 1'b0;
      delay <= 8'd0;
      window <= 4'd10;
      step_acquire <= STEP_ACQUIRE_RESET;
      step_track <= STEP_TRACK_RESET;
      delay_clear <= 1'b1;
      window_restart <= 1'b1;
    end else begin
      delay_clear <= 1'b0;
      window_restart <= 1'b0;

      case (slave_state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            slave_state <= WRITE_ADDRESS;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            slave_state <= READ_ADDRESS;
          end
        end

        // write handshake, edge a0
        WRITE_ADDRESS: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          if (s_axi_awvalid && s_axi_wvalid) begin
            address = {s_axi_awaddr[11:2], 2'b00};
            slave_state <= WRITE_WAIT;
            if (is_accumulator(address) || is_monitor(address)) begin
              if (!sync_second) begin
                transfer_kind <= LOCAL_ERROR;
              end else begin
                transfer_kind <= CORE_ACCESS;
                access_count <= access_count + 1;
                access_write <= 1'b1;
                access_address <= address;
                access_data <= s_axi_wdata;
                access_strobe <= s_axi_wstrb;
              end
            end else if (is_register(address)) begin
              transfer_kind <= LOCAL_OKAY;
              case (address[4:2])
                3'd1: begin
                  previous = merge({23'b0, invert_error, 1'b0, track_div, 2'b0, mode}, s_axi_wdata, s_axi_wstrb);
                  mode <= previous[1:0];
                  track_div <= previous[6:4];
                  invert_error <= previous[8];
                end
                3'd2: begin
                  previous = merge({24'b0, delay}, s_axi_wdata, s_axi_wstrb);
                  delay <= previous[7:0] > 8'd252 ? 8'd252 : previous[7:0];
                  delay_clear <= 1'b1;
                end
                3'd3: begin
                  previous = merge({28'b0, window}, s_axi_wdata, s_axi_wstrb);
                  window <= previous[3:0];
                  window_restart <= 1'b1;
                end
                3'd4: step_acquire <= limit_steps(merge({2'b0, step_acquire}, s_axi_wdata, s_axi_wstrb));
                3'd5: step_track <= limit_steps(merge({2'b0, step_track}, s_axi_wdata, s_axi_wstrb));
                default: ;
              endcase
            end else begin
              transfer_kind <= LOCAL_ERROR;
            end
          end else begin
            slave_state <= IDLE;
          end
        end

        // write response, edge a1
        WRITE_WAIT: begin
          s_axi_bvalid <= 1'b1;
          if (transfer_kind == CORE_ACCESS)
            s_axi_bresp <= access_served ? OKAY : SLVERR;
          else
            s_axi_bresp <= transfer_kind == LOCAL_OKAY ? OKAY : SLVERR;
          slave_state <= WRITE_RESPONSE;
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            slave_state <= IDLE;
          end
        end

        // read handshake, edge a0
        READ_ADDRESS: begin
          s_axi_arready <= 1'b0;
          if (s_axi_arvalid) begin
            address = {s_axi_araddr[11:2], 2'b00};
            transfer_address <= address;
            slave_state <= READ_WAIT;
            if (is_accumulator(address) || is_monitor(address)) begin
              if (!sync_second) begin
                transfer_kind <= LOCAL_ERROR;
              end else begin
                transfer_kind <= CORE_ACCESS;
                access_count <= access_count + 1;
                access_write <= 1'b0;
                access_address <= address;
              end
            end else begin
              transfer_kind <= is_register(address) ? LOCAL_OKAY : LOCAL_ERROR;
            end
          end else begin
            slave_state <= IDLE;
          end
        end

        // read response, edge a1
        READ_WAIT: begin
          s_axi_rvalid <= 1'b1;
          slave_state <= READ_RESPONSE;
          if (transfer_kind == CORE_ACCESS && access_served) begin
            s_axi_rresp <= OKAY;
            s_axi_rdata <= access_hold;
          end else if (transfer_kind == LOCAL_OKAY) begin
            s_axi_rresp <= OKAY;
            case (transfer_address[4:2])
              3'd0: s_axi_rdata <= ID_VALUE;
              3'd1: s_axi_rdata <= {23'b0, invert_error, 1'b0, track_div, 2'b0, mode};
              3'd2: s_axi_rdata <= {24'b0, delay};
              3'd3: s_axi_rdata <= {28'b0, window};
              3'd4: s_axi_rdata <= {2'b0, step_acquire};
              3'd5: s_axi_rdata <= {2'b0, step_track};
              default: s_axi_rdata <= sync_second ? {16'b0, status_toggle, 5'b0, saturated, status_filled, 1'b0} : 32'h1;
            endcase
          end else begin
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            slave_state <= IDLE;
          end
        end

        default: slave_state <= IDLE;
      endcase
    end
  end

endmodule
