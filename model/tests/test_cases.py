import filecmp
import os

import gen_cases
from beats import read_hex
from bdd import bdd_decode
from decoder import Config, decode
from gf import h_column

NAMES = ["workload", "directed", "stall_off", "heavy", "incomplete", "stall", "cut"]
KINDS = ["in", "out", "status"]
EXTRA_FILES = ["stall_config.hex", "cut_gap.hex"]
MARKS_FILES = [os.path.join(gen_cases.MARKS_FOLDER, f"{name}_{kind}.hex")
               for name in ("directed", "stall_off", "stall") for kind in KINDS] \
    + [os.path.join(gen_cases.MARKS_FOLDER, "stall_config.hex")]
BLOCKS = {"workload": 8, "directed": len(gen_cases.DIRECTED), "stall_off": 1, "heavy": 1,
          "incomplete": 1, "stall": len(gen_cases.STALL_BLOCKS), "cut": len(gen_cases.CUT_BLOCKS)}


def test_vectors_are_current(tmp_path):
    committed = gen_cases.CASES_DIRECTORY
    gen_cases.generate(str(tmp_path))
    files = [f"{name}_{kind}.hex" for name in NAMES for kind in KINDS] + EXTRA_FILES + MARKS_FILES
    for file_name in files:
        assert filecmp.cmp(os.path.join(committed, file_name), tmp_path / file_name, shallow=False), \
            f"{file_name} differs from what model/gen_cases.py writes"


def test_vector_sizes():
    committed = gen_cases.CASES_DIRECTORY
    for name, count in BLOCKS.items():
        beats_in = read_hex(os.path.join(committed, f"{name}_in.hex"))
        beats_out = read_hex(os.path.join(committed, f"{name}_out.hex"))
        statuses = read_hex(os.path.join(committed, f"{name}_status.hex"))
        expected_in = gen_cases.INCOMPLETE_BEATS if name == "incomplete" else 1024 * count
        assert len(beats_in) == expected_in
        assert len(beats_out) == 1024 * count
        assert len(statuses) == count
    assert len(read_hex(os.path.join(committed, "stall_config.hex"))) == BLOCKS["stall"]
    assert len(read_hex(os.path.join(committed, "cut_gap.hex"))) == BLOCKS["cut"]


def test_stall_limits_at_the_boundary():
    """A rectangle of exactly K x L gets the stall step, one row or column more does not."""
    blocks = gen_cases.stall_blocks()
    for name, rows, columns in gen_cases.STALL_BLOCKS:
        if name == "loaded":
            continue
        positions = gen_cases.STALL_PATTERNS[name]
        height = len({row for row, _ in positions})
        width = len({column for _, column in positions})
        status = decode(blocks[name], Config(stall_rows=rows, stall_columns=columns)).status
        fits = height <= rows and width <= columns
        assert status.stall_steps == int(fits), (name, rows, columns)
        assert status.success == fits, (name, rows, columns)


def test_loaded_block_stalls_late():
    """The loaded block reaches its stall step only after several half-iterations, and fails
    without it, so it tells which limits it decoded with."""
    block = gen_cases.stall_blocks()["loaded"]
    with_step = decode(block, Config(stall_rows=4, stall_columns=4)).status
    without = decode(block, Config(stall_rows=3, stall_columns=3)).status
    assert with_step.success and with_step.stall_steps == 1 and with_step.half_iterations >= 4
    assert not without.success and without.stall_steps == 0


def test_update_pressure_pattern():
    """Two errors in each row 8k+1 and 8k+5, all in columns of macro 1, each column twice."""
    rows = {}
    for row, column in gen_cases.UPDATE_PRESSURE:
        rows.setdefault(row, set()).add(column)
    assert sorted(rows) == [8 * word + offset for word in range(32) for offset in (1, 5)]
    assert all(len(columns) == 2 for columns in rows.values())
    columns = [column for _, column in gen_cases.UPDATE_PRESSURE]
    assert all(column % 4 == 1 for column in columns)
    assert all(columns.count(column) == 2 for column in set(columns))


def test_cut_blocks_reach_their_window():
    """Each gap keeps the last beat before the fill closes at cycle 1,968, and each block ends at
    its cut point, or for the block without errors, with success before half-iteration 0."""
    sources = gen_cases.cut_sources()
    for name, gap, cut in gen_cases.CUT_BLOCKS:
        assert 1023 + gap < 1968
        status = decode(sources[name], cut=cut).status
        if cut is None:
            assert status.success and status.half_iterations == 0
        else:
            assert status.cut
            assert (status.half_iterations, status.cut_index, status.stall_steps) == \
                (cut.half_iterations, cut.cut_index, cut.stall_steps)


def test_half_iteration_chain_ends_at_the_limit():
    """Every half-iteration of the chain block accepts a decode, so only the limit ends it."""
    result = decode(gen_cases.directed_blocks()["half_iteration_chain"])
    assert result.status.half_iterations == 4 * Config().engines
    assert not result.status.success and not result.status.no_progress and not result.status.cut
    assert all(record.accepted >= 1 for record in result.half_iterations)


def test_stale_syndromes_reach_every_group():
    """Half-iteration 2 decodes one row or two in every group of eight, after half-iteration 0
    has corrected every other row."""
    per_row = {}
    for row, _ in gen_cases.STALE_SYNDROMES:
        per_row[row] = per_row.get(row, 0) + 1
    active = sorted(row for row, count in per_row.items() if count == 3)
    assert sorted({row // 8 for row in active}) == list(range(32))
    assert all(per_row[row] == 1 for row in range(256) if row not in active)
    result = decode(gen_cases.directed_blocks()["stale_syndromes"])
    records = result.half_iterations
    assert result.status.success and len(records) == 3
    assert records[0].accepted == 256 - len(active)
    assert records[2].issued == records[2].accepted == len(active)


def test_protected_column_rejects_alone():
    """Row 137 would miscorrect at columns 134 and 19. Only column 134 protects, so the decode is
    rejected in half-iteration 0, and without rejection it would be accepted."""
    errors = {}
    for row, column in gen_cases.PROTECTED_COLUMN:
        errors.setdefault(row, []).append(column)
    syndrome = 0
    for column in errors[137]:
        syndrome ^= h_column(column)
    assert sorted(bdd_decode(syndrome)) == [19, 134]
    assert all(134 not in columns for columns in errors.values())
    assert 19 in errors[60]
    block = gen_cases.directed_blocks()["protected_column"]
    result = decode(block)
    first = result.half_iterations[0]
    assert first.rejected == 1 and first.accepted == 1
    assert result.status.success and result.status.half_iterations == 2
    without = decode(block, Config(reject=False))
    assert without.half_iterations[0].rejected == 0 and without.half_iterations[0].accepted == 2


def test_never_decoded_lines_are_not_demoted(monkeypatch):
    """Each marks block rejects its decodes on the zero lines 121 and 147 alone. Were line 147
    taken as decoded, its conflict would demote it, which counts as progress, and the block
    would end later with another status word."""
    from decoder import COLUMNS, ROWS, _Block
    blocks = gen_cases.marks_blocks()
    expected = {}
    for name, dimension in (("column_never_decoded", COLUMNS), ("row_never_decoded", ROWS)):
        syndrome = 0
        for position in gen_cases.MARKS_WORD:
            syndrome ^= h_column(position)
        assert sorted(bdd_decode(syndrome)) == list(gen_cases.MARKED_LINES)
        result = decode(blocks[name])
        assert result.status.no_progress and result.status.flips == (1 if dimension == ROWS else 0)
        assert sum(record.rejected for record in result.half_iterations) == len(gen_cases.MARKS_CROSS)
        expected[name] = (dimension, result.status.word())

    freeze = _Block.freeze
    for name, (dimension, word) in expected.items():
        def marked_freeze(self, active, config, dimension=dimension):
            self.decoded[dimension][147] = True
            return freeze(self, active, config)
        monkeypatch.setattr(_Block, "freeze", marked_freeze)
        assert decode(blocks[name]).status.word() != word
        monkeypatch.setattr(_Block, "freeze", freeze)
