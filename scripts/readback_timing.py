import argparse
import os
import re
import sys

# OPERATING POINTS
# own: the drivers and loads of the delivered SDC. weak: every driver one
# size down and every load doubled, so that the view's tables are read away
# from the points that the SDC lands on.
WEAK_DRIVER = "BUFx2_ASAP7_75t_L"
LOAD_SCALE = 2.0
FIGURES = ("setup", "hold", "out_max", "out_min")

BOUNDARY_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock",
                     "set_driving_cell", "set_load", "set_input_delay", "set_output_delay")


def commands(path):
    """Logical commands of an SDC file, continuation lines joined."""
    joined = []
    pending = ""
    with open(path) as sdc:
        for line in sdc:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            text = (pending + line).strip()
            pending = ""
            if text and not text.startswith("#"):
                joined.append(text)
    if pending:
        raise ValueError(f"{path}: last command ends in a continuation")
    return joined


def split_sdc(sdc_path, out_dir):
    """Writes the boundary constraints of both points and the block's own
    internal constraints, and returns the port delays found."""
    boundary = []
    internal = []
    weak = []
    ports = {}
    for command in commands(sdc_path):
        name = command.split()[0]
        port_case = name == "set_case_analysis" and "[get_ports " in command
        if name in ("set_input_delay", "set_output_delay"):
            # The view has no reference pin, so every delay counts from the
            # clock at the clock port.
            plain = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]\s*", "", command)
            match = re.search(r"-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]$", plain)
            if not match:
                raise ValueError(f"{sdc_path}: port delay not understood: {command}")
            side = "in" if name == "set_input_delay" else "out"
            ports.setdefault(match.group(2), {"side": side, "clocks": set()})["clocks"].add(match.group(1))
            boundary.append(plain)
        elif name == "set_driving_cell":
            boundary.append(command)
            driver, count = re.subn(r"-lib_cell \S+", f"-lib_cell {WEAK_DRIVER}", command)
            if count != 1:
                raise ValueError(f"{sdc_path}: driving cell not understood: {command}")
            weak.append(driver)
        elif name == "set_load":
            boundary.append(command)
            match = re.match(r"^(set_load\s+(?:-\S+\s+)*?)([0-9.]+)(\s+\[get_ports .*)$", command)
            if not match:
                raise ValueError(f"{sdc_path}: load not understood: {command}")
            weak.append(f"{match.group(1)}{float(match.group(2)) * LOAD_SCALE:.3f}{match.group(3)}")
        elif name in BOUNDARY_COMMANDS or port_case:
            boundary.append(command)
        elif name == "set_timing_derate":
            # The views are written without derates, so neither side
            # derates.
            continue
        elif name != "current_design":
            internal.append(command)

    if not any(c.startswith("create_clock") for c in boundary) or not ports:
        raise ValueError(f"{sdc_path}: no clocks or no port delays")
    for name, lines in (("boundary_own.sdc", boundary), ("boundary_weak.sdc", weak), ("internal.sdc", internal)):
        with open(os.path.join(out_dir, name), "w") as out:
            out.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "ports.txt"), "w") as out:
        for port in sorted(ports):
            out.write(f"{port} {ports[port]['side']} {' '.join(sorted(ports[port]['clocks']))}\n")
    return ports


def write_shell(netlist_path, out_path):
    """A top with one instance of the view, every port wired through."""
    declarations = []
    with open(netlist_path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"^\s*wire\b", line):
                break
    if not declarations:
        raise ValueError(f"{netlist_path}: no port declarations")
    names = [name for _, _, name in declarations]
    with open(out_path, "w") as out:
        out.write(f"module demosaic_shell ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"  demosaic u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        out.write("endmodule\n")


def read_side(path):
    figures = {}
    slews = {}
    faults = []
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["figure"] and len(words) == 8:
                figures[tuple(words[1:7])] = float(words[7])
            elif words[:1] == ["slew"] and len(words) == 5:
                slews[tuple(words[1:3])] = (float(words[3]), float(words[4]))
            elif words[:1] == ["fault"]:
                faults.append(line.strip())
            elif words[:1] != ["side"] and words:
                faults.append(f"unparsed line in {path}: {line.strip()}")
    return figures, slews, faults


def read_listed(path, level, mode, corner):
    """Arcs of this view that miss the bar for a stated cause, with the
    difference that each may reach."""
    listed = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 11:
                raise ValueError(f"{path}:{number}: not level mode corner point port figure clock edge rf limit cause")
            if tuple(words[:3]) == (level, mode, corner):
                listed[tuple(words[3:9])] = (float(words[9]), words[10])
    return listed


def compare(args):
    bars = {"own": args.bar_own, "weak": args.bar_weak}
    listed = read_listed(args.listed, args.level, args.mode, args.corner)
    listed_seen = []
    view, view_slews, faults = read_side(args.view)
    netlist, netlist_slews, netlist_faults = read_side(args.netlist)
    faults += netlist_faults
    if not view or not netlist:
        faults.append("no figures on one side")

    lines = []
    misses = []
    for point in bars:
        keys = sorted(key for key in set(view) | set(netlist) if key[0] == point)
        worst = {figure: (0.0, None) for figure in FIGURES}
        for key in keys:
            if key not in view or key not in netlist:
                where = "netlist" if key in netlist else "view"
                faults.append(f"{' '.join(key)} found in the {where} alone")
                continue
            difference = view[key] - netlist[key]
            figure = key[2]
            if abs(difference) > abs(worst[figure][0]) or worst[figure][1] is None:
                worst[figure] = (difference, key)
            if abs(difference) > bars[point]:
                text = f"{' '.join(key)} view {view[key]:.2f} netlist {netlist[key]:.2f} difference {difference:+.2f}"
                if key in listed and abs(difference) <= listed[key][0]:
                    listed_seen.append(f"listed miss {text} (up to {listed[key][0]:.2f}, cause {listed[key][1]})")
                    continue
                misses.append(f"miss {text}")
        for figure, (difference, key) in worst.items():
            arc = " ".join(key[1:]) if key else "-"
            lines.append(f"worst {point} {figure} {difference:+.2f} {arc}")
        slew_gap = max((abs(a - b) for port in view_slews if port[0] == point and port in netlist_slews
                        for a, b in zip(view_slews[port], netlist_slews[port])), default=0.0)
        lines.append(f"slew {point} largest difference at an input {slew_gap:.2f}")
        lines.append(f"arcs {point} {len(keys)} bar {bars[point]:.1f}")

    # A listed arc that no longer misses makes the list stale.
    for key in listed:
        if not any(line.startswith(f"listed miss {' '.join(key)} ") for line in listed_seen) \
                and not any(line.startswith(f"miss {' '.join(key)} ") for line in misses):
            faults.append(f"listed arc {' '.join(key)} does not miss the bar")

    worst_own = max(abs(float(line.split()[3])) for line in lines if line.startswith("worst own"))
    worst_weak = max(abs(float(line.split()[3])) for line in lines if line.startswith("worst weak"))
    with open(args.out, "w") as out:
        out.write(f"timing {args.mode} {args.corner}\n")
        out.write("\n".join(lines + listed_seen + misses + [f"fault {fault}" for fault in faults]) + "\n")
    summary = (f"readback timing {args.mode} {args.corner}: worst {worst_own:.2f} ps at own drivers "
               f"(bar {args.bar_own:.1f}), {worst_weak:.2f} ps at weak (bar {args.bar_weak:.1f})")
    if listed_seen:
        summary += f", {len(listed_seen)} listed miss{'es' if len(listed_seen) > 1 else ''}"
    for line in listed_seen + misses + faults:
        print(line)
    if misses or faults:
        print(f"{summary}, {len(misses)} misses, {len(faults)} faults")
        return 1
    print(summary)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands_parser = parser.add_subparsers(dest="command", required=True)
    boundary = commands_parser.add_parser("boundary")
    boundary.add_argument("--sdc", required=True)
    boundary.add_argument("--netlist", required=True)
    boundary.add_argument("--out-dir", required=True)
    check = commands_parser.add_parser("compare")
    check.add_argument("--view", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--mode", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--bar-own", type=float, required=True)
    check.add_argument("--bar-weak", type=float, required=True)
    check.add_argument("--level", required=True)
    check.add_argument("--listed", required=True)
    check.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "compare":
        try:
            return compare(args)
        except (OSError, ValueError) as error:
            print(f"readback timing {args.mode} {args.corner}: {error}")
            return 1

    if args.command == "boundary":
        os.makedirs(args.out_dir, exist_ok=True)
        try:
            ports = split_sdc(args.sdc, args.out_dir)
            write_shell(args.netlist, os.path.join(args.out_dir, "shell.v"))
        except (OSError, ValueError) as error:
            print(f"readback timing boundary: {error}")
            return 1
        print(f"boundary of {args.sdc}: {len(ports)} ports with delays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
