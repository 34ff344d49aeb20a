// Settings word from fcs_regs to the pixel domain.

// CONTROL
localparam SET_ENABLE         = 0;
localparam SET_BYPASS         = 1;
localparam SET_CFA_PHASE      = 2;    // 2 bits
localparam SET_MODE           = 4;    // 2 bits

// FRAME
localparam SET_STRIPE_WIDTH   = 6;    // 11 bits
localparam SET_FRAME_HEIGHT   = 17;   // 13 bits

// DETECTION
localparam SET_CHROMA_GAIN    = 30;   // 8 bits
localparam SET_SELECT_RATIO   = 38;   // 8 bits
localparam SET_DISP_FLOOR     = 46;   // 16 bits
localparam SET_VAR_FLOOR      = 62;   // 16 bits
localparam SET_DIR_GAIN       = 78;   // 8 entries of 8 bits
localparam SET_CURVE          = 142;  // 16 entries of 26 bits: {shift[3:0], alpha[5:0], position[15:0]}
localparam SET_CURVE_ENTRY    = 26;

// ALPHA OVERRIDE
localparam SET_OVERRIDE_ALPHA  = 558;  // 6 bits
localparam SET_OVERRIDE_ENABLE = 564;

localparam SETTINGS_BITS      = 565;
