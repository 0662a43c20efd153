# ----------------------------------------------------------------------------
# test_vectors.py  committed vectors match the model
# ----------------------------------------------------------------------------

import filecmp
import os

import cases
import gen_vectors

CASE_DIRECTORY = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def test_vectors_are_current(tmp_path):
    for name, make in cases.CASES.items():
        gen_vectors.write_case(name, make(), str(tmp_path))
        for suffix in ("in", "out", "cfg"):
            file_name = f"{name}_{suffix}.hex"
            assert filecmp.cmp(tmp_path / file_name, os.path.join(CASE_DIRECTORY, file_name), shallow=False), \
                file_name


def test_vector_shapes():
    for name, make in cases.CASES.items():
        count = len(make())
        with open(os.path.join(CASE_DIRECTORY, f"{name}_in.hex")) as handle:
            lines = [line for line in handle if not line.startswith("//")]
        assert len(lines) == 256 * count and all(len(line.strip()) == 32 for line in lines)
        with open(os.path.join(CASE_DIRECTORY, f"{name}_out.hex")) as handle:
            lines = [line for line in handle if not line.startswith("//")]
        assert len(lines) == 128 * count
