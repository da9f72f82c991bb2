// Two-entry miss buffer of one bank, returned to the bank with miss_credit. It also registers
// whether the head's line is the one that the command register names, for the miss hold.
module l15_miss_buffer (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         push,
    input  [44:0] push_data,
    input         pop,
    input  [41:0] hold_address,
    output        head_valid,
    output [44:0] head_data,
    output        head_match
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

    // The match is taken from the head's next value, so it is valid as soon as the head is.
    reg  [41:0] head_address_next;
    reg         head_match_q;

    always @(*) begin
        if (head_from_second) begin
            head_address_next = second_q[41:0];
        end else if (head_from_push) begin
            head_address_next = push_data[41:0];
        end else begin
            head_address_next = head_q[41:0];
        end
    end

    always @(posedge clk) begin
        head_match_q <= head_address_next == hold_address;
    end

    assign head_valid = count != 2'd0;
    assign head_data = head_q;
    assign head_match = head_match_q;

endmodule
