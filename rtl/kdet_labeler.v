// Single-pass 8-connected labeling at one pixel per cycle. Each pixel reads the previous line's label one column
// ahead from u_prev_line, the label table translates it to its current root, and the pixel takes its label from the
// left neighbour and the three translated neighbours above. The window compare and select is the one-cycle loop,
// and a merge rewrites the window here and the table's translation register in the same cycle.
module kdet_labeler (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pix_valid,
    input  wire        pix_sol,
    input  wire [8:0]  pix_column,
    input  wire        pix_grow,
    input  wire        pix_seed,
    input  wire [2:0]  pix_dark,
    input  wire [2:0]  pix_tone,

    output wire        translate_enable,
    output wire [7:0]  translate_label,
    input  wire [7:0]  translate_root,
    input  wire        free_valid,
    input  wire [7:0]  free_label,
    input  wire        gap_busy,

    output wire        merge_now,
    output wire [7:0]  merge_winner,
    output wire [7:0]  merge_loser,

    output reg         dec_valid,
    output reg  [7:0]  dec_label,
    output reg         dec_new,
    output reg         dec_seed,
    output reg         dec_merge,
    output reg  [7:0]  dec_loser,
    output reg  [8:0]  dec_column,
    output reg  [2:0]  dec_dark,
    output reg  [2:0]  dec_tone,
    output reg         line_done,
    output reg         line_overrun,
    output reg  [15:0] line_index,
    output reg  [15:0] line_done_index,

    output reg         ev_overrun,
    output reg         ev_label_exhausted
);

    localparam [8:0] GAP_CYCLES = 9'd268;
    localparam       DEPTH = 7;

    // Line tracking at the input
    reg  [8:0]  idle_count;
    reg         line_open;
    reg         line_labeled;
    reg         prime_pending;
    reg  [9:0]  prev_length;

    // A short line ends only at the next sol, which then finds its gap work not done and
    // is an overrun line.
    wire        line_start_ok = (idle_count >= GAP_CYCLES) & ~line_open & ~gap_busy & ~prime_pending;
    wire        pixel_in_line = pix_valid & (pix_sol | line_open);
    wire        pixel_labeled = pix_sol ? line_start_ok : line_labeled;
    wire        pixel_last = pixel_in_line & (pix_column == 9'd511);
    wire        line_cut = pix_valid & pix_sol & line_open;
    wire [9:0]  read_column = {1'b0, pix_column} + 10'd1;
    wire        pixel_reads = pixel_in_line & pixel_labeled & (read_column < prev_length);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= GAP_CYCLES;
            line_open <= 1'b0;
            line_labeled <= 1'b0;
            ev_overrun <= 1'b0;
        end else begin
            if (pix_valid)
                idle_count <= 9'd0;
            else if (idle_count != GAP_CYCLES)
                idle_count <= idle_count + 9'd1;

            if (pix_valid & pix_sol)
                line_open <= ~pixel_last;
            else if (pixel_last)
                line_open <= 1'b0;

            if (pix_valid & pix_sol)
                line_labeled <= line_start_ok;

            ev_overrun <= pix_valid & pix_sol & ~line_start_ok;
        end
    end

    // Pixel pipeline to the decision stage
    reg  [DEPTH:1] stage_valid;
    reg  [DEPTH:1] stage_sol;
    reg  [DEPTH:1] stage_labeled;
    reg  [DEPTH:1] stage_end;
    reg  [DEPTH:1] stage_grow;
    reg  [DEPTH:1] stage_seed;
    reg  [DEPTH:1] stage_read;
    reg  [DEPTH:1] stage_prime;
    reg  [8:0]     stage_column [1:DEPTH];
    reg  [2:0]     stage_dark [1:DEPTH];
    reg  [2:0]     stage_tone [1:DEPTH];
    integer        k;

    // Prime read of column 0 once the gap work is over
    wire           prime_issue = prime_pending & ~gap_busy & ~pix_valid;
    wire           prime_reads = prime_issue & (prev_length != 10'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= {DEPTH{1'b0}};
            stage_end <= {DEPTH{1'b0}};
            stage_read <= {DEPTH{1'b0}};
            stage_prime <= {DEPTH{1'b0}};
        end else begin
            stage_valid <= {stage_valid[DEPTH-1:1], pixel_in_line};
            stage_end <= {stage_end[DEPTH-1:1], pixel_last | line_cut};
            stage_read <= {stage_read[DEPTH-1:1], pixel_reads | prime_reads};
            stage_prime <= {stage_prime[DEPTH-1:1], prime_issue};
        end
    end

    always @(posedge clk) begin
        stage_sol <= {stage_sol[DEPTH-1:1], pix_sol};
        stage_labeled <= {stage_labeled[DEPTH-1:1], pixel_labeled};
        stage_grow <= {stage_grow[DEPTH-1:1], pix_grow};
        stage_seed <= {stage_seed[DEPTH-1:1], pix_seed};
        stage_column[1] <= pix_column;
        stage_dark[1] <= pix_dark;
        stage_tone[1] <= pix_tone;
        for (k = 2; k <= DEPTH; k = k + 1) begin
            stage_column[k] <= stage_column[k-1];
            stage_dark[k] <= stage_dark[k-1];
            stage_tone[k] <= stage_tone[k-1];
        end
    end

    // Previous-line memory
    reg         prev_read_enable;
    reg  [8:0]  prev_read_address;
    reg         prev_write_enable;
    reg  [8:0]  prev_write_address;
    reg  [7:0]  prev_write_label;
    wire [31:0] prev_read_data;
    wire [31:0] prev_unused_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_read_enable <= 1'b0;
            prev_read_address <= 9'd0;
        end else begin
            prev_read_enable <= pixel_reads | prime_reads;
            prev_read_address <= prime_reads ? 9'd0 : read_column[8:0];
        end
    end

    kdet_sram_2p #(
        .ADDR_WIDTH(9),
        .DATA_WIDTH(32)
    ) u_prev_line (
        .clk(clk),
        .a_enable(prev_read_enable),
        .a_write(1'b0),
        .a_address(prev_read_address),
        .a_write_data(32'd0),
        .a_read_data(prev_read_data),
        .b_enable(prev_write_enable),
        .b_write(1'b1),
        .b_address(prev_write_address),
        .b_write_data({24'd0, prev_write_label}),
        .b_read_data(prev_unused_data)
    );

    // Stored label to the table at stage 3
    wire [7:0]  stored_label = stage_read[3] ? prev_read_data[7:0] : 8'd0;

    assign translate_enable = stored_label != 8'd0;
    assign translate_label = stored_label;

    // Window loop
    reg  [7:0]  left_root;
    reg  [7:0]  upper_left;
    reg  [7:0]  upper_centre;
    reg  [7:0]  prime_root;

    wire        pixel_valid = stage_valid[DEPTH];
    wire        pixel_sol = stage_sol[DEPTH];
    wire        pixel_grow = stage_grow[DEPTH] & stage_labeled[DEPTH];
    wire [7:0]  left_now = pixel_sol ? 8'd0 : left_root;
    wire [7:0]  upper_left_now = pixel_sol ? 8'd0 : upper_left;
    wire [7:0]  upper_centre_now = pixel_sol ? prime_root : upper_centre;

    // Neighbours that touch each other share one root, so OR picks the root of each side.
    wire [7:0]  side_a = left_now | upper_left_now;
    wire [7:0]  side_b = upper_centre_now | translate_root;
    wire        a_set = side_a != 8'd0;
    wire        b_set = side_b != 8'd0;
    wire        a_lower = side_a < side_b;
    wire        needs_new = pixel_grow & ~a_set & ~b_set;
    wire        gets_new = needs_new & free_valid;
    wire [7:0]  smaller = a_lower ? side_a : side_b;
    wire [7:0]  larger = a_lower ? side_b : side_a;
    reg  [7:0]  label_now;

    always @(*) begin
        if (!pixel_grow)
            label_now = 8'd0;
        else if (a_set & b_set)
            label_now = smaller;
        else if (a_set)
            label_now = side_a;
        else if (b_set)
            label_now = side_b;
        else if (free_valid)
            label_now = free_label;
        else
            label_now = 8'd0;
    end

    assign merge_now = pixel_valid & pixel_grow & a_set & b_set & (side_a != side_b);
    assign merge_winner = smaller;
    assign merge_loser = larger;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_root <= 8'd0;
            upper_left <= 8'd0;
            upper_centre <= 8'd0;
        end else if (pixel_valid) begin
            left_root <= label_now;
            upper_left <= upper_centre_now;
            upper_centre <= merge_now ? smaller : translate_root;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            prime_root <= 8'd0;
        else if (stage_prime[DEPTH])
            prime_root <= translate_root;
    end

    // Decision outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_new <= 1'b0;
            dec_merge <= 1'b0;
            ev_label_exhausted <= 1'b0;
            prev_write_enable <= 1'b0;
        end else begin
            dec_valid <= pixel_valid & (label_now != 8'd0);
            dec_new <= pixel_valid & gets_new;
            dec_merge <= merge_now;
            ev_label_exhausted <= pixel_valid & needs_new & ~free_valid;
            prev_write_enable <= pixel_valid & stage_labeled[DEPTH];
        end
    end

    always @(posedge clk) begin
        dec_label <= label_now;
        dec_seed <= stage_seed[DEPTH];
        dec_loser <= larger;
        dec_column <= stage_column[DEPTH];
        dec_dark <= stage_dark[DEPTH];
        dec_tone <= stage_tone[DEPTH];
        prev_write_address <= stage_column[DEPTH];
        prev_write_label <= label_now;
    end

    // Line end, index and previous-line length
    // A sol that arrives while a line is still open ends that line first, so the end
    // marker rides with the new line's first pixel and the ended line keeps its own state.
    // The index moves on at every sol but the first after reset. The ended line's index
    // travels with its end marker to line_done, since more sols can pass before line_done.
    reg         line_first;
    reg         decided_labeled;
    reg  [9:0]  decided_length;
    reg         end_pending;
    reg         ended_labeled;
    reg  [9:0]  ended_length;
    reg  [15:0] ended_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_index <= 16'd0;
            line_first <= 1'b1;
            decided_labeled <= 1'b0;
            decided_length <= 10'd0;
            end_pending <= 1'b0;
            ended_labeled <= 1'b0;
            ended_length <= 10'd0;
            ended_index <= 16'd0;
            line_done <= 1'b0;
            line_overrun <= 1'b0;
            line_done_index <= 16'd0;
            prev_length <= 10'd0;
            prime_pending <= 1'b0;
        end else begin
            if (pixel_valid & pixel_sol) begin
                line_first <= 1'b0;
                if (!line_first)
                    line_index <= line_index + 16'd1;
                decided_labeled <= stage_labeled[DEPTH];
            end

            if (stage_end[DEPTH])
                ended_index <= line_index;
            if (end_pending)
                line_done_index <= ended_index;

            if (pixel_valid)
                decided_length <= {1'b0, stage_column[DEPTH]} + 10'd1;

            end_pending <= stage_end[DEPTH];
            ended_labeled <= decided_labeled;
            if (pixel_valid & ~pixel_sol)
                ended_length <= {1'b0, stage_column[DEPTH]} + 10'd1;
            else
                ended_length <= decided_length;

            line_done <= end_pending;
            line_overrun <= ~ended_labeled;

            if (end_pending)
                prev_length <= ended_labeled ? ended_length : 10'd0;

            if (end_pending)
                prime_pending <= 1'b1;
            else if (prime_issue)
                prime_pending <= 1'b0;
        end
    end

    // Memory access checks
    always @(posedge clk) begin
        if (rst_n & prev_read_enable & prev_write_enable)
            assert (prev_read_address != prev_write_address);
        if (rst_n & merge_now)
            assert (!dec_merge);
    end

endmodule
