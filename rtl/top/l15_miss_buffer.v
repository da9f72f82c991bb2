// Two-entry miss buffer of one bank, returned to the bank with miss_credit.
//
// The entries are a ring with a write and a read pointer, so a push loads only the entry under
// the write pointer and a pop moves only the read pointer and the count. The pop carries the
// accept-edge hold from the command port, and it must not reach the wide registers or a clock
// gate. Each entry registers whether its line equals the command register, computed from the
// entry's next value, and the head's match is selected by the read pointer.
module l15_miss_buffer (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         push,
    input  [44:0] push_data,
    input         pop,
    input  [41:0] hold_address,
    output        head_valid,
    output [44:0] head_data,
    output        head_match
);

    reg [1:0] count;
    reg       write_pointer;
    reg       read_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ pop;
        end
    end

    // entries
    wire [89:0] entry_data;
    wire [1:0]  entry_match;

    genvar slot;

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : entry
            wire        load = push & (write_pointer == slot);
            wire        entry_clk;
            reg  [44:0] data_q;
            reg         match_q;

            l15_clock_gate u_entry_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= push_data;
            end

            wire [41:0] address_next = load ? push_data[41:0] : data_q[41:0];

            always @(posedge clk) begin
                match_q <= address_next == hold_address;
            end

            assign entry_data[45*slot +: 45] = data_q;
            assign entry_match[slot] = match_q;
        end
    endgenerate

    assign head_valid = count != 2'd0;
    assign head_data = read_pointer ? entry_data[89:45] : entry_data[44:0];
    assign head_match = read_pointer ? entry_match[1] : entry_match[0];

endmodule
