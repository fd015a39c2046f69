`timescale 1ns/1ps

// Self-checking top-level testbench of kdet
module kdet_tb;

    // case file sizes
    localparam int STIM_DEPTH = 1 << 20;
    localparam int MAP_DEPTH = 1 << 19;
    localparam int REPORT_DEPTH = 1 << 14;
    localparam int CFG_DEPTH = 1 << 12;

    localparam int MAP_LATENCY = 10;
    localparam int DRAIN_CYCLES = 20000;
    localparam int QUIET_CYCLES = 1000;
    localparam int CFG_TIMEOUT = 400;
    localparam int MAX_MESSAGES = 40;
    localparam int LINE_GAP = 268;
    localparam int LINE_PERIOD = 780;

    // A record closed in gap c is read by the end of gap c+1, then takes 48 lane cycles and 8 for read and report registers
    localparam int REPORT_DEADLINE = LINE_PERIOD + LINE_GAP + 48 + 8;

    // The design is built with MUL_LANES = 2. A build with +define+BENCH_MUL_LANES=4 runs the 4-lane case.
`ifdef BENCH_MUL_LANES
    localparam int LANES = `BENCH_MUL_LANES;
`else
    localparam int LANES = 2;
`endif

    // register map
    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_LINE_COUNT = 8'h03;
    localparam logic [7:0] ADDR_BLOB_COUNT = 8'h04;
    localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h05;
    localparam logic [7:0] ADDR_TRUNC_COUNT = 8'h06;
    localparam logic [7:0] ADDR_ERROR_COUNT = 8'h07;
    localparam logic [7:0] ADDR_SHIFT = 8'h10;
    localparam logic [7:0] ADDR_GAIN_RGB = 8'h11;
    localparam logic [7:0] ADDR_GAIN_TRC = 8'h12;
    localparam logic [7:0] ADDR_PROFILE = 8'h13;
    localparam logic [7:0] ADDR_REFERENCE = 8'h14;
    localparam logic [7:0] ADDR_WEIGHTS = 8'h15;
    localparam logic [7:0] ADDR_THRESHOLDS = 8'h16;
    localparam logic [7:0] ADDR_CLASS0 = 8'h17;
    localparam logic [7:0] ADDR_CLASS1 = 8'h18;
    localparam logic [31:0] BLOCK_ID = 32'h4B444554;

    // STATUS bits
    localparam int BIT_OVERRUN = 0;
    localparam int BIT_LABEL_EXHAUSTED = 1;
    localparam int BIT_TRUNCATED = 2;
    localparam int BIT_REPORT_STALL = 3;
    localparam int BIT_RGB_PROTOCOL = 4;
    localparam int BIT_TRC_PROTOCOL = 5;
    localparam int BIT_PRF_PROTOCOL = 6;
    localparam int BIT_RGB_SKEW = 7;
    localparam int BIT_TRC_SKEW = 8;

    // ports
    reg         clk = 1'b0;
    reg         reg_clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         reg_rst_n = 1'b1;
    reg         sen_rgb_valid = 1'b0;
    reg         sen_rgb_sol = 1'b0;
    reg  [23:0] sen_rgb_data = 24'd0;
    reg         sen_trc_valid = 1'b0;
    reg         sen_trc_sol = 1'b0;
    reg  [15:0] sen_trc_data = 16'd0;
    reg         sen_prf_valid = 1'b0;
    reg         sen_prf_sol = 1'b0;
    reg  [15:0] sen_prf_data = 16'd0;
    reg         rpt_ready = 1'b0;
    reg         cfg_req = 1'b0;
    reg         cfg_wr = 1'b0;
    reg  [7:0]  cfg_addr = 8'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire        map_valid;
    wire        map_sol;
    wire [15:0] map_data;
    wire        rpt_valid;
    wire [63:0] rpt_data;
    wire        cfg_ack;
    wire [31:0] cfg_rdata;
    wire [7:0]  scan_out;

    kdet
`ifdef BENCH_MUL_LANES
        #(.MUL_LANES(LANES))
`endif
        dut (
        .clk(clk),
        .rst_n(rst_n),
        .sen_rgb_valid(sen_rgb_valid),
        .sen_rgb_sol(sen_rgb_sol),
        .sen_rgb_data(sen_rgb_data),
        .sen_trc_valid(sen_trc_valid),
        .sen_trc_sol(sen_trc_sol),
        .sen_trc_data(sen_trc_data),
        .sen_prf_valid(sen_prf_valid),
        .sen_prf_sol(sen_prf_sol),
        .sen_prf_data(sen_prf_data),
        .map_valid(map_valid),
        .map_sol(map_sol),
        .map_data(map_data),
        .rpt_valid(rpt_valid),
        .rpt_data(rpt_data),
        .rpt_ready(rpt_ready),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .cfg_req(cfg_req),
        .cfg_wr(cfg_wr),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // run state
    string test_name = "";
    real   period_ns = 8.333;
    int    error_count = 0;
    int    cycle = -1;
    int    cycle_limit = 400000;
    bit    procedural = 1'b0;
    bit    finished = 1'b0;
    logic [31:0] random_state = 32'h1234_5678;

    // clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.333;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always #20 reg_clk = ~reg_clk;

    // both resets fall just after time zero, so that their asynchronous clear acts
    initial begin
        #0.5;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
    end

    // ------------------------------------------------------------------
    // Messages and end of run
    // ------------------------------------------------------------------

    function automatic void fail(string message);
        error_count++;
        if (error_count <= MAX_MESSAGES)
            $display("ERROR cycle %0d: %s", cycle, message);
        else if (error_count == MAX_MESSAGES + 1)
            $display("ERROR further messages suppressed");
    endfunction

    function automatic void note(string message);
        $display("cycle %0d: %s", cycle, message);
    endfunction

    task automatic finish_run();
        finished = 1'b1;
        $display("%s: %0d errors", test_name, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish(0);
    endtask

    // watchdog on cycles and on simulated time, in case a clock stops
    always @(posedge clk) begin
        if (!finished && cycle > cycle_limit) begin
            fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
            finish_run();
        end
    end

    initial begin
        #50ms;
        fail("watchdog: simulated time limit");
        finish_run();
    end

    // xorshift generator, kept apart from $urandom so that a run repeats exactly
    function automatic logic [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    // ------------------------------------------------------------------
    // Register map and fusion arithmetic
    // ------------------------------------------------------------------

    function automatic logic [31:0] reset_value(logic [7:0] address);
        case (address)
            ADDR_ID: return BLOCK_ID;
            ADDR_GAIN_RGB: return 32'h0040_4040;
            ADDR_GAIN_TRC: return 32'h0000_4040;
            ADDR_PROFILE: return 32'h0008_0000;
            ADDR_WEIGHTS: return 32'h0010_1010;
            ADDR_THRESHOLDS: return 32'h0100_0080;
            ADDR_CLASS0: return 32'h4040_C060;
            ADDR_CLASS1: return 32'h0000_0080;
            default: return 32'd0;
        endcase
    endfunction

    // writable bits; 0 for read-only and unmapped addresses
    function automatic logic [31:0] write_mask(logic [7:0] address);
        case (address)
            ADDR_STATUS: return 32'h0000_01FF;
            ADDR_LINE_COUNT, ADDR_BLOB_COUNT, ADDR_OVERRUN_COUNT, ADDR_TRUNC_COUNT, ADDR_ERROR_COUNT: return 32'h0000_FFFF;
            ADDR_SHIFT: return 32'h0000_1F1F;
            ADDR_GAIN_RGB: return 32'h00FF_FFFF;
            ADDR_GAIN_TRC: return 32'h0000_FFFF;
            ADDR_PROFILE: return 32'h000F_FFFF;
            ADDR_REFERENCE: return 32'h0000_FFFF;
            ADDR_WEIGHTS: return 32'h00FF_FFFF;
            ADDR_THRESHOLDS: return 32'h0FFF_0FFF;
            ADDR_CLASS0: return 32'hFFFF_FFFF;
            ADDR_CLASS1: return 32'h0000_00FF;
            default: return 32'd0;
        endcase
    endfunction

    function automatic bit is_setting(logic [7:0] address);
        return address >= ADDR_SHIFT && address <= ADDR_CLASS1;
    endfunction

    function automatic bit is_counter(logic [7:0] address);
        return address >= ADDR_LINE_COUNT && address <= ADDR_ERROR_COUNT;
    endfunction

    function automatic bit is_mapped(logic [7:0] address);
        return address == ADDR_ID || address == ADDR_STATUS || is_counter(address) || is_setting(address);
    endfunction

    // five-bit shift field, out-of-range values taken as the nearer end
    function automatic int shift_value(logic [4:0] field);
        int value;
        value = $signed(field);
        if (value > 8)
            value = 8;
        if (value < -8)
            value = -8;
        return value;
    endfunction

    function automatic int apply_gain(logic [7:0] value, logic [7:0] gain);
        int product;
        product = (int'(value) * int'(gain)) >> 6;
        return product > 255 ? 255 : product;
    endfunction

    function automatic int distance(int a, int b);
        return a > b ? a - b : b - a;
    endfunction

    function automatic logic [15:0] fused_word(logic [23:0] rgb, logic [15:0] trc, logic [15:0] height,
                                               logic [31:0] gain_rgb, logic [31:0] gain_trc, logic [31:0] profile,
                                               logic [31:0] reference, logic [31:0] weights, logic [31:0] thresholds);
        int red;
        int green;
        int blue;
        int elongation;
        int angle;
        int darkness;
        int tone;
        int deviation;
        int score;
        bit grow;
        bit seed;
        logic [11:0] score_bits;

        red = apply_gain(rgb[7:0], gain_rgb[7:0]);
        green = apply_gain(rgb[15:8], gain_rgb[15:8]);
        blue = apply_gain(rgb[23:16], gain_rgb[23:16]);
        elongation = apply_gain(trc[7:0], gain_trc[7:0]);
        angle = apply_gain(trc[15:8], gain_trc[15:8]);

        darkness = 255 - ((red + 2 * green + blue) >> 2);
        tone = distance(elongation, int'(reference[7:0])) + distance(angle, int'(reference[15:8]));
        if (tone > 255)
            tone = 255;
        deviation = distance(int'(height), int'(profile[15:0])) >> profile[19:16];
        if (deviation > 255)
            deviation = 255;

        score = (int'(weights[7:0]) * darkness + int'(weights[15:8]) * tone + int'(weights[23:16]) * deviation) >> 4;
        if (score > 4095)
            score = 4095;
        grow = score >= int'(thresholds[11:0]);
        seed = grow && score >= int'(thresholds[27:16]);
        score_bits = score[11:0];
        return {seed, grow, 2'b00, score_bits};
    endfunction

    // ------------------------------------------------------------------
    // Map checker
    // ------------------------------------------------------------------
    // An entry is {don't care data, input cycle[30:0], sol, data[15:0]}.

    logic [48:0] map_expected[$];
    int          map_words_seen = 0;
    int          case_start = 0;
    int          map_latency_max = -1;
    int          map_sol_last = -1;
    int          line_cycles_max = 0;
    bit          rst_touched = 1'b1;
    bit          reg_rst_touched = 1'b1;

    // reports
    bit          report_held = 1'b0;
    logic [63:0] report_held_data = 64'd0;
    int          reports_taken = 0;
    int          reports_since_reset = 0;

    // model-checked reports
    logic [63:0] report_file[0:REPORT_DEPTH-1];
    bit          report_used[0:REPORT_DEPTH-1];
    int          report_expected_count = 0;
    int          report_matched = 0;

    // report deadlines, by the last profile sample of each line since reset
    bit          deadlines_on = 1'b0;
    int          line_end[int];
    int          late_reports = 0;
    int          deadline_margin = 0;

    // procedural reports: value, compare mask
    logic [63:0] report_want_value[$];
    logic [63:0] report_want_mask[$];
    bit          report_check_on = 1'b0;

    always @(negedge rst_n) rst_touched = 1'b1;

    function automatic void check_map(int now);
        logic [48:0] entry;
        int input_cycle;
        int due;
        if (map_valid) begin
            map_words_seen++;
            if (map_sol) begin
                if (map_sol_last >= 0 && now - map_sol_last > line_cycles_max)
                    line_cycles_max = now - map_sol_last;
                map_sol_last = now;
            end
            if (map_expected.size() == 0) begin
                fail($sformatf("unexpected map word sol=%0d data=%04h", map_sol, map_data));
                return;
            end
            entry = map_expected.pop_front();
            input_cycle = case_start + int'(entry[47:17]);
            due = input_cycle + MAP_LATENCY;
            if (!procedural && !stim[entry[47:17]][45])
                fail($sformatf("expected map word names input cycle %0d, which has no profile sample", entry[47:17]));
            if (now - input_cycle > map_latency_max)
                map_latency_max = now - input_cycle;
            if (due != now)
                fail($sformatf("map word for input cycle %0d seen in cycle %0d, expected in cycle %0d",
                               entry[47:17], now, due));
            if (map_sol != entry[16])
                fail($sformatf("map_sol %0d, expected %0d (input cycle %0d)", map_sol, entry[16], entry[47:17]));
            if (!entry[48] && map_data != entry[15:0])
                fail($sformatf("map_data %04h, expected %04h (input cycle %0d, sol %0d)",
                               map_data, entry[15:0], entry[47:17], entry[16]));
        end else if (map_expected.size() > 0) begin
            entry = map_expected[0];
            due = case_start + int'(entry[47:17]) + MAP_LATENCY;
            if (due <= now) begin
                fail($sformatf("missing map word for input cycle %0d, due in cycle %0d, data %04h",
                               entry[47:17], due, entry[15:0]));
                void'(map_expected.pop_front());
            end
        end
    endfunction

    function automatic string report_text(logic [63:0] report);
        return $sformatf("%016h (class %0d flags %05b limits %0d%0d overrun %0d line %0d area %0d x %0d..%0d height %0d)",
                         report, report[63:62], report[61:57], report[56], report[55], report[54],
                         report[53:38], report[37:24], report[23:16], report[15:8], report[7:0]);
    endfunction

    function automatic void check_deadline(logic [63:0] report);
        int line;
        int lateness;
        line = int'(report[53:38]);
        if (!line_end.exists(line))
            return;
        lateness = cycle - (case_start + line_end[line] + REPORT_DEADLINE);
        if (-lateness < deadline_margin)
            deadline_margin = -lateness;
        if (lateness > 0) begin
            late_reports++;
            fail($sformatf("report %0d cycles after its deadline: %s", lateness, report_text(report)));
        end
    endfunction

    function automatic void take_report(logic [63:0] report);
        bit found;
        reports_taken++;
        reports_since_reset++;
        if (deadlines_on)
            check_deadline(report);
        if (!procedural) begin
            found = 1'b0;
            for (int i = 0; i < report_expected_count && !found; i++) begin
                if (!report_used[i] && report_file[i] == report) begin
                    report_used[i] = 1'b1;
                    found = 1'b1;
                end
            end
            if (found)
                report_matched++;
            else
                fail($sformatf("unexpected report %s", report_text(report)));
        end else if (report_check_on) begin
            found = 1'b0;
            for (int i = 0; i < report_want_value.size() && !found; i++) begin
                if ((report & report_want_mask[i]) == report_want_value[i]) begin
                    report_want_value.delete(i);
                    report_want_mask.delete(i);
                    found = 1'b1;
                end
            end
            if (!found)
                fail($sformatf("unexpected report %s", report_text(report)));
        end
    endfunction

    function automatic void check_reports(bit reset_in_cycle);
        if (!rst_n) begin
            report_held = 1'b0;
            return;
        end
        if (report_held && !reset_in_cycle) begin
            if (!rpt_valid)
                fail("rpt_valid fell before the report was taken");
            else if (rpt_data != report_held_data)
                fail($sformatf("rpt_data changed from %016h to %016h before it was taken", report_held_data, rpt_data));
        end
        report_held = 1'b0;
        if (rpt_valid) begin
            if (rpt_ready)
                take_report(rpt_data);
            else begin
                report_held = 1'b1;
                report_held_data = rpt_data;
            end
        end
    endfunction

    // outputs are sampled at the rising edge that ends each cycle
    always @(posedge clk) begin
        bit reset_in_cycle;
        if (cycle >= 0) begin
            reset_in_cycle = rst_touched;
            rst_touched = !rst_n;
            if (!rst_n && (map_valid || rpt_valid))
                fail($sformatf("map_valid %0d or rpt_valid %0d high during rst_n", map_valid, rpt_valid));
            if (reset_in_cycle)
                reports_since_reset = 0;
            check_map(cycle);
            check_reports(reset_in_cycle);
        end
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------
    // Register port controller and protocol monitor
    // ------------------------------------------------------------------

    logic [31:0] shadow[0:255];
    bit          cfg_abort = 1'b0;
    bit          settings_busy = 1'b0;
    int          last_sol_cycle = -1000;
    real         cfg_ack_rise_time = 0.0;
    real         idle_edge_time = -1.0;
    bit          ack_previous = 1'b0;
    bit          request_previous = 1'b0;
    bit          request_before = 1'b0;
    bit          read_previous = 1'b0;
    logic [31:0] rdata_previous = 32'd0;

    function automatic void shadow_defaults();
        for (int a = 0; a < 256; a++)
            shadow[a] = reset_value(a[7:0]);
    endfunction

    always @(negedge reg_rst_n) reg_rst_touched = 1'b1;

    always @(posedge reg_clk) begin
        bit reset_in_cycle;
        reset_in_cycle = reg_rst_touched;
        reg_rst_touched = !reg_rst_n;
        if (!reg_rst_n && cfg_ack)
            fail("cfg_ack high during reg_rst_n");
        if (!reset_in_cycle) begin
            if (ack_previous && !cfg_ack && request_previous)
                fail("cfg_ack fell while cfg_req was high");
            if (!ack_previous && cfg_ack && !request_previous && !request_before)
                fail("cfg_ack rose without a request");
            if (ack_previous && cfg_ack && !request_previous && !request_before)
                fail("cfg_ack stayed high two edges after cfg_req fell");
            if (ack_previous && cfg_ack && read_previous && cfg_rdata != rdata_previous)
                fail($sformatf("cfg_rdata changed from %08h to %08h while cfg_ack was high", rdata_previous, cfg_rdata));
        end
        if (!ack_previous && cfg_ack)
            cfg_ack_rise_time = $realtime;
        ack_previous = cfg_ack;
        request_before = request_previous;
        request_previous = cfg_req;
        read_previous = !cfg_wr;
        rdata_previous = cfg_rdata;
    end

    // Raise a request at the first edge that samples cfg_ack low. A transfer that follows
    // another one at once may use the edge at which the last one saw cfg_ack fall.
    task automatic cfg_start(bit write, logic [7:0] address, logic [31:0] data, bit at_idle_edge = 1'b0);
        int waited = 0;
        if (!at_idle_edge)
            @(posedge reg_clk);
        while (cfg_ack || !reg_rst_n) begin
            waited++;
            if (waited > CFG_TIMEOUT) begin
                fail("cfg_ack or reg_rst_n never fell before a new transfer");
                return;
            end
            @(posedge reg_clk);
        end
        #1;
        cfg_wr = write;
        cfg_addr = address;
        cfg_wdata = data;
        cfg_req = 1'b1;
    endtask

    // wait for cfg_ack; ok is 0 on timeout or when the controller was reset
    task automatic cfg_wait_ack(output logic [31:0] rdata, output bit ok);
        int waited = 0;
        ok = 1'b0;
        rdata = 32'd0;
        forever begin
            @(posedge reg_clk);
            if (cfg_abort)
                return;
            if (cfg_ack) begin
                rdata = cfg_rdata;
                ok = 1'b1;
                return;
            end
            waited++;
            if (waited > CFG_TIMEOUT) begin
                fail($sformatf("no cfg_ack for %s of address %02h", cfg_wr ? "write" : "read", cfg_addr));
                return;
            end
        end
    endtask

    // drop the request after hold extra cycles and wait for cfg_ack to fall
    task automatic cfg_finish(int hold);
        int waited = 0;
        repeat (hold) @(posedge reg_clk);
        #1;
        cfg_req = 1'b0;
        forever begin
            @(posedge reg_clk);
            if (!cfg_ack && !cfg_abort)
                idle_edge_time = $realtime;
            if (!cfg_ack || cfg_abort)
                return;
            waited++;
            if (waited > CFG_TIMEOUT) begin
                fail("cfg_ack never fell after cfg_req fell");
                return;
            end
        end
    endtask

    task automatic cfg_transfer(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] rdata);
        bit ok;
        cfg_start(write, address, data, $realtime == idle_edge_time);
        cfg_wait_ack(rdata, ok);
        if (ok)
            cfg_finish(0);
    endtask

    // settings writes keep clear of a profile sol so that the bench knows the line they apply to
    task automatic reg_write(logic [7:0] address, logic [31:0] data);
        logic [31:0] unused;
        if (is_setting(address)) begin
            settings_busy = 1'b1;
            while (cycle - last_sol_cycle < 40)
                @(posedge clk);
        end
        cfg_transfer(1'b1, address, data, unused);
        if (is_setting(address))
            shadow[address] = data & write_mask(address);
        settings_busy = 1'b0;
    endtask

    task automatic reg_read(logic [7:0] address, output logic [31:0] data);
        cfg_transfer(1'b0, address, 32'd0, data);
    endtask

    task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== expected)
            fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
    endtask

    // ------------------------------------------------------------------
    // Model-checked cases
    // ------------------------------------------------------------------

    logic [63:0] stim[0:STIM_DEPTH-1];
    logic [47:0] map_file[0:MAP_DEPTH-1];
    logic [71:0] cfg_file[0:CFG_DEPTH-1];
    logic [31:0] length_file[0:0];
    bit          cfg_written[0:255];
    int          case_length = 0;
    int          case_sols = 0;
    bit          case_sols_unclear = 1'b0;
    int          case_release = -1000;
    bit          cfg_player_done = 1'b0;

    function automatic bit file_exists(string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0)
            return 1'b0;
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic void apply_stimulus(logic [63:0] word);
        rst_n = word[0];
        sen_rgb_valid = word[1];
        sen_rgb_sol = word[2];
        sen_rgb_data = word[26:3];
        sen_trc_valid = word[27];
        sen_trc_sol = word[28];
        sen_trc_data = word[44:29];
        sen_prf_valid = word[45];
        sen_prf_sol = word[46];
        sen_prf_data = word[62:47];
        rpt_ready = word[63];
    endfunction

    // case writes start at the first reg_clk edge after their core cycle
    task automatic play_cfg();
        int index = 0;
        int start;
        logic [31:0] unused;
        forever begin
            if (index >= CFG_DEPTH || cfg_file[index][71:40] == 32'hFFFF_FFFF)
                break;
            while (cycle < case_start + int'(cfg_file[index][71:40]))
                @(posedge clk);
            start = cycle;
            cfg_transfer(1'b1, cfg_file[index][39:32], cfg_file[index][31:0], unused);
            cfg_written[cfg_file[index][39:32]] = 1'b1;
            if (cycle - start > 200)
                fail($sformatf("case write %0d took %0d cycles, the model allows 200", index, cycle - start));
            index++;
        end
        cfg_player_done = 1'b1;
    endtask

    // lane count that each case was written for, 4 for a name ending in _four
    function automatic int case_lanes(string name);
        int size;
        size = name.len();
        return size > 5 && name.substr(size - 5, size - 1) == "_four" ? 4 : 2;
    endfunction

    // One case after another in a run, each from its own core reset
    task automatic run_case(string name, bit first);
        string base;
        logic [31:0] status;
        logic [31:0] value;
        int map_count;
        int class3_count;
        int drained;
        int quiet;
        int matched_before;
        bit previous_reset;
        bit sustained;

        sustained = name == "sustained" || name == "sustained_four";
        base = {"tests/cases/", name};
        if (case_lanes(name) != LANES) begin
            fail($sformatf("case %s is written for %0d lanes, the design has %0d", name, case_lanes(name), LANES));
            finish_run();
        end
        foreach (cfg_written[a])
            cfg_written[a] = 1'b0;
        if (!file_exists({base, ".stim"}) || !file_exists({base, ".map"}) || !file_exists({base, ".rpt"})
            || !file_exists({base, ".cfg"}) || !file_exists({base, ".len"})) begin
            fail($sformatf("case files %s.* missing", base));
            finish_run();
        end

        // entries past the end of a file read as the end marker
        foreach (map_file[i])
            map_file[i] = '1;
        foreach (report_file[i])
            report_file[i] = '1;
        foreach (cfg_file[i])
            cfg_file[i] = '1;
        $readmemh({base, ".len"}, length_file);
        $readmemh({base, ".stim"}, stim);
        $readmemh({base, ".map"}, map_file);
        $readmemh({base, ".rpt"}, report_file);
        $readmemh({base, ".cfg"}, cfg_file);
        case_length = int'(length_file[0]);
        if (case_length <= 0 || case_length > STIM_DEPTH) begin
            fail($sformatf("case length %0d out of range", case_length));
            finish_run();
        end
        if (!first && stim[0][0]) begin
            fail($sformatf("case %s follows another one and does not start with a core reset", name));
            finish_run();
        end

        // expected map words are due from this case's first cycle on
        @(negedge clk);
        case_start = cycle;
        cycle_limit = case_start + case_length + DRAIN_CYCLES + 8000;
        map_count = 0;
        while (map_count < MAP_DEPTH && map_file[map_count] !== 48'hFFFF_FFFF_FFFF) begin
            map_expected.push_back({1'b0, map_file[map_count]});
            map_count++;
        end
        report_expected_count = 0;
        report_matched = 0;
        class3_count = 0;
        while (report_expected_count < REPORT_DEPTH && report_file[report_expected_count] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
            report_used[report_expected_count] = 1'b0;
            report_expected_count++;
        end
        note($sformatf("case %s: %0d cycles, %0d map words, %0d reports", name, case_length, map_count,
                       report_expected_count));
        line_end.delete();
        late_reports = 0;
        deadline_margin = REPORT_DEADLINE;
        deadlines_on = sustained;
        map_sol_last = -1;
        cfg_player_done = 1'b0;

        // register port leaves reset after four reg_clk cycles
        shadow_defaults();
        fork
            begin
                if (first) begin
                    repeat (4) @(posedge reg_clk);
                    #0.5;
                    reg_rst_n = 1'b1;
                end
                play_cfg();
            end
        join_none

        // Stimulus, one word per core cycle. Inputs change at the falling edge, because a time step
        // of their own after the rising edge makes every cycle about a tenth slower.
        previous_reset = 1'b1;
        case_sols = 0;
        case_sols_unclear = 1'b0;
        for (int k = 0; k < case_length; k++) begin
            if (k > 0)
                @(negedge clk);
            if (cycle != case_start + k)
                fail($sformatf("stimulus out of step: cycle %0d, word %0d", cycle, k));
            apply_stimulus(stim[k]);
            if (!stim[k][0]) begin
                case_sols = 0;
                previous_reset = 1'b1;
                line_end.delete();
            end else begin
                if (previous_reset)
                    case_release = k;
                previous_reset = 1'b0;
                if (stim[k][45] && stim[k][46]) begin
                    case_sols++;
                    if (k - case_release < 8)
                        case_sols_unclear = 1'b1;
                end
                if (stim[k][45] && case_sols > 0)
                    line_end[case_sols - 1] = k;
            end
        end

        // drain reports with rpt_ready high, then watch a quiet stretch for stray reports
        drained = 0;
        quiet = 0;
        while (drained < DRAIN_CYCLES
               && (report_matched < report_expected_count || !cfg_player_done || quiet < QUIET_CYCLES)) begin
            matched_before = report_matched;
            @(negedge clk);
            sen_rgb_valid = 1'b0;
            sen_trc_valid = 1'b0;
            sen_prf_valid = 1'b0;
            sen_rgb_sol = 1'b0;
            sen_trc_sol = 1'b0;
            sen_prf_sol = 1'b0;
            rpt_ready = 1'b1;
            drained++;
            quiet = report_matched == matched_before && report_matched == report_expected_count ? quiet + 1 : 0;
        end

        if (map_expected.size() != 0)
            fail($sformatf("%0d map words never appeared", map_expected.size()));
        if (report_matched != report_expected_count) begin
            fail($sformatf("%0d of %0d expected reports never appeared", report_expected_count - report_matched,
                           report_expected_count));
            drained = 0;
            for (int i = 0; i < report_expected_count && drained < 10; i++) begin
                if (!report_used[i]) begin
                    note($sformatf("missing report %s", report_text(report_file[i])));
                    drained++;
                end
            end
        end
        for (int i = 0; i < report_expected_count; i++) begin
            if (report_file[i][63:62] == 2'd3)
                class3_count++;
        end
        if (deadlines_on)
            note($sformatf("%0d reports later than %0d cycles after the last sample of their closing line, smallest margin %0d",
                           late_reports, REPORT_DEADLINE, deadline_margin));
        deadlines_on = 1'b0;

        // status and counters against what the ports showed
        reg_read(ADDR_STATUS, status);
        note($sformatf("STATUS %03h", status));
        if (!cfg_written[ADDR_LINE_COUNT] && !case_sols_unclear)
            reg_expect(ADDR_LINE_COUNT, case_sols > 65535 ? 32'hFFFF : case_sols, "LINE_COUNT against profile sols");
        if (!cfg_written[ADDR_BLOB_COUNT])
            reg_expect(ADDR_BLOB_COUNT, reports_since_reset > 65535 ? 32'hFFFF : reports_since_reset,
                       "BLOB_COUNT against reports taken");
        reg_read(ADDR_TRUNC_COUNT, value);
        if (!cfg_written[ADDR_TRUNC_COUNT] && !cfg_written[ADDR_STATUS]) begin
            if (value[15:0] == 0 && status[BIT_TRUNCATED])
                fail("STATUS.truncated set with TRUNC_COUNT 0");
            if (value[15:0] != 0 && !status[BIT_TRUNCATED])
                fail("TRUNC_COUNT counts with STATUS.truncated clear");
        end
        reg_read(ADDR_OVERRUN_COUNT, value);
        if (!cfg_written[ADDR_OVERRUN_COUNT] && !cfg_written[ADDR_STATUS] && (value[15:0] != 0) != status[BIT_OVERRUN])
            fail($sformatf("OVERRUN_COUNT %0d disagrees with STATUS.overrun", value));
        if ((name == "workload" || sustained) && value != 0)
            fail($sformatf("OVERRUN_COUNT %0d in case %s", value, name));
        reg_read(ADDR_ERROR_COUNT, value);
        if (!cfg_written[ADDR_ERROR_COUNT] && !cfg_written[ADDR_STATUS] && (value[15:0] != 0) != (status[8:4] != 0))
            fail($sformatf("ERROR_COUNT %0d disagrees with STATUS %03h", value, status));
        if (name == "workload" || sustained) begin
            if (value != 0)
                fail($sformatf("ERROR_COUNT %0d in case %s", value, name));
            if (status[BIT_OVERRUN] || status[BIT_LABEL_EXHAUSTED] || status[8:4] != 0)
                fail($sformatf("STATUS %03h shows an overrun, label exhaustion or an error in case %s", status, name));
            if (status[BIT_TRUNCATED] != (class3_count != 0))
                fail($sformatf("STATUS.truncated %0d with %0d truncated reports expected", status[BIT_TRUNCATED], class3_count));
        end
        if (name == "workload") begin
            $display("FIGURE line_cycles %0d", line_cycles_max);
            $display("FIGURE map_latency %0d", map_latency_max);
        end
        note($sformatf("case %s done: map words %0d, reports %0d, longest sol interval %0d, largest map latency %0d, %0d errors so far",
                       name, map_words_seen, reports_taken, line_cycles_max, map_latency_max, error_count));
    endtask

    // ------------------------------------------------------------------
    // Procedural traffic
    // ------------------------------------------------------------------
    // Every line is 512 samples with the three streams in step, followed
    // by a gap. Expected map words are computed here as each profile
    // sample leaves, from the settings active for its line.

    bit          traffic_on = 1'b0;
    bit          traffic_random = 1'b0;
    bit          burst_on = 1'b0;
    int          burst_words = 0;
    int          burst_length = 2;
    bit          burst_rgb = 1'b1;
    bit          burst_checked = 1'b0;
    logic [31:0] burst_settings[16:24];
    int          traffic_column = -1;
    int          gap_left = 0;
    int          line_index = 0;
    int          lines_counted = 0;
    int          release_cycle = -1000;
    int          start_delay = 4;
    int          ready_mode = 0;
    bit          pulse_extra_rgb = 1'b0;
    real         event_time = 0.0;

    // next-line options, consumed at the start of the line
    int          next_gap = LINE_GAP;
    int          next_skip_rgb = -1;
    int          next_skip_trc = -1;
    bit          next_extra_rgb = 1'b0;
    bit          next_extra_trc = 1'b0;
    bit          next_extra_prf = 1'b0;
    int          line_gap = LINE_GAP;
    int          skip_rgb = -1;
    int          skip_trc = -1;
    bit          extra_rgb = 1'b0;
    bit          extra_trc = 1'b0;
    bit          extra_prf = 1'b0;

    // constant line data and marked rectangles (profile height raised)
    logic [23:0] plan_rgb = 24'hC8C8C8;
    logic [15:0] plan_trc = 16'h0000;
    logic [15:0] plan_prf = 16'h0000;
    logic [15:0] plan_mark = 16'hFFFF;
    int          mark_count = 0;
    int          mark_first_line[0:7];
    int          mark_last_line[0:7];
    int          mark_first_column[0:7];
    int          mark_last_column[0:7];
    int          mark_step[0:7];

    // data delivered to registration, for the line delays
    logic [23:0] rgb_ring[0:2][0:511];
    logic [15:0] trc_ring[0:2][0:511];

    // settings active for the current line
    logic [31:0] active[16:24];

    function automatic bit is_marked(int line, int column);
        for (int i = 0; i < mark_count; i++) begin
            if (line >= mark_first_line[i] && line <= mark_last_line[i] && column >= mark_first_column[i]
                && column <= mark_last_column[i] && (column - mark_first_column[i]) % mark_step[i] == 0)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void add_mark(int first_line, int last_line, int first_column, int last_column, int step);
        mark_first_line[mark_count] = first_line;
        mark_last_line[mark_count] = last_line;
        mark_first_column[mark_count] = first_column;
        mark_last_column[mark_count] = last_column;
        mark_step[mark_count] = step;
        mark_count++;
    endfunction

    // one report per region of a rectangle, with the class left open
    function automatic void expect_regions(int first_line, int last_line, int first_column, int last_column, int step);
        int height;
        int width;
        logic [63:0] value;
        height = last_line - first_line + 1;
        if (step == 1) begin
            width = last_column - first_column + 1;
            value = {2'b00, 5'b00000, 1'b0, 1'b0, 1'b0, 16'(last_line + 1), 14'(width * height),
                     8'(first_column >> 1), 8'(last_column >> 1), 8'(height)};
            report_want_value.push_back(value);
            report_want_mask.push_back(64'h01FF_FFFF_FFFF_FFFF);
        end else begin
            for (int x = first_column; x <= last_column; x += step) begin
                value = {2'b00, 5'b00000, 1'b0, 1'b0, 1'b0, 16'(last_line + 1), 14'(height),
                         8'(x >> 1), 8'(x >> 1), 8'(height)};
                report_want_value.push_back(value);
                report_want_mask.push_back(64'h01FF_FFFF_FFFF_FFFF);
            end
        end
    endfunction

    function automatic void drive_idle();
        sen_rgb_valid = 1'b0;
        sen_rgb_sol = 1'b0;
        sen_rgb_data = random32();
        sen_trc_valid = 1'b0;
        sen_trc_sol = 1'b0;
        sen_trc_data = random32();
        sen_prf_valid = 1'b0;
        sen_prf_sol = 1'b0;
        sen_prf_data = random32();
    endfunction

    function automatic logic [15:0] expected_word(int line, int column, logic [15:0] height);
        int rgb_address;
        int trc_address;
        logic [23:0] rgb;
        logic [15:0] trc;
        if (line < 2)
            return 16'd0;
        rgb_address = column + shift_value(active[ADDR_SHIFT][4:0]);
        trc_address = column + shift_value(active[ADDR_SHIFT][12:8]);
        rgb = (rgb_address >= 0 && rgb_address <= 511) ? rgb_ring[(line - 2) % 3][rgb_address] : 24'd0;
        trc = (trc_address >= 0 && trc_address <= 511) ? trc_ring[(line - 1) % 3][trc_address] : 16'd0;
        return fused_word(rgb, trc, height, active[ADDR_GAIN_RGB], active[ADDR_GAIN_TRC], active[ADDR_PROFILE],
                          active[ADDR_REFERENCE], active[ADDR_WEIGHTS], active[ADDR_THRESHOLDS]);
    endfunction

    function automatic void traffic_step();
        logic [23:0] rgb;
        logic [15:0] trc;
        logic [15:0] height;
        int slot;

        drive_idle();

        // samples during rst_n must be ignored
        if (!rst_n) begin
            sen_rgb_valid = random32() % 2;
            sen_rgb_sol = random32() % 2;
            sen_trc_valid = random32() % 2;
            sen_trc_sol = random32() % 2;
            sen_prf_valid = random32() % 2;
            sen_prf_sol = random32() % 2;
            traffic_column = -1;
            gap_left = 0;
            line_index = 0;
            return;
        end
        if (pulse_extra_rgb) begin
            sen_rgb_valid = 1'b1;
            pulse_extra_rgb = 1'b0;
            event_time = $realtime;
        end
        if (cycle < release_cycle + start_delay)
            return;

        // short lines back to back, RGB samples beyond column 511
        if (burst_on) begin
            sen_prf_valid = 1'b1;
            sen_prf_sol = burst_words % burst_length == 0;
            sen_rgb_valid = burst_rgb;
            // checked words need settings whose score depends on the profile height alone
            if (burst_checked)
                map_expected.push_back({1'b0, 31'(cycle), sen_prf_sol,
                                        fused_word(24'd0, 16'd0, sen_prf_data, burst_settings[ADDR_GAIN_RGB],
                                                   burst_settings[ADDR_GAIN_TRC], burst_settings[ADDR_PROFILE],
                                                   burst_settings[ADDR_REFERENCE], burst_settings[ADDR_WEIGHTS],
                                                   burst_settings[ADDR_THRESHOLDS])});
            else
                map_expected.push_back({1'b1, 31'(cycle), sen_prf_sol, 16'd0});
            if (sen_prf_sol) begin
                lines_counted++;
                last_sol_cycle = cycle;
            end
            burst_words++;
            return;
        end

        if (traffic_column < 0) begin
            if (gap_left > 0) begin
                if (gap_left == line_gap) begin
                    sen_rgb_valid = extra_rgb;
                    sen_trc_valid = extra_trc;
                    sen_prf_valid = extra_prf;
                end
                gap_left--;
                return;
            end
            if (!traffic_on || settings_busy)
                return;
            for (int a = ADDR_SHIFT; a <= ADDR_CLASS1; a++)
                active[a] = shadow[a];
            line_gap = next_gap;
            skip_rgb = next_skip_rgb;
            skip_trc = next_skip_trc;
            extra_rgb = next_extra_rgb;
            extra_trc = next_extra_trc;
            extra_prf = next_extra_prf;
            next_gap = LINE_GAP;
            next_skip_rgb = -1;
            next_skip_trc = -1;
            next_extra_rgb = 1'b0;
            next_extra_trc = 1'b0;
            next_extra_prf = 1'b0;
            traffic_column = 0;
            lines_counted++;
            last_sol_cycle = cycle;
        end

        if (traffic_random) begin
            rgb = random32();
            trc = random32();
            height = random32();
        end else begin
            rgb = plan_rgb;
            trc = plan_trc;
            height = is_marked(line_index, traffic_column) ? plan_mark : plan_prf;
        end

        sen_prf_valid = 1'b1;
        sen_prf_sol = traffic_column == 0;
        sen_prf_data = height;
        sen_rgb_valid = traffic_column != skip_rgb;
        sen_rgb_sol = traffic_column == 0;
        sen_rgb_data = rgb;
        sen_trc_valid = traffic_column != skip_trc;
        sen_trc_sol = traffic_column == 0;
        sen_trc_data = trc;

        // a missing secondary sample zeroes that stream for the rest of the line
        slot = line_index % 3;
        rgb_ring[slot][traffic_column] = (skip_rgb >= 0 && traffic_column >= skip_rgb) ? 24'd0 : rgb;
        trc_ring[slot][traffic_column] = (skip_trc >= 0 && traffic_column >= skip_trc) ? 16'd0 : trc;
        map_expected.push_back({1'b0, 31'(cycle), traffic_column == 0, expected_word(line_index, traffic_column, height)});

        traffic_column++;
        if (traffic_column == 512) begin
            traffic_column = -1;
            gap_left = line_gap;
            line_index++;
        end
    endfunction

    // inputs change at the falling edge, as in the model-checked cases
    initial begin
        wait (procedural);
        forever begin
            @(negedge clk);
            traffic_step();
            case (ready_mode)
                0: rpt_ready = 1'b1;
                1: rpt_ready = 1'b0;
                default: rpt_ready = random32() % 4 != 0;
            endcase
            if (!rst_n)
                rpt_ready = random32() % 2;
        end
    end

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_line(int line);
        while (line_index < line)
            @(posedge clk);
    endtask

    // wait until the traffic is between the given columns of a line
    task automatic wait_column(int first, int last);
        while (!(traffic_column >= first && traffic_column <= last))
            @(posedge clk);
    endtask

    task automatic wait_reports(int limit, string what);
        int waited = 0;
        while (report_want_value.size() != 0 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (report_want_value.size() != 0) begin
            fail($sformatf("%s: %0d expected reports never appeared", what, report_want_value.size()));
            for (int i = 0; i < report_want_value.size() && i < 5; i++)
                note($sformatf("missing report %s", report_text(report_want_value[i])));
            report_want_value.delete();
            report_want_mask.delete();
        end
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    function automatic void assert_core_reset();
        rst_n = 1'b0;
        while (map_expected.size() > 0 && int'(map_expected[$][47:17]) + MAP_LATENCY >= cycle)
            void'(map_expected.pop_back());
        shadow_defaults();
        lines_counted = 0;
        traffic_column = -1;
        line_index = 0;
        report_want_value.delete();
        report_want_mask.delete();
    endfunction

    // traffic after a core reset is clean, and every report is checked
    function automatic void release_core_reset();
        rst_n = 1'b1;
        release_cycle = cycle;
        line_index = 0;
        traffic_random = 1'b0;
        mark_count = 0;
        ready_mode = 0;
        report_check_on = 1'b1;
    endfunction

    task automatic pulse_core_reset(int low_cycles);
        @(posedge clk);
        #0.5;
        assert_core_reset();
        repeat (low_cycles) @(posedge clk);
        #0.5;
        release_core_reset();
    endtask

    // the controller is reset with the port, so it drops its request
    task automatic assert_reg_reset(bit drop_request);
        reg_rst_n = 1'b0;
        if (drop_request) begin
            cfg_abort = 1'b1;
            cfg_req = 1'b0;
        end
        #0.2;
        if (cfg_ack)
            fail("cfg_ack did not fall at once with reg_rst_n");
    endtask

    task automatic release_reg_reset();
        reg_rst_n = 1'b1;
        cfg_abort = 1'b0;
    endtask

    task automatic pulse_reg_reset(int low_cycles, bit drop_request);
        @(posedge reg_clk);
        #0.5;
        assert_reg_reset(drop_request);
        repeat (low_cycles) @(posedge reg_clk);
        #0.5;
        release_reg_reset();
    endtask

    task automatic power_up();
        #1;
        shadow_defaults();
        fork
            begin
                repeat (5) @(posedge clk);
                #0.5;
                release_core_reset();
            end
            begin
                repeat (4) @(posedge reg_clk);
                #0.5;
                release_reg_reset();
            end
        join
    endtask

    // read every register and compare with the bench copy
    task automatic check_settings(string what);
        for (int a = ADDR_SHIFT; a <= ADDR_CLASS1; a++)
            reg_expect(a[7:0], shadow[a], what);
    endtask

    task automatic check_cleared(string what);
        reg_expect(ADDR_ID, BLOCK_ID, what);
        reg_expect(ADDR_STATUS, 32'd0, what);
        for (int a = ADDR_BLOB_COUNT; a <= ADDR_ERROR_COUNT; a++)
            reg_expect(a[7:0], 32'd0, what);
        check_settings(what);
    endtask

    // random settings for a random start state
    task automatic write_random_settings();
        logic [31:0] value;
        for (int a = ADDR_SHIFT; a <= ADDR_CLASS1; a++) begin
            value = random32();
            if (a == ADDR_SHIFT)
                value = {random32()} & 32'hFFFF_1F1F;
            reg_write(a[7:0], value);
        end
    endtask

    task automatic write_default_settings();
        for (int a = ADDR_SHIFT; a <= ADDR_CLASS1; a++)
            reg_write(a[7:0], reset_value(a[7:0]));
    endtask

    // ------------------------------------------------------------------
    // Registers run
    // ------------------------------------------------------------------

    // One RGB sample beyond column 511 (a protocol event) is placed at a
    // sweep of core cycles around a write that clears the counter or bit.
    task automatic sweep_event_against_write(logic [7:0] address, logic [31:0] write_data, int bit_index, string what);
        logic [31:0] value;
        logic [31:0] unused;
        bit ok;
        bit seen_zero;
        bit seen_one;
        real request_time;
        bit acked_before_event;
        seen_zero = 1'b0;
        seen_one = 1'b0;
        for (int offset = 0; offset <= 52; offset++) begin
            repeat (2) begin
                @(posedge clk);
                pulse_extra_rgb = 1'b1;
                @(posedge clk);
            end
            wait_cycles(8);

            request_time = 1.0e9;
            fork
                begin
                    @(posedge reg_clk);
                    cfg_start(1'b1, address, write_data);
                    request_time = $realtime;
                    cfg_wait_ack(unused, ok);
                    if (ok)
                        cfg_finish(0);
                end
                begin
                    @(posedge reg_clk);
                    repeat (offset) @(posedge clk);
                    pulse_extra_rgb = 1'b1;
                    @(posedge clk);
                    #2;
                    acked_before_event = cfg_ack_rise_time > request_time && cfg_ack_rise_time < event_time;
                end
            join
            wait_cycles(20);
            reg_read(address, value);
            if (bit_index >= 0)
                value = value[bit_index];
            if (value > 1)
                fail($sformatf("%s: reads %0d after a write met one event (offset %0d)", what, value, offset));
            else if (event_time < request_time && value != 0)
                fail($sformatf("%s: event before the request (offset %0d), reads %0d after the write", what, offset, value));
            else if (acked_before_event && value != 1)
                fail($sformatf("%s: event after cfg_ack (offset %0d), reads %0d after the write", what, offset, value));
            if (value == 0)
                seen_zero = 1'b1;
            if (value == 1)
                seen_one = 1'b1;
        end
        if (!seen_zero || !seen_one)
            fail($sformatf("%s: sweep did not cross the write (zero %0d, one %0d)", what, seen_zero, seen_one));
    endtask

    task automatic test_registers();
        logic [31:0] value;
        logic [31:0] readback;
        logic [31:0] unused;
        bit ok;
        int lines;
        int order[9];

        power_up();
        wait_cycles(20);

        // unmapped addresses are read during the region at the area limit
        note("reset values of the mapped registers");
        for (int a = 0; a < 256; a++) begin
            if (is_mapped(a[7:0]))
                reg_expect(a[7:0], reset_value(a[7:0]), "reset value");
        end

        note("settings with lines running");
        traffic_on = 1'b1;
        ready_mode = 0;
        wait_line(3);
        // thresholds first, since the grow threshold above every score keeps regions out of this part
        order[0] = ADDR_THRESHOLDS;
        for (int i = 1; i < 9; i++)
            order[i] = ADDR_SHIFT + i - 1;
        for (int i = 8; i > 1; i--) begin
            int j;
            int swap;
            j = random_range(1, i);
            swap = order[i];
            order[i] = order[j];
            order[j] = swap;
        end
        for (int i = 0; i < 9; i++) begin
            logic [7:0] address;
            address = order[i][7:0];
            value = random32();
            if (address == ADDR_WEIGHTS)
                value = value & 32'hFF3F_3F3F;
            if (address == ADDR_THRESHOLDS)
                value = {value[31:28], value[27:16], value[15:12], 12'(random_range(3012, 4095))};
            if (address == ADDR_SHIFT)
                value = (value & 32'hFFFF_E0E0) | {19'd0, 5'(random_range(-8, 8)), 3'd0, 5'(random_range(-8, 8))};
            if (i % 2 == 0)
                wait_column(64, 300);
            else
                while (traffic_column >= 0) @(posedge clk);
            reg_write(address, value);
            reg_expect(address, value & write_mask(address), "setting readback");
        end
        reg_write(ADDR_ID, 32'hFFFF_FFFF);
        reg_expect(ADDR_ID, BLOCK_ID, "write to ID");
        wait_line(line_index + 2);

        note("out-of-range shifts");
        wait_column(64, 300);
        reg_write(ADDR_SHIFT, 32'h0000_100F);
        reg_read(ADDR_SHIFT, value);
        if (value != 32'h0000_100F && value != 32'h0000_1808)
            fail($sformatf("SHIFT reads %08h after a write of 0000100F", value));
        wait_line(line_index + 2);
        wait_column(64, 300);
        reg_write(ADDR_SHIFT, 32'h0000_0F10);
        wait_line(line_index + 2);

        note("defaults back, one region");
        write_default_settings();
        wait_line(line_index + 3);
        report_check_on = 1'b1;
        lines = line_index + 1;
        add_mark(lines, lines + 5, 100, 163, 1);
        expect_regions(lines, lines + 5, 100, 163, 1);
        wait_line(lines + 8);
        wait_reports(2000, "single region");

        note("overrun line");
        wait_column(64, 300);
        next_gap = 200;
        wait_line(line_index + 2);

        note("protocol events");
        next_gap = 300;
        next_extra_rgb = 1'b1;
        next_extra_trc = 1'b1;
        next_extra_prf = 1'b1;
        wait_line(line_index + 2);

        note("skew events");
        next_skip_rgb = 100;
        next_skip_trc = 200;
        wait_line(line_index + 4);

        note("label exhaustion on a comb of 256 pixels");
        lines = line_index + 1;
        add_mark(lines, lines, 0, 510, 2);
        expect_regions(lines, lines, 0, 508, 2);
        wait_line(lines + 2);
        wait_reports(8000, "comb of 255 regions");
        wait_line(line_index + 2);

        note("report stall");
        ready_mode = 1;
        lines = line_index + 1;
        add_mark(lines, lines, 1, 509, 4);
        expect_regions(lines, lines, 1, 509, 4);
        wait_line(lines + 3);
        ready_mode = 0;
        wait_reports(4000, "comb of 128 regions");

        note("region at the area limit, unmapped addresses meanwhile");
        lines = line_index + 1;
        add_mark(lines, lines + 31, 0, 511, 1);
        report_want_value.push_back({2'b11, 5'b00000, 1'b0, 1'b1, 1'b0, 16'(lines + 31), 14'h3FFF, 8'd0, 8'd255, 8'd32});
        report_want_mask.push_back(64'hFFFF_FFFF_FFFF_FFFF);
        fork
            wait_line(lines + 33);
            begin
                for (int a = 0; a < 256; a++) begin
                    if (!is_mapped(a[7:0]))
                        reg_expect(a[7:0], 32'd0, "unmapped address before any write");
                end
                for (int a = 0; a < 256; a++) begin
                    if (!is_mapped(a[7:0]))
                        reg_write(a[7:0], random32());
                end
            end
        join
        wait_reports(4000, "truncated region");

        note("status bits and counters");
        wait_column(64, 200);
        reg_expect(ADDR_STATUS, 32'h0000_01FF, "STATUS after every event");
        reg_expect(ADDR_OVERRUN_COUNT, 32'd1, "OVERRUN_COUNT after one short gap");
        reg_expect(ADDR_TRUNC_COUNT, 32'd1, "TRUNC_COUNT after one region at the limit");
        reg_expect(ADDR_BLOB_COUNT, reports_since_reset, "BLOB_COUNT against reports taken");
        reg_expect(ADDR_LINE_COUNT, lines_counted, "LINE_COUNT against lines driven");
        reg_read(ADDR_ERROR_COUNT, value);
        if (value < 5 || value > 32'hFFFF)
            fail($sformatf("ERROR_COUNT %0d after three protocol events and two skewed lines", value));

        note("STATUS write one to clear");
        reg_write(ADDR_STATUS, 32'd0);
        reg_expect(ADDR_STATUS, 32'h0000_01FF, "STATUS after writing zero");
        value = 32'h0000_01FF;
        for (int b = 0; b < 9; b++) begin
            reg_write(ADDR_STATUS, 32'd1 << b);
            value[b] = 1'b0;
            reg_expect(ADDR_STATUS, value, $sformatf("STATUS after clearing bit %0d", b));
        end

        note("counter clear by write");
        for (int a = ADDR_LINE_COUNT; a <= ADDR_ERROR_COUNT; a++) begin
            wait_column(64, 300);
            reg_write(a[7:0], random32());
            if (a == ADDR_LINE_COUNT)
                lines_counted = 0;
            reg_expect(a[7:0], 32'd0, "counter after a write");
        end
        wait_line(line_index + 2);
        wait_column(64, 300);
        reg_expect(ADDR_LINE_COUNT, lines_counted, "LINE_COUNT counting again after a clear");

        note("write against an event in the same stretch");
        traffic_on = 1'b0;
        while (traffic_column >= 0 || gap_left > 0)
            @(posedge clk);
        wait_cycles(40);
        sweep_event_against_write(ADDR_ERROR_COUNT, 32'd0, -1, "ERROR_COUNT write");
        sweep_event_against_write(ADDR_STATUS, 32'd1 << BIT_RGB_PROTOCOL, BIT_RGB_PROTOCOL, "STATUS.rgb_protocol clear");

        // A profile line of one sample in every cycle counts a line and an overrun, and the RGB
        // sample beyond column 511 in the same cycle an error, so 65600 cycles saturate all three.
        // Both shifts at +1 keep every line memory read off the address written in the same cycle.
        // No pixel grows, so the labeler stays out of these lines. A write to the settings range can
        // wait while a profile sol is in the pipeline, which is always the case here, so only reads
        // are made meanwhile.
        note("counters saturate, other addresses read meanwhile");
        reg_write(ADDR_SHIFT, 32'h0000_0101);
        reg_write(ADDR_THRESHOLDS, 32'h0FFF_0FFF);
        wait_cycles(300);
        burst_length = 1;
        burst_words = 0;
        burst_on = 1'b1;
        fork
            wait_cycles(65600);
            begin
                for (int a = 0; a < 256; a++) begin
                    if (!is_mapped(a[7:0]))
                        reg_expect(a[7:0], 32'd0, "unmapped address after a write");
                    else if (is_setting(a[7:0]))
                        reg_expect(a[7:0], shadow[a], "setting after unmapped writes");
                end
            end
        join
        burst_on = 1'b0;
        wait_cycles(40);
        reg_expect(ADDR_LINE_COUNT, 32'hFFFF, "LINE_COUNT after 65600 lines");
        reg_expect(ADDR_OVERRUN_COUNT, 32'hFFFF, "OVERRUN_COUNT after 65600 one-sample lines");
        reg_expect(ADDR_ERROR_COUNT, 32'hFFFF, "ERROR_COUNT after 65600 protocol events");
        for (int a = ADDR_LINE_COUNT; a <= ADDR_ERROR_COUNT; a++) begin
            reg_write(a[7:0], 32'd0);
            reg_expect(a[7:0], 32'd0, "counter cleared after saturation");
        end
        wait_cycles(100);

        // profile lines of one sample in consecutive cycles are overrun lines, with the map as usual
        note("one-sample lines back to back");
        reg_write(ADDR_SHIFT, 32'd0);
        wait_cycles(300);
        burst_length = 1;
        burst_words = 0;
        burst_on = 1'b1;
        wait_cycles(40);
        burst_on = 1'b0;
        wait_cycles(40);
        reg_expect(ADDR_LINE_COUNT, 32'd40, "LINE_COUNT after 40 one-sample lines");

        // A write to a setting waits in the core while a profile sol is in the pipeline, so one
        // made during one-sample lines is held until they stop.
        note("settings write held off by back-to-back lines");
        value = random32();
        burst_words = 0;
        burst_on = 1'b1;
        wait_cycles(10);
        fork
            cfg_transfer(1'b1, ADDR_CLASS1, value, unused);
            begin
                wait_cycles(80);
                burst_on = 1'b0;
            end
        join
        shadow[ADDR_CLASS1] = value & write_mask(ADDR_CLASS1);
        reg_expect(ADDR_CLASS1, shadow[ADDR_CLASS1], "CLASS1 after a write held off by lines");

        // reg_rst_n cuts a held-off write five reg_clk edges after its request
        note("held-off settings write cut by reg_rst_n");
        value = random32();
        burst_words = 0;
        burst_on = 1'b1;
        wait_cycles(10);
        cfg_start(1'b1, ADDR_CLASS0, value);
        repeat (5) @(posedge reg_clk);
        #0.5;
        assert_reg_reset(1'b1);
        repeat (4) @(posedge reg_clk);
        #0.5;
        release_reg_reset();
        wait_cycles(20);
        burst_on = 1'b0;
        wait_cycles(40);
        reg_read(ADDR_CLASS0, readback);
        if (readback != value && readback != shadow[ADDR_CLASS0])
            fail($sformatf("CLASS0 %08h after a held-off write cut by reg_rst_n, neither old %08h nor new %08h",
                           readback, shadow[ADDR_CLASS0], value));
        shadow[ADDR_CLASS0] = readback;
        reg_expect(ADDR_CLASS0, shadow[ADDR_CLASS0], "CLASS0 read again after a cut write");
        reg_expect(ADDR_CLASS1, shadow[ADDR_CLASS1], "CLASS1 kept through reg_rst_n");

        // Lines of seven samples in consecutive cycles keep a start of line in one of the seven
        // stages from the port register to the threshold load in every cycle, so a settings write
        // waits until they stop. The score is the profile deviation alone, so every word is checked.
        note("settings write held off by lines of seven samples");
        reg_write(ADDR_SHIFT, 32'h0000_0808);
        reg_write(ADDR_WEIGHTS, 32'h0010_0000);
        reg_write(ADDR_PROFILE, 32'h0008_0000);
        reg_write(ADDR_THRESHOLDS, 32'h0100_0080);
        wait_cycles(300);
        for (int a = ADDR_SHIFT; a <= ADDR_CLASS1; a++)
            burst_settings[a] = shadow[a];
        value = 32'h0080_0040;
        burst_length = 7;
        burst_words = 0;
        burst_rgb = 1'b0;
        burst_checked = 1'b1;
        burst_on = 1'b1;
        wait_cycles(20);
        fork
            begin
                cfg_start(1'b1, ADDR_THRESHOLDS, value);
                cfg_wait_ack(unused, ok);
                if (ok) begin
                    if (burst_on)
                        fail("THRESHOLDS write acknowledged while lines of seven samples ran");
                    cfg_finish(0);
                end
            end
            begin
                wait_cycles(700);
                burst_on = 1'b0;
            end
        join
        shadow[ADDR_THRESHOLDS] = value & write_mask(ADDR_THRESHOLDS);
        reg_expect(ADDR_THRESHOLDS, shadow[ADDR_THRESHOLDS], "THRESHOLDS after a write held off by lines");

        // the next lines take the new thresholds
        wait_cycles(20);
        burst_settings[ADDR_THRESHOLDS] = shadow[ADDR_THRESHOLDS];
        burst_words = 0;
        burst_on = 1'b1;
        wait_cycles(140);
        burst_on = 1'b0;
        burst_checked = 1'b0;
        burst_rgb = 1'b1;
        wait_cycles(40);

        if (map_expected.size() != 0)
            fail($sformatf("%0d map words never appeared", map_expected.size()));
        note($sformatf("map words %0d, reports %0d", map_words_seen, reports_taken));
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // Resets run
    // ------------------------------------------------------------------

    // random settings, data, report back-pressure and a region in flight
    task automatic build_random_state(int lines);
        report_check_on = 1'b0;
        traffic_random = 1'b1;
        traffic_on = 1'b1;
        ready_mode = 2;
        write_random_settings();
        wait_line(line_index + lines);
        ready_mode = random_range(1, 2);
        wait_cycles(random_range(0, 780));
    endtask

    // clean traffic with one region after a core reset, checked as a report
    task automatic check_after_core_reset(string what);
        int first;
        traffic_on = 1'b1;
        first = random_range(2, 3);
        add_mark(first, first + 3, 96, 140, 1);
        expect_regions(first, first + 3, 96, 140, 1);
        check_cleared(what);
        wait_line(first + 5);
        wait_reports(3000, what);
    endtask

    // access in the first reg_clk cycle after the port leaves reset
    task automatic first_access_after_reg_reset(string what);
        logic [31:0] value;
        logic [31:0] unused;
        bit ok;
        value = random32();
        cfg_wr = 1'b1;
        cfg_addr = ADDR_CLASS0;
        cfg_wdata = value;
        cfg_req = 1'b1;
        cfg_wait_ack(unused, ok);
        if (ok)
            cfg_finish(0);
        else
            fail($sformatf("%s: no cfg_ack for the first access", what));
        shadow[ADDR_CLASS0] = value;
        reg_expect(ADDR_CLASS0, value, what);
    endtask

    // A transfer to WEIGHTS meets rst_n offset core cycles after its request.
    // Until the second clk edge after reg_clk has registered the request the
    // core cannot have acted, so the access must happen after release. A
    // transfer without reset, started 15 reg_clk cycles earlier at the same
    // phase of the two clocks, gives the rise of cfg_ack. The core acknowledged
    // at least one reg_clk cycle before that (two synchronizer stages), so a
    // reset after it must find the access done and not repeat it. One clk
    // period of margin covers the slow drift between the clocks.
    task automatic sweep_core_reset_in_transfer(bit write);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] default_value;
        logic [31:0] value;
        logic [31:0] rdata;
        bit ok;
        real start_time;
        real request_time;
        real registered_time;
        real acknowledged_time;
        real reset_time;
        int edges_after_register;
        bit done_in_core;
        default_value = reset_value(ADDR_WEIGHTS);
        for (int offset = 0; offset <= 64; offset++) begin
            old_value = random32() & 32'h00FF_FFFF;
            new_value = random32() & 32'h00FF_FFFF;
            if (old_value == default_value)
                old_value ^= 1;
            if (new_value == default_value || new_value == old_value)
                new_value ^= 2;

            // a write sweep stores the old value with its calibration transfer
            if (!write)
                reg_write(ADDR_WEIGHTS, old_value);
            wait_cycles(random_range(0, 5));

            // calibration transfer of the same kind, with the old value
            @(posedge reg_clk);
            start_time = $realtime;
            fork
                begin
                    #1;
                    cfg_wr = write;
                    cfg_addr = ADDR_WEIGHTS;
                    cfg_wdata = old_value;
                    cfg_req = 1'b1;
                    cfg_wait_ack(rdata, ok);
                    if (ok)
                        cfg_finish(3);
                end
                repeat (15) @(posedge reg_clk);
            join
            acknowledged_time = cfg_ack_rise_time - 40.0 - start_time;

            rdata = 32'd0;
            request_time = 1.0e9;
            reset_time = 0.0;
            edges_after_register = 0;
            fork
                begin
                    #1;
                    request_time = $realtime;
                    cfg_wr = write;
                    cfg_addr = ADDR_WEIGHTS;
                    cfg_wdata = new_value;
                    cfg_req = 1'b1;
                    cfg_wait_ack(rdata, ok);
                    // hold the request so that a reset can meet a high cfg_ack
                    if (ok)
                        cfg_finish(3);
                end
                begin
                    start_time = $realtime;
                    registered_time = start_time + 40.0;
                    #1;
                    repeat (offset) begin
                        @(posedge clk);
                        if ($realtime > registered_time)
                            edges_after_register++;
                    end
                    #0.5;
                    reset_time = $realtime - start_time;
                    assert_core_reset();
                    repeat (4) @(posedge clk);
                    #0.5;
                    release_core_reset();
                end
            join
            done_in_core = reset_time > acknowledged_time - 40.0 + period_ns + 1.0;
            wait_cycles(10);
            if (write) begin
                reg_read(ADDR_WEIGHTS, value);
                if (edges_after_register < 2 && value != new_value)
                    fail($sformatf("rst_n before the core saw a write (offset %0d): WEIGHTS %06h, expected %06h",
                                   offset, value, new_value));
                else if (done_in_core && value != default_value)
                    fail($sformatf("rst_n after the core acknowledged a write (offset %0d): WEIGHTS %06h, expected default %06h, write repeated",
                                   offset, value, default_value));
                else if (value != new_value && value != default_value)
                    fail($sformatf("rst_n in a write (offset %0d): WEIGHTS %06h, neither new %06h nor default",
                                   offset, value, new_value));
            end else begin
                if (edges_after_register < 2 && rdata != default_value)
                    fail($sformatf("rst_n before the core saw a read (offset %0d): read %06h, expected default %06h",
                                   offset, rdata, default_value));
                else if (done_in_core && rdata != old_value)
                    fail($sformatf("rst_n after the core acknowledged a read (offset %0d): read %06h, expected %06h",
                                   offset, rdata, old_value));
                else if (rdata != old_value && rdata != default_value)
                    fail($sformatf("rst_n in a read (offset %0d): read %06h, neither old %06h nor default", offset, rdata,
                                   old_value));
            end
            shadow_defaults();
            reg_expect(ADDR_GAIN_TRC, reset_value(ADDR_GAIN_TRC), "other setting after rst_n in a transfer");
        end
    endtask

    // A write to WEIGHTS meets reg_rst_n offset core cycles after its request.
    // With drop_request the controller is reset too and lets go of cfg_req.
    // Otherwise it holds cfg_req through the reset until a new cfg_ack.
    task automatic sweep_reg_reset_in_transfer(bit drop_request);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        logic [31:0] again;
        logic [31:0] unused;
        logic [31:0] other;
        bit ok;
        bit released;
        for (int offset = 0; offset <= 64; offset++) begin
            old_value = random32() & 32'h00FF_FFFF;
            new_value = old_value ^ 32'h0055_AA55;
            other = random32() & 32'h0000_FFFF;
            reg_write(ADDR_GAIN_TRC, other);
            reg_write(ADDR_WEIGHTS, old_value);
            wait_cycles(random_range(0, 5));
            released = 1'b0;
            fork
                begin
                    cfg_start(1'b1, ADDR_WEIGHTS, new_value);
                    if (drop_request)
                        cfg_wait_ack(unused, ok);
                    else begin
                        wait (released);
                        cfg_wait_ack(unused, ok);
                        if (!ok)
                            fail($sformatf("request held through reg_rst_n (offset %0d) never acknowledged", offset));
                    end
                    if (ok)
                        cfg_finish(1);
                end
                begin
                    @(posedge reg_clk);
                    #1;
                    repeat (offset) @(posedge clk);
                    #0.5;
                    assert_reg_reset(drop_request);
                    repeat (4) @(posedge reg_clk);
                    #0.5;
                    release_reg_reset();
                    released = 1'b1;
                end
            join
            reg_read(ADDR_WEIGHTS, value);
            reg_read(ADDR_WEIGHTS, again);
            if (value != again)
                fail($sformatf("reg_rst_n in a write (offset %0d): two reads differ, %06h then %06h", offset, value, again));
            if (drop_request && value != old_value && value != new_value)
                fail($sformatf("reg_rst_n in a write (offset %0d): WEIGHTS %06h, neither old %06h nor new %06h", offset,
                               value, old_value, new_value));
            if (!drop_request && value != new_value)
                fail($sformatf("request held through reg_rst_n (offset %0d): WEIGHTS %06h, expected %06h", offset, value,
                               new_value));
            reg_expect(ADDR_GAIN_TRC, other, "other setting kept through reg_rst_n");
            shadow[ADDR_WEIGHTS] = value;
        end
    endtask

    task automatic test_resets();
        logic [31:0] value;
        logic [31:0] count_before;
        logic [31:0] rdata;
        bit ok;
        int first;

        note("both resets from power-up");
        power_up();
        wait_cycles(10);
        check_cleared("reset values after power-up");

        note("rst_n alone in mid-line with reports held");
        traffic_on = 1'b1;
        ready_mode = 1;
        add_mark(3, 3, 1, 509, 4);
        expect_regions(3, 3, 1, 509, 4);
        wait_line(5);
        for (int waited = 0; !rpt_valid; waited++) begin
            if (waited == 3000) begin
                fail("no report waiting at rpt_valid before rst_n");
                break;
            end
            @(posedge clk);
        end
        wait_column(100, 400);
        fork
            pulse_core_reset(16);
            begin
                // a read raised during rst_n waits for the core
                @(posedge clk);
                #1;
                reg_read(ADDR_ID, rdata);
                if (rdata != BLOCK_ID)
                    fail($sformatf("read of ID across rst_n returned %08h", rdata));
            end
        join
        check_after_core_reset("after rst_n alone");

        note("reg_rst_n alone in mid-traffic and mid-transfer");
        report_check_on = 1'b0;
        traffic_random = 1'b1;
        write_random_settings();
        wait_line(line_index + 2);
        reg_read(ADDR_LINE_COUNT, count_before);
        fork
            begin
                cfg_start(1'b1, ADDR_CLASS1, 32'h0000_0055);
                cfg_wait_ack(rdata, ok);
            end
            begin
                @(posedge reg_clk);
                #1;
                repeat (random_range(0, 24)) @(posedge clk);
                #0.5;
                assert_reg_reset(1'b1);
                repeat (4) @(posedge reg_clk);
                #0.5;
                release_reg_reset();
            end
        join
        first_access_after_reg_reset("first access after reg_rst_n");
        reg_read(ADDR_CLASS1, value);
        if (value != shadow[ADDR_CLASS1] && value != 32'h55)
            fail($sformatf("CLASS1 %02h after a cut write, neither old %02h nor new 55", value, shadow[ADDR_CLASS1]));
        shadow[ADDR_CLASS1] = value;
        for (int a = ADDR_SHIFT; a <= ADDR_CLASS0; a++)
            reg_expect(a[7:0], shadow[a], "setting kept through reg_rst_n");
        reg_read(ADDR_LINE_COUNT, value);
        if (value <= count_before)
            fail($sformatf("LINE_COUNT %0d after reg_rst_n, %0d before", value, count_before));
        wait_line(line_index + 2);

        note("both resets together at minimum length");
        for (int trial = 0; trial < 3; trial++) begin
            build_random_state(4);
            fork
                begin
                    repeat (random_range(0, 3)) @(posedge clk);
                    pulse_core_reset(4);
                end
                begin
                    repeat (random_range(0, 2)) @(posedge clk);
                    pulse_reg_reset(4, 1'b1);
                    first_access_after_reg_reset("first access after both resets");
                end
            join
            check_after_core_reset("after both resets");
        end

        note("minimum rst_n from a random state");
        for (int trial = 0; trial < 3; trial++) begin
            build_random_state(3);
            pulse_core_reset(4);
            check_after_core_reset("after minimum rst_n");
        end

        note("minimum reg_rst_n from a random state");
        for (int trial = 0; trial < 2; trial++) begin
            build_random_state(2);
            pulse_reg_reset(4, 1'b1);
            first_access_after_reg_reset("first access after minimum reg_rst_n");
            check_settings("setting kept through minimum reg_rst_n");
        end

        traffic_on = 1'b0;
        ready_mode = 0;
        while (traffic_column >= 0 || gap_left > 0)
            @(posedge clk);
        pulse_core_reset(6);
        wait_cycles(20);

        note("rst_n in every cycle of a write");
        sweep_core_reset_in_transfer(1'b1);
        note("rst_n in every cycle of a read");
        sweep_core_reset_in_transfer(1'b0);
        note("reg_rst_n in every cycle of a write, request dropped");
        sweep_reg_reset_in_transfer(1'b1);
        note("reg_rst_n in every cycle of a write, request held");
        sweep_reg_reset_in_transfer(1'b0);

        note("both resets in a write");
        for (int trial = 0; trial < 12; trial++) begin
            reg_write(ADDR_WEIGHTS, 32'h0001_0203);
            fork
                begin
                    cfg_start(1'b1, ADDR_WEIGHTS, 32'h0004_0506);
                    cfg_wait_ack(rdata, ok);
                end
                begin
                    @(posedge reg_clk);
                    #1;
                    repeat (trial * 3) @(posedge clk);
                    #0.5;
                    assert_core_reset();
                    repeat (random_range(0, 3)) @(posedge clk);
                    #0.5;
                    assert_reg_reset(1'b1);
                    repeat (4) @(posedge reg_clk);
                    #0.5;
                    release_core_reset();
                    #0.5;
                    release_reg_reset();
                end
            join
            wait_cycles(10);
            reg_read(ADDR_WEIGHTS, value);
            if (value != reset_value(ADDR_WEIGHTS) && value != 32'h0004_0506)
                fail($sformatf("WEIGHTS %06h after both resets in a write", value));
            shadow_defaults();
        end

        // With test_mode high the core reset follows rst_n directly, without the release synchronizer.
        note("rst_n with test_mode = 1");
        wait_cycles(100);
        @(posedge clk);
        #0.5;
        assert_core_reset();
        wait_cycles(4);
        test_mode = 1'b1;
        cfg_start(1'b0, ADDR_ID, 32'd0);
        repeat (12) begin
            @(posedge reg_clk);
            if (cfg_ack)
                fail("cfg_ack while rst_n is low with test_mode = 1");
        end
        @(posedge clk);
        #0.5;
        rst_n = 1'b1;
        cfg_wait_ack(rdata, ok);
        if (ok) begin
            if (rdata != BLOCK_ID)
                fail($sformatf("ID reads %08h with test_mode = 1", rdata));
            cfg_finish(0);
        end
        reg_expect(ADDR_ID, BLOCK_ID, "ID with test_mode = 1 and rst_n high");
        @(posedge clk);
        #0.5;
        assert_core_reset();
        test_mode = 1'b0;
        wait_cycles(4);
        #0.5;
        release_core_reset();
        wait_cycles(10);
        check_cleared("reset values after test_mode");

        wait_cycles(100);
        if (map_expected.size() != 0)
            fail($sformatf("%0d map words never appeared", map_expected.size()));
        note($sformatf("map words %0d, reports %0d", map_words_seen, reports_taken));
        finish_run();
    endtask

    // ------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------

    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("no +test= given");
            test_name = "none";
            fail("no test selected");
            finish_run();
        end
        if ($value$plusargs("seed=%d", seed))
            random_state = seed == 0 ? 32'h1234_5678 : seed;
        note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));
        shadow_defaults();
        for (int a = ADDR_SHIFT; a <= ADDR_CLASS1; a++)
            active[a] = reset_value(a[7:0]);

        case (test_name)
            "registers": begin
                procedural = 1'b1;
                cycle_limit = 300000;
                test_registers();
            end
            "resets": begin
                procedural = 1'b1;
                cycle_limit = 200000;
                test_resets();
            end
            default: begin
                int from;
                from = 0;
                for (int i = 0; i <= test_name.len(); i++) begin
                    if (i == test_name.len() || test_name[i] == ",") begin
                        run_case(test_name.substr(from, i - 1), from == 0);
                        from = i + 1;
                    end
                end
                finish_run();
            end
        endcase
    end

endmodule

// Each priority tree of the label table keeps its levels as rows of one array, which Verilator
// takes for a combinational loop, so it compares the whole array at every evaluation step. That
// was three quarters of the run time. Split into single elements, the same logic runs about six
// times faster.
`verilator_config
split_var -module "kdet_label_table" -var "tree_found"
split_var -module "kdet_label_table" -var "tree_found2"
split_var -module "kdet_label_table" -var "tree_index"
split_var -module "kdet_label_table" -var "tree_index2"
split_var -module "kdet_label_table" -var "pending_found"
split_var -module "kdet_label_table" -var "pending_index"
`verilog
