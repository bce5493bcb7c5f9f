// ============================================================================
// tve_handshake_props.sv  Held reset state of the crossing handshake
// ============================================================================

// Where the handshake sets HOLD outright, the state must already be HOLD
// with the core reset asserted, so that setting it changes nothing. With
// SHORT_HISTORY the property claims that after two cycles, which is false.
// With FLUSH_PROPERTY, flush's next value must equal its membership of
// STOP, CLEAR and HOLD for every state, legal or not.
module tve_handshake_props (
    input wire       core_reset,
    input wire [2:0] core_state,
    input wire [2:0] core_state_next,
    input wire       flush_next,
    input wire       stopped_in_reset,
    input wire [2:0] stopped_history,
    input wire       hold_outright
);

`ifdef FLUSH_PROPERTY
    always @(*) begin
        assert (flush_next == (core_state_next == 3'd1 || core_state_next == 3'd2 || core_state_next == 3'd3));
    end
`else

`ifdef SHORT_HISTORY
    wire claimed = stopped_in_reset & (&stopped_history[1:0]);
`else
    wire claimed = hold_outright;
`endif

    always @(*) begin
        if (claimed) begin
            assert (core_state == 3'd3 && core_reset);
        end
    end
`endif

endmodule

bind tve_reset_handshake tve_handshake_props u_props (.*);
