// Texture unit: request issue, return FIFO with credits, invalidate acknowledge
`timescale 1ns / 1ps
module l15_tu_model #(
  parameter int UNIT = 0
) (
  input logic clk,
  input logic rst_n,
  output logic req_valid,
  output logic [41:0] req_addr,
  output logic [1:0] req_word,
  output logic [5:0] req_tag,
  input logic req_ready,
  input logic ret_valid,
  output logic ret_credit,
  input logic inv_valid,
  output logic inv_ready,
  output logic inv_ack
);
  import l15_tb_pkg::*;

  bit started = 0;
  int unadvertised = 0;
  int gap = 0;
  longint now = 0;
  longint drain_time [$];
  longint ack_time [$];

  initial begin
    req_valid = 0;
    req_addr = '0;
    req_word = '0;
    req_tag = '0;
    ret_credit = 0;
    inv_ready = 0;
    inv_ack = 0;
  end

  always @(posedge clk) begin
    now++;
    if (!rst_n) begin
      started = 0;
      unadvertised = credit_limit[UNIT];
      gap = 0;
      drain_time.delete();
      ack_time.delete();
      req_valid <= 0;
      ret_credit <= 0;
      inv_ready <= 0;
      inv_ack <= 0;
    end else begin

      // Request, held steady until accepted
      if (req_valid && req_ready) begin
        void'(request_queue[UNIT].pop_front());
        gap = pick(0, request_gap[UNIT]);
      end
      if (!req_valid || req_ready) begin
        if (gap > 0) begin
          gap--;
          req_valid <= 0;
        end else begin
          req_valid <= request_queue[UNIT].size() > 0;
          if (request_queue[UNIT].size() > 0) begin
            req_addr <= request_queue[UNIT][0].addr;
            req_word <= request_queue[UNIT][0].word;
            req_tag <= request_queue[UNIT][0].tag;
          end
        end
      end

      // Return FIFO and credits
      if (ret_valid)
        drain_time.push_back(now + pick(0, drain_delay[UNIT]));
      if (drain_time.size() > 0 && drain_time[0] <= now) begin
        void'(drain_time.pop_front());
        unadvertised++;
      end
      if (req_ready)
        started = 1;
      ret_credit <= 0;
      if (started && !credit_hold[UNIT] && unadvertised > 0) begin
        ret_credit <= 1;
        unadvertised--;
      end

      // Invalidates, acknowledged in acceptance order
      if (inv_valid && inv_ready)
        ack_time.push_back(now + pick(0, ack_delay[UNIT]));
      inv_ack <= 0;
      if (!ack_hold[UNIT] && ack_time.size() > 0 && ack_time[0] <= now) begin
        void'(ack_time.pop_front());
        inv_ack <= 1;
      end
      inv_ready <= pick(1, 100) <= inv_ready_percent[UNIT];
    end
  end

endmodule
