`timescale 1ns/1ps

module valid_ready_checker #(
  parameter int WIDTH = 1,
  parameter string NAME = "port",
  parameter int INDEX = -1
) (
  input logic clk,
  input logic rst_n,
  input logic armed,
  input logic enable,
  input logic [63:0] cycle,
  input logic valid,
  input logic ready,
  // a valid that falls before ready is allowed when this rises within EXCUSE_CYCLES (a port closed by isolation)
  input logic excuse,
  input logic [WIDTH-1:0] payload
);

  localparam int EXCUSE_CYCLES = 4;

  int errors = 0;
  longint handshakes = 0;
  int dropped_for = -1;
  logic waiting = 0;
  logic [WIDTH-1:0] waiting_payload;

  function automatic void report(input string message);
    errors++;
    if (errors <= 5)
      $display("ERROR cycle %0d: %s%s: %s", cycle, NAME, INDEX >= 0 ? $sformatf("%0d", INDEX) : "", message);
  endfunction

  always @(posedge clk) begin
    if (!armed || !enable) begin
      waiting <= 0;
      dropped_for <= -1;
    end else if (!rst_n) begin
      assert (!(valid && ready))
      else report("handshake completed while rst_n is low");
      waiting <= 0;
      dropped_for <= -1;
    end else begin
      if (dropped_for >= 0) begin
        if (excuse)
          dropped_for <= -1;
        else if (dropped_for == EXCUSE_CYCLES) begin
          report("valid fell before ready");
          dropped_for <= -1;
        end else
          dropped_for <= dropped_for + 1;
      end
      if (waiting) begin
        if (!valid)
          dropped_for <= excuse ? -1 : 0;
        assert (!valid || payload == waiting_payload)
        else report("payload changed while valid waited for ready");
      end
      if (valid && ready)
        handshakes++;
      waiting <= valid && !ready;
      waiting_payload <= payload;
    end
  end

endmodule
