#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import netlist_sim as sim

ROOT = sim.ROOT
THREADS = "4"
BENCH = os.path.join(ROOT, "tb", "sawfly_met_tb.sv")
REGISTER_FILE = os.path.join(ROOT, "rtl", "models", "fakeregfile_64x64.sv")
FLOPS = os.path.join(ROOT, "scripts", "sim_cells.v")
CLOCK_HZ = 1.0e9

# The locked bench has no dump of its own, so a top of our own starts the SAIF dump at time 0 and keeps the bench's
# end of simulation.
TOP = """`timescale 1ns/1ps
module power_top;
  sawfly_met_tb bench ();
  initial begin
    $dumpfile("%s");
    $dumpvars(0, bench.dut);
  end
endmodule
"""
NET = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\)(?: \(TB \d+\))? \(TC (\d+)\)", re.M)


def stage_parasitics(database):
    stage = os.path.splitext(os.path.basename(database))[0]
    return "global_routing" if stage in ("global_route", "route_repair") else "placement"


def step(name, started):
    print("ESTIMATE step %-10s %6.0f s" % (name, time.time() - started))
    sys.stdout.flush()


def untraced(source, out_dir):
    """Copy a model with tracing off, so that only the netlist's nets are dumped."""
    out = os.path.join(out_dir, os.path.basename(source))
    with open(source) as handle:
        text = handle.read()
    with open(out, "w") as handle:
        handle.write("/* verilator tracing_off */\n" + text)
    return out


def simulate(database, out_dir):
    started = time.time()
    netlist = sim.netlist(database, out_dir)
    models = [untraced(path, out_dir) for path in (sim.cell_models(out_dir), FLOPS, REGISTER_FILE)]
    saif = os.path.join(out_dir, "workload.saif")
    top = os.path.join(out_dir, "power_top.sv")
    with open(top, "w") as handle:
        handle.write(TOP % saif)
    step("netlist", started)

    # VERILATOR BUILD
    # Netlist names start with an underscore, which Verilator leaves out of a trace unless told.
    started = time.time()
    obj = os.path.join(out_dir, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "power_top", "--Mdir", obj, "-o", "bench", "--build-jobs", THREADS,
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               top, BENCH, netlist] + models
    log = os.path.join(out_dir, "build.log")
    if sim.run(command, log) != 0:
        raise sim.CheckError("Verilator could not build the netlist bench (see %s)" % log)
    step("build", started)

    # WORKLOAD RUN
    started = time.time()
    if os.path.exists(saif):
        os.remove(saif)
    log = os.path.join(out_dir, "workload.log")
    status = sim.run([os.path.join(obj, "bench"), "+verilator+seed+1", "+test=workload", "+period_ns=1"], log)
    with open(log) as handle:
        verdicts = [line.strip() for line in handle if line.startswith("BENCH ")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        raise sim.CheckError("the workload run on the netlist did not end BENCH PASS (%s, status %d, see %s)"
                             % (verdicts[-1] if verdicts else "no verdict", status, log))
    if not os.path.isfile(saif):
        raise sim.CheckError("the workload run wrote no SAIF")
    step("simulate", started)
    return saif


def net_activity(saif, out):
    """Write the toggle rate and duty of every net of the netlist's own scope, from a SAIF of the whole run."""
    with open(saif) as handle:
        text = handle.read()
    timescale = re.search(r"\(TIMESCALE\s*(\d+)\s*(s|ms|us|ns|ps|fs)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    scope = text.find("(INSTANCE dut")
    if not timescale or not duration or scope < 0:
        raise sim.CheckError("%s has no timescale, duration or scope dut" % saif)
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    seconds = int(duration.group(1)) * int(timescale.group(1)) * units[timescale.group(2)]
    ticks = int(duration.group(1))

    # Only the nets of the netlist's own scope are read, up to its end or its first traced instance.
    depth = 0
    end = len(text)
    for paren in re.finditer(r"[()]", text[scope:]):
        depth += 1 if paren.group() == "(" else -1
        if depth == 0:
            end = scope + paren.end()
            break
    inner = text.find("(INSTANCE", scope + 1, end)
    if inner >= 0:
        end = inner
    nets = {}
    for match in NET.finditer(text, scope, end):
        name, high, toggles = match.group(1), int(match.group(2)), int(match.group(3))
        nets[name.replace("\\", "")] = (toggles / seconds, high / ticks)
    clock = nets.get("clk_core", (0.0, 0.0))[0]
    if clock < 1.9 * CLOCK_HZ:
        raise sim.CheckError("clk_core toggles %.4g times a second in %s, not twice a cycle at 1 GHz" % (clock, saif))
    with open(out, "w") as handle:
        for name, (density, duty) in nets.items():
            handle.write("%s\t%.6g\t%.6g\n" % (name, density, duty))
    print("ESTIMATE %d nets over %.0f ns, clk_core %.4g toggles a second" % (len(nets), seconds * 1e9, clock))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--parasitics", help="a SPEF, placement or global_routing; by default from the stage name")
    parser.add_argument("--activity", help="an activity file to use instead of a simulation")
    parser.add_argument("--signoff", help="sign-off report.json to compare the groups with")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    arguments = parser.parse_args()

    started = time.time()
    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    try:
        if not os.path.isfile(arguments.database):
            raise sim.CheckError("%s does not exist" % arguments.database)
        activity = arguments.activity or simulate(arguments.database, out_dir)
        if not os.path.isfile(activity):
            raise sim.CheckError("the activity file %s does not exist" % activity)
        if activity.endswith(".saif"):
            activity = net_activity(activity, os.path.join(out_dir, "nets.tsv"))

        # POWER AT THE TYPICAL CORNER
        step_started = time.time()
        parasitics = arguments.parasitics or stage_parasitics(arguments.database)
        if parasitics not in ("placement", "global_routing"):
            parasitics = os.path.abspath(parasitics)
        read = os.path.join(out_dir, "read")
        shutil.rmtree(read, ignore_errors=True)
        os.makedirs(read)
        environment = dict(os.environ, FLOW_HOME=os.path.dirname(os.path.dirname(sim.PLATFORM)),
                           POWER_THREADS=THREADS, POWER_DB=os.path.abspath(arguments.database),
                           POWER_PARASITICS=parasitics, POWER_ACTIVITY=os.path.abspath(activity),
                           POWER_SDC=os.path.abspath(arguments.sdc), POWER_OUT=read)
        log = os.path.join(read, "openroad.log")
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit",
                                     os.path.join(ROOT, "scripts", "power_read.tcl")], cwd=ROOT, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT).returncode
        with open(log) as handle:
            finished = any(line.startswith("POWER done") for line in handle)
        if status != 0 or not finished:
            raise sim.CheckError("the power reading stopped (see %s)" % log)
        step("power", step_started)
    except sim.CheckError as error:
        sim.fail("POWER ESTIMATE", str(error))

    command = [sys.executable, os.path.join(ROOT, "scripts", "power_read.py"), read, "--min-annotated", "0.95"]
    if arguments.signoff:
        command += ["--signoff", arguments.signoff]
    status = subprocess.run(command).returncode
    print("ESTIMATE parasitics %s, %.0f s in all" % (parasitics if parasitics in ("placement", "global_routing")
                                                      else "SPEF", time.time() - started))
    if status != 0:
        sim.fail("POWER ESTIMATE", "the power reading failed its checks")
    print("POWER ESTIMATE PASS")


if __name__ == "__main__":
    main()
