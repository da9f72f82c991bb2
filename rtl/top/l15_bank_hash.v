// Bank of a line address under the configured hash. low_bits is a[2:0] and fold_bits is a[20:9].
module l15_bank_hash (
    input  [2:0]  low_bits,
    input  [11:0] fold_bits,
    input  [1:0]  hash,
    output [2:0]  bank
);

    wire [2:0] fold_one = low_bits ^ fold_bits[2:0];
    wire [2:0] fold_all = fold_one ^ fold_bits[5:3] ^ fold_bits[8:6] ^ fold_bits[11:9];

    assign bank = (hash == 2'd1) ? fold_one :
                  (hash == 2'd2) ? fold_all :
                  low_bits;

endmodule
