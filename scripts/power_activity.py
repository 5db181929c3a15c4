#!/usr/bin/env python3
# ==========================================================================
# power_activity.py - clock gate duty and register load rates by phase
# ==========================================================================

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_netlist  # noqa: E402

PHASES = ("configuration", "fill", "search", "idle")
BANKS = 9
LANES = 3

# ==========================================================================
# Load conditions
# ==========================================================================

# Name, expression in the scope of sync_refiner, and cycles of stretch: a
# condition with stretch s counts as open in a cycle when the expression
# held in that cycle or in one of the s cycles before it.
CONDITIONS = []
for bank in range(BANKS):
    scope = "u_bank_array"
    CONDITIONS += [
        (f"{scope}.bank_address_load[{bank}]",
         f"{scope}.elem_hit[{bank}] | {scope}.rewrite_hit[{bank}] | {scope}.meta_hit[{bank}]"
         f" | {scope}.read_hit[{bank}]", 0),
        (f"{scope}.bank_write_load[{bank}]",
         f"{scope}.elem_hit[{bank}] | ({scope}.rewrite_hit[{bank}] & {scope}.rewrite_write)", 0),
        (f"{scope}.read_data_load[{bank}]", f"{scope}.gen_bank[{bank}].u_bank.read_pending", 0),
    ]
for entry in range(8):
    CONDITIONS.append((f"u_capture_writer.rescaled_load[{entry}]",
                       f"u_capture_writer.read_delay[3] & (u_capture_writer.arrival_count[2:0] == 3'd{entry})", 0))
CONDITIONS += [
    ("u_bank_array.prepare", "u_bank_array.prepare", 0),
    ("u_bank_array.meta_ring_load",
     "u_bank_array.prepare | (u_bank_array.turning & ~u_bank_array.turned) | (|u_bank_array.meta_delay[2])", 0),
    ("u_bank_array.run_load",
     "u_bank_array.read_start & u_bank_array.prepare_held & ~u_bank_array.reading & ~u_bank_array.lost", 0),
    ("u_bank_array.turned", "u_bank_array.turned", 0),
    ("u_bank_array.shift_ready", "u_bank_array.shift_ready", 0),
    ("u_bank_array.flag_event",
     "(|u_bank_array.identity_change) | u_bank_array.burst_switch | u_bank_array.block_valid", 0),
    ("u_bank_array.meta_line", "|u_bank_array.meta_hit", 3),
    ("u_bank_array.select_line", "|u_bank_array.read_hit", 3),
    ("u_bank_array.reading", "u_bank_array.reading", 0),
    ("u_bank_array.read_pipe",
     "u_bank_array.reading | u_bank_array.issue_valid | (|u_bank_array.stage_valid) | u_bank_array.stream_valid", 0),
    ("u_bank_array.rewrite_read_use", "u_capture_writer.read_delay[2]", 0),
    ("u_capture_writer.beat_accept", "fft_tvalid & fft_tready", 0),
    ("u_capture_writer.pbch", "u_capture_writer.pbch", 0),
    ("u_capture_writer.element", "u_capture_writer.element", 0),
    ("u_capture_writer.element_pending", "u_capture_writer.element_pending", 0),
    ("u_capture_writer.rewrite_port",
     "u_capture_writer.do_read | u_capture_writer.do_write | u_capture_writer.do_metadata", 0),
    ("u_capture_writer.rewrite_store", "u_capture_writer.do_write | u_capture_writer.do_metadata", 0),
    ("u_capture_writer.completes", "u_capture_writer.completes", 0),
    ("u_capture_writer.rewrite_busy", "u_capture_writer.rewrite_busy", 0),
    ("u_ramp_generator.engine",
     "u_ramp_generator.engine_busy | u_ramp_generator.load_valid | u_ramp_generator.product_valid", 0),
    ("u_ramp_generator.issue_valid", "u_bank_array.issue_valid", 1),
    ("u_ramp_generator.mark_valid", "u_ramp_generator.mark_valid", 0),
    ("u_gold.run_valid", "u_gold_common.run_valid", 1),
    ("u_decision_unit.judge_load", "u_decision_unit.best_last & ~u_decision_unit.overrun", 0),
    ("u_decision_unit.take", "u_decision_unit.take", 0),
    ("u_decision_unit.take_line",
     "u_decision_unit.acc_valid & (u_decision_unit.acc_pass_last | u_decision_unit.acc_step_last)", 9),
    ("u_ramp_generator.acc_line", "u_ramp_generator.mark_valid", 6),
    ("u_decision_unit.pass_valid", "u_decision_unit.pass_valid", 0),
    ("u_decision_unit.start_step", "u_decision_unit.start_step", 0),
    ("u_decision_unit.lanes_active", "u_decision_unit.lanes_active", 0),
    ("u_result_stream.output_load",
     "u_result_stream.load_output & ((u_result_stream.fill != 3'd0) | u_result_stream.record_push)", 0),
]
for lane in range(LANES):
    scope = f"gen_lane[{lane}].u_correlator_lane"
    CONDITIONS += [
        (f"{scope}.open", f"{scope}.lanes_active & ~{scope}.idle_gate", 0),
        (f"{scope}.phase_valid", f"{scope}.phase_valid", 0),
        (f"{scope}.slot_term_load", f"{scope}.phase_valid & {scope}.phase_slot_first", 0),
        (f"{scope}.candidate_load",
         f"{scope}.step_abort | ({scope}.mark_valid & {scope}.mark_pass_last) | u_decision_unit.start_step", 2),
        (f"{scope}.sweep", f"{scope}.snapshot | (|{scope}.sweep)", 0),
        (f"{scope}.greater_load", f"|{scope}.sweep[3:0]", 0),
        (f"{scope}.metric_load", f"|{scope}.sweep[4:1]", 0),
        (f"{scope}.rank_load",
         f"{scope}.rank_first | ({scope}.rank_live & ({scope}.even_beats | {scope}.odd_beats))", 0),
    ]


# ==========================================================================
# Monitor
# ==========================================================================

def register_signals(netlist, cells, tree):
    """Groups of registers by RTL name, each with its elements and widths."""
    widths = defaultdict(lambda: defaultdict(int))
    domain = {}
    gate_of = defaultdict(set)
    for name in tree.sinks:
        if not cells[netlist.instances[name].cell].flop:
            continue
        group, element, bit = power_netlist.register_place(power_netlist.rtl_register_name(netlist, name))
        widths[group][element] = max(widths[group][element], bit + 1)
        domain[group] = tree.root[name]
        gate_of[group].add((tree.gate[name] or tree.root[name]).replace(".u_cell", ""))
    signals = []
    for index, (group, elements) in enumerate(sorted(widths.items())):
        for element, width in sorted(elements.items(), key=lambda item: -1 if item[0] is None else item[0]):
            if group in power_netlist.PACKED:
                width = power_netlist.PACKED[group]
            if element is not None:
                target = f"{group}[{element}]"
            else:
                target = group
            signals.append((index, group, element, width, target))
    return widths, domain, gate_of, signals


def monitor(arguments):
    cells = power_netlist.read_liberty(arguments.liberty)
    netlist = power_netlist.read_netlist(arguments.netlist, cells)
    tree = power_netlist.ClockTree(netlist, cells)
    widths, domain, gate_of, signals = register_signals(netlist, cells, tree)
    gates = sorted(tree.gates)
    groups = sorted(widths)

    lines = [
        "// " + "=" * 74,
        "// power_activity_monitor.sv - clock gate and register activity",
        "// " + "=" * 74,
        f"// Generated by scripts/power_activity.py from {os.path.basename(arguments.netlist)}.",
        "",
        "module power_activity_monitor (",
    ]
    ports = ["  input logic clk", "  input logic ring_clk", "  input logic fft_accept", "  input logic res_accept",
             "  input logic start_step"]
    ports += [f"  input logic gate_{k}" for k in range(len(gates))]
    ports += [f"  input logic condition_{k}" for k in range(len(CONDITIONS))]
    ports += [f"  input logic [{width - 1}:0] register_{number}"
              for number, (_, _, _, width, _) in enumerate(signals)]
    lines.append(",\n".join(ports))
    lines += [");", ""]

    # The phase moves at the falling edge, so that the next rising edge and
    # the register samples after it already count in the new phase
    lines += [
        "  // Phases",
        f"  localparam int STEPS = {arguments.steps};",
        "  int     phase = 0;",
        "  int     records = 0;",
        "  longint clk_cycles [4] = '{default: 0};",
        "  longint ring_cycles [4] = '{default: 0};",
        "  longint first_cycle [4] = '{0, -1, -1, -1};",
        "  longint cycle = 0;",
        "",
        "  always @(negedge clk) begin",
        "    if (phase == 0 && fft_accept) begin",
        "      phase = 1;",
        "      first_cycle[1] = cycle;",
        "    end else if (phase == 1 && start_step) begin",
        "      phase = 2;",
        "      first_cycle[2] = cycle;",
        "    end else if (phase == 2 && res_accept && records == STEPS - 1) begin",
        "      phase = 3;",
        "      first_cycle[3] = cycle;",
        "    end",
        "    if (res_accept) records++;",
        "  end",
        "",
        "  always @(posedge clk) begin",
        "    clk_cycles[phase]++;",
        "    cycle++;",
        "  end",
        "",
        "  always @(posedge ring_clk) ring_cycles[phase]++;",
        "",
    ]

    lines += [
        "  // Gate pulses",
        f"  longint gate_pulses [{len(gates)}][4] = '{{default: '{{default: 0}}}};",
    ]
    lines += [f"  always @(posedge gate_{k}) gate_pulses[{k}][phase]++;" for k in range(len(gates))]
    lines.append("")

    lines += [
        "  // Load conditions",
        f"  longint condition_cycles [{len(CONDITIONS)}][4] = '{{default: '{{default: 0}}}};",
        f"  int     condition_left [{len(CONDITIONS)}] = '{{default: 0}};",
        "",
        "  always @(negedge clk) begin",
    ]
    for k, (_, _, stretch) in enumerate(CONDITIONS):
        lines += [
            f"    if (condition_{k}) condition_left[{k}] = {stretch + 1};",
            f"    if (condition_left[{k}] > 0) begin",
            f"      condition_cycles[{k}][phase]++;",
            f"      condition_left[{k}]--;",
            "    end",
        ]
    lines += ["  end", ""]

    # Register changes, sampled at the falling edge of their own clock
    lines += [
        "  // Register changes",
        f"  longint element_changes [{len(signals)}][4] = '{{default: '{{default: 0}}}};",
        f"  longint group_changes [{len(groups)}][4] = '{{default: '{{default: 0}}}};",
    ]
    for clock in ("clk", "ring_clk"):
        members = [(number, entry) for number, entry in enumerate(signals) if domain[entry[1]] == clock]
        for number, (_, _, _, width, _) in members:
            lines.append(f"  logic [{width - 1}:0] last_{number};")
            lines.append(f"  longint high_{number} [{width}] = '{{default: 0}};")
        lines += [
            "",
            f"  always @(negedge {clock}) begin",
            f"    automatic bit changed [{len(groups)}] = '{{default: 0}};",
        ]
        for number, (index, _, _, width, _) in members:
            lines += [
                f"    if (register_{number} != last_{number}) begin",
                f"      element_changes[{number}][phase]++;",
                f"      changed[{index}] = 1;",
                "    end",
                f"    last_{number} = register_{number};",
                f"    for (int i = 0; i < {width}; i++) if (register_{number}[i]) high_{number}[i]++;",
            ]
        for index in sorted({entry[0] for _, entry in members}):
            lines.append(f"    if (changed[{index}]) group_changes[{index}][phase]++;")
        lines += ["  end", ""]

    def counts(array, k):
        return ", ".join(f"{array}[{k}][{p}]" for p in range(4))

    def phases(array):
        return ", ".join(f"{array}[{p}]" for p in range(4))

    lines += [
        "  // Report",
        "  final begin",
        f'    $display("ACTIVITY cycles clk %0d %0d %0d %0d", {phases("clk_cycles")});',
        f'    $display("ACTIVITY cycles ring_clk %0d %0d %0d %0d", {phases("ring_cycles")});',
        f'    $display("ACTIVITY first clk %0d %0d %0d %0d", {phases("first_cycle")});',
    ]
    for k, gate in enumerate(gates):
        name = gate.replace(".u_cell", "")
        lines.append(f'    $display("ACTIVITY gate {name} {tree.root[gate]} - - %0d %0d %0d %0d", '
                     f"{counts('gate_pulses', k)});")
    for k, (name, _, _) in enumerate(CONDITIONS):
        lines.append(f'    $display("ACTIVITY signal {name} clk - - %0d %0d %0d %0d", '
                     f"{counts('condition_cycles', k)});")
    for index, group in enumerate(groups):
        gate = ",".join(sorted(gate_of[group]))
        bits = sum(widths[group].values())
        if group in power_netlist.PACKED:
            bits = power_netlist.PACKED[group] * len(widths[group])
        lines.append(f'    $display("ACTIVITY group {group} {domain[group]} {gate} {bits} %0d %0d %0d %0d", '
                     f"{counts('group_changes', index)});")
    for number, (index, group, element, width, _) in enumerate(signals):
        name = power_netlist.element_name(group, element)
        if element is not None:
            lines.append(f'    $display("ACTIVITY element {name} {domain[group]} - {width} %0d %0d %0d %0d", '
                         f"{counts('element_changes', number)});")
        lines.append(f'    $display("ACTIVITY high {name} {group} {domain[group]}' + " %0d" * width + '", '
                     + ", ".join(f"high_{number}[{bit}]" for bit in range(width)) + ");")
    lines += ["  end", "", "endmodule", ""]

    # Bound into the block, so every path is the block's own
    lines.append("bind sync_refiner power_activity_monitor u_power_activity (")
    connections = ["  .clk        (clk)", "  .ring_clk   (ring_clk)", "  .fft_accept (fft_tvalid & fft_tready)",
                   "  .res_accept (res_tvalid & res_tready)", "  .start_step (u_decision_unit.start_step)"]
    connections += [f"  .gate_{k} ({gate.replace('.u_cell', '')}.gated_clk)" for k, gate in enumerate(gates)]
    connections += [f"  .condition_{k} ({expression})" for k, (_, expression, _) in enumerate(CONDITIONS)]
    connections += [f"  .register_{number} ({target})" for number, (_, _, _, _, target) in enumerate(signals)]
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.output}: {len(gates)} gates, {len(groups)} register groups, "
          f"{len(signals)} signals, {len(CONDITIONS)} conditions")


# ==========================================================================
# Table
# ==========================================================================

def table(arguments):
    with open(arguments.log) as stream:
        text = stream.read().splitlines()
    if "BENCH PASS" not in (line.strip() for line in text) or any(line.startswith("BENCH FAIL") for line in text):
        sys.exit(f"power_activity.py: FAIL {arguments.log} does not end in BENCH PASS")
    words = [line.split() for line in text if line.startswith("ACTIVITY ")]

    cycles = {}
    first = None
    for entry in words:
        if entry[1] == "cycles":
            cycles[entry[2]] = [int(value) for value in entry[3:7]]
        elif entry[1] == "first":
            first = [int(value) for value in entry[3:7]]
    if set(cycles) != {"clk", "ring_clk"} or first is None or min(first) < 0:
        sys.exit(f"power_activity.py: FAIL {arguments.log} lacks a phase boundary ({first})")
    if sum(cycles["clk"]) < arguments.min_cycles:
        sys.exit(f"power_activity.py: FAIL only {sum(cycles['clk'])} clk cycles in {arguments.log}")

    # Hold match: the chance that a bit's input and output are equal, when
    # both take the bit's own probability of a one independently
    match = defaultdict(list)
    bit_rows = []
    for entry in words:
        if entry[1] == "high":
            name, group, clock = entry[2:5]
            total = sum(cycles[clock])
            values = []
            for count in entry[5:]:
                probability = int(count) / total
                values.append(probability * probability + (1.0 - probability) * (1.0 - probability))
            match[name] += values
            if name != group:
                match[group] += values
            bit_rows.append((name, clock, values))

    rows = []
    for entry in words:
        if entry[1] in ("gate", "signal", "group", "element"):
            record, name, clock, gate, bits = entry[1:6]
            counts = [int(value) for value in entry[6:10]]
            rates = [count / base if base else 0.0 for count, base in zip(counts, cycles[clock])]
            rates.append(sum(counts) / sum(cycles[clock]))
            hold = f"{sum(match[name]) / len(match[name]):.4f}" if match.get(name) else "-"
            rows.append((record, name, clock, gate, bits, hold, rates))
    if not any(row[0] == "gate" for row in rows):
        sys.exit(f"power_activity.py: FAIL {arguments.log} has no gate records")

    with open(arguments.output, "w") as stream:
        stream.write(f"# Generated by scripts/power_activity.py from {os.path.basename(arguments.log)}.\n")
        stream.write(f"# Workload run with +period_ns={arguments.period_ns}. Each rate is a fraction of the\n")
        stream.write("# cycles of the named clock in that phase. A gate's rate is its duty, a\n")
        stream.write("# signal's the fraction of cycles in which it is set, and a group's or an\n")
        stream.write("# element's the fraction of cycles in which its value changes. Match is the\n")
        stream.write("# mean over the bits of p * p + (1 - p) * (1 - p), p being the fraction of\n")
        stream.write("# cycles in which the bit is one, and a bits record lists it for each bit\n")
        stream.write("# from bit 0 up.\n")
        stream.write("record\tname\tclock\tgate\tbits\tmatch\t" + "\t".join(PHASES) + "\trun\n")
        for clock in ("clk", "ring_clk"):
            stream.write(f"cycles\t{clock}\t{clock}\t-\t-\t-\t" + "\t".join(str(value) for value in cycles[clock])
                         + f"\t{sum(cycles[clock])}\n")
        stream.write("first\tclk\tclk\t-\t-\t-\t" + "\t".join(str(value) for value in first)
                     + f"\t{sum(cycles['clk'])}\n")
        for record, name, clock, gate, bits, hold, rates in rows:
            stream.write(f"{record}\t{name}\t{clock}\t{gate}\t{bits}\t{hold}\t"
                         + "\t".join(f"{value:.6f}" for value in rates) + "\n")
        for name, clock, values in bit_rows:
            stream.write(f"bits\t{name}\t{clock}\t-\t{len(values)}\t" + ",".join(f"{value:.4f}" for value in values)
                         + "\t-" * (len(PHASES) + 1) + "\n")
    print(f"wrote {arguments.output}: phases start at clk cycles {first} of {sum(cycles['clk'])}, "
          f"{sum(1 for row in rows if row[0] == 'gate')} gates, {sum(1 for row in rows if row[0] == 'group')} groups")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
monitor_command = commands.add_parser("monitor", help="write the bound monitor from the final netlist")
monitor_command.add_argument("--netlist", required=True)
monitor_command.add_argument("--liberty", action="append", required=True)
monitor_command.add_argument("--steps", type=int, default=12, help="result records that end the search phase")
monitor_command.add_argument("--output", required=True)
table_command = commands.add_parser("table", help="turn the log of a workload run into the activity table")
table_command.add_argument("log")
table_command.add_argument("--period-ns", required=True)
table_command.add_argument("--min-cycles", type=int, default=100000)
table_command.add_argument("--output", required=True)
arguments = parser.parse_args()
if arguments.command == "monitor":
    monitor(arguments)
else:
    table(arguments)
