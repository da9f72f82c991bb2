// Bank partition of the L1.5: 16 KB in 64 sets of four ways, with its request queue, tag pipeline,
// sharer tracker, fill buffer, miss requester and return path. Ports are in the Kuchipudi-L15
// interface, section Bank partition ports.
module l15_bank #(
    parameter FILL_ENTRIES = 4
) (
    input          clk,
    input          rst_n,
    input          test_mode,
    input          scan_en,
    input  [3:0]   scan_in,
    output [3:0]   scan_out,

    input          req_valid,
    input  [41:0]  req_addr,
    input  [1:0]   req_word,
    input  [5:0]   req_tag,
    input  [2:0]   req_unit,
    output         req_credit,

    output [7:0]   ret_slot,
    input  [7:0]   ret_grant,
    output         ret_valid,
    output [2:0]   ret_unit,
    output [5:0]   ret_tag,
    output [127:0] ret_data,

    output         inv_valid,
    output [41:0]  inv_addr,
    output [7:0]   inv_units,
    input          inv_credit,
    input  [7:0]   inv_ack,

    output         miss_valid,
    output [41:0]  miss_addr,
    output [2:0]   miss_entry,
    input          miss_credit,

    input          fill_valid,
    input  [2:0]   fill_entry,
    input          fill_beat,
    input  [255:0] fill_data,

    input          cmd_valid,
    input  [1:0]   cmd_op,
    input  [41:0]  cmd_addr,
    output         cmd_done,
    input          cmd_release,

    input  [3:0]   cfg_way_disable,
    input          droop_warn
);

    localparam F = FILL_ENTRIES;

    // chains are stitched after synthesis
    assign scan_out = 4'd0;

    // SRAMs take no access during scan shift
    wire sram_hold = test_mode && scan_en;

    // boundary
    wire         reset_n;
    wire         req_valid_q;
    wire [41:0]  req_addr_q;
    wire [1:0]   req_word_q;
    wire [5:0]   req_tag_q;
    wire [2:0]   req_unit_q;
    wire [7:0]   ret_grant_q;
    wire         inv_credit_q;
    wire [7:0]   inv_ack_q;
    wire         miss_credit_q;
    wire         fill_valid_q;
    wire [2:0]   fill_entry_q;
    wire         fill_beat_q;
    wire [255:0] fill_data_q;
    wire         cmd_valid_q;
    wire [1:0]   cmd_op_q;
    wire [41:0]  cmd_addr_q;
    wire         cmd_release_q;
    wire [3:0]   cfg_way_disable_q;
    wire         droop_warn_q;

    wire         req_credit_d;
    wire [7:0]   ret_slot_d;
    wire         ret_valid_d;
    wire [2:0]   ret_unit_d;
    wire [5:0]   ret_tag_d;
    wire [127:0] ret_data_d;
    wire         inv_valid_d;
    wire [41:0]  inv_addr_d;
    wire [7:0]   inv_units_d;
    wire         miss_valid_d;
    wire [41:0]  miss_addr_d;
    wire [2:0]   miss_entry_d;
    wire         cmd_done_d;

    l15_bank_boundary u_boundary (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .req_valid(req_valid),
        .req_addr(req_addr),
        .req_word(req_word),
        .req_tag(req_tag),
        .req_unit(req_unit),
        .ret_grant(ret_grant),
        .inv_credit(inv_credit),
        .inv_ack(inv_ack),
        .miss_credit(miss_credit),
        .fill_valid(fill_valid),
        .fill_entry(fill_entry),
        .fill_beat(fill_beat),
        .fill_data(fill_data),
        .cmd_valid(cmd_valid),
        .cmd_op(cmd_op),
        .cmd_addr(cmd_addr),
        .cmd_release(cmd_release),
        .cfg_way_disable(cfg_way_disable),
        .droop_warn(droop_warn),
        .req_credit(req_credit),
        .ret_slot(ret_slot),
        .ret_valid(ret_valid),
        .ret_unit(ret_unit),
        .ret_tag(ret_tag),
        .ret_data(ret_data),
        .inv_valid(inv_valid),
        .inv_addr(inv_addr),
        .inv_units(inv_units),
        .miss_valid(miss_valid),
        .miss_addr(miss_addr),
        .miss_entry(miss_entry),
        .cmd_done(cmd_done),
        .reset_n(reset_n),
        .req_valid_q(req_valid_q),
        .req_addr_q(req_addr_q),
        .req_word_q(req_word_q),
        .req_tag_q(req_tag_q),
        .req_unit_q(req_unit_q),
        .ret_grant_q(ret_grant_q),
        .inv_credit_q(inv_credit_q),
        .inv_ack_q(inv_ack_q),
        .miss_credit_q(miss_credit_q),
        .fill_valid_q(fill_valid_q),
        .fill_entry_q(fill_entry_q),
        .fill_beat_q(fill_beat_q),
        .fill_data_q(fill_data_q),
        .cmd_valid_q(cmd_valid_q),
        .cmd_op_q(cmd_op_q),
        .cmd_addr_q(cmd_addr_q),
        .cmd_release_q(cmd_release_q),
        .cfg_way_disable_q(cfg_way_disable_q),
        .droop_warn_q(droop_warn_q),
        .req_credit_d(req_credit_d),
        .ret_slot_d(ret_slot_d),
        .ret_valid_d(ret_valid_d),
        .ret_unit_d(ret_unit_d),
        .ret_tag_d(ret_tag_d),
        .ret_data_d(ret_data_d),
        .inv_valid_d(inv_valid_d),
        .inv_addr_d(inv_addr_d),
        .inv_units_d(inv_units_d),
        .miss_valid_d(miss_valid_d),
        .miss_addr_d(miss_addr_d),
        .miss_entry_d(miss_entry_d),
        .cmd_done_d(cmd_done_d)
    );

    // request queue
    wire        clear_done;
    wire        candidate_valid;
    wire [41:0] candidate_addr;
    wire [1:0]  candidate_word;
    wire [5:0]  candidate_tag;
    wire [2:0]  candidate_unit;
    wire [2:0]  candidate_index;
    wire        request_issue;
    wire        lookup_done;
    wire        lookup_cancel;
    wire        lookup_blocked;
    wire [2:0]  lookup_index;
    wire        queue_empty;
    wire        cfg_changed;
    wire        install_commit;
    wire        inv_freed;

    l15_request_queue u_request_queue (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .clear_done(clear_done),
        .req_valid_q(req_valid_q),
        .req_addr_q(req_addr_q),
        .req_word_q(req_word_q),
        .req_tag_q(req_tag_q),
        .req_unit_q(req_unit_q),
        .candidate_valid(candidate_valid),
        .candidate_addr(candidate_addr),
        .candidate_word(candidate_word),
        .candidate_tag(candidate_tag),
        .candidate_unit(candidate_unit),
        .candidate_index(candidate_index),
        .issue(request_issue),
        .lookup_done(lookup_done),
        .lookup_cancel(lookup_cancel),
        .lookup_blocked(lookup_blocked),
        .lookup_index(lookup_index),
        .unblock(install_commit || inv_freed || cfg_changed),
        .empty(queue_empty),
        .req_credit_d(req_credit_d)
    );

    // fill buffer
    wire           allocate;
    wire [2:0]     allocate_entry;
    wire [41:0]    allocate_addr;
    wire [1:0]     allocate_way;
    wire           allocate_evict;
    wire           join_fill;
    wire [2:0]     join_entry;
    wire [2:0]     waiter_unit;
    wire [5:0]     waiter_tag;
    wire [1:0]     waiter_word;
    wire           install_issue;
    wire [2:0]     install_issue_entry;
    wire           install_cancel;
    wire [2:0]     install_entry;
    wire [F-1:0]   stale;
    wire [F-1:0]   stale_set;
    wire [F-1:0]   evict_release;
    wire [F-1:0]   request_sent;
    wire [F-1:0]   request_pending;
    wire [F-1:0]   line_ready;
    wire           write_start;
    wire [2:0]     write_start_entry;
    wire           write_done;
    wire [2:0]     write_entry;
    wire [1:0]     write_word;
    wire [127:0]   write_data;
    wire [F-1:0]   entry_open;
    wire [F-1:0]   install_ready;
    wire [F*42-1:0] entry_addr_flat;
    wire [F*2-1:0]  entry_way_flat;
    wire [F*3-1:0]  entry_waiters_flat;
    wire [F*44-1:0] entry_waiter_list_flat;

    l15_fill_buffer #(
        .FILL_ENTRIES(F)
    ) u_fill_buffer (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .allocate(allocate),
        .allocate_entry(allocate_entry),
        .allocate_addr(allocate_addr),
        .allocate_way(allocate_way),
        .allocate_evict(allocate_evict),
        .join_fill(join_fill),
        .join_entry(join_entry),
        .waiter_unit(waiter_unit),
        .waiter_tag(waiter_tag),
        .waiter_word(waiter_word),
        .install_issue(install_issue),
        .install_issue_entry(install_issue_entry),
        .install_commit(install_commit),
        .install_cancel(install_cancel),
        .install_entry(install_entry),
        .stale(stale),
        .evict_release(evict_release),
        .request_sent(request_sent),
        .request_pending(request_pending),
        .fill_valid_q(fill_valid_q && clear_done),
        .fill_entry_q(fill_entry_q),
        .fill_beat_q(fill_beat_q),
        .fill_data_q(fill_data_q),
        .line_ready(line_ready),
        .write_start(write_start),
        .write_start_entry(write_start_entry),
        .write_done(write_done),
        .write_entry(write_entry),
        .write_word(write_word),
        .write_data(write_data),
        .entry_open(entry_open),
        .install_ready(install_ready),
        .entry_addr_flat(entry_addr_flat),
        .entry_way_flat(entry_way_flat),
        .entry_waiters_flat(entry_waiters_flat),
        .entry_waiter_list_flat(entry_waiter_list_flat)
    );

    // command control
    wire        op_valid;
    wire        op_sweep;
    wire [41:0] op_addr;
    wire [1:0]  op_way;
    wire        op_issue;
    wire        op_commit;
    wire        op_cancel;
    wire        mark_all;
    wire        command_wait;
    wire        hold_all;
    wire        hold_line;
    wire [41:0] hold_addr;
    wire        pipeline_empty;

    l15_command_control #(
        .FILL_ENTRIES(F)
    ) u_command_control (
        .clk(clk),
        .reset_n(reset_n),
        .clear_done(clear_done),
        .cmd_valid_q(cmd_valid_q),
        .cmd_op_q(cmd_op_q),
        .cmd_addr_q(cmd_addr_q),
        .cmd_release_q(cmd_release_q),
        .cfg_way_disable_q(cfg_way_disable_q),
        .queue_empty(queue_empty),
        .pipeline_empty(pipeline_empty),
        .entry_open(entry_open),
        .entry_way_flat(entry_way_flat),
        .op_valid(op_valid),
        .op_sweep(op_sweep),
        .op_addr(op_addr),
        .op_way(op_way),
        .op_issue(op_issue),
        .op_commit(op_commit),
        .op_cancel(op_cancel),
        .mark_all(mark_all),
        .command_wait(command_wait),
        .hold_all(hold_all),
        .hold_line(hold_line),
        .hold_addr(hold_addr),
        .cmd_done_d(cmd_done_d)
    );

    // miss requester
    l15_miss_requester #(
        .FILL_ENTRIES(F)
    ) u_miss_requester (
        .clk(clk),
        .reset_n(reset_n),
        .request_pending(request_pending),
        .entry_addr_flat(entry_addr_flat),
        .hold_all(hold_all),
        .hold_line(hold_line),
        .hold_addr(hold_addr),
        .miss_credit_q(miss_credit_q),
        .request_sent(request_sent),
        .miss_valid_d(miss_valid_d),
        .miss_addr_d(miss_addr_d),
        .miss_entry_d(miss_entry_d)
    );

    // tag pipeline
    wire [3:0]  ret_free_count;
    wire [3:0]  enqueue;
    wire [11:0] enqueue_unit_flat;
    wire [23:0] enqueue_tag_flat;
    wire [7:0]  enqueue_word_flat;
    wire [1:0]  enqueue_way;
    wire [5:0]  enqueue_set;
    wire        sharer_read;
    wire [5:0]  sharer_read_set;
    wire [63:0] sharer_read_data;
    wire        sharer_write;
    wire [5:0]  sharer_write_set;
    wire [63:0] sharer_write_data;
    wire [63:0] sharer_write_mask;
    wire [2:0]  inv_free_count;
    wire        inv_create;
    wire [41:0] inv_create_addr;
    wire [7:0]  inv_create_units;
    wire        inv_create_evict;
    wire [2:0]  inv_create_owner;
    wire        inv_create_command;
    wire [3:0]  inv_create_cleared;
    wire [23:0] held_set_flat;
    wire [15:0] held_way_flat;

    l15_tag_pipeline #(
        .FILL_ENTRIES(F)
    ) u_tag_pipeline (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .sram_hold(sram_hold),
        .droop_warn_q(droop_warn_q),
        .cfg_way_disable_q(cfg_way_disable_q),
        .clear_done(clear_done),
        .pipeline_empty(pipeline_empty),
        .cfg_changed(cfg_changed),
        .request_valid(candidate_valid),
        .request_addr(candidate_addr),
        .request_word(candidate_word),
        .request_tag(candidate_tag),
        .request_unit(candidate_unit),
        .request_index(candidate_index),
        .request_issue(request_issue),
        .lookup_done(lookup_done),
        .lookup_cancel(lookup_cancel),
        .lookup_blocked(lookup_blocked),
        .lookup_index(lookup_index),
        .op_valid(op_valid),
        .op_sweep(op_sweep),
        .op_addr(op_addr),
        .op_way(op_way),
        .op_issue(op_issue),
        .op_commit(op_commit),
        .op_cancel(op_cancel),
        .entry_open(entry_open),
        .install_ready(install_ready),
        .entry_addr_flat(entry_addr_flat),
        .entry_way_flat(entry_way_flat),
        .entry_waiters_flat(entry_waiters_flat),
        .entry_waiter_list_flat(entry_waiter_list_flat),
        .stale(stale),
        .allocate(allocate),
        .allocate_entry(allocate_entry),
        .allocate_addr(allocate_addr),
        .allocate_way(allocate_way),
        .allocate_evict(allocate_evict),
        .join_fill(join_fill),
        .join_entry(join_entry),
        .waiter_unit(waiter_unit),
        .waiter_tag(waiter_tag),
        .waiter_word(waiter_word),
        .install_issue(install_issue),
        .install_issue_entry(install_issue_entry),
        .install_commit(install_commit),
        .install_cancel(install_cancel),
        .install_entry(install_entry),
        .stale_set(stale_set),
        .ret_free_count(ret_free_count),
        .enqueue(enqueue),
        .enqueue_unit_flat(enqueue_unit_flat),
        .enqueue_tag_flat(enqueue_tag_flat),
        .enqueue_word_flat(enqueue_word_flat),
        .enqueue_way(enqueue_way),
        .enqueue_set(enqueue_set),
        .sharer_read(sharer_read),
        .sharer_read_set(sharer_read_set),
        .sharer_read_data(sharer_read_data),
        .sharer_write(sharer_write),
        .sharer_write_set(sharer_write_set),
        .sharer_write_data(sharer_write_data),
        .sharer_write_mask(sharer_write_mask),
        .inv_free_count(inv_free_count),
        .held_set_flat(held_set_flat),
        .held_way_flat(held_way_flat),
        .inv_create(inv_create),
        .inv_create_addr(inv_create_addr),
        .inv_create_units(inv_create_units),
        .inv_create_evict(inv_create_evict),
        .inv_create_owner(inv_create_owner),
        .inv_create_command(inv_create_command),
        .inv_create_cleared(inv_create_cleared)
    );

    // sharer tracker
    wire [7:0]  ret_entry_valid;
    wire [23:0] ret_entry_unit_flat;
    wire [7:0]  ret_entry_freed;

    l15_sharer_tracker #(
        .FILL_ENTRIES(F)
    ) u_sharer_tracker (
        .clk(clk),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .sram_hold(sram_hold),
        .sharer_read(sharer_read),
        .sharer_read_set(sharer_read_set),
        .sharer_read_data(sharer_read_data),
        .sharer_write(sharer_write),
        .sharer_write_set(sharer_write_set),
        .sharer_write_data(sharer_write_data),
        .sharer_write_mask(sharer_write_mask),
        .stale_set(stale_set),
        .stale_clear(request_sent),
        .stale(stale),
        .create(inv_create),
        .create_addr(inv_create_addr),
        .create_units(inv_create_units),
        .create_evict(inv_create_evict),
        .create_owner(inv_create_owner),
        .create_command(inv_create_command),
        .create_cleared(inv_create_cleared),
        .ret_entry_valid(ret_entry_valid),
        .ret_entry_unit_flat(ret_entry_unit_flat),
        .ret_entry_freed(ret_entry_freed),
        .mark_all(mark_all),
        .command_wait(command_wait),
        .free_count(inv_free_count),
        .entry_freed_any(inv_freed),
        .evict_release(evict_release),
        .held_set_flat(held_set_flat),
        .held_way_flat(held_way_flat),
        .inv_credit_q(inv_credit_q),
        .inv_ack_q(inv_ack_q),
        .inv_valid_d(inv_valid_d),
        .inv_addr_d(inv_addr_d),
        .inv_units_d(inv_units_d)
    );

    // data and return
    l15_data_return #(
        .FILL_ENTRIES(F)
    ) u_data_return (
        .clk(clk),
        .reset_n(reset_n),
        .sram_hold(sram_hold),
        .enqueue(enqueue),
        .enqueue_unit_flat(enqueue_unit_flat),
        .enqueue_tag_flat(enqueue_tag_flat),
        .enqueue_word_flat(enqueue_word_flat),
        .enqueue_way(enqueue_way),
        .enqueue_set(enqueue_set),
        .free_count(ret_free_count),
        .entry_valid(ret_entry_valid),
        .entry_unit_flat(ret_entry_unit_flat),
        .entry_freed(ret_entry_freed),
        .ret_grant_q(ret_grant_q),
        .line_ready(line_ready),
        .fill_addr_flat(entry_addr_flat),
        .fill_way_flat(entry_way_flat),
        .write_start(write_start),
        .write_start_entry(write_start_entry),
        .write_done(write_done),
        .write_entry(write_entry),
        .write_word(write_word),
        .write_data(write_data),
        .ret_slot_d(ret_slot_d),
        .ret_valid_d(ret_valid_d),
        .ret_unit_d(ret_unit_d),
        .ret_tag_d(ret_tag_d),
        .ret_data_d(ret_data_d)
    );

endmodule
