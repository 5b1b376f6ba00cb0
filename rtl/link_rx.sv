module link_rx
  import brayer_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic        rx_last,
  input  logic [63:0] rx_data,
  output logic        rx_ready,

  output logic        rx_req_valid,
  input  logic        rx_req_ready,
  output logic [5:0]  rx_req_cport,
  output logic [15:0] rx_req_seq,
  output logic [4:0]  rx_req_words,
  output logic [15:0] rx_req_credit,
  input  logic        rx_resp_valid,
  input  logic [1:0]  rx_resp_status,
  input  logic [44:0] rx_resp_addr,
  input  logic        rx_resp_last,

  output logic        write_valid,
  output logic [63:0] write_data,
  input  logic        write_room,

  output logic        desc_push,
  output logic        desc_deliver,
  output logic        desc_config,
  output logic [5:0]  desc_cport,
  output logic [4:0]  desc_words,
  output logic [44:0] desc_addr,
  output logic        desc_last,
  output logic        desc_follows,
  input  logic        desc_room,

  input  logic        rx_close,
  input  logic        abort,
  output logic        closed,
  output logic        empty,
  output logic        credit_returned,

  output logic        evt_valid,
  output logic [31:0] evt_data,
  input  logic        evt_ready,
  output logic        seq_error,
  output logic        credit_error,
  output logic        truncated
);

  localparam int HEADER_DEPTH = 4;
  localparam int VERDICT_DEPTH = 2;
  localparam int END_DEPTH = 8;
  localparam int EVENT_DEPTH = 2;
  localparam int RECORD_W = 47;
  localparam int VERDICT_W = RECORD_W + 48;
  localparam logic [1:0] LINK_ID = 2'(LINK);

  // a word may sit in the port register and two more may be on their way
  localparam int IN_FLIGHT = 3;

  typedef struct packed {
    logic        bad;
    logic        config_port;
    logic        credit_only;
    logic [5:0]  cport;
    logic [15:0] seq;
    logic [4:0]  words;
    logic [15:0] credit;
    logic        error;
  } record_t;

  // port registers
  logic        port_valid;
  logic        port_taken;
  logic        port_first;
  logic        port_last;
  logic [63:0] port_data;
  logic        word;

  // parse
  logic        in_segment;
  logic        in_segment_next;
  logic [4:0]  expected;
  logic [4:0]  received;
  logic        header_word;
  logic        payload_word;
  logic        cut;
  logic        at_end;
  logic        segment_end;
  logic [4:0]  header_words;
  logic        header_credit_only;
  logic        header_malformed;
  record_t     header_record;

  // headers waiting for the context port
  logic        header_push;
  logic        header_pop;
  record_t     header_head;
  logic        header_empty;
  logic        header_full;
  logic [2:0]  header_count;

  // segment ends, with the words written and whether the segment was whole
  logic        end_push;
  logic [5:0]  end_push_data;
  logic        end_pop;
  logic [4:0]  end_words;
  logic        end_good;
  logic        end_empty;
  logic        end_full;
  logic [3:0]  end_count;

  // context operation
  logic        op_valid;
  logic        op_waiting;
  record_t     op_record;
  record_t     op_source;
  logic        op_load;
  logic        op_resolve;
  logic        op_answer;
  logic [15:0] config_expected;
  logic [1:0]  local_status;

  // verdicts
  logic                 verdict_push;
  logic [VERDICT_W-1:0] verdict_push_data;
  logic                 verdict_pop;
  logic [VERDICT_W-1:0] verdict_head;
  logic                 verdict_empty;
  logic                 verdict_full;
  logic [1:0]           verdict_count;
  record_t              v_record;
  logic [1:0]           v_status;
  logic [44:0]          v_addr;
  logic                 v_last;
  logic                 v_accepted;
  logic                 v_first_event;

  // merge of verdict and end into a descriptor
  logic        started;
  logic        event_room;
  logic        take_bad_header;
  logic        take_event;
  logic        take_segment;

  // end of the last delivered segment, to tell whether the next one continues it
  logic [44:0] last_end;
  logic [5:0]  last_cport;
  logic        last_valid;

  // events
  logic        event_push;
  logic [31:0] event_push_data;
  logic        event_empty;
  logic        event_full;
  logic [1:0]  event_count;
  logic        truncate_now;

  logic        room;
  logic        ready_next;

  // port registers, where a word counts only if rx_ready was high with it
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= rx_valid;
      port_taken <= rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_first <= rx_first;
    port_last <= rx_last;
    port_data <= rx_data;
  end

  assign word = port_valid && port_taken;

  // after reset and after a malformed segment, words are dropped until a first
  assign header_word = word && port_first;
  assign payload_word = word && !port_first && in_segment;
  assign cut = header_word && in_segment;
  assign at_end = received + 5'd1 == expected;
  assign segment_end = payload_word && (port_last || at_end);
  assign header_words = port_data[41:37];
  assign header_credit_only = header_words == 5'd0;
  assign header_malformed = header_credit_only != port_last;

  always_comb begin
    header_record.bad = header_malformed;
    header_record.config_port = (LINK == 0) && port_data[63:58] == 6'd0;
    header_record.credit_only = header_credit_only;
    header_record.cport = port_data[63:58];
    header_record.seq = port_data[57:42];
    header_record.words = header_words;
    header_record.credit = port_data[36:21];
    header_record.error = port_data[20];
  end

  always_comb begin
    in_segment_next = in_segment;
    if (header_word) begin
      in_segment_next = !header_credit_only && !port_last;
    end else if (segment_end) begin
      in_segment_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_segment <= 1'b0;
    end else begin
      in_segment <= in_segment_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header_word) begin
      expected <= header_words;
      received <= '0;
    end else if (payload_word) begin
      received <= received + 5'd1;
    end
  end

  // payload goes to the window before its verdict
  assign write_valid = payload_word;
  assign write_data = port_data;

  // a segment is whole only if last comes with its final word
  assign end_push = segment_end || cut;
  assign end_push_data = cut ? {received, 1'b0} : {received + 5'd1, port_last && at_end};

  flop_fifo #(
    .WIDTH (6),
    .DEPTH (END_DEPTH)
  ) u_ends (
    .clk       (clk),
    .reset     (reset),
    .push      (end_push),
    .push_data (end_push_data),
    .pop       (end_pop),
    .pop_data  ({end_words, end_good}),
    .empty     (end_empty),
    .full      (end_full),
    .count     (end_count)
  );

  // headers go straight to the context port when it is free
  assign op_load = !op_valid && !verdict_full && (!header_empty || header_word);
  assign op_source = header_empty ? header_record : header_head;
  assign header_push = header_word && !(op_load && header_empty);
  assign header_pop = op_load && !header_empty;

  flop_fifo #(
    .WIDTH (RECORD_W),
    .DEPTH (HEADER_DEPTH)
  ) u_headers (
    .clk       (clk),
    .reset     (reset),
    .push      (header_push),
    .push_data (header_record),
    .pop       (header_pop),
    .pop_data  (header_head),
    .empty     (header_empty),
    .full      (header_full),
    .count     (header_count)
  );

  // context operation, which configuration and malformed headers skip
  assign op_resolve = op_valid && (op_record.bad || op_record.config_port);
  assign op_answer = op_waiting && rx_resp_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
      op_waiting <= 1'b0;
      rx_req_valid <= 1'b0;
    end else begin
      if (op_load) begin
        op_valid <= 1'b1;
        rx_req_valid <= !op_source.bad && !op_source.config_port;
      end else if (op_resolve || op_answer) begin
        op_valid <= 1'b0;
      end
      if (rx_req_valid && rx_req_ready) begin
        rx_req_valid <= 1'b0;
        op_waiting <= 1'b1;
      end else if (op_answer) begin
        op_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      op_record <= op_source;
    end
  end

  assign rx_req_cport = op_record.cport;
  assign rx_req_seq = op_record.seq;
  assign rx_req_words = op_record.words;
  assign rx_req_credit = op_record.credit;

  // configuration sequence, link 0 only
  if (LINK == 0) begin : g_config_seq
    always_ff @(posedge clk) begin
      if (reset) begin
        config_expected <= '0;
      end else if (op_resolve && !op_record.bad && !op_record.credit_only && op_record.seq == config_expected) begin
        config_expected <= config_expected + 16'd1;
      end
    end
  end else begin : g_no_config_seq
    assign config_expected = '0;
  end

  assign local_status = (op_record.credit_only || op_record.seq == config_expected) ? RX_ACCEPTED : RX_SEQ_ERROR;
  assign verdict_push = (op_answer && !op_record.credit_only)
                        || (op_resolve && !(op_record.config_port && op_record.credit_only && !op_record.bad));

  always_comb begin
    if (op_answer) begin
      verdict_push_data = {op_record, rx_resp_status, rx_resp_addr, rx_resp_last};
    end else begin
      verdict_push_data = {op_record, local_status, 45'd0, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= op_answer && rx_resp_status == RX_ACCEPTED && op_record.credit != 16'd0;
    end
  end

  flop_fifo #(
    .WIDTH (VERDICT_W),
    .DEPTH (VERDICT_DEPTH)
  ) u_verdicts (
    .clk       (clk),
    .reset     (reset),
    .push      (verdict_push),
    .push_data (verdict_push_data),
    .pop       (verdict_pop),
    .pop_data  (verdict_head),
    .empty     (verdict_empty),
    .full      (verdict_full),
    .count     (verdict_count)
  );

  assign {v_record, v_status, v_addr, v_last} = verdict_head;
  assign v_accepted = v_status == RX_ACCEPTED;
  assign v_first_event = !v_accepted || v_record.error;

  // verdict and end meet here, with the verdict event first and the truncation with the descriptor
  assign event_room = !event_full;
  assign take_bad_header = !verdict_empty && v_record.bad && event_room;
  assign take_event = !verdict_empty && !v_record.bad && !end_empty && v_first_event && !started && event_room;
  assign take_segment = !verdict_empty && !v_record.bad && !end_empty && (!v_first_event || started)
                        && (end_good || event_room) && (end_words == 5'd0 || desc_room);
  assign verdict_pop = take_bad_header || take_segment;
  assign end_pop = take_segment;

  always_ff @(posedge clk) begin
    if (reset || verdict_pop) begin
      started <= 1'b0;
    end else if (take_event) begin
      started <= 1'b1;
    end
  end

  assign desc_push = take_segment && end_words != 5'd0;
  assign desc_deliver = v_accepted && end_good;
  assign desc_config = v_record.config_port;
  assign desc_cport = v_record.cport;
  assign desc_words = end_words;
  assign desc_addr = v_addr;
  assign desc_last = v_last;
  assign desc_follows = last_valid && last_cport == v_record.cport && last_end == v_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
    end else if (desc_push && desc_deliver && !desc_config) begin
      last_valid <= !v_last;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push && desc_deliver && !desc_config) begin
      last_end <= v_addr + 45'(end_words);
      last_cport <= v_record.cport;
    end
  end

  // events
  assign truncate_now = take_bad_header || (take_segment && !end_good);

  always_comb begin
    event_push = 1'b0;
    event_push_data = '0;
    if (truncate_now) begin
      event_push = 1'b1;
      event_push_data = {EVT_TRUNCATED, 6'd0, LINK_ID, 20'd0};
    end else if (take_event) begin
      event_push = 1'b1;
      if (v_accepted) begin
        event_push_data = {EVT_READ_ERROR, LINK_ID, v_record.cport, 20'd0};
      end else if (v_status == RX_SEQ_ERROR) begin
        event_push_data = {EVT_SEQ_ERROR, LINK_ID, v_record.cport, 4'd0, v_record.seq};
      end else begin
        event_push_data = {EVT_CREDIT_ERROR, LINK_ID, v_record.cport, 15'd0, v_record.words};
      end
    end
  end

  flop_fifo #(
    .WIDTH (32),
    .DEPTH (EVENT_DEPTH)
  ) u_events (
    .clk       (clk),
    .reset     (reset),
    .push      (event_push),
    .push_data (event_push_data),
    .pop       (evt_ready && !event_empty),
    .pop_data  (evt_data),
    .empty     (event_empty),
    .full      (event_full),
    .count     (event_count)
  );

  assign evt_valid = !event_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_error <= 1'b0;
      credit_error <= 1'b0;
      truncated <= 1'b0;
    end else begin
      seq_error <= take_event && !v_accepted && v_status == RX_SEQ_ERROR;
      credit_error <= take_event && !v_accepted && v_status != RX_SEQ_ERROR;
      truncated <= truncate_now;
    end
  end

  // ready, with room for the words already on their way
  assign room = write_room && header_count <= 3'(HEADER_DEPTH - IN_FLIGHT) && end_count <= 4'(END_DEPTH - IN_FLIGHT);

  // while closing, take one word every other cycle so that a last is seen before the next ready
  always_comb begin
    if (abort || !room) begin
      ready_next = 1'b0;
    end else if (rx_close) begin
      ready_next = !rx_ready && in_segment_next;
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= ready_next;
    end
  end

  assign closed = rx_close && !rx_ready && !port_taken && !in_segment;
  assign empty = !port_taken && header_empty && !op_valid && verdict_empty && end_empty;

endmodule
