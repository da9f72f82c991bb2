// Two-stage reset synchronizer: the reset is taken at once and released on the second rising edge of clk
// after rst_n rises. Constraints and the floorplan checks find the first stage by the name sync_first.
module l15_reset_sync2 (
    input  clk,
    input  rst_n,
    output rst_sync_n
);

    reg sync_first;
    reg sync_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_first <= 1'b0;
            sync_second <= 1'b0;
        end else begin
            sync_first <= 1'b1;
            sync_second <= sync_first;
        end
    end

    assign rst_sync_n = sync_second;

endmodule
