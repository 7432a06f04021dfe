module coefficient_bank #(
  parameter int UPDATE_LANES = 2
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  input  logic [7:0]                    update_target,
  input  logic [7:0]                    update_select,
  input  logic [UPDATE_LANES-1:0]       update_negative,
  input  logic [UPDATE_LANES*192-1:0]   update_increment,

  input  logic                          accumulator_write,
  input  logic [2:0]                    access_sub_adc,
  input  logic [2:0]                    access_term,
  input  logic [31:0]                   access_data,
  input  logic [3:0]                    access_strobe,
  output logic [31:0]                   access_read_data,
  output logic [8:0]                    limit_groups,

  output logic [575:0]                  coefficients
);

  localparam logic [31:0] NOMINAL_GAIN = 32'h4000_0000;

  logic [31:0] accumulator [8][6];

  // read, add and saturate, one adder per lane and term
  // The operand comes from the lane's held select rather than its target, so
  // that an idle lane's adders keep their inputs and do not switch.
  logic [31:0] selected [UPDATE_LANES][6];
  logic [31:0] updated [UPDATE_LANES][6];
  logic [UPDATE_LANES-1:0] lane_valid;
  logic [6*UPDATE_LANES-1:0] limited;

  always_comb begin
    for (int lane = 0; lane < UPDATE_LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      for (int sub_adc = lane; sub_adc < 8; sub_adc += UPDATE_LANES) begin
        lane_valid[lane] |= update_target[sub_adc];
      end
      for (int term = 0; term < 6; term++) begin
        selected[lane][term] = '0;
        for (int sub_adc = lane; sub_adc < 8; sub_adc += UPDATE_LANES) begin
          selected[lane][term] |= {32{update_select[sub_adc]}} & accumulator[sub_adc][term];
        end
      end
    end
  end

  for (genvar lane = 0; lane < UPDATE_LANES; lane++) begin : g_lane
    for (genvar term = 0; term < 6; term++) begin : g_term
      logic [32:0] operand;
      logic [32:0] addend;
      logic [32:0] total;

      assign operand = {selected[lane][term][31], selected[lane][term]};
      assign addend = {33{update_negative[lane]}} ^ 33'($signed(update_increment[192 * lane + 32 * term +: 32]));
      assign total = operand + addend + 33'(update_negative[lane]);

      assign limited[6 * lane + term] = lane_valid[lane] && total[32] != total[31];

      always_comb begin
        if (total[32] != total[31]) begin
          updated[lane][term] = total[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
        end else begin
          updated[lane][term] = total[31:0];
        end
      end
    end
  end

  // limit conditions, in groups of adders that lie together in the bank
  // Between grants an adder still adds to the accumulator of the last grant
  // and may limit, so its condition counts only in a cycle of its lane's
  // update. The groups have no reset, since no grant is made in reset.
  localparam int GROUPS = 9;
  localparam logic [23:0] GROUP_ADDERS [GROUPS] = '{
    24'h0001A0,
    24'h000A04,
    24'h000418,
    24'h006002,
    24'h038000,
    24'h380000,
    24'hC00000,
    24'h001041,
    24'h040000
  };

  logic [23:0] limited_all;

  assign limited_all = 24'(limited);

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      limit_groups[group] <= |(limited_all & GROUP_ADDERS[group]);
    end
  end

  // accumulators, one clock gate per term
  for (genvar sub_adc = 0; sub_adc < 8; sub_adc++) begin : g_sub_adc
    for (genvar term = 0; term < 6; term++) begin : g_term
      localparam int LANE = sub_adc % UPDATE_LANES;

      logic        written;
      logic        accumulator_clock;
      logic [31:0] merged;
      logic [31:0] value;

      assign written = accumulator_write && access_sub_adc == 3'(sub_adc) && access_term == 3'(term);

      for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
        assign merged[8 * byte_index +: 8] = access_strobe[byte_index] ? access_data[8 * byte_index +: 8] : accumulator[sub_adc][term][8 * byte_index +: 8];
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (written | update_target[sub_adc] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clock)
      );

      // an AXI write at the edge of an update takes the term, the other terms still update
      always_ff @(posedge accumulator_clock) begin
        if (core_reset) begin
          value <= (term == 1 || term == 2) ? NOMINAL_GAIN : '0;
        end else if (written) begin
          value <= merged;
        end else begin
          value <= updated[LANE][term];
        end
      end

      assign accumulator[sub_adc][term] = value;
      assign coefficients[72 * sub_adc + 12 * term +: 12] = value[31:20];
    end
  end

  // access read
  always_comb begin
    access_read_data = '0;
    for (int sub_adc = 0; sub_adc < 8; sub_adc++) begin
      for (int term = 0; term < 6; term++) begin
        if (access_sub_adc == 3'(sub_adc) && access_term == 3'(term)) begin
          access_read_data = accumulator[sub_adc][term];
        end
      end
    end
  end

endmodule
