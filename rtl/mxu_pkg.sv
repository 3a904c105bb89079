// Ilorin-MXU shared definitions
package mxu_pkg;

  // Sizing
  localparam int LANE_ELEMENTS = 4;
  localparam int PARTITIONS = 4;
  localparam int LANES = 4;

  // Element formats
  localparam logic [1:0] FORMAT_E4M3 = 2'd0;
  localparam logic [1:0] FORMAT_E5M2 = 2'd1;
  localparam logic [1:0] FORMAT_INT8 = 2'd2;

  // Micro-op opcodes
  localparam logic [3:0] OPCODE_MMA = 4'd1;
  localparam logic [3:0] OPCODE_DRAIN = 4'd2;

  // Lane arithmetic: kept bits below the largest product
  localparam int ALIGN_WIDTH = 32;

  // Partition pipeline, in cycles from the partition's input pins
  localparam int ACC_WRITE_LATENCY = 6;
  localparam int DRAIN_READ_LATENCY = 3;
  localparam int BIST_COMPARE_LATENCY = 4;

  // Scoreboard limit from micro-op acceptance to first accumulator write
  localparam int FIRST_WRITE_LIMIT = 16;

  // Latest cycle after acceptance for the first phase-1 beat at the partition pins.
  // The write enable is high ACC_WRITE_LATENCY cycles after the beat, and the
  // word is written at the edge that ends that cycle.
  localparam int FIRST_BEAT_LIMIT = FIRST_WRITE_LIMIT - ACC_WRITE_LATENCY - 1;

  // Cycles from a port hold request until no transfer can still land
  localparam int PORT_SETTLE_CYCLES = 3;

  // Cycles the BIST controller waits after its last read before taking the fail bits
  localparam int BIST_DRAIN_CYCLES = 16;

  // Scan chains
  localparam int PARTITION_SCAN_CHAINS = 8;
  localparam int SPINE_SCAN_CHAINS = 15;
  localparam int APB_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_SCAN_CHAINS + SPINE_SCAN_CHAINS + APB_SCAN_CHAINS;

  // Memories
  localparam int MACROS = 14;
  localparam int BIST_ADDRESS_BITS = 8;

endpackage
