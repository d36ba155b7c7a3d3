--- a/tb/estimator_tb.sv
+++ b/tb/estimator_tb.sv
@@ -610,12 +610,24 @@
   endtask
 
   // accesses end in ERROR until the core's ready flag has crossed, then in OKAY
-  task automatic wait_core_ready(input int released_at);
+  task automatic wait_core_ready(input int released_at, input int status_lane = -1);
     logic [31:0] data;
+    logic [31:0] status;
     bit error;
+    bit status_error;
     int tries;
     tries = 0;
+    status_error = 1;
     do begin
+      // the lane's STATUS goes first, so that it may be the first access served
+      if (status_lane >= 0) begin
+        read_reg(lane_address(status_lane, STATUS), status, status_error);
+        if (!status_error && status !== '0)
+          fail($sformatf("lane %0d STATUS %h in the first accesses after the core reset", status_lane, status));
+        if (!status_error && core_cycle - released_at < BINS + 8)
+          fail($sformatf("first OKAY %0d core cycles after the core reset, before the table clear ends",
+                         core_cycle - released_at));
+      end
       read_reg(16'h0000, data, error);
       tries++;
       if (tries > 400) begin
@@ -630,6 +642,8 @@
       fail($sformatf("LANES reads %h after reset", data));
     for (int i = 0; i < 4; i++)
       check_reg(16'h0000, 32'h0);
+    if (status_lane >= 0 && status_error)
+      check_reg(lane_address(status_lane, STATUS), 32'h0);
   endtask
 
   // lane setup, commands and checks from a record
@@ -672,6 +686,7 @@
       write_reg(lane_address(lane, COMMAND), 32'h2);
     else
       arm_lane(run, lane);
+    check_cleared(lane);
   endtask
 
   task automatic check_lane(input int run, input int lane);
@@ -692,6 +707,39 @@
     drain_queue();
   endtask
 
+  // flagged: results valid and FLAGS not 0
+  task automatic check_flagged(input int lane, input logic [31:0] status);
+    logic [31:0] flags;
+    bit error;
+    if (status[31:26] != '0)
+      fail($sformatf("lane %0d STATUS %h sets bits 31:26", lane, status));
+    if (!status[24]) begin
+      if (status[25])
+        fail($sformatf("lane %0d STATUS %h shows flagged without results valid", lane, status));
+      return;
+    end
+    read_reg(lane_address(lane, FLAGS), flags, error);
+    if (error)
+      fail($sformatf("FLAGS of lane %0d ends in ERROR after STATUS %h", lane, status));
+    else if (status[25] !== (flags != '0))
+      fail($sformatf("lane %0d STATUS %h with FLAGS %h", lane, status, flags));
+  endtask
+
+  task automatic read_status(input int lane, output logic [31:0] status, output bit error);
+    read_reg(lane_address(lane, STATUS), status, error);
+    if (!error)
+      check_flagged(lane, status);
+  endtask
+
+  // results valid and flagged fall at the arm and analyse commands
+  task automatic check_cleared(input int lane);
+    logic [31:0] status;
+    bit error;
+    read_status(lane, status, error);
+    if (error || status[2:0] == 3'(STATE_IDLE) || status[25:24] != '0)
+      fail($sformatf("lane %0d STATUS %h after the command", lane, status));
+  endtask
+
   // status polls until the lanes are idle, with the order of states checked
   int first_poll_cycle [LANES];
   int first_poll_word [LANES];
@@ -720,7 +768,7 @@
         int last_pass;
         if (!busy[lane])
           continue;
-        read_reg(lane_address(lane, STATUS), status, error);
+        read_status(lane, status, error);
         if (error) begin
           fail($sformatf("STATUS of lane %0d ends in ERROR", lane));
           return;
@@ -728,7 +776,7 @@
         state = int'(status[2:0]);
         words = int'(status[15:8]) * BURST_WORDS + int'(status[23:16]);
         last_pass = int'(vec(run, lane, R_CONFIG)[23:16]);
-        if (status[31:25] != '0 || status[7:3] != '0 || state > STATE_ANALYSIS)
+        if (status[31:26] != '0 || status[7:3] != '0 || state > STATE_ANALYSIS)
           fail($sformatf("lane %0d STATUS %h", lane, status));
         if (state == STATE_IDLE) begin
           busy[lane] = 1'b0;
@@ -808,7 +856,7 @@
         void'(post(make_request(lane_address(lane, VARIANCE0 + 12'(4 * v)), 0, '0, EXPECT_DATA, 32'h0)));
       void'(post(make_request(lane_address(lane, MARGIN), 0, '0, EXPECT_DATA, 32'hFFFF_8000)));
       void'(post(make_request(lane_address(lane, FLAGS), 0, '0, EXPECT_DATA, 32'h0000_003F)));
-      void'(post(make_request(lane_address(lane, STATUS), 0, '0, EXPECT_DATA, 32'h0100_0000)));
+      void'(post(make_request(lane_address(lane, STATUS), 0, '0, EXPECT_DATA, 32'h0300_0000)));
     end
     drain_queue();
   endtask
@@ -821,13 +869,13 @@
       port_phase[lane] = PORT_IDLE;
   endtask
 
-  task automatic release_core_reset_and_access();
+  task automatic release_core_reset_and_access(input int status_lane = -1);
     int released;
     @(posedge clk_fabric);
     #0.3;
     rst_core_n = 1'b1;
     released = core_cycle;
-    wait_core_ready(released);
+    wait_core_ready(released, status_lane);
   endtask
 
   // wait until the engine is in a given cycle of the data phase of a transfer
@@ -842,8 +890,8 @@
     logic [31:0] status;
     bit error;
     do begin
-      read_reg(lane_address(lane, STATUS), status, error);
-      if (error || status[2:0] == 3'd0 || status[2:0] > 3'd3) begin
+      read_status(lane, status, error);
+      if (error || status[2:0] == 3'd0 || status[2:0] > 3'd3 || status[25:24] != '0) begin
         fail($sformatf("lane %0d STATUS %h while waiting for pass %0d", lane, status, pass_number));
         return;
       end
@@ -958,11 +1006,11 @@
     assert_core_reset();
     wait_for(id);
     core_cycles(4);
-    read_reg(lane_address(7, STATUS), data, error);
+    read_status(7, data, error);
     if (!error)
       fail("access in core reset ends in OKAY");
     core_cycles(2);
-    release_core_reset_and_access();
+    release_core_reset_and_access(7);
     for (int lane = 0; lane < LANES; lane++)
       check_reset_values(lane);
     drain_queue();
@@ -980,7 +1028,7 @@
     assert_core_reset();
     wait_for(id);
     core_cycles(3);
-    release_core_reset_and_access();
+    release_core_reset_and_access(0);
     for (int lane = 0; lane < LANES; lane++)
       check_reset_values(lane);
     drain_queue();
@@ -994,6 +1042,12 @@
 
     // later in an access the core may already have answered: OKAY with its data, or ERROR
     for (int step = 0; step < 5; step++) begin
+      // lane 0 flagged before each reset
+      write_reg(lane_address(0, COMMAND), 32'h2);
+      check_cleared(0);
+      wait_idle(0, 8'h01, 1);
+      check_reg(lane_address(0, STATUS), 32'h0300_0000);
+
       if (step >= 3) begin
         // the second of two back-to-back reads, while the first one's handshake returns to idle
         void'(post(make_request(lane_address(0, CONFIG), 0, '0, EXPECT_DATA, CONFIG_RESET)));
@@ -1008,7 +1062,7 @@
       if (!result_error[id % RESULTS] && result_data[id % RESULTS] !== CONFIG_RESET)
         fail($sformatf("CONFIG reads %h across a core reset", result_data[id % RESULTS]));
       core_cycles(2);
-      release_core_reset_and_access();
+      release_core_reset_and_access(0);
     end
   endtask
 
@@ -1210,7 +1264,8 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("access_bound=%d", access_bound));
     trace_bus = $test$plusargs("trace_bus");
-    $readmemh($sformatf("tests/cases/estimator_%s.hex", test_name), vectors);
+    // vectors of the patched model, written into the copy by make eco-source
+    $readmemh($sformatf("build/eco/source/tests/cases/estimator_%s.hex", test_name), vectors);
 
     // both resets from the start, with the checks held off until they have acted
     rst_core_n = 1'b0;
