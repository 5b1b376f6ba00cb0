module jtag_tap
  import brayer_pkg::*;
(
  input  logic        tck,
  input  logic        reset,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        core_in_reset,
  input  logic        done_toggle,
  input  logic        results_valid,
  input  logic        mbist_active,
  input  logic [11:0] fail,
  input  logic [11:0] untested,
  output logic        start_toggle,
  output logic [11:0] mbist_select,
  output logic        mbist_power_first
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CMD = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic        tms_sample;
  logic        tdi_sample;
  logic        reset_seen;
  logic [3:0]  state_before;
  logic [3:0]  state;
  logic [3:0]  ir;
  logic [3:0]  ir_shift_held;
  logic [3:0]  ir_shift;
  logic [37:0] dr_held;
  logic [37:0] dr;
  logic        shift_ir_pending;
  logic        shift_dr_pending;
  logic        tdo_bit;
  logic [11:0] fail_seen;
  logic [11:0] untested_seen;
  logic        done_seen;

  logic pending;
  logic busy;
  logic results_settled;

  // tms and tdi go straight into flops. the testbench changes them between edges, and with
  // logic in front of the flops Verilator ran the synthesized netlist on the pins of one edge
  // earlier. the state and the shift registers are decoded from these samples instead
  always_ff @(posedge tck) begin
    tms_sample <= tms;
    tdi_sample <= tdi;
    reset_seen <= reset;
  end

  // controller
  function automatic logic [3:0] advance(input logic [3:0] current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

  assign state = reset_seen ? TEST_LOGIC_RESET : advance(state_before, tms_sample);

  always_ff @(posedge tck) begin
    state_before <= state;
  end

  // a shift edge leaves its tdi bit in tdi_sample until the next edge folds it in
  assign shift_ir_pending = !reset_seen && state_before == SHIFT_IR;
  assign shift_dr_pending = !reset_seen && state_before == SHIFT_DR;

  // instruction register
  assign ir_shift = shift_ir_pending ? {tdi_sample, ir_shift_held[3:1]} : ir_shift_held;

  always_ff @(posedge tck) begin
    if (reset) begin
      ir <= IR_IDCODE;
      ir_shift_held <= '0;
    end else begin
      ir_shift_held <= ir_shift;
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift_held <= IR_CAPTURE;
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // mbist status, copied only while the clk side holds it still
  assign pending = start_toggle != done_toggle;
  assign busy = pending || mbist_active;
  assign results_settled = results_valid && !busy;

  always_ff @(posedge tck) begin
    if (reset) begin
      fail_seen <= '0;
      untested_seen <= '0;
      done_seen <= 1'b0;
    end else begin
      done_seen <= results_settled;
      if (results_settled) begin
        fail_seen <= fail;
        untested_seen <= untested;
      end
    end
  end

  // data registers share one shift register, each from bit 0 up
  always_comb begin
    dr = dr_held;
    if (shift_dr_pending) begin
      case (ir)
        IR_IDCODE:       dr[31:0] = {tdi_sample, dr_held[31:1]};
        IR_MBIST_CMD:    dr[15:0] = {tdi_sample, dr_held[15:1]};
        IR_MBIST_STATUS: dr[37:0] = {tdi_sample, dr_held[37:1]};
        default:         dr[0] = tdi_sample;
      endcase
    end
  end

  always_ff @(posedge tck) begin
    if (reset) begin
      dr_held <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr_held <= 38'(TAP_IDCODE);
        IR_MBIST_CMD:    dr_held <= 38'({mbist_power_first, 1'b0, mbist_select});
        IR_MBIST_STATUS: dr_held <= 38'({busy, done_seen, untested_seen & {12{done_seen}}, fail_seen & {12{done_seen}}});
        IR_BYPASS:       dr_held <= '0;
        default:         dr_held <= '0;
      endcase
    end else begin
      dr_held <= dr;
    end
  end

  // mbist command, held still from its toggle until done comes back
  always_ff @(posedge tck) begin
    if (reset) begin
      start_toggle <= core_in_reset ? 1'b0 : done_toggle;
      mbist_select <= '0;
      mbist_power_first <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CMD && !busy) begin
      mbist_select <= dr[11:0];
      mbist_power_first <= dr[13];
      if (dr[12]) begin
        start_toggle <= !start_toggle;
      end
    end
  end

  // tdo changes on the falling edge of tck, as the standard asks
  assign tdo_bit = (state == SHIFT_IR) ? ir_shift[0] : (state == SHIFT_DR) ? dr[0] : 1'b0;

  always_ff @(negedge tck) begin
    if (reset) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_bit;
    end
  end

endmodule
