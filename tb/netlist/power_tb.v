`timescale 1ns/1ps

module power_tb;

  localparam real PERIOD_NS = 1.111;
  localparam real TCK_PERIOD_NS = 40.0;
  localparam integer CONNECTIONS = 4;
  localparam integer SEGMENT_WORDS = 8;
  localparam integer ENTRY_WORDS = 64;
  // words each way on every connection of links 0 and 1, and of links 2 and 3 before the power-down
  localparam integer SUSTAINED_WORDS = 768;
  localparam integer STRIP_WORDS = 64;
  localparam integer DEVICE_CREDIT = 60000;
  localparam integer RATE_WINDOW = 900;
  localparam integer RAIL_FALL_CYCLES = 40;
  localparam integer WATCHDOG_CYCLES = 40000;

  localparam [23:0] REG_ID = 24'h000000;
  localparam [23:0] REG_POWER_CONTROL = 24'h000001;
  localparam [23:0] REG_POWER_STATUS = 24'h000002;
  localparam [23:0] REG_ROUTE = 24'h001000;
  localparam [31:0] ID_VALUE = 32'hB7A7_0001;
  localparam [3:0] SEND_DONE = 4'd5;
  localparam [3:0] RECV_DONE = 4'd6;

  reg clk = 0;
  reg tck = 0;
  reg rst_n = 0;
  reg trst_n = 0;
  reg armed = 0;
  reg [63:0] cycle = 0;
  integer errors = 0;

  reg wq_valid = 0;
  reg [127:0] wq_entry = 0;
  wire wq_ready;
  wire [3:0] wq_space;
  wire wq_evt_valid;
  wire [31:0] wq_evt_data;
  wire axi_arvalid;
  wire axi_arready;
  wire [47:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire [1:0] axi_arid;
  wire axi_rvalid;
  wire axi_rready;
  wire [255:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  wire [1:0] axi_rid;
  wire axi_awvalid;
  wire axi_awready;
  wire [47:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire [1:0] axi_awid;
  wire axi_wvalid;
  wire axi_wready;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  wire axi_bvalid;
  wire axi_bready;
  wire [1:0] axi_bid;
  wire [3:0] rx_valid;
  wire [3:0] rx_first;
  wire [3:0] rx_last;
  wire [63:0] rx_data [0:3];
  wire [3:0] rx_ready;
  wire [3:0] tx_valid;
  wire [3:0] tx_first;
  wire [3:0] tx_last;
  wire [63:0] tx_data [0:3];
  wire [3:0] tx_ready;
  reg pwr_sw_good = 1;
  wire pwr_sw_ready;
  wire tdo;
  wire [7:0] scan_out;
  reg [3:0] powered = 4'b1111;

  brayer_te dut (
    .clk(clk),
    .rst_n(rst_n),
    .wq_valid(wq_valid),
    .wq_entry(wq_entry),
    .wq_ready(wq_ready),
    .wq_space(wq_space),
    .wq_evt_valid(wq_evt_valid),
    .wq_evt_ready(1'b1),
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
    .axi_bresp(2'b00),
    .axi_bid(axi_bid),
    .link0_rx_valid(rx_valid[0]), .link0_rx_first(rx_first[0]), .link0_rx_last(rx_last[0]),
    .link0_rx_data(rx_data[0]), .link0_rx_ready(rx_ready[0]),
    .link0_tx_valid(tx_valid[0]), .link0_tx_first(tx_first[0]), .link0_tx_last(tx_last[0]),
    .link0_tx_data(tx_data[0]), .link0_tx_ready(tx_ready[0]),
    .link1_rx_valid(rx_valid[1]), .link1_rx_first(rx_first[1]), .link1_rx_last(rx_last[1]),
    .link1_rx_data(rx_data[1]), .link1_rx_ready(rx_ready[1]),
    .link1_tx_valid(tx_valid[1]), .link1_tx_first(tx_first[1]), .link1_tx_last(tx_last[1]),
    .link1_tx_data(tx_data[1]), .link1_tx_ready(tx_ready[1]),
    .link2_rx_valid(rx_valid[2]), .link2_rx_first(rx_first[2]), .link2_rx_last(rx_last[2]),
    .link2_rx_data(rx_data[2]), .link2_rx_ready(rx_ready[2]),
    .link2_tx_valid(tx_valid[2]), .link2_tx_first(tx_first[2]), .link2_tx_last(tx_last[2]),
    .link2_tx_data(tx_data[2]), .link2_tx_ready(tx_ready[2]),
    .link3_rx_valid(rx_valid[3]), .link3_rx_first(rx_first[3]), .link3_rx_last(rx_last[3]),
    .link3_rx_data(rx_data[3]), .link3_rx_ready(rx_ready[3]),
    .link3_tx_valid(tx_valid[3]), .link3_tx_first(tx_first[3]), .link3_tx_last(tx_last[3]),
    .link3_tx_data(tx_data[3]), .link3_tx_ready(tx_ready[3]),
    .pwr_sw_good(pwr_sw_good),
    .pwr_sw_ready(pwr_sw_ready),
    .tck(tck),
    .tms(1'b1),
    .tdi(1'b0),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  host_memory memory (
    .clk(clk), .armed(armed),
    .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr), .arlen(axi_arlen), .arid(axi_arid),
    .rvalid(axi_rvalid), .rready(axi_rready), .rdata(axi_rdata), .rresp(axi_rresp), .rlast(axi_rlast), .rid(axi_rid),
    .awvalid(axi_awvalid), .awready(axi_awready), .awaddr(axi_awaddr), .awid(axi_awid),
    .wvalid(axi_wvalid), .wready(axi_wready), .wdata(axi_wdata), .wstrb(axi_wstrb), .wlast(axi_wlast),
    .bvalid(axi_bvalid), .bready(axi_bready), .bid(axi_bid)
  );

  link_device #(.LINK(0), .CONNECTIONS(CONNECTIONS)) device0 (
    .clk(clk), .armed(armed), .powered(powered[0]),
    .rx_valid(rx_valid[0]), .rx_first(rx_first[0]), .rx_last(rx_last[0]), .rx_data(rx_data[0]), .rx_ready(rx_ready[0]),
    .tx_valid(tx_valid[0]), .tx_first(tx_first[0]), .tx_last(tx_last[0]), .tx_data(tx_data[0]), .tx_ready(tx_ready[0]));
  link_device #(.LINK(1), .CONNECTIONS(CONNECTIONS)) device1 (
    .clk(clk), .armed(armed), .powered(powered[1]),
    .rx_valid(rx_valid[1]), .rx_first(rx_first[1]), .rx_last(rx_last[1]), .rx_data(rx_data[1]), .rx_ready(rx_ready[1]),
    .tx_valid(tx_valid[1]), .tx_first(tx_first[1]), .tx_last(tx_last[1]), .tx_data(tx_data[1]), .tx_ready(tx_ready[1]));
  link_device #(.LINK(2), .CONNECTIONS(CONNECTIONS)) device2 (
    .clk(clk), .armed(armed), .powered(powered[2]),
    .rx_valid(rx_valid[2]), .rx_first(rx_first[2]), .rx_last(rx_last[2]), .rx_data(rx_data[2]), .rx_ready(rx_ready[2]),
    .tx_valid(tx_valid[2]), .tx_first(tx_first[2]), .tx_last(tx_last[2]), .tx_data(tx_data[2]), .tx_ready(tx_ready[2]));
  link_device #(.LINK(3), .CONNECTIONS(CONNECTIONS)) device3 (
    .clk(clk), .armed(armed), .powered(powered[3]),
    .rx_valid(rx_valid[3]), .rx_first(rx_first[3]), .rx_last(rx_last[3]), .rx_data(rx_data[3]), .rx_ready(rx_ready[3]),
    .tx_valid(tx_valid[3]), .tx_first(tx_first[3]), .tx_last(tx_last[3]), .tx_data(tx_data[3]), .tx_ready(tx_ready[3]));

  // port handshakes
  valid_ready_checker #(.WIDTH(63), .NAME("axi_ar")) check_ar (
    .clk(clk), .rst_n(rst_n), .armed(armed), .enable(1'b1), .excuse(1'b0), .cycle(cycle),
    .valid(axi_arvalid), .ready(axi_arready), .payload({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid}));
  valid_ready_checker #(.WIDTH(289), .NAME("axi_w")) check_w (
    .clk(clk), .rst_n(rst_n), .armed(armed), .enable(1'b1), .excuse(1'b0), .cycle(cycle),
    .valid(axi_wvalid), .ready(axi_wready), .payload({axi_wdata, axi_wstrb, axi_wlast}));
  valid_ready_checker #(.WIDTH(66), .NAME("link0_tx")) check_tx0 (
    .clk(clk), .rst_n(rst_n), .armed(armed), .enable(1'b1), .excuse(1'b0), .cycle(cycle),
    .valid(tx_valid[0]), .ready(tx_ready[0]), .payload({tx_first[0], tx_last[0], tx_data[0]}));
  valid_ready_checker #(.WIDTH(66), .NAME("link1_tx")) check_tx1 (
    .clk(clk), .rst_n(rst_n), .armed(armed), .enable(1'b1), .excuse(1'b0), .cycle(cycle),
    .valid(tx_valid[1]), .ready(tx_ready[1]), .payload({tx_first[1], tx_last[1], tx_data[1]}));

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  always @(posedge clk)
    cycle <= cycle + 1;

  // clock tree nets follow their root, written by the preparation script
  task force_clocks;
    begin
      `include "clock_force.vh"
    end
  endtask

  // power-on state of every flop and macro row, drawn by the preparation script
  task initialize_state;
    begin
      `include "state_init.vh"
    end
  endtask

  task force_strip;
    begin
      `include "strip_force.vh"
    end
  endtask

  task fail;
    input [8*120-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  // always-on outputs: every output but the ports of links 2 and 3
  reg [31:0] x_seen = 0;
  reg checking_x = 0;
  // an unknown output decides the run; a short tail shows where else it spreads
  localparam integer X_TAIL_CYCLES = 100;
  reg [63:0] x_failed_at = 0;
  reg x_failed = 0;

  task check_known;
    input integer group;
    input [8*24-1:0] name;
    input known;
    begin
      if (!known && !x_seen[group]) begin
        x_seen[group] = 1;
        errors = errors + 1;
        $display("ERROR cycle %0d: unknown on always-on output %0s", cycle, name);
        if (!x_failed) begin
          x_failed = 1;
          x_failed_at = cycle;
        end
      end
    end
  endtask

  task check_outputs;
    begin
      check_known(0, "wq_ready", ^wq_ready !== 1'bx);
      check_known(1, "wq_space", ^wq_space !== 1'bx);
      check_known(2, "wq_evt_valid", ^wq_evt_valid !== 1'bx);
      check_known(3, "wq_evt_data", ^wq_evt_data !== 1'bx);
      check_known(4, "axi_arvalid", ^axi_arvalid !== 1'bx);
      check_known(5, "axi_ar payload", ^{axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid} !== 1'bx);
      check_known(6, "axi_rready", ^axi_rready !== 1'bx);
      check_known(7, "axi_awvalid", ^axi_awvalid !== 1'bx);
      check_known(8, "axi_aw payload", ^{axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awid} !== 1'bx);
      check_known(9, "axi_wvalid", ^axi_wvalid !== 1'bx);
      check_known(10, "axi_wdata", ^axi_wdata !== 1'bx);
      check_known(11, "axi_wstrb", ^{axi_wstrb, axi_wlast} !== 1'bx);
      check_known(12, "axi_bready", ^axi_bready !== 1'bx);
      check_known(13, "link0_rx_ready", ^rx_ready[0] !== 1'bx);
      check_known(14, "link0_tx control", ^{tx_valid[0], tx_first[0], tx_last[0]} !== 1'bx);
      check_known(15, "link0_tx_data", ^tx_data[0] !== 1'bx);
      check_known(16, "link1_rx_ready", ^rx_ready[1] !== 1'bx);
      check_known(17, "link1_tx control", ^{tx_valid[1], tx_first[1], tx_last[1]} !== 1'bx);
      check_known(18, "link1_tx_data", ^tx_data[1] !== 1'bx);
      check_known(19, "pwr_sw_ready", ^pwr_sw_ready !== 1'bx);
      check_known(20, "tdo", ^tdo !== 1'bx);
      check_known(21, "scan_out[5:0]", ^scan_out[5:0] !== 1'bx);
      check_known(22, "scan_out[6]", ^scan_out[6] !== 1'bx);
      check_known(23, "scan_out[7]", ^scan_out[7] !== 1'bx);
    end
  endtask

  always @(negedge clk) begin
    if (checking_x)
      check_outputs();
    if (x_failed && cycle > x_failed_at + X_TAIL_CYCLES)
      finish();
  end

  // sampled mid-cycle and again just before the rising edge
  always @(negedge clk) begin
    #(PERIOD_NS / 2.0 - 0.05);
    if (checking_x)
      check_outputs();
  end

  // regulator
  reg last_ready = 1;
  reg rail_falling = 0;
  integer rail_count = 0;
  reg power_down_signalled = 0;

  always @(negedge clk) begin
    if (armed && pwr_sw_ready === 1'b1 && last_ready === 1'b0 && power_down_signalled) begin
      rail_falling = 1;
      rail_count = RAIL_FALL_CYCLES;
    end
    last_ready = pwr_sw_ready;
    if (rail_falling) begin
      if (rail_count == 0) begin
        pwr_sw_good = 0;
        rail_falling = 0;
      end else
        rail_count = rail_count - 1;
    end
  end

  // host: posts first, then sends under wq_space
  localparam integer ENTRIES = 256;
  reg [127:0] post_entry [0:ENTRIES-1];
  integer post_head = 0;
  integer post_tail = 0;
  reg [127:0] send_entry [0:3][0:ENTRIES-1];
  integer send_head [0:3];
  integer send_tail [0:3];
  integer presenting = -2;
  integer next_link = 0;
  integer send_done [0:3];
  integer recv_done [0:3];
  integer events = 0;

  initial
    for (integer link = 0; link < 4; link = link + 1) begin
      send_head[link] = 0;
      send_tail[link] = 0;
      send_done[link] = 0;
      recv_done[link] = 0;
    end

  always @(posedge clk) begin
    if (armed && wq_valid && wq_ready === 1'b1) begin
      if (presenting == -1)
        post_head = post_head + 1;
      else
        send_head[presenting] = send_head[presenting] + 1;
      presenting = -2;
    end
    if (armed && wq_evt_valid === 1'b1) begin
      events = events + 1;
      case (wq_evt_data[31:28])
        SEND_DONE: send_done[wq_evt_data[27:26]] = send_done[wq_evt_data[27:26]] + 1;
        RECV_DONE: recv_done[wq_evt_data[27:26]] = recv_done[wq_evt_data[27:26]] + 1;
        default: fail("unexpected event");
      endcase
    end
  end

  always @(negedge clk) begin : host_present
    integer step;
    integer link;
    if (presenting == -2 && armed) begin
      if (post_tail > post_head) begin
        presenting = -1;
        wq_entry = post_entry[post_head % ENTRIES];
      end else begin
        for (step = 0; step < 4 && presenting == -2; step = step + 1) begin
          link = (next_link + step) % 4;
          if (send_tail[link] > send_head[link] && wq_space[link] === 1'b1) begin
            presenting = link;
            wq_entry = send_entry[link][send_head[link] % ENTRIES];
            next_link = (link + 1) % 4;
          end
        end
      end
    end
    wq_valid = presenting != -2;
  end

  function [7:0] queue_pair;
    input integer link;
    input integer slot;
    begin
      queue_pair = 2 * (4 * link + slot);
    end
  endfunction

  function [7:0] connection;
    input integer link;
    input integer slot;
    begin
      connection = 64 * link + 1 + 9 * slot + link;
    end
  endfunction

  task queue_traffic;
    input integer link;
    input integer words;
    integer slot;
    integer entry;
    reg [47:0] address;
    begin
      for (slot = 0; slot < CONNECTIONS; slot = slot + 1) begin
        address = {4'h5, 20'd0, connection(link, slot), 16'd0};
        post_entry[post_tail % ENTRIES] = {2'b10, queue_pair(link, slot), 5'd0, words[15:0], 49'd0, address};
        post_tail = post_tail + 1;
      end
      for (entry = 0; entry < words / ENTRY_WORDS; entry = entry + 1)
        for (slot = 0; slot < CONNECTIONS; slot = slot + 1) begin
          address = {4'hA, 20'd0, connection(link, slot), 16'd0} + 48'd8 * ENTRY_WORDS * entry;
          send_entry[link][send_tail[link] % ENTRIES] = {2'b01, queue_pair(link, slot), SEGMENT_WORDS[4:0],
                                                         ENTRY_WORDS[15:0], 49'd0, address};
          send_tail[link] = send_tail[link] + 1;
        end
    end
  endtask

  // configuration on CPort 0 of link 0, one segment outstanding
  reg [15:0] config_seq = 0;
  reg [64*32-1:0] commands;
  integer command_count;

  task add_command;
    input [7:0] opcode;
    input [23:0] address;
    input [31:0] data;
    begin
      commands[64 * command_count +: 64] = {opcode, address, data};
      command_count = command_count + 1;
    end
  endtask

  // the segment ends with a read, so its response shows that every command before it is done
  task send_commands;
    output [31:0] last_read;
    integer segments;
    integer words;
    integer waited;
    begin
      segments = device0.config_segments;
      words = device0.config_words;
      device0.config_segment(config_seq, command_count, commands);
      config_seq = config_seq + 1;
      waited = 0;
      while (device0.config_segments == segments && waited < 3000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (device0.config_segments == segments) begin
        fail("no configuration response");
        last_read = 32'hx;
      end else
        last_read = device0.config_word[device0.config_words - 1][31:0];
      command_count = 0;
    end
  endtask

  task read_register;
    input [23:0] address;
    output [31:0] value;
    begin
      command_count = 0;
      add_command(8'h02, address, 32'd0);
      send_commands(value);
    end
  endtask

  task wait_power;
    input isolated;
    output [31:0] status;
    integer polls;
    begin
      polls = 0;
      status = 32'h2;
      while ((status[1] !== 1'b0 || status[0] !== isolated) && polls < 200) begin
        repeat (20) @(negedge clk);
        read_register(REG_POWER_STATUS, status);
        polls = polls + 1;
      end
      if (status[1] !== 1'b0 || status[0] !== isolated)
        fail(isolated ? "strip not isolated by the power-down" : "strip not powered by the power-up");
    end
  endtask

  function integer words_to_engine;
    input integer link;
    begin
      case (link)
        0: words_to_engine = device0.words_to_engine;
        default: words_to_engine = device1.words_to_engine;
      endcase
    end
  endfunction

  function integer words_from_engine;
    input integer link;
    begin
      case (link)
        0: words_from_engine = device0.words_from_engine;
        default: words_from_engine = device1.words_from_engine;
      endcase
    end
  endfunction

  function done;
    input dummy;
    begin
      done = device0.planned_left(0) == 0 && device1.planned_left(0) == 0
             && device0.offer_tail == device0.offer_head && device1.offer_tail == device1.offer_head
             && send_head[0] == send_tail[0] && send_head[1] == send_tail[1] && post_head == post_tail
             && memory.outstanding(0) == 0
             && device0.received_words[0] + device0.received_words[1] + device0.received_words[2]
                + device0.received_words[3] == CONNECTIONS * SUSTAINED_WORDS
             && device1.received_words[0] + device1.received_words[1] + device1.received_words[2]
                + device1.received_words[3] == CONNECTIONS * SUSTAINED_WORDS
             && memory.words_written == 2 * CONNECTIONS * (SUSTAINED_WORDS + STRIP_WORDS)
             && send_done[0] + send_done[1] == 2 * CONNECTIONS * SUSTAINED_WORDS / ENTRY_WORDS
             && recv_done[0] + recv_done[1] == 2 * CONNECTIONS;
    end
  endfunction

  reg [31:0] status;
  reg [7:0] route;
  reg [63:0] forced_cycle;
  integer first_words [0:3];
  integer link;
  integer slot;
  integer waited;
  real rate;
  real least_rate;

  initial begin
    if (!$test$plusargs("no_watchdog")) begin
      #(PERIOD_NS * WATCHDOG_CYCLES);
      fail("watchdog");
      $display("NETLIST POWER FAIL (watchdog after %0d cycles)", WATCHDOG_CYCLES);
      $finish;
    end
  end

  final
    $display("simulated %0d cycles", cycle);

  initial begin
    initialize_state();
    force_clocks();
    #(PERIOD_NS / 4.0);
    checking_x = 1;
    armed = 1;

    // power-on reset of both domains
    #(5 * TCK_PERIOD_NS);
    @(negedge clk);
    rst_n = 1;
    @(negedge tck);
    trst_n = 1;
    repeat (8) @(negedge clk);

    // routes and strip power-up
    command_count = 0;
    for (link = 0; link < 4; link = link + 1)
      for (slot = 0; slot < CONNECTIONS; slot = slot + 1) begin
        route = connection(link, slot);
        add_command(8'h01, REG_ROUTE + queue_pair(link, slot), {23'd0, 1'b1, route});
      end
    add_command(8'h02, REG_ID, 32'd0);
    send_commands(status);
    if (status !== ID_VALUE)
      fail("ID register after the route writes");
    command_count = 0;
    add_command(8'h01, REG_POWER_CONTROL, 32'h2);
    add_command(8'h02, REG_POWER_STATUS, 32'd0);
    send_commands(status);
    wait_power(1'b0, status);
    $display("cycle %0d: strip powered, POWER_STATUS %h", cycle, status);

    // traffic on all four links
    for (slot = 0; slot < CONNECTIONS; slot = slot + 1) begin
      device0.grant(slot, DEVICE_CREDIT);
      device1.grant(slot, DEVICE_CREDIT);
      device2.grant(slot, DEVICE_CREDIT);
      device3.grant(slot, DEVICE_CREDIT);
      device0.plan(slot, SUSTAINED_WORDS);
      device1.plan(slot, SUSTAINED_WORDS);
      device2.plan(slot, STRIP_WORDS);
      device3.plan(slot, STRIP_WORDS);
    end
    queue_traffic(2, STRIP_WORDS);
    queue_traffic(3, STRIP_WORDS);
    queue_traffic(0, SUSTAINED_WORDS);
    queue_traffic(1, SUSTAINED_WORDS);
    device0.generating = 1;
    device1.generating = 1;
    device2.generating = 1;
    device3.generating = 1;

    // drain-then-isolate with links 0 and 1 busy
    waited = 0;
    while ((device2.planned_left(0) != 0 || device3.planned_left(0) != 0 || send_head[2] != send_tail[2]
            || send_head[3] != send_tail[3] || device2.offer_tail != device2.offer_head
            || device3.offer_tail != device3.offer_head) && waited < 5000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    power_down_signalled = 1;
    command_count = 0;
    add_command(8'h01, REG_POWER_CONTROL, 32'h1);
    add_command(8'h02, REG_POWER_STATUS, 32'd0);
    send_commands(status);
    wait_power(1'b1, status);
    $display("cycle %0d: strip isolated, POWER_STATUS %h", cycle, status);
    if (status[2] !== 1'b0)
      fail("drain-then-isolate timed out");
    for (link = 2; link < 4; link = link + 1)
      if (send_done[link] != CONNECTIONS * STRIP_WORDS / ENTRY_WORDS || recv_done[link] != CONNECTIONS)
        fail("links 2 and 3 not drained before isolation");
    if (device2.received_words[0] + device2.received_words[1] + device2.received_words[2] + device2.received_words[3]
        != CONNECTIONS * STRIP_WORDS
        || device3.received_words[0] + device3.received_words[1] + device3.received_words[2]
           + device3.received_words[3] != CONNECTIONS * STRIP_WORDS)
      fail("sends of links 2 and 3 not all delivered before isolation");

    // rail off, strip unknown
    waited = 0;
    while (pwr_sw_good && waited < 1000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (pwr_sw_good)
      fail("pwr_sw_ready did not signal the power-down");
    powered[3:2] = 2'b00;
    force_strip();
    forced_cycle = cycle;
    #0.01;
    if (tx_valid[2] !== 1'bx || tx_valid[3] !== 1'bx)
      fail("the port gates of links 2 and 3 are not unknown after the force");
    $display("cycle %0d: links 2 and 3 unknown", cycle);

    // rate of links 0 and 1
    for (link = 0; link < 2; link = link + 1) begin
      first_words[2 * link] = words_to_engine(link);
      first_words[2 * link + 1] = words_from_engine(link);
    end
    repeat (RATE_WINDOW) @(negedge clk);
    least_rate = 1.0;
    for (link = 0; link < 2; link = link + 1) begin
      rate = (words_to_engine(link) - first_words[2 * link]) / (1.0 * RATE_WINDOW);
      $display("link %0d rx: %0.3f words per cycle", link, rate);
      if (rate < least_rate)
        least_rate = rate;
      rate = (words_from_engine(link) - first_words[2 * link + 1]) / (1.0 * RATE_WINDOW);
      $display("link %0d tx: %0.3f words per cycle", link, rate);
      if (rate < least_rate)
        least_rate = rate;
    end
    $display("FIGURE forced_link_words_per_cycle %0.3f", least_rate);
    read_register(REG_POWER_STATUS, status);
    if (status[0] !== 1'b1 || status[3] !== 1'b0)
      fail("POWER_STATUS does not show the strip isolated with the rail down");

    waited = 0;
    while (!done(0) && waited < 20000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    repeat (20) @(negedge clk);
    finish();
  end

  task finish;
    integer total;
    begin
      if (!done(0)) begin
        fail("traffic on links 0 and 1 not finished: a segment or a word was lost");
        $display("  link 0: %0d and link 1: %0d words sent to the device; %0d words written to memory",
                 device0.received_words[0] + device0.received_words[1] + device0.received_words[2]
                 + device0.received_words[3],
                 device1.received_words[0] + device1.received_words[1] + device1.received_words[2]
                 + device1.received_words[3], memory.words_written);
      end
      $display("%0d cycles, %0d after links 2 and 3 went unknown; %0d events", cycle, cycle - forced_cycle, events);
      total = errors + memory.errors + device0.errors + device1.errors + device2.errors + device3.errors
              + check_ar.errors + check_w.errors + check_tx0.errors + check_tx1.errors;
      if (total == 0)
        $display("NETLIST POWER PASS");
      else
        $display("NETLIST POWER FAIL (%0d errors)", total);
      $finish;
    end
  endtask

endmodule
