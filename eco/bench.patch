diff --git a/model/tiznit_nlc_model.sv b/model/tiznit_nlc_model.sv
index e4740fd..4c8f5f3 100644
--- a/model/tiznit_nlc_model.sv
+++ b/model/tiznit_nlc_model.sv
@@ -176,6 +176,7 @@ module tiznit_nlc_model #(
   // axi registers, read by the core as they stand
   logic [1:0]  mode;
   logic [2:0]  track_div;
+  logic        invert_error;
   logic [7:0]  delay;
   logic [3:0]  window;
   logic [29:0] step_acquire;
@@ -391,7 +392,7 @@ module tiznit_nlc_model #(
             grant_count[winner] = grant_count[winner] + 1;
             grant_valid[lane_index] = 1'b1;
             grant_position[lane_index] = winner;
-            grant_negative[lane_index] = error_value[winner] < 0;
+            grant_negative[lane_index] = (error_value[winner] < 0) ^ invert_error;
             grant_mode[lane_index] = mode;
             for (int term = 0; term < 6; term++)
               grant_regressor[lane_index][term] = regressor(term, history_codes[slot][winner]);
@@ -466,6 +467,7 @@ module tiznit_nlc_model #(
       s_axi_rdata <= '0;
       mode <= 2'd0;
       track_div <= 3'd0;
+      invert_error <= 1'b0;
       delay <= 8'd0;
       window <= 4'd10;
       step_acquire <= STEP_ACQUIRE_RESET;
@@ -510,9 +512,10 @@ module tiznit_nlc_model #(
               transfer_kind <= LOCAL_OKAY;
               case (address[4:2])
                 3'd1: begin
-                  previous = merge({25'b0, track_div, 2'b0, mode}, s_axi_wdata, s_axi_wstrb);
+                  previous = merge({23'b0, invert_error, 1'b0, track_div, 2'b0, mode}, s_axi_wdata, s_axi_wstrb);
                   mode <= previous[1:0];
                   track_div <= previous[6:4];
+                  invert_error <= previous[8];
                 end
                 3'd2: begin
                   previous = merge({24'b0, delay}, s_axi_wdata, s_axi_wstrb);
@@ -588,7 +591,7 @@ module tiznit_nlc_model #(
             s_axi_rresp <= OKAY;
             case (transfer_address[4:2])
               3'd0: s_axi_rdata <= ID_VALUE;
-              3'd1: s_axi_rdata <= {25'b0, track_div, 2'b0, mode};
+              3'd1: s_axi_rdata <= {23'b0, invert_error, 1'b0, track_div, 2'b0, mode};
               3'd2: s_axi_rdata <= {24'b0, delay};
               3'd3: s_axi_rdata <= {28'b0, window};
               3'd4: s_axi_rdata <= {2'b0, step_acquire};
diff --git a/tb/tiznit_nlc_tb.sv b/tb/tiznit_nlc_tb.sv
index 203cc8e..715b495 100644
--- a/tb/tiznit_nlc_tb.sv
+++ b/tb/tiznit_nlc_tb.sv
@@ -223,6 +223,7 @@ module tiznit_nlc_tb;
   logic [7:0] error_mask = 8'hFF;
   logic [7:0] error_negative = '0;
   int bench_delay = 0;
+  logic equalizer_inverted = 1'b0;
   real stage1_gain [8];
   real truth [512][8];
 
@@ -578,6 +579,7 @@ module tiznit_nlc_tb;
           if (value_mode == VALUE_CLOSED_LOOP) begin
             sample = dut_smp_data[8*i +: 8];
             error = $rtoi($floor(truth[int'((cycle - sample_latency) % 512)][i] + 0.5)) - int'($signed(sample));
+            if (equalizer_inverted) error = -error;
             if (error > 31) error = 31;
             if (error < -32) error = -32;
             scheduled_data[slot][6*i +: 6] = 6'(error);
@@ -1022,6 +1024,21 @@ module tiznit_nlc_tb;
     write_register(ADDR_CONTROL, 32'h1);
     write_register(ADDR_STEP_ACQUIRE, STEP_ACQUIRE_RESET);
     wait_cycles(500);
+
+    // error polarity while samples flow, alone and with the mode
+    write_register(ADDR_CONTROL, 32'h101);
+    wait_cycles(300);
+    write_register(ADDR_CONTROL, 32'hFFFF_FE01, 4'h1);
+    expect_register(ADDR_CONTROL, 32'h101, "invert_error under a strobe of byte 0");
+    wait_cycles(200);
+    write_register(ADDR_CONTROL, 32'h112);
+    wait_cycles(300);
+    write_register(ADDR_CONTROL, 32'h001);
+    wait_cycles(200);
+    for (int q = 0; q < 8; q++) begin
+      write_register(ADDR_CONTROL, (q % 2 == 0) ? 32'h101 : 32'h001);
+      wait_cycles(random_range(0, 12));
+    end
     read_all_accumulators(values);
     stop_traffic();
     read_all_accumulators(values);
@@ -1079,6 +1096,9 @@ module tiznit_nlc_tb;
     expect_register(ADDR_CONTROL, 32'h73, "mode 3 stored");
     wait_cycles(800);
     expect_none_moved(values, "mode 3");
+    write_register(ADDR_CONTROL, 32'h100);
+    wait_cycles(400);
+    expect_none_moved(values, "freeze with invert_error");
     if (model_updates() != updates)
       fail("updates in freeze");
 
@@ -1286,6 +1306,81 @@ module tiznit_nlc_tb;
     request_pending = 1'b1;
   endtask
 
+  // a1 lies offset edges after the first edge in reset
+  task automatic status_around_reset(input int offset);
+    logic [31:0] data;
+    logic [7:0] pattern;
+    longint first;
+    longint start;
+    longint a1;
+    logic [31:0] expected;
+
+    read_register(ADDR_STATUS, data);
+    pattern = 8'(random_number()) | 8'h81;
+    first = edge_count + 3;
+    scheduled_valid[int'(first % 512)] = pattern;
+    for (int i = 0; i < 8; i++) scheduled_data[int'(first % 512)][6*i +: 6] = 6'(random_range(1, 31));
+    wait_cycles(8);
+
+    start = edge_count + 10;
+    if (start % 2 == 0) start = start + 1;
+    a1 = start + 4;
+    core_reset_length = 4;
+    core_reset_at = a1 - 2 - offset;
+    post_access(1'b0, ADDR_STATUS, 32'h0, start);
+    while (!request_done) @(posedge clk);
+    if (offset < 0)
+      expected = {16'h0, data[15:8] ^ pattern, 8'h02};
+    else if (offset < 4)
+      expected = 32'h1;
+    else
+      expected = 32'h0;
+    if (request_lost || request_resp !== OKAY)
+      fail($sformatf("STATUS read %0d edges from the first edge in reset answered %b", offset, request_resp));
+    else if (request_a1 != a1)
+      fail($sformatf("STATUS read answered at edge %0d, expected %0d", request_a1, a1));
+    else if (request_rdata !== expected)
+      fail($sformatf("STATUS reads %h at edge %0d, %0d edges from the first edge in reset, expected %h",
+                     request_rdata, a1, offset, expected));
+    while (core_reset_at >= 0 || core_reset_left > 0) @(posedge clk);
+    wait_cycles(30);
+  endtask
+
+  // at full load every lane has the grants of the two edges up to the reset
+  // edge in flight, and the later of them takes the reset's steps
+  task automatic axi_reset_in_flight(input logic [31:0] control);
+    longint reset_edge;
+    longint updates_before;
+    logic [31:0] value;
+    set_delay(5);
+    write_register(ADDR_STEP_ACQUIRE, 32'(12 | (11 << 5) | (9 << 10) | (10 << 15) | (8 << 20) | (7 << 25)));
+    write_register(ADDR_STEP_TRACK, 32'(6 | (5 << 5) | (4 << 10) | (7 << 15) | (3 << 20) | (2 << 25)));
+    write_register(ADDR_CONTROL, control);
+    value_mode = VALUE_NONZERO;
+    error_mode = ERROR_MATCHED;
+    wait_cycles(random_range(60, 90));
+
+    axi_reset_length = 1;
+    axi_reset_at = edge_count + 2;
+    reset_edge = (axi_reset_at % 2 == 1) ? axi_reset_at : axi_reset_at + 1;
+    while (edge_count < reset_edge) @(negedge clk);
+    updates_before = model_updates();
+    wait_cycles(8);
+    bench_delay = 0;
+    if (model_updates() - updates_before != 2 * lanes)
+      fail($sformatf("CONTROL %h: %0d updates after the AXI reset edge, expected %0d",
+                     control, model_updates() - updates_before, 2 * lanes));
+
+    expect_register(ADDR_CONTROL, 32'h0, "AXI reset with updates in flight");
+    for (int i = 0; i < 8; i++)
+      for (int j = 0; j < 6; j++) begin
+        read_register(acc_addr(i, j), value);
+        if (value !== model.acc[i][j])
+          fail($sformatf("CONTROL %h, AXI reset with updates in flight: accumulator %0d of sub-ADC %0d reads %h, model %h",
+                         control, j, i, value, model.acc[i][j]));
+      end
+  endtask
+
   task automatic run_resets();
     logic [31:0] data;
     logic [31:0] saved [8];
@@ -1299,12 +1394,12 @@ module tiznit_nlc_tb;
     error_mode = ERROR_MATCHED;
 
     // core reset alone in mid-traffic keeps the AXI registers
-    write_register(ADDR_CONTROL, 32'h21);
+    write_register(ADDR_CONTROL, 32'h121);
     write_register(ADDR_WINDOW, 32'h4);
     write_register(ADDR_STEP_TRACK, 32'h0A52_94A5);
     wait_cycles(200);
     core_reset(6);
-    expect_register(ADDR_CONTROL, 32'h21, "core reset alone");
+    expect_register(ADDR_CONTROL, 32'h121, "core reset alone");
     expect_register(ADDR_DELAY, 32'h3, "core reset alone");
     expect_register(ADDR_WINDOW, 32'h4, "core reset alone");
     expect_register(ADDR_STEP_TRACK, 32'h0A52_94A5, "core reset alone");
@@ -1312,7 +1407,7 @@ module tiznit_nlc_tb;
     wait_cycles(200);
 
     // AXI reset alone in mid-traffic keeps the accumulators
-    write_register(ADDR_CONTROL, 32'h0);
+    write_register(ADDR_CONTROL, 32'h100);
     wait_cycles(bench_delay + 12);
     for (int i = 0; i < 8; i++) read_register(acc_addr(i, 1), saved[i]);
     axi_reset(1);
@@ -1324,6 +1419,10 @@ module tiznit_nlc_tb;
     expect_register(ADDR_STEP_TRACK, STEP_TRACK_RESET, "AXI reset alone");
     for (int i = 0; i < 8; i++) expect_register(acc_addr(i, 1), saved[i], "AXI reset alone");
 
+    // AXI reset while inverted updates are in flight, acquire then track
+    axi_reset_in_flight(32'h101);
+    axi_reset_in_flight(32'h102);
+
     // an access in the first cycles after a core reset ends
     write_register(ADDR_CONTROL, 32'h1);
     for (int offset = -3; offset < 6; offset++) begin
@@ -1358,7 +1457,7 @@ module tiznit_nlc_tb;
 
     // minimum lengths, alone and together
     for (int kind = 0; kind < 4; kind++) begin
-      write_register(ADDR_CONTROL, 32'h10);
+      write_register(ADDR_CONTROL, 32'h110);
       write_register(ADDR_DELAY, 32'h2);
       bench_delay = 2;
       write_register(acc_addr(5, 3), 32'hCAFE_0000);
@@ -1376,7 +1475,7 @@ module tiznit_nlc_tb;
       end
       wait_cycles(12);
       if (kind == 0) begin
-        expect_register(ADDR_CONTROL, 32'h10, "minimum core reset");
+        expect_register(ADDR_CONTROL, 32'h110, "minimum core reset");
         expect_register(ADDR_DELAY, 32'h2, "minimum core reset");
         expect_register(acc_addr(5, 3), 32'h0, "minimum core reset");
         expect_register(acc_addr(5, 1), NOMINAL, "minimum core reset");
@@ -1392,6 +1491,13 @@ module tiznit_nlc_tb;
       bench_delay = 0;
     end
 
+    // STATUS read with a1 before, in and after a core reset, toggles set
+    error_mode = ERROR_NONE;
+    write_register(ADDR_WINDOW, 32'h0);
+    wait_cycles(12);
+    for (int offset = -2; offset <= 5; offset++)
+      status_around_reset(offset);
+
     // a reset in each cycle of a transfer, in freeze so that only the bus moves the accumulators
     write_register(ADDR_CONTROL, 32'h0);
     for (int kind = 0; kind < 2; kind++)
@@ -1508,6 +1614,147 @@ module tiznit_nlc_tb;
     end
   endtask
 
+  // the last of lane_depth errors of one sub-ADC is decided offset edges after a0
+  task automatic polarity_edge(input logic [31:0] old_control, input logic [31:0] new_control, input int offset);
+    int position;
+    longint start;
+    longint a0;
+    longint error_cycle;
+    logic [31:0] control;
+    logic [31:0] value;
+    logic [31:0] steps;
+    logic [1:0] resp;
+    logic lost;
+    longint expected;
+    position = 6;
+
+    error_mode = ERROR_NONE;
+    wait_cycles(bench_delay + 12);
+    core_reset(4);
+    write_register(ADDR_CONTROL, old_control);
+    wait_cycles(bench_delay + 12);
+
+    start = edge_count + 20;
+    if (start % 2 == 0) start = start + 1;
+    a0 = start + 2;
+    error_cycle = a0 - 1 + offset;
+    for (int q = 0; q < lane_depth; q++) begin
+      scheduled_valid[int'((error_cycle - q) % 512)][position] = 1'b1;
+      scheduled_data[int'((error_cycle - q) % 512)][6*position +: 6] = 6'd9;
+    end
+    axi_access(1'b1, ADDR_CONTROL, new_control, 4'hF, start, resp, value, lost);
+    if (request_a0 != a0)
+      fail($sformatf("handshake at edge %0d, expected %0d", request_a0, a0));
+    wait_cycles(8);
+
+    // regressors 1 and 20 of terms 0 and 2
+    control = (offset > 0) ? new_control : old_control;
+    steps = (control[1:0] == 2'd2) ? STEP_TRACK_RESET : STEP_ACQUIRE_RESET;
+    for (int j = 0; j < 3; j += 2) begin
+      expected = longint'(j == 0 ? 1 : 20) << steps[5*j +: 5];
+      if (control[8]) expected = -expected;
+      expected = expected + ((j == 2) ? longint'(NOMINAL) : 0);
+      read_register(acc_addr(position, j), value);
+      if (value !== 32'(expected))
+        fail($sformatf("CONTROL %h to %h with the decision %0d edges after a0: term %0d reads %h, expected %h",
+                       old_control, new_control, offset, j, value, 32'(expected)));
+    end
+  endtask
+
+  // kind 0 drops awvalid, 1 wvalid, 2 both and 3 arvalid, and the next access follows at once
+  task automatic abandoned_access(input int kind, input logic [11:0] addr, input logic [31:0] data,
+                                  input logic [31:0] held);
+    longint ready_edge;
+    longint a0;
+    logic write;
+    write = kind < 3;
+
+    @(negedge clk);
+    if (axi_clk != 1'b0) @(negedge clk);
+    ready_edge = edge_count + 1;
+    if (write) begin
+      s_axi_awaddr = addr;
+      s_axi_wdata = data;
+      s_axi_wstrb = 4'hF;
+      s_axi_awvalid = 1'b1;
+      s_axi_wvalid = 1'b1;
+    end else begin
+      s_axi_araddr = addr;
+      s_axi_arvalid = 1'b1;
+    end
+    @(negedge clk);
+    if (write ? (dut_awready !== 1'b1 || dut_wready !== 1'b1) : dut_arready !== 1'b1)
+      fail($sformatf("no readies for the access to %h at edge %0d", addr, ready_edge));
+    if (kind % 2 == 0) @(negedge clk);
+    case (kind)
+      0: s_axi_awvalid = 1'b0;
+      1: s_axi_wvalid = 1'b0;
+      2: begin
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+      end
+      default: s_axi_arvalid = 1'b0;
+    endcase
+
+    a0 = ready_edge + 2;
+    while (edge_count < a0) @(negedge clk);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_arvalid = 1'b0;
+    if (dut_awready !== 1'b0 || dut_wready !== 1'b0 || dut_arready !== 1'b0)
+      fail($sformatf("readies high after edge %0d with a valid dropped", a0));
+    post_access(1'b0, addr, 32'h0, a0 + 2);
+    while (!request_done) begin
+      @(negedge clk);
+      if (edge_count <= a0 + 3 && (dut_bvalid !== 1'b0 || dut_rvalid !== 1'b0))
+        fail($sformatf("response in cycle %0d to an access with a valid dropped", edge_count));
+    end
+    if (request_lost || request_resp !== OKAY)
+      fail($sformatf("access after dropped valids answered %b", request_resp));
+    else if (request_a0 != a0 + 4)
+      fail($sformatf("handshake at edge %0d after valids dropped for edge %0d", request_a0, a0));
+    else if (request_rdata !== held)
+      fail($sformatf("%h reads %h after a dropped write of %h, expected %h", addr, request_rdata, data, held));
+  endtask
+
+  // one update of one sub-ADC whose granted error is the given one, earlier errors of random sign
+  task automatic single_error(input int error, input logic invert, input int position);
+    longint error_cycle;
+    int regressor [6];
+    logic [31:0] control;
+    logic [31:0] value;
+    longint expected;
+    regressor = '{1, 3, 20, 3, 12, 3};
+    control = invert ? 32'h101 : 32'h001;
+
+    error_mode = ERROR_NONE;
+    wait_cycles(bench_delay + 12);
+    core_reset(4);
+    write_register(ADDR_CONTROL, control);
+    wait_cycles(bench_delay + 12);
+
+    error_cycle = edge_count + 4;
+    for (int q = 0; q < lane_depth; q++) begin
+      scheduled_valid[int'((error_cycle + q) % 512)][position] = 1'b1;
+      scheduled_data[int'((error_cycle + q) % 512)][6*position +: 6] =
+        6'((q < lane_depth - 1) ? random_range(1, 31) * (random_number() % 2 == 0 ? 1 : -1) : error);
+    end
+    wait_cycles(lane_depth + 12);
+    if (model_grants(position) != 1)
+      fail($sformatf("error %0d with CONTROL %h: sub-ADC %0d granted %0d times, expected once",
+                     error, control, position, model_grants(position)));
+
+    for (int j = 0; j < 6; j++) begin
+      expected = longint'(regressor[j]) << STEP_ACQUIRE_RESET[5*j +: 5];
+      if ((error < 0) != invert) expected = -expected;
+      expected = expected + ((j == 1 || j == 2) ? longint'(NOMINAL) : 0);
+      read_register(acc_addr(position, j), value);
+      if (value !== 32'(expected) || value !== model.acc[position][j])
+        fail($sformatf("error %0d with CONTROL %h: term %0d of sub-ADC %0d reads %h, expected %h, model %h",
+                       error, control, j, position, value, 32'(expected), model.acc[position][j]));
+    end
+  endtask
+
   task automatic run_registers();
     logic [31:0] data;
     logic [31:0] value;
@@ -1528,11 +1775,19 @@ module tiznit_nlc_tb;
 
     // fields, clamps and strobes
     write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
-    expect_register(ADDR_CONTROL, 32'h73, "CONTROL fields");
+    expect_register(ADDR_CONTROL, 32'h173, "CONTROL fields");
     write_register(ADDR_CONTROL, 32'hFFFF_FF00, 4'h1);
-    expect_register(ADDR_CONTROL, 32'h00, "CONTROL strobe");
+    expect_register(ADDR_CONTROL, 32'h100, "CONTROL strobe");
     write_register(ADDR_CONTROL, 32'h0000_0012, 4'hE);
     expect_register(ADDR_CONTROL, 32'h00, "CONTROL strobe");
+    write_register(ADDR_CONTROL, 32'hFFFF_FEFF);
+    expect_register(ADDR_CONTROL, 32'h73, "CONTROL fields");
+    write_register(ADDR_CONTROL, 32'h0000_0100, 4'h2);
+    expect_register(ADDR_CONTROL, 32'h173, "CONTROL strobe");
+    write_register(ADDR_CONTROL, 32'h0000_0000, 4'hD);
+    expect_register(ADDR_CONTROL, 32'h100, "CONTROL strobe");
+    write_register(ADDR_CONTROL, 32'h0000_0122, 4'h3);
+    expect_register(ADDR_CONTROL, 32'h122, "CONTROL fields");
     write_register(ADDR_CONTROL + 12'h3, 32'h0000_0021);
     expect_register(ADDR_CONTROL + 12'h2, 32'h21, "address bits 1:0");
     write_register(ADDR_DELAY, 32'hFF);
@@ -1584,6 +1839,15 @@ module tiznit_nlc_tb;
       write_register(acc_addr(i, j) + 12'(random_range(0, 3)), data, strb);
       shadow[i][j] = merge_bytes(data, shadow[i][j], strb);
     end
+    for (int q = 0; q < 2; q++)
+      for (int i = 0; i < 8; i++)
+        for (int j = 0; j < 6; j++) begin
+          data = random_number();
+          strb = ((i + j + q) % 2 == 0) ? 4'h5 : 4'hA;
+          write_register(acc_addr(i, j), data, strb);
+          shadow[i][j] = merge_bytes(data, shadow[i][j], strb);
+          expect_register(acc_addr(i, j), shadow[i][j], "ACC strobe");
+        end
     for (int i = 0; i < 8; i++)
       for (int j = 0; j < 6; j++) expect_register(acc_addr(i, j), shadow[i][j], "ACC");
 
@@ -1611,7 +1875,15 @@ module tiznit_nlc_tb;
     if (lost || dual_write_resp !== OKAY || resp !== OKAY || data !== 32'h9)
       fail($sformatf("write and read together: %b %b %h", dual_write_resp, resp, data));
 
-    // core resources during a core reset
+    // valids dropped between the readies and a0
+    for (int kind = 0; kind < 4; kind++) begin
+      abandoned_access(kind, ADDR_CONTROL, 32'h172, 32'h0);
+      abandoned_access(kind, acc_addr(kind + 2, kind), ~shadow[kind + 2][kind], shadow[kind + 2][kind]);
+    end
+    expect_register(ADDR_WINDOW, 32'h9, "after dropped valids");
+
+    // core resources during a core reset, with invert_error kept
+    write_register(ADDR_CONTROL, 32'h100);
     core_reset_length = 120;
     core_reset_at = edge_count + 2;
     wait_cycles(8);
@@ -1628,6 +1900,8 @@ module tiznit_nlc_tb;
     wait_cycles(6);
     expect_register(acc_addr(1, 1), NOMINAL, "write in core reset");
     expect_register(acc_addr(0, 0), 32'h0, "core reset");
+    expect_register(ADDR_CONTROL, 32'h100, "CONTROL across a core reset");
+    write_register(ADDR_CONTROL, 32'h0);
 
     // status bit 1 after a write to DELAY
     valid_mode = VALID_FULL;
@@ -1652,12 +1926,23 @@ module tiznit_nlc_tb;
       collision(1'b0, offset, 4'h0);
     end
 
+    // CONTROL writes around the decision edge of one update
+    for (int offset = -2; offset <= 2; offset++) begin
+      polarity_edge(32'h001, 32'h101, offset);
+      polarity_edge(32'h101, 32'h002, offset);
+      polarity_edge(32'h102, 32'h001, offset);
+    end
+
+    // errors at both ends of the range and next to zero, each polarity on every lane
+    for (int q = 0; q < 8; q++)
+      single_error(q % 4 == 0 ? -32 : q % 4 == 1 ? -1 : q % 4 == 2 ? 1 : 31, q >= 4, q);
+
     // control and steps while samples flow
     code_mode = CODE_RANDOM;
     value_mode = VALUE_RANDOM;
     error_mode = ERROR_MATCHED;
     for (int q = 0; q < 6; q++) begin
-      write_register(ADDR_CONTROL, random_number() & 32'h73);
+      write_register(ADDR_CONTROL, random_number() & 32'h173);
       write_register(ADDR_STEP_ACQUIRE, random_number());
       write_register(ADDR_STEP_TRACK, random_number());
       wait_cycles(random_range(1, 40));
@@ -1711,6 +1996,12 @@ module tiznit_nlc_tb;
       wait_cycles(100);
     end
 
+    // past half the delay line, so that words of both SRAM pairs are in use
+    set_delay(200);
+    a0 = request_a0;
+    check_status_fill(200, a0, 6);
+    wait_cycles(400);
+
     // words written before a core reset are never used
     write_register(ADDR_DELAY, 32'd20);
     bench_delay = 20;
@@ -1745,36 +2036,59 @@ module tiznit_nlc_tb;
     print_sample_latency();
   endtask
 
-  task automatic run_closed_loop();
+  // the loop from nominal coefficients must find each sub-ADC's stage-1 gain
+  task automatic converge(input string phase, input int cycles);
     logic [31:0] early [8];
     logic [31:0] late [8];
     logic [31:0] term1;
     int target;
     int coefficient;
-    stage1_gain = '{0.10, -0.08, 0.06, -0.12, 0.07, -0.06, 0.09, -0.10};
-    valid_mode = VALID_FULL;
-    code_mode = CODE_ADC;
-    set_delay(2);
-    wait_for_latency();
-    write_register(ADDR_WINDOW, 32'd6);
-    write_register(ADDR_STEP_ACQUIRE, 32'(14 | (15 << 5) | (12 << 10) | (14 << 15) | (12 << 20) | (12 << 25)));
-    write_register(ADDR_CONTROL, 32'h1);
     value_mode = VALUE_CLOSED_LOOP;
     error_mode = ERROR_MATCHED;
     wait_cycles(150);
     for (int i = 0; i < 8; i++) read_register(monitor_addr(i), early[i]);
-    wait_cycles(4000);
+    wait_cycles(cycles);
     for (int i = 0; i < 8; i++) read_register(monitor_addr(i), late[i]);
     for (int i = 0; i < 8; i++) begin
       read_register(acc_addr(i, 1), term1);
       coefficient = int'($signed(term1[31:20]));
       target = $rtoi($floor(1024.0 * (1.0 + stage1_gain[i]) + 0.5));
       if ((coefficient > target ? coefficient - target : target - coefficient) > 6)
-        fail($sformatf("sub-ADC %0d: c1 is %0d, the gain error needs %0d", i, coefficient, target));
+        fail($sformatf("%s, sub-ADC %0d: c1 is %0d, the gain error needs %0d", phase, i, coefficient, target));
       if (late[i] * 4 > early[i])
-        fail($sformatf("sub-ADC %0d: error power went from %0d to %0d", i, early[i], late[i]));
-      $display("sub-ADC %0d: c1 %0d for %0d, error power %0d then %0d", i, coefficient, target, early[i], late[i]);
+        fail($sformatf("%s, sub-ADC %0d: error power went from %0d to %0d", phase, i, early[i], late[i]));
+      $display("%s, sub-ADC %0d: c1 %0d for %0d, error power %0d then %0d", phase, i, coefficient, target, early[i], late[i]);
     end
+  endtask
+
+  task automatic restart_loop(input logic [31:0] control, input logic inverted);
+    error_mode = ERROR_NONE;
+    wait_cycles(bench_delay + 12);
+    core_reset(4);
+    write_register(ADDR_CONTROL, control);
+    equalizer_inverted = inverted;
+  endtask
+
+  task automatic run_closed_loop();
+    logic [31:0] steps;
+    stage1_gain = '{0.10, -0.08, 0.06, -0.12, 0.07, -0.06, 0.09, -0.10};
+    steps = 32'(14 | (15 << 5) | (12 << 10) | (14 << 15) | (12 << 20) | (12 << 25));
+    valid_mode = VALID_FULL;
+    code_mode = CODE_ADC;
+    set_delay(2);
+    wait_for_latency();
+    write_register(ADDR_WINDOW, 32'd6);
+    write_register(ADDR_STEP_ACQUIRE, steps);
+    write_register(ADDR_CONTROL, 32'h1);
+    converge("acquire", 4000);
+
+    // an equalizer that returns y - d, served by invert_error
+    write_register(ADDR_STEP_TRACK, steps);
+    restart_loop(32'h101, 1'b1);
+    converge("acquire, inverted", 4000);
+    restart_loop(32'h112, 1'b1);
+    converge("track, inverted", 8000);
+    equalizer_inverted = 1'b0;
     stop_traffic();
     print_sample_latency();
   endtask
@@ -1898,6 +2212,15 @@ module tiznit_nlc_tb;
     read_register(ADDR_STATUS, data);
     if (data[15:8] !== 8'h00)
       fail($sformatf("STATUS %h after a core reset", data));
+
+    // no post before 2^14 errors
+    write_register(ADDR_WINDOW, 32'd14);
+    value_mode = VALUE_RANDOM;
+    error_mode = ERROR_EVERY_CYCLE;
+    wait_cycles(9000);
+    read_register(ADDR_STATUS, data);
+    if (data[15:8] !== 8'h00)
+      fail($sformatf("STATUS %h after 9000 errors in windows of 2^14", data));
     stop_traffic();
     print_sample_latency();
   endtask
