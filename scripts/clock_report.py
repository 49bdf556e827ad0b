#!/usr/bin/env python3
import argparse
import sys
import textwrap
from pathlib import Path

CLOCKS = ["core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "reg_clk"]
MODES = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
BUSES = [(lane, bus) for lane in range(4) for bus in ("wr_ptr_gray", "rd_ptr_gray")]


def read_figures(paths):
    figures = {}
    counts = {}
    faults = []
    for path in paths:
        if not path.exists():
            faults.append(f"{path.name} missing")
            continue
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 6 and words[5] in ("pass", "fail"):
                mode, corner, name, value, bound, verdict = words
                figures[(mode, corner, name)] = (float(value), bound, verdict)
            elif len(words) == 5 and words[3] in ("sinks", "tree_pins"):
                counts[(words[0], words[1], words[2], words[3])] = int(words[4])
            else:
                faults.append(line)
    return figures, counts, faults


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def cell(figures, key):
    if key not in figures:
        return "unread"
    value, bound, verdict = figures[key]
    return f"{value:.3f}" + (" (fail)" if verdict == "fail" else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("figures", type=Path, nargs="+")
    arguments = parser.parse_args()

    figures, counts, faults = read_figures(arguments.figures)
    failed = sorted(key for key, (_, _, verdict) in figures.items() if verdict == "fail")
    expected = [(mode, corner, f"{clock}_{what}") for mode in MODES for corner in CORNERS for clock in CLOCKS
                for what in ("insertion_earliest_ns", "insertion_latest_ns", "insertion_mean_ns", "skew_ns",
                             "clock_slew_ns")]
    expected += [(mode, corner, f"lane{lane}_{bus}_{what}") for mode in MODES for corner in CORNERS
                 for lane, bus in BUSES for what in ("delay_ns", "spread_ns")]
    expected += [(mode, corner, f"bank{bank}_capture_lead_ns") for mode in MODES for corner in CORNERS
                 for bank in range(10)]
    unread = [key for key in expected if key not in figures]

    layout = f"on the layout of run {arguments.run}" if arguments.run else "on a layout whose run is not named"
    text = ["Clock report", "============", ""]
    text += textwrap.wrap(
        f"Written by scripts/clock_report.py under ``make clock-report`` {layout}, from the final netlist "
        "with sign-off's extracted parasitics (max RC at ss, nominal at tt, min RC at ff) and the constraints "
        "of each mode. Times are in ns with 5% OCV, and 10% on the SRAMs, whose typical-only timing view "
        "makes every figure that involves a macro clock pin an estimate.", 80) + [""]
    if unread or faults:
        text += [f"{len(failed)} figures are outside their limits and {len(unread) + len(faults)} could not be read.", ""]
    elif failed:
        text += [f"{len(failed)} figures are outside their limits, marked (fail) below. Every figure was read.", ""]
    else:
        text += ["Every figure was read and is within its limit.", ""]

    text += ["Insertion delay and skew", "------------------------", ""]
    text += [
        "Each flop and macro clock pin of a clock is a sink. Earliest and latest are the",
        "extremes of the early and late arrivals, the mean takes each sink midway between",
        "the two, and skew is the larger spread of the late or the early arrivals. Slew is the",
        "worst over every pin of the tree. The limits are 3.0 ns of insertion delay on core_clk,",
        "a skew of 0.6 ns on core_clk and 0.5 ns on each lane clock, and the SDC's 0.75 ns of",
        "slew on every clock.",
        "",
    ]
    rows = []
    for clock in CLOCKS:
        for mode in MODES:
            for corner in CORNERS:
                sinks = counts.get((mode, corner, clock, "sinks"), "unread")
                rows.append([clock, mode, corner, sinks]
                            + [cell(figures, (mode, corner, f"{clock}_{what}"))
                               for what in ("insertion_earliest_ns", "insertion_latest_ns", "insertion_mean_ns",
                                            "skew_ns", "clock_slew_ns")])
    text += [table(["Clock", "Mode", "Corner", "Sinks", "Earliest", "Latest", "Mean", "Skew", "Slew"], rows), ""]

    text += ["Balance figure", "--------------", ""]
    text += [
        "The LDPC decoder and the grant block balance their trees to the mean core_clk",
        "insertion delay in functional mode, and the core_clk port budgets count from it.",
        "",
    ]
    rows = [[corner, cell(figures, ("func", corner, "core_clk_insertion_mean_ns"))] for corner in CORNERS]
    text += [table(["Corner", "Mean core_clk insertion delay"], rows), ""]

    text += ["Gray-coded pointers", "-------------------", ""]
    text += [
        "Delay runs from the clock pin of a pointer bit to the D pin of its first synchronizer",
        "flop, at most 5.0 ns, and spread is the difference between the latest and earliest",
        "arrival over the five bits, at most 1.5 ns. The write pointer of each lane crosses into",
        "core_clk and the read pointer into the lane clock.",
        "",
    ]
    rows = []
    for lane, bus in BUSES:
        for mode in MODES:
            rows.append([f"lane{lane} {bus}", mode]
                        + [cell(figures, (mode, corner, f"lane{lane}_{bus}_delay_ns")) for corner in CORNERS]
                        + [cell(figures, (mode, corner, f"lane{lane}_{bus}_spread_ns")) for corner in CORNERS])
    header = ["Bus", "Mode"] + [f"Delay {corner[:2]}" for corner in CORNERS] + [f"Spread {corner[:2]}" for corner in CORNERS]
    text += [table(header, rows), ""]

    text += ["Capture registers against clk1", "------------------------------", ""]
    text += [
        "The lead is the arrival of clk1 at a bank's macro less the latest arrival at that",
        "bank's capture registers, late against late and early against early, whichever is",
        "smaller. It must be at least 0.05 ns at every corner, because the macro does not",
        "hold dout1.",
        "",
    ]
    rows = []
    for bank in range(10):
        for mode in MODES:
            rows.append([bank, mode] + [cell(figures, (mode, corner, f"bank{bank}_capture_lead_ns")) for corner in CORNERS])
    text += [table(["Bank", "Mode"] + [f"Lead {corner[:2]}" for corner in CORNERS], rows), ""]

    if unread or faults:
        text += ["Unread figures", "--------------", ""]
        text += [f"- {' '.join(key)}" for key in unread]
        text += [f"- {line}" for line in faults]
        text += [""]

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(text))
    return 1 if failed or unread or faults else 0


if __name__ == "__main__":
    sys.exit(main())
