ECO ahb_reset: a transfer that the AHB slave samples while its reset is held
ends with the two-cycle ERROR response, and the bench's reset_ahb run checks
transfers around hresetn. make eco_source applies this patch to a copy of
rtl/ and tb/ in build/eco/source; flow/eco_ahb_reset.tcl makes the same
change in metal on the spares layout.

--- a/rtl/hpr_ahb.sv
+++ b/rtl/hpr_ahb.sv
@@ -151,6 +151,18 @@
       xreq_q             <= 1'b0;
       wr_data_pending    <= 1'b0;
       command_reg        <= 32'd0;
+
+      // A transfer offered in reset ends with ERROR. The bus may leave reset
+      // up to four edges before hrst releases, and an OKAY would claim a
+      // transfer that was never done.
+      if (state == ST_ERROR1) begin
+        hresp_q <= 1'b1;
+        state   <= ST_ERROR2;
+      end else if (take) begin
+        hreadyout_q <= 1'b0;
+        hresp_q     <= 1'b1;
+        state       <= ST_ERROR1;
+      end
     end else begin
       wr_data_pending    <= 1'b0;
       case (state)
diff --git a/tb/viola_hpr_tb.sv b/tb/viola_hpr_tb.sv
--- a/tb/viola_hpr_tb.sv
+++ b/tb/viola_hpr_tb.sv
@@ -30,6 +30,10 @@ module viola_hpr_tb;
   // Reset lengths and port timing of the interface
   localparam int CORE_RESET_CYCLES = 16;
   localparam int HOST_RESET_CYCLES = 8;
+  // The host synchronizer holds its reset through the 4th hclk edge after
+  // hresetn rises (edge 1 is the first after the rise), so an AHB transfer is
+  // taken from edge 5 on and one sampled before ends with ERROR.
+  localparam int HOST_RELEASE_EDGE = 5;
   localparam int LATENCY_LIMIT = 28;
   localparam int HOST_GRANT_BOUND_CLK = 40;
   localparam int HOST_GRANT_BOUND_HCLK = 8;
diff --git a/tb/viola_hpr_tb_runs.svh b/tb/viola_hpr_tb_runs.svh
--- a/tb/viola_hpr_tb_runs.svh
+++ b/tb/viola_hpr_tb_runs.svh
@@ -1477,7 +1477,79 @@
     $display("reset_core: %0d hosts lost their last update", scoreboard.lost_hosts);
   endtask
 
-  // Run reset_ahb: hresetn alone, in every cycle of a COMMAND handshake
+  // Run reset_ahb: hresetn alone, in every cycle of a COMMAND handshake and
+  // around its release
+
+  // hresetn for its minimum length, then one transfer with its address phase at
+  // edge address_edge after the rise. Both pin edges are placed inside a cycle
+  // to avoid a race with the rising edge of hclk, so edge 1 is exact.
+  task automatic transfer_after_host_reset(int address_edge, bit write, logic [11:0] offset, logic [31:0] wdata,
+                                           output logic [31:0] rdata, output bit error);
+    @(posedge hclk);
+    #(hclk_period_ns * test_random.range(10, 90) / 100.0);
+    hresetn = 1'b0;
+    #(HOST_RESET_CYCLES * hclk_period_ns);
+    hresetn = 1'b1;
+    repeat (address_edge - 1)
+      @(posedge hclk);
+    ahb_single(write, offset, wdata, 3'd2, rdata, error);
+    if (error != (address_edge < HOST_RELEASE_EDGE))
+      bench_log::error($sformatf("AHB %s of %03h at edge %0d after hresetn rose ended with %s, expected %s",
+                                 write ? "write" : "read", offset, address_edge, error ? "ERROR" : "OKAY",
+                                 error ? "OKAY" : "ERROR"));
+  endtask
+
+  // Transfers at the edges around the release, one reset each. The effect is
+  // judged by the response seen, so an OKAY for a dropped transfer fails at
+  // any edge.
+  task automatic transfers_after_host_reset();
+    host_record_t record;
+    logic [127:0] staged;
+    logic [127:0] wide;
+    logic [31:0] old_data;
+    logic [31:0] new_data;
+    logic [31:0] data;
+    logic [31:0] host_command;
+    bit error;
+    string when;
+    int host;
+
+    host = 'hCF8;
+    record = random_record(test_random);
+    write_host(host, record);
+    host_command = command_word(TGT_HOST, 0, host);
+
+    for (int address_edge = 2; address_edge <= HOST_RELEASE_EDGE + 1; address_edge++) begin
+      when = $sformatf("at edge %0d after hresetn rose", address_edge);
+
+      // DATA0 write
+      new_data = test_random.next32();
+      old_data = ~new_data;
+      stage_write({96'd0, old_data}, 1);
+      transfer_after_host_reset(address_edge, 1, REG_DATA0, new_data, data, error);
+      reg_expect(REG_DATA0, error ? old_data : new_data, {"DATA0 after a write ", when});
+
+      // CONTROL write with STOP
+      transfer_after_host_reset(address_edge, 1, REG_CONTROL, 32'h0000_1F01, data, error);
+      reg_expect(REG_CONTROL, error ? 32'h0000_1F00 : 32'h0000_1F01, {"CONTROL after a write with STOP ", when});
+      set_stop(0);
+
+      // STATUS read
+      transfer_after_host_reset(address_edge, 0, REG_STATUS, '0, data, error);
+      if (!error && data !== 32'd0)
+        bench_log::error($sformatf("STATUS read %s returned %08h, expected 0 with STOP clear", when, data));
+
+      // Host record read
+      staged = {test_random.next32(), test_random.next32(), test_random.next32(), test_random.next32()};
+      stage_write(staged, 4);
+      transfer_after_host_reset(address_edge, 1, REG_COMMAND, host_command, data, error);
+      stage_read(wide);
+      if (wide !== (error ? staged : 128'(record)))
+        bench_log::error($sformatf("DATA3:DATA0 after a host read %s (%s) hold %h, expected %h", when,
+                                   error ? "ERROR" : "OKAY", wide, error ? staged : 128'(record)));
+      reg_expect(REG_COMMAND, error ? 32'd0 : host_command, {"COMMAND after a host read ", when});
+    end
+  endtask
 
   task automatic run_reset_ahb();
     int hosts [$];
@@ -1491,6 +1563,7 @@
     string outcomes;
     longint fall_hclk;
     longint taken_before;
+    logic [1:0] expected_response;
 
     bring_up();
     set_miss_keys();
@@ -1529,10 +1602,12 @@
           taken_before = taken_total;
           for (int n = 0; n < HOST_RESET_CYCLES; n++) begin
             @(negedge hclk);
-            if (hclk_cycle - fall_hclk >= 4 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
-              bench_log::error($sformatf("hreadyout %b hresp %b %0d cycles into hresetn", ahb_hreadyout, ahb_hresp,
-                                         hclk_cycle - fall_hclk));
-            // A CONTROL write offered during the reset must not be taken
+            // OKAY from 4 cycles on, apart from the ERROR of the write offered below
+            expected_response = (n == 5) ? 2'b01 : (n == 6) ? 2'b11 : 2'b10;
+            if (hclk_cycle - fall_hclk >= 4 && {ahb_hreadyout, ahb_hresp} !== expected_response)
+              bench_log::error($sformatf("hreadyout %b hresp %b %0d cycles into hresetn, expected %b %b", ahb_hreadyout,
+                                         ahb_hresp, hclk_cycle - fall_hclk, expected_response[1], expected_response[0]));
+            // A CONTROL write offered during the reset ends with ERROR and is not done
             if (n == 4) begin
               ahb_hsel = 1'b1;
               ahb_haddr = {20'd0, REG_CONTROL};
@@ -1565,6 +1640,7 @@
         bench_log::error($sformatf("host write completed before hresetn (offset %0d) but did not take effect", offset));
     end
     $display("reset_ahb: outcome by offset (o old record, N new record): %s", outcomes);
+    transfers_after_host_reset();
     drain();
     check_hosts(hosts);
     check_counters("after host interface resets");
