// Four-state reset check of l15_top: no control output is unknown once reset has acted
`timescale 1ns / 1ps
module l15_xcheck_tb;

  reg ref_clk;
  reg test_clk;
  reg rst_n;
  reg cg_rst_n;
  integer cycle_count;
  integer failures;
  integer skip_reset;

  wire tu0_req_ready;
  wire tu0_ret_valid;
  wire [127:0] tu0_ret_data;
  wire [5:0] tu0_ret_tag;
  wire tu0_inv_valid;
  wire [41:0] tu0_inv_addr;
  wire tu1_req_ready;
  wire tu1_ret_valid;
  wire [127:0] tu1_ret_data;
  wire [5:0] tu1_ret_tag;
  wire tu1_inv_valid;
  wire [41:0] tu1_inv_addr;
  wire tu2_req_ready;
  wire tu2_ret_valid;
  wire [127:0] tu2_ret_data;
  wire [5:0] tu2_ret_tag;
  wire tu2_inv_valid;
  wire [41:0] tu2_inv_addr;
  wire tu3_req_ready;
  wire tu3_ret_valid;
  wire [127:0] tu3_ret_data;
  wire [5:0] tu3_ret_tag;
  wire tu3_inv_valid;
  wire [41:0] tu3_inv_addr;
  wire tu4_req_ready;
  wire tu4_ret_valid;
  wire [127:0] tu4_ret_data;
  wire [5:0] tu4_ret_tag;
  wire tu4_inv_valid;
  wire [41:0] tu4_inv_addr;
  wire tu5_req_ready;
  wire tu5_ret_valid;
  wire [127:0] tu5_ret_data;
  wire [5:0] tu5_ret_tag;
  wire tu5_inv_valid;
  wire [41:0] tu5_inv_addr;
  wire tu6_req_ready;
  wire tu6_ret_valid;
  wire [127:0] tu6_ret_data;
  wire [5:0] tu6_ret_tag;
  wire tu6_inv_valid;
  wire [41:0] tu6_inv_addr;
  wire tu7_req_ready;
  wire tu7_ret_valid;
  wire [127:0] tu7_ret_data;
  wire [5:0] tu7_ret_tag;
  wire tu7_inv_valid;
  wire [41:0] tu7_inv_addr;
  wire l2_req_valid;
  wire [41:0] l2_req_addr;
  wire [5:0] l2_req_id;
  wire l2_fill_credit;
  wire l2_cmd_ready;
  wire l2_cmd_ack;
  wire link_clk;
  wire [39:0] scan_out;

  l15_top dut (
    .tu0_req_valid(1'b0),
    .tu0_req_addr({42{1'b0}}),
    .tu0_req_word({2{1'b0}}),
    .tu0_req_tag({6{1'b0}}),
    .tu0_req_ready(tu0_req_ready),
    .tu0_ret_valid(tu0_ret_valid),
    .tu0_ret_data(tu0_ret_data),
    .tu0_ret_tag(tu0_ret_tag),
    .tu0_ret_credit(1'b0),
    .tu0_inv_valid(tu0_inv_valid),
    .tu0_inv_addr(tu0_inv_addr),
    .tu0_inv_ready(1'b0),
    .tu0_inv_ack(1'b0),
    .tu1_req_valid(1'b0),
    .tu1_req_addr({42{1'b0}}),
    .tu1_req_word({2{1'b0}}),
    .tu1_req_tag({6{1'b0}}),
    .tu1_req_ready(tu1_req_ready),
    .tu1_ret_valid(tu1_ret_valid),
    .tu1_ret_data(tu1_ret_data),
    .tu1_ret_tag(tu1_ret_tag),
    .tu1_ret_credit(1'b0),
    .tu1_inv_valid(tu1_inv_valid),
    .tu1_inv_addr(tu1_inv_addr),
    .tu1_inv_ready(1'b0),
    .tu1_inv_ack(1'b0),
    .tu2_req_valid(1'b0),
    .tu2_req_addr({42{1'b0}}),
    .tu2_req_word({2{1'b0}}),
    .tu2_req_tag({6{1'b0}}),
    .tu2_req_ready(tu2_req_ready),
    .tu2_ret_valid(tu2_ret_valid),
    .tu2_ret_data(tu2_ret_data),
    .tu2_ret_tag(tu2_ret_tag),
    .tu2_ret_credit(1'b0),
    .tu2_inv_valid(tu2_inv_valid),
    .tu2_inv_addr(tu2_inv_addr),
    .tu2_inv_ready(1'b0),
    .tu2_inv_ack(1'b0),
    .tu3_req_valid(1'b0),
    .tu3_req_addr({42{1'b0}}),
    .tu3_req_word({2{1'b0}}),
    .tu3_req_tag({6{1'b0}}),
    .tu3_req_ready(tu3_req_ready),
    .tu3_ret_valid(tu3_ret_valid),
    .tu3_ret_data(tu3_ret_data),
    .tu3_ret_tag(tu3_ret_tag),
    .tu3_ret_credit(1'b0),
    .tu3_inv_valid(tu3_inv_valid),
    .tu3_inv_addr(tu3_inv_addr),
    .tu3_inv_ready(1'b0),
    .tu3_inv_ack(1'b0),
    .tu4_req_valid(1'b0),
    .tu4_req_addr({42{1'b0}}),
    .tu4_req_word({2{1'b0}}),
    .tu4_req_tag({6{1'b0}}),
    .tu4_req_ready(tu4_req_ready),
    .tu4_ret_valid(tu4_ret_valid),
    .tu4_ret_data(tu4_ret_data),
    .tu4_ret_tag(tu4_ret_tag),
    .tu4_ret_credit(1'b0),
    .tu4_inv_valid(tu4_inv_valid),
    .tu4_inv_addr(tu4_inv_addr),
    .tu4_inv_ready(1'b0),
    .tu4_inv_ack(1'b0),
    .tu5_req_valid(1'b0),
    .tu5_req_addr({42{1'b0}}),
    .tu5_req_word({2{1'b0}}),
    .tu5_req_tag({6{1'b0}}),
    .tu5_req_ready(tu5_req_ready),
    .tu5_ret_valid(tu5_ret_valid),
    .tu5_ret_data(tu5_ret_data),
    .tu5_ret_tag(tu5_ret_tag),
    .tu5_ret_credit(1'b0),
    .tu5_inv_valid(tu5_inv_valid),
    .tu5_inv_addr(tu5_inv_addr),
    .tu5_inv_ready(1'b0),
    .tu5_inv_ack(1'b0),
    .tu6_req_valid(1'b0),
    .tu6_req_addr({42{1'b0}}),
    .tu6_req_word({2{1'b0}}),
    .tu6_req_tag({6{1'b0}}),
    .tu6_req_ready(tu6_req_ready),
    .tu6_ret_valid(tu6_ret_valid),
    .tu6_ret_data(tu6_ret_data),
    .tu6_ret_tag(tu6_ret_tag),
    .tu6_ret_credit(1'b0),
    .tu6_inv_valid(tu6_inv_valid),
    .tu6_inv_addr(tu6_inv_addr),
    .tu6_inv_ready(1'b0),
    .tu6_inv_ack(1'b0),
    .tu7_req_valid(1'b0),
    .tu7_req_addr({42{1'b0}}),
    .tu7_req_word({2{1'b0}}),
    .tu7_req_tag({6{1'b0}}),
    .tu7_req_ready(tu7_req_ready),
    .tu7_ret_valid(tu7_ret_valid),
    .tu7_ret_data(tu7_ret_data),
    .tu7_ret_tag(tu7_ret_tag),
    .tu7_ret_credit(1'b0),
    .tu7_inv_valid(tu7_inv_valid),
    .tu7_inv_addr(tu7_inv_addr),
    .tu7_inv_ready(1'b0),
    .tu7_inv_ack(1'b0),
    .l2_req_valid(l2_req_valid),
    .l2_req_addr(l2_req_addr),
    .l2_req_id(l2_req_id),
    .l2_req_ready(1'b0),
    .l2_fill_valid(1'b0),
    .l2_fill_id(6'b0),
    .l2_fill_beat(1'b0),
    .l2_fill_data(256'b0),
    .l2_fill_credit(l2_fill_credit),
    .l2_cmd_valid(1'b0),
    .l2_cmd_data(64'b0),
    .l2_cmd_ready(l2_cmd_ready),
    .l2_cmd_ack(l2_cmd_ack),
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .cg_rst_n(cg_rst_n),
    .link_clk(link_clk),
    .test_clk(test_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(40'b0),
    .scan_out(scan_out)
  );

  wire [68:0] control = {
    tu0_req_ready,
    tu0_ret_valid,
    tu0_inv_valid,
    tu1_req_ready,
    tu1_ret_valid,
    tu1_inv_valid,
    tu2_req_ready,
    tu2_ret_valid,
    tu2_inv_valid,
    tu3_req_ready,
    tu3_ret_valid,
    tu3_inv_valid,
    tu4_req_ready,
    tu4_ret_valid,
    tu4_inv_valid,
    tu5_req_ready,
    tu5_ret_valid,
    tu5_inv_valid,
    tu6_req_ready,
    tu6_ret_valid,
    tu6_inv_valid,
    tu7_req_ready,
    tu7_ret_valid,
    tu7_inv_valid,
    l2_req_valid,
    l2_fill_credit,
    l2_cmd_ready,
    l2_cmd_ack,
    link_clk,
    scan_out
  };

  initial begin
    ref_clk = 1'b0;
    forever #5 ref_clk = ~ref_clk;
  end

  initial begin
    test_clk = 1'b0;
    forever #5 test_clk = ~test_clk;
  end

  // With +skip_reset rst_n never falls, which must make the check fail
  initial begin
    failures = 0;
    cycle_count = 0;
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset ? 1'b1 : 1'b0;
    cg_rst_n = 1'b0;
    #100;
    cg_rst_n = 1'b1;
    #100;
    rst_n = 1'b1;
    #1200;
    if (failures == 0 && cycle_count > 100)
      $display("XCHECK PASS: %0d cycles after reset with every control output known", cycle_count);
    else
      $display("XCHECK FAIL: %0d cycles checked, %0d with an unknown control output", cycle_count, failures);
    $finish;
  end

  always @(posedge link_clk) begin
    if ($time > 200) begin
      cycle_count = cycle_count + 1;
      if (^control === 1'bx) begin
        failures = failures + 1;
        if (failures <= 5)
          $display("unknown control output at %0t: %b", $time, control);
      end
    end
  end

endmodule
