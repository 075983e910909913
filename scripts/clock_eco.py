#!/usr/bin/env python3
# ============================================================================
# clock_eco.py : candidates, choice and checks of the clock pin ECO
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading

PINS = [
    "u_fft.u_stage1.g_ram128.u_ram.u_macro/wclk",
    "u_rebuf.g_macro[0].u_ram.u_macro/rclk",
    "u_rebuf.g_macro[0].u_ram.u_macro/wclk",
]

# Clock-check sessions: func and capture time clk_core, shift clk_shift
SESSIONS = [("slow", "clk_core"), ("fast", "clk_core"), ("slow", "clk_shift"), ("fast", "clk_shift")]

# Wire into the 25 fF pin, from the plan, for the first detour, and a
# guess for the gate's clock wire
PS_PER_UM = {"detour": 0.9, "feed": 0.5}
FIRST_REACH_LIMIT = 4.0
REACH_RANGE = (0.3, 12.0)

# Reaches of the walls round a gate's clock pin, in um
FEED_REACHES = [2.0, 2.4]

# Lengths of a stub on a gate's clock wire, in um
STUB_LENGTHS = [6, 12, 18, 24, 30]

# The libraries' default_max_transition at SS, less a margin for this
# session's reading, which stood 1.5 to 2 ps above the sign-off's
SLEW_LIMIT_PS = 320.0
SLEW_MARGIN_PS = 3.0

MODES = ["func", "shift", "capture"]

# Other gated macro pins may move this much at most
NEIGHBOUR_PS = 1.0


def escaped(pin):
    """A pin name as the database and the timer write it"""
    return pin.replace("[", "\\[").replace("]", "\\]")


class Stage:
    def __init__(self, args):
        self.args = args
        self.work = os.path.abspath(args.work)
        os.makedirs(self.work, exist_ok=True)
        self.env = dict(os.environ, PLATFORM_DIR=args.platform)
        self.lines = []
        self.sessions = threading.BoundedSemaphore(args.jobs)

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def run(self, command, log, env=None):
        merged = dict(self.env, **(env or {}))
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=merged).returncode
        if status != 0:
            with open(log) as handle:
                tail = handle.read().splitlines()[-5:]
            raise RuntimeError(f"{os.path.basename(log)} failed ({status}): {' / '.join(tail)}")

    def pnr(self, step, log, **env):
        command = [self.args.pnr, "-no_init", "-no_splash", "-threads", str(self.args.threads), "-exit",
                   self.args.script]
        self.run(command, log, dict(env, ECO_STEP=step))

    # ------------------------------------------------------------------
    # Clock-check sessions
    # ------------------------------------------------------------------

    def time(self, name, def_file, spef_file, pins):
        """Arrivals of the named pins, the register span and the gated
        macro pins, for each session"""
        def one(session):
            corner, clock = session
            log = os.path.join(self.work, f"time_{name}_{corner}_{clock}.log")
            command = [self.args.openroad, "-no_init", "-no_splash", "-exit", self.args.check]
            with self.sessions:
                self.run(command, log, dict(DEF_FILE=def_file, SPEF_FILE=spef_file, CHECK_CORNER=corner,
                                            CHECK_CLOCK=clock, CHECK_PINS=" ".join(escaped(pin) for pin in pins)))
            result = {"arrival": {}, "slew": {}, "gated": {}, "span": None}
            with open(log) as handle:
                text = handle.read()
            if "\nDONE" not in text:
                raise RuntimeError(f"{log} did not finish")
            for line in text.splitlines():
                match = re.match(r"ARRIVAL (\S+) (\S+) (\S+)$", line)
                if match:
                    if match.group(2) == "none":
                        raise RuntimeError(f"{log}: no arrival at {match.group(1)}")
                    result["arrival"][match.group(1).replace("\\", "")] = float(match.group(2))
                    result["slew"][match.group(1).replace("\\", "")] = float(match.group(3))
                match = re.match(r"GROUP u_occ_core registers \d+ (\S+) \S+ (\S+)$", line)
                if match:
                    result["span"] = (float(match.group(1)), float(match.group(2)))
                match = re.match(r"GATED u_occ_core (\S+) (\S+)$", line)
                if match:
                    result["gated"][match.group(1)] = float(match.group(2))
            if result["span"] is None:
                raise RuntimeError(f"{log}: no register span")
            return session, result

        with concurrent.futures.ThreadPoolExecutor(len(SESSIONS)) as pool:
            return dict(pool.map(one, SESSIONS))

    # ------------------------------------------------------------------
    # One change: route, splice, extract
    # ------------------------------------------------------------------

    def build(self, name, changes, odb_file=None):
        folder = os.path.join(self.work, name)
        os.makedirs(folder, exist_ok=True)
        path = lambda file: os.path.join(folder, file)
        with open(path("change.txt"), "w") as handle:
            for pin, action, value in changes:
                handle.write(f"{{{pin}}} {action} {value}\n")
        self.pnr("edit", path("edit.log"), IN_DEF=self.args.start_def, CHANGE_FILE=path("change.txt"),
                 CHANGE_LOG=path("change.log"), EDIT_DEF=path("edit.def"), NETS_FILE=path("nets.txt"),
                 TRIM_FILE=path("trim.txt"), BLOCKAGE_FILE=path("blockages.txt"), STUB_FILE=path("stubs.txt"))
        edited = path("edit.def")
        if os.path.getsize(path("trim.txt")) > 1:
            self.run([sys.executable, self.args.splice, "--trim", path("trim.txt"), edited, path("cut.def")],
                     path("trim.log"))
            edited = path("cut.def")
        self.pnr("route", path("route.log"), IN_DEF=edited, NETS_FILE=path("nets.txt"),
                 TRIM_FILE=path("trim.txt"), BLOCKAGE_FILE=path("blockages.txt"),
                 SCRATCH_DEF=path("scratch.def"), DRC_FILE=path("route_drc.rpt"))
        self.run([sys.executable, self.args.splice, edited, path("scratch.def"), path("nets.txt"),
                  path("spliced.def")], path("splice.log"))
        if os.path.getsize(path("stubs.txt")) > 1:
            self.run([sys.executable, self.args.splice, "--extend", path("stubs.txt"), path("spliced.def"),
                      path("final.def")], path("stub.log"))
            os.remove(path("spliced.def"))
        else:
            os.replace(path("spliced.def"), path("final.def"))
        env = dict(IN_DEF=path("final.def"), SDC_FILE=self.args.sdc, SPEF_FILE=path("final.spef"),
                   NETS_FILE=path("nets.txt"), CHECK_FILE=path("check_drc.rpt"))
        if odb_file:
            env["ODB_FILE"] = odb_file
            env["MARKS_FILE"] = self.marks
        self.pnr("finish", path("finish.log"), **env)
        for scratch in ("scratch.def", "edit.def", "cut.def"):
            if os.path.exists(path(scratch)):
                os.remove(path(scratch))
        with open(path("change.log")) as handle:
            detail = handle.read().strip()
        return path("final.def"), path("final.spef"), detail

    def hold(self, name, mode, def_file, spef_file):
        """Hold slack at FF of the block and of each changed pin's macro"""
        log = os.path.join(self.work, f"hold_{name}_{mode}.log")
        self.pnr("hold", log, IN_DEF=def_file, MODE_SDC=os.path.join(self.args.sdc_dir, f"ssbm_{mode}.sdc"),
                 SPEF_FILE=spef_file, ECO_PINS=" ".join(PINS))
        with open(log) as handle:
            found = re.findall(r"^ECO: hold FF (\S+) (\S+)$", handle.read(), re.M)
        if len(found) != 1 + len(PINS):
            raise RuntimeError(f"{log}: hold figures missing")
        return [(scope, float(value)) for scope, value in found]

    def candidate(self, name, changes, odb_file=None):
        def_file, spef_file, detail = self.build(name, changes, odb_file)
        timing = self.time(name, def_file, spef_file, self.watch)
        return {"name": name, "changes": changes, "timing": timing, "detail": detail,
                "def": def_file, "spef": spef_file}

    def trial(self, name, changes):
        """A candidate whose route or rule check may fail, which then
        leaves it out with its reason"""
        try:
            return self.candidate(name, changes)
        except RuntimeError as error:
            return {"name": name, "changes": changes, "failed": str(error).splitlines()[0][:90]}



def margins(timing, pin):
    """Margin inside the register span, per session"""
    result = {}
    for session, data in timing.items():
        first, last = data["span"]
        arrival = data["arrival"][pin]
        result[session] = min(arrival - first, last - arrival)
    return result


def main():
    parser = argparse.ArgumentParser(description="metal-only ECO of gated register-file clock pins")
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--script", required=True, help="the stage's layout script")
    parser.add_argument("--check", required=True, help="the clock check")
    parser.add_argument("--splice", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--start-spef", required=True)
    parser.add_argument("--start-odb", required=True, help="the release database, for its keep marks")
    parser.add_argument("--sdc", required=True, help="the flow's constraints of the routed database")
    parser.add_argument("--sdc-dir", required=True, help="the sign-off constraints by mode")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--odb", required=True, help="database written when every check passes")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--force", help="skip the choice and make this change at every pin, "
                        "which the checks must then judge (buffer fails them)")
    args = parser.parse_args()

    stage = Stage(args)
    failures = []
    try:
        failures = run(stage, args)
    except (RuntimeError, KeyError, OSError) as error:
        failures = [f"stage stopped: {error}"]
    stage.say()
    stage.say("PASS" if not failures else "FAIL: " + "; ".join(failures))
    with open(args.report, "w") as handle:
        handle.write("\n".join(stage.lines) + "\n")
    sys.exit(1 if failures else 0)


def run(stage, args):
    say = stage.say
    work = stage.work

    # Keep marks, plan and release figures
    stage.marks = os.path.join(work, "marks.txt")
    stage.pnr("marks", os.path.join(work, "marks.log"), ODB_FILE=args.start_odb, MARKS_FILE=stage.marks)
    plan_file = os.path.join(work, "plan.txt")
    stage.pnr("plan", os.path.join(work, "plan.log"), IN_DEF=args.start_def, PLAN_FILE=plan_file,
              ECO_PINS=" ".join(PINS))
    plans = {}
    with open(plan_file) as handle:
        for line in handle:
            fields = re.findall(r"\{[^}]*\}|\S+", line)
            fields = [field.strip("{}") for field in fields]
            entry = dict(zip(fields[0::2], fields[1::2]))
            plans[entry["pin"]] = entry
    # Slews are watched at the macro pin and at the gate's two clock pins
    watched = {}
    for pin in PINS:
        gate = plans[pin]["gate"].replace("\\", "")
        watched[pin] = [pin, f"{gate}/CLK", f"{gate}/GCLK"]
    stage.watch = [name for pin in PINS for name in watched[pin]]
    stage.watched = watched
    tap_pins = []
    for pin in PINS:
        tap_pins += [plans[pin]["buffer_in"], plans[pin]["tap_sink"].replace("\\", "")]
    base = stage.time("release", args.start_def, args.start_spef, stage.watch + tap_pins)
    if args.force:
        say(f"Change forced: {args.force} at every pin, no candidates")
        return finish(stage, args, base, [(pin, args.force, "") for pin in PINS], [])

    say(f"Clock pin ECO on {args.start_def}")
    say(f"Arrivals by the clock check's sessions (one corner, one clock, extracted SPEF, no SDC), ps")
    say()
    say("Release layout")
    for session, data in base.items():
        say(f"  {session[0]:5} {session[1]:9} registers {data['span'][0]:7.1f} to {data['span'][1]:7.1f}")

    # Candidates: two kinds of detour, each in three passes, and the
    # spare cells
    def need_room(pin):
        fast = base[("fast", "clk_core")]
        slow = base[("slow", "clk_core")]
        return fast["span"][0] - fast["arrival"][pin], slow["span"][1] - slow["arrival"][pin]

    def first_reach(pin, kind):
        need, room = need_room(pin)
        target = (need + room) / 2
        return round(min(max(target / PS_PER_UM[kind] / 2, REACH_RANGE[0]), FIRST_REACH_LIMIT), 2)

    builds = {
        "buffer": [(pin, "buffer", "") for pin in PINS],
        "invnor": [(pin, "invnor", "") for pin in PINS],
        "detour_1": [(pin, "detour", first_reach(pin, "detour")) for pin in PINS],
    }
    # The gate's clock wire answers its walls' reach unevenly, and the two
    # RE buffer gates stand side by side, so its reach is scanned on a grid,
    # as is the length of a stub on it
    for reach in FEED_REACHES:
        builds[f"feed_{reach}"] = [(pin, "feed", reach) for pin in PINS]
    for length in STUB_LENGTHS:
        builds[f"stub_{length}"] = [(pin, "stub", length) for pin in PINS]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        futures = {name: pool.submit(stage.trial, name, changes) for name, changes in builds.items()}
        for name, future in futures.items():
            results[name] = future.result()
    for name in ("buffer", "invnor", "detour_1"):
        if "failed" in results[name]:
            raise RuntimeError(f"candidate {name}: {results[name]['failed']}")

    # A second detour of the gate's output wire: each session's arrival and
    # the slews at SS fitted to a line through the release and the first,
    # and the reach whose smaller margin is largest with the slews under
    # the limit
    def fitted(pin, points, low, high):
        (reach_1, result_1), (reach_2, result_2) = points
        lines = []
        for session in SESSIONS:
            first, last = result_2[session]["span"]
            a_1 = result_1[session]["arrival"][pin]
            a_2 = result_2[session]["arrival"][pin]
            slope = (a_2 - a_1) / (reach_2 - reach_1)
            lines.append((a_1 - slope * reach_1, slope, first, last))
        slews = []
        for session in SESSIONS[0::2]:
            for name in watched[pin]:
                s_1 = result_1[session]["slew"][name]
                s_2 = result_2[session]["slew"][name]
                slope = (s_2 - s_1) / (reach_2 - reach_1)
                slews.append((s_1 - slope * reach_1, slope))
        best = None
        for index in range(int((high - low) / 0.05) + 1):
            trial = low + index * 0.05
            margin = min(min(start + slope * trial - first, last - start - slope * trial)
                         for start, slope, first, last in lines)
            excess = max(start + slope * trial for start, slope in slews) - (SLEW_LIMIT_PS - SLEW_MARGIN_PS)
            score = (excess <= 0, margin if excess <= 0 else -excess)
            if best is None or score > best[1]:
                best = (round(trial, 2), score)
        return best[0]

    second = [(pin, "detour", fitted(pin, [(0.0, base), (reach, results["detour_1"]["timing"])], *REACH_RANGE))
              for pin, _, reach in builds["detour_1"]]
    results["detour_2"] = stage.candidate("detour_2", second)

    # A stub touches no other wire, and its delay grows smoothly with its
    # length, so each pin's arrivals and slews are interpolated between the
    # lengths of the grid that routed clean, and each pin takes the length
    # whose smaller margin is largest within the slew limit. The lengths
    # are then built together.
    def pin_best(pin):
        points = [(0, base)]
        for length in STUB_LENGTHS:
            result = results[f"stub_{length}"]
            if "failed" in result:
                break
            points.append((length, result["timing"]))
        if len(points) < 2:
            return None

        def at(value, pick):
            for (low, low_timing), (high, high_timing) in zip(points, points[1:]):
                if low <= value <= high:
                    share = (value - low) / (high - low)
                    return pick(low_timing) + share * (pick(high_timing) - pick(low_timing))
            raise ValueError(value)

        best = None
        for step in range(int(points[-1][0] / 0.5) + 1):
            length = step * 0.5
            margin = min(min(at(length, lambda timing: timing[session]["arrival"][pin]) - first,
                             last - at(length, lambda timing: timing[session]["arrival"][pin]))
                         for session in SESSIONS
                         for first, last in [base[session]["span"]])
            slew = max(at(length, lambda timing: timing[session]["slew"][name])
                       for session in SESSIONS[0::2] for name in watched[pin])
            if slew <= SLEW_LIMIT_PS - SLEW_MARGIN_PS and (best is None or margin > best[1]):
                best = (length, margin)
        return best[0] if best and best[0] > 0 else None

    best_length = {pin: pin_best(pin) for pin in PINS}
    mixed = [(pin, "stub", best_length[pin]) for pin in PINS if best_length[pin] is not None]
    mixed += [(pin, "keep", "") for pin in PINS if best_length[pin] is None]
    results["stub_mix"] = stage.trial("stub_mix", mixed)

    # Tap one level further down the tree, from the release timing: the
    # early buffer would take the arrival of the nearest load of that net
    say()
    say("Tap one tree level further down (not routed; arrival moved by the difference between the")
    say("early buffer's input and the nearest load of the lower net)")
    tap = {}
    for pin in PINS:
        entry = plans[pin]
        shifted = {}
        for session, data in base.items():
            delta = data["arrival"][entry["tap_sink"].replace("\\", "")] - data["arrival"][entry["buffer_in"]]
            shifted[session] = data["arrival"][pin] + delta
        tap[pin] = shifted
        say(f"  {pin}: net {entry['tap_net']}, {entry['tap_gap']} um from the buffer, "
            f"+{shifted[('fast', 'clk_core')] - base[('fast', 'clk_core')]['arrival'][pin]:.1f} ps FF, "
            f"+{shifted[('slow', 'clk_core')] - base[('slow', 'clk_core')]['arrival'][pin]:.1f} ps SS")

    # Candidate table
    say()
    say("Candidates (func and capture: clk_core; shift: clk_shift); margin is the smaller distance")
    say("to the register span's ends over the four sessions, negative outside; slew is the largest")
    say(f"at SS of the macro pin and the gate's CLK and GCLK, against {SLEW_LIMIT_PS - SLEW_MARGIN_PS:.0f} ps")
    say()
    say(f"{'pin':44} {'candidate':18} {'value':>6} {'SS':>7} {'FF':>7} {'SS shift':>9} {'FF shift':>9} "
        f"{'margin':>7} {'slew':>6}")
    names = (["detour_1", "detour_2"] + [f"feed_{reach}" for reach in FEED_REACHES]
             + [f"stub_{length}" for length in STUB_LENGTHS] + ["stub_mix", "buffer", "invnor"])
    choice = {}
    for pin in PINS:
        rows = [("release", "", base, None)]
        rows.append(("tap", "est.", None, tap[pin]))
        for name in names:
            value = next((str(value) for item, action, value in results[name]["changes"] if item == pin), "")
            if "failed" in results[name]:
                say(f"{pin:44} {name:18} {value:>6} left out: {results[name]['failed']}")
                continue
            rows.append((name, value, results[name]["timing"], None))
        for name, value, timing, estimate in rows:
            if timing is not None:
                arrival = {session: timing[session]["arrival"][pin] for session in SESSIONS}
                margin = min(margins(timing, pin).values())
                slew = worst_slew(timing, stage.watched[pin])
                slew_text = f"{slew:6.1f}"
            else:
                arrival = estimate
                margin = min(min(arrival[session] - base[session]["span"][0],
                                 base[session]["span"][1] - arrival[session]) for session in SESSIONS)
                slew = None
                slew_text = f"{'none':>6}"
            say(f"{pin:44} {name:18} {value:>6} {arrival[('slow', 'clk_core')]:7.1f} "
                f"{arrival[('fast', 'clk_core')]:7.1f} {arrival[('slow', 'clk_shift')]:9.1f} "
                f"{arrival[('fast', 'clk_shift')]:9.1f} {margin:7.1f} {slew_text}")
        say()

    # Pins of one macro take their change from the same build, since their
    # gates stand side by side and each one's wires move the other's
    groups = {}
    for pin in PINS:
        groups.setdefault(pin.rsplit("/", 1)[0], []).append(pin)
    failures = []
    choice = {}
    for macro, members in groups.items():
        best = None
        for name in names:
            if "failed" in results[name]:
                continue
            timing = results[name]["timing"]
            if any(worst_slew(timing, stage.watched[pin]) > SLEW_LIMIT_PS - SLEW_MARGIN_PS for pin in members):
                continue
            margin = min(min(margins(timing, pin).values()) for pin in members)
            if best is None or margin > best[1]:
                best = (name, margin)
        if best is None:
            failures.append(f"{macro} fits no candidate within the slew limit")
            continue
        say(f"Chosen for {macro}: {best[0]}, margin {best[1]:.1f} ps")
        if best[1] < 0:
            failures.append(f"{macro} fits no candidate (best {best[0]}, {best[1]:.1f} ps)")
        for pin in members:
            choice[pin] = best
    if failures:
        return failures

    # The chosen change, built again as one
    final_changes = []
    for pin in PINS:
        name = choice[pin][0]
        final_changes += [change for change in results[name]["changes"] if change[0] == pin]
    return finish(stage, args, base, final_changes, failures)


def worst_slew(timing, names):
    """Largest slew at SS, over both clocks, of the named pins"""
    return max(timing[session]["slew"][name] for session in SESSIONS[0::2] for name in names)


def finish(stage, args, base, final_changes, failures):
    say = stage.say
    work = stage.work
    pending_odb = os.path.join(work, "final.odb")
    final = stage.candidate("final", final_changes, pending_odb)
    say()
    say("Change made")
    for line in final["detail"].splitlines():
        say(f"  {line}")

    # Whole clock check and neighbours
    say()
    say("Final layout")
    for session in SESSIONS:
        data = final["timing"][session]
        start = base[session]
        moved = [abs(data["gated"][pin] - start["gated"][pin]) for pin in start["gated"]
                 if pin.replace("\\", "") not in PINS]
        worst = max(moved) if moved else 0.0
        say(f"  {session[0]:5} {session[1]:9} registers {data['span'][0]:7.1f} to {data['span'][1]:7.1f} "
            f"(release {start['span'][0]:7.1f} to {start['span'][1]:7.1f}), "
            f"{len(moved)} other gated pins moved {worst:.2f} ps at most")
        if worst > NEIGHBOUR_PS:
            failures.append(f"another gated pin moved {worst:.2f} ps at {session[0]} {session[1]}")
        for pin in PINS:
            first, last = data["span"]
            arrival = data["arrival"][pin]
            if arrival < first or arrival > last:
                failures.append(f"{pin} outside the span at {session[0]} {session[1]}")

    say()
    say(f"{'pin':44} {'SS':>7} {'FF':>7} {'SS shift':>9} {'FF shift':>9} {'margin':>7} {'slew':>6} {'release':>8}")
    for pin in PINS:
        arrival = {session: final["timing"][session]["arrival"][pin] for session in SESSIONS}
        slew = worst_slew(final["timing"], stage.watched[pin])
        say(f"{pin:44} {arrival[('slow', 'clk_core')]:7.1f} {arrival[('fast', 'clk_core')]:7.1f} "
            f"{arrival[('slow', 'clk_shift')]:9.1f} {arrival[('fast', 'clk_shift')]:9.1f} "
            f"{min(margins(final['timing'], pin).values()):7.1f} {slew:6.1f} "
            f"{worst_slew(base, stage.watched[pin]):8.1f}")
        if slew > SLEW_LIMIT_PS - SLEW_MARGIN_PS:
            failures.append(f"slew {slew:.1f} ps on the branch of {pin}")
    say()

    check_log = os.path.join(work, "clock_check.log")
    status = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", args.check],
                            stdout=open(check_log, "w"), stderr=subprocess.STDOUT,
                            env=dict(stage.env, DEF_FILE=final["def"], SPEF_FILE=final["spef"],
                                     CHECK_JOBS=str(args.jobs))).returncode
    with open(check_log) as handle:
        summary = [line for line in handle.read().splitlines() if re.match(r"\d+ passed, \d+ failed", line)]
    say(f"  whole clock check: {summary[-1] if summary else 'no summary'}")
    if status != 0 or not summary:
        failures.append("the whole clock check fails on the change")

    with concurrent.futures.ThreadPoolExecutor(6) as pool:
        jobs = {(mode, name): pool.submit(stage.hold, name, mode, def_file, spef_file)
                for mode in MODES
                for name, def_file, spef_file in (("release", args.start_def, args.start_spef),
                                                  ("change", final["def"], final["spef"]))}
        holds = {key: job.result() for key, job in jobs.items()}
    for mode in MODES:
        for (scope, start), (_, changed) in zip(holds[(mode, "release")], holds[(mode, "change")]):
            say(f"  hold at FF, {mode:7} {scope:40} release {start:7.2f} ps, change {changed:7.2f} ps")
            # This session reads scan flops' D pins in shift mode, which
            # sign-off leaves out, so a miss that the release has too is
            # compared, not failed
            if changed < 0 and changed < start - 0.01:
                failures.append(f"hold at FF of {scope} in {mode} is {changed:.2f} ps")

    if not failures:
        os.replace(pending_odb, args.odb)
        shutil.copy(final["def"], os.path.join(work, "change.def"))
        say(f"Written {args.odb}")
    return failures


if __name__ == "__main__":
    main()
