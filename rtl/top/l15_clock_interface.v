// Clock generator interface: test clock mux, reset and lock synchronizers, reset relay, droop
// register and the generator settings register.
module l15_clock_interface (
    input         generator_clk,
    input         test_clk,
    input         test_mode,
    input         scan_en,
    output        core_clk,

    // resets
    input         rst_n,
    output        core_reset_n,
    output [7:0]  bank_reset_n,

    // generator status
    input         lock,
    output        locked,
    input         droop,
    output        droop_warn,

    // settings
    input         settings_write,
    input  [15:0] settings_data,
    output [15:0] settings
);

    l15_clock_mux u_clock_mux (
        .functional_clk(generator_clk),
        .test_clk(test_clk),
        .test_mode(test_mode),
        .clk(core_clk)
    );

    // reset synchronizer and relay
    wire reset_sync_n;
    reg  core_reset_q;

    l15_sync2 u_reset_sync (
        .clk(core_clk),
        .data_in(rst_n),
        .data_out(reset_sync_n)
    );

    always @(posedge core_clk) begin
        core_reset_q <= reset_sync_n;
    end

    assign core_reset_n = core_reset_q;

    // lock synchronizer
    l15_sync2 u_lock_sync (
        .clk(core_clk),
        .data_in(lock),
        .data_out(locked)
    );

    // The first droop register is on the balanced tree and captures the warning of the same
    // generator edge, which settles 150 ps after that edge and well before this register's clock.
    // It drives the eight banks' boundary registers directly over one net that the flow buffers.
    // The farthest bank is about 950 um away, well within a cycle, and a relay would cost the stall
    // a cycle.
    reg droop_sample;

    always @(posedge core_clk) begin
        droop_sample <= droop;
    end

    assign droop_warn = droop_sample;

    // reset relays, one near each bank
    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : relay
            l15_relay_register u_reset_relay (
                .clk(core_clk),
                .data_in(reset_sync_n),
                .data_out(bank_reset_n[bank])
            );
        end
    endgenerate

    // generator settings, taken by the generator only as it leaves reset
    wire        settings_clk;
    reg  [15:0] settings_q;

    l15_clock_gate u_settings_gate (
        .clk(core_clk),
        .enable(settings_write | ~core_reset_q),
        .test_enable(scan_en),
        .gated_clk(settings_clk)
    );

    always @(posedge settings_clk) begin
        if (!core_reset_q) begin
            settings_q <= 16'd0;
        end else begin
            settings_q <= settings_data;
        end
    end

    assign settings = settings_q;

endmodule
