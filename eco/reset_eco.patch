diff --git a/constraints/memcache.ports.sdc b/constraints/memcache.ports.sdc
index 3fdb7d1..0df1331 100644
--- a/constraints/memcache.ports.sdc
+++ b/constraints/memcache.ports.sdc
@@ -118,11 +118,8 @@ set_max_delay $core_period -ignore_clock_latency -from $static_in
 # zero input delay on the clock of that synchronizer gives the stage a
 # clocked path, so that it is not left as an unconstrained endpoint; the
 # maximum delay above still binds every path from the pin. The delay counts
-# from the clock's source edge, not from the mean arrival at the registers:
-# the pins follow no clock, and the bound is one period from pin to port for
-# the raw reset that closes the port handshakes. Counted from the mean
-# arrival, the bound lost 656 ps of the tree's insertion delay and failed by
-# 225 ps from rst_n to ext_rsp_ready (run I1).
+# from the clock's source edge, not from the mean arrival at the registers,
+# since the pins follow no clock.
 set_input_delay -clock clk  -max 0 [get_ports rst_n]
 set_input_delay -clock clk  -min 0 [get_ports rst_n]
 set_input_delay -clock pclk -max 0 [get_ports presetn]
@@ -131,10 +128,6 @@ set_input_delay -clock pclk -min 0 [get_ports presetn]
 # No hold check on inputs that do not follow a clock.
 set_false_path -hold -from $static_in
 
-# presetn also closes apb_ready at once, so that path keeps the APB budget at
-# the port.
-set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_ready]
-
 # ------------------------------------------------------------------------------
 #  Crossings between clk and pclk
 # ------------------------------------------------------------------------------
diff --git a/design.json b/design.json
index f02f6ee..8e1ebce 100644
--- a/design.json
+++ b/design.json
@@ -63,10 +63,8 @@
       "+test=order +seed=4",
       "+test=review +seed=5",
       "+test=banks +seed=6",
-      "+test=core_reset +seed=7",
-      "+test=apb_reset +seed=8",
       "+test=reservations +seed=10",
-      "+test=coherence_reset +seed=11"
+      "+test=resets +seed=15"
     ]
   },
   "spec": "doc/specification.rst",
@@ -92,4 +90,4 @@
       "TSAR Shared Memory Architecture Specification, section General Principles"
     ]
   }
-}
\ No newline at end of file
+}
diff --git a/rtl/apb_bridge.sv b/rtl/apb_bridge.sv
index cea25ed..13e3db0 100644
--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -5,7 +5,7 @@
 module apb_bridge (
   input  logic        pclk,
   input  logic        prst,
-  input  logic        presetn,
+  input  logic        port_reset,
 
   input  logic        apb_sel,
   input  logic        apb_enable,
@@ -129,9 +129,8 @@ module apb_bridge (
     end
   end
 
-  // The raw APB reset closes the port at once, two edges before prst
-  // reaches the bridge.
-  assign apb_ready = complete & presetn;
+  // The port closes at the edge at which the bridge enters reset.
+  assign apb_ready = complete & ~port_reset;
 
   // Read data is held by the registers while their acknowledge is high.
   always_ff @(posedge pclk) begin
diff --git a/rtl/memcache.sv b/rtl/memcache.sv
index 0f2c6f2..99f9e53 100644
--- a/rtl/memcache.sv
+++ b/rtl/memcache.sv
@@ -89,20 +89,24 @@ module memcache
 
   logic rst;
   logic prst;
+  logic core_port_reset;
+  logic apb_port_reset;
   logic apb_reset_core;
 
   reset_sync u_core_reset (
     .clk       (clk),
     .arst_n    (rst_n),
     .test_mode (test_mode),
-    .rst       (rst)
+    .rst       (rst),
+    .synced    (core_port_reset)
   );
 
   reset_sync u_apb_reset (
     .clk       (pclk),
     .arst_n    (presetn),
     .test_mode (test_mode),
-    .rst       (prst)
+    .rst       (prst),
+    .synced    (apb_port_reset)
   );
 
   // The epoch rule reads the raw APB reset, which is low from power-up on,
@@ -130,16 +134,16 @@ module memcache
   logic ext_req_valid_q;
   logic ext_rsp_ready_q;
 
-  // The registered valid and ready outputs are gated with the raw core
-  // reset, so that they close as soon as rst_n falls, two edges before the
-  // synchronized reset reaches the logic behind them.
-  assign req_ready     = req_ready_q && rst_n;
-  assign rsp_valid     = rsp_valid_q && rst_n;
-  assign rsp_ack_valid = rsp_ack_valid_q && rst_n;
-  assign coh_valid     = coh_valid_q && rst_n;
-  assign coh_ack_ready = coh_ack_ready_q && rst_n;
-  assign ext_req_valid = ext_req_valid_q && rst_n;
-  assign ext_rsp_ready = ext_rsp_ready_q && rst_n;
+  // The registered valid and ready outputs close with the synchronized
+  // reset, at the edge at which the logic behind them enters reset. A
+  // transfer taken before that edge is in flight and is lost with the rest.
+  assign req_ready     = req_ready_q && !core_port_reset;
+  assign rsp_valid     = rsp_valid_q && !core_port_reset;
+  assign rsp_ack_valid = rsp_ack_valid_q && !core_port_reset;
+  assign coh_valid     = coh_valid_q && !core_port_reset;
+  assign coh_ack_ready = coh_ack_ready_q && !core_port_reset;
+  assign ext_req_valid = ext_req_valid_q && !core_port_reset;
+  assign ext_rsp_ready = ext_rsp_ready_q && !core_port_reset;
 
   // --------------------------------------------------------------------------
   // Unit connections
@@ -506,7 +510,7 @@ module memcache
   apb_bridge u_apb_bridge (
     .pclk         (pclk),
     .prst         (prst),
-    .presetn      (presetn),
+    .port_reset   (apb_port_reset),
     .apb_sel      (apb_sel),
     .apb_enable   (apb_enable),
     .apb_write    (apb_write),
diff --git a/rtl/reset_sync.sv b/rtl/reset_sync.sv
index c58a034..18a7df1 100644
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -6,14 +6,15 @@ module reset_sync (
   input  logic clk,
   input  logic arst_n,
   input  logic test_mode,
-  output logic rst
+  output logic rst,
+  output logic synced
 );
 
   logic [1:0] stages;
 
   // Reset level chain
   // The stages carry no asynchronous reset, so the raw reset reaches only
-  // this chain. The ports close at once on the raw reset at the top instead.
+  // this chain.
   always_ff @(posedge clk) begin
     stages <= {stages[0], ~arst_n};
   end
@@ -21,4 +22,8 @@ module reset_sync (
   // Scan control of the reset
   assign rst = test_mode ? ~arst_n : stages[1];
 
+  // Port gates take the last stage without the test bypass, so that no
+  // path runs from the raw reset to a port in any mode.
+  assign synced = stages[1];
+
 endmodule
diff --git a/tb/memcache_tb.sv b/tb/memcache_tb.sv
index 9f2979a..2a5cabb 100644
--- a/tb/memcache_tb.sv
+++ b/tb/memcache_tb.sv
@@ -39,6 +39,7 @@ module memcache_tb #(
   real          period_ns;
   string        test;
   int unsigned  seed;
+  int unsigned  edge_seed;
   longint       timeout_cycles;
 
   logic         clk;
@@ -114,6 +115,7 @@ module memcache_tb #(
       test = "basic";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    edge_seed = seed;
     if (!$value$plusargs("timeout_cycles=%d", timeout_cycles))
       timeout_cycles = 150000;
     void'($urandom(seed));
@@ -243,15 +245,18 @@ module memcache_tb #(
 
   // The clock-edge process draws its own random numbers, so it is seeded
   // too; the seed of the test process does not reach it in every simulator.
+  // Clearing edge_seeded reseeds it from edge_seed at the next edge.
   bit edge_seeded = 0;
 
   always @(posedge clk) begin
     if (!edge_seeded) begin
-      void'($urandom(seed ^ 32'h5EED_0001));
+      void'($urandom(edge_seed ^ 32'h5EED_0001));
       edge_seeded = 1;
     end
     if (env != null) begin
       env.rst_n          = rst_n;
+      env.presetn        = presetn;
+      env.test_mode      = test_mode;
       env.req_ready      = req_ready;
       env.rsp_valid      = rsp_valid;
       env.rsp_data       = rsp_data;
@@ -308,8 +313,10 @@ module memcache_tb #(
   // ==========================================================================
 
   bit  apb_busy;
-  bit  presetn_released;
-  int  presetn_low_edges;
+  bit  presetn_low_before;
+  bit  presetn_low_two_before;
+  int  presetn_edge;
+  int  apb_flight[2];
 
   initial begin
     apb_sel    = 1'b0;
@@ -318,22 +325,29 @@ module memcache_tb #(
     apb_addr   = '0;
     apb_wdata  = '0;
     apb_busy   = 0;
-    presetn_released  = 0;
-    presetn_low_edges = 0;
+    presetn_low_before     = 0;
+    presetn_low_two_before = 0;
+    presetn_edge           = 0;
+    apb_flight             = '{0, 0};
   end
 
-  // apb_ready stays low while the bridge is in reset; at power-up the
-  // synchronizer takes its reset at a clock edge, so the check starts later
+  // As on the core ports, apb_ready is low from the second edge after the
+  // first one at which the synchronizer samples presetn low, up to the
+  // second edge after the last one. Accesses that complete at the first two
+  // edges are counted.
   always @(posedge pclk) begin
-    if (presetn !== 1'b1) begin
-      presetn_low_edges++;
-      if (presetn_low_edges >= (presetn_released ? 2 : 4) && apb_ready !== 1'b0)
-        env.fail("apb_ready is not low during the APB reset");
-    end
-    else begin
-      presetn_low_edges = 0;
-      presetn_released = 1;
-    end
+    bit low;
+    low = presetn !== 1'b1;
+    if (low && !presetn_low_before)
+      presetn_edge = 0;
+    else
+      presetn_edge++;
+    if (presetn_low_two_before && apb_ready !== 1'b0)
+      env.fail($sformatf("apb_ready is %b at pclk edge s+%0d of the APB reset", apb_ready, presetn_edge));
+    else if ((low || presetn_low_before) && apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1)
+      apb_flight[presetn_edge > 0 ? 1 : 0]++;
+    presetn_low_two_before = presetn_low_before;
+    presetn_low_before = low;
   end
 
   // One access, driven at the falling edge of pclk. With start_now the
@@ -585,21 +599,34 @@ module memcache_tb #(
   // Resets
   // ==========================================================================
 
-  // The core reset is asserted between clock edges and held for the given
-  // number of cycles. A request is presented during it, so that it is taken
-  // in the first cycle in which req_ready is high again.
-  task automatic core_reset(int low_cycles, int l1, bit [39:0] first_address);
+  // The logic takes its reset two edges after the first stage samples the
+  // pin low, so the tests wait for the bench to count it before they
+  // present new requests.
+  task automatic wait_loss(int losses, string what);
+    int waited = 0;
+    while (env.losses == losses && waited < 4) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (env.losses != losses + 1)
+      env.fail($sformatf("bench: %s: %0d core resets taken, expected 1", what, env.losses - losses));
+  endtask
+
+  // The core reset is asserted between clock edges and held over the given
+  // number of edges. A request is presented once the logic is in reset, so
+  // that it is taken in the first cycle in which req_ready is high again.
+  task automatic core_reset(int low_edges, int l1, bit [39:0] first_address);
     int id;
+    int losses = env.losses;
     @(negedge clk);
     #(period_ns * 0.3);
     rst_n = 1'b0;
-    env.core_reset();
-    clear_offsets();
-    repeat (low_cycles) @(negedge clk);
-    id = env.issue(l1, CMD_READ, first_address);
+    repeat (low_edges) @(negedge clk);
     #(period_ns * 0.2);
     rst_n = 1'b1;
-    env.core_release(presetn !== 1'b1);
+    wait_loss(losses, "core reset");
+    clear_offsets();
+    id = env.issue(l1, CMD_READ, first_address);
     wait_answer(id);
     if (env.sweep_cycles > SWEEP_MAX)
       env.fail($sformatf("sweep took %0d cycles", env.sweep_cycles));
@@ -611,13 +638,11 @@ module memcache_tb #(
     int id;
     rst_n = 1'b0;
     presetn = 1'b0;
-    env.core_reset();
     clear_offsets();
     repeat (12) @(negedge clk);
     id = env.issue(0, CMD_READ, env.interleaved(1, 0));
     #(period_ns * 0.25);
     rst_n = 1'b1;
-    env.core_release(presetn !== 1'b1);
     wait_answer(id);
     #(150.0);
     @(negedge pclk);
@@ -2059,6 +2084,8 @@ module memcache_tb #(
     int        wait_cycles;
     int        sweep_synchronized;
     int        sweep_transparent;
+    int        stale_acks_before = env.stale_acks_sent;
+    int        stale_responses_before = env.stale_responses_sent;
 
     fill_pool(32, 8, 3, 4);
     set_pressure(70);
@@ -2107,7 +2134,7 @@ module memcache_tb #(
       drain();
       check_counters();
     end
-    if (env.stale_acks_sent == 0 || env.stale_responses_sent == 0)
+    if (env.stale_acks_sent == stale_acks_before || env.stale_responses_sent == stale_responses_before)
       env.fail("the core reset test sent no old-epoch acknowledgment or read answer");
 
     // test_mode bypasses the two synchronizer stages, so the ports open two
@@ -2133,18 +2160,18 @@ module memcache_tb #(
 
   // Writes to lines with one sharer each queue their updates in the
   // coherence sender, and the core reset comes while the updates leave. With
-  // test_mode at 1 the logic sees a reset of a single clock edge. A run with
-  // +reset_edges=N holds rst_n low over N edges in every round instead.
-  task automatic test_coherence_reset();
+  // test_mode at 1 the logic sees a reset of a single clock edge. With
+  // forced_edges at 0 or more, rst_n is held low over that many edges in
+  // every round instead.
+  task automatic test_coherence_reset(int forced_edges);
     int ids[$];
     int id;
     int count_before;
     int live;
     int edges[6] = '{1, 3, 1, 4, 1, 6};
     bit transparent[6] = '{1, 0, 1, 0, 1, 0};
-    int forced_edges;
 
-    if ($value$plusargs("reset_edges=%d", forced_edges))
+    if (forced_edges >= 0)
       foreach (edges[round]) begin
         edges[round] = forced_edges;
         transparent[round] = 0;
@@ -2253,6 +2280,526 @@ module memcache_tb #(
     check_counters();
   endtask
 
+  // ==========================================================================
+  // Reset pulses
+  // ==========================================================================
+
+  // A port that transfers at the next edge, seen between edges
+  function automatic bit port_busy(int port);
+    case (port)
+      0:       return req_valid === 1'b1 && req_ready === 1'b1;
+      1:       return rsp_valid === 1'b1 && rsp_ready === 1'b1;
+      2:       return rsp_ack_valid === 1'b1 && rsp_ack_ready === 1'b1;
+      3:       return coh_valid === 1'b1 && coh_ready === 1'b1;
+      4:       return coh_ack_valid === 1'b1 && coh_ack_ready === 1'b1;
+      5:       return ext_req_valid === 1'b1 && ext_req_ready === 1'b1;
+      default: return ext_rsp_valid === 1'b1 && ext_rsp_ready === 1'b1;
+    endcase
+  endfunction
+
+  function automatic string port_counts(int counts[PORTS]);
+    string text = "";
+    foreach (counts[p])
+      text = {text, $sformatf(" %s %0d", port_name(p), counts[p])};
+    return text;
+  endfunction
+
+  // The first port without a transfer in the given counts, or -1
+  function automatic int missing_port(int counts[PORTS]);
+    foreach (counts[p])
+      if (counts[p] == 0)
+        return p;
+    return -1;
+  endfunction
+
+  // Core resets over the given number of edges, each placed where one port,
+  // in turn, transfers at edge s. Rounds go on until every port has
+  // transferred at edges s and s+1. A pulse of 0 edges falls and rises
+  // between two edges and must change nothing: its rounds count the
+  // transfers at the three edges after it, where a sampled pulse would
+  // close the ports, and the requests open across it.
+  task automatic test_core_pulse(int edges);
+    int        rounds;
+    int        losses_before;
+    int        firsts_before;
+    int        lost_before;
+    bit        epoch_before;
+    int        after_pulse[PORTS];
+    int        open_across;
+    int        missing;
+    longint    transfers_before[PORTS];
+
+    fill_pool(40, 4, 3, 4);
+    set_pressure(90);
+    env.ack_delay_max = 6;
+    env.evict_percent = 4;
+    env.traffic_percent = 100;
+    env.weight_write = 45;
+    env.external.delay_min = 2;
+    env.external.delay_spread = 12;
+    losses_before = env.losses;
+    firsts_before = env.first_accesses;
+    lost_before = env.lost_requests;
+    epoch_before = env.epoch;
+    after_pulse = '{default: 0};
+    foreach (env.total_flight[k, p])
+      env.total_flight[k][p] = 0;
+    open_across = 0;
+    env.traffic = 1;
+    cycles(300);
+
+    for (rounds = 0; rounds < 60; rounds++) begin
+      int target = rounds % PORTS;
+      int waited = 0;
+      if (rounds >= 8 && missing_port(edges == 0 ? after_pulse : env.total_flight[0]) < 0 &&
+          (edges == 0 || missing_port(env.total_flight[1]) < 0))
+        break;
+      while (!port_busy(target) && waited < 300) begin
+        @(negedge clk);
+        waited++;
+      end
+
+      if (edges == 0) begin
+        int open = env.open_requests();
+        foreach (transfers_before[p])
+          transfers_before[p] = env.port_transfers[p];
+        #(period_ns * 0.1);
+        rst_n = 1'b0;
+        #(period_ns * 0.3);
+        rst_n = 1'b1;
+        repeat (3) @(negedge clk);
+        foreach (after_pulse[p])
+          after_pulse[p] += int'(env.port_transfers[p] - transfers_before[p]);
+        open_across += open;
+      end
+      else begin
+        int        losses = env.losses;
+        int        lost = env.lost_requests;
+        int        id;
+        bit [39:0] first_address = env.interleaved(4100 + rounds, 96 + rounds % 16);
+        #(period_ns * 0.3);
+        rst_n = 1'b0;
+        repeat (edges) @(negedge clk);
+        #(period_ns * 0.2);
+        rst_n = 1'b1;
+        wait_loss(losses, "core pulse");
+        clear_offsets();
+        id = env.issue(rounds % L1S, CMD_READ, first_address);
+        if (id == 0)
+          env.fail("bench: core pulse: no request for the first ready cycle");
+        wait_answer(id);
+        $display("core pulse %0d over %0d edges: in flight at s:%s, at s+1:%s; %0d requests lost, sweep %0d cycles",
+                 rounds, edges, port_counts(env.pulse_flight[0]), port_counts(env.pulse_flight[1]),
+                 env.lost_requests - lost, env.sweep_cycles);
+      end
+      cycles(150 + $urandom_range(100));
+    end
+
+    env.traffic = 0;
+    drain();
+    check_counters();
+    if (edges == 0) begin
+      $display("core pulses between edges: %0d, transfers at the three edges after them:%s; %0d requests open across them",
+               rounds, port_counts(after_pulse), open_across);
+      missing = missing_port(after_pulse);
+      if (missing >= 0)
+        env.fail($sformatf("core pulse between edges not exercised: no transfer on %s_ after %0d pulses",
+                           port_name(missing), rounds));
+      if (open_across == 0)
+        env.fail("core pulse between edges not exercised: no request open across a pulse");
+      if (env.losses != losses_before || env.epoch != epoch_before)
+        env.fail("bench: a pulse between edges was taken as a core reset");
+    end
+    else begin
+      $display("core pulses over %0d edges: %0d, transfers in flight at s:%s, at s+1:%s; %0d requests lost, %0d first requests taken at once",
+               edges, rounds, port_counts(env.total_flight[0]), port_counts(env.total_flight[1]),
+               env.lost_requests - lost_before, env.first_accesses - firsts_before);
+      for (int k = 0; k < 2; k++) begin
+        missing = missing_port(env.total_flight[k]);
+        if (missing >= 0)
+          env.fail($sformatf("core pulse over %0d edges not exercised: no transfer on %s_ at edge s%s in %0d pulses",
+                             edges, port_name(missing), k ? "+1" : "", rounds));
+      end
+      if (env.first_accesses - firsts_before != rounds)
+        env.fail($sformatf("core pulse over %0d edges: %0d first requests taken at once after %0d pulses", edges,
+                           env.first_accesses - firsts_before, rounds));
+    end
+  endtask
+
+  // One APB reset of the given number of pclk edges, met by a read. With
+  // busy set the read is in its access phase from edge a on, and the first
+  // edge at which presetn is sampled low is s = a + offset. The master
+  // drops a read that has not completed by edge s+1. Outcome: the edge of
+  // completion less s, or APB_ABANDONED. A pulse of 0 edges falls and rises
+  // just after edge a + offset, and the read must complete across it.
+  localparam int APB_ABANDONED = 1000;
+
+  function automatic string edge_name(int offset);
+    if (offset == 0)
+      return "s";
+    return $sformatf("s%s%0d", offset < 0 ? "" : "+", offset);
+  endfunction
+
+  function automatic void check_apb_read(bit [11:0] address, bit [31:0] expected, int outcome);
+    if (apb_slverr !== (address == REG_ID ? 1'b0 : 1'b1) || (address == REG_ID && apb_rdata !== expected))
+      env.fail($sformatf("APB read of %h completed at pclk edge %s of the APB reset with rdata %h slverr %b",
+                         address, edge_name(outcome), apb_rdata, apb_slverr));
+  endfunction
+
+  task automatic apb_pulse_round(input int edges, input bit busy, input int offset, input bit [11:0] address,
+                                 input bit [31:0] expected, output int outcome, output bit first_cycle);
+    bit pending = 0;
+    int e = 0;
+
+    outcome = APB_ABANDONED;
+    first_cycle = 0;
+    while (apb_busy)
+      @(negedge pclk);
+    apb_busy = 1;
+    @(negedge pclk);
+    if (busy) begin
+      apb_sel    = 1'b1;
+      apb_enable = 1'b0;
+      apb_write  = 1'b0;
+      apb_addr   = address;
+      @(negedge pclk);
+      apb_enable = 1'b1;
+      pending = 1;
+    end
+    else
+      @(negedge pclk);
+
+    // one pclk cycle up to edge a + e, from the falling edge before it
+    for (e = 0; e < 400; e++) begin
+      #(PCLK_PERIOD_NS / 2.0 - 3.0);
+      if (edges > 0 && e == offset)
+        presetn = 1'b0;
+      @(posedge pclk);
+      if (pending && apb_ready === 1'b1) begin
+        pending = 0;
+        outcome = e - offset;
+        check_apb_read(address, expected, outcome);
+      end
+      if (edges == 0 && e == offset) begin
+        #(1.0);
+        presetn = 1'b0;
+        #(2.0);
+        presetn = 1'b1;
+      end
+      @(negedge pclk);
+      if (pending && edges > 0 && e == offset + 1)
+        pending = 0;
+      if (!pending) begin
+        apb_sel    = 1'b0;
+        apb_enable = 1'b0;
+      end
+      if (edges > 0 && e == offset + edges - 1) begin
+        presetn = 1'b1;
+        first_cycle = !pending;
+      end
+      if (!pending && e >= offset + (edges > 0 ? edges - 1 : 0))
+        break;
+    end
+    if (pending)
+      env.fail($sformatf("APB read of %h did not complete across a pulse between pclk edges", address));
+    apb_busy = 0;
+  endtask
+
+  // APB resets over the given number of pclk edges in mid-access, with core
+  // traffic running. With one edge every second round starts idle, so that
+  // the release is followed by an access in its first cycle. After each
+  // reset the bridge answers ID or the error log, which keeps its address.
+  task automatic test_apb_pulse(int edges);
+    int        rounds = 24;
+    bit [39:0] logged = {SEGMENT ^ 6'h0C, 34'h2_4680_1357};
+    int        completed_before = 0;
+    int        completed_at[2] = '{0, 0};
+    int        abandoned = 0;
+    int        across = 0;
+    int        busy_rounds = 0;
+    int        first_cycles = 0;
+    int        monitored[2];
+    int        latency_low;
+    int        latency_high;
+
+    fill_pool(24, 6, 2, 3);
+    set_pressure(80);
+    env.weight_error = 0;
+    env.evict_percent = 3;
+    env.ack_delay_max = 10;
+    apb_write_register(REG_ERROR_ADDR_HI, 32'h8000_0000);
+    do_request(2, CMD_READ, logged);
+    env.traffic = 1;
+    cycles(300);
+    monitored = apb_flight;
+
+    // edges from the access phase to the completion, without a reset
+    for (int k = 0; k < 8; k++) begin
+      bit [31:0] value;
+      bit        slverr;
+      int        wait_cycles;
+      apb_access(0, k % 2 ? 12'h02C : REG_ID, 0, value, slverr, wait_cycles);
+      latency_low = k == 0 || wait_cycles - 1 < latency_low ? wait_cycles - 1 : latency_low;
+      latency_high = k == 0 || wait_cycles - 1 > latency_high ? wait_cycles - 1 : latency_high;
+    end
+
+    for (int round = 0; round < rounds; round++) begin
+      bit        busy = edges != 1 || round % 2 == 0;
+      int        offset = (edges == 1 ? round / 2 : round) % 6;
+      bit [11:0] address = (round % 3 == 1) ? 12'h02C : REG_ID;
+      int        outcome;
+      bit        first_cycle;
+      bit [31:0] value;
+      bit        slverr;
+      int        wait_cycles;
+      string     what;
+
+      apb_pulse_round(edges, busy, offset, address, 32'h4D43_0001, outcome, first_cycle);
+      busy_rounds += busy;
+      if (!busy)
+        what = "no access";
+      else if (outcome == APB_ABANDONED)
+        what = $sformatf("read of %h dropped", address);
+      else if (edges == 0 && outcome <= 0)
+        what = $sformatf("read of %h completed before the pulse", address);
+      else if (edges == 0)
+        what = $sformatf("read of %h completed at edge %0d after the pulse", address, outcome);
+      else
+        what = $sformatf("read of %h completed at edge %s", address, edge_name(outcome));
+      if (busy && edges == 0 && (outcome + offset < latency_low || outcome + offset > latency_high))
+        env.fail($sformatf("APB read of %h across a pulse between pclk edges completed at edge %0d of its access phase, at %0d to %0d without a pulse",
+                           address, outcome + offset, latency_low, latency_high));
+      if (busy && edges == 0)
+        across += outcome > 0;
+      else if (busy && outcome == APB_ABANDONED)
+        abandoned++;
+      else if (busy && outcome < 0)
+        completed_before++;
+      else if (busy)
+        completed_at[outcome]++;
+
+      // the first access after the release
+      if (edges > 0) begin
+        first_cycles += first_cycle;
+        if (round % 2 == 0) begin
+          apb_access(0, REG_ID, 0, value, slverr, wait_cycles, 1);
+          if (slverr || value !== 32'h4D43_0001)
+            env.fail($sformatf("APB read of ID after an APB reset over %0d edges read %h slverr %b", edges, value,
+                               slverr));
+        end
+        else begin
+          apb_access(0, REG_ERROR_ADDR_LO, 0, value, slverr, wait_cycles, 1);
+          if (slverr || value !== logged[31:0])
+            env.fail($sformatf("APB read of ERROR_ADDR_LO after an APB reset over %0d edges read %h slverr %b, expected %h",
+                               edges, value, slverr, logged[31:0]));
+        end
+        what = {what, first_cycle ? ", next access in the first cycle after the release" :
+                                    ", next access one cycle later"};
+      end
+      $display("APB pulse %0d over %0d edges: %s", round, edges, what);
+      #(20.0 + $urandom_range(40));
+    end
+
+    env.traffic = 0;
+    drain();
+    check_counters();
+    apb_expect(REG_ERROR_ADDR_LO, logged[31:0], "ERROR_ADDR_LO after the APB resets");
+    if (edges == 0) begin
+      $display("APB pulses between edges: %0d, %0d of %0d reads completed across them, at edge %0d to %0d of the access phase as without a pulse",
+               rounds, across, busy_rounds, latency_low, latency_high);
+      if (across < busy_rounds / 2)
+        env.fail($sformatf("APB pulse between edges not exercised: %0d of %0d reads pending across it", across,
+                           busy_rounds));
+    end
+    else begin
+      $display("APB pulses over %0d edges: %0d, reads completed before s %0d, at s %0d, at s+1 %0d, dropped %0d; %0d first accesses in the first cycle after the release",
+               edges, rounds, completed_before, completed_at[0], completed_at[1], abandoned, first_cycles);
+      if (apb_flight[0] - monitored[0] != completed_at[0] || apb_flight[1] - monitored[1] != completed_at[1])
+        env.fail($sformatf("bench: the APB monitor counted %0d and %0d completions at edges s and s+1",
+                           apb_flight[0] - monitored[0], apb_flight[1] - monitored[1]));
+      if (completed_at[0] == 0 || completed_at[1] == 0 || abandoned == 0 || first_cycles == 0)
+        env.fail($sformatf("APB pulse over %0d edges not exercised: %0d reads completed at s, %0d at s+1, %0d dropped, %0d first-cycle accesses",
+                           edges, completed_at[0], completed_at[1], abandoned, first_cycles));
+    end
+  endtask
+
+  // A reset of both domains after power-up while the memory owes a line
+  // read to each of the eight entries. After the sweep a new miss takes an
+  // entry, and the owed read of that entry is answered first. In the order
+  // of the integration notes, presetn rises first and rst_n four cycles
+  // later, the epoch flips and the old data must be dropped. With
+  // core_first set rst_n rises first, while the epoch is 0, and the epoch
+  // stays at the value that the owed reads carry.
+  task automatic test_warm_reset(bit core_first);
+    int rounds = core_first ? 1 : 2;
+
+    for (int round = 0; round < rounds; round++) begin
+      bit           epoch_before = env.epoch;
+      external_read owed[$];
+      external_read stale;
+      bit [39:0]    fresh = env.interleaved(4300 + round, 150 + round);
+      bit [3:0]     new_tid;
+      bit           found = 0;
+      int           id;
+      int           losses;
+      int           reads_before;
+      int           stale_before;
+      int           waited;
+
+      if (core_first && epoch_before != 1'b0)
+        env.fail("bench: warm reset with rst_n released first starts from epoch 1");
+
+      // eight line reads held by the memory
+      drain();
+      env.hold_ext_rsp = 1;
+      reads_before = env.external.read_count;
+      for (int t = 0; t < 8; t++)
+        post(t, CMD_READ, env.interleaved(4200 + 8 * round + t, 140 + t), 0, 8'hFF, id);
+      for (waited = 0; waited < 1000 && env.external.read_count < reads_before + 8; waited++)
+        @(negedge clk);
+      if (env.external.read_count < reads_before + 8)
+        env.fail($sformatf("warm reset %0d not exercised: %0d of 8 line reads sent", round,
+                           env.external.read_count - reads_before));
+      owed = env.external.reads;
+
+      // both domains in reset, then released in one order or the other
+      losses = env.losses;
+      @(negedge clk);
+      #(period_ns * 0.3);
+      rst_n = 1'b0;
+      presetn = 1'b0;
+      repeat (40) @(negedge clk);
+      if (core_first) begin
+        #(period_ns * 0.2);
+        rst_n = 1'b1;
+        repeat (10) @(negedge clk);
+        @(negedge pclk);
+        presetn = 1'b1;
+      end
+      else begin
+        @(negedge pclk);
+        presetn = 1'b1;
+        repeat (4) @(negedge clk);
+        #(period_ns * 0.2);
+        rst_n = 1'b1;
+      end
+      if (env.losses != losses + 1)
+        env.fail($sformatf("bench: warm reset %0d: %0d core resets taken", round, env.losses - losses));
+      clear_offsets();
+
+      // a new miss, whose own line read is answered late
+      env.external.delay_min = 300;
+      env.external.delay_spread = 0;
+      post(0, CMD_READ, fresh, 0, 8'hFF, id);
+      for (waited = 0; waited < 1000 && !found; waited++) begin
+        @(negedge clk);
+        foreach (env.external.reads[k])
+          if (!env.external.reads[k].stale) begin
+            found = 1;
+            new_tid = env.external.reads[k].tid;
+          end
+      end
+      stale = null;
+      foreach (owed[k])
+        if (found && owed[k].tid[2:0] == new_tid[2:0])
+          stale = owed[k];
+      if (stale == null) begin
+        env.fail($sformatf("warm reset %0d not exercised: the new miss to %h sent no line read to an entry with a read owed",
+                           round, fresh[39:6]));
+        env.hold_ext_rsp = 0;
+      end
+      else begin
+        // the owed read of that entry first, the others later
+        foreach (env.external.reads[k])
+          if (env.external.reads[k].stale)
+            env.external.reads[k].due = env.cycle + (env.external.reads[k] == stale ? 0 : 100);
+        stale_before = env.stale_responses_sent;
+        env.hold_ext_rsp = 0;
+        for (waited = 0; waited < 200 && env.stale_responses_sent == stale_before; waited++)
+          @(negedge clk);
+        if (env.stale_responses_sent == stale_before)
+          env.fail($sformatf("warm reset %0d not exercised: the owed read of entry %0d was not answered", round,
+                             new_tid[2:0]));
+        wait_answer(id);
+        if (env.by_id[id].received === stale.data)
+          env.fail($sformatf("warm reset %0d: the new miss to line %h was filled with the stale read data of line %h (tid %h)",
+                             round, fresh[39:6], stale.line, stale.tid));
+        $display("warm reset %0d, %s released first: epoch %0d before and %0d after, 8 line reads owed, new miss to %h with tid %h, owed read of %h with tid %h answered first",
+                 round, core_first ? "rst_n" : "presetn", epoch_before, new_tid[3], fresh[39:6], new_tid, stale.line,
+                 stale.tid);
+      end
+      env.external.delay_min = 4;
+      env.external.delay_spread = 30;
+      drain();
+    end
+    check_counters();
+  endtask
+
+  // ==========================================================================
+  // Every reset case in one run
+  // ==========================================================================
+
+  function automatic int reset_edges(int fallback);
+    int edges;
+    if (!$value$plusargs("reset_edges=%d", edges))
+      edges = fallback;
+    return edges;
+  endfunction
+
+  localparam int RESET_CASES = 13;
+
+  string       case_name = "";
+  int unsigned case_seed;
+  longint      case_start;
+  int          case_errors;
+  int          case_losses;
+
+  function automatic void report_case(string outcome);
+    $display("case %s (seed %0d): %s, %0d errors in %0d cycles, %0d core resets", case_name, case_seed, outcome,
+             env.errors - case_errors, env.cycle - case_start, env.losses - case_losses);
+  endfunction
+
+  // The cases of the separate reset runs, in their order and each with the
+  // seed of its run. Before each case both random streams take that seed,
+  // the knobs return to their defaults and both domains go through the
+  // power-up reset, so that the case starts as its own run does. Nothing is
+  // owed after the drain that ends a case, so the power-up release order is
+  // safe here, and it sets the epoch to 0.
+  task automatic test_resets();
+    string       names[RESET_CASES] = '{"core_reset", "apb_reset", "coherence_reset", "short_reset1",
+                                        "short_reset2", "core_pulse0", "core_pulse1", "core_pulse2",
+                                        "core_pulse3", "apb_pulse0", "apb_pulse1", "apb_pulse2",
+                                        "warm_reset"};
+    int unsigned seeds[RESET_CASES] = '{7, 8, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 14};
+
+    for (int k = 0; k < RESET_CASES; k++) begin
+      case_name   = names[k];
+      case_seed   = seeds[k];
+      case_start  = env.cycle;
+      case_errors = env.errors;
+      case_losses = env.losses;
+      void'($urandom(case_seed));
+      edge_seed   = case_seed;
+      edge_seeded = 0;
+      env.default_knobs();
+      test_mode = 1'b0;
+      power_up();
+
+      case (k)
+        0:          test_core_reset();
+        1:          test_apb_reset();
+        2:          test_coherence_reset(-1);
+        3, 4:       test_coherence_reset(k - 2);
+        5, 6, 7, 8: test_core_pulse(k - 5);
+        9, 10, 11:  test_apb_pulse(k - 9);
+        default:    test_warm_reset(0);
+      endcase
+      drain();
+      report_case(env.errors == case_errors ? "pass" : "FAIL");
+      case_name = "";
+    end
+  endtask
+
   // ==========================================================================
   // Sustained workload
   // ==========================================================================
@@ -2394,7 +2941,11 @@ module memcache_tb #(
       "apb_reset":       test_apb_reset();
       "workload":        test_workload();
       "reservations":    test_reservations();
-      "coherence_reset": test_coherence_reset();
+      "coherence_reset": test_coherence_reset(reset_edges(-1));
+      "core_pulse":      test_core_pulse(reset_edges(1));
+      "apb_pulse":       test_apb_pulse(reset_edges(1));
+      "warm_reset":      test_warm_reset($test$plusargs("core_release_first"));
+      "resets":          test_resets();
       default:           env.fail($sformatf("unknown test %s", test));
     endcase
     drain();
@@ -2417,6 +2968,8 @@ module memcache_tb #(
   end
 
   task automatic finish_run();
+    if (case_name != "")
+      report_case("FAIL, cut short");
     $display("test %s seed %0d: %0d cycles, %0d requests, %0d updates, %0d invalidates, %0d broadcasts, %0d cleanups (%0d after a message met a read)",
              test, seed, env.cycle, env.accepted, env.coh_counts[0], env.coh_counts[1], env.coh_counts[2],
              env.cleanups_sent, env.rule4_cleanups);
diff --git a/tb/memcache_tb_pkg.sv b/tb/memcache_tb_pkg.sv
index f249f99..39ff974 100644
--- a/tb/memcache_tb_pkg.sv
+++ b/tb/memcache_tb_pkg.sv
@@ -16,6 +16,21 @@ package memcache_tb_pkg;
   localparam bit [1:0] KIND_INVALIDATE = 2'd1;
   localparam bit [1:0] KIND_BROADCAST  = 2'd2;
 
+  // core ports, in the order of the transfer counts
+  localparam int PORTS = 7;
+
+  function automatic string port_name(int port);
+    case (port)
+      0:       return "req";
+      1:       return "rsp";
+      2:       return "rsp_ack";
+      3:       return "coh";
+      4:       return "coh_ack";
+      5:       return "ext_req";
+      default: return "ext_rsp";
+    endcase
+  endfunction
+
   function automatic bit [7:0] srcid_of(int l1);
     return (l1 == L1S - 1) ? 8'hD6 : 8'(l1 + 1);
   endfunction
@@ -82,6 +97,7 @@ package memcache_tb_pkg;
     bit          accepted = 0;
     bit          answered = 0;
     answer_t     answer;
+    bit [511:0]  received = '0;
     write_record write;
   endclass
 
@@ -225,6 +241,8 @@ package memcache_tb_pkg;
     // ------------------------------------------------------------------------
 
     logic         rst_n = 0;
+    logic         presetn = 0;
+    logic         test_mode = 0;
     logic         req_ready = 0;
     logic         rsp_valid = 0;
     logic [255:0] rsp_data = '0;
@@ -307,19 +325,61 @@ package memcache_tb_pkg;
     int          evict_percent = 0;
     int          max_copies = 24;
 
+    // knobs as declared, for a test that runs several cases
+    function void default_knobs();
+      rsp_ready_percent      = 100;
+      rsp_ack_ready_percent  = 100;
+      coh_ready_percent      = 100;
+      ext_req_ready_percent  = 100;
+      req_gap_percent        = 0;
+      ack_delay_max          = 0;
+      hold_rsp_ready_low     = 0;
+      hold_rsp_ack_ready_low = 0;
+      hold_coh_ready_low     = 0;
+      hold_ext_rsp           = 0;
+      traffic                = 0;
+      traffic_percent        = 60;
+      pool.delete();
+      code_pool.delete();
+      lock_pool.delete();
+      weight_read            = 40;
+      weight_write           = 35;
+      weight_ll              = 8;
+      weight_sc              = 8;
+      weight_error           = 2;
+      evict_percent          = 0;
+      max_copies             = 24;
+      log_messages           = 0;
+      message_log.delete();
+      count_window           = 0;
+      external.delay_min     = 4;
+      external.delay_spread  = 30;
+    endfunction
+
     // ------------------------------------------------------------------------
     // State of the checks
     // ------------------------------------------------------------------------
 
     bit           judging = 0;
-    bit           powered_up_once = 0;
-    int           reset_edges = 0;
     longint       release_cycle = 0;
     bit           released = 0;
     bit           sweep_ended = 0;
     bit           first_access_pending = 0;
     longint       sweep_cycles = 0;
 
+    // rst_n as the first synchronizer stage sampled it at the last two edges
+    bit           low_before = 0;
+    bit           low_two_before = 0;
+    longint       pulse_start = 0;
+    int           losses = 0;
+    int           lost_requests = 0;
+    int           first_accesses = 0;
+
+    // transfers at edges s and s+1 of a core reset, per port
+    int           pulse_flight[2][PORTS];
+    int           total_flight[2][PORTS];
+    longint       port_transfers[PORTS];
+
     bit           rsp_in_line = 0;
     bit [7:0]     rsp_line_srcid = '0;
     bit [3:0]     rsp_line_tid = '0;
@@ -517,8 +577,12 @@ package memcache_tb_pkg;
     // Core reset
     // ------------------------------------------------------------------------
 
-    function void core_reset();
-      // everything in flight is lost; the L1s drop their copies
+    // The logic takes its reset: everything in flight is lost, and the
+    // cluster's reset drops the L1 copies.
+    function void take_core_reset();
+      losses++;
+      lost_requests += outstanding.num();
+      judging = 1;
       foreach (outstanding[key])
         outstanding[key].answered = 1;
       outstanding.delete();
@@ -578,105 +642,147 @@ package memcache_tb_pkg;
 
     // The epoch flips at the release, or is set to 0 while the APB reset
     // is still held.
-    function void core_release(bit apb_in_reset);
-      epoch = (apb_in_reset || !powered_up) ? 1'b0 : ~epoch;
+    function void release_core();
+      epoch = (presetn !== 1'b1 || !powered_up) ? 1'b0 : ~epoch;
       powered_up = 1;
+      released = 1;
+      sweep_ended = 0;
+      release_cycle = cycle;
+      first_access_pending = 1;
     endfunction
 
     // ------------------------------------------------------------------------
     // One clock edge
     // ------------------------------------------------------------------------
 
+    // The first synchronizer stage samples rst_n at edge s first. The ports
+    // close after edge s+1 and the logic takes its reset at s+2, so the
+    // transfers of s and s+1 are in flight and lost. With test_mode at 1 the
+    // logic takes its reset at edge s itself.
     function void step();
-      bit req_fire = 0;
-      bit rsp_fire = 0;
-      bit ack_fire = 0;
-      bit coh_fire = 0;
-      bit coh_ack_fire = 0;
-      bit ext_req_fire = 0;
-      bit ext_rsp_fire = 0;
+      bit fire[PORTS];
+      bit low = rst_n !== 1'b1;
+      bit closed = 0;
+      bit in_flight = 0;
+      bit reset_now = 0;
+      bit release_now = 0;
 
       cycle++;
-      check_reset_window();
+      if (low && !low_before) begin
+        pulse_start = cycle;
+        foreach (pulse_flight[k, p])
+          pulse_flight[k][p] = 0;
+      end
+      if (test_mode === 1'b1) begin
+        closed = low_before || low_two_before;
+        in_flight = low && !closed;
+        reset_now = in_flight;
+      end
+      else begin
+        closed = low_two_before;
+        in_flight = (low || low_before) && !closed;
+        reset_now = low_before && !closed;
+      end
+      release_now = !low && low_before;
+      low_two_before = low_before;
+      low_before = low;
 
-      if (!judging || rst_n !== 1'b1) begin
+      check_reset_window(closed);
+
+      if (!judging || closed) begin
         last_rsp_hold = 0;
         last_ack_hold = 0;
         last_coh_hold = 0;
         last_ext_hold = 0;
+        end_edge(reset_now, release_now);
         compute_drive();
         return;
       end
 
       check_known();
-      req_fire     = drive_req_valid && req_ready === 1'b1;
-      rsp_fire     = rsp_valid === 1'b1 && drive_rsp_ready;
-      ack_fire     = rsp_ack_valid === 1'b1 && drive_rsp_ack_ready;
-      coh_fire     = coh_valid === 1'b1 && drive_coh_ready;
-      coh_ack_fire = drive_coh_ack_valid && coh_ack_ready === 1'b1;
-      ext_req_fire = ext_req_valid === 1'b1 && drive_ext_req_ready;
-      ext_rsp_fire = drive_ext_rsp_valid && ext_rsp_ready === 1'b1;
+      fire[0] = drive_req_valid && req_ready === 1'b1;
+      fire[1] = rsp_valid === 1'b1 && drive_rsp_ready;
+      fire[2] = rsp_ack_valid === 1'b1 && drive_rsp_ack_ready;
+      fire[3] = coh_valid === 1'b1 && drive_coh_ready;
+      fire[4] = drive_coh_ack_valid && coh_ack_ready === 1'b1;
+      fire[5] = ext_req_valid === 1'b1 && drive_ext_req_ready;
+      fire[6] = drive_ext_rsp_valid && ext_rsp_ready === 1'b1;
+      foreach (fire[p])
+        if (fire[p]) begin
+          port_transfers[p]++;
+          if (in_flight) begin
+            pulse_flight[cycle != pulse_start][p]++;
+            total_flight[cycle != pulse_start][p]++;
+          end
+        end
 
-      check_stable(rsp_fire, ack_fire, coh_fire, ext_req_fire);
+      check_stable(fire[1], fire[2], fire[3], fire[5]);
 
       if (first_access_pending && req_ready === 1'b1) begin
         first_access_pending = 0;
-        if (!req_fire)
+        if (!fire[0])
           fail("request not taken in the first ready cycle after the reset");
+        else
+          first_accesses++;
       end
 
       // answers are judged before this edge's acknowledgments count
-      if (ack_fire)
+      if (fire[2])
         take_answer();
-      if (coh_ack_fire)
+      if (fire[4])
         take_coh_ack();
-      if (coh_fire)
+      if (fire[3])
         take_coherence();
-      if (req_fire)
+      if (fire[0])
         take_request();
-      if (rsp_fire)
+      if (fire[1])
         take_beat();
-      if (ext_req_fire)
+      if (fire[5])
         take_external_request();
-      if (ext_rsp_fire)
+      if (fire[6])
         take_external_beat();
 
       if (traffic)
         generate_traffic();
       evict_some();
+      end_edge(reset_now, release_now);
       compute_drive();
     endfunction
 
+    function void end_edge(bit reset_now, bit release_now);
+      if (reset_now)
+        take_core_reset();
+      if (release_now)
+        release_core();
+    endfunction
+
     // ------------------------------------------------------------------------
     // Reset window: nothing moves while the core domain is in reset or sweeps
     // ------------------------------------------------------------------------
 
-    function void check_reset_window();
-      if (rst_n !== 1'b1) begin
-        reset_edges++;
-        released = 0;
-        // Random start states hold until the reset has acted. At power-up
-        // no falling edge of rst_n is simulated, so the synchronizer takes
-        // its reset at a clock edge instead and the check starts later.
-        if (reset_edges >= (powered_up_once ? 2 : 4)) begin
-          judging = 1;
-          if (rsp_valid !== 1'b0 || rsp_ack_valid !== 1'b0 || coh_valid !== 1'b0 || ext_req_valid !== 1'b0)
-            fail("an output valid is not low during the core reset");
-          if (req_ready !== 1'b0 || coh_ack_ready !== 1'b0 || ext_rsp_ready !== 1'b0)
-            fail("an input ready is not low during the core reset");
-        end
-        return;
-      end
-      if (reset_edges > 0 && !released) begin
-        released = 1;
-        sweep_ended = 0;
-        release_cycle = cycle;
-        first_access_pending = 1;
-        powered_up_once = 1;
-      end
-      reset_edges = 0;
+    function void check_reset_window(bit closed);
+      string open_ports = "";
       if (!judging)
         return;
+      if (closed) begin
+        if (req_ready !== 1'b0)
+          open_ports = {open_ports, " req_ready"};
+        if (rsp_valid !== 1'b0)
+          open_ports = {open_ports, " rsp_valid"};
+        if (rsp_ack_valid !== 1'b0)
+          open_ports = {open_ports, " rsp_ack_valid"};
+        if (coh_valid !== 1'b0)
+          open_ports = {open_ports, " coh_valid"};
+        if (coh_ack_ready !== 1'b0)
+          open_ports = {open_ports, " coh_ack_ready"};
+        if (ext_req_valid !== 1'b0)
+          open_ports = {open_ports, " ext_req_valid"};
+        if (ext_rsp_ready !== 1'b0)
+          open_ports = {open_ports, " ext_rsp_ready"};
+        if (open_ports != "")
+          fail($sformatf("port open at edge s+%0d of the core reset:%s", cycle - pulse_start, open_ports));
+        return;
+      end
       if (released && !sweep_ended) begin
         if (req_ready === 1'b1) begin
           sweep_ended = 1;
@@ -1305,6 +1411,7 @@ package memcache_tb_pkg;
       end
       if (beat == 0)
         request.first_beat_cycle = cycle;
+      request.received[256*beat +: 256] = rsp_data;
       if (rsp_error !== request.answer.error)
         fail($sformatf("rsp_error %b for %h/%0d addr %h", rsp_error, srcid, tid, request.address));
       if (rsp_data !== request.answer.line[256*beat +: 256])
