// Miss requester. Sends the lowest fill entry that waits to request its line, against the top's miss
// buffer credits, and holds the lines that an open L2 invalidate or flush covers until cmd_release.
module l15_miss_requester #(
    parameter FILL_ENTRIES = 4
) (
    input                        clk,
    input                        reset_n,

    input  [FILL_ENTRIES-1:0]    request_pending,
    input  [FILL_ENTRIES*42-1:0] entry_addr_flat,

    input                        hold_all,
    input                        hold_line,
    input  [41:0]                hold_addr,

    input                        miss_credit_q,
    output [FILL_ENTRIES-1:0]    request_sent,

    output                       miss_valid_d,
    output [41:0]                miss_addr_d,
    output [2:0]                 miss_entry_d
);

    reg [1:0] credits;

    wire [FILL_ENTRIES-1:0] eligible;

    genvar f;
    generate
        for (f = 0; f < FILL_ENTRIES; f = f + 1) begin : g_hold
            wire held = hold_all || (hold_line && entry_addr_flat[f*42 +: 42] == hold_addr);
            assign eligible[f] = request_pending[f] && !held;
        end
    endgenerate

    reg [2:0] pick;


    always @(*) begin : pick_loop
        integer i;

        pick = 3'd0;
        for (i = FILL_ENTRIES - 1; i >= 0; i = i - 1) begin
            if (eligible[i]) begin
                pick = i[2:0];
            end
        end
    end

    wire send = |eligible && credits != 2'd0;

    assign request_sent = send ? (eligible & ~(eligible - 1'b1)) : {FILL_ENTRIES{1'b0}};
    assign miss_valid_d = send;
    assign miss_addr_d = entry_addr_flat[pick*42 +: 42];
    assign miss_entry_d = pick;

    // credits, two held from reset
    always @(posedge clk) begin
        if (!reset_n) begin
            credits <= 2'd2;
        end else begin
            credits <= credits - {1'b0, send} + {1'b0, miss_credit_q};
        end
    end

endmodule
