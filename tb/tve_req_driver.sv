// ----------------------------------------------------------------------------
// tve_req_driver.sv    Request port driver
// ----------------------------------------------------------------------------

module tve_req_driver (
  input  logic         core_clk,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [191:0] req_data
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [191:0] pending [$];
  int           valid_percent;
  logic         hold;

  initial begin
    req_valid     = 1'b0;
    req_data      = '0;
    valid_percent = 100;
    hold          = 1'b0;
  end

  // A presented request stays until accepted, whatever the test asks.
  always @(posedge core_clk) begin
    if (req_valid && req_ready)
      void'(pending.pop_front());
    if (req_valid && !req_ready) begin
      req_valid <= 1'b1;
    end
    else if (pending.size() != 0 && !hold && ($urandom_range(99) < valid_percent)) begin
      req_valid <= 1'b1;
      req_data  <= pending[0];
    end
    else begin
      req_valid <= 1'b0;
      req_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  task automatic push(input logic [191:0] request);
    pending.push_back(request);
  endtask

  function automatic int queued();
    return pending.size();
  endfunction

endmodule
