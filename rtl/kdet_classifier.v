// Blob classifier on MUL_LANES multiplier lanes.
// Each lane takes one blob and works through a fixed 48-cycle schedule of
// 16 x 16 products: the central moments folded straight into D2 and T2, then
// Mxy, the squares of T2, D2 and M2 and elong * T2*T2, all summed in two wide
// accumulators, and last the fill and tone products. The report leaves in the
// last cycle, in which the lane may already take its next blob, so MUL_LANES
// lanes classify MUL_LANES blobs every 48 cycles.
module kdet_classifier #(
    parameter MUL_LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         blob_valid,
    output wire         blob_ready,
    input  wire [191:0] blob_record,
    input  wire [15:0]  blob_line,
    input  wire [7:0]   blob_height,
    input  wire         blob_height_limit,
    input  wire         blob_area_limit,
    input  wire         blob_overrun,

    input  wire [7:0]   thr_dark,
    input  wire [7:0]   thr_black,
    input  wire [7:0]   thr_fiber,
    input  wire [7:0]   elong,
    input  wire [7:0]   fill_thr,

    input  wire         report_room,
    output wire         report_reserve,
    output wire         report_push,
    output reg  [63:0]  report_data,
    output wire         report_blocked
);

    // schedule, in issue cycles of the lane
    localparam [5:0] PHASE_MOMENT   = 6'd0;
    localparam [5:0] PHASE_WIDTH    = 6'd10;
    localparam [5:0] PHASE_MXY      = 6'd11;
    localparam [5:0] PHASE_SQUARE_T = 6'd17;
    localparam [5:0] PHASE_SQUARE_D = 6'd23;
    localparam [5:0] PHASE_SQUARE_M = 6'd29;
    localparam [5:0] PHASE_ELONG    = 6'd35;
    localparam [5:0] PHASE_DARK     = 6'd41;
    localparam [5:0] PHASE_BLACK    = 6'd42;
    localparam [5:0] PHASE_FIBER    = 6'd43;
    localparam [5:0] PHASE_FILL     = 6'd44;
    localparam [5:0] PHASE_LAST     = 6'd47;
    localparam [5:0] LATENCY        = 6'd3;

    // The accumulators add in three 32-bit parts, each a cycle behind the
    // part below it, so a value is complete two cycles after its last product.
    localparam [5:0] PHASE_RESULT   = PHASE_ELONG + 6'd5 + LATENCY + 6'd3;

    // operand A sources
    localparam [3:0] A_ZERO   = 4'd0;
    localparam [3:0] A_WIDTH  = 4'd1;
    localparam [3:0] A_AREA   = 4'd2;
    localparam [3:0] A_AREA4  = 4'd3;
    localparam [3:0] A_S0     = 4'd4;
    localparam [3:0] A_S1     = 4'd5;
    localparam [3:0] A_S1X2   = 4'd6;
    localparam [3:0] A_V0     = 4'd7;
    localparam [3:0] A_V1     = 4'd8;
    localparam [3:0] A_V1X2   = 4'd9;
    localparam [3:0] A_SQ0    = 4'd10;
    localparam [3:0] A_SQ1    = 4'd11;
    localparam [3:0] A_SQ2    = 4'd12;
    localparam [3:0] A_ELONG  = 4'd13;
    localparam [3:0] A_FILL   = 4'd14;

    // operand B sources
    localparam [4:0] B_ZERO   = 5'd0;
    localparam [4:0] B_HEIGHT = 5'd1;
    localparam [4:0] B_DARK   = 5'd2;
    localparam [4:0] B_BLACK  = 5'd3;
    localparam [4:0] B_FIBER  = 5'd4;
    localparam [4:0] B_Q0     = 5'd5;
    localparam [4:0] B_Q1     = 5'd6;
    localparam [4:0] B_S0     = 5'd7;
    localparam [4:0] B_S1     = 5'd8;
    localparam [4:0] B_W0     = 5'd9;
    localparam [4:0] B_W1     = 5'd10;
    localparam [4:0] B_V0     = 5'd11;
    localparam [4:0] B_V1     = 5'd12;
    localparam [4:0] B_P0     = 5'd13;
    localparam [4:0] B_P1     = 5'd14;
    localparam [4:0] B_SQ0    = 5'd15;
    localparam [4:0] B_SQ1    = 5'd16;
    localparam [4:0] B_SQ2    = 5'd17;
    localparam [4:0] B_R0     = 5'd18;
    localparam [4:0] B_R1     = 5'd19;
    localparam [4:0] B_R2     = 5'd20;
    localparam [4:0] B_R3     = 5'd21;
    localparam [4:0] B_R4     = 5'd22;
    localparam [4:0] B_R5     = 5'd23;
    localparam [4:0] B_WH     = 5'd24;

    wire [MUL_LANES-1:0] lane_busy;
    wire [MUL_LANES-1:0] lane_last;
    wire [MUL_LANES-1:0] lane_free = ~lane_busy | lane_last;
    wire [MUL_LANES-1:0] lane_grant = lane_free & (~lane_free + 1'b1);
    wire [64*MUL_LANES-1:0] lane_report;

    // blob hand-over, lowest free lane first
    assign blob_ready = report_room & (|lane_free);
    wire accept = blob_valid & blob_ready;

    assign report_reserve = accept;
    assign report_blocked = blob_valid & ~report_room;
    assign report_push = |lane_last;

    // report from the lane in its last cycle
    integer index;
    always @* begin
        report_data = 64'd0;
        for (index = 0; index < MUL_LANES; index = index + 1)
            report_data = report_data | ({64{lane_last[index]}} & lane_report[64*index +: 64]);
    end

    genvar lane;
    generate
        for (lane = 0; lane < MUL_LANES; lane = lane + 1) begin : g_lane

            wire take = accept & lane_grant[lane];

            // lane sequencer
            // The last cycle is decoded a cycle ahead into its own flop, because it
            // reaches the dispatch of every lane and the report queue.
            reg       busy;
            reg [5:0] phase;
            reg       last;

            assign lane_busy[lane] = busy;
            assign lane_last[lane] = last;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    busy <= 1'b0;
                    phase <= 6'd0;
                end else if (take) begin
                    busy <= 1'b1;
                    phase <= 6'd0;
                end else if (busy) begin
                    busy <= ~last;
                    phase <= phase + 6'd1;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    last <= 1'b0;
                else
                    last <= busy & (phase == PHASE_LAST - 6'd1);
            end

            // blob record and class settings
            wire record_clk;
            kdet_clock_gate u_record_gate (
                .clk(clk),
                .enable(take),
                .test_enable(test_mode),
                .gated_clk(record_clk)
            );

            reg [13:0] area;
            reg [20:0] sum_u;
            reg [25:0] sum_uu;
            reg [19:0] sum_v;
            reg [25:0] sum_vv;
            reg [26:0] sum_uv;
            reg [16:0] sum_dark;
            reg [16:0] sum_tone;
            reg [7:0]  x_min;
            reg [7:0]  x_max;
            reg [15:0] line;
            reg [7:0]  height;
            reg        height_limit;
            reg        area_limit;
            reg        overrun;
            reg [7:0]  set_dark;
            reg [7:0]  set_black;
            reg [7:0]  set_fiber;
            reg [7:0]  set_elong;
            reg [7:0]  set_fill;

            always @(posedge record_clk) begin
                area <= blob_record[13:0];
                sum_u <= blob_record[34:14];
                sum_uu <= blob_record[60:35];
                sum_v <= blob_record[80:61];
                sum_vv <= blob_record[106:81];
                sum_uv <= blob_record[133:107];
                sum_dark <= blob_record[150:134];
                sum_tone <= blob_record[167:151];
                x_min <= blob_record[175:168];
                x_max <= blob_record[183:176];
                line <= blob_line;
                height <= blob_height;
                height_limit <= blob_height_limit;
                area_limit <= blob_area_limit;
                overrun <= blob_overrun;
                set_dark <= thr_dark;
                set_black <= thr_black;
                set_fiber <= thr_fiber;
                set_elong <= elong;
                set_fill <= fill_thr;
            end

            wire [8:0] width = {1'b0, x_max} - {1'b0, x_min} + 9'd1;

            reg  [95:0] acc_e;
            reg  [95:0] acc_q;
            reg  [47:0] square;
            reg  [46:0] hold;
            reg  [15:0] width_height;
            reg         dark;
            reg         black;
            reg         fiber;
            wire [31:0] product;

            // operand selection
            reg [3:0] select_a;
            reg [4:0] select_b;

            always @* begin
                select_a = A_ZERO;
                select_b = B_ZERO;
                if (busy) begin
                    case (phase)
                        PHASE_WIDTH:         begin select_a = A_WIDTH; select_b = B_HEIGHT; end
                        PHASE_DARK:          begin select_a = A_AREA;  select_b = B_DARK;   end
                        PHASE_BLACK:         begin select_a = A_AREA;  select_b = B_BLACK;  end
                        PHASE_FIBER:         begin select_a = A_AREA;  select_b = B_FIBER;  end
                        PHASE_MOMENT:        begin select_a = A_AREA4; select_b = B_Q0;     end
                        PHASE_MOMENT + 6'd1: begin select_a = A_AREA4; select_b = B_Q1;     end
                        PHASE_MOMENT + 6'd2: begin select_a = A_S0;    select_b = B_S0;     end
                        PHASE_MOMENT + 6'd3: begin select_a = A_S1X2;  select_b = B_S0;     end
                        PHASE_MOMENT + 6'd4: begin select_a = A_S1;    select_b = B_S1;     end
                        PHASE_MOMENT + 6'd5: begin select_a = A_AREA;  select_b = B_W0;     end
                        PHASE_MOMENT + 6'd6: begin select_a = A_AREA;  select_b = B_W1;     end
                        PHASE_MOMENT + 6'd7: begin select_a = A_V0;    select_b = B_V0;     end
                        PHASE_MOMENT + 6'd8: begin select_a = A_V1X2;  select_b = B_V0;     end
                        PHASE_MOMENT + 6'd9: begin select_a = A_V1;    select_b = B_V1;     end
                        PHASE_MXY:           begin select_a = A_AREA;  select_b = B_P0;     end
                        PHASE_MXY + 6'd1:    begin select_a = A_AREA;  select_b = B_P1;     end
                        PHASE_MXY + 6'd2:    begin select_a = A_V0;    select_b = B_S0;     end
                        PHASE_MXY + 6'd3:    begin select_a = A_V1;    select_b = B_S0;     end
                        PHASE_MXY + 6'd4:    begin select_a = A_S1;    select_b = B_V0;     end
                        PHASE_MXY + 6'd5:    begin select_a = A_S1;    select_b = B_V1;     end
                        PHASE_SQUARE_T, PHASE_SQUARE_D, PHASE_SQUARE_M:
                                             begin select_a = A_SQ0;   select_b = B_SQ0;    end
                        PHASE_SQUARE_T + 6'd1, PHASE_SQUARE_D + 6'd1, PHASE_SQUARE_M + 6'd1:
                                             begin select_a = A_SQ0;   select_b = B_SQ1;    end
                        PHASE_SQUARE_T + 6'd2, PHASE_SQUARE_D + 6'd2, PHASE_SQUARE_M + 6'd2:
                                             begin select_a = A_SQ1;   select_b = B_SQ1;    end
                        PHASE_SQUARE_T + 6'd3, PHASE_SQUARE_D + 6'd3, PHASE_SQUARE_M + 6'd3:
                                             begin select_a = A_SQ0;   select_b = B_SQ2;    end
                        PHASE_SQUARE_T + 6'd4, PHASE_SQUARE_D + 6'd4, PHASE_SQUARE_M + 6'd4:
                                             begin select_a = A_SQ1;   select_b = B_SQ2;    end
                        PHASE_SQUARE_T + 6'd5, PHASE_SQUARE_D + 6'd5, PHASE_SQUARE_M + 6'd5:
                                             begin select_a = A_SQ2;   select_b = B_SQ2;    end
                        PHASE_ELONG:         begin select_a = A_ELONG; select_b = B_R0;     end
                        PHASE_ELONG + 6'd1:  begin select_a = A_ELONG; select_b = B_R1;     end
                        PHASE_ELONG + 6'd2:  begin select_a = A_ELONG; select_b = B_R2;     end
                        PHASE_ELONG + 6'd3:  begin select_a = A_ELONG; select_b = B_R3;     end
                        PHASE_ELONG + 6'd4:  begin select_a = A_ELONG; select_b = B_R4;     end
                        PHASE_ELONG + 6'd5:  begin select_a = A_ELONG; select_b = B_R5;     end
                        PHASE_FILL:          begin select_a = A_FILL;  select_b = B_WH;     end
                        default:             begin select_a = A_ZERO;  select_b = B_ZERO;   end
                    endcase
                end
            end

            reg [15:0] operand_a;
            reg [15:0] operand_b;

            always @* begin
                case (select_a)
                    A_WIDTH: operand_a = {7'd0, width};
                    A_AREA:  operand_a = {2'd0, area};
                    A_AREA4: operand_a = {area, 2'd0};
                    A_S0:    operand_a = sum_u[15:0];
                    A_S1:    operand_a = {11'd0, sum_u[20:16]};
                    A_S1X2:  operand_a = {10'd0, sum_u[20:16], 1'b0};
                    A_V0:    operand_a = sum_v[15:0];
                    A_V1:    operand_a = {12'd0, sum_v[19:16]};
                    A_V1X2:  operand_a = {11'd0, sum_v[19:16], 1'b0};
                    A_SQ0:   operand_a = square[15:0];
                    A_SQ1:   operand_a = square[31:16];
                    A_SQ2:   operand_a = square[47:32];
                    A_ELONG: operand_a = {8'd0, set_elong};
                    A_FILL:  operand_a = {8'd0, set_fill};
                    default: operand_a = 16'd0;
                endcase
            end

            always @* begin
                case (select_b)
                    B_HEIGHT: operand_b = {8'd0, height};
                    B_DARK:   operand_b = {8'd0, set_dark};
                    B_BLACK:  operand_b = {8'd0, set_black};
                    B_FIBER:  operand_b = {8'd0, set_fiber};
                    B_Q0:     operand_b = sum_uu[15:0];
                    B_Q1:     operand_b = {6'd0, sum_uu[25:16]};
                    B_S0:     operand_b = sum_u[15:0];
                    B_S1:     operand_b = {11'd0, sum_u[20:16]};
                    B_W0:     operand_b = sum_vv[15:0];
                    B_W1:     operand_b = {6'd0, sum_vv[25:16]};
                    B_V0:     operand_b = sum_v[15:0];
                    B_V1:     operand_b = {12'd0, sum_v[19:16]};
                    B_P0:     operand_b = sum_uv[15:0];
                    B_P1:     operand_b = {5'd0, sum_uv[26:16]};
                    B_SQ0:    operand_b = square[15:0];
                    B_SQ1:    operand_b = square[31:16];
                    B_SQ2:    operand_b = square[47:32];
                    B_R0:     operand_b = acc_q[15:0];
                    B_R1:     operand_b = acc_q[31:16];
                    B_R2:     operand_b = acc_q[47:32];
                    B_R3:     operand_b = acc_q[63:48];
                    B_R4:     operand_b = acc_q[79:64];
                    B_R5:     operand_b = acc_q[95:80];
                    B_WH:     operand_b = width_height;
                    default:  operand_b = 16'd0;
                endcase
            end

            kdet_mul_lane u_mul (
                .clk(clk),
                .operand_a(operand_a),
                .operand_b(operand_b),
                .product(product)
            );

            // accumulate controls, decoded a cycle ahead by the issue cycle of
            // the product that reaches the lane output next
            wire [5:0] arrival = phase + 6'd1 - LATENCY;

            reg       next_e_enable;
            reg       e_enable;
            reg       next_e_load;
            reg       e_load;
            reg       next_e_subtract;
            reg       e_subtract;
            reg       next_q_enable;
            reg       q_enable;
            reg       next_q_load;
            reg       q_load;
            reg       next_q_subtract;
            reg       q_subtract;
            reg [2:0] next_limb;
            reg [2:0] limb;
            reg       next_twice;
            reg       twice;

            always @* begin
                next_e_enable = 1'b0;
                next_e_load = 1'b0;
                next_e_subtract = 1'b0;
                next_q_enable = 1'b0;
                next_q_load = 1'b0;
                next_q_subtract = 1'b0;
                next_limb = 3'd0;
                next_twice = 1'b0;
                if (busy & ~last) begin
                    case (arrival)
                        PHASE_MOMENT:        begin next_e_enable = 1'b1; next_q_enable = 1'b1; next_e_load = 1'b1; next_q_load = 1'b1; end
                        PHASE_MOMENT + 6'd1: begin next_e_enable = 1'b1; next_q_enable = 1'b1; next_limb = 3'd1; end
                        PHASE_MOMENT + 6'd2: begin next_e_enable = 1'b1; next_q_enable = 1'b1; next_e_subtract = 1'b1; next_q_subtract = 1'b1; end
                        PHASE_MOMENT + 6'd3: begin next_e_enable = 1'b1; next_q_enable = 1'b1; next_e_subtract = 1'b1; next_q_subtract = 1'b1; next_limb = 3'd1; end
                        PHASE_MOMENT + 6'd4: begin next_e_enable = 1'b1; next_q_enable = 1'b1; next_e_subtract = 1'b1; next_q_subtract = 1'b1; next_limb = 3'd2; end
                        PHASE_MOMENT + 6'd5: begin next_e_enable = 1'b1; next_q_enable = 1'b1; next_e_subtract = 1'b1; end
                        PHASE_MOMENT + 6'd6: begin next_e_enable = 1'b1; next_q_enable = 1'b1; next_e_subtract = 1'b1; next_limb = 3'd1; end
                        PHASE_MOMENT + 6'd7: begin next_e_enable = 1'b1; next_q_enable = 1'b1; next_q_subtract = 1'b1; end
                        PHASE_MOMENT + 6'd8: begin next_e_enable = 1'b1; next_q_enable = 1'b1; next_q_subtract = 1'b1; next_limb = 3'd1; end
                        PHASE_MOMENT + 6'd9: begin next_e_enable = 1'b1; next_q_enable = 1'b1; next_q_subtract = 1'b1; next_limb = 3'd2; end
                        PHASE_MXY:           begin next_e_enable = 1'b1; next_e_load = 1'b1; end
                        PHASE_MXY + 6'd1:    begin next_e_enable = 1'b1; next_limb = 3'd1; end
                        PHASE_MXY + 6'd2:    begin next_e_enable = 1'b1; next_e_subtract = 1'b1; end
                        PHASE_MXY + 6'd3:    begin next_e_enable = 1'b1; next_e_subtract = 1'b1; next_limb = 3'd1; end
                        PHASE_MXY + 6'd4:    begin next_e_enable = 1'b1; next_e_subtract = 1'b1; next_limb = 3'd1; end
                        PHASE_MXY + 6'd5:    begin next_e_enable = 1'b1; next_e_subtract = 1'b1; next_limb = 3'd2; end
                        PHASE_SQUARE_T:      begin next_q_enable = 1'b1; next_q_load = 1'b1; end
                        PHASE_SQUARE_T + 6'd1: begin next_q_enable = 1'b1; next_limb = 3'd1; next_twice = 1'b1; end
                        PHASE_SQUARE_T + 6'd2: begin next_q_enable = 1'b1; next_limb = 3'd2; end
                        PHASE_SQUARE_T + 6'd3: begin next_q_enable = 1'b1; next_limb = 3'd2; next_twice = 1'b1; end
                        PHASE_SQUARE_T + 6'd4: begin next_q_enable = 1'b1; next_limb = 3'd3; next_twice = 1'b1; end
                        PHASE_SQUARE_T + 6'd5: begin next_q_enable = 1'b1; next_limb = 3'd4; end
                        PHASE_SQUARE_D:      begin next_e_enable = 1'b1; next_e_load = 1'b1; end
                        PHASE_SQUARE_D + 6'd1, PHASE_SQUARE_M + 6'd1: begin next_e_enable = 1'b1; next_limb = 3'd1; next_twice = 1'b1; end
                        PHASE_SQUARE_D + 6'd2, PHASE_SQUARE_M + 6'd2: begin next_e_enable = 1'b1; next_limb = 3'd2; end
                        PHASE_SQUARE_D + 6'd3, PHASE_SQUARE_M + 6'd3: begin next_e_enable = 1'b1; next_limb = 3'd2; next_twice = 1'b1; end
                        PHASE_SQUARE_D + 6'd4, PHASE_SQUARE_M + 6'd4: begin next_e_enable = 1'b1; next_limb = 3'd3; next_twice = 1'b1; end
                        PHASE_SQUARE_D + 6'd5, PHASE_SQUARE_M + 6'd5: begin next_e_enable = 1'b1; next_limb = 3'd4; end
                        PHASE_SQUARE_M:      begin next_e_enable = 1'b1; end
                        PHASE_ELONG:         begin next_e_enable = 1'b1; next_e_subtract = 1'b1; end
                        PHASE_ELONG + 6'd1:  begin next_e_enable = 1'b1; next_e_subtract = 1'b1; next_limb = 3'd1; end
                        PHASE_ELONG + 6'd2:  begin next_e_enable = 1'b1; next_e_subtract = 1'b1; next_limb = 3'd2; end
                        PHASE_ELONG + 6'd3:  begin next_e_enable = 1'b1; next_e_subtract = 1'b1; next_limb = 3'd3; end
                        PHASE_ELONG + 6'd4:  begin next_e_enable = 1'b1; next_e_subtract = 1'b1; next_limb = 3'd4; end
                        PHASE_ELONG + 6'd5:  begin next_e_enable = 1'b1; next_e_subtract = 1'b1; next_limb = 3'd5; end
                        default:             begin next_e_enable = 1'b0; end
                    endcase
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    e_enable <= 1'b0;
                    e_load <= 1'b0;
                    e_subtract <= 1'b0;
                    q_enable <= 1'b0;
                    q_load <= 1'b0;
                    q_subtract <= 1'b0;
                    limb <= 3'd0;
                    twice <= 1'b0;
                end else begin
                    e_enable <= next_e_enable;
                    e_load <= next_e_load;
                    e_subtract <= next_e_subtract;
                    q_enable <= next_q_enable;
                    q_load <= next_q_load;
                    q_subtract <= next_q_subtract;
                    limb <= next_limb;
                    twice <= next_twice;
                end
            end

            // products and controls for the upper accumulator parts
            reg [31:0] product_stage1;
            reg [31:0] product_stage2;
            reg [9:0]  control_stage1;
            reg [9:0]  control_stage2;
            reg        e_carry1;
            reg        e_carry2;
            reg        q_carry1;
            reg        q_carry2;

            wire [9:0] control_stage0 = {e_enable, e_load, e_subtract, q_enable, q_load, q_subtract, limb, twice};

            always @(posedge clk) begin
                product_stage1 <= product;
                product_stage2 <= product_stage1;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    control_stage1 <= 10'd0;
                    control_stage2 <= 10'd0;
                end else begin
                    control_stage1 <= control_stage0;
                    control_stage2 <= control_stage1;
                end
            end

            wire [2:0]  e_carry_out;
            wire [2:0]  q_carry_out;

            genvar part;
            for (part = 0; part < 3; part = part + 1) begin : g_part
                wire [31:0] part_product = (part == 0) ? product : (part == 1) ? product_stage1 : product_stage2;
                wire [9:0]  part_control = (part == 0) ? control_stage0 : (part == 1) ? control_stage1 : control_stage2;
                wire        part_twice = part_control[0];
                wire [2:0]  part_limb = part_control[3:1];
                wire        part_q_subtract = part_control[4];
                wire        part_q_load = part_control[5];
                wire        part_q_enable = part_control[6];
                wire        part_e_subtract = part_control[7];
                wire        part_e_load = part_control[8];
                wire        part_e_enable = part_control[9];

                // product placed at its limb, doubled for the cross terms of a square
                wire [32:0] scaled = part_twice ? {part_product, 1'b0} : {1'b0, part_product};
                wire [95:0] placed = {63'd0, scaled} << {part_limb, 4'd0};
                wire [31:0] slice = placed[32*part +: 32];

                wire e_carry_in = (part == 0) ? part_e_subtract : (part == 1) ? e_carry1 : e_carry2;
                wire q_carry_in = (part == 0) ? part_q_subtract : (part == 1) ? q_carry1 : q_carry2;

                wire [31:0] e_base = part_e_load ? 32'd0 : acc_e[32*part +: 32];
                wire [32:0] e_part_sum = {1'b0, e_base} + {1'b0, slice ^ {32{part_e_subtract}}} + {32'd0, e_carry_in};
                wire [31:0] q_base = part_q_load ? 32'd0 : acc_q[32*part +: 32];
                wire [32:0] q_part_sum = {1'b0, q_base} + {1'b0, slice ^ {32{part_q_subtract}}} + {32'd0, q_carry_in};

                assign e_carry_out[part] = part_e_enable & e_part_sum[32];
                assign q_carry_out[part] = part_q_enable & q_part_sum[32];

                wire e_clk;
                kdet_clock_gate u_e_gate (
                    .clk(clk),
                    .enable(part_e_enable),
                    .test_enable(test_mode),
                    .gated_clk(e_clk)
                );

                always @(posedge e_clk) begin
                    acc_e[32*part +: 32] <= e_part_sum[31:0];
                end

                wire q_clk;
                kdet_clock_gate u_q_gate (
                    .clk(clk),
                    .enable(part_q_enable),
                    .test_enable(test_mode),
                    .gated_clk(q_clk)
                );

                always @(posedge q_clk) begin
                    acc_q[32*part +: 32] <= q_part_sum[31:0];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    e_carry1 <= 1'b0;
                    e_carry2 <= 1'b0;
                    q_carry1 <= 1'b0;
                    q_carry2 <= 1'b0;
                end else begin
                    e_carry1 <= e_carry_out[0];
                    e_carry2 <= e_carry_out[1];
                    q_carry1 <= q_carry_out[0];
                    q_carry2 <= q_carry_out[1];
                end
            end

            // magnitudes for the squares
            // D2, T2 and Mxy stay far below 2^43, so the two lower parts of an
            // accumulator already hold them with bit 47 as the sign.
            wire [42:0] e_magnitude = acc_e[47] ? (43'd0 - acc_e[42:0]) : acc_e[42:0];
            wire [42:0] t_magnitude = acc_q[47] ? (43'd0 - acc_q[42:0]) : acc_q[42:0];

            wire capture_t = busy & (phase == PHASE_MXY + LATENCY);
            wire capture_d = busy & (phase == PHASE_SQUARE_D - 6'd1);
            wire capture_m = busy & (phase == PHASE_SQUARE_M - 6'd1);

            // The square operand holds |T2|, then 16*|D2|, then 32*|Mxy|, so
            // every square comes out scaled as the elongation test needs.
            wire square_clk;
            kdet_clock_gate u_square_gate (
                .clk(clk),
                .enable(capture_t | capture_d | capture_m),
                .test_enable(test_mode),
                .gated_clk(square_clk)
            );

            always @(posedge square_clk) begin
                if (capture_t) begin
                    square <= {5'd0, t_magnitude};
                    hold <= {e_magnitude, 4'd0};
                end else begin
                    square <= {1'b0, hold};
                    hold <= {1'b0, e_magnitude[40:0], 5'd0};
                end
            end

            // width times height for the fill test
            wire width_clk;
            kdet_clock_gate u_width_gate (
                .clk(clk),
                .enable(busy & (phase == PHASE_WIDTH + LATENCY)),
                .test_enable(test_mode),
                .gated_clk(width_clk)
            );

            always @(posedge width_clk) begin
                width_height <= product[15:0];
            end

            // tone flags
            always @(posedge clk) begin
                if (busy & (phase == PHASE_DARK + LATENCY))
                    dark <= {sum_dark, 5'd0} >= product[21:0];
                if (busy & (phase == PHASE_BLACK + LATENCY))
                    black <= {sum_dark, 5'd0} >= product[21:0];
                if (busy & (phase == PHASE_FIBER + LATENCY))
                    fiber <= {sum_tone, 5'd0} >= product[21:0];
            end

            // elongation test, once the last elong product is in
            reg elongated;

            always @(posedge clk) begin
                if (busy & (phase == PHASE_RESULT))
                    elongated <= ~acc_e[95] & (|acc_e[94:0]);
            end

            // class and report, formed in the last cycle
            wire truncated = height_limit | area_limit;
            wire fill_ok = (x_max < x_min) | ({area, 8'd0} >= product[23:0]);
            wire encased = black & ~elongated & fill_ok;
            wire dead = dark & ~fiber;

            wire [1:0] class_code = truncated ? 2'd3 : encased ? 2'd2 : dead ? 2'd1 : 2'd0;
            wire [4:0] flags = truncated ? 5'd0 : {elongated, dark, black, fiber, fill_ok};

            assign lane_report[64*lane +: 64] = {class_code, flags, height_limit, area_limit, overrun,
                                                 line, area, x_min, x_max, height};

        end
    endgenerate

endmodule
