module ctx_bank (
  input  logic         clk,
  input  logic         reset,

  // index 0 is the even link of the bank, index 1 the link two above it
  input  logic [1:0]   tx_req_valid,
  input  logic [1:0]   tx_req_credit_only,
  input  logic [1:0]   tx_req_hold_credit,
  input  logic [11:0]  tx_req_cport,
  input  logic [9:0]   tx_req_words,
  output logic [1:0]   tx_req_ready,
  output logic [1:0]   tx_resp_valid,
  output logic         tx_resp_ok,
  output logic [15:0]  tx_resp_seq,
  output logic [15:0]  tx_resp_credit,

  input  logic [1:0]   rx_req_valid,
  input  logic [11:0]  rx_req_cport,
  input  logic [31:0]  rx_req_seq,
  input  logic [9:0]   rx_req_words,
  input  logic [31:0]  rx_req_credit,
  output logic [1:0]   rx_req_ready,
  output logic [1:0]   rx_resp_valid,
  output logic [1:0]   rx_resp_status,
  output logic [44:0]  rx_resp_addr,
  output logic         rx_resp_last,

  input  logic         post_valid,
  input  logic [6:0]   post_row,
  input  logic [44:0]  post_addr,
  input  logic [15:0]  post_len,
  output logic         post_ready,
  output logic         post_resp_valid,
  output logic [1:0]   post_resp_status,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [6:0]   cfg_row,
  input  logic [1:0]   cfg_field,
  input  logic [15:0]  cfg_data,
  output logic         cfg_ready,
  output logic         cfg_resp_valid,
  output logic [15:0]  cfg_resp_data,

  output logic [1:0]   owed_any,
  output logic [11:0]  owed_cport,

  // macro A is bit 0, macro B bit 1
  input  logic         bist_enable,
  input  logic [1:0]   bist_select,
  input  logic         bist_write,
  input  logic [6:0]   bist_addr,
  input  logic [63:0]  bist_data,
  input  logic         bist_compare,
  output logic [1:0]   bist_mismatch
);

  // sources, one-hot in this order
  localparam int SRC_TX0 = 0;
  localparam int SRC_RX0 = 1;
  localparam int SRC_TX1 = 2;
  localparam int SRC_RX1 = 3;
  localparam int SRC_POST = 4;
  localparam int SRC_CFG = 5;

  logic [4:0] request;
  logic [4:0] grant;
  logic [5:0] source;

  // post and configuration take turns at the shared port
  logic [1:0] shared_request;
  logic [1:0] shared_grant;

  assign shared_request = {cfg_valid, post_valid};

  rr_arbiter #(.N(2)) u_shared_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (shared_request),
    .advance (grant[4]),
    .grant   (shared_grant)
  );

  // arbitration
  assign request = {post_valid || cfg_valid, rx_req_valid[1], tx_req_valid[1], rx_req_valid[0], tx_req_valid[0]};

  rr_arbiter #(.N(5)) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (request),
    .advance (1'b1),
    .grant   (grant)
  );

  always_comb begin
    source = {grant[4] && shared_grant[1], grant[4] && shared_grant[0], grant[3:0]};
    if (reset) begin
      source = '0;
    end
  end

  assign tx_req_ready = {source[SRC_TX1], source[SRC_TX0]};
  assign rx_req_ready = {source[SRC_RX1], source[SRC_RX0]};
  assign post_ready = source[SRC_POST];
  assign cfg_ready = source[SRC_CFG];

  // operands of the granted request
  logic [6:0]  grant_row;
  logic [4:0]  grant_words;
  logic [15:0] grant_seq;
  logic [15:0] grant_value;
  logic        grant_credit_only;
  logic        grant_hold;

  always_comb begin
    grant_row = '0;
    grant_words = '0;
    grant_seq = '0;
    grant_value = '0;
    grant_credit_only = 1'b0;
    grant_hold = 1'b0;
    for (int j = 0; j < 2; j++) begin
      if (source[2*j]) begin
        grant_row |= {j[0], tx_req_cport[6*j +: 6]};
        grant_words |= tx_req_words[5*j +: 5];
        grant_credit_only |= tx_req_credit_only[j];
        grant_hold |= tx_req_hold_credit[j];
      end
      if (source[2*j+1]) begin
        grant_row |= {j[0], rx_req_cport[6*j +: 6]};
        grant_words |= rx_req_words[5*j +: 5];
        grant_seq |= rx_req_seq[16*j +: 16];
        grant_value |= rx_req_credit[16*j +: 16];
      end
    end
    if (source[SRC_POST]) begin
      grant_row |= post_row;
      grant_value |= post_len;
    end
    if (source[SRC_CFG]) begin
      grant_row |= cfg_row;
      grant_value |= cfg_data;
    end
  end

  // stage R registers, the row goes straight to the macro read port
  logic [5:0]  r_source;
  logic [6:0]  r_row;
  logic [4:0]  r_words;
  logic [15:0] r_seq;
  logic [15:0] r_value;
  logic [44:0] r_addr;
  logic        r_credit_only;
  logic        r_hold;
  logic        r_write;
  logic [1:0]  r_field;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_source <= '0;
    end else begin
      r_source <= source;
    end
  end

  always_ff @(posedge clk) begin
    r_row <= grant_row;
    r_words <= grant_words;
    r_seq <= grant_seq;
    r_value <= grant_value;
    r_addr <= post_addr;
    r_credit_only <= grant_credit_only;
    r_hold <= grant_hold;
    r_write <= cfg_write;
    r_field <= cfg_field;
  end

  logic r_valid;
  logic r_tx;
  logic r_rx;

  assign r_valid = |r_source;
  assign r_tx = r_source[SRC_TX0] || r_source[SRC_TX1];
  assign r_rx = r_source[SRC_RX0] || r_source[SRC_RX1];

  // context rams
  logic [63:0] ram_a;
  logic [63:0] ram_b;
  logic        w_write;
  logic [6:0]  w_row;
  logic [63:0] w_a;
  logic [63:0] w_b;

  ctx_ram u_ram_a (
    .clk           (clk),
    .read_enable   (r_valid),
    .read_row      (r_row),
    .read_data     (ram_a),
    .write_enable  (w_write),
    .write_row     (w_row),
    .write_data    (w_a),
    .bist_enable   (bist_enable),
    .bist_select   (bist_select[0]),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_mismatch (bist_mismatch[0])
  );

  ctx_ram u_ram_b (
    .clk           (clk),
    .read_enable   (r_valid),
    .read_row      (r_row),
    .read_data     (ram_b),
    .write_enable  (w_write),
    .write_row     (w_row),
    .write_data    (w_b),
    .bist_enable   (bist_enable),
    .bist_select   (bist_select[1]),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_mismatch (bist_mismatch[1])
  );

  // context valid flags
  logic [127:0] context_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      context_valid <= '0;
    end else if (w_write) begin
      context_valid[w_row] <= 1'b1;
    end
  end

  // stage U registers
  logic [5:0]  u_source;
  logic [6:0]  u_row;
  logic [4:0]  u_words;
  logic [15:0] u_seq;
  logic [15:0] u_value;
  logic [44:0] u_addr;
  logic        u_credit_only;
  logic        u_hold;
  logic        u_segment;
  logic        u_take_owed;
  logic        u_unchecked;
  logic        u_rx;
  logic        u_rx_data;
  logic        u_post;
  logic [3:0]  u_write_field;
  logic [1:0]  u_field;
  logic        u_hit_x;
  logic        u_ram_ok;

  logic u_valid;
  logic hit_w;
  logic hit_x;

  // forwarding compares, done a cycle early
  assign u_valid = |u_source;
  assign hit_w = u_valid && (u_row == r_row);
  assign hit_x = w_write && (w_row == r_row);

  always_ff @(posedge clk) begin
    if (reset) begin
      u_source <= '0;
    end else begin
      u_source <= r_source;
    end
  end

  always_ff @(posedge clk) begin
    u_row <= r_row;
    u_words <= r_words;
    u_seq <= r_seq;
    u_value <= r_value;
    u_addr <= r_addr;
    u_credit_only <= r_credit_only;
    u_hold <= r_hold;
    u_segment <= r_tx && !r_credit_only;
    u_take_owed <= r_tx && !r_hold;
    u_unchecked <= (r_tx && r_credit_only && !r_hold) || (r_rx && (r_words == '0)) || (r_source[SRC_CFG] && r_write);
    u_rx <= r_rx;
    u_rx_data <= r_rx && (r_words != '0);
    u_post <= r_source[SRC_POST];
    u_write_field <= (r_source[SRC_CFG] && r_write) ? (4'b0001 << r_field) : 4'b0000;
    u_field <= r_field;
    u_hit_x <= hit_x;
    u_ram_ok <= !hit_x && context_valid[r_row];
  end

  // stage U forwarding mux
  // a rejected operation writes nothing, so the newest accepted update of the row wins
  logic [63:0] x_a;
  logic [63:0] x_b;
  logic        use_w;
  logic        use_x;
  logic        use_ram;
  logic [63:0] in_a;
  logic [63:0] in_b;

  logic [63:0] w_a_forward;
  logic        w_top_pending;
  logic        in_top_pending;
  logic        forward_w_plain;
  logic        forward_w_room;
  logic        w_room_greater;
  logic        w_room_equal;
  logic        w_room_low_enough;

  assign use_w = forward_w_plain || (forward_w_room && (w_room_greater || (w_room_equal && w_room_low_enough)));
  assign use_x = u_hit_x && !use_w;
  assign use_ram = u_ram_ok && !use_w;
  assign in_a = ({64{use_w}} & w_a_forward) | ({64{use_x}} & x_a) | ({64{use_ram}} & ram_a);
  assign in_b = ({64{use_w}} & w_b) | ({64{use_x}} & x_b) | ({64{use_ram}} & ram_b);
  assign in_top_pending = use_w && w_top_pending;

  logic [44:0] in_addr;
  logic [15:0] in_remaining;
  logic        in_open;
  logic [15:0] in_tx_seq;
  logic [15:0] in_tx_credit;
  logic [15:0] in_rx_seq;
  logic [15:0] in_owed;

  assign in_addr = in_a[44:0];
  assign in_remaining = in_a[60:45];
  assign in_open = in_a[61];
  assign in_tx_seq = in_b[15:0];
  assign in_tx_credit = in_b[31:16];
  assign in_rx_seq = in_b[47:32];
  assign in_owed = in_b[63:48];

  // stage U checks
  logic has_credit;
  logic tx_ok;
  logic seq_match;
  logic fills_buffer;
  logic base_accept;

  assign has_credit = (|in_tx_credit[15:5]) || (in_tx_credit[4:0] >= u_words);
  assign tx_ok = u_credit_only || has_credit;
  assign seq_match = (in_rx_seq == u_seq);
  assign fills_buffer = (in_remaining == {11'd0, u_words});

  // everything but the room check, which stage W adds
  assign base_accept =
      u_unchecked
    || (u_segment && has_credit)
    || (u_rx_data && seq_match && in_open)
    || (u_post && !in_open);

  // room check, remaining - owed >= words without wrap, split at bit 5
  logic [5:0]  room_low;
  logic [11:0] room_high;
  logic        room_greater;
  logic        room_equal;
  logic        room_low_enough;
  logic        has_room;

  assign room_low = {1'b0, in_remaining[4:0]} - {1'b0, in_owed[4:0]};
  assign room_high = {1'b0, in_remaining[15:5]} - {1'b0, in_owed[15:5]};
  assign room_greater = !room_high[11] && (room_low[5] ? (room_high[10:1] != '0) : (room_high[10:0] != '0));
  assign room_equal = room_low[5] ? (room_high == 12'd1) : (room_high == 12'd0);
  assign room_low_enough = (room_low[4:0] >= u_words);
  assign has_room = room_greater || (room_equal && room_low_enough);

  logic [1:0] rx_status;
  logic       rx_ok;

  assign rx_ok = !u_rx_data || (seq_match && in_open && has_room);

  always_comb begin
    if (!u_rx_data) begin
      rx_status = brayer_pkg::RX_ACCEPTED;
    end else if (!seq_match) begin
      rx_status = brayer_pkg::RX_SEQ_ERROR;
    end else if (!in_open || !has_room) begin
      rx_status = brayer_pkg::RX_CREDIT_ERROR;
    end else begin
      rx_status = brayer_pkg::RX_ACCEPTED;
    end
  end

  // stage U update, formed as if accepted
  // sums are cut at bit 8, the upper byte is formed both ways here and stage W picks one
  // with the carry, so no carry crosses bit 8 on the path from the macro
  logic [8:0] tx_seq_low_sum;
  logic [8:0] rx_seq_low_sum;
  logic [8:0] addr_low_sum;
  logic [8:0] remaining_low_difference;
  logic [8:0] credit_low_difference;
  logic [8:0] credit_low_sum;
  logic [8:0] credit_high_sum;
  logic [8:0] credit_high_sum_carry;
  logic [8:0] owed_low_sum;
  logic [8:0] owed_high_sum;
  logic [8:0] owed_high_sum_carry;

  assign tx_seq_low_sum = {1'b0, in_tx_seq[7:0]} + 9'd1;
  assign rx_seq_low_sum = {1'b0, in_rx_seq[7:0]} + 9'd1;
  assign addr_low_sum = {1'b0, in_addr[7:0]} + {4'd0, u_words};
  assign remaining_low_difference = {1'b0, in_remaining[7:0]} - {4'd0, u_words};
  assign credit_low_difference = {1'b0, in_tx_credit[7:0]} - {4'd0, u_words};
  assign credit_low_sum = {1'b0, in_tx_credit[7:0]} + {1'b0, u_value[7:0]};
  assign credit_high_sum = {1'b0, in_tx_credit[15:8]} + {1'b0, u_value[15:8]};
  assign credit_high_sum_carry = {1'b0, in_tx_credit[15:8]} + {1'b0, u_value[15:8]} + 9'd1;
  assign owed_low_sum = {1'b0, in_owed[7:0]} + {1'b0, u_value[7:0]};
  assign owed_high_sum = {1'b0, in_owed[15:8]} + {1'b0, u_value[15:8]};
  assign owed_high_sum_carry = {1'b0, in_owed[15:8]} + {1'b0, u_value[15:8]} + 9'd1;

  // the operations are exclusive, so each field is an and-or of its candidates and the
  // late sums pass one gate instead of a chain of priority muxes
  logic keep_addr;
  logic keep_tx_seq;
  logic keep_tx_credit;
  logic keep_rx_seq;
  logic keep_owed;

  assign keep_addr = !u_post && !u_rx_data;
  assign keep_tx_seq = !u_write_field[0] && !u_segment;
  assign keep_tx_credit = !u_write_field[1] && !u_segment && !u_rx;
  assign keep_rx_seq = !u_write_field[2] && !u_rx_data;
  assign keep_owed = !u_write_field[3] && !u_take_owed && !u_post;

  logic [44:0] new_addr;
  logic [15:0] new_addr_middle_next;
  logic        new_addr_up;
  logic [1:0]  new_addr_middle_full;
  logic        new_top_pending;
  logic [15:0] new_remaining;
  logic [7:0]  new_remaining_high_next;
  logic        new_remaining_down;
  logic        new_open;

  assign new_addr[44:8] = ({37{u_post}} & u_addr[44:8]) | ({37{!u_post}} & in_addr[44:8]);
  assign new_addr[7:0] =
      ({8{u_post}} & u_addr[7:0])
    | ({8{u_rx_data}} & addr_low_sum[7:0])
    | ({8{keep_addr}} & in_addr[7:0]);
  assign new_addr_middle_next = {in_addr[23:16] + 8'd1, in_addr[15:8] + 8'd1};
  assign new_addr_up = u_rx_data && addr_low_sum[8];
  assign new_addr_middle_full = {(&in_addr[23:16]), (&in_addr[15:8])};
  assign new_top_pending = !u_post && in_top_pending;
  assign new_remaining[15:8] = ({8{u_post}} & u_value[15:8]) | ({8{!u_post}} & in_remaining[15:8]);
  assign new_remaining[7:0] =
      ({8{u_post}} & u_value[7:0])
    | ({8{u_rx_data}} & remaining_low_difference[7:0])
    | ({8{keep_addr}} & in_remaining[7:0]);
  assign new_remaining_high_next = in_remaining[15:8] - 8'd1;
  assign new_remaining_down = u_rx_data && remaining_low_difference[8];
  assign new_open = u_post || (u_rx_data && !fills_buffer) || (keep_addr && in_open);

  logic [15:0] new_tx_seq;
  logic [7:0]  new_tx_seq_high_next;
  logic        new_tx_seq_up;

  assign new_tx_seq[15:8] = ({8{u_write_field[0]}} & u_value[15:8]) | ({8{!u_write_field[0]}} & in_tx_seq[15:8]);
  assign new_tx_seq[7:0] =
      ({8{u_write_field[0]}} & u_value[7:0])
    | ({8{u_segment}} & tx_seq_low_sum[7:0])
    | ({8{keep_tx_seq}} & in_tx_seq[7:0]);
  assign new_tx_seq_high_next = in_tx_seq[15:8] + 8'd1;
  assign new_tx_seq_up = u_segment && tx_seq_low_sum[8];

  // the second credit upper byte is the borrowed one for a segment and the carried sum
  // for a receive
  logic [15:0] new_tx_credit;
  logic [7:0]  new_tx_credit_high_other;
  logic        new_tx_credit_other;
  logic        new_tx_credit_over;
  logic        new_tx_credit_other_over;

  assign new_tx_credit[15:8] =
      ({8{u_write_field[1]}} & u_value[15:8])
    | ({8{u_rx}} & credit_high_sum[7:0])
    | ({8{!u_write_field[1] && !u_rx}} & in_tx_credit[15:8]);
  assign new_tx_credit[7:0] =
      ({8{u_write_field[1]}} & u_value[7:0])
    | ({8{u_segment}} & credit_low_difference[7:0])
    | ({8{u_rx}} & credit_low_sum[7:0])
    | ({8{keep_tx_credit}} & in_tx_credit[7:0]);
  assign new_tx_credit_high_other = u_rx ? credit_high_sum_carry[7:0] : in_tx_credit[15:8] - 8'd1;
  assign new_tx_credit_other = (u_segment && credit_low_difference[8]) || (u_rx && credit_low_sum[8]);
  assign new_tx_credit_over = u_rx && credit_high_sum[8];
  assign new_tx_credit_other_over = u_rx && credit_high_sum_carry[8];

  logic [15:0] new_rx_seq;
  logic [7:0]  new_rx_seq_high_next;
  logic        new_rx_seq_up;

  assign new_rx_seq[15:8] = ({8{u_write_field[2]}} & u_value[15:8]) | ({8{!u_write_field[2]}} & in_rx_seq[15:8]);
  assign new_rx_seq[7:0] =
      ({8{u_write_field[2]}} & u_value[7:0])
    | ({8{u_rx_data}} & rx_seq_low_sum[7:0])
    | ({8{keep_rx_seq}} & in_rx_seq[7:0]);
  assign new_rx_seq_high_next = in_rx_seq[15:8] + 8'd1;
  assign new_rx_seq_up = u_rx_data && rx_seq_low_sum[8];

  // a send takes all owed credit, so it adds no term
  logic [15:0] new_owed;
  logic        new_owed_up;
  logic        new_owed_over;
  logic        new_owed_up_over;

  assign new_owed =
      ({16{u_write_field[3]}} & u_value)
    | ({16{u_post}} & {owed_high_sum[7:0], owed_low_sum[7:0]})
    | ({16{keep_owed}} & in_owed);
  assign new_owed_up = u_post && owed_low_sum[8];
  assign new_owed_over = u_post && owed_high_sum[8];
  assign new_owed_up_over = u_post && owed_high_sum_carry[8];

  // stage W registers
  logic        w_base;
  logic        w_check_room;
  logic [44:0] w_addr;
  logic [15:0] w_addr_middle_next;
  logic        w_addr_up;
  logic [1:0]  w_addr_middle_full;
  logic        w_addr_top_up;
  logic [15:0] w_remaining;
  logic [7:0]  w_remaining_high_next;
  logic        w_remaining_down;
  logic        w_open;
  logic [15:0] w_tx_seq;
  logic [7:0]  w_tx_seq_high_next;
  logic        w_tx_seq_up;
  logic [15:0] w_tx_credit;
  logic [7:0]  w_tx_credit_high_other;
  logic        w_tx_credit_other;
  logic        w_tx_credit_over;
  logic        w_tx_credit_other_over;
  logic [15:0] w_rx_seq;
  logic [7:0]  w_rx_seq_high_next;
  logic        w_rx_seq_up;
  logic [15:0] w_owed;
  logic [7:0]  w_owed_high_next;
  logic        w_owed_up;
  logic        w_owed_over;
  logic        w_owed_up_over;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_base <= 1'b0;
    end else begin
      w_base <= u_valid && base_accept;
    end
  end

  // the forwarding select of the next operation, with the row compare already folded in
  always_ff @(posedge clk) begin
    if (reset) begin
      forward_w_plain <= 1'b0;
      forward_w_room <= 1'b0;
    end else begin
      forward_w_plain <= hit_w && base_accept && !u_rx_data;
      forward_w_room <= hit_w && base_accept && u_rx_data;
    end
  end

  always_ff @(posedge clk) begin
    w_check_room <= u_rx_data;
    w_room_greater <= room_greater;
    w_room_equal <= room_equal;
    w_room_low_enough <= room_low_enough;
    w_row <= u_row;
    w_addr <= new_addr;
    w_addr_middle_next <= new_addr_middle_next;
    w_addr_up <= new_addr_up;
    w_addr_middle_full <= new_addr_middle_full;
    w_addr_top_up <= new_top_pending;
    w_remaining <= new_remaining;
    w_remaining_high_next <= new_remaining_high_next;
    w_remaining_down <= new_remaining_down;
    w_open <= new_open;
    w_tx_seq <= new_tx_seq;
    w_tx_seq_high_next <= new_tx_seq_high_next;
    w_tx_seq_up <= new_tx_seq_up;
    w_tx_credit <= new_tx_credit;
    w_tx_credit_high_other <= new_tx_credit_high_other;
    w_tx_credit_other <= new_tx_credit_other;
    w_tx_credit_over <= new_tx_credit_over;
    w_tx_credit_other_over <= new_tx_credit_other_over;
    w_rx_seq <= new_rx_seq;
    w_rx_seq_high_next <= new_rx_seq_high_next;
    w_rx_seq_up <= new_rx_seq_up;
    w_owed <= new_owed;
    w_owed_high_next <= owed_high_sum_carry[7:0];
    w_owed_up <= new_owed_up;
    w_owed_over <= new_owed_over;
    w_owed_up_over <= new_owed_up_over;
  end

  // room check completed from flops
  assign w_write = w_base && (!w_check_room || w_room_greater || (w_room_equal && w_room_low_enough));

  // upper bytes take the carried or borrowed copy
  logic [7:0]  credit_high;
  logic        credit_saturate;
  logic [15:0] settled_credit;
  logic        owed_saturate;
  logic [15:0] settled_owed;
  logic [15:0] settled_remaining;

  assign credit_saturate = w_tx_credit_other ? w_tx_credit_other_over : w_tx_credit_over;
  assign credit_high = w_tx_credit_other ? w_tx_credit_high_other : w_tx_credit[15:8];
  assign settled_credit = credit_saturate ? 16'hffff : {credit_high, w_tx_credit[7:0]};
  assign owed_saturate = w_owed_up ? w_owed_up_over : w_owed_over;
  assign settled_owed = owed_saturate ? 16'hffff : {w_owed_up ? w_owed_high_next : w_owed[15:8], w_owed[7:0]};
  assign settled_remaining = {w_remaining_down ? w_remaining_high_next : w_remaining[15:8], w_remaining[7:0]};

  // the address carries at most once past bit 24 while a buffer is open, because a buffer
  // holds fewer than 65536 words, so the forwarded upper part may stay one behind
  logic        addr_carry_16;
  logic [15:0] addr_middle;
  logic [20:0] settled_top;

  assign addr_carry_16 = w_addr_up && w_addr_middle_full[0];
  assign addr_middle[7:0] = w_addr_up ? w_addr_middle_next[7:0] : w_addr[15:8];
  assign addr_middle[15:8] = addr_carry_16 ? w_addr_middle_next[15:8] : w_addr[23:16];
  assign w_top_pending = w_addr_top_up || (addr_carry_16 && w_addr_middle_full[1]);
  assign settled_top = w_addr[44:24] + {20'd0, w_top_pending};

  assign w_a_forward = {2'b00, w_open, settled_remaining, w_addr[44:24], addr_middle, w_addr[7:0]};
  assign w_a = {2'b00, w_open, settled_remaining, settled_top, addr_middle, w_addr[7:0]};

  assign w_b = {
    settled_owed,
    w_rx_seq_up ? w_rx_seq_high_next : w_rx_seq[15:8],
    w_rx_seq[7:0],
    settled_credit,
    w_tx_seq_up ? w_tx_seq_high_next : w_tx_seq[15:8],
    w_tx_seq[7:0]
  };

  // stage X holds the row written in the previous cycle
  always_ff @(posedge clk) begin
    x_a <= w_a;
    x_b <= w_b;
  end

  // responses
  always_ff @(posedge clk) begin
    if (reset) begin
      tx_resp_valid <= '0;
      rx_resp_valid <= '0;
      post_resp_valid <= 1'b0;
      cfg_resp_valid <= 1'b0;
    end else begin
      tx_resp_valid <= {u_source[SRC_TX1], u_source[SRC_TX0]};
      rx_resp_valid <= {u_source[SRC_RX1], u_source[SRC_RX0]};
      post_resp_valid <= u_source[SRC_POST];
      cfg_resp_valid <= u_source[SRC_CFG];
    end
  end

  logic [15:0] field_value;

  always_comb begin
    case (u_field)
      2'd0: field_value = in_tx_seq;
      2'd1: field_value = in_tx_credit;
      2'd2: field_value = in_rx_seq;
      default: field_value = in_owed;
    endcase
  end

  always_ff @(posedge clk) begin
    tx_resp_ok <= tx_ok;
    tx_resp_seq <= in_tx_seq;
    tx_resp_credit <= (tx_ok && !u_hold) ? in_owed : 16'd0;
    rx_resp_status <= rx_status;
    rx_resp_addr <= {use_w ? w_a[44:24] : in_addr[44:24], in_addr[23:0]};
    rx_resp_last <= u_rx_data && rx_ok && fills_buffer;
    post_resp_status <= {1'b0, in_open};
    cfg_resp_data <= field_value;
  end

  // owed flags, written with the row
  logic [127:0] owed_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_flag <= '0;
    end else if (w_write) begin
      owed_flag[w_row] <= (settled_owed != '0);
    end
  end

  // lowest owed connection of each link, in groups of eight
  logic [15:0] group_any;
  logic [47:0] group_index;
  logic [1:0]  lowest_any;
  logic [11:0] lowest_cport;

  always_comb begin
    group_any = '0;
    group_index = '0;
    for (int g = 0; g < 16; g++) begin
      for (int i = 7; i >= 0; i--) begin
        if (owed_flag[8*g + i]) begin
          group_any[g] = 1'b1;
          group_index[3*g +: 3] = i[2:0];
        end
      end
    end
  end

  always_comb begin
    lowest_any = '0;
    lowest_cport = '0;
    for (int j = 0; j < 2; j++) begin
      for (int g = 7; g >= 0; g--) begin
        if (group_any[8*j + g]) begin
          lowest_any[j] = 1'b1;
          lowest_cport[6*j +: 6] = {g[2:0], group_index[3*(8*j + g) +: 3]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_any <= '0;
      owed_cport <= '0;
    end else begin
      owed_any <= lowest_any;
      owed_cport <= lowest_cport;
    end
  end

endmodule
