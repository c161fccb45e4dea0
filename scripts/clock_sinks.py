"""Summarises the arrivals that clock_sinks.tcl writes: spread, percentiles, outliers, SRAM pins."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="+")
    parser.add_argument("--outliers", type=int, default=3)
    arguments = parser.parse_args()
    for name in arguments.arrivals:
        sinks = []
        with open(name) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 2:
                    sys.exit(f"clock_sinks: {name}:{number}: cannot parse '{line.strip()}'")
                # Clock gates pass the clock on, so they are no sinks.
                if not fields[0].endswith("u_cell/CLK"):
                    sinks.append((fields[0], float(fields[1])))
        if not sinks:
            sys.exit(f"clock_sinks: {name}: no sink")
        sinks.sort(key=lambda sink: sink[1])
        values = [arrival for _, arrival in sinks]
        count = len(values)
        low, high = values[count // 100], values[count * 99 // 100]
        print(f"{name}: {count} sinks, {values[0]:.3f} to {values[-1]:.3f} ns, spread {values[-1] - values[0]:.3f}, "
              f"1st to 99th percentile {low:.3f} to {high:.3f} ({high - low:.3f}), median {values[count // 2]:.3f}")
        for label, group in (("earliest", sinks[:arguments.outliers]), ("latest", sinks[-arguments.outliers:])):
            print(f"  {label}: " + ", ".join(f"{pin} {arrival:.3f}" for pin, arrival in group))
        print("  SRAM pins: " + ", ".join(f"{pin} {arrival:.3f}" for pin, arrival in sinks if pin.endswith(("A_CLK", "B_CLK"))))


if __name__ == "__main__":
    main()
