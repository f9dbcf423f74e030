#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain tracing and shift log checking
# ============================================================================

import argparse
import json
import re
import sys

from scan_netlist import port_bits, read_modules

# ----------------------------------------------------------------------------
# Cells that a chain passes through
# ----------------------------------------------------------------------------
# Cell name prefix, input pin, output pin, shift cycles, inversion
PASS_CELLS = [
    ("sg13g2_sdf",      "SCD", "Q", 1, False),
    ("sg13g2_buf_",     "A",   "X", 0, False),
    ("sg13g2_dlygate",  "A",   "X", 0, False),
    ("sg13g2_inv_",     "A",   "Y", 0, True),
    ("sg13g2_dllrq_",   "D",   "Q", 0, False),
]


def pass_cell(master):
    for prefix, input_pin, output_pin, cycles, inverted in PASS_CELLS:
        if master.startswith(prefix):
            return input_pin, output_pin, cycles, inverted
    return None


def chain_number(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
def trace_module(module, blocks):
    """Follow every scan_in bit of module to an output port.

    blocks maps a macro name to its own traced chains, keyed by input port bit.
    """
    loads = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            for position, net in enumerate(bits):
                loads.setdefault(net, []).append((instance, pin, position))
    for left, right in module.assigns:
        loads.setdefault(right, []).append((None, left, 0))

    # Functional outputs can hang on a chain, so only scan_out ends one
    outputs = set(port_bits(module, "scan_out")) if "scan_out" in module.directions else set()

    def next_stage(net):
        """Scan loads reached from net through buffers and inverters."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", net, 0, inverted, None))
            for instance, pin, position in loads.get(net, []):
                if instance is None:
                    pending.append((pin, inverted))
                    continue
                if instance.master in blocks:
                    macro = blocks[instance.master]
                    pin_bit = macro["ports"][pin][position]
                    chain = macro["chains"].get(pin_bit)
                    if chain is None or chain["sink"] is None:
                        continue
                    out_pin, out_position = macro["bit_to_pin"][chain["sink"]]
                    out_net = instance.pins[out_pin][out_position]
                    found.append(("block", out_net, chain["length"], inverted != chain["inverted"],
                                  f"{instance.name}/{pin_bit}"))
                    continue
                cell = pass_cell(instance.master)
                if cell is None or pin != cell[0]:
                    continue
                out_net = instance.pins.get(cell[1], [None])[0]
                if cell[2] == 0:
                    if out_net is not None:
                        pending.append((out_net, inverted != cell[3]))
                    continue
                found.append(("flop", out_net, cell[2], inverted, instance.name))
        return found

    scan_flops = [instance.name for instance in module.instances if instance.master.startswith("sg13g2_sdf")]
    in_chain = {}
    chains = {}
    for source in port_bits(module, "scan_in") if "scan_in" in module.directions else []:
        chain = {"source": source, "sink": None, "length": 0, "inverted": False,
                 "flops": [], "blocks": [], "error": None}
        net = source
        last = source
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                found = "no scan load" if not stages else f"{len(stages)} scan loads"
                chain["error"] = f"{found} after {last} (position {chain['length']})"
                break
            kind, net, cycles, inverted, name = stages[0]
            last = name
            chain["length"] += cycles
            chain["inverted"] ^= inverted
            if kind == "port":
                chain["sink"] = net
                break
            if name in in_chain:
                chain["error"] = f"{name} is reached again (position {chain['length']})"
                break
            in_chain[name] = source
            if kind == "block":
                chain["blocks"].append([name, cycles])
                continue
            chain["flops"].append(name)
            if net is None:
                chain["error"] = f"{name} has no Q net"
                break
        if chain["error"] is None and chain["sink"] != source.replace("scan_in", "scan_out"):
            chain["error"] = f"ends at {chain['sink']}"
        chains[source] = chain

    missing = [name for name in scan_flops if name not in in_chain]
    plain_flops = sum(1 for instance in module.instances if instance.master.startswith("sg13g2_df"))
    return {"chains": chains, "scan_flops": len(scan_flops), "plain_flops": plain_flops, "missing": missing}


def traced_block(module, blocks):
    result = trace_module(module, blocks)
    result["ports"] = {name: port_bits(module, name) for name in module.directions}
    result["bit_to_pin"] = {}
    for name, bits in result["ports"].items():
        for position, bit in enumerate(bits):
            result["bit_to_pin"][bit] = (name, position)
    return result


def command_trace(arguments):
    blocks = {}
    for entry in arguments.block:
        name, _, path = entry.partition("=")
        modules = read_modules(path)
        blocks[name] = traced_block(modules[name], blocks)
    modules = read_modules(arguments.netlist)
    top = modules[arguments.top]
    result = traced_block(top, blocks)

    block_flops = 0
    plain_flops = result["plain_flops"]
    for instance in top.instances:
        if instance.master in blocks:
            block_flops += blocks[instance.master]["scan_flops"]
            plain_flops += blocks[instance.master]["plain_flops"]
    report = {
        "design": arguments.top,
        "scan_flops": result["scan_flops"] + block_flops,
        "plain_flops": plain_flops,
        "missing": result["missing"] + [f"{name}: {len(block['missing'])} flops"
                                        for name, block in blocks.items() if block["missing"]],
        "chains": [],
    }
    for source, chain in sorted(result["chains"].items(), key=lambda item: chain_number(item[0])):
        report["chains"].append({
            "number": chain_number(source),
            "length": chain["length"],
            "inverted": chain["inverted"],
            "sink": chain["sink"],
            "own_flops": len(chain["flops"]),
            "blocks": chain["blocks"],
            "error": chain["error"],
            "middle": chain["flops"][len(chain["flops"]) // 2] if chain["flops"] else None,
        })
    with open(arguments.output, "w") as handle:
        json.dump(report, handle, indent=1)
    if arguments.harness:
        write_harness(top, arguments.harness)
    for chain in report["chains"]:
        print(f"TRACE chain {chain['number']:2d} length {chain['length']:5d}"
              f"{' inverted' if chain['inverted'] else ''}"
              f"{' error: ' + chain['error'] if chain['error'] else ''}")
    print(f"TRACE scan flops {report['scan_flops']}, outside every chain {len(report['missing'])},"
          f" flops without scan {plain_flops}")
    return 0


# ----------------------------------------------------------------------------
# Testbench connections
# ----------------------------------------------------------------------------
# Both clocks run in phase at the shift period, the resets are held off and
# every functional input is held low.
HELD_INPUTS = {"clk": "clock", "cfg_clk": "clock", "rst_n": "1'b1", "cfg_rst_n": "1'b1",
               "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in"}


def write_harness(module, path):
    connections = []
    other = 0
    for name in module.ports:
        width = len(port_bits(module, name))
        if module.directions[name] == "input":
            value = HELD_INPUTS.get(name, f"{width}'d0")
            connections.append(f"    .{name}({value})")
        elif name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
        else:
            connections.append(f"    .{name}(other_outputs[{other + width - 1}:{other}])")
            other += width
    chains = len(port_bits(module, "scan_in"))
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from the {module.name} netlist\n")
        handle.write(f"localparam integer CHAINS = {chains};\n")
        handle.write(f"localparam integer OTHER_BITS = {other};\n")
        handle.write("reg  [CHAINS-1:0]     scan_in;\n")
        handle.write("wire [CHAINS-1:0]     scan_out;\n")
        handle.write("wire [OTHER_BITS-1:0] other_outputs;\n\n")
        handle.write(f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n")


# ----------------------------------------------------------------------------
# Shift log check
# ----------------------------------------------------------------------------
def command_check(arguments):
    with open(arguments.trace) as handle:
        trace = json.load(handle)
    chains = trace["chains"]
    count = len(chains)
    if not chains:
        print("SCAN FAIL no scan_in port in the netlist")
        return 1

    # Log lines: cycle, scan_in bits, scan_out bits (chain 0 last)
    inputs, outputs, other_unknown = [], [], []
    with open(arguments.log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 5 or fields[0] != "SHIFT":
                continue
            inputs.append(fields[2][::-1])
            outputs.append(fields[3][::-1])
            if fields[4] != "0":
                other_unknown.append((int(fields[1]), int(fields[4])))
    cycles = len(outputs)

    failures = []
    total = 0
    for chain in chains:
        number = chain["number"]
        length = chain["length"]
        total += length
        stream_in = [bits[number] for bits in inputs]
        stream_out = [bits[number] for bits in outputs]
        flip = {"0": "1", "1": "0"} if chain["inverted"] else {"0": "0", "1": "1"}

        # Output against the input one traced length earlier
        problem = None
        checked = 0
        if length + arguments.margin > cycles:
            problem = f"only {cycles} cycles for {length} flops"
        else:
            for cycle in range(length, cycles):
                seen = stream_out[cycle]
                if seen not in "01":
                    problem = f"scan_out[{number}] is {seen} in cycle {cycle}"
                    break
                if seen != flip[stream_in[cycle - length]]:
                    problem = f"scan_out[{number}] differs from scan_in[{number}] of cycle {cycle - length}"
                    break
                checked += 1

        # Measured length: the first delay from which the output follows the input
        measured = None
        for delay in range(1, cycles - arguments.margin + 1):
            if all(stream_out[cycle] == flip.get(stream_in[cycle - delay], "?") for cycle in range(delay, cycles)):
                measured = delay
                break
        if problem is None and measured != length:
            problem = f"measured length {measured}"
        if chain["error"]:
            problem = f"trace {chain['error']}" + (f", {problem}" if problem else "")

        parts = ", ".join(f"{name} {flops}" for name, flops in chain["blocks"])
        print(f"CHAIN {number:2d} traced {length:5d} measured {measured if measured is not None else '-':>5}"
              f" checked {checked:5d} {'FAIL ' + problem if problem else 'ok'}"
              f"{'  (' + parts + ')' if parts else ''}")
        if problem:
            failures.append(f"chain {number}")

    if total != trace["scan_flops"]:
        failures.append(f"chains hold {total} of {trace['scan_flops']} scan flops")
    if trace["plain_flops"]:
        failures.append(f"{trace['plain_flops']} flops without scan")
    if trace["missing"]:
        failures.append(f"{len(trace['missing'])} scan flops outside every chain")
    longest = max(chain["length"] for chain in chains)
    late_unknown = [entry for entry in other_unknown if entry[0] >= longest]
    if late_unknown:
        failures.append(f"{late_unknown[-1][1]} other outputs unknown after every chain is full")
    print(f"SCAN chains {count}, scan flops {trace['scan_flops']}, in chains {total}, cycles {cycles}")
    if failures:
        print("SCAN FAIL " + "; ".join(failures))
        return 1
    print("SCAN PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--block", action="append", default=[], help="NAME=netlist of a hardened block")
    trace.add_argument("--output", required=True)
    trace.add_argument("--harness", help="testbench include with the design's connections")
    check = commands.add_parser("check")
    check.add_argument("--trace", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--margin", type=int, default=256)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
