// Request arbiter and crossbar register below one bank's column.
//
// Units whose head request hashes to this bank are picked round-robin while the bank has a
// request credit. A granted unit pops its head one cycle later, so its request bit is ignored in
// the cycle after its grant. The credit count starts at 0 and is filled by the bank after its tag
// clear.
module l15_request_column (
    input          clk,
    input          rst_n,

    // units
    input  [7:0]   unit_request,
    input  [335:0] unit_address,
    input  [15:0]  unit_word,
    input  [47:0]  unit_tag,
    output [7:0]   unit_grant,

    // bank
    input          bank_credit,
    output         bank_valid,
    output [41:0]  bank_address,
    output [1:0]   bank_word,
    output [5:0]   bank_tag,
    output [2:0]   bank_unit,
    output         credit_seen
);

    reg        credit_sample;
    reg        credit_seen_q;
    reg  [3:0] credit_count;
    reg  [7:0] grant_q;

    wire [7:0] eligible = unit_request & ~grant_q & {8{credit_count != 4'd0}};
    wire [7:0] grant;
    wire       granted = |grant;

    l15_round_robin #(
        .WIDTH(8)
    ) u_arbiter (
        .clk(clk),
        .rst_n(rst_n),
        .request(eligible),
        .advance(granted),
        .grant(grant)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_sample <= 1'b0;
            credit_seen_q <= 1'b0;
            credit_count <= 4'd0;
            grant_q <= 8'd0;
        end else begin
            credit_sample <= bank_credit;
            credit_seen_q <= credit_seen_q | credit_sample;
            credit_count <= credit_count + {3'd0, credit_sample} - {3'd0, granted};
            grant_q <= grant;
        end
    end

    // select
    reg [41:0] selected_address;
    reg [1:0]  selected_word;
    reg [5:0]  selected_tag;
    reg [2:0]  selected_unit;
    integer    unit;

    always @(*) begin
        selected_address = 42'd0;
        selected_word = 2'd0;
        selected_tag = 6'd0;
        selected_unit = 3'd0;
        for (unit = 0; unit < 8; unit = unit + 1) begin
            selected_address = selected_address | ({42{grant[unit]}} & unit_address[unit*42 +: 42]);
            selected_word = selected_word | ({2{grant[unit]}} & unit_word[unit*2 +: 2]);
            selected_tag = selected_tag | ({6{grant[unit]}} & unit_tag[unit*6 +: 6]);
            selected_unit = selected_unit | ({3{grant[unit]}} & unit[2:0]);
        end
    end

    // crossbar register
    reg        valid_q;
    reg [41:0] address_q;
    reg [1:0]  word_q;
    reg [5:0]  tag_q;
    reg [2:0]  unit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= granted;
        end
    end

    always @(posedge clk) begin
        address_q <= selected_address;
        word_q <= selected_word;
        tag_q <= selected_tag;
        unit_q <= selected_unit;
    end

    assign unit_grant = grant_q;
    assign bank_valid = valid_q;
    assign bank_address = address_q;
    assign bank_word = word_q;
    assign bank_tag = tag_q;
    assign bank_unit = unit_q;
    assign credit_seen = credit_seen_q;

endmodule
