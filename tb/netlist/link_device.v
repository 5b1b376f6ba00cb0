`timescale 1ns/1ps

module link_device #(
  parameter integer LINK = 0,
  parameter integer CONNECTIONS = 4
) (
  input clk,
  input armed,
  input powered,
  output reg rx_valid,
  output reg rx_first,
  output reg rx_last,
  output reg [63:0] rx_data,
  input rx_ready,
  input tx_valid,
  input tx_first,
  input tx_last,
  input [63:0] tx_data,
  output reg tx_ready
);

  localparam integer OFFER_DEPTH = 256;
  localparam integer SEGMENT_WORDS = 8;
  localparam integer CONFIG_WORDS = 64;

  // offered words, {first, last, data}
  reg [65:0] offer [0:OFFER_DEPTH-1];
  integer offer_head = 0;
  integer offer_tail = 0;

  // traffic to the engine
  integer cport [0:CONNECTIONS-1];
  integer planned [0:CONNECTIONS-1];
  integer sent_words [0:CONNECTIONS-1];
  integer device_seq [0:CONNECTIONS-1];
  integer credit_granted [0:CONNECTIONS-1];
  integer next_connection = 0;
  reg generating = 0;

  // traffic from the engine
  integer received_words [0:CONNECTIONS-1];
  integer expected_seq [0:CONNECTIONS-1];
  integer segments_received = 0;
  integer words_to_engine = 0;
  integer words_from_engine = 0;
  reg [63:0] segment [0:31];
  integer segment_length = 0;
  reg segment_open = 0;

  // configuration responses
  reg [63:0] config_word [0:CONFIG_WORDS-1];
  integer config_words = 0;
  integer config_segments = 0;
  integer config_seq = 0;

  integer errors = 0;
  integer index;

  initial begin
    rx_valid = 0;
    rx_first = 0;
    rx_last = 0;
    rx_data = 0;
    tx_ready = 0;
    for (index = 0; index < CONNECTIONS; index = index + 1) begin
      cport[index] = 1 + 9 * index + LINK;
      planned[index] = 0;
      sent_words[index] = 0;
      device_seq[index] = 0;
      credit_granted[index] = 0;
      received_words[index] = 0;
      expected_seq[index] = 0;
    end
  end

  task report;
    input [8*120-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 8)
        $display("ERROR %0t: link %0d: %0s", $realtime, LINK, message);
    end
  endtask

  function integer offer_count;
    input dummy;
    begin
      offer_count = offer_tail - offer_head;
    end
  endfunction

  task push;
    input first;
    input last;
    input [63:0] data;
    begin
      if (offer_tail - offer_head >= OFFER_DEPTH)
        report("offer queue overflow");
      else begin
        offer[offer_tail % OFFER_DEPTH] = {first, last, data};
        offer_tail = offer_tail + 1;
      end
    end
  endtask

  function [63:0] header;
    input [5:0] port;
    input [15:0] seq;
    input [4:0] words;
    input [15:0] credit;
    begin
      header = {port, seq, words, credit, 1'b0, 20'd0};
    end
  endfunction

  // payload words, also known to the memory model
  function [63:0] device_word;
    input [7:0] connection;
    input [15:0] word_index;
    begin
      device_word = {8'hD5, connection, word_index, ~connection, connection ^ word_index[7:0], 16'h600D};
    end
  endfunction

  // credit for the engine's sends
  task grant;
    input integer slot;
    input integer words;
    begin
      push(1'b1, 1'b1, header(cport[slot], 16'd0, 5'd0, words[15:0]));
    end
  endtask

  task plan;
    input integer slot;
    input integer words;
    begin
      planned[slot] = planned[slot] + words;
    end
  endtask

  task config_segment;
    input [15:0] seq;
    input integer count;
    input [64*32-1:0] commands;
    integer word;
    begin
      push(1'b1, count == 0, header(6'd0, seq, count[4:0], 16'd0));
      for (word = 0; word < count; word = word + 1)
        push(1'b0, word == count - 1, commands[64 * word +: 64]);
    end
  endtask

  // segments, round robin over connections with credit
  always @(negedge clk) begin : generate_segments
    integer step;
    integer slot;
    integer word;
    integer connection;
    if (generating && offer_tail - offer_head < OFFER_DEPTH - 2 * SEGMENT_WORDS) begin
      for (step = 0; step < CONNECTIONS; step = step + 1) begin
        slot = (next_connection + step) % CONNECTIONS;
        if (planned[slot] - sent_words[slot] >= SEGMENT_WORDS
            && credit_granted[slot] - sent_words[slot] >= SEGMENT_WORDS) begin
          connection = LINK * 64 + cport[slot];
          push(1'b1, 1'b0, header(cport[slot], device_seq[slot][15:0], SEGMENT_WORDS, 16'd0));
          for (word = 0; word < SEGMENT_WORDS; word = word + 1)
            push(1'b0, word == SEGMENT_WORDS - 1, device_word(connection, sent_words[slot] + word));
          sent_words[slot] = sent_words[slot] + SEGMENT_WORDS;
          device_seq[slot] = device_seq[slot] + 1;
          next_connection = (slot + 1) % CONNECTIONS;
          step = CONNECTIONS;
        end
      end
    end
  end

  // port drive
  always @(negedge clk) begin
    if (!powered) begin
      rx_valid = 1'bx;
      rx_first = 1'bx;
      rx_last = 1'bx;
      rx_data = 64'bx;
      tx_ready = 1'bx;
    end else begin
      if (offer_tail > offer_head) begin
        rx_valid = 1;
        {rx_first, rx_last, rx_data} = offer[offer_head % OFFER_DEPTH];
      end else begin
        rx_valid = 0;
        rx_first = 0;
        rx_last = 0;
      end
      tx_ready = 1;
    end
  end

  task take_segment;
    integer slot;
    integer found;
    integer word;
    reg [5:0] port;
    reg [15:0] seq;
    reg [4:0] words;
    reg [15:0] credit;
    reg [47:0] address;
    integer connection;
    begin
      port = segment[0][63:58];
      seq = segment[0][57:42];
      words = segment[0][41:37];
      credit = segment[0][36:21];
      if (segment_length != words + 1)
        report("segment length differs from its header");
      if (segment[0][20] || segment[0][19:0] != 0)
        report("header with the error bit or reserved bits set");
      if (LINK == 0 && port == 0) begin
        if (seq != config_seq[15:0])
          report("configuration response out of sequence");
        config_seq = config_seq + 1;
        for (word = 1; word < segment_length && config_words < CONFIG_WORDS; word = word + 1) begin
          config_word[config_words] = segment[word];
          config_words = config_words + 1;
        end
        config_segments = config_segments + 1;
      end else begin
        found = -1;
        for (slot = 0; slot < CONNECTIONS; slot = slot + 1)
          if (cport[slot] == port)
            found = slot;
        if (found < 0) begin
          report("segment on a CPort with no traffic");
        end else begin
          credit_granted[found] = credit_granted[found] + credit;
          if (words != 0) begin
            connection = LINK * 64 + port;
            if (seq != expected_seq[found][15:0])
              report("segment lost or out of order: sequence number skips");
            expected_seq[found] = seq + 1;
            for (word = 1; word <= words; word = word + 1) begin
              address = {4'hA, 20'd0, connection[7:0], 16'd0} + 48'd8 * (received_words[found] + word - 1);
              if (segment[word] !== {16'hB7A7, address})
                report("payload word is not the next word of its send buffer");
            end
            received_words[found] = received_words[found] + words;
            segments_received = segments_received + 1;
          end else if (credit == 0) begin
            report("credit-only segment without credit");
          end
        end
      end
    end
  endtask

  // port sampling
  always @(posedge clk) begin
    if (powered && rx_valid === 1'b1 && rx_ready === 1'b1 && offer_tail > offer_head) begin
      offer_head = offer_head + 1;
      words_to_engine = words_to_engine + 1;
    end
    if (armed && powered && tx_valid === 1'b1 && tx_ready === 1'b1) begin
      words_from_engine = words_from_engine + 1;
      if (tx_first === 1'b1) begin
        if (segment_open)
          report("segment ended without last");
        segment_open = 1;
        segment_length = 0;
      end else if (!segment_open) begin
        report("word without first");
      end
      if (segment_open) begin
        if (segment_length < 32)
          segment[segment_length] = tx_data;
        segment_length = segment_length + 1;
        if (tx_last === 1'b1) begin
          segment_open = 0;
          take_segment();
        end
      end
    end
  end

  function integer planned_left;
    input dummy;
    integer slot;
    begin
      planned_left = 0;
      for (slot = 0; slot < CONNECTIONS; slot = slot + 1)
        planned_left = planned_left + planned[slot] - sent_words[slot];
    end
  endfunction

endmodule
