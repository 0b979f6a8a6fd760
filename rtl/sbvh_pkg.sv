// Builder types and constants

package sbvh_pkg;

  // status codes
  localparam logic [3:0] ST_OK          = 4'd0;
  localparam logic [3:0] ST_LEAF        = 4'd1;
  localparam logic [3:0] ST_NO_SPLIT    = 4'd2;
  localparam logic [3:0] ST_EMPTY       = 4'd3;
  localparam logic [3:0] ST_DEGENERATE  = 4'd4;
  localparam logic [3:0] ST_OVERFLOW    = 4'd5;
  localparam logic [3:0] ST_ALIGN       = 4'd6;
  localparam logic [3:0] ST_READ_ERROR  = 4'd7;
  localparam logic [3:0] ST_WRITE_ERROR = 4'd8;

  // command and result beat types
  localparam logic [3:0] CMD_CONFIG     = 4'd1;
  localparam logic [3:0] CMD_NODE_MIN   = 4'd2;
  localparam logic [3:0] CMD_NODE_MAX   = 4'd3;
  localparam logic [3:0] CMD_NODE_LIST  = 4'd4;
  localparam logic [3:0] CMD_NODE_CHILD = 4'd5;
  localparam logic [3:0] RES_DECISION   = 4'd8;
  localparam logic [3:0] RES_CHILDREN   = 4'd9;
  localparam logic [3:0] RES_LEFT_MIN   = 4'd10;
  localparam logic [3:0] RES_LEFT_MAX   = 4'd11;
  localparam logic [3:0] RES_RIGHT_MIN  = 4'd12;
  localparam logic [3:0] RES_RIGHT_MAX  = 4'd13;

  // configuration values at reset
  localparam logic [15:0] TRAV_COST_RESET  = 16'd256;
  localparam logic [15:0] ISECT_COST_RESET = 16'd256;
  localparam logic [15:0] OVERLAP_RESET    = 16'd655;
  localparam logic [23:0] DUP_BUDGET_RESET = 24'd0;

  localparam int SLOTS      = 512;
  localparam int QUEUE_PLANES = 32;
  localparam int STORE_REFS   = 8;
  localparam int CLIP_STEPS   = 5;

  typedef logic [9:0]  cell_t;
  typedef logic [11:0] vcell_t;   // signed vertex cell
  typedef logic [31:0] fp32_t;

  // box in cells; empty is lo = 1023, hi = 0
  typedef struct packed {
    cell_t [2:0] hi;
    cell_t [2:0] lo;
  } cbox_t;

  localparam cbox_t CBOX_EMPTY = '{hi: '{3{10'd0}}, lo: '{3{10'd1023}}};

  typedef struct packed {
    logic [23:0]     tag;
    logic [39:0]     right_addr;
    logic [39:0]     left_addr;
    logic [39:0]     vtx_base;
    logic [23:0]     ref_count;
    logic [39:0]     ref_addr;
    fp32_t [2:0]     node_max;
    fp32_t [2:0]     node_min;
  } desc_t;

  typedef struct packed {
    logic [23:0] dup_budget;
    logic [15:0] overlap_threshold;
    logic [15:0] isect_cost;
    logic [15:0] trav_cost;
  } cfg_t;

  // node grid of one axis: unit 2^exponent, origin in units
  typedef struct packed {
    logic signed [41:0] origin;
    logic signed [9:0]  exponent;
  } grid_axis_t;

  typedef grid_axis_t [2:0] grid_t;

  // reference-axis record from setup to the bin file
  typedef struct packed {
    logic [1:0]  axis;
    logic [2:0]  centroid_bin;
    logic [2:0]  entry_bin;
    logic [2:0]  exit_bin;
    cbox_t       ref_box;
  } bin_rec_t;

  // reference data held once in the dispatcher's store
  typedef struct packed {
    vcell_t [2:0][2:0] vertex;   // [vertex][axis]
    cbox_t             ref_box;
    logic              wide;
  } tri_rec_t;

  // reference-axis record from setup to the dispatcher
  typedef struct packed {
    logic        new_ref;        // first record of a reference, carries the triangle
    logic [1:0]  axis;
    logic [2:0]  entry_bin;
    logic [2:0]  exit_bin;
    logic        low_cut;
    logic        high_cut;
    tri_rec_t    triangle;
  } plane_rec_t;

  // one plane for one clip lane
  typedef struct packed {
    logic [1:0]  axis;
    logic [2:0]  plane;
    logic [2:0]  entry_bin;
    logic [2:0]  exit_bin;
    logic        low_cut;
    logic        high_cut;
    tri_rec_t    triangle;
  } lane_in_t;

  // lane result: left piece for bin plane-1, right piece for bin plane
  typedef struct packed {
    logic [1:0]  axis;
    logic [2:0]  plane;
    cbox_t       left;
    cbox_t       right;
  } lane_out_t;

  // one bin as the SAH evaluator reads it
  typedef struct packed {
    logic [15:0] exit_count;
    logic [15:0] entry_count;
    cbox_t       piece_box;
    logic [15:0] object_count;
    cbox_t       object_box;
  } bin_t;

  typedef bin_t [7:0] bin_axis_t;

  // split decision
  typedef struct packed {
    logic [3:0]  status;
    logic [1:0]  axis;
    logic [2:0]  plane;
    logic        spatial;
    logic        leaf;
    logic [15:0] left_count;
    logic [15:0] right_count;
    logic [40:0] cost;
    cbox_t       left_box;
    cbox_t       right_box;
  } decision_t;

endpackage
