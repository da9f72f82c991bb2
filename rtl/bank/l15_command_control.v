// Command control. Runs one bank command at a time: an L2 invalidate as one pipeline operation, a
// flush or way sweep as one sweep operation for each set and way, way by way. Each operation is issued
// again until it commits. At the edge that writes the last operation's own invalidate entry, or later,
// every valid entry is marked, and the command is done once every marked entry has freed. Its miss hold
// lasts until cmd_release.
module l15_command_control #(
    parameter FILL_ENTRIES = 4
) (
    input                        clk,
    input                        reset_n,
    input                        clear_done,

    input                        cmd_valid_q,
    input  [1:0]                 cmd_op_q,
    input  [41:0]                cmd_addr_q,
    input                        cmd_release_q,
    input  [3:0]                 cfg_way_disable_q,

    // drain and way conditions
    input                        queue_empty,
    input                        pipeline_empty,
    input  [FILL_ENTRIES-1:0]    entry_open,
    input  [FILL_ENTRIES*2-1:0]  entry_way_flat,

    // operation to the tag pipeline
    output                       op_valid,
    output                       op_sweep,
    output [41:0]                op_addr,
    output [1:0]                 op_way,
    input                        op_issue,
    input                        op_commit,
    input                        op_cancel,

    // invalidate table
    output                       mark_all,
    input                        command_wait,

    // miss hold
    output reg                   hold_all,
    output reg                   hold_line,
    output reg [41:0]            hold_addr,

    output                       cmd_done_d
);

    localparam IDLE = 3'd0;
    localparam DRAIN = 3'd1;
    localparam WAYS = 3'd2;
    localparam ISSUE = 3'd3;
    localparam FLIGHT = 3'd4;
    localparam MARK = 3'd5;
    localparam FINISH = 3'd6;
    localparam RELEASE = 3'd7;

    reg [2:0] state;
    reg       sweep;
    reg       ways_only;
    reg [1:0] sweep_way;
    reg [5:0] sweep_set;

    // fill entries aimed at a disabled way
    reg disabled_open;


    always @(*) begin : disabled_open_loop
        integer i;

        disabled_open = 1'b0;
        for (i = 0; i < FILL_ENTRIES; i = i + 1) begin
            if (entry_open[i] && cfg_way_disable_q[entry_way_flat[i*2 +: 2]]) begin
                disabled_open = 1'b1;
            end
        end
    end

    wire skip_way = ways_only && !cfg_way_disable_q[sweep_way];
    wire last_op = !sweep || (sweep_set == 6'd63 && sweep_way == 2'd3);

    assign op_valid = state == ISSUE && !skip_way;
    assign op_sweep = sweep;
    assign op_addr = sweep ? {33'd0, sweep_set, 3'd0} : hold_addr;
    assign op_way = sweep_way;
    assign mark_all = state == MARK;
    assign cmd_done_d = state == FINISH && !command_wait;

    always @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
            sweep <= 1'b0;
            ways_only <= 1'b0;
            sweep_way <= 2'd0;
            sweep_set <= 6'd0;
            hold_all <= 1'b0;
            hold_line <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (cmd_valid_q && clear_done) begin
                        hold_addr <= cmd_addr_q;
                        sweep <= cmd_op_q != 2'd0;
                        ways_only <= cmd_op_q == 2'd3;
                        sweep_way <= 2'd0;
                        sweep_set <= 6'd0;
                        hold_line <= cmd_op_q == 2'd0;
                        hold_all <= cmd_op_q == 2'd1;
                        if (cmd_op_q == 2'd2) begin
                            state <= DRAIN;
                        end else if (cmd_op_q == 2'd3) begin
                            state <= WAYS;
                        end else begin
                            state <= ISSUE;
                        end
                    end
                end
                DRAIN: begin
                    if (queue_empty && pipeline_empty && !(|entry_open)) begin
                        hold_all <= 1'b1;
                        state <= ISSUE;
                    end
                end
                WAYS: begin
                    if (!disabled_open) begin
                        state <= ISSUE;
                    end
                end
                ISSUE: begin
                    if (skip_way) begin
                        sweep_set <= 6'd0;
                        sweep_way <= sweep_way + 2'd1;
                        if (sweep_way == 2'd3) begin
                            state <= MARK;
                        end
                    end else if (op_issue) begin
                        state <= FLIGHT;
                    end
                end
                FLIGHT: begin
                    if (op_cancel) begin
                        state <= ISSUE;
                    end else if (op_commit) begin
                        if (last_op) begin
                            state <= MARK;
                        end else begin
                            state <= ISSUE;
                            sweep_set <= sweep_set + 6'd1;
                            if (sweep_set == 6'd63) begin
                                sweep_way <= sweep_way + 2'd1;
                            end
                        end
                    end
                end
                MARK: begin
                    state <= FINISH;
                end
                FINISH: begin
                    if (!command_wait) begin
                        state <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (cmd_release_q) begin
                        hold_all <= 1'b0;
                        hold_line <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
