// ----------------------------------------------------------------------------
// tve_slice_tb.sv    Slice testbench at the slice's own ports
// ----------------------------------------------------------------------------

module tve_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tve_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Link and queue sizes, bounds
  // --------------------------------------------------------------------------

  localparam int INJECT_DEPTH   = 6;
  localparam int REPLAY_CREDITS = 2;
  localparam int QUEUE_DEPTH    = 4;
  localparam int REVOLUTION     = 32;
  localparam int RESET_CYCLES   = 8;

  // A stale token in the ring reaches the wrap within one revolution. One in
  // the inject buffer enters the ring once a slot frees, and a ring that
  // frees none for four revolutions holds only kept stale tokens.
  localparam int REPLAY_BOUND   = 5 * REVOLUTION;

  // A replay chosen at the wrap may still wait behind queued verdicts when
  // the window closes.
  localparam int LATE_REPLAY    = 40;

  localparam int CLOSE_BOUND    = 4000;

  // --------------------------------------------------------------------------
  // Clock, reset and the slice
  // --------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  longint       cycle;
  real          core_period;
  int           seed;
  longint       watchdog_limit;

  logic         dispatch_valid;
  logic [45:0]  dispatch_beat;
  logic         dispatch_credit;
  logic         return_valid;
  logic         return_kind;
  logic [45:0]  return_beat;
  logic         return_credit;
  logic         config_key_valid;
  logic         config_key_ready;
  logic         config_key_commit;
  logic [6:0]   config_key_domain;
  logic [4:0]   config_key_round;
  logic [31:0]  config_key_data;
  logic         config_epoch_valid;
  logic [6:0]   config_epoch_domain;
  logic [11:0]  config_epoch_value;
  logic [2:0]   config_epoch_ceiling;
  logic         config_close;
  logic         scan_out;

  tve_slice dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .dispatch_valid       (dispatch_valid),
    .dispatch_beat        (dispatch_beat),
    .dispatch_credit      (dispatch_credit),
    .return_valid         (return_valid),
    .return_kind          (return_kind),
    .return_beat          (return_beat),
    .return_credit        (return_credit),
    .config_key_valid     (config_key_valid),
    .config_key_ready     (config_key_ready),
    .config_key_commit    (config_key_commit),
    .config_key_domain    (config_key_domain),
    .config_key_round     (config_key_round),
    .config_key_data      (config_key_data),
    .config_epoch_valid   (config_epoch_valid),
    .config_epoch_domain  (config_epoch_domain),
    .config_epoch_value   (config_epoch_value),
    .config_epoch_ceiling (config_epoch_ceiling),
    .config_close         (config_close),
    .scan_en              (1'b0),
    .scan_mode            (1'b0),
    .scan_in              (1'b0),
    .scan_out             (scan_out)
  );

  initial begin
    core_clk    = 1'b0;
    core_period = 0.68;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    fork
      forever #(core_period / 2.0 * 1ns) core_clk = ~core_clk;
    join_none
  end

  initial cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Failures and watchdog
  // --------------------------------------------------------------------------

  int failures;
  initial failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: slice: %s (cycle %0d)", message, cycle);
    $error("%s", message);
  endtask

  initial watchdog_limit = 40000;
  always @(posedge core_clk) begin
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL: slice: watchdog expired at cycle %0d", cycle);
      $error("watchdog");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Domain model
  // --------------------------------------------------------------------------

  // A key set is in force from the close that applied it. Tokens dispatched
  // after the next window of the domain opened never use it.
  typedef struct {
    logic              committed;
    logic [0:31][31:0] round_keys;
    longint            from;
    longint            next_open;
  } key_set_t;

  typedef struct {
    logic              written;
    logic [11:0]       epoch;
    logic [2:0]        ceiling;
    longint            from;
  } epoch_set_t;

  key_set_t          key_history   [128][$];
  epoch_set_t        epoch_history [128][$];
  logic [0:31][31:0] key_memory    [128];

  function automatic domain_state_t combine(input key_set_t keys, input epoch_set_t epoch);
    domain_state_t state;
    state.committed     = keys.committed;
    state.round_keys    = keys.round_keys;
    state.epoch_written = epoch.written;
    state.epoch         = epoch.epoch;
    state.ceiling       = epoch.ceiling;
    return state;
  endfunction

  function automatic domain_state_t current_state(input int domain);
    return combine(key_history[domain][$], epoch_history[domain][$]);
  endfunction

  // Memories keep their contents over a core reset, and the flags are cleared.
  task automatic restart_model();
    key_set_t   keys;
    epoch_set_t epoch;
    for (int d = 0; d < 128; d++) begin
      keys.committed  = 1'b0;
      keys.round_keys = key_memory[d];
      keys.from       = cycle;
      keys.next_open  = NEVER;
      epoch.written   = 1'b0;
      epoch.epoch     = epoch_history[d].size() != 0 ? epoch_history[d][$].epoch : 12'h0;
      epoch.ceiling   = epoch_history[d].size() != 0 ? epoch_history[d][$].ceiling : 3'h0;
      epoch.from      = cycle;
      key_history[d].delete();
      epoch_history[d].delete();
      key_history[d].push_back(keys);
      epoch_history[d].push_back(epoch);
    end
  endtask

  // Codes allowed for a token sent at one cycle and returned at another
  function automatic logic [255:0] allowed_codes(input request_t r, input longint sent, input longint returned);
    logic [255:0] mask;
    longint       epoch_until;
    int           domain;
    domain = int'(r.domain);
    mask   = '0;
    foreach (key_history[domain][j]) begin
      if (key_history[domain][j].from > returned || key_history[domain][j].next_open <= sent)
        continue;
      foreach (epoch_history[domain][k]) begin
        epoch_until = k + 1 < epoch_history[domain].size() ? epoch_history[domain][k + 1].from + 2 : NEVER;
        if (epoch_history[domain][k].from <= returned && epoch_until >= sent)
          mask[verdict_code(r, combine(key_history[domain][j], epoch_history[domain][k]))] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [183:0] token_of(input logic [7:0] index, input request_t r);
    return {index, r.domain, r.epoch, r.rights, r.opcode, r.tag, r.region_page, r.region_pages, r.address,
            r.length};
  endfunction

  // --------------------------------------------------------------------------
  // Tokens held by the bench
  // --------------------------------------------------------------------------

  logic [183:0] flight_token   [int];
  request_t     flight_request [int];
  longint       flight_sent    [int];
  bit           in_slice       [int];
  int           free_index     [$];
  int           replay_queue   [$];
  request_t     early          [$];
  request_t     pending        [$];
  bit           blocked        [128];

  int           dispatch_credits;
  int           replays_out;
  longint       tokens_sent;
  longint       verdicts;
  longint       replays;
  longint       dropped;
  longint       code_count     [256];

  logic         traffic_on;
  int           traffic_domains [$];
  int           traffic_error_percent;
  logic         in_reset;
  int           since_reset;

  initial begin
    traffic_on            = 1'b0;
    traffic_error_percent = 0;
    in_reset              = 1'b1;
    since_reset           = 0;
    tokens_sent           = 0;
    verdicts              = 0;
    replays               = 0;
    dropped               = 0;
    foreach (code_count[i])
      code_count[i] = 0;
    foreach (blocked[i])
      blocked[i] = 1'b0;
    foreach (key_memory[i])
      key_memory[i] = '0;
    for (int i = 0; i < 256; i++)
      free_index.push_back(i);
  end

  function automatic int pick_kind();
    if ($urandom_range(99) >= traffic_error_percent)
      return KIND_PASS;
    return $urandom_range(KIND_ZERO_LENGTH, KIND_TAG);
  endfunction

  task automatic add_token(input int domain, input int kind);
    pending.push_back(random_request(domain, current_state(domain), kind));
  endtask

  always @(posedge core_clk) begin
    int domain;
    if (traffic_on && pending.size() < 4 && traffic_domains.size() != 0) begin
      domain = traffic_domains[$urandom_range(traffic_domains.size() - 1)];
      if (!blocked[domain])
        add_token(domain, pick_kind());
    end
  end

  function automatic int held_of_domain(input int domain);
    int count;
    count = 0;
    foreach (in_slice[i])
      if (in_slice[i] && int'(flight_request[i].domain) == domain)
        count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Dispatch link
  // --------------------------------------------------------------------------

  // A token is sent only with a credit in hand, as four beats on
  // consecutive cycles. Replayed tokens go first once their window has
  // closed, and each returns its replay credit as it leaves. Early tokens
  // stand for those that the top sent just before its window opened and
  // that reach the slice after the slice's window opened.
  logic [183:0] sending;
  int           next_beat;

  initial begin
    dispatch_valid   = 1'b0;
    dispatch_beat    = '0;
    return_credit    = 1'b0;
    dispatch_credits = INJECT_DEPTH;
    replays_out      = 0;
    next_beat        = 0;
  end

  function automatic logic start_token();
    int       index;
    request_t r;
    if (replay_queue.size() != 0 && !blocked[flight_request[replay_queue[0]].domain]) begin
      index = replay_queue.pop_front();
      in_slice[index]    = 1'b1;
      flight_sent[index] = cycle;
      sending            = flight_token[index];
      replays_out--;
      return 1'b1;
    end
    if (free_index.size() == 0)
      return 1'b0;
    if (early.size() != 0)
      r = early.pop_front();
    else if (pending.size() != 0 && !blocked[pending[0].domain])
      r = pending.pop_front();
    else
      return 1'b0;
    index = free_index.pop_front();
    flight_token[index]   = token_of(8'(index), r);
    flight_request[index] = r;
    flight_sent[index]    = cycle;
    in_slice[index]       = 1'b1;
    sending               = flight_token[index];
    tokens_sent++;
    return 1'b0;
  endfunction

  // The flag says whether the token was a replay, so that its credit goes back.
  always @(posedge core_clk) begin
    logic replayed;
    return_credit <= 1'b0;
    if (in_reset || since_reset < 3) begin
      dispatch_valid   <= 1'b0;
      dispatch_credits = INJECT_DEPTH;
      next_beat        = 0;
    end
    else begin
      if (dispatch_credit) begin
        dispatch_credits++;
        if (dispatch_credits > INJECT_DEPTH)
          fail($sformatf("dispatch credit returned with %0d credits already held", INJECT_DEPTH));
      end
      if (next_beat != 0) begin
        dispatch_valid <= 1'b1;
        dispatch_beat  <= sending[183 - 46 * next_beat -: 46];
        next_beat       = (next_beat + 1) % 4;
      end
      else if (dispatch_credits > 0 && (replay_ready_to_send() || token_ready_to_send())) begin
        replayed = start_token();
        return_credit  <= replayed;
        dispatch_credits--;
        dispatch_valid <= 1'b1;
        dispatch_beat  <= sending[183 -: 46];
        next_beat       = 1;
      end
      else begin
        dispatch_valid <= 1'b0;
        dispatch_beat  <= {$urandom, $urandom};
      end
    end
  end

  function automatic logic replay_ready_to_send();
    return replay_queue.size() != 0 && !blocked[flight_request[replay_queue[0]].domain];
  endfunction

  function automatic logic token_ready_to_send();
    return free_index.size() != 0 && (early.size() != 0 || (pending.size() != 0 && !blocked[pending[0].domain]));
  endfunction

  // --------------------------------------------------------------------------
  // Config ports
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic        commit;
    logic [6:0]  domain;
    logic [4:0]  round;
    logic [31:0] data;
  } command_t;

  command_t commands [$];
  int       commands_taken;
  int       commits_taken;
  int       closes;
  logic     window_open;
  int       window_domain;
  longint   window_opened;
  int       last_window_domain;
  longint   last_close;
  int       burst_left;
  int       burst_taken;

  initial begin
    config_key_valid     = 1'b0;
    config_key_commit    = 1'b0;
    config_key_domain    = '0;
    config_key_round     = '0;
    config_key_data      = '0;
    config_epoch_valid   = 1'b0;
    config_epoch_domain  = '0;
    config_epoch_value   = '0;
    config_epoch_ceiling = '0;
    commands_taken       = 0;
    commits_taken        = 0;
    closes               = 0;
    window_open          = 1'b0;
    window_domain        = 0;
    window_opened        = 0;
    last_window_domain   = -1;
    last_close           = -NEVER;
    burst_left           = 0;
    burst_taken          = 0;
  end

  // The slice's own window opens when a round-key write enters its queue
  // while none is open, and closes with its close pulse.
  task automatic take_command(input command_t command);
    commands_taken++;
    if (command.commit) begin
      commits_taken++;
      return;
    end
    key_memory[command.domain][command.round] = command.data;
    if (!window_open) begin
      window_open   = 1'b1;
      window_domain = int'(command.domain);
      window_opened = cycle;
      key_history[command.domain][key_history[command.domain].size() - 1].next_open = cycle;
    end
    else if (int'(command.domain) != window_domain)
      fail($sformatf("bench sent a key write of domain %0d into the window of domain %0d", command.domain,
                     window_domain));
  endtask

  task automatic take_close();
    key_set_t keys;
    closes++;
    if (closes > commits_taken) begin
      fail($sformatf("close pulse %0d after only %0d commits", closes, commits_taken));
      return;
    end
    if (!window_open)
      fail("close pulse with no window open");
    keys.committed  = 1'b1;
    keys.round_keys = key_memory[window_domain];
    keys.from       = cycle;
    keys.next_open  = NEVER;
    key_history[window_domain].push_back(keys);
    window_open        = 1'b0;
    last_window_domain = window_domain;
    last_close         = cycle;
    blocked[window_domain] = 1'b0;
  endtask

  // Offers stay up until taken. A burst of four offered into an empty queue
  // must be taken on four consecutive edges, since the queue holds four.
  always @(posedge core_clk) begin
    if (in_reset) begin
      config_key_valid <= 1'b0;
      commands.delete();
      burst_left = 0;
    end
    else begin
      if (config_key_valid && config_key_ready) begin
        take_command(commands.pop_front());
        if (burst_left != 0) begin
          burst_taken++;
          burst_left--;
        end
      end
      else if (config_key_valid && burst_left != 0) begin
        fail($sformatf("config queue took %0d commands while empty, then refused the next", burst_taken));
        burst_left = 0;
      end
      if (config_close)
        take_close();
      if (commands.size() != 0) begin
        config_key_valid  <= 1'b1;
        config_key_commit <= commands[0].commit;
        config_key_domain <= commands[0].domain;
        config_key_round  <= commands[0].round;
        config_key_data   <= commands[0].data;
      end
      else begin
        config_key_valid  <= 1'b0;
        config_key_commit <= 1'($urandom);
        config_key_domain <= 7'($urandom);
        config_key_round  <= 5'($urandom);
        config_key_data   <= $urandom;
      end
    end
  end

  task automatic key_write(input int domain, input int round, input logic [31:0] data);
    command_t command;
    command.commit = 1'b0;
    command.domain = 7'(domain);
    command.round  = 5'(round);
    command.data   = data;
    commands.push_back(command);
  endtask

  task automatic key_commit(input int domain);
    command_t command;
    command.commit = 1'b1;
    command.domain = 7'(domain);
    command.round  = 5'($urandom);
    command.data   = $urandom;
    commands.push_back(command);
  endtask

  task automatic wait_commands();
    while (commands.size() != 0)
      @(posedge core_clk);
  endtask

  task automatic wait_close(input int count);
    longint start;
    start = cycle;
    while (closes < count) begin
      @(posedge core_clk);
      if (cycle - start > CLOSE_BOUND) begin
        fail($sformatf("no close %0d cycles after the commit", CLOSE_BOUND));
        return;
      end
    end
  endtask

  // Starts a window: new tokens of the domain wait, as they do in the top
  task automatic open_rekey(input int domain);
    request_t kept [$];
    blocked[domain] = 1'b1;
    foreach (pending[i])
      if (int'(pending[i].domain) != domain)
        kept.push_back(pending[i]);
    pending = kept;
  endtask

  task automatic rekey(input int domain, input logic [0:31][31:0] round_keys, input int hold_cycles);
    int count;
    open_rekey(domain);
    count = closes + 1;
    key_write(domain, 0, round_keys[0]);
    wait_commands();
    repeat (hold_cycles) @(posedge core_clk);
    for (int round = 1; round < 32; round++)
      key_write(domain, round, round_keys[round]);
    key_commit(domain);
    wait_close(count);
  endtask

  task automatic epoch_write(input int domain, input logic [11:0] epoch, input logic [2:0] ceiling);
    epoch_set_t record;
    @(posedge core_clk);
    config_epoch_valid   <= 1'b1;
    config_epoch_domain  <= 7'(domain);
    config_epoch_value   <= epoch;
    config_epoch_ceiling <= ceiling;
    @(posedge core_clk);
    config_epoch_valid   <= 1'b0;
    config_epoch_domain  <= 7'($urandom);
    config_epoch_value   <= 12'($urandom);
    config_epoch_ceiling <= 3'($urandom);
    record.written = 1'b1;
    record.epoch   = epoch;
    record.ceiling = ceiling;
    record.from    = cycle;
    epoch_history[domain].push_back(record);
  endtask

  // --------------------------------------------------------------------------
  // Return link
  // --------------------------------------------------------------------------

  logic [45:0] replay_beats [4];
  int          replay_count;
  longint      last_return;
  logic        progress_reported;

  initial begin
    replay_count      = 0;
    last_return       = 0;
    progress_reported = 1'b0;
  end

  task automatic take_verdict(input logic [45:0] beat);
    int           index;
    logic [7:0]   code;
    logic [255:0] mask;
    index = int'(beat[45:38]);
    code  = beat[37:30];
    if (beat[29:0] != 30'h0)
      fail($sformatf("verdict beat %012h has bits 29:0 set", beat));
    if (!in_slice.exists(index) || !in_slice[index]) begin
      fail($sformatf("verdict for hold index %0d, which the slice does not hold: sent twice or never dispatched",
                     index));
      return;
    end
    mask = allowed_codes(flight_request[index], flight_sent[index], cycle);
    if (!mask[code])
      fail($sformatf("hold index %0d, domain %0d, sent at %0d: code %02h, allowed%s", index,
                     flight_request[index].domain, flight_sent[index], code, mask_text(mask)));
    code_count[code]++;
    verdicts++;
    in_slice.delete(index);
    flight_token.delete(index);
    flight_request.delete(index);
    flight_sent.delete(index);
    free_index.push_back(index);
  endtask

  task automatic take_replay();
    logic [183:0] token;
    int           index;
    int           domain;
    token  = {replay_beats[0], replay_beats[1], replay_beats[2], replay_beats[3]};
    index  = int'(token[183:176]);
    domain = int'(token[175:169]);
    replays++;
    replays_out++;
    if (replays_out > REPLAY_CREDITS)
      fail($sformatf("replay token %0d sent with no replay credit", replays_out));
    if (!in_slice.exists(index) || !in_slice[index]) begin
      fail($sformatf("replay token for hold index %0d, which the slice does not hold", index));
      return;
    end
    if (token != flight_token[index])
      fail($sformatf("replay token %046h differs from the token dispatched, %046h", token, flight_token[index]));
    if (!(window_open && domain == window_domain)
        && !(domain == last_window_domain && cycle - last_close <= LATE_REPLAY))
      fail($sformatf("replay token of domain %0d with no window of that domain open", domain));
    in_slice[index] = 1'b0;
    replay_queue.push_back(index);
  endtask

  function automatic string mask_text(input logic [255:0] mask);
    string text;
    text = "";
    for (int i = 0; i < 256; i++)
      if (mask[i])
        text = {text, $sformatf(" %02h", i)};
    return text;
  endfunction

  always @(posedge core_clk) begin
    if (in_reset) begin
      replay_count = 0;
    end
    else if (return_valid) begin
      last_return = cycle;
      if (!return_kind) begin
        if (replay_count != 0)
          fail("verdict beat inside a replay token");
        replay_count = 0;
        take_verdict(return_beat);
      end
      else begin
        replay_beats[replay_count] = return_beat;
        replay_count++;
        if (replay_count == 4) begin
          replay_count = 0;
          take_replay();
        end
      end
    end
    else if (replay_count != 0) begin
      fail($sformatf("gap after %0d beats of a replay token", replay_count));
      replay_count = 0;
    end
  end

  // A stale token of the open window's domain goes back at the wrap when the
  // slice has a credit, sends no other replay and has no verdict waiting. A
  // link idle that long shows that nothing was sending or waiting.
  always @(posedge core_clk) begin
    if (!in_reset && window_open && !progress_reported && replays_out < REPLAY_CREDITS
        && cycle - window_opened > REPLAY_BOUND && cycle - last_return > REPLAY_BOUND) begin
      foreach (in_slice[i]) begin
        if (in_slice[i] && int'(flight_request[i].domain) == window_domain
            && cycle - flight_sent[i] > REPLAY_BOUND) begin
          fail($sformatf("hold index %0d of window domain %0d kept for %0d cycles with %0d replay credits free and the link idle",
                         i, window_domain, cycle - flight_sent[i], REPLAY_CREDITS - replays_out));
          progress_reported = 1'b1;
          break;
        end
      end
    end
    if (!window_open)
      progress_reported = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // The slice registers its reset once more, so its outputs are low from
  // the second edge that samples the pin low.
  int reset_edges;
  initial reset_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
      since_reset = 0;
      if (reset_edges > 2 && (dispatch_credit || return_valid || config_key_ready || config_close))
        fail($sformatf("outputs during reset: credit %0b return %0b ready %0b close %0b", dispatch_credit,
                       return_valid, config_key_ready, config_close));
    end
    else begin
      reset_edges = 0;
      since_reset++;
    end
  end

  // Every token in the slice and every command queued in it is lost.
  task automatic core_reset();
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    in_reset    = 1'b1;
    foreach (in_slice[i]) begin
      dropped++;
      free_index.push_back(i);
    end
    foreach (replay_queue[i])
      if (!in_slice.exists(replay_queue[i]))
        free_index.push_back(replay_queue[i]);
    in_slice.delete();
    flight_token.delete();
    flight_request.delete();
    flight_sent.delete();
    replay_queue.delete();
    early.delete();
    replays_out   = 0;
    commits_taken = 0;
    closes        = 0;
    window_open   = 1'b0;
    foreach (blocked[i])
      blocked[i] = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    restart_model();
    @(posedge core_clk);
    in_reset = 1'b0;
    repeat (3) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // The simulator's random streams do not follow the seed, so the seed
  // shifts each phase against the ring's slots instead.
  task automatic skew();
    wait_cycles((seed * 13) % 29);
  endtask

  task automatic wait_drained(input int limit);
    longint start;
    start = cycle;
    while (pending.size() != 0 || early.size() != 0 || in_slice.size() != 0 || replay_queue.size() != 0
           || next_beat != 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d tokens waiting, %0d in the slice, %0d replayed after %0d cycles", pending.size(),
                       in_slice.size(), replay_queue.size(), limit));
        return;
      end
    end
    wait_cycles(20);
  endtask

  function automatic logic [0:31][31:0] random_keys();
    return expand_key({$urandom, $urandom, $urandom, $urandom});
  endfunction

  task automatic setup_domain(input int domain, input logic [11:0] epoch, input logic [2:0] ceiling);
    epoch_write(domain, epoch, ceiling);
    rekey(domain, random_keys(), 0);
  endtask

  // Keys and epochs, the not-keyed cases and every reject code
  task automatic phase_keyed();
    int count;
    skew();
    setup_domain(11, 12'h0b1, 3'b111);
    setup_domain(12, 12'h0c2, 3'b011);
    epoch_write(13, 12'h0d3, 3'b111);
    count = closes + 1;
    key_write(14, 0, $urandom);
    key_commit(14);
    wait_close(count);
    traffic_domains       = '{11, 12, 13, 14, 15, 11, 12};
    traffic_error_percent = 40;
    traffic_on            = 1'b1;
    wait_cycles(1500);
    traffic_on = 1'b0;
    wait_drained(2000);
    for (int bit_index = 0; bit_index < 6; bit_index++)
      if (code_count[8'h1 << bit_index] == 0)
        fail($sformatf("no verdict with code %02h", 8'h1 << bit_index));
  endtask

  // Rekey of the domain that fills the ring, window held open, and tokens
  // of the domain that reach the slice after its window opened
  task automatic phase_rekey_busy(input int hold_cycles);
    longint replays_before;
    int     count;
    skew();
    traffic_domains       = '{11};
    traffic_error_percent = 0;
    traffic_on            = 1'b1;
    wait_cycles(300);
    replays_before = replays;
    open_rekey(11);
    count = closes + 1;
    key_write(11, 0, 32'h0);
    wait_commands();
    for (int i = 0; i < 3; i++)
      early.push_back(random_request(11, current_state(11), KIND_PASS));
    wait_cycles(hold_cycles);
    if (held_of_domain(11) < REPLAY_CREDITS)
      fail($sformatf("only %0d tokens of the rekeyed domain held in the window", held_of_domain(11)));
    if (replays - replays_before != REPLAY_CREDITS)
      fail($sformatf("%0d replay tokens in a window held %0d cycles with the ring full of its domain",
                     replays - replays_before, hold_cycles));
    begin
      logic [0:31][31:0] round_keys;
      round_keys = random_keys();
      for (int round = 0; round < 32; round++)
        key_write(11, round, round_keys[round]);
    end
    key_commit(11);
    wait_close(count);
    wait_cycles(400);
    traffic_on = 1'b0;
    wait_drained(2000);
  endtask

  // Rekey of an idle domain under full load of another, so that key writes
  // wait for skipped injections and the config queue fills
  task automatic phase_queue_fill();
    logic [0:31][31:0] round_keys;
    int                count;
    skew();
    traffic_domains       = '{11, 12};
    traffic_error_percent = 10;
    traffic_on            = 1'b1;
    wait_cycles(300);
    round_keys = random_keys();
    epoch_write(14, 12'h0e0, 3'b111);
    open_rekey(14);
    count = closes + 1;
    burst_taken = 0;
    burst_left  = QUEUE_DEPTH;
    for (int round = 31; round >= 0; round--)
      key_write(14, round, round_keys[round]);
    key_commit(14);
    wait_close(count);
    if (burst_taken < QUEUE_DEPTH)
      fail($sformatf("only %0d commands of the burst were taken", burst_taken));
    traffic_domains = '{11, 12, 14};
    wait_cycles(800);
    traffic_on = 1'b0;
    wait_drained(2000);
  endtask

  // A write to stage 15 and its commit offered back to back with the ring
  // full: cycles from the write's transfer to the close pulse
  task automatic phase_commit_timing();
    longint start;
    longint longest;
    longint total;
    int     count;
    skew();
    traffic_domains       = '{11, 12};
    traffic_error_percent = 0;
    traffic_on            = 1'b1;
    wait_cycles(300);
    longest = 0;
    total   = 0;
    for (int trial = 0; trial < 8; trial++) begin
      open_rekey(14);
      count = closes + 1;
      key_write(14, (trial % 2 == 0) ? 31 : 15, key_memory[14][(trial % 2 == 0) ? 31 : 15]);
      key_commit(14);
      start = cycle;
      wait_close(count);
      total += cycle - start;
      if (cycle - start > longest)
        longest = cycle - start;
      wait_cycles($urandom_range(20, 60));
    end
    $display("slice: a write to stage 15 and its commit, offered back to back with the ring full, closed at most %0d cycles (mean %0d) after the write was offered",
             longest, total / 8);
    traffic_on = 1'b0;
    wait_drained(2000);
  endtask

  // Epoch and ceiling changes with tokens of the domain in flight
  task automatic phase_epochs();
    skew();
    traffic_domains       = '{11, 12};
    traffic_error_percent = 20;
    traffic_on            = 1'b1;
    wait_cycles(300);
    epoch_write(11, 12'h0b2, 3'b101);
    wait_cycles(200);
    epoch_write(12, 12'h0c3, 3'b111);
    epoch_write(11, 12'h0b3, 3'b111);
    wait_cycles(400);
    traffic_on = 1'b0;
    wait_drained(2000);
  endtask

  // Core reset in mid-traffic: nothing keyed afterwards, memories kept
  task automatic phase_reset();
    int count;
    skew();
    traffic_domains       = '{11, 12, 14};
    traffic_error_percent = 10;
    traffic_on            = 1'b1;
    wait_cycles($urandom_range(200, 400));
    core_reset();
    wait_cycles(300);
    epoch_write(11, 12'h0b4, 3'b111);
    count = closes + 1;
    key_write(11, 5, key_memory[11][5]);
    key_commit(11);
    wait_close(count);
    epoch_write(14, 12'h0e1, 3'b011);
    wait_cycles(600);
    traffic_on = 1'b0;
    wait_drained(2000);
  endtask

  initial begin
    core_rst_n = 1'b0;
    restart_model();
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    in_reset = 1'b0;
    repeat (3) @(posedge core_clk);

    phase_keyed();
    phase_rekey_busy(400);
    phase_rekey_busy(250);
    phase_queue_fill();
    phase_commit_timing();
    phase_epochs();
    phase_reset();

    if (dispatch_credits != INJECT_DEPTH)
      fail($sformatf("%0d dispatch credits held after the slice drained", dispatch_credits));
    if (replays_out != 0)
      fail($sformatf("%0d replay credits not returned", replays_out));
    if (window_open || closes != commits_taken)
      fail($sformatf("window open %0b with %0d commits and %0d closes at the end", window_open, commits_taken,
                     closes));
    $display("slice: %0d tokens, %0d verdicts, %0d replay tokens, %0d dropped by reset, %0d commands, %0d closes",
             tokens_sent, verdicts, replays, dropped, commands_taken, closes);
    $display("slice: %0d core cycles", cycle);
    for (int i = 0; i < 256; i++)
      if (code_count[i] != 0)
        $display("  code %02h: %0d verdicts", i, code_count[i]);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("slice bench failed");
    end
    $finish;
  end

endmodule
