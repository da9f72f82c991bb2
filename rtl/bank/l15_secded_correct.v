// Single-error correction of one tag way code word from its registered syndrome
module l15_secded_correct (
    input  [43:0] code,
    input  [5:0]  syndrome,
    input         parity_error,
    output [43:0] corrected
);

    function integer data_position;
        input integer k;
        integer position;
        integer count;
        begin
            position = 2;
            count = -1;
            while (count < k) begin
                position = position + 1;
                if ((position & (position - 1)) != 0) begin
                    count = count + 1;
                end
            end
            data_position = position;
        end
    endfunction

    // code position of each stored bit
    function integer bit_position;
        input integer b;
        begin
            if (b < 37) begin
                bit_position = data_position(b);
            end else if (b < 43) begin
                bit_position = 1 << (b - 37);
            end else begin
                bit_position = 0;
            end
        end
    endfunction

    wire [43:0] flip;

    genvar b;
    generate
        for (b = 0; b < 44; b = b + 1) begin : g_flip
            localparam integer POSITION_VALUE = bit_position(b);
            localparam [5:0] POSITION = POSITION_VALUE[5:0];
            assign flip[b] = parity_error & (syndrome == POSITION);
        end
    endgenerate

    assign corrected = code ^ flip;

endmodule
