module power_ctrl #(
  parameter int ISO_COPIES = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_async_n,
  input  logic        pwr_sw_good_sync,
  input  logic        power_down_start,
  input  logic        power_up_start,
  input  logic [15:0] drain_timeout,
  input  logic [3:2]  ingress_busy,
  input  logic [3:2]  link_tx_idle,
  input  logic [3:2]  link_rx_idle,
  input  logic [3:2]  read_busy,
  input  logic [3:2]  write_busy,
  input  logic [3:2]  link_event_valid,
  input  logic        mbist_power_request,
  output logic [ISO_COPIES-1:0] iso_enable,
  output logic        strip_clock_enable,
  output logic        strip_reset,
  output logic [3:2]  link_off,
  output logic [3:2]  credit_stop,
  output logic [3:2]  rx_close,
  output logic [3:2]  abort,
  output logic        pwr_sw_ready,
  output logic [3:0]  power_status,
  output logic        aborted,
  output logic        strip_on
);

  localparam logic [15:0] RESET_HOLD_CYCLES = 16'd8;
  localparam logic [1:0] IDLE_HOLD_CYCLES = 2'd3;

  typedef enum logic [3:0] {
    ISOLATED,
    POWER_WAIT,
    RESET_HOLD,
    RESET_RELEASE,
    POWERED,
    DRAIN_INGRESS,
    DRAIN_SEND,
    DRAIN_RECEIVE,
    DRAIN_ABORT,
    ISOLATE_CLAMP,
    ISOLATE_CLOCK,
    ISOLATE_RESET
  } state_t;

  typedef struct packed {
    logic iso;
    logic clock;
    logic strip_reset;
    logic ready;
    logic open;
    logic off;
    logic credit_stop;
    logic rx_close;
    logic abort_sends;
    logic busy;
  } controls_t;

  // isolated: clamps on, clock off, switched reset on, pwr_sw_ready high
  localparam controls_t RESET_CONTROLS = 10'b1011010000;

  state_t      state;
  state_t      next_state;
  logic [15:0] timer;
  logic [1:0]  idle_count;
  logic [1:0]  quiet_count;
  logic        need_low;
  logic        timed_out;
  controls_t   controls;
  controls_t   next_controls;
  logic [ISO_COPIES-1:0] iso_hold;
  logic        iso_force;

  logic good;
  logic start_down;
  logic start_up;
  logic timer_expired;
  logic phase_idle;
  logic idle_held;
  logic timer_clear;
  logic abort_release;
  logic events_quiet;
  logic walk_done;

  assign good = pwr_sw_good_sync;

  // mbist does not gate the writes, and cfg_agent is in reset while it runs
  assign start_down = power_down_start;
  assign start_up = power_up_start || mbist_power_request;

  assign timer_expired = timer >= drain_timeout;

  // idle inputs of the phase in progress
  always_comb begin
    case (state)
      DRAIN_INGRESS: phase_idle = !(|ingress_busy);
      DRAIN_SEND:    phase_idle = (&link_tx_idle) && !(|read_busy);
      DRAIN_RECEIVE: phase_idle = (&link_rx_idle) && !(|write_busy) && !(|link_event_valid);
      DRAIN_ABORT:   phase_idle = controls.abort_sends ? !(|ingress_busy)
                                                       : (&link_tx_idle) && !(|read_busy) && !(|link_event_valid);
      default:       phase_idle = 1'b0;
    endcase
  end

  // a phase ends only after its idle inputs have held for four cycles
  assign idle_held = phase_idle && (idle_count == IDLE_HOLD_CYCLES);

  // abort stays high until the push stage holds no send for the strip, so that every entry
  // that reaches a link queue is still aborted there, and then falls, since a link reports
  // idle only after abort has fallen
  assign abort_release = (state == DRAIN_ABORT) && controls.abort_sends && idle_held;

  // a link's abort walk raises an event in every cycle that its event queue has room, so events of links 2
  // and 3 absent for four cycles after abort has fallen mean that both walks are done
  assign events_quiet = !(|link_event_valid);
  assign walk_done = (state == DRAIN_ABORT) && !controls.abort_sends && events_quiet && (quiet_count == IDLE_HOLD_CYCLES);

  // sequence
  always_comb begin
    next_state = state;
    case (state)
      ISOLATED: begin
        if (start_up) next_state = POWER_WAIT;
      end
      POWER_WAIT: begin
        if (start_down) next_state = ISOLATED;
        else if (good && !need_low) next_state = RESET_HOLD;
      end
      RESET_HOLD: begin
        if (!good || start_down) next_state = ISOLATE_CLAMP;
        else if (timer >= RESET_HOLD_CYCLES - 16'd1 && !(|read_busy)) next_state = RESET_RELEASE;
      end
      RESET_RELEASE: begin
        if (!good) next_state = ISOLATE_CLAMP;
        else next_state = POWERED;
      end
      POWERED: begin
        if (!good) next_state = ISOLATE_CLAMP;
        else if (start_down) next_state = DRAIN_INGRESS;
      end
      DRAIN_INGRESS: begin
        if (!good) next_state = ISOLATE_CLAMP;
        else if (timer_expired) next_state = DRAIN_ABORT;
        else if (idle_held) next_state = DRAIN_SEND;
      end
      DRAIN_SEND: begin
        if (!good) next_state = ISOLATE_CLAMP;
        else if (timer_expired) next_state = DRAIN_ABORT;
        else if (idle_held) next_state = DRAIN_RECEIVE;
      end
      DRAIN_RECEIVE: begin
        if (!good) next_state = ISOLATE_CLAMP;
        else if (timer_expired) next_state = DRAIN_ABORT;
        else if (idle_held) next_state = ISOLATE_CLAMP;
      end
      DRAIN_ABORT: begin
        if (!good || (timer_expired && walk_done)) next_state = ISOLATE_CLAMP;
        else if (idle_held && !controls.abort_sends) next_state = ISOLATE_CLAMP;
      end
      ISOLATE_CLAMP: next_state = ISOLATE_CLOCK;
      ISOLATE_CLOCK: next_state = ISOLATE_RESET;
      ISOLATE_RESET: next_state = ISOLATED;
      default: next_state = ISOLATE_CLAMP;
    endcase
  end

  assign timer_clear = (next_state != state) &&
                       (next_state == RESET_HOLD || next_state == DRAIN_INGRESS || next_state == DRAIN_ABORT);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ISOLATED;
      timer <= '0;
      idle_count <= '0;
      quiet_count <= '0;
      need_low <= 1'b0;
      timed_out <= 1'b0;
      aborted <= 1'b0;
    end else begin
      state <= next_state;

      if (timer_clear) begin
        timer <= '0;
      end else if (timer != 16'hFFFF) begin
        timer <= timer + 16'd1;
      end

      if (next_state != state || !phase_idle || abort_release) begin
        idle_count <= '0;
      end else if (idle_count != IDLE_HOLD_CYCLES) begin
        idle_count <= idle_count + 2'd1;
      end

      if (state != DRAIN_ABORT || controls.abort_sends || !events_quiet) begin
        quiet_count <= '0;
      end else if (quiet_count != IDLE_HOLD_CYCLES) begin
        quiet_count <= quiet_count + 2'd1;
      end

      // once pwr_sw_ready has risen, the rail must be seen off before it counts as good
      need_low <= (need_low || (next_state == ISOLATED && state != ISOLATED)) && good;

      if (state == ISOLATED && start_up) begin
        timed_out <= 1'b0;
      end else if (state == POWERED && start_down) begin
        timed_out <= 1'b0;
      end else if (next_state == DRAIN_ABORT && state != DRAIN_ABORT) begin
        timed_out <= 1'b1;
      end

      aborted <= (next_state == DRAIN_ABORT) && (state != DRAIN_ABORT);
    end
  end

  // controls of the next state, registered so that none glitches
  always_comb begin
    next_controls.iso = 1'b1;
    next_controls.clock = 1'b0;
    next_controls.strip_reset = 1'b0;
    next_controls.ready = 1'b0;
    next_controls.open = 1'b0;
    next_controls.off = 1'b1;
    next_controls.credit_stop = 1'b0;
    next_controls.rx_close = 1'b0;
    next_controls.abort_sends = 1'b0;
    next_controls.busy = 1'b1;
    case (next_state)
      ISOLATED: begin
        next_controls.strip_reset = 1'b1;
        next_controls.ready = 1'b1;
        next_controls.busy = 1'b0;
      end
      POWER_WAIT: begin
        next_controls.strip_reset = 1'b1;
      end
      RESET_HOLD: begin
        next_controls.clock = 1'b1;
        next_controls.strip_reset = 1'b1;
      end
      RESET_RELEASE: begin
        next_controls.clock = 1'b1;
      end
      POWERED: begin
        next_controls.iso = 1'b0;
        next_controls.clock = 1'b1;
        next_controls.open = 1'b1;
        next_controls.off = 1'b0;
        next_controls.busy = 1'b0;
      end
      DRAIN_INGRESS: begin
        next_controls.iso = 1'b0;
        next_controls.clock = 1'b1;
        next_controls.open = 1'b1;
      end
      DRAIN_SEND: begin
        next_controls.iso = 1'b0;
        next_controls.clock = 1'b1;
        next_controls.open = 1'b1;
        next_controls.credit_stop = 1'b1;
      end
      DRAIN_RECEIVE: begin
        next_controls.iso = 1'b0;
        next_controls.clock = 1'b1;
        next_controls.open = 1'b1;
        next_controls.credit_stop = 1'b1;
        next_controls.rx_close = 1'b1;
      end
      DRAIN_ABORT: begin
        next_controls.iso = 1'b0;
        next_controls.clock = 1'b1;
        next_controls.open = 1'b1;
        next_controls.credit_stop = 1'b1;
        next_controls.rx_close = 1'b1;
        next_controls.abort_sends = (state != DRAIN_ABORT) || (controls.abort_sends && !abort_release);
      end
      ISOLATE_CLAMP: begin
        next_controls.clock = 1'b1;
      end
      ISOLATE_RESET: begin
        next_controls.strip_reset = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      controls <= RESET_CONTROLS;
    end else begin
      controls <= next_controls;
    end
  end

  // the clamp enable has a register of its own for each group of clamps, so that no
  // register drives all of them; synthesis keeps the copies apart
  for (genvar n = 0; n < ISO_COPIES; n++) begin : g_iso
    always_ff @(posedge clk) begin
      if (reset) begin
        iso_hold[n] <= 1'b1;
      end else begin
        iso_hold[n] <= next_controls.iso;
      end
    end
  end

  // clamps close with the asynchronous reset, before any clock edge
  assign iso_force = !reset_async_n || !good;
  assign iso_enable = iso_hold | {ISO_COPIES{iso_force}};

  assign strip_clock_enable = controls.clock;
  assign strip_reset = controls.strip_reset;
  assign link_off = {2{controls.off}};
  assign credit_stop = {2{controls.credit_stop}};
  assign rx_close = {2{controls.rx_close}};
  assign abort = {2{controls.abort_sends}};
  assign pwr_sw_ready = controls.ready;
  assign strip_on = controls.open && good;
  assign power_status = {good, timed_out, controls.busy, controls.iso || !good};

endmodule
