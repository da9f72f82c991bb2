// Port registers of one texture unit.
//
// Requests enter a two-entry buffer whose head is the port register. The bank is hashed on entry,
// and the head asks that bank's request arbiter until a grant comes back a cycle later. Credits
// count from the first cycle that ready is high. The unit's open invalidates are kept as a FIFO
// of bank numbers, so that each acknowledge goes back to the bank that sent the oldest one. Return
// words do not pass through here, because the unit's column register drives tuN_ret_* itself.
module l15_texture_port (
    input          clk,
    input          rst_n,
    input          scan_en,

    // request
    input          request_valid,
    input  [41:0]  request_address,
    input  [1:0]   request_word,
    input  [5:0]   request_tag,
    output         request_ready,

    // return credits
    input          return_credit,

    // invalidate
    output         invalidate_valid,
    input          invalidate_ready,
    input          invalidate_ack,

    // control
    input          intake_enable,
    input  [1:0]   hash,
    output         idle,

    // request crossbar
    output [7:0]   head_request,
    output [41:0]  head_address,
    output [1:0]   head_word,
    output [5:0]   head_tag,
    input          head_taken,

    // return crossbar
    output         credit_pulse,

    // invalidate fan-out
    input          invalidate_start,
    input  [2:0]   invalidate_bank,
    output         invalidate_accept,
    output         invalidate_full,
    output [7:0]   ack_bank
);

    // request buffer
    reg  [1:0]  count;
    reg         ready_q;
    reg  [41:0] head_address_q;
    reg  [1:0]  head_word_q;
    reg  [5:0]  head_tag_q;
    reg  [2:0]  head_bank_q;
    reg  [41:0] skid_address_q;
    reg  [1:0]  skid_word_q;
    reg  [5:0]  skid_tag_q;
    reg  [2:0]  skid_bank_q;

    wire [2:0] incoming_bank;
    wire       accept = request_valid & ready_q;
    wire       pop = head_taken;
    wire [1:0] count_next = count + {1'b0, accept} - {1'b0, pop};
    wire       head_from_skid = pop & (count == 2'd2);
    wire       head_from_port = accept & ((count == 2'd0) | ((count == 2'd1) & pop));

    l15_bank_hash u_hash (
        .low_bits(request_address[2:0]),
        .fold_bits(request_address[20:9]),
        .hash(hash),
        .bank(incoming_bank)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            ready_q <= 1'b0;
        end else begin
            count <= count_next;
            ready_q <= intake_enable & (count_next != 2'd2);
        end
    end

    // the skid entry takes every accepted request and is read only when the head is busy
    wire skid_clk;
    wire head_clk;

    l15_clock_gate u_skid_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(scan_en),
        .gated_clk(skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_address_q <= request_address;
        skid_word_q <= request_word;
        skid_tag_q <= request_tag;
        skid_bank_q <= incoming_bank;
    end

    l15_clock_gate u_head_gate (
        .clk(clk),
        .enable(head_from_skid | head_from_port),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    always @(posedge head_clk) begin
        if (head_from_skid) begin
            head_address_q <= skid_address_q;
            head_word_q <= skid_word_q;
            head_tag_q <= skid_tag_q;
            head_bank_q <= skid_bank_q;
        end else begin
            head_address_q <= request_address;
            head_word_q <= request_word;
            head_tag_q <= request_tag;
            head_bank_q <= incoming_bank;
        end
    end

    assign request_ready = ready_q;
    assign idle = (count == 2'd0) & ~ready_q;
    assign head_request = (count != 2'd0) ? (8'd1 << head_bank_q) : 8'd0;
    assign head_address = head_address_q;
    assign head_word = head_word_q;
    assign head_tag = head_tag_q;

    // return credits
    reg credit_sample;
    reg credit_open;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_sample <= 1'b0;
            credit_open <= 1'b0;
        end else begin
            credit_sample <= return_credit;
            credit_open <= credit_open | ready_q;
        end
    end

    assign credit_pulse = credit_sample & credit_open;

    // invalidate port
    reg  invalidate_valid_q;
    reg  invalidate_accept_q;
    reg  ack_sample;
    wire invalidate_transfer = invalidate_valid_q & invalidate_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            invalidate_valid_q <= 1'b0;
            invalidate_accept_q <= 1'b0;
            ack_sample <= 1'b0;
        end else begin
            invalidate_valid_q <= (invalidate_valid_q & ~invalidate_ready) | invalidate_start;
            invalidate_accept_q <= invalidate_transfer;
            ack_sample <= invalidate_ack;
        end
    end

    assign invalidate_valid = invalidate_valid_q;
    assign invalidate_accept = invalidate_accept_q;

    // banks of the open invalidates, oldest first
    //
    // tuN_inv_ready arrives late, so the FIFO is pushed from the registered transfer a cycle
    // later. The bus keeps its bank until that edge, because it is not free again before it. An
    // acknowledge is sampled at the edge after its transfer at the earliest and pops a cycle later,
    // so it always finds its entry. The full flag is registered for the fan-out's arbiter and adds
    // the push not yet counted, with the transfer as its last term.
    reg  [2:0] open_bank [0:15];
    reg  [3:0] write_pointer;
    reg  [3:0] read_pointer;
    reg  [4:0] open_count;
    reg        full_q;
    wire       ack_pop = ack_sample & (open_count != 5'd0);
    wire [4:0] open_count_next = open_count + {4'd0, invalidate_accept_q} - {4'd0, ack_pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            open_count <= 5'd0;
            full_q <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {3'd0, invalidate_accept_q};
            read_pointer <= read_pointer + {3'd0, ack_pop};
            open_count <= open_count_next;
            full_q <= open_count_next[4] | ((&open_count_next[3:0]) & invalidate_transfer);
        end
    end

    always @(posedge clk) begin
        if (invalidate_accept_q) begin
            open_bank[write_pointer] <= invalidate_bank;
        end
    end

    assign invalidate_full = full_q;
    assign ack_bank = ack_pop ? (8'd1 << open_bank[read_pointer]) : 8'd0;

endmodule
