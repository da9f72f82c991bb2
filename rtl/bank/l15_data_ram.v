// Data SRAM of one way, 256 words of 128 bits
module l15_data_ram (
    input          clk,
    input          enable,
    input          write,
    input  [7:0]   addr,
    input  [127:0] write_data,
    output [127:0] read_data
);

    fakeram_256x128 u_ram (
        .clk(clk),
        .ce_in(enable),
        .we_in(write),
        .addr_in(addr),
        .wd_in(write_data),
        .rd_out(read_data)
    );

endmodule
