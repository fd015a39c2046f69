// Moment records of the labeled regions, one 192-bit record per label over u_moment0 to u_moment2.
// A run accumulator collects the pixels of one root within a line. Merge losers are read and added into a
// record accumulator, and when the root changes or the line ends a write-back reads the root's record, adds both
// accumulators and writes it back. Both accumulators keep their y sums relative to the current line, so a record
// read from memory is rebased to the current line on the way in and to the region's first line on the way out.
module kdet_moments (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         dec_valid,
    input  wire [7:0]   dec_label,
    input  wire         dec_new,
    input  wire         dec_merge,
    input  wire [7:0]   dec_loser,
    input  wire [8:0]   dec_column,
    input  wire [2:0]   dec_dark,
    input  wire [2:0]   dec_tone,
    input  wire         line_done,
    input  wire [15:0]  line_index,

    output reg          limit_valid,
    output reg  [7:0]   limit_label,
    output reg          flush_done,

    input  wire         close_valid,
    input  wire [7:0]   close_label,
    input  wire [15:0]  close_line,
    input  wire         close_truncated,
    input  wire         close_overrun,
    output wire         close_ready,
    output reg          blob_taken,

    output reg          blob_valid,
    input  wire         blob_ready,
    output reg  [191:0] blob_record,
    output reg  [15:0]  blob_line,
    output reg  [7:0]   blob_height,
    output reg          blob_height_limit,
    output reg          blob_area_limit,
    output reg          blob_overrun
);

    localparam [13:0] AREA_LIMIT = 14'd16383;
    localparam [7:0]  HEIGHT_LIMIT = 8'd252;
    localparam        RUN_BITS = 87;

    // Pixel input stage
    reg         pixel_valid;
    reg  [7:0]  pixel_label;
    reg         pixel_new;
    reg         pixel_merge;
    reg  [7:0]  pixel_loser;
    reg  [6:0]  pixel_u;
    reg  [11:0] pixel_uu;
    reg  [7:0]  pixel_x;
    reg  [2:0]  pixel_dark;
    reg  [2:0]  pixel_tone;
    reg         line_end;
    reg  [15:0] line_y;
    wire [6:0]  column_u = dec_column[8:2];
    wire [13:0] column_u_squared = column_u * column_u;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
            pixel_merge <= 1'b0;
            line_end <= 1'b0;
            line_y <= 16'd0;
        end else begin
            pixel_valid <= dec_valid;
            pixel_merge <= dec_merge;
            line_end <= line_done;
            if (dec_valid)
                line_y <= line_index;
        end
    end

    always @(posedge clk) begin
        pixel_label <= dec_label;
        pixel_new <= dec_new;
        pixel_loser <= dec_loser;
        pixel_u <= column_u;
        pixel_uu <= column_u_squared[13:2];
        pixel_x <= dec_column[8:1];
        pixel_dark <= dec_dark;
        pixel_tone <= dec_tone;
    end

    // Run accumulator
    reg         acc_open;
    reg  [7:0]  acc_label;
    reg         acc_fresh;
    reg         acc_isolated;
    reg  [9:0]  run_area;
    reg  [15:0] run_su;
    reg  [20:0] run_suu;
    reg  [11:0] run_sd;
    reg  [11:0] run_st;
    reg  [7:0]  run_xmin;
    reg  [7:0]  run_xmax;

    wire        holds_loser = acc_open & (acc_label == pixel_loser);
    wire        holds_label = acc_open & (acc_label == pixel_label);
    wire        run_continues = pixel_valid & (holds_label | (pixel_merge & holds_loser));
    wire        run_starts = pixel_valid & ~run_continues;
    wire        push_writeback = (run_starts | line_end) & acc_open;
    wire        push_fold = pixel_valid & pixel_merge & ~(holds_loser & acc_fresh);
    wire [RUN_BITS-1:0] run_snapshot = {run_xmax, run_xmin, run_st, run_sd, run_suu, run_su, run_area};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_open <= 1'b0;
            acc_label <= 8'd0;
            acc_fresh <= 1'b0;
            acc_isolated <= 1'b0;
        end else if (line_end) begin
            acc_open <= 1'b0;
        end else if (pixel_valid) begin
            acc_open <= 1'b1;
            acc_label <= pixel_label;
            if (run_starts)
                acc_fresh <= pixel_new & ~pixel_merge;
            else if (pixel_merge & holds_loser)
                acc_fresh <= 1'b0;
            if (run_starts)
                acc_isolated <= pixel_new & ~pixel_merge;
            else if (pixel_merge)
                acc_isolated <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (run_starts) begin
            run_area <= 10'd1;
            run_su <= {9'd0, pixel_u};
            run_suu <= {9'd0, pixel_uu};
            run_sd <= {9'd0, pixel_dark};
            run_st <= {9'd0, pixel_tone};
            run_xmin <= pixel_x;
            run_xmax <= pixel_x;
        end else if (run_continues) begin
            run_area <= run_area + 10'd1;
            run_su <= run_su + {9'd0, pixel_u};
            run_suu <= run_suu + {9'd0, pixel_uu};
            run_sd <= run_sd + {9'd0, pixel_dark};
            run_st <= run_st + {9'd0, pixel_tone};
            run_xmax <= pixel_x;
        end
    end

    // Operation queue
    // Entries are write-backs (with the run snapshot) and loser folds, kept in pixel order
    // because the record accumulator is consumed in that order. A closed record read goes ahead
    // of the queue while fewer than READ_ROOM entries wait, and the entries above READ_ROOM
    // take the bursts of the worst merge line.
    localparam       QUEUE_DEPTH = 8;
    localparam [3:0] READ_ROOM = 4'd6;

    reg  [7:0]                      queue_writeback;
    reg  [7:0]                      queue_fresh;
    reg  [7:0]                      queue_isolated;
    reg  [7:0]                      queue_label [0:7];
    wire [RUN_BITS*QUEUE_DEPTH-1:0] queue_runs;
    reg  [2:0]                      queue_head;
    reg  [2:0]                      queue_tail;
    reg  [3:0]                      queue_count;
    integer                         entry;
    genvar                          slot;

    wire        head_valid = queue_count != 4'd0;
    wire        head_writeback = queue_writeback[queue_head];
    wire        head_fresh = queue_fresh[queue_head];
    wire        head_isolated = queue_isolated[queue_head];
    wire [7:0]  head_label = queue_label[queue_head];
    wire        head_reads = ~(head_writeback & head_fresh);
    wire [1:0]  push_count = {1'b0, push_writeback} + {1'b0, push_fold};
    // Slots are decoded from the tail alone, so the push decisions come last in the write enables.
    wire [7:0]  tail_slot = 8'd1 << queue_tail;
    wire [7:0]  after_tail_slot = {tail_slot[6:0], tail_slot[7]};

    // Token pipeline after issue: 1 macro, 2 capture, 3 rebase products, 4 rebase sums,
    // 5 accumulate, 6 output products, 7 output sums and write.
    reg  [7:1]  token_valid;
    reg  [7:1]  token_writeback;
    reg  [7:1]  token_fresh;
    reg  [7:1]  token_isolated;
    reg  [5:1]  token_forward;
    reg  [2:0]  token_depth [1:5];
    reg  [7:0]  token_label [1:7];
    reg  [RUN_BITS-1:0] token_run [1:5];

    // A read issued before a write-back of the same label has reached the macro would see the old record.
    // Such an operation skips the read and takes the write-back's sum instead, from the last four sums of
    // named write-backs. A fresh run that never merged (isolated) belongs to this line alone, and no later
    // pixel or merge of the line reaches its label, so its write-back is neither named nor kept.
    // A match at stage 7 is left to the port. Its write holds the port in this cycle, and the read that
    // follows sees the new record.
    reg         hazard;
    reg         isolated_hit;
    reg         sum_isolated;
    reg  [2:0]  younger_writebacks;
    wire [7:1]  named_writebacks = token_valid & token_writeback & ~token_isolated;
    integer     t;
    integer     stage;

    always @(*) begin
        hazard = 1'b0;
        isolated_hit = 1'b0;
        younger_writebacks = 3'd0;
        for (t = 1; t <= 6; t = t + 1) begin
            if (token_valid[t] & token_writeback[t] & token_isolated[t] & (token_label[t] == head_label))
                isolated_hit = 1'b1;
            if (named_writebacks[t] & ~hazard) begin
                if (token_label[t] == head_label)
                    hazard = 1'b1;
                else
                    younger_writebacks = younger_writebacks + 3'd1;
            end
        end
    end

    // Issue
    // Every write-back waits while four named write-backs are in stages 1 to 5. A match in stages 1 to 6
    // then has at most three younger named write-backs, and at most two when an isolated one came last,
    // so the four kept sums always cover it and the head never waits on a hazard. It waits only for a
    // cycle in which the port is used, or for a bunch of four named write-backs to spread out.
    // A waiting closed record read takes the port ahead of a reading head while fewer than READ_ROOM
    // operations wait. Write-backs at stage 7 are never delayed.
    reg         out_pending;
    wire        write_now = token_valid[7] & token_writeback[7];
    wire        read_first = out_pending & (queue_count < READ_ROOM);
    wire        head_port = head_reads & ~hazard;
    wire [2:0]  recent_count = {2'd0, named_writebacks[1]} + {2'd0, named_writebacks[2]} + {2'd0, named_writebacks[3]}
                               + {2'd0, named_writebacks[4]} + {2'd0, named_writebacks[5]};
    wire        crowded = recent_count >= 3'd4;
    wire        issue = head_valid & ~(head_writeback & crowded)
                        & ~(head_port & (write_now | read_first));
    wire        issue_reads = issue & head_port;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            queue_tail <= queue_tail + {1'b0, push_count};
            if (issue)
                queue_head <= queue_head + 3'd1;
            queue_count <= queue_count + {2'b0, push_count} - {3'b0, issue};
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin
            if (push_writeback & tail_slot[entry]) begin
                queue_writeback[entry] <= 1'b1;
                queue_fresh[entry] <= acc_fresh;
                queue_isolated[entry] <= acc_isolated;
                queue_label[entry] <= acc_label;
            end
            if (push_fold & (push_writeback ? after_tail_slot[entry] : tail_slot[entry])) begin
                queue_writeback[entry] <= 1'b0;
                queue_fresh[entry] <= 1'b0;
                queue_isolated[entry] <= 1'b0;
                queue_label[entry] <= pixel_loser;
            end
        end
    end

    // run snapshots, one clock gate per entry
    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_entry
            wire                entry_clk;
            reg  [RUN_BITS-1:0] entry_run;

            kdet_clock_gate u_entry_gate (
                .clk(clk),
                .enable(push_writeback & tail_slot[slot]),
                .test_enable(test_mode),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_run <= run_snapshot;
            end

            assign queue_runs[RUN_BITS*slot +: RUN_BITS] = entry_run;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid <= 7'd0;
        end else begin
            token_valid <= {token_valid[6:1], issue};
        end
    end

    always @(posedge clk) begin
        token_writeback <= {token_writeback[6:1], head_writeback};
        token_fresh <= {token_fresh[6:1], head_fresh};
        token_isolated <= {token_isolated[6:1], head_isolated};
        token_forward <= {token_forward[4:1], hazard};
        token_depth[1] <= younger_writebacks;
        token_label[1] <= head_label;
        token_run[1] <= queue_runs[RUN_BITS*queue_head +: RUN_BITS];
        for (stage = 2; stage <= 7; stage = stage + 1)
            token_label[stage] <= token_label[stage-1];
        for (stage = 2; stage <= 5; stage = stage + 1) begin
            token_run[stage] <= token_run[stage-1];
            token_depth[stage] <= token_depth[stage-1];
        end
    end

    // Record memories
    reg          memory_enable;
    reg          memory_write;
    reg  [7:0]   memory_address;
    reg  [191:0] memory_write_data;
    wire [191:0] memory_read_data;

    reg  [3:1]   out_token;
    reg  [7:0]   close_held_label;
    reg  [15:0]  close_held_line;
    reg          close_held_truncated;
    reg          close_held_overrun;

    wire         out_issue = out_pending & ~write_now & ~issue_reads;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            memory_address <= 8'd0;
        end else if (write_now) begin
            memory_enable <= 1'b1;
            memory_write <= 1'b1;
            memory_address <= token_label[7];
        end else if (issue_reads) begin
            memory_enable <= 1'b1;
            memory_write <= 1'b0;
            memory_address <= head_label;
        end else begin
            memory_enable <= out_issue;
            memory_write <= 1'b0;
            memory_address <= close_held_label;
        end
    end

    kdet_sram_1p u_moment0 (
        .clk(clk),
        .enable(memory_enable),
        .write(memory_write),
        .address(memory_address),
        .write_data(memory_write_data[63:0]),
        .read_data(memory_read_data[63:0])
    );

    kdet_sram_1p u_moment1 (
        .clk(clk),
        .enable(memory_enable),
        .write(memory_write),
        .address(memory_address),
        .write_data(memory_write_data[127:64]),
        .read_data(memory_read_data[127:64])
    );

    kdet_sram_1p u_moment2 (
        .clk(clk),
        .enable(memory_enable),
        .write(memory_write),
        .address(memory_address),
        .write_data(memory_write_data[191:128]),
        .read_data(memory_read_data[191:128])
    );

    // Rebase to the current line
    wire [5:0]   line_group = line_y[7:2];
    // The read data goes into the rebase ungated. A token that did not read
    // has in_present low, and the accumulate stage never uses its rebased record.
    wire         in_record = ~(token_writeback[3] & token_fresh[3]) & ~token_forward[3];
    wire [191:0] stored = memory_read_data;
    wire [5:0]   in_shift = line_group - stored[191:186];
    wire         in_clock;
    reg  [191:0] in_record_q;
    reg          in_present;
    reg  [19:0]  in_shift_area;
    reg  [26:0]  in_shift_su;
    reg  [25:0]  in_shift_sv;
    reg  [11:0]  in_shift_square;

    kdet_clock_gate u_in_gate (
        .clk(clk),
        .enable(token_valid[3]),
        .test_enable(test_mode),
        .gated_clk(in_clock)
    );

    always @(posedge in_clock) begin
        in_record_q <= stored;
        in_present <= in_record;
        in_shift_area <= in_shift * stored[13:0];
        in_shift_su <= in_shift * stored[34:14];
        in_shift_sv <= in_shift * stored[80:61];
        in_shift_square <= in_shift * in_shift;
    end

    // Sv relative to the current line is never positive and is kept with one more bit,
    // because the output rebase multiplies it into Svv at full width.
    wire [20:0]  in_sv = {1'b0, in_record_q[80:61]} - {1'b0, in_shift_area};
    wire [25:0]  in_svv = in_record_q[106:81] - {in_shift_sv[24:0], 1'b0} + in_shift_square * in_record_q[13:0];
    wire [26:0]  in_suv = in_record_q[133:107] - in_shift_su;
    wire         rebased_clock;
    reg  [191:0] rebased;
    reg          rebased_sv_top;

    kdet_clock_gate u_rebased_gate (
        .clk(clk),
        .enable(token_valid[4]),
        .test_enable(test_mode),
        .gated_clk(rebased_clock)
    );

    always @(posedge rebased_clock) begin
        rebased <= {in_record_q[191:134], in_suv, in_svv, in_sv[19:0], in_record_q[60:0]};
        rebased_sv_top <= in_sv[20];
    end

    // Accumulate operand picks
    // The source of the accumulate stage's input is decoded a stage ahead into
    // one-hot flops, so the wide selection is a single AND-OR level. Each pick
    // is held in one copy for each 48-bit quarter of the record, so that no
    // pick flop drives the whole 192-bit selection.
    localparam integer PICK_COPIES = 4;
    localparam integer PICK_WIDTH = 192 / PICK_COPIES;
    // The sum register also carries isolated write-backs to the memory, while the older sums shift only
    // past named ones. When it will hold an isolated sum, each depth is one place further back.
    (* keep *) reg [PICK_COPIES-1:0] pick_sum;
    (* keep *) reg [PICK_COPIES-1:0] pick_previous;
    (* keep *) reg [PICK_COPIES-1:0] pick_earlier;
    (* keep *) reg [PICK_COPIES-1:0] pick_eldest;
    (* keep *) reg [PICK_COPIES-1:0] pick_rebased;
    reg          in_valid;
    wire         next_sum_isolated = (token_valid[5] & token_writeback[5]) ? token_isolated[5] : sum_isolated;
    wire [2:0]   forward_place = token_depth[4] + {2'd0, next_sum_isolated};

    always @(posedge clk) begin
        pick_sum <= {PICK_COPIES{token_forward[4] & (forward_place == 3'd0)}};
        pick_previous <= {PICK_COPIES{token_forward[4] & (forward_place == 3'd1)}};
        pick_earlier <= {PICK_COPIES{token_forward[4] & (forward_place == 3'd2)}};
        pick_eldest <= {PICK_COPIES{token_forward[4] & (forward_place == 3'd3)}};
        pick_rebased <= {PICK_COPIES{~token_forward[4] & in_present}};
        in_valid <= token_forward[4] | in_present;
    end

    // Record accumulator and write-back sum
    reg  [191:0] acc_record;
    reg          acc_sv_top;
    reg          acc_valid;
    wire         acc_clock;
    wire         fold_now = token_valid[5] & ~token_writeback[5];
    wire         sum_now = token_valid[5] & token_writeback[5];
    wire [RUN_BITS-1:0] sum_run = token_run[5];
    wire [9:0]   sum_run_area = sum_run[9:0];
    wire [15:0]  sum_run_su = sum_run[25:10];
    wire [20:0]  sum_run_suu = sum_run[46:26];
    wire [11:0]  sum_run_sd = sum_run[58:47];
    wire [11:0]  sum_run_st = sum_run[70:59];
    wire [7:0]   sum_run_xmin = sum_run[78:71];
    wire [7:0]   sum_run_xmax = sum_run[86:79];
    reg  [191:0] sum_record;
    reg          sum_sv_top;
    reg  [191:0] previous_record;
    reg          previous_sv_top;
    reg  [191:0] earlier_record;
    reg          earlier_sv_top;
    reg  [191:0] eldest_record;
    reg          eldest_sv_top;
    wire [191:0] in_term;
    genvar       quarter;
    generate
        for (quarter = 0; quarter < PICK_COPIES; quarter = quarter + 1) begin : g_pick
            assign in_term[PICK_WIDTH*quarter +: PICK_WIDTH] =
                ({PICK_WIDTH{pick_sum[quarter]}} & sum_record[PICK_WIDTH*quarter +: PICK_WIDTH]) |
                ({PICK_WIDTH{pick_previous[quarter]}} & previous_record[PICK_WIDTH*quarter +: PICK_WIDTH]) |
                ({PICK_WIDTH{pick_earlier[quarter]}} & earlier_record[PICK_WIDTH*quarter +: PICK_WIDTH]) |
                ({PICK_WIDTH{pick_eldest[quarter]}} & eldest_record[PICK_WIDTH*quarter +: PICK_WIDTH]) |
                ({PICK_WIDTH{pick_rebased[quarter]}} & rebased[PICK_WIDTH*quarter +: PICK_WIDTH]);
        end
    endgenerate
    // The top bit of the sv sum sits beside bit 80 of the record, in the second quarter.
    wire         in_sv_top = (pick_sum[1] & sum_sv_top) | (pick_previous[1] & previous_sv_top) |
                             (pick_earlier[1] & earlier_sv_top) | (pick_eldest[1] & eldest_sv_top) |
                             (pick_rebased[1] & rebased_sv_top);
    wire [191:0] acc_term = acc_valid ? acc_record : 192'd0;
    wire [7:0]   line_low = line_y[7:0];

    // first line of the sum
    // Both candidates and their shifts are formed side by side, and the age
    // compare only picks one of them.
    wire [7:0]   in_first_line = in_valid ? in_term[191:184] : line_low;
    wire [7:0]   acc_first_line = acc_valid ? acc_record[191:184] : line_low;
    wire [7:0]   in_first_age = line_low - in_first_line;
    wire [7:0]   acc_first_age = line_low - acc_first_line;
    wire         in_older = in_first_age > acc_first_age;
    wire [7:0]   first_age = in_older ? in_first_age : acc_first_age;
    wire [7:0]   first_line = in_older ? in_first_line : acc_first_line;
    wire [5:0]   in_first_shift = line_group - in_first_line[7:2];
    wire [5:0]   acc_first_shift = line_group - acc_first_line[7:2];
    wire [7:0]   in_xmin = in_valid ? in_term[175:168] : 8'hff;
    wire [7:0]   acc_xmin = acc_valid ? acc_record[175:168] : 8'hff;
    wire [7:0]   run_xmin_term = sum_now ? sum_run_xmin : 8'hff;
    wire [7:0]   run_xmax_term = sum_now ? sum_run_xmax : 8'd0;
    wire [7:0]   pair_xmin = (in_xmin < acc_xmin) ? in_xmin : acc_xmin;
    wire [7:0]   pair_xmax = (in_term[183:176] > acc_term[183:176]) ? in_term[183:176] : acc_term[183:176];
    wire [7:0]   total_xmin = (run_xmin_term < pair_xmin) ? run_xmin_term : pair_xmin;
    wire [7:0]   total_xmax = (run_xmax_term > pair_xmax) ? run_xmax_term : pair_xmax;
    wire [9:0]   run_area_term = sum_now ? sum_run_area : 10'd0;
    wire [15:0]  area_sum = {2'd0, in_term[13:0]} + {2'd0, acc_term[13:0]} + {6'd0, run_area_term};
    wire [13:0]  total_area = (area_sum > {2'd0, AREA_LIMIT}) ? AREA_LIMIT : area_sum[13:0];
    wire [20:0]  total_su = in_term[34:14] + acc_term[34:14] + (sum_now ? {5'd0, sum_run_su} : 21'd0);
    wire [25:0]  total_suu = in_term[60:35] + acc_term[60:35] + (sum_now ? {5'd0, sum_run_suu} : 26'd0);
    wire [20:0]  in_sv_term = {in_sv_top, in_term[80:61]};
    wire [20:0]  acc_sv_term = acc_valid ? {acc_sv_top, acc_record[80:61]} : 21'd0;
    wire [20:0]  total_sv = in_sv_term + acc_sv_term;
    wire [25:0]  total_svv = in_term[106:81] + acc_term[106:81];
    wire [26:0]  total_suv = in_term[133:107] + acc_term[133:107];
    wire [16:0]  total_sd = in_term[150:134] + acc_term[150:134] + (sum_now ? {5'd0, sum_run_sd} : 17'd0);
    wire [16:0]  total_st = in_term[167:151] + acc_term[167:151] + (sum_now ? {5'd0, sum_run_st} : 17'd0);
    wire [191:0] total = {first_line, total_xmax, total_xmin, total_st, total_sd, total_suv, total_svv, total_sv[19:0],
                          total_suu, total_su, total_area};

    kdet_clock_gate u_acc_gate (
        .clk(clk),
        .enable(token_valid[5]),
        .test_enable(test_mode),
        .gated_clk(acc_clock)
    );

    always @(posedge acc_clock) begin
        if (fold_now) begin
            acc_record <= total;
            acc_sv_top <= total_sv[20];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acc_valid <= 1'b0;
        else if (fold_now)
            acc_valid <= 1'b1;
        else if (sum_now)
            acc_valid <= 1'b0;
    end

    // Write-back record and limit check
    reg  [5:0]   sum_shift;
    wire         sum_clock;
    wire [7:0]   height_now = first_age + 8'd1;

    kdet_clock_gate u_sum_gate (
        .clk(clk),
        .enable(sum_now),
        .test_enable(test_mode),
        .gated_clk(sum_clock)
    );

    always @(posedge sum_clock) begin
        sum_record <= total;
        sum_sv_top <= total_sv[20];
        sum_isolated <= token_isolated[5];
        sum_shift <= in_older ? in_first_shift : acc_first_shift;
    end

    // Older named sums
    wire         prior_clock;

    kdet_clock_gate u_prior_gate (
        .clk(clk),
        .enable(sum_now & ~sum_isolated),
        .test_enable(test_mode),
        .gated_clk(prior_clock)
    );

    always @(posedge prior_clock) begin
        previous_record <= sum_record;
        previous_sv_top <= sum_sv_top;
        earlier_record <= previous_record;
        earlier_sv_top <= previous_sv_top;
        eldest_record <= earlier_record;
        eldest_sv_top <= earlier_sv_top;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit_valid <= 1'b0;
            limit_label <= 8'd0;
        end else begin
            limit_valid <= sum_now & ((total_area == AREA_LIMIT) | (height_now >= HEIGHT_LIMIT));
            limit_label <= token_label[5];
        end
    end

    // Rebase to the first line
    wire         out_clock;
    reg  [191:0] out_record;
    reg  [19:0]  out_shift_area;
    reg  [26:0]  out_shift_su;
    reg  [25:0]  out_shift_sv;
    reg  [11:0]  out_shift_square;

    kdet_clock_gate u_out_gate (
        .clk(clk),
        .enable(token_valid[6] & token_writeback[6]),
        .test_enable(test_mode),
        .gated_clk(out_clock)
    );

    always @(posedge out_clock) begin
        out_record <= sum_record;
        out_shift_area <= sum_shift * sum_record[13:0];
        out_shift_su <= sum_shift * sum_record[34:14];
        out_shift_sv <= sum_shift * {{6{sum_sv_top}}, sum_record[80:61]};
        out_shift_square <= sum_shift * sum_shift;
    end

    wire [19:0]  out_sv = out_record[80:61] + out_shift_area;
    wire [25:0]  out_svv = out_record[106:81] + {out_shift_sv[24:0], 1'b0} + out_shift_square * out_record[13:0];
    wire [26:0]  out_suv = out_record[133:107] + out_shift_su;
    wire         write_clock;

    kdet_clock_gate u_write_gate (
        .clk(clk),
        .enable(write_now),
        .test_enable(test_mode),
        .gated_clk(write_clock)
    );

    always @(posedge write_clock) begin
        memory_write_data <= {out_record[191:134], out_suv, out_svv, out_sv, out_record[60:0]};
    end

    // Line flush
    reg  [1:0]   flush_count;
    wire         pipeline_empty = (queue_count == 4'd0) & (token_valid == 7'd0) & ~push_writeback & ~push_fold;
    wire         flush_now = (flush_count != 2'd0) & pipeline_empty & ~line_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_count <= 2'd0;
            flush_done <= 1'b0;
        end else begin
            flush_count <= flush_count + {1'b0, line_end} - {1'b0, flush_now};
            flush_done <= flush_now;
        end
    end

    // Closed record read-out
    wire         blob_clock;
    wire [191:0] out_read = memory_read_data;
    wire [7:0]   out_height = close_held_line[7:0] - out_read[191:184] + {7'd0, close_held_truncated};

    // One staged record lets the next read run while the classifier still holds off the current one,
    // so reads can use the moment memories' spare cycles ahead of time.
    reg          stage_valid;
    reg  [191:0] stage_record;
    reg  [15:0]  stage_line;
    reg  [7:0]   stage_height;
    reg          stage_height_limit;
    reg          stage_area_limit;
    reg          stage_overrun;
    wire         stage_move = stage_valid & (~blob_valid | blob_ready);

    assign close_ready = ~out_pending & (out_token == 3'd0) & ~stage_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_pending <= 1'b0;
            out_token <= 3'd0;
            close_held_label <= 8'd0;
            close_held_line <= 16'd0;
            close_held_truncated <= 1'b0;
            close_held_overrun <= 1'b0;
        end else begin
            if (close_valid & close_ready) begin
                out_pending <= 1'b1;
                close_held_label <= close_label;
                close_held_line <= close_line;
                close_held_truncated <= close_truncated;
                close_held_overrun <= close_overrun;
            end else if (out_issue) begin
                out_pending <= 1'b0;
            end
            out_token <= {out_token[2:1], out_issue};
        end
    end

    wire         stage_clock;

    kdet_clock_gate u_stage_gate (
        .clk(clk),
        .enable(out_token[3]),
        .test_enable(test_mode),
        .gated_clk(stage_clock)
    );

    always @(posedge stage_clock) begin
        stage_record <= out_read;
        stage_line <= close_held_line;
        stage_height <= out_height;
        stage_height_limit <= close_held_truncated & (out_height >= HEIGHT_LIMIT);
        stage_area_limit <= close_held_truncated & (out_read[13:0] == AREA_LIMIT);
        stage_overrun <= close_held_overrun;
    end

    kdet_clock_gate u_blob_gate (
        .clk(clk),
        .enable(stage_move),
        .test_enable(test_mode),
        .gated_clk(blob_clock)
    );

    always @(posedge blob_clock) begin
        blob_record <= stage_record;
        blob_line <= stage_line;
        blob_height <= stage_height;
        blob_height_limit <= stage_height_limit;
        blob_area_limit <= stage_area_limit;
        blob_overrun <= stage_overrun;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            blob_valid <= 1'b0;
            blob_taken <= 1'b0;
        end else begin
            if (out_token[3])
                stage_valid <= 1'b1;
            else if (stage_move)
                stage_valid <= 1'b0;
            if (stage_move)
                blob_valid <= 1'b1;
            else if (blob_ready)
                blob_valid <= 1'b0;
            blob_taken <= blob_valid & blob_ready;
        end
    end

    // Queue and stream checks
    always @(posedge clk) begin
        if (rst_n)
            assert ({1'b0, queue_count} + {3'b0, push_count} <= 5'd8 + {4'b0, issue});
        if (rst_n & head_valid)
            assert (!isolated_hit);
        if (rst_n & token_forward[4])
            assert (forward_place <= 3'd3);
        if (rst_n & line_end)
            assert (!pixel_valid);
    end

endmodule
