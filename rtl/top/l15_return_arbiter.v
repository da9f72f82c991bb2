// Return-slot arbiter of one texture unit.
//
// A slot of four words is granted to one bank, round-robin among the banks that ask, when the unit
// holds four credits. The grant is registered here before it crosses to the bank, so the slot's first
// word is seen at the earliest four cycles after the pick. The next slot may therefore be picked in
// the cycle in which the first word of the open one is seen, since the open slot then has at most
// three words left. At most two slots are open, and source names the bank whose bus the unit's
// column takes words from.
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

    // The credits, the open slots and the rotation count a pick from grant_q a cycle later, so no
    // pick is made in that cycle. A bank's ret_slot still shows the granted hit at the two edges
    // after the pick, and the open slots hold off a pick until the first word of that slot is seen.
    wire word = |(word_seen & current_source);
    wire last_word = word & (words_taken == 2'd3);
    wire may_grant = ~granted_q & (credits >= 5'd4) &
                     ((open_slots == 2'd0) | ((open_slots == 2'd1) & ((words_taken != 2'd0) | word)));

    // round-robin pick, bits above the last grant first
    reg  [7:0] priority_mask;
    wire [7:0] upper_request = slot_request & priority_mask;
    wire [7:0] upper_pick = upper_request & (~upper_request + ONE);
    wire [7:0] lowest_pick = slot_request & (~slot_request + ONE);
    wire [7:0] candidate = (|upper_request) ? upper_pick : lowest_pick;

    // The word seen this cycle enters only this last gate, because it crosses the die like ret_slot.
    wire [7:0] pick = candidate & {8{may_grant}};
    wire       picked = |pick;
    wire       pick_to_current = picked & ((open_slots == 2'd0) | last_word);

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_q <= 8'd0;
            granted_q <= 1'b0;
            priority_mask <= 8'hff;
        end else begin
            grant_q <= pick;
            granted_q <= picked;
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
            if (pick_to_current) begin
                current_source <= pick;
            end else if (last_word) begin
                current_source <= next_source;
            end

            if (picked & ~pick_to_current) begin
                next_source <= pick;
            end
        end
    end

    assign grant = grant_q;
    assign source = current_source;

endmodule
