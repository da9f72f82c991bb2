// Round-robin pick of one request bit, rotating past the last grant when advance is high.
module l15_round_robin #(
    parameter WIDTH = 8
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] request,
    input              advance,
    output [WIDTH-1:0] grant
);

    localparam [WIDTH-1:0] ONE = 1;

    // bits above the last grant
    reg  [WIDTH-1:0] priority_mask;

    wire [WIDTH-1:0] upper_request = request & priority_mask;
    wire [WIDTH-1:0] upper_pick = upper_request & (~upper_request + ONE);
    wire [WIDTH-1:0] lowest_pick = request & (~request + ONE);

    assign grant = (|upper_request) ? upper_pick : lowest_pick;

    always @(posedge clk) begin
        if (!rst_n) begin
            priority_mask <= {WIDTH{1'b1}};
        end else if (advance && (|request)) begin
            priority_mask <= ~(grant | (grant - ONE));
        end
    end

endmodule
