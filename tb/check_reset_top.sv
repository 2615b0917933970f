module check_reset_top;

  localparam int RESET_CYCLES = 8;
  localparam int AFTER_CYCLES = 64;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'bx;
  logic [7:0]   s_axis_tuser = 'x;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [31:0]  m_axis_tuser;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

  int cycle = 0;
  int failures = 0;
  int first_known [5];
  int request_cycle = -1;
  int reply_cycle = -1;
  int replies = 0;
  bit ready_seen = 1'b0;

  buxton_pmb dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 core_clk = ~core_clk;

  // SAMPLING
  // Outputs are looked at on the falling edge, half a cycle after the rising
  // edge that set them. Cycle n is the one after the n-th rising edge.
  task automatic look(input bit required);
    string names [5];
    bit    known [5];

    names = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "scan_out"};
    known = '{!$isunknown(s_axis_tready), !$isunknown(m_axis_tvalid), !$isunknown(m_axis_tlast),
              !$isunknown(m_axis_tuser), !$isunknown(scan_out)};
    for (int index = 0; index < 5; index++) begin
      if (known[index] && first_known[index] < 0)
        first_known[index] = cycle;
      if (required && !known[index]) begin
        if (failures < 20)
          $display("FAIL top cycle %0d: %s is unknown", cycle, names[index]);
        failures++;
      end
    end
    if (required && m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
      if (failures < 20)
        $display("FAIL top cycle %0d: m_axis_tdata unknown while m_axis_tvalid is high", cycle);
      failures++;
    end
  endtask

  initial begin
    first_known = '{-1, -1, -1, -1, -1};

    // RESET FROM AN UNKNOWN STATE
    repeat (RESET_CYCLES) begin
      @(negedge core_clk);
      cycle++;
      look(cycle == RESET_CYCLES);
    end
    rst_n = 1'b1;

    // STATUS REQUEST AND REPLY
    // One request is offered as rst_n rises, so that a reply beat shows
    // whether tdata and tuser are known while tvalid is high.
    s_axis_tdata = 256'h03;
    s_axis_tuser = 8'h03;
    s_axis_tlast = 1'b1;
    s_axis_tvalid = 1'b1;
    ready_seen = s_axis_tready === 1'b1;
    repeat (AFTER_CYCLES) begin
      @(negedge core_clk);
      cycle++;
      look(1'b1);
      if (s_axis_tvalid && ready_seen) begin
        request_cycle = cycle;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 'x;
        s_axis_tuser = 'x;
        s_axis_tlast = 1'bx;
      end
      ready_seen = s_axis_tready === 1'b1;
      if (m_axis_tvalid === 1'b1) begin
        replies++;
        reply_cycle = cycle;
        if (m_axis_tuser !== 32'd1) begin
          $display("FAIL top cycle %0d: output beat with m_axis_tuser %h, not a status reply", cycle, m_axis_tuser);
          failures++;
        end
      end
    end
    if (request_cycle < 0 || replies != 1) begin
      $display("FAIL top: status request taken in cycle %0d, %0d reply beats", request_cycle, replies);
      failures++;
    end

    $display("INFO top first known cycle: s_axis_tready %0d, m_axis_tvalid %0d, m_axis_tlast %0d, m_axis_tuser %0d, scan_out %0d",
             first_known[0], first_known[1], first_known[2], first_known[3], first_known[4]);
    $display("INFO top rst_n low in cycles 1 to %0d, checked in cycles %0d to %0d",
             RESET_CYCLES, RESET_CYCLES, cycle);
    $display("INFO top status request taken at the edge before cycle %0d, reply offered in cycle %0d",
             request_cycle, reply_cycle);
    if (failures == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL %0d unknown samples", failures);
    $finish;
  end

endmodule
