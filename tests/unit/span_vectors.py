#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# span_vectors.py  op table and model values for the span unit bench
# ----------------------------------------------------------------------------
"""Write the span unit's op stream and the model's values of many subbands.

ops file: the op count, then one line per op (hex): cycle, kind, first, last, product, E row,
E column, B row, B column, write row, write column, M16 row, M16 column.
Then one line per column j: the cycles of its span bus load, its pivot read
and its squares read (zero when it has none).

vectors file, per subband: the 36 entries of M16 (row >= column, row by
row), for each column the pivot sum, the square sum and the span bus
(mantissa, exponent), and the 36 entries of the scratch at the end.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import cases  # noqa: E402
import nsp_model  # noqa: E402
import schedule  # noqa: E402

MASK44 = (1 << 44) - 1


def entries(real, imaginary):
    return [((int(imaginary[row, column]) & 0xffff) << 16) | (int(real[row, column]) & 0xffff)
            for row in range(8) for column in range(row + 1)]


def subbands():
    chosen = list(cases.workload())
    for name in ("r12_dependent_users", "r12_absent_user", "r12_combined_users", "r12_weak_copies",
                 "r12_correlated_users", "r12_chained_users", "r12_weak_correlated_users", "r12_strong_dependent_users",
                 "r9_zero_user"):
        chosen.extend(cases.CASES[name]())
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ops")
    parser.add_argument("vectors")
    arguments = parser.parse_args()

    engine = schedule.schedule(4)
    cycles = {name: cycle for cycle, name, _ in engine.commands}
    rows = engine.span.encoded()
    first = rows[0][0]
    with open(arguments.ops, "w") as handle:
        handle.write(f"{len(rows):x}\n")
        for row in rows:
            handle.write(" ".join(f"{value:x}" for value in (row[0] - first, *row[1:-1])) + "\n")
        for j in range(8):
            load = cycles.get(f"S.{j}.fixed", first) - first
            pivot = cycles[f"S.{j}.p"] - first
            squares = cycles[f"S.{j}.q"] - first if j else 0
            handle.write(f"{load:x} {pivot:x} {squares:x}\n")

    with open(arguments.vectors, "w") as handle:
        count = 0
        for subband in subbands():
            beats = nsp_model.subband_to_beats(subband["G"].real.astype(int), subband["G"].imag.astype(int),
                                               subband["H"].real.astype(int), subband["H"].imag.astype(int))
            _, state = nsp_model.run_subband(beats, subband["lambda"])
            handle.write(" ".join(f"{value:08x}" for value in entries(*state.gram_before_span)) + "\n")
            buses = state.span_buses + [(0, 0)]
            for (pivot, squares), (mantissa, exponent) in zip(state.span_sums, buses):
                handle.write(f"{pivot & MASK44:011x} {squares & MASK44:011x} {mantissa & 0xffff:04x} "
                             f"{exponent & 0x3ff:03x}\n")
            handle.write(" ".join(f"{value:08x}" for value in entries(*state.span_scratch)) + "\n")
            count += 1
    print(f"{len(rows)} ops, {count} subbands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
