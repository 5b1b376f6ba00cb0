module rx_drain
  import brayer_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         desc_valid,
  input  logic         desc_deliver,
  input  logic         desc_config,
  input  logic [5:0]   desc_cport,
  input  logic [4:0]   desc_words,
  input  logic [44:0]  desc_addr,
  input  logic         desc_last,
  input  logic         desc_follows,
  input  logic         desc_behind,
  output logic         desc_pop,

  input  logic         reader_valid,
  input  logic         reader_deliver,
  input  logic [4:0]   reader_words,
  output logic         reader_advance,

  output logic         read_valid,
  input  logic         read_ready,
  output logic         skip,
  input  logic         read_data_valid,
  input  logic [63:0]  read_data,

  input  logic         rx_close,
  input  logic         abort,
  input  logic         flush_request,
  input  logic [5:0]   flush_cport,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [42:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_strb,
  output logic [5:0]   wr_cport,
  output logic         wr_buffer_end,

  output logic         cfg_rx_valid,
  output logic [63:0]  cfg_rx_data,
  output logic         cfg_rx_last,

  output logic         empty
);

  localparam int WORD_DEPTH = 3;
  localparam int OPEN = HOLD_ENTRIES;
  localparam int ITEMS = HOLD_ENTRIES + 1;
  localparam int PAIRS = ITEMS * (ITEMS - 1) / 2;
  localparam int IDLE_W = $clog2(DRAIN_FLUSH_CYCLES);

  // reader
  logic [4:0]  read_index;
  logic        read_final;
  logic        read_issue;
  logic        in_flight;

  // words back from the window, matched to the head descriptor
  logic        word_pop;
  logic [63:0] head_data;
  logic        word_empty;
  logic        word_full;
  logic [1:0]  word_count;
  logic [4:0]  head_index;
  logic        head_final;
  logic [44:0] head_addr;
  logic [44:0] next_addr;
  logic [1:0]  head_lane;
  logic        head_end;
  logic        word_ready;
  logic        config_head;
  logic        data_head;

  // beat under assembly
  logic         beat_valid;
  logic         beat_closed;
  logic [42:0]  beat_addr;
  logic [255:0] beat_data;
  logic [3:0]   beat_lanes;
  logic [5:0]   beat_cport;
  logic         beat_end;
  logic         continues;
  logic         segment_start;
  logic         data_pop;
  logic         output_free;
  logic         hold_ok;
  logic         leave;
  logic         open_turn;
  logic         beat_move;
  logic         park_closed;
  logic         beat_valid_next;
  logic         beat_closed_next;

  // Hold entries keep partial beats between segments of their connection, and closed beats that
  // wait for the write master. Only a closed entry can have lane 3.
  logic [HOLD_ENTRIES-1:0] hold_valid;
  logic [HOLD_ENTRIES-1:0] hold_closed;
  logic [HOLD_ENTRIES-1:0] hold_end;
  logic [5:0]   hold_cport [HOLD_ENTRIES];
  logic [42:0]  hold_addr [HOLD_ENTRIES];
  logic [3:0]   hold_lanes [HOLD_ENTRIES];
  logic [255:0] hold_data [HOLD_ENTRIES];
  logic [1:0]   hold_next_lane [HOLD_ENTRIES];
  logic [HOLD_ENTRIES-1:0] hold_same;
  logic [HOLD_ENTRIES-1:0] hold_match;
  logic [HOLD_ENTRIES-1:0] hold_free;
  logic [HOLD_ENTRIES-1:0] hold_flush;
  logic [HOLD_ENTRIES-1:0] park_slot;
  logic [HOLD_ENTRIES-1:0] restore;
  logic [HOLD_ENTRIES-1:0] gap;
  logic [HOLD_ENTRIES-1:0] hold_write;
  logic [HOLD_ENTRIES-1:0] hold_valid_next;
  logic [HOLD_ENTRIES-1:0] hold_closed_next;
  logic         can_park;
  logic         park;
  logic         restoring;
  logic [191:0] restore_data;
  logic [2:0]   restore_lanes;
  logic [255:0] write_data;
  logic [3:0]   write_lanes;
  logic [5:0]   write_cport;
  logic [42:0]  write_addr;
  logic         write_end;

  // closed beats leave in the order in which they closed
  logic [ITEMS-1:0] closed;
  logic [ITEMS-1:0] carried;
  logic [ITEMS-1:0] oldest;
  logic [ITEMS-1:0] lower_first [ITEMS];
  logic [ITEMS-1:0] lower_first_next [ITEMS];
  logic [PAIRS-1:0] order;
  logic [PAIRS-1:0] order_next;

  // flush of a quiet link
  logic [IDLE_W-1:0] idle_count;
  logic         pending;
  logic         idle_flush;

  // reader, one word a cycle in window order, stepping over refused segments whole
  assign skip = reader_valid && !reader_deliver;
  assign read_valid = reader_valid && reader_deliver && {1'b0, word_count} + {2'd0, in_flight} < 3'(WORD_DEPTH);
  assign read_issue = read_valid && read_ready;
  assign read_final = read_index == reader_words - 5'd1;
  assign reader_advance = skip || (read_issue && read_final);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index <= '0;
      in_flight <= 1'b0;
    end else begin
      if (read_issue) begin
        read_index <= read_final ? 5'd0 : read_index + 5'd1;
      end
      in_flight <= read_issue;
    end
  end

  flop_fifo #(
    .WIDTH (64),
    .DEPTH (WORD_DEPTH)
  ) u_words (
    .clk       (clk),
    .reset     (reset),
    .push      (read_data_valid),
    .push_data (read_data),
    .pop       (word_pop),
    .pop_data  (head_data),
    .empty     (word_empty),
    .full      (word_full),
    .count     (word_count)
  );

  // the head descriptor names the connection and address of each word
  assign head_final = head_index == desc_words - 5'd1;
  assign head_addr = head_index == 5'd0 ? desc_addr : next_addr;
  assign head_lane = head_addr[1:0];
  assign head_end = desc_last && head_final;
  assign word_ready = desc_valid && desc_deliver && !word_empty;
  assign config_head = word_ready && desc_config;
  assign data_head = word_ready && !desc_config;
  assign desc_pop = (desc_valid && !desc_deliver && desc_behind) || (word_pop && head_final);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_index <= '0;
    end else if (word_pop) begin
      head_index <= head_final ? 5'd0 : head_index + 5'd1;
    end
  end

  // address after the last word taken
  always_ff @(posedge clk) begin
    if (word_pop && !desc_config) begin
      next_addr <= head_addr + 45'd1;
    end
  end

  // configuration words leave one a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_rx_valid <= 1'b0;
      cfg_rx_last <= 1'b0;
    end else begin
      cfg_rx_valid <= config_head;
      cfg_rx_last <= config_head && head_final;
    end
  end

  always_ff @(posedge clk) begin
    if (config_head) begin
      cfg_rx_data <= head_data;
    end
  end

  // The first word of a segment joins the open beat only if the segment continues the last one
  // delivered, which the receive path works out beforehand.
  assign continues = beat_valid && !beat_closed && head_lane != 2'd0 && (head_index != 5'd0 || desc_follows);
  assign segment_start = data_head && head_index == 5'd0 && !continues;
  assign output_free = !wr_valid || wr_ready;

  // hold table lookup by connection, beat address and next lane
  always_comb begin
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      hold_next_lane[entry] = hold_lanes[entry][2] ? 2'd3 : (hold_lanes[entry][1] ? 2'd2 : 2'd1);
      hold_same[entry] = hold_valid[entry] && !hold_closed[entry] && hold_cport[entry] == desc_cport;
      hold_match[entry] = hold_same[entry] && {hold_addr[entry], hold_next_lane[entry]} == desc_addr;
      hold_flush[entry] = flush_request && hold_cport[entry] == flush_cport;
      gap[entry] = segment_start && hold_same[entry] && !hold_match[entry];
    end
  end

  assign restoring = head_index == 5'd0 && |hold_match;

  always_comb begin
    restore_data = '0;
    restore_lanes = '0;
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      if (hold_match[entry]) begin
        restore_data = restore_data | hold_data[entry][191:0];
        restore_lanes = restore_lanes | hold_lanes[entry][2:0];
      end
    end
  end

  // lowest free entry
  always_comb begin
    hold_free = '0;
    for (int entry = HOLD_ENTRIES - 1; entry >= 0; entry--) begin
      if (!hold_valid[entry]) begin
        hold_free = '0;
        hold_free[entry] = 1'b1;
      end
    end
  end

  // the oldest closed beat goes next
  always_comb begin
    for (int item = 0; item < HOLD_ENTRIES; item++) begin
      closed[item] = hold_valid[item] && hold_closed[item] && !abort;
    end
    closed[OPEN] = beat_valid && beat_closed;
    for (int item = 0; item < ITEMS; item++) begin
      oldest[item] = closed[item];
      for (int other = 0; other < ITEMS; other++) begin
        if (other < item && closed[other] && lower_first[other][item]) begin
          oldest[item] = 1'b0;
        end
        if (other > item && closed[other] && !lower_first[item][other]) begin
          oldest[item] = 1'b0;
        end
      end
    end
  end

  // A partial open beat that the next word does not continue is held, unless it belongs to the
  // same connection, because a beat left behind by an address gap must be written before the new
  // one. An open beat that has to leave while the write master is busy waits in a free entry.
  assign hold_ok = beat_valid && !beat_closed && |hold_free && !rx_close && !abort && beat_cport != desc_cport;
  assign leave = beat_valid && (beat_closed || (data_head && !continues && !hold_ok));
  assign open_turn = beat_closed ? oldest[OPEN] : !(|closed[HOLD_ENTRIES-1:0]);
  assign beat_move = leave && open_turn && output_free;
  assign park_closed = leave && !beat_move && |hold_free && !abort;
  assign can_park = hold_ok || park_closed;
  assign hold_write = output_free ? oldest[HOLD_ENTRIES-1:0] : '0;

  assign data_pop = data_head && (continues || !beat_valid || beat_move || can_park);
  assign word_pop = config_head || data_pop;
  assign park = data_pop && !continues && !beat_move && can_park;
  assign park_slot = park ? hold_free : '0;
  assign restore = (data_pop && !continues && restoring) ? hold_match : '0;

  // a quiet link writes its open and held beats
  assign pending = (beat_valid && !beat_closed) || |(hold_valid & ~hold_closed);
  assign idle_flush = pending && !data_pop && idle_count == IDLE_W'(DRAIN_FLUSH_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (reset || data_pop) begin
      idle_count <= '0;
    end else if (pending) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  // next state of the open beat and the table
  always_comb begin
    beat_valid_next = beat_valid;
    beat_closed_next = beat_closed;
    if (data_pop) begin
      beat_valid_next = 1'b1;
      beat_closed_next = head_lane == 2'd3 || head_end || (flush_request && desc_cport == flush_cport);
    end else if (beat_move) begin
      beat_valid_next = 1'b0;
      beat_closed_next = 1'b0;
    end else if (beat_valid) begin
      beat_closed_next = beat_closed || idle_flush || (flush_request && beat_cport == flush_cport);
    end
  end

  always_comb begin
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      hold_valid_next[entry] = hold_valid[entry];
      hold_closed_next[entry] = hold_closed[entry];
      if (abort) begin
        hold_valid_next[entry] = 1'b0;
        hold_closed_next[entry] = 1'b0;
      end else if (park_slot[entry]) begin
        hold_valid_next[entry] = 1'b1;
        hold_closed_next[entry] = park_closed || (flush_request && beat_cport == flush_cport);
      end else if (restore[entry] || hold_write[entry]) begin
        hold_valid_next[entry] = 1'b0;
        hold_closed_next[entry] = 1'b0;
      end else if (hold_valid[entry]) begin
        hold_closed_next[entry] = hold_closed[entry] || rx_close || idle_flush || hold_flush[entry] || gap[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_closed <= 1'b0;
      hold_valid <= '0;
      hold_closed <= '0;
    end else begin
      beat_valid <= beat_valid_next;
      beat_closed <= beat_closed_next;
      hold_valid <= hold_valid_next;
      hold_closed <= hold_closed_next;
    end
  end

  // Order of closed beats. A beat that was closed and stays closed keeps its place, also when it
  // moves from the open beat to an entry. Beats that close in the same cycle leave held ones first,
  // since a held beat closed by an address gap must precede the new beat of its connection.
  always_comb begin
    for (int item = 0; item < HOLD_ENTRIES; item++) begin
      carried[item] = park_slot[item] ? park_closed && closed[OPEN] : closed[item] && !hold_write[item];
    end
    carried[OPEN] = closed[OPEN] && !beat_move && !park;
    for (int item = 0; item < ITEMS; item++) begin
      for (int other = 0; other < ITEMS; other++) begin
        lower_first_next[item][other] = 1'b0;
        if (other > item) begin
          if (!carried[other]) begin
            lower_first_next[item][other] = 1'b1;
          end else if (!carried[item]) begin
            lower_first_next[item][other] = 1'b0;
          end else if (item < HOLD_ENTRIES && park_slot[item]) begin
            lower_first_next[item][other] = !lower_first[other][OPEN];
          end else if (other < HOLD_ENTRIES && park_slot[other]) begin
            lower_first_next[item][other] = lower_first[item][OPEN];
          end else begin
            lower_first_next[item][other] = lower_first[item][other];
          end
        end
      end
    end
  end

  // one register for each pair of items, lower index first
  always_comb begin
    int pair;
    pair = 0;
    for (int item = 0; item < ITEMS; item++) begin
      for (int other = 0; other < ITEMS; other++) begin
        lower_first[item][other] = 1'b0;
        if (other > item) begin
          lower_first[item][other] = order[pair];
          pair++;
        end
      end
    end
  end

  always_comb begin
    int pair;
    pair = 0;
    order_next = '0;
    for (int item = 0; item < ITEMS; item++) begin
      for (int other = item + 1; other < ITEMS; other++) begin
        order_next[pair] = lower_first_next[item][other];
        pair++;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order <= '0;
    end else begin
      order <= order_next;
    end
  end

  // new beat address and connection
  always_ff @(posedge clk) begin
    if (data_pop) begin
      beat_addr <= head_addr[44:2];
      beat_cport <= desc_cport;
      beat_end <= head_end;
    end
  end

  // a new beat starts from its held lanes or from zero, so the beat never carries stale data
  always_ff @(posedge clk) begin
    if (data_pop) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (head_lane == 2'(lane)) begin
          beat_data[64*lane +: 64] <= head_data;
          beat_lanes[lane] <= 1'b1;
        end else if (continues) begin
          beat_data[64*lane +: 64] <= beat_data[64*lane +: 64];
          beat_lanes[lane] <= beat_lanes[lane];
        end else if (restoring && lane < 3) begin
          beat_data[64*lane +: 64] <= restore_data[64*lane +: 64];
          beat_lanes[lane] <= restore_lanes[lane];
        end else begin
          beat_data[64*lane +: 64] <= '0;
          beat_lanes[lane] <= 1'b0;
        end
      end
    end
  end

  // parked beats
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      if (park_slot[entry]) begin
        hold_cport[entry] <= beat_cport;
        hold_addr[entry] <= beat_addr;
        hold_lanes[entry] <= beat_lanes;
        hold_data[entry] <= beat_data;
        hold_end[entry] <= beat_end;
      end
    end
  end

  always_comb begin
    write_data = '0;
    write_lanes = '0;
    write_cport = '0;
    write_addr = '0;
    write_end = 1'b0;
    for (int entry = 0; entry < HOLD_ENTRIES; entry++) begin
      if (hold_write[entry]) begin
        write_data = write_data | hold_data[entry];
        write_lanes = write_lanes | hold_lanes[entry];
        write_cport = write_cport | hold_cport[entry];
        write_addr = write_addr | hold_addr[entry];
        write_end = write_end | hold_end[entry];
      end
    end
  end

  // drain beat, registered at the link
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
      wr_buffer_end <= 1'b0;
    end else if (beat_move) begin
      wr_valid <= 1'b1;
      wr_buffer_end <= beat_end;
    end else if (|hold_write) begin
      wr_valid <= 1'b1;
      wr_buffer_end <= write_end;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_move) begin
      wr_addr <= beat_addr;
      wr_data <= beat_data;
      wr_cport <= beat_cport;
      for (int lane = 0; lane < 4; lane++) begin
        wr_strb[8*lane +: 8] <= {8{beat_lanes[lane]}};
      end
    end else if (|hold_write) begin
      wr_addr <= write_addr;
      wr_data <= write_data;
      wr_cport <= write_cport;
      for (int lane = 0; lane < 4; lane++) begin
        wr_strb[8*lane +: 8] <= {8{write_lanes[lane]}};
      end
    end
  end

  assign empty = !desc_valid && word_empty && !in_flight && !beat_valid && !(|hold_valid) && !wr_valid;

endmodule
