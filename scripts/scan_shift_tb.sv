// Shift bench for the netlist: random bits into every scan_in, and the delay and polarity seen at scan_out
`timescale 1ns / 1ps

module scan_shift_tb;
    localparam int CHAINS = `CHAINS;
    localparam int LONGEST = `LONGEST;
    localparam int WINDOW = 256;
    localparam int CYCLES = LONGEST + WINDOW;

    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] applied [CYCLES];
    logic [CHAINS-1:0] observed [CYCLES];

    `DUT dut (
        .`CLOCK(clock),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .rst_n(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Shift
    // scan_out is sampled with the clock low, before the next bit is applied, so a chain of N flops gives
    // back the bit applied N cycles earlier.
    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            observed[cycle] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                applied[cycle][chain] = 1'($urandom_range(1));
            end
            scan_in = applied[cycle];
            #5 clock = 1'b1;
            #5 clock = 1'b0;
        end

        // Delay and polarity of each chain
        // The first delay at which a whole window of random bits matches, true or inverted, is the chain's.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int found;
            int inverted;
            found = -1;
            inverted = 0;
            for (int delay = 1; delay <= LONGEST && found < 0; delay++) begin
                int same;
                same = 0;
                for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
                    if (observed[bit_index + delay][chain] == applied[bit_index][chain]) same++;
                end
                if (same == WINDOW) begin
                    found = delay;
                end else if (same == 0) begin
                    found = delay;
                    inverted = 1;
                end
            end
            $display("scan: chain %0d delay %0d inverted %0d", chain, found, inverted);
        end
        $display("scan: done after %0d cycles", CYCLES);
        $finish;
    end
endmodule
