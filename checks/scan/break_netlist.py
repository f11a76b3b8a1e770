import argparse
import re
import sys
from pathlib import Path

from netlist import Design, display, read_netlist
from scan_check import Level, arguments, load_interfaces


def statement(text, name):
    written = re.escape(name + " " if name.startswith("\\") else name)
    match = re.search(r"\n\s*\S+\s+" + written + r"\s*\(", text)
    if match is None:
        sys.exit(f"no instance {display(name)} in the netlist")
    end = text.index(");", match.end()) + 2
    return match.start(), end


def connect(text, start, end, pin, value):
    body = text[start:end]
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", body)
    if count != 1:
        sys.exit(f"pin {pin} not found once in {text[start:end].split('(')[0].split()[-1]}")
    return text[:start] + body + text[end:]


def pin_text(text, start, end, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if match is None:
        sys.exit(f"pin {pin} not found")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="ctc_tile")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--break-chain", type=int, help="feed the middle flop of this chain from its data input")
    change.add_argument("--close-gate", help="tie the enables of this clock gate low")
    options = parser.parse_args()
    text = Path(options.netlist).read_text()
    module = next(module for module in read_netlist(options.netlist) if module.name == options.design)

    if options.break_chain is not None:
        check_options = arguments(["--design", options.design, "--netlist", options.netlist, "--work", ".",
                                   "--kit", options.kit])
        level = Level(Design(module, load_interfaces(check_options, {})), {}, check_options)
        chain = level.trace(options.break_chain)
        if chain.errors or not chain.flops:
            sys.exit(f"chain {options.break_chain} does not trace in the good netlist")
        flop = module.instances[chain.flops[len(chain.flops) // 2]]
        start, end = statement(text, flop.name)
        text = connect(text, start, end, "SI", pin_text(text, start, end, "D"))
        print(f"{display(flop.name)}, flop {len(chain.flops) // 2 + 1} of chain {chain.index}, takes its scan input "
              f"from its data input")
    else:
        gates = [instance for instance in module.instances if display(instance.name) == options.close_gate]
        if len(gates) != 1:
            sys.exit(f"no instance {options.close_gate} in the netlist")
        for pin in ("ENA", "SE"):
            start, end = statement(text, gates[0].name)
            text = connect(text, start, end, pin, "1'b0")
        print(f"{options.close_gate} has its enable and test enable tied low")

    Path(options.out).write_text(text)


if __name__ == "__main__":
    main()
