// Event counter of the register file, 16 bits, stops at 0xFFFF
// A clear and a count in the same cycle leave the counter at one.
module kdet_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        count,
    input  wire        clear,
    output reg  [15:0] value
);

    // The gate is held open during reset so that simulators which start the
    // reset net at zero still load the reset value.
    wire counter_clk;

    kdet_clock_gate u_gate (
        .clk(clk),
        .enable(count | clear | ~rst_n),
        .test_enable(test_mode),
        .gated_clk(counter_clk)
    );

    always @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n)
            value <= 16'd0;
        else if (clear)
            value <= {15'd0, count};
        else if (count & (value != 16'hFFFF))
            value <= value + 16'd1;
    end

endmodule
