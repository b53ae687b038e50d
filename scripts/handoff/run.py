#!/usr/bin/env python3
"""Hand-off tool session"""
import os
import re
import subprocess
import sys

# Warnings that the kit's own files raise in every session, each with its reason
WARNING = r"^(Warning |\[WARNING STA-)"
ALLOWED = [
    # timing groups on output pins in the kit's cell Liberty
    WARNING + r"1212\b",
    # cells whose arcs differ between the kit's corners
    WARNING + r"1111\b.* cell asap7sc7p5t_",
    # SRAM views, which exist at typical only and are read once for each corner
    WARNING + r"1140\b.*/platforms/asap7/lib/",
    # fill, decap and tap cells, which have no timing view
    WARNING + r"198\b.* module (FILLER|DECAP|TAPCELL)\w* not found",
]
PROBLEM = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR)\b|Traceback|FAIL")
PROGRESS = re.compile(r"^(handoff|chains)\b")


# Run one session into its log, showing its progress, and list what it reported amiss
def run_session(command, log_name, extra_env=None):
    os.makedirs(os.path.dirname(log_name) or ".", exist_ok=True)
    env = dict(os.environ, **(extra_env or {}))
    allowed = 0
    problems = []
    try:
        process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        return [f"cannot run {command[0]}: {error}"], 0
    with open(log_name, "w") as log:
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if PROBLEM.search(line):
                if any(re.search(pattern, line) for pattern in ALLOWED):
                    allowed += 1
                    continue
                problems.append(line)
                print(line, flush=True)
            elif PROGRESS.match(line):
                print(line, flush=True)
    status = process.wait()
    if status:
        problems.append(f"{command[0]} ended with status {status}, see {log_name}")
    return problems, allowed


if __name__ == "__main__":
    log_name, command = sys.argv[1], sys.argv[2:]
    problems, allowed = run_session(command, log_name)
    print(f"handoff: {log_name}, {allowed} kit warnings allowed, {len(problems)} problems")
    sys.exit(1 if problems else 0)
