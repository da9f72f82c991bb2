// Two-stage synchronizer. Constraints and the scan stitch find the first stage by the name sync_first.
module l15_sync2 (
    input  clk,
    input  data_in,
    output data_out
);

    reg sync_first;
    reg sync_second;

    always @(posedge clk) begin
        sync_first <= data_in;
        sync_second <= sync_first;
    end

    assign data_out = sync_second;

endmodule
