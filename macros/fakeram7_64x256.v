// Behavioural model of the tag SRAM macro, with the pin names of its LEF.
// A read takes the row at the edge where ce_in is high and we_in low, and rd_out holds it until the
// next read. A write leaves rd_out unchanged. For the forced tag error test, each rising edge of
// l15_fault_pkg::tag_flip_enable seen at a clock edge flips one stored bit.
module fakeram7_64x256 (
    input          clk,
    input          ce_in,
    input          we_in,
    input  [5:0]   addr_in,
    input  [255:0] wd_in,
    output [255:0] rd_out
);

    reg [255:0] mem [0:63];
    reg [255:0] read_row;
    reg         flip_seen;

    initial flip_seen = 1'b0;

    always @(posedge clk) begin
        flip_seen <= l15_fault_pkg::tag_flip_enable;
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            read_row <= mem[addr_in];
        end

        // fault hook
        if (l15_fault_pkg::tag_flip_enable && !flip_seen) begin
            mem[l15_fault_pkg::tag_flip_set][l15_fault_pkg::tag_flip_bit] <=
                ~mem[l15_fault_pkg::tag_flip_set][l15_fault_pkg::tag_flip_bit];
        end
    end

    assign rd_out = read_row;

endmodule
