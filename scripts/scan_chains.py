#!/usr/bin/env python3
import os
import re
import sys

from netlist_reader import Netlist, NetlistError, read_switched, reference

# Chains 0 to 15 are switched on clk, 16 is always-on on clk and 17 always-on on reg_clk.
EXPECTED = [("clk", "switched")] * 16 + [("clk", "always-on"), ("reg_clk", "always-on")]

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
PASSING = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTING = re.compile(r"^sg13g2_inv_")
CLAMP = re.compile(r"(^|\.)u_clamp_\w+\.")
SCAN_OUT_GATE = re.compile(r"^scan_out_gate_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
FIRST_LIMIT = 5


def stop(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


class Tracer:
    def __init__(self, netlist, switched):
        self.netlist = netlist
        self.switched = switched
        self.flops = sorted(name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master))
        self.roots = {}

    # FORWARD THROUGH BUFFERS
    # Repair puts buffers, delay cells and inverters into the links, and a switched chain leaves
    # through its clamp on either input, so these pass a link on. Every scan input and scan_out port
    # reached is returned with the parity of the inverters on the way.

    def reach(self, net, parity):
        inputs = []
        ports = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            ports += [(port, parity) for port in self.netlist.net_ports.get(net, []) if port.startswith("scan_out[")]
            for instance, pin in self.netlist.loads.get(net, []):
                master = self.netlist.master(instance)
                if pin == "SCD" and SCAN_FLOP.match(master):
                    inputs.append((instance, parity))
                elif pin == "A" and PASSING.match(master):
                    pending.append((self.netlist.pin_net(instance, "X"), parity))
                elif pin == "A" and INVERTING.match(master):
                    pending.append((self.netlist.pin_net(instance, "Y"), parity ^ 1))
                elif pin in ("A", "B") and CLAMP.search(instance) and master.startswith("sg13g2_and2"):
                    pending.append((self.netlist.pin_net(instance, "X"), parity))
                elif pin == "A" and SCAN_OUT_GATE.match(instance) and master.startswith("sg13g2_and2"):
                    pending.append((self.netlist.pin_net(instance, "X"), parity))
        return inputs, ports

    # BACK TO A PORT

    def root(self, net):
        """Port that drives a net through buffers, inverters and clock gates, with the inversion parity"""
        trail = []
        parity = 0
        result = None
        while result is None:
            if net in self.roots:
                result = self.roots[net]
                break
            trail.append((net, parity))
            drivers = self.netlist.drivers.get(net, [])
            if not drivers:
                ports = self.netlist.net_ports.get(net, [])
                result = (ports[0], 0) if ports else ("undriven", 0)
                break
            instance, pin = drivers[0]
            master = self.netlist.master(instance)
            if PASSING.match(master):
                net = self.netlist.pin_net(instance, "A")
            elif INVERTING.match(master):
                net = self.netlist.pin_net(instance, "A")
                parity ^= 1
            elif CLOCK_GATE.match(master):
                net = self.netlist.pin_net(instance, "CLK")
            else:
                result = (f"{master} {instance}", 0)
                break
            if net is None:
                result = ("undriven", 0)
                break
        name, tail = result
        for step, step_parity in trail:
            self.roots[step] = (name, tail ^ parity ^ step_parity)
        return self.roots[trail[0][0]] if trail else result

    def domain(self, instance):
        return "switched" if instance in self.switched else "always-on"

    # CHAINS

    def trace(self, index):
        """Flops of one chain from scan_in to scan_out, and the parity of the whole chain"""
        faults = []
        chain = []
        net = self.netlist.net(f"scan_in[{index}]")
        parity = 0
        visited = set()
        while True:
            inputs, ports = self.reach(net, parity)
            wrong = [port for port, _ in ports if port != f"scan_out[{index}]"]
            if wrong:
                faults.append(f"chain {index} reaches {', '.join(sorted(wrong))} after {len(chain)} flops")
                return chain, parity, faults
            if len(inputs) > 1:
                names = ", ".join(sorted(name for name, _ in inputs)[:FIRST_LIMIT])
                faults.append(f"chain {index} forks after {len(chain)} flops into {len(inputs)} scan inputs ({names})")
                return chain, parity, faults
            if inputs and ports:
                faults.append(f"chain {index} reaches its scan_out after {len(chain)} flops and goes on")
                return chain, parity, faults
            if ports:
                return chain, ports[0][1], faults
            if not inputs:
                last = chain[-1] if chain else f"scan_in[{index}]"
                faults.append(f"chain {index} is cut after {len(chain)} flops, at {last}")
                return chain, parity, faults
            flop, parity = inputs[0]
            if flop in visited:
                faults.append(f"chain {index} loops back to {flop}")
                return chain, parity, faults
            visited.add(flop)
            chain.append(flop)
            net = self.netlist.pin_net(flop, "Q")
            if net is None:
                faults.append(f"chain {index} ends at {flop}, whose Q is open")
                return chain, parity, faults

    def check_clocks(self, index, chain):
        faults = []
        expected = EXPECTED[index]
        kinds = {}
        for flop in chain:
            clock, parity = self.root(self.netlist.pin_net(flop, "CLK"))
            clock = f"inverted {clock}" if parity else clock
            kinds.setdefault((clock, self.domain(flop)), []).append(flop)
        for kind, flops in sorted(kinds.items()):
            if kind != expected:
                faults.append(f"chain {index} has {len(flops)} flops on {kind[0]} in the {kind[1]} domain, "
                              f"where {expected[0]} in the {expected[1]} domain is expected (first {flops[0]})")
        return faults

    def check_scan_enables(self):
        faults = []
        for name, (master, _) in sorted(self.netlist.cells.items()):
            if SCAN_FLOP.match(master) or CLOCK_GATE.match(master):
                net = self.netlist.pin_net(name, "SCE")
                source, parity = self.root(net) if net else ("open", 0)
                if (source, parity) != ("scan_en", 0):
                    faults.append(f"SCE of {name} comes from {source}" + (" inverted" if parity else ""))
        return faults


# OUTPUT
# A package with the lengths and parities, and an include file that assigns the reset pin nets
# of every flop to one vector below the testbench's design instance 'dut'.

def write_outputs(folder, source, lengths, parities, reset_nets, vectors):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "scan_chains_pkg.sv"), "w") as package:
        package.write(f"// Generated by scripts/scan_chains.py from {source}\n")
        package.write("`timescale 1ns / 1ps\n\npackage scan_chains_pkg;\n\n")
        package.write(f"  localparam int CHAIN_COUNT = {len(lengths)};\n")
        package.write(f"  localparam int CHAIN_LENGTH[CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam bit CHAIN_INVERTED[CHAIN_COUNT] = '{{{', '.join(map(str, parities))}}};\n")
        package.write(f"  localparam int RESET_NET_COUNT = {len(reset_nets)};\n\n")
        package.write("endpackage\n")
    with open(os.path.join(folder, "scan_probes.svh"), "w") as probes:
        probes.write(f"// Generated by scripts/scan_chains.py from {source}\n")
        probes.write("assign reset_nets = {\n")
        probes.write(",\n".join(f"  dut.{reference(net, vectors)}" for net in reversed(reset_nets)))
        probes.write("\n};\n\n")
        probes.write("function automatic string reset_net_name(int index);\n")
        probes.write("  case (index)\n")
        for bit, net in enumerate(reset_nets):
            probes.write(f'    {bit}: return "{net}";\n')
        probes.write('    default: return "?";\n  endcase\nendfunction\n')


def main():
    if len(sys.argv) != 4:
        stop("usage: scan_chains.py NETLIST SWITCHED_CELLS OUTPUT_FOLDER")
    netlist_path, switched_path, folder = sys.argv[1:]
    try:
        netlist = Netlist(netlist_path)
    except (OSError, NetlistError) as error:
        stop(str(error))
    try:
        switched = read_switched(switched_path)
    except OSError as error:
        stop(str(error))

    tracer = Tracer(netlist, switched)
    print(f"scan_chains: {len(tracer.flops)} scan flops, {len(switched)} switched instances")
    faults = []
    for index in range(len(EXPECTED)):
        if f"scan_in[{index}]" not in netlist.ports or f"scan_out[{index}]" not in netlist.ports:
            stop(f"the netlist has no scan_in[{index}] or scan_out[{index}]")

    # TRACE
    lengths = []
    parities = []
    in_chains = {}
    for index in range(len(EXPECTED)):
        chain, parity, chain_faults = tracer.trace(index)
        chain_faults += tracer.check_clocks(index, chain)
        for flop in chain:
            if flop in in_chains:
                chain_faults.append(f"{flop} is in chain {in_chains[flop]} and chain {index}")
            in_chains[flop] = index
        clock, domain = EXPECTED[index]
        state = "broken" if chain_faults else "complete"
        print(f"scan_chains: chain {index:2d}: {len(chain):5d} flops on {clock}, {domain}, "
              f"{'inverted' if parity else 'not inverted'}, {state}")
        lengths.append(len(chain))
        parities.append(parity)
        faults += chain_faults

    # LEFT OVER
    outside = [flop for flop in tracer.flops if flop not in in_chains]
    if outside:
        faults.append(f"{len(outside)} scan flops are in no chain (first {', '.join(outside[:FIRST_LIMIT])})")

    # SCAN ENABLE
    enable_faults = tracer.check_scan_enables()
    if enable_faults:
        faults += enable_faults[:FIRST_LIMIT]
        faults.append(f"{len(enable_faults)} scan flops and clock gates take SCE from elsewhere than scan_en")

    # RESET PINS
    reset_nets = sorted({netlist.pin_net(flop, "RESET_B") for flop in tracer.flops} - {None})
    reset_roots = {}
    for net in reset_nets:
        source, parity = tracer.root(net)
        source = "tie cells" if source.startswith("sg13g2_tie") else source
        reset_roots.setdefault(source + (" inverted" if parity else ""), []).append(net)
    for source, nets in sorted(reset_roots.items()):
        print(f"scan_chains: {len(nets)} reset pin nets come from {source}")

    write_outputs(folder, netlist_path, lengths, parities, reset_nets, netlist.vectors)
    if faults:
        for fault in faults:
            print(f"scan_chains:   {fault}")
        stop(f"{len(faults)} faults in the scan chains")
    print(f"scan_chains: PASS, 18 chains, {sum(lengths)} flops, longest {max(lengths)}, "
          f"written to {folder}")


if __name__ == "__main__":
    main()
