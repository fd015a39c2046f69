// Line delays, column shift and gains
// RGB is delayed by two lines through u_rgb_line0 and u_rgb_line1, tracheid by
// one line through u_trc_line. Each step reads first and writes one cycle
// later, and the writes into u_rgb_line1 and u_trc_line wait ten steps, so a
// read with a shift down to -8 finds the older line. Back-to-back steps of very
// short lines can read the address that the previous step is writing, and that
// read is then taken from the write data instead of the macro.
module kdet_registration (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        step_valid,
    input  wire        step_sol,
    input  wire [8:0]  step_column,
    input  wire [15:0] step_height,
    input  wire [23:0] step_rgb,
    input  wire [15:0] step_trc,

    input  wire [4:0]  shift_rgb,
    input  wire [4:0]  shift_trc,
    input  wire [7:0]  gain_red,
    input  wire [7:0]  gain_green,
    input  wire [7:0]  gain_blue,
    input  wire [7:0]  gain_elongation,
    input  wire [7:0]  gain_angle,

    output reg         reg_valid,
    output reg         reg_sol,
    output reg  [8:0]  reg_column,
    output reg  [15:0] reg_height,
    output reg  [7:0]  reg_red,
    output reg  [7:0]  reg_green,
    output reg  [7:0]  reg_blue,
    output reg  [7:0]  reg_elongation,
    output reg  [7:0]  reg_angle,

    output wire        load_gain,
    output wire        load_deviation,
    output wire        load_weight,
    output wire        sol_busy
);

    localparam WRITE_DELAY = 10;

    reg        a_valid;
    reg        m_valid;
    reg        c_valid;

    // shifted read addresses
    wire [10:0] rgb_sum = {2'b00, step_column} + {{6{shift_rgb[4]}}, shift_rgb};
    wire [10:0] trc_sum = {2'b00, step_column} + {{6{shift_trc[4]}}, shift_trc};
    wire        rgb_inside = (rgb_sum[10:9] == 2'b00);
    wire        trc_inside = (trc_sum[10:9] == 2'b00);

    // delayed writes, ten steps deep
    // Address and tracheid data shift in with each step. The RGB word for
    // u_rgb_line1 is the u_rgb_line0 read of that step, which shifts in three
    // cycles later, so its tap moves by the steps still in flight.
    reg  [WRITE_DELAY-1:0] pending_valid;
    reg  [8:0]  pending_address [0:WRITE_DELAY-1];
    reg  [15:0] pending_trc [0:WRITE_DELAY-1];
    reg  [23:0] pending_rgb [0:WRITE_DELAY-1];
    wire [1:0]  in_flight = {1'b0, a_valid} + {1'b0, m_valid} + {1'b0, c_valid};
    wire [23:0] oldest_rgb = (in_flight == 2'd0) ? pending_rgb[WRITE_DELAY-1] :
                             (in_flight == 2'd1) ? pending_rgb[WRITE_DELAY-2] :
                             (in_flight == 2'd2) ? pending_rgb[WRITE_DELAY-3] : pending_rgb[WRITE_DELAY-4];

    // address stage
    reg        a_sol;
    reg [8:0]  a_column;
    reg [15:0] a_height;
    reg [23:0] a_rgb;
    reg        a_rgb_inside;
    reg        a_trc_inside;
    reg        a_write_enable;
    reg [8:0]  a_write_address;
    reg [23:0] a_write_rgb;
    reg [15:0] a_write_trc;
    reg        a_forward_line0;
    reg        a_forward_rgb;
    reg        a_forward_trc;
    reg        rgb0_read_enable;
    reg        rgb1_read_enable;
    reg [8:0]  rgb1_read_address;
    reg        trc_read_enable;
    reg [8:0]  trc_read_address;

    // A read of the address that the step before is about to write takes
    // that step's data, because both reach the macro in the same cycle.
    wire same_line0 = a_valid & (step_column == a_column);
    wire same_rgb = a_write_enable & rgb_inside & (rgb_sum[8:0] == a_write_address);
    wire same_trc = a_write_enable & trc_inside & (trc_sum[8:0] == a_write_address);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_write_enable <= 1'b0;
            a_forward_line0 <= 1'b0;
            a_forward_rgb <= 1'b0;
            a_forward_trc <= 1'b0;
            rgb0_read_enable <= 1'b0;
            rgb1_read_enable <= 1'b0;
            trc_read_enable <= 1'b0;
            pending_valid <= {WRITE_DELAY{1'b0}};
        end else begin
            a_valid <= step_valid;
            a_write_enable <= step_valid & pending_valid[WRITE_DELAY-1];
            a_forward_line0 <= step_valid & same_line0;
            a_forward_rgb <= step_valid & same_rgb;
            a_forward_trc <= step_valid & same_trc;
            rgb0_read_enable <= step_valid & ~same_line0;
            rgb1_read_enable <= step_valid & rgb_inside & ~same_rgb;
            trc_read_enable <= step_valid & trc_inside & ~same_trc;
            if (step_valid)
                pending_valid <= {pending_valid[WRITE_DELAY-2:0], 1'b1};
        end
    end

    always @(posedge clk) begin
        a_sol <= step_sol;
        a_column <= step_column;
        a_height <= step_height;
        a_rgb <= step_rgb;
        a_rgb_inside <= rgb_inside;
        a_trc_inside <= trc_inside;
        a_write_address <= pending_address[WRITE_DELAY-1];
        a_write_rgb <= oldest_rgb;
        a_write_trc <= pending_trc[WRITE_DELAY-1];
        rgb1_read_address <= rgb_sum[8:0];
        trc_read_address <= trc_sum[8:0];
    end

    // macro stage, where the writes of the step are made
    reg        m_sol;
    reg [8:0]  m_column;
    reg [15:0] m_height;
    reg [23:0] m_rgb;
    reg        m_rgb_inside;
    reg        m_trc_inside;
    reg        m_write_enable;
    reg [8:0]  m_write_address;
    reg [23:0] m_write_rgb;
    reg [15:0] m_write_trc;
    reg        m_forward_line0;
    reg        m_forward_rgb;
    reg        m_forward_trc;
    reg [23:0] m_forward_line0_data;
    reg [23:0] m_forward_rgb_data;
    reg [15:0] m_forward_trc_data;

    // capture stage
    reg        c_sol;
    reg [8:0]  c_column;
    reg [15:0] c_height;
    reg        c_rgb_inside;
    reg        c_trc_inside;
    reg        c_forward_line0;
    reg        c_forward_rgb;
    reg        c_forward_trc;
    reg [23:0] c_forward_line0_data;
    reg [23:0] c_forward_rgb_data;
    reg [15:0] c_forward_trc_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
            m_write_enable <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            m_valid <= a_valid;
            m_write_enable <= a_write_enable;
            c_valid <= m_valid;
        end
    end

    always @(posedge clk) begin
        m_sol <= a_sol;
        m_column <= a_column;
        m_height <= a_height;
        m_rgb <= a_rgb;
        m_rgb_inside <= a_rgb_inside;
        m_trc_inside <= a_trc_inside;
        m_write_address <= a_write_address;
        m_write_rgb <= a_write_rgb;
        m_write_trc <= a_write_trc;
        m_forward_line0 <= a_forward_line0;
        m_forward_rgb <= a_forward_rgb;
        m_forward_trc <= a_forward_trc;
        m_forward_line0_data <= m_rgb;
        m_forward_rgb_data <= m_write_rgb;
        m_forward_trc_data <= m_write_trc;
        c_sol <= m_sol;
        c_column <= m_column;
        c_height <= m_height;
        c_rgb_inside <= m_rgb_inside;
        c_trc_inside <= m_trc_inside;
        c_forward_line0 <= m_forward_line0;
        c_forward_rgb <= m_forward_rgb;
        c_forward_trc <= m_forward_trc;
        c_forward_line0_data <= m_forward_line0_data;
        c_forward_rgb_data <= m_forward_rgb_data;
        c_forward_trc_data <= m_forward_trc_data;
    end

    // line memories
    wire [31:0] rgb0_read_data;
    wire [31:0] rgb1_read_data;
    wire [15:0] trc_read_data;
    wire [31:0] rgb0_unused;
    wire [31:0] rgb1_unused;
    wire [15:0] trc_unused;

    kdet_sram_2p #(
        .ADDR_WIDTH(9),
        .DATA_WIDTH(32)
    ) u_rgb_line0 (
        .clk(clk),
        .a_enable(rgb0_read_enable),
        .a_write(1'b0),
        .a_address(a_column),
        .a_write_data(32'd0),
        .a_read_data(rgb0_read_data),
        .b_enable(m_valid),
        .b_write(1'b1),
        .b_address(m_column),
        .b_write_data({8'd0, m_rgb}),
        .b_read_data(rgb0_unused)
    );

    kdet_sram_2p #(
        .ADDR_WIDTH(9),
        .DATA_WIDTH(32)
    ) u_rgb_line1 (
        .clk(clk),
        .a_enable(rgb1_read_enable),
        .a_write(1'b0),
        .a_address(rgb1_read_address),
        .a_write_data(32'd0),
        .a_read_data(rgb1_read_data),
        .b_enable(m_write_enable),
        .b_write(1'b1),
        .b_address(m_write_address),
        .b_write_data({8'd0, m_write_rgb}),
        .b_read_data(rgb1_unused)
    );

    kdet_sram_2p #(
        .ADDR_WIDTH(9),
        .DATA_WIDTH(16)
    ) u_trc_line (
        .clk(clk),
        .a_enable(trc_read_enable),
        .a_write(1'b0),
        .a_address(trc_read_address),
        .a_write_data(16'd0),
        .a_read_data(trc_read_data),
        .b_enable(m_write_enable),
        .b_write(1'b1),
        .b_address(m_write_address),
        .b_write_data(m_write_trc),
        .b_read_data(trc_unused)
    );

    // read results
    wire [23:0] line0_value = c_forward_line0 ? c_forward_line0_data : rgb0_read_data[23:0];
    wire [23:0] rgb_read = c_forward_rgb ? c_forward_rgb_data : rgb1_read_data[23:0];
    wire [15:0] trc_read = c_forward_trc ? c_forward_trc_data : trc_read_data;
    wire [23:0] rgb_value = c_rgb_inside ? rgb_read : 24'd0;
    wire [15:0] trc_value = c_trc_inside ? trc_read : 16'd0;

    // delayed write shift registers
    wire pending_clk;
    wire rgb_clk;
    integer index;

    kdet_clock_gate u_pending_gate (
        .clk(clk),
        .enable(step_valid),
        .test_enable(test_mode),
        .gated_clk(pending_clk)
    );

    kdet_clock_gate u_rgb_gate (
        .clk(clk),
        .enable(c_valid),
        .test_enable(test_mode),
        .gated_clk(rgb_clk)
    );

    always @(posedge pending_clk) begin
        pending_address[0] <= step_column;
        pending_trc[0] <= step_trc;
        for (index = 1; index < WRITE_DELAY; index = index + 1) begin
            pending_address[index] <= pending_address[index-1];
            pending_trc[index] <= pending_trc[index-1];
        end
    end

    always @(posedge rgb_clk) begin
        pending_rgb[0] <= line0_value;
        for (index = 1; index < WRITE_DELAY; index = index + 1)
            pending_rgb[index] <= pending_rgb[index-1];
    end

    // gains
    function [7:0] apply_gain;
        input [7:0] value;
        input [7:0] gain;
        reg   [15:0] product;
        begin
            product = value * gain;
            apply_gain = (product[15:14] != 2'b00) ? 8'd255 : product[13:6];
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reg_valid <= 1'b0;
        else
            reg_valid <= c_valid;
    end

    always @(posedge clk) begin
        reg_sol <= c_sol;
        reg_column <= c_column;
        reg_height <= c_height;
        reg_red <= apply_gain(rgb_value[7:0], gain_red);
        reg_green <= apply_gain(rgb_value[15:8], gain_green);
        reg_blue <= apply_gain(rgb_value[23:16], gain_blue);
        reg_elongation <= apply_gain(trc_value[7:0], gain_elongation);
        reg_angle <= apply_gain(trc_value[15:8], gain_angle);
    end

    // settings copies follow the start of line through the pipeline
    assign load_gain = m_valid & m_sol;
    assign load_deviation = c_valid & c_sol;
    assign load_weight = reg_valid & reg_sol;
    assign sol_busy = (a_valid & a_sol) | load_gain | load_deviation | load_weight;

    // no line memory sees a read and a write of one address in one cycle
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(rgb0_read_enable & m_valid & (a_column == m_column)));
            assert (!(rgb1_read_enable & m_write_enable & (rgb1_read_address == m_write_address)));
            assert (!(trc_read_enable & m_write_enable & (trc_read_address == m_write_address)));
        end
    end

endmodule
