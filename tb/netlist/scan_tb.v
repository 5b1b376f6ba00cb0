`timescale 1ns/1ps

module scan_tb;

  localparam integer CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  // bits shifted after the longest chain's length, so that every chain shows the whole pattern
  localparam integer PATTERN_BITS = 256;
  localparam integer MAX_LENGTH = 8192;

  reg clk = 0;
  reg [63:0] cycle = 0;
  reg [7:0] scan_in = 0;
  wire [7:0] scan_out;

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer measured [0:CHAINS-1];
  reg measured_invert [0:CHAINS-1];
  reg last_out [0:CHAINS-1];
  reg [15:0] history [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg [MAX_LENGTH+PATTERN_BITS-1:0] sent [0:CHAINS-1];
  integer longest;
  integer cycles;
  integer total;
  integer chain;
  integer bit_index;
  reg expected;
  reg [8*32-1:0] name;
  integer value;

  brayer_te dut (
    .clk(clk),
    .rst_n(1'b1),
    .tck(clk),
    .tms(1'b1),
    .tdi(1'b0),
    .trst_n(1'b1),
    .tdo(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wq_valid(1'b0),
    .wq_entry(128'd0),
    .wq_ready(),
    .wq_space(),
    .wq_evt_valid(),
    .wq_evt_ready(1'b0),
    .wq_evt_data(),
    .axi_arvalid(),
    .axi_arready(1'b0),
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
    .axi_awready(1'b0),
    .axi_awaddr(),
    .axi_awlen(),
    .axi_awsize(),
    .axi_awburst(),
    .axi_awid(),
    .axi_wvalid(),
    .axi_wready(1'b0),
    .axi_wdata(),
    .axi_wstrb(),
    .axi_wlast(),
    .axi_bvalid(1'b0),
    .axi_bready(),
    .axi_bresp(2'd0),
    .axi_bid(2'd0),
    .link0_rx_valid(1'b0), .link0_rx_first(1'b0), .link0_rx_last(1'b0), .link0_rx_data(64'd0), .link0_rx_ready(),
    .link0_tx_valid(), .link0_tx_first(), .link0_tx_last(), .link0_tx_data(), .link0_tx_ready(1'b0),
    .link1_rx_valid(1'b0), .link1_rx_first(1'b0), .link1_rx_last(1'b0), .link1_rx_data(64'd0), .link1_rx_ready(),
    .link1_tx_valid(), .link1_tx_first(), .link1_tx_last(), .link1_tx_data(), .link1_tx_ready(1'b0),
    .link2_rx_valid(1'b0), .link2_rx_first(1'b0), .link2_rx_last(1'b0), .link2_rx_data(64'd0), .link2_rx_ready(),
    .link2_tx_valid(), .link2_tx_first(), .link2_tx_last(), .link2_tx_data(), .link2_tx_ready(1'b0),
    .link3_rx_valid(1'b0), .link3_rx_first(1'b0), .link3_rx_last(1'b0), .link3_rx_data(64'd0), .link3_rx_ready(),
    .link3_tx_valid(), .link3_tx_first(), .link3_tx_last(), .link3_tx_data(), .link3_tx_ready(1'b0),
    .pwr_sw_good(1'b1),
    .pwr_sw_ready()
  );

  // pattern bit t of a chain: zeros, a lone one, alternating bits, a lone zero among ones, pseudo-random bits,
  // then zeros
  function pattern_bit;
    input integer index;
    input integer t;
    begin
      if (t < 16)
        pattern_bit = 1'b0;
      else if (t == 16)
        pattern_bit = 1'b1;
      else if (t < 32)
        pattern_bit = 1'b0;
      else if (t < 96)
        pattern_bit = t[0] ^ index[0];
      else if (t < 128)
        pattern_bit = t != 112;
      else if (t < PATTERN_BITS)
        pattern_bit = lfsr[index][0];
      else
        pattern_bit = 1'b0;
    end
  endfunction

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  final
    $display("simulated %0d cycles", cycle);

  // clock tree nets follow their root, written by the preparation script
  task force_clocks;
    begin
      `include "clock_force.vh"
    end
  endtask

  task fail_setup;
    input [8*64-1:0] reason;
    begin
      $display("NETLIST SCAN FAIL (%0s)", reason);
      $finish;
    end
  endtask

  initial begin
    force_clocks();
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        fail_setup("no chain lengths given");
      length[chain] = value;
      $sformat(name, "invert%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        fail_setup("no chain inversion given");
      invert[chain] = value;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        fail_setup("chain length out of range");
      errors[chain] = 0;
      measured[chain] = -1;
      history[chain] = 0;
      last_out[chain] = 1'bx;
      lfsr[chain] = 32'hACE1_0000 + chain * 32'h1357;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + PATTERN_BITS;
    $display("shifting %0d cycles through 8 chains", cycles);

    for (bit_index = 0; bit_index < cycles; bit_index = bit_index + 1) begin
      // scan_in changes a quarter period after the falling edge, scan_out is read just before the rising edge
      #(PERIOD_NS / 4.0);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = pattern_bit(chain, bit_index);
        sent[chain][bit_index] = scan_in[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      #(PERIOD_NS / 4.0 - 0.1);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (bit_index >= length[chain]) begin
          expected = sent[chain][bit_index - length[chain]] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3)
              $display("ERROR chain %0d: bit %0d is %b at scan_out, expected %b",
                       chain, bit_index - length[chain], scan_out[chain], expected);
          end
        end
        // the lone one after 16 zeros shows how many shifts the chain really takes, and whether it inverts
        if (measured[chain] < 0 && &history[chain][14:0] && last_out[chain] !== 1'bx
            && scan_out[chain] === !last_out[chain]) begin
          measured[chain] = bit_index - 16;
          measured_invert[chain] = last_out[chain];
        end
        history[chain] = {history[chain][14:0], scan_out[chain] === last_out[chain] && scan_out[chain] !== 1'bx};
        last_out[chain] = scan_out[chain];
      end
      #(PERIOD_NS / 2.0 + 0.1);
    end

    total = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0)
        $display("chain %0d: %0d shifts, %0s, all %0d bits out as sent", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", cycles - length[chain]);
      else if (measured[chain] >= 0)
        $display("chain %0d: %0d of %0d bits wrong; the lone one came out after %0d shifts, %0s, the chain record gives %0d, %0s",
                 chain, errors[chain], cycles - length[chain], measured[chain],
                 measured_invert[chain] ? "inverted" : "not inverted", length[chain],
                 invert[chain] ? "inverting" : "not inverting");
      else
        $display("chain %0d: %0d of %0d bits wrong; the lone one never came out", chain, errors[chain],
                 cycles - length[chain]);
      total = total + errors[chain];
    end
    if (total == 0)
      $display("NETLIST SCAN PASS");
    else
      $display("NETLIST SCAN FAIL (%0d wrong bits)", total);
    $finish;
  end

endmodule
