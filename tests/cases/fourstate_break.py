#!/usr/bin/env python3
# Broken copies of the converted top for the four-state check
import argparse
import re
import sys

# Each fault edits one module of the converted netlist and names the message
# that the four-state check must give for it.
FAULTS = {
    "clocks": ("qbm_clock_gen", "clk_qtr_out rose without clk_half_out",
               "the half gates open on the even counter phases, off the clk_qtr edges"),
    "admission": ("qbm_adm_broadcast", "admission update launched at cycle",
                  "the broadcast loads an update one clk_half cycle late"),
    "unknown": ("qbm_dequeue", "control output unknown",
                "deq_empty takes an unknown value after the release"),
}


def break_clocks(body):
    # replace the half enable phase[0] & (running | phase[1]) by ~phase[0]
    return re.subn(r"^(\s*assign _\d+_ = )phase\[0\] & _\d+_;", r"\1~phase[0];", body, flags=re.M)


def break_admission(body):
    # compare the toggle with a copy one clk_half cycle older
    body, count = re.subn(r"^(\s*assign _\d+_ = )update_toggle \^ seen_toggle;", r"\1seen_toggle ^ seen_late;",
                          body, flags=re.M)
    declared = re.search(r"^\s*reg seen_toggle;\n", body, re.M)
    if not declared:
        return body, 0
    late = "  reg seen_late;\n  always @(posedge clk_half)\n    seen_late <= seen_toggle;\n"
    return body[: declared.end()] + late + body[declared.end():], count


def break_unknown(body):
    # feed the register of deq_empty an unknown value out of reset
    register = re.search(r"^\s*deq_empty <= (_\d+_);", body, re.M)
    if not register:
        return body, 0
    return re.subn(rf"^(\s*assign {register.group(1)} = rst_n \? ).+( : 1'h0;)", r"\g<1>1'hx\2", body, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("broken", nargs="?")
    parser.add_argument("--message", action="store_true", help="print the message the check must give, and stop")
    arguments = parser.parse_args()
    module, message, description = FAULTS[arguments.fault]
    if arguments.message:
        print(message)
        return
    if not arguments.broken:
        parser.error("NETLIST and BROKEN are needed")

    with open(arguments.netlist) as handle:
        text = handle.read()
    match = re.search(rf"^module {module} .*?^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"fourstate_break: no module {module} in {arguments.netlist}")
    body, edits = globals()["break_" + arguments.fault](match.group(0))
    if edits != 1:
        sys.exit(f"fourstate_break: {edits} places found for the {arguments.fault} fault in {module}, expected exactly one")
    with open(arguments.broken, "w") as handle:
        handle.write(text[: match.start()] + body + text[match.end():])
    print(f"fourstate_break: {arguments.fault}: {description}")


if __name__ == "__main__":
    main()
