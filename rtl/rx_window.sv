module rx_window (
  input  logic        clk,
  input  logic        reset,

  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_room,

  input  logic        desc_push,
  input  logic        desc_push_deliver,
  input  logic        desc_push_config,
  input  logic [5:0]  desc_push_cport,
  input  logic [4:0]  desc_push_words,
  input  logic [44:0] desc_push_addr,
  input  logic        desc_push_last,
  input  logic        desc_push_follows,
  output logic        desc_room,

  output logic        desc_valid,
  output logic        desc_deliver,
  output logic        desc_config,
  output logic [5:0]  desc_cport,
  output logic [4:0]  desc_words,
  output logic [44:0] desc_addr,
  output logic        desc_last,
  output logic        desc_follows,
  output logic        desc_behind,
  input  logic        desc_pop,

  output logic        reader_valid,
  output logic        reader_deliver,
  output logic [4:0]  reader_words,
  input  logic        reader_advance,

  input  logic        read_valid,
  output logic        read_ready,
  input  logic        skip,
  output logic        read_data_valid,
  output logic [63:0] read_data,

  output logic        empty,

  input  logic        bist_enable,
  input  logic [1:0]  bist_select,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_data,
  input  logic        bist_compare,
  output logic [1:0]  bist_mismatch
);

  localparam int WINDOW_DEPTH = 512;
  localparam int DESC_DEPTH = 4;
  localparam int DESC_W = 60;

  // a word may sit in the port register and two more may be on their way
  localparam int IN_FLIGHT = 3;

  logic [9:0]  write_ptr;
  logic [9:0]  read_ptr;
  logic [9:0]  used;
  logic        read_take;
  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [7:0]  ram_addr [2];
  logic [63:0] ram_rdata [2];
  logic        read_stage;
  logic        read_macro;
  logic [DESC_W-1:0] desc_store [DESC_DEPTH];
  logic [1:0]        desc_head;
  logic [1:0]        desc_tail;
  logic [1:0]        desc_reader;
  logic [2:0]        desc_count;
  logic [2:0]        desc_unread;

  // Word k sits in macro k[0] at row k[8:1]. The writer always gets the macro it needs, and the
  // reader takes the other one or waits a cycle.
  assign used = write_ptr - read_ptr;
  assign write_room = used <= 10'(WINDOW_DEPTH - IN_FLIGHT);
  assign read_ready = !(write_valid && write_ptr[0] == read_ptr[0]);
  assign read_take = read_valid && read_ready;

  // words of every segment are written as they arrive, and the drain skips those it must not deliver
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (write_valid) begin
        write_ptr <= write_ptr + 10'd1;
      end
      if (skip) begin
        read_ptr <= read_ptr + 10'(reader_words);
      end else if (read_take) begin
        read_ptr <= read_ptr + 10'd1;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_we[m] = write_valid && write_ptr[0] == m[0];
      ram_ce[m] = ram_we[m] || (read_take && read_ptr[0] == m[0]);
      ram_addr[m] = ram_we[m] ? write_ptr[8:1] : read_ptr[8:1];
    end
  end

  window_ram u_window_even (
    .clk           (clk),
    .ce            (ram_ce[0]),
    .we            (ram_we[0]),
    .addr          (ram_addr[0]),
    .write_data    (write_data),
    .read_data     (ram_rdata[0]),
    .bist_enable   (bist_enable),
    .bist_select   (bist_select[0]),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_mismatch (bist_mismatch[0])
  );

  window_ram u_window_odd (
    .clk           (clk),
    .ce            (ram_ce[1]),
    .we            (ram_we[1]),
    .addr          (ram_addr[1]),
    .write_data    (write_data),
    .read_data     (ram_rdata[1]),
    .bist_enable   (bist_enable),
    .bist_select   (bist_select[1]),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_mismatch (bist_mismatch[1])
  );

  // read data is at the macro output in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage <= 1'b0;
    end else begin
      read_stage <= read_take;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= read_ptr[0];
  end

  assign read_data_valid = read_stage;
  assign read_data = read_macro ? ram_rdata[1] : ram_rdata[0];

  // descriptors of finished segments, with the drain's reader walking ahead of the head
  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_store[desc_tail] <= {desc_push_deliver, desc_push_config, desc_push_cport, desc_push_words, desc_push_addr,
                                desc_push_last, desc_push_follows};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_head <= '0;
      desc_tail <= '0;
      desc_reader <= '0;
      desc_count <= '0;
      desc_unread <= '0;
    end else begin
      if (desc_push) begin
        desc_tail <= desc_tail + 2'd1;
      end
      if (desc_pop) begin
        desc_head <= desc_head + 2'd1;
      end
      if (reader_advance) begin
        desc_reader <= desc_reader + 2'd1;
      end
      desc_count <= desc_count + {2'd0, desc_push} - {2'd0, desc_pop};
      desc_unread <= desc_unread + {2'd0, desc_push} - {2'd0, reader_advance};
    end
  end

  assign {desc_deliver, desc_config, desc_cport, desc_words, desc_addr, desc_last, desc_follows} = desc_store[desc_head];
  assign desc_valid = desc_count != 3'd0;
  assign desc_room = desc_count != 3'(DESC_DEPTH);
  assign reader_valid = desc_unread != 3'd0;
  assign {reader_deliver, reader_words} = {desc_store[desc_reader][DESC_W-1], desc_store[desc_reader][DESC_W-9:DESC_W-13]};

  // the head may leave once the reader is past it
  assign desc_behind = desc_unread != desc_count;
  assign empty = write_ptr == read_ptr && desc_count == 3'd0 && !read_stage;

endmodule
