// ----------------------------------------------------------------------------
// tve_ring_master.sv    Register ring master and frame monitor
// ----------------------------------------------------------------------------

module tve_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  longint      cycle,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [4:0] NODE           = 5'h01;
  localparam logic [2:0] TYPE_READ      = 3'b001;
  localparam logic [2:0] TYPE_WRITE     = 3'b010;
  localparam logic [2:0] TYPE_READ_RSP  = 3'b101;
  localparam logic [2:0] TYPE_WRITE_RSP = 3'b110;
  localparam int         TIMEOUT        = 400;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [16:0] send_queue [$];
  logic [47:0] pass_frame [$];
  int          pass_length [$];
  longint      pass_sent [$];

  longint      ring_cycle;
  logic        outstanding;
  logic        outstanding_write;
  logic        response_valid;
  logic [7:0]  response_status;
  logic [31:0] response_data;
  longint      response_cycle;
  logic        aborted;
  int          check_latency;
  int          responses;
  int          pass_through;
  int          reset_low;

  int          input_left;
  logic        input_node;
  longint      request_sampled;
  longint      request_sampled_ring;
  longint      max_response_cycles;
  logic        request_sampled_valid;

  logic [15:0] frame [0:2];
  int          frame_index;
  int          frame_length;
  longint      frame_start;

  initial begin
    ring_in_valid     = 1'b0;
    ring_in_data      = 16'h0;
    ring_cycle        = 0;
    outstanding       = 1'b0;
    outstanding_write = 1'b0;
    response_valid    = 1'b0;
    response_status   = 8'h0;
    response_data     = 32'h0;
    response_cycle    = 0;
    aborted           = 1'b0;
    check_latency     = 0;
    responses         = 0;
    pass_through      = 0;
    reset_low         = 0;
    frame_index       = 0;
    frame_length      = 0;
    frame_start       = 0;
    input_left        = 0;
    input_node        = 1'b0;
    request_sampled   = 0;
    request_sampled_ring = 0;
    max_response_cycles  = 0;
    request_sampled_valid = 1'b0;
  end

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: ring: %s (ring cycle %0d, core cycle %0d)", message, ring_cycle, cycle);
    $error("ring: %s", message);
  endtask

  function automatic int frame_beats(input logic [2:0] kind);
    case (kind)
      TYPE_READ:      return 1;
      TYPE_WRITE:     return 3;
      TYPE_READ_RSP:  return 3;
      TYPE_WRITE_RSP: return 1;
      default:        return 0;
    endcase
  endfunction

  // A header with a reserved type passes through as a one-beat frame.
  function automatic int output_beats(input logic [2:0] kind);
    return frame_beats(kind) == 0 ? 1 : frame_beats(kind);
  endfunction

  // --------------------------------------------------------------------------
  // Sender
  // --------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (send_queue.size() != 0) begin
      if (send_queue[0][16])
        pass_sent.push_back(ring_cycle);
      ring_in_valid <= 1'b1;
      ring_in_data  <= send_queue[0][15:0];
      void'(send_queue.pop_front());
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 16'($urandom);
    end
  end

  task automatic start_access(input logic write, input logic [7:0] address, input logic [31:0] data);
    if (outstanding)
      fail("second access to this node while one is outstanding");
    outstanding       = 1'b1;
    outstanding_write = write;
    response_valid    = 1'b0;
    aborted           = 1'b0;
    request_sampled_valid = 1'b0;
    if (write) begin
      send_queue.push_back({1'b0, TYPE_WRITE, NODE, address});
      send_queue.push_back({1'b0, data[31:16]});
      send_queue.push_back({1'b0, data[15:0]});
    end
    else
      send_queue.push_back({1'b0, TYPE_READ, NODE, address});
  endtask

  // Waits for the response; got is 0 when a ring reset took it away.
  task automatic wait_response(output logic got, output logic [7:0] status, output logic [31:0] data);
    longint started;
    started = ring_cycle;
    got     = 1'b0;
    status  = 8'hff;
    data    = 32'h0;
    while (!response_valid && !aborted) begin
      @(posedge ring_clk);
      if (ring_cycle - started > TIMEOUT && ring_rst_n) begin
        fail("no response from the engine");
        outstanding = 1'b0;
        return;
      end
    end
    if (response_valid) begin
      got    = 1'b1;
      status = response_status;
      data   = response_data;
    end
    response_valid = 1'b0;
    outstanding    = 1'b0;
    aborted        = 1'b0;
  endtask

  // For an access sent while the ring stop may still be in reset, where the
  // beats may be lost.
  task automatic wait_response_lossy(input int limit, output logic got, output logic [7:0] status,
                                     output logic [31:0] data);
    longint started;
    started = ring_cycle;
    got     = 1'b0;
    status  = 8'hff;
    data    = 32'h0;
    while (!response_valid && !aborted && ring_cycle - started <= limit)
      @(posedge ring_clk);
    if (response_valid) begin
      got    = 1'b1;
      status = response_status;
      data   = response_data;
    end
    response_valid = 1'b0;
    outstanding    = 1'b0;
    aborted        = 1'b0;
  endtask

  // A write frame may be sent up to its last beat while the previous access
  // is outstanding, because only a complete frame counts as a request.
  task automatic send_prefix(input logic [7:0] address, input logic [31:0] data);
    send_queue.push_back({1'b0, TYPE_WRITE, NODE, address});
    send_queue.push_back({1'b0, data[31:16]});
  endtask

  task automatic finish_write(input logic [15:0] last_beat);
    if (outstanding)
      fail("second access to this node while one is outstanding");
    outstanding           = 1'b1;
    outstanding_write     = 1'b1;
    response_valid        = 1'b0;
    aborted               = 1'b0;
    request_sampled_valid = 1'b0;
    send_queue.push_back({1'b0, last_beat});
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic got, output logic [7:0] status, output logic [31:0] rdata);
    start_access(write, address, wdata);
    wait_response(got, status, rdata);
  endtask

  task automatic send_pass_through(input logic [2:0] kind, input logic [4:0] node, input logic [7:0] low,
                                   input logic [31:0] data);
    int length;
    length = output_beats(kind);
    send_queue.push_back({1'b1, kind, node, low});
    if (length == 3) begin
      send_queue.push_back({1'b0, data[31:16]});
      send_queue.push_back({1'b0, data[15:0]});
    end
    pass_frame.push_back({kind, node, low, length == 3 ? data : 32'h0});
    pass_length.push_back(length);
  endtask

  task automatic wait_idle();
    while (send_queue.size() != 0 || pass_frame.size() != 0)
      @(posedge ring_clk);
  endtask

  // --------------------------------------------------------------------------
  // Input framing
  // --------------------------------------------------------------------------

  // Notes the core cycle at the ring edge that samples the last beat of a
  // request to this node, the reference point of the revocation bound.
  always @(posedge ring_clk) begin
    if (ring_in_valid) begin
      if (input_left == 0) begin
        input_left = frame_beats(ring_in_data[15:13]);
        input_node = ring_in_data[12:8] == NODE && !ring_in_data[15];
        if (input_left == 0)
          input_left = 1;
      end
      input_left = input_left - 1;
      if (input_left == 0 && input_node) begin
        request_sampled_ring  = ring_cycle;
        request_sampled       = cycle;
        request_sampled_valid = 1'b1;
      end
    end
  end

  task automatic wait_request_sampled(output longint sampled);
    while (!request_sampled_valid)
      @(posedge ring_clk);
    sampled = request_sampled;
  endtask

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  logic trace;
  initial trace = $test$plusargs("ring_trace");

  always @(posedge ring_clk) begin
    if (trace && (ring_in_valid || ring_out_valid))
      $display("ring %0d: in %0b %04h out %0b %04h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid,
               ring_out_data);
    if (!ring_rst_n) begin
      reset_low = reset_low + 1;
      // pending responses and frames in the stop are lost
      if (outstanding)
        aborted = 1'b1;
      response_valid = 1'b0;
      frame_index    = 0;
      pass_frame.delete();
      pass_length.delete();
      pass_sent.delete();
      if (reset_low >= 5 && ring_out_valid)
        fail("ring_out_valid high during ring reset");
    end
    else begin
      reset_low = 0;
      monitor_beat();
    end
  end

  task automatic monitor_beat();
    if (!ring_out_valid) begin
      if (frame_index != 0)
        fail($sformatf("gap inside a frame after %0d of %0d beats", frame_index, frame_length));
      frame_index = 0;
      return;
    end
    if (frame_index == 0) begin
      frame_length = output_beats(ring_out_data[15:13]);
      frame_start  = ring_cycle;
    end
    frame[frame_index] = ring_out_data;
    frame_index = frame_index + 1;
    if (frame_index == frame_length) begin
      frame_index = 0;
      take_frame();
    end
  endtask

  task automatic take_frame();
    logic [47:0] whole;
    logic [2:0]  kind;
    logic [4:0]  node;
    kind  = frame[0][15:13];
    node  = frame[0][12:8];
    whole = {frame[0], frame_length == 3 ? {frame[1], frame[2]} : 32'h0};
    if (pass_frame.size() != 0 && whole == pass_frame[0]) begin
      if (check_latency != 0 && pass_sent.size() != 0 && frame_start - pass_sent[0] != 2)
        fail($sformatf("pass-through frame %012h took %0d ring cycles", whole, frame_start - pass_sent[0]));
      void'(pass_frame.pop_front());
      void'(pass_length.pop_front());
      if (pass_sent.size() != 0)
        void'(pass_sent.pop_front());
      pass_through = pass_through + 1;
      return;
    end
    if (node == NODE && (kind == TYPE_READ_RSP || kind == TYPE_WRITE_RSP)) begin
      if (!outstanding || aborted || response_valid) begin
        fail($sformatf("response %012h with no access outstanding", whole));
        return;
      end
      if ((kind == TYPE_WRITE_RSP) != outstanding_write) begin
        fail($sformatf("response type %03b does not match the access", kind));
        return;
      end
      if (request_sampled_valid && frame_start - request_sampled_ring > max_response_cycles)
        max_response_cycles = frame_start - request_sampled_ring;
      response_valid  = 1'b1;
      response_cycle  = frame_start;
      response_status = frame[0][7:0];
      response_data   = kind == TYPE_READ_RSP ? {frame[1], frame[2]} : 32'h0;
      responses       = responses + 1;
      return;
    end
    if (pass_frame.size() != 0)
      fail($sformatf("frame %012h out of order, expected pass-through %012h", whole, pass_frame[0]));
    else
      fail($sformatf("unexpected frame %012h", whole));
  endtask

endmodule
