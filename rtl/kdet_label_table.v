// Label equivalence table, flat root map and label flags.
// u_equiv holds each label's root as of the start of the line and the root map (in flops) holds each such root's
// current root, so a previous-line label translates with one table read and one map lookup. In the gap the final
// roots of merge losers and the closing line of closing roots are written into u_equiv, two labels per cycle, and
// labels are then closed, retired and freed on the flag vectors. Closed seeded labels are handed to the moments unit one at a time.
module kdet_label_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        translate_enable,
    input  wire [7:0]  translate_label,
    output reg  [7:0]  translate_root,
    output reg         free_valid,
    output reg  [7:0]  free_label,
    output wire        gap_busy,

    input  wire        merge_now,
    input  wire [7:0]  merge_winner,
    input  wire [7:0]  merge_loser,

    input  wire        dec_valid,
    input  wire [7:0]  dec_label,
    input  wire        dec_new,
    input  wire        dec_seed,
    input  wire        dec_merge,
    input  wire [7:0]  dec_loser,
    input  wire        line_done,
    input  wire        line_overrun,
    input  wire [15:0] line_done_index,

    input  wire        limit_valid,
    input  wire [7:0]  limit_label,
    input  wire        flush_done,

    output reg         close_valid,
    output reg  [7:0]  close_label,
    output reg  [15:0] close_line,
    output reg         close_truncated,
    output reg         close_overrun,
    input  wire        close_ready,
    input  wire        blob_taken,

    output reg         ev_truncated
);

    // Flag vectors, bit 0 unused
    reg  [255:0] in_use;
    reg  [255:0] touched;
    reg  [255:0] seeded;
    reg  [255:0] closed;
    reg  [255:0] retired;
    reg  [255:0] lost;
    reg  [255:0] limit;
    reg  [255:0] closed_overrun;
    wire [255:0] in_use_now;
    wire [255:0] in_use_next;
    wire [255:0] limit_now;

    // Root map
    reg  [7:0]   root_map [1:255];
    reg          merge_pending;
    reg  [7:0]   pending_winner;
    reg  [7:0]   pending_loser;
    reg          map_reset;
    wire         map_clock;
    wire [2047:0] map_flat;
    genvar       g;

    kdet_clock_gate u_map_gate (
        .clk(clk),
        .enable(merge_pending | map_reset),
        .test_enable(test_mode),
        .gated_clk(map_clock)
    );

    assign map_flat[7:0] = 8'd0;

    generate
        for (g = 1; g < 256; g = g + 1) begin : g_map
            always @(posedge map_clock or negedge rst_n) begin
                if (!rst_n)
                    root_map[g] <= g;
                else if (map_reset)
                    root_map[g] <= g;
                else if (root_map[g] == pending_loser)
                    root_map[g] <= pending_winner;
            end
            assign map_flat[8*g+7:8*g] = root_map[g];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_pending <= 1'b0;
            pending_winner <= 8'd0;
            pending_loser <= 8'd0;
        end else begin
            merge_pending <= merge_now;
            pending_winner <= merge_winner;
            pending_loser <= merge_loser;
        end
    end

    // Gap sequence
    localparam [1:0] GAP_IDLE = 2'd0;
    localparam [1:0] GAP_FLUSH = 2'd1;
    localparam [1:0] GAP_PASS = 2'd2;
    localparam [1:0] GAP_FINISH = 2'd3;

    reg  [1:0]   gap_state;
    reg          passing;
    reg  [6:0]   pass_pair;
    reg          gap_overrun;
    reg  [15:0]  gap_line;
    reg          next_line_waiting;
    reg          next_line_overrun;
    reg  [15:0]  next_line_index;
    reg          flush_seen;

    assign gap_busy = (gap_state != GAP_IDLE) | line_done | next_line_waiting;

    // Pair lookups
    // Translation and the gap pass look their pairs up in lookups of their own, so the pass state selects
    // no lookup and the translation path starts at the equivalence table's read data alone.
    wire [6:0]   line_pair;
    wire [15:0]  line_pair_roots = map_flat[16*line_pair +: 16];
    wire [15:0]  pass_pair_roots = map_flat[16*pass_pair +: 16];

    // Equivalence table
    reg          equiv_b_enable;
    reg          equiv_b_write;
    reg  [7:0]   equiv_b_address;
    reg  [15:0]  equiv_b_write_data;
    reg          equiv_a_enable;
    reg          equiv_a_write;
    reg  [7:0]   equiv_a_address;
    reg  [15:0]  equiv_a_write_data;
    wire [15:0]  equiv_a_read_data;
    wire [15:0]  equiv_b_read_data;

    kdet_sram_2p #(
        .ADDR_WIDTH(8),
        .DATA_WIDTH(16)
    ) u_equiv (
        .clk(clk),
        .a_enable(equiv_a_enable),
        .a_write(equiv_a_write),
        .a_address(equiv_a_address),
        .a_write_data(equiv_a_write_data),
        .a_read_data(equiv_a_read_data),
        .b_enable(equiv_b_enable),
        .b_write(equiv_b_write),
        .b_address(equiv_b_address),
        .b_write_data(equiv_b_write_data),
        .b_read_data(equiv_b_read_data)
    );

    // Translation
    reg          translate_pending;
    reg          translate_captured;
    reg          raw_retired;
    reg          raw_retired_captured;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            translate_pending <= 1'b0;
            translate_captured <= 1'b0;
            raw_retired <= 1'b0;
            raw_retired_captured <= 1'b0;
        end else begin
            translate_pending <= equiv_a_enable & ~equiv_a_write;
            translate_captured <= translate_pending;
            raw_retired <= retired[equiv_a_address];
            raw_retired_captured <= raw_retired;
        end
    end

    wire [7:0]   line_root = equiv_a_read_data[7:0];
    wire [7:0]   mapped_root = line_root[0] ? line_pair_roots[15:8] : line_pair_roots[7:0];
    wire         root_live = translate_captured & ~raw_retired_captured & ~retired[line_root] & (line_root != 8'd0);
    reg  [7:0]   fixed_root;

    // A merge decided last cycle is not yet in the map, and one decided now is in no register.
    always @(*) begin
        if (merge_pending & (mapped_root == pending_loser))
            fixed_root = pending_winner;
        else if (merge_now & (mapped_root == merge_loser))
            fixed_root = merge_winner;
        else
            fixed_root = mapped_root;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            translate_root <= 8'd0;
        else
            translate_root <= root_live ? fixed_root : 8'd0;
    end

    assign line_pair = line_root[7:1];

    // Lowest free labels
    // The tree reads only the registered in_use and keeps the two lowest free labels. When this cycle
    // allocates the lowest one, the second is offered instead, so no decode of the new label lies in the
    // tree's path. A freed label is offered one cycle later.
    wire [255:0] free_vector = ~in_use & {{255{1'b1}}, 1'b0};
    wire         any_free;
    wire [7:0]   lowest_free;
    wire         second_free;
    wire [7:0]   second_lowest_free;

    // Binary tree, one level per address bit
    wire [255:0] tree_found [0:8];
    wire [255:0] tree_found2 [0:8];
    wire [7:0]   tree_index [0:8][0:255];
    wire [7:0]   tree_index2 [0:8][0:255];
    genvar       level;
    genvar       node;

    assign tree_found[0] = free_vector;
    assign tree_found2[0] = 256'd0;

    generate
        for (node = 0; node < 256; node = node + 1) begin : g_leaf
            assign tree_index[0][node] = 8'd0;
            assign tree_index2[0][node] = 8'd0;
        end
        for (level = 1; level <= 8; level = level + 1) begin : g_level
            for (node = 0; node < (256 >> level); node = node + 1) begin : g_node
                wire low_found = tree_found[level-1][2*node];
                wire low_found2 = tree_found2[level-1][2*node];
                wire high_found = tree_found[level-1][2*node+1];
                wire high_found2 = tree_found2[level-1][2*node+1];
                wire [7:0] low_index = tree_index[level-1][2*node];
                wire [7:0] low_index2 = tree_index2[level-1][2*node];
                wire [7:0] high_index = tree_index[level-1][2*node+1] | (8'd1 << (level - 1));
                wire [7:0] high_index2 = tree_index2[level-1][2*node+1] | (8'd1 << (level - 1));
                assign tree_found[level][node] = low_found | high_found;
                assign tree_index[level][node] = low_found ? low_index : high_index;
                assign tree_found2[level][node] = low_found2 | (low_found & high_found) | (~low_found & high_found2);
                assign tree_index2[level][node] = low_found2 ? low_index2 : (low_found ? high_index : high_index2);
            end
            for (node = (256 >> level); node < 256; node = node + 1) begin : g_unused
                assign tree_found[level][node] = 1'b0;
                assign tree_found2[level][node] = 1'b0;
                assign tree_index[level][node] = 8'd0;
                assign tree_index2[level][node] = 8'd0;
            end
        end
    endgenerate

    assign any_free = tree_found[8][0];
    assign lowest_free = tree_index[8][0];
    assign second_free = tree_found2[8][0];
    assign second_lowest_free = tree_index2[8][0];
    wire         lowest_taken = dec_new & (dec_label == lowest_free);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_valid <= 1'b0;
            free_label <= 8'd0;
        end else begin
            free_valid <= lowest_taken ? second_free : any_free;
            free_label <= lowest_taken ? second_lowest_free : lowest_free;
        end
    end

    // Gap pass over label pairs
    wire [255:0] closing = in_use & ~lost & ~closed & (~touched | limit);
    wire [255:0] loser_held = lost & touched;
    reg  [1:0]   pair_loser;
    reg  [1:0]   pair_closing;
    reg  [1:0]   pair_retiring;

    // Pair flags, one pair ahead
    // The flags of the pair passed next are looked up a cycle early, so the port writes and the read-out
    // decision start from flops. The flags do not change in the pass, because no pixel is decided then and
    // flush_done follows the line's last limit_valid.
    wire [255:0] closing_ahead = in_use & ~lost & ~closed & (~touched | limit);
    wire [255:0] retiring_ahead = touched & limit;
    // The pair looked up ahead is passing ? pass_pair + 1 : 0. It is kept in registers loaded from the
    // pass counter's next state, one copy for each bank of 16 pairs and one for the bank select, so that
    // no adder and no select net of the whole lookup lies in front of the pair registers.
    localparam integer AHEAD_BANKS = 8;
    reg          passing_next;
    reg  [6:0]   pass_pair_next;
    wire [6:0]   ahead_pair_next = passing_next ? pass_pair_next + 7'd1 : 7'd0;
    (* keep *) reg [4*AHEAD_BANKS-1:0] ahead_low;
    (* keep *) reg [2:0] ahead_bank;
    wire [2*AHEAD_BANKS-1:0] bank_loser;
    wire [2*AHEAD_BANKS-1:0] bank_closing;
    wire [2*AHEAD_BANKS-1:0] bank_retiring;
    genvar       bank;

    generate
        for (bank = 0; bank < AHEAD_BANKS; bank = bank + 1) begin : g_ahead
            wire [31:0] bank_loser_held = loser_held[32*bank +: 32];
            wire [31:0] bank_closing_ahead = closing_ahead[32*bank +: 32];
            wire [31:0] bank_retiring_ahead = retiring_ahead[32*bank +: 32];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    ahead_low[4*bank +: 4] <= 4'd0;
                else
                    ahead_low[4*bank +: 4] <= ahead_pair_next[3:0];
            end

            assign bank_loser[2*bank +: 2] = bank_loser_held[2*ahead_low[4*bank +: 4] +: 2];
            assign bank_closing[2*bank +: 2] = bank_closing_ahead[2*ahead_low[4*bank +: 4] +: 2];
            assign bank_retiring[2*bank +: 2] = bank_retiring_ahead[2*ahead_low[4*bank +: 4] +: 2];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_bank <= 3'd0;
            pair_loser <= 2'd0;
            pair_closing <= 2'd0;
            pair_retiring <= 2'd0;
        end else begin
            ahead_bank <= ahead_pair_next[6:4];
            pair_loser <= bank_loser[2*ahead_bank +: 2];
            pair_closing <= bank_closing[2*ahead_bank +: 2];
            pair_retiring <= bank_closing[2*ahead_bank +: 2] & bank_retiring[2*ahead_bank +: 2];
        end
    end

    // Next state of the pass counter
    always @(*) begin
        passing_next = passing;
        pass_pair_next = pass_pair;
        case (gap_state)
            GAP_IDLE: begin
                pass_pair_next = 7'd0;
                if (line_done | next_line_waiting)
                    passing_next = next_line_waiting ? next_line_overrun : line_overrun;
            end
            GAP_FLUSH: begin
                if (flush_seen)
                    passing_next = 1'b1;
            end
            GAP_PASS: begin
                pass_pair_next = pass_pair + 7'd1;
                if (pass_pair == 7'd127)
                    passing_next = 1'b0;
            end
            default: begin
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_state <= GAP_IDLE;
            passing <= 1'b0;
            pass_pair <= 7'd0;
            gap_overrun <= 1'b0;
            gap_line <= 16'd0;
            next_line_waiting <= 1'b0;
            next_line_overrun <= 1'b0;
            next_line_index <= 16'd0;
            flush_seen <= 1'b0;
            map_reset <= 1'b0;
        end else begin
            passing <= passing_next;
            pass_pair <= pass_pair_next;

            // A line that ends during a gap is an overrun line, and its gap closes every open region.
            // Lines that end while it waits are overrun lines too and leave nothing to close, so only
            // the first one waits.
            if (line_done & (gap_state != GAP_IDLE) & ~next_line_waiting) begin
                next_line_waiting <= 1'b1;
                next_line_overrun <= line_overrun;
                next_line_index <= line_done_index;
            end

            if (flush_done & ((gap_state == GAP_FLUSH) | line_done))
                flush_seen <= 1'b1;

            case (gap_state)
                GAP_IDLE: begin
                    if (line_done | next_line_waiting) begin
                        gap_overrun <= next_line_waiting ? next_line_overrun : line_overrun;
                        gap_line <= next_line_waiting ? next_line_index : line_done_index;
                        next_line_waiting <= 1'b0;
                        if (next_line_waiting ? next_line_overrun : line_overrun)
                            gap_state <= GAP_PASS;
                        else
                            gap_state <= GAP_FLUSH;
                    end
                end
                GAP_FLUSH: begin
                    // One cycle after the flush, so that the last limit_valid is in the registered
                    // limit vector before the first pair's flags are looked up.
                    if (flush_seen) begin
                        flush_seen <= 1'b0;
                        gap_state <= GAP_PASS;
                    end
                end
                GAP_PASS: begin
                    if (pass_pair == 7'd127) begin
                        map_reset <= 1'b1;
                        gap_state <= GAP_FINISH;
                    end
                end
                default: begin
                    map_reset <= 1'b0;
                    gap_state <= GAP_IDLE;
                end
            endcase
        end
    end

    // Port A writes the even label of a pair and port B the odd one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            equiv_a_enable <= 1'b0;
            equiv_a_write <= 1'b0;
            equiv_a_address <= 8'd0;
            equiv_a_write_data <= 16'd0;
        end else if (passing) begin
            equiv_a_enable <= (pair_loser[0] | pair_closing[0]) & (pass_pair != 7'd0);
            equiv_a_write <= 1'b1;
            equiv_a_address <= {pass_pair, 1'b0};
            equiv_a_write_data <= pair_loser[0] ? {8'd0, pass_pair_roots[7:0]} : gap_line;
        end else begin
            equiv_a_enable <= translate_enable;
            equiv_a_write <= 1'b0;
            equiv_a_address <= translate_label;
            equiv_a_write_data <= 16'd0;
        end
    end

    // One truncation event per retired root, spread over cycles after the pass
    reg  [7:0]   truncations_waiting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            truncations_waiting <= 8'd0;
            ev_truncated <= 1'b0;
        end else begin
            truncations_waiting <= truncations_waiting
                                   + (passing ? {7'd0, pair_retiring[0]} + {7'd0, pair_retiring[1]} : 8'd0)
                                   - {7'd0, truncations_waiting != 8'd0};
            ev_truncated <= truncations_waiting != 8'd0;
        end
    end

    // Close read-out
    localparam [2:0] OUT_SCAN = 3'd0;
    localparam [2:0] OUT_ISSUED = 3'd1;
    localparam [2:0] OUT_SAMPLED = 3'd2;
    localparam [2:0] OUT_CAPTURED = 3'd3;
    localparam [2:0] OUT_OFFER = 3'd4;

    reg  [2:0]   out_state;
    reg  [7:0]   scan_label;
    // Two labels can be in the moments unit at once, one staged and one offered to the classifier.
    // out_busy_label is the older one, taken first. Both read 0 while their place is empty.
    reg          out_busy;
    reg  [7:0]   out_busy_label;
    reg          out_next_busy;
    reg  [7:0]   out_next_label;
    reg  [255:0] batch;
    reg          batch_empty;
    wire         scan_hit = closed[scan_label] & seeded[scan_label] & batch[scan_label];

    // Lowest closed label of the batch
    // The scan jumps to it directly, so the read-out keeps pace with the lanes however the labels are spread.
    // A label leaves the batch when it is handed to the moments unit. An empty batch is loaded with every
    // closed label waiting except those still in the moments unit, so under any backlog a label is read
    // within two batches. The tree sees the batch as a vector of flops and decodes no busy label.
    wire [255:0] handed_hit = {255'd0, close_valid & close_ready} << close_label;
    wire [255:0] busy_hit = (256'd1 << out_busy_label) | (256'd1 << out_next_label);
    wire [255:0] batch_next = batch_empty ? closed & seeded & ~busy_hit : batch & ~handed_hit;

    wire [255:0] pending_vector = closed & seeded & batch & {{255{1'b1}}, 1'b0};
    wire [255:0] pending_found [0:8];
    wire [7:0]   pending_index [0:8][0:255];

    assign pending_found[0] = pending_vector;

    generate
        for (node = 0; node < 256; node = node + 1) begin : g_pending_leaf
            assign pending_index[0][node] = 8'd0;
        end
        for (level = 1; level <= 8; level = level + 1) begin : g_pending_level
            for (node = 0; node < (256 >> level); node = node + 1) begin : g_node
                wire low_found = pending_found[level-1][2*node];
                wire high_found = pending_found[level-1][2*node+1];
                wire [7:0] low_index = pending_index[level-1][2*node];
                wire [7:0] high_index = pending_index[level-1][2*node+1];
                assign pending_found[level][node] = low_found | high_found;
                assign pending_index[level][node] = low_found ? low_index : (high_index | (8'd1 << (level - 1)));
            end
            for (node = (256 >> level); node < 256; node = node + 1) begin : g_unused
                assign pending_found[level][node] = 1'b0;
                assign pending_index[level][node] = 8'd0;
            end
        end
    endgenerate

    wire         any_pending = pending_found[8][0];
    wire [7:0]   lowest_pending = pending_index[8][0];

    // No label is offered while the batch is empty, so a load never meets a hand-over.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            batch <= 256'd0;
            batch_empty <= 1'b1;
        end else begin
            batch <= batch_next;
            batch_empty <= ~any_pending;
        end
    end

    always @(posedge clk) begin
        if (rst_n & batch_empty)
            assert (!(close_valid & close_ready));
    end

    wire         allocating = dec_new;
    // The pass leaves port B idle on pairs with nothing to write, and the read-out uses those cycles,
    // so record read-out does not stop for the whole pass.
    wire         pass_uses_b = passing & (pair_loser[1] | pair_closing[1]);
    wire         out_read_issue = (out_state == OUT_SCAN) & scan_hit & ~allocating & ~pass_uses_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            equiv_b_enable <= 1'b0;
            equiv_b_write <= 1'b0;
            equiv_b_address <= 8'd0;
            equiv_b_write_data <= 16'd0;
        end else if (pass_uses_b) begin
            equiv_b_enable <= 1'b1;
            equiv_b_write <= 1'b1;
            equiv_b_address <= {pass_pair, 1'b1};
            equiv_b_write_data <= pair_loser[1] ? {8'd0, pass_pair_roots[15:8]} : gap_line;
        end else if (allocating) begin
            equiv_b_enable <= 1'b1;
            equiv_b_write <= 1'b1;
            equiv_b_address <= dec_label;
            equiv_b_write_data <= {8'd0, dec_label};
        end else begin
            equiv_b_enable <= out_read_issue;
            equiv_b_write <= 1'b0;
            equiv_b_address <= scan_label;
            equiv_b_write_data <= 16'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_state <= OUT_SCAN;
            scan_label <= 8'd1;
            out_busy <= 1'b0;
            out_busy_label <= 8'd0;
            out_next_busy <= 1'b0;
            out_next_label <= 8'd0;
            close_valid <= 1'b0;
            close_label <= 8'd0;
            close_line <= 16'd0;
            close_truncated <= 1'b0;
            close_overrun <= 1'b0;
        end else begin
            case (out_state)
                OUT_SCAN: begin
                    if (out_read_issue) begin
                        out_state <= OUT_ISSUED;
                        close_label <= scan_label;
                        close_truncated <= retired[scan_label];
                        close_overrun <= closed_overrun[scan_label];
                    end else if (!scan_hit & any_pending) begin
                        scan_label <= lowest_pending;
                    end
                end
                OUT_ISSUED: begin
                    out_state <= OUT_SAMPLED;
                end
                OUT_SAMPLED: begin
                    out_state <= OUT_CAPTURED;
                end
                OUT_CAPTURED: begin
                    out_state <= OUT_OFFER;
                    close_valid <= 1'b1;
                    close_line <= equiv_b_read_data;
                end
                default: begin
                    if (close_ready) begin
                        close_valid <= 1'b0;
                        out_state <= OUT_SCAN;
                    end
                end
            endcase

            if (blob_taken) begin
                out_busy <= out_next_busy | (close_valid & close_ready);
                out_busy_label <= out_next_busy ? out_next_label : close_label & {8{close_valid & close_ready}};
                out_next_busy <= out_next_busy & close_valid & close_ready;
                out_next_label <= close_label & {8{out_next_busy & close_valid & close_ready}};
            end else if (close_valid & close_ready) begin
                if (out_busy) begin
                    out_next_busy <= 1'b1;
                    out_next_label <= close_label;
                end else begin
                    out_busy <= 1'b1;
                    out_busy_label <= close_label;
                end
            end
        end
    end

    // Flag updates
    wire [255:0] label_hit = 256'd1 << dec_label;
    wire [255:0] loser_hit = 256'd1 << dec_loser;
    wire [255:0] limit_hit = 256'd1 << limit_label;
    wire [255:0] taken_hit = 256'd1 << out_busy_label;
    wire         loser_seeded = seeded[dec_loser];
    // The finishing step comes from its own flop, which also resets the root map, so neither decodes the state.
    wire         finishing = map_reset;
    wire [255:0] touched_now = touched | (label_hit & {256{dec_valid}});
    // A closed label whose record was read counts as unseeded from then on, so it is freed as one.
    wire [255:0] seeded_kept = seeded & ~(taken_hit & {256{blob_taken}});
    wire [255:0] seeded_now = (seeded | (label_hit & {256{dec_valid & (dec_seed | (dec_merge & loser_seeded))}}))
                              & ~(taken_hit & {256{blob_taken}});
    assign in_use_now = in_use | (label_hit & {256{dec_new}});
    wire [255:0] lost_now = lost | (loser_hit & {256{dec_merge}});
    assign limit_now = limit | (limit_hit & {256{limit_valid}});
    wire [255:0] closed_gap = closed | closing;
    wire [255:0] retired_gap = retired | (closing & touched & limit);
    wire [255:0] overrun_gap = closed_overrun | (closing & {256{gap_overrun}});
    // A closed root that was not retired is held by no line once its gap has passed, so it is freed as soon
    // as its record is read. This keeps labels from waiting a whole line for the next gap at the sustained rate.
    // No pixel is decided in the finishing cycle, so the seeds set by decisions can be left out here.
    wire [255:0] freed_at_gap = {256{finishing}} & in_use & ~touched & (lost | (closed_gap & ~seeded_kept));
    wire [255:0] freed_at_read = in_use & closed & ~retired & ~seeded & ~touched;
    wire [255:0] freed = freed_at_gap | freed_at_read;
    assign in_use_next = in_use_now & ~freed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_use <= 256'd0;
            touched <= 256'd0;
            seeded <= 256'd0;
            closed <= 256'd0;
            retired <= 256'd0;
            lost <= 256'd0;
            limit <= 256'd0;
            closed_overrun <= 256'd0;
        end else begin
            in_use <= in_use_next;
            touched <= finishing ? 256'd0 : touched_now;
            seeded <= seeded_now & ~freed;
            closed <= (finishing ? closed_gap : closed) & ~freed;
            retired <= (finishing ? retired_gap : retired) & ~freed;
            lost <= lost_now & ~freed;
            limit <= finishing ? 256'd0 : limit_now;
            closed_overrun <= (finishing ? overrun_gap : closed_overrun) & ~freed;
        end
    end

    // Table access checks
    always @(posedge clk) begin
        if (rst_n & equiv_a_enable & equiv_b_enable & (equiv_a_address == equiv_b_address))
            assert (!equiv_b_write & !equiv_a_write);
        if (rst_n & dec_new)
            assert (!in_use[dec_label]);
    end

endmodule
