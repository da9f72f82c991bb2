// Return crossbar: eight unit arbiters side by side and one column per unit.
//
// The arbiters sit together in the middle of the south strip, and each registers its grants there.
// A slot request then crosses at most half the die and the arbiter logic in one cycle, and the grant
// crosses back in the next, because the round trip from a bank's ret_slot register to its ret_grant
// register cannot close in one cycle for the banks farthest from the middle.
module l15_return_crossbar (
    input           clk,
    input           rst_n,

    // banks, ret_slot and ret_grant of bank b at [8*b +: 8]
    input  [63:0]   bank_slot,
    output [63:0]   bank_grant,
    input  [7:0]    bank_valid,
    input  [23:0]   bank_unit,
    input  [47:0]   bank_tag,
    input  [1023:0] bank_data,

    // units
    input  [7:0]    unit_credit,
    output [7:0]    column_valid,
    output [47:0]   column_tag,
    output [1023:0] column_data
);

    wire [63:0] grant_by_unit;

    genvar unit;
    genvar bank;

    generate
        for (unit = 0; unit < 8; unit = unit + 1) begin : lane
            wire [7:0] slot_request;
            wire [7:0] word_seen;
            wire [7:0] source;

            for (bank = 0; bank < 8; bank = bank + 1) begin : bank_bit
                assign slot_request[bank] = bank_slot[8*bank + unit];
                assign word_seen[bank] = bank_valid[bank] & (bank_unit[3*bank +: 3] == unit);
                assign bank_grant[8*bank + unit] = grant_by_unit[8*unit + bank];
            end

            l15_return_arbiter u_arbiter (
                .clk(clk),
                .rst_n(rst_n),
                .slot_request(slot_request),
                .credit_pulse(unit_credit[unit]),
                .word_seen(word_seen),
                .grant(grant_by_unit[8*unit +: 8]),
                .source(source)
            );

            l15_return_column #(
                .UNIT(unit)
            ) u_column (
                .clk(clk),
                .rst_n(rst_n),
                .source(source),
                .bank_valid(bank_valid),
                .bank_unit(bank_unit),
                .bank_tag(bank_tag),
                .bank_data(bank_data),
                .column_valid(column_valid[unit]),
                .column_tag(column_tag[6*unit +: 6]),
                .column_data(column_data[128*unit +: 128])
            );
        end
    endgenerate

endmodule
