module link_work_queue #(
  parameter int WQ_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        push_valid,
  input  logic [69:0] push_entry,
  output logic [3:0]  queue_free,

  output logic        entry_valid,
  output logic [69:0] entry,
  input  logic        entry_take
);

  localparam int COUNT_W = $clog2(WQ_DEPTH + 1);

  logic [69:0]        head;
  logic               stored_empty;
  logic               stored_full;
  logic [COUNT_W-1:0] stored_count;
  logic               store;
  logic               pop;

  // an empty queue hands the entry straight on
  assign entry_valid = push_valid || !stored_empty;
  assign entry = stored_empty ? push_entry : head;
  assign pop = entry_take && !stored_empty;
  assign store = push_valid && !(stored_empty && entry_take);

  flop_fifo #(
    .WIDTH (70),
    .DEPTH (WQ_DEPTH)
  ) u_store (
    .clk       (clk),
    .reset     (reset),
    .push      (store),
    .push_data (push_entry),
    .pop       (pop),
    .pop_data  (head),
    .empty     (stored_empty),
    .full      (stored_full),
    .count     (stored_count)
  );

  // an entry passing through the bypass is not counted back
  assign queue_free = 4'(WQ_DEPTH) - 4'(stored_count) + {3'd0, pop};

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(store && stored_full));
    end
  end

endmodule
