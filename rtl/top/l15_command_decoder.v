// Command decoder for the L2 command channel.
//
// One packet is taken at a time into a clock-gated command register and held until its
// acknowledge. Invalidates go to the bank of the current hash, the other bank commands to all
// eight, and the acknowledge waits for cmd_done from every bank addressed. A hash change first
// stops intake and waits for the request path to empty, then drains and flushes the banks, and
// only then changes the hash and reopens the ports. The L2 interface is told which misses to hold
// while an invalidate or a flush-all is open.
module l15_command_decoder (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         clear_done,
    input         requests_idle,

    // L2 command channel, opcode and argument bits of the packet
    input         l2_cmd_valid,
    input  [3:0]  l2_cmd_opcode,
    input  [41:0] l2_cmd_argument,
    output        l2_cmd_ready,
    output        l2_cmd_ack,

    // banks
    output [7:0]  cmd_valid,
    output [1:0]  cmd_op,
    output [41:0] cmd_addr,
    input  [7:0]  cmd_done,
    output        cmd_release,

    // miss hold in the L2 interface
    output        miss_hold_accept,
    output        miss_hold_all_next,
    output        miss_hold_line_next,

    // configuration
    output [1:0]  hash,
    output [3:0]  way_disable,
    output        settings_write,
    output [15:0] settings,
    output        intake_stop
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] DECODE = 3'd1;
    localparam [2:0] DRAIN = 3'd2;
    localparam [2:0] SWEEP = 3'd3;
    localparam [2:0] WAIT = 3'd4;

    localparam [3:0] OP_INVALIDATE = 4'd1;
    localparam [3:0] OP_FLUSH = 4'd2;
    localparam [3:0] OP_HASH = 4'd3;
    localparam [3:0] OP_WAY_DISABLE = 4'd4;
    localparam [3:0] OP_SETTINGS = 4'd5;

    localparam [1:0] BANK_INVALIDATE = 2'd0;
    localparam [1:0] BANK_FLUSH = 2'd1;
    localparam [1:0] BANK_DRAIN_FLUSH = 2'd2;
    localparam [1:0] BANK_WAY_SWEEP = 2'd3;

    reg  [2:0] state;
    reg        ready_q;
    reg  [1:0] hash_q;
    wire       accept = l2_cmd_valid & ready_q;

    // command register
    wire        command_clk;
    reg  [3:0]  opcode;
    reg  [41:0] argument;

    l15_clock_gate u_command_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(scan_en),
        .gated_clk(command_clk)
    );

    always @(posedge command_clk) begin
        opcode <= l2_cmd_opcode;
        argument <= l2_cmd_argument;
    end

    // invalidate target
    wire [2:0] target_bank;

    l15_bank_hash u_hash (
        .low_bits(argument[2:0]),
        .fold_bits(argument[20:9]),
        .hash(hash_q),
        .bank(target_bank)
    );

    // sequence
    reg        idle_q;
    reg  [3:0] way_disable_q;
    reg  [7:0] bank_command_q;
    reg  [1:0] bank_op_q;
    reg  [7:0] expected;
    reg  [7:0] done_seen;
    reg        ack_q;
    reg        release_q;
    reg        intake_stop_q;

    wire       all_done = &(done_seen | ~expected);

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            ready_q <= 1'b0;
            idle_q <= 1'b0;
            hash_q <= 2'd0;
            way_disable_q <= 4'd0;
            bank_command_q <= 8'd0;
            bank_op_q <= BANK_INVALIDATE;
            expected <= 8'd0;
            done_seen <= 8'd0;
            ack_q <= 1'b0;
            release_q <= 1'b0;
            intake_stop_q <= 1'b0;
        end else begin
            bank_command_q <= 8'd0;
            ack_q <= 1'b0;
            release_q <= 1'b0;
            done_seen <= done_seen | cmd_done;
            ready_q <= 1'b0;
            idle_q <= requests_idle;

            case (state)
                IDLE: begin
                    ready_q <= clear_done & ~accept;
                    if (accept) begin
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    case (opcode)
                        OP_INVALIDATE: begin
                            bank_command_q <= 8'd1 << target_bank;
                            bank_op_q <= BANK_INVALIDATE;
                            expected <= 8'd1 << target_bank;
                            done_seen <= 8'd0;
                            state <= WAIT;
                        end
                        OP_FLUSH: begin
                            bank_command_q <= 8'hff;
                            bank_op_q <= BANK_FLUSH;
                            expected <= 8'hff;
                            done_seen <= 8'd0;
                            state <= WAIT;
                        end
                        OP_HASH: begin
                            intake_stop_q <= 1'b1;
                            state <= DRAIN;
                        end
                        OP_WAY_DISABLE: begin
                            if (&argument[3:0]) begin
                                ack_q <= 1'b1;
                                ready_q <= 1'b1;
                                state <= IDLE;
                            end else begin
                                way_disable_q <= argument[3:0];
                                state <= SWEEP;
                            end
                        end
                        default: begin
                            ack_q <= 1'b1;
                            ready_q <= 1'b1;
                            state <= IDLE;
                        end
                    endcase
                end

                DRAIN: begin
                    if (idle_q) begin
                        bank_command_q <= 8'hff;
                        bank_op_q <= BANK_DRAIN_FLUSH;
                        expected <= 8'hff;
                        done_seen <= 8'd0;
                        state <= WAIT;
                    end
                end

                SWEEP: begin
                    bank_command_q <= 8'hff;
                    bank_op_q <= BANK_WAY_SWEEP;
                    expected <= 8'hff;
                    done_seen <= 8'd0;
                    state <= WAIT;
                end

                WAIT: begin
                    if (all_done) begin
                        ack_q <= 1'b1;
                        release_q <= 1'b1;
                        ready_q <= 1'b1;
                        state <= IDLE;
                        if (bank_op_q == BANK_DRAIN_FLUSH) begin
                            hash_q <= argument[1:0];
                            intake_stop_q <= 1'b0;
                        end
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign l2_cmd_ready = ready_q;
    assign l2_cmd_ack = ack_q;
    assign cmd_valid = bank_command_q;
    assign cmd_op = bank_op_q;
    assign cmd_addr = argument;
    assign cmd_release = release_q;
    assign hash = hash_q;
    assign way_disable = way_disable_q;
    assign settings_write = (state == DECODE) & (opcode == OP_SETTINGS);
    assign settings = argument[15:0];
    assign intake_stop = intake_stop_q;

    // Miss hold. The invalidate or flush-all that is accepted at an edge must already stop the miss
    // loaded at that edge, so miss_hold_accept is decoded from the port. After the accepting edge an
    // invalidate holds every miss for one more cycle, while the L2 interface compares its buffer
    // heads with the new argument, and then only the matching ones. The hold ends in the cycle
    // after l2_cmd_ack.
    reg  miss_hold_all_q;
    reg  miss_hold_line_q;
    wire hold_opcode = (l2_cmd_opcode == OP_INVALIDATE) || (l2_cmd_opcode == OP_FLUSH);

    assign miss_hold_accept = accept && hold_opcode;

    // The L2 interface keeps a copy of both hold registers beside each miss buffer, loaded from the
    // same next state, because one register could not reach all eight buffers and the arbiter in
    // time.
    wire miss_hold_all_kept = miss_hold_all_q && (opcode == OP_FLUSH) && !ack_q;
    wire miss_hold_line_kept = miss_hold_line_q && !ack_q;

    assign miss_hold_all_next = rst_n && (accept ? hold_opcode : miss_hold_all_kept);
    assign miss_hold_line_next = rst_n && (accept ? (l2_cmd_opcode == OP_INVALIDATE) : miss_hold_line_kept);

    always @(posedge clk) begin
        miss_hold_all_q <= miss_hold_all_next;
        miss_hold_line_q <= miss_hold_line_next;
    end

endmodule
