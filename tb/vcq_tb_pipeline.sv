// ==================================================================
// vcq_tb_pipeline.sv    Invalidation pipeline model of the testbench
// ==================================================================

`timescale 1ns/1ps

module vcq_tb_pipeline (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         iss_valid,
  output logic         iss_ready,
  input  logic [127:0] iss_cmd,
  input  logic [4:0]   iss_tag,
  output logic         ack_valid,
  output logic [4:0]   ack_tag
);

  import vcq_bench_pkg::*;

  // ================================================================
  // Settings
  // ================================================================

  int  ready_percent = 100;
  bit  ready_low     = 1'b0;
  int  delay_min     = 8;
  int  delay_max     = 20;
  bit  hold          = 1'b0;
  int  delay_by_address [logic [63:0]];
  longint ready_low_from = -1;
  longint ready_low_to   = -1;

  // A delay of NEVER keeps the tag until release or retime
  localparam int     NEVER     = -1;
  localparam longint FAR_FUTURE = 64'h0000_0100_0000_0000;

  vcq_tb_random random;

  // ================================================================
  // State
  // ================================================================

  longint cycle     = 0;
  int     pending_tag [$];
  longint pending_due [$];
  int     inject_tag  [$];
  longint inject_at   [$];
  int     acks_sent = 0;
  int     transfers = 0;

  // Written only by the falling-edge process; the shared reset cuts
  // the outputs at once
  bit         drive_ready = 1'b0;
  bit         drive_ack   = 1'b0;
  logic [4:0] drive_tag   = 5'd0;

  assign iss_ready = drive_ready && reset_n;
  assign ack_valid = drive_ack && reset_n;
  assign ack_tag   = drive_tag;

  initial
    random = new(64'd7);

  function void reseed(int seed);
    random = new(longint'(seed) * 3 + 11);
  endfunction

  function int pending();
    return pending_tag.size() + inject_tag.size();
  endfunction

  function void clear();
    due_by_tag.delete();
    pending_tag.delete();
    pending_due.delete();
    inject_tag.delete();
    inject_at.delete();
  endfunction

  // An acknowledgement presented at the edge numbered at_cycle
  function void inject(int tag, longint at_cycle);
    inject_tag.push_back(tag);
    inject_at.push_back(at_cycle);
  endfunction

  // Every tag held back is acknowledged from the next edge on
  function void release_all();
    foreach (pending_due[i])
      if (pending_due[i] >= FAR_FUTURE)
        pending_due[i] = cycle + 1;
  endfunction

  // Moves the due edge of a tag, now or when it transfers
  longint due_by_tag [int];

  function void retime(int tag, longint due);
    foreach (pending_tag[i])
      if (pending_tag[i] == tag) begin
        pending_due[i] = due;
        return;
      end
    due_by_tag[tag] = due;
  endfunction

  // ================================================================
  // Edge
  // ================================================================

  always @(posedge clk) begin
    int delay;
    cycle++;
    if (!reset_n) begin
      clear();
    end else if (iss_valid && iss_ready) begin
      transfers++;
      if (delay_by_address.exists(iss_cmd[127:64]))
        delay = delay_by_address[iss_cmd[127:64]];
      else
        delay = random.range(delay_min, delay_max);
      pending_tag.push_back(int'(iss_tag));
      if (due_by_tag.exists(int'(iss_tag))) begin
        pending_due.push_back(due_by_tag[int'(iss_tag)]);
        due_by_tag.delete(int'(iss_tag));
      end else begin
        pending_due.push_back(delay == NEVER ? FAR_FUTURE : cycle + longint'(delay));
      end
    end
  end

  // The next edge's acknowledgement and ready are chosen half a cycle
  // ahead, so that a run can still place an acknowledgement there
  function int choose_injected(longint target);
    foreach (inject_at[i])
      if (inject_at[i] == target)
        return i;
    return -1;
  endfunction

  function int choose_pending(longint target);
    int chosen;
    chosen = -1;
    foreach (pending_due[i])
      if (pending_due[i] <= target && (chosen < 0 || pending_due[i] < pending_due[chosen]))
        chosen = i;
    return chosen;
  endfunction

  always @(negedge clk) begin
    int injected;
    int due;
    injected    = reset_n ? choose_injected(cycle + 1) : -1;
    due         = (reset_n && !hold && injected < 0) ? choose_pending(cycle + 1) : -1;
    drive_ack   = injected >= 0 || due >= 0;
    drive_tag   = injected >= 0 ? 5'(inject_tag[injected]) : due >= 0 ? 5'(pending_tag[due]) : 5'd0;
    drive_ready = reset_n && !ready_low && !(cycle + 1 >= ready_low_from && cycle + 1 <= ready_low_to)
                  && random.chance(ready_percent);
    if (injected >= 0) begin
      inject_tag.delete(injected);
      inject_at.delete(injected);
    end
    if (due >= 0) begin
      pending_tag.delete(due);
      pending_due.delete(due);
      acks_sent++;
    end
  end

  always @(negedge reset_n)
    clear();

endmodule
