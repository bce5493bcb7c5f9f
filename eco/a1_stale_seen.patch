# ============================================================================
# a1_stale_seen.patch  Stepping A1: sticky stale-epoch bit, STATUS bit 17
# ============================================================================
--- /dev/null
+++ b/rtl/top/tve_spare_group_a1.v
@@ -0,0 +1,228 @@
+// ============================================================================
+// tve_spare_group_a1.v  Spare group whose first flop holds STALE_SEEN
+// ============================================================================
+
+// Stepping A1 stands in for u_spare_regs0 with this copy of tve_spare_group.
+// Flop 0 keeps its instance name, so the layout's cell pairs with it in
+// equivalence, and its D and QN are ports. Every other cell is as in
+// tve_spare_group.
+module tve_spare_group_a1 (
+    input  wire clk,
+    input  wire scan_en,
+    input  wire flop_next,
+    output wire flop_inverted
+);
+
+    wire tie_low;
+    wire tie_high;
+
+    // Ties
+    TIELOx1_ASAP7_75t_L u_tie_low (
+        .L (tie_low)
+    );
+
+    TIEHIx1_ASAP7_75t_L u_tie_high (
+        .H (tie_high)
+    );
+
+    // Scan flops
+    SDFHx1_ASAP7_75t_L u_flop_0 (
+        .CLK (clk),
+        .D   (flop_next),
+        .SE  (scan_en),
+        .SI  (tie_low),
+        .QN  (flop_inverted)
+    );
+
+    SDFHx1_ASAP7_75t_L u_flop_1 (
+        .CLK (clk),
+        .D   (tie_low),
+        .SE  (scan_en),
+        .SI  (tie_low),
+        .QN  ()
+    );
+
+    // NAND gates
+    NAND2xp5_ASAP7_75t_L u_nand_0 (
+        .A (tie_high),
+        .B (tie_high),
+        .Y ()
+    );
+
+    NAND2xp5_ASAP7_75t_L u_nand_1 (
+        .A (tie_high),
+        .B (tie_high),
+        .Y ()
+    );
+
+    NAND2xp5_ASAP7_75t_L u_nand_2 (
+        .A (tie_high),
+        .B (tie_high),
+        .Y ()
+    );
+
+    NAND2xp5_ASAP7_75t_L u_nand_3 (
+        .A (tie_high),
+        .B (tie_high),
+        .Y ()
+    );
+
+    // NOR gates
+    NOR2xp33_ASAP7_75t_L u_nor_0 (
+        .A (tie_low),
+        .B (tie_low),
+        .Y ()
+    );
+
+    NOR2xp33_ASAP7_75t_L u_nor_1 (
+        .A (tie_low),
+        .B (tie_low),
+        .Y ()
+    );
+
+    NOR2xp33_ASAP7_75t_L u_nor_2 (
+        .A (tie_low),
+        .B (tie_low),
+        .Y ()
+    );
+
+    NOR2xp33_ASAP7_75t_L u_nor_3 (
+        .A (tie_low),
+        .B (tie_low),
+        .Y ()
+    );
+
+    // Inverters
+    INVx1_ASAP7_75t_L u_inv_0 (
+        .A (tie_low),
+        .Y ()
+    );
+
+    INVx1_ASAP7_75t_L u_inv_1 (
+        .A (tie_low),
+        .Y ()
+    );
+
+    INVx1_ASAP7_75t_L u_inv_2 (
+        .A (tie_low),
+        .Y ()
+    );
+
+    INVx1_ASAP7_75t_L u_inv_3 (
+        .A (tie_low),
+        .Y ()
+    );
+
+    // AND-OR-invert gates
+    AOI22xp5_ASAP7_75t_L u_aoi_0 (
+        .A1 (tie_low),
+        .A2 (tie_low),
+        .B1 (tie_low),
+        .B2 (tie_low),
+        .Y  ()
+    );
+
+    AOI22xp5_ASAP7_75t_L u_aoi_1 (
+        .A1 (tie_low),
+        .A2 (tie_low),
+        .B1 (tie_low),
+        .B2 (tie_low),
+        .Y  ()
+    );
+
+    AOI22xp5_ASAP7_75t_L u_aoi_2 (
+        .A1 (tie_low),
+        .A2 (tie_low),
+        .B1 (tie_low),
+        .B2 (tie_low),
+        .Y  ()
+    );
+
+    AOI22xp5_ASAP7_75t_L u_aoi_3 (
+        .A1 (tie_low),
+        .A2 (tie_low),
+        .B1 (tie_low),
+        .B2 (tie_low),
+        .Y  ()
+    );
+
+    // OR-AND-invert gates
+    OAI22xp5_ASAP7_75t_L u_oai_0 (
+        .A1 (tie_low),
+        .A2 (tie_low),
+        .B1 (tie_low),
+        .B2 (tie_low),
+        .Y  ()
+    );
+
+    OAI22xp5_ASAP7_75t_L u_oai_1 (
+        .A1 (tie_low),
+        .A2 (tie_low),
+        .B1 (tie_low),
+        .B2 (tie_low),
+        .Y  ()
+    );
+
+    OAI22xp5_ASAP7_75t_L u_oai_2 (
+        .A1 (tie_low),
+        .A2 (tie_low),
+        .B1 (tie_low),
+        .B2 (tie_low),
+        .Y  ()
+    );
+
+    OAI22xp5_ASAP7_75t_L u_oai_3 (
+        .A1 (tie_low),
+        .A2 (tie_low),
+        .B1 (tie_low),
+        .B2 (tie_low),
+        .Y  ()
+    );
+
+    // Buffers
+    BUFx2_ASAP7_75t_L u_buf_0 (
+        .A (tie_low),
+        .Y ()
+    );
+
+    BUFx2_ASAP7_75t_L u_buf_1 (
+        .A (tie_low),
+        .Y ()
+    );
+
+    BUFx2_ASAP7_75t_L u_buf_2 (
+        .A (tie_low),
+        .Y ()
+    );
+
+    BUFx2_ASAP7_75t_L u_buf_3 (
+        .A (tie_low),
+        .Y ()
+    );
+
+    // XOR gates
+    XOR2xp5_ASAP7_75t_L u_xor_0 (
+        .A (tie_low),
+        .B (tie_low),
+        .Y ()
+    );
+
+    XOR2xp5_ASAP7_75t_L u_xor_1 (
+        .A (tie_low),
+        .B (tie_low),
+        .Y ()
+    );
+
+    XOR2xp5_ASAP7_75t_L u_xor_2 (
+        .A (tie_low),
+        .B (tie_low),
+        .Y ()
+    );
+
+    XOR2xp5_ASAP7_75t_L u_xor_3 (
+        .A (tie_low),
+        .B (tie_low),
+        .Y ()
+    );
+
+endmodule
--- a/rtl/top/tve_reg_block.v
+++ b/rtl/top/tve_reg_block.v
@@ -36,7 +36,12 @@
     output wire        window_open,
     output wire [6:0]  window_domain,
 
-    input  wire        verdict_accepted
+    input  wire        verdict_accepted,
+
+    // sticky stale-epoch bit, held in a spare flop of the top
+    input  wire        verdict_stale,
+    output wire        stale_seen_next,
+    input  wire        stale_seen_n
 );
 
     localparam [7:0]  ADDRESS_ID       = 8'h00;
@@ -74,6 +79,7 @@
     reg  [6:0]  window_domain_register;
     reg         commit_pending;
     reg  [3:0]  close_seen;
+    wire        stale_seen;
 
     // ------------------------------------------------------------------------
     // Command decode
@@ -109,7 +115,7 @@
     assign key_accept = key_command & ~key_refuse;
     assign epoch_write = command_take & command_write & (command_address == ADDRESS_EPOCH);
 
-    assign status_word = {14'd0, 1'b0, refused_sticky, 1'b0, window_domain_register, 6'd0, commit_pending, window_open_register};
+    assign status_word = {14'd0, stale_seen, refused_sticky, 1'b0, window_domain_register, 6'd0, commit_pending, window_open_register};
 
     always @(*) begin
         case (command_address)
@@ -239,6 +245,15 @@
         end
     end
 
+    // The sticky bit's flop has no reset pin and no enable, so both are
+    // terms of its D input. A verdict presented in the clear's own cycle
+    // sets it again.
+    wire stale_clear;
+
+    assign stale_clear = command_take & command_write & (command_address == ADDRESS_STATUS) & command_word[17];
+    assign stale_seen = ~stale_seen_n;
+    assign stale_seen_next = ~core_reset & (verdict_stale | (stale_seen & ~stale_clear));
+
     always @(posedge core_clk) begin
         if (core_reset) begin
             key_data_register <= 32'd0;
--- a/rtl/top/tve_control.v
+++ b/rtl/top/tve_control.v
@@ -36,7 +36,12 @@
     output wire        window_open,
     output wire [6:0]  window_domain,
 
-    input  wire        verdict_accepted
+    input  wire        verdict_accepted,
+
+    // sticky stale-epoch bit
+    input  wire        verdict_stale,
+    output wire        stale_seen_next,
+    input  wire        stale_seen_n
 );
 
     wire        ring_reset;
@@ -179,7 +184,10 @@
         .slice_close      (slice_close),
         .window_open      (window_open),
         .window_domain    (window_domain),
-        .verdict_accepted (verdict_accepted)
+        .verdict_accepted (verdict_accepted),
+        .verdict_stale    (verdict_stale),
+        .stale_seen_next  (stale_seen_next),
+        .stale_seen_n     (stale_seen_n)
     );
 
 endmodule
--- a/rtl/top/tve_top.v
+++ b/rtl/top/tve_top.v
@@ -61,6 +61,9 @@
     wire        window_open;
     wire [6:0]  window_domain;
     wire        verdict_accepted;
+    wire        verdict_stale;
+    wire        stale_seen_next;
+    wire        stale_seen_n;
 
     tve_control u_control (
         .core_clk         (core_clk),
@@ -87,7 +90,10 @@
         .slice_close      (slice_close),
         .window_open      (window_open),
         .window_domain    (window_domain),
-        .verdict_accepted (verdict_accepted)
+        .verdict_accepted (verdict_accepted),
+        .verdict_stale    (verdict_stale),
+        .stale_seen_next  (stale_seen_next),
+        .stale_seen_n     (stale_seen_n)
     );
 
     // ------------------------------------------------------------------------
@@ -553,6 +559,10 @@
         .watch_tail         (allocation_pointer)
     );
 
+    // A verdict held by verdict_ready low sets STALE_SEEN in every cycle,
+    // accepted or not.
+    assign verdict_stale = verdict_valid & verdict_data[193];
+
     // ------------------------------------------------------------------------
     // Scan
     // ------------------------------------------------------------------------
@@ -580,10 +590,13 @@
         end
     endgenerate
 
-    // beside the register block and the release logic
-    tve_spare_group u_spare_regs0 (
-        .clk     (core_clk),
-        .scan_en (scan_en)
+    // beside the register block and the release logic, the first holding
+    // STALE_SEEN in its flop 0
+    tve_spare_group_a1 u_spare_regs0 (
+        .clk           (core_clk),
+        .scan_en       (scan_en),
+        .flop_next     (stale_seen_next),
+        .flop_inverted (stale_seen_n)
     );
 
     tve_spare_group u_spare_regs1 (
--- a/design.json
+++ b/design.json
@@ -33,6 +33,7 @@
     "rtl/top/tve_return_link.v",
     "rtl/top/tve_revocation_match.v",
     "rtl/top/tve_ring_stop.v",
+    "rtl/top/tve_spare_group_a1.v",
     "rtl/top/tve_status_array.v",
     "rtl/top/tve_top.v"
   ],
--- a/designs/tve_slice.json
+++ b/designs/tve_slice.json
@@ -50,6 +50,7 @@
       "rtl/top/tve_return_link.v",
       "rtl/top/tve_revocation_match.v",
       "rtl/top/tve_ring_stop.v",
+      "rtl/top/tve_spare_group_a1.v",
       "rtl/top/tve_status_array.v",
       "rtl/top/tve_top.v",
       "tb/tve_tb_pkg.sv",
--- a/tb/unit/tve_control_tb.sv
+++ b/tb/unit/tve_control_tb.sv
@@ -144,7 +144,11 @@
         .slice_close      (slice_close),
         .window_open      (window_open),
         .window_domain    (window_domain),
-        .verdict_accepted (verdict_accepted)
+        .verdict_accepted (verdict_accepted),
+        // STALE_SEEN's flop lies outside the block, so the bit reads 0 here
+        .verdict_stale    (1'b0),
+        .stale_seen_next  (),
+        .stale_seen_n     (1'b1)
     );
 
     wire ring_reset = dut.ring_reset;
--- /dev/null
+++ b/tb/unit/tve_reg_block_a1_tb.sv
@@ -0,0 +1,348 @@
+// ============================================================================
+// tve_reg_block_a1_tb.sv  Unit testbench of the STALE_SEEN bit
+// ============================================================================
+
+`timescale 1ps/1ps
+
+module tve_reg_block_a1_tb;
+
+    localparam time CORE_HALF = 340;
+
+    localparam logic [7:0] ADDRESS_STATUS  = 8'h01;
+    localparam logic [7:0] ADDRESS_KEY_CMD = 8'h03;
+    localparam logic [7:0] ADDRESS_SCRATCH = 8'h06;
+    localparam logic [31:0] REFUSED = 32'h0001_0000;
+    localparam logic [31:0] STALE   = 32'h0002_0000;
+
+    logic core_clk = 1'b0;
+    logic core_reset = 1'b1;
+    int   seed;
+    int   errors = 0;
+
+    always #(CORE_HALF) core_clk = ~core_clk;
+
+    task automatic fail(input string message);
+        errors++;
+        $display("ERROR %0t: %s", $time, message);
+        if (errors > 20) begin
+            $fatal(1, "too many errors");
+        end
+    endtask
+
+    // ========================================================================
+    // Register block and the spare group that holds the bit
+    // ========================================================================
+
+    logic        command_valid = 1'b0;
+    wire         command_ready;
+    logic [40:0] command_data = 41'd0;
+    wire         response_valid;
+    wire  [34:0] response_data;
+    logic        verdict_stale = 1'b0;
+    wire         stale_seen_next;
+    wire         stale_seen_n;
+
+    tve_reg_block dut (
+        .core_clk         (core_clk),
+        .core_reset       (core_reset),
+        .core_run         (~core_reset),
+        .command_valid    (command_valid),
+        .command_ready    (command_ready),
+        .command_data     (command_data),
+        .response_valid   (response_valid),
+        .response_ready   (1'b1),
+        .response_data    (response_data),
+        .key_valid        (),
+        .key_ready        (1'b1),
+        .key_commit       (),
+        .key_domain       (),
+        .key_round        (),
+        .key_data         (),
+        .epoch_valid      (),
+        .epoch_domain     (),
+        .epoch_value      (),
+        .epoch_ceiling    (),
+        .slice_close      (4'd0),
+        .window_open      (),
+        .window_domain    (),
+        .verdict_accepted (1'b0),
+        .verdict_stale    (verdict_stale),
+        .stale_seen_next  (stale_seen_next),
+        .stale_seen_n     (stale_seen_n)
+    );
+
+    tve_spare_group_a1 u_spare_regs0 (
+        .clk           (core_clk),
+        .scan_en       (1'b0),
+        .flop_next     (stale_seen_next),
+        .flop_inverted (stale_seen_n)
+    );
+
+    // ========================================================================
+    // Reference, one core cycle at a time
+    // ========================================================================
+
+    // The bit's reference follows the rule of every cycle: a core reset
+    // clears it, a presented stale verdict sets it, and a STATUS write with
+    // bit 17 clears it otherwise. REFUSED is set by a refused key command and
+    // cleared by a STATUS write with bit 16.
+    logic model_stale = 1'b0;
+    logic model_refused = 1'b0;
+    bit   model_valid = 0;
+    logic [31:0] expected_reads [$];
+    int   reads_checked = 0;
+    int   same_cycle_clears = 0;
+    int   cycles_checked = 0;
+
+    always @(posedge core_clk) begin
+        logic       take;
+        logic       write;
+        logic [7:0] address;
+        logic [31:0] word;
+
+        take = command_valid & command_ready;
+        write = command_data[40];
+        address = command_data[39:32];
+        word = command_data[31:0];
+
+        // the flop against the reference before this edge
+        if (model_valid) begin
+            cycles_checked++;
+            if (stale_seen_n !== ~model_stale) begin
+                fail($sformatf("flop QN %b, expected bit %b", stale_seen_n, model_stale));
+            end
+        end
+
+        if (take && !write && address == ADDRESS_STATUS) begin
+            expected_reads.push_back({14'd0, model_stale, model_refused, 16'd0});
+        end
+        if (take && write && address == ADDRESS_STATUS && word[17] && verdict_stale) begin
+            same_cycle_clears++;
+        end
+
+        if (core_reset) begin
+            model_stale <= 1'b0;
+            model_refused <= 1'b0;
+            model_valid <= 1;
+        end else begin
+            if (verdict_stale) begin
+                model_stale <= 1'b1;
+            end else if (take && write && address == ADDRESS_STATUS && word[17]) begin
+                model_stale <= 1'b0;
+            end
+            if (take && write && address == ADDRESS_KEY_CMD) begin
+                model_refused <= 1'b1;
+            end else if (take && write && address == ADDRESS_STATUS && word[16]) begin
+                model_refused <= 1'b0;
+            end
+        end
+    end
+
+    // ========================================================================
+    // Commands
+    // ========================================================================
+
+    // No key command is ever accepted here, so the window bits of STATUS
+    // stay 0 and a read is compared whole.
+
+    logic [31:0] last_read;
+    logic [1:0]  last_status;
+
+    // One command, waiting for its response. With verdict_at_take the stale
+    // input is driven high in exactly the cycle in which the command is taken.
+    task automatic command(input bit write, input logic [7:0] address, input logic [31:0] data,
+                           input bit verdict_at_take = 0);
+        logic saved;
+
+        saved = verdict_stale;
+        @(posedge core_clk);
+        while (!command_ready) begin
+            @(posedge core_clk);
+        end
+        command_valid <= 1'b1;
+        command_data <= {write, address, data};
+        if (verdict_at_take) begin
+            verdict_stale <= 1'b1;
+        end
+        @(posedge core_clk);
+        command_valid <= 1'b0;
+        command_data <= 41'({$urandom, $urandom});
+        if (verdict_at_take) begin
+            verdict_stale <= saved;
+        end
+        while (!response_valid) begin
+            @(posedge core_clk);
+        end
+        last_read = response_data[31:0];
+        last_status = response_data[33:32];
+        if (response_data[34] !== write) begin
+            fail("response of the wrong kind");
+        end
+    endtask
+
+    task automatic status_read(input string step);
+        logic [31:0] expected;
+
+        command(0, ADDRESS_STATUS, 32'd0);
+        if (expected_reads.size() == 0) begin
+            fail({step, ": no STATUS read was taken"});
+            return;
+        end
+        expected = expected_reads.pop_front();
+        reads_checked++;
+        if (last_status !== 2'd0 || last_read !== expected) begin
+            fail($sformatf("%s: STATUS status %0d data %08h, expected 0 and %08h", step, last_status, last_read, expected));
+        end
+    endtask
+
+    task automatic expect_status(input string step, input logic [31:0] value);
+        status_read(step);
+        if (last_read !== value) begin
+            fail($sformatf("%s: STATUS %08h, rule gives %08h", step, last_read, value));
+        end
+    endtask
+
+    task automatic status_write(input logic [31:0] value, input bit verdict_at_take = 0);
+        command(1, ADDRESS_STATUS, value, verdict_at_take);
+        if (last_status !== 2'd0) begin
+            fail($sformatf("STATUS write answered with status %0d", last_status));
+        end
+    endtask
+
+    // A commit with no window open is refused and sets REFUSED.
+    task automatic set_refused();
+        command(1, ADDRESS_KEY_CMD, 32'h0001_0000);
+        if (last_status !== 2'd1) begin
+            fail($sformatf("commit without a window answered with status %0d", last_status));
+        end
+    endtask
+
+    task automatic stale_pulse(input int cycles);
+        @(posedge core_clk);
+        verdict_stale <= 1'b1;
+        repeat (cycles) @(posedge core_clk);
+        verdict_stale <= 1'b0;
+    endtask
+
+    task automatic core_reset_pulse(input bit stale_during);
+        @(posedge core_clk);
+        core_reset <= 1'b1;
+        verdict_stale <= stale_during;
+        repeat (8) @(posedge core_clk);
+        verdict_stale <= 1'b0;
+        core_reset <= 1'b0;
+    endtask
+
+    // ========================================================================
+    // Sequence
+    // ========================================================================
+
+    initial begin
+        if (!$value$plusargs("seed=%d", seed)) begin
+            seed = 1;
+        end
+        void'($urandom(seed));
+        $display("seed %0d", seed);
+
+        repeat (4) @(posedge core_clk);
+        core_reset <= 1'b0;
+
+        // after reset, set by one cycle of a stale verdict
+        expect_status("after reset", 32'h0);
+        stale_pulse(1);
+        expect_status("after one stale cycle", STALE);
+
+        // each W1C bit alone and both
+        set_refused();
+        status_write(REFUSED);
+        expect_status("0x0001_0000 write", STALE);
+        set_refused();
+        status_write(STALE);
+        expect_status("0x0002_0000 write with REFUSED set", REFUSED);
+        stale_pulse(3);
+        status_write(32'h0000_0000);
+        expect_status("0x0000_0000 write", STALE | REFUSED);
+        status_write(32'hfffc_ffff);
+        expect_status("write with bits 17:16 clear", STALE | REFUSED);
+        status_write(32'h0003_0000);
+        expect_status("0x0003_0000 write", 32'h0);
+
+        // a clear in the cycle of a set leaves the bit set
+        status_write(STALE, 1);
+        expect_status("clear in the cycle of a set", STALE);
+        status_write(STALE);
+        expect_status("clear alone", 32'h0);
+
+        // a clear and reads while the stale input stays high
+        @(posedge core_clk);
+        verdict_stale <= 1'b1;
+        expect_status("read during a hold", STALE);
+        status_write(STALE);
+        expect_status("read after a clear during a hold", STALE);
+        @(posedge core_clk);
+        verdict_stale <= 1'b0;
+        status_write(STALE);
+        expect_status("clear after the hold", 32'h0);
+
+        // a read in the cycle of a set returns the bit from before that cycle
+        command(0, ADDRESS_STATUS, 32'd0, 1);
+        void'(expected_reads.pop_front());
+        reads_checked++;
+        if (last_read[17] !== 1'b0) begin
+            fail("read in the cycle of the first set returned 1");
+        end
+        expect_status("read after that set", STALE);
+
+        // a core reset clears the bit, also with the input high
+        core_reset_pulse(1);
+        expect_status("after a core reset", 32'h0);
+
+        // other registers do not touch the bit
+        stale_pulse(1);
+        command(1, ADDRESS_SCRATCH, 32'hffff_ffff);
+        command(0, ADDRESS_SCRATCH, 32'd0);
+        if (last_read !== 32'hffff_ffff) begin
+            fail("SCRATCH read back wrong");
+        end
+        expect_status("after SCRATCH accesses", STALE);
+
+        // random traffic against the cycle reference
+        fork
+            begin
+                repeat (3000) begin
+                    @(posedge core_clk);
+                    verdict_stale <= ($urandom_range(0, 19) == 0);
+                end
+                verdict_stale <= 1'b0;
+            end
+            begin
+                for (int i = 0; i < 400; i++) begin
+                    case ($urandom_range(0, 5))
+                        0, 1: status_read("random read");
+                        2, 3: status_write({14'd0, 2'($urandom), 16'($urandom)}, $urandom_range(0, 3) == 0);
+                        4: set_refused();
+                        default: command(1, ADDRESS_SCRATCH, $urandom);
+                    endcase
+                end
+            end
+        join
+
+        $display("checked: %0d STATUS reads, %0d cycles of the flop, %0d clears in the cycle of a set",
+            reads_checked, cycles_checked, same_cycle_clears);
+        if (same_cycle_clears < 2 || reads_checked < 20) begin
+            fail("too few cases reached");
+        end
+        if (errors == 0) begin
+            $display("PASS register block, STALE_SEEN");
+            $finish;
+        end else begin
+            $fatal(1, "FAIL %0d errors", errors);
+        end
+    end
+
+    initial begin
+        #(200000 * CORE_HALF);
+        $fatal(1, "FAIL watchdog");
+    end
+
+endmodule
