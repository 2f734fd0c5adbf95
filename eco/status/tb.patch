--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -30,6 +30,7 @@
   // Register inputs change this long after a clk_reg edge, never on it
   localparam real REG_DRIVE_NS = 1.0;
   localparam real REG_PERIOD_NS = 10.0;
+  localparam real REG_START_NS = 3.3;
 
   // Clocks and resets
   logic clk = 1'b0;
@@ -165,7 +166,11 @@
   longint quiet_end = 0;
   int quiet_beats = 0;
 
-  always @(negedge rst_n) core_low_seen = 1'b1;
+  // Neither reset reaches the flops while test_mode is 1
+  wire core_clear_n = rst_n | test_mode;
+  wire reg_clear_n = rst_reg_n | test_mode;
+
+  always @(negedge core_clear_n) core_low_seen = 1'b1;
 
   // Show each kind of port fault once per run and count the resets that repeat it, so that a
   // run that breaks a reset window still reaches the checks after it
@@ -198,7 +203,7 @@
   task automatic track_core_reset();
     bit was_closed = core_closed;
     core_low_edges = {core_low_edges[CORE_CLOSED_LAST-1:0], core_low_seen};
-    core_low_seen = !rst_n;
+    core_low_seen = !core_clear_n;
     core_closed = |core_low_edges[CORE_CLOSED_LAST:CORE_CLOSED_FIRST];
     if (core_closed && !was_closed) begin
       core_reset_seen = 1'b1;
@@ -805,6 +810,7 @@
   // Register port
 
   bit reg_ack_last = 1'b0;
+  bit reg_req_last = 1'b0;
   bit reg_idle_last = 1'b0;
   bit reg_low_seen = 1'b0;
   logic [REG_CLOSED_LAST:0] reg_low_edges = '0;
@@ -813,7 +819,7 @@
   longint reg_edge_release = -1;
   realtime reg_edge_after_release = 0.0;
 
-  always @(negedge rst_reg_n) reg_low_seen = 1'b1;
+  always @(negedge reg_clear_n) reg_low_seen = 1'b1;
 
   always @(posedge clk_reg) begin
     if (cycle > release_cycle && reg_edge_release != release_cycle) begin
@@ -821,9 +827,10 @@
       reg_edge_after_release = $realtime;
     end
     reg_low_edges = {reg_low_edges[REG_CLOSED_LAST-1:0], reg_low_seen};
-    reg_low_seen = !rst_reg_n;
+    reg_low_seen = !reg_clear_n;
     reg_closed = |reg_low_edges[REG_CLOSED_LAST:REG_CLOSED_FIRST];
     follow_copies();
+    note_reg_edge();
 
     // Skip every check until the first internal register reset, as for the core
     reg_reset_seen |= reg_closed;
@@ -832,13 +839,14 @@
       if (!reg_closed && $isunknown(reg_ack)) fail("reg_ack is unknown");
       if (!reg_closed && reg_ack === 1'b1 && !reg_req) begin
         if (reg_idle_last) fail("reg_ack stayed 1 for two cycles after reg_req fell");
-        if (!reg_ack_last) fail("reg_ack rose without a request");
+        if (!reg_ack_last && !reg_req_last) fail("reg_ack rose without a request");
       end
       if (!reg_closed && reg_ack === 1'b1 && !reg_write && $isunknown(reg_rdata))
         fail("reg_rdata is unknown during a read");
     end
     reg_idle_last = reg_ack === 1'b1 && !reg_req;
     reg_ack_last = reg_ack === 1'b1;
+    reg_req_last = reg_req === 1'b1;
   end
 
   // Wait until the internal register reset has asserted
@@ -1319,6 +1327,548 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Status copy
+
+  localparam real REG_FIRST_EDGE_NS = REG_START_NS + REG_PERIOD_NS / 2.0;
+
+  // Counts seen at each clk_reg edge, by edge index
+  int edge_errors [longint];
+  int edge_strays [longint];
+
+  function automatic void note_reg_edge();
+    edge_errors[reg_edges] = error_records;
+    edge_strays[reg_edges] = strays_taken;
+    if (edge_errors.exists(reg_edges - 2000)) begin
+      edge_errors.delete(reg_edges - 2000);
+      edge_strays.delete(reg_edges - 2000);
+    end
+  endfunction
+
+  // clk_reg edges up to a time, the first edge being 1. The edges are counted from the clock's
+  // start, so that a task that wakes on an edge need not race the bench's own counter.
+  function automatic longint reg_edge_index(realtime t);
+    if (t < REG_FIRST_EDGE_NS - 0.001) return 0;
+    return longint'($floor((t - REG_FIRST_EDGE_NS + 0.001) / REG_PERIOD_NS)) + 1;
+  endfunction
+
+  function automatic realtime reg_edge_time(longint index);
+    return REG_FIRST_EDGE_NS + real'(index - 1) * REG_PERIOD_NS;
+  endfunction
+
+  // Time of the n-th clk edge after a time
+  function automatic realtime clk_edge_after(realtime t, int n);
+    longint last = longint'($floor((t - period_ns / 2.0 + 0.001) / period_ns));
+    return period_ns / 2.0 + real'(last + n) * period_ns;
+  endfunction
+
+  task automatic wait_reg_edge(input longint index);
+    if (reg_edge_index($realtime) > index) fail($sformatf("bench: clk_reg edge %0d had passed", index));
+    while (reg_edge_index($realtime) < index) @(posedge clk_reg);
+  endtask
+
+  // One case of the copy after a reset. Reads up to load_first give the old values, reads after
+  // load_last the new ones, and reads between give either, old ones first. With traffic the new
+  // values must be counts seen between fresh_edge and the read.
+  typedef struct {
+    string what;
+    string mark;
+    longint reference;
+    longint first_read;
+    bit held;
+    longint load_first;
+    longint load_last;
+    longint fresh_edge;
+    bit traffic;
+    logic [31:0] old_status;
+    logic [31:0] old_errors;
+  } copy_case_t;
+
+  int copy_cases = 0;
+  int copy_reads = 0;
+  int copy_rising = 0;
+  int copy_flat = 0;
+  longint copy_last_load = 0;
+
+  function automatic string edge_name(copy_case_t c, longint index);
+    longint offset = index - c.reference;
+    return offset < 0 ? $sformatf("%s%0d", c.mark, offset) : $sformatf("%s+%0d", c.mark, offset);
+  endfunction
+
+  function automatic bit copy_is_new(copy_case_t c, longint at, bit status, logic [31:0] data);
+    int low;
+    int high;
+    if ($isunknown(data)) return 1'b0;
+    if (!c.traffic) return data === (status ? 32'h2 : 32'h0);
+    if (status) begin
+      low = edge_strays[c.fresh_edge];
+      high = edge_strays[at];
+      return data[15:1] == 15'd0 && (data[0] || pending_low == 0) && int'(data[31:16]) >= low &&
+             int'(data[31:16]) <= high;
+    end
+    low = edge_errors[c.fresh_edge];
+    high = edge_errors[at];
+    return data[31:16] == 16'd0 && int'(data[15:0]) >= low && int'(data[15:0]) <= high;
+  endfunction
+
+  function automatic string copy_new_text(copy_case_t c, longint at, bit status);
+    if (!c.traffic) return status ? "00000002" : "00000000";
+    if (status)
+      return $sformatf("BUSY with STRAY %04h to %04h", edge_strays[c.fresh_edge], edge_strays[at]);
+    return $sformatf("a count of %04h to %04h", edge_errors[c.fresh_edge], edge_errors[at]);
+  endfunction
+
+  // Read STATUS and ERRORS in turn, with reg_ack rising at every other clk_reg edge from the
+  // case's first read to four edges past its load
+  task automatic copy_reads_run(input copy_case_t c, input logic [15:0] first_addr);
+    logic [15:0] addr = first_addr;
+    longint last_old = -1;
+    longint first_new = -1;
+    string firsts = "";
+    copy_cases++;
+    for (longint at = c.first_read; at <= c.load_last + 4; at += 2) begin
+      logic [31:0] data;
+      logic [31:0] old;
+      bit status = addr == ADDR_STATUS;
+      string name = status ? "STATUS" : "ERRORS";
+      bit is_old;
+      bit is_new;
+
+      // Raise the request after the edge before, unless it was held across the reset
+      wait_reg_edge(at - 1);
+      #(REG_DRIVE_NS);
+      if (reg_ack !== 1'b0) fail($sformatf("%s: reg_ack is not 0 at edge %s, before a read", c.what, edge_name(c, at - 1)));
+      if (!(c.held && at == c.first_read)) begin
+        reg_req = 1'b1;
+        reg_write = 1'b0;
+        reg_addr = addr;
+        reg_wdata = store.random32();
+      end
+
+      // Take the data after the edge of reg_ack
+      wait_reg_edge(at);
+      #(REG_DRIVE_NS);
+      data = reg_rdata;
+      reg_req = 1'b0;
+      if (reg_ack !== 1'b1) begin
+        fail($sformatf("%s: no reg_ack at edge %s for a read of %s", c.what, edge_name(c, at), name));
+        addr = status ? ADDR_ERRORS : ADDR_STATUS;
+        continue;
+      end
+      copy_reads++;
+      if (at == c.first_read) firsts = $sformatf("%s %08h", name, data);
+
+      // Old values up to the load, new ones after it
+      old = status ? c.old_status : c.old_errors;
+      is_old = data === old;
+      is_new = copy_is_new(c, at, status, data);
+      if (at <= c.load_first && !is_old)
+        fail($sformatf("%s: %s reads %08h at edge %s, up to the load at %s expected %08h", c.what, name, data,
+                       edge_name(c, at), edge_name(c, c.load_first), old));
+      else if (at > c.load_last && !is_new)
+        fail($sformatf("%s: %s reads %08h at edge %s, after the load at %s expected %s", c.what, name, data,
+                       edge_name(c, at), edge_name(c, c.load_last), copy_new_text(c, at, status)));
+      else if (!is_old && !is_new)
+        fail($sformatf("%s: %s reads %08h at edge %s, neither %08h nor %s", c.what, name, data, edge_name(c, at),
+                       old, copy_new_text(c, at, status)));
+      else if (is_old && !is_new && first_new >= 0)
+        fail($sformatf("%s: %s reads the old %08h at edge %s, after a new value at %s", c.what, name, data,
+                       edge_name(c, at), edge_name(c, first_new)));
+      if (is_old && !is_new) last_old = at;
+      if (is_new && !is_old && first_new < 0) first_new = at;
+      addr = status ? ADDR_ERRORS : ADDR_STATUS;
+    end
+    note($sformatf("%s: reads at %s to %s, load due at %s%s, old values last read at %s, new first at %s (first read %s)",
+                   c.what, edge_name(c, c.first_read), edge_name(c, c.load_last + 4), edge_name(c, c.load_first),
+                   c.load_last == c.load_first ? "" : {" to ", edge_name(c, c.load_last)},
+                   last_old < 0 ? "none" : edge_name(c, last_old), first_new < 0 ? "none" : edge_name(c, first_new),
+                   firsts));
+    copy_last_load = c.load_first;
+  endtask
+
+  // The load edge after the later of the register side's release (edge R + 2) and the core's
+  // first handshake (edge R + 68 of clk). At an edge that meets the core's point the load may
+  // come one edge later.
+  function automatic void place_load(inout copy_case_t c, input realtime core_point, input longint reg_point,
+                                     input int first_edges, input int last_edges);
+    longint base = reg_point;
+    bit late = 1'b0;
+    if (core_point > reg_edge_time(reg_point)) begin
+      base = reg_edge_index(core_point);
+      late = core_point - reg_edge_time(base) < 0.001;
+    end
+    c.load_first = base + first_edges;
+    c.load_last = base + last_edges + int'(late);
+  endfunction
+
+  // Keep error records coming at two a cycle while a tree is given
+  int copy_feed = -1;
+
+  initial begin : copy_feeder
+    forever begin
+      @(posedge clk);
+      if (copy_feed >= 0 && core_open() && beat_queue.size() < 64) queue_batch(copy_feed, int'(store.urange(1, 16)), 1'b1, plain_mix(100));
+    end
+  end
+
+  task automatic copy_traffic(input int t);
+    int count_then = error_records;
+    copy_feed = t;
+    while (error_records < count_then + 200) @(posedge clk);
+  endtask
+
+  task automatic copy_traffic_stop();
+    copy_feed = -1;
+    wait_results(20000);
+  endtask
+
+  // Register reset alone in mid-traffic. The pin falls `fall` ns after a clk_reg edge and rises
+  // `low` ns later. A held read is raised after edge 2, in the internal reset.
+  task automatic copy_reg_case(input int t, input real fall, input real low, input bit held,
+                               input logic [15:0] first_addr, input int phase, input string kind);
+    copy_case_t c;
+    realtime fall_at;
+    longint fall_edge;
+    int count_then;
+    wait (reg_served == reg_asked);
+    pending_low = pending;
+
+    // Lower the pin while the count rises, at the given edge of the handshake after the last load
+    for (int tries = 0; tries < 100; tries++) begin
+      @(posedge clk_reg);
+      if (phase >= 0 && (reg_edge_index($realtime) - copy_last_load - phase) % 6 != 0) continue;
+      count_then = error_records;
+      #(fall);
+      if (error_records > count_then) break;
+    end
+    fall_at = $realtime;
+    fall_edge = reg_edge_index(fall_at);
+    count_then = error_records;
+    rst_reg_n = 1'b0;
+    fork
+      begin
+        #(low);
+        rst_reg_n = 1'b1;
+      end
+      if (held) begin
+        wait_reg_edge(fall_edge + 2);
+        #(REG_DRIVE_NS);
+        reg_req = 1'b1;
+        reg_write = 1'b0;
+        reg_addr = first_addr;
+      end
+    join
+    c.what = phase < 0 ? kind : $sformatf("%s, pin low from %0d edges after the last load", kind, fall_edge - copy_last_load);
+    c.mark = "R";
+    c.reference = reg_edge_index(fall_at + low) + 1;
+    c.held = held;
+    c.first_read = c.reference + REG_CLOSED_LAST + (held ? 1 : 2);
+    c.load_first = c.reference + REG_CLOSED_LAST + COPY_LOAD_EDGES;
+    c.load_last = c.load_first;
+    c.fresh_edge = c.reference + REG_CLOSED_LAST - 1;
+    c.traffic = 1'b1;
+    c.old_status = '0;
+    c.old_errors = '0;
+    copy_reads_run(c, first_addr);
+    if (edge_errors[c.fresh_edge] > count_then) copy_rising++;
+    else copy_flat++;
+    if (pending_low == 0) fail($sformatf("bench: %s: the traffic ran dry", c.what));
+  endtask
+
+  // Register resets alone: held for 30 clk_reg cycles, for one, and for 1 ns, each read from the
+  // first cycle after it and from the cycle after that. The short resets meet each of the six
+  // steps of the status handshake, which repeats every six clk_reg edges from the last load.
+  task automatic copy_reg_resets();
+    int bad;
+    set_clean_traffic();
+    mem_latency = 8;
+    stray_pct = 10;
+    bad = store.build_tree(1, 1, 1, 1, 8, 8, 1'b0, 1'b0);
+    store.mark_error(store.tree_root[bad], 1, 1);
+    commit_tree(bad, 64, 1'b1);
+    copy_traffic(bad);
+
+    for (int k = 0; k < 4; k++)
+      copy_reg_case(bad, 2.0 + 1.5 * k, 30.0 * REG_PERIOD_NS + 3.0, k % 2 == 0, k < 2 ? ADDR_STATUS : ADDR_ERRORS, -1,
+                    "register reset of 30 clk_reg cycles");
+    for (int k = 0; k < 12; k++)
+      copy_reg_case(bad, 1.0 + 0.7 * k, REG_PERIOD_NS, k < 6, k % 2 == 0 ? ADDR_ERRORS : ADDR_STATUS, 6 + k % 6,
+                    "register reset of one clk_reg cycle");
+    for (int k = 0; k < 6; k++)
+      copy_reg_case(bad, 4.5 + 0.8 * k, 1.0, k % 2 == 1, k % 4 < 2 ? ADDR_STATUS : ADDR_ERRORS, 6 + k,
+                    "register reset of 1 ns");
+    stray_pct = 0;
+    copy_traffic_stop();
+    note($sformatf("error records were counted between the fall of the pin and edge R+1 in %0d of %0d register resets",
+                   copy_rising, copy_rising + copy_flat));
+    if (copy_rising < 3 * copy_flat)
+      fail("bench: the count stood still through too many register resets to tell a word from before them");
+    status_expect(32'hFFFF_0003, strays_taken << 16, "STATUS after the register resets");
+    errors_expect("ERRORS after the register resets");
+  endtask
+
+  // A commit, error records and stray beats, so that STATUS and ERRORS hold values that a core
+  // reset clears, with batches still in flight
+  task automatic copy_core_traffic(input int t);
+    int strays_then;
+    int waited = 0;
+    wait_quiet_interval();
+    commit_tree(t, 64, 1'b1);
+    strays_then = strays_taken;
+    stray_pct = 10;
+    for (int b = 0; b < 8; b++) queue_batch(t, 16, 1'b0, plain_mix(100));
+    while ((error_records < 64 || strays_taken == strays_then) && waited < 5000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 5000) fail("bench: no error record or stray beat came before the core reset");
+    stray_pct = 0;
+    wait (reg_served == reg_asked);
+  endtask
+
+  // Both pins fall and rise together, the rise `offset` ns after a clk_reg edge
+  task automatic copy_both_case(input int t, input real offset, input bit held, input logic [15:0] first_addr);
+    copy_case_t c;
+    realtime rise;
+    copy_core_traffic(t);
+    assert_core_reset(0.5, 1'b1);
+    wait_cycles(20);
+    @(posedge clk_reg);
+    #(offset);
+    if (held) begin
+      reg_req = 1'b1;
+      reg_write = 1'b0;
+      reg_addr = first_addr;
+    end
+    rise = $realtime;
+    rst_n = 1'b1;
+    rst_reg_n = 1'b1;
+    c.what = $sformatf("both resets released %.2f ns after a clk_reg edge", offset);
+    c.mark = "R";
+    c.reference = reg_edge_index(rise) + 1;
+    c.held = held;
+    c.first_read = c.reference + REG_CLOSED_LAST + (held ? 1 : 2);
+    place_load(c, clk_edge_after(rise, CORE_CLOSED_LAST + 2), c.reference + REG_CLOSED_LAST, COPY_LOAD_EDGES,
+               COPY_LOAD_EDGES);
+    c.traffic = 1'b0;
+    c.old_status = '0;
+    c.old_errors = '0;
+    copy_reads_run(c, first_addr);
+    wait_core_open();
+  endtask
+
+  // A register reset of 1 ns, then a core reset whose pin falls at one of five places in the
+  // dropped handshake: in the register reset (0), before the register side samples the request
+  // (1), after it samples it but before it acknowledges (2), just after the acknowledge (3) and
+  // as the handshake returns to idle (4). The load is at the ninth clk_reg edge after the core's
+  // point unless the drop was done before the core reset, and then at the third.
+  task automatic copy_drop_case(input int t, input int place, input bit held, input logic [15:0] first_addr);
+    copy_case_t c;
+    realtime rise;
+    realtime core_fall;
+    realtime core_rise;
+    longint r;
+    string places [5] = '{"beginning in the register reset", "beginning before the dropped request is sampled",
+                          "beginning before the drop is acknowledged", "beginning just after the drop is acknowledged",
+                          "beginning as the dropped handshake returns to idle"};
+    copy_core_traffic(t);
+    @(posedge clk_reg);
+    #3.0;
+    rst_reg_n = 1'b0;
+    #1.0;
+    rst_reg_n = 1'b1;
+    rise = $realtime;
+    r = reg_edge_index(rise) + 1;
+    case (place)
+      0: core_fall = reg_edge_time(r + 1) + 6.0;
+      1: core_fall = reg_edge_time(r + 2) + 1.4;
+      2: core_fall = reg_edge_time(r + 3) + 1.4;
+      3: core_fall = reg_edge_time(r + 5) + 1.4;
+      default: core_fall = reg_edge_time(r + 6) + 5.0;
+    endcase
+    core_rise = core_fall + 20.35;
+    c.what = $sformatf("core reset %s", places[place]);
+    c.mark = "R";
+    c.reference = r;
+    c.held = held;
+    c.first_read = r + REG_CLOSED_LAST + (held ? 1 : 2);
+    if (place <= 1)
+      place_load(c, clk_edge_after(core_rise, CORE_CLOSED_LAST + 2), r + REG_CLOSED_LAST, COPY_LOAD_EDGES, COPY_LOAD_EDGES);
+    else if (place == 2)
+      place_load(c, clk_edge_after(core_rise, CORE_CLOSED_LAST + 2), r + REG_CLOSED_LAST, COPY_TAKE_EDGES, COPY_LOAD_EDGES);
+    else
+      place_load(c, clk_edge_after(core_rise, CORE_CLOSED_LAST + 2), r + REG_CLOSED_LAST, COPY_TAKE_EDGES, COPY_TAKE_EDGES);
+    c.traffic = 1'b0;
+    c.old_status = '0;
+    c.old_errors = '0;
+    fork
+      begin
+        #(core_fall - $realtime);
+        rst_n = 1'b0;
+        #(core_rise - core_fall);
+        rst_n = 1'b1;
+      end
+      begin
+        if (held) begin
+          wait_reg_edge(r + 1);
+          #(REG_DRIVE_NS);
+          reg_req = 1'b1;
+          reg_write = 1'b0;
+          reg_addr = first_addr;
+        end
+        copy_reads_run(c, first_addr);
+      end
+    join
+    wait_core_open();
+  endtask
+
+  // Core reset alone: the last copy from before it up to the first cycle after it ends (F), the
+  // core's reset values within the copy's age after that
+  task automatic copy_core_case(input int t, input real offset, input bit late);
+    copy_case_t c;
+    realtime rise;
+    logic [31:0] status_held;
+    logic [31:0] errors_held;
+    copy_core_traffic(t);
+    repeat (STATUS_AGE_CYCLES + 2) @(posedge clk_reg);
+    assert_core_reset(0.4, 1'b0);
+    repeat (6) @(posedge clk_reg);
+    reg_read_word(ADDR_STATUS, c.old_status);
+    reg_read_word(ADDR_ERRORS, c.old_errors);
+    if (c.old_status[1] !== 1'b0 || c.old_errors === 32'h0)
+      fail($sformatf("STATUS %08h and ERRORS %08h in a core reset, expected the last copy from before it",
+                     c.old_status, c.old_errors));
+    wait_cycles(30);
+    reg_read_word(ADDR_STATUS, status_held);
+    reg_read_word(ADDR_ERRORS, errors_held);
+    if (status_held !== c.old_status || errors_held !== c.old_errors)
+      fail($sformatf("STATUS and ERRORS changed from %08h %08h to %08h %08h in a core reset", c.old_status,
+                     c.old_errors, status_held, errors_held));
+    @(posedge clk_reg);
+    #(offset);
+    rise = $realtime;
+    rst_n = 1'b1;
+    c.what = $sformatf("core reset alone released %.2f ns after a clk_reg edge", offset);
+    c.mark = "F";
+    c.reference = reg_edge_index(clk_edge_after(rise, CORE_CLOSED_LAST + 1)) + 1;
+    c.held = 1'b0;
+    c.first_read = c.reference + int'(late);
+    c.load_first = c.reference;
+    c.load_last = c.reference + STATUS_AGE_CYCLES - 2;
+    c.traffic = 1'b0;
+    copy_reads_run(c, late ? ADDR_ERRORS : ADDR_STATUS);
+    wait_core_open();
+  endtask
+
+  // A commit in progress across a core reset, started in the internal reset or just after the
+  // pin falls, is applied whole when the reset ends. Stores made while COMMIT reads 1 wait for
+  // the next commit.
+  task automatic copy_commit_case(input int previous, input int committed, input int stored, input bit at_fall);
+    logic [31:0] control;
+    longint beat_cycle;
+    int reads = 0;
+    string what = at_fall ? "a commit started just after the core reset pin falls" :
+                            "a commit started in the core reset";
+    wait_quiet_interval();
+    commit_tree(previous, 64, 1'b1);
+    for (int b = 0; b < 8; b++) queue_batch(previous, 16, 1'b0, plain_mix(90));
+    wait_cycles(60);
+    reg_write_word(ADDR_ROOT, store.tree_root[committed]);
+    reg_write_word(ADDR_HEIGHT, store.tree_height[committed]);
+    reg_write_word(ADDR_BATCH_SIZE, 32'd32);
+    wait (reg_served == reg_asked);
+    if (at_fall) begin
+      // Lower rst_n 1.5 ns before the clk_reg edge that takes the write, so that the core's
+      // internal reset asserts before the request can reach it
+      @(posedge clk_reg);
+      #(REG_DRIVE_NS);
+      reg_req = 1'b1;
+      reg_write = 1'b1;
+      reg_addr = ADDR_CONTROL;
+      reg_wdata = 32'h3;
+      #(REG_PERIOD_NS - REG_DRIVE_NS - 1.5);
+      rst_n = 1'b0;
+      reg_wait_ack(4);
+      #(REG_DRIVE_NS);
+      if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for %s", what));
+      reg_req = 1'b0;
+      while (!core_closed) @(posedge clk);
+    end else begin
+      assert_core_reset(0.6, 1'b0);
+      reg_write_word(ADDR_CONTROL, 32'h3);
+    end
+    reg_expect(ADDR_CONTROL, '1, 32'h3, $sformatf("CONTROL in the core reset, with %s", what));
+    reg_write_word(ADDR_ROOT, store.tree_root[stored]);
+    reg_write_word(ADDR_HEIGHT, store.tree_height[stored]);
+    reg_write_word(ADDR_BATCH_SIZE, 32'd128);
+    reg_write_word(ADDR_CONTROL, 32'h3);
+    reg_expect(ADDR_CONTROL, '1, 32'h3, $sformatf("CONTROL after new stores, with %s", what));
+    cfg_enable = 1'b1;
+    cfg_root = store.tree_root[committed];
+    cfg_height = store.tree_height[committed];
+    cfg_batch = 32;
+    for (int b = 0; b < 6; b++) queue_batch(committed, 8, 1'b0, plain_mix(85));
+    wait_cycles(40);
+    release_core_reset(0.3);
+
+    // The first beat shows the commit applied as the reset ends
+    while (last_beat_cycle < release_cycle && cycle < release_cycle + 2000) @(posedge clk);
+    if (last_beat_cycle < release_cycle) begin
+      fail($sformatf("%s: no beat was taken in 2,000 cycles after the core reset", what));
+      return;
+    end
+    beat_cycle = last_beat_cycle;
+    note($sformatf("%s: first beat taken %0d cycles after the internal core reset ended", what,
+                   beat_cycle - release_cycle));
+    if (beat_cycle - release_cycle > 16)
+      fail($sformatf("%s: the first beat was taken %0d cycles after the internal core reset ended, over 16", what,
+                     beat_cycle - release_cycle));
+
+    // COMMIT reads 0 within the copy's age, with the stores kept
+    do begin
+      reg_read_word(ADDR_CONTROL, control);
+      reads++;
+    end while (control[1] && reads < 5);
+    if (control !== 32'h1) fail($sformatf("%s: CONTROL reads %08h after %0d reads once the core reset ended", what, control, reads));
+    wait_results(20000);
+    status_expect(32'h3, 32'h0, $sformatf("STATUS after %s", what));
+    reg_expect(ADDR_ROOT, '1, store.tree_root[stored], $sformatf("ROOT stored while COMMIT read 1, with %s", what));
+    reg_expect(ADDR_HEIGHT, '1, store.tree_height[stored], $sformatf("HEIGHT stored while COMMIT read 1, with %s", what));
+    reg_expect(ADDR_BATCH_SIZE, '1, 32'd128, $sformatf("BATCH_SIZE stored while COMMIT read 1, with %s", what));
+  endtask
+
+  // The status copy across core resets, with and without a register reset, and the commit copy
+  // across a core reset
+  task automatic copy_core_resets();
+    int bad;
+    int mixed;
+    int other;
+    set_clean_traffic();
+    mem_latency = 8;
+    bad = store.build_tree(1, 1, 1, 1, 8, 8, 1'b0, 1'b0);
+    store.mark_error(store.tree_root[bad], 1, 1);
+    mixed = store.build_tree(2, 3, 6, 20, 2, 8, 1'b1, 1'b0);
+    other = store.build_tree(3, 2, 4, 30, 2, 8, 1'b1, 1'b0);
+
+    // Both pins released together, with the core's point at ten places in the clk_reg cycle
+    for (int k = 0; k < 10; k++)
+      copy_both_case(bad, 0.45 + 1.0 * k, k % 2 == 0, k % 4 < 2 ? ADDR_STATUS : ADDR_ERRORS);
+
+    // A core reset that begins during the dropped handshake
+    for (int k = 0; k < 10; k++) copy_drop_case(bad, k / 2, k % 2 == 0, k % 4 < 2 ? ADDR_ERRORS : ADDR_STATUS);
+
+    // A core reset alone, read from the first cycle after it
+    copy_core_case(bad, 2.45, 1'b0);
+    copy_core_case(bad, 7.95, 1'b1);
+
+    // The commit copy across a core reset
+    copy_commit_case(bad, mixed, other, 1'b0);
+    copy_commit_case(bad, other, mixed, 1'b1);
+    commit_tree(mixed, 64, 1'b1);
+    queue_batch(mixed, 16, 1'b1, plain_mix(85));
+    wait_results(20000);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Waiting
 
   task automatic wait_cycles(input int n);
@@ -2096,6 +2646,9 @@
     wait_quiet_interval();
     wait_results(20000);
     status_expect(32'hFFFF_0003, 32'h0, "STATUS after both resets");
+
+    // The status copy after core resets, and the commit copy across one
+    copy_core_resets();
   endtask
 
   // Core reset with every read slot outstanding at a memory that is not reset and returns
@@ -2450,6 +3003,9 @@
     wait_results(20000);
     check_choices(first_uncertain, batch_number);
     status_expect(32'hFFFF_0003, 32'h0, "STATUS at the end");
+
+    // The status copy after register resets alone
+    copy_reg_resets();
   endtask
 
   // One-run batches with tlast on every beat for a lone free lane. Every lane is first filled
@@ -2716,9 +3272,9 @@
     errors_expect("ERRORS after the traffic that follows the scan shift");
   endtask
 
-  // A register reset held for 30 clk_reg cycles while the count rises by two records a
-  // cycle, read by the same rules as after a short one. This run is not one of the sign-off
-  // runs.
+  // Register resets held for 30 clk_reg cycles while the count rises by two records a cycle,
+  // each read at every other clk_reg edge from the first cycle after it, exactly as reg_reset
+  // reads them. This run is not one of the sign-off runs.
   task automatic run_errors_reg_hold();
     int bad;
     set_clean_traffic();
@@ -2727,16 +3283,157 @@
     store.mark_error(store.tree_root[bad], 1, 1);
     commit_tree(bad, 256, 1'b1);
     wait_quiet_interval();
-    for (int b = 0; b < 40; b++) queue_batch(bad, 64, 1'b0, plain_mix(100));
-    while (error_records < 500) @(posedge clk);
+    copy_traffic(bad);
+    for (int k = 0; k < 4; k++)
+      copy_reg_case(bad, 2.0 + 1.5 * k, 30.0 * REG_PERIOD_NS + 3.0, k % 2 == 0, k < 2 ? ADDR_ERRORS : ADDR_STATUS, -1,
+                    "register reset of 30 clk_reg cycles");
+    copy_traffic_stop();
+  endtask
+
+  // STATUS and ERRORS through a scan shift with both clocks running, in which pulses on the
+  // reset pins reach no register, then register resets after the shift. This run is not one of
+  // the sign-off runs, for the reason given at errors_scan.
+  task automatic run_status_scan();
+    int t;
+    int bad;
+    logic [31:0] status;
+    set_random_traffic(10);
+    stray_pct = 4;
+    t = store.build_tree(3, 3, 10, 100, 2, 8, 1'b1, 1'b0);
+    for (int i = 0; i < 3; i++) begin
+      bit [31:0] key = store.random_key(t);
+      int level = int'(store.urange(2, 3));
+      store.mark_error(store.path_node(t, key, level), level, 3);
+    end
+    bad = store.build_tree(1, 1, 1, 1, 8, 8, 1'b0, 1'b0);
+    store.mark_error(store.tree_root[bad], 1, 1);
+    wait_quiet_interval();
+    commit_tree(t, 128, 1'b1);
+    for (int b = 0; b < 8; b++) queue_batch(t, int'(store.urange(4, 32)), 1'b1, '{85, 5, 5, 5, 0, 5});
+    wait_results(20000);
+    stray_pct = 0;
+    wait_cycles(100);
+    note_error_beats();
+    if (error_records == 0 || strays_taken == 0) fail("bench: no error record or stray beat came before the scan shift");
+    status = strays_taken << 16;
+    status_expect('1, status, "STATUS before the scan shift");
+    errors_expect("ERRORS before the scan shift");
+
+    // Shift, with the reset pins pulsed
+    @(posedge clk);
+    #(period_ns * 0.3);
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    note($sformatf("scan shift with STATUS at %08h and ERRORS at %04h", status, error_records));
+    scan_pulse(1'b0, 1'b1, 30.0 * REG_PERIOD_NS + 3.0, t, status, "the register reset pin low for 30 clk_reg cycles");
+    scan_pulse(1'b0, 1'b1, 1.0, t, status, "a register reset pulse of 1 ns");
+    scan_pulse(1'b1, 1'b0, 100.0 * period_ns + 0.4, t, status, "the core reset pin low for 100 cycles");
+    scan_pulse(1'b1, 1'b1, 40.0 * REG_PERIOD_NS + 0.4, t, status, "both reset pins low for 40 clk_reg cycles");
+    @(posedge clk);
+    #(period_ns * 0.3);
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+
+    // Nothing was reset, and traffic goes on without a commit
+    status_expect('1, status, "STATUS after the scan shift");
+    errors_expect("ERRORS after the scan shift");
+    reg_expect(ADDR_CONTROL, '1, 32'h1, "CONTROL after the scan shift");
+    reg_expect(ADDR_BATCH_SIZE, '1, 32'd128, "BATCH_SIZE after the scan shift");
+    for (int b = 0; b < 8; b++) queue_batch(t, int'(store.urange(4, 32)), 1'b1, '{85, 5, 5, 5, 0, 5});
+    wait_results(20000);
+    errors_expect("ERRORS after the traffic that follows the scan shift");
+
+    // Register resets after the shift drop their first handshake
+    set_clean_traffic();
+    mem_latency = 8;
+    stray_pct = 10;
+    commit_tree(bad, 256, 1'b1);
+    copy_traffic(bad);
+    copy_reg_case(bad, 3.5, REG_PERIOD_NS, 1'b1, ADDR_STATUS, -1, "register reset of one clk_reg cycle after the scan shift");
+    copy_reg_case(bad, 6.5, 30.0 * REG_PERIOD_NS + 3.0, 1'b0, ADDR_ERRORS, -1,
+                  "register reset of 30 clk_reg cycles after the scan shift");
+    stray_pct = 0;
+    copy_traffic_stop();
+  endtask
+
+  // Lower reset pins in scan shift and read STATUS, ERRORS and ROOT while they are low and after
+  task automatic scan_pulse(input bit core, input bit registers, input real low, input int t,
+                            input logic [31:0] status, input string what);
+    logic [31:0] data;
+    bit low_now = 1'b1;
+    int reads = 0;
     @(posedge clk_reg);
-    #2.0;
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
+        for (int k = 0; k < 4 || low_now; k++) begin
+          reg_read_word(ADDR_STATUS, data);
+          if (data !== status) fail($sformatf("STATUS reads %08h with %s in scan shift, expected %08h", data, what, status));
+          reg_read_word(ADDR_ERRORS, data);
+          if (data !== 32'(error_records))
+            fail($sformatf("ERRORS reads %08h with %s in scan shift, expected %08h", data, what, error_records));
+          reads++;
+        end
+      end
+    join
+    reg_expect(ADDR_ROOT, '1, store.tree_root[t], $sformatf("ROOT after %s in scan shift", what));
+    reg_expect(ADDR_CONTROL, '1, 32'h1, $sformatf("CONTROL after %s in scan shift", what));
+    note($sformatf("%0d reads of STATUS and ERRORS with %s in scan shift", reads, what));
+  endtask
+
+  // The power-on reset of power_on_reset, with STATUS and ERRORS read from the first cycle after
+  // the register reset ends. The flops start at 0 unless the simulator draws their start, so
+  // this run is repeated with random starts of several seeds.
+  task automatic power_on_reads();
+    copy_case_t c;
+    realtime core_rise;
+    #0.1;
+    rst_n = 1'b0;
     rst_reg_n = 1'b0;
-    repeat (30) @(posedge clk_reg);
-    #5.0;
+    repeat (4) @(posedge clk_reg);
+    #(REG_DRIVE_NS);
+    reg_req = 1'b1;
+    reg_write = 1'b0;
+    reg_addr = ADDR_ERRORS;
+    #1.0;
     rst_reg_n = 1'b1;
-    errors_after_reg_reset("after a register reset held for 30 cycles in mid-traffic");
+    c.what = "power-on reset";
+    c.mark = "R";
+    c.reference = reg_edge_index($realtime) + 1;
+    c.held = 1'b1;
+    c.first_read = c.reference + REG_CLOSED_LAST + 1;
+    core_rise = clk_edge_after(reg_edge_time(c.reference + 1), 1) + period_ns * 0.3;
+    place_load(c, clk_edge_after(core_rise, CORE_CLOSED_LAST + 2), c.reference + REG_CLOSED_LAST, COPY_LOAD_EDGES,
+               COPY_LOAD_EDGES);
+    c.traffic = 1'b0;
+    c.old_status = '0;
+    c.old_errors = '0;
+    fork
+      begin
+        #(core_rise - $realtime);
+        rst_n = 1'b1;
+      end
+      copy_reads_run(c, ADDR_ERRORS);
+    join
+    wait_core_open();
+  endtask
+
+  task automatic run_status_power_on();
+    int t;
+    set_clean_traffic();
+    t = store.build_tree(2, 3, 6, 20, 2, 8, 1'b1, 1'b0);
+    commit_tree(t, 64, 1'b1);
+    queue_batch(t, 16, 1'b1, plain_mix(85));
     wait_results(20000);
+    status_expect(32'h3, 32'h0, "STATUS after the power-on reset and a batch");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2754,7 +3451,7 @@
     fork
       forever #(period_ns / 2.0) clk = ~clk;
       begin
-        #3.3;
+        #(REG_START_NS);
         forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
       end
       begin
@@ -2764,7 +3461,8 @@
       end
     join_none
 
-    power_on_reset();
+    if (test_name == "status_power_on") power_on_reads();
+    else power_on_reset();
     case (test_name)
       "workload": run_workload();
       "lone_lane": run_lone_lane();
@@ -2786,11 +3484,16 @@
       "errors_saturate": run_errors_saturate();
       "errors_scan": run_errors_scan();
       "errors_reg_hold": run_errors_reg_hold();
+      "status_reg": copy_reg_resets();
+      "status_core": copy_core_resets();
+      "status_scan": run_status_scan();
+      "status_power_on": run_status_power_on();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     stop_errors_watch();
     errors_expect("ERRORS at the end of the run");
     note($sformatf("%0d reads of ERRORS, the oldest copy read was %0d clk_reg cycles old", errors_reads, oldest_copy));
+    if (copy_cases > 0) note($sformatf("%0d reads of STATUS and ERRORS in %0d cases of the copy after a reset", copy_reads, copy_cases));
     if (pending != 0) fail($sformatf("%0d results never came", pending));
     show_port_faults();
     note($sformatf("%0d beats taken, %0d results, %0d reads, %0d stray and %0d stale beats",
--- a/tb/tsu_tb_pkg.sv
+++ b/tb/tsu_tb_pkg.sv
@@ -25,6 +25,11 @@
   // A read of STATUS or ERRORS returns a copy at most this many clk_reg cycles old
   localparam int STATUS_AGE_CYCLES = 10;
 
+  // After a register reset the status copy loads at the ninth clk_reg edge after the later of
+  // the two internal releases, and a handshake with nothing to drop loads at the third
+  localparam int COPY_LOAD_EDGES = 9;
+  localparam int COPY_TAKE_EDGES = 3;
+
   // ERRORS.COUNT stops here
   localparam int ERRORS_MAX = 16'hFFFF;
 
