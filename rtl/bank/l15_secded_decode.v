// SECDED syndrome of one tag way code word {parity, c[5:0], valid, tag}
module l15_secded_decode (
    input  [43:0] code,
    output [5:0]  syndrome,
    output        parity_error,
    output        error,
    output        double_error
);

    wire [6:0] check;

    l15_secded_encode u_encode (
        .data(code[36:0]),
        .check(check)
    );

    assign syndrome = check[5:0] ^ code[42:37];
    // parity of the whole stored word, from the recomputed bits
    assign parity_error = check[6] ^ code[43] ^ (^syndrome);
    assign error = parity_error | (syndrome != 6'd0);
    assign double_error = (~parity_error & (syndrome != 6'd0)) | (parity_error & (syndrome > 6'd43));

endmodule
