"""Five worst setup-type and hold-type endpoints of each mode and corner of a sign-off run."""
import argparse
import csv
import pathlib
import sys

LATE = {"setup", "recovery", "output setup"}
EARLY = {"hold", "removal", "output hold"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="a signoff run folder, such as build/signoff/tia_top")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    timing = arguments.run / "timing"
    tables = sorted(timing.glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"FAIL worst_paths: no timing tables under {timing}")

    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["mode", "corner", "check", "slack_ns", "endpoint", "startpoint"])
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        late, early = [], []
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"FAIL worst_paths: unread line in {table}: {line}")
            check = " ".join(fields[2:3])
            row = (float(fields[4]), check, fields[5], fields[6])
            if check in LATE:
                late.append(row)
            elif check in EARLY:
                early.append(row)
            else:
                sys.exit(f"FAIL worst_paths: unknown check {check} in {table}")
        if not late or not early:
            sys.exit(f"FAIL worst_paths: {table} lacks setup or hold slacks")
        for rows in (late, early):
            for slack, check, endpoint, startpoint in sorted(rows)[: arguments.count]:
                writer.writerow([mode, corner, check, f"{slack:.3f}", endpoint, startpoint])


if __name__ == "__main__":
    main()
