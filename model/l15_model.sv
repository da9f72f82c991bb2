// Port-level reference model and scoreboard of l15_top
`timescale 1ns / 1ps
module l15_model (
  input logic clk,
  input logic rst_n,
  input logic cg_rst_n,
  input logic [7:0] req_valid,
  input logic [41:0] req_addr [8],
  input logic [1:0] req_word [8],
  input logic [5:0] req_tag [8],
  input logic [7:0] req_ready,
  input logic [7:0] ret_valid,
  input logic [127:0] ret_data [8],
  input logic [5:0] ret_tag [8],
  input logic [7:0] ret_credit,
  input logic [7:0] inv_valid,
  input logic [41:0] inv_addr [8],
  input logic [7:0] inv_ready,
  input logic [7:0] inv_ack,
  input logic l2_req_valid,
  input logic [41:0] l2_req_addr,
  input logic [5:0] l2_req_id,
  input logic l2_req_ready,
  input logic l2_fill_valid,
  input logic [5:0] l2_fill_id,
  input logic l2_fill_beat,
  input logic [255:0] l2_fill_data,
  input logic l2_fill_credit,
  input logic l2_cmd_valid,
  input logic [63:0] l2_cmd_data,
  input logic l2_cmd_ready,
  input logic l2_cmd_ack
);
  import l15_model_pkg::*;

  // The block clears its tags in 64 cycles after the reset relay, so no port
  // may take a transfer from 5 edges after rst_n falls to 64 edges after it rises.
  localparam int RESET_SETTLE = 5;
  localparam int TAG_CLEAR = 64;
  localparam int CG_READY_EDGES = 4;

  typedef struct {
    line_t addr;
    logic [1:0] word;
    logic [5:0] tag;
    longint cycle;
  } open_request_t;

  typedef struct {
    bit active;
    line_t addr;
    int unsigned ver;
    logic [1:0] next;
    logic [5:0] tag;
    int count;
  } partial_t;

  open_request_t open_requests [8][$];
  partial_t partial [8];
  line_t unacked [8][$];
  bit unacked_held [8][$];
  bit started [8] = '{default: 0};
  int credits [8] = '{default: 0};
  bit watch_first [8] = '{default: 0};

  bit fill_open [64];
  line_t fill_addr [64];
  bit fill_seen [64][2];

  bit cmd_open = 0;
  bit watch_first_command = 0;
  logic [63:0] cmd = '0;
  longint cmd_cycle = 0;

  bit miss_pending = 0;
  longint miss_since = 0;
  line_t miss_addr;
  logic [5:0] miss_id;

  bit in_reset = 0;
  bit was_reset = 0;
  int reset_edges = 0;
  int since_rise = 0;
  bit quiet_reported = 0;

  bit cg_low = 0;
  int cg_edges = 0;
  realtime cg_fall_time = 0.0;
  bit cg_fall_noted = 1;
  realtime last_edge = 0.0;

  function automatic void clear_all();
    for (int u = 0; u < 8; u++) begin
      open_requests[u].delete();
      partial[u].active = 0;
      unacked[u].delete();
      unacked_held[u].delete();
      held[u].delete();
      started[u] = 0;
      credits[u] = 0;
      outstanding[u] = 0;
      credit_balance[u] = 0;
      inv_open[u] = 0;
      watch_first[u] = 1;
      first_access[u] = 0;
      first_access_ok[u] = 0;
      order_watch[u] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      fill_open[i] = 0;
      fill_seen[i][0] = 0;
      fill_seen[i][1] = 0;
    end
    cmd_open = 0;
    command_open = 0;
    watch_first_command = 1;
    first_command = 0;
    first_command_ok = 0;
    miss_pending = 0;
    miss_log.delete();
    hash = 0;
    way_mask = 0;
  endfunction

  function automatic string hex(line_t a);
    return $sformatf("%011h", a);
  endfunction

  // A unit can hold no more lines of one set than the set has enabled ways. A line whose
  // invalidate the unit has accepted still counts until the acknowledge, since the unit may use it
  // until then.
  function automatic void check_set_limit(int u);
    int count [int];
    int waiting [int];
    bit line_held [line_t];
    int limit;
    int key;
    limit = 4 - $countones(way_mask[3:0]);
    if (cmd_open && cmd[63:60] == 4'd4)
      limit = 4;
    foreach (unacked[u][i])
      if (unacked_held[u][i])
        line_held[unacked[u][i]] = 0;
    foreach (held[u][a])
      line_held[a] = 1;
    foreach (line_held[a]) begin
      key = int'({bank_of(a, hash), a[8:3]});
      if (!count.exists(key)) begin
        count[key] = 0;
        waiting[key] = 0;
      end
      count[key]++;
      if (!line_held[a])
        waiting[key]++;
    end
    foreach (count[k])
      if (count[k] > limit)
        fail($sformatf("unit %0d holds %0d lines of bank %0d set %0d (%0d until an acknowledge), which has %0d ways enabled",
                       u, count[k], k / 64, k % 64, waiting[k], limit));
  endfunction

  // Return words
  function automatic void check_return(int u);
    line_t addr;
    int unsigned ver;
    logic [1:0] w;
    int found;
    addr = ret_data[u][127:86];
    ver = ret_data[u][85:54];
    w = ret_data[u][53:52];
    words[u]++;
    words_total++;
    credits[u]--;
    if (credits[u] < 0)
      fail($sformatf("unit %0d return word without a credit", u));
    if (!word_intact(ret_data[u])) begin
      fail($sformatf("unit %0d return data %032h is no word of any line", u, ret_data[u]));
      return;
    end
    if (ver != get_version(addr))
      fail($sformatf("unit %0d got line %s version %0d, L2 holds version %0d", u, hex(addr), ver, get_version(addr)));
    if (partial[u].active) begin
      if (addr != partial[u].addr || w != partial[u].next || ret_tag[u] != partial[u].tag || ver != partial[u].ver)
        fail($sformatf("unit %0d word %0d of line %s tag %0d out of order (expected word %0d of %s tag %0d)",
                       u, w, hex(addr), ret_tag[u], partial[u].next, hex(partial[u].addr), partial[u].tag));
    end else begin
      found = -1;
      foreach (open_requests[u][i])
        if (found < 0 && open_requests[u][i].addr == addr && open_requests[u][i].tag == ret_tag[u]
            && open_requests[u][i].word == w)
          found = i;
      if (found < 0) begin
        fail($sformatf("unit %0d got word %0d of line %s tag %0d with no open request for it", u, w, hex(addr), ret_tag[u]));
        return;
      end
      if (latency_enable) begin
        latency_last[u] = int'(cycle - open_requests[u][found].cycle);
        latency_count++;
        if (latency_last[u] > latency_max)
          latency_max = latency_last[u];
        if (latency_last[u] < latency_min)
          latency_min = latency_last[u];
      end
      served.push_back('{u, open_requests[u][found].cycle, int'(cycle - open_requests[u][found].cycle)});
      open_requests[u].delete(found);
      partial[u].active = 1;
      partial[u].addr = addr;
      partial[u].ver = ver;
      partial[u].tag = ret_tag[u];
      partial[u].count = 0;
    end

    partial[u].next = w + 2'd1;
    partial[u].count++;
    if (partial[u].count == 4) begin
      partial[u].active = 0;
      held[u][addr] = 1;
      if (order_watch[u] && addr == order_line[u])
        order_done[u] = 1;
      answered[u]++;
      check_set_limit(u);
    end
  endfunction

  // An acknowledge that a unit gives at the edge of l2_cmd_ack cannot have been seen by the block
  function automatic void check_ack_edge();
    logic [3:0] op;
    op = cmd[63:60];
    for (int u = 0; u < 8; u++) begin
      if (!inv_ack[u] || unacked[u].size() == 0)
        continue;
      if (op == 4'd1 && unacked[u][0] == line_t'(cmd[41:0]))
        fail($sformatf("invalidate of %s acknowledged at the edge of unit %0d's own acknowledge", hex(cmd[41:0]), u));
      if ((op == 4'd2 || op == 4'd3) && unacked[u].size() == 1)
        fail($sformatf("flush (opcode %0d) acknowledged at the edge of unit %0d's last acknowledge", op, u));
    end
  endfunction

  // Command acknowledge
  function automatic void check_ack();
    logic [3:0] op;
    line_t addr;
    op = cmd[63:60];
    addr = cmd[41:0];
    if (op == 4'd1) begin
      for (int u = 0; u < 8; u++) begin
        if (held[u].exists(addr))
          fail($sformatf("invalidate of %s acknowledged while unit %0d holds the line", hex(addr), u));
        foreach (unacked[u][i])
          if (unacked[u][i] == addr)
            fail($sformatf("invalidate of %s acknowledged before unit %0d acknowledged its invalidate", hex(addr), u));
      end
      version[addr] = get_version(addr) + 1;
    end
    if (op == 4'd2 || op == 4'd3) begin
      for (int u = 0; u < 8; u++) begin
        if (held[u].size() != 0)
          fail($sformatf("flush (opcode %0d) acknowledged while unit %0d holds %0d lines", op, u, held[u].size()));
        if (unacked[u].size() != 0)
          fail($sformatf("flush (opcode %0d) acknowledged before unit %0d acknowledged %0d invalidates", op, u, unacked[u].size()));
      end
    end
    if (op == 4'd3)
      for (int u = 0; u < 8; u++) begin
        if (partial[u].active)
          fail($sformatf("bank hash change acknowledged while unit %0d is receiving line %s", u, hex(partial[u].addr)));
        foreach (open_requests[u][i])
          if (open_requests[u][i].cycle < cycle)
            fail($sformatf("bank hash change acknowledged with unit %0d request for %s still open", u,
                           hex(open_requests[u][i].addr)));
      end
    if (op == 4'd4 && cmd[3:0] != 4'hF) begin
      way_mask = int'(cmd[3:0]);
      for (int u = 0; u < 8; u++)
        check_set_limit(u);
    end
    if (op == 4'd2)
      foreach (version[a])
        version[a]++;
    if (op == 4'd3)
      hash = int'(cmd[1:0]);
    commands_acked++;
    last_ack_cycle = cycle;
    cmd_open = 0;
  endfunction

  function automatic void note_cg_fall();
    cg_fall_time = $realtime;
    cg_edges = 0;
    cg_fall_noted = 1;
  endfunction

  always @(negedge cg_rst_n)
    note_cg_fall();

  always @(posedge cg_rst_n)
    cg_fall_noted = 0;

  always @(posedge clk) begin
    bit quiet;
    realtime now;

    cycle++;
    now = $realtime;

    // Generator reset: the core clock falls back to the reference
    // A low cg_rst_n with no fall noted since its last rise fell in this time step, before the
    // negedge block ran. Note the fall here, so this edge is skipped in either order.
    if (!cg_rst_n && !cg_fall_noted)
      note_cg_fall();
    if (!cg_rst_n && now > cg_fall_time) begin
      cg_low = 1;
      cg_edges++;
      if (last_edge > cg_fall_time + 20.0 && (now - last_edge < 9.9 || now - last_edge > 10.1))
        fail($sformatf("link_clk period %0.3f ns more than two reference cycles into cg_rst_n", now - last_edge));
      if (cg_edges >= CG_READY_EDGES && req_ready != 0)
        fail($sformatf("tu_req_ready %02h high %0d edges into cg_rst_n", req_ready, cg_edges));
    end else if (cg_rst_n && cg_low) begin
      cg_low = 0;
      for (int u = 0; u < 8; u++)
        watch_first[u] = 1;
    end
    last_edge = now;

    // Core reset
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_edges = 0;
        quiet_reported = 0;
        clear_all();
      end
      reset_edges++;
      was_reset = 1;
    end else if (in_reset) begin
      in_reset = 0;
      since_rise = 0;
    end else begin
      since_rise++;
    end
    quiet = (in_reset && reset_edges >= RESET_SETTLE) || (!in_reset && was_reset && since_rise < TAG_CLEAR);
    if (quiet && !quiet_reported && (req_ready != 0 || ret_valid != 0 || inv_valid != 0 || l2_cmd_ready
                                     || l2_fill_credit || l2_req_valid || l2_cmd_ack)) begin
      fail($sformatf("port active in reset or tag clear: req_ready %02h ret_valid %02h inv_valid %02h cmd_ready %0b fill_credit %0b req_valid %0b",
                     req_ready, ret_valid, inv_valid, l2_cmd_ready, l2_fill_credit, l2_req_valid));
      quiet_reported = 1;
    end

    if (!in_reset) begin
      if (l2_cmd_ack && cmd_open)
        check_ack_edge();
      for (int u = 0; u < 8; u++) begin

        // Returns
        if (ret_valid[u])
          check_return(u);
        else if (partial[u].active)
          fail($sformatf("unit %0d line %s broken off after %0d words", u, hex(partial[u].addr), partial[u].count));

        // Credits count from the first ready after reset
        if (started[u] && ret_credit[u])
          credits[u]++;
        if (req_ready[u])
          started[u] = 1;
        credit_balance[u] = credits[u];

        // Requests
        if (req_ready[u] && watch_first[u]) begin
          watch_first[u] = 0;
          first_access[u] = 1;
          first_access_ok[u] = req_valid[u];
        end
        if (req_valid[u] && req_ready[u])
          open_requests[u].push_back('{req_addr[u], req_word[u], req_tag[u], cycle});
        outstanding[u] = open_requests[u].size() + int'(partial[u].active);

        // Invalidates
        if (inv_ack[u]) begin
          unit_ack_cycle[u] = cycle;
          if (unacked[u].size() == 0)
            fail($sformatf("unit %0d acknowledge with no open invalidate", u));
          else begin
            void'(unacked[u].pop_front());
            void'(unacked_held[u].pop_front());
          end
        end
        if (inv_valid[u] && order_watch[u] && inv_addr[u] == order_line[u] && !order_done[u]) begin
          fail($sformatf("unit %0d offered the invalidate of %s before the four words of that line", u, hex(inv_addr[u])));
          order_watch[u] = 0;
        end
        if (inv_valid[u] && inv_ready[u]) begin
          unacked_held[u].push_back(held[u].exists(inv_addr[u]));
          held[u].delete(inv_addr[u]);
          unacked[u].push_back(inv_addr[u]);
          inv_accepted[u]++;
          last_inv_addr[u] = inv_addr[u];
          last_inv_cycle[u] = cycle;
        end
        inv_open[u] = unacked[u].size();
      end

      // L2 miss requests, held steady from the edge that first shows them to the transfer
      if (miss_pending && (!l2_req_valid || l2_req_addr != miss_addr || l2_req_id != miss_id)) begin
        fail($sformatf("miss for %s id %0d presented from cycle %0d changed before l2_req_ready (valid %0b, %s id %0d)",
                       hex(miss_addr), miss_id, miss_since, l2_req_valid, hex(l2_req_addr), l2_req_id));
        miss_pending = 0;
      end

      // A request already shown at the edge that accepts a command may stay, a new one may not
      if (l2_req_valid && !miss_pending) begin
        miss_pending = 1;
        miss_since = cycle;
        miss_addr = l2_req_addr;
        miss_id = l2_req_id;
        if (fill_open[l2_req_id])
          fail($sformatf("miss for %s presented with id %0d, whose fill of %s is still open", hex(l2_req_addr),
                         l2_req_id, hex(fill_addr[l2_req_id])));
        if (cmd_open && !l2_cmd_ack && ((cmd[63:60] == 4'd1 && cmd[41:0] == l2_req_addr) || cmd[63:60] == 4'd2))
          fail($sformatf("miss for %s id %0d presented while L2 command %016h is open since cycle %0d",
                         hex(l2_req_addr), l2_req_id, cmd, cmd_cycle));
      end

      if (l2_req_valid && l2_req_ready) begin
        miss_pending = 0;
        misses++;
        last_miss_addr = l2_req_addr;
        miss_log.push_back('{cycle, l2_req_addr, l2_req_id});
        if (l2_req_id[5:3] != bank_of(l2_req_addr, hash)
            && !(cmd_open && cmd[63:60] == 4'd3 && l2_req_id[5:3] == bank_of(l2_req_addr, int'(cmd[1:0]))))
          fail($sformatf("miss for %s from bank %0d, hash %0d selects bank %0d", hex(l2_req_addr), l2_req_id[5:3],
                         hash, bank_of(l2_req_addr, hash)));
        fill_open[l2_req_id] = 1;
        fill_addr[l2_req_id] = l2_req_addr;
        fill_seen[l2_req_id][0] = 0;
        fill_seen[l2_req_id][1] = 0;
      end

      // Fill beats, from our own L2 model
      if (l2_fill_valid) begin
        if (!fill_open[l2_fill_id] || fill_seen[l2_fill_id][l2_fill_beat])
          fail($sformatf("L2 model sent beat %0d of id %0d with no request open", l2_fill_beat, l2_fill_id));
        fill_seen[l2_fill_id][l2_fill_beat] = 1;
        if (fill_seen[l2_fill_id][0] && fill_seen[l2_fill_id][1])
          fill_open[l2_fill_id] = 0;
      end

      // Commands
      if (l2_cmd_ready && watch_first_command) begin
        watch_first_command = 0;
        first_command = 1;
        first_command_ok = l2_cmd_valid;
      end
      if (l2_cmd_ack) begin
        if (!cmd_open)
          fail("l2_cmd_ack with no command open");
        else
          check_ack();
      end else if (cmd_open && l2_cmd_ready) begin
        fail($sformatf("l2_cmd_ready high while command %016h is open", cmd));
      end
      if (l2_cmd_valid && l2_cmd_ready) begin
        if (cmd_open)
          fail("command accepted while another is open");
        cmd_open = 1;
        cmd = l2_cmd_data;
        cmd_cycle = cycle;
      end
      command_open = cmd_open;
    end
  end

endmodule
