`timescale 1ns/1ps

module tap_driver (
  input logic tck,
  input logic trst_n,
  output logic tms,
  output logic tdi,
  input logic tdo
);

  // a raised abort ends the scan under way, as a trst_n pulse would
  logic abort = 0;

  // counted rather than signalled: a named event in Verilator can release a wait that starts after it fired
  longint ir_updates = 0;
  longint dr_updates = 0;
  longint dr_captures = 0;
  logic shifting_ir = 0;

  // TMS and TDI change 10 ns after the rising edge of tck, inside the 16 ns input budget of the interface
  localparam real LAUNCH_NS = 10.0;
  longint launches = 0;

  always @(posedge tck) begin
    #(LAUNCH_NS);
    launches++;
  end

  // controller states after IEEE 1149.1, followed from TMS to check that tdo is low outside the shift states
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  int edges_since_reset = 0;
  int errors = 0;

  function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // the synchronized trst_n holds the controller for two edges after its release; edges near a reset are not judged
  always @(posedge tck) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      edges_since_reset <= 0;
    end else begin
      if (edges_since_reset >= 3 && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0) begin
        errors++;
        if (errors <= 5)
          $display("ERROR %0t: tap: tdo is %b outside the shift states", $realtime, tdo);
      end
      if (edges_since_reset >= 2)
        state <= next_state(state, tms);
      if (edges_since_reset < 3)
        edges_since_reset <= edges_since_reset + 1;
    end
  end

  // every task starts and ends in Run-Test/Idle
  initial begin
    tms = 1;
    tdi = 0;
  end

  task automatic launch();
    longint seen = launches;
    wait (launches != seen);
  endtask

  task automatic step(input logic value);
    launch();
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
      launch();
      tdi = data_in[i];
      tms = (i == bits - 1);
      @(posedge tck);
      data_out[i] = tdo;
    end
    step(1);
    @(posedge tck);
    if (shifting_ir)
      ir_updates++;
    else
      dr_updates++;
    step(0);
  endtask

  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] out;
    step(1);
    step(1);
    step(0);
    step(0);
    shifting_ir = 1;
    shift(4, 64'(instruction), out);
    shifting_ir = 0;
    captured = out[3:0];
  endtask

  task automatic clock_bit(input logic tms_value, input logic tdi_value, output logic tdo_value);
    launch();
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // a scan that can start from Update (to_select of the scan before), pause after a number of bits, end through
  // Pause-DR or Pause-IR, and leave through Select-DR instead of Run-Test/Idle
  task automatic scan(input logic ir, input int bits, input logic [63:0] data_in, input int pause_after,
                      input logic end_through_pause, input logic from_update, input logic to_select,
                      output logic [63:0] data_out);
    logic bit_out;
    data_out = 0;
    if (!from_update)
      step(1);
    if (ir)
      step(1);
    step(0);
    step(0);
    @(posedge tck);
    if (!ir)
      dr_captures++;
    for (int i = 0; i < bits; i++) begin
      clock_bit(i == bits - 1 || i == pause_after - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_after - 1 && i != bits - 1) begin
        step(0);
        step(0);
        step(0);
        step(1);
        step(0);
      end
    end
    if (end_through_pause) begin
      step(0);
      step(0);
      step(1);
    end
    step(1);
    @(posedge tck);
    if (ir)
      ir_updates++;
    else
      dr_updates++;
    step(to_select);
  endtask

  // capture followed by Exit1 and Update, so the register is loaded with what it captured
  task automatic capture_update(input logic ir);
    step(1);
    if (ir)
      step(1);
    step(0);
    step(1);
    step(1);
    @(posedge tck);
    if (ir)
      ir_updates++;
    else
      dr_updates++;
    step(0);
  endtask

  // Select-DR, Select-IR, then Test-Logic-Reset and back to Run-Test/Idle
  task automatic reset_through_select_ir();
    step(1);
    step(1);
    step(1);
    step(0);
  endtask

  task automatic scan_dr(input int bits, input logic [63:0] data_in, output logic [63:0] data_out);
    step(1);
    step(0);
    step(0);
    @(posedge tck);
    dr_captures++;
    shift(bits, data_in, data_out);
  endtask

endmodule
