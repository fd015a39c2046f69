// KDET knot detector, top level
module kdet #(
    parameter MUL_LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sen_rgb_valid,
    input  wire        sen_rgb_sol,
    input  wire [23:0] sen_rgb_data,
    input  wire        sen_trc_valid,
    input  wire        sen_trc_sol,
    input  wire [15:0] sen_trc_data,
    input  wire        sen_prf_valid,
    input  wire        sen_prf_sol,
    input  wire [15:0] sen_prf_data,

    output wire        map_valid,
    output wire        map_sol,
    output wire [15:0] map_data,

    output wire        rpt_valid,
    output wire [63:0] rpt_data,
    input  wire        rpt_ready,

    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        cfg_req,
    input  wire        cfg_wr,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [31:0] cfg_rdata,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Scan chains are stitched after placement, so the RTL leaves scan_en and
    // scan_in unconnected and ties scan_out low.
    assign scan_out = 8'd0;

    // resets
    wire core_rst_n;
    wire port_rst_n;

    kdet_reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    kdet_reset_sync u_reg_reset_sync (
        .clk(reg_clk),
        .rst_n_in(reg_rst_n),
        .test_mode(test_mode),
        .rst_n_out(port_rst_n)
    );

    // input
    wire        step_valid;
    wire        step_sol;
    wire [8:0]  step_column;
    wire [15:0] step_height;
    wire [23:0] step_rgb;
    wire [15:0] step_trc;
    wire        port_sol;
    wire        input_busy;
    wire        ev_line;
    wire        ev_rgb_protocol;
    wire        ev_trc_protocol;
    wire        ev_prf_protocol;
    wire        ev_rgb_skew;
    wire        ev_trc_skew;

    kdet_input u_input (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .sen_rgb_valid(sen_rgb_valid),
        .sen_rgb_sol(sen_rgb_sol),
        .sen_rgb_data(sen_rgb_data),
        .sen_trc_valid(sen_trc_valid),
        .sen_trc_sol(sen_trc_sol),
        .sen_trc_data(sen_trc_data),
        .sen_prf_valid(sen_prf_valid),
        .sen_prf_sol(sen_prf_sol),
        .sen_prf_data(sen_prf_data),
        .step_valid(step_valid),
        .step_sol(step_sol),
        .step_column(step_column),
        .step_height(step_height),
        .step_rgb(step_rgb),
        .step_trc(step_trc),
        .port_sol(port_sol),
        .sol_busy(input_busy),
        .ev_line(ev_line),
        .ev_rgb_protocol(ev_rgb_protocol),
        .ev_trc_protocol(ev_trc_protocol),
        .ev_prf_protocol(ev_prf_protocol),
        .ev_rgb_skew(ev_rgb_skew),
        .ev_trc_skew(ev_trc_skew)
    );

    // registration
    wire [4:0]  shift_rgb;
    wire [4:0]  shift_trc;
    wire [7:0]  gain_red;
    wire [7:0]  gain_green;
    wire [7:0]  gain_blue;
    wire [7:0]  gain_elongation;
    wire [7:0]  gain_angle;
    wire        reg_valid;
    wire        reg_sol;
    wire [8:0]  reg_column;
    wire [15:0] reg_height;
    wire [7:0]  reg_red;
    wire [7:0]  reg_green;
    wire [7:0]  reg_blue;
    wire [7:0]  reg_elongation;
    wire [7:0]  reg_angle;
    wire        load_gain;
    wire        load_deviation;
    wire        load_weight;
    wire        registration_busy;

    kdet_registration u_registration (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .step_valid(step_valid),
        .step_sol(step_sol),
        .step_column(step_column),
        .step_height(step_height),
        .step_rgb(step_rgb),
        .step_trc(step_trc),
        .shift_rgb(shift_rgb),
        .shift_trc(shift_trc),
        .gain_red(gain_red),
        .gain_green(gain_green),
        .gain_blue(gain_blue),
        .gain_elongation(gain_elongation),
        .gain_angle(gain_angle),
        .reg_valid(reg_valid),
        .reg_sol(reg_sol),
        .reg_column(reg_column),
        .reg_height(reg_height),
        .reg_red(reg_red),
        .reg_green(reg_green),
        .reg_blue(reg_blue),
        .reg_elongation(reg_elongation),
        .reg_angle(reg_angle),
        .load_gain(load_gain),
        .load_deviation(load_deviation),
        .load_weight(load_weight),
        .sol_busy(registration_busy)
    );

    // fusion
    wire [7:0]  ref_e;
    wire [7:0]  ref_a;
    wire [15:0] ref_h;
    wire [3:0]  hshift;
    wire [7:0]  weight_dark;
    wire [7:0]  weight_tracheid;
    wire [7:0]  weight_profile;
    wire [11:0] grow_thr;
    wire [11:0] seed_thr;
    wire        pix_valid;
    wire        pix_sol;
    wire [8:0]  pix_column;
    wire        pix_grow;
    wire        pix_seed;
    wire [2:0]  pix_dark;
    wire [2:0]  pix_tone;
    wire        load_threshold;
    wire        fusion_busy;

    kdet_fusion u_fusion (
        .clk(clk),
        .rst_n(core_rst_n),
        .reg_valid(reg_valid),
        .reg_sol(reg_sol),
        .reg_column(reg_column),
        .reg_height(reg_height),
        .reg_red(reg_red),
        .reg_green(reg_green),
        .reg_blue(reg_blue),
        .reg_elongation(reg_elongation),
        .reg_angle(reg_angle),
        .ref_e(ref_e),
        .ref_a(ref_a),
        .ref_h(ref_h),
        .hshift(hshift),
        .weight_dark(weight_dark),
        .weight_tracheid(weight_tracheid),
        .weight_profile(weight_profile),
        .grow_thr(grow_thr),
        .seed_thr(seed_thr),
        .map_valid(map_valid),
        .map_sol(map_sol),
        .map_data(map_data),
        .pix_valid(pix_valid),
        .pix_sol(pix_sol),
        .pix_column(pix_column),
        .pix_grow(pix_grow),
        .pix_seed(pix_seed),
        .pix_dark(pix_dark),
        .pix_tone(pix_tone),
        .load_threshold(load_threshold),
        .sol_busy(fusion_busy)
    );

    // labeling back end
    wire        translate_enable;
    wire [7:0]  translate_label;
    wire [7:0]  translate_root;
    wire        free_valid;
    wire [7:0]  free_label;
    wire        gap_busy;
    wire        merge_now;
    wire [7:0]  merge_winner;
    wire [7:0]  merge_loser;
    wire        dec_valid;
    wire [7:0]  dec_label;
    wire        dec_new;
    wire        dec_seed;
    wire        dec_merge;
    wire [7:0]  dec_loser;
    wire [8:0]  dec_column;
    wire [2:0]  dec_dark;
    wire [2:0]  dec_tone;
    wire        line_done;
    wire        line_overrun;
    wire [15:0] line_index;
    wire [15:0] line_done_index;
    wire        ev_overrun;
    wire        ev_label_exhausted;
    wire        limit_valid;
    wire [7:0]  limit_label;
    wire        flush_done;
    wire        close_valid;
    wire [7:0]  close_label;
    wire [15:0] close_line;
    wire        close_truncated;
    wire        close_overrun;
    wire        close_ready;
    wire        blob_taken;
    wire        blob_valid;
    wire        blob_ready;
    wire [191:0] blob_record;
    wire [15:0] blob_line;
    wire [7:0]  blob_height;
    wire        blob_height_limit;
    wire        blob_area_limit;
    wire        blob_overrun;
    wire        ev_truncated;

    kdet_labeler u_labeler (
        .clk(clk),
        .rst_n(core_rst_n),
        .pix_valid(pix_valid),
        .pix_sol(pix_sol),
        .pix_column(pix_column),
        .pix_grow(pix_grow),
        .pix_seed(pix_seed),
        .pix_dark(pix_dark),
        .pix_tone(pix_tone),
        .translate_enable(translate_enable),
        .translate_label(translate_label),
        .translate_root(translate_root),
        .free_valid(free_valid),
        .free_label(free_label),
        .gap_busy(gap_busy),
        .merge_now(merge_now),
        .merge_winner(merge_winner),
        .merge_loser(merge_loser),
        .dec_valid(dec_valid),
        .dec_label(dec_label),
        .dec_new(dec_new),
        .dec_seed(dec_seed),
        .dec_merge(dec_merge),
        .dec_loser(dec_loser),
        .dec_column(dec_column),
        .dec_dark(dec_dark),
        .dec_tone(dec_tone),
        .line_done(line_done),
        .line_overrun(line_overrun),
        .line_index(line_index),
        .line_done_index(line_done_index),
        .ev_overrun(ev_overrun),
        .ev_label_exhausted(ev_label_exhausted)
    );

    kdet_label_table u_label_table (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .translate_enable(translate_enable),
        .translate_label(translate_label),
        .translate_root(translate_root),
        .free_valid(free_valid),
        .free_label(free_label),
        .gap_busy(gap_busy),
        .merge_now(merge_now),
        .merge_winner(merge_winner),
        .merge_loser(merge_loser),
        .dec_valid(dec_valid),
        .dec_label(dec_label),
        .dec_new(dec_new),
        .dec_seed(dec_seed),
        .dec_merge(dec_merge),
        .dec_loser(dec_loser),
        .line_done(line_done),
        .line_overrun(line_overrun),
        .line_done_index(line_done_index),
        .limit_valid(limit_valid),
        .limit_label(limit_label),
        .flush_done(flush_done),
        .close_valid(close_valid),
        .close_label(close_label),
        .close_line(close_line),
        .close_truncated(close_truncated),
        .close_overrun(close_overrun),
        .close_ready(close_ready),
        .blob_taken(blob_taken),
        .ev_truncated(ev_truncated)
    );

    kdet_moments u_moments (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .dec_valid(dec_valid),
        .dec_label(dec_label),
        .dec_new(dec_new),
        .dec_merge(dec_merge),
        .dec_loser(dec_loser),
        .dec_column(dec_column),
        .dec_dark(dec_dark),
        .dec_tone(dec_tone),
        .line_done(line_done),
        .line_index(line_index),
        .limit_valid(limit_valid),
        .limit_label(limit_label),
        .flush_done(flush_done),
        .close_valid(close_valid),
        .close_label(close_label),
        .close_line(close_line),
        .close_truncated(close_truncated),
        .close_overrun(close_overrun),
        .close_ready(close_ready),
        .blob_taken(blob_taken),
        .blob_valid(blob_valid),
        .blob_ready(blob_ready),
        .blob_record(blob_record),
        .blob_line(blob_line),
        .blob_height(blob_height),
        .blob_height_limit(blob_height_limit),
        .blob_area_limit(blob_area_limit),
        .blob_overrun(blob_overrun)
    );

    // classifier and report port
    wire [7:0]  thr_dark;
    wire [7:0]  thr_black;
    wire [7:0]  thr_fiber;
    wire [7:0]  elong;
    wire [7:0]  fill_thr;
    wire        report_room;
    wire        report_reserve;
    wire        report_push;
    wire [63:0] report_data;
    wire        report_blocked;
    wire        ev_report_taken;
    wire        ev_report_stall;

    kdet_classifier #(
        .MUL_LANES(MUL_LANES)
    ) u_classifier (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .blob_valid(blob_valid),
        .blob_ready(blob_ready),
        .blob_record(blob_record),
        .blob_line(blob_line),
        .blob_height(blob_height),
        .blob_height_limit(blob_height_limit),
        .blob_area_limit(blob_area_limit),
        .blob_overrun(blob_overrun),
        .thr_dark(thr_dark),
        .thr_black(thr_black),
        .thr_fiber(thr_fiber),
        .elong(elong),
        .fill_thr(fill_thr),
        .report_room(report_room),
        .report_reserve(report_reserve),
        .report_push(report_push),
        .report_data(report_data),
        .report_blocked(report_blocked)
    );

    kdet_report u_report (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .report_reserve(report_reserve),
        .report_push(report_push),
        .report_data(report_data),
        .report_blocked(report_blocked),
        .report_room(report_room),
        .rpt_valid(rpt_valid),
        .rpt_data(rpt_data),
        .rpt_ready(rpt_ready),
        .ev_report_taken(ev_report_taken),
        .ev_report_stall(ev_report_stall)
    );

    // register file and register port
    wire        req_to_core;
    wire        hold_wr;
    wire [7:0]  hold_addr;
    wire [31:0] hold_wdata;
    wire        core_ack;
    wire [31:0] core_rdata;

    kdet_regfile u_regfile (
        .clk(clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .req_to_core(req_to_core),
        .hold_wr(hold_wr),
        .hold_addr(hold_addr),
        .hold_wdata(hold_wdata),
        .core_ack(core_ack),
        .core_rdata(core_rdata),
        .ev_line(ev_line),
        .ev_overrun(ev_overrun),
        .ev_label_exhausted(ev_label_exhausted),
        .ev_truncated(ev_truncated),
        .ev_report_stall(ev_report_stall),
        .ev_report_taken(ev_report_taken),
        .ev_rgb_protocol(ev_rgb_protocol),
        .ev_trc_protocol(ev_trc_protocol),
        .ev_prf_protocol(ev_prf_protocol),
        .ev_rgb_skew(ev_rgb_skew),
        .ev_trc_skew(ev_trc_skew),
        .load_step(port_sol),
        .load_gain(load_gain),
        .load_deviation(load_deviation),
        .load_weight(load_weight),
        .load_threshold(load_threshold),
        .settings_busy(input_busy | registration_busy | fusion_busy),
        .shift_rgb(shift_rgb),
        .shift_trc(shift_trc),
        .gain_red(gain_red),
        .gain_green(gain_green),
        .gain_blue(gain_blue),
        .gain_elongation(gain_elongation),
        .gain_angle(gain_angle),
        .ref_h(ref_h),
        .hshift(hshift),
        .ref_e(ref_e),
        .ref_a(ref_a),
        .weight_dark(weight_dark),
        .weight_tracheid(weight_tracheid),
        .weight_profile(weight_profile),
        .grow_thr(grow_thr),
        .seed_thr(seed_thr),
        .thr_dark(thr_dark),
        .thr_black(thr_black),
        .thr_fiber(thr_fiber),
        .elong(elong),
        .fill_thr(fill_thr)
    );

    kdet_cfg_port u_cfg_port (
        .reg_clk(reg_clk),
        .reg_rst_n(port_rst_n),
        .test_mode(test_mode),
        .cfg_req(cfg_req),
        .cfg_wr(cfg_wr),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .req_to_core(req_to_core),
        .hold_wr(hold_wr),
        .hold_addr(hold_addr),
        .hold_wdata(hold_wdata),
        .core_ack(core_ack),
        .core_rdata(core_rdata)
    );

endmodule
