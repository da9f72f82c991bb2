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

    reg  [4:0] credits;
    reg  [1:0] open_slots;
    reg  [1:0] words_taken;
    reg  [7:0] current_source;
    reg  [7:0] next_source;

    wire may_grant = (credits >= 5'd4) &
                     ((open_slots == 2'd0) | ((open_slots == 2'd1) & (words_taken != 2'd0)));
    wire granted = |grant;
    wire word = |(word_seen & current_source);
    wire last_word = word & (words_taken == 2'd3);
    wire grant_to_current = granted & ((open_slots == 2'd0) | last_word);

    l15_round_robin #(
        .WIDTH(8)
    ) u_arbiter (
        .clk(clk),
        .rst_n(rst_n),
        .request(slot_request & {8{may_grant}}),
        .advance(granted),
        .grant(grant)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 5'd0;
            open_slots <= 2'd0;
            words_taken <= 2'd0;
        end else begin
            credits <= credits + {4'd0, credit_pulse} - {2'd0, granted, 2'd0};
            open_slots <= open_slots + {1'b0, granted} - {1'b0, last_word};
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
