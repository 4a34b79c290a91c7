#!/usr/bin/env python3
# Bad layouts for the spare cell check

import argparse
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from change_list import ChangeListError, read_changes  # noqa: E402
from layout_files import read_def  # noqa: E402


class Layout:
    def __init__(self, text):
        self.text = text

    def _section(self, name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", self.text, re.M | re.S)
        if not match:
            sys.exit(f"FAIL: no {name} section")
        return match

    def _count(self, name, step):
        match = self._section(name)
        self.text = self.text[:match.start(1)] + str(int(match.group(1)) + step) + self.text[match.end(1):]

    def _net_statement(self, net):
        section = self._section("NETS")
        match = re.compile(rf"^\s*- {re.escape(net)} .*?;\n", re.M | re.S).search(self.text, section.start(2), section.end(2))
        if not match:
            sys.exit(f"FAIL: no net {net}")
        return match

    def remove_member(self, net, inst, pin):
        match = self._net_statement(net)
        member = f"( {inst} {pin} )"
        statement = match.group(0)
        if member not in statement.split(" + ")[0]:
            sys.exit(f"FAIL: {inst} {pin} is not on {net}")
        statement = statement.replace(f" {member}", "", 1)
        self.text = self.text[:match.start()] + statement + self.text[match.end():]

    def add_member(self, net, inst, pin):
        match = self._net_statement(net)
        head = re.match(rf"\s*- {re.escape(net)}", match.group(0)).end()
        self.text = self.text[:match.start() + head] + f" ( {inst} {pin} )" + self.text[match.start() + head:]

    def add_net(self, net, members):
        section = self._section("NETS")
        line = f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in members) + " + USE SIGNAL ;\n"
        self.text = self.text[:section.end(2)] + line + self.text[section.end(2):]
        self._count("NETS", 1)

    def remove_component(self, inst):
        section = self._section("COMPONENTS")
        match = re.compile(rf"^\s*- {re.escape(inst)} \S+ .*?;\n", re.M | re.S).search(self.text, section.start(2), section.end(2))
        if not match:
            sys.exit(f"FAIL: no component {inst}")
        self.text = self.text[:match.start()] + self.text[match.end():]
        self._count("COMPONENTS", -1)
        nets = self._section("NETS")
        body = re.sub(rf" \( {re.escape(inst)} \S+ \)", "", nets.group(2))
        self.text = self.text[:nets.start(2)] + body + self.text[nets.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--spares", help="list of inserted spares (default: reports/spare_cells.txt beside the DEF)")
    parser.add_argument("--chains", help="also write a chain list with a spare flop in chain 0")
    parser.add_argument("--changes", help="change list of the layout: also write bad copies of the list and of its moves")
    args = parser.parse_args()
    changes = {"spares": {}, "chains": {}, "pins": {}}
    if args.changes:
        try:
            changes = read_changes(args.changes)
        except ChangeListError as error:
            sys.exit(f"FAIL: {error}")
    spares_file = args.spares or os.path.join(os.path.dirname(args.def_file), "reports", "spare_cells.txt")

    # Read the layout and the spares
    print(f"reading {spares_file} and {args.def_file}", flush=True)
    spares = {}
    spare_names = set()
    for line in open(spares_file):
        fields = line.split()
        if len(fields) == 6:
            spares.setdefault(fields[5], []).append(fields[0])
            spare_names.add(fields[0])
    for kind in ("nand2_0", "nor2_1", "flop_1", "inv_0"):
        if kind not in spares:
            sys.exit(f"FAIL: no spare {kind} in {spares_file}")
    text = open(args.def_file).read()
    design = read_def(args.def_file)
    nets = design["nets"]
    masters = {name: comp["master"] for name, comp in design["components"].items()}
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    os.makedirs(os.path.join(args.out, "reports"), exist_ok=True)
    shutil.copy(spares_file, os.path.join(args.out, "reports", "spare_cells.txt"))

    # Take the victims from the unused spares
    def pick(kind):
        names = sorted(name for name in spares[kind] if name not in changes["spares"])
        return names[len(names) // 2]

    def write(name, layout, what):
        path = os.path.join(args.out, name)
        open(path, "w").write(layout.text)
        print(f"wrote {path}: {what}")

    # Delete one spare
    victim = pick("nand2_0")
    layout = Layout(text)
    layout.remove_component(victim)
    write("missing_spare.def", layout, f"{victim} deleted")

    # Move a spare input onto a logic net
    victim = pick("nor2_1")
    logic = next(net for net, members in sorted(nets.items())
                 if any(pin == "Y" and masters.get(inst, "").startswith("NAND2") and inst not in spare_names
                        for inst, pin in members) and len(members) >= 3)
    layout = Layout(text)
    layout.remove_member(net_of[(victim, "A")], victim, "A")
    layout.add_member(logic, victim, "A")
    write("logic_input.def", layout, f"{victim} A moved to the logic net {logic}")

    # Move a spare flop onto a leaf behind a clock gate
    victim = pick("flop_1")
    gated = None
    for net, members in sorted(nets.items()):
        drivers = [inst for inst, pin in members if pin == "Y" and masters.get(inst, "").startswith("BUF")]
        if not drivers or not all(pin == "CLK" for inst, pin in members if inst != drivers[0]):
            continue
        upper = nets.get(net_of.get((drivers[0], "A")), [])
        if any(pin == "GCLK" for inst, pin in upper):
            gated = net
            break
    if gated is None:
        sys.exit("FAIL: no buffered leaf behind a clock gate found")
    layout = Layout(text)
    layout.remove_member(net_of[(victim, "CLK")], victim, "CLK")
    layout.add_member(gated, victim, "CLK")
    write("gated_clock.def", layout, f"{victim} CLK moved to the gated leaf {gated}")

    # Load a spare output with a logic input
    victim = pick("inv_0")
    if (victim, "Y") in net_of and len(nets[net_of[(victim, "Y")]]) > 1:
        sys.exit(f"FAIL: {victim} Y is already loaded")
    source = next(net for net, members in sorted(nets.items())
                  if any(pin == "Y" and masters.get(inst, "").startswith("INV") and inst not in spare_names
                         for inst, pin in members) and len(members) >= 3)
    load = next((inst, pin) for inst, pin in nets[source] if pin != "Y" and inst != "PIN")
    layout = Layout(text)
    layout.remove_member(source, *load)
    layout.add_net(f"{victim}_load", [(victim, "Y"), load])
    write("loaded_output.def", layout, f"{victim} Y drives {load[0]} {load[1]}, taken from {source}")

    # Put a spare flop into a chain
    if args.chains:
        data = json.load(open(args.chains))
        victim = pick("flop_1")
        chain = next(item for item in data["chains"] if item["index"] == 0)
        chain["flops"].append(victim)
        chain["length"] += 1
        path = os.path.join(args.out, "spare_in_chain.json")
        json.dump(data, open(path, "w"))
        print(f"wrote {path}: {victim} at the end of chain 0")
    if not args.changes:
        return

    # Stitch an unused spare flop in behind a used one, in the chain list and the layout
    used_flops = sorted(changes["chains"].items())
    if not used_flops or not args.chains:
        sys.exit(f"FAIL: {args.changes} places no spare flop in a chain, or no chain list is given")
    used, (index, position) = used_flops[0]
    victim = pick("flop_1")
    data = json.load(open(args.chains))
    chain = next(item for item in data["chains"] if item["index"] == index)
    if chain["flops"][position] != used:
        sys.exit(f"FAIL: {used} is not at position {position} of chain {index} in {args.chains}")
    chain["flops"].insert(position + 1, victim)
    chain["length"] += 1
    path = os.path.join(args.out, "unused_flop_in_chain.json")
    json.dump(data, open(path, "w"))
    print(f"wrote {path}: {victim} behind {used} in chain {index}")
    layout = Layout(text)
    for pin in ("SI", "SE"):
        net = net_of[(used, "QN" if pin == "SI" else "SE")]
        layout.remove_member(net_of[(victim, pin)], victim, pin)
        layout.add_member(net, victim, pin)
    write("unused_flop_stitched.def", layout, f"{victim} SI on the QN net of {used}, SE on its scan enable")

    # Move the output of a used spare gate off its listed net
    victim, pin, net = next((inst, pin, move["new"]) for (inst, pin), move in sorted(changes["pins"].items())
                            if inst in changes["spares"] and inst not in changes["chains"]
                            and move["old"] is None and move["new"])
    layout = Layout(text)
    layout.remove_member(net, victim, pin)
    layout.add_net(f"{victim}_{pin}_moved", [(victim, pin)])
    write("unlisted_output.def", layout, f"{victim} {pin} taken off {net} onto a net of its own")

    # Change lists that must not be taken: a wrong chain place, an unreadable line, an unknown cell, a gate in a chain, a spare named twice
    lines = open(args.changes).read().split("\n")

    def write_list(name, lines, what):
        path = os.path.join(args.out, name)
        open(path, "w").write("\n".join(lines))
        print(f"wrote {path}: {what}")

    chain_line = next(number for number, line in enumerate(lines) if line.startswith("chain "))
    fields = lines[chain_line].split()
    moved = lines[:chain_line] + [f"chain {fields[1]} {fields[2]} {int(fields[3]) + 1}"] + lines[chain_line + 1:]
    write_list("changes_wrong_position.txt", moved, f"{fields[1]} listed one place further along chain {fields[2]}")
    write_list("changes_unreadable.txt", lines + [f"pin {victim} {pin}"], "a pin line without its nets")
    write_list("changes_unknown_cell.txt", lines + ["spare spare_c99r99_nand2_0 a cell that is not in the layout"],
               "a spare line for a cell that does not exist")
    write_list("changes_gate_in_chain.txt", lines + [f"chain {victim} {fields[2]} 1"], f"a chain line for the gate {victim}")
    spare_line = next(line for line in lines if line.startswith("spare "))
    write_list("changes_spare_twice.txt", lines + [spare_line], f"the spare line of {spare_line.split()[1]} twice")


if __name__ == "__main__":
    main()
