// Kuchipudi-L15 top level: eight banks, the crossbars between them and the texture units, the
// invalidate fan-out, the L2 link, the command decoder and the clock generator with its interface.
module l15_top (
    // texture unit 0
    input          tu0_req_valid,
    input  [41:0]  tu0_req_addr,
    input  [1:0]   tu0_req_word,
    input  [5:0]   tu0_req_tag,
    output         tu0_req_ready,
    output         tu0_ret_valid,
    output [127:0] tu0_ret_data,
    output [5:0]   tu0_ret_tag,
    input          tu0_ret_credit,
    output         tu0_inv_valid,
    output [41:0]  tu0_inv_addr,
    input          tu0_inv_ready,
    input          tu0_inv_ack,

    // texture unit 1
    input          tu1_req_valid,
    input  [41:0]  tu1_req_addr,
    input  [1:0]   tu1_req_word,
    input  [5:0]   tu1_req_tag,
    output         tu1_req_ready,
    output         tu1_ret_valid,
    output [127:0] tu1_ret_data,
    output [5:0]   tu1_ret_tag,
    input          tu1_ret_credit,
    output         tu1_inv_valid,
    output [41:0]  tu1_inv_addr,
    input          tu1_inv_ready,
    input          tu1_inv_ack,

    // texture unit 2
    input          tu2_req_valid,
    input  [41:0]  tu2_req_addr,
    input  [1:0]   tu2_req_word,
    input  [5:0]   tu2_req_tag,
    output         tu2_req_ready,
    output         tu2_ret_valid,
    output [127:0] tu2_ret_data,
    output [5:0]   tu2_ret_tag,
    input          tu2_ret_credit,
    output         tu2_inv_valid,
    output [41:0]  tu2_inv_addr,
    input          tu2_inv_ready,
    input          tu2_inv_ack,

    // texture unit 3
    input          tu3_req_valid,
    input  [41:0]  tu3_req_addr,
    input  [1:0]   tu3_req_word,
    input  [5:0]   tu3_req_tag,
    output         tu3_req_ready,
    output         tu3_ret_valid,
    output [127:0] tu3_ret_data,
    output [5:0]   tu3_ret_tag,
    input          tu3_ret_credit,
    output         tu3_inv_valid,
    output [41:0]  tu3_inv_addr,
    input          tu3_inv_ready,
    input          tu3_inv_ack,

    // texture unit 4
    input          tu4_req_valid,
    input  [41:0]  tu4_req_addr,
    input  [1:0]   tu4_req_word,
    input  [5:0]   tu4_req_tag,
    output         tu4_req_ready,
    output         tu4_ret_valid,
    output [127:0] tu4_ret_data,
    output [5:0]   tu4_ret_tag,
    input          tu4_ret_credit,
    output         tu4_inv_valid,
    output [41:0]  tu4_inv_addr,
    input          tu4_inv_ready,
    input          tu4_inv_ack,

    // texture unit 5
    input          tu5_req_valid,
    input  [41:0]  tu5_req_addr,
    input  [1:0]   tu5_req_word,
    input  [5:0]   tu5_req_tag,
    output         tu5_req_ready,
    output         tu5_ret_valid,
    output [127:0] tu5_ret_data,
    output [5:0]   tu5_ret_tag,
    input          tu5_ret_credit,
    output         tu5_inv_valid,
    output [41:0]  tu5_inv_addr,
    input          tu5_inv_ready,
    input          tu5_inv_ack,

    // texture unit 6
    input          tu6_req_valid,
    input  [41:0]  tu6_req_addr,
    input  [1:0]   tu6_req_word,
    input  [5:0]   tu6_req_tag,
    output         tu6_req_ready,
    output         tu6_ret_valid,
    output [127:0] tu6_ret_data,
    output [5:0]   tu6_ret_tag,
    input          tu6_ret_credit,
    output         tu6_inv_valid,
    output [41:0]  tu6_inv_addr,
    input          tu6_inv_ready,
    input          tu6_inv_ack,

    // texture unit 7
    input          tu7_req_valid,
    input  [41:0]  tu7_req_addr,
    input  [1:0]   tu7_req_word,
    input  [5:0]   tu7_req_tag,
    output         tu7_req_ready,
    output         tu7_ret_valid,
    output [127:0] tu7_ret_data,
    output [5:0]   tu7_ret_tag,
    input          tu7_ret_credit,
    output         tu7_inv_valid,
    output [41:0]  tu7_inv_addr,
    input          tu7_inv_ready,
    input          tu7_inv_ack,

    // L2 link
    output         l2_req_valid,
    output [41:0]  l2_req_addr,
    output [5:0]   l2_req_id,
    input          l2_req_ready,
    input          l2_fill_valid,
    input  [5:0]   l2_fill_id,
    input          l2_fill_beat,
    input  [255:0] l2_fill_data,
    output         l2_fill_credit,
    input          l2_cmd_valid,
    input  [63:0]  l2_cmd_data,
    output         l2_cmd_ready,
    output         l2_cmd_ack,

    // clocks, resets and test
    input          ref_clk,
    input          rst_n,
    input          cg_rst_n,
    output         link_clk,
    input          test_clk,
    input          test_mode,
    input          scan_en,
    input  [39:0]  scan_in,
    output [39:0]  scan_out
);

    // clock generator and its interface
    wire        core_clk;
    wire        generator_clk;
    wire        generator_lock;
    wire        generator_droop;
    wire [15:0] generator_settings;
    wire        core_reset_n;
    wire [7:0]  bank_reset_n;
    wire        locked;
    wire        droop_warn;
    wire        settings_write;
    wire [15:0] settings_data;

    // The generator samples its rst_n on ref_clk (setup 250 ps, hold 80 ps), so the asynchronous
    // cg_rst_n is taken at once and released on ref_clk.
    wire        generator_reset_n;

    l15_reset_sync2 u_generator_reset_sync (
        .clk(ref_clk),
        .rst_n(cg_rst_n),
        .rst_sync_n(generator_reset_n)
    );

    clkgen u_clkgen (
        .ref_clk(ref_clk),
        .rst_n(generator_reset_n),
        .cfg(generator_settings),
        .clk_out(generator_clk),
        .lock(generator_lock),
        .droop(generator_droop)
    );

    l15_clock_interface u_clock (
        .generator_clk(generator_clk),
        .test_clk(test_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .core_clk(core_clk),
        .rst_n(rst_n),
        .core_reset_n(core_reset_n),
        .bank_reset_n(bank_reset_n),
        .lock(generator_lock),
        .locked(locked),
        .droop(generator_droop),
        .droop_warn(droop_warn),
        .settings_write(settings_write),
        .settings_data(settings_data),
        .settings(generator_settings)
    );

    assign link_clk = core_clk;

    // texture unit ports
    wire [7:0]    unit_request_valid;
    wire [335:0]  unit_request_address;
    wire [15:0]   unit_request_word;
    wire [47:0]   unit_request_tag;
    wire [7:0]    unit_request_ready;
    wire [7:0]    unit_return_credit;
    wire [7:0]    column_valid;
    wire [47:0]   column_tag;
    wire [1023:0] column_data;
    wire [7:0]    unit_invalidate_valid;
    wire [7:0]    unit_invalidate_ready;
    wire [7:0]    unit_invalidate_ack;
    wire [41:0]   invalidate_address;

    assign unit_request_valid = {tu7_req_valid, tu6_req_valid, tu5_req_valid, tu4_req_valid, tu3_req_valid, tu2_req_valid, tu1_req_valid, tu0_req_valid};
    assign unit_request_address = {tu7_req_addr, tu6_req_addr, tu5_req_addr, tu4_req_addr, tu3_req_addr, tu2_req_addr, tu1_req_addr, tu0_req_addr};
    assign unit_request_word = {tu7_req_word, tu6_req_word, tu5_req_word, tu4_req_word, tu3_req_word, tu2_req_word, tu1_req_word, tu0_req_word};
    assign unit_request_tag = {tu7_req_tag, tu6_req_tag, tu5_req_tag, tu4_req_tag, tu3_req_tag, tu2_req_tag, tu1_req_tag, tu0_req_tag};
    assign unit_return_credit = {tu7_ret_credit, tu6_ret_credit, tu5_ret_credit, tu4_ret_credit, tu3_ret_credit, tu2_ret_credit, tu1_ret_credit, tu0_ret_credit};
    assign unit_invalidate_ready = {tu7_inv_ready, tu6_inv_ready, tu5_inv_ready, tu4_inv_ready, tu3_inv_ready, tu2_inv_ready, tu1_inv_ready, tu0_inv_ready};
    assign unit_invalidate_ack = {tu7_inv_ack, tu6_inv_ack, tu5_inv_ack, tu4_inv_ack, tu3_inv_ack, tu2_inv_ack, tu1_inv_ack, tu0_inv_ack};

    assign tu0_req_ready = unit_request_ready[0];
    assign tu0_ret_valid = column_valid[0];
    assign tu0_ret_data = column_data[127:0];
    assign tu0_ret_tag = column_tag[5:0];
    assign tu0_inv_valid = unit_invalidate_valid[0];
    assign tu0_inv_addr = invalidate_address;

    assign tu1_req_ready = unit_request_ready[1];
    assign tu1_ret_valid = column_valid[1];
    assign tu1_ret_data = column_data[255:128];
    assign tu1_ret_tag = column_tag[11:6];
    assign tu1_inv_valid = unit_invalidate_valid[1];
    assign tu1_inv_addr = invalidate_address;

    assign tu2_req_ready = unit_request_ready[2];
    assign tu2_ret_valid = column_valid[2];
    assign tu2_ret_data = column_data[383:256];
    assign tu2_ret_tag = column_tag[17:12];
    assign tu2_inv_valid = unit_invalidate_valid[2];
    assign tu2_inv_addr = invalidate_address;

    assign tu3_req_ready = unit_request_ready[3];
    assign tu3_ret_valid = column_valid[3];
    assign tu3_ret_data = column_data[511:384];
    assign tu3_ret_tag = column_tag[23:18];
    assign tu3_inv_valid = unit_invalidate_valid[3];
    assign tu3_inv_addr = invalidate_address;

    assign tu4_req_ready = unit_request_ready[4];
    assign tu4_ret_valid = column_valid[4];
    assign tu4_ret_data = column_data[639:512];
    assign tu4_ret_tag = column_tag[29:24];
    assign tu4_inv_valid = unit_invalidate_valid[4];
    assign tu4_inv_addr = invalidate_address;

    assign tu5_req_ready = unit_request_ready[5];
    assign tu5_ret_valid = column_valid[5];
    assign tu5_ret_data = column_data[767:640];
    assign tu5_ret_tag = column_tag[35:30];
    assign tu5_inv_valid = unit_invalidate_valid[5];
    assign tu5_inv_addr = invalidate_address;

    assign tu6_req_ready = unit_request_ready[6];
    assign tu6_ret_valid = column_valid[6];
    assign tu6_ret_data = column_data[895:768];
    assign tu6_ret_tag = column_tag[41:36];
    assign tu6_inv_valid = unit_invalidate_valid[6];
    assign tu6_inv_addr = invalidate_address;

    assign tu7_req_ready = unit_request_ready[7];
    assign tu7_ret_valid = column_valid[7];
    assign tu7_ret_data = column_data[1023:896];
    assign tu7_ret_tag = column_tag[47:42];
    assign tu7_inv_valid = unit_invalidate_valid[7];
    assign tu7_inv_addr = invalidate_address;

    wire          clear_done;
    wire          intake_stop;
    wire [1:0]    hash;
    wire          intake_enable = clear_done & locked & ~intake_stop;
    wire [7:0]    port_idle;
    wire [63:0]   head_request;
    wire [335:0]  head_address;
    wire [15:0]   head_word;
    wire [47:0]   head_tag;
    wire [7:0]    head_taken;
    wire [7:0]    credit_pulse;
    wire [7:0]    invalidate_start;
    wire [2:0]    invalidate_bank;
    wire [7:0]    invalidate_accept;
    wire [7:0]    invalidate_full;
    wire [63:0]   ack_bank;

    genvar unit;

    generate
        for (unit = 0; unit < 8; unit = unit + 1) begin : port
            l15_texture_port u_port (
                .clk(core_clk),
                .rst_n(core_reset_n),
                .scan_en(scan_en),
                .request_valid(unit_request_valid[unit]),
                .request_address(unit_request_address[42*unit +: 42]),
                .request_word(unit_request_word[2*unit +: 2]),
                .request_tag(unit_request_tag[6*unit +: 6]),
                .request_ready(unit_request_ready[unit]),
                .return_credit(unit_return_credit[unit]),
                .invalidate_valid(unit_invalidate_valid[unit]),
                .invalidate_ready(unit_invalidate_ready[unit]),
                .invalidate_ack(unit_invalidate_ack[unit]),
                .intake_enable(intake_enable),
                .hash(hash),
                .idle(port_idle[unit]),
                .head_request(head_request[8*unit +: 8]),
                .head_address(head_address[42*unit +: 42]),
                .head_word(head_word[2*unit +: 2]),
                .head_tag(head_tag[6*unit +: 6]),
                .head_taken(head_taken[unit]),
                .credit_pulse(credit_pulse[unit]),
                .invalidate_start(invalidate_start[unit]),
                .invalidate_bank(invalidate_bank),
                .invalidate_accept(invalidate_accept[unit]),
                .invalidate_full(invalidate_full[unit]),
                .ack_bank(ack_bank[8*unit +: 8])
            );
        end
    endgenerate

    // bank ports
    wire [7:0]    bank_req_valid;
    wire [335:0]  bank_req_addr;
    wire [15:0]   bank_req_word;
    wire [47:0]   bank_req_tag;
    wire [23:0]   bank_req_unit;
    wire [7:0]    bank_req_credit;
    wire [63:0]   bank_ret_slot;
    wire [63:0]   bank_ret_grant;
    wire [7:0]    bank_ret_valid;
    wire [23:0]   bank_ret_unit;
    wire [47:0]   bank_ret_tag;
    wire [1023:0] bank_ret_data;
    wire [7:0]    bank_inv_valid;
    wire [335:0]  bank_inv_addr;
    wire [63:0]   bank_inv_units;
    wire [7:0]    bank_inv_credit;
    wire [63:0]   bank_inv_ack;
    wire [7:0]    bank_miss_valid;
    wire [335:0]  bank_miss_addr;
    wire [23:0]   bank_miss_entry;
    wire [7:0]    bank_miss_credit;
    wire [7:0]    bank_fill_valid;
    wire [2:0]    fill_entry;
    wire          fill_beat;
    wire [255:0]  fill_data;
    wire [7:0]    bank_cmd_valid;
    wire [1:0]    cmd_op;
    wire [41:0]   cmd_addr;
    wire [7:0]    bank_cmd_done;
    wire          cmd_release;
    wire          miss_hold_accept;
    wire          miss_hold_all_next;
    wire          miss_hold_line_next;
    wire [3:0]    way_disable;

    // request crossbar
    l15_request_crossbar u_request_crossbar (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .unit_request(head_request),
        .unit_address(head_address),
        .unit_word(head_word),
        .unit_tag(head_tag),
        .unit_taken(head_taken),
        .bank_credit(bank_req_credit),
        .bank_valid(bank_req_valid),
        .bank_address(bank_req_addr),
        .bank_word(bank_req_word),
        .bank_tag(bank_req_tag),
        .bank_unit(bank_req_unit),
        .credits_seen(clear_done)
    );

    // return crossbar
    l15_return_crossbar u_return_crossbar (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .bank_slot(bank_ret_slot),
        .bank_grant(bank_ret_grant),
        .bank_valid(bank_ret_valid),
        .bank_unit(bank_ret_unit),
        .bank_tag(bank_ret_tag),
        .bank_data(bank_ret_data),
        .unit_credit(credit_pulse),
        .column_valid(column_valid),
        .column_tag(column_tag),
        .column_data(column_data)
    );

    // invalidate fan-out
    l15_invalidate_fanout u_invalidate (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .bank_valid(bank_inv_valid),
        .bank_address(bank_inv_addr),
        .bank_units(bank_inv_units),
        .bank_credit(bank_inv_credit),
        .bank_ack(bank_inv_ack),
        .unit_accept(invalidate_accept),
        .unit_full(invalidate_full),
        .unit_ack_bank(ack_bank),
        .unit_start(invalidate_start),
        .bus_address(invalidate_address),
        .bus_bank(invalidate_bank)
    );

    // L2 link
    l15_l2_interface u_l2 (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .clear_done(clear_done),
        .hold_accept(miss_hold_accept),
        .hold_all_next(miss_hold_all_next),
        .hold_line_next(miss_hold_line_next),
        .hold_address(cmd_addr),
        .miss_valid(bank_miss_valid),
        .miss_address(bank_miss_addr),
        .miss_entry(bank_miss_entry),
        .miss_credit(bank_miss_credit),
        .fill_valid(bank_fill_valid),
        .fill_entry(fill_entry),
        .fill_beat(fill_beat),
        .fill_data(fill_data),
        .l2_req_valid(l2_req_valid),
        .l2_req_addr(l2_req_addr),
        .l2_req_id(l2_req_id),
        .l2_req_ready(l2_req_ready),
        .l2_fill_valid(l2_fill_valid),
        .l2_fill_id(l2_fill_id),
        .l2_fill_beat(l2_fill_beat),
        .l2_fill_data(l2_fill_data),
        .l2_fill_credit(l2_fill_credit)
    );

    // command decoder
    l15_command_decoder u_command (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .clear_done(clear_done),
        .requests_idle((&port_idle) & ~(|bank_req_valid)),
        .l2_cmd_valid(l2_cmd_valid),
        .l2_cmd_opcode(l2_cmd_data[63:60]),
        .l2_cmd_argument(l2_cmd_data[41:0]),
        .l2_cmd_ready(l2_cmd_ready),
        .l2_cmd_ack(l2_cmd_ack),
        .cmd_valid(bank_cmd_valid),
        .cmd_op(cmd_op),
        .cmd_addr(cmd_addr),
        .cmd_done(bank_cmd_done),
        .cmd_release(cmd_release),
        .miss_hold_accept(miss_hold_accept),
        .miss_hold_all_next(miss_hold_all_next),
        .miss_hold_line_next(miss_hold_line_next),
        .hash(hash),
        .way_disable(way_disable),
        .settings_write(settings_write),
        .settings(settings_data),
        .intake_stop(intake_stop)
    );

    // the top's own chains are stitched after synthesis
    assign scan_out[39:32] = 8'd0;

    l15_bank u_bank0 (
        .clk(core_clk),
        .rst_n(bank_reset_n[0]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .req_valid(bank_req_valid[0]),
        .req_addr(bank_req_addr[41:0]),
        .req_word(bank_req_word[1:0]),
        .req_tag(bank_req_tag[5:0]),
        .req_unit(bank_req_unit[2:0]),
        .req_credit(bank_req_credit[0]),
        .ret_slot(bank_ret_slot[7:0]),
        .ret_grant(bank_ret_grant[7:0]),
        .ret_valid(bank_ret_valid[0]),
        .ret_unit(bank_ret_unit[2:0]),
        .ret_tag(bank_ret_tag[5:0]),
        .ret_data(bank_ret_data[127:0]),
        .inv_valid(bank_inv_valid[0]),
        .inv_addr(bank_inv_addr[41:0]),
        .inv_units(bank_inv_units[7:0]),
        .inv_credit(bank_inv_credit[0]),
        .inv_ack(bank_inv_ack[7:0]),
        .miss_valid(bank_miss_valid[0]),
        .miss_addr(bank_miss_addr[41:0]),
        .miss_entry(bank_miss_entry[2:0]),
        .miss_credit(bank_miss_credit[0]),
        .fill_valid(bank_fill_valid[0]),
        .fill_entry(fill_entry),
        .fill_beat(fill_beat),
        .fill_data(fill_data),
        .cmd_valid(bank_cmd_valid[0]),
        .cmd_op(cmd_op),
        .cmd_addr(cmd_addr),
        .cmd_done(bank_cmd_done[0]),
        .cmd_release(cmd_release),
        .cfg_way_disable(way_disable),
        .droop_warn(droop_warn)
    );

    l15_bank u_bank1 (
        .clk(core_clk),
        .rst_n(bank_reset_n[1]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .req_valid(bank_req_valid[1]),
        .req_addr(bank_req_addr[83:42]),
        .req_word(bank_req_word[3:2]),
        .req_tag(bank_req_tag[11:6]),
        .req_unit(bank_req_unit[5:3]),
        .req_credit(bank_req_credit[1]),
        .ret_slot(bank_ret_slot[15:8]),
        .ret_grant(bank_ret_grant[15:8]),
        .ret_valid(bank_ret_valid[1]),
        .ret_unit(bank_ret_unit[5:3]),
        .ret_tag(bank_ret_tag[11:6]),
        .ret_data(bank_ret_data[255:128]),
        .inv_valid(bank_inv_valid[1]),
        .inv_addr(bank_inv_addr[83:42]),
        .inv_units(bank_inv_units[15:8]),
        .inv_credit(bank_inv_credit[1]),
        .inv_ack(bank_inv_ack[15:8]),
        .miss_valid(bank_miss_valid[1]),
        .miss_addr(bank_miss_addr[83:42]),
        .miss_entry(bank_miss_entry[5:3]),
        .miss_credit(bank_miss_credit[1]),
        .fill_valid(bank_fill_valid[1]),
        .fill_entry(fill_entry),
        .fill_beat(fill_beat),
        .fill_data(fill_data),
        .cmd_valid(bank_cmd_valid[1]),
        .cmd_op(cmd_op),
        .cmd_addr(cmd_addr),
        .cmd_done(bank_cmd_done[1]),
        .cmd_release(cmd_release),
        .cfg_way_disable(way_disable),
        .droop_warn(droop_warn)
    );

    l15_bank u_bank2 (
        .clk(core_clk),
        .rst_n(bank_reset_n[2]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .req_valid(bank_req_valid[2]),
        .req_addr(bank_req_addr[125:84]),
        .req_word(bank_req_word[5:4]),
        .req_tag(bank_req_tag[17:12]),
        .req_unit(bank_req_unit[8:6]),
        .req_credit(bank_req_credit[2]),
        .ret_slot(bank_ret_slot[23:16]),
        .ret_grant(bank_ret_grant[23:16]),
        .ret_valid(bank_ret_valid[2]),
        .ret_unit(bank_ret_unit[8:6]),
        .ret_tag(bank_ret_tag[17:12]),
        .ret_data(bank_ret_data[383:256]),
        .inv_valid(bank_inv_valid[2]),
        .inv_addr(bank_inv_addr[125:84]),
        .inv_units(bank_inv_units[23:16]),
        .inv_credit(bank_inv_credit[2]),
        .inv_ack(bank_inv_ack[23:16]),
        .miss_valid(bank_miss_valid[2]),
        .miss_addr(bank_miss_addr[125:84]),
        .miss_entry(bank_miss_entry[8:6]),
        .miss_credit(bank_miss_credit[2]),
        .fill_valid(bank_fill_valid[2]),
        .fill_entry(fill_entry),
        .fill_beat(fill_beat),
        .fill_data(fill_data),
        .cmd_valid(bank_cmd_valid[2]),
        .cmd_op(cmd_op),
        .cmd_addr(cmd_addr),
        .cmd_done(bank_cmd_done[2]),
        .cmd_release(cmd_release),
        .cfg_way_disable(way_disable),
        .droop_warn(droop_warn)
    );

    l15_bank u_bank3 (
        .clk(core_clk),
        .rst_n(bank_reset_n[3]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .req_valid(bank_req_valid[3]),
        .req_addr(bank_req_addr[167:126]),
        .req_word(bank_req_word[7:6]),
        .req_tag(bank_req_tag[23:18]),
        .req_unit(bank_req_unit[11:9]),
        .req_credit(bank_req_credit[3]),
        .ret_slot(bank_ret_slot[31:24]),
        .ret_grant(bank_ret_grant[31:24]),
        .ret_valid(bank_ret_valid[3]),
        .ret_unit(bank_ret_unit[11:9]),
        .ret_tag(bank_ret_tag[23:18]),
        .ret_data(bank_ret_data[511:384]),
        .inv_valid(bank_inv_valid[3]),
        .inv_addr(bank_inv_addr[167:126]),
        .inv_units(bank_inv_units[31:24]),
        .inv_credit(bank_inv_credit[3]),
        .inv_ack(bank_inv_ack[31:24]),
        .miss_valid(bank_miss_valid[3]),
        .miss_addr(bank_miss_addr[167:126]),
        .miss_entry(bank_miss_entry[11:9]),
        .miss_credit(bank_miss_credit[3]),
        .fill_valid(bank_fill_valid[3]),
        .fill_entry(fill_entry),
        .fill_beat(fill_beat),
        .fill_data(fill_data),
        .cmd_valid(bank_cmd_valid[3]),
        .cmd_op(cmd_op),
        .cmd_addr(cmd_addr),
        .cmd_done(bank_cmd_done[3]),
        .cmd_release(cmd_release),
        .cfg_way_disable(way_disable),
        .droop_warn(droop_warn)
    );

    l15_bank u_bank4 (
        .clk(core_clk),
        .rst_n(bank_reset_n[4]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[19:16]),
        .scan_out(scan_out[19:16]),
        .req_valid(bank_req_valid[4]),
        .req_addr(bank_req_addr[209:168]),
        .req_word(bank_req_word[9:8]),
        .req_tag(bank_req_tag[29:24]),
        .req_unit(bank_req_unit[14:12]),
        .req_credit(bank_req_credit[4]),
        .ret_slot(bank_ret_slot[39:32]),
        .ret_grant(bank_ret_grant[39:32]),
        .ret_valid(bank_ret_valid[4]),
        .ret_unit(bank_ret_unit[14:12]),
        .ret_tag(bank_ret_tag[29:24]),
        .ret_data(bank_ret_data[639:512]),
        .inv_valid(bank_inv_valid[4]),
        .inv_addr(bank_inv_addr[209:168]),
        .inv_units(bank_inv_units[39:32]),
        .inv_credit(bank_inv_credit[4]),
        .inv_ack(bank_inv_ack[39:32]),
        .miss_valid(bank_miss_valid[4]),
        .miss_addr(bank_miss_addr[209:168]),
        .miss_entry(bank_miss_entry[14:12]),
        .miss_credit(bank_miss_credit[4]),
        .fill_valid(bank_fill_valid[4]),
        .fill_entry(fill_entry),
        .fill_beat(fill_beat),
        .fill_data(fill_data),
        .cmd_valid(bank_cmd_valid[4]),
        .cmd_op(cmd_op),
        .cmd_addr(cmd_addr),
        .cmd_done(bank_cmd_done[4]),
        .cmd_release(cmd_release),
        .cfg_way_disable(way_disable),
        .droop_warn(droop_warn)
    );

    l15_bank u_bank5 (
        .clk(core_clk),
        .rst_n(bank_reset_n[5]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[23:20]),
        .scan_out(scan_out[23:20]),
        .req_valid(bank_req_valid[5]),
        .req_addr(bank_req_addr[251:210]),
        .req_word(bank_req_word[11:10]),
        .req_tag(bank_req_tag[35:30]),
        .req_unit(bank_req_unit[17:15]),
        .req_credit(bank_req_credit[5]),
        .ret_slot(bank_ret_slot[47:40]),
        .ret_grant(bank_ret_grant[47:40]),
        .ret_valid(bank_ret_valid[5]),
        .ret_unit(bank_ret_unit[17:15]),
        .ret_tag(bank_ret_tag[35:30]),
        .ret_data(bank_ret_data[767:640]),
        .inv_valid(bank_inv_valid[5]),
        .inv_addr(bank_inv_addr[251:210]),
        .inv_units(bank_inv_units[47:40]),
        .inv_credit(bank_inv_credit[5]),
        .inv_ack(bank_inv_ack[47:40]),
        .miss_valid(bank_miss_valid[5]),
        .miss_addr(bank_miss_addr[251:210]),
        .miss_entry(bank_miss_entry[17:15]),
        .miss_credit(bank_miss_credit[5]),
        .fill_valid(bank_fill_valid[5]),
        .fill_entry(fill_entry),
        .fill_beat(fill_beat),
        .fill_data(fill_data),
        .cmd_valid(bank_cmd_valid[5]),
        .cmd_op(cmd_op),
        .cmd_addr(cmd_addr),
        .cmd_done(bank_cmd_done[5]),
        .cmd_release(cmd_release),
        .cfg_way_disable(way_disable),
        .droop_warn(droop_warn)
    );

    l15_bank u_bank6 (
        .clk(core_clk),
        .rst_n(bank_reset_n[6]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[27:24]),
        .scan_out(scan_out[27:24]),
        .req_valid(bank_req_valid[6]),
        .req_addr(bank_req_addr[293:252]),
        .req_word(bank_req_word[13:12]),
        .req_tag(bank_req_tag[41:36]),
        .req_unit(bank_req_unit[20:18]),
        .req_credit(bank_req_credit[6]),
        .ret_slot(bank_ret_slot[55:48]),
        .ret_grant(bank_ret_grant[55:48]),
        .ret_valid(bank_ret_valid[6]),
        .ret_unit(bank_ret_unit[20:18]),
        .ret_tag(bank_ret_tag[41:36]),
        .ret_data(bank_ret_data[895:768]),
        .inv_valid(bank_inv_valid[6]),
        .inv_addr(bank_inv_addr[293:252]),
        .inv_units(bank_inv_units[55:48]),
        .inv_credit(bank_inv_credit[6]),
        .inv_ack(bank_inv_ack[55:48]),
        .miss_valid(bank_miss_valid[6]),
        .miss_addr(bank_miss_addr[293:252]),
        .miss_entry(bank_miss_entry[20:18]),
        .miss_credit(bank_miss_credit[6]),
        .fill_valid(bank_fill_valid[6]),
        .fill_entry(fill_entry),
        .fill_beat(fill_beat),
        .fill_data(fill_data),
        .cmd_valid(bank_cmd_valid[6]),
        .cmd_op(cmd_op),
        .cmd_addr(cmd_addr),
        .cmd_done(bank_cmd_done[6]),
        .cmd_release(cmd_release),
        .cfg_way_disable(way_disable),
        .droop_warn(droop_warn)
    );

    l15_bank u_bank7 (
        .clk(core_clk),
        .rst_n(bank_reset_n[7]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[31:28]),
        .scan_out(scan_out[31:28]),
        .req_valid(bank_req_valid[7]),
        .req_addr(bank_req_addr[335:294]),
        .req_word(bank_req_word[15:14]),
        .req_tag(bank_req_tag[47:42]),
        .req_unit(bank_req_unit[23:21]),
        .req_credit(bank_req_credit[7]),
        .ret_slot(bank_ret_slot[63:56]),
        .ret_grant(bank_ret_grant[63:56]),
        .ret_valid(bank_ret_valid[7]),
        .ret_unit(bank_ret_unit[23:21]),
        .ret_tag(bank_ret_tag[47:42]),
        .ret_data(bank_ret_data[1023:896]),
        .inv_valid(bank_inv_valid[7]),
        .inv_addr(bank_inv_addr[335:294]),
        .inv_units(bank_inv_units[63:56]),
        .inv_credit(bank_inv_credit[7]),
        .inv_ack(bank_inv_ack[63:56]),
        .miss_valid(bank_miss_valid[7]),
        .miss_addr(bank_miss_addr[335:294]),
        .miss_entry(bank_miss_entry[23:21]),
        .miss_credit(bank_miss_credit[7]),
        .fill_valid(bank_fill_valid[7]),
        .fill_entry(fill_entry),
        .fill_beat(fill_beat),
        .fill_data(fill_data),
        .cmd_valid(bank_cmd_valid[7]),
        .cmd_op(cmd_op),
        .cmd_addr(cmd_addr),
        .cmd_done(bank_cmd_done[7]),
        .cmd_release(cmd_release),
        .cfg_way_disable(way_disable),
        .droop_warn(droop_warn)
    );

endmodule
