module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];
  integer row;

  // the array starts unknown, and an access at an unknown address spoils all of it
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^we_in === 1'bx || ^addr_in === 1'bx) begin
        for (row = 0; row < 256; row = row + 1)
          mem[row] <= 64'bx;
        rd_out <= 64'bx;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  integer row;

  always @(posedge rclk) begin
    if (ren_in !== 1'b0)
      rdata_out <= (ren_in === 1'b1 && ^raddr_in !== 1'bx) ? mem[raddr_in] : 64'bx;
  end

  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in !== 1'b1 || ^waddr_in === 1'bx) begin
        for (row = 0; row < 128; row = row + 1)
          mem[row] <= 64'bx;
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

endmodule
