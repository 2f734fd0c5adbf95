--- a/tb/tsu_tb.sv
+++ b/tb/tsu_tb.sv
@@ -27,6 +27,21 @@
   localparam int ORDER_DEAL_CYCLES = 64;
   localparam int ORDER_QUEUE_CYCLES = 150;
 
+  // Batches dealt while one read is held. A beat left on the query port this long counts as
+  // intake paused, and this long without a result or a query beat after the held read has
+  // returned counts as a stall. Both stay under the memory's limit of 1,024 cycles without a
+  // read-data beat while the held read is out.
+  localparam int PAUSE_CYCLES = 300;
+  localparam int STALL_CYCLES = 3000;
+  localparam int HOLD_LATENCY = 2;
+  localparam int AFTER_BATCHES = 16;
+  localparam int GRANT_WAIT_CYCLES = 1000;
+
+  // Intake pauses at a batch boundary while a batch this many numbers or more below the next
+  // one is unfinished. One-beat batches offered back to back reach that edge in a burst.
+  localparam int BATCH_WINDOW = 32;
+  localparam int EDGE_BURST = 10;
+
   // Register inputs change this long after a clk_reg edge, never on it
   localparam real REG_DRIVE_NS = 1.0;
   localparam real REG_PERIOD_NS = 10.0;
@@ -315,6 +330,14 @@
   bit [7:0] hold_lanes = '0;
   longint gap_start = 0;
 
+  // Hold the read on which hold_countdown reaches 0, and arready while arready_hold is 1
+  int hold_countdown = 0;
+  bit held_read_on = 1'b0;
+  bit [8:0] held_read_id;
+  bit [31:0] held_read_node;
+  longint held_read_cycle;
+  bit arready_hold = 1'b0;
+
   // Hold arready low for requests to the gated nodes. A test sets the wanted range, which
   // applies from the next clk edge so that it never races the handshake.
   logic arready_drive = 1'b0;
@@ -392,6 +415,17 @@
     end
   endfunction
 
+  // Return the chosen held read at the normal latency
+  function automatic void release_held_read();
+    foreach (reads[i]) begin
+      if (reads[i].held && reads[i].id == held_read_id) begin
+        reads[i].held = 1'b0;
+        reads[i].due = cycle + (mem_latency > 0 ? mem_latency : store.urange(latency_low, latency_high));
+      end
+    end
+    held_read_on = 1'b0;
+  endfunction
+
   // Return the reads of a reset core after the release, either spread at random or one
   // beat every stale_pace cycles with the low slots last
   function automatic void schedule_stale();
@@ -489,6 +523,14 @@
       else if (store.chance(long_latency_pct)) r.due = cycle + store.urange(150, 500);
       else r.due = cycle + store.urange(latency_low, latency_high);
       if (slow_level > 0 && store.node_level[r.node] >= slow_level) r.due = cycle + SLOW_LATENCY;
+      if (hold_countdown == 1) begin
+        r.held = 1'b1;
+        held_read_on = 1'b1;
+        held_read_id = r.id;
+        held_read_node = r.node;
+        held_read_cycle = cycle;
+      end
+      if (hold_countdown > 0) hold_countdown--;
       if (r.held) r.due = NEVER;
       id_out[r.id]++;
       reads.push_back(r);
@@ -550,7 +592,7 @@
     // Drive arready, low while a stray beat is out so that its ID is not reused at once
     if (arready_stall > 0) arready_stall--;
     else if (arready_pct < 100 && store.chance(2)) arready_stall = int'(store.urange(4, 40));
-    if (stray_now || stray_burst > 0 || arready_stall > 0) arready_drive <= 1'b0;
+    if (stray_now || stray_burst > 0 || arready_stall > 0 || arready_hold) arready_drive <= 1'b0;
     else arready_drive <= arready_pct >= 100 ? 1'b1 : store.chance(arready_pct);
     gate_on <= gate_want_on;
     gate_first <= gate_want_first;
@@ -645,6 +687,30 @@
     return count;
   endfunction
 
+  // Lowest batch number that still owes a result, or the next number when none does
+  function automatic int oldest_owed();
+    int oldest = batch_number + 1;
+    foreach (expected[tag]) begin
+      for (int i = 0; i < expected[tag].size(); i++) begin
+        if (expected[tag][i].batch < oldest) oldest = expected[tag][i].batch;
+      end
+    end
+    return oldest;
+  endfunction
+
+  // Fail a pause at a batch boundary that no unfinished batch BATCH_WINDOW or more below
+  // the next one explains. Results still owed on the stream include every result left in a
+  // lane, so the check never fails a pause that the window allows.
+  function automatic void check_pause(string what);
+    int oldest = oldest_owed();
+    if (batch_number + 1 - oldest < BATCH_WINDOW)
+      fail($sformatf("%s: intake paused before batch %0d while the oldest unfinished batch %0d was only %0d numbers below it",
+                     what, batch_number + 1, oldest, batch_number + 1 - oldest));
+    else
+      note($sformatf("%s: intake paused before batch %0d, %0d numbers above the oldest unfinished batch %0d", what,
+                     batch_number + 1, batch_number + 1 - oldest, oldest));
+  endfunction
+
   // Check that batches of an uncertain commit took one configuration whole and in order
   function automatic void check_choices(int first, int last);
     bit switched = 1'b0;
@@ -3625,7 +3691,9 @@
   // One-run batches with tlast on every beat for a lone free lane. Every lane is first filled
   // with batches whose reads the memory holds, then the reads of one lane are returned, so
   // that each batch after it waits for that lane to come free again. A dealer that sent a
-  // batch on a free flag from before its last deal would lose the batch.
+  // batch on a free flag from before its last deal would lose the batch. The batches of the
+  // other lanes stay unfinished, so intake must pause exactly when the next batch would be
+  // BATCH_WINDOW numbers above the oldest of them.
   task automatic deal_to_lone_lane(input int held_tree, input int fast_tree);
     int idle = 0;
     int taken;
@@ -3634,10 +3702,12 @@
     int fast_first;
     int waited = 0;
     int left;
+    int oldest;
     int other_reads = 0;
     bit [7:0] lanes_seen = '0;
     longint fill_start;
     longint fast_start;
+    longint returned;
 
     // Fill every lane while the memory holds every read
     commit_tree(held_tree, 4, 1'b1);
@@ -3668,7 +3738,7 @@
     commit_tree(fast_tree, 4, 1'b1);
     if (beats_taken != taken) fail("bench: a beat was taken during the commit with every lane full");
 
-    // Free one lane and deal it one-run batches, one after the other
+    // Free one lane and offer it one-run batches until intake pauses
     lone = ar_log_lane[0];
     fast_first = batch_number + 1;
     fast_start = cycle;
@@ -3676,18 +3746,12 @@
     release_lanes(8'(1) << lone);
     for (int b = 0; b < 48; b++) queue_batch(fast_tree, 1, 1'b1, '{85, 10, 5, 0, 0, 0});
     left = 1;
-    while (beat_queue.size() > 0 || query_on || left > 0) begin
+    while ((beat_queue.size() > 0 || query_on || left > 0) && waited < PAUSE_CYCLES) begin
       int left_then = left;
       @(posedge clk);
       left = pending_from(fast_first);
       waited = left == left_then && beats_taken == taken ? waited + 1 : 0;
       taken = beats_taken;
-      if (waited > 600) begin
-        fail($sformatf("%0d results of the one-run batches dealt to lone lane %0d are missing after %0d cycles without progress",
-                       left, lone, waited));
-        show_missing(fast_first);
-        break;
-      end
     end
     foreach (ar_log_node[i]) begin
       if (ar_log_lane[i] != lone && store.node_level.exists(ar_log_node[i]) &&
@@ -3700,10 +3764,39 @@
     if (other_reads > 0)
       fail($sformatf("bench: %0d reads of the one-run batches came from lanes other than lone lane %0d", other_reads, lone));
 
-    // Return the held reads
+    // Judge the pause once the lone lane has answered every batch it took
+    oldest = oldest_owed();
+    if (left > 0) begin
+      fail($sformatf("%0d results of the one-run batches dealt to lone lane %0d are missing after %0d cycles without progress",
+                     left, lone, waited));
+      show_missing(fast_first);
+    end else if (query_on) begin
+      check_pause("deal");
+    end
+    if (batch_number - oldest >= BATCH_WINDOW)
+      fail($sformatf("deal: batch %0d started while batch %0d, %0d numbers below it, still had its reads held",
+                     batch_number, oldest, batch_number - oldest));
+
+    // Return the held reads, after which every batch must finish
     log_on = 1'b0;
     release_lanes(8'hFF);
-    wait_results(20000);
+    returned = cycle;
+    waited = 0;
+    while (pending > 0 || beat_queue.size() > 0 || query_on) begin
+      int pending_then = pending;
+      int beats_then = beats_taken;
+      @(posedge clk);
+      waited = pending == pending_then && beats_taken == beats_then ? waited + 1 : 0;
+      if (waited >= STALL_CYCLES) begin
+        fail($sformatf("deal: %0d results and %0d beats left %0d cycles after the held reads returned", pending,
+                       beat_queue.size() + int'(query_on), cycle - returned));
+        show_missing();
+        break;
+      end
+    end
+    note($sformatf("deal: every result was in %0d cycles after the held reads returned, %0d batches taken since the commit",
+                   cycle - returned, batch_number - fast_first + 1));
+    wait_cycles(200);
   endtask
 
   // Batches dealt back to back while every lane is busy, so that lanes come free one at a
@@ -3745,6 +3838,423 @@
     status_expect(32'hFFFF_0003, 32'h0, "STATUS after the one-run batches");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Batches dealt while one read is held
+
+  // Keep string operands of a choice unpadded
+  function automatic string text_if(bit condition, string text);
+    if (condition) return text;
+    return "";
+  endfunction
+
+  task automatic wait_held_read(input string what);
+    int waited = 0;
+    while (!held_read_on) begin
+      @(posedge clk);
+      if (++waited > 2000) begin
+        fail($sformatf("bench: %s: the read to hold was never issued", what));
+        finish_bench();
+      end
+    end
+  endtask
+
+  // Offer batches of found keys back to back until `target` more have been taken. Intake may
+  // pause at a batch boundary while a batch is far behind, so a beat left on the port for
+  // PAUSE_CYCLES ends the feed as paused rather than as a fault.
+  task automatic feed_batches(input int t, input int beats, input int target, input string what,
+                              output int dealt, output bit paused);
+    int first = batch_number;
+    int offered = 0;
+    int idle = 0;
+    longint start = cycle;
+    longint limit = longint'(target) * 40 * beats + 4000;
+    paused = 1'b0;
+    while (batch_number - first < target) begin
+      int then = beats_taken;
+      if (beat_queue.size() == 0 && offered < target) begin
+        queue_batch(t, beats, 1'b1, plain_mix(100));
+        offered++;
+      end
+      @(posedge clk);
+      idle = query_on && beats_taken == then ? idle + 1 : 0;
+      if (idle >= PAUSE_CYCLES) begin
+        paused = 1'b1;
+        break;
+      end
+      if (cycle - start > limit) begin
+        fail($sformatf("bench: %s: only %0d of %0d batches were taken in %0d cycles and intake never paused",
+                       what, batch_number - first, target, cycle - start));
+        break;
+      end
+    end
+    dealt = batch_number - first;
+    if (paused) begin
+      string place = "a batch boundary";
+      if (in_batch) place = "the middle of a batch";
+      note($sformatf("%s: intake paused after %0d of %0d batches, a beat waited %0d cycles at %s", what, dealt,
+                     target, PAUSE_CYCLES, place));
+    end
+  endtask
+
+  // Wait for every result once the held read has returned. A stall is judged here, so that it
+  // is named instead of ending in the run's watchdog.
+  task automatic drain_after_hold(input string what, input longint returned);
+    int waited = 0;
+    while (pending > 0 || beat_queue.size() > 0 || query_on) begin
+      int then_pending = pending;
+      int then_beats = beats_taken;
+      @(posedge clk);
+      waited = pending == then_pending && beats_taken == then_beats ? waited + 1 : 0;
+      if (waited >= STALL_CYCLES) begin
+        logic [31:0] status;
+        reg_read_word(ADDR_STATUS, status);
+        fail($sformatf("%s: the unit stalled after the held read returned: no result and no query beat for %0d cycles up to %0d cycles after the return, %0d results owed, arvalid %b, tready %b with %0d beats offered, STATUS.BUSY %0d",
+                       what, STALL_CYCLES, cycle - returned, pending, m_axi_arvalid, s_axis_query_tready,
+                       beat_queue.size() + int'(query_on), status[0]));
+        show_missing();
+        finish_bench();
+      end
+    end
+    note($sformatf("%s: every result was in %0d cycles after the held read returned", what, cycle - returned));
+    wait_cycles(100);
+  endtask
+
+  // Hold the second read of a batch of 16 queries while `held_for` more batches are taken,
+  // then return it and go on with AFTER_BATCHES more
+  task automatic stall_round(input int t, input int held_for, input string what);
+    int dealt;
+    int more;
+    bit paused;
+    bit paused_after;
+    longint start;
+    longint returned;
+    wait_results(20000, 20);
+    start = cycle;
+    hold_countdown = 2;
+    queue_batch(t, 4, 1'b1, plain_mix(100));
+    wait_held_read(what);
+    feed_batches(t, 4, held_for, what, dealt, paused);
+    release_held_read();
+    returned = cycle;
+    note($sformatf("%s: held the read of lane %0d (node %08h, level %0d) for %0d cycles while %0d batches were taken%s",
+                   what, held_read_id[8:6], held_read_node, store.node_level[held_read_node], cycle - held_read_cycle,
+                   dealt, text_if(paused, " and intake paused")));
+    feed_batches(t, 4, AFTER_BATCHES, what, more, paused_after);
+    drain_after_hold(what, returned);
+    note($sformatf("%s: %0d batches after the return, round of %0d cycles", what, more, cycle - start));
+  endtask
+
+  // Hold the level-2 read of a batch of 16 queries on four leaves under one node of a tree of
+  // height 3 while `fill` one-beat batches are taken and answered. Then hold arready low,
+  // return the held read so that the old batch's lane waits with its leaf requests, deal
+  // `waiting` one-beat batches whose lanes wait behind it with their root requests, and raise
+  // arready. The old lane waits before any younger request exists, so that no younger
+  // request can have been chosen while it had none.
+  task automatic grant_round(input int t, input int fill, input int waiting, input string what,
+                             output int paused_at);
+    bit [31:0] root = store.tree_root[t];
+    int first_leaf;
+    bit old_leaf [bit [31:0]];
+    int old_batch;
+    int old_lane;
+    int dealt;
+    bit paused;
+    int young_first;
+    int young_taken;
+    int waited;
+    int stable;
+    bit presented = 1'b0;
+    int presented_lane = -1;
+    bit [31:0] presented_node = 0;
+    int rise_index;
+    int old_grants = 0;
+    int late_grants = 0;
+    int young_grants = 0;
+    bit [7:0] seen = '0;
+    bit [7:0] early_seen = '0;
+    string order = "";
+    string grants = "";
+    string young_text = "";
+    string early_text = "";
+    longint start;
+    longint returned;
+
+    wait_results(20000, 20);
+    start = cycle;
+    clear_logs();
+    log_on = 1'b1;
+    paused_at = -1;
+
+    // Deal the old batch, four keys on each of four leaves, and hold its level-2 read
+    hold_countdown = 2;
+    first_leaf = 16 * int'(store.urange(0, 15)) + 4 * int'(store.urange(0, 3));
+    for (int b = 0; b < 4; b++) begin
+      beat_t x;
+      x.keep = '1;
+      x.last = b == 3;
+      x.data = '0;
+      for (int r = 0; r < 4; r++) begin
+        bit [31:0] key = store.key_pool[store.tree_first_key[t] + 8 * (first_leaf + r) + 2 * b];
+        x.data[64*r +: 64] = query_record(key, store.next_tag, 1'b1, 15'(store.random32()));
+        store.next_tag++;
+        old_leaf[store.path_node(t, key, 3)] = 1'b1;
+      end
+      beat_queue.push_back(x);
+    end
+    wait_held_read(what);
+    old_batch = batch_number;
+    old_lane = held_read_id[8:6];
+    if (store.node_level[held_read_node] != 2)
+      fail($sformatf("bench: %s: the held read is of level %0d, not 2", what, store.node_level[held_read_node]));
+
+    // Deal younger batches and answer them all
+    feed_batches(t, 1, fill, what, dealt, paused);
+    if (paused) paused_at = dealt;
+    young_first = batch_number + 1;
+    young_taken = 0;
+    if (paused) begin
+      release_held_read();
+      returned = cycle;
+    end else begin
+      waited = 0;
+      stable = 0;
+      while (stable < 40) begin
+        int then = pending;
+        @(posedge clk);
+        stable = pending == then && reads.size() == 1 && !beat_on ? stable + 1 : 0;
+        if (++waited > 3000) begin
+          fail($sformatf("bench: %s: the younger batches did not finish with the read held", what));
+          finish_bench();
+        end
+      end
+
+      // Return the held read with arready held low
+      arready_hold = 1'b1;
+      wait_cycles(2);
+      release_held_read();
+      returned = cycle;
+      wait_cycles(200);
+
+      // Deal the waiting lanes behind the old one
+      for (int b = 0; b < waiting; b++) queue_batch(t, 1, 1'b1, plain_mix(100));
+      waited = 0;
+      while (batch_number - young_first + 1 < waiting && waited < PAUSE_CYCLES) begin
+        @(posedge clk);
+        waited++;
+      end
+      young_taken = batch_number - young_first + 1;
+      wait_cycles(GRANT_WAIT_CYCLES);
+      presented = m_axi_arvalid === 1'b1;
+      if (presented) begin
+        presented_lane = int'(m_axi_arid[8:6]);
+        presented_node = m_axi_araddr[37:6];
+      end
+    end
+    note($sformatf("%s: held the level-2 read of lane %0d for %0d cycles while %0d batches were taken%s",
+                   what, old_lane, returned - held_read_cycle, dealt, text_if(paused, " and intake paused")));
+
+    // Raise arready
+    rise_index = ar_log_lane.size();
+    arready_hold = 1'b0;
+    drain_after_hold(what, returned);
+    log_on = 1'b0;
+    if (paused) begin
+      note($sformatf("%s: no younger lane waited, round of %0d cycles", what, cycle - start));
+      return;
+    end
+
+    // Follow the grants from the rise of arready, the request already on the channel first
+    for (int i = rise_index; i < ar_log_lane.size(); i++) begin
+      int lane = ar_log_lane[i];
+      bit on_channel = presented && i == rise_index;
+      if (on_channel && (lane != presented_lane || ar_log_node[i] != presented_node))
+        fail($sformatf("%s: the first read taken after arready rose (lane %0d node %08h) was not the one on the channel (lane %0d node %08h)",
+                       what, lane, ar_log_node[i], presented_lane, presented_node));
+      if (i < rise_index + 24) grants = {grants, $sformatf(" %0d", lane)};
+      // Count only the old batch's own leaf reads, since a later batch in the same lane can
+      // read one of its leaves again
+      if (lane == old_lane && old_leaf.exists(ar_log_node[i]) && old_grants < old_leaf.size()) begin
+        old_grants++;
+        if (young_grants > 0) late_grants++;
+      end else if (lane != old_lane && old_grants < old_leaf.size()) begin
+        young_grants++;
+        if (!early_seen[lane]) early_text = {early_text, $sformatf(" %0d", lane)};
+        early_seen[lane] = 1'b1;
+      end
+      if (seen[lane]) continue;
+      seen[lane] = 1'b1;
+      order = {order, $sformatf(" %0d%s", lane, text_if(on_channel, " (on the channel)"))};
+      if (lane != old_lane && ar_log_node[i] == root) young_text = {young_text, $sformatf(" %0d", lane)};
+    end
+    note($sformatf("%s: lanes waiting as arready rose: lane %0d with the old batch %0d (%0d leaf reads), lanes%s with %0d younger batches dealt %0d to %0d batches after it",
+                   what, old_lane, old_batch, old_leaf.size(), young_text, young_taken, young_first - old_batch,
+                   young_first + young_taken - 1 - old_batch));
+    note($sformatf("%s: lanes in the order of their first grant after arready rose:%s", what, order));
+    note($sformatf("%s: lanes of the first %0d grants:%s", what, ar_log_lane.size() - rise_index < 24 ?
+                   ar_log_lane.size() - rise_index : 24, grants));
+    if (young_taken < waiting)
+      note($sformatf("%s: only %0d of the %0d waiting batches were taken before arready rose", what, young_taken,
+                     waiting));
+    if (young_text == "") fail($sformatf("bench: %s: no younger lane had a request waiting as arready rose", what));
+    if (old_grants != old_leaf.size())
+      fail($sformatf("%s: lane %0d with the old batch was granted %0d of its %0d leaf reads after arready rose", what,
+                     old_lane, old_grants, old_leaf.size()));
+    else if (late_grants > 0)
+      fail($sformatf("%s: %0d of the %0d leaf reads of lane %0d, whose oldest unfinished batch was dealt first, were granted after %0d grants to lanes%s, whose batches were dealt %0d to %0d batches later (grants:%s)",
+                     what, late_grants, old_leaf.size(), old_lane, young_grants, early_text, young_first - old_batch,
+                     young_first + young_taken - 1 - old_batch, grants));
+    else
+      note($sformatf("%s: lane %0d with the old batch was granted its %0d leaf reads before every younger lane", what,
+                     old_lane, old_leaf.size()));
+    note($sformatf("%s: round of %0d cycles", what, cycle - start));
+  endtask
+
+  // Grant order with the old batch `fill` + 1 to `fill` + `waiting` batches ahead of the
+  // waiting lanes. Where intake pauses first, the round is run again with fewer batches, so
+  // that younger lanes still wait beside the old one.
+  task automatic held_order(input int t, input int fill, input int waiting, input string what);
+    int paused_at;
+    int room;
+    grant_round(t, fill, waiting, what, paused_at);
+    if (paused_at < 0) return;
+    room = paused_at - 2;
+    if (room < 1) begin
+      fail($sformatf("bench: %s: intake paused after %0d batches, too few for a younger lane to wait beside the old one",
+                     what, paused_at));
+      return;
+    end
+    if (room < waiting) waiting = room;
+    fill = room - waiting;
+    note($sformatf("%s: order checked again with %0d batches answered and %0d waiting", what, fill, waiting));
+    grant_round(t, fill, waiting, {what, " again"}, paused_at);
+    if (paused_at >= 0)
+      fail($sformatf("bench: %s: intake paused after %0d batches, under the %0d of the round before", what, paused_at,
+                     room + 2));
+  endtask
+
+  // Hold the root read of a one-beat batch, take and answer `answered` one-beat batches after
+  // it, then offer EDGE_BURST more back to back. With every other lane idle the burst's first
+  // beats come in consecutive cycles, so the claims just below the window's edge follow each
+  // other and the one past it is offered in the next cycle.
+  task automatic edge_round(input int t, input int answered, input string what);
+    int held_batch;
+    int dealt;
+    int started;
+    int run_first;
+    int stable = 0;
+    int waited = 0;
+    int idle = 0;
+    bit paused;
+    bit over = 1'b0;
+    longint last_start = -2;
+    longint returned;
+
+    wait_results(20000, 20);
+    hold_countdown = 1;
+    queue_batch(t, 1, 1'b1, plain_mix(100));
+    wait_held_read(what);
+    held_batch = batch_number;
+
+    // Take the batches below the burst and answer them
+    feed_batches(t, 1, answered, what, dealt, paused);
+    if (paused) check_pause(what);
+    while (stable < 40) begin
+      int then = pending;
+      @(posedge clk);
+      stable = pending == then && reads.size() == 1 && !beat_on ? stable + 1 : 0;
+      if (++waited > 3000) begin
+        fail($sformatf("bench: %s: the batches after batch %0d did not finish with its read held", what, held_batch));
+        finish_bench();
+      end
+    end
+
+    // Offer the burst and follow each first beat
+    run_first = batch_number + 1;
+    for (int b = 0; b < EDGE_BURST; b++) queue_batch(t, 1, 1'b1, plain_mix(100));
+    while ((beat_queue.size() > 0 || query_on) && idle < PAUSE_CYCLES) begin
+      int then = batch_number;
+      @(posedge clk);
+      idle = batch_number == then ? idle + 1 : 0;
+      if (batch_number == then) continue;
+      if (last_beat_cycle != last_start + 1) run_first = batch_number;
+      last_start = last_beat_cycle;
+      if (!over && batch_number - held_batch >= BATCH_WINDOW) begin
+        over = 1'b1;
+        fail($sformatf("%s: batch %0d started while batch %0d, %0d numbers below it, still had its read held", what,
+                       batch_number, held_batch, batch_number - held_batch));
+      end
+    end
+    started = batch_number - held_batch;
+    note($sformatf("%s: %0d batches started after batch %0d with its read held%s", what, started, held_batch,
+                   text_if(batch_number > run_first, $sformatf(", batches %0d to %0d in consecutive cycles", run_first,
+                                                               batch_number))));
+    if (query_on) check_pause(what);
+    else if (!over) fail($sformatf("bench: %s: the burst ended %0d numbers above batch %0d, below the window's edge", what,
+                                   started, held_batch));
+
+    release_held_read();
+    returned = cycle;
+    drain_after_hold(what, returned);
+  endtask
+
+  // One-beat batches back to back up to the window's edge, with the first one to seven claims
+  // of the burst below it
+  task automatic run_order_edge();
+    int t;
+    set_clean_traffic();
+    mem_latency = HOLD_LATENCY;
+    t = store.build_tree(2, 16, 16, 16, 8, 8, 1'b0, 1'b0);
+    commit_tree(t, 16, 1'b1);
+    wait_quiet_interval();
+    for (int answered = BATCH_WINDOW - 2; answered >= BATCH_WINDOW - 8; answered--)
+      edge_round(t, answered, $sformatf("order_edge %0d", answered));
+    status_expect(32'hFFFF_0003, 32'h0, "STATUS after order_edge");
+  endtask
+
+  // One read held while 43 to 47 batches are dealt, then every result
+  task automatic run_order_stall();
+    int t;
+    set_clean_traffic();
+    mem_latency = HOLD_LATENCY;
+    t = store.build_tree(2, 16, 16, 16, 8, 8, 1'b0, 1'b0);
+    commit_tree(t, 16, 1'b1);
+    wait_quiet_interval();
+    for (int held_for = 43; held_for <= 47; held_for += 2) stall_round(t, held_for, $sformatf("order_stall %0d", held_for));
+    status_expect(32'hFFFF_0003, 32'h0, "STATUS after order_stall");
+  endtask
+
+  // An old batch's lane waits beside lanes of batches 40 to 46 batches younger. The distance
+  // can be set with +order_fill, the younger batches answered before the lanes wait.
+  task automatic run_order_grant();
+    int t;
+    int fill = 39;
+    void'($value$plusargs("order_fill=%d", fill));
+    set_clean_traffic();
+    mem_latency = HOLD_LATENCY;
+    t = store.build_tree(3, 16, 16, 256, 8, 8, 1'b0, 1'b0);
+    commit_tree(t, 16, 1'b1);
+    wait_quiet_interval();
+    held_order(t, fill, 7, "order_grant");
+    status_expect(32'hFFFF_0003, 32'h0, "STATUS after order_grant");
+  endtask
+
+  // The same with the old batch more than 64 batches behind: the grant order at 101 to 107
+  // batches, then one read held while 107 to 111 batches are dealt
+  task automatic run_order_far();
+    int deep;
+    int flat;
+    set_clean_traffic();
+    mem_latency = HOLD_LATENCY;
+    deep = store.build_tree(3, 16, 16, 256, 8, 8, 1'b0, 1'b0);
+    flat = store.build_tree(2, 16, 16, 16, 8, 8, 1'b0, 1'b0);
+    commit_tree(deep, 16, 1'b1);
+    wait_quiet_interval();
+    held_order(deep, 100, 7, "order_far");
+    commit_tree(flat, 16, 1'b1);
+    for (int held_for = 107; held_for <= 111; held_for += 2) stall_round(flat, held_for, $sformatf("order_far %0d", held_for));
+    status_expect(32'hFFFF_0003, 32'h0, "STATUS after order_far");
+  endtask
+
   // Tree, queries and results written by the reference model
   task automatic run_crosscheck();
     logic [31:0] setup [0:5];
@@ -4050,6 +4560,27 @@
     status_expect(32'h3, 32'h0, "STATUS after the power-on reset and a batch");
   endtask
 
+  // Run the order tests in an initial block of their own
+  // The simulator builds each initial block as one function with its tasks inlined, and with
+  // these tests in the main block that function took twice as long to compile.
+  string order_request;
+  event order_go;
+  event order_finished;
+
+  initial begin
+    forever begin
+      @(order_go);
+      case (order_request)
+        "order_stall": run_order_stall();
+        "order_grant": run_order_grant();
+        "order_far": run_order_far();
+        "order_edge": run_order_edge();
+        default: fail($sformatf("unknown order test %s", order_request));
+      endcase
+      -> order_finished;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Main
 
@@ -4115,6 +4646,11 @@
         "reg_reset": run_reg_reset();
         "crosscheck": run_crosscheck();
         "deal": run_deal();
+        "order_stall", "order_grant", "order_far", "order_edge": begin
+          order_request = tests[i];
+          -> order_go;
+          @(order_finished);
+        end
         "drain": run_drain();
         "pulse": run_pulse();
         "errors_saturate": run_errors_saturate();
