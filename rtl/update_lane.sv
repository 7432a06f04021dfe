module update_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2,
  parameter int COUNT_WIDTH = 9
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic [7:0]             error_valid,
  input  logic [47:0]            error_data,
  input  logic [7:0]             read_valid,
  input  logic [39:0]            read_s1,
  input  logic [55:0]            read_s2,
  input  logic [39:0]            read_p,
  input  logic                   read_usable,

  input  logic [1:0]             mode,
  input  logic                   invert_error,
  input  logic [COUNT_WIDTH-1:0] threshold,
  input  logic [29:0]            step_acquire,
  input  logic [29:0]            step_track,

  output logic [7:0]             update_target,
  output logic [7:0]             update_select,
  output logic                   update_negative,
  output logic [191:0]           update_increment
);

  localparam int SLOTS = (8 - LANE + LANES - 1) / LANES;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  localparam logic [1:0] MODE_ACQUIRE = 2'd1;
  localparam logic [1:0] MODE_TRACK = 2'd2;

  function automatic int position(input int slot);
    return LANE + LANES * slot;
  endfunction

  function automatic int pair(input int first, input int second);
    return first * SLOTS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  function automatic logic [1023:0] square_table();
    logic [1023:0] table_bits;
    int value;
    for (int code = 0; code < 128; code++) begin
      value = code >= 64 ? code - 128 : code;
      table_bits[8 * code +: 8] = 8'((value * value) >> 5);
    end
    return table_bits;
  endfunction

  function automatic logic [1023:0] cube_table();
    logic [1023:0] table_bits;
    int value;
    for (int code = 0; code < 128; code++) begin
      value = code >= 64 ? code - 128 : code;
      table_bits[8 * code +: 8] = 8'((value * value * value) >>> 11);
    end
    return table_bits;
  endfunction

  localparam logic [1023:0] SQUARE_TABLE = square_table();
  localparam logic [1023:0] CUBE_TABLE = cube_table();

  // mode in force
  logic acquire;
  logic track;

  assign acquire = mode == MODE_ACQUIRE;
  assign track = mode == MODE_TRACK;

  // candidates and requests
  logic [SLOTS-1:0]                  candidate;
  logic [SLOTS-1:0]                  request;
  logic [SLOTS-1:0][COUNT_WIDTH-1:0] count;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      candidate[slot] = error_valid[position(slot)]
                        && error_data[6 * position(slot) +: 6] != 6'd0
                        && read_valid[position(slot)]
                        && read_usable
                        && (acquire || track);
      request[slot] = candidate[slot] && count[slot] >= threshold;
    end
  end

  // least-recently-granted arbiter
  // ahead[pair(a, b)] with a < b is set while slot a goes before slot b
  logic [PAIRS-1:0] ahead;
  logic [SLOTS-1:0] grant;
  logic             any_request;
  logic             any_candidate;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      grant[slot] = request[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot && request[other] && ahead[pair(other, slot)]) begin
          grant[slot] = 1'b0;
        end
        if (other > slot && request[other] && !ahead[pair(slot, other)]) begin
          grant[slot] = 1'b0;
        end
      end
    end
  end

  assign any_request = |request;
  assign any_candidate = |candidate;

  // granted regressors
  logic       chosen_negative;
  logic [4:0] chosen_s1;
  logic [6:0] chosen_s2;
  logic [4:0] chosen_p;

  always_comb begin
    chosen_negative = 1'b0;
    chosen_s1 = '0;
    chosen_s2 = '0;
    chosen_p = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      chosen_negative |= grant[slot] & error_data[6 * position(slot) + 5];
      chosen_s1 |= {5{grant[slot]}} & read_s1[5 * position(slot) +: 5];
      chosen_s2 |= {7{grant[slot]}} & read_s2[7 * position(slot) +: 7];
      chosen_p |= {5{grant[slot]}} & read_p[5 * position(slot) +: 5];
    end
  end

  // eligibility counts
  logic count_clock;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (any_candidate | core_reset),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (core_reset) begin
        count[slot] <= '0;
      end else if (grant[slot]) begin
        count[slot] <= '0;
      end else if (candidate[slot] && !request[slot]) begin
        count[slot] <= count[slot] + 1'b1;
      end
    end
  end

  // grant register, edge n + 1
  logic             grant_clock;
  logic             grant_valid;
  logic [SLOTS-1:0] grant_slot;
  logic             grant_track;
  logic             grant_negative;
  logic             grant_invert;
  logic [4:0]       grant_s1;
  logic [6:0]       grant_s2;
  logic [4:0]       grant_p;

  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (any_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (grant_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= any_request;
    end
  end

  always_ff @(posedge grant_clock) begin
    if (core_reset) begin
      for (int first = 0; first < SLOTS; first++) begin
        for (int second = first + 1; second < SLOTS; second++) begin
          ahead[pair(first, second)] <= 1'b1;
        end
      end
      grant_slot <= '0;
      grant_track <= 1'b0;
      grant_negative <= 1'b0;
      grant_invert <= 1'b0;
      grant_s1 <= '0;
      grant_s2 <= '0;
      grant_p <= '0;
    end else begin
      for (int first = 0; first < SLOTS; first++) begin
        for (int second = first + 1; second < SLOTS; second++) begin
          if (grant[first]) begin
            ahead[pair(first, second)] <= 1'b0;
          end else if (grant[second]) begin
            ahead[pair(first, second)] <= 1'b1;
          end
        end
      end
      grant_slot <= grant;
      grant_track <= track;
      grant_negative <= chosen_negative;
      grant_invert <= invert_error;
      grant_s1 <= chosen_s1;
      grant_s2 <= chosen_s2;
      grant_p <= chosen_p;
    end
  end

  // residue powers and steps of the granted mode
  logic [7:0]  grant_r2;
  logic [7:0]  grant_r3;
  logic [29:0] step;

  assign grant_r2 = SQUARE_TABLE[8 * grant_s2 +: 8];
  assign grant_r3 = CUBE_TABLE[8 * grant_s2 +: 8];
  assign step = grant_track ? step_track : step_acquire;

  // increment register, edge n + 2
  logic             increment_clock;
  logic             increment_valid;
  logic [SLOTS-1:0] increment_slot;
  logic             increment_negative;
  logic [23:0]      term0;
  logic [27:0]      term1;
  logic [29:0]      term2;
  logic [27:0]      term3;
  logic [30:0]      term4;
  logic [30:0]      term5;

  clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (grant_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (increment_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      increment_valid <= 1'b0;
    end else begin
      increment_valid <= grant_valid;
    end
  end

  always_ff @(posedge increment_clock) begin
    if (core_reset) begin
      increment_slot <= '0;
      increment_negative <= 1'b0;
      term0 <= '0;
      term1 <= '0;
      term2 <= '0;
      term3 <= '0;
      term4 <= '0;
      term5 <= '0;
    end else begin
      increment_slot <= grant_slot;
      increment_negative <= grant_negative ^ grant_invert;
      term0 <= 24'd1 << step[4:0];
      term1 <= 28'($signed(grant_s1)) << step[9:5];
      term2 <= 30'($signed(grant_s2)) << step[14:10];
      term3 <= 28'($signed(grant_p)) << step[19:15];
      term4 <= 31'(grant_r2) << step[24:20];
      term5 <= 31'($signed(grant_r3)) << step[29:25];
    end
  end

  // outputs to the accumulator bank
  // The select keeps the last grant while the lane idles, so that the bank's
  // adders see no new operand in a cycle without an update.
  always_comb begin
    update_target = '0;
    update_select = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      update_target[position(slot)] = increment_valid & increment_slot[slot];
      update_select[position(slot)] = increment_slot[slot];
    end
  end

  assign update_negative = increment_negative;
  assign update_increment[31:0] = 32'(term0);
  assign update_increment[63:32] = 32'($signed(term1));
  assign update_increment[95:64] = 32'($signed(term2));
  assign update_increment[127:96] = 32'($signed(term3));
  assign update_increment[159:128] = 32'(term4);
  assign update_increment[191:160] = 32'($signed(term5));

endmodule
