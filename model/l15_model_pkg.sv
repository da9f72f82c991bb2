// Reference model state shared by the testbench and the scoreboard
package l15_model_pkg;

  typedef bit [41:0] line_t;

  // L2 memory, one version per line
  int unsigned version [line_t];

  // Lines held by each texture unit
  bit held [8][line_t];

  // Scoreboard results read by the tests
  longint cycle = 0;
  int errors = 0;
  int outstanding [8] = '{default: 0};
  int answered [8] = '{default: 0};
  int words [8] = '{default: 0};
  longint words_total = 0;
  int credit_balance [8] = '{default: 0};
  int inv_accepted [8] = '{default: 0};
  line_t last_inv_addr [8];
  longint last_inv_cycle [8];
  int inv_open [8] = '{default: 0};
  int misses = 0;
  line_t last_miss_addr;
  int commands_acked = 0;
  bit command_open = 0;
  bit first_command = 0;
  bit first_command_ok = 0;
  longint last_ack_cycle;
  int hash = 0;
  int way_mask = 0;
  bit first_access [8] = '{default: 0};
  bit first_access_ok [8] = '{default: 0};
  longint unit_ack_cycle [8] = '{default: 0};

  // Miss requests taken by the L2
  typedef struct {
    longint cycle;
    line_t addr;
    logic [5:0] id;
  } miss_t;
  miss_t miss_log [$];

  // Directed order check: no invalidate of order_line to a unit before its four words
  bit order_watch [8] = '{default: 0};
  line_t order_line [8];
  bit order_done [8] = '{default: 0};

  // Hit latency, collected while latency_enable is set
  bit latency_enable = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int latency_last [8] = '{default: 0};
  int latency_count = 0;

  // Every answered request with its first-word latency
  typedef struct {
    int unit;
    longint accepted;
    int latency;
  } served_t;
  served_t served [$];

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int unsigned get_version(line_t addr);
    if (version.exists(addr))
      return version[addr];
    return 0;
  endfunction

  // Word w of line addr at version v. The upper fields name the line so that a
  // misrouted or stale word is recognised from its data alone.
  function automatic logic [127:0] line_word(line_t addr, int unsigned v, logic [1:0] w);
    logic [63:0] mix;
    mix = ({22'b0, addr} * 64'h9E37_79B9_7F4A_7C15)
        ^ ({32'b0, v} * 64'hC2B2_AE3D_27D4_EB4F)
        ^ ({62'b0, w} * 64'h1656_67B1_9E37_79F9);
    return {addr, v, w, mix[51:0]};
  endfunction

  function automatic bit word_intact(logic [127:0] data);
    return data == line_word(data[127:86], data[85:54], data[53:52]);
  endfunction

  function automatic logic [2:0] bank_of(line_t a, int h);
    case (h)
      1: return a[2:0] ^ a[11:9];
      2: return a[2:0] ^ a[11:9] ^ a[14:12] ^ a[17:15] ^ a[20:18];
      default: return a[2:0];
    endcase
  endfunction

  // Line address in a given bank and set under hash h
  function automatic line_t make_addr(int bank, int set, longint upper, int h);
    line_t a;
    a = {upper[32:0], set[5:0], 3'b000};
    a[2:0] = bank[2:0] ^ bank_of(a, h);
    return a;
  endfunction

  function automatic int held_count(int unit);
    return held[unit].size();
  endfunction

  // Miss requests for a line taken after a given cycle
  function automatic int misses_for(line_t addr, longint after);
    int n;
    n = 0;
    foreach (miss_log[i])
      if (miss_log[i].addr == addr && miss_log[i].cycle > after)
        n++;
    return n;
  endfunction

endpackage
