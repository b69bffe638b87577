--- a/tb/dundalk_kpr_tb.sv
+++ b/tb/dundalk_kpr_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] REG_STATUS = 12'h00C;
   localparam logic [11:0] REG_KEYPOINTS = 12'h010;
   localparam logic [11:0] REG_DROPS = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h4B50_5231;
+  localparam logic [31:0] ID_VALUE = 32'h4B50_5232;
   localparam logic [15:0] CONTRAST_RESET = 16'h0040;
   localparam logic [15:0] EDGE_RESET = 16'h0C1A;
 
@@ -47,6 +47,16 @@
   localparam int STATUS_REFINE = 1;
   localparam int STATUS_PUSH_BUSY = 2;
   localparam int STATUS_CORE_RESET = 3;
+  localparam int STATUS_KP_OFFERED = 4;
+
+  // KEYPOINTS holds a transfer from the second clk edge after it, and a read returns the core's count of at
+  // most four hclk cycles earlier. STATUS[4] read at hclk edge n is kp_valid as sampled at edge n - 3 or n - 2.
+  localparam int COUNT_EDGES = 2;
+  localparam int COUNTER_READ_CYCLES = 4;
+  localparam int OFFERED_OLD_EDGES = 3;
+  localparam int OFFERED_NEW_EDGES = 2;
+  localparam int EDGE_HISTORY = 256;
+  localparam int TRANSFER_LOG = 1024;
 
   localparam int OUTCOME_KEYPOINT = 0;
   localparam int OUTCOME_OUT_OF_RANGE = 6;
@@ -131,6 +141,11 @@
   realtime     clk_edge_time;
   realtime     hclk_edge_time;
   realtime     bus_reset_fall_time;
+  int          hclk_count;
+  realtime     hclk_time_at [0:EDGE_HISTORY-1];
+  logic        offered_at [0:EDGE_HISTORY-1];
+  logic        core_reset_at [0:EDGE_HISTORY-1];
+  logic        core_reset_seen;
 
   // case files
   string       case_name [0:CASE_SLOTS-1];
@@ -187,6 +202,9 @@
   logic [63:0] kp_data_seen;
   int          kp_first_cycle;
   int          last_kp_valid_cycle;
+  logic        kp_pulse;
+  realtime     kp_transfer_time [0:TRANSFER_LOG-1];
+  int          kp_transfer_count;
 
   // expected keypoints
   logic [63:0] pool_word [0:POOL_MAX-1];
@@ -211,6 +229,7 @@
   logic [31:0] transfer_rdata [0:TRANSFERS_MAX-1];
   logic        transfer_error [0:TRANSFERS_MAX-1];
   int          transfer_stalls [0:TRANSFERS_MAX-1];
+  int          transfer_edge [0:TRANSFERS_MAX-1];
   logic        ahb_aborted;
 
   // failure and pass
@@ -288,6 +307,21 @@
 
   always @(posedge hclk) begin
     hclk_edge_time = $realtime;
+    hclk_count = hclk_count + 1;
+    hclk_time_at[hclk_count % EDGE_HISTORY] = $realtime;
+    offered_at[hclk_count % EDGE_HISTORY] = kp_valid === 1'b1 && hresetn === 1'b1;
+    core_reset_at[hclk_count % EDGE_HISTORY] = core_reset_seen || rst_n !== 1'b1;
+    core_reset_seen = 0;
+  end
+
+  // core reset between hclk edges
+  always @(negedge rst_n) begin
+    core_reset_seen = 1;
+  end
+
+  // KEYPOINTS counts from the release
+  always @(posedge rst_n) begin
+    kp_transfer_count = 0;
   end
 
   task automatic tick();
@@ -430,6 +464,8 @@
       #(DRIVE_NS);
       taken = kp_valid_seen && kp_ready;
       if (taken) begin
+        kp_transfer_time[kp_transfer_count % TRANSFER_LOG] = clk_edge_time;
+        kp_transfer_count = kp_transfer_count + 1;
         keypoint_taken(kp_data_seen, kp_first_cycle);
       end else if (kp_valid_seen && monitors_on && !core_reset_window) begin
         if (!kp_valid) begin
@@ -443,7 +479,10 @@
       end
       kp_valid_seen = kp_valid === 1'b1 && ports_live;
       kp_data_seen = kp_data;
-      if (kp_hold_low || !ports_live) begin
+      if (kp_pulse && ports_live) begin
+        kp_ready = 1;
+        kp_pulse = 0;
+      end else if (kp_hold_low || !ports_live) begin
         kp_ready = 0;
       end else begin
         kp_ready = random_below(100) >= kp_stall_percent;
@@ -802,6 +841,7 @@
     transfer_rdata[transfer_count] = 0;
     transfer_error[transfer_count] = 0;
     transfer_stalls[transfer_count] = 0;
+    transfer_edge[transfer_count] = 0;
     transfer_count = transfer_count + 1;
   endtask
 
@@ -828,6 +868,9 @@
           if (hresp) begin
             transfer_error[data_index] = 1;
           end
+          if (hreadyout) begin
+            check_register_read(data_index);
+          end
           if (!hreadyout) begin
             transfer_stalls[data_index] = transfer_stalls[data_index] + 1;
           end
@@ -860,6 +903,7 @@
         ahb_sync();
         if (ready_now) begin
           if (address_index < transfer_count) begin
+            transfer_edge[address_index] = hclk_count;
             data_index = address_index;
             address_index = address_index + 1;
           end else begin
@@ -872,6 +916,70 @@
     ahb_idle();
   endtask
 
+  // KEYPOINTS and STATUS[4] against the keypoint port
+
+  function automatic int kp_transfers_by(input realtime limit);
+    int count;
+    count = kp_transfer_count;
+    while (count > 0 && count > kp_transfer_count - TRANSFER_LOG + 1 && kp_transfer_time[(count - 1) % TRANSFER_LOG] > limit) begin
+      count = count - 1;
+    end
+    return count;
+  endfunction
+
+  function automatic logic core_reset_near(input int edge_index, input int edges);
+    int index;
+    logic seen;
+    seen = 0;
+    for (index = edge_index - edges; index <= edge_index; index++) begin
+      if (index >= 0 && core_reset_at[index % EDGE_HISTORY]) begin
+        seen = 1;
+      end
+    end
+    return seen;
+  endfunction
+
+  task automatic check_keypoints_read(input logic [31:0] data, input int edge_index);
+    realtime edge_time;
+    int newest;
+    int oldest;
+    edge_time = hclk_time_at[edge_index % EDGE_HISTORY];
+    newest = kp_transfers_by(edge_time - (COUNT_EDGES - 0.25) * period_ns);
+    oldest = kp_transfers_by(edge_time - (COUNT_EDGES + 0.25) * period_ns - COUNTER_READ_CYCLES * 2.0 * period_ns);
+    // a read as the core reset asserts may return any bit cleared
+    if (core_reset_near(edge_index, COUNTER_READ_CYCLES + 2)) begin
+      oldest = 0;
+    end
+    if (data[31:16] != 0 || int'(data[15:0]) < oldest % 65536 || int'(data[15:0]) > newest % 65536) begin
+      fail($sformatf("KEYPOINTS read %0d with %0d to %0d keypoints transferred", data, oldest, newest));
+    end
+  endtask
+
+  task automatic check_status_read(input logic [31:0] data, input int edge_index);
+    logic offered_old;
+    logic offered_new;
+    offered_old = offered_at[(edge_index - OFFERED_OLD_EDGES) % EDGE_HISTORY];
+    offered_new = offered_at[(edge_index - OFFERED_NEW_EDGES) % EDGE_HISTORY];
+    if (data[31:5] != 0) begin
+      fail($sformatf("STATUS %08h has bits above 4 set", data));
+    end else if (data[STATUS_CORE_RESET] && data[STATUS_KP_OFFERED]) begin
+      fail($sformatf("STATUS %08h: bit 4 set while the core is in reset", data));
+    end else if (!data[STATUS_CORE_RESET] && data[STATUS_KP_OFFERED] !== offered_old && data[STATUS_KP_OFFERED] !== offered_new && !(data[STATUS_KP_OFFERED] == 0 && core_reset_near(edge_index, OFFERED_OLD_EDGES + 1))) begin
+      fail($sformatf("STATUS %08h: bit 4 read %b, kp_valid was %b and %b three and two hclk edges before", data, data[STATUS_KP_OFFERED], offered_old, offered_new));
+    end
+  endtask
+
+  // checked as the data phase ends, before a later core reset clears the transfer count
+  task automatic check_register_read(input int index);
+    if (transfer_selected[index] && transfer_type[index][1] && !transfer_write[index] && !transfer_error[index] && transfer_edge[index] > OFFERED_OLD_EDGES) begin
+      if (transfer_address[index][11:2] == REG_KEYPOINTS[11:2]) begin
+        check_keypoints_read(transfer_rdata[index], transfer_edge[index]);
+      end else if (transfer_address[index][11:2] == REG_STATUS[11:2]) begin
+        check_status_read(transfer_rdata[index], transfer_edge[index]);
+      end
+    end
+  endtask
+
   task automatic ahb_expect_okay(input int index, input string what);
     if (!ahb_aborted && (transfer_error[index] || transfer_stalls[index] != 0)) begin
       fail($sformatf("%s: expected a zero-wait OKAY response (hresp %b, %0d wait states)", what, transfer_error[index], transfer_stalls[index]));
@@ -1283,6 +1391,119 @@
     end
   endtask
 
+  // held keypoints and resets in a transfer
+
+  function automatic int find_offered(input int slot, input int skip);
+    int index;
+    int seen;
+    int found;
+    logic [63:0] keypoint;
+    seen = 0;
+    found = -1;
+    for (index = 0; index < case_words[slot] && found < 0; index++) begin
+      keypoint = outcome_keypoint(slot, index);
+      if (outcome_kind(slot, index) == OUTCOME_KEYPOINT && outcome_iterations(slot, index) == 1 && keypoint[60:45] >= contrast_high) begin
+        if (seen == skip) begin
+          found = index;
+        end
+        seen = seen + 1;
+      end
+    end
+    return found;
+  endfunction
+
+  task automatic queue_offered(input int slot, input int skip);
+    int index;
+    index = find_offered(slot, skip);
+    if (index < 0) begin
+      fail($sformatf("case %s has too few first-solve keypoints above the contrast threshold", case_name[slot]));
+    end
+    queue_candidate(slot, index, 0);
+  endtask
+
+  task automatic read_burst(input logic [11:0] address, input int count);
+    int index;
+    ahb_begin();
+    for (index = 0; index < count; index++) begin
+      ahb_add(1, 0, TRANS_NONSEQ, address, SIZE_WORD, 0, 0);
+    end
+    ahb_sync();
+    ahb_run();
+    for (index = 0; index < count; index++) begin
+      ahb_expect_okay(index, $sformatf("read %03h in a burst", address));
+    end
+  endtask
+
+  task automatic hold_keypoints(input int slot, input int count, input int skip);
+    int index;
+    int start;
+    kp_hold_low = 1;
+    for (index = 0; index < count; index++) begin
+      queue_offered(slot, skip + index);
+    end
+    start = cycle;
+    while (!kp_valid && cycle - start < 400) begin
+      tick();
+    end
+    if (!kp_valid) begin
+      fail("no keypoint offered behind the held port");
+    end
+    ticks(ISSUE_INTERVAL * count + 8);
+  endtask
+
+  // kp_ready rises for one transfer, and the resets assert before its edge
+  task automatic reset_in_transfer(input logic core, input logic bus, input real delay_ns, output int fall_cycle);
+    kp_pulse = 1;
+    tick();
+    if (kp_valid !== 1'b1 || kp_ready !== 1'b1) begin
+      fail("bench: no keypoint transfer under way for the reset");
+    end
+    #(delay_ns);
+    fall_cycle = cycle;
+    if (core) begin
+      core_reset_assert();
+    end
+    if (bus) begin
+      bus_reset_assert();
+    end
+  endtask
+
+  // STATUS with every third read of KEYPOINTS
+  task automatic mixed_burst(input int count);
+    int index;
+    ahb_begin();
+    for (index = 0; index < count; index++) begin
+      ahb_add(1, 0, TRANS_NONSEQ, (index % 3 == 2) ? REG_KEYPOINTS : REG_STATUS, SIZE_WORD, 0, 0);
+    end
+    ahb_run();
+    for (index = 0; index < count; index++) begin
+      ahb_expect_okay(index, "read across a reset");
+    end
+  endtask
+
+  // the core reset seen on the bus, counters cleared, both bits clear at the end
+  task automatic check_reset_burst(input string what);
+    int index;
+    int last_status;
+    logic in_reset_seen;
+    in_reset_seen = 0;
+    last_status = -1;
+    for (index = 0; index < transfer_count; index++) begin
+      if (transfer_address[index] == REG_STATUS) begin
+        in_reset_seen = in_reset_seen | transfer_rdata[index][STATUS_CORE_RESET];
+        last_status = index;
+      end else if (in_reset_seen && transfer_rdata[index] !== 0) begin
+        fail($sformatf("%s: KEYPOINTS %0d after STATUS[3] read 1", what, transfer_rdata[index]));
+      end
+    end
+    if (!in_reset_seen) begin
+      fail($sformatf("%s: STATUS[3] never read 1", what));
+    end
+    if (transfer_rdata[last_status][STATUS_CORE_RESET] !== 1'b0 || transfer_rdata[last_status][STATUS_KP_OFFERED] !== 1'b0 || transfer_rdata[last_status][STATUS_TILE_ERROR] !== 1'b0) begin
+      fail($sformatf("%s: STATUS %08h after the release", what, transfer_rdata[last_status]));
+    end
+  endtask
+
   // keypoint back-pressure
 
   task automatic test_backpressure();
@@ -1313,18 +1534,60 @@
     if (!kp_valid) begin
       fail("backpressure: no keypoint offered");
     end
-    ticks(220);
+    while (cycle - start < 220) begin
+      read_burst(REG_KEYPOINTS, 8);
+    end
     ahb_read(REG_KEYPOINTS, keypoints);
-    if (keypoints[15:0] != OUTPUT_CREDITS) begin
-      fail($sformatf("backpressure: %0d keypoints written while the port was held, expected %0d", keypoints[15:0], OUTPUT_CREDITS));
+    if (keypoints[15:0] != 0) begin
+      fail($sformatf("backpressure: KEYPOINTS %0d while the port was held, expected 0", keypoints[15:0]));
     end
     if (received_count != 0) begin
       fail("backpressure: keypoint taken while kp_ready was low");
     end
+
+    // single transfers counted while the FIFO stays full
+    for (index = 0; index < 4; index++) begin
+      fork
+        read_burst(REG_KEYPOINTS, 12);
+        begin
+          ticks(3 + index);
+          kp_pulse = 1;
+        end
+      join
+    end
+    ahb_read(REG_KEYPOINTS, keypoints);
+    if (keypoints[15:0] != 4 || received_count != 4) begin
+      fail($sformatf("backpressure: KEYPOINTS %0d after %0d single transfers, expected 4", keypoints[15:0], received_count));
+    end
     kp_hold_low = 0;
     kp_stall_percent = 0;
     wait_done(batch_timeout(), "backpressure released");
 
+    // STATUS[4] as kp_valid rises and falls, one keypoint at a time
+    for (index = 0; index < 4; index++) begin
+      kp_hold_low = 1;
+      queue_offered(0, index);
+      ticks(8 + index);
+      read_burst(REG_STATUS, 30);
+      if (!kp_valid) begin
+        fail("backpressure: single keypoint not offered");
+      end
+      check_status(STATUS_KP_OFFERED, 1, "backpressure: keypoint offered");
+      fork
+        read_burst(REG_STATUS, 12);
+        begin
+          ticks(2 + index);
+          kp_pulse = 1;
+        end
+      join
+      if (kp_valid) begin
+        fail("backpressure: kp_valid still high after the only keypoint left");
+      end
+      check_status(STATUS_KP_OFFERED, 0, "backpressure: FIFO empty");
+    end
+    kp_hold_low = 0;
+    wait_done(batch_timeout(), "backpressure single keypoints");
+
     // mixed outcomes under heavy stalls
     kp_stall_percent = 85;
     cand_gap_percent = 10;
@@ -1722,6 +1985,24 @@
     queue_range(0, 0, 16, 1);
     wait_done(batch_timeout(), "after a reset in test mode");
     wait_tile_ready(400);
+
+    // during a keypoint transfer, with reads across the reset and from the first hclk cycle after it
+    load_tile(0, 0);
+    hold_keypoints(0, 3, 0);
+    fork
+      begin
+        ahb_sync();
+        mixed_burst(30);
+      end
+      begin
+        ticks(4);
+        reset_in_transfer(1, 0, 0.0, fall_cycle);
+        core_reset_settle(1);
+        core_reset_release(fall_cycle);
+      end
+    join
+    check_reset_burst("core reset in a keypoint transfer");
+    kp_hold_low = 0;
   endtask
 
   // AHB reset
@@ -1729,6 +2010,8 @@
   task automatic test_ahb_reset();
     int push_bus_cycles;
     int offset;
+    int index;
+    int fall_cycle;
     logic [15:0] contrast_old;
     logic [15:0] contrast_new;
     logic [15:0] contrast_check;
@@ -1775,6 +2058,8 @@
     ahb_add(1, 1, TRANS_NONSEQ, REG_CONTRAST, SIZE_WORD, {16'd0, contrast_check}, 0);
     ahb_add(1, 0, TRANS_NONSEQ, REG_CONTRAST, SIZE_WORD, 0, 0);
     ahb_add(1, 0, TRANS_NONSEQ, REG_EDGE, SIZE_WORD, 0, 0);
+    ahb_add(1, 0, TRANS_NONSEQ, REG_STATUS, SIZE_WORD, 0, 0);
+    ahb_add(1, 0, TRANS_NONSEQ, REG_KEYPOINTS, SIZE_WORD, 0, 0);
     ahb_run();
     ahb_expect_okay(0, "first write after hresetn");
     if (transfer_rdata[2] !== {16'd0, EDGE_RESET}) begin
@@ -1806,6 +2091,8 @@
         ahb_begin();
         ahb_add(1, 0, TRANS_NONSEQ, REG_CONTRAST, SIZE_WORD, 0, 0);
         ahb_add(1, 0, TRANS_NONSEQ, REG_ID, SIZE_WORD, 0, 0);
+        ahb_add(1, 0, TRANS_NONSEQ, REG_STATUS, SIZE_WORD, 0, 0);
+        ahb_add(1, 0, TRANS_NONSEQ, REG_KEYPOINTS, SIZE_WORD, 0, 0);
         ahb_run();
         ahb_expect_okay(0, "first read after hresetn");
         if (transfer_rdata[0] !== {16'd0, CONTRAST_RESET} || transfer_rdata[1] !== ID_VALUE) begin
@@ -1832,12 +2119,39 @@
     queue_range(0, 0, 1, 1);
     wait_done(batch_timeout(), "ahb_reset end of tile");
     wait_tile_ready(400);
+
+    // during a keypoint transfer, then STATUS[4] from the first hclk cycle after the release
+    set_thresholds(CONTRAST_RESET, EDGE_RESET);
+    load_tile(0, 0);
+    hold_keypoints(0, 3, 0);
+    reset_in_transfer(0, 1, 0.0, fall_cycle);
+    bus_reset_release();
+    ahb_begin();
+    for (index = 0; index < 8; index++) begin
+      ahb_add(1, 0, TRANS_NONSEQ, REG_STATUS, SIZE_WORD, 0, 0);
+    end
+    ahb_add(1, 0, TRANS_NONSEQ, REG_KEYPOINTS, SIZE_WORD, 0, 0);
+    ahb_add(1, 0, TRANS_NONSEQ, REG_ID, SIZE_WORD, 0, 0);
+    ahb_run();
+    for (index = 0; index < transfer_count; index++) begin
+      ahb_expect_okay(index, "read after hresetn in a keypoint transfer");
+    end
+    if (transfer_rdata[0][STATUS_KP_OFFERED] !== 1'b0 || transfer_rdata[7][STATUS_KP_OFFERED] !== 1'b1) begin
+      fail($sformatf("ahb_reset: STATUS[4] read %b in the first hclk cycle after hresetn and %b in the eighth, expected 0 and 1", transfer_rdata[0][STATUS_KP_OFFERED], transfer_rdata[7][STATUS_KP_OFFERED]));
+    end
+    if (transfer_rdata[8] !== 32'(kp_transfer_count % 65536) || transfer_rdata[9] !== ID_VALUE) begin
+      fail($sformatf("ahb_reset: KEYPOINTS %0d and ID %08h after hresetn, %0d keypoints transferred", transfer_rdata[8], transfer_rdata[9], kp_transfer_count));
+    end
+    wait_push_done();
+    kp_hold_low = 0;
+    wait_done(batch_timeout(), "after AHB reset in a keypoint transfer");
   endtask
 
   // both resets together from a random state
 
   task automatic test_resets();
     int round;
+    int index;
     int fall_cycle;
     int busy;
     logic [15:0] contrast_first;
@@ -1874,6 +2188,8 @@
           ahb_add(1, 1, TRANS_NONSEQ, REG_EDGE, SIZE_WORD, {16'd0, case_edge(0)}, 0);
           ahb_add(1, 0, TRANS_NONSEQ, REG_CONTRAST, SIZE_WORD, 0, 0);
           ahb_add(1, 0, TRANS_NONSEQ, REG_ID, SIZE_WORD, 0, 0);
+          ahb_add(1, 0, TRANS_NONSEQ, REG_STATUS, SIZE_WORD, 0, 0);
+          ahb_add(1, 0, TRANS_NONSEQ, REG_KEYPOINTS, SIZE_WORD, 0, 0);
           ahb_run();
           ahb_expect_okay(0, "first write after hresetn");
           if (transfer_rdata[2] !== {16'd0, contrast_first} || transfer_rdata[3] !== ID_VALUE) begin
@@ -1899,6 +2215,32 @@
       wait_done(batch_timeout(), $sformatf("resets round %0d", round));
       wait_tile_ready(400);
     end
+
+    // both during a keypoint transfer, with reads from the first hclk cycle after hresetn
+    set_thresholds(case_contrast(0), case_edge(0));
+    load_tile(0, 0);
+    hold_keypoints(0, 3, random_below(4));
+    reset_in_transfer(1, 1, random_below(4000) / 1000.0, fall_cycle);
+    fork
+      begin
+        bus_reset_release();
+        mixed_burst(18);
+      end
+      begin
+        core_reset_settle(1);
+        core_reset_release(fall_cycle);
+      end
+    join
+    for (index = 0; index < transfer_count; index++) begin
+      if (transfer_address[index] == REG_KEYPOINTS && transfer_rdata[index] !== 0) begin
+        fail($sformatf("resets: KEYPOINTS %0d after both resets", transfer_rdata[index]));
+      end
+      if (transfer_address[index] == REG_STATUS && transfer_rdata[index][STATUS_KP_OFFERED] !== 1'b0) begin
+        fail($sformatf("resets: STATUS %08h after both resets", transfer_rdata[index]));
+      end
+    end
+    check_reset_burst("both resets in a keypoint transfer");
+    kp_hold_low = 0;
   endtask
 
   // AHB-Lite slave
@@ -2122,6 +2464,13 @@
     clk_edge_time = 0;
     hclk_edge_time = 0;
     bus_reset_fall_time = -1;
+    hclk_count = 0;
+    for (int index = 0; index < EDGE_HISTORY; index++) begin
+      hclk_time_at[index] = 0;
+      offered_at[index] = 0;
+      core_reset_at[index] = 1;
+    end
+    core_reset_seen = 0;
     clk = 0;
     hclk = 0;
     rst_n = 1;
@@ -2157,6 +2506,8 @@
     cand_flush = 0;
     kp_stall_percent = 0;
     kp_hold_low = 0;
+    kp_pulse = 0;
+    kp_transfer_count = 0;
     kp_valid_seen = 0;
     kp_data_seen = 0;
     kp_first_cycle = 0;
