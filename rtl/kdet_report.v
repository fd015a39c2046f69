// Report queue and the valid/ready report port.
// Eight places: the rpt_data register and seven buffered entries. The
// classifier reserves a place when it takes a blob, so a finished report
// always finds room, and report_room tells it whether a place is left.
module kdet_report (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        report_reserve,
    input  wire        report_push,
    input  wire [63:0] report_data,
    input  wire        report_blocked,
    output wire        report_room,

    output reg         rpt_valid,
    output reg  [63:0] rpt_data,
    input  wire        rpt_ready,

    output reg         ev_report_taken,
    output reg         ev_report_stall
);

    localparam DEPTH = 7;

    wire [64*DEPTH-1:0] entries;
    reg [2:0]  write_pointer;
    reg        write_lap;
    reg [2:0]  read_pointer;
    reg        read_lap;
    reg [3:0]  credits;

    // The lap bits tell a full buffer from an empty one, so no count is kept.
    wire same_place = (write_pointer == read_pointer);
    wire buffered = ~same_place | (write_lap != read_lap);
    wire queue_full = rpt_valid & same_place & (write_lap != read_lap);

    // rpt_ready reaches only the port clock gate, the credit selects and the
    // taken event. Everything loaded through the gate is computed from flops.
    wire port_load = ~rpt_valid | rpt_ready;
    wire taken = rpt_valid & rpt_ready;

    // buffer write side
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            wire entry_clk;
            kdet_clock_gate u_entry_gate (
                .clk(clk),
                .enable(report_push & (write_pointer == slot)),
                .test_enable(test_mode),
                .gated_clk(entry_clk)
            );

            reg [63:0] stored;

            always @(posedge entry_clk) begin
                stored <= report_data;
            end

            assign entries[64*slot +: 64] = stored;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            write_lap <= 1'b0;
        end else if (report_push) begin
            write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
            if (write_pointer == DEPTH - 1)
                write_lap <= ~write_lap;
        end
    end

    // output register and read side
    wire port_clk;

    kdet_clock_gate u_port_gate (
        .clk(clk),
        .enable(port_load),
        .test_enable(test_mode),
        .gated_clk(port_clk)
    );

    always @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_valid <= 1'b0;
            rpt_data <= 64'd0;
            read_pointer <= 3'd0;
            read_lap <= 1'b0;
        end else begin
            rpt_valid <= buffered;
            if (buffered) begin
                rpt_data <= entries[64*read_pointer +: 64];
                read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
                if (read_pointer == DEPTH - 1)
                    read_lap <= ~read_lap;
            end
        end
    end

    // free places, counting blobs still in the classifier
    // Both sums are formed ahead, so rpt_ready only picks one of them.
    wire [3:0] credits_reserved = credits - {3'd0, report_reserve};
    wire [3:0] credits_if_ready = credits_reserved + {3'd0, rpt_valid};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credits <= 4'd8;
        else
            credits <= rpt_ready ? credits_if_ready : credits_reserved;
    end

    assign report_room = (credits != 4'd0);

    // events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_report_taken <= 1'b0;
            ev_report_stall <= 1'b0;
        end else begin
            ev_report_taken <= taken;
            ev_report_stall <= report_blocked & queue_full;
        end
    end

endmodule
