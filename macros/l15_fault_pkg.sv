// Fault hook of the tag SRAM model, set by a testbench
package l15_fault_pkg;

    // a rising edge of tag_flip_enable flips one stored bit
    bit tag_flip_enable = 1'b0;
    bit [5:0] tag_flip_set = 6'd0;
    bit [7:0] tag_flip_bit = 8'd0;

endpackage
