// Test clock mux at the generator output.
//
// The kit has no mux or clock mux cell, so the mux is one AO22 with an inverter on the select.
// test_mode is static in each mode and is set before either clock starts, so no glitch-free
// switch is needed. Fixed kit cells keep the structure out of synthesis, give the clock tree
// a named cell to start from, and let case analysis on test_mode pick one arc.
module l15_clock_mux (
    input  functional_clk,
    input  test_clk,
    input  test_mode,
    output clk
);

    wire functional_select;

    INVx2_ASAP7_75t_R u_select_inverter (
        .A(test_mode),
        .Y(functional_select)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1(functional_clk),
        .A2(functional_select),
        .B1(test_clk),
        .B2(test_mode),
        .Y(clk)
    );

endmodule
