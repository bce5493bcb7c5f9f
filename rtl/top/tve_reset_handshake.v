// ============================================================================
// tve_reset_handshake.v  Stop and clear handshake for the crossing FIFOs
// ============================================================================

module tve_reset_handshake (
    // core side
    input  wire core_clk,
    input  wire core_reset,
    output wire core_run,
    output wire core_clear,

    // ring side
    input  wire ring_clk,
    input  wire ring_reset,
    output wire ring_run,
    output wire ring_clear
);

    localparam [2:0] CORE_RUN     = 3'd0;
    localparam [2:0] CORE_STOP    = 3'd1;
    localparam [2:0] CORE_CLEAR   = 3'd2;
    localparam [2:0] CORE_HOLD    = 3'd3;
    localparam [2:0] CORE_RELEASE = 3'd4;

    reg  [2:0] core_state;
    reg  [2:0] core_state_next;
    reg        flush;
    wire       flush_next;
    wire       request_seen;
    wire       ack_seen;
    wire       stopped_in_reset;
    reg  [2:0] stopped_history;
    wire       hold_outright;

    reg        ring_stopped;
    reg        ring_running;
    reg  [1:0] ring_settle;
    reg        ring_request;
    reg        ring_reset_previous;
    wire       flush_seen;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    tve_sync2 #(.WIDTH(1)) u_request_sync (
        .clk      (core_clk),
        .data_in  (ring_request),
        .data_out (request_seen)
    );

    tve_sync2 #(.WIDTH(1)) u_ack_sync (
        .clk      (core_clk),
        .data_in  (ring_stopped),
        .data_out (ack_seen)
    );

    // Core reset is an input of this state machine rather than its reset, so
    // the handshake can run to completion while the core is still in reset.
    always @(*) begin
        core_state_next = core_state;
        case (core_state)
            CORE_RUN: begin
                if (core_reset | request_seen) begin
                    core_state_next = CORE_STOP;
                end
            end
            CORE_STOP: begin
                if (ack_seen) begin
                    core_state_next = CORE_CLEAR;
                end
            end
            CORE_CLEAR: begin
                core_state_next = CORE_HOLD;
            end
            CORE_HOLD: begin
                if (~core_reset) begin
                    core_state_next = CORE_RELEASE;
                end
            end
            CORE_RELEASE: begin
                if (core_reset) begin
                    core_state_next = CORE_STOP;
                end else if (~ack_seen) begin
                    core_state_next = CORE_RUN;
                end
            end
            default: begin
                core_state_next = CORE_STOP;
            end
        endcase

        // Every state reaches HOLD within three cycles of core reset with the
        // ring stop acknowledged, so HOLD is then set outright. This changes
        // no reachable state, but gives a start state that is unknown in
        // gate-level simulation a known value before the reset ends.
        if (hold_outright) begin
            core_state_next = CORE_HOLD;
        end
    end

    assign stopped_in_reset = core_reset & ack_seen;
    assign hold_outright = stopped_in_reset & (&stopped_history);

    // Flush is high in STOP, CLEAR and HOLD. Every state moves to one of
    // them under core reset, so the reset sets flush directly, which gives
    // flush a known value in gate-level simulation from an unknown state.
    assign flush_next = core_reset
                      | (core_state == CORE_STOP)
                      | (core_state == CORE_CLEAR)
                      | ((core_state == CORE_RUN) & request_seen)
                      | (core_state > CORE_RELEASE);

    always @(posedge core_clk) begin
        stopped_history <= {stopped_history[1:0], stopped_in_reset};
        core_state <= core_state_next;
        flush <= flush_next;
    end

    assign core_run = (core_state == CORE_RUN) & ~core_reset;
    assign core_clear = (core_state == CORE_CLEAR) | (core_state == CORE_HOLD);

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------

    tve_sync2 #(.WIDTH(1)) u_flush_sync (
        .clk      (ring_clk),
        .data_in  (flush),
        .data_out (flush_seen)
    );

    // Stop as soon as flush is seen. After flush falls, wait two more cycles
    // before running so that the core pointers, cleared before flush fell,
    // have passed through their own synchronisers.
    always @(posedge ring_clk) begin
        if (flush_seen) begin
            ring_stopped <= 1'b1;
            ring_running <= 1'b0;
            ring_settle <= 2'd0;
        end else if (ring_stopped) begin
            if (ring_settle == 2'd2) begin
                ring_stopped <= 1'b0;
                ring_running <= 1'b1;
            end else begin
                ring_settle <= ring_settle + 2'd1;
            end
        end
    end

    // flush request on ring reset
    always @(posedge ring_clk) begin
        ring_reset_previous <= ring_reset;
        ring_request <= (ring_reset & ~ring_reset_previous) | (ring_request & ~ring_stopped);
    end

    assign ring_run = ring_running & ~ring_reset;
    assign ring_clear = ring_stopped;

endmodule
