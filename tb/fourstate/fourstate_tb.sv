`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real TCK_PERIOD = 40.0;
  localparam real RESET_NS = 200.0;
  localparam int RUN_CYCLES = 1200;
  localparam logic [31:0] IDCODE = 32'h1B7A_E001;
  localparam int CONTROLS = 30;

  logic clk = 1'b0;
  logic tck = 1'b0;
  always #(CLK_PERIOD / 2) clk = !clk;
  always #(TCK_PERIOD / 2) tck = !tck;

  // VDD_SW is off from power-on in the strip_off run, so the rail never reports good
  logic strip_off;
  initial strip_off = $test$plusargs("strip_off");

  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic pwr_sw_good;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic [3:0] rx_valid = '0;
  logic [3:0] rx_first = '0;
  logic [3:0] rx_last = '0;
  logic [63:0] rx_data [4];

  initial begin
    pwr_sw_good = !strip_off;
    for (int link = 0; link < 4; link++)
      rx_data[link] = '0;
  end

  wire wq_ready;
  wire [3:0] wq_space;
  wire wq_evt_valid;
  wire [31:0] wq_evt_data;
  wire axi_arvalid;
  wire [47:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire [2:0] axi_arsize;
  wire [1:0] axi_arburst;
  wire [1:0] axi_arid;
  wire axi_rready;
  wire axi_awvalid;
  wire [47:0] axi_awaddr;
  wire [7:0] axi_awlen;
  wire [2:0] axi_awsize;
  wire [1:0] axi_awburst;
  wire [1:0] axi_awid;
  wire axi_wvalid;
  wire [255:0] axi_wdata;
  wire [31:0] axi_wstrb;
  wire axi_wlast;
  wire axi_bready;
  wire [3:0] rx_ready;
  wire [3:0] tx_valid;
  wire [3:0] tx_first;
  wire [3:0] tx_last;
  wire [63:0] tx_data [4];
  wire pwr_sw_ready;
  wire tdo;
  wire [7:0] scan_out;

  brayer_te dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .wq_valid       (1'b0),
    .wq_entry       (128'd0),
    .wq_ready       (wq_ready),
    .wq_space       (wq_space),
    .wq_evt_valid   (wq_evt_valid),
    .wq_evt_ready   (1'b1),
    .wq_evt_data    (wq_evt_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arid       (axi_arid),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      (256'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .axi_rid        (2'd0),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awid       (axi_awid),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bresp      (2'd0),
    .axi_bid        (2'd0),
    .link0_rx_valid (rx_valid[0]),
    .link0_rx_first (rx_first[0]),
    .link0_rx_last  (rx_last[0]),
    .link0_rx_data  (rx_data[0]),
    .link0_rx_ready (rx_ready[0]),
    .link0_tx_valid (tx_valid[0]),
    .link0_tx_first (tx_first[0]),
    .link0_tx_last  (tx_last[0]),
    .link0_tx_data  (tx_data[0]),
    .link0_tx_ready (1'b1),
    .link1_rx_valid (rx_valid[1]),
    .link1_rx_first (rx_first[1]),
    .link1_rx_last  (rx_last[1]),
    .link1_rx_data  (rx_data[1]),
    .link1_rx_ready (rx_ready[1]),
    .link1_tx_valid (tx_valid[1]),
    .link1_tx_first (tx_first[1]),
    .link1_tx_last  (tx_last[1]),
    .link1_tx_data  (tx_data[1]),
    .link1_tx_ready (1'b1),
    .link2_rx_valid (rx_valid[2]),
    .link2_rx_first (rx_first[2]),
    .link2_rx_last  (rx_last[2]),
    .link2_rx_data  (rx_data[2]),
    .link2_rx_ready (rx_ready[2]),
    .link2_tx_valid (tx_valid[2]),
    .link2_tx_first (tx_first[2]),
    .link2_tx_last  (tx_last[2]),
    .link2_tx_data  (tx_data[2]),
    .link2_tx_ready (1'b1),
    .link3_rx_valid (rx_valid[3]),
    .link3_rx_first (rx_first[3]),
    .link3_rx_last  (rx_last[3]),
    .link3_rx_data  (rx_data[3]),
    .link3_rx_ready (rx_ready[3]),
    .link3_tx_valid (tx_valid[3]),
    .link3_tx_first (tx_first[3]),
    .link3_tx_last  (tx_last[3]),
    .link3_tx_data  (tx_data[3]),
    .link3_tx_ready (1'b1),
    .pwr_sw_good    (pwr_sw_good),
    .pwr_sw_ready   (pwr_sw_ready),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // outputs of links 2 and 3 unknown from time zero
  initial begin
    if ($test$plusargs("strip_off")) begin
`include "strip_forces.vh"
    end
  end

  // control outputs and their names, in the same order
  wire [CONTROLS-1:0] control = {
    wq_ready, wq_space, wq_evt_valid,
    axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready,
    rx_ready[0], tx_valid[0], tx_first[0], tx_last[0],
    rx_ready[1], tx_valid[1], tx_first[1], tx_last[1],
    rx_ready[2], tx_valid[2], tx_first[2], tx_last[2],
    rx_ready[3], tx_valid[3], tx_first[3], tx_last[3],
    pwr_sw_ready, tdo
  };
  string names [CONTROLS];
  initial begin
    names = '{
      "wq_ready", "wq_space[3]", "wq_space[2]", "wq_space[1]", "wq_space[0]", "wq_evt_valid",
      "axi_arvalid", "axi_rready", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready",
      "link0_rx_ready", "link0_tx_valid", "link0_tx_first", "link0_tx_last",
      "link1_rx_ready", "link1_tx_valid", "link1_tx_first", "link1_tx_last",
      "link2_rx_ready", "link2_tx_valid", "link2_tx_first", "link2_tx_last",
      "link3_rx_ready", "link3_tx_valid", "link3_tx_first", "link3_tx_last",
      "pwr_sw_ready", "tdo"
    };
  end

  logic [CONTROLS-1:0] judged;
  initial judged = '1;

  // every control output known at every falling edge from the first rising edge after reset
  logic armed = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  logic [CONTROLS-1:0] seen_unknown = '0;
  always @(negedge clk) begin
    if (armed) begin
      samples++;
      if ((^(control & judged)) === 1'bx) begin
        unknown_samples++;
        for (int i = 0; i < CONTROLS; i++) begin
          if (judged[CONTROLS-1-i] && control[CONTROLS-1-i] !== 1'b0 && control[CONTROLS-1-i] !== 1'b1
              && !seen_unknown[CONTROLS-1-i]) begin
            seen_unknown[CONTROLS-1-i] = 1'b1;
            $display("unknown %s = %b at %0.3f ns", names[i], control[CONTROLS-1-i], $realtime);
          end
        end
      end
    end
  end

  // link 0 word, offered from a falling edge until ready is seen
  int words_refused = 0;
  task automatic link0_word(input logic first, input logic last, input logic [63:0] data);
    int waited;
    rx_valid[0] = 1'b1;
    rx_first[0] = first;
    rx_last[0] = last;
    rx_data[0] = data;
    waited = 0;
    while (rx_ready[0] !== 1'b1 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (rx_ready[0] !== 1'b1)
      words_refused++;
    @(negedge clk);
    rx_valid[0] = 1'b0;
    rx_first[0] = 1'b0;
    rx_last[0] = 1'b0;
  endtask

  // TAP step on the falling edge of tck, tdo taken on the rising edge
  task automatic tap_step(input logic mode, output logic out);
    @(negedge tck);
    tms = mode;
    @(posedge tck);
    out = tdo;
  endtask

  logic [31:0] idcode;
  logic strip_powered;
  string run_name;
  string strip_state;

  initial begin
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    @(posedge clk);
    armed = 1'b1;

    fork
      // power-up request as one configuration segment on link 0, CPort 0
      begin
        repeat (10) @(negedge clk);
        link0_word(1'b1, 1'b0, {6'd0, 16'd0, 5'd1, 16'd0, 1'b0, 20'd0});
        link0_word(1'b0, 1'b1, {8'h01, 24'h000001, 32'h2});
      end

      // IDCODE through the TAP
      begin
        logic bit_out;
        repeat (5) tap_step(1'b1, bit_out);
        tap_step(1'b0, bit_out);
        tap_step(1'b1, bit_out);
        tap_step(1'b0, bit_out);
        tap_step(1'b0, bit_out);
        for (int i = 0; i < 32; i++) begin
          tap_step(i == 31, bit_out);
          idcode[i] = bit_out;
        end
        tap_step(1'b1, bit_out);
        tap_step(1'b0, bit_out);
      end
    join

    repeat (RUN_CYCLES) @(negedge clk);
    strip_powered = (pwr_sw_ready === 1'b0) && (rx_ready[2] === 1'b1);
    run_name = "normal";
    strip_state = "isolated";
    if (strip_off)
      run_name = "strip_off";
    if (strip_powered)
      strip_state = "powered";

    $display("run %s: %0d samples of %0d control outputs, %0d with an unknown; IDCODE %h; strip %s",
             run_name, samples, CONTROLS, unknown_samples, idcode, strip_state);
    if (unknown_samples != 0)
      $display("FOURSTATE FAIL: %0d samples with an unknown control output", unknown_samples);
    else if (words_refused != 0)
      $display("FOURSTATE FAIL: link 0 refused the power-up request");
    else if (idcode !== IDCODE)
      $display("FOURSTATE FAIL: IDCODE %h, not %h", idcode, IDCODE);
    else if (strip_powered === strip_off)
      $display("FOURSTATE FAIL: the strip is %s after the power-up request", strip_state);
    else
      $display("FOURSTATE PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(RESET_NS + 20000.0);
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
