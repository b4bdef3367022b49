// Word layouts shared by the modules of the top.
package adige_top_pkg;

  // ORDER QUEUE ENTRY
  typedef struct packed {
    logic [12:0] time_effective;
    logic [1:0]  owner;
    logic        invalid;
    logic [31:0] word;
  } order_entry_t;

  // CORNER QUEUE ENTRY
  typedef struct packed {
    logic [12:0] time_effective;
    logic [8:0]  y;
    logic [8:0]  x;
  } corner_t;

  // SEGMENT RECORD AS STORED
  typedef struct packed {
    logic [2:0]  zero;
    logic [12:0] update_t;
    logic [12:0] start_t;
    logic [4:0]  last_v;
    logic [4:0]  last_u;
    logic [4:0]  first_v;
    logic [4:0]  first_u;
    logic [15:0] sum_vv;
    logic [15:0] sum_uv;
    logic [15:0] sum_uu;
    logic [11:0] sum_v;
    logic [11:0] sum_u;
    logic [6:0]  count;
  } record_t;

  // SEGMENT UNIT OPERATIONS
  typedef enum logic [1:0] {
    OP_NONE   = 2'd0,
    OP_CORNER = 2'd1,
    OP_AGING  = 2'd2,
    OP_FLUSH  = 2'd3
  } segment_op_t;

  // SEGMENT UNIT JOB
  typedef struct packed {
    segment_op_t kind;
    logic [7:0]  addr;
    logic [4:0]  u;
    logic [4:0]  v;
    logic [8:0]  uu;
    logic [8:0]  uv;
    logic [8:0]  vv;
    logic [12:0] time_effective;
  } segment_job_t;

endpackage
