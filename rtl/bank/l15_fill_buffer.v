// Fill buffer. Each entry holds one missing line: its address and victim way, up to four waiting
// requests, the two fill beats and its state from the miss request to the install. The tag pipeline
// allocates, joins and closes entries, the miss requester sends them, the write engine copies the line
// into the data SRAM, and a stale mark sends an entry back to request its line again.
module l15_fill_buffer #(
    parameter FILL_ENTRIES = 4
) (
    input                       clk,
    input                       reset_n,
    input                       scan_en,

    // allocation and join at the end of the compare stage
    input                       allocate,
    input  [2:0]                allocate_entry,
    input  [41:0]               allocate_addr,
    input  [1:0]                allocate_way,
    input                       allocate_evict,
    input                       join_fill,
    input  [2:0]                join_entry,
    input  [2:0]                waiter_unit,
    input  [5:0]                waiter_tag,
    input  [1:0]                waiter_word,

    // install operation
    input                       install_issue,
    input  [2:0]                install_issue_entry,
    input                       install_commit,
    input                       install_cancel,
    input  [2:0]                install_entry,

    // stale marks and eviction releases from the sharer tracker
    input  [FILL_ENTRIES-1:0]   stale,
    input  [FILL_ENTRIES-1:0]   evict_release,

    // miss requester
    input  [FILL_ENTRIES-1:0]   request_sent,
    output [FILL_ENTRIES-1:0]   request_pending,

    // fill beats
    input                       fill_valid_q,
    input  [2:0]                fill_entry_q,
    input                       fill_beat_q,
    input  [255:0]              fill_data_q,

    // line write engine
    output [FILL_ENTRIES-1:0]   line_ready,
    input                       write_start,
    input  [2:0]                write_start_entry,
    input                       write_done,
    input  [2:0]                write_entry,
    input  [1:0]                write_word,
    output [127:0]              write_data,

    // entry state for the tag pipeline
    output [FILL_ENTRIES-1:0]   entry_open,
    output [FILL_ENTRIES-1:0]   install_ready,
    output [FILL_ENTRIES*42-1:0] entry_addr_flat,
    output [FILL_ENTRIES*2-1:0]  entry_way_flat,
    output [FILL_ENTRIES*3-1:0]  entry_waiters_flat,
    output [FILL_ENTRIES*44-1:0] entry_waiter_list_flat
);

    localparam IDLE = 3'd0;
    localparam REQ = 3'd1;
    localparam WAIT = 3'd2;
    localparam READY = 3'd3;
    localparam WRITE = 3'd4;
    localparam INSTALL = 3'd5;

    reg [2:0]   state [0:FILL_ENTRIES-1];
    reg [1:0]   beats [0:FILL_ENTRIES-1];
    reg         busy [0:FILL_ENTRIES-1];
    reg         in_pipeline [0:FILL_ENTRIES-1];
    reg [2:0]   waiters [0:FILL_ENTRIES-1];
    wire [41:0] addr [0:FILL_ENTRIES-1];
    wire [1:0]  way [0:FILL_ENTRIES-1];
    reg [10:0]  waiter [0:FILL_ENTRIES*4-1];
    wire [FILL_ENTRIES*512-1:0] line_flat;

    wire [10:0] new_waiter = {waiter_unit, waiter_tag, waiter_word};

    genvar f;
    generate
        for (f = 0; f < FILL_ENTRIES; f = f + 1) begin : g_entry
            wire        allocate_here = allocate && allocate_entry == f;
            wire        join_here = join_fill && join_entry == f;
            wire        beat_here = fill_valid_q && fill_entry_q == f && state[f] == WAIT;
            wire [1:0]  beats_next = beats[f] | (beat_here ? (2'b01 << fill_beat_q) : 2'b00);

            // state
            always @(posedge clk) begin
                if (!reset_n) begin
                    state[f] <= IDLE;
                    beats[f] <= 2'b00;
                    busy[f] <= 1'b0;
                    in_pipeline[f] <= 1'b0;
                    waiters[f] <= 3'd0;
                end else begin
                    case (state[f])
                        IDLE: begin
                            if (allocate_here) begin
                                state[f] <= REQ;
                                beats[f] <= 2'b00;
                                busy[f] <= allocate_evict;
                                waiters[f] <= 3'd1;
                            end
                        end
                        REQ: begin
                            if (request_sent[f]) begin
                                state[f] <= WAIT;
                            end
                        end
                        WAIT: begin
                            if (beats_next == 2'b11) begin
                                state[f] <= stale[f] ? REQ : READY;
                                beats[f] <= 2'b00;
                            end else begin
                                beats[f] <= beats_next;
                            end
                        end
                        READY: begin
                            if (stale[f]) begin
                                state[f] <= REQ;
                            end else if (write_start && write_start_entry == f) begin
                                state[f] <= WRITE;
                            end
                        end
                        WRITE: begin
                            if (write_done && write_entry == f) begin
                                state[f] <= INSTALL;
                            end
                        end
                        INSTALL: begin
                            if (install_commit && install_entry == f) begin
                                state[f] <= IDLE;
                                in_pipeline[f] <= 1'b0;
                            end else if (install_cancel && install_entry == f) begin
                                in_pipeline[f] <= 1'b0;
                            end else if (install_issue && install_issue_entry == f) begin
                                in_pipeline[f] <= 1'b1;
                            end else if (stale[f] && !in_pipeline[f]) begin
                                state[f] <= REQ;
                            end
                        end
                        default: begin
                            state[f] <= IDLE;
                        end
                    endcase
                    if (join_here) begin
                        waiters[f] <= waiters[f] + 3'd1;
                    end
                    if (evict_release[f]) begin
                        busy[f] <= 1'b0;
                    end
                end
            end

            // address and way, loaded at allocation
            wire        addr_clk;
            reg  [43:0] target;

            l15_clock_gate u_addr_gate (
                .clk(clk),
                .enable(allocate_here),
                .test_enable(scan_en),
                .gated_clk(addr_clk)
            );

            always @(posedge addr_clk) begin
                target <= {allocate_way, allocate_addr};
            end

            assign addr[f] = target[41:0];
            assign way[f] = target[43:42];

            // waiters
            always @(posedge clk) begin
                if (allocate_here) begin
                    waiter[f*4] <= new_waiter;
                end
                if (join_here) begin
                    waiter[f*4+waiters[f][1:0]] <= new_waiter;
                end
            end

            // line halves, one gate for each beat
            wire        low_clk;
            wire        high_clk;
            reg [255:0] line_low;
            reg [255:0] line_high;

            l15_clock_gate u_low_gate (
                .clk(clk),
                .enable(beat_here && !fill_beat_q),
                .test_enable(scan_en),
                .gated_clk(low_clk)
            );

            l15_clock_gate u_high_gate (
                .clk(clk),
                .enable(beat_here && fill_beat_q),
                .test_enable(scan_en),
                .gated_clk(high_clk)
            );

            always @(posedge low_clk) begin
                line_low <= fill_data_q;
            end

            always @(posedge high_clk) begin
                line_high <= fill_data_q;
            end

            assign line_flat[f*512 +: 512] = {line_high, line_low};

            assign entry_open[f] = state[f] != IDLE;
            assign request_pending[f] = state[f] == REQ;
            assign line_ready[f] = state[f] == READY && !stale[f] && !busy[f];
            assign install_ready[f] = state[f] == INSTALL && !stale[f] && !in_pipeline[f];
            assign entry_addr_flat[f*42 +: 42] = addr[f];
            assign entry_way_flat[f*2 +: 2] = way[f];
            assign entry_waiters_flat[f*3 +: 3] = waiters[f];
            assign entry_waiter_list_flat[f*44 +: 44] = {waiter[f*4+3], waiter[f*4+2], waiter[f*4+1], waiter[f*4]};
        end
    endgenerate

    // word for the line write
    reg [511:0] write_line;


    always @(*) begin : write_line_loop
        integer i;

        write_line = 512'd0;
        for (i = 0; i < FILL_ENTRIES; i = i + 1) begin
            if (write_entry == i[2:0]) begin
                write_line = line_flat[i*512 +: 512];
            end
        end
    end

    assign write_data = write_line[write_word*128 +: 128];

endmodule
