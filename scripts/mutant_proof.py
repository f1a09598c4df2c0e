#!/usr/bin/env python3
"""Prove that a sign-off mutant changes no output of edca, or find the trace of a difference.

The design and each mutant are taken from the mutated netlist that sign-off's
mutation check leaves in its folder, with the mutant's select bit tied. Each
clock becomes a tick (high in a step that has a rising edge of that clock),
and both sides go into one miter whose output is high in a step where any
output differs. The SRAM macros are cut out and given read data by the miter.
ABC then proves that the output never rises, or finds the steps that raise it.
"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = ROOT / "scripts" / "mutant_proof_cells.sv"

CLOCKS = ["core_clk", "csr_clk", "phy_clk", "dma_clk"]
RESETS = {"rst_core_n": "core_clk", "rst_csr_n": "csr_clk", "rst_phy_n": "phy_clk", "rst_dma_n": "dma_clk"}
HELD_LOW = {"scan_en", "test_mode", "scan_in"}
IGNORED_OUTPUTS = {"scan_out"}
RULED = list(RESETS) + ["rxs_valid", "rxs_data"]

# The interface's rule: a reset pin is held low for at least 4 edges of its
# own clock and 4 of core_clk.
RESET_EDGES = 4


class ToolError(Exception):
    pass


def run(cmd, log, cwd, cpu_limit=None):
    """Run a tool with its output in log; return its exit code and CPU seconds."""
    if cpu_limit is not None:
        cmd = ["prlimit", f"--cpu={max(1, int(cpu_limit))}", "--core=0"] + cmd
    with open(log, "w") as out:
        process = subprocess.Popen(cmd, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    process.returncode = os.waitstatus_to_exitcode(status)
    return process.returncode, usage.ru_utime + usage.ru_stime


# mutant list

def read_mutants(folder):
    with open(folder / "mutants.csv", newline="") as table:
        return {int(row["number"]): row for row in csv.DictReader(table)}


# one side of the miter

def select_width(netlist_text):
    match = re.search(r"module signoff_select\s*\(\s*output\s*\[(\d+):0\]\s*on\s*\)", netlist_text)
    if not match:
        raise ToolError("mutated.v has no signoff_select module")
    return int(match.group(1)) + 1


def write_side_netlist(netlist_text, number, path):
    """The mutated netlist with only the given mutant switched on (None: none)."""
    width = select_width(netlist_text)
    start = netlist_text.index("module signoff_select")
    end = netlist_text.index("endmodule", start) + len("endmodule")
    value = 0 if number is None else 1 << number
    if number is not None and number >= width:
        raise ToolError(f"mutant {number} is not in the netlist's {width} selects")
    tied = f"module signoff_select(output [{width - 1}:0] on);\n  assign on = {width}'h{value:x};\nendmodule"
    Path(path).write_text(netlist_text[:start] + tied + netlist_text[end:])


def read_side(folder, side_dir, netlist_text, number, module_name):
    if side_dir.exists():
        shutil.rmtree(side_dir)
    side_dir.mkdir(parents=True)
    write_side_netlist(netlist_text, number, side_dir / "side.v")
    script = f"""
read_verilog -sv -lib {folder / 'boxes.v'}
read_verilog -sv {CELLS}
read_verilog -sv side.v
hierarchy -top edca
proc
flatten
expose -evert t:RM_*
opt_clean
memory -nomap
memory_map
opt_clean
dffunmap
opt_clean
write_json raw.json
"""
    (side_dir / "side.ys").write_text(script)
    code, _ = run(["yosys", "-q", "-s", "side.ys"], side_dir / "side.log", side_dir)
    if code != 0:
        raise ToolError(f"yosys failed on {side_dir}, see side.log")
    return tick_flops(side_dir / "raw.json", side_dir / "side.json", module_name)


def param_int(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def param_bin(value, width=32):
    return format(value, f"0{width}b")


def tick_flops(json_in, json_out, name):
    """Put every flop on the global step: a flop loads in a step where its
    clock net is high, and its asynchronous reset or load acts in every step
    it is asserted, clocked or not."""
    design = json.loads(Path(json_in).read_text())
    module = design["modules"].pop("edca")
    cells = module["cells"]
    used = [b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)]
    used += [b for cell in cells.values() for bits in cell["connections"].values() for b in bits if isinstance(b, int)]
    next_bit = 1 + max(used)

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    added = 0

    def add_cell(kind, parameters, connections, directions):
        nonlocal added
        added += 1
        cells[f"$tick${added}"] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                                   "port_directions": directions, "connections": connections}

    def mux(a, b, s):
        y = new_bits(len(a))
        add_cell("$mux", {"WIDTH": param_bin(len(a))}, {"A": a, "B": b, "S": s, "Y": y},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def buffer(a, y):
        add_cell("$pos", {"A_SIGNED": param_bin(0), "A_WIDTH": param_bin(len(a)), "Y_WIDTH": param_bin(len(y))},
                 {"A": a, "Y": y}, {"A": "input", "Y": "output"})

    kinds = {cell["type"] for cell in cells.values()}
    unknown = {k for k in kinds if re.match(r"\$(_.*DFF|_.*LATCH|_SR|dff|adff|sdff|aldff|dlatch|sr|ff)", k)}
    unknown -= {"$dff", "$adff", "$aldff"}
    if unknown:
        raise ToolError(f"flop types not handled: {sorted(unknown)}")

    flops = [(cell_name, cell) for cell_name, cell in cells.items() if cell["type"] in ("$dff", "$adff", "$aldff")]
    for cell_name, cell in flops:
        p = cell["parameters"]
        c = cell["connections"]
        if param_int(p["CLK_POLARITY"]) != 1:
            raise ToolError(f"{cell_name}: falling-edge flop")
        width = len(c["Q"])
        held = new_bits(width)
        loaded = mux(held, c["D"], c["CLK"])
        shown = held
        if cell["type"] == "$adff":
            value = param_int(p["ARST_VALUE"])
            constant = ["1" if value >> i & 1 else "0" for i in range(width)]
            active_high = param_int(p["ARST_POLARITY"]) == 1
            first, second = (loaded, constant) if active_high else (constant, loaded)
            loaded = mux(first, second, c["ARST"])
            first, second = (held, constant) if active_high else (constant, held)
            shown = mux(first, second, c["ARST"])
        elif cell["type"] == "$aldff":
            active_high = param_int(p["ALOAD_POLARITY"]) == 1
            first, second = (loaded, c["AD"]) if active_high else (c["AD"], loaded)
            loaded = mux(first, second, c["ALOAD"])
            first, second = (held, c["AD"]) if active_high else (c["AD"], held)
            shown = mux(first, second, c["ALOAD"])
        buffer(shown, c["Q"])
        add_cell("$ff", {"WIDTH": param_bin(width)}, {"D": loaded, "Q": held}, {"D": "input", "Q": "output"})
        module["netnames"][f"$tick$held${cell_name}"] = {"hide_name": 1, "bits": held, "attributes": {}}
        del cells[cell_name]

    design["modules"] = {name: module}
    Path(json_out).write_text(json.dumps(design))
    return module["ports"], len(flops)


# miter

def macro_ports(ports):
    """{instance: {pin: width}} of the macros that expose -evert turned into ports"""
    macros = {}
    for port, info in ports.items():
        if ".u_macro." in port:
            instance, pin = port.rsplit(".", 1)
            macros.setdefault(instance, {})[pin] = len(info["bits"])
    return macros


def escaped(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else name


def vec(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def environment(event, top_inputs):
    """The interface's rules on the free inputs, as a module that passes each
    ruled input on, held where the rule would be broken. Every input sequence
    is then a legal one, so nothing outside the rules reaches the design."""
    lines = ["module proof_env (",
             "  input wire advance, input wire csr_tick, input wire phy_tick, input wire dma_tick,",
             "  " + ", ".join(f"input wire {vec(top_inputs[p])}{p}_free" for p in RULED) + ",",
             "  " + ", ".join(f"output wire {vec(top_inputs[p])}{p}" for p in RULED),
             ");",
             "  wire core_tick = 1'b1;"]
    ticks = {"core_clk": "core_tick", "csr_clk": "csr_tick", "phy_clk": "phy_tick", "dma_clk": "dma_tick"}

    # A reset pin is held low for at least RESET_EDGES edges of its own clock
    # and of core_clk, from the first step on.
    for pin, clock in RESETS.items():
        tick = ticks[clock]
        lines += [f"  reg {pin}_was_low = 1'b1;",
                  f"  reg [2:0] {pin}_own = 3'd0;",
                  f"  reg [2:0] {pin}_core = 3'd0;",
                  f"  assign {pin} = {pin}_free & ~({pin}_was_low & "
                  f"({pin}_own < 3'd{RESET_EDGES} | {pin}_core < 3'd{RESET_EDGES}));",
                  f"  always @({event}) begin",
                  f"    {pin}_was_low <= ~{pin};",
                  f"    {pin}_own <= {pin} ? 3'd0 : {pin}_own + ({tick} & ({pin}_own < 3'd{RESET_EDGES}));",
                  f"    {pin}_core <= {pin} ? 3'd0 : {pin}_core + ({pin}_core < 3'd{RESET_EDGES});",
                  "  end"]

    # After a good MPDU record whose pair differs from that of the previous
    # good one (the first of an aggregate included), the next record comes
    # at least 4 cycles later.
    lines += ["  reg [4:0] rxs_station = 5'd0;",
              "  reg [7:0] rxs_pair = 8'd0;",
              "  reg rxs_pair_known = 1'b0;",
              "  reg [1:0] rxs_quiet = 2'd0;",
              "  assign rxs_valid = rxs_valid_free & (rxs_quiet == 2'd0);",
              "  assign rxs_data = rxs_data_free;",
              "  wire [3:0] rxs_type = rxs_data[31:28];",
              "  wire [7:0] rxs_new_pair = {rxs_station, rxs_data[14:12]};",
              "  wire rxs_change = rxs_valid & (rxs_type == 4'd4) & rxs_data[15] & "
              "(~rxs_pair_known | (rxs_new_pair != rxs_pair));",
              f"  always @({event}) begin",
              "    rxs_quiet <= rxs_change ? 2'd3 : rxs_quiet - {1'b0, rxs_quiet != 2'd0};",
              "    if (rxs_valid & (rxs_type == 4'd3)) rxs_station <= rxs_data[20:16];",
              "    if (rxs_valid & ((rxs_type == 4'd1) | (rxs_type == 4'd3))) begin",
              "      rxs_pair_known <= 1'b0;",
              "    end else if (rxs_change) begin",
              "      rxs_pair_known <= 1'b1;",
              "      rxs_pair <= rxs_new_pair;",
              "    end",
              "  end",
              "endmodule"]
    return lines


def write_miter(ports, path):
    macros = macro_ports(ports)
    top_inputs = {p: len(i["bits"]) for p, i in ports.items() if i["direction"] == "input" and "." not in p}
    top_outputs = {p: len(i["bits"]) for p, i in ports.items() if i["direction"] == "output" and "." not in p}
    missing = (set(CLOCKS) | set(RESETS) | HELD_LOW) - set(top_inputs)
    if missing:
        raise ToolError(f"inputs missing from the netlist: {sorted(missing)}")
    free = [p for p in top_inputs if p not in CLOCKS and p not in HELD_LOW]
    lines = ["module miter ("]
    decl = ["  input wire phy_tick", "  input wire dma_tick"]
    decl += [f"  input wire {vec(top_inputs[p])}{p}" for p in free]
    read_ports = {}
    for instance, pins in sorted(macros.items()):
        for pin, width in sorted(pins.items()):
            if pin.endswith("_DOUT"):
                tag = re.sub(r"\W", "_", f"{instance}_{pin[0]}")
                read_ports[(instance, pin[0])] = (tag, width)
                decl += [f"  input wire {vec(width)}data_gold_{tag}", f"  input wire {vec(width)}data_mutant_{tag}"]
    decl.append("  output wire bad")
    lines.append(",\n".join(decl))
    lines.append(");")
    lines.append("")

    # clocks: core_clk in every step, csr_clk in every other, phy and dma free
    lines += ["  reg csr_phase = 1'b0;",
              "  always @($global_clock) csr_phase <= ~csr_phase;",
              "  wire core_clk = 1'b1;",
              "  wire csr_clk = ~csr_phase;",
              "  wire phy_clk = phy_tick;",
              "  wire dma_clk = dma_tick;",
              ""]

    # the environment's rules, applied to the free inputs
    lines += [f"  wire {vec(top_inputs[p])}{p}_applied;" for p in RULED]
    lines += ["  proof_env u_env (",
              "    .advance(1'b0), .csr_tick(csr_clk), .phy_tick(phy_tick), .dma_tick(dma_tick),",
              "    " + ", ".join(f".{p}_free({p})" for p in RULED) + ",",
              "    " + ", ".join(f".{p}({p}_applied)" for p in RULED),
              "  );", ""]

    # Macros: read data is free, the same in both sides while every access of
    # that macro so far was the same in both; a read loads the output register.
    side_nets = {}
    for instance, pins in sorted(macros.items()):
        tag = re.sub(r"\W", "_", instance)
        port_letters = sorted({pin[0] for pin in pins if pin.endswith("_CLK") and "BIST" not in pin})
        same_terms = []
        for side in ("gold", "mutant"):
            for pin, width in pins.items():
                if not pin.endswith("_DOUT"):
                    net = f"{side}_{tag}_{pin}"
                    side_nets[(side, instance, pin)] = net
                    lines.append(f"  wire {vec(width)}{net};")
        for x in port_letters:
            g = lambda pin: f"gold_{tag}_{x}_{pin}"
            m = lambda pin: f"mutant_{tag}_{x}_{pin}"
            for side, s in (("gold", g), ("mutant", m)):
                lines += [f"  wire {side}_{tag}_{x}_go = {s('CLK')} & {s('MEN')} & ~{s('BIST_EN')};",
                          f"  wire {side}_{tag}_{x}_read = {side}_{tag}_{x}_go & {s('REN')};"]
            lines.append(f"  wire same_{tag}_{x} = (gold_{tag}_{x}_go == mutant_{tag}_{x}_go) & (~gold_{tag}_{x}_go | "
                         f"({g('WEN')} == {m('WEN')} & {g('REN')} == {m('REN')} & {g('ADDR')} == {m('ADDR')} & "
                         f"(~{g('WEN')} | ({g('BM')} == {m('BM')} & "
                         f"({g('DIN')} & {g('BM')}) == ({m('DIN')} & {m('BM')})))));")
            same_terms.append(f"same_{tag}_{x}")
        lines += [f"  reg apart_{tag} = 1'b0;",
                  f"  wire apart_{tag}_now = apart_{tag} | ~({' & '.join(same_terms)});",
                  f"  always @($global_clock) apart_{tag} <= apart_{tag}_now;"]
        for x in port_letters:
            key = (instance, x)
            if key not in read_ports:
                continue
            rtag, width = read_ports[key]
            lines += [f"  reg {vec(width)}gold_{tag}_{x}_DOUT = {width}'d0;",
                      f"  reg {vec(width)}mutant_{tag}_{x}_DOUT = {width}'d0;",
                      "  always @($global_clock) begin",
                      f"    if (gold_{tag}_{x}_read) gold_{tag}_{x}_DOUT <= data_gold_{rtag};",
                      f"    if (mutant_{tag}_{x}_read) mutant_{tag}_{x}_DOUT <= "
                      f"apart_{tag}_now ? data_mutant_{rtag} : data_gold_{rtag};",
                      "  end"]
            side_nets[("gold", instance, f"{x}_DOUT")] = f"gold_{tag}_{x}_DOUT"
            side_nets[("mutant", instance, f"{x}_DOUT")] = f"mutant_{tag}_{x}_DOUT"
        lines.append("")

    # the two sides
    for side, module in (("gold", "edca_gold"), ("mutant", "edca_mutant")):
        for p, width in top_outputs.items():
            lines.append(f"  wire {vec(width)}{side}_{p};")
        conns = []
        for p in top_inputs:
            if p in RULED:
                conns.append(f".{p}({p}_applied)")
            elif p in CLOCKS or p in free:
                conns.append(f".{p}({p})")
            else:
                conns.append(f".{p}({top_inputs[p]}'d0)")
        conns += [f".{p}({side}_{p})" for p in top_outputs]
        for instance, pins in sorted(macros.items()):
            for pin in pins:
                conns.append(f".{escaped(instance + '.' + pin)}({side_nets[(side, instance, pin)]})")
        lines.append(f"  {module} u_{side} (")
        lines.append(",\n".join(f"    {c}" for c in conns))
        lines += ["  );", ""]

    compared = [p for p in top_outputs if p not in IGNORED_OUTPUTS]
    for p in compared:
        lines.append(f"  wire differs_{p} = gold_{p} != mutant_{p};")
    lines += [f"  assign bad = {' | '.join('differs_' + p for p in compared)};",
              "", "endmodule", ""]
    lines += environment("$global_clock", top_inputs)
    Path(path).write_text("\n".join(lines) + "\n")
    return compared, free


def build_aig(work, gold_json, mutant_json):
    script = f"""
read_json {gold_json}
read_json {mutant_json}
read_verilog -formal miter.v
hierarchy -top miter
proc
flatten
opt_clean
setundef -undriven -zero
opt -fast
write_rtlil miter.il
techmap
opt -fast
aigmap
opt_clean
setundef -zero -init
write_aiger -zinit -map miter.aim -ywmap miter.ywa miter.aig
"""
    (work / "miter.ys").write_text(script)
    code, seconds = run(["yosys", "-q", "-s", "miter.ys"], work / "miter.log", work)
    if code != 0:
        raise ToolError(f"yosys failed on the miter in {work}, see miter.log")
    return seconds


# proof

BMC_SHARE = 0.5


def prove(work, budget):
    """Return (verdict, CPU seconds, depth) with verdict one of differs,
    equivalent and undecided. A bounded check looks for a difference with
    half the budget. Then what both sides share is merged, and PDR gives
    either a proof or a trace in what is left."""
    bmc_seconds = max(1, int(budget * BMC_SHARE))
    (work / "trace.aiw").unlink(missing_ok=True)
    script = f"read_aiger miter.aig; strash; bmc3 -T {bmc_seconds}; write_cex -a trace.aiw"
    code, spent = run(["stdbuf", "-oL", "yosys-abc", "-c", script], work / "bmc.log", work,
                      cpu_limit=bmc_seconds + 60)
    log = (work / "bmc.log").read_text(errors="replace")
    match = re.search(r"Output 0 of miter \S* ?was asserted in frame (\d+)", log)
    if match and (work / "trace.aiw").exists():
        return "differs", spent, int(match.group(1))
    if code != 0 and "No output asserted" not in log and "Resource limit" not in log:
        raise ToolError(f"ABC stopped with code {code}, see {work / 'bmc.log'}")

    # The merge has no time limit of its own, so PDR is given what is left
    # and the whole process is stopped at the budget.
    left = max(1, int(budget - spent))
    script = ("read_aiger miter.aig; strash; &get; &scl; &lcorr; &scorr; &put; print_stats; "
              f"pdr -T {left}; write_cex -a trace.aiw")
    code, seconds = run(["stdbuf", "-oL", "yosys-abc", "-c", script], work / "pdr.log", work, cpu_limit=left)
    spent += seconds
    log = (work / "pdr.log").read_text(errors="replace")
    if code != 0 and seconds < left - 1:
        raise ToolError(f"ABC stopped with code {code}, see {work / 'pdr.log'}")
    if re.search(r"Property proved", log):
        return "equivalent", spent, None
    match = re.search(r"Output 0 of miter \S* ?was asserted in frame (\d+)", log)
    if match and (work / "trace.aiw").exists():
        return "differs", spent, int(match.group(1))
    return "undecided", spent, None


# trace

def read_map(work):
    inputs = {}
    for line in (work / "miter.aim").read_text().splitlines():
        words = line.split()
        if words and words[0] == "input":
            inputs[int(words[1])] = (words[3], int(words[2]))
    return inputs


def read_trace(work):
    """The inputs of every step, {name: value}, from ABC's witness."""
    inputs = read_map(work)
    # ABC writes the start state, one line of inputs for each step and an
    # end mark, with a status header in some versions
    lines = [line.strip() for line in (work / "trace.aiw").read_text().splitlines()]
    lines = [line for line in lines if line and line not in ("1", "b0")]
    if len(lines) < 3 or not lines[-1].startswith(("#", ".")):
        raise ToolError(f"{work / 'trace.aiw'} holds no trace")
    frames = []
    for line in lines[1:-1]:
        if len(line) != len(inputs) or set(line) - {"0", "1"}:
            raise ToolError(f"{work / 'trace.aiw'}: a step has {len(line)} inputs, the miter {len(inputs)}")
        values = {}
        for index, bit in enumerate(line):
            name, position = inputs[index]
            if bit == "1":
                values[name] = values.get(name, 0) | (1 << position)
            else:
                values.setdefault(name, 0)
        frames.append(values)
    return frames


def write_trace_table(frames, compared_inputs, path):
    """One line per step with the inputs that changed and the ticks."""
    lines = []
    last = {}
    for step, values in enumerate(frames):
        ticks = ["core"] + (["csr"] if step % 2 == 0 else []) + \
                [name[:3] for name in ("phy_tick", "dma_tick") if values.get(name)]
        changes = [f"{name}={values[name]:#x}" for name in compared_inputs
                   if values.get(name, 0) != last.get(name, 0)]
        last = values
        lines.append(f"{step:4d}  {'+'.join(ticks):16s} {' '.join(changes)}")
    Path(path).write_text("\n".join(lines) + "\n")


# The witness is replayed on the mutated netlist itself, with the kit's SRAM
# models in place of the miter's free read data. Step k has its inputs from
# 10k+1 ns, its rising edges at 10k+5 ns and its outputs compared at 10k+4 ns,
# which is where the miter compares them. A trace that needs read data the
# macros would not give shows no difference here.
def write_replay(work, netlist_text, number, ports, frames, free):
    top_inputs = {p: len(i["bits"]) for p, i in ports.items() if i["direction"] == "input" and "." not in p}
    top_outputs = {p: len(i["bits"]) for p, i in ports.items() if i["direction"] == "output" and "." not in p}
    sources = []
    for side, value in (("gold", None), ("mutant", number)):
        path = work / f"replay_{side}.v"
        write_side_netlist(netlist_text, value, path)
        text = path.read_text()
        text = re.sub(r"\bmodule edca\(", f"module edca_{side}(", text)
        text = re.sub(r"\bsignoff_select\b", f"signoff_select_{side}", text)
        path.write_text(text)
        sources.append(path)

    order = ["phy_tick", "dma_tick"] + free
    widths = {"phy_tick": 1, "dma_tick": 1, **{p: top_inputs[p] for p in free}}
    total = sum(widths[name] for name in order)
    with open(work / "replay.hex", "w") as stimulus:
        for values in frames:
            word = 0
            for name in order:
                word = (word << widths[name]) | values.get(name, 0)
            stimulus.write(f"{word:0{(total + 3) // 4}x}\n")

    lines = ["`timescale 1ns/1ps", "module replay;",
             f"  reg [{total - 1}:0] steps [0:{len(frames) - 1}];",
             f"  reg [{total - 1}:0] now;",
             "  reg core_clk = 1'b0, csr_clk = 1'b0, phy_clk = 1'b0, dma_clk = 1'b0;",
             "  integer step = 0;"]
    for name in free:
        lines.append(f"  wire {vec(widths[name])}{name};")
    position = total
    for name in order:
        position -= widths[name]
        if name in free:
            lines.append(f"  assign {name} = now[{position + widths[name] - 1}:{position}];")
    lines += ["  reg advance = 1'b0;", "  wire csr_tick = (step % 2 == 0);"]
    lines += [f"  wire {vec(top_inputs[p])}{p}_applied;" for p in RULED]
    lines += ["  proof_env u_env (",
              f"    .advance(advance), .csr_tick(csr_tick), .phy_tick(now[{total - 1}]), .dma_tick(now[{total - 2}]),",
              "    " + ", ".join(f".{p}_free({p})" for p in RULED) + ",",
              "    " + ", ".join(f".{p}({p}_applied)" for p in RULED),
              "  );"]
    for side in ("gold", "mutant"):
        for p, width in top_outputs.items():
            lines.append(f"  wire {vec(width)}{side}_{p};")
        conns = [f".{p}({p}_applied)" if p in RULED else f".{p}({p})" if p in CLOCKS or p in free
                 else f".{p}({top_inputs[p]}'d0)" for p in top_inputs]
        conns += [f".{p}({side}_{p})" for p in top_outputs]
        lines.append(f"  edca_{side} u_{side} ({', '.join(conns)});")
    compared = [p for p in top_outputs if p not in IGNORED_OUTPUTS]
    checks = " ".join(f'if (gold_{p} !== mutant_{p}) $display("DIFFERS step %0d {p} 0x%0h 0x%0h", step, '
                      f"gold_{p}, mutant_{p});" for p in compared)
    lines += ["  initial begin",
              '    $readmemh("replay.hex", steps);',
              f"    for (step = 0; step < {len(frames)}; step = step + 1) begin",
              "      #1 now = steps[step];",
              f"      #3 {checks}",
              "      #1 core_clk = 1'b1; csr_clk = (step % 2 == 0);",
              f"      phy_clk = now[{total - 1}]; dma_clk = now[{total - 2}];",
              "      #3 core_clk = 1'b0; csr_clk = 1'b0; phy_clk = 1'b0; dma_clk = 1'b0;",
              "      #1 advance = 1'b1;",
              "      #1 advance = 1'b0;",
              "    end",
              '    $display("REPLAY DONE %0d steps", step);',
              "    $finish;",
              "  end",
              "endmodule", ""]
    lines += environment("posedge advance", top_inputs)
    (work / "replay_tb.v").write_text("\n".join(lines) + "\n")
    return sources


def replay(work, sources, macros):
    sram = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"))
    models = [sram / f"{m}.v" for m in macros]
    models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [ROOT / "tb" / "models" / "sg13g2_slgcp_1.v", ROOT / "tb" / "models" / "sg13g2_mux2_1.v"]
    command = ["verilator", "--binary", "--timing", "-j", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", "replay", "-Mdir", "obj", "-o", "replay"]
    command += [str(p) for p in models + sources] + ["replay_tb.v"]
    code, build_seconds = run(command, work / "replay_build.log", work)
    if code != 0:
        raise ToolError(f"the replay does not build, see {work / 'replay_build.log'}")
    code, run_seconds = run([str(work / "obj" / "replay")], work / "replay.log", work)
    log = (work / "replay.log").read_text(errors="replace")
    if code != 0 or "REPLAY DONE" not in log:
        raise ToolError(f"the replay did not finish, see {work / 'replay.log'}")
    return [line for line in log.splitlines() if line.startswith("DIFFERS")], build_seconds + run_seconds


# one mutant

def check_mutant(number, row, folder, work_root, netlist_text, gold_json, macros, budget):
    work = work_root / f"mutant{number}"
    ports, _ = read_side(folder, work / "side", netlist_text, number, "edca_mutant")
    _, free = write_miter(ports, work / "miter.v")
    build_aig(work, gold_json, work / "side" / "side.json")
    verdict, seconds, depth = prove(work, budget)
    result = {"number": number, "change": row["change"] if row else "", "verdict": verdict,
              "seconds": seconds, "depth": depth, "note": ""}
    if verdict == "differs":
        frames = read_trace(work)
        write_trace_table(frames, free, work / "trace.txt")
        sources = write_replay(work, netlist_text, number, ports, frames, free)
        differences, _ = replay(work, sources, macros)
        if differences:
            result["note"] = f"{differences[0].split(None, 1)[1]}; trace in {work / 'trace.txt'}"
        else:
            # the trace leans on read data that the macros would not return
            result["verdict"] = "undecided"
            result["note"] = "the trace shows no difference on the netlist with the SRAM models"
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutants", required=True, type=Path,
                        help="the mutants folder of a sign-off run (mutants.csv, mutated.v, boxes.v)")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--budget", type=int, default=1800, help="CPU seconds for each proof")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", type=Path)
    parser.add_argument("numbers", nargs="*", type=int, help="mutants to prove; default: the survivors")
    args = parser.parse_args()

    folder = args.mutants.resolve()
    rows = read_mutants(folder)
    numbers = args.numbers or sorted(n for n, row in rows.items() if row["verdict"] == "survived")
    if not numbers:
        print("no survivors to prove")
        return 0
    design = json.loads((ROOT / "design.json").read_text())
    netlist_text = (folder / "mutated.v").read_text()
    work_root = args.work.resolve()
    work_root.mkdir(parents=True, exist_ok=True)

    try:
        read_side(folder, work_root / "gold", netlist_text, None, "edca_gold")
    except ToolError as error:
        print(f"FAIL the unchanged design: {error}")
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(check_mutant, n, rows.get(n), folder, work_root, netlist_text,
                               work_root / "gold" / "side.json", design["macros"], args.budget): n
                   for n in numbers}
        for future in concurrent.futures.as_completed(futures):
            number = futures[future]
            try:
                result = future.result()
            except Exception as error:
                result = {"number": number, "change": rows[number]["change"] if number in rows else "",
                          "verdict": "error", "seconds": 0.0, "depth": None, "note": str(error)}
            results.append(result)
            print(format_result(result), flush=True)

    results.sort(key=lambda r: r["number"])
    report = ["mutant  verdict              CPU s   change"]
    for r in results:
        report.append(f"{r['number']:6d}  {describe(r):20s} {r['seconds']:6.0f}   {r['change']}")
        if r["note"]:
            report.append(f"{'':36s}{r['note']}")
    text = "\n".join(report) + "\n"
    if args.report:
        args.report.write_text(text)
    print(text, end="")
    failed = [r for r in results if r["verdict"] != "equivalent"]
    if failed:
        print(f"FAIL {len(failed)} of {len(results)} mutants not proved to change no output")
        return 1
    print(f"PASS {len(results)} mutants change no output")
    return 0


def describe(result):
    if result["verdict"] == "differs":
        return f"differs, step {result['depth']}"
    if result["verdict"] == "equivalent":
        return "no output changes"
    if result["verdict"] == "undecided":
        return f"undecided after {result['seconds']:.0f} s"
    return "tool error"


def format_result(result):
    line = f"mutant {result['number']}: {describe(result)}"
    if result["verdict"] in ("differs", "equivalent"):
        line += f" after {result['seconds']:.0f} CPU s"
    return line + (f" ({result['note']})" if result["note"] else "")


if __name__ == "__main__":
    sys.exit(main())
