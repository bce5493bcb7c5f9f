# ============================================================================
# a1_bench.patch  Stepping A1 testbench: zero_write and stale_seen
# ============================================================================
--- a/tb/tve_tb_pkg.sv
+++ b/tb/tve_tb_pkg.sv
@@ -29,6 +29,9 @@
 
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
 
+  // Stepping whose rules the bench checks, A1 unless +stepping=a0
+  bit stepping_a1 = 1'b1;
+
   // --------------------------------------------------------------------------
   // Request fields
   // --------------------------------------------------------------------------
@@ -106,7 +109,10 @@
     return value;
   endfunction
 
+  // Called from many places, so kept out of line to keep the simulator's
+  // build small
   function automatic logic [0:31][31:0] expand_key(input logic [127:0] key);
+    /* verilator no_inline_task */
     logic [31:0] k [0:35];
     logic [0:31][31:0] rk;
     for (int i = 0; i < 4; i++)
@@ -141,6 +147,7 @@
   endfunction
 
   function automatic logic [31:0] compute_tag(input logic [0:31][31:0] rk, input request_t r);
+    /* verilator no_inline_task */
     logic [127:0] y;
     logic [127:0] z;
     y = sm4_encrypt(rk, block_b0(r.domain, r.epoch, r.rights));
@@ -288,6 +295,8 @@
     finish = {1'b0, r.address} + {33'b0, r.length};
     if (!({1'b0, r.address} >= base && finish <= limit))
       code |= CODE_RANGE;
+    if (stepping_a1 && r.opcode == 2'd1 && r.length == 16'h0)
+      code |= CODE_RANGE;
     return code;
   endfunction
 
--- a/tb/tve_ring_master.sv
+++ b/tb/tve_ring_master.sv
@@ -48,6 +48,7 @@
   logic        input_node;
   longint      request_sampled;
   longint      request_sampled_ring;
+  realtime     request_sampled_time;
   longint      max_response_cycles;
   logic        request_sampled_valid;
 
@@ -78,6 +79,7 @@
     input_node        = 1'b0;
     request_sampled   = 0;
     request_sampled_ring = 0;
+    request_sampled_time = 0.0;
     max_response_cycles  = 0;
     request_sampled_valid = 1'b0;
   end
@@ -246,6 +248,7 @@
       input_left = input_left - 1;
       if (input_left == 0 && input_node) begin
         request_sampled_ring  = ring_cycle;
+        request_sampled_time  = $realtime;
         request_sampled       = cycle;
         request_sampled_valid = 1'b1;
       end
--- a/tb/tve_scoreboard.sv
+++ b/tb/tve_scoreboard.sv
@@ -65,6 +65,10 @@
   logic [7:0]    exact_bits_seen;
   logic          verbose;
 
+  // Checked verdicts, kept for a test that looks at their codes
+  logic          capture;
+  logic [199:0]  captured [$];
+
   initial begin
     presenting           = 1'b0;
     present_since        = 0;
@@ -77,6 +81,7 @@
     min_latency          = NEVER;
     exact_bits_seen      = 8'h00;
     verbose              = 1'b0;
+    capture              = 1'b0;
     foreach (code_count[i])
       code_count[i] = 0;
   end
@@ -237,6 +242,8 @@
       present_since = cycle;
     end
 
+    stale_monitor();
+
     if (verdict_valid && verdict_ready) begin
       accepted_verdicts    <= accepted_verdicts + 1;
       released_since_reset <= released_since_reset + 1;
@@ -288,6 +295,8 @@
       fail($sformatf("domain %0d accepted at %0d presented at %0d, sooner than its token can be computed",
                      r.domain, accepted, present_since));
     code_count[code] = code_count[code] + 1;
+    if (capture)
+      captured.push_back(data);
     seen_domain.push_back(int'(r.domain));
     seen_accepted.push_back(accepted);
     seen_presented.push_back(present_since);
@@ -297,6 +306,104 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // STALE_SEEN
+  // --------------------------------------------------------------------------
+
+  // Every core cycle in which a verdict with code bit 1 is presented is kept
+  // as the times of its two edges. A read or a clear acts in a core cycle
+  // that starts after its ring edge t0 and at most 3 core cycles after it,
+  // so only a cycle inside that window leaves the outcome open. STALE_GUARD
+  // counts a core edge that falls on t0, or 3 cycles after it, as inside.
+  localparam realtime STALE_GUARD = 0.001;
+
+  realtime       stale_start [$];
+  realtime       stale_end [$];
+  realtime       stale_last_end;
+  realtime       stale_cleared;
+  logic          stale_clear_seen;
+  realtime       last_edge;
+  realtime       edge_period;
+  int            stale_reads;
+  int            stale_exact;
+  int            stale_ones;
+  int            stale_expected;
+
+  initial begin
+    stale_clear_seen = 1'b0;
+    stale_cleared    = 0.0;
+    stale_last_end   = 0.0;
+    last_edge        = 0.0;
+    edge_period      = 0.0;
+    stale_reads      = 0;
+    stale_exact      = 0;
+    stale_ones       = 0;
+    stale_expected   = 0;
+  end
+
+  // A core reset clears the bit from its first synchronised edge, and no
+  // verdict is presented while it lasts.
+  task automatic stale_monitor();
+    if (!core_rst_n) begin
+      stale_start.delete();
+      stale_end.delete();
+      stale_clear_seen = 1'b0;
+    end
+    else if (verdict_valid && verdict_data[193]) begin
+      stale_start.push_back(last_edge);
+      stale_end.push_back($realtime);
+      stale_last_end = $realtime;
+    end
+    edge_period = $realtime - last_edge;
+    last_edge   = $realtime;
+  endtask
+
+  // 0 or 1 where the rule fixes the value, 2 where either is allowed
+  function automatic int stale_expect(input realtime t0);
+    logic    seen;
+    logic    open;
+    realtime window;
+    if (!stepping_a1)
+      return 0;
+    window = 3.0 * edge_period + STALE_GUARD;
+    seen   = 1'b0;
+    open   = 1'b0;
+    foreach (stale_end[i]) begin
+      if ((!stale_clear_seen || stale_start[i] >= stale_cleared + window) && stale_end[i] <= t0 - STALE_GUARD)
+        seen = 1'b1;
+      if ((!stale_clear_seen || stale_end[i] > stale_cleared - STALE_GUARD) && stale_start[i] < t0 + window)
+        open = 1'b1;
+    end
+    if (seen)
+      return 1;
+    return open ? 2 : 0;
+  endfunction
+
+  task automatic stale_read(input realtime t0, input logic value);
+    stale_expected = stale_expect(t0);
+    stale_reads++;
+    if (stale_expected == 2)
+      return;
+    stale_exact++;
+    if (stale_expected == 1)
+      stale_ones++;
+    if (value != 1'(stale_expected))
+      fail($sformatf("STALE_SEEN reads %0b, expected %0d (read sampled at %0.3f ns)", value, stale_expected, t0));
+  endtask
+
+  // A STATUS write with data bit 17. Cycles that end before its t0 are
+  // cleared for good.
+  task automatic stale_clear(input realtime t0);
+    if (!stepping_a1)
+      return;
+    stale_clear_seen = 1'b1;
+    stale_cleared    = t0;
+    while (stale_end.size() != 0 && stale_end[0] <= t0 - STALE_GUARD) begin
+      void'(stale_start.pop_front());
+      void'(stale_end.pop_front());
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Revocation block
   // --------------------------------------------------------------------------
 
--- a/tb/tve_tb.sv
+++ b/tb/tve_tb.sv
@@ -47,8 +47,11 @@
   real          ring_period;
   real          ring_phase;
   string        test;
+  string        next_test;
+  string        stepping;
   int           seed;
   longint       watchdog_limit;
+  longint       watchdog_start;
 
   logic         req_valid;
   logic         req_ready;
@@ -133,6 +136,11 @@
       test = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("stepping=%s", stepping))
+      stepping = "a1";
+    tve_tb_pkg::stepping_a1 = stepping != "a0";
+    if (stepping != "a0" && stepping != "a1")
+      fail($sformatf("unknown stepping %s", stepping));
     void'($value$plusargs("period_ns=%f", core_period));
     void'($urandom(seed + test.len() * 7919));
     ring_phase = 0.3 + 0.37 * real'(test.len() % 11) + 0.11 * real'(test.getc(0) % 7);
@@ -194,7 +202,7 @@
   endtask
 
   always @(posedge core_clk) begin
-    if (watchdog_limit != 0 && cycle > watchdog_limit) begin
+    if (watchdog_limit != 0 && cycle - watchdog_start > watchdog_limit) begin
       $display("BENCH FAIL: watchdog expired at cycle %0d in test %s", cycle, test);
       $error("watchdog");
       $finish;
@@ -231,13 +239,27 @@
 
   task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                             input int expect_status, output logic [7:0] status, output logic [31:0] rdata);
+    u_ring.start_access(write, address, wdata);
+    reg_finish(write, address, wdata, expect_status, status, rdata);
+  endtask
+
+  // STATUS accesses also go to the scoreboard, which judges STALE_SEEN from
+  // the ring edge that sampled the request's last beat.
+  task automatic reg_finish(input logic write, input logic [7:0] address, input logic [31:0] wdata,
+                            input int expect_status, output logic [7:0] status, output logic [31:0] rdata);
     logic got;
-    u_ring.access(write, address, wdata, got, status, rdata);
+    u_ring.wait_response(got, status, rdata);
     if (!got)
       fail($sformatf("%s of register %02h lost its response", write ? "write" : "read", address));
     else if (expect_status >= 0 && status != 8'(expect_status))
       fail($sformatf("%s of register %02h: status %0d, expected %0d", write ? "write" : "read", address,
                      status, expect_status));
+    if (got && status == STATUS_OK && address == REG_STATUS && u_ring.request_sampled_valid) begin
+      if (!write)
+        u_score.stale_read(u_ring.request_sampled_time, rdata[17]);
+      else if (wdata[17])
+        u_score.stale_clear(u_ring.request_sampled_time);
+    end
   endtask
 
   task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input int expect_status);
@@ -253,6 +275,8 @@
 
   task automatic reg_check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value);
     logic [31:0] data;
+    if (address == REG_STATUS)
+      mask[17] = 1'b0;
     reg_read(address, data);
     if ((data & mask) != (value & mask))
       fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, value, mask));
@@ -388,7 +412,10 @@
     $readmemh("tests/cases/sm4_vectors.hex", sm4_words);
     $readmemh("tests/cases/round_keys.hex", key_words);
     $readmemh("tests/cases/epochs.hex", epoch_words);
-    $readmemh("tests/cases/tag_vectors.hex", tag_words);
+    if (stepping_a1)
+      $readmemh("tests/cases/tag_vectors_a1.hex", tag_words);
+    else
+      $readmemh("tests/cases/tag_vectors.hex", tag_words);
 
     if (sm4_words[0] != 128'h0123456789abcdeffedcba9876543210 || sm4_words[2] != 128'h681edf34d206965e86b3e94f536e4246)
       fail("the standard's example is not the first SM4 vector");
@@ -512,6 +539,9 @@
     $display("%s: longest ring response %0d ring cycles after the last request beat", test,
              u_ring.max_response_cycles);
     $display("%s: %0d core cycles, latency %0d to %0d cycles", test, cycle, u_score.min_latency, u_score.max_latency);
+    if (u_score.stale_reads != 0)
+      $display("%s: STALE_SEEN judged in %0d STATUS reads, %0d with a fixed value (%0d of them 1), stepping %s", test,
+               u_score.stale_reads, u_score.stale_exact, u_score.stale_ones, stepping);
     u_score.report_codes();
     u_score.report_revocation();
     if (failures == 0 && u_score.failures == 0 && u_ring.failures == 0 && u_checks.failures == 0)
@@ -541,6 +571,8 @@
       "reset_both":   test_reset_both();
       "random_start": test_random_start();
       "rekey_load":   test_rekey_load();
+      "zero_write":   test_zero_write();
+      "stale_seen":   test_stale_seen();
       default:        fail($sformatf("unknown test %s", test));
     endcase
   endtask
@@ -774,6 +806,7 @@
   // Every reject code
   task automatic test_errors();
     domain_state_t state;
+    logic [31:0]   status_word;
     watchdog_limit = 36000;
 
     // the reference vectors through the design
@@ -826,8 +859,8 @@
       if (!u_score.exact_bits_seen[bit_index])
         fail($sformatf("no verdict with code bit %0d was checked", bit_index));
 
-    // the stepping A1 stale-epoch bit stays 0 in A0
-    reg_check(REG_STATUS, 32'h0002_0000, 32'h0);
+    // STALE_SEEN after every reject code, judged by the scoreboard
+    reg_read(REG_STATUS, status_word);
   endtask
 
   // Register map, refusals and pass-through
@@ -1488,10 +1521,391 @@
     wait_cycles(800);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Two tests in one run
+  // --------------------------------------------------------------------------
+
+  // The second test starts from a core reset with the bench's settings as
+  // at the start of a run, so that it sees what it would see alone.
+  task automatic start_next_test();
+    traffic_on      = 1'b0;
+    ready_percent   = 100;
+    ready_force_low = 1'b0;
+    wait_drained(4000);
+    u_ring.wait_idle();
+    core_reset_pulse(0.1);
+    wait_engine_ready();
+    traffic_domains.delete();
+    traffic_error_percent  = 0;
+    traffic_depth          = 4;
+    traffic_kind_mask      = 10'h3ff;
+    u_driver.valid_percent = 100;
+    u_ring.check_latency   = 0;
+    $display("%s: done at cycle %0d, %s follows a core reset", test, cycle, next_test);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Stepping A1: zero-length writes
+  // --------------------------------------------------------------------------
+
+  localparam int PLACE_INSIDE = 0;
+  localparam int PLACE_END    = 1;
+  localparam int PLACE_BELOW  = 2;
+
+  localparam int FAULT_NONE   = 0;
+  localparam int FAULT_EPOCH  = 1;
+  localparam int FAULT_RIGHT  = 2;
+  localparam int FAULT_TAG    = 3;
+  localparam int FAULT_KILLED = 4;
+
+  int zero_groups;
+
+  // One request of a keyed domain with a tag over its own fields, the
+  // domain's epoch, rights within the ceiling and the opcode's right, and a
+  // region of at least 17 pages in the upper or lower half of the page range.
+  function automatic request_t zero_case(input int domain, input logic [1:0] opcode, input logic [15:0] length,
+                                         input int place, input int fault, input logic upper);
+    domain_state_t state;
+    request_t      r;
+    logic [63:0]   base;
+    logic [63:0]   size;
+    state          = u_score.latest(domain);
+    r.domain       = 7'(domain);
+    r.epoch        = state.epoch;
+    r.opcode       = opcode;
+    r.rights       = opcode == 2'd3 ? 3'($urandom) & state.ceiling : granted_rights(state.ceiling, opcode);
+    r.queue_pair   = 16'($urandom);
+    r.region_page  = {upper, 3'($urandom), 32'($urandom_range(32'hffff_0000, 1))};
+    r.region_pages = 20'($urandom_range(4000, 17));
+    r.length       = length;
+    base = {16'b0, r.region_page, 12'b0};
+    size = {32'b0, r.region_pages, 12'b0};
+    case (place)
+      PLACE_END:   r.address = 48'(base + size);
+      PLACE_BELOW: r.address = 48'(base - 64'($urandom_range(4096, 1)));
+      default:     r.address = 48'(base + {$urandom, $urandom} % (size - {48'b0, length}));
+    endcase
+    case (fault)
+      FAULT_EPOCH: r.epoch = state.epoch ^ 12'($urandom_range(4095, 1));
+      FAULT_RIGHT: r.rights[1] = 1'b0;
+      default: ;
+    endcase
+    r.tag = compute_tag(state.round_keys, r);
+    if (fault == FAULT_TAG)
+      r.tag = r.tag ^ (32'h1 << $urandom_range(31));
+    return r;
+  endfunction
+
+  // Four requests of one case back to back on an idle engine, so that
+  // round-robin dispatch gives one to each slice. Each code is checked
+  // against the case's own, besides the scoreboard's model.
+  task automatic zero_group(input string what, input int domain, input logic [1:0] opcode,
+                            input logic [15:0] length, input int place, input int fault,
+                            input logic [7:0] code_a0, input logic [7:0] code_a1);
+    request_t      sent [4];
+    domain_state_t state;
+    logic [7:0]    expected;
+    logic [199:0]  verdict;
+    longint        start;
+    expected = stepping_a1 ? code_a1 : code_a0;
+    for (int upper = 0; upper < 2; upper++) begin
+      wait_drained(1000);
+      wait_cycles(8);
+      u_score.captured.delete();
+      u_score.capture = 1'b1;
+      for (int i = 0; i < 4; i++) begin
+        sent[i] = zero_case(domain, opcode, length, place, fault, 1'(upper));
+        u_driver.push(192'(sent[i]));
+      end
+      if (fault == FAULT_KILLED) begin
+        state = u_score.latest(domain);
+        set_epoch(domain, state.epoch + 12'h001, state.ceiling);
+      end
+      start = cycle;
+      while (u_score.captured.size() < 4 && cycle - start < 1000)
+        @(posedge core_clk);
+      u_score.capture = 1'b0;
+      if (u_score.captured.size() != 4) begin
+        fail($sformatf("%s: %0d of 4 verdicts", what, u_score.captured.size()));
+        continue;
+      end
+      for (int i = 0; i < 4; i++) begin
+        verdict = u_score.captured[i];
+        if (verdict[191:0] != 192'(sent[i]) || verdict[199:192] != expected)
+          fail($sformatf("%s, %s region, request %0d: code %02h, expected %02h", what, upper ? "upper" : "lower",
+                         i, verdict[199:192], expected));
+      end
+      zero_groups++;
+    end
+  endtask
+
+  task automatic test_zero_write();
+    localparam int KEYED     = 5;
+    localparam int NOT_KEYED = 9;
+    watchdog_limit = 30000;
+    zero_groups    = 0;
+    setup_domain(KEYED, 12'h05a, 3'b111);
+    set_epoch(NOT_KEYED, 12'h009, 3'b111);
+
+    // the cases of a zero-length write
+    zero_group("write, length 0, inside", KEYED, 2'd1, 16'h0, PLACE_INSIDE, FAULT_NONE, 8'h00, 8'h10);
+    zero_group("write, length 0, at the end", KEYED, 2'd1, 16'h0, PLACE_END, FAULT_NONE, 8'h00, 8'h10);
+    zero_group("write, length 0, below the base", KEYED, 2'd1, 16'h0, PLACE_BELOW, FAULT_NONE, 8'h10, 8'h10);
+    zero_group("write, length 0, other epoch", KEYED, 2'd1, 16'h0, PLACE_INSIDE, FAULT_EPOCH, 8'h02, 8'h12);
+    zero_group("write, length 0, no write right", KEYED, 2'd1, 16'h0, PLACE_INSIDE, FAULT_RIGHT, 8'h08, 8'h18);
+    zero_group("write, length 0, wrong tag", KEYED, 2'd1, 16'h0, PLACE_INSIDE, FAULT_TAG, 8'h01, 8'h11);
+    zero_group("write, length 0, not keyed", NOT_KEYED, 2'd1, 16'h0, PLACE_INSIDE, FAULT_NONE, 8'h20, 8'h20);
+    zero_group("write, length 0, killed", KEYED, 2'd1, 16'h0, PLACE_INSIDE, FAULT_KILLED, 8'h40, 8'h40);
+
+    // other opcodes at length 0
+    zero_group("read, length 0", KEYED, 2'd0, 16'h0, PLACE_INSIDE, FAULT_NONE, 8'h00, 8'h00);
+    zero_group("atomic, length 0", KEYED, 2'd2, 16'h0, PLACE_INSIDE, FAULT_NONE, 8'h00, 8'h00);
+    zero_group("opcode 3, length 0", KEYED, 2'd3, 16'h0, PLACE_INSIDE, FAULT_NONE, 8'h08, 8'h08);
+
+    // each length bit alone, and every bit
+    for (int power = 0; power < 16; power++)
+      zero_group($sformatf("write, length %0d", 1 << power), KEYED, 2'd1, 16'(1 << power), PLACE_INSIDE,
+                 FAULT_NONE, 8'h00, 8'h00);
+    zero_group("write, length 65535", KEYED, 2'd1, 16'hffff, PLACE_INSIDE, FAULT_NONE, 8'h00, 8'h00);
+
+    $display("zero_write: %0d groups of four checked, stepping %s", zero_groups, stepping);
+    if (zero_groups != 56)
+      fail($sformatf("%0d of 56 groups checked", zero_groups));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Stepping A1: STALE_SEEN
+  // --------------------------------------------------------------------------
+
+  localparam logic [31:0] CLEAR_REFUSED = 32'h0001_0000;
+  localparam logic [31:0] CLEAR_STALE   = 32'h0002_0000;
+
+  int release_gap;
+
+  // Reads STATUS and checks both sticky bits. The scoreboard judges bit 17
+  // by its rule, and the case must be one where that rule fixes the value.
+  task automatic check_sticky(input logic stale, input logic refused, input string what);
+    logic [31:0] data;
+    logic        expected;
+    expected = stepping_a1 && stale;
+    reg_read(REG_STATUS, data);
+    if (u_score.stale_expected != int'(expected))
+      fail($sformatf("%s: the scoreboard expects STALE_SEEN %0d, the case %0b", what, u_score.stale_expected,
+                     expected));
+    if (data[17] != expected || data[16] != refused)
+      fail($sformatf("%s: STATUS %08h, expected STALE_SEEN %0b and REFUSED %0b", what, data, expected, refused));
+  endtask
+
+  task automatic wait_verdicts(input int count);
+    longint start;
+    start = cycle;
+    while (u_score.captured.size() < count && cycle - start < 1000)
+      @(posedge core_clk);
+    if (u_score.captured.size() < count)
+      fail($sformatf("%0d of %0d verdicts", u_score.captured.size(), count));
+  endtask
+
+  // A verdict of 0x00 waits on the port with verdict_ready low and a stale
+  // one behind it. Letting verdict_ready go at one core edge places the
+  // stale verdict's only cycle on the port exactly. The cycles from the
+  // first verdict's acceptance to the next one's first cycle are measured
+  // once with two verdicts of 0x00.
+  task automatic queue_pair(input int second_kind);
+    longint start;
+    ready_force_low = 1'b1;
+    send_request(5, KIND_PASS);
+    send_request(5, second_kind);
+    start = cycle;
+    while (!verdict_valid && cycle - start < 1000)
+      @(posedge core_clk);
+    wait_cycles(200);
+  endtask
+
+  task automatic let_go_after(input int edges);
+    repeat (edges) @(posedge core_clk);
+    #(0.1ns);
+    ready_force_low = 1'b0;
+  endtask
+
+  task automatic measure_release_gap();
+    longint accepted;
+    longint next;
+    queue_pair(KIND_PASS);
+    let_go_after(1);
+    while (!(verdict_valid && verdict_ready))
+      @(posedge core_clk);
+    accepted = cycle;
+    @(posedge core_clk);
+    while (!verdict_valid)
+      @(posedge core_clk);
+    next = cycle;
+    release_gap = int'(next - accepted - 1);
+    wait_drained(1000);
+    $display("stale_seen: the next held verdict is presented %0d cycles after the first is accepted", release_gap);
+  endtask
+
+  // A STATUS read or clear whose ring edge t0 meets the stale verdict's
+  // cycle: ending at the last core edge before t0, or starting at the first
+  // edge 3 core cycles after it. A header queued just after a ring edge is
+  // sent at the next one and sampled at the one after, so t0 is known when
+  // the access starts.
+  task automatic stale_window(input logic write, input logic after, input string what);
+    realtime     t0;
+    realtime     now;
+    realtime     period;
+    realtime     first;
+    realtime     last;
+    logic [7:0]  status;
+    logic [31:0] data;
+    queue_pair(KIND_EPOCH);
+    period = core_period;
+    @(posedge ring_clk);
+    #(0.1ns);
+    t0 = $realtime - 0.1 + (write ? 4.0 : 2.0) * ring_period;
+    u_ring.start_access(write, REG_STATUS, write ? CLEAR_STALE : 32'h0);
+
+    // Let go at edge E: ready is high in the next cycle, the first verdict
+    // is accepted at E + 2 cycles and the stale one is presented from
+    // E + (2 + gap) cycles for one cycle.
+    forever begin
+      @(posedge core_clk);
+      now = $realtime;
+      if (!after && now + real'(4 + release_gap) * period > t0)
+        break;
+      if (after && now + real'(2 + release_gap) * period >= t0 + 3.0 * period)
+        break;
+    end
+    #(0.1ns);
+    ready_force_low = 1'b0;
+    first = now + real'(2 + release_gap) * period;
+    last  = first + period;
+    reg_finish(write, REG_STATUS, write ? CLEAR_STALE : 32'h0, STATUS_OK, status, data);
+    if (u_ring.request_sampled_time < t0 - 0.01 || u_ring.request_sampled_time > t0 + 0.01)
+      fail($sformatf("%s: t0 at %0.3f ns, planned %0.3f ns", what, u_ring.request_sampled_time, t0));
+    if (u_score.stale_last_end < last - 0.01 || u_score.stale_last_end > last + 0.01)
+      fail($sformatf("%s: the stale verdict's last cycle ended at %0.3f ns, planned %0.3f ns", what,
+                     u_score.stale_last_end, last));
+    $display("stale_seen: %s, stale verdict in the cycle %0.3f to %0.3f ns, t0 at %0.3f ns", what, first, last, t0);
+    if (!write && u_score.stale_expected != int'(stepping_a1 && !after))
+      fail($sformatf("%s: the scoreboard expects STALE_SEEN %0d", what, u_score.stale_expected));
+    if (!write && data[17] != (stepping_a1 && !after))
+      fail($sformatf("%s: STATUS %08h", what, data));
+    wait_drained(1000);
+  endtask
+
+  // A STATUS read sampled after the core reset's handshake and before the pin
+  // rises gets status 2 and data 0.
+  task automatic status_during_core_reset();
+    logic        got;
+    logic [7:0]  status;
+    logic [31:0] data;
+    longint      sampled;
+    wait (!core_rst_n);
+    repeat (44) @(posedge core_clk);
+    u_ring.start_access(1'b0, REG_STATUS, 32'h0);
+    u_ring.wait_request_sampled(sampled);
+    u_ring.wait_response(got, status, data);
+    if (sampled < core_assert + 42 || sampled >= core_assert + 60)
+      fail($sformatf("STATUS read sampled %0d core cycles after the core reset pin fell", sampled - core_assert));
+    else if (!got || status != STATUS_RESET || data != 32'h0)
+      fail($sformatf("STATUS read during a core reset: got %0b status %0d data %08h", got, status, data));
+  endtask
+
+  task automatic test_stale_seen();
+    logic [199:0] verdict;
+    longint       accepted;
+    watchdog_limit = 30000;
+    check_sticky(1'b0, 1'b0, "after the core reset");
+    setup_domain(5, 12'h0c5, 3'b111);
+    set_epoch(9, 12'h009, 3'b111);
+    check_sticky(1'b0, 1'b0, "after keying");
+
+    // set by a verdict with bit 1, then each write of the table
+    send_request(5, KIND_EPOCH);
+    wait_drained(1000);
+    check_sticky(1'b1, 1'b0, "after a stale-epoch verdict");
+    reg_write(REG_STATUS, 32'h0, STATUS_OK);
+    check_sticky(1'b1, 1'b0, "after a write of 0");
+    reg_write(REG_STATUS, CLEAR_REFUSED, STATUS_OK);
+    check_sticky(1'b1, 1'b0, "after a write of 0x0001_0000");
+    reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'd5, 8'h0}, STATUS_REFUSED);
+    check_sticky(1'b1, 1'b1, "after a refused commit");
+    reg_write(REG_STATUS, CLEAR_STALE, STATUS_OK);
+    check_sticky(1'b0, 1'b1, "after a write of 0x0002_0000 with REFUSED set");
+    send_request(5, KIND_EPOCH);
+    wait_drained(1000);
+    check_sticky(1'b1, 1'b1, "after another stale-epoch verdict");
+    reg_write(REG_STATUS, CLEAR_REFUSED | CLEAR_STALE, STATUS_OK);
+    check_sticky(1'b0, 1'b0, "after a write of 0x0003_0000 with REFUSED set");
+
+    // Not-keyed and killed verdicts of requests with a wrong epoch, which
+    // carry no bit 1
+    u_score.captured.delete();
+    u_score.capture = 1'b1;
+    for (int i = 0; i < 4; i++)
+      send_request(9, KIND_EPOCH);
+    wait_drained(1000);
+    for (int i = 0; i < 4; i++)
+      send_request(5, KIND_EPOCH);
+    set_epoch(5, 12'h0c6, 3'b111);
+    wait_verdicts(8);
+    u_score.capture = 1'b0;
+    for (int i = 0; i < u_score.captured.size(); i++) begin
+      verdict = u_score.captured[i];
+      if (verdict[199:192] != (i < 4 ? CODE_NOT_KEYED : CODE_REVOKED))
+        fail($sformatf("verdict %0d of the not-keyed and killed requests: code %02h", i, verdict[199:192]));
+    end
+    check_sticky(1'b0, 1'b0, "after verdicts of 0x20 and 0x40 only");
+
+    // a stale verdict held on the port, read before and after a clear
+    ready_force_low = 1'b1;
+    send_request(5, KIND_EPOCH);
+    accepted = u_score.accepted_verdicts;
+    while (!verdict_valid)
+      @(posedge core_clk);
+    wait_cycles(10);
+    check_sticky(1'b1, 1'b0, "during a hold");
+    reg_write(REG_STATUS, CLEAR_STALE, STATUS_OK);
+    check_sticky(1'b1, 1'b0, "during a hold, after a clear");
+    if (u_score.accepted_verdicts != accepted || !verdict_valid || verdict_data[199:192] != CODE_EPOCH)
+      fail("the stale verdict was not held through the reads");
+    ready_force_low = 1'b0;
+    wait_drained(1000);
+    check_sticky(1'b1, 1'b0, "after the held verdict was accepted");
+    reg_write(REG_STATUS, CLEAR_STALE, STATUS_OK);
+    check_sticky(1'b0, 1'b0, "after a clear once the hold ended");
+
+    // the window around t0
+    measure_release_gap();
+    stale_window(1'b0, 1'b0, "read, verdict before t0");
+    reg_write(REG_STATUS, CLEAR_STALE, STATUS_OK);
+    stale_window(1'b0, 1'b1, "read, verdict 3 cycles after t0");
+    check_sticky(1'b1, 1'b0, "after the late verdict");
+    stale_window(1'b1, 1'b0, "clear, verdict before t0");
+    check_sticky(1'b0, 1'b0, "after a clear that followed the verdict");
+    send_request(5, KIND_EPOCH);
+    wait_drained(1000);
+    stale_window(1'b1, 1'b1, "clear, verdict 3 cycles after t0");
+    check_sticky(1'b1, 1'b0, "after a clear that the verdict followed");
+
+    // resets
+    ring_reset_pulse(0.2);
+    wait_engine_ready();
+    check_sticky(1'b1, 1'b0, "after a ring reset alone");
+    fork
+      core_reset_pulse(0.1);
+      status_during_core_reset();
+    join
+    wait_engine_ready();
+    check_sticky(1'b0, 1'b0, "after a core reset");
+    reg_check(REG_STATUS, 32'hffff_ffff, 32'h0);
+  endtask
+
   initial begin
     core_rst_n     = 1'b0;
     ring_rst_n     = 1'b0;
     watchdog_limit = 20000;
+    watchdog_start = 0;
     // both at their minimum length, counted in edges of their own clocks
     fork
       begin
@@ -1508,7 +1922,14 @@
     port_enable = 1'b1;
     check_model_vectors();
     wait_engine_ready();
+    watchdog_start = cycle;
     run_test();
+    if ($value$plusargs("then=%s", next_test)) begin
+      start_next_test();
+      test = next_test;
+      watchdog_start = cycle;
+      run_test();
+    end
     finish_run();
   end
 
--- a/design.json
+++ b/design.json
@@ -85,12 +85,12 @@
       "+test=revoke +seed=4",
       "+test=backpressure +seed=5",
       "+test=errors +seed=6",
-      "+test=registers +seed=7",
       "+test=reset_core +seed=8",
-      "+test=reset_ring +seed=9",
-      "+test=reset_both +seed=10",
-      "+test=random_start +seed=11",
-      "+test=rekey_load +seed=12"
+      "+test=reset_ring +then=reset_both +seed=9",
+      "+test=random_start +then=registers +seed=11",
+      "+test=rekey_load +seed=12",
+      "+test=zero_write +seed=13",
+      "+test=stale_seen +seed=14"
     ]
   },
   "spec": "doc/plan.rst",
--- a/designs/tve_slice.json
+++ b/designs/tve_slice.json
@@ -74,12 +74,12 @@
       "+test=revoke +seed=4",
       "+test=backpressure +seed=5",
       "+test=errors +seed=6",
-      "+test=registers +seed=7",
       "+test=reset_core +seed=8",
-      "+test=reset_ring +seed=9",
-      "+test=reset_both +seed=10",
-      "+test=random_start +seed=11",
-      "+test=rekey_load +seed=12"
+      "+test=reset_ring +then=reset_both +seed=9",
+      "+test=random_start +then=registers +seed=11",
+      "+test=rekey_load +seed=12",
+      "+test=zero_write +seed=13",
+      "+test=stale_seen +seed=14"
     ]
   },
   "spec": "doc/plan.rst",
