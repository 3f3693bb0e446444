// Ilvaite-CBG shared definitions

package cbg_pkg;

  // sizing
  parameter int FAULT_LOG_DEPTH = 8;
  parameter int BRANCHES = 16;
  parameter int PART_BRANCHES = 4;

  // bit timing at 12 samples per bit
  parameter int SAMPLES_PER_BIT = 12;
  parameter int STROBE_SAMPLE = 7;
  parameter int BLANK_HOLDOFF_RESET = 48;

  // slot descriptor beats after slot_start
  parameter int DESC_BEATS = 6;

  // segment codes
  typedef enum logic [1:0] {
    SEG_STATIC  = 2'd0,
    SEG_DYNAMIC = 2'd1,
    SEG_SYMBOL  = 2'd2,
    SEG_NIT     = 2'd3
  } segment_t;

  // up bus message types, in the header byte's top three bits
  parameter logic [2:0] UP_READ_RESP = 3'd1;
  parameter logic [2:0] UP_FAULT = 3'd2;
  parameter logic [2:0] UP_SYNC = 3'd3;
  parameter int UP_READ_RESP_BYTES = 5;
  parameter int UP_FAULT_BYTES = 4;
  parameter int UP_SYNC_BYTES = 6;

  // request opcodes, in the first request byte's top two bits
  parameter logic [1:0] REQ_READ = 2'd1;
  parameter logic [1:0] REQ_WRITE = 2'd2;
  parameter int REQ_READ_BYTES = 2;
  parameter int REQ_WRITE_BYTES = 6;

  // fault classes
  parameter logic [2:0] FAULT_CODING = 3'd0;
  parameter logic [2:0] FAULT_HEADER_CRC = 3'd1;
  parameter logic [2:0] FAULT_FRAME_CRC = 3'd2;
  parameter logic [2:0] FAULT_BABBLING = 3'd3;
  parameter logic [2:0] FAULT_MASQUERADE = 3'd4;
  parameter logic [2:0] FAULT_CYCLE = 3'd5;
  parameter logic [2:0] FAULT_LENGTH = 3'd6;
  parameter logic [2:0] FAULT_FLAGS = 3'd7;

  // partition register addresses (word addresses inside a partition)
  parameter logic [11:0] PREG_INFO = 12'h000;
  parameter logic [11:0] PREG_STATUS = 12'h001;
  parameter logic [11:0] PREG_BLANK_HOLDOFF = 12'h002;
  parameter logic [11:0] PREG_QUARANTINE = 12'h003;
  parameter logic [11:0] PREG_HOST_LOCK = 12'h004;
  parameter logic [11:0] PREG_CAPTURE_STATUS = 12'h008;
  parameter logic [11:0] PREG_FAULT_COUNT = 12'h00C;
  parameter logic [11:0] PREG_FAULT_ENTRY = 12'h010;
  parameter logic [11:0] PREG_SRAM0 = 12'h400;
  parameter logic [11:0] PREG_SRAM1 = 12'h600;

  // chip register addresses (SPI word addresses)
  parameter logic [15:0] REG_CHIP_ID = 16'h0000;
  parameter logic [15:0] REG_CONTROL = 16'h0001;
  parameter logic [15:0] REG_STATUS = 16'h0002;
  parameter logic [15:0] REG_QUARANTINE = 16'h0003;
  parameter logic [15:0] REG_QUARANTINE_RELEASE = 16'h0004;
  parameter logic [15:0] REG_FAULT_THRESHOLD = 16'h0005;
  parameter logic [15:0] REG_FU_WINDOW = 16'h0006;
  parameter logic [15:0] REG_MACROTICK = 16'h0008;
  parameter logic [15:0] REG_STATIC_SLOT = 16'h0009;
  parameter logic [15:0] REG_STATIC_SLOTS = 16'h000A;
  parameter logic [15:0] REG_ACTION_POINT = 16'h000B;
  parameter logic [15:0] REG_MINISLOT = 16'h000C;
  parameter logic [15:0] REG_MINISLOTS = 16'h000D;
  parameter logic [15:0] REG_SYMBOL_WINDOW = 16'h000E;
  parameter logic [15:0] REG_CYCLE_LENGTH = 16'h000F;
  parameter logic [15:0] REG_OFFSET_CORR = 16'h0010;
  parameter logic [15:0] REG_RATE_CORR = 16'h0011;
  parameter logic [15:0] REG_SYNC_VALUES = 16'h0012;
  parameter logic [15:0] REG_ORIG_FAULTS = 16'h0020;
  parameter logic [15:0] REG_SCHEDULE = 16'h1000;
  parameter logic [15:0] REG_PARTITION = 16'h8000;

  parameter logic [31:0] CHIP_ID_VALUE = 32'hCB60_0003;

  // SPI commands and status byte bits
  parameter logic [7:0] SPI_CMD_READ = 8'h03;
  parameter logic [7:0] SPI_CMD_WRITE = 8'h02;
  parameter int STATUS_CORE_READY = 7;
  parameter int STATUS_ACCEPTED = 6;
  parameter int STATUS_REFUSED = 5;
  parameter int STATUS_REFUSED_RESET = 4;
  parameter int STATUS_REFUSED_STOPPED = 3;
  parameter int STATUS_REFUSED_LATE = 2;
  parameter logic [1:0] STATUS_MARKER = 2'b01;

endpackage
