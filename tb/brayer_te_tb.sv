`timescale 1ns/1ps

module brayer_te_tb;

  // minimum reset lengths, in rising edges of clk and tck
  localparam int CORE_RESET_CYCLES = 4;
  localparam int TAP_RESET_CYCLES = 4;
  // tck edges for which the released trst_n still holds the TAP through its synchronizer
  localparam int TAP_RESET_SYNC_EDGES = 2;
  localparam int CORE_RESET_SYNC_EDGES = 2;
  localparam real TCK_PERIOD_NS = 40.0;

  localparam int DRAIN_FLUSH_CYCLES = 16;
  localparam int FLUSH_PIPELINE_CYCLES = 24;
  localparam int LATENCY_LIMIT = 8;
  // March C- costs 15 cycles a row. The run may start up to two tck periods before the command scan returns
  localparam int MARCH_CYCLES_PER_ROW = 15;
  localparam int MARCH_START_CYCLES = 80;
  // configuration latency of the power-down write, the four-cycle idle hold of the abort step and steps 4 to 6
  localparam int ABORT_MARGIN_CYCLES = 64;
  // edges from the start of a power-down write to pwr_sw_ready with DRAIN_TIMEOUT 0
  localparam int POWER_DOWN_MIN_EDGES = 14;
  localparam real WORDS_PER_CYCLE_LIMIT = 1.0;
  // received segment lengths above nine words, up to the longest, and the buffer that they fill
  localparam int LONG_SEGMENT_WORDS [5] = '{10, 16, 17, 27, 31};
  localparam int LONG_BUFFER_WORDS = 101;

  // sweep: read latency of the design point, warm-up and window of each measurement
  localparam int SWEEP_READ_LATENCY = 16;
  localparam int SWEEP_FIRST_LENGTH = 8;
  localparam int SWEEP_LAST_LENGTH = 31;
  localparam int WARM_SEGMENTS = 4;
  localparam int SEND_4K_WORDS = 512;
  // sends kept ahead of the link, in entries and in words not yet sent
  localparam int AHEAD_SENDS = 6;
  localparam int AHEAD_WORDS = 192;
  localparam int BIG_BUFFER_WORDS = 65535;
  localparam int CREDIT_FLOOR = 16384;
  localparam int RECEIVE_FLOOR = 2048;
  localparam int PHASE_LIMIT = 20000;
  // buffer turnover and the merge limit
  localparam int TURNOVER_LENGTH = 31;
  localparam int TURNOVER_BUFFER_WORDS = 512;
  localparam int TURNOVER_BUFFERS = 5;
  localparam int OVERMERGE_LENGTH = 9;
  localparam int OVERMERGE_CONNECTIONS = 8;
  localparam int HOLD_ENTRIES = 4;

  // event codes
  localparam logic [3:0] BAD_ENTRY = 4'd1;
  localparam logic [3:0] UNMAPPED = 4'd2;
  localparam logic [3:0] LINK_OFF = 4'd3;
  localparam logic [3:0] RECV_BUSY = 4'd4;
  localparam logic [3:0] SEND_DONE = 4'd5;
  localparam logic [3:0] RECV_DONE = 4'd6;
  localparam logic [3:0] SEQ_ERROR = 4'd7;
  localparam logic [3:0] CREDIT_ERROR = 4'd8;
  localparam logic [3:0] READ_ERROR = 4'd9;
  localparam logic [3:0] WRITE_ERROR = 4'd10;
  localparam logic [3:0] ABORTED = 4'd11;
  localparam logic [3:0] TRUNCATED = 4'd12;

  // configuration registers
  localparam logic [23:0] REG_ID = 24'h000000;
  localparam logic [23:0] REG_POWER_CONTROL = 24'h000001;
  localparam logic [23:0] REG_POWER_STATUS = 24'h000002;
  localparam logic [23:0] REG_DRAIN_TIMEOUT = 24'h000003;
  localparam logic [23:0] REG_SEQ_ERRORS = 24'h000010;
  localparam logic [23:0] REG_CREDIT_ERRORS = 24'h000011;
  localparam logic [23:0] REG_REFUSED = 24'h000012;
  localparam logic [23:0] REG_EVENT_DROPS = 24'h000013;
  localparam logic [23:0] REG_AXI_ERRORS = 24'h000014;
  localparam logic [23:0] REG_ABORTS = 24'h000015;
  localparam logic [23:0] REG_TRUNCATED = 24'h000016;
  localparam logic [23:0] REG_ROUTE = 24'h001000;
  localparam logic [23:0] REG_CONTEXT = 24'h002000;
  localparam logic [31:0] ID_VALUE = 32'hB7A7_0001;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_CMD = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B7A_E001;

  localparam logic [47:0] SEND_BASE = 48'hA000_0000_0000;
  localparam logic [47:0] RECEIVE_BASE = 48'h5000_0000_0000;

  // run options
  string test = "workload";
  int seed = 1;
  logic trace = 0;
  real period_ns = 1.111;
  // sweep warm-up and window in link words, +warm_words and +window_words
  int warm_words = 128;
  int window_words = 512;
  longint watchdog_cycles = 200000;
  // window macros given a coupling fault by +ram_fault, which March C- must report
  logic [11:0] faulty_macros = 0;

  // clocks and resets
  logic clk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic trst_n = 0;
  logic [63:0] cycle = 0;
  logic armed = 0;
  logic [3:0] link_armed = 4'b0011;

  // engine ports
  logic wq_valid;
  logic [127:0] wq_entry;
  logic wq_ready;
  logic [3:0] wq_space;
  logic wq_evt_valid;
  logic wq_evt_ready;
  logic [31:0] wq_evt_data;
  logic axi_arvalid;
  logic axi_arready;
  logic [47:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [1:0] axi_arid;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic [1:0] axi_rid;
  logic axi_awvalid;
  logic axi_awready;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [1:0] axi_awid;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic [1:0] axi_bid;
  logic [3:0] link_rx_valid;
  logic [3:0] link_rx_first;
  logic [3:0] link_rx_last;
  logic [63:0] link_rx_data [4];
  logic [3:0] link_rx_ready;
  logic [3:0] link_tx_valid;
  logic [3:0] link_tx_first;
  logic [3:0] link_tx_last;
  logic [63:0] link_tx_data [4];
  logic [3:0] link_tx_ready;
  logic pwr_sw_good;
  logic pwr_sw_ready;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  brayer_te dut (
    .clk(clk),
    .rst_n(rst_n),
    .wq_valid(wq_valid),
    .wq_entry(wq_entry),
    .wq_ready(wq_ready),
    .wq_space(wq_space),
    .wq_evt_valid(wq_evt_valid),
    .wq_evt_ready(wq_evt_ready),
    .wq_evt_data(wq_evt_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rid(axi_rid),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awid(axi_awid),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_bid(axi_bid),
    .link0_rx_valid(link_rx_valid[0]),
    .link0_rx_first(link_rx_first[0]),
    .link0_rx_last(link_rx_last[0]),
    .link0_rx_data(link_rx_data[0]),
    .link0_rx_ready(link_rx_ready[0]),
    .link0_tx_valid(link_tx_valid[0]),
    .link0_tx_first(link_tx_first[0]),
    .link0_tx_last(link_tx_last[0]),
    .link0_tx_data(link_tx_data[0]),
    .link0_tx_ready(link_tx_ready[0]),
    .link1_rx_valid(link_rx_valid[1]),
    .link1_rx_first(link_rx_first[1]),
    .link1_rx_last(link_rx_last[1]),
    .link1_rx_data(link_rx_data[1]),
    .link1_rx_ready(link_rx_ready[1]),
    .link1_tx_valid(link_tx_valid[1]),
    .link1_tx_first(link_tx_first[1]),
    .link1_tx_last(link_tx_last[1]),
    .link1_tx_data(link_tx_data[1]),
    .link1_tx_ready(link_tx_ready[1]),
    .link2_rx_valid(link_rx_valid[2]),
    .link2_rx_first(link_rx_first[2]),
    .link2_rx_last(link_rx_last[2]),
    .link2_rx_data(link_rx_data[2]),
    .link2_rx_ready(link_rx_ready[2]),
    .link2_tx_valid(link_tx_valid[2]),
    .link2_tx_first(link_tx_first[2]),
    .link2_tx_last(link_tx_last[2]),
    .link2_tx_data(link_tx_data[2]),
    .link2_tx_ready(link_tx_ready[2]),
    .link3_rx_valid(link_rx_valid[3]),
    .link3_rx_first(link_rx_first[3]),
    .link3_rx_last(link_rx_last[3]),
    .link3_rx_data(link_rx_data[3]),
    .link3_rx_ready(link_rx_ready[3]),
    .link3_tx_valid(link_tx_valid[3]),
    .link3_tx_first(link_tx_first[3]),
    .link3_tx_last(link_tx_last[3]),
    .link3_tx_data(link_tx_data[3]),
    .link3_tx_ready(link_tx_ready[3]),
    .pwr_sw_good(pwr_sw_good),
    .pwr_sw_ready(pwr_sw_ready),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  host_driver host (
    .clk(clk),
    .rst_n(rst_n),
    .armed(armed),
    .trace(trace),
    .cycle(cycle),
    .wq_valid(wq_valid),
    .wq_entry(wq_entry),
    .wq_ready(wq_ready),
    .wq_space(wq_space),
    .wq_evt_valid(wq_evt_valid),
    .wq_evt_ready(wq_evt_ready),
    .wq_evt_data(wq_evt_data)
  );

  axi_memory memory (
    .clk(clk),
    .rst_n(rst_n),
    .armed(armed),
    .trace(trace),
    .cycle(cycle),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arid(axi_arid),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rid(axi_rid),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awid(axi_awid),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .bid(axi_bid)
  );

  tap_driver tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  power_regulator regulator (
    .clk(clk),
    .armed(armed),
    .rst_n(rst_n),
    .pwr_sw_ready(pwr_sw_ready),
    .pwr_sw_good(pwr_sw_good)
  );

  // port protocol
  valid_ready_checker #(.WIDTH(128), .NAME("wq")) check_wq (
    .clk(clk), .rst_n(rst_n), .armed(armed), .enable(1'b1), .excuse(1'b0), .cycle(cycle),
    .valid(wq_valid), .ready(wq_ready), .payload(wq_entry));
  valid_ready_checker #(.WIDTH(32), .NAME("wq_evt")) check_evt (
    .clk(clk), .rst_n(rst_n), .armed(armed), .enable(1'b1), .excuse(1'b0), .cycle(cycle),
    .valid(wq_evt_valid), .ready(wq_evt_ready), .payload(wq_evt_data));
  valid_ready_checker #(.WIDTH(63), .NAME("axi_ar")) check_ar (
    .clk(clk), .rst_n(rst_n), .armed(armed), .enable(1'b1), .excuse(1'b0), .cycle(cycle),
    .valid(axi_arvalid), .ready(axi_arready),
    .payload({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid}));
  valid_ready_checker #(.WIDTH(261), .NAME("axi_r")) check_r (
    .clk(clk), .rst_n(rst_n), .armed(armed), .enable(1'b1), .excuse(1'b0), .cycle(cycle),
    .valid(axi_rvalid), .ready(axi_rready), .payload({axi_rdata, axi_rresp, axi_rlast, axi_rid}));
  valid_ready_checker #(.WIDTH(63), .NAME("axi_aw")) check_aw (
    .clk(clk), .rst_n(rst_n), .armed(armed), .enable(1'b1), .excuse(1'b0), .cycle(cycle),
    .valid(axi_awvalid), .ready(axi_awready),
    .payload({axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awid}));
  valid_ready_checker #(.WIDTH(289), .NAME("axi_w")) check_w (
    .clk(clk), .rst_n(rst_n), .armed(armed), .enable(1'b1), .excuse(1'b0), .cycle(cycle),
    .valid(axi_wvalid), .ready(axi_wready), .payload({axi_wdata, axi_wstrb, axi_wlast}));
  valid_ready_checker #(.WIDTH(4), .NAME("axi_b")) check_b (
    .clk(clk), .rst_n(rst_n), .armed(armed), .enable(1'b1), .excuse(1'b0), .cycle(cycle),
    .valid(axi_bvalid), .ready(axi_bready), .payload({axi_bresp, axi_bid}));

  string fault;

  function automatic logic contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("warm_words=%d", warm_words));
    void'($value$plusargs("window_words=%d", window_words));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if ($value$plusargs("ram_fault=%s", fault))
      for (int link = 0; link < 4; link++)
        if (fault.substr(0, 6) == $sformatf("u_link%0d", link))
          for (int side = 0; side < 2; side++)
            if (!contains(fault, side == 0 ? "u_window_odd" : "u_window_even"))
              faulty_macros[4 + 2 * link + side] = 1'b1;
  end

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial begin
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = 1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  typedef struct packed {
    logic [47:0] addr;
    logic [4:0] words;
    logic last;
    logic [31:0] tag;
  } tx_expect_t;

  typedef struct packed {
    logic [47:0] base;
    logic [16:0] len;
  } buffer_t;

  int errors = 0;
  logic finishing = 0;

  // route map the bench has written
  int route_conn [256];

  // engine to device, by connection
  tx_expect_t tx_expect_q [256][$];
  logic [15:0] tx_seq [256];
  longint credit_to_engine [256];
  longint credit_used_by_engine [256];
  longint send_done_after [256][$];
  int tx_pending = 0;
  // ABORTED events allowed with any word count, checked against the words left
  int aborts_allowed [int];

  // device to engine, by connection
  longint posted_total [256];
  longint credit_from_engine [256];
  longint credit_used_by_device [256];
  logic [15:0] device_seq [256];
  int device_plan [256];
  int device_segment_words [256];
  longint device_grant [256];
  logic grant_in_data_only [256];
  buffer_t buffer_q [256][$];
  buffer_t closed_q [256][$];
  logic [47:0] buffer_next [256];
  int buffer_left [256];
  logic buffer_open [256];
  logic [47:0] active_base [256];
  int active_len [256];
  int word_counter = 0;

  // throughput phases: the pattern on each side and the markers of each link's window
  logic phase_on = 0;
  logic [47:0] sweep_send_offset [4];
  int qp_of_conn [256];
  int phase_length = 8;
  int phase_tx_kind = 0;
  int phase_tx_count = 1;
  int phase_tx_slot = 0;
  int phase_tx_cports [$];
  int phase_rx_cports [$];
  logic phase_stopping = 0;
  int phase_first_send = 0;
  int phase_window_sends = 1;
  int phase_mark_segment = 0;
  int tx_turn [4][8];
  int tx_queued [4];
  int tx_done [4];
  longint tx_words_queued [4];
  longint tx_words_sent [4];
  longint tx_words_seen [4];
  logic [47:0] tx_mark_address [4][2];
  logic tx_mark_set [4][2];
  logic tx_mark_seen [4][2];
  longint tx_mark_cycle [4][2];
  longint tx_mark_words [4][2];
  int rx_mark_segment [2];
  int rx_segments [4];
  longint rx_words_made [4];
  logic [47:0] rx_mark_address [4][2];
  logic rx_mark_set [4][2];
  longint rx_mark_words [4][2];
  // the device takes credit from a header as it arrives instead of at the end of its segment
  logic credit_at_header = 0;
  longint credit_seen [256];
  int recv_done_count [256];
  // segments the engine took whole, for the turnover run
  int turnover_cport = -1;
  int turnover_segments [4];
  longint turnover_words [4];
  longint turnover_first [4][TURNOVER_BUFFERS];
  longint turnover_last [4][TURNOVER_BUFFERS];
  longint turnover_words_before [4][TURNOVER_BUFFERS];

  // links
  int link_state [4];
  logic [3:0] generate_on = 0;
  logic [3:0] grants_stopped = 0;
  int generate_cports [4][$];
  int generate_next [4];

  // entries
  int entries_accepted = 0;
  longint entry_accept_cycle [int];
  longint entry_first_tx_cycle [int];
  int entry_link [int];
  int entry_first_words [int];
  int tag_of_address [logic [47:0]];
  int maybe_refused_tag [$];
  int refused_count [int];
  int maybe_refused_qp [$];
  // cycles in which the ingress holds only sends offered under wq_space, and no route read is under way
  longint sends_only_from = -1;
  longint sends_only_to = -1;

  // events
  int expect_event [logic [31:0]];
  int tolerate_event [logic [31:0]];
  int events_pending = 0;

  // configuration CPort
  logic [15:0] cfg_device_seq = 0;
  logic [15:0] cfg_engine_seq = 0;
  int cfg_outstanding = 0;
  int cfg_response_segments = 0;
  logic [63:0] cfg_response_q [$];

  // link states for the entries
  localparam int LINK_OFF_STATE = 0;
  localparam int LINK_ON_STATE = 1;
  localparam int LINK_GOING_ON = 2;
  localparam int LINK_GOING_OFF = 3;

  // scan bookkeeping
  int crossing_epoch = 0;
  longint moved_at_capture = 0;
  longint status_capture_cycle = 0;
  logic abort = 0;

  typedef logic [63:0] cfg_commands_t [$];

  // checks and test sequences are methods, so the simulator builds each once instead of inlining it at every call
  class Bench;

    `define WAIT_UNTIL(condition, limit, what) \
      begin \
        longint wait_start = cycle; \
        while (!(condition)) begin \
          @(negedge clk); \
          if (cycle - wait_start > (limit)) \
            fatal($sformatf("timeout waiting for %s", what)); \
        end \
      end

    // reporting
    function automatic void fail(input string message);
      errors++;
      if (errors <= 30)
        $display("ERROR cycle %0d: %s", cycle, message);
      if (errors == 30)
        $display("ERROR further messages suppressed");
    endfunction

    function automatic int total_errors();
      return errors + memory.errors + check_wq.errors + check_evt.errors + check_ar.errors + check_r.errors
             + check_aw.errors + check_w.errors + check_b.errors
             + g_link[0].peer.errors + g_link[1].peer.errors + g_link[2].peer.errors + g_link[3].peer.errors + tap.errors
             + g_link[0].check_rx.errors + g_link[0].check_tx.errors
             + g_link[1].check_rx.errors + g_link[1].check_tx.errors
             + g_link[2].check_rx.errors + g_link[2].check_tx.errors
             + g_link[3].check_rx.errors + g_link[3].check_tx.errors;
    endfunction

    function automatic void fatal(input string message);
      fail(message);
      abort = 1;
    endfunction

    function automatic longint handshakes_functional();
      return check_wq.handshakes + check_ar.handshakes + check_aw.handshakes + check_w.handshakes
             + g_link[0].check_rx.handshakes + g_link[1].check_rx.handshakes
             + g_link[2].check_rx.handshakes + g_link[3].check_rx.handshakes
             + g_link[0].check_tx.handshakes + g_link[1].check_tx.handshakes
             + g_link[2].check_tx.handshakes + g_link[3].check_tx.handshakes;
    endfunction

    // field encoding
    function automatic logic [63:0] memory_word(input logic [47:0] address);
      return {16'hB7A7, address};
    endfunction

    function automatic logic [63:0] header(input logic [5:0] cport, input logic [15:0] seq, input int words,
                                           input logic [15:0] credit, input logic error);
      return {cport, seq, 5'(words), credit, error, 20'd0};
    endfunction

    function automatic logic [127:0] send_entry(input int qp, input int segment_words, input int words,
                                                input logic [47:0] address);
      return {2'b01, 8'(qp), 5'(segment_words), 16'(words), 49'd0, address};
    endfunction

    function automatic logic [127:0] receive_entry(input int qp, input int words, input logic [47:0] address);
      return {2'b10, 8'(qp), 5'd0, 16'(words), 49'd0, address};
    endfunction

    function automatic logic [31:0] event_word(input logic [3:0] code, input int id, input int detail);
      return {code, 8'(id), 20'(detail)};
    endfunction

    // buffers spread the connection over the upper address bits, so that every address bit is exercised
    function automatic logic [47:0] receive_buffer(input int conn, input int index);
      return {RECEIVE_BASE[47:44], 8'(conn), ~8'(conn), 8'(index * 29), 4'(index), 16'h0000};
    endfunction

    function automatic logic [47:0] send_buffer(input int conn, input int index, input int words);
      return {SEND_BASE[47:44], 4'(conn), ~8'(conn), 8'(conn), 24'(index * (((words * 8 + 31) / 32) * 32))};
    endfunction

    // expected events
    function automatic void expect_evt(input logic [31:0] word);
      if (!expect_event.exists(word))
        expect_event[word] = 0;
      expect_event[word]++;
      events_pending++;
    endfunction

    function automatic void unexpect_evt(input logic [31:0] word);
      if (expect_event.exists(word) && expect_event[word] > 0) begin
        expect_event[word]--;
        events_pending--;
      end else begin
        fail($sformatf("bench withdrew event %h it did not expect", word));
      end
    endfunction

    function automatic void tolerate_evt(input logic [31:0] word, input int count);
      if (!tolerate_event.exists(word))
        tolerate_event[word] = 0;
      tolerate_event[word] += count;
    endfunction

    // bench state at reset
    function automatic void reset_connection(input int conn);
      tx_expect_q[conn] = {};
      tx_seq[conn] = 0;
      credit_to_engine[conn] = 0;
      credit_used_by_engine[conn] = 0;
      send_done_after[conn] = {};
      posted_total[conn] = 0;
      credit_from_engine[conn] = 0;
      credit_used_by_device[conn] = 0;
      device_seq[conn] = 0;
      device_plan[conn] = 0;
      device_segment_words[conn] = 8;
      device_grant[conn] = 0;
      grant_in_data_only[conn] = 0;
      buffer_q[conn] = {};
      closed_q[conn] = {};
      buffer_next[conn] = 0;
      buffer_left[conn] = 0;
      buffer_open[conn] = 0;
      active_base[conn] = 0;
      active_len[conn] = 0;
      credit_seen[conn] = 0;
      recv_done_count[conn] = 0;
    endfunction

    function automatic void reset_bench_state();
      for (int conn = 0; conn < 256; conn++)
        reset_connection(conn);
      for (int qp = 0; qp < 256; qp++)
        route_conn[qp] = -1;
      for (int link = 0; link < 4; link++) begin
        link_state[link] = link < 2 ? LINK_ON_STATE : LINK_OFF_STATE;
        generate_cports[link] = {};
        generate_next[link] = 0;
        sweep_send_offset[link] = 0;
        tx_words_seen[link] = 0;
        rx_words_made[link] = 0;
        turnover_words[link] = 0;
        turnover_segments[link] = 0;
        for (int slot = 0; slot < 8; slot++)
          tx_turn[link][slot] = 0;
      end
      generate_on = 0;
      grants_stopped = 0;
      tx_pending = 0;
      maybe_refused_tag = {};
      maybe_refused_qp = {};
      refused_count.delete();
      aborts_allowed.delete();
      expect_event.delete();
      tolerate_event.delete();
      events_pending = 0;
      cfg_device_seq = 0;
      cfg_engine_seq = 0;
      cfg_outstanding = 0;
      cfg_response_q = {};
    endfunction

    // entries taken by the engine
    function automatic void entry_accepted(input logic [127:0] entry, input longint at);
      logic [1:0] opcode = entry[127:126];
      int qp = int'(entry[125:118]);
      int segment_words = int'(entry[117:113]);
      int words = int'(entry[112:97]);
      logic [47:0] address = entry[47:0];
      int tag = entries_accepted++;
      int conn;
      int link;
      logic bad;

      entry_accept_cycle[tag] = at;
      bad = opcode == 2'b00 || opcode == 2'b11 || words == 0 || address[4:0] != 0
            || (opcode == 2'b01 && segment_words == 0);
      if (bad) begin
        expect_evt(event_word(BAD_ENTRY, qp, int'(opcode)));
        return;
      end
      conn = route_conn[qp];
      if (conn < 0) begin
        expect_evt(event_word(UNMAPPED, qp, 0));
        return;
      end
      link = conn / 64;

      if (opcode == 2'b10) begin
        if (buffer_open[conn]) begin
          if (buffer_left[conn] == 0 && buffer_q[conn].size() == 0)
            fail($sformatf("bench posted a buffer on connection %0d while its close is in flight", conn));
          expect_evt(event_word(RECV_BUSY, conn, 0));
        end else begin
          buffer_open[conn] = 1;
          posted_total[conn] += words;
          if (buffer_left[conn] == 0) begin
            activate_buffer(conn, address, words);
          end else begin
            buffer_q[conn].push_back({address, 17'(words)});
          end
        end
        return;
      end

      if (link_state[link] == LINK_OFF_STATE) begin
        expect_evt(event_word(LINK_OFF, qp, link));
        return;
      end
      tag_of_address[address] = tag;
      entry_link[tag] = link;
      entry_first_words[tag] = words < segment_words ? words : segment_words;
      memory.allow_read(2'(link), address, words);
      for (int offset = 0; offset < words; offset += segment_words) begin
        int count = words - offset < segment_words ? words - offset : segment_words;
        tx_expect_q[conn].push_back({address + 48'(8 * offset), 5'(count), offset + segment_words >= words, 32'(tag)});
        tx_pending++;
      end
      expect_evt(event_word(SEND_DONE, conn, 0));
      if (link_state[link] == LINK_GOING_ON || link_state[link] == LINK_GOING_OFF) begin
        maybe_refused_tag.push_back(tag);
        maybe_refused_qp.push_back(qp);
        tolerate_evt(event_word(LINK_OFF, qp, link), 1);
      end
    endfunction

    function automatic void drop_refused(input int index);
      int tag = maybe_refused_tag[index];
      int conn = route_conn[maybe_refused_qp[index]];
      int words;
      drop_entry_segments(conn, tag, words);
      unexpect_evt(event_word(SEND_DONE, conn, 0));
      maybe_refused_tag.delete(index);
      maybe_refused_qp.delete(index);
    endfunction

    // after isolation every entry of the power-down either ran or was refused
    function automatic void resolve_refusals();
      foreach (refused_count[qp]) begin
        for (int i = maybe_refused_qp.size() - 1; i >= 0 && refused_count[qp] > 0; i--)
          if (maybe_refused_qp[i] == qp) begin
            drop_refused(i);
            refused_count[qp]--;
          end
        if (refused_count[qp] != 0)
          fail($sformatf("%0d LINK_OFF events for queue pair %0d match no waiting entry", refused_count[qp], qp));
      end
      refused_count.delete();
      if (maybe_refused_tag.size() != 0)
        fail($sformatf("%0d sends at the power-down neither sent nor refused", maybe_refused_tag.size()));
    endfunction

    // the entry ran after all
    function automatic void settle_maybe_refused(input int tag);
      foreach (maybe_refused_tag[i])
        if (maybe_refused_tag[i] == tag) begin
          tolerate_event[event_word(LINK_OFF, maybe_refused_qp[i], entry_link[tag])]--;
          maybe_refused_tag.delete(i);
          maybe_refused_qp.delete(i);
          return;
        end
    endfunction

    function automatic void drop_entry_segments(input int conn, input int tag, output int words);
      int index = 0;
      words = 0;
      while (index < tx_expect_q[conn].size()) begin
        if (int'(tx_expect_q[conn][index].tag) == tag) begin
          words += int'(tx_expect_q[conn][index].words);
          tx_expect_q[conn].delete(index);
          tx_pending--;
        end else begin
          index++;
        end
      end
    endfunction

    // segments sent by the engine
    function automatic void engine_segment(input int link, input logic [63:0] words[$], input longint at,
                                           input longint at_end, input logic cut);
      logic [63:0] head = words[0];
      int cport = int'(head[63:58]);
      logic [15:0] seq = head[57:42];
      int count = int'(head[41:37]);
      logic [15:0] credit = head[36:21];
      logic error = head[20];
      int conn = link * 64 + cport;
      logic later_error = 0;
      logic later_after_header = 0;
      tx_expect_t expected;
      logic expect_error = 0;
      longint words_before = tx_words_seen[link];

      tx_words_seen[link] += words.size();
      if (words.size() != count + 1)
        fail($sformatf("link %0d segment %h has %0d words, header says %0d", link, head, words.size(), count + 1));
      if (head[19:0] != 0)
        fail($sformatf("link %0d header %h reserved bits set", link, head));

      if (cut && link == 0 && cport == 0)
        fail($sformatf("configuration response %h without last", head));

      if (link == 0 && cport == 0) begin
        if (seq != cfg_engine_seq)
          fail($sformatf("configuration response sequence %h, expected %h", seq, cfg_engine_seq));
        cfg_engine_seq = seq + 1;
        if (error || credit != 0)
          fail($sformatf("configuration response header %h with error or credit", head));
        if (cfg_outstanding == 0)
          fail($sformatf("configuration response %h that no read asked for", head));
        else
          cfg_outstanding--;
        for (int i = 1; i < words.size(); i++)
          cfg_response_q.push_back(words[i]);
        cfg_response_segments++;
        return;
      end

      if (credit != 0) begin
        credit_from_engine[conn] += longint'(credit);
        if (credit_from_engine[conn] > posted_total[conn])
          fail($sformatf("connection %0d granted %0d words, only %0d posted", conn, credit_from_engine[conn], posted_total[conn]));
        if (grants_stopped[link])
          fail($sformatf("connection %0d granted %0d words while grants are stopped", conn, credit));
      end
      if (count == 0) begin
        if (error)
          fail($sformatf("credit-only segment %h with error bit", head));
        // a credit-only answer of credit 0 is dropped by the link
        if (credit == 0)
          fail($sformatf("link %0d credit-only segment %h without credit", link, head));
        return;
      end

      if (tx_expect_q[conn].size() == 0) begin
        fail($sformatf("link %0d unexpected segment on connection %0d, header %h", link, conn, head));
        return;
      end
      expected = tx_expect_q[conn].pop_front();
      tx_pending--;
      phase_tx_segment(link, expected, at, words_before);
      settle_maybe_refused(int'(expected.tag));
      if (seq != tx_seq[conn])
        fail($sformatf("connection %0d sequence %h, expected %h", conn, seq, tx_seq[conn]));
      tx_seq[conn]++;
      if (count != int'(expected.words))
        fail($sformatf("connection %0d segment of %0d words, expected %0d", conn, count, expected.words));
      if (credit_used_by_engine[conn] + count > credit_to_engine[conn])
        fail($sformatf("connection %0d sent %0d words with %0d credit", conn, count,
                       credit_to_engine[conn] - credit_used_by_engine[conn]));
      credit_used_by_engine[conn] += count;
      // an error on the first word's beat sets the header bit. One on a later beat does so only if the beat had
      // arrived when the header left, and otherwise cuts the segment; a beat that the read master took after
      // the header was on the port must cut it
      expect_error = memory.read_error.exists(longint'(expected.addr >> 5));
      for (logic [47:0] beat = (expected.addr >> 5) + 1; beat <= (expected.addr + 48'(8 * expected.words) - 1) >> 5; beat++)
        if (memory.read_error.exists(longint'(beat))) begin
          later_error = 1;
          if (!memory.r_cycle_of.exists(longint'({beat[42:0], 2'(link)})) || memory.r_cycle_of[longint'({beat[42:0], 2'(link)})] > at)
            later_after_header = 1;
        end
      if (expect_error && (!error || cut))
        fail($sformatf("connection %0d segment at %h with an error on its first beat: error bit %0d, cut %0d", conn,
                       expected.addr, error, cut));
      else if (!expect_error && later_error && later_after_header && (error || !cut))
        fail($sformatf("connection %0d segment at %h with an error on a beat after its header: error bit %0d, cut %0d",
                       conn, expected.addr, error, cut));
      else if (!expect_error && later_error && error == cut)
        fail($sformatf("connection %0d segment at %h with an error on a later beat: error bit %0d, cut %0d", conn,
                       expected.addr, error, cut));
      else if (!expect_error && !later_error && (error || cut))
        fail($sformatf("connection %0d segment at %h without a read error: error bit %0d, cut %0d", conn, expected.addr,
                       error, cut));
      if (!error)
        for (int i = 1; i < words.size() && i <= int'(expected.words); i++)
          if (!memory.read_error.exists(longint'((expected.addr + 48'(8 * (i - 1))) >> 5))
              && words[i] != memory_word(expected.addr + 48'(8 * (i - 1))))
            fail($sformatf("connection %0d payload word %0d is %h, expected %h", conn, i - 1, words[i],
                           memory_word(expected.addr + 48'(8 * (i - 1)))));
      if (!entry_first_tx_cycle.exists(int'(expected.tag)))
        entry_first_tx_cycle[int'(expected.tag)] = at;
      if (expected.last)
        send_done_after[conn].push_back(at_end);
    endfunction

    // credit the device delivered in a header the engine took
    function automatic void device_header_taken(input int link, input logic [63:0] head);
      int conn = link * 64 + int'(head[63:58]);
      if (link == 0 && head[63:58] == 0)
        return;
      credit_to_engine[conn] += longint'(head[36:21]);
    endfunction

    // segments sent by the device
    function automatic void activate_buffer(input int conn, input logic [47:0] base, input int words);
      buffer_next[conn] = base;
      buffer_left[conn] = words;
      active_base[conn] = base;
      active_len[conn] = words;
    endfunction

    function automatic void device_words(input int link, input int conn, input int count, input logic [15:0] credit,
                                input logic accepted, input logic [15:0] seq, output logic [65:0] words[$]);
      logic [63:0] head = header(6'(conn % 64), seq, count, credit, 1'b0);
      words = {};
      words.push_back({1'b1, count == 0, head});
      for (int i = 0; i < count; i++) begin
        logic [63:0] value = {8'(conn), seq, 8'(i), 32'(word_counter++)};
        words.push_back({1'b0, i == count - 1, value});
        if (accepted) begin
          if (buffer_left[conn] == 0)
            fail($sformatf("bench sends on connection %0d with no buffer", conn));
          memory.expect_word(buffer_next[conn], value, 2'(link));
          buffer_next[conn] += 8;
          buffer_left[conn]--;
          if (buffer_left[conn] == 0) begin
            closed_q[conn].push_back({active_base[conn], 17'(active_len[conn])});
            expect_evt(event_word(RECV_DONE, conn, 0));
            if (buffer_q[conn].size() > 0) begin
              buffer_t next = buffer_q[conn].pop_front();
              activate_buffer(conn, next.base, int'(next.len));
            end
          end
        end
      end
    endfunction

    function automatic void device_segment(input int link, input int cport, input int count, output logic [65:0] words[$]);
      int conn = link * 64 + cport;
      logic [15:0] credit = 0;
      if (device_grant[conn] > 0) begin
        credit = device_grant[conn] > 65535 ? 16'hFFFF : 16'(device_grant[conn]);
        device_grant[conn] -= longint'(credit);
      end
      device_words(link, conn, count, credit, 1'b1, device_seq[conn], words);
      if (count > 0) begin
        device_seq[conn]++;
        credit_used_by_device[conn] += count;
        device_plan[conn] -= count;
      end
    endfunction

    // a segment built by the test, where a refused one carries no credit and changes nothing
    function automatic void device_manual(input int link, input int cport, input logic [15:0] seq, input int count,
                                 input logic [15:0] credit, input logic accepted);
      int conn = link * 64 + cport;
      logic [65:0] words [$];
      device_words(link, conn, count, credit, accepted, seq, words);
      if (accepted && count > 0) begin
        device_seq[conn] = seq + 1;
        credit_used_by_device[conn] += count;
      end
      offer(link, words);
    endfunction

    function automatic void offer(input int link, input logic [65:0] words[$]);
      foreach (words[i])
        case (link)
          0: g_link[0].peer.offer_q.push_back(words[i]);
          1: g_link[1].peer.offer_q.push_back(words[i]);
          2: g_link[2].peer.offer_q.push_back(words[i]);
          3: g_link[3].peer.offer_q.push_back(words[i]);
        endcase
    endfunction

    // next segment of the device traffic on a link, if any can go
    function automatic void device_next(input int link, output logic [65:0] words[$]);
      int size = generate_cports[link].size();
      words = {};
      for (int step = 0; step < size; step++) begin
        int cport = generate_cports[link][(generate_next[link] + step) % size];
        int conn = link * 64 + cport;
        int count = device_plan[conn] < device_segment_words[conn] ? device_plan[conn] : device_segment_words[conn];
        longint available = (credit_at_header ? credit_seen[conn] : credit_from_engine[conn]) - credit_used_by_device[conn];
        logic grant = device_grant[conn] > 0;
        if (grant && !grant_in_data_only[conn]) begin
          phase_rx_segment(link, conn, 0);
          device_segment(link, cport, 0, words);
        end else if (count > 0 && available >= count) begin
          phase_rx_segment(link, conn, count);
          device_segment(link, cport, count, words);
        end
        if (words.size() > 0) begin
          generate_next[link] = (generate_next[link] + step + 1) % size;
          return;
        end
      end
    endfunction

    // events
    function automatic void engine_event(input logic [31:0] word, input longint at);
      logic [3:0] code = word[31:28];
      int id = int'(word[27:20]);
      int detail = int'(word[19:0]);

      if (expect_event.exists(word) && expect_event[word] > 0) begin
        expect_event[word]--;
        events_pending--;
      end else if (tolerate_event.exists(word) && tolerate_event[word] > 0) begin
        tolerate_event[word]--;
        // refused entries are the oldest of a power-up and the youngest of a power-down
        if (code == LINK_OFF) begin
          if (link_state[detail] == LINK_GOING_OFF) begin
            if (!refused_count.exists(id))
              refused_count[id] = 0;
            refused_count[id]++;
          end else begin
            for (int i = 0; i < maybe_refused_qp.size(); i++)
              if (maybe_refused_qp[i] == id) begin
                drop_refused(i);
                break;
              end
          end
          return;
        end
      end else if (code == ABORTED && aborts_allowed.exists(id) && aborts_allowed[id] > 0) begin
        aborts_allowed[id]--;
      end else begin
        fail($sformatf("unexpected event %h", word));
        return;
      end

      case (code)
        SEND_DONE: begin
          if (send_done_after[id].size() == 0)
            fail($sformatf("SEND_DONE for connection %0d before its last segment left", id));
          else if (at <= send_done_after[id].pop_front())
            fail($sformatf("SEND_DONE for connection %0d taken no later than the last word of its send", id));
          if (expect_event.exists(event_word(READ_ERROR, id, 0)) && expect_event[event_word(READ_ERROR, id, 0)] > 0)
            fail($sformatf("SEND_DONE for connection %0d before its READ_ERROR", id));
        end
        RECV_DONE:
          if (expect_event.exists(event_word(WRITE_ERROR, id, 0)) && expect_event[event_word(WRITE_ERROR, id, 0)] > 0) begin
            fail($sformatf("RECV_DONE for connection %0d before its WRITE_ERROR", id));
          end else if (closed_q[id].size() == 0) begin
            fail($sformatf("RECV_DONE for connection %0d with no full buffer", id));
          end else begin
            buffer_t closed = closed_q[id].pop_front();
            longint response;
            for (int i = 0; i < int'(closed.len); i++)
              if (!memory.word_written(closed.base + 48'(8 * i))) begin
                fail($sformatf("RECV_DONE for connection %0d before word %h was written", id, closed.base + 48'(8 * i)));
                break;
              end
            response = memory.response_cycle(closed.base + 48'(8 * (int'(closed.len) - 1)));
            if (response < 0 || response >= at)
              fail($sformatf("RECV_DONE for connection %0d before the write response of the beat that ends its buffer", id));
            buffer_open[id] = buffer_q[id].size() > 0 || buffer_left[id] > 0;
            recv_done_count[id]++;
          end
        ABORTED: begin
          int words;
          int tag;
          logic [47:0] start;
          if (tx_expect_q[id].size() == 0) begin
            fail($sformatf("ABORTED for connection %0d with no send left", id));
          end else begin
            tag = int'(tx_expect_q[id][0].tag);
            start = tx_expect_q[id][0].addr;
            settle_maybe_refused(tag);
            drop_entry_segments(id, tag, words);
            words -= open_payload(id / 64, id % 64, start);
            if (words != detail)
              fail($sformatf("ABORTED for connection %0d reports %0d words, %0d were left", id, detail, words));
            unexpect_evt(event_word(SEND_DONE, id, 0));
          end
        end
        default: ;
      endcase
    endfunction

    // configuration on link 0, CPort 0
    function automatic void cfg_segment(input logic [63:0] commands[$]);
      logic reads = 0;
      foreach (commands[i]) begin
        if (commands[i][63:56] == 8'h02)
          reads = 1;
        if (trace)
          $display("TRACE %0d CFG %016h", cycle, commands[i]);
      end
      if (reads)
        cfg_outstanding++;
      g_link[0].peer.offer_q.push_back({1'b1, commands.size() == 0, header(6'd0, cfg_device_seq, commands.size(), 16'd0, 1'b0)});
      foreach (commands[i])
        g_link[0].peer.offer_q.push_back({1'b0, i == commands.size() - 1, commands[i]});
      cfg_device_seq++;
    endfunction

    function automatic logic [63:0] cfg_write_command(input logic [23:0] address, input logic [31:0] data);
      return {8'h01, address, data};
    endfunction

    function automatic logic [63:0] cfg_read_command(input logic [23:0] address);
      return {8'h02, address, 32'd0};
    endfunction

    function automatic void cfg_write(input logic [23:0] address, input logic [31:0] data);
      logic [63:0] commands [$];
      commands.push_back(cfg_write_command(address, data));
      cfg_segment(commands);
    endfunction

    task automatic cfg_read_many(input logic [23:0] addresses[$], output logic [31:0] data[$]);
      int earlier = cfg_response_segments;
      cfg_segment(cfg_read_commands(addresses));
      cfg_wait(earlier);
      cfg_take(addresses, data);
    endtask

    function automatic cfg_commands_t cfg_read_commands(input logic [23:0] addresses[$]);
      cfg_commands_t commands;
      foreach (addresses[i])
        commands.push_back(cfg_read_command(addresses[i]));
      return commands;
    endfunction

    task automatic cfg_wait(input int earlier);
      longint start = cycle;
      while (cfg_response_segments == earlier) begin
        @(negedge clk);
        if (cycle - start > 3000)
          fatal("no configuration response");
      end
    endtask

    // one response word for each read, in order
    function automatic void cfg_take(input logic [23:0] addresses[$], output logic [31:0] data[$]);
      data = {};
      foreach (addresses[i]) begin
        logic [63:0] word = cfg_response_q.size() > 0 ? cfg_response_q.pop_front() : 64'h0;
        if (word[63:56] != 8'h82 || word[55:32] != addresses[i])
          fail($sformatf("configuration response %h for read of %h", word, addresses[i]));
        data.push_back(word[31:0]);
      end
      if (cfg_response_q.size() != 0)
        fail("configuration response too long");
      cfg_response_q = {};
    endfunction

    task automatic cfg_read(input logic [23:0] address, output logic [31:0] data);
      logic [23:0] addresses [$];
      logic [31:0] values [$];
      addresses.push_back(address);
      cfg_read_many(addresses, values);
      data = values.size() > 0 ? values[0] : 32'hX;
    endtask

    task automatic cfg_expect(input logic [23:0] address, input logic [31:0] value, input string what);
      logic [31:0] data;
      cfg_read(address, data);
      if (data != value)
        fail($sformatf("%s reads %h, expected %h", what, data, value));
    endtask

    function automatic void map_queue_pair(input int qp, input int link, input int cport);
      route_conn[qp] = link * 64 + cport;
    endfunction

    function automatic logic [31:0] route_value(input int conn);
      return conn < 0 ? 32'd0 : 32'h100 | 32'(conn);
    endfunction

    function automatic void write_routes();
      logic [63:0] commands [$];
      for (int qp = 0; qp < 256; qp++)
        if (route_conn[qp] >= 0) begin
          commands.push_back(cfg_write_command(REG_ROUTE + 24'(qp), route_value(route_conn[qp])));
          if (commands.size() == 31) begin
            cfg_segment(commands);
            commands = {};
          end
        end
      if (commands.size() > 0)
        cfg_segment(commands);
    endfunction

    // a read answers only after every earlier command has been carried out
    task automatic cfg_sync();
      cfg_expect(REG_ID, ID_VALUE, "ID");
    endtask

    function automatic void context_write(input int conn, input int field, input logic [15:0] value);
      cfg_write(REG_CONTEXT + 24'(conn * 4 + field), 32'(value));
      case (field)
        0: tx_seq[conn] = value;
        1: credit_to_engine[conn] = credit_used_by_engine[conn] + longint'(value);
        2: device_seq[conn] = value;
        3: posted_total[conn] = credit_from_engine[conn] + longint'(value);
      endcase
    endfunction

    // strip power
    task automatic power_status(output logic [31:0] status);
      cfg_read(REG_POWER_STATUS, status);
      if (!status[0] && !status[1] && !regulator.rail_up && regulator.rail_cycles > 64)
        fail($sformatf("POWER_STATUS %h shows the strip powered while the rail is not up", status));
      if (status[3] != pwr_sw_good && regulator.stable_cycles > 64)
        fail($sformatf("POWER_STATUS %h, pwr_sw_good is %0d", status, pwr_sw_good));
    endtask

    task automatic strip_power(input logic on, input int limit);
      logic [31:0] status;
      longint start = cycle;
      link_state[2] = on ? LINK_GOING_ON : LINK_GOING_OFF;
      link_state[3] = on ? LINK_GOING_ON : LINK_GOING_OFF;
      cfg_write(REG_POWER_CONTROL, on ? 32'h2 : 32'h1);
      do begin
        repeat (10) @(negedge clk);
        power_status(status);
        if (cycle - start > limit)
          fatal($sformatf("strip power %s did not finish, POWER_STATUS %h", on ? "up" : "down", status));
      end while (status[1] || status[0] == on);
      if (on) begin
        link_state[2] = LINK_ON_STATE;
        link_state[3] = LINK_ON_STATE;
        link_armed[3:2] = 2'b11;
        g_link[2].peer.powered = 1;
        g_link[3].peer.powered = 1;
      end else begin
        wait_cycles(40);
        resolve_refusals();
        link_state[2] = LINK_OFF_STATE;
        link_state[3] = LINK_OFF_STATE;
      end
    endtask

    // resets
    task automatic core_reset_begin(input logic at_next_edge = 1);
      if (at_next_edge)
        @(negedge clk);
      take_all();
      for (int link = 0; link < 4; link++)
        flush_link(link);
      rst_n = 0;
      if (trace)
        $display("TRACE %0d RESET core 1", cycle);
      host.clear();
      reset_bench_state();
      memory.forget_unwritten();
      for (int link = 0; link < 4; link++)
        device_keep_current(link);
    endtask

    task automatic core_reset_end();
      @(negedge clk);
      rst_n = 1;
      if (trace)
        $display("TRACE %0d RESET core 0", cycle);
    endtask

    task automatic core_reset(input int cycles);
      core_reset_begin();
      repeat (cycles - 1) @(negedge clk);
      core_reset_end();
    endtask

    function automatic int open_payload(input int link, input int cport, input logic [47:0] start);
      case (link)
        0: return g_link[0].peer.open_payload(cport, start);
        1: return g_link[1].peer.open_payload(cport, start);
        2: return g_link[2].peer.open_payload(cport, start);
        default: return g_link[3].peer.open_payload(cport, start);
      endcase
    endfunction

    // whether the peer's oldest segment from the engine came without last
    function automatic logic segment_cut(input int link);
      case (link)
        0: return g_link[0].peer.segment_cut_q.pop_front();
        1: return g_link[1].peer.segment_cut_q.pop_front();
        2: return g_link[2].peer.segment_cut_q.pop_front();
        default: return g_link[3].peer.segment_cut_q.pop_front();
      endcase
    endfunction

    function automatic void set_tx_hold(input int link, input longint words);
      case (link)
        0: g_link[0].peer.tx_hold_at = words;
        1: g_link[1].peer.tx_hold_at = words;
        2: g_link[2].peer.tx_hold_at = words;
        3: g_link[3].peer.tx_hold_at = words;
      endcase
    endfunction

    function automatic void flush_link(input int link);
      case (link)
        0: g_link[0].peer.cut();
        1: g_link[1].peer.cut();
        2: g_link[2].peer.cut();
        3: g_link[3].peer.cut();
      endcase
    endfunction

    // the stack is not reset, so it finishes the segment on its port and drops the ones not begun
    function automatic void device_keep_current(input int link);
      case (link)
        0: keep_current_words(g_link[0].peer.offer_q, g_link[0].peer.presenting, g_link[0].peer.offer_taken);
        1: keep_current_words(g_link[1].peer.offer_q, g_link[1].peer.presenting, g_link[1].peer.offer_taken);
        2: keep_current_words(g_link[2].peer.offer_q, g_link[2].peer.presenting, g_link[2].peer.offer_taken);
        3: keep_current_words(g_link[3].peer.offer_q, g_link[3].peer.presenting, g_link[3].peer.offer_taken);
      endcase
    endfunction

    // a word taken at the last edge is still at the head until the stack's own step removes it
    function automatic void keep_current_words(ref logic [65:0] words[$], ref logic presenting, ref logic taken);
      int keep = 0;
      if (taken) begin
        void'(words.pop_front());
        taken = 0;
        presenting = 0;
      end
      if (words.size() > 0 && !words[0][65]) begin
        keep = 1;
        while (keep < words.size() && !words[keep][65])
          keep++;
      end
      while (words.size() > keep)
        void'(words.pop_back());
      if (keep == 0)
        presenting = 0;
    endfunction

    task automatic tap_reset(input int cycles);
      @(negedge tck);
      trst_n = 0;
      if (trace)
        $display("TRACE %0d RESET tap 1", cycle);
      repeat (cycles) @(negedge tck);
      trst_n = 1;
      if (trace)
        $display("TRACE %0d RESET tap 0", cycle);
    endtask

    // end of run
    function automatic void finish_test();
      int total;
      if (finishing)
        return;
      finishing = 1;
      total = total_errors();
      if (total == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", total);
      $finish;
    endfunction

    task automatic wait_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    function automatic logic offers_empty();
      return g_link[0].peer.offer_q.size() == 0 && g_link[1].peer.offer_q.size() == 0
             && g_link[2].peer.offer_q.size() == 0 && g_link[3].peer.offer_q.size() == 0;
    endfunction

    function automatic int device_words_left();
      int count = 0;
      for (int conn = 0; conn < 256; conn++)
        if (generate_on[conn / 64])
          count += device_plan[conn];
      return count;
    endfunction

    function automatic logic quiet();
      return tx_pending == 0 && events_pending == 0 && memory.outstanding == 0 && host.pending() == 0
             && offers_empty() && cfg_outstanding == 0 && device_words_left() == 0;
    endfunction

    task automatic wait_quiet(input int limit, input string what);
      longint start = cycle;
      while (!quiet()) begin
        @(negedge clk);
        if (cycle - start > limit)
          fatal($sformatf("%s not finished: %0d segments, %0d events, %0d words to memory, %0d entries, %0d device words",
                          what, tx_pending, events_pending, memory.outstanding, host.pending(), device_words_left()));
      end
      wait_cycles(4);
    endtask

    function automatic void report_missing();
      int shown = 0;
      foreach (expect_event[word])
        if (expect_event[word] > 0 && shown < 6) begin
          $display("  missing event %h (%0d)", word, expect_event[word]);
          shown++;
        end
      for (int conn = 0; conn < 256; conn++)
        if (tx_expect_q[conn].size() > 0 && shown < 12) begin
          $display("  connection %0d: %0d segments not sent, next at %h", conn, tx_expect_q[conn].size(), tx_expect_q[conn][0].addr);
          shown++;
        end
      memory.report_unwritten("at the end");
    endfunction

    task automatic final_checks();
      wait_quiet(20000, "traffic");
      for (int conn = 0; conn < 256; conn++) begin
        if (send_done_after[conn].size() != 0)
          fail($sformatf("connection %0d: %0d SEND_DONE events missing", conn, send_done_after[conn].size()));
        if (link_state[conn / 64] == LINK_ON_STATE && !grants_stopped[conn / 64]
            && credit_from_engine[conn] != posted_total[conn])
          fail($sformatf("connection %0d: %0d words posted, %0d granted", conn, posted_total[conn], credit_from_engine[conn]));
      end
    endtask

    // start
    task automatic start_run(input logic strip_rail);
      reset_bench_state();
      regulator.set_rail(strip_rail);
      g_link[2].peer.powered = strip_rail;
      g_link[3].peer.powered = strip_rail;
      rst_n = 0;
      trst_n = 0;
      if (trace)
        $display("TRACE %0d RESET both 1", cycle);
      repeat (2) @(posedge clk);
      armed = 1;
      repeat (CORE_RESET_CYCLES) @(negedge clk);
      repeat (TAP_RESET_CYCLES) @(negedge tck);
    endtask

    task automatic release_both();
      @(negedge clk);
      rst_n = 1;
      if (trace)
        $display("TRACE %0d RESET core 0", cycle);
      @(negedge tck);
      trst_n = 1;
      if (trace)
        $display("TRACE %0d RESET tap 0", cycle);
    endtask

    // common steps
    task automatic bring_up(input logic strip);
      write_routes();
      cfg_sync();
      if (strip)
        strip_power(1, 3000);
    endtask

    function automatic void post_buffer(input int qp, input int words, input logic [47:0] address);
      host.other_q.push_back(receive_entry(qp, words, address));
    endfunction

    function automatic void queue_send(input int qp, input int segment_words, input int words, input logic [47:0] address);
      host.send_q[route_conn[qp] / 64].push_back(send_entry(qp, segment_words, words, address));
    endfunction

    function automatic longint link_words(input int direction);
      case (direction)
        0: return g_link[0].peer.words_to_engine;
        1: return g_link[1].peer.words_to_engine;
        2: return g_link[2].peer.words_to_engine;
        3: return g_link[3].peer.words_to_engine;
        4: return g_link[0].peer.words_from_engine;
        5: return g_link[1].peer.words_from_engine;
        6: return g_link[2].peer.words_from_engine;
        default: return g_link[3].peer.words_from_engine;
      endcase
    endfunction

    function automatic void set_tx_ready(input int link, input int percent);
      case (link)
        0: g_link[0].peer.tx_ready_pct = percent;
        1: g_link[1].peer.tx_ready_pct = percent;
        2: g_link[2].peer.tx_ready_pct = percent;
        3: g_link[3].peer.tx_ready_pct = percent;
      endcase
    endfunction

    function automatic void set_gap(input int link, input int percent);
      case (link)
        0: g_link[0].peer.gap_pct = percent;
        1: g_link[1].peer.gap_pct = percent;
        2: g_link[2].peer.gap_pct = percent;
        3: g_link[3].peer.gap_pct = percent;
      endcase
    endfunction

    // traffic both ways on one connection
    function automatic void connection_traffic(input int qp, input int segment_words, input int segments, input int epoch);
      int conn = route_conn[qp];
      int link = conn / 64;
      device_plan[conn] += segments * segment_words;
      device_segment_words[conn] = segment_words;
      device_grant[conn] += segments * segment_words;
      if (!(generate_cports[link].size() > 0 && (conn % 64) inside {generate_cports[link]}))
        generate_cports[link].push_back(conn % 64);
      post_buffer(qp, segments * segment_words, receive_buffer(conn, epoch));
      for (int s = 0; s < segments; s++)
        queue_send(qp, segment_words, segment_words, send_buffer(conn, epoch * 256 + s, segment_words));
    endfunction

    // drop the sends still in the host and the device words not yet generated
    function automatic void stop_traffic();
      for (int link = 0; link < 4; link++)
        host.send_q[link] = {};
      for (int conn = 0; conn < 256; conn++) begin
        device_plan[conn] = 0;
        device_grant[conn] = 0;
      end
    endfunction

    // TAP and MBIST
    task automatic tap_idcode(input string where);
      logic [63:0] out;
      logic [3:0] captured;
      tap.scan_ir(IR_IDCODE, captured);
      if (captured[1:0] != 2'b01)
        fail($sformatf("%s: IR capture %b, expected xx01", where, captured));
      tap.scan_dr(32, 64'h0, out);
      if (out[31:0] != IDCODE_VALUE)
        fail($sformatf("%s: IDCODE %h", where, out[31:0]));
    endtask

    // the first DR scan after a TAP reset reads IDCODE
    task automatic tap_first_access(input string where);
      logic [63:0] out;
      repeat (TAP_RESET_SYNC_EDGES) tap.step(1);
      tap.step(0);
      tap.scan_dr(32, 64'h0, out);
      if (out[31:0] != IDCODE_VALUE)
        fail($sformatf("%s: first scan after trst_n reads %h, expected IDCODE", where, out[31:0]));
    endtask

    task automatic mbist_start(input logic [11:0] select, input logic power_first);
      logic [63:0] out;
      logic [3:0] captured;
      mbist_window = 1;
      tap.scan_ir(IR_MBIST_CMD, captured);
      tap.scan_dr(16, 64'({2'b00, power_first, 1'b1, select}), out);
    endtask

    task automatic mbist_status(output logic [37:0] status);
      logic [63:0] out;
      logic [3:0] captured;
      longint captures;
      tap.scan_ir(IR_MBIST_STATUS, captured);
      captures = tap.dr_captures;
      fork
        tap.scan_dr(38, 64'h0, out);
        begin
          wait (tap.dr_captures != captures);
          moved_at_capture = handshakes_functional();
          status_capture_cycle = cycle;
        end
      join
      status = out[37:0];
      if (status[24] && !status[25])
        mbist_window = 0;
      if (status[37:26] != 0)
        fail($sformatf("MBIST_STATUS reserved bits %h", status[37:26]));
    endtask

    // every state of the TAP controller and every instruction code
    task automatic tap_walk();
      logic [63:0] out;
      logic [3:0] captured;
      logic [3:0] others [4] = '{4'b0000, 4'b0110, 4'b1010, 4'b0111};

      // IR paused half way and left through Pause-IR, then DR straight from Update-IR, paused and ended the same way
      tap.scan(1'b1, 4, 64'(IR_IDCODE), 2, 1'b1, 1'b0, 1'b1, out);
      if (out[1:0] != 2'b01)
        fail($sformatf("paused IR scan captured %b", out[3:0]));
      tap.scan(1'b0, 32, 64'h0, 13, 1'b1, 1'b1, 1'b1, out);
      if (out[31:0] != IDCODE_VALUE)
        fail($sformatf("paused IDCODE scan reads %h", out[31:0]));
      tap.scan(1'b0, 32, 64'h0, -1, 1'b0, 1'b1, 1'b0, out);
      if (out[31:0] != IDCODE_VALUE)
        fail($sformatf("IDCODE scan from Update-DR reads %h", out[31:0]));

      // an IR updated with what it captured selects IDCODE, and so does Test-Logic-Reset through Select-IR
      tap.scan_ir(IR_BYPASS, captured);
      tap.capture_update(1'b1);
      tap.scan_dr(32, 64'h0, out);
      if (out[31:0] != IDCODE_VALUE)
        fail($sformatf("IR loaded from its capture: DR reads %h, expected IDCODE", out[31:0]));
      tap.scan_ir(IR_BYPASS, captured);
      tap.reset_through_select_ir();
      tap.scan_dr(32, 64'h0, out);
      if (out[31:0] != IDCODE_VALUE)
        fail($sformatf("Test-Logic-Reset through Select-IR: DR reads %h, expected IDCODE", out[31:0]));

      // codes without a register of their own are BYPASS
      foreach (others[i]) begin
        tap.scan_ir(others[i], captured);
        tap.scan_dr(9, 64'h1A5, out);
        if (out[8:0] != 9'h14A)
          fail($sformatf("instruction %b returns %h for %h, expected BYPASS", others[i], out[8:0], 9'h1A5));
      end

      // a command without start keeps select and power, reads back, and starts nothing
      tap.scan_ir(IR_MBIST_CMD, captured);
      tap.scan_dr(16, 64'h25A3, out);
      tap.scan_dr(16, 64'h0CC3, out);
      if (out[15:0] != 16'h25A3)
        fail($sformatf("MBIST_CMD reads %h after 25A3 was written", out[15:0]));
      tap.capture_update(1'b0);
      tap.scan_dr(16, 64'h0000, out);
      if (out[15:0] != 16'h0CC3)
        fail($sformatf("MBIST_CMD reads %h after it was updated from its capture, expected 0CC3", out[15:0]));
      mbist_idle("MBIST_CMD without start");
    endtask

    // a command while a run is busy is ignored
    task automatic mbist_busy_command(input logic [11:0] select, input logic power_first);
      logic [63:0] out;
      logic [3:0] captured;
      tap.scan_ir(IR_MBIST_CMD, captured);
      tap.scan_dr(16, 64'h1001, out);
      if (out[15:0] != {2'b00, power_first, 1'b0, select})
        fail($sformatf("MBIST_CMD reads %h during the run of %h", out[15:0], {2'b00, power_first, 1'b0, select}));
      tap.scan_dr(16, 64'h1001, out);
      if (out[15:0] != {2'b00, power_first, 1'b0, select})
        fail($sformatf("MBIST_CMD written during a run: reads %h, expected %h", out[15:0], {2'b00, power_first, 1'b0, select}));
    endtask

    task automatic mbist_wait(input int limit, output logic [37:0] status, output longint busy_first,
                              output longint busy_last, output longint moved_first, output longint moved_last);
      longint start = cycle;
      busy_first = -1;
      busy_last = -1;
      do begin
        mbist_status(status);
        if (status[25] && status[24:0] != 0)
          fail($sformatf("MBIST_STATUS %h: done or results while busy", status));
        if (status[25]) begin
          if (busy_first < 0) begin
            busy_first = status_capture_cycle;
            moved_first = moved_at_capture;
          end
          busy_last = status_capture_cycle;
          moved_last = moved_at_capture;
        end
        if (cycle - start > limit)
          fatal($sformatf("MBIST still busy, status %h", status));
      end while (status[25] || !status[24]);
    endtask

    task automatic mbist_idle(input string where);
      logic [37:0] status;
      mbist_status(status);
      if (status[25])
        fail($sformatf("%s: MBIST runs again, status %h", where, status));
    endtask

    // figures
    function automatic int entry_latency(input logic [47:0] address);
      int tag = tag_of_address[address];
      int link = entry_link[tag];
      longint first_key = longint'({address[47:5], 2'(link)});
      logic [47:0] last_word = address + 48'(8 * entry_first_words[tag] - 8);
      longint last_key = longint'({last_word[47:5], 2'(link)});
      if (!entry_first_tx_cycle.exists(tag) || !memory.ar_cycle_of.exists(first_key) || !memory.r_cycle_of.exists(last_key))
        return 1000;
      return int'((entry_first_tx_cycle[tag] - entry_accept_cycle[tag]) - (memory.r_cycle_of[last_key] - memory.ar_cycle_of[first_key]));
    endfunction

    task automatic measure_rate(input string figure, input real limit);
      longint first [8];
      longint last [8];
      longint window_start;
      real rate;
      real least = 1.0e9;
      int window = 900;
      `WAIT_UNTIL(link_words(0) >= 200 && link_words(1) >= 200 && link_words(2) >= 200 && link_words(3) >= 200
                  && link_words(4) >= 200 && link_words(5) >= 200 && link_words(6) >= 200 && link_words(7) >= 200,
                  4000, "traffic on every link")
      for (int d = 0; d < 8; d++)
        first[d] = link_words(d);
      window_start = cycle;
      wait_cycles(window);
      for (int d = 0; d < 8; d++)
        last[d] = link_words(d);
      wait_cycles(20);
      for (int d = 0; d < 8; d++) begin
        rate = real'(last[d] - first[d]) / real'(window);
        if (rate < least)
          least = rate;
        if (link_words(d) == last[d])
          fail($sformatf("link %0d %s stopped inside the measuring window", d % 4, d < 4 ? "rx" : "tx"));
        $display("link %0d %s: %0.4f words per cycle, cycles %0d to %0d", d % 4, d < 4 ? "rx" : "tx", rate,
                 window_start, window_start + window);
      end
      $display("FIGURE %s %0.4f", figure, least);
      if (least < limit)
        fail($sformatf("%s %0.4f below %0.2f", figure, least, limit));
    endtask

    // workload and nine-word segments
    task automatic test_traffic(input int segment_words, input int segments, input string figure, input real limit);
      int qps [$];
      for (int link = 0; link < 4; link++)
        for (int k = 0; k < 4; k++) begin
          int qp = 2 * (4 * link + k);
          map_queue_pair(qp, link, 1 + 9 * k + link);
          qps.push_back(qp);
        end
      release_both();
      bring_up(1);
      for (int s = 0; s < segments; s++)
        foreach (qps[i])
          queue_send(qps[i], segment_words, segment_words, send_buffer(route_conn[qps[i]], s, segment_words));
      foreach (qps[i]) begin
        int conn = route_conn[qps[i]];
        device_plan[conn] = segments * segment_words;
        device_segment_words[conn] = segment_words;
        device_grant[conn] = segments * segment_words;
        generate_cports[conn / 64].push_back(conn % 64);
        post_buffer(qps[i], segments * segment_words, receive_buffer(conn, 0));
      end
      generate_on = 4'hF;
      `WAIT_UNTIL(host.other_q.size() == 0 && !host.presenting, 200, "the receive entries")
      host.longest_wait = 0;
      // the last receive entry may still wait in the push stage for its post
      sends_only_from = cycle + 32;
      sends_only_to = watchdog_cycles;
      measure_rate(figure, limit);
      final_checks();
      sends_only_to = cycle;
      // sends offered only while wq_space allows, and no route read or post, never meet a low wq_ready
      if (host.longest_wait != 0)
        fail($sformatf("a send offered under wq_space waited %0d cycles for wq_ready", host.longest_wait));
    endtask

    // latency
    task automatic latency_sample(input int qp, input logic [47:0] address, inout int worst, input string condition);
      int value;
      queue_send(qp, 8, 8, address);
      `WAIT_UNTIL(tag_of_address.exists(address) && entry_first_tx_cycle.exists(tag_of_address[address]), 2000,
                  "the measured segment")
      wait_cycles(40);
      value = entry_latency(address);
      if (value > worst)
        worst = value;
      if (trace)
        $display("latency %s link %0d: %0d cycles", condition, route_conn[qp] / 64, value);
    endtask

    task automatic test_latency();
      int worst_idle = 0;
      int worst_loaded = 0;
      int worst;
      int loaded [$];
      for (int link = 0; link < 4; link++) begin
        map_queue_pair(40 + 2 * link, link, 33);
        if (link != 1) begin
          map_queue_pair(2 + 4 * link, link, 3);
          map_queue_pair(4 + 4 * link, link, 4);
          loaded.push_back(2 + 4 * link);
          loaded.push_back(4 + 4 * link);
        end
      end
      release_both();
      bring_up(1);

      for (int link = 0; link < 4; link++) begin
        device_grant[link * 64 + 33] = 64;
        generate_cports[link].push_back(33);
      end
      generate_on = 4'hF;
      `WAIT_UNTIL(credit_to_engine[33] >= 64 && credit_to_engine[97] >= 64 && credit_to_engine[161] >= 64
                  && credit_to_engine[225] >= 64, 1000, "credit for the measured connections")
      wait_cycles(40);

      // other links idle
      for (int link = 0; link < 4; link++)
        for (int k = 0; k < 2; k++) begin
          latency_sample(40 + 2 * link, send_buffer(link * 64 + 33, k, 8), worst_idle, "idle");
          wait_quiet(2000, "idle sample");
        end

      // links 0, 2 and 3 at full load both ways
      foreach (loaded[i])
        connection_traffic(loaded[i], 8, 60, 1);
      wait_cycles(300);
      for (int k = 0; k < 4; k++) begin
        longint earlier [8];
        for (int d = 0; d < 8; d++)
          earlier[d] = link_words(d);
        latency_sample(42, send_buffer(97, 10 + k, 8), worst_loaded, "loaded");
        for (int d = 0; d < 8; d++)
          if (d != 1 && d != 5 && link_words(d) - earlier[d] < 30)
            fail($sformatf("link %0d not loaded during the latency sample", d % 4));
        wait_cycles(60);
      end
      worst = worst_idle > worst_loaded ? worst_idle : worst_loaded;
      $display("latency idle %0d loaded %0d", worst_idle, worst_loaded);
      $display("FIGURE entry_to_segment_cycles %0d", worst);
      if (worst > LATENCY_LIMIT)
        fail($sformatf("entry to segment %0d cycles, limit %0d", worst, LATENCY_LIMIT));
      final_checks();
    endtask

    // configuration run
    task automatic cfg_collect(input logic [23:0] addresses[$], input int earlier, output logic [31:0] data[$]);
      cfg_wait(earlier);
      cfg_take(addresses, data);
    endtask

    task automatic expect_counters(input logic [31:0] seq_errors, input logic [31:0] credit_errors,
                                   input logic [31:0] refused, input logic [31:0] axi_errors,
                                   input logic [31:0] aborts, input logic [31:0] truncated, input string where);
      logic [23:0] addresses [$] = '{REG_SEQ_ERRORS, REG_CREDIT_ERRORS, REG_REFUSED, REG_AXI_ERRORS, REG_ABORTS, REG_TRUNCATED};
      logic [31:0] expected [$] = '{seq_errors, credit_errors, refused, axi_errors, aborts, truncated};
      logic [31:0] data [$];
      cfg_read_many(addresses, data);
      foreach (expected[i])
        if (data[i] != expected[i])
          fail($sformatf("%s: counter %h reads %0d, expected %0d", where, addresses[i], data[i], expected[i]));
      cfg_read_many(addresses, data);
      foreach (data[i])
        if (data[i] != 0)
          fail($sformatf("%s: counter %h reads %0d after a read", where, addresses[i], data[i]));
    endtask

    task automatic test_config();
      logic [63:0] commands [$];
      logic [23:0] addresses [$];
      logic [31:0] data [$];
      logic [31:0] expected [$];
      logic [65:0] words [$];
      logic [31:0] status;
      logic [31:0] value;
      int earlier;
      int received;
      int dropped;

      // a packet and an entry in the first cycle after reset
      commands.push_back(cfg_write_command(REG_ROUTE + 24'd4, route_value(71)));
      commands.push_back(cfg_read_command(REG_ID));
      commands.push_back(cfg_read_command(REG_ROUTE + 24'd4));
      addresses = '{REG_ID, REG_ROUTE + 24'd4};
      earlier = cfg_response_segments;
      cfg_segment(commands);
      host.other_q.push_back(send_entry(4, 8, 8, send_buffer(71, 0, 8)));
      release_both();
      cfg_collect(addresses, earlier, data);
      if (data[0] != ID_VALUE || data[1] != route_value(71))
        fail($sformatf("first packet reads ID %h route %h", data[0], data[1]));
      map_queue_pair(4, 1, 7);
      `WAIT_UNTIL(events_pending == 0, 200, "UNMAPPED for the entry of the first cycle")

      // routes
      map_queue_pair(6, 0, 12);
      map_queue_pair(8, 1, 12);
      map_queue_pair(10, 0, 13);
      map_queue_pair(12, 2, 5);
      map_queue_pair(200, 1, 40);
      map_queue_pair(255, 0, 63);
      write_routes();
      addresses = '{REG_ROUTE + 24'd6, REG_ROUTE + 24'd8, REG_ROUTE + 24'd200, REG_ROUTE + 24'd255, REG_ROUTE + 24'd7, REG_ROUTE + 24'd4};
      cfg_read_many(addresses, data);
      foreach (addresses[i])
        if (data[i] != route_value(route_conn[addresses[i][7:0]]))
          fail($sformatf("route %0d reads %h", addresses[i][7:0], data[i]));

      // a send on a fresh context starts at sequence 0
      device_grant[71] = 16;
      generate_cports[1].push_back(7);
      generate_on = 4'h3;
      `WAIT_UNTIL(credit_to_engine[71] == 16, 500, "credit on connection 71")
      queue_send(4, 8, 16, send_buffer(71, 1, 16));
      wait_quiet(2000, "first send");

      // context fields
      context_write(12, 0, 16'h1234);
      context_write(12, 1, 16'h0010);
      context_write(12, 2, 16'hABCD);
      context_write(12, 3, 16'h0000);
      addresses = '{REG_CONTEXT + 24'd48, REG_CONTEXT + 24'd49, REG_CONTEXT + 24'd50, REG_CONTEXT + 24'd51};
      cfg_read_many(addresses, data);
      if (data[0] != 32'h1234 || data[1] != 32'h10 || data[2] != 32'hABCD || data[3] != 0)
        fail($sformatf("context 12 reads %h %h %h %h", data[0], data[1], data[2], data[3]));
      queue_send(6, 8, 16, send_buffer(12, 0, 16));
      wait_quiet(2000, "send on the written context");
      addresses = '{REG_CONTEXT + 24'd48, REG_CONTEXT + 24'd49};
      cfg_read_many(addresses, data);
      if (data[0] != 32'h1236 || data[1] != 0)
        fail($sformatf("context 12 after two segments reads %h %h", data[0], data[1]));
      post_buffer(6, 8, receive_buffer(12, 0));
      device_plan[12] = 8;
      generate_cports[0].push_back(12);
      wait_quiet(2000, "receive on the written context");
      cfg_expect(REG_CONTEXT + 24'd50, 32'hABCE, "rx_seq of connection 12");
      context_write(76, 3, 16'h0020);
      `WAIT_UNTIL(credit_from_engine[76] == 32, 500, "owed credit written by configuration")

      // registers
      expect_counters(0, 0, 1, 0, 0, 0, "after reset");
      cfg_expect(REG_EVENT_DROPS, 0, "EVENT_DROPS");
      cfg_expect(REG_DRAIN_TIMEOUT, 4096, "DRAIN_TIMEOUT");
      cfg_write(REG_DRAIN_TIMEOUT, 1000);
      cfg_expect(REG_DRAIN_TIMEOUT, 1000, "DRAIN_TIMEOUT written");
      cfg_expect(REG_POWER_STATUS, 32'h9, "POWER_STATUS with the strip isolated");
      responses_past_credit_wait();

      // unmapped queue pairs never hold wq_ready
      wait_quiet(500, "registers");
      host.longest_wait = 0;
      for (int qp = 100; qp < 112; qp++)
        host.other_q.push_back(send_entry(qp, 8, 8, send_buffer(0, qp, 8)));
      host.other_q.push_back(send_entry(12, 8, 8, send_buffer(133, 0, 8)));
      wait_quiet(500, "unmapped entries");
      if (host.longest_wait != 0)
        fail($sformatf("wq_ready held an unmapped or link-off entry for %0d cycles", host.longest_wait));
      // the two read errors are those of the sends that a configuration response passed
      expect_counters(0, 0, 13, 2, 0, 0, "after refusals");

      // events dropped while the host takes none
      host.evt_ready_pct = 0;
      for (int i = 0; i < 12; i++)
        host.other_q.push_back(send_entry(120, 8, 8, send_buffer(0, 120, 8)));
      `WAIT_UNTIL(host.pending() == 0, 500, "entries while events wait")
      wait_cycles(40);
      host.evt_ready_pct = 100;
      wait_cycles(40);
      received = 12 - expect_event[event_word(UNMAPPED, 120, 0)];
      cfg_read(REG_EVENT_DROPS, value);
      dropped = int'(value);
      if (received + dropped != 12 || dropped == 0)
        fail($sformatf("12 events raised, %0d taken and %0d counted dropped", received, dropped));
      repeat (12 - received)
        unexpect_evt(event_word(UNMAPPED, 120, 0));
      cfg_expect(REG_EVENT_DROPS, 0, "EVENT_DROPS after a read");
      cfg_expect(REG_REFUSED, 12, "REFUSED");

      // bad entries
      host.other_q.push_back({2'b00, 8'd6, 5'd8, 16'd8, 49'd0, send_buffer(12, 9, 8)});
      host.other_q.push_back({2'b11, 8'd6, 5'd8, 16'd8, 49'd0, send_buffer(12, 9, 8)});
      host.other_q.push_back(send_entry(6, 0, 8, send_buffer(12, 9, 8)));
      host.other_q.push_back(send_entry(6, 8, 0, send_buffer(12, 9, 8)));
      host.other_q.push_back(send_entry(6, 8, 8, send_buffer(12, 9, 8) + 48'h8));
      host.other_q.push_back(receive_entry(6, 0, receive_buffer(12, 3)));
      host.other_q.push_back(receive_entry(6, 8, receive_buffer(12, 3) + 48'h10));
      wait_quiet(500, "bad entries");
      expect_counters(0, 0, 7, 0, 0, 0, "after bad entries");

      // writes to read-only and unknown addresses and other opcodes change nothing; other addresses read 0
      commands = '{cfg_write_command(REG_ID, 32'h1234_5678), {8'h03, REG_DRAIN_TIMEOUT, 32'h55},
                   cfg_write_command(REG_POWER_STATUS, 32'hF), {8'h00, REG_ROUTE + 24'd6, 32'h1FF},
                   cfg_write_command(REG_SEQ_ERRORS, 32'h5), cfg_write_command(24'h000004, 32'h7),
                   {8'h81, REG_ROUTE + 24'd8, 32'h0}};
      cfg_segment(commands);
      addresses = '{REG_ID, REG_POWER_CONTROL, REG_DRAIN_TIMEOUT, REG_SEQ_ERRORS, REG_ROUTE + 24'd6, REG_ROUTE + 24'd8,
                    24'h000004, 24'h00000F, 24'h000017, REG_ROUTE + 24'h100, REG_CONTEXT + 24'h3FF, REG_CONTEXT + 24'h400,
                    24'hFFFFFF};
      commands = cfg_read_commands(addresses);
      commands.insert(3, {8'h7F, REG_DRAIN_TIMEOUT, 32'h66});
      earlier = cfg_response_segments;
      cfg_segment(commands);
      cfg_collect(addresses, earlier, data);
      expected = '{ID_VALUE, 0, 1000, 0, route_value(route_conn[6]), route_value(route_conn[8]), 0, 0, 0, 0, 0, 0, 0};
      foreach (addresses[i])
        if (data[i] != expected[i])
          fail($sformatf("register %h reads %h, expected %h", addresses[i], data[i], expected[i]));

      // counters and the drain timer stop at their top: 65545 refusals with the host taking no event, while a
      // segment that never ends holds a power-down with DRAIN_TIMEOUT 65535
      map_queue_pair(14, 2, 9);
      write_routes();
      cfg_sync();
      strip_power(1, 3000);
      strip_checks(1);
      post_buffer(14, 32, receive_buffer(137, 0));
      `WAIT_UNTIL(credit_from_engine[137] == 32, 500, "credit on connection 137")
      device_words(2, 137, 8, 0, 0, device_seq[137], words);
      words = words[0:3];
      offer(2, words);
      tolerate_evt(event_word(TRUNCATED, 2, 0), 1);
      `WAIT_UNTIL(g_link[2].peer.offer_q.size() == 0, 200, "the unfinished segment")
      cfg_write(REG_DRAIN_TIMEOUT, 32'hFFFF);
      cfg_sync();
      host.evt_ready_pct = 0;
      for (int i = 0; i < 65545; i++)
        host.other_q.push_back(send_entry(121, 8, 8, send_buffer(0, 121, 8)));
      power_down(140000, status);
      if (!status[2])
        fail($sformatf("power-down with an unfinished segment and DRAIN_TIMEOUT 65535 did not time out, POWER_STATUS %h",
                       status));
      `WAIT_UNTIL(host.pending() == 0, 2000, "the refused entries")
      wait_cycles(20);
      host.evt_ready_pct = 100;
      wait_cycles(40);
      received = 65545 - expect_event[event_word(UNMAPPED, 121, 0)];
      if (received != 8)
        fail($sformatf("%0d events taken after the event queue filled, it holds 8", received));
      repeat (65545 - received)
        unexpect_evt(event_word(UNMAPPED, 121, 0));
      addresses = '{REG_REFUSED, REG_EVENT_DROPS, REG_ABORTS};
      cfg_read_many(addresses, data);
      if (data[0] != 32'hFFFF || data[1] != 32'hFFFF || data[2] != 1)
        fail($sformatf("REFUSED %h EVENT_DROPS %h ABORTS %h after 65545 refusals and a timeout", data[0], data[1], data[2]));
      cfg_read_many(addresses, data);
      if (data[0] != 0 || data[1] != 0 || data[2] != 0)
        fail($sformatf("REFUSED %h EVENT_DROPS %h ABORTS %h after a read", data[0], data[1], data[2]));
      cfg_write(REG_DRAIN_TIMEOUT, 1000);

      // context accesses through the fifth port while receive entries post to both banks; owed is left out,
      // since a credit-only segment may grant it before the read
      for (int i = 0; i < 10; i++)
        map_queue_pair(60 + i, i % 2, 20 + i);
      write_routes();
      cfg_sync();
      commands = {};
      addresses = {};
      for (int i = 0; i < 15; i++) begin
        int conn = 64 * (i % 2) + 30 + i;
        commands.push_back(cfg_write_command(REG_CONTEXT + 24'(conn * 4 + i % 3), 32'h5A00 + 32'(i)));
        addresses.push_back(REG_CONTEXT + 24'(conn * 4 + i % 3));
        case (i % 3)
          0: tx_seq[conn] = 16'h5A00 + 16'(i);
          1: credit_to_engine[conn] = 64'h5A00 + i;
          default: device_seq[conn] = 16'h5A00 + 16'(i);
        endcase
      end
      foreach (addresses[i])
        commands.push_back(cfg_read_command(addresses[i]));
      earlier = cfg_response_segments;
      cfg_segment(commands);
      `WAIT_UNTIL(g_link[0].peer.offer_q.size() < 24, 100, "the context commands")
      for (int i = 0; i < 10; i++)
        post_buffer(60 + i, 16, receive_buffer(64 * (i % 2) + 20 + i, 0));
      cfg_collect(addresses, earlier, data);
      foreach (data[i])
        if (data[i] != 32'h5A00 + 32'(i))
          fail($sformatf("context %h reads %h during posts, expected %h", addresses[i], data[i], 32'h5A00 + 32'(i)));
      `WAIT_UNTIL(credit_from_engine[20] == 16 && credit_from_engine[93] == 16, 1000, "credit for the posted buffers")

      // a second buffer while the first is open
      post_buffer(10, 32, receive_buffer(13, 0));
      post_buffer(10, 32, receive_buffer(13, 1));
      device_plan[13] = 32;
      generate_cports[0].push_back(13);
      final_checks();
      held_beat_context_write();

      // every route, valid or not, read back after the traffic is done
      for (int qp = 0; qp < 256; qp++)
        route_conn[qp] = qp % 16 == 5 ? -1 : (qp * 167 + 89) % 256;
      commands = {};
      for (int qp = 0; qp < 256; qp++) begin
        commands.push_back(cfg_write_command(REG_ROUTE + 24'(qp), route_conn[qp] < 0 ? 32'h0AB : route_value(route_conn[qp])));
        if (commands.size() == 31 || qp == 255) begin
          cfg_segment(commands);
          commands = {};
        end
      end
      for (int first = 0; first < 256; first += 31) begin
        addresses = {};
        for (int qp = first; qp < first + 31 && qp < 256; qp++)
          addresses.push_back(REG_ROUTE + 24'(qp));
        cfg_read_many(addresses, data);
        foreach (data[i])
          if (data[i] != route_value(route_conn[first + i]))
            fail($sformatf("route %0d reads %h, expected %h", first + i, data[i], route_value(route_conn[first + i])));
      end
    endtask

    // Configuration responses leave between data segments once the reads of the send entries have arrived,
    // also while a segment of link 0 waits for credit: one segment alone, one with an entry behind it, and
    // the first of two segments
    task automatic responses_past_credit_wait();
      logic [23:0] addresses [$];
      logic [31:0] data [$];
      map_queue_pair(16, 0, 17);
      write_routes();
      cfg_sync();
      queue_send(16, 25, 7, send_buffer(17, 0, 7));
      wait_cycles(200);
      cfg_expect(REG_ID, ID_VALUE, "ID behind a segment without credit");
      queue_send(16, 25, 7, send_buffer(17, 1, 7));
      addresses = '{REG_ID, REG_DRAIN_TIMEOUT, REG_ROUTE + 24'd16};
      cfg_read_many(addresses, data);
      if (data[0] != ID_VALUE || data[1] != 1000 || data[2] != route_value(17))
        fail($sformatf("second response behind a segment without credit reads %h %h %h", data[0], data[1], data[2]));
      if (tx_expect_q[17].size() != 2)
        fail($sformatf("%0d of two segments without credit left", 2 - tx_expect_q[17].size()));
      device_manual(0, 17, device_seq[17], 0, 16'd14, 1);
      wait_quiet(2000, "sends after credit");

      queue_send(16, 25, 32, send_buffer(17, 2, 32));
      wait_cycles(200);
      cfg_expect(REG_ID, ID_VALUE, "ID behind the first of two segments without credit");
      device_manual(0, 17, device_seq[17], 0, 16'd32, 1);
      wait_quiet(2000, "two segments after credit");

      // A send whose first segment read an error, with its second segment refused for credit and a
      // configuration response passing it, still ends READ_ERROR, then SEND_DONE. The error is on the first
      // beat (header error bit), then on the second beat behind a slow slave (the segment is cut).
      for (int beat = 0; beat < 2; beat++) begin
        logic [47:0] address = send_buffer(17, 3 + beat, 24);
        device_manual(0, 17, device_seq[17], 0, 16'd8, 1);
        `WAIT_UNTIL(credit_to_engine[17] == credit_used_by_engine[17] + 8, 500, "credit for one segment on connection 17")
        memory.read_error[longint'(address >> 5) + beat] = 1;
        if (beat == 1)
          memory.read_delay[longint'(address >> 5) + 1] = 40;
        expect_evt(event_word(READ_ERROR, 17, 0));
        queue_send(16, 8, 24, address);
        `WAIT_UNTIL(tx_expect_q[17].size() == 2, 500, "the first segment of a send with a read error")
        wait_cycles(100);
        cfg_expect(REG_ID, ID_VALUE, $sformatf("ID passing a send with a read error on beat %0d", beat));
        if (tx_expect_q[17].size() != 2)
          fail($sformatf("%0d of two segments without credit left", 2 - tx_expect_q[17].size()));
        device_manual(0, 17, device_seq[17], 0, 16'd16, 1);
        wait_quiet(2000, $sformatf("send with a read error on beat %0d after a passing response", beat));
      end
      cfg_sync();
    endtask

    // errors
    task automatic test_errors();
      logic [65:0] words [$];
      logic [47:0] address;
      int cut_before;
      logic [47:0] carry_bases [3] = '{48'h7654_3210_0800, 48'h7654_3218_0000, 48'h7654_3800_0000};
      release_both();
      map_queue_pair(10, 1, 5);
      map_queue_pair(12, 0, 9);
      map_queue_pair(16, 0, 17);
      map_queue_pair(18, 1, 20);
      map_queue_pair(20, 1, 21);
      bring_up(0);

      // sequence wrap both ways
      context_write(69, 0, 16'hFFFD);
      context_write(69, 2, 16'hFFFD);
      cfg_sync();
      post_buffer(10, 64, receive_buffer(69, 0));
      device_plan[69] = 32;
      device_grant[69] = 24;
      generate_cports[1].push_back(5);
      generate_on = 4'h3;
      for (int s = 0; s < 5; s++)
        queue_send(10, 8, 8, send_buffer(69, s, 8));
      `WAIT_UNTIL(device_plan[69] == 0 && tx_expect_q[69].size() == 2 && memory.outstanding == 0, 2000, "wrapped traffic")
      generate_on[1] = 0;
      wait_cycles(20);

      // sequence error, credit error, missing buffer, credit-only with any sequence
      expect_evt(event_word(SEQ_ERROR, 69, 16'h0002));
      device_manual(1, 5, 16'h0002, 8, 0, 0);
      device_manual(1, 5, 16'h0001, 8, 0, 1);
      expect_evt(event_word(CREDIT_ERROR, 69, 25));
      device_manual(1, 5, 16'h0002, 25, 0, 0);
      device_manual(1, 5, 16'h0002, 24, 0, 1);
      `WAIT_UNTIL(memory.outstanding == 0 && closed_q[69].size() == 0, 2000, "the buffer filled after the errors")
      expect_evt(event_word(CREDIT_ERROR, 69, 4));
      device_manual(1, 5, 16'h0003, 4, 0, 0);
      device_manual(1, 5, 16'h7777, 0, 16, 1);
      wait_quiet(2000, "sends after the credit-only segment");

      // read error on the second beat of a segment. The header waits only for beat 0 and its context answer, and
      // the slave returns beat 1 40 cycles after beat 0, so the header has left and the segment must be cut
      device_grant[9] = 32;
      generate_cports[0].push_back(9);
      generate_on = 4'h3;
      `WAIT_UNTIL(credit_to_engine[9] == 32, 500, "credit on connection 9")
      address = send_buffer(9, 0, 16);
      memory.read_error[longint'(address >> 5) + 1] = 1;
      memory.read_delay[longint'(address >> 5) + 1] = 40;
      expect_evt(event_word(READ_ERROR, 9, 0));
      cut_before = g_link[0].peer.segments_cut;
      queue_send(12, 8, 16, address);
      wait_quiet(2000, "send with a read error");
      if (g_link[0].peer.segments_cut != cut_before + 1)
        fail($sformatf("read error after the header: %0d segments cut, expected 1", g_link[0].peer.segments_cut - cut_before));

      // read error on the first beat of a segment sets its header error bit
      address = send_buffer(9, 1, 16);
      memory.read_error[longint'(address >> 5) + 2] = 1;
      expect_evt(event_word(READ_ERROR, 9, 0));
      cut_before = g_link[0].peer.segments_cut;
      queue_send(12, 8, 16, address);
      wait_quiet(2000, "send with a read error on a first beat");
      if (g_link[0].peer.segments_cut != cut_before)
        fail("read error on the first beat of a segment cut it");

      // write error on the first beat of a buffer
      post_buffer(16, 16, receive_buffer(17, 0));
      memory.write_error[longint'(receive_buffer(17, 0) >> 5)] = 1;
      expect_evt(event_word(WRITE_ERROR, 17, 0));
      device_plan[17] = 16;
      generate_cports[0].push_back(17);
      wait_quiet(2000, "receive with a write error");

      // a segment cut by the next first
      post_buffer(18, 16, receive_buffer(84, 0));
      post_buffer(20, 24, receive_buffer(85, 0));
      `WAIT_UNTIL(credit_from_engine[84] == 16 && credit_from_engine[85] == 24, 500, "credit on connections 84 and 85")
      generate_on = 0;
      device_words(1, 84, 8, 0, 0, 16'h0000, words);
      words = words[0:2];
      offer(1, words);
      expect_evt(event_word(TRUNCATED, 1, 0));
      device_manual(1, 21, 16'h0000, 8, 0, 1);
      device_manual(1, 21, 16'h0001, 8, 0, 1);

      // a received segment with the error bit is delivered and reported
      device_words(1, 85, 8, 0, 1, 16'h0002, words);
      words[0][20] = 1;
      device_seq[85] = 16'h0003;
      credit_used_by_device[85] += 8;
      offer(1, words);
      expect_evt(event_word(READ_ERROR, 85, 0));
      wait_quiet(2000, "segments after a cut one");

      // write error on the beat that ends a buffer: WRITE_ERROR, then RECV_DONE
      post_buffer(16, 16, receive_buffer(17, 1));
      memory.write_error[longint'(receive_buffer(17, 1) >> 5) + 3] = 1;
      expect_evt(event_word(WRITE_ERROR, 17, 0));
      device_plan[17] = 16;
      generate_on = 4'h3;
      wait_quiet(2000, "receive with a write error at its end");

      // buffers whose word address carries into bits 8, 16 and 24, filled by back-to-back short segments, so
      // that each update takes the address forwarded from the one before
      map_queue_pair(34, 1, 40);
      map_queue_pair(36, 0, 40);
      write_routes();
      cfg_sync();
      generate_cports[1].push_back(40);
      generate_cports[0].push_back(40);
      foreach (carry_bases[i]) begin
        device_segment_words[104] = i == 1 ? 2 : 1;
        device_segment_words[40] = i == 1 ? 1 : 2;
        post_buffer(34, 32, carry_bases[i] - 48'd64);
        post_buffer(36, 32, carry_bases[i] - 48'd64 + 48'h1_0000_0000);
        device_plan[104] += 32;
        device_plan[40] += 32;
        generate_on = 4'h3;
        wait_quiet(2000, $sformatf("receive across the carry at %h", carry_bases[i]));
      end

      // every AXI channel held back by the slave, with traffic both ways on links 0 and 1
      map_queue_pair(30, 0, 30);
      map_queue_pair(32, 1, 30);
      write_routes();
      cfg_sync();
      memory.arready_pct = 30;
      memory.awready_pct = 40;
      memory.wready_pct = 40;
      connection_traffic(30, 8, 12, 2);
      connection_traffic(32, 5, 12, 2);
      generate_on = 4'h3;
      wait_quiet(6000, "traffic with AXI backpressure");
      memory.arready_pct = 100;
      memory.awready_pct = 100;
      memory.wready_pct = 100;

      // refusals in every cycle take the event queue, so link 1 must hold its sequence errors until they stop
      for (int i = 0; i < 40; i++)
        host.other_q.push_back(send_entry(122, 8, 8, send_buffer(0, 122, 8)));
      `WAIT_UNTIL(host.other_q.size() < 36, 100, "the refused entries")
      for (int k = 0; k < 4; k++) begin
        expect_evt(event_word(SEQ_ERROR, 69, 16'h1230 + k));
        device_manual(1, 5, 16'h1230 + 16'(k), 1, 0, 0);
      end
      wait_quiet(2000, "sequence errors behind refusals");

      held_beat_new_buffer();
      expect_counters(5, 2, 40, 4, 0, 2, "after errors");
      final_checks();
    endtask

    // a segment that ends inside a beat leaves it held while other connections stream on the link
    function automatic void hold_segment(input int link, input int cport, input int count);
      device_manual(link, cport, device_seq[link * 64 + cport], count, 0, 1);
    endfunction

    function automatic void stream(input int link, input int cport, input int words);
      int conn = link * 64 + cport;
      device_plan[conn] += words;
      device_segment_words[conn] = 8;
      if (!(generate_cports[link].size() > 0 && cport inside {generate_cports[link]}))
        generate_cports[link].push_back(cport);
      generate_on[link] = 1;
    endfunction

    task automatic wait_credit(input int conn, input int words);
      `WAIT_UNTIL(credit_from_engine[conn] == longint'(words), 1000, $sformatf("credit on connection %0d", conn))
    endtask

    // the held beat of a buffer that a cut segment ended, when a new buffer is posted for its connection
    task automatic held_beat_new_buffer();
      logic [47:0] old_beat = receive_buffer(106, 0) + 48'd32;
      longint posted;
      longint taken;
      longint held_at;
      longint first_new;
      logic [31:0] strobes;
      int idle;
      map_queue_pair(40, 1, 42);
      map_queue_pair(42, 1, 43);
      write_routes();
      cfg_sync();
      post_buffer(40, 9, receive_buffer(106, 0));
      post_buffer(42, 512, receive_buffer(107, 0));
      wait_credit(106, 9);
      wait_credit(107, 512);

      // five words leave lane 0 of beat 1 held, and a cut segment of four accepted words ends the buffer
      taken = g_link[1].peer.words_to_engine;
      hold_segment(1, 42, 5);
      expect_evt(event_word(TRUNCATED, 1, 0));
      device_cut(1, 42, 1);
      stream(1, 43, 400);
      g_link[1].peer.longest_idle = 0;
      `WAIT_UNTIL(g_link[1].peer.words_to_engine >= taken + 9, 200, "the cut segment")
      wait_cycles(40);
      buffer_open[106] = 0;
      if (memory.beat_writes(old_beat, 0) != 0)
        fail("held beat written before the new buffer was posted, with the link busy");
      post_buffer(40, 16, receive_buffer(106, 1));
      `WAIT_UNTIL(host.pending() == 0 && !host.presenting, 100, "the new receive entry")
      posted = entry_accept_cycle[entries_accepted - 1];
      wait_cycles(FLUSH_PIPELINE_CYCLES + DRAIN_FLUSH_CYCLES);
      idle = g_link[1].peer.longest_idle;
      wait_credit(106, 25);
      hold_segment(1, 42, 8);
      wait_quiet(3000, "held beat and a new buffer");

      // written once with its own lane, within the entry's latency, and ahead of every beat of the new buffer
      memory.beat_write(receive_buffer(106, 1), 0, 0, first_new, strobes);
      memory.beat_write(old_beat, 0, 0, held_at, strobes);
      if (memory.beat_writes(old_beat, 0) != 1)
        fail($sformatf("held beat of a buffer ended by a cut segment written %0d times", memory.beat_writes(old_beat, 0)));
      else if (held_at < posted || held_at > posted + FLUSH_PIPELINE_CYCLES + DRAIN_FLUSH_CYCLES || held_at >= first_new)
        fail($sformatf("held beat written at %0d: entry taken at %0d, first beat of the new buffer at %0d", held_at,
                       posted, first_new));
      if (strobes != lane_strobes(0, 1))
        fail($sformatf("held beat written with strobes %h, expected lane 0", strobes));
      if (idle != 0)
        fail($sformatf("bench: link 1 had nothing to offer for %0d cycles while the beat was held", idle));
    endtask

    // resets run
    function automatic void reset_traffic(input int epoch, input int segments);
      for (int qp = 2; qp <= 8; qp += 2)
        connection_traffic(qp, 8, segments, epoch);
      generate_on = 4'h3;
    endfunction

    function automatic void reset_routes();
      map_queue_pair(2, 0, 3);
      map_queue_pair(4, 0, 4);
      map_queue_pair(6, 1, 3);
      map_queue_pair(8, 1, 4);
    endfunction

    // a configuration packet and a send entry wait on their ports for the end of the reset
    function automatic void first_cycle_accesses(output int earlier, output logic [23:0] addresses[$]);
      logic [63:0] commands [$];
      commands.push_back(cfg_read_command(REG_ID));
      commands.push_back(cfg_read_command(REG_ROUTE + 24'h80));
      commands.push_back(cfg_read_command(REG_POWER_STATUS));
      addresses = '{REG_ID, REG_ROUTE + 24'h80, REG_POWER_STATUS};
      earlier = cfg_response_segments;
      cfg_segment(commands);
      host.other_q.push_back(send_entry(2, 8, 8, send_buffer(3, 200, 8)));
    endfunction

    task automatic check_first_cycle_accesses(input int earlier, input logic [23:0] addresses[$], input string where);
      logic [31:0] data [$];
      cfg_collect(addresses, earlier, data);
      if (data[0] != ID_VALUE || data[1] != 0 || data[2][1:0] != 2'b01)
        fail($sformatf("%s: first packet reads ID %h route %h POWER_STATUS %h", where, data[0], data[1], data[2]));
      `WAIT_UNTIL(events_pending == 0, 300, "UNMAPPED after reset")
    endtask

    // test_mode bypasses the synchronizer, so wq_ready rises earlier after rst_n
    task automatic test_mode_release();
      int edges [2];
      wait_quiet(2000, "traffic before the test_mode reset");
      for (int mode = 0; mode < 2; mode++) begin
        test_mode = 1'(mode);
        core_reset_begin();
        wait_cycles(CORE_RESET_CYCLES - 1);
        core_reset_end();
        edges[mode] = 0;
        while (!wq_ready && edges[mode] < 20) begin
          @(negedge clk);
          edges[mode]++;
        end
        wait_cycles(10);
      end
      test_mode = 0;
      // two synchronizer edges, the unit's reset copy, then the ingress register
      if (edges[1] >= edges[0] || edges[0] > CORE_RESET_SYNC_EDGES + 2)
        fail($sformatf("wq_ready after rst_n: %0d edges, %0d with test_mode", edges[0], edges[1]));
      if (trace)
        $display("wq_ready after rst_n: %0d edges, %0d with test_mode", edges[0], edges[1]);
      core_reset(CORE_RESET_CYCLES);
    endtask

    task automatic test_resets();
      int earlier;
      logic [23:0] addresses [$];
      logic [65:0] words [$];
      longint taken;

      release_both();
      tap.test_logic_reset();
      reset_routes();
      bring_up(0);
      set_tx_ready(0, 60);
      reset_traffic(0, 40);
      wait_cycles(300);

      // rst_n alone in mid-traffic, with a TAP scan running across it
      fork
        tap_idcode("IDCODE across rst_n");
        begin
          wait_cycles(300);
          core_reset_begin();
          first_cycle_accesses(earlier, addresses);
          wait_cycles(CORE_RESET_CYCLES - 1);
          core_reset_end();
          check_first_cycle_accesses(earlier, addresses, "rst_n alone");
        end
      join
      reset_routes();
      bring_up(0);
      reset_traffic(1, 20);
      wait_quiet(8000, "traffic after rst_n");

      // trst_n alone in mid-traffic, cutting a scan
      reset_traffic(2, 40);
      wait_cycles(200);
      fork
        begin
          logic [63:0] out;
          tap.scan_dr(32, 64'h0, out);
        end
        begin
          repeat (12) @(negedge tck);
          tap.abort = 1;
          tap_reset(TAP_RESET_CYCLES);
          tap.abort = 0;
        end
      join
      tap_first_access("trst_n alone");
      wait_quiet(8000, "traffic across trst_n");

      // both together
      reset_traffic(3, 40);
      wait_cycles(300);
      @(negedge tck);
      trst_n = 0;
      core_reset_begin();
      if (trace)
        $display("TRACE %0d RESET tap 1", cycle);
      first_cycle_accesses(earlier, addresses);
      repeat (TAP_RESET_CYCLES) @(negedge tck);
      trst_n = 1;
      if (trace)
        $display("TRACE %0d RESET tap 0", cycle);
      core_reset_end();
      fork
        tap_first_access("both resets");
        check_first_cycle_accesses(earlier, addresses, "both resets");
      join
      reset_routes();
      bring_up(0);
      reset_traffic(4, 10);
      wait_quiet(8000, "traffic after both resets");
      held_beats_at_reset();

      // rst_n after word 4 of a nine-word segment, the stack offering the rest
      set_tx_ready(0, 50);
      queue_send(4, 8, 64, send_buffer(4, 300, 64));
      device_grant[4] = 64;
      post_buffer(2, 64, receive_buffer(3, 5));
      `WAIT_UNTIL(host.pending() == 0 && credit_from_engine[3] == posted_total[3], 1000, "credit on connection 3")
      generate_on = 4'h0;
      `WAIT_UNTIL(g_link[0].peer.offer_q.size() == 0, 1000, "link 0 idle")
      `WAIT_UNTIL(g_link[0].peer.words_from_engine > 20, 1000, "a send under way")
      device_words(0, 3, 9, 0, 0, device_seq[3], words);
      words[4][63:0] = header(6'd0, 16'd0, 4, 16'd0, 1'b0);
      words[5][63:0] = cfg_write_command(REG_ROUTE + 24'h80, 32'h1C9);
      words[6][63:0] = cfg_write_command(REG_POWER_CONTROL, 32'h2);
      words[7][63:0] = cfg_write_command(REG_ROUTE + 24'h81, 32'h1C9);
      words[8][63:0] = cfg_read_command(REG_ID);
      taken = g_link[0].peer.words_to_engine;
      offer(0, words);
      `WAIT_UNTIL(g_link[0].peer.words_to_engine == taken + 4, 500, "word 4 of the cut segment")
      core_reset_begin(0);
      first_cycle_accesses(earlier, addresses);
      wait_cycles(CORE_RESET_CYCLES - 1);
      core_reset_end();
      check_first_cycle_accesses(earlier, addresses, "rst_n inside a segment");
      set_tx_ready(0, 100);
      test_mode_release();
      reset_routes();
      bring_up(0);
      reset_traffic(5, 10);
      final_checks();
    endtask

    // transfers between tck and clk
    task automatic crossing_check(input string where);
      reset_routes();
      bring_up(0);
      reset_traffic(crossing_epoch++, 4);
      wait_quiet(4000, where);
      mbist_idle(where);
    endtask

    // the request toggle changes at the tck edge that leaves Update-DR, one tck period after the driver
    // counts Update-DR entered. rst_n falls half a clk period before clk edge number offset after that tck
    // edge (offset 1 is the first edge that can sample the toggle, 0 and below come earlier)
    task automatic core_reset_at_request(input int offset);
      realtime toggle_time = $realtime + TCK_PERIOD_NS;
      realtime edge_time;
      realtime clock_period;
      int edges;
      @(posedge clk);
      edge_time = $realtime;
      @(posedge clk);
      clock_period = $realtime - edge_time;
      edges = int'($floor((toggle_time - $realtime) / clock_period)) + 1;
      repeat (edges + offset - 2) @(posedge clk);
      core_reset(CORE_RESET_CYCLES);
      if (rst_n_fall_time <= toggle_time + (offset - 1.5) * clock_period
          || rst_n_fall_time > toggle_time + (offset - 0.5) * clock_period)
        fail($sformatf("rst_n for offset %0d fell at %0t, request toggle at %0t", offset, rst_n_fall_time, toggle_time));
    endtask

    task automatic test_crossing();
      logic [37:0] status;
      longint updates;
      longint busy_first;
      longint busy_last;
      longint moved_first;
      longint moved_last;

      release_both();
      tap.test_logic_reset();
      tap_idcode("IDCODE");
      reset_routes();
      bring_up(0);

      // MBIST, then rst_n alone, then trst_n alone
      mbist_start(12'h001, 1'b0);
      mbist_wait(20000, status, busy_first, busy_last, moved_first, moved_last);
      if (status[11:0] != 0 || status[23:12] != 0)
        fail($sformatf("MBIST of macro 0: status %h", status));
      core_reset(CORE_RESET_CYCLES);
      crossing_check("rst_n after MBIST");
      reset_traffic(crossing_epoch++, 30);
      wait_cycles(100);
      tap_reset(TAP_RESET_CYCLES);
      tap_first_access("trst_n after MBIST");
      wait_quiet(4000, "traffic across trst_n after MBIST");
      mbist_idle("trst_n after MBIST");
      crossing_check("trst_n after MBIST");

      // rst_n in each clk cycle of the start request crossing, from 5 edges before the toggle to 20 after
      for (int offset = -5; offset <= 20; offset++) begin
        updates = tap.dr_updates;
        fork
          mbist_start(12'h001, 1'b0);
          begin
            wait (tap.dr_updates != updates);
            core_reset_at_request(offset);
          end
        join
        wait_cycles(2000);
        mbist_status(status);
        if (status[25])
          mbist_wait(20000, status, busy_first, busy_last, moved_first, moved_last);
        // a run cut by the reset, or a command taken in reset, reports its macro untested
        if (!status[24] || status[11:0] != 0 || status[23:13] != 0)
          fail($sformatf("rst_n at offset %0d: MBIST status %h", offset, status));
        core_reset(CORE_RESET_CYCLES);
        crossing_check($sformatf("rst_n at offset %0d", offset));
      end

      // trst_n in each tck cycle of the request and its acknowledge
      for (int offset = 0; offset < 6; offset++) begin
        updates = tap.dr_updates;
        fork
          mbist_start(12'h001, 1'b0);
          begin
            wait (tap.dr_updates != updates);
            repeat (offset) @(negedge tck);
            tap_reset(TAP_RESET_CYCLES);
          end
        join
        tap_first_access($sformatf("trst_n at offset %0d", offset));
        wait_cycles(2000);
        mbist_status(status);
        if (status[25])
          mbist_wait(20000, status, busy_first, busy_last, moved_first, moved_last);
        if (status[11:0] != 0 || status[23:13] != 0)
          fail($sformatf("trst_n at offset %0d: MBIST status %h", offset, status));
        core_reset(CORE_RESET_CYCLES);
        crossing_check($sformatf("trst_n at offset %0d", offset));
      end
      final_checks();
    endtask

    // power
    function automatic void background(input int epoch);
      for (int qp = 2; qp <= 8; qp += 2)
        connection_traffic(qp, 8, 150, epoch);
      generate_on[1:0] = 2'b11;
      set_gap(0, 40);
      set_gap(1, 40);
      set_tx_ready(0, 70);
      set_tx_ready(1, 70);
    endfunction

    function automatic void strip_checks(input logic on);
      link_armed[3:2] = {on, on};
    endfunction

    task automatic wait_rail(input logic up);
      `WAIT_UNTIL(regulator.rail_up == up && (up || !pwr_sw_good), 2000, up ? "the rail to rise" : "the rail to fall")
      g_link[2].peer.powered = up;
      g_link[3].peer.powered = up;
    endtask

    // a timed-out power-down whose links can empty after the abort is isolated within the timeout and a margin
    task automatic power_down(input int limit, output logic [31:0] status, input int timeout = -1);
      longint start = cycle;
      link_state[2] = LINK_GOING_OFF;
      link_state[3] = LINK_GOING_OFF;
      cfg_write(REG_POWER_CONTROL, 32'h1);
      do begin
        wait_cycles(8);
        power_status(status);
        if (status[1])
          grants_stopped[3:2] = 2'b11;
        if (cycle - start > limit)
          fatal($sformatf("power-down did not finish, POWER_STATUS %h", status));
      end while (status[1] || !status[0]);
      if (!pwr_sw_ready)
        fail("pwr_sw_ready low after power-down");
      if (timeout >= 0 && ready_rise_cycle - start > timeout + ABORT_MARGIN_CYCLES)
        fail($sformatf("isolated %0d cycles after a power-down write with DRAIN_TIMEOUT %0d and nothing left after the abort",
                       ready_rise_cycle - start, timeout));
      wait_cycles(40);
      resolve_refusals();
      link_state[2] = LINK_OFF_STATE;
      link_state[3] = LINK_OFF_STATE;
      generate_on[3:2] = 2'b00;
      strip_checks(0);
    endtask

    task automatic power_up();
      grants_stopped[3:2] = 2'b00;
      fork
        strip_power(1, 3000);
        wait_rail(1);
      join
      strip_checks(1);
    endtask

    task automatic test_power();
      logic [31:0] status;
      int switch_offs;
      release_both();
      reset_routes();
      map_queue_pair(20, 2, 5);
      map_queue_pair(22, 2, 6);
      map_queue_pair(24, 2, 7);
      map_queue_pair(26, 3, 5);
      map_queue_pair(28, 3, 6);
      write_routes();
      cfg_sync();
      cut_power_ups();
      switch_offs = regulator.switch_offs;
      power_up();
      background(0);

      // exhausted buffer, sends short of credit, entries at the lookup
      post_buffer(20, 16, receive_buffer(133, 0));
      device_plan[133] = 16;
      generate_cports[2].push_back(5);
      device_grant[134] = 16;
      generate_cports[2].push_back(6);
      device_grant[197] = 128;
      generate_cports[3].push_back(5);
      generate_on[3:2] = 2'b11;
      queue_send(22, 8, 64, send_buffer(134, 0, 64));
      `WAIT_UNTIL(tx_expect_q[134].size() == 6 && device_plan[133] == 0 && credit_to_engine[197] == 128, 2000,
                  "two segments of the long send")
      wait_cycles(10);
      held_beats_before_drain();
      fork
        power_down(6000, status);
        begin
          // sends for link 3 across the moment the write takes effect, offered whatever wq_space says
          for (int i = 0; i < 16; i++) begin
            host.other_q.push_back(send_entry(26, 8, 8, send_buffer(197, i, 8)));
            wait_cycles(3);
          end
          `WAIT_UNTIL(grants_stopped[2], 2000, "the power-down under way")
          post_buffer(24, 32, receive_buffer(135, 0));
          wait_cycles(30);
          device_grant[134] = 48;
        end
      join
      if (status[2])
        fail($sformatf("power-down timed out, POWER_STATUS %h", status));
      if (tx_expect_q[134].size() != 0)
        fail($sformatf("%0d segments of the long send left at isolation", tx_expect_q[134].size()));
      for (int i = 0; i < 16; i++)
        if (!memory.word_written(receive_buffer(133, 0) + 48'(8 * i)))
          fail("exhausted buffer not drained before isolation");
      held_beats_drained();

      // off, with links 0 and 1 running
      wait_rail(0);
      host.other_q.push_back(send_entry(20, 8, 8, send_buffer(133, 0, 8)));
      wait_cycles(300);

      // on, then a quick off, on, off, the power-up asked while the rail still falls
      power_up();
      if (regulator.switch_offs == switch_offs)
        fail("strip powered up without the rail going down");
      wait_cycles(50);
      regulator.off_cycles = 400;
      switch_offs = regulator.switch_offs;
      power_down(3000, status);
      if (regulator.rail_up || !pwr_sw_good)
        fail("rail no longer falling when the quick power-up is asked");
      power_up();
      if (regulator.switch_offs == switch_offs)
        fail("quick power-up finished without the rail going down");
      regulator.off_cycles = 40;
      wait_cycles(20);
      power_down(3000, status);
      wait_rail(0);

      // rst_n alone with the rail off
      core_reset(CORE_RESET_CYCLES);
      reset_routes();
      map_queue_pair(28, 3, 6);
      write_routes();
      cfg_sync();
      power_status(status);
      if (!status[0] || status[3])
        fail($sformatf("after rst_n with the rail off POWER_STATUS reads %h", status));
      power_up();
      background(1);
      held_beats_before_abort();

      // a send that never gets credit runs into the timeout
      cfg_write(REG_DRAIN_TIMEOUT, 300);
      queue_send(28, 8, 16, send_buffer(198, 0, 16));
      wait_cycles(60);
      expect_evt(event_word(ABORTED, 198, 16));
      power_down(3000, status, 300);
      if (!status[2])
        fail($sformatf("power-down with a stuck send did not time out, POWER_STATUS %h", status));
      held_beats_aborted();
      wait_quiet(8000, "abort");
      cfg_expect(REG_ABORTS, 1, "ABORTS");
      wait_rail(0);
      power_faults();
      stop_traffic();
      final_checks();
    endtask

    // beats held in link 1's drain at rst_n are discarded: written neither before the reset, with the link busy,
    // nor after it
    task automatic held_beats_at_reset();
      logic [47:0] held [2];
      longint since = cycle;
      longint reset_at;
      held[0] = receive_buffer(74, 7) + 48'd32;
      held[1] = receive_buffer(75, 7) + 48'd32;
      map_queue_pair(10, 1, 10);
      map_queue_pair(12, 1, 11);
      map_queue_pair(14, 1, 12);
      write_routes();
      cfg_sync();
      post_buffer(10, 64, receive_buffer(74, 7));
      post_buffer(12, 64, receive_buffer(75, 7));
      post_buffer(14, 512, receive_buffer(76, 7));
      wait_credit(74, 64);
      wait_credit(75, 64);
      wait_credit(76, 512);
      hold_segment(1, 10, 5);
      hold_segment(1, 11, 6);
      stream(1, 12, 400);
      wait_cycles(80);
      for (int i = 0; i < 2; i++)
        if (memory.beat_writes(held[i], since) != 0)
          fail($sformatf("beat of connection %0d written before the reset, with the link busy", 74 + i));
      if (device_plan[76] == 0)
        fail("bench: link 1 quiet before the reset");
      reset_at = cycle;
      core_reset_begin();
      wait_cycles(CORE_RESET_CYCLES - 1);
      core_reset_end();
      wait_cycles(200);
      for (int i = 0; i < 2; i++)
        if (memory.beat_writes(held[i], reset_at) != 0)
          fail($sformatf("beat of connection %0d held at a reset was written", 74 + i));
      reset_routes();
      bring_up(0);
    endtask

    // beats held in link 2's drain when a power-down starts are written before isolation. Connections 152 and 153
    // end a segment inside a beat, and 154 streams until the receive step closes the port, so that the link never
    // goes quiet before it
    task automatic held_beats_before_drain();
      map_queue_pair(80, 2, 24);
      map_queue_pair(82, 2, 25);
      map_queue_pair(84, 2, 26);
      write_routes();
      cfg_sync();
      post_buffer(80, 64, receive_buffer(152, 0));
      post_buffer(82, 64, receive_buffer(153, 0));
      post_buffer(84, 1024, receive_buffer(154, 0));
      wait_credit(152, 64);
      wait_credit(153, 64);
      wait_credit(154, 1024);
      hold_segment(2, 24, 5);
      hold_segment(2, 25, 6);
      stream(2, 26, 1024);
      wait_cycles(40);
      if (memory.beat_writes(receive_buffer(152, 0) + 48'd32, 0) != 0
          || memory.beat_writes(receive_buffer(153, 0) + 48'd32, 0) != 0)
        fail("held beats written before the power-down, with link 2 busy");
    endtask

    // the streaming connection's words that the stack still holds were never taken; every word taken is written
    task automatic held_beats_drained();
      int untaken = 0;
      logic [47:0] taken_end;
      for (int i = 0; i < 5; i++)
        if (!memory.word_written(receive_buffer(152, 0) + 48'(8 * i)))
          fail($sformatf("word %0d of connection 152 not written before isolation", i));
      for (int i = 0; i < 6; i++)
        if (!memory.word_written(receive_buffer(153, 0) + 48'(8 * i)))
          fail($sformatf("word %0d of connection 153 not written before isolation", i));
      foreach (g_link[2].peer.offer_q[i])
        if (!g_link[2].peer.offer_q[i][65])
          untaken++;
      taken_end = buffer_next[154] - 48'(8 * untaken);
      if (device_plan[154] == 0 && untaken == 0)
        fail("bench: connection 154 stopped before the receive step");
      for (logic [47:0] address = receive_buffer(154, 0); address < taken_end; address += 8)
        if (!memory.word_written(address)) begin
          fail($sformatf("word %h of connection 154 taken but not written before isolation", address));
          break;
        end
      memory.forget_range(taken_end, untaken);
      g_link[2].peer.offer_q = {};
      device_plan[154] = 0;
    endtask

    // beats held in link 2's drain when the drain timeout raises abort are discarded and never written.
    // Connection 150 streams through the timeout, so that the link does not go quiet before the abort
    task automatic held_beats_before_abort();
      map_queue_pair(60, 2, 20);
      map_queue_pair(62, 2, 21);
      map_queue_pair(64, 2, 22);
      write_routes();
      cfg_sync();
      post_buffer(60, 64, receive_buffer(148, 0));
      post_buffer(62, 64, receive_buffer(149, 0));
      post_buffer(64, 1024, receive_buffer(150, 0));
      wait_credit(148, 64);
      wait_credit(149, 64);
      wait_credit(150, 1024);
      hold_segment(2, 20, 5);
      hold_segment(2, 21, 6);
      stream(2, 22, 1024);
    endtask

    task automatic held_beats_aborted();
      if (memory.beat_writes(receive_buffer(148, 0) + 48'd32, 0) != 0
          || memory.beat_writes(receive_buffer(149, 0) + 48'd32, 0) != 0)
        fail("beats held on link 2 at the abort were written");
      if (device_plan[150] == 0)
        fail("bench: connection 150 stopped before the abort");
      memory.forget_link(2'd2);
      g_link[2].peer.offer_q = {};
      device_plan[150] = 0;
    endtask

    // the rail fails without a power-down
    // the stacks on the rail go quiet, and their outputs float once the clamps have had time to close
    task automatic lose_rail();
      rail_lost_cycle = cycle;
      regulator.fault = 1;
      regulator.set_rail(0);
      g_link[2].peer.offer_q = {};
      g_link[3].peer.offer_q = {};
      wait_cycles(4);
      g_link[2].peer.powered = 0;
      g_link[3].peer.powered = 0;
      strip_checks(0);
      link_state[2] = LINK_OFF_STATE;
      link_state[3] = LINK_OFF_STATE;
      generate_on[3:2] = 2'b00;
    endtask

    task automatic wait_isolated(input int limit, output logic [31:0] status);
      longint start = cycle;
      do begin
        wait_cycles(8);
        power_status(status);
        if (cycle - start > limit)
          fatal($sformatf("strip not isolated, POWER_STATUS %h", status));
      end while (status[1] || !status[0]);
      if (!pwr_sw_ready)
        fail("pwr_sw_ready low with the strip isolated");
    endtask

    // a power-up cut by a power-down in the reset hold (rail already up) and in the rail wait (rail falling)
    task automatic cut_power_ups();
      logic [31:0] status;
      logic [63:0] commands [$];
      strip_closed = 1;
      for (int round = 0; round < 2; round++) begin
        commands = '{cfg_write_command(REG_POWER_CONTROL, 32'h2), cfg_write_command(REG_POWER_CONTROL, 32'h1)};
        cfg_segment(commands);
        cfg_sync();
        wait_isolated(500, status);
        if (status[2])
          fail($sformatf("power-up cut by a power-down: POWER_STATUS %h", status));
        wait_cycles(20);
      end
      wait_rail(0);
      strip_closed = 0;
    endtask

    // the sequence goes straight to the clamps, with no abort
    task automatic rail_lost_in_drain(input int after);
      logic [31:0] status;
      link_state[2] = LINK_GOING_OFF;
      link_state[3] = LINK_GOING_OFF;
      cfg_write(REG_POWER_CONTROL, 32'h1);
      do begin
        wait_cycles(8);
        power_status(status);
      end while (!status[1]);
      wait_cycles(after);
      lose_rail();
      wait_isolated(500, status);
      if (status[2])
        fail($sformatf("rail lost in the drain reported as a timeout, POWER_STATUS %h", status));
    endtask

    // drain timeouts and rail failures, on connections that the run has not used
    task automatic power_faults();
      logic [31:0] status;
      logic [65:0] words [$];
      int tag;
      int dropped;
      map_queue_pair(40, 2, 10);
      map_queue_pair(42, 2, 11);
      map_queue_pair(44, 3, 10);
      map_queue_pair(46, 3, 11);
      map_queue_pair(48, 2, 12);
      map_queue_pair(1, 2, 5);
      map_queue_pair(3, 2, 6);
      write_routes();
      cfg_sync();

      // sends cut in the port stage when the drain timeout hits, in the middle of a segment and at the last word
      power_up();
      device_grant[202] = 64;
      generate_cports[3].push_back(10);
      generate_on[3] = 1;
      `WAIT_UNTIL(credit_to_engine[202] == 64, 500, "credit on connection 202")
      cfg_write(REG_DRAIN_TIMEOUT, 200);
      for (int round = 0; round < 2; round++) begin
        int words = round == 0 ? 32 : 16;
        int taken = round == 0 ? 11 : 14;
        if (round == 1) begin
          power_up();
          context_write(202, 0, tx_seq[202]);
          context_write(202, 1, 16'd48);
          cfg_sync();
        end
        set_tx_hold(3, g_link[3].peer.words_from_engine + taken + 2);
        queue_send(44, 8, words, send_buffer(202, round, words));
        `WAIT_UNTIL(g_link[3].peer.words_from_engine == g_link[3].peer.tx_hold_at, 500, "the send held by the stack")
        wait_cycles(20);
        // the two words in the full port stage behind the held stack are not sent
        expect_evt(event_word(ABORTED, 202, words - taken));
        power_down(3000, status);
        if (!status[2])
          fail($sformatf("power-down with a held send did not time out, POWER_STATUS %h", status));
        flush_link(3);
        set_tx_hold(3, -1);
        cfg_expect(REG_ABORTS, 1, "ABORTS after a held send");
        wait_rail(0);
      end

      // Link 2's stack holds a long send after its first segment and the header of its second. Then it holds
      // the last two words of a send, and takes the first of them once the send queued behind has its header
      // waiting, so that the port stage ends with words of both sends.
      for (int round = 0; round < 2; round++) begin
        power_up();
        if (round == 0) begin
          context_write(133, 1, 16'd391);
        end else begin
          context_write(133, 0, tx_seq[133]);
          context_write(133, 1, 16'd16);
          context_write(134, 1, 16'd16);
        end
        cfg_sync();
        set_tx_hold(2, g_link[2].peer.words_from_engine + 16);
        if (round == 0) begin
          queue_send(1, 14, 391, send_buffer(133, 0, 391));
        end else begin
          queue_send(1, 8, 16, send_buffer(133, 1, 16));
          queue_send(3, 8, 16, send_buffer(134, 0, 16));
        end
        `WAIT_UNTIL(g_link[2].peer.words_from_engine == g_link[2].peer.tx_hold_at, 500, "the sends held by link 2's stack")
        wait_cycles(20);
        if (round == 0) begin
          expect_evt(event_word(ABORTED, 133, 377));
        end else begin
          set_tx_hold(2, g_link[2].peer.tx_hold_at + 1);
          `WAIT_UNTIL(g_link[2].peer.words_from_engine == g_link[2].peer.tx_hold_at, 100, "the word before the last")
          wait_cycles(20);
          expect_evt(event_word(ABORTED, 133, 1));
          expect_evt(event_word(ABORTED, 134, 16));
        end
        power_down(3000, status);
        if (!status[2])
          fail($sformatf("power-down with sends held on link 2 did not time out, POWER_STATUS %h", status));
        flush_link(2);
        set_tx_hold(2, -1);
        cfg_expect(REG_ABORTS, 1, "ABORTS after sends held on link 2");
        wait_rail(0);
      end

      // a received segment that never ends holds the receive step until the timeout
      power_up();
      post_buffer(40, 32, receive_buffer(138, 0));
      `WAIT_UNTIL(credit_from_engine[138] == 32, 500, "credit on connection 138")
      device_words(2, 138, 8, 0, 0, device_seq[138], words);
      words = words[0:3];
      offer(2, words);
      tolerate_evt(event_word(TRUNCATED, 2, 0), 1);
      `WAIT_UNTIL(g_link[2].peer.offer_q.size() == 0, 200, "the unfinished segment")
      power_down(3000, status, 200);
      if (!status[2])
        fail($sformatf("power-down with an unfinished segment did not time out, POWER_STATUS %h", status));
      cfg_expect(REG_ABORTS, 1, "ABORTS after an unfinished segment");
      wait_rail(0);

      // sends without credit fill link 2's queue and the push stage, so the ingress step times out
      power_up();
      link_state[2] = LINK_GOING_OFF;
      for (int i = 0; i < 16; i++)
        host.other_q.push_back(send_entry(42, 8, 8, send_buffer(139, i, 8)));
      tolerate_evt(event_word(ABORTED, 139, 8), 16);
      begin
        int left = host.other_q.size();
        longint still = cycle;
        while (cycle - still < 60) begin
          wait_cycles(1);
          if (host.other_q.size() != left) begin
            left = host.other_q.size();
            still = cycle;
          end
          if (left == 0)
            fatal("sixteen sends for a link without credit all taken");
        end
      end
      power_down(3000, status, 200);
      if (!status[2])
        fail($sformatf("power-down with a full link queue did not time out, POWER_STATUS %h", status));
      if (tx_expect_q[139].size() != 0)
        fail($sformatf("%0d segments for connection 139 neither aborted nor refused", tx_expect_q[139].size()));
      cfg_expect(REG_ABORTS, 1, "ABORTS after a full link queue");
      wait_rail(0);
      timeout_zero();

      // the rail lost in each cycle from the rail wait to the powered step
      for (int offset = 0; offset < 16; offset++) begin
        cfg_write(REG_POWER_CONTROL, 32'h2);
        `WAIT_UNTIL(regulator.rail_up, 500, "the rail to rise")
        g_link[2].peer.powered = 1;
        g_link[3].peer.powered = 1;
        wait_cycles(offset);
        lose_rail();
        wait_isolated(500, status);
        regulator.fault = 0;
      end
      power_up();

      // the rail lost in the receive step, with a segment that never ends
      post_buffer(48, 32, receive_buffer(140, 0));
      `WAIT_UNTIL(credit_from_engine[140] == 32, 500, "credit on connection 140")
      device_words(2, 140, 8, 0, 0, 16'h0000, words);
      words = words[0:3];
      offer(2, words);
      `WAIT_UNTIL(g_link[2].peer.offer_q.size() == 0, 200, "the unfinished segment")
      cfg_write(REG_DRAIN_TIMEOUT, 4096);
      rail_lost_in_drain(100);
      regulator.fault = 0;

      // the rail lost in the sends step, with a send waiting for credit on link 3
      power_up();
      queue_send(46, 8, 16, send_buffer(203, 0, 16));
      `WAIT_UNTIL(host.pending() == 0, 200, "the send without credit")
      wait_cycles(60);
      rail_lost_in_drain(20);
      tag = int'(tx_expect_q[203][0].tag);
      drop_entry_segments(203, tag, dropped);
      unexpect_evt(event_word(SEND_DONE, 203, 0));
      cfg_expect(REG_ABORTS, 0, "ABORTS after a rail lost in the drain");

      // the rail lost with the strip powered and a send for link 2 in the push stage
      regulator.fault = 0;
      power_up();
      rail_lost_behind_held_stack();

      // the rail lost in the ingress step, with sends for link 2 from a host that ignores wq_space. The send
      // that waits in the push stage is refused, so the sends behind it are taken and refused too
      regulator.fault = 0;
      power_up();
      for (int i = 0; i < 16; i++)
        host.other_q.push_back(send_entry(42, 8, 8, send_buffer(139, 16 + i, 8)));
      link_state[2] = LINK_GOING_OFF;
      `WAIT_UNTIL(host.other_q.size() < 12, 200, "sends for link 2")
      wait_cycles(60);
      rail_lost_in_drain(100);
      `WAIT_UNTIL(host.other_q.size() == 0 && !host.presenting, 100, "the sends behind the one in the push stage")
      drop_sends_lost_with_rail();
      regulator.fault = 0;
      power_up();
    endtask

    // sends that the failing rail took with link 2 end without an event, and the youngest were refused
    function automatic void drop_sends_lost_with_rail();
      foreach (refused_count[qp])
        for (int i = maybe_refused_qp.size() - 1; i >= 0 && refused_count[qp] > 0; i--)
          if (maybe_refused_qp[i] == qp) begin
            drop_refused(i);
            refused_count[qp]--;
          end
      refused_count.delete();
      for (int i = maybe_refused_tag.size() - 1; i >= 0; i--) begin
        tolerate_event[event_word(LINK_OFF, maybe_refused_qp[i], entry_link[maybe_refused_tag[i]])]--;
        drop_refused(i);
      end
    endfunction

    // the rail lost with the strip powered while a send for link 2 waits in the push stage for a queue that the
    // stack keeps full. That send and the one behind it in the accept stage are refused with LINK_OFF, and
    // entries for links 0 and 1 offered after the failure are taken
    task automatic rail_lost_behind_held_stack();
      logic [31:0] status;
      logic [31:0] refusal = event_word(LINK_OFF, 54, 2);
      map_queue_pair(54, 2, 14);
      map_queue_pair(56, 0, 30);
      map_queue_pair(58, 1, 30);
      write_routes();
      cfg_sync();
      device_grant[142] = 256;
      generate_cports[2].push_back(14);
      generate_on[2] = 1;
      device_grant[30] = 32;
      generate_cports[0].push_back(30);
      `WAIT_UNTIL(credit_to_engine[142] == 256 && credit_to_engine[30] == 32, 500, "credit on connections 30 and 142")
      set_tx_ready(2, 0);
      for (int i = 0; i < 16; i++)
        host.other_q.push_back(send_entry(54, 8, 8, send_buffer(142, i, 8)));
      // the rail fails 20 cycles after wq_ready has fallen for good
      begin
        longint start = cycle;
        longint low_since = cycle;
        while (cycle - low_since < 20) begin
          wait_cycles(1);
          if (wq_ready || host.other_q.size() == 16)
            low_since = cycle;
          if (cycle - start > 500)
            fatal("wq_ready never held low by the sends for link 2");
        end
      end
      while (host.other_q.size() > 1)
        void'(host.other_q.pop_back());
      expect_evt(refusal);
      expect_evt(refusal);
      link_state[2] = LINK_OFF_STATE;
      lose_rail();
      for (int i = 0; i < 4; i++)
        host.other_q.push_back(send_entry(56, 8, 8, send_buffer(30, i, 8)));
      for (int i = 0; i < 4; i++)
        host.other_q.push_back(receive_entry(58, 8, receive_buffer(94, i)));
      `WAIT_UNTIL(host.other_q.size() == 0 && !host.presenting, 200, "entries for links 0 and 1 behind the send for link 2")
      // the peer fills the buffer only once the last three posts have met it open
      `WAIT_UNTIL(expect_event[event_word(RECV_BUSY, 94, 0)] == 0, 100, "RECV_BUSY for the posts behind the open buffer")
      device_plan[94] = 8;
      generate_cports[1].push_back(30);
      `WAIT_UNTIL(expect_event[refusal] == 0, 100, "LINK_OFF for the sends left in the ingress")
      wait_isolated(500, status);
      if (status[2])
        fail($sformatf("rail lost with the strip powered reported as a timeout, POWER_STATUS %h", status));
      while (tx_expect_q[142].size() > 0) begin
        int words;
        drop_entry_segments(142, int'(tx_expect_q[142][0].tag), words);
        unexpect_evt(event_word(SEND_DONE, 142, 0));
      end
      set_tx_ready(2, 100);
    endtask

    // DRAIN_TIMEOUT 0 with sends in flight on links 2 and 3 and link 2's queue filled under wq_space: every send
    // is aborted, and pwr_sw_ready rises no sooner than the minimum after the write
    task automatic timeout_zero();
      logic [31:0] status;
      longint start;
      longint words_before;
      longint taken_at = 0;
      int queued;
      power_up();
      map_queue_pair(50, 2, 13);
      map_queue_pair(52, 3, 13);
      write_routes();
      cfg_sync();
      device_grant[141] = 512;
      device_grant[205] = 512;
      generate_cports[2].push_back(13);
      generate_cports[3].push_back(13);
      generate_on[3:2] = 2'b11;
      `WAIT_UNTIL(credit_to_engine[141] == 512 && credit_to_engine[205] == 512, 500, "credit on connections 141 and 205")
      cfg_write(REG_DRAIN_TIMEOUT, 0);
      cfg_sync();
      start = cycle;
      host.other_q.push_back(send_entry(50, 7, 200, send_buffer(141, 0, 200)));
      `WAIT_UNTIL(host.other_q.size() == 0 && !host.presenting, 100, "the long send for link 2")
      wait_cycles(4);
      for (int i = 0; i < 12; i++)
        queue_send(50, 8, 30, send_buffer(141, 8 + i, 30));
      `WAIT_UNTIL(host.send_q[2].size() > 0 && !host.presenting && !wq_space[2], 100, "a send held back by wq_space")
      queued = 12 - host.send_q[2].size();
      host.send_q[2] = {};
      host.other_q.push_back(send_entry(52, 9, 200, send_buffer(205, 0, 200)));
      aborts_allowed[141] = 1 + queued;
      aborts_allowed[205] = 1;
      `WAIT_UNTIL(cycle - start >= 60, 100, "60 cycles of the sends")
      words_before = g_link[0].peer.words_to_engine;
      fork
        power_down(3000, status);
        begin
          `WAIT_UNTIL(g_link[0].peer.words_to_engine >= words_before + 2, 200, "the power-down write")
          taken_at = cycle;
        end
      join
      if (!status[2])
        fail($sformatf("power-down with DRAIN_TIMEOUT 0 did not time out, POWER_STATUS %h", status));
      if (tx_expect_q[141].size() != 0 || tx_expect_q[205].size() != 0)
        fail($sformatf("DRAIN_TIMEOUT 0: %0d segments of connection 141 and %0d of 205 neither sent nor aborted",
                       tx_expect_q[141].size(), tx_expect_q[205].size()));
      if (ready_rise_cycle - taken_at < POWER_DOWN_MIN_EDGES)
        fail($sformatf("pwr_sw_ready rose %0d cycles after the power-down write was taken with DRAIN_TIMEOUT 0",
                       ready_rise_cycle - taken_at));
      flush_link(2);
      flush_link(3);
      aborts_allowed.delete();
      cfg_expect(REG_ABORTS, 1, "ABORTS with DRAIN_TIMEOUT 0");
      wait_rail(0);
    endtask

    // MBIST run
    // entries offered during the run must wait for its end
    task automatic mbist_run(input logic [11:0] select, input logic power_first, input logic [11:0] untested,
                             input string where);
      logic [37:0] status;
      longint busy_first;
      longint busy_last;
      longint moved_first;
      longint moved_last;
      longint start;
      longint length = 0;
      for (int macro = 0; macro < 12; macro++)
        if (select[macro] && !untested[macro])
          length += macro < 4 ? MARCH_CYCLES_PER_ROW * 128 : MARCH_CYCLES_PER_ROW * 256;
      mbist_start(select, power_first);
      start = cycle;
      mbist_busy_command(select, power_first);
      host.other_q.push_back(send_entry(201, 8, 8, send_buffer(0, 201, 8)));
      device_manual(1, 5, 16'h0000, 0, 16'h0001, 1'b1);
      mbist_wait(120000, status, busy_first, busy_last, moved_first, moved_last);
      if (status[11:0] != (faulty_macros & select & ~untested) || status[23:12] != untested)
        fail($sformatf("%s: fail %h untested %h, expected fail %h untested %h", where, status[11:0], status[23:12],
                       faulty_macros & select & ~untested, untested));
      // every row of every tested macro takes its March cycles, so the run can end neither sooner nor much later
      if (trace)
        $display("MBIST %s: busy at %0d, done at %0d cycles after the command, March length %0d", where,
                 busy_last - start, status_capture_cycle - start, length);
      if (status_capture_cycle - start < length - MARCH_START_CYCLES)
        fail($sformatf("%s: MBIST done %0d cycles after the command, the March of the tested macros takes %0d", where,
                       status_capture_cycle - start, length));
      if (busy_last - start > length + length / 20)
        fail($sformatf("%s: MBIST still busy %0d cycles after the command, the March of the tested macros takes %0d",
                       where, busy_last - start, length));
      if (busy_first == busy_last)
        fail($sformatf("%s: MBIST seen busy in fewer than two status scans", where));
      if (moved_last != moved_first)
        fail($sformatf("%s: %0d transfers on functional ports while MBIST ran", where, moved_last - moved_first));
    endtask

    task automatic mbist_traffic(input int epoch);
      reset_routes();
      bring_up(0);
      reset_traffic(epoch, 6);
      wait_quiet(4000, "traffic after MBIST");
    endtask

    task automatic test_mbist();
      logic [63:0] out;
      logic [3:0] captured;
      logic [37:0] status;
      longint busy_first;
      longint busy_last;
      longint moved_first;
      longint moved_last;
      release_both();

      // identification and bypass
      tap_first_access("first scan");
      tap.scan_ir(IR_BYPASS, captured);
      if (captured[1:0] != 2'b01)
        fail($sformatf("IR capture %b", captured));
      tap.scan_dr(9, 64'h1A5, out);
      if (out[8:0] != 9'h14A)
        fail($sformatf("BYPASS returns %h for %h", out[8:0], 9'h1A5));
      tap_idcode("IDCODE instruction");
      tap_walk();

      // strip on
      reset_routes();
      bring_up(1);
      mbist_traffic(0);
      mbist_run(12'hFFF, 1'b0, 12'h000, "strip on");
      core_reset(CORE_RESET_CYCLES);
      mbist_idle("rst_n after MBIST");
      mbist_traffic(1);

      // strip isolated
      mbist_run(12'hFFF, 1'b0, 12'hF00, "strip isolated");
      core_reset(CORE_RESET_CYCLES);
      mbist_traffic(2);

      // strip isolated, powered up by the command
      mbist_run(12'hFFF, 1'b1, 12'h000, "power up first");
      core_reset(CORE_RESET_CYCLES);
      mbist_traffic(3);
      tap_reset(TAP_RESET_CYCLES);
      tap_first_access("trst_n after MBIST");
      mbist_idle("trst_n after MBIST");
      mbist_traffic(4);

      // the rail lost while MBIST tests the strip macros it powered up: macro 8 is done, 10 and 11 untested
      mbist_start(12'hF00, 1'b1);
      wait_cycles(5000);
      lose_rail();
      mbist_wait(20000, status, busy_first, busy_last, moved_first, moved_last);
      if (status[11:0] != 0 || status[23:22] != 2'b11 || status[20] || status[19:12] != 0)
        fail($sformatf("rail lost during MBIST: fail %h untested %h", status[11:0], status[23:12]));
      regulator.fault = 0;
      core_reset(CORE_RESET_CYCLES);
      mbist_traffic(5);
      final_checks();
    endtask

    // credit held back by the device
    task automatic test_credit();
      longint start;
      logic [23:0] addresses [$];
      logic [31:0] data [$];
      release_both();
      map_queue_pair(40, 0, 7);
      map_queue_pair(42, 1, 7);
      map_queue_pair(44, 2, 7);
      map_queue_pair(46, 3, 7);
      bring_up(1);
      for (int link = 1; link < 4; link++) begin
        device_grant[link * 64 + 7] = 16;
        generate_cports[link].push_back(7);
      end
      generate_cports[0].push_back(7);
      grant_in_data_only[7] = 1;
      generate_on = 4'hF;
      `WAIT_UNTIL(credit_to_engine[71] == 16 && credit_to_engine[135] == 16 && credit_to_engine[199] == 16, 1000,
                  "credit on links 1 to 3")

      // sends without credit, obeying wq_space, until the host holds one back
      host.longest_wait = 0;
      sends_only_from = cycle;
      sends_only_to = watchdog_cycles;
      for (int s = 0; s < 12; s++)
        queue_send(40, 8, 8, send_buffer(7, s, 8));
      `WAIT_UNTIL(host.send_q[0].size() > 0 && !host.presenting && !wq_space[0], 200, "a send held back by wq_space")
      wait_cycles(20);
      sends_only_to = cycle;
      if (host.send_q[0].size() == 0)
        fail("wq_space let every send of a connection without credit in");

      // a receive entry and entries on the other links all get through
      post_buffer(40, 96, receive_buffer(7, 0));
      for (int link = 1; link < 4; link++)
        queue_send(40 + 2 * link, 8, 16, send_buffer(link * 64 + 7, 0, 16));
      `WAIT_UNTIL(host.other_q.size() == 0 && host.send_q[1].size() == 0 && host.send_q[2].size() == 0
                  && host.send_q[3].size() == 0, 200, "entries behind the stuck sends")
      if (host.longest_wait > 16)
        fail($sformatf("an entry obeying wq_space waited %0d cycles", host.longest_wait));
      `WAIT_UNTIL(tx_expect_q[71].size() == 0 && tx_expect_q[135].size() == 0 && tx_expect_q[199].size() == 0, 500,
                  "sends on links 1 to 3")

      // credit arrives in the header of a data segment
      `WAIT_UNTIL(credit_from_engine[7] == 96, 500, "credit for the posted buffer")
      device_plan[7] = 96;
      device_grant[7] = 96;
      wait_quiet(3000, "sends after credit");

      // on every link: a segment cut by the next first, one whose last comes early, one whose last is missing,
      // a sequence error and a credit error, then a whole segment
      map_queue_pair(48, 0, 8);
      write_routes();
      cfg_sync();
      for (int link = 0; link < 4; link++)
        post_buffer(link == 0 ? 48 : 40 + 2 * link, 32, receive_buffer(link * 64 + 8 - (link == 0 ? 0 : 1), 1));
      `WAIT_UNTIL(credit_from_engine[8] == 32 && credit_from_engine[71] == 32 && credit_from_engine[135] == 32
                  && credit_from_engine[199] == 32, 1000, "credit for the malformed segments")
      generate_on = 4'h0;
      for (int link = 0; link < 4; link++) begin
        int cport = link == 0 ? 8 : 7;
        int conn = link * 64 + cport;
        for (int kind = 0; kind < 3; kind++) begin
          expect_evt(event_word(TRUNCATED, link, 0));
          device_cut(link, cport, kind);
        end
        // headers that break the framing, out of sequence so that the context stays as it is either way
        expect_evt(event_word(TRUNCATED, link, 0));
        tolerate_evt(event_word(SEQ_ERROR, conn, int'(device_seq[conn] + 16'd9)), 1);
        offer(link, '{{1'b1, 1'b1, header(6'(cport), device_seq[conn] + 16'd9, 4, 16'd0, 1'b0)}});
        expect_evt(event_word(TRUNCATED, link, 0));
        offer(link, '{{1'b1, 1'b0, header(6'(cport), device_seq[conn] + 16'd9, 0, 16'd0, 1'b0)}, {1'b0, 1'b1, 64'h0BAD}});
        expect_evt(event_word(SEQ_ERROR, conn, int'(device_seq[conn] + 16'd7)));
        device_manual(link, cport, device_seq[conn] + 16'd7, 2, 0, 0);
        expect_evt(event_word(CREDIT_ERROR, conn, 31));
        device_manual(link, cport, device_seq[conn], 31, 0, 0);
        device_manual(link, cport, device_seq[conn], 4, 0, 1);
      end
      wait_quiet(3000, "malformed segments");
      addresses = '{REG_SEQ_ERRORS, REG_CREDIT_ERRORS, REG_TRUNCATED};
      cfg_read_many(addresses, data);
      if (data[0] < 4 || data[0] > 8 || data[1] != 4 || data[2] != 20)
        fail($sformatf("SEQ_ERRORS %0d CREDIT_ERRORS %0d TRUNCATED %0d after malformed segments", data[0], data[1], data[2]));

      // on every link, segments of 10 to 31 words back to back, the last filling the buffer with no credit to spare
      for (int link = 0; link < 4; link++)
        map_queue_pair(56 + 2 * link, link, 11);
      write_routes();
      cfg_sync();
      for (int link = 0; link < 4; link++)
        post_buffer(56 + 2 * link, LONG_BUFFER_WORDS, receive_buffer(link * 64 + 11, 2));
      `WAIT_UNTIL(credit_from_engine[11] == LONG_BUFFER_WORDS && credit_from_engine[75] == LONG_BUFFER_WORDS
                  && credit_from_engine[139] == LONG_BUFFER_WORDS && credit_from_engine[203] == LONG_BUFFER_WORDS,
                  1000, "credit for the long segments")
      for (int link = 0; link < 4; link++) begin
        set_gap(link, link % 2 == 1 ? 30 : 0);
        for (int i = 0; i < $size(LONG_SEGMENT_WORDS); i++)
          device_manual(link, 11, device_seq[link * 64 + 11], LONG_SEGMENT_WORDS[(i + link) % $size(LONG_SEGMENT_WORDS)],
                        0, 1);
      end
      wait_quiet(3000, "long segments");
      for (int link = 0; link < 4; link++)
        set_gap(link, 0);
      credit_during_stream();
      final_checks();
    endtask

    // A buffer posted on one connection while another streams data segments on the link gets its credit
    // after at most four more data segments, plus the two answered ones and the one on the port, plus one
    // made while the post reaches the owed flags.
    task automatic credit_during_stream();
      int left;
      map_queue_pair(64, 1, 15);
      map_queue_pair(66, 1, 31);
      write_routes();
      cfg_sync();
      device_manual(1, 15, device_seq[79], 0, 16'd3000, 1);
      `WAIT_UNTIL(credit_to_engine[79] == 3000, 500, "credit for the stream")
      queue_send(64, 7, 3000, send_buffer(79, 0, 3000));
      `WAIT_UNTIL(tx_expect_q[79].size() > 0 && tx_expect_q[79].size() < 390, 1000, "the stream under way")
      post_buffer(66, 200, receive_buffer(95, 0));
      `WAIT_UNTIL(host.other_q.size() == 0 && !host.presenting, 100, "the receive entry")
      left = tx_expect_q[79].size();
      `WAIT_UNTIL(credit_from_engine[95] == 200, 500, "credit of CPort 31 during the stream")
      if (left - tx_expect_q[79].size() > 8)
        fail($sformatf("credit of CPort 31 came after %0d data segments of CPort 15", left - tx_expect_q[79].size()));
      if (tx_expect_q[79].size() == 0)
        fail("the stream ended before the credit of CPort 31 came");
      wait_quiet(5000, "the stream");
    endtask

    // an accepted header moves the context on, and a segment cut after it leaves its words unwritten. The kinds
    // are a first before the last word, a last two words early, and a last missing from the final word
    function automatic void device_cut(input int link, input int cport, input int kind);
      int conn = link * 64 + cport;
      logic [65:0] words [$];
      device_words(link, conn, 4, 0, 0, device_seq[conn], words);
      case (kind)
        0: words = words[0:2];
        1: begin
          words = words[0:2];
          words[2][64] = 1;
        end
        default: begin
          words[4][64] = 0;
          words.push_back({1'b0, 1'b1, 64'h0BAD});
        end
      endcase
      offer(link, words);
      device_seq[conn]++;
      credit_used_by_device[conn] += 4;
      buffer_next[conn] += 48'd32;
      buffer_left[conn] -= 4;
    endfunction

    function automatic logic [31:0] lane_strobes(input int first, input int count);
      logic [31:0] strobes = 0;
      for (int lane = first; lane < first + count && lane < 4; lane++)
        strobes[8*lane +: 8] = 8'hFF;
      return strobes;
    endfunction

    // a configuration context write for a connection with a held beat writes the beat with its old address and
    // strobes, and the connection's next segment writes the rest of it as a second beat
    task automatic held_beat_context_write();
      logic [47:0] held = receive_buffer(100, 0) + 48'd32;
      longint offered;
      longint answered;
      longint written_at;
      logic [31:0] strobes;
      int idle;
      map_queue_pair(70, 1, 36);
      map_queue_pair(72, 1, 37);
      write_routes();
      cfg_sync();
      post_buffer(70, 64, receive_buffer(100, 0));
      post_buffer(72, 512, receive_buffer(101, 0));
      wait_credit(100, 64);
      wait_credit(101, 512);
      hold_segment(1, 36, 6);
      stream(1, 37, 400);
      g_link[1].peer.longest_idle = 0;
      wait_cycles(60);
      offered = cycle;
      context_write(100, 0, tx_seq[100]);
      cfg_sync();
      answered = cycle;
      idle = g_link[1].peer.longest_idle;
      wait_cycles(FLUSH_PIPELINE_CYCLES);
      memory.beat_write(held, 0, 0, written_at, strobes);
      if (written_at < offered || written_at > answered + FLUSH_PIPELINE_CYCLES)
        fail($sformatf("held beat written at %0d, context write sent at %0d and done by %0d", written_at, offered, answered));
      if (strobes != lane_strobes(0, 2))
        fail($sformatf("held beat written with strobes %h at a context write, expected %h", strobes, lane_strobes(0, 2)));
      if (idle != 0)
        fail($sformatf("bench: link 1 had nothing to offer for %0d cycles while the beat was held", idle));
      hold_segment(1, 36, 6);
      wait_quiet(3000, "held beat and a context write");
      memory.beat_write(held, 0, 1, written_at, strobes);
      if (memory.beat_writes(held, 0) != 2 || strobes != lane_strobes(2, 2))
        fail($sformatf("beat continued after a context write: %0d writes, second strobes %h", memory.beat_writes(held, 0),
                       strobes));
    endtask

    // held beats of several connections on a link that goes quiet are written after DRAIN_FLUSH_CYCLES, each with
    // the lanes it has, and each connection's next segment writes the rest of its beat as a second beat
    task automatic held_beats_quiet();
      int counts [4] = '{5, 6, 7, 9};
      int more [4] = '{3, 2, 1, 3};
      logic [47:0] beats [4];
      longint last;
      longint since = cycle;
      longint written_at;
      logic [31:0] strobes;
      for (int i = 0; i < 4; i++)
        map_queue_pair(60 + 2 * i, 1, 20 + i);
      write_routes();
      cfg_sync();
      for (int i = 0; i < 4; i++)
        post_buffer(60 + 2 * i, 64, receive_buffer(84 + i, 0));
      for (int i = 0; i < 4; i++) begin
        wait_credit(84 + i, 64);
        beats[i] = receive_buffer(84 + i, 0) + 48'(32 * (counts[i] / 4));
      end
      wait_cycles(40);
      for (int i = 0; i < 4; i++)
        hold_segment(1, 20 + i, counts[i]);
      `WAIT_UNTIL(g_link[1].peer.offer_q.size() == 0, 200, "the segments that leave beats held")
      last = g_link[1].peer.last_to_engine_cycle;
      `WAIT_UNTIL(memory.beat_writes(beats[0], since) > 0 && memory.beat_writes(beats[1], since) > 0
                  && memory.beat_writes(beats[2], since) > 0 && memory.beat_writes(beats[3], since) > 0,
                  DRAIN_FLUSH_CYCLES + FLUSH_PIPELINE_CYCLES + 200, "the held beats of a quiet link")
      wait_cycles(20);
      for (int i = 0; i < 4; i++) begin
        memory.beat_write(beats[i], since, 0, written_at, strobes);
        if (memory.beat_writes(beats[i], since) != 1 || strobes != lane_strobes(0, counts[i] % 4))
          fail($sformatf("quiet link: beat %h of connection %0d written %0d times, strobes %h", beats[i], 84 + i,
                         memory.beat_writes(beats[i], since), strobes));
        if (written_at - last < DRAIN_FLUSH_CYCLES
            || written_at - last > DRAIN_FLUSH_CYCLES + FLUSH_PIPELINE_CYCLES + 2 * $size(counts))
          fail($sformatf("quiet link: beat of connection %0d written %0d cycles after the last word, flush after %0d",
                         84 + i, written_at - last, DRAIN_FLUSH_CYCLES));
      end
      for (int i = 0; i < 4; i++)
        hold_segment(1, 20 + i, more[i]);
      wait_quiet(1000, "held beats continued after a flush");
      for (int i = 0; i < 4; i++) begin
        memory.beat_write(beats[i], since, 1, written_at, strobes);
        if (memory.beat_writes(beats[i], since) != 2 || strobes != lane_strobes(counts[i] % 4, more[i]))
          fail($sformatf("quiet link: beat %h continued with %0d writes, second strobes %h, expected %h", beats[i],
                         memory.beat_writes(beats[i], since), strobes, lane_strobes(counts[i] % 4, more[i])));
      end
    endtask

    // a held beat that the connection's next segment ends its buffer in is written once, then RECV_DONE
    task automatic held_beat_buffer_end();
      logic [47:0] held = receive_buffer(92, 0) + 48'd32;
      longint since = cycle;
      longint written_at;
      logic [31:0] strobes;
      map_queue_pair(84, 1, 28);
      map_queue_pair(86, 1, 29);
      write_routes();
      cfg_sync();
      post_buffer(84, 7, receive_buffer(92, 0));
      post_buffer(86, 64, receive_buffer(93, 0));
      wait_credit(92, 7);
      wait_credit(93, 64);
      hold_segment(1, 28, 5);
      hold_segment(1, 29, 6);
      hold_segment(1, 28, 2);
      wait_quiet(1000, "held beat at the end of its buffer");
      memory.beat_write(held, since, 0, written_at, strobes);
      if (memory.beat_writes(held, since) != 1 || strobes != lane_strobes(0, 3))
        fail($sformatf("held beat that ends its buffer written %0d times, first strobes %h", memory.beat_writes(held, since),
                       strobes));
    endtask

    // interleaved connections on links 0 and 1, lengths not a multiple of four: with up to HOLD_ENTRIES a link
    // every beat is written once and in address order, and with more the data is still right
    task automatic merge_interleaved();
      int lengths [4][6] = '{'{5, 7, 9, 11, 0, 0}, '{6, 10, 13, 3, 0, 0}, '{5, 6, 7, 9, 10, 0}, '{3, 5, 6, 7, 9, 11}};
      int segments = 10;
      int conns [$];
      int qp = 120;
      longint since;
      int idle [2];
      for (int round = 0; round < 2; round++) begin
        conns = {};
        for (int link = 0; link < 2; link++)
          for (int i = 0; i < 6 && lengths[2 * round + link][i] > 0; i++) begin
            int conn = link * 64 + 40 + 8 * round + i;
            map_queue_pair(qp + 2 * conns.size(), link, conn % 64);
            device_segment_words[conn] = lengths[2 * round + link][i];
            conns.push_back(conn);
          end
        write_routes();
        cfg_sync();
        foreach (conns[i])
          post_buffer(qp + 2 * i, segments * device_segment_words[conns[i]], receive_buffer(conns[i], 0));
        qp += 2 * conns.size();
        foreach (conns[i])
          wait_credit(conns[i], segments * device_segment_words[conns[i]]);
        wait_cycles(40);
        since = cycle;
        foreach (conns[i]) begin
          device_plan[conns[i]] = segments * device_segment_words[conns[i]];
          generate_cports[conns[i] / 64].push_back(conns[i] % 64);
        end
        g_link[0].peer.longest_idle = 0;
        g_link[1].peer.longest_idle = 0;
        generate_on = 4'h3;
        fork
          wait_generated(0, idle[0]);
          wait_generated(1, idle[1]);
        join
        wait_quiet(4000, $sformatf("interleaved connections, round %0d", round));
        if (idle[0] != 0 || idle[1] != 0)
          fail($sformatf("bench: links 0 and 1 had nothing to offer for %0d and %0d cycles during the merge", idle[0],
                         idle[1]));
        if (round == 0)
          foreach (conns[i])
            check_merged(conns[i], segments * device_segment_words[conns[i]], since);
      end
    endtask

    task automatic wait_generated(input int link, output int idle);
      int left;
      do begin
        @(negedge clk);
        left = 0;
        foreach (generate_cports[link][i])
          left += device_plan[link * 64 + generate_cports[link][i]];
      end while (left > 0);
      case (link)
        0: idle = g_link[0].peer.longest_idle;
        default: idle = g_link[1].peer.longest_idle;
      endcase
    endtask

    // every beat of a buffer written exactly once, in address order
    function automatic void check_merged(input int conn, input int words, input longint since);
      logic [47:0] base = receive_buffer(conn, 0);
      longint previous = -1;
      longint written_at;
      logic [31:0] strobes;
      for (int beat = 0; beat < (words + 3) / 4; beat++) begin
        memory.beat_write(base + 48'(32 * beat), since, 0, written_at, strobes);
        if (memory.beat_writes(base + 48'(32 * beat), since) != 1) begin
          fail($sformatf("connection %0d: beat %0d of its buffer written %0d times", conn, beat,
                         memory.beat_writes(base + 48'(32 * beat), since)));
          return;
        end
        if (written_at <= previous)
          fail($sformatf("connection %0d: beat %0d written at %0d, before the beat ahead of it", conn, beat, written_at));
        previous = written_at;
      end
    endfunction

    // short message flushed from the drain
    task automatic test_flush();
      longint last_word;
      longint written_by;
      logic [47:0] base = receive_buffer(73, 0);
      release_both();
      map_queue_pair(50, 1, 9);
      map_queue_pair(52, 0, 9);
      bring_up(0);
      post_buffer(50, 64, base);
      post_buffer(52, 64, receive_buffer(9, 0));
      `WAIT_UNTIL(credit_from_engine[73] == 64 && credit_from_engine[9] == 64, 500, "credit for the buffers")
      for (int round = 0; round < 2; round++) begin
        device_manual(1, 9, device_seq[73], 9, 0, 1);
        device_manual(0, 9, device_seq[9], 5, 0, 1);
        `WAIT_UNTIL(g_link[1].peer.offer_q.size() == 0 && g_link[0].peer.offer_q.size() == 0, 200, "the short segments")
        last_word = g_link[1].peer.last_to_engine_cycle > g_link[0].peer.last_to_engine_cycle
                    ? g_link[1].peer.last_to_engine_cycle : g_link[0].peer.last_to_engine_cycle;
        `WAIT_UNTIL(memory.outstanding == 0, DRAIN_FLUSH_CYCLES + FLUSH_PIPELINE_CYCLES + 200, "the short segments in memory")
        written_by = memory.last_write_cycle - last_word;
        $display("round %0d: last word in memory %0d cycles after it arrived", round, written_by);
        if (written_by > DRAIN_FLUSH_CYCLES + FLUSH_PIPELINE_CYCLES)
          fail($sformatf("last word reached memory %0d cycles after it arrived, bound %0d", written_by,
                         DRAIN_FLUSH_CYCLES + FLUSH_PIPELINE_CYCLES));
        wait_cycles(40);
      end
      device_plan[73] = 64 - 18;
      device_plan[9] = 64 - 10;
      generate_cports[1].push_back(9);
      generate_cports[0].push_back(9);
      generate_on = 4'h3;
      final_checks();
      held_beats_quiet();
      held_beat_buffer_end();
      merge_interleaved();
      final_checks();
    endtask

    // throughput phases
    function automatic int ceil_div(input int value, input int divisor);
      return (value + divisor - 1) / divisor;
    endfunction

    // beat alignments that an L-word segment stream of one connection comes back to
    function automatic int alignments(input int length);
      return length % 4 == 0 ? 1 : (length % 2 == 0 ? 2 : 4);
    endfunction

    function automatic string milli_text(input int milli);
      return $sformatf("%0d.%03d", milli / 1000, milli % 1000);
    endfunction

    function automatic void map_connection(input int qp, input int link, input int cport);
      map_queue_pair(qp, link, cport);
      qp_of_conn[link * 64 + cport] = qp;
    endfunction

    // a 4 KB send starts 1 KB into a page, so it crosses a page three quarters of the way, inside the window
    function automatic logic [47:0] sweep_send_buffer(input int link, input int words);
      logic [47:0] address;
      if (words == SEND_4K_WORDS)
        sweep_send_offset[link] = ((sweep_send_offset[link] + 48'hFFF) & ~48'hFFF) + 48'h400;
      address = {SEND_BASE[47:44], 4'(link), 8'h5A, 32'd0} + sweep_send_offset[link];
      sweep_send_offset[link] += 48'(((words * 8 + 31) / 32) * 32);
      return address;
    endfunction

    // the window of a phase runs over whole periods of its pattern, after a warm-up past the pipeline fill
    function automatic void phase_setup(input int length, input int tx_kind, input int tx_count, input int tx_slot,
                                        input int tx_cports[$], input int rx_cports[$]);
      int warm = ceil_div(warm_words, length + 1) > WARM_SEGMENTS ? ceil_div(warm_words, length + 1) : WARM_SEGMENTS;
      int period = rx_cports.size() * alignments(length);
      phase_length = length;
      phase_tx_kind = tx_kind;
      phase_tx_count = tx_count;
      phase_tx_slot = tx_slot;
      phase_tx_cports = tx_cports;
      phase_rx_cports = rx_cports;
      phase_stopping = 0;
      // the window of 4 KB sends starts in the middle of the first, which costs no time
      phase_mark_segment = ceil_div(SEND_4K_WORDS, length) / 2;
      phase_first_send = ceil_div(warm, tx_count);
      phase_window_sends = ceil_div(window_words, tx_count * (length + 1));
      rx_mark_segment[0] = warm;
      rx_mark_segment[1] = period == 0 ? 0 : warm + period * ceil_div(window_words, period * (length + 1));
      for (int link = 0; link < 4; link++) begin
        tx_queued[link] = 0;
        tx_done[link] = 0;
        tx_words_queued[link] = 0;
        tx_words_sent[link] = 0;
        rx_segments[link] = 0;
        for (int mark = 0; mark < 2; mark++) begin
          tx_mark_set[link][mark] = 0;
          tx_mark_seen[link][mark] = 0;
          rx_mark_set[link][mark] = 0;
        end
        generate_cports[link] = {};
        generate_next[link] = 0;
        foreach (rx_cports[i]) begin
          int conn = link * 64 + rx_cports[i];
          if (credit_from_engine[conn] - credit_used_by_device[conn] < RECEIVE_FLOOR)
            fail($sformatf("connection %0d has %0d words of buffer left for a phase", conn,
                           credit_from_engine[conn] - credit_used_by_device[conn]));
          generate_cports[link].push_back(rx_cports[i]);
          device_segment_words[conn] = length;
          device_plan[conn] = 4 * length;
        end
        // credit for the sends travels in credit-only segments during the warm-up
        foreach (tx_cports[i]) begin
          int conn = link * 64 + tx_cports[i];
          longint left = credit_to_engine[conn] - credit_used_by_engine[conn];
          if (left < CREDIT_FLOOR) begin
            device_grant[conn] = 65535 - left;
            generate_cports[link].push_back(tx_cports[i]);
          end
        end
      end
    endfunction

    // 4 KB sends mark the same middle segment of the first two sends, shorter sends mark whole sends
    function automatic void phase_send(input int link);
      int index = tx_queued[link];
      int cport = phase_tx_cports[tx_turn[link][phase_tx_slot] % phase_tx_cports.size()];
      int words = phase_tx_kind == 0 ? SEND_4K_WORDS : phase_tx_count * phase_length;
      logic [47:0] address = sweep_send_buffer(link, words);
      tx_turn[link][phase_tx_slot]++;
      queue_send(qp_of_conn[link * 64 + cport], phase_length, words, address);
      tx_queued[link]++;
      tx_words_queued[link] += words;
      for (int mark = 0; mark < 2; mark++)
        if (phase_tx_kind == 0 && index == mark) begin
          tx_mark_address[link][mark] = address + 48'(8 * phase_length * phase_mark_segment);
          tx_mark_set[link][mark] = 1;
        end else if (phase_tx_kind != 0 && index == phase_first_send + mark * phase_window_sends) begin
          tx_mark_address[link][mark] = address;
          tx_mark_set[link][mark] = 1;
        end
    endfunction

    function automatic void phase_tx_segment(input int link, input tx_expect_t expected, input longint at,
                                             input longint words_before);
      if (!phase_on)
        return;
      tx_words_sent[link] += longint'(expected.words);
      if (expected.last)
        tx_done[link]++;
      for (int mark = 0; mark < 2; mark++)
        if (tx_mark_set[link][mark] && !tx_mark_seen[link][mark] && expected.addr == tx_mark_address[link][mark]) begin
          tx_mark_seen[link][mark] = 1;
          tx_mark_cycle[link][mark] = at;
          tx_mark_words[link][mark] = words_before;
        end
    endfunction

    // received segments are marked where the device makes them, and timed where their first word is written
    function automatic void phase_rx_segment(input int link, input int conn, input int count);
      longint words_before = rx_words_made[link];
      rx_words_made[link] += longint'(count + 1);
      if (!phase_on || count == 0 || !((conn % 64) inside {phase_rx_cports}))
        return;
      for (int mark = 0; mark < 2; mark++)
        if (rx_segments[link] == rx_mark_segment[mark] && !rx_mark_set[link][mark]) begin
          rx_mark_address[link][mark] = buffer_next[conn];
          rx_mark_words[link][mark] = words_before;
          rx_mark_set[link][mark] = 1;
          memory.watch_word(buffer_next[conn]);
        end
      rx_segments[link]++;
    endfunction

    function automatic void phase_step();
      for (int link = 0; link < 4; link++) begin
        while (!phase_stopping && phase_tx_cports.size() > 0 && tx_queued[link] - tx_done[link] < AHEAD_SENDS
               && tx_words_queued[link] - tx_words_sent[link] < AHEAD_WORDS)
          phase_send(link);
        foreach (phase_rx_cports[i]) begin
          int conn = link * 64 + phase_rx_cports[i];
          if (!phase_stopping && device_plan[conn] < 2 * phase_length)
            device_plan[conn] += 2 * phase_length;
        end
      end
    endfunction

    function automatic logic phase_windows_done();
      for (int link = 0; link < 4; link++) begin
        if (phase_tx_cports.size() > 0 && !tx_mark_seen[link][1])
          return 0;
        if (phase_rx_cports.size() > 0 && !(rx_mark_set[link][1] && memory.written_at(rx_mark_address[link][1]) >= 0))
          return 0;
      end
      return 1;
    endfunction

    // received data ends on a beat boundary, so the connection's next phase starts aligned like a new buffer
    function automatic void phase_stop();
      phase_stopping = 1;
      for (int link = 0; link < 4; link++)
        foreach (phase_rx_cports[i]) begin
          int conn = link * 64 + phase_rx_cports[i];
          device_plan[conn] = (4 - int'(buffer_next[conn][4:3])) % 4;
        end
    endfunction

    // thousandths of a word a cycle, rounded down so that a rate below one never prints as 1.000
    function automatic int window_rate(input int link, input string side, input longint words, input longint start,
                                       input longint stop);
      int milli;
      if (start < 0 || stop <= start) begin
        fail($sformatf("link %0d %s window of the phase not seen", link, side));
        return 0;
      end
      milli = int'(words * 1000 / (stop - start));
      if (trace)
        $display("link %0d %s: %s words per cycle, cycles %0d to %0d", link, side, milli_text(milli), start, stop);
      return milli;
    endfunction

    // least rate of each side over the four links
    function automatic void phase_rates(output int tx_least, output int rx_least);
      tx_least = 1000000;
      rx_least = 1000000;
      for (int link = 0; link < 4; link++) begin
        if (phase_tx_cports.size() > 0) begin
          int milli = window_rate(link, "tx", tx_mark_words[link][1] - tx_mark_words[link][0],
                                  tx_mark_seen[link][0] ? tx_mark_cycle[link][0] : -1, tx_mark_cycle[link][1]);
          if (milli < tx_least)
            tx_least = milli;
        end
        if (phase_rx_cports.size() > 0) begin
          int milli = window_rate(link, "rx", rx_mark_words[link][1] - rx_mark_words[link][0],
                                  memory.written_at(rx_mark_address[link][0]), memory.written_at(rx_mark_address[link][1]));
          if (milli < rx_least)
            rx_least = milli;
        end
      end
    endfunction

    task automatic run_phase(output int tx_least, output int rx_least);
      longint start = cycle;
      phase_on = 1;
      while (!phase_windows_done() && !abort) begin
        phase_step();
        @(negedge clk);
        if (cycle - start > PHASE_LIMIT)
          fatal($sformatf("sweep phase of %0d-word segments did not finish its windows", phase_length));
      end
      phase_stop();
      wait_quiet(PHASE_LIMIT, "traffic of a sweep phase");
      phase_on = 0;
      phase_rates(tx_least, rx_least);
    endtask

    function automatic logic credit_in(input int cports[$], input logic to_engine);
      for (int link = 0; link < 4; link++)
        foreach (cports[i]) begin
          int conn = link * 64 + cports[i];
          if (to_engine ? credit_to_engine[conn] < 65535 : credit_from_engine[conn] < posted_total[conn])
            return 0;
        end
      return 1;
    endfunction

    // sends and receive buffers of every connection, credit both ways, before any measurement
    task automatic open_connections(input int tx_cports[$], input int rx_cports[$], input int buffer_words);
      for (int link = 0; link < 4; link++) begin
        generate_cports[link] = {};
        foreach (tx_cports[i]) begin
          device_grant[link * 64 + tx_cports[i]] = 65535;
          generate_cports[link].push_back(tx_cports[i]);
        end
        foreach (rx_cports[i])
          post_buffer(qp_of_conn[link * 64 + rx_cports[i]], buffer_words, receive_buffer(link * 64 + rx_cports[i], 0));
      end
      generate_on = 4'hF;
      `WAIT_UNTIL(credit_in(tx_cports, 1) && credit_in(rx_cports, 0) && host.pending() == 0, 3000,
                  "credit for the connections")
      wait_cycles(20);
    endtask

    // sweep of segment lengths: transmit 4 KB sends with 1, 2 and 4 connections and sends of 1, 2 and 3 segments,
    // each phase with received segments of the same length from 1, 2 or 4 connections interleaved
    task automatic test_sweep();
      localparam int LENGTHS = SWEEP_LAST_LENGTH - SWEEP_FIRST_LENGTH + 1;
      int tx_least [6][LENGTHS];
      int rx_least [3][LENGTHS];
      int rx_base [6] = '{12, 13, 15, 19, 20, 22};
      int tx_sets [4][$] = '{'{1}, '{2, 3}, '{4, 5, 6, 7}, '{8, 9, 10, 11}};
      int tx_all [$];
      int rx_all [$];
      int figure = 1000000;
      for (int cport = 1; cport <= 11; cport++)
        tx_all.push_back(cport);
      for (int cport = 12; cport <= 25; cport++)
        rx_all.push_back(cport);
      for (int link = 0; link < 4; link++)
        for (int cport = 1; cport <= 25; cport++)
          map_connection(32 * link + cport, link, cport);
      memory.read_latency = SWEEP_READ_LATENCY;
      release_both();
      bring_up(1);
      open_connections(tx_all, rx_all, BIG_BUFFER_WORDS);
      sends_only_from = cycle;
      sends_only_to = watchdog_cycles;

      for (int i = 0; i < LENGTHS; i++)
        for (int k = 0; k < 3; k++)
          rx_least[k][i] = 1000000;
      for (int length = SWEEP_FIRST_LENGTH; length <= SWEEP_LAST_LENGTH && !abort; length++)
        for (int slot = 0; slot < 6 && !abort; slot++) begin
          int rx_cports [$];
          int tx_rate;
          int rx_rate;
          int i = length - SWEEP_FIRST_LENGTH;
          for (int c = 0; c < (1 << (slot % 3)); c++)
            rx_cports.push_back(rx_base[slot] + c);
          phase_setup(length, slot < 3 ? 0 : 1, slot < 3 ? 1 << slot : slot - 2, slot,
                      tx_sets[slot < 3 ? slot : 3], rx_cports);
          run_phase(tx_rate, rx_rate);
          tx_least[slot][i] = tx_rate;
          if (rx_rate < rx_least[slot % 3][i])
            rx_least[slot % 3][i] = rx_rate;
        end
      sends_only_to = cycle;

      // beats a cycle asked of the R channel by four links: 4 KB sends 128 for 512 words and their headers,
      // n-segment sends 4 x ceil(nL/4) for n(L + 1) words; of the W channel by merged receives L/(L + 1)
      $display("sweep pattern  L conn n rate  beats class");
      for (int slot = 0; slot < 9; slot++)
        for (int length = SWEEP_FIRST_LENGTH; length <= SWEEP_LAST_LENGTH; length++) begin
          int i = length - SWEEP_FIRST_LENGTH;
          int rate = slot < 6 ? tx_least[slot][i] : rx_least[slot - 6][i];
          int beats = 0;
          int words = 1;
          string pattern = slot < 3 ? "tx_4kb" : (slot < 6 ? "tx_sends" : "rx");
          int connections = slot < 3 ? 1 << slot : (slot < 6 ? 4 : 1 << (slot - 6));
          string n = slot >= 3 && slot < 6 ? $sformatf("%0d", slot - 2) : "-";
          string bound = "-";
          string kind = "figure";
          if (slot < 3) begin
            beats = SEND_4K_WORDS;
            words = SEND_4K_WORDS + ceil_div(SEND_4K_WORDS, length);
          end else if (slot < 6) begin
            beats = 4 * ceil_div((slot - 2) * length, 4);
            words = (slot - 2) * (length + 1);
          end
          if (slot < 6)
            bound = $sformatf("%0.3f", real'(beats) / real'(words));
          else
            bound = $sformatf("%0.3f", write_beats_asked(length, connections, HOLD_ENTRIES));
          if (beats == words)
            kind = "no margin";
          else if (beats > words)
            kind = "bound";
          else if (rate < figure)
            figure = rate;
          $display("sweep %-8s %2d %4d %s %s %-5s %s", pattern, length, connections, n, milli_text(rate), bound, kind);
        end
      $display("FIGURE sweep_words_per_cycle %s", milli_text(figure));
      // one word a cycle on every link is the requirement for every pattern of the figure
      if (figure < 1000)
        fail($sformatf("sweep: %s words a cycle in a pattern of the figure, below one", milli_text(figure)));
      final_checks();
    endtask

    // whole segments taken by the engine, for the buffer turnover
    function automatic void turnover_segment(input int link, input logic [63:0] head, input longint first,
                                             input longint last);
      int count = int'(head[41:37]);
      int per_buffer = ceil_div(TURNOVER_BUFFER_WORDS, TURNOVER_LENGTH);
      int index;
      longint words_before = turnover_words[link];
      turnover_words[link] += longint'(count + 1);
      if (!phase_on || count == 0 || int'(head[63:58]) != turnover_cport)
        return;
      index = turnover_segments[link]++;
      if (index / per_buffer >= TURNOVER_BUFFERS)
        return;
      if (index % per_buffer == 0) begin
        turnover_first[link][index / per_buffer] = first;
        turnover_words_before[link][index / per_buffer] = words_before;
      end
      if (index % per_buffer == per_buffer - 1)
        turnover_last[link][index / per_buffer] = last;
    endfunction

    // one 4 KB buffer open a connection, the next posted at RECV_DONE, sends on the same connection both ways
    task automatic test_turnover(input int cport);
      int posted [4] = '{0, 0, 0, 0};
      int started [4] = '{0, 0, 0, 0};
      int per_buffer = ceil_div(TURNOVER_BUFFER_WORDS, TURNOVER_LENGTH);
      int tx_cports [$] = '{cport};
      int none [$];
      int least = 1000000;
      int least_link = 0;
      longint start = cycle;
      real buffer_time [4];
      real return_time [4];
      phase_setup(TURNOVER_LENGTH, 0, 1, 6, tx_cports, none);
      for (int link = 0; link < 4; link++) begin
        generate_cports[link] = tx_cports;
        device_segment_words[link * 64 + cport] = TURNOVER_LENGTH;
        turnover_segments[link] = 0;
      end
      turnover_cport = cport;
      credit_at_header = 1;
      phase_on = 1;
      while (!abort && (turnover_segments[0] <= per_buffer * (TURNOVER_BUFFERS - 1)
                        || turnover_segments[1] <= per_buffer * (TURNOVER_BUFFERS - 1)
                        || turnover_segments[2] <= per_buffer * (TURNOVER_BUFFERS - 1)
                        || turnover_segments[3] <= per_buffer * (TURNOVER_BUFFERS - 1))) begin
        phase_step();
        for (int link = 0; link < 4; link++) begin
          int conn = link * 64 + cport;
          if (posted[link] < TURNOVER_BUFFERS && recv_done_count[conn] >= posted[link]) begin
            post_buffer(qp_of_conn[conn], TURNOVER_BUFFER_WORDS, receive_buffer(conn, posted[link]));
            posted[link]++;
          end
          if (device_plan[conn] == 0 && started[link] < TURNOVER_BUFFERS
              && credit_seen[conn] - credit_used_by_device[conn] >= TURNOVER_BUFFER_WORDS) begin
            device_plan[conn] = TURNOVER_BUFFER_WORDS;
            started[link]++;
          end
        end
        @(negedge clk);
        if (cycle - start > PHASE_LIMIT)
          fatal("buffer turnover did not reach its last buffer");
      end
      phase_stop();
      wait_quiet(PHASE_LIMIT, "buffer turnover");
      phase_on = 0;
      credit_at_header = 0;
      turnover_cport = -1;

      // buffers 1 to 3 measured, from the first header of each to the first header of the next
      for (int link = 0; link < 4; link++) begin
        longint cycles = turnover_first[link][TURNOVER_BUFFERS - 1] - turnover_first[link][1];
        int milli = window_rate(link, "rx", turnover_words_before[link][TURNOVER_BUFFERS - 1]
                                - turnover_words_before[link][1], turnover_first[link][1],
                                turnover_first[link][TURNOVER_BUFFERS - 1]);
        longint busy = 0;
        for (int b = 1; b < TURNOVER_BUFFERS - 1; b++)
          busy += turnover_last[link][b] - turnover_first[link][b] + 1;
        buffer_time[link] = real'(busy) / real'(TURNOVER_BUFFERS - 2);
        return_time[link] = real'(cycles - busy) / real'(TURNOVER_BUFFERS - 2);
        $display("turnover link %0d: %s words per cycle, T_buf %0.1f cycles, T_return %0.1f cycles, bound %0.3f", link,
                 milli_text(milli), buffer_time[link], return_time[link],
                 buffer_time[link] / (buffer_time[link] + return_time[link]));
        if (milli < least) begin
          least = milli;
          least_link = link;
        end
      end
      $display("FIGURE turnover_words_per_cycle %s", milli_text(least));
      $display("turnover bound T_buf / (T_buf + T_return) %0.3f on link %0d", buffer_time[least_link]
               / (buffer_time[least_link] + return_time[least_link]), least_link);
    endtask

    // W channel beats a cycle that four links ask, with up to so many connections a link merged into whole beats
    // and the others writing every beat that their segments span, from a 32-byte aligned buffer
    function automatic real write_beats_asked(input int length, input int connections, input int merged);
      real spans = 0.0;
      int whole = connections < merged ? connections : merged;
      for (int k = 0; k < alignments(length); k++)
        spans += real'(ceil_div((k * length) % 4 + length, 4));
      spans = spans / real'(alignments(length));
      return 4.0 * (real'(whole * length) / 4.0 + real'(connections - whole) * spans) / real'(connections * (length + 1));
    endfunction

    function automatic real bound_of(input real asked);
      return asked > 1.0 ? 1.0 / asked : 1.0;
    endfunction

    // more interleaved connections on a link than the drain can merge
    task automatic test_overmerge(input int rx_cports[$], input int tx_cport);
      int tx_cports [$] = '{tx_cport};
      int tx_rate;
      int rx_rate;
      real held = write_beats_asked(OVERMERGE_LENGTH, rx_cports.size(), HOLD_ENTRIES);
      real none = write_beats_asked(OVERMERGE_LENGTH, rx_cports.size(), 0);
      phase_setup(OVERMERGE_LENGTH, 0, 1, 7, tx_cports, rx_cports);
      run_phase(tx_rate, rx_rate);
      $display("overmerge: %0d connections a link, %0d-word segments, %s words per cycle", rx_cports.size(),
               OVERMERGE_LENGTH, milli_text(rx_rate));
      $display("overmerge bound %0.3f with %0d connections merged (W asked %0.3f beats a cycle), %0.3f with none (%0.3f)",
               bound_of(held), HOLD_ENTRIES, held, bound_of(none), none);
      $display("FIGURE overmerge_words_per_cycle %s", milli_text(rx_rate));
      // a connection that finds no free entry writes its partial beats, so the rate is at least that of no merge
      if (real'(rx_rate) / 1000.0 < bound_of(none) - 0.001)
        fail($sformatf("overmerge: %s words a cycle, below %0.3f with no merge", milli_text(rx_rate), bound_of(none)));
    endtask

    task automatic test_bounds();
      int turnover_cports [$] = '{40};
      int overmerge_cports [$];
      int tx_cports [$] = '{40, 46};
      for (int c = 0; c < OVERMERGE_CONNECTIONS; c++)
        overmerge_cports.push_back(50 + c);
      test_traffic(9, 45, "nine_word_words_per_cycle", 0.0);

      for (int link = 0; link < 4; link++)
        for (int cport = 40; cport < 50 + OVERMERGE_CONNECTIONS; cport++)
          map_connection(96 + 32 * link + cport - 40, link, cport);
      write_routes();
      cfg_sync();
      memory.read_latency = SWEEP_READ_LATENCY;
      open_connections(tx_cports, overmerge_cports, 4096);
      test_turnover(40);
      test_overmerge(overmerge_cports, 46);
      final_checks();
    endtask

    // collection from the bench modules
    function automatic void take_all();
      while (host.accepted_q.size() > 0)
        entry_accepted(host.accepted_q.pop_front(), host.accepted_cycle_q.pop_front());
      take_link(0);
      take_link(1);
      take_link(2);
      take_link(3);
      while (host.event_q.size() > 0)
        engine_event(host.event_q.pop_front(), host.event_cycle_q.pop_front());
    endfunction

    function automatic void take_link(input int link);
      case (link)
        0: begin
          take_segments(0, g_link[0].peer.segment_word_q, g_link[0].peer.segment_size_q,
                        g_link[0].peer.segment_cycle_q, g_link[0].peer.segment_end_q, g_link[0].peer.header_q);
          take_records(0, g_link[0].peer.engine_header_q, g_link[0].peer.taken_header_q, g_link[0].peer.taken_first_q,
                       g_link[0].peer.taken_last_q);
        end
        1: begin
          take_segments(1, g_link[1].peer.segment_word_q, g_link[1].peer.segment_size_q,
                        g_link[1].peer.segment_cycle_q, g_link[1].peer.segment_end_q, g_link[1].peer.header_q);
          take_records(1, g_link[1].peer.engine_header_q, g_link[1].peer.taken_header_q, g_link[1].peer.taken_first_q,
                       g_link[1].peer.taken_last_q);
        end
        2: begin
          take_segments(2, g_link[2].peer.segment_word_q, g_link[2].peer.segment_size_q,
                        g_link[2].peer.segment_cycle_q, g_link[2].peer.segment_end_q, g_link[2].peer.header_q);
          take_records(2, g_link[2].peer.engine_header_q, g_link[2].peer.taken_header_q, g_link[2].peer.taken_first_q,
                       g_link[2].peer.taken_last_q);
        end
        3: begin
          take_segments(3, g_link[3].peer.segment_word_q, g_link[3].peer.segment_size_q,
                        g_link[3].peer.segment_cycle_q, g_link[3].peer.segment_end_q, g_link[3].peer.header_q);
          take_records(3, g_link[3].peer.engine_header_q, g_link[3].peer.taken_header_q, g_link[3].peer.taken_first_q,
                       g_link[3].peer.taken_last_q);
        end
      endcase
    endfunction

    // credit as the device sees it arrive, and whole segments with their cycles
    function automatic void take_records(input int link, ref logic [63:0] engine_header_q[$], ref logic [63:0] header_q[$],
                                         ref longint first_q[$], ref longint last_q[$]);
      while (engine_header_q.size() > 0) begin
        logic [63:0] head = engine_header_q.pop_front();
        if (!(link == 0 && head[63:58] == 0))
          credit_seen[link * 64 + int'(head[63:58])] += longint'(head[36:21]);
      end
      while (header_q.size() > 0)
        turnover_segment(link, header_q.pop_front(), first_q.pop_front(), last_q.pop_front());
    endfunction

    function automatic void take_segments(input int link, ref logic [63:0] word_q[$], ref int size_q[$],
                                          ref longint cycle_q[$], ref longint end_q[$], ref logic [63:0] header_q[$]);
      logic [63:0] segment [$];
      while (size_q.size() > 0) begin
        segment = {};
        repeat (size_q.pop_front())
          segment.push_back(word_q.pop_front());
        engine_segment(link, segment, cycle_q.pop_front(), end_q.pop_front(), segment_cut(link));
      end
      while (header_q.size() > 0)
        device_header_taken(link, header_q.pop_front());
    endfunction

  endclass

  Bench bench = new;

  // a fatal error stops the run, and the report and the verdict come from this process
  initial begin
    wait (abort);
    bench.report_missing();
    bench.finish_test();
  end

  // links 2 and 3 reach the always-on side only while the rail is up and pwr_sw_ready is low; the write
  // master is always on, so up to two beats that it took from a link before the clamps closed are still
  // written (the Brayer-TE specification, Drain-then-isolate)
  always @(negedge clk) begin
    logic forbid;
    forbid = armed && rst_n && (pwr_sw_ready || !regulator.rail_up);
    for (int link = 2; link < 4; link++)
      if (forbid && !memory.forbid_id[link])
        memory.forbid_grace[link] = 2;
    memory.forbid_id[3:2] <= {2{forbid}};
  end

  // a strip that takes a falling rail as good opens its ports too early; a rail lost at once is seen through the
  // synchronizer, so the ports may stay open for the three edges that it and the state register take
  longint rail_lost_cycle = -1000;
  longint ready_rise_cycle = 0;
  logic ready_before = 1;
  always @(posedge clk) begin
    if (pwr_sw_ready && !ready_before)
      ready_rise_cycle = cycle;
    ready_before = pwr_sw_ready;
  end
  logic strip_closed = 0;
  always @(posedge clk)
    if (armed && rst_n && (link_rx_ready[2] || link_rx_ready[3])) begin
      if (!regulator.rail_up && cycle > rail_lost_cycle + 3)
        bench.fail($sformatf("link %0d rx_ready high while the rail is not up", link_rx_ready[2] ? 2 : 3));
      if (strip_closed)
        bench.fail($sformatf("link %0d rx_ready high while the strip is not powered", link_rx_ready[2] ? 2 : 3));
    end

  // levels outside reset: rready and bready high from the fourth edge after rst_n rises (two synchronizer
  // stages, the unit's reset copy, then the unit's own register), unless MBIST may hold the functional logic,
  // wq_space low for four edges after rst_n rises, and wq_space[3:2] low while isolated
  logic mbist_window = 0;
  int edges_out_of_reset = 0;
  always @(posedge clk) begin
    if (armed && rst_n) begin
      if (edges_out_of_reset >= 4 && !mbist_window && !(axi_rready && axi_bready))
        bench.fail($sformatf("rready %b bready %b outside reset", axi_rready, axi_bready));
      if (edges_out_of_reset < 4 && !test_mode && wq_space != 0)
        bench.fail($sformatf("wq_space %h in the first cycle after reset", wq_space));
      if (pwr_sw_ready && wq_space[3:2] != 0)
        bench.fail($sformatf("wq_space %h with the strip isolated", wq_space));
    end
    if (!rst_n)
      edges_out_of_reset <= 0;
    else if (edges_out_of_reset < 4)
      edges_out_of_reset <= edges_out_of_reset + 1;
  end

  // wq_ready falls only for a send that finds its queue full, a receive waiting for its post, or a route read
  // that met a lookup. Sends offered under wq_space always find a slot, so with nothing else about it stays high,
  // also in the cycle after two entries were taken back to back
  always @(posedge clk)
    if (armed && rst_n && cycle >= sends_only_from && cycle < sends_only_to && !wq_ready)
      bench.fail("wq_ready low with only sends offered under wq_space in the ingress");

  // one process, so that an entry comes before its segments and a segment before its events
  always @(negedge clk)
    bench.take_all();

  // link peers, their checkers and the device traffic
  for (genvar l = 0; l < 4; l++) begin : g_link
    link_peer #(.LINK(l)) peer (
      .clk(clk),
      .rst_n(rst_n),
      .armed(armed),
      .enable(link_armed),
      .trace(trace),
      .cycle(cycle),
      .rx_valid(link_rx_valid[l]),
      .rx_first(link_rx_first[l]),
      .rx_last(link_rx_last[l]),
      .rx_data(link_rx_data[l]),
      .rx_ready(link_rx_ready[l]),
      .tx_valid(link_tx_valid[l]),
      .tx_first(link_tx_first[l]),
      .tx_last(link_tx_last[l]),
      .tx_data(link_tx_data[l]),
      .tx_ready(link_tx_ready[l])
    );

    valid_ready_checker #(.WIDTH(66), .NAME("link_rx"), .INDEX(l)) check_rx (
      .clk(clk), .rst_n(rst_n), .armed(armed), .enable(link_armed[l]), .excuse(1'b0), .cycle(cycle),
      .valid(link_rx_valid[l]), .ready(link_rx_ready[l]),
      .payload({link_rx_first[l], link_rx_last[l], link_rx_data[l]}));
    valid_ready_checker #(.WIDTH(66), .NAME("link_tx"), .INDEX(l)) check_tx (
      .clk(clk), .rst_n(rst_n), .armed(armed), .enable(link_armed[l]), .excuse(l >= 2 && pwr_sw_ready), .cycle(cycle),
      .valid(link_tx_valid[l]), .ready(link_tx_ready[l]),
      .payload({link_tx_first[l], link_tx_last[l], link_tx_data[l]}));

    always @(negedge clk) begin
      logic [65:0] words [$];
      if (generate_on[l] && rst_n && peer.offer_q.size() < 2) begin
        bench.device_next(l, words);
        foreach (words[i])
          peer.offer_q.push_back(words[i]);
      end
    end
  end

  // where the last core reset began, to place the crossing run's pulses
  realtime rst_n_fall_time = 0;
  always @(negedge rst_n)
    rst_n_fall_time = $realtime;

  // watchdog
  initial begin
    wait (armed);
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles)
        bench.fatal($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      if (bench.total_errors() >= 40)
        bench.fatal("too many errors");
    end
  end

  // test selection
  initial begin
    #0.002;
    case (test)
      "workload": watchdog_cycles = 20000;
      "sweep": watchdog_cycles = 400000;
      "bounds": watchdog_cycles = 40000;
      "latency": watchdog_cycles = 20000;
      "config": watchdog_cycles = 180000;
      "errors": watchdog_cycles = 30000;
      "resets": watchdog_cycles = 60000;
      "crossing": watchdog_cycles = 400000;
      "power": watchdog_cycles = 60000;
      "mbist": watchdog_cycles = 200000;
      "credit": watchdog_cycles = 20000;
      "flush": watchdog_cycles = 20000;
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
    bench.start_run(1);
    case (test)
      "workload": bench.test_traffic(8, 50, "link_words_per_cycle", WORDS_PER_CYCLE_LIMIT);
      "sweep": bench.test_sweep();
      "bounds": bench.test_bounds();
      "latency": bench.test_latency();
      "config": bench.test_config();
      "errors": bench.test_errors();
      "resets": bench.test_resets();
      "crossing": bench.test_crossing();
      "power": bench.test_power();
      "mbist": bench.test_mbist();
      "credit": bench.test_credit();
      "flush": bench.test_flush();
      default: ;
    endcase
    bench.finish_test();
  end

endmodule
