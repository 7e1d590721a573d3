import re
import sys

OUTPUTS = ["m_box_tdata[0]", "m_box_tdata[64]", "m_box_tvalid", "m_box_tlast"]
INPUTS = ["s_head_tdata[0]", "s_head_tdata[64]", "s_head_tvalid", "s_head_tlast"]
LOAD_FF = 4.0


def read_arcs(path):
    """{(pin, timing_type): {table: (index, values)}} from the groups of a written timing model."""
    arcs = {}
    stack = []
    pin = timing_type = table = None
    index = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
            if group:
                stack.append(group.group(1))
                if group.group(1) == "pin":
                    pin = group.group(2)
                elif group.group(1) == "timing":
                    timing_type = None
                elif stack[-2:-1] == ["timing"]:
                    table = group.group(1)
                    index = []
                continue
            if text == "}":
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                stack.pop()
                continue
            found = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
            if found:
                timing_type = found.group(1)
                continue
            found = re.match(r'index_1\s*\(\s*"([^"]*)"\s*\)', text)
            if found:
                index = [float(value) for value in found.group(1).split(",")]
                continue
            found = re.match(r'values\s*\(\s*"([^"]*)"\s*\)', text)
            if found and stack[-2:-1] == ["timing"]:
                values = [float(value) for value in found.group(1).split(",")]
                arcs.setdefault((pin, timing_type), {})[table] = (index, values)
    return arcs


def at_load(index, values, load):
    if len(values) == 1:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return first + (second - first) * (load - low) / (high - low)
    raise ValueError(f"load {load} fF lies outside the table {index}")


def figure(arcs, pin, timing_type, tables, load=LOAD_FF):
    arc = arcs.get((pin, timing_type))
    if arc is None or not all(table in arc for table in tables):
        raise KeyError(f"{pin} has no {timing_type} arc with {', '.join(tables)}")
    return max(at_load(*arc[table], load) for table in tables)


def main():
    corners = {}
    for path in sys.argv[1:]:
        corner = re.search(r"_([A-Z]+)\.lib$", path).group(1)
        corners[corner] = read_arcs(path)
    names = list(corners)
    print(f"{'pin':<18} {'figure':<30} " + " ".join(f"{name:>8}" for name in names))
    clock_to_output = {name: [] for name in names}
    for pin in OUTPUTS:
        row = [figure(corners[name], pin, "rising_edge", ["cell_rise", "cell_fall"]) for name in names]
        for name, value in zip(names, row):
            clock_to_output[name].append(value)
        print(f"{pin:<18} {'clock to output at 4 fF (ps)':<30} " + " ".join(f"{value:8.1f}" for value in row))
    for pin in INPUTS:
        for timing_type, label in (("setup_rising", "setup (ps)"), ("hold_rising", "hold (ps)")):
            row = [figure(corners[name], pin, timing_type, ["rise_constraint", "fall_constraint"]) for name in names]
            print(f"{pin:<18} {label:<30} " + " ".join(f"{value:8.1f}" for value in row))

    # A fast view with the slow corner's clock-to-output would hide hold misses at the top.
    if {"SS", "FF"} <= set(names):
        slower = [fast < slow for fast, slow in zip(clock_to_output["FF"], clock_to_output["SS"])]
        if not all(slower):
            print("FAIL  the FF model's clock-to-output is not below the SS model's")
            return 1
    print("model_summary: complete")
    return 0


if __name__ == "__main__":
    sys.exit(main())
