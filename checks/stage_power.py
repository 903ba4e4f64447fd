#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
LIBRARY_FILES = [f"asap7sc7p5t_{family}_{vt}VT_TT_nldm_{date}.lib{suffix}"
                 for vt in ("R", "L", "SL")
                 for family, date, suffix in (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"),
                                              ("OA", "211120", ".gz"), ("SIMPLE", "211120", ".gz"),
                                              ("SEQ", "220123", ""))]
MACRO_MODELS = ["fakeram_256x128.v", "fakeregfile_128x64.v"]
MACRO_LIBRARIES = ["fakeram_256x128.lib", "fakeregfile_128x64.lib"]
GROUPS = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
          "combinational": "combinational_power_mw", "macro": "macro_liberty_mw"}
PORT_LOAD_PF = 0.010     # the specification's port load
ANNOTATED_MIN = 95.0     # percent of cell pins


class Failure(Exception):
    pass


def run(command, log, cwd=None, environment=None, timeout=3600):
    started = time.time()
    result = subprocess.run(command, cwd=cwd, env=environment, capture_output=True, text=True, timeout=timeout)
    with open(log, "w") as out:
        out.write(" ".join(shlex.quote(part) for part in command) + "\n")
        out.write(result.stdout + result.stderr)
    print(f"step {os.path.basename(log)[:-4]}: {time.time() - started:.0f} s, exit {result.returncode}")
    return result


# CELL MODELS FROM LIBERTY

def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lines:
            text = lines.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            if match.group(1) in wanted:
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                cells[match.group(1)] = text[match.end():end]
    return cells


def expression(function, cell):
    converted = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()~&|^]+", converted):
        raise Failure(f"unparsed Liberty function '{function}' of {cell}")
    return converted


def cell_model(name, body):
    group_start = r"(?=\bpin\s*\(|\bff\s*\(|\blatch\s*\(|\bstatetable\s*\(|\Z)"
    pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)" + group_start, body, re.S)
    ports = []
    outputs = []
    for pin, text in pins:
        direction = re.search(r"\bdirection\s*:\s*(\w+)", text)
        if direction is None or direction.group(1) == "internal":
            continue
        ports.append(f"{direction.group(1)} wire {pin}")
        if direction.group(1) == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
            outputs.append((pin, function.group(1) if function else None))
    lines = [f"module {name} ({', '.join(ports)});"]

    if re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge", body):
        # Latch open while CLK is low, as the integrated clock gate of the kit
        clock = re.search(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*clock_gate_clock_pin", body)
        enable = re.search(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*clock_gate_enable_pin", body)
        test = re.search(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*clock_gate_test_pin", body)
        gated = re.search(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*clock_gate_out_pin", body)
        if not (clock and enable and gated):
            raise Failure(f"unparsed clock gate {name}")
        term = f"{enable.group(1)} | {test.group(1)}" if test else enable.group(1)
        lines += ["  reg enable_latch;",
                  f"  always_latch if (!{clock.group(1)}) enable_latch = {term};",
                  f"  assign {gated.group(1)} = {clock.group(1)} & enable_latch;",
                  "endmodule"]
        return "\n".join(lines)

    ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", body)
    latch = re.search(r"\blatch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", body)
    if ff or latch:
        state, inverse, text = (ff or latch).groups()
        attribute = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", text))
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        clear = expression(attribute["clear"], name) if "clear" in attribute else None
        preset = expression(attribute["preset"], name) if "preset" in attribute else None
        if ff:
            clocked = attribute.get("clocked_on", "")
            edge = "negedge" if clocked.strip().startswith("!") else "posedge"
            clock = clocked.strip().lstrip("!").strip("() ")
            if not re.fullmatch(r"\w+", clock) or "next_state" not in attribute:
                raise Failure(f"unparsed flop {name}")
            next_state = expression(attribute["next_state"], name)
            events = [f"{edge} {clock}"]
            if clear:
                lines.append(f"  wire clear = {clear};")
                events.append("posedge clear")
            if preset:
                lines.append(f"  wire preset = {preset};")
                events.append("posedge preset")
            lines.append(f"  always @({' or '.join(events)})")
            chain = []
            if clear:
                chain.append(f"if (clear) {state} <= 1'b0;")
            if preset:
                chain.append(f"if (preset) {state} <= 1'b1;")
            chain.append(f"{state} <= {next_state};")
            lines.append("    " + " else ".join(chain))
        else:
            if "enable" not in attribute or "data_in" not in attribute:
                raise Failure(f"unparsed latch {name}")
            chain = []
            if clear:
                chain.append(f"if ({clear}) {state} = 1'b0;")
            if preset:
                chain.append(f"if ({preset}) {state} = 1'b1;")
            chain.append(f"if ({expression(attribute['enable'], name)}) {state} = "
                         f"{expression(attribute['data_in'], name)};")
            lines.append("  always_latch " + " else ".join(chain))

    for pin, function in outputs:
        if function is None:
            raise Failure(f"no function for output {pin} of {name}")
        lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def cell_kind(name, body):
    """Kind of a standard cell for the power groups, with the pins that the clock tree passes through."""
    def pin_with(attribute):
        found = re.search(rf"pin\s*\(\s*(\w+)\s*\)\s*\{{[^{{}}]*{attribute}", body)
        return found.group(1) if found else None
    if re.search(r"clock_gating_integrated_cell", body):
        return ("gate", pin_with("clock_gate_clock_pin"), pin_with("clock_gate_out_pin"))
    if re.search(r"\b(ff|latch)\s*\(", body):
        return ("sequential", None, None)
    pins = re.findall(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{\s*(?:[^{}]*?)\bdirection\s*:\s*(\w+)", body)
    inputs = [pin for pin, direction in pins if direction == "input"]
    outputs = [pin for pin, direction in pins if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.search(rf"pin\s*\(\s*{outputs[0]}\s*\)\s*\{{[^{{}}]*?\bfunction\s*:\s*\"([^\"]*)\"", body)
        if function and function.group(1).replace(" ", "").strip("()") in (inputs[0], f"!{inputs[0]}"):
            return ("buffer", inputs[0], outputs[0])
    return ("combinational", None, None)


def write_models(netlist, library_dir, model_dir, path):
    text = open(netlist).read()
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module", "input", "output", "wire", "assign"}
    own = {name[:-2] for name in os.listdir(model_dir) if name.endswith(".v")}
    # Tap and filler cells have no pins and no Liberty view.
    physical = {name for name in used if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    cells = liberty_cells([os.path.join(library_dir, name) for name in LIBRARY_FILES], used - physical)
    missing = sorted(used - physical - set(cells) - own)
    if missing:
        raise Failure(f"no Liberty cell or model for {', '.join(missing[:5])}")
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(set(cells) - own):
            out.write(cell_model(name, cells[name]) + "\n\n")
        for name in sorted(physical):
            out.write(f"module {name} ();\nendmodule\n\n")
    kinds = {name: cell_kind(name, body) for name, body in cells.items()}
    return sorted(used & own), kinds


def read_instances(netlist):
    """Cell and pin-to-net map of every instance in the flat netlist."""
    text = open(netlist).read()
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]*?)\s*\)")
    for cell, name, pins in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        nets = {pin: net.strip().lstrip("\\") for pin, net in connection.findall(pins) if net.strip()}
        instances[name.lstrip("\\")] = (cell, nets)
    return instances


def clock_tree(instances, kinds, clocks):
    """Buffers, inverters and clock gates reached from the clock ports, as the clock network's instances."""
    loads = {}
    for name, (cell, nets) in instances.items():
        for pin, net in nets.items():
            loads.setdefault(net, []).append((name, pin))
    tree = set()
    frontier = list(clocks)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, nets = instances[name]
            kind, through, out = kinds.get(cell, ("macro", None, None))
            if kind in ("buffer", "gate") and pin == through and name not in tree and out in nets:
                tree.add(name)
                frontier.append(nets[out])
    return tree


# TOGGLE COUNTERS
# Every net of the netlist is sampled in words of 64. A change counts once the simulation time has moved
# on, so that a net that settles within one time step makes no transition.

COUNTER = """
  // STAGE POWER COUNTERS
  longint unsigned stage_power_toggles [{nets}];
  realtime stage_power_high [{nets}];
  realtime stage_power_since [{nets}];
  logic [63:0] stage_power_settled [{words}];
  logic [63:0] stage_power_latest [{words}];
  realtime stage_power_time [{words}];
  bit stage_power_started [{words}];

  function automatic void stage_power_settle(int word, realtime now);
    logic [63:0] changed = stage_power_settled[word] ^ stage_power_latest[word];
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (changed[bit_index]) begin
        stage_power_toggles[word * 64 + bit_index]++;
        if (stage_power_settled[word][bit_index])
          stage_power_high[word * 64 + bit_index] += now - stage_power_since[word * 64 + bit_index];
        stage_power_since[word * 64 + bit_index] = now;
      end
    stage_power_settled[word] = stage_power_latest[word];
  endfunction

  function automatic void stage_power_sample(int word, logic [63:0] value);
    if (!stage_power_started[word]) begin
      stage_power_started[word] = 1'b1;
      stage_power_settled[word] = value;
      for (int bit_index = 0; bit_index < 64; bit_index++)
        stage_power_since[word * 64 + bit_index] = $realtime;
    end else if ($realtime != stage_power_time[word])
      stage_power_settle(word, stage_power_time[word]);
    stage_power_latest[word] = value;
    stage_power_time[word] = $realtime;
  endfunction

{samples}

  // Declarations with a value in a static block take it at time zero, so both are set below.
  final begin
    int file;
    realtime now;
    file = $fopen("{path}", "w");
    now = $realtime;
    for (int word = 0; word < {words}; word++) begin
      stage_power_settle(word, stage_power_time[word]);
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if (stage_power_settled[word][bit_index])
          stage_power_high[word * 64 + bit_index] += now - stage_power_since[word * 64 + bit_index];
    end
    $fwrite(file, "duration_ns %f\\n", now);
    for (int index = 0; index < {nets}; index++)
      $fwrite(file, "%0d %0d %f\\n", index, stage_power_toggles[index], stage_power_high[index]);
    $fclose(file);
  end
"""


def add_counters(netlist, top, counted, names_path, counts_path):
    text = open(netlist).read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if start is None:
        raise Failure(f"no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    nets = []
    declaration = re.compile(r"^\s*(?:input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[A-Za-z_][\w$]*)\s*;",
                             re.M)
    for high, low, name in declaration.findall(body):
        name = name.strip()
        reference = name + " " if name.startswith("\\") else name
        plain = name.lstrip("\\")
        if high:
            step = -1 if int(high) >= int(low) else 1
            for index in range(int(high), int(low) + step, step):
                nets.append((f"{reference}[{index}]", f"{plain}[{index}]"))
        else:
            nets.append((reference, plain))
    nets = list(dict.fromkeys(nets))
    if not nets:
        raise Failure(f"no nets found in {netlist}")
    words = (len(nets) + 63) // 64
    samples = []
    for word in range(words):
        chunk = [reference for reference, _ in nets[word * 64:(word + 1) * 64]]
        samples.append(f"  always @({' or '.join(chunk)})\n"
                       f"    stage_power_sample({word}, 64'({{{', '.join(reversed(chunk))}}}));")
    counter = (COUNTER.replace("{nets}", str(words * 64)).replace("{words}", str(words))
               .replace("{samples}", "\n".join(samples)).replace("{path}", counts_path))
    with open(counted, "w") as out:
        out.write(text[:end] + counter + text[end:])
    with open(names_path, "w") as out:
        out.write("\n".join(plain for _, plain in nets) + "\n")
    return len(nets)


def activity_table(names_path, counts_path, table_path):
    names = open(names_path).read().split("\n")[:-1]
    lines = open(counts_path).read().split("\n")
    found = re.fullmatch(r"duration_ns (\S+)", lines[0])
    if found is None or float(found.group(1)) <= 0:
        raise Failure(f"unparsed counts {counts_path}")
    duration = float(found.group(1))
    toggles_total = 0
    with open(table_path, "w") as out:
        for line in lines[1:len(names) + 1]:
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"unparsed line in {counts_path}: {line}")
            index, toggles, high = int(fields[0]), int(fields[1]), float(fields[2])
            toggles_total += toggles
            density = toggles / (duration * 1e-9)
            duty = min(max(high / duration, 0.0), 1.0)
            name = names[index].replace("\\", "\\\\").replace("{", "\\{").replace("}", "\\}")
            out.write(f"set \"stage_power_activity({name})\" {{{density:.6g} {duty:.6g}}}\n".replace("[", "\\[")
                      .replace("]", "\\]").replace("$", "\\$"))
    if len(lines) < len(names) + 1:
        raise Failure(f"{counts_path} has fewer nets than the netlist")
    return duration, toggles_total


# FIGURES

def power_groups(table_path, instances, kinds, tree):
    figures = dict.fromkeys(list(GROUPS) + ["total"], 0.0)
    rows = 0
    with open(table_path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell, power = fields[0], fields[1], sum(float(value) for value in fields[2:5]) * 1e3
            except (IndexError, ValueError):
                raise Failure(f"{table_path}:{number}: unparsed line")
            if len(fields) != 6 or name not in instances:
                raise Failure(f"{table_path}:{number}: unparsed line or unknown instance {name}")
            kind = kinds.get(cell, ("macro", None, None))[0]
            group = "clock" if name in tree else "sequential" if kind == "sequential" else \
                "macro" if kind == "macro" else "combinational"
            figures[group] += power
            figures["total"] += power
            rows += 1
    expected = sum(1 for cell, _ in instances.values() if not re.match(r"(TAPCELL|FILLER|DECAP)", cell))
    if rows == 0 or rows != expected:
        raise Failure(f"{table_path} has {rows} instances, the netlist {expected}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="layout build folder")
    parser.add_argument("stage", help="stage name, such as 4_cts")
    parser.add_argument("design", help="design file (JSON) with the bench")
    parser.add_argument("work", help="work folder")
    parser.add_argument("--root", default=".", help="folder that the design file's paths start from")
    parser.add_argument("--run", default="test=workload", help="the bench run whose activity gives power")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clocks", default="clk s_axi_aclk", help="clock ports whose trees count as clock power")
    parser.add_argument("--spef", default="", help="parasitics to read instead of the placement estimate")
    parser.add_argument("--limits", default="signoff/hkc.limits.toml", help="file with the SRAMs' array power")
    parser.add_argument("--activity-from", default="", help="work folder of an earlier run on the same stage")
    parser.add_argument("--models", default="tb/models", help="SRAM and clock gate models")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    args = parser.parse_args()

    started = time.time()
    platform_dir = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                  "platforms", "asap7")
    root = os.path.abspath(args.root)
    work = os.path.abspath(args.work)
    try:
        # INPUTS
        stage_def = os.path.join(args.layout, f"{args.stage}.def")
        design = json.load(open(os.path.join(root, args.design) if not os.path.isabs(args.design) else args.design))
        bench = design["bench"]
        bench_files = [os.path.join(root, path) for path in bench["files"]]
        model_dir = os.path.join(root, args.models)
        limits_file = os.path.join(root, args.limits)
        required = [stage_def, limits_file, model_dir, *bench_files,
                    *[os.path.join(model_dir, name) for name in MACRO_MODELS],
                    *[os.path.join(platform_dir, "lib", "NLDM", name) for name in LIBRARY_FILES]]
        if args.spef:
            required.append(args.spef)
        missing = [path for path in required if not os.path.exists(path)]
        if missing:
            raise Failure(f"missing input {', '.join(missing)}")
        plusargs = [entry for entry in bench["plusargs"] if args.run in entry.split()
                    or args.run in [word.lstrip("+") for word in entry.split()]]
        if len(plusargs) != 1:
            raise Failure(f"the design file has {len(plusargs)} bench runs named {args.run}")
        assumed = tomllib.load(open(limits_file, "rb")).get("power", {}).get("macro_mw")
        if not assumed:
            raise Failure(f"no [power.macro_mw] table in {limits_file}")
        os.makedirs(work, exist_ok=True)

        # SRAM LIBERTY
        # The read-data arc is read as combinational. As a clock arc it leaves the loads of the read data
        # without the simulated activity in the power run. Delays are not used here.
        macro_libraries = []
        for name in MACRO_LIBRARIES:
            text = open(os.path.join(platform_dir, "lib", "NLDM", name)).read()
            edited, count = re.subn(r"timing_type\s*:\s*rising_edge\s*;", "timing_type : combinational;", text)
            if count != 1:
                raise Failure(f"{name} has {count} clock-to-output arcs, not one")
            macro_libraries.append(f"{work}/{name}")
            with open(macro_libraries[-1], "w") as out:
                out.write(edited)
        environment = dict(os.environ, PLATFORM_DIR=platform_dir, THREADS=str(args.threads),
                           DEF_FILE=os.path.abspath(stage_def), SPEF_FILE=os.path.abspath(args.spef)
                           if args.spef else "", NETLIST_FILE=f"{work}/netlist.v",
                           MACRO_LIBS=" ".join(macro_libraries))

        # NETLIST
        tcl = os.path.join(HERE, "stage_power.tcl")
        result = run([args.openroad, "-no_init", "-no_splash", "-exit", tcl], f"{work}/netlist.log",
                     cwd=work, environment=dict(environment, STEP="netlist"))
        if result.returncode != 0 or "STEP netlist written" not in result.stdout:
            raise Failure(f"no netlist written from {stage_def}, see {work}/netlist.log")
        own_models, kinds = write_models(f"{work}/netlist.v", os.path.join(platform_dir, "lib", "NLDM"), model_dir,
                                  f"{work}/cells.v")
        macro_count = {name: len(re.findall(rf"^\s*{name}\s", open(f'{work}/netlist.v').read(), re.M))
                       for name in assumed}

        # GATE-LEVEL SIMULATION
        if args.activity_from:
            # Activity of an earlier run of this script on the same stage netlist
            earlier = os.path.abspath(args.activity_from)
            same = (os.path.exists(f"{earlier}/activity.tcl")
                    and open(f"{earlier}/netlist.v").read() == open(f"{work}/netlist.v").read())
            if not same:
                raise Failure(f"{earlier} holds no activity of this netlist")
            log = open(f"{earlier}/simulation.log").read()
            if not re.search(r"^BENCH PASS$", log, re.M):
                raise Failure(f"the run in {earlier} has no BENCH PASS")
            shutil.copy(f"{earlier}/activity.tcl", f"{work}/activity.tcl")
            print(f"activity from {earlier}")
        else:
            net_count = add_counters(f"{work}/netlist.v", design["top"], f"{work}/netlist_counted.v",
                                     f"{work}/nets.txt", f"{work}/counts.txt")
            models = [os.path.join(model_dir, f"{name}.v") for name in own_models]
            includes = [f"-I{os.path.join(root, path)}" for path in bench.get("inc", [])]
            build = [args.verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                     "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                     "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
                     "--build-jobs", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
                     "--output-split", "20000", "--output-split-cfuncs", "1000",
                     "--Mdir", f"{work}/obj", "--top-module", bench["top"], "-o", "bench", *includes,
                     f"{work}/cells.v", *models, f"{work}/netlist_counted.v", *bench_files]
            result = run(build, f"{work}/build.log", cwd=work, timeout=5400)
            if result.returncode != 0:
                raise Failure(f"the gate-level bench did not build, see {work}/build.log")
            if os.path.exists(f"{work}/counts.txt"):
                os.remove(f"{work}/counts.txt")
            command = [f"{work}/obj/bench", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
                       *shlex.split(plusargs[0])]
            result = run(command, f"{work}/simulation.log", cwd=work, timeout=5400)
            if result.returncode != 0 or not re.search(r"^BENCH PASS$", result.stdout, re.M):
                raise Failure(f"the gate-level run has no BENCH PASS, see {work}/simulation.log")
            if not os.path.exists(f"{work}/counts.txt"):
                raise Failure("the gate-level run wrote no toggle counts")
            duration, toggles = activity_table(f"{work}/nets.txt", f"{work}/counts.txt", f"{work}/activity.tcl")
            print(f"activity: {net_count} nets, {duration:.1f} ns, {toggles} transitions")
            for line in result.stdout.splitlines():
                if line.startswith(("FIGURE", "workload:")):
                    print(f"  {line}")

        # POWER
        result = run([args.openroad, "-no_init", "-no_splash", "-exit", tcl], f"{work}/power.log", cwd=work,
                     environment=dict(environment, STEP="power", ACTIVITY_FILE=f"{work}/activity.tcl",
                                      POWER_TABLE=f"{work}/instances.tsv", PORT_LOAD_PF=str(PORT_LOAD_PF),
                                      UNANNOTATED_FILE=f"{work}/unannotated.txt"))
        if result.returncode != 0 or "STEP power finished" not in result.stdout:
            raise Failure(f"the power run failed, see {work}/power.log")
        annotation = re.search(r"^ANNOTATION pins (\d+) annotated (\d+) cells_without_liberty (\d+)$", result.stdout,
                               re.M)
        if annotation is None:
            raise Failure(f"no annotation count in {work}/power.log")
        pins, annotated, without_liberty = (int(value) for value in annotation.groups())
        if without_liberty:
            raise Failure(f"{without_liberty} instances have no Liberty cell, see {work}/power.log")
        instances = read_instances(f"{work}/netlist.v")
        tree = clock_tree(instances, kinds, args.clocks.split())
        figures = power_groups(f"{work}/instances.tsv", instances, kinds, tree)
        share = 100.0 * annotated / pins if pins else 0.0
        macro_assumed = sum(assumed[name] * macro_count[name] for name in assumed)

        cells = figures["clock"] + figures["sequential"] + figures["combinational"]
        parasitics = "SPEF" if args.spef else "placement estimate"
        print(f"{args.layout} {args.stage}, {parasitics}, run {plusargs[0]}, seed {args.seed}, "
              f"{time.time() - started:.0f} s")
        for group, figure in GROUPS.items():
            print(f"STAGE_POWER {figure} {figures[group]:.4f}")
        print(f"STAGE_POWER cell_power_mw {cells:.4f}")
        print(f"STAGE_POWER clock_instances {len(tree)}")
        print(f"STAGE_POWER macro_assumed_mw {macro_assumed:.4f}")
        print(f"STAGE_POWER macro_power_mw {figures['macro'] + macro_assumed:.4f}")
        print(f"STAGE_POWER total_power_mw {figures['total'] + macro_assumed:.4f}")
        print(f"STAGE_POWER annotated_pct {share:.2f}")
        if share < ANNOTATED_MIN:
            print(f"STAGE_POWER FAIL {pins - annotated} of {pins} pins have no activity from the run "
                  f"(under {ANNOTATED_MIN:.0f}%), see {work}/unannotated.txt")
            return 1
        print("STAGE_POWER PASS")
        return 0
    except (Failure, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError,
            subprocess.TimeoutExpired) as error:
        print(f"STAGE_POWER FAIL {type(error).__name__ if not isinstance(error, Failure) else 'cannot run'}: {error}")
        return 2


sys.exit(main())
