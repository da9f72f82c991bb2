// Behavioural model of the sharer register file macro, with the pin names of its LEF.
// A read takes the row at the rclk edge where ren_in is high and holds it until the next read. A read
// of the row that is written at the same edge returns the row as it was before the write.
module fakeregfile_64x64 (
    input         wclk,
    input         rclk,
    input         wen_in,
    input         ren_in,
    input  [5:0]  waddr_in,
    input  [5:0]  raddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in,
    output [63:0] rdata_out
);

    reg [63:0] mem [0:63];
    reg [63:0] read_row;

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            read_row <= mem[raddr_in];
        end
    end

    assign rdata_out = read_row;

endmodule
