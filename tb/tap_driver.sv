`timescale 1ns/1ps

module tap_driver (
  input logic tck,
  output logic tms,
  output logic tdi,
  input logic tdo
);

  // a raised abort ends the scan under way, as a trst_n pulse would
  logic abort = 0;
  event update_entered;
  event capture_entered;

  // every task starts and ends in Run-Test/Idle, driving on the falling edge
  initial begin
    tms = 1;
    tdi = 0;
  end

  task automatic step(input logic value);
    @(negedge tck);
    tms = value;
  endtask

  task automatic test_logic_reset();
    repeat (5) step(1);
    step(0);
  endtask

  task automatic shift(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = 0;
    for (int i = 0; i < bits; i++) begin
      if (abort)
        return;
      @(negedge tck);
      tdi = data_in[i];
      tms = (i == bits - 1);
      @(posedge tck);
      data_out[i] = tdo;
    end
    step(1);
    @(posedge tck);
    -> update_entered;
    step(0);
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    step(1);
    step(1);
    step(0);
    step(0);
    shift(4, 64'(instruction), out);
    captured = out[3:0];
  endtask

  task automatic scan_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    step(1);
    step(0);
    step(0);
    @(posedge tck);
    -> capture_entered;
    shift(bits, data_in, data_out);
  endtask

endmodule
