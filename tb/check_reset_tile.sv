module check_reset_tile;

  localparam int RESET_CYCLES = 8;
  localparam int AFTER_CYCLES = 64;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        up_valid = 1'b0;
  logic        up_first = 1'b0;
  logic        up_a_valid = 1'b0;
  logic [31:0] up_b = 'x;
  logic [31:0] up_n = 'x;
  logic [31:0] up_t = 'x;
  logic [31:0] up_a = 'x;
  logic        dn_valid;
  logic        dn_first;
  logic [31:0] dn_b;
  logic [31:0] dn_n;
  logic [31:0] dn_t;
  logic        dn_a_valid;
  logic [31:0] dn_a;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;

  int cycle = 0;
  int failures = 0;
  int first_known [4];

  pmb_tile dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .up_valid   (up_valid),
    .up_first   (up_first),
    .up_b       (up_b),
    .up_n       (up_n),
    .up_t       (up_t),
    .up_a_valid (up_a_valid),
    .up_a       (up_a),
    .dn_valid   (dn_valid),
    .dn_first   (dn_first),
    .dn_b       (dn_b),
    .dn_n       (dn_n),
    .dn_t       (dn_t),
    .dn_a_valid (dn_a_valid),
    .dn_a       (dn_a),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 core_clk = ~core_clk;

  // SAMPLING
  // Outputs are looked at on the falling edge, half a cycle after the rising
  // edge that set them. Cycle n is the one after the n-th rising edge.
  task automatic look(input bit required);
    string names [4];
    bit    known [4];

    names = '{"dn_valid", "dn_first", "dn_a_valid", "scan_out"};
    known = '{!$isunknown(dn_valid), !$isunknown(dn_first), !$isunknown(dn_a_valid), !$isunknown(scan_out)};
    for (int index = 0; index < 4; index++) begin
      if (known[index] && first_known[index] < 0)
        first_known[index] = cycle;
      if (required && !known[index]) begin
        if (failures < 20)
          $display("FAIL tile cycle %0d: %s is unknown", cycle, names[index]);
        failures++;
      end
    end
    if (required && dn_valid === 1'b1 && $isunknown({dn_b, dn_n, dn_t})) begin
      if (failures < 20)
        $display("FAIL tile cycle %0d: dn_b, dn_n or dn_t unknown while dn_valid is high", cycle);
      failures++;
    end
    if (required && dn_a_valid === 1'b1 && $isunknown(dn_a)) begin
      if (failures < 20)
        $display("FAIL tile cycle %0d: dn_a unknown while dn_a_valid is high", cycle);
      failures++;
    end
  endtask

  initial begin
    first_known = '{-1, -1, -1, -1};

    // RESET FROM AN UNKNOWN STATE
    repeat (RESET_CYCLES) begin
      @(negedge core_clk);
      cycle++;
      look(cycle == RESET_CYCLES);
    end
    rst_n = 1'b1;

    // AFTER RELEASE
    repeat (AFTER_CYCLES) begin
      @(negedge core_clk);
      cycle++;
      look(1'b1);
    end

    $display("INFO tile first known cycle: dn_valid %0d, dn_first %0d, dn_a_valid %0d, scan_out %0d",
             first_known[0], first_known[1], first_known[2], first_known[3]);
    $display("INFO tile rst_n low in cycles 1 to %0d, checked in cycles %0d to %0d",
             RESET_CYCLES, RESET_CYCLES, cycle);
    if (failures == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL %0d unknown samples", failures);
    $finish;
  end

endmodule
