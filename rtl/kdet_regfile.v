// Register file on the core clock
// A request from the register port is seen through a synchronizer, the held
// address and data are captured, the access is made one cycle later and it is
// acknowledged two cycles after that. The read data and the acknowledge then
// stay put until the request falls. Settings are written to shadow registers
// and copied to the datapath as each start of line passes the stage that uses
// them, and a settings write waits while a start of line is on its way
// through, so that a line never sees two values.
module kdet_regfile (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        req_to_core,
    input  wire        hold_wr,
    input  wire [7:0]  hold_addr,
    input  wire [31:0] hold_wdata,
    output reg         core_ack,
    output reg  [31:0] core_rdata,

    input  wire        ev_line,
    input  wire        ev_overrun,
    input  wire        ev_label_exhausted,
    input  wire        ev_truncated,
    input  wire        ev_report_stall,
    input  wire        ev_report_taken,
    input  wire        ev_rgb_protocol,
    input  wire        ev_trc_protocol,
    input  wire        ev_prf_protocol,
    input  wire        ev_rgb_skew,
    input  wire        ev_trc_skew,

    input  wire        load_step,
    input  wire        load_gain,
    input  wire        load_deviation,
    input  wire        load_weight,
    input  wire        load_threshold,
    input  wire        settings_busy,

    output reg  [4:0]  shift_rgb,
    output reg  [4:0]  shift_trc,
    output reg  [7:0]  gain_red,
    output reg  [7:0]  gain_green,
    output reg  [7:0]  gain_blue,
    output reg  [7:0]  gain_elongation,
    output reg  [7:0]  gain_angle,
    output reg  [15:0] ref_h,
    output reg  [3:0]  hshift,
    output reg  [7:0]  ref_e,
    output reg  [7:0]  ref_a,
    output reg  [7:0]  weight_dark,
    output reg  [7:0]  weight_tracheid,
    output reg  [7:0]  weight_profile,
    output reg  [11:0] grow_thr,
    output reg  [11:0] seed_thr,
    output reg  [7:0]  thr_dark,
    output reg  [7:0]  thr_black,
    output reg  [7:0]  thr_fiber,
    output reg  [7:0]  elong,
    output reg  [7:0]  fill_thr
);

    localparam [31:0] BLOCK_ID = 32'h4B444554;

    localparam [7:0] ADDR_ID         = 8'h00;
    localparam [7:0] ADDR_STATUS     = 8'h02;
    localparam [7:0] ADDR_LINES      = 8'h03;
    localparam [7:0] ADDR_BLOBS      = 8'h04;
    localparam [7:0] ADDR_OVERRUNS   = 8'h05;
    localparam [7:0] ADDR_TRUNCATED  = 8'h06;
    localparam [7:0] ADDR_ERRORS     = 8'h07;
    localparam [7:0] ADDR_SHIFT      = 8'h10;
    localparam [7:0] ADDR_GAIN_RGB   = 8'h11;
    localparam [7:0] ADDR_GAIN_TRC   = 8'h12;
    localparam [7:0] ADDR_PROFILE    = 8'h13;
    localparam [7:0] ADDR_REFERENCE  = 8'h14;
    localparam [7:0] ADDR_WEIGHTS    = 8'h15;
    localparam [7:0] ADDR_THRESHOLDS = 8'h16;
    localparam [7:0] ADDR_CLASS0     = 8'h17;
    localparam [7:0] ADDR_CLASS1     = 8'h18;

    // request from the register port
    // The synchronizer and the acknowledge are left out of the core reset, so
    // that an access acknowledged just before rst_n is not made a second time.
    wire request;

    kdet_sync u_req_sync (
        .clk(clk),
        .rst_n(1'b1),
        .data_in(req_to_core),
        .data_out(request)
    );

    // Access state, cleared from a registered copy of rst_n so that no reset edge reaches the
    // acknowledge or the read-data gate. An access is acknowledged only if rst_n was still high at
    // the edge after it, because a reset at the access edge may also clear the registers being read.
    // Such an access is made again after release.
    reg        running;
    reg        accessing;
    reg        performed;
    reg        settled;
    reg        dropped;
    reg        access_write;
    reg [7:0]  access_address;
    reg [31:0] access_data;

    wire busy = accessing | performed | settled;
    wire capture = running & request & ~busy & ~core_ack;
    wire settings_access = (access_address[7:4] == 4'h1);
    wire blocked = access_write & settings_access & settings_busy;
    wire perform = running & accessing & ~blocked;
    wire write_strobe = perform & access_write;
    // Only writes wait for settings_busy, whose flops rst_n clears at once.
    wire read_strobe = running & accessing & ~access_write;

    always @(posedge clk)
        running <= rst_n;

    always @(posedge clk) begin
        if (!running) begin
            accessing <= 1'b0;
            performed <= 1'b0;
            settled <= 1'b0;
            dropped <= 1'b0;
        end else begin
            if (capture)
                accessing <= 1'b1;
            else if (perform)
                accessing <= 1'b0;
            performed <= perform;
            settled <= performed;
            dropped <= ~capture & (dropped | ~request);
        end
    end

    always @(posedge clk) begin
        if (!request)
            core_ack <= 1'b0;
        else if (settled & running & ~dropped)
            core_ack <= 1'b1;
    end

    // held address and data, stable while the request is high
    wire capture_clk;

    kdet_clock_gate u_capture_gate (
        .clk(clk),
        .enable(capture),
        .test_enable(test_mode),
        .gated_clk(capture_clk)
    );

    always @(posedge capture_clk) begin
        access_write <= hold_wr;
        access_address <= hold_addr;
        access_data <= hold_wdata;
    end

    wire write_status      = write_strobe & (access_address == ADDR_STATUS);
    wire write_lines       = write_strobe & (access_address == ADDR_LINES);
    wire write_blobs       = write_strobe & (access_address == ADDR_BLOBS);
    wire write_overruns    = write_strobe & (access_address == ADDR_OVERRUNS);
    wire write_truncated   = write_strobe & (access_address == ADDR_TRUNCATED);
    wire write_errors      = write_strobe & (access_address == ADDR_ERRORS);
    wire write_shift       = write_strobe & (access_address == ADDR_SHIFT);
    wire write_gain_rgb    = write_strobe & (access_address == ADDR_GAIN_RGB);
    wire write_gain_trc    = write_strobe & (access_address == ADDR_GAIN_TRC);
    wire write_profile     = write_strobe & (access_address == ADDR_PROFILE);
    wire write_reference   = write_strobe & (access_address == ADDR_REFERENCE);
    wire write_weights     = write_strobe & (access_address == ADDR_WEIGHTS);
    wire write_thresholds  = write_strobe & (access_address == ADDR_THRESHOLDS);
    wire write_class0      = write_strobe & (access_address == ADDR_CLASS0);
    wire write_class1      = write_strobe & (access_address == ADDR_CLASS1);

    // status, set wins over clear
    reg  [8:0] status;
    wire [8:0] status_events = {ev_trc_skew, ev_rgb_skew, ev_prf_protocol, ev_trc_protocol, ev_rgb_protocol,
                                ev_report_stall, ev_truncated, ev_label_exhausted, ev_overrun};
    wire [8:0] status_clear = write_status ? access_data[8:0] : 9'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status <= 9'd0;
        else
            status <= (status & ~status_clear) | status_events;
    end

    // counters
    wire [15:0] line_count;
    wire [15:0] blob_count;
    wire [15:0] overrun_count;
    wire [15:0] trunc_count;
    wire [15:0] error_count;
    wire        input_error = ev_rgb_protocol | ev_trc_protocol | ev_prf_protocol | ev_rgb_skew | ev_trc_skew;

    kdet_counter u_line_count (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .count(ev_line), .clear(write_lines), .value(line_count)
    );

    kdet_counter u_blob_count (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .count(ev_report_taken), .clear(write_blobs), .value(blob_count)
    );

    kdet_counter u_overrun_count (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .count(ev_overrun), .clear(write_overruns), .value(overrun_count)
    );

    kdet_counter u_trunc_count (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .count(ev_truncated), .clear(write_truncated), .value(trunc_count)
    );

    kdet_counter u_error_count (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode),
        .count(input_error), .clear(write_errors), .value(error_count)
    );

    // shadow settings
    // The gates of banks with a reset value stay open during reset, so that
    // the reset also lands in simulators that start the reset net at zero.
    reg [4:0]  shadow_shift_rgb;
    reg [4:0]  shadow_shift_trc;
    reg [23:0] shadow_gain_rgb;
    reg [15:0] shadow_gain_trc;
    reg [19:0] shadow_profile;
    reg [15:0] shadow_reference;
    reg [23:0] shadow_weights;
    reg [11:0] shadow_grow_thr;
    reg [11:0] shadow_seed_thr;
    reg [31:0] shadow_class0;
    reg [7:0]  shadow_class1;

    wire gain_rgb_clk;
    wire gain_trc_clk;
    wire profile_clk;
    wire reference_clk;
    wire weights_clk;
    wire thresholds_clk;
    wire class0_clk;

    kdet_clock_gate u_gain_rgb_gate (
        .clk(clk), .enable(write_gain_rgb | ~rst_n), .test_enable(test_mode), .gated_clk(gain_rgb_clk)
    );

    kdet_clock_gate u_gain_trc_gate (
        .clk(clk), .enable(write_gain_trc | ~rst_n), .test_enable(test_mode), .gated_clk(gain_trc_clk)
    );

    kdet_clock_gate u_profile_gate (
        .clk(clk), .enable(write_profile | ~rst_n), .test_enable(test_mode), .gated_clk(profile_clk)
    );

    kdet_clock_gate u_reference_gate (
        .clk(clk), .enable(write_reference | ~rst_n), .test_enable(test_mode), .gated_clk(reference_clk)
    );

    kdet_clock_gate u_weights_gate (
        .clk(clk), .enable(write_weights | ~rst_n), .test_enable(test_mode), .gated_clk(weights_clk)
    );

    kdet_clock_gate u_thresholds_gate (
        .clk(clk), .enable(write_thresholds | ~rst_n), .test_enable(test_mode), .gated_clk(thresholds_clk)
    );

    kdet_clock_gate u_class0_gate (
        .clk(clk), .enable(write_class0 | ~rst_n), .test_enable(test_mode), .gated_clk(class0_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_shift_rgb <= 5'd0;
            shadow_shift_trc <= 5'd0;
            shadow_class1 <= 8'h80;
        end else begin
            if (write_shift) begin
                shadow_shift_rgb <= access_data[4:0];
                shadow_shift_trc <= access_data[12:8];
            end
            if (write_class1)
                shadow_class1 <= access_data[7:0];
        end
    end

    always @(posedge gain_rgb_clk or negedge rst_n) begin
        if (!rst_n)
            shadow_gain_rgb <= 24'h404040;
        else
            shadow_gain_rgb <= access_data[23:0];
    end

    always @(posedge gain_trc_clk or negedge rst_n) begin
        if (!rst_n)
            shadow_gain_trc <= 16'h4040;
        else
            shadow_gain_trc <= access_data[15:0];
    end

    always @(posedge profile_clk or negedge rst_n) begin
        if (!rst_n)
            shadow_profile <= 20'h80000;
        else
            shadow_profile <= access_data[19:0];
    end

    always @(posedge reference_clk or negedge rst_n) begin
        if (!rst_n)
            shadow_reference <= 16'h0000;
        else
            shadow_reference <= access_data[15:0];
    end

    always @(posedge weights_clk or negedge rst_n) begin
        if (!rst_n)
            shadow_weights <= 24'h101010;
        else
            shadow_weights <= access_data[23:0];
    end

    always @(posedge thresholds_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_grow_thr <= 12'h080;
            shadow_seed_thr <= 12'h100;
        end else begin
            shadow_grow_thr <= access_data[11:0];
            shadow_seed_thr <= access_data[27:16];
        end
    end

    always @(posedge class0_clk or negedge rst_n) begin
        if (!rst_n)
            shadow_class0 <= 32'h4040C060;
        else
            shadow_class0 <= access_data;
    end

    // read data, held while the acknowledge is high
    reg [31:0] read_value;

    always @(*) begin
        case (access_address)
            ADDR_ID:         read_value = BLOCK_ID;
            ADDR_STATUS:     read_value = {23'd0, status};
            ADDR_LINES:      read_value = {16'd0, line_count};
            ADDR_BLOBS:      read_value = {16'd0, blob_count};
            ADDR_OVERRUNS:   read_value = {16'd0, overrun_count};
            ADDR_TRUNCATED:  read_value = {16'd0, trunc_count};
            ADDR_ERRORS:     read_value = {16'd0, error_count};
            ADDR_SHIFT:      read_value = {19'd0, shadow_shift_trc, 3'd0, shadow_shift_rgb};
            ADDR_GAIN_RGB:   read_value = {8'd0, shadow_gain_rgb};
            ADDR_GAIN_TRC:   read_value = {16'd0, shadow_gain_trc};
            ADDR_PROFILE:    read_value = {12'd0, shadow_profile};
            ADDR_REFERENCE:  read_value = {16'd0, shadow_reference};
            ADDR_WEIGHTS:    read_value = {8'd0, shadow_weights};
            ADDR_THRESHOLDS: read_value = {4'd0, shadow_seed_thr, 4'd0, shadow_grow_thr};
            ADDR_CLASS0:     read_value = shadow_class0;
            ADDR_CLASS1:     read_value = {24'd0, shadow_class1};
            default:         read_value = 32'd0;
        endcase
    end

    wire read_clk;

    kdet_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_strobe),
        .test_enable(test_mode),
        .gated_clk(read_clk)
    );

    // Left out of the core reset like the acknowledge, so the port can still
    // take the data of an access that rst_n cut after it was acknowledged.
    always @(posedge read_clk) begin
        core_rdata <= read_value;
    end

    // active settings, each loaded when the start of line enters its stage
    function [4:0] clamp_shift;
        input [4:0] shift;
        begin
            if (!shift[4] && (shift[3:0] > 4'd8))
                clamp_shift = 5'b01000;
            else if (shift[4] && !shift[3])
                clamp_shift = 5'b11000;
            else
                clamp_shift = shift;
        end
    endfunction

    wire step_clk;
    wire gain_clk;
    wire deviation_clk;
    wire weight_clk;
    wire threshold_clk;

    kdet_clock_gate u_step_gate (
        .clk(clk), .enable(load_step | ~rst_n), .test_enable(test_mode), .gated_clk(step_clk)
    );

    kdet_clock_gate u_gain_gate (
        .clk(clk), .enable(load_gain | ~rst_n), .test_enable(test_mode), .gated_clk(gain_clk)
    );

    kdet_clock_gate u_deviation_gate (
        .clk(clk), .enable(load_deviation | ~rst_n), .test_enable(test_mode), .gated_clk(deviation_clk)
    );

    kdet_clock_gate u_weight_gate (
        .clk(clk), .enable(load_weight | ~rst_n), .test_enable(test_mode), .gated_clk(weight_clk)
    );

    kdet_clock_gate u_threshold_gate (
        .clk(clk), .enable(load_threshold | ~rst_n), .test_enable(test_mode), .gated_clk(threshold_clk)
    );

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_rgb <= 5'd0;
            shift_trc <= 5'd0;
            thr_dark <= 8'h60;
            thr_black <= 8'hC0;
            thr_fiber <= 8'h40;
            elong <= 8'h40;
            fill_thr <= 8'h80;
        end else begin
            shift_rgb <= clamp_shift(shadow_shift_rgb);
            shift_trc <= clamp_shift(shadow_shift_trc);
            thr_dark <= shadow_class0[7:0];
            thr_black <= shadow_class0[15:8];
            thr_fiber <= shadow_class0[23:16];
            elong <= shadow_class0[31:24];
            fill_thr <= shadow_class1;
        end
    end

    always @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_red <= 8'h40;
            gain_green <= 8'h40;
            gain_blue <= 8'h40;
            gain_elongation <= 8'h40;
            gain_angle <= 8'h40;
        end else begin
            gain_red <= shadow_gain_rgb[7:0];
            gain_green <= shadow_gain_rgb[15:8];
            gain_blue <= shadow_gain_rgb[23:16];
            gain_elongation <= shadow_gain_trc[7:0];
            gain_angle <= shadow_gain_trc[15:8];
        end
    end

    always @(posedge deviation_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_h <= 16'd0;
            hshift <= 4'd8;
            ref_e <= 8'd0;
            ref_a <= 8'd0;
        end else begin
            ref_h <= shadow_profile[15:0];
            hshift <= shadow_profile[19:16];
            ref_e <= shadow_reference[7:0];
            ref_a <= shadow_reference[15:8];
        end
    end

    always @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_dark <= 8'h10;
            weight_tracheid <= 8'h10;
            weight_profile <= 8'h10;
        end else begin
            weight_dark <= shadow_weights[7:0];
            weight_tracheid <= shadow_weights[15:8];
            weight_profile <= shadow_weights[23:16];
        end
    end

    always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            grow_thr <= 12'h080;
            seed_thr <= 12'h100;
        end else begin
            grow_thr <= shadow_grow_thr;
            seed_thr <= shadow_seed_thr;
        end
    end

endmodule
