module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // coupling fault for the MBIST run: +ram_fault=PATH:AGGRESSOR:VICTIM gives every instance whose path holds
  // PATH a fault in which bit 0 of row AGGRESSOR rising sets bit 0 of row VICTIM
  reg faulty = 0;
  integer aggressor = -1;
  integer victim = -1;

  initial begin : fault_setup
    string text;
    string path;
    int first;
    int second;
    if ($value$plusargs("ram_fault=%s", text)) begin
      first = -1;
      second = -1;
      for (int i = 0; i < text.len(); i++)
        if (text[i] == ":") begin
          if (first < 0)
            first = i;
          else
            second = i;
        end
      path = $sformatf("%m");
      if (first > 0 && second > first) begin
        for (int i = 0; i + first <= path.len(); i++)
          if (path.substr(i, i + first - 1) == text.substr(0, first - 1))
            faulty = 1;
        aggressor = text.substr(first + 1, second - 1).atoi();
        victim = text.substr(second + 1, text.len() - 1).atoi();
      end
    end
  end

  // read returns the row before this cycle's write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (faulty && addr_in == aggressor[7:0] && !mem[addr_in][0] && wd_in[0])
          mem[victim[7:0]][0] <= 1'b1;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
