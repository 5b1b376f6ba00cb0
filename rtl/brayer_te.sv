module brayer_te #(
  parameter int WQ_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // work entries and events
  input  logic         wq_valid,
  input  logic [127:0] wq_entry,
  output logic         wq_ready,
  output logic [3:0]   wq_space,
  output logic         wq_evt_valid,
  input  logic         wq_evt_ready,
  output logic [31:0]  wq_evt_data,

  // axi read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [1:0]   axi_arid,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic [1:0]   axi_rid,

  // axi write
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [1:0]   axi_awid,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  input  logic [1:0]   axi_bid,

  // link 0
  input  logic         link0_rx_valid,
  input  logic         link0_rx_first,
  input  logic         link0_rx_last,
  input  logic [63:0]  link0_rx_data,
  output logic         link0_rx_ready,
  output logic         link0_tx_valid,
  output logic         link0_tx_first,
  output logic         link0_tx_last,
  output logic [63:0]  link0_tx_data,
  input  logic         link0_tx_ready,

  // link 1
  input  logic         link1_rx_valid,
  input  logic         link1_rx_first,
  input  logic         link1_rx_last,
  input  logic [63:0]  link1_rx_data,
  output logic         link1_rx_ready,
  output logic         link1_tx_valid,
  output logic         link1_tx_first,
  output logic         link1_tx_last,
  output logic [63:0]  link1_tx_data,
  input  logic         link1_tx_ready,

  // link 2
  input  logic         link2_rx_valid,
  input  logic         link2_rx_first,
  input  logic         link2_rx_last,
  input  logic [63:0]  link2_rx_data,
  output logic         link2_rx_ready,
  output logic         link2_tx_valid,
  output logic         link2_tx_first,
  output logic         link2_tx_last,
  output logic [63:0]  link2_tx_data,
  input  logic         link2_tx_ready,

  // link 3
  input  logic         link3_rx_valid,
  input  logic         link3_rx_first,
  input  logic         link3_rx_last,
  input  logic [63:0]  link3_rx_data,
  output logic         link3_rx_ready,
  output logic         link3_tx_valid,
  output logic         link3_tx_first,
  output logic         link3_tx_last,
  output logic [63:0]  link3_tx_data,
  input  logic         link3_tx_ready,

  // switched supply
  input  logic         pwr_sw_good,
  output logic         pwr_sw_ready,

  // test
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  // scan ports are connected when the flow stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // everything a link sends towards always-on logic
  typedef struct packed {
    logic [3:0]   queue_free;
    logic         tx_req_valid;
    logic         tx_req_credit_only;
    logic         tx_req_hold_credit;
    logic [5:0]   tx_req_cport;
    logic [4:0]   tx_req_words;
    logic         rx_req_valid;
    logic [5:0]   rx_req_cport;
    logic [15:0]  rx_req_seq;
    logic [4:0]   rx_req_words;
    logic [15:0]  rx_req_credit;
    logic         rd_req_valid;
    logic [42:0]  rd_req_addr;
    logic [3:0]   rd_req_len;
    logic         wr_valid;
    logic [42:0]  wr_addr;
    logic [255:0] wr_data;
    logic [31:0]  wr_strb;
    logic [5:0]   wr_cport;
    logic         wr_buffer_end;
    logic         evt_valid;
    logic [31:0]  evt_data;
    logic         tx_idle;
    logic         rx_idle;
    logic         seq_error;
    logic         credit_error;
    logic         truncated;
    logic [1:0]   bist_mismatch;
  } link_out_t;

  // clocks and resets
  logic core_reset;
  logic tap_reset;
  logic functional_reset;
  logic strip_reset;
  logic reset_copy_ingress;
  logic reset_copy_route;
  logic reset_copy_context;
  logic reset_copy_read;
  logic reset_copy_write;
  logic reset_copy_config;
  logic reset_copy_link0;
  logic reset_copy_link1;
  logic reset_copy_link2;
  logic reset_copy_link3;
  logic reset_copy_power;
  logic strip_clk;
  logic port_enable;
  logic strip_port_enable;
  logic strip_port_block;
  logic scan_clamp_enable;

  // power control
  logic       pwr_sw_good_sync;
  logic [15:0] iso_enable;
  logic       strip_clock_enable;
  logic       switched_reset;
  logic       strip_on;
  logic [3:2] link_off_strip;
  logic [3:2] credit_stop;
  logic [3:2] rx_close;
  logic [3:2] abort;
  logic       power_ready;
  logic [3:0] power_status;
  logic       aborted;
  logic       power_down_start;
  logic       power_up_start;
  logic [15:0] drain_timeout;

  // mbist and tap
  logic        mbist_active;
  logic        bist_enable;
  logic [11:0] bist_select;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic [63:0] bist_data;
  logic        bist_compare;
  logic [11:0] bist_mismatch;
  logic        done_toggle;
  logic        results_valid;
  logic [11:0] mbist_fail;
  logic [11:0] mbist_untested;
  logic        mbist_power_request;
  logic        start_toggle;
  logic [11:0] mbist_select;
  logic        mbist_power_first;
  logic        start_toggle_clk;
  logic        tap_in_reset_clk;
  logic        done_toggle_tck;
  logic        results_valid_tck;
  logic        mbist_active_tck;
  logic        core_in_reset_tck;

  // links
  link_out_t [3:0] link_out;
  link_out_t [3:0] link_seen;
  logic [3:0]  link_rx_ready;
  logic [3:0]  link_tx_valid;
  logic [3:2]  link_tx_first;
  logic [3:2]  link_tx_last;
  logic [3:1]  unused_cfg_tx_ready;
  logic [3:1]  unused_cfg_rx_valid;
  logic [255:64] unused_cfg_rx_data;
  logic [3:1]  unused_cfg_rx_last;
  logic [3:2]  link_scan_out;
  logic [1:0]  unused_scan_out;
  logic [15:0] queue_free;
  logic [3:0]  link_evt_valid;
  logic [127:0] link_evt_data;
  logic [3:0]  link_evt_ready;
  logic [3:2]  link_tx_idle;
  logic [3:2]  link_rx_idle;
  logic [3:0]  seq_error;
  logic [3:0]  credit_error;
  logic [3:0]  truncated;
  logic [3:0]  drain_flush;
  logic [23:0] drain_flush_cport;

  // ingress and route table
  logic        ingress_wq_ready;
  logic [3:0]  ingress_wq_space;
  logic        ingress_evt_valid;
  logic [7:0]  lookup_qp;
  logic        lookup_request;
  logic        lookup_ready;
  logic        lookup_ready_next;
  logic        lookup_valid;
  logic [1:0]  lookup_link;
  logic [5:0]  lookup_cport;
  logic [3:0]  push_valid;
  logic [69:0] push_entry;
  logic        post_valid;
  logic [7:0]  post_conn;
  logic [44:0] post_addr;
  logic [15:0] post_len;
  logic        post_ready;
  logic        post_resp_valid;
  logic [1:0]  post_resp_status;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  ingress_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        refused;
  logic        event_dropped;
  logic        route_write_valid;
  logic [7:0]  route_write_qp;
  logic [8:0]  route_write_data;
  logic        route_read_valid;
  logic [7:0]  route_read_qp;
  logic        route_read_ready;
  logic [8:0]  route_read_data;

  // context engine
  logic [3:0]   tx_req_valid;
  logic [3:0]   tx_req_credit_only;
  logic [3:0]   tx_req_hold_credit;
  logic [23:0]  tx_req_cport;
  logic [19:0]  tx_req_words;
  logic [3:0]   tx_req_ready;
  logic [3:0]   tx_resp_valid;
  logic [3:0]   tx_resp_ok;
  logic [63:0]  tx_resp_seq;
  logic [63:0]  tx_resp_credit;
  logic [3:0]   rx_req_valid;
  logic [23:0]  rx_req_cport;
  logic [63:0]  rx_req_seq;
  logic [19:0]  rx_req_words;
  logic [63:0]  rx_req_credit;
  logic [3:0]   rx_req_ready;
  logic [3:0]   rx_resp_valid;
  logic [7:0]   rx_resp_status;
  logic [179:0] rx_resp_addr;
  logic [3:0]   rx_resp_last;
  logic         ctx_valid;
  logic         ctx_write;
  logic [7:0]   ctx_conn;
  logic [1:0]   ctx_field;
  logic [15:0]  ctx_data;
  logic         ctx_ready;
  logic         ctx_resp_valid;
  logic [15:0]  ctx_resp_data;
  logic [3:0]   owed_any;
  logic [23:0]  owed_cport;

  // read master
  logic [3:0]   rd_req_valid;
  logic [171:0] rd_req_addr;
  logic [15:0]  rd_req_len;
  logic [3:0]   rd_req_ready;
  logic [3:0]   rd_beat_valid;
  logic [255:0] rd_beat_data;
  logic         rd_beat_err;
  logic         rd_beat_last;
  logic         read_arvalid;
  logic         read_rready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   read_busy;
  logic [3:0]   others_reading;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         read_axi_error;

  // write master
  logic [3:0]    wr_valid;
  logic [171:0]  wr_addr;
  logic [1023:0] wr_data;
  logic [127:0]  wr_strb;
  logic [23:0]   wr_cport;
  logic [3:0]    wr_buffer_end;
  logic [3:0]    wr_ready;
  logic          write_awvalid;
  logic          write_wvalid;
  logic          write_bready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]    write_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          wr_evt_valid;
  logic [31:0]   wr_evt_data;
  logic          wr_evt_ready;
  logic          write_axi_error;

  // configuration agent
  logic         cfg_rx_valid;
  logic [63:0]  cfg_rx_data;
  logic         cfg_rx_last;
  logic         cfg_tx_valid;
  logic [63:0]  cfg_tx_data;
  logic         cfg_tx_last;
  logic         cfg_tx_ready;

  // core and tap resets
  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  reset_sync u_tap_reset_sync (
    .clk        (tck),
    .reset_in_n (trst_n),
    .test_mode  (test_mode),
    .reset      (tap_reset)
  );

  // mbist holds every functional unit in reset, power_ctrl aside
  assign functional_reset = core_reset || mbist_active;
  assign strip_reset = functional_reset || switched_reset;

  // each unit takes its own registered copy of the reset, so that no single
  // register reaches every flop of the die within one cycle; synthesis keeps
  // the copies apart
  always_ff @(posedge clk) begin
    reset_copy_ingress <= functional_reset;
    reset_copy_route <= functional_reset;
    reset_copy_context <= functional_reset;
    reset_copy_read <= functional_reset;
    reset_copy_write <= functional_reset;
    reset_copy_config <= functional_reset;
    reset_copy_link0 <= functional_reset;
    reset_copy_link1 <= functional_reset;
    reset_copy_link2 <= strip_reset;
    reset_copy_link3 <= strip_reset;
    reset_copy_power <= core_reset;
  end

  // no handshake completes while the logic behind a port is in reset; the
  // synchronizer output falls with rst_n, so only reset_sync sees the raw pin
  assign port_enable = !functional_reset;
  assign strip_port_enable = port_enable && strip_on && !switched_reset;
  assign strip_port_block = !strip_port_enable;

  // strip clock, gated at the strip boundary on the always-on side
  clock_gate u_strip_clock_gate (
    .clk       (clk),
    .enable    (strip_clock_enable),
    .test_mode (test_mode),
    .gated_clk (strip_clk)
  );

  // switched supply
  sync_cell u_pwr_good_sync (
    .clk (clk),
    .d   (pwr_sw_good),
    .q   (pwr_sw_good_sync)
  );

  power_ctrl #(
    .ISO_COPIES (16)
  ) u_power_ctrl (
    .clk                 (clk),
    .reset               (reset_copy_power),
    .reset_async_n       (!core_reset),
    .pwr_sw_good_sync    (pwr_sw_good_sync),
    .power_down_start    (power_down_start),
    .power_up_start      (power_up_start),
    .drain_timeout       (drain_timeout),
    .ingress_busy        (ingress_busy[3:2]),
    .link_tx_idle        (link_tx_idle[3:2]),
    .link_rx_idle        (link_rx_idle[3:2]),
    .read_busy           (read_busy[3:2]),
    .write_busy          (write_busy[3:2]),
    .link_event_valid    (link_evt_valid[3:2]),
    .mbist_power_request (mbist_power_request),
    .iso_enable          (iso_enable),
    .strip_clock_enable  (strip_clock_enable),
    .strip_reset         (switched_reset),
    .link_off            (link_off_strip),
    .credit_stop         (credit_stop),
    .rx_close            (rx_close),
    .abort               (abort),
    .pwr_sw_ready        (power_ready),
    .power_status        (power_status),
    .aborted             (aborted),
    .strip_on            (strip_on)
  );

  // the strip is isolated in reset, so the regulator may switch it off
  assign pwr_sw_ready = power_ready || core_reset;

  // crossings between tck and clk
  sync_cell u_start_toggle_sync (
    .clk (clk),
    .d   (start_toggle),
    .q   (start_toggle_clk)
  );

  sync_cell u_tap_in_reset_sync (
    .clk (clk),
    .d   (tap_reset),
    .q   (tap_in_reset_clk)
  );

  sync_cell u_done_toggle_sync (
    .clk (tck),
    .d   (done_toggle),
    .q   (done_toggle_tck)
  );

  sync_cell u_results_valid_sync (
    .clk (tck),
    .d   (results_valid),
    .q   (results_valid_tck)
  );

  sync_cell u_mbist_active_sync (
    .clk (tck),
    .d   (mbist_active),
    .q   (mbist_active_tck)
  );

  sync_cell u_core_in_reset_sync (
    .clk (tck),
    .d   (core_reset),
    .q   (core_in_reset_tck)
  );

  // test access port and mbist
  jtag_tap u_jtag_tap (
    .tck               (tck),
    .reset             (tap_reset),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .core_in_reset     (core_in_reset_tck),
    .done_toggle       (done_toggle_tck),
    .results_valid     (results_valid_tck),
    .mbist_active      (mbist_active_tck),
    .fail              (mbist_fail),
    .untested          (mbist_untested),
    .start_toggle      (start_toggle),
    .mbist_select      (mbist_select),
    .mbist_power_first (mbist_power_first)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk           (clk),
    .reset         (core_reset),
    .tap_in_reset  (tap_in_reset_clk),
    .start_toggle  (start_toggle_clk),
    .select        (mbist_select),
    .power_first   (mbist_power_first),
    .strip_on      (strip_on),
    .bist_mismatch (bist_mismatch),
    .mbist_active  (mbist_active),
    .bist_enable   (bist_enable),
    .bist_select   (bist_select),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .done_toggle   (done_toggle),
    .results_valid (results_valid),
    .fail          (mbist_fail),
    .untested      (mbist_untested),
    .power_request (mbist_power_request)
  );

  // host side
  wq_ingress u_wq_ingress (
    .clk              (clk),
    .reset            (reset_copy_ingress),
    .wq_valid         (wq_valid),
    .wq_entry         (wq_entry),
    .lookup_ready     (lookup_ready),
    .lookup_ready_next (lookup_ready_next),
    .lookup_valid     (lookup_valid),
    .lookup_link      (lookup_link),
    .lookup_cport     (lookup_cport),
    .queue_free       (queue_free),
    .link_off         ({link_off_strip, 2'b00}),
    .link_isolated    ({{2{power_status[0]}}, 2'b00}),
    .post_ready       (post_ready),
    .post_resp_valid  (post_resp_valid),
    .post_resp_status (post_resp_status),
    .link_evt_valid   (link_evt_valid),
    .link_evt_data    (link_evt_data),
    .wr_evt_valid     (wr_evt_valid),
    .wr_evt_data      (wr_evt_data),
    .wq_evt_ready     (wq_evt_ready),
    .wq_ready         (ingress_wq_ready),
    .wq_space         (ingress_wq_space),
    .lookup_qp        (lookup_qp),
    .lookup_request   (lookup_request),
    .push_valid       (push_valid),
    .push_entry       (push_entry),
    .post_valid       (post_valid),
    .post_conn        (post_conn),
    .post_addr        (post_addr),
    .post_len         (post_len),
    .ingress_busy     (ingress_busy),
    .link_evt_ready   (link_evt_ready),
    .wr_evt_ready     (wr_evt_ready),
    .wq_evt_valid     (ingress_evt_valid),
    .wq_evt_data      (wq_evt_data),
    .refused          (refused),
    .event_dropped    (event_dropped)
  );

  route_table u_route_table (
    .clk               (clk),
    .reset             (reset_copy_route),
    .lookup_qp         (lookup_qp),
    .lookup_request    (lookup_request),
    .write_valid       (route_write_valid),
    .write_qp          (route_write_qp),
    .write_data        (route_write_data),
    .read_valid        (route_read_valid),
    .read_qp           (route_read_qp),
    .lookup_ready      (lookup_ready),
    .lookup_ready_next (lookup_ready_next),
    .lookup_valid      (lookup_valid),
    .lookup_link       (lookup_link),
    .lookup_cport      (lookup_cport),
    .read_ready        (route_read_ready),
    .read_data         (route_read_data)
  );

  ctx_engine u_ctx_engine (
    .clk                (clk),
    .reset              (reset_copy_context),
    .tx_req_valid       (tx_req_valid),
    .tx_req_credit_only (tx_req_credit_only),
    .tx_req_hold_credit (tx_req_hold_credit),
    .tx_req_cport       (tx_req_cport),
    .tx_req_words       (tx_req_words),
    .tx_req_ready       (tx_req_ready),
    .tx_resp_valid      (tx_resp_valid),
    .tx_resp_ok         (tx_resp_ok),
    .tx_resp_seq        (tx_resp_seq),
    .tx_resp_credit     (tx_resp_credit),
    .rx_req_valid       (rx_req_valid),
    .rx_req_cport       (rx_req_cport),
    .rx_req_seq         (rx_req_seq),
    .rx_req_words       (rx_req_words),
    .rx_req_credit      (rx_req_credit),
    .rx_req_ready       (rx_req_ready),
    .rx_resp_valid      (rx_resp_valid),
    .rx_resp_status     (rx_resp_status),
    .rx_resp_addr       (rx_resp_addr),
    .rx_resp_last       (rx_resp_last),
    .post_valid         (post_valid),
    .post_conn          (post_conn),
    .post_addr          (post_addr),
    .post_len           (post_len),
    .post_ready         (post_ready),
    .post_resp_valid    (post_resp_valid),
    .post_resp_status   (post_resp_status),
    .cfg_valid          (ctx_valid),
    .cfg_write          (ctx_write),
    .cfg_conn           (ctx_conn),
    .cfg_field          (ctx_field),
    .cfg_data           (ctx_data),
    .cfg_ready          (ctx_ready),
    .cfg_resp_valid     (ctx_resp_valid),
    .cfg_resp_data      (ctx_resp_data),
    .owed_any           (owed_any),
    .owed_cport         (owed_cport),
    .bist_enable        (bist_enable),
    .bist_select        (bist_select[3:0]),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_mismatch      (bist_mismatch[3:0])
  );

  axi_read_master u_axi_read_master (
    .clk           (clk),
    .reset         (reset_copy_read),
    .rd_req_valid  (rd_req_valid),
    .rd_req_addr   (rd_req_addr),
    .rd_req_len    (rd_req_len),
    .tx_idle       ({link_seen[3].tx_idle, link_seen[2].tx_idle, link_seen[1].tx_idle, link_seen[0].tx_idle}),
    .axi_arready   (axi_arready),
    .axi_rvalid    (axi_rvalid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rid       (axi_rid),
    .rd_req_ready  (rd_req_ready),
    .rd_beat_valid (rd_beat_valid),
    .rd_beat_data  (rd_beat_data),
    .rd_beat_err   (rd_beat_err),
    .rd_beat_last  (rd_beat_last),
    .axi_arvalid   (read_arvalid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arid      (axi_arid),
    .axi_rready    (read_rready),
    .read_busy     (read_busy),
    .others_reading (others_reading),
    .axi_error     (read_axi_error)
  );

  axi_write_master u_axi_write_master (
    .clk           (clk),
    .reset         (reset_copy_write),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_cport      (wr_cport),
    .wr_buffer_end (wr_buffer_end),
    .axi_awready   (axi_awready),
    .axi_wready    (axi_wready),
    .axi_bvalid    (axi_bvalid),
    .axi_bresp     (axi_bresp),
    .axi_bid       (axi_bid),
    .evt_ready     (wr_evt_ready),
    .wr_ready      (wr_ready),
    .axi_awvalid   (write_awvalid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awid      (axi_awid),
    .axi_wvalid    (write_wvalid),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bready    (write_bready),
    .write_busy    (write_busy),
    .evt_valid     (wr_evt_valid),
    .evt_data      (wr_evt_data),
    .axi_error     (write_axi_error)
  );

  cfg_agent u_cfg_agent (
    .clk               (clk),
    .reset             (reset_copy_config),
    .cfg_rx_valid      (cfg_rx_valid),
    .cfg_rx_data       (cfg_rx_data),
    .cfg_rx_last       (cfg_rx_last),
    .cfg_tx_ready      (cfg_tx_ready),
    .route_read_ready  (route_read_ready),
    .route_read_data   (route_read_data),
    .ctx_ready         (ctx_ready),
    .ctx_resp_valid    (ctx_resp_valid),
    .ctx_resp_data     (ctx_resp_data),
    .power_status      (power_status),
    .seq_error         (seq_error),
    .credit_error      (credit_error),
    .truncated         (truncated),
    .refused           (refused),
    .event_dropped     (event_dropped),
    .axi_error         (read_axi_error || write_axi_error),
    .aborted           (aborted),
    .cfg_tx_valid      (cfg_tx_valid),
    .cfg_tx_data       (cfg_tx_data),
    .cfg_tx_last       (cfg_tx_last),
    .route_write_valid (route_write_valid),
    .route_write_qp    (route_write_qp),
    .route_write_data  (route_write_data),
    .route_read_valid  (route_read_valid),
    .route_read_qp     (route_read_qp),
    .ctx_valid         (ctx_valid),
    .ctx_write         (ctx_write),
    .ctx_conn          (ctx_conn),
    .ctx_field         (ctx_field),
    .ctx_data          (ctx_data),
    .power_down_start  (power_down_start),
    .power_up_start    (power_up_start),
    .drain_timeout     (drain_timeout)
  );

  // A buffer post or a context write taken at the fifth port makes the drain of the connection's
  // link write the beat that it holds for it. One bank serves both, so a link gets one a cycle.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (reset_copy_context) begin
        drain_flush[n] <= 1'b0;
      end else begin
        drain_flush[n] <= (post_valid && post_ready && post_conn[7:6] == 2'(n))
                          || (ctx_valid && ctx_write && ctx_ready && ctx_conn[7:6] == 2'(n));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      drain_flush_cport[6*n +: 6] <= post_valid && post_ready && post_conn[7:6] == 2'(n) ? post_conn[5:0] : ctx_conn[5:0];
    end
  end

  // link slices, 2 and 3 on the switched supply and the strip clock
  cport_link #(
    .LINK     (0),
    .WQ_DEPTH (WQ_DEPTH)
  ) u_link0 (
    .clk                (clk),
    .reset              (reset_copy_link0),
    .push_valid         (push_valid[0]),
    .push_entry         (push_entry),
    .tx_req_ready       (tx_req_ready[0]),
    .tx_resp_valid      (tx_resp_valid[0]),
    .tx_resp_ok         (tx_resp_ok[0]),
    .tx_resp_seq        (tx_resp_seq[15:0]),
    .tx_resp_credit     (tx_resp_credit[15:0]),
    .rx_req_ready       (rx_req_ready[0]),
    .rx_resp_valid      (rx_resp_valid[0]),
    .rx_resp_status     (rx_resp_status[1:0]),
    .rx_resp_addr       (rx_resp_addr[44:0]),
    .rx_resp_last       (rx_resp_last[0]),
    .owed_any           (owed_any[0]),
    .owed_cport         (owed_cport[5:0]),
    .rd_req_ready       (rd_req_ready[0]),
    .rd_beat_valid      (rd_beat_valid[0]),
    .rd_beat_data       (rd_beat_data),
    .rd_beat_err        (rd_beat_err),
    .rd_beat_last       (rd_beat_last),
    .others_reading     (others_reading[0]),
    .wr_ready           (wr_ready[0]),
    .rx_valid           (link0_rx_valid),
    .rx_first           (link0_rx_first),
    .rx_last            (link0_rx_last),
    .rx_data            (link0_rx_data),
    .tx_ready           (link0_tx_ready),
    .evt_ready          (link_evt_ready[0]),
    .cfg_tx_valid       (cfg_tx_valid),
    .cfg_tx_data        (cfg_tx_data),
    .cfg_tx_last        (cfg_tx_last),
    .credit_stop        (1'b0),
    .rx_close           (1'b0),
    .abort              (1'b0),
    .flush_request      (drain_flush[0]),
    .flush_cport        (drain_flush_cport[5:0]),
    .bist_enable        (bist_enable),
    .bist_select        (bist_select[5:4]),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .queue_free         (link_out[0].queue_free),
    .tx_req_valid       (link_out[0].tx_req_valid),
    .tx_req_credit_only (link_out[0].tx_req_credit_only),
    .tx_req_hold_credit (link_out[0].tx_req_hold_credit),
    .tx_req_cport       (link_out[0].tx_req_cport),
    .tx_req_words       (link_out[0].tx_req_words),
    .rx_req_valid       (link_out[0].rx_req_valid),
    .rx_req_cport       (link_out[0].rx_req_cport),
    .rx_req_seq         (link_out[0].rx_req_seq),
    .rx_req_words       (link_out[0].rx_req_words),
    .rx_req_credit      (link_out[0].rx_req_credit),
    .rd_req_valid       (link_out[0].rd_req_valid),
    .rd_req_addr        (link_out[0].rd_req_addr),
    .rd_req_len         (link_out[0].rd_req_len),
    .wr_valid           (link_out[0].wr_valid),
    .wr_addr            (link_out[0].wr_addr),
    .wr_data            (link_out[0].wr_data),
    .wr_strb            (link_out[0].wr_strb),
    .wr_cport           (link_out[0].wr_cport),
    .wr_buffer_end      (link_out[0].wr_buffer_end),
    .rx_ready           (link_rx_ready[0]),
    .tx_valid           (link_tx_valid[0]),
    .tx_first           (link0_tx_first),
    .tx_last            (link0_tx_last),
    .tx_data            (link0_tx_data),
    .evt_valid          (link_out[0].evt_valid),
    .evt_data           (link_out[0].evt_data),
    .cfg_tx_ready       (cfg_tx_ready),
    .cfg_rx_valid       (cfg_rx_valid),
    .cfg_rx_data        (cfg_rx_data),
    .cfg_rx_last        (cfg_rx_last),
    .tx_idle            (link_out[0].tx_idle),
    .rx_idle            (link_out[0].rx_idle),
    .seq_error          (link_out[0].seq_error),
    .credit_error       (link_out[0].credit_error),
    .truncated          (link_out[0].truncated),
    .bist_mismatch      (link_out[0].bist_mismatch),
    .scan_in            (1'b0),
    .scan_out           (unused_scan_out[0])
  );

  cport_link #(
    .LINK     (1),
    .WQ_DEPTH (WQ_DEPTH)
  ) u_link1 (
    .clk                (clk),
    .reset              (reset_copy_link1),
    .push_valid         (push_valid[1]),
    .push_entry         (push_entry),
    .tx_req_ready       (tx_req_ready[1]),
    .tx_resp_valid      (tx_resp_valid[1]),
    .tx_resp_ok         (tx_resp_ok[1]),
    .tx_resp_seq        (tx_resp_seq[31:16]),
    .tx_resp_credit     (tx_resp_credit[31:16]),
    .rx_req_ready       (rx_req_ready[1]),
    .rx_resp_valid      (rx_resp_valid[1]),
    .rx_resp_status     (rx_resp_status[3:2]),
    .rx_resp_addr       (rx_resp_addr[89:45]),
    .rx_resp_last       (rx_resp_last[1]),
    .owed_any           (owed_any[1]),
    .owed_cport         (owed_cport[11:6]),
    .rd_req_ready       (rd_req_ready[1]),
    .rd_beat_valid      (rd_beat_valid[1]),
    .rd_beat_data       (rd_beat_data),
    .rd_beat_err        (rd_beat_err),
    .rd_beat_last       (rd_beat_last),
    .others_reading     (others_reading[1]),
    .wr_ready           (wr_ready[1]),
    .rx_valid           (link1_rx_valid),
    .rx_first           (link1_rx_first),
    .rx_last            (link1_rx_last),
    .rx_data            (link1_rx_data),
    .tx_ready           (link1_tx_ready),
    .evt_ready          (link_evt_ready[1]),
    .cfg_tx_valid       (1'b0),
    .cfg_tx_data        (64'd0),
    .cfg_tx_last        (1'b0),
    .credit_stop        (1'b0),
    .rx_close           (1'b0),
    .abort              (1'b0),
    .flush_request      (drain_flush[1]),
    .flush_cport        (drain_flush_cport[11:6]),
    .bist_enable        (bist_enable),
    .bist_select        (bist_select[7:6]),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .queue_free         (link_out[1].queue_free),
    .tx_req_valid       (link_out[1].tx_req_valid),
    .tx_req_credit_only (link_out[1].tx_req_credit_only),
    .tx_req_hold_credit (link_out[1].tx_req_hold_credit),
    .tx_req_cport       (link_out[1].tx_req_cport),
    .tx_req_words       (link_out[1].tx_req_words),
    .rx_req_valid       (link_out[1].rx_req_valid),
    .rx_req_cport       (link_out[1].rx_req_cport),
    .rx_req_seq         (link_out[1].rx_req_seq),
    .rx_req_words       (link_out[1].rx_req_words),
    .rx_req_credit      (link_out[1].rx_req_credit),
    .rd_req_valid       (link_out[1].rd_req_valid),
    .rd_req_addr        (link_out[1].rd_req_addr),
    .rd_req_len         (link_out[1].rd_req_len),
    .wr_valid           (link_out[1].wr_valid),
    .wr_addr            (link_out[1].wr_addr),
    .wr_data            (link_out[1].wr_data),
    .wr_strb            (link_out[1].wr_strb),
    .wr_cport           (link_out[1].wr_cport),
    .wr_buffer_end      (link_out[1].wr_buffer_end),
    .rx_ready           (link_rx_ready[1]),
    .tx_valid           (link_tx_valid[1]),
    .tx_first           (link1_tx_first),
    .tx_last            (link1_tx_last),
    .tx_data            (link1_tx_data),
    .evt_valid          (link_out[1].evt_valid),
    .evt_data           (link_out[1].evt_data),
    .cfg_tx_ready       (unused_cfg_tx_ready[1]),
    .cfg_rx_valid       (unused_cfg_rx_valid[1]),
    .cfg_rx_data        (unused_cfg_rx_data[127:64]),
    .cfg_rx_last        (unused_cfg_rx_last[1]),
    .tx_idle            (link_out[1].tx_idle),
    .rx_idle            (link_out[1].rx_idle),
    .seq_error          (link_out[1].seq_error),
    .credit_error       (link_out[1].credit_error),
    .truncated          (link_out[1].truncated),
    .bist_mismatch      (link_out[1].bist_mismatch),
    .scan_in            (1'b0),
    .scan_out           (unused_scan_out[1])
  );

  cport_link #(
    .LINK     (2),
    .WQ_DEPTH (WQ_DEPTH)
  ) u_link2 (
    .clk                (strip_clk),
    .reset              (reset_copy_link2),
    .push_valid         (push_valid[2]),
    .push_entry         (push_entry),
    .tx_req_ready       (tx_req_ready[2]),
    .tx_resp_valid      (tx_resp_valid[2]),
    .tx_resp_ok         (tx_resp_ok[2]),
    .tx_resp_seq        (tx_resp_seq[47:32]),
    .tx_resp_credit     (tx_resp_credit[47:32]),
    .rx_req_ready       (rx_req_ready[2]),
    .rx_resp_valid      (rx_resp_valid[2]),
    .rx_resp_status     (rx_resp_status[5:4]),
    .rx_resp_addr       (rx_resp_addr[134:90]),
    .rx_resp_last       (rx_resp_last[2]),
    .owed_any           (owed_any[2]),
    .owed_cport         (owed_cport[17:12]),
    .rd_req_ready       (rd_req_ready[2]),
    .rd_beat_valid      (rd_beat_valid[2]),
    .rd_beat_data       (rd_beat_data),
    .rd_beat_err        (rd_beat_err),
    .rd_beat_last       (rd_beat_last),
    .others_reading     (others_reading[2]),
    .wr_ready           (wr_ready[2]),
    .rx_valid           (link2_rx_valid),
    .rx_first           (link2_rx_first),
    .rx_last            (link2_rx_last),
    .rx_data            (link2_rx_data),
    .tx_ready           (link2_tx_ready),
    .evt_ready          (link_evt_ready[2]),
    .cfg_tx_valid       (1'b0),
    .cfg_tx_data        (64'd0),
    .cfg_tx_last        (1'b0),
    .credit_stop        (credit_stop[2]),
    .rx_close           (rx_close[2]),
    .abort              (abort[2]),
    .flush_request      (drain_flush[2]),
    .flush_cport        (drain_flush_cport[17:12]),
    .bist_enable        (bist_enable),
    .bist_select        (bist_select[9:8]),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .queue_free         (link_out[2].queue_free),
    .tx_req_valid       (link_out[2].tx_req_valid),
    .tx_req_credit_only (link_out[2].tx_req_credit_only),
    .tx_req_hold_credit (link_out[2].tx_req_hold_credit),
    .tx_req_cport       (link_out[2].tx_req_cport),
    .tx_req_words       (link_out[2].tx_req_words),
    .rx_req_valid       (link_out[2].rx_req_valid),
    .rx_req_cport       (link_out[2].rx_req_cport),
    .rx_req_seq         (link_out[2].rx_req_seq),
    .rx_req_words       (link_out[2].rx_req_words),
    .rx_req_credit      (link_out[2].rx_req_credit),
    .rd_req_valid       (link_out[2].rd_req_valid),
    .rd_req_addr        (link_out[2].rd_req_addr),
    .rd_req_len         (link_out[2].rd_req_len),
    .wr_valid           (link_out[2].wr_valid),
    .wr_addr            (link_out[2].wr_addr),
    .wr_data            (link_out[2].wr_data),
    .wr_strb            (link_out[2].wr_strb),
    .wr_cport           (link_out[2].wr_cport),
    .wr_buffer_end      (link_out[2].wr_buffer_end),
    .rx_ready           (link_rx_ready[2]),
    .tx_valid           (link_tx_valid[2]),
    .tx_first           (link_tx_first[2]),
    .tx_last            (link_tx_last[2]),
    .tx_data            (link2_tx_data),
    .evt_valid          (link_out[2].evt_valid),
    .evt_data           (link_out[2].evt_data),
    .cfg_tx_ready       (unused_cfg_tx_ready[2]),
    .cfg_rx_valid       (unused_cfg_rx_valid[2]),
    .cfg_rx_data        (unused_cfg_rx_data[191:128]),
    .cfg_rx_last        (unused_cfg_rx_last[2]),
    .tx_idle            (link_out[2].tx_idle),
    .rx_idle            (link_out[2].rx_idle),
    .seq_error          (link_out[2].seq_error),
    .credit_error       (link_out[2].credit_error),
    .truncated          (link_out[2].truncated),
    .bist_mismatch      (link_out[2].bist_mismatch),
    .scan_in            (scan_in[6]),
    .scan_out           (link_scan_out[2])
  );

  cport_link #(
    .LINK     (3),
    .WQ_DEPTH (WQ_DEPTH)
  ) u_link3 (
    .clk                (strip_clk),
    .reset              (reset_copy_link3),
    .push_valid         (push_valid[3]),
    .push_entry         (push_entry),
    .tx_req_ready       (tx_req_ready[3]),
    .tx_resp_valid      (tx_resp_valid[3]),
    .tx_resp_ok         (tx_resp_ok[3]),
    .tx_resp_seq        (tx_resp_seq[63:48]),
    .tx_resp_credit     (tx_resp_credit[63:48]),
    .rx_req_ready       (rx_req_ready[3]),
    .rx_resp_valid      (rx_resp_valid[3]),
    .rx_resp_status     (rx_resp_status[7:6]),
    .rx_resp_addr       (rx_resp_addr[179:135]),
    .rx_resp_last       (rx_resp_last[3]),
    .owed_any           (owed_any[3]),
    .owed_cport         (owed_cport[23:18]),
    .rd_req_ready       (rd_req_ready[3]),
    .rd_beat_valid      (rd_beat_valid[3]),
    .rd_beat_data       (rd_beat_data),
    .rd_beat_err        (rd_beat_err),
    .rd_beat_last       (rd_beat_last),
    .others_reading     (others_reading[3]),
    .wr_ready           (wr_ready[3]),
    .rx_valid           (link3_rx_valid),
    .rx_first           (link3_rx_first),
    .rx_last            (link3_rx_last),
    .rx_data            (link3_rx_data),
    .tx_ready           (link3_tx_ready),
    .evt_ready          (link_evt_ready[3]),
    .cfg_tx_valid       (1'b0),
    .cfg_tx_data        (64'd0),
    .cfg_tx_last        (1'b0),
    .credit_stop        (credit_stop[3]),
    .rx_close           (rx_close[3]),
    .abort              (abort[3]),
    .flush_request      (drain_flush[3]),
    .flush_cport        (drain_flush_cport[23:18]),
    .bist_enable        (bist_enable),
    .bist_select        (bist_select[11:10]),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .queue_free         (link_out[3].queue_free),
    .tx_req_valid       (link_out[3].tx_req_valid),
    .tx_req_credit_only (link_out[3].tx_req_credit_only),
    .tx_req_hold_credit (link_out[3].tx_req_hold_credit),
    .tx_req_cport       (link_out[3].tx_req_cport),
    .tx_req_words       (link_out[3].tx_req_words),
    .rx_req_valid       (link_out[3].rx_req_valid),
    .rx_req_cport       (link_out[3].rx_req_cport),
    .rx_req_seq         (link_out[3].rx_req_seq),
    .rx_req_words       (link_out[3].rx_req_words),
    .rx_req_credit      (link_out[3].rx_req_credit),
    .rd_req_valid       (link_out[3].rd_req_valid),
    .rd_req_addr        (link_out[3].rd_req_addr),
    .rd_req_len         (link_out[3].rd_req_len),
    .wr_valid           (link_out[3].wr_valid),
    .wr_addr            (link_out[3].wr_addr),
    .wr_data            (link_out[3].wr_data),
    .wr_strb            (link_out[3].wr_strb),
    .wr_cport           (link_out[3].wr_cport),
    .wr_buffer_end      (link_out[3].wr_buffer_end),
    .rx_ready           (link_rx_ready[3]),
    .tx_valid           (link_tx_valid[3]),
    .tx_first           (link_tx_first[3]),
    .tx_last            (link_tx_last[3]),
    .tx_data            (link3_tx_data),
    .evt_valid          (link_out[3].evt_valid),
    .evt_data           (link_out[3].evt_data),
    .cfg_tx_ready       (unused_cfg_tx_ready[3]),
    .cfg_rx_valid       (unused_cfg_rx_valid[3]),
    .cfg_rx_data        (unused_cfg_rx_data[255:192]),
    .cfg_rx_last        (unused_cfg_rx_last[3]),
    .tx_idle            (link_out[3].tx_idle),
    .rx_idle            (link_out[3].rx_idle),
    .seq_error          (link_out[3].seq_error),
    .credit_error       (link_out[3].credit_error),
    .truncated          (link_out[3].truncated),
    .bist_mismatch      (link_out[3].bist_mismatch),
    .scan_in            (scan_in[7]),
    .scan_out           (link_scan_out[3])
  );

  // links 0 and 1 are always on
  assign link_seen[0] = link_out[0];
  assign link_seen[1] = link_out[1];

  // clamps on every strip output that enters always-on logic
  iso_clamp #(
    .WIDTH   ($bits(link_out_t)),
    .ENABLES (8)
  ) u_link2_clamp (
    .iso_enable (iso_enable[7:0]),
    .data_in    (link_out[2]),
    .data_out   (link_seen[2])
  );

  iso_clamp #(
    .WIDTH   ($bits(link_out_t)),
    .ENABLES (8)
  ) u_link3_clamp (
    .iso_enable (iso_enable[15:8]),
    .data_in    (link_out[3]),
    .data_out   (link_seen[3])
  );

  // unit buses from the links
  for (genvar n = 0; n < 4; n++) begin : g_link_bus
    assign queue_free[4*n +: 4] = link_seen[n].queue_free;
    assign tx_req_valid[n] = link_seen[n].tx_req_valid;
    assign tx_req_credit_only[n] = link_seen[n].tx_req_credit_only;
    assign tx_req_hold_credit[n] = link_seen[n].tx_req_hold_credit;
    assign tx_req_cport[6*n +: 6] = link_seen[n].tx_req_cport;
    assign tx_req_words[5*n +: 5] = link_seen[n].tx_req_words;
    assign rx_req_valid[n] = link_seen[n].rx_req_valid;
    assign rx_req_cport[6*n +: 6] = link_seen[n].rx_req_cport;
    assign rx_req_seq[16*n +: 16] = link_seen[n].rx_req_seq;
    assign rx_req_words[5*n +: 5] = link_seen[n].rx_req_words;
    assign rx_req_credit[16*n +: 16] = link_seen[n].rx_req_credit;
    assign rd_req_valid[n] = link_seen[n].rd_req_valid;
    assign rd_req_addr[43*n +: 43] = link_seen[n].rd_req_addr;
    assign rd_req_len[4*n +: 4] = link_seen[n].rd_req_len;
    assign wr_valid[n] = link_seen[n].wr_valid;
    assign wr_addr[43*n +: 43] = link_seen[n].wr_addr;
    assign wr_data[256*n +: 256] = link_seen[n].wr_data;
    assign wr_strb[32*n +: 32] = link_seen[n].wr_strb;
    assign wr_cport[6*n +: 6] = link_seen[n].wr_cport;
    assign wr_buffer_end[n] = link_seen[n].wr_buffer_end;
    assign link_evt_valid[n] = link_seen[n].evt_valid;
    assign link_evt_data[32*n +: 32] = link_seen[n].evt_data;
    assign seq_error[n] = link_seen[n].seq_error;
    assign credit_error[n] = link_seen[n].credit_error;
    assign truncated[n] = link_seen[n].truncated;
    assign bist_mismatch[4+2*n +: 2] = link_seen[n].bist_mismatch;
  end

  // idle status of the strip, read only while its clamps are open
  assign link_tx_idle = {link_seen[3].tx_idle, link_seen[2].tx_idle};
  assign link_rx_idle = {link_seen[3].rx_idle, link_seen[2].rx_idle};

  // port handshakes, forced low by the asynchronous reset
  assign wq_ready = ingress_wq_ready && port_enable;
  assign wq_space = ingress_wq_space & {4{port_enable}};
  assign wq_evt_valid = ingress_evt_valid && port_enable;
  assign axi_arvalid = read_arvalid && port_enable;
  assign axi_rready = read_rready && port_enable;
  assign axi_awvalid = write_awvalid && port_enable;
  assign axi_wvalid = write_wvalid && port_enable;
  assign axi_bready = write_bready && port_enable;
  assign link0_rx_ready = link_rx_ready[0] && port_enable;
  assign link0_tx_valid = link_tx_valid[0] && port_enable;
  assign link1_rx_ready = link_rx_ready[1] && port_enable;
  assign link1_tx_valid = link_tx_valid[1] && port_enable;

  // links 2 and 3 face stacks on the switched supply, so these gates sit in the strip and need no clamp;
  // first and last are gated with valid, since the strip's registers hold no reset while its clock is stopped
  iso_clamp #(
    .WIDTH (4)
  ) u_link2_port_gate (
    .iso_enable (strip_port_block),
    .data_in    ({link_rx_ready[2], link_tx_valid[2], link_tx_first[2], link_tx_last[2]}),
    .data_out   ({link2_rx_ready, link2_tx_valid, link2_tx_first, link2_tx_last})
  );

  iso_clamp #(
    .WIDTH (4)
  ) u_link3_port_gate (
    .iso_enable (strip_port_block),
    .data_in    ({link_rx_ready[3], link_tx_valid[3], link_tx_first[3], link_tx_last[3]}),
    .data_out   ({link3_rx_ready, link3_tx_valid, link3_tx_first, link3_tx_last})
  );

  // chains are stitched by the flow; chains 6 and 7 run through links 2 and 3 and leave
  // them at their scan_out, through these clamps, which pass in test mode
  assign scan_clamp_enable = iso_enable[0] && !test_mode;

  iso_clamp #(
    .WIDTH (2)
  ) u_scan_clamp (
    .iso_enable (scan_clamp_enable),
    .data_in    (link_scan_out),
    .data_out   (scan_out[7:6])
  );

  assign scan_out[5:0] = '0;

endmodule
