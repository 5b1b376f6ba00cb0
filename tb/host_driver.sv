`timescale 1ns/1ps

module host_driver (
  input logic clk,
  input logic rst_n,
  input logic armed,
  input logic trace,
  input logic [63:0] cycle,
  output logic wq_valid,
  output logic [127:0] wq_entry,
  input logic wq_ready,
  input logic [3:0] wq_space,
  input logic wq_evt_valid,
  output logic wq_evt_ready,
  input logic [31:0] wq_evt_data
);

  // sends wait for wq_space of their link, other entries go first
  logic [127:0] send_q[4][$];
  logic [127:0] other_q[$];
  int evt_ready_pct = 100;

  logic [127:0] accepted_q[$];
  longint accepted_cycle_q[$];
  logic [31:0] event_q[$];
  longint event_cycle_q[$];

  logic presenting = 0;
  logic taken = 0;
  int from_queue = 0;
  int next_link = 0;
  longint offered_cycle = 0;
  longint longest_wait = 0;
  logic [3:0] last_space = 0;
  logic space_known = 0;

  initial begin
    wq_valid = 0;
    wq_entry = 0;
    wq_evt_ready = 0;
  end

  function automatic int pending();
    int count = other_q.size();
    for (int link = 0; link < 4; link++)
      count += send_q[link].size();
    return count;
  endfunction

  // a reset of the engine withdraws every entry, the one on the port included
  function automatic void clear();
    other_q = {};
    for (int link = 0; link < 4; link++)
      send_q[link] = {};
    presenting = 0;
    taken = 0;
    wq_valid = 0;
  endfunction

  always @(posedge clk) begin
    if (presenting && wq_valid && wq_ready) begin
      taken = 1;
      if (cycle - offered_cycle > longest_wait)
        longest_wait = cycle - offered_cycle;
      if (armed) begin
        accepted_q.push_back(wq_entry);
        accepted_cycle_q.push_back(cycle);
        if (trace)
          $display("TRACE %0d ENTRY %032h", cycle, wq_entry);
      end
    end
    if (armed && wq_evt_valid && wq_evt_ready) begin
      event_q.push_back(wq_evt_data);
      event_cycle_q.push_back(cycle);
      if (trace)
        $display("TRACE %0d EVENT %08h", cycle, wq_evt_data);
    end
    if (armed && rst_n) begin
      if (trace && (!space_known || wq_space != last_space))
        $display("TRACE %0d SPACE %1h", cycle, wq_space);
      last_space = wq_space;
      space_known = 1;
    end else begin
      space_known = 0;
    end
  end

  always @(negedge clk) begin
    if (taken) begin
      taken = 0;
      presenting = 0;
      if (from_queue < 0)
        void'(other_q.pop_front());
      else
        void'(send_q[from_queue].pop_front());
    end

    if (!presenting) begin
      if (other_q.size() > 0) begin
        presenting = 1;
        from_queue = -1;
        wq_entry = other_q[0];
      end else begin
        for (int step = 0; step < 4 && !presenting; step++) begin
          int link;
          link = (next_link + step) % 4;
          if (send_q[link].size() > 0 && wq_space[link]) begin
            presenting = 1;
            from_queue = link;
            wq_entry = send_q[link][0];
            next_link = (link + 1) % 4;
          end
        end
      end
      if (presenting)
        offered_cycle = cycle;
    end
    wq_valid = presenting;
    wq_evt_ready = $urandom_range(99) < evt_ready_pct;
  end

endmodule
