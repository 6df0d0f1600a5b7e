import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
STDCELL = os.path.join(PLATFORM, "verilog", "stdcell")
COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVORS = ["R", "L", "SL"]
THREADS = "4"


class CheckError(Exception):
    pass


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def netlist(path, out_dir):
    """Return a Verilog netlist for a netlist or database path, writing one from a database with OpenROAD."""
    if not os.path.isfile(path):
        raise CheckError("%s does not exist" % path)
    if not path.endswith(".odb"):
        return path
    stem = os.path.splitext(os.path.basename(path))[0]
    out = os.path.join(out_dir, stem + ".v")
    script = os.path.join(out_dir, stem + "_write.tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (os.path.abspath(path), os.path.abspath(out)))
    if os.path.exists(out):
        os.remove(out)
    log = os.path.join(out_dir, stem + "_write.log")
    status = run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", script], log)
    if status != 0 or not os.path.isfile(out):
        raise CheckError("openroad could not write a netlist from %s (see %s)" % (path, log))
    return out


def cell_models(out_dir):
    """Write the platform's combinational cell models once for each threshold voltage flavor."""
    out = os.path.join(out_dir, "asap7_cells.v")
    parts = ["// Made by scripts/netlist_sim.py from the ASAP7 platform's RVT models, renamed for each flavor.\n"]
    for flavor in FLAVORS:
        for name in COMBINATIONAL:
            with open(os.path.join(STDCELL, name)) as handle:
                text = handle.read()
            parts.append(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavor))
    with open(out, "w") as handle:
        handle.write("".join(parts))
    return out


def simulate(name, out_dir, sources, top, plusargs, defines=()):
    """Compile with Icarus and run; return the simulation's output lines."""
    binary = os.path.join(out_dir, name + ".vvp")
    compile_log = os.path.join(out_dir, name + "_compile.log")
    if os.path.exists(binary):
        os.remove(binary)
    options = ["-D" + define for define in defines]
    status = run(["iverilog", "-g2012", "-o", binary, "-s", top] + options + sources, compile_log)
    if status != 0:
        raise CheckError("Icarus could not compile %s (see %s)" % (name, compile_log))
    sim_log = os.path.join(out_dir, name + ".log")
    status = run(["vvp", "-n", binary] + plusargs, sim_log)
    with open(sim_log) as handle:
        lines = handle.read().splitlines()
    if status != 0:
        raise CheckError("the simulation of %s ended with status %d (see %s)" % (name, status, sim_log))
    return lines


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instances(path):
    """Yield (master, instance, {pin: net}) for every cell instance in a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        yield master, name.strip(), {pin: net.strip() for pin, net in PIN.findall(pins)}


def fail(prefix, message):
    print("%s FAIL: %s" % (prefix, message))
    sys.exit(1)
