package prd_rerun_pkg;

  // span as handed from the scheduler to a lane
  typedef struct packed {
    logic [10:0] first_row;
    logic [4:0]  first_col;
    logic [15:0] first_pos;
    logic [10:0] last_row;
    logic [4:0]  last_col;
    logic [3:0]  start_state;
    logic        all_valid;
    logic        sector_end;
  } span_t;

  // one row of decisions from a lane
  typedef struct packed {
    logic [10:0] row;
    logic [17:0] flag;
    logic [17:0] value;
    logic [17:0] own;
    logic        last;
  } piece_t;

endpackage
