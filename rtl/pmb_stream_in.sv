// Input stream register that frames packets and dispatches leaves and configuration beats.
module pmb_stream_in
  import pmb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,             // synchronized, not yet registered

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,         // bits 7:2 are reserved

  input  logic         constants_valid,
  input  logic         converting,
  input  logic [3:0]   depth,
  input  logic         status_busy,
  input  logic         sched_idle,
  input  logic [1:0]   trees_in_flight,

  output logic         load_start,
  output logic         load_taken,
  output logic         load_error,
  output logic         depth_write,
  output logic [3:0]   depth_value,
  output logic         status_request,
  output logic         packet_dropped,
  output logic         leaf_dropped,
  output logic         framing_error,
  output logic         leaf_reduced,

  output logic         leaf_valid,
  input  logic         leaf_accept,
  output logic         leaf_tree_odd,
  output logic [15:0]  leaf_position,
  output logic [255:0] leaf_data,

  output logic         const_write,
  output logic [9:0]   const_index,
  output logic [255:0] const_data
);

  localparam logic [9:0] LAST_CONSTANT = 10'd689;
  localparam logic [7:0] OPCODE_LOAD = 8'h01;
  localparam logic [7:0] OPCODE_DEPTH = 8'h02;
  localparam logic [7:0] OPCODE_STATUS = 8'h03;

  typedef enum logic [2:0] {
    FRAME_WAIT_FIRST,
    FRAME_IDLE,
    FRAME_LEAF,
    FRAME_LOAD,
    FRAME_DISCARD
  } frame_state_t;

  logic         in_reset;
  logic         accept;

  logic         in_valid;
  logic [255:0] in_data;
  logic         in_last;
  logic         in_first;
  logic         in_config;

  frame_state_t frame_state;
  logic [9:0]   constant_count;
  logic [15:0]  leaf_count;
  logic         tree_odd;
  logic [15:0]  tree_last;

  logic         resync_drop;
  logic         load_cut;
  logic         packet_start;
  logic         leaf_beat;
  logic         header_beat;
  logic         body_beat;
  logic [7:0]   opcode;
  logic         opcode_load;
  logic         opcode_depth;
  logic         opcode_status;
  logic         opcode_known;
  logic         depth_legal;
  logic         mid_tree;
  logic         header_hold;
  logic         header_take;
  logic         leaf_wanted;
  logic         leaf_drop_now;
  logic         first_leaf_blocked;
  logic         leaf_write;
  logic         leaf_last_of_tree;
  logic         load_body;
  logic         load_last_constant;
  logic         consume;

  logic [3:0]   chunk_greater;
  logic [3:0]   chunk_equal;
  logic [3:0]   chunk_greater_q;
  logic [3:0]   chunk_equal_q;
  logic         leaf_written_q;

  // RESET
  always_ff @(posedge core_clk)
    in_reset <= !rst_n;

  // INPUT REGISTER
  // The register loads through an enable, not a clock gate: s_axis_tvalid
  // arrives 450 ps into the cycle, too late for a gate's setup.
  assign accept = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge core_clk) begin
    if (accept) begin
      in_data <= s_axis_tdata;
      in_last <= s_axis_tlast;
      in_first <= s_axis_tuser[1];
      in_config <= s_axis_tuser[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_reset)
      in_valid <= 1'b0;
    else
      in_valid <= accept || (in_valid && !consume);
  end

  // READY
  // One beat is taken at a time and the next only after it has left, so no
  // beat is ever accepted behind one that is held.
  always_ff @(posedge core_clk) begin
    if (!rst_n || in_reset)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= !accept && (!in_valid || consume) && !status_busy && !status_request;
  end

  // BEAT DECODE
  assign opcode = in_data[7:0];
  assign opcode_load = opcode == OPCODE_LOAD;
  assign opcode_depth = opcode == OPCODE_DEPTH;
  assign opcode_status = opcode == OPCODE_STATUS;
  assign opcode_known = opcode_load || opcode_depth || opcode_status;
  assign depth_legal = (in_data[11:8] != 4'd0) && (in_data[11:8] <= 4'd8);

  // The first beat of a packet decides its kind. A packet starts after a
  // tlast, or at any beat that carries the first flag.
  assign resync_drop = (frame_state == FRAME_WAIT_FIRST) && !in_first;
  assign load_cut = (frame_state == FRAME_LOAD) && in_first;
  assign packet_start = in_first || (frame_state == FRAME_IDLE);
  assign leaf_beat = !resync_drop && (packet_start ? !in_config : (frame_state == FRAME_LEAF));
  assign header_beat = !resync_drop && packet_start && in_config;
  assign body_beat = !resync_drop && !packet_start && ((frame_state == FRAME_LOAD) || (frame_state == FRAME_DISCARD));
  assign load_body = body_beat && (frame_state == FRAME_LOAD);
  assign load_last_constant = constant_count == LAST_CONSTANT;

  // TREE POSITION
  always_comb begin
    for (int level = 0; level < 8; level++)
      tree_last[2*level +: 2] = (4'(level) < depth) ? 2'b11 : 2'b00;
  end

  assign mid_tree = leaf_count != 16'd0;
  assign leaf_last_of_tree = leaf_count == tree_last;

  // HOLDS
  // Loads and depth packets wait for a running conversion too. A load must,
  // because the scheduler takes raw constants only while it is idle.
  assign header_hold = header_beat && !mid_tree && ((opcode_load && (trees_in_flight != 2'd0 || converting || !sched_idle)) || (opcode_depth && (trees_in_flight != 2'd0 || converting)));
  assign header_take = header_beat && !header_hold;

  assign leaf_wanted = leaf_beat && constants_valid;
  assign leaf_drop_now = leaf_beat && !constants_valid && !converting;
  assign first_leaf_blocked = !mid_tree && (trees_in_flight == 2'd2);

  assign leaf_valid = in_valid && !in_reset && leaf_wanted && !first_leaf_blocked;
  assign leaf_write = leaf_valid && leaf_accept;

  assign consume = in_valid && !in_reset && (resync_drop || body_beat || header_take || leaf_drop_now || leaf_write);

  // LEAVES
  assign leaf_tree_odd = tree_odd;
  assign leaf_position = leaf_count;
  assign leaf_data = in_data;

  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      leaf_count <= '0;
      tree_odd <= 1'b0;
    end else if (leaf_write) begin
      if (leaf_last_of_tree) begin
        leaf_count <= '0;
        tree_odd <= !tree_odd;
      end else begin
        leaf_count <= leaf_count + 16'd1;
      end
    end
  end

  // FRAMING
  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      frame_state <= FRAME_WAIT_FIRST;
      constant_count <= '0;
    end else if (consume) begin
      if (header_beat) begin
        constant_count <= '0;
        if (in_last)
          frame_state <= FRAME_IDLE;
        else if (opcode_load && !mid_tree)
          frame_state <= FRAME_LOAD;
        else
          frame_state <= FRAME_DISCARD;
      end else if (leaf_beat) begin
        if (in_last)
          frame_state <= FRAME_IDLE;
        else
          frame_state <= FRAME_LEAF;
      end else if (body_beat) begin
        if (in_last)
          frame_state <= FRAME_IDLE;
        else if (load_body && load_last_constant)
          frame_state <= FRAME_DISCARD;
        else if (load_body)
          constant_count <= constant_count + 10'd1;
      end
    end
  end

  // CONFIGURATION EVENTS
  assign const_write = in_valid && !in_reset && load_body;
  assign const_index = constant_count;
  assign const_data = in_data;

  assign load_start = consume && header_beat && opcode_load && !mid_tree;
  assign load_taken = consume && load_body && load_last_constant && in_last;
  assign load_error = consume && (load_cut || (load_start && in_last) || (load_body && (load_last_constant != in_last)));
  assign depth_write = consume && header_beat && opcode_depth && !mid_tree && depth_legal;
  assign depth_value = in_data[11:8];
  assign status_request = consume && header_beat && opcode_status;
  assign packet_dropped = consume && header_beat && (((opcode_load || opcode_depth) && mid_tree) || (opcode_depth && !depth_legal) || !opcode_known);
  assign leaf_dropped = consume && leaf_drop_now;
  assign framing_error = leaf_write && (leaf_last_of_tree != in_last);

  // LEAF RANGE
  // The compare with r is split into 64-bit chunks registered here and
  // joined in the next cycle.
  always_comb begin
    for (int chunk = 0; chunk < 4; chunk++) begin
      chunk_greater[chunk] = in_data[64*chunk +: 64] > MODULUS[64*chunk +: 64];
      chunk_equal[chunk] = in_data[64*chunk +: 64] == MODULUS[64*chunk +: 64];
    end
  end

  always_ff @(posedge core_clk) begin
    chunk_greater_q <= chunk_greater;
    chunk_equal_q <= chunk_equal;
    if (in_reset)
      leaf_written_q <= 1'b0;
    else
      leaf_written_q <= leaf_write;
  end

  assign leaf_reduced = leaf_written_q && (chunk_greater_q[3] || (chunk_equal_q[3] && (chunk_greater_q[2] || (chunk_equal_q[2] && (chunk_greater_q[1] || (chunk_equal_q[1] && (chunk_greater_q[0] || chunk_equal_q[0])))))));

endmodule
