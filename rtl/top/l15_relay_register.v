// Relay register for a signal that fans out to every bank, one instance per bank.
//
// The relays to the banks are equal by function, and synthesis merges equal flops of its own
// kind. A kit flop is not merged, so the relay is built from one (it has only an inverted
// output, hence the inverter) and placement can put each copy near its bank.
module l15_relay_register (
    input  clk,
    input  data_in,
    output data_out
);

    wire data_in_n;

    INVx1_ASAP7_75t_R u_inverter (
        .A(data_in),
        .Y(data_in_n)
    );

    DFFHQNx1_ASAP7_75t_R u_register (
        .CLK(clk),
        .D(data_in_n),
        .QN(data_out)
    );

endmodule
