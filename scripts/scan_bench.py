#!/usr/bin/env python3
import argparse
import os
import re
import sys

SHIFT_NS = 40.0     # 25 MHz scan shift
WINDOW = 64         # bits compared at each scan output
SLACK = 64          # further shifts, to tell a longer chain from a broken one


def fail(text):
    print(f"FAIL inputs  {text}")
    print("scan shift: nothing could be simulated, so the check failed")
    sys.exit(1)


def read_chains(path, first=0):
    if not os.path.isfile(path):
        fail(f"no chain order file {path}")
    chains = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"chain (\d+) clock (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)", line)
            if found:
                index = int(found.group(1)) + first
                chains[index] = (found.group(2), int(found.group(5)))
    if not chains:
        fail(f"no chain in {path}")
    return chains


def read_ports(netlist, module):
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    with open(netlist) as file:
        text = file.read()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        fail(f"no module {module} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain order file of the level")
    parser.add_argument("--inner-chains", action="append", default=[],
                        help="FILE:FIRST, a partition's chain file and the index of its first scan port at this level")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE held through the run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    for entry in arguments.inner_chains:
        path, first = entry.rsplit(":", 1)
        chains.update(read_chains(path, int(first)))
    ports = read_ports(arguments.netlist, arguments.top)
    names = {name for _, _, name in ports}
    ties = dict(entry.split("=", 1) for entry in arguments.tie)
    for name in list(ties) + arguments.clock + ["scan_in", "scan_out"]:
        if name not in names:
            fail(f"{arguments.top} has no port {name}")
    width = {name: width for _, width, name in ports}
    scan_width = int(re.match(r"\[(\d+):0\]", width["scan_in"]).group(1)) + 1
    missing = sorted(set(range(scan_width)) - set(chains))
    if missing:
        fail(f"scan ports without a chain in the order files: {missing}")

    indices = sorted(chains)
    longest = max(length for _, length in chains.values())
    shifts = longest + WINDOW + SLACK

    lines = []
    emit = lines.append
    emit("`timescale 1ns/10ps")
    emit("module scan_shift_tb;")
    emit("")
    emit(f"  localparam int CHAINS = {scan_width};")
    emit(f"  localparam int SHIFTS = {shifts};")
    emit(f"  localparam int WINDOW = {WINDOW};")
    emit(f"  localparam int SEED = {arguments.seed};")
    emit("")
    emit("  // CHAINS AS THE ORDER FILES GIVE THEM")
    emit("  int length [CHAINS];")
    emit("  string clock_name [CHAINS];")
    emit("  initial begin")
    for index in indices:
        clock, length = chains[index]
        emit(f"    length[{index}] = {length};")
        emit(f"    clock_name[{index}] = \"{clock}\";")
    emit("  end")
    emit("")
    emit("  // PORTS")
    emit("  logic shift_clock = 1'b0;")
    connections = []
    for direction, port_width, name in ports:
        range_text = f"{port_width} " if port_width else ""
        if direction == "output":
            emit(f"  wire {range_text}{name};")
        elif name in arguments.clock:
            emit(f"  wire {name} = shift_clock;")
        else:
            emit(f"  logic {range_text}{name} = '{ties.get(name, '0')};")
        connections.append(f"    .{name}({name})")
    emit("")
    emit(f"  {arguments.top} dut (")
    emit(",\n".join(connections))
    emit("  );")
    emit("")
    emit(f"  always #({SHIFT_NS / 2:g}ns) shift_clock = ~shift_clock;")
    emit(BODY)
    emit("endmodule")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{len(indices)} chains, longest {longest}, {shifts} shifts: {arguments.output}")
    return 0


# Each falling edge reads every scan output and then applies the next pattern
# bit, so the bit applied at falling edge s must be read at falling edge
# s + length of its chain.
BODY = """
  bit pattern [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS + 1];

  initial begin
    int state;
    state = SEED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state = state * 1103515245 + 12345;
        pattern[chain][shift] = state[16];
      end
    end

    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain] = pattern[chain][shift];
      end
    end
    @(negedge shift_clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][SHIFTS] = scan_out[chain];
    end
    verdict();
    $finish;
  end

  function automatic int mismatches(int chain, int delay);
    int count = 0;
    for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
      if (seen[chain][bit_index + delay] !== pattern[chain][bit_index]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic verdict();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found;
      errors = mismatches(chain, length[chain]);
      if (errors == 0) begin
        $display("PASS chain %0d (%s): %0d bits out of scan_out[%0d] after exactly %0d shifts", chain,
                 clock_name[chain], WINDOW, chain, length[chain]);
        continue;
      end
      failures++;
      found = -1;
      for (int delay = 1; delay + WINDOW <= SHIFTS + 1; delay++) begin
        if (found < 0 && mismatches(chain, delay) == 0) begin
          found = delay;
        end
      end
      if (found >= 0) begin
        $display("FAIL chain %0d (%s): the pattern comes out after %0d shifts, the order file gives %0d", chain,
                 clock_name[chain], found, length[chain]);
      end else begin
        $display("FAIL chain %0d (%s): %0d of %0d bits wrong after %0d shifts, and no other delay fits", chain,
                 clock_name[chain], errors, WINDOW, length[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures != 0) begin
      $error("broken scan chains");
    end
  endtask
"""

if __name__ == "__main__":
    sys.exit(main())
