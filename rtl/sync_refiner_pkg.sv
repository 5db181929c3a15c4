// ============================================================================
// sync_refiner_pkg.sv - sizes shared by every unit
// ============================================================================

package sync_refiner_pkg;

  // Search geometry
  localparam int LANES      = 3;
  localparam int CANDIDATES = 16;
  localparam int PASSES     = (CANDIDATES + LANES - 1) / LANES;
  localparam int HYPOTHESES = 8;
  localparam int CELLS      = 3;

  // Bank array
  localparam int BANKS         = 9;
  localparam int WINDOW        = 8;
  localparam int ELEMENTS      = 144;
  localparam int PASS_CYCLES   = WINDOW * ELEMENTS;
  localparam int META_BASE     = 432;

  // Number formats
  localparam int PHASE_BITS    = 16;
  localparam int BURST_BITS    = 12;
  localparam int MANTISSA_BITS = 12;
  localparam int ROTATED_BITS  = 13;
  localparam int DESPREAD_BITS = 14;
  localparam int ACCUM_BITS    = 25;
  localparam int METRIC_BITS   = 24;

  // Test
  localparam int SCAN_CHAINS   = 8;

  // One cell's configuration set, as committed on the ring
  typedef struct packed {
    logic        enable;
    logic [9:0]  nid;
    logic [15:0] tc0;
    logic [15:0] fc0;
    logic [15:0] th0;
    logic [15:0] fh0;
    logic [2:0]  levels;
    logic [15:0] thresh;
    logic [15:0] da;
    logic [15:0] dr;
    logic [15:0] sa;
    logic [15:0] sr;
    logic [11:0] nref;
  } cell_set_t;

  // One cell's status, as read back on the ring
  typedef struct packed {
    logic        enabled;
    logic        tracking;
    logic        lock;
    logic [2:0]  level;
    logic        overrun;
    logic [15:0] tc;
    logic [15:0] fc;
    logic [4:0]  vote;
  } cell_status_t;

endpackage
