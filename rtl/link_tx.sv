module link_tx
  import brayer_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         entry_valid,
  input  logic [69:0]  entry,
  output logic         entry_take,

  output logic         tx_req_valid,
  input  logic         tx_req_ready,
  output logic         tx_req_credit_only,
  output logic         tx_req_hold_credit,
  output logic [5:0]   tx_req_cport,
  output logic [4:0]   tx_req_words,
  input  logic         tx_resp_valid,
  input  logic         tx_resp_ok,
  input  logic [15:0]  tx_resp_seq,
  input  logic [15:0]  tx_resp_credit,
  input  logic         owed_any,
  input  logic [5:0]   owed_cport,
  input  logic         credit_returned,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [42:0]  rd_req_addr,
  output logic [3:0]   rd_req_len,
  input  logic         rd_beat_valid,
  input  logic [255:0] rd_beat_data,
  input  logic         rd_beat_err,
  input  logic         others_reading,

  input  logic         cfg_tx_valid,
  input  logic [63:0]  cfg_tx_data,
  input  logic         cfg_tx_last,
  output logic         cfg_tx_ready,

  output logic         tx_valid,
  output logic         tx_first,
  output logic         tx_last,
  output logic [63:0]  tx_data,
  input  logic         tx_ready,

  input  logic         credit_stop,
  input  logic         abort,
  output logic         idle,

  output logic         evt_valid,
  output logic [31:0]  evt_data,
  input  logic         evt_ready
);

  // A 31-word CPort 0 segment at word offset 2 or 3 spans nine beats, and its header waits for all of them.
  // Nine slots also cover a read latency of 16 cycles at one word a cycle.
  localparam int SLOTS = 9;
  localparam int WORDS = 4 * SLOTS;
  localparam int SHARED_REQUEST_BEATS = 2;
  localparam int LEDGER_DEPTH = 4;
  localparam int READY_DEPTH = 2;
  localparam int READY_W = 51;
  localparam int EVENT_DEPTH = 2;
  localparam int TX_DEPTH = 2;
  localparam int CONFIG_WORDS = 31;
  localparam int RETRY_CYCLES = 16;
  localparam int CREDIT_SPACING = 4;
  localparam logic [1:0] LINK_ID = 2'(LINK);

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_DATA_REQ,
    PORT_DATA_WAIT,
    PORT_CREDIT_REQ,
    PORT_CREDIT_WAIT
  } port_state_t;

  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_WAIT,
    CONFIG_COLLECT,
    CONFIG_DONE
  } config_state_t;

  typedef enum logic {
    EMIT_HEADER,
    EMIT_DATA
  } emit_state_t;

  // entry fields
  logic [5:0]  entry_cport;
  logic [4:0]  entry_segment;
  logic [15:0] entry_length;
  logic [42:0] entry_address;
  logic        entry_local;
  logic [14:0] entry_beats;

  // abort
  logic        abort_mode;
  logic        abort_done;
  logic        abort_walk;
  logic        abort_ledger;
  logic        take_abort;

  // entries in flight
  logic        take_send;
  logic        ledger_pop;
  logic [21:0] ledger_head;
  logic        ledger_empty;
  logic        ledger_full;
  logic [2:0]  ledger_count;
  logic [15:0] head_sent;
  logic [15:0] head_unsent;

  // read requests
  logic [42:0] ra_address;
  logic [14:0] ra_beats;
  logic [3:0]  ra_taken;
  logic        ra_idle;
  logic [3:0]  reserved;
  logic [3:0]  form_beats;
  logic [3:0]  outstanding;
  logic        source_valid;
  logic [42:0] source_address;
  logic [3:0]  free_slots;
  logic [3:0]  request_limit;
  logic [7:0]  page_beats;
  logic        source_small;
  logic [4:0]  source_low;
  logic [3:0]  request_beats;
  logic [7:0]  next_low;
  logic [35:0] next_page;
  logic        form;

  // payload buffer, with one-hot pointers that keep its write decode and read select flat
  logic [255:0]     slot_data [SLOTS];
  logic [SLOTS-1:0] slot_err;
  logic [SLOTS-1:0] write_onehot;
  logic [WORDS-1:0] read_onehot;
  logic [WORDS-1:0] next_slot_onehot;
  logic [3:0]       read_slot;
  logic [1:0]       read_word;
  logic [3:0]       arrived;
  logic             slot_release;
  logic             slot_fill;
  logic [255:0]     fill_data;
  logic [3:0]       fill_lanes;
  logic             fill_err;

  // configuration response, collected in the payload buffer between entries
  config_state_t config_state;
  logic          config_take;
  logic          config_word;
  logic [4:0]    config_count;
  logic          config_record;
  logic          config_take_slot;
  logic          config_slot_done;
  logic [1:0]    config_lane;
  logic [3:0]    config_start;
  logic [3:0]    config_beats;
  logic [3:0]    write_slot;

  // A response that passes a data operation refused for credit is sent from its own slots. The read pointer
  // then returns to the waiting segment and later steps over the slots of the response.
  logic       pass_push;
  logic       pass_queued;
  logic       pass_enter;
  logic       pass_sending;
  logic       pass_leave;
  logic [3:0] resume_slot;
  logic [1:0] resume_word;
  logic       skip_pending;
  logic       skip_now;
  logic       skip_done;
  logic [3:0] skip_before;
  logic [3:0] skip_end;
  logic [3:0] skip_slots;
  logic       release_jump;
  logic [3:0] jump_slot;
  logic [1:0] jump_word;
  logic [WORDS-1:0] jump_onehot;
  logic [3:0] next_read_slot;

  // segment generator, and an entry waiting for it while its reads already run
  logic        gen_busy;
  logic        take_direct;
  logic        waiting_valid;
  logic        waiting_load;
  logic [5:0]  waiting_cport;
  logic [4:0]  waiting_segment;
  logic [15:0] waiting_length;
  logic        waiting_local;
  logic [5:0]  gen_cport;
  logic [4:0]  gen_segment;
  logic [15:0] gen_left;
  logic [1:0]  gen_offset;
  logic        gen_local;
  logic        rec_valid;
  logic [5:0]  rec_cport;
  logic [4:0]  rec_segment;
  logic [15:0] rec_left;
  logic [1:0]  rec_offset;
  logic        rec_local;
  logic        rec_last;
  logic [4:0]  rec_words;
  logic [3:0]  rec_beats;
  logic        rec_take;

  // context operation
  port_state_t port_state;
  logic        op_valid;
  logic        op_retry;
  logic [4:0]  retry_timer;
  logic [5:0]  op_cport;
  logic [4:0]  op_words;
  logic [3:0]  op_beats;
  logic        op_last;
  logic        op_local;
  logic        op_config;
  logic        op_room;
  logic        credit_pending;
  logic        data_ready;
  logic        data_arriving;
  logic        credit_wanted;
  logic        credit_issue;
  logic        data_issue;
  logic [2:0]  since_credit;
  logic [1:0]  credit_cooldown;
  logic        credit_due;
  logic        local_push;
  logic        data_push;
  logic        credit_push;

  // segments ready to send
  logic               ready_push;
  logic [READY_W-1:0] ready_push_data;
  logic               ready_pop;
  logic [READY_W-1:0] ready_head;
  logic               ready_empty;
  logic               ready_full;
  logic [1:0]         ready_count;
  logic               head_credit_only;
  logic               head_local;
  logic               head_config;
  logic [5:0]         head_cport;
  logic [4:0]         head_words;
  logic [3:0]         head_beats;
  logic               head_last;
  logic [15:0]        head_seq;
  logic [15:0]        head_credit;

  // emitter
  emit_state_t      emit_state;
  logic [4:0]       emit_count;
  logic             emit_last_entry;
  logic             emit_config;
  logic [5:0]       emit_cport;
  logic             entry_error;
  logic             send_done_pending;
  logic             done_waiting;
  logic [5:0]       done_cport;
  logic             done_error;
  logic             end_leaves;
  logic             abort_end;
  logic [15:0]      end_words_held;
  logic             beat_now;
  logic             first_ready;
  logic             beats_ready;
  logic [3:0]       present_beats;
  logic [SLOTS-1:0] span;
  logic             header_error;
  logic             segment_error;
  logic             segment_cut;
  logic             word_ready;
  logic             word_error;
  logic             final_whole;
  logic [15:0]      local_seq;
  logic [63:0]      header_word;
  logic [63:0]      payload_word;
  logic             emit_go;
  logic             start_credit;
  logic             start_data;
  logic             segment_end;
  logic             entry_end;
  logic             event_room_end;
  logic             data_word_push;

  // events
  logic        event_push;
  logic [31:0] event_push_data;
  logic        event_empty;
  logic        event_full;
  logic [1:0]  event_count;

  // port stage
  logic                tx_push;
  logic [65:0]         tx_push_word;
  logic                tx_room;
  logic                tx_pop;
  logic [1:0]          tx_fill;
  logic [TX_DEPTH-1:0] tx_slot_valid;
  logic [TX_DEPTH-1:0] tx_slot_first;
  logic [TX_DEPTH-1:0] tx_slot_last;
  logic [TX_DEPTH-1:0] tx_slot_end;
  logic                tx_push_end;
  logic                tx_push_counted;
  logic [TX_DEPTH-1:0] tx_slot_counted;
  logic                head_leaving;
  logic [63:0]         tx_slot_data [TX_DEPTH];
  logic [TX_DEPTH:0]   shift_valid;
  logic [TX_DEPTH:0]   shift_first;
  logic [TX_DEPTH:0]   shift_last;
  logic [TX_DEPTH:0]   shift_end;
  logic [TX_DEPTH:0]   shift_counted;
  logic [63:0]         shift_data [TX_DEPTH+1];

  logic idle_now;

  function automatic logic [SLOTS-1:0] span_mask(input logic [3:0] start, input logic [3:0] count);
    logic [4:0] distance;
    for (int i = 0; i < SLOTS; i++) begin
      if (4'(i) >= start) begin
        distance = 5'(4'(i) - start);
      end else begin
        distance = 5'(i + SLOTS) - {1'b0, start};
      end
      span_mask[i] = distance < {1'b0, count};
    end
  endfunction

  assign entry_cport = entry[69:64];
  assign entry_segment = entry[63:59];
  assign entry_length = entry[58:43];
  assign entry_address = entry[42:0];
  assign entry_local = (LINK == 0) && (entry_cport == 6'd0);
  assign entry_beats = 15'((17'(entry_length) + 17'd3) >> 2);

  // abort state
  always_ff @(posedge clk) begin
    if (reset) begin
      abort_mode <= 1'b0;
    end else if (abort) begin
      abort_mode <= 1'b1;
    end else if (abort_done) begin
      abort_mode <= 1'b0;
    end
  end

  assign abort_done = abort_mode && !abort && ledger_empty && !entry_valid && outstanding == 4'd0 && form_beats == 4'd0
                      && port_state == PORT_IDLE && ready_empty && !send_done_pending && !done_waiting;
  assign abort_walk = abort_mode && !send_done_pending && !event_full && !done_waiting;
  assign abort_ledger = abort_walk && !ledger_empty;
  assign take_abort = abort_walk && ledger_empty && entry_valid;

  // entry intake, after any waiting configuration response
  assign take_send = entry_valid && !abort && !abort_mode && ra_idle && !waiting_valid && !ledger_full
                     && config_state == CONFIG_IDLE && !(LINK == 0 && cfg_tx_valid)
                     && !pass_queued && !skip_pending;
  assign entry_take = take_send || take_abort;

  flop_fifo #(
    .WIDTH (22),
    .DEPTH (LEDGER_DEPTH)
  ) u_ledger (
    .clk       (clk),
    .reset     (reset),
    .push      (take_send),
    .push_data ({entry_cport, entry_length}),
    .pop       (ledger_pop),
    .pop_data  (ledger_head),
    .empty     (ledger_empty),
    .full      (ledger_full),
    .count     (ledger_count)
  );

  // a word of the head entry is sent once it leaves the port
  always_ff @(posedge clk) begin
    if (reset || ledger_pop) begin
      head_sent <= '0;
    end else if (head_leaving) begin
      head_sent <= head_sent + 16'd1;
    end
  end

  // words of the head entry still to leave, from flops only: tx_ready comes 445 ps into the cycle
  // and would otherwise reach the event queue through the subtraction
  assign head_unsent = ledger_head[15:0] - head_sent;

  // read requests, the first one straight from the entry
  // the source is chosen by ra_idle, a flop, and the three limits are compared side by side
  assign ra_idle = ra_beats == 15'(ra_taken);
  assign source_valid = take_send || (ra_beats != 15'd0 && ra_taken == 4'd0);
  assign source_address = ra_idle ? entry_address : ra_address;
  assign source_small = ra_idle ? entry_length[15:6] == 10'd0 : ra_beats[14:4] == 11'd0;
  assign source_low = ra_idle ? 5'((7'(entry_length[5:0]) + 7'd3) >> 2) : {1'b0, ra_beats[3:0]};
  assign free_slots = 4'(SLOTS) - reserved;
  assign page_beats = 8'd128 - {1'b0, source_address[6:0]};

  // short bursts while another link reads, so that no link holds the R channel long
  assign request_limit = (others_reading && free_slots > 4'(SHARED_REQUEST_BEATS)) ? 4'(SHARED_REQUEST_BEATS)
                                                                                    : free_slots;

  always_comb begin
    logic free_below_beats;
    logic free_below_page;
    logic beats_below_page;
    free_below_beats = !source_small || 5'(request_limit) <= source_low;
    free_below_page = 8'(request_limit) <= page_beats;
    beats_below_page = 8'(source_low) <= page_beats;
    if (free_below_beats && free_below_page) begin
      request_beats = request_limit;
    end else if (!free_below_beats && beats_below_page) begin
      request_beats = source_low[3:0];
    end else begin
      request_beats = page_beats[3:0];
    end
  end

  // two slots at a time while reads are in flight, one when nothing else is coming
  assign form = source_valid && !rd_req_valid && !abort && !abort_mode && free_slots != 4'd0
                && (free_slots >= 4'd2 || (source_small && 5'(free_slots) >= source_low) || outstanding == 4'd0);

  // A request never crosses 4 KB, so the page carries at most once. The next address and the beats
  // taken are worked out in the cycle after the request, when no new request can be formed, to keep
  // the adders out of the request decision.
  assign next_low = {1'b0, rd_req_addr[6:0]} + {4'd0, form_beats};
  assign next_page = rd_req_addr[42:7] + 36'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_req_valid <= 1'b0;
      ra_beats <= '0;
      ra_taken <= '0;
    end else begin
      if (form) begin
        rd_req_valid <= 1'b1;
      end else if (rd_req_ready) begin
        rd_req_valid <= 1'b0;
      end
      if (abort) begin
        ra_beats <= '0;
        ra_taken <= '0;
      end else if (take_send) begin
        ra_beats <= entry_beats;
        ra_taken <= form ? request_beats : 4'd0;
      end else if (form) begin
        ra_taken <= request_beats;
      end else begin
        ra_beats <= ra_beats - 15'(ra_taken);
        ra_taken <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      rd_req_addr <= source_address;
      rd_req_len <= request_beats - 4'd1;
    end
    if (take_send) begin
      ra_address <= entry_address;
    end else if (form_beats != 4'd0) begin
      ra_address <= {next_low[7] ? next_page : rd_req_addr[42:7], next_low[6:0]};
    end
  end

  // slot counts take a request one cycle late, when no new request can be formed
  always_ff @(posedge clk) begin
    if (reset) begin
      form_beats <= '0;
    end else begin
      form_beats <= form ? request_beats : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort_done) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + form_beats + {3'd0, config_take_slot} - {3'd0, slot_release && !pass_sending}
                  - (skip_done ? skip_slots : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + form_beats - {3'd0, rd_beat_valid};
    end
  end

  // configuration words, one lane at a time, once every beat requested has arrived
  assign config_take = LINK == 0 && cfg_tx_valid && config_state == CONFIG_IDLE && !abort_mode && !abort
                       && ra_idle && !pass_queued;
  assign config_lane = config_count[1:0];
  assign cfg_tx_ready = config_state == CONFIG_COLLECT && config_count != 5'(CONFIG_WORDS)
                        && (config_lane != 2'd0 || free_slots != 4'd0);
  assign config_word = cfg_tx_valid && cfg_tx_ready;
  assign config_take_slot = config_word && config_lane == 2'd0;
  assign config_slot_done = config_word && (config_lane == 2'd3 || cfg_tx_last || config_count == 5'(CONFIG_WORDS - 1));
  assign config_record = config_state == CONFIG_DONE;
  assign config_beats = 4'((6'(config_count) + 6'd3) >> 2);

  always_comb begin
    write_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (write_onehot[s]) begin
        write_slot = 4'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_state == CONFIG_WAIT) begin
      config_start <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_state <= CONFIG_IDLE;
      config_count <= '0;
    end else begin
      case (config_state)
        CONFIG_IDLE: begin
          config_count <= '0;
          if (config_take) begin
            config_state <= CONFIG_WAIT;
          end
        end
        CONFIG_WAIT: begin
          if (outstanding == 4'd0 && !rd_req_valid) begin
            config_state <= CONFIG_COLLECT;
          end
        end
        CONFIG_COLLECT: begin
          if (config_word) begin
            config_count <= config_count + 5'd1;
            if (cfg_tx_last || config_count == 5'(CONFIG_WORDS - 1)) begin
              config_state <= CONFIG_DONE;
            end
          end
        end
        CONFIG_DONE: begin
          if ((rec_take && !gen_busy) || pass_push) begin
            config_state <= CONFIG_IDLE;
          end
        end
        default: begin
          config_state <= CONFIG_IDLE;
        end
      endcase
    end
  end

  // payload buffer writes, whole beats or configuration words lane by lane
  assign slot_fill = rd_beat_valid || config_word;
  assign fill_data = rd_beat_valid ? rd_beat_data : {4{cfg_tx_data}};
  assign fill_err = rd_beat_valid && rd_beat_err;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fill_lanes[lane] = rd_beat_valid || (config_word && config_lane == 2'(lane));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (slot_fill && write_onehot[s] && fill_lanes[lane]) begin
          slot_data[s][64*lane +: 64] <= fill_data[64*lane +: 64];
        end
      end
      if (slot_fill && write_onehot[s]) begin
        slot_err[s] <= fill_err;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < 4; w++) begin
        next_slot_onehot[4*s+w] = w == 0 && read_onehot[4*((s+SLOTS-1)%SLOTS) +: 4] != 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort_done) begin
      write_onehot <= SLOTS'(1);
      read_onehot <= WORDS'(1);
      read_slot <= '0;
      read_word <= '0;
      arrived <= '0;
    end else begin
      if (rd_beat_valid || config_slot_done) begin
        write_onehot <= {write_onehot[SLOTS-2:0], write_onehot[SLOTS-1]};
      end
      if (pass_enter) begin
        read_onehot <= jump_onehot;
        read_slot <= jump_slot;
        read_word <= jump_word;
      end else if (slot_release) begin
        read_onehot <= release_jump ? jump_onehot : next_slot_onehot;
        read_slot <= release_jump ? jump_slot : next_read_slot;
        read_word <= release_jump ? jump_word : 2'd0;
      end else if (data_word_push) begin
        read_onehot <= {read_onehot[WORDS-2:0], read_onehot[WORDS-1]};
        read_word <= read_word + 2'd1;
      end
      arrived <= arrived + {3'd0, rd_beat_valid || config_slot_done} - {3'd0, slot_release};
    end
  end

  assign next_read_slot = (read_slot == 4'(SLOTS - 1)) ? 4'd0 : read_slot + 4'd1;

  // passing a waiting segment
  assign pass_push = LINK == 0 && config_record && op_valid && op_retry && port_state == PORT_IDLE && ready_empty
                     && !abort_mode;
  assign pass_enter = pass_queued && emit_state == EMIT_HEADER;
  assign pass_leave = pass_sending && slot_release && segment_end;
  assign skip_now = skip_pending && !pass_sending && slot_release && read_slot == skip_before;

  // the target is settled from flops, so that slot_release only picks it
  assign release_jump = pass_sending ? segment_end : skip_pending && read_slot == skip_before;
  assign jump_slot = pass_sending ? resume_slot : pass_queued ? config_start : skip_end;
  assign jump_word = pass_sending ? resume_word : 2'd0;

  always_comb begin
    logic [SLOTS-1:0] slot_select;
    logic [3:0]       word_select;
    slot_select = SLOTS'(1) << jump_slot;
    word_select = 4'(1) << jump_word;
    for (int s = 0; s < SLOTS; s++) begin
      jump_onehot[4*s +: 4] = word_select & {4{slot_select[s]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_queued <= 1'b0;
      pass_sending <= 1'b0;
      skip_pending <= 1'b0;
      skip_done <= 1'b0;
      skip_slots <= '0;
    end else begin
      if (pass_push) begin
        pass_queued <= 1'b1;
      end else if (pass_enter) begin
        pass_queued <= 1'b0;
      end
      if (pass_enter) begin
        pass_sending <= 1'b1;
      end else if (pass_leave) begin
        pass_sending <= 1'b0;
      end
      if (pass_enter) begin
        skip_pending <= 1'b1;
      end else if (skip_now) begin
        skip_pending <= 1'b0;
      end
      // the stepped-over slots are freed a cycle late, which keeps slot_release out of their count
      skip_done <= skip_now;
      if (skip_done) begin
        skip_slots <= '0;
      end else if (pass_sending && slot_release) begin
        skip_slots <= skip_slots + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_enter) begin
      resume_slot <= read_slot;
      resume_word <= read_word;
    end
    if (pass_enter && !skip_pending) begin
      skip_before <= (config_start == 4'd0) ? 4'(SLOTS - 1) : config_start - 4'd1;
    end
    if (pass_leave) begin
      skip_end <= next_read_slot;
    end
  end

  always_comb begin
    payload_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < 4; w++) begin
        payload_word = payload_word | (slot_data[s][64*w +: 64] & {64{read_onehot[4*s+w]}});
      end
    end
  end

  // segment generator, with a new entry passed straight through
  assign rec_valid = gen_busy || take_direct || config_record;
  assign rec_cport = gen_busy ? gen_cport : config_record ? 6'd0 : entry_cport;
  assign rec_segment = gen_busy ? gen_segment : config_record ? config_count : entry_segment;
  assign rec_left = gen_busy ? gen_left : config_record ? 16'(config_count) : entry_length;
  assign rec_offset = gen_busy ? gen_offset : 2'd0;
  assign rec_local = gen_busy ? gen_local : config_record || entry_local;
  assign rec_last = rec_left[15:5] == 11'd0 && rec_left[4:0] <= rec_segment;
  assign rec_words = rec_last ? rec_left[4:0] : rec_segment;
  assign rec_beats = 4'((7'(rec_offset) + 7'(rec_words) + 7'd3) >> 2);
  assign rec_take = rec_valid && !op_valid && op_room && !abort && !abort_mode && !credit_due;

  // An entry taken while the generator is busy waits here, so that its reads start before the last
  // segment of the entry ahead has left and the stream of beats runs on across the entry boundary.
  assign take_direct = take_send && !gen_busy;
  assign waiting_load = waiting_valid && (!gen_busy || (rec_take && rec_last));

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      waiting_valid <= 1'b0;
    end else if (take_send && gen_busy) begin
      waiting_valid <= 1'b1;
    end else if (waiting_load) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_send && gen_busy) begin
      waiting_cport <= entry_cport;
      waiting_segment <= entry_segment;
      waiting_length <= entry_length;
      waiting_local <= entry_local;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      gen_busy <= 1'b0;
    end else if (waiting_load) begin
      gen_busy <= 1'b1;
    end else if (rec_take) begin
      gen_busy <= !rec_last;
    end else if (take_direct) begin
      gen_busy <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (waiting_load) begin
      gen_cport <= waiting_cport;
      gen_segment <= waiting_segment;
      gen_local <= waiting_local;
      gen_left <= waiting_length;
      gen_offset <= 2'd0;
    end else begin
      if (rec_take || take_direct) begin
        gen_cport <= rec_cport;
        gen_segment <= rec_segment;
        gen_local <= rec_local;
      end
      if (rec_take) begin
        gen_left <= rec_left - 16'(rec_words);
        gen_offset <= rec_offset + rec_words[1:0];
      end else if (take_direct) begin
        gen_left <= entry_length;
        gen_offset <= 2'd0;
      end
    end
  end

  // context port
  assign credit_pending = port_state == PORT_CREDIT_REQ || port_state == PORT_CREDIT_WAIT;
  assign op_room = {1'b0, ready_count} + {2'd0, credit_pending} < 3'(READY_DEPTH);
  assign data_ready = op_valid && !op_retry && !op_local;
  assign data_arriving = rec_take && !rec_local;
  assign credit_wanted = owed_any && !credit_stop && !abort && !abort_mode && credit_cooldown == 2'd0 && !pass_push
                         && {1'b0, ready_count} + {2'd0, op_valid || rec_take} < 3'(READY_DEPTH);

  // credit goes first when no data can use the port, or after every fourth data segment
  assign credit_issue = port_state == PORT_IDLE && credit_wanted
                        && (since_credit >= 3'(CREDIT_SPACING) || !(data_ready || data_arriving));
  assign data_issue = port_state == PORT_IDLE && !credit_issue && (data_ready || data_arriving);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_state <= PORT_IDLE;
      tx_req_valid <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (credit_issue) begin
            port_state <= PORT_CREDIT_REQ;
            tx_req_valid <= 1'b1;
          end else if (data_issue) begin
            port_state <= PORT_DATA_REQ;
            tx_req_valid <= 1'b1;
          end
        end
        PORT_DATA_REQ: begin
          if (tx_req_ready) begin
            port_state <= PORT_DATA_WAIT;
            tx_req_valid <= 1'b0;
          end
        end
        PORT_DATA_WAIT: begin
          if (tx_resp_valid) begin
            port_state <= PORT_IDLE;
          end
        end
        PORT_CREDIT_REQ: begin
          if (tx_req_ready) begin
            port_state <= PORT_CREDIT_WAIT;
            tx_req_valid <= 1'b0;
          end
        end
        PORT_CREDIT_WAIT: begin
          if (tx_resp_valid) begin
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
          tx_req_valid <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_req_credit_only <= 1'b0;
      tx_req_hold_credit <= 1'b0;
      tx_req_cport <= '0;
      tx_req_words <= '0;
    end else if (credit_issue) begin
      tx_req_credit_only <= 1'b1;
      tx_req_hold_credit <= 1'b0;
      tx_req_cport <= owed_cport;
      tx_req_words <= '0;
    end else if (data_issue) begin
      tx_req_credit_only <= 1'b0;
      tx_req_hold_credit <= credit_stop;
      tx_req_cport <= op_valid ? op_cport : rec_cport;
      tx_req_words <= op_valid ? op_words : rec_words;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      since_credit <= '0;
      credit_cooldown <= '0;
      credit_due <= 1'b0;
    end else begin
      if (credit_issue) begin
        since_credit <= '0;
      end else if (data_issue && since_credit < 3'(CREDIT_SPACING)) begin
        since_credit <= since_credit + 3'd1;
      end
      // A credit-only request needs room for the data operation as well, which a stream of data segments
      // keeps taken. No data operation is taken while one is due, unless it carries that credit itself.
      credit_due <= owed_any && !credit_stop && !abort && !abort_mode && credit_cooldown == 2'd0
                    && since_credit >= 3'(CREDIT_SPACING) && !credit_issue
                    && !(rec_valid && rec_cport == owed_cport);
      // owed flags lag the update by a cycle or two
      if (port_state == PORT_CREDIT_WAIT && tx_resp_valid) begin
        credit_cooldown <= 2'd3;
      end else if (credit_cooldown != 2'd0) begin
        credit_cooldown <= credit_cooldown - 2'd1;
      end
    end
  end

  // data record at the port
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      op_valid <= 1'b0;
      op_retry <= 1'b0;
    end else if (rec_take) begin
      op_valid <= 1'b1;
      op_retry <= 1'b0;
    end else if (port_state == PORT_DATA_WAIT && tx_resp_valid) begin
      if (tx_resp_ok) begin
        op_valid <= 1'b0;
      end else begin
        op_retry <= 1'b1;
      end
    end else if (local_push) begin
      op_valid <= 1'b0;
    end else if (op_retry && (credit_returned || retry_timer == 5'd0)) begin
      op_retry <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_state == PORT_DATA_WAIT && tx_resp_valid && !tx_resp_ok) begin
      retry_timer <= 5'(RETRY_CYCLES - 1);
    end else if (retry_timer != 5'd0) begin
      retry_timer <= retry_timer - 5'd1;
    end
    if (rec_take) begin
      op_cport <= rec_cport;
      op_words <= rec_words;
      op_beats <= rec_beats;
      op_last <= rec_last;
      op_local <= rec_local;
      op_config <= !gen_busy && config_record;
    end
  end

  assign local_push = op_valid && op_local && port_state != PORT_CREDIT_WAIT && !abort_mode;
  assign data_push = port_state == PORT_DATA_WAIT && tx_resp_valid && tx_resp_ok && op_valid && !abort_mode;
  assign credit_push = port_state == PORT_CREDIT_WAIT && tx_resp_valid && tx_resp_credit != 16'd0 && !abort_mode;
  assign ready_push = data_push || credit_push || local_push || pass_push;

  always_comb begin
    if (credit_push) begin
      ready_push_data = {1'b1, 1'b0, 1'b0, tx_req_cport, 5'd0, 4'd0, 1'b0, tx_resp_seq, tx_resp_credit};
    end else if (local_push) begin
      ready_push_data = {1'b0, 1'b1, op_config, op_cport, op_words, op_beats, op_last, 16'd0, 16'd0};
    end else if (pass_push) begin
      ready_push_data = {1'b0, 1'b1, 1'b1, 6'd0, config_count, config_beats, 1'b1, 16'd0, 16'd0};
    end else begin
      ready_push_data = {1'b0, 1'b0, 1'b0, op_cport, op_words, op_beats, op_last, tx_resp_seq, tx_resp_credit};
    end
  end

  flop_fifo #(
    .WIDTH (READY_W),
    .DEPTH (READY_DEPTH)
  ) u_ready (
    .clk       (clk),
    .reset     (reset),
    .push      (ready_push),
    .push_data (ready_push_data),
    .pop       (ready_pop),
    .pop_data  (ready_head),
    .empty     (ready_empty),
    .full      (ready_full),
    .count     (ready_count)
  );

  assign {head_credit_only, head_local, head_config, head_cport, head_words, head_beats, head_last, head_seq,
          head_credit} = ready_head;

  // A data header leaves with the beat of its first word, and its error bit covers the beats of the segment
  // that are in by then, one of them perhaps arriving in this cycle. A header on CPort 0 of link 0 waits for every beat.
  assign beat_now = rd_beat_valid && arrived < head_beats;
  assign first_ready = arrived != 4'd0 || rd_beat_valid;
  assign beats_ready = arrived >= head_beats || (rd_beat_valid && arrived + 4'd1 == head_beats);
  assign present_beats = arrived < head_beats ? arrived : head_beats;
  assign span = span_mask(read_slot, present_beats);
  assign header_error = |(slot_err & span) || (beat_now && rd_beat_err);
  assign header_word = {head_cport, head_local ? local_seq : head_seq, head_words, head_credit,
                        header_error && !head_credit_only, 20'd0};

  assign tx_room = !tx_slot_valid[TX_DEPTH-1];
  assign emit_go = tx_room && !abort && !abort_mode;
  assign start_credit = emit_state == EMIT_HEADER && emit_go && !ready_empty && head_credit_only;
  assign start_data = emit_state == EMIT_HEADER && emit_go && !ready_empty && !head_credit_only && !pass_queued
                      && (head_local ? beats_ready : first_ready);
  assign segment_end = emit_state == EMIT_DATA && emit_count == 5'd1;
  assign entry_end = segment_end && emit_last_entry && !emit_config;
  assign event_room_end = event_count <= 2'(EVENT_DEPTH - 2) && !send_done_pending && !done_waiting;
  assign data_word_push = emit_state == EMIT_DATA && emit_go && word_ready && (!entry_end || event_room_end);
  assign slot_release = data_word_push && (read_word == 2'd3 || (segment_end && emit_last_entry));
  assign ready_pop = start_credit || start_data || (abort_mode && !ready_empty);
  assign ledger_pop = (data_word_push && entry_end) || abort_ledger;

  // a payload word waits for its beat, so the port may carry no word inside a segment
  assign word_ready = arrived != 4'd0;
  assign word_error = slot_err[read_slot];

  // a beat with an error that came after a clean header cuts the segment, whose final word then leaves without last
  assign final_whole = !segment_cut && !(word_error && !segment_error);

  always_ff @(posedge clk) begin
    if (reset || abort) begin
      emit_state <= EMIT_HEADER;
      entry_error <= 1'b0;
    end else if (start_data) begin
      emit_state <= EMIT_DATA;
    end else if (data_word_push) begin
      if (segment_end) begin
        emit_state <= EMIT_HEADER;
      end
      // the read error of an entry gathers over its segments; a configuration response that leaves
      // between two of them is no end of the entry
      if (entry_end) begin
        entry_error <= 1'b0;
      end else if (word_error) begin
        entry_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_data) begin
      segment_error <= header_error;
      segment_cut <= 1'b0;
    end else if (data_word_push && word_error && !segment_error) begin
      segment_cut <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_data) begin
      emit_count <= head_words;
      emit_last_entry <= head_last;
      emit_config <= head_config;
      emit_cport <= head_cport;
    end else if (data_word_push) begin
      emit_count <= emit_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      local_seq <= '0;
    end else if (start_data && head_local) begin
      local_seq <= local_seq + 16'd1;
    end
  end

  // events
  // the event room taken with the last word of an entry stays reserved until that word leaves the port,
  // because the stack may hold tx_ready low for any time
  assign end_leaves = tx_pop && tx_slot_end[0] && done_waiting;
  assign abort_end = abort_mode && done_waiting && !end_leaves && !send_done_pending && !event_full;
  assign end_words_held = (tx_slot_end[1] && !tx_slot_first[0] && !tx_pop) ? 16'd2 : 16'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      done_waiting <= 1'b0;
    end else if (data_word_push && entry_end) begin
      done_waiting <= 1'b1;
    end else if (end_leaves || abort_end) begin
      done_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_word_push && entry_end) begin
      done_cport <= emit_cport;
      done_error <= entry_error || word_error;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_done_pending <= 1'b0;
    end else if (send_done_pending) begin
      send_done_pending <= 1'b0;
    end else if (end_leaves && done_error) begin
      send_done_pending <= 1'b1;
    end
  end

  always_comb begin
    event_push = 1'b0;
    event_push_data = '0;
    if (send_done_pending) begin
      event_push = 1'b1;
      event_push_data = {EVT_SEND_DONE, LINK_ID, done_cport, 20'd0};
    end else if (end_leaves) begin
      event_push = 1'b1;
      if (done_error) begin
        event_push_data = {EVT_READ_ERROR, LINK_ID, done_cport, 20'd0};
      end else begin
        event_push_data = {EVT_SEND_DONE, LINK_ID, done_cport, 20'd0};
      end
    end else if (abort_end) begin
      event_push = 1'b1;
      event_push_data = {EVT_ABORTED, LINK_ID, done_cport, 4'd0, end_words_held};
    end else if (abort_ledger) begin
      event_push = 1'b1;
      event_push_data = {EVT_ABORTED, LINK_ID, ledger_head[21:16], 4'd0, head_unsent};
    end else if (take_abort) begin
      event_push = 1'b1;
      event_push_data = {EVT_ABORTED, LINK_ID, entry_cport, 4'd0, entry_length};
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

  // port stage with slot 0 on the port, where tx_ready only steers the shift
  always_comb begin
    if (start_credit) begin
      tx_push_word = {1'b1, 1'b1, header_word};
    end else if (start_data) begin
      tx_push_word = {1'b1, 1'b0, header_word};
    end else begin
      tx_push_word = {1'b0, emit_count == 5'd1 && final_whole, payload_word};
    end
  end

  assign tx_push = start_credit || start_data || data_word_push;
  assign tx_push_end = data_word_push && entry_end;
  assign tx_push_counted = data_word_push && !emit_config;
  assign tx_pop = tx_slot_valid[0] && tx_ready;
  assign head_leaving = tx_pop && tx_slot_counted[0];

  always_comb begin
    tx_fill = '0;
    for (int i = 0; i < TX_DEPTH; i++) begin
      tx_fill = tx_fill + 2'(tx_slot_valid[i]);
    end
    tx_fill = tx_fill - 2'(tx_pop);
  end

  assign shift_valid = {1'b0, tx_slot_valid};
  assign shift_first = {1'b0, tx_slot_first};
  assign shift_last = {1'b0, tx_slot_last};
  assign shift_end = {1'b0, tx_slot_end};
  assign shift_counted = {1'b0, tx_slot_counted};

  always_comb begin
    for (int i = 0; i < TX_DEPTH; i++) begin
      shift_data[i] = tx_slot_data[i];
    end
    shift_data[TX_DEPTH] = '0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TX_DEPTH; i++) begin
      if (reset) begin
        tx_slot_valid[i] <= 1'b0;
        tx_slot_first[i] <= 1'b0;
        tx_slot_last[i] <= 1'b0;
      end else if (tx_pop && shift_valid[i+1]) begin
        tx_slot_valid[i] <= 1'b1;
        tx_slot_first[i] <= shift_first[i+1];
        tx_slot_last[i] <= shift_last[i+1];
      end else if (tx_push && tx_fill == 2'(i)) begin
        tx_slot_valid[i] <= 1'b1;
        tx_slot_first[i] <= tx_push_word[65];
        tx_slot_last[i] <= tx_push_word[64];
      end else if (tx_pop) begin
        tx_slot_valid[i] <= 1'b0;
      end
    end
  end

  // end of entry marks, dropped once an abort has reported their entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < TX_DEPTH; i++) begin
      if (reset || abort_end) begin
        tx_slot_end[i] <= 1'b0;
      end else if (tx_pop && shift_valid[i+1]) begin
        tx_slot_end[i] <= shift_end[i+1];
      end else if (tx_push && tx_fill == 2'(i)) begin
        tx_slot_end[i] <= tx_push_end;
      end else if (tx_pop) begin
        tx_slot_end[i] <= 1'b0;
      end
    end
  end

  // payload words of the head entry, dropped when it leaves the ledger
  always_ff @(posedge clk) begin
    for (int i = 0; i < TX_DEPTH; i++) begin
      if (reset || ledger_pop) begin
        tx_slot_counted[i] <= 1'b0;
      end else if (tx_pop && shift_valid[i+1]) begin
        tx_slot_counted[i] <= shift_counted[i+1];
      end else if (tx_push && tx_fill == 2'(i)) begin
        tx_slot_counted[i] <= tx_push_counted;
      end else if (tx_pop) begin
        tx_slot_counted[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TX_DEPTH; i++) begin
      if (tx_pop && shift_valid[i+1]) begin
        tx_slot_data[i] <= shift_data[i+1];
      end else if (tx_push && tx_fill == 2'(i)) begin
        tx_slot_data[i] <= tx_push_word[63:0];
      end
    end
  end

  assign tx_valid = tx_slot_valid[0];
  assign tx_first = tx_slot_first[0];
  assign tx_last = tx_slot_last[0];
  assign tx_data = tx_slot_data[0];

  // idle, registered for power control
  assign idle_now = !abort_mode && !entry_valid && ledger_empty && ra_idle && outstanding == 4'd0 && form_beats == 4'd0
                    && !gen_busy && !op_valid && port_state == PORT_IDLE && ready_empty
                    && emit_state == EMIT_HEADER && tx_slot_valid == '0 && !send_done_pending && !done_waiting
                    && config_state == CONFIG_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_now;
    end
  end

endmodule
