"""Lines compared and masked reads of every run, for each clk_core period's vectors.

    python3 model/vector_report.py [--out FILE]

For each run and period the report gives the clk_core and clk_fabric lines
that the bench compares (the check bit of each line), and the reads whose
expected data has a mask (only STATUS and TURN_COUNT reads, whose snapshot
window leaves bits uncertain). It then lists every field that a 12.5 ns read
masks and that no read of the same run and register masks at 13.333 ns: a
mask that the 12.5 ns set adds, with the field it covers. The report reads
the committed vector files only; a missing or malformed file stops it.
"""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import gen_cases, tfb_model  # noqa: E402

ALL_ONES = 0xFFFFFFFF

# names of the STATUS fields, bit by bit, as the register map gives them
STATUS_FIELDS = [(tfb_model.STATUS_PENDING, "PENDING")]
for _bit, _name in enumerate(tfb_model.STICKY_NAMES):
    STATUS_FIELDS.append((1 << (tfb_model.STATUS_STICKY_SHIFT + _bit), _name))
STATUS_FIELDS.append((0xF << tfb_model.STATUS_ILK_SHIFT, "ILK"))
STATUS_FIELDS.append((tfb_model.STATUS_KICK_VALID, "KICK_VALID"))
STATUS_FIELDS.append((tfb_model.STATUS_RUN_CORE, "RUN_CORE"))
STATUS_FIELDS.append((tfb_model.STATUS_LOCKED, "LOCKED"))
REGISTER_NAMES = {tfb_model.STATUS: "STATUS", tfb_model.TURN_COUNT: "TURN_COUNT"}


class VectorError(Exception):
    pass


def read_lines(path, width):
    """The hex lines of a vector file, without its header; every line must have `width` digits."""
    if not os.path.exists(path):
        raise VectorError("%s is missing" % path)
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if line.startswith("//"):
                continue
            if len(line) != width:
                raise VectorError("%s line %d: %d digits, expected %d" % (path, number, len(line), width))
            values.append(int(line, 16))
    return values


def masked_fields(address, mask):
    """Names of the fields whose bits a mask clears."""
    cleared = ~mask & ALL_ONES
    if address == tfb_model.TURN_COUNT:
        return ["TURN_COUNT"] if cleared else []
    if address != tfb_model.STATUS:
        raise VectorError("a mask on a read of 0x%03x, which only STATUS and TURN_COUNT may have" % address)
    names = []
    for bits, name in STATUS_FIELDS:
        if cleared & bits:
            names.append(name)
        cleared &= ~bits
    if cleared:
        raise VectorError("a STATUS mask clears bits 0x%08x outside every field" % cleared)
    return names


def summarize(folder, run):
    """Compared lines and masked reads of one run's files."""
    core = read_lines(os.path.join(folder, run, "core.hex"), 40)
    fabric = read_lines(os.path.join(folder, run, "fabric.hex"), 32)
    summary = {
        "core_lines": len(core),
        "core_checked": sum(1 for value in core if value >> 159 & 1),
        "fabric_lines": len(fabric),
        "fabric_checked": sum(1 for value in fabric if value >> 127 & 1),
        "masked_reads": 0,
        "fields": {},
    }
    for value in fabric:
        mask = (value >> 6) & ALL_ONES
        if not value >> 127 & 1 or mask == ALL_ONES:
            continue
        address = (value >> 107) & 0xFFF
        summary["masked_reads"] += 1
        register = REGISTER_NAMES.get(address, "0x%03x" % address)
        for name in masked_fields(address, mask):
            key = (register, name)
            summary["fields"][key] = summary["fields"].get(key, 0) + 1
    return summary


def report(runs):
    lines = []
    summaries = {}
    for period_ps in gen_cases.PERIODS:
        folder = gen_cases.period_folder(period_ps)
        for run in runs:
            summaries[(period_ps, run)] = summarize(folder, run)

    lines.append("Lines compared by the bench (check bit set) and masked reads, by run and clk_core period")
    lines.append("%-15s %8s %12s %14s %13s" % ("run", "period", "core lines", "fabric lines", "masked reads"))
    for run in runs:
        for period_ps in gen_cases.PERIODS:
            s = summaries[(period_ps, run)]
            lines.append("%-15s %5d ps %5d of %5d %6d of %5d %13d" % (
                run, period_ps, s["core_checked"], s["core_lines"], s["fabric_checked"], s["fabric_lines"],
                s["masked_reads"]))

    lines.append("")
    lines.append("Masked fields (register.field: reads), by run and period")
    for run in runs:
        for period_ps in gen_cases.PERIODS:
            fields = summaries[(period_ps, run)]["fields"]
            text = ", ".join("%s.%s: %d" % (register, name, count)
                             for (register, name), count in sorted(fields.items()))
            lines.append("%-15s %5d ps  %s" % (run, period_ps, text or "none"))

    # fields masked at a period other than 13.333 ns that the 13.333 ns set of the run never masks
    lines.append("")
    lines.append("Masks added over the 13.333 ns set (a field masked in a run at this period and never at 13.333 ns)")
    added = 0
    reference = tfb_model.DEFAULT_CORE_PERIOD_PS
    for period_ps in gen_cases.PERIODS:
        if period_ps == reference:
            continue
        for run in runs:
            before = summaries[(reference, run)]["fields"]
            for key, count in sorted(summaries[(period_ps, run)]["fields"].items()):
                if key not in before:
                    added += 1
                    lines.append("%-15s %5d ps  %s.%s in %d read(s)" % (run, period_ps, key[0], key[1], count))
    if added == 0:
        lines.append("none")
    return "\n".join(lines) + "\n"


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", help="also write the report to this file")
    options = parser.parse_args(arguments)
    text = report(list(gen_cases.load_runs()))
    sys.stdout.write(text)
    if options.out:
        with open(options.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except VectorError as error:
        print("vector_report: %s" % error)
        sys.exit(1)
