#!/usr/bin/env python3
"""Instance power of a sign-off run's workload, for the flow's drop estimate.

usage: power_fixture.py INSTANCES_TSV OUT_TSV_GZ

INSTANCES_TSV is the per-instance table of the sign-off command's power
analysis (power/instances.tsv of its output folder). Fill and tap cells are
left out.
"""
import csv
import gzip
import io
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    rows = 0
    packed = gzip.GzipFile(sys.argv[2], "wb", compresslevel=9, mtime=0)
    with open(sys.argv[1], newline="") as source, io.TextIOWrapper(packed, encoding="ascii") as out:
        reader = csv.DictReader(source, delimiter="\t")
        out.write("instance\tcell\ttotal_w\n")
        for row in reader:
            if row["cell"].startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            out.write(f"{row['instance']}\t{row['cell']}\t{float(row['total_w']):.4g}\n")
            rows += 1
    if not rows:
        sys.exit(f"{sys.argv[1]} holds no instance")
    print(f"{rows} instances written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
