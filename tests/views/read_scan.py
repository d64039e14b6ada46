"""Reads the scan chain view against the netlist view: each chain is traced
from its scan_in port through buffers, inverters and test_mode gates to the
SI pins and the scan_out port, as a test team's tool would read the netlist.

    read_scan.py SCAN_TABLE NETLIST
"""
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[().,;=\[\]:{}]")
RING_MUX = re.compile(r"^u_clock_mux_ring\.")


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Instances with their cell and pin nets, and the assigns."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    instances = {}
    assigns = []
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token != ";":
            continue
        words, statement = statement, []
        head = words[0]
        if head in ("module", "endmodule", "input", "output", "inout", "wire"):
            continue
        if head == "assign":
            assigns.append((name_of(words[1]), name_of(words[3])))
            continue
        if len(words) < 3 or words[2] != "(":
            continue
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == "." and words[index + 2] == "(":
                net = name_of(words[index + 3]) if words[index + 3] != ")" else None
                pins[words[index + 1]] = net
                index += 4
            else:
                index += 1
        instances[name_of(words[1])] = (words[0], pins)
    return instances, assigns


def main():
    table_path, netlist_path = sys.argv[1], sys.argv[2]
    instances, assigns = read_netlist(netlist_path)
    loads = defaultdict(list)
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in ("Y", "QN", "Q", "GCLK") or pin.startswith("rd_out"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for target, source in assigns:
        loads[source].append(("assign", target))

    def root_port(net, seen=0):
        """Port at the head of a net, through buffers."""
        while net in driver and seen < 64:
            name, _ = driver[net]
            cell, pins = instances[name]
            if not re.match(r"(BUF|HB)", cell):
                return None
            net = pins.get("A")
            seen += 1
        return net

    def clock_of(net):
        for _ in range(64):
            if net == "clk":
                return "clk"
            if net not in driver:
                return None
            name, _ = driver[net]
            cell, pins = instances[name]
            if RING_MUX.match(name):
                return "ring_clk"
            if cell.startswith("ICG"):
                net = pins.get("CLK")
            elif re.match(r"(BUF|INV|CKINV|HB)", cell):
                net = pins.get("A")
            else:
                return None
        return None

    def next_stops(start, port):
        """SI pins and the port reached from a net, with their inversions."""
        stops = []
        queue = [(start, 0)]
        seen = {start}
        while queue:
            net, inversions = queue.pop(0)
            for name, pin in loads.get(net, []):
                if name == "assign":
                    if pin == port:
                        stops.append(("port", port, inversions))
                    continue
                cell, pins = instances[name]
                if cell.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", name, inversions))
                    continue
                if re.match(r"(BUF|HB|DLY)", cell) and pin == "A":
                    step, out = 0, pins.get("Y")
                elif re.match(r"(INV|CKINV)", cell) and pin == "A":
                    step, out = 1, pins.get("Y")
                elif cell.startswith("AND2") and pin in ("A", "B"):
                    other = pins.get("B" if pin == "A" else "A")
                    if root_port(other) != "test_mode":
                        continue
                    step, out = 0, pins.get("Y")
                else:
                    continue
                if out is None:
                    continue
                if out == port:
                    stops.append(("port", port, inversions + step))
                elif out not in seen:
                    seen.add(out)
                    queue.append((out, inversions + step))
        return stops

    # table
    rows = defaultdict(list)
    for line in open(table_path):
        if line.startswith("#") or line.startswith("chain\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            print(f"FAIL  scan_ports        unreadable row: {line.strip()[:120]}")
            return 1
        rows[int(fields[0])].append(fields)

    port_faults = []
    order_faults = []
    flops = 0
    chains = sorted(rows)
    if chains != list(range(len(chains))) or not chains:
        port_faults.append(f"chains numbered {chains[:3]}..{chains[-3:]}")
    for chain in chains:
        in_port, out_port = f"scan_in[{chain}]", f"scan_out[{chain}]"
        table = rows[chain]
        if any(row[1] != in_port or row[2] != out_port for row in table):
            port_faults.append(f"chain {chain} names other ports than {in_port} and {out_port}")
        if any(int(row[3]) != len(table) - 1 for row in table):
            port_faults.append(f"chain {chain}: length {table[0][3]} against {len(table) - 1} rows")
        traced = []
        net, inversions = in_port, 0
        while True:
            stops = next_stops(net, out_port)
            if len(stops) != 1:
                order_faults.append(f"chain {chain} forks or breaks after {len(traced)} flops in the netlist")
                break
            kind, name, step = stops[0]
            inversions += step
            if kind == "port":
                traced.append((out_port, "-", "yes" if inversions % 2 else "no"))
                break
            cell, pins = instances[name]
            traced.append((name, clock_of(pins.get("CLK")), "yes" if inversions % 2 else "no"))
            inversions += 1
            net = pins.get("QN")
        if len(traced) != len(table):
            port_faults.append(f"chain {chain}: {len(traced) - 1} flops in the netlist, {len(table) - 1} in the table")
        for position, (row, found) in enumerate(zip(table, traced)):
            if int(row[4]) != position:
                order_faults.append(f"chain {chain} row {position} gives position {row[4]}")
                break
            if (row[5], row[6], row[7]) != found:
                order_faults.append(f"chain {chain} position {position}: table {row[5]} {row[6]} {row[7]}, netlist {' '.join(map(str, found))}")
                break
        flops += len(traced) - 1

    if port_faults:
        print(f"FAIL  scan_ports        {len(port_faults)} faults, first: {port_faults[0]}")
    else:
        lengths = [len(rows[chain]) - 1 for chain in chains]
        print(f"PASS  scan_ports        {len(chains)} chains from scan_in to scan_out of {min(lengths)} to {max(lengths)} flops, as in the netlist")
    if order_faults:
        print(f"FAIL  scan_order        {len(order_faults)} faults, first: {order_faults[0]}")
    else:
        print(f"PASS  scan_order        {flops} flops in the netlist's shift order, with their clocks and polarity")
    return 1 if port_faults or order_faults else 0


if __name__ == "__main__":
    sys.exit(main())
