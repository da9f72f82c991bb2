# Clock arrivals before the tree is built
#
# Clocks are ideal until the tree is built, and the generator's pin is the clock root. Every sink gets
# the latency the balanced tree will give it (clock gates too, which are no registers to the timer):
# about 345 ps at a bank's clock pin, and 175 ps more, the mean arrival of the bank's registers, at
# the top's flops (top_cts_9). The port delays count from that same arrival. Only the droop warning
# starts at the root itself, as it will after the tree.

set sink_latency 520
set bank_pin_latency 345

set_clock_latency $sink_latency [get_clocks core_clk]
set_clock_latency 0 [get_pins u_clkgen/clk_out]
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {clkgen l15_bank}} continue
    lappend sinks $pin
}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    lappend sinks [get_pins -of_objects $gate -filter "name == CLK"]
}
set_clock_latency $sink_latency $sinks
set_clock_latency $bank_pin_latency [get_pins -of_objects [get_cells -filter "ref_name == l15_bank"] -filter "name == clk"]
