module axi_read_master (
  input  logic         clk,
  input  logic         reset,

  input  logic [3:0]   rd_req_valid,
  input  logic [171:0] rd_req_addr,
  input  logic [15:0]  rd_req_len,
  output logic [3:0]   rd_req_ready,
  input  logic [3:0]   tx_idle,

  output logic [3:0]   rd_beat_valid,
  output logic [255:0] rd_beat_data,
  output logic         rd_beat_err,
  output logic         rd_beat_last,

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

  output logic [3:0]   read_busy,
  output logic [3:0]   others_reading,
  output logic         axi_error
);

  // request arbitration
  logic [3:0]  first_pending;
  logic [3:0]  first_valid;
  logic [3:0]  first_grant;
  logic [3:0]  rotate_grant;
  logic [3:0]  grant;
  logic        take;
  logic [1:0]  take_link;
  logic [42:0] take_addr;
  logic [3:0]  take_len;

  // address channel: port register and one skid entry
  logic        port_valid;
  logic [1:0]  port_id;
  logic [42:0] port_addr;
  logic [3:0]  port_len;
  logic        skid_valid;
  logic [1:0]  skid_id;
  logic [42:0] skid_addr;
  logic [3:0]  skid_len;
  logic        port_free;

  // data channel, registered at the port
  logic         rready_q;
  logic [3:0]   beat_valid_q;
  logic [255:0] beat_data_q;
  logic         beat_err_q;
  logic         beat_last_q;

  logic [3:0]  outstanding [4];

  // a link's first request after it was idle opens a new send entry
  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (rd_req_ready[n] && rd_req_valid[n]) begin
          first_pending[n] <= 1'b0;
        end else if (tx_idle[n]) begin
          first_pending[n] <= 1'b1;
        end
      end
    end
  end

  // first requests go ahead of the round robin, lowest link first, and leave
  // its pointer alone. a link raises one only after all its reads have
  // returned and its segments have left, so they cannot starve the others.
  assign first_valid = rd_req_valid & first_pending;
  assign first_grant = first_valid & (~first_valid + 4'd1);

  // the skid entry decouples rd_req_ready from axi_arready
  rr_arbiter #(
    .N(4)
  ) u_request_arbiter (
    .clk(clk),
    .reset(reset),
    .request(rd_req_valid),
    .advance(!skid_valid && first_valid == '0),
    .grant(rotate_grant)
  );

  assign grant = first_valid != '0 ? first_grant : rotate_grant;

  assign rd_req_ready = (reset || skid_valid) ? 4'd0 : grant;
  assign take = |rd_req_ready && |rd_req_valid;

  always_comb begin
    take_link = '0;
    take_addr = '0;
    take_len = '0;
    for (int n = 0; n < 4; n++) begin
      if (grant[n]) begin
        take_link = 2'(n);
        take_addr = rd_req_addr[43*n +: 43];
        take_len = rd_req_len[4*n +: 4];
      end
    end
  end

  assign port_free = !port_valid || axi_arready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_free) begin
      port_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (skid_valid) begin
        port_id <= skid_id;
        port_addr <= skid_addr;
        port_len <= skid_len;
      end else begin
        port_id <= take_link;
        port_addr <= take_addr;
        port_len <= take_len;
      end
    end
    if (!port_free && take) begin
      skid_id <= take_link;
      skid_addr <= take_addr;
      skid_len <= take_len;
    end
  end

  assign axi_arvalid = port_valid;
  assign axi_araddr = {port_addr, 5'd0};
  assign axi_arlen = {4'd0, port_len};
  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;
  assign axi_arid = port_id;

  // beats routed by id, never held back
  always_ff @(posedge clk) begin
    if (reset) begin
      rready_q <= 1'b0;
      beat_valid_q <= '0;
    end else begin
      rready_q <= 1'b1;
      for (int n = 0; n < 4; n++) begin
        beat_valid_q[n] <= axi_rvalid && rready_q && axi_rid == 2'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= axi_rdata;
    beat_err_q <= axi_rresp[1];
    beat_last_q <= axi_rlast;
  end

  assign axi_rready = rready_q;
  assign rd_beat_valid = beat_valid_q;
  assign rd_beat_data = beat_data_q;
  assign rd_beat_err = beat_err_q;
  assign rd_beat_last = beat_last_q;
  assign axi_error = |beat_valid_q && beat_err_q;

  // bursts outstanding per link, counted from the grant to the last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int n = 0; n < 4; n++) begin
        outstanding[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        case ({rd_req_ready[n] && rd_req_valid[n], beat_valid_q[n] && beat_last_q && outstanding[n] != '0})
          2'b10: outstanding[n] <= outstanding[n] + 1'b1;
          2'b01: outstanding[n] <= outstanding[n] - 1'b1;
          default: outstanding[n] <= outstanding[n];
        endcase
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      read_busy[n] = outstanding[n] != '0;
    end
  end

  // registered, because it runs to the links at the south edge
  always_ff @(posedge clk) begin
    if (reset) begin
      others_reading <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        others_reading[n] <= (read_busy & ~(4'd1 << n)) != '0;
      end
    end
  end

endmodule
