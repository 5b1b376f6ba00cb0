module window_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        bist_enable,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_data,
  input  logic        bist_compare,
  output logic        bist_mismatch
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_data;

  // test access takes the macro whole while enabled
  assign macro_ce = bist_enable ? bist_select : ce;
  assign macro_we = bist_enable ? bist_select && bist_write : we;
  assign macro_addr = bist_enable ? bist_addr : addr;
  assign macro_data = bist_enable ? bist_data : write_data;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

  // no reset, because the functional reset is held for the whole test
  always_ff @(posedge clk) begin
    bist_mismatch <= bist_enable && bist_select && bist_compare && (read_data != bist_data);
  end

endmodule
