// Top-level testbench of l15_top
`timescale 1ns / 1ps
module l15_tb;
  import l15_tb_pkg::*;
  import l15_model_pkg::*;

  // A request accepted at edge 0 starts its tag lookup at edge 3, so a droop
  // warning stalls the first request whose lookup edge it reaches.
  localparam int LOOKUP_EDGE = 3;
  localparam int HIT_LATENCY = 10;
  localparam int HIT_LATENCY_LIMIT = 10;
  localparam int DROOP_STALL_LIMIT = 3;

  // An uncontended miss into an invalid way returns its first word 15 edges after the port takes
  // its second fill beat: 1 to the bank boundary, 1 to READY, 1 to start the line write, 4 words
  // written, 1 to issue the install, 1 to commit it, and then edges 4 to 10 of a hit.
  localparam int MISS_AFTER_FILL = 15;

  // A lookup that finds a single tag error issues again three edges later: its correction writes
  // the row at the end of W, and no operation issues while S2 holds a tag write.
  localparam int CORRECTION_DELAY = 3;

  // Clocks, resets and test inputs
  real period_ns;
  logic ref_clk;
  logic test_clk;
  logic rst_n;
  logic cg_rst_n;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  wire [39:0] scan_out;
  wire link_clk;

  // Texture units
  wire [7:0] tu_req_valid;
  wire [41:0] tu_req_addr [8];
  wire [1:0] tu_req_word [8];
  wire [5:0] tu_req_tag [8];
  wire [7:0] tu_req_ready;
  wire [7:0] tu_ret_valid;
  wire [127:0] tu_ret_data [8];
  wire [5:0] tu_ret_tag [8];
  wire [7:0] tu_ret_credit;
  wire [7:0] tu_inv_valid;
  wire [41:0] tu_inv_addr [8];
  wire [7:0] tu_inv_ready;
  wire [7:0] tu_inv_ack;

  // L2 link
  wire l2_req_valid;
  wire [41:0] l2_req_addr;
  wire [5:0] l2_req_id;
  wire l2_req_ready;
  wire l2_fill_valid;
  wire [5:0] l2_fill_id;
  wire l2_fill_beat;
  wire [255:0] l2_fill_data;
  wire l2_fill_credit;
  wire l2_cmd_valid;
  wire [63:0] l2_cmd_data;
  wire l2_cmd_ready;
  wire l2_cmd_ack;

  l15_top dut (
    .tu0_req_valid(tu_req_valid[0]),
    .tu0_req_addr(tu_req_addr[0]),
    .tu0_req_word(tu_req_word[0]),
    .tu0_req_tag(tu_req_tag[0]),
    .tu0_req_ready(tu_req_ready[0]),
    .tu0_ret_valid(tu_ret_valid[0]),
    .tu0_ret_data(tu_ret_data[0]),
    .tu0_ret_tag(tu_ret_tag[0]),
    .tu0_ret_credit(tu_ret_credit[0]),
    .tu0_inv_valid(tu_inv_valid[0]),
    .tu0_inv_addr(tu_inv_addr[0]),
    .tu0_inv_ready(tu_inv_ready[0]),
    .tu0_inv_ack(tu_inv_ack[0]),
    .tu1_req_valid(tu_req_valid[1]),
    .tu1_req_addr(tu_req_addr[1]),
    .tu1_req_word(tu_req_word[1]),
    .tu1_req_tag(tu_req_tag[1]),
    .tu1_req_ready(tu_req_ready[1]),
    .tu1_ret_valid(tu_ret_valid[1]),
    .tu1_ret_data(tu_ret_data[1]),
    .tu1_ret_tag(tu_ret_tag[1]),
    .tu1_ret_credit(tu_ret_credit[1]),
    .tu1_inv_valid(tu_inv_valid[1]),
    .tu1_inv_addr(tu_inv_addr[1]),
    .tu1_inv_ready(tu_inv_ready[1]),
    .tu1_inv_ack(tu_inv_ack[1]),
    .tu2_req_valid(tu_req_valid[2]),
    .tu2_req_addr(tu_req_addr[2]),
    .tu2_req_word(tu_req_word[2]),
    .tu2_req_tag(tu_req_tag[2]),
    .tu2_req_ready(tu_req_ready[2]),
    .tu2_ret_valid(tu_ret_valid[2]),
    .tu2_ret_data(tu_ret_data[2]),
    .tu2_ret_tag(tu_ret_tag[2]),
    .tu2_ret_credit(tu_ret_credit[2]),
    .tu2_inv_valid(tu_inv_valid[2]),
    .tu2_inv_addr(tu_inv_addr[2]),
    .tu2_inv_ready(tu_inv_ready[2]),
    .tu2_inv_ack(tu_inv_ack[2]),
    .tu3_req_valid(tu_req_valid[3]),
    .tu3_req_addr(tu_req_addr[3]),
    .tu3_req_word(tu_req_word[3]),
    .tu3_req_tag(tu_req_tag[3]),
    .tu3_req_ready(tu_req_ready[3]),
    .tu3_ret_valid(tu_ret_valid[3]),
    .tu3_ret_data(tu_ret_data[3]),
    .tu3_ret_tag(tu_ret_tag[3]),
    .tu3_ret_credit(tu_ret_credit[3]),
    .tu3_inv_valid(tu_inv_valid[3]),
    .tu3_inv_addr(tu_inv_addr[3]),
    .tu3_inv_ready(tu_inv_ready[3]),
    .tu3_inv_ack(tu_inv_ack[3]),
    .tu4_req_valid(tu_req_valid[4]),
    .tu4_req_addr(tu_req_addr[4]),
    .tu4_req_word(tu_req_word[4]),
    .tu4_req_tag(tu_req_tag[4]),
    .tu4_req_ready(tu_req_ready[4]),
    .tu4_ret_valid(tu_ret_valid[4]),
    .tu4_ret_data(tu_ret_data[4]),
    .tu4_ret_tag(tu_ret_tag[4]),
    .tu4_ret_credit(tu_ret_credit[4]),
    .tu4_inv_valid(tu_inv_valid[4]),
    .tu4_inv_addr(tu_inv_addr[4]),
    .tu4_inv_ready(tu_inv_ready[4]),
    .tu4_inv_ack(tu_inv_ack[4]),
    .tu5_req_valid(tu_req_valid[5]),
    .tu5_req_addr(tu_req_addr[5]),
    .tu5_req_word(tu_req_word[5]),
    .tu5_req_tag(tu_req_tag[5]),
    .tu5_req_ready(tu_req_ready[5]),
    .tu5_ret_valid(tu_ret_valid[5]),
    .tu5_ret_data(tu_ret_data[5]),
    .tu5_ret_tag(tu_ret_tag[5]),
    .tu5_ret_credit(tu_ret_credit[5]),
    .tu5_inv_valid(tu_inv_valid[5]),
    .tu5_inv_addr(tu_inv_addr[5]),
    .tu5_inv_ready(tu_inv_ready[5]),
    .tu5_inv_ack(tu_inv_ack[5]),
    .tu6_req_valid(tu_req_valid[6]),
    .tu6_req_addr(tu_req_addr[6]),
    .tu6_req_word(tu_req_word[6]),
    .tu6_req_tag(tu_req_tag[6]),
    .tu6_req_ready(tu_req_ready[6]),
    .tu6_ret_valid(tu_ret_valid[6]),
    .tu6_ret_data(tu_ret_data[6]),
    .tu6_ret_tag(tu_ret_tag[6]),
    .tu6_ret_credit(tu_ret_credit[6]),
    .tu6_inv_valid(tu_inv_valid[6]),
    .tu6_inv_addr(tu_inv_addr[6]),
    .tu6_inv_ready(tu_inv_ready[6]),
    .tu6_inv_ack(tu_inv_ack[6]),
    .tu7_req_valid(tu_req_valid[7]),
    .tu7_req_addr(tu_req_addr[7]),
    .tu7_req_word(tu_req_word[7]),
    .tu7_req_tag(tu_req_tag[7]),
    .tu7_req_ready(tu_req_ready[7]),
    .tu7_ret_valid(tu_ret_valid[7]),
    .tu7_ret_data(tu_ret_data[7]),
    .tu7_ret_tag(tu_ret_tag[7]),
    .tu7_ret_credit(tu_ret_credit[7]),
    .tu7_inv_valid(tu_inv_valid[7]),
    .tu7_inv_addr(tu_inv_addr[7]),
    .tu7_inv_ready(tu_inv_ready[7]),
    .tu7_inv_ack(tu_inv_ack[7]),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_req_ready(l2_req_ready),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .l2_fill_credit(l2_fill_credit),
    .l2_cmd_valid(l2_cmd_valid),
    .l2_cmd_data(l2_cmd_data),
    .l2_cmd_ready(l2_cmd_ready),
    .l2_cmd_ack(l2_cmd_ack),
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .cg_rst_n(cg_rst_n),
    .link_clk(link_clk),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Partner models, clocked from link_clk and reset by rst_n
  for (genvar u = 0; u < 8; u++) begin : gen_unit
    l15_tu_model #(
      .UNIT(u)
    ) u_unit (
      .clk(link_clk),
      .rst_n(rst_n),
      .req_valid(tu_req_valid[u]),
      .req_addr(tu_req_addr[u]),
      .req_word(tu_req_word[u]),
      .req_tag(tu_req_tag[u]),
      .req_ready(tu_req_ready[u]),
      .ret_valid(tu_ret_valid[u]),
      .ret_credit(tu_ret_credit[u]),
      .inv_valid(tu_inv_valid[u]),
      .inv_ready(tu_inv_ready[u]),
      .inv_ack(tu_inv_ack[u])
    );
  end

  l15_l2_model u_l2 (
    .clk(link_clk),
    .rst_n(rst_n),
    .req_valid(l2_req_valid),
    .req_addr(l2_req_addr),
    .req_id(l2_req_id),
    .req_ready(l2_req_ready),
    .fill_valid(l2_fill_valid),
    .fill_id(l2_fill_id),
    .fill_beat(l2_fill_beat),
    .fill_data(l2_fill_data),
    .fill_credit(l2_fill_credit),
    .cmd_valid(l2_cmd_valid),
    .cmd_data(l2_cmd_data),
    .cmd_ready(l2_cmd_ready),
    .cmd_ack(l2_cmd_ack)
  );

  l15_model u_model (
    .clk(link_clk),
    .rst_n(rst_n),
    .cg_rst_n(cg_rst_n),
    .req_valid(tu_req_valid),
    .req_addr(tu_req_addr),
    .req_word(tu_req_word),
    .req_tag(tu_req_tag),
    .req_ready(tu_req_ready),
    .ret_valid(tu_ret_valid),
    .ret_data(tu_ret_data),
    .ret_tag(tu_ret_tag),
    .ret_credit(tu_ret_credit),
    .inv_valid(tu_inv_valid),
    .inv_addr(tu_inv_addr),
    .inv_ready(tu_inv_ready),
    .inv_ack(tu_inv_ack),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_req_ready(l2_req_ready),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .l2_fill_credit(l2_fill_credit),
    .l2_cmd_valid(l2_cmd_valid),
    .l2_cmd_data(l2_cmd_data),
    .l2_cmd_ready(l2_cmd_ready),
    .l2_cmd_ack(l2_cmd_ack)
  );

  // Run control
  string test_name;
  int seed = 1;
  realtime deadline = 0.0;
  longint progress_cycle = 0;
  longint progress_mark = 0;
  int tag_next [8] = '{default: 0};

  initial begin
    // The bank level's first clock is the core clock, which the generator makes from the 10 ns
    // reference, so a period that short is taken as the core clock's and the reference stays 10 ns.
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (period_ns < 5.0)
      period_ns = 10.0;
    ref_clk = 0;
    test_clk = 0;
    fork
      forever #(period_ns / 2.0) ref_clk = ~ref_clk;
      forever #(period_ns / 2.0) test_clk = ~test_clk;
    join_none
  end

  initial begin
    rst_n = 0;
    cg_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  // Scan inputs in the functional runs
  // scan_in changes at every edge while scan_en is low, so a netlist whose function reads it
  // fails here. The constraints cut scan_in from timing in the functional mode on that ground.
  always @(negedge link_clk) begin
    if (!scan_en)
      scan_in <= {$urandom, $urandom};
  end

  task automatic finish_fail(string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
  endtask

  // Watchdogs: a time limit for the whole run and a limit on cycles without progress
  always @(posedge ref_clk) begin
    if (deadline > 0 && $realtime > deadline)
      finish_fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
    if (errors >= 20)
      finish_fail($sformatf("%0d errors", errors));
  end

  always @(posedge link_clk) begin
    bit busy;
    longint mark;
    busy = command_open || queued_requests() != 0;
    for (int u = 0; u < 8; u++)
      busy = busy || outstanding[u] != 0 || inv_open[u] != 0;
    mark = words_total + longint'(commands_acked);
    for (int u = 0; u < 8; u++)
      mark += longint'(inv_accepted[u]);
    if (!busy || mark != progress_mark || !rst_n)
      progress_cycle = cycle;
    progress_mark = mark;
    if (cycle - progress_cycle > 20000)
      finish_fail("no return, invalidate or acknowledge for 20000 cycles with work open");
  end

  // Port checks of the bench itself: open invalidates per unit, invalidates only of lines that the
  // unit asked for since rst_n, and the edge at which the second beat of each fill arrives
  localparam int OPEN_INVALIDATE_LIMIT = 16;
  longint edge_count = 0;
  int open_invalidates [8] = '{default: 0};
  bit requested [8][line_t];
  line_t fill_line [64];
  bit [1:0] fill_beats [64];
  longint fill_complete [line_t];
  bit ret_watch [8] = '{default: 0};
  longint ret_first_edge [8];

  always @(posedge link_clk) begin
    edge_count++;
    if (!rst_n) begin
      for (int u = 0; u < 8; u++) begin
        open_invalidates[u] = 0;
        requested[u].delete();
      end
      foreach (fill_beats[i])
        fill_beats[i] = 2'b00;
    end else begin
      for (int u = 0; u < 8; u++) begin
        if (tu_inv_valid[u] && open_invalidates[u] >= OPEN_INVALIDATE_LIMIT)
          fail($sformatf("unit %0d shown an invalidate of %011h with %0d open", u, tu_inv_addr[u],
                         open_invalidates[u]));
        if (tu_inv_valid[u] && tu_inv_ready[u] && !requested[u].exists(tu_inv_addr[u]))
          fail($sformatf("unit %0d invalidated for %011h, which it has not requested since rst_n", u, tu_inv_addr[u]));
        if (tu_inv_valid[u] && tu_inv_ready[u])
          open_invalidates[u]++;
        if (tu_inv_ack[u] && open_invalidates[u] > 0)
          open_invalidates[u]--;
        if (tu_req_valid[u] && tu_req_ready[u])
          requested[u][tu_req_addr[u]] = 1;
        if (ret_watch[u] && tu_ret_valid[u]) begin
          ret_watch[u] = 0;
          ret_first_edge[u] = edge_count;
        end
      end
      if (l2_req_valid && l2_req_ready) begin
        fill_line[l2_req_id] = l2_req_addr;
        fill_beats[l2_req_id] = 2'b00;
      end
      if (l2_fill_valid) begin
        fill_beats[l2_fill_id][l2_fill_beat] = 1'b1;
        if (fill_beats[l2_fill_id] == 2'b11)
          fill_complete[fill_line[l2_fill_id]] = edge_count;
      end
    end
  end

  // Helpers
  task automatic cycles(int n);
    repeat (n) @(posedge link_clk);
  endtask

  function automatic line_t line(int bank, int set, int k);
    return make_addr(bank, set, 64'h1000 + k, 0);
  endfunction

  function automatic logic [63:0] invalidate_cmd(line_t a);
    return {OP_INVALIDATE, 18'b0, a};
  endfunction

  function automatic logic [63:0] flush_cmd();
    return {OP_FLUSH, 60'b0};
  endfunction

  function automatic logic [63:0] hash_cmd(int h);
    return {OP_HASH, 58'b0, h[1:0]};
  endfunction

  function automatic logic [63:0] way_cmd(logic [3:0] mask);
    return {OP_WAY_DISABLE, 56'b0, mask};
  endfunction

  function automatic logic [63:0] settings_cmd(logic [15:0] value);
    return {OP_SETTINGS, 44'b0, value};
  endfunction

  function automatic bit idle();
    if (queued_requests() != 0 || command_queue.size() != 0 || command_open)
      return 0;
    for (int u = 0; u < 8; u++)
      if (outstanding[u] != 0 || inv_open[u] != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_quiet(string what, int limit = 20000);
    int n;
    n = 0;
    cycles(2);
    while (!idle()) begin
      @(posedge link_clk);
      n++;
      if (n > limit)
        finish_fail($sformatf("%s did not settle in %0d cycles", what, limit));
    end
  endtask

  task automatic wait_ready(string what, real limit_ns = 50000.0);
    realtime start;
    start = $realtime;
    while (tu_req_ready != 8'hFF) begin
      @(posedge link_clk);
      if ($realtime - start > limit_ns)
        finish_fail($sformatf("%s: tu_req_ready %02h after %0.0f ns", what, tu_req_ready, limit_ns));
    end
  endtask

  task automatic request(int u, line_t a, int word = -1);
    push_request(u, a, (word < 0) ? 2'(pick(0, 3)) : 2'(word), 6'(tag_next[u]));
    tag_next[u]++;
  endtask

  task automatic fetch(int u, line_t a);
    request(u, a);
    wait_quiet($sformatf("fetch of %011h by unit %0d", a, u));
  endtask

  task automatic command(logic [63:0] c);
    command_queue.push_back(c);
  endtask

  task automatic run_command(logic [63:0] c, int limit = 20000);
    int target;
    int n;
    target = commands_acked + command_queue.size() + int'(command_open) + 1;
    command(c);
    n = 0;
    while (commands_acked < target) begin
      @(posedge link_clk);
      n++;
      if (n > limit)
        finish_fail($sformatf("command %016h not acknowledged in %0d cycles", c, limit));
    end
  endtask

  task automatic wait_inv(int u, int count, string what, int limit = 2000);
    int n;
    n = 0;
    while (inv_accepted[u] < count) begin
      @(posedge link_clk);
      n++;
      if (n > limit)
        finish_fail($sformatf("%s: unit %0d got no invalidate in %0d cycles", what, u, limit));
    end
  endtask

  function automatic void expect_true(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  function automatic void phase(string name);
    $display("PHASE %s at cycle %0d", name, cycle);
  endfunction

  task automatic start_up();
    rst_n = 0;
    cg_rst_n = 0;
    #(100.0);
    cg_rst_n = 1;
    #(60.0);
    rst_n = 1;
    wait_ready("start-up");
  endtask

  // Every test ends with a flush, at whose acknowledge no unit may hold a line
  task automatic finish_test();
    wait_quiet("end of test");
    run_command(flush_cmd());
    wait_quiet("closing flush");
    for (int u = 0; u < 8; u++)
      expect_true(outstanding[u] == 0, $sformatf("unit %0d has %0d requests unanswered", u, outstanding[u]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // Background traffic over a pool of lines that overfills its sets
  bit traffic_on = 0;
  int traffic_percent = 0;
  int traffic_command_permille = 0;
  bit traffic_config = 0;
  line_t pool [$];

  task automatic make_pool(int sets, int per_set);
    pool.delete();
    for (int b = 0; b < 8; b++)
      for (int s = 0; s < sets; s++)
        for (int k = 0; k < per_set; k++)
          pool.push_back(make_addr(b, 8 * s + 5, 64'h2000 + k, 0));
  endtask

  function automatic line_t pool_line();
    return pool[pick(0, pool.size() - 1)];
  endfunction

  task automatic traffic();
    int r;
    forever begin
      @(posedge link_clk);
      if (!traffic_on || !rst_n)
        continue;
      for (int u = 0; u < 8; u++)
        if (request_queue[u].size() < 2 && pick(1, 100) <= traffic_percent)
          request(u, pool_line());
      if (command_queue.size() == 0 && !command_open && pick(1, 1000) <= traffic_command_permille) begin
        r = pick(1, 100);
        if (r <= 80 || !traffic_config)
          command(invalidate_cmd(pool_line()));
        else if (r <= 90)
          command(flush_cmd());
        else if (r <= 97)
          command(way_cmd(4'(1 << pick(0, 3)) & 4'(pick(0, 1) * 15)));
        else
          command(hash_cmd(pick(0, 2)));
      end
    end
  endtask

  task automatic random_knobs();
    for (int u = 0; u < 8; u++) begin
      request_gap[u] = pick(0, 3);
      drain_delay[u] = pick(0, 8);
      inv_ready_percent[u] = pick(25, 100);
      ack_delay[u] = pick(0, 24);
    end
    l2_ready_percent = pick(30, 100);
    fill_delay_min = pick(1, 10);
    fill_delay_max = fill_delay_min + pick(0, 40);
  endtask

  // Workload: every unit streams hits to its own bank
  task automatic test_workload();
    longint words_start;
    longint cycle_start;
    real rate;
    for (int u = 0; u < 8; u++)
      credit_limit[u] = 31;
    start_up();
    for (int u = 0; u < 8; u++)
      for (int k = 0; k < 8; k++)
        request(u, line(u, 4 * k + 1, u));
    wait_quiet("workload warm-up");
    for (int u = 0; u < 8; u++)
      for (int i = 0; i < 600; i++)
        request(u, line(u, 4 * (i % 8) + 1, u));
    cycles(200);
    words_start = words_total;
    cycle_start = cycle;
    cycles(2000);
    rate = real'(words_total - words_start) / real'(cycle - cycle_start);
    wait_quiet("workload");
    $display("FIGURE words_per_cycle %0.3f", rate);
  endtask

  // Uncontended hits, one unit at a time and all units on their own banks at once
  task automatic test_latency();
    line_t x;
    int count;
    start_up();
    for (int u = 0; u < 8; u++)
      for (int k = 0; k < 3; k++)
        request(u, line(u, 10 + k, 8 + u));
    wait_quiet("latency warm-up");
    latency_enable = 1;
    for (int k = 0; k < 3; k++)
      for (int w = 0; w < 4; w++)
        for (int u = 0; u < 8; u++) begin
          request(u, line(u, 10 + k, 8 + u), w);
          wait_quiet("single hit");
          cycles(2);
        end
    for (int k = 0; k < 3; k++)
      for (int w = 0; w < 4; w++) begin
        for (int u = 0; u < 8; u++)
          request(u, line(u, 10 + k, 8 + u), w);
        wait_quiet("parallel hits");
        cycles(2);
      end
    latency_enable = 0;

    // Uncontended misses into invalid ways, one at a time, for each unit in its own bank
    phase("uncontended misses");
    count = 0;
    for (int k = 0; k < 2; k++)
      for (int u = 0; u < 8; u++) begin
        x = line(u, 30 + k, 8 + u);
        ret_watch[u] = 1;
        request(u, x);
        wait_quiet("uncontended miss");
        if (fill_complete.exists(x) && ret_first_edge[u] - fill_complete[x] == MISS_AFTER_FILL)
          count++;
        else
          fail($sformatf("miss of unit %0d on %011h: first word %0d edges after the second beat, expected %0d", u, x,
                         ret_first_edge[u] - fill_complete[x], MISS_AFTER_FILL));
        cycles(2);
      end
    $display("NOTE %0d of 16 uncontended misses returned their first word %0d edges after the second beat", count,
             MISS_AFTER_FILL);

    // A hit that meets an L2 invalidate of its set that matches nothing. The command's operation
    // issues first, and one that writes neither SRAM holds a lookup of its set only while it is
    // in S1, so the hit is at most two cycles late. The offsets cover the cycle in which both
    // would issue together.
    phase("hit against an invalidate that writes nothing");
    begin
      string text;
      int worst;
      text = "";
      worst = 0;
      for (int d = 0; d < 12; d++) begin
        command(invalidate_cmd(line(3, 10, 99)));
        cycles(d);
        request(3, line(3, 10, 11));
        wait_quiet("hit against an invalidate");
        text = {text, $sformatf(" %0d:%0d", d, served[$].latency)};
        if (served[$].latency > worst)
          worst = served[$].latency;
      end
      $display("NOTE hit against an invalidate of its set, latency by offset:%s", text);
      expect_true(worst == HIT_LATENCY + 2,
                  $sformatf("hit against an invalidate that writes nothing: worst latency %0d, expected %0d", worst,
                            HIT_LATENCY + 2));
    end

    $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("NOTE hit latency measured on %0d hits, from %0d to %0d cycles", latency_count, latency_min,
             latency_max);
    expect_true(latency_max <= HIT_LATENCY_LIMIT,
                $sformatf("hit latency %0d cycles over the limit of %0d", latency_max, HIT_LATENCY_LIMIT));
    expect_true(latency_min == HIT_LATENCY && latency_max == HIT_LATENCY,
                $sformatf("uncontended hits took %0d to %0d cycles, the interface states %0d", latency_min, latency_max,
                          HIT_LATENCY));
  endtask

  bit stream_on = 0;

  // Droop: a stream of uncontended hits, one accepted each cycle, shows the stall as latency
  task automatic test_droop();
    int widths [4] = '{1, 3, 6, 10};
    int delays [4] = '{150, 150, 0, 150};
    longint warning [4];
    int stalled [8];
    int baseline;
    int worst;
    int first;
    longint lookup;
    for (int u = 0; u < 8; u++)
      credit_limit[u] = 31;
    start_up();
    for (int u = 0; u < 8; u++)
      request(u, line(u, 20, 16 + u));
    wait_quiet("droop warm-up");
    served.delete();
    stream_on = 1;
    fork
      begin
        int u;
        u = 0;
        while (stream_on) begin
          @(posedge link_clk);
          request(u, line(u, 20, 16 + u));
          u = (u + 1) % 8;
        end
      end
    join_none
    cycles(100);
    for (int t = 0; t < 4; t++) begin
      l15_clkgen_pkg::droop_delay_ps = delays[t];
      @(posedge link_clk);
      #(0.05);
      warning[t] = cycle + 1;
      l15_clkgen_pkg::droop_request = 1;
      repeat (widths[t]) @(posedge link_clk);
      #(0.05);
      l15_clkgen_pkg::droop_request = 0;
      cycles(80);
    end
    stream_on = 0;
    wait_quiet("droop stream");

    baseline = 1000;
    foreach (served[i])
      if (served[i].latency < baseline)
        baseline = served[i].latency;
    foreach (served[i])
      if (served[i].accepted < warning[0] - 8 && served[i].latency != baseline) begin
        fail($sformatf("droop stream: hit latency %0d against %0d before any warning", served[i].latency, baseline));
        break;
      end
    worst = 0;
    for (int t = 0; t < 4; t++) begin
      first = 1000;
      foreach (served[i]) begin
        lookup = served[i].accepted + LOOKUP_EDGE;
        if (lookup < warning[t] - 2 || lookup > warning[t] + widths[t] + 4)
          continue;
        if (served[i].latency > baseline && int'(lookup - warning[t]) < first)
          first = int'(lookup - warning[t]);
        if (served[i].latency == baseline && lookup >= warning[t] + 3 && lookup <= warning[t] + widths[t])
          fail($sformatf("droop %0d: lookup %0d edges after the warning was not stalled", t, lookup - warning[t]));
      end
      begin
        string text;
        text = "";
        foreach (served[i])
          if (served[i].accepted >= warning[t] - 6 && served[i].accepted <= warning[t] + widths[t] + 2)
            text = {text, $sformatf(" %0d:%0d", served[i].accepted - warning[t], served[i].latency)};
        $display("NOTE droop %0d latencies by accepting edge from the warning:%s", t, text);
      end
      if (first == 1000)
        fail($sformatf("droop %0d of %0d cycles stalled no lookup", t, widths[t]));
      else
        $display("NOTE droop %0d (%0d cycles, %0d ps): first stalled lookup %0d edges after the warning", t,
                 widths[t], delays[t], first);
      if (first != 1000 && first > worst)
        worst = first;
    end
    // The last warning covers eight lookup edges of the round-robin stream, one for every bank.
    stalled = '{default: 0};
    foreach (served[i]) begin
      lookup = served[i].accepted + LOOKUP_EDGE;
      if (lookup >= warning[3] + 3 && lookup <= warning[3] + widths[3] && served[i].latency > baseline)
        stalled[served[i].unit]++;
    end
    for (int u = 0; u < 8; u++)
      expect_true(stalled[u] != 0, $sformatf("droop 3: no hit of unit %0d in bank %0d was stalled", u, u));
    $display("NOTE droop 3 stalled hits by bank: %p", stalled);

    $display("FIGURE droop_stall_cycles %0d", worst);
    expect_true(worst <= DROOP_STALL_LIMIT,
                $sformatf("droop stall begins %0d edges after the warning, limit %0d", worst, DROOP_STALL_LIMIT));
  endtask

  // Resets
  function automatic bit all_first_access();
    for (int u = 0; u < 8; u++)
      if (!first_access[u])
        return 0;
    return 1;
  endfunction

  task automatic check_first_access(string what, bit command_too);
    int n;
    n = 0;
    while (!all_first_access() || (command_too && !first_command)) begin
      @(posedge link_clk);
      n++;
      if (n > 20000)
        finish_fail($sformatf("%s: ports never opened", what));
    end
    for (int u = 0; u < 8; u++)
      expect_true(first_access_ok[u], $sformatf("%s: unit %0d request not taken at the first ready edge", what, u));
    if (command_too)
      expect_true(first_command_ok, $sformatf("%s: command not taken at the first l2_cmd_ready edge", what));
  endtask

  task automatic reset_partners();
    for (int u = 0; u < 8; u++)
      request_queue[u].delete();
    command_queue.delete();
  endtask

  task automatic queue_first_access(bit command_too);
    for (int u = 0; u < 8; u++)
      request(u, pool_line());
    if (command_too)
      command(invalidate_cmd(pool_line()));
  endtask

  // Resets change between clock edges, so that the edge that first sees them is well defined
  task automatic core_reset(real low_ns, string what);
    #(0.3);
    rst_n = 0;
    #(low_ns / 2.0);
    reset_partners();
    queue_first_access(1);
    #(low_ns / 2.0);
    rst_n = 1;
    check_first_access(what, 1);
  endtask

  task automatic generator_reset(real low_ns, string what);
    int acked;
    for (int u = 0; u < 8; u++)
      request_gap[u] = 0;
    #(0.3);
    cg_rst_n = 0;
    #(low_ns / 2.0);
    acked = commands_acked + command_queue.size() + int'(command_open);
    command(invalidate_cmd(pool_line()));
    queue_first_access(0);
    #(low_ns / 2.0);
    cg_rst_n = 1;
    check_first_access(what, 0);
    while (commands_acked <= acked)
      @(posedge link_clk);
  endtask

  task automatic align_ref(real offset);
    @(posedge ref_clk);
    #(offset);
  endtask

  task automatic test_resets();
    realtime released;
    realtime ready_after;
    make_pool(2, 6);
    traffic_percent = 40;
    traffic_command_permille = 20;
    traffic_config = 0;
    random_knobs();
    start_up();
    fork
      traffic();
    join_none

    // Core reset alone in mid-traffic, at its minimum length
    traffic_on = 1;
    cycles(pick(300, 600));
    core_reset(100.0, "rst_n alone");
    cycles(pick(300, 600));

    // Generator reset alone in mid-traffic, at its minimum length
    generator_reset(40.0, "cg_rst_n alone");
    cycles(pick(300, 600));

    // Both at their minimum length, falling together, from a random state
    #(0.3);
    rst_n = 0;
    cg_rst_n = 0;
    #(20.0);
    reset_partners();
    queue_first_access(1);
    #(20.0);
    cg_rst_n = 1;
    #(60.0);
    rst_n = 1;
    check_first_access("both resets", 1);
    cycles(pick(300, 600));

    // Both released together
    #(0.3);
    rst_n = 0;
    #(50.0);
    cg_rst_n = 0;
    #(25.0);
    reset_partners();
    queue_first_access(1);
    #(25.0);
    rst_n = 1;
    cg_rst_n = 1;
    check_first_access("both resets released together", 1);
    cycles(pick(200, 400));
    traffic_on = 0;
    wait_quiet("reset traffic");

    // Time from generator release to open ports, for the lock sweep
    align_ref(1.0);
    cg_rst_n = 0;
    #(40.0);
    cg_rst_n = 1;
    released = $realtime;
    wait_ready("generator release");
    ready_after = $realtime - released;
    $display("NOTE ports open %0.1f ns after cg_rst_n rises", ready_after);

    // Core reset released in each cycle of the lock synchronizer and port opening
    for (int j = 0; j < 10; j++) begin
      align_ref(1.0);
      rst_n = 0;
      cg_rst_n = 0;
      #(40.0);
      reset_partners();
      queue_first_access(1);
      cg_rst_n = 1;
      #(ready_after - 7.0 * 1.111 + real'(j) * 1.111);
      rst_n = 1;
      check_first_access($sformatf("rst_n released %0d core cycles into lock", j - 7), 1);
      wait_quiet("lock sweep");
      for (int u = 0; u < 8; u++)
        fetch(u, pool_line());
    end

    // Generator released in each core cycle of a reference period after a settings write
    for (int j = 0; j < 9; j++) begin
      align_ref(0.5);
      cg_rst_n = 0;
      #(40.0);
      run_command(settings_cmd(16'(16'h1111 * j + 16'h0101)));
      align_ref(0.0);
      @(posedge ref_clk);
      #(real'(j) * 1.111 + 0.3);
      reset_partners();
      queue_first_access(0);
      cg_rst_n = 1;
      check_first_access($sformatf("cg_rst_n released %0d core cycles into a reference period", j), 0);
      // The release comes less than two reference cycles after the write, so either value may be taken.
      expect_true(l15_clkgen_pkg::captured_cfg == 16'(16'h1111 * j + 16'h0101) ||
                  l15_clkgen_pkg::captured_cfg == 16'((j == 0) ? 0 : 16'h1111 * (j - 1) + 16'h0101),
                  $sformatf("settings sweep %0d: generator captured cfg %04h", j, l15_clkgen_pkg::captured_cfg));
      wait_quiet("settings sweep");
    end

    // Core reset released in each core cycle of a reference period
    for (int j = 0; j < 9; j++) begin
      align_ref(0.0);
      rst_n = 0;
      #(100.0 + real'(j) * 1.111 + 0.2);
      reset_partners();
      queue_first_access(1);
      rst_n = 1;
      check_first_access($sformatf("rst_n released %0d core cycles into a reference period", j), 1);
      wait_quiet("core reset sweep");
    end

    // Generator release at every phase of a reference period
    // Releases are 50 ps apart, each after the minimum low time. They start 25 ps after the edge,
    // because a release on the edge itself is a race in a simulation without delays.
    for (int step = 0; step < 200; step++) begin
      align_ref(0.025 + 0.05 * real'(step));
      cg_rst_n = 0;
      #(40.0);
      queue_first_access(0);
      cg_rst_n = 1;
      check_first_access($sformatf("cg_rst_n released %0d ps after a ref_clk edge", 25 + 50 * step), 0);
      wait_quiet("release phase sweep");
    end

    // Units drop their lines at rst_n, so sharers recorded later must cover every line held
    for (int u = 0; u < 8; u++)
      for (int k = 0; k < 4; k++)
        fetch(u, pool[(u * 4 + k) % pool.size()]);
    for (int k = 0; k < 32; k++)
      run_command(invalidate_cmd(pool[k % pool.size()]));
  endtask

  // Invalidate races
  task automatic test_races();
    line_t x;
    line_t v [5];
    line_t victim;
    line_t z;
    int acked;
    int count;
    start_up();

    // R1: unit 5 holds no return credit when its hit on X meets an L2 invalidate of X
    phase("R1 invalidate against a hit without credits");
    x = line(3, 9, 1);
    fetch(5, x);
    fetch(2, x);
    for (int k = 0; k < 4; k++)
      fetch(5, line(3, 12 + k, 2));
    credit_hold[5] = 1;
    while (credit_balance[5] >= 4)
      fetch(5, line(3, 12, 2));
    request(5, x, 2);
    cycles(20);
    acked = commands_acked;
    count = inv_accepted[5];
    command(invalidate_cmd(x));
    cycles(150);
    expect_true(commands_acked == acked, "R1: invalidate acknowledged while unit 5's hit waits for credits");
    expect_true(inv_accepted[5] == count, "R1: invalidate presented to unit 5 ahead of its committed hit");
    credit_hold[5] = 0;
    wait_quiet("R1");
    expect_true(inv_accepted[5] > count, "R1: unit 5 was not invalidated");

    // R2: unit 3 hits the victim while its back-invalidate waits for unit 1
    phase("R2 hit on the victim during its back-invalidate");
    for (int k = 0; k < 4; k++) begin
      v[k] = line(1, 20, 16 + k);
      fetch(1, v[k]);
    end
    ack_hold[1] = 1;
    count = inv_accepted[1];
    request(2, line(1, 20, 20));
    wait_inv(1, count + 1, "R2");
    victim = last_inv_addr[1];
    for (int k = 0; k < 3; k++) begin
      request(3, victim);
      for (int i = 0; i < 4; i++)
        request(3, v[i]);
      cycles(10);
    end
    cycles(60);
    ack_hold[1] = 0;
    wait_quiet("R2");
    for (int k = 0; k < 4; k++)
      run_command(invalidate_cmd(v[k]));
    run_command(invalidate_cmd(line(1, 20, 20)));

    // R4: an L2 invalidate of Y lands after Y's fill arrived and before its victim is clear
    phase("R4 invalidate between fill and victim clear");
    for (int k = 0; k < 4; k++) begin
      v[k] = line(2, 30, 32 + k);
      fetch(1, v[k]);
    end
    ack_hold[1] = 1;
    count = misses;
    request(2, line(2, 30, 36));
    while (misses == count)
      @(posedge link_clk);
    cycles(40);
    acked = commands_acked;
    command(invalidate_cmd(line(2, 30, 36)));
    for (int n = 0; n < 300 && commands_acked == acked; n++)
      @(posedge link_clk);
    ack_hold[1] = 0;
    wait_quiet("R4");
    expect_true(answered[2] > 0, "R4: unit 2 not answered");

    // S1: an L2 invalidate of a line being evicted waits for the evicted copy's sharers
    phase("S1 invalidate of a line being evicted");
    for (int k = 0; k < 4; k++) begin
      v[k] = line(4, 40, 48 + k);
      fetch(1, v[k]);
      fetch(6, v[k]);
    end
    ack_hold[6] = 1;
    count = inv_accepted[6];
    request(2, line(4, 40, 52));
    wait_inv(6, count + 1, "S1");
    victim = last_inv_addr[6];
    acked = commands_acked;
    command(invalidate_cmd(victim));
    cycles(150);
    expect_true(commands_acked == acked, "S1: invalidate of an evicted line acknowledged before its sharer");
    ack_hold[6] = 0;
    wait_quiet("S1");

    // S2: a new miss to X while the L2 invalidate of X is open
    phase("S2 new miss during an invalidate");
    x = line(5, 50, 1);
    fetch(1, x);
    ack_hold[1] = 1;
    count = inv_accepted[1];
    command(invalidate_cmd(x));
    wait_inv(1, count + 1, "S2 new miss");
    request(2, x);
    request(3, x);
    cycles(100);
    ack_hold[1] = 0;
    wait_quiet("S2 new miss");

    // S2: the L2 sends old beats of Z while the invalidate of Z is open
    phase("S2 old beats during an invalidate");
    z = line(6, 51, 1);
    fill_hold = 1;
    fill_hold_addr = z;
    count = fill_held;
    request(3, z);
    cycles(5);
    request(4, z);
    while (fill_held == count)
      @(posedge link_clk);
    cycles(10);
    ack_hold[3] = 1;
    count = inv_accepted[3];
    command(invalidate_cmd(z));
    wait_inv(3, count + 1, "S2 old beats");
    fill_hold = 0;
    cycles(60);
    ack_hold[3] = 0;
    wait_quiet("S2 old beats");
    expect_true(held[3].exists(z) && held[4].exists(z), "S2: units 3 and 4 were not answered with Z");

    // S2: an open invalidate of Z meets a fill that has not yet been requested
    phase("S2 held fill during an invalidate");
    fill_hold = 1;
    fill_hold_addr = z;
    ack_hold[3] = 1;
    ack_hold[4] = 1;
    count = inv_accepted[3];
    command(invalidate_cmd(z));
    wait_inv(3, count + 1, "S2 held miss");
    request(3, z);
    request(4, z);
    cycles(30);
    fill_hold = 0;
    cycles(30);
    ack_hold[3] = 0;
    ack_hold[4] = 0;
    wait_quiet("S2 held miss");

    // With one way enabled and unit 0's acknowledges held, four misses in each of banks 0 to 3
    // evict lines of unit 0. A bank has four fill entries and four invalidate entries, so all
    // sixteen invalidates must reach unit 0. Then the four evictions of bank 4 must stay off the
    // bus until unit 0 acknowledges, because a unit has at most 16 invalidates open.
    phase("sixteen open invalidates to one unit");
    run_command(way_cmd(4'b1110));
    for (int b = 0; b < 5; b++)
      for (int k = 0; k < 4; k++)
        request(0, line(b, 44 + k, 1));
    wait_quiet("lines of unit 0");
    ack_hold[0] = 1;
    count = inv_accepted[0];
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < 4; k++)
        request(1 + b, line(b, 44 + k, 2));
    cycles(200);
    expect_true(inv_accepted[0] - count == 16,
                $sformatf("open invalidates: unit 0 took %0d of sixteen evictions from banks 0 to 3",
                          inv_accepted[0] - count));
    for (int k = 0; k < 4; k++)
      request(5, line(4, 44 + k, 2));
    cycles(200);
    expect_true(inv_accepted[0] - count == 16,
                $sformatf("open invalidates: unit 0 took %0d invalidates with 16 open", inv_accepted[0] - count));
    ack_hold[0] = 0;
    wait_quiet("open invalidate limit");
    expect_true(inv_accepted[0] - count == 20,
                $sformatf("open invalidates: unit 0 took %0d of twenty evictions", inv_accepted[0] - count));
    for (int b = 0; b < 5; b++)
      for (int k = 0; k < 4; k++)
        expect_true(held[1 + b].exists(line(b, 44 + k, 2)) && !held[0].exists(line(b, 44 + k, 1)),
                    $sformatf("open invalidates: bank %0d set %0d not handed from unit 0 to unit %0d", b, 44 + k, 1 + b));
    run_command(way_cmd(4'b0000));
  endtask

  // Set conflicts and returns that meet on one bank
  task automatic test_conflicts();
    line_t a [4];
    int busy;
    start_up();

    // R3: misses fill one set while fills are open, hits steer its replacement state
    phase("R3 misses into a full set");
    fill_delay_min = 60;
    fill_delay_max = 90;
    for (int k = 0; k < 4; k++) begin
      a[k] = line(6, 7, k);
      fetch(0, a[k]);
    end
    for (int u = 1; u < 8; u++)
      request(u, line(6, 7, 8 + u));
    for (int i = 0; i < 24; i++)
      request(0, a[i % 4]);
    wait_quiet("R3");
    for (int u = 1; u < 8; u++)
      request(u, line(6, 7, 16 + u));
    cycles(30);
    for (int u = 1; u < 8; u++)
      request(u, line(6, 7, 8 + u));
    wait_quiet("R3 second round");
    for (int k = 0; k < 4; k++)
      run_command(invalidate_cmd(a[k]));
    for (int u = 1; u < 8; u++) begin
      run_command(invalidate_cmd(line(6, 7, 8 + u)));
      run_command(invalidate_cmd(line(6, 7, 16 + u)));
    end

    // R5: hits and fills to one set back to back
    phase("R5 hits and fills to one set");
    fill_delay_min = 1;
    fill_delay_max = 3;
    a[0] = line(7, 11, 0);
    a[1] = line(7, 11, 1);
    fetch(0, a[0]);
    fetch(1, a[1]);
    for (int i = 0; i < 40; i++) begin
      for (int u = 0; u < 4; u++)
        request(u, a[(u + i) % 2]);
      request(4 + i % 4, line(7, 11, 2 + i % 6));
    end
    wait_quiet("R5");
    for (int k = 0; k < 8; k++)
      run_command(invalidate_cmd(line(7, 11, k)));
    for (int k = 0; k < 8; k++)
      fetch(k, line(7, 11, k));

    // S4: hits queued for a busy unit while another unit is served from the same bank
    phase("S4 busy unit in bank 0");
    fill_delay_min = 4;
    fill_delay_max = 4;
    a[0] = line(0, 33, 0);
    a[1] = line(0, 34, 0);
    fetch(1, a[0]);
    fetch(2, a[1]);
    credit_hold[1] = 1;
    while (credit_balance[1] >= 4)
      fetch(1, a[0]);
    for (int i = 0; i < 3; i++)
      request(1, a[0]);
    cycles(5);
    busy = answered[2];
    for (int i = 0; i < 6; i++)
      request(2, a[1]);
    cycles(120);
    expect_true(answered[2] == busy + 6, "S4: unit 2 waited behind unit 1's hits in bank 0");
    credit_hold[1] = 0;
    wait_quiet("S4 queue");

    // S4: two return arbiters grant bank 5 in one cycle
    phase("S4 two grants to bank 5");
    a[2] = line(5, 35, 0);
    for (int u = 0; u < 8; u++)
      fetch(u, a[2]);
    for (int i = 0; i < 10; i++) begin
      for (int u = 3; u < 5; u++)
        request(u, a[2]);
      for (int u = 0; u < 8; u++)
        if (u != 3 && u != 4 && i % 2 == 0)
          request(u, a[2]);
    end
    wait_quiet("S4 grants");
    run_command(invalidate_cmd(a[2]));

    // Fill entries reused at once, beats in either order
    phase("fill entry reuse in bank 2");
    l2_ready_percent = 100;
    fill_delay_min = 1;
    fill_delay_max = 2;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 12; k++) begin
        request(2, line(2, 36 + k, 16 + round));
        request(6, line(2, 36 + k, 18 + round));
      end
      wait_quiet("fill entry reuse");
      for (int k = 0; k < 12; k++)
        request(2, line(2, 36 + k, 18 + round));
      wait_quiet("fill entry reuse hits");
    end
  endtask

  // Configuration packets with misses in flight
  task automatic test_config();
    int count;
    start_up();
    fill_delay_min = 40;
    fill_delay_max = 70;

    // Bank hash change
    phase("bank hash change");
    for (int u = 0; u < 8; u++)
      for (int k = 0; k < 2; k++)
        request(u, line(u, 40 + k, 1));
    cycles(10);
    for (int u = 0; u < 8; u++)
      request(u, line((u + 3) % 8, 42, 1));
    run_command(hash_cmd(1));
    for (int u = 0; u < 8; u++)
      request(u, make_addr(u, 44, 64'h3000 + u, 1));
    wait_quiet("hash change");
    for (int u = 0; u < 8; u++)
      for (int k = 0; k < 4; k++)
        request(u, make_addr((u + k) % 8, 44, 64'h3000 + (u + k) % 8, 1));
    cycles(20);
    run_command(hash_cmd(0));
    wait_quiet("hash back");

    // Way disable
    phase("way disable");
    for (int k = 0; k < 4; k++)
      fetch(5, line(2, 45, k));
    for (int k = 0; k < 4; k++)
      request(k, line(2, 46, k));
    cycles(10);
    run_command(way_cmd(4'b0100));
    wait_quiet("way disable");
    fill_delay_min = 4;
    fill_delay_max = 8;
    for (int k = 0; k < 4; k++)
      fetch(1, line(2, 47, k));
    count = misses;
    for (int k = 0; k < 4; k++)
      fetch(1, line(2, 47, k));
    expect_true(misses > count, "way disable: four lines stayed in a set with three ways enabled");
    run_command(way_cmd(4'b1111));
    run_command(way_cmd(4'b0000));
    for (int round = 0; round < 3; round++)
      for (int k = 0; k < 4; k++)
        fetch(1, line(2, 48, k));
    run_command(way_cmd(4'b1111));
    count = misses;
    for (int k = 0; k < 4; k++)
      fetch(1, line(2, 48, k));
    expect_true(misses == count, "way disable: an all-ways mask took effect");

    // Ways 2 and 3 disabled with full sets held in banks 2, 4 and 7
    phase("way disable of ways 2 and 3");
    begin
      logic [3:0] masks [3] = '{4'b0100, 4'b1000, 4'b1100};
      int banks [3] = '{2, 4, 7};
      int kept;
      for (int m = 0; m < 3; m++) begin
        for (int b = 0; b < 3; b++)
          for (int k = 0; k < 4; k++) begin
            fetch(5, line(banks[b], 56 + m, 4 + k));
            fetch(banks[b], line(banks[b], 56 + m, 4 + k));
          end
        run_command(way_cmd(masks[m]));
        for (int b = 0; b < 3; b++)
          foreach (held[u]) begin
            if (u != 5 && u != banks[b])
              continue;
            kept = 0;
            for (int k = 0; k < 4; k++)
              if (held[u].exists(line(banks[b], 56 + m, 4 + k)))
                kept++;
            expect_true(kept == 4 - $countones(masks[m]),
                        $sformatf("way disable %04b: unit %0d kept %0d of four lines of bank %0d set %0d", masks[m], u,
                                  kept, banks[b], 56 + m));
          end
        for (int b = 0; b < 3; b++)
          for (int k = 0; k < 4; k++)
            fetch(5, line(banks[b], 56 + m, 4 + k));
        run_command(way_cmd(4'b0000));
      end
    end

    // With one way enabled, a miss whose way has a fill open is blocked at the head of its bank's
    // queue and holds the hit behind it. Enabling the other ways must let both go at once, while the
    // open fill is still held.
    phase("blocked miss until a way is enabled");
    begin
      line_t x;
      line_t y;
      line_t z;
      longint since;
      x = line(3, 60, 1);
      y = line(3, 60, 2);
      z = line(3, 62, 1);
      run_command(way_cmd(4'b1110));
      fetch(2, z);
      fill_hold = 1;
      fill_hold_addr = x;
      count = fill_held;
      request(0, x);
      while (fill_held == count)
        @(posedge link_clk);
      since = cycle;
      request(1, y);
      cycles(10);
      count = answered[2];
      request(2, z);
      cycles(100);
      expect_true(misses_for(y, since) == 0, "blocked miss: Y requested while the only enabled way has a fill open");
      expect_true(answered[2] == count, "blocked miss: the hit behind the blocked miss was served first");
      run_command(way_cmd(4'b0000));
      cycles(60);
      expect_true(misses_for(y, since) == 1, "blocked miss: Y not requested after ways 1 to 3 were enabled");
      expect_true(answered[2] == count + 1, "blocked miss: the hit behind Y not served after ways 1 to 3 were enabled");
      fill_hold = 0;
      wait_quiet("blocked miss");
      expect_true(held[0].exists(x) && held[1].exists(y) && held[2].exists(z), "blocked miss: X, Y or Z not answered");
    end

    // Flush-all with misses in flight
    phase("flush-all with misses");
    fill_delay_min = 30;
    fill_delay_max = 60;
    for (int u = 0; u < 8; u++)
      for (int k = 0; k < 3; k++)
        request(u, line(u, 50 + k, 2));
    cycles(15);
    command(flush_cmd());
    for (int u = 0; u < 8; u++)
      request(u, line(u, 50, 2));
    wait_quiet("flush with misses");

    // Generator settings and unknown opcodes with misses in flight
    phase("settings and unknown opcodes");
    for (int u = 0; u < 8; u++)
      request(u, line(u, 53, 3));
    cycles(10);
    run_command(settings_cmd(16'h5A3C), 200);
    run_command(64'h0, 20);
    run_command({4'd7, 60'h123}, 20);
    run_command({4'd15, 60'h0}, 20);
    wait_quiet("settings");

    // The generator takes the settings only as it leaves reset.
    expect_true(l15_clkgen_pkg::captured_cfg == 16'h0000,
                $sformatf("settings: generator cfg %04h before cg_rst_n", l15_clkgen_pkg::captured_cfg));
    #(0.3);
    cg_rst_n = 0;
    #(60.0);
    cg_rst_n = 1;
    #(30.0);
    expect_true(l15_clkgen_pkg::captured_cfg == 16'h5A3C,
                $sformatf("settings: generator captured cfg %04h, written 5a3c", l15_clkgen_pkg::captured_cfg));
    wait_ready("generator restart");
    for (int u = 0; u < 8; u++)
      fetch(u, line(u, 54, 3));
  endtask

  // One stored bit flipped in row set of every bank's tag SRAM
  task automatic flip_tag_bit(int set, int position);
    l15_fault_pkg::tag_flip_set = 6'(set);
    l15_fault_pkg::tag_flip_bit = 8'(position);
    l15_fault_pkg::tag_flip_enable = 1;
    cycles(2);
    l15_fault_pkg::tag_flip_enable = 0;
    cycles(2);
  endtask

  // R9: a single-bit tag error must not hide a line from a hit or an invalidate. Every way of the
  // set gets one flipped bit, and each set is used once so that no way collects a second error. The
  // hook flips the row in every bank, so each set is held in banks 1, 3 and 6.
  task automatic test_ecc();
    int offsets [14] = '{0, 7, 15, 23, 26, 30, 31, 35, 36, 37, 39, 41, 42, 43};
    int banks [3] = '{1, 3, 6};
    int count;
    int set;
    start_up();
    for (int i = 0; i < 14; i++) begin
      set = 17 + i;
      for (int b = 0; b < 3; b++)
        for (int k = 0; k < 4; k++) begin
          fetch(4, line(banks[b], set, k));
          fetch(5, line(banks[b], set, k));
        end
      for (int w = 0; w < 4; w++)
        flip_tag_bit(set, 64 * w + offsets[(i + 3 * w) % 14]);
      count = misses;
      for (int b = 0; b < 3; b++)
        for (int k = 0; k < 4; k++)
          fetch(6, line(banks[b], set, k));
      expect_true(misses == count, $sformatf("set %0d bits %0d %0d %0d %0d: %0d of twelve hits missed after the tag errors",
                                             set, offsets[i], offsets[(i + 3) % 14], offsets[(i + 6) % 14],
                                             offsets[(i + 9) % 14], misses - count));
      for (int b = 0; b < 3; b++)
        for (int k = 0; k < 4; k++) begin
          run_command(invalidate_cmd(line(banks[b], set, k)));
          for (int u = 4; u < 7; u++)
            expect_true(!held[u].exists(line(banks[b], set, k)),
                        $sformatf("R9: unit %0d kept line %011h after its invalidate", u, line(banks[b], set, k)));
        end

      // Each line installed again over the corrected ways is hit at once, before another write of
      // the row can correct a wrong check field, and must take the plain hit latency.
      for (int b = 0; b < 3; b++)
        for (int k = 0; k < 4; k++) begin
          fetch(7, line(banks[b], set, 8 + k));
          count = misses;
          fetch(7, line(banks[b], set, 8 + k));
          expect_true(misses == count, $sformatf("set %0d: refilled line %011h missed", set, line(banks[b], set, 8 + k)));
          expect_true(served[$].latency == HIT_LATENCY,
                      $sformatf("set %0d: hit on refilled line %011h took %0d cycles", set, line(banks[b], set, 8 + k),
                                served[$].latency));
        end
    end

    // Every code bit of every way, one bit a way in each pass. Every bank's set 40 is held in full
    // by its own unit, and one hit per bank corrects the row before the next pass flips it again.
    // Each first hit goes through exactly one correction, and the row is written back clean, so a
    // second hit in each bank takes the plain latency.
    phase("single errors in every code bit");
    set = 40;
    for (int k = 0; k < 4; k++)
      for (int u = 0; u < 8; u++)
        request(u, line(u, set, 16 + k));
    wait_quiet("code bit lines");
    count = misses;
    for (int p = 0; p < 44; p++) begin
      for (int w = 0; w < 4; w++)
        flip_tag_bit(set, 64 * w + (p + 11 * w) % 44);
      for (int u = 0; u < 8; u++)
        request(u, line(u, set, 16 + p % 4));
      wait_quiet($sformatf("code bit pass %0d", p));
      for (int i = 1; i <= 8; i++)
        expect_true(served[served.size() - i].latency == HIT_LATENCY + CORRECTION_DELAY,
                    $sformatf("code bit pass %0d: hit of unit %0d through one correction took %0d cycles", p,
                              served[served.size() - i].unit, served[served.size() - i].latency));
      for (int u = 0; u < 8; u++)
        request(u, line(u, set, 16 + (p + 1) % 4));
      wait_quiet($sformatf("code bit pass %0d, second hits", p));
      for (int i = 1; i <= 8; i++)
        expect_true(served[served.size() - i].latency == HIT_LATENCY,
                    $sformatf("code bit pass %0d: hit of unit %0d after the correction took %0d cycles", p,
                              served[served.size() - i].unit, served[served.size() - i].latency));
    end
    expect_true(misses == count, $sformatf("code bit passes: %0d hits missed after single tag errors", misses - count));

    double_error_install();
    double_error_held_way();
  endtask

  // A double error in the way that an open fill is aimed at is found by the install, which is
  // cancelled while the correction retires the way. The install issues again three edges later and
  // writes a fresh code word with the flag cleared, so the line is then hit like any other.
  task automatic double_error_install();
    line_t x;
    int count;
    phase("double tag error under an install");
    x = line(5, 50, 1);
    fill_hold = 1;
    fill_hold_addr = x;
    count = fill_held;
    ret_watch[7] = 1;
    request(7, x);
    while (fill_held == count)
      @(posedge link_clk);
    cycles(10);

    // the miss took way 0, the lowest invalid way of the empty set
    flip_tag_bit(50, 12);
    flip_tag_bit(50, 36);
    fill_hold = 0;
    wait_quiet("double error under an install");
    expect_true(held[7].exists(x), "install double error: unit 7 not answered with X");
    expect_true(fill_complete.exists(x) && ret_first_edge[7] - fill_complete[x] == MISS_AFTER_FILL + CORRECTION_DELAY,
                $sformatf("install double error: first word %0d edges after the second beat, expected %0d",
                          ret_first_edge[7] - fill_complete[x], MISS_AFTER_FILL + CORRECTION_DELAY));

    count = misses;
    fetch(6, x);
    expect_true(misses == count, "install double error: the installed line missed, its way still retired");
    expect_true(served[$].latency == HIT_LATENCY,
                $sformatf("install double error: hit on the installed line took %0d cycles", served[$].latency));
  endtask

  // A double error in a way that units 4 and 5 hold. The way is retired at the first read of the set:
  // it never hits and is never a victim, and its sharer bits stay, so every later L2 invalidate of
  // the set goes to units 4 and 5 even when no copy of the line is left.
  task automatic double_error_held_way();
    line_t lines [7];
    int count;
    int accepted_before [8];
    phase("double tag error in a held way");
    for (int k = 0; k < 7; k++)
      lines[k] = line(3, 51, 32 + k);
    for (int k = 0; k < 4; k++) begin
      fetch(4, lines[k]);
      fetch(5, lines[k]);
    end

    // An empty set fills ways 0 to 3 in order, so way 1 holds lines[1]. Flipping two check bits
    // leaves the tag readable, so a wrong eviction of the way would take lines[1] from units 4 and 5.
    flip_tag_bit(51, 64 + 38);
    flip_tag_bit(51, 64 + 40);
    count = misses;
    fetch(6, lines[0]);
    expect_true(served[$].latency == HIT_LATENCY + CORRECTION_DELAY,
                $sformatf("held way double error: first hit of the set took %0d cycles, expected %0d",
                          served[$].latency, HIT_LATENCY + CORRECTION_DELAY));
    fetch(6, lines[2]);
    fetch(6, lines[3]);
    expect_true(misses == count, $sformatf("held way double error: %0d hits on good ways missed", misses - count));

    // retired way never hits and is never chosen as a victim
    fetch(6, lines[1]);
    expect_true(misses == count + 1, "held way double error: the line of the retired way was hit");
    for (int k = 4; k < 7; k++)
      fetch(7, lines[k]);
    expect_true(held[4].exists(lines[1]) && held[5].exists(lines[1]),
                "held way double error: units 4 and 5 lost the line of the retired way to an eviction");

    // every later L2 invalidate of the set goes to the retired way's sharers
    for (int round = 0; round < 2; round++) begin
      for (int u = 0; u < 8; u++)
        accepted_before[u] = inv_accepted[u];
      run_command(invalidate_cmd(lines[1]));
      wait_quiet("invalidate of the retired line");
      for (int u = 4; u < 6; u++)
        expect_true(inv_accepted[u] == accepted_before[u] + 1 && last_inv_addr[u] == lines[1],
                    $sformatf("held way double error: invalidate %0d of the retired line, unit %0d took %0d", round, u,
                              inv_accepted[u] - accepted_before[u]));
      if (round == 1)
        for (int u = 6; u < 8; u++)
          expect_true(inv_accepted[u] == accepted_before[u],
                      $sformatf("held way double error: unit %0d invalidated again for a line no longer present", u));
    end
  endtask

  // Takes unit u's return credits below one slot, so that its hits wait at the bank
  task automatic starve_credits(int u, line_t hit_line);
    credit_hold[u] = 1;
    while (credit_balance[u] >= 4)
      fetch(u, hit_line);
  endtask

  task automatic wait_ack(int target, string what, int limit = 2000);
    int n;
    n = 0;
    while (commands_acked < target) begin
      @(posedge link_clk);
      n++;
      if (n > limit)
        finish_fail($sformatf("%s: command not acknowledged in %0d cycles", what, limit));
    end
  endtask

  function automatic void note_misses(string what, line_t a, longint after, longint ack);
    string text;
    text = "";
    foreach (miss_log[i])
      if (miss_log[i].addr == a && miss_log[i].cycle > after)
        text = {text, $sformatf(" %0d:id%0d", miss_log[i].cycle, miss_log[i].id)};
    $display("NOTE %s: misses for %011h at cycle:id%s, l2_cmd_ack at %0d", what, a, text, ack);
  endfunction

  function automatic int first_miss_id(line_t a, longint after);
    foreach (miss_log[i])
      if (miss_log[i].addr == a && miss_log[i].cycle > after)
        return int'(miss_log[i].id);
    return -1;
  endfunction

  // Counterexamples of the protocol models, each as a directed phase. All but the first two
  // run with one way enabled, so that two lines of one set collide.
  task automatic test_counterexamples();
    line_t x;
    line_t y;
    line_t v;
    int acked;
    int count [8];
    int id;
    longint since;
    longint start;
    longint ack_at;
    int unsigned old_version;
    string how;
    start_up();

    // Command done one edge before its invalidate entry is written
    for (int round = 0; round < 2; round++) begin
      how = "at once";
      if (round == 0)
        how = "held";
      phase({"command done before its invalidate is written, acknowledge ", how});
      x = line(0, 3, round);
      fetch(0, x);
      old_version = get_version(x);
      ack_hold[0] = round == 0;
      count[0] = inv_accepted[0];
      acked = commands_acked;
      command(invalidate_cmd(x));
      wait_inv(0, count[0] + 1, "command done early");
      expect_true(last_inv_addr[0] == x, "command done early: unit 0 was sent another line");
      if (round == 0) begin
        cycles(100);
        expect_true(commands_acked == acked, "command done early: L2 acknowledged before unit 0");
        ack_hold[0] = 0;
      end
      wait_ack(acked + 1, "command done early");
      expect_true(unit_ack_cycle[0] < last_ack_cycle, "command done early: l2_cmd_ack not after tu0_inv_ack");
      fetch(0, x);
      expect_true(held[0].exists(x) && get_version(x) == old_version + 1,
                  "command done early: unit 0 did not get the value written after the acknowledge");
    end

    // The same race as the model's trace, with the invalidate arriving while the fill installs
    phase("command done before its invalidate is written, invalidate during the install");
    for (int offset = 0; offset < 8; offset++) begin
      x = line(0, 4, offset);
      since = cycle;
      acked = commands_acked;
      request(0, x);
      while (misses_for(x, since) == 0)
        @(posedge link_clk);
      cycles(offset);
      command(invalidate_cmd(x));
      wait_ack(acked + 1, "invalidate during the install");
      wait_quiet("invalidate during the install");
      fetch(0, x);
      expect_true(held[0].exists(x), "invalidate during the install: unit 0 did not get X again");
    end

    // Invalidate overtakes words committed to a unit without credits
    phase("invalidate overtakes committed words");
    x = line(1, 6, 1);
    starve_credits(1, line(1, 30, 0));
    order_line[1] = x;
    order_done[1] = 0;
    order_watch[1] = 1;
    count[1] = inv_accepted[1];
    acked = commands_acked;
    request(1, x, 0);
    cycles(40);
    expect_true(misses_for(x, 0) == 1, "overtake: the miss for X was not sent");
    command(invalidate_cmd(x));
    cycles(150);
    expect_true(inv_accepted[1] == count[1], "overtake: unit 1 took the invalidate of X before its words");
    expect_true(commands_acked == acked, "overtake: L2 acknowledged while unit 1's words wait for credits");
    credit_hold[1] = 0;
    wait_ack(acked + 1, "overtake");
    wait_quiet("overtake");
    $display("NOTE overtake: unit 1 took the invalidate at cycle %0d, l2_cmd_ack at %0d", last_inv_cycle[1],
             last_ack_cycle);
    expect_true(order_done[1] && inv_accepted[1] > count[1], "overtake: unit 1 missed its words or its invalidate");
    expect_true(unit_ack_cycle[1] < last_ack_cycle, "overtake: l2_cmd_ack not after tu1_inv_ack");
    order_watch[1] = 0;

    run_command(way_cmd(4'b1110));

    // L2 invalidate of a line whose eviction waits for its sharers
    phase("L2 invalidate during an eviction of the line");
    x = line(2, 7, 1);
    y = line(2, 7, 2);
    fetch(0, x);
    fetch(1, x);
    ack_hold[0] = 1;
    ack_hold[1] = 1;
    count[0] = inv_accepted[0];
    count[1] = inv_accepted[1];
    request(2, y);
    wait_inv(0, count[0] + 1, "eviction");
    wait_inv(1, count[1] + 1, "eviction");
    expect_true(last_inv_addr[0] == x && last_inv_addr[1] == x, "eviction: back-invalidates not of X");
    acked = commands_acked;
    command(invalidate_cmd(x));
    cycles(150);
    expect_true(commands_acked == acked, "eviction: L2 invalidate of X acknowledged before either sharer");
    ack_hold[0] = 0;
    cycles(80);
    expect_true(commands_acked == acked, "eviction: L2 invalidate of X acknowledged before unit 1");
    ack_hold[1] = 0;
    wait_ack(acked + 1, "eviction");
    wait_quiet("eviction");
    expect_true(held[2].exists(y), "eviction: unit 2 not answered with Y");

    // Line write over a way whose return is still queued
    phase("line write over a way with a return still queued");
    x = line(3, 9, 1);
    y = line(3, 9, 2);
    starve_credits(1, line(1, 30, 0));
    order_line[1] = x;
    order_done[1] = 0;
    order_watch[1] = 1;
    request(1, x, 1);
    cycles(40);
    acked = commands_acked;
    command(invalidate_cmd(x));
    cycles(20);
    request(0, y);
    cycles(80);
    expect_true(commands_acked == acked, "queued return: L2 acknowledged while unit 1's words of X wait");
    credit_hold[1] = 0;
    wait_ack(acked + 1, "queued return");
    wait_quiet("queued return");
    expect_true(order_done[1], "queued return: unit 1 did not get the words of X");
    expect_true(held[0].exists(y), "queued return: unit 0 not answered with Y");
    order_watch[1] = 0;

    // Stale mark set after both beats are in, while the victim waits
    for (int round = 0; round < 2; round++) begin
      how = "flush-all";
      if (round == 0)
        how = "invalidate";
      phase({"stale mark after both beats, by ", how});
      v = line(4, 11, 2 * round);
      x = line(4, 11, 2 * round + 1);
      fetch(0, v);
      fill_delay_min = 1;
      fill_delay_max = 1;
      ack_hold[0] = 1;
      count[0] = inv_accepted[0];
      since = cycle;
      request(1, x);
      wait_inv(0, count[0] + 1, "stale after beats");
      cycles(30);
      id = first_miss_id(x, since);
      expect_true(id >= 0, "stale after beats: no miss for X");
      acked = commands_acked;
      command(round == 0 ? invalidate_cmd(x) : flush_cmd());
      cycles(60);
      ack_hold[0] = 0;
      wait_ack(acked + 1, "stale after beats");
      ack_at = last_ack_cycle - 1;
      wait_quiet("stale after beats");
      note_misses("stale after beats", x, since, ack_at + 1);
      expect_true(misses_for(x, ack_at) >= 1, "stale after beats: X was not requested again after the acknowledge");
      expect_true(first_miss_id(x, ack_at) == id,
                  $sformatf("stale after beats: X requested again with id %0d, first with %0d",
                            first_miss_id(x, ack_at), id));
      expect_true(held[1].exists(x), "stale after beats: unit 1 not answered with X");
      fill_delay_min = 4;
      fill_delay_max = 4;
    end

    // Refetch while beat 1 of the first request is still due
    phase("refetch before the first request's beats are in");
    x = line(5, 13, 1);
    fill_hold = 1;
    fill_hold_addr = x;
    fill_hold_beat = 1;
    start = cycle;
    since = cycle;
    request(0, x);
    cycles(30);
    id = first_miss_id(x, since);
    expect_true(id >= 0, "early refetch: no miss for X");
    count[0] = inv_accepted[0];
    acked = commands_acked;
    command(invalidate_cmd(x));
    for (int n = 0; n < 300 && commands_acked == acked; n++)
      @(posedge link_clk);
    cycles(100);
    expect_true(inv_accepted[0] > count[0], "early refetch: unit 0, with a request in flight, was not invalidated");
    expect_true(misses_for(x, since) == 1, "early refetch: X requested again while beat 1 was due");
    since = cycle;
    fill_hold = 0;
    fill_hold_beat = -1;
    wait_ack(acked + 1, "early refetch");
    wait_quiet("early refetch");
    note_misses("early refetch", x, start, last_ack_cycle);
    expect_true(misses_for(x, since) == 1, "early refetch: X was not requested again after beat 1");
    expect_true(held[0].exists(x), "early refetch: unit 0 not answered with X");

    // Miss looked up while the invalidate of its line is open
    phase("miss during an open invalidate of its line");
    x = line(6, 15, 1);
    fetch(1, x);
    ack_hold[1] = 1;
    count[1] = inv_accepted[1];
    acked = commands_acked;
    command(invalidate_cmd(x));
    wait_inv(1, count[1] + 1, "held miss");
    since = cycle;
    request(0, x);
    cycles(100);
    expect_true(misses_for(x, since) == 0, "held miss: X requested while its invalidate is open");
    ack_hold[1] = 0;
    wait_ack(acked + 1, "held miss");
    ack_at = last_ack_cycle - 1;
    wait_quiet("held miss");
    note_misses("held miss", x, since, ack_at + 1);
    expect_true(misses_for(x, since) == misses_for(x, ack_at), "held miss: X requested before l2_cmd_ack");
    expect_true(held[0].exists(x), "held miss: unit 0 not answered with X");

    // A request already on l2_req_valid when the command is accepted stays and is asked again
    phase("miss presented when its invalidate is accepted");
    x = line(7, 17, 1);
    l2_ready_percent = 0;
    since = cycle;
    request(2, x);
    for (int n = 0; !(l2_req_valid && l2_req_addr == x); n++) begin
      @(posedge link_clk);
      if (n > 200)
        finish_fail("presented miss: X never shown on l2_req_valid");
    end
    ack_hold[2] = 1;
    count[2] = inv_accepted[2];
    acked = commands_acked;
    command(invalidate_cmd(x));
    while (!command_open && commands_acked == acked)
      @(posedge link_clk);
    cycles(30);
    expect_true(inv_accepted[2] > count[2], "presented miss: unit 2, with a request in flight, was not invalidated");
    l2_ready_percent = 100;
    cycles(30);
    expect_true(misses_for(x, since) == 1, "presented miss: the waiting request for X was not taken");
    ack_hold[2] = 0;
    wait_ack(acked + 1, "presented miss");
    ack_at = last_ack_cycle - 1;
    wait_quiet("presented miss");
    note_misses("presented miss", x, since, ack_at + 1);
    expect_true(misses_for(x, since) == 2 && misses_for(x, ack_at) >= 1,
                "presented miss: X was not requested again after the acknowledge");
    expect_true(held[2].exists(x), "presented miss: unit 2 not answered with X");

    run_command(way_cmd(4'b0000));
    cleared_way_refill();
  endtask

  // Refill of a way whose invalidate is open. Unit 0 holds every enabled way of a set and holds back
  // its accept or its acknowledge of an invalidate of one of them, while it and other units miss
  // into the set. No line of the set may reach unit 0 before it acknowledges. The first two rounds
  // run in every bank, the others in bank 6. In the flush-all round the flush's own miss hold
  // already keeps the new lines back.
  task automatic cleared_way_refill();
    string names [4] = '{"invalidate, accept held", "invalidate in entry 3, acknowledge held",
                         "invalidate with way 3 disabled, accept held", "flush-all, acknowledge held"};
    line_t x;
    int set;
    int ways;
    int acked;
    int count;
    for (int round = 0; round < 4; round++)
      for (int b = 0; b < 8; b++) begin
        if (round >= 2 && b != 6)
          continue;
        phase($sformatf("refill of a way whose invalidate is open, %s, bank %0d", names[round], b));
        set = 24 + round;
        ways = (round == 2) ? 3 : 4;
        if (round == 2)
          run_command(way_cmd(4'b1000));
        for (int k = 0; k < ways; k++)
          fetch(0, line(b, set, k));
        x = line(b, set, (round == 1) ? 3 : 0);
        if (round == 0 || round == 2)
          inv_ready_percent[0] = 0;
        else
          ack_hold[0] = 1;
        count = answered[0];

        // Round 1 first evicts the lines in ways 0 to 2, where the set's pointer leads, so that the
        // evictions take invalidate entries 0 to 2 and the invalidate of X in way 3 takes entry 3.
        if (round == 1) begin
          for (int u = 1; u < ways; u++)
            request(u, line(b, set, 8 + u));
          wait_inv(0, inv_accepted[0] + 3, "cleared way, evictions");
        end
        acked = commands_acked;
        command(round == 3 ? flush_cmd() : invalidate_cmd(x));
        cycles(round == 3 ? 300 : 30);

        // unit 0's miss, then those of the other ways except in round 1
        request(0, line(b, set, 8));
        if (round != 1) begin
          cycles(20);
          for (int u = 1; u < ways; u++)
            request(u, line(b, set, 8 + u));
        end
        cycles(150);
        expect_true(answered[0] == count,
                    $sformatf("cleared way, round %0d: unit 0 got a new line of bank %0d set %0d before acknowledging",
                              round, b, set));
        expect_true(commands_acked == acked,
                    $sformatf("cleared way, round %0d: L2 acknowledged before unit 0", round));
        inv_ready_percent[0] = 100;
        ack_hold[0] = 0;
        wait_ack(acked + 1, "cleared way");
        wait_quiet("cleared way");
        for (int u = 0; u < ways; u++)
          expect_true(held[u].exists(line(b, set, 8 + u)),
                      $sformatf("cleared way, round %0d: unit %0d not answered in bank %0d", round, u, b));
        if (round == 2)
          run_command(way_cmd(4'b0000));
      end
  endtask

  // Random hashed traffic with reuse, at full speed
  task automatic random_hash_phase();
    longint words_start;
    longint cycle_start;
    real rate;
    line_t lines [$];
    fill_delay_min = 20;
    fill_delay_max = 40;
    run_command(hash_cmd(2));
    for (int i = 0; i < 256; i++)
      lines.push_back(line_t'({$urandom, $urandom}));
    for (int u = 0; u < 8; u++)
      for (int i = 0; i < 40; i++)
        request(u, lines[pick(0, 255)]);
    wait_quiet("random-hash warm-up");
    for (int u = 0; u < 8; u++)
      for (int i = 0; i < 400; i++)
        request(u, lines[pick(0, 255)]);
    cycles(100);
    words_start = words_total;
    cycle_start = cycle;
    cycles(1500);
    rate = real'(words_total - words_start) / real'(cycle - cycle_start);
    wait_quiet("random-hash run");
    $display("FIGURE random_words_per_cycle %0.3f", rate);
    run_command(hash_cmd(0));
  endtask

  // Random traffic: first hashed at full speed, then with invalidates, flushes, configuration
  // packets and random delays
  task automatic test_random();
    line_t lines [$];
    make_pool(2, 7);
    for (int u = 0; u < 8; u++)
      credit_limit[u] = 31;
    start_up();
    random_hash_phase();
    random_knobs();
    fork
      traffic();
    join_none
    traffic_percent = 50;
    traffic_command_permille = 30;
    traffic_config = 1;
    traffic_on = 1;
    for (int phase = 0; phase < 4; phase++) begin
      random_knobs();
      cycles(2000);
      if (phase == 1) begin
        for (int u = 0; u < 8; u++)
          credit_limit[u] = pick(4, 31);
        core_reset(100.0, "rst_n in random traffic");
      end
    end
    traffic_on = 0;
    wait_quiet("random traffic");
    for (int u = 0; u < 8; u++)
      foreach (held[u][a])
        lines.push_back(a);
    lines = lines.unique();
    $display("NOTE %0d lines held at the end, each invalidated alone", lines.size());
    foreach (lines[i])
      run_command(invalidate_cmd(lines[i]));
  endtask

  initial begin
    set_defaults();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    deadline = 400000.0;
    $display("NOTE test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "droop": test_droop();
      "resets": test_resets();
      "races": test_races();
      "conflicts": test_conflicts();
      "config": test_config();
      "ecc": test_ecc();
      "counterexamples": test_counterexamples();
      "random": test_random();
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
