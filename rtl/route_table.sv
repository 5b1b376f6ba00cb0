module route_table (
  input  logic       clk,
  input  logic       reset,

  input  logic [7:0] lookup_qp,
  output logic       lookup_valid,
  output logic [1:0] lookup_link,
  output logic [5:0] lookup_cport,

  input  logic       write_valid,
  input  logic [7:0] write_qp,
  input  logic [8:0] write_data,

  input  logic [7:0] read_qp,
  output logic [8:0] read_data
);

  logic [255:0] valid;
  logic [7:0]   target [256];

  // only the valid bits are reset
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (write_valid) begin
      valid[write_qp] <= write_data[8];
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      target[write_qp] <= write_data[7:0];
    end
  end

  // link and cport read as zero while the entry is invalid, so the
  // target flops that reset leaves unknown never reach an output
  assign lookup_valid = valid[lookup_qp];
  assign lookup_link = lookup_valid ? target[lookup_qp][7:6] : 2'd0;
  assign lookup_cport = lookup_valid ? target[lookup_qp][5:0] : 6'd0;

  assign read_data[8] = valid[read_qp];
  assign read_data[7:0] = valid[read_qp] ? target[read_qp] : 8'd0;

endmodule
