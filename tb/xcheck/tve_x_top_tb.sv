// ============================================================================
// tve_x_top_tb.sv  Unknown control outputs of the top under traffic
// ============================================================================

`timescale 1ps / 1ps

module tve_x_top_tb;

    import tve_tb_pkg::*;

    localparam int CORE_HALF      = 340;
    localparam int RING_HALF      = 2500;
    localparam int FIRST_READ     = 17;
    localparam int REQUESTS       = 32;
    localparam int RESPONSE_LIMIT = 100;
    localparam int CLOSE_POLLS    = 40;
    localparam int REQUEST_LIMIT  = 4000;
    localparam int VERDICT_LIMIT  = 4000;
    localparam int REPORTED       = 5;

    // Each step above has its own limit, so this only catches a hung bench
    localparam longint WATCHDOG   = 400_000_000;

    localparam logic [4:0]   NODE          = 5'h01;
    localparam logic [2:0]   TYPE_READ     = 3'b001;
    localparam logic [2:0]   TYPE_WRITE    = 3'b010;
    localparam logic [2:0]   TYPE_READ_RSP = 3'b101;
    localparam logic [2:0]   TYPE_WRITE_RSP = 3'b110;

    localparam logic [7:0]   ID            = 8'h00;
    localparam logic [7:0]   STATUS        = 8'h01;
    localparam logic [7:0]   KEY_DATA      = 8'h02;
    localparam logic [7:0]   KEY_CMD       = 8'h03;
    localparam logic [7:0]   EPOCH         = 8'h04;
    localparam logic [7:0]   RELEASED      = 8'h05;
    localparam logic [7:0]   SCRATCH       = 8'h06;
    localparam logic [7:0]   UNUSED        = 8'h07;

    localparam logic [31:0]  ID_VALUE      = 32'h5456_4501;
    localparam logic [6:0]   KEYED         = 7'd37;
    localparam logic [6:0]   NOT_KEYED     = 7'd90;
    localparam logic [127:0] KEY           = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
    localparam logic [11:0]  EPOCH_VALUE   = 12'h5a3;
    localparam logic [2:0]   CEILING       = 3'b011;

    // STALE_SEEN exists in A1 only and is set by the stale-epoch requests
    localparam logic [31:0]  STATUS_MASK   = 32'hfffd_ffff;

    logic         core_clk       = 1'b0;
    logic         ring_clk       = 1'b0;
    logic         core_rst_n     = 1'b0;
    logic         ring_rst_n     = 1'b0;
    logic         checking       = 1'b0;
    logic         req_valid      = 1'b0;
    logic [191:0] req_data       = '0;
    logic         ring_in_valid  = 1'b0;
    logic [15:0]  ring_in_data   = '0;
    wire          req_ready;
    wire          verdict_valid;
    wire  [199:0] verdict_data;
    wire          ring_out_valid;
    wire  [15:0]  ring_out_data;
    int           core_reset;
    int           ring_reset;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    // State unknown, inputs idle and known until the resets end
    tve_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_data       (req_data),
        .verdict_valid  (verdict_valid),
        .verdict_ready  (1'b1),
        .verdict_data   (verdict_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (6'd0),
        .scan_out       ()
    );

    // ========================================================================
    // Resets
    // ========================================================================

    // Both pins low from time zero, each released after its chosen length
    initial begin
        if (!$value$plusargs("core_reset=%d", core_reset)) core_reset = 64;
        if (!$value$plusargs("ring_reset=%d", ring_reset)) ring_reset = 16;
        $display("X top: core reset %0d core cycles, ring reset %0d ring cycles", core_reset, ring_reset);
        if (core_reset < 64 || core_reset > 127 || ring_reset < 16 || ring_reset > 25) begin
            $error("X FAIL tve_top: reset lengths outside 64 to 127 core and 16 to 25 ring cycles");
            $finish;
        end
        fork
            begin
                repeat (core_reset) @(posedge core_clk);
                @(negedge core_clk);
                core_rst_n = 1'b1;
            end
            begin
                repeat (ring_reset) @(posedge ring_clk);
                @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
        join
    end

    // ========================================================================
    // Checks
    // ========================================================================

    localparam int REQ_READY      = 0;
    localparam int VERDICT_VALID  = 1;
    localparam int RING_OUT_VALID = 2;
    localparam int VERDICT_DATA   = 3;
    localparam int RING_OUT_DATA  = 4;

    string  names [5] = '{"req_ready", "verdict_valid", "ring_out_valid", "verdict_data", "ring_out_data"};
    int     unknown [5] = '{default: 0};
    longint first_unknown [5];
    longint last_unknown [5];
    int     unknown_core = 0;
    int     unknown_ring = 0;
    int     checked_cycles = 0;

    task automatic note(input int signal, input logic is_unknown);
        if (!is_unknown) return;
        if (unknown[signal] == 0) first_unknown[signal] = $time;
        last_unknown[signal] = $time;
        unknown[signal]++;
    endtask

    // Outputs change on the rising edge, so each cycle is sampled at the
    // falling edge. Data is checked only while its valid is high.
    always @(negedge core_clk) begin
        if (checking) begin
            checked_cycles++;
            note(REQ_READY, $isunknown(req_ready));
            note(VERDICT_VALID, $isunknown(verdict_valid));
            note(VERDICT_DATA, verdict_valid === 1'b1 && $isunknown(verdict_data));
            if ($isunknown({req_ready, verdict_valid})) begin
                if (unknown_core < REPORTED) begin
                    $display("X at %0t ps: req_ready %b verdict_valid %b", $time, req_ready, verdict_valid);
                end
                unknown_core++;
            end
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            note(RING_OUT_VALID, $isunknown(ring_out_valid));
            note(RING_OUT_DATA, ring_out_valid === 1'b1 && $isunknown(ring_out_data));
            if ($isunknown(ring_out_valid)) begin
                if (unknown_ring < REPORTED) begin
                    $display("X at %0t ps: ring_out_valid %b", $time, ring_out_valid);
                end
                unknown_ring++;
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
    // Register ring
    // ========================================================================

    logic [47:0] frames [$];
    logic [15:0] beats [0:2];
    int          beat_count = 0;
    int          frame_length = 0;
    int          accesses = 0;
    int          responses = 0;
    int          missing = 0;
    int          stray = 0;

    // Every frame out of the ring is a node-1 response, since nothing else is sent
    always @(negedge ring_clk) begin
        if (checking && ring_out_valid === 1'b1) begin
            if (beat_count == 0) begin
                frame_length = ring_out_data[15:13] == TYPE_READ_RSP ? 3 : 1;
            end
            beats[beat_count] = ring_out_data;
            beat_count++;
            if (beat_count == frame_length) begin
                frames.push_back({beats[0], frame_length == 3 ? {beats[1], beats[2]} : 32'h0});
                beat_count = 0;
            end
        end
    end

    task automatic send_beat(input logic [15:0] beat);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = beat;
    endtask

    task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic got, output logic [7:0] status, output logic [31:0] read_data);
        logic [47:0] frame;
        if (frames.size() != 0) begin
            mismatch($sformatf("%0d frames with no access outstanding", frames.size()));
            stray += frames.size();
            frames.delete();
        end
        accesses++;
        got       = 1'b0;
        status    = 8'hxx;
        read_data = 32'hx;

        send_beat({write ? TYPE_WRITE : TYPE_READ, NODE, address});
        if (write) begin
            send_beat(data[31:16]);
            send_beat(data[15:0]);
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 16'h0;

        for (int waited = 0; waited < RESPONSE_LIMIT && frames.size() == 0; waited++) begin
            @(negedge ring_clk);
        end
        if (frames.size() == 0) begin
            if (missing < REPORTED) begin
                $display("X no response at %0t ps to the %s of address %02h", $time, write ? "write" : "read",
                         address);
            end
            missing++;
            return;
        end
        frame = frames.pop_front();
        responses++;
        got       = 1'b1;
        status    = frame[39:32];
        read_data = frame[31:0];
        if (frame[47:45] !== (write ? TYPE_WRITE_RSP : TYPE_READ_RSP) || frame[44:40] !== NODE) begin
            mismatch($sformatf("response header %04h to the access of address %02h", frame[47:32], address));
        end
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                  input logic [7:0] expected_status = 8'h00);
        logic        got;
        logic [7:0]  status;
        logic [31:0] read_data;
        access(1'b1, address, data, got, status, read_data);
        if (got && status !== expected_status) begin
            mismatch($sformatf("write of address %02h answered with status %0h", address, status));
        end
    endtask

    task automatic read_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hffff_ffff, input logic [7:0] expected_status = 8'h00);
        logic        got;
        logic [7:0]  status;
        logic [31:0] read_data;
        access(1'b0, address, 32'h0, got, status, read_data);
        if (got && (status !== expected_status || (read_data & mask) !== (expected & mask))) begin
            mismatch($sformatf("read of address %02h gave status %0h data %08h, expected %08h", address, status,
                               read_data, expected));
        end
    endtask

    // ========================================================================
    // Requests and verdicts
    // ========================================================================

    logic [191:0] to_send [$];
    logic [199:0] expected [$];
    logic         offered = 1'b0;
    int           requests = 0;
    int           verdicts = 0;
    int           passes = 0;

    // A request is presented until taken. Ready is sampled just after the
    // inputs change, and holds from there to the rising edge.
    always @(negedge core_clk) begin
        if (offered) begin
            requests++;
            req_valid = 1'b0;
            req_data  = '0;
        end
        if (!req_valid && to_send.size() != 0) begin
            req_valid = 1'b1;
            req_data  = to_send.pop_front();
        end
        #1;
        offered = req_valid && req_ready === 1'b1;
    end

    always @(negedge core_clk) begin
        if (checking && verdict_valid === 1'b1) begin
            verdicts++;
            passes += verdict_data[199:192] === 8'h00;
            if (expected.size() == 0) begin
                mismatch("verdict with no request outstanding");
            end else begin
                if (verdict_data !== expected[0]) begin
                    mismatch($sformatf("verdict code %02h for request %0d, expected %02h", verdict_data[199:192],
                                       verdicts - 1, expected[0][199:192]));
                end
                void'(expected.pop_front());
            end
        end
    end

    task automatic push_request(input request_t request, input domain_state_t state);
        to_send.push_back(request);
        expected.push_back({verdict_code(request, state), request});
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    logic              finished = 1'b0;
    logic [0:31][31:0] round_keys;
    domain_state_t     keyed_state;
    domain_state_t     unkeyed_state;
    int                polls;

    task automatic await_status(input logic [31:0] value);
        logic        got;
        logic [7:0]  status;
        logic [31:0] read_data;
        for (polls = 1; polls <= CLOSE_POLLS; polls++) begin
            access(1'b0, STATUS, 32'h0, got, status, read_data);
            if (!got || (status === 8'h00 && read_data === value)) break;
        end
        if (got && read_data !== value) begin
            mismatch($sformatf("STATUS still %08h after %0d reads, expected %08h", read_data, CLOSE_POLLS, value));
        end
    endtask

    initial begin
        $assertoff(0, dut);
        wait (core_rst_n && ring_rst_n);
        $asserton(0, dut);
        checking = 1'b1;

        // First read, one beat
        repeat (FIRST_READ - 1) @(negedge ring_clk);
        read_register(ID, ID_VALUE);

        // Register accesses
        write_register(SCRATCH, 32'ha5c3_0f1e);
        read_register(SCRATCH, 32'ha5c3_0f1e);
        read_register(STATUS, 32'h0);
        read_register(RELEASED, 32'h0);
        read_register(UNUSED, 32'h0, 32'hffff_ffff, 8'h03);
        write_register(ID, 32'h0);
        read_register(ID, ID_VALUE);

        // Keying of one domain
        round_keys = expand_key(KEY);
        for (int round = 0; round < 32; round++) begin
            write_register(KEY_DATA, round_keys[round]);
            write_register(KEY_CMD, {15'h0, 1'b0, 1'b0, KEYED, 3'b0, 5'(round)});
        end
        read_register(KEY_DATA, round_keys[31]);
        write_register(KEY_CMD, {15'h0, 1'b1, 1'b0, KEYED, 8'h0});
        await_status({16'h0, 1'b0, KEYED, 8'h0});
        write_register(EPOCH, {9'h0, KEYED, 1'b0, CEILING, EPOCH_VALUE});
        read_register(EPOCH, {9'h0, KEYED, 1'b0, CEILING, EPOCH_VALUE});

        // Requests, one in five of a domain that is not keyed
        keyed_state   = '{committed: 1'b1, epoch_written: 1'b1, round_keys: round_keys, epoch: EPOCH_VALUE,
                          ceiling: CEILING};
        unkeyed_state = '{committed: 1'b0, epoch_written: 1'b0, round_keys: '0, epoch: 12'h0, ceiling: 3'h0};
        for (int i = 0; i < REQUESTS; i++) begin
            if (i % 5 == 4) begin
                push_request(random_request(NOT_KEYED, unkeyed_state, KIND_PASS), unkeyed_state);
            end else begin
                push_request(random_request(KEYED, keyed_state, i % 5 == 0 ? KIND_PASS
                                                                 : $urandom_range(KIND_RANGE_HIGH)), keyed_state);
            end
        end
        for (int waited = 0; waited < REQUEST_LIMIT && (to_send.size() != 0 || req_valid); waited++) begin
            @(negedge core_clk);
        end
        for (int waited = 0; waited < VERDICT_LIMIT && verdicts < REQUESTS; waited++) begin
            @(negedge core_clk);
        end

        // Registers after the traffic
        read_register(RELEASED, REQUESTS);
        read_register(STATUS, {16'h0, 1'b0, KEYED, 8'h0}, STATUS_MASK);
        repeat (20) @(negedge ring_clk);
        finished = 1'b1;
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    // The RTL's assertions are off until the resets end, because before the
    // synchronised reset arrives they see the unknown start state.
    initial begin
        logic passed;
        fork
            wait (finished);
            #(WATCHDOG);
        join_any
        @(negedge core_clk);
        checking = 1'b0;

        $display("X top: %0d core and %0d ring samples unknown over %0d core cycles after reset",
                 unknown_core, unknown_ring, checked_cycles);
        $display("X top: %0d responses to %0d ring accesses, %0d of %0d requests taken, %s", responses, accesses,
                 requests, REQUESTS, $sformatf("%0d verdicts (%0d code 00), %0d mismatches", verdicts, passes,
                                               mismatches));
        foreach (names[i]) begin
            if (unknown[i]) begin
                $display("X top: %s unknown in %0d samples, first at %0t ps, last at %0t ps", names[i], unknown[i],
                         first_unknown[i], last_unknown[i]);
            end
        end
        if (!finished) begin
            $display("X top: watchdog, the sequence did not finish by %0t ps", $time);
        end

        passed = finished && unknown.sum() == 0 && missing == 0 && stray == 0 && frames.size() == 0 &&
                 mismatches == 0 && requests == REQUESTS && verdicts == REQUESTS && expected.size() == 0;
        if (passed) begin
            $display("X PASS tve_top");
        end else begin
            $error("X FAIL tve_top");
        end
        $finish;
    end

endmodule
