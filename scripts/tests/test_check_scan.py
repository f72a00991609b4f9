import os
import subprocess
import sys

import pytest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "check_scan.py")


def flop(name, clock, scan_data, output):
    return (name, "sg13g2_sdfrbpq_1",
            {"CLK": clock, "D": "const", "SCD": scan_data, "SCE": "scan_en", "RESET_B": "reset_n", "Q": output})


def block(cut=False, merged=False, lockup=True, last_name="u_sync/q_reg", long_chain=6, fork=False):
    """Two chains: six flops on tree a, and three on tree a then three on tree b."""
    ports = {"clk_a": "input", "clk_b": "input", "test_clk": "input", "test_mode": "input", "scan_en": "input",
             "reset_n": "input", "scan_in[0]": "input", "scan_in[1]": "input",
             "scan_out[0]": "output", "scan_out[1]": "output"}
    cells = [
        ("u_mux_a", "sg13g2_mux2_2", {"A0": "clk_a", "A1": "test_clk", "S": "test_mode", "X": "tree_a"}),
        ("u_mux_b", "sg13g2_mux2_2", {"A0": "clk_b", "A1": "test_clk", "S": "test_mode", "X": "tree_b"}),
        ("u_gate", "sg13g2_slgcp_1", {"CLK": "tree_a", "GATE": "reset_n", "SCE": "scan_en", "GCLK": "gated_a"}),
        ("u_root_b", "sg13g2_buf_4", {"A": "tree_b", "X": "leaf_b"}),
        ("u_in_buffer", "sg13g2_buf_2", {"A": "scan_in[0]", "X": "head0"}),
    ]
    net = "head0"
    for index in range(long_chain):
        output = f"q0_{index}"
        scan_data = "const" if cut and index == 3 else net
        cells.append(flop(f"u_a/first[{index}]", "gated_a", scan_data, output))
        net = output
    if fork:
        cells.append(flop("u_a/extra", "gated_a", "q0_1", "q_extra"))
    cells.append(("u_out_buffer", "sg13g2_buf_1", {"A": net, "X": "tail0"}))
    chain1_head = "tail0" if merged else "scan_in[1]"
    if not merged:
        ports["scan_out[0]"] = ("output", "tail0")
    net = chain1_head
    for index in range(3):
        cells.append(flop(f"u_a/second[{index}]", "tree_a", net, f"q1_{index}"))
        net = f"q1_{index}"
    if lockup:
        cells.append(("scan_lockup_1", "sg13g2_dllrq_1",
                      {"D": net, "GATE_N": "tree_a", "RESET_B": "high", "Q": "lockup_q"}))
        cells.append(("scan_lockup_tie_1", "sg13g2_tiehi", {"L_HI": "high"}))
        net = "lockup_q"
    for index in range(3):
        name = last_name if index == 2 else f"u_b/third[{index}]"
        cells.append(flop(name, "leaf_b", net, f"q2_{index}"))
        net = f"q2_{index}"
    ports["scan_out[1]"] = ("output", net)
    return ports, cells


def verilog(module, ports, cells):
    names = sorted({port.split("[")[0] for port in ports})
    lines = [f"module {module} ({', '.join(names)});"]
    for name in names:
        bits = [port for port in ports if port.split("[")[0] == name]
        direction = ports[bits[0]] if isinstance(ports[bits[0]], str) else ports[bits[0]][0]
        width = f" [{len(bits) - 1}:0]" if "[" in bits[0] else ""
        lines.append(f" {direction}{width} {name};")
    nets = {net for _, _, pins in cells for net in pins.values()} - {"const"}
    for net in sorted(nets):
        if net.split("[")[0] not in names:
            lines.append(f" wire \\{net} ;")
    for name, master, pins in cells:
        connections = ", ".join(f".{pin}({wire(net, names)})" for pin, net in pins.items())
        lines.append(f" {master} \\{name}  ({connections});")
    for port, value in ports.items():
        if isinstance(value, tuple):
            lines.append(f" assign {port} = {wire(value[1], names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def wire(net, port_names):
    if net == "const":
        return "1'b0"
    if net.split("[")[0] in port_names:
        return net
    return f"\\{net} "


def definition(module, ports, cells):
    escape = lambda name: name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {module} ;",
             f"COMPONENTS {len(cells)} ;"]
    for name, master, _ in cells:
        lines.append(f"    - {escape(name)} {master} + PLACED ( 0 0 ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    port_net = {}
    for port, value in ports.items():
        direction, net = (value, port) if isinstance(value, str) else value
        port_net[port] = net
        lines.append(f"    - {port} + NET {escape(net) if net != port else port} + DIRECTION {direction.upper()} ;")
    lines.append("END PINS")
    members = {}
    for name, _, pins in cells:
        for pin, net in pins.items():
            if net != "const":
                members.setdefault(net, []).append(f"( {escape(name)} {pin} )")
    for port, net in port_net.items():
        members.setdefault(net, []).append(f"( PIN {port} )")
    lines.append(f"NETS {len(members)} ;")
    for net, entries in members.items():
        name = net if net in ports else escape(net)
        lines.append(f"    - {name} {' '.join(entries)} + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def check(tmp_path, text, suffix=".v", extra=()):
    path = tmp_path / f"block{suffix}"
    path.write_text(text)
    result = subprocess.run([sys.executable, SCRIPT, str(path), "--top", "block", "--chains", "2", *extra],
                            capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    assert lines, result.stderr
    return result.returncode, lines


def test_good_block_passes(tmp_path):
    code, lines = check(tmp_path, verilog("block", *block()))
    assert code == 0 and lines[-1] == "PASS", lines
    assert any("chain 0: scan_in[0] to scan_out[0], 6 flops" in line for line in lines)
    assert any("through lockup scan_lockup_1" in line for line in lines)


def test_def_reads_as_verilog(tmp_path):
    code, lines = check(tmp_path, definition("block", *block()), ".def")
    assert code == 0 and lines[-1] == "PASS", lines
    assert any("chain 1: scan_in[1] to scan_out[1], 6 flops, 1 lockups" in line for line in lines)


@pytest.mark.parametrize("fault, arguments, finding", [
    ("cut", {"cut": True}, "chain 0 stops at net q0_2"),
    ("merged", {"merged": True}, "chain 1 stops at net scan_in[1]"),
    ("lockup", {"lockup": False}, "without a lockup latch"),
    ("first stage", {"last_name": "u_sync/first_stage[0]"}, "ends on the synchronizer stage"),
    ("balance", {"long_chain": 9}, "max/min 1.500"),
    ("fork", {"fork": True}, "chain 0 forks at net q0_1"),
])
def test_bad_block_fails(tmp_path, fault, arguments, finding):
    code, lines = check(tmp_path, verilog("block", *block(**arguments)))
    assert code != 0 and lines[-1] == "FAIL", lines
    assert any(line.startswith("FAIL") and finding in line for line in lines), (fault, lines)


def test_unstitched_flop_fails(tmp_path):
    ports, cells = block()
    cells.append(flop("u_a/lost", "tree_a", "q_lost", "q_lost"))
    code, lines = check(tmp_path, verilog("block", ports, cells))
    assert code != 0
    assert any("scan flop u_a/lost is on no chain" in line for line in lines), lines


def test_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "none.v"), "--top", "block", "--chains", "2"],
                            capture_output=True, text=True)
    assert result.returncode != 0 and result.stdout.strip().splitlines()[-1] == "FAIL"


DESCRIPTION = os.path.join(os.path.dirname(__file__), "..", "scan_description.py")


def describe(tmp_path, text):
    path = tmp_path / "block.v"
    path.write_text(text)
    out = tmp_path / "description"
    result = subprocess.run([sys.executable, DESCRIPTION, str(path), "--top", "block", "--chains", "2",
                             "--out", str(out)], capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines(), out


def test_description_of_good_block(tmp_path):
    code, lines, out = describe(tmp_path, verilog("block", *block()))
    assert code == 0 and lines[-1] == "PASS", lines
    scan_def = (out / "block_scan.def").read_text()
    assert "SCANCHAINS 2 ;" in scan_def and scan_def.rstrip().endswith("END DESIGN")
    chain = scan_def[scan_def.index("- chain_1"):scan_def.index("END SCANCHAINS")]
    entries = [line.split()[0] for line in chain.splitlines() if "( IN " in line]
    assert entries == ["u_a\\/second\\[0\\]", "u_a\\/second\\[1\\]", "u_a\\/second\\[2\\]", "scan_lockup_1",
                       "u_b\\/third\\[0\\]", "u_b\\/third\\[1\\]", "u_sync\\/q_reg"], entries
    assert "+ START PIN scan_in[1]" in chain and "+ STOP PIN scan_out[1] ;" in chain
    assert "scan_lockup_1 ( IN D ) ( OUT Q ) ( BITS 0 )" in chain
    text = (out / "block_scan.txt").read_text()
    assert "1      scan_in[1]     scan_out[1]     6       0           1" in text, text
    assert "chain 1: scan_lockup_1 (sg13g2_dllrq_1), clocked by the tree of u_mux_a" in text, text
    assert "  6 u_sync/q_reg sg13g2_sdfrbpq_1 SCD Q" in text


@pytest.mark.parametrize("arguments", [{"cut": True}, {"lockup": False}, {"long_chain": 9}])
def test_description_of_bad_block_fails(tmp_path, arguments):
    code, lines, out = describe(tmp_path, verilog("block", *block(**arguments)))
    assert code != 0 and lines[-1] == "FAIL no scan description written for block", lines
    assert not (out / "block_scan.def").exists() and not (out / "block_scan.txt").exists()
