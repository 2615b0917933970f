// Output FIFO of node beats and status replies with its credit counter and the output register.
module pmb_stream_out (
  input  logic         core_clk,
  input  logic         rst_n,               // synchronized, not yet registered
  input  logic         scan_en,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [31:0]  m_axis_tuser,

  input  logic         node_valid,
  input  logic [255:0] node_value,
  input  logic [7:0]   node_tree,
  input  logic [3:0]   node_level,
  input  logic [15:0]  node_position,
  input  logic         node_root,

  input  logic         status_valid,
  input  logic [111:0] status_data,
  output logic         status_taken,

  output logic         credit_ok,
  input  logic         credit_take,
  output logic         status_credit,
  input  logic         status_reserve,

  output logic         root_sent
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 286;               // tdata and tuser[29:0]

  logic             in_reset;

  logic             push;
  logic [WIDTH-1:0] push_entry;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];

  logic [1:0]       tail;
  logic [1:0]       head;
  logic [2:0]       count;
  logic [2:0]       unreserved;
  logic             taken_q;
  logic [1:0]       head_now;
  logic [2:0]       count_now;
  logic [1:0]       read_index;
  logic [WIDTH-1:0] read_entry;
  logic             out_load;
  logic [WIDTH-1:0] out_entry;

  // RESET
  always_ff @(posedge core_clk)
    in_reset <= !rst_n;

  // PUSH
  // Nodes never wait, so a status reply goes in only in a cycle without one.
  assign status_taken = status_valid && !node_valid;
  assign push = node_valid || status_taken;
  assign push_entry = node_valid ? {node_tree, node_position, node_level, node_root, 1'b0, node_value} : {30'd1, 144'd0, status_data};

  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic [WIDTH-1:0] stored;

    pmb_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      ((push && tail == 2'(index)) || in_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index])
      stored <= push_entry;

    assign entry[index] = stored;
  end

  // POINTERS
  // A handshake is seen one cycle late through taken_q, so m_axis_tready
  // drives only the output register and taken_q. The entry on the port stays
  // in the FIFO until then and serves as the skid buffer.
  assign head_now = head + 2'(taken_q);
  assign count_now = count - 3'(taken_q);

  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      tail <= '0;
      head <= '0;
      count <= '0;
    end else begin
      if (push)
        tail <= tail + 2'd1;
      head <= head_now;
      count <= count_now + 3'(push);
    end
  end

  // OUTPUT REGISTER
  assign out_load = !m_axis_tvalid || m_axis_tready;
  assign read_index = head_now + 2'(m_axis_tvalid);

  always_comb begin
    read_entry = '0;
    for (int index = 0; index < DEPTH; index++)
      read_entry = read_entry | (entry[index] & {WIDTH{read_index == 2'(index)}});
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || in_reset) begin
      m_axis_tvalid <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      if (out_load)
        m_axis_tvalid <= count_now > 3'(m_axis_tvalid);
      taken_q <= m_axis_tvalid && m_axis_tready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_load)
      out_entry <= read_entry;
  end

  assign m_axis_tdata = out_entry[255:0];
  assign m_axis_tuser = {2'd0, out_entry[285:256]};
  assign m_axis_tlast = 1'b1;

  always_ff @(posedge core_clk) begin
    if (in_reset)
      root_sent <= 1'b0;
    else
      root_sent <= m_axis_tvalid && m_axis_tready && out_entry[257];
  end

  // CREDITS
  // Every entry is reserved before its beat is formed. One entry is held by
  // the input for a status reply from reset on. The scheduler takes its credit
  // one cycle after it sees credit_ok, which is why credit_ok asks for two
  // free entries and a status reservation gives way to a take in flight.
  always_ff @(posedge core_clk) begin
    if (in_reset)
      unreserved <= 3'(DEPTH - 1);
    else
      unreserved <= unreserved + 3'(taken_q) - 3'(credit_take) - 3'(status_reserve);
  end

  assign credit_ok = unreserved >= 3'd2;
  assign status_credit = (unreserved >= 3'd2) && !credit_take;

  // CHECKS
  fifo_never_overflows : assert property (@(posedge core_clk) disable iff (in_reset)
    !push || count_now != 3'(DEPTH));

  credits_never_underflow : assert property (@(posedge core_clk) disable iff (in_reset)
    unreserved >= 3'(credit_take) + 3'(status_reserve));

endmodule
