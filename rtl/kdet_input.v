// Sensor port registers and stream alignment
// The profile stream sets the pace: each of its samples in columns 0 to 511 is
// one aligned step. The RGB and tracheid samples of that column are taken from
// their skew queues in the same cycle, and the step leaves in one register.
module kdet_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        sen_rgb_valid,
    input  wire        sen_rgb_sol,
    input  wire [23:0] sen_rgb_data,
    input  wire        sen_trc_valid,
    input  wire        sen_trc_sol,
    input  wire [15:0] sen_trc_data,
    input  wire        sen_prf_valid,
    input  wire        sen_prf_sol,
    input  wire [15:0] sen_prf_data,

    output reg         step_valid,
    output reg         step_sol,
    output reg  [8:0]  step_column,
    output reg  [15:0] step_height,
    output reg  [23:0] step_rgb,
    output reg  [15:0] step_trc,

    output wire        port_sol,
    output wire        sol_busy,

    output reg         ev_line,
    output reg         ev_rgb_protocol,
    output reg         ev_trc_protocol,
    output reg         ev_prf_protocol,
    output reg         ev_rgb_skew,
    output reg         ev_trc_skew
);

    // port registers
    reg        rgb_valid;
    reg        rgb_sol;
    reg [23:0] rgb_data;
    reg        trc_valid;
    reg        trc_sol;
    reg [15:0] trc_data;
    reg        prf_valid;
    reg        prf_sol;
    reg [15:0] prf_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rgb_valid <= 1'b0;
            rgb_sol <= 1'b0;
            trc_valid <= 1'b0;
            trc_sol <= 1'b0;
            prf_valid <= 1'b0;
            prf_sol <= 1'b0;
        end else begin
            rgb_valid <= sen_rgb_valid;
            rgb_sol <= sen_rgb_sol;
            trc_valid <= sen_trc_valid;
            trc_sol <= sen_trc_sol;
            prf_valid <= sen_prf_valid;
            prf_sol <= sen_prf_sol;
        end
    end

    always @(posedge clk) begin
        rgb_data <= sen_rgb_data;
        trc_data <= sen_trc_data;
        prf_data <= sen_prf_data;
    end

    // profile column
    reg       prf_started;
    reg [8:0] prf_column;

    wire prf_accepted = prf_valid & (prf_sol | (prf_started & (prf_column != 9'd511)));
    wire [8:0] serve_column = prf_sol ? 9'd0 : prf_column + 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prf_started <= 1'b0;
            prf_column <= 9'd0;
        end else if (prf_accepted) begin
            prf_started <= 1'b1;
            prf_column <= serve_column;
        end
    end

    assign port_sol = prf_valid & prf_sol;

    // skew queues
    wire [23:0] served_rgb;
    wire [15:0] served_trc;
    wire        rgb_protocol;
    wire        trc_protocol;
    wire        rgb_skew;
    wire        trc_skew;

    kdet_skew_queue #(
        .DATA_WIDTH(24)
    ) u_rgb_queue (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sample_valid(rgb_valid),
        .sample_sol(rgb_sol),
        .sample_data(rgb_data),
        .serve(prf_accepted),
        .serve_column(serve_column),
        .served_data(served_rgb),
        .protocol_error(rgb_protocol),
        .skew_error(rgb_skew)
    );

    kdet_skew_queue #(
        .DATA_WIDTH(16)
    ) u_trc_queue (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sample_valid(trc_valid),
        .sample_sol(trc_sol),
        .sample_data(trc_data),
        .serve(prf_accepted),
        .serve_column(serve_column),
        .served_data(served_trc),
        .protocol_error(trc_protocol),
        .skew_error(trc_skew)
    );

    // step register
    wire step_clk;

    kdet_clock_gate u_step_gate (
        .clk(clk),
        .enable(prf_accepted),
        .test_enable(test_mode),
        .gated_clk(step_clk)
    );

    always @(posedge step_clk) begin
        step_sol <= prf_sol;
        step_column <= serve_column;
        step_height <= prf_data;
        step_rgb <= served_rgb;
        step_trc <= served_trc;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step_valid <= 1'b0;
        else
            step_valid <= prf_accepted;
    end

    assign sol_busy = port_sol | (step_valid & step_sol);

    // events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_line <= 1'b0;
            ev_rgb_protocol <= 1'b0;
            ev_trc_protocol <= 1'b0;
            ev_prf_protocol <= 1'b0;
            ev_rgb_skew <= 1'b0;
            ev_trc_skew <= 1'b0;
        end else begin
            ev_line <= port_sol;
            ev_rgb_protocol <= rgb_protocol;
            ev_trc_protocol <= trc_protocol;
            ev_prf_protocol <= prf_valid & ~prf_accepted;
            ev_rgb_skew <= rgb_skew;
            ev_trc_skew <= trc_skew;
        end
    end

endmodule
