#!/usr/bin/env python3
# Scan chain checks and shift testbench
import argparse
import random
import re
import sys

CLOCK_PORTS = {"clk_core", "clk_half", "pclk", "clk_thru"}
HIGH_PORTS = {"rst_core_n", "rst_apb_n"}
TEST_PINS = ("test_mode", "scan_en")

# The tester raises the test pins before the first shift edge and lowers them
# after the last: shift, offset in ns from the start of that shift (5 ns
# before its rising edge), pin, value.
DEFAULT_TEST_PINS = [(0, -4.0, "test_mode", 1), (0, -3.0, "scan_en", 1),
                     ("end", 1.0, "scan_en", 0), ("end", 2.0, "test_mode", 0)]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\))?", re.M)


def stop(message):
    sys.exit(f"scan_shift: FAIL, {message}")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:2] != ["bit", "domain"]:
        stop(f"{path} is not a chain table")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 7 or not fields[0].isdigit():
            stop(f"unparsed line in {path}: {line}")
        bit, domain, flops, inversions, end, first, last = fields
        chains[int(bit)] = {"domain": domain, "flops": int(flops), "inversions": int(inversions),
                            "end": end, "first": first, "last": last}
    if not chains:
        stop(f"no chains in {path}")
    return chains


def read_report(path):
    report = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:3] != ["port", "domain", "flops"]:
        stop(f"{path} is not a scan chain report")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            stop(f"unparsed line in {path}: {line}")
        report[int(fields[0])] = {"domain": fields[1], "flops": int(fields[2]), "first": fields[3], "last": fields[4]}
    if not report:
        stop(f"no chains in {path}")
    return report


def read_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        stop(f"no module {top} in {netlist}")
    ports = []
    for declaration in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", match.group(2), re.M):
        width = int(declaration.group(3)) - int(declaration.group(4)) + 1 if declaration.group(2) else 1
        for name in declaration.group(5).split(","):
            ports.append((declaration.group(1), name.strip(), width))
    if not ports:
        stop(f"no ports found on {top}")
    return ports


def instances(netlist):
    with open(netlist) as handle:
        text = handle.read()
    found = {}
    for master, name, empty in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign") or empty:
            continue
        found[name] = master
    return found


def read_test_pins(path):
    changes = []
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4 or fields[2] not in TEST_PINS or fields[3] not in ("0", "1") or \
                    not (fields[0].isdigit() or fields[0] == "end"):
                stop(f"unparsed line in {path}: {line.strip()}")
            try:
                offset = float(fields[1])
            except ValueError:
                stop(f"unparsed line in {path}: {line.strip()}")
            changes.append((fields[0] if fields[0] == "end" else int(fields[0]), offset, fields[2], int(fields[3])))
    if not changes:
        stop(f"no test pin changes in {path}")
    return changes


def test_pin_steps(changes, cycles):
    """Delays and assignments in time order, from the bench's shift timing."""
    timed = []
    for shift, offset, pin, value in changes:
        start = 5.0 + 10.0 * (cycles if shift == "end" else shift)
        at = round(start + offset, 2)
        if at < 0:
            stop(f"test pin change of {pin} before time 0")
        timed.append((at, pin, value))
    timed.sort(key=lambda change: change[0])
    steps = []
    now = 0.0
    for at, pin, value in timed:
        delay = f"#{at - now:.2f} " if at > now else ""
        steps.append(f"    {delay}{pin} = 1'b{value};")
        now = at
    return steps


def pattern_for(chain, length, cycles, seed):
    # alternating, random, sparse ones, sparse zeros, pairs, then random to flush
    generator = random.Random(seed * 1000 + chain)
    bits = []
    for cycle in range(cycles):
        if cycle < 64:
            bits.append((cycle + chain) % 2)
        elif cycle < 64 + length:
            bits.append(generator.getrandbits(1))
        elif cycle < 64 + length + 400:
            bits.append(int((cycle - chain) % 97 == 0))
        elif cycle < 64 + length + 800:
            bits.append(int((cycle + chain) % 89 != 0))
        elif cycle < 64 + length + 900:
            bits.append((cycle // 2) % 2)
        else:
            bits.append(generator.getrandbits(1))
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the netlist that is simulated")
    parser.add_argument("--reference-netlist", help="the netlist written from the traced database")
    parser.add_argument("--chains", required=True, help="chain table traced in the database")
    parser.add_argument("--report", required=True, help="the flow's scan_chains.rpt")
    parser.add_argument("--block-chains", help="chain table of the partition inside the top")
    parser.add_argument("--block-report", help="scan_chains.rpt of the partition")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--partition-chains", type=int, default=0,
                        help="chains a partition, so that top chain N runs through u_port{N//K} chain N%%K")
    parser.add_argument("--domain", action="append", default=[], help="BIT=CLOCK, a chain's required domain")
    parser.add_argument("--limit", type=int, default=2000)
    parser.add_argument("--two-state", action="store_true", help="write the bench for a two-state simulator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--test-pins", help="changes of test_mode and scan_en, one a line: SHIFT OFFSET_NS PIN VALUE")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    report = read_report(arguments.report)
    block_chains = read_chains(arguments.block_chains) if arguments.block_chains else {}
    block_report = read_report(arguments.block_report) if arguments.block_report else {}
    required_domains = {}
    for entry in arguments.domain:
        bit, clock = entry.split("=")
        required_domains[int(bit)] = clock
    faults = 0

    # check that the simulated netlist holds the traced database's cells
    if arguments.reference_netlist:
        simulated = instances(arguments.netlist)
        traced = instances(arguments.reference_netlist)
        differ = sorted(name for name in set(simulated) | set(traced) if simulated.get(name) != traced.get(name))
        print(f"scan_shift: {len(simulated)} cell instances in {arguments.netlist}, {len(traced)} in the database, "
              f"{len(differ)} differ")
        if differ:
            for name in differ[:5]:
                print(f"scan_shift: {name}: {simulated.get(name, 'absent')} simulated, {traced.get(name, 'absent')} traced")
            stop("the netlist does not match the database")

    # Join the partition's chains into the top's chains that pass through a
    # partition, and check each chain against the flow's report.
    for bit, chain in sorted(chains.items()):
        parts = chain["domain"].split("+")
        domains = [part for part in parts if not part.startswith("block:")]
        passes = [entry for part in parts if part.startswith("block:") for entry in part[len("block:"):].split(",")]
        expected = report.get(bit)
        problems = []
        if passes and arguments.partition_chains:
            wanted = f"u_port{bit // arguments.partition_chains}/{bit % arguments.partition_chains}"
            if passes != [wanted]:
                problems.append(f"passes {','.join(passes)}, not {wanted}")
        elif arguments.partition_chains and bit < arguments.partitions * arguments.partition_chains:
            problems.append("passes no partition")
        for entry in passes:
            block_bit = int(entry.split("/")[1])
            inner = block_chains.get(block_bit)
            expected = block_report.get(block_bit)
            if inner is None or expected is None:
                problems.append(f"partition chain {block_bit} has no traced or reported entry")
                continue
            chain["flops"] += inner["flops"]
            chain["inversions"] += inner["inversions"]
            chain["first"], chain["last"] = inner["first"], inner["last"]
            domains += inner["domain"].split("+")
        chain["domain"] = "+".join(sorted(set(domains))) or "none"
        if expected is None:
            problems.append("not in the report")
        else:
            if chain["flops"] != expected["flops"]:
                problems.append(f"{chain['flops']} flops traced, report {expected['flops']}")
            if chain["domain"] != expected["domain"]:
                problems.append(f"domain {chain['domain']}, report {expected['domain']}")
            if (chain["first"], chain["last"]) != (expected["first"], expected["last"]):
                problems.append(f"ends {chain['first']} {chain['last']}, report {expected['first']} {expected['last']}")
        if len(set(domains)) != 1:
            problems.append("more than one clock domain")
        if bit in required_domains and chain["domain"] != required_domains[bit]:
            problems.append(f"domain {chain['domain']}, required {required_domains[bit]}")
        if chain["flops"] > arguments.limit:
            problems.append(f"{chain['flops']} flops above the limit of {arguments.limit}")
        if chain["flops"] == 0:
            problems.append("no flops")
        faults += bool(problems)
        status = "FAIL, " + "; ".join(problems) if problems else "pass"
        print(f"scan_shift: chain {bit:2d} {chain['domain']:<9} {chain['flops']:5d} flops "
              f"(limit {arguments.limit}), {chain['inversions']} inversions: {status}")
    for bit in sorted(set(report) - set(chains)):
        print(f"scan_shift: report chain {bit} was not traced")
        faults += 1

    # check the scan ports
    ports = read_ports(arguments.netlist, arguments.top)
    widths = {name: width for _, name, width in ports}
    width = widths.get("scan_in", 0)
    if width == 0 or widths.get("scan_out") != width:
        stop("scan_in and scan_out are missing or differ in width")
    if set(chains) != set(range(width)):
        print(f"scan_shift: {len(chains)} chains traced for {width} scan ports")
        faults += 1
    for direction, name, _ in ports:
        if direction == "input" and "clk" in name and name not in CLOCK_PORTS:
            print(f"scan_shift: clock input {name} has no shift clock")
            faults += 1
    if faults:
        stop(f"{faults} chain checks failed")

    # write the patterns
    longest = max(chain["flops"] for chain in chains.values())
    cycles = 64 + longest + 900 + longest + 64
    patterns = {bit: pattern_for(bit, longest, cycles, arguments.seed) for bit in range(width)}
    with open(f"{arguments.out}/pattern.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[bit][cycle]) for bit in reversed(range(width))) + "\n")

    # Hold the resets released, drive the test pins from their schedule, run
    # every clock as the shift clock and hold every other input low.
    connections = []
    declarations = []
    for direction, name, port_width in ports:
        vector = f"[{port_width - 1}:0] " if port_width > 1 else ""
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "output":
            declarations.append(f"  wire {vector}{name};")
            connections.append(f"    .{name}({name})")
        elif name in CLOCK_PORTS:
            connections.append(f"    .{name}(shift_clock)")
        elif name in TEST_PINS:
            connections.append(f"    .{name}({name})")
        elif name in HIGH_PORTS:
            connections.append(f"    .{name}(1'b1)")
        else:
            connections.append(f"    .{name}({port_width}'d0)")
    missing = [pin for pin in TEST_PINS if pin not in widths]
    if missing:
        stop(f"{arguments.top} has no {' or '.join(missing)} pin")
    changes = read_test_pins(arguments.test_pins) if arguments.test_pins else DEFAULT_TEST_PINS
    pin_steps = "\n".join(test_pin_steps(changes, cycles))
    lengths = "\n".join(f"    length[{bit}] = {chains[bit]['flops']};" for bit in range(width))
    parities = "".join(str(chains[bit]["inversions"] % 2) for bit in reversed(range(width)))

    # A two-state simulator starts every flop at a random value, so the
    # first known output cannot show the length there.
    if arguments.two_state:
        length_check = "compared[i] == 0"
        summary = '"scan_shift: chain %0d: %0d shifts, %0d flops traced, %0d of %0d bits wrong", i, CYCLES, length[i]'
    else:
        length_check = "first_known[i] != length[i] || compared[i] == 0"
        summary = ('"scan_shift: chain %0d: %0d shifts, %0d flops traced, first known output after %0d shifts, '
                   '%0d of %0d bits wrong", i, CYCLES, length[i], first_known[i]')
    bench = f"""// Generated by scripts/scan_shift_bench.py for {arguments.top}
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int WIDTH = {width};
  localparam int CYCLES = {cycles};
  localparam logic [WIDTH-1:0] PARITY = {width}'b{parities};

  reg              shift_clock;
  reg  [WIDTH-1:0] scan_in;
  wire [WIDTH-1:0] scan_out;
  reg  [WIDTH-1:0] pattern [CYCLES];
  integer          length [WIDTH];
  integer          first_known [WIDTH];
  integer          compared [WIDTH];
  integer          wrong [WIDTH];
  integer          failures;
  reg              test_mode;
  reg              scan_en;
  reg              pins_done;
{chr(10).join(declarations)}

  {arguments.top} dut (
{("," + chr(10)).join(connections)}
  );

  // drive the test pins
  initial begin
    pins_done = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
{pin_steps}
    pins_done = 1;
  end

  // The flow gives the paths from scan_en and test_mode a setup multicycle
  // of 7 clk_core periods (6,223 ps) from the launching edge, and the same
  // 6,223 ps as a maximum delay to pclk and clk_thru. Its hold multicycle of
  // 6 moves the hold check back to the launching edge, with a minimum input
  // delay of 0. So every change must come at least 6,223 ps before the next
  // rising edge of any shift clock, and strictly after the edge before it.
  // A change in the time step of an edge is taken as a hold violation, since
  // nothing in this netlist delays the pin past the edge.
  localparam realtime SETUP_NS = 6.223;
  realtime last_edge = -1.0;
  realtime change_time = -1.0;
  realtime previous_change = -1.0;
  realtime setup_change;
  realtime setup_margin = 1.0e9;
  realtime hold_margin = 1.0e9;
  integer  pin_changes = 0;
  integer  pin_faults = 0;

  task automatic hold_fault();
    pin_faults = pin_faults + 1;
    hold_margin = 0.0;
    $display("scan_shift: ERROR, test pins (test_mode %b, scan_en %b) changed with the clock edge at %0.2f ns, inside the hold window",
             test_mode, scan_en, $realtime);
  endtask

  // keep the change before the latest, for an edge in the latest change's time step
  always @(test_mode or scan_en) begin
    pin_changes = pin_changes + 1;
    if ($realtime != change_time) begin
      previous_change = change_time;
      change_time = $realtime;
    end
    if (last_edge >= 0.0 && $realtime == last_edge)
      hold_fault();
    else if (last_edge >= 0.0 && $realtime - last_edge < hold_margin)
      hold_margin = $realtime - last_edge;
  end

  always @(posedge shift_clock) begin
    setup_change = change_time;
    if (change_time == $realtime) begin
      hold_fault();
      setup_change = previous_change;
    end
    if (setup_change > last_edge) begin
      if ($realtime - setup_change < setup_margin)
        setup_margin = $realtime - setup_change;
      if ($realtime - setup_change < SETUP_NS) begin
        pin_faults = pin_faults + 1;
        $display("scan_shift: ERROR, test pins changed at %0.2f ns, %0.3f ns before the clock edge at %0.2f ns, under the 6.223 ns of the multicycle",
                 setup_change, $realtime - setup_change, $realtime);
      end
    end
    last_edge = $realtime;
  end

  initial begin
    $readmemb("{arguments.out}/pattern.mem", pattern);
{lengths}
    for (int i = 0; i < WIDTH; i++) begin
      first_known[i] = -1;
      compared[i] = 0;
      wrong[i] = 0;
    end
    shift_clock = 0;
    scan_in = '0;
    #5;

    // Shift at 10 ns and compare each output with the bit that went in
    // its chain length earlier, inverted once a flop.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #5 shift_clock = 1;
      #4;
      for (int i = 0; i < WIDTH; i++) begin
        if (first_known[i] < 0 && (scan_out[i] === 1'b0 || scan_out[i] === 1'b1))
          first_known[i] = cycle + 1;
        if (cycle + 1 >= length[i]) begin
          compared[i] = compared[i] + 1;
          if (scan_out[i] !== (pattern[cycle + 1 - length[i]][i] ^ PARITY[i])) begin
            if (wrong[i] < 3)
              $display("scan_shift: chain %0d shift %0d: out %b, expected %b", i, cycle + 1, scan_out[i],
                       pattern[cycle + 1 - length[i]][i] ^ PARITY[i]);
            wrong[i] = wrong[i] + 1;
          end
        end
      end
      #1 shift_clock = 0;
      if ((cycle + 1) % 500 == 0)
        $display("scan_shift: %0d of %0d shifts at %0t", cycle + 1, CYCLES, $time);
    end

    failures = 0;
    for (int i = 0; i < WIDTH; i++) begin
      $display({summary}, wrong[i], compared[i]);
      if (wrong[i] != 0 || {length_check})
        failures = failures + 1;
    end

    // report the test pins once their last change is made
    wait (pins_done);
    #1;
    $display("scan_shift: test pins: %0d changes, nearest %0.3f ns before a clock edge and %0.3f ns after one, %0d faults",
             pin_changes, setup_margin, hold_margin, pin_faults);
    if (pin_changes == 0)
      pin_faults = pin_faults + 1;
    if (failures == 0 && pin_faults == 0)
      $display("scan_shift: PASS, %0d chains", WIDTH);
    else
      $display("scan_shift: FAIL, %0d of %0d chains, %0d test pin faults", failures, WIDTH, pin_faults);
    $finish;
  end

endmodule
"""
    with open(f"{arguments.out}/scan_shift_tb.sv", "w") as handle:
        handle.write(bench)
    print(f"scan_shift: testbench of {cycles} shift cycles written for {width} chains, longest {longest}")


if __name__ == "__main__":
    main()
