#!/usr/bin/env python3
"""Write the scan shift testbench for a netlist and its chain list."""

import argparse
import os
import random
import re
import sys
from pathlib import Path

# The kit's cell models are read as libraries, so that the project's own
# models of the clock gate and the SRAM take precedence.
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

PROJECT_MODELS = [
    "tb/models/fakeram_256x64.sv",
    "tb/models/ICGx2_ASAP7_75t_R.sv",
]

# bits checked at each scan output once its chain is full
OBSERVED_BITS = 256


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: expected 5 fields, got {len(fields)}")
        chain, position, instance, clock, parity = fields
        chains.setdefault(int(chain), []).append((int(position), instance, clock, int(parity)))

    summary = {}
    for chain, flops in sorted(chains.items()):
        flops.sort()
        if [flop[0] for flop in flops] != list(range(len(flops))):
            sys.exit(f"{path}: chain {chain} has gaps in its positions")
        if any(flop[3] != (flop[0] + 1) % 2 for flop in flops):
            sys.exit(f"{path}: chain {chain} has a wrong parity")
        clocks = {flop[2] for flop in flops}
        if len(clocks) != 1:
            sys.exit(f"{path}: chain {chain} mixes clocks {sorted(clocks)}")
        summary[chain] = (len(flops), clocks.pop(), flops[-1][3])
    if not summary:
        sys.exit(f"{path}: no chains")
    return summary


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
    if top is None and match:
        top = match.group(1)
    body = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"{path}: no module {top}")
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body.group(1), re.M)

    # Every threshold flavor runs on the regular-threshold models, since the
    # kit ships Verilog for that one alone.
    text = re.sub(r"\b(\w+_ASAP7_75t_)(?:SL|L|R)\b", r"\1R", text)
    return top, ports, text


def bench(top, ports, chains, scan_in, scan_out, seed):
    random.seed(seed)
    longest = max(length for length, _, _ in chains.values())
    cycles = longest + OBSERVED_BITS
    clocks = sorted({clock for _, clock, _ in chains.values()})
    inputs = {name for direction, _, name in ports if direction == "input"}
    for needed in clocks + ["scan_mode", "scan_en", scan_in]:
        if needed not in inputs:
            sys.exit(f"{top} has no input {needed}")
    widths = {name: int(bus[1:].split(":")[0]) + 1 if bus else 1 for _, bus, name in ports}
    width = widths.get(scan_out, 0)
    if widths[scan_in] != width or sorted(chains) != list(range(width)):
        sys.exit(f"the chain list has chains {sorted(chains)} for {width} scan ports")

    out = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    out.append(f"  localparam int CYCLES = {cycles};")
    out.append("")

    # clocks at 5 ns, out of phase so that each chain must shift on its own
    for number, clock in enumerate(clocks):
        out += [
            f"  logic {clock} = 1'b0;",
            "  initial begin",
            f"    #{1.25 * number:.2f};",
            f"    forever #2.5 {clock} = ~{clock};",
            "  end",
        ]
    out.append("")

    out += [
        f"  logic [{width - 1}:0] {scan_in} = '0;",
        f"  wire [{width - 1}:0] {scan_out};",
        "  int errors = 0;",
        "  int checked = 0;",
        "",
    ]

    # the slice in shift mode, resets released and data inputs low
    connections = []
    for direction, _, name in ports:
        if name in clocks or name in (scan_in, scan_out):
            value = name
        elif name in ("scan_mode", "scan_en") or re.fullmatch(r"\w*rst\w*_n|\w*resetn", name):
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    out.append(f"  {top} dut (")
    out.append(",\n".join(connections))
    out += ["  );", ""]

    for chain, (length, _, parity) in sorted(chains.items()):
        pattern = random.getrandbits(cycles)
        out.append(f"  localparam logic [CYCLES-1:0] PATTERN_{chain} = {cycles}'h{pattern:x};")
    out.append("")

    # Each falling edge compares the bit that entered the chain its length
    # ago with the output, then drives the next bit.
    for clock in clocks:
        out += [
            f"  int {clock}_cycle = 0;",
            f"  always @(negedge {clock}) begin",
        ]
        for chain, (length, chain_clock, parity) in sorted(chains.items()):
            if chain_clock != clock:
                continue
            out += [
                f"    if ({clock}_cycle >= {length} && {clock}_cycle < CYCLES) begin",
                "      checked++;",
                f"      if ({scan_out}[{chain}] !== (PATTERN_{chain}[{clock}_cycle - {length}] ^ 1'b{parity})) begin",
                "        errors++;",
                "        if (errors <= 20)",
                f"          $display(\"scan shift: chain {chain} bit %0d: %b, expected %b\", "
                f"{clock}_cycle - {length}, {scan_out}[{chain}], PATTERN_{chain}[{clock}_cycle - {length}] ^ 1'b{parity});",
                "      end",
                "    end",
                f"    if ({clock}_cycle < CYCLES)",
                f"      {scan_in}[{chain}] <= PATTERN_{chain}[{clock}_cycle];",
            ]
        out += [f"    {clock}_cycle++;", "  end", ""]

    expected = sum(cycles - length for length, _, _ in chains.values())
    out += [
        "  initial begin",
        f"    #({5 * (cycles + 4)});",
    ]
    for chain, (length, clock, parity) in sorted(chains.items()):
        out.append(f"    $display(\"scan shift: chain {chain} on {clock}, {length} flops, parity {parity}\");")
    out += [
        "    $display(\"scan shift: %0d bits checked, %0d errors\", checked, errors);",
        f"    if (errors != 0 || checked != {expected}) begin",
        "      $display(\"scan shift: FAIL\");",
        "      $fatal(1);",
        "    end",
        "    $display(\"scan shift: PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out", help="folder for the testbench and its file list")
    parser.add_argument("--top")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FLOW_HOME is not set")
    kit = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    root = Path(__file__).resolve().parent.parent

    chains = read_chains(args.chains)
    top, ports, netlist = read_netlist(args.netlist, args.top)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "netlist.v").write_text(netlist)
    (out / "scan_shift_tb.sv").write_text(
        bench(top, ports, chains, args.scan_in, args.scan_out, args.seed))

    files = [f"-v {kit / name}" for name in KIT_MODELS]
    files += [str(root / name) for name in PROJECT_MODELS]
    files += [str((out / name).resolve()) for name in ("netlist.v", "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")

    lengths = [length for length, _, _ in chains.values()]
    print(f"scan shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, bench in {out}")


if __name__ == "__main__":
    main()
