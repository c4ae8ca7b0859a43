// Case file opcodes

localparam int HEADER_WORDS = 48;
localparam int THREAD_AXI = 0;
localparam int THREAD_RESET = 1;
localparam int THREAD_MISC = 2;
localparam int THREAD_STREAM = 3;
localparam int THREAD_DFE = 11;
localparam int THREAD_BEAT = 19;

localparam logic [7:0] OP_END = 8'h00;
localparam logic [7:0] OP_WAIT = 8'h01;
localparam logic [7:0] OP_WRITE = 8'h02;
localparam logic [7:0] OP_READ = 8'h03;
localparam logic [7:0] OP_POLL = 8'h04;
localparam logic [7:0] OP_NOTE = 8'h05;
localparam logic [7:0] OP_RW_SAME = 8'h06;
localparam logic [7:0] OP_RESET = 8'h10;
localparam logic [7:0] OP_COEF = 8'h20;
localparam logic [7:0] OP_SAMPLE = 8'h21;
localparam logic [7:0] OP_MARK = 8'h22;
localparam logic [7:0] OP_SKIPS_MIN = 8'h23;
localparam logic [7:0] OP_RELEASE_MIN = 8'h24;
localparam logic [7:0] OP_SAMPLE_LEAD = 8'h25;
localparam logic [7:0] OP_SYMBOL = 8'h30;
localparam logic [7:0] OP_STROBE = 8'h31;
localparam logic [7:0] OP_DFE = 8'h40;
localparam logic [7:0] OP_PAIR = 8'h50;

localparam logic [7:0] AXI_MAY_LOSE = 8'h01;
localparam logic [7:0] AXI_START_PHASE0 = 8'h02;
localparam logic [7:0] AXI_AW_FIRST = 8'h04;
localparam logic [7:0] AXI_W_FIRST = 8'h08;
localparam logic [7:0] AXI_FROM_LAST_WRITE = 8'h10;
localparam logic [7:0] AXI_ALT_IF_DROPPED = 8'h20;

localparam logic [7:0] SYM_LAST = 8'h01;
localparam logic [7:0] SYM_VALID_AT_STROBE = 8'h02;
localparam logic [7:0] SYM_NO_STROBE = 8'h04;
localparam logic [7:0] SYM_CTRL_LAST = 8'h08;
localparam logic [7:0] SYM_CTRL_STROBE = 8'h10;
localparam logic [7:0] SYM_GIVE_UP = 8'h20;
localparam logic [7:0] SYM_IF_TAKEN = 8'h40;

localparam logic [7:0] EXP_LATENCY = 8'h01;
localparam logic [7:0] EXP_MAY_SKIP = 8'h02;
localparam logic [7:0] EXP_ALT = 8'h04;
localparam logic [7:0] EXP_IF_TAKEN = 8'h08;

localparam int COEF_HIGH = 0;
localparam int COEF_LOW = 1;
localparam int COEF_RANDOM = 2;
localparam int COEF_DROP = 3;

localparam int LATENCY_LIMIT = 2500;
localparam int CTRL_SETTLE = 5;

localparam logic [15:0] CARRIER_BASE = 16'h0100;
localparam logic [15:0] CARRIER_STRIDE = 16'h0040;
