// ----------------------------------------------------------------------------
// tve_scoreboard.sv    Verdict order and code checks
// ----------------------------------------------------------------------------

module tve_scoreboard
  import tve_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  longint       cycle,
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [191:0] req_data,
  input  logic         verdict_valid,
  input  logic         verdict_ready,
  input  logic [199:0] verdict_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------

  // 11 cycles from the sampling edge, plus one either side for the
  // uncertain order of simultaneous core and ring edges
  localparam longint KILL_BOUND = 13;

  // Contention only lengthens the 147-cycle latency budget, so an earlier
  // verdict means a request was released before its token returned
  localparam longint MIN_LATENCY = 140;

  // The specification's crossing latency: an epoch write is first visible in
  // the core at most 3 core cycles after the ring edge that samples it.
  localparam longint CROSSING = 3;

  change_t       history [128][$];

  // Epoch writes (domain, core cycle of the ring edge that sampled the write)
  // and checked verdicts (domain, accepted, first presented, code), for the
  // revocation figure. A write is recorded after its edge, so the figure is
  // worked out at the end of the run.
  int            bump_domain [$];
  longint        bump_edge [$];
  int            seen_domain [$];
  longint        seen_accepted [$];
  longint        seen_presented [$];
  logic [7:0]    seen_code [$];

  logic [191:0]  expected_request [$];
  longint        expected_accept [$];

  logic          presenting;
  longint        present_since;
  logic          reset_seen;

  longint        accepted_requests;
  longint        accepted_verdicts;
  longint        released_since_reset;
  longint        flushed;
  longint        max_latency;
  longint        min_latency;
  longint        code_count [256];
  logic [7:0]    exact_bits_seen;
  logic          verbose;

  initial begin
    presenting           = 1'b0;
    present_since        = 0;
    reset_seen           = 1'b0;
    accepted_requests    = 0;
    accepted_verdicts    = 0;
    released_since_reset = 0;
    flushed              = 0;
    max_latency          = 0;
    min_latency          = NEVER;
    exact_bits_seen      = 8'h00;
    verbose              = 1'b0;
    foreach (code_count[i])
      code_count[i] = 0;
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: scoreboard: %s (cycle %0d)", message, cycle);
    $error("scoreboard: %s", message);
  endtask

  // --------------------------------------------------------------------------
  // Domain history
  // --------------------------------------------------------------------------

  function automatic domain_state_t latest(input int domain);
    if (history[domain].size() == 0)
      return '0;
    return history[domain][history[domain].size() - 1].state;
  endfunction

  task automatic change_start(input int domain, input logic is_epoch, input domain_state_t state);
    change_t entry;
    entry.is_epoch = is_epoch;
    entry.t_start  = cycle;
    entry.t_open   = NEVER;
    entry.t_end    = NEVER;
    entry.state    = state;
    history[domain].push_back(entry);
  endtask

  task automatic change_open(input int domain);
    for (int i = history[domain].size() - 1; i >= 0; i--) begin
      if (!history[domain][i].is_epoch && history[domain][i].t_end == NEVER) begin
        if (history[domain][i].t_open == NEVER)
          history[domain][i].t_open = cycle;
        return;
      end
    end
  endtask

  // An epoch write that started inside another change's window ends after it,
  // so the record is looked up by kind rather than taken from the back.
  task automatic change_end(input int domain, input logic is_epoch);
    for (int i = history[domain].size() - 1; i >= 0; i--) begin
      if (history[domain][i].is_epoch == is_epoch && history[domain][i].t_end == NEVER) begin
        history[domain][i].t_end = cycle;
        if (history[domain][i].t_open == NEVER)
          history[domain][i].t_open = cycle;
        return;
      end
    end
    fail($sformatf("no open change of domain %0d to end", domain));
  endtask

  // An epoch write's times follow from the ring edge that sampled its last
  // beat: it may kill requests accepted up to 13 cycles later and must have
  // killed every earlier one whose verdict is first presented after that.
  task automatic epoch_sampled(input int domain, input longint sampled);
    bump_domain.push_back(domain);
    bump_edge.push_back(sampled);
    for (int i = history[domain].size() - 1; i >= 0; i--) begin
      if (history[domain][i].is_epoch && history[domain][i].t_end == NEVER) begin
        history[domain][i].t_start = sampled;
        history[domain][i].t_open  = sampled;
        history[domain][i].t_end   = sampled + KILL_BOUND;
        return;
      end
    end
    fail($sformatf("no open epoch write of domain %0d", domain));
  endtask

  task automatic change_drop(input int domain);
    void'(history[domain].pop_back());
  endtask

  task automatic clear_history();
    foreach (history[d])
      history[d].delete();
  endtask

  // --------------------------------------------------------------------------
  // Allowed codes
  // --------------------------------------------------------------------------

  function automatic longint state_start(input int domain, input int index);
    if (index < 0)
      return -NEVER;
    return history[domain][index].t_start;
  endfunction

  function automatic longint state_end(input int domain, input int index);
    change_t next;
    if (index + 1 >= history[domain].size())
      return NEVER;
    next = history[domain][index + 1];
    return next.is_epoch ? next.t_start : next.t_open;
  endfunction

  function automatic domain_state_t state_at(input int domain, input int index);
    if (index < 0)
      return '0;
    return history[domain][index].state;
  endfunction

  // Returns a 256-bit mask of the codes allowed for one verdict.
  function automatic logic [255:0] allowed_codes(input request_t r, input longint accepted,
                                                 input longint presented);
    logic [255:0] mask;
    logic         must_revoke;
    int           domain;
    domain      = int'(r.domain);
    mask        = '0;
    must_revoke = 1'b0;
    for (int i = -1; i < history[domain].size(); i++) begin
      if (state_start(domain, i) <= presented && state_end(domain, i) >= accepted)
        mask[verdict_code(r, state_at(domain, i))] = 1'b1;
      if (i >= 0 && history[domain][i].is_epoch) begin
        if (history[domain][i].t_start - 1 > accepted && history[domain][i].t_end < presented)
          must_revoke = 1'b1;
        if (history[domain][i].t_start <= presented && history[domain][i].t_end >= accepted)
          mask[CODE_REVOKED] = 1'b1;
      end
    end
    if (must_revoke) begin
      mask = '0;
      mask[CODE_REVOKED] = 1'b1;
    end
    return mask;
  endfunction

  function automatic string mask_text(input logic [255:0] mask);
    string text;
    text = "";
    for (int i = 0; i < 256; i++)
      if (mask[i])
        text = {text, $sformatf(" %02h", i)};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_seen <= 1'b1;

    if (req_valid && req_ready) begin
      expected_request.push_back(req_data);
      expected_accept.push_back(cycle);
      accepted_requests <= accepted_requests + 1;
    end

    if (verdict_valid && !presenting) begin
      presenting    = 1'b1;
      present_since = cycle;
    end

    if (verdict_valid && verdict_ready) begin
      accepted_verdicts    <= accepted_verdicts + 1;
      released_since_reset <= released_since_reset + 1;
      check_verdict(verdict_data);
      presenting = 1'b0;
    end
    else if (!verdict_valid)
      presenting = 1'b0;

    if (core_rst_n && reset_seen) begin
      flushed              <= flushed + expected_request.size();
      released_since_reset <= 0;
      expected_request.delete();
      expected_accept.delete();
      clear_history();
      clear_bumps();
      presenting = 1'b0;
      reset_seen <= 1'b0;
    end
  end

  task automatic check_verdict(input logic [199:0] data);
    request_t     r;
    logic [255:0] mask;
    longint       accepted;
    logic [7:0]   code;
    if (expected_request.size() == 0) begin
      fail($sformatf("verdict %050h with no request outstanding", data));
      return;
    end
    r        = request_t'(expected_request.pop_front());
    accepted = expected_accept.pop_front();
    code     = data[199:192];
    if (data[191:0] != 192'(r)) begin
      fail($sformatf("verdict out of order: got request %048h, expected %048h", data[191:0], 192'(r)));
      return;
    end
    mask = allowed_codes(r, accepted, present_since);
    if (!mask[code])
      fail($sformatf("domain %0d accepted at %0d presented at %0d: code %02h, allowed%s",
                     r.domain, accepted, present_since, code, mask_text(mask)));
    if ($countones(mask) == 1)
      exact_bits_seen |= code;
    if (cycle - accepted > max_latency)
      max_latency = cycle - accepted;
    if (present_since - accepted < min_latency)
      min_latency = present_since - accepted;
    if (present_since - accepted < MIN_LATENCY)
      fail($sformatf("domain %0d accepted at %0d presented at %0d, sooner than its token can be computed",
                     r.domain, accepted, present_since));
    code_count[code] = code_count[code] + 1;
    seen_domain.push_back(int'(r.domain));
    seen_accepted.push_back(accepted);
    seen_presented.push_back(present_since);
    seen_code.push_back(code);
    if (verbose)
      $display("verdict domain %0d code %02h latency %0d", r.domain, code, cycle - accepted);
  endtask

  // --------------------------------------------------------------------------
  // Revocation block
  // --------------------------------------------------------------------------

  task automatic clear_bumps();
    bump_domain.delete();
    bump_edge.delete();
    seen_domain.delete();
    seen_accepted.delete();
    seen_presented.delete();
    seen_code.delete();
  endtask

  // Release counts as blocked from the cycle after the last verdict of an
  // earlier request of the domain that was first presented without the
  // kill. Requests accepted up to the cycle before the sampling edge count
  // as earlier, the margin that allowed_codes takes for the edges' order. A
  // write counts only when such a verdict was first presented within the
  // bound. The bench sees the ring edge, not cycle 0, so the count from the
  // edge is converted with the crossing latency above.
  task automatic report_revocation();
    int     writes;
    longint worst_edge;
    longint last_live;
    logic   seen;
    writes     = 0;
    worst_edge = 0;
    foreach (bump_edge[i]) begin
      last_live = -1;
      seen      = 1'b0;
      foreach (seen_domain[j]) begin
        if (seen_domain[j] != bump_domain[i] || seen_accepted[j] >= bump_edge[i] - 1
            || seen_presented[j] < bump_edge[i])
          continue;
        if (seen_presented[j] - bump_edge[i] <= KILL_BOUND)
          seen = 1'b1;
        if (seen_code[j] != CODE_REVOKED && seen_presented[j] - bump_edge[i] > last_live)
          last_live = seen_presented[j] - bump_edge[i];
      end
      if (!seen)
        continue;
      writes++;
      if (last_live + 1 > worst_edge)
        worst_edge = last_live + 1;
    end
    if (writes == 0)
      return;
    $display("revocation: %0d epoch writes met verdicts of earlier requests of their domain; release blocked at most %0d core cycles after the ring edge that sampled the write",
             writes, worst_edge);
    // cycle 0 taken as the edge plus the crossing latency of 3 core cycles
    $display("FIGURE revocation_worst_cycles %0d", worst_edge > CROSSING ? worst_edge - CROSSING : 0);
  endtask

  function automatic int outstanding();
    return expected_request.size();
  endfunction

  task automatic report_codes();
    for (int i = 0; i < 256; i++)
      if (code_count[i] != 0)
        $display("  code %02h: %0d verdicts", i, code_count[i]);
  endtask

endmodule
