`timescale 1ns/1ps

module axi_memory (
  input logic clk,
  input logic rst_n,
  input logic armed,
  input logic trace,
  input logic [63:0] cycle,
  input logic arvalid,
  output logic arready,
  input logic [47:0] araddr,
  input logic [7:0] arlen,
  input logic [2:0] arsize,
  input logic [1:0] arburst,
  input logic [1:0] arid,
  output logic rvalid,
  input logic rready,
  output logic [255:0] rdata,
  output logic [1:0] rresp,
  output logic rlast,
  output logic [1:0] rid,
  input logic awvalid,
  output logic awready,
  input logic [47:0] awaddr,
  input logic [7:0] awlen,
  input logic [2:0] awsize,
  input logic [1:0] awburst,
  input logic [1:0] awid,
  input logic wvalid,
  output logic wready,
  input logic [255:0] wdata,
  input logic [31:0] wstrb,
  input logic wlast,
  output logic bvalid,
  input logic bready,
  output logic [1:0] bresp,
  output logic [1:0] bid
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int read_latency = 12;
  int write_latency = 4;
  int arready_pct = 100;
  int awready_pct = 100;
  int wready_pct = 100;
  int errors = 0;

  // expected host buffer contents, by word address
  logic [63:0] expect_data[longint];
  logic [1:0] expect_link[longint];
  logic written[longint];
  int outstanding = 0;
  logic [3:0] forbid_id = 0;
  // writes that a link may still see issued once it is forbidden: the beats that the write master's
  // input register and its AW and W port register held for the link when its clamps closed
  int forbid_grace[4] = '{0, 0, 0, 0};
  longint last_write_cycle = 0;
  // cycle in which each watched word was written, -1 until then
  longint watch_cycle[longint];

  // beats each link may read, by {beat, link}
  logic readable[longint];
  logic read_error[longint];
  logic write_error[longint];
  // extra cycles before a beat is returned, by beat
  int read_delay[longint];
  longint delay_until = -1;
  longint ar_cycle_of[longint];
  longint r_cycle_of[longint];

  // write beats by beat address, and the cycles in which each word was written and answered
  longint write_cycle_q[longint][$];
  logic [31:0] write_strobe_q[longint][$];
  longint word_write_cycle[longint];
  longint word_response_cycle[longint];

  typedef struct packed {
    logic [1:0] id;
    logic [42:0] beat;
    logic [7:0] len;
    logic [63:0] due;
  } read_burst_t;

  typedef struct packed {
    logic [1:0] id;
    logic [47:0] addr;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
  } write_address_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] strb;
    logic last;
  } write_data_t;

  typedef struct packed {
    logic [1:0] id;
    logic [1:0] resp;
    logic [63:0] due;
    logic [42:0] beat;
    logic [31:0] strb;
  } write_response_t;

  read_burst_t read_q[$];
  write_address_t aw_q[$];
  write_data_t w_q[$];
  write_response_t b_q[$];
  int beat_index = 0;
  logic r_presenting = 0;
  logic r_taken = 0;
  logic b_presenting = 0;
  logic b_taken = 0;
  longint aw_count = 0;
  longint w_count = 0;
  logic aw_waiting = 0;
  logic w_waiting = 0;

  initial begin
    arready = 0;
    awready = 0;
    wready = 0;
    rvalid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    rid = 0;
    bvalid = 0;
    bresp = 0;
    bid = 0;
  end

  function automatic void report(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: axi: %s", cycle, message);
  endfunction

  function automatic logic [63:0] memory_word(input logic [47:0] address);
    return {16'hB7A7, address};
  endfunction

  function automatic logic [255:0] memory_beat(input logic [42:0] beat);
    logic [255:0] data;
    for (int lane = 0; lane < 4; lane++)
      data[64*lane +: 64] = memory_word({beat, 5'b0} + 48'(8 * lane));
    return data;
  endfunction

  function automatic longint read_key(input logic [1:0] link, input logic [42:0] beat);
    return longint'({beat, link});
  endfunction

  // test interface
  function automatic void expect_word(input logic [47:0] address, input logic [63:0] data, input logic [1:0] link);
    longint key = longint'(address >> 3);
    if (expect_data.exists(key) && !written[key])
      report($sformatf("bench expects word %h twice", address));
    else
      outstanding++;
    expect_data[key] = data;
    expect_link[key] = link;
    written[key] = 0;
  endfunction

  function automatic void allow_read(input logic [1:0] link, input logic [47:0] address, input int words);
    for (longint beat = longint'(address >> 5); beat <= longint'((address + 48'(8 * words) - 1) >> 5); beat++)
      readable[read_key(link, 43'(beat))] = 1;
  endfunction

  function automatic void report_unwritten(input string where);
    int shown = 0;
    foreach (expect_data[key])
      if (!written[key]) begin
        if (shown < 4)
          report($sformatf("%s: word %h (%h) never written", where, key << 3, expect_data[key]));
        shown++;
      end
    if (shown > 4)
      report($sformatf("%s: %0d words never written", where, shown));
  endfunction

  function automatic void forget_unwritten();
    longint keys[$];
    foreach (expect_data[key])
      if (!written[key])
        keys.push_back(key);
    outstanding = 0;
    foreach (keys[i]) begin
      expect_data.delete(keys[i]);
      expect_link.delete(keys[i]);
      written.delete(keys[i]);
    end
  endfunction

  function automatic void watch_word(input logic [47:0] address);
    watch_cycle[longint'(address >> 3)] = -1;
  endfunction

  function automatic longint written_at(input logic [47:0] address);
    longint key = longint'(address >> 3);
    return watch_cycle.exists(key) ? watch_cycle[key] : -1;
  endfunction

  function automatic logic word_written(input logic [47:0] address);
    longint key = longint'(address >> 3);
    return expect_data.exists(key) && written[key];
  endfunction

  // unwritten words of one link or of one address range are no longer expected
  function automatic void forget_link(input logic [1:0] link);
    longint keys[$];
    foreach (expect_data[key])
      if (!written[key] && expect_link[key] == link)
        keys.push_back(key);
    foreach (keys[i]) begin
      expect_data.delete(keys[i]);
      expect_link.delete(keys[i]);
      written.delete(keys[i]);
      outstanding--;
    end
  endfunction

  function automatic void forget_range(input logic [47:0] address, input int words);
    for (int i = 0; i < words; i++) begin
      longint key = longint'((address >> 3) + 48'(i));
      if (expect_data.exists(key) && !written[key]) begin
        expect_data.delete(key);
        expect_link.delete(key);
        written.delete(key);
        outstanding--;
      end
    end
  endfunction

  // write beats at the beat of an address from a cycle on
  function automatic int beat_writes(input logic [47:0] address, input longint since);
    longint beat = longint'(address >> 5);
    int count = 0;
    if (write_cycle_q.exists(beat))
      foreach (write_cycle_q[beat][i])
        if (write_cycle_q[beat][i] >= since)
          count++;
    return count;
  endfunction

  // cycle and strobes of the nth such write, cycle -1 if there is none
  function automatic void beat_write(input logic [47:0] address, input longint since, input int index,
                                     output longint at, output logic [31:0] strobes);
    longint beat = longint'(address >> 5);
    int count = 0;
    at = -1;
    strobes = 0;
    if (write_cycle_q.exists(beat))
      foreach (write_cycle_q[beat][i])
        if (write_cycle_q[beat][i] >= since) begin
          if (count == index) begin
            at = write_cycle_q[beat][i];
            strobes = write_strobe_q[beat][i];
          end
          count++;
        end
  endfunction

  // the write response of a word's latest write, -1 while it is outstanding
  function automatic longint response_cycle(input logic [47:0] address);
    longint key = longint'(address >> 3);
    if (!word_write_cycle.exists(key) || !word_response_cycle.exists(key) || word_response_cycle[key] < word_write_cycle[key])
      return -1;
    return word_response_cycle[key];
  endfunction

  // write beat against the expected buffers
  function automatic void write_beat(input write_address_t aw, input write_data_t w);
    logic [42:0] beat = aw.addr[47:5];
    if (trace)
      $display("TRACE %0d AW %0d %012h %08h %064h", cycle, aw.id, aw.addr, w.strb, w.data);
    if (aw.len != 0 || aw.size != 3'b101 || aw.burst != 2'b01 || !w.last || aw.addr[4:0] != 0)
      report($sformatf("write burst fields: addr %h len %0d size %0d burst %0d last %0d", aw.addr, aw.len, aw.size, aw.burst, w.last));
    if (w.strb == 0)
      report($sformatf("write beat at %h with no strobe", aw.addr));
    write_cycle_q[longint'(beat)].push_back(cycle);
    write_strobe_q[longint'(beat)].push_back(w.strb);
    for (int lane = 0; lane < 4; lane++) begin
      logic [7:0] strobes = w.strb[8*lane +: 8];
      logic [47:0] address = {beat, 5'b0} + 48'(8 * lane);
      longint key = longint'(address >> 3);
      if (strobes != 8'h00 && strobes != 8'hFF) begin
        report($sformatf("write at %h strobes %h cover part of a word", address, strobes));
      end else if (strobes == 8'h00) begin
        if (w.data[64*lane +: 64] != 0)
          report($sformatf("lane at %h not written but carries %h", address, w.data[64*lane +: 64]));
      end else begin
        if (!expect_data.exists(key))
          report($sformatf("unexpected write of %h at %h (id %0d)", w.data[64*lane +: 64], address, aw.id));
        else if (written[key])
          report($sformatf("word %h written twice", address));
        else if (w.data[64*lane +: 64] != expect_data[key])
          report($sformatf("word %h written %h, expected %h", address, w.data[64*lane +: 64], expect_data[key]));
        else if (aw.id != expect_link[key])
          report($sformatf("word %h written with awid %0d, expected link %0d", address, aw.id, expect_link[key]));
        else begin
          written[key] = 1;
          outstanding--;
          last_write_cycle = cycle;
          if (watch_cycle.exists(key))
            watch_cycle[key] = cycle;
        end
        word_write_cycle[key] = cycle;
      end
    end
    b_q.push_back({aw.id, write_error.exists(longint'(beat)) ? SLVERR : OKAY, 64'(cycle + write_latency), beat, w.strb});
  endfunction

  always @(negedge rst_n) begin
    aw_waiting = 0;
    w_waiting = 0;
    read_q = {};
    aw_q = {};
    w_q = {};
    b_q = {};
    beat_index = 0;
    delay_until = -1;
    r_presenting = 0;
    r_taken = 0;
    b_presenting = 0;
    b_taken = 0;
    rvalid = 0;
    bvalid = 0;
  end

  always @(posedge clk) begin
    if (armed && rst_n) begin
      if (r_presenting && rvalid && rready) begin
        r_taken = 1;
        r_cycle_of[read_key(rid, read_q[0].beat + 43'(beat_index))] = cycle;
        if (trace && rresp != OKAY)
          $display("TRACE %0d RERR %0d %012h", cycle, rid, {read_q[0].beat + 43'(beat_index), 5'b0});
      end

      if (arvalid && arready) begin
        if (forbid_id[arid])
          report($sformatf("read by link %0d while its strip is isolated", arid));
        if (trace)
          $display("TRACE %0d AR %0d %012h %0d", cycle, arid, araddr, arlen);
        if (arsize != 3'b101 || arburst != 2'b01 || arlen > 15 || araddr[4:0] != 0)
          report($sformatf("read burst fields: addr %h len %0d size %0d burst %0d", araddr, arlen, arsize, arburst));
        if (32'(araddr[11:0]) + 32 * (32'(arlen) + 1) > 4096)
          report($sformatf("read burst at %h, %0d beats, crosses 4 KB", araddr, arlen + 1));
        for (int i = 0; i <= int'(arlen); i++) begin
          longint key;
          key = read_key(arid, araddr[47:5] + 43'(i));
          if (!readable.exists(key))
            report($sformatf("read of beat %h by link %0d outside its send buffers", {araddr[47:5] + 43'(i), 5'b0}, arid));
          ar_cycle_of[key] = cycle;
        end
        read_q.push_back({arid, araddr[47:5], arlen, 64'(cycle + read_latency)});
      end

      // each beat's AW and W are offered together, and either handshake may come first
      if ((awvalid && !aw_waiting) != (wvalid && !w_waiting))
        report($sformatf("AW offered %0d and W offered %0d in the same cycle", awvalid && !aw_waiting, wvalid && !w_waiting));
      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;

      if (awvalid && awready) begin
        aw_count++;
        if (forbid_id[awid] && forbid_grace[awid] > 0)
          forbid_grace[awid]--;
        else if (forbid_id[awid])
          report($sformatf("write by link %0d while its strip is isolated", awid));
        aw_q.push_back({awid, awaddr, awlen, awsize, awburst});
      end
      if (wvalid && wready) begin
        w_count++;
        w_q.push_back({wdata, wstrb, wlast});
      end
      while (aw_q.size() > 0 && w_q.size() > 0) begin
        write_beat(aw_q[0], w_q[0]);
        void'(aw_q.pop_front());
        void'(w_q.pop_front());
      end

      if (b_presenting && bvalid && bready) begin
        b_taken = 1;
        for (int lane = 0; lane < 4; lane++)
          if (b_q[0].strb[8*lane])
            word_response_cycle[longint'({b_q[0].beat, 2'(lane)})] = cycle;
        if (trace && bresp != OKAY)
          $display("TRACE %0d BERR %0d", cycle, bid);
      end
      if (bvalid && !bready)
        report("bready low while a write response waits");
      if (rvalid && !rready)
        report("rready low while a read beat waits");
    end
  end

  always @(negedge clk) begin
    if (r_taken) begin
      r_taken = 0;
      r_presenting = 0;
      beat_index++;
      if (beat_index > int'(read_q[0].len)) begin
        void'(read_q.pop_front());
        beat_index = 0;
      end
    end
    if (b_taken) begin
      b_taken = 0;
      b_presenting = 0;
      void'(b_q.pop_front());
    end

    if (!rst_n) begin
      read_q = {};
      aw_q = {};
      w_q = {};
      b_q = {};
      beat_index = 0;
      delay_until = -1;
    end

    if (!r_presenting && read_q.size() > 0 && read_q[0].due <= cycle) begin
      longint held = longint'(read_q[0].beat + 43'(beat_index));
      if (read_delay.exists(held) && delay_until < 0)
        delay_until = longint'(cycle) + read_delay[held];
      if (longint'(cycle) >= delay_until) begin
        r_presenting = 1;
        delay_until = -1;
      end
    end
    rvalid = r_presenting;
    if (r_presenting) begin
      logic [42:0] beat;
      beat = read_q[0].beat + 43'(beat_index);
      rid = read_q[0].id;
      rlast = beat_index == int'(read_q[0].len);
      if (read_error.exists(longint'(beat))) begin
        rresp = SLVERR;
        rdata = {4{64'hBAD0_0BAD_BAD0_0BAD}};
      end else begin
        rresp = OKAY;
        rdata = memory_beat(beat);
      end
    end else begin
      rlast = 0;
    end

    if (!b_presenting && b_q.size() > 0 && b_q[0].due <= cycle)
      b_presenting = 1;
    bvalid = b_presenting;
    if (b_presenting) begin
      bid = b_q[0].id;
      bresp = b_q[0].resp;
    end

    arready = $urandom_range(99) < arready_pct;
    awready = $urandom_range(99) < awready_pct;
    wready = $urandom_range(99) < wready_pct;
  end

endmodule
