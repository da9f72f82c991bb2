// Stimulus queues and partner-model settings of the top-level testbench
package l15_tb_pkg;

  typedef struct packed {
    logic [41:0] addr;
    logic [1:0] word;
    logic [5:0] tag;
  } request_t;

  // Texture units
  request_t request_queue [8][$];
  int request_gap [8];
  int credit_limit [8];
  bit credit_hold [8];
  int drain_delay [8];
  int inv_ready_percent [8];
  bit ack_hold [8];
  int ack_delay [8];

  // L2
  logic [63:0] command_queue [$];
  int l2_ready_percent;
  int fill_delay_min;
  int fill_delay_max;
  bit fill_hold;
  logic [41:0] fill_hold_addr;
  int fill_hold_beat;
  int fill_held = 0;

  // Command opcodes
  localparam logic [3:0] OP_INVALIDATE = 4'd1;
  localparam logic [3:0] OP_FLUSH = 4'd2;
  localparam logic [3:0] OP_HASH = 4'd3;
  localparam logic [3:0] OP_WAY_DISABLE = 4'd4;
  localparam logic [3:0] OP_SETTINGS = 4'd5;

  function automatic void set_defaults();
    for (int u = 0; u < 8; u++) begin
      request_gap[u] = 0;
      credit_limit[u] = 16;
      credit_hold[u] = 0;
      drain_delay[u] = 0;
      inv_ready_percent[u] = 100;
      ack_hold[u] = 0;
      ack_delay[u] = 0;
    end
    l2_ready_percent = 100;
    fill_delay_min = 4;
    fill_delay_max = 4;
    fill_hold = 0;
    fill_hold_addr = '0;
    fill_hold_beat = -1;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void push_request(int unit, logic [41:0] addr, logic [1:0] word, logic [5:0] tag);
    request_t r;
    r.addr = addr;
    r.word = word;
    r.tag = tag;
    request_queue[unit].push_back(r);
  endfunction

  function automatic int queued_requests();
    int n;
    n = 0;
    for (int u = 0; u < 8; u++)
      n += request_queue[u].size();
    return n;
  endfunction

endpackage
