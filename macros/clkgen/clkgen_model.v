// Behavioural model of the clock generator.
//
// While rst_n is low, and from its release until lock, clk_out follows ref_clk. cfg is captured at
// the first ref_clk rising edge with rst_n high, and lock rises LOCK_CYCLES reference cycles
// later. clk_out then switches, while low, to a 1.111 ns clock of its own, and switches back the
// same way when rst_n falls. Droop is driven from l15_clkgen_pkg.
`timescale 1ps / 1ps

module clkgen (
    input         ref_clk,
    input         rst_n,
    input  [15:0] cfg,
    output reg    clk_out,
    output reg    lock,
    output reg    droop
);

    import l15_clkgen_pkg::*;

    localparam integer LOCK_CYCLES = 16;
    localparam integer HIGH_PS = 556;
    localparam integer LOW_PS = 555;
    localparam time CFG_SETUP_PS = 250;
    localparam time CFG_HOLD_PS = 80;
    localparam time RESET_SETUP_PS = 250;
    localparam time RESET_HOLD_PS = 80;
    localparam time DROOP_WINDOW_PS = 150;

    // reset, settings and lock on the reference clock
    reg        running;
    reg [4:0]  lock_count;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [15:0] settings;
    /* verilator lint_on UNUSEDSIGNAL */
    time       cfg_changed_at;
    time       settings_taken_at;

    initial begin
        running = 1'b0;
        lock = 1'b0;
        lock_count = 5'd0;
        cfg_changed_at = 0;
        settings_taken_at = 0;
    end

    always @(cfg) begin
        cfg_changed_at = $time;
        if (running && (lock_count == 5'd0) && ($time - settings_taken_at < CFG_HOLD_PS)) begin
            $error("clkgen: cfg changed %0d ps after capture, hold is %0d ps",
                   $time - settings_taken_at, CFG_HOLD_PS);
        end
    end

    // reset release against ref_clk
    // Only the rise of rst_n is checked. Its fall clears the generator at once, so an assertion near
    // a ref_clk edge only decides which edge first sees it, and the minimum low time of four reference
    // cycles allows for either. A release in the same time step as an edge, after it, counts as
    // launched by that edge from a flop without delay, and its hold is left to timing analysis.
    time reference_rose_at;
    time reset_released_at;
    bit  reference_seen;

    initial begin
        reference_rose_at = 0;
        reset_released_at = 0;
        reference_seen = 1'b0;
    end

    always @(posedge ref_clk) begin
        reference_rose_at = $time;
        reference_seen = 1'b1;
        if (rst_n === 1'b1 && $time - reset_released_at < RESET_SETUP_PS) begin
            $error("clkgen: rst_n released %0d ps before a ref_clk edge, setup is %0d ps",
                   $time - reset_released_at, RESET_SETUP_PS);
        end
    end

    always @(posedge rst_n) begin
        reset_released_at = $time;
        if (reference_seen && $time != reference_rose_at && $time - reference_rose_at < RESET_HOLD_PS) begin
            $error("clkgen: rst_n released %0d ps after a ref_clk edge, hold is %0d ps",
                   $time - reference_rose_at, RESET_HOLD_PS);
        end
    end

    always @(posedge ref_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            lock_count <= 5'd0;
            lock <= 1'b0;
        end else if (!running) begin
            if ($time - cfg_changed_at < CFG_SETUP_PS) begin
                $error("clkgen: cfg changed %0d ps before capture, setup is %0d ps",
                       $time - cfg_changed_at, CFG_SETUP_PS);
            end
            running <= 1'b1;
            settings <= cfg;
            captured_cfg = cfg;
            settings_taken_at <= $time;
        end else if (lock_count != LOCK_CYCLES[4:0] - 5'd1) begin
            lock_count <= lock_count + 5'd1;
        end else begin
            lock <= 1'b1;
        end
    end

    // output clock
    time last_rise;
    int  stretch_left;

    initial begin
        clk_out = 1'b0;
        droop = 1'b0;
        last_rise = 0;
        stretch_left = 0;
        forever begin
            if (!lock) begin
                // bypass, switched in only while both clocks are low
                wait (ref_clk == 1'b0);
                while (!lock) begin
                    clk_out = ref_clk;
                    @(ref_clk or lock);
                end
                wait (ref_clk == 1'b0);
                clk_out = 1'b0;
                #(LOW_PS);
            end else begin
                clk_out = 1'b1;
                last_rise = $time;
                droop_step();
                if (stretch_left != 0) begin
                    stretch_left = stretch_left - 1;
                    #(HIGH_PS + l15_clkgen_pkg::stretch_ps / 2);
                    clk_out = 1'b0;
                    #(LOW_PS + l15_clkgen_pkg::stretch_ps - l15_clkgen_pkg::stretch_ps / 2);
                end else begin
                    #(HIGH_PS);
                    clk_out = 1'b0;
                    #(LOW_PS);
                end
            end
        end
    end

    // droop follows the request at a rising edge, delayed inside the window after it
    task droop_step;
        begin
            if (l15_clkgen_pkg::droop_request != droop) begin
                if (!droop) begin
                    stretch_left = 3;
                end
                fork
                    begin
                        #(l15_clkgen_pkg::droop_delay_ps);
                        droop = ~droop;
                    end
                join_none
            end
        end
    endtask

    always @(droop) begin
        if ($time - last_rise > DROOP_WINDOW_PS) begin
            $error("clkgen: droop changed %0d ps after the clk_out edge, window is %0d ps",
                   $time - last_rise, DROOP_WINDOW_PS);
        end
    end

endmodule
