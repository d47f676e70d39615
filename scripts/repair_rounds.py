#!/usr/bin/env python3
# ============================================================================
# repair_rounds.py
# Routed repair rounds timed by the sign-off's extraction
# ============================================================================

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"

# Kind of session, its corner, mode and the figure that it mends
KINDS = {
    "setup": ("slow", "func", f"setup_slack_func_{SLOW}_ns"),
    "hold_func": ("fast", "func", f"hold_slack_func_{FAST}_ns"),
    "hold_shift": ("fast", "shift", f"hold_slack_shift_{FAST}_ns"),
    "capture": ("slow", "func", "capture_margin_ns"),
}

SPEF = {"slow": f"{SLOW}.spef", "fast": f"{FAST}.spef"}

# A change counts only where it gains more than this
LEAST_GAIN_NS = 0.001


class RoundError(Exception):
    pass


def run(command, log, env=None):
    with open(log, "w") as stream:
        status = subprocess.call(command, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                 env=env)
    if status != 0:
        raise RoundError(f"'{command}' exited with {status}, log in {log}")


def session(args, kind, corner, mode, spef, source, target, margin):
    env = dict(os.environ)
    env.update({
        "REPAIR_KIND": kind,
        "REPAIR_CORNER": corner,
        "REPAIR_SDC": os.path.abspath(args.sdc[mode]),
        "REPAIR_SPEF": spef,
        "REPAIR_INPUT": source,
        "REPAIR_OUTPUT": target,
        "REPAIR_MARGIN": f"{margin}",
        "REPAIR_REPORT_DIR": os.path.dirname(target),
        "REPAIR_SKEW_LIMIT": "" if args.skew_limit is None else f"{args.skew_limit}",
    })
    name = os.path.splitext(os.path.basename(target))[0]
    log = os.path.join(args.work, f"{name}.log")
    run(f"{args.session} RUN_LOG_NAME_STEM=repair_{name}", log, env)
    for suffix in (".odb", ".def"):
        if not os.path.isfile(os.path.splitext(target)[0] + suffix):
            raise RoundError(f"session {name} wrote no {suffix} file, log in {log}")
    with open(log) as stream:
        text = stream.read().splitlines()
    lines = [line.strip() for line in text if line.startswith("Repair:")]
    if not lines:
        raise RoundError(f"session {name} printed no result line, log in {log}")
    margins = [line.split()[-2] for line in text if line.startswith("Captures: worst margin")]
    skews = [line.split()[-2] for line in text if line.startswith("Clock: register skew") and line.endswith(" ns")
             and len(line.split()) == 5]
    return lines[-1], (float(margins[-1]) if margins else None), (float(skews[-1]) if skews else None)


def timing(args, odb_file, name):
    """The sign-off's slack run on the layout's DEF, then the capture
    windows in a session on its slow parasitics"""
    def_file = os.path.splitext(odb_file)[0] + ".def"
    out = os.path.join(args.work, f"timing_{name}")
    command = args.timing.format(def_file=shlex.quote(os.path.abspath(def_file)),
                                 out=shlex.quote(os.path.abspath(out)))
    run(command, os.path.join(args.work, f"timing_{name}.log"))
    report = os.path.join(out, "report.json")
    if not os.path.isfile(report):
        raise RoundError(f"no timing report {report}")
    with open(report) as stream:
        figures = json.load(stream).get("figures", {})
    needed = [figure for kind, (_corner, _mode, figure) in KINDS.items() if kind not in ("capture", "skew")]
    missing = [figure for figure in needed if figure not in figures]
    if missing:
        raise RoundError(f"{report} lacks {', '.join(missing)}")
    for corner in SPEF.values():
        if not os.path.isfile(os.path.join(out, "parasitics", corner)):
            raise RoundError(f"{out}/parasitics has no {corner}")
    measure = os.path.join(args.work, f"measure_{name}.odb")
    _line, margin, skew = session(args, "none", "slow", "func", os.path.join(out, "parasitics", SPEF["slow"]),
                                  os.path.abspath(odb_file), measure, 0.0)
    if margin is None:
        raise RoundError(f"session measure_{name} printed no capture margin")
    figures["capture_margin_ns"] = margin
    if args.skew_limit is not None:
        if skew is None:
            raise RoundError(f"session measure_{name} printed no register skew")
        figures["skew_margin_ns"] = args.skew_limit - skew
    for suffix in (".odb", ".def"):
        os.remove(os.path.splitext(measure)[0] + suffix)
    return out, figures


def slacks(figures):
    return {key: value for key, value in figures.items()
            if "_slack_" in key or key in ("capture_margin_ns", "skew_margin_ns")}


def margins(args):
    return {"setup": args.setup_margin, "hold_func": args.hold_margin, "hold_shift": args.hold_margin,
            "capture": args.capture_margin, "skew": args.skew_margin}


def worse_elsewhere(before, after, kind, aims):
    """Figures other than the mended one that fell below both their aim and
    their previous value, as text and as the kinds that mend them"""
    lost = []
    kinds = []
    for key, value in slacks(after).items():
        if key == KINDS[kind][2] or key not in before:
            continue
        aim = 0.0
        mender = None
        for other, (_corner, _mode, figure) in KINDS.items():
            if figure == key:
                aim = aims[other]
                mender = other
        if value < aim and value < before[key] - LEAST_GAIN_NS:
            lost.append(f"{key} {before[key]:+.3f} to {value:+.3f}")
            if mender:
                kinds.append(mender)
    return lost, kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--session", required=True, help="command that runs one session")
    parser.add_argument("--timing", required=True,
                        help="command that times {def_file} into the folder {out}")
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--capture-margin", type=float, required=True,
                        help="least distance of every bank's captures to the ends of their window")
    parser.add_argument("--skew-limit", type=float,
                        help="register clock skew that the level allows, which adds a skew session")
    parser.add_argument("--skew-margin", type=float, default=0.0,
                        help="least distance of the register skew to its limit")
    parser.add_argument("--max-sessions", type=int, default=8)
    args = parser.parse_args()
    if args.skew_limit is not None:
        KINDS["skew"] = ("slow", "func", "skew_margin_ns")
    args.sdc = {"func": args.sdc_func, "shift": args.sdc_shift}

    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    aims = margins(args)
    rows = []
    started = time.time()

    # Starting point
    start = os.path.join(args.work, "step0.odb")
    session(args, "none", "slow", "func", "", os.path.abspath(args.input), start, 0.0)
    timing_dir, figures = timing(args, start, "step0")
    best = start
    rows.append(("0", "start", "", "kept", figures))

    rejected = set()
    count = 0
    while count < args.max_sessions:
        missing = [kind for kind in KINDS if figures[KINDS[kind][2]] < aims[kind]]
        open_kinds = [kind for kind in missing if kind not in rejected]
        if not open_kinds:
            break
        kind = open_kinds[0]
        corner, mode, figure = KINDS[kind]
        count += 1
        target = os.path.join(args.work, f"step{count}.odb")
        session_kind = {"setup": "setup", "capture": "capture", "skew": "skew"}.get(kind, "hold")
        line, _margin, _skew = session(args, session_kind, corner, mode,
                                os.path.join(timing_dir, "parasitics", SPEF[corner]), best, target, aims[kind])
        print(line, flush=True)
        new_dir, new_figures = timing(args, target, f"step{count}")
        gain = new_figures[figure] - figures[figure]
        lost, lost_kinds = worse_elsewhere(figures, new_figures, kind, aims)

        # A session that gains but takes another figure below its aim gets
        # one session of that figure's kind behind it, and the two are kept
        # together where they lose nothing against the layout before them
        if gain > LEAST_GAIN_NS and lost and lost_kinds and count < args.max_sessions:
            follow = lost_kinds[0]
            follow_corner, follow_mode, _follow_figure = KINDS[follow]
            count += 1
            follow_target = os.path.join(args.work, f"step{count}.odb")
            follow_kind = {"setup": "setup", "capture": "capture", "skew": "skew"}.get(follow, "hold")
            line, _margin, _skew = session(args, follow_kind, follow_corner, follow_mode,
                                    os.path.join(new_dir, "parasitics", SPEF[follow_corner]), target,
                                    follow_target, aims[follow])
            print(line, flush=True)
            follow_dir, follow_figures = timing(args, follow_target, f"step{count}")
            pair_gain = follow_figures[figure] - figures[figure]
            pair_lost, _kinds = worse_elsewhere(figures, follow_figures, kind, aims)
            rows.append((str(count - 1), kind, f"{gain:+.3f}", f"kept with {count} ({'; '.join(lost)})", new_figures))
            if pair_gain > LEAST_GAIN_NS and not pair_lost:
                rows.append((str(count), follow, f"{follow_figures[KINDS[follow][2]] - new_figures[KINDS[follow][2]]:+.3f}",
                             f"kept, {kind} gains {pair_gain:+.3f}", follow_figures))
                best, timing_dir, figures = follow_target, follow_dir, follow_figures
                rejected.clear()
                continue
            rows[-1] = (str(count - 1), kind, f"{gain:+.3f}", f"dropped with {count} ({'; '.join(lost)})", new_figures)
            reason = "; ".join(pair_lost) if pair_lost else f"gain {pair_gain:+.3f} ns"
            rows.append((str(count), follow, "", f"dropped ({reason})", follow_figures))
            rejected.add(kind)
            continue

        if gain > LEAST_GAIN_NS and not lost:
            rows.append((str(count), kind, f"{gain:+.3f}", "kept", new_figures))
            best, timing_dir, figures = target, new_dir, new_figures
            rejected.clear()
        else:
            reason = "; ".join(lost) if lost else f"gain {gain:+.3f} ns"
            rows.append((str(count), kind, f"{gain:+.3f}", f"dropped ({reason})", new_figures))
            rejected.add(kind)

    # The kept layout's sign-off parasitics serve the reports that follow
    final_timing = os.path.join(args.work, "final_timing")
    os.symlink(os.path.basename(timing_dir), final_timing)

    shutil.copyfile(best, args.output)
    shutil.copyfile(os.path.splitext(best)[0] + ".def", os.path.splitext(args.output)[0] + ".def")

    # Table of the sessions and the final read
    keys = [KINDS[kind][2] for kind in KINDS]
    with open(os.path.join(args.work, "rounds.txt"), "w") as table:
        skew_head = ("  Skew     ", "  margin   ") if "skew" in KINDS else ("", "")
        table.write("Session  Kind        Gain      Setup slow  Hold fast  Hold fast  Capture   " + skew_head[0] + "  Result\n")
        table.write("                       (ns)      func (ns)   func (ns)  shift (ns) margin (ns)" + skew_head[1] + "\n")
        for number, kind, gain, result, values in rows:
            table.write(f"{number:<8} {kind:<11} {gain:>6}   " +
                        "  ".join(f"{values[key]:+9.3f}" for key in keys) + f"   {result}\n")
        table.write("\nFinal read of every corner and mode on the sign-off's parasitics:\n")
        for key, value in sorted(slacks(figures).items()):
            table.write(f"  {key:<40} {value:+.3f}\n")
        missing = [kind for kind in KINDS if figures[KINDS[kind][2]] < aims[kind]]
        if missing:
            table.write(f"\nAims missed: {', '.join(missing)}; no session gained on them.\n")
        else:
            table.write("\nEvery aim is met, so no further session changes the layout.\n")
        table.write(f"Setup aim {aims['setup']:.3f} ns, hold aim {aims['hold_func']:.3f} ns, "
                    f"capture margin aim {aims['capture']:.3f} ns, "
                    f"{count} sessions, {time.time() - started:.0f} s\n")
    with open(os.path.join(args.work, "rounds.txt")) as table:
        print(table.read())

    # A layout that misses zero at any corner and mode fails the stage
    failing = [key for key, value in slacks(figures).items() if value < 0 and key != "capture_margin_ns"]
    if failing:
        print(f"repair rounds: FAIL, below zero: {', '.join(failing)}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except RoundError as error:
        print(f"repair rounds: FAIL, {error}")
        sys.exit(1)
