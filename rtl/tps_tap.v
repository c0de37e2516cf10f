module tps_tap #(
    parameter [3:0]  IDCODE_VERSION = 4'd1,
    parameter [15:0] IDCODE_PART = 16'hA5C5,
    parameter [10:0] IDCODE_MANUFACTURER = 11'h000
) (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    input  wire        test_mode,
    input  wire        bist_done,
    input  wire        bist_aborted,
    input  wire        bist_busy,
    input  wire        error_flag,
    input  wire [10:0] bist_fail,
    input  wire [87:0] bist_fail_addr,
    output wire        tap_start,
    output wire [10:0] tap_mask
);

    localparam TEST_LOGIC_RESET = 4'd0;
    localparam RUN_TEST_IDLE = 4'd1;
    localparam SELECT_DR = 4'd2;
    localparam CAPTURE_DR = 4'd3;
    localparam SHIFT_DR = 4'd4;
    localparam EXIT1_DR = 4'd5;
    localparam PAUSE_DR = 4'd6;
    localparam EXIT2_DR = 4'd7;
    localparam UPDATE_DR = 4'd8;
    localparam SELECT_IR = 4'd9;
    localparam CAPTURE_IR = 4'd10;
    localparam SHIFT_IR = 4'd11;
    localparam EXIT1_IR = 4'd12;
    localparam PAUSE_IR = 4'd13;
    localparam EXIT2_IR = 4'd14;
    localparam UPDATE_IR = 4'd15;

    localparam IDCODE = 4'b0001;
    localparam TEST_MODE = 4'b0010;
    localparam RESULT = 4'b0011;
    localparam STATUS = 4'b0100;

    localparam [31:0] IDCODE_VALUE = {IDCODE_VERSION, IDCODE_PART, IDCODE_MANUFACTURER, 1'b1};
    localparam [11:0] TEST_MODE_RESET = 12'hFFE;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  ir_shift;
    reg  [3:0]  instruction;
    reg  [98:0] dr_shift;
    reg  [11:0] test_reg;
    reg         test_done;
    wire [3:0]  status_sync;
    wire        done_sync;
    wire [98:0] result;

    genvar m;

    // controller
    always @(*) begin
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
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // instruction register
    // The shift stage moves on the rising edge of tck. The instruction is
    // loaded on the falling edge in Update-IR, and set to IDCODE on the
    // falling edge in Test-Logic-Reset, as IEEE 1149.1 requires.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'd0;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // core status into tck
    tps_sync #(
        .WIDTH (4)
    ) u_status_sync (
        .clk      (tck),
        .async_in ({error_flag, bist_busy, bist_aborted, bist_done}),
        .sync_out (status_sync)
    );

    assign done_sync = status_sync[0];

    generate
        for (m = 0; m < 11; m = m + 1) begin : gen_result
            assign result[9*m+8:9*m] = {bist_fail[m], bist_fail_addr[8*m+7:8*m]};
        end
    endgenerate

    // data registers
    // result and aborted are taken only once done has crossed, because they
    // are static from then on and need no synchronizer.
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 99'd0;
        end else if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:    dr_shift <= {67'd0, IDCODE_VALUE};
                TEST_MODE: dr_shift <= {87'd0, test_reg};
                RESULT:    dr_shift <= test_done ? result : 99'd0;
                STATUS:    dr_shift <= {95'd0, status_sync[3:2], status_sync[1] && test_done, test_done};
                default:   dr_shift <= 99'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:    dr_shift <= {67'd0, tdi, dr_shift[31:1]};
                TEST_MODE: dr_shift <= {87'd0, tdi, dr_shift[11:1]};
                RESULT:    dr_shift <= {tdi, dr_shift[98:1]};
                STATUS:    dr_shift <= {95'd0, tdi, dr_shift[3:1]};
                default:   dr_shift <= {98'd0, tdi};
            endcase
        end
    end

    // test mode register and done
    // Written on the falling edge of tck in Update-DR, like the parallel
    // output of any IEEE 1149.1 data register, so that start is in force
    // while tck stays low after that edge.
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            test_reg <= TEST_MODE_RESET;
            test_done <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            test_reg <= TEST_MODE_RESET;
            test_done <= 1'b0;
        end else if ((state == UPDATE_DR) && (instruction == TEST_MODE)) begin
            test_reg <= dr_shift[11:0];
            if (dr_shift[0]) begin
                test_done <= 1'b0;
            end
        end else if (test_reg[0] && done_sync) begin
            test_reg[0] <= 1'b0;
            test_done <= 1'b1;
        end
    end

    // tdo
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

    // scan test holds the core side at reset values
    assign tap_start = test_mode ? 1'b0 : test_reg[0];
    assign tap_mask = test_mode ? TEST_MODE_RESET[11:1] : test_reg[11:1];

endmodule
