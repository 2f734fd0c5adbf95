--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -666,6 +666,7 @@
   longint res_log_cycle [$];
   int res_log_count [$];
   int pending_low = 0;
+  bit tready_hold = 1'b0;
 
   task automatic result_edge();
     if (result_held && core_open() && core_resets == result_held_resets) begin
@@ -690,6 +691,8 @@
         end else begin
           fail($sformatf("result beat with tkeep %h", m_axis_result_tkeep));
         end
+        if (m_axis_result_tkeep === 16'h00FF || m_axis_result_tkeep === 16'hFFFF)
+          count_errors(m_axis_result_tdata, m_axis_result_tkeep === 16'hFFFF);
         if (res_log_on) begin
           res_log_cycle.push_back(cycle);
           res_log_count.push_back(m_axis_result_tkeep === 16'hFFFF ? 2 : 1);
@@ -699,7 +702,7 @@
 
     if (tready_stall > 0) tready_stall--;
     else if (tready_pct < 100 && store.chance(2)) tready_stall = int'(store.urange(4, 60));
-    m_axis_result_tready <= tready_stall == 0 && (tready_pct >= 100 || store.chance(tready_pct));
+    m_axis_result_tready <= !tready_hold && tready_stall == 0 && (tready_pct >= 100 || store.chance(tready_pct));
   endtask
 
   // ---------------------------------------------------------------------------
@@ -820,6 +823,7 @@
     reg_low_edges = {reg_low_edges[REG_CLOSED_LAST-1:0], reg_low_seen};
     reg_low_seen = !rst_reg_n;
     reg_closed = |reg_low_edges[REG_CLOSED_LAST:REG_CLOSED_FIRST];
+    follow_copies();
 
     // Skip every check until the first internal register reset, as for the core
     reg_reset_seen |= reg_closed;
@@ -1003,6 +1007,318 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // ERRORS
+
+  // The core's count: error records in the result beats taken since the last core reset
+  int error_records = 0;
+  int lone_error_beats = 0;
+  int double_error_beats = 0;
+  int first_error_beats = 0;
+  int second_error_beats = 0;
+
+  // Values that a read of ERRORS may return. Each clk_reg edge keeps the range that the count
+  // went through in the cycle before it. While the core is in reset that range is replaced by
+  // the ranges of the last copies from before the reset, and after a register reset 0 may also
+  // be read until the first copy is due.
+  // The window adds the edge at which the bench sees the read data, and the cycle in which the
+  // copy was taken, to the copy's age.
+  localparam int COPY_WINDOW = STATUS_AGE_CYCLES + 2;
+
+  typedef struct {
+    longint reg_cycle;
+    int low;
+    int high;
+  } copy_range_t;
+
+  copy_range_t copy_history [$];
+  copy_range_t copy_frozen [$];
+  longint reg_edges = 0;
+  longint zero_until = 0;
+  int error_low = 0;
+  int error_high = 0;
+  int oldest_copy = 0;
+  int errors_reads = 0;
+
+  function automatic void count_errors(logic [127:0] data, bit pair);
+    int records = int'(data[49] === 1'b1) + int'(pair && data[113] === 1'b1);
+    if (!pair) lone_error_beats += records;
+    else if (records == 2) double_error_beats++;
+    else if (data[49] === 1'b1) first_error_beats++;
+    else if (records == 1) second_error_beats++;
+    error_records = error_records + records > ERRORS_MAX ? ERRORS_MAX : error_records + records;
+    if (error_records > error_high) error_high = error_records;
+  endfunction
+
+  // Keep the copies that the register side can hold through the core reset that has just
+  // asserted, then clear the count
+  function automatic void freeze_copies();
+    copy_frozen.delete();
+    if (reg_closed || reg_edges <= zero_until) copy_frozen.push_back('{0, 0, 0});
+    if (!reg_closed) begin
+      foreach (copy_history[i]) copy_frozen.push_back(copy_history[i]);
+      copy_frozen.push_back('{reg_edges, error_low, error_high});
+    end
+    error_records = 0;
+    error_low = 0;
+    error_high = 0;
+  endfunction
+
+  // Close the last clk_reg cycle's range. A register reset during a core reset drops the old
+  // copies, since no new one comes before the core reset ends.
+  function automatic void follow_copies();
+    reg_edges++;
+    if (reg_closed) begin
+      zero_until = reg_edges + COPY_WINDOW;
+      if (core_closed) begin
+        copy_frozen.delete();
+        copy_frozen.push_back('{0, 0, 0});
+        copy_history.delete();
+      end
+    end
+    if (core_closed) begin
+      foreach (copy_frozen[i]) copy_history.push_back('{reg_edges, copy_frozen[i].low, copy_frozen[i].high});
+    end else begin
+      copy_history.push_back('{reg_edges, error_low, error_high});
+    end
+    error_low = error_records;
+    error_high = error_records;
+    while (copy_history.size() > 0 && copy_history[0].reg_cycle + COPY_WINDOW < reg_edges) void'(copy_history.pop_front());
+  endfunction
+
+  function automatic string copy_text();
+    string text = "";
+    int low = -1;
+    int high = -1;
+    foreach (copy_history[i]) begin
+      if (copy_history[i].low == low && copy_history[i].high == high) continue;
+      low = copy_history[i].low;
+      high = copy_history[i].high;
+      text = {text, low == high ? $sformatf(" %04h", low) : $sformatf(" %04h-%04h", low, high)};
+    end
+    if (error_low != low || error_high != high)
+      text = {text, error_low == error_high ? $sformatf(" %04h", error_low) : $sformatf(" %04h-%04h", error_low, error_high)};
+    return text;
+  endfunction
+
+  // Check a read of ERRORS against the recent counts, and keep the age of the oldest copy read
+  function automatic void check_errors_read(logic [31:0] data, string what);
+    int value = int'(data[15:0]);
+    int age = -1;
+    errors_reads++;
+    if ($isunknown(data) || data[31:16] != 16'h0) begin
+      fail($sformatf("%s: ERRORS reads %08h, with bits [31:16] set or unknown", what, data));
+      return;
+    end
+    if (value >= error_low && value <= error_high) age = 0;
+    for (int i = copy_history.size() - 1; i >= 0 && age < 0; i--) begin
+      if (value >= copy_history[i].low && value <= copy_history[i].high) age = int'(reg_edges - copy_history[i].reg_cycle);
+    end
+    if (age < 0 && value == 0 && reg_edges <= zero_until) age = 0;
+    if (age < 0)
+      fail($sformatf("%s: ERRORS reads %08h, a count not held in the last %0d clk_reg cycles (counts:%s)", what, data,
+                     COPY_WINDOW, copy_text()));
+    else if (age > oldest_copy) oldest_copy = age;
+  endfunction
+
+  task automatic errors_read(input string what, output logic [31:0] data);
+    reg_read_word(ADDR_ERRORS, data);
+    check_errors_read(data, what);
+  endtask
+
+  // Read ERRORS once the copies have caught up with a count that no longer changes
+  task automatic errors_expect(input string what);
+    logic [31:0] data;
+    repeat (STATUS_AGE_CYCLES + 5) @(posedge clk_reg);
+    reg_read_word(ADDR_ERRORS, data);
+    errors_reads++;
+    if (data !== 32'(error_records))
+      fail($sformatf("%s: ERRORS reads %08h, expected %08h", what, data, error_records));
+  endtask
+
+  // Read ERRORS over and over while a test runs traffic
+  bit errors_watch = 1'b0;
+
+  initial begin : errors_watcher
+    logic [31:0] data;
+    forever begin
+      wait (errors_watch);
+      errors_read("ERRORS during traffic", data);
+      repeat (3) @(posedge clk_reg);
+    end
+  end
+
+  task automatic stop_errors_watch();
+    errors_watch = 1'b0;
+    wait (reg_served == reg_asked);
+  endtask
+
+  function automatic void note_error_beats();
+    note($sformatf("%0d error records taken: %0d lone error beats, %0d pairs with both in error, %0d with record 0 alone, %0d with record 1 alone",
+                   error_records, lone_error_beats, double_error_beats, first_error_beats, second_error_beats));
+  endfunction
+
+  // Addresses one bit away from ERRORS read 0, apart from ROOT and STATUS, and writes to
+  // ERRORS are ignored
+  task automatic errors_neighbours();
+    for (int b = 0; b < 16; b++) begin
+      logic [15:0] addr = ADDR_ERRORS ^ (16'd1 << b);
+      if (addr == ADDR_STATUS || addr == ADDR_ROOT) continue;
+      reg_expect(addr, '1, 32'h0, $sformatf("address %04h next to ERRORS, with ERRORS at %04h", addr, error_records));
+    end
+    reg_write_word(ADDR_ERRORS, 32'hFFFF_FFFF);
+    reg_write_word(ADDR_ERRORS, 32'h0);
+    errors_expect("ERRORS after writes to it");
+  endtask
+
+  // Hold a beat of error records in the output register with nothing behind it, check that
+  // it is not counted while it waits, then let it be taken alone
+  task automatic held_error_beat(input int t, input int records);
+    beat_t b;
+    int count_then;
+    int waited = 0;
+    wait_results(20000, 20);
+    tready_hold = 1'b1;
+    b.data = '0;
+    b.keep = '0;
+    b.last = 1'b1;
+    for (int r = 0; r < records; r++) begin
+      b.data[64*r +: 64] = query_record(store.random_key(t), store.next_tag, 1'b1, 15'd0);
+      b.keep[8*r +: 8] = 8'hFF;
+      store.next_tag++;
+    end
+    beat_queue.push_back(b);
+    while (m_axis_result_tvalid !== 1'b1 && waited < 5000) begin
+      @(posedge clk);
+      waited++;
+    end
+    count_then = error_records;
+    errors_expect($sformatf("ERRORS while a beat of %0d error records waits", records));
+    if (m_axis_result_tvalid !== 1'b1 || m_axis_result_tkeep !== (records == 2 ? 16'hFFFF : 16'h00FF) ||
+        m_axis_result_tdata[49] !== 1'b1 || (records == 2 && m_axis_result_tdata[113] !== 1'b1))
+      fail($sformatf("bench: no beat of %0d error records waits (tvalid %b tkeep %h)", records, m_axis_result_tvalid,
+                     m_axis_result_tkeep));
+    tready_hold = 1'b0;
+    wait_results(20000, 20);
+    if (error_records != (count_then + records > ERRORS_MAX ? ERRORS_MAX : count_then + records))
+      fail($sformatf("bench: the held beat did not carry %0d error records", records));
+    errors_expect($sformatf("ERRORS after a beat of %0d error records was taken alone", records));
+  endtask
+
+  // Assert a core reset alone and read ERRORS while the pin is held low
+  task automatic errors_core_reset(input real fall, input int hold);
+    int reads_then;
+    stop_errors_watch();
+    assert_core_reset(fall, 1'b0);
+    reads_then = errors_reads;
+    errors_watch = 1'b1;
+    wait_cycles(hold);
+    stop_errors_watch();
+    note($sformatf("%0d reads of ERRORS in a core reset held for %0d cycles", errors_reads - reads_then, hold));
+  endtask
+
+  // Release the core reset and read ERRORS by hand from the first clk_reg cycle after the
+  // internal reset ends: the last copy from before the reset or 0 at first, and 0 once the
+  // first copy after it is due
+  task automatic errors_core_release(input real rise, input string what);
+    logic [31:0] data;
+    realtime released;
+    realtime access;
+    realtime due = 0.0;
+    realtime cleared_at = 0.0;
+    logic [31:0] first_data = '0;
+    bit cleared = 1'b0;
+    int reads = 0;
+    @(posedge clk);
+    #(period_ns * rise);
+    rst_n = 1'b1;
+
+    // The internal reset ends just after edge R + 67
+    @(posedge clk);
+    released = $realtime + CORE_CLOSED_LAST * period_ns;
+    @(posedge clk_reg);
+    while ($realtime + REG_PERIOD_NS < released) @(posedge clk_reg);
+    forever begin
+      reg_drive(1'b1, 1'b0, ADDR_ERRORS, 32'h0);
+      @(posedge clk_reg);
+      access = $realtime;
+      reg_wait_ack(4);
+      data = reg_rdata;
+      reg_drive(1'b0, 1'b0, ADDR_ERRORS, 32'h0);
+      reads++;
+      if (reg_ack !== 1'b1) begin
+        fail($sformatf("no reg_ack for a read of ERRORS %s", what));
+        break;
+      end
+      if (reads == 1) begin
+        first_data = data;
+        due = access + (STATUS_AGE_CYCLES - 1) * REG_PERIOD_NS;
+        if (access < released || access > released + REG_PERIOD_NS)
+          fail($sformatf("bench: the first read of ERRORS %s was %.1f ns after the internal reset ended", what,
+                         access - released));
+      end
+      check_errors_read(data, $sformatf("%s, %.1f ns after the internal core reset ended", what, access - released));
+      if (data === 32'h0 && !cleared) begin
+        cleared = 1'b1;
+        cleared_at = access - released;
+      end else if (data !== 32'h0 && cleared)
+        fail($sformatf("ERRORS reads %08h %.1f ns %s, after it had read 0", data, access - released, what));
+      if (access >= due) begin
+        if (data !== 32'h0)
+          fail($sformatf("ERRORS reads %08h %0d clk_reg cycles %s, expected 0", data, STATUS_AGE_CYCLES, what));
+        break;
+      end
+      @(posedge clk_reg);
+    end
+    note($sformatf("ERRORS %s: %04h in the first clk_reg cycle, 0 from %.1f ns after the internal reset ended, in %0d reads",
+                   what, first_data, cleared_at, reads));
+    wait_core_open();
+  endtask
+
+  // Read ERRORS by hand from the first clk_reg cycle after a register reset, called just after
+  // the pin rises: 0 until the first copy arrives, then the count, and not 0 again
+  task automatic errors_after_reg_reset(input string what);
+    logic [31:0] data;
+    realtime access;
+    realtime first = 0.0;
+    realtime copied_at = 0.0;
+    logic [31:0] copy = '0;
+    bit copied = 1'b0;
+    int reads = 0;
+    if (error_records == 0) fail($sformatf("bench: no error record was counted before the register reset %s", what));
+    repeat (REG_CLOSED_LAST + 1) @(posedge clk_reg);
+    forever begin
+      reg_drive(1'b1, 1'b0, ADDR_ERRORS, 32'h0);
+      @(posedge clk_reg);
+      access = $realtime;
+      reg_wait_ack(4);
+      data = reg_rdata;
+      reg_drive(1'b0, 1'b0, ADDR_ERRORS, 32'h0);
+      reads++;
+      if (reg_ack !== 1'b1) begin
+        fail($sformatf("no reg_ack for a read of ERRORS %s", what));
+        break;
+      end
+      if (reads == 1) begin
+        first = access;
+        if (data !== 32'h0) fail($sformatf("ERRORS reads %08h in the first cycle %s, expected 0", data, what));
+      end
+      check_errors_read(data, $sformatf("%s, %.1f ns after the first cycle", what, access - first));
+      if (data !== 32'h0 && !copied) begin
+        copied = 1'b1;
+        copied_at = access - first;
+        copy = data;
+      end else if (data === 32'h0 && copied) fail($sformatf("ERRORS reads 0 %s after it had read the count", what));
+      if (access >= first + (STATUS_AGE_CYCLES - 1) * REG_PERIOD_NS) begin
+        if (data === 32'h0) fail($sformatf("ERRORS still reads 0 %0d clk_reg cycles %s", STATUS_AGE_CYCLES, what));
+        break;
+      end
+      @(posedge clk_reg);
+    end
+    note($sformatf("ERRORS %s: 0 in the first cycle, %04h from %.1f ns after it, with %04h counted by then", what, copy,
+                   copied_at, error_records));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Waiting
 
   task automatic wait_cycles(input int n);
@@ -1065,6 +1381,7 @@
   // Resets
 
   function automatic void drop_core_view();
+    freeze_copies();
     dropped_tags.delete();
     foreach (expected[tag]) dropped_tags[tag] = 1'b1;
     beat_queue.delete();
@@ -1421,6 +1738,7 @@
   task automatic run_random();
     set_random_traffic(30);
     wait_quiet_interval();
+    errors_watch = 1'b1;
     for (int phase = 0; phase < 7; phase++) begin
       int height = int'(store.urange(1, 8));
       int leaves = int'(store.urange(8, 400));
@@ -1428,6 +1746,11 @@
       logic [31:0] size_written = store.chance(30) ? store.urange(0, 511) : 4 * store.urange(1, 64);
       int batches = int'(store.urange(3, 10));
       mix_t m = '{70, 4, 4, 5, 2, 3};
+      if (phase == 1 || phase == 5) begin
+        bit [31:0] key = store.random_key(t);
+        int level = int'(store.urange(1, height));
+        store.mark_error(store.path_node(t, key, level), level, height);
+      end
       commit_tree(t, size_written, 1'b1);
       note($sformatf("phase %0d: tree of height %0d with %0d nodes, %0d batches", phase, height,
                      store.tree_nodes[t], batches));
@@ -1457,7 +1780,10 @@
       end
     end
     wait_results(50000);
+    stop_errors_watch();
+    note_error_beats();
     status_expect(32'hFFFF_0003, 32'h0, "STATUS after random traffic");
+    errors_expect("ERRORS after random traffic");
   endtask
 
   // Short, single-beat and partial batches, reserved keys, repeats and register stores
@@ -1469,7 +1795,7 @@
     int deep;
     int reads_then;
     logic [31:0] sizes [6] = '{32'd6, 32'd9, 32'd255, 32'd300, 32'd0, 32'd130};
-    logic [15:0] unused [6] = '{16'h0014, 16'h0018, 16'h0002, 16'h0101, 16'h8000, 16'hFFFC};
+    logic [15:0] unused [6] = '{16'h001C, 16'h0018, 16'h0002, 16'h0101, 16'h8000, 16'hFFFC};
     set_random_traffic(10);
 
     // Reset values, stores and unused addresses
@@ -1478,6 +1804,7 @@
     reg_expect(ADDR_HEIGHT, '1, 32'h1, "HEIGHT after reset");
     reg_expect(ADDR_BATCH_SIZE, '1, 32'd256, "BATCH_SIZE after reset");
     status_expect('1, 32'h2, "STATUS after both resets");
+    reg_expect(ADDR_ERRORS, '1, 32'h0, "ERRORS after both resets");
     for (int h = 0; h < 16; h++) begin
       reg_write_word(ADDR_HEIGHT, h);
       reg_expect(ADDR_HEIGHT, '1, stored_height(h), $sformatf("HEIGHT after a write of %0d", h));
@@ -1498,6 +1825,8 @@
       reg_expect(unused[i], '1, 32'h0, "unused address");
     end
     reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_write_word(ADDR_ERRORS, 32'hFFFF_FFFF);
+    reg_expect(ADDR_ERRORS, '1, 32'h0, "ERRORS after a write to it");
     reg_expect(ADDR_ROOT, '1, 32'hA5C3_0F96, "ROOT after writes elsewhere");
     reg_expect(ADDR_CONTROL, '1, 32'h1, "CONTROL after writes elsewhere");
     status_expect('1, 32'h2, "STATUS after a write to it");
@@ -1593,7 +1922,7 @@
     wait_results(20000);
   endtask
 
-  // Error responses and stray beats
+  // Error responses and stray beats, with ERRORS read during and after them
   task automatic run_errors();
     int bad_root;
     int mixed;
@@ -1617,6 +1946,7 @@
     end
     wait_quiet_interval();
 
+    errors_watch = 1'b1;
     commit_tree(mixed, 128, 1'b1);
     for (int b = 0; b < 8; b++) queue_batch(mixed, int'(store.urange(4, 32)), 1'b1, '{85, 5, 5, 5, 0, 5});
     wait_stream(20000);
@@ -1626,25 +1956,39 @@
     commit_tree(tall, 256, 1'b1);
     for (int b = 0; b < 8; b++) queue_batch(tall, 64, 1'b0, '{90, 2, 2, 2, 0, 2});
     wait_results(30000);
+    stop_errors_watch();
     stray_pct = 0;
     wait_cycles(100);
     expected_stray = strays_taken;
     note($sformatf("%0d stray beats sent among %0d read-data beats", expected_stray, beats_returned));
-    status_expect(32'hFFFF_0003, expected_stray << 16, "STATUS.STRAY after stray beats");
+    note_error_beats();
+    if (lone_error_beats == 0 || double_error_beats == 0 || first_error_beats == 0 || second_error_beats == 0)
+      fail("bench: the traffic lacked a kind of result beat with error records");
+    status_expect('1, expected_stray << 16, "STATUS.STRAY after stray beats");
+    errors_expect("ERRORS after error responses");
+    errors_neighbours();
 
-    // Saturate the count, then clear it with a core reset
+    // A lone error record, then a pair, each taken from the output register alone
+    set_clean_traffic();
+    commit_tree(bad_root, 64, 1'b1);
+    held_error_beat(bad_root, 1);
+    held_error_beat(bad_root, 2);
+
+    // Saturate the count, then clear it with a core reset. Stray beats with error responses
+    // leave ERRORS alone.
     stray_burst = 65600;
     while (stray_burst > 0) wait_cycles(1000);
     wait_cycles(10);
     status_expect(32'hFFFF_0000, 32'hFFFF_0000, "STATUS.STRAY after 65,600 stray beats");
-    assert_core_reset(0.45, 1'b0);
-    wait_cycles(30);
-    release_core_reset(0.7);
+    errors_expect("ERRORS after 65,600 stray beats");
+    errors_core_reset(0.45, 300);
+    errors_core_release(0.7, "after a core reset with no traffic");
     status_expect('1, 32'h0000_0002, "STATUS after a core reset");
     commit_tree(mixed, 256, 1'b1);
     queue_batch(mixed, 20, 1'b1, '{85, 5, 5, 5, 0, 5});
     wait_results(20000);
     status_expect('1, 32'h0, "STATUS after the last batch");
+    errors_expect("ERRORS after the last batch");
   endtask
 
   // Core reset alone with reads outstanding at a memory that is not reset
@@ -1664,16 +2008,24 @@
     third = store.build_tree(6, 1, 3, 60, 1, 8, 1'b1, 1'b0);
     fourth = store.build_tree(3, 2, 5, 50, 1, 8, 1'b1, 1'b0);
     fifth = store.build_tree(1, 1, 1, 1, 8, 8, 1'b1, 1'b0);
+    for (int i = 0; i < 6; i++) begin
+      int t = i < 2 ? first : i < 4 ? second : third;
+      bit [31:0] key = store.random_key(t);
+      int level = int'(store.urange(2, store.tree_height[t]));
+      store.mark_error(store.path_node(t, key, level), level, store.tree_height[t]);
+    end
     wait_quiet_interval();
 
-    // First reset, with traffic in flight and reads outstanding
+    // First reset, with traffic in flight, reads outstanding and error records counted
     commit_tree(first, 256, 1'b1);
     for (int b = 0; b < 16; b++) queue_batch(first, 64, 1'b0, plain_mix(90));
+    errors_watch = 1'b1;
+    while (error_records < 8 && pending > 0) @(posedge clk);
     wait_reads(40);
-    note($sformatf("core reset with %0d reads outstanding and %0d results pending", reads.size(), pending));
-    assert_core_reset(0.3, 1'b0);
-    wait_cycles(40);
-    release_core_reset(0.6);
+    note($sformatf("core reset with %0d reads outstanding, %0d results pending and %0d error records counted",
+                   reads.size(), pending, error_records));
+    errors_core_reset(0.3, 40);
+    errors_core_release(0.6, "after a core reset in mid-traffic");
     queue_batch(first, 1, 1'b0, plain_mix(90));
     wait_cycles(300);
     if (!first_cycle_beat) fail("bench: no read-data beat was waiting when the core reset ended");
@@ -1689,6 +2041,7 @@
     note($sformatf("%0d stale beats were returned after the reset", stale_taken));
     wait_results(20000);
     status_expect(32'hFFFF_0003, 32'h0, "STATUS after the stale beats");
+    errors_expect("ERRORS after the stale beats");
 
     // Second reset, with a commit held across it and changed stores behind it
     for (int b = 0; b < 16; b++) queue_batch(second, 32, 1'b0, plain_mix(90));
@@ -1719,13 +2072,22 @@
     status_expect('1, 32'h0, "STATUS after the held commit");
     reg_expect(ADDR_CONTROL, '1, 32'h1, "CONTROL after the held commit");
 
-    // Both resets together
+    // Both resets together, with ERRORS at 0 from the first cycle after the register reset
     for (int b = 0; b < 8; b++) queue_batch(third, 16, 1'b0, plain_mix(90));
+    errors_watch = 1'b1;
+    while (error_records < 4 && pending > 0) @(posedge clk);
     wait_reads(10);
+    stop_errors_watch();
     assert_core_reset(0.5, 1'b1);
     wait_cycles(35);
     rst_reg_n = 1'b1;
-    release_core_reset(0.1);
+    repeat (REG_CLOSED_LAST + 1) @(posedge clk_reg);
+    reg_drive(1'b1, 1'b0, ADDR_ERRORS, 32'h0);
+    reg_wait_ack(4);
+    if (reg_ack !== 1'b1) fail("no reg_ack for a read of ERRORS in the first cycle after both resets");
+    else if (reg_rdata !== 32'h0) fail($sformatf("ERRORS reads %08h in the first cycle after both resets", reg_rdata));
+    reg_drive(1'b0, 1'b0, ADDR_ERRORS, 32'h0);
+    errors_core_release(0.1, "after both resets");
     reg_expect(ADDR_ROOT, '1, 32'h0, "ROOT after both resets");
     reg_expect(ADDR_CONTROL, '1, 32'h0, "CONTROL after both resets");
     status_expect('1, 32'h2, "STATUS after both resets");
@@ -1975,6 +2337,11 @@
     int first_uncertain;
     set_random_traffic(15);
     for (int i = 0; i < 7; i++) tree[i] = store.build_tree(int'(store.urange(1, 6)), 2, 8, 80, 1, 8, 1'b1, 1'b0);
+    for (int i = 0; i < 3; i++) begin
+      bit [31:0] key = store.random_key(tree[i]);
+      int level = int'(store.urange(1, store.tree_height[tree[i]]));
+      store.mark_error(store.path_node(tree[i], key, level), level, store.tree_height[tree[i]]);
+    end
     wait_quiet_interval();
 
     // Reset during a read, with a request held across the release
@@ -2005,7 +2372,7 @@
     wait_stream(20000);
     status_expect(32'h2, 32'h0, "CONFIG_LOST after a register reset");
 
-    // Reset after an even number of commits
+    // Reset after an even number of commits, with ERRORS read from the first cycle after it
     commit_tree(tree[1], 64, 1'b1);
     for (int b = 0; b < 8; b++) queue_batch(tree[1], 16, 1'b0, plain_mix(85));
     wait_cycles(200);
@@ -2015,6 +2382,7 @@
     repeat (2) @(posedge clk_reg);
     #4.4;
     rst_reg_n = 1'b1;
+    errors_after_reg_reset("after a register reset in mid-traffic");
     for (int b = 0; b < 8; b++) queue_batch(tree[1], 16, 1'b0, plain_mix(85));
     wait_stream(20000);
     commit_tree(tree[2], 256, 1'b1);
@@ -2254,6 +2622,123 @@
                    setup[5]));
   endtask
 
+  // ERRORS up to 0xFFFF and past it, read at each step, then cleared by a core reset. This
+  // run is not one of the sign-off runs, since it sends 66,565 error records.
+  task automatic run_errors_saturate();
+    int bad;
+    set_clean_traffic();
+    mem_latency = 8;
+    bad = store.build_tree(1, 1, 1, 1, 8, 8, 1'b0, 1'b0);
+    store.mark_error(store.tree_root[bad], 1, 1);
+    commit_tree(bad, 256, 1'b1);
+    wait_quiet_interval();
+
+    // Full batches of error records up to 0xFFFC
+    errors_watch = 1'b1;
+    for (int b = 0; b < 255; b++) begin
+      queue_batch(bad, 64, 1'b0, plain_mix(100));
+      if (b % 32 == 31) begin
+        wait_results(20000, 0);
+        note($sformatf("%0d error records counted", error_records));
+      end
+    end
+    queue_batch(bad, 63, 1'b1, plain_mix(100));
+    wait_results(20000);
+    stop_errors_watch();
+    note_error_beats();
+    if (error_records != 32'hFFFC) fail($sformatf("bench: %0d error records were counted, not 65,532", error_records));
+    errors_expect("ERRORS after 65,532 error records");
+
+    // Single beats across the top: 0xFFFD, 0xFFFE, a pair that would carry past 0xFFFF,
+    // then one record and a pair at 0xFFFF
+    held_error_beat(bad, 1);
+    held_error_beat(bad, 1);
+    held_error_beat(bad, 2);
+    held_error_beat(bad, 1);
+    held_error_beat(bad, 2);
+    errors_watch = 1'b1;
+    for (int b = 0; b < 4; b++) queue_batch(bad, 64, 1'b0, plain_mix(100));
+    wait_results(20000);
+    stop_errors_watch();
+    errors_expect("ERRORS after 1,024 more error records at 0xFFFF");
+
+    // A core reset clears the saturated count
+    errors_core_reset(0.4, 100);
+    errors_core_release(0.5, "after a core reset at 0xFFFF");
+    commit_tree(bad, 256, 1'b1);
+    held_error_beat(bad, 2);
+  endtask
+
+  // ERRORS through a scan shift of the idle unit with both clocks running. This run is not one
+  // of the sign-off runs, because a shift moves every register of the final netlist along its
+  // chain, which the netlist runs of the bench would then see.
+  task automatic run_errors_scan();
+    int t;
+    logic [31:0] data;
+    set_random_traffic(10);
+    t = store.build_tree(3, 3, 10, 100, 2, 8, 1'b1, 1'b0);
+    for (int i = 0; i < 3; i++) begin
+      bit [31:0] key = store.random_key(t);
+      int level = int'(store.urange(2, 3));
+      store.mark_error(store.path_node(t, key, level), level, 3);
+    end
+    wait_quiet_interval();
+    commit_tree(t, 128, 1'b1);
+    for (int b = 0; b < 8; b++) queue_batch(t, int'(store.urange(4, 32)), 1'b1, '{85, 5, 5, 5, 0, 5});
+    wait_results(20000);
+    note_error_beats();
+    if (error_records == 0) fail("bench: no error record was counted before the scan shift");
+    errors_expect("ERRORS before the scan shift");
+
+    // Shift for 2,000 clk cycles and read ERRORS meanwhile
+    @(posedge clk);
+    #(period_ns * 0.3);
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    note($sformatf("scan shift with ERRORS at %04h", error_records));
+    for (int k = 0; k < 10; k++) begin
+      errors_read("ERRORS during the scan shift", data);
+      if (data !== 32'(error_records))
+        fail($sformatf("ERRORS reads %08h during the scan shift, expected %08h", data, error_records));
+      wait_cycles(200);
+    end
+    @(posedge clk);
+    #(period_ns * 0.3);
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    errors_expect("ERRORS after the scan shift");
+    status_expect('1, 32'h0, "STATUS after the scan shift");
+
+    // Traffic after the shift counts on from the same value
+    for (int b = 0; b < 8; b++) queue_batch(t, int'(store.urange(4, 32)), 1'b1, '{85, 5, 5, 5, 0, 5});
+    wait_results(20000);
+    note_error_beats();
+    errors_expect("ERRORS after the traffic that follows the scan shift");
+  endtask
+
+  // A register reset held for 30 clk_reg cycles while the count rises by two records a
+  // cycle, read by the same rules as after a short one. This run is not one of the sign-off
+  // runs.
+  task automatic run_errors_reg_hold();
+    int bad;
+    set_clean_traffic();
+    mem_latency = 8;
+    bad = store.build_tree(1, 1, 1, 1, 8, 8, 1'b0, 1'b0);
+    store.mark_error(store.tree_root[bad], 1, 1);
+    commit_tree(bad, 256, 1'b1);
+    wait_quiet_interval();
+    for (int b = 0; b < 40; b++) queue_batch(bad, 64, 1'b0, plain_mix(100));
+    while (error_records < 500) @(posedge clk);
+    @(posedge clk_reg);
+    #2.0;
+    rst_reg_n = 1'b0;
+    repeat (30) @(posedge clk_reg);
+    #5.0;
+    rst_reg_n = 1'b1;
+    errors_after_reg_reset("after a register reset held for 30 cycles in mid-traffic");
+    wait_results(20000);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main
 
@@ -2298,8 +2783,14 @@
       "deal": run_deal();
       "drain": run_drain();
       "pulse": run_pulse();
+      "errors_saturate": run_errors_saturate();
+      "errors_scan": run_errors_scan();
+      "errors_reg_hold": run_errors_reg_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    stop_errors_watch();
+    errors_expect("ERRORS at the end of the run");
+    note($sformatf("%0d reads of ERRORS, the oldest copy read was %0d clk_reg cycles old", errors_reads, oldest_copy));
     if (pending != 0) fail($sformatf("%0d results never came", pending));
     show_port_faults();
     note($sformatf("%0d beats taken, %0d results, %0d reads, %0d stray and %0d stale beats",
--- a/tb/tsu_tb_pkg.sv
+++ b/tb/tsu_tb_pkg.sv
@@ -9,6 +9,7 @@
   localparam logic [15:0] ADDR_HEIGHT = 16'h0008;
   localparam logic [15:0] ADDR_BATCH_SIZE = 16'h000C;
   localparam logic [15:0] ADDR_STATUS = 16'h0010;
+  localparam logic [15:0] ADDR_ERRORS = 16'h0014;
 
   localparam int QUIET_CYCLES = 1024;
 
@@ -21,9 +22,12 @@
   localparam int REG_CLOSED_FIRST = 2;
   localparam int REG_CLOSED_LAST = 2;
 
-  // A read of STATUS returns a copy at most this many clk_reg cycles old
+  // A read of STATUS or ERRORS returns a copy at most this many clk_reg cycles old
   localparam int STATUS_AGE_CYCLES = 10;
 
+  // ERRORS.COUNT stops here
+  localparam int ERRORS_MAX = 16'hFFFF;
+
   typedef logic [511:0] node_t;
 
   typedef struct packed {
