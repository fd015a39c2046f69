// Capture bench for a kdet netlist, and for the synthesized netlist as its reference
`timescale 1ns/1ps

package capture_control;
    bit     capturing;
    integer pattern;
    longint seed;

    // Read data of the SRAM models, from the instance path and the pattern
    function automatic logic [63:0] word(input string path, input longint salt);
        logic [63:0] value;
        value = 64'hcbf29ce484222325 ^ salt;
        for (int index = 0; index < path.len(); index++)
            value = (value ^ {56'd0, path[index]}) * 64'h100000001b3;
        return value;
    endfunction
endpackage

module capture_tb;

    localparam SHIFT_PERIOD = 40.0;
    localparam CAPTURE_PERIOD = 8.333;
    localparam MAX_PATTERNS = 64;
    localparam MAX_CYCLES = 131072;
    localparam INPUTS = 105;
    localparam OUTPUTS = 116;

    reg          clk = 1'b0;
    reg          reg_clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          reg_rst_n = 1'b1;
    reg          test_mode = 1'b1;
    reg          scan_en = 1'b1;
    reg    [7:0] scan_in = 8'd0;
    wire   [7:0] scan_out;
    reg  [INPUTS-1:0] inputs = {INPUTS{1'b0}};
    wire [OUTPUTS-1:0] outputs;

    reg  [INPUTS-1:0] input_patterns [0:MAX_PATTERNS-1];
    integer      patterns;
    integer      pattern;
    integer      cycle;
    longint      seed;
    reg [1023:0] file_name;

    wire         map_valid;
    wire         map_sol;
    wire  [15:0] map_data;
    wire         rpt_valid;
    wire  [63:0] rpt_data;
    wire         cfg_ack;
    wire  [31:0] cfg_rdata;
    assign outputs = {map_valid, map_sol, map_data, rpt_valid, rpt_data, cfg_ack, cfg_rdata};

`ifdef REFERENCE
    reg              load = 1'b0;
    reg  [`FLOPS-1:0] load_value;
    wire [`FLOPS-1:0] state;
    reg  [`FLOPS-1:0] state_patterns [0:MAX_PATTERNS-1];

    // The state is printed in pieces to stay within the simulator's limit
    // for one $display.
    localparam CHUNK = 4096;
    localparam CHUNKS = (`FLOPS + CHUNK - 1) / CHUNK;
    reg  [CHUNKS*CHUNK-1:0] padded;

    kdet_reference dut (
`else
    integer      shift_cycles;
    reg    [7:0] scan_patterns [0:MAX_CYCLES-1];

    kdet dut (
`endif
        .clk(clk),
        .rst_n(rst_n),
        .sen_rgb_valid(inputs[104]),
        .sen_rgb_sol(inputs[103]),
        .sen_rgb_data(inputs[102:79]),
        .sen_trc_valid(inputs[78]),
        .sen_trc_sol(inputs[77]),
        .sen_trc_data(inputs[76:61]),
        .sen_prf_valid(inputs[60]),
        .sen_prf_sol(inputs[59]),
        .sen_prf_data(inputs[58:43]),
        .map_valid(map_valid),
        .map_sol(map_sol),
        .map_data(map_data),
        .rpt_valid(rpt_valid),
        .rpt_data(rpt_data),
        .rpt_ready(inputs[42]),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .cfg_req(inputs[41]),
        .cfg_wr(inputs[40]),
        .cfg_addr(inputs[39:32]),
        .cfg_wdata(inputs[31:0]),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
`ifdef REFERENCE
        .scan_out(scan_out),
        .capture_load(load),
        .capture_value(load_value),
        .capture_state(state)
`else
        .scan_out(scan_out)
`endif
    );

    // One capture edge on both clock pins, with the core's period
    task capture;
        begin
            capture_control::capturing = 1'b1;
            clk = 1'b1;
            reg_clk = 1'b1;
            #(CAPTURE_PERIOD / 2);
            clk = 1'b0;
            reg_clk = 1'b0;
            capture_control::capturing = 1'b0;
            #(CAPTURE_PERIOD / 2);
        end
    endtask

    initial begin
        if (!$value$plusargs("patterns=%d", patterns) || patterns < 1 || patterns > MAX_PATTERNS) begin
            $display("CAPTURE ERROR missing or bad +patterns");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            $display("CAPTURE ERROR missing +seed");
            $finish;
        end
        capture_control::seed = seed;
        if (!$value$plusargs("inputs=%s", file_name)) begin
            $display("CAPTURE ERROR missing +inputs");
            $finish;
        end
        $readmemh(file_name, input_patterns, 0, patterns - 1);
        capture_control::capturing = 1'b0;
        capture_control::pattern = 0;

`ifdef REFERENCE
        if (!$value$plusargs("states=%s", file_name)) begin
            $display("CAPTURE ERROR missing +states");
            $finish;
        end
        $readmemh(file_name, state_patterns, 0, patterns - 1);

        // The clock gate latches follow SCE only on a change, so test_mode
        // rises once after time zero.
        test_mode = 1'b0;
        scan_en = 1'b0;
        #1;
        test_mode = 1'b1;
        for (pattern = 0; pattern < patterns; pattern = pattern + 1) begin
            #(SHIFT_PERIOD / 2);
            load_value = state_patterns[pattern];
            load = 1'b1;
            #1;
            load = 1'b0;
            capture_control::pattern = pattern + 1;
            inputs = input_patterns[pattern];
            #(SHIFT_PERIOD / 2);
            $display("PORTS %0d %h", pattern, outputs);
            capture;
            #1;
            padded = state;
            for (cycle = 0; cycle < CHUNKS; cycle = cycle + 1)
                $display("STATE %0d %0d %h", pattern, cycle, padded[cycle * CHUNK +: CHUNK]);
        end
`else
        if (!$value$plusargs("shift=%d", shift_cycles) || shift_cycles < 1
            || (patterns + 1) * shift_cycles > MAX_CYCLES) begin
            $display("CAPTURE ERROR missing or bad +shift");
            $finish;
        end
        if (!$value$plusargs("scan=%s", file_name)) begin
            $display("CAPTURE ERROR missing +scan");
            $finish;
        end
        $readmemh(file_name, scan_patterns, 0, (patterns + 1) * shift_cycles - 1);

        // Shift at 25 MHz with the outputs read before each rising edge, then
        // one capture edge with scan_en low. The unload of a pattern is the
        // load of the next one.
        for (pattern = 0; pattern <= patterns; pattern = pattern + 1) begin
            for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
                scan_in = scan_patterns[pattern * shift_cycles + cycle];
                #(SHIFT_PERIOD / 4);
                $display("OUT %0d %0d %b", pattern, cycle, scan_out);
                #(SHIFT_PERIOD / 4);
                clk = 1'b1;
                reg_clk = 1'b1;
                #(SHIFT_PERIOD / 2);
                clk = 1'b0;
                reg_clk = 1'b0;
            end
            if (pattern < patterns) begin
                #(SHIFT_PERIOD / 2);
                scan_en = 1'b0;
                capture_control::pattern = pattern + 1;
                inputs = input_patterns[pattern];
                #(SHIFT_PERIOD / 2);
                $display("PORTS %0d %h", pattern, outputs);
                capture;
                #(SHIFT_PERIOD / 2);
                scan_en = 1'b1;
                inputs = {INPUTS{1'b0}};
            end
        end
`endif
        $display("CAPTURE DONE %0d", patterns);
        $finish;
    end

endmodule

// Flop of the reference netlist with a load port
module capture_flop (CLK, D, RESET_B, Q, LOAD, VALUE, STATE);
    input  CLK;
    input  D;
    input  RESET_B;
    output Q;
    input  LOAD;
    input  VALUE;
    output STATE;

    reg state;

    always @(posedge CLK or negedge RESET_B or posedge LOAD)
        if (LOAD)
            state <= VALUE;
        else if (!RESET_B)
            state <= 1'b0;
        else
            state <= D;

    assign Q = state;
    assign STATE = state;

endmodule
