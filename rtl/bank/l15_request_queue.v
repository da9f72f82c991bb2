// Request queue. Every request takes one of eight entries, including one that issues straight from the
// boundary register (bypass), and keeps it until its lookup commits or joins a fill; a credit goes back
// to the top then. A cancelled lookup issues again from its entry, and a blocked one holds every request
// behind it until a resource frees.
module l15_request_queue (
    input         clk,
    input         reset_n,
    input         scan_en,
    input         clear_done,

    input         req_valid_q,
    input  [41:0] req_addr_q,
    input  [1:0]  req_word_q,
    input  [5:0]  req_tag_q,
    input  [2:0]  req_unit_q,

    // candidate for the issue stage
    output        candidate_valid,
    output [41:0] candidate_addr,
    output [1:0]  candidate_word,
    output [5:0]  candidate_tag,
    output [2:0]  candidate_unit,
    output [2:0]  candidate_index,
    input         issue,

    // outcome at the end of the compare stage
    input         lookup_done,
    input         lookup_cancel,
    input         lookup_blocked,
    input  [2:0]  lookup_index,
    input         unblock,

    output        empty,
    output        req_credit_d
);

    reg [7:0]  valid;
    reg [7:0]  in_pipeline;
    reg [7:0]  blocked;
    wire [41:0] entry_addr [0:7];
    wire [1:0]  entry_word [0:7];
    wire [5:0]  entry_tag [0:7];
    wire [2:0]  entry_unit [0:7];
    reg [3:0]  initial_credits;


    // free entry for the incoming request
    reg [2:0] free_index;

    always @(*) begin : free_index_loop
        integer i;

        free_index = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (!valid[i]) begin
                free_index = i[2:0];
            end
        end
    end

    // oldest entry not in the pipeline
    wire [7:0] waiting = valid & ~in_pipeline;
    wire [7:0] oldest;
    wire [7:0] written = req_valid_q ? (8'd1 << free_index) : 8'd0;

    l15_age_order #(
        .ENTRIES(8),
        .VIEWS(1)
    ) u_age (
        .clk(clk),
        .write(written),
        .candidate(waiting),
        .oldest(oldest)
    );

    reg [2:0] oldest_index;

    always @(*) begin : oldest_index_loop
        integer i;

        oldest_index = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (oldest[i]) begin
                oldest_index = i[2:0];
            end
        end
    end

    wire from_queue = |waiting;
    wire head_blocked = |(oldest & blocked);
    wire bypass = !from_queue && req_valid_q;

    assign candidate_valid = clear_done && (from_queue ? !head_blocked : req_valid_q);
    assign candidate_addr = from_queue ? entry_addr[oldest_index] : req_addr_q;
    assign candidate_word = from_queue ? entry_word[oldest_index] : req_word_q;
    assign candidate_tag = from_queue ? entry_tag[oldest_index] : req_tag_q;
    assign candidate_unit = from_queue ? entry_unit[oldest_index] : req_unit_q;
    assign candidate_index = from_queue ? oldest_index : free_index;

    assign empty = !(|valid) && !req_valid_q;

    // entry flags
    always @(posedge clk) begin
        if (!reset_n) begin
            valid <= 8'd0;
            in_pipeline <= 8'd0;
            blocked <= 8'd0;
        end else begin
            if (unblock) begin
                blocked <= 8'd0;
            end
            if (lookup_done) begin
                valid[lookup_index] <= 1'b0;
                in_pipeline[lookup_index] <= 1'b0;
            end
            if (lookup_cancel) begin
                in_pipeline[lookup_index] <= 1'b0;
                // a wake-up at this edge wins, because the outcome was read before it
                if (lookup_blocked && !unblock) begin
                    blocked[lookup_index] <= 1'b1;
                end
            end
            if (req_valid_q) begin
                valid[free_index] <= 1'b1;
                in_pipeline[free_index] <= issue && bypass;
                blocked[free_index] <= 1'b0;
            end
            if (issue && !bypass) begin
                in_pipeline[oldest_index] <= 1'b1;
            end
        end
    end

    // entry fields
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire       entry_clk;
            reg [52:0] fields;

            l15_clock_gate u_gate (
                .clk(clk),
                .enable(written[e]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                fields <= {req_unit_q, req_tag_q, req_word_q, req_addr_q};
            end

            assign entry_addr[e] = fields[41:0];
            assign entry_word[e] = fields[43:42];
            assign entry_tag[e] = fields[49:44];
            assign entry_unit[e] = fields[52:50];
        end
    endgenerate

    // credits, eight after the tag clear and one for every entry that leaves
    always @(posedge clk) begin
        if (!reset_n) begin
            initial_credits <= 4'd8;
        end else if (clear_done && initial_credits != 4'd0) begin
            initial_credits <= initial_credits - 4'd1;
        end
    end

    assign req_credit_d = lookup_done || (clear_done && initial_credits != 4'd0);

endmodule
