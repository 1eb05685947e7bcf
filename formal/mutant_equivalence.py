#!/usr/bin/env python3
"""Unit proofs of surviving mutants"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

REGISTER_UNIT = ["rtl/fex_pkg.sv", "rtl/sync_bit.sv", "rtl/clock_gate.sv", "rtl/core_registers.sv"]
BANK_UNIT = ["rtl/fex_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_record.sv", "rtl/sram_state.sv",
             "rtl/bank_hazard.sv", "rtl/bank.sv"]
SWEEPER_UNIT = ["rtl/fex_pkg.sv", "rtl/clock_gate.sv", "rtl/sweeper.sv"]

REQUEST_RESET = ("rtl/sync_bit.sv", "      q <= 1'b0;", "      q <= 1'b1;")
YOUNGER_LOAD = ("rtl/bank.sv", "((buffer_count == 2'd1) && buffer_push && !buffer_drain)",
                "((buffer_count == 2'd1) && 1'b1 && !buffer_drain)")
FULL_PUSH_LOST = ("rtl/bank.sv", "|| ((buffer_count == 2'd2) && buffer_push);",
                  "|| ((buffer_count == 2'd2) && 1'b0);")
SWEEP_DATA_MASK = [
    ("rtl/sweeper.sv", "assign data_first = sr_first_seen[read_bank_q];",
     "assign data_first = sr_valid[read_bank_q] ? sr_first_seen[read_bank_q] : '0;"),
    ("rtl/sweeper.sv", "assign data_last = sr_last_seen[read_bank_q];",
     "assign data_last = sr_valid[read_bank_q] ? sr_last_seen[read_bank_q] : '0;"),
    ("rtl/sweeper.sv", "assign data_state = sr_state[read_bank_q];",
     "assign data_state = sr_valid[read_bank_q] ? sr_state[read_bank_q] : '0;"),
]

# The bank's sweep data counts only while sr_valid is high.
SWEEP_DATA_VALID = {"sr_first_seen": ["sr_valid"], "sr_last_seen": ["sr_valid"], "sr_state": ["sr_valid"]}

# Entry 1 of the write buffer may differ only while the count is below 2, and
# it must match in the cycle after a read cycle with one entry and a push,
# which is the only cycle in which the merge stage can forward from it.
YOUNGER_LEMMAS = {
    "differ": ["probe_buffer_younger"],
    "invariant": (
        "(gold_probe_buffer_count < 2'd2 || gold_probe_buffer_younger == mutant_probe_buffer_younger) && "
        "(!((gold_probe_rs_update | gold_probe_rs_new_flow | gold_probe_rs_close | gold_probe_rs_sweep "
        "| gold_probe_rs_link) && gold_probe_u_hazard_count_before == 2'd1 && gold_probe_u_hazard_stage_loaded "
        "&& gold_probe_u_hazard_write_was_valid) || gold_probe_buffer_younger == mutant_probe_buffer_younger)"),
}

# Each case mutates one unit and compares it with the frozen RTL. The two
# survivors must be proved equivalent, and each control, a visible change
# beside a survivor, must give a counterexample. The sweeper cases show that
# the sweeper, the only reader of the sweep data, ignores it while sr_valid is
# low, which the bank proof leaves open.
CASES = [
    {
        "name": "request_reset",
        "expect": "equivalent",
        "top": "core_registers",
        "files": REGISTER_UNIT,
        "single_instance": ("rtl/core_registers.sv", "sync_bit"),
        "edits": [REQUEST_RESET],
        "about": "reset value of u_sync_request.q inverted (sync_bit.sv line 13)",
    },
    {
        "name": "request_reset_without_init",
        "expect": "different",
        "top": "core_registers",
        "files": REGISTER_UNIT,
        "single_instance": ("rtl/core_registers.sv", "sync_bit"),
        "edits": [
            REQUEST_RESET,
            ("rtl/core_registers.sv",
             "assign access = request_sync && request_idle_seen && !core_acknowledge && !init_active;",
             "assign access = request_sync && request_idle_seen && !core_acknowledge;"),
        ],
        "about": "control: the same reset value with the initialization term taken out of the access",
    },
    {
        "name": "buffer_younger_load",
        "expect": "equivalent",
        "top": "bank",
        "files": BANK_UNIT,
        "parameters": {"BANK_INDEX": 2},
        "edits": [YOUNGER_LOAD],
        "qualifiers": SWEEP_DATA_VALID,
        "lemmas": YOUNGER_LEMMAS,
        "about": "buffer_push stuck at 1 in the first load term of buffer1_load (bank.sv line 386), bank 2",
    },
    {
        "name": "buffer_full_push_lost",
        "expect": "different",
        "top": "bank",
        "files": BANK_UNIT,
        "parameters": {"BANK_INDEX": 2},
        "edits": [FULL_PUSH_LOST],
        "qualifiers": SWEEP_DATA_VALID,
        "about": "control: the second load term of buffer1_load stuck at 0, bank 2",
    },
    {
        "name": "buffer_full_push_lost_under_lemmas",
        "expect": "different",
        "top": "bank",
        "files": BANK_UNIT,
        "parameters": {"BANK_INDEX": 2},
        "edits": [FULL_PUSH_LOST],
        "qualifiers": SWEEP_DATA_VALID,
        "lemmas": YOUNGER_LEMMAS,
        "about": "control: the same lost load under the lemmas of the survivor's proof",
    },
    {
        "name": "sweep_data_ignored_while_idle",
        "expect": "equivalent",
        "top": "sweeper",
        "files": SWEEPER_UNIT,
        "sole_reads": ("rtl/sweeper.sv", ["sr_first_seen", "sr_last_seen", "sr_state"]),
        "edits": SWEEP_DATA_MASK,
        "about": "sweep data of the bank being read, forced to 0 while its sr_valid is low",
    },
    {
        "name": "sweep_data_lost",
        "expect": "different",
        "top": "sweeper",
        "files": SWEEPER_UNIT,
        "edits": [("rtl/sweeper.sv", "assign data_first = sr_first_seen[read_bank_q];", "assign data_first = '0;")],
        "about": "control: first seen of the sweep data forced to 0 in every cycle",
    },
]

CELL_STUBS = """\
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
module fakeram7_256x256 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                         input logic [255:0] wd_in, output logic [255:0] rd_out);
endmodule
module fakeram7_256x32 (input logic clk, input logic ce_in, input logic we_in, input logic [7:0] addr_in,
                        input logic [31:0] wd_in, output logic [31:0] rd_out);
endmodule
"""

CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_L"
MEMORIES = ("fakeram7_256x256", "fakeram7_256x32")


def progress(message):
    print(message, flush=True)


def run(command, log_path, timeout):
    """Run a tool in the folder of its log, where it may leave files of its own."""
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                cwd=os.path.dirname(log_path))
    return result.returncode


def write_mutant_sources(case, folder):
    """Copy the unit's files with the case's edits, each of which must match exactly once."""
    paths = []
    sources = {name: open(os.path.join(ROOT, name)).read() for name in case["files"]}
    for name, old, new in case["edits"]:
        count = sources[name].count(old)
        if count != 1:
            raise RuntimeError(f"edit for {name} matches {count} times, not once: {old!r}")
        sources[name] = sources[name].replace(old, new)
    for name in case["files"]:
        path = os.path.join(folder, "mutant_" + os.path.basename(name))
        with open(path, "w") as handle:
            handle.write(sources[name])
        paths.append(path)
    return paths


def check_sole_reads(case):
    """Each named signal must appear twice in the file, as a port and at the edited read."""
    if "sole_reads" not in case:
        return
    name, signals = case["sole_reads"]
    text = open(os.path.join(ROOT, name)).read()
    for signal in signals:
        count = len(re.findall(r"\b" + signal + r"\b", text))
        if count != 2:
            raise RuntimeError(f"{signal} appears {count} times in {name}, not as a port and one read")


def check_single_instance(case):
    if "single_instance" not in case:
        return
    name, module = case["single_instance"]
    text = open(os.path.join(ROOT, name)).read()
    count = len(re.findall(r"^\s*" + module + r"\s+\w+\s*\(", text, re.MULTILINE))
    if count != 1:
        raise RuntimeError(f"{name} holds {count} instances of {module}, and the mutant is in one of them")


def elaborate(case, sources, stub_path, json_path, log_path, timeout):
    """Read one side, keep memories and clock gate cells as boxes, and flatten it."""
    parameters = " ".join(f"-G {key}={value}" for key, value in case.get("parameters", {}).items())
    script = "; ".join([
        f"read_slang {stub_path} {' '.join(sources)} --top {case['top']} --empty-blackboxes {parameters}",
        f"hierarchy -top {case['top']}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {json_path}",
    ])
    status = run(["yosys", "-q", "-p", script], log_path, timeout)
    if status != 0:
        raise RuntimeError(f"yosys stopped with status {status}, see {log_path}")


def bits_key(bits):
    return tuple(str(bit) for bit in bits)


def add_probes(module):
    """Make every flop an output named after its register, for the case's lemmas."""
    names = {}
    for name, net in module["netnames"].items():
        if not name.startswith("$"):
            names.setdefault(bits_key(net["bits"]), []).append(name)
    probes = []
    for cell in module["cells"].values():
        if cell["type"] not in ("$dff", "$dffe"):
            continue
        found = names.get(bits_key(cell["connections"]["Q"]))
        if not found:
            raise RuntimeError(f"a flop of width {len(cell['connections']['Q'])} has no register name")
        label = "probe_" + re.sub(r"\W+", "_", min(found, key=lambda name: (len(name), name)))
        module["ports"][label] = {"direction": "output", "bits": cell["connections"]["Q"]}
        probes.append(label)
    return probes


def cut_unit(design, top, new_name):
    """Turn gated-clock flops into enable flops and the memories into ports.

    The clock gate cell is a latch and an AND, so a flop on its output takes D
    exactly when the enable was high at the rising edge. scan_en is held at 0,
    as in functional mode. Memory read data becomes an input of the unit that
    both sides share, and every memory input pin becomes an output that the
    miter compares, so equal pins in every cycle give equal read data.
    """
    module = design["modules"][top]
    cells = module["cells"]
    ports = module["ports"]

    # find the clock gates
    gates = {}
    scan_bits = set(bits_key(ports["scan_en"]["bits"])) if "scan_en" in ports else set()
    for name, cell in list(cells.items()):
        if cell["type"] != CLOCK_GATE_CELL:
            continue
        connections = cell["connections"]
        if bits_key(connections["SE"]) and set(bits_key(connections["SE"])) - scan_bits:
            raise RuntimeError(f"clock gate {name} has a test enable other than scan_en")
        gates[bits_key(connections["GCLK"])[0]] = (connections["CLK"], connections["ENA"])
        del cells[name]

    # move each gated flop onto the free clock with the gate's enable
    converted = 0
    for name, cell in cells.items():
        for pin, bits in list(cell["connections"].items()):
            gated = [bit for bit in bits_key(bits) if bit in gates]
            if not gated:
                continue
            if cell["type"] != "$dff" or pin != "CLK":
                raise RuntimeError(f"gated clock reaches {cell['type']} {name} pin {pin}")
            clock, enable = gates[gated[0]]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["connections"]["CLK"] = clock
            cell["connections"]["EN"] = enable
            cell.setdefault("port_directions", {})["EN"] = "input"
            converted += 1

    # hold scan_en at 0
    if "scan_en" in ports:
        scan = bits_key(ports["scan_en"]["bits"])
        del ports["scan_en"]
        for cell in cells.values():
            for pin, bits in cell["connections"].items():
                if any(str(bit) in scan for bit in bits):
                    raise RuntimeError(f"scan_en reaches {cell['type']} pin {pin} outside the clock gates")

    # cut the memories out
    memories = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in MEMORIES:
            continue
        label = re.sub(r"\W+", "_", name).strip("_")
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            if pin == "clk":
                continue
            ports[f"{label}_{pin}"] = {"direction": "output" if direction == "input" else "input", "bits": bits}
        del cells[name]
        memories += 1

    remaining = [cell["type"] for cell in cells.values() if not cell["type"].startswith("$")]
    if remaining:
        raise RuntimeError(f"cells left that the proof cannot read: {sorted(set(remaining))}")

    design["modules"] = {new_name: module}
    return converted, memories


def miter_source(ports, qualifiers, lemmas):
    """Compare every output of the two sides, each in the cycles in which it acts.

    A memory pin is compared only where the macro takes it: the address and
    write enable with the chip enable, and the write data on a write. Any other
    output is compared in every cycle unless the case names its valid. With
    lemmas, every register must also match except those named, which must
    meet the lemma instead. The proof then covers the lemma as well, which
    makes it inductive.
    """
    conditions = dict(qualifiers)
    for name in ports:
        match = re.match(r"(.*_)(we_in|addr_in|wd_in)$", name)
        if match and f"{match.group(1)}ce_in" in ports:
            enable = f"{match.group(1)}ce_in"
            conditions[name] = [enable, f"{match.group(1)}we_in"] if match.group(2) == "wd_in" else [enable]

    lines = ["module miter ("]
    declarations = []
    connections_gold = []
    connections_mutant = []
    differences = []
    for name, port in ports.items():
        width = len(port["bits"])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if port["direction"] == "input":
            declarations.append(f"  input {vector}{name},")
            connections_gold.append(f".{name}({name})")
            connections_mutant.append(f".{name}({name})")
        else:
            lines_wire = f"  wire {vector}gold_{name};\n  wire {vector}mutant_{name};"
            declarations.append(("wire", lines_wire))
            connections_gold.append(f".{name}(gold_{name})")
            connections_mutant.append(f".{name}(mutant_{name})")
            if name.startswith("probe_") and (lemmas is None or name in lemmas["differ"]):
                continue
            guard = " & ".join(f"gold_{valid}" for valid in conditions.get(name, []))
            difference = f"(gold_{name} != mutant_{name})"
            differences.append(f"({guard} & {difference})" if guard else difference)
    for name in conditions:
        if name not in ports or ports[name]["direction"] != "output":
            raise RuntimeError(f"qualified output {name} is not an output of the unit")
    lines += [entry for entry in declarations if isinstance(entry, str)]
    lines.append("  output trigger")
    lines.append(");")
    lines += [entry[1] for entry in declarations if not isinstance(entry, str)]
    lines.append("  gold u_gold (" + ", ".join(connections_gold) + ");")
    lines.append("  mutant u_mutant (" + ", ".join(connections_mutant) + ");")
    if lemmas is not None:
        for name in lemmas["differ"]:
            if name not in ports:
                raise RuntimeError(f"lemma register {name} is not a register of the unit")
        differences.append(f"!({lemmas['invariant']})")
    lines.append("  assign trigger = " + " | ".join(differences) + ";")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove(case, work, timeout):
    folder = os.path.join(work, case["name"])
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    check_single_instance(case)
    check_sole_reads(case)
    stub_path = os.path.join(folder, "cells.sv")
    with open(stub_path, "w") as handle:
        handle.write(CELL_STUBS)

    # elaborate both sides
    sides = {"gold": [os.path.join(ROOT, name) for name in case["files"]],
             "mutant": write_mutant_sources(case, folder)}
    summary = []
    for side, sources in sides.items():
        raw = os.path.join(folder, f"{side}_raw.json")
        elaborate(case, sources, stub_path, raw, os.path.join(folder, f"{side}_elaborate.log"), timeout)
        design = json.load(open(raw))
        converted, memories = cut_unit(design, case["top"], side)
        if "lemmas" in case:
            add_probes(design["modules"][side])
        with open(os.path.join(folder, f"{side}.json"), "w") as handle:
            json.dump(design, handle)
        summary.append(f"{side}: {converted} gated flops, {memories} memories cut")
    progress(f"{case['name']}: " + ", ".join(summary))

    # build the miter as an AIG from a zero start
    ports = json.load(open(os.path.join(folder, "gold.json")))["modules"]["gold"]["ports"]
    with open(os.path.join(folder, "miter.v"), "w") as handle:
        handle.write(miter_source(ports, case.get("qualifiers", {}), case.get("lemmas")))
    aig = os.path.join(folder, "miter.aig")
    script = "; ".join([
        f"read_json {folder}/gold.json",
        f"read_json {folder}/mutant.json",
        f"read_verilog {folder}/miter.v",
        "hierarchy -top miter",
        "flatten",
        "opt -fast",
        "techmap",
        "opt -fast",
        "setundef -zero -init",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -zinit {aig}",
    ])
    status = run(["yosys", "-p", script], os.path.join(folder, "miter.log"), timeout)
    if status != 0:
        raise RuntimeError(f"yosys stopped with status {status} building the miter")

    # prove with signal correspondence, induction and PDR
    log_path = os.path.join(folder, "dprove.log")
    start = time.time()
    status = run(["yosys-abc", "-c", f"read_aiger {aig}; print_stats; dprove -v"], log_path, timeout)
    seconds = time.time() - start
    text = open(log_path).read().lower()
    if status != 0:
        raise RuntimeError(f"yosys-abc stopped with status {status}, see {log_path}")
    if "networks are equivalent" in text:
        verdict = "equivalent"
    elif "networks are not equivalent" in text:
        verdict = "different"
    else:
        verdict = "undecided"
    return verdict, seconds, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "formal", "mutants"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    arguments = parser.parse_args()

    selected = [case for case in CASES if not arguments.cases or case["name"] in arguments.cases]
    if arguments.cases and len(selected) != len(arguments.cases):
        progress("FAIL mutant-proofs: unknown case in " + " ".join(arguments.cases))
        return 1
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    failures = 0
    for case in selected:
        progress(f"{case['name']}: {case['about']}, expected {case['expect']}")
        try:
            verdict, seconds, log_path = prove(case, arguments.work, arguments.timeout)
        except (RuntimeError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
            progress(f"FAIL {case['name']}: {error}")
            failures += 1
            continue
        line = f"{case['name']}: {verdict} in {seconds:.1f} s, expected {case['expect']}"
        if verdict == case["expect"]:
            progress("PASS " + line)
        else:
            progress(f"FAIL {line}, log in {log_path}")
            failures += 1

    if failures:
        progress(f"FAIL mutant-proofs: {failures} of {len(selected)} cases")
        return 1
    progress(f"PASS mutant-proofs: {len(selected)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
