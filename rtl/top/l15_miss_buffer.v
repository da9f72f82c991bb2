// Two-entry miss buffer of one bank, returned to the bank with miss_credit.
module l15_miss_buffer (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         push,
    input  [44:0] push_data,
    input         pop,
    output        head_valid,
    output [44:0] head_data
);

    reg [1:0]  count;
    reg [44:0] head_q;
    reg [44:0] second_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    // the second entry takes every push and is read only when the head is busy
    wire second_clk;
    wire head_clk;
    wire head_from_second = pop & (count == 2'd2);
    wire head_from_push = push & ((count == 2'd0) | ((count == 2'd1) & pop));

    l15_clock_gate u_second_gate (
        .clk(clk),
        .enable(push),
        .test_enable(scan_en),
        .gated_clk(second_clk)
    );

    always @(posedge second_clk) begin
        second_q <= push_data;
    end

    l15_clock_gate u_head_gate (
        .clk(clk),
        .enable(head_from_second | head_from_push),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    always @(posedge head_clk) begin
        if (head_from_second) begin
            head_q <= second_q;
        end else begin
            head_q <= push_data;
        end
    end

    assign head_valid = count != 2'd0;
    assign head_data = head_q;

endmodule
