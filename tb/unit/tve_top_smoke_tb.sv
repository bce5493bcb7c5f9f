// ============================================================================
// tve_top_smoke_tb.sv  Smoke test of the top-level datapath
// ============================================================================

`timescale 1ps/1ps

module tve_top_smoke_tb;

    // +stub selects the exact verdict code of the slice stand-in; with the real
    // slices no domain is keyed, so every live verdict carries code 8'h20.
    bit stub_codes;

    // ------------------------------------------------------------------------
    // Clocks and device
    // ------------------------------------------------------------------------

    logic         core_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         req_valid = 1'b0;
    wire          req_ready;
    logic [191:0] req_data = '0;
    wire          verdict_valid;
    logic         verdict_ready = 1'b0;
    wire  [199:0] verdict_data;
    logic         ring_in_valid = 1'b0;
    logic [15:0]  ring_in_data = '0;
    wire          ring_out_valid;
    wire  [15:0]  ring_out_data;
    wire  [5:0]   scan_out;

    always #340 core_clk = ~core_clk;
    always #2500 ring_clk = ~ring_clk;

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
        .scan_in        (6'b000000),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    typedef struct {
        logic [191:0] request;
        longint       accepted;
    } held_t;

    held_t  held[$];
    longint cycle;
    longint accepted_count;
    longint released_count;
    longint revoked_count;
    longint errors;
    longint max_latency;
    longint flushed_count;
    longint     bump_cycle[$];
    logic [6:0] bump_domain[$];

    initial begin
        cycle = 0;
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
        if (dut.u_control.epoch_valid) begin
            bump_cycle.push_back(cycle);
            bump_domain.push_back(dut.u_control.epoch_domain);
        end
    end

    // only a request of a bumped domain accepted up to two cycles after
    // control's decoded epoch write may be revoked
    function automatic bit may_revoke(input logic [6:0] domain, input longint accepted);
        for (int i = 0; i < bump_cycle.size(); i++) begin
            if (bump_domain[i] == domain && accepted <= bump_cycle[i] + 2) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic logic [7:0] expected_code(input logic [191:0] request);
        if (stub_codes) begin
            return {3'b000, request[20:16]};
        end
        return 8'h20;
    endfunction

    // A core reset drops every request held at the edge at which it asserts.
    always @(posedge core_clk) begin
        if (dut.core_reset && held.size() != 0) begin
            flushed_count <= flushed_count + held.size();
            held.delete();
        end
    end

    always @(posedge core_clk) begin
        if (req_valid && req_ready) begin
            held.push_back('{request: req_data, accepted: cycle});
            accepted_count <= accepted_count + 1;
        end
        if (verdict_valid && verdict_ready) begin
            held_t expect_entry;
            longint latency;
            if (held.size() == 0) begin
                $error("verdict with nothing held");
                errors <= errors + 1;
            end else begin
                expect_entry = held.pop_front();
                latency = cycle - expect_entry.accepted;
                if (latency > max_latency) begin
                    max_latency <= latency;
                end
                if (verdict_data[191:0] !== expect_entry.request) begin
                    $error("verdict out of order or corrupted at cycle %0d", cycle);
                    errors <= errors + 1;
                end else if (verdict_data[199:192] == 8'h40) begin
                    revoked_count <= revoked_count + 1;
                    if (!may_revoke(expect_entry.request[159:153], expect_entry.accepted)) begin
                        $error("request wrongly revoked at cycle %0d", cycle);
                        errors <= errors + 1;
                    end
                end else if (verdict_data[199:192] !== expected_code(expect_entry.request)) begin
                    $error("wrong code %h at cycle %0d", verdict_data[199:192], cycle);
                    errors <= errors + 1;
                end
            end
            released_count <= released_count + 1;
        end
    end

    // replay queue traffic of the rekey phase
    longint parked_count;
    longint replayed_count;

    always @(posedge core_clk) begin
        if (dut.u_replay_queue.park_write) begin
            parked_count <= parked_count + 1;
        end
        if (dut.u_replay_queue.staged_pop != 4'h0) begin
            replayed_count <= replayed_count + 1;
        end
    end

    // presented verdicts hold still until taken or withdrawn by a core
    // reset, and nothing moves in reset
    logic         valid_before;
    logic         ready_before;
    logic [199:0] data_before;

    always @(posedge core_clk) begin
        valid_before <= verdict_valid;
        ready_before <= verdict_ready;
        data_before  <= verdict_data;
        if (valid_before && !ready_before && !dut.core_reset && (!verdict_valid || verdict_data !== data_before)) begin
            $error("verdict changed before it was accepted at cycle %0d", cycle);
            errors <= errors + 1;
        end
        if (dut.core_reset && (req_ready || verdict_valid)) begin
            $error("handshake offered during core reset");
            errors <= errors + 1;
        end
    end

    // The port gates use their own copies of the core reset flop, which must
    // follow core_reset edge for edge, so no transfer happens from the edge
    // at which reset asserts.
    always @(posedge core_clk) begin
        if (cycle > 4 && (dut.u_ingress.port_reset !== dut.core_reset || dut.u_release.port_reset !== dut.core_reset)) begin
            $error("a port reset copy differs from core_reset at cycle %0d", cycle);
            errors <= errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    logic [6:0] domains [4] = '{7'd1, 7'd2, 7'd3, 7'd5};

    function automatic logic [191:0] random_request(input logic [6:0] domain);
        logic [191:0] request;
        request = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        request[159:153] = domain;
        return request;
    endfunction

    task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
        logic [15:0] beats [3];
        beats[0] = {3'b010, 5'h01, address};
        beats[1] = value[31:16];
        beats[2] = value[15:0];
        for (int i = 0; i < 3; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = beats[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        while (!(ring_out_valid && ring_out_data[15:13] == 3'b110)) begin
            @(posedge ring_clk);
        end
        if (ring_out_data[7:0] != 8'd0) begin
            $error("ring write to %h answered with status %0d", address, ring_out_data[7:0]);
            errors = errors + 1;
        end
    endtask

    // one request per cycle while enabled, the domain drawn from a small set
    bit     traffic;
    bit     random_ready;
    bit     random_valid;
    int     domain_weight_five;

    bit     single_shot;

    always @(negedge core_clk) begin
        if (single_shot) begin
            single_shot = 0;
            req_valid = 1'b1;
            req_data  = random_request(7'd1);
        end else if (traffic) begin
            if (!req_valid || req_ready_seen) begin
                if (!random_valid || ($urandom % 4 != 0)) begin
                    logic [6:0] domain;
                    domain = ($urandom % 100 < domain_weight_five) ? 7'd5 : domains[$urandom % 3];
                    req_valid = 1'b1;
                    req_data  = random_request(domain);
                end else begin
                    req_valid = 1'b0;
                end
            end
        end else if (!req_valid || req_ready_seen) begin
            req_valid = 1'b0;
        end
        verdict_ready = random_ready ? ($urandom % 3 != 0) : 1'b1;
    end

    // the handshake of the edge just passed
    logic req_ready_seen;

    always @(posedge core_clk) begin
        req_ready_seen <= req_ready;
    end

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic drain();
        int guard;
        guard = 0;
        @(posedge core_clk);
        while (held.size() != 0 && guard < 5000) begin
            @(posedge core_clk);
            guard++;
        end
        if (held.size() != 0) begin
            $error("%0d requests never got a verdict", held.size());
            errors = errors + 1;
        end
    endtask

    longint window_start;
    longint window_released;
    longint window_accepted;

    // fewest dispatch credits left on any link during the full-rate window,
    // which shows how much of the inject buffer the credit loop uses
    bit     credit_watch;
    int     credit_low;

    always @(posedge core_clk) begin
        if (credit_watch) begin
            for (int link = 0; link < 4; link++) begin
                if (dut.u_distributor.credit[link] < credit_low) begin
                    credit_low <= dut.u_distributor.credit[link];
                end
            end
        end
    end

    initial begin
        stub_codes = $test$plusargs("stub");
        parked_count = 0;
        replayed_count = 0;
        accepted_count = 0;
        released_count = 0;
        revoked_count = 0;
        errors = 0;
        max_latency = 0;
        flushed_count = 0;
        traffic = 0;
        single_shot = 0;
        random_ready = 0;
        random_valid = 0;
        domain_weight_five = 0;

        // resets at their minimum lengths
        repeat (20) @(posedge ring_clk);
        ring_rst_n = 1'b1;
        wait_cycles(80);
        core_rst_n = 1'b1;
        wait_cycles(200);

        // uncontended latency
        single_shot = 1;
        wait_cycles(4);
        drain();
        wait_cycles(1);
        $display("FIGURE smoke_latency_cycles %0d", max_latency);

        // sustained full rate
        traffic = 1;
        wait_cycles(1000);
        window_start = cycle;
        window_released = released_count;
        window_accepted = accepted_count;
        credit_low = 99;
        credit_watch = 1;
        wait_cycles(2000);
        credit_watch = 0;
        $display("fewest dispatch credits left in the window: %0d of %0d", credit_low, dut.u_distributor.INJECT_DEPTH);
        $display("FIGURE smoke_tokens_per_kcycle %0d (accepted %0d)",
                 (released_count - window_released) * 1000 / (cycle - window_start),
                 (accepted_count - window_accepted) * 1000 / (cycle - window_start));
        if ((released_count - window_released) * 1000 / (cycle - window_start) < 1000) begin
            $error("throughput below one verdict per cycle");
            errors = errors + 1;
        end

        // random backpressure on both ports
        random_ready = 1;
        random_valid = 1;
        wait_cycles(2000);
        random_ready = 0;
        random_valid = 0;

        // epoch bumps under load, with and without backpressure
        for (int bump = 0; bump < 8; bump++) begin
            random_ready = (bump % 2 == 1);
            ring_write(8'h04, {9'd0, domains[bump % 3], 1'b0, 3'b111, 12'(bump)});
            wait_cycles($urandom % 50);
        end
        random_ready = 0;
        wait_cycles(300);
        $display("revoked after the bump: %0d", revoked_count);
        if (revoked_count == 0) begin
            $error("the bump revoked nothing");
            errors = errors + 1;
        end

        // rekey window on domain 5, which then carries most of the traffic
        domain_weight_five = 70;
        ring_write(8'h02, 32'h0123_4567);
        ring_write(8'h03, {15'd0, 1'b0, 1'b0, 7'd5, 3'd0, 5'd0});
        wait_cycles(600);
        ring_write(8'h03, {15'd0, 1'b1, 1'b0, 7'd5, 3'd0, 5'd0});
        wait_cycles(600);
        domain_weight_five = 0;

        // core reset alone in mid-traffic, with verdicts waiting
        random_ready = 1;
        wait_cycles(300);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        wait_cycles(64);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        random_ready = 0;
        wait_cycles(300);

        traffic = 0;
        wait_cycles(4);
        drain();
        $display("accepted %0d released %0d flushed %0d revoked %0d max latency %0d", accepted_count, released_count, flushed_count, revoked_count, max_latency);
        $display("parked %0d replayed %0d", parked_count, replayed_count);
        if (stub_codes && (parked_count == 0 || replayed_count == 0)) begin
            $error("the rekey phase parked or replayed nothing");
            errors = errors + 1;
        end
        if (flushed_count == 0) begin
            $error("the core reset dropped no held request");
            errors = errors + 1;
        end
        if (errors == 0 && accepted_count == released_count + flushed_count) begin
            $display("SMOKE PASS");
        end else begin
            $display("SMOKE FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #50ms;
        $display("SMOKE FAIL (watchdog)");
        $finish;
    end

endmodule
