// ==================================================================
// vcq_tb_fetch.sv    Queue-fetch engine model of the testbench
// ==================================================================

`timescale 1ns/1ps

module vcq_tb_fetch #(
  parameter int QUEUES = 64
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         in_ready,
  input  logic [63:0]  in_full,
  output logic         in_valid,
  output logic [127:0] in_cmd,
  output logic [5:0]   in_queue
);

  import vcq_bench_pkg::*;

  // ================================================================
  // Settings
  // ================================================================

  int  burst_limit  = 4;
  int  gap_percent  = 0;
  bit  paused       = 1'b0;
  bit  ignore_full  = 1'b0;
  bit  enable [QUEUES] = '{default: 1'b1};

  // A turn that keeps to the credit rule has at most four commands
  localparam int TURN_LIMIT = 4;

  vcq_tb_random random;

  // ================================================================
  // State
  // ================================================================

  logic [127:0] list [QUEUES][$];
  int           current     = QUEUES - 1;
  int           burst       = 0;
  bit           offer       = 1'b0;
  logic [127:0] offer_cmd   = 128'd0;
  int           offer_queue = 0;
  longint       offer_cycle = 0;
  longint       cycle       = 0;
  int           accepted    = 0;
  int           accepted_by_queue [QUEUES] = '{default: 0};

  // The port follows the offer from the falling edge; the shared reset
  // cuts in_valid at once
  bit drive_valid = 1'b0;

  assign in_valid = drive_valid && reset_n;
  assign in_cmd   = offer_cmd;
  assign in_queue = 6'(offer_queue);

  // Commands offered at a given edge, ahead of the lists
  logic [127:0] planned_cmd   [longint];
  int           planned_queue [longint];
  int           planned_late = 0;
  int           planned_full = 0;

  initial
    random = new(64'd5);

  function void reseed(int seed);
    random = new(longint'(seed) * 5 + 3);
  endfunction

  function void push(int q, logic [127:0] cmd);
    list[q].push_back(cmd);
  endfunction

  function int waiting(int q);
    return list[q].size() + ((offer && offer_queue == q) ? 1 : 0);
  endfunction

  function bit idle();
    if (offer || planned_cmd.size() > 0)
      return 1'b0;
    for (int q = 0; q < QUEUES; q++)
      if (list[q].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function void flush();
    for (int q = 0; q < QUEUES; q++)
      list[q].delete();
    planned_cmd.delete();
    planned_queue.delete();
  endfunction

  function void plan(longint at_cycle, int q, logic [127:0] cmd);
    planned_cmd[at_cycle]   = cmd;
    planned_queue[at_cycle] = q;
  endfunction

  function int turn_length();
    if (ignore_full || burst_limit < TURN_LIMIT)
      return burst_limit;
    return TURN_LIMIT;
  endfunction

  function bit may_start(int q);
    return ignore_full || !in_full[q];
  endfunction

  // Up to turn_length() commands of one queue, then the next queue in
  // turn. A turn starts only in a cycle in which in_full of its queue
  // is low, and once started it ends whatever the flag does.
  function void pick();
    int q;
    if (paused || offer)
      return;
    if (gap_percent > 0 && random.chance(gap_percent))
      return;
    q = -1;
    if (burst > 0 && burst < turn_length() && enable[current] && list[current].size() > 0)
      q = current;
    else
      for (int step = 1; step <= QUEUES; step++) begin
        int candidate;
        candidate = (current + step) % QUEUES;
        if (enable[candidate] && list[candidate].size() > 0 && may_start(candidate)) begin
          q     = candidate;
          burst = 0;
          break;
        end
      end
    if (q < 0)
      return;
    current     = q;
    burst++;
    offer       = 1'b1;
    offer_cmd   = list[q].pop_front();
    offer_queue = q;
    offer_cycle = cycle + 1;
  endfunction

  // A planned command keeps its cycle, so a planned turn that starts
  // while its queue's flag is high is counted for the run to report
  function void take_planned(int q, logic [127:0] cmd);
    if (q != current || burst == 0 || burst >= TURN_LIMIT) begin
      if (!may_start(q))
        planned_full++;
      burst = 0;
    end
    current     = q;
    burst++;
    offer       = 1'b1;
    offer_cmd   = cmd;
    offer_queue = q;
    offer_cycle = cycle + 1;
  endfunction

  // ================================================================
  // Edge
  // ================================================================

  always @(posedge clk) begin
    cycle++;
    if (reset_n && offer && in_valid && in_ready) begin
      offer = 1'b0;
      accepted++;
      accepted_by_queue[offer_queue]++;
    end
  end

  // The next edge's offer is chosen half a cycle ahead. In reset the
  // engine keeps choosing, so that a command waiting at the release is
  // offered in the first cycle in which its queue's flag is low.
  always @(negedge clk) begin
    if (planned_cmd.exists(cycle + 1)) begin
      if (offer)
        planned_late++;
      else
        take_planned(planned_queue[cycle + 1], planned_cmd[cycle + 1]);
      planned_cmd.delete(cycle + 1);
      planned_queue.delete(cycle + 1);
    end else begin
      pick();
    end
    drive_valid = offer;
  end

  // Reset together with the VCQ: the command being offered is lost
  always @(negedge reset_n) begin
    offer = 1'b0;
    burst = 0;
  end

endmodule
