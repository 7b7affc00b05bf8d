// Archerfish-BIN package
package afbin_pkg;

  // sizing
  parameter int NUM_LANES = 1;
  parameter int LANE_BITS = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;
  parameter int NUM_VIEWPORTS = 8;
  parameter int SCAN_CHAINS = 16;
  parameter int FIFO_DEPTH = 64;
  parameter int NUM_RECORDS = 512;
  parameter int NUM_CHUNKS = 512;
  parameter int BINS_PER_SIDE = 16;

  // primitive flags (geo_data[415:408])
  parameter int FLAG_EOB = 0;
  parameter int FLAG_CULL_BACK = 1;
  parameter int FLAG_CULL_FRONT = 2;

  // rast_data flags (rast_data[271:267], bit index within the field)
  parameter int OUT_FIRST_IN_BIN = 0;
  parameter int OUT_LAST_IN_BIN = 1;
  parameter int OUT_EOB = 2;
  parameter int OUT_CONTINUED = 3;
  parameter int OUT_EMPTY = 4;

  typedef logic [31:0] fp32_t;
  typedef logic signed [23:0] fix_t;

  // one clip-space vertex, x in the low word
  typedef struct packed {
    fp32_t w;
    fp32_t z;
    fp32_t y;
    fp32_t x;
  } vertex_t;

  // geo_data as accepted
  typedef struct packed {
    logic [7:0] flags;
    logic [7:0] mask;
    logic [15:0] id;
    vertex_t [2:0] v;
  } prim_t;

  // replicator to lane
  typedef struct packed {
    logic null_pair;
    logic probe;
    logic last;
    logic table_buf;
    logic [2:0] viewport;
    logic [7:0] flags;
    logic [15:0] id;
    vertex_t [2:0] v;
  } pair_t;

  // lane result, taken by admission and the lane's walker
  typedef struct packed {
    logic null_pair;
    logic probe;
    logic extended;
    logic eob;
    logic [2:0] viewport;
    logic [3:0] bx0;
    logic [3:0] bx1;
    logic [3:0] by0;
    logic [3:0] by1;
    logic signed [2:0][24:0] edge_a;
    logic signed [2:0][24:0] edge_b;
    logic signed [2:0][50:0] edge_c;
    logic [8:0] reserve;
    logic [511:0] record;
  } setup_t;

  // list entry: extended flag and first record ID
  typedef struct packed {
    logic extended;
    logic [8:0] id;
  } entry_t;

  // walker output: a bin hit, or the end-of-pair marker
  typedef struct packed {
    logic marker;
    logic probe;
    logic [2:0] viewport;
    logic [7:0] bin;
    entry_t entry;
    logic [8:0] reserve;
  } hit_t;

  // head/tail word and chunk
  typedef struct packed {
    logic [2:0] unused;
    entry_t [3:0] pending;
    logic [2:0] npending;
    logic [8:0] tail;
    logic [8:0] head;
  } ht_word_t;

  typedef struct packed {
    logic [4:0] unused;
    logic [8:0] next;
    entry_t [4:0] ids;
  } chunk_t;

  // one output beat
  typedef struct packed {
    logic [4:0] flags;
    logic [2:0] viewport;
    logic [7:0] bin;
    logic [255:0] record;
  } beat_t;

endpackage
