"""Joins the slice's two timing models of one corner into the abstract that the top reads.

write_timing_model gives each input one scalar setup and hold, at the input slew of its session, and leaves the
derates out. The setup checks are taken from the model written at the slowest input slew that the top may give,
the hold checks from the one written at an ideal slew, and both are moved by the derate on the paths inside the
slice. Every data input gets that slowest slew as its max_transition, so that the top keeps to it.
"""
import argparse
import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')
TIMING = re.compile(r'^      timing\(\) \{$')
TYPE = re.compile(r'^        timing_type : (\w+);$')
VALUE = re.compile(r'^(          values\(")(-?[0-9.]+)("\);)$')


def fail(message):
    print(f"abstract_merge: FAIL: {message}")
    sys.exit(1)


def read_pins(path):
    """Returns the lines and, for each pin, its line range and its timing groups by type."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    pins = {}
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            index += 1
            continue
        name = match.group(1)
        start = index
        groups = {}
        index += 1
        while lines[index] != "    }":
            if TIMING.match(lines[index]):
                group_start = index
                while lines[index] != "      }":
                    index += 1
                    if index >= len(lines) or lines[index].startswith("    }"):
                        fail(f"{path}: timing group of pin {name} is not closed")
                kinds = [TYPE.match(line).group(1) for line in lines[group_start:index] if TYPE.match(line)]
                if len(kinds) != 1:
                    fail(f"{path}: a timing group of pin {name} has {len(kinds)} timing types")
                if kinds[0] in groups:
                    fail(f"{path}: pin {name} has two {kinds[0]} groups")
                groups[kinds[0]] = (group_start, index)
            index += 1
            if index >= len(lines):
                fail(f"{path}: pin {name} is not closed")
        pins[name] = (start, index, groups)
        index += 1
    if not pins:
        fail(f"{path}: no pin read")
    return lines, pins


def values(lines, span):
    found = [float(VALUE.match(line).group(2)) for line in lines[span[0]:span[1]] if VALUE.match(line)]
    if len(found) != 2:
        fail(f"a check group holds {len(found)} scalar values, not a rise and a fall constraint")
    return found


def shifted(lines, span, margin):
    """The group's lines with each scalar value moved by margin."""
    result = []
    for line in lines[span[0]:span[1] + 1]:
        match = VALUE.match(line)
        if match:
            line = f"{match.group(1)}{float(match.group(2)) + margin:.5f}{match.group(3)}"
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="model written at the slowest input slew")
    parser.add_argument("--hold", required=True, help="model written at an ideal input slew")
    parser.add_argument("--slew", type=float, required=True, help="the slowest input slew, ps")
    parser.add_argument("--derate", type=float, required=True, help="the derate on paths inside the slice")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    setup_lines, setup_pins = read_pins(arguments.setup)
    hold_lines, hold_pins = read_pins(arguments.hold)
    if sorted(setup_pins) != sorted(hold_pins):
        fail("the two models have different pins")
    if arguments.clock not in setup_pins or "max_clock_tree_path" not in setup_pins[arguments.clock][2]:
        fail(f"no max_clock_tree_path on {arguments.clock}")
    insertion = max(values(setup_lines, setup_pins[arguments.clock][2]["max_clock_tree_path"]))

    # Inside the slice the capture clock takes the early derate and the data path the late one, for setup, and
    # the reverse for hold. The data path is bounded from the check itself, with the latest register's
    # insertion standing for the capture clock's.
    output = []
    position = 0
    inputs = 0
    largest = [0.0, 0.0]
    for name in sorted(setup_pins, key=lambda pin: setup_pins[pin][0]):
        start, end, groups = setup_pins[name]
        output.extend(setup_lines[position:start])
        position = end + 1
        checks = {"setup_rising", "hold_rising"} & set(groups)
        if not checks:
            output.extend(setup_lines[start:end + 1])
            continue
        hold_groups = hold_pins[name][2]
        if set(groups) != {"setup_rising", "hold_rising"} or set(hold_groups) != set(groups):
            fail(f"pin {name} has other timing groups than one setup and one hold check in a model")
        inputs += 1
        setup_check = max(values(setup_lines, groups["setup_rising"]))
        hold_check = min(values(hold_lines, hold_groups["hold_rising"]))
        setup_margin = max(0.0, arguments.derate * (2 * insertion + setup_check))
        hold_margin = max(0.0, arguments.derate * (2 * insertion - hold_check))
        largest = [max(largest[0], setup_margin), max(largest[1], hold_margin)]

        lines = setup_lines[start:min(span[0] for span in groups.values())]
        direction = lines.index("      direction : input;")
        lines.insert(direction + 1, f"      max_transition : {arguments.slew:.5f};")
        for kind, margin in (("setup_rising", setup_margin), ("hold_rising", hold_margin)):
            source = setup_lines if kind == "setup_rising" else hold_lines
            span = groups[kind] if kind == "setup_rising" else hold_groups[kind]
            lines.append(f"      /* {kind}: {margin:.1f} ps for the derate inside the slice */")
            lines.extend(shifted(source, span, margin))
        lines.append("    }")
        output.extend(lines)
    output.extend(setup_lines[position:])

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"abstract_merge: {inputs} inputs, max_transition {arguments.slew:.0f} ps, insertion {insertion:.1f} ps, "
          f"margins up to {largest[0]:.1f} ps setup and {largest[1]:.1f} ps hold; wrote {arguments.out}")


if __name__ == "__main__":
    main()
