// Clock generator black box, ports only. Its views are the macro's LEF and Liberty.
(* blackbox *)
module clkgen (
    input         ref_clk,
    input         rst_n,
    input  [15:0] cfg,
    output        clk_out,
    output        lock,
    output        droop
);

endmodule
