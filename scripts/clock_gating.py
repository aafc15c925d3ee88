#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("sdm_tile", "saimaa_sdm")
ENABLE_CELLS = ("$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe", "$dffsre")
CANDIDATE_LIMIT = 0.05
BUSY_LIMIT = 0.95
VTS = ("LVT", "SLVT")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
INDEX = re.compile(r"(\[\d+\])+$")
OPERATORS = {"$and": "&", "$logic_and": "&", "$or": "|", "$logic_or": "|", "$xor": "^"}


class Failure(Exception):
    pass


def read_tsv(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def components(name):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:position])
            start = position + 1
    parts.append(name[start:])
    return parts


def split_unit(name, level):
    # a generate scope (carrier[3]) joins the instance below it
    parts = components(name)
    if len(parts) == 1:
        return level, parts[0]
    size = 2 if INDEX.search(parts[0]) and len(parts) > 2 else 1
    return ".".join(parts[:size]), ".".join(parts[size:])


def per_cycle(rate, clock_rate):
    return 2.0 * rate / clock_rate


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def table(caption, header, rows, notes=()):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(title)] + [len(row[column]) for row in cells]) for column, title in enumerate(header)]
    numeric = [bool(cells) and all(re.fullmatch(r"[-+0-9.e%/]+", row[column]) for row in cells)
               for column in range(len(header))]

    def line(values):
        return "  ".join(value.rjust(width) if numeric[column] else value.ljust(width)
                         for column, (value, width) in enumerate(zip(values, widths))).rstrip()

    text = [caption, "", line(header), line(["-" * width for width in widths])]
    text += [line(row) for row in cells] or ["(none)"]
    if notes:
        text += [""] + list(notes)
    return "\n".join(text) + "\n"


# RTL enables

def yosys_script(design, source, platform, json_path):
    nldm = platform / "lib" / "NLDM"
    lines = [f"read_liberty -lib {nldm / 'asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib'}"]
    slang = ["read_slang", "-D", "SYNTHESIS", "--keep-hierarchy", "--compat=vcs", "--ignore-assertions",
             "--top", design["top"]]
    slang += [f"-I{source / directory}" for directory in design.get("inc", [])]
    # the top sees the tile as the hard macro that it places
    for macro in design.get("macros", []):
        if macro == "sdm_tile":
            slang += ["--blackboxed-module", macro]
        else:
            lines.append(f"read_liberty -lib {nldm / (macro + '.lib')}")
    slang += [str(source / name) for name in design["files"]]
    lines.append(" ".join(slang))
    lines += [f"hierarchy -check -top {design['top']}", "proc", "flatten", "opt_clean", "opt_dff", "opt_clean",
              f"write_json {json_path}"]
    return "\n".join(lines) + "\n"


class Design:
    def __init__(self, path):
        data = json.loads(path.read_text())
        tops = [module for module in data["modules"].values() if "top" in module.get("attributes", {})]
        if len(tops) != 1:
            raise Failure(f"{path}: {len(tops)} top modules")
        self.module = tops[0]
        self.names = defaultdict(list)
        self.buses = {}
        for name, net in self.module["netnames"].items():
            if net["hide_name"]:
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            self.buses.setdefault(tuple(map(str, net["bits"])), name)
            for position, bit in enumerate(net["bits"]):
                index = offset + (width - 1 - position if net.get("upto") else position)
                self.names[bit].append(name if width == 1 else f"{name}[{index}]")
        self.driver = {}
        for cell in self.module["cells"].values():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for position, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (cell, position)

    def label(self, bit, scope):
        names = self.names.get(bit)
        if not names:
            return None
        own = [name for name in names if scope and name.startswith(scope + ".")]
        return min(own or names, key=lambda name: (name.count("."), len(name)))

    def enables(self):
        found = []
        for name, cell in self.module["cells"].items():
            if cell["type"] not in ENABLE_CELLS:
                continue
            connections, parameters = cell["connections"], cell["parameters"]
            scope = name.split("\\", 1)[1].rsplit(".", 1)[0] if name.startswith("$flatten\\") else ""
            # The synchronous reset wins over the enable, so the enable is shown with the reset released.
            fixed = {}
            if "SRST" in connections:
                fixed[connections["SRST"][0]] = "0" if int(parameters["SRST_POLARITY"], 2) else "1"
            expression = Expression(self, scope, fixed)
            text = expression.render(connections["EN"][0], 8)
            if not int(parameters.get("EN_POLARITY", "1"), 2):
                text = negate(text)
            found.append({"cell": name, "scope": scope, "q": connections["Q"], "enable": strip(text),
                          "leaves": expression.leaves})
        return found


class Expression:
    def __init__(self, design, scope, fixed):
        self.design = design
        self.scope = scope
        self.fixed = fixed
        self.leaves = set()

    def render(self, bit, depth):
        if isinstance(bit, str):
            return bit
        if bit in self.fixed:
            return self.fixed[bit]
        label = self.design.label(bit, self.scope)
        if label:
            self.leaves.add(bit)
            return label
        if depth == 0 or bit not in self.design.driver:
            return "?"
        cell, position = self.design.driver[bit]
        kind, connections = cell["type"], cell["connections"]
        depth -= 1
        if kind in ("$eq", "$ne") and all(isinstance(value, str) for value in connections["B"]):
            operands, constant = connections["A"], connections["B"]
            bus = self.design.buses.get(tuple(map(str, operands)))
            if bus and len(operands) > 1:
                value = "".join(reversed(constant))
                return f"({bus} {'==' if kind == '$eq' else '!='} {len(operands)}'b{value})"
            # a compare with a constant is an AND of literals, or an OR of their complements
            if kind == "$eq":
                literals = [self.literal(operand, value == "1", depth) for operand, value in zip(operands, constant)]
                return combine(literals, "&")
            literals = [self.literal(operand, value == "0", depth) for operand, value in zip(operands, constant)]
            return combine(literals, "|")
        if kind in OPERATORS and len(connections["A"]) == len(connections["B"]):
            terms = [self.render(connections["A"][position], depth), self.render(connections["B"][position], depth)]
            return combine(terms, OPERATORS[kind]) if kind != "$xor" else f"({terms[0]} ^ {terms[1]})"
        if kind in ("$not", "$logic_not"):
            return negate(self.render(connections["A"][position if kind == "$not" else 0], depth))
        if kind in ("$reduce_or", "$reduce_bool", "$reduce_and"):
            terms = [self.render(operand, depth) for operand in connections["A"]]
            return combine(terms, "&" if kind == "$reduce_and" else "|")
        if kind == "$mux":
            select = self.render(connections["S"][0], depth)
            if select in ("0", "1"):
                return self.render(connections["B" if select == "1" else "A"][position], depth)
            high = self.render(connections["B"][position], depth)
            low = self.render(connections["A"][position], depth)
            return f"({select} ? {high} : {low})"
        return f"{kind[1:]}(?)"

    def literal(self, bit, positive, depth):
        text = self.render(bit, depth)
        return text if positive else negate(text)


def negate(text):
    if text in ("0", "1"):
        return "1" if text == "0" else "0"
    if re.fullmatch(r"![\w.\[\]]+", text):
        return text[1:]
    return f"!{text}" if re.fullmatch(r"[\w.\[\]]+|\(.*\)", text) else f"!({text})"


def combine(terms, operator):
    identity, absorbing = ("1", "0") if operator == "&" else ("0", "1")
    if absorbing in terms:
        return absorbing
    flat = []
    for term in terms:
        if term != identity:
            flat += operands(term, operator)
    flat = list(dict.fromkeys(flat))
    if not flat:
        return identity
    return flat[0] if len(flat) == 1 else "(" + f" {operator} ".join(flat) + ")"


def operands(text, operator):
    inner = strip(text)
    if inner == text:
        return [text]
    parts, depth, start = [], 0, 0
    for position, char in enumerate(inner):
        depth += {"(": 1, ")": -1}.get(char, 0)
        if depth or char != " ":
            continue
        found = re.match(r" (&|\||\^|==|!=|\?) ", inner[position:])
        if found and found.group(1) != operator:
            return [text]
        if found:
            parts.append(inner[start:position])
            start = position + 3
    parts.append(inner[start:])
    return parts if len(parts) > 1 else [text]


def strip(text):
    if text.startswith("(") and text.endswith(")"):
        depth = 0
        for position, char in enumerate(text):
            depth += {"(": 1, ")": -1}.get(char, 0)
            if depth == 0 and position < len(text) - 1:
                return text
        return text[1:-1]
    return text


# netlist run

def run_openroad(level, paths, work, clocks, libs):
    environment = dict(os.environ, TMPDIR="/tmp",
                       CLOCK_GATING_ODB=str(paths["odb"]),
                       CLOCK_GATING_LIBS=" ".join(str(lib) for lib in libs),
                       CLOCK_GATING_ACTIVITY=str(paths["activity"]),
                       CLOCK_GATING_POWER=str(paths["power"]),
                       CLOCK_GATING_NETS=str(work / "signals.txt"),
                       CLOCK_GATING_CLOCKS=" ".join(clocks),
                       CLOCK_GATING_WORK=str(work))
    log = work / "openroad.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
               str(ROOT / "scripts" / "clock_gating.tcl")]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    failures = [line for line in lines if line.startswith("CLOCK_GATING FAIL")]
    if result.returncode != 0 or failures or not any(line.startswith(f"CLOCK_GATING DONE {level}:") for line in lines):
        detail = failures[0] if failures else (lines[-1] if lines else "no output")
        raise Failure(f"{level}: openroad exited {result.returncode}: {detail} (log {log})")


def main():
    parser = argparse.ArgumentParser(description="clock gating of the final databases in the sign-off workload")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder with results and signoff")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gating")
    parser.add_argument("--rtl", default="HEAD", help="git revision whose RTL the build was made from")
    parser.add_argument("--platform", type=Path, default=Path("/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()
    try:
        report(arguments.build.resolve(), arguments.out.resolve(), arguments.rtl, arguments.platform)
    except Failure as failure:
        print(f"CLOCK_GATING FAIL: {failure}")
        return 1
    return 0


def report(build, out, revision, platform):
    levels = {}
    for level in LEVELS:
        paths = {
            "odb": build / level / "results" / "6_final.odb",
            "activity": build / "signoff" / level / "activity" / "activity.tcl",
            "power": build / "signoff" / level / "power" / "instances.tsv",
        }
        for path in paths.values():
            if not path.is_file():
                raise Failure(f"missing {path}")
        levels[level] = paths
    libs = []
    for vt in VTS:
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise Failure(f"{len(found)} Liberty files for {group} {vt} under {platform}")
            libs += found
    for tool in ("yosys", "openroad"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not installed")

    # A failed run must not leave the tables of an earlier one behind.
    raw = out / "raw"
    for stale in [out / "totals.txt", out / "summary.txt"] + [
            out / f"{level}_{name}.txt" for level in LEVELS for name in ("gates", "units", "enables", "candidates")]:
        stale.unlink(missing_ok=True)
    for level in LEVELS:
        shutil.rmtree(raw / level, ignore_errors=True)

    # The RTL is taken from git, so that edits in the working tree stay out of the enables.
    source = raw / "source"
    shutil.rmtree(source, ignore_errors=True)
    source.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "--format=tar", revision, "rtl", "designs"],
                             capture_output=True)
    if archive.returncode != 0:
        raise Failure(f"git archive of {revision} failed: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(source)], input=archive.stdout, check=True)
    commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", revision],
                            capture_output=True, text=True, check=True).stdout.strip()

    # RTL enables, and the signals in them that the netlist run looks up
    rtl = {}
    for level, paths in levels.items():
        work = raw / level
        work.mkdir(parents=True)
        design = json.loads((source / "designs" / f"{level}.json").read_text())
        script = work / "enables.ys"
        json_path = work / "enables.json"
        script.write_text(yosys_script(design, source, platform, json_path))
        log = work / "yosys.log"
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=ROOT,
                                capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        if result.returncode != 0 or not json_path.is_file():
            raise Failure(f"{level}: yosys exited {result.returncode} (log {log}): {result.stderr.strip()[-300:]}")
        parsed = Design(json_path)
        enables = parsed.enables()
        signals = sorted({name for entry in enables for bit in entry["leaves"] for name in parsed.names[bit]})
        (work / "signals.txt").write_text("".join(name + "\n" for name in signals))
        rtl[level] = (parsed, enables, [clock["port"] for clock in design["clocks"]])

    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(run_openroad, level, levels[level], raw / level, rtl[level][2], libs) for level in LEVELS]
        for job in jobs:
            job.result()

    results = [level_tables(level, raw / level, out, *rtl[level][:2]) for level in LEVELS]
    (out / "totals.txt").write_text(totals_table(results))
    (out / "summary.txt").write_text(summary_text(build, commit, results))
    print(f"CLOCK_GATING DONE: tables in {out}")


def level_tables(level, work, out, design, enables):
    registers = read_tsv(work / "registers.tsv")
    gates = read_tsv(work / "gates.tsv")
    tree = read_tsv(work / "tree.tsv")
    sinks = read_tsv(work / "sinks.tsv")
    nets = {row["signal"]: row for row in read_tsv(work / "nets.tsv")}
    (info,) = read_tsv(work / "level.tsv")
    clock_rates = {clock: float(rate) for clock, rate in (item.split("=") for item in info["roots"].split(","))}
    strays = [row for row in sinks if row["kind"] != "macro"]
    if strays:
        raise Failure(f"{level}: a clock reaches {len(strays)} pins that are no clock pins, first "
                      f"{strays[0]['instance']}.{strays[0]['pin']} (see {work / 'sinks.tsv'})")
    if int(info["unreached"]):
        first = next(row["register"] for row in registers if row["gate"] == "?")
        raise Failure(f"{level}: {info['unreached']} registers hang on no clock port, first {first}")

    by_base = {}
    for row in registers:
        row["unit"], rest = split_unit(row["register"], level)
        row["group"] = INDEX.sub("", SUFFIX.sub("", rest))
        row["base"] = SUFFIX.sub("", row["register"])
        rate = clock_rates[row["clock"]]
        row["edges"] = float(row["clock_rate"]) / rate
        row["d_cycle"] = per_cycle(float(row["d_rate"]), rate)
        row["q_cycle"] = per_cycle(float(row["q_rate"]), rate)
        if row["base"] in by_base:
            raise Failure(f"{level}: two registers named {row['base']}")
        by_base[row["base"]] = row

    # gates
    nested = any(gate["parent"] != "-" for gate in gates)
    rows = []
    for gate in sorted(gates, key=lambda gate: split_unit(gate["gate"], level)):
        unit, rest = split_unit(gate["gate"], level)
        clock_rate = float(gate["clock_rate"])
        gate["ratio"] = float(gate["gclk_rate"]) / clock_rate
        rows.append([unit, rest.removesuffix(".latch"), gate["clock"]] + ([gate["parent"]] if nested else [])
                    + [gate["registers"], f"{float(gate['ena_duty']):.4f}", f"{gate['ratio']:.4f}",
                       f"{float(gate['register_power_w']) * 1e6:.1f}", f"{float(gate['tree_power_w']) * 1e6:.1f}"])
    header = ["unit", "gate", "clock"] + (["behind gate"] if nested else []) \
        + ["registers", "ENA duty", "GCLK/CLK", "registers uW", "gate and tree uW"]
    notes = ["GCLK/CLK is the transition rate of the gated clock over that of the clock at the gate, which is the share",
             "of cycles in which the registers behind the gate are clocked. ENA duty is the share of time that ENA is",
             "high. The two differ where ENA changes within a cycle, as with the enables that come from the ingress",
             "inputs, which the testbench drives on the falling clock edge. Gate and tree power is the gate's own and",
             "that of the buffers and inverters between it and its registers."]
    if not nested:
        notes.append("No gate sits behind another.")
    (out / f"{level}_gates.txt").write_text(table(
        f"Clock gates of {level} in the workload test.", header, rows, notes))

    # units
    counts = defaultdict(lambda: [0, 0, 0.0])
    for row in registers:
        entry = counts[(row["unit"], row["clock"])]
        entry[0 if row["gate"] == "-" else 1] += 1
        entry[2] += float(row["power_w"])
    rows = [[unit, clock, free + gated, gated, free, f"{100.0 * gated / (free + gated):.1f}%", f"{watts * 1e6:.1f}"]
            for (unit, clock), (free, gated, watts) in sorted(counts.items())]
    (out / f"{level}_units.txt").write_text(table(
        f"Registers of {level} by unit and clock.",
        ["unit", "clock", "registers", "behind a gate", "free-running", "gated share", "register uW"], rows,
        [f"Registers directly in {level} are listed under its name."]))

    # signals in the enables, from a net of that name or else from the register that drives it
    def carrier(bit):
        for name in design.names[bit]:
            found = nets.get(name)
            if found and found["pin"] != "-":
                return found["pin"], float(found["duty"]), float(found["rate"])
        for name in design.names[bit]:
            row = by_base.get(name)
            if row:
                duty = float(row["q_duty"])
                return f"{row['register']}.{row['q_pin']}", 1.0 - duty if row["q_pin"] == "QN" else duty, \
                    float(row["q_rate"])
        return None

    free_rows, gated_rows, missing, signal_rows = [], [], [], {}
    enabled = set()
    for entry in enables:
        matched = []
        for bit in entry["q"]:
            name = next((name for name in design.names.get(bit, []) if name in by_base), None)
            if name:
                matched.append(by_base[name])
        if not matched:
            missing.append(design.label(entry["q"][0], entry["scope"]) or entry["cell"])
            continue
        enabled.update(row["base"] for row in matched)
        first = matched[0]
        clock_rate = clock_rates[first["clock"]]
        name = first["group"] if len(matched) == len(entry["q"]) \
            else f"{first['group']} ({len(matched)} of {len(entry['q'])} bits)"
        duty = "-"
        for bit in entry["leaves"]:
            label = design.label(bit, entry["scope"])
            found = carrier(bit)
            if found:
                pin, signal_duty, rate = found
                signal_rows[label] = [label, pin, f"{signal_duty:.4f}", f"{per_cycle(rate, clock_rate):.4f}"]
                if entry["enable"] == label:
                    duty = f"{signal_duty:.4f}"
            else:
                signal_rows[label] = [label, "none in the final netlist", "-", "-"]
        gate_names = sorted({row["gate"] for row in matched})
        if gate_names != ["-"]:
            gated_rows.append([first["unit"], name, len(entry["q"]),
                               ", ".join(split_unit(gate, level)[1].removesuffix(".latch") for gate in gate_names),
                               entry["enable"]])
            continue
        free_rows.append([first["unit"], name, len(entry["q"]), first["clock"], entry["enable"], duty,
                          f"{sum(row['d_cycle'] for row in matched) / len(matched):.4f}",
                          f"{sum(row['q_cycle'] for row in matched) / len(matched):.4f}",
                          f"{max(row['q_cycle'] for row in matched):.4f}"])
    notes = ["The enable is the RTL's load condition after yosys proc and opt_dff, with any synchronous reset",
             "released. Toggles per cycle are transitions of the pin over clock cycles in the workload, as the mean",
             "over the bits, and Q max is the busiest bit. The enable duty is given where the enable is one signal",
             "with a pin in the final netlist. The signals table gives the pin that carries each signal (a register",
             "output where the net was renamed), its duty and its toggles per cycle."]
    if missing:
        notes.append("RTL enable registers that the final netlist does not hold: " + ", ".join(sorted(missing)) + ".")
    text = table(f"Registers of {level} on a free-running clock that the RTL loads under an enable.",
                 ["unit", "register", "width", "clock", "enable", "enable duty", "D toggles/cycle",
                  "Q toggles/cycle", "Q max"], sorted(free_rows), notes)
    text += "\n" + table(f"Registers of {level} with an RTL enable behind a clock gate.",
                         ["unit", "register", "width", "gate", "enable"], sorted(gated_rows))
    text += "\n" + table(f"Signals in the enables of {level}.", ["signal", "pin", "duty", "toggles/cycle"],
                         sorted(signal_rows.values()))
    (out / f"{level}_enables.txt").write_text(text)

    # gating candidates
    groups = defaultdict(list)
    for row in registers:
        if row["gate"] == "-":
            groups[(row["unit"], row["group"], row["clock"])].append(row)
    rows = []
    candidate_bits = 0
    for (unit, group, clock), members in sorted(groups.items()):
        below = [row for row in members if row["q_cycle"] < CANDIDATE_LIMIT]
        if not below:
            continue
        candidate_bits += len(below)
        rows.append([unit, group, clock, f"{len(below)}/{len(members)}",
                     f"{max(row['q_cycle'] for row in below):.4f}", f"{max(row['d_cycle'] for row in below):.4f}",
                     "yes" if any(row["base"] in enabled for row in below) else "no",
                     f"{sum(float(row['power_w']) for row in below) * 1e6:.2f}"])
    (out / f"{level}_candidates.txt").write_text(table(
        f"Registers of {level} on a free-running clock whose Q toggles in under {CANDIDATE_LIMIT:.0%} "
        "of clock cycles in the workload.",
        ["unit", "register", "clock", "bits", "Q max/cycle", "D max/cycle", "RTL enable", "register uW"], rows,
        ["Bits are those under the limit over the free-running registers of the group."]))

    # totals
    result = {"level": level, "clocks": {}, "total_w": float(info["total_power_w"]), "candidate_bits": candidate_bits,
              "candidate_groups": len(rows), "enables": len(free_rows), "macros": sinks, "clock_names": set(clock_rates),
              "busy": [gate for gate in gates if gate["ratio"] > BUSY_LIMIT]}
    for clock in clock_rates:
        members = [row for row in registers if row["clock"] == clock]
        gated = [row for row in members if row["gate"] != "-"]
        cells = [row for row in tree if row["clock"] == clock]
        result["clocks"][clock] = {
            "registers": len(members),
            "gated": len(gated),
            "gates": sum(1 for gate in gates if gate["clock"] == clock),
            "gated_edges": sum(row["edges"] for row in gated) / len(gated) if gated else 0.0,
            "removed": sum(1.0 - row["edges"] for row in members) / len(members) if members else 0.0,
            "register_w": sum(float(row["power_w"]) for row in members),
            "gated_register_w": sum(float(row["power_w"]) for row in gated),
            "gate_w": sum(float(row["power_w"]) for row in cells if row["kind"] == "gate"),
            "buffer_w": sum(float(row["power_w"]) for row in cells if row["kind"] != "gate"),
            "buffers": sum(1 for row in cells if row["kind"] != "gate"),
        }
    clocks = result["clocks"].values()
    result["register_w"] = sum(entry["register_w"] for entry in clocks)
    result["clock_w"] = sum(entry["gate_w"] + entry["buffer_w"] for entry in clocks)
    result["registers"] = sum(entry["registers"] for entry in clocks)
    result["gated"] = sum(entry["gated"] for entry in clocks)
    return result


def totals_table(results):
    rows = []
    for result in results:
        for clock, entry in result["clocks"].items():
            registers = entry["registers"]
            rows.append([result["level"], clock, registers, entry["gates"], entry["gated"],
                         f"{100.0 * entry['gated'] / registers:.1f}%",
                         f"{100.0 * (1.0 - entry['gated_edges']):.1f}%" if entry["gated"] else "-",
                         f"{100.0 * entry['removed']:.1f}%",
                         f"{entry['register_w'] * 1e3:.3f}", f"{entry['gate_w'] * 1e3:.3f}", entry["buffers"],
                         f"{entry['buffer_w'] * 1e3:.3f}", f"{(entry['gate_w'] + entry['buffer_w']) * 1e3:.3f}"])
        rows.append([result["level"], "all", result["registers"], sum(entry["gates"] for entry in result["clocks"].values()),
                     result["gated"], f"{100.0 * result['gated'] / result['registers']:.1f}%", "-", "-",
                     f"{result['register_w'] * 1e3:.3f}", "-", "-", "-", f"{result['clock_w'] * 1e3:.3f}"])
    return table(
        "Clock gating totals by level and clock in the workload test.",
        ["level", "clock", "registers", "gates", "gated", "gated share", "gated off (gated)", "gated off (all)",
         "registers mW", "gates mW", "tree cells", "tree cells mW", "clock network mW"], rows,
        ["Gated off is the share of register clock cycles that the gates suppress in the workload, each register",
         "weighted by the GCLK/CLK of its gate, over the gated registers and over every register of the clock.",
         "Tree cells are the buffers and inverters from the clock port to registers, gates and macros, and the",
         "clock network is those with the gates. Power is sign-off's typical-corner figure for each instance.",
         "The top's own logic is counted alone, without its tiles and SRAMs."])


def summary_text(build, commit, results):
    lines = ["Clock gating in the workload test", "",
             f"The final databases, sign-off's workload activity and its power per instance come from {build}.",
             f"The enables come from the RTL at commit {commit}. The tables are <level>_gates.txt, <level>_units.txt,",
             "<level>_enables.txt, <level>_candidates.txt and totals.txt.", ""]
    for result in results:
        level = result["level"]
        for clock, entry in result["clocks"].items():
            if not entry["registers"]:
                continue
            sentence = (f"In {level}, {entry['gated']} of {entry['registers']} registers on {clock} sit behind "
                        f"{plural(entry['gates'], 'clock gate')} ({100.0 * entry['gated'] / entry['registers']:.1f}%).")
            if entry["gated"]:
                sentence += (f" They are clocked in {100.0 * entry['gated_edges']:.1f}% of cycles, so gating removes "
                             f"{100.0 * entry['removed']:.1f}% of all register clock cycles on {clock}.")
            lines.append(sentence)
        lines.append(f"Registers take {result['register_w'] * 1e3:.2f} mW and the clock network (gates, buffers and "
                     f"inverters) {result['clock_w'] * 1e3:.2f} mW of the level's {result['total_w'] * 1e3:.2f} mW.")
        if result["busy"]:
            lines.append(f"{plural(len(result['busy']), 'gate')} pass more than {BUSY_LIMIT:.0%} of clock edges, with "
                         f"{sum(int(gate['registers']) for gate in result['busy'])} registers behind them.")
        macros = defaultdict(int)
        for row in result["macros"]:
            macros[(row["cell"], row["owner"] in result["clock_names"])] += 1
        if macros:
            lines.append("The clock drives the clock pins of " + " and ".join(
                f"{count} {cell} macros{'' if free else ' behind a gate'}"
                for (cell, free), count in sorted(macros.items())) + ". The level's total holds the SRAMs "
                "and leaves out the tiles, which are counted in sdm_tile.")
        lines.append(f"On the free-running clocks, the RTL loads {plural(result['enables'], 'register group')} under "
                     f"an enable, and {result['candidate_bits']} registers in "
                     f"{plural(result['candidate_groups'], 'group')} toggle in under {CANDIDATE_LIMIT:.0%} of cycles.")
        lines.append("")
    tile, top = results
    registers = top["registers"] + 8 * tile["registers"]
    gated = top["gated"] + 8 * tile["gated"]
    lines.append(f"With its eight tiles the macro holds {registers} registers, {gated} of them gated "
                 f"({100.0 * gated / registers:.1f}%).")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())
