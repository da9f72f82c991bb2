// Input and output registers of every bank port, and the bank's reset register
module l15_bank_boundary (
    input          clk,
    input          rst_n,
    input          scan_en,

    // ports, inputs
    input          req_valid,
    input  [41:0]  req_addr,
    input  [1:0]   req_word,
    input  [5:0]   req_tag,
    input  [2:0]   req_unit,
    input  [7:0]   ret_grant,
    input          inv_credit,
    input  [7:0]   inv_ack,
    input          miss_credit,
    input          fill_valid,
    input  [2:0]   fill_entry,
    input          fill_beat,
    input  [255:0] fill_data,
    input          cmd_valid,
    input  [1:0]   cmd_op,
    input  [41:0]  cmd_addr,
    input          cmd_release,
    input  [3:0]   cfg_way_disable,
    input          droop_warn,

    // ports, outputs
    output reg         req_credit,
    output reg [7:0]   ret_slot,
    output reg         ret_valid,
    output reg [2:0]   ret_unit,
    output reg [5:0]   ret_tag,
    output reg [127:0] ret_data,
    output reg         inv_valid,
    output reg [41:0]  inv_addr,
    output reg [7:0]   inv_units,
    output reg         miss_valid,
    output reg [41:0]  miss_addr,
    output reg [2:0]   miss_entry,
    output reg         cmd_done,

    // registered inputs to the bank
    output reg         reset_n,
    output reg         req_valid_q,
    output reg [41:0]  req_addr_q,
    output reg [1:0]   req_word_q,
    output reg [5:0]   req_tag_q,
    output reg [2:0]   req_unit_q,
    output reg [7:0]   ret_grant_q,
    output reg         inv_credit_q,
    output reg [7:0]   inv_ack_q,
    output reg         miss_credit_q,
    output reg         fill_valid_q,
    output reg [2:0]   fill_entry_q,
    output reg         fill_beat_q,
    output reg [255:0] fill_data_q,
    output reg         cmd_valid_q,
    output reg [1:0]   cmd_op_q,
    output reg [41:0]  cmd_addr_q,
    output reg         cmd_release_q,
    output reg [3:0]   cfg_way_disable_q,
    output reg         droop_warn_q,

    // output values from the bank, registered here
    input          req_credit_d,
    input  [7:0]   ret_slot_d,
    input          ret_valid_d,
    input  [2:0]   ret_unit_d,
    input  [5:0]   ret_tag_d,
    input  [127:0] ret_data_d,
    input          inv_valid_d,
    input  [41:0]  inv_addr_d,
    input  [7:0]   inv_units_d,
    input          miss_valid_d,
    input  [41:0]  miss_addr_d,
    input  [2:0]   miss_entry_d,
    input          cmd_done_d
);

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // control inputs
    always @(posedge clk) begin
        if (!reset_n) begin
            req_valid_q <= 1'b0;
            ret_grant_q <= 8'd0;
            inv_credit_q <= 1'b0;
            inv_ack_q <= 8'd0;
            miss_credit_q <= 1'b0;
            fill_valid_q <= 1'b0;
            cmd_valid_q <= 1'b0;
            cmd_release_q <= 1'b0;
            cfg_way_disable_q <= 4'd0;
            droop_warn_q <= 1'b0;
        end else begin
            req_valid_q <= req_valid;
            ret_grant_q <= ret_grant;
            inv_credit_q <= inv_credit;
            inv_ack_q <= inv_ack;
            miss_credit_q <= miss_credit;
            fill_valid_q <= fill_valid;
            cmd_valid_q <= cmd_valid;
            cmd_release_q <= cmd_release;
            cfg_way_disable_q <= cfg_way_disable;
            droop_warn_q <= droop_warn;
        end
    end

    // request and command fields
    always @(posedge clk) begin
        req_addr_q <= req_addr;
        req_word_q <= req_word;
        req_tag_q <= req_tag;
        req_unit_q <= req_unit;
        fill_entry_q <= fill_entry;
        fill_beat_q <= fill_beat;
        cmd_op_q <= cmd_op;
        cmd_addr_q <= cmd_addr;
    end

    // fill data, loaded only with a beat
    wire fill_data_clk;

    l15_clock_gate u_fill_data_gate (
        .clk(clk),
        .enable(fill_valid),
        .test_enable(scan_en),
        .gated_clk(fill_data_clk)
    );

    always @(posedge fill_data_clk) begin
        fill_data_q <= fill_data;
    end

    // control outputs
    always @(posedge clk) begin
        if (!reset_n) begin
            req_credit <= 1'b0;
            ret_slot <= 8'd0;
            ret_valid <= 1'b0;
            inv_valid <= 1'b0;
            miss_valid <= 1'b0;
            cmd_done <= 1'b0;
        end else begin
            req_credit <= req_credit_d;
            ret_slot <= ret_slot_d;
            ret_valid <= ret_valid_d;
            inv_valid <= inv_valid_d;
            miss_valid <= miss_valid_d;
            cmd_done <= cmd_done_d;
        end
    end

    // output fields, held between transfers
    always @(posedge clk) begin
        if (ret_valid_d) begin
            ret_unit <= ret_unit_d;
            ret_tag <= ret_tag_d;
        end
        if (inv_valid_d) begin
            inv_addr <= inv_addr_d;
            inv_units <= inv_units_d;
        end
        if (miss_valid_d) begin
            miss_addr <= miss_addr_d;
            miss_entry <= miss_entry_d;
        end
    end

    wire ret_data_clk;

    l15_clock_gate u_ret_data_gate (
        .clk(clk),
        .enable(ret_valid_d),
        .test_enable(scan_en),
        .gated_clk(ret_data_clk)
    );

    always @(posedge ret_data_clk) begin
        ret_data <= ret_data_d;
    end

endmodule
