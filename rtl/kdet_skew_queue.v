// Skew queue of one secondary sensor stream
// Samples of the stream wait here until the profile sample of their column is
// served. In a cycle the new sample is queued first and the profile sample is
// served after it, so a sample may be used in the cycle it arrives. A head that
// belongs to another column flushes the queue, and so does a ninth entry, and
// the stream is then ignored until its next start of line.
module kdet_skew_queue #(
    parameter DATA_WIDTH = 24
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_mode,

    input  wire                  sample_valid,
    input  wire                  sample_sol,
    input  wire [DATA_WIDTH-1:0] sample_data,

    input  wire                  serve,
    input  wire [8:0]            serve_column,
    output wire [DATA_WIDTH-1:0] served_data,

    output wire                  protocol_error,
    output wire                  skew_error
);

    localparam DEPTH = 8;

    reg                   started;
    reg  [8:0]            column;
    reg                   ignored;
    reg  [2:0]            read_pointer;
    reg  [2:0]            write_pointer;
    reg  [3:0]            count;
    reg  [8:0]            head_column;
    reg  [DEPTH-1:0]      entry_sol;
    wire [DATA_WIDTH*DEPTH-1:0] entries;

    // stream column
    wire accepted = sample_valid & (sample_sol | (started & (column != 9'd511)));
    wire [8:0] sample_column = sample_sol ? 9'd0 : column + 9'd1;
    wire push = accepted & (sample_sol | ~ignored);

    assign protocol_error = sample_valid & ~accepted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            column <= 9'd0;
        end else if (accepted) begin
            started <= 1'b1;
            column <= sample_column;
        end
    end

    // queue state after this cycle's sample
    wire empty = (count == 4'd0);
    wire [3:0] filled = count + {3'd0, push};
    wire [2:0] next_pointer = read_pointer + 3'd1;
    wire [8:0] head_now = empty ? sample_column : head_column;
    wire [DATA_WIDTH-1:0] stored_head = entries[DATA_WIDTH*read_pointer +: DATA_WIDTH];
    wire [DATA_WIDTH-1:0] head_data = empty ? sample_data : stored_head;
    wire has_head = (filled != 4'd0);

    // serve the profile sample
    wire match = has_head & (head_now == serve_column);
    wire next_line = has_head & (head_now == 9'd0) & (serve_column != 9'd0);
    wire pop = serve & match;
    wire mismatch = serve & has_head & ~match & ~next_line;
    wire overflow = (filled == 4'd9) & ~pop;
    wire flush = mismatch | overflow;

    assign served_data = match ? head_data : {DATA_WIDTH{1'b0}};
    assign skew_error = (serve & ~match) | overflow;

    // The entry behind the head may be the sample written in this same cycle,
    // so its start-of-line flag is taken from the port in that case.
    wire second_sol = (count == 4'd1) ? sample_sol : entry_sol[next_pointer];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ignored <= 1'b0;
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 4'd0;
            head_column <= 9'd0;
            entry_sol <= {DEPTH{1'b0}};
        end else if (flush) begin
            ignored <= 1'b1;
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (accepted & sample_sol)
                ignored <= 1'b0;
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
                entry_sol[write_pointer] <= sample_sol;
            end
            if (pop) begin
                read_pointer <= next_pointer;
                head_column <= second_sol ? 9'd0 : head_now + 9'd1;
            end else if (empty & push) begin
                head_column <= sample_column;
            end
            count <= filled - {3'd0, pop};
        end
    end

    // entry storage, one clock gate per entry
    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
            wire entry_clk;
            reg [DATA_WIDTH-1:0] stored;

            kdet_clock_gate u_entry_gate (
                .clk(clk),
                .enable(push & ~flush & (write_pointer == slot)),
                .test_enable(test_mode),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                stored <= sample_data;
            end

            assign entries[DATA_WIDTH*slot +: DATA_WIDTH] = stored;
        end
    endgenerate

endmodule
