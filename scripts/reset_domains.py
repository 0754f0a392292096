#!/usr/bin/env python3
# Usage: scripts/reset_domains.py (DESIGN_JSON and BUILD_DIR as for the flow)
import json
import os
import re
import shutil
import subprocess
import sys

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
design_json = os.environ.get("DESIGN_JSON", "design.json")
out = os.path.join(os.environ.get("BUILD_DIR", "build/fde"), "checks", "reset_domains")

# DOMAINS
domain_resets = {"clk_core": "rst_core_n", "clk_reg": "rst_reg_n"}
test_pin = "test_mode"
reset_sync_module = "fde_reset_sync"
clock_gate_cell = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
clock_buffers = {"$buf", "$pos", "$not", "$_BUF_", "$_NOT_"}

# Asynchronous controls of the flops and latches that Yosys writes.
async_ports = {
    "$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["ALOAD"], "$aldffe": ["ALOAD"],
    "$dffsr": ["SET", "CLR"], "$dffsre": ["SET", "CLR"], "$adlatch": ["ARST"],
}
bitwise_cells = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}


def fail(message):
    print(message)
    print("RESET DOMAINS FAIL")
    sys.exit(1)


def is_sequential(cell_type):
    return re.search(r"dff|dlatch|DFF|DLATCH|_SR_", cell_type) is not None


def controls(cell):
    if cell["type"] in async_ports:
        return async_ports[cell["type"]]
    if cell["type"].startswith("$_") and is_sequential(cell["type"]):
        return [port for port in ("R", "S", "L") if port in cell["connections"]]
    return []


# NETLIST
if shutil.which("yosys") is None:
    fail("yosys is not installed")
if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
liberty = os.path.join(kit, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
try:
    design = json.load(open(design_json))
    top = design["top"]
    sources = design["files"]
    macros = design["macros"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the top, files and macros of {design_json}: {error}")
for path in sources + [liberty]:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# The kit's SRAM models read mem before declaring it, which slang rejects, so
# only their ports go in, as black boxes.
os.makedirs(out, exist_ok=True)
blackboxes = []
for macro in macros:
    model = os.path.join(kit, "sky130_sram_macros", "verilog", macro + ".v")
    if not os.path.isfile(model):
        fail(f"no kit model for {macro}")
    ports_file = os.path.join(out, macro + "_ports.v")
    with open(model) as source, open(ports_file, "w") as target:
        for line in source:
            if re.match(r"^\s*reg\s", line):
                break
            target.write(line)
        target.write("endmodule\n")
    blackboxes += ["--blackboxed-module", macro, ports_file]

# The hierarchy is kept until flatten, which leaves a scope cell naming the
# module of every instance.
netlist = os.path.join(out, "netlist.json")
if os.path.exists(netlist):
    os.remove(netlist)
script = (f"read_liberty -lib {liberty}; "
          f"read_slang --best-effort-hierarchy --top {top} {' '.join(blackboxes)} {' '.join(sources)}; "
          f"hierarchy -top {top}; flatten; opt_clean; write_json {netlist}")
log = os.path.join(out, "yosys.log")
result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], env=dict(os.environ, TMPDIR="/tmp"),
                        stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
if result.returncode != 0:
    fail(f"yosys could not elaborate {top}, see {log}")
try:
    module = json.load(open(netlist))["modules"][top]
    cells = module["cells"]
    ports = module["ports"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the netlist {netlist}: {error}")
for pin in list(domain_resets) + list(domain_resets.values()) + [test_pin]:
    if pin not in ports:
        fail(f"{top} has no port {pin}")

# DRIVERS
drivers = {}
for name, port in ports.items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            drivers[bit] = ("port", name)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "output":
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    drivers[bit] = ("cell", name, index)


def scope_of(name, cell):
    if "hdlname" in cell.get("attributes", {}):
        return ".".join(cell["attributes"]["hdlname"].split()[:-1])
    parts = []
    for part in name.removeprefix("$flatten").split("."):
        if not part.startswith("\\"):
            break
        parts.append(part[1:])
    return ".".join(parts)


def flop_name(name, cell):
    if "hdlname" in cell.get("attributes", {}):
        return ".".join(cell["attributes"]["hdlname"].split())
    scope = scope_of(name, cell)
    local = name.split(".")[-1] if scope else name
    local = local.removeprefix("$driver$")
    return f"{scope}.{local}" if scope else local


# CLOCK DOMAINS
def clock_domain(bit, depth=0):
    driver = drivers.get(bit)
    if driver is None or depth > 64:
        return None
    if driver[0] == "port":
        return driver[1] if driver[1] in domain_resets else None
    cell = cells[driver[1]]
    if clock_gate_cell.match(cell["type"]):
        return clock_domain(cell["connections"]["CLK"][0], depth + 1)
    if cell["type"] in clock_buffers:
        return clock_domain(cell["connections"]["A"][driver[2]], depth + 1)
    return None


flops = {}
for name, cell in cells.items():
    if controls(cell):
        connections = cell["connections"]
        clock = connections.get("CLK", connections.get("C", connections.get("EN", connections.get("E"))))
        flops[name] = {"cell": cell, "domain": clock_domain(clock[0]) if clock else None,
                       "scope": scope_of(name, cell), "name": flop_name(name, cell)}
if not flops:
    fail(f"no flop with an asynchronous clear or set in {netlist}")

# RESET SOURCES
sync_scopes = set()
for cell in cells.values():
    if cell["type"] == "$scopeinfo" and cell["attributes"].get("module", "").split("$")[0] == reset_sync_module:
        sync_scopes.add(".".join(cell["attributes"]["hdlname"].split()))

leaf_memo = {}


def leaves(bit):
    """Sources of a net, each with the reset synchronizer whose bypass mux it passed."""
    if not isinstance(bit, int):
        return frozenset()
    if bit in leaf_memo:
        return leaf_memo[bit]
    leaf_memo[bit] = frozenset()
    driver = drivers.get(bit)
    if driver is None:
        found = {(("undriven", bit), None)}
    elif driver[0] == "port":
        found = {(("port", driver[1]), None)}
    elif is_sequential(cells[driver[1]]["type"]):
        found = {(("flop", driver[1]), None)}
    elif not cells[driver[1]]["type"].startswith("$") or cells[driver[1]]["type"].startswith("$mem"):
        found = {(("cell", driver[1]), None)}
    else:
        cell = cells[driver[1]]
        scope = scope_of(driver[1], cell)
        bypass = cell["type"] == "$mux" and scope in sync_scopes
        found = set()
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            if cell["type"] in bitwise_cells and len(bits) > 1:
                bits = [bits[driver[2]]]
            for source in bits:
                for leaf, via in leaves(source):
                    if via is None and bypass and port in ("B", "S"):
                        via = scope
                    found.add((leaf, via))
    leaf_memo[bit] = frozenset(found)
    return leaf_memo[bit]


def reset_sources(flop):
    found = set()
    for port in controls(flop["cell"]):
        for bit in flop["cell"]["connections"][port]:
            found |= leaves(bit)
    return found


# A domain's own synchronizer is the fde_reset_sync clocked in that domain
# whose flops its own reset pin clears.
own_sync = {}
for domain, pin in domain_resets.items():
    matches = []
    for scope in sorted(sync_scopes):
        members = [flop for flop in flops.values() if flop["scope"] == scope]
        sources = {source for flop in members for source in reset_sources(flop)}
        if members and {flop["domain"] for flop in members} == {domain} and sources == {(("port", pin), None)}:
            matches.append(scope)
    if len(matches) != 1:
        fail(f"{len(matches)} reset synchronizers on {domain} are cleared by {pin} alone, expected one")
    own_sync[domain] = matches[0]


def describe(leaf, via):
    kind, name = leaf
    if kind == "port":
        return f"port {name}" + (f" through the bypass of {via}" if via else "")
    if kind == "flop":
        return f"flop {flops[name]['name'] if name in flops else flop_name(name, cells[name])}"
    if kind == "cell":
        return f"output of {cells[name]['type']} {name}"
    return f"undriven net {name}"


# CHECK
offences = []
counts = {domain: 0 for domain in domain_resets}
for name, flop in sorted(flops.items(), key=lambda item: item[1]["name"]):
    domain = flop["domain"]
    width = len(flop["cell"]["connections"]["Q"])
    bits = f"{width} bit" if width == 1 else f"{width} bits"
    if domain is None:
        offences.append(f"{flop['name']} ({bits}): clock does not trace back to {' or '.join(domain_resets)}")
        continue
    counts[domain] += width
    sync = own_sync[domain]
    bad = []
    for leaf, via in sorted(reset_sources(flop), key=str):
        if leaf[0] == "flop" and scope_of(leaf[1], cells[leaf[1]]) == sync:
            continue
        if leaf[0] == "port" and via == sync and leaf[1] in (domain_resets[domain], test_pin):
            continue
        if leaf[0] == "port" and via is None and flop["scope"] == sync and leaf[1] == domain_resets[domain]:
            continue
        bad.append(describe(leaf, via))
    if bad:
        offences.append(f"{flop['name']} ({domain}, {bits}): reset from {', '.join(bad)}")

for domain, sync in own_sync.items():
    print(f"{domain}: {counts[domain]} flop bits with an asynchronous clear or set, reset synchronizer {sync}")
for offence in offences:
    print(offence)
if offences:
    fail(f"flops reset from outside their own domain's reset synchronizer: {len(offences)} of {len(flops)}")
print("RESET DOMAINS PASS")
