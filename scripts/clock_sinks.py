"""Summarises the arrivals that clock_sinks.tcl writes, and checks them against the tree's band."""
import argparse
import re
import sys

SRAM_PINS = ("A_CLK", "B_CLK")


def read_sinks(name, clock):
    sinks = []
    with open(name) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"FAIL clock_sinks: {name}:{number}: cannot parse '{line.strip()}'")
            pin, arrival, pin_clock, level = fields
            try:
                arrival = float(arrival)
            except ValueError:
                sys.exit(f"FAIL clock_sinks: {name}:{number}: cannot parse '{line.strip()}'")
            if clock and pin_clock != clock:
                continue
            sinks.append((pin, arrival, level))
    return sinks


def is_gate(pin):
    # Clock gates pass the clock on, so they are no sinks of the band.
    return pin.endswith("u_cell/CLK")


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2]


def summary(label, sinks, outliers):
    values = sorted(arrival for _, arrival, _ in sinks)
    count = len(values)
    low, high = values[count // 100], values[count * 99 // 100]
    print(f"{label}: {count} sinks, {values[0]:.3f} to {values[-1]:.3f} ns, spread {values[-1] - values[0]:.3f}, "
          f"1st to 99th percentile {low:.3f} to {high:.3f} ({high - low:.3f}), median {median(values):.3f}")
    ordered = sorted(sinks, key=lambda sink: sink[1])
    for text, group in (("earliest", ordered[:outliers]), ("latest", ordered[-outliers:])):
        print(f"  {text}: " + ", ".join(f"{pin} {arrival:.3f}" for pin, arrival, _ in group))
    srams = [f"{pin} {arrival:.3f}" for pin, arrival, _ in ordered if pin.endswith(SRAM_PINS)]
    if srams:
        print("  SRAM pins: " + ", ".join(srams))


def band_misses(sinks, centre, half):
    return [(pin, arrival) for pin, arrival, _ in sinks if abs(arrival - centre) > half + 1e-9]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+")
    parser.add_argument("--clock", help="only the sinks of this clock")
    parser.add_argument("--outliers", type=int, default=3)
    parser.add_argument("--leaf", action="store_true", help="every flop and SRAM clock pin must hang on a leaf")
    parser.add_argument("--band", type=float, help="half width of the band around the median, ns")
    parser.add_argument("--flat", nargs=3, type=float, metavar=("PARTITION", "PORTS", "TOP"),
                        help="flat chip: half band of each partition, spread of the partitions' medians, "
                             "and how far the top's sinks may lie outside the partitions' bands, ns")
    arguments = parser.parse_args()

    failures = []
    for name in arguments.arrivals:
        everything = read_sinks(name, arguments.clock)
        sinks = [sink for sink in everything if not is_gate(sink[0])]
        if not sinks:
            sys.exit(f"FAIL clock_sinks: {name}: no sink{' of ' + arguments.clock if arguments.clock else ''}")
        summary(name, sinks, arguments.outliers)

        if arguments.leaf:
            levels = {level for _, _, level in sinks}
            if "-" in levels:
                failures.append(f"{name}: no tree levels in the file, since it was written from netlists")
            above = [pin for pin, _, level in sinks if level == "above"]
            for pin in above[:10]:
                print(f"  above the leaf level: {pin}")
            if above:
                failures.append(f"{name}: {len(above)} sinks above the leaf level")

        if arguments.band is not None:
            centre = median(arrival for _, arrival, _ in sinks)
            misses = band_misses(sinks, centre, arguments.band)
            print(f"  band {centre - arguments.band:.3f} to {centre + arguments.band:.3f} ns "
                  f"(median {centre:.3f} +- {arguments.band:.3f}), {len(misses)} outside")
            for pin, arrival in sorted(misses, key=lambda miss: miss[1])[:10]:
                print(f"  outside the band: {pin} {arrival:.3f}")
            if misses:
                failures.append(f"{name}: {len(misses)} sinks outside the band")

        if arguments.flat:
            partition_half, ports, top_margin = arguments.flat
            groups = {}
            for sink in sinks:
                found = re.match(r"(u_channel\d)/", sink[0])
                groups.setdefault(found.group(1) if found else "top", []).append(sink)
            partitions = sorted(key for key in groups if key != "top")
            if not partitions or "top" not in groups:
                failures.append(f"{name}: a flat chip needs partition and top sinks, found {sorted(groups)}")
                continue
            medians = {}
            for partition in partitions:
                centre = median(arrival for _, arrival, _ in groups[partition])
                medians[partition] = centre
                misses = band_misses(groups[partition], centre, partition_half)
                print(f"  {partition}: median {centre:.3f}, band {centre - partition_half:.3f} to "
                      f"{centre + partition_half:.3f} ns, {len(misses)} outside")
                for pin, arrival in sorted(misses, key=lambda miss: miss[1])[:5]:
                    print(f"  outside the band: {pin} {arrival:.3f}")
                if misses:
                    failures.append(f"{name}: {len(misses)} sinks of {partition} outside its band")
            spread = max(medians.values()) - min(medians.values())
            print(f"  partition medians {min(medians.values()):.3f} to {max(medians.values()):.3f} ns, "
                  f"spread {spread:.3f} (at most {ports:.3f})")
            if spread > ports + 1e-9:
                failures.append(f"{name}: the partitions' medians spread {spread:.3f} ns")
            low = min(medians.values()) - partition_half - top_margin
            high = max(medians.values()) + partition_half + top_margin
            misses = [(pin, arrival) for pin, arrival, _ in groups["top"] if not low - 1e-9 <= arrival <= high + 1e-9]
            print(f"  top: {len(groups['top'])} sinks, band {low:.3f} to {high:.3f} ns, {len(misses)} outside")
            for pin, arrival in sorted(misses, key=lambda miss: miss[1])[:10]:
                print(f"  outside the band: {pin} {arrival:.3f}")
            if misses:
                failures.append(f"{name}: {len(misses)} top sinks outside the band")

    if arguments.leaf or arguments.band is not None or arguments.flat:
        for failure in failures:
            print(f"FAIL clock_sinks: {failure}")
        if failures:
            sys.exit(1)
        print("PASS clock_sinks: " + ", ".join(arguments.arrivals))


if __name__ == "__main__":
    main()
