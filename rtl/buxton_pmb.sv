// Buxton-PMB top level with the stream units, node store, scheduler and chain of eight multiplier tiles.
module buxton_pmb
  import pmb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [7:0]   s_axis_tuser,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [31:0]  m_axis_tuser,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic             rst_sync_n;
  logic             reset_sched_n;
  logic             reset_mul_n;
  logic             reset_tile_n;

  logic             constants_valid;
  logic             converting;
  logic [3:0]       depth;
  logic             status_busy;
  logic [1:0]       trees_in_flight;
  logic [15:0]      trees_done;

  logic             load_start;
  logic             load_taken;
  logic             load_error;
  logic             depth_write;
  logic [3:0]       depth_value;
  logic             status_request;
  logic             packet_dropped;
  logic             leaf_dropped;
  logic             framing_error;
  logic             leaf_reduced;

  logic             leaf_valid;
  logic             leaf_accept;
  logic             leaf_tree_odd;
  logic [15:0]      leaf_position;
  logic [255:0]     leaf_data;

  logic             status_valid;
  logic [111:0]     status_data;
  logic             status_taken;
  logic             status_credit;
  logic             status_reserve;
  logic             root_sent;

  logic             group_valid;
  logic             group_ready;
  logic [7:0]       group_tree;
  logic [2:0]       group_level;
  logic [15:0]      group_index;
  logic [7:0]       group_slot;
  logic             group_root;
  logic             child_read;
  logic [1:0]       child_bank;
  logic [7:0]       child_slot;
  logic [255:0]     child_data;
  logic             group_free;
  logic [7:0]       group_free_slot;
  logic             node_valid;
  logic [255:0]     node_value;
  logic [7:0]       node_tree;
  logic [3:0]       node_level;
  logic [15:0]      node_position;
  logic             node_root;
  logic             credit_ok;
  logic             credit_take;
  logic             const_write;
  logic [9:0]       const_index;
  logic [255:0]     const_data;
  logic             convert_start;
  logic             convert_done;
  logic             sched_idle;
  logic             mul_issue;
  logic [255:0]     mul_a;
  logic [255:0]     mul_b;
  logic             product_valid;
  logic [255:0]     product;

  logic             lane_valid [9];
  logic             lane_first [9];
  logic [WORD-1:0]  lane_b [9];
  logic [WORD-1:0]  lane_n [9];
  logic [WORD-1:0]  lane_t [9];
  logic             lane_a_valid [9];
  logic [WORD-1:0]  lane_a [9];

  logic [5:0]       unused_tuser;
  logic [1:0]       tile_scan_out [8];
  logic [7:0]       tile_scan_mid;

  // RESET
  // Each group of units gets its own registered copy of the synchronized
  // reset. The stream units register it themselves, because their port flops
  // must also see the synchronizer output directly.
  pmb_reset_sync u_reset_sync (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    reset_sched_n <= rst_sync_n;
    reset_mul_n <= rst_sync_n;
    reset_tile_n <= rst_sync_n;
  end

  // INPUT STREAM
  assign unused_tuser = s_axis_tuser[7:2];

  pmb_stream_in u_stream_in (
    .core_clk        (core_clk),
    .rst_n           (rst_sync_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser[1:0]),
    .constants_valid (constants_valid),
    .converting      (converting),
    .depth           (depth),
    .status_busy     (status_busy),
    .sched_idle      (sched_idle),
    .trees_in_flight (trees_in_flight),
    .load_start      (load_start),
    .load_taken      (load_taken),
    .load_error      (load_error),
    .depth_write     (depth_write),
    .depth_value     (depth_value),
    .status_request  (status_request),
    .packet_dropped  (packet_dropped),
    .leaf_dropped    (leaf_dropped),
    .framing_error   (framing_error),
    .leaf_reduced    (leaf_reduced),
    .leaf_valid      (leaf_valid),
    .leaf_accept     (leaf_accept),
    .leaf_tree_odd   (leaf_tree_odd),
    .leaf_position   (leaf_position),
    .leaf_data       (leaf_data),
    .const_write     (const_write),
    .const_index     (const_index),
    .const_data      (const_data)
  );

  // CONFIGURATION
  pmb_config u_config (
    .core_clk        (core_clk),
    .rst_n           (rst_sync_n),
    .load_start      (load_start),
    .load_taken      (load_taken),
    .load_error      (load_error),
    .depth_write     (depth_write),
    .depth_value     (depth_value),
    .status_request  (status_request),
    .packet_dropped  (packet_dropped),
    .leaf_dropped    (leaf_dropped),
    .framing_error   (framing_error),
    .leaf_reduced    (leaf_reduced),
    .convert_start   (convert_start),
    .convert_done    (convert_done),
    .trees_in_flight (trees_in_flight),
    .trees_done      (trees_done),
    .status_valid    (status_valid),
    .status_data     (status_data),
    .status_taken    (status_taken),
    .status_credit   (status_credit),
    .status_reserve  (status_reserve),
    .constants_valid (constants_valid),
    .converting      (converting),
    .depth           (depth),
    .status_busy     (status_busy)
  );

  // NODE STORE
  pmb_node_store u_node_store (
    .core_clk        (core_clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .depth           (depth),
    .leaf_valid      (leaf_valid),
    .leaf_accept     (leaf_accept),
    .leaf_tree_odd   (leaf_tree_odd),
    .leaf_position   (leaf_position),
    .leaf_data       (leaf_data),
    .group_valid     (group_valid),
    .group_ready     (group_ready),
    .group_tree      (group_tree),
    .group_level     (group_level),
    .group_index     (group_index),
    .group_slot      (group_slot),
    .group_root      (group_root),
    .child_read      (child_read),
    .child_bank      (child_bank),
    .child_slot      (child_slot),
    .child_data      (child_data),
    .group_free      (group_free),
    .group_free_slot (group_free_slot),
    .node_valid      (node_valid),
    .node_value      (node_value),
    .node_tree       (node_tree),
    .node_level      (node_level),
    .node_position   (node_position),
    .node_root       (node_root),
    .root_sent       (root_sent),
    .trees_in_flight (trees_in_flight),
    .trees_done      (trees_done)
  );

  // OUTPUT STREAM
  pmb_stream_out u_stream_out (
    .core_clk       (core_clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .node_valid     (node_valid),
    .node_value     (node_value),
    .node_tree      (node_tree),
    .node_level     (node_level),
    .node_position  (node_position),
    .node_root      (node_root),
    .status_valid   (status_valid),
    .status_data    (status_data),
    .status_taken   (status_taken),
    .credit_ok      (credit_ok),
    .credit_take    (credit_take),
    .status_credit  (status_credit),
    .status_reserve (status_reserve),
    .root_sent      (root_sent)
  );

  // SCHEDULER
  pmb_sched u_sched (
    .core_clk        (core_clk),
    .rst_n           (reset_sched_n),
    .scan_en         (scan_en),
    .group_valid     (group_valid),
    .group_ready     (group_ready),
    .group_tree      (group_tree),
    .group_level     (group_level),
    .group_index     (group_index),
    .group_slot      (group_slot),
    .group_root      (group_root),
    .child_read      (child_read),
    .child_bank      (child_bank),
    .child_slot      (child_slot),
    .child_data      (child_data),
    .group_free      (group_free),
    .group_free_slot (group_free_slot),
    .node_valid      (node_valid),
    .node_value      (node_value),
    .node_tree       (node_tree),
    .node_level      (node_level),
    .node_position   (node_position),
    .node_root       (node_root),
    .credit_ok       (credit_ok),
    .credit_take     (credit_take),
    .const_write     (const_write),
    .const_index     (const_index),
    .const_data      (const_data),
    .convert_start   (convert_start),
    .convert_done    (convert_done),
    .idle            (sched_idle),
    .mul_issue       (mul_issue),
    .mul_a           (mul_a),
    .mul_b           (mul_b),
    .product_valid   (product_valid),
    .product         (product)
  );

  // MULTIPLIER CHAIN
  pmb_mul_head u_mul_head (
    .core_clk   (core_clk),
    .rst_n      (reset_mul_n),
    .issue      (mul_issue),
    .operand_a  (mul_a),
    .operand_b  (mul_b),
    .up_valid   (lane_valid[0]),
    .up_first   (lane_first[0]),
    .up_b       (lane_b[0]),
    .up_n       (lane_n[0]),
    .up_t       (lane_t[0]),
    .up_a_valid (lane_a_valid[0]),
    .up_a       (lane_a[0]),
    .scan_en    (scan_en)
  );

  pmb_tile u_tile_0 (
    .core_clk   (core_clk),
    .rst_n      (reset_tile_n),
    .up_valid   (lane_valid[0]),
    .up_first   (lane_first[0]),
    .up_b       (lane_b[0]),
    .up_n       (lane_n[0]),
    .up_t       (lane_t[0]),
    .up_a_valid (lane_a_valid[0]),
    .up_a       (lane_a[0]),
    .dn_valid   (lane_valid[1]),
    .dn_first   (lane_first[1]),
    .dn_b       (lane_b[1]),
    .dn_n       (lane_n[1]),
    .dn_t       (lane_t[1]),
    .dn_a_valid (lane_a_valid[1]),
    .dn_a       (lane_a[1]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_mid[0], scan_in[0]}),
    .scan_out   (tile_scan_out[0])
  );

  pmb_tile u_tile_1 (
    .core_clk   (core_clk),
    .rst_n      (reset_tile_n),
    .up_valid   (lane_valid[1]),
    .up_first   (lane_first[1]),
    .up_b       (lane_b[1]),
    .up_n       (lane_n[1]),
    .up_t       (lane_t[1]),
    .up_a_valid (lane_a_valid[1]),
    .up_a       (lane_a[1]),
    .dn_valid   (lane_valid[2]),
    .dn_first   (lane_first[2]),
    .dn_b       (lane_b[2]),
    .dn_n       (lane_n[2]),
    .dn_t       (lane_t[2]),
    .dn_a_valid (lane_a_valid[2]),
    .dn_a       (lane_a[2]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_mid[1], scan_in[1]}),
    .scan_out   (tile_scan_out[1])
  );

  pmb_tile u_tile_2 (
    .core_clk   (core_clk),
    .rst_n      (reset_tile_n),
    .up_valid   (lane_valid[2]),
    .up_first   (lane_first[2]),
    .up_b       (lane_b[2]),
    .up_n       (lane_n[2]),
    .up_t       (lane_t[2]),
    .up_a_valid (lane_a_valid[2]),
    .up_a       (lane_a[2]),
    .dn_valid   (lane_valid[3]),
    .dn_first   (lane_first[3]),
    .dn_b       (lane_b[3]),
    .dn_n       (lane_n[3]),
    .dn_t       (lane_t[3]),
    .dn_a_valid (lane_a_valid[3]),
    .dn_a       (lane_a[3]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_mid[2], scan_in[2]}),
    .scan_out   (tile_scan_out[2])
  );

  pmb_tile u_tile_3 (
    .core_clk   (core_clk),
    .rst_n      (reset_tile_n),
    .up_valid   (lane_valid[3]),
    .up_first   (lane_first[3]),
    .up_b       (lane_b[3]),
    .up_n       (lane_n[3]),
    .up_t       (lane_t[3]),
    .up_a_valid (lane_a_valid[3]),
    .up_a       (lane_a[3]),
    .dn_valid   (lane_valid[4]),
    .dn_first   (lane_first[4]),
    .dn_b       (lane_b[4]),
    .dn_n       (lane_n[4]),
    .dn_t       (lane_t[4]),
    .dn_a_valid (lane_a_valid[4]),
    .dn_a       (lane_a[4]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_mid[3], scan_in[3]}),
    .scan_out   (tile_scan_out[3])
  );

  pmb_tile u_tile_4 (
    .core_clk   (core_clk),
    .rst_n      (reset_tile_n),
    .up_valid   (lane_valid[4]),
    .up_first   (lane_first[4]),
    .up_b       (lane_b[4]),
    .up_n       (lane_n[4]),
    .up_t       (lane_t[4]),
    .up_a_valid (lane_a_valid[4]),
    .up_a       (lane_a[4]),
    .dn_valid   (lane_valid[5]),
    .dn_first   (lane_first[5]),
    .dn_b       (lane_b[5]),
    .dn_n       (lane_n[5]),
    .dn_t       (lane_t[5]),
    .dn_a_valid (lane_a_valid[5]),
    .dn_a       (lane_a[5]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_mid[4], scan_in[4]}),
    .scan_out   (tile_scan_out[4])
  );

  pmb_tile u_tile_5 (
    .core_clk   (core_clk),
    .rst_n      (reset_tile_n),
    .up_valid   (lane_valid[5]),
    .up_first   (lane_first[5]),
    .up_b       (lane_b[5]),
    .up_n       (lane_n[5]),
    .up_t       (lane_t[5]),
    .up_a_valid (lane_a_valid[5]),
    .up_a       (lane_a[5]),
    .dn_valid   (lane_valid[6]),
    .dn_first   (lane_first[6]),
    .dn_b       (lane_b[6]),
    .dn_n       (lane_n[6]),
    .dn_t       (lane_t[6]),
    .dn_a_valid (lane_a_valid[6]),
    .dn_a       (lane_a[6]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_mid[5], scan_in[5]}),
    .scan_out   (tile_scan_out[5])
  );

  pmb_tile u_tile_6 (
    .core_clk   (core_clk),
    .rst_n      (reset_tile_n),
    .up_valid   (lane_valid[6]),
    .up_first   (lane_first[6]),
    .up_b       (lane_b[6]),
    .up_n       (lane_n[6]),
    .up_t       (lane_t[6]),
    .up_a_valid (lane_a_valid[6]),
    .up_a       (lane_a[6]),
    .dn_valid   (lane_valid[7]),
    .dn_first   (lane_first[7]),
    .dn_b       (lane_b[7]),
    .dn_n       (lane_n[7]),
    .dn_t       (lane_t[7]),
    .dn_a_valid (lane_a_valid[7]),
    .dn_a       (lane_a[7]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_mid[6], scan_in[6]}),
    .scan_out   (tile_scan_out[6])
  );

  pmb_tile u_tile_7 (
    .core_clk   (core_clk),
    .rst_n      (reset_tile_n),
    .up_valid   (lane_valid[7]),
    .up_first   (lane_first[7]),
    .up_b       (lane_b[7]),
    .up_n       (lane_n[7]),
    .up_t       (lane_t[7]),
    .up_a_valid (lane_a_valid[7]),
    .up_a       (lane_a[7]),
    .dn_valid   (lane_valid[8]),
    .dn_first   (lane_first[8]),
    .dn_b       (lane_b[8]),
    .dn_n       (lane_n[8]),
    .dn_t       (lane_t[8]),
    .dn_a_valid (lane_a_valid[8]),
    .dn_a       (lane_a[8]),
    .scan_en    (scan_en),
    .scan_in    ({tile_scan_mid[7], scan_in[7]}),
    .scan_out   (tile_scan_out[7])
  );

  pmb_mul_tail u_mul_tail (
    .core_clk      (core_clk),
    .rst_n         (reset_mul_n),
    .dn_valid      (lane_valid[8]),
    .dn_first      (lane_first[8]),
    .dn_t          (lane_t[8]),
    .product_valid (product_valid),
    .product       (product),
    .scan_en       (scan_en)
  );

  // SCAN
  // Chain k enters chain 0 of tile k from scan_in[k], passes a lockup latch
  // into the tile's chain 1, and leaves the tile through a second lockup
  // latch. The top's own flops of chain k are stitched after placement,
  // between that latch and scan_out[k].
  for (genvar k = 0; k < 8; k++) begin : g_scan
    pmb_scan_lockup u_lockup_mid (
      .core_clk (core_clk),
      .d        (tile_scan_out[k][0]),
      .q        (tile_scan_mid[k])
    );

    pmb_scan_lockup u_lockup_out (
      .core_clk (core_clk),
      .d        (tile_scan_out[k][1]),
      .q        (scan_out[k])
    );
  end

endmodule
