`timescale 1ns/1ps

module mbist_tb;

  localparam real PERIOD_NS = 1.111;
  localparam real TCK_PERIOD_NS = 40.0;
  // TMS and TDI change this long after the rising edge of tck
  localparam real LAUNCH_NS = 10.0;
  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_BYPASS = 4'b1111;
  localparam [3:0] IR_MBIST_CMD = 4'b1000;
  localparam [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam [31:0] IDCODE_VALUE = 32'h1B7A_E001;
  localparam integer MARCH_CYCLES_PER_ROW = 15;
  localparam integer MARCH_START_CYCLES = 80;
  localparam integer POLL_CYCLES = 1500;
  // clk cycles that one status read through the TAP takes, rounded up
  localparam integer STATUS_READ_CYCLES = 2000;
  localparam integer RUN_LIMIT_CYCLES = 60000;

  reg clk = 0;
  reg tck = 0;
  reg rst_n = 0;
  reg trst_n = 0;
  reg tms = 1;
  reg tdi = 0;
  wire tdo;
  reg [63:0] cycle = 0;
  integer errors = 0;

  brayer_te dut (
    .clk(clk),
    .rst_n(rst_n),
    .wq_valid(1'b0),
    .wq_entry(128'd0),
    .wq_ready(),
    .wq_space(),
    .wq_evt_valid(),
    .wq_evt_ready(1'b1),
    .wq_evt_data(),
    .axi_arvalid(),
    .axi_arready(1'b1),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arid(),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .axi_rdata(256'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .axi_rid(2'd0),
    .axi_awvalid(),
    .axi_awready(1'b1),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awid(),
    .axi_wvalid(),
    .axi_wready(1'b1),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .axi_bresp(2'd0),
    .axi_bid(2'd0),
    .link0_rx_valid(1'b0), .link0_rx_first(1'b0), .link0_rx_last(1'b0), .link0_rx_data(64'd0), .link0_rx_ready(),
    .link0_tx_valid(), .link0_tx_first(), .link0_tx_last(), .link0_tx_data(), .link0_tx_ready(1'b1),
    .link1_rx_valid(1'b0), .link1_rx_first(1'b0), .link1_rx_last(1'b0), .link1_rx_data(64'd0), .link1_rx_ready(),
    .link1_tx_valid(), .link1_tx_first(), .link1_tx_last(), .link1_tx_data(), .link1_tx_ready(1'b1),
    .link2_rx_valid(1'b0), .link2_rx_first(1'b0), .link2_rx_last(1'b0), .link2_rx_data(64'd0), .link2_rx_ready(),
    .link2_tx_valid(), .link2_tx_first(), .link2_tx_last(), .link2_tx_data(), .link2_tx_ready(1'b1),
    .link3_rx_valid(1'b0), .link3_rx_first(1'b0), .link3_rx_last(1'b0), .link3_rx_data(64'd0), .link3_rx_ready(),
    .link3_tx_valid(), .link3_tx_first(), .link3_tx_last(), .link3_tx_data(), .link3_tx_ready(1'b1),
    // a product that keeps VDD_SW on: the rail is good throughout
    .pwr_sw_good(1'b1),
    .pwr_sw_ready(),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out()
  );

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

  task fail;
    input [8*120-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR cycle %0d: %0s", cycle, message);
    end
  endtask

  // TAP access; tdo is read just before a rising edge of tck
  task launch;
    begin
      @(posedge tck);
      #(LAUNCH_NS);
    end
  endtask

  task step;
    input value;
    begin
      launch();
      tms = value;
    end
  endtask

  // from Shift, the last bit goes with TMS high to Exit1, then Update and Run-Test/Idle
  task shift_bits;
    input integer bits;
    input [63:0] data_in;
    output [63:0] data_out;
    integer i;
    begin
      data_out = 0;
      for (i = 0; i < bits; i = i + 1) begin
        launch();
        tdi = data_in[i];
        tms = i == bits - 1;
        #(TCK_PERIOD_NS - LAUNCH_NS - 1.0);
        data_out[i] = tdo;
      end
      step(1);
      step(0);
    end
  endtask

  task scan_ir;
    input [3:0] instruction;
    output [3:0] captured;
    reg [63:0] out;
    begin
      step(1);
      step(1);
      step(0);
      step(0);
      shift_bits(4, {60'd0, instruction}, out);
      captured = out[3:0];
    end
  endtask

  task scan_dr;
    input integer bits;
    input [63:0] data_in;
    output [63:0] data_out;
    begin
      step(1);
      step(0);
      step(0);
      shift_bits(bits, data_in, data_out);
    end
  endtask

  task core_reset;
    begin
      @(negedge clk);
      rst_n = 0;
      repeat (8) @(negedge clk);
      rst_n = 1;
      repeat (8) @(negedge clk);
    end
  endtask

  task read_status;
    output [37:0] status;
    reg [63:0] out;
    reg [3:0] captured;
    begin
      scan_ir(IR_MBIST_STATUS, captured);
      scan_dr(38, 64'd0, out);
      status = out[37:0];
      if (status[37:26] !== 0)
        fail("MBIST_STATUS reserved bits set");
    end
  endtask

  // one MBIST run through the TAP
  task run;
    input [11:0] select;
    input power_first;
    input [11:0] untested;
    input [8*24-1:0] name;
    output [37:0] status;
    reg [63:0] out;
    reg [3:0] captured;
    reg [63:0] start;
    integer length;
    integer macro;
    begin
      length = 0;
      for (macro = 0; macro < 12; macro = macro + 1)
        if (select[macro] && !untested[macro])
          length = length + MARCH_CYCLES_PER_ROW * (macro < 4 ? 128 : 256);
      scan_ir(IR_MBIST_CMD, captured);
      scan_dr(16, {48'd0, 2'b00, power_first, 1'b1, select}, out);
      start = cycle;
      status = 0;

      // still busy shortly before the March can end
      if (length > MARCH_START_CYCLES + 2 * STATUS_READ_CYCLES) begin
        repeat (length - MARCH_START_CYCLES - 2 * STATUS_READ_CYCLES) @(negedge clk);
        read_status(status);
        if (status[25] !== 1'b1)
          fail({name, ": done sooner than the March of the tested macros"});
      end

      while (status[24] !== 1'b1 || status[25] !== 1'b0) begin
        repeat (POLL_CYCLES) @(negedge clk);
        read_status(status);
        if (status[25] === 1'b1 && status[24:0] !== 0)
          fail("MBIST_STATUS shows results while busy");
        if (cycle - start > RUN_LIMIT_CYCLES) begin
          fail("MBIST still busy");
          status[24] = 1;
          status[25] = 0;
        end
      end
      $display("%0s: fail %h, untested %h, done after at most %0d cycles (March of the tested macros %0d)", name,
               status[11:0], status[23:12], cycle - start, length);
      if (status[11:0] !== 12'h000)
        fail({name, ": a macro failed March C-"});
      if (status[23:12] !== untested)
        fail({name, ": untested macros differ from the expected ones"});
    end
  endtask

  reg [63:0] out;
  reg [3:0] captured;
  reg [37:0] status;
  reg [37:0] result;
  integer runs;

  initial begin
    initialize_state();
    force_clocks();

    // power-on reset of both domains
    #(5 * TCK_PERIOD_NS);
    @(negedge clk);
    rst_n = 1;
    @(negedge tck);
    trst_n = 1;

    // +run=1 gives the run with the strip on, +run=2 the run with it isolated, and no option both in turn
    if (!$value$plusargs("run=%d", runs))
      runs = 3;

    // IDCODE and BYPASS
    repeat (2) step(1);
    step(0);
    scan_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail("first scan after trst_n does not read IDCODE");
    scan_ir(IR_BYPASS, captured);
    if (captured[1:0] !== 2'b01)
      fail("IR capture is not xx01");
    scan_dr(9, 64'h1A5, out);
    if (out[8:0] !== 9'h14A)
      fail("BYPASS does not delay by one bit");
    scan_ir(IR_IDCODE, captured);
    scan_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail("IDCODE instruction does not read IDCODE");

    // strip powered by the command
    if (runs[0]) begin
      run(12'hFFF, 1'b1, 12'h000, "strip on", result);
      core_reset();
      read_status(status);
      if (status[25:0] !== result[25:0])
        fail("results not kept through the core reset after MBIST, or MBIST runs again");
    end

    // strip isolated, as reset leaves it
    if (runs[1]) begin
      run(12'hFFF, 1'b0, 12'hF00, "strip isolated", result);
      core_reset();
      read_status(status);
      if (status[25:0] !== result[25:0])
        fail("results not kept through the core reset after MBIST, or MBIST runs again");
    end

    if (errors == 0)
      $display("NETLIST MBIST PASS");
    else
      $display("NETLIST MBIST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 200000);
    $display("NETLIST MBIST FAIL (watchdog)");
    $finish;
  end

  final
    $display("simulated %0d cycles", cycle);

endmodule
