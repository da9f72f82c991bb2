// SECDED check bits of one tag way: {parity, c[5:0]} over {valid, tag}
module l15_secded_encode (
    input  [36:0] data,
    output [6:0]  check
);

    // code position of data bit k: the k-th position from 3 upward that is not a power of two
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

    function [36:0] check_mask;
        input [2:0] i;
        integer k;
        integer position;
        begin
            check_mask = 37'd0;
            for (k = 0; k < 37; k = k + 1) begin
                position = data_position(k);
                check_mask[k] = position[{2'd0, i}];
            end
        end
    endfunction

    wire [5:0] hamming;

    genvar i;
    generate
        for (i = 0; i < 6; i = i + 1) begin : g_check
            assign hamming[i] = ^(data & check_mask(i));
        end
    endgenerate

    assign check = {^{data, hamming}, hamming};

endmodule
