// Burex-MVU common constants
package mvu_pkg;

  localparam int TILE_ROWS = 5;

  // Pair bookkeeping that travels with a pair of rows through the loop pipeline
  typedef struct packed {
    logic       dense;
    logic       pair;
    logic       last;
    logic       complete;
    logic [5:0] word;
    logic [2:0] lane;
    logic [1:0] row_mask;
  } pair_tag_t;

endpackage
