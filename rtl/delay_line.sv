module delay_line (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [7:0]  write_valid,
  input  logic [39:0] write_s1,
  input  logic [55:0] write_s2,
  input  logic [7:0]  delay,
  input  logic        clear,
  output logic [7:0]  read_valid,
  output logic [39:0] read_s1,
  output logic [55:0] read_s2,
  output logic [39:0] read_p,
  output logic        read_usable,
  output logic        usable_next
);

  // write register
  logic        word_clk;
  logic [7:0]  word_valid;
  logic [39:0] word_s1;
  logic [55:0] word_s2;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((|write_valid) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      word_valid <= '0;
    else
      word_valid <= write_valid;
  end

  always_ff @(posedge word_clk) begin
    if (core_reset) begin
      word_s1 <= '0;
      word_s2 <= '0;
    end else begin
      word_s1 <= write_s1;
      word_s2 <= write_s2;
    end
  end

  // pointers
  // Word k is written at edge k + 2 from the write register, at the address
  // that write_address took at edge k + 1. The read register takes word
  // n - 6 - D at edge n, so its address loads at edge n - 2 as
  // write_address - 2 - D. That uses DELAY from one cycle earlier than the
  // pairing rule, which matters only next to a change, where the clear events
  // make the error unusable anyway.
  // The read address resets 3 below the write address, so that the first read
  // after a reset cannot meet the first write on one address.
  logic [7:0] write_address;
  logic [7:0] delay_held;
  logic [7:0] read_address;
  logic       read_pair;
  logic [1:0] write_enable;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_address <= '0;
      delay_held <= '0;
      read_address <= 8'd253;
      read_pair <= 1'b0;
    end else begin
      write_address <= write_address + 8'd1;
      delay_held <= delay;
      read_address <= write_address - 8'd2 - delay_held;
      read_pair <= read_address[7];
    end
  end

  assign write_enable[0] = ~core_reset & ~write_address[7];
  assign write_enable[1] = ~core_reset & write_address[7];

  // fill count
  // In cycle n the count is n - 1 - c, the edges since the last clear event c,
  // and the error sampled at edge n is usable when n - 6 - D >= c + 2, which
  // is count >= D + 7. The count stops at 259, the threshold for D = 252.
  logic [8:0] fill;

  always_ff @(posedge clk) begin
    if (core_reset | clear)
      fill <= '0;
    else if (fill != 9'd259)
      fill <= fill + 9'd1;
  end

  assign usable_next = ~core_reset & (fill >= 9'(delay_held) + 9'd7);

  always_ff @(posedge clk) begin
    if (core_reset)
      read_usable <= 1'b0;
    else
      read_usable <= usable_next;
  end

  // memories, bits [127:64] of the word in the high half
  logic [63:0] pair0_low_data;
  logic [63:0] pair1_low_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] pair0_high_data;
  logic [63:0] pair1_high_data;
  /* verilator lint_on UNUSEDSIGNAL */

  delay_line_ram u_ram_pair0_low (
    .clk           (clk),
    .read_enable   (~read_address[7]),
    .read_address  (read_address[6:0]),
    .read_data     (pair0_low_data),
    .write_enable  (write_enable[0]),
    .write_address (write_address[6:0]),
    .write_data    ({word_s2, word_valid})
  );

  delay_line_ram u_ram_pair0_high (
    .clk           (clk),
    .read_enable   (~read_address[7]),
    .read_address  (read_address[6:0]),
    .read_data     (pair0_high_data),
    .write_enable  (write_enable[0]),
    .write_address (write_address[6:0]),
    .write_data    ({24'b0, word_s1})
  );

  delay_line_ram u_ram_pair1_low (
    .clk           (clk),
    .read_enable   (read_address[7]),
    .read_address  (read_address[6:0]),
    .read_data     (pair1_low_data),
    .write_enable  (write_enable[1]),
    .write_address (write_address[6:0]),
    .write_data    ({word_s2, word_valid})
  );

  delay_line_ram u_ram_pair1_high (
    .clk           (clk),
    .read_enable   (read_address[7]),
    .read_address  (read_address[6:0]),
    .read_data     (pair1_high_data),
    .write_enable  (write_enable[1]),
    .write_address (write_address[6:0]),
    .write_data    ({24'b0, word_s1})
  );

  // read register
  // Words never written or written before the last clear event can be unknown,
  // so their valids are masked before they reach the register or its clock gate.
  // Until the line is filled the register loads every cycle, so that read_p is
  // the previous word when the first usable error arrives. After that it skips
  // idle words, whose codes equal those of the word before, so read_p is exact
  // for every position that read_valid marks.
  logic [63:0] selected_low;
  logic [39:0] selected_s1;
  logic        incoming_active;
  logic        read_clk;

  assign selected_low = read_pair ? pair1_low_data : pair0_low_data;
  assign selected_s1 = read_pair ? pair1_high_data[39:0] : pair0_high_data[39:0];
  assign incoming_active = usable_next & (|selected_low[7:0]);

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (core_reset | ~usable_next | incoming_active | (|read_valid)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (core_reset) begin
      read_valid <= '0;
      read_s1 <= '0;
      read_s2 <= '0;
      read_p <= '0;
    end else begin
      read_valid <= selected_low[7:0] & {8{usable_next}};
      read_s1 <= selected_s1;
      read_s2 <= selected_low[63:8];
      read_p <= read_s1;
    end
  end

endmodule
