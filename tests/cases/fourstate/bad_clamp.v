module brayer_te (
  input clk, input rst_n,
  input wq_valid, input [127:0] wq_entry, output wq_ready, output [3:0] wq_space,
  output wq_evt_valid, input wq_evt_ready, output [31:0] wq_evt_data,
  output axi_arvalid, input axi_arready, output [47:0] axi_araddr, output [7:0] axi_arlen,
  output [2:0] axi_arsize, output [1:0] axi_arburst, output [1:0] axi_arid,
  input axi_rvalid, output axi_rready, input [255:0] axi_rdata, input [1:0] axi_rresp, input axi_rlast, input [1:0] axi_rid,
  output axi_awvalid, input axi_awready, output [47:0] axi_awaddr, output [7:0] axi_awlen,
  output [2:0] axi_awsize, output [1:0] axi_awburst, output [1:0] axi_awid,
  output axi_wvalid, input axi_wready, output [255:0] axi_wdata, output [31:0] axi_wstrb, output axi_wlast,
  input axi_bvalid, output axi_bready, input [1:0] axi_bresp, input [1:0] axi_bid,
  input link0_rx_valid, input link0_rx_first, input link0_rx_last, input [63:0] link0_rx_data, output link0_rx_ready,
  output link0_tx_valid, output link0_tx_first, output link0_tx_last, output [63:0] link0_tx_data, input link0_tx_ready,
  input link1_rx_valid, input link1_rx_first, input link1_rx_last, input [63:0] link1_rx_data, output link1_rx_ready,
  output link1_tx_valid, output link1_tx_first, output link1_tx_last, output [63:0] link1_tx_data, input link1_tx_ready,
  input link2_rx_valid, input link2_rx_first, input link2_rx_last, input [63:0] link2_rx_data, output link2_rx_ready,
  output link2_tx_valid, output link2_tx_first, output link2_tx_last, output [63:0] link2_tx_data, input link2_tx_ready,
  input link3_rx_valid, input link3_rx_first, input link3_rx_last, input [63:0] link3_rx_data, output link3_rx_ready,
  output link3_tx_valid, output link3_tx_first, output link3_tx_last, output [63:0] link3_tx_data, input link3_tx_ready,
  input pwr_sw_good, output pwr_sw_ready,
  input tck, input tms, input tdi, input trst_n, output tdo,
  input scan_en, input test_mode, input [7:0] scan_in, output [7:0] scan_out
);

  wire low;
  wire high;
  wire request_n;
  wire request;

  TIELOx1_ASAP7_75t_R u_tie (
    .L(low)
  );
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(high)
  );

  // an always-on request taken straight from link 2, with no clamp
  DFFHQNx1_ASAP7_75t_R \u_link2.u_tx.request_reg  (
    .CLK(clk),
    .D(high),
    .QN(request_n)
  );
  INVx1_ASAP7_75t_SL \u_axi_read_master._1_  (
    .A(request_n),
    .Y(request)
  );
  AND2x2_ASAP7_75t_R \u_axi_read_master._2_  (
    .A(request),
    .B(high),
    .Y(axi_arvalid)
  );

  assign wq_ready = low;
  assign wq_space = {4{low}};
  assign wq_evt_valid = low;
  assign wq_evt_data = 32'd0;
  assign axi_araddr = 48'd0;
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arid = 2'd0;
  assign axi_rready = low;
  assign axi_awvalid = low;
  assign axi_awaddr = 48'd0;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awid = 2'd0;
  assign axi_wvalid = low;
  assign axi_wdata = 256'd0;
  assign axi_wstrb = 32'd0;
  assign axi_wlast = low;
  assign axi_bready = low;
  assign {link0_rx_ready, link0_tx_valid, link0_tx_first, link0_tx_last} = {4{low}};
  assign {link1_rx_ready, link1_tx_valid, link1_tx_first, link1_tx_last} = {4{low}};
  assign {link2_rx_ready, link2_tx_valid, link2_tx_first, link2_tx_last} = {4{low}};
  assign {link3_rx_ready, link3_tx_valid, link3_tx_first, link3_tx_last} = {4{low}};
  assign link0_tx_data = 64'd0;
  assign link1_tx_data = 64'd0;
  assign link2_tx_data = 64'd0;
  assign link3_tx_data = 64'd0;
  assign pwr_sw_ready = low;
  assign tdo = low;
  assign scan_out = 8'd0;

endmodule
