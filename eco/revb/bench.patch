--- a/tb/rpt_bench.sv
+++ b/tb/rpt_bench.sv
@@ -114,6 +114,7 @@
     // fabric state
     int credit_mode = 0;
     bit [3:0] withhold = '0;
+    int credit_release [4] = '{0, 0, 0, 0};
     bit [3:0] extra_credit = '0;
     bit flood_in_reset = 0;
     int credits_held [4];
@@ -223,8 +224,10 @@
       bit [3:0] pulse;
       pulse = '0;
       for (int p = 0; p < 4; p++) begin
-        if (!withhold[p] && credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
+        if ((!withhold[p] || credit_release[p] > 0) && credit_due[p].size() > 0 && credit_due[p][0] <= cycle) begin
           pulse[p] = 1;
+          if (withhold[p])
+            credit_release[p]--;
           void'(credit_due[p].pop_front());
           void'(credit_beat[p].pop_front());
         end else if (extra_credit[p] && credit_due[p].size() == 0 && wr_valid[p] === 1'b0 && !reset_active) begin
@@ -241,9 +244,9 @@
           longint newest;
           newest = 0;
           port_beats[p]++;
-          if (credits_held[p] <= 0)
-            fail($sformatf("port %0d sent a beat while holding no credit", p));
-          else
+          if (credits_held[p] <= MODEL_RESERVE)
+            fail($sformatf("port %0d sent a beat with %0d of %0d credits left", p, credits_held[p], MODEL_POOL));
+          if (credits_held[p] > 0)
             credits_held[p]--;
           if (wr_mask[2*p +: 2] !== 2'b01 && wr_mask[2*p +: 2] !== 2'b10 && wr_mask[2*p +: 2] !== 2'b11)
             fail($sformatf("port %0d beat with mask %b", p, wr_mask[2*p +: 2]));
@@ -615,7 +618,7 @@
       wait_idle(what);
     endtask
 
-    // Withhold one port's credits and count its beats: exactly the pool must leave
+    // Withhold one port's credits and count its beats: the pool less the reserve must leave
     task check_pool(string what, int port, ref beat_t beats[$]);
       longint sent_before;
       note($sformatf("%s: pool check on port %0d", what, port));
@@ -630,9 +633,9 @@
       sent_before = port_beats[port];
       push_beats(beats);
       wait_cycles(400);
-      if (port_beats[port] - sent_before != MODEL_POOL)
-        fail($sformatf("%s: port %0d sent %0d beats on a full pool of %0d", what, port,
-                       port_beats[port] - sent_before, MODEL_POOL));
+      if (port_beats[port] - sent_before != MODEL_POOL - MODEL_RESERVE)
+        fail($sformatf("%s: port %0d sent %0d beats on a full pool of %0d, expected %0d", what, port,
+                       port_beats[port] - sent_before, MODEL_POOL, MODEL_POOL - MODEL_RESERVE));
       withhold[port] = 0;
       wait_idle(what);
     endtask
@@ -693,6 +696,68 @@
           contend_port(what, port, half == 1);
     endtask
 
+    // Map prefix b to bucket b, and start each slot's counter of bucket b on a line of port
+    // b % 4, so that every bucket takes four pairs of one port
+    int port_pairs [8][4];
+
+    task load_port_tables();
+      bit [1023:0] data;
+      for (int b = 0; b < 256; b++)
+        push_all(make_record(PREFIX_WRITE, 8'(b), 0, make_prefix_entry(8'(b), 6'd0, 3'd0)));
+      for (int b = 0; b < 256; b++) begin
+        for (int s = 0; s < 8; s++)
+          data[128*s +: 128] = make_record(COUNTER_WRITE, 8'(b), 0, 64'(16 * (256 * s + b) + 4 * (b % 4)));
+        push_beat(1, 8'hFF, data);
+      end
+      foreach (port_pairs[s, p])
+        port_pairs[s][p] = 0;
+    endtask
+
+    // Push full beats whose pairs leave on one port, or on every port in turn
+    task push_port_beats(int port, int count, bit every_port = 0);
+      for (int n = 0; n < count; n++) begin
+        bit [1023:0] data;
+        for (int s = 0; s < 8; s++) begin
+          int target;
+          int bucket;
+          target = every_port ? (s + n) % 4 : port;
+          bucket = 4 * (port_pairs[s][target] / 4) + target;
+          port_pairs[s][target]++;
+          data[128*s +: 128] = make_pair({8'(bucket), 56'(random64())});
+        end
+        push_beat(0, 8'hFF, data);
+      end
+    endtask
+
+    function int pairs_waiting(int port);
+      int count;
+      count = 0;
+      foreach (pending[index])
+        if (index[3:2] == port[1:0])
+          count++;
+      return count;
+    endfunction
+
+    // A port whose credits are all withheld stops with its reserve, and sends nothing while
+    // pairs wait for it
+    task drain_to_reserve(string what, int port, longint sent_before);
+      if (port_beats[port] - sent_before != MODEL_POOL - MODEL_RESERVE)
+        fail($sformatf("%s: port %0d sent %0d beats with its credits withheld, expected %0d", what, port,
+                       port_beats[port] - sent_before, MODEL_POOL - MODEL_RESERVE));
+      if (pairs_waiting(port) == 0)
+        fail($sformatf("%s: no pair waits for port %0d", what, port));
+      note($sformatf("%s: port %0d stopped after %0d beats, %0d pairs waiting", what, port,
+                     port_beats[port] - sent_before, pairs_waiting(port)));
+    endtask
+
+    // The fabric writes into the buffer slot that the reserve keeps free
+    function void fabric_flush(int port);
+      note($sformatf("fabric flush write on port %0d, %0d of %0d credits out", port,
+                     MODEL_POOL - credits_held[port], MODEL_POOL));
+      if (credits_held[port] < 1)
+        fail($sformatf("port %0d left no buffer slot for the fabric's flush write", port));
+    endfunction
+
     // runs
 
     task run_workload();
@@ -744,6 +809,57 @@
       $display("FIGURE idle_latency_cycles %0d", probe_cycle - (accepted + 1));
     endtask
 
+    task run_reserve();
+      longint sent [4];
+      note("reserve: every prefix its own bucket, counters on each port's lines");
+      load_port_tables();
+      set_mode(1, UNSIGNED, 0);
+      wait_responses("reserve tables");
+
+      // Hold a port at one credit with pairs waiting, then return one credit at a time
+      for (int port = 0; port < 4; port++) begin
+        note($sformatf("reserve: port %0d with its credits withheld", port));
+        withhold[port] = 1;
+        sent[port] = port_beats[port];
+        push_port_beats(port, 8);
+        wait_cycles(300);
+        drain_to_reserve("reserve", port, sent[port]);
+        for (int step = 0; step < 2; step++) begin
+          sent[port] = port_beats[port];
+          credit_release[port] = 1;
+          wait_cycles(40);
+          if (port_beats[port] - sent[port] != 1)
+            fail($sformatf("reserve: port %0d sent %0d beats for one returned credit, expected 1",
+                           port, port_beats[port] - sent[port]));
+        end
+        withhold[port] = 0;
+        wait_idle("reserve");
+      end
+
+      // Every port at its reserve, a flush write of the fabric into each reserved slot, and
+      // then the fabric drains its buffers, returning every port's credits back to back
+      note("reserve: every port at its reserve, then a flush of the fabric");
+      withhold = 4'hF;
+      for (int port = 0; port < 4; port++)
+        sent[port] = port_beats[port];
+      push_port_beats(0, 16, 1);
+      wait_cycles(400);
+      for (int port = 0; port < 4; port++) begin
+        drain_to_reserve("reserve flush", port, sent[port]);
+        fabric_flush(port);
+        sent[port] = port_beats[port];
+      end
+      wait_cycles(100);
+      for (int port = 0; port < 4; port++)
+        if (port_beats[port] != sent[port])
+          fail($sformatf("reserve flush: port %0d sent %0d beats during the flush write", port,
+                         port_beats[port] - sent[port]));
+      withhold = '0;
+      wait_idle("reserve flush");
+      if (last_status[CREDIT_ERROR +: 4] != '0)
+        fail($sformatf("reserve flush: CREDIT_ERROR %b after the fabric's flush", last_status[CREDIT_ERROR +: 4]));
+    endtask
+
     task run_tables();
       note("tables: prefix entries, write then read in the next beat");
       for (int a = 0; a < 256; a++) begin
@@ -1371,6 +1487,7 @@
         "errors": run_errors();
         "resets": run_resets();
         "regroup": run_regroup();
+        "reserve": run_reserve();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
