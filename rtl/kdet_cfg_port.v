// Register port on reg_clk
// A transfer is passed to the core as a level request with the address and
// data held behind it. The request is dropped as soon as the core's acknowledge
// is seen, and cfg_ack is then held by this side until cfg_req falls, so a core
// reset after that point cannot repeat the access or cut the handshake short.
module kdet_cfg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        test_mode,

    input  wire        cfg_req,
    input  wire        cfg_wr,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output reg         cfg_ack,
    output reg  [31:0] cfg_rdata,

    output reg         req_to_core,
    output reg         hold_wr,
    output reg  [7:0]  hold_addr,
    output reg  [31:0] hold_wdata,
    input  wire        core_ack,
    input  wire [31:0] core_rdata
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] REQ  = 2'd1;
    localparam [1:0] ACK  = 2'd2;

    reg [1:0] state;
    reg       port_ready;
    reg       request;

    wire acknowledged;

    kdet_sync u_ack_sync (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
        .data_in(core_ack),
        .data_out(acknowledged)
    );

    // port registers
    // Address and data are taken only while idle and out of reset, so they stay
    // fixed for the core even when reg_rst_n cuts a transfer.
    wire hold_clk;

    kdet_clock_gate u_hold_gate (
        .clk(reg_clk),
        .enable(port_ready & (state == IDLE)),
        .test_enable(test_mode),
        .gated_clk(hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_wr <= cfg_wr;
        hold_addr <= cfg_addr;
        hold_wdata <= cfg_wdata;
    end

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            port_ready <= 1'b0;
            request <= 1'b0;
        end else begin
            port_ready <= 1'b1;
            request <= cfg_req;
        end
    end

    // handshake
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            state <= IDLE;
            req_to_core <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (request & ~acknowledged) begin
                        state <= REQ;
                        req_to_core <= 1'b1;
                    end
                end
                REQ: begin
                    if (acknowledged) begin
                        state <= ACK;
                        req_to_core <= 1'b0;
                        cfg_ack <= 1'b1;
                    end
                end
                ACK: begin
                    if (!request) begin
                        state <= IDLE;
                        cfg_ack <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                    req_to_core <= 1'b0;
                    cfg_ack <= 1'b0;
                end
            endcase
        end
    end

    // read data, taken once as the acknowledge arrives
    // The gate is held open during reset, as in the register file.
    wire rdata_clk;

    kdet_clock_gate u_rdata_gate (
        .clk(reg_clk),
        .enable(((state == REQ) & acknowledged) | ~reg_rst_n),
        .test_enable(test_mode),
        .gated_clk(rdata_clk)
    );

    always @(posedge rdata_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            cfg_rdata <= 32'd0;
        else
            cfg_rdata <= core_rdata;
    end

endmodule
