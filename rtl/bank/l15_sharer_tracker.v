// Sharer tracker. Holds the sharer SRAM, the stale marks of the fill entries and the invalidate table.
// An invalidate entry waits until every return word that its units were owed at its creation has left,
// is then sent against the top's credit, and frees when every unit named has acknowledged. Each unit
// has its own acknowledge FIFO of entry numbers, since units acknowledge in the order they received.
module l15_sharer_tracker #(
    parameter FILL_ENTRIES = 4
) (
    input                       clk,
    input                       reset_n,
    input                       scan_en,
    input                       sram_hold,

    // sharer SRAM
    input                       sharer_read,
    input  [5:0]                sharer_read_set,
    output [63:0]               sharer_read_data,
    input                       sharer_write,
    input  [5:0]                sharer_write_set,
    input  [63:0]               sharer_write_data,
    input  [63:0]               sharer_write_mask,

    // stale marks
    input  [FILL_ENTRIES-1:0]   stale_set,
    input  [FILL_ENTRIES-1:0]   stale_clear,
    output reg [FILL_ENTRIES-1:0] stale,

    // new invalidate at the end of the write stage
    input                       create,
    input  [41:0]               create_addr,
    input  [7:0]                create_units,
    input                       create_evict,
    input  [2:0]                create_owner,
    input                       create_command,
    input  [3:0]                create_cleared,

    // return queue
    input  [7:0]                ret_entry_valid,
    input  [23:0]               ret_entry_unit_flat,
    input  [7:0]                ret_entry_freed,

    input                       mark_all,
    output                      command_wait,
    output [2:0]                free_count,
    output                      entry_freed_any,
    output [FILL_ENTRIES-1:0]   evict_release,
    output [23:0]               held_set_flat,
    output [15:0]               held_way_flat,

    input                       inv_credit_q,
    input  [7:0]                inv_ack_q,
    output                      inv_valid_d,
    output [41:0]               inv_addr_d,
    output [7:0]                inv_units_d
);


    l15_sharer_ram u_ram (
        .clk(clk),
        .read_enable(sharer_read && !sram_hold),
        .read_addr(sharer_read_set),
        .read_data(sharer_read_data),
        .write_enable(sharer_write && !sram_hold),
        .write_addr(sharer_write_set),
        .write_data(sharer_write_data),
        .write_mask(sharer_write_mask)
    );

    // stale marks
    always @(posedge clk) begin
        if (!reset_n) begin
            stale <= {FILL_ENTRIES{1'b0}};
        end else begin
            stale <= (stale & ~stale_clear) | stale_set;
        end
    end

    // invalidate table
    reg [3:0]  valid;
    reg [3:0]  sent;
    reg [3:0]  command;
    reg [3:0]  evict;
    reg [7:0]  units [0:3];
    reg [7:0]  pending [0:3];
    reg [7:0]  ret_wait [0:3];
    reg [2:0]  owner [0:3];
    reg [3:0]  cleared_way [0:3];
    wire [41:0] addr [0:3];

    reg [1:0] free_index;

    always @(*) begin : free_index_loop
        integer i;

        free_index = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (!valid[i]) begin
                free_index = i[1:0];
            end
        end
    end

    assign free_count = {2'd0, ~valid[0]} + {2'd0, ~valid[1]} + {2'd0, ~valid[2]} + {2'd0, ~valid[3]};

    // return entries owed to the units of the new invalidate
    reg [7:0] owed;

    always @(*) begin : owed_loop
        integer i;

        for (i = 0; i < 8; i = i + 1) begin
            owed[i] = ret_entry_valid[i] && !ret_entry_freed[i] && create_units[ret_entry_unit_flat[i*3 +: 3]];
        end
    end

    // send
    reg [3:0] sendable;
    reg [1:0] send_index;
    reg       credit;

    always @(*) begin : send_index_loop
        integer i;

        send_index = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            sendable[i] = valid[i] && !sent[i] && ret_wait[i] == 8'd0;
            if (sendable[i]) begin
                send_index = i[1:0];
            end
        end
    end

    wire send = credit && |sendable;

    assign inv_valid_d = send;
    assign inv_addr_d = addr[send_index];
    assign inv_units_d = units[send_index];

    always @(posedge clk) begin
        if (!reset_n) begin
            credit <= 1'b1;
        end else if (send || inv_credit_q) begin
            credit <= inv_credit_q;
        end
    end

    // acknowledge FIFOs, one per unit
    reg [1:0] ack_fifo [0:31];
    reg [1:0] ack_head [0:7];
    reg [1:0] ack_tail [0:7];
    reg [3:0] clear_bits [0:7];

    always @(*) begin : clear_bits_loop
        integer u;

        for (u = 0; u < 8; u = u + 1) begin
            clear_bits[u] = inv_ack_q[u] ? (4'd1 << ack_fifo[{u[2:0], ack_head[u]}]) : 4'd0;
        end
    end

    always @(posedge clk) begin : ack_head_loop
        integer u;

        if (!reset_n) begin
            for (u = 0; u < 8; u = u + 1) begin
                ack_head[u] <= 2'd0;
                ack_tail[u] <= 2'd0;
            end
        end else begin
            for (u = 0; u < 8; u = u + 1) begin
                if (inv_ack_q[u]) begin
                    ack_head[u] <= ack_head[u] + 2'd1;
                end
                if (send && units[send_index][u]) begin
                    ack_tail[u] <= ack_tail[u] + 2'd1;
                end
            end
        end
    end

    always @(posedge clk) begin : ack_fifo_loop
        integer u;

        for (u = 0; u < 8; u = u + 1) begin
            if (send && units[send_index][u]) begin
                ack_fifo[{u[2:0], ack_tail[u]}] <= send_index;
            end
        end
    end

    // entry state
    reg [3:0] freeing;

    always @(*) begin : freeing_loop
        integer i;

        for (i = 0; i < 4; i = i + 1) begin
            freeing[i] = valid[i] && sent[i] && pending[i] == 8'd0;
        end
    end

    assign entry_freed_any = |freeing;
    assign command_wait = |(valid & command);

    genvar f;
    generate
        for (f = 0; f < FILL_ENTRIES; f = f + 1) begin : g_release
            assign evict_release[f] = (freeing[0] && evict[0] && owner[0] == f) ||
                                      (freeing[1] && evict[1] && owner[1] == f) ||
                                      (freeing[2] && evict[2] && owner[2] == f) ||
                                      (freeing[3] && evict[3] && owner[3] == f);
        end
    endgenerate

    always @(posedge clk) begin : valid_loop
        integer i;

        if (!reset_n) begin
            valid <= 4'd0;
            sent <= 4'd0;
            command <= 4'd0;
            for (i = 0; i < 4; i = i + 1) begin
                cleared_way[i] <= 4'd0;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (freeing[i]) begin
                    valid[i] <= 1'b0;
                    command[i] <= 1'b0;
                    cleared_way[i] <= 4'd0;
                end else if (mark_all && valid[i]) begin
                    command[i] <= 1'b1;
                end
                if (send && send_index == i[1:0]) begin
                    sent[i] <= 1'b1;
                end
            end
            if (create) begin
                valid[free_index] <= 1'b1;
                sent[free_index] <= 1'b0;
                command[free_index] <= create_command || mark_all;
                cleared_way[free_index] <= create_cleared;
            end
        end
    end

    always @(posedge clk) begin : ret_wait_loop
        integer i;

        for (i = 0; i < 4; i = i + 1) begin
            ret_wait[i] <= ret_wait[i] & ~ret_entry_freed;
            pending[i] <= pending[i] & ~{clear_bits[7][i], clear_bits[6][i], clear_bits[5][i], clear_bits[4][i],
                                         clear_bits[3][i], clear_bits[2][i], clear_bits[1][i], clear_bits[0][i]};
            if (send && send_index == i[1:0]) begin
                pending[i] <= units[i];
            end
        end
        if (create) begin
            ret_wait[free_index] <= owed;
            units[free_index] <= create_units;
            evict[free_index] <= create_evict;
            owner[free_index] <= create_owner;
        end
    end

    // entry addresses
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_addr
            wire        addr_clk;
            reg  [41:0] line;

            l15_clock_gate u_gate (
                .clk(clk),
                .enable(create && free_index == e),
                .test_enable(scan_en),
                .gated_clk(addr_clk)
            );

            always @(posedge addr_clk) begin
                line <= create_addr;
            end

            assign addr[e] = line;

            // cleared way, kept from allocation until the entry frees
            assign held_set_flat[e*6 +: 6] = line[8:3];
            assign held_way_flat[e*4 +: 4] = cleared_way[e];
        end
    endgenerate

endmodule
