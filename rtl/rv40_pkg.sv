// RV40 reconstruction types

package rv40_pkg;

  // Picture limits
  localparam int MAX_WIDTH_MBS  = 80;
  localparam int MAX_HEIGHT_MBS = 45;

  // Macroblock types of the syntax header
  localparam logic [2:0] MB_INTRA4X4   = 3'd0;
  localparam logic [2:0] MB_INTRA16X16 = 3'd1;
  localparam logic [2:0] MB_FORWARD    = 3'd2;
  localparam logic [2:0] MB_BACKWARD   = 3'd3;
  localparam logic [2:0] MB_BIDIR      = 3'd4;
  localparam logic [2:0] MB_SKIP       = 3'd5;

  // Whole-block prediction modes (16x16 luma and chroma)
  localparam logic [1:0] PRED_VERTICAL   = 2'd0;
  localparam logic [1:0] PRED_HORIZONTAL = 2'd1;
  localparam logic [1:0] PRED_DC         = 2'd2;
  localparam logic [1:0] PRED_PLANE      = 2'd3;

  // Deblocking pass kinds
  localparam logic [1:0] PASS_NORMAL       = 2'd0;
  localparam logic [1:0] PASS_RIGHT_FLUSH  = 2'd1;
  localparam logic [1:0] PASS_BOTTOM_FLUSH = 2'd2;
  localparam logic [1:0] PASS_CORNER_FLUSH = 2'd3;

  // One motion vector in quarter luma pixels
  typedef struct packed {
    logic signed [15:0] y;
    logic signed [15:0] x;
  } motion_vector_t;

  // Macroblock record, as taken from the syntax header
  typedef struct packed {
    logic [6:0]               mb_x;
    logic [5:0]               mb_y;
    motion_vector_t [3:0]     mv_backward;
    motion_vector_t [3:0]     mv_forward;
    logic [15:0][3:0]         intra4_modes;
    logic [1:0]               chroma_mode;
    logic [1:0]               luma16_mode;
    logic                     dc_coded;
    logic [23:0]              cbp;
    logic [4:0]               qp;
    logic [2:0]               mb_type;
  } mb_record_t;

endpackage
