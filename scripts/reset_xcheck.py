#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LIBERTY = KIT / "lib" / "NLDM" / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
CELL_MODEL = KIT / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Minimum reset lengths of the interface specification, section "Clocks and resets"
RESET_LENGTHS = {"rst_n": ("clk", 32), "hresetn": ("hclk", 8)}

CONTROL_OUTPUTS = re.compile(r"(valid|ready|first|last|readyout|resp)$|^psum_out$")
CHECK_CYCLES = 16


def fail(message):
    print(f"XCHECK FAIL {message}")
    sys.exit(1)


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def read_ports(design, files, macros, work):
    script = [f"read_liberty -lib {CELL_LIBERTY}"]
    for macro in macros:
        script.append(f"read_liberty -lib {macro['liberty']}")
    # As synthesis reads the design (flow/synth.tcl): yosys's reader takes no
    # concurrent assertion, such as release 1.2's write_select_settled.
    script.append(f"read_slang -D SYNTHESIS --top {design['top']} --ignore-assertions " + " ".join(str(f) for f in files))
    script.append(f"tee -o {work / 'ports.txt'} portlist {design['top']}")
    run(["yosys", "-p", "; ".join(script)], work / "yosys.log")
    ports = []
    for line in (work / "ports.txt").read_text().splitlines():
        match = re.match(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line)
        if match:
            direction, high, low, name = match.groups()
            ports.append((direction, int(high) - int(low) + 1, name))
    if not ports:
        fail(f"no ports found for {design['top']}")
    return ports


# The kit model ORs a write into the old word, so a write never clears an unknown bit.
# A corrected copy is simulated, as sign-off does.
def macro_models(design, work):
    macros = []
    for name in design.get("macros") or []:
        model = KIT / "verilog" / f"{name}.v"
        liberty = KIT / "lib" / "NLDM" / f"{name}.lib"
        if not model.exists():
            continue
        text = model.read_text()
        corrected = re.sub(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
        if corrected == text:
            fail(f"write of {model} not recognised")
        # Icarus rejects the model's edge paths, and a zero-delay run needs none of its specify block.
        corrected, blocks = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", corrected, flags=re.S | re.M)
        if blocks != 1:
            fail(f"specify block of {model} not found")
        copy = work / model.name
        copy.write_text(corrected)
        macros.append({"name": name, "liberty": liberty, "model": copy})
    return macros


def write_bench(design, ports, work, input_value):
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    resets = [design["reset"]] + (design.get("more_resets") or [])
    for reset in resets:
        if reset["port"] not in RESET_LENGTHS:
            fail(f"no minimum length known for reset {reset['port']}")
        if RESET_LENGTHS[reset["port"]][0] not in clocks:
            fail(f"reset {reset['port']} has no clock in the design")
    names = {name for _, _, name in ports}
    checked = [(width, name) for direction, width, name in ports
               if direction == "output" and CONTROL_OUTPUTS.search(name)]
    if not checked:
        fail(f"{design['top']} has no control output to check")

    lines = ["`timescale 1ps/1ps", "module reset_xcheck_tb;", "  integer released = 0;", "  integer errors = 0;"]
    for direction, width, name in ports:
        kind = "wire" if direction == "output" else "reg"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {design['top']} dut (\n{connections}\n  );")

    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input" and name not in clocks:
            value = 0 if name.startswith("scan_en") else input_value
            lines.append(f"    {name} = {{{width}{{1'b{value}}}}};")
    for reset in resets:
        active = 0 if reset["active"] == "low" else 1
        lines.append(f"    {reset['port']} = 1'b{active};")
    lines.append("  end")

    for clock, period_ns in clocks.items():
        if clock not in names:
            fail(f"clock {clock} is not a port of {design['top']}")
        half = max(1, round(period_ns * 500))
        lines.append(f"  initial begin {clock} = 1'b0; forever #{half} {clock} = ~{clock}; end")

    for reset in resets:
        clock, cycles = RESET_LENGTHS[reset["port"]]
        active = 0 if reset["active"] == "low" else 1
        lines += [
            "  initial begin",
            f"    repeat ({cycles}) @(posedge {clock});",
            f"    @(negedge {clock}) {reset['port']} = 1'b{1 - active};",
            "    released = released + 1;",
            "  end",
        ]

    slowest = max(clocks, key=clocks.get)
    lines += [
        "  initial begin",
        f"    wait (released == {len(resets)});",
        "    #1;",
        f"    repeat ({CHECK_CYCLES}) begin",
    ]
    for width, name in checked:
        lines.append(f"      if ((^{name}) === 1'bx) begin errors = errors + 1; "
                     f"$display(\"unknown %0t ps {name} = %b\", $time, {name}); end")
    lines += [
        f"      @(negedge {slowest});",
        "    end",
        f"    $display(\"checked {len(checked)} outputs, %0d unknown\", errors);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = work / "reset_xcheck_tb.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench, [name for _, name in checked]


# Icarus Verilog parses no concurrent assertion (release 1.2's
# write_select_settled, which the top bench checks), so the simulation reads
# copies of the sources without them. They drive no signal. The check fails on
# an assertion that it cannot take out: one without a label, or one whose
# closing semicolon it does not find.
ASSERTION = re.compile(r"^[ \t]*\w+[ \t]*:[ \t]*assert[ \t]+property\b")


def without_assertions(files, work):
    copies = []
    for index, path in enumerate(files):
        text = path.read_text()
        if "assert property" not in text:
            copies.append(path)
            continue
        kept = []
        lines = iter(text.splitlines(keepends=True))
        for line in lines:
            if ASSERTION.match(line):
                # up to the semicolon that closes the item, outside parentheses
                depth, item = 0, line
                while True:
                    depth += item.count("(") - item.count(")")
                    if depth <= 0 and item.rstrip().endswith(";"):
                        break
                    item = next(lines, None)
                    if item is None:
                        fail(f"{path}: an assertion has no end")
                kept.append("\n")
                continue
            kept.append(line)
        stripped = "".join(kept)
        if "assert property" in stripped:
            fail(f"{path}: an assertion is not of the form NAME: assert property (...);")
        # numbered, so that two sources of one name in different folders stay apart
        copy = work / "sources" / f"{index}_{path.name}"
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(stripped)
        copies.append(copy)
    return copies


def check(design_path, args):
    design_path = Path(design_path)
    if not design_path.exists():
        fail(f"{design_path} does not exist")
    design = json.loads(design_path.read_text())
    files = [ROOT / f for f in (args.files or design["files"])]
    for path in files:
        if not path.exists():
            fail(f"{design['top']}: {path} does not exist")
    work = ROOT / "build" / "reset_xcheck" / design["top"]
    work.mkdir(parents=True, exist_ok=True)

    macros = macro_models(design, work)
    ports = read_ports(design, files, macros, work)
    bench, checked = write_bench(design, ports, work, args.inputs)
    sources = [bench, *without_assertions(files, work), CELL_MODEL, *[m["model"] for m in macros]]
    run(["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "reset_xcheck_tb", *map(str, sources)],
        work / "iverilog.log")
    output = run(["vvp", "-n", str(work / "sim.vvp")], work / "vvp.log")

    unknown = sorted({line.split()[3] for line in output.splitlines() if line.startswith("unknown ")})
    summary = [line for line in output.splitlines() if line.startswith("checked ")]
    if unknown:
        for line in [l for l in output.splitlines() if l.startswith("unknown ")][:10]:
            print(line)
        fail(f"{design['top']}: unknown after reset: {' '.join(unknown)}")
    if not summary:
        fail(f"{design['top']}: the simulation ended before its check")
    print(f"XCHECK PASS {design['top']}: {', '.join(checked)} known after reset")


def main():
    parser = argparse.ArgumentParser(description="Four-state check that control outputs are known after reset.")
    parser.add_argument("designs", nargs="*", default=["designs/dbf_tile.json", "designs/dbf_top.json"])
    parser.add_argument("--files", nargs="+", help="RTL files in place of the design's own list")
    parser.add_argument("--inputs", type=int, choices=[0, 1], default=0, help="value of every data and control input")
    args = parser.parse_args()
    os.chdir(ROOT)
    for design in args.designs:
        check(design, args)


if __name__ == "__main__":
    main()
