// Column register of one texture unit: an 8:1 select of the bank return buses by the arbiter's
// source, taking only words marked for this unit. It is placed beside the unit's pins and is the
// output register of tuN_ret_*.
module l15_return_column #(
    parameter [2:0] UNIT = 3'd0
) (
    input           clk,
    input           rst_n,
    input  [7:0]    source,
    input  [7:0]    bank_valid,
    input  [23:0]   bank_unit,
    input  [47:0]   bank_tag,
    input  [1023:0] bank_data,
    output          column_valid,
    output [5:0]    column_tag,
    output [127:0]  column_data
);

    reg [7:0]   take;
    reg [5:0]   selected_tag;
    reg [127:0] selected_data;
    integer     bank;

    always @(*) begin
        selected_tag = 6'd0;
        selected_data = 128'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            take[bank] = source[bank] & bank_valid[bank] & (bank_unit[3*bank +: 3] == UNIT);
            selected_tag = selected_tag | ({6{source[bank]}} & bank_tag[6*bank +: 6]);
            selected_data = selected_data | ({128{source[bank]}} & bank_data[128*bank +: 128]);
        end
    end

    reg         valid_q;
    reg [5:0]   tag_q;
    reg [127:0] data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= |take;
        end
    end

    always @(posedge clk) begin
        tag_q <= selected_tag;
        data_q <= selected_data;
    end

    assign column_valid = valid_q;
    assign column_tag = tag_q;
    assign column_data = data_q;

endmodule
