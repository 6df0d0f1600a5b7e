import os
import subprocess
import sys
import time

# Sessions are found by polling the process table once a second, so one shorter than that can be missed, and the
# peak resident set (VmHWM) is the last one read, up to a second before the session ended. A session is named by
# the file that its standard output goes to, its stage's log.
TOOLS = {"openroad", "yosys", "yosys-abc", "klayout", "sta", "iverilog", "vvp", "verilator", "signoff"}
PERIOD = 1.0



def children():
    """{pid: parent pid} of every process."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % entry) as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            table[int(entry)] = int(fields[1])
        except (OSError, IndexError, ValueError):
            continue
    return table


def descendants(root, table):
    found = set()
    frontier = [root]
    while frontier:
        parent = frontier.pop()
        for pid, ppid in table.items():
            if ppid == parent and pid not in found:
                found.add(pid)
                frontier.append(pid)
    return found


def describe(pid):
    try:
        argv = open("/proc/%d/cmdline" % pid, "rb").read().split(b"\0")
        argv = [word.decode(errors="replace") for word in argv if word]
        if not argv:
            return None
        tool = os.path.basename(argv[0])
        if tool.startswith("python"):
            tool = "signoff" if any("signoff.cli" in word for word in argv) else "python"
        if tool.endswith(".bin"):
            tool = tool[:-4]
        if tool not in TOOLS:
            return None
        output = os.readlink("/proc/%d/fd/1" % pid)
        if not output.startswith("/") or output.startswith("/dev/") or output.startswith("/proc/"):
            output = argv[-1]
        return tool, output
    except OSError:
        return None


def peak(pid):
    try:
        for line in open("/proc/%d/status" % pid):
            if line.startswith("VmHWM:"):
                return int(line.split()[1]) * 1024
    except OSError:
        pass
    return None


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        print("usage: stage_usage.py OUTPUT.tsv -- COMMAND ...")
        return 2
    output = sys.argv[1]
    started = time.time()
    process = subprocess.Popen(sys.argv[3:])
    sessions = {}
    while process.poll() is None:
        now = time.time()
        table = children()
        for pid in descendants(process.pid, table):
            key = (pid, table.get(pid))
            if key not in sessions:
                described = describe(pid)
                if described is None:
                    continue
                sessions[key] = {"tool": described[0], "name": described[1], "start": now, "end": now, "peak": 0}
            session = sessions[key]
            session["end"] = now
            resident = peak(pid)
            if resident is not None:
                session["peak"] = max(session["peak"], resident)
        time.sleep(PERIOD)
    finished = time.time()
    with open(output, "w") as handle:
        handle.write("start_min\twall_min\tpeak_gib\ttool\tsession\n")
        for session in sorted(sessions.values(), key=lambda entry: entry["start"]):
            handle.write("%.1f\t%.1f\t%.2f\t%s\t%s\n" % ((session["start"] - started) / 60,
                                                          (session["end"] - session["start"]) / 60,
                                                          session["peak"] / 2 ** 30, session["tool"],
                                                          session["name"]))
        handle.write("%.1f\t%.1f\t\tcommand\t%s (exit %d)\n" % (0.0, (finished - started) / 60, " ".join(sys.argv[3:]),
                                                                process.returncode))
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
