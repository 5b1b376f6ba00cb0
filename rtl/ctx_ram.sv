module ctx_ram (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,

  input  logic        bist_enable,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_data,
  input  logic        bist_compare,
  output logic        bist_mismatch
);

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // mbist takes both ports
  always_comb begin
    if (bist_enable) begin
      macro_ren = bist_select && !bist_write;
      macro_raddr = bist_addr;
      macro_wen = bist_select && bist_write;
      macro_waddr = bist_addr;
      macro_wdata = bist_data;
    end else begin
      macro_ren = read_enable;
      macro_raddr = read_row;
      macro_wen = write_enable;
      macro_waddr = write_row;
      macro_wdata = write_data;
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // not reset, because the functional reset is held while mbist runs
  always_ff @(posedge clk) begin
    bist_mismatch <= bist_enable && bist_select && bist_compare && (read_data != bist_data);
  end

endmodule
