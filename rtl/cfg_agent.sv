module cfg_agent
  import brayer_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        cfg_rx_valid,
  input  logic [63:0] cfg_rx_data,
  input  logic        cfg_rx_last,

  output logic        cfg_tx_valid,
  output logic [63:0] cfg_tx_data,
  output logic        cfg_tx_last,
  input  logic        cfg_tx_ready,

  output logic        route_write_valid,
  output logic [7:0]  route_write_qp,
  output logic [8:0]  route_write_data,
  output logic        route_read_valid,
  output logic [7:0]  route_read_qp,
  input  logic        route_read_ready,
  input  logic [8:0]  route_read_data,

  output logic        ctx_valid,
  output logic        ctx_write,
  output logic [7:0]  ctx_conn,
  output logic [1:0]  ctx_field,
  output logic [15:0] ctx_data,
  input  logic        ctx_ready,
  input  logic        ctx_resp_valid,
  input  logic [15:0] ctx_resp_data,

  input  logic [3:0]  power_status,
  output logic        power_down_start,
  output logic        power_up_start,
  output logic [15:0] drain_timeout,

  input  logic [3:0]  seq_error,
  input  logic [3:0]  credit_error,
  input  logic [3:0]  truncated,
  input  logic        refused,
  input  logic        event_dropped,
  input  logic        axi_error,
  input  logic        aborted
);

  localparam int COMMAND_DEPTH = 30;
  localparam int COUNTERS = 7;

  localparam logic [2:0] CLASS_NONE = 3'd0;
  localparam logic [2:0] CLASS_ID = 3'd1;
  localparam logic [2:0] CLASS_POWER_CONTROL = 3'd2;
  localparam logic [2:0] CLASS_POWER_STATUS = 3'd3;
  localparam logic [2:0] CLASS_DRAIN_TIMEOUT = 3'd4;
  localparam logic [2:0] CLASS_COUNTER = 3'd5;
  localparam logic [2:0] CLASS_ROUTE = 3'd6;
  localparam logic [2:0] CLASS_CONTEXT = 3'd7;

  // command words, registered on arrival
  logic        rx_valid_q;
  logic [63:0] rx_data_q;
  logic        rx_last_q;

  logic [7:0]  rx_opcode;
  logic [23:0] rx_address;
  logic [2:0]  rx_class;
  logic        rx_read;
  logic [31:0] rx_entry;

  logic        fifo_pop;
  logic [31:0] fifo_head;
  logic        fifo_empty;

  logic        head_read;
  logic        head_write;
  logic        head_last;
  logic [2:0]  head_class;
  logic [9:0]  head_low;
  logic [15:0] head_upper;
  logic [31:0] head_value;

  // command in execution
  logic        e_valid;
  logic        e_read;
  logic        e_write;
  logic        e_last;
  logic [2:0]  e_class;
  logic [9:0]  e_low;
  logic [15:0] e_upper;
  logic        e_have;
  logic [31:0] e_data;
  logic        e_wait;
  logic        e_route_read;
  logic        e_done;
  logic        e_free;

  // read responses
  logic        hold_valid;
  logic [55:0] hold_word;
  logic        flush_pending;
  logic        tx_valid_q;
  logic [55:0] tx_word_q;
  logic        tx_last_q;
  logic        tx_free;
  logic        response_room;
  logic        read_done;
  logic        flush_go;

  logic        route_write_valid_q;
  logic [7:0]  route_write_qp_q;
  logic [8:0]  route_write_data_q;
  logic        ctx_valid_q;
  logic        ctx_write_q;
  logic [7:0]  ctx_conn_q;
  logic [1:0]  ctx_field_q;
  logic [15:0] ctx_data_q;
  logic        power_down_q;
  logic        power_up_q;
  logic [15:0] drain_timeout_q;

  // counters, clear on read, saturating
  logic [3:0]  seq_error_q;
  logic [3:0]  credit_error_q;
  logic [3:0]  truncated_q;
  logic        refused_q;
  logic        event_dropped_q;
  logic        axi_error_q;
  logic        aborted_q;
  logic [15:0] counter [COUNTERS];
  logic [2:0]  increment [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= cfg_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= cfg_rx_data;
    rx_last_q <= cfg_rx_last;
  end

  // decode before the fifo
  assign rx_opcode = rx_data_q[63:56];
  assign rx_address = rx_data_q[55:32];
  assign rx_read = rx_opcode == CFG_READ;

  always_comb begin
    if (rx_address == 24'h000000) begin
      rx_class = CLASS_ID;
    end else if (rx_address == 24'h000001) begin
      rx_class = CLASS_POWER_CONTROL;
    end else if (rx_address == 24'h000002) begin
      rx_class = CLASS_POWER_STATUS;
    end else if (rx_address == 24'h000003) begin
      rx_class = CLASS_DRAIN_TIMEOUT;
    end else if (rx_address[23:3] == 21'h2 && rx_address[2:0] != 3'd7) begin
      rx_class = CLASS_COUNTER;
    end else if (rx_address[23:8] == 16'h0010) begin
      rx_class = CLASS_ROUTE;
    end else if (rx_address[23:10] == 14'h0008) begin
      rx_class = CLASS_CONTEXT;
    end else begin
      rx_class = CLASS_NONE;
    end
  end

  // a read keeps the upper address bits for its response, a write its data
  assign rx_entry = {rx_read, rx_opcode == CFG_WRITE, rx_last_q, rx_class, rx_address[9:0], rx_read ? {2'b00, rx_address[23:10]} : rx_data_q[15:0]};

  // a segment finds the agent idle and holds at most 31 commands, and the
  // first is in execution before the last arrives, so 30 entries are enough.
  // words that arrive while the fifo is full are lost.
  flop_fifo #(
    .WIDTH(32),
    .DEPTH(COMMAND_DEPTH)
  ) u_command_fifo (
    .clk(clk),
    .reset(reset),
    .push(rx_valid_q),
    .push_data(rx_entry),
    .pop(fifo_pop),
    .pop_data(fifo_head),
    .empty(fifo_empty),
    .full(),
    .count()
  );

  assign {head_read, head_write, head_last, head_class, head_low, head_upper} = fifo_head;

  // register values are sampled when the command is loaded
  always_comb begin
    case (head_class)
      CLASS_ID: head_value = CFG_ID;
      CLASS_POWER_STATUS: head_value = {28'd0, power_status};
      CLASS_DRAIN_TIMEOUT: head_value = {16'd0, drain_timeout_q};
      CLASS_COUNTER: head_value = {16'd0, counter[head_low[2:0]]};
      default: head_value = '0;
    endcase
  end

  assign e_route_read = e_read && e_class == CLASS_ROUTE;
  assign e_wait = (e_route_read || (e_class == CLASS_CONTEXT && (e_read || e_write))) && !e_have;
  assign tx_free = !tx_valid_q || cfg_tx_ready;
  // a read needs an empty port register, so cfg_tx_ready stays off the load path
  assign response_room = !hold_valid || !tx_valid_q;
  assign e_done = e_valid && !flush_pending && !e_wait && (!e_read || response_room);
  assign e_free = !e_valid || e_done;
  assign fifo_pop = e_free && !fifo_empty;

  // route reads share the table's multiplexer with the lookup and are
  // registered like context responses
  assign route_read_valid = e_valid && e_route_read && !e_have;
  assign route_read_qp = e_low[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      e_valid <= 1'b0;
    end else if (e_free) begin
      e_valid <= !fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      e_read <= head_read;
      e_write <= head_write;
      e_last <= head_last;
      e_class <= head_class;
      e_low <= head_low;
      e_upper <= head_upper;
      e_data <= head_value;
    end else if (ctx_resp_valid) begin
      e_data <= {16'd0, ctx_resp_data};
    end else if (route_read_valid && route_read_ready) begin
      e_data <= {23'd0, route_read_data};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      e_have <= 1'b0;
    end else if (fifo_pop) begin
      e_have <= 1'b0;
    end else if (ctx_resp_valid || (route_read_valid && route_read_ready)) begin
      e_have <= 1'b1;
    end
  end

  // effects of writes and requests, issued as the command loads
  always_ff @(posedge clk) begin
    if (reset) begin
      route_write_valid_q <= 1'b0;
      power_down_q <= 1'b0;
      power_up_q <= 1'b0;
      drain_timeout_q <= DRAIN_TIMEOUT_RESET;
    end else begin
      route_write_valid_q <= fifo_pop && head_write && head_class == CLASS_ROUTE;
      power_down_q <= fifo_pop && head_write && head_class == CLASS_POWER_CONTROL && head_upper[0];
      power_up_q <= fifo_pop && head_write && head_class == CLASS_POWER_CONTROL && head_upper[1];
      if (fifo_pop && head_write && head_class == CLASS_DRAIN_TIMEOUT) begin
        drain_timeout_q <= head_upper;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop && head_write && head_class == CLASS_ROUTE) begin
      route_write_qp_q <= head_low[7:0];
      route_write_data_q <= head_upper[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_valid_q <= 1'b0;
    end else if (fifo_pop) begin
      ctx_valid_q <= head_class == CLASS_CONTEXT && (head_read || head_write);
    end else if (ctx_ready) begin
      ctx_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      ctx_write_q <= head_write;
      ctx_conn_q <= head_low[9:2];
      ctx_field_q <= head_low[1:0];
      ctx_data_q <= head_upper;
    end
  end

  // a response word waits in hold until the next read or the end of its
  // segment shows whether it is the last one
  assign read_done = e_done && e_read;
  assign flush_go = flush_pending && tx_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      flush_pending <= 1'b0;
      tx_valid_q <= 1'b0;
    end else begin
      if (read_done) begin
        hold_valid <= 1'b1;
      end else if (flush_go) begin
        hold_valid <= 1'b0;
      end
      if (e_done && e_last && (hold_valid || e_read)) begin
        flush_pending <= 1'b1;
      end else if (flush_go) begin
        flush_pending <= 1'b0;
      end
      if ((read_done && hold_valid) || (flush_go && hold_valid)) begin
        tx_valid_q <= 1'b1;
      end else if (cfg_tx_ready) begin
        tx_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      hold_word <= {e_upper[13:0], e_low, e_data};
    end
    if ((read_done || flush_go) && hold_valid) begin
      tx_word_q <= hold_word;
      tx_last_q <= flush_go;
    end
  end

  assign cfg_tx_valid = tx_valid_q;
  assign cfg_tx_data = {CFG_READ_RESPONSE, tx_word_q};
  assign cfg_tx_last = tx_last_q;

  assign route_write_valid = route_write_valid_q;
  assign route_write_qp = route_write_qp_q;
  assign route_write_data = route_write_data_q;
  assign ctx_valid = ctx_valid_q;
  assign ctx_write = ctx_write_q;
  assign ctx_conn = ctx_conn_q;
  assign ctx_field = ctx_field_q;
  assign ctx_data = ctx_data_q;
  assign power_down_start = power_down_q;
  assign power_up_start = power_up_q;
  assign drain_timeout = drain_timeout_q;

  // count pulses, registered first
  always_ff @(posedge clk) begin
    if (reset) begin
      seq_error_q <= '0;
      credit_error_q <= '0;
      truncated_q <= '0;
      refused_q <= 1'b0;
      event_dropped_q <= 1'b0;
      axi_error_q <= 1'b0;
      aborted_q <= 1'b0;
    end else begin
      seq_error_q <= seq_error;
      credit_error_q <= credit_error;
      truncated_q <= truncated;
      refused_q <= refused;
      event_dropped_q <= event_dropped;
      axi_error_q <= axi_error;
      aborted_q <= aborted;
    end
  end

  always_comb begin
    increment[0] = 3'(seq_error_q[0]) + 3'(seq_error_q[1]) + 3'(seq_error_q[2]) + 3'(seq_error_q[3]);
    increment[1] = 3'(credit_error_q[0]) + 3'(credit_error_q[1]) + 3'(credit_error_q[2]) + 3'(credit_error_q[3]);
    increment[2] = 3'(refused_q);
    increment[3] = 3'(event_dropped_q);
    increment[4] = 3'(axi_error_q);
    increment[5] = 3'(aborted_q);
    increment[6] = 3'(truncated_q[0]) + 3'(truncated_q[1]) + 3'(truncated_q[2]) + 3'(truncated_q[3]);
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = fifo_pop && head_read && head_class == CLASS_COUNTER && head_low[2:0] == 3'(i);
    end
  end

  // a pulse in the cycle of the read is kept for the next read
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= 16'(increment[i]);
      end else if ({1'b0, counter[i]} + 17'(increment[i]) > 17'hFFFF) begin
        counter[i] <= 16'hFFFF;
      end else begin
        counter[i] <= counter[i] + 16'(increment[i]);
      end
    end
  end

endmodule
