module pmb_tile_tb;
  import pmb_pkg::*;

  localparam int LATENCY = TILE_LATENCY;
  localparam int T_LEAD = CHAIN_MUL_DEPTH;
  localparam int N_LAG = CHAIN_N_LAG;
  localparam int RECORD = 1 + 4 * WORDS;                   // index, A burst, B, T, T'
  localparam int RANDOM_CASES = 1024;
  localparam int NEAR_CASES = 1024;
  localparam int CORNER_CASES = 256;
  localparam int CASES = RANDOM_CASES + NEAR_CASES + CORNER_CASES;
  localparam int STRIDE = 1001;                            // coprime to CASES
  localparam int RING = 64;
  localparam int FIRST_RESET = 8;

  // Hold rst_n low for at least two cycles. After a one-cycle pulse the upstream tile still sends
  // one word of the cut product, and this tile takes it as a valid word without a first.
  localparam int RESET_MIN = 2;
  localparam int RESET_GRACE = 2;

  localparam int DRAIN = LATENCY + T_LEAD + N_LAG + 2 * WORDS;
  localparam int WATCHDOG = 400000;
  localparam int ERROR_LIMIT = 20;
  localparam logic [255:0] MODULUS_WORDS = MODULUS;

  // CLOCK
  real  period_ns = 1.0;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // DUT
  logic            rst_n = 1'b0;
  logic            up_valid = 1'b0;
  logic            up_first = 1'b0;
  logic [WORD-1:0] up_b = '0;
  logic [WORD-1:0] up_n = '0;
  logic [WORD-1:0] up_t = '0;
  logic            up_a_valid = 1'b0;
  logic [WORD-1:0] up_a = '0;
  logic            dn_valid;
  logic            dn_first;
  logic [WORD-1:0] dn_b;
  logic [WORD-1:0] dn_n;
  logic [WORD-1:0] dn_t;
  logic            dn_a_valid;
  logic [WORD-1:0] dn_a;
  logic [1:0]      scan_in = '0;
  logic [1:0]      scan_out;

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
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CASE TABLE
  logic [WORD-1:0] cases [CASES * RECORD];

  function automatic logic [WORD-1:0] case_word(int number, int field, int word);
    return cases[number * RECORD + 1 + field * WORDS + word];
  endfunction

  task automatic load_cases();
    for (int i = 0; i < CASES * RECORD; i++)
      cases[i] = 32'hdeadbeef;
    $readmemh("tests/cases/tile_random.hex", cases, 0, RANDOM_CASES * RECORD - 1);
    $readmemh("tests/cases/tile_near.hex", cases, RANDOM_CASES * RECORD, (RANDOM_CASES + NEAR_CASES) * RECORD - 1);
    $readmemh("tests/cases/tile_corner.hex", cases, (RANDOM_CASES + NEAR_CASES) * RECORD, CASES * RECORD - 1);

    // A short or missing file leaves the fill pattern, which no tile index matches.
    for (int number = 0; number < CASES; number++)
      if (cases[number * RECORD] >= WORDS || cases[(number + 1) * RECORD - 1] == 32'hdeadbeef) begin
        $display("BENCH FAIL case table incomplete at case %0d", number);
        $finish;
      end
  endtask

  // STIMULUS RANDOM
  logic [63:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int pick(int limit);
    return int'(next_random() % limit);
  endfunction

  // LANE SCHEDULES
  // Indexed by cycle modulo RING; an entry is cleared once it has been driven or checked.
  logic            in_valid [RING];
  logic            in_first [RING];
  logic [WORD-1:0] in_b [RING];
  logic            in_t_on [RING];
  logic [WORD-1:0] in_t [RING];
  logic            in_n_on [RING];
  logic [WORD-1:0] in_n [RING];
  logic            in_a_on [RING];
  logic [WORD-1:0] in_a [RING];

  logic            out_valid [RING];
  logic            out_first [RING];
  logic [WORD-1:0] out_b [RING];
  logic            out_t_on [RING];
  logic [WORD-1:0] out_t [RING];
  logic            out_n_on [RING];
  logic [WORD-1:0] out_n [RING];
  logic            out_a_on [RING];
  logic [WORD-1:0] out_a [RING];
  int              out_case [RING];

  task automatic clear_input(int slot);
    in_valid[slot] = 1'b0;
    in_first[slot] = 1'b0;
    in_t_on[slot] = 1'b0;
    in_n_on[slot] = 1'b0;
    in_a_on[slot] = 1'b0;
  endtask

  task automatic clear_output(int slot);
    out_valid[slot] = 1'b0;
    out_first[slot] = 1'b0;
    out_t_on[slot] = 1'b0;
    out_n_on[slot] = 1'b0;
    out_a_on[slot] = 1'b0;
  endtask

  // RUN STATE
  string test_name;
  int    cycle = 0;
  int    errors = 0;
  int    issued = 0;
  int    finished = 0;
  int    resets = 0;
  int    checked_b = 0;
  int    checked_t = 0;
  int    checked_n = 0;
  int    checked_a = 0;
  int    check_from = FIRST_RESET;
  int    loose_until = 0;
  int    first_out_cycle = -1;
  int    last_out_cycle = -1;
  int    out_products = 0;

  task automatic error(string what);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("cycle %0d: mismatch %s", cycle, what);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endtask

  // PRODUCT ISSUE
  task automatic issue(int number, int start);
    int index;
    int burst;

    index = int'(cases[number * RECORD]);
    burst = WORDS - index;
    for (int j = 0; j < WORDS; j++) begin
      int slot_b;
      int slot_t;
      int slot_n;

      slot_b = (start + j) % RING;
      slot_t = (start + T_LEAD + j) % RING;
      slot_n = (start + T_LEAD + N_LAG + j) % RING;
      in_valid[slot_b] = 1'b1;
      in_first[slot_b] = j == 0;
      in_b[slot_b] = case_word(number, 1, j);
      in_t_on[slot_t] = 1'b1;
      in_t[slot_t] = case_word(number, 2, j);
      in_n_on[slot_n] = 1'b1;
      in_n[slot_n] = MODULUS_WORDS[WORD*j +: WORD];
      if (j < burst) begin
        in_a_on[slot_b] = 1'b1;
        in_a[slot_b] = case_word(number, 0, j);
      end

      slot_b = (start + LATENCY + j) % RING;
      slot_t = (start + LATENCY + T_LEAD + j) % RING;
      slot_n = (start + LATENCY + T_LEAD + N_LAG + j) % RING;
      out_valid[slot_b] = 1'b1;
      out_first[slot_b] = j == 0;
      out_b[slot_b] = case_word(number, 1, j);
      out_case[slot_b] = number;
      out_t_on[slot_t] = 1'b1;
      out_t[slot_t] = case_word(number, 3, j);
      out_case[slot_t] = number;
      out_n_on[slot_n] = 1'b1;
      out_n[slot_n] = MODULUS_WORDS[WORD*j +: WORD];
      if (j >= 1 && j < burst) begin
        int slot_a;

        slot_a = (start + j + LATENCY - 1) % RING;
        out_a_on[slot_a] = 1'b1;
        out_a[slot_a] = case_word(number, 0, j);
        out_case[slot_a] = number;
      end
    end
    issued++;
  endtask

  // OUTPUT CHECK
  task automatic check_outputs();
    int  slot;
    bit  loose;

    slot = cycle % RING;
    loose = cycle < loose_until;

    if (cycle >= check_from) begin
      // Inside the reset grace cycles a valid word may still leave or may already be gone.
      if (loose ? (dn_valid && !out_valid[slot]) : (dn_valid !== out_valid[slot]))
        error($sformatf("dn_valid %0d, expected %0d", dn_valid, out_valid[slot]));
      if (loose ? (dn_first && !out_first[slot]) : (dn_first !== out_first[slot]))
        error($sformatf("dn_first %0d, expected %0d", dn_first, out_first[slot]));
      if (loose ? (dn_a_valid && !out_a_on[slot]) : (dn_a_valid !== out_a_on[slot]))
        error($sformatf("dn_a_valid %0d, expected %0d", dn_a_valid, out_a_on[slot]));

      if (out_valid[slot] && (dn_valid || !loose)) begin
        checked_b++;
        if (dn_b !== out_b[slot])
          error($sformatf("dn_b %h, expected %h (case %0d)", dn_b, out_b[slot], out_case[slot]));
      end
      if (out_a_on[slot] && (dn_a_valid || !loose)) begin
        checked_a++;
        if (dn_a !== out_a[slot])
          error($sformatf("dn_a %h, expected %h (case %0d)", dn_a, out_a[slot], out_case[slot]));
      end
      if (out_t_on[slot] && !loose) begin
        checked_t++;
        if (dn_t !== out_t[slot])
          error($sformatf("dn_t %h, expected %h (case %0d)", dn_t, out_t[slot], out_case[slot]));
      end
      if (out_n_on[slot] && !loose) begin
        checked_n++;
        if (dn_n !== out_n[slot])
          error($sformatf("dn_n %h, expected %h (case %0d)", dn_n, out_n[slot], out_case[slot]));
      end

      if (dn_valid && dn_first) begin
        if (first_out_cycle < 0)
          first_out_cycle = cycle;
        last_out_cycle = cycle;
        out_products++;
      end
    end
    clear_output(slot);
  endtask

  // INPUT DRIVE
  task automatic drive_inputs();
    int slot;

    slot = cycle % RING;
    up_valid = in_valid[slot];
    up_first = in_first[slot];
    up_b = in_valid[slot] ? in_b[slot] : next_random();
    up_t = in_t_on[slot] ? in_t[slot] : next_random();
    up_n = in_n_on[slot] ? in_n[slot] : next_random();
    up_a_valid = in_a_on[slot];
    up_a = in_a_on[slot] ? in_a[slot] : next_random();
    scan_in = 2'(next_random());
    clear_input(slot);
  endtask

  // RESET
  // Products already in the tile are cut. Upstream lanes keep running for up to two cycles, as an
  // upstream tile does while its own reset is taking effect.
  task automatic assert_reset();
    int keep;

    keep = pick(RESET_GRACE + 1);
    rst_n = 1'b0;
    loose_until = cycle + RESET_GRACE;
    for (int ahead = 0; ahead < RING; ahead++) begin
      if (ahead >= keep)
        clear_input((cycle + ahead) % RING);
      if (ahead >= RESET_GRACE)
        clear_output((cycle + ahead) % RING);
    end
    resets++;
  endtask

  // MAIN
  int   seed;
  int   products;
  int   next_start;
  int   reset_at;
  int   reset_end;
  int   order;
  bit   idle_run;
  bit   reset_run;
  bit   workload_run;

  function automatic int random_case();
    int draw;

    draw = pick(100);
    if (draw < 50)
      return pick(RANDOM_CASES);
    if (draw < 85)
      return RANDOM_CASES + pick(NEAR_CASES);
    return RANDOM_CASES + NEAR_CASES + pick(CORNER_CASES);
  endfunction

  function automatic int random_gap();
    int draw;

    draw = pick(100);
    if (idle_run)
      return draw < 40 ? 0 : draw < 70 ? pick(WORDS) : 20 + pick(300);
    if (draw < 35)
      return 0;
    if (draw < 60)
      return 1;
    if (draw < 85)
      return 2 + pick(WORDS);
    return 10 + pick(40);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    void'(next_random());
    workload_run = test_name == "workload";
    reset_run = test_name == "reset";
    idle_run = test_name == "idle";
    if (!(workload_run || reset_run || idle_run || test_name == "gaps")) begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    products = workload_run ? CASES : reset_run ? 1200 : 1500;
    load_cases();
    for (int slot = 0; slot < RING; slot++) begin
      clear_input(slot);
      clear_output(slot);
    end

    next_start = FIRST_RESET + 2;
    reset_at = reset_run ? next_start + 20 + pick(60) : -1;
    reset_end = -1;
    order = pick(CASES);

    // Inputs change on the falling edge, outputs are read just before, so each cycle checks what
    // the last rising edge produced and then drives what the next one takes.
    while (issued < products || cycle < next_start + WORDS + DRAIN) begin
      @(negedge core_clk);
      check_outputs();

      // reset
      if (cycle == FIRST_RESET)
        rst_n = 1'b1;
      if (cycle == reset_at) begin
        assert_reset();
        reset_end = cycle + RESET_MIN + pick(4);
      end
      if (cycle == reset_end) begin
        rst_n = 1'b1;
        next_start = cycle + pick(6);
        reset_at = cycle + 10 + pick(80);
      end

      // products
      if (issued < products && cycle >= next_start && rst_n) begin
        if (workload_run) begin
          issue(order, cycle);
          order = (order + STRIDE) % CASES;
        end
        else
          issue(random_case(), cycle);
        next_start = cycle + WORDS + (workload_run ? 0 : random_gap());
      end

      drive_inputs();
      cycle++;
    end

    if (checked_b == 0 || checked_t == 0 || checked_n == 0 || checked_a == 0)
      error("a lane was never checked");
    if (!reset_run && out_products != issued)
      error($sformatf("%0d products out, %0d in", out_products, issued));
    if (workload_run && out_products > 1)
      $display("FIGURE cycles_per_product %0.3f", real'(last_out_cycle - first_out_cycle) / real'(out_products - 1));
    $display("test %s seed %0d: %0d products in, %0d out, %0d resets, words checked b %0d t %0d n %0d a %0d",
             test_name, seed, issued, out_products, resets, checked_b, checked_t, checked_n, checked_a);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    real watchdog_period;

    if (!$value$plusargs("period_ns=%f", watchdog_period))
      watchdog_period = 1.0;
    #(WATCHDOG * watchdog_period);
    $display("BENCH FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
