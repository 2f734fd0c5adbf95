// Oleaster-TSU top-level testbench

`timescale 1ns/1ps

module tsu_tb;

  import tsu_tb_pkg::*;

  // Cycles that the port-side level measurement allows for the return path,
  // the compare pipeline and the request or result path through the spine
  localparam int LEVEL_ALLOWANCE = 32;
  localparam int WORKLOAD_LATENCY = 48;

  // Latency of the nodes held back to fill every read slot, within the memory's limit of
  // 1,024 cycles without a read-data beat
  localparam int SLOW_LATENCY = 1000;

  // Core reset pulses of 1 ns, one every nanosecond from this time after the first clk_reg
  // edge that follows the release of a long core reset
  localparam int PULSE_STEPS = 100;
  localparam real PULSE_START_NS = 180.0;

  // Read-order rounds of three batches, 72 batches in all so that the grants are also seen
  // across a wrap of a 6-bit batch age. Each round waits from the first root request for
  // the last batch to be sorted, and from the root reads for the leaf requests.
  localparam int ORDER_ROUNDS = 24;
  localparam int ORDER_DEAL_CYCLES = 64;
  localparam int ORDER_QUEUE_CYCLES = 150;

  // Register inputs change this long after a clk_reg edge, never on it
  localparam real REG_DRIVE_NS = 1.0;
  localparam real REG_PERIOD_NS = 10.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b1;
  logic rst_reg_n = 1'b1;
  real period_ns = 1.0;

  // Design ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  logic s_axis_query_tvalid = 1'b0;
  logic s_axis_query_tready;
  logic [255:0] s_axis_query_tdata = '0;
  logic [31:0] s_axis_query_tkeep = '0;
  logic s_axis_query_tlast = 1'b0;

  logic m_axis_result_tvalid;
  logic m_axis_result_tready = 1'b0;
  logic [127:0] m_axis_result_tdata;
  logic [15:0] m_axis_result_tkeep;

  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [37:0] m_axi_araddr;
  logic [8:0] m_axi_arid;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic m_axi_rvalid = 1'b0;
  logic m_axi_rready;
  logic [511:0] m_axi_rdata = '0;
  logic [8:0] m_axi_rid = '0;
  logic [1:0] m_axi_rresp = '0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  tsu dut (
    .clk                  (clk),
    .clk_reg              (clk_reg),
    .rst_n                (rst_n),
    .rst_reg_n            (rst_reg_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .s_axis_query_tvalid  (s_axis_query_tvalid),
    .s_axis_query_tready  (s_axis_query_tready),
    .s_axis_query_tdata   (s_axis_query_tdata),
    .s_axis_query_tkeep   (s_axis_query_tkeep),
    .s_axis_query_tlast   (s_axis_query_tlast),
    .m_axis_result_tvalid (m_axis_result_tvalid),
    .m_axis_result_tready (m_axis_result_tready),
    .m_axis_result_tdata  (m_axis_result_tdata),
    .m_axis_result_tkeep  (m_axis_result_tkeep),
    .m_axi_arvalid        (m_axi_arvalid),
    .m_axi_arready        (m_axi_arready),
    .m_axi_araddr         (m_axi_araddr),
    .m_axi_arid           (m_axi_arid),
    .m_axi_arlen          (m_axi_arlen),
    .m_axi_arsize         (m_axi_arsize),
    .m_axi_rvalid         (m_axi_rvalid),
    .m_axi_rready         (m_axi_rready),
    .m_axi_rdata          (m_axi_rdata),
    .m_axi_rid            (m_axi_rid),
    .m_axi_rresp          (m_axi_rresp),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  int rounds = 1;
  longint cycle = 0;
  int errors = 0;
  real watchdog_us = 200.0;
  tsu_tb_store store = new();

  // ---------------------------------------------------------------------------
  // Reporting

  bit finished = 1'b0;

  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "testbench found errors");
    end
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    $display("ERROR in cycle %0d: %s", cycle, message);
    if (errors >= 10) finish_bench();
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset tracking and port rules

  // The internal reset is modelled from the pin. An edge counts as low when the pin was low
  // at some time since the edge before, so that a pulse between two edges is caught.
  bit core_low_seen = 1'b0;
  logic [CORE_CLOSED_LAST:0] core_low_edges = '0;
  bit core_closed = 1'b0;
  bit core_reset_seen = 1'b0;
  longint release_cycle = 0;
  bit waiting_first_ready = 1'b0;
  longint first_ready_cycle = 0;
  bit first_cycle_beat = 1'b0;
  int core_resets = 0;
  longint quiet_end = 0;
  int quiet_beats = 0;

  always @(negedge rst_n) core_low_seen = 1'b1;

  // Show each kind of port fault once per run and count the resets that repeat it, so that a
  // run that breaks a reset window still reaches the checks after it
  typedef enum int {FAULT_CLOSED, FAULT_OPEN, FAULT_QUIET, FAULT_UNKNOWN, FAULT_EARLY, FAULT_WITHDRAWN} port_fault_t;
  localparam int FAULT_KINDS = 6;
  bit [FAULT_KINDS-1:0] port_faults = '0;
  bit [FAULT_KINDS-1:0] faults_this_reset = '0;
  int fault_resets [FAULT_KINDS] = '{default: 0};

  function automatic void port_fault(port_fault_t kind, string message);
    if (faults_this_reset[kind]) return;
    faults_this_reset[kind] = 1'b1;
    fault_resets[kind]++;
    if (port_faults[kind]) return;
    port_faults[kind] = 1'b1;
    fail({message, " (shown once, counted by core reset at the end)"});
  endfunction

  function automatic void show_port_faults();
    string names [FAULT_KINDS] = '{"outputs not 0 in the internal reset", "rready 0 outside it",
                                   "arvalid in the quiet interval", "unknown ready or valid",
                                   "rready 0 between edges", "valid withdrawn before the internal reset"};
    for (int k = 0; k < FAULT_KINDS; k++) begin
      if (fault_resets[k] > 0) note($sformatf("port fault \"%s\" in %0d of %0d core resets", names[k], fault_resets[k],
                                              core_resets));
    end
  endfunction

  // Follow the internal core reset
  task automatic track_core_reset();
    bit was_closed = core_closed;
    core_low_edges = {core_low_edges[CORE_CLOSED_LAST-1:0], core_low_seen};
    core_low_seen = !rst_n;
    core_closed = |core_low_edges[CORE_CLOSED_LAST:CORE_CLOSED_FIRST];
    if (core_closed && !was_closed) begin
      core_reset_seen = 1'b1;
      core_resets++;
      faults_this_reset = '0;
      drop_core_view();
    end
    if (!core_closed && was_closed) begin
      release_cycle = cycle;
      quiet_end = cycle + QUIET_CYCLES;
      waiting_first_ready = 1'b1;
    end
  endtask

  // Ignore the core ports until the first internal reset, since the unit's state is unknown
  // from power-on up to that edge
  function automatic bit core_open();
    return core_reset_seen && !core_closed;
  endfunction

  function automatic bit quiet_now();
    return cycle < quiet_end;
  endfunction

  task automatic check_core_ports();
    if (!core_reset_seen) return;
    if (core_closed) begin
      if (s_axis_query_tready !== 1'b0 || m_axis_result_tvalid !== 1'b0 ||
          m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0)
        port_fault(FAULT_CLOSED, $sformatf("a ready or valid output is not 0 at a clk edge in the internal core reset (tready %b tvalid %b arvalid %b rready %b, %0d edges after rst_n was low)",
                                           s_axis_query_tready, m_axis_result_tvalid, m_axi_arvalid, m_axi_rready,
                                           last_low_distance()));
      return;
    end
    if ($isunknown({s_axis_query_tready, m_axis_result_tvalid, m_axi_arvalid, m_axi_rready}))
      port_fault(FAULT_UNKNOWN, "a ready or valid output is unknown");
    if (m_axis_result_tvalid === 1'b1 && $isunknown({m_axis_result_tdata, m_axis_result_tkeep}))
      fail("result beat with unknown bits");
    if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize}))
      fail("read request with unknown bits");
    if (quiet_now() && m_axi_arvalid === 1'b1)
      port_fault(FAULT_QUIET, $sformatf("m_axi_arvalid in the quiet interval, %0d cycles after the core reset ended and %0d cycles before 1,024 cycles without a read-data beat",
                                        cycle - release_cycle, quiet_end - cycle));
    if (m_axi_rready !== 1'b1)
      port_fault(FAULT_OPEN, $sformatf("m_axi_rready is 0 outside the internal core reset (%0d edges after rst_n was low)",
                                       last_low_distance()));
    if (waiting_first_ready) begin
      waiting_first_ready = 1'b0;
      first_ready_cycle = cycle;
      first_cycle_beat = m_axi_rvalid;
      if (m_axis_result_tvalid !== 1'b0 || m_axi_arvalid !== 1'b0)
        fail("tvalid or arvalid is 1 in the first cycle after the core reset");
    end
  endtask

  // A valid that falls in the edges between the fall of rst_n and the internal reset is a
  // fault of the reset window
  function automatic void withdrawn(string message);
    if (core_low_edges != 0)
      port_fault(FAULT_WITHDRAWN, $sformatf("%s, %0d edges after rst_n was low", message, last_low_distance()));
    else
      fail(message);
  endfunction

  // Edges since the last edge at which rst_n counted as low, -1 if none is in the window
  function automatic int last_low_distance();
    for (int i = 0; i <= CORE_CLOSED_LAST; i++) begin
      if (core_low_edges[i]) return i;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Memory model

  typedef struct {
    bit [8:0] id;
    bit [31:0] node;
    longint due;
    bit stale;
    bit held;
  } read_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;

  read_t reads [$];
  int id_out [512];
  bit beat_on = 1'b0;
  bit beat_stray = 1'b0;
  read_t beat_read;

  int mem_latency = WORKLOAD_LATENCY;
  int latency_low = 1;
  int latency_high = 100;
  int long_latency_pct = 0;
  int rvalid_gap_pct = 0;
  int arready_pct = 100;
  int arready_stall = 0;
  int stray_pct = 0;
  int stray_burst = 0;
  int stale_spread = 900;
  int stale_pace = 0;
  int slow_level = 0;
  bit [7:0] hold_lanes = '0;
  longint gap_start = 0;

  // Hold arready low for requests to the gated nodes. A test sets the wanted range, which
  // applies from the next clk edge so that it never races the handshake.
  logic arready_drive = 1'b0;
  bit gate_on = 1'b0;
  bit [31:0] gate_first = 0;
  bit [31:0] gate_last = 0;
  bit gate_want_on = 1'b0;
  bit [31:0] gate_want_first = 0;
  bit [31:0] gate_want_last = 0;

  assign m_axi_arready = arready_drive && !(gate_on && m_axi_araddr[37:6] >= gate_first &&
                                            m_axi_araddr[37:6] <= gate_last);

  int reads_accepted = 0;
  int lane_reads [8] = '{default: 0};
  bit request_held = 1'b0;
  int request_held_resets = 0;
  logic [37:0] request_held_addr;
  logic [8:0] request_held_id;
  int beats_returned = 0;
  int strays_taken = 0;
  int stale_taken = 0;

  bit log_on = 1'b0;
  longint ar_log_cycle [$];
  bit [31:0] ar_log_node [$];
  int ar_log_lane [$];
  longint r_log_cycle [$];
  bit [31:0] r_log_node [$];

  bit busy_on = 1'b0;
  longint busy_first_ar = -1;
  longint busy_last_r = 0;
  int busy_beats = 0;

  function automatic bit stale_left();
    foreach (reads[i]) begin
      if (reads[i].stale) return 1'b1;
    end
    return beat_on && !beat_stray && beat_read.stale;
  endfunction

  // Answer a read with its own node, also when it was issued before a core reset, so that a
  // beat taken for the wrong request carries a real node of another walk
  task automatic present_read(read_t r);
    bit bad = store.err_node.exists(r.node);
    beat_read = r;
    beat_on = 1'b1;
    beat_stray = 1'b0;
    m_axi_rid <= r.id;
    if (bad) m_axi_rdata <= {16{store.random32()}};
    else if (store.mem.exists(r.node)) m_axi_rdata <= store.mem[r.node];
    else m_axi_rdata <= '1;
    m_axi_rresp <= bad ? 2'(store.urange(1, 3)) : 2'b00;
  endtask

  // Reads of one ID are answered in the order issued, as AXI requires, so that a read that
  // reuses the ID of an old one gets the old one's beat first
  function automatic bit first_of_id(int index);
    if (id_out[reads[index].id] <= 1) return 1'b1;
    for (int i = 0; i < index; i++) begin
      if (reads[i].id == reads[index].id) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Return the held reads of the given lanes at the normal latency
  function automatic void release_lanes(bit [7:0] lanes);
    hold_lanes &= ~lanes;
    foreach (reads[i]) begin
      if (reads[i].held && lanes[reads[i].id[8:6]]) begin
        reads[i].held = 1'b0;
        reads[i].due = cycle + store.urange(latency_low, latency_high);
      end
    end
  endfunction

  // Return the reads of a reset core after the release, either spread at random or one
  // beat every stale_pace cycles with the low slots last
  function automatic void schedule_stale();
    int order = 0;
    if (stale_pace > 0) begin
      for (int pass = 0; pass < 2; pass++) begin
        foreach (reads[i]) begin
          if (reads[i].stale && (reads[i].id[5:0] < 6'd8) == (pass == 1)) begin
            reads[i].due = cycle + longint'(stale_pace * order);
            order++;
          end
        end
      end
      return;
    end
    foreach (reads[i]) begin
      if (reads[i].stale) reads[i].due = cycle + store.urange(1, stale_spread);
    end
    if (reads.size() > 0) reads[0].due = cycle;
  endfunction

  task automatic memory_edge();
    int pick = -1;
    bit stray_now = 1'b0;

    // Keep reads of a reset core, with one beat on the pins for the first cycle after the
    // release, and return the others after it
    if (core_closed) begin
      int first = 0;
      foreach (reads[i]) begin
        if (reads[first].id[5:0] < 6'd8 && reads[i].id[5:0] >= 6'd8) first = i;
      end
      foreach (reads[i]) begin
        reads[i].stale = 1'b1;
        reads[i].held = 1'b0;
        reads[i].due = i == first && !beat_on ? cycle : NEVER;
      end
      if (beat_on && !beat_stray) beat_read.stale = 1'b1;
    end else if (cycle == release_cycle) begin
      schedule_stale();
    end

    // Read-data handshake, dropped and uncounted in the quiet interval
    if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 && core_open()) begin
      bit dropped = quiet_now();
      if (dropped) begin
        quiet_end = cycle + 1 + QUIET_CYCLES;
        quiet_beats++;
      end
      if (beat_stray) begin
        if (!dropped) strays_taken++;
      end else begin
        id_out[beat_read.id]--;
        if (beat_read.stale) begin
          stale_taken++;
          if (!dropped) fail("bench: a read issued before the core reset returned after the quiet interval");
        end else begin
          beats_returned++;
          if (log_on) begin
            r_log_cycle.push_back(cycle);
            r_log_node.push_back(beat_read.node);
          end
          if (busy_on) begin
            busy_beats++;
            busy_last_r = cycle;
          end
        end
      end
      beat_on = 1'b0;
    end

    // Hold a request until it is taken
    if (request_held && core_open() && core_resets == request_held_resets &&
        (m_axi_arvalid !== 1'b1 || m_axi_araddr !== request_held_addr || m_axi_arid !== request_held_id))
      withdrawn("a read request changed or was withdrawn before it was taken");
    request_held = core_open() && m_axi_arvalid === 1'b1 && m_axi_arready !== 1'b1;
    request_held_resets = core_resets;
    request_held_addr = m_axi_araddr;
    request_held_id = m_axi_arid;

    // Read-request handshake
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1 && core_open()) begin
      read_t r;
      r.id = m_axi_arid;
      r.node = m_axi_araddr[37:6];
      r.stale = 1'b0;
      r.held = hold_lanes[r.id[8:6]];
      if (m_axi_arlen !== 8'd0 || m_axi_arsize !== 3'd6 || m_axi_araddr[5:0] !== 6'd0)
        fail($sformatf("read request with arlen %0d arsize %0d araddr %h", m_axi_arlen, m_axi_arsize,
                       m_axi_araddr));
      if (id_out[r.id] > 0) fail($sformatf("read ID %03h is already outstanding", r.id));
      if (!store.mem.exists(r.node)) fail($sformatf("read of node %08h outside every tree", r.node));
      if (store.below_error.exists(r.node)) fail($sformatf("read of node %08h below an error node", r.node));
      if (mem_latency > 0) r.due = cycle + mem_latency;
      else if (store.chance(long_latency_pct)) r.due = cycle + store.urange(150, 500);
      else r.due = cycle + store.urange(latency_low, latency_high);
      if (slow_level > 0 && store.node_level[r.node] >= slow_level) r.due = cycle + SLOW_LATENCY;
      if (r.held) r.due = NEVER;
      id_out[r.id]++;
      reads.push_back(r);
      reads_accepted++;
      lane_reads[r.id[8:6]]++;
      if (log_on) begin
        ar_log_cycle.push_back(cycle);
        ar_log_node.push_back(r.node);
        ar_log_lane.push_back(int'(r.id[8:6]));
      end
      if (busy_on && busy_first_ar < 0) busy_first_ar = cycle;
    end

    // Choose the next beat: in order at a fixed latency, else any due read
    if (!beat_on) begin
      if (mem_latency > 0) begin
        for (int i = 0; i < reads.size(); i++) begin
          if (reads[i].due <= cycle + 1 && first_of_id(i)) begin
            pick = i;
            break;
          end
        end
      end else if (!store.chance(rvalid_gap_pct)) begin
        int due [$];
        for (int i = 0; i < reads.size(); i++) begin
          if (reads[i].due <= cycle + 1 && first_of_id(i)) due.push_back(i);
        end
        if (due.size() > 0) pick = due[store.urange(0, due.size() - 1)];
      end
      if (pick >= 0) begin
        present_read(reads[pick]);
        reads.delete(pick);
      end else if (!core_closed && cycle > quiet_end + 64 &&
                   (stray_burst > 0 || (stray_pct > 0 && store.chance(stray_pct)))) begin
        bit [8:0] id = 9'(store.random32());
        for (int tries = 0; tries < 64 && id_out[id] > 0; tries++) id = 9'(store.random32());
        if (id_out[id] == 0) begin
          beat_on = 1'b1;
          beat_stray = 1'b1;
          stray_now = 1'b1;
          if (stray_burst > 0) stray_burst--;
          m_axi_rid <= id;
          m_axi_rdata <= {16{store.random32()}};
          m_axi_rresp <= 2'(store.random32());
        end
      end
    end
    m_axi_rvalid <= beat_on;

    // Keep to the memory's own rule: while reads are outstanding, a read-data beat comes
    // within 1,024 cycles, also after a core reset
    if (core_closed || m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1 || (reads.size() == 0 && !beat_on)) begin
      gap_start = cycle;
    end else if (cycle - gap_start == QUIET_CYCLES) begin
      fail($sformatf("bench: the memory left %0d cycles without a read-data beat with %0d reads outstanding",
                     QUIET_CYCLES, reads.size()));
    end

    // Drive arready, low while a stray beat is out so that its ID is not reused at once
    if (arready_stall > 0) arready_stall--;
    else if (arready_pct < 100 && store.chance(2)) arready_stall = int'(store.urange(4, 40));
    if (stray_now || stray_burst > 0 || arready_stall > 0) arready_drive <= 1'b0;
    else arready_drive <= arready_pct >= 100 ? 1'b1 : store.chance(arready_pct);
    gate_on <= gate_want_on;
    gate_first <= gate_want_first;
    gate_last <= gate_want_last;
  endtask

  // ---------------------------------------------------------------------------
  // Expected results

  expect_t expected [int][$];
  int pending = 0;
  int results_taken = 0;
  int batch_choice [int];
  bit keep_answers = 1'b0;
  bit dropped_tags [int];
  bit [15:0] answer_tags [$];
  answer_t answer_log [$];

  function automatic void add_expect(bit [15:0] tag, answer_t primary, answer_t other, bit has_other,
                                     int batch);
    expect_t e;
    e.primary = primary;
    e.other = other;
    e.has_other = has_other && (other != primary);
    e.batch = batch;
    expected[int'(tag)].push_back(e);
    pending++;
  endfunction

  function automatic void note_choice(int batch, int choice);
    if (batch_choice.exists(batch) && batch_choice[batch] != choice)
      fail($sformatf("batch %0d has results of both the old and the new configuration", batch));
    batch_choice[batch] = choice;
  endfunction

  function automatic void take_result(logic [63:0] record);
    answer_t got;
    int tag = int'(record[47:32]);
    got.value = record[31:0];
    got.found = record[48];
    got.error = record[49];
    results_taken++;
    if ($isunknown(record)) begin
      fail($sformatf("result record %h has unknown bits", record));
      return;
    end
    if (record[63:50] != 0) fail($sformatf("result record %h has bits [63:50] set", record));
    if (got.error && (got.found || got.value != 0))
      fail($sformatf("error result %h has found or value set", record));
    if (!got.found && got.value != 0) fail($sformatf("result %h is not found but has a value", record));
    if (expected.exists(tag)) begin
      for (int i = 0; i < expected[tag].size(); i++) begin
        expect_t e = expected[tag][i];
        bit is_primary = e.primary == got;
        bit is_other = e.has_other && e.other == got;
        if (is_primary || is_other) begin
          if (e.has_other) note_choice(e.batch, is_other ? 2 : 1);
          expected[tag].delete(i);
          if (expected[tag].size() == 0) expected.delete(tag);
          pending--;
          return;
        end
      end
      fail($sformatf("result for tag %04h has %s, expected %s", tag, answer_text(got),
                     answer_text(expected[tag][0].primary)));
      return;
    end
    if (dropped_tags.exists(tag))
      fail($sformatf("result for tag %04h (%s) of a query taken before the last core reset came after it", tag,
                     answer_text(got)));
    else
      fail($sformatf("result for tag %04h (%s) matches no query", tag, answer_text(got)));
  endfunction

  function automatic void show_missing(int first_batch = 0);
    int shown = 0;
    foreach (expected[tag]) begin
      for (int i = 0; i < expected[tag].size(); i++) begin
        if (expected[tag][i].batch < first_batch) continue;
        if (shown < 8) $display("  missing: tag %04h of batch %0d, %s", tag, expected[tag][i].batch,
                                answer_text(expected[tag][i].primary));
        shown++;
      end
    end
  endfunction

  function automatic int pending_from(int first_batch);
    int count = 0;
    foreach (expected[tag]) begin
      for (int i = 0; i < expected[tag].size(); i++) count += int'(expected[tag][i].batch >= first_batch);
    end
    return count;
  endfunction

  // Check that batches of an uncertain commit took one configuration whole and in order
  function automatic void check_choices(int first, int last);
    bit switched = 1'b0;
    int olds = 0;
    int news = 0;
    for (int b = first; b <= last; b++) begin
      if (!batch_choice.exists(b)) continue;
      if (batch_choice[b] == 2) begin
        switched = 1'b1;
        news++;
      end else begin
        olds++;
        if (switched) fail($sformatf("batch %0d took the old configuration after a later one took the new", b));
      end
    end
    note($sformatf("batches %0d to %0d: %0d on the old configuration, %0d on the new", first, last, olds, news));
  endfunction

  // ---------------------------------------------------------------------------
  // Result stream

  int tready_pct = 100;
  int tready_stall = 0;
  bit result_held = 1'b0;
  int result_held_resets = 0;
  logic [127:0] result_held_data;
  logic [15:0] result_held_keep;
  bit res_log_on = 1'b0;
  longint res_log_cycle [$];
  int res_log_count [$];
  int pending_low = 0;

  task automatic result_edge();
    if (result_held && core_open() && core_resets == result_held_resets) begin
      if (m_axis_result_tvalid !== 1'b1 || m_axis_result_tdata !== result_held_data ||
          m_axis_result_tkeep !== result_held_keep)
        withdrawn("a result beat changed or was withdrawn before it was taken");
    end
    result_held = 1'b0;
    if (pending < pending_low) pending_low = pending;
    if (core_open() && m_axis_result_tvalid === 1'b1) begin
      if (m_axis_result_tready !== 1'b1) begin
        result_held = 1'b1;
        result_held_resets = core_resets;
        result_held_data = m_axis_result_tdata;
        result_held_keep = m_axis_result_tkeep;
      end else begin
        if (m_axis_result_tkeep === 16'h00FF) begin
          take_result(m_axis_result_tdata[63:0]);
        end else if (m_axis_result_tkeep === 16'hFFFF) begin
          take_result(m_axis_result_tdata[63:0]);
          take_result(m_axis_result_tdata[127:64]);
        end else begin
          fail($sformatf("result beat with tkeep %h", m_axis_result_tkeep));
        end
        if (res_log_on) begin
          res_log_cycle.push_back(cycle);
          res_log_count.push_back(m_axis_result_tkeep === 16'hFFFF ? 2 : 1);
        end
      end
    end

    if (tready_stall > 0) tready_stall--;
    else if (tready_pct < 100 && store.chance(2)) tready_stall = int'(store.urange(4, 60));
    m_axis_result_tready <= tready_stall == 0 && (tready_pct >= 100 || store.chance(tready_pct));
  endtask

  // ---------------------------------------------------------------------------
  // Query stream

  beat_t beat_queue [$];
  bit query_on = 1'b0;
  beat_t query_beat;
  int tvalid_gap_pct = 0;

  // Configuration in force in the core, as far as the bench knows it
  bit cfg_enable = 1'b0;
  bit enable_falling = 1'b0;
  bit [31:0] cfg_root = 0;
  int cfg_height = 1;
  int cfg_batch = 256;
  bit cfg_has_other = 1'b0;
  bit [31:0] cfg_other_root = 0;
  int cfg_other_height = 1;

  bit in_batch = 1'b0;
  int batch_beats = 0;
  int batch_limit = 64;
  int batch_number = 0;
  bit [31:0] batch_root;
  int batch_height;
  bit batch_has_other;
  bit [31:0] batch_other_root;
  int batch_other_height;
  int beats_taken = 0;
  longint last_beat_cycle = 0;

  function automatic void take_beat(beat_t b);
    if (!cfg_enable && !enable_falling) fail("a beat was taken while ENABLE is 0 in the core");
    if (!in_batch) begin
      in_batch = 1'b1;
      batch_beats = 0;
      batch_number++;
      batch_limit = cfg_batch / 4;
      batch_root = cfg_root;
      batch_height = cfg_height;
      batch_has_other = cfg_has_other;
      batch_other_root = cfg_other_root;
      batch_other_height = cfg_other_height;
    end
    batch_beats++;
    beats_taken++;
    last_beat_cycle = cycle;
    for (int r = 0; r < 4; r++) begin
      logic [63:0] record = b.data[64*r +: 64];
      if (&b.keep[8*r +: 8] && record[48]) begin
        answer_t primary = store.reference(batch_root, batch_height, record[31:0]);
        answer_t other = primary;
        if (batch_has_other) other = store.reference(batch_other_root, batch_other_height, record[31:0]);
        add_expect(record[47:32], primary, other, batch_has_other, batch_number);
        if (keep_answers) begin
          answer_tags.push_back(record[47:32]);
          answer_log.push_back(primary);
        end
      end
    end
    if (b.last || batch_beats == batch_limit) in_batch = 1'b0;
  endfunction

  task automatic query_edge();
    if (!core_open()) begin
      query_on = 1'b0;
      in_batch = 1'b0;
    end else begin
      if (s_axis_query_tvalid === 1'b1 && s_axis_query_tready === 1'b1) begin
        take_beat(query_beat);
        query_on = 1'b0;
      end
      if (!query_on && beat_queue.size() > 0 && !store.chance(tvalid_gap_pct)) begin
        query_beat = beat_queue.pop_front();
        query_on = 1'b1;
      end
    end
    s_axis_query_tvalid <= query_on;
    if (query_on) begin
      s_axis_query_tdata <= query_beat.data;
      s_axis_query_tkeep <= query_beat.keep;
      s_axis_query_tlast <= query_beat.last;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core clock edge

  always @(posedge clk) begin
    track_core_reset();
    check_core_ports();
    memory_edge();
    result_edge();
    query_edge();
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Register port

  bit reg_ack_last = 1'b0;
  bit reg_idle_last = 1'b0;
  bit reg_low_seen = 1'b0;
  logic [REG_CLOSED_LAST:0] reg_low_edges = '0;
  bit reg_closed = 1'b0;
  bit reg_reset_seen = 1'b0;
  longint reg_edge_release = -1;
  realtime reg_edge_after_release = 0.0;

  always @(negedge rst_reg_n) reg_low_seen = 1'b1;

  always @(posedge clk_reg) begin
    if (cycle > release_cycle && reg_edge_release != release_cycle) begin
      reg_edge_release = release_cycle;
      reg_edge_after_release = $realtime;
    end
    reg_low_edges = {reg_low_edges[REG_CLOSED_LAST-1:0], reg_low_seen};
    reg_low_seen = !rst_reg_n;
    reg_closed = |reg_low_edges[REG_CLOSED_LAST:REG_CLOSED_FIRST];

    // Skip every check until the first internal register reset, as for the core
    reg_reset_seen |= reg_closed;
    if (reg_reset_seen) begin
      if (reg_closed && reg_ack !== 1'b0) fail("reg_ack is not 0 at a clk_reg edge in the internal register reset");
      if (!reg_closed && $isunknown(reg_ack)) fail("reg_ack is unknown");
      if (!reg_closed && reg_ack === 1'b1 && !reg_req) begin
        if (reg_idle_last) fail("reg_ack stayed 1 for two cycles after reg_req fell");
        if (!reg_ack_last) fail("reg_ack rose without a request");
      end
      if (!reg_closed && reg_ack === 1'b1 && !reg_write && $isunknown(reg_rdata))
        fail("reg_rdata is unknown during a read");
    end
    reg_idle_last = reg_ack === 1'b1 && !reg_req;
    reg_ack_last = reg_ack === 1'b1;
  end

  // Wait until the internal register reset has asserted
  task automatic wait_reg_closed();
    while (!reg_closed) @(posedge clk_reg);
  endtask

  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
  } reg_op_t;

  reg_op_t reg_ops [$];
  int reg_asked = 0;
  int reg_served = 0;
  logic [31:0] reg_read_data;

  // Serve register accesses one at a time, in the order asked
  initial begin : register_agent
    forever begin
      reg_op_t op;
      int waited;
      wait (reg_ops.size() > 0);
      op = reg_ops.pop_front();
      @(posedge clk_reg);
      while (reg_ack !== 1'b0) @(posedge clk_reg);
      #(REG_DRIVE_NS);
      reg_req = 1'b1;
      reg_write = op.write;
      reg_addr = op.addr;
      reg_wdata = op.write ? op.data : store.random32();
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 5);
      if (reg_ack !== 1'b1) fail($sformatf("no reg_ack within four clk_reg cycles (address %04h)", op.addr));
      reg_read_data = reg_rdata;
      #(REG_DRIVE_NS);
      reg_req = 1'b0;
      reg_wdata = store.random32();
      reg_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int ticket;
    reg_ops.push_back('{write, addr, wdata});
    ticket = ++reg_asked;
    wait (reg_served >= ticket);
    rdata = reg_read_data;
  endtask

  // Drive the register inputs by hand, just after a clk_reg edge
  task automatic reg_drive(input logic req, input logic write, input logic [15:0] addr, input logic [31:0] data);
    #(REG_DRIVE_NS);
    reg_req = req;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
  endtask

  task automatic reg_wait_ack(input int limit);
    int waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < limit);
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, addr, data,
                     value, mask));
  endtask

  // Wait for COMMIT to read 0
  task automatic wait_commit();
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      reg_read_word(ADDR_CONTROL, data);
      if (!data[1]) return;
    end
    fail("COMMIT still reads 1 after 200 reads");
  endtask

  function automatic void set_config(bit [31:0] root, logic [31:0] height, logic [31:0] batch, bit enable);
    cfg_enable = enable;
    cfg_root = root;
    cfg_height = stored_height(height);
    cfg_batch = stored_batch_size(batch);
    cfg_has_other = 1'b0;
  endfunction

  // Write and commit a configuration with the stream idle at a batch boundary
  task automatic commit_config(input bit [31:0] root, input logic [31:0] height, input logic [31:0] batch,
                               input bit enable);
    reg_write_word(ADDR_ROOT, root);
    reg_write_word(ADDR_HEIGHT, height);
    reg_write_word(ADDR_BATCH_SIZE, batch);

    // A beat held while ENABLE is 0 can only be taken under the new configuration, and beats
    // go on being taken until a commit with ENABLE 0 is applied
    if (!cfg_enable) set_config(root, height, batch, enable);
    enable_falling = cfg_enable && !enable;
    reg_write_word(ADDR_CONTROL, {30'd0, 1'b1, enable});
    wait_commit();
    set_config(root, height, batch, enable);

    // Close an open batch with ENABLE 0
    if (!enable) in_batch = 1'b0;
    enable_falling = 1'b0;
    note($sformatf("committed root %08h height %0d batch size %0d enable %0d", root, cfg_height, cfg_batch,
                   enable));
  endtask

  task automatic commit_tree(input int t, input int batch, input bit enable);
    commit_config(store.tree_root[t], store.tree_height[t], batch, enable);
  endtask

  // Read STATUS once it has had time to follow the core
  task automatic status_expect(input logic [31:0] mask, input logic [31:0] value, input string what);
    repeat (15) @(posedge clk_reg);
    reg_expect(ADDR_STATUS, mask, value, what);
  endtask

  // Poll STATUS.BUSY until it clears, then every result must be in
  task automatic wait_busy_clear(input string what);
    logic [31:0] status;
    int reads = 0;
    do begin
      repeat (4) @(posedge clk_reg);
      reg_read_word(ADDR_STATUS, status);
      reads++;
    end while (status[0] && reads < 200);
    if (status[0]) begin
      fail($sformatf("%s: STATUS.BUSY still reads 1 after %0d reads, with %0d results missing", what, reads, pending));
      show_missing();
      return;
    end
    wait_cycles(20);
    if (pending != 0) begin
      fail($sformatf("%s: STATUS.BUSY reads 0 with %0d results missing", what, pending));
      show_missing();
    end
    note($sformatf("%s: BUSY cleared after %0d reads of STATUS", what, reads));
  endtask

  function automatic void queue_batch(int t, int beats, bit last, mix_t m);
    store.make_batch(t, beats, last, m);
    while (store.beats.size() > 0) beat_queue.push_back(store.beats.pop_front());
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_stream(input int limit);
    int waited = 0;
    int taken = beats_taken;
    while (beat_queue.size() > 0 || query_on || s_axis_query_tvalid) begin
      @(posedge clk);
      waited = beats_taken == taken ? waited + 1 : 0;
      taken = beats_taken;
      if (waited > limit) begin
        fail($sformatf("the query stream took no beat for %0d cycles (%0d beats left)", limit,
                       beat_queue.size()));
        finish_bench();
      end
    end
  endtask

  // Wait for every expected result, then watch for extra ones
  task automatic wait_results(input int limit, input int tail = 200);
    int waited = 0;
    int last_pending = pending;
    wait_stream(limit);
    while (pending > 0) begin
      @(posedge clk);
      waited = pending == last_pending ? waited + 1 : 0;
      last_pending = pending;
      if (waited > limit) begin
        fail($sformatf("%0d results still missing after %0d cycles without progress", pending, limit));
        show_missing();
        finish_bench();
      end
    end
    wait_cycles(tail);
  endtask

  task automatic wait_reads(input int outstanding);
    int waited = 0;
    while (reads.size() < outstanding) begin
      @(posedge clk);
      if (++waited > 20000) begin
        fail($sformatf("bench: never saw %0d reads outstanding", outstanding));
        finish_bench();
      end
    end
  endtask

  task automatic wait_quiet_interval();
    while (core_closed || cycle < quiet_end + 16) @(posedge clk);
  endtask

  task automatic wait_core_open();
    while (core_closed || core_low_edges != 0) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  function automatic void drop_core_view();
    dropped_tags.delete();
    foreach (expected[tag]) dropped_tags[tag] = 1'b1;
    beat_queue.delete();
    expected.delete();
    pending = 0;
    in_batch = 1'b0;
    cfg_enable = 1'b0;
    enable_falling = 1'b0;
    cfg_root = 0;
    cfg_height = 1;
    cfg_batch = 256;
    cfg_has_other = 1'b0;
  endfunction

  // Lower rst_n between edges and wait for the internal reset. The ports must not change
  // before the next edge, since the internal reset changes only at clk edges.
  task automatic assert_core_reset(input real fraction, input bit with_reg);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    if (with_reg) rst_reg_n = 1'b0;
    #(period_ns * 0.05);
    if (m_axi_rready !== 1'b1) port_fault(FAULT_EARLY, "m_axi_rready fell between clk edges when rst_n was asserted");
    while (!core_closed) @(posedge clk);
    if (with_reg) wait_reg_closed();
  endtask

  task automatic release_core_reset(input real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b1;
    wait_core_open();
  endtask

  task automatic power_on_reset();
    #0.1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #2.0;
    rst_reg_n = 1'b1;
    repeat (2) @(posedge clk_reg);
    release_core_reset(0.3);
    wait_core_open();
  endtask

  // ---------------------------------------------------------------------------
  // Port-side measurements

  function automatic void clear_logs();
    ar_log_cycle.delete();
    ar_log_node.delete();
    ar_log_lane.delete();
    r_log_cycle.delete();
    r_log_node.delete();
    res_log_cycle.delete();
    res_log_count.delete();
  endfunction

  // Run one batch with nothing else in the unit
  task automatic lone_batch(input int t, input int queries, input mix_t m, input bit last);
    wait_results(20000);
    clear_logs();
    log_on = 1'b1;
    res_log_on = 1'b1;
    queue_batch(t, queries / 4, last, m);
    wait_results(20000);
    log_on = 1'b0;
    res_log_on = 1'b0;
  endtask

  // Bound each level's compare cycles from the ports of a lone batch. A level runs from
  // its first node on the read-data pins to the first read of the next level, or to the
  // last result beat for the leaves, less a fixed allowance for the pipeline around the
  // compare. The leaves also wait on the result stream, two results a cycle.
  function automatic void measure_levels(int t, int queries, bit enforce);
    int height = store.tree_height[t];
    int nodes [1:8];
    longint first_r [1:8];
    longint first_ar [1:9];
    int worst_bound = 0;
    int worst_limit = 0;
    int worst_level = 0;
    for (int l = 1; l <= 8; l++) begin
      nodes[l] = 0;
      first_r[l] = -1;
      first_ar[l] = -1;
    end
    first_ar[9] = -1;
    foreach (r_log_node[i]) begin
      int l = store.node_level[r_log_node[i]];
      nodes[l]++;
      if (first_r[l] < 0) first_r[l] = r_log_cycle[i];
    end
    foreach (ar_log_node[i]) begin
      int l = store.node_level[ar_log_node[i]];
      if (first_ar[l] < 0) first_ar[l] = ar_log_cycle[i];
    end
    if (res_log_cycle.size() == 0 || first_r[1] < 0) begin
      fail("the lone batch gave no results or read no root");
      return;
    end
    note($sformatf("lone batch of %0d queries on a tree of height %0d: last query beat at %0d, root read at %0d",
                   queries, height, last_beat_cycle, first_ar[1]));
    if ($test$plusargs("dump_levels")) begin
      foreach (ar_log_node[i])
        $display("  read request %0d level %0d node %08h", ar_log_cycle[i] - first_r[1],
                 store.node_level[ar_log_node[i]], ar_log_node[i]);
      foreach (r_log_node[i])
        $display("  read data %0d level %0d node %08h", r_log_cycle[i] - first_r[1],
                 store.node_level[r_log_node[i]], r_log_node[i]);
      foreach (res_log_cycle[i])
        $display("  result beat %0d with %0d results", res_log_cycle[i] - first_r[1], res_log_count[i]);
    end
    for (int l = 1; l <= height; l++) begin
      longint span;
      int bound;
      int limit = (queries + 3) / 4 + nodes[l];
      string stream = "";
      if (first_r[l] < 0) begin
        fail($sformatf("no node of level %0d was read", l));
        continue;
      end
      if (l < height) begin
        span = first_ar[l+1] - first_r[l];
      end else begin
        span = res_log_cycle[res_log_cycle.size() - 1] - first_r[l] + 1;
        if (res_log_cycle.size() > limit) begin
          limit = res_log_cycle.size();
          stream = ", bound by the result stream";
        end
      end
      bound = int'(span) - LEVEL_ALLOWANCE;
      note($sformatf("level %0d: %0d nodes, %0d cycles at the ports, at most %0d compare cycles against %0d%s",
                     l, nodes[l], span, bound, limit, stream));
      if (enforce && bound > limit)
        fail($sformatf("level %0d took up to %0d compare cycles, over %0d for %0d rows and %0d nodes%s", l, bound,
                       limit, (queries + 3) / 4, nodes[l], stream));
      if (worst_level == 0 || bound - limit > worst_bound - worst_limit) begin
        worst_bound = bound;
        worst_limit = limit;
        worst_level = l;
      end
    end
    $display("Largest compare cycles of a level: %0d against %0d (rows plus nodes) at level %0d, %s %0d cycles",
             worst_bound, worst_limit, worst_level, "measured at the ports less a fixed pipeline allowance of",
             LEVEL_ALLOWANCE);
  endfunction

  // Two results every cycle from the first result beat of a lone batch to its last
  function automatic void check_result_rate();
    int beats = res_log_cycle.size();
    int results = 0;
    for (int i = 0; i < beats; i++) begin
      if (res_log_cycle[i] != res_log_cycle[0] + i) begin
        string gaps = "";
        for (int k = 1; k < beats; k++) begin
          if (res_log_cycle[k] != res_log_cycle[k-1] + 1)
            gaps = {gaps, $sformatf(" %0d:+%0d", k, res_log_cycle[k] - res_log_cycle[k-1] - 1)};
        end
        fail($sformatf("result stream gaps in the %0d beats of a lone lane (beat:idle cycles)%s", beats, gaps));
        return;
      end
      if (res_log_count[i] != 2 && i != beats - 1) begin
        fail($sformatf("result beat %0d of %0d of a lone lane carries one result", i, beats));
        return;
      end
      results += res_log_count[i];
    end
    note($sformatf("lone lane gave %0d results in %0d consecutive beats", results, beats));
  endfunction

  // Deal three batches to the leaves of a two-level tree while the read port holds their
  // requests, then open it. Each batch reads its own five leaves, so the order in which the
  // batches finish their reads follows the grants among the waiting lanes.
  task automatic read_order_round(input int t, input int round);
    bit [31:0] root = store.tree_root[t];
    bit [31:0] leaves = child_base(store.mem[root]);
    int last_read [3] = '{-1, -1, -1};
    int lane [3] = '{-1, -1, -1};
    int roots = 0;
    int waited = 0;
    longint opened;
    longint root_cycles;

    // Hold every read while the batches are dealt and sorted
    clear_logs();
    log_on = 1'b1;
    gate_want_first = root;
    gate_want_last = leaves + 32'd15;
    gate_want_on = 1'b1;
    for (int b = 0; b < 3; b++) store.make_leaf_batch(t, 5 * b, 5, 16);
    while (store.beats.size() > 0) beat_queue.push_back(store.beats.pop_front());
    wait_stream(2000);
    while (!(m_axi_arvalid === 1'b1 && m_axi_araddr[37:6] == root) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 20000) fail($sformatf("read order round %0d: no root request came", round));
    wait_cycles(ORDER_DEAL_CYCLES);

    // Let the roots through, and open the leaves once every lane has queued its requests
    gate_want_first = leaves;
    opened = cycle;
    while (roots < 3 && cycle - opened < 20000) begin
      @(posedge clk);
      roots = 0;
      foreach (ar_log_node[i]) roots += int'(ar_log_node[i] == root);
    end
    root_cycles = cycle - opened;
    wait_cycles(ORDER_QUEUE_CYCLES);
    gate_want_on = 1'b0;
    wait_results(20000);
    log_on = 1'b0;

    // Compare the last leaf read of each batch
    foreach (ar_log_node[i]) begin
      bit [31:0] offset = ar_log_node[i] - leaves;
      if (ar_log_node[i] == root || offset >= 15) continue;
      last_read[offset / 5] = i;
      lane[offset / 5] = ar_log_lane[i];
    end
    for (int b = 0; b < 3; b++) begin
      if (last_read[b] < 0) fail($sformatf("read order round %0d: batch %0d read none of its leaves", round, b));
    end
    if (last_read[0] > last_read[1] || last_read[1] > last_read[2])
      fail($sformatf("read order round %0d: batches dealt in lanes %0d, %0d, %0d ended their reads at %0d, %0d, %0d",
                     round, lane[0], lane[1], lane[2], last_read[0], last_read[1], last_read[2]));
    note($sformatf("read order round %0d: lanes %0d %0d %0d, roots read in %0d cycles, last leaf reads %0d %0d %0d",
                   round, lane[0], lane[1], lane[2], root_cycles, last_read[0], last_read[1], last_read[2]));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic set_random_traffic(input int pressure);
    mem_latency = 0;
    latency_low = 1;
    latency_high = 120;
    long_latency_pct = 3;
    rvalid_gap_pct = pressure / 2;
    arready_pct = 100 - pressure;
    tready_pct = 100 - pressure;
    tvalid_gap_pct = pressure;
  endtask

  task automatic set_clean_traffic();
    mem_latency = WORKLOAD_LATENCY;
    rvalid_gap_pct = 0;
    arready_pct = 100;
    tready_pct = 100;
    tvalid_gap_pct = 0;
    stray_pct = 0;
  endtask

  // Sustained load and level timing (DR-02, DR-03, DR-15)
  task automatic run_workload();
    int t;
    int pct;
    set_clean_traffic();
    t = store.build_tree(4, 16, 16, 4096, 8, 8, 1'b0, 1'b0);
    note($sformatf("workload tree of height 4 with %0d nodes and %0d keys", store.tree_nodes[t],
                   store.tree_key_count[t]));
    commit_tree(t, 256, 1'b1);
    wait_quiet_interval();

    lone_batch(t, 256, plain_mix(100), 1'b0);
    measure_levels(t, 256, 1'b0);

    note("64 batches of 256 queries, 48-cycle memory, no backpressure");
    busy_on = 1'b1;
    for (int b = 0; b < 64; b++) queue_batch(t, 64, 1'b0, plain_mix(95));
    wait_results(20000);
    busy_on = 1'b0;
    pct = busy_beats * 100 / int'(busy_last_r - busy_first_ar + 1);
    note($sformatf("%0d read-data beats in %0d cycles from the first read request to the last beat",
                   busy_beats, busy_last_r - busy_first_ar + 1));
    note($sformatf("reads by lane: %0d %0d %0d %0d %0d %0d %0d %0d", lane_reads[0], lane_reads[1], lane_reads[2],
                   lane_reads[3], lane_reads[4], lane_reads[5], lane_reads[6], lane_reads[7]));
    $display("FIGURE port_busy_pct %0d", pct);
    $display("FIGURE cycles %0d", cycle);
    if (pct < 90) note("port_busy_pct is under the goal of 90");
    status_expect(32'hFFFF_0003, 32'h0, "STATUS after the workload");
  endtask

  // Lone lanes on deep and full trees (DR-02, DR-03, DR-10), after oldest-first grants
  // of the read port over more than a full wrap of the batch count
  task automatic run_lone_lane();
    int deep;
    int full;
    int wrap;
    int wide;
    int reads_then;
    set_clean_traffic();
    deep = store.build_tree(8, 2, 3, 320, 8, 8, 1'b0, 1'b0);
    full = store.build_tree(4, 16, 16, 4096, 8, 8, 1'b0, 1'b0);
    wrap = store.build_tree(3, 4, 9, 64, 3, 8, 1'b1, 1'b1);
    wide = store.build_tree(2, 16, 16, 16, 8, 8, 1'b0, 1'b0);

    commit_tree(wide, 256, 1'b1);
    wait_quiet_interval();
    for (int round = 0; round < ORDER_ROUNDS; round++) read_order_round(wide, round);

    commit_tree(full, 256, 1'b1);
    lone_batch(full, 256, plain_mix(100), 1'b0);
    measure_levels(full, 256, 1'b1);

    commit_tree(deep, 256, 1'b1);
    lone_batch(deep, 256, plain_mix(100), 1'b0);
    measure_levels(deep, 256, 1'b1);

    // Reserved keys only: results but no read
    reads_then = reads_accepted;
    lone_batch(deep, 64, '{0, 100, 0, 0, 0, 0}, 1'b1);
    if (reads_accepted != reads_then)
      fail($sformatf("a batch of reserved keys caused %0d reads", reads_accepted - reads_then));

    commit_tree(wrap, 128, 1'b1);
    lone_batch(wrap, 128, plain_mix(80), 1'b0);
    measure_levels(wrap, 128, 1'b1);
  endtask

  // One lane with results fills the result stream (DR-05), in every lane
  task automatic run_result_rate();
    int flat;
    int wide;
    bit [7:0] lanes_seen = '0;
    set_clean_traffic();
    flat = store.build_tree(1, 1, 1, 1, 8, 8, 1'b0, 1'b0);
    wide = store.build_tree(2, 16, 16, 16, 8, 8, 1'b0, 1'b0);
    commit_tree(flat, 256, 1'b1);
    wait_quiet_interval();
    lone_batch(flat, 256, plain_mix(100), 1'b0);
    check_result_rate();
    lone_batch(flat, 256, plain_mix(30), 1'b0);
    check_result_rate();

    // Give each lane a lone batch in turn, as far as the dealer's choice allows
    for (int k = 0; k < 12 && lanes_seen != 8'hFF; k++) begin
      lone_batch(flat, 128, plain_mix(70), 1'b1);
      check_result_rate();
      if (ar_log_lane.size() > 0) lanes_seen[ar_log_lane[0]] = 1'b1;
    end
    note($sformatf("lanes given a lone batch: %08b", lanes_seen));

    // Leaves of a wider tree arrive at the walk's pace, so only report the rate
    commit_tree(wide, 256, 1'b1);
    lone_batch(wide, 256, plain_mix(100), 1'b0);
    note($sformatf("height 2: 256 results in %0d beats over %0d cycles", res_log_cycle.size(),
                   res_log_cycle[res_log_cycle.size() - 1] - res_log_cycle[0] + 1));
  endtask

  // Random trees, batch sizes and backpressure on every channel
  task automatic run_random();
    set_random_traffic(30);
    wait_quiet_interval();
    for (int phase = 0; phase < 7; phase++) begin
      int height = int'(store.urange(1, 8));
      int leaves = int'(store.urange(8, 400));
      int t = store.build_tree(height, 1, height > 4 ? 3 : 16, leaves, 1, 8, 1'b1, phase == 3);
      logic [31:0] size_written = store.chance(30) ? store.urange(0, 511) : 4 * store.urange(1, 64);
      int batches = int'(store.urange(3, 10));
      mix_t m = '{70, 4, 4, 5, 2, 3};
      commit_tree(t, size_written, 1'b1);
      note($sformatf("phase %0d: tree of height %0d with %0d nodes, %0d batches", phase, height,
                     store.tree_nodes[t], batches));
      for (int b = 0; b < batches; b++) begin
        int full = cfg_batch / 4;
        if (store.chance(60)) queue_batch(t, full, 1'b0, m);
        else queue_batch(t, int'(store.urange(1, full)), 1'b1, m);
      end

      // Stop at a boundary with ENABLE 0, then go on
      if (phase == 2) begin
        wait_stream(50000);
        commit_tree(t, size_written, 1'b0);
        queue_batch(t, 1, 1'b1, m);
        wait_cycles(400);
        commit_tree(t, size_written, 1'b1);
      end

      // BUSY must read 1 when results were outstanding for the whole of the read
      wait_stream(50000);
      if (pending > 100) begin
        logic [31:0] status;
        pending_low = pending;
        repeat (15) @(posedge clk_reg);
        reg_read_word(ADDR_STATUS, status);
        if (pending_low > 0 && !status[0]) fail("STATUS.BUSY reads 0 with results outstanding");
      end
    end
    wait_results(50000);
    status_expect(32'hFFFF_0003, 32'h0, "STATUS after random traffic");
  endtask

  // Short, single-beat and partial batches, reserved keys, repeats and register stores
  // (DR-04, DR-08, DR-10)
  task automatic run_short();
    int tall;
    int other;
    int leaf;
    int deep;
    int reads_then;
    logic [31:0] sizes [6] = '{32'd6, 32'd9, 32'd255, 32'd300, 32'd0, 32'd130};
    logic [15:0] unused [6] = '{16'h0014, 16'h0018, 16'h0002, 16'h0101, 16'h8000, 16'hFFFC};
    set_random_traffic(10);

    // Reset values, stores and unused addresses
    reg_expect(ADDR_CONTROL, '1, 32'h0, "CONTROL after reset");
    reg_expect(ADDR_ROOT, '1, 32'h0, "ROOT after reset");
    reg_expect(ADDR_HEIGHT, '1, 32'h1, "HEIGHT after reset");
    reg_expect(ADDR_BATCH_SIZE, '1, 32'd256, "BATCH_SIZE after reset");
    status_expect('1, 32'h2, "STATUS after both resets");
    for (int h = 0; h < 16; h++) begin
      reg_write_word(ADDR_HEIGHT, h);
      reg_expect(ADDR_HEIGHT, '1, stored_height(h), $sformatf("HEIGHT after a write of %0d", h));
    end
    for (int i = 0; i < 12; i++) begin
      logic [31:0] size = i < 6 ? sizes[i] : store.urange(0, 511);
      reg_write_word(ADDR_BATCH_SIZE, size);
      reg_expect(ADDR_BATCH_SIZE, '1, stored_batch_size(size), $sformatf("BATCH_SIZE after a write of %0d", size));
    end
    reg_write_word(ADDR_ROOT, 32'hFFFF_FFFF);
    reg_expect(ADDR_ROOT, '1, 32'hFFFF_FFFF, "ROOT");
    reg_write_word(ADDR_ROOT, 32'hA5C3_0F96);
    reg_expect(ADDR_ROOT, '1, 32'hA5C3_0F96, "ROOT");
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFD);
    reg_expect(ADDR_CONTROL, '1, 32'h1, "CONTROL after a write without the commit bit");
    foreach (unused[i]) begin
      reg_write_word(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], '1, 32'h0, "unused address");
    end
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ROOT, '1, 32'hA5C3_0F96, "ROOT after writes elsewhere");
    reg_expect(ADDR_CONTROL, '1, 32'h1, "CONTROL after writes elsewhere");
    status_expect('1, 32'h2, "STATUS after a write to it");

    // ENABLE stored without a commit opens nothing
    tall = store.build_tree(3, 2, 12, 120, 2, 8, 1'b1, 1'b0);
    other = store.build_tree(4, 2, 6, 90, 1, 8, 1'b1, 1'b0);
    leaf = store.build_tree(1, 1, 1, 1, 5, 8, 1'b1, 1'b0);
    deep = store.build_tree(8, 1, 2, 40, 1, 8, 1'b1, 1'b0);
    queue_batch(tall, 1, 1'b1, plain_mix(80));
    wait_cycles(300);
    if (beats_taken != 0) fail("a beat was taken before the first commit");

    // Batch boundaries follow the stored BATCH_SIZE
    foreach (sizes[i]) begin
      int beats = stored_batch_size(sizes[i]) / 4;
      commit_tree(tall, sizes[i], 1'b1);
      for (int b = 0; b < 3; b++) queue_batch(tall, beats, 1'b0, '{75, 5, 5, 5, 0, 5});
      wait_stream(20000);
      commit_tree(other, sizes[i], 1'b1);
      for (int b = 0; b < 2; b++) queue_batch(other, beats, 1'b0, '{75, 5, 5, 5, 0, 5});
      wait_stream(20000);
    end
    wait_results(20000);

    // Height stores as the walk sees them
    commit_config(store.tree_root[leaf], 32'd0, 32'd64, 1'b1);
    queue_batch(leaf, 16, 1'b0, '{80, 5, 0, 0, 0, 10});
    wait_stream(20000);
    commit_config(store.tree_root[deep], 32'd13, 32'd64, 1'b1);
    queue_batch(deep, 16, 1'b0, plain_mix(80));
    wait_stream(20000);

    // Batches closed by tlast, more than the lanes can hold at once
    commit_tree(tall, 256, 1'b1);
    for (int b = 0; b < 12; b++) queue_batch(tall, 25, 1'b1, '{70, 5, 5, 5, 5, 5});
    for (int b = 0; b < 24; b++) queue_batch(tall, 1, 1'b1, '{70, 10, 10, 10, 10, 10});
    for (int b = 0; b < 12; b++) queue_batch(tall, int'(store.urange(1, 64)), 1'b1, '{60, 10, 10, 20, 10, 20});
    wait_results(20000);

    // A batch of pads only gives no result and no read
    reads_then = reads_accepted;
    queue_batch(tall, 3, 1'b1, '{70, 0, 100, 0, 0, 0});
    queue_batch(tall, 2, 1'b1, '{70, 0, 0, 0, 100, 0});
    wait_results(20000);
    if (reads_accepted != reads_then) fail("a batch without queries caused reads");

    // Reserved keys alone cause no read
    reads_then = reads_accepted;
    queue_batch(tall, 8, 1'b1, '{0, 100, 20, 20, 0, 20});
    wait_results(20000);
    if (reads_accepted != reads_then) fail("reserved keys caused reads");

    // Repeated tags and keys
    queue_batch(tall, 30, 1'b0, '{70, 10, 0, 0, 0, 60});
    queue_batch(tall, 34, 1'b1, '{70, 10, 0, 0, 0, 90});
    wait_results(20000);

    enable_cases(other, tall);
    status_expect(32'hFFFF_0003, 32'h0, "STATUS after the batch cases");
  endtask

  // Commits with ENABLE 0 in the middle of a batch, with the source idle and with a beat held
  // on the port across the commit
  task automatic enable_cases(input int first, input int second);
    int taken_then;
    int gap = tvalid_gap_pct;

    // A commit with ENABLE 0 closes an open batch of 100 queries while the source is idle
    commit_tree(first, 256, 1'b1);
    queue_batch(first, 25, 1'b0, plain_mix(80));
    wait_stream(2000);
    commit_tree(first, 256, 1'b0);
    wait_busy_clear("a batch of 100 queries closed by ENABLE 0");

    // The same with the source offering beats across the commit. The beat held on the port
    // starts a new batch once ENABLE is 1 again, under the configuration of that commit.
    commit_tree(first, 256, 1'b1);
    taken_then = beats_taken;
    tvalid_gap_pct = 90;
    queue_batch(first, 60, 1'b0, plain_mix(80));
    while (beats_taken < taken_then + 12) @(posedge clk);
    commit_tree(first, 256, 1'b0);
    taken_then = beats_taken;
    note($sformatf("ENABLE 0 applied after %0d beats of the batch", batch_beats));
    wait_cycles(400);
    if (beats_taken != taken_then) fail($sformatf("%0d beats were taken with ENABLE 0", beats_taken - taken_then));
    if (s_axis_query_tvalid !== 1'b1) fail("bench: no beat was held on the port across the commit");
    wait_busy_clear("a batch closed by ENABLE 0 with a beat held on the port");
    tvalid_gap_pct = gap;
    commit_tree(second, 64, 1'b1);
    queue_batch(second, 1, 1'b1, plain_mix(80));
    wait_results(20000);
  endtask

  // Error responses and stray beats
  task automatic run_errors();
    int bad_root;
    int mixed;
    int tall;
    int expected_stray;
    set_random_traffic(20);
    stray_pct = 4;
    bad_root = store.build_tree(1, 1, 1, 1, 8, 8, 1'b0, 1'b0);
    mixed = store.build_tree(3, 3, 10, 100, 2, 8, 1'b1, 1'b0);
    tall = store.build_tree(5, 2, 4, 150, 1, 8, 1'b1, 1'b0);
    store.mark_error(store.tree_root[bad_root], 1, 1);
    for (int i = 0; i < 3; i++) begin
      bit [31:0] key = store.random_key(mixed);
      int level = int'(store.urange(2, 3));
      store.mark_error(store.path_node(mixed, key, level), level, 3);
    end
    for (int i = 0; i < 4; i++) begin
      bit [31:0] key = store.random_key(tall);
      int level = int'(store.urange(2, 5));
      store.mark_error(store.path_node(tall, key, level), level, 5);
    end
    wait_quiet_interval();

    commit_tree(mixed, 128, 1'b1);
    for (int b = 0; b < 8; b++) queue_batch(mixed, int'(store.urange(4, 32)), 1'b1, '{85, 5, 5, 5, 0, 5});
    wait_stream(20000);
    commit_tree(bad_root, 64, 1'b1);
    for (int b = 0; b < 3; b++) queue_batch(bad_root, 16, 1'b0, '{90, 5, 5, 0, 0, 0});
    wait_stream(20000);
    commit_tree(tall, 256, 1'b1);
    for (int b = 0; b < 8; b++) queue_batch(tall, 64, 1'b0, '{90, 2, 2, 2, 0, 2});
    wait_results(30000);
    stray_pct = 0;
    wait_cycles(100);
    expected_stray = strays_taken;
    note($sformatf("%0d stray beats sent among %0d read-data beats", expected_stray, beats_returned));
    status_expect(32'hFFFF_0003, expected_stray << 16, "STATUS.STRAY after stray beats");

    // Saturate the count, then clear it with a core reset
    stray_burst = 65600;
    while (stray_burst > 0) wait_cycles(1000);
    wait_cycles(10);
    status_expect(32'hFFFF_0000, 32'hFFFF_0000, "STATUS.STRAY after 65,600 stray beats");
    assert_core_reset(0.45, 1'b0);
    wait_cycles(30);
    release_core_reset(0.7);
    status_expect('1, 32'h0000_0002, "STATUS after a core reset");
    commit_tree(mixed, 256, 1'b1);
    queue_batch(mixed, 20, 1'b1, '{85, 5, 5, 5, 0, 5});
    wait_results(20000);
    status_expect('1, 32'h0, "STATUS after the last batch");
  endtask

  // Core reset alone with reads outstanding at a memory that is not reset
  // (DR-06, DR-09), a commit held across it, and both resets together
  task automatic run_core_reset();
    int first;
    int second;
    int third;
    int fourth;
    int fifth;
    longint beat_cycle;
    set_random_traffic(10);
    latency_low = 60;
    latency_high = 300;
    first = store.build_tree(4, 3, 8, 300, 4, 8, 1'b0, 1'b0);
    second = store.build_tree(2, 4, 16, 64, 1, 8, 1'b1, 1'b0);
    third = store.build_tree(6, 1, 3, 60, 1, 8, 1'b1, 1'b0);
    fourth = store.build_tree(3, 2, 5, 50, 1, 8, 1'b1, 1'b0);
    fifth = store.build_tree(1, 1, 1, 1, 8, 8, 1'b1, 1'b0);
    wait_quiet_interval();

    // First reset, with traffic in flight and reads outstanding
    commit_tree(first, 256, 1'b1);
    for (int b = 0; b < 16; b++) queue_batch(first, 64, 1'b0, plain_mix(90));
    wait_reads(40);
    note($sformatf("core reset with %0d reads outstanding and %0d results pending", reads.size(), pending));
    assert_core_reset(0.3, 1'b0);
    wait_cycles(40);
    release_core_reset(0.6);
    queue_batch(first, 1, 1'b0, plain_mix(90));
    wait_cycles(300);
    if (!first_cycle_beat) fail("bench: no read-data beat was waiting when the core reset ended");
    reg_expect(ADDR_ROOT, '1, store.tree_root[first], "ROOT after a core reset");
    reg_expect(ADDR_HEIGHT, '1, 32'd4, "HEIGHT after a core reset");
    reg_expect(ADDR_CONTROL, '1, 32'h1, "CONTROL after a core reset");
    status_expect('1, 32'h2, "STATUS after a core reset");
    commit_tree(second, 128, 1'b1);
    status_expect(32'hFFFF_0002, 32'h0, "STATUS after the commit");
    for (int b = 0; b < 12; b++) queue_batch(second, int'(store.urange(1, 32)), 1'b1, '{80, 5, 5, 5, 0, 5});
    wait_quiet_interval();
    if (stale_left()) fail("bench: stale reads were still held after the quiet interval");
    note($sformatf("%0d stale beats were returned after the reset", stale_taken));
    wait_results(20000);
    status_expect(32'hFFFF_0003, 32'h0, "STATUS after the stale beats");

    // Second reset, with a commit held across it and changed stores behind it
    for (int b = 0; b < 16; b++) queue_batch(second, 32, 1'b0, plain_mix(90));
    wait_reads(10);
    assert_core_reset(0.8, 1'b0);
    reg_write_word(ADDR_ROOT, store.tree_root[third]);
    reg_write_word(ADDR_HEIGHT, 32'd6);
    reg_write_word(ADDR_BATCH_SIZE, 32'd64);
    reg_write_word(ADDR_CONTROL, 32'h3);
    reg_expect(ADDR_CONTROL, '1, 32'h3, "CONTROL with a commit held by the core reset");
    reg_write_word(ADDR_ROOT, store.tree_root[fourth]);
    reg_write_word(ADDR_HEIGHT, 32'd3);
    reg_write_word(ADDR_CONTROL, 32'h3);
    reg_expect(ADDR_ROOT, '1, store.tree_root[fourth], "ROOT written while a commit is held");
    cfg_enable = 1'b1;
    cfg_root = store.tree_root[third];
    cfg_height = 6;
    cfg_batch = 64;
    for (int b = 0; b < 6; b++) queue_batch(third, 16, 1'b0, '{80, 5, 5, 5, 0, 5});
    release_core_reset(0.2);
    while (last_beat_cycle < release_cycle) @(posedge clk);
    beat_cycle = last_beat_cycle;
    note($sformatf("first beat taken %0d cycles after m_axi_rready rose", beat_cycle - first_ready_cycle));
    if (beat_cycle - first_ready_cycle > 24)
      fail($sformatf("tready rose %0d cycles after the core reset with a commit held across it, over 16 plus 8",
                     beat_cycle - first_ready_cycle));
    wait_results(20000);
    status_expect('1, 32'h0, "STATUS after the held commit");
    reg_expect(ADDR_CONTROL, '1, 32'h1, "CONTROL after the held commit");

    // Both resets together
    for (int b = 0; b < 8; b++) queue_batch(third, 16, 1'b0, plain_mix(90));
    wait_reads(10);
    assert_core_reset(0.5, 1'b1);
    wait_cycles(35);
    rst_reg_n = 1'b1;
    release_core_reset(0.1);
    reg_expect(ADDR_ROOT, '1, 32'h0, "ROOT after both resets");
    reg_expect(ADDR_CONTROL, '1, 32'h0, "CONTROL after both resets");
    status_expect('1, 32'h2, "STATUS after both resets");
    commit_tree(fifth, 256, 1'b1);
    queue_batch(fifth, 40, 1'b1, '{80, 5, 5, 5, 5, 5});
    wait_quiet_interval();
    wait_results(20000);
    status_expect(32'hFFFF_0003, 32'h0, "STATUS after both resets");
  endtask

  // Core reset with every read slot outstanding at a memory that is not reset and returns
  // one beat every three cycles after the release, so that old beats still come more than
  // 1,024 cycles later. The old beats of the low slots come last, so that a read issued too
  // early would reuse an ID that an old read still holds. The batch after the reset walks
  // another tree, so that an old node taken for one of its reads gives a wrong result.
  task automatic run_drain();
    int wide;
    int other;
    int stale_held = 0;
    int low_held = 0;
    int waited = 0;
    int outstanding;
    set_clean_traffic();
    mem_latency = 20;
    slow_level = 3;
    wide = store.build_tree(3, 16, 16, 256, 8, 8, 1'b0, 1'b0);
    other = store.build_tree(3, 4, 8, 120, 4, 8, 1'b0, 1'b0);
    commit_tree(wide, 256, 1'b1);
    wait_quiet_interval();

    // Fill the read slots with leaf reads that the memory holds back
    for (int b = 0; b < 8; b++) queue_batch(wide, 64, 1'b0, plain_mix(100));
    while (reads.size() < 512 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    outstanding = reads.size();
    note($sformatf("core reset with %0d reads outstanding, returned one beat every 3 cycles after the release",
                   outstanding));
    if (outstanding < 448) fail($sformatf("bench: only %0d reads were outstanding at the reset", outstanding));
    slow_level = 0;
    stale_pace = 3;
    assert_core_reset(0.4, 1'b0);
    release_core_reset(0.4);

    // Commit at once and send one run on the other tree
    commit_tree(other, 4, 1'b1);
    queue_batch(other, 1, 1'b1, plain_mix(100));

    // A quiet interval of a fixed 1,024 cycles would end with these reads still held
    while (cycle < release_cycle + QUIET_CYCLES) @(posedge clk);
    foreach (reads[i]) begin
      stale_held += int'(reads[i].stale);
      low_held += int'(reads[i].stale && reads[i].id[5:0] < 6'd8);
    end
    note($sformatf("%0d cycles after the release, %0d old reads are still held, %0d of them in slots 0 to 7",
                   QUIET_CYCLES, stale_held, low_held));
    if (low_held == 0) fail("bench: no old read of slots 0 to 7 was held 1,024 cycles after the release");
    wait_results(20000);
    note($sformatf("quiet interval ended %0d cycles after the release, after %0d dropped beats",
                   quiet_end - release_cycle, quiet_beats));
    if (stale_taken != outstanding) fail($sformatf("bench: %0d of %0d old reads returned", stale_taken, outstanding));
    stale_pace = 0;
    status_expect(32'hFFFF_0003, 32'h0, "STATUS after the drained reset");

    // Full batches on the other tree once the port is open
    for (int b = 0; b < 4; b++) queue_batch(other, 64, 1'b0, plain_mix(90));
    wait_results(20000);
    status_expect(32'hFFFF_0003, 32'h0, "STATUS after the batches that follow");
  endtask

  // Lower rst_n for 1 ns, which is less than a clk period
  task automatic core_pulse();
    rst_n = 1'b0;
    #1.0;
    rst_n = 1'b1;
  endtask

  // Commit the stored registers again after a core reset alone, which keeps them
  task automatic recommit(input int t);
    set_config(store.tree_root[t], store.tree_height[t], 32'd64, 1'b1);
    reg_write_word(ADDR_CONTROL, 32'h3);
    wait_commit();
  endtask

  // After a core reset alone the core stays disabled until a commit, STATUS reads
  // CONFIG_LOST alone and the stored registers are kept. The beats offered in the meantime
  // are taken after the commit.
  task automatic check_after_pulse(input int t, input mix_t m, input bit full, input string what);
    int taken;
    wait_core_open();
    queue_batch(t, 2, 1'b1, m);
    taken = beats_taken;
    status_expect('1, 32'h2, $sformatf("STATUS %s", what));
    reg_expect(ADDR_CONTROL, '1, 32'h1, $sformatf("CONTROL %s", what));
    if (s_axis_query_tvalid !== 1'b1) fail($sformatf("bench: no beat was offered %s", what));
    if (beats_taken != taken) fail($sformatf("a beat was taken before the commit %s", what));
    if (full) begin
      reg_expect(ADDR_ROOT, '1, store.tree_root[t], $sformatf("ROOT %s", what));
      reg_expect(ADDR_HEIGHT, '1, store.tree_height[t], $sformatf("HEIGHT %s", what));
      reg_expect(ADDR_BATCH_SIZE, '1, 32'd64, $sformatf("BATCH_SIZE %s", what));
    end
    recommit(t);
    if (full) status_expect(32'h2, 32'h0, $sformatf("CONFIG_LOST after the commit that follows a pulse %s", what));
  endtask

  // Read STATUS back to back from the first clk_reg edge after a pulse. Each read gives the
  // copy from before the pulse or the reset value 0x2, and 0x2 stays once it is read, because
  // the core's status does not change again before the commit. From the STATUS_AGE_CYCLES-th
  // clk_reg edge after the internal core reset ends, 0x2 is due.
  int status_trials = 0;
  int status_old_first = 0;
  realtime status_latest_ns = 0.0;

  task automatic follow_status(input realtime pulse_at, input int resets_before, input string what);
    logic [31:0] data;
    realtime access;
    realtime due = 0.0;
    bit fresh = 1'b0;
    int reads = 0;

    @(posedge clk_reg);
    forever begin
      reg_drive(1'b1, 1'b0, ADDR_STATUS, 32'h0);
      @(posedge clk_reg);
      access = $realtime;
      reg_wait_ack(4);
      data = reg_rdata;
      reg_drive(1'b0, 1'b0, ADDR_STATUS, 32'h0);
      reads++;
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack for a read of STATUS %s", what));
        break;
      end

      // Place the deadline once the bench has seen the internal reset end
      if (due == 0.0 && core_resets > resets_before && !core_closed && reg_edge_release == release_cycle)
        due = reg_edge_after_release + (STATUS_AGE_CYCLES - 1) * REG_PERIOD_NS;

      // Check the value against the copies the core can have sent
      if (reads == 1 && data[1] !== 1'b1) status_old_first++;
      if (data[31:2] !== 30'd0)
        fail($sformatf("STATUS reads %08h %.1f ns %s, with STRAY or an unused bit set and no stray beat sent",
                       data, access - pulse_at, what));
      else if (data === 32'h2 && !fresh) begin
        fresh = 1'b1;
        if (access - pulse_at > status_latest_ns) status_latest_ns = access - pulse_at;
      end else if (data !== 32'h2 && fresh)
        fail($sformatf("STATUS reads %08h %.1f ns %s, after it had read the reset value 0x2", data,
                       access - pulse_at, what));
      if (due > 0.0 && access >= due) begin
        if (data !== 32'h2)
          fail($sformatf("STATUS reads %08h %.1f ns %s, %0d clk_reg cycles after the internal core reset ended, expected 00000002",
                         data, access - pulse_at, what, STATUS_AGE_CYCLES));
        break;
      end
      if (reads >= 20) begin
        fail($sformatf("bench: the internal core reset did not end within 20 reads of STATUS %s", what));
        break;
      end
      @(posedge clk_reg);
    end
    status_trials++;
    @(posedge clk_reg);
  endtask

  // Core resets of 1 ns, shorter than a clk period, in mid-traffic
  task automatic run_pulse();
    int t;
    mix_t reserved = '{0, 100, 5, 5, 0, 0};
    set_random_traffic(10);
    latency_low = 10;
    latency_high = 60;
    stale_spread = 150;
    t = store.build_tree(3, 3, 10, 100, 2, 8, 1'b1, 1'b0);

    // Sweep the pulse in 1 ns steps over ten clk_reg cycles from the release of a long core
    // reset. The release is placed at a fixed time after a clk_reg edge, and the register
    // side's handshakes are idle by then, so the status handshake starts in the same phase in
    // every trial and the pulse meets each of its states up to ten clk_reg cycles long.
    // Reserved keys give results in flight without a read, which the quiet interval would
    // hold back.
    commit_tree(t, 64, 1'b1);
    for (int k = 0; k < PULSE_STEPS; k++) begin
      realtime at;
      int in_flight;
      int resets_then;
      assert_core_reset(0.3, 1'b0);
      wait_cycles(10);
      @(posedge clk_reg);
      #0.4;
      rst_n = 1'b1;
      wait_core_open();
      recommit(t);
      for (int b = 0; b < 24; b++) queue_batch(t, int'(store.urange(2, 16)), 1'b1, reserved);
      at = reg_edge_after_release + PULSE_START_NS + 1.0 * k + 0.6;
      if ($realtime > at) fail($sformatf("bench: pulse %0d is due %.1f ns before the setup ended", k, $realtime - at));
      else #(at - $realtime);
      in_flight = pending;
      resets_then = core_resets;
      core_pulse();
      if (in_flight == 0) fail($sformatf("bench: pulse %0d came with no result pending (%0d beats queued, %0d taken, cfg_enable %0d)", k, beat_queue.size(), beats_taken, cfg_enable));
      follow_status(at, resets_then, $sformatf("after pulse %0d", k));
      check_after_pulse(t, reserved, 1'b0, $sformatf("after pulse %0d", k));

      // An extra result is still caught in the next trial, so skip the usual watch for one
      wait_results(20000, 0);
    end
    note($sformatf("%0d pulses swept over %0d ns", PULSE_STEPS, PULSE_STEPS));
    note($sformatf("STATUS after %0d pulses: 0x2 read at most %.1f ns after the pulse, the copy from before it read first in %0d",
                   status_trials, status_latest_ns, status_old_first));

    // Pulses just after a read of STATUS is acknowledged, with reads outstanding
    set_random_traffic(10);
    for (int k = 0; k < 8; k++) begin
      wait_quiet_interval();
      for (int b = 0; b < 6; b++) queue_batch(t, int'(store.urange(4, 16)), 1'b1, '{75, 15, 5, 5, 0, 0});
      wait_reads(8);
      @(posedge clk_reg);
      reg_drive(1'b1, 1'b0, ADDR_STATUS, 32'h0);
      reg_wait_ack(5);
      if (reg_ack !== 1'b1) fail("no reg_ack for a read of STATUS");
      else if (reg_rdata[1] !== 1'b0) fail($sformatf("STATUS reads %08h before pulse %0d after a commit", reg_rdata, k));
      fork
        begin
          #(REG_DRIVE_NS);
          reg_req = 1'b0;
        end
        begin
          #(0.3 + 1.2 * k);
          core_pulse();
        end
      join
      check_after_pulse(t, plain_mix(80), 1'b1, $sformatf("after pulse %0d that follows a STATUS read", k));
      wait_results(20000);
    end

    // Normal traffic after the last pulse
    for (int b = 0; b < 3; b++) queue_batch(t, 16, 1'b0, plain_mix(85));
    wait_results(20000);
    status_expect(32'hFFFF_0003, 32'h0, "STATUS at the end");
  endtask

  // Register reset alone after odd and even numbers of commits (DR-07, DR-09)
  task automatic run_reg_reset();
    int tree [7];
    int first_uncertain;
    set_random_traffic(15);
    for (int i = 0; i < 7; i++) tree[i] = store.build_tree(int'(store.urange(1, 6)), 2, 8, 80, 1, 8, 1'b1, 1'b0);
    wait_quiet_interval();

    // Reset during a read, with a request held across the release
    commit_tree(tree[0], 128, 1'b1);
    for (int b = 0; b < 10; b++) queue_batch(tree[0], 32, 1'b0, plain_mix(85));
    wait_cycles(300);
    @(posedge clk_reg);
    reg_drive(1'b1, 1'b0, ADDR_STATUS, 32'h0);
    reg_wait_ack(5);
    #3.7;
    rst_reg_n = 1'b0;
    #0.1;
    if (reg_ack !== 1'b1) fail("reg_ack fell between clk_reg edges when rst_reg_n was asserted");
    wait_reg_closed();
    #(REG_DRIVE_NS);
    reg_addr = ADDR_HEIGHT;
    repeat (3) @(posedge clk_reg);
    #2.0;
    rst_reg_n = 1'b1;
    reg_wait_ack(9);
    if (reg_ack !== 1'b1) fail("a read held across the register reset was not served");
    else if (reg_rdata !== 32'h1) fail($sformatf("HEIGHT read after the register reset gave %08h", reg_rdata));
    reg_drive(1'b0, 1'b0, ADDR_HEIGHT, 32'h0);
    reg_expect(ADDR_CONTROL, '1, 32'h0, "CONTROL after a register reset");
    reg_expect(ADDR_ROOT, '1, 32'h0, "ROOT after a register reset");
    reg_expect(ADDR_BATCH_SIZE, '1, 32'd256, "BATCH_SIZE after a register reset");
    for (int b = 0; b < 6; b++) queue_batch(tree[0], 32, 1'b0, plain_mix(85));
    wait_stream(20000);
    status_expect(32'h2, 32'h0, "CONFIG_LOST after a register reset");

    // Reset after an even number of commits
    commit_tree(tree[1], 64, 1'b1);
    for (int b = 0; b < 8; b++) queue_batch(tree[1], 16, 1'b0, plain_mix(85));
    wait_cycles(200);
    @(posedge clk_reg);
    #6.1;
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    #4.4;
    rst_reg_n = 1'b1;
    for (int b = 0; b < 8; b++) queue_batch(tree[1], 16, 1'b0, plain_mix(85));
    wait_stream(20000);
    commit_tree(tree[2], 256, 1'b1);
    for (int b = 0; b < 4; b++) queue_batch(tree[2], 64, 1'b0, plain_mix(85));
    wait_stream(20000);

    // An access in the first cycle after the reset ends
    @(posedge clk_reg);
    #1.0;
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    #7.0;
    rst_reg_n = 1'b1;
    repeat (REG_CLOSED_LAST + 1) @(posedge clk_reg);
    reg_drive(1'b1, 1'b1, ADDR_ROOT, 32'h1357_9BDF);
    reg_wait_ack(9);
    if (reg_ack !== 1'b1) fail("a write in the first cycle after the register reset was not served");
    reg_drive(1'b0, 1'b1, ADDR_ROOT, 32'h0);
    reg_expect(ADDR_ROOT, '1, 32'h1357_9BDF, "ROOT written in the first cycle after the register reset");
    for (int b = 0; b < 3; b++) queue_batch(tree[2], 64, 1'b0, plain_mix(85));
    wait_results(20000);

    // Reset with a commit in flight: one configuration or the other, whole
    commit_tree(tree[3], 256, 1'b1);
    first_uncertain = batch_number + 1;
    for (int b = 0; b < 40; b++) queue_batch(tree[3], int'(store.urange(1, 8)), 1'b1, plain_mix(90));
    wait_cycles(100);
    cfg_has_other = 1'b1;
    cfg_other_root = store.tree_root[tree[4]];
    cfg_other_height = store.tree_height[tree[4]];
    reg_write_word(ADDR_ROOT, store.tree_root[tree[4]]);
    reg_write_word(ADDR_HEIGHT, store.tree_height[tree[4]]);
    @(posedge clk_reg);
    reg_drive(1'b1, 1'b1, ADDR_CONTROL, 32'h3);
    repeat (store.urange(1, 3)) @(posedge clk_reg);
    #(store.urange(2, 9) * 1.0);
    rst_reg_n = 1'b0;
    wait_reg_closed();
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    repeat (3) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    for (int b = 0; b < 20; b++) queue_batch(tree[3], int'(store.urange(1, 8)), 1'b1, plain_mix(90));
    wait_stream(20000);
    wait_results(20000);
    check_choices(first_uncertain, batch_number);
    commit_tree(tree[5], 128, 1'b1);

    // A commit while the stream runs: each batch takes one configuration whole
    first_uncertain = batch_number + 1;
    for (int b = 0; b < 60; b++) queue_batch(tree[5], int'(store.urange(1, 6)), 1'b1, plain_mix(90));
    wait_cycles(150);
    cfg_has_other = 1'b1;
    cfg_other_root = store.tree_root[tree[6]];
    cfg_other_height = store.tree_height[tree[6]];
    reg_write_word(ADDR_ROOT, store.tree_root[tree[6]]);
    reg_write_word(ADDR_HEIGHT, store.tree_height[tree[6]]);
    reg_write_word(ADDR_BATCH_SIZE, 32'd128);
    reg_write_word(ADDR_CONTROL, 32'h3);
    wait_commit();
    cfg_has_other = 1'b0;
    cfg_root = store.tree_root[tree[6]];
    cfg_height = store.tree_height[tree[6]];
    for (int b = 0; b < 10; b++) queue_batch(tree[6], int'(store.urange(1, 6)), 1'b1, plain_mix(90));
    wait_results(20000);
    check_choices(first_uncertain, batch_number);
    status_expect(32'hFFFF_0003, 32'h0, "STATUS at the end");
  endtask

  // One-run batches with tlast on every beat for a lone free lane. Every lane is first filled
  // with batches whose reads the memory holds, then the reads of one lane are returned, so
  // that each batch after it waits for that lane to come free again. A dealer that sent a
  // batch on a free flag from before its last deal would lose the batch.
  task automatic deal_to_lone_lane(input int held_tree, input int fast_tree);
    int idle = 0;
    int taken;
    int held_beats;
    int lone;
    int fast_first;
    int waited = 0;
    int left;
    int other_reads = 0;
    bit [7:0] lanes_seen = '0;
    longint fill_start;
    longint fast_start;

    // Fill every lane while the memory holds every read
    commit_tree(held_tree, 4, 1'b1);
    wait_quiet_interval();
    clear_logs();
    log_on = 1'b1;
    hold_lanes = 8'hFF;
    taken = beats_taken;
    fill_start = cycle;
    while (idle < 200) begin
      int then = beats_taken;
      if (beat_queue.size() == 0 && !query_on) queue_batch(held_tree, 1, 1'b1, plain_mix(100));
      @(posedge clk);
      idle = beats_taken == then ? idle + 1 : 0;
    end
    held_beats = beats_taken - taken;
    foreach (ar_log_lane[i]) lanes_seen[ar_log_lane[i]] = 1'b1;
    note($sformatf("%0d one-run batches filled the lanes (lanes %08b reading) in %0d cycles, then tready stayed 0",
                   held_beats, lanes_seen, cycle - fill_start));
    if (lanes_seen != 8'hFF) fail($sformatf("bench: only lanes %08b had batches when tready stayed 0", lanes_seen));
    if (ar_log_lane.size() == 0) begin
      release_lanes(8'hFF);
      return;
    end

    // Switch trees with every lane full, so that no batch can start during the commit
    taken = beats_taken;
    commit_tree(fast_tree, 4, 1'b1);
    if (beats_taken != taken) fail("bench: a beat was taken during the commit with every lane full");

    // Free one lane and deal it one-run batches, one after the other
    lone = ar_log_lane[0];
    fast_first = batch_number + 1;
    fast_start = cycle;
    clear_logs();
    release_lanes(8'(1) << lone);
    for (int b = 0; b < 48; b++) queue_batch(fast_tree, 1, 1'b1, '{85, 10, 5, 0, 0, 0});
    left = 1;
    while (beat_queue.size() > 0 || query_on || left > 0) begin
      int left_then = left;
      @(posedge clk);
      left = pending_from(fast_first);
      waited = left == left_then && beats_taken == taken ? waited + 1 : 0;
      taken = beats_taken;
      if (waited > 600) begin
        fail($sformatf("%0d results of the one-run batches dealt to lone lane %0d are missing after %0d cycles without progress",
                       left, lone, waited));
        show_missing(fast_first);
        break;
      end
    end
    foreach (ar_log_node[i]) begin
      if (ar_log_lane[i] != lone && store.node_level.exists(ar_log_node[i]) &&
          ar_log_node[i] >= store.tree_root[fast_tree] &&
          ar_log_node[i] < store.tree_root[fast_tree] + 32'(store.tree_nodes[fast_tree]))
        other_reads++;
    end
    note($sformatf("lone lane %0d took %0d one-run batches in %0d cycles", lone, batch_number - fast_first + 1,
                   cycle - fast_start));
    if (other_reads > 0)
      fail($sformatf("bench: %0d reads of the one-run batches came from lanes other than lone lane %0d", other_reads, lone));

    // Return the held reads
    log_on = 1'b0;
    release_lanes(8'hFF);
    wait_results(20000);
  endtask

  // Batches dealt back to back while every lane is busy, so that lanes come free one at a
  // time: one-run batches of BATCH_SIZE 4, then of BATCH_SIZE 256 closed by tlast
  task automatic run_deal();
    int deep;
    int held;
    int fast;
    int stalls = 0;
    set_clean_traffic();
    mem_latency = 0;
    latency_low = 4;
    latency_high = 40;
    long_latency_pct = 0;
    held = store.build_tree(3, 2, 4, 40, 4, 8, 1'b0, 1'b0);
    fast = store.build_tree(2, 4, 8, 40, 4, 8, 1'b0, 1'b0);
    deal_to_lone_lane(held, fast);

    deep = store.build_tree(7, 2, 3, 300, 4, 8, 1'b0, 1'b0);
    commit_tree(deep, 4, 1'b1);
    for (int pass = 0; pass < 2; pass++) begin
      int taken = beats_taken;
      int batches = batch_number;
      for (int b = 0; b < 320; b++) queue_batch(deep, 1, pass == 1, '{85, 10, 5, 0, 0, 0});
      while (beat_queue.size() > 0 || query_on) begin
        @(posedge clk);
        stalls += int'(s_axis_query_tvalid === 1'b1 && s_axis_query_tready !== 1'b1);
      end
      wait_results(20000);
      note($sformatf("%0d one-run batches of BATCH_SIZE %0d, tready 0 for %0d cycles with a beat offered",
                     batch_number - batches, cfg_batch, stalls));
      if (batch_number - batches != beats_taken - taken) fail("bench: the batches were not one run each");
      if (stalls < 1000) fail("bench: the lanes were never all busy");
      stalls = 0;
      if (pass == 0) commit_tree(deep, 256, 1'b1);
    end
    note($sformatf("reads by lane: %0d %0d %0d %0d %0d %0d %0d %0d", lane_reads[0], lane_reads[1], lane_reads[2],
                   lane_reads[3], lane_reads[4], lane_reads[5], lane_reads[6], lane_reads[7]));
    status_expect(32'hFFFF_0003, 32'h0, "STATUS after the one-run batches");
  endtask

  // Tree, queries and results written by the reference model
  task automatic run_crosscheck();
    logic [31:0] setup [0:5];
    logic [575:0] nodes [0:63];
    logic [319:0] beats [0:63];
    logic [63:0] results [0:255];
    int mismatches = 0;
    set_random_traffic(15);
    $readmemh("tests/cases/crosscheck_setup.hex", setup);
    $readmemh("tests/cases/crosscheck_nodes.hex", nodes);
    $readmemh("tests/cases/crosscheck_beats.hex", beats);
    $readmemh("tests/cases/crosscheck_results.hex", results);
    if ($isunknown(setup[5]) || setup[3] > 64 || setup[4] > 64 || setup[5] > 256) begin
      fail("the cross-check case could not be read");
      return;
    end
    for (int i = 0; i < int'(setup[3]); i++) begin
      store.mem[nodes[i][543:512]] = nodes[i][511:0];
      if (nodes[i][544]) store.err_node[nodes[i][543:512]] = 1'b1;
    end
    note($sformatf("cross-check case: %0d nodes, %0d beats, %0d results", setup[3], setup[4], setup[5]));
    wait_quiet_interval();
    commit_config(setup[0], setup[1], setup[2], 1'b1);
    keep_answers = 1'b1;
    for (int i = 0; i < int'(setup[4]); i++) begin
      beat_t b;
      b.data = beats[i][255:0];
      b.keep = beats[i][287:256];
      b.last = beats[i][288];
      beat_queue.push_back(b);
    end
    wait_results(20000);
    if (answer_log.size() != int'(setup[5]))
      fail($sformatf("the bench found %0d queries where the model found %0d", answer_log.size(), setup[5]));
    foreach (answer_log[i]) begin
      if (i >= int'(setup[5])) break;
      if (answer_tags[i] != results[i][47:32] || answer_log[i].value != results[i][31:0] ||
          answer_log[i].found != results[i][48] || answer_log[i].error != results[i][49]) begin
        mismatches++;
        if (mismatches < 4) fail($sformatf("query %0d: bench reference %s differs from the model's %016h", i,
                                           answer_text(answer_log[i]), results[i]));
      end
    end
    note($sformatf("the bench reference agrees with the model on %0d of %0d queries", answer_log.size() - mismatches,
                   setup[5]));
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("period_ns=%f", period_ns));
    store.seed(seed);
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);

    if (test_name == "errors" || test_name == "pulse") watchdog_us = 400.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.3;
        forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run passed %.0f us", watchdog_us));
        finish_bench();
      end
    join_none

    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "lone_lane": run_lone_lane();
      "result_rate": run_result_rate();
      "random": begin
        for (int round = 0; round < rounds; round++) begin
          if (round > 0) store.seed(seed + round);
          run_random();
        end
      end
      "short": run_short();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "crosscheck": run_crosscheck();
      "deal": run_deal();
      "drain": run_drain();
      "pulse": run_pulse();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (pending != 0) fail($sformatf("%0d results never came", pending));
    show_port_faults();
    note($sformatf("%0d beats taken, %0d results, %0d reads, %0d stray and %0d stale beats",
                   beats_taken, results_taken, reads_accepted, strays_taken, stale_taken));
    finish_bench();
  end

endmodule
