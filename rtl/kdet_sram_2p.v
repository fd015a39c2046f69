// Two-port SRAM macro with a capture flop on each read port
module kdet_sram_2p #(
    parameter ADDR_WIDTH = 9,
    parameter DATA_WIDTH = 32
) (
    input  wire                  clk,
    input  wire                  a_enable,
    input  wire                  a_write,
    input  wire [ADDR_WIDTH-1:0] a_address,
    input  wire [DATA_WIDTH-1:0] a_write_data,
    output reg  [DATA_WIDTH-1:0] a_read_data,
    input  wire                  b_enable,
    input  wire                  b_write,
    input  wire [ADDR_WIDTH-1:0] b_address,
    input  wire [DATA_WIDTH-1:0] b_write_data,
    output reg  [DATA_WIDTH-1:0] b_read_data
);

    wire [DATA_WIDTH-1:0] a_macro_out;
    wire [DATA_WIDTH-1:0] b_macro_out;
    wire [DATA_WIDTH-1:0] all_ones = {DATA_WIDTH{1'b1}};
    wire [DATA_WIDTH-1:0] all_zeros = {DATA_WIDTH{1'b0}};
    wire [ADDR_WIDTH-1:0] zero_address = {ADDR_WIDTH{1'b0}};
    reg                   a_read_pending;
    reg                   b_read_pending;

    // macro selected by geometry
    generate
        if (ADDR_WIDTH == 9 && DATA_WIDTH == 32) begin : g_512x32
            RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(a_enable), .A_WEN(a_write), .A_REN(~a_write),
                .A_ADDR(a_address), .A_DIN(a_write_data), .A_DLY(1'b1), .A_DOUT(a_macro_out), .A_BM(all_ones),
                .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
                .A_BIST_ADDR(zero_address), .A_BIST_DIN(all_zeros), .A_BIST_BM(all_zeros),
                .B_CLK(clk), .B_MEN(b_enable), .B_WEN(b_write), .B_REN(~b_write),
                .B_ADDR(b_address), .B_DIN(b_write_data), .B_DLY(1'b1), .B_DOUT(b_macro_out), .B_BM(all_ones),
                .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
                .B_BIST_ADDR(zero_address), .B_BIST_DIN(all_zeros), .B_BIST_BM(all_zeros)
            );
        end else if (ADDR_WIDTH == 9 && DATA_WIDTH == 16) begin : g_512x16
            RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(a_enable), .A_WEN(a_write), .A_REN(~a_write),
                .A_ADDR(a_address), .A_DIN(a_write_data), .A_DLY(1'b1), .A_DOUT(a_macro_out), .A_BM(all_ones),
                .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
                .A_BIST_ADDR(zero_address), .A_BIST_DIN(all_zeros), .A_BIST_BM(all_zeros),
                .B_CLK(clk), .B_MEN(b_enable), .B_WEN(b_write), .B_REN(~b_write),
                .B_ADDR(b_address), .B_DIN(b_write_data), .B_DLY(1'b1), .B_DOUT(b_macro_out), .B_BM(all_ones),
                .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
                .B_BIST_ADDR(zero_address), .B_BIST_DIN(all_zeros), .B_BIST_BM(all_zeros)
            );
        end else if (ADDR_WIDTH == 8 && DATA_WIDTH == 16) begin : g_256x16
            RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(a_enable), .A_WEN(a_write), .A_REN(~a_write),
                .A_ADDR(a_address), .A_DIN(a_write_data), .A_DLY(1'b1), .A_DOUT(a_macro_out), .A_BM(all_ones),
                .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
                .A_BIST_ADDR(zero_address), .A_BIST_DIN(all_zeros), .A_BIST_BM(all_zeros),
                .B_CLK(clk), .B_MEN(b_enable), .B_WEN(b_write), .B_REN(~b_write),
                .B_ADDR(b_address), .B_DIN(b_write_data), .B_DLY(1'b1), .B_DOUT(b_macro_out), .B_BM(all_ones),
                .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0),
                .B_BIST_ADDR(zero_address), .B_BIST_DIN(all_zeros), .B_BIST_BM(all_zeros)
            );
        end
    endgenerate

    // read capture at the macro
    // The capture flops take the macro output with no logic in between,
    // because the slow-corner clock-to-output leaves under 2 ns of the cycle.
    always @(posedge clk) begin
        a_read_pending <= a_enable & ~a_write;
        b_read_pending <= b_enable & ~b_write;
    end

    always @(posedge clk) begin
        if (a_read_pending)
            a_read_data <= a_macro_out;
        if (b_read_pending)
            b_read_data <= b_macro_out;
    end

endmodule
