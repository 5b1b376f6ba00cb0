module wq_ingress
  import brayer_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         wq_valid,
  input  logic [127:0] wq_entry,
  output logic         wq_ready,
  output logic [3:0]   wq_space,

  output logic [7:0]   lookup_qp,
  output logic         lookup_request,
  input  logic         lookup_ready,
  input  logic         lookup_ready_next,
  input  logic         lookup_valid,
  input  logic [1:0]   lookup_link,
  input  logic [5:0]   lookup_cport,

  input  logic [15:0]  queue_free,
  input  logic [3:0]   link_off,
  input  logic [3:0]   link_isolated,
  output logic [3:0]   push_valid,
  output logic [69:0]  push_entry,

  output logic         post_valid,
  output logic [7:0]   post_conn,
  output logic [44:0]  post_addr,
  output logic [15:0]  post_len,
  input  logic         post_ready,
  input  logic         post_resp_valid,
  input  logic [1:0]   post_resp_status,

  output logic [3:0]   ingress_busy,

  input  logic [3:0]   link_evt_valid,
  input  logic [127:0] link_evt_data,
  output logic [3:0]   link_evt_ready,
  input  logic         wr_evt_valid,
  input  logic [31:0]  wr_evt_data,
  output logic         wr_evt_ready,

  output logic         wq_evt_valid,
  output logic [31:0]  wq_evt_data,
  input  logic         wq_evt_ready,

  output logic         refused,
  output logic         event_dropped
);

  localparam logic [1:0] REASON_NONE = 2'd0;
  localparam logic [1:0] REASON_BAD_ENTRY = 2'd1;
  localparam logic [1:0] REASON_UNMAPPED = 2'd2;
  localparam logic [1:0] REASON_LINK_OFF = 2'd3;

  localparam int SOURCES = 7;
  localparam int SOURCE_WRITE = 4;
  localparam int SOURCE_REFUSAL = 5;
  localparam int SOURCE_BUSY = 6;

  // accept stage, registered at the port
  logic        ready_q;
  logic        accept;
  logic        a_valid;
  logic [1:0]  a_opcode;
  logic [7:0]  a_qp;
  logic [4:0]  a_words;
  logic [15:0] a_length;
  logic [47:0] a_address;

  // push stage
  logic        b_valid;
  logic        b_send;
  logic [1:0]  b_reason;
  logic [1:0]  b_detail;
  logic [7:0]  b_qp;
  logic [1:0]  b_link;
  logic [5:0]  b_cport;
  logic [4:0]  b_words;
  logic [15:0] b_length;
  logic [42:0] b_address;

  logic [3:0]  room_q;
  logic [3:0]  room_next;
  logic [3:0]  space_q;
  logic [1:0]  occupancy;

  logic        a_send;
  logic        a_receive;
  logic        a_malformed;
  logic [1:0]  a_reason;
  logic        a_moves;
  logic        a_valid_next;

  logic        b_free;
  logic        b_stranded;
  logic        b_valid_next;
  logic        b_send_next;
  logic [1:0]  b_reason_next;
  logic [1:0]  b_link_next;
  logic        b_free_next;
  logic        post_taken;

  logic        post_pending;
  logic [7:0]  post_pending_conn;

  logic [SOURCES-1:0] slot_valid;
  logic [31:0]        slot_data [SOURCES];
  logic [SOURCES-1:0] arbiter_grant;
  logic [SOURCES-1:0] grant;
  logic               force_refusal;
  logic [31:0]        refusal_event;
  logic               busy_event;

  assign accept = wq_valid && ready_q;
  assign wq_ready = ready_q;
  assign wq_space = space_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= a_valid_next;
    end
  end

  // ready_q high means the stage is empty or moves on in this cycle
  always_ff @(posedge clk) begin
    if (ready_q) begin
      a_opcode <= wq_entry[127:126];
      a_qp <= wq_entry[125:118];
      a_words <= wq_entry[117:113];
      a_length <= wq_entry[112:97];
      a_address <= wq_entry[47:0];
    end
  end

  // decode and lookup
  assign lookup_qp = a_qp;
  assign a_send = a_opcode == OP_SEND;
  assign a_receive = a_opcode == OP_RECV;
  assign a_malformed = !(a_send || a_receive) || a_length == '0 || a_address[4:0] != '0 || (a_send && a_words == '0);

  always_comb begin
    if (a_malformed) begin
      a_reason = REASON_BAD_ENTRY;
    end else if (!lookup_valid) begin
      a_reason = REASON_UNMAPPED;
    end else if (a_send && link_off[lookup_link]) begin
      a_reason = REASON_LINK_OFF;
    end else begin
      a_reason = REASON_NONE;
    end
  end

  // push stage moves on without waiting for a post handshake, so that
  // post_ready from the context engine reaches only b_valid
  assign b_free = !b_valid || b_reason != REASON_NONE || (b_send && room_q[b_link]);
  assign lookup_request = a_valid && b_free;
  assign a_moves = lookup_request && lookup_ready;
  assign a_valid_next = accept || (a_valid && !a_moves);
  assign post_taken = post_valid && post_ready;

  // an isolated link's queue never frees a slot, so a send that waits for it is refused in the next cycle
  assign b_stranded = b_valid && b_send && b_reason == REASON_NONE && link_isolated[b_link];

  always_comb begin
    if (b_free) begin
      b_valid_next = a_moves;
      b_send_next = a_send;
      b_reason_next = a_reason;
      b_link_next = lookup_link;
    end else begin
      b_valid_next = b_valid && !post_taken;
      b_send_next = b_send;
      b_reason_next = b_stranded ? REASON_LINK_OFF : b_reason;
      b_link_next = b_link;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= b_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (b_free) begin
      b_send <= a_send;
      b_reason <= a_reason;
      b_detail <= a_malformed ? a_opcode : lookup_link;
      b_qp <= a_qp;
      b_link <= lookup_link;
      b_cport <= lookup_cport;
      b_words <= a_words;
      b_length <= a_length;
      b_address <= a_address[47:5];
    end else if (b_stranded) begin
      b_reason <= REASON_LINK_OFF;
    end
  end

  // queue room: free slots after the previous cycle's pops less its push
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      push_valid[n] = !reset && b_valid && b_send && b_reason == REASON_NONE && b_link == 2'(n) && room_q[n];
      room_next[n] = queue_free[4*n +: 4] > {3'd0, push_valid[n]};
      ingress_busy[n] = b_valid && b_send && b_reason == REASON_NONE && b_link == 2'(n);
    end
  end

  assign push_entry = {b_cport, b_words, b_length, b_address};

  assign b_free_next = !b_valid_next || b_reason_next != REASON_NONE || (b_send_next && room_next[b_link_next]);

  // every entry in flight counts as a send for each link
  assign occupancy = 2'(a_valid) + 2'(b_valid) + 2'(accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      room_q <= '0;
      space_q <= '0;
    end else begin
      ready_q <= !(a_valid_next && !(b_free_next && lookup_ready_next));
      room_q <= room_next;
      for (int n = 0; n < 4; n++) begin
        space_q[n] <= queue_free[4*n +: 4] > {2'd0, occupancy};
      end
    end
  end

  // receive posting, one operation outstanding
  assign post_valid = !reset && b_valid && !b_send && b_reason == REASON_NONE && !post_pending && !slot_valid[SOURCE_BUSY];
  assign post_conn = {b_link, b_cport};
  assign post_addr = {b_address, 2'b00};
  assign post_len = b_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      post_pending <= 1'b0;
    end else if (post_taken) begin
      post_pending <= 1'b1;
    end else if (post_resp_valid) begin
      post_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (post_taken) begin
      post_pending_conn <= post_conn;
    end
  end

  assign refused = b_valid && b_reason != REASON_NONE;

  // event sources: links 0 to 3, write master, refusals, post responses
  assign refusal_event = {2'b00, b_reason, b_qp, 18'd0, b_detail};
  assign busy_event = post_resp_valid && post_resp_status == 2'd1;

  // a refusal never waits, so a full refusal slot takes the grant
  assign force_refusal = refused && slot_valid[SOURCE_REFUSAL];

  rr_arbiter #(
    .N(SOURCES)
  ) u_event_arbiter (
    .clk(clk),
    .reset(reset),
    .request(slot_valid),
    .advance(!force_refusal),
    .grant(arbiter_grant)
  );

  assign grant = force_refusal ? SOURCES'(1 << SOURCE_REFUSAL) : arbiter_grant;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      link_evt_ready[i] = !reset && (!slot_valid[i] || grant[i]);
    end
  end

  assign wr_evt_ready = !reset && (!slot_valid[SOURCE_WRITE] || grant[SOURCE_WRITE]);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (link_evt_ready[i]) begin
          slot_valid[i] <= link_evt_valid[i];
        end
      end
      if (wr_evt_ready) begin
        slot_valid[SOURCE_WRITE] <= wr_evt_valid;
      end
      if (refused) begin
        slot_valid[SOURCE_REFUSAL] <= 1'b1;
      end else if (grant[SOURCE_REFUSAL]) begin
        slot_valid[SOURCE_REFUSAL] <= 1'b0;
      end
      if (busy_event) begin
        slot_valid[SOURCE_BUSY] <= 1'b1;
      end else if (grant[SOURCE_BUSY]) begin
        slot_valid[SOURCE_BUSY] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (link_evt_ready[i] && link_evt_valid[i]) begin
        slot_data[i] <= link_evt_data[32*i +: 32];
      end
    end
    if (wr_evt_ready && wr_evt_valid) begin
      slot_data[SOURCE_WRITE] <= wr_evt_data;
    end
    if (refused) begin
      slot_data[SOURCE_REFUSAL] <= refusal_event;
    end
    if (busy_event) begin
      slot_data[SOURCE_BUSY] <= {EVT_RECV_BUSY, post_pending_conn, 20'd0};
    end
  end

  // event queue, seven in the fifo and one at the port
  logic        granted;
  logic [31:0] granted_event;
  logic        out_valid;
  logic [31:0] out_event;
  logic        out_free;
  logic        fifo_push;
  logic        fifo_pop;
  logic [31:0] fifo_head;
  logic        fifo_empty;
  logic        fifo_full;
  logic        dropped_q;

  assign granted = |grant;

  always_comb begin
    granted_event = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        granted_event = slot_data[i];
      end
    end
  end

  assign out_free = !out_valid || wq_evt_ready;
  assign fifo_pop = out_free && !fifo_empty;
  assign fifo_push = granted && !(out_free && fifo_empty);

  flop_fifo #(
    .WIDTH(32),
    .DEPTH(7)
  ) u_event_fifo (
    .clk(clk),
    .reset(reset),
    .push(fifo_push),
    .push_data(granted_event),
    .pop(fifo_pop),
    .pop_data(fifo_head),
    .empty(fifo_empty),
    .full(fifo_full),
    .count()
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= !fifo_empty || granted;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_event <= fifo_empty ? granted_event : fifo_head;
    end
  end

  // a full fifo implies a full port register, so eight events are held
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_q <= 1'b0;
    end else begin
      dropped_q <= granted && fifo_full;
    end
  end

  assign wq_evt_valid = out_valid;
  assign wq_evt_data = out_event;
  assign event_dropped = dropped_q;

endmodule
