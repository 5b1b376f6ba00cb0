module ctx_engine (
  input  logic         clk,
  input  logic         reset,

  input  logic [3:0]   tx_req_valid,
  input  logic [3:0]   tx_req_credit_only,
  input  logic [3:0]   tx_req_hold_credit,
  input  logic [23:0]  tx_req_cport,
  input  logic [19:0]  tx_req_words,
  output logic [3:0]   tx_req_ready,
  output logic [3:0]   tx_resp_valid,
  output logic [3:0]   tx_resp_ok,
  output logic [63:0]  tx_resp_seq,
  output logic [63:0]  tx_resp_credit,

  input  logic [3:0]   rx_req_valid,
  input  logic [23:0]  rx_req_cport,
  input  logic [63:0]  rx_req_seq,
  input  logic [19:0]  rx_req_words,
  input  logic [63:0]  rx_req_credit,
  output logic [3:0]   rx_req_ready,
  output logic [3:0]   rx_resp_valid,
  output logic [7:0]   rx_resp_status,
  output logic [179:0] rx_resp_addr,
  output logic [3:0]   rx_resp_last,

  input  logic         post_valid,
  input  logic [7:0]   post_conn,
  input  logic [44:0]  post_addr,
  input  logic [15:0]  post_len,
  output logic         post_ready,
  output logic         post_resp_valid,
  output logic [1:0]   post_resp_status,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_conn,
  input  logic [1:0]   cfg_field,
  input  logic [15:0]  cfg_data,
  output logic         cfg_ready,
  output logic         cfg_resp_valid,
  output logic [15:0]  cfg_resp_data,

  output logic [3:0]   owed_any,
  output logic [23:0]  owed_cport,

  // macros in mbist order: bank 0 A, bank 0 B, bank 1 A, bank 1 B
  input  logic         bist_enable,
  input  logic [3:0]   bist_select,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_data,
  input  logic         bist_compare,
  output logic [3:0]   bist_mismatch
);

  logic [1:0]  bank_post_ready;
  logic [1:0]  bank_post_resp_valid;
  logic [3:0]  bank_post_resp_status;
  logic [1:0]  bank_cfg_ready;
  logic [1:0]  bank_cfg_resp_valid;
  logic [31:0] bank_cfg_resp_data;

  // bank b serves links b and b + 2
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [1:0]  tx_ready;
    logic [1:0]  tx_valid;
    logic        tx_ok;
    logic [15:0] tx_seq;
    logic [15:0] tx_credit;
    logic [1:0]  rx_ready;
    logic [1:0]  rx_valid;
    logic [1:0]  rx_status;
    logic [44:0] rx_addr;
    logic        rx_last;
    logic [1:0]  any;
    logic [11:0] cport;

    ctx_bank u_bank (
      .clk                (clk),
      .reset              (reset),
      .tx_req_valid       ({tx_req_valid[b+2], tx_req_valid[b]}),
      .tx_req_credit_only ({tx_req_credit_only[b+2], tx_req_credit_only[b]}),
      .tx_req_hold_credit ({tx_req_hold_credit[b+2], tx_req_hold_credit[b]}),
      .tx_req_cport       ({tx_req_cport[6*(b+2) +: 6], tx_req_cport[6*b +: 6]}),
      .tx_req_words       ({tx_req_words[5*(b+2) +: 5], tx_req_words[5*b +: 5]}),
      .tx_req_ready       (tx_ready),
      .tx_resp_valid      (tx_valid),
      .tx_resp_ok         (tx_ok),
      .tx_resp_seq        (tx_seq),
      .tx_resp_credit     (tx_credit),
      .rx_req_valid       ({rx_req_valid[b+2], rx_req_valid[b]}),
      .rx_req_cport       ({rx_req_cport[6*(b+2) +: 6], rx_req_cport[6*b +: 6]}),
      .rx_req_seq         ({rx_req_seq[16*(b+2) +: 16], rx_req_seq[16*b +: 16]}),
      .rx_req_words       ({rx_req_words[5*(b+2) +: 5], rx_req_words[5*b +: 5]}),
      .rx_req_credit      ({rx_req_credit[16*(b+2) +: 16], rx_req_credit[16*b +: 16]}),
      .rx_req_ready       (rx_ready),
      .rx_resp_valid      (rx_valid),
      .rx_resp_status     (rx_status),
      .rx_resp_addr       (rx_addr),
      .rx_resp_last       (rx_last),
      .post_valid         (post_valid && (post_conn[6] == b[0])),
      .post_row           ({post_conn[7], post_conn[5:0]}),
      .post_addr          (post_addr),
      .post_len           (post_len),
      .post_ready         (bank_post_ready[b]),
      .post_resp_valid    (bank_post_resp_valid[b]),
      .post_resp_status   (bank_post_resp_status[2*b +: 2]),
      .cfg_valid          (cfg_valid && (cfg_conn[6] == b[0])),
      .cfg_write          (cfg_write),
      .cfg_row            ({cfg_conn[7], cfg_conn[5:0]}),
      .cfg_field          (cfg_field),
      .cfg_data           (cfg_data),
      .cfg_ready          (bank_cfg_ready[b]),
      .cfg_resp_valid     (bank_cfg_resp_valid[b]),
      .cfg_resp_data      (bank_cfg_resp_data[16*b +: 16]),
      .owed_any           (any),
      .owed_cport         (cport),
      .bist_enable        (bist_enable),
      .bist_select        (bist_select[2*b +: 2]),
      .bist_write         (bist_write),
      .bist_addr          (bist_addr[6:0]),
      .bist_data          (bist_data),
      .bist_compare       (bist_compare),
      .bist_mismatch      (bist_mismatch[2*b +: 2])
    );

    // one response register set serves both links of the bank
    for (genvar j = 0; j < 2; j++) begin : g_link
      localparam int LINK = b + 2 * j;

      assign tx_req_ready[LINK] = tx_ready[j];
      assign tx_resp_valid[LINK] = tx_valid[j];
      assign tx_resp_ok[LINK] = tx_ok;
      assign tx_resp_seq[16*LINK +: 16] = tx_seq;
      assign tx_resp_credit[16*LINK +: 16] = tx_credit;
      assign rx_req_ready[LINK] = rx_ready[j];
      assign rx_resp_valid[LINK] = rx_valid[j];
      assign rx_resp_status[2*LINK +: 2] = rx_status;
      assign rx_resp_addr[45*LINK +: 45] = rx_addr;
      assign rx_resp_last[LINK] = rx_last;
      assign owed_any[LINK] = any[j];
      assign owed_cport[6*LINK +: 6] = cport[6*j +: 6];
    end
  end

  // post and configuration each have one operation outstanding, so one bank answers at a time
  assign post_ready = |bank_post_ready;
  assign post_resp_valid = |bank_post_resp_valid;
  assign post_resp_status = bank_post_resp_valid[1] ? bank_post_resp_status[3:2] : bank_post_resp_status[1:0];
  assign cfg_ready = |bank_cfg_ready;
  assign cfg_resp_valid = |bank_cfg_resp_valid;
  assign cfg_resp_data = bank_cfg_resp_valid[1] ? bank_cfg_resp_data[31:16] : bank_cfg_resp_data[15:0];

endmodule
