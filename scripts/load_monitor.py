#!/usr/bin/env python3
"""Sample the machine's processor and memory use, grouped by sign-off run.

load_monitor.py record OUT.tsv [SECONDS]   sample until killed
load_monitor.py summary OUT.tsv            peak and mean figures of a recording

A process belongs to the sign-off run among its ancestors, named by that run's --out
folder, or else to its own make target's group "other".
"""

import collections
import os
import signal
import sys
import time

TICK = os.sysconf("SC_CLK_TCK")
PAGE = os.sysconf("SC_PAGE_SIZE")


def read_processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                text = handle.read()
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                command = handle.read().split(b"\0")
        except OSError:
            continue
        name = text[text.index("(") + 1:text.rindex(")")]
        fields = text[text.rindex(")") + 2:].split()
        table[int(entry)] = {
            "name": name,
            "parent": int(fields[1]),
            "ticks": int(fields[11]) + int(fields[12]),
            "threads": int(fields[17]),
            "rss": int(fields[21]) * PAGE,
            "command": [part.decode(errors="replace") for part in command if part],
        }
    return table


def run_label(command):
    if "run" not in command[1:]:
        return None
    if not any(os.path.basename(part) == "signoff" for part in command[:command.index("run", 1)]):
        return None
    if "--out" in command:
        return os.path.basename(command[command.index("--out") + 1].rstrip("/"))
    return os.path.basename(command[2])


def group_of(pid, table, cache):
    chain = []
    group = "other"
    while pid in table and pid > 1:
        if pid in cache:
            group = cache[pid]
            break
        chain.append(pid)
        label = run_label(table[pid]["command"])
        if label:
            group = label
            break
        pid = table[pid]["parent"]
    for member in chain:
        cache[member] = group
    return group


def machine_memory():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0]) * 1024
    return values["MemTotal"] - values["MemAvailable"]


def record(path, interval):
    stop = []
    signal.signal(signal.SIGTERM, lambda *_: stop.append(1))
    signal.signal(signal.SIGINT, lambda *_: stop.append(1))
    previous = read_processes()
    last = time.monotonic()
    start = time.time()
    with open(path, "w") as out:
        out.write("seconds\tgroup\tprogram\tcores\tthreads\trss_mb\n")
        while not stop:
            time.sleep(interval)
            table = read_processes()
            now = time.monotonic()
            span = now - last
            last = now
            cache = {}
            rows = collections.defaultdict(lambda: [0.0, 0, 0])
            for pid, process in table.items():
                before = previous.get(pid)
                ticks = process["ticks"] - (before["ticks"] if before and before["name"] == process["name"] else 0)
                if ticks < 0:
                    ticks = process["ticks"]
                key = (group_of(pid, table, cache), process["name"])
                rows[key][0] += ticks / TICK / span
                rows[key][1] += process["threads"]
                rows[key][2] += process["rss"]
            previous = table
            stamp = round(time.time() - start, 1)
            for (group, name), (cores, threads, rss) in sorted(rows.items()):
                if cores >= 0.05 or rss >= 200 * 2**20:
                    out.write(f"{stamp}\t{group}\t{name}\t{cores:.2f}\t{threads}\t{rss / 2**20:.0f}\n")
            out.write(f"{stamp}\tmachine\tused memory\t0\t0\t{machine_memory() / 2**20:.0f}\n")
            out.flush()


def summary(path):
    samples = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0]))
    programs = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0, 0]))
    machine_memory_peak = 0.0
    times = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["seconds", "group", "program", "cores", "threads", "rss_mb"]:
            sys.exit(f"load_monitor: {path} is not a recording")
        for number, line in enumerate(handle, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 6:
                sys.exit(f"load_monitor: {path}, line {number} cannot be read")
            stamp, group, name = float(parts[0]), parts[1], parts[2]
            cores, threads, rss = float(parts[3]), int(parts[4]), float(parts[5])
            if not times or times[-1] != stamp:
                times.append(stamp)
            if group == "machine":
                machine_memory_peak = max(machine_memory_peak, rss)
                continue
            samples[stamp][group][0] += cores
            samples[stamp][group][1] += rss
            samples[stamp]["all"][0] += cores
            samples[stamp]["all"][1] += rss
            program = programs[group][name]
            program[0] += cores
            program[1] = max(program[1], cores)
            program[2] = max(program[2], threads)
    if len(times) < 2:
        sys.exit(f"load_monitor: {path} holds fewer than two samples")
    step = (times[-1] - times[0]) / (len(times) - 1)
    groups = sorted({group for stamp in samples for group in samples[stamp]})
    print(f"recording: {len(times)} samples, {times[-1] - times[0]:.0f} s, every {step:.1f} s")
    print(f"machine: {os.cpu_count()} processors; peak used memory {machine_memory_peak / 1024:.1f} GiB")
    print("group\tbusy_s\tmean_cores\tpeak_cores_60s\tpeak_cores_sample\tpeak_rss_gib\tactive_s")
    for group in groups:
        series = [samples[stamp][group] if group in samples[stamp] else [0.0, 0.0] for stamp in times]
        active = [index for index, value in enumerate(series) if value[0] >= 0.05]
        if not active:
            continue
        window = max(1, round(60 / step))
        cores = [value[0] for value in series]
        peak = max(sum(cores[index:index + window]) / window for index in range(max(1, len(cores) - window + 1)))
        busy = sum(cores) * step
        span = (active[-1] - active[0] + 1) * step
        rss = max(value[1] for value in series) / 1024
        print(f"{group}\t{busy:.0f}\t{busy / span:.2f}\t{peak:.2f}\t{max(cores):.2f}\t{rss:.1f}\t{span:.0f}")
    print("group\tprogram\tbusy_s\tpeak_cores\tpeak_threads")
    for group in sorted(programs):
        ranked = sorted(programs[group].items(), key=lambda item: -item[1][0])
        for name, (total, peak, threads) in ranked[:8]:
            if total * step >= 30:
                print(f"{group}\t{name}\t{total * step:.0f}\t{peak:.2f}\t{threads}")


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "record":
        record(sys.argv[2], float(sys.argv[3]) if len(sys.argv) > 3 else 5.0)
    elif len(sys.argv) == 3 and sys.argv[1] == "summary":
        summary(sys.argv[2])
    else:
        sys.exit(__doc__.strip())
