NIC driver on the N-2 offer rule, and the inj_fill run, which nic_class also makes
diff --git a/tb/rtr_tb.sv b/tb/rtr_tb.sv
--- a/tb/rtr_tb.sv
+++ b/tb/rtr_tb.sv
@@ -17,6 +17,9 @@
   // Cycles that a marker may take behind its configuration write
   localparam int MARKER_LIMIT = 6000;
 
+  // Cycles that an injection fill may take until its ready has stayed low
+  localparam int FILL_CYCLES = 1000;
+
   // Two delays from a link input to the NIC differ by up to a core cycle at the receive FIFO
   localparam real CROSSING_SLACK_CYCLES = 1.5;
 
@@ -71,6 +74,7 @@
   string test;
   int unsigned seed;
   real period_ns;
+  int offer_lag;
   real rate_before[9];
   bit vc_check;
 
@@ -1417,9 +1421,14 @@
     env.nic.stall[0] = 1'b0;
   endtask
 
+  // Phits that a class takes at full rate from empty while it is not read
+  function automatic int unread_fill();
+    return INJECT_SLOTS - 2 + env.nic.offer_lag;
+  endfunction
+
   // Each class in turn fills its injection buffer with packets for xp, whose neighbour has stopped
-  // consuming, so the class can move no more than the 64 credits of xp's VC and its own 128-phit
-  // buffer. Its ready must then stay low, and packets of the other class for yp must still go.
+  // consuming, so the class moves the 64 credits of xp's VC and then fills its own buffer unread.
+  // Its ready must then stay low, and packets of the other class for yp must still go.
   task automatic inject_fill();
     longint start;
     longint taken;
@@ -1448,9 +1457,9 @@
       taken = env.nic.inject_phits[c] - start;
       env.note($sformatf("nic_class: class %0d took %0d phits before its ready stayed low", c, taken));
       if (low < 64) env.error($sformatf("nic: class %0d ready does not stay low with its buffer full", c));
-      if (taken > 64 + 128) begin
-        env.error($sformatf("nic: class %0d took %0d phits, more than its buffer and the credits ahead of it hold",
-                            c, taken));
+      if (taken != VC_SLOTS + unread_fill()) begin
+        env.error($sformatf("nic: class %0d took %0d phits, not the %0d credits ahead of it and the %0d of its unread buffer on the N-%0d rule",
+                            c, taken, VC_SLOTS, unread_fill(), env.nic.offer_lag));
       end
 
       // Send the other class through while this one stays full
@@ -1538,6 +1547,185 @@
     nic_exact_fill();
     inject_fill();
     nic_framing();
+
+    // Sign-off takes twelve runs at most, so this run also makes the unread fills of inj_fill
+    unread_fills();
+    finish_run();
+  endtask
+
+  // Phits of class c that xp's neighbour holds
+  function automatic int xp_held(int c);
+    int held;
+    held = 0;
+    for (int v = 0; v < NUM_VCS; v++) begin
+      if (vc_class(v) == c) held += env.link[0].occupancy[v];
+    end
+    return held;
+  endfunction
+
+  // xp's neighbour stops consuming and takes 64 phits of each class in the fill first, so the
+  // router reads nothing of that class while the NIC fills its injection buffer at full rate on
+  // the given rule. The ready of each cycle must follow the count of the cycle before, where a
+  // phit offered in cycle k is counted from cycle k + 2. Once the ready has stayed low, the stall
+  // is released, and the scoreboard checks that every packet arrives whole, once and in order.
+  task automatic inject_unread(int lag, int classes[$]);
+    rtr_tb_packet_queue sent[2];
+    rtr_tb_packet p;
+    longint start[2];
+    int offered[2][FILL_CYCLES];
+    bit ready[2][FILL_CYCLES];
+    bit ready_before[2];
+    bit expected;
+    bit mismatch[2];
+    int held;
+    int low[2];
+    int taken;
+    int delivered;
+    int waited;
+    int i;
+    int c;
+    bit settled;
+    bit allowed;
+    bit moved;
+    string which;
+    which = classes.size() == 1 ? $sformatf("class %0d", classes[0]) : "both classes";
+
+    env.mode = MODE_IDLE;
+    wait_sources(6000);
+    wait_quiet(200, 6000);
+    env.nic.offer_lag = lag;
+    env.note($sformatf("inj_fill: %s on the N-%0d rule, xp's neighbour stops consuming and takes 64 phits of each",
+                       which, lag));
+    env.link[0].stall = 1'b1;
+
+    // Send 64 phits of each class ahead, which use every credit of its VC at xp
+    foreach (sent[k]) sent[k] = new();
+    foreach (classes[k]) begin
+      repeat (VC_SLOTS / 16) begin
+        p = env.route_packet(PORT_NIC, 0, 16, classes[k], TYPE_DATA);
+        env.send(p);
+        sent[classes[k]].push_back(p);
+      end
+    end
+    waited = 0;
+    settled = 1'b0;
+    while (!settled && waited < 1000) begin
+      cycles(8);
+      waited += 8;
+      settled = 1'b1;
+      foreach (classes[k]) if (xp_held(classes[k]) < VC_SLOTS) settled = 1'b0;
+    end
+    foreach (classes[k]) begin
+      if (xp_held(classes[k]) != VC_SLOTS) begin
+        env.error($sformatf("inj_fill: xp's neighbour holds %0d phits of class %0d, not %0d", xp_held(classes[k]),
+                            classes[k], VC_SLOTS));
+      end
+    end
+    cycles(16);
+
+    // Fill at full rate and follow the count
+    env.note($sformatf("inj_fill: %s fill at full rate while nothing is read", which));
+    foreach (classes[k]) begin
+      repeat (14) begin
+        p = env.route_packet(PORT_NIC, 0, 12, classes[k], TYPE_DATA);
+        env.send(p);
+        sent[classes[k]].push_back(p);
+      end
+    end
+    for (int k = 0; k < 2; k++) begin
+      start[k] = env.nic.inject_phits[k];
+      ready_before[k] = env.nic.inj_ready_seen[k];
+      low[k] = 0;
+      mismatch[k] = 1'b0;
+    end
+    i = 0;
+    settled = 1'b0;
+    while (!settled && i < FILL_CYCLES) begin
+      cycles(1);
+      moved = 1'b0;
+      for (int k = 0; k < 2; k++) begin
+        offered[k][i] = int'(env.nic.inject_phits[k] - start[k]);
+        ready[k][i] = env.nic.inj_ready_seen[k];
+        if (offered[k][i] != (i > 0 ? offered[k][i - 1] : 0)) moved = 1'b1;
+      end
+      settled = 1'b1;
+      foreach (classes[k]) begin
+        c = classes[k];
+        held = i >= 4 ? offered[c][i - 4] : 0;
+        expected = held <= INJECT_READY_LIMIT;
+        if (ready[c][i] != expected && !mismatch[c]) begin
+          mismatch[c] = 1'b1;
+          env.error($sformatf("inj_fill: class %0d ready is %0d after a cycle in which its unread buffer held %0d phits",
+                              c, ready[c][i], held));
+        end
+        if (lag == 2) begin
+          allowed = i > 0 ? ready[c][i - 1] : ready_before[c];
+        end else begin
+          allowed = ready[c][i];
+        end
+        if (allowed && !moved && env.class_backlog(PORT_NIC, c[0]) > 0) begin
+          env.error($sformatf("inj_fill: the NIC held back class %0d in a cycle that the N-%0d rule allows", c, lag));
+        end
+        low[c] = ready[c][i] ? 0 : low[c] + 1;
+        if (low[c] < 64) settled = 1'b0;
+      end
+      i++;
+    end
+
+    // Check the fill
+    foreach (classes[k]) begin
+      c = classes[k];
+      taken = int'(env.nic.inject_phits[c] - start[c]);
+      env.note($sformatf("inj_fill: class %0d took %0d phits on the N-%0d rule before its ready stayed low",
+                         c, taken, lag));
+      if (low[c] < 64) env.error($sformatf("inj_fill: class %0d ready does not stay low while nothing is read", c));
+      if (classes.size() == 1 && taken != unread_fill()) begin
+        env.error($sformatf("inj_fill: class %0d took %0d phits from empty while nothing was read, expected %0d on the N-%0d rule",
+                            c, taken, unread_fill(), lag));
+      end
+      if (taken > INJECT_SLOTS) begin
+        env.error($sformatf("inj_fill: class %0d took %0d phits, more than its %0d-phit buffer holds",
+                            c, taken, INJECT_SLOTS));
+      end
+    end
+
+    // Release xp and drain
+    env.note("inj_fill: xp's neighbour consumes again");
+    env.link[0].stall = 1'b0;
+    wait_sources(4000);
+    wait_quiet(200, 6000);
+    foreach (classes[k]) begin
+      c = classes[k];
+      delivered = 0;
+      foreach (sent[c].items[n]) begin
+        p = sent[c].items[n];
+        if (p.state == PKT_DELIVERED) begin
+          delivered++;
+        end else begin
+          env.error($sformatf("inj_fill: %s was not delivered", p.describe()));
+        end
+      end
+      env.note($sformatf("inj_fill: class %0d delivered %0d of %0d packets at xp", c, delivered, sent[c].size()));
+    end
+  endtask
+
+  // Unread fills of each class alone and of both, on the N-2 rule and then on the N-1 rule
+  task automatic unread_fills();
+    int classes[$];
+    for (int lag = 2; lag >= 1; lag--) begin
+      for (int c = 0; c < 2; c++) begin
+        classes = '{c};
+        inject_unread(lag, classes);
+      end
+      classes = '{0, 1};
+      inject_unread(lag, classes);
+    end
+    env.nic.offer_lag = offer_lag;
+  endtask
+
+  task automatic test_inj_fill();
+    configure(HOME, 8'hFF, 8'h00, 2'd2);
+    unread_fills();
     finish_run();
   endtask
 
@@ -1702,12 +1890,14 @@
   initial begin
     env = get_env();
     if (!$value$plusargs("test=%s", test)) test = "workload";
+    if (!$value$plusargs("nic_offer_lag=%d", offer_lag)) offer_lag = 2;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
     env.verbose = $test$plusargs("verbose");
     env.test = test;
     env.seed = seed;
     env.seed_generators(seed);
+    env.nic.offer_lag = offer_lag;
 
     // Clocks: core from the plusarg, receive at +200 ppm, transmit at 1 GHz, scan at 250 MHz
     env.clock_period[CORE_CLOCK] = period_ns;
@@ -1719,7 +1909,9 @@
     core_rst_n = 1'b0;
     rx_rst_n = '0;
     tx_rst_n = '0;
-    $display("rtr_tb: test %s, seed %0d, core period %0.4f ns, %0d VCs", test, seed, period_ns, NUM_VCS);
+    $display("rtr_tb: test %s, seed %0d, core period %0.4f ns, %0d VCs, NIC offers on the N-%0d rule", test, seed,
+             period_ns, NUM_VCS, offer_lag);
+    if (offer_lag < 1 || offer_lag > 2) env.error($sformatf("+nic_offer_lag=%0d, and only 1 and 2 are rules", offer_lag));
 
     // The bench's CRC against the catalogue check value of CRC-8 (0xF4 over "123456789")
     if (crc8(128'h31_32_33_34_35_36_37_38_39, 72) != 8'hF4) env.error("bench CRC-8 is wrong");
@@ -1734,6 +1926,7 @@
       "reset_tx": test_reset_tx();
       "credits": test_credits();
       "nic_class": test_nic_class();
+      "inj_fill": test_inj_fill();
       "config": test_config();
       "ppm": test_ppm();
       "random": test_random();
diff --git a/tb/rtr_tb_nic.sv b/tb/rtr_tb_nic.sv
--- a/tb/rtr_tb_nic.sv
+++ b/tb/rtr_tb_nic.sv
@@ -22,6 +22,11 @@
   rtr_tb_pkg::rtr_tb_env env;
   rtr_tb_pkg::rtr_tb_nic_model nic;
 
+  // Readies of the last two cycles, for the offer rule at the pins
+  logic [1:0] ready_last;
+  logic [1:0] ready_before_last;
+  logic offer_allowed;
+
   initial begin
     env = rtr_tb_pkg::get_env();
     nic = env.nic;
@@ -30,9 +35,22 @@
     nic_inj_data = '0;
     nic_inj_tail = 1'b0;
     nic_ej_ready = 2'b00;
+    ready_last = 2'b00;
+    ready_before_last = 2'b00;
   end
 
   always @(posedge clk) begin
+    // Check the offer of the cycle that ends against the NIC's offer rule
+    if (nic_inj_valid === 1'b1) begin
+      offer_allowed = nic.offer_lag == 2 ? ready_before_last[nic_inj_class] : ready_last[nic_inj_class];
+      if (offer_allowed !== 1'b1) begin
+        env.error($sformatf("nic: class %0d offered for injection although its ready was low %0d cycles before",
+                            nic_inj_class, nic.offer_lag));
+      end
+    end
+    ready_before_last = ready_last;
+    ready_last = nic_inj_ready;
+
     nic.cycle(nic_inj_ready, nic_ej_valid, nic_ej_class, nic_ej_data, nic_ej_tail, nic_ej_error,
               !core_rst_n, $isunknown({nic_inj_ready, nic_ej_valid}));
     nic_inj_valid <= nic.inj_valid;
diff --git a/tb/rtr_tb_pkg.sv b/tb/rtr_tb_pkg.sv
--- a/tb/rtr_tb_pkg.sv
+++ b/tb/rtr_tb_pkg.sv
@@ -13,6 +13,10 @@
   localparam int VC_SLOTS = 64;
   localparam int MAX_LENGTH = 16;
 
+  // NIC injection buffer of each class, and the count up to which its ready is set
+  localparam int INJECT_SLOTS = 128;
+  localparam int INJECT_READY_LIMIT = 123;
+
   // Clock numbering
   localparam int CORE_CLOCK = 0;
   localparam int RX_CLOCK = 1;
@@ -1314,6 +1318,8 @@
     longint inject_phits[2];
     longint core_edges;
     logic [1:0] inj_ready_seen;
+    logic [1:0] inj_ready_earlier;
+    int offer_lag;
     int error_phits;
     bit watch_first_transfer;
 
@@ -1328,6 +1334,7 @@
       rng = new(10);
       ready_percent[0] = 100;
       ready_percent[1] = 100;
+      offer_lag = 2;
       current[0] = null;
       current[1] = null;
       queue[0] = new();
@@ -1371,9 +1378,14 @@
       rtr_tb_packet p;
       int c;
       int roll;
+      logic [1:0] offer_ready;
       core_edges++;
       inj_ready_seen = inj_ready;
 
+      // Offer on the ready of the last cycle (lag 1) or of the one before it (lag 2)
+      offer_ready = offer_lag == 2 ? inj_ready_earlier : inj_ready;
+      inj_ready_earlier = inj_ready;
+
       // Quiet from the cycle after the reset is asserted to the first cycle after it ends
       if (core_reset) begin
         reset_edges++;
@@ -1421,7 +1433,7 @@
         ready_now[k] = !stall[k] && roll < ready_percent[k];
       end
 
-      // Injection: offer a class whose ready was high, alternating phit by phit
+      // Injection: offer a class that the offer rule allows, alternating phit by phit
       inj_valid = 1'b0;
       inj_class = 1'b0;
       inj_data = '0;
@@ -1429,7 +1441,7 @@
       if (in_reset || core_reset) return;
       for (int k = 1; k <= 2; k++) begin
         c = (last_class + k) % 2;
-        if (inj_ready[c]) begin
+        if (offer_ready[c]) begin
           if (current[c] == null && queue[c].size() > 0 && queue[c].front().t_queued < $realtime) begin
             current[c] = queue[c].pop_front();
           end
