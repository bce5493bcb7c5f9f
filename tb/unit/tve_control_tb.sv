// ============================================================================
// tve_control_tb.sv  Unit testbench of the control block
// ============================================================================

`timescale 1ps/1ps

`ifdef SYNC_JITTER
// Synchroniser model in which each bit change is taken one cycle late at
// random, as a metastable first flop would, so that bits launched together
// can arrive in different cycles.
module tve_sync2 #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);
    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;
    reg [WIDTH-1:0] late;
    integer i;

    always @(posedge clk) begin
        for (i = 0; i < WIDTH; i = i + 1) begin
            if ((data_in[i] !== stage1[i]) && !late[i] && ($urandom % 2 == 0)) begin
                late[i] <= 1'b1;
            end else begin
                late[i] <= 1'b0;
                stage1[i] <= data_in[i];
            end
        end
        stage2 <= stage1;
    end

    assign data_out = stage2;
endmodule
`endif

module tve_control_tb;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    localparam time RING_HALF = 2500;
    localparam time CORE_HALF = 340;
    localparam time RING_PERIOD = 2 * RING_HALF;
    localparam time CORE_PERIOD = 2 * CORE_HALF;
    int   core_reset_cycles = 64;
    int   ring_reset_cycles = 16;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    int   seed;
    int   errors = 0;
    int   ring_phase;
    int   core_phase;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
        void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
        ring_phase = $urandom_range(0, int'(RING_PERIOD) - 1);
        core_phase = $urandom_range(0, int'(CORE_PERIOD) - 1);
        $display("reset lengths: core %0d cycles, ring %0d cycles", core_reset_cycles, ring_reset_cycles);
        $display("seed %0d, ring phase %0d ps, core phase %0d ps", seed, ring_phase, core_phase);
    end

    initial begin
        #1;
        #(ring_phase);
        forever begin
            #(RING_HALF) ring_clk = ~ring_clk;
        end
    end

    initial begin
        #1;
        #(core_phase);
        forever begin
            #(CORE_HALF) core_clk = ~core_clk;
        end
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
        if (errors > 20) begin
            $fatal(1, "too many errors");
        end
    endtask

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        ring_in_valid = 1'b0;
    logic [15:0] ring_in_data = 16'd0;
    wire         ring_out_valid;
    wire  [15:0] ring_out_data;
    wire         core_reset;
    wire         key_valid;
    logic        key_ready = 1'b1;
    wire         key_commit;
    wire  [6:0]  key_domain;
    wire  [4:0]  key_round;
    wire  [31:0] key_data;
    wire         epoch_valid;
    wire  [6:0]  epoch_domain;
    wire  [11:0] epoch_value;
    wire  [2:0]  epoch_ceiling;
    logic [3:0]  slice_close = 4'd0;
    wire         window_open;
    wire  [6:0]  window_domain;
    logic        verdict_accepted = 1'b0;

    tve_control dut (
        .core_clk         (core_clk),
        .ring_clk         (ring_clk),
        .core_rst_n       (core_rst_n),
        .ring_rst_n       (ring_rst_n),
        .scan_mode        (1'b0),
        .core_reset       (core_reset),
        .core_reset_next  (),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .key_valid        (key_valid),
        .key_ready        (key_ready),
        .key_commit       (key_commit),
        .key_domain       (key_domain),
        .key_round        (key_round),
        .key_data         (key_data),
        .epoch_valid      (epoch_valid),
        .epoch_domain     (epoch_domain),
        .epoch_value      (epoch_value),
        .epoch_ceiling    (epoch_ceiling),
        .slice_close      (slice_close),
        .window_open      (window_open),
        .window_domain    (window_domain),
        .verdict_accepted (verdict_accepted)
    );

    wire ring_reset = dut.ring_reset;

    // ========================================================================
    // Core-side models: slices, verdict port, register reference
    // ========================================================================

    int  key_stall_percent = 0;
    int  key_stall_length = 0;
    int  key_stall_left = 0;
    bit  close_hold = 0;
    int  close_timer [4];
    longint core_edges = 0;

    // reference register state
    logic [31:0] model_scratch;
    logic [31:0] model_key_data;
    logic [21:0] model_epoch;
    logic [31:0] model_released;
    logic        model_refused;
    logic        model_open;
    logic [6:0]  model_domain;
    logic        model_commit_pending;
    logic [3:0]  model_close_seen;
    logic        model_key_pending;
    logic [44:0] model_key_fields;
    logic        model_epoch_pulse;
    logic [21:0] model_epoch_fields;
    bit          model_valid = 0;
    bit          debug = 0;

    // issued commands and what the core did with them
    typedef struct {
        bit          write;
        logic [7:0]  address;
        logic [31:0] data;
        bit          popped;
        bit          expect_known;
        logic [1:0]  expect_status;
        logic [31:0] expect_data;
        longint      last_beat_core_edge;
        longint      pop_core_edge;
    } command_t;

    command_t commands [$];
    int       last_popped = -1;
    int       epoch_latency_max = 0;
    int       epoch_latency_min = 1000;
    int       pops = 0;
    int       key_handshakes = 0;
    int       epoch_pulses = 0;
    int       closes_done = 0;

    function automatic void model_reset();
        model_scratch = 0;
        model_key_data = 0;
        model_epoch = 0;
        model_released = 0;
        model_refused = 0;
        model_open = 0;
        model_domain = 0;
        model_commit_pending = 0;
        model_close_seen = 0;
        model_key_pending = 0;
        model_epoch_pulse = 0;
        model_valid = 1;
        for (int i = 0; i < 4; i++) begin
            close_timer[i] = -1;
        end
    endfunction

    function automatic logic [31:0] model_read(input logic [7:0] address);
        case (address)
            8'h00: return 32'h5456_4501;
            8'h01: return {15'd0, model_refused, 1'b0, model_domain, 6'd0, model_commit_pending, model_open};
            8'h02: return model_key_data;
            8'h04: return {9'd0, model_epoch[21:15], 1'b0, model_epoch[14:0]};
            8'h05: return model_released;
            8'h06: return model_scratch;
            default: return 32'd0;
        endcase
    endfunction

    // Decode each command as the core takes it, and compare every output of
    // the block with the reference in every core cycle.
    always @(posedge core_clk) begin
        core_edges++;

        if (core_reset) begin
            model_reset();
        end else if (model_valid) begin
            // outputs against the reference
            if (key_valid !== model_key_pending) begin
                fail($sformatf("key_valid %b, expected %b", key_valid, model_key_pending));
            end
            if (key_valid && ({key_commit, key_domain, key_round, key_data} !== model_key_fields)) begin
                fail("key fields differ from the accepted command");
            end
            if (epoch_valid !== model_epoch_pulse) begin
                fail($sformatf("epoch_valid %b, expected %b", epoch_valid, model_epoch_pulse));
            end
            if (epoch_valid && ({epoch_domain, epoch_ceiling, epoch_value} !== model_epoch_fields)) begin
                fail("epoch fields differ from the write");
            end
            if ((window_open !== model_open) || (window_domain !== model_domain)) begin
                fail("window state differs from the reference");
            end
            model_epoch_pulse = 0;

            // command taken from the crossing
            if (dut.u_reg_block.command_take) begin
                logic [40:0] command;
                logic        write;
                logic [7:0]  address;
                logic [31:0] word;
                int          index;
                logic [1:0]  status;
                logic [31:0] data;
                bit          pending_answer;
                command = dut.u_reg_block.command_data;
                if (debug) $display("%0t pop %h open %b pending %b", $time, command, model_open, model_commit_pending);
                write = command[40];
                address = command[39:32];
                word = command[31:0];
                pops++;
                index = -1;
                for (int k = commands.size() - 1; k > last_popped; k--) begin
                    if ((commands[k].write == write) && (commands[k].address == address) && (!write || (commands[k].data == word))) begin
                        index = k;
                        break;
                    end
                end
                if (index < 0) begin
                    fail($sformatf("core took a command that was not issued or was taken before: %h", command));
                end else begin
                    if (index != commands.size() - 1) begin
                        fail($sformatf("core took command %0d while %0d is the newest", index, commands.size() - 1));
                    end
                    last_popped = index;
                    commands[index].popped = 1;
                    commands[index].pop_core_edge = core_edges;
                    if (write && (address == 8'h04)) begin
                        int latency;
                        latency = int'(core_edges - commands[index].last_beat_core_edge);
                        if (latency > epoch_latency_max) epoch_latency_max = latency;
                        if (latency < epoch_latency_min) epoch_latency_min = latency;
                    end
                end

                status = 0;
                data = 0;
                if (address > 8'h06) begin
                    status = 3;
                end else if (!write) begin
                    data = model_read(address);
                end else begin
                    case (address)
                        8'h01: if (word[16]) model_refused = 0;
                        8'h02: model_key_data = word;
                        8'h03: begin
                            if (model_commit_pending || (model_open && (word[14:8] != model_domain)) || (word[16] && !model_open)) begin
                                status = 1;
                                model_refused = 1;
                            end else begin
                                model_key_pending = 1;
                                model_key_fields = {word[16], word[14:8], word[4:0], model_key_data};
                                model_open = 1;
                                model_domain = word[14:8];
                                model_commit_pending = word[16];
                            end
                        end
                        8'h04: begin
                            model_epoch = {word[22:16], word[14:0]};
                            model_epoch_pulse = 1;
                            model_epoch_fields = {word[22:16], word[14:0]};
                        end
                        8'h06: model_scratch = word;
                        default: ;
                    endcase
                end
                if (index >= 0) begin
                    commands[index].expect_known = 1;
                    commands[index].expect_status = status;
                    commands[index].expect_data = data;
                end
            end

            // slice and verdict events, after the decode that saw the old state
            if (key_valid && key_ready) begin
                key_handshakes++;
                model_key_pending = 0;
                if (key_commit) begin
                    for (int i = 0; i < 4; i++) begin
                        close_timer[i] = $urandom_range(1, 40);
                    end
                end
            end
            for (int i = 0; i < 4; i++) begin
                if (slice_close[i] && model_commit_pending) begin
                    model_close_seen[i] = 1;
                end
            end
            if (model_commit_pending && (model_close_seen == 4'hf)) begin
                model_open = 0;
                model_commit_pending = 0;
                model_close_seen = 0;
                closes_done++;
            end
            if (verdict_accepted) begin
                model_released++;
            end

        end
    end

    // slice and verdict stimulus
    always @(posedge core_clk) begin
        logic [3:0] close_next;
        close_next = 0;
        if (core_reset) begin
            key_ready <= 1'b1;
            key_stall_left = 0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                if ((close_timer[i] > 0) && !close_hold) begin
                    close_timer[i]--;
                    if (close_timer[i] == 0) begin
                        close_next[i] = 1;
                        close_timer[i] = -1;
                    end
                end
            end
            if (key_stall_left > 0) begin
                key_stall_left--;
                key_ready <= 1'b0;
            end else if ($urandom_range(0, 99) < key_stall_percent) begin
                key_stall_left = $urandom_range(1, key_stall_length);
                key_ready <= 1'b0;
            end else begin
                key_ready <= 1'b1;
            end
        end
        slice_close <= close_next;
        verdict_accepted <= ($urandom_range(0, 3) == 0);
    end

    // ========================================================================
    // Ring master: driver
    // ========================================================================

    bit          pass_enable = 0;
    int          pass_percent = 30;
    int          gap_percent = 10;
    bit          strict_pass_latency = 0;
    logic [15:0] request_beats [$];
    bit          request_sent;
    time         request_last_time;
    longint      request_last_core_edge;
    logic [15:0] frame [$];
    bit          frame_local;
    logic [15:0] expect_beats [$];
    time         expect_times [$];
    int          pass_sent = 0;
    int          pass_seen = 0;
    int          pass_counter = 0;

    function automatic void new_pass_frame();
        logic [2:0] kind;
        logic [4:0] node;
        int         length;
        kind = 3'($urandom_range(0, 7));
        node = 5'($urandom_range(2, 31));
        frame.delete();
        if ((kind == 3'b101) && ($urandom_range(0, 3) == 0)) begin
            // a response of this node on its way back passes through
            frame.push_back({3'b101, 5'h01, 8'hA5});
        end else begin
            frame.push_back({kind, node, 8'(pass_counter)});
        end
        length = ((kind == 3'b010) || (kind == 3'b101)) ? 3 : 1;
        for (int i = 1; i < length; i++) begin
            frame.push_back(16'(pass_counter * 7 + i));
        end
        pass_counter++;
        frame_local = 0;
    endfunction

    initial begin
        forever begin
            @(negedge ring_clk);
            if (!ring_rst_n || ring_reset) begin
                frame.delete();
                ring_in_valid = 1'b0;
            end else begin
                if (frame.size() == 0) begin
                    if ((request_beats.size() != 0) && (!pass_enable || ($urandom_range(0, 1) == 0))) begin
                        frame = request_beats;
                        request_beats.delete();
                        frame_local = 1;
                    end else if (pass_enable && ($urandom_range(0, 99) < pass_percent)) begin
                        new_pass_frame();
                    end
                end
                if ((frame.size() != 0) && !((frame.size() != 0) && pass_enable && ($urandom_range(0, 99) < gap_percent))) begin
                    ring_in_valid = 1'b1;
                    ring_in_data = frame[0];
                    if (!frame_local) begin
                        expect_beats.push_back(frame[0]);
                        expect_times.push_back($time + RING_HALF);
                        pass_sent++;
                    end
                    void'(frame.pop_front());
                    if (frame_local && (frame.size() == 0)) begin
                        fork
                            begin
                                @(posedge ring_clk);
                                request_last_time = $time;
                                request_last_core_edge = core_edges;
                                request_sent = 1;
                            end
                        join_none
                    end
                end else begin
                    ring_in_valid = 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Ring master: monitor
    // ========================================================================

    int          out_remaining = 0;
    bit          out_response = 0;
    logic [15:0] out_header;
    logic [15:0] out_high;
    bit          response_ready_flag = 0;
    logic [15:0] response_header;
    logic [31:0] response_data;
    time         response_time;
    bit          access_open = 0;

    // outputs are unknown until the power-up reset has reached the ring stop
    bit powered_up = 0;

    always @(posedge ring_clk) begin
        if (!powered_up) begin
            powered_up = ring_reset;
        end else if (ring_reset) begin
            out_remaining = 0;
            out_response = 0;
            if (ring_out_valid !== 1'b0) begin
                fail("ring_out_valid high during ring reset");
            end
        end else if (ring_out_valid === 1'b1) begin
            if (out_remaining == 0) begin
                logic [2:0] kind;
                kind = ring_out_data[15:13];
                out_remaining = ((kind == 3'b010) || (kind == 3'b101)) ? 2 : 0;
                out_response = (ring_out_data[12:8] == 5'h01) && ((kind == 3'b101) || (kind == 3'b110)) && (ring_out_data[7:0] != 8'hA5);
                out_header = ring_out_data;
                if (out_response) begin
                    response_time = $time;
                end
            end else begin
                out_remaining--;
            end

            if (!out_response) begin
                if (expect_beats.size() == 0) begin
                    fail($sformatf("unexpected pass-through beat %h", ring_out_data));
                end else begin
                    if (ring_out_data !== expect_beats[0]) begin
                        fail($sformatf("pass-through beat %h, expected %h", ring_out_data, expect_beats[0]));
                    end
                    if (strict_pass_latency && ($time - expect_times[0] != RING_PERIOD)) begin
                        fail($sformatf("pass-through latency %0t", $time - expect_times[0]));
                    end
                    void'(expect_beats.pop_front());
                    void'(expect_times.pop_front());
                    pass_seen++;
                end
            end else begin
                if (out_remaining == 1) begin
                    out_high = ring_out_data;
                end
                if (out_remaining == 0) begin
                    if (!access_open || response_ready_flag) begin
                        fail($sformatf("response %h with no access outstanding", out_header));
                    end
                    response_header = out_header;
                    response_data = (out_header[15:13] == 3'b101) ? {out_high, ring_out_data} : 32'd0;
                    response_ready_flag = 1;
                end
            end
        end
    end

    // ========================================================================
    // Ring master: accesses
    // ========================================================================

    int  ring_reset_count = 0;
    int  latency_read_min = 1000;
    int  latency_read_max = 0;
    int  latency_write_min = 1000;
    int  latency_write_max = 0;
    bit  measure_latency = 0;
    bit  status2_allowed = 0;
    int  status_count [4];
    int  lost_count = 0;

    int  buffer_peak = 0;

    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_reset_count++;
        end
        if (powered_up && (int'(dut.u_ring_stop.buffer_count) > buffer_peak)) begin
            buffer_peak = int'(dut.u_ring_stop.buffer_count);
        end
    end

    // Returns status, or -1 when the response was lost to a ring reset.
    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output int status, output logic [31:0] read_data);
        command_t entry;
        int       resets_before;
        int       wait_cycles;
        int       latency;
        entry = '{write: write, address: address, data: data, popped: 0, expect_known: 0,
                  expect_status: 0, expect_data: 0, last_beat_core_edge: 0, pop_core_edge: 0};
        commands.push_back(entry);
        resets_before = ring_reset_count;
        request_sent = 0;
        response_ready_flag = 0;
        access_open = 1;
        if (write) begin
            request_beats = '{{3'b010, 5'h01, address}, data[31:16], data[15:0]};
        end else begin
            request_beats = '{{3'b001, 5'h01, address}};
        end
        status = -1;
        read_data = 0;
        wait_cycles = 0;
        while (!response_ready_flag && (ring_reset_count == resets_before) && (wait_cycles < 3000)) begin
            @(posedge ring_clk);
            #1;
            if (request_sent && (commands[$].last_beat_core_edge == 0)) begin
                commands[$].last_beat_core_edge = request_last_core_edge;
            end
            wait_cycles++;
        end
        access_open = 0;
        if (ring_reset_count != resets_before) begin
            lost_count++;
            request_beats.delete();
            return;
        end
        if (!response_ready_flag) begin
            fail($sformatf("no response to %s of %h", write ? "write" : "read", address));
            return;
        end
        response_ready_flag = 0;
        if ((response_header[15:13] != (write ? 3'b110 : 3'b101)) || (response_header[12:8] != 5'h01) || (response_header[7:2] != 0)) begin
            fail($sformatf("bad response header %h", response_header));
        end
        status = int'(response_header[1:0]);
        read_data = response_data;
        status_count[status]++;

        if (status == 2) begin
            if (!status2_allowed) begin
                fail($sformatf("status 2 with no reset near %s of %h", write ? "write" : "read", address));
            end
        end else if (!commands[$].popped) begin
            fail($sformatf("status %0d for a command that the core never took", status));
        end else if ((status != int'(commands[$].expect_status)) || (!write && (read_data !== commands[$].expect_data))) begin
            fail($sformatf("%s %h: status %0d data %h, expected %0d %h", write ? "write" : "read", address,
                           status, read_data, commands[$].expect_status, commands[$].expect_data));
        end

        if (measure_latency) begin
            latency = int'((response_time - request_last_time) / RING_PERIOD);
            if (write) begin
                if (latency < latency_write_min) latency_write_min = latency;
                if (latency > latency_write_max) latency_write_max = latency;
            end else begin
                if (latency < latency_read_min) latency_read_min = latency;
                if (latency > latency_read_max) latency_read_max = latency;
            end
        end
    endtask

    int          unique_value = 1;
    int          status;
    logic [31:0] rdata;

    task automatic expect_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 input int expected_status, input logic [31:0] expected_data);
        access(write, address, data, status, rdata);
        if ((status != expected_status) || (!write && (rdata !== expected_data))) begin
            fail($sformatf("directed %s %h: status %0d data %h, expected %0d %h", write ? "write" : "read",
                           address, status, rdata, expected_status, expected_data));
        end
    endtask

    task automatic random_access();
        int choice;
        logic [31:0] word;
        choice = $urandom_range(0, 99);
        word = unique_value++;
        if (choice < 15) begin
            access(1, 8'h06, word, status, rdata);
        end else if (choice < 30) begin
            access(0, 8'($urandom_range(0, 7)), 0, status, rdata);
        end else if (choice < 45) begin
            access(1, 8'h04, {9'd0, 7'($urandom_range(0, 127)), 1'b0, word[14:0]}, status, rdata);
        end else if (choice < 55) begin
            access(1, 8'h02, word, status, rdata);
        end else if (choice < 80) begin
            // round-key write or commit for one of two domains
            access(1, 8'h03, {15'd0, ($urandom_range(0, 3) == 0), 1'b0, 7'($urandom_range(5, 6)), 3'd0, 5'($urandom_range(0, 31))}, status, rdata);
        end else if (choice < 85) begin
            access(1, 8'h01, 32'h0001_0000, status, rdata);
        end else if (choice < 90) begin
            access(1, 8'($urandom_range(7, 255)), word, status, rdata);
        end else begin
            access(0, 8'h06, 0, status, rdata);
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic wait_pass_drained();
        int guard;
        pass_enable = 0;
        guard = 0;
        while (((frame.size() != 0) || (expect_beats.size() != 0)) && (guard < 200)) begin
            @(posedge ring_clk);
            guard++;
        end
        if (guard >= 200) begin
            fail("pass-through traffic did not drain");
        end
    endtask

    // kind 0 ring alone, 1 core alone, 2 both
    task automatic pulse_reset(input int kind, input int extra_ring, input int extra_core);
        fork
            if (kind != 1) begin
                ring_rst_n = 1'b0;
                repeat (ring_reset_cycles + extra_ring) #(RING_PERIOD);
                ring_rst_n = 1'b1;
            end
            if (kind != 0) begin
                core_rst_n = 1'b0;
                repeat (core_reset_cycles + extra_core) #(CORE_PERIOD);
                core_rst_n = 1'b1;
            end
        join
    endtask

    // ========================================================================
    // Test sequence
    // ========================================================================

    // ring cycles from core_rst_n rising to node 1 being served again
    time core_release_time = 0;
    bit  measure_core_ready = 0;
    int  core_ready_min = 1000;
    int  core_ready_max = 0;

    always @(posedge core_rst_n) begin
        core_release_time = $time;
    end

    // core cycles from core_rst_n falling to the pointers of both sides cleared
    time core_assert_time = 0;
    int  core_clear_max = 0;
    bit  core_clear_wait = 0;

    always @(negedge core_rst_n) begin
        core_assert_time = $time;
        core_clear_wait = 1;
    end

    always @(posedge core_clk) begin
        int cycles;
        if (core_clear_wait && dut.u_handshake.core_clear) begin
            cycles = int'(($time - core_assert_time + CORE_PERIOD - 1) / CORE_PERIOD);
            if (cycles > core_clear_max) core_clear_max = cycles;
            core_clear_wait = 0;
            if (core_rst_n) begin
                fail($sformatf("crossing cleared %0d core cycles after core_rst_n fell, after it rose", cycles));
            end
        end
    end

    always @(posedge dut.ring_run) begin
        int cycles;
        if (measure_core_ready) begin
            cycles = int'(($time - core_release_time + RING_PERIOD - 1) / RING_PERIOD);
            if (cycles < core_ready_min) core_ready_min = cycles;
            if (cycles > core_ready_max) core_ready_max = cycles;
            measure_core_ready = 0;
        end
    end

    initial begin
        int reads;
        model_valid = 0;
        for (int i = 0; i < 4; i++) begin
            close_timer[i] = -1;
        end

        // power-up: both resets together at their minimum lengths
        #(3 * RING_PERIOD);
        fork
            begin
                repeat (ring_reset_cycles) #(RING_PERIOD);
                ring_rst_n = 1'b1;
            end
            begin
                repeat (core_reset_cycles) #(CORE_PERIOD);
                core_rst_n = 1'b1;
            end
        join
        repeat (12) @(posedge ring_clk);

        // directed register checks
        measure_latency = 1;
        expect_access(0, 8'h00, 0, 0, 32'h5456_4501);
        expect_access(1, 8'h06, 32'hCAFE_0001, 0, 0);
        expect_access(0, 8'h06, 0, 0, 32'hCAFE_0001);
        expect_access(0, 8'h07, 0, 3, 0);
        expect_access(1, 8'h80, 32'h1, 3, 0);
        expect_access(0, 8'h03, 0, 0, 0);
        expect_access(1, 8'h03, 32'h0001_0500, 1, 0);
        expect_access(0, 8'h01, 0, 0, 32'h0001_0000);
        expect_access(1, 8'h01, 32'h0003_0000, 0, 0);
        expect_access(0, 8'h01, 0, 0, 32'h0000_0000);
        expect_access(1, 8'h02, 32'h1111_2222, 0, 0);
        expect_access(1, 8'h03, 32'h0000_0503, 0, 0);
        expect_access(0, 8'h01, 0, 0, 32'h0000_0501);
        expect_access(1, 8'h03, 32'h0000_0601, 1, 0);
        expect_access(1, 8'h04, 32'h0055_7ABC, 0, 0);
        expect_access(0, 8'h04, 0, 0, 32'h0055_7ABC);
        close_hold = 1;
        expect_access(1, 8'h03, 32'h0001_0500, 0, 0);
        expect_access(1, 8'h03, 32'h0000_0504, 1, 0);
        expect_access(1, 8'h03, 32'h0001_0500, 1, 0);
        expect_access(0, 8'h01, 0, 0, 32'h0001_0503);
        expect_access(1, 8'h04, 32'h0005_0123, 0, 0);
        close_hold = 0;
        repeat (20) @(posedge ring_clk);
        expect_access(0, 8'h01, 0, 0, 32'h0001_0500);
        expect_access(1, 8'h01, 32'h0001_0000, 0, 0);
        expect_access(1, 8'h03, 32'h0001_0700, 1, 0);
        for (int i = 0; i < 200; i++) begin
            random_access();
        end
        measure_latency = 0;
        $display("register latency in ring cycles, last request beat to response header: read %0d..%0d, write %0d..%0d",
                 latency_read_min, latency_read_max, latency_write_min, latency_write_max);

        // pass-through alone keeps exactly one cycle of latency
        strict_pass_latency = 1;
        pass_enable = 1;
        repeat (400) @(posedge ring_clk);
        wait_pass_drained();
        strict_pass_latency = 0;

        // mixed traffic with slow key acceptance
        pass_enable = 1;
        pass_percent = 90;
        key_stall_percent = 20;
        key_stall_length = 300;
        for (int i = 0; i < 400; i++) begin
            random_access();
        end
        pass_percent = 30;

        // saturated ring: responses wait for idle input cycles to make room
        pass_percent = 100;
        gap_percent = 3;
        key_stall_percent = 0;
        for (int i = 0; i < 60; i++) begin
            if (i % 4 == 3) begin
                access(1, 8'h06, unique_value++, status, rdata);
            end else begin
                access(0, 8'($urandom_range(0, 6)), 0, status, rdata);
            end
        end
        pass_percent = 30;
        gap_percent = 10;
        key_stall_percent = 20;

        // each reset alone and both together, swept over the crossing
        status2_allowed = 1;
        for (int i = 0; i < 360; i++) begin
            int kind;
            int delay;
            int extra_ring;
            int extra_core;
            kind = i % 3;
            delay = (i * 211) % 40000;
            extra_ring = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 20) : 0;
            extra_core = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 100) : 0;
            if (kind != 1) begin
                wait_pass_drained();
            end else begin
                pass_enable = 1;
            end
            request_sent = 0;
            fork
                random_access();
                begin
                    wait (request_sent);
                    #(delay);
                    measure_core_ready = (kind == 1);
                    pulse_reset(kind, extra_ring, extra_core);
                end
            join

            // access in the first cycle after the reset
            if (kind == 0) begin
                wait (ring_rst_n);
                while (ring_reset) begin
                    @(posedge ring_clk);
                    #1;
                end
                access(0, 8'h06, 0, status, rdata);
                if (status != 0) begin
                    fail($sformatf("first access after a ring reset: status %0d", status));
                end
            end else begin
                wait (core_rst_n && ring_rst_n);
                while (ring_reset) @(posedge ring_clk);
                reads = 0;
                do begin
                    access(0, 8'h06, 0, status, rdata);
                    reads++;
                end while ((status == 2) && (reads < 40));
                if (status != 0) begin
                    fail("node never served after a core reset");
                end
            end
            for (int j = 0; j < 3; j++) begin
                random_access();
            end
        end
        wait_pass_drained();

        // final state and counts
        for (int i = 0; i < 20; i++) begin
            random_access();
        end
        repeat (50) @(posedge ring_clk);
        if (expect_beats.size() != 0) begin
            fail("pass-through beats lost");
        end
        $display("pass-through beats sent %0d, seen %0d, elastic buffer peak %0d", pass_sent, pass_seen, buffer_peak);
        $display("commands %0d, taken by the core %0d, key handshakes %0d, windows closed %0d",
                 commands.size(), pops, key_handshakes, closes_done);
        $display("responses: status 0 %0d, 1 %0d, 2 %0d, 3 %0d, lost to ring reset %0d",
                 status_count[0], status_count[1], status_count[2], status_count[3], lost_count);
        $display("core_rst_n falling to both FIFOs cleared: at most %0d core cycles", core_clear_max);
        $display("core_rst_n rising to node 1 served: %0d..%0d ring cycles", core_ready_min, core_ready_max);
        $display("epoch write, ring edge of last beat to core edge of FIFO read: %0d..%0d core cycles",
                 epoch_latency_min, epoch_latency_max);
        if (errors == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $fatal(1, "FAIL: %0d errors", errors);
        end
    end

    initial begin
        #(200_000_000);
        $fatal(1, "watchdog");
    end

endmodule
