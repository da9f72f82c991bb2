// Invalidate fan-out from the banks to the texture units.
//
// Each bank has one entry here, returned to it with inv_credit when the entry moves to the shared
// bus. The bus holds one invalidate until every unit it names has accepted it, and a unit with 16
// open invalidates keeps any entry that names it off the bus. The acknowledges that the ports
// route by their FIFOs are registered here next to the banks. An invalidate passes three top
// registers (entry, bus, port valid) and a return word one (column), so every word that a bank
// sent before an invalidate reaches the port first.
module l15_invalidate_fanout (
    input          clk,
    input          rst_n,
    input          scan_en,

    // banks
    input  [7:0]   bank_valid,
    input  [335:0] bank_address,
    input  [63:0]  bank_units,
    output [7:0]   bank_credit,
    output [63:0]  bank_ack,

    // units, ack_bank of unit u at [8*u +: 8]
    input  [7:0]   unit_accept,
    input  [7:0]   unit_full,
    input  [63:0]  unit_ack_bank,
    output [7:0]   unit_start,
    output [41:0]  bus_address,
    output [2:0]   bus_bank
);

    // bank entries
    reg  [7:0]   entry_valid;
    wire [335:0] entry_address;
    wire [63:0]  entry_units;
    reg  [7:0]   entry_eligible;
    wire [7:0]   pick;
    integer      bank;

    always @(*) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            entry_eligible[bank] = entry_valid[bank] & ~|(entry_units[8*bank +: 8] & unit_full);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 8'd0;
        end else begin
            entry_valid <= (entry_valid & ~pick) | bank_valid;
        end
    end

    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : entry_register
            wire       entry_clk;
            reg [41:0] address_q;
            reg [7:0]  units_q;

            l15_clock_gate u_entry_gate (
                .clk(clk),
                .enable(bank_valid[entry]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                address_q <= bank_address[42*entry +: 42];
                units_q <= bank_units[8*entry +: 8];
            end

            assign entry_address[42*entry +: 42] = address_q;
            assign entry_units[8*entry +: 8] = units_q;
        end
    endgenerate

    // shared bus
    reg  [7:0]  pending;
    reg  [7:0]  start_q;
    reg  [41:0] bus_address_q;
    reg  [2:0]  bus_bank_q;
    reg  [7:0]  credit_q;
    wire [7:0]  pending_left = pending & ~unit_accept;
    wire        bus_free = ~|pending_left;
    wire        load = |pick;

    l15_round_robin #(
        .WIDTH(8)
    ) u_arbiter (
        .clk(clk),
        .rst_n(rst_n),
        .request(entry_eligible & {8{bus_free}}),
        .advance(load),
        .grant(pick)
    );

    reg [41:0] picked_address;
    reg [7:0]  picked_units;
    reg [2:0]  picked_bank;

    always @(*) begin
        picked_address = 42'd0;
        picked_units = 8'd0;
        picked_bank = 3'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            picked_address = picked_address | ({42{pick[bank]}} & entry_address[42*bank +: 42]);
            picked_units = picked_units | ({8{pick[bank]}} & entry_units[8*bank +: 8]);
            picked_bank = picked_bank | ({3{pick[bank]}} & bank[2:0]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 8'd0;
            start_q <= 8'd0;
            credit_q <= 8'd0;
        end else begin
            pending <= load ? picked_units : pending_left;
            start_q <= load ? picked_units : 8'd0;
            credit_q <= pick;
        end
    end

    wire bus_clk;

    l15_clock_gate u_bus_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(bus_clk)
    );

    always @(posedge bus_clk) begin
        bus_address_q <= picked_address;
        bus_bank_q <= picked_bank;
    end

    assign bank_credit = credit_q;
    assign unit_start = start_q;
    assign bus_address = bus_address_q;
    assign bus_bank = bus_bank_q;

    // acknowledges to the banks, bit u of bank b from unit u
    reg [63:0] ack_q;
    integer    unit;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_q <= 64'd0;
        end else begin
            for (bank = 0; bank < 8; bank = bank + 1) begin
                for (unit = 0; unit < 8; unit = unit + 1) begin
                    ack_q[8*bank + unit] <= unit_ack_bank[8*unit + bank];
                end
            end
        end
    end

    assign bank_ack = ack_q;

endmodule
