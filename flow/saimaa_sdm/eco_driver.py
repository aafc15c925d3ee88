"""ECO passes on the routed top: extract, judge, repair, until the goal is met or the passes run out.

The result is the best database seen, the routed one included, so a pass that makes timing worse is
never kept. Usage: eco_driver.py RESULTS_DIR PASSES SETUP_GOAL HOLD_GOAL, with ORFS_RUN holding the
flow's make command.
"""
import os
import re
import shutil
import subprocess
import sys

HOOKS = os.path.dirname(os.path.abspath(__file__))


def run(script, stem, **settings):
    command = f"{os.environ['ORFS_RUN']} run RUN_SCRIPT={HOOKS}/{script} RUN_LOG_NAME_STEM={stem} " + \
        " ".join(f"{key}={value}" for key, value in settings.items())
    print(command, flush=True)
    subprocess.run(command, shell=True, check=True)


def extract(results, database, label):
    status = os.path.join(results, f"5_4_eco_{label}.status")
    if os.path.exists(status):
        os.remove(status)
    spef = os.path.join(results, f"5_4_eco_{label}.spef")
    run("eco_extract.tcl", f"5_4_eco_extract_{label}", ECO_DB=database, ECO_SPEF=spef, ECO_STATUS=status)
    words = open(status).read().split()
    figures = dict(zip(words[0::2], words[1::2]))
    if set(figures) != {"setup", "hold", "slew", "capacitance", "clock_pins"}:
        sys.exit(f"eco: unreadable status {status}: {' '.join(words)}")
    figures = {key: float(value) for key, value in figures.items()}
    return spef, figures


def clean(figures):
    return all(figures[key] == 0 for key in ("slew", "capacitance", "clock_pins"))


def score(figures):
    met = clean(figures) and figures["setup"] >= 0 and figures["hold"] >= 0
    return (met, min(figures["setup"], figures["hold"]))


def route_pass(results, number, database, spef, output, notes):
    """One pass, run again in a new session while the router stops on pins without access (DRT-1231):
    twice with those pins' nets unrouted too, then with every signal wire removed."""
    pins = []
    listed = os.path.join(results, f"5_4_eco_pass{number}.pins")
    if os.path.exists(listed):
        os.remove(listed)
    logs = os.environ["ECO_LOG_DIR"]
    for attempt in range(4):
        stem = f"5_4_eco_pass{number}" + (f"_retry{attempt}" if attempt else "")
        settings = dict(ECO_DB=database, ECO_SPEF=spef, ECO_OUT=os.path.join(results, output))
        if pins:
            settings["ECO_PINS"] = listed
        if attempt == 3:
            settings["ECO_ALL"] = 1
        try:
            run("eco.tcl", stem, **settings)
            return True
        except subprocess.CalledProcessError:
            log = open(os.path.join(logs, f"{stem}.log"), errors="replace").read()
            found = re.findall(r"DRT-1231\] Pin (\S+) does not have access point", log)
            if not found:
                return False
            pins.extend(pin for pin in found if pin not in pins)
            with open(listed, "w") as stream:
                stream.write("\n".join(pins) + "\n")
            notes.append(f"pass{number}: {stem} stopped with DRT-1231 on {', '.join(found)}")
    return False


def main():
    results, passes, setup_goal, hold_goal = sys.argv[1], int(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
    database = "5_3_fillcell.odb"
    seen = []
    notes = []
    for number in range(passes + 1):
        label = "routed" if number == 0 else f"pass{number}"
        spef, figures = extract(results, database, label)
        seen.append((database, label, figures))
        if clean(figures) and figures["setup"] >= setup_goal and figures["hold"] >= hold_goal:
            break
        if number == passes:
            break
        output = f"5_4_eco_pass{number + 1}.odb"
        if not route_pass(results, number + 1, database, spef, output, notes):
            notes.append(f"pass{number + 1} stopped and is not taken")
            break
        violations = int(open(os.path.join(results, output + ".violations")).read())
        if violations:
            notes.append(f"pass{number + 1} left {violations} routing violations and is not taken")
            break
        database = output

    best = max(seen, key=lambda entry: score(entry[2]))
    shutil.copyfile(os.path.join(results, best[0]), os.path.join(results, "5_route.odb"))
    lines = [f"goal setup {setup_goal} hold {hold_goal} ps, {passes} passes at most"]
    for database, label, figures in seen:
        lines.append(f"{label:7} {database:22} setup {figures['setup']:7.1f} hold {figures['hold']:7.1f} "
                     f"slew {figures['slew']:.0f} capacitance {figures['capacitance']:.0f} "
                     f"clock_pins {figures['clock_pins']:.0f}")
    lines.extend(notes)
    lines.append(f"result {best[1]} ({best[0]}) as 5_route.odb")
    with open(os.path.join(results, "5_4_eco.summary"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
