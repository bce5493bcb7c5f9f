// ============================================================================
// tve_x_slice_tb.sv  Unknown control outputs of the slice under traffic
// ============================================================================

`timescale 1ps / 1ps

module tve_x_slice_tb;

    import tve_tb_pkg::*;

    localparam int CORE_HALF     = 340;
    localparam int INJECT_DEPTH  = 6;
    localparam int SETTLE        = 4;
    localparam int FIRST_TOKENS  = 16;
    localparam int SECOND_TOKENS = 16;
    localparam int REKEY_AFTER   = 4;
    localparam int KEY_LIMIT     = 200;
    localparam int CLOSE_LIMIT   = 4000;
    localparam int RETURN_LIMIT  = 8000;
    localparam int REPORTED      = 5;

    // Each step above has its own limit, so this only catches a hung bench
    localparam longint WATCHDOG  = 100_000_000;

    localparam logic [6:0]   KEYED       = 7'd37;
    localparam logic [6:0]   NOT_KEYED   = 7'd90;
    localparam logic [127:0] KEY         = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
    localparam logic [11:0]  EPOCH_VALUE = 12'h5a3;
    localparam logic [2:0]   CEILING     = 3'b011;

    logic         core_clk             = 1'b0;
    logic         core_rst_n           = 1'b0;
    logic         checking             = 1'b0;
    logic         dispatch_valid       = 1'b0;
    logic [45:0]  dispatch_beat        = '0;
    logic         return_credit        = 1'b0;
    logic         config_key_valid     = 1'b0;
    logic         config_key_commit    = 1'b0;
    logic [6:0]   config_key_domain    = '0;
    logic [4:0]   config_key_round     = '0;
    logic [31:0]  config_key_data      = '0;
    logic         config_epoch_valid   = 1'b0;
    logic [6:0]   config_epoch_domain  = '0;
    logic [11:0]  config_epoch_value   = '0;
    logic [2:0]   config_epoch_ceiling = '0;
    wire          dispatch_credit;
    wire          return_valid;
    wire          return_kind;
    wire  [45:0]  return_beat;
    wire          config_key_ready;
    wire          config_close;
    int           core_reset;

    always #(CORE_HALF) core_clk = ~core_clk;

    // State unknown, inputs idle and known until the reset ends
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
        .scan_out             ()
    );

    // ========================================================================
    // Reset
    // ========================================================================

    // Reset from time zero for the chosen length of the top's core reset
    initial begin
        if (!$value$plusargs("core_reset=%d", core_reset)) core_reset = 64;
        $display("X slice: core reset %0d core cycles", core_reset);
        if (core_reset < 64 || core_reset > 127) begin
            $error("X FAIL tve_slice: reset length outside 64 to 127 core cycles");
            $finish;
        end
        repeat (core_reset) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    localparam int DISPATCH_CREDIT  = 0;
    localparam int RETURN_VALID     = 1;
    localparam int RETURN_KIND      = 2;
    localparam int CONFIG_KEY_READY = 3;
    localparam int CONFIG_CLOSE     = 4;
    localparam int RETURN_BEAT      = 5;

    string  names [6] = '{"dispatch_credit", "return_valid", "return_kind", "config_key_ready", "config_close",
                          "return_beat"};
    int     unknown [6] = '{default: 0};
    longint first_unknown [6];
    longint last_unknown [6];
    int     unknown_samples = 0;
    int     checked_cycles = 0;

    task automatic note(input int signal, input logic is_unknown);
        if (!is_unknown) return;
        if (unknown[signal] == 0) first_unknown[signal] = $time;
        last_unknown[signal] = $time;
        unknown[signal]++;
    endtask

    // Every output is a register, so each cycle is sampled at the falling
    // edge. The beat is checked only while return_valid is high.
    always @(negedge core_clk) begin
        if (checking) begin
            checked_cycles++;
            note(DISPATCH_CREDIT, $isunknown(dispatch_credit));
            note(RETURN_VALID, $isunknown(return_valid));
            note(RETURN_KIND, $isunknown(return_kind));
            note(CONFIG_KEY_READY, $isunknown(config_key_ready));
            note(CONFIG_CLOSE, $isunknown(config_close));
            note(RETURN_BEAT, return_valid === 1'b1 && $isunknown(return_beat));
            if ($isunknown({dispatch_credit, return_valid, return_kind, config_key_ready, config_close})) begin
                if (unknown_samples < REPORTED) begin
                    $display("X at %0t ps: dispatch_credit %b return_valid %b return_kind %b %s %b config_close %b",
                             $time, dispatch_credit, return_valid, return_kind, "config_key_ready",
                             config_key_ready, config_close);
                end
                unknown_samples++;
            end
        end
    end

    int mismatches = 0;

    task automatic mismatch(input string message);
        if (mismatches < REPORTED) begin
            $display("X mismatch at %0t ps: %s", $time, message);
        end
        mismatches++;
    endtask

    // ========================================================================
    // Config ports
    // ========================================================================

    logic              window_open = 1'b0;
    int                commands = 0;
    int                taken = 0;
    int                closes = 0;
    logic [0:31][31:0] round_keys;

    always @(negedge core_clk) begin
        if (checking && config_close === 1'b1) begin
            closes++;
            window_open = 1'b0;
        end
    end

    // An offer stays until taken, with ready sampled just after the inputs
    // change. The next one rises no earlier than the third edge after the
    // transfer, as the top's config path sends them.
    task automatic offer_key(input logic commit, input logic [6:0] domain, input logic [4:0] round,
                             input logic [31:0] data);
        logic ready;
        commands++;
        if (!commit) begin
            window_open = 1'b1;
        end
        @(negedge core_clk);
        config_key_valid  = 1'b1;
        config_key_commit = commit;
        config_key_domain = domain;
        config_key_round  = round;
        config_key_data   = data;
        #1;
        ready = config_key_ready === 1'b1;
        for (int waited = 0; waited < KEY_LIMIT && !ready; waited++) begin
            @(negedge core_clk);
            #1;
            ready = config_key_ready === 1'b1;
        end
        if (ready) begin
            taken++;
        end else if (commands - taken <= REPORTED) begin
            $display("X key command %0d not taken at %0t ps", commands, $time);
        end
        @(negedge core_clk);
        config_key_valid  = 1'b0;
        config_key_commit = 1'b0;
        config_key_domain = '0;
        config_key_round  = '0;
        config_key_data   = '0;
        @(negedge core_clk);
    endtask

    task automatic rekey(input logic [6:0] domain);
        int count;
        count = closes + 1;
        for (int round = 0; round < 32; round++) begin
            offer_key(1'b0, domain, 5'(round), round_keys[round]);
        end
        offer_key(1'b1, domain, 5'h0, 32'h0);
        for (int waited = 0; waited < CLOSE_LIMIT && closes < count; waited++) begin
            @(negedge core_clk);
        end
        if (closes < count) begin
            mismatch("no close after the commit");
        end
    endtask

    task automatic epoch_write(input logic [6:0] domain, input logic [11:0] epoch, input logic [2:0] ceiling);
        @(negedge core_clk);
        config_epoch_valid   = 1'b1;
        config_epoch_domain  = domain;
        config_epoch_value   = epoch;
        config_epoch_ceiling = ceiling;
        @(negedge core_clk);
        config_epoch_valid   = 1'b0;
        config_epoch_domain  = '0;
        config_epoch_value   = '0;
        config_epoch_ceiling = '0;
    endtask

    // ========================================================================
    // Dispatch and return links
    // ========================================================================

    logic [175:0] pending [$];
    logic [7:0]   pending_code [$];
    logic [183:0] in_flight [int];
    logic [7:0]   expected_code [int];
    int           replay_queue [$];
    logic [183:0] sending;
    logic [183:0] replay_token;
    logic         dispatching = 1'b0;
    int           beat = 0;
    int           replay_beat = 0;
    int           credits = INJECT_DEPTH;
    int           next_index = 0;
    int           tokens = 0;
    int           resent = 0;
    int           verdicts = 0;
    int           passes = 0;
    int           replays = 0;

    // Tokens of the domain being rekeyed wait, as the top parks them
    function automatic int next_pending();
        foreach (pending[i]) begin
            if (!window_open || pending[i][175:169] != KEYED) return i;
        end
        return -1;
    endfunction

    // A replayed token gives its replay credit back as it is sent again
    always @(negedge core_clk) begin
        int choice;
        if (dispatching) begin
            credits += dispatch_credit === 1'b1;
            if (credits > INJECT_DEPTH) begin
                mismatch("dispatch credit with every credit held");
                credits = INJECT_DEPTH;
            end
            return_credit = 1'b0;
            choice = next_pending();
            if (beat != 0) begin
                dispatch_valid = 1'b1;
                dispatch_beat  = sending[183 - 46 * beat -: 46];
                beat = (beat + 1) % 4;
            end else if (credits > 0 && replay_queue.size() != 0 && !window_open) begin
                sending = in_flight[replay_queue.pop_front()];
                resent++;
                credits--;
                return_credit  = 1'b1;
                dispatch_valid = 1'b1;
                dispatch_beat  = sending[183 -: 46];
                beat = 1;
            end else if (credits > 0 && choice >= 0 && !in_flight.exists(next_index)) begin
                sending = {8'(next_index), pending[choice]};
                in_flight[next_index]     = sending;
                expected_code[next_index] = pending_code[choice];
                pending.delete(choice);
                pending_code.delete(choice);
                next_index = (next_index + 1) % 256;
                tokens++;
                credits--;
                dispatch_valid = 1'b1;
                dispatch_beat  = sending[183 -: 46];
                beat = 1;
            end else begin
                dispatch_valid = 1'b0;
                dispatch_beat  = '0;
            end
        end
    end

    always @(negedge core_clk) begin
        int index;
        if (checking && return_valid === 1'b1) begin
            if (return_kind === 1'b1 || replay_beat != 0) begin
                replay_token[183 - 46 * replay_beat -: 46] = return_beat;
                replay_beat = (replay_beat + 1) % 4;
                if (replay_beat == 0) begin
                    index = replay_token[183:176];
                    replays++;
                    if (!in_flight.exists(index) || in_flight[index] !== replay_token) begin
                        mismatch($sformatf("replay token %0d differs from the one dispatched", index));
                    end else begin
                        replay_queue.push_back(index);
                    end
                end
            end else begin
                index = return_beat[45:38];
                verdicts++;
                passes += return_beat[37:30] === 8'h00;
                if (!in_flight.exists(index)) begin
                    mismatch($sformatf("verdict beat %012h for no token in flight", return_beat));
                end else begin
                    if (return_beat[37:30] !== expected_code[index] || return_beat[29:0] !== 30'h0) begin
                        mismatch($sformatf("verdict beat %012h, expected code %02h", return_beat,
                                           expected_code[index]));
                    end
                    in_flight.delete(index);
                    expected_code.delete(index);
                end
            end
        end
    end

    task automatic push_token(input request_t request, input domain_state_t state);
        pending.push_back({request.domain, request.epoch, request.rights, request.opcode, request.tag,
                           request.region_page, request.region_pages, request.address, request.length});
        pending_code.push_back(verdict_code(request, state));
    endtask

    task automatic await_returns();
        for (int waited = 0; waited < RETURN_LIMIT && (pending.size() != 0 || beat != 0 || in_flight.num() != 0);
             waited++) begin
            @(negedge core_clk);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    logic          finished = 1'b0;
    domain_state_t keyed_state;
    domain_state_t unkeyed_state;

    task automatic push_tokens(input int count, input logic mixed);
        for (int i = 0; i < count; i++) begin
            if (mixed && i % 5 == 4) begin
                push_token(random_request(NOT_KEYED, unkeyed_state, KIND_PASS), unkeyed_state);
            end else begin
                push_token(random_request(KEYED, keyed_state, i % 5 == 0 ? KIND_PASS
                                                             : $urandom_range(KIND_RANGE_HIGH)), keyed_state);
            end
        end
    endtask

    initial begin
        $assertoff(0, dut);
        wait (core_rst_n);
        $asserton(0, dut);
        checking = 1'b1;
        repeat (SETTLE) @(negedge core_clk);
        dispatching = 1'b1;

        // Keying of one domain
        round_keys = expand_key(KEY);
        rekey(KEYED);
        epoch_write(KEYED, EPOCH_VALUE, CEILING);
        repeat (8) @(negedge core_clk);

        // Tokens, one in five of a domain that is not keyed
        keyed_state   = '{committed: 1'b1, epoch_written: 1'b1, round_keys: round_keys, epoch: EPOCH_VALUE,
                          ceiling: CEILING};
        unkeyed_state = '{committed: 1'b0, epoch_written: 1'b0, round_keys: '0, epoch: 12'h0, ceiling: 3'h0};
        push_tokens(FIRST_TOKENS, 1'b1);
        await_returns();

        // Rekey with the same keys while tokens of the domain are in flight,
        // so that stale tokens come back as replays
        push_tokens(SECOND_TOKENS, 1'b0);
        for (int waited = 0; waited < RETURN_LIMIT && tokens < FIRST_TOKENS + REKEY_AFTER; waited++) begin
            @(negedge core_clk);
        end
        rekey(KEYED);
        await_returns();
        repeat (20) @(negedge core_clk);
        finished = 1'b1;
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    // The RTL's assertions are off until the reset ends, because before the
    // registered reset arrives they see the unknown start state.
    initial begin
        logic passed;
        fork
            wait (finished);
            #(WATCHDOG);
        join_any
        @(negedge core_clk);
        checking = 1'b0;

        $display("X slice: %0d samples unknown over %0d core cycles after reset", unknown_samples, checked_cycles);
        $display("X slice: %0d tokens, %0d verdicts (%0d code 00), %0d replays (%0d sent again), %s", tokens,
                 verdicts, passes, replays, resent,
                 $sformatf("%0d of %0d key commands taken, %0d closes, %0d mismatches", taken, commands, closes,
                           mismatches));
        if (!finished) begin
            $display("X slice: watchdog, the sequence did not finish by %0t ps", $time);
        end
        foreach (names[i]) begin
            if (unknown[i]) begin
                $display("X slice: %s unknown in %0d samples, first at %0t ps, last at %0t ps", names[i], unknown[i],
                         first_unknown[i], last_unknown[i]);
            end
        end

        passed = finished && unknown.sum() == 0 && mismatches == 0 && taken == commands && closes == 2 &&
                 tokens == FIRST_TOKENS + SECOND_TOKENS && verdicts == tokens && in_flight.num() == 0 &&
                 pending.size() == 0 && resent == replays;
        if (passed) begin
            $display("X PASS tve_slice");
        end else begin
            $error("X FAIL tve_slice");
        end
        $finish;
    end

endmodule
