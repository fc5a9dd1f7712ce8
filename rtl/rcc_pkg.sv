// Realgar-RCC package
package rcc_pkg;

  // sizing
  localparam int WINDOW = 64;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int SLICES = 4;
  localparam int MSHRS = 8;
  localparam int MISSQ_DEPTH = 64;
  localparam int INQ_DEPTH = 8;
  localparam int HOLE_CREDITS = 4;
  localparam int MEMREQ_CREDITS = 4;
  localparam int NOTICE_DEPTH = 16;
  localparam int RTX_DEPTH = 128;
  localparam int VICTIM_WORDS = 64;
  localparam int VICTIM_SLOTS = 2 * VICTIM_WORDS;
  localparam int AXI_ID_W = 8;
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 128;

  // record widths
  localparam int SACK_W = 88;
  localparam int NOTICE_W = 48;
  localparam int RTX_W = 64;
  localparam int REQ_W = 64;
  localparam int LINE_W = 128;
  localparam int TAG_WORD_W = 64;
  localparam int HOLE_W = 54;
  localparam int PSN_W = 24;
  localparam int QPN_W = 16;
  localparam int PATH_W = 6;
  localparam int OFFSET_W = 7;

  // line word fields
  localparam int LINE_POSTED_LSB = 0;
  localparam int LINE_HIGH_LSB = 7;
  localparam int LINE_BITMAP_LSB = 14;
  localparam int LINE_BASE_LSB = WINDOW + 14;
  localparam int LINE_USED_W = WINDOW + 38;

  // SACK port kinds
  localparam logic [1:0] SACK_KIND_SACK = 2'd0;
  localparam logic [1:0] SACK_KIND_CFG_WRITE = 2'd1;
  localparam logic [1:0] SACK_KIND_CFG_READ = 2'd2;

  // notice kinds
  localparam logic [1:0] NOTICE_KIND_SEND = 2'd0;
  localparam logic [1:0] NOTICE_KIND_RETRANSMIT = 2'd1;
  localparam logic [1:0] NOTICE_KIND_OPEN = 2'd2;

  // slice request kinds
  localparam logic [1:0] REQ_KIND_SACK = 2'd0;
  localparam logic [1:0] REQ_KIND_SEND = 2'd1;
  localparam logic [1:0] REQ_KIND_RETRANSMIT = 2'd2;
  localparam logic [1:0] REQ_KIND_OPEN = 2'd3;

  // retransmit port kinds
  localparam logic [1:0] RTX_KIND_HOLE = 2'd0;
  localparam logic [1:0] RTX_KIND_CFG_RESP = 2'd1;

  // configuration targets
  localparam logic [2:0] CFG_TARGET_TOP = 3'd4;

  // slice registers
  localparam logic [11:0] SLICE_REG_INFO = 12'h000;
  localparam logic [11:0] SLICE_REG_CONTROL = 12'h004;
  localparam logic [11:0] SLICE_REG_STATUS = 12'h008;
  localparam logic [11:0] SLICE_REG_HIT_COUNT = 12'h00C;
  localparam logic [11:0] SLICE_REG_MISS_COUNT = 12'h010;
  localparam logic [11:0] SLICE_REG_HOLE_COUNT = 12'h014;
  localparam logic [11:0] SLICE_REG_EVICT_COUNT = 12'h018;
  // held for the ECO 1 hole threshold
  localparam logic [11:0] SLICE_REG_RESERVED_THRESHOLD = 12'h01C;

  // top registers
  localparam logic [11:0] TOP_REG_INFO = 12'h000;
  localparam logic [11:0] TOP_REG_CONTROL = 12'h004;
  localparam logic [11:0] TOP_REG_SWEEP_INTERVAL = 12'h008;
  localparam logic [11:0] TOP_REG_CTX_BASE_LO = 12'h00C;
  localparam logic [11:0] TOP_REG_CTX_BASE_HI = 12'h010;
  localparam logic [11:0] TOP_REG_STATUS = 12'h014;
  localparam logic [11:0] TOP_REG_FILL_COUNT = 12'h018;
  localparam logic [11:0] TOP_REG_VICTIM_HIT_COUNT = 12'h01C;
  localparam logic [11:0] TOP_REG_WRITEBACK_COUNT = 12'h020;
  // held for the ECO 2 eviction counter
  localparam logic [11:0] TOP_REG_RESERVED_EVICT_HOLES = 12'h024;

  // slice pipeline operations
  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_INSTALL = 2'd1;
  localparam logic [1:0] OP_VISIT = 2'd2;
  localparam logic [1:0] OP_EVICT = 2'd3;

  // miss chains per slice, one per QP with queued requests
  localparam int CHAINS = 24;

  // QPN hash
  function automatic logic [9:0] qpn_index(input logic [15:0] qpn);
    qpn_index = qpn[9:0] ^ {qpn[15:10], qpn[15:12]};
  endfunction

  function automatic logic [15:0] qpn_from_index(input logic [9:0] index, input logic [5:0] tag);
    qpn_from_index = {tag, index ^ {tag, tag[5:2]}};
  endfunction

  // find the slice of a QPN
  function automatic logic [1:0] qpn_slice(input logic [15:0] qpn);
    qpn_slice = 2'(qpn_index(qpn));
  endfunction

  // count repeater flops between a slice and the west end (1, 1, 2, 2)
  function automatic int west_stages(input int slice);
    west_stages = slice / 2 + 1;
  endfunction

endpackage
