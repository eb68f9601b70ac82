"""Iterative decoding of one block: half-iterations, rejection, demotion and the stall step."""
from dataclasses import dataclass

import numpy as np

from bdd import bdd_decode
from gf import h_column
from product_code import SIZE, block_syndromes
from status import MAX_STALL_STEPS, NOT_CUT, Status

ROWS = 0
COLUMNS = 1


@dataclass(frozen=True)
class Config:
    stall_rows: int = 3
    stall_columns: int = 3
    engines: int = 2
    reject: bool = True
    demote: bool = True


SPECIFIED = Config()
PLAIN = Config(stall_rows=0, stall_columns=0, reject=False, demote=False)


@dataclass(frozen=True)
class CutPoint:
    """Where the issue window stopped a block, as its status word reports it."""
    half_iterations: int
    cut_index: int
    stall_steps: int

    @classmethod
    def from_status(cls, status):
        return cls(status.half_iterations, status.cut_index, status.stall_steps)


@dataclass
class HalfIteration:
    dimension: int
    issued: int = 0
    accepted: int = 0
    rejected: int = 0
    failed: int = 0
    flips: int = 0
    demoted: int = 0


@dataclass
class Result:
    bits: np.ndarray
    status: Status
    half_iterations: list


class _Block:
    def __init__(self, received):
        self.bits = np.array(received, dtype=np.uint8)
        self.syndromes = block_syndromes(self.bits)
        self.decoded = ([False] * SIZE, [False] * SIZE)
        self.conflict = ([False] * SIZE, [False] * SIZE)
        self.demoted = ([False] * SIZE, [False] * SIZE)

    def all_zero(self):
        return not any(self.syndromes[ROWS]) and not any(self.syndromes[COLUMNS])

    def nonzero(self, dimension):
        return [index for index, value in enumerate(self.syndromes[dimension]) if value]

    def flip(self, dimension, index, position):
        if dimension == ROWS:
            self.bits[index, position] ^= 1
        else:
            self.bits[position, index] ^= 1

    def freeze(self, active, config):
        cross = 1 - active

        # Demotion and conflict clear, both dimensions
        demotions = 0
        for dimension in (ROWS, COLUMNS):
            decoded = self.decoded[dimension]
            conflict = self.conflict[dimension]
            demoted = self.demoted[dimension]
            for index in range(SIZE):
                if config.demote and decoded[index] and conflict[index]:
                    demoted[index] = True
                    decoded[index] = False
                    demotions += 1
                conflict[index] = False

        flags = self.nonzero(active)
        protect = [value == 0 and not is_demoted
                   for value, is_demoted in zip(self.syndromes[cross], self.demoted[cross])]
        return flags, protect, demotions

    def half_iteration(self, active, config, index_limit=SIZE, order=None):
        cross = 1 - active
        flags, protect, demotions = self.freeze(active, config)
        issued = [index for index in flags if index < index_limit]
        if order is not None:
            issued = order(issued)
        record = HalfIteration(active, demoted=demotions)

        for index in issued:
            record.issued += 1
            positions = bdd_decode(self.syndromes[active][index])
            if positions is None:
                record.failed += 1
                continue

            blocking = [j for j in positions if protect[j]] if config.reject else []
            if blocking:
                record.rejected += 1
                for j in blocking:
                    self.conflict[cross][j] = True
                continue

            record.accepted += 1
            record.flips += len(positions)
            self.syndromes[active][index] = 0
            self.decoded[active][index] = True
            self.demoted[active][index] = False
            update = h_column(index)
            for j in positions:
                self.flip(active, index, j)
                self.syndromes[cross][j] ^= update

        return record, flags

    def stall_step(self, rows, columns):
        row_update = 0
        for column in columns:
            row_update ^= h_column(column)
        column_update = 0
        for row in rows:
            column_update ^= h_column(row)
        for row in rows:
            self.syndromes[ROWS][row] ^= row_update
            for column in columns:
                self.bits[row, column] ^= 1
        for column in columns:
            self.syndromes[COLUMNS][column] ^= column_update


def decode(received, config=SPECIFIED, cut=None, order=None):
    """Decodes one received block; with a cut point, stops where the issue window stopped it.

    order, when given, reorders the decodes of every half-iteration (for tests only).
    """
    block = _Block(received)
    records = []
    stall_steps = 0
    flips = 0
    cut_short = False
    no_progress = False
    previous_progress = True
    limit = 4 * config.engines
    half = 0

    while not block.all_zero():
        if cut is not None and half >= cut.half_iterations:
            cut_short = True
            break

        # Half-iteration, the last one of a cut block only below the cut index
        last = cut is not None and half == cut.half_iterations - 1
        index_limit = cut.cut_index if last else SIZE
        record, flags = block.half_iteration(half % 2, config, index_limit, order)
        records.append(record)
        flips += record.flips
        if last and index_limit < SIZE:
            if index_limit not in flags:
                raise ValueError(f"cut index {index_limit} is not an active codeword "
                                 f"of half-iteration {half}")
            cut_short = True
            break
        if block.all_zero():
            break

        # Stall step; a demotion at the freeze counts as progress, since it acts a half-iteration later
        progress = record.accepted > 0 or record.demoted > 0
        if record.accepted == 0:
            rows = block.nonzero(ROWS)
            columns = block.nonzero(COLUMNS)
            if 1 <= len(rows) <= config.stall_rows and 1 <= len(columns) <= config.stall_columns:
                window_spent = (cut is not None and cut.stall_steps < MAX_STALL_STEPS
                                and stall_steps >= cut.stall_steps)
                if window_spent:
                    if not last:
                        raise ValueError(f"stall step after half-iteration {half} "
                                         f"is missing from the cut point")
                    cut_short = True
                    break
                block.stall_step(rows, columns)
                stall_steps += 1
                flips += len(rows) * len(columns)
                progress = True
                if block.all_zero():
                    break

        # No progress and limit ends
        if not progress and not previous_progress:
            no_progress = True
            break
        if half + 1 == limit:
            break
        previous_progress = progress
        half += 1

    if cut is not None and not cut_short:
        raise ValueError(f"decoding ends by its own rules after {len(records)} half-iterations, "
                         f"before the cut point {cut}")
    if cut is not None and min(stall_steps, MAX_STALL_STEPS) != cut.stall_steps:
        raise ValueError(f"{stall_steps} stall steps made, the cut point counts {cut.stall_steps}")

    status = Status(success=block.all_zero(),
                    cut=cut_short,
                    no_progress=no_progress,
                    half_iterations=len(records),
                    stall_steps=stall_steps,
                    cut_index=cut.cut_index if cut_short else NOT_CUT,
                    flips=flips)
    return Result(block.bits, status, records)

