diff --git a/design.json b/design.json
index 1c9c6ce..6a1e055 100644
--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=malformed",
       "+test=overrun",
       "+test=solver",
-      "+test=registers",
+      "+test=registers,saturated,saturated_bound",
       "+test=backpressure",
       "+test=short",
       "+test=resets,backpressure +seed=2"
diff --git a/tb/palermo_peq_tb.sv b/tb/palermo_peq_tb.sv
index fd1e260..cda5ba6 100644
--- a/tb/palermo_peq_tb.sv
+++ b/tb/palermo_peq_tb.sv
@@ -165,12 +165,14 @@ module palermo_peq_tb;
 
   // ERRORS AND END OF RUN
   int errors = 0;
+  int saturated_checks = 0;
   bit finished = 1'b0;
 
   // $finish lets the time step complete, so the caller is parked to keep it from going on.
   task automatic finish_run();
     if (!finished) begin
       finished = 1'b1;
+      $display("%0d SATURATED replies checked against the gates seen at the port", saturated_checks);
       if (errors == 0)
         $display("BENCH PASS");
       else
@@ -211,6 +213,9 @@ module palermo_peq_tb;
   logic [31:0] line_mask [0:GATE_DEPTH-1];
   logic [35:0] status_word [0:255];
   logic [31:0] status_mask [0:255];
+  bit status_bounded [0:255];           // data may be anything from status_low to status_high
+  logic [15:0] status_low [0:255];
+  logic [15:0] status_high [0:255];
   int line_count;
   int status_count;
   int line_optional_from;
@@ -219,6 +224,34 @@ module palermo_peq_tb;
   bit pulse_has_line [0:255];
   string case_name = "";
 
+  // Cases are read from the tree that holds this file, so that a patched copy of the tree reads
+  // its own. A copy of the file elsewhere reads them from the working folder.
+  function automatic string case_folder(input string name);
+    string path;
+    string folder;
+    int index;
+    int slashes;
+    int descriptor;
+    path = `__FILE__;
+    folder = "";
+    slashes = 0;
+    for (index = path.len() - 1; index >= 0 && slashes < 2; index--) begin
+      if (path[index] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          folder = {path.substr(0, index), "tests/cases/"};
+      end
+    end
+    if (folder != "") begin
+      descriptor = $fopen({folder, name, ".stim.hex"}, "r");
+      if (descriptor != 0) begin
+        $fclose(descriptor);
+        return folder;
+      end
+    end
+    return "tests/cases/";
+  endfunction
+
   function automatic int packet_words(input int index);
     return 2 + int'(line_word[index][11:0]);
   endfunction
@@ -231,10 +264,13 @@ module palermo_peq_tb;
     logic [31:0] next_mask;
     logic [35:0] word;
     bit ended;
+    bit next_bounded;
+    logic [15:0] next_low;
+    logic [15:0] next_high;
 
     case_name = name;
-    stim_path = {"tests/cases/", name, ".stim.hex"};
-    gate_path = {"tests/cases/", name, ".gate.hex"};
+    stim_path = {case_folder(name), name, ".stim.hex"};
+    gate_path = {case_folder(name), name, ".gate.hex"};
 
     descriptor = $fopen(stim_path, "r");
     if (descriptor == 0) begin
@@ -263,6 +299,9 @@ module palermo_peq_tb;
     status_optional_from = -1;
     expected_lines = 0;
     next_mask = '1;
+    next_bounded = 1'b0;
+    next_low = '0;
+    next_high = '0;
     ended = 1'b0;
     for (index = 0; index < 256; index++)
       pulse_has_line[index] = 1'b0;
@@ -274,6 +313,10 @@ module palermo_peq_tb;
             expected_lines++;
             pulse_has_line[word[31:24]] = 1'b1;
           end
+          if (next_bounded) begin
+            fail($sformatf("%s line %0d: bounds word before a line word", gate_path, index));
+            finish_run();
+          end
           line_word[line_count] = word;
           line_mask[line_count] = next_mask;
           line_count++;
@@ -282,8 +325,17 @@ module palermo_peq_tb;
         4'h4: begin
           status_word[status_count] = word;
           status_mask[status_count] = next_mask;
+          status_bounded[status_count] = next_bounded;
+          status_low[status_count] = next_low;
+          status_high[status_count] = next_high;
           status_count++;
           next_mask = '1;
+          next_bounded = 1'b0;
+        end
+        4'hE: begin
+          next_bounded = 1'b1;
+          next_low = word[31:16];
+          next_high = word[15:0];
         end
         4'hC: begin
           line_optional_from = line_count;
@@ -296,7 +348,7 @@ module palermo_peq_tb;
         default: ;
       endcase
       if (!ended && (word[35:32] == 4'h0 || (word[35:32] >= 4'h5 && word[35:32] <= 4'hB) ||
-                     word[35:32] == 4'hE || word[35:32] == 4'hF)) begin
+                     word[35:32] == 4'hF)) begin
         fail($sformatf("%s line %0d: bad expected word %09h", gate_path, index, word));
         finish_run();
       end
@@ -554,6 +606,20 @@ module palermo_peq_tb;
   endtask
 
   // STATUS REPLIES
+  function automatic bit reply_matches(input int index, input logic [31:0] payload);
+    if (status_bounded[index])
+      return payload[31:24] == status_word[index][31:24] && payload[23:16] == 8'h00 &&
+             payload[15:0] >= status_low[index] && payload[15:0] <= status_high[index];
+    return ((payload ^ status_word[index][31:0]) & status_mask[index]) == 0;
+  endfunction
+
+  function automatic string expected_reply(input int index);
+    if (status_bounded[index])
+      return $sformatf("%02h00xxxx with data %04h to %04h", status_word[index][31:24], status_low[index],
+                       status_high[index]);
+    return $sformatf("%08h", status_word[index][31:0]);
+  endfunction
+
   task automatic status_reply(input logic [31:0] payload, input realtime now);
     logic [35:0] expect_word;
     bit match;
@@ -582,28 +648,60 @@ module palermo_peq_tb;
     if (payload[31:24] == 8'h0E)
       match = (expect_word[31:24] == 8'h0E) && (payload[15:0] == lanes_value);
     else
-      match = ((payload ^ expect_word[31:0]) & status_mask[status_index]) == 0;
+      match = reply_matches(status_index, payload);
     if (!match && status_skip) begin
       // replies that a clk_mom reset discarded are passed over
       for (index = status_index + 1; index < status_count && index <= status_index + 4 && !match; index++) begin
-        if (((payload ^ status_word[index][31:0]) & status_mask[index]) == 0) begin
+        if (reply_matches(index, payload)) begin
           match = 1'b1;
           status_index = index;
         end
       end
     end
     if (!match)
-      fail($sformatf("case %s: status reply %0d is %08h, expected %08h", case_name, status_index, payload,
-                     status_word[status_index][31:0]));
+      fail($sformatf("case %s: status reply %0d is %08h, expected %s", case_name, status_index, payload,
+                     expected_reply(status_index)));
     status_index++;
     status_skip = 1'b0;
   endtask
 
+  // SATURATED AT THE PORT
+  // A reply leaves after the line that was being handed over when its read was decoded, or ahead
+  // of the next line when none was. It holds at least the full-scale gates seen before the last
+  // line header and at most all seen so far. Gates that a clk_mom reset discards count but are
+  // never seen, so until the next rst_core_n only the lower bound holds.
+  localparam int COUNT_LIMIT = 65535;
+  int port_clipped = 0;                 // gates seen with I or Q at full scale since rst_core_n
+  int clipped_before_line = 0;          // the same, at the last line header
+  bit output_discarded = 1'b0;          // a clk_mom reset since rst_core_n
+
+  function automatic bit full_scale(input logic [15:0] value);
+    return value == 16'h7FFF || value == 16'h8000;
+  endfunction
+
+  task automatic check_saturated(input logic [31:0] payload);
+    int low;
+    int high;
+    low = (clipped_before_line > COUNT_LIMIT) ? COUNT_LIMIT : clipped_before_line;
+    high = (port_clipped > COUNT_LIMIT) ? COUNT_LIMIT : port_clipped;
+    saturated_checks++;
+    if (int'(payload[15:0]) < low || (!output_discarded && int'(payload[15:0]) > high))
+      fail($sformatf("SATURATED reads %0d after a line header at %0d full-scale gates and %0d in all%s",
+                     payload[15:0], clipped_before_line, port_clipped,
+                     output_discarded ? ", with gates discarded since" : ""));
+  endtask
+
   task automatic take_word(input logic [35:0] word, input realtime now);
     logic [3:0] tag;
 
     tag = word[35:32];
     case_words++;
+    if (packet_state == 0 && tag == 4'h1)
+      clipped_before_line = port_clipped;
+    if (packet_state == 0 && tag == 4'h4 && word[31:24] == 8'h0F)
+      check_saturated(word[31:0]);
+    if (packet_state == 2 && tag == 4'h3 && (full_scale(word[31:16]) || full_scale(word[15:0])))
+      port_clipped++;
     case (packet_state)
       0: begin
         if (tag == 4'h1)
@@ -659,11 +757,15 @@ module palermo_peq_tb;
     mom_skip = 1'b1;
     status_skip = 1'b1;
     reset_since_edge = 1'b1;
+    output_discarded = 1'b1;
   endtask
 
   task automatic core_reset_hook();
     core_fall_time = $realtime;
     reset_since_edge = 1'b1;
+    port_clipped = 0;
+    clipped_before_line = 0;
+    output_discarded = 1'b0;
   endtask
 
   // PORT CHECKS
@@ -1522,6 +1624,91 @@ module palermo_peq_tb;
     end
   endtask
 
+  // SATURATION BOUND
+  // Every gate of these lines leaves with I or Q at full scale. No target is valid, so the taps
+  // are the unit impulse rotated by the phase of the one-word burst (20000, 0), which rounds
+  // tap 0 to (16384, -1), and a half at 0x7FFF or 0x8000 stays there.
+  task automatic clipped_pulse(input int gates);
+    int index;
+    send_word({2'b01, 16'd20000, 16'd0}, 4);
+    for (index = 0; index < gates; index++) begin
+      if (index % 2 == 0)
+        send_word({2'b10, 16'h7FFF, 16'(index)}, 4);
+      else
+        send_word({2'b10, 16'(index), 16'h8000}, 4);
+    end
+  endtask
+
+  task automatic read_saturated(input string label, input int expected);
+    bit found;
+    logic [15:0] data;
+    clear_replies();
+    send_word(read_word(8'h0F), 4);
+    wait_reply(8'h0F, 800, found, data);
+    if (!found)
+      fail($sformatf("%s: no reply to the SATURATED read", label));
+    else if (int'(data) != expected)
+      fail($sformatf("%s: SATURATED reads %0d, expected %0d", label, data, expected));
+    else
+      $display("%s: SATURATED reads %0d", label, data);
+  endtask
+
+  task automatic wait_port_lines(input int count, input string label);
+    int waited;
+    for (waited = 0; waited < 40000 && lines_received < count; waited++)
+      @(posedge clk_smp);
+    if (lines_received != count) begin
+      fail($sformatf("%s: %0d lines received, expected %0d", label, lines_received, count));
+      finish_run();
+    end
+    settle(100);
+  endtask
+
+  task automatic run_saturated_bound();
+    int slot;
+    int index;
+    realtime first;
+
+    start_test();
+    monitor_mode = MON_STRUCT;
+    ready_mode = 0;
+    lines_received = 0;
+    send_word(write_word(8'h05, 16'd2048), 4);
+    read_saturated("bound, after reset", 0);
+
+    // 31 lines of 2,048 gates and one of 2,046, at a PRT that the array keeps up with. A line
+    // takes 2,048 P clk_core cycles, about 682 P clk_smp cycles.
+    slot = 682 * gate_period_cycles + 400;
+    if (slot < 8300)
+      slot = 8300;
+    first = $realtime;
+    for (index = 0; index < 32; index++) begin
+      if (index == 31)
+        send_word(write_word(8'h05, 16'd2046), 4);
+      clipped_pulse((index == 31) ? 2046 : 2048);
+      send_word(read_word(8'h0F), 4);
+      while ($realtime - first < (index + 1) * slot * SMP_PERIOD)
+        @(posedge clk_smp);
+    end
+    wait_port_lines(32, "bound");
+    $display("bound: %0d full-scale gates in 32 lines", port_clipped);
+    if (port_clipped != 31 * 2048 + 2046)
+      fail($sformatf("bound: %0d gates left with I or Q at full scale, expected every gate", port_clipped));
+    read_saturated("bound, one below", 65534);
+
+    // the gate that reaches the bound, then two more
+    send_word(write_word(8'h05, 16'd1), 4);
+    clipped_pulse(1);
+    wait_port_lines(33, "bound");
+    read_saturated("bound, at the bound", 65535);
+    send_word(write_word(8'h05, 16'd2), 4);
+    clipped_pulse(2);
+    wait_port_lines(34, "bound");
+    read_saturated("bound, past the bound", 65535);
+    if (port_clipped != 65537)
+      fail($sformatf("bound: %0d full-scale gates in all, expected 65537", port_clipped));
+  endtask
+
   // One test, or several in one run when +test lists them with commas.
   bit powered = 1'b0;
 
@@ -1553,6 +1740,12 @@ module palermo_peq_tb;
       check_line_before_next = 1'b1;
       play_case("short");
       check_line_before_next = 1'b0;
+    end else if (name == "saturated") begin
+      start_test();
+      play_case("saturated");
+      play_case("saturated_after");
+    end else if (name == "saturated_bound") begin
+      run_saturated_bound();
     end else if (name == "clock_stop") begin
       start_test();
       play_case("clock_stop");
@@ -1588,7 +1781,8 @@ module palermo_peq_tb;
     end
     watchdog_ns = 0.0;
     foreach (tests[index])
-      watchdog_ns += (tests[index] == "workload" || tests[index] == "overrun") ? 4.0e6 : 3.0e6;
+      watchdog_ns += (tests[index] == "saturated_bound") ? 12.0e6 :
+                     (tests[index] == "workload" || tests[index] == "overrun") ? 4.0e6 : 3.0e6;
     foreach (tests[index])
       run_test(tests[index]);
     finish_run();
