// Morwong-TNL package

package tnl_pkg;

    // Multiplier lanes of the dot-product array: 2 or 4
    parameter int LANES = 4;

    // Instruction opcodes
    localparam logic [3:0] OP_NOP = 4'd0;
    localparam logic [3:0] OP_DOT = 4'd1;

    // B operand sources
    localparam logic [2:0] SRC_POSITION = 3'd0;
    localparam logic [2:0] SRC_NORMAL   = 3'd1;
    localparam logic [2:0] SRC_EYE      = 3'd2;
    localparam logic [2:0] SRC_LIGHT    = 3'd3;

    // Result destinations
    localparam logic [3:0] DEST_NONE     = 4'd0;
    localparam logic [3:0] DEST_CLIP_X   = 4'd1;
    localparam logic [3:0] DEST_CLIP_Y   = 4'd2;
    localparam logic [3:0] DEST_CLIP_Z   = 4'd3;
    localparam logic [3:0] DEST_CLIP_W   = 4'd4;
    localparam logic [3:0] DEST_EYE_X    = 4'd5;
    localparam logic [3:0] DEST_EYE_Y    = 4'd6;
    localparam logic [3:0] DEST_EYE_Z    = 4'd7;
    localparam logic [3:0] DEST_DIFFUSE  = 4'd8;
    localparam logic [3:0] DEST_SPECULAR = 4'd9;
    localparam logic [3:0] DEST_RED      = 4'd10;
    localparam logic [3:0] DEST_GREEN    = 4'd11;
    localparam logic [3:0] DEST_BLUE     = 4'd12;

    // F24 constants
    localparam logic [23:0] F24_ZERO = 24'h000000;
    localparam logic [23:0] F24_ONE  = 24'h3F8000;
    localparam logic [23:0] F24_TWO  = 24'h400000;
    localparam logic [23:0] F24_MAX  = 24'h7FFFFF;

    // State rows
    localparam int ROW_VIEWPORT_SCALE  = 7;
    localparam int ROW_VIEWPORT_OFFSET = 8;
    localparam int ROW_DRAW_COLOR      = 9;

endpackage
