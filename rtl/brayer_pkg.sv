package brayer_pkg;

  // sizes
  localparam int NUM_LINKS = 4;
  localparam int CPORT_W = 6;
  localparam int CONN_W = 8;
  localparam int QP_W = 8;
  localparam int SEQ_W = 16;
  localparam int LEN_W = 16;
  localparam int SEGW_W = 5;
  localparam int ADDR_W = 48;
  localparam int WADDR_W = 45;
  localparam int BADDR_W = 43;
  localparam int QENTRY_W = 70;
  localparam int WINDOW_WORDS = 512;
  localparam int DRAIN_FLUSH_CYCLES = 16;
  localparam int HOLD_ENTRIES = 4;

  // work entry opcodes
  localparam logic [1:0] OP_SEND = 2'b01;
  localparam logic [1:0] OP_RECV = 2'b10;

  // event codes
  localparam logic [3:0] EVT_BAD_ENTRY = 4'd1;
  localparam logic [3:0] EVT_UNMAPPED = 4'd2;
  localparam logic [3:0] EVT_LINK_OFF = 4'd3;
  localparam logic [3:0] EVT_RECV_BUSY = 4'd4;
  localparam logic [3:0] EVT_SEND_DONE = 4'd5;
  localparam logic [3:0] EVT_RECV_DONE = 4'd6;
  localparam logic [3:0] EVT_SEQ_ERROR = 4'd7;
  localparam logic [3:0] EVT_CREDIT_ERROR = 4'd8;
  localparam logic [3:0] EVT_READ_ERROR = 4'd9;
  localparam logic [3:0] EVT_WRITE_ERROR = 4'd10;
  localparam logic [3:0] EVT_ABORTED = 4'd11;
  localparam logic [3:0] EVT_TRUNCATED = 4'd12;

  // rx context status
  localparam logic [1:0] RX_ACCEPTED = 2'd0;
  localparam logic [1:0] RX_SEQ_ERROR = 2'd1;
  localparam logic [1:0] RX_CREDIT_ERROR = 2'd2;

  // configuration
  localparam logic [7:0] CFG_WRITE = 8'h01;
  localparam logic [7:0] CFG_READ = 8'h02;
  localparam logic [7:0] CFG_READ_RESPONSE = 8'h82;
  localparam logic [31:0] CFG_ID = 32'hB7A7_0001;
  localparam logic [31:0] TAP_IDCODE = 32'h1B7A_E001;
  localparam logic [15:0] DRAIN_TIMEOUT_RESET = 16'd4096;

endpackage
