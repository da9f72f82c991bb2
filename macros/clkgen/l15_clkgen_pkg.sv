// Controls of the clock generator model, written by the testbench.
package l15_clkgen_pkg;

    // droop rises at the next clk_out rising edge after this is set, and falls at the first
    // rising edge after it is cleared
    bit droop_request = 1'b0;

    // delay of each droop change after its clk_out rising edge, 0 to 150 ps
    int unsigned droop_delay_ps = 150;

    // added to each of the three clk_out cycles that follow the rise of droop
    int unsigned stretch_ps = 200;

    // settings taken at the last capture, read only
    bit [15:0] captured_cfg = 16'h0000;

endpackage
