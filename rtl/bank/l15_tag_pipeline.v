// Tag pipeline. Issue picks one operation a cycle (install, command operation or request) and reads
// the tag and sharer rows of its set. Compare checks SECDED, matches the tags, chooses a victim and
// decides the outcome. Write stores the modified tag row and the masked sharer bits. A candidate whose
// set is still in the pipeline waits, so every operation's read-modify-write is atomic for its set.
module l15_tag_pipeline #(
    parameter FILL_ENTRIES = 4
) (
    input                        clk,
    input                        reset_n,
    input                        scan_en,
    input                        sram_hold,
    input                        droop_warn_q,
    input  [3:0]                 cfg_way_disable_q,
    output reg                   clear_done,
    output                       pipeline_empty,
    output                       cfg_changed,

    // request candidate
    input                        request_valid,
    input  [41:0]                request_addr,
    input  [1:0]                 request_word,
    input  [5:0]                 request_tag,
    input  [2:0]                 request_unit,
    input  [2:0]                 request_index,
    output                       request_issue,
    output                       lookup_done,
    output                       lookup_cancel,
    output                       lookup_blocked,
    output [2:0]                 lookup_index,

    // command operation
    input                        op_valid,
    input                        op_sweep,
    input  [41:0]                op_addr,
    input  [1:0]                 op_way,
    output                       op_issue,
    output                       op_commit,
    output                       op_cancel,

    // fill buffer state
    input  [FILL_ENTRIES-1:0]    entry_open,
    input  [FILL_ENTRIES-1:0]    install_ready,
    input  [FILL_ENTRIES*42-1:0] entry_addr_flat,
    input  [FILL_ENTRIES*2-1:0]  entry_way_flat,
    input  [FILL_ENTRIES*3-1:0]  entry_waiters_flat,
    input  [FILL_ENTRIES*44-1:0] entry_waiter_list_flat,
    input  [FILL_ENTRIES-1:0]    stale,

    // fill buffer updates
    output                       allocate,
    output [2:0]                 allocate_entry,
    output [41:0]                allocate_addr,
    output [1:0]                 allocate_way,
    output                       allocate_evict,
    output                       join_fill,
    output [2:0]                 join_entry,
    output [2:0]                 waiter_unit,
    output [5:0]                 waiter_tag,
    output [1:0]                 waiter_word,
    output                       install_issue,
    output [2:0]                 install_issue_entry,
    output                       install_commit,
    output                       install_cancel,
    output [2:0]                 install_entry,
    output [FILL_ENTRIES-1:0]    stale_set,

    // return queue
    input  [3:0]                 ret_free_count,
    output [3:0]                 enqueue,
    output [11:0]                enqueue_unit_flat,
    output [23:0]                enqueue_tag_flat,
    output [7:0]                 enqueue_word_flat,
    output [1:0]                 enqueue_way,
    output [5:0]                 enqueue_set,

    // sharer SRAM
    output                       sharer_read,
    output [5:0]                 sharer_read_set,
    input  [63:0]                sharer_read_data,
    output                       sharer_write,
    output [5:0]                 sharer_write_set,
    output [63:0]                sharer_write_data,
    output [63:0]                sharer_write_mask,

    // invalidate table
    input  [2:0]                 inv_free_count,
    input  [23:0]                held_set_flat,
    input  [15:0]                held_way_flat,
    output                       inv_create,
    output [41:0]                inv_create_addr,
    output [7:0]                 inv_create_units,
    output                       inv_create_evict,
    output [2:0]                 inv_create_owner,
    output                       inv_create_command,
    output [3:0]                 inv_create_cleared
);

    localparam LOOKUP = 2'd0;
    localparam INSTALL = 2'd1;
    localparam INVALIDATE = 2'd2;
    localparam SWEEP = 2'd3;

    localparam ACT_NONE = 3'd0;
    localparam ACT_HIT = 3'd1;
    localparam ACT_JOIN = 3'd2;
    localparam ACT_ALLOCATE = 3'd3;
    localparam ACT_INSTALL = 3'd4;
    localparam ACT_CLEAR = 3'd5;
    localparam ACT_CORRECT = 3'd6;

    localparam SRC_COMMAND = 2'd0;
    localparam SRC_ENTRY = 2'd1;
    localparam SRC_TAG = 2'd2;


    // tag clear after reset
    reg       clearing;
    reg [5:0] clear_set;

    always @(posedge clk) begin
        if (!reset_n) begin
            clearing <= 1'b1;
            clear_set <= 6'd0;
            clear_done <= 1'b0;
        end else if (clearing) begin
            clear_set <= clear_set + 6'd1;
            if (clear_set == 6'd63) begin
                clearing <= 1'b0;
                clear_done <= 1'b1;
            end
        end
    end

    reg [3:0] cfg_seen;

    always @(posedge clk) begin
        cfg_seen <= cfg_way_disable_q;
    end

    assign cfg_changed = cfg_seen != cfg_way_disable_q;

    // pipeline registers
    reg                    s1_valid;
    reg [1:0]              s1_kind;
    reg [41:0]             s1_addr;
    reg [1:0]              s1_way;
    reg [2:0]              s1_unit;
    reg [5:0]              s1_tag;
    reg [1:0]              s1_word;
    reg [2:0]              s1_index;
    reg [2:0]              s1_reserve;
    reg [FILL_ENTRIES-1:0] s1_line_match;
    reg [1:0]              s1_cam_way;
    reg [2:0]              s1_cam_waiters;
    reg [2:0]              s1_cam_entry;
    reg [3:0]              s1_ways_open;
    reg [FILL_ENTRIES-1:0] s1_way_entry;

    reg                    s2_valid;
    reg [5:0]              s2_set;
    reg [41:0]             s2_addr;
    reg [255:0]            s2_row;
    reg                    s2_tag_write;
    reg                    s2_sharer_write;
    reg [2:0]              s2_action;
    reg [1:0]              s2_way;
    reg [2:0]              s2_unit;
    reg [7:0]              s2_pending;
    reg [23:0]             s2_syndrome;
    reg [3:0]              s2_parity_error;
    reg [3:0]              s2_double;
    reg [1:0]              s2_pointer;
    reg                    s2_inv_create;
    reg [7:0]              s2_inv_units;
    reg [1:0]              s2_inv_source;
    reg [2:0]              s2_inv_entry;
    reg                    s2_inv_evict;
    reg [2:0]              s2_inv_owner;
    reg                    s2_inv_command;

    // issue: candidates
    reg [2:0] install_pick;

    always @(*) begin : install_pick_loop
        integer i;

        install_pick = 3'd0;
        for (i = FILL_ENTRIES - 1; i >= 0; i = i - 1) begin
            if (install_ready[i]) begin
                install_pick = i[2:0];
            end
        end
    end

    wire [41:0] install_addr = entry_addr_flat[install_pick*42 +: 42];
    wire [1:0]  install_way = entry_way_flat[install_pick*2 +: 2];
    wire [2:0]  install_waiters = entry_waiters_flat[install_pick*3 +: 3];

    function conflict;
        input [5:0] set;
        begin
            conflict = (s1_valid && s1_addr[8:3] == set) ||
                       (s2_valid && (s2_tag_write || s2_sharer_write) && s2_set == set);
        end
    endfunction

    wire [4:0] reserved = {2'd0, s1_reserve};
    wire       issue_open = clear_done && !droop_warn_q && !(s2_valid && s2_tag_write);
    wire       install_ok = |install_ready && !conflict(install_addr[8:3]) &&
                            {1'b0, ret_free_count} >= reserved + {2'd0, install_waiters};
    wire       command_ok = op_valid && !conflict(op_addr[8:3]);
    wire       request_ok = request_valid && !conflict(request_addr[8:3]) &&
                            {1'b0, ret_free_count} >= reserved + 5'd1;

    assign install_issue = issue_open && install_ok;
    assign op_issue = issue_open && !install_ok && command_ok;
    assign request_issue = issue_open && !install_ok && !command_ok && request_ok;
    assign install_issue_entry = install_pick;

    wire        issue = install_issue || op_issue || request_issue;
    wire [1:0]  issue_kind = install_issue ? INSTALL : op_issue ? (op_sweep ? SWEEP : INVALIDATE) : LOOKUP;
    wire [41:0] issue_addr = install_issue ? install_addr : op_issue ? op_addr : request_addr;
    wire [1:0]  issue_way = install_issue ? install_way : op_way;
    wire [2:0]  issue_index = install_issue ? install_pick : request_index;
    wire [2:0]  issue_reserve = install_issue ? install_waiters : request_issue ? 3'd1 : 3'd0;

    // issue: fill-buffer CAM, registered with the operation
    reg [FILL_ENTRIES-1:0] line_match;
    reg [FILL_ENTRIES-1:0] set_match;
    reg [FILL_ENTRIES-1:0] way_entry;
    reg [3:0]              ways_open;
    reg [1:0]              cam_way;
    reg [2:0]              cam_waiters;
    reg [2:0]              cam_entry;

    always @(*) begin : ways_open_loop
        integer i;

        ways_open = 4'd0;
        cam_way = 2'd0;
        cam_waiters = 3'd0;
        cam_entry = 3'd0;
        for (i = 0; i < FILL_ENTRIES; i = i + 1) begin
            line_match[i] = entry_open[i] && entry_addr_flat[i*42 +: 42] == issue_addr;
            set_match[i] = entry_open[i] && entry_addr_flat[i*42+3 +: 6] == issue_addr[8:3];
            way_entry[i] = set_match[i] && entry_way_flat[i*2 +: 2] == issue_way;
            if (set_match[i]) begin
                ways_open[entry_way_flat[i*2 +: 2]] = 1'b1;
            end
            if (line_match[i]) begin
                cam_way = entry_way_flat[i*2 +: 2];
                cam_waiters = entry_waiters_flat[i*3 +: 3];
                cam_entry = i[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            s1_valid <= 1'b0;
            s1_reserve <= 3'd0;
        end else begin
            s1_valid <= issue;
            s1_reserve <= issue ? issue_reserve : 3'd0;
        end
        s1_kind <= issue_kind;
        s1_addr <= issue_addr;
        s1_way <= issue_way;
        s1_unit <= request_unit;
        s1_tag <= request_tag;
        s1_word <= request_word;
        s1_index <= issue_index;
        s1_line_match <= line_match;
        s1_cam_way <= cam_way;
        s1_cam_waiters <= cam_waiters;
        s1_cam_entry <= cam_entry;
        s1_ways_open <= ways_open;
        s1_way_entry <= way_entry;
    end

    // tag SRAM
    wire [255:0] tag_row;
    reg  [255:0] write_row;

    wire tag_write = clearing || (s2_valid && s2_tag_write);

    l15_tag_ram u_tag_ram (
        .clk(clk),
        .enable((tag_write || issue) && !sram_hold),
        .write(tag_write),
        .addr(clearing ? clear_set : tag_write ? s2_set : issue_addr[8:3]),
        .write_data(clearing ? 256'd0 : write_row),
        .read_data(tag_row)
    );

    assign sharer_read = issue;
    assign sharer_read_set = issue_addr[8:3];

    // compare: per way
    wire [35:0] s1_tag36 = {s1_addr[41:9], s1_addr[2:0]};
    wire [3:0]  way_valid;
    wire [3:0]  way_retired;
    wire [3:0]  way_error;
    wire [3:0]  way_double;
    wire [3:0]  way_parity;
    wire [23:0] way_syndrome;
    wire [3:0]  way_match;
    wire [31:0] way_sharers;
    wire [31:0] way_pending;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_compare
            wire [43:0] code = tag_row[g*64 +: 44];

            l15_secded_decode u_decode (
                .code(code),
                .syndrome(way_syndrome[g*6 +: 6]),
                .parity_error(way_parity[g]),
                .error(way_error[g]),
                .double_error(way_double[g])
            );

            assign way_valid[g] = code[36];
            assign way_retired[g] = tag_row[g*64+63];
            assign way_match[g] = way_valid[g] && !way_retired[g] && code[35:0] == s1_tag36;
            assign way_sharers[g*8 +: 8] = sharer_read_data[g*16 +: 8];
            assign way_pending[g*8 +: 8] = sharer_read_data[g*16+8 +: 8];
        end
    endgenerate

    wire [1:0] pointer = {tag_row[64+44], tag_row[44]};
    wire       row_error = |(way_error & ~way_retired);
    wire       hit = |way_match;
    wire [1:0] hit_way = way_match[3] ? 2'd3 : way_match[2] ? 2'd2 : way_match[1] ? 2'd1 : 2'd0;
    wire       cam_match = |s1_line_match;

    // compare: ways cleared by an invalidate that is still open
    reg [3:0] held_ways;

    always @(*) begin : held_ways_loop
        integer i;

        held_ways = 4'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (held_set_flat[i*6 +: 6] == s1_addr[8:3]) begin
                held_ways = held_ways | held_way_flat[i*4 +: 4];
            end
        end
    end

    // compare: victim
    wire [3:0] eligible = ~cfg_way_disable_q & ~way_retired & ~s1_ways_open & ~held_ways;
    wire [3:0] eligible_invalid = eligible & ~way_valid;
    reg  [1:0] victim;
    reg  [1:0] rotated;

    // lowest invalid eligible way, else the first eligible way from the pointer
    always @(*) begin : victim_loop
        integer w;

        victim = 2'd0;
        rotated = 2'd0;
        if (|eligible_invalid) begin
            for (w = 3; w >= 0; w = w - 1) begin
                if (eligible_invalid[w]) begin
                    victim = w[1:0];
                end
            end
        end else begin
            for (w = 3; w >= 0; w = w - 1) begin
                rotated = pointer + w[1:0];
                if (eligible[rotated]) begin
                    victim = rotated;
                end
            end
        end
    end

    wire [7:0] victim_sharers = way_sharers[victim*8 +: 8];
    wire       need_evict = way_valid[victim] && victim_sharers != 8'd0;

    reg [2:0] free_entry;

    always @(*) begin : free_entry_loop
        integer i;

        free_entry = 3'd0;
        for (i = FILL_ENTRIES - 1; i >= 0; i = i - 1) begin
            if (!entry_open[i]) begin
                free_entry = i[2:0];
            end
        end
    end

    wire any_free = !(&entry_open);
    wire inv_available = {1'b0, inv_free_count} > {3'd0, s2_valid && s2_inv_create};

    // compare: outcomes
    wire is_lookup = s1_valid && s1_kind == LOOKUP;
    wire is_install = s1_valid && s1_kind == INSTALL;
    wire is_invalidate = s1_valid && s1_kind == INVALIDATE;
    wire is_sweep = s1_valid && s1_kind == SWEEP;

    wire l_hit = !row_error && hit;
    wire l_join = !row_error && !hit && cam_match && s1_cam_waiters < 3'd4;
    wire l_allocate = !row_error && !hit && !cam_match && any_free && |eligible && (!need_evict || inv_available);
    wire l_block = !row_error && !hit && !l_join && !l_allocate;

    reg entry_stale;

    always @(*) begin : entry_stale_loop
        integer i;

        entry_stale = 1'b0;
        for (i = 0; i < FILL_ENTRIES; i = i + 1) begin
            if (s1_index == i[2:0]) begin
                entry_stale = stale[i];
            end
        end
    end

    wire i_commit = !row_error && !entry_stale;

    reg [7:0] retired_units;

    always @(*) begin : retired_units_loop
        integer w;

        retired_units = 8'd0;
        for (w = 0; w < 4; w = w + 1) begin
            if (way_retired[w]) begin
                retired_units = retired_units | way_sharers[w*8 +: 8] | way_pending[w*8 +: 8];
            end
        end
    end

    wire [7:0] v_units = (hit ? way_sharers[hit_way*8 +: 8] : 8'd0) |
                         (cam_match ? way_pending[s1_cam_way*8 +: 8] : 8'd0) | retired_units;
    wire       v_commit = !row_error && (v_units == 8'd0 || inv_available);

    wire       sw_live = way_valid[s1_way] && !way_retired[s1_way];
    wire       sw_entry = |s1_way_entry;
    wire [7:0] sw_units = (sw_live ? way_sharers[s1_way*8 +: 8] : 8'd0) |
                          (sw_entry ? way_pending[s1_way*8 +: 8] : 8'd0);
    wire       sw_commit = !row_error && (sw_units == 8'd0 || inv_available);

    assign lookup_done = is_lookup && (l_hit || l_join || l_allocate);
    assign lookup_cancel = is_lookup && (row_error || l_block);
    assign lookup_blocked = l_block;
    assign lookup_index = s1_index;

    assign op_commit = (is_invalidate && v_commit) || (is_sweep && sw_commit);
    assign op_cancel = (is_invalidate && !v_commit) || (is_sweep && !sw_commit);

    assign allocate = is_lookup && l_allocate;
    assign allocate_entry = free_entry;
    assign allocate_addr = s1_addr;
    assign allocate_way = victim;
    assign allocate_evict = need_evict;
    assign join_fill = is_lookup && l_join;
    assign join_entry = s1_cam_entry;
    assign waiter_unit = s1_unit;
    assign waiter_tag = s1_tag;
    assign waiter_word = s1_word;

    assign install_commit = is_install && i_commit;
    assign install_cancel = is_install && !i_commit;
    assign install_entry = s1_index;

    assign stale_set = (is_invalidate && v_commit) ? s1_line_match :
                       (is_sweep && sw_commit) ? s1_way_entry : {FILL_ENTRIES{1'b0}};

    // committed hits and answered waiters
    wire [43:0] waiter_list = entry_waiter_list_flat[s1_index*44 +: 44];
    wire [2:0]  waiter_count = entry_waiters_flat[s1_index*3 +: 3];

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_enqueue
            if (k == 0) begin : g_first
                assign enqueue[k] = (is_lookup && l_hit) || (install_commit && waiter_count > 3'd0);
                assign enqueue_unit_flat[k*3 +: 3] = is_install ? waiter_list[k*11+8 +: 3] : s1_unit;
                assign enqueue_tag_flat[k*6 +: 6] = is_install ? waiter_list[k*11+2 +: 6] : s1_tag;
                assign enqueue_word_flat[k*2 +: 2] = is_install ? waiter_list[k*11 +: 2] : s1_word;
            end else begin : g_other
                assign enqueue[k] = install_commit && waiter_count > k;
                assign enqueue_unit_flat[k*3 +: 3] = waiter_list[k*11+8 +: 3];
                assign enqueue_tag_flat[k*6 +: 6] = waiter_list[k*11+2 +: 6];
                assign enqueue_word_flat[k*2 +: 2] = waiter_list[k*11 +: 2];
            end
        end
    endgenerate

    assign enqueue_way = is_install ? s1_way : hit_way;
    assign enqueue_set = s1_addr[8:3];

    // compare: S2
    reg [2:0] action;
    reg [1:0] target_way;
    reg       tag_write_next;
    reg       sharer_write_next;
    reg       create_next;
    reg [7:0] create_units;
    reg [1:0] create_source;

    always @(*) begin
        action = ACT_NONE;
        target_way = s1_way;
        create_next = 1'b0;
        create_units = 8'd0;
        create_source = SRC_TAG;
        if (row_error) begin
            action = ACT_CORRECT;
        end else begin
            case (s1_kind)
                LOOKUP: begin
                    if (l_hit) begin
                        action = ACT_HIT;
                        target_way = hit_way;
                    end else if (l_join) begin
                        action = ACT_JOIN;
                        target_way = s1_cam_way;
                    end else if (l_allocate) begin
                        action = ACT_ALLOCATE;
                        target_way = victim;
                        create_next = need_evict;
                        create_units = victim_sharers;
                    end
                end
                INSTALL: begin
                    if (i_commit) begin
                        action = ACT_INSTALL;
                    end
                end
                INVALIDATE: begin
                    target_way = hit_way;
                    create_source = SRC_COMMAND;
                    if (v_commit) begin
                        create_next = v_units != 8'd0;
                        create_units = v_units;
                        if (hit) begin
                            action = ACT_CLEAR;
                        end
                    end
                end
                default: begin
                    create_source = sw_entry ? SRC_ENTRY : SRC_TAG;
                    if (sw_commit) begin
                        create_next = sw_units != 8'd0;
                        create_units = sw_units;
                        if (sw_live) begin
                            action = ACT_CLEAR;
                        end
                    end
                end
            endcase
        end
        tag_write_next = action == ACT_CORRECT || action == ACT_ALLOCATE || action == ACT_INSTALL ||
                         action == ACT_CLEAR;
        sharer_write_next = action == ACT_HIT || action == ACT_JOIN || action == ACT_ALLOCATE ||
                            action == ACT_INSTALL || action == ACT_CLEAR;
    end

    reg [2:0] sweep_entry;

    always @(*) begin : sweep_entry_loop
        integer i;

        sweep_entry = 3'd0;
        for (i = 0; i < FILL_ENTRIES; i = i + 1) begin
            if (s1_way_entry[i]) begin
                sweep_entry = i[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            s2_valid <= 1'b0;
            s2_tag_write <= 1'b0;
            s2_sharer_write <= 1'b0;
            s2_inv_create <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_tag_write <= s1_valid && tag_write_next;
            s2_sharer_write <= s1_valid && sharer_write_next;
            s2_inv_create <= s1_valid && create_next;
        end
        s2_set <= s1_addr[8:3];
        s2_addr <= s1_addr;
        s2_action <= action;
        s2_way <= target_way;
        s2_unit <= s1_unit;
        s2_pending <= way_pending[s1_way*8 +: 8];
        s2_syndrome <= way_syndrome;
        s2_parity_error <= way_parity & ~way_retired;
        s2_double <= way_double & ~way_retired;
        s2_pointer <= victim + 2'd1;
        s2_inv_units <= create_units;
        s2_inv_source <= create_source;
        s2_inv_entry <= is_sweep ? sweep_entry : free_entry;
        s2_inv_evict <= is_lookup;
        s2_inv_owner <= free_entry;
        s2_inv_command <= !is_lookup;
    end

    // the row is kept for the write stage, since a read of another set may follow at once
    wire row_clk;

    l15_clock_gate u_row_gate (
        .clk(clk),
        .enable(s1_valid),
        .test_enable(scan_en),
        .gated_clk(row_clk)
    );

    always @(posedge row_clk) begin
        s2_row <= tag_row;
    end

    // write: new tag row
    wire [43:0] corrected [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_correct
            l15_secded_correct u_correct (
                .code(s2_row[g*64 +: 44]),
                .syndrome(s2_syndrome[g*6 +: 6]),
                .parity_error(s2_parity_error[g]),
                .corrected(corrected[g])
            );
        end
    endgenerate

    wire [35:0] s2_tag36 = {s2_addr[41:9], s2_addr[2:0]};
    wire [35:0] old_tag = s2_row[s2_way*64 +: 36];
    wire        new_valid = s2_action == ACT_INSTALL;
    wire [35:0] new_tag = (s2_action == ACT_CLEAR) ? old_tag : s2_tag36;
    wire [6:0]  new_check;

    l15_secded_encode u_encode (
        .data({new_valid, new_tag}),
        .check(new_check)
    );

    always @(*) begin : write_row_loop
        integer w;

        write_row = s2_row;
        for (w = 0; w < 4; w = w + 1) begin
            if (s2_action == ACT_CORRECT && s2_double[w]) begin
                write_row[w*64+63] = 1'b1;
            end else if (s2_action == ACT_CORRECT) begin
                write_row[w*64 +: 44] = corrected[w];
            end
        end
        if (s2_action != ACT_CORRECT) begin
            // Constant offsets: Verilator misreads the variable part-select once Yosys has turned it
            // into a shift by a negative amount, which the mutant runs simulate.
            for (w = 0; w < 4; w = w + 1) begin
                if (s2_way == w[1:0]) begin
                    write_row[w*64 +: 44] = {new_check, new_valid, new_tag};
                end
            end
            if (s2_action == ACT_INSTALL) begin
                write_row[s2_way*64+63] = 1'b0;
            end
            if (s2_action == ACT_ALLOCATE) begin
                write_row[44] = s2_pointer[0];
                write_row[64+44] = s2_pointer[1];
            end
        end
    end

    // write: sharer bits
    reg [15:0] field_mask;
    reg [15:0] field_data;

    always @(*) begin
        field_mask = 16'd0;
        field_data = 16'd0;
        case (s2_action)
            ACT_HIT: begin
                field_mask = 16'd1 << s2_unit;
                field_data = field_mask;
            end
            ACT_JOIN: begin
                field_mask = 16'd1 << (s2_unit + 4'd8);
                field_data = field_mask;
            end
            ACT_ALLOCATE: begin
                field_mask = 16'hffff;
                field_data = 16'd1 << (s2_unit + 4'd8);
            end
            ACT_INSTALL: begin
                field_mask = 16'hffff;
                field_data = {8'd0, s2_pending};
            end
            ACT_CLEAR: begin
                field_mask = 16'h00ff;
            end
            default: begin
                field_mask = 16'd0;
            end
        endcase
    end

    assign sharer_write = clearing || s2_sharer_write;
    assign sharer_write_set = clearing ? clear_set : s2_set;
    assign sharer_write_mask = clearing ? {64{1'b1}} : ({48'd0, field_mask} << (s2_way * 16));
    assign sharer_write_data = clearing ? 64'd0 : ({48'd0, field_data} << (s2_way * 16));

    // write: invalidate entry
    wire [41:0] tag_line = {old_tag[35:3], s2_set, old_tag[2:0]};

    assign inv_create = s2_valid && s2_inv_create;
    assign inv_create_addr = s2_inv_source == SRC_COMMAND ? s2_addr :
                             s2_inv_source == SRC_ENTRY ? entry_addr_flat[s2_inv_entry*42 +: 42] : tag_line;
    assign inv_create_units = s2_inv_units;
    assign inv_create_evict = s2_inv_evict;
    assign inv_create_owner = s2_inv_owner;
    assign inv_create_command = s2_inv_command;
    assign inv_create_cleared = (s2_action == ACT_CLEAR) ? (4'd1 << s2_way) : 4'd0;

    assign pipeline_empty = !s1_valid && !s2_valid;

endmodule
