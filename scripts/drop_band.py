#!/usr/bin/env python3
"""usage: drop_band.py NET.voltage.csv Y_LOW_UM Y_HIGH_UM"""
import csv
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, low, high = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    worst = None
    band = None
    count = 0
    with open(path) as handle:
        for row in csv.DictReader(handle):
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            point = (volts, row["Instance"], float(row["X location"]), y)
            count += 1
            # a ground pin rises above 0 V and a supply pin falls below the supply
            key = volts if row["Terminal"] in ("VSS", "VSSL") else -volts
            if worst is None or key > worst[0]:
                worst = (key, point)
            if low <= y < high and (band is None or key > band[0]):
                band = (key, point)
    if count == 0 or band is None:
        sys.exit(f"{path}: no pins, or none with y from {low} to {high} um")
    for name, (_, (volts, instance, x, y)) in (("worst", worst), ("band", band)):
        print(f"{name}: {volts:.6f} V at {instance} ({x:.3f}, {y:.3f})")


if __name__ == "__main__":
    main()
