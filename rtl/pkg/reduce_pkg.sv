// All-reduce engine package

package reduce_pkg;

  // engine geometry
  localparam int SLICES = 6;
  localparam int SLOTS = 64;
  localparam int CHANNELS = 4;
  localparam int PORTS = 4;
  localparam int CHILDREN = 16;
  localparam int GROUPS = 64;
  localparam int BEATS = 4;
  localparam int SLOT_INDEXES = SLICES * SLOTS;

  // beat widths
  localparam int PAYLOAD_BITS = 256;
  localparam int HEADER_BITS = 64;
  localparam int LANE_BITS = 32;
  localparam int BEAT_LANES = PAYLOAD_BITS / LANE_BITS;

  // combine lanes per slice, set after trial synthesis
  localparam int LANES = 8;
  localparam int PARTS = BEAT_LANES / LANES;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_APB_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_APB_CHAINS;

  // operation codes
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_MAX = 2'd1;
  localparam logic [1:0] OP_MIN = 2'd2;

  // data type codes
  localparam logic [1:0] TYPE_INT32 = 2'd0;
  localparam logic [1:0] TYPE_FP32 = 2'd1;
  localparam logic [1:0] TYPE_BF16 = 2'd2;

  // link word kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_ABORT = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;

  // error causes
  localparam logic [2:0] CAUSE_GROUP_INVALID = 3'd1;
  localparam logic [2:0] CAUSE_CHILD_UNEXPECTED = 3'd2;
  localparam logic [2:0] CAUSE_BAD_OPCODE = 3'd3;
  localparam logic [2:0] CAUSE_SHORT_CHUNK = 3'd4;
  localparam logic [2:0] CAUSE_OP_MISMATCH = 3'd5;
  localparam logic [2:0] CAUSE_SLOT_CONFLICT = 3'd6;
  localparam logic [2:0] CAUSE_REPEATED_CHILD = 3'd7;

  // header fields at the ports
  typedef struct packed {
    logic [23:0] reserved;
    logic [1:0] dtype;
    logic [1:0] op;
    logic [3:0] child;
    logic [15:0] sequence_number;
    logic [15:0] collective;
  } header_t;

  // word on the links between the top and the slices
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] beat;
    logic [5:0] slot;
    logic [15:0] expected;
    logic [1:0] dtype;
    logic [1:0] op;
    logic [3:0] child;
    logic [15:0] sequence_number;
    logic [15:0] collective;
    logic [PAYLOAD_BITS-1:0] payload;
  } link_word_t;

  // group table entry
  typedef struct packed {
    logic valid;
    logic [3:0] port_mask;
    logic [3:0] egress_child;
    logic [15:0] expected;
    logic [3:0] window_log2;
    logic [8:0] base;
  } group_entry_t;

  localparam int LINK_BITS = $bits(link_word_t);

endpackage
