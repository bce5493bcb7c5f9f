# ============================================================================
# a1_zero_write.patch  Stepping A1: a zero-length write is out of range
# ============================================================================
--- a/rtl/slice/tve_verdict_unit.v
+++ b/rtl/slice/tve_verdict_unit.v
@@ -107,6 +107,13 @@
     assign domain_epoch      = epoch_word[11:0];
     assign ceiling      = epoch_word[14:12];
 
+    // A zero-length write is reported as out of range through bit 35 of the
+    // two start pages, so that the range compare, the slice's longest path,
+    // is left as it is.
+    wire zero_write;
+
+    assign zero_write = (opcode == 2'd1) & (length == 16'h0000);
+
     reg opcode_granted;
 
     always @(*) begin
@@ -145,9 +152,9 @@
         epoch_stale       <= (token_epoch != domain_epoch);
         rights_above      <= ((rights & ~ceiling) != 3'b000);
         opcode_denied     <= ~opcode_granted;
-        range_start_page  <= region_page;
+        range_start_page  <= {region_page[35] | zero_write, region_page[34:0]};
         range_end_page    <= {1'b0, region_page} + {17'h0, region_pages};
-        access_start_page <= address[47:12];
+        access_start_page <= {address[47] & ~zero_write, address[46:12]};
         access_end        <= {1'b0, address} + {33'h0, length};
     end
 
--- /dev/null
+++ b/tb/unit/tve_verdict_unit_a1_tb.sv
@@ -0,0 +1,403 @@
+// ============================================================================
+// tve_verdict_unit_a1_tb.sv  Unit testbench of the A1 verdict checks
+// ============================================================================
+
+`timescale 1ps/1ps
+
+module tve_verdict_unit_a1_tb;
+
+    localparam time CORE_HALF = 340;
+
+    logic clk = 1'b0;
+    logic reset = 1'b1;
+    int   seed;
+    int   errors = 0;
+    bit   expect_a0 = 0;
+
+    always #(CORE_HALF) clk = ~clk;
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
+    // Device under test
+    // ========================================================================
+
+    logic         finish = 1'b0;
+    logic [6:0]   finish_domain = 7'd0;
+    logic [176:0] entry = '0;
+    logic [31:0]  computed_tag = 32'd0;
+    logic         epoch_valid = 1'b0;
+    logic [6:0]   epoch_domain = 7'd0;
+    logic [11:0]  epoch_value = 12'd0;
+    logic [2:0]   epoch_ceiling = 3'd0;
+    logic         commit_apply = 1'b0;
+    logic [6:0]   commit_domain = 7'd0;
+    wire          verdict_valid;
+    wire  [7:0]   verdict_hold;
+    wire  [7:0]   verdict_code;
+
+    tve_verdict_unit dut (
+        .clk           (clk),
+        .reset         (reset),
+        .finish        (finish),
+        .finish_domain (finish_domain),
+        .entry         (entry),
+        .computed_tag  (computed_tag),
+        .epoch_valid   (epoch_valid),
+        .epoch_domain  (epoch_domain),
+        .epoch_value   (epoch_value),
+        .epoch_ceiling (epoch_ceiling),
+        .commit_apply  (commit_apply),
+        .commit_domain (commit_domain),
+        .verdict_valid (verdict_valid),
+        .verdict_hold  (verdict_hold),
+        .verdict_code  (verdict_code)
+    );
+
+    // ========================================================================
+    // Tokens and expected codes
+    // ========================================================================
+
+    typedef struct {
+        logic [7:0]  hold;
+        logic [6:0]  domain;
+        logic [11:0] epoch;
+        logic [2:0]  rights;
+        logic [1:0]  opcode;
+        logic [31:0] tag;
+        logic [31:0] computed;
+        logic [35:0] region_page;
+        logic [19:0] region_pages;
+        logic [47:0] address;
+        logic [15:0] length;
+        int          kind;
+    } token_t;
+
+    // kinds, counted separately at the end
+    localparam int KIND_RANDOM      = 0;
+    localparam int KIND_ZERO_WRITE  = 1;
+    localparam int KIND_ZERO_OTHER  = 2;
+    localparam int KIND_WRITE_POWER = 3;
+    localparam int KIND_NOT_KEYED   = 4;
+    localparam int KINDS            = 5;
+
+    bit          domain_keyed   [128];
+    logic [11:0] domain_epoch   [128];
+    logic [2:0]  domain_ceiling [128];
+
+    function automatic logic [7:0] expected_code(input token_t t);
+        logic [7:0]      code;
+        longint unsigned base;
+        longint unsigned limit;
+        longint unsigned access_end;
+
+        if (!domain_keyed[t.domain]) begin
+            return 8'h20;
+        end
+        code = 8'h00;
+        if (t.tag != t.computed) begin
+            code[0] = 1'b1;
+        end
+        if (t.epoch != domain_epoch[t.domain]) begin
+            code[1] = 1'b1;
+        end
+        if ((t.rights & ~domain_ceiling[t.domain]) != 3'b000) begin
+            code[2] = 1'b1;
+        end
+        if (t.opcode == 2'd3 || !t.rights[t.opcode]) begin
+            code[3] = 1'b1;
+        end
+        base = longint'(t.region_page) << 12;
+        limit = (longint'(t.region_page) + longint'(t.region_pages)) << 12;
+        access_end = longint'(t.address) + longint'(t.length);
+        if (longint'(t.address) < base || access_end > limit) begin
+            code[4] = 1'b1;
+        end
+        if (!expect_a0 && t.opcode == 2'd1 && t.length == 16'h0000) begin
+            code[4] = 1'b1;
+        end
+        return code;
+    endfunction
+
+    function automatic logic [176:0] pack(input token_t t);
+        return {t.hold, t.epoch, t.rights, t.opcode, t.tag, t.region_page, t.region_pages, t.address, t.length};
+    endfunction
+
+    // A valid token of a keyed domain whose access [address, address + length)
+    // lies inside the region
+    int next_hold = 0;
+
+    function automatic token_t valid_token(input logic [6:0] domain, input logic [1:0] opcode, input logic [15:0] length);
+        token_t          t;
+        longint unsigned span;
+        longint unsigned offset;
+
+        t.hold = 8'(next_hold);
+        next_hold++;
+        t.domain = domain;
+        t.epoch = domain_epoch[domain];
+        t.opcode = opcode;
+        t.rights = domain_ceiling[domain];
+        t.tag = {$urandom};
+        t.computed = t.tag;
+        t.region_pages = 20'($urandom_range(17, 1000));
+        // region pages from the low and the high half, so that bit 35 is 0 and 1
+        t.region_page = {1'($urandom_range(0, 1)), 35'($urandom_range(0, 32'h7fff_ffff))};
+        span = longint'(t.region_pages) << 12;
+        offset = {$urandom, $urandom} % (span - longint'(length) + 1);
+        t.address = 48'((longint'(t.region_page) << 12) + offset);
+        t.length = length;
+        t.kind = KIND_RANDOM;
+        return t;
+    endfunction
+
+    // ========================================================================
+    // Driver and monitor
+    // ========================================================================
+
+    token_t send_queue [$];
+    token_t expect_queue [$];
+    token_t stage_token;
+    bit     stage_valid = 0;
+    int     send_percent = 100;
+    int     checked [KINDS];
+    int     codes_seen [256];
+
+    // The domain goes to the epoch memory in the finish cycle, the entry and
+    // the computed tag follow in the check cycle.
+    always @(posedge clk) begin
+        if (reset) begin
+            finish <= 1'b0;
+            stage_valid <= 1'b0;
+        end else begin
+            if (stage_valid) begin
+                entry <= pack(stage_token);
+                computed_tag <= stage_token.computed;
+            end else begin
+                entry <= 177'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
+                computed_tag <= $urandom;
+            end
+            if (send_queue.size() > 0 && $urandom_range(1, 100) <= send_percent) begin
+                stage_token = send_queue.pop_front();
+                finish <= 1'b1;
+                finish_domain <= stage_token.domain;
+                stage_valid <= 1'b1;
+                expect_queue.push_back(stage_token);
+            end else begin
+                finish <= 1'b0;
+                finish_domain <= 7'($urandom);
+                stage_valid <= 1'b0;
+            end
+        end
+    end
+
+    always @(posedge clk) begin
+        token_t     t;
+        logic [7:0] expected;
+
+        if (!reset && verdict_valid) begin
+            if (expect_queue.size() == 0) begin
+                fail("verdict with no token sent");
+            end else begin
+                t = expect_queue.pop_front();
+                expected = expected_code(t);
+                if (verdict_hold !== t.hold || verdict_code !== expected) begin
+                    fail($sformatf("hold %02h code %02h, expected hold %02h code %02h (opcode %0d length %04h address %012h page %09h pages %05h)",
+                        verdict_hold, verdict_code, t.hold, expected, t.opcode, t.length, t.address,
+                        t.region_page, t.region_pages));
+                end
+                checked[t.kind]++;
+                codes_seen[expected]++;
+            end
+        end
+    end
+
+    // ========================================================================
+    // Domain set-up
+    // ========================================================================
+
+    task automatic write_epoch(input logic [6:0] domain, input logic [11:0] epoch, input logic [2:0] ceiling);
+        @(posedge clk);
+        epoch_valid <= 1'b1;
+        epoch_domain <= domain;
+        epoch_value <= epoch;
+        epoch_ceiling <= ceiling;
+        @(posedge clk);
+        epoch_valid <= 1'b0;
+        domain_epoch[domain] = epoch;
+        domain_ceiling[domain] = ceiling;
+    endtask
+
+    task automatic commit(input logic [6:0] domain);
+        @(posedge clk);
+        commit_apply <= 1'b1;
+        commit_domain <= domain;
+        @(posedge clk);
+        commit_apply <= 1'b0;
+    endtask
+
+    task automatic drain();
+        while (send_queue.size() > 0 || expect_queue.size() > 0) begin
+            @(posedge clk);
+        end
+        repeat (4) @(posedge clk);
+    endtask
+
+    // ========================================================================
+    // Cases
+    // ========================================================================
+
+    // domain 3 grants everything, 5 reads only, 9 has an epoch and no key
+    localparam logic [6:0] DOMAIN_ALL  = 7'd3;
+    localparam logic [6:0] DOMAIN_READ = 7'd5;
+    localparam logic [6:0] DOMAIN_NONE = 7'd9;
+
+    task automatic directed_cases();
+        token_t t;
+
+        // zero length, every opcode, inside the region, at its end and below it
+        for (int opcode = 0; opcode < 4; opcode++) begin
+            for (int place = 0; place < 3; place++) begin
+                t = valid_token(DOMAIN_ALL, 2'(opcode), 16'h0000);
+                case (place)
+                    1: t.address = 48'((longint'(t.region_page) + longint'(t.region_pages)) << 12);
+                    2: begin
+                        t.region_page[35] = 1'b1;
+                        t.address = 48'((longint'(t.region_page) << 12) - 1);
+                    end
+                    default: ;
+                endcase
+                t.kind = (opcode == 1) ? KIND_ZERO_WRITE : KIND_ZERO_OTHER;
+                send_queue.push_back(t);
+            end
+        end
+
+        // zero-length writes with another fault each
+        t = valid_token(DOMAIN_ALL, 2'd1, 16'h0000);
+        t.epoch = t.epoch ^ 12'h001;
+        t.kind = KIND_ZERO_WRITE;
+        send_queue.push_back(t);
+        t = valid_token(DOMAIN_ALL, 2'd1, 16'h0000);
+        t.rights[1] = 1'b0;
+        t.kind = KIND_ZERO_WRITE;
+        send_queue.push_back(t);
+        t = valid_token(DOMAIN_ALL, 2'd1, 16'h0000);
+        t.computed = t.computed ^ 32'h8000_0000;
+        t.kind = KIND_ZERO_WRITE;
+        send_queue.push_back(t);
+        t = valid_token(DOMAIN_READ, 2'd1, 16'h0000);
+        t.rights = 3'b011;
+        t.kind = KIND_ZERO_WRITE;
+        send_queue.push_back(t);
+        t = valid_token(DOMAIN_NONE, 2'd1, 16'h0000);
+        t.kind = KIND_NOT_KEYED;
+        send_queue.push_back(t);
+
+        // writes of every power-of-two length and the longest, each bit of the
+        // length alone
+        for (int power = 0; power < 16; power++) begin
+            t = valid_token(DOMAIN_ALL, 2'd1, 16'(1 << power));
+            t.kind = KIND_WRITE_POWER;
+            send_queue.push_back(t);
+        end
+        t = valid_token(DOMAIN_ALL, 2'd1, 16'hffff);
+        t.kind = KIND_WRITE_POWER;
+        send_queue.push_back(t);
+
+        // every opcode at length 1
+        for (int opcode = 0; opcode < 4; opcode++) begin
+            t = valid_token(DOMAIN_ALL, 2'(opcode), 16'h0001);
+            send_queue.push_back(t);
+        end
+    endtask
+
+    task automatic random_cases(input int count);
+        token_t t;
+        logic [6:0] domains [3] = '{DOMAIN_ALL, DOMAIN_READ, DOMAIN_NONE};
+
+        for (int i = 0; i < count; i++) begin
+            t = valid_token(domains[$urandom_range(0, 2)], 2'($urandom_range(0, 3)),
+                ($urandom_range(0, 3) == 0) ? 16'h0000 : 16'($urandom_range(1, 16'hffff)));
+            if ($urandom_range(0, 3) == 0) begin
+                t.rights = 3'($urandom);
+            end
+            if ($urandom_range(0, 7) == 0) begin
+                t.epoch = 12'($urandom);
+            end
+            if ($urandom_range(0, 7) == 0) begin
+                t.computed = $urandom;
+            end
+            if ($urandom_range(0, 3) == 0) begin
+                t.address = 48'({$urandom, $urandom});
+            end
+            if (!domain_keyed[t.domain]) begin
+                t.kind = KIND_NOT_KEYED;
+            end else if (t.length == 16'h0000) begin
+                t.kind = (t.opcode == 2'd1) ? KIND_ZERO_WRITE : KIND_ZERO_OTHER;
+            end
+            send_queue.push_back(t);
+        end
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
+        expect_a0 = $test$plusargs("a0");
+        $display("seed %0d, expecting stepping %s", seed, expect_a0 ? "A0" : "A1");
+
+        repeat (4) @(posedge clk);
+        reset <= 1'b0;
+
+        write_epoch(DOMAIN_ALL, 12'h123, 3'b111);
+        commit(DOMAIN_ALL);
+        domain_keyed[DOMAIN_ALL] = 1'b1;
+        write_epoch(DOMAIN_READ, 12'h055, 3'b001);
+        commit(DOMAIN_READ);
+        domain_keyed[DOMAIN_READ] = 1'b1;
+        write_epoch(DOMAIN_NONE, 12'h009, 3'b111);
+
+        // back to back, then with gaps
+        directed_cases();
+        drain();
+        send_percent = 60;
+        directed_cases();
+        random_cases(3000);
+        drain();
+
+        $display("checked: %0d random, %0d zero-length writes, %0d other zero-length, %0d power-of-two writes, %0d not keyed",
+            checked[KIND_RANDOM], checked[KIND_ZERO_WRITE], checked[KIND_ZERO_OTHER],
+            checked[KIND_WRITE_POWER], checked[KIND_NOT_KEYED]);
+        $display("codes: 0x00 %0d, 0x10 %0d, 0x12 %0d, 0x18 %0d, 0x11 %0d, 0x20 %0d",
+            codes_seen[8'h00], codes_seen[8'h10], codes_seen[8'h12], codes_seen[8'h18],
+            codes_seen[8'h11], codes_seen[8'h20]);
+        for (int kind = 0; kind < KINDS; kind++) begin
+            if (checked[kind] == 0) begin
+                fail($sformatf("no token of kind %0d was checked", kind));
+            end
+        end
+        if (errors == 0) begin
+            $display("PASS verdict unit, stepping %s", expect_a0 ? "A0" : "A1");
+            $finish;
+        end else begin
+            $fatal(1, "FAIL %0d errors", errors);
+        end
+    end
+
+    initial begin
+        #(2000000 * CORE_HALF);
+        $fatal(1, "FAIL watchdog");
+    end
+
+endmodule
