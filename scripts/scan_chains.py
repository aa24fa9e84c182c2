#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain order traced from a netlist and a DEF
# ============================================================================
"""Scan chains from their scan_in pads to their scan_out pads."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdf")

# Buffers, delay cells and inverters that the layout may put on a chain link
PASS_CELLS = {
    re.compile(r"^sg13g2_(buf|dlygate|dlyb)"): ("A", "X", False),
    re.compile(r"^sg13g2_inv_"): ("A", "Y", True),
}


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def plain(name):
    """Name without Verilog or DEF escapes, so that both views compare."""
    return name.replace("\\", "").strip()


def read_verilog(path):
    """Cells and pin connections of a flat structural netlist."""
    text = open(path).read()
    start = text.find("module ")
    if start < 0:
        raise ChainError(f"{path}: no module")
    body = text[start:text.find("endmodule", start)]
    cells = {}
    pins = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$",
                           re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in statement.finditer(body):
        kind, instance, ports = match.groups()
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instance = plain(instance)
        cells[instance] = kind
        for pin, net in connection.findall(ports):
            net = plain(net)
            if net:
                pins[(instance, pin)] = net
    if not cells:
        raise ChainError(f"{path}: no cell instances read")
    return cells, pins


def read_def(path):
    """Cells and pin connections of a DEF. A port net with a bond pad on
    it is a special net, so both net sections are read."""
    cells = {}
    pins = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            entry.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and entry[0] == "-":
                cells[plain(entry[1])] = entry[2]
            elif section in ("SPECIALNETS", "NETS") and entry[0] == "-":
                net = plain(entry[1])
                for index, word in enumerate(entry):
                    if word == "(" and index + 3 < len(entry) and entry[index + 3] == ")":
                        owner, pin = entry[index + 1], entry[index + 2]
                        if owner == "PIN":
                            pins[("PIN", plain(pin))] = net
                        else:
                            pins[(plain(owner), pin)] = net
            entry = []
    if not cells or not pins:
        raise ChainError(f"{path}: no COMPONENTS or NETS read")
    return cells, pins


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def pass_cell(kind):
    for pattern, role in PASS_CELLS.items():
        if pattern.match(kind):
            return role
    return None


def trace(cells, pins, chains, port_net):
    loads = {}
    for (instance, pin), net in pins.items():
        loads.setdefault(net, []).append((instance, pin))

    def pad_on(port, pad_pin):
        net = port_net(port)
        for instance, pin in loads.get(net, []):
            if pin == "pad" and instance in cells and (instance, pad_pin) in pins:
                return instance
        raise ChainError(f"port {port} reaches no pad with pin {pad_pin}")

    result = []
    for chain in range(chains):
        head = pad_on(f"scan_in[{chain}]", "p2c")
        tail = pad_on(f"scan_out[{chain}]", "c2p")
        net = pins[(head, "p2c")]
        order = []
        inverted = False
        seen = set()
        while True:
            # follow the net through buffers and inverters to the next stage
            frontier = [(net, inverted)]
            stages = []
            while frontier:
                current, parity = frontier.pop()
                for instance, pin in loads.get(current, []):
                    kind = cells.get(instance, "")
                    if SCAN_FLOP.match(kind) and pin == "SCD":
                        stages.append((instance, parity))
                    elif instance == tail and pin == "c2p":
                        stages.append((None, parity))
                    else:
                        role = pass_cell(kind)
                        if role and pin == role[0] and (instance, role[1]) in pins:
                            frontier.append((pins[(instance, role[1])], parity ^ role[2]))
            if len(stages) != 1:
                names = ", ".join(str(stage[0]) for stage in stages) or "nothing"
                raise ChainError(f"chain {chain}: net {net} after {len(order)} flops reaches {names}")
            instance, inverted = stages[0]
            if instance is None:
                break
            if instance in seen:
                raise ChainError(f"chain {chain}: loop at {instance}")
            seen.add(instance)
            order.append((instance, inverted))
            if (instance, "Q") not in pins:
                raise ChainError(f"chain {chain}: {instance} has no Q net")
            net = pins[(instance, "Q")]
        result.append({"chain": chain, "head": head, "tail": tail, "order": order,
                       "inverted_out": inverted})
    return result


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def write_report(path, chains):
    with open(path, "w") as handle:
        handle.write("# chain position inverted flop\n")
        for chain in chains:
            for position, (name, inverted) in enumerate(chain["order"]):
                handle.write(f"{chain['chain']} {position} {int(inverted)} {name}\n")


def write_include(path, chains, scope):
    """Lengths, inversions and Q taps of every chain, for the shift testbench."""
    longest = max(len(chain["order"]) for chain in chains)
    lengths = ", ".join(str(len(chain["order"])) for chain in chains)
    masks = []
    for chain in chains:
        mask = 0
        for position, (_, inverted) in enumerate(chain["order"]):
            mask |= int(inverted) << position
        masks.append(f"{longest}'h{mask:x}")
    tails = ", ".join(str(int(chain["inverted_out"])) for chain in chains)
    with open(path, "w") as handle:
        handle.write("// Written by scripts/scan_chains.py from the netlist under test\n")
        handle.write(f"localparam int CHAIN_LONGEST = {longest};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam logic [CHAIN_LONGEST-1:0] CHAIN_INVERTED [CHAINS] = '{{{', '.join(masks)}}};\n")
        handle.write(f"localparam bit CHAIN_OUT_INVERTED [CHAINS] = '{{{tails}}};\n")
        handle.write("logic [CHAIN_LONGEST-1:0] chain_q [CHAINS];\n")
        handle.write("always_comb begin\n")
        for chain in chains:
            number = chain["chain"]
            for position, (name, _) in enumerate(chain["order"]):
                handle.write(f"    chain_q[{number}][{position}] = {scope}.\\{name} .Q;\n")
        handle.write("end\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--chains", type=int, default=7)
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--scope", default="dut")
    options = parser.parse_args()

    try:
        cells, pins = read_verilog(options.netlist)
        chains = trace(cells, pins, options.chains, lambda port: port)
        flops = sorted(name for name, kind in cells.items() if SCAN_FLOP.match(kind))
        stitched = sorted(name for chain in chains for name, _ in chain["order"])
        if stitched != flops:
            missing = sorted(set(flops) - set(stitched))
            raise ChainError(f"{len(flops)} scan flops in the netlist, {len(stitched)} on chains; "
                             f"first left out: {missing[:3]}")

        if options.def_file:
            def_cells, def_pins = read_def(options.def_file)
            def_chains = trace(def_cells, def_pins, options.chains,
                               lambda port: def_pins[("PIN", port)])
            for ours, theirs in zip(chains, def_chains):
                netlist_order = [name for name, _ in ours["order"]]
                layout_order = [name for name, _ in theirs["order"]]
                if netlist_order != layout_order:
                    differ = next((index for index, pair in enumerate(zip(netlist_order, layout_order))
                                   if pair[0] != pair[1]), min(len(netlist_order), len(layout_order)))
                    raise ChainError(f"chain {ours['chain']}: the DEF and the netlist differ at "
                                     f"position {differ} ({len(layout_order)} and {len(netlist_order)} flops)")
    except (ChainError, OSError) as error:
        print(f"chains: FAIL, {error}")
        return 1

    write_report(options.report, chains)
    write_include(options.include, chains, options.scope)
    for chain in chains:
        order = chain["order"]
        inversions = sum(1 for _, inverted in order if inverted)
        print(f"chains: chain {chain['chain']} {len(order)} flops, {order[0][0]} to {order[-1][0]}"
              f"{', ' + str(inversions) + ' inverted' if inversions else ''}")
    source = "netlist and DEF agree" if options.def_file else "netlist only"
    print(f"chains: {len(flops)} flops in {len(chains)} chains of "
          f"{min(len(c['order']) for c in chains)} to {max(len(c['order']) for c in chains)}, {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
