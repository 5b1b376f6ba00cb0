`timescale 1ns/1ps

module link_peer #(
  parameter int LINK = 0
) (
  input logic clk,
  input logic rst_n,
  input logic armed,
  input logic [3:0] enable,
  input logic trace,
  input logic [63:0] cycle,
  output logic rx_valid,
  output logic rx_first,
  output logic rx_last,
  output logic [63:0] rx_data,
  input logic rx_ready,
  input logic tx_valid,
  input logic tx_first,
  input logic tx_last,
  input logic [63:0] tx_data,
  output logic tx_ready
);

  // words as {first, last, data}, offered to the engine with the head on the port
  logic [65:0] offer_q[$];
  int gap_pct = 0;
  logic presenting = 0;
  logic offer_taken = 0;

  // with the rail off the stack outputs carry noise
  logic powered = 1;

  // segments taken from the engine, words flat with one size and first-word cycle each
  logic [63:0] segment_word_q[$];
  int segment_size_q[$];
  longint segment_cycle_q[$];
  longint segment_end_q[$];
  // a segment whose final word came without last is cut
  logic segment_cut_q[$];
  int segments_cut = 0;
  logic [63:0] assembly[$];
  longint assembly_cycle = 0;
  logic assembly_open = 0;
  int tx_ready_pct = 100;
  // the stack stops taking words once this many have come from the engine
  longint tx_hold_at = -1;
  int errors = 0;

  // headers the engine took, for credit delivered
  logic [63:0] header_q[$];
  // segments the engine took whole, as header, first cycle and last cycle
  logic [63:0] taken_header_q[$];
  longint taken_first_q[$];
  longint taken_last_q[$];
  logic [63:0] taken_open_header = 0;
  longint taken_open_cycle = 0;
  // headers from the engine, as they arrive
  logic [63:0] engine_header_q[$];

  longint words_to_engine = 0;
  longint words_from_engine = 0;
  longint last_to_engine_cycle = 0;
  // longest run of cycles with no word to offer, cleared by the test
  int idle_run = 0;
  int longest_idle = 0;

  // trace assembly
  logic [63:0] rx_trace_words[$];
  logic rx_trace_headless = 0;
  logic [63:0] tx_trace_words[$];

  // judged only after the first reset and while this link is powered
  function automatic logic active();
    return armed && enable[LINK];
  endfunction

  initial begin
    rx_valid = 0;
    rx_first = 0;
    rx_last = 0;
    rx_data = 0;
    tx_ready = 0;
  end

  function automatic string words_text(input logic [63:0] words[$]);
    string text = "";
    foreach (words[i])
      text = {text, $sformatf(" %016h", words[i])};
    return text;
  endfunction

  function automatic void flush_rx_trace(input logic cut);
    if (rx_trace_words.size() > 0 && trace)
      $display("TRACE %0d %s %0d%s", cycle, (cut || rx_trace_headless) ? "RXCUT" : "RXSEG", LINK, words_text(rx_trace_words));
    rx_trace_words = {};
    rx_trace_headless = 0;
  endfunction

  function automatic void report(input string message);
    errors++;
    if (errors <= 5)
      $display("ERROR cycle %0d: link %0d: %s", cycle, LINK, message);
  endfunction

  function automatic void assemble(input logic first, input logic last, input logic [63:0] data);
    if (first) begin
      if (assembly_open)
        report($sformatf("segment %h ended without last", assembly[0]));
      assembly = {};
      assembly_open = 1;
      assembly_cycle = cycle;
    end else if (!assembly_open) begin
      report($sformatf("word %h without first", data));
      return;
    end
    assembly.push_back(data);
    if (last || (assembly[0][41:37] != 0 && assembly.size() == int'(assembly[0][41:37]) + 1)) begin
      foreach (assembly[i])
        segment_word_q.push_back(assembly[i]);
      segment_size_q.push_back(assembly.size());
      segment_cycle_q.push_back(assembly_cycle);
      segment_end_q.push_back(cycle);
      segment_cut_q.push_back(!last);
      if (!last)
        segments_cut++;
      assembly_open = 0;
    end
  endfunction

  // payload words of a segment that the engine has begun at address start and not ended, for its CPort
  function automatic int open_payload(input int cport, input logic [47:0] start);
    if (!assembly_open || int'(assembly[0][63:58]) != cport || assembly.size() < 2 || assembly[1][47:0] != start)
      return 0;
    return assembly.size() - 1;
  endfunction

  // a segment the engine was sending when it was reset is gone
  function automatic void cut();
    assembly_open = 0;
    assembly = {};
  endfunction

  // engine reset cuts whatever the port was carrying
  always @(negedge rst_n) begin
    if (active()) begin
      flush_rx_trace(1);
      rx_trace_headless = presenting && !offer_q[0][65];
      tx_trace_words = {};
    end
  end

  // sample at the edge
  always @(posedge clk) begin
    if (powered && presenting && rx_valid && rx_ready) begin
      offer_taken = 1;
      words_to_engine++;
      last_to_engine_cycle = cycle;
      if (active()) begin
        if (rx_first) begin
          flush_rx_trace(1);
          header_q.push_back(rx_data);
          taken_open_header = rx_data;
          taken_open_cycle = cycle;
        end else if (rx_trace_words.size() == 0) begin
          rx_trace_headless = 1;
        end
        rx_trace_words.push_back(rx_data);
        if (rx_last) begin
          flush_rx_trace(0);
          taken_header_q.push_back(taken_open_header);
          taken_first_q.push_back(taken_open_cycle);
          taken_last_q.push_back(cycle);
        end
      end
    end
    if (active() && powered && rst_n && tx_valid && tx_ready) begin
      assemble(tx_first, tx_last, tx_data);
      words_from_engine++;
      if (tx_first)
        engine_header_q.push_back(tx_data);
      if (tx_first)
        tx_trace_words = {};
      tx_trace_words.push_back(tx_data);
      if (tx_last) begin
        if (trace)
          $display("TRACE %0d TXSEG %0d%s", cycle, LINK, words_text(tx_trace_words));
        tx_trace_words = {};
      end else if (tx_trace_words[0][41:37] != 0 && tx_trace_words.size() == int'(tx_trace_words[0][41:37]) + 1) begin
        if (trace)
          $display("TRACE %0d TXCUT %0d%s", cycle, LINK, words_text(tx_trace_words));
        tx_trace_words = {};
      end
    end
  end

  // drive between edges
  always @(negedge clk) begin
    if (offer_taken) begin
      void'(offer_q.pop_front());
      offer_taken = 0;
      presenting = 0;
    end
    if (!powered) begin
      presenting = 0;
      rx_valid = 1'($urandom);
      rx_first = 1'($urandom);
      rx_last = 1'($urandom);
      rx_data = {$urandom, $urandom};
      tx_ready = 1'($urandom);
    end else begin
      if (!presenting && offer_q.size() > 0 && $urandom_range(99) >= gap_pct)
        presenting = 1;
      idle_run = offer_q.size() == 0 ? idle_run + 1 : 0;
      if (idle_run > longest_idle)
        longest_idle = idle_run;
      if (presenting) begin
        rx_valid = 1;
        rx_first = offer_q[0][65];
        rx_last = offer_q[0][64];
        rx_data = offer_q[0][63:0];
      end else begin
        rx_valid = 0;
        rx_first = 0;
        rx_last = 0;
      end
      tx_ready = $urandom_range(99) < tx_ready_pct;
      if (tx_hold_at >= 0 && words_from_engine >= tx_hold_at)
        tx_ready = 0;
    end
  end

endmodule
