--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -39,6 +39,10 @@
   logic rst_reg_n = 1'b1;
   real period_ns = 1.0;
 
+  // With +coincide=1 each rising edge of clk_reg falls on a rising edge of clk
+  int coincide = 0;
+  real reg_start_ns = REG_START_NS;
+
   // Design ports
   logic scan_en = 1'b0;
   logic test_mode = 1'b0;
@@ -114,6 +118,7 @@
 
   // Run state
   string test_name = "workload";
+  string tests [$];
   int unsigned seed = 1;
   int rounds = 1;
   longint cycle = 0;
@@ -739,6 +744,7 @@
   int batch_other_height;
   int beats_taken = 0;
   longint last_beat_cycle = 0;
+  realtime last_beat_time = 0.0;
 
   function automatic void take_beat(beat_t b);
     if (!cfg_enable && !enable_falling) fail("a beat was taken while ENABLE is 0 in the core");
@@ -756,6 +762,7 @@
     batch_beats++;
     beats_taken++;
     last_beat_cycle = cycle;
+    last_beat_time = $realtime;
     for (int r = 0; r < 4; r++) begin
       logic [63:0] record = b.data[64*r +: 64];
       if (&b.keep[8*r +: 8] && record[48]) begin
@@ -1329,7 +1336,7 @@
   // ---------------------------------------------------------------------------
   // Status copy
 
-  localparam real REG_FIRST_EDGE_NS = REG_START_NS + REG_PERIOD_NS / 2.0;
+  real reg_first_edge_ns = REG_START_NS + REG_PERIOD_NS / 2.0;
 
   // Counts seen at each clk_reg edge, by edge index
   int edge_errors [longint];
@@ -1347,12 +1354,12 @@
   // clk_reg edges up to a time, the first edge being 1. The edges are counted from the clock's
   // start, so that a task that wakes on an edge need not race the bench's own counter.
   function automatic longint reg_edge_index(realtime t);
-    if (t < REG_FIRST_EDGE_NS - 0.001) return 0;
-    return longint'($floor((t - REG_FIRST_EDGE_NS + 0.001) / REG_PERIOD_NS)) + 1;
+    if (t < reg_first_edge_ns - 0.001) return 0;
+    return longint'($floor((t - reg_first_edge_ns + 0.001) / REG_PERIOD_NS)) + 1;
   endfunction
 
   function automatic realtime reg_edge_time(longint index);
-    return REG_FIRST_EDGE_NS + real'(index - 1) * REG_PERIOD_NS;
+    return reg_first_edge_ns + real'(index - 1) * REG_PERIOD_NS;
   endfunction
 
   // Time of the n-th clk edge after a time
@@ -1419,7 +1426,7 @@
 
   // Read STATUS and ERRORS in turn, with reg_ack rising at every other clk_reg edge from the
   // case's first read to four edges past its load
-  task automatic copy_reads_run(input copy_case_t c, input logic [15:0] first_addr);
+  task automatic copy_reads_run(input copy_case_t c, input logic [15:0] first_addr, input bit one_address = 1'b0);
     logic [15:0] addr = first_addr;
     longint last_old = -1;
     longint first_new = -1;
@@ -1451,7 +1458,7 @@
       reg_req = 1'b0;
       if (reg_ack !== 1'b1) begin
         fail($sformatf("%s: no reg_ack at edge %s for a read of %s", c.what, edge_name(c, at), name));
-        addr = status ? ADDR_ERRORS : ADDR_STATUS;
+        if (!one_address) addr = status ? ADDR_ERRORS : ADDR_STATUS;
         continue;
       end
       copy_reads++;
@@ -1475,7 +1482,7 @@
                        edge_name(c, at), edge_name(c, first_new)));
       if (is_old && !is_new) last_old = at;
       if (is_new && !is_old && first_new < 0) first_new = at;
-      addr = status ? ADDR_ERRORS : ADDR_STATUS;
+      if (!one_address) addr = status ? ADDR_ERRORS : ADDR_STATUS;
     end
     note($sformatf("%s: reads at %s to %s, load due at %s%s, old values last read at %s, new first at %s (first read %s)",
                    c.what, edge_name(c, c.first_read), edge_name(c, c.load_last + 4), edge_name(c, c.load_first),
@@ -1869,6 +1876,604 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // VERSION and reg_rdata
+
+  int version_reads = 0;
+
+  function automatic void check_version(logic [31:0] data, string what);
+    version_reads++;
+    if (data !== VERSION_WORD) fail($sformatf("%s: VERSION reads %08h, expected %08h", what, data, VERSION_WORD));
+  endfunction
+
+  task automatic version_expect(input string what);
+    logic [31:0] data;
+    reg_read_word(ADDR_VERSION, data);
+    check_version(data, what);
+  endtask
+
+  // Read VERSION over and over while a test runs traffic
+  bit version_watch = 1'b0;
+
+  initial begin : version_watcher
+    forever begin
+      wait (version_watch);
+      version_expect("VERSION during traffic");
+      repeat (5) @(posedge clk_reg);
+    end
+  end
+
+  task automatic stop_version_watch();
+    version_watch = 1'b0;
+    wait (reg_served == reg_asked);
+  endtask
+
+  // Follow reg_rdata half a drive step after each clk_reg edge. Outside a read's acknowledge it
+  // must hold the last read's data, and the internal register reset clears it until the first
+  // read after the release.
+  logic [31:0] rdata_held = '0;
+  bit rdata_in_read = 1'b0;
+  int rdata_checks = 0;
+
+  always @(posedge clk_reg) begin
+    #(REG_DRIVE_NS / 2.0);
+    if (reg_reset_seen) begin
+      rdata_checks++;
+      if (reg_closed) begin
+        if (reg_rdata !== 32'h0)
+          fail($sformatf("reg_rdata reads %08h in the internal register reset, expected 0 (reg_req %b, reg_addr %04h)",
+                         reg_rdata, reg_req, reg_addr));
+        rdata_held = 32'h0;
+        rdata_in_read = 1'b0;
+      end else if (reg_ack === 1'b1 && reg_write === 1'b0) begin
+        if (rdata_in_read && reg_rdata !== rdata_held)
+          fail($sformatf("reg_rdata changed from %08h to %08h during a read's acknowledge", rdata_held, reg_rdata));
+        rdata_held = reg_rdata;
+        rdata_in_read = 1'b1;
+      end else begin
+        if (reg_rdata !== rdata_held)
+          fail($sformatf("reg_rdata changed from %08h to %08h outside a read's acknowledge (reg_req %b, reg_write %b, reg_addr %04h)",
+                         rdata_held, reg_rdata, reg_req, reg_write, reg_addr));
+        rdata_held = reg_rdata;
+        rdata_in_read = 1'b0;
+      end
+    end
+  end
+
+  function automatic string offset_text(longint n);
+    return n < 0 ? $sformatf("%0d", n) : $sformatf("+%0d", n);
+  endfunction
+
+  // Drive one read by hand so that its reg_ack rises at the given clk_reg edge, and take the
+  // data just after that edge
+  task automatic read_at_edge(input longint at, input logic [15:0] addr, output logic [31:0] data, output bit acked);
+    wait_reg_edge(at - 1);
+    #(REG_DRIVE_NS);
+    reg_req = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = addr;
+    reg_wdata = store.random32();
+    wait_reg_edge(at);
+    #(REG_DRIVE_NS);
+    data = reg_rdata;
+    acked = reg_ack === 1'b1;
+    reg_req = 1'b0;
+  endtask
+
+  // Writes to VERSION with several data values change no register and start no commit, and
+  // reg_rdata keeps the data of the read before each one. Every address one bit away from
+  // 0x0018, and 0x001C, 0x0014 and 0x0010, then reads what the register map gives, each with a
+  // read of VERSION after it. No commit has been made since the power-on reset, so STATUS
+  // reads CONFIG_LOST alone.
+  task automatic version_register_map();
+    logic [31:0] data;
+    logic [31:0] held;
+    logic [31:0] expected [logic [15:0]];
+    logic [31:0] writes [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0003, 32'h0000_FEFB, 32'h0104_0104, 32'h0};
+    logic [15:0] earlier [6] = '{ADDR_ROOT, ADDR_STATUS, ADDR_HEIGHT, ADDR_BATCH_SIZE, ADDR_CONTROL, ADDR_ROOT};
+    logic [15:0] neighbours [$];
+    writes[5] = store.random32();
+    reg_write_word(ADDR_ROOT, 32'h5A0F_C3E1);
+    reg_write_word(ADDR_HEIGHT, 32'd3);
+    reg_write_word(ADDR_BATCH_SIZE, 32'd40);
+    expected[ADDR_CONTROL] = 32'h1;
+    expected[ADDR_ROOT] = 32'h5A0F_C3E1;
+    expected[ADDR_HEIGHT] = 32'd3;
+    expected[ADDR_BATCH_SIZE] = 32'd40;
+    expected[ADDR_STATUS] = 32'h2;
+    expected[ADDR_ERRORS] = 32'h0;
+    expected[ADDR_VERSION] = VERSION_WORD;
+
+    // Writes to VERSION
+    foreach (writes[i]) begin
+      reg_read_word(earlier[i], held);
+      if (held !== expected[earlier[i]])
+        fail($sformatf("register %04h reads %08h before a write to VERSION, expected %08h", earlier[i], held,
+                       expected[earlier[i]]));
+      reg_write_word(ADDR_VERSION, writes[i]);
+      #(REG_DRIVE_NS);
+      if (reg_rdata !== held)
+        fail($sformatf("reg_rdata reads %08h after a write of %08h to VERSION, expected %08h from the read of %04h before it",
+                       reg_rdata, writes[i], held, earlier[i]));
+      reg_read_word(ADDR_CONTROL, data);
+      if (data !== 32'h1)
+        fail($sformatf("CONTROL reads %08h just after a write of %08h to VERSION, expected 00000001 with no commit started",
+                       data, writes[i]));
+      version_expect($sformatf("VERSION after a write of %08h to it", writes[i]));
+    end
+    foreach (expected[addr]) begin
+      reg_read_word(addr, data);
+      if (data !== expected[addr])
+        fail($sformatf("register %04h reads %08h after the writes to VERSION, expected %08h", addr, data, expected[addr]));
+    end
+
+    // Neighbours, written first where the map allows it
+    for (int b = 0; b < 16; b++) neighbours.push_back(ADDR_VERSION ^ (16'd1 << b));
+    neighbours.push_back(16'h001C);
+    neighbours.push_back(ADDR_ERRORS);
+    neighbours.push_back(ADDR_STATUS);
+    foreach (neighbours[i]) begin
+      logic [15:0] addr = neighbours[i];
+      if (addr == ADDR_HEIGHT) begin
+        logic [31:0] height = store.urange(0, 15);
+        reg_write_word(addr, height);
+        expected[addr] = stored_height(height);
+      end else begin
+        reg_write_word(addr, 32'hFFFF_FFFF);
+      end
+      reg_read_word(addr, data);
+      if (data !== (expected.exists(addr) ? expected[addr] : 32'h0))
+        fail($sformatf("address %04h next to VERSION reads %08h, expected %08h", addr, data,
+                       expected.exists(addr) ? expected[addr] : 32'h0));
+      version_expect($sformatf("VERSION after a read of %04h", addr));
+    end
+    status_expect('1, 32'h2, "STATUS after the writes to VERSION and its neighbours, with no commit made");
+    note($sformatf("VERSION after %0d writes to it and reads of %0d addresses next to it", $size(writes), neighbours.size()));
+  endtask
+
+  // One register reset with a read of VERSION. The request is raised before the pin falls
+  // (mode 0), in the internal reset (mode 1) or just after the release (mode 2), and held until
+  // it is served after the release. reg_rdata holds ROOT's value from the read before the
+  // reset, 0 from the internal reset up to that read, then 0x0104.
+  task automatic version_reg_case(input real low, input int mode, input string what);
+    logic [31:0] root = store.random32() | 32'h1;
+    logic [31:0] data;
+    realtime fall;
+    longint fall_edge;
+    longint r;
+    longint served = -1;
+    reg_write_word(ADDR_ROOT, root);
+    reg_read_word(ADDR_ROOT, data);
+    if (data !== root) fail($sformatf("%s: ROOT reads %08h before the reset, expected %08h", what, data, root));
+    @(posedge clk_reg);
+    if (mode == 0) reg_drive(1'b1, 1'b0, ADDR_VERSION, 32'h0);
+    #(3.0 - (mode == 0 ? REG_DRIVE_NS : 0.0));
+    fall = $realtime;
+    fall_edge = reg_edge_index(fall);
+    r = reg_edge_index(fall + low) + 1;
+    rst_reg_n = 1'b0;
+    fork
+      begin
+        #(low);
+        rst_reg_n = 1'b1;
+      end
+    join_none
+
+    // Before the internal reset a held read completes as normal
+    for (longint e = fall_edge + 1; e <= fall_edge + REG_CLOSED_FIRST; e++) begin
+      wait_reg_edge(e);
+      #(REG_DRIVE_NS / 2.0);
+      if (mode == 0 && reg_ack === 1'b1 && reg_rdata !== VERSION_WORD)
+        fail($sformatf("%s: a read of VERSION served at edge %0d after the pin fell returns %08h", what, e - fall_edge, reg_rdata));
+    end
+    if (mode == 1) reg_drive(1'b1, 1'b0, ADDR_VERSION, 32'h0);
+
+    // 0 through the internal reset
+    for (longint e = fall_edge + REG_CLOSED_FIRST + 1; e <= r + REG_CLOSED_LAST; e++) begin
+      wait_reg_edge(e);
+      #(REG_DRIVE_NS / 2.0);
+      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
+        fail($sformatf("%s: reg_ack %b and reg_rdata %08h at edge R%s in the internal reset, expected 0 and 0", what,
+                       reg_ack, reg_rdata, offset_text(e - r)));
+    end
+    if (mode == 2) reg_drive(1'b1, 1'b0, ADDR_VERSION, 32'h0);
+
+    // The first read after the release, 0 up to its reg_ack
+    for (longint e = r + REG_CLOSED_LAST + 1; e <= r + REG_CLOSED_LAST + 4 && served < 0; e++) begin
+      wait_reg_edge(e);
+      #(REG_DRIVE_NS / 2.0);
+      if (reg_ack === 1'b1) served = e;
+      else if (reg_rdata !== 32'h0)
+        fail($sformatf("%s: reg_rdata reads %08h at edge R%s before the first read after the release, expected 0", what,
+                       reg_rdata, offset_text(e - r)));
+    end
+    if (served < 0) begin
+      fail($sformatf("%s: no reg_ack within four clk_reg cycles of the release", what));
+    end else if (reg_rdata !== VERSION_WORD) begin
+      fail($sformatf("%s: the read served at edge R%s returns %08h, expected %08h", what, offset_text(served - r), reg_rdata,
+                     VERSION_WORD));
+    end
+    version_reads++;
+    #(REG_DRIVE_NS / 2.0);
+    reg_req = 1'b0;
+    reg_expect(ADDR_ROOT, '1, 32'h0, $sformatf("ROOT after a %s", what));
+    note($sformatf("%s: served at edge R%s", what, offset_text(served - r)));
+  endtask
+
+  // Register resets of 1 ns, one clk_reg cycle and 30 cycles, each with a read of VERSION
+  // raised in each of the three places
+  task automatic version_reg_resets();
+    real lows [3] = '{1.0, REG_PERIOD_NS, 30.0 * REG_PERIOD_NS + 3.0};
+    string lengths [3] = '{"1 ns", "one clk_reg cycle", "30 clk_reg cycles"};
+    string places [3] = '{"raised before the pin falls", "raised in the internal reset", "raised just after the release"};
+    wait (reg_served == reg_asked);
+    for (int l = 0; l < 3; l++) begin
+      for (int m = 0; m < 3; m++)
+        version_reg_case(lows[l], m, $sformatf("register reset of %s with a read of VERSION %s", lengths[l], places[m]));
+    end
+    version_expect("VERSION after the register resets");
+  endtask
+
+  // VERSION read through a core reset alone, then in the first clk_reg cycle after the
+  // internal core reset ends, and a read of VERSION held across both resets
+  task automatic version_core_resets();
+    realtime released;
+    realtime access;
+    longint r;
+    longint served = -1;
+    wait_results(20000);
+    assert_core_reset(0.3, 1'b0);
+    version_watch = 1'b1;
+    wait_cycles(200);
+    stop_version_watch();
+    @(posedge clk);
+    #(period_ns * 0.6);
+    rst_n = 1'b1;
+    @(posedge clk);
+    released = $realtime + CORE_CLOSED_LAST * period_ns;
+    @(posedge clk_reg);
+    while ($realtime + REG_PERIOD_NS < released) @(posedge clk_reg);
+    reg_drive(1'b1, 1'b0, ADDR_VERSION, 32'h0);
+    @(posedge clk_reg);
+    access = $realtime;
+    #(REG_DRIVE_NS / 2.0);
+    if (access < released || access > released + REG_PERIOD_NS)
+      fail($sformatf("bench: the read of VERSION after the core reset was at %.1f ns from the end of the internal reset",
+                     access - released));
+    if (reg_ack !== 1'b1) fail("no reg_ack for a read of VERSION in the first cycle after a core reset");
+    else check_version(reg_rdata, "VERSION in the first cycle after a core reset");
+    reg_drive(1'b0, 1'b0, ADDR_VERSION, 32'h0);
+    wait_core_open();
+    version_expect("VERSION after a core reset");
+
+    // Both resets, with the read raised in the internal register reset
+    assert_core_reset(0.5, 1'b1);
+    reg_drive(1'b1, 1'b0, ADDR_VERSION, 32'h0);
+    wait_cycles(30);
+    @(posedge clk_reg);
+    #(2.7);
+    rst_reg_n = 1'b1;
+    r = reg_edge_index($realtime) + 1;
+    for (longint e = r; e <= r + REG_CLOSED_LAST + 4 && served < 0; e++) begin
+      wait_reg_edge(e);
+      #(REG_DRIVE_NS / 2.0);
+      if (reg_ack === 1'b1) served = e;
+      else if (reg_rdata !== 32'h0)
+        fail($sformatf("reg_rdata reads %08h at edge R%s of both resets, with a read of VERSION held, expected 0",
+                       reg_rdata, offset_text(e - r)));
+    end
+    if (served < 0) fail("a read of VERSION held across both resets was not served within four clk_reg cycles of the release");
+    else check_version(reg_rdata, $sformatf("VERSION held across both resets, served at edge R%s with the core still in reset",
+                                            offset_text(served - r)));
+    if (!core_closed) fail("bench: the core left reset before the held read of VERSION was served");
+    #(REG_DRIVE_NS / 2.0);
+    reg_req = 1'b0;
+    release_core_reset(0.4);
+    version_expect("VERSION after both resets");
+  endtask
+
+  // A commit held across a core reset is applied as the reset ends, and a commit written after
+  // a core reset is applied like any other. Each is seen in the core, which takes a beat within
+  // 16 cycles of the release or of COMMIT reading 0, and in STATUS, whose CONFIG_LOST reads 0
+  // once the copy has had time to follow the commit.
+  task automatic commit_taken(input string what, input string after, input longint since, input int beats_then);
+    logic [31:0] data;
+    int reads = 0;
+    while (beats_taken == beats_then && cycle <= since + 16) @(posedge clk);
+    if (beats_taken == beats_then)
+      fail($sformatf("%s: no beat was taken in the 16 cycles after %s, so the commit was not applied", what, after));
+    else if (last_beat_cycle - since > 16)
+      fail($sformatf("%s: the first beat was taken %0d cycles after %s, over 16", what, last_beat_cycle - since, after));
+    do begin
+      reg_read_word(ADDR_CONTROL, data);
+      reads++;
+    end while (data[1] && reads < 8);
+    if (data !== 32'h1) fail($sformatf("%s: CONTROL reads %08h after %0d reads, expected 00000001", what, data, reads));
+    repeat (STATUS_AGE_CYCLES + 5) @(posedge clk_reg);
+    reg_read_word(ADDR_STATUS, data);
+    if (data[1]) fail($sformatf("%s: STATUS reads %08h with CONFIG_LOST set, so the commit was not applied", what, data));
+  endtask
+
+  task automatic commit_core_resets(input int held, input int after);
+    string what = "commit held across a core reset";
+    int beats_then;
+    wait_results(20000);
+    assert_core_reset(0.4, 1'b0);
+    reg_write_word(ADDR_ROOT, store.tree_root[held]);
+    reg_write_word(ADDR_HEIGHT, store.tree_height[held]);
+    reg_write_word(ADDR_BATCH_SIZE, 32'd64);
+    reg_write_word(ADDR_CONTROL, 32'h3);
+    reg_expect(ADDR_CONTROL, '1, 32'h3, $sformatf("%s: CONTROL in the core reset", what));
+    set_config(store.tree_root[held], store.tree_height[held], 32'd64, 1'b1);
+    for (int b = 0; b < 4; b++) queue_batch(held, 16, 1'b0, plain_mix(85));
+    wait_cycles(30);
+    beats_then = beats_taken;
+    release_core_reset(0.3);
+    commit_taken(what, "the core reset ended", release_cycle, beats_then);
+    wait_results(20000);
+
+    // A commit after a core reset with none in progress
+    what = "commit written after a core reset";
+    assert_core_reset(0.7, 1'b0);
+    wait_cycles(20);
+    release_core_reset(0.2);
+    queue_batch(after, 16, 1'b1, plain_mix(85));
+    beats_then = beats_taken;
+    commit_tree(after, 64, 1'b1);
+    commit_taken(what, "COMMIT read 0", cycle, beats_then);
+    wait_results(20000);
+    note("commits held across a core reset and written after one were applied");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Coincident clock edges
+
+  // An ENABLE 0 commit in the middle of a batch, with a beat offered in every cycle. The core
+  // answers the request within one clk_reg cycle of the write's edge, and a beat taken at the
+  // edge at which the commit is applied is the last one, taken before COMMIT reads 0 again.
+  task automatic commit_apply_case(input int t, input int k);
+    string what = $sformatf("ENABLE 0 commit %0d", k);
+    logic [31:0] data;
+    bit acked;
+    longint w;
+    longint cleared = -1;
+    int taken_then;
+    commit_tree(t, 256, 1'b1);
+    queue_batch(t, 60, 1'b0, plain_mix(80));
+    taken_then = beats_taken;
+    while (beats_taken < taken_then + 8) @(posedge clk);
+    wait (reg_served == reg_asked);
+    enable_falling = 1'b1;
+    w = reg_edge_index($realtime) + 2;
+    wait_reg_edge(w - 1);
+    #(REG_DRIVE_NS);
+    reg_req = 1'b1;
+    reg_write = 1'b1;
+    reg_addr = ADDR_CONTROL;
+    reg_wdata = 32'h2;
+    wait_reg_edge(w);
+    #(REG_DRIVE_NS);
+    if (reg_ack !== 1'b1) fail($sformatf("%s: no reg_ack at the write's edge", what));
+    reg_req = 1'b0;
+    for (longint at = w + 2; at <= w + 2 + 2 * STATUS_AGE_CYCLES && cleared < 0; at += 2) begin
+      read_at_edge(at, ADDR_CONTROL, data, acked);
+      if (acked && !data[1]) cleared = at;
+    end
+    taken_then = beats_taken;
+    if (cleared < 0) fail($sformatf("%s: COMMIT still reads 1 %0d clk_reg cycles after the write", what, 2 + 2 * STATUS_AGE_CYCLES));
+    else if (last_beat_time <= reg_edge_time(w))
+      fail($sformatf("bench: %s: no beat was taken after the write's edge", what));
+    else if (last_beat_time > reg_edge_time(w) + REG_PERIOD_NS + 0.001)
+      fail($sformatf("%s: a beat was taken %.1f ns after the write's clk_reg edge, over one clk_reg cycle", what,
+                     last_beat_time - reg_edge_time(w)));
+    else if (last_beat_time >= reg_edge_time(cleared))
+      fail($sformatf("%s: a beat was taken at %.1f ns, once COMMIT read 0 at %.1f ns", what, last_beat_time,
+                     reg_edge_time(cleared)));
+    note($sformatf("%s: last beat %.1f ns after the write's edge, COMMIT read 0 from edge W+%0d", what,
+                   last_beat_time - reg_edge_time(w), cleared - w));
+    cfg_enable = 1'b0;
+    in_batch = 1'b0;
+    enable_falling = 1'b0;
+    wait_cycles(300);
+    if (beats_taken != taken_then) fail($sformatf("%s: %0d beats were taken with ENABLE 0", what, beats_taken - taken_then));
+  endtask
+
+  // Release a core reset whose pin is low so that edge R + 68 of clk, the core's point, comes
+  // `phase` clk cycles after a clk_reg edge. Return that point and the clk_reg edge at or before it.
+  task automatic release_at_phase(input int phase, output realtime point, output longint base);
+    base = reg_edge_index($realtime + (CORE_CLOSED_LAST + 4) * period_ns) + 1;
+    point = reg_edge_time(base) + phase * period_ns;
+    #(point - (CORE_CLOSED_LAST + 1.5) * period_ns - $realtime);
+    rst_n = 1'b1;
+  endtask
+
+  // The first STATUS copy after a core reset alone is loaded at the third clk_reg edge after
+  // the core's point, and one edge later at most where that point meets a clk_reg edge. A
+  // commit before the reset clears CONFIG_LOST in the last copy, which the reset sets again.
+  task automatic coincide_copy_case(input int phase, input bit parity);
+    copy_case_t c;
+    realtime point;
+    longint base;
+    reg_write_word(ADDR_CONTROL, 32'h2);
+    wait_commit();
+    cfg_enable = 1'b0;
+    repeat (STATUS_AGE_CYCLES + 5) @(posedge clk_reg);
+    reg_read_word(ADDR_STATUS, c.old_status);
+    reg_read_word(ADDR_ERRORS, c.old_errors);
+    if (c.old_status[1] !== 1'b0) fail($sformatf("bench: STATUS reads %08h after a commit", c.old_status));
+    assert_core_reset(0.4, 1'b0);
+    release_at_phase(phase, point, base);
+    c.what = $sformatf("core reset alone with its point %0d clk cycles after clk_reg edge C", phase);
+    c.mark = "C";
+    c.reference = base;
+    c.held = 1'b0;
+    c.first_read = reg_edge_index(point - period_ns) + 1 + int'(parity);
+    place_load(c, point, 0, COPY_TAKE_EDGES, COPY_TAKE_EDGES);
+    c.traffic = 1'b0;
+    copy_reads_run(c, ADDR_STATUS, 1'b1);
+    wait_core_open();
+  endtask
+
+  // A commit held across a core reset. The core answers within one clk_reg cycle of its point,
+  // so COMMIT reads 0 a fixed number of clk_reg edges after the edge at or before that point,
+  // or one edge later once the answer passes the next clk_reg edge. Return that number.
+  task automatic coincide_commit_case(input int phase, input bit parity, output int finish);
+    string what = $sformatf("commit held across a core reset with its point %0d clk cycles after clk_reg edge C", phase);
+    logic [31:0] data;
+    bit acked;
+    realtime point;
+    longint base;
+    longint first;
+    finish = -1;
+    assert_core_reset(0.4, 1'b0);
+    reg_write_word(ADDR_CONTROL, 32'h2);
+    reg_expect(ADDR_CONTROL, '1, 32'h2, $sformatf("%s: CONTROL in the core reset", what));
+    wait (reg_served == reg_asked);
+    release_at_phase(phase, point, base);
+    first = reg_edge_index(point - period_ns) + 1 + int'(parity);
+    for (longint at = first; at <= base + STATUS_AGE_CYCLES + 1 && finish < 0; at += 2) begin
+      read_at_edge(at, ADDR_CONTROL, data, acked);
+      if (!acked) fail($sformatf("%s: no reg_ack at edge C+%0d", what, at - base));
+      else if (!data[1]) finish = int'(at - base);
+    end
+    if (finish < 0) fail($sformatf("%s: COMMIT still reads 1 at edge C+%0d", what, STATUS_AGE_CYCLES + 1));
+    repeat (STATUS_AGE_CYCLES + 5) @(posedge clk_reg);
+    reg_read_word(ADDR_STATUS, data);
+    if (data[1]) fail($sformatf("%s: STATUS reads %08h with CONFIG_LOST set, so the commit was not applied", what, data));
+    wait_core_open();
+  endtask
+
+  task automatic run_coincide();
+    int bad;
+    int t;
+    int finish [10][2];
+    int first [10];
+    string profile = "";
+    if (!coincide) fail("bench: the coincide test needs +coincide=1");
+    set_clean_traffic();
+    mem_latency = 8;
+    stray_pct = 10;
+    bad = store.build_tree(1, 1, 1, 1, 8, 8, 1'b0, 1'b0);
+    store.mark_error(store.tree_root[bad], 1, 1);
+    t = store.build_tree(2, 3, 6, 20, 2, 8, 1'b1, 1'b0);
+    wait_quiet_interval();
+    commit_tree(bad, 64, 1'b1);
+    copy_traffic(bad);
+    version_watch = 1'b1;
+    wait_cycles(600);
+    stop_version_watch();
+
+    // Register resets at each step of the status handshake, whose register side now moves on
+    // clk edges: the load stays at edge R + 11
+    for (int k = 0; k < 6; k++)
+      copy_reg_case(bad, 1.35 + 0.7 * k, REG_PERIOD_NS, k % 2 == 0, k % 2 == 0 ? ADDR_ERRORS : ADDR_STATUS, 6 + k,
+                    "register reset of one clk_reg cycle on coincident edges");
+    stray_pct = 0;
+    copy_traffic_stop();
+
+    // Commits whose request rises on a clk edge
+    for (int k = 0; k < 3; k++) commit_apply_case(t, k);
+    commit_tree(t, 256, 1'b1);
+    queue_batch(t, 4, 1'b1, plain_mix(80));
+    wait_results(20000);
+
+    // Core resets with the core's point at each clk edge of a clk_reg cycle
+    for (int p = 0; p < 10; p++) begin
+      for (int parity = 0; parity < 2; parity++) coincide_copy_case(p, parity[0]);
+    end
+    // The edge moves by one at most over the phases, and never back
+    for (int p = 0; p < 10; p++) begin
+      for (int parity = 0; parity < 2; parity++) coincide_commit_case(p, parity[0], finish[p][parity]);
+      first[p] = finish[p][0] < finish[p][1] ? finish[p][0] : finish[p][1];
+      profile = {profile, $sformatf(" %0d", first[p])};
+    end
+    note($sformatf("held commits: COMMIT reads 0 from edge C+n, n by phase 0 to 9:%s", profile));
+    for (int p = 1; p < 10; p++) begin
+      if (first[p] < first[p - 1] || first[p] > first[0] + 1)
+        fail($sformatf("held commits: COMMIT reads 0 from edge C+%0d at phase %0d and C+%0d at phase %0d, where it may only stay at C+%0d of phase 0 or move one edge later",
+                       first[p - 1], p - 1, first[p], p, first[0]));
+    end
+    version_expect("VERSION at the end of the coincident edges");
+  endtask
+
+  // VERSION and reg_rdata through a scan shift with both clocks running: pulses on the reset
+  // pins reach no register, so VERSION is read as in normal operation while they are low and
+  // reg_rdata keeps the last read's data across each fall. Register resets follow the shift.
+  // This run is not one of the sign-off runs, for the reason given at errors_scan.
+  task automatic version_scan_pulse(input bit core, input bit registers, input real low, input int t, input string what);
+    logic [31:0] data;
+    bit low_now = 1'b1;
+    int reads = 0;
+    reg_read_word(ADDR_ROOT, data);
+    if (data !== store.tree_root[t]) fail($sformatf("ROOT reads %08h before %s in scan shift", data, what));
+    @(posedge clk_reg);
+    #2.5;
+    if (core) rst_n = 1'b0;
+    if (registers) rst_reg_n = 1'b0;
+    fork
+      begin
+        #(low);
+        rst_n = 1'b1;
+        rst_reg_n = 1'b1;
+        low_now = 1'b0;
+      end
+      begin
+        repeat (REG_CLOSED_LAST + 2) @(posedge clk_reg);
+        #(REG_DRIVE_NS / 2.0);
+        if (reg_rdata !== store.tree_root[t])
+          fail($sformatf("reg_rdata reads %08h with %s in scan shift, expected %08h from the read of ROOT", reg_rdata, what,
+                         store.tree_root[t]));
+        for (int k = 0; k < 4 || low_now; k++) begin
+          reg_read_word(ADDR_VERSION, data);
+          check_version(data, $sformatf("VERSION with %s in scan shift", what));
+          reg_read_word(ADDR_ROOT, data);
+          if (data !== store.tree_root[t])
+            fail($sformatf("ROOT reads %08h with %s in scan shift, expected %08h", data, what, store.tree_root[t]));
+          reads++;
+        end
+      end
+    join
+    reg_expect(ADDR_CONTROL, '1, 32'h1, $sformatf("CONTROL after %s in scan shift", what));
+    note($sformatf("%0d reads of VERSION and ROOT with %s in scan shift", reads, what));
+  endtask
+
+  task automatic run_version_scan();
+    int t;
+    set_random_traffic(10);
+    t = store.build_tree(3, 3, 10, 100, 2, 8, 1'b1, 1'b0);
+    wait_quiet_interval();
+    commit_tree(t, 128, 1'b1);
+    version_watch = 1'b1;
+    for (int b = 0; b < 8; b++) queue_batch(t, int'(store.urange(4, 32)), 1'b1, '{85, 5, 5, 5, 0, 5});
+    wait_results(20000);
+    stop_version_watch();
+
+    // Shift, with the reset pins pulsed
+    @(posedge clk);
+    #(period_ns * 0.3);
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    version_scan_pulse(1'b0, 1'b1, 30.0 * REG_PERIOD_NS + 3.0, t, "the register reset pin low for 30 clk_reg cycles");
+    version_scan_pulse(1'b0, 1'b1, 1.0, t, "a register reset pulse of 1 ns");
+    version_scan_pulse(1'b1, 1'b0, 100.0 * period_ns + 0.4, t, "the core reset pin low for 100 cycles");
+    version_scan_pulse(1'b1, 1'b1, 40.0 * REG_PERIOD_NS + 0.4, t, "both reset pins low for 40 clk_reg cycles");
+    @(posedge clk);
+    #(period_ns * 0.3);
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+
+    // Nothing was reset, and traffic goes on without a commit
+    reg_expect(ADDR_ROOT, '1, store.tree_root[t], "ROOT after the scan shift");
+    version_watch = 1'b1;
+    for (int b = 0; b < 8; b++) queue_batch(t, int'(store.urange(4, 32)), 1'b1, '{85, 5, 5, 5, 0, 5});
+    wait_results(20000);
+    stop_version_watch();
+
+    // Register resets after the shift
+    version_reg_case(REG_PERIOD_NS, 1, "register reset of one clk_reg cycle after the scan shift, read of VERSION raised in the internal reset");
+    version_reg_case(30.0 * REG_PERIOD_NS + 3.0, 0, "register reset of 30 clk_reg cycles after the scan shift, read of VERSION raised before the pin falls");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Waiting
 
   task automatic wait_cycles(input int n);
@@ -2289,6 +2894,7 @@
     set_random_traffic(30);
     wait_quiet_interval();
     errors_watch = 1'b1;
+    version_watch = 1'b1;
     for (int phase = 0; phase < 7; phase++) begin
       int height = int'(store.urange(1, 8));
       int leaves = int'(store.urange(8, 400));
@@ -2331,6 +2937,7 @@
     end
     wait_results(50000);
     stop_errors_watch();
+    stop_version_watch();
     note_error_beats();
     status_expect(32'hFFFF_0003, 32'h0, "STATUS after random traffic");
     errors_expect("ERRORS after random traffic");
@@ -2345,7 +2952,7 @@
     int deep;
     int reads_then;
     logic [31:0] sizes [6] = '{32'd6, 32'd9, 32'd255, 32'd300, 32'd0, 32'd130};
-    logic [15:0] unused [6] = '{16'h001C, 16'h0018, 16'h0002, 16'h0101, 16'h8000, 16'hFFFC};
+    logic [15:0] unused [6] = '{16'h001C, 16'h0020, 16'h0002, 16'h0101, 16'h8000, 16'hFFFC};
     set_random_traffic(10);
 
     // Reset values, stores and unused addresses
@@ -2380,6 +2987,7 @@
     reg_expect(ADDR_ROOT, '1, 32'hA5C3_0F96, "ROOT after writes elsewhere");
     reg_expect(ADDR_CONTROL, '1, 32'h1, "CONTROL after writes elsewhere");
     status_expect('1, 32'h2, "STATUS after a write to it");
+    version_register_map();
 
     // ENABLE stored without a commit opens nothing
     tall = store.build_tree(3, 2, 12, 120, 2, 8, 1'b1, 1'b0);
@@ -2566,6 +3174,11 @@
     end
     wait_quiet_interval();
 
+    // Commits across core resets, and VERSION through them
+    commit_core_resets(fourth, fifth);
+    version_core_resets();
+    wait_quiet_interval();
+
     // First reset, with traffic in flight, reads outstanding and error records counted
     commit_tree(first, 256, 1'b1);
     for (int b = 0; b < 16; b++) queue_batch(first, 64, 1'b0, plain_mix(90));
@@ -3004,8 +3617,9 @@
     check_choices(first_uncertain, batch_number);
     status_expect(32'hFFFF_0003, 32'h0, "STATUS at the end");
 
-    // The status copy after register resets alone
+    // The status copy after register resets alone, and VERSION after register resets
     copy_reg_resets();
+    version_reg_resets();
   endtask
 
   // One-run batches with tlast on every beat for a lone free lane. Every lane is first filled
@@ -3444,14 +4058,25 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("rounds=%d", rounds));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("coincide=%d", coincide));
     store.seed(seed);
     $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
 
+    // Move clk_reg so that its first rising edge falls on the clk edge at or after the usual one
+    if (coincide != 0) begin
+      real ratio = REG_PERIOD_NS / period_ns;
+      if (ratio - $floor(ratio + 0.5) > 0.000001 || $floor(ratio + 0.5) - ratio > 0.000001)
+        fail($sformatf("bench: +coincide=1 needs a clk period that divides %.1f ns", REG_PERIOD_NS));
+      reg_first_edge_ns = period_ns / 2.0 + period_ns * $ceil((REG_START_NS + REG_PERIOD_NS / 2.0 - period_ns / 2.0) / period_ns);
+      reg_start_ns = reg_first_edge_ns - REG_PERIOD_NS / 2.0;
+      $display("clk_reg edges on clk edges from %.3f ns", reg_first_edge_ns);
+    end
+
     if (test_name == "errors" || test_name == "pulse") watchdog_us = 400.0;
     fork
       forever #(period_ns / 2.0) clk = ~clk;
       begin
-        #(REG_START_NS);
+        #(reg_start_ns);
         forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
       end
       begin
@@ -3463,37 +4088,53 @@
 
     if (test_name == "status_power_on") power_on_reads();
     else power_on_reset();
-    case (test_name)
-      "workload": run_workload();
-      "lone_lane": run_lone_lane();
-      "result_rate": run_result_rate();
-      "random": begin
-        for (int round = 0; round < rounds; round++) begin
-          if (round > 0) store.seed(seed + round);
-          run_random();
+
+    // A run may name several tests, separated by commas, which run in turn
+    begin : split
+      int start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i < test_name.len() && test_name.getc(i) != ",") continue;
+        tests.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    foreach (tests[i]) begin
+      case (tests[i])
+        "workload": run_workload();
+        "lone_lane": run_lone_lane();
+        "result_rate": run_result_rate();
+        "random": begin
+          for (int round = 0; round < rounds; round++) begin
+            if (round > 0) store.seed(seed + round);
+            run_random();
+          end
         end
-      end
-      "short": run_short();
-      "errors": run_errors();
-      "core_reset": run_core_reset();
-      "reg_reset": run_reg_reset();
-      "crosscheck": run_crosscheck();
-      "deal": run_deal();
-      "drain": run_drain();
-      "pulse": run_pulse();
-      "errors_saturate": run_errors_saturate();
-      "errors_scan": run_errors_scan();
-      "errors_reg_hold": run_errors_reg_hold();
-      "status_reg": copy_reg_resets();
-      "status_core": copy_core_resets();
-      "status_scan": run_status_scan();
-      "status_power_on": run_status_power_on();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+        "short": run_short();
+        "errors": run_errors();
+        "core_reset": run_core_reset();
+        "reg_reset": run_reg_reset();
+        "crosscheck": run_crosscheck();
+        "deal": run_deal();
+        "drain": run_drain();
+        "pulse": run_pulse();
+        "errors_saturate": run_errors_saturate();
+        "errors_scan": run_errors_scan();
+        "errors_reg_hold": run_errors_reg_hold();
+        "status_reg": copy_reg_resets();
+        "status_core": copy_core_resets();
+        "status_scan": run_status_scan();
+        "status_power_on": run_status_power_on();
+        "coincide": run_coincide();
+        "version_scan": run_version_scan();
+        default: fail($sformatf("unknown test %s", tests[i]));
+      endcase
+    end
     stop_errors_watch();
+    stop_version_watch();
     errors_expect("ERRORS at the end of the run");
     note($sformatf("%0d reads of ERRORS, the oldest copy read was %0d clk_reg cycles old", errors_reads, oldest_copy));
     if (copy_cases > 0) note($sformatf("%0d reads of STATUS and ERRORS in %0d cases of the copy after a reset", copy_reads, copy_cases));
+    note($sformatf("%0d reads of VERSION, reg_rdata followed at %0d clk_reg edges", version_reads, rdata_checks));
     if (pending != 0) fail($sformatf("%0d results never came", pending));
     show_port_faults();
     note($sformatf("%0d beats taken, %0d results, %0d reads, %0d stray and %0d stale beats",
--- a/tb/tsu_tb_pkg.sv
+++ b/tb/tsu_tb_pkg.sv
@@ -10,6 +10,7 @@
   localparam logic [15:0] ADDR_BATCH_SIZE = 16'h000C;
   localparam logic [15:0] ADDR_STATUS = 16'h0010;
   localparam logic [15:0] ADDR_ERRORS = 16'h0014;
+  localparam logic [15:0] ADDR_VERSION = 16'h0018;
 
   localparam int QUIET_CYCLES = 1024;
 
@@ -30,6 +31,9 @@
   localparam int COPY_LOAD_EDGES = 9;
   localparam int COPY_TAKE_EDGES = 3;
 
+  // VERSION of release 1.4: MAJOR 1 in [15:8], MINOR 4 in [7:0]
+  localparam logic [31:0] VERSION_WORD = 32'h0000_0104;
+
   // ERRORS.COUNT stops here
   localparam int ERRORS_MAX = 16'hFFFF;
 
