import argparse
import re
from pathlib import Path

# The port environment of the mode's SDC belongs to the top. write_timing_model
# counts an input's driving cell into the model's arcs, adds an input's set_load
# to the pin capacitance, and adds an output's set_load to every load of the
# delay tables, so the top would count each of them a second time.
LEFT_OUT = ("set_driving_cell", "set_load")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the mode's SDC")
    parser.add_argument("--out", required=True, help="copy to write")
    arguments = parser.parse_args()

    source = Path(arguments.sdc)
    if not source.is_file():
        raise SystemExit(f"timing_model_sdc: {source} not found")

    # a command continued with a backslash is left out whole
    kept = []
    removed = {command: 0 for command in LEFT_OUT}
    continued = False
    for line in source.read_text().splitlines():
        if continued:
            continued = line.rstrip().endswith("\\")
            continue
        match = re.match(r"\s*(\w+)", line)
        if match is not None and match.group(1) in LEFT_OUT:
            removed[match.group(1)] += 1
            continued = line.rstrip().endswith("\\")
            continue
        kept.append(line)

    header = f"# written by scripts/timing_model_sdc.py from {source}, without {' and '.join(LEFT_OUT)}"
    target = Path(arguments.out)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join([header] + kept) + "\n")
    counts = ", ".join(f"{removed[command]} {command}" for command in LEFT_OUT)
    print(f"timing_model_sdc: {counts} left out of {target}")


if __name__ == "__main__":
    main()
