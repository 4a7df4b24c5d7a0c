#!/usr/bin/env python3
import os
import re
import sys

from netlist_reader import Netlist, NetlistError, read_switched, reference

FLOP = re.compile(r"^sg13g2_s?df(rbp|rbpq|bbp)_\d+$")
STATE = re.compile(r"^sg13g2_(s?df(rbp|rbpq|bbp)|dl(hq|hr|hrq|lr|lrq)|s?lgcp)_\d+$")
CLAMP = re.compile(r"(^|\.)u_clamp_\w+\.")
SPARE_AND2 = re.compile(r"^spare_\w+_and2$")
AND2 = re.compile(r"^sg13g2_and2_\d+$")
AND_CELL = re.compile(r"^sg13g2_n?and[234]_\d+$")
AND_OR_CELL = re.compile(r"^sg13g2_a\d+oi?_\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
NO_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna)")
FIRST_LIMIT = 5

# Storage of the kit's SRAM models: inner instance, arrays and read registers
SRAM_MODELS = {
    "RM_IHPSG13_1P_": ("i_SRAM_1P_behavioral_bm_bist", ["memory"], ["dr_r"]),
    "RM_IHPSG13_2P_": ("i_SRAM_2P_behavioral_bm_bist", ["mem_arr"], ["dr_a_r", "dr_b_r"]),
}
SRAM_WORDS = re.compile(r"^RM_IHPSG13_[12]P_(\d+)x\d+_")


def stop(message):
    print(f"clamp_probes: FAIL {message}")
    sys.exit(1)


def write_vector(output, name, nets, vectors):
    output.write(f"assign {name} = {{\n")
    output.write(",\n".join(f"  dut.{reference(net, vectors)}" for net in reversed(nets)))
    output.write("\n};\n\n")


def write_names(output, function, nets):
    output.write(f"function automatic string {function}(int index);\n  case (index)\n")
    for bit, net in enumerate(nets):
        output.write(f'    {bit}: return "{net}";\n')
    output.write('    default: return "?";\n  endcase\nendfunction\n\n')


# BAD INPUT
# Copy of the netlist with the enable of one clamp tied high, for the check that the simulation fails.

def tie_high(netlist_path, instance, master, pins, output_path):
    with open(netlist_path) as source:
        text = source.read()
    head = re.compile(r"\n\s*" + master + r"\s+" + re.escape(reference(instance, set())) + r"\s*\(")
    starts = [match.end() for match in head.finditer(text)]
    if len(starts) != 1:
        stop(f"{len(starts)} cells named {instance} in {netlist_path}")
    end = text.index(";", starts[0])
    connections = text[starts[0]:end]
    for pin in pins:
        connections, count = re.subn(r"\." + pin + r"\(\s*[^)]*\)", f".{pin}(1'b1)", connections)
        if count != 1:
            stop(f"cannot find the pin {pin} of {instance}")
    with open(output_path, "w") as output:
        output.write(text[:starts[0]] + connections + text[end:])


def bypass(netlist_path, clamp, output_path):
    tie_high(netlist_path, clamp, r"sg13g2_and2_\d+", ["B"], output_path)
    print(f"clamp_probes: PASS, {output_path} has the enable of {clamp} tied high")


# The gate that masks a clamped status bit is found from the clamp, whose output it takes, through
# buffers. The inputs that share the clamp output's AND term are tied high.
def bypass_mask(netlist_path, clamp, output_path):
    try:
        netlist = Netlist(netlist_path)
    except (OSError, NetlistError) as error:
        stop(str(error))
    if clamp not in netlist.cells:
        stop(f"no clamp {clamp} in {netlist_path}")
    net = netlist.pin_net(clamp, "X")
    loads = netlist.loads.get(net, [])
    while len(loads) == 1 and BUFFER.match(netlist.master(loads[0][0])):
        net = netlist.pin_net(loads[0][0], "X")
        loads = netlist.loads.get(net, [])
    if len(loads) != 1:
        stop(f"the output of {clamp} has {len(loads)} loads, expected the mask alone")
    mask, pin = loads[0]
    master = netlist.master(mask)
    inputs = [name for name, direction in netlist.directions[master].items() if direction == "input"]
    if AND_CELL.match(master):
        partners = [name for name in inputs if name != pin]
    elif AND_OR_CELL.match(master):
        partners = [name for name in inputs if name != pin and name[0] == pin[0]]
    else:
        partners = []
    if not partners:
        stop(f"the output of {clamp} reaches {pin} of {mask} ({master}), which is not in an AND term")
    tie_high(netlist_path, mask, re.escape(master), partners, output_path)
    print(f"clamp_probes: PASS, {output_path} has {', '.join(partners)} of the mask {mask} ({master}) tied high, "
          f"beside {pin} from {clamp}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--bypass":
        bypass(*sys.argv[2:])
        return
    if len(sys.argv) == 5 and sys.argv[1] == "--bypass-mask":
        bypass_mask(*sys.argv[2:])
        return
    if len(sys.argv) != 4:
        stop("usage: clamp_probes.py NETLIST SWITCHED_CELLS OUTPUT_FOLDER, "
             "or clamp_probes.py --bypass NETLIST CLAMP OUTPUT_NETLIST, "
             "or clamp_probes.py --bypass-mask NETLIST CLAMP OUTPUT_NETLIST")
    netlist_path, switched_path, folder = sys.argv[1:]
    try:
        netlist = Netlist(netlist_path)
        switched = read_switched(switched_path)
    except (OSError, NetlistError) as error:
        stop(str(error))

    # SWITCHED OUTPUTS
    faults = []
    forced = set()
    for instance, pins in sorted(switched.items()):
        if instance not in netlist.cells:
            faults.append(f"{instance} of the switched list is not in the netlist")
            continue
        for pin in pins:
            if pin not in netlist.directions[netlist.master(instance)]:
                faults.append(f"{instance} has no output pin {pin}")
                continue
            net = netlist.pin_net(instance, pin)
            if net is not None:
                forced.add(net)
    forced = sorted(forced)

    # CROSSINGS
    # A switched net may reach the always-on domain only at a clamp, on one of its two inputs, since
    # repair may swap them. The other input must then be always-on.
    forced_set = set(forced)
    clamps = sorted(name for name in netlist.cells if CLAMP.search(name))
    clamp_inputs = []
    clamp_pins = set()
    unfed = []
    for clamp in clamps:
        pins = [pin for pin in ("A", "B") if netlist.pin_net(clamp, pin) in forced_set]
        if len(pins) == 1:
            clamp_inputs.append(netlist.pin_net(clamp, pins[0]))
            clamp_pins.add((clamp, pins[0]))
        elif pins:
            faults.append(f"both inputs of the clamp {clamp} come from the switched domain")
        else:
            unfed.append(clamp)

    # A spare AND2 of the always-on domain clamps a switched net when its other input is a net that
    # already enables a clamp of the netlist.
    enables = {netlist.pin_net(clamp, "B" if pin == "A" else "A") for clamp, pin in clamp_pins}
    spare_clamps = []
    for spare in sorted(name for name in netlist.cells if SPARE_AND2.match(name) and name not in switched):
        if not AND2.match(netlist.master(spare)):
            continue
        pins = [pin for pin in ("A", "B") if netlist.pin_net(spare, pin) in forced_set]
        if len(pins) == 1 and netlist.pin_net(spare, "B" if pins[0] == "A" else "A") in enables:
            clamp_inputs.append(netlist.pin_net(spare, pins[0]))
            clamp_pins.add((spare, pins[0]))
            spare_clamps.append(spare)
    crossings = []
    for net in forced:
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.master(instance)
            if instance in switched or NO_LOGIC.match(master) or (instance, pin) in clamp_pins:
                continue
            crossings.append(f"{net} reaches {pin} of the always-on {instance} ({master})")
        for port in netlist.net_ports.get(net, []):
            crossings.append(f"{net} drives the port {port}")

    # ALWAYS-ON REGISTERS
    aon_registers = sorted(netlist.pin_net(name, "Q") for name, (master, _) in netlist.cells.items()
                           if FLOP.match(master) and name not in switched)

    # SWITCHED STATE
    # Flops, latches and SRAMs of the switched domain, which lose their contents with the rail.
    state_cells = []
    memories = []
    for instance in sorted(switched):
        master = netlist.master(instance) if instance in netlist.cells else ""
        if STATE.match(master):
            state_cells.append(instance)
        elif master.startswith("RM_"):
            model = next((model for prefix, model in SRAM_MODELS.items() if master.startswith(prefix)), None)
            words = SRAM_WORDS.match(master)
            if model is None or words is None:
                faults.append(f"{instance} is of the SRAM {master}, whose model is not known")
                continue
            memories.append((instance, int(words.group(1)), model))
        elif re.match(r"^sg13g2_(s?df|dl[hl]|s?lgcp|sighold)", master):
            faults.append(f"{instance} ({master}) holds state that the simulation cannot clear")

    print(f"clamp_probes: {len(forced)} switched nets to force, {len(clamps)} clamps, "
          f"{len(aon_registers)} always-on registers, {len(state_cells)} switched flops and latches, "
          f"{len(memories)} switched SRAMs")
    if spare_clamps:
        print(f"clamp_probes: {len(spare_clamps)} spare AND2 cells clamp with a clamp enable "
              f"({', '.join(spare_clamps[:FIRST_LIMIT])})")
    if unfed:
        print(f"clamp_probes: {len(unfed)} clamps have no input from the switched domain "
              f"(first {', '.join(unfed[:FIRST_LIMIT])})")
    if crossings:
        faults += crossings[:FIRST_LIMIT]
        faults.append(f"{len(crossings)} switched nets reach the always-on domain outside a clamp")

    # OUTPUT
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "clamp_probes_pkg.sv"), "w") as package:
        package.write(f"// Generated by scripts/clamp_probes.py from {netlist_path}\n")
        package.write("`timescale 1ns / 1ps\n\npackage clamp_probes_pkg;\n\n")
        package.write(f"  localparam int FORCED_NET_COUNT = {len(forced)};\n")
        package.write(f"  localparam int CLAMP_INPUT_COUNT = {len(clamp_inputs)};\n")
        package.write(f"  localparam int AON_REGISTER_COUNT = {len(aon_registers)};\n")
        package.write(f"  localparam int SWITCHED_STATE_COUNT = {len(state_cells)};\n")
        package.write(f"  localparam int SWITCHED_SRAM_COUNT = {len(memories)};\n\n")
        package.write("endpackage\n")
    with open(os.path.join(folder, "clamp_probes.svh"), "w") as probes:
        probes.write(f"// Generated by scripts/clamp_probes.py from {netlist_path}\n")
        probes.write("task automatic force_switched();\n")
        for net in forced:
            probes.write(f"  force dut.{reference(net, netlist.vectors)} = 1'bx;\n")
        probes.write("endtask\n\n")
        probes.write("task automatic release_switched();\n")
        for net in forced:
            probes.write(f"  release dut.{reference(net, netlist.vectors)};\n")
        probes.write("endtask\n\n")

        # A change of the notifier sets a kit flop or latch unknown, as a timing violation does. A
        # force and release of its output would bring the old state back.
        probes.write("task automatic lose_switched_state();\n")
        for instance in state_cells:
            cell = f"dut.{reference(instance, set())}.notifier"
            probes.write(f"  {cell} = {cell} !== 1'b1;\n")
        for instance, words, (inner, arrays, registers) in memories:
            path = f"dut.{reference(instance, set())}.{inner}"
            for array in arrays:
                probes.write(f"  for (int i = 0; i < {words}; i++) {path}.{array}[i] = 'x;\n")
            for register in registers:
                probes.write(f"  {path}.{register} = 'x;\n")
        probes.write("endtask\n\n")
        write_vector(probes, "forced_nets", forced, netlist.vectors)
        write_vector(probes, "clamp_inputs", clamp_inputs, netlist.vectors)
        write_vector(probes, "aon_registers", aon_registers, netlist.vectors)
        write_names(probes, "clamp_input_name", clamp_inputs)
        write_names(probes, "aon_register_name", aon_registers)

    if faults:
        for fault in faults:
            print(f"clamp_probes:   {fault}")
        stop(f"{len(faults)} faults between the domains")
    print(f"clamp_probes: PASS, every switched net that reaches the always-on domain ends at one of "
          f"{len(clamp_inputs)} clamp inputs, written to {folder}")


if __name__ == "__main__":
    main()
