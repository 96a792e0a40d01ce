import argparse
import gzip
import random
import re
import sys

# The hold levels of the two FIFO sides that the fix extends, and the NoC side hold of the
# drain FIFO that its new register samples, as functions of the handshake registers.
# Each side is (FIFO, side, own reset, peer reset or None).
HOLDS = {
    "fill_core_hold": ("u_fill_fifo", "rd", "core", None),
    "drain_core_hold": ("u_drain_fifo", "wr", "core", None),
    "drain_noc_hold": ("u_drain_fifo", "rd", "noc", "core_reset_noc_seen_n"),
}
RESET_PORTS = {"core": ("u_core_reset", "core_rst_n"), "noc": ("u_noc_reset", "noc_rst_n")}
PASS_CELLS = ("INV", "BUF", "HB")


def liberty_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                sequential.add(name)
                continue
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', body):
                expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions.setdefault(name, {})[pin] = compile(expression.strip(), name, "eval")
    return functions, sequential


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    body = text[text.index(");") + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--words", type=int, default=64, help="random 64-bit words a net")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    functions, sequential = liberty_functions(args.liberty)
    instances = read_netlist(args.netlist)
    width = 64 * args.words
    mask = (1 << width) - 1
    generator = random.Random(7)

    # SIGNATURES
    # Register outputs, ports and macro outputs take random words, and every gate's output is
    # its function of its inputs' words.
    driver = {}
    signature = {"1'b0": 0, "1'b1": mask}
    for name, (cell, pins) in instances.items():
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = (name, pin)
            elif cell in sequential and pin in ("Q", "QN", "GCLK"):
                signature[net] = generator.getrandbits(width)
        if cell.startswith("TIEHI"):
            signature[pins["H"]] = mask
        elif cell.startswith("TIELO"):
            signature[pins["L"]] = 0

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in signature:
                stack.pop()
                continue
            if current not in driver:
                signature[current] = generator.getrandbits(width)
                stack.pop()
                continue
            name, pin = driver[current]
            cell, pins = instances[name]
            inputs = [net for input_pin, net in pins.items() if input_pin not in functions[cell]]
            missing = [net for net in inputs if net not in signature]
            if missing:
                stack.extend(missing)
                continue
            environment = {input_pin: signature[net] for input_pin, net in pins.items() if input_pin not in functions[cell]}
            signature[current] = eval(functions[cell][pin], {}, environment) & mask
            stack.pop()
        return signature[net]

    def register(prefix):
        found = [name for name in instances if name.startswith(prefix + "$")]
        if len(found) != 1:
            sys.exit(f"eco2_nets: {len(found)} registers named {prefix}")
        cell, pins = instances[found[0]]
        return found[0], (mask ^ value(pins["QN"])) if "QN" in pins else value(pins["Q"])

    def reset_level(domain):
        synchronizer, port = RESET_PORTS[domain]
        test_mode = value("test_mode")
        return (test_mode & value(port)) | (~test_mode & register(f"{synchronizer}.second")[1]) & mask

    for net in list(driver):
        value(net)

    # HOLD NETS
    # Each hold is found by its function. Its root is the one net of either polarity whose
    # driver is a logic gate, so that every copy of the level lies behind it.
    found = {}
    for key, (fifo, side, domain, peer) in HOLDS.items():
        hold = mask ^ reset_level(domain)
        if peer:
            hold |= mask ^ register(peer)[1]
        for term in ("owed", "request", "ack"):
            hold |= register(f"{fifo}.{side}_{term}")[1]
        for bit in (0, 1):
            hold |= register(f"{fifo}.u_{side}_handshake_sync.q[{bit}]")[1]
        true = sorted(net for net, word in signature.items() if word == hold and net in driver)
        inverted = sorted(net for net, word in signature.items() if word == mask ^ hold and net in driver)
        roots = [net for net in true + inverted
                 if not instances[driver[net][0]][0].startswith(PASS_CELLS)]
        if len(roots) != 1:
            sys.exit(f"eco2_nets: {key} has {len(roots)} roots among {true} and inverted {inverted}")
        found[key] = {"root": roots[0], "root_inverted": int(roots[0] in inverted), "true": true, "inverted": inverted}
        print(f"eco2_nets: {key} root {roots[0]} ({'inverted' if roots[0] in inverted else 'true'}), "
              f"{len(true)} true and {len(inverted)} inverted copies")

    with open(args.out, "w") as file:
        for key, nets in found.items():
            file.write(f"set eco_nets({key}) {{{nets['root']}}}\n")
            file.write(f"set eco_nets({key}_inverted) {nets['root_inverted']}\n")
            file.write(f"set eco_nets({key}_true) {{{' '.join(nets['true'])}}}\n")


if __name__ == "__main__":
    main()
