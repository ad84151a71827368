import json
import os
import re
import subprocess
from pathlib import Path

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

# The SRAM has only a typical view; the flow keeps two renamed copies of it,
# and each session reads one, so tt uses the slow copy.
SRAM_VIEW = {"ss_100C_1v60": "slow", "tt_025C_1v80": "slow", "ff_n40C_1v95": "fast"}

ANNOTATION = re.compile(r"Found (\d+) (unannotated|partially unannotated) drivers\.$")


class CheckError(Exception):
    pass


def cell_liberty(corner):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "lib" / f"sky130_fd_sc_hd__{corner}.lib"


def sram_liberty(corner, views):
    return Path(views) / f"{SRAM_MASTER}_{SRAM_VIEW[corner]}.lib"


# a Tcl command in the session; an error in it stops the check
def tcl(design, command):
    design.evalTclString("set ::check_status [catch {" + command + "} ::check_result]")
    status = design.evalTclString("set ::check_status")
    result = design.evalTclString("set ::check_result")
    if status != "0":
        raise CheckError(f"'{command}' failed: {result}")
    return result


# driver pins of nets that have a load; an unloaded driver (an unread input
# port, the unused output of a tie cell, an SRAM's idle read port) has no
# parasitics in any extraction
def loaded_drivers(block):
    names = set()
    for net in block.getNets():
        if net.isSpecial():
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        if not loads:
            continue
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                names.add(iterm.getInst().getName() + "/" + iterm.getMTerm().getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                names.add(bterm.getName())
    return names


# every driver with a load must be annotated, or the parasitics belong to
# another database
def check_annotation(design, block, source):
    annotation = tcl(design, "sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; "
                             "sta::redirect_string_end")
    counts = {}
    listed = {"unannotated": [], "partially unannotated": []}
    section = None
    for line in annotation.splitlines():
        if not line.strip():
            continue
        match = ANNOTATION.match(line.strip())
        if match is not None:
            section = match.group(2)
            counts[section] = int(match.group(1))
        elif section is not None and line.startswith("  "):
            # the unannotated loads of a partially annotated driver
            continue
        elif section is not None and line.startswith(" "):
            listed[section].append(line.strip())
        else:
            raise CheckError(f"unparsed line in the parasitic annotation report: {line}")
    if sorted(counts) != ["partially unannotated", "unannotated"]:
        raise CheckError(f"unparsed parasitic annotation report: {annotation.strip()}")
    for section, names in listed.items():
        if len(names) != counts[section]:
            raise CheckError(f"the annotation report counts {counts[section]} {section} drivers and lists {len(names)}")
    loaded = loaded_drivers(block)
    missing = [name for name in listed["unannotated"] if name in loaded]
    partial = [name for name in listed["partially unannotated"] if name in loaded]
    if missing or partial:
        first = (missing + partial)[0]
        raise CheckError(f"{source} leaves {len(missing)} loaded drivers unannotated and {len(partial)} "
                         f"partially, first {first}; it does not match the database")
    print(f"parasitics: {source}: every loaded driver annotated "
          f"({counts['unannotated']} drivers without a load have none)")


def is_routed(block):
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            return True
    return False


# One corner per session, since with several corners loaded the fast corner
# is given slow delays. The caller keeps the returned technology object,
# because the database is freed with it.
def open_corner(database, corner, sdc, views, spef_directory, extracted_spef):
    from openroad import Design, Tech, Timing

    if corner not in CORNERS:
        raise CheckError(f"unknown corner {corner}, expected one of {', '.join(CORNERS)}")
    inputs = [Path(database), cell_liberty(corner), sram_liberty(corner, views), Path(sdc)]
    for path in inputs:
        if not path.is_file():
            raise CheckError(f"input {path} not found")

    tech = Tech()
    design = Design(tech)
    design.readDb(str(database))
    block = design.getBlock()
    if block is None:
        raise CheckError(f"database {database} holds no block")
    tcl(design, f"read_liberty {cell_liberty(corner)}")
    tcl(design, f"read_liberty {sram_liberty(corner, views)}")

    # the SDC propagates the clocks once the tree is built
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {sdc}")

    # sign-off's extracted parasitics when a folder is named, and it must
    # hold them; an estimate only when none is named
    spef = None
    if spef_directory is not None:
        spef = Path(spef_directory) / f"{corner}.spef"
        if not spef.is_file():
            raise CheckError(f"sign-off's parasitics {spef} not found")
    if spef is not None:
        tcl(design, f"read_spef {spef}")
        check_annotation(design, block, f"{spef}")
        parasitics = f"extracted, {spef}"
    elif is_routed(block):
        # OpenRCX on the routed wires, with the flow kit's single-corner rules
        rules = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "rcx_patterns.rules"
        if not rules.is_file():
            raise CheckError(f"extraction rules {rules} not found")
        # the extraction reaches the timer only through a SPEF file
        tcl(design, "define_process_corner -ext_model_index 0 X")
        tcl(design, f"extract_parasitics -ext_model_file {rules}")
        tcl(design, f"write_spef {extracted_spef}")
        tcl(design, f"read_spef {extracted_spef}")
        check_annotation(design, block, f"the extraction {extracted_spef}")
        parasitics = "estimated: OpenRCX on the routed wires with the flow kit's one rule set (no sign-off SPEF)"
    else:
        # the flow's own estimate, from placement, with the platform's layer values
        set_rc = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "setRC.tcl"
        if not set_rc.is_file():
            raise CheckError(f"wire values {set_rc} not found")
        tcl(design, f"source {set_rc}")
        tcl(design, "estimate_parasitics -placement")
        parasitics = "estimated from placement (no sign-off SPEF; database not routed)"
    timing = Timing(design)
    return tech, design, timing, parasitics


def run_sessions(tool, script, corners, arguments):
    """Runs script in one OpenROAD session for each corner and returns each session's JSON result."""
    for path in (arguments.db, arguments.sdc):
        if not Path(path).is_file():
            raise CheckError(f"input {path} not found")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)

    results = {}
    for corner in corners:
        result_path = out.with_name(f"{out.stem}_{corner}.json")
        log_path = out.with_name(f"{out.stem}_{corner}.log")
        if result_path.exists():
            result_path.unlink()
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                   "-python", str(script), "--session", "--corner", corner, "--db", arguments.db,
                   "--sdc", arguments.sdc, "--views", arguments.views, "--result", str(result_path)]
        if arguments.spef_dir is not None:
            command += ["--spef-dir", arguments.spef_dir]
        print(f"{tool}: {corner}: session log {log_path}")
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not result_path.is_file():
            lines = log_path.read_text().splitlines()
            print("\n".join(lines[-15:]))
            raise CheckError(f"{corner}: the OpenROAD session exited with {status}, see {log_path}")
        results[corner] = json.loads(result_path.read_text())
    return results
