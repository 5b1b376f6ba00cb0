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
  logic [31:0]  beat_strb;
  logic [5:0]   beat_cport;
  logic         beat_end;
  logic [4:0]   beat_idle;
  logic         continues;
  logic         output_free;
  logic         beat_move;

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

  // A word joins the open beat only at its next lane. The first word of a segment joins it only if
  // the segment continues the last one delivered, which the receive path works out beforehand.
  assign continues = beat_valid && !beat_closed && head_lane != 2'd0 && (head_index != 5'd0 || desc_follows);
  assign output_free = !wr_valid || wr_ready;
  assign beat_move = beat_valid && (beat_closed || (data_head && !continues)) && output_free;
  assign word_pop = config_head || (data_head && (continues || !beat_valid || beat_move));

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_closed <= 1'b0;
    end else if (word_pop && !desc_config) begin
      beat_valid <= 1'b1;
      beat_closed <= head_lane == 2'd3 || head_end;
    end else if (beat_move) begin
      beat_valid <= 1'b0;
      beat_closed <= 1'b0;
    end else if (beat_valid && beat_idle == 5'(DRAIN_FLUSH_CYCLES - 1)) begin
      beat_closed <= 1'b1;
    end
  end

  // flush a partial beat when no word has joined it for DRAIN_FLUSH_CYCLES
  always_ff @(posedge clk) begin
    if (word_pop && !desc_config) begin
      beat_idle <= '0;
    end else if (beat_valid && !beat_closed) begin
      beat_idle <= beat_idle + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop && !desc_config) begin
      beat_addr <= head_addr[44:2];
      beat_cport <= desc_cport;
      beat_end <= head_end;
    end
  end

  // lanes that a new beat does not cover are cleared, so the beat never carries stale data
  always_ff @(posedge clk) begin
    if (word_pop && !desc_config) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (head_lane == 2'(lane)) begin
          beat_data[64*lane +: 64] <= head_data;
          beat_strb[8*lane +: 8] <= 8'hff;
        end else if (!continues) begin
          beat_data[64*lane +: 64] <= '0;
          beat_strb[8*lane +: 8] <= 8'h00;
        end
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
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_move) begin
      wr_addr <= beat_addr;
      wr_data <= beat_data;
      wr_strb <= beat_strb;
      wr_cport <= beat_cport;
    end
  end

  assign empty = !desc_valid && word_empty && !in_flight && !beat_valid && !wr_valid;

endmodule
