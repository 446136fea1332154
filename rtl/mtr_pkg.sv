package mtr_pkg;

  // router size
  localparam int PORTS = 8;
  localparam int EDGES = 4;
  localparam int DATA_BITS = 256;
  localparam int STREAM_BITS = 6;
  localparam int STREAMS = 16;

  // ingress buffer
  localparam int BUFFER_DEPTH = 128;
  localparam int ADDRESS_BITS = 7;
  localparam int COUNT_BITS = 8;

  // holding queue, one entry per read credit
  localparam int QUEUE_DEPTH = 7;

  // downstream credit counters
  localparam int CREDIT_BITS = 8;

  // flit leaving the read pipeline: data, downstream stream, last, fork mask
  localparam int FLIT_BITS = DATA_BITS + STREAM_BITS + 1;
  localparam int ENTRY_BITS = FLIT_BITS + PORTS;

  // scan chains by level
  localparam int PORT_SCAN_CHAINS = 16;
  localparam int CROSSBAR_SCAN_CHAINS = 32;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = EDGES * PORT_SCAN_CHAINS + CROSSBAR_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // configuration bus: word address is paddr[15:2]
  localparam int CFG_ADDRESS_BITS = 14;
  localparam int CFG_SLOT_BITS = 6;
  localparam int CFG_WORD_BITS = 5;

  // words of a stream slot
  localparam int WORD_TABLE = 0;
  localparam int WORD_CONTROL = 1;
  localparam int WORD_STATUS = 2;
  localparam int WORD_CREDIT = 8;

  // words of the port slot
  localparam int PORT_SLOT = 63;
  localparam int WORD_PORT_CONTROL = 0;
  localparam int WORD_PORT_STATUS = 1;
  localparam int WORD_DROPPED = 2;
  localparam int WORD_OVERFLOWED = 3;
  localparam int WORD_ACCEPTED = 4;
  localparam int WORD_SENT = 5;

endpackage
