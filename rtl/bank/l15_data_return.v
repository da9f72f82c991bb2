// Data SRAMs, line write and return. Committed hits wait in an eight-entry return queue and ask for a
// slot on ret_slot. A grant marks the unit's oldest waiting entry, and the sequencer serves granted
// entries in grant order, four words on consecutive cycles. The line write engine copies a filled line
// into its way in four cycles, and a return does not start on a way that is being written.
module l15_data_return #(
    parameter FILL_ENTRIES = 4
) (
    input                        clk,
    input                        reset_n,
    input                        sram_hold,

    // committed hits at the end of the compare stage
    input  [3:0]                 enqueue,
    input  [11:0]                enqueue_unit_flat,
    input  [23:0]                enqueue_tag_flat,
    input  [7:0]                 enqueue_word_flat,
    input  [1:0]                 enqueue_way,
    input  [5:0]                 enqueue_set,

    // queue state for the tag pipeline and the invalidate table
    output [3:0]                 free_count,
    output [7:0]                 entry_valid,
    output [23:0]                entry_unit_flat,
    output [7:0]                 entry_freed,

    input  [7:0]                 ret_grant_q,

    // line write engine
    input  [FILL_ENTRIES-1:0]    line_ready,
    input  [FILL_ENTRIES*42-1:0] fill_addr_flat,
    input  [FILL_ENTRIES*2-1:0]  fill_way_flat,
    output                       write_start,
    output [2:0]                 write_start_entry,
    output                       write_done,
    output [2:0]                 write_entry,
    output [1:0]                 write_word,
    input  [127:0]               write_data,

    // return port values
    output [7:0]                 ret_slot_d,
    output                       ret_valid_d,
    output [2:0]                 ret_unit_d,
    output [5:0]                 ret_tag_d,
    output [127:0]               ret_data_d
);


    // return queue
    reg [7:0] valid;
    reg [7:0] granted;
    reg [2:0] unit [0:7];
    reg [5:0] tag [0:7];
    reg [1:0] word [0:7];
    reg [1:0] way [0:7];
    reg [5:0] set [0:7];

    // free entries for the enqueue slots, lowest first
    reg [7:0] slot_entry [0:3];
    reg [7:0] still_free;

    always @(*) begin : still_free_loop
        integer i;
        integer u;

        still_free = ~valid;
        for (u = 0; u < 4; u = u + 1) begin
            slot_entry[u] = 8'd0;
            for (i = 7; i >= 0; i = i - 1) begin
                if (still_free[i]) begin
                    slot_entry[u] = 8'd1 << i;
                end
            end
            still_free = still_free & ~slot_entry[u];
        end
    end

    wire [7:0] written = (enqueue[0] ? slot_entry[0] : 8'd0) | (enqueue[1] ? slot_entry[1] : 8'd0) |
                         (enqueue[2] ? slot_entry[2] : 8'd0) | (enqueue[3] ? slot_entry[3] : 8'd0);

    reg [3:0] valid_count;

    always @(*) begin : valid_count_loop
        integer i;

        valid_count = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            valid_count = valid_count + {3'd0, valid[i]};
        end
    end

    assign free_count = 4'd8 - valid_count;
    assign entry_valid = valid;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_unit_flat
            assign entry_unit_flat[e*3 +: 3] = unit[e];
        end
    endgenerate

    // oldest ungranted entry of each unit
    wire [7:0]  waiting = valid & ~granted;
    wire [63:0] oldest_flat;
    reg  [63:0] unit_waiting_flat;

    always @(*) begin : unit_waiting_flat_loop
        integer i;
        integer u;

        for (u = 0; u < 8; u = u + 1) begin
            for (i = 0; i < 8; i = i + 1) begin
                unit_waiting_flat[u*8+i] = waiting[i] && unit[i] == u[2:0];
            end
        end
    end

    l15_age_order #(
        .ENTRIES(8),
        .VIEWS(8)
    ) u_entry_age (
        .clk(clk),
        .write(written),
        .candidate(unit_waiting_flat),
        .oldest(oldest_flat)
    );

    wire [7:0] has_waiting;
    wire [7:0] new_grant;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_grant
            assign has_waiting[g] = |unit_waiting_flat[g*8 +: 8];
            assign new_grant[g] = ret_grant_q[g] && has_waiting[g];
        end
    endgenerate

    // grants in grant order
    reg [7:0] pending;
    reg [2:0] pending_entry [0:7];
    wire [7:0] pending_oldest;
    wire [7:0] pending_written;

    l15_age_order #(
        .ENTRIES(8),
        .VIEWS(1)
    ) u_grant_age (
        .clk(clk),
        .write(pending_written),
        .candidate(pending),
        .oldest(pending_oldest)
    );

    reg [2:0] grant_first;

    always @(*) begin : grant_first_loop
        integer i;

        grant_first = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (new_grant[i]) begin
                grant_first = i[2:0];
            end
        end
    end

    reg [2:0] pending_first;

    always @(*) begin : pending_first_loop
        integer i;

        pending_first = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (pending_oldest[i]) begin
                pending_first = i[2:0];
            end
        end
    end

    function [2:0] index_of;
        input [7:0] onehot;
        integer k;
        begin
            index_of = 3'd0;
            for (k = 0; k < 8; k = k + 1) begin
                if (onehot[k]) begin
                    index_of = k[2:0];
                end
            end
        end
    endfunction

    wire       from_pending = |pending;
    wire       start_candidate = from_pending || |new_grant;
    wire [2:0] start_unit = from_pending ? pending_first : grant_first;
    wire [2:0] start_entry = from_pending ? pending_entry[pending_first] : index_of(oldest_flat[grant_first*8 +: 8]);
    wire [1:0] start_way = way[start_entry];

    // sequencer
    reg       seq_active;
    reg [1:0] seq_count;
    reg [2:0] seq_entry;
    reg [1:0] seq_way;
    reg [5:0] seq_set;
    reg [1:0] seq_word;
    reg [2:0] seq_unit;
    reg [5:0] seq_tag;

    // line write engine
    reg       wr_active;
    reg [1:0] wr_count;
    reg [2:0] wr_entry;
    reg [1:0] wr_way;
    reg [5:0] wr_set;

    reg [2:0] line_pick;

    always @(*) begin : line_pick_loop
        integer i;

        line_pick = 3'd0;
        for (i = FILL_ENTRIES - 1; i >= 0; i = i - 1) begin
            if (line_ready[i]) begin
                line_pick = i[2:0];
            end
        end
    end

    wire [5:0] line_set = fill_addr_flat[line_pick*42+3 +: 6];
    wire [1:0] line_way = fill_way_flat[line_pick*2 +: 2];
    reg        line_in_use;

    always @(*) begin : line_in_use_loop
        integer i;

        line_in_use = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            if (valid[i] && set[i] == line_set && way[i] == line_way) begin
                line_in_use = 1'b1;
            end
        end
    end

    wire seq_reads_later = seq_active && seq_count != 2'd3;

    assign write_start = !wr_active && |line_ready && !line_in_use && !(seq_reads_later && seq_way == line_way);
    assign write_start_entry = line_pick;
    assign write_done = wr_active && wr_count == 2'd3;
    assign write_entry = wr_entry;
    assign write_word = wr_count;

    wire way_written = (wr_active && wr_way == start_way) || (write_start && line_way == start_way);
    wire start = !seq_active && start_candidate && !way_written;

    always @(posedge clk) begin
        if (!reset_n) begin
            wr_active <= 1'b0;
            wr_count <= 2'd0;
        end else if (write_start) begin
            wr_active <= 1'b1;
            wr_count <= 2'd0;
            wr_entry <= line_pick;
            wr_way <= line_way;
            wr_set <= line_set;
        end else if (wr_active) begin
            wr_count <= wr_count + 2'd1;
            if (wr_count == 2'd3) begin
                wr_active <= 1'b0;
            end
        end
    end

    // read of this cycle
    wire       read = seq_active || start;
    wire [1:0] read_way = seq_active ? seq_way : start_way;
    wire [5:0] read_set = seq_active ? seq_set : set[start_entry];
    wire [1:0] read_word = seq_active ? seq_word + seq_count : word[start_entry];
    wire       read_last = seq_active && seq_count == 2'd3;

    always @(posedge clk) begin
        if (!reset_n) begin
            seq_active <= 1'b0;
            seq_count <= 2'd0;
        end else if (start) begin
            seq_active <= 1'b1;
            seq_count <= 2'd1;
            seq_entry <= start_entry;
            seq_way <= start_way;
            seq_set <= set[start_entry];
            seq_word <= word[start_entry];
            seq_unit <= unit[start_entry];
            seq_tag <= tag[start_entry];
        end else if (seq_active) begin
            seq_count <= seq_count + 2'd1;
            if (seq_count == 2'd3) begin
                seq_active <= 1'b0;
            end
        end
    end

    // read stage, one cycle before the return register
    reg       rd_valid;
    reg       rd_last;
    reg [2:0] rd_entry;
    reg [1:0] rd_way;
    reg [2:0] rd_unit;
    reg [5:0] rd_tag;

    always @(posedge clk) begin
        if (!reset_n) begin
            rd_valid <= 1'b0;
            rd_last <= 1'b0;
        end else begin
            rd_valid <= read;
            rd_last <= read_last;
        end
        rd_entry <= seq_entry;
        rd_way <= read_way;
        rd_unit <= seq_active ? seq_unit : unit[start_entry];
        rd_tag <= seq_active ? seq_tag : tag[start_entry];
    end

    assign entry_freed = (rd_valid && rd_last) ? (8'd1 << rd_entry) : 8'd0;

    // data SRAMs
    wire [127:0] read_data [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_way
            wire       writing = wr_active && wr_way == g;
            wire       reading = read && read_way == g;
            wire [7:0] addr = writing ? {wr_set, wr_count} : {read_set, read_word};

            l15_data_ram u_ram (
                .clk(clk),
                .enable((writing || reading) && !sram_hold),
                .write(writing),
                .addr(addr),
                .write_data(write_data),
                .read_data(read_data[g])
            );
        end
    endgenerate

    assign ret_valid_d = rd_valid;
    assign ret_unit_d = rd_unit;
    assign ret_tag_d = rd_tag;
    assign ret_data_d = read_data[rd_way];

    // queue updates
    reg  [7:0] grant_mask;

    always @(*) begin : grant_mask_loop
        integer u;

        grant_mask = 8'd0;
        for (u = 0; u < 8; u = u + 1) begin
            if (new_grant[u]) begin
                grant_mask = grant_mask | oldest_flat[u*8 +: 8];
            end
        end
    end

    // new grants that do not start at once become pending
    wire [7:0] start_unit_mask = (start && !from_pending) ? (8'd1 << start_unit) : 8'd0;

    assign pending_written = new_grant & ~start_unit_mask;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid <= 8'd0;
            granted <= 8'd0;
            pending <= 8'd0;
        end else begin
            valid <= (valid & ~entry_freed) | written;
            granted <= ((granted | grant_mask) & ~entry_freed) & ~written;
            pending <= (pending & ~((start && from_pending) ? (8'd1 << start_unit) : 8'd0)) | pending_written;
        end
    end

    always @(posedge clk) begin : pending_entry_loop
        integer u;

        for (u = 0; u < 8; u = u + 1) begin
            if (pending_written[u]) begin
                pending_entry[u] <= index_of(oldest_flat[u*8 +: 8]);
            end
        end
    end

    always @(posedge clk) begin : unit_loop
        integer i;
        integer u;

        for (i = 0; i < 8; i = i + 1) begin
            for (u = 0; u < 4; u = u + 1) begin
                if (enqueue[u] && slot_entry[u][i]) begin
                    unit[i] <= enqueue_unit_flat[u*3 +: 3];
                    tag[i] <= enqueue_tag_flat[u*6 +: 6];
                    word[i] <= enqueue_word_flat[u*2 +: 2];
                    way[i] <= enqueue_way;
                    set[i] <= enqueue_set;
                end
            end
        end
    end

    // slot requests after this edge's updates
    wire [7:0] valid_next = (valid & ~entry_freed) | written;
    wire [7:0] granted_next = ((granted | grant_mask) & ~entry_freed) & ~written;
    wire [7:0] waiting_next = valid_next & ~granted_next;
    reg  [7:0] slot;
    reg  [2:0] unit_next [0:7];

    always @(*) begin : unit_next_loop
        integer i;
        integer u;

        for (i = 0; i < 8; i = i + 1) begin
            unit_next[i] = unit[i];
            for (u = 0; u < 4; u = u + 1) begin
                if (enqueue[u] && slot_entry[u][i]) begin
                    unit_next[i] = enqueue_unit_flat[u*3 +: 3];
                end
            end
        end
        slot = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (waiting_next[i]) begin
                slot[unit_next[i]] = 1'b1;
            end
        end
    end

    assign ret_slot_d = slot;

endmodule
