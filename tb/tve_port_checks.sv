// ----------------------------------------------------------------------------
// tve_port_checks.sv    Handshake stability and reset gating checks
// ----------------------------------------------------------------------------

module tve_port_checks (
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

  logic         req_stalled;
  logic [191:0] req_held;
  logic         verdict_stalled;
  logic [199:0] verdict_held;
  int           reset_low;
  int           since_release;

  initial begin
    req_stalled     = 1'b0;
    req_held        = '0;
    verdict_stalled = 1'b0;
    verdict_held    = '0;
    reset_low       = 0;
    since_release   = 100;
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: ports: %s (cycle %0d)", message, cycle);
    $error("ports: %s", message);
  endtask

  always @(posedge core_clk) begin
    // request held until accepted
    if (req_stalled && !(req_valid && req_data == req_held))
      fail("request dropped or changed before it was accepted");
    req_stalled <= req_valid && !req_ready;
    req_held    <= req_data;

    // verdict held until accepted, unless a core reset came in between
    if (verdict_stalled && core_rst_n && !(verdict_valid && verdict_data == verdict_held))
      fail($sformatf("verdict dropped or changed before it was accepted: was %050h, now valid %0b %050h",
                     verdict_held, verdict_valid, verdict_data));
    verdict_stalled <= verdict_valid && !verdict_ready && core_rst_n;
    verdict_held    <= verdict_data;

    // nothing offered or accepted while the core is in reset
    if (!core_rst_n) begin
      reset_low     = reset_low + 1;
      since_release = 0;
    end
    else begin
      if (reset_low != 0)
        since_release = 0;
      else
        since_release = since_release + 1;
      reset_low = 0;
    end
    if ((reset_low >= 5 || (reset_low == 0 && since_release < 2)) && (req_ready || verdict_valid))
      fail($sformatf("req_ready %0b verdict_valid %0b while the core is in reset", req_ready, verdict_valid));
  end

endmodule
