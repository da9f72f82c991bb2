// Request crossbar: one arbiter and register per bank column.
module l15_request_crossbar (
    input          clk,
    input          rst_n,

    // units, head_request of unit u at [8*u +: 8]
    input  [63:0]  unit_request,
    input  [335:0] unit_address,
    input  [15:0]  unit_word,
    input  [47:0]  unit_tag,
    output [7:0]   unit_taken,

    // banks
    input  [7:0]   bank_credit,
    output [7:0]   bank_valid,
    output [335:0] bank_address,
    output [15:0]  bank_word,
    output [47:0]  bank_tag,
    output [23:0]  bank_unit,
    output         credits_seen
);

    wire [63:0] grant_by_bank;
    wire [7:0]  credit_seen;

    genvar bank;
    genvar unit;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : column
            wire [7:0] request_for_bank;

            for (unit = 0; unit < 8; unit = unit + 1) begin : unit_bit
                assign request_for_bank[unit] = unit_request[8*unit + bank];
            end

            l15_request_column u_column (
                .clk(clk),
                .rst_n(rst_n),
                .unit_request(request_for_bank),
                .unit_address(unit_address),
                .unit_word(unit_word),
                .unit_tag(unit_tag),
                .unit_grant(grant_by_bank[8*bank +: 8]),
                .bank_credit(bank_credit[bank]),
                .bank_valid(bank_valid[bank]),
                .bank_address(bank_address[42*bank +: 42]),
                .bank_word(bank_word[2*bank +: 2]),
                .bank_tag(bank_tag[6*bank +: 6]),
                .bank_unit(bank_unit[3*bank +: 3]),
                .credit_seen(credit_seen[bank])
            );
        end

        // a unit is granted by at most one bank, the one its head hashes to
        for (unit = 0; unit < 8; unit = unit + 1) begin : taken
            wire [7:0] grant_for_unit;

            for (bank = 0; bank < 8; bank = bank + 1) begin : bank_bit
                assign grant_for_unit[bank] = grant_by_bank[8*bank + unit];
            end

            assign unit_taken[unit] = |grant_for_unit;
        end
    endgenerate

    assign credits_seen = &credit_seen;

endmodule
