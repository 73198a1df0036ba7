#!/usr/bin/env python3
# ============================================================================
# check_timing_views.py : clock periods and port arcs of block views
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

TIME_SCALE = {"1ps": 1.0, "1ns": 1000.0, "1fs": 0.001}


# ============================================================================
# Readers
# ============================================================================

def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
    scale = TIME_SCALE.get(unit.group(1) if unit else "1ns")
    if scale is None:
        raise ValueError(f"{path}: unknown time unit {unit.group(1)}")

    # A pin group is taken to run to the next pin group, which holds for the
    # layout that the timing tool writes.
    pins = {}
    starts = [(match.start(), match.group(2)) for match in
              re.finditer(r'^(\s*)pin\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        related = set(re.findall(r'related_pin\s*:\s*"([^"]+)"', body))
        is_clock = re.search(r"\bclock\s*:\s*true\s*;", body) is not None
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        period = None
        for match in re.finditer(r"timing_type\s*:\s*minimum_period\s*;", body):
            values = re.findall(r'values\(\s*"([^"]+)"\s*\)', body[match.end():])[:2]
            period = max(float(value.split(",")[0]) for value in values) * scale
        pins[name] = {"clock": is_clock, "related": related, "period": period,
                      "direction": direction.group(1) if direction else None}
    return pins, scale


# Without set_units an SDC is in the time unit of the libraries read with it.
def read_written_sdc(path, library_scale):
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r"set_units\s+-time\s+(\S+)", text)
    scale = {"ps": 1.0, "ns": 1000.0, "1ps": 1.0, "1ns": 1000.0}[unit.group(1)] if unit else library_scale
    clocks = {}
    for name, period, ports in re.findall(
            r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+).*?\[get_ports\s+\{?([^}\]]+)\}?\]", text):
        for port in ports.split():
            clocks[port] = (name, float(period) * scale)
    constants = set()
    for ports in re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text):
        constants.update(ports.split())
    return clocks, constants


def unread_inputs(config_path):
    if not config_path:
        return set()
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


# ============================================================================
# Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds block timing views to their clocks and ports.")
    parser.add_argument("--view", nargs=2, action="append", metavar=("LIB", "SDC"), required=True,
                        help="a timing view and the written SDC of its mode; the first is held to its periods")
    parser.add_argument("--config", help="sign-off configuration whose unread inputs need no arc")
    args = parser.parse_args()

    failures = []
    views = []
    for lib_path, sdc_path in args.view:
        for path in (lib_path, sdc_path):
            if not os.path.isfile(path):
                print(f"check_timing_views: FAIL, cannot read {path}")
                return 1
        pins, scale = read_liberty(lib_path)
        views.append((lib_path, pins, *read_written_sdc(sdc_path, scale)))

    # Minimum period of each clock pin in the first view
    lib_path, pins, clocks, _ = views[0]
    print(f"{'clock pin':<12} {'clock':<8} {'period_ps':>10} {'min_period_ps':>14} {'margin_ps':>10}")
    clock_pins = [name for name, pin in pins.items() if pin["clock"]]
    if not clock_pins:
        failures.append(f"{lib_path} has no clock pin")
    for name in sorted(clock_pins):
        if name not in clocks:
            failures.append(f"clock pin {name} has no clock in the SDC")
            continue
        clock, period = clocks[name]
        minimum = pins[name]["period"]
        if minimum is None:
            failures.append(f"clock pin {name} has no minimum period in {lib_path}")
            continue
        print(f"{name:<12} {clock:<8} {period:>10.2f} {minimum:>14.2f} {period - minimum:>10.2f}")
        if minimum > period + 1e-6:
            failures.append(f"clock pin {name}: minimum period {minimum:.2f} ps over the {period:.2f} ps of {clock}")

    # Every port has an arc against a clock pin in some view, unless every
    # mode holds it constant or it is an input that nothing reads.
    unread = unread_inputs(args.config)
    covered = {}
    constant_everywhere = None
    for lib_path, pins, clocks, constants in views:
        clock_names = {name for name, pin in pins.items() if pin["clock"]}
        for name, pin in pins.items():
            if pin["related"] & clock_names and not pin["clock"]:
                covered.setdefault(name, []).append(os.path.basename(lib_path))
        constant_everywhere = constants if constant_everywhere is None else constant_everywhere & constants
    ports = sorted(name for name, pin in views[0][1].items() if not pin["clock"])
    missing = [name for name in ports if name not in covered]
    excused = [name for name in missing if name in constant_everywhere or name in unread]
    for name in missing:
        if name not in excused:
            failures.append(f"port {name} has no arc against a clock in any view")
    print(f"ports            {len(ports)} besides the clocks, {len(ports) - len(missing)} with arcs, "
          f"{len(excused)} without by rule ({', '.join(excused) or 'none'})")

    for item in failures:
        print(f"FAIL {item}")
    print("check_timing_views: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
