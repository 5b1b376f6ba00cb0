module rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0]   last;
  logic [N-1:0]   after_last;
  logic [2*N-1:0] doubled;
  logic [2*N-1:0] lowest;

  // requesters after the last grant come first
  always_comb begin
    after_last[0] = 1'b0;
    for (int i = 1; i < N; i++) begin
      after_last[i] = after_last[i-1] | last[i-1];
    end
  end

  assign doubled = {request, request & after_last};
  assign lowest = doubled & (~doubled + 1'b1);
  assign grant = lowest[2*N-1:N] | lowest[N-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= {1'b1, {(N-1){1'b0}}};
    end else if (advance && |request) begin
      last <= grant;
    end
  end

endmodule
