module route_table (
  input  logic       clk,
  input  logic       reset,

  input  logic [7:0] lookup_qp,
  input  logic       lookup_request,
  output logic       lookup_ready,
  output logic       lookup_ready_next,
  output logic       lookup_valid,
  output logic [1:0] lookup_link,
  output logic [5:0] lookup_cport,

  input  logic       write_valid,
  input  logic [7:0] write_qp,
  input  logic [8:0] write_data,

  input  logic       read_valid,
  input  logic [7:0] read_qp,
  output logic       read_ready,
  output logic [8:0] read_data
);

  logic [255:0] valid;
  logic [7:0]   target [256];

  logic         read_turn;
  logic         read_turn_next;
  logic         lookup_take;
  logic [7:0]   index;
  logic         entry_valid;
  logic [7:0]   entry_target;
  logic [15:0]  low_select;
  logic [15:0]  high_select;
  logic [8:0]   group_entry [16];
  logic [8:0]   selected;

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

  // one read multiplexer for the lookup and configuration reads
  // a read that loses to the lookup takes the next cycle, in which the lookup
  // is refused. the ingress sees that a cycle ahead and holds wq_ready low.
  assign read_turn_next = read_valid && !read_turn && lookup_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_turn <= 1'b0;
    end else begin
      read_turn <= read_turn_next;
    end
  end

  assign lookup_ready = !read_turn;
  assign lookup_ready_next = !read_turn_next;
  assign lookup_take = lookup_request && !read_turn;
  assign read_ready = read_valid && !lookup_take;
  assign index = lookup_take ? lookup_qp : read_qp;

  // select lines, one for each half of the index
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      low_select[i] = index[3:0] == 4'(i);
      high_select[i] = index[7:4] == 4'(i);
    end
  end

  // written as two levels of and-or because synthesis turns a plain indexed
  // read into 256 decoded selects, which costs about 1,700 more cells
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_entry[g] = '0;
      for (int i = 0; i < 16; i++) begin
        group_entry[g] = group_entry[g] | ({9{low_select[i]}} & {valid[16*g+i], target[16*g+i]});
      end
    end
    selected = '0;
    for (int g = 0; g < 16; g++) begin
      selected = selected | ({9{high_select[g]}} & group_entry[g]);
    end
  end

  // link and cport read as zero while the entry is invalid, so the
  // target flops that reset leaves unknown never reach an output
  assign entry_valid = selected[8];
  assign entry_target = entry_valid ? selected[7:0] : 8'd0;

  assign lookup_valid = entry_valid;
  assign lookup_link = entry_target[7:6];
  assign lookup_cport = entry_target[5:0];

  assign read_data = {entry_valid, entry_target};

endmodule
