#!/usr/bin/env python3
# ============================================================================
# timing_correlation.py
# Flow and sign-off slacks side by side
# ============================================================================

import argparse
import os
import sys

SIDES = (("max", "Setup"), ("min", "Hold"))

# Endpoints this close to the sign-off's worst slack are the ones a repair
# works on, so their differences are given apart
NEAR_WORST_NS = 0.2


class CorrelationError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_facts(path, kind):
    """Endpoint and worst slacks of one corner and mode. Every line of the
    flow's file must be known, while the sign-off's facts hold other kinds."""
    if not os.path.isfile(path):
        raise CorrelationError(f"{kind} report {path} is missing")
    ends = {"max": {}, "min": {}}
    worst = {}
    header = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            try:
                if fields[0] == "slack":
                    clock = None
                    if kind == "flow":
                        side, role, pin, slack, start, *rest = fields[1:]
                        if len(rest) > 1:
                            raise ValueError(line)
                        clock = rest[0] if rest else None
                    else:
                        side, role, _port, slack, pin, start = fields[1:]
                    if side not in ends:
                        raise ValueError(side)
                    slack = float(slack)
                    previous = ends[side].get(pin)
                    if previous is None or slack < previous[0]:
                        ends[side][pin] = (slack, role, start, clock)
                elif fields[0] == "worst":
                    side, slack = fields[1:]
                    if side not in ends:
                        raise ValueError(side)
                    worst[side] = float(slack)
                elif fields[0] == "end" and len(fields) == 1:
                    ended = True
                elif fields[0] == "corner" and kind == "flow" and number == 1:
                    header = dict(zip(fields[0::2], fields[1::2]))
                elif kind == "flow":
                    raise ValueError(fields[0])
            except ValueError:
                raise CorrelationError(f"{where}: cannot parse {line.rstrip()!r}") from None
    if not ended:
        raise CorrelationError(f"{kind} report {path} has no end line")
    for side, _title in SIDES:
        if side not in worst:
            raise CorrelationError(f"{kind} report {path} has no worst {side} slack")
        if not ends[side]:
            raise CorrelationError(f"{kind} report {path} has no {side} endpoints")
    if kind == "flow" and not header:
        raise CorrelationError(f"flow report {path} has no header line")
    return {"ends": ends, "worst": worst, "header": header}


def pairs(text, option):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError(f"{option} wants NAME=VALUE, not {text}")
    return name, value


# ============================================================================
# Report
# ============================================================================

def table(header, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for cell, width, align in zip(cells, widths, aligns):
            text.append(str(cell).rjust(width) if align == "r" else str(cell).ljust(width))
        return "  ".join(text).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def ns(value):
    return "--" if value is None else f"{value:+.3f}"


def heading(text, mark):
    return [text, mark * len(text), ""]


def worst_ends(args, section, side):
    """The reference's worst endpoints of one check, of the chosen clock alone
    when one is given, with the flow's slack of each."""
    reference = section["signoff"]["ends"][side]
    flow = section["flow"]["ends"][side]
    if args.clock:
        clocked = {pin for pin, end in flow.items() if end[3] == args.clock}
        reference = {pin: end for pin, end in reference.items() if pin in clocked}
    worst = sorted(reference.items(), key=lambda item: (item[1][0], item[0]))[:args.count]
    return [(pin, end, flow.get(pin, (None,))[0]) for pin, end in worst]


def write_report(args, sections):
    level = args.level
    lines = []
    title = f"Timing correlation of {level}"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    spefs = sorted({section["flow"]["header"].get("spef", "?") for section in sections})
    loaded = sorted({section["flow"]["header"].get("loaded", section["corner"]) for section in sections})
    against = (f"sign-off reports in ``{args.signoff}``" if not args.against_flow else
               f"flow timer's files in ``{args.against_flow}``, here named the reference")
    lines += [
        f"The routed layout of ``{level}`` was timed by the flow's timer in one session",
        "for each corner and mode, and its slacks are set here beside those of the",
        f"{against}. The flow read the parasitics of",
        ", ".join(f"``{spef}``" for spef in spefs) + ", with the corners",
        " and ".join(f"``{names}``" for names in loaded) + " loaded in each session.",
        "Slacks are in ns, and each difference is the flow's slack less the",
        "reference's, so a positive difference means that the flow is optimistic.",
        "",
    ]

    lines += heading("1 Worst slack", "=")
    lines += ["The worst slack of each corner and mode is given in the following table.", ""]
    rows = []
    for section in sections:
        row = [section["corner"], section["mode"]]
        for side, _title in SIDES:
            flow = section["flow"]["worst"][side]
            signoff = section["signoff"]["worst"][side]
            row += [ns(flow), ns(signoff), ns(flow - signoff)]
        rows.append(row)
    lines += table(["Corner", "Mode", "Setup, flow", "Reference", "Difference",
                    "Hold, flow", "Reference", "Difference"], rows, "llrrrrrr")

    lines += heading("2 Endpoints", "=")
    lines += ["The endpoints of both timers are compared in the following table. The",
              "differences are taken over the endpoints that both time, and the last",
              f"column holds those within {NEAR_WORST_NS} ns of the reference's worst slack.", ""]
    rows = []
    for section in sections:
        for side, title in SIDES:
            flow = section["flow"]["ends"][side]
            signoff = section["signoff"]["ends"][side]
            common = flow.keys() & signoff.keys()
            differences = [flow[pin][0] - signoff[pin][0] for pin in common]
            limit = section["signoff"]["worst"][side] + NEAR_WORST_NS
            near = [flow[pin][0] - signoff[pin][0] for pin in common if signoff[pin][0] < limit]
            rows.append([section["corner"], section["mode"], title, f"{len(common):,}",
                         f"{len(flow.keys() - signoff.keys()):,}", f"{len(signoff.keys() - flow.keys()):,}",
                         ns(min(differences) if differences else None),
                         ns(max(differences) if differences else None),
                         f"{ns(min(near))} to {ns(max(near))}" if near else "--"])
    lines += table(["Corner", "Mode", "Check", "Both", "Flow only", "Reference only",
                    "Least", "Greatest", "Near the worst"], rows, "lllrrrrrr")

    lines += heading("3 Worst endpoints", "=")
    of_clock = f" of ``{args.clock}``" if args.clock else ""
    lines += [f"The differences over the {args.count} worst endpoints{of_clock} of each check, as the",
              "reference ranks them, are given in the following table. The flow's slack is",
              "taken at the reference's worst endpoint.", ""]
    rows = []
    for section in sections:
        for side, title in SIDES:
            worst = worst_ends(args, section, side)
            differences = [mine - end[0] for _pin, end, mine in worst if mine is not None]
            first = worst[0] if worst else None
            rows.append([section["corner"], section["mode"], title, f"{len(worst):,}",
                         f"{len(worst) - len(differences):,}",
                         ns(first[1][0] if first else None), ns(first[2] if first else None),
                         ns(min(differences) if differences else None),
                         ns(max(differences) if differences else None),
                         ns(sum(differences) / len(differences) if differences else None)])
    lines += table(["Corner", "Mode", "Check", "Endpoints", "Flow lacks", "Reference worst", "Flow there",
                    "Least", "Greatest", "Mean"], rows, "lllrrrrrrr")

    number = 4
    for section in sections:
        lines += heading(f"{number} {section['corner'].capitalize()} corner, {section['mode']} mode", "=")
        for side, title in SIDES:
            worst = worst_ends(args, section, side)
            lines += [f"The {len(worst)} worst {title.lower()} endpoints{of_clock} of the reference are given",
                      "in the following table.", ""]
            rows = []
            for pin, (slack, role, _start, _clock), mine in worst:
                rows.append([pin, role, ns(slack), ns(mine), ns(None if mine is None else mine - slack)])
            lines += table(["Endpoint", "Check", "Reference", "Flow", "Difference"], rows, "llrrr")
        number += 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".part", "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    os.replace(args.output + ".part", args.output)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Flow and sign-off slacks side by side")
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow's MODE_CORNER.tsv files")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--signoff", help="the sign-off's output folder of the level")
    reference.add_argument("--against-flow", help="a folder of the flow's MODE_CORNER.tsv files to compare with")
    parser.add_argument("--corner", action="append", required=True,
                        type=lambda text: pairs(text, "--corner"),
                        help="flow corner and the sign-off's name of it, as slow=slow_1p08V_125C")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--clock", help="rank only the endpoints that this clock captures")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sections = []
    try:
        for corner, signoff_corner in args.corner:
            for mode in args.mode:
                flow = read_facts(os.path.join(args.flow, f"{mode}_{corner}.tsv"), "flow")
                if flow["header"].get("corner") != corner or flow["header"].get("mode") != mode:
                    raise CorrelationError(f"flow report {mode}_{corner}.tsv is of "
                                           f"{flow['header'].get('corner')} {flow['header'].get('mode')}")
                if args.against_flow:
                    signoff = read_facts(os.path.join(args.against_flow, f"{mode}_{corner}.tsv"), "flow")
                else:
                    signoff = read_facts(os.path.join(args.signoff, "timing", mode, signoff_corner, "sta.tsv"),
                                         "sign-off")
                if args.clock and not any(end[3] for end in flow["ends"]["max"].values()):
                    raise CorrelationError(f"flow report {mode}_{corner}.tsv names no clocks")
                sections.append({"corner": corner, "mode": mode, "flow": flow, "signoff": signoff})
        write_report(args, sections)
    except CorrelationError as error:
        print(f"timing-correlation: FAIL, {error}", file=sys.stderr)
        return 1

    for section in sections:
        print(f"{section['corner']:5} {section['mode']:6}"
              + "".join(f"  {title.lower()} {section['flow']['worst'][side]:+.3f} flow"
                        f" {section['signoff']['worst'][side]:+.3f} reference"
                        for side, title in SIDES))
    print(f"timing-correlation: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
