// Defect score, seed and grow flags, and the defect map port
// Three stages form the darkness and the two deviations, their weighted sum,
// and the saturated score with its thresholds. The first two profile lines
// after a core reset leave as zero words and are background for labeling.
module kdet_fusion (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        reg_valid,
    input  wire        reg_sol,
    input  wire [8:0]  reg_column,
    input  wire [15:0] reg_height,
    input  wire [7:0]  reg_red,
    input  wire [7:0]  reg_green,
    input  wire [7:0]  reg_blue,
    input  wire [7:0]  reg_elongation,
    input  wire [7:0]  reg_angle,

    input  wire [7:0]  ref_e,
    input  wire [7:0]  ref_a,
    input  wire [15:0] ref_h,
    input  wire [3:0]  hshift,
    input  wire [7:0]  weight_dark,
    input  wire [7:0]  weight_tracheid,
    input  wire [7:0]  weight_profile,
    input  wire [11:0] grow_thr,
    input  wire [11:0] seed_thr,

    output reg         map_valid,
    output reg         map_sol,
    output reg  [15:0] map_data,

    output reg         pix_valid,
    output reg         pix_sol,
    output reg  [8:0]  pix_column,
    output reg         pix_grow,
    output reg         pix_seed,
    output reg  [2:0]  pix_dark,
    output reg  [2:0]  pix_tone,

    output wire        load_threshold,
    output wire        sol_busy
);

    // lines since reset, saturating at three
    reg [1:0] lines_started;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lines_started <= 2'd0;
        else if (reg_valid & reg_sol & (lines_started != 2'd3))
            lines_started <= lines_started + 2'd1;
    end

    wire cold = reg_sol ? (lines_started < 2'd2) : (lines_started <= 2'd2);

    // darkness and deviations
    wire [9:0]  tone_sum = {2'b00, reg_red} + {1'b0, reg_green, 1'b0} + {2'b00, reg_blue};
    wire [7:0]  dark = 8'd255 - tone_sum[9:2];
    wire [7:0]  elongation_dev = (reg_elongation >= ref_e) ? reg_elongation - ref_e : ref_e - reg_elongation;
    wire [7:0]  angle_dev = (reg_angle >= ref_a) ? reg_angle - ref_a : ref_a - reg_angle;
    wire [8:0]  tracheid_sum = {1'b0, elongation_dev} + {1'b0, angle_dev};
    wire [7:0]  tone = tracheid_sum[8] ? 8'd255 : tracheid_sum[7:0];
    wire [15:0] height_dev = (reg_height >= ref_h) ? reg_height - ref_h : ref_h - reg_height;
    wire [15:0] height_shifted = height_dev >> hshift;
    wire [7:0]  profile = (height_shifted[15:8] != 8'd0) ? 8'd255 : height_shifted[7:0];

    reg       f1_valid;
    reg       f1_sol;
    reg [8:0] f1_column;
    reg       f1_cold;
    reg [7:0] f1_dark;
    reg [7:0] f1_tone;
    reg [7:0] f1_profile;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            f1_valid <= 1'b0;
        else
            f1_valid <= reg_valid;
    end

    always @(posedge clk) begin
        f1_sol <= reg_sol;
        f1_column <= reg_column;
        f1_cold <= cold;
        f1_dark <= dark;
        f1_tone <= tone;
        f1_profile <= profile;
    end

    // weighted sum
    wire [15:0] dark_term = f1_dark * weight_dark;
    wire [15:0] tone_term = f1_tone * weight_tracheid;
    wire [15:0] profile_term = f1_profile * weight_profile;
    wire [17:0] weighted = {2'b00, dark_term} + {2'b00, tone_term} + {2'b00, profile_term};

    reg        f2_valid;
    reg        f2_sol;
    reg [8:0]  f2_column;
    reg        f2_cold;
    reg [2:0]  f2_dark;
    reg [2:0]  f2_tone;
    reg [17:0] f2_weighted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            f2_valid <= 1'b0;
        else
            f2_valid <= f1_valid;
    end

    always @(posedge clk) begin
        f2_sol <= f1_sol;
        f2_column <= f1_column;
        f2_cold <= f1_cold;
        f2_dark <= f1_dark[7:5];
        f2_tone <= f1_tone[7:5];
        f2_weighted <= weighted;
    end

    // score and thresholds
    wire [11:0] score = (f2_weighted[17:16] != 2'b00) ? 12'hFFF : f2_weighted[15:4];
    wire        grow = (score >= grow_thr);
    wire        seed = grow & (score >= seed_thr);

    reg        f3_valid;
    reg        f3_sol;
    reg [8:0]  f3_column;
    reg        f3_cold;
    reg [2:0]  f3_dark;
    reg [2:0]  f3_tone;
    reg [11:0] f3_score;
    reg        f3_grow;
    reg        f3_seed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            f3_valid <= 1'b0;
        else
            f3_valid <= f2_valid;
    end

    always @(posedge clk) begin
        f3_sol <= f2_sol;
        f3_column <= f2_column;
        f3_cold <= f2_cold;
        f3_dark <= f2_dark;
        f3_tone <= f2_tone;
        f3_score <= score;
        f3_grow <= grow;
        f3_seed <= seed;
    end

    // map port and pixel stream
    // Between words and on the first two lines the map data is held at zero.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_valid <= 1'b0;
            map_sol <= 1'b0;
            map_data <= 16'd0;
            pix_valid <= 1'b0;
            pix_sol <= 1'b0;
            pix_grow <= 1'b0;
            pix_seed <= 1'b0;
        end else begin
            map_valid <= f3_valid;
            map_sol <= f3_valid & f3_sol;
            map_data <= (f3_valid & ~f3_cold) ? {f3_seed, f3_grow, 2'b00, f3_score} : 16'd0;
            pix_valid <= f3_valid;
            pix_sol <= f3_valid & f3_sol;
            pix_grow <= f3_valid & f3_grow & ~f3_cold;
            pix_seed <= f3_valid & f3_seed & ~f3_cold;
        end
    end

    always @(posedge clk) begin
        pix_column <= f3_column;
        pix_dark <= f3_cold ? 3'd0 : f3_dark;
        pix_tone <= f3_cold ? 3'd0 : f3_tone;
    end

    assign load_threshold = f1_valid & f1_sol;
    assign sol_busy = load_threshold;

endmodule
