// L2 link: miss arbiter, fill broadcast and fill credits.
//
// The miss arbiter loads the l2_req register only while it is empty, so ready never reaches the
// buffers in the same cycle and a request goes out every second cycle at most, which is the rate
// at which two-beat fills return. Fill beats are registered once at the port and broadcast to
// the banks, which always accept them. Eight fill credits are given after the tag clear and one
// more for every beat taken. While an L2 invalidate or flush-all is open, the misses that it
// covers stay in their buffers, but a request already in the l2_req register is never withdrawn.
module l15_l2_interface (
    input           clk,
    input           rst_n,
    input           scan_en,
    input           clear_done,

    // miss hold from the command decoder
    input           hold_accept,
    input           hold_all_next,
    input           hold_line_next,
    input  [41:0]   hold_address,

    // banks
    input  [7:0]    miss_valid,
    input  [335:0]  miss_address,
    input  [23:0]   miss_entry,
    output [7:0]    miss_credit,
    output [7:0]    fill_valid,
    output [2:0]    fill_entry,
    output          fill_beat,
    output [255:0]  fill_data,

    // L2 miss request
    output          l2_req_valid,
    output [41:0]   l2_req_addr,
    output [5:0]    l2_req_id,
    input           l2_req_ready,

    // L2 fill
    input           l2_fill_valid,
    input  [5:0]    l2_fill_id,
    input           l2_fill_beat,
    input  [255:0]  l2_fill_data,
    output          l2_fill_credit
);

    localparam [3:0] FILL_CREDITS = 4'd8;

    // miss buffers
    wire [7:0]   head_valid;
    wire [359:0] head_data;
    wire [7:0]   head_match;
    wire [7:0]   grant;
    wire [7:0]   pick;
    reg          request_valid_q;

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : buffer
            l15_miss_buffer u_buffer (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .push(miss_valid[bank]),
                .push_data({miss_entry[3*bank +: 3], miss_address[42*bank +: 42]}),
                .pop(pick[bank]),
                .hold_address(hold_address),
                .head_valid(head_valid[bank]),
                .head_data(head_data[45*bank +: 45]),
                .head_match(head_match[bank])
            );
        end
    endgenerate

    // miss hold, with copies of the command decoder's hold registers beside each buffer
    wire [7:0] hold_all;
    wire [7:0] hold_line;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : hold_copy
            l15_relay_register u_hold_all (
                .clk(clk),
                .data_in(hold_all_next),
                .data_out(hold_all[bank])
            );

            l15_relay_register u_hold_line (
                .clk(clk),
                .data_in(hold_line_next),
                .data_out(hold_line[bank])
            );
        end
    endgenerate

    // miss arbiter
    wire [7:0] held = hold_all | (hold_line & head_match);
    wire       granted = |grant;

    l15_round_robin #(
        .WIDTH(8)
    ) u_arbiter (
        .clk(clk),
        .rst_n(rst_n),
        .request(head_valid & ~held & {8{~request_valid_q}}),
        .advance(~hold_accept),
        .grant(grant)
    );

    // hold_accept is decoded from the command port with little time left, so it is the last
    // term of the pops, the valid bit and the arbiter's rotation, and it reaches no clock gate
    assign pick = grant & {8{~hold_accept}};

    wire load = granted & ~hold_accept;

    reg [44:0] picked_data;
    reg [2:0]  picked_bank;
    integer    index;

    always @(*) begin
        picked_data = 45'd0;
        picked_bank = 3'd0;
        for (index = 0; index < 8; index = index + 1) begin
            picked_data = picked_data | ({45{grant[index]}} & head_data[45*index +: 45]);
            picked_bank = picked_bank | ({3{grant[index]}} & index[2:0]);
        end
    end

    reg [41:0] request_address_q;
    reg [5:0]  request_id_q;
    reg [7:0]  grant_q;
    reg        hold_accept_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid_q <= 1'b0;
            grant_q <= 8'd0;
            hold_accept_q <= 1'b0;
        end else begin
            request_valid_q <= request_valid_q ? ~l2_req_ready : load;
            grant_q <= grant;
            hold_accept_q <= hold_accept;
        end
    end

    wire request_clk;

    // The address and id may load under a hold, while the valid bit stays low.
    l15_clock_gate u_request_gate (
        .clk(clk),
        .enable(granted),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        request_address_q <= picked_data[41:0];
        request_id_q <= {picked_bank, picked_data[44:42]};
    end

    assign l2_req_valid = request_valid_q;
    assign l2_req_addr = request_address_q;
    assign l2_req_id = request_id_q;
    // A credit returns for each pop. The grant and the hold are registered apart and combined after
    // the registers, so the hold decoded from the command port reaches one register and not eight.
    assign miss_credit = grant_q & {8{~hold_accept_q}};

    // fill broadcast
    reg [7:0]   fill_valid_q;
    reg [2:0]   fill_entry_q;
    reg         fill_beat_q;
    reg [255:0] fill_data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_valid_q <= 8'd0;
        end else begin
            fill_valid_q <= {8{l2_fill_valid}} & (8'd1 << l2_fill_id[5:3]);
        end
    end

    always @(posedge clk) begin
        fill_entry_q <= l2_fill_id[2:0];
        fill_beat_q <= l2_fill_beat;
        fill_data_q <= l2_fill_data;
    end

    assign fill_valid = fill_valid_q;
    assign fill_entry = fill_entry_q;
    assign fill_beat = fill_beat_q;
    assign fill_data = fill_data_q;

    // fill credits
    reg        credits_started;
    reg [3:0]  credits_owed;
    reg        credit_q;
    wire       start_credits = clear_done & ~credits_started;
    wire       send_credit = credits_owed != 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_started <= 1'b0;
            credits_owed <= 4'd0;
            credit_q <= 1'b0;
        end else begin
            credits_started <= credits_started | clear_done;
            credits_owed <= credits_owed
                          + (start_credits ? FILL_CREDITS : 4'd0)
                          + {3'd0, |fill_valid_q}
                          - {3'd0, send_credit};
            credit_q <= send_credit;
        end
    end

    assign l2_fill_credit = credit_q;

endmodule
