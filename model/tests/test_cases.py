import filecmp
import os

import gen_cases
from beats import read_hex
from decoder import CutPoint
from status import Status

NAMES = ["workload", "directed", "stall_off", "heavy", "incomplete"]
KINDS = ["in", "out", "status"]


def test_vectors_are_current(tmp_path):
    committed = gen_cases.CASES_DIRECTORY
    heavy = Status.from_word(read_hex(os.path.join(committed, "heavy_status.hex"))[0])
    gen_cases.generate(str(tmp_path), CutPoint.from_status(heavy) if heavy.cut else None)
    for name in NAMES:
        for kind in KINDS:
            file_name = f"{name}_{kind}.hex"
            assert filecmp.cmp(os.path.join(committed, file_name), tmp_path / file_name, shallow=False), \
                f"{file_name} differs from what model/gen_cases.py writes"


def test_vector_sizes():
    committed = gen_cases.CASES_DIRECTORY
    blocks = {"workload": 8, "directed": 6, "stall_off": 1, "heavy": 1, "incomplete": 1}
    for name, count in blocks.items():
        beats_in = read_hex(os.path.join(committed, f"{name}_in.hex"))
        beats_out = read_hex(os.path.join(committed, f"{name}_out.hex"))
        statuses = read_hex(os.path.join(committed, f"{name}_status.hex"))
        expected_in = gen_cases.INCOMPLETE_BEATS if name == "incomplete" else 1024 * count
        assert len(beats_in) == expected_in
        assert len(beats_out) == 1024 * count
        assert len(statuses) == count
