#!/usr/bin/env python3
"""Writes the proof that mutant 108 (rgb1_read_enable stuck at 1) changes no captured RGB word."""

import argparse
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RTL_FILES = ['kdet_clock_gate.v', 'kdet_sram_2p.v', 'kdet_registration.v']

# The shadow wrapper below copies u_rgb_line1 by hand, so the generator stops
# when the registration unit no longer has the lines and ports it copies.
EXPECTED_LINES = [
    'rgb1_read_enable <= 1\'b0;',
    'rgb1_read_enable <= step_valid & rgb_inside & ~same_rgb;',
    'wire [23:0] rgb_read = c_forward_rgb ? c_forward_rgb_data : rgb1_read_data[23:0];',
]
EXPECTED_PORTS = {
    'clk': 'clk',
    'a_enable': 'rgb1_read_enable',
    'a_write': "1'b0",
    'a_address': 'rgb1_read_address',
    'a_write_data': "32'd0",
    'a_read_data': 'rgb1_read_data',
    'b_enable': 'm_write_enable',
    'b_write': "1'b1",
    'b_address': 'm_write_address',
    'b_write_data': "{8'd0, m_write_rgb}",
    'b_read_data': 'rgb1_unused',
}

MACRO = """module RM_IHPSG13_2P_512x{width}_c2_bm_bist (
    input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [{top}:0] A_DIN, input A_DLY,
    output [{top}:0] A_DOUT, input [{top}:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN,
    input A_BIST_WEN, input A_BIST_REN, input [8:0] A_BIST_ADDR, input [{top}:0] A_BIST_DIN, input [{top}:0] A_BIST_BM,
    input B_CLK, input B_MEN, input B_WEN, input B_REN, input [8:0] B_ADDR, input [{top}:0] B_DIN, input B_DLY,
    output [{top}:0] B_DOUT, input [{top}:0] B_BM, input B_BIST_CLK, input B_BIST_EN, input B_BIST_MEN,
    input B_BIST_WEN, input B_BIST_REN, input [8:0] B_BIST_ADDR, input [{top}:0] B_BIST_DIN, input [{top}:0] B_BIST_BM
);
    (* keep *) wire [{top}:0] A_FREE;
    (* keep *) wire [{top}:0] B_FREE;
    reg [{top}:0] a_out = {width}'d0;
    reg [{top}:0] b_out = {width}'d0;
    always @(posedge A_CLK) if (A_MEN & A_REN) a_out <= A_FREE;
    always @(posedge B_CLK) if (B_MEN & B_REN) b_out <= B_FREE;
    assign A_DOUT = a_out;
    assign B_DOUT = b_out;
endmodule
"""

CLOCK_GATE = """// The kit's clock gate: a latch open while CLK is low, then an AND
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
    reg state = 1'b0;
    always @* if (!CLK) state = GATE | SCE;
    assign GCLK = CLK & state;
endmodule
"""

TOP = """// Written by tests/proofs/mutant108.py
// kdet_registration with a second read port state for u_rgb_line1, as the mutant has it
// (rgb1_read_enable stuck at 1). Every other signal of the mutant equals the original's, so the
// mutant differs only if the two captured words differ in a step that uses them.
module proof_top (
    input clk,
    input rst_n,
    input test_mode,
    input step_valid,
    input step_sol,
    input [8:0] step_column,
    input [15:0] step_height,
    input [23:0] step_rgb,
    input [15:0] step_trc,
    input [4:0] shift_rgb,
    input [4:0] shift_trc,
    input [7:0] gain_red,
    input [7:0] gain_green,
    input [7:0] gain_blue,
    input [7:0] gain_elongation,
    input [7:0] gain_angle,
    input [31:0] rgb0_a_read,
    input [31:0] rgb1_a_read,
    input [15:0] trc_a_read,
    input [31:0] rgb0_b_read,
    input [31:0] rgb1_b_read,
    input [15:0] trc_b_read,
    input [31:0] shadow_b_read
);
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
    wire        sol_busy;

    kdet_registration orig (
        .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .step_valid(step_valid), .step_sol(step_sol),
        .step_column(step_column), .step_height(step_height), .step_rgb(step_rgb), .step_trc(step_trc),
        .shift_rgb(shift_rgb), .shift_trc(shift_trc), .gain_red(gain_red), .gain_green(gain_green),
        .gain_blue(gain_blue), .gain_elongation(gain_elongation), .gain_angle(gain_angle),
        .reg_valid(reg_valid), .reg_sol(reg_sol), .reg_column(reg_column), .reg_height(reg_height),
        .reg_red(reg_red), .reg_green(reg_green), .reg_blue(reg_blue), .reg_elongation(reg_elongation),
        .reg_angle(reg_angle), .load_gain(load_gain), .load_deviation(load_deviation), .load_weight(load_weight),
        .sol_busy(sol_busy)
    );

    // internal signals of orig, joined by the proof script after flattening
    (* keep *) wire        read_enable;
    (* keep *) wire [8:0]  read_address;
    (* keep *) wire        write_enable;
    (* keep *) wire [8:0]  write_address;
    (* keep *) wire [23:0] write_rgb;
    (* keep *) wire [31:0] read_data;
    (* keep *) wire        c_valid;
    (* keep *) wire        c_rgb_inside;
    (* keep *) wire        c_forward_rgb;

    // the mutant's enable and its copy of the u_rgb_line1 wrapper
    reg mutant_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mutant_enable <= 1'b0;
        else
            mutant_enable <= 1'b1;
    end

    wire [31:0] mutant_data;
    wire [31:0] mutant_unused;

    kdet_sram_2p #(.ADDR_WIDTH(9), .DATA_WIDTH(32)) shadow (
`ifdef DAMAGED
        // a wrong copy for the check's own test: it reads only where the original does not
        .clk(clk), .a_enable(mutant_enable & ~read_enable), .a_write(1'b0),
`else
        .clk(clk), .a_enable(mutant_enable), .a_write(1'b0),
`endif
        .a_address(read_address), .a_write_data(32'd0),
        .a_read_data(mutant_data), .b_enable(write_enable), .b_write(1'b1), .b_address(write_address),
        .b_write_data({8'd0, write_rgb}), .b_read_data(mutant_unused)
    );

    always @* begin
        // the shared read value stands for one memory: the mutant reads wherever the original does
`ifndef DAMAGED
        assert (!read_enable || mutant_enable);
`endif
        // a step that takes its RGB word from u_rgb_line1 gets the same word in both
        assert (!(c_valid && c_rgb_inside && !c_forward_rgb) || mutant_data[23:0] == read_data[23:0]);
    end
endmodule
"""

SBY = """# Written by tests/proofs/mutant108.py
[tasks]
prove
damaged

[options]
prove: mode prove
damaged: mode bmc
damaged: depth 30
multiclock on

[engines]
prove: abc pdr
damaged: smtbmc yices

[script]
read_verilog -formal -noassert kdet_clock_gate.v kdet_sram_2p.v kdet_registration.v macros.v
prove: read_verilog -formal -sv top.sv
damaged: read_verilog -formal -sv -DDAMAGED top.sv
hierarchy -top proof_top
proc
flatten
connect -set read_enable orig.rgb1_read_enable
connect -set read_address orig.rgb1_read_address
connect -set write_enable orig.m_write_enable
connect -set write_address orig.m_write_address
connect -set write_rgb orig.m_write_rgb
connect -set read_data orig.rgb1_read_data
connect -set c_valid orig.c_valid
connect -set c_rgb_inside orig.c_rgb_inside
connect -set c_forward_rgb orig.c_forward_rgb
connect -set orig.u_rgb_line0.g_512x32.u_macro.A_FREE rgb0_a_read
connect -set orig.u_rgb_line0.g_512x32.u_macro.B_FREE rgb0_b_read
connect -set orig.u_rgb_line1.g_512x32.u_macro.A_FREE rgb1_a_read
connect -set orig.u_rgb_line1.g_512x32.u_macro.B_FREE rgb1_b_read
connect -set orig.u_trc_line.genblk1.g_512x16.u_macro.A_FREE trc_a_read
connect -set orig.u_trc_line.genblk1.g_512x16.u_macro.B_FREE trc_b_read
connect -set shadow.g_512x32.u_macro.A_FREE rgb1_a_read
connect -set shadow.g_512x32.u_macro.B_FREE shadow_b_read
zinit -all
opt_clean

[files]
top.sv
macros.v
{files}
"""


def check_registration(rtl):
    source = (rtl / 'kdet_registration.v').read_text()
    for line in EXPECTED_LINES:
        if source.count(line) != 1:
            raise SystemExit('kdet_registration.v: expected exactly one line %r' % line)

    instance = re.search(r'\)\s*u_rgb_line1\s*\((.*?)\);', source, re.S)
    if not instance:
        raise SystemExit('kdet_registration.v: no instance u_rgb_line1')
    ports = dict(re.findall(r'\.(\w+)\(((?:[^()]|\([^()]*\))*)\)', instance.group(1)))
    if ports != EXPECTED_PORTS:
        raise SystemExit('kdet_registration.v: u_rgb_line1 is connected as %s' % ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', type=Path, default=ROOT / 'build' / 'proofs' / 'mutant108')
    parser.add_argument('--rtl', type=Path, default=ROOT / 'rtl')
    args = parser.parse_args()

    rtl = args.rtl.absolute()
    check_registration(rtl)

    args.out.mkdir(parents=True, exist_ok=True)
    macros = '// Written by tests/proofs/mutant108.py\n'
    macros += '// Line memory macros for the proof: a read loads the data output from FREE, which the proof\n'
    macros += '// drives with one value shared by both copies, since both copies write the same words.\n'
    macros += '\n'.join(MACRO.format(width=width, top=width - 1) for width in (32, 16))
    macros += '\n' + CLOCK_GATE
    (args.out / 'macros.v').write_text(macros)
    (args.out / 'top.sv').write_text(TOP)

    # absolute paths, because a relative one would start from the real folder behind the build/ link
    files = '\n'.join(str(rtl / name) for name in RTL_FILES)
    (args.out / 'proof.sby').write_text(SBY.format(files=files))


if __name__ == '__main__':
    main()
