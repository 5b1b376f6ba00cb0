module trial_top (
  clk,
  rst_n,
  pwr_sw_good,
  tck,
  tms,
  tdi,
  trst_n,
  tdo,
  top_wq_valid,
  top_wq_entry_0,
  top_wq_entry_127,
  top_wq_evt_ready,
  top_axi_arready,
  top_axi_rvalid,
  top_axi_rlast,
  top_axi_rdata_0,
  top_axi_rdata_255,
  top_axi_awready,
  top_axi_wready,
  top_axi_bvalid,
  top_link0_rx_valid,
  top_link0_rx_first,
  top_link0_rx_last,
  top_link0_rx_data_0,
  top_link0_rx_data_63,
  top_link0_tx_ready,
  top_link1_rx_valid,
  top_link1_rx_first,
  top_link1_rx_last,
  top_link1_rx_data_0,
  top_link1_rx_data_63,
  top_link1_tx_ready,
  top_link2_rx_valid,
  top_link2_rx_first,
  top_link2_rx_last,
  top_link2_rx_data_0,
  top_link2_rx_data_63,
  top_link2_tx_ready,
  top_link3_rx_valid,
  top_link3_rx_first,
  top_link3_rx_last,
  top_link3_rx_data_0,
  top_link3_rx_data_63,
  top_link3_tx_ready,
  top_wq_ready,
  top_wq_space_0,
  top_wq_evt_valid,
  top_wq_evt_data_0,
  top_axi_arvalid,
  top_axi_araddr_0,
  top_axi_araddr_47,
  top_axi_rready,
  top_axi_awvalid,
  top_axi_awaddr_0,
  top_axi_wvalid,
  top_axi_wlast,
  top_axi_wdata_0,
  top_axi_wdata_255,
  top_axi_wstrb_31,
  top_axi_bready,
  top_link0_rx_ready,
  top_link0_tx_valid,
  top_link0_tx_first,
  top_link0_tx_last,
  top_link0_tx_data_0,
  top_link0_tx_data_63,
  top_link1_rx_ready,
  top_link1_tx_valid,
  top_link1_tx_first,
  top_link1_tx_last,
  top_link1_tx_data_0,
  top_link1_tx_data_63,
  top_link2_rx_ready,
  top_link2_tx_valid,
  top_link2_tx_first,
  top_link2_tx_last,
  top_link2_tx_data_0,
  top_link2_tx_data_63,
  top_link3_rx_ready,
  top_link3_tx_valid,
  top_link3_tx_first,
  top_link3_tx_last,
  top_link3_tx_data_0,
  top_link3_tx_data_63,
  top_pwr_sw_ready,
  top_scan_out_7
);
  input clk;
  input rst_n;
  input pwr_sw_good;
  input tck;
  input tms;
  input tdi;
  input trst_n;
  output tdo;
  input top_wq_valid;
  input top_wq_entry_0;
  input top_wq_entry_127;
  input top_wq_evt_ready;
  input top_axi_arready;
  input top_axi_rvalid;
  input top_axi_rlast;
  input top_axi_rdata_0;
  input top_axi_rdata_255;
  input top_axi_awready;
  input top_axi_wready;
  input top_axi_bvalid;
  input top_link0_rx_valid;
  input top_link0_rx_first;
  input top_link0_rx_last;
  input top_link0_rx_data_0;
  input top_link0_rx_data_63;
  input top_link0_tx_ready;
  input top_link1_rx_valid;
  input top_link1_rx_first;
  input top_link1_rx_last;
  input top_link1_rx_data_0;
  input top_link1_rx_data_63;
  input top_link1_tx_ready;
  input top_link2_rx_valid;
  input top_link2_rx_first;
  input top_link2_rx_last;
  input top_link2_rx_data_0;
  input top_link2_rx_data_63;
  input top_link2_tx_ready;
  input top_link3_rx_valid;
  input top_link3_rx_first;
  input top_link3_rx_last;
  input top_link3_rx_data_0;
  input top_link3_rx_data_63;
  input top_link3_tx_ready;
  output top_wq_ready;
  output top_wq_space_0;
  output top_wq_evt_valid;
  output top_wq_evt_data_0;
  output top_axi_arvalid;
  output top_axi_araddr_0;
  output top_axi_araddr_47;
  output top_axi_rready;
  output top_axi_awvalid;
  output top_axi_awaddr_0;
  output top_axi_wvalid;
  output top_axi_wlast;
  output top_axi_wdata_0;
  output top_axi_wdata_255;
  output top_axi_wstrb_31;
  output top_axi_bready;
  output top_link0_rx_ready;
  output top_link0_tx_valid;
  output top_link0_tx_first;
  output top_link0_tx_last;
  output top_link0_tx_data_0;
  output top_link0_tx_data_63;
  output top_link1_rx_ready;
  output top_link1_tx_valid;
  output top_link1_tx_first;
  output top_link1_tx_last;
  output top_link1_tx_data_0;
  output top_link1_tx_data_63;
  output top_link2_rx_ready;
  output top_link2_tx_valid;
  output top_link2_tx_first;
  output top_link2_tx_last;
  output top_link2_tx_data_0;
  output top_link2_tx_data_63;
  output top_link3_rx_ready;
  output top_link3_tx_valid;
  output top_link3_tx_first;
  output top_link3_tx_last;
  output top_link3_tx_data_0;
  output top_link3_tx_data_63;
  output top_pwr_sw_ready;
  output top_scan_out_7;

  // block ports, by their own names
  wire [47:0] axi_araddr;
  wire [1:0] axi_arburst;
  wire [1:0] axi_arid;
  wire [7:0] axi_arlen;
  wire axi_arready;
  wire [2:0] axi_arsize;
  wire axi_arvalid;
  wire [47:0] axi_awaddr;
  wire [1:0] axi_awburst;
  wire [1:0] axi_awid;
  wire [7:0] axi_awlen;
  wire axi_awready;
  wire [2:0] axi_awsize;
  wire axi_awvalid;
  wire [1:0] axi_bid;
  wire axi_bready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire [255:0] axi_rdata;
  wire [1:0] axi_rid;
  wire axi_rlast;
  wire axi_rready;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  wire [255:0] axi_wdata;
  wire axi_wlast;
  wire axi_wready;
  wire [31:0] axi_wstrb;
  wire axi_wvalid;
  wire [63:0] link0_rx_data;
  wire link0_rx_first;
  wire link0_rx_last;
  wire link0_rx_ready;
  wire link0_rx_valid;
  wire [63:0] link0_tx_data;
  wire link0_tx_first;
  wire link0_tx_last;
  wire link0_tx_ready;
  wire link0_tx_valid;
  wire [63:0] link1_rx_data;
  wire link1_rx_first;
  wire link1_rx_last;
  wire link1_rx_ready;
  wire link1_rx_valid;
  wire [63:0] link1_tx_data;
  wire link1_tx_first;
  wire link1_tx_last;
  wire link1_tx_ready;
  wire link1_tx_valid;
  wire [63:0] link2_rx_data;
  wire link2_rx_first;
  wire link2_rx_last;
  wire link2_rx_ready;
  wire link2_rx_valid;
  wire [63:0] link2_tx_data;
  wire link2_tx_first;
  wire link2_tx_last;
  wire link2_tx_ready;
  wire link2_tx_valid;
  wire [63:0] link3_rx_data;
  wire link3_rx_first;
  wire link3_rx_last;
  wire link3_rx_ready;
  wire link3_rx_valid;
  wire [63:0] link3_tx_data;
  wire link3_tx_first;
  wire link3_tx_last;
  wire link3_tx_ready;
  wire link3_tx_valid;
  wire pwr_sw_ready;
  wire scan_en;
  wire [7:0] scan_in;
  wire [7:0] scan_out;
  wire test_mode;
  wire [127:0] wq_entry;
  wire [31:0] wq_evt_data;
  wire wq_evt_ready;
  wire wq_evt_valid;
  wire wq_ready;
  wire [3:0] wq_space;
  wire wq_valid;

  brayer_te u_block (
    .axi_araddr(axi_araddr),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arready(axi_arready),
    .axi_arsize(axi_arsize),
    .axi_arvalid(axi_arvalid),
    .axi_awaddr(axi_awaddr),
    .axi_awburst(axi_awburst),
    .axi_awid(axi_awid),
    .axi_awlen(axi_awlen),
    .axi_awready(axi_awready),
    .axi_awsize(axi_awsize),
    .axi_awvalid(axi_awvalid),
    .axi_bid(axi_bid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rlast(axi_rlast),
    .axi_rready(axi_rready),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_wready(axi_wready),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .clk(clk),
    .link0_rx_data(link0_rx_data),
    .link0_rx_first(link0_rx_first),
    .link0_rx_last(link0_rx_last),
    .link0_rx_ready(link0_rx_ready),
    .link0_rx_valid(link0_rx_valid),
    .link0_tx_data(link0_tx_data),
    .link0_tx_first(link0_tx_first),
    .link0_tx_last(link0_tx_last),
    .link0_tx_ready(link0_tx_ready),
    .link0_tx_valid(link0_tx_valid),
    .link1_rx_data(link1_rx_data),
    .link1_rx_first(link1_rx_first),
    .link1_rx_last(link1_rx_last),
    .link1_rx_ready(link1_rx_ready),
    .link1_rx_valid(link1_rx_valid),
    .link1_tx_data(link1_tx_data),
    .link1_tx_first(link1_tx_first),
    .link1_tx_last(link1_tx_last),
    .link1_tx_ready(link1_tx_ready),
    .link1_tx_valid(link1_tx_valid),
    .link2_rx_data(link2_rx_data),
    .link2_rx_first(link2_rx_first),
    .link2_rx_last(link2_rx_last),
    .link2_rx_ready(link2_rx_ready),
    .link2_rx_valid(link2_rx_valid),
    .link2_tx_data(link2_tx_data),
    .link2_tx_first(link2_tx_first),
    .link2_tx_last(link2_tx_last),
    .link2_tx_ready(link2_tx_ready),
    .link2_tx_valid(link2_tx_valid),
    .link3_rx_data(link3_rx_data),
    .link3_rx_first(link3_rx_first),
    .link3_rx_last(link3_rx_last),
    .link3_rx_ready(link3_rx_ready),
    .link3_rx_valid(link3_rx_valid),
    .link3_tx_data(link3_tx_data),
    .link3_tx_first(link3_tx_first),
    .link3_tx_last(link3_tx_last),
    .link3_tx_ready(link3_tx_ready),
    .link3_tx_valid(link3_tx_valid),
    .pwr_sw_good(pwr_sw_good),
    .pwr_sw_ready(pwr_sw_ready),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(tck),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .tms(tms),
    .trst_n(trst_n),
    .wq_entry(wq_entry),
    .wq_evt_data(wq_evt_data),
    .wq_evt_ready(wq_evt_ready),
    .wq_evt_valid(wq_evt_valid),
    .wq_ready(wq_ready),
    .wq_space(wq_space),
    .wq_valid(wq_valid)
  );

  // registers into the block
  DFFHQNx1_ASAP7_75t_L in_wq_valid (.CLK(clk), .D(top_wq_valid), .QN(wq_valid));
  DFFHQNx1_ASAP7_75t_L in_wq_entry_0 (.CLK(clk), .D(top_wq_entry_0), .QN(wq_entry[0]));
  DFFHQNx1_ASAP7_75t_L in_wq_entry_127 (.CLK(clk), .D(top_wq_entry_127), .QN(wq_entry[127]));
  DFFHQNx1_ASAP7_75t_L in_wq_evt_ready (.CLK(clk), .D(top_wq_evt_ready), .QN(wq_evt_ready));
  DFFHQNx1_ASAP7_75t_L in_axi_arready (.CLK(clk), .D(top_axi_arready), .QN(axi_arready));
  DFFHQNx1_ASAP7_75t_L in_axi_rvalid (.CLK(clk), .D(top_axi_rvalid), .QN(axi_rvalid));
  DFFHQNx1_ASAP7_75t_L in_axi_rlast (.CLK(clk), .D(top_axi_rlast), .QN(axi_rlast));
  DFFHQNx1_ASAP7_75t_L in_axi_rdata_0 (.CLK(clk), .D(top_axi_rdata_0), .QN(axi_rdata[0]));
  DFFHQNx1_ASAP7_75t_L in_axi_rdata_255 (.CLK(clk), .D(top_axi_rdata_255), .QN(axi_rdata[255]));
  DFFHQNx1_ASAP7_75t_L in_axi_awready (.CLK(clk), .D(top_axi_awready), .QN(axi_awready));
  DFFHQNx1_ASAP7_75t_L in_axi_wready (.CLK(clk), .D(top_axi_wready), .QN(axi_wready));
  DFFHQNx1_ASAP7_75t_L in_axi_bvalid (.CLK(clk), .D(top_axi_bvalid), .QN(axi_bvalid));
  DFFHQNx1_ASAP7_75t_L in_link0_rx_valid (.CLK(clk), .D(top_link0_rx_valid), .QN(link0_rx_valid));
  DFFHQNx1_ASAP7_75t_L in_link0_rx_first (.CLK(clk), .D(top_link0_rx_first), .QN(link0_rx_first));
  DFFHQNx1_ASAP7_75t_L in_link0_rx_last (.CLK(clk), .D(top_link0_rx_last), .QN(link0_rx_last));
  DFFHQNx1_ASAP7_75t_L in_link0_rx_data_0 (.CLK(clk), .D(top_link0_rx_data_0), .QN(link0_rx_data[0]));
  DFFHQNx1_ASAP7_75t_L in_link0_rx_data_63 (.CLK(clk), .D(top_link0_rx_data_63), .QN(link0_rx_data[63]));
  DFFHQNx1_ASAP7_75t_L in_link0_tx_ready (.CLK(clk), .D(top_link0_tx_ready), .QN(link0_tx_ready));
  DFFHQNx1_ASAP7_75t_L in_link1_rx_valid (.CLK(clk), .D(top_link1_rx_valid), .QN(link1_rx_valid));
  DFFHQNx1_ASAP7_75t_L in_link1_rx_first (.CLK(clk), .D(top_link1_rx_first), .QN(link1_rx_first));
  DFFHQNx1_ASAP7_75t_L in_link1_rx_last (.CLK(clk), .D(top_link1_rx_last), .QN(link1_rx_last));
  DFFHQNx1_ASAP7_75t_L in_link1_rx_data_0 (.CLK(clk), .D(top_link1_rx_data_0), .QN(link1_rx_data[0]));
  DFFHQNx1_ASAP7_75t_L in_link1_rx_data_63 (.CLK(clk), .D(top_link1_rx_data_63), .QN(link1_rx_data[63]));
  DFFHQNx1_ASAP7_75t_L in_link1_tx_ready (.CLK(clk), .D(top_link1_tx_ready), .QN(link1_tx_ready));
  DFFHQNx1_ASAP7_75t_L in_link2_rx_valid (.CLK(clk), .D(top_link2_rx_valid), .QN(link2_rx_valid));
  DFFHQNx1_ASAP7_75t_L in_link2_rx_first (.CLK(clk), .D(top_link2_rx_first), .QN(link2_rx_first));
  DFFHQNx1_ASAP7_75t_L in_link2_rx_last (.CLK(clk), .D(top_link2_rx_last), .QN(link2_rx_last));
  DFFHQNx1_ASAP7_75t_L in_link2_rx_data_0 (.CLK(clk), .D(top_link2_rx_data_0), .QN(link2_rx_data[0]));
  DFFHQNx1_ASAP7_75t_L in_link2_rx_data_63 (.CLK(clk), .D(top_link2_rx_data_63), .QN(link2_rx_data[63]));
  DFFHQNx1_ASAP7_75t_L in_link2_tx_ready (.CLK(clk), .D(top_link2_tx_ready), .QN(link2_tx_ready));
  DFFHQNx1_ASAP7_75t_L in_link3_rx_valid (.CLK(clk), .D(top_link3_rx_valid), .QN(link3_rx_valid));
  DFFHQNx1_ASAP7_75t_L in_link3_rx_first (.CLK(clk), .D(top_link3_rx_first), .QN(link3_rx_first));
  DFFHQNx1_ASAP7_75t_L in_link3_rx_last (.CLK(clk), .D(top_link3_rx_last), .QN(link3_rx_last));
  DFFHQNx1_ASAP7_75t_L in_link3_rx_data_0 (.CLK(clk), .D(top_link3_rx_data_0), .QN(link3_rx_data[0]));
  DFFHQNx1_ASAP7_75t_L in_link3_rx_data_63 (.CLK(clk), .D(top_link3_rx_data_63), .QN(link3_rx_data[63]));
  DFFHQNx1_ASAP7_75t_L in_link3_tx_ready (.CLK(clk), .D(top_link3_tx_ready), .QN(link3_tx_ready));

  // registers out of the block
  DFFHQNx1_ASAP7_75t_L out_wq_ready (.CLK(clk), .D(wq_ready), .QN(top_wq_ready));
  DFFHQNx1_ASAP7_75t_L out_wq_space_0 (.CLK(clk), .D(wq_space[0]), .QN(top_wq_space_0));
  DFFHQNx1_ASAP7_75t_L out_wq_evt_valid (.CLK(clk), .D(wq_evt_valid), .QN(top_wq_evt_valid));
  DFFHQNx1_ASAP7_75t_L out_wq_evt_data_0 (.CLK(clk), .D(wq_evt_data[0]), .QN(top_wq_evt_data_0));
  DFFHQNx1_ASAP7_75t_L out_axi_arvalid (.CLK(clk), .D(axi_arvalid), .QN(top_axi_arvalid));
  DFFHQNx1_ASAP7_75t_L out_axi_araddr_0 (.CLK(clk), .D(axi_araddr[0]), .QN(top_axi_araddr_0));
  DFFHQNx1_ASAP7_75t_L out_axi_araddr_47 (.CLK(clk), .D(axi_araddr[47]), .QN(top_axi_araddr_47));
  DFFHQNx1_ASAP7_75t_L out_axi_rready (.CLK(clk), .D(axi_rready), .QN(top_axi_rready));
  DFFHQNx1_ASAP7_75t_L out_axi_awvalid (.CLK(clk), .D(axi_awvalid), .QN(top_axi_awvalid));
  DFFHQNx1_ASAP7_75t_L out_axi_awaddr_0 (.CLK(clk), .D(axi_awaddr[0]), .QN(top_axi_awaddr_0));
  DFFHQNx1_ASAP7_75t_L out_axi_wvalid (.CLK(clk), .D(axi_wvalid), .QN(top_axi_wvalid));
  DFFHQNx1_ASAP7_75t_L out_axi_wlast (.CLK(clk), .D(axi_wlast), .QN(top_axi_wlast));
  DFFHQNx1_ASAP7_75t_L out_axi_wdata_0 (.CLK(clk), .D(axi_wdata[0]), .QN(top_axi_wdata_0));
  DFFHQNx1_ASAP7_75t_L out_axi_wdata_255 (.CLK(clk), .D(axi_wdata[255]), .QN(top_axi_wdata_255));
  DFFHQNx1_ASAP7_75t_L out_axi_wstrb_31 (.CLK(clk), .D(axi_wstrb[31]), .QN(top_axi_wstrb_31));
  DFFHQNx1_ASAP7_75t_L out_axi_bready (.CLK(clk), .D(axi_bready), .QN(top_axi_bready));
  DFFHQNx1_ASAP7_75t_L out_link0_rx_ready (.CLK(clk), .D(link0_rx_ready), .QN(top_link0_rx_ready));
  DFFHQNx1_ASAP7_75t_L out_link0_tx_valid (.CLK(clk), .D(link0_tx_valid), .QN(top_link0_tx_valid));
  DFFHQNx1_ASAP7_75t_L out_link0_tx_first (.CLK(clk), .D(link0_tx_first), .QN(top_link0_tx_first));
  DFFHQNx1_ASAP7_75t_L out_link0_tx_last (.CLK(clk), .D(link0_tx_last), .QN(top_link0_tx_last));
  DFFHQNx1_ASAP7_75t_L out_link0_tx_data_0 (.CLK(clk), .D(link0_tx_data[0]), .QN(top_link0_tx_data_0));
  DFFHQNx1_ASAP7_75t_L out_link0_tx_data_63 (.CLK(clk), .D(link0_tx_data[63]), .QN(top_link0_tx_data_63));
  DFFHQNx1_ASAP7_75t_L out_link1_rx_ready (.CLK(clk), .D(link1_rx_ready), .QN(top_link1_rx_ready));
  DFFHQNx1_ASAP7_75t_L out_link1_tx_valid (.CLK(clk), .D(link1_tx_valid), .QN(top_link1_tx_valid));
  DFFHQNx1_ASAP7_75t_L out_link1_tx_first (.CLK(clk), .D(link1_tx_first), .QN(top_link1_tx_first));
  DFFHQNx1_ASAP7_75t_L out_link1_tx_last (.CLK(clk), .D(link1_tx_last), .QN(top_link1_tx_last));
  DFFHQNx1_ASAP7_75t_L out_link1_tx_data_0 (.CLK(clk), .D(link1_tx_data[0]), .QN(top_link1_tx_data_0));
  DFFHQNx1_ASAP7_75t_L out_link1_tx_data_63 (.CLK(clk), .D(link1_tx_data[63]), .QN(top_link1_tx_data_63));
  DFFHQNx1_ASAP7_75t_L out_link2_rx_ready (.CLK(clk), .D(link2_rx_ready), .QN(top_link2_rx_ready));
  DFFHQNx1_ASAP7_75t_L out_link2_tx_valid (.CLK(clk), .D(link2_tx_valid), .QN(top_link2_tx_valid));
  DFFHQNx1_ASAP7_75t_L out_link2_tx_first (.CLK(clk), .D(link2_tx_first), .QN(top_link2_tx_first));
  DFFHQNx1_ASAP7_75t_L out_link2_tx_last (.CLK(clk), .D(link2_tx_last), .QN(top_link2_tx_last));
  DFFHQNx1_ASAP7_75t_L out_link2_tx_data_0 (.CLK(clk), .D(link2_tx_data[0]), .QN(top_link2_tx_data_0));
  DFFHQNx1_ASAP7_75t_L out_link2_tx_data_63 (.CLK(clk), .D(link2_tx_data[63]), .QN(top_link2_tx_data_63));
  DFFHQNx1_ASAP7_75t_L out_link3_rx_ready (.CLK(clk), .D(link3_rx_ready), .QN(top_link3_rx_ready));
  DFFHQNx1_ASAP7_75t_L out_link3_tx_valid (.CLK(clk), .D(link3_tx_valid), .QN(top_link3_tx_valid));
  DFFHQNx1_ASAP7_75t_L out_link3_tx_first (.CLK(clk), .D(link3_tx_first), .QN(top_link3_tx_first));
  DFFHQNx1_ASAP7_75t_L out_link3_tx_last (.CLK(clk), .D(link3_tx_last), .QN(top_link3_tx_last));
  DFFHQNx1_ASAP7_75t_L out_link3_tx_data_0 (.CLK(clk), .D(link3_tx_data[0]), .QN(top_link3_tx_data_0));
  DFFHQNx1_ASAP7_75t_L out_link3_tx_data_63 (.CLK(clk), .D(link3_tx_data[63]), .QN(top_link3_tx_data_63));
  DFFHQNx1_ASAP7_75t_L out_pwr_sw_ready (.CLK(clk), .D(pwr_sw_ready), .QN(top_pwr_sw_ready));
  DFFHQNx1_ASAP7_75t_L out_scan_out_7 (.CLK(clk), .D(scan_out[7]), .QN(top_scan_out_7));
endmodule
