import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "scripts" / "cell_split.py"

COMPONENTS = [
    ("u_core.state\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R"),
    ("u_sync.stage", "DFFHQNx1_ASAP7_75t_R"),
    ("_101_", "NAND2xp5_ASAP7_75t_R"),
    ("_102_", "BUFx2_ASAP7_75t_R"),
    ("remap7", "AO21x1_ASAP7_75t_L"),
    ("u_core.u_gate", "ICGx1_ASAP7_75t_R"),
    ("clkbuf_0_clk", "BUFx12f_ASAP7_75t_R"),
    ("delay9", "BUFx4_ASAP7_75t_R"),
    ("rebuffer3", "BUFx3_ASAP7_75t_R"),
    ("load_slew4", "BUFx2_ASAP7_75t_R"),
    ("input1", "BUFx2_ASAP7_75t_R"),
    ("hold5", "BUFx2_ASAP7_75t_R"),
    ("hold6", "BUFx2_ASAP7_75t_R"),
    ("north_span8", "BUFx6f_ASAP7_75t_R"),
    ("TAP_1", "TAPCELL_ASAP7_75t_R"),
    ("FILLER_1", "DECAPx6_ASAP7_75t_L"),
    ("tie_1", "TIELOx1_ASAP7_75t_R"),
    ("g_bank\\[0\\].u_bank", "l1d_bank"),
]

NETS = [
    ("clk", "( PIN clk ) ( clkbuf_0_clk A )", "CLOCK"),
    ("clknet", "( clkbuf_0_clk Y ) ( u_core.u_gate CLK ) ( delay9 A )", "CLOCK"),
    ("gclk", "( delay9 Y ) ( u_core.state\\[0\\]$_DFF_P_ CLK ) ( u_sync.stage CLK )", "CLOCK"),
    ("req", "( PIN req ) ( input1 A )", "SIGNAL"),
    ("req_buffered", "( input1 Y ) ( hold5 A )", "SIGNAL"),
    ("req_held", "( hold5 Y ) ( _101_ A )", "SIGNAL"),
    ("state", "( u_core.state\\[0\\]$_DFF_P_ QN ) ( hold6 A ) ( rebuffer3 A )", "SIGNAL"),
    ("shift", "( hold6 Y ) ( load_slew4 A )", "SIGNAL"),
    ("shift_far", "( load_slew4 Y ) ( u_sync.stage SI )", "SIGNAL"),
    ("to_bank", "( rebuffer3 Y ) ( north_span8 A )", "SIGNAL"),
    ("span", "( north_span8 Y ) ( g_bank\\[0\\].u_bank req_valid )", "SIGNAL"),
    ("logic", "( _101_ Y ) ( _102_ A ) ( remap7 A1 )", "SIGNAL"),
]


def write_def(path, declared=None):
    lines = ["VERSION 5.8 ;", "DESIGN dingo_l1d ;", f"COMPONENTS {declared or len(COMPONENTS)} ;"]
    lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in COMPONENTS]
    lines += ["END COMPONENTS", "PINS 2 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;",
              "    - req + NET req + DIRECTION INPUT + USE SIGNAL ;", "END PINS",
              f"NETS {len(NETS)} ;"]
    for name, pins, use in NETS:
        lines.append(f"    - {name} {pins} + USE {use}")
        lines.append("      + ROUTED M2 ( 0 0 ) ( 100 * )")
        lines.append("      NEW M3 ( 100 0 ) ( * 100 ) ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def write_verilog(path, modules=1):
    body = [
        "  SDFHx1_ASAP7_75t_R \\u_core.state[0]$_DFF_P_  (.CLK(clk), .D(logic), .QN(state));",
        "  DFFHQNx1_ASAP7_75t_R \\u_sync.stage  (.CLK(clk), .D(state), .QN(synced));",
        "  NAND2xp5_ASAP7_75t_R _101_ (.A(req), .B(synced), .Y(logic));",
        "  ICGx1_ASAP7_75t_R \\u_core.u_gate  (.CLK(clk), .ENA(req), .SE(1'b0), .GCLK(gclk));",
        "  TIELOx1_ASAP7_75t_R tie (.L(low));",
        "  l1d_bank \\g_bank[0].u_bank  (.clk(clk), .req_valid(state));",
    ]
    text = []
    for index in range(modules):
        text += [f"module dingo_l1d{index or ''}(clk, req);", "  input clk;", "  input req;", "  wire logic;",
                 *body, "endmodule"]
    path.write_text("\n".join(text) + "\n")
    return path


def run(*inputs, detail=True):
    command = [sys.executable, str(SCRIPT), *(["--detail"] if detail else []), *map(str, inputs)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def row(output, label):
    for line in output.splitlines():
        if line.startswith(label):
            return line.split()[-1]
    raise AssertionError(f"no row {label!r} in:\n{output}")


def test_routed_cells_are_split_by_class(tmp_path):
    code, output = run(f"eco={write_def(tmp_path / 'top.def')}")
    assert code == 0, output
    expected = {
        "logic": "3", "scan flops": "1", "other flops": "1", "clock gates": "1", "clock tree": "2",
        "repeaters and repair": "3", "hold buffers": "2", "span buffers": "1", "ties": "1", "physical": "2",
        "macros": "1", "placed cells": "15", "all instances": "18",
    }
    for label, count in expected.items():
        assert row(output, label) == count, (label, output)


def test_buffers_are_traced_to_their_ends(tmp_path):
    code, output = run(write_def(tmp_path / "top.def"))
    assert code == 0, output
    assert row(output, "origin logic: remap") == "1"
    assert row(output, "drives hold buffers: scan only") == "1"
    assert row(output, "drives hold buffers: logic") == "1"
    assert row(output, "drives span buffers: macro") == "1"
    assert row(output, "fed by hold buffers: port req") == "1"
    assert row(output, "fed by hold buffers: flop") == "1"


def test_synthesis_netlist_is_read(tmp_path):
    code, output = run(f"synth={write_verilog(tmp_path / 'top.v')}", detail=False)
    assert code == 0, output
    assert row(output, "logic") == "1"
    assert row(output, "other flops") == "1"
    assert row(output, "scan flops") == "1"
    assert row(output, "clock gates") == "1"
    assert row(output, "ties") == "1"
    assert row(output, "physical") == "0"
    assert row(output, "macros") == "1"
    assert row(output, "placed cells") == "5"


def test_short_component_list_fails(tmp_path):
    code, output = run(write_def(tmp_path / "top.def", declared=len(COMPONENTS) + 1))
    assert code == 1, output
    assert f"FAIL: {tmp_path / 'top.def'}: {len(COMPONENTS) + 1} components declared, {len(COMPONENTS)} read" in output


def test_def_without_components_fails(tmp_path):
    path = tmp_path / "empty.def"
    path.write_text("VERSION 5.8 ;\nDESIGN dingo_l1d ;\nEND DESIGN\n")
    code, output = run(path)
    assert code == 1, output
    assert "no COMPONENTS section" in output


def test_hierarchical_netlist_fails(tmp_path):
    code, output = run(write_verilog(tmp_path / "top.v", modules=2))
    assert code == 1, output
    assert "2 modules, a flat netlist has one" in output
