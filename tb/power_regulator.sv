`timescale 1ns/1ps

module power_regulator (
  input logic clk,
  input logic armed,
  input logic rst_n,
  input logic pwr_sw_ready,
  output logic pwr_sw_good
);

  // the rail completes a switch it has started before it takes the next request
  typedef enum int {RAIL_ON, RAIL_FALLING, RAIL_OFF, RAIL_RISING} rail_state_t;

  rail_state_t state = RAIL_ON;
  int off_cycles = 40;
  int on_cycles = 30;
  int count = 0;
  logic off_request = 0;
  logic last_ready = 1;
  int switch_offs = 0;
  // a failed rail stays off whatever pwr_sw_ready asks
  logic fault = 0;

  logic rail_up;
  int stable_cycles = 0;
  int rail_cycles = 0;
  logic last_good = 1;
  logic last_up = 1;

  // outputs follow the state procedurally, since tests also set the state
  function automatic void drive();
    pwr_sw_good = (state == RAIL_ON) || (state == RAIL_FALLING);
    rail_up = state == RAIL_ON;
  endfunction

  initial
    drive();

  function automatic void set_rail(input logic on);
    state = on ? RAIL_ON : RAIL_OFF;
    off_request = 0;
    count = 0;
    drive();
  endfunction

  // the rail moves between edges, as an asynchronous input would
  always @(negedge clk) begin
    logic follow;
    follow = armed && rst_n;
    if (follow && pwr_sw_ready && !last_ready)
      off_request = 1;
    last_ready = pwr_sw_ready;
    if (!follow)
      off_request = 0;

    case (state)
      RAIL_ON:
        if (off_request) begin
          off_request = 0;
          state = RAIL_FALLING;
          count = off_cycles;
        end
      RAIL_FALLING:
        if (count > 0) begin
          count--;
        end else begin
          state = RAIL_OFF;
          switch_offs++;
        end
      RAIL_OFF: begin
        // a request to switch off a rail that is already off is void
        off_request = 0;
        if (follow && !pwr_sw_ready && !fault) begin
          state = RAIL_RISING;
          count = on_cycles;
        end
      end
      RAIL_RISING:
        if (count > 0) begin
          count--;
        end else begin
          state = RAIL_ON;
        end
    endcase
    drive();
    stable_cycles = pwr_sw_good == last_good ? stable_cycles + 1 : 0;
    last_good = pwr_sw_good;
    rail_cycles = rail_up == last_up ? rail_cycles + 1 : 0;
    last_up = rail_up;
  end

endmodule
