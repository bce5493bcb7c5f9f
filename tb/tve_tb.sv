// ----------------------------------------------------------------------------
// tve_tb.sv    Self-checking top-level testbench
// ----------------------------------------------------------------------------

module tve_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tve_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Register map and reset lengths
  // --------------------------------------------------------------------------

  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_STATUS   = 8'h01;
  localparam logic [7:0] REG_KEY_DATA = 8'h02;
  localparam logic [7:0] REG_KEY_CMD  = 8'h03;
  localparam logic [7:0] REG_EPOCH    = 8'h04;
  localparam logic [7:0] REG_RELEASED = 8'h05;
  localparam logic [7:0] REG_SCRATCH  = 8'h06;

  localparam logic [31:0] ID_VALUE    = 32'h5456_4501;
  localparam logic [31:0] EPOCH_MASK  = 32'h007f_7fff;

  localparam int STATUS_OK      = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_RESET   = 2;
  localparam int STATUS_UNKNOWN = 3;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 16;
  localparam int LATENCY_LIMIT     = 160;

  // --------------------------------------------------------------------------
  // Clocks, resets and the design
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  longint       cycle;

  real          core_period;
  real          ring_period;
  real          ring_phase;
  string        test;
  int           seed;
  longint       watchdog_limit;

  logic         req_valid;
  logic         req_ready;
  logic [191:0] req_data;
  logic         verdict_valid;
  logic         verdict_ready;
  logic [199:0] verdict_data;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [5:0]   scan_out;

  tve_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .verdict_valid  (verdict_valid),
    .verdict_ready  (verdict_ready),
    .verdict_data   (verdict_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (6'b0),
    .scan_out       (scan_out)
  );

  tve_req_driver u_driver (
    .core_clk  (core_clk),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data)
  );

  tve_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cycle          (cycle),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  tve_scoreboard u_score (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cycle         (cycle),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data)
  );

  tve_port_checks u_checks (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cycle         (cycle),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data)
  );

  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_period = 0.68;
    ring_period = 5.0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed + test.len() * 7919));
    ring_phase = 0.3 + 0.37 * real'(test.len() % 11) + 0.11 * real'(test.getc(0) % 7);
    fork
      forever #(core_period / 2.0 * 1ns) core_clk = ~core_clk;
      begin
        #(ring_phase * 1ns);
        forever #(ring_period / 2.0 * 1ns) ring_clk = ~ring_clk;
      end
    join_none
  end

  initial cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Verdict ready and background traffic
  // --------------------------------------------------------------------------

  int   ready_percent;
  logic ready_force_low;
  logic port_enable;

  logic traffic_on;
  int   traffic_domains [$];
  int   traffic_error_percent;
  int   traffic_depth;
  int   traffic_kind_mask;

  initial begin
    verdict_ready         = 1'b0;
    ready_percent         = 100;
    ready_force_low       = 1'b0;
    port_enable           = 1'b0;
    traffic_on            = 1'b0;
    traffic_error_percent = 0;
    traffic_depth         = 4;
    traffic_kind_mask     = 10'h3ff;
  end

  always @(posedge core_clk) begin
    verdict_ready <= port_enable && !ready_force_low && ($urandom_range(99) < ready_percent);
    if (traffic_on && traffic_domains.size() != 0 && u_driver.queued() < traffic_depth)
      u_driver.push(make_request(traffic_domains[$urandom_range(traffic_domains.size() - 1)], pick_kind()));
  end

  // --------------------------------------------------------------------------
  // Failures and watchdog
  // --------------------------------------------------------------------------

  int failures;
  initial failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: %s: %s (cycle %0d)", test, message, cycle);
    $error("%s", message);
  endtask

  always @(posedge core_clk) begin
    if (watchdog_limit != 0 && cycle > watchdog_limit) begin
      $display("BENCH FAIL: watchdog expired at cycle %0d in test %s", cycle, test);
      $error("watchdog");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Request generation
  // --------------------------------------------------------------------------

  function automatic int pick_kind();
    int kind;
    if ($urandom_range(99) >= traffic_error_percent)
      return KIND_PASS;
    for (int tries = 0; tries < 32; tries++) begin
      kind = $urandom_range(9, 1);
      if (traffic_kind_mask[kind])
        return kind;
    end
    return KIND_TAG;
  endfunction

  function automatic request_t make_request(input int domain, input int kind);
    return random_request(domain, u_score.latest(domain), kind);
  endfunction

  task automatic send_request(input int domain, input int kind);
    u_driver.push(make_request(domain, kind));
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                            input int expect_status, output logic [7:0] status, output logic [31:0] rdata);
    logic got;
    u_ring.access(write, address, wdata, got, status, rdata);
    if (!got)
      fail($sformatf("%s of register %02h lost its response", write ? "write" : "read", address));
    else if (expect_status >= 0 && status != 8'(expect_status))
      fail($sformatf("%s of register %02h: status %0d, expected %0d", write ? "write" : "read", address,
                     status, expect_status));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input int expect_status);
    logic [7:0]  status;
    logic [31:0] rdata;
    reg_access(1'b1, address, data, expect_status, status, rdata);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [7:0] status;
    reg_access(1'b0, address, 32'h0, STATUS_OK, status, data);
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, value, mask));
  endtask

  // Repeats ID reads until the core side answers; status 2 is expected only
  // while the crossing handshake after a reset finishes.
  longint busy_sampled;

  task automatic wait_engine_ready();
    logic        got;
    logic [7:0]  status;
    logic [31:0] data;
    longint      sampled;
    for (int tries = 0; tries < 40; tries++) begin
      u_ring.start_access(1'b0, REG_ID, 32'h0);
      u_ring.wait_request_sampled(sampled);
      u_ring.wait_response_lossy(40, got, status, data);
      if (got && status == STATUS_OK) begin
        if (data != ID_VALUE)
          fail($sformatf("ID reads %08h", data));
        return;
      end
      if (got && status == STATUS_RESET)
        busy_sampled = sampled;
      if (got && status != STATUS_RESET)
        fail($sformatf("ID read after reset: status %0d", status));
      if (got && data != 32'h0)
        fail($sformatf("read answered with status %0d carries data %08h", status, data));
    end
    fail("engine did not leave reset");
  endtask

  // --------------------------------------------------------------------------
  // Keys and epochs
  // --------------------------------------------------------------------------

  task automatic key_domain(input int domain, input logic [127:0] key, input int last_delay);
    domain_state_t     state;
    logic [0:31][31:0] round_keys;
    round_keys       = expand_key(key);
    state            = u_score.latest(domain);
    state.committed  = 1'b1;
    state.round_keys = round_keys;
    u_score.change_start(domain, 1'b0, state);
    for (int round = 0; round < 32; round++) begin
      if (round == 31 && last_delay != 0)
        repeat (last_delay) @(posedge core_clk);
      reg_write(REG_KEY_DATA, round_keys[round], STATUS_OK);
      reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'(domain), 3'b0, 5'(round)}, STATUS_OK);
      if (round == 0)
        u_score.change_open(domain);
    end
    reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'(domain), 8'h0}, STATUS_OK);
    u_score.change_end(domain, 1'b0);
  endtask

  task automatic set_epoch(input int domain, input logic [11:0] epoch, input logic [2:0] ceiling);
    domain_state_t state;
    longint        sampled;
    logic          got;
    logic [7:0]    status;
    logic [31:0]   data;
    state               = u_score.latest(domain);
    state.epoch_written = 1'b1;
    state.epoch         = epoch;
    state.ceiling       = ceiling;
    u_score.change_start(domain, 1'b1, state);
    u_ring.start_access(1'b1, REG_EPOCH, epoch_word(domain, epoch, ceiling));
    u_ring.wait_request_sampled(sampled);
    u_score.epoch_sampled(domain, sampled);
    u_ring.wait_response(got, status, data);
    if (!got || status != STATUS_OK)
      fail($sformatf("EPOCH write: got %0b status %0d", got, status));
  endtask

  function automatic logic [31:0] epoch_word(input int domain, input logic [11:0] epoch, input logic [2:0] ceiling);
    return {9'b0, 7'(domain), 1'b0, ceiling, epoch};
  endfunction

  function automatic logic [127:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic setup_domain(input int domain, input logic [11:0] epoch, input logic [2:0] ceiling);
    set_epoch(domain, epoch, ceiling);
    key_domain(domain, random_key(), 0);
  endtask

  // --------------------------------------------------------------------------
  // Reference vectors
  // --------------------------------------------------------------------------

  logic [127:0] sm4_words   [0:63];
  logic [47:0]  key_words   [0:255];
  logic [31:0]  epoch_words [0:15];
  logic [199:0] tag_words   [0:127];
  int           tag_vectors;

  function automatic domain_state_t file_state(input int domain);
    domain_state_t state;
    state = '0;
    for (int i = 0; i < 256; i++) begin
      if (key_words[i] !== 48'h0 && key_words[i] !== 'x && int'(key_words[i][47:40]) == domain) begin
        state.committed = 1'b1;
        state.round_keys[key_words[i][36:32]] = key_words[i][31:0];
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (epoch_words[i] !== 'x && epoch_words[i] != 32'h0 && int'(epoch_words[i][22:16]) == domain) begin
        state.epoch_written = 1'b1;
        state.epoch         = epoch_words[i][11:0];
        state.ceiling       = epoch_words[i][14:12];
      end
    end
    return state;
  endfunction

  // The SM4 and verdict model against the vectors of the reference model
  task automatic check_model_vectors();
    int            vectors;
    domain_state_t state;
    request_t      r;
    logic [7:0]    code;
    foreach (sm4_words[i])
      sm4_words[i] = '0;
    foreach (key_words[i])
      key_words[i] = '0;
    foreach (epoch_words[i])
      epoch_words[i] = '0;
    foreach (tag_words[i])
      tag_words[i] = '0;
    $readmemh("tests/cases/sm4_vectors.hex", sm4_words);
    $readmemh("tests/cases/round_keys.hex", key_words);
    $readmemh("tests/cases/epochs.hex", epoch_words);
    $readmemh("tests/cases/tag_vectors.hex", tag_words);

    if (sm4_words[0] != 128'h0123456789abcdeffedcba9876543210 || sm4_words[2] != 128'h681edf34d206965e86b3e94f536e4246)
      fail("the standard's example is not the first SM4 vector");
    vectors = 0;
    for (int i = 0; i + 2 < 64; i += 3) begin
      if (sm4_words[i] == 128'h0 && sm4_words[i + 2] == 128'h0)
        break;
      if (sm4_encrypt(expand_key(sm4_words[i]), sm4_words[i + 1]) != sm4_words[i + 2])
        fail($sformatf("SM4 vector %0d: key %032h", i / 3, sm4_words[i]));
      vectors++;
    end

    tag_vectors = 0;
    foreach (tag_words[i]) begin
      if (tag_words[i] == 200'h0)
        break;
      r     = request_t'(tag_words[i][191:0]);
      state = file_state(int'(r.domain));
      code  = verdict_code(r, state);
      if (code != tag_words[i][199:192])
        fail($sformatf("tag vector %0d: model gives %02h, vector %02h", i, code, tag_words[i][199:192]));
      tag_vectors++;
    end
    $display("reference vectors: %0d SM4, %0d verdicts", vectors, tag_vectors);
    if (vectors < 10 || tag_vectors < 30)
      fail($sformatf("only %0d SM4 and %0d tag vectors read", vectors, tag_vectors));
  endtask

  // Keys a domain from the round keys of the reference vectors
  task automatic key_domain_from_file(input int domain);
    domain_state_t state;
    domain_state_t target;
    target           = file_state(domain);
    state            = u_score.latest(domain);
    state.committed  = 1'b1;
    state.round_keys = target.round_keys;
    u_score.change_start(domain, 1'b0, state);
    for (int round = 0; round < 32; round++) begin
      reg_write(REG_KEY_DATA, target.round_keys[round], STATUS_OK);
      reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'(domain), 3'b0, 5'(round)}, STATUS_OK);
      if (round == 0)
        u_score.change_open(domain);
    end
    reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'(domain), 8'h0}, STATUS_OK);
    u_score.change_end(domain, 1'b0);
  endtask

  task automatic epoch_from_file(input int domain);
    domain_state_t target;
    target = file_state(domain);
    set_epoch(domain, target.epoch, target.ceiling);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  longint core_assert;
  longint core_assert_ring;
  int     answered_by_reset;
  int     reads_in_reset;
  longint core_release;

  task automatic core_reset_pulse(input real phase);
    #(phase * 1ns);
    core_rst_n = 1'b0;
    core_assert = cycle;
    core_assert_ring = u_ring.ring_cycle;
    #((core_period * CORE_RESET_CYCLES + phase) * 1ns);
    core_rst_n = 1'b1;
    core_release = cycle;
    fork
      check_first_request(u_score.accepted_requests);
    join_none
  endtask

  // A request waiting at the port is taken at the sixth core edge after the
  // pin rises, the seventh with a late synchroniser.
  task automatic check_first_request(input longint requests);
    while (u_score.accepted_requests == requests && cycle - core_release < 40)
      @(posedge core_clk);
    if (u_driver.valid_percent == 100 && traffic_on && cycle - core_release > 7)
      fail($sformatf("first request after a core reset taken %0d cycles after the pin rose", cycle - core_release));
  endtask

  task automatic ring_reset_pulse(input real phase);
    #(phase * 1ns);
    ring_rst_n = 1'b0;
    #((ring_period * RING_RESET_CYCLES + phase) * 1ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_drained(input int limit);
    longint start;
    start = cycle;
    while (u_driver.queued() != 0 || u_score.outstanding() != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d requests queued and %0d verdicts missing after %0d cycles",
                       u_driver.queued(), u_score.outstanding(), limit));
        return;
      end
    end
  endtask

  task automatic finish_run();
    traffic_on    = 1'b0;
    ready_percent = 100;
    ready_force_low = 1'b0;
    wait_drained(4000);
    fork
      u_ring.wait_idle();
      repeat (2000) @(posedge ring_clk);
    join_any
    if (u_ring.pass_frame.size() != 0)
      fail($sformatf("%0d pass-through frames never came out", u_ring.pass_frame.size()));
    repeat (20) @(posedge core_clk);
    $display("%s: %0d requests, %0d verdicts, %0d flushed by core reset, %0d ring responses, %0d pass-through frames",
             test, u_score.accepted_requests, u_score.accepted_verdicts, u_score.flushed,
             u_ring.responses, u_ring.pass_through);
    $display("%s: longest ring response %0d ring cycles after the last request beat", test,
             u_ring.max_response_cycles);
    $display("%s: %0d core cycles, latency %0d to %0d cycles", test, cycle, u_score.min_latency, u_score.max_latency);
    u_score.report_codes();
    u_score.report_revocation();
    if (failures == 0 && u_score.failures == 0 && u_ring.failures == 0 && u_checks.failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("test %s failed", test);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic run_test();
    case (test)
      "workload":     test_workload();
      "latency":      test_latency();
      "rekey":        test_rekey();
      "revoke":       test_revoke();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "registers":    test_registers();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "random_start": test_random_start();
      "rekey_load":   test_rekey_load();
      default:        fail($sformatf("unknown test %s", test));
    endcase
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Sustained load
  task automatic test_workload();
    longint start_count;
    longint start_cycle;
    longint figure;
    watchdog_limit = 25000;
    setup_domain(3, 12'h101, 3'b111);
    setup_domain(77, 12'h7ff, 3'b111);
    setup_domain(126, 12'hfff, 3'b011);
    traffic_domains       = '{3, 77, 126};
    traffic_error_percent = 4;
    traffic_depth         = 8;
    traffic_on            = 1'b1;
    while (u_score.accepted_verdicts == 0)
      @(posedge core_clk);
    wait_cycles(400);
    start_count = u_score.accepted_verdicts;
    start_cycle = cycle;
    wait_cycles(2000);
    figure = (u_score.accepted_verdicts - start_count) * 1000 / (cycle - start_cycle);
    $display("FIGURE tokens_per_kcycle %0d", figure);
    if (figure < 1000)
      fail($sformatf("throughput %0d verdicts per 1000 cycles, below one per cycle", figure));
    traffic_on = 1'b0;
  endtask

  // Uncontended latency
  task automatic test_latency();
    int     domains [3] = '{5, 100, 60};
    longint verdicts_before;
    longint start;
    logic   rekey_done;
    int     during_window;
    watchdog_limit = 25000;
    setup_domain(5, 12'h005, 3'b111);
    setup_domain(100, 12'h0aa, 3'b101);
    wait_cycles(50);
    u_score.max_latency = 0;

    // An idle domain is rekeyed meanwhile. Its window opens in every slice,
    // and the lone requests of other domains must not notice it.
    rekey_done     = 1'b0;
    during_window  = 0;
    fork
      begin
        key_domain(44, random_key(), 0);
        rekey_done = 1'b1;
      end
    join_none
    for (int i = 0; i < 40; i++) begin
      if (!rekey_done && u_score.history[44].size() != 0 && u_score.history[44][0].t_open != NEVER)
        during_window++;
      verdicts_before = u_score.accepted_verdicts;
      send_request(domains[i % 3], (i % 4 == 3) ? $urandom_range(KIND_RANDOM, KIND_TAG) : KIND_PASS);
      start = cycle;
      while (u_score.accepted_verdicts == verdicts_before) begin
        @(posedge core_clk);
        if (cycle - start > 1000) begin
          fail("no verdict for a lone request");
          break;
        end
      end
      wait_cycles($urandom_range(9));
    end
    wait (rekey_done);
    $display("latency: %0d lone requests sent while domain 44's window was open", during_window);
    if (during_window < 10)
      fail($sformatf("only %0d lone requests met the open window", during_window));
    $display("FIGURE latency_cycles %0d", u_score.max_latency);
    if (u_score.max_latency > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles above %0d", u_score.max_latency, LATENCY_LIMIT));
  endtask

  // Rekey of the only busy domain
  task automatic test_rekey();
    longint passes;
    watchdog_limit = 35000;
    setup_domain(5, 12'h321, 3'b111);
    traffic_domains = '{5};
    traffic_depth   = 6;
    traffic_on      = 1'b1;
    wait_cycles(600);
    key_domain(5, random_key(), 700);
    passes = u_score.code_count[0];
    wait_cycles(1500);
    if (u_score.code_count[0] - passes < 1000)
      fail($sformatf("only %0d passes in 1500 cycles after the commit", u_score.code_count[0] - passes));

    // again, with verdict backpressure
    ready_percent = 60;
    key_domain(5, random_key(), 300);
    wait_cycles(1000);
    ready_percent = 100;

    // a second domain keyed while the first carries traffic
    traffic_error_percent = 5;
    setup_domain(6, 12'h006, 3'b111);
    traffic_domains = '{5, 6};
    wait_cycles(800);
  endtask

  // Epoch bumps during a rekey window and under backpressure
  task automatic test_revoke();
    domain_state_t     state;
    logic [0:31][31:0] round_keys;
    longint            revoked_before;
    int                domain_a_count;
    logic [199:0]      presented;
    watchdog_limit = 30000;
    setup_domain(5, 12'h010, 3'b111);
    setup_domain(9, 12'h020, 3'b111);
    traffic_domains = '{5, 9};
    traffic_on      = 1'b1;
    wait_cycles(300);

    // epoch writes inside domain 9's window are never refused
    round_keys       = expand_key(random_key());
    state            = u_score.latest(9);
    state.committed  = 1'b1;
    state.round_keys = round_keys;
    u_score.change_start(9, 1'b0, state);
    for (int round = 0; round < 32; round++) begin
      reg_write(REG_KEY_DATA, round_keys[round], STATUS_OK);
      reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'd9, 3'b0, 5'(round)}, STATUS_OK);
      if (round == 0) begin
        u_score.change_open(9);
        set_epoch(5, 12'h011, 3'b111);
      end
      if (round == 15)
        set_epoch(9, 12'h021, 3'b111);
    end
    reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'd9, 8'h0}, STATUS_OK);
    u_score.change_end(9, 1'b0);
    wait_cycles(600);
    set_epoch(5, 12'h012, 3'b111);
    wait_cycles(400);
    traffic_on = 1'b0;
    wait_drained(3000);

    // verdict_ready held low across the bump
    ready_force_low = 1'b1;
    domain_a_count  = 0;
    for (int i = 0; i < 80; i++) begin
      case (i % 3)
        0: begin
          send_request(5, KIND_PASS);
          domain_a_count++;
        end
        1: send_request(9, KIND_PASS);
        default: send_request(60, KIND_PASS);
      endcase
    end
    wait_cycles(700);
    if (!verdict_valid)
      fail("no verdict presented while verdict_ready is low");
    presented      = verdict_data;
    revoked_before = u_score.code_count[CODE_REVOKED];
    set_epoch(5, 12'h013, 3'b111);
    wait_cycles(40);
    if (!verdict_valid || verdict_data != presented)
      fail("presented verdict changed after the epoch write");
    ready_force_low = 1'b0;
    wait_drained(3000);
    if (u_score.code_count[CODE_REVOKED] - revoked_before < domain_a_count - 1)
      fail($sformatf("%0d revoked verdicts for %0d held requests of the bumped domain",
                     u_score.code_count[CODE_REVOKED] - revoked_before, domain_a_count));

    // random backpressure with bumps
    ready_percent   = 30;
    traffic_domains = '{5, 9};
    traffic_on      = 1'b1;
    wait_cycles(500);
    set_epoch(5, 12'h014, 3'b111);
    wait_cycles(300);
    set_epoch(9, 12'h022, 3'b011);
    wait_cycles(300);
    set_epoch(5, 12'h015, 3'b101);
    wait_cycles(500);

    // One domain at full rate with verdict_ready high, so that a verdict of
    // the bumped domain is first presented in every cycle around each write
    // and the cycle from which release is blocked is seen exactly.
    ready_percent   = 100;
    traffic_domains = '{5};
    for (int i = 0; i < 6; i++) begin
      wait_cycles(250 + 3 * i);
      set_epoch(5, 12'h016 + 12'(i), 3'b111);
    end
    wait_cycles(300);
  endtask

  // Random valid and ready
  task automatic test_backpressure();
    int valid_mix [6] = '{30, 90, 60, 100, 25, 100};
    int ready_mix [6] = '{90, 30, 60, 15, 100, 100};
    watchdog_limit = 28000;
    setup_domain(12, 12'h00c, 3'b111);
    setup_domain(13, 12'h00d, 3'b101);
    traffic_domains       = '{12, 13, 61, 12, 13};
    traffic_error_percent = 15;
    traffic_on            = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      u_driver.valid_percent = valid_mix[phase];
      ready_percent          = ready_mix[phase];
      wait_cycles(900);
      ready_force_low = 1'b1;
      wait_cycles($urandom_range(50, 250));
      ready_force_low = 1'b0;
    end
    u_driver.valid_percent = 100;

    // every hold index in use
    ready_force_low = 1'b1;
    traffic_depth   = 8;
    wait_cycles(900);
    if (u_score.outstanding() < 256 || u_score.outstanding() > 260)
      fail($sformatf("%0d requests held with verdict_ready low, expected 256 and at most the ingress stages",
                     u_score.outstanding()));
    ready_force_low = 1'b0;
    wait_cycles(300);
  endtask

  // Every reject code
  task automatic test_errors();
    domain_state_t state;
    watchdog_limit = 36000;

    // the reference vectors through the design
    epoch_from_file(5);
    epoch_from_file(77);
    epoch_from_file(9);
    key_domain_from_file(5);
    key_domain_from_file(77);
    u_driver.valid_percent = 70;
    ready_percent          = 70;
    for (int i = 0; i < tag_vectors; i++)
      u_driver.push(tag_words[i][191:0]);
    wait_drained(3000);

    setup_domain(10, 12'h0a0, 3'b111);
    setup_domain(20, 12'h140, 3'b001);

    // committed but never given an epoch
    state           = u_score.latest(30);
    state.committed = 1'b1;
    u_score.change_start(30, 1'b0, state);
    reg_write(REG_KEY_DATA, $urandom, STATUS_OK);
    reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'd30, 8'h0}, STATUS_OK);
    u_score.change_open(30);
    reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'd30, 8'h0}, STATUS_OK);
    u_score.change_end(30, 1'b0);

    // an epoch but no key
    set_epoch(40, 12'h028, 3'b111);

    traffic_domains        = '{10, 20, 30, 40, 50, 10, 20, 5, 77};
    traffic_error_percent  = 70;
    u_driver.valid_percent = 80;
    ready_percent          = 80;
    traffic_on             = 1'b1;
    wait_cycles(2000);
    traffic_on = 1'b0;
    wait_drained(3000);

    // other ceilings
    set_epoch(10, 12'h0a1, 3'b010);
    set_epoch(20, 12'h141, 3'b100);
    traffic_on = 1'b1;
    wait_cycles(1500);
    set_epoch(10, 12'h0a2, 3'b110);
    wait_cycles(1000);
    traffic_on = 1'b0;
    wait_drained(3000);
    for (int bit_index = 0; bit_index < 7; bit_index++)
      if (!u_score.exact_bits_seen[bit_index])
        fail($sformatf("no verdict with code bit %0d was checked", bit_index));

    // the stepping A1 stale-epoch bit stays 0 in A0
    reg_check(REG_STATUS, 32'h0002_0000, 32'h0);
  endtask

  // Register map, refusals and pass-through
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] status_word;
    logic [7:0]  status;
    logic [7:0]  unknown [5] = '{8'h07, 8'h08, 8'h10, 8'h80, 8'hff};
    int          pending_seen;
    watchdog_limit = 22000;

    reg_check(REG_ID, 32'hffff_ffff, ID_VALUE);
    reg_check(REG_STATUS, 32'h0003_0003, 32'h0);
    reg_check(REG_RELEASED, 32'hffff_ffff, 32'h0);
    foreach (unknown[i]) begin
      reg_access(1'b0, unknown[i], 32'h0, STATUS_UNKNOWN, status, data);
      if (data != 32'h0)
        fail($sformatf("read of unknown address %02h returned data %08h", unknown[i], data));
      reg_access(1'b1, unknown[i], 32'h1234_5678, STATUS_UNKNOWN, status, data);
    end

    // read and write
    reg_write(REG_SCRATCH, 32'hffff_ffff, STATUS_OK);
    reg_check(REG_SCRATCH, 32'hffff_ffff, 32'hffff_ffff);
    reg_write(REG_SCRATCH, 32'h0, STATUS_OK);
    reg_check(REG_SCRATCH, 32'hffff_ffff, 32'h0);
    reg_write(REG_SCRATCH, 32'ha5a5_5a5a, STATUS_OK);
    reg_check(REG_SCRATCH, 32'hffff_ffff, 32'ha5a5_5a5a);
    reg_write(REG_KEY_DATA, 32'h5a5a_a5a5, STATUS_OK);
    reg_check(REG_KEY_DATA, 32'hffff_ffff, 32'h5a5a_a5a5);
    reg_write(REG_KEY_DATA, 32'h0f1e_2d3c, STATUS_OK);
    reg_check(REG_KEY_DATA, 32'hffff_ffff, 32'h0f1e_2d3c);
    reg_check(REG_KEY_CMD, 32'hffff_ffff, 32'h0);
    reg_write(REG_EPOCH, epoch_word(90, 12'habc, 3'b101), STATUS_OK);
    reg_check(REG_EPOCH, EPOCH_MASK, epoch_word(90, 12'habc, 3'b101));
    reg_check(REG_SCRATCH, 32'hffff_ffff, 32'ha5a5_5a5a);
    reg_write(REG_ID, 32'h0, STATUS_OK);
    reg_check(REG_ID, 32'hffff_ffff, ID_VALUE);
    reg_write(REG_KEY_CMD, 32'h0001_7f1f, STATUS_REFUSED);
    reg_check(REG_KEY_CMD, 32'hffff_ffff, 32'h0);
    reg_check(REG_STATUS, 32'hffff_ffff, 32'h0001_0000);
    reg_write(REG_STATUS, 32'hffff_ffff, STATUS_OK);
    reg_check(REG_STATUS, 32'hffff_ffff, 32'h0);
    reg_check(REG_EPOCH, 32'hffff_ffff, epoch_word(90, 12'habc, 3'b101));
    reg_write(REG_EPOCH, 32'hffff_ffff, STATUS_OK);
    reg_check(REG_EPOCH, 32'hffff_ffff, EPOCH_MASK);
    reg_write(REG_RELEASED, 32'h1234_5678, STATUS_OK);

    // traffic for RELEASED and for the refusal checks
    setup_domain(15, 12'h00f, 3'b111);
    traffic_domains = '{15};
    traffic_on      = 1'b1;
    wait_cycles(800);
    traffic_on = 1'b0;
    wait_drained(3000);
    wait_cycles(20);
    reg_check(REG_RELEASED, 32'hffff_ffff, 32'(u_score.released_since_reset));
    traffic_on = 1'b1;

    // refusals while a window is open
    reg_write(REG_KEY_DATA, 32'hdead_beef, STATUS_OK);
    reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'd20, 3'b0, 5'd0}, STATUS_OK);
    reg_check(REG_STATUS, 32'h0003_7f03, {16'h0, 1'b0, 7'd20, 8'h01});
    reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'd15, 3'b0, 5'd3}, STATUS_REFUSED);
    reg_check(REG_STATUS, 32'h0003_7f03, {16'h1, 1'b0, 7'd20, 8'h01});
    reg_write(REG_STATUS, 32'h0, STATUS_OK);
    reg_check(REG_STATUS, 32'h0001_0000, 32'h0001_0000);
    reg_write(REG_STATUS, 32'h0001_0000, STATUS_OK);
    reg_check(REG_STATUS, 32'h0003_7f03, {16'h0, 1'b0, 7'd20, 8'h01});
    reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'd15, 8'h0}, STATUS_REFUSED);
    reg_write(REG_EPOCH, epoch_word(91, 12'h001, 3'b111), STATUS_OK);
    reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'd20, 3'b0, 5'd17}, STATUS_OK);
    reg_write(REG_STATUS, 32'h0002_0000, STATUS_OK);
    reg_check(REG_STATUS, 32'h0003_7f03, {16'h1, 1'b0, 7'd20, 8'h01});
    reg_write(REG_STATUS, 32'h0001_0000, STATUS_OK);

    // a commit, then writes behind it
    pending_seen = 0;
    for (int trial = 0; trial < 6; trial++) begin
      reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'd20, 8'h0}, STATUS_OK);
      reg_access(1'b1, REG_KEY_CMD, {16'h0, 1'b0, 7'd20, 3'b0, 5'(trial)}, -1, status, data);
      reg_read(REG_STATUS, status_word);
      if (status_word[1])
        pending_seen++;
      if (status_word[1] && status == STATUS_OK)
        fail("a key write behind a pending commit was accepted");
      if (status == STATUS_OK && !(status_word[0] && status_word[14:8] == 7'd20))
        fail($sformatf("accepted key write left STATUS %08h", status_word));
      if (status == STATUS_REFUSED && !status_word[16])
        fail("refused key write did not set REFUSED");
      if (status != STATUS_OK && status != STATUS_REFUSED)
        fail($sformatf("key write behind a commit: status %0d", status));
      // wait for the window to settle
      for (int tries = 0; tries < 20 && status_word[1]; tries++)
        reg_read(REG_STATUS, status_word);
      if (!status_word[0])
        reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'd20, 3'b0, 5'd1}, STATUS_OK);
      reg_write(REG_STATUS, 32'h0001_0000, STATUS_OK);
    end
    $display("registers: commit pending seen in %0d of 6 trials", pending_seen);
    reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'd20, 8'h0}, STATUS_OK);
    reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'd20, 8'h0}, STATUS_REFUSED);
    reg_check(REG_STATUS, 32'h0001_0000, 32'h0001_0000);
    reg_write(REG_STATUS, 32'h0001_0000, STATUS_OK);
    do
      reg_read(REG_STATUS, status_word);
    while (status_word[1]);
    reg_check(REG_STATUS, 32'h0003_0003, 32'h0);
    reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'd15, 8'h0}, STATUS_REFUSED);
    reg_check(REG_STATUS, 32'h0003_0003, 32'h0001_0000);
    reg_write(REG_STATUS, 32'h0001_0000, STATUS_OK);
    reg_check(REG_STATUS, 32'hffff_ffff, {16'h0, 1'b0, 7'd20, 8'h00});

    // pass-through frames, idle and busy
    traffic_on = 1'b0;
    wait_drained(3000);
    u_ring.check_latency = 1;
    u_ring.send_pass_through(3'b001, 5'h02, 8'h11, 32'h0);
    u_ring.send_pass_through(3'b010, 5'h07, 8'h22, 32'hcafe_f00d);
    u_ring.send_pass_through(3'b101, 5'h03, 8'h00, 32'h1357_9bdf);
    u_ring.send_pass_through(3'b110, 5'h1f, 8'h01, 32'h0);
    u_ring.send_pass_through(3'b110, 5'h00, 8'h02, 32'h0);
    u_ring.send_pass_through(3'b011, 5'h01, 8'h03, 32'h0);
    u_ring.send_pass_through(3'b000, 5'h02, 8'h04, 32'h0);
    u_ring.send_pass_through(3'b111, 5'h01, 8'h05, 32'h0);
    u_ring.send_pass_through(3'b101, 5'h01, 8'h06, 32'h2468_ace0);
    u_ring.wait_idle();
    u_ring.check_latency = 0;
    for (int i = 0; i < 8; i++) begin
      u_ring.send_pass_through(3'b010, 5'h04, 8'(i), $urandom);
      reg_read(REG_SCRATCH, data);
      u_ring.send_pass_through(3'b101, 5'h09, 8'(i), $urandom);
      u_ring.send_pass_through(3'b001, 5'h1e, 8'(i), 32'h0);
    end
    u_ring.wait_idle();
    reg_check(REG_RELEASED, 32'hffff_ffff, 32'(u_score.released_since_reset));
  endtask

  // Core reset alone
  task automatic test_reset_core();
    logic        got;
    logic [7:0]  status;
    logic [31:0] data;
    watchdog_limit = 40000;
    reads_in_reset = 0;
    answered_by_reset = 0;
    setup_domain(7, 12'h007, 3'b111);
    traffic_domains        = '{7, 90};
    traffic_error_percent  = 10;
    u_driver.valid_percent = 100;
    ready_percent          = 85;
    traffic_on             = 1'b1;

    // mid-traffic, with and without an access in flight
    for (int i = 0; i < 3; i++) begin
      wait_cycles($urandom_range(200, 500));
      if (i != 0)
        u_ring.start_access(1'b1, REG_SCRATCH, 32'h1111_0000 + i);
      fork
        core_reset_pulse(real'($urandom_range(67)) / 100.0);
        if (i == 0)
          read_during_core_reset();
      join
      if (i != 0) begin
        u_ring.wait_response(got, status, data);
        check_outstanding_answer(got, status, "access across a core reset");
      end
      first_access_after_core_reset();
      busy_sampled = 0;
      wait_engine_ready();
      check_ready_bound();
      reg_check(REG_SCRATCH, 32'hffff_ffff, 32'h0);
      reg_check(REG_STATUS, 32'hffff_ffff, 32'h0);
      reg_check(REG_KEY_DATA, 32'hffff_ffff, 32'h0);
      reg_check(REG_EPOCH, 32'hffff_ffff, 32'h0);
      reg_write(REG_KEY_DATA, 32'h5555_aaaa, STATUS_OK);
      reg_write(REG_EPOCH, epoch_word(113, 12'h113, 3'b111), STATUS_OK);
    end

    // each cycle of a crossing transfer
    for (int offset = 0; offset < 48; offset++) begin
      u_ring.start_access(1'b1, REG_SCRATCH, 32'h2222_0000 + offset);
      while (u_ring.send_queue.size() != 0)
        @(posedge core_clk);
      wait_cycles(offset);
      fork
        core_reset_pulse(0.05 + real'(offset % 7) * 0.09);
        u_ring.wait_response(got, status, data);
      join
      check_outstanding_answer(got, status, $sformatf("write %0d cycles into its crossing", offset));
      first_access_after_core_reset();
      busy_sampled = 0;
      wait_engine_ready();
      check_ready_bound();
      reg_check(REG_SCRATCH, 32'hffff_ffff, 32'h0);
    end

    if (reads_in_reset == 0)
      fail("no read landed inside a core reset");
    $display("reset_core: %0d outstanding writes answered with status 2", answered_by_reset);
    if (answered_by_reset == 0)
      fail("no outstanding write was answered by a core reset");

    // A core reset leaves the side tables as they were. Hold indices 0 to 7
    // are spread over every slot, each group sent 140 cycles after a reset,
    // when a token that the reset failed to clear would have left its slot.
    // Sparse requests then follow a reset, so such a token would release
    // one of them sooner than it can be computed.
    traffic_on = 1'b0;
    wait_drained(3000);
    for (int delay = 0; delay < 32; delay++) begin
      core_reset_pulse(0.1);
      wait_cycles(140 + delay);
      for (int i = 0; i < 8; i++)
        send_request(7, KIND_PASS);
      wait_drained(1000);
    end
    core_reset_pulse(0.1);
    wait_cycles(16);
    for (int i = 0; i < 8; i++) begin
      send_request(7, KIND_PASS);
      wait_cycles(14);
    end
    wait_drained(1000);
    wait_engine_ready();

    // working again after reset
    setup_domain(7, 12'h070, 3'b111);
    traffic_error_percent = 0;
    traffic_on            = 1'b1;
    wait_cycles(800);
    reg_check(REG_STATUS, 32'h0003_0003, 32'h0);
  endtask

  // An access outstanding when a core reset stops the ring side, about 5
  // ring cycles after the pin falls, is answered once, with its own response
  // if that has already crossed and otherwise with status 2. A response seen
  // 8 ring cycles after the pin fell was made after the stop.
  task automatic check_outstanding_answer(input logic got, input logic [7:0] status, input string what);
    if (!got || !(status == STATUS_OK || status == STATUS_RESET))
      fail($sformatf("%s: got %0b status %0d", what, got, status));
    else if (status != STATUS_RESET && u_ring.response_cycle >= core_assert_ring + 8)
      fail($sformatf("%s: status %0d in a response %0d ring cycles after the core reset pin fell", what, status,
                     u_ring.response_cycle - core_assert_ring));
    if (got && status == STATUS_RESET)
      answered_by_reset++;
  endtask

  // Status 2 lasts about 7 ring cycles after the synchronised core reset
  // ends; 13 ring cycles (96 core cycles) from the pin leave margin for the
  // synchronisers.
  task automatic check_ready_bound();
    if (busy_sampled - core_release > 96)
      fail($sformatf("status 2 for a read sampled %0d core cycles after the core reset pin rose",
                     busy_sampled - core_release));
  endtask

  // A ring read in the first ring cycle after a core reset ends
  task automatic first_access_after_core_reset();
    logic        got;
    logic [7:0]  status;
    logic [31:0] data;
    @(posedge ring_clk);
    u_ring.access(1'b0, REG_ID, 32'h0, got, status, data);
    if (!got)
      fail("read right after a core reset got no response");
    else if (!((status == STATUS_OK && data == ID_VALUE) || (status == STATUS_RESET && data == 32'h0)))
      fail($sformatf("ID read right after a core reset: status %0d data %08h", status, data));
  endtask

  // An ID read sampled after the handshake of a running core reset has
  // finished (41 cycles) and before the pin rises must get status 2.
  task automatic read_during_core_reset();
    logic        got;
    logic [7:0]  status;
    logic [31:0] data;
    longint      sampled;
    wait (!core_rst_n);
    repeat (44) @(posedge core_clk);
    u_ring.start_access(1'b0, REG_ID, 32'h0);
    u_ring.wait_request_sampled(sampled);
    u_ring.wait_response(got, status, data);
    if (!got)
      fail("read during a core reset got no response");
    else if (sampled >= core_assert + 42 && !core_rst_n && !(status == STATUS_RESET && data == 32'h0))
      fail($sformatf("ID read during a core reset: status %0d data %08h", status, data));
    else if (!((status == STATUS_OK && data == ID_VALUE) || (status == STATUS_RESET && data == 32'h0)))
      fail($sformatf("ID read around a core reset: status %0d data %08h", status, data));
    if (sampled >= core_assert + 42 && sampled < core_assert + 60)
      reads_in_reset++;
  endtask

  // Ring reset alone
  task automatic test_reset_ring();
    logic        got;
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] scratch;
    logic [31:0] next_scratch;
    logic [31:0] status_word;
    int          first_edge;
    watchdog_limit = 44000;
    setup_domain(7, 12'h007, 3'b111);
    traffic_domains        = '{7, 90};
    traffic_error_percent  = 10;
    u_driver.valid_percent = 60;
    ready_percent          = 90;
    traffic_on             = 1'b1;
    scratch = 32'h3333_0000;
    reg_write(REG_SCRATCH, scratch, STATUS_OK);

    for (int step = 0; step < 20; step++) begin
      // old commands that must never run again
      if (step % 2 == 0) begin
        reg_write(REG_KEY_DATA, $urandom, STATUS_OK);
        reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'd111, 3'b0, 5'(step)}, STATUS_OK);
        reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'd111, 8'h0}, STATUS_OK);
      end
      reg_write(REG_EPOCH, epoch_word(112, 12'(step), 3'b111), STATUS_OK);
      if (step % 3 == 0)
        u_ring.send_pass_through(3'b010, 5'h05, 8'(step), $urandom);

      // reset during the crossing of a write
      next_scratch = 32'h3333_0100 + step;
      u_ring.start_access(1'b1, REG_SCRATCH, next_scratch);
      while (u_ring.send_queue.size() != 0)
        @(posedge ring_clk);
      repeat (step / 2) @(posedge ring_clk);
      fork
        ring_reset_pulse((step % 2 == 1) ? ring_period / 2.0 : 0.2);
        begin
          u_ring.wait_response(got, status, data);
          if (got && status != STATUS_OK)
            fail($sformatf("write %0d: status %0d with the core running", step, status));
        end
      join

      // First access k edges after the pin rises, sampled at edge k + 2.
      // Reads only, so a dropped header cannot turn a data beat into a
      // command. From k = 3 the beat lands after the synchronised reset
      // ends and must be executed.
      first_edge = step % 6;
      repeat (first_edge) @(posedge ring_clk);
      #(0.1ns);
      u_ring.start_access(1'b0, REG_SCRATCH, 32'h0);
      u_ring.wait_response_lossy(30, got, status, data);
      if (first_edge >= 3 && !(got && status == STATUS_OK))
        fail($sformatf("read %0d edges after a ring reset: got %0b status %0d", first_edge, got, status));
      if (got && status == STATUS_OK && data != scratch && data != next_scratch)
        fail($sformatf("SCRATCH reads %08h after a ring reset", data));
      if (got && status != STATUS_OK)
        fail($sformatf("read right after a ring reset: status %0d", status));
      wait_engine_ready();

      reg_read(REG_SCRATCH, data);
      if (data != scratch && data != next_scratch)
        fail($sformatf("SCRATCH reads %08h after a ring reset, expected %08h or %08h", data, scratch, next_scratch));
      scratch = data;
      reg_check(REG_EPOCH, EPOCH_MASK, epoch_word(112, 12'(step), 3'b111));
      do
        reg_read(REG_STATUS, status_word);
      while (status_word[1]);
      if (status_word[16] || status_word[0])
        fail($sformatf("STATUS %08h after a ring reset: an old command ran again", status_word));
      wait_cycles(100);
      reg_check(REG_SCRATCH, 32'hffff_ffff, scratch);
    end

    // keys still load over the ring
    traffic_error_percent = 0;
    key_domain(7, random_key(), 0);
    wait_cycles(600);
  endtask

  // Both resets together
  task automatic test_reset_both();
    logic        got;
    logic [7:0]  status;
    logic [31:0] data;
    real         ring_delay [6] = '{0.0, 0.0, 3.1, 20.0, 47.0, 77.0};
    real         core_delay [6] = '{0.0, 12.0, 0.0, 0.0, 30.0, 0.0};
    watchdog_limit = 25000;
    setup_domain(8, 12'h008, 3'b111);
    traffic_domains        = '{8, 91};
    traffic_error_percent  = 10;
    u_driver.valid_percent = 85;
    ready_percent          = 80;
    traffic_on             = 1'b1;
    for (int step = 0; step < 6; step++) begin
      wait_cycles($urandom_range(100, 300));
      if (step % 2 == 1)
        u_ring.start_access(1'b1, REG_SCRATCH, 32'h4444_0000 + step);
      fork
        begin
          #(core_delay[step] * 1ns);
          core_reset_pulse(0.1);
        end
        begin
          #(ring_delay[step] * 1ns);
          ring_reset_pulse(0.3);
        end
        if (step % 2 == 1) begin
          u_ring.wait_response(got, status, data);
          if (got && status != STATUS_OK && status != STATUS_RESET)
            fail($sformatf("access across both resets: status %0d", status));
        end
      join
      @(posedge ring_clk);
      #(0.1ns);
      u_ring.start_access(1'b0, REG_SCRATCH, 32'h0);
      u_ring.wait_response_lossy(30, got, status, data);
      if (got && !(status == STATUS_RESET || (status == STATUS_OK && data == 32'h0)))
        fail($sformatf("read right after both resets: status %0d data %08h", status, data));
      wait_engine_ready();
      reg_check(REG_SCRATCH, 32'hffff_ffff, 32'h0);
      reg_check(REG_STATUS, 32'hffff_ffff, 32'h0);
    end
    traffic_on = 1'b0;
    wait_drained(3000);
    setup_domain(8, 12'h080, 3'b111);
    traffic_error_percent = 0;
    traffic_on            = 1'b1;
    wait_cycles(800);
  endtask

  // Rekeys under full load of another domain
  task automatic test_rekey_load();
    watchdog_limit = 60000;
    setup_domain(21, 12'h015, 3'b111);
    setup_domain(22, 12'h016, 3'b111);
    hold_full_behind_window(22, 21, 200);
    hold_full_behind_window(22, 21, 70);
    commit_under_load(22, 21);
  endtask

  // The oldest held request is parked under a rekey window while requests
  // of another domain fill the other 255 entries, so the next free index is
  // the parked request's own. Its descriptor must survive until its verdict.
  task automatic hold_full_behind_window(input int domain, input int other, input int index);
    domain_state_t     state;
    logic [0:31][31:0] round_keys;
    int                next;
    longint            start;
    traffic_on = 1'b0;
    wait_drained(3000);
    next = int'(u_score.accepted_requests % 256);
    for (int i = 0; i < (index - next + 256) % 256; i++)
      send_request(other, KIND_PASS);
    wait_drained(3000);

    round_keys       = expand_key(random_key());
    state            = u_score.latest(domain);
    state.committed  = 1'b1;
    state.round_keys = round_keys;
    u_score.change_start(domain, 1'b0, state);
    reg_write(REG_KEY_DATA, round_keys[0], STATUS_OK);
    reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'(domain), 3'b0, 5'd0}, STATUS_OK);
    u_score.change_open(domain);
    if (int'(u_score.accepted_requests % 256) != index)
      fail($sformatf("next hold index %0d, expected %0d", u_score.accepted_requests % 256, index));
    send_request(domain, KIND_PASS);
    for (int i = 0; i < 300; i++)
      send_request(other, KIND_PASS);
    start = cycle;
    while (u_score.outstanding() < 256 && cycle - start < 2000)
      @(posedge core_clk);
    wait_cycles(200);
    if (u_score.outstanding() < 256 || u_score.outstanding() > 260)
      fail($sformatf("%0d requests held behind a parked one, expected 256 and at most the ingress stages",
                     u_score.outstanding()));

    for (int round = 1; round < 32; round++) begin
      reg_write(REG_KEY_DATA, round_keys[round], STATUS_OK);
      reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'(domain), 3'b0, 5'(round)}, STATUS_OK);
    end
    reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'(domain), 8'h0}, STATUS_OK);
    u_score.change_end(domain, 1'b0);
    wait_drained(3000);
  endtask

  // Every slice ring carries the other domain at full rate, so key writes
  // wait for idle memory cycles. Rounds 15 and 31 share one key and both sit
  // in stage 15, the last that a skipped injection's hole reaches, and their
  // commands are chained, each completed as soon as the one before is
  // answered, the commit and the command after it too. That command is a
  // key write of round 0 with the shared key, which must be refused while the
  // commit is pending and then leave round 0 as committed, or an epoch write
  // of the loaded domain, which is never refused.
  task automatic commit_under_load(input int domain, input int other);
    localparam int CHAINED_WRITES = 20;
    domain_state_t     state;
    domain_state_t     probe_state;
    logic [0:31][31:0] round_keys;
    logic [31:0]       commands [$];
    logic [31:0]       tail;
    logic              got;
    logic [7:0]        status;
    logic [31:0]       data;
    logic [31:0]       status_word;
    longint            sampled;
    longint            slowest;
    longint            commit_answered;
    longint            closed_by;
    longint            longest_pending;
    int                pending_key;
    int                pending_epoch;
    int                refused;
    longint            passes;
    longint            revoked_before;
    logic [11:0]       epoch;
    traffic_domains        = '{other};
    traffic_error_percent  = 0;
    traffic_depth          = 8;
    u_driver.valid_percent = 100;
    ready_percent          = 100;
    traffic_on             = 1'b1;
    wait_cycles(400);
    pending_key     = 0;
    pending_epoch   = 0;
    refused         = 0;
    slowest         = 0;
    longest_pending = 0;
    revoked_before  = u_score.code_count[CODE_REVOKED];
    epoch           = 12'h015;
    for (int trial = 0; trial < 6; trial++) begin
      round_keys     = expand_key(random_key());
      round_keys[15] = round_keys[31];
      state            = u_score.latest(domain);
      state.committed  = 1'b1;
      state.round_keys = round_keys;
      u_score.change_start(domain, 1'b0, state);
      for (int round = 0; round < 31; round++) begin
        if (round == 15)
          continue;
        reg_write(REG_KEY_DATA, round_keys[round], STATUS_OK);
        reg_write(REG_KEY_CMD, {16'h0, 1'b0, 7'(domain), 3'b0, 5'(round)}, STATUS_OK);
        if (round == 0)
          u_score.change_open(domain);
      end
      reg_write(REG_KEY_DATA, round_keys[31], STATUS_OK);

      commands.delete();
      for (int i = 0; i < CHAINED_WRITES; i++)
        commands.push_back({16'h0, 1'b0, 7'(domain), 3'b0, (i % 2 == 0) ? 5'd31 : 5'd15});
      commands.push_back({15'h0, 1'b1, 1'b0, 7'(domain), 8'h0});
      u_ring.start_access(1'b1, REG_KEY_CMD, commands[0]);
      for (int i = 0; i < commands.size(); i++) begin
        if (i + 1 < commands.size())
          u_ring.send_prefix(REG_KEY_CMD, commands[i + 1]);
        else if (trial % 2 == 0)
          u_ring.send_prefix(REG_KEY_CMD, {16'h0, 1'b0, 7'(domain), 3'b0, 5'd0});
        else
          u_ring.send_prefix(REG_EPOCH, epoch_word(other, epoch + 12'h001, 3'b111));
        u_ring.wait_response(got, status, data);
        if (!got || status != STATUS_OK)
          fail($sformatf("chained key command %0d: got %0b status %0d", i, got, status));
        if (u_ring.response_cycle - u_ring.request_sampled_ring > slowest)
          slowest = u_ring.response_cycle - u_ring.request_sampled_ring;
        if (i + 1 < commands.size())
          u_ring.finish_write(commands[i + 1][15:0]);
      end
      commit_answered = u_ring.response_cycle;
      u_score.change_end(domain, 1'b0);

      if (trial % 2 == 0) begin
        // round 0 with the shared key, which differs from round 0's own
        probe_state                = u_score.latest(domain);
        probe_state.round_keys[0]  = round_keys[31];
        u_score.change_start(domain, 1'b0, probe_state);
        u_ring.finish_write({1'b0, 7'(domain), 3'b0, 5'd0});
        u_ring.wait_response(got, status, data);
        reg_read(REG_STATUS, status_word);
        $display("rekey_load: trial %0d key write after the commit: status %0d, STATUS %08h", trial, status,
                 status_word);
        if (!got)
          fail("key write after the commit lost its response");
        if (status == STATUS_REFUSED) begin
          refused++;
          pending_key++;
          u_score.change_drop(domain);
          if (!status_word[16])
            fail($sformatf("refused key write left STATUS %08h without REFUSED", status_word));
        end
        else if (status == STATUS_OK) begin
          if (status_word[1])
            fail($sformatf("key write accepted behind a pending commit: STATUS %08h", status_word));
          if (!(status_word[0] && status_word[14:8] == 7'(domain)))
            fail($sformatf("accepted key write left STATUS %08h", status_word));
          u_score.change_open(domain);
          reg_write(REG_KEY_CMD, {15'h0, 1'b1, 1'b0, 7'(domain), 8'h0}, STATUS_OK);
          u_score.change_end(domain, 1'b0);
        end
        else
          fail($sformatf("key write behind a commit: status %0d", status));
      end
      else begin
        epoch = epoch + 12'h001;
        state               = u_score.latest(other);
        state.epoch_written = 1'b1;
        state.epoch         = epoch;
        state.ceiling       = 3'b111;
        u_score.change_start(other, 1'b1, state);
        tail = epoch_word(other, epoch, 3'b111);
        u_ring.finish_write(tail[15:0]);
        u_ring.wait_request_sampled(sampled);
        u_score.epoch_sampled(other, sampled);
        u_ring.wait_response(got, status, data);
        if (!got || status != STATUS_OK)
          fail($sformatf("EPOCH write after the commit: got %0b status %0d", got, status));
        reg_read(REG_STATUS, status_word);
        $display("rekey_load: trial %0d epoch write after the commit: STATUS %08h", trial, status_word);
        if (status_word[1])
          pending_epoch++;
      end

      // The window closes within the polls. REFUSED stays set until cleared.
      do
        reg_read(REG_STATUS, status_word);
      while (status_word[1] || status_word[0]);
      closed_by = u_ring.response_cycle - commit_answered;
      if (closed_by > longest_pending)
        longest_pending = closed_by;
      if (trial % 2 == 0 && status == STATUS_REFUSED && !status_word[16])
        fail($sformatf("REFUSED did not stay set: STATUS %08h", status_word));
      reg_write(REG_STATUS, 32'h0001_0000, STATUS_OK);
      reg_check(REG_STATUS, 32'h0001_0000, 32'h0);

      // The chained keys are in use, and a refused round 0 never landed. The
      // domain's requests drain before the next window opens, since a parked
      // or stale one would hold up release and empty the rings.
      passes = u_score.code_count[0];
      traffic_domains = '{other, domain};
      wait_cycles(600);
      traffic_domains = '{other};
      if (u_score.code_count[0] - passes < 300)
        fail($sformatf("only %0d passes with the chained keys", u_score.code_count[0] - passes));
      wait_cycles(400);
    end
    $display("rekey_load: %0d key writes refused behind a commit, commit pending seen after %0d key writes and %0d epoch writes",
             refused, pending_key, pending_epoch);
    $display("rekey_load: slowest chained key command answered %0d ring cycles after its last beat", slowest);
    $display("rekey_load: STATUS showed the window closed at most %0d ring cycles after the commit was answered",
             longest_pending);
    if (u_score.code_count[CODE_REVOKED] == revoked_before)
      fail("the epoch writes killed no held request");
  endtask

  // From whatever state the simulator starts in
  task automatic test_random_start();
    watchdog_limit = 12000;
    reg_check(REG_STATUS, 32'hffff_ffff, 32'h0);
    reg_check(REG_RELEASED, 32'hffff_ffff, 32'h0);
    reg_check(REG_SCRATCH, 32'hffff_ffff, 32'h0);
    traffic_domains        = '{2, 33};
    traffic_error_percent  = 20;
    traffic_on             = 1'b1;
    wait_cycles(300);
    setup_domain(2, 12'h002, 3'b110);
    wait_cycles(800);
  endtask

  initial begin
    core_rst_n     = 1'b0;
    ring_rst_n     = 1'b0;
    watchdog_limit = 20000;
    // both at their minimum length, counted in edges of their own clocks
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(core_period * 0.3 * 1ns);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(ring_period * 0.3 * 1ns);
        ring_rst_n = 1'b1;
      end
    join
    port_enable = 1'b1;
    check_model_vectors();
    wait_engine_ready();
    run_test();
    finish_run();
  end

endmodule
