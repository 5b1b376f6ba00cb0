`timescale 1ns/1ps

module host_memory #(
  parameter integer READ_LATENCY = 8,
  parameter integer WRITE_LATENCY = 4
) (
  input clk,
  input armed,
  input arvalid,
  output reg arready,
  input [47:0] araddr,
  input [7:0] arlen,
  input [1:0] arid,
  output reg rvalid,
  input rready,
  output reg [255:0] rdata,
  output reg [1:0] rresp,
  output reg rlast,
  output reg [1:0] rid,
  input awvalid,
  output reg awready,
  input [47:0] awaddr,
  input [1:0] awid,
  input wvalid,
  output reg wready,
  input [255:0] wdata,
  input [31:0] wstrb,
  input wlast,
  output reg bvalid,
  input bready,
  output reg [1:0] bid
);

  localparam integer BURSTS = 64;
  // receive buffers by connection [23:16] and word [15:3]
  localparam integer BUFFER_WORDS = 1024;

  reg [42:0] burst_beat [0:BURSTS-1];
  reg [7:0] burst_len [0:BURSTS-1];
  reg [1:0] burst_id [0:BURSTS-1];
  reg [63:0] burst_due [0:BURSTS-1];
  integer burst_head = 0;
  integer burst_tail = 0;
  integer beat_index = 0;

  reg [47:0] write_address [0:BURSTS-1];
  reg [1:0] write_id [0:BURSTS-1];
  integer address_head = 0;
  integer address_tail = 0;
  reg [255:0] write_data [0:BURSTS-1];
  reg [31:0] write_strobe [0:BURSTS-1];
  integer data_head = 0;
  integer data_tail = 0;

  reg [1:0] response_id [0:BURSTS-1];
  reg [63:0] response_due [0:BURSTS-1];
  integer response_head = 0;
  integer response_tail = 0;

  reg written [0:256*BUFFER_WORDS-1];
  reg [42:0] last_beat [0:255];
  integer words_written = 0;
  integer reads = 0;
  integer errors = 0;
  reg [63:0] cycle = 0;
  integer index;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    rid = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    for (index = 0; index < 256 * BUFFER_WORDS; index = index + 1)
      written[index] = 0;
    for (index = 0; index < 256; index = index + 1)
      last_beat[index] = 0;
  end

  task report;
    input [8*120-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 8)
        $display("ERROR %0t: memory: %0s", $realtime, message);
    end
  endtask

  function [255:0] read_beat;
    input [42:0] beat;
    integer lane;
    reg [47:0] address;
    begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        address = {beat, 5'd0} + 48'd8 * lane;
        read_beat[64 * lane +: 64] = {16'hB7A7, address};
      end
    end
  endfunction

  function [63:0] device_word;
    input [7:0] connection;
    input [15:0] word_index;
    begin
      device_word = {8'hD5, connection, word_index, ~connection, connection ^ word_index[7:0], 16'h600D};
    end
  endfunction

  task write_beat;
    input [47:0] address;
    input [255:0] data;
    input [31:0] strobe;
    integer lane;
    reg [7:0] connection;
    reg [15:0] word_index;
    begin
      connection = address[23:16];
      if (address[47:44] != 4'h5 || address[43:24] != 0)
        report("write outside the receive buffers");
      else if (address[47:5] < last_beat[connection])
        report("write below an earlier write of its buffer: received words out of order");
      else begin
        last_beat[connection] = address[47:5];
        for (lane = 0; lane < 4; lane = lane + 1) begin
          word_index = address[15:3] + lane;
          if (strobe[8 * lane +: 8] == 8'hFF) begin
            if (word_index >= BUFFER_WORDS)
              report("write past the end of a receive buffer");
            else if (written[connection * BUFFER_WORDS + word_index])
              report("word written twice");
            else if (data[64 * lane +: 64] !== device_word(connection, word_index))
              report("word written with data that the device did not send there");
            else begin
              written[connection * BUFFER_WORDS + word_index] = 1;
              words_written = words_written + 1;
            end
          end else if (strobe[8 * lane +: 8] != 8'h00)
            report("partial strobe inside an 8-byte lane");
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (armed && arvalid === 1'b1 && arready) begin
      if (burst_tail - burst_head >= BURSTS)
        report("too many reads outstanding");
      else if (araddr[47:44] != 4'hA)
        report("read outside the send buffers");
      else begin
        burst_beat[burst_tail % BURSTS] = araddr[47:5];
        burst_len[burst_tail % BURSTS] = arlen;
        burst_id[burst_tail % BURSTS] = arid;
        burst_due[burst_tail % BURSTS] = cycle + READ_LATENCY;
        burst_tail = burst_tail + 1;
        reads = reads + 1;
      end
    end
    if (rvalid && rready === 1'b1) begin
      if (rlast) begin
        burst_head = burst_head + 1;
        beat_index = 0;
      end else
        beat_index = beat_index + 1;
    end
    // W may follow its AW, never lead it
    if (armed && awvalid === 1'b1 && awready) begin
      write_address[address_tail % BURSTS] = awaddr;
      write_id[address_tail % BURSTS] = awid;
      address_tail = address_tail + 1;
    end
    if (armed && wvalid === 1'b1 && wready) begin
      if (wlast !== 1'b1)
        report("write without wlast");
      if (data_tail >= address_tail)
        report("W before its AW");
      write_data[data_tail % BURSTS] = wdata;
      write_strobe[data_tail % BURSTS] = wstrb;
      data_tail = data_tail + 1;
    end
    while (address_head < address_tail && data_head < data_tail) begin
      write_beat(write_address[address_head % BURSTS], write_data[data_head % BURSTS], write_strobe[data_head % BURSTS]);
      response_id[response_tail % BURSTS] = write_id[address_head % BURSTS];
      response_due[response_tail % BURSTS] = cycle + WRITE_LATENCY;
      response_tail = response_tail + 1;
      address_head = address_head + 1;
      data_head = data_head + 1;
    end
    if (bvalid && bready === 1'b1)
      response_head = response_head + 1;
  end

  always @(negedge clk) begin
    arready = 1;
    awready = 1;
    wready = 1;
    if (burst_tail > burst_head && burst_due[burst_head % BURSTS] <= cycle) begin
      rvalid = 1;
      rdata = read_beat(burst_beat[burst_head % BURSTS] + beat_index);
      rresp = 2'b00;
      rid = burst_id[burst_head % BURSTS];
      rlast = beat_index == burst_len[burst_head % BURSTS];
    end else begin
      rvalid = 0;
      rlast = 0;
    end
    if (response_tail > response_head && response_due[response_head % BURSTS] <= cycle) begin
      bvalid = 1;
      bid = response_id[response_head % BURSTS];
    end else
      bvalid = 0;
  end

  function integer outstanding;
    input dummy;
    begin
      outstanding = (burst_tail - burst_head) + (response_tail - response_head) + (address_tail - address_head)
                    + (data_tail - data_head);
    end
  endfunction

endmodule
