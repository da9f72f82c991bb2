// Return-slot arbiter of one texture unit.
//
// A slot of four words is granted to one bank, round-robin among the banks that ask, when the unit
// holds four credits. The next slot may be granted once the first word of the open one has been
// taken, because a bank's first word comes two edges after its grant register and the open slot
// has then left at most three words to send. At most two slots are open, and source names the
// bank whose bus the unit's column takes words from.
module l15_return_arbiter (
    input        clk,
    input        rst_n,
    input  [7:0] slot_request,
    input        credit_pulse,
    input  [7:0] word_seen,
    output [7:0] grant,
    output [7:0] source
);

    localparam [7:0] ONE = 8'd1;

    reg  [4:0] credits;
    reg  [1:0] open_slots;
    reg  [1:0] words_taken;
    reg  [7:0] current_source;
    reg  [7:0] next_source;
    reg  [7:0] grant_q;
    reg        granted_q;

    // The grant crosses the top from ret_slot to ret_grant in one cycle, so the credits, the open
    // slots and the rotation count it from grant_q a cycle later. No grant is made in that cycle,
    // which a grant never allows in any case, since the open slot then has no word taken.
    wire may_grant = ~granted_q & (credits >= 5'd4) &
                     ((open_slots == 2'd0) | ((open_slots == 2'd1) & (words_taken != 2'd0)));
    wire granted = |grant;
    wire word = |(word_seen & current_source);
    wire last_word = word & (words_taken == 2'd3);
    wire grant_to_current = granted & ((open_slots == 2'd0) | last_word);

    // round-robin pick, bits above the last grant first
    reg  [7:0] priority_mask;
    wire [7:0] request = slot_request & {8{may_grant}};
    wire [7:0] upper_request = request & priority_mask;
    wire [7:0] upper_pick = upper_request & (~upper_request + ONE);
    wire [7:0] lowest_pick = request & (~request + ONE);

    assign grant = (|upper_request) ? upper_pick : lowest_pick;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= 8'd0;
            granted_q <= 1'b0;
            priority_mask <= 8'hff;
        end else begin
            grant_q <= grant;
            granted_q <= granted;
            if (granted_q) begin
                priority_mask <= ~(grant_q | (grant_q - ONE));
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 5'd0;
            open_slots <= 2'd0;
            words_taken <= 2'd0;
        end else begin
            credits <= credits + {4'd0, credit_pulse} - {2'd0, granted_q, 2'd0};
            open_slots <= open_slots + {1'b0, granted_q} - {1'b0, last_word};
            words_taken <= words_taken + {1'b0, word};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            current_source <= 8'd0;
            next_source <= 8'd0;
        end else begin
            if (grant_to_current) begin
                current_source <= grant;
            end else if (last_word) begin
                current_source <= next_source;
            end

            if (granted & ~grant_to_current) begin
                next_source <= grant;
            end
        end
    end

    assign source = current_source;

endmodule
