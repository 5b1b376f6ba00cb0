module axi_write_master
  import brayer_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  input  logic [3:0]    wr_valid,
  input  logic [171:0]  wr_addr,
  input  logic [1023:0] wr_data,
  input  logic [127:0]  wr_strb,
  input  logic [23:0]   wr_cport,
  input  logic [3:0]    wr_buffer_end,
  output logic [3:0]    wr_ready,

  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [47:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic [1:0]    axi_awid,

  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,

  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp,
  input  logic [1:0]    axi_bid,

  output logic [3:0]    write_busy,

  output logic          evt_valid,
  output logic [31:0]   evt_data,
  input  logic          evt_ready,

  output logic          axi_error
);

  localparam int TRACK_DEPTH = 8;
  localparam int EVENT_DEPTH = 32;
  localparam int EVENT_W = $clog2(EVENT_DEPTH);
  localparam int COUNT_W = $clog2(EVENT_DEPTH + 1);

  // drain beats, registered again on arrival
  logic         in_valid [4];
  logic [42:0]  in_addr [4];
  logic [255:0] in_data [4];
  logic [31:0]  in_strb [4];
  logic [5:0]   in_cport [4];
  logic         in_end [4];

  logic [3:0]   eligible;
  logic [3:0]   grant;
  logic         load;
  logic [1:0]   load_link;
  logic [42:0]  load_addr;
  logic [255:0] load_data;
  logic [31:0]  load_strb;
  logic [5:0]   load_cport;
  logic         load_end;

  // address and data port registers
  logic         aw_valid_q;
  logic [42:0]  aw_addr_q;
  logic [1:0]   aw_id_q;
  logic         w_valid_q;
  logic [255:0] w_data_q;
  logic [31:0]  w_strb_q;
  logic         aw_free;
  logic         w_free;

  // responses, registered at the port
  logic         bready_q;
  logic         b_valid_q;
  logic         b_error_q;
  logic [1:0]   b_id_q;

  // beats without a response, per link in issue order
  logic [3:0]   track_push;
  logic [3:0]   track_pop;
  logic [6:0]   track_head [4];
  logic [3:0]   track_empty;
  logic         b_matched;
  logic         b_end;
  logic [5:0]   b_cport;

  // bookkeeping of a loaded beat, one cycle after the load
  logic         book_valid;
  logic [1:0]   book_link;
  logic         book_end;
  logic [5:0]   book_cport;
  logic [3:0]   book_pending;
  logic [3:0]   track_count [4];

  // every beat in flight holds one event slot, a buffer end two
  logic [COUNT_W-1:0] committed;
  logic [COUNT_W-1:0] committed_next;

  logic [8:0]   event_store [EVENT_DEPTH];
  logic [EVENT_W-1:0] event_head;
  logic [EVENT_W-1:0] event_tail;
  logic [COUNT_W-1:0] event_count;
  logic         event_pop;
  logic [1:0]   event_pushes;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      wr_ready[n] = !reset && !in_valid[n];
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset) begin
        in_valid[n] <= 1'b0;
      end else if (wr_ready[n]) begin
        in_valid[n] <= wr_valid[n];
      end else if (load && grant[n]) begin
        in_valid[n] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (wr_ready[n] && wr_valid[n]) begin
        in_addr[n] <= wr_addr[43*n +: 43];
        in_data[n] <= wr_data[256*n +: 256];
        in_strb[n] <= wr_strb[32*n +: 32];
        in_cport[n] <= wr_cport[6*n +: 6];
        in_end[n] <= wr_buffer_end[n];
      end
    end
  end

  // round robin among beats that have a tracking entry and event room,
  // counting the beat loaded in the previous cycle
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      book_pending[n] = book_valid && book_link == 2'(n);
      eligible[n] = in_valid[n] && track_count[n] + 4'(book_pending[n]) < 4'(TRACK_DEPTH)
                    && {1'b0, committed} + (book_valid ? (COUNT_W+1)'(1) + (COUNT_W+1)'(book_end) : '0) + (COUNT_W+1)'(1) + (COUNT_W+1)'(in_end[n]) <= (COUNT_W+1)'(EVENT_DEPTH);
    end
  end

  rr_arbiter #(
    .N(4)
  ) u_beat_arbiter (
    .clk(clk),
    .reset(reset),
    .request(eligible),
    .advance(aw_free && w_free),
    .grant(grant)
  );

  assign aw_free = !aw_valid_q || axi_awready;
  assign w_free = !w_valid_q || axi_wready;
  assign load = aw_free && w_free && |eligible;

  always_comb begin
    load_link = '0;
    load_addr = '0;
    load_data = '0;
    load_strb = '0;
    load_cport = '0;
    load_end = 1'b0;
    for (int n = 0; n < 4; n++) begin
      if (grant[n]) begin
        load_link = 2'(n);
        load_addr = in_addr[n];
        load_data = in_data[n];
        load_strb = in_strb[n];
        load_cport = in_cport[n];
        load_end = in_end[n];
      end
    end
  end

  // address and data of one beat are offered in the same cycle and the
  // next beat waits until both were taken
  always_ff @(posedge clk) begin
    if (reset) begin
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else if (load) begin
      aw_valid_q <= 1'b1;
      w_valid_q <= 1'b1;
    end else begin
      if (axi_awready) begin
        aw_valid_q <= 1'b0;
      end
      if (axi_wready) begin
        w_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      aw_addr_q <= load_addr;
      aw_id_q <= load_link;
      w_data_q <= load_data;
      w_strb_q <= load_strb;
    end
  end

  assign axi_awvalid = aw_valid_q;
  assign axi_awaddr = {aw_addr_q, 5'd0};
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'b101;
  assign axi_awburst = 2'b01;
  assign axi_awid = aw_id_q;
  assign axi_wvalid = w_valid_q;
  assign axi_wdata = w_data_q;
  assign axi_wstrb = w_strb_q;
  assign axi_wlast = 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      bready_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid_q <= axi_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    b_error_q <= axi_bresp[1];
    b_id_q <= axi_bid;
  end

  // axi_awready and axi_wready reach only the port registers, the
  // request registers and the arbiter, and the bookkeeping follows a cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      book_valid <= 1'b0;
    end else begin
      book_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      book_link <= load_link;
      book_end <= load_end;
      book_cport <= load_cport;
    end
  end

  assign axi_bready = bready_q;
  assign axi_error = b_valid_q && b_error_q;

  // response tracking
  genvar link;
  generate
    for (link = 0; link < 4; link++) begin : g_track
      assign track_push[link] = book_pending[link];
      assign track_pop[link] = b_valid_q && b_id_q == 2'(link) && !track_empty[link];

      flop_fifo #(
        .WIDTH(7),
        .DEPTH(TRACK_DEPTH)
      ) u_track (
        .clk(clk),
        .reset(reset),
        .push(track_push[link]),
        .push_data({book_end, book_cport}),
        .pop(track_pop[link]),
        .pop_data(track_head[link]),
        .empty(track_empty[link]),
        .full(),
        .count(track_count[link])
      );

      assign write_busy[link] = in_valid[link] || book_pending[link] || !track_empty[link];
    end
  endgenerate

  assign b_matched = |track_pop;
  assign b_end = track_head[b_id_q][6];
  assign b_cport = track_head[b_id_q][5:0];

  // an error response gives WRITE_ERROR, a buffer end RECV_DONE after it
  assign event_pushes = b_matched ? 2'(b_error_q) + 2'(b_end) : 2'd0;
  assign event_pop = evt_valid && evt_ready;

  always_comb begin
    committed_next = committed;
    if (book_valid) begin
      committed_next = committed_next + COUNT_W'(1) + COUNT_W'(book_end);
    end
    if (b_matched && !b_error_q) begin
      committed_next = committed_next - COUNT_W'(1);
    end
    if (event_pop) begin
      committed_next = committed_next - COUNT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      committed <= '0;
      event_head <= '0;
      event_tail <= '0;
      event_count <= '0;
    end else begin
      committed <= committed_next;
      event_tail <= event_tail + EVENT_W'(event_pushes);
      event_head <= event_head + EVENT_W'(event_pop);
      event_count <= event_count + COUNT_W'(event_pushes) - COUNT_W'(event_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (b_matched && b_error_q) begin
      event_store[event_tail] <= {1'b1, b_id_q, b_cport};
      if (b_end) begin
        event_store[event_tail + EVENT_W'(1)] <= {1'b0, b_id_q, b_cport};
      end
    end else if (b_matched && b_end) begin
      event_store[event_tail] <= {1'b0, b_id_q, b_cport};
    end
  end

  assign evt_valid = !reset && event_count != '0;
  assign evt_data = {event_store[event_head][8] ? EVT_WRITE_ERROR : EVT_RECV_DONE, event_store[event_head][7:0], 20'd0};

endmodule
