module pmb_latency_tb;
  import pmb_pkg::*;

  localparam int LIMIT = 72;
  localparam int CHILD_DELAY = 2;
  localparam int BANKS = 4;
  localparam int HISTORY = 16;
  localparam int WATCHDOG = 400000;
  localparam logic [255:0] CHILD_SEED = 256'h0f1e2d3c4b5a69788796a5b4c3d2e1f00112233445566778899aabbccddeeff;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // SCHEDULER
  logic         group_valid = 1'b0;
  logic         group_ready;
  logic [7:0]   group_tree = '0;
  logic [2:0]   group_level = '0;
  logic [15:0]  group_index = '0;
  logic [7:0]   group_slot = '0;
  logic         group_root = 1'b0;
  logic         child_read;
  logic [1:0]   child_bank;
  logic [7:0]   child_slot;
  logic [255:0] child_data = '0;
  logic         group_free;
  logic [7:0]   group_free_slot;
  logic         node_valid;
  logic [255:0] node_value;
  logic [7:0]   node_tree;
  logic [3:0]   node_level;
  logic [15:0]  node_position;
  logic         node_root;
  logic         credit_take;
  logic         convert_done;
  logic         idle;
  logic         mul_issue;
  logic [255:0] mul_a;
  logic [255:0] mul_b;
  logic         product_valid;
  logic [255:0] product;

  pmb_sched dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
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
    .credit_ok       (1'b1),
    .credit_take     (credit_take),
    .const_write     (1'b0),
    .const_index     (10'd0),
    .const_data      (256'd0),
    .convert_start   (1'b0),
    .convert_done    (convert_done),
    .idle            (idle),
    .mul_issue       (mul_issue),
    .mul_a           (mul_a),
    .mul_b           (mul_b),
    .product_valid   (product_valid),
    .product         (product),
    .scan_en         (1'b0)
  );

  // MULTIPLIER CHAIN
  logic            lane_valid [WORDS+1];
  logic            lane_first [WORDS+1];
  logic [WORD-1:0] lane_b [WORDS+1];
  logic [WORD-1:0] lane_n [WORDS+1];
  logic [WORD-1:0] lane_t [WORDS+1];
  logic            lane_a_valid [WORDS+1];
  logic [WORD-1:0] lane_a [WORDS+1];

  pmb_mul_head u_head (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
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
    .scan_en    (1'b0)
  );

  for (genvar i = 0; i < WORDS; i++) begin : g_tile
    logic [1:0] scan_out;

    pmb_tile u_tile (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .up_valid   (lane_valid[i]),
      .up_first   (lane_first[i]),
      .up_b       (lane_b[i]),
      .up_n       (lane_n[i]),
      .up_t       (lane_t[i]),
      .up_a_valid (lane_a_valid[i]),
      .up_a       (lane_a[i]),
      .dn_valid   (lane_valid[i+1]),
      .dn_first   (lane_first[i+1]),
      .dn_b       (lane_b[i+1]),
      .dn_n       (lane_n[i+1]),
      .dn_t       (lane_t[i+1]),
      .dn_a_valid (lane_a_valid[i+1]),
      .dn_a       (lane_a[i+1]),
      .scan_en    (1'b0),
      .scan_in    (2'b00),
      .scan_out   (scan_out)
    );
  end

  pmb_mul_tail u_tail (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .dn_valid      (lane_valid[WORDS]),
    .dn_first      (lane_first[WORDS]),
    .dn_t          (lane_t[WORDS]),
    .product_valid (product_valid),
    .product       (product),
    .scan_en       (1'b0)
  );

  // NODE STORE STAND-IN
  // Child k of the group is CHILD_SEED rotated by 64*k bits and kept below r.
  logic [CHILD_DELAY-1:0] child_pending = '0;
  logic [1:0]             child_pending_bank [CHILD_DELAY];

  function automatic logic [255:0] child_value(logic [1:0] bank);
    logic [255:0] value;

    value = (CHILD_SEED << (64 * bank)) | (CHILD_SEED >> (256 - 64 * bank));
    return value % MODULUS;
  endfunction

  always_ff @(posedge core_clk) begin
    child_pending <= {child_pending[CHILD_DELAY-2:0], child_read};
    child_pending_bank[0] <= child_bank;
    for (int stage = 1; stage < CHILD_DELAY; stage++)
      child_pending_bank[stage] <= child_pending_bank[stage-1];
  end

  assign child_data = child_pending[CHILD_DELAY-1] ? child_value(child_pending_bank[CHILD_DELAY-1]) : '0;

  // WORKING STORE PROBES
  logic [BANKS-1:0] work_enable;
  logic [BANKS-1:0] work_write;
  logic [5:0]       work_address [BANKS];
  logic [255:0]     work_write_data [BANKS];
  logic [255:0]     work_read_data [BANKS];

  assign work_enable = {dut.u_work_3.enable, dut.u_work_2.enable, dut.u_work_1.enable, dut.u_work_0.enable};
  assign work_write = {dut.u_work_3.write, dut.u_work_2.write, dut.u_work_1.write, dut.u_work_0.write};
  assign work_address = '{dut.u_work_0.address, dut.u_work_1.address, dut.u_work_2.address, dut.u_work_3.address};
  assign work_write_data = '{dut.u_work_0.write_data, dut.u_work_1.write_data, dut.u_work_2.write_data, dut.u_work_3.write_data};
  assign work_read_data = '{dut.u_work_0.read_data, dut.u_work_1.read_data, dut.u_work_2.read_data, dut.u_work_3.read_data};

  // MEASUREMENT
  typedef struct {
    int           cycle;
    int           bank;
    logic [5:0]   address;
    logic [255:0] data;
  } read_t;

  int           cycle = 0;
  read_t        reads [$];
  read_t        pending_reads [$];
  int           issues = 0;
  int           returns = 0;
  bit           tracking = 1'b0;
  bit           returned = 1'b0;
  read_t        tracked;
  int           tracked_issue;
  logic [255:0] tracked_product;
  int           measured = 0;
  int           same_entry = 0;
  int           latency_max = 0;
  int           latency_min = 1 << 30;

  // A product is lone when the chain is empty at its issue and nothing else is issued before its
  // write-back. Its A read is the latest working-store read that returned mul_a, and its write-back
  // is the first working-store write of the product value.
  always @(negedge core_clk) begin
    if (rst_n) begin
      foreach (pending_reads[k]) begin
        pending_reads[k].data = work_read_data[pending_reads[k].bank];
        reads.push_back(pending_reads[k]);
      end
      pending_reads.delete();
      while (reads.size() > HISTORY)
        void'(reads.pop_front());

      if (product_valid) begin
        returns++;
        if (tracking && !returned) begin
          tracked_product = product;
          returned = 1'b1;
        end
      end

      for (int bank = 0; bank < BANKS; bank++) begin
        if (work_enable[bank] && work_write[bank] && tracking && returned && work_write_data[bank] == tracked_product) begin
          measured++;
          if (bank == tracked.bank && work_address[bank] == tracked.address)
            same_entry++;
          if (cycle - tracked.cycle < latency_min)
            latency_min = cycle - tracked.cycle;
          if (cycle - tracked.cycle > latency_max)
            latency_max = cycle - tracked.cycle;
          $display("product %0d: A read bank %0d entry %0d at cycle %0d, issue %0d, write-back bank %0d entry %0d at %0d: %0d cycles",
                   issues, tracked.bank, tracked.address, tracked.cycle, tracked_issue, bank, work_address[bank], cycle,
                   cycle - tracked.cycle);
          tracking = 1'b0;
        end
        if (work_enable[bank] && !work_write[bank])
          pending_reads.push_back('{cycle, bank, work_address[bank], '0});
      end

      if (mul_issue) begin
        tracking = 1'b0;
        if (issues == returns)
          for (int k = reads.size() - 1; k >= 0; k--)
            if (reads[k].data == mul_a) begin
              tracked = reads[k];
              tracked_issue = cycle;
              tracking = 1'b1;
              returned = 1'b0;
              break;
            end
        issues++;
      end
    end
    cycle++;
  end

  // STIMULUS
  initial begin
    repeat (10) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (10) @(negedge core_clk);

    group_valid = 1'b1;
    do
      @(negedge core_clk);
    while (!group_ready);
    @(negedge core_clk);
    group_valid = 1'b0;

    while (!node_valid)
      @(negedge core_clk);
    repeat (4) @(negedge core_clk);

    $display("%0d products issued, %0d lone products measured (%0d written to their A entry), latency %0d to %0d cycles (limit %0d)",
             issues, measured, same_entry, latency_min, latency_max, LIMIT);
    if (measured == 0)
      $fatal(1, "BENCH FAIL no lone product with its A operand from the working store");
    if (latency_max > LIMIT)
      $fatal(1, "BENCH FAIL product latency %0d cycles over %0d", latency_max, LIMIT);
    $display("FIGURE product_latency %0d", latency_max);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG * 1.0);
    $fatal(1, "BENCH FAIL watchdog after %0d cycles, %0d products issued", cycle, issues);
  end

endmodule
