module mbist_ctrl (
  input  logic        clk,
  input  logic        reset,
  input  logic        tap_in_reset,
  input  logic        start_toggle,
  input  logic [11:0] select,
  input  logic        power_first,
  input  logic        strip_on,
  input  logic [11:0] bist_mismatch,
  output logic        mbist_active,
  output logic        bist_enable,
  output logic [11:0] bist_select,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic [63:0] bist_data,
  output logic        bist_compare,
  output logic        done_toggle,
  output logic        results_valid,
  output logic [11:0] fail,
  output logic [11:0] untested,
  output logic        power_request
);

  // macros 8 to 11 are the window macros of links 2 and 3
  localparam int FIRST_STRIP_MACRO = 8;
  localparam int FIRST_WINDOW_MACRO = 4;
  localparam logic [19:0] SETTLE_CYCLES = 20'd3;
  localparam logic [19:0] POWER_WAIT_CYCLES = 20'hFFFFF;
  localparam logic [19:0] DRAIN_CYCLES = 20'd2;
  localparam logic [19:0] FINISH_CYCLES = 20'd4;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    POWER,
    NEXT,
    TEST,
    DRAIN,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    READ,
    COMPARE,
    WRITE
  } phase_t;

  state_t      state;
  phase_t      phase;
  logic [2:0]  element;
  logic [7:0]  address;
  logic [3:0]  current;
  logic [11:0] current_mask;
  logic [11:0] macros_left;
  logic [19:0] wait_count;
  logic        compare_pending;
  logic [3:0]  compare_macro;
  logic        power_first_taken;

  logic        found;
  logic [3:0]  lowest;
  logic [7:0]  last_address;
  logic        descending;
  logic        element_end;
  logic [2:0]  next_element;
  logic        next_descending;
  logic        expected_bit;
  logic        write_bit;
  logic        current_in_strip;
  logic        strip_lost;
  logic        compare_counts;

  // lowest macro still to test
  always_comb begin
    found = 1'b0;
    lowest = '0;
    for (int i = 11; i >= 0; i--) begin
      if (macros_left[i]) begin
        found = 1'b1;
        lowest = 4'(i);
      end
    end
  end

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign last_address = (current < 4'(FIRST_WINDOW_MACRO)) ? 8'd127 : 8'd255;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = descending ? (address == 8'd0) : (address == last_address);
  assign next_element = element + 3'd1;
  assign next_descending = (next_element == 3'd3) || (next_element == 3'd4);
  assign expected_bit = (element == 3'd2) || (element == 3'd4);
  assign write_bit = (element == 3'd1) || (element == 3'd3);

  assign current_in_strip = current >= 4'(FIRST_STRIP_MACRO);
  assign strip_lost = current_in_strip && !strip_on;
  assign compare_counts = compare_pending && !((compare_macro >= 4'(FIRST_STRIP_MACRO)) && !strip_on);

  // bist bus
  assign bist_select = (state == TEST) ? current_mask : '0;
  assign bist_write = (state == TEST) && (phase == WRITE);
  assign bist_compare = (state == TEST) && (phase == COMPARE);
  assign bist_addr = address;
  assign bist_data = {64{(phase == WRITE) ? write_bit : expected_bit}};
  assign power_request = (state == POWER);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      phase <= READ;
      element <= '0;
      address <= '0;
      current <= '0;
      current_mask <= '0;
      macros_left <= '0;
      wait_count <= '0;
      compare_pending <= 1'b0;
      compare_macro <= '0;
      power_first_taken <= 1'b0;
      mbist_active <= 1'b0;
      bist_enable <= 1'b0;

      // the toggle rule: follow the tap's toggle, or 0 when both domains are in reset
      done_toggle <= tap_in_reset ? 1'b0 : start_toggle;

      // results survive a core reset alone; a run cut short, or a command that arrives
      // in reset and is acknowledged without running, reports its macros untested
      if (tap_in_reset) begin
        fail <= '0;
        untested <= '0;
        results_valid <= 1'b0;
      end else if (state != IDLE) begin
        untested <= untested | macros_left | ((state == TEST) ? current_mask : '0);
        results_valid <= 1'b1;
      end else if (start_toggle != done_toggle) begin
        fail <= '0;
        untested <= select;
        results_valid <= 1'b1;
      end
    end else begin
      compare_pending <= bist_compare;
      compare_macro <= current;
      if (compare_counts && bist_mismatch[compare_macro]) begin
        fail[compare_macro] <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (!tap_in_reset && (start_toggle != done_toggle)) begin
            macros_left <= select;
            power_first_taken <= power_first;
            state <= SETTLE;
            mbist_active <= 1'b1;
            wait_count <= '0;
            fail <= '0;
            untested <= '0;
            results_valid <= 1'b0;
          end
        end

        // the functional logic is in reset before the macros change hands
        SETTLE: begin
          wait_count <= wait_count + 20'd1;
          if (wait_count == SETTLE_CYCLES) begin
            bist_enable <= 1'b1;
            wait_count <= '0;
            if (power_first_taken && !strip_on) begin
              state <= POWER;
            end else begin
              state <= NEXT;
            end
          end
        end

        POWER: begin
          wait_count <= wait_count + 20'd1;
          if (strip_on || wait_count == POWER_WAIT_CYCLES) begin
            state <= NEXT;
          end
        end

        NEXT: begin
          if (!found) begin
            state <= DRAIN;
            wait_count <= '0;
          end else begin
            macros_left[lowest] <= 1'b0;
            current <= lowest;
            current_mask <= 12'(1) << lowest;
            if ((lowest >= 4'(FIRST_STRIP_MACRO)) && !strip_on) begin
              untested[lowest] <= 1'b1;
            end else begin
              state <= TEST;
              element <= '0;
              phase <= WRITE;
              address <= '0;
            end
          end
        end

        TEST: begin
          if (strip_lost) begin
            untested[current] <= 1'b1;
            fail[current] <= 1'b0;
            state <= NEXT;
          end else if (phase == READ) begin
            phase <= COMPARE;
          end else if (phase == COMPARE && element != 3'd5) begin
            phase <= WRITE;
          end else if (!element_end) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
            phase <= phase_t'((element == 3'd0) ? WRITE : READ);
          end else if (element != 3'd5) begin
            element <= next_element;
            address <= next_descending ? last_address : 8'd0;
            phase <= READ;
          end else begin
            state <= NEXT;
          end
        end

        // the last compare lands one cycle after it is issued
        DRAIN: begin
          wait_count <= wait_count + 20'd1;
          if (wait_count == DRAIN_CYCLES) begin
            bist_enable <= 1'b0;
            results_valid <= 1'b1;
            wait_count <= '0;
            state <= FINISH;
          end
        end

        // done follows the results by a few cycles, so the tap never sees it first
        FINISH: begin
          wait_count <= wait_count + 20'd1;
          if (wait_count == FINISH_CYCLES) begin
            done_toggle <= start_toggle;
            mbist_active <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
