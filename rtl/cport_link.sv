module cport_link
  import brayer_pkg::*;
#(
  parameter int LINK = 0,
  parameter int WQ_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         push_valid,
  input  logic [69:0]  push_entry,
  output logic [3:0]   queue_free,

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

  output logic         rx_req_valid,
  input  logic         rx_req_ready,
  output logic [5:0]   rx_req_cport,
  output logic [15:0]  rx_req_seq,
  output logic [4:0]   rx_req_words,
  output logic [15:0]  rx_req_credit,
  input  logic         rx_resp_valid,
  input  logic [1:0]   rx_resp_status,
  input  logic [44:0]  rx_resp_addr,
  input  logic         rx_resp_last,

  input  logic         owed_any,
  input  logic [5:0]   owed_cport,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [42:0]  rd_req_addr,
  output logic [3:0]   rd_req_len,
  input  logic         rd_beat_valid,
  input  logic [255:0] rd_beat_data,
  input  logic         rd_beat_err,
  input  logic         rd_beat_last,
  input  logic         others_reading,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [42:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_strb,
  output logic [5:0]   wr_cport,
  output logic         wr_buffer_end,

  input  logic         rx_valid,
  input  logic         rx_first,
  input  logic         rx_last,
  input  logic [63:0]  rx_data,
  output logic         rx_ready,

  output logic         tx_valid,
  output logic         tx_first,
  output logic         tx_last,
  output logic [63:0]  tx_data,
  input  logic         tx_ready,

  output logic         evt_valid,
  output logic [31:0]  evt_data,
  input  logic         evt_ready,

  input  logic         cfg_tx_valid,
  input  logic [63:0]  cfg_tx_data,
  input  logic         cfg_tx_last,
  output logic         cfg_tx_ready,
  output logic         cfg_rx_valid,
  output logic [63:0]  cfg_rx_data,
  output logic         cfg_rx_last,

  input  logic         credit_stop,
  input  logic         rx_close,
  input  logic         abort,
  input  logic         flush_request,
  input  logic [5:0]   flush_cport,
  output logic         tx_idle,
  output logic         rx_idle,

  output logic         seq_error,
  output logic         credit_error,
  output logic         truncated,

  input  logic         bist_enable,
  input  logic [1:0]   bist_select,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_data,
  input  logic         bist_compare,
  output logic [1:0]   bist_mismatch,

  // chain ends in links 2 and 3, which the flow stitches after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_out
);

  // queue to segmenter
  logic        entry_valid;
  logic [69:0] entry;
  logic        entry_take;

  // receive path to window
  logic        write_valid;
  logic [63:0] write_data;
  logic        write_room;
  logic        desc_push;
  logic        desc_push_deliver;
  logic        desc_push_config;
  logic [5:0]  desc_push_cport;
  logic [4:0]  desc_push_words;
  logic [44:0] desc_push_addr;
  logic        desc_push_last;
  logic        desc_push_follows;
  logic        desc_room;
  logic        credit_returned;
  logic        receive_closed;
  logic        receive_empty;

  // window to drain
  logic        desc_valid;
  logic        desc_deliver;
  logic        desc_config;
  logic [5:0]  desc_cport;
  logic [4:0]  desc_words;
  logic [44:0] desc_addr;
  logic        desc_last;
  logic        desc_follows;
  logic        desc_behind;
  logic        desc_pop;
  logic        reader_valid;
  logic        reader_deliver;
  logic [4:0]  reader_words;
  logic        reader_advance;
  logic        read_valid;
  logic        read_ready;
  logic        skip;
  logic        read_data_valid;
  logic [63:0] read_data;
  logic        window_empty;
  logic        drain_empty;

  // events
  logic        tx_evt_valid;
  logic [31:0] tx_evt_data;
  logic        tx_evt_ready;
  logic        rx_evt_valid;
  logic [31:0] rx_evt_data;
  logic        rx_evt_ready;
  logic        evt_load;
  logic [1:0]  evt_grant;

  link_work_queue #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .push_valid  (push_valid),
    .push_entry  (push_entry),
    .queue_free  (queue_free),
    .entry_valid (entry_valid),
    .entry       (entry),
    .entry_take  (entry_take)
  );

  link_tx #(
    .LINK (LINK)
  ) u_tx (
    .clk                (clk),
    .reset              (reset),
    .entry_valid        (entry_valid),
    .entry              (entry),
    .entry_take         (entry_take),
    .tx_req_valid       (tx_req_valid),
    .tx_req_ready       (tx_req_ready),
    .tx_req_credit_only (tx_req_credit_only),
    .tx_req_hold_credit (tx_req_hold_credit),
    .tx_req_cport       (tx_req_cport),
    .tx_req_words       (tx_req_words),
    .tx_resp_valid      (tx_resp_valid),
    .tx_resp_ok         (tx_resp_ok),
    .tx_resp_seq        (tx_resp_seq),
    .tx_resp_credit     (tx_resp_credit),
    .owed_any           (owed_any),
    .owed_cport         (owed_cport),
    .credit_returned    (credit_returned),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (rd_req_ready),
    .rd_req_addr        (rd_req_addr),
    .rd_req_len         (rd_req_len),
    .rd_beat_valid      (rd_beat_valid),
    .rd_beat_data       (rd_beat_data),
    .rd_beat_err        (rd_beat_err),
    .others_reading     (others_reading),
    .cfg_tx_valid       (cfg_tx_valid),
    .cfg_tx_data        (cfg_tx_data),
    .cfg_tx_last        (cfg_tx_last),
    .cfg_tx_ready       (cfg_tx_ready),
    .tx_valid           (tx_valid),
    .tx_first           (tx_first),
    .tx_last            (tx_last),
    .tx_data            (tx_data),
    .tx_ready           (tx_ready),
    .credit_stop        (credit_stop),
    .abort              (abort),
    .idle               (tx_idle),
    .evt_valid          (tx_evt_valid),
    .evt_data           (tx_evt_data),
    .evt_ready          (tx_evt_ready)
  );

  link_rx #(
    .LINK (LINK)
  ) u_rx (
    .clk             (clk),
    .reset           (reset),
    .rx_valid        (rx_valid),
    .rx_first        (rx_first),
    .rx_last         (rx_last),
    .rx_data         (rx_data),
    .rx_ready        (rx_ready),
    .rx_req_valid    (rx_req_valid),
    .rx_req_ready    (rx_req_ready),
    .rx_req_cport    (rx_req_cport),
    .rx_req_seq      (rx_req_seq),
    .rx_req_words    (rx_req_words),
    .rx_req_credit   (rx_req_credit),
    .rx_resp_valid   (rx_resp_valid),
    .rx_resp_status  (rx_resp_status),
    .rx_resp_addr    (rx_resp_addr),
    .rx_resp_last    (rx_resp_last),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .write_room      (write_room),
    .desc_push       (desc_push),
    .desc_deliver    (desc_push_deliver),
    .desc_config     (desc_push_config),
    .desc_cport      (desc_push_cport),
    .desc_words      (desc_push_words),
    .desc_addr       (desc_push_addr),
    .desc_last       (desc_push_last),
    .desc_follows    (desc_push_follows),
    .desc_room       (desc_room),
    .rx_close        (rx_close),
    .abort           (abort),
    .closed          (receive_closed),
    .empty           (receive_empty),
    .credit_returned (credit_returned),
    .evt_valid       (rx_evt_valid),
    .evt_data        (rx_evt_data),
    .evt_ready       (rx_evt_ready),
    .seq_error       (seq_error),
    .credit_error    (credit_error),
    .truncated       (truncated)
  );

  rx_window u_window (
    .clk               (clk),
    .reset             (reset),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_room        (write_room),
    .desc_push         (desc_push),
    .desc_push_deliver (desc_push_deliver),
    .desc_push_config  (desc_push_config),
    .desc_push_cport   (desc_push_cport),
    .desc_push_words   (desc_push_words),
    .desc_push_addr    (desc_push_addr),
    .desc_push_last    (desc_push_last),
    .desc_push_follows (desc_push_follows),
    .desc_room         (desc_room),
    .desc_valid        (desc_valid),
    .desc_deliver      (desc_deliver),
    .desc_config       (desc_config),
    .desc_cport        (desc_cport),
    .desc_words        (desc_words),
    .desc_addr         (desc_addr),
    .desc_last         (desc_last),
    .desc_follows      (desc_follows),
    .desc_behind       (desc_behind),
    .desc_pop          (desc_pop),
    .reader_valid      (reader_valid),
    .reader_deliver    (reader_deliver),
    .reader_words      (reader_words),
    .reader_advance    (reader_advance),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .skip              (skip),
    .read_data_valid   (read_data_valid),
    .read_data         (read_data),
    .empty             (window_empty),
    .bist_enable       (bist_enable),
    .bist_select       (bist_select),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_mismatch     (bist_mismatch)
  );

  rx_drain u_drain (
    .clk             (clk),
    .reset           (reset),
    .desc_valid      (desc_valid),
    .desc_deliver    (desc_deliver),
    .desc_config     (desc_config),
    .desc_cport      (desc_cport),
    .desc_words      (desc_words),
    .desc_addr       (desc_addr),
    .desc_last       (desc_last),
    .desc_follows    (desc_follows),
    .desc_behind     (desc_behind),
    .desc_pop        (desc_pop),
    .reader_valid    (reader_valid),
    .reader_deliver  (reader_deliver),
    .reader_words    (reader_words),
    .reader_advance  (reader_advance),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .skip            (skip),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .rx_close        (rx_close),
    .abort           (abort),
    .flush_request   (flush_request),
    .flush_cport     (flush_cport),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_strb         (wr_strb),
    .wr_cport        (wr_cport),
    .wr_buffer_end   (wr_buffer_end),
    .cfg_rx_valid    (cfg_rx_valid),
    .cfg_rx_data     (cfg_rx_data),
    .cfg_rx_last     (cfg_rx_last),
    .empty           (drain_empty)
  );

  // events from both directions share one registered port
  rr_arbiter #(
    .N (2)
  ) u_event_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request ({rx_evt_valid, tx_evt_valid}),
    .advance (evt_load),
    .grant   (evt_grant)
  );

  assign evt_load = !evt_valid || evt_ready;
  assign tx_evt_ready = evt_load && evt_grant[0];
  assign rx_evt_ready = evt_load && evt_grant[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_valid <= 1'b0;
    end else if (evt_load) begin
      evt_valid <= tx_evt_valid || rx_evt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (evt_load) begin
      evt_data <= evt_grant[1] ? rx_evt_data : tx_evt_data;
    end
  end

  // receive side idle, registered for power control
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_idle <= 1'b0;
    end else begin
      rx_idle <= receive_closed && receive_empty && window_empty && drain_empty;
    end
  end

  assign scan_out = 1'b0;

endmodule
