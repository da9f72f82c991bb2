// L2 link end: miss requests, fill beats against credits, command packets
`timescale 1ns / 1ps
module l15_l2_model (
  input logic clk,
  input logic rst_n,
  input logic req_valid,
  input logic [41:0] req_addr,
  input logic [5:0] req_id,
  output logic req_ready,
  output logic fill_valid,
  output logic [5:0] fill_id,
  output logic fill_beat,
  output logic [255:0] fill_data,
  input logic fill_credit,
  output logic cmd_valid,
  output logic [63:0] cmd_data,
  input logic cmd_ready,
  input logic cmd_ack
);
  import l15_tb_pkg::*;
  import l15_model_pkg::fail;
  import l15_model_pkg::get_version;
  import l15_model_pkg::line_word;
  import l15_model_pkg::version;

  typedef struct {
    logic [41:0] addr;
    logic [5:0] id;
    bit beat;
    longint due;
  } beat_t;

  // A beat whose due time is negative waits for fill_hold to drop
  beat_t beats [$];
  bit beat_due [64][2];
  int credits = 0;
  bit cmd_open = 0;
  longint now = 0;

  initial begin
    req_ready = 0;
    fill_valid = 0;
    fill_id = '0;
    fill_beat = 0;
    fill_data = '0;
    cmd_valid = 0;
    cmd_data = '0;
  end

  always @(posedge clk) begin
    int choice;
    int count;
    longint due;
    int unsigned v;
    bit first;
    bit hold;

    now++;
    if (!rst_n) begin
      beats.delete();
      foreach (beat_due[i])
        beat_due[i] = '{0, 0};
      credits = 0;
      cmd_open = 0;
      req_ready <= 0;
      fill_valid <= 0;
      cmd_valid <= 0;
    end else begin

      // Miss requests
      if (fill_credit)
        credits++;
      if (req_valid && req_ready) begin
        version[req_addr] = get_version(req_addr);
        due = now + pick(fill_delay_min, fill_delay_max);
        hold = fill_hold && req_addr == fill_hold_addr;
        if (hold)
          fill_held++;
        first = pick(0, 1) == 1;
        beats.push_back('{req_addr, req_id, first, (hold && fill_hold_beat != int'(!first)) ? -1 : due});
        beats.push_back('{req_addr, req_id, !first, (hold && fill_hold_beat != int'(first)) ? -1 : due + pick(0, 2)});
        beat_due[req_id] = '{1, 1};
      end
      if (!fill_hold)
        foreach (beats[i])
          if (beats[i].due < 0)
            beats[i].due = now;
      req_ready <= pick(1, 100) <= l2_ready_percent;

      // Fill beats carry the line as it is when each beat is sent
      fill_valid <= 0;
      if (credits > 0) begin
        count = 0;
        foreach (beats[i])
          if (beats[i].due >= 0 && beats[i].due <= now)
            count++;
        if (count > 0) begin
          choice = pick(0, count - 1);
          foreach (beats[i])
            if (beats[i].due >= 0 && beats[i].due <= now) begin
              if (choice == 0) begin
                if (!beat_due[beats[i].id][beats[i].beat])
                  fail($sformatf("L2 model would send beat %0d of id %0d, which has no request open", beats[i].beat,
                                 beats[i].id));
                beat_due[beats[i].id][beats[i].beat] = 0;
                v = get_version(beats[i].addr);
                fill_valid <= 1;
                fill_id <= beats[i].id;
                fill_beat <= beats[i].beat;
                fill_data <= {line_word(beats[i].addr, v, {beats[i].beat, 1'b1}),
                              line_word(beats[i].addr, v, {beats[i].beat, 1'b0})};
                credits--;
                beats.delete(i);
                break;
              end
              choice--;
            end
        end
      end

      // Commands, one open at a time
      if (cmd_ack)
        cmd_open = 0;
      if (cmd_valid && cmd_ready) begin
        void'(command_queue.pop_front());
        cmd_valid <= 0;
        cmd_open = 1;
      end else if (!cmd_valid && !cmd_open && command_queue.size() > 0) begin
        cmd_valid <= 1;
        cmd_data <= command_queue[0];
      end
    end
  end

endmodule
