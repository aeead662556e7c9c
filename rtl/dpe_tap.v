// IEEE 1149.1 TAP controller with IDCODE, segment select and BIST access.
module dpe_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    output wire [7:0]  segment_select,
    output wire        bist_shift_dr,
    output wire        bist_capture_dr,
    output wire        bist_update_dr,
    output wire        bist_tdi,
    input  wire        bist_tdo
);

localparam [3:0] TEST_LOGIC_RESET = 4'h0;
localparam [3:0] RUN_TEST_IDLE    = 4'h1;
localparam [3:0] SELECT_DR        = 4'h2;
localparam [3:0] CAPTURE_DR       = 4'h3;
localparam [3:0] SHIFT_DR         = 4'h4;
localparam [3:0] EXIT1_DR         = 4'h5;
localparam [3:0] PAUSE_DR         = 4'h6;
localparam [3:0] EXIT2_DR         = 4'h7;
localparam [3:0] UPDATE_DR        = 4'h8;
localparam [3:0] SELECT_IR        = 4'h9;
localparam [3:0] CAPTURE_IR       = 4'hA;
localparam [3:0] SHIFT_IR         = 4'hB;
localparam [3:0] EXIT1_IR         = 4'hC;
localparam [3:0] PAUSE_IR         = 4'hD;
localparam [3:0] EXIT2_IR         = 4'hE;
localparam [3:0] UPDATE_IR        = 4'hF;

localparam [3:0]  IDCODE = 4'b0001;
localparam [3:0]  SEGSEL = 4'b0010;
localparam [3:0]  BIST   = 4'b0011;
localparam [31:0] IDCODE_VALUE = 32'h1D9E_0001;

// CONTROLLER
reg [3:0] state;
reg [3:0] next_state;

always @(*)
    case (state)
        TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
        default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase

always @(posedge tck or negedge trst_n)
    if (!trst_n)
        state <= TEST_LOGIC_RESET;
    else
        state <= next_state;

wire in_reset   = (state == TEST_LOGIC_RESET);
wire capture_ir = (state == CAPTURE_IR);
wire shift_ir   = (state == SHIFT_IR);
wire update_ir  = (state == UPDATE_IR);
wire capture_dr = (state == CAPTURE_DR);
wire shift_dr   = (state == SHIFT_DR);
wire update_dr  = (state == UPDATE_DR);

// INSTRUCTION REGISTER
reg [3:0] ir_shift;
reg [3:0] instruction;

always @(posedge tck)
    if (capture_ir)
        ir_shift <= 4'b0001;
    else if (shift_ir)
        ir_shift <= {tdi, ir_shift[3:1]};

// The instruction and the segment select update on the falling edge of tck, as
// the parallel outputs of 1149.1 registers do, so IDCODE is in force as soon as
// Test-Logic-Reset is entered.
always @(negedge tck or negedge trst_n)
    if (!trst_n)
        instruction <= IDCODE;
    else if (in_reset)
        instruction <= IDCODE;
    else if (update_ir)
        instruction <= ir_shift;

wire select_idcode = (instruction == IDCODE);
wire select_segsel = (instruction == SEGSEL);
wire select_bist   = (instruction == BIST);
wire select_bypass = !select_idcode && !select_segsel && !select_bist;

// DATA REGISTERS
reg [31:0] idcode_shift;
reg [7:0]  segsel_shift;
reg [7:0]  segsel_value;
reg        bypass;

always @(posedge tck)
    if (capture_dr && select_idcode)
        idcode_shift <= IDCODE_VALUE;
    else if (shift_dr && select_idcode)
        idcode_shift <= {tdi, idcode_shift[31:1]};

always @(posedge tck)
    if (capture_dr && select_segsel)
        segsel_shift <= segsel_value;
    else if (shift_dr && select_segsel)
        segsel_shift <= {tdi, segsel_shift[7:1]};

always @(negedge tck or negedge trst_n)
    if (!trst_n)
        segsel_value <= 8'd0;
    else if (in_reset)
        segsel_value <= 8'd0;
    else if (update_dr && select_segsel)
        segsel_value <= segsel_shift;

always @(posedge tck)
    if (capture_dr && select_bypass)
        bypass <= 1'b0;
    else if (shift_dr && select_bypass)
        bypass <= tdi;

assign segment_select = segsel_value;

// BIST SEGMENT CHAIN
assign bist_shift_dr   = shift_dr && select_bist;
assign bist_capture_dr = capture_dr && select_bist;
assign bist_update_dr  = update_dr && select_bist;
assign bist_tdi        = tdi;

// TDO
reg data_out;

always @(*)
    if (select_idcode)
        data_out = idcode_shift[0];
    else if (select_segsel)
        data_out = segsel_shift[0];
    else if (select_bist)
        data_out = bist_tdo;
    else
        data_out = bypass;

// Outside the shift states tdo is driven low, as the block has no tri-state output
always @(negedge tck or negedge trst_n)
    if (!trst_n)
        tdo <= 1'b0;
    else if (shift_ir)
        tdo <= ir_shift[0];
    else if (shift_dr)
        tdo <= data_out;
    else
        tdo <= 1'b0;

endmodule
