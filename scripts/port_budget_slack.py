#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
FLAT_SETUP_CORNERS = ("SS",)
FLAT_HOLD_CORNERS = ("SS", "FF")

# PORT GROUPS
# name, partition pins, clock, cluster ports whose I/O delay feeds the group, top registers
# between the cluster pin and the partition pin, and that path in words. Cluster chain 9p+8 is
# partition p's ring_clk chain.
RING_CHAINS = "|".join(str(9 * partition + 8) for partition in range(8))
CORE_CHAINS = "|".join(str(chain) for chain in range(72) if chain % 9 != 8)
GROUPS = [
    ("mac_rx_", r"mac_rx_\w+", "clk", r"mac_rx_\w+", "2",
     "cluster pin, ``u_mac_rx_pin``, ``u_mac_rx_part``, partition pin"),
    ("sched_gnt_", r"sched_gnt_(valid|vl|tag)", "clk", r"sched_gnt_\w+", "2",
     "lane pin, ``u_sched_gnt_pin`` of the lane, port select, ``u_sched_gnt_part``, partition pin"),
    ("sched_gnt_slot", r"sched_gnt_slot", "clk", None, None,
     "slot register of ``u_gnt_fanout``, partition pin"),
    ("tw_ beat", r"tw_(valid|target|addr|part|data)", "clk", None, None,
     "``u_tw_head``, ``u_tw_part``, partition pin"),
    ("scan_in[0:7]", r"scan_in\[[0-7]\]", "clk", rf"scan_in\[({CORE_CHAINS})\]", "0",
     "cluster pin straight to the partition pin"),
    ("scan_en", r"scan_en", "clk", r"scan_en", "0",
     "cluster pin straight to every partition and to the top's scan flops"),
    ("test_mode", r"test_mode", "clk", r"test_mode", "0",
     "cluster pin straight to every partition and to the top's scan flops"),
    ("mac_cred_", r"mac_cred_\w+", "clk", r"mac_cred_\w+", "2",
     "partition pin, ``u_mac_cred_part``, ``u_mac_cred_pin``, cluster pin"),
    ("xbar_tx_", r"xbar_tx_\w+", "clk", r"xbar_tx_\w+", "2",
     "partition pin, ``u_xbar_tx_part``, ``u_xbar_tx_pin``, cluster pin"),
    ("sched_req_", r"sched_req_\w+", "clk", r"sched_req_\w+", "2",
     "partition pin, ``u_sched_req_part``, ``u_req_merge`` of the lane, lane pin"),
    ("tw_credit", r"tw_credit", "clk", None, None,
     "partition pin, ``credit_port`` and ``credit_head`` of ``u_tw_dist``"),
    ("scan_out[0:7]", r"scan_out\[[0-7]\]", "clk", rf"scan_out\[({CORE_CHAINS})\]", "0",
     "partition pin straight to the cluster pin"),
    ("scan_in[8]", r"scan_in\[8\]", "ring_clk", rf"scan_in\[({RING_CHAINS})\]", "0",
     "cluster pin straight to the partition pin"),
    ("scan_out[8]", r"scan_out\[8\]", "ring_clk", rf"scan_out\[({RING_CHAINS})\]", "0",
     "partition pin straight to the cluster pin"),
    ("ring_in_", r"ring_in_\w+", "ring_clk", r"ring_in_\w+", "1 or 0",
     "``u_ring_head`` (node 8) for partition 0, the previous partition's ``ring_out_`` pin for the others"),
    ("ring_out_", r"ring_out_\w+", "ring_clk", r"ring_out_\w+", "0",
     "next partition's ``ring_in_`` pin, or from partition 7 the node field logic and the cluster pin"),
    ("rst_n", r"rst_n", "clk", r"rst_n", "0",
     "cluster pin straight to the partition's synchronizer"),
    ("ring_rst_n", r"ring_rst_n", "ring_clk", r"ring_rst_n", "0",
     "cluster pin straight to the partition's synchronizer"),
]
INPUT_GROUPS = {"mac_rx_", "sched_gnt_", "sched_gnt_slot", "tw_ beat", "scan_in[0:7]", "scan_in[8]",
                "scan_en", "test_mode", "ring_in_", "rst_n", "ring_rst_n"}
# Held by case analysis in a sign-off mode, so no path of theirs is timed there. Shift holds
# test_mode alone and times scan_en as data.
CONSTANT_GROUPS = {"func": {"scan_en", "test_mode"}, "shift": {"test_mode"}}


def fail(message):
    print(f"port_budget_slack: {message}", file=sys.stderr)
    sys.exit(2)


def strip_bit(name):
    return re.sub(r"\[\d+\]$", "", name)


def group_of(pin):
    for name, pattern, *_ in GROUPS:
        if re.fullmatch(pattern, pin) or re.fullmatch(pattern, strip_bit(pin)):
            return name
    return None


# SIGN-OFF TIMING TABLES
def read_run(run_dir, mode, corner):
    path = os.path.join(run_dir, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        return None
    result = {"slack": [], "input_delay": {}, "output_delay": {}, "max_delay": [], "reference": {},
              "uncertainty": {}, "period": {}, "path": path}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack" and len(fields) >= 7:
                result["slack"].append((fields[1], fields[2], float(fields[4]), fields[5], fields[6]))
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
                port = fields[-1].removeprefix("ports:")
                result[fields[1][4:]][port] = float(fields[2])
            elif kind == "sdc" and fields[1] == "set_clock_uncertainty" and fields[2] == "-setup":
                result["uncertainty"][fields[4]] = float(fields[3])
            elif kind == "sdc" and fields[1] == "set_max_delay":
                result["max_delay"].append(fields[2:])
            elif kind == "clock" and len(fields) >= 3:
                result["period"][fields[1]] = float(fields[2])
            elif kind == "reference" and len(fields) >= 4:
                result["reference"][fields[1]] = (fields[2], float(fields[3]))
    if not result["slack"]:
        fail(f"{path} holds no slack rows")
    return result


def level_pin(pin, partition_level):
    if partition_level:
        return None if "/" in pin else pin
    match = re.fullmatch(r"u_port[0-7]/(.+)", pin)
    return match.group(1) if match else None


def worst_by_group(run, partition_level):
    worst = {}
    for kind, check, slack, endpoint, startpoint in run["slack"]:
        for pin in (endpoint, startpoint):
            name = level_pin(pin, partition_level)
            if name is None:
                continue
            group = group_of(name)
            if group is None:
                continue
            if partition_level:
                direction = "in" if group in INPUT_GROUPS else "out"
                if (direction == "in") != (pin == startpoint):
                    continue
            key = (group, kind)
            if key not in worst or slack < worst[key]:
                worst[key] = slack
    return worst


# FLAT TIMING PIN TABLES
def read_flat(flat_dir, mode, corner):
    path = os.path.join(flat_dir, f"{mode}_{corner}_pins.tsv")
    if not os.path.exists(path):
        return None
    worst = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            group = group_of(row["pin"])
            if group is None:
                continue
            for kind, column in (("max", "setup"), ("min", "hold")):
                try:
                    slack = float(row[column]) / 1000.0
                except ValueError:
                    continue
                key = (group, kind)
                if key not in worst or slack < worst[key]:
                    worst[key] = slack
    return worst


def flat_inputs(flat_dir):
    found = []
    for name in sorted(os.listdir(flat_dir)):
        if not name.endswith(".log"):
            continue
        with open(os.path.join(flat_dir, name)) as log:
            for line in log:
                match = re.match(r"read (\S+\.(v|spef))\b", line)
                if match and os.path.dirname(os.path.dirname(match.group(1))) not in found:
                    found.append(os.path.dirname(os.path.dirname(match.group(1))))
    return found


def worst_over(tables, group, kind, corners):
    found = None
    for corner in corners:
        table = tables.get(corner)
        if table is None or (group, kind) not in table:
            continue
        slack = table[(group, kind)]
        if found is None or slack < found[0]:
            found = (slack, corner)
    return found


def shown(found, group=None, mode=None):
    if group in CONSTANT_GROUPS.get(mode, ()):
        return "constant"
    if found is None:
        return "none"
    slack, corner = found
    if slack == float("inf"):
        return "untimed"
    return f"{slack * 1000:+.1f} ({corner})"


def budget_of(run, group_pattern, kind):
    delays = run[f"{kind}_delay"]
    values = sorted({round(value * 1000) for port, value in delays.items()
                     if re.fullmatch(group_pattern, port) or re.fullmatch(group_pattern, strip_bit(port))})
    return values


def ps_list(values):
    return ", ".join(f"{value:,}" for value in values) if values else "none"


# TABLES
def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-run", required=True, help="sign-off run folder of ipp_port")
    parser.add_argument("--cluster-run", required=True, help="sign-off run folder of ipp_cluster")
    parser.add_argument("--flat", help="folder of make check-flat-timing's reports")
    parser.add_argument("--name", action="append", default=[], metavar="FOLDER=SHOWN",
                        help="name to print for a folder, so that the document shows the project's paths")
    parser.add_argument("-o", "--output", help="reStructuredText file to write (default: standard output)")
    args = parser.parse_args()

    names = dict(item.split("=", 1) for item in args.name)

    def show_path(path):
        real = os.path.normpath(path)
        for folder, label in names.items():
            folder = os.path.normpath(folder)
            if real == folder or real.startswith(folder + os.sep):
                return label + real[len(folder):]
        return real

    runs = {}
    for level, folder in (("partition", args.partition_run), ("cluster", args.cluster_run)):
        if not os.path.isdir(os.path.join(folder, "timing")):
            fail(f"{folder} has no timing folder")
        for mode in MODES:
            for corner in CORNERS:
                run = read_run(folder, mode, corner)
                if run is not None:
                    runs[(level, mode, corner)] = run
        if (level, "func", "SS") not in runs:
            fail(f"{folder} has no func SS timing")

    worst = {}
    for (level, mode, corner), run in runs.items():
        worst[(level, mode, corner)] = worst_by_group(run, level == "partition")
    flat = {}
    if args.flat:
        for mode in MODES:
            for corner in FLAT_HOLD_CORNERS:
                table = read_flat(args.flat, mode, corner)
                if table is not None:
                    flat[(mode, corner)] = table

    port_func = runs[("partition", "func", "SS")]
    port_shift = runs.get(("partition", "shift", "SS"))
    cluster_func = runs[("cluster", "func", "SS")]
    cluster_shift = runs.get(("cluster", "shift", "SS"))

    # BUDGETS AND DERIVATION
    # A group meets the top at a top register, at a cluster pin with no register between
    # (direct), or at another partition (ring).
    def cycle_of(run, clock):
        period = run["period"][clock] * 1000
        uncertainty = run["uncertainty"].get(clock, 0.0) * 1000
        return round(period - uncertainty), period, uncertainty

    def one(values):
        return values[0] if len(values) == 1 else None

    budget_rows = []
    for name, pattern, clock, cluster_pattern, hops, path in GROUPS:
        kind = "input" if name in INPUT_GROUPS else "output"
        reference = port_func["reference"][clock]
        cluster_reference = cluster_func["reference"][clock]
        modes = [("func", port_func, cluster_func)]
        if port_shift and cluster_shift:
            modes.append(("shift", port_shift, cluster_shift))
        budgets = {mode: budget_of(run, pattern, kind) for mode, run, _ in modes}
        cluster_delays = {mode: budget_of(run, cluster_pattern, kind) if cluster_pattern else []
                          for mode, _, run in modes}
        reset = name in ("rst_n", "ring_rst_n")
        bound = round(2 * port_func["period"]["clk"] * 1000)
        parts = []
        for mode, run, _ in modes:
            cycle, period, uncertainty = cycle_of(run, clock)
            budget = one(budgets[mode])
            cluster_delay = one(cluster_delays[mode])
            if reset and mode == "func":
                parts.append(f"func: asserts asynchronously and reaches the synchronous resets through the "
                             f"partition's own synchronizer, so {bound:,} from the cluster pin with no hold check")
                continue
            if budget is None:
                parts.append(f"{mode}: budgets {ps_list(budgets[mode])}")
                continue
            text = f"{mode}: {period:,.0f} - {uncertainty:,.0f} = {cycle:,} a cycle, partition keeps {cycle - budget:,}"
            if name in CONSTANT_GROUPS[mode]:
                text += ", held by case analysis"
            elif name in ("ring_in_", "ring_out_"):
                text += f", {cycle - 2 * (cycle - budget):,} left for the wire between two partitions"
                if name == "ring_out_" and cluster_delay is not None:
                    text += f", {budget - cluster_delay:,} left for the wire from partition 7 to the cluster pin"
                elif name == "ring_in_":
                    text += f", {budget:,} from the head's register to partition 0's pin"
            elif hops in ("0",) and cluster_delay is not None:
                text += f", the cluster pin's {cluster_delay:,} leaves {budget - cluster_delay:,} for the top's wire"
                if mode == "func" and clock == "clk" and name.startswith("scan_"):
                    text += " (setup not timed at the cluster in func)"
            else:
                text += f", {budget:,} from the top register to the pin"
            parts.append(text)
        derivation = "; ".join(parts)
        func_text = f"max delay {bound:,}, no hold" if reset else ps_list(budgets["func"])
        shift_text = ps_list(budgets.get("shift", []))
        if cluster_pattern:
            func_io = f"max delay {bound:,} to the partition pins" if reset else ps_list(cluster_delays["func"])
            io = f"{func_io} (func), {ps_list(cluster_delays.get('shift', []))} (shift)"
        else:
            io = "no cluster pin"
        hop_text = "no cluster pin" if hops is None else hops
        budget_rows.append([
            f"``{name}``", kind[:-3] if kind == "output" else "in", clock, func_text, shift_text,
            f"{reference[1] * 1000:.1f} / {cluster_reference[1] * 1000:.1f}", derivation, io, hop_text, path])

    # SLACKS
    slack_rows = []
    for name, *_ in GROUPS:
        for mode in MODES:
            row = [f"``{name}``", mode]
            for level in ("partition", "cluster"):
                tables = {corner: worst.get((level, mode, corner)) for corner in CORNERS}
                tables = {corner: table for corner, table in tables.items() if table is not None}
                row.append(shown(worst_over(tables, name, "max", CORNERS), name, mode))
                row.append(shown(worst_over(tables, name, "min", CORNERS), name, mode))
            if flat:
                setup_tables = {corner: flat.get((mode, corner)) for corner in FLAT_SETUP_CORNERS}
                hold_tables = {corner: flat.get((mode, corner)) for corner in FLAT_HOLD_CORNERS}
                setup_tables = {corner: table for corner, table in setup_tables.items() if table is not None}
                hold_tables = {corner: table for corner, table in hold_tables.items() if table is not None}
                row.append(shown(worst_over(setup_tables, name, "max", FLAT_SETUP_CORNERS), name, mode)
                           if setup_tables else "not run")
                row.append(shown(worst_over(hold_tables, name, "min", FLAT_HOLD_CORNERS), name, mode)
                           if hold_tables else "not run")
            else:
                row += ["to be filled", "to be filled"]
            slack_rows.append(row)

    # SOURCES
    source_rows = [
        ["partition", show_path(args.partition_run),
         ", ".join(f"{mode} {corner}" for (level, mode, corner) in runs if level == "partition"),
         "``timing/MODE/CORNER/sta.tsv``"],
        ["cluster", show_path(args.cluster_run),
         ", ".join(f"{mode} {corner}" for (level, mode, corner) in runs if level == "cluster"),
         "``timing/MODE/CORNER/sta.tsv``"],
    ]
    if flat:
        inputs = " and ".join(f"``{show_path(folder)}``" for folder in flat_inputs(args.flat))
        source_rows.append(["flat", show_path(args.flat), ", ".join(f"{mode} {corner}" for mode, corner in flat),
                            f"``MODE_CORNER_pins.tsv``, on the netlists and SPEF of {inputs or 'unknown runs'}"])
    else:
        source_rows.append(["flat", "not given", "none", "none"])

    command = "python3 scripts/port_budget_slack.py " + " ".join(
        f"--{key.replace('_', '-')} {show_path(value)}" for key, value in
        (("partition_run", args.partition_run), ("cluster_run", args.cluster_run), ("flat", args.flat)) if value)
    command += " -o doc/port_budgets.rst"

    text = []
    text.append("Partition port budgets")
    text.append("======================")
    text.append("")
    text.append(
        "Every pin of ``ipp_port`` is registered beside the pin, and every top register that\n"
        "faces a partition pin stands in the top's strips or channels, so each boundary path is one\n"
        "register-to-register cycle split at the partition pin. A budget is the top's share of that\n"
        "cycle, given to the partition as an input or output delay. It counts from the mean clock\n"
        "arrival at the level's port registers, so the clock insertion delay cancels, and the\n"
        "port-register skew limit binds at every corner. The plan derives the budgets in its\n"
        "section Port budgets, and the constraints of both levels hold them.")
    text.append("")
    text.append(
        "The tables below are generated by ``scripts/port_budget_slack.py`` from the timing tables\n"
        "of the sign-off runs and from the pin tables of ``make check-flat-timing``, with this\n"
        "command::")
    text.append("")
    text.append(f"   {command}")
    text.append("")
    text.append("Times are in ps. Do not edit the tables by hand; run the script again on new runs.")
    text.append("")
    text.append("Sources")
    text.append("-------")
    text.append("")
    text.append(list_table("Runs that the figures come from", ["level", "run", "modes and corners read", "files"], source_rows))
    text.append("")
    text.append("Budgets")
    text.append("-------")
    text.append("")
    text.append(
        "The budget is the partition's input or output delay at its pin. The reference column gives\n"
        "the clock arrival at SS in ``func`` of the reference register, the port register nearest\n"
        "the mean arrival, in the partition's run and in the cluster's run. The cluster's I/O delay is that of the cluster pins that feed the group,\n"
        "and the top registers between those pins and the partition pin retime it, so it does not\n"
        "add to the partition's budget where the count is 1 or more. Where the count is 0, the\n"
        "cluster pin's delay and the partition's budget share one cycle, and where they leave\n"
        "the top's wire nothing the two levels' budgets overlap, so only the flat figures show\n"
        "the margin of those paths.")
    text.append("")
    text.append(list_table(
        "Budgets at the partition pin",
        ["group", "dir", "clock", "budget func", "budget shift", "reference partition / cluster",
         "derivation", "cluster I/O delay", "top registers", "path"],
        budget_rows))
    text.append("")
    text.append("Slacks")
    text.append("------")
    text.append("")
    text.append(
        "Each figure is the worst slack of the group over all corners that the run timed (setup,\n"
        "hold), with the corner in parentheses. The partition's figures are those of paths from\n"
        "its input pins or to its output pins, inside the partition against the budget. The\n"
        "cluster's figures are those of paths ending at or starting from a partition pin, with the\n"
        "partition by its timing view, so they cover the whole boundary path. The sign-off tables\n"
        "keep the worst path of each endpoint only, so a pin whose register's worst path starts\n"
        "elsewhere is not counted. Flat figures are the worst slack through any pin of the group in\n"
        "all eight partitions, with both levels' netlists and parasitics linked; flat setup is read\n"
        "at SS and flat hold at SS and FF. ``none`` means that no path of the group was listed,\n"
        "``untimed`` that the constraints time no path of the group (a false path or no hold\n"
        "check), and ``constant`` that case analysis holds the pins in that mode.")
    text.append("")
    header = ["group", "mode", "partition setup", "partition hold", "cluster setup", "cluster hold",
              "flat setup", "flat hold"]
    text.append(list_table("Worst slack by port group", header, slack_rows))
    text.append("")
    if not flat:
        text.append(
            "The flat columns are to be filled: no pin tables of ``make check-flat-timing`` were given.\n"
            "Run the check and then this script with ``--flat``.")
        text.append("")

    output = "\n".join(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(output)
    else:
        print(output)


if __name__ == "__main__":
    main()
