// Single-port 256x64 SRAM macro with a capture flop on the read port
module kdet_sram_1p (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire [63:0] macro_out;
    reg         read_pending;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(~write),
        .A_ADDR(address), .A_DIN(write_data), .A_DLY(1'b1), .A_DOUT(macro_out), .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0)
    );

    // read capture at the macro
    always @(posedge clk) begin
        read_pending <= enable & ~write;
    end

    always @(posedge clk) begin
        if (read_pending)
            read_data <= macro_out;
    end

endmodule
