#!/usr/bin/env python3
# ==============================================================================
# slew_estimate.py  Global-route slew estimate against extraction
# ==============================================================================
"""usage: slew_estimate.py GRT_SLEWS EXTRACTED_SLEWS [LIMIT_PS]"""
import sys


def read_slews(path):
    slews = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"slew_estimate: {path}:{number}: cannot read '{line.strip()}'")
            slews[fields[0]] = (fields[1], float(fields[2]))
    if not slews:
        sys.exit(f"slew_estimate: {path} holds no pins")
    return slews


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
estimate = read_slews(sys.argv[1])
extracted = read_slews(sys.argv[2])
limit = float(sys.argv[3]) if len(sys.argv) == 4 else 75.0
common = [pin for pin in estimate if pin in extracted]
if len(common) < 0.99 * len(estimate):
    sys.exit(f"slew_estimate: only {len(common)} of {len(estimate)} pins found in both files")

# Bands of the estimate, as a share of the limit
print(f"{'Estimate (ps)':<16}{'Pins':>8}{'Median':>9}{'99%':>9}{'99.9%':>9}{'Max':>9}{'Worst extracted':>17}")
for low, high in ((0.4, 0.6), (0.6, 0.73), (0.73, 0.8), (0.8, 0.87), (0.87, 1.0), (1.0, 10.0)):
    rows = [(estimate[pin][1], extracted[pin][1]) for pin in common
            if low * limit <= estimate[pin][1] < high * limit]
    if not rows:
        continue
    ratios = sorted(after / before for before, after in rows)
    band = f"{low * limit:.0f} to {high * limit:.0f}" if high < 10 else f"over {low * limit:.0f}"
    print(f"{band:<16}{len(rows):>8}{quantile(ratios, 0.5):>9.3f}{quantile(ratios, 0.99):>9.3f}"
          f"{quantile(ratios, 0.999):>9.3f}{ratios[-1]:>9.3f}{max(after for _, after in rows):>14.1f} ps")

over = sorted(((extracted[pin][1], estimate[pin][1], pin) for pin in common
               if extracted[pin][1] > limit), reverse=True)
print(f"\n{len(over)} pins over {limit:.0f} ps once extracted")
for after, before, pin in over[:10]:
    print(f"  {pin:<48} estimate {before:6.1f} ps  extracted {after:6.1f} ps")
