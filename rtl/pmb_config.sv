// Constants-valid bit, tree depth, status counters and status replies.
module pmb_config (
  input  logic         core_clk,
  input  logic         rst_n,               // synchronized, not yet registered

  input  logic         load_start,
  input  logic         load_taken,
  input  logic         load_error,
  input  logic         depth_write,
  input  logic [3:0]   depth_value,
  input  logic         status_request,
  input  logic         packet_dropped,
  input  logic         leaf_dropped,
  input  logic         framing_error,
  input  logic         leaf_reduced,

  output logic         convert_start,
  input  logic         convert_done,

  input  logic [1:0]   trees_in_flight,
  input  logic [15:0]  trees_done,

  output logic         status_valid,
  output logic [111:0] status_data,
  input  logic         status_taken,
  input  logic         status_credit,
  output logic         status_reserve,

  output logic         constants_valid,
  output logic         converting,
  output logic [3:0]   depth,
  output logic         status_busy
);

  localparam logic [3:0] DEPTH_AFTER_RESET = 4'd4;

  logic        in_reset;
  logic        status_token;
  logic        status_request_q;
  logic        leaf_reduced_q;
  logic        leaf_dropped_q;
  logic        packet_dropped_q;
  logic        load_error_q;
  logic        framing_error_q;
  logic [15:0] leaves_reduced;
  logic [15:0] leaves_dropped;
  logic [15:0] packets_dropped;
  logic [15:0] load_errors;
  logic [15:0] framing_errors;

  // RESET
  always_ff @(posedge core_clk)
    in_reset <= !rst_n;

  // CONSTANTS
  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      constants_valid <= 1'b0;
      converting <= 1'b0;
      convert_start <= 1'b0;
    end else begin
      convert_start <= load_taken;
      if (load_start)
        constants_valid <= 1'b0;
      else if (convert_done && converting)
        constants_valid <= 1'b1;
      if (load_taken)
        converting <= 1'b1;
      else if (convert_done)
        converting <= 1'b0;
    end
  end

  // DEPTH
  always_ff @(posedge core_clk) begin
    if (in_reset)
      depth <= DEPTH_AFTER_RESET;
    else if (depth_write)
      depth <= depth_value;
  end

  // COUNTERS
  // Events are registered before they are counted. The status reply waits
  // for the same delay, so it still counts exactly the beats before it.
  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      status_request_q <= 1'b0;
      leaf_reduced_q <= 1'b0;
      leaf_dropped_q <= 1'b0;
      packet_dropped_q <= 1'b0;
      load_error_q <= 1'b0;
      framing_error_q <= 1'b0;
    end else begin
      status_request_q <= status_request;
      leaf_reduced_q <= leaf_reduced;
      leaf_dropped_q <= leaf_dropped;
      packet_dropped_q <= packet_dropped;
      load_error_q <= load_error;
      framing_error_q <= framing_error;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      leaves_reduced <= '0;
      leaves_dropped <= '0;
      packets_dropped <= '0;
      load_errors <= '0;
      framing_errors <= '0;
    end else begin
      if (leaf_reduced_q && !(&leaves_reduced))
        leaves_reduced <= leaves_reduced + 16'd1;
      if (leaf_dropped_q && !(&leaves_dropped))
        leaves_dropped <= leaves_dropped + 16'd1;
      if (packet_dropped_q && !(&packets_dropped))
        packets_dropped <= packets_dropped + 16'd1;
      if (load_error_q && !(&load_errors))
        load_errors <= load_errors + 16'd1;
      if (framing_error_q && !(&framing_errors))
        framing_errors <= framing_errors + 16'd1;
    end
  end

  // STATUS REPLY
  // The input holds one reserved output entry (the token) whenever it can
  // take a beat, so a request never waits for output space. After the reply
  // is pushed the input stays stopped until a new entry is reserved, which
  // keeps the counters frozen between request and reply.
  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      status_token <= 1'b1;
      status_valid <= 1'b0;
    end else begin
      if (status_request)
        status_token <= 1'b0;
      else if (status_reserve)
        status_token <= 1'b1;
      if (status_request_q)
        status_valid <= 1'b1;
      else if (status_taken)
        status_valid <= 1'b0;
    end
  end

  assign status_reserve = !status_token && !status_valid && !status_request_q && status_credit;
  assign status_busy = !status_token || status_request_q || status_valid;

  assign status_data = {
    framing_errors,
    load_errors,
    packets_dropped,
    leaves_dropped,
    leaves_reduced,
    trees_done,
    6'd0,
    trees_in_flight,
    depth,
    2'd0,
    converting,
    constants_valid
  };

endmodule
