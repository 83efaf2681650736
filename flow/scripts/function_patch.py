#!/usr/bin/env python3
"""Functional patch for a routed database: next-state cones of chosen registers from a resynthesized netlist."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_shift  # noqa: E402

REGISTER = re.compile(r"sg13g2_(s?dfr\w+|dl\w+)$")


def odb_name(name):
    """Instance or net name as the database holds it."""
    name = name[1:] if name.startswith("\\") else name
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the mended RTL, from synthesis")
    parser.add_argument("--module", default="tsr_top")
    parser.add_argument("--out", required=True, help="patch for eco_function.tcl")
    parser.add_argument("registers", nargs="+", help="registers whose next state the mend changes, by instance name")
    arguments = parser.parse_args()

    module = scan_shift.read_netlists([arguments.netlist])[arguments.module]
    directions = scan_shift.model_directions(scan_shift.kit_models()[:2])

    # CONNECTIVITY
    alias = {}
    for lhs, rhs in module.assigns:
        for left, right in zip(lhs, rhs):
            alias[left] = right

    def resolve(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    instances = {}
    drivers = {}
    readers = {}
    for cell, name, pins in module.instances:
        pins = {pin: [resolve(bit) for bit in bits] for pin, bits in pins.items()}
        instances[name] = (cell, pins)
        for pin, bits in pins.items():
            direction = directions.get(cell, {}).get(pin)
            for bit in bits:
                if direction == "output":
                    drivers[bit] = (name, pin)
                else:
                    readers.setdefault(bit, []).append((name, pin))
    inputs = {bit for name, (direction, _, _) in module.ports.items() if direction == "input"
              for bit in module.bits(name)}

    # CONES
    # A cone runs back from the D pin to register outputs and ports. Its cells
    # are copied whole, buffers included, so that every net outside it gains
    # one load for each of its cells that reads it.
    cells = []
    internal = {}
    boundary = {}
    targets = []

    def reference(bit):
        if bit in internal:
            return f"net {internal[bit]}"
        if bit in boundary:
            if bit in drivers:
                near.add(odb_name(drivers[bit][0]))
            return boundary[bit]
        driver = drivers.get(bit)
        if driver is None:
            if bit in inputs:
                boundary[bit] = f"port {tcl_word(odb_name(bit))}"
                return boundary[bit]
            raise SystemExit(f"function_patch: {bit} has no driver and is no input port")
        cell, _ = instances[driver[0]]
        if REGISTER.match(cell) or cell not in directions:
            boundary[bit] = f"pin {tcl_word(odb_name(driver[0]))} {driver[1]} {tcl_word(odb_name(bit))}"
            near.add(odb_name(driver[0]))
            return boundary[bit]
        internal[bit] = len(internal)
        copy(driver[0])
        return f"net {internal[bit]}"

    copied = set()
    near = set()

    def copy(name):
        if name in copied:
            return
        copied.add(name)
        cell, pins = instances[name]
        if cell.startswith("sg13g2_tie"):
            raise SystemExit(f"function_patch: the cone holds the tie cell {name}")
        connections = []
        for pin, bits in pins.items():
            if len(bits) != 1:
                raise SystemExit(f"function_patch: {name}/{pin} is not one bit")
            bit = bits[0]
            if directions[cell].get(pin) == "output":
                if bit not in internal:
                    internal[bit] = len(internal)
                connections.append(f"{pin} {{net {internal[bit]}}}")
        for pin, bits in pins.items():
            if directions[cell].get(pin) != "output":
                connections.append(f"{pin} {{{reference(bits[0])}}}")
        cells.append(f"cell {tcl_word(odb_name(name))} {cell} {{{' '.join(connections)}}}")

    for register in arguments.registers:
        name = register if register.startswith("\\") or register in instances else "\\" + register
        if name not in instances:
            raise SystemExit(f"function_patch: no register {register} in {arguments.netlist}")
        cell, pins = instances[name]
        # Clock and reset pins of a register that the database may lack
        # come from registers that share the net in the netlist
        others = []
        for pin in ("CLK", "RESET_B", "SET_B"):
            if pin in pins:
                peers = [odb_name(peer) for peer, peer_pin in readers.get(pins[pin][0], [])
                         if peer_pin == pin and peer != name and REGISTER.match(instances[peer][0])]
                if not peers:
                    raise SystemExit(f"function_patch: no other register shares {name}/{pin}")
                others.append(f"{pin} {{{' '.join(tcl_word(peer) for peer in peers)}}}")
        near = set()
        next_state = reference(pins["D"][0])
        near.discard(odb_name(name))
        targets.append(f"register {tcl_word(odb_name(name))} {cell} {{{' '.join(others)}}} "
                       f"{{{next_state}}} {{{' '.join(tcl_word(inst) for inst in sorted(near))}}}")

    lines = [f"# Written by flow/scripts/function_patch.py from {arguments.netlist}",
             f"# registers: {' '.join(arguments.registers)}"]
    Path(arguments.out).write_text("\n".join(lines + cells + targets) + "\n")
    print(f"function_patch: {len(targets)} registers, {len(cells)} cells, {len(boundary)} nets outside the cones")


if __name__ == "__main__":
    main()
