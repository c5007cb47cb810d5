import argparse
import re
import sys

CHAINS = 8
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)


class TraceError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


# NETLIST
# Returns the instances as {name: (cell, {pin: net})} and the aliases that
# assign statements make between nets.
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # Escaped names may hold any character but white space, so each is
    # swapped for a token before the statements are split.
    escaped = []

    def hide(match):
        escaped.append(match.group(0)[1:])
        return " @%d " % (len(escaped) - 1)

    text = re.sub(r"\\\S+", hide, text)

    def show(token):
        token = token.strip()
        if re.fullmatch(r"@\d+", token):
            return escaped[int(token[1:])]
        bit = re.fullmatch(r"@(\d+)\s*(\[\d+\])", token)
        if bit:
            return escaped[int(bit.group(1))] + bit.group(2)
        return re.sub(r"\s+", "", token)

    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        raise TraceError("%s holds %d modules, expected one flat module" % (path, len(modules)))
    body = text.split("endmodule")[0]

    instances = {}
    aliases = []
    keywords = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in keywords:
            continue
        if head == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            if not match:
                raise TraceError("unparsed assign: %s" % statement[:80])
            aliases.append((show(match.group(1)), show(match.group(2))))
            continue
        match = re.fullmatch(r"(\S+)\s+(\S+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise TraceError("unparsed statement: %s" % statement[:80])
        cell, name, ports = show(match.group(1)), show(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", ports):
            if net.strip():
                pins[pin] = show(net)
        if not pins and ports.strip():
            raise TraceError("instance %s has unparsed pins" % name)
        instances[name] = (cell, pins)
    return instances, aliases


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for first, second in aliases:
            self.parent[self.find(first)] = self.find(second)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def is_scan_flop(cell):
    return cell.startswith("SDF")


# TRACE
# Returns (object, kind, inversions) for every scan input and scan port that
# a net reaches through buffers and inverters.
def scan_loads(net, inversions, loads, outputs, ports, depth=0):
    if depth > 32:
        raise TraceError("buffer chain deeper than 32 on %s" % net)
    found = []
    for name, cell, pin in loads.get(net, []):
        if pin == "SI" and is_scan_flop(cell):
            found.append((name, "SI", inversions))
        elif pin == "A" and cell.startswith(BUFFERS + INVERTERS):
            output = outputs.get((name, "Y"))
            if output is not None:
                step = 1 if cell.startswith(INVERTERS) else 0
                found.extend(scan_loads(output, inversions + step, loads, outputs, ports, depth + 1))
    for port in ports.get(net, []):
        found.append((port, "port", inversions))
    return found


def trace(instances, aliases):
    nets = Nets(aliases)
    loads = {}
    outputs = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            net = nets.find(net)
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                outputs[(name, pin)] = net
            else:
                loads.setdefault(net, []).append((name, cell, pin))

    ports = {}
    for k in range(CHAINS):
        ports.setdefault(nets.find("scan_out[%d]" % k), []).append("scan_out[%d]" % k)

    chains = []
    on_chain = {}
    for k in range(CHAINS):
        net = nets.find("scan_in[%d]" % k)
        inversions = 0
        chain = []
        source = "scan_in[%d]" % k
        while True:
            found = scan_loads(net, inversions, loads, outputs, ports)
            if len(found) != 1:
                raise TraceError("chain %d: %s reaches %d scan inputs or ports, not one" % (k, source, len(found)))
            target, kind, inversions = found[0]
            if kind == "port":
                if target != "scan_out[%d]" % k:
                    raise TraceError("chain %d ends on %s" % (k, target))
                break
            if target in on_chain:
                raise TraceError("chain %d meets %s a second time" % (k, target))
            on_chain[target] = k
            chain.append((target, inversions % 2))
            net = outputs.get((target, "QN"))
            if net is None:
                raise TraceError("chain %d: %s has no QN net" % (k, target))
            inversions += 1
            source = target
        if not chain:
            raise TraceError("chain %d holds no flop" % k)
        chains.append((chain, inversions % 2))

    # Every scan flop must sit on a chain
    missing = [name for name, (cell, _) in instances.items() if is_scan_flop(cell) and name not in on_chain]
    if missing:
        raise TraceError("%d scan flops are on no chain, for example %s" % (len(missing), " ".join(missing[:3])))
    return chains


# CHAIN REPORT
def read_report(path):
    chains = {}
    flops = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    section = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[:3] == ["chain", "length", "parity"]:
            section = "chains"
            continue
        if fields[:4] == ["chain", "position", "inversion", "flop"]:
            section = "flops"
            continue
        if section == "chains" and len(fields) == 5 and fields[2] in ("true", "invert"):
            chains[int(fields[0])] = (int(fields[1]), 1 if fields[2] == "invert" else 0)
        elif section == "flops" and len(fields) == 4:
            flops.setdefault(int(fields[0]), []).append((int(fields[1]), fields[3].replace("\\", ""), int(fields[2])))
        else:
            raise TraceError("%s: unparsed line: %s" % (path, line))
    if sorted(chains) != list(range(CHAINS)) or sorted(flops) != list(range(CHAINS)):
        raise TraceError("%s does not list chains 0 to %d" % (path, CHAINS - 1))
    return chains, flops


def compare(chains, path):
    reported, flops = read_report(path)
    for k, (chain, parity) in enumerate(chains):
        length, reported_parity = reported[k]
        if length != len(chain):
            raise TraceError("chain %d has %d flops in the netlist, %d in %s" % (k, len(chain), length, path))
        if reported_parity != parity:
            raise TraceError("chain %d parity is %d in the netlist, %d in %s" % (k, parity, reported_parity, path))
        rows = sorted(flops[k])
        if [row[0] for row in rows] != list(range(length)):
            raise TraceError("%s: chain %d positions are not 0 to %d" % (path, k, length - 1))
        for position, ((name, inversion), (_, reported_name, reported_inversion)) in enumerate(zip(chain, rows)):
            if name != reported_name:
                raise TraceError("chain %d position %d is %s in the netlist, %s in %s" % (k, position, name, reported_name, path))
            if inversion != reported_inversion:
                raise TraceError("chain %d position %d inversion is %d in the netlist, %d in %s" % (k, position, inversion, reported_inversion, path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    try:
        instances, aliases = read_netlist(arguments.netlist)
        chains = trace(instances, aliases)
        if arguments.report:
            compare(chains, arguments.report)
    except (TraceError, OSError, ValueError) as error:
        print(error)
        return 1

    lengths = [len(chain) for chain, _ in chains]
    with open(arguments.include, "w") as handle:
        handle.write("localparam [%d:0] CHAIN_LENGTHS = {%s};\n" % (16 * CHAINS - 1, ", ".join("16'd%d" % length for length in reversed(lengths))))
        handle.write("localparam [%d:0] CHAIN_PARITIES = %d'b%s;\n" % (CHAINS - 1, CHAINS, "".join(str(parity) for _, parity in reversed(chains))))
        handle.write("localparam integer LONGEST_CHAIN = %d;\n" % max(lengths))
    print("lengths %s, parities %s" % (" ".join(map(str, lengths)), "".join(str(parity) for _, parity in chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
