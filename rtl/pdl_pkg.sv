// Shared sizes, table and SRAM numbering, and the committed configuration
package pdl_pkg;

  // grid
  localparam int GRID_COLS = 47;
  localparam int GRID_ROWS = 29;
  localparam int SLOT_COLS = 48;
  localparam int WORDS_PER_ROW = 12;
  localparam int MAP_WORDS = WORDS_PER_ROW * GRID_ROWS;
  localparam int PARTIAL_BASE = 192;

  localparam int MAX_WIDTH = 2960;
  localparam int MAX_HEIGHT = 1848;

  // fixed-point constants
  localparam logic [15:0] UNITY = 16'd32768;
  localparam int PASSES = 32;

  // table numbering on the table port
  localparam logic [2:0] TABLE_DEGAMMA_R = 3'd0;
  localparam logic [2:0] TABLE_DEGAMMA_G = 3'd1;
  localparam logic [2:0] TABLE_DEGAMMA_B = 3'd2;
  localparam logic [2:0] TABLE_REGAMMA_R = 3'd3;
  localparam logic [2:0] TABLE_REGAMMA_G = 3'd4;
  localparam logic [2:0] TABLE_REGAMMA_B = 3'd5;
  localparam logic [2:0] TABLE_CSF = 3'd6;

  localparam int DEGAMMA_KNOTS = 33;
  localparam int REGAMMA_KNOTS = 34;
  localparam int CSF_KNOTS = 33;

  // SRAM numbering on the debug port
  localparam int SRAM_POWER_EVEN = 0;
  localparam int SRAM_POWER_ODD = 1;
  localparam int SRAM_ATTEN_X_EVEN = 2;
  localparam int SRAM_ATTEN_X_ODD = 3;
  localparam int SRAM_ATTEN_Y_EVEN = 4;
  localparam int SRAM_ATTEN_Y_ODD = 5;

  // register defaults
  localparam logic [31:0] ID_VALUE = 32'h50444C01;
  localparam logic [31:0] DEFAULT_BUDGET = 32'hFFFF_FFFF;
  localparam logic [23:0] DEFAULT_CURRENT_WEIGHTS = 24'h404040;
  localparam logic [23:0] DEFAULT_LUMA_WEIGHTS = 24'h13B736;
  localparam logic [15:0] DEFAULT_FLOOR = 16'd16384;
  localparam logic [15:0] DEFAULT_ERROR_BOUND = 16'd8192;
  localparam logic [15:0] DEFAULT_RELAX = 16'd4096;
  localparam logic [7:0] DEFAULT_SOLVE_LINE = 8'd1;
  localparam logic [7:0] DEFAULT_DEADLINE_LINE = 8'd17;

  localparam logic [63:0] ZERO_SEED_SUBSTITUTE = 64'h9E37_79B9_7F4A_7C15;

  // values the clk domain uses, copied from the registers at each frame start
  typedef struct packed {
    logic        enable;
    logic [11:0] width;
    logic [10:0] height;
    logic [5:0]  cols;
    logic [4:0]  rows;
    logic [6:0]  last_tile_width;
    logic [6:0]  last_tile_height;
    logic [7:0]  solve_line;
    logic [7:0]  deadline_line;
    logic [31:0] budget;
    logic [7:0]  current_weight_r;
    logic [7:0]  current_weight_g;
    logic [7:0]  current_weight_b;
    logic [7:0]  luma_weight_r;
    logic [7:0]  luma_weight_g;
    logic [7:0]  luma_weight_b;
    logic [15:0] floor_level;
    logic [15:0] error_bound;
    logic [15:0] relax;
  } pdl_config_t;

endpackage
