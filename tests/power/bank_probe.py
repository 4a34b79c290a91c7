#!/usr/bin/env python3
"""Bank activity probe writer."""
import argparse
import itertools
import json
import os
import re
import sys

TOP = "mezz_enc"
ROOT_CLOCK = "core_clk"
GATE_MODULE = "enc_clock_gate"
DUT = "mezz_enc_tb.dut"


def fail(message):
    print(f"FAIL probe: {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//.*", "", text)


def balanced(text, start):
    """Return the index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def connections(text):
    """Map each named port of an instance to its expression."""
    result = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        end = balanced(text, match.end() - 1)
        result[match.group(1)] = " ".join(text[match.end():end - 1].split())
    return result


class Module:
    def __init__(self, name, text, module_names):
        self.name = name
        self.inputs = set()
        self.unpacked = {}
        self.clock_of = {}
        self.instances = {}
        self.labels = set()
        self.parse(text, module_names)

    def parse(self, text, module_names):
        header = re.search(r"\bmodule\s+\w+\s*", text)
        after = header.end()
        if text[after] == "#":
            after = balanced(text, text.index("(", after))
        header_end = balanced(text, text.index("(", after))
        for line in text[:header_end].splitlines():
            match = re.match(r"\s*input\s+logic\b.*?(\w+)\s*,?\s*$", line)
            if match:
                self.inputs.add(match.group(1))

        # Declarations with unpacked dimensions
        for match in re.finditer(r"^\s*(?:input|output)?\s*logic\b[^;\n]*?\b(\w+)\s*((?:\[[^\]\n]*\]\s*)+)[;,]",
                                 text, flags=re.M):
            self.unpacked[match.group(1)] = re.findall(r"\[([^\]]*)\]", match.group(2))

        # Track the named generate scopes
        body = text[header_end:]
        events = []
        stack = []
        scopes = []
        for match in re.finditer(r"\bbegin\b(?:\s*:\s*(\w+))?|\bend\b", body):
            if match.group(0).startswith("begin"):
                stack.append(match.group(1))
                if match.group(1):
                    scopes.append(match.group(1))
                    self.labels.add(match.group(1))
            elif stack and stack.pop():
                scopes.pop()
            events.append((match.start(), tuple(scopes)))

        def scopes_at(position):
            current = ()
            for event_position, event_scopes in events:
                if event_position >= position:
                    break
                current = event_scopes
            return current

        # Registers and their clocks
        for match in re.finditer(r"\balways_ff\s*@\(\s*posedge\s+(\w+)\s*\)\s*begin\b", body):
            depth = 0
            for word in re.finditer(r"\bbegin\b|\bend\b", body[match.end() - 5:]):
                depth += 1 if word.group(0) == "begin" else -1
                if depth == 0:
                    block = body[match.end() - 5:match.end() - 5 + word.end()]
                    break
            for assigned in re.finditer(r"^\s*(\w+)\s*(?:\[[^\n]*?\])*\s*<=", block, flags=re.M):
                self.clock_of.setdefault(assigned.group(1), match.group(1))

        # Instances, with or without parameters
        for match in re.finditer(r"^[ \t]*(\w+)\b", body, flags=re.M):
            if match.group(1) not in module_names:
                continue
            after = match.end()
            parameters = re.compile(r"\s*#\s*\(").match(body, after)
            if parameters:
                after = balanced(body, parameters.end() - 1)
            name_match = re.compile(r"\s*(\w+)\s*\(").match(body, after)
            if not name_match:
                continue
            end = balanced(body, name_match.end() - 1)
            self.instances[name_match.group(1)] = {
                "module": match.group(1),
                "scopes": scopes_at(match.start()),
                "connections": connections(body[name_match.end():end - 1]),
            }


def load_tree(tree):
    design = json.load(open(os.path.join(tree, "design.json")))
    texts = {}
    for name in design["files"]:
        path = os.path.join(tree, name)
        if not os.path.exists(path):
            fail(f"cannot read {path}")
        text = strip_comments(open(path).read())
        match = re.search(r"^\s*module\s+(\w+)", text, flags=re.M)
        if match:
            texts[match.group(1)] = text
    names = set(texts)
    return {name: Module(name, text, names) for name, text in texts.items()}


def expand(path):
    """Expand each [a:b] range of a path into every index."""
    parts = re.split(r"\[(\d+):(\d+)\]", path)
    texts = parts[0::3]
    ranges = [range(int(parts[k]), int(parts[k + 1]) + 1) for k in range(1, len(parts), 3)]
    for combination in itertools.product(*ranges):
        yield texts[0] + "".join(f"[{value}]{texts[k + 1]}" for k, value in enumerate(combination))


def split_path(path):
    """Split a.b[1].c into [('a', ''), ('b', '[1]'), ('c', '')]."""
    return [(match.group(1), match.group(2) or "") for match in re.finditer(r"(\w+)((?:\[\d+\])*)", path)]


def resolve(modules, path):
    """Name the clock gate of the register at path, "-" for the root clock, or None without such a register."""
    parts = split_path(path)
    module = modules[TOP]
    frames = []
    base = ""
    prefix = ""
    scope_index = {}
    for name, index in parts[:-1]:
        if name in module.instances:
            instance = module.instances[name]
            frames.append((module, name, base, scope_index))
            prefix = prefix + name + index + "."
            base = prefix
            module = modules[instance["module"]]
            scope_index = {}
        elif name in module.labels:
            # A generate scope inside the current module
            scope_index[name] = index
            prefix = prefix + name + index + "."
        else:
            return None
    register = parts[-1][0]
    if register not in module.clock_of:
        return None
    clock = module.clock_of[register]

    # Follow the clock up through ports until a gate or the root clock
    while True:
        gate = next((name for name, instance in module.instances.items()
                     if instance["module"] == GATE_MODULE and instance["connections"].get("gated_clk") == clock), None)
        if gate:
            scopes = module.instances[gate]["scopes"]
            scope_text = "".join(f"{scope}{scope_index.get(scope, '')}." for scope in scopes)
            return base + scope_text + gate
        if clock in module.inputs and frames:
            parent, instance_name, base, scope_index = frames.pop()
            clock = parent.instances[instance_name]["connections"].get(clock, "")
            module = parent
            continue
        if module.name == TOP and clock == ROOT_CLOCK:
            return "-"
        fail(f"the clock {clock} of {path} leads to no gate and not to {ROOT_CLOCK}")


def elements(modules, path):
    """List the elements of an unpacked register, or the register alone."""
    parts = split_path(path)
    module = modules[TOP]
    for name, _ in parts[:-1]:
        if name in module.instances:
            module = modules[module.instances[name]["module"]]
    dims = module.unpacked.get(parts[-1][0], [])
    if not dims:
        return [path]
    ranges = []
    for dim in dims:
        if ":" in dim:
            low, high = (int(value) for value in dim.split(":"))
            ranges.append(range(min(low, high), max(low, high) + 1))
        else:
            ranges.append(range(int(dim)))
    return [path + "".join(f"[{value}]" for value in combination) for combination in itertools.product(*ranges)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="source tree holding design.json")
    parser.add_argument("table", help="bank table")
    parser.add_argument("output", help="probe module to write")
    args = parser.parse_args()

    modules = load_tree(args.tree)
    if TOP not in modules:
        fail(f"no module {TOP} in {args.tree}")

    # Read the table
    banks = []
    for number, line in enumerate(open(args.table), start=1):
        line = line.split("#", 1)[0].strip()
        if line:
            banks.append((number, line.split()[0]))
    if not banks:
        fail(f"{args.table} holds no bank")

    # Resolve each bank's instances
    missing = []
    entries = []
    for number, bank in banks:
        instances = []
        for path in expand(bank):
            gate = resolve(modules, path)
            if gate is None:
                missing.append(f"{bank} (line {number}, {path})")
                break
            instances.append((elements(modules, path), gate))
        else:
            gates = sorted({gate for _, gate in instances})
            gate_name = gates[0] if len(gates) == 1 else ",".join(gates)
            if len(gates) > 1 and all(re.sub(r"\[\d+\]", "", gate) == re.sub(r"\[\d+\]", "", gates[0]) for gate in gates):
                gate_name = re.sub(r"\[\d+\]", "[*]", gates[0])
            entries.append((bank, instances, gate_name))
    for bank in missing:
        print(f"FAIL probe: bank {bank} not found in {args.tree}")
    if missing:
        sys.exit(1)

    # Write the probe module
    lines = [
        "// Bank activity probe",
        "",
        "module bank_probe;",
        "",
        "  longint cycles;",
        "",
    ]
    width = max(len(bank) for bank, _, _ in entries)
    for number, (bank, instances, gate_name) in enumerate(entries):
        lines.append(f"  // {bank}")
        lines.append(f"  longint changes_{number};")
        lines.append(f"  longint clocked_{number};")
        lines.append(f"  int bits_{number};")
        for k, (names, gate) in enumerate(instances):
            value = "{" + ", ".join(f"{DUT}.{name}" for name in names) + "}"
            lines.append(f"  logic [$bits({value})-1:0] last_{number}_{k};")
        lines.append("")
        lines.append(f"  always @(posedge {DUT}.{ROOT_CLOCK}) begin")
        lines.append(f"    if ({DUT}.rst_n) begin")
        for k, (names, gate) in enumerate(instances):
            value = "{" + ", ".join(f"{DUT}.{name}" for name in names) + "}"
            lines.append(f"      changes_{number} += longint'({value} != last_{number}_{k});")
            if gate == "-":
                lines.append(f"      clocked_{number} += 1;")
            else:
                lines.append(f"      clocked_{number} += longint'({DUT}.{gate}.enable | {DUT}.{gate}.test_enable);")
        lines.append("    end")
        for k, (names, gate) in enumerate(instances):
            value = "{" + ", ".join(f"{DUT}.{name}" for name in names) + "}"
            lines.append(f"    last_{number}_{k} <= {value};")
        lines.append("  end")
        lines.append("")
        total_bits = " + ".join(f"$bits(last_{number}_{k})" for k in range(len(instances)))
        lines.append(f"  initial bits_{number} = {total_bits};")
        lines.append("")

    lines.append(f"  always @(posedge {DUT}.{ROOT_CLOCK}) begin")
    lines.append(f"    if ({DUT}.rst_n) cycles += 1;")
    lines.append("  end")
    lines.append("")
    lines.append("  // Print one line per bank")
    lines.append("  final begin")
    lines.append(f'    $display("PROBE cycles %0d", cycles);')
    for number, (bank, instances, gate_name) in enumerate(entries):
        count = len(instances)
        lines.append(
            f'    $display("PROBE %-{width}s %6d %6.3f %6.3f  %s", "{bank}", bits_{number}, '
            f"real'(changes_{number}) / {count} / cycles, real'(clocked_{number}) / {count} / cycles, \"{gate_name}\");")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("bind mezz_enc_tb bank_probe u_bank_probe();")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrote {args.output} with {len(entries)} banks from {args.tree}")


if __name__ == "__main__":
    main()
