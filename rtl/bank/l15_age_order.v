// Age order of a set of entries. Entries written at one edge are younger than every other and, among
// themselves, older by lower index. Gives the oldest entry of each of VIEWS candidate sets.
module l15_age_order #(
    parameter ENTRIES = 8,
    parameter VIEWS = 1
) (
    input                        clk,
    input  [ENTRIES-1:0]         write,
    input  [VIEWS*ENTRIES-1:0]   candidate,
    output [VIEWS*ENTRIES-1:0]   oldest
);

    // older[i*ENTRIES+j]: entry i is older than entry j
    reg [ENTRIES*ENTRIES-1:0] older;


    always @(posedge clk) begin : older_loop
        integer i;
        integer j;

        for (i = 0; i < ENTRIES; i = i + 1) begin
            for (j = 0; j < ENTRIES; j = j + 1) begin
                if (i == j) begin
                    older[i*ENTRIES+j] <= 1'b0;
                end else if (write[i] && write[j]) begin
                    older[i*ENTRIES+j] <= (i < j);
                end else if (write[i]) begin
                    older[i*ENTRIES+j] <= 1'b0;
                end else if (write[j]) begin
                    older[i*ENTRIES+j] <= 1'b1;
                end
            end
        end
    end

    genvar v;
    genvar k;
    genvar m;
    generate
        for (v = 0; v < VIEWS; v = v + 1) begin : g_view
            for (k = 0; k < ENTRIES; k = k + 1) begin : g_oldest
                wire [ENTRIES-1:0] beaten;
                for (m = 0; m < ENTRIES; m = m + 1) begin : g_pair
                    assign beaten[m] = candidate[v*ENTRIES+m] & older[m*ENTRIES+k];
                end
                assign oldest[v*ENTRIES+k] = candidate[v*ENTRIES+k] & ~|beaten;
            end
        end
    endgenerate

endmodule
